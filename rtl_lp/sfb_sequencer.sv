// The sequencer steps through the core states and the hop phases, and holds the hop
// number modulo 12 (as an SRAM rotation and a region) and the valid bit of every
// vector slot. Its loop registers run two cycles ahead of the delay-line SRAM pins,
// and a shift register carries their state down the pipeline. Every select is
// decoded from a fixed stage of that shift register and registered, so the loop
// drives only its own next state and these decoders.

module sfb_sequencer #(
  parameter  int TAPS    = 6,
  localparam int GROUPS  = (TAPS + 2) / 3,
  localparam int SOURCED = (TAPS > 6) ? 6 : TAPS
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        test_enable,

  // control
  input  logic                        enable,
  input  logic                        coefficient_busy,
  output logic                        core_idle,

  // input stage
  output logic                        input_enable,
  input  logic                        first_done,
  input  logic                        slot_valid,
  output logic                        window_opening,
  output logic                        window_last,
  output logic                        write_slot,
  output logic [2:0]                  write_select,
  output logic [1:0]                  write_region,

  // delay line
  output logic [2:0]                  read_enable,
  output logic [2:0][5:0]             read_address,

  // line registers
  output logic [GROUPS-1:0][2:0]      line_load,
  output logic [GROUPS-1:0][3:0]      transport_quarter,
  output logic [SOURCED-1:0][2:0]     transport_source,

  // window banks
  output logic [TAPS-1:0][1:0]        bank_write,
  output logic [TAPS-1:0]             bank_read,
  output logic [TAPS-1:0]             bank_read_slot,

  // coefficient store and lanes
  output logic                        coefficient_read,
  output logic [5:0]                  coefficient_address,
  output logic [3:0]                  live
);

  localparam int LAST = (TAPS == 7) ? 7 : 6;

  localparam logic [5:0] HOP_LAST     = 6'd59;
  localparam logic [5:0] WINDOW_LAST  = 6'd55;
  localparam logic [4:0] START_DELAY  = 5'd24;
  localparam logic [3:0] DRAIN_DELAY  = 4'd13;

  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN,
    STOP
  } mode_t;

  mode_t           mode_q;
  logic            idle_q;
  logic            counting_q;
  logic [4:0]      countdown_q;
  logic [3:0]      drain_q;
  logic            live_q;
  logic [5:0]      phase_q;
  logic [1:0]      rotation_q;
  logic [1:0]      region_q;
  logic [3:0]      word_q;
  logic [TAPS-1:0] valid_q;

  logic            hop_end;
  logic            first_hop;
  logic            next_hop;
  logic            cancel;
  logic            hop_clock;

  // loop
  assign hop_end   = phase_q == HOP_LAST;
  assign first_hop = mode_q == START && enable && counting_q && countdown_q == '0;
  assign next_hop  = mode_q == RUN && enable && hop_end;

  // The loop starts a hop two cycles before the pins do. An enable that falls in
  // those two cycles still belongs to the hop before, so the new hop is dropped.
  assign cancel = mode_q == RUN && !enable && phase_q[5:1] == '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      mode_q      <= IDLE;
      idle_q      <= 1'b1;
      counting_q  <= 1'b0;
      countdown_q <= '0;
      drain_q     <= '0;
      live_q      <= 1'b0;
    end else begin
      case (mode_q)
        IDLE: begin
          if (enable && !coefficient_busy) begin
            mode_q     <= START;
            idle_q     <= 1'b0;
            counting_q <= 1'b0;
          end
        end
        START: begin
          if (!enable) begin
            mode_q  <= STOP;
            drain_q <= DRAIN_DELAY;
          end else if (first_hop) begin
            mode_q <= RUN;
            live_q <= 1'b1;
          end else if (counting_q) begin
            countdown_q <= countdown_q - 5'd1;
          end else if (first_done) begin
            counting_q  <= 1'b1;
            countdown_q <= START_DELAY;
          end
        end
        RUN: begin
          if (!enable) begin
            mode_q <= STOP;
          end
          if (!enable && (hop_end || cancel)) begin
            live_q  <= 1'b0;
            drain_q <= DRAIN_DELAY;
          end
        end
        STOP: begin
          if (live_q) begin
            if (hop_end) begin
              live_q  <= 1'b0;
              drain_q <= DRAIN_DELAY;
            end
          end else if (drain_q == '0) begin
            mode_q <= IDLE;
            idle_q <= 1'b1;
          end else begin
            drain_q <= drain_q - 4'd1;
          end
        end
      endcase
    end
  end

  // hop phase
  always_ff @(posedge clock) begin
    if (first_hop || next_hop) begin
      phase_q <= '0;
    end else if (mode_q != IDLE) begin
      phase_q <= phase_q + 6'd1;
    end
  end

  // Hop 0 follows the rotation and region of hop -1, which the idle state holds.
  sfb_clock_gate u_hop_clock_gate (
    .clock       (clock),
    .enable      (mode_q == IDLE || first_hop || next_hop),
    .test_enable (test_enable),
    .gated_clock (hop_clock)
  );

  always_ff @(posedge hop_clock) begin
    if (mode_q == IDLE) begin
      rotation_q <= 2'd2;
      region_q   <= 2'd3;
      valid_q    <= '0;
    end else begin
      if (rotation_q == 2'd2) begin
        rotation_q <= 2'd0;
        region_q   <= region_q + 2'd1;
      end else begin
        rotation_q <= rotation_q + 2'd1;
      end
      valid_q <= {valid_q[TAPS-2:0], slot_valid};
    end
  end

  always_ff @(posedge clock) begin
    if (first_hop) begin
      word_q <= '0;
    end else if (phase_q[1:0] == 2'd3) begin
      word_q <= word_q + 4'd1;
    end
  end

  // stage pipeline
  logic [7:1]      live_stage;
  logic [5:0]      phase_stage [1:4];
  logic [1:0]      rotation_stage [1:4];
  logic [TAPS-1:0] valid_stage [1:4];
  logic [LAST:5]   slot_stage;

  always_ff @(posedge clock) begin
    if (reset) begin
      live_stage <= '0;
    end else begin
      live_stage    <= {live_stage[6:1], live_q};
      live_stage[1] <= live_q && !cancel;
      live_stage[2] <= live_stage[1] && !(cancel && phase_q[0]);
    end
  end

  always_ff @(posedge clock) begin
    phase_stage[1]    <= phase_q;
    rotation_stage[1] <= rotation_q;
    valid_stage[1]    <= valid_q;
    for (int stage = 2; stage <= 4; stage++) begin
      phase_stage[stage]    <= phase_stage[stage-1];
      rotation_stage[stage] <= rotation_stage[stage-1];
      valid_stage[stage]    <= valid_stage[stage-1];
    end
    slot_stage <= {slot_stage[LAST-1:5], phase_stage[4][0]};
  end

  // input stage, one cycle ahead
  assign input_enable = (mode_q == START || mode_q == RUN) && enable;

  always_ff @(posedge clock) begin
    if (reset) begin
      window_opening <= 1'b0;
      window_last    <= 1'b0;
      write_slot     <= 1'b0;
    end else begin
      window_opening <= mode_q == RUN && phase_q == '0 && enable;
      window_last    <= mode_q == RUN && phase_q == WINDOW_LAST + 6'd1;
      write_slot     <= mode_q == START || (mode_q == RUN && phase_q[1]);
    end
  end

  assign core_idle = idle_q;

  // The vector being filled is hop + 1.
  always_ff @(posedge clock) begin
    write_select <= '0;
    case (rotation_q)
      2'd0:    write_select[1] <= 1'b1;
      2'd1:    write_select[2] <= 1'b1;
      default: write_select[0] <= 1'b1;
    endcase
    write_region <= region_q + 2'(rotation_q == 2'd2);
  end

  // SRAM reads, one cycle ahead of the pins
  logic [2:0]      read_enable_next;
  logic [2:0][5:0] read_address_next;

  always_comb begin
    for (int sram = 0; sram < 3; sram++) begin
      int offset;
      int tap;
      offset = (int'(rotation_q) - sram + 3) % 3;
      tap    = 3 * int'(phase_q[1:0]) + offset;
      read_enable_next[sram] = live_q && phase_q[1:0] != 2'd3 && tap < TAPS && valid_q[tap % TAPS];
      read_address_next[sram][5:4] = region_q - phase_q[1:0] - 2'(int'(rotation_q) < sram);
      read_address_next[sram][3:0] = word_q;
    end
  end

  logic [2:0] read_delay_q;
  logic [1:0] read_group_q;
  logic [1:0] read_group_delay_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_enable  <= '0;
      read_delay_q <= '0;
      line_load    <= '0;
    end else begin
      read_enable  <= read_enable_next;
      read_delay_q <= read_enable;
      for (int group = 0; group < GROUPS; group++) begin
        line_load[group] <= read_group_delay_q == 2'(group) ? read_delay_q : 3'b000;
      end
    end
  end

  always_ff @(posedge clock) begin
    read_address       <= read_address_next;
    read_group_q       <= phase_q[1:0];
    read_group_delay_q <= read_group_q;
  end

  // transport, stages 3 and 4
  logic [1:0][3:0]          quarter_select;
  logic [SOURCED-1:0][1:0]  source_write;
  logic [SOURCED-1:0]       source_read;
  logic [SOURCED-1:0]       source_read_slot;

  always_ff @(posedge clock) begin
    for (int group = 0; group < 2; group++) begin
      quarter_select[group] <= 4'b0001 << phase_stage[group+3][1:0];
    end
    // A vector that is not valid selects no SRAM, so its taps see zero data.
    for (int tap = 0; tap < SOURCED; tap++) begin
      if (live_stage[tap/3+3] && valid_stage[tap/3+3][tap]) begin
        transport_source[tap] <= 3'b001 << ((int'(rotation_stage[tap/3+3]) - tap % 3 + 3) % 3);
      end else begin
        transport_source[tap] <= 3'b000;
      end
    end
  end

  // banks, stages 4 to 6
  always_ff @(posedge clock) begin
    if (reset) begin
      source_write <= '0;
      source_read  <= '0;
    end else begin
      for (int tap = 0; tap < SOURCED; tap++) begin
        if (tap < 3) begin
          source_write[tap] <= live_stage[4] ? 2'b01 << phase_stage[4][0] : 2'b00;
        end else begin
          source_write[tap] <= live_stage[5] ? 2'b01 << slot_stage[5] : 2'b00;
        end
        source_read[tap] <= live_stage[6];
      end
    end
  end

  always_ff @(posedge clock) begin
    source_read_slot <= {SOURCED{slot_stage[6]}};
  end

  // Tap 6 reads at phase 2, so each of its steps is one stage later.
  if (TAPS == 7) begin : tap6
    logic [1:0] quarter_stage5;
    logic       valid_stage5;
    logic [3:0] quarter_select6;
    logic [1:0] write6;
    logic       read6;
    logic       read_slot6;

    always_ff @(posedge clock) begin
      quarter_stage5  <= phase_stage[4][1:0];
      valid_stage5    <= valid_stage[4][6];
      quarter_select6 <= live_stage[5] && valid_stage5 ? 4'b0001 << quarter_stage5 : 4'b0000;
      read_slot6      <= slot_stage[7];
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        write6 <= '0;
        read6  <= 1'b0;
      end else begin
        write6 <= live_stage[6] ? 2'b01 << slot_stage[6] : 2'b00;
        read6  <= live_stage[7];
      end
    end

    assign transport_quarter = {quarter_select6, quarter_select};
    assign bank_write        = {write6, source_write};
    assign bank_read         = {read6, source_read};
    assign bank_read_slot    = {read_slot6, source_read_slot};
  end else begin : taps
    assign transport_quarter = quarter_select;
    assign bank_write        = source_write;
    assign bank_read         = source_read;
    assign bank_read_slot    = source_read_slot;
  end

  // coefficient store and lanes
  always_ff @(posedge clock) begin
    if (reset) begin
      coefficient_read <= 1'b0;
      live             <= '0;
    end else begin
      coefficient_read <= live_stage[4];
      live             <= {4{live_stage[7]}};
    end
  end

  always_ff @(posedge clock) begin
    coefficient_address <= phase_stage[4];
  end

endmodule
