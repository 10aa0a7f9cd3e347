// The coefficient store keeps the prototype in two SRAMs, word c of SRAM j holding
// the coefficients of lanes 2j and 2j+1 for hop phase c. While a hop runs, both
// SRAMs are read in every cycle into the coefficient operand registers. While the
// core is idle, the loader serves one register access at a time, and a write reads
// the word, replaces one field and writes the word back. The SRAMs and the loader's
// registers run on clock gates that open only in the cycles in which they are used.

module sfb_coefficient_store #(
  parameter int TAPS = 6
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        test_enable,

  // sequencer, one cycle ahead of the pins
  input  logic                        coefficient_read,
  input  logic [5:0]                  coefficient_address,

  // register access
  input  logic                        request,
  input  logic                        write,
  input  logic [10:0]                 index,
  input  logic [11:0]                 write_data,
  output logic                        done,
  output logic [11:0]                 read_data,
  output logic                        busy,

  // lanes
  output logic [3:0][TAPS-1:0][11:0]  operand
);

  localparam int SOURCED = (TAPS > 6) ? 6 : TAPS;
  localparam int FIELDS  = 2 * TAPS;
  localparam int WIDTH   = 12 * FIELDS;

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    DECODE,
    READ,
    WAIT,
    ACCESS,
    FINISH
  } state_t;

  state_t       state_q;
  logic         write_q;
  logic [10:0]  index_q;
  logic [11:0]  data_q;
  logic [2:0]   tap_q;
  logic [5:0]   word_q;
  logic         sram_q;
  logic [3:0]   field_q;
  logic         done_q;
  logic [11:0]  read_data_q;

  logic [1:0][255:0]   sram_data;
  logic [255:0]        loaded;
  logic [WIDTH-1:0]    merged;
  logic [2:0]          tap;
  logic [7:0]          rest;
  logic                request_clock;
  logic                decode_clock;
  logic                access_clock;

  // loader sequence
  always_ff @(posedge clock) begin
    if (reset) begin
      state_q <= IDLE;
      done_q  <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request) begin
            state_q <= DIVIDE;
          end
        end
        DIVIDE: begin
          state_q <= DECODE;
        end
        DECODE: begin
          state_q <= READ;
        end
        READ: begin
          state_q <= WAIT;
        end
        WAIT: begin
          state_q <= ACCESS;
        end
        ACCESS: begin
          if (write_q) begin
            state_q <= FINISH;
          end else begin
            state_q <= IDLE;
            done_q  <= 1'b1;
          end
        end
        // finish a write
        default: begin
          state_q <= IDLE;
          done_q  <= 1'b1;
        end
      endcase
    end
  end

  assign busy = request || state_q != IDLE;
  assign done = done_q;

  // request fields
  sfb_clock_gate u_request_clock_gate (
    .clock       (clock),
    .enable      (state_q == IDLE && request),
    .test_enable (test_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    write_q <= write;
    index_q <= index;
    data_q  <= write_data;
  end

  // Index i is tap i div 240, word (i mod 240) div 4 and lane i mod 4.
  always_comb begin
    tap = '0;
    for (int step = 1; step < TAPS; step++) begin
      if (index_q >= 11'(240 * step)) begin
        tap = 3'(step);
      end
    end
  end

  assign rest = 8'(index_q - 11'(240) * 11'(tap_q));

  // decoded fields
  sfb_clock_gate u_decode_clock_gate (
    .clock       (clock),
    .enable      (state_q == DIVIDE || state_q == DECODE),
    .test_enable (test_enable),
    .gated_clock (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    if (state_q == DIVIDE) begin
      tap_q <= tap;
    end
    if (state_q == DECODE) begin
      word_q  <= rest[7:2];
      sram_q  <= rest[1];
      field_q <= rest[0] ? 4'(TAPS) + 4'(tap_q) : 4'(tap_q);
    end
  end

  // read-modify-write
  assign loaded = sram_data[sram_q];

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      merged[12*field +: 12] = field_q == 4'(field) ? data_q : loaded[12*field +: 12];
    end
  end

  // The read data and both write data registers load only in the access step, so they
  // share one gate.
  sfb_clock_gate u_access_clock_gate (
    .clock       (clock),
    .enable      (state_q == ACCESS),
    .test_enable (test_enable),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (!write_q) begin
      read_data_q <= loaded[12*field_q +: 12];
    end
  end

  assign read_data = read_data_q;

  // pin registers
  logic [1:0]            chip_enable_q;
  logic [1:0]            write_enable_q;
  logic [1:0][5:0]       address_q;
  logic [1:0][WIDTH-1:0] write_data_q;

  always_ff @(posedge clock) begin
    for (int sram = 0; sram < 2; sram++) begin
      if (reset) begin
        chip_enable_q[sram]  <= 1'b0;
        write_enable_q[sram] <= 1'b0;
      end else begin
        chip_enable_q[sram]  <= coefficient_read || ((state_q == READ || (state_q == ACCESS && write_q)) && sram_q == 1'(sram));
        write_enable_q[sram] <= state_q == ACCESS && write_q && sram_q == 1'(sram);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int sram = 0; sram < 2; sram++) begin
      address_q[sram] <= state_q == IDLE ? coefficient_address : word_q;
    end
  end

  always_ff @(posedge access_clock) begin
    for (int sram = 0; sram < 2; sram++) begin
      if (sram_q == 1'(sram)) begin
        write_data_q[sram] <= merged;
      end
    end
  end

  // SRAM clock gates
  logic [1:0] sram_clock;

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

  // SRAMs
  sfb_sram u_sram0 (
    .clock        (sram_clock[0]),
    .chip_enable  (chip_enable_q[0]),
    .write_enable (write_enable_q[0]),
    .address      (address_q[0]),
    .write_data   (256'(write_data_q[0])),
    .read_data    (sram_data[0])
  );

  sfb_sram u_sram1 (
    .clock        (sram_clock[1]),
    .chip_enable  (chip_enable_q[1]),
    .write_enable (write_enable_q[1]),
    .address      (address_q[1]),
    .write_data   (256'(write_data_q[1])),
    .read_data    (sram_data[1])
  );

  // operand registers
  logic [3:0][SOURCED-1:0][11:0] operand_q;

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap_index = 0; tap_index < SOURCED; tap_index++) begin
        operand_q[lane][tap_index] <= sram_data[lane/2][12*((lane%2)*TAPS+tap_index) +: 12];
      end
    end
  end

  // Tap 6 takes its operands one cycle after the others.
  if (TAPS == 7) begin : tap6
    logic [3:0][11:0] stage_q;
    logic [3:0][11:0] operand6_q;

    always_ff @(posedge clock) begin
      for (int lane = 0; lane < 4; lane++) begin
        stage_q[lane] <= sram_data[lane/2][12*((lane%2)*TAPS+6) +: 12];
      end
      operand6_q <= stage_q;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : lane_operand
      assign operand[lane] = {operand6_q[lane], operand_q[lane]};
    end
  end else begin : taps
    assign operand = operand_q;
  end

endmodule
