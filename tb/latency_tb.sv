// Coefficient address to DAC output latency, measured on the RTL with a marked address
`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD = 0.8138;
  localparam real REG_PERIOD = 4.0;
  localparam int BOUND = 10;
  localparam int SPECIFIED = 8;
  localparam logic [5:0] MARK = 6'd62;
  localparam logic [15:0] SAMPLE = 16'd10;
  localparam int WINDOW = 24;
  localparam int WAIT_LIMIT = 4000;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tf_valid = 1'b0;
  logic tf_last = 1'b0;
  logic [127:0] tf_data = '0;
  logic tf_ready;
  logic [55:0] dac_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  sfb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tf_valid   (tf_valid),
    .tf_ready   (tf_ready),
    .tf_last    (tf_last),
    .tf_data    (tf_data),
    .dac_data   (dac_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (16'b0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  int cycle = 0;
  int first_last = -1;
  int beats = 0;
  bit taken;
  int taps;

  // source
  // Every sample is 10, and beats are offered back to back, so each window is filled
  // as soon as it opens.
  always @(negedge core_clk) begin
    taken = tf_valid && tf_ready;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (taken) begin
      if (tf_last && first_last < 0) begin
        first_last = cycle;
      end
      beats++;
    end
    tf_valid <= 1'b1;
    tf_data <= {8{SAMPLE}};
    tf_last <= beats % 32 == 31;
  end

  // register access, held until acknowledged
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) begin
      $display("latency FAIL: register access to %h not acknowledged", address);
      $fatal(1);
    end
    read_data = reg_rdata;
    @(posedge reg_clk);
    #(REG_PERIOD / 4);
    reg_req = 1'b0;
  endtask

  // marked word
  // Only word MARK of the coefficient SRAMs holds coefficients, and the sequencer never
  // addresses it, so the output stays zero until the address register is forced to it
  // for one cycle. No register address reaches that word either, so the SRAMs are
  // loaded through the hierarchy. Lane l, tap t holds 1 + l + 4t.
  function automatic int coefficient(input int lane, input int tap);
    return 1 + lane + 4 * tap;
  endfunction

  task automatic load_coefficients();
    logic [1:0][255:0] word;
    word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < taps; tap++) begin
        word[lane / 2][12 * ((lane % 2) * taps + tap) +: 12] = 12'(coefficient(lane, tap));
      end
    end
    for (int address = 0; address < 64; address++) begin
      dut.u_coefficients.u_sram0.u_macro.memory[address] = (address == MARK) ? word[0] : '0;
      dut.u_coefficients.u_sram1.u_macro.memory[address] = (address == MARK) ? word[1] : '0;
    end
  endtask

  logic [55:0] seen [WINDOW * 2];

  initial begin
    logic [31:0] read_data;
    int marked;
    int found [4];
    int hits [4];
    int expected [4];
    int latency;
    int failed;

    repeat (8) @(posedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    // CONFIG.TAPS, then coefficients and ENABLE
    access(1'b0, 12'h003, 32'h0, read_data);
    taps = int'(read_data[3:0]);
    if (taps < 5 || taps > 7) begin
      $display("latency FAIL: CONFIG reads %h", read_data);
      $fatal(1);
    end
    load_coefficients();
    access(1'b1, 12'h000, 32'h1, read_data);

    while (first_last < 0 && cycle < WAIT_LIMIT) @(posedge core_clk);
    if (first_last < 0) begin
      $display("latency FAIL: no vector taken in %0d cycles", WAIT_LIMIT);
      $fatal(1);
    end

    // The mark falls in the middle of hop T + 1, when every vector slot is valid.
    while (cycle < first_last + 60 * (taps + 2)) @(posedge core_clk);

    // The address register holds MARK from edge marked to the next edge.
    marked = cycle;
    #(CORE_PERIOD / 8);
    force dut.u_coefficients.address_q = {MARK, MARK};
    @(negedge core_clk);
    release dut.u_coefficients.address_q;

    // Entry i is the DAC output after edge marked + i.
    for (int index = 0; index < WINDOW * 2; index++) begin
      seen[index] = dac_data;
      @(negedge core_clk);
    end

    failed = 0;
    latency = -1;
    for (int lane = 0; lane < 4; lane++) begin
      hits[lane] = 0;
      found[lane] = -1;
      expected[lane] = 0;
      for (int tap = 0; tap < taps; tap++) begin
        expected[lane] += int'(SAMPLE) * coefficient(lane, tap);
      end
      for (int index = 0; index < WINDOW * 2; index++) begin
        if ($isunknown(seen[index][14 * lane +: 14]) || seen[index][14 * lane +: 14] != '0) begin
          hits[lane]++;
          if (found[lane] < 0) found[lane] = index;
        end
      end
      if (hits[lane] != 1 || seen[found[lane]][14 * lane +: 14] != 14'(expected[lane])) begin
        $display("lane %0d: %0d nonzero outputs, first %0d edges after the marked address, %h for %0d expected",
                 lane, hits[lane], found[lane], found[lane] < 0 ? 14'h0 : seen[found[lane]][14 * lane +: 14], expected[lane]);
        failed++;
      end else begin
        $display("lane %0d: %0d taps, output %0d edges after the marked address, value %0d", lane, taps, found[lane],
                 expected[lane]);
      end
      if (lane == 0) latency = found[lane];
      if (found[lane] != latency) failed++;
    end

    if (failed > 0 || latency != SPECIFIED || latency > BOUND) begin
      $display("latency FAIL: coefficient address to DAC output %0d cycles, specified %0d, bound %0d (%0d lanes wrong)",
               latency, SPECIFIED, BOUND, failed);
      $fatal(1);
    end
    $display("latency PASS: coefficient address to DAC output %0d cycles in every lane and tap (specified %0d, bound %0d), edge %0d",
             latency, SPECIFIED, BOUND, marked);
    $finish;
  end

endmodule
