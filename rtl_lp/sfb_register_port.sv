// Register side of the block, in the register clock domain. CONTROL, SHIFT,
// STATUS, CONFIG, OUTPUT and REVISION are served here in two cycles. Counter,
// event and coefficient accesses go to the core through a four-phase handshake,
// with the address and write data held while the request is high. Core accesses are refused at once
// while the core is seen in reset, and coefficient accesses while ENABLE is set.

module sfb_register_port #(
  parameter int TAPS = 6
) (
  input  logic        clock,
  input  logic        reset,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // Write data above bit 11 is ignored by every register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core state
  input  logic        core_reset_n,
  input  logic        core_idle,

  // to the core
  output logic        enable,
  output logic [2:0]  shift,
  output logic        offset_binary,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [11:0] request_write_data,

  // from the core
  input  logic        acknowledge,
  input  logic [15:0] response_data,
  input  logic        response_refused
);

  localparam logic [11:0] CONTROL_ADDRESS  = 12'h000;
  localparam logic [11:0] SHIFT_ADDRESS    = 12'h001;
  localparam logic [11:0] STATUS_ADDRESS   = 12'h002;
  localparam logic [11:0] CONFIG_ADDRESS   = 12'h003;
  localparam logic [11:0] OUTPUT_ADDRESS   = 12'h004;
  localparam logic [11:0] REVISION_ADDRESS = 12'h005;
  localparam logic [10:0] COEFFICIENTS     = 11'(240 * TAPS);
  localparam int          REVISION         = 1;

  logic        core_reset_synchronized_n;
  logic        core_reset;
  logic        core_idle_synchronized;
  logic        acknowledge_synchronized;
  logic        counter_address;
  logic        coefficient_address;
  logic        core_access;
  logic        refuse;
  logic        pending;
  logic        start;
  logic [31:0] local_read_data;
  logic [31:0] response_word;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic        enable_q;
  logic [2:0]  shift_q;
  logic        offset_binary_q;
  logic        refused_q;
  logic        request_q;
  logic        request_write_q;
  logic [11:0] request_address_q;
  logic [11:0] request_write_data_q;

  // crossings in
  sfb_synchronizer u_core_reset_status_sync (
    .clock        (clock),
    .reset        (1'b0),
    .data         (core_reset_n),
    .synchronized (core_reset_synchronized_n)
  );

  sfb_synchronizer u_core_idle_sync (
    .clock        (clock),
    .reset        (1'b0),
    .data         (core_idle),
    .synchronized (core_idle_synchronized)
  );

  // The acknowledge synchronizer is kept out of the register reset, so that
  // after a reset the port still waits for an old acknowledge to fall.
  sfb_synchronizer u_acknowledge_sync (
    .clock        (clock),
    .reset        (1'b0),
    .data         (acknowledge),
    .synchronized (acknowledge_synchronized)
  );

  assign core_reset = ~core_reset_synchronized_n;

  // address decode
  assign counter_address     = reg_addr[11:4] == 8'h01 && reg_addr[2:0] != 3'b111;
  assign coefficient_address = reg_addr[11] && reg_addr[10:0] < COEFFICIENTS;
  assign core_access         = coefficient_address || (counter_address && !reg_write);
  assign refuse              = core_reset || (coefficient_address && enable_q);

  // An access is taken while no acknowledge or core request is up for it.
  assign pending = reg_req && !acknowledge_q && !request_q;
  assign start   = pending && core_access && !refuse;

  // local registers
  always_comb begin
    case (reg_addr)
      CONTROL_ADDRESS:  local_read_data = {31'b0, enable_q};
      SHIFT_ADDRESS:    local_read_data = {29'b0, shift_q};
      STATUS_ADDRESS:   local_read_data = {29'b0, core_reset, core_idle_synchronized, refused_q};
      CONFIG_ADDRESS:   local_read_data = 32'(TAPS);
      OUTPUT_ADDRESS:   local_read_data = {31'b0, offset_binary_q};
      REVISION_ADDRESS: local_read_data = 32'(REVISION);
      default:          local_read_data = '0;
    endcase
  end

  // core response
  always_comb begin
    if (request_address_q[11]) begin
      response_word = {{20{response_data[11]}}, response_data[11:0]};
    end else begin
      response_word = {16'b0, response_data};
    end
  end

  // port sequence
  always_ff @(posedge clock) begin
    if (reset) begin
      acknowledge_q <= 1'b0;
      read_data_q   <= '0;
      enable_q      <= 1'b0;
      shift_q       <= '0;
      offset_binary_q <= 1'b0;
      refused_q     <= 1'b0;
      request_q     <= 1'b0;
    end else begin
      acknowledge_q <= 1'b0;
      read_data_q   <= '0;
      if (request_q) begin
        if (core_reset) begin
          acknowledge_q <= 1'b1;
          refused_q     <= 1'b1;
          request_q     <= 1'b0;
        end else if (acknowledge_synchronized) begin
          acknowledge_q <= 1'b1;
          request_q     <= 1'b0;
          if (response_refused) begin
            refused_q <= 1'b1;
          end else if (!request_write_q) begin
            read_data_q <= response_word;
          end
        end
      end else if (pending && core_access) begin
        if (refuse) begin
          acknowledge_q <= 1'b1;
          refused_q     <= 1'b1;
        end else if (!acknowledge_synchronized) begin
          request_q <= 1'b1;
        end
      end else if (pending) begin
        acknowledge_q <= 1'b1;
        if (!reg_write) begin
          read_data_q <= local_read_data;
        end else if (reg_addr == CONTROL_ADDRESS) begin
          enable_q <= reg_wdata[0];
        end else if (reg_addr == SHIFT_ADDRESS && enable_q) begin
          refused_q <= 1'b1;
        end else if (reg_addr == SHIFT_ADDRESS) begin
          shift_q <= reg_wdata[2:0];
        end else if (reg_addr == OUTPUT_ADDRESS && (enable_q || !core_idle_synchronized)) begin
          refused_q <= 1'b1;
        end else if (reg_addr == OUTPUT_ADDRESS) begin
          offset_binary_q <= reg_wdata[0];
        end else if (reg_addr == STATUS_ADDRESS && reg_wdata[0]) begin
          refused_q <= 1'b0;
        end
      end
    end
  end

  // held request
  always_ff @(posedge clock) begin
    if (start) begin
      request_write_q      <= reg_write;
      request_address_q    <= reg_addr;
      request_write_data_q <= reg_wdata[11:0];
    end
  end

  // The port closes at the edge at which the register side enters reset.
  assign reg_ack   = acknowledge_q && !reset;
  assign reg_rdata = reset ? '0 : read_data_q;

  assign enable             = enable_q;
  assign shift              = shift_q;
  assign offset_binary      = offset_binary_q;
  assign request            = request_q;
  assign request_write      = request_write_q;
  assign request_address    = request_address_q;
  assign request_write_data = request_write_data_q;

endmodule
