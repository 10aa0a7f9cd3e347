// Delay-line SRAMs with their pin registers. Each SRAM has a clock gate of its own,
// opened by its registered chip enable, so that its clock pin toggles only in the
// cycles in which it is read or written.

module sfb_delay_line (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  test_enable,

  // reads from the sequencer, writes from the input stage, one cycle ahead
  input  logic [2:0]            read_enable,
  input  logic [2:0][5:0]       read_address,
  input  logic [2:0]            write_enable,
  input  logic [5:0]            write_address,
  input  logic [255:0]          write_data,

  output logic [2:0][255:0]     read_data
);

  logic [2:0]      chip_enable_q;
  logic [2:0]      write_enable_q;
  logic [2:0][5:0] address_q;
  logic [255:0]    write_data_q;
  logic            write_data_clock;
  logic [2:0]      sram_clock;

  // A write slot never meets a read of the same SRAM.
  no_collision: assert property (@(posedge clock) disable iff (reset !== 1'b0) (read_enable & write_enable) == '0);

  // pin registers
  always_ff @(posedge clock) begin
    if (reset) begin
      chip_enable_q  <= '0;
      write_enable_q <= '0;
    end else begin
      chip_enable_q  <= read_enable | write_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clock) begin
    for (int sram = 0; sram < 3; sram++) begin
      address_q[sram] <= write_enable[sram] ? write_address : read_address[sram];
    end
  end

  // write data
  sfb_clock_gate u_write_data_clock_gate (
    .clock       (clock),
    .enable      (write_enable != '0),
    .test_enable (test_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data_q <= write_data;
  end

  // SRAM clock gates
  sfb_clock_gate u_sram0_clock_gate (
    .clock       (clock),
    .enable      (chip_enable_q[0]),
    .test_enable (test_enable),
    .gated_clock (sram_clock[0])
  );

  sfb_clock_gate u_sram1_clock_gate (
    .clock       (clock),
    .enable      (chip_enable_q[1]),
    .test_enable (test_enable),
    .gated_clock (sram_clock[1])
  );

  sfb_clock_gate u_sram2_clock_gate (
    .clock       (clock),
    .enable      (chip_enable_q[2]),
    .test_enable (test_enable),
    .gated_clock (sram_clock[2])
  );

  // SRAMs
  sfb_sram u_sram0 (
    .clock        (sram_clock[0]),
    .chip_enable  (chip_enable_q[0]),
    .write_enable (write_enable_q[0]),
    .address      (address_q[0]),
    .write_data   (write_data_q),
    .read_data    (read_data[0])
  );

  sfb_sram u_sram1 (
    .clock        (sram_clock[1]),
    .chip_enable  (chip_enable_q[1]),
    .write_enable (write_enable_q[1]),
    .address      (address_q[1]),
    .write_data   (write_data_q),
    .read_data    (read_data[1])
  );

  sfb_sram u_sram2 (
    .clock        (sram_clock[2]),
    .chip_enable  (chip_enable_q[2]),
    .write_enable (write_enable_q[2]),
    .address      (address_q[2]),
    .write_data   (write_data_q),
    .read_data    (read_data[2])
  );

endmodule
