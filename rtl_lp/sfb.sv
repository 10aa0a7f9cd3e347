// Tweed-SFB polyphase synthesis filter bank

module sfb #(
  parameter int TAPS = 7
) (
  // core clock
  input  logic         core_clk,
  input  logic         core_rst_n,

  // transform input
  input  logic         tf_valid,
  input  logic         tf_last,
  input  logic [127:0] tf_data,
  output logic         tf_ready,

  // DAC output
  output logic [55:0]  dac_data,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  // The chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int GROUPS  = (TAPS + 2) / 3;
  localparam int SOURCED = (TAPS > 6) ? 6 : TAPS;

  logic core_reset;
  logic register_reset;

  // resets
  sfb_reset_synchronizer u_core_reset_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  sfb_reset_synchronizer u_register_reset_sync (
    .clock   (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (register_reset)
  );

  // register side
  logic        register_enable;
  logic [2:0]  register_shift;
  logic        register_offset_binary;
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [11:0] request_write_data;
  logic        acknowledge;
  logic [15:0] response_data;
  logic        response_refused;
  logic        core_idle;

  sfb_register_port #(
    .TAPS (TAPS)
  ) u_register_port (
    .clock              (reg_clk),
    .reset              (register_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .core_reset_n       (core_rst_n),
    .core_idle          (core_idle),
    .enable             (register_enable),
    .shift              (register_shift),
    .offset_binary      (register_offset_binary),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_refused   (response_refused)
  );

  // core access
  logic        enable;
  logic [2:0]  shift;
  logic        offset_binary;
  logic        coefficient_request;
  logic        coefficient_write;
  logic [10:0] coefficient_index;
  logic [11:0] coefficient_write_data;
  logic        coefficient_done;
  logic [11:0] coefficient_read_data;
  logic        coefficient_busy;
  logic        counter_read;
  logic        counter_clear;
  logic [2:0]  counter_index;
  logic [15:0] counter_count;

  sfb_core_access u_core_access (
    .clock                  (core_clk),
    .reset                  (core_reset),
    .register_enable        (register_enable),
    .register_shift         (register_shift),
    .register_offset_binary (register_offset_binary),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_write_data     (request_write_data),
    .acknowledge            (acknowledge),
    .response_data          (response_data),
    .response_refused       (response_refused),
    .enable                 (enable),
    .core_idle              (core_idle),
    .shift                  (shift),
    .offset_binary          (offset_binary),
    .coefficient_request    (coefficient_request),
    .coefficient_write      (coefficient_write),
    .coefficient_index      (coefficient_index),
    .coefficient_write_data (coefficient_write_data),
    .coefficient_done       (coefficient_done),
    .coefficient_read_data  (coefficient_read_data),
    .counter_read           (counter_read),
    .counter_clear          (counter_clear),
    .counter_index          (counter_index),
    .counter_count          (counter_count)
  );

  // counters
  logic [3:0] saturated;
  logic       underrun_event;
  logic       framing_event;

  sfb_counters u_counters (
    .clock            (core_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .saturation_event (saturated),
    .underrun_event   (underrun_event),
    .framing_event    (framing_event),
    .read_enable      (counter_read),
    .read_clear       (counter_clear),
    .read_index       (counter_index),
    .read_count       (counter_count)
  );

  // sequencer
  logic                     input_enable;
  logic                     first_done;
  logic                     slot_valid;
  logic                     window_opening;
  logic                     window_last;
  logic                     write_slot;
  logic [2:0]               write_select;
  logic [1:0]               write_region;
  logic [2:0]               read_enable;
  logic [2:0][5:0]          read_address;
  logic [GROUPS-1:0][2:0]   line_load;
  logic [GROUPS-1:0][3:0]   transport_quarter;
  logic [SOURCED-1:0][2:0]  transport_source;
  logic [TAPS-1:0][1:0]     bank_write;
  logic [TAPS-1:0]          bank_read;
  logic [TAPS-1:0]          bank_read_slot;
  logic                     coefficient_read;
  logic [5:0]               coefficient_address;
  logic [3:0]               live;

  sfb_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .enable              (enable),
    .coefficient_busy    (coefficient_busy),
    .core_idle           (core_idle),
    .input_enable        (input_enable),
    .first_done          (first_done),
    .slot_valid          (slot_valid),
    .window_opening      (window_opening),
    .window_last         (window_last),
    .write_slot          (write_slot),
    .write_select        (write_select),
    .write_region        (write_region),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .line_load           (line_load),
    .transport_quarter   (transport_quarter),
    .transport_source    (transport_source),
    .bank_write          (bank_write),
    .bank_read           (bank_read),
    .bank_read_slot      (bank_read_slot),
    .coefficient_read    (coefficient_read),
    .coefficient_address (coefficient_address),
    .live                (live)
  );

  // input stage
  logic [2:0]   write_enable;
  logic [5:0]   write_address;
  logic [255:0] write_data;

  sfb_input_stage u_input (
    .clock          (core_clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .tf_valid       (tf_valid),
    .tf_last        (tf_last),
    .tf_data        (tf_data),
    .tf_ready       (tf_ready),
    .input_enable   (input_enable),
    .window_opening (window_opening),
    .window_last    (window_last),
    .write_slot     (write_slot),
    .write_select   (write_select),
    .write_region   (write_region),
    .first_done     (first_done),
    .slot_valid     (slot_valid),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .underrun_event (underrun_event),
    .framing_event  (framing_event)
  );

  // delay line
  logic [2:0][255:0] read_data;

  sfb_delay_line u_delay_line (
    .clock         (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // line registers and transport
  logic [TAPS-1:0][63:0] transport;

  sfb_line_registers #(
    .TAPS (TAPS)
  ) u_line_registers (
    .clock             (core_clk),
    .test_enable       (scan_en),
    .read_data         (read_data),
    .line_load         (line_load),
    .transport_quarter (transport_quarter),
    .transport_source  (transport_source),
    .transport         (transport)
  );

  // window banks, operand [tap][lane]
  logic [TAPS-1:0][3:0][15:0] data_operand;

  sfb_window_bank u_bank0 (
    .clock        (core_clk),
    .test_enable  (scan_en),
    .write_data   (transport[0]),
    .write_enable (bank_write[0]),
    .read_enable  (bank_read[0]),
    .read_slot    (bank_read_slot[0]),
    .operand      (data_operand[0])
  );

  sfb_window_bank u_bank1 (
    .clock        (core_clk),
    .test_enable  (scan_en),
    .write_data   (transport[1]),
    .write_enable (bank_write[1]),
    .read_enable  (bank_read[1]),
    .read_slot    (bank_read_slot[1]),
    .operand      (data_operand[1])
  );

  sfb_window_bank u_bank2 (
    .clock        (core_clk),
    .test_enable  (scan_en),
    .write_data   (transport[2]),
    .write_enable (bank_write[2]),
    .read_enable  (bank_read[2]),
    .read_slot    (bank_read_slot[2]),
    .operand      (data_operand[2])
  );

  sfb_window_bank u_bank3 (
    .clock        (core_clk),
    .test_enable  (scan_en),
    .write_data   (transport[3]),
    .write_enable (bank_write[3]),
    .read_enable  (bank_read[3]),
    .read_slot    (bank_read_slot[3]),
    .operand      (data_operand[3])
  );

  sfb_window_bank u_bank4 (
    .clock        (core_clk),
    .test_enable  (scan_en),
    .write_data   (transport[4]),
    .write_enable (bank_write[4]),
    .read_enable  (bank_read[4]),
    .read_slot    (bank_read_slot[4]),
    .operand      (data_operand[4])
  );

  if (TAPS > 5) begin : tap5
    sfb_window_bank u_bank5 (
      .clock        (core_clk),
      .test_enable  (scan_en),
      .write_data   (transport[5]),
      .write_enable (bank_write[5]),
      .read_enable  (bank_read[5]),
      .read_slot    (bank_read_slot[5]),
      .operand      (data_operand[5])
    );
  end

  if (TAPS > 6) begin : tap6
    sfb_window_bank u_bank6 (
      .clock        (core_clk),
      .test_enable  (scan_en),
      .write_data   (transport[6]),
      .write_enable (bank_write[6]),
      .read_enable  (bank_read[6]),
      .read_slot    (bank_read_slot[6]),
      .operand      (data_operand[6])
    );
  end

  // coefficient store, operand [lane][tap]
  logic [3:0][TAPS-1:0][11:0] coefficient_operand;

  sfb_coefficient_store #(
    .TAPS (TAPS)
  ) u_coefficients (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .coefficient_read    (coefficient_read),
    .coefficient_address (coefficient_address),
    .request             (coefficient_request),
    .write               (coefficient_write),
    .index               (coefficient_index),
    .write_data          (coefficient_write_data),
    .done                (coefficient_done),
    .read_data           (coefficient_read_data),
    .busy                (coefficient_busy),
    .operand             (coefficient_operand)
  );

  // lanes
  logic [3:0][TAPS-1:0][15:0] lane_data;
  logic [3:0][13:0]           sample;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        lane_data[lane][tap] = data_operand[tap][lane];
      end
    end
  end

  sfb_mac_lane #(
    .TAPS (TAPS)
  ) u_lane0 (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .data_operand        (lane_data[0]),
    .coefficient_operand (coefficient_operand[0]),
    .live                (live[0]),
    .shift               (shift),
    .offset_binary       (offset_binary),
    .sample              (sample[0]),
    .saturated           (saturated[0])
  );

  sfb_mac_lane #(
    .TAPS (TAPS)
  ) u_lane1 (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .data_operand        (lane_data[1]),
    .coefficient_operand (coefficient_operand[1]),
    .live                (live[1]),
    .shift               (shift),
    .offset_binary       (offset_binary),
    .sample              (sample[1]),
    .saturated           (saturated[1])
  );

  sfb_mac_lane #(
    .TAPS (TAPS)
  ) u_lane2 (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .data_operand        (lane_data[2]),
    .coefficient_operand (coefficient_operand[2]),
    .live                (live[2]),
    .shift               (shift),
    .offset_binary       (offset_binary),
    .sample              (sample[2]),
    .saturated           (saturated[2])
  );

  sfb_mac_lane #(
    .TAPS (TAPS)
  ) u_lane3 (
    .clock               (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .data_operand        (lane_data[3]),
    .coefficient_operand (coefficient_operand[3]),
    .live                (live[3]),
    .shift               (shift),
    .offset_binary       (offset_binary),
    .sample              (sample[3]),
    .saturated           (saturated[3])
  );

  assign dac_data = sample;
  assign scan_out = '0;

endmodule
