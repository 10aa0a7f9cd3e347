// Self-checking top-level testbench of the synthesis filter bank
`timescale 1ns/1ps

module sfb_tb;

  // Program operations, as written by model/generate_cases.py
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_COUNT = 8'h03;
  localparam logic [7:0] OP_READ_EITHER = 8'h04;
  localparam logic [7:0] OP_WAIT_REG = 8'h11;
  localparam logic [7:0] OP_WAIT_CYCLE = 8'h12;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h13;
  localparam logic [7:0] OP_WAIT_DONE = 8'h14;
  localparam logic [7:0] OP_SESSION = 8'h20;
  localparam logic [7:0] OP_START_STOP = 8'h21;
  localparam logic [7:0] OP_STOP_AIMED = 8'h22;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_REG_RESET = 8'h31;
  localparam logic [7:0] OP_FIGURE_TIME = 8'h40;
  localparam logic [7:0] OP_FIGURE_RATE = 8'h41;
  localparam logic [7:0] OP_CHECK_DELAYS = 8'h42;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [31:0] MAGIC = 32'h5346_4230;
  localparam logic [31:0] NOW = 32'hFFFF_FFFF;
  localparam int PROGRAM_WORDS = 1 << 16;
  localparam int MAX_SESSIONS = 64;
  localparam longint HISTORY = 1024;
  localparam longint COUNT_SLACK = 8;
  localparam int ACCESS_LIMIT = 64;
  localparam int LOCAL_CYCLES = 2;
  localparam int CORE_CYCLES = 16;
  localparam int RESET_EXIT_CYCLES = 3;
  localparam int BLACKOUT_CYCLES = 6;
  localparam longint START_STOP_CYCLES = 80;
  localparam longint IDLE_SETTLE = 100;
  localparam int ERROR_LIMIT = 20;
  localparam real WATCHDOG_NS = 4.0e5;
  localparam int WAIT_LIMIT = 20000;
  // The register edges tried for an aimed stop must reach past AIM_LEAD
  // cycles and the spread. Edges closer than EDGE_GUARD count as
  // simultaneous, two steps of the 1 ps time precision.
  localparam longint AIM_LEAD = 40;
  localparam int AIM_EDGES = 10;
  localparam real EDGE_GUARD = 0.002;
  localparam int POLL_LIMIT = 64;
  localparam int CHANGES = 64;
  localparam real NEVER = 1.0e12;
  localparam int PIN_STATE = 0;
  localparam int IDLE_STATE = 1;

  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] CONFIG = 12'h003;
  localparam logic [11:0] COUNTER = 12'h010;
  localparam logic [11:0] COUNTER_CLEAR = 12'h018;

  // Clocks
  real core_period = 0.8138;
  real reg_period = 4.0;
  real reg_phase;
  realtime core_edge_time;
  realtime core_step;
  realtime reg_edge_time;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  // Ports
  logic core_rst_n = 1'b0;
  logic tf_valid = 1'b0;
  logic tf_last = 1'b0;
  logic [127:0] tf_data = '0;
  logic tf_ready;
  logic [55:0] dac_data;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Cases
  logic [127:0] program_memory [PROGRAM_WORDS];
  string test_name;
  int taps;
  int beat_table;
  int session_table;
  int session_count;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (core cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Core side state
  typedef enum logic [1:0] {PLAYER_IDLE, PLAYER_START, PLAYER_ROWS} player_t;

  bit checking = 1'b0;
  event core_tick;
  player_t player = PLAYER_IDLE;
  int session = -1;
  int queued = -1;
  int block;
  int first_beats;
  int entry;
  int gap_left;
  bit offered;
  bit ready_seen;
  int blackout;
  longint last_cycle;
  longint ready_free_until = 0;
  int rows;
  longint counter_clear_cycle = -1;
  longint watch_from = -1;
  longint watch_until = -1;
  longint watch_boundary = -1;
  int watch_variant;
  longint fall_cycle = -1;

  longint first_tail_last [MAX_SESSIONS];
  longint final_tail_last [MAX_SESSIONS];
  int tail_lasts [MAX_SESSIONS];
  longint delay_seen [MAX_SESSIONS];
  int delay_expected [MAX_SESSIONS];
  int rows_checked [MAX_SESSIONS];

  longint total [6];
  longint base_low [6];
  longint base_high [6];
  longint history [6][int'(HISTORY)];
  realtime edge_times [int'(HISTORY)];

  task automatic begin_session(input int number);
    logic [127:0] header;
    session = number;
    block = int'(program_memory[session_table + number][31:0]);
    header = program_memory[block];
    rows = int'(header[23:0]);
    first_beats = int'(header[39:24]);
    delay_expected[number] = int'(header[63:48]);
    blackout = header[41] ? BLACKOUT_CYCLES : 0;
    entry = 0;
    gap_left = (first_beats > 0) ? int'(program_memory[block + 1][47:32]) : 0;

    // a beat still held from the previous session is this vector's first
    offered = tf_valid && first_beats > 0;
    ready_seen = 1'b0;
    delay_seen[number] = -1;
    tail_lasts[number] = 0;
    rows_checked[number] = 0;
    player = PLAYER_START;
  endtask

  function automatic logic [127:0] row_word(input longint offset);
    return program_memory[block + 1 + first_beats + int'(offset) - 1];
  endfunction

  task automatic drive_row(input logic [127:0] word);
    tf_valid <= word[58];
    tf_last <= word[59];
    tf_data <= program_memory[beat_table + int'(word[81:66])];
  endtask

  // Core edge: check this cycle, then drive the next
  always @(posedge core_clk) begin
    logic ready;
    logic transfer;
    logic [55:0] expected;
    logic [5:0] events;
    logic [127:0] word;
    logic [1:0] ready_rule;

    cycle = cycle + 1;
    if (cycle > 1)
      core_step = $realtime - core_edge_time;
    core_edge_time = $realtime;
    edge_times[int'(cycle % HISTORY)] = $realtime;
    ready = tf_ready;
    transfer = tf_valid && tf_ready;
    expected = '0;
    events = '0;
    ready_rule = (cycle <= ready_free_until) ? 2'd2 : 2'd0;

    if (checking && ($isunknown(tf_ready) || $isunknown(dac_data)))
      fail("tf_ready or dac_data unknown");
    if (tf_ready === 1'b1)
      settle(IDLE_STATE, 1'b0, $realtime - core_step, $realtime);

    case (player)
      PLAYER_START: begin
        ready_rule = 2'd2;
        if (blackout > 0) begin
          blackout--;
          if (ready)
            fail("tf_ready high before the sixth cycle after core_rst_n rose");
        end else if (ready_seen && !ready && cycle > ready_free_until) begin
          fail("tf_ready fell before the first tf_last");
        end
        if (ready)
          ready_seen = 1'b1;
        if (transfer) begin
          word = program_memory[block + 1 + entry];
          if (!offered)
            fail("beat taken that was not offered");
          offered = 1'b0;
          if (word[16]) begin
            last_cycle = cycle;
            if (program_memory[block][40])
              events[5] = 1'b1;
            player = PLAYER_ROWS;
          end else begin
            entry++;
            if (entry >= first_beats)
              fail("first vector has no tf_last");
            gap_left = int'(program_memory[block + 1 + entry][47:32]);
          end
        end
      end

      PLAYER_ROWS: begin
        word = row_word(cycle - last_cycle);
        expected = word[55:0];
        ready_rule = word[57:56];
        events = word[65:60];
        rows_checked[session]++;
        if (transfer && tf_last) begin
          if (tail_lasts[session] == 0)
            first_tail_last[session] = cycle;
          final_tail_last[session] = cycle;
          tail_lasts[session]++;
        end
        if (delay_expected[session] != 0 && delay_seen[session] < 0 && dac_data != '0)
          delay_seen[session] = cycle - last_cycle;
      end

      default: ;
    endcase

    // Around an aimed stop tf_ready is held to its fall instead, below.
    if (watch_from >= 0 && cycle >= watch_from && cycle <= watch_until)
      ready_rule = 2'd2;

    // Output and flow control against the model
    if (checking) begin
      if (dac_data !== expected)
        fail($sformatf("dac_data %014h, model %014h (session %0d, cycle L+%0d)",
                       dac_data, expected, session, cycle - last_cycle));
      if (ready_rule != 2'd2 && tf_ready !== ready_rule[0])
        fail($sformatf("tf_ready %b, model %b (session %0d, cycle L+%0d)",
                       tf_ready, ready_rule[0], session, cycle - last_cycle));
    end

    // tf_ready's fall after an aimed stop, which names the hop in progress
    if (watch_from >= 0 && cycle >= watch_from && cycle <= watch_until) begin
      if (!ready && fall_cycle < 0) begin
        fall_cycle = cycle;
        if (watch_boundary >= 0 && cycle >= watch_boundary && session != watch_variant)
          switch_session(watch_variant);
      end else if (ready && fall_cycle >= 0) begin
        fail("tf_ready rose again after a stop");
      end
    end

    // Expected counts
    for (int counter = 0; counter < 6; counter++) begin
      total[counter] += events[counter];
      if (cycle == counter_clear_cycle) begin
        total[counter] = 0;
        base_low[counter] = 0;
        base_high[counter] = 0;
      end
      history[counter][int'(cycle % HISTORY)] = total[counter];
    end

    // Next cycle's drive
    case (player)
      PLAYER_START: begin
        if (!offered && entry < first_beats) begin
          if (gap_left == 0) begin
            word = program_memory[block + 1 + entry];
            tf_valid <= 1'b1;
            tf_last <= word[16];
            tf_data <= program_memory[beat_table + int'(word[15:0])];
            offered = 1'b1;
          end else begin
            gap_left--;
            tf_valid <= 1'b0;
          end
        end
      end

      PLAYER_ROWS: begin
        if (cycle - last_cycle < longint'(rows)) begin
          drive_row(row_word(cycle - last_cycle + 1));
        end else begin
          player = PLAYER_IDLE;
          if (queued >= 0) begin
            begin_session(queued);
            queued = -1;
          end
        end
      end

      default: ;
    endcase

    -> core_tick;
  end

  // tf_ready must not follow tf_valid within a cycle, so flip tf_valid for
  // a moment in mid-cycle and see that tf_ready stays put.
  always @(negedge core_clk) begin
    logic held;
    logic ready_before;
    if (checking && core_rst_n) begin
      held = tf_valid;
      ready_before = tf_ready;
      tf_valid = !held;
      #0.01;
      if (tf_ready !== ready_before)
        fail("tf_ready follows tf_valid within a cycle");
      tf_valid = held;
    end
  end

  // Register side monitor
  longint reg_cycle = 0;
  bit reg_checking = 1'b0;
  bit access_open = 1'b0;
  bit access_is_write;
  bit previous_ack = 1'b0;
  bit ack_taken;
  logic [31:0] rdata_taken;
  longint reg_reset_low = -1;
  longint reg_reset_high = -1;
  event reg_tick;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (reg_checking) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata))
        fail("reg_ack or reg_rdata unknown");
      if (reg_ack && !access_open)
        fail("reg_ack without an access");
      if (reg_ack && previous_ack)
        fail("reg_ack high for two cycles");
      if (!reg_ack && reg_rdata != '0)
        fail($sformatf("reg_rdata %08h outside a read transfer", reg_rdata));
      if (reg_ack && access_is_write && reg_rdata != '0)
        fail($sformatf("reg_rdata %08h on a write", reg_rdata));
      if (reg_ack && reg_reset_low >= 0 && reg_cycle >= reg_reset_low + 2
          && (reg_reset_high < 0 || reg_cycle <= reg_reset_high + 2))
        fail("reg_ack while the register side is in reset");
    end
    previous_ack = reg_ack;
    ack_taken = reg_ack && reg_req;
    reg_edge_time = $realtime;
    rdata_taken = reg_rdata;
    -> reg_tick;
  end

  // Known states behind STATUS
  //
  // The core_rst_n pin and the core's idle state are kept as lists of
  // changes, each known to happen between its earliest and latest time. A
  // local read is taken at the edge that ends its first cycle, as a local
  // write is, and STATUS there shows what its synchronizers took in at the
  // register edge two cycles before. A change is thus read first at the edge
  // more than two and at most three register cycles after it.
  realtime change_earliest [2][CHANGES];
  realtime change_latest [2][CHANGES];
  bit change_value [2][CHANGES];
  int change_count [2] = '{0, 0};
  int status_checks [2] = '{0, 0};
  bit [1:0] status_known;
  realtime status_sample;
  bit enable_set = 1'b0;
  realtime start_effect = -1.0;
  int start_probes = 0;

  task automatic add_change(input int kind, input realtime earliest, input realtime latest, input bit value);
    int slot;
    slot = change_count[kind] % CHANGES;
    change_earliest[kind][slot] = earliest;
    change_latest[kind][slot] = latest;
    change_value[kind][slot] = value;
    change_count[kind]++;
  endtask

  // 0 or 1, or -1 where the state is not known
  function automatic int state_at(input int kind, input realtime at);
    int slot;
    for (int index = change_count[kind] - 1; index >= 0 && index >= change_count[kind] - CHANGES; index--) begin
      slot = index % CHANGES;
      if (change_earliest[kind][slot] <= at)
        return (at >= change_latest[kind][slot]) ? int'(change_value[kind][slot]) : -1;
    end
    return -1;
  endfunction

  // The latest change, if it began by `after`, is seen to be over at `at`.
  task automatic settle(input int kind, input bit value, input realtime after, input realtime at);
    int slot;
    if (change_count[kind] == 0)
      return;
    slot = (change_count[kind] - 1) % CHANGES;
    if (change_value[kind][slot] == value && change_earliest[kind][slot] <= after && change_latest[kind][slot] > at)
      change_latest[kind][slot] = at;
  endtask

  function automatic realtime edge_after(input realtime at);
    longint number;
    if (at >= core_edge_time)
      return core_edge_time + core_step * ($floor((at - core_edge_time) / core_step) + 1.0);
    number = cycle;
    while (time_of(number - 1) > at)
      number--;
    return time_of(number);
  endfunction

  // An enable from idle takes the core out of idle where it sees ENABLE,
  // at the first core edge more than two cycles after the write's edge.
  // Other starts and every stop end at a time that is not known here.
  task automatic note_enable(input bit value, input realtime effect);
    realtime seen_first;
    realtime seen_last;
    if (value && !enable_set && core_rst_n) begin
      if (state_at(IDLE_STATE, effect) == 1 && state_at(PIN_STATE, effect - 4.0 * core_step) == 1) begin
        seen_first = edge_after(effect + 2.0 * core_step - EDGE_GUARD);
        seen_last = edge_after(effect + 2.0 * core_step + EDGE_GUARD);
        add_change(IDLE_STATE, seen_first - EDGE_GUARD, seen_last + EDGE_GUARD, 1'b0);
        start_effect = effect;
      end else begin
        add_change(IDLE_STATE, effect, NEVER, 1'b0);
      end
    end else if (!value && enable_set) begin
      add_change(IDLE_STATE, effect, NEVER, 1'b1);
    end
    enable_set = value;
  endtask

  task automatic check_status(input logic [31:0] rdata, input realtime sample);
    int pin;
    int idle;
    pin = state_at(PIN_STATE, sample - 2.0 * reg_period);
    idle = state_at(IDLE_STATE, sample - 2.0 * reg_period);
    status_sample = sample;
    status_known = {idle >= 0, pin >= 0};
    if (pin >= 0) begin
      status_checks[PIN_STATE]++;
      if (rdata[2] !== (pin == 0))
        fail($sformatf("STATUS.CORE_RESET read %b, core_rst_n was %0d two register cycles before", rdata[2], pin));
    end
    if (idle >= 0) begin
      status_checks[IDLE_STATE]++;
      if (rdata[1] !== (idle == 1))
        fail($sformatf("STATUS.CORE_IDLE read %b, the core's idle state was %0d two register cycles before",
                       rdata[1], idle));
    end

    // a stop has ended
    if (rdata[1])
      settle(IDLE_STATE, 1'b1, sample - 3.0 * reg_period, sample);
  endtask

  // Reads STATUS after an enable from idle, alternately at the first register
  // edge that must no longer show CORE_IDLE and at the last that must still.
  task automatic probe_start();
    logic [31:0] rdata;
    longint first;
    longint done;
    int lag;
    lag = 3 - start_probes % 2;
    start_probes++;
    if (lag == 3)
      @(negedge reg_clk);
    access(1'b0, STATUS, 32'h0, 1'b0, 1'b1, rdata, first, done);
    if (status_sample - start_effect < real'(lag) * reg_period - EDGE_GUARD
        || status_sample - start_effect > real'(lag) * reg_period + EDGE_GUARD)
      fail($sformatf("STATUS read %0.1f ns after the enable, not at its register edge %0d",
                     status_sample - start_effect, lag));
    else if (!status_known[1])
      fail("core state not known at the STATUS read after an enable");
    start_effect = -1.0;
  endtask

  // The core leaves reset at the end of cycle M+2 and sees ENABLE two cycles
  // later, M being the first core edge to sample the pin high.
  task automatic release_core_reset();
    clear_of_core_edge();
    core_rst_n = 1'b1;
    add_change(PIN_STATE, $realtime - EDGE_GUARD, $realtime + EDGE_GUARD, 1'b1);
    if (enable_set)
      add_change(IDLE_STATE, time_of(cycle + 5) - EDGE_GUARD, time_of(cycle + 5) + EDGE_GUARD, 1'b0);
  endtask

  // Register accesses
  int request_number = 0;

  task automatic release_request();
    if (reg_req) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
    end
  endtask

  // The request falls in the cycle after its transfer unless the next access
  // has already taken the bus, which keeps back-to-back accesses possible.
  task automatic drop_request_later();
    fork
      begin
        automatic int number = request_number;
        @(negedge reg_clk);
        if (request_number == number)
          reg_req = 1'b0;
      end
    join_none
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit immediate, input bit local_check,
                        output logic [31:0] rdata, output longint first, output longint done);
    int waited;

    if (!immediate)
      @(negedge reg_clk);
    request_number++;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    access_is_write = write;
    access_open = 1'b1;
    first = cycle;
    waited = 0;
    do begin
      @(reg_tick);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no reg_ack for %s of %03h", write ? "write" : "read", address));
        $finish;
      end
    end while (!ack_taken);
    access_open = 1'b0;
    drop_request_later();
    rdata = rdata_taken;
    done = cycle;
    if (waited == LOCAL_CYCLES && address == 12'h000 && write)
      note_enable(data[0], reg_edge_time - reg_period);
    if (waited == LOCAL_CYCLES && address == STATUS && !write)
      check_status(rdata, reg_edge_time - reg_period);
    if (local_check && !immediate && waited != LOCAL_CYCLES)
      fail($sformatf("local access to %03h took %0d cycles", address, waited));
    if (waited > CORE_CYCLES + (immediate ? RESET_EXIT_CYCLES : 0))
      fail($sformatf("access to %03h took %0d cycles", address, waited));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit immediate = 1'b0, input bit local_check = 1'b0);
    logic [31:0] rdata;
    longint first;
    longint done;
    access(1'b1, address, data, immediate, local_check, rdata, first, done);
    if (start_effect >= 0.0)
      probe_start();
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expect_value,
                               input logic [31:0] mask, input bit immediate = 1'b0,
                               input bit local_check = 1'b0);
    logic [31:0] rdata;
    longint first;
    longint done;
    access(1'b0, address, 32'h0, immediate, local_check, rdata, first, done);
    if ((rdata & mask) !== (expect_value & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h",
                     address, rdata, expect_value, mask));
  endtask

  task automatic read_either(input logic [11:0] address, input logic [31:0] first_value,
                             input logic [31:0] second_value);
    logic [31:0] rdata;
    longint first;
    longint done;
    access(1'b0, address, 32'h0, 1'b0, 1'b0, rdata, first, done);
    if (rdata !== first_value && rdata !== second_value)
      fail($sformatf("read of %03h gave %08h, expected %08h or %08h", address, rdata, first_value,
                     second_value));
  endtask

  task automatic read_counter(input int counter, input bit clear, input bit figure, input bit immediate);
    logic [31:0] rdata;
    longint first;
    longint done;
    longint low;
    longint high;
    logic [11:0] address;

    address = (clear ? COUNTER_CLEAR : COUNTER) + 12'(counter);
    access(1'b0, address, 32'h0, immediate, 1'b0, rdata, first, done);
    while (cycle < done + COUNT_SLACK)
      @(core_tick);
    low = history[counter][int'((first - COUNT_SLACK) % HISTORY)] - base_high[counter];
    high = history[counter][int'((done + COUNT_SLACK) % HISTORY)] - base_low[counter];
    if (low < 0)
      low = 0;
    if (high > 65535 || low > 65535)
      fail("count limit reached, which the cases avoid");
    if (rdata[31:16] != '0 || longint'(rdata) < low || longint'(rdata) > high)
      fail($sformatf("counter %03h read %0d, model %0d to %0d", address, rdata, low, high));
    if (clear) begin
      base_low[counter] += longint'(rdata);
      base_high[counter] += longint'(rdata);
    end
    if (figure)
      $display("FIGURE underruns %0d", rdata);
  endtask

  // Timing of the program
  task automatic wait_core(input longint cycles);
    repeat (int'(cycles)) @(core_tick);
  endtask

  task automatic wait_session_cycle(input longint offset);
    int waited = 0;
    while (player == PLAYER_START || queued >= 0 || (player == PLAYER_IDLE && session < 0)) begin
      @(core_tick);
      if (++waited > WAIT_LIMIT) begin
        fail("no first tf_last");
        $finish;
      end
    end
    if (cycle > last_cycle + offset)
      fail($sformatf("program late for cycle L+%0d", offset));
    while (cycle < last_cycle + offset)
      @(core_tick);
  endtask

  task automatic wait_idle();
    logic [31:0] rdata;
    longint first;
    longint done;
    int polls = 0;
    wait_core(IDLE_SETTLE);
    do begin
      access(1'b0, STATUS, 32'h0, 1'b0, 1'b0, rdata, first, done);
      if (++polls > 64) begin
        fail("STATUS.CORE_IDLE never set");
        $finish;
      end
    end while (!rdata[1]);
    release_request();
  endtask

  task automatic wait_done();
    int waited = 0;
    while (player != PLAYER_IDLE || queued >= 0) begin
      @(core_tick);
      if (++waited > WAIT_LIMIT) begin
        fail("session never ended");
        $finish;
      end
    end
  endtask

  // The enable that a start-only session waits for is about to be cleared,
  // so tf_ready may fall at any time from here.
  task automatic start_stop();
    int waited = 0;
    while (player == PLAYER_ROWS || queued >= 0) begin
      @(core_tick);
      if (++waited > WAIT_LIMIT) begin
        fail("start never reached");
        $finish;
      end
    end
    ready_free_until = cycle + START_STOP_CYCLES;
    player = PLAYER_IDLE;
  endtask

  // The variant of a session that a stop has chosen takes over its rows.
  task automatic switch_session(input int number);
    logic [127:0] header;
    int previous;
    previous = session;
    block = int'(program_memory[session_table + number][31:0]);
    header = program_memory[block];
    rows = int'(header[23:0]);
    if (int'(header[39:24]) != first_beats)
      fail("session variants differ in their first vector");
    delay_expected[number] = delay_expected[previous];
    delay_expected[previous] = 0;
    delay_seen[number] = delay_seen[previous];
    tail_lasts[number] = tail_lasts[previous];
    first_tail_last[number] = first_tail_last[previous];
    final_tail_last[number] = final_tail_last[previous];
    rows_checked[number] = rows_checked[previous];
    rows_checked[previous] = 0;
    session = number;
  endtask

  function automatic realtime time_of(input longint at);
    if (at <= cycle)
      return edge_times[int'(at % HISTORY)];
    return core_edge_time + real'(at - cycle) * core_step;
  endfunction

  // The core must not be idle before the session's last sample has left and
  // must be idle within 16 cycles of the hop's end. A read shows the state
  // at the register edge two cycles before its first edge.
  task automatic poll_idle();
    logic [31:0] rdata;
    longint first;
    longint done;
    longint last_sample;
    int polls = 0;
    last_sample = last_cycle + longint'(rows);
    do begin
      access(1'b0, STATUS, 32'h0, 1'b0, 1'b0, rdata, first, done);
      if (rdata[1] && reg_edge_time - 3.0 * reg_period < time_of(last_sample) - core_step)
        fail($sformatf("STATUS.CORE_IDLE set %0.1f ns after the last sample, cycle L+%0d",
                       reg_edge_time - time_of(last_sample), last_sample - last_cycle));
      if (!rdata[1] && reg_edge_time - 3.0 * reg_period > time_of(last_sample + 5))
        fail("STATUS.CORE_IDLE not set 16 cycles after the last hop and three register cycles more");
      if (++polls > POLL_LIMIT) begin
        fail("STATUS.CORE_IDLE never set");
        $finish;
      end
    end while (!rdata[1]);
    $display("CORE_IDLE seen %0.1f ns after the last sample", reg_edge_time - time_of(last_sample));
    release_request();
  endtask

  // ENABLE cleared so that the core sees it low in a known cycle. The write
  // takes effect at the register edge that ends its first cycle, and the
  // core sees it two to three cycles later, at the first core edge more than
  // two cycles after that register edge. tf_ready is low from that cycle on.
  // The edge is chosen so that the cycle lies within spread of L + target.
  // Where tf_ready is high up to the stop, it must fall in exactly that
  // cycle, and a stop seen from L + boundary on ends one hop later, in the
  // session variant given. The cases leave tf_ready open over the wider span
  // that a write taking effect at either of its register edges would allow,
  // and tf_ready is watched to the end of it.
  task automatic stop_aimed(input logic [127:0] word);
    longint target;
    longint spread;
    int best = -1;
    longint best_seen = 0;
    longint best_span_end = 0;
    longint best_after = 0;
    realtime best_effect = 0.0;
    longint after [2];
    realtime edge_time;
    real edges;
    real margin;
    bit clear;
    logic [31:0] rdata;
    longint first;
    longint done;

    target = longint'(word[31:0]);
    spread = longint'(word[71:64]);
    wait_session_cycle(target - AIM_LEAD);
    @(negedge reg_clk);
    for (int edge_number = 0; edge_number < AIM_EDGES; edge_number++) begin
      clear = 1'b1;
      for (int late = 0; late < 2; late++) begin
        edge_time = $realtime + reg_period * (real'(edge_number) + 0.5 + real'(late));
        edges = (edge_time - core_edge_time) / core_step;
        margin = (edges - $floor(edges)) * core_step;
        after[late] = cycle + longint'($floor(edges)) + 1 - last_cycle;
        if (margin < EDGE_GUARD || core_step - margin < EDGE_GUARD)
          clear = 1'b0;
      end
      if (!clear || after[0] + 2 < target - spread || after[0] + 2 > target + spread)
        continue;
      if (best < 0 || (after[0] + 2 > target ? after[0] + 2 - target : target - after[0] - 2)
                      < (best_seen > target ? best_seen - target : target - best_seen)) begin
        best = edge_number;
        best_seen = after[0] + 2;
        best_span_end = after[1] + 3;
        best_after = after[1] + last_cycle;
        best_effect = $realtime + reg_period * (real'(edge_number) + 0.5);
      end
    end
    if (best < 0) begin
      fail($sformatf("no register edge for a stop at L+%0d", target));
      return;
    end
    if (word[84]) begin
      fall_cycle = -1;
      watch_from = best_seen + last_cycle - 1;
      watch_until = best_span_end + last_cycle;
      watch_boundary = word[82] ? longint'(word[63:32]) + last_cycle : -1;
      watch_variant = int'(word[79:72]);
      if (watch_boundary >= 0 && best_seen + last_cycle >= watch_boundary)
        switch_session(watch_variant);
    end
    repeat (best) @(negedge reg_clk);
    access(1'b1, 12'h000, 32'h0, 1'b1, 1'b0, rdata, first, done);
    if (done != best_after - 1)
      fail($sformatf("stop transferred before cycle %0d, aimed before %0d", done, best_after - 1));

    // enabled again at once, so the next session starts as soon as the core has stopped
    if (word[80]) begin
      start_session(int'(word[95:88]));
      access(1'b1, 12'h000, 32'h1, 1'b0, 1'b1, rdata, first, done);
    end

    if (word[84]) begin
      while (cycle <= watch_until)
        @(core_tick);
      if (fall_cycle < 0)
        fail($sformatf("tf_ready did not fall in cycles L+%0d to L+%0d of the stop", best_seen - 1,
                       best_span_end));
      else if (fall_cycle - last_cycle != best_seen)
        fail($sformatf("tf_ready fell in cycle L+%0d, %0.2f cycles after ENABLE was cleared, not in L+%0d",
                       fall_cycle - last_cycle, (time_of(fall_cycle) - best_effect) / core_step, best_seen));
      $display("stop aimed at L+%0d, seen in L+%0d, %0.2f cycles after ENABLE was cleared", target,
               fall_cycle - last_cycle, (time_of(fall_cycle) - best_effect) / core_step);
      watch_from = -1;
    end else begin
      $display("stop aimed at L+%0d, due in L+%0d", target, best_seen);
    end
    if (word[81])
      poll_idle();
  endtask

  task automatic start_session(input int number);
    if (number >= session_count || number >= MAX_SESSIONS)
      fail("session out of range");
    else if (player != PLAYER_IDLE)
      queued = number;
    else
      begin_session(number);
  endtask

  // Keeps a reset edge clear of core_clk edges so that the cycle in which
  // the core samples it is defined.
  task automatic clear_of_core_edge();
    realtime since;
    since = $realtime - core_edge_time;
    if (since < 0.1 || since > core_period - 0.1)
      #0.2;
  endtask

  logic [31:0] outstanding_rdata;
  longint outstanding_first;
  bit outstanding_done;

  task automatic outstanding_read(input logic [11:0] address);
    longint done;
    outstanding_done = 1'b0;
    access(1'b0, address, 32'h0, 1'b0, 1'b0, outstanding_rdata, outstanding_first, done);
    outstanding_done = 1'b1;
  endtask

  task automatic core_reset(input logic [127:0] word);
    logic [31:0] offset;
    longint hold;
    longint asserted;
    logic [11:0] address;
    int counter;
    int waited;
    logic [31:0] status;
    longint first;
    longint done;
    longint low;
    longint high;

    offset = word[31:0];
    hold = longint'(word[63:32]);
    address = word[79:68];
    counter = int'(address[2:0]);

    // a counter read outstanding across the reset, started a little before it
    if (offset != NOW)
      wait_session_cycle(longint'(offset) - 1 - longint'(word[87:80]));
    if (word[64])
      fork
        outstanding_read(address);
      join_none
    if (offset == NOW)
      @(core_tick);
    else
      wait_session_cycle(longint'(offset) - 1);
    core_rst_n <= 1'b0;
    asserted = cycle;
    counter_clear_cycle = cycle + 3;

    // sampled low at the next edge N, and the core is reset, so idle, at N+2
    add_change(PIN_STATE, $realtime - EDGE_GUARD, $realtime + EDGE_GUARD, 1'b0);
    add_change(IDLE_STATE, $realtime, time_of(cycle + 3) + EDGE_GUARD, 1'b1);

    // It is either served with the count from before the reset or refused
    // once CORE_RESET is seen.
    if (word[64]) begin
      waited = 0;
      while (!outstanding_done) begin
        @(reg_tick);
        if (++waited > ACCESS_LIMIT) begin
          fail("access outstanding across a core reset never ended");
          $finish;
        end
      end
      access(1'b0, STATUS, 32'h0, 1'b0, 1'b0, status, first, done);
      if (status[0]) begin
        if (outstanding_rdata != '0 || !status[2])
          fail($sformatf("refused access across a core reset returned %08h, STATUS %08h",
                         outstanding_rdata, status));
      end else begin
        low = history[counter][int'((outstanding_first - COUNT_SLACK) % HISTORY)] - base_high[counter];
        high = history[counter][int'((asserted + 2) % HISTORY)] - base_low[counter];
        if (longint'(outstanding_rdata) < low || longint'(outstanding_rdata) > high)
          fail($sformatf("access served across a core reset returned %0d, model %0d to %0d",
                         outstanding_rdata, low, high));
      end
      if (status[0])
        $display("access across the core reset refused");
      else
        $display("access across the core reset served");
      release_request();
    end

    while (cycle < asserted + hold)
      @(core_tick);
    @(negedge reg_clk);
    release_core_reset();
  endtask

  task automatic reg_reset(input logic [127:0] word);
    logic [31:0] offset;
    int hold;

    offset = word[31:0];
    hold = int'(word[63:32]);
    if (offset != NOW)
      wait_session_cycle(longint'(offset));
    @(negedge reg_clk);

    // a core write taken by the register side just before its reset
    if (word[64]) begin
      request_number++;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = word[79:68];
      reg_wdata = word[111:80];
      access_is_write = 1'b1;
      access_open = 1'b1;
      repeat (int'(word[119:112])) @(negedge reg_clk);
    end

    reg_rst_n = 1'b0;
    reg_reset_low = reg_cycle + 1;
    if (enable_set)
      add_change(IDLE_STATE, $realtime, NEVER, 1'b1);
    enable_set = 1'b0;

    // The register side may still finish the write within two cycles of
    // seeing its reset; after that the requester gives up.
    if (word[64]) begin
      repeat (3) @(negedge reg_clk);
      hold -= 3;
      reg_req = 1'b0;
      access_open = 1'b0;
    end

    repeat (hold) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_high = reg_cycle + 1;
    fork
      begin
        repeat (RESET_EXIT_CYCLES + 1) @(reg_tick);
        reg_reset_low = -1;
        reg_reset_high = -1;
      end
    join_none
  endtask

  task automatic figure_rate(input int number);
    real rate;
    if (tail_lasts[number] < 2) begin
      fail("too few vectors for a rate");
    end else begin
      rate = real'(final_tail_last[number] - first_tail_last[number]) / real'(tail_lasts[number] - 1);
      $display("FIGURE cycles_per_vector %0.2f", rate);
    end
  endtask

  task automatic check_delays();
    longint delay = -1;
    int compared = 0;
    for (int number = 0; number < session_count && number < MAX_SESSIONS; number++) begin
      if (delay_expected[number] != 0) begin
        if (delay_seen[number] != longint'(delay_expected[number]))
          fail($sformatf("session %0d: first sample %0d cycles after tf_last, model %0d",
                         number, delay_seen[number], delay_expected[number]));
        if (delay >= 0 && delay_seen[number] != delay)
          fail($sformatf("session %0d: delay %0d differs from %0d", number, delay_seen[number], delay));
        delay = delay_seen[number];
        compared++;
      end
    end
    $display("input to output delay %0d cycles in %0d enables", delay, compared);
  endtask

  // Program
  task automatic run_program();
    int address;
    logic [127:0] word;
    logic [7:0] code;
    bit trace;

    trace = $test$plusargs("trace");
    address = int'(program_memory[1][31:0]);
    forever begin
      word = program_memory[address];
      address++;
      code = word[127:120];
      if (trace)
        $display("%0t cycle %0d: operation %02h %h", $realtime, cycle, code, word[119:0]);
      if (code != OP_WRITE && code != OP_READ && code != OP_COUNT && code != OP_READ_EITHER)
        release_request();
      case (code)
        OP_WRITE: write_register(word[43:32], word[31:0], word[44], word[45]);
        OP_READ: read_register(word[43:32], word[31:0], word[95:64], word[44], word[45]);
        OP_COUNT: read_counter(int'(word[2:0]), word[3], word[4], word[44]);
        OP_READ_EITHER: read_either(word[43:32], word[31:0], word[95:64]);
        OP_WAIT_REG: repeat (int'(word[31:0])) @(reg_tick);
        OP_WAIT_CYCLE: wait_session_cycle(longint'(word[31:0]));
        OP_WAIT_IDLE: wait_idle();
        OP_WAIT_DONE: wait_done();
        OP_SESSION: start_session(int'(word[31:0]));
        OP_START_STOP: start_stop();
        OP_STOP_AIMED: stop_aimed(word);
        OP_CORE_RESET: core_reset(word);
        OP_REG_RESET: reg_reset(word);
        OP_FIGURE_TIME: begin
          if (word[0])
            $display("FIGURE stream_end_ns %0.1f", $realtime);
          else
            $display("FIGURE stream_start_ns %0.1f", $realtime);
        end
        OP_FIGURE_RATE: figure_rate(int'(word[31:0]));
        OP_CHECK_DELAYS: check_delays();
        OP_END: return;
        default: begin
          fail($sformatf("unknown operation %02h at word %0d", code, address - 1));
          return;
        end
      endcase
    end
  endtask

  function automatic real phase_of(input string name);
    int sum = 0;
    for (int index = 0; index < name.len(); index++)
      sum = sum * 31 + int'(name[index]);
    return 0.5 + real'((sum & 32'h7FFF_FFFF) % 3000) / 1000.0;
  endfunction

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    $finish;
  end

  initial begin : main
    logic [31:0] rdata;
    longint first;
    longint done;
    string path;
    longint checked;

    for (int counter = 0; counter < 6; counter++) begin
      total[counter] = 0;
      base_low[counter] = 0;
      base_high[counter] = 0;
    end
    for (int number = 0; number < MAX_SESSIONS; number++) begin
      delay_expected[number] = 0;
      delay_seen[number] = -1;
      rows_checked[number] = 0;
      tail_lasts[number] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", core_period));
    reg_phase = phase_of(test_name);
    $display("run %s: core_clk %0.4f ns, reg_clk %0.1f ns from %0.3f ns", test_name, core_period,
             reg_period, reg_phase);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // both resets from time zero, the register side released first
    add_change(PIN_STATE, 0.0, 0.0, 1'b0);
    add_change(IDLE_STATE, 0.0, 4.0 * core_period, 1'b1);
    repeat (3) @(reg_tick);
    reg_checking = 1'b1;
    wait (cycle >= 4);
    checking = 1'b1;
    repeat (8) @(reg_tick);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(reg_tick);
    @(negedge reg_clk);
    release_core_reset();

    // CORE_RESET must still be read at the second register edge after the release.
    @(negedge reg_clk);
    access(1'b0, STATUS, 32'h0, 1'b1, 1'b0, rdata, first, done);
    release_request();
    if (!status_known[0])
      fail("core_rst_n not known at the STATUS read after its release");
    repeat (8) @(reg_tick);

    access(1'b0, CONFIG, 32'h0, 1'b0, 1'b0, rdata, first, done);
    release_request();
    taps = int'(rdata);
    if (taps < 5 || taps > 7) begin
      fail($sformatf("CONFIG.TAPS is %0d", taps));
      $finish;
    end
    path = $sformatf("tests/cases/%s/taps%0d.hex", test_name, taps);
    program_memory[0] = '0;
    $readmemh(path, program_memory);
    if (program_memory[0][31:0] !== MAGIC || program_memory[0][39:32] !== 8'(taps)) begin
      fail($sformatf("cannot read %s", path));
      $finish;
    end
    beat_table = int'(program_memory[0][127:96]);
    session_count = int'(program_memory[1][63:32]);
    session_table = int'(program_memory[1][95:64]);

    run_program();
    release_request();
    wait_done();
    wait_core(64);

    checked = 0;
    for (int number = 0; number < session_count && number < MAX_SESSIONS; number++)
      checked += rows_checked[number];
    $display("STATUS read against known states: %0d for CORE_RESET, %0d for CORE_IDLE, %0d after an enable",
             status_checks[PIN_STATE], status_checks[IDLE_STATE], start_probes);
    if (errors == 0) begin
      $display("%0d enables, %0d cycles of model rows, %0d core cycles in all", session_count, checked, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
