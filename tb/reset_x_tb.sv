// Four-state reset of the block from an unknown start, on the RTL or a netlist
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.8138;
  localparam real REG_PERIOD = 4.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int AFTER_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tf_ready;
  logic [55:0] dac_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  sfb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tf_valid   (1'b0),
    .tf_ready   (tf_ready),
    .tf_last    (1'b0),
    .tf_data    (128'b0),
    .dac_data   (dac_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (16'b0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  string design_name = "design";
  int core_edges = 0;
  int reg_edges = 0;
  bit done = 1'b0;
  int faults = 0;
  int core_checks = 0;
  int reg_checks = 0;

  task automatic fault(input string message);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $display("reset_x: %s at %0.3f ns", message, $realtime);
    end
  endtask

  // Outputs are strobed at the falling edge of their own clock, from the fourth rising
  // edge in reset on. scan_out is left out: once the chains are stitched it shows the last
  // register of each chain, which has no reset and carries no data outside scan shift.
  always @(posedge core_clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_CYCLES && !done) begin
      core_checks++;
      if ($isunknown(tf_ready)) fault($sformatf("tf_ready is %b", tf_ready));
      if ($isunknown(dac_data)) fault($sformatf("dac_data is %h", dac_data));
      else if (dac_data != '0) fault($sformatf("dac_data is %h, not 0", dac_data));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= SETTLE_CYCLES && !done) begin
      reg_checks++;
      if ($isunknown(reg_ack)) fault($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(reg_rdata)) fault($sformatf("reg_rdata is %h", reg_rdata));
    end
  end

  // Both resets are low from the start and held for eight register clock cycles, then
  // the block idles with both clocks running.
  initial begin
    void'($value$plusargs("design=%s", design_name));
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD / 4);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD / 2);
    done = 1'b1;
    if (faults > 0 || core_checks == 0 || reg_checks == 0) begin
      $display("reset_x FAIL: %s, %0d unknown or nonzero outputs in %0d core and %0d register clock strobes",
               design_name, faults, core_checks, reg_checks);
      $fatal(1);
    end
    $display("reset_x PASS: %s, tf_ready, reg_ack, reg_rdata and dac_data known and dac_data 0 in %0d core and %0d register clock strobes, from the fourth edge in reset to %0d register cycles after it",
             design_name, core_checks, reg_checks, AFTER_CYCLES);
    $finish;
  end

endmodule
