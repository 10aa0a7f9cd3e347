// The line registers hold the word that each SRAM delivers for a read phase for
// four cycles, one per SRAM and read phase, each on its own clock gate. The
// quarter of the frame is selected beside them, and the transport registers pick
// each tap's quarter from the SRAM that holds its vector. A vector that is not
// valid has no SRAM selected, so its transport register loads zero.

module sfb_line_registers #(
  parameter  int TAPS    = 6,
  localparam int GROUPS  = (TAPS + 2) / 3,
  localparam int SOURCED = (TAPS > 6) ? 6 : TAPS
) (
  input  logic                    clock,
  input  logic                    test_enable,
  input  logic [2:0][255:0]       read_data,
  input  logic [GROUPS-1:0][2:0]  line_load,
  input  logic [GROUPS-1:0][3:0]  transport_quarter,
  input  logic [SOURCED-1:0][2:0] transport_source,
  output logic [TAPS-1:0][63:0]   transport
);

  logic [1:0][2:0][63:0] quarter;

  // line registers of read phases 0 and 1
  for (genvar group = 0; group < 2; group++) begin : phase_line
    for (genvar sram = 0; sram < 3; sram++) begin : sram_line
      logic         gated_clock;
      logic [255:0] word_q;

      sfb_clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (line_load[group][sram]),
        .test_enable (test_enable),
        .gated_clock (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        word_q <= read_data[sram];
      end

      always_comb begin
        quarter[group][sram] = '0;
        for (int index = 0; index < 4; index++) begin
          if (transport_quarter[group][index]) begin
            quarter[group][sram] |= word_q[64*index +: 64];
          end
        end
      end
    end
  end

  // transport
  logic [SOURCED-1:0][63:0] transport_q;

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < SOURCED; tap++) begin
      transport_q[tap] <= '0;
      for (int sram = 0; sram < 3; sram++) begin
        if (transport_source[tap][sram]) begin
          transport_q[tap] <= quarter[tap/3][sram];
        end
      end
    end
  end

  // Tap 6 reads a single SRAM at phase 2, so it has one line register of its own.
  if (TAPS == 7) begin : tap6
    logic         gated_clock;
    logic [255:0] word_q;
    logic [255:0] word;
    logic [63:0]  quarter6;
    logic [63:0]  transport6_q;

    sfb_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (line_load[2] != '0),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_comb begin
      word = '0;
      for (int sram = 0; sram < 3; sram++) begin
        if (line_load[2][sram]) begin
          word |= read_data[sram];
        end
      end
    end

    always_ff @(posedge gated_clock) begin
      word_q <= word;
    end

    always_comb begin
      quarter6 = '0;
      for (int index = 0; index < 4; index++) begin
        if (transport_quarter[2][index]) begin
          quarter6 |= word_q[64*index +: 64];
        end
      end
    end

    always_ff @(posedge clock) begin
      transport6_q <= quarter6;
    end

    assign transport = {transport6_q, transport_q};
  end else begin : taps
    assign transport = transport_q;
  end

endmodule
