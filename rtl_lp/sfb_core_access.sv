// Core side of the register port. ENABLE and the access request come in through
// two-flop synchronizers, and the register side holds the address and write data
// while the request is high. Counter reads and coefficient accesses are served
// here, and the response is held while the acknowledge is high. SHIFT is copied
// once, in the cycle in which the synchronized ENABLE takes the core out of idle,
// and OUTPUT.OFFSET_BINARY is copied in every idle cycle.

module sfb_core_access (
  input  logic        clock,
  input  logic        reset,

  // register side
  input  logic        register_enable,
  input  logic [2:0]  register_shift,
  input  logic        register_offset_binary,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [11:0] request_write_data,
  output logic        acknowledge,
  output logic [15:0] response_data,
  output logic        response_refused,

  // sequencer and lanes
  output logic        enable,
  input  logic        core_idle,
  output logic [2:0]  shift,
  output logic        offset_binary,

  // coefficient store
  output logic        coefficient_request,
  output logic        coefficient_write,
  output logic [10:0] coefficient_index,
  output logic [11:0] coefficient_write_data,
  input  logic        coefficient_done,
  input  logic [11:0] coefficient_read_data,

  // counters
  output logic        counter_read,
  output logic        counter_clear,
  output logic [2:0]  counter_index,
  input  logic [15:0] counter_count
);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    EXECUTE,
    WAIT_COEFFICIENT,
    WAIT_RELEASE
  } state_t;

  state_t      state_q;
  logic        request_synchronized;
  logic        write_q;
  logic [11:0] address_q;
  logic [11:0] write_data_q;
  logic        coefficient_access;
  logic        withdrawn;
  logic        withdrawn_q;
  logic        acknowledge_q;
  logic [15:0] response_data_q;
  logic        response_refused_q;
  logic [2:0]  shift_q;
  logic        offset_binary_synchronized;
  logic        offset_binary_q;

  // crossings in
  sfb_synchronizer u_enable_sync (
    .clock        (clock),
    .reset        (reset),
    .data         (register_enable),
    .synchronized (enable)
  );

  sfb_synchronizer u_request_sync (
    .clock        (clock),
    .reset        (reset),
    .data         (request),
    .synchronized (request_synchronized)
  );

  // The register side writes SHIFT only while ENABLE is 0, so SHIFT has been
  // stable for at least two register cycles when the synchronized ENABLE rises.
  always_ff @(posedge clock) begin
    if (core_idle && enable) begin
      shift_q <= register_shift;
    end
  end

  assign shift = shift_q;

  // The format copy follows OUTPUT only while idle, so a hop and its drain keep one
  // format even when a register reset clears OUTPUT under them.
  sfb_synchronizer u_offset_binary_sync (
    .clock        (clock),
    .reset        (reset),
    .data         (register_offset_binary),
    .synchronized (offset_binary_synchronized)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      offset_binary_q <= 1'b0;
    end else if (core_idle) begin
      offset_binary_q <= offset_binary_synchronized;
    end
  end

  assign offset_binary = offset_binary_q;

  // request capture
  always_ff @(posedge clock) begin
    if (state_q == WAIT_REQUEST && request_synchronized) begin
      write_q      <= request_write;
      address_q    <= request_address;
      write_data_q <= request_write_data;
    end
  end

  assign coefficient_access = address_q[11];

  // A request that falls while the coefficient store is busy was dropped by a
  // register reset, so its acknowledge is skipped to avoid answering a later request.
  assign withdrawn = withdrawn_q || !request_synchronized;

  always_ff @(posedge clock) begin
    if (reset || state_q != WAIT_COEFFICIENT) begin
      withdrawn_q <= 1'b0;
    end else begin
      withdrawn_q <= withdrawn;
    end
  end

  // access sequence
  always_ff @(posedge clock) begin
    if (reset) begin
      state_q       <= WAIT_REQUEST;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        WAIT_REQUEST: begin
          if (request_synchronized) begin
            state_q <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!coefficient_access) begin
            state_q            <= WAIT_RELEASE;
            acknowledge_q      <= 1'b1;
            response_refused_q <= 1'b0;
          end else if (core_idle) begin
            state_q <= WAIT_COEFFICIENT;
          end else begin
            state_q            <= WAIT_RELEASE;
            acknowledge_q      <= 1'b1;
            response_refused_q <= 1'b1;
          end
        end
        WAIT_COEFFICIENT: begin
          if (coefficient_done && withdrawn) begin
            state_q <= WAIT_REQUEST;
          end else if (coefficient_done) begin
            state_q            <= WAIT_RELEASE;
            acknowledge_q      <= 1'b1;
            response_refused_q <= 1'b0;
          end
        end
        WAIT_RELEASE: begin
          if (!request_synchronized) begin
            state_q       <= WAIT_REQUEST;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // response
  always_ff @(posedge clock) begin
    if (state_q == EXECUTE) begin
      response_data_q <= counter_count;
    end else if (state_q == WAIT_COEFFICIENT && coefficient_done) begin
      response_data_q <= {4'b0, coefficient_read_data};
    end
  end

  assign acknowledge      = acknowledge_q;
  assign response_data    = response_data_q;
  assign response_refused = response_refused_q;

  // counters
  assign counter_read  = state_q == EXECUTE && !coefficient_access;
  assign counter_clear = address_q[3];
  assign counter_index = address_q[2:0];

  // coefficient store
  assign coefficient_request    = state_q == EXECUTE && coefficient_access && core_idle;
  assign coefficient_write      = write_q;
  assign coefficient_index      = address_q[10:0];
  assign coefficient_write_data = write_data_q;

endmodule
