// Self-checking testbench of host_lookup; +test=NAME selects the tests of a run, chained as A+B
`timescale 1ns/1ps

module host_lookup_tb;

  import host_lookup_pkg::STASH_ENTRIES_DEFAULT;

  localparam logic [3:0] OP_LOOKUP = 4'd0;
  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_DELETE = 4'd2;
  localparam logic [3:0] OP_SET_SEED = 4'd3;
  localparam logic [3:0] OP_SET_ENABLE = 4'd4;
  localparam logic [3:0] OP_INSERT_DATA = 4'd5;

  localparam int DONE = 0;
  localparam int INSERTED = 1;
  localparam int UPDATED = 2;
  localparam int DELETED = 3;
  localparam int NOT_FOUND = 4;
  localparam int TABLE_FULL = 5;
  localparam int NOT_EMPTY = 6;
  localparam int ABORTED = 7;
  localparam int BAD_OPCODE = 8;

  // Expectation for an insert of a new key. By default INSERTED, and TABLE_FULL is taken too
  // while a table is disabled, since capacity then depends on where keys collide.
  localparam int EXPECT_DEFAULT = -1;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int STAT_BITS = 73;

  localparam int STASH = STASH_ENTRIES_DEFAULT;
  localparam int QUEUE_DEPTH = 4;
  localparam int WAYS = 4;
  localparam int LATENCY_LIMIT = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int MARCH_WRITES = 5 * 256;
  localparam int RUN_THRESHOLD = 1000;
  localparam int CONFIG_TIMEOUT = 4000;
  localparam int READY_LOW_LIMIT = 6000;
  localparam int QUIET_CYCLES = 4000;

  localparam real TCK_PERIOD = 20.0;
  localparam real TCK_PHASE = 7.3;

  string status_name[16] = '{"DONE", "INSERTED", "UPDATED", "DELETED", "NOT_FOUND", "TABLE_FULL",
                             "NOT_EMPTY", "ABORTED", "BAD_OPCODE", "9", "10", "11", "12", "13",
                             "14", "15"};

  // ports
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic        req_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        trst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  host_lookup dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (req_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  real   period_ns = 0.8;
  string test_name = "workload";
  string stuck_setting = "";
  bit    stuck_run = 1'b0;
  int    stuck_macro;
  int    stuck_address;
  int    stuck_first_fail;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // tck stops low while tck_running is 0
  bit tck_running = 1'b1;

  initial begin
    #(TCK_PHASE);
    forever #(TCK_PERIOD / 2.0) tck = tck_running ? ~tck : 1'b0;
  end

  longint edge_count = 0;
  always @(posedge core_clk) edge_count <= edge_count + 1;

  // test cases
  logic [63:0] collide_cases [106];
  logic [63:0] spread_cases [512];
  logic [63:0] corner_cases [16];
  logic [63:0] shared_cases [384];
  logic [63:0] load_cases [2048];
  logic [63:0] capacity_cases [9];
  logic [63:0] capacity_row = '0;
  logic [63:0] stuck_cases [16];
  logic [63:0] bucket_cases [2048];
  logic [63:0] placement_cases [2304];
  int          load_count;
  int          placement_count;

  function automatic logic [43:0] collide_key(int i);
    return collide_cases[i][43:0];
  endfunction

  function automatic logic [15:0] collide_hop(int i);
    return collide_cases[i][59:44];
  endfunction

  function automatic logic [43:0] spread_key(int i);
    return spread_cases[i][43:0];
  endfunction

  function automatic logic [15:0] spread_hop(int i);
    return spread_cases[i][59:44];
  endfunction

  // key j of group g, the groups sharing a bucket of table 0
  function automatic logic [43:0] shared_key(int g, int j);
    return shared_cases[16 * g + j][43:0];
  endfunction

  function automatic logic [15:0] shared_hop(int g, int j);
    return shared_cases[16 * g + j][59:44];
  endfunction

  // key w of bucket b of table t at seed 0
  function automatic logic [43:0] bucket_key(int t, int b, int w);
    return bucket_cases[1024 * t + 4 * b + w][43:0];
  endfunction

  function automatic logic [15:0] bucket_hop(int t, int b, int w);
    return bucket_cases[1024 * t + 4 * b + w][59:44];
  endfunction

  // colliding keys accepted with table enables 0 to 3
  function automatic int capacity(int enables);
    return int'(capacity_row[36 - 12 * enables +: 12]);
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (edge %0d, %0t)", reason, edge_count, $time);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic void check(string name, string result);
    $display("CHECK %s: %s", name, result);
  endfunction

  // scoreboard
  typedef struct {
    logic [7:0]  tag;
    logic [43:0] key;
    longint      accepted;
  } lookup_t;

  typedef struct {
    logic [3:0]  opcode;
    logic [7:0]  tag;
    logic [43:0] key;
    logic [15:0] next_hop;
    logic [1:0]  enables;
    int          outcome;
    longint      accepted;
  } config_t;

  typedef struct {
    logic [63:0] word;
    int          outcome;
  } offer_t;

  offer_t      offers[$];
  lookup_t     lookups[$];
  config_t     configs[$];
  logic [15:0] routes[logic [43:0]];
  logic [1:0]  enables = 2'b11;

  config_t     first_beat;
  bit          second_beat_due = 1'b0;
  logic [7:0]  tag_counter = 8'h00;

  longint      lookups_accepted = 0;
  longint      lookup_results = 0;
  longint      configs_accepted = 0;
  int          latency_max = 0;
  int          latency_min = 1000;
  int          status_seen[16] = '{default: 0};
  int          aborted_count = 0;
  bit          aborted_seen = 1'b0;
  bit          results_allowed = 1'b0;
  bit          core_checks_on = 1'b0;
  int          gap_percent = 0;
  bit          slot_check = 1'b0;
  longint      last_slot_edge = 0;
  int          slots_taken = 0;
  int          strays_taken = 0;
  longint      last_stray_edge = 0;
  int          halves_aborted = 0;

  // reset and req_ready tracking
  int          reset_low = 0;
  int          ready_low = 0;
  int          ready_low_max = 0;
  bit          clearing = 1'b0;
  int          clear_cycles = 0;
  longint      ready_rise_edge = 0;
  longint      first_accept_edge = 0;
  bit          mbist_armed = 1'b0;
  int          mbist_runs = 0;
  int          mbist_runs_since_reset = 0;
  longint      ready_fall_edge = 0;
  longint      last_result_edge = 0;
  longint      run_end_edge = 0;

  function automatic logic [7:0] next_tag();
    tag_counter = tag_counter + 8'd1;
    return tag_counter;
  endfunction

  // request words, reserved bits random
  function automatic logic [63:0] lookup_request(logic [43:0] key);
    return {OP_LOOKUP, 8'($urandom), next_tag(), key};
  endfunction

  function automatic logic [63:0] first_beat_request(logic [43:0] key);
    return {OP_INSERT, 8'($urandom), next_tag(), key};
  endfunction

  function automatic logic [63:0] second_beat_request(logic [15:0] next_hop);
    return {OP_INSERT_DATA, 28'($urandom), 16'($urandom), next_hop};
  endfunction

  // an INSERT_DATA word that follows no first beat
  function automatic logic [63:0] stray_request(logic [59:0] body = {$urandom, $urandom});
    return {OP_INSERT_DATA, body};
  endfunction

  function automatic logic [63:0] delete_request(logic [43:0] key);
    return {OP_DELETE, 8'($urandom), next_tag(), key};
  endfunction

  function automatic logic [63:0] seed_request(logic [15:0] seed0, logic [15:0] seed1);
    return {OP_SET_SEED, 8'($urandom), next_tag(), 12'($urandom), seed1, seed0};
  endfunction

  function automatic logic [63:0] enable_request(logic [1:0] table_enables);
    return {OP_SET_ENABLE, 8'($urandom), next_tag(), 42'({$urandom, $urandom}), table_enables};
  endfunction

  function automatic logic [63:0] reserved_request(logic [3:0] opcode);
    return {opcode, 8'($urandom), next_tag(), 44'({$urandom, $urandom})};
  endfunction

  function automatic void offer(logic [63:0] word, int outcome = EXPECT_DEFAULT);
    offer_t item;
    item.word = word;
    item.outcome = outcome;
    offers.push_back(item);
  endfunction

  function automatic void send_lookup(logic [43:0] key);
    offer(lookup_request(key));
  endfunction

  function automatic void send_insert(logic [43:0] key, logic [15:0] next_hop,
                                      int outcome = EXPECT_DEFAULT);
    offer(first_beat_request(key), outcome);
    offer(second_beat_request(next_hop));
  endfunction

  function automatic void send_delete(logic [43:0] key);
    offer(delete_request(key));
  endfunction

  function automatic void send_seed(logic [15:0] seed0, logic [15:0] seed1);
    offer(seed_request(seed0, seed1));
  endfunction

  function automatic void send_enable(logic [1:0] table_enables);
    offer(enable_request(table_enables));
  endfunction

  // transfer bookkeeping, decoded as the slice must decode it
  function automatic void accept(offer_t item, longint at_edge);
    logic [63:0] word = item.word;
    config_t     request;

    if (!results_allowed)
      first_accept_edge = at_edge;
    results_allowed = 1'b1;

    if (second_beat_due) begin
      request = first_beat;
      request.next_hop = word[15:0];
      request.accepted = at_edge;
      configs.push_back(request);
      configs_accepted++;
      second_beat_due = 1'b0;
      return;
    end

    request.opcode = word[63:60];
    request.tag = word[51:44];
    request.key = word[43:0];
    request.next_hop = '0;
    request.enables = word[1:0];
    request.outcome = item.outcome;
    request.accepted = at_edge;

    if (word[63:60] == OP_INSERT_DATA) begin
      strays_taken++;
      last_stray_edge = at_edge;
    end
    else if (word[63:60] == OP_LOOKUP) begin
      lookup_t lookup;
      lookup.tag = word[51:44];
      lookup.key = word[43:0];
      lookup.accepted = at_edge;
      lookups.push_back(lookup);
      lookups_accepted++;
    end
    else if (word[63:60] == OP_INSERT) begin
      first_beat = request;
      second_beat_due = 1'b1;
    end
    else begin
      configs.push_back(request);
      configs_accepted++;
    end
  endfunction

  function automatic void check_lookup(logic [31:0] word, longint at_edge);
    lookup_t     lookup;
    int          latency;
    bit          hit = word[30];
    logic [15:0] next_hop = word[23:8];
    bit          allowed;

    if (lookups.size() == 0)
      fail($sformatf("lookup result %h with no lookup pending", word));
    lookup = lookups.pop_front();
    lookup_results++;
    if (word[29:24] != 6'd0)
      fail($sformatf("lookup result %h has bits 29:24 set", word));
    if (word[7:0] != lookup.tag)
      fail($sformatf("lookup result %h carries tag %h, expected %h (order)", word, word[7:0],
                     lookup.tag));
    latency = int'(at_edge - lookup.accepted);
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    if (latency < 5)
      fail($sformatf("lookup result after %0d cycles, earlier than the pipeline allows", latency));
    if (!hit && next_hop != 16'd0)
      fail($sformatf("lookup result %h is a miss with a next hop", word));

    // committed state first, then the state after each pending request on the same key
    if (routes.exists(lookup.key))
      allowed = hit && next_hop == routes[lookup.key];
    else
      allowed = !hit;
    foreach (configs[i]) begin
      if (configs[i].key == lookup.key && configs[i].opcode == OP_INSERT &&
          hit && next_hop == configs[i].next_hop)
        allowed = 1'b1;
      if (configs[i].key == lookup.key && configs[i].opcode == OP_DELETE && !hit)
        allowed = 1'b1;
    end
    if (!allowed)
      fail($sformatf("lookup of key %h (tag %h) gave hit %0d next hop %h, expected %s", lookup.key,
                     lookup.tag, hit, next_hop,
                     routes.exists(lookup.key) ? $sformatf("hit %h", routes[lookup.key]) : "miss"));
  endfunction

  function automatic int expected_status(config_t request);
    case (request.opcode)
      OP_INSERT:
        if (routes.exists(request.key))
          return UPDATED;
        else
          return request.outcome >= 0 ? request.outcome : INSERTED;
      OP_DELETE:
        return routes.exists(request.key) ? DELETED : NOT_FOUND;
      OP_SET_SEED, OP_SET_ENABLE:
        return routes.size() == 0 ? DONE : NOT_EMPTY;
      default:
        return BAD_OPCODE;
    endcase
  endfunction

  function automatic void check_ack(logic [31:0] word);
    config_t request;
    int      status;
    int      expected;

    // An MBIST start between the two beats of an insert aborts it after every queued request.
    // Its second beat then follows no first beat and is discarded.
    if (configs.size() == 0 && second_beat_due && word[27:24] == OP_INSERT &&
        word[7:0] == first_beat.tag && word[23:20] == 4'(ABORTED)) begin
      if (!mbist_armed)
        fail($sformatf("ABORTED acknowledgement %h with no MBIST start requested", word));
      if (word[30:28] != 3'd0 || word[19:8] != 12'd0)
        fail($sformatf("acknowledgement %h has reserved bits set", word));
      status_seen[ABORTED]++;
      aborted_seen = 1'b1;
      aborted_count++;
      halves_aborted++;
      second_beat_due = 1'b0;
      return;
    end
    if (configs.size() == 0)
      fail($sformatf("acknowledgement %h with no configuration request pending", word));
    request = configs.pop_front();
    if (word[30:28] != 3'd0 || word[19:8] != 12'd0)
      fail($sformatf("acknowledgement %h has reserved bits set", word));
    if (word[27:24] != request.opcode || word[7:0] != request.tag)
      fail($sformatf("acknowledgement %h, expected opcode %0d tag %h (order)", word, request.opcode,
                     request.tag));
    status = int'(word[23:20]);
    status_seen[status]++;

    if (status == ABORTED) begin
      if (!mbist_armed)
        fail($sformatf("ABORTED acknowledgement %h with no MBIST start requested", word));
      aborted_seen = 1'b1;
      aborted_count++;
      return;
    end
    if (aborted_seen)
      fail($sformatf("acknowledgement %h completes a request queued behind an ABORTED one", word));

    expected = expected_status(request);
    if (status != expected &&
        !(request.outcome == EXPECT_DEFAULT && enables != 2'b11 && expected == INSERTED &&
          status == TABLE_FULL))
      fail($sformatf("opcode %0d key %h tag %h gave %s, expected %s", request.opcode, request.key,
                     request.tag, status_name[status], status_name[expected]));

    case (status)
      INSERTED, UPDATED:
        routes[request.key] = request.next_hop;
      DELETED:
        routes.delete(request.key);
      DONE:
        if (request.opcode == OP_SET_ENABLE)
          enables = request.enables;
      default: ;
    endcase
  endfunction

  bit     ack_timing = 1'b0;
  longint ack_edges[$];

  function automatic void take_result(logic [31:0] word, longint at_edge);
    if (!results_allowed)
      fail($sformatf("result word %h after reset before the first request", word));
    last_result_edge = at_edge;
    if (ack_timing && word[31])
      ack_edges.push_back(at_edge);
    if (word[31])
      check_ack(word);
    else
      check_lookup(word, at_edge);
  endfunction

  function automatic void discard_in_flight();
    lookups.delete();
    configs.delete();
    routes.delete();
    second_beat_due = 1'b0;
    results_allowed = 1'b0;
    aborted_seen = 1'b0;
    enables = 2'b11;
  endfunction

  function automatic void mbist_run_seen(int cycles);
    int runs = (cycles + MARCH_CYCLES / 2) / MARCH_CYCLES;
    if (!mbist_armed)
      fail($sformatf("req_ready low for %0d cycles with no MBIST start requested", cycles));
    if (lookups.size() != 0 || configs.size() != 0)
      fail($sformatf("MBIST run ended with %0d lookups and %0d requests unanswered", lookups.size(),
                     configs.size()));
    if (second_beat_due)
      fail($sformatf("MBIST run ended with the insert of key %h (tag %h) between its beats and not ABORTED",
                     first_beat.key, first_beat.tag));
    $display("MBIST run seen at edge %0d: req_ready low for %0d cycles (%0d run)", edge_count,
             cycles, runs);
    mbist_runs += runs;
    mbist_runs_since_reset += runs;
    aborted_seen = 1'b0;
    routes.delete();
  endfunction

  // Core monitor and driver. Everything happens at the falling edge: outputs read here are the
  // ones that the next rising edge samples, and inputs set here are stable across it.
  always @(negedge core_clk) begin
    longint next_edge = edge_count + 1;

    // core reset
    if (!rst_n)
      reset_low++;
    if (!rst_n && reset_low >= 4) begin
      core_checks_on = 1'b1;
      if (req_ready !== 1'b0)
        fail("req_ready is not 0 while rst_n is low");
      if (res_valid !== 1'b0)
        fail("res_valid is not 0 while rst_n is low");
      if (reset_low == 4)
        discard_in_flight();
    end
    else if (core_checks_on) begin
      if ($isunknown(req_ready) || $isunknown(res_valid))
        fail($sformatf("control output unknown: req_ready %b res_valid %b", req_ready, res_valid));
      if (res_valid)
        take_result(res_data, next_edge);
    end
    if (rst_n && reset_low > 0) begin
      reset_low = 0;
      clearing = 1'b1;
      ready_low = 0;
      mbist_runs_since_reset = 0;
    end

    // req_ready low intervals
    if (rst_n && core_checks_on) begin
      if (!req_ready) begin
        if (ready_low == 0)
          ready_fall_edge = next_edge;
        ready_low++;
        if (ready_low > READY_LOW_LIMIT + (clearing ? MARCH_CYCLES : 0))
          fail($sformatf("req_ready low for %0d cycles", ready_low));
      end
      else begin
        if (clearing) begin
          if (ready_low < CLEAR_CYCLES)
            fail($sformatf("req_ready rose %0d cycles after rst_n, before the clear", ready_low));
          clear_cycles = ready_low;
          if (ready_low - CLEAR_CYCLES >= RUN_THRESHOLD)
            mbist_run_seen(ready_low - CLEAR_CYCLES);
          clearing = 1'b0;
          ready_rise_edge = next_edge;
        end
        else if (ready_low >= RUN_THRESHOLD) begin
          // Every result of the run's requests must be out before the March begins, and a
          // March C- pass makes ten accesses to each of the 256 words.
          if (next_edge - last_result_edge < MARCH_CYCLES)
            fail($sformatf("result word %0d cycles before req_ready rose after an MBIST run",
                           next_edge - last_result_edge));
          run_end_edge = next_edge;
          mbist_run_seen(ready_low);
        end
        if (ready_low > ready_low_max)
          ready_low_max = ready_low;
        ready_low = 0;
      end
    end

    // request driver
    if (offers.size() > 0 &&
        !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      req_valid = 1'b1;
      req_data = offers[0].word;
    end
    else begin
      req_valid = 1'b0;
      req_data = {$urandom, $urandom};
    end
    if (slot_check && req_valid && !second_beat_due && req_data[63:60] == OP_LOOKUP &&
        req_ready === 1'b0) begin
      if (slots_taken > 0 && next_edge - last_slot_edge < 32)
        fail($sformatf("engine took slots %0d cycles apart while a lookup waited",
                       next_edge - last_slot_edge));
      last_slot_edge = next_edge;
      slots_taken++;
    end
    if (req_valid && req_ready === 1'b1)
      accept(offers.pop_front(), next_edge);

    // missing results
    if (rst_n && lookups.size() > 0 && next_edge >= lookups[0].accepted + LATENCY_LIMIT)
      fail($sformatf("no result for the lookup of key %h (tag %h) %0d cycles after acceptance",
                     lookups[0].key, lookups[0].tag, LATENCY_LIMIT));
    if (rst_n && configs.size() > 0 && next_edge > configs[0].accepted + CONFIG_TIMEOUT)
      fail($sformatf("no acknowledgement for opcode %0d tag %h after %0d cycles", configs[0].opcode,
                     configs[0].tag, CONFIG_TIMEOUT));
  end

  // waits
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_idle(int limit = 50000, string what = "outstanding requests");
    int waited = 0;
    while (offers.size() > 0 || lookups.size() > 0 || configs.size() > 0 || second_beat_due) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s not answered after %0d cycles: %0d to offer, %0d lookups, %0d requests",
                       what, limit, offers.size(), lookups.size(), configs.size()));
    end
  endtask

  task automatic wait_ready(int limit = 4000);
    int waited = 0;
    while (req_ready !== 1'b1 || clearing) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("req_ready still low %0d cycles after the wait began", limit));
    end
  endtask

  realtime reset_release_time = 0;

  task automatic core_reset(int length, real phase = 0.1);
    @(negedge core_clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    #(period_ns * phase);
    rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  function automatic real random_phase();
    real phases[5] = '{0.1, 0.3, 0.45, 0.6, 0.8};
    return phases[$urandom_range(4)];
  endfunction

  // TAP model
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR,
    EXIT2_DR, UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit         tap_checks_on = 1'b0;
  bit         tap_hold = 1'b0;
  int         tap_epoch = 0;
  logic [3:0] current_ir = IR_BYPASS;
  realtime    update_time = 0;
  event       dr_updated;

  always @(posedge tck) begin
    if (tap_checks_on) begin
      if ($isunknown(tdo_en))
        fail("tdo_en unknown after trst_n");
      if (tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
        fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
    end
    tap_state = tap_next(tap_state, tms);
  end

  always @(tdo or tdo_en) begin
    if (tap_checks_on && tck !== 1'b0)
      fail("tdo or tdo_en changed while tck is high");
  end

  // One TAP clock: inputs change at the falling edge, tdo is read at the rising edge. A scan
  // that a trst_n pulse overtook stops driving the pins.
  task automatic tap_clock(int epoch, bit mode, bit data, output bit data_out);
    @(negedge tck);
    if (!tap_hold && epoch == tap_epoch) begin
      tms = mode;
      tdi = data;
    end
    @(posedge tck);
    data_out = tdo;
  endtask

  // Scan from Run-Test/Idle. pause_at splits the shift through Pause and Exit2, and park stops
  // in Pause-DR so that the caller can time Update-DR. A composite operation passes the epoch
  // it started in, so that all of it stops if trst_n overtakes it.
  // With chain set the scan ends in its Update state, and the caller must start the next scan
  // in the very next tck cycle: its first tms of 1 then goes straight to Select-DR-Scan.
  task automatic tap_scan(bit instruction, int length, logic [127:0] data_in,
                          output logic [127:0] data_out, input int pause_at = 0,
                          input bit park = 0, input int epoch = -1, input bit chain = 0);
    bit leave;
    bit bit_out;

    if (epoch < 0)
      epoch = tap_epoch;
    data_out = '0;
    tap_clock(epoch, 1, 0, bit_out);
    if (instruction)
      tap_clock(epoch, 1, 0, bit_out);
    tap_clock(epoch, 0, 0, bit_out);
    tap_clock(epoch, 0, 0, bit_out);
    for (int i = 0; i < length; i++) begin
      leave = (i == length - 1) || (i + 1 == pause_at);
      tap_clock(epoch, leave, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (leave && i != length - 1) begin
        tap_clock(epoch, 0, 0, bit_out);
        tap_clock(epoch, 0, 0, bit_out);
        tap_clock(epoch, 1, 0, bit_out);
        tap_clock(epoch, 0, 0, bit_out);
      end
    end
    if (park) begin
      tap_clock(epoch, 0, 0, bit_out);
      return;
    end
    tap_clock(epoch, 1, 0, bit_out);
    if (!instruction) begin
      update_time = $realtime;
      -> dr_updated;
    end
    if (!chain)
      tap_clock(epoch, 0, 0, bit_out);
  endtask

  task automatic tap_update_from_pause(int epoch = -1);
    bit bit_out;
    if (epoch < 0)
      epoch = tap_epoch;
    tap_clock(epoch, 1, 0, bit_out);
    tap_clock(epoch, 1, 0, bit_out);
    update_time = $realtime;
    -> dr_updated;
    tap_clock(epoch, 0, 0, bit_out);
  endtask

  task automatic tap_ir(logic [3:0] code, int pause_at = 0, int epoch = -1, bit chain = 0);
    logic [127:0] captured;
    if (epoch < 0)
      epoch = tap_epoch;
    tap_scan(1, 4, 128'(code), captured, pause_at, 0, epoch, chain);
    if (epoch != tap_epoch)
      return;
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
    current_ir = code;
  endtask

  task automatic tap_dr(int length, logic [127:0] data_in, output logic [127:0] data_out,
                        input int pause_at = 0, input bit park = 0, input int epoch = -1);
    tap_scan(0, length, data_in, data_out, pause_at, park, epoch);
  endtask

  // Test-Logic-Reset by five clocks with tms high
  task automatic tap_reset_by_tms();
    int epoch = tap_epoch;
    bit bit_out;
    repeat (5) tap_clock(epoch, 1, 0, bit_out);
    tap_clock(epoch, 0, 0, bit_out);
    current_ir = IR_BYPASS;
  endtask

  // trst_n pulse of length tck cycles. tms stays 0 until the synchronized reset has acted so
  // that no Update state is passed on the way, then 1 until the state is known.
  task automatic tap_reset(int length);
    bit bit_out;
    @(negedge tck);
    tap_hold = 1'b1;
    tap_epoch++;
    tap_checks_on = 1'b0;
    #(1.3);
    tms = 1'b0;
    trst_n = 1'b0;
    repeat (length) @(negedge tck);
    #(1.3);
    trst_n = 1'b1;
    tms = 1'b1;
    repeat (6) @(negedge tck);
    @(posedge tck);
    tap_state = TEST_LOGIC_RESET;
    tap_checks_on = 1'b1;
    tap_hold = 1'b0;
    current_ir = IR_BYPASS;
    tap_clock(tap_epoch, 0, 0, bit_out);
  endtask

  // MBIST through the TAP
  typedef struct {
    bit         done;
    logic [7:0] failed;
    logic [7:0] address[8];
  } mbist_status_t;

  task automatic mbist_start(bit park = 0);
    logic [127:0] captured;
    int           epoch = tap_epoch;
    if (current_ir != IR_MBIST_CTRL)
      tap_ir(IR_MBIST_CTRL, 0, epoch);
    mbist_armed = 1'b1;
    tap_dr(1, 128'd1, captured, 0, park, epoch);
  endtask

  task automatic mbist_pending(output bit pending);
    logic [127:0] captured;
    int           epoch = tap_epoch;
    if (current_ir != IR_MBIST_CTRL)
      tap_ir(IR_MBIST_CTRL, 0, epoch);
    tap_dr(1, 128'd0, captured, 0, 0, epoch);
    pending = captured[0];
  endtask

  task automatic mbist_read(output mbist_status_t status);
    logic [127:0] captured;
    int           epoch = tap_epoch;
    if (current_ir != IR_MBIST_STAT)
      tap_ir(IR_MBIST_STAT, 0, epoch, 1);
    tap_dr(STAT_BITS, {$urandom, $urandom, $urandom, $urandom}, captured, 0, 0, epoch);
    status.done = captured[0];
    status.failed = captured[8:1];
    for (int i = 0; i < 8; i++)
      status.address[i] = captured[9 + 8 * i +: 8];
  endtask

  task automatic mbist_wait_done(output mbist_status_t status, input int polls = 12);
    for (int i = 0; i < polls; i++) begin
      mbist_read(status);
      if (status.done)
        return;
    end
    fail($sformatf("MBIST done not reported after %0d status reads", polls));
  endtask

  task automatic mbist_wait_dropped(int polls = 40);
    bit pending;
    for (int i = 0; i < polls; i++) begin
      mbist_pending(pending);
      if (!pending) begin
        mbist_armed = 1'b0;
        return;
      end
    end
    fail($sformatf("MBIST start request still pending after %0d reads", polls));
  endtask

  function automatic bit same_results(mbist_status_t a, mbist_status_t b);
    if (a.failed != b.failed)
      return 0;
    for (int i = 0; i < 8; i++)
      if (a.address[i] != b.address[i])
        return 0;
    return 1;
  endfunction

  function automatic void expect_pass(mbist_status_t status, string where);
    if (!status.done)
      fail($sformatf("%s: MBIST done is 0", where));
    if (status.failed != 8'h00)
      fail($sformatf("%s: MBIST fail flags %b, expected all pass", where, status.failed));
    for (int i = 0; i < 8; i++)
      if (status.address[i] != 8'h00)
        fail($sformatf("%s: first failing address of macro %0d is %h, expected 0", where, i,
                       status.address[i]));
  endfunction

  // Result of a run with the stuck cell: its macro alone fails, at the address that stuck.hex
  // gives. Every copy that the TAP loads later, across resets too, must give the same.
  function automatic void expect_stuck_result(mbist_status_t status, string where);
    for (int i = 0; i < 8; i++) begin
      if (status.failed[i] != (i == stuck_macro))
        fail($sformatf("%s: done %0d, macro %0d fail flag %b with the stuck cell in macro %0d",
                       where, status.done, i, status.failed[i], stuck_macro));
      if (status.address[i] != (i == stuck_macro ? 8'(stuck_first_fail) : 8'h00))
        fail($sformatf("%s: done %0d, macro %0d first failing address %h, expected %h", where,
                       status.done, i, status.address[i], i == stuck_macro ? stuck_first_fail : 0));
    end
  endfunction

  // Macro writes of one MBIST run on an idle slice. March C- writes every word five times, in
  // its first element and in each of the four pair elements, and its reads are read cycles.
  longint writes_before [8];

  function automatic void note_writes();
    foreach (writes_before[i])
      writes_before[i] = fakeram_activity::macro_writes[i];
  endfunction

  function automatic void check_march_writes(string where);
    if (fakeram_activity::macros != 8)
      fail($sformatf("%s: %0d macro models found, expected 8", where, fakeram_activity::macros));
    for (int i = 0; i < 8; i++)
      if (fakeram_activity::macro_writes[i] - writes_before[i] != MARCH_WRITES)
        fail($sformatf("%s: macro instance %0d written %0d times by the run, March C- writes %0d",
                       where, i, fakeram_activity::macro_writes[i] - writes_before[i], MARCH_WRITES));
  endfunction

  task automatic wait_runs(int target, int limit = 2 * MARCH_CYCLES + 3000);
    int waited = 0;
    while (mbist_runs < target) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("MBIST run %0d not seen after %0d cycles", target, limit));
    end
  endtask

  // traffic
  bit traffic_on = 1'b0;
  int traffic_keys = 128;
  int traffic_config_percent = 20;
  int traffic_stray_percent = 2;

  function automatic void random_request();
    int choice = $urandom_range(99);
    int index = $urandom_range(traffic_keys - 1);
    if ($urandom_range(99) < traffic_stray_percent)
      offer(stray_request());
    else if (choice >= traffic_config_percent)
      send_lookup(spread_key(index));
    else if (choice < traffic_config_percent * 5 / 10)
      send_insert(spread_key(index), 16'($urandom));
    else if (choice < traffic_config_percent * 8 / 10)
      send_delete(spread_key(index));
    else if (choice < traffic_config_percent * 9 / 10)
      offer(reserved_request(4'($urandom_range(6, 15))));
    else if ($urandom_range(1))
      send_seed(16'($urandom), 16'($urandom));
    else
      send_enable(2'b11);
  endfunction

  task automatic traffic();
    while (traffic_on) begin
      if (offers.size() < 3)
        random_request();
      @(negedge core_clk);
    end
  endtask

  task automatic lookup_all(int limit = 50000);
    logic [43:0] keys[$];
    foreach (routes[k])
      keys.push_back(k);
    foreach (keys[i])
      send_lookup(keys[i]);
    wait_idle(limit, "lookups of every stored key");
  endtask

  task automatic insert_collide(int count, int first = 0, int expect_full_after = -1);
    for (int i = first; i < first + count; i++)
      send_insert(collide_key(i), collide_hop(i),
                  (expect_full_after >= 0 && i >= expect_full_after) ? TABLE_FULL : INSERTED);
  endtask

  task automatic delete_everything();
    logic [43:0] keys[$];
    foreach (routes[k])
      keys.push_back(k);
    foreach (keys[i])
      send_delete(keys[i]);
    wait_idle(50000, "deletes");
    if (routes.size() != 0)
      fail("entries left after deleting every key");
  endtask

  // tck running with trst_n low for five cycles, then the TAP to Run-Test/Idle
  task automatic tap_wake();
    bit bit_out;
    tms = 1'b1;
    trst_n = 1'b0;
    tck_running = 1'b1;
    repeat (5) @(negedge tck);
    #(1.3);
    trst_n = 1'b1;
    repeat (6) @(negedge tck);
    @(posedge tck);
    tap_state = TEST_LOGIC_RESET;
    tap_checks_on = 1'b1;
    current_ir = IR_BYPASS;
    tap_clock(tap_epoch, 0, 0, bit_out);
  endtask

  // start of every run: both resets, the post-reset clear, TAP to Run-Test/Idle
  task automatic start_run();
    rst_n = 1'b0;
    fork
      tap_wake();
      begin
        @(posedge trst_n);
        @(negedge core_clk);
        #(period_ns * 0.1);
        rst_n = 1'b1;
      end
    join
    if ($isunknown(tdo_en) || tdo_en !== 1'b0)
      fail($sformatf("tdo_en is %b in Test-Logic-Reset", tdo_en));
    wait_ready();
    check("post-reset clear", $sformatf("req_ready rose %0d cycles after rst_n", clear_cycles));

    // no engine work pending, so every lookup takes exactly five cycles
    for (int i = 0; i < 16; i++)
      send_lookup(spread_key(i));
    wait_idle(200, "lookups on an idle slice");
    if (latency_max != 5 || latency_min != 5)
      fail($sformatf("lookup latency %0d to %0d cycles on an idle slice, expected 5", latency_min,
                     latency_max));
  endtask

  // workload: full stash, active drain, a lookup offered in every cycle
  task automatic test_workload();
    localparam int WINDOW = 3200;
    int     stored_spread = 300;
    longint start_count;
    real    rate;

    insert_collide(capacity(3) + 1, 0, capacity(3));
    for (int i = 0; i < stored_spread; i++)
      send_insert(spread_key(i), spread_hop(i));
    wait_idle();
    lookup_all();

    slot_check = 1'b1;
    slots_taken = 0;
    for (int cycle = 0; cycle < WINDOW + 400; cycle++) begin
      if (cycle == 200)
        start_count = lookups_accepted;
      if (cycle == 200 + WINDOW)
        rate = 100.0 * real'(lookups_accepted - start_count) / real'(WINDOW);
      if (cycle % 800 == 400)
        send_insert(cycle % 1600 == 400 ? collide_key($urandom_range(capacity(3) - 1))
                                        : spread_key($urandom_range(stored_spread - 1)),
                    16'($urandom));
      while (offers.size() < 3) begin
        case ($urandom_range(3))
          0: send_lookup(collide_key($urandom_range(capacity(3) - 1)));
          1, 2: send_lookup(spread_key($urandom_range(stored_spread - 1)));
          default: send_lookup(spread_key($urandom_range(stored_spread, 511)));
        endcase
      end
      @(negedge core_clk);
    end
    slot_check = 1'b0;
    wait_idle();
    $display("FIGURE lookup_rate_pct %0.2f", rate);
    check("workload", $sformatf("%0.2f lookups per 100 cycles with %0d entries in the stash",
                                rate, STASH));
    check("engine slots", $sformatf("%0d slots taken while a lookup waited, never two within 32 cycles",
                                    slots_taken));
  endtask

  // inserts with displacement to 95% load, deletes and re-inserts
  task automatic test_load();
    int deleted = 0;

    for (int i = 0; i < load_count; i++)
      send_insert(load_cases[i][43:0], load_cases[i][59:44], int'(load_cases[i][63:60]));
    wait_idle(400000, "load inserts");
    if (routes.size() != load_count)
      fail($sformatf("%0d of %0d load keys stored", routes.size(), load_count));
    lookup_all();
    for (int i = 0; i < 200; i++)
      send_lookup(spread_key(i));
    wait_idle();
    check("R4 load", $sformatf("%0d keys inserted (%0.1f%% of 2048), every one hits", load_count,
                               100.0 * load_count / 2048.0));

    for (int i = 0; i < load_count; i += 5) begin
      send_delete(load_cases[i][43:0]);
      send_lookup(load_cases[i][43:0]);
      deleted++;
    end
    wait_idle(100000, "load deletes");
    lookup_all();

    for (int i = 0; i < load_count; i += 5)
      send_insert(load_cases[i][43:0], 16'($urandom));
    for (int i = 1; i < load_count; i += 17)
      send_insert(load_cases[i][43:0], 16'($urandom));
    wait_idle(200000, "re-inserts");
    lookup_all();
    if (routes.size() != load_count)
      fail($sformatf("%0d of %0d load keys stored after re-inserts", routes.size(), load_count));
    check("R4 delete and re-insert", $sformatf("%0d keys deleted and inserted again", deleted));
  endtask

  // Random keys past the capacity, sent back to back from reset so that the drain runs only in
  // the one pause, where it examines its single stash entry once. The status and the moves of
  // every insert then follow from the victim ways and first tables that the LFSR gave.
  task automatic test_placement();
    localparam int PAUSE = 15;
    localparam int PAUSE_CYCLES = 96;
    int          moves[$];
    bit          timed[$];
    logic [43:0] keys[$];
    int          refused = 0;
    int          paused = 0;
    int          base = -1;
    int          per_move = -1;
    longint      interval;

    if (placement_cases[0] != 64'(STASH))
      fail($sformatf("tests/cases/placement.hex is for %0d stash entries, the slice has %0d",
                     placement_cases[0], STASH));
    ack_edges.delete();
    ack_timing = 1'b1;
    for (int i = 1; i <= placement_count; i++) begin
      if (placement_cases[i][63:60] == 4'(PAUSE)) begin
        // The one stash entry is entry 0, where the pointer still stands, and a pass takes two
        // idle cycles per entry, so the drain examines it once in the pause.
        wait_idle();
        cycles(PAUSE_CYCLES);
        paused++;
        continue;
      end
      send_insert(placement_cases[i][43:0], 16'(moves.size() + 1), int'(placement_cases[i][63:60]));
      timed.push_back(moves.size() > 0 && placement_cases[i - 1][63:60] != 4'(PAUSE));
      moves.push_back(int'(placement_cases[i][59:44]));
      keys.push_back(placement_cases[i][43:0]);
      if (placement_cases[i][63:60] == 4'(TABLE_FULL))
        refused++;
    end
    wait_idle(400000, "placement inserts");
    ack_timing = 1'b0;
    if (paused != 1)
      fail($sformatf("tests/cases/placement.hex has %0d pauses, expected 1", paused));
    if (ack_edges.size() != moves.size())
      fail($sformatf("%0d acknowledgements for %0d inserts", ack_edges.size(), moves.size()));

    // back to back, each move adds the same number of cycles to an insert
    foreach (moves[i]) begin
      if (!timed[i])
        continue;
      interval = ack_edges[i] - ack_edges[i - 1];
      if (base < 0 && moves[i] == 0)
        base = int'(interval);
      else if (base >= 0 && per_move < 0 && moves[i] > 0)
        per_move = int'(interval - base) / moves[i];
    end
    if (base < 0 || per_move <= 0)
      fail("placement inserts give no cycle count for a move");
    foreach (moves[i])
      if (timed[i] && ack_edges[i] - ack_edges[i - 1] != longint'(base + per_move * moves[i]))
        fail($sformatf("insert %0d (key %h) took %0d cycles, expected %0d for %0d moves", i + 1,
                       keys[i], ack_edges[i] - ack_edges[i - 1], base + per_move * moves[i],
                       moves[i]));
    lookup_all();
    check("victim choice", $sformatf("%0d inserts and a pause, %0d refused, each status and each count of moves as the model gives (%0d cycles and %0d per move)",
                                     moves.size(), refused, base, per_move));
  endtask

  // rst_n alone during traffic, inside a two-beat insert and during a displacement
  task automatic test_core_reset();
    for (int i = 0; i < 200; i++)
      send_insert(spread_key(i), spread_hop(i));
    wait_idle();

    for (int round = 0; round < 4; round++) begin
      int length = $urandom_range(4, 12);
      traffic_keys = 256;
      gap_percent = round == 1 ? 30 : 0;
      traffic_on = 1'b1;
      fork
        traffic();
        begin
          cycles($urandom_range(50, 300));
          core_reset(length, random_phase());
          wait_ready();
          cycles(2);
          if (gap_percent == 0 && first_accept_edge != ready_rise_edge)
            fail($sformatf("first word after the clear taken at edge %0d, req_ready rose at %0d",
                           first_accept_edge, ready_rise_edge));
          cycles(300);
          traffic_on = 1'b0;
        end
      join
      gap_percent = 0;
      wait_idle();
      check($sformatf("rst_n in traffic %0d", round),
            $sformatf("%0d cycles long, first word taken at the edge req_ready rose", length));
    end

    // between the two beats
    for (int round = 0; round < 2; round++) begin
      send_insert(spread_key(10), spread_hop(10));
      wait_idle();
      offer(first_beat_request(spread_key(11)));
      while (!second_beat_due)
        cycles(1);
      cycles(round * 3);
      core_reset(4);
      send_lookup(spread_key(11));
      send_lookup(spread_key(10));
      wait_ready();
      wait_idle(2000, "lookup after a reset between two beats");
      send_insert(spread_key(11), spread_hop(11));
      send_lookup(spread_key(11));
      wait_idle();
    end
    check("rst_n between the beats of an insert", "the next word was a first beat, no result word");

    // during displacement
    for (int round = 0; round < 3; round++) begin
      insert_collide(8);
      wait_idle();
      insert_collide(4, 8);
      while (configs.size() == 0)
        cycles(1);
      cycles(round * 7);
      core_reset(5, random_phase());
      for (int i = 0; i < 12; i++)
        send_lookup(collide_key(i));
      wait_ready();
      wait_idle();
    end
    check("rst_n during displacement", "queued inserts dropped with no result, every key misses");
  endtask

  // instruction codes, register lengths and the state machine
  task automatic tap_walk();
    logic [127:0] data_in;
    logic [127:0] captured;

    // every instruction code, with its length and capture value
    for (int code = 0; code < 16; code++) begin
      int length = code == IR_MBIST_STAT ? STAT_BITS : 1;
      data_in = {$urandom, $urandom, $urandom, $urandom};
      if (code == IR_MBIST_CTRL)
        data_in[length + 7] = 1'b0;
      tap_ir(4'(code), code % 3 == 1 ? 2 : 0, -1, code % 2);
      tap_dr(length + 8, data_in, captured, code % 4 == 2 ? 3 : 0);
      for (int i = 0; i < 8; i++)
        if (captured[length + i] !== data_in[i])
          fail($sformatf("instruction %b: data register is not %0d bits long", 4'(code), length));
      if (code != IR_MBIST_CTRL && code != IR_MBIST_STAT && captured[0] !== 1'b0)
        fail($sformatf("instruction %b: BYPASS captured %b", 4'(code), captured[0]));
    end
    tap_reset_by_tms();
    tap_dr(9, 128'h1a5, captured);
    if (captured[0] !== 1'b0 || captured[8:1] !== 8'ha5)
      fail("BYPASS not selected after Test-Logic-Reset by tms");
    tap_tour();
  endtask

  // Every arc of the state machine, tdi held at 0 and tdo checked against the instruction and
  // bypass registers. Any code that Update-IR loads here is 0000 or 0001, both BYPASS.
  task automatic tap_tour();
    int         epoch = tap_epoch;
    tap_state_t state = RUN_TEST_IDLE;
    bit         taken[16][2];
    int         arcs = 0;
    logic [3:0] instruction_shift = 4'b0000;
    bit         bypass = 1'b0;
    bit         mode;
    bit         bit_out;

    for (int step = 0; step < 600 && arcs < 32; step++) begin
      if (!taken[state][0])
        mode = 1'b0;
      else if (!taken[state][1])
        mode = 1'b1;
      else
        mode = 1'($urandom_range(1));
      tap_clock(epoch, mode, 1'b0, bit_out);
      if (state == SHIFT_IR && bit_out !== instruction_shift[0])
        fail($sformatf("tdo %b in Shift-IR, expected %b", bit_out, instruction_shift[0]));
      if (state == SHIFT_DR && bit_out !== bypass)
        fail($sformatf("tdo %b in Shift-DR of BYPASS, expected %b", bit_out, bypass));
      case (state)
        CAPTURE_IR: instruction_shift = 4'b0001;
        SHIFT_IR:   instruction_shift = {1'b0, instruction_shift[3:1]};
        CAPTURE_DR, SHIFT_DR: bypass = 1'b0;
        default: ;
      endcase
      if (!taken[state][mode])
        arcs++;
      taken[state][mode] = 1'b1;
      state = tap_next(state, mode);
    end
    if (arcs < 32)
      fail($sformatf("TAP tour took %0d of 32 arcs", arcs));
    tap_reset_by_tms();
  endtask

  task automatic check_bypass_selected(string where);
    logic [127:0] captured;
    logic [127:0] data_in = {$urandom, $urandom};
    tap_dr(17, data_in, captured);
    if (captured[0] !== 1'b0 || captured[16:1] !== data_in[15:0])
      fail($sformatf("%s: BYPASS is not selected", where));
  endtask

  // trst_n alone during TAP traffic and an MBIST run, then both resets together
  task automatic test_tap_reset();
    logic [127:0] captured;
    mbist_status_t status;
    bit pending;
    int runs;

    tap_walk();
    check("TAP instructions", "capture 0001, BYPASS for every other code, MBIST_STAT 73 bits");
    check("TAP state machine", "all 32 arcs taken, tdo and tdo_en right in every state");

    // trst_n in the middle of scans
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          if (round % 2 == 0)
            mbist_read(status);
          else
            tap_ir(IR_MBIST_STAT, 2);
        end
        begin
          repeat ($urandom_range(3, 40)) @(negedge tck);
          tap_reset($urandom_range(4, 6));
        end
      join
      check_bypass_selected("after trst_n during a scan");
      tap_ir(IR_MBIST_STAT);
    end
    check("trst_n during TAP traffic", "Test-Logic-Reset with BYPASS, core undisturbed");

    // trst_n during an MBIST run: the core completes it
    for (int i = 0; i < 100; i++)
      send_insert(spread_key(i), spread_hop(i));
    wait_idle();
    runs = mbist_runs;
    traffic_keys = 128;
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        mbist_start();
        repeat (30) @(negedge tck);
        tap_reset(4);
        mbist_pending(pending);
        if (pending)
          fail("start request still pending after trst_n");
        wait_runs(runs + 1);
        traffic_on = 1'b0;
      end
    join
    wait_idle();
    mbist_armed = 1'b0;
    mbist_wait_done(status);
    expect_pass(status, "trst_n during a run");
    check("trst_n during MBIST", "request withdrawn, the run completed and reported pass");

    // both resets together in traffic and a scan
    for (int round = 0; round < 2; round++) begin
      traffic_on = 1'b1;
      fork
        traffic();
        begin
          if (round == 0)
            mbist_read(status);
          else
            tap_dr(40, 128'h0, captured);
        end
        begin
          cycles($urandom_range(100, 600));
          fork
            core_reset(8, random_phase());
            tap_reset(5);
          join
          traffic_on = 1'b0;
        end
      join
      wait_ready();
      wait_idle();
      check_bypass_selected("after both resets");
      mbist_read(status);
      if (status.done || status.failed != 8'h00)
        fail("MBIST status not cleared by both resets");
    end
    check("both resets together", "clear, BYPASS, status cleared");

    // a normal run after it all
    runs = mbist_runs;
    mbist_start();
    wait_runs(runs + 1);
    mbist_wait_done(status);
    expect_pass(status, "run after the resets");
    mbist_wait_dropped();
  endtask

  // resets at their minimum length, and across the MBIST start handshake
  task automatic random_state(int length);
    traffic_keys = 256;
    traffic_config_percent = 30;
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        cycles(length);
        traffic_on = 1'b0;
      end
    join
    traffic_config_percent = 20;
  endtask

  task automatic keep_lookups(int length);
    repeat (length) begin
      if (offers.size() < 2)
        send_lookup(spread_key($urandom_range(255)));
      @(negedge core_clk);
    end
  endtask

  task automatic apply_reset(int which);
    case (which)
      0: core_reset(4);
      1: tap_reset(4);
      default:
        fork
          core_reset(4);
          tap_reset(4);
        join
    endcase
  endtask

  // One start with a reset of minimum length at a chosen point of the handshake: offset core
  // cycles after Update-DR, or offset tck cycles after the run ends. A start that the core had
  // not taken before the reset acted must run once after the clear, a run already under way is
  // aborted and not repeated, and in between either is taken. The request must never hang and
  // done must match the runs seen.
  task automatic reset_across_handshake(int which, bit at_end, int offset, int take_delay = 0);
    string         where = $sformatf("%s at %s offset %0d", which == 0 ? "rst_n" : which == 1 ?
                                     "trst_n" : "both resets", at_end ? "end" : "start", offset);
    mbist_status_t status;
    int            runs;
    int            expected_runs = -1;
    longint        update_edge;

    core_reset(4);
    wait_ready();
    runs = mbist_runs;
    fork
      keep_lookups(at_end ? 2 * MARCH_CYCLES : MARCH_CYCLES / 2);
      begin
        if (at_end) begin
          mbist_start();
          wait_runs(runs + 1);
          repeat (offset) @(negedge tck);
          apply_reset(which);
        end
        else begin
          mbist_start(1);
          fork
            tap_update_from_pause();
            begin
              @(dr_updated);
              update_edge = edge_count;
              #(period_ns * offset);
              if (ready_fall_edge > update_edge)
                expected_runs = 0;
              else if (offset + 3 < take_delay - 1)
                expected_runs = 1;
              apply_reset(which);
            end
          join
        end
      end
    join

    keep_lookups(CLEAR_CYCLES + MARCH_CYCLES + 600);
    wait_idle();
    if (at_end)
      expected_runs = which == 1 ? 1 : 0;
    else if (which != 0)
      expected_runs = -1;
    if (mbist_runs_since_reset > 1 ||
        (expected_runs >= 0 && mbist_runs_since_reset != expected_runs))
      fail($sformatf("%s: %0d MBIST runs after the reset, expected %s", where,
                     mbist_runs_since_reset, expected_runs < 0 ? "0 or 1" :
                     $sformatf("%0d", expected_runs)));
    mbist_wait_dropped();
    mbist_read(status);
    if (status.done != (mbist_runs_since_reset > 0))
      fail($sformatf("%s: done reads %0d after %0d runs since rst_n", where, status.done,
                     mbist_runs_since_reset));
    if (status.failed != 8'h00)
      fail($sformatf("%s: fail flags %b", where, status.failed));
    $display("%s: %0d runs in all, %0d since rst_n, expected %0d", where, mbist_runs - runs,
             mbist_runs_since_reset, expected_runs);
  endtask

  task automatic test_reset_min();
    mbist_status_t status;
    int     delay;
    int     runs;

    // minimum lengths from random states
    for (int round = 0; round < 3; round++) begin
      insert_collide(9 + round);
      random_state($urandom_range(200, 500));
      fork
        random_state(60);
        core_reset(4, random_phase());
      join
      wait_ready();
      wait_idle();
      lookup_all();
      check($sformatf("rst_n 4 cycles, round %0d", round), "clear, queue and stash empty");

      random_state($urandom_range(100, 300));
      fork
        random_state(150);
        begin
          fork
            mbist_read(status);
            begin
              repeat ($urandom_range(2, 30)) @(negedge tck);
              tap_reset(4);
            end
          join
        end
      join
      wait_idle();
      check_bypass_selected("after trst_n of 4 cycles");
      check($sformatf("trst_n 4 cycles, round %0d", round), "TAP reset, core traffic undisturbed");

      random_state($urandom_range(100, 300));
      fork
        random_state(60);
        core_reset(4, random_phase());
        tap_reset(4);
      join
      wait_ready();
      wait_idle();
      check_bypass_selected("after both resets of minimum length");
      lookup_all();
      check($sformatf("both resets at minimum length, round %0d", round), "clear and TAP reset");
    end

    // where the core takes the start
    runs = mbist_runs;
    fork
      keep_lookups(MARCH_CYCLES + 1200);
      mbist_start();
    join
    wait_runs(runs + 1);
    delay = int'(((real'(ready_fall_edge) - 0.5) * period_ns - update_time) / period_ns);
    mbist_wait_done(status);
    expect_pass(status, "calibration run");
    mbist_wait_dropped();
    check("MBIST start taken by the core", $sformatf("%0d cycles after Update-DR", delay));

    for (int offset = -10; offset <= 1; offset++)
      reset_across_handshake(0, 0, delay + offset > 0 ? delay + offset : 0, delay);
    for (int offset = -6; offset <= 0; offset += 3)
      reset_across_handshake(2, 0, delay + offset > 0 ? delay + offset : 0, delay);
    for (int offset = 0; offset < 4; offset++) begin
      reset_across_handshake(0, 1, offset);
      reset_across_handshake(1, 1, offset);
    end
    reset_across_handshake(2, 1, 1);
    check("resets across the MBIST handshake", "no hang, at most one run, done as seen");
  endtask

  // With one table enabled, fill every bucket of it but the failing address. The table is
  // indexed by the bucket number, so none of these entries sits in the failing word and all
  // must be found. Each entry is written with its next hop and then with the complement.
  task automatic fill_around(int table_index, int failing_address);
    send_enable(table_index == 0 ? 2'b01 : 2'b10);
    for (int b = 0; b < 256; b++)
      if (b != failing_address)
        for (int w = 0; w < WAYS; w++)
          send_insert(bucket_key(table_index, b, w), bucket_hop(table_index, b, w), INSERTED);
    wait_idle(100000, "bucket fill");
    lookup_all();

    for (int b = 0; b < 256; b++)
      if (b != failing_address)
        for (int w = 0; w < WAYS; w++)
          send_insert(bucket_key(table_index, b, w), ~bucket_hop(table_index, b, w));
    wait_idle(100000, "bucket rewrite");
    lookup_all();

    delete_everything();
    send_enable(2'b11);
    wait_idle();
  endtask

  task automatic test_mbist();
    mbist_status_t status;
    mbist_status_t again;
    int runs;

    if (stuck_run) begin
      runs = mbist_runs;
      note_writes();
      mbist_start();
      wait_runs(runs + 1);
      mbist_wait_done(status);
      expect_stuck_result(status, "stuck-cell run");
      check_march_writes("stuck-cell run");
      mbist_wait_dropped();
      check("MBIST stuck cell", $sformatf("cell %02h of macro %0d stuck, that macro alone failed, first failing address %02h",
                                          stuck_address, stuck_macro, stuck_first_fail));

      // rst_n leaves the TAP's copy, trst_n clears it
      core_reset(4);
      wait_ready();
      mbist_read(again);
      if (again.done || !same_results(again, status))
        fail("rst_n alone changed the TAP's copy of the MBIST status, or done still reads 1");
      tap_reset(4);
      mbist_read(again);
      if (again.done || !same_results(again, '{0, 8'h00, '{default: 8'h00}}))
        fail("MBIST status not cleared by trst_n");
      runs = mbist_runs;
      mbist_start();
      wait_runs(runs + 1);
      mbist_wait_done(again);
      if (!same_results(again, status))
        fail("second run on the same stuck cell reported differently");
      mbist_wait_dropped();
      check("MBIST status copy", "kept by rst_n, cleared by trst_n, reloaded by the next run");

      fill_around(stuck_macro / WAYS, stuck_address);
      check("around the failing word",
            $sformatf("table %0d alone, every other bucket full, found with both next hops",
                      stuck_macro / WAYS));
      return;
    end

    // three runs, each started at another point of the engine's work
    for (int round = 0; round < 3; round++) begin
      int aborted_before = aborted_count;
      int done_before;

      if (round > 0) begin
        core_reset(4);
        wait_ready();
      end
      for (int i = 0; i < 200; i++)
        send_insert(spread_key(i), spread_hop(i));
      for (int i = 0; i < 16; i++)
        send_insert(corner_cases[i][43:0], corner_cases[i][59:44]);
      insert_collide(8 + 16);
      wait_idle();

      runs = mbist_runs;
      traffic_keys = 256;
      traffic_on = 1'b1;
      fork
        traffic();
        begin
          mbist_start(1);
          insert_collide(8, 24);
          while (configs.size() < QUEUE_DEPTH)
            cycles(1);
          cycles(round * 9);
          tap_update_from_pause();
          wait_runs(runs + 1);
          cycles(400);
          traffic_on = 1'b0;
        end
      join
      wait_idle();
      if (aborted_count == aborted_before)
        fail("no ABORTED acknowledgement for a start with a full queue");
      check($sformatf("MBIST during traffic, round %0d", round),
            $sformatf("%0d queued requests acknowledged ABORTED", aborted_count - aborted_before));

      mbist_wait_done(status);
      expect_pass(status, "MBIST");
      mbist_wait_dropped();

      // nothing survives the run, in any way or the stash
      for (int i = 0; i < 256; i++)
        send_lookup(spread_key(i));
      for (int i = 0; i < 16; i++)
        send_lookup(corner_cases[i][43:0]);
      for (int i = 0; i < 32; i++)
        send_lookup(collide_key(i));
      send_lookup('0);
      send_lookup('1);
      wait_idle();
      delete_everything();

      // an empty slice takes seed and enable writes
      done_before = status_seen[DONE];
      send_seed(16'h0, 16'h0);
      send_enable(2'b11);
      wait_idle();
      if (status_seen[DONE] != done_before + 2)
        fail("seed and enable writes after an MBIST run were not both DONE");

      capacity_fill(2'b11);
      delete_everything();
    end
    check("MBIST status", "done, eight macros pass, first failing addresses 0, request dropped");
    check("after MBIST", "every key misses, seed and enable writes DONE, colliding set fits again");
  endtask

  // R1, a burst of deletes each followed by four lookups, with the drain active
  task automatic delete_burst(bit present, output real rate, output int low_max);
    localparam int BURST = 3 * QUEUE_DEPTH;
    longint first_offer;
    longint lookups_before;
    int     lookup_count = 0;

    while (offers.size() > 0)
      cycles(1);
    ready_low_max = 0;
    lookups_before = lookups_accepted;
    first_offer = edge_count + 1;
    for (int i = 0; i < BURST; i++) begin
      send_delete(present ? spread_key(50 + i) : spread_key(300 + i));
      for (int j = 0; j < 4; j++) begin
        send_lookup(j % 2 ? collide_key($urandom_range(8 + 16 - 1)) : spread_key($urandom_range(99)));
        lookup_count++;
      end
    end
    while (offers.size() > 0)
      cycles(1);
    rate = 100.0 * real'(lookup_count) / real'(edge_count - first_offer + 1);
    low_max = ready_low_max;
    if (lookups_accepted - lookups_before != lookup_count)
      fail("lookups accepted during the burst do not add up");
    wait_idle();
  endtask

  task automatic test_r1_burst();
    real rate[2];
    int  low_max[2];

    for (int i = 0; i < 100; i++)
      send_insert(spread_key(i), spread_hop(i));
    insert_collide(8 + 16);
    wait_idle();
    delete_burst(0, rate[0], low_max[0]);
    delete_burst(1, rate[1], low_max[1]);
    for (int i = 0; i < 2; i++)
      $display("R1 burst of %s deletes: %0.1f lookups per 100 cycles, req_ready low at most %0d",
               i ? "present" : "missing", rate[i], low_max[i]);
    if (rate[1] < rate[0])
      rate[0] = rate[1];
    if (low_max[1] > low_max[0])
      low_max[0] = low_max[1];
    $display("FIGURE r1_lookups_per_100 %0.1f", rate[0]);
    $display("FIGURE r1_ready_low_max %0d", low_max[0]);
    if (rate[0] < 30.0)
      fail($sformatf("R1: %0.1f lookups per 100 cycles during the delete burst, limit 30", rate[0]));
    if (low_max[0] > 16)
      fail($sformatf("R1: req_ready low for %0d cycles during the delete burst, limit 16",
                     low_max[0]));
    check("R1 delete burst", $sformatf("%0.1f lookups per 100 cycles, req_ready low at most %0d",
                                       rate[0], low_max[0]));
  endtask

  // R2, R5 and reserved opcodes
  task automatic hammer(logic [43:0] key, int count);
    repeat (count) send_lookup(key);
  endtask

  task automatic test_r2_stash();
    logic [43:0] key;

    // with both tables off every entry sits in the stash
    send_enable(2'b00);
    for (int i = 0; i < 6; i++)
      send_insert(spread_key(i), spread_hop(i));
    wait_idle();
    lookup_all();
    for (int i = 0; i < 6; i += 2) begin
      send_delete(spread_key(i));
      hammer(spread_key(i), 24);
      send_insert(spread_key(i + 1), 16'($urandom));
      hammer(spread_key(i + 1), 24);
      hammer(spread_key(5 - i), 4);
    end
    wait_idle();
    check("R2 stash delete and update", "no lookup after the acknowledgement saw the old entry");
    delete_everything();
    send_enable(2'b11);
    wait_idle();

    // with both tables on, four colliding keys overflow into the stash and drain moves them
    insert_collide(8 + 4);
    for (int i = 0; i < 64; i++)
      send_insert(spread_key(i), spread_hop(i));
    wait_idle();
    for (int i = 0; i < 12; i++) begin
      key = collide_key(i);
      send_insert(key, 16'($urandom));
      hammer(key, 12);
      send_delete(key);
      for (int j = 0; j < 16; j++)
        send_lookup(j % 2 ? key : collide_key($urandom_range(11)));
      if (i % 3 == 0) begin
        send_insert(key, 16'($urandom));
        hammer(key, 8);
      end
    end
    wait_idle();
    lookup_all();
    check("R2 drain under lookups", "colliding keys updated, deleted and moved, every result right");
    delete_everything();

    // With the stash full, delete as many colliding keys as it holds. The drain must move every
    // stash entry left into the holes, so the stash takes exactly as many keys again.
    for (int round = 0; round < 2; round++) begin
      int order[$];
      insert_collide(capacity(3));
      for (int i = 0; i < capacity(3); i++)
        send_insert(collide_key(i), ~collide_hop(i));
      wait_idle();
      lookup_all();
      for (int i = 0; i < capacity(3); i++)
        order.push_back(i);
      order.shuffle();
      for (int i = 0; i < STASH; i++)
        send_delete(collide_key(order[i]));
      wait_idle();
      for (int cycle = 0; cycle < 1500; cycle++) begin
        if (offers.size() < 2)
          send_lookup(collide_key($urandom_range(capacity(3) - 1)));
        @(negedge core_clk);
      end
      wait_idle();
      cycles(500);
      for (int i = 0; i < STASH; i++)
        send_insert(collide_key(order[i]), collide_hop(order[i]) ^ 16'h5a5a, INSERTED);
      send_insert(collide_key(capacity(3)), 16'h1234, TABLE_FULL);
      wait_idle(100000, "inserts after the drain");
      lookup_all();
      delete_everything();
    end
    check("stash drain", $sformatf("%0d entries drained into freed ways, the stash refilled exactly",
                                   STASH));

    // With table 0 alone a full bucket sends a key straight to the stash, so we know where every
    // key is: four per group in the table, four in the stash. Deleting the table's four must let
    // the drain empty every stash entry. The refill goes to the colliding set's bucket, which
    // stays full throughout, so the stash takes all of it only if every entry was drained. The
    // two rounds move opposite next hops, so every bit of every entry is copied both ways.
    for (int round = 0; round < 2; round++) begin
      send_enable(2'b01);
      insert_collide(WAYS);
      for (int g = 0; g < STASH / 4; g++)
        for (int j = 0; j < 8; j++)
          send_insert(shared_key(g, j), shared_hop(g, j), INSERTED);
      send_insert(shared_key(0, 12), 16'h0, TABLE_FULL);
      wait_idle();
      for (int g = 0; g < STASH / 4; g++)
        for (int j = 4; j < 8; j++)
          send_insert(shared_key(g, j), round == 0 ? ~shared_hop(g, j) : shared_hop(g, j) ^ 16'h1);
      wait_idle();
      lookup_all();
      for (int g = 0; g < STASH / 4; g++)
        for (int j = 0; j < 4; j++)
          send_delete(shared_key(g, j));
      wait_idle();
      for (int cycle = 0; cycle < 1000; cycle++) begin
        if (offers.size() < 2)
          send_lookup(shared_key($urandom_range(STASH / 4 - 1), $urandom_range(7)));
        @(negedge core_clk);
      end
      wait_idle();
      cycles(2000);
      lookup_all();
      insert_collide(STASH + 1, WAYS, WAYS + STASH);
      wait_idle();
      lookup_all();
      delete_everything();
      send_enable(2'b11);
      wait_idle();
    end
    check("every stash entry drained",
          $sformatf("%0d entries moved to table 0 with their next hops, %0d refilled", STASH,
                    STASH));

    // R5: a lookup right after the second beat. The second beat is taken as such whatever its
    // opcode field holds, so senders that break the INSERT_DATA rule are tried too.
    for (int i = 0; i < 8; i++) begin
      logic [3:0]  codes[8] = '{OP_INSERT_DATA, OP_LOOKUP, OP_INSERT, OP_DELETE, OP_SET_ENABLE,
                                OP_INSERT_DATA, 4'd9, 4'd15};
      logic [63:0] second = second_beat_request(16'($urandom));
      second[63:60] = codes[i];
      offer(first_beat_request(spread_key(100 + i)));
      offer(second);
      send_lookup(spread_key(100 + i));
      send_lookup(spread_key(i + 20));
      send_lookup(spread_key(100 + i));
    end
    wait_idle();
    for (int i = 0; i < 8; i++)
      send_lookup(spread_key(100 + i));
    wait_idle();
    check("R5 two-beat insert", "one acknowledgement each, whatever the second beat's opcode field");

    // reserved opcodes
    for (int code = 6; code < 16; code++) begin
      offer(reserved_request(4'(code)));
      send_lookup(spread_key(code));
    end
    wait_idle();
    if (status_seen[BAD_OPCODE] < 10)
      fail("reserved opcodes did not all give BAD_OPCODE");
    check("reserved opcodes", "codes 6 to 15 give BAD_OPCODE and change nothing");
  endtask

  // R3 and L1, seed and table-enable writes
  task automatic capacity_fill(logic [1:0] table_enables);
    int accepted = capacity(table_enables);
    insert_collide(accepted + 1, 0, accepted);
    wait_idle(200000, "capacity fill");
    lookup_all();
    if (routes.size() != accepted)
      fail($sformatf("enables %b: %0d colliding keys stored, expected %0d", table_enables,
                     routes.size(), accepted));
  endtask

  task automatic test_seed_enable();
    logic [15:0] seed0 = 16'h5a3c;
    logic [15:0] seed1 = 16'hc3a5;

    for (int i = 0; i < 150; i++)
      send_insert(spread_key(i), spread_hop(i));
    insert_collide(8 + 8);
    wait_idle();
    send_seed(seed0, seed1);
    for (int e = 0; e < 4; e++)
      send_enable(2'(e));
    wait_idle();
    lookup_all();
    if (status_seen[NOT_EMPTY] != 5)
      fail("seed and enable writes on a full slice were not all refused");
    check("R3 and L1 refused", "SET_SEED and SET_ENABLE give NOT_EMPTY, every entry still hits");

    // queued behind configuration work
    delete_everything();
    send_insert(spread_key(1), spread_hop(1));
    send_seed(seed0, seed1);
    send_delete(spread_key(1));
    send_enable(2'b01);
    send_seed(seed0, seed1);
    send_insert(spread_key(2), spread_hop(2));
    send_enable(2'b11);
    wait_idle();
    send_delete(spread_key(2));
    send_enable(2'b11);
    wait_idle();
    check("R3 queue order", "seed and enable writes see the inserts and deletes ahead of them");

    // the seed written on the empty slice above is in use from here on
    for (int i = 0; i < 200; i++)
      send_insert(spread_key(i), spread_hop(i));
    wait_idle();
    lookup_all();
    delete_everything();
    check("new seed", $sformatf("seeds %h and %h applied, inserts and lookups work", seed0, seed1));

    capacity_fill(2'b11);
    send_insert(collide_key(3), 16'hbeef);
    send_delete(collide_key(5));
    send_insert(collide_key(capacity(3)), collide_hop(capacity(3)), INSERTED);
    send_insert(collide_key(capacity(3) + 1), collide_hop(capacity(3) + 1), TABLE_FULL);
    wait_idle();
    lookup_all();
    check("full tables and stash", "TABLE_FULL for a new key, UPDATED and DELETED still work");
    delete_everything();

    for (int e = 2; e >= 0; e--) begin
      send_enable(2'(e));
      wait_idle();
      capacity_fill(2'(e));
      delete_everything();
    end
    send_enable(2'b11);
    send_seed(16'h0, 16'h0);
    wait_idle();
    capacity_fill(2'b11);
    delete_everything();
    check("L1 table enables", $sformatf("capacity %0d, %0d, %0d, %0d colliding keys for enables 0 to 3",
                                        capacity(0), capacity(1), capacity(2), capacity(3)));
  endtask

  task automatic observe_no_run(string where);
    int runs = mbist_runs;
    keep_lookups(MARCH_CYCLES + 600);
    wait_idle();
    if (mbist_runs != runs)
      fail($sformatf("%s: a second MBIST run", where));
  endtask

  // L2, starts across a core reset
  task automatic test_mbist_reset();
    mbist_status_t status;
    bit pending;
    int runs;
    int offsets[6] = '{0, 40, 100, 160, 200, 230};

    // a start while one is pending
    runs = mbist_runs;
    note_writes();
    mbist_start();
    mbist_pending(pending);
    if (!pending)
      fail("MBIST_CTRL does not capture the pending start request");
    mbist_start();
    wait_runs(runs + 1);
    mbist_wait_done(status);
    expect_pass(status, "first run");
    check_march_writes("first run");
    mbist_wait_dropped();
    observe_no_run("second start while the first was pending");
    check("start while pending", "ignored, one run only");

    // Whether a start after a completed handshake runs again depends on which done gates it, so
    // only no hang and at most one run are required.
    runs = mbist_runs;
    mbist_start();
    keep_lookups(MARCH_CYCLES + 1500);
    mbist_wait_dropped();
    observe_no_run("start after a completed run");
    mbist_read(status);
    expect_pass(status, "start after a completed run");
    check("start after a completed run", $sformatf("%0d run, request dropped",
                                                    mbist_runs - runs));

    // a completed run must not repeat after rst_n
    core_reset(4);
    wait_ready();
    if (clear_cycles >= RUN_THRESHOLD)
      fail($sformatf("req_ready rose %0d cycles after rst_n", clear_cycles));
    observe_no_run("rst_n after a run");
    mbist_read(status);
    if (status.done)
      fail("MBIST done still reported after rst_n");
    check("L2 reset after a run", $sformatf("req_ready rose after %0d cycles, no second run",
                                            clear_cycles));

    // start raised while rst_n is low
    runs = mbist_runs;
    tap_ir(IR_MBIST_CTRL);
    fork
      core_reset(400);
      begin
        cycles(20);
        mbist_start();
        if (rst_n)
          fail("start was not raised inside the reset");
      end
    join
    keep_lookups(CLEAR_CYCLES + 200);
    wait_runs(runs + 1);
    mbist_wait_done(status);
    expect_pass(status, "start during rst_n");
    mbist_wait_dropped();
    observe_no_run("start during rst_n");
    check("L2 start during rst_n", "exactly one run after the clear, done reported");

    // start at offsets inside the clear, Update-DR two tck cycles after the wait
    foreach (offsets[i]) begin
      runs = mbist_runs;
      mbist_start(1);
      core_reset(4);
      cycles(offsets[i]);
      tap_update_from_pause();
      $display("start raised %0d cycles after rst_n rose",
               int'((update_time - reset_release_time) / period_ns));
      keep_lookups(CLEAR_CYCLES);
      wait_runs(runs + 1);
      mbist_wait_done(status);
      expect_pass(status, $sformatf("start %0d cycles into the clear", offsets[i]));
      mbist_wait_dropped();
      observe_no_run($sformatf("start %0d cycles into the clear", offsets[i]));
    end
    check("L2 start inside the clear", "exactly one run for each start, done reported");
  endtask

  // Idle slice: req_ready stays high and no macro is written, so no MBIST run starts
  task automatic expect_quiet(string where, int length = QUIET_CYCLES);
    longint writes = fakeram_activity::writes;
    for (int i = 0; i < length; i++) begin
      @(negedge core_clk);
      if (req_ready !== 1'b1)
        fail($sformatf("%s: req_ready fell %0d cycles into an idle stretch", where, i));
    end
    if (fakeram_activity::writes != writes)
      fail($sformatf("%s: %0d macro writes on an idle slice", where,
                     fakeram_activity::writes - writes));
  endtask

  // every word of the eight macros written with zero since clear_marks
  function automatic void check_cleared(string where);
    if (fakeram_activity::macros != 8)
      fail($sformatf("%s: %0d macro models found, expected 8", where, fakeram_activity::macros));
    for (int i = 0; i < 8; i++)
      if (fakeram_activity::zeroed[i] != '1)
        fail($sformatf("%s: %0d words of macro instance %0d not written with zero", where,
                       256 - $countones(fakeram_activity::zeroed[i]), i));
  endfunction

  // The TAP pins for operation without a TAP: tck stops low, then trst_n falls
  task automatic tap_sleep();
    @(negedge tck);
    tap_checks_on = 1'b0;
    tck_running = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b0;
  endtask

  // after rst_n rises: the clear, no MBIST run, then one insert and its lookup
  task automatic cold_check(string where, int index);
    wait_ready();
    check_cleared(where);
    expect_quiet(where);
    send_insert(spread_key(index), spread_hop(index), INSERTED);
    send_lookup(spread_key(index));
    send_lookup(spread_key(index + 1));
    wait_idle(2000, where);
    check(where, $sformatf("clear in %0d cycles, %0d idle cycles with no MBIST run, insert and lookup",
                           clear_cycles, QUIET_CYCLES));
  endtask

  // Operation without a TAP. The first part starts from power-up, with the design's flops at
  // random values when the run has +verilator+rand+reset+2. The later parts leave the TAP's flops
  // as the TAP pins left them: a start request raised while rst_n was low, tck stopped inside a
  // scan or after Update-DR, and trst_n low.
  task automatic test_tap_cold();
    bit pending;
    bit bit_out;

    fakeram_activity::clear_marks();
    repeat (4) @(negedge core_clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    cold_check("power-up without a TAP, rst_n 4 cycles", 0);

    for (int trial = 0; trial < 3; trial++) begin
      string where;
      int    stop_after = $urandom_range(3, 60);
      bit    raised = trial != 1;

      @(negedge core_clk);
      #(period_ns * random_phase());
      rst_n = 1'b0;
      tap_wake();
      if (raised) begin
        mbist_start();
        mbist_pending(pending);
        if (!pending)
          fail("start request not raised while rst_n was low");
      end
      mbist_armed = 1'b0;

      // where tck stops: Shift-DR of MBIST_STAT, a random walk with tdi at 0, or Run-Test/Idle
      case (trial)
        0: begin
          tap_ir(IR_MBIST_STAT);
          tap_clock(tap_epoch, 1, 0, bit_out);
          tap_clock(tap_epoch, 0, 0, bit_out);
          repeat (stop_after) tap_clock(tap_epoch, 0, 1'($urandom_range(1)), bit_out);
        end
        1: repeat (stop_after) tap_clock(tap_epoch, 1'($urandom_range(1)), 0, bit_out);
        default: ;
      endcase
      where = $sformatf("trst_n low, tck stopped in %s, start request %0d", tap_state.name(), raised);
      tap_sleep();

      cycles(20);
      fakeram_activity::clear_marks();
      #(period_ns * random_phase());
      rst_n = 1'b1;
      cold_check(where, 10 * trial + 2);

      fakeram_activity::clear_marks();
      core_reset(4, random_phase());
      cold_check({where, ", then rst_n 4 cycles"}, 10 * trial + 4);
    end
  endtask

  // rst_n of minimum length at offsets after a run with a stuck cell ends, with a status read
  // under way across the reset
  task automatic test_mbist_reset_done();
    mbist_status_t status;
    int            runs;
    int            done_reads = 0;
    int            trials = 0;

    if (!stuck_run)
      fail("mbist_reset_done needs +stuck");

    core_reset(4);
    wait_ready();
    runs = mbist_runs;
    mbist_start();
    wait_runs(runs + 1);
    mbist_wait_done(status);
    expect_stuck_result(status, "reference run");
    mbist_wait_dropped();

    for (int offset = 0; offset <= 90; offset += 6) begin
      string  where;
      int     read_delay = trials % 4;
      longint fall_edge;

      runs = mbist_runs;
      mbist_start();
      tap_ir(IR_MBIST_STAT);
      wait_runs(runs + 1);
      fork
        begin
          cycles(offset);
          fall_edge = edge_count + 1;
          core_reset(4, random_phase());
        end
        begin
          repeat (read_delay) @(negedge tck);
          mbist_read(status);
        end
      join
      where = $sformatf("rst_n %0d cycles after req_ready rose", fall_edge - run_end_edge);
      $display("%s: read across the reset gives done %0d, fail flags %b", where, status.done,
               status.failed);
      expect_stuck_result(status, {where, ", read across the reset"});
      if (status.done)
        done_reads++;

      wait_ready();
      expect_quiet(where);
      mbist_wait_dropped();
      mbist_read(status);
      if (status.done)
        fail($sformatf("%s: done reads 1 after the reset", where));
      expect_stuck_result(status, {where, ", read after the clear"});
      trials++;
    end
    check("rst_n just after an MBIST run",
          $sformatf("%0d trials, %0d reads with done 1, the copy always the real result, no second run",
                    trials, done_reads));
  endtask

  // rst_n between the beats of an insert, the second beat held valid across the reset. It is
  // raised 0 to 6 cycles after rst_n falls. From 4 on req_ready is already low, so the beat must
  // wait for the clear. Earlier it may also be taken inside the reset, with the first beat.
  task automatic test_insert_reset();
    int held = 0;

    for (int trial = 0; trial < 10; trial++) begin
      logic [43:0] key = spread_key(40 + trial);
      logic [63:0] second = second_beat_request(spread_hop(40 + trial));
      int          gap = trial % 3;
      int          raise = trial < 4 ? trial : 4 + trial % 3;
      int          strays = strays_taken;

      // next-hop and reserved bits that read as another request if the opcode were misplaced
      case (trial)
        5: second = {OP_INSERT_DATA, OP_INSERT, 4'h0, 8'ha5, spread_key(60)};
        7: second = {OP_INSERT_DATA, 44'h0, OP_INSERT, 12'h0};
        9: second = {OP_INSERT_DATA, {60{1'b1}}};
        default: ;
      endcase

      send_insert(spread_key(30), spread_hop(30));
      wait_idle();
      offer(first_beat_request(key));
      while (!second_beat_due)
        cycles(1);
      fork
        begin
          cycles(gap);
          core_reset(4, random_phase());
        end
        begin
          cycles(gap + 1 + raise);
          offer(second);
          send_lookup(key);
          send_lookup(spread_key(30));
          send_lookup(spread_key(60));
        end
      join
      wait_ready();
      wait_idle(2000, "lookups after a reset between two beats");
      if (strays_taken != strays)
        held++;
      if (raise >= 4) begin
        if (strays_taken != strays + 1)
          fail($sformatf("trial %0d: the held second beat was not taken after the clear", trial));
        if (last_stray_edge != ready_rise_edge)
          fail($sformatf("trial %0d: held second beat taken at edge %0d, req_ready rose at %0d",
                         trial, last_stray_edge, ready_rise_edge));
      end
      cycles(100);

      send_insert(key, spread_hop(40 + trial), INSERTED);
      send_lookup(key);
      wait_idle();
    end
    check("rst_n between the beats, second beat held",
          $sformatf("%0d of 10 second beats held to the end of the clear and discarded, no result, the next words decoded as requests",
                    held));
  endtask

  // INSERT_DATA words that follow no first beat
  task automatic test_stray_second();
    int          strays = strays_taken;
    int          results = lookup_results;
    logic [63:0] look_alike;

    for (int i = 0; i < 32; i++)
      send_insert(spread_key(i), spread_hop(i));
    wait_idle();

    offer(stray_request());
    send_lookup(spread_key(0));
    offer(stray_request());
    offer(stray_request());
    send_lookup(spread_key(1));
    send_lookup(spread_key(200));
    send_insert(spread_key(40), spread_hop(40));
    offer(stray_request());
    send_lookup(spread_key(40));
    send_delete(spread_key(2));
    offer(stray_request());
    send_lookup(spread_key(2));
    offer(reserved_request(4'd9));
    offer(stray_request());
    look_alike = first_beat_request(spread_key(41));
    offer(stray_request(look_alike[59:0]));
    send_lookup(spread_key(41));
    look_alike = lookup_request(spread_key(3));
    offer(stray_request(look_alike[59:0]));
    send_lookup(spread_key(3));
    offer(stray_request({8'h00, 8'h5a, spread_key(4)}));
    send_insert(spread_key(42), spread_hop(42));
    send_lookup(spread_key(42));
    send_lookup(spread_key(41));
    wait_idle();
    cycles(100);
    if (strays_taken - strays != 9)
      fail($sformatf("%0d INSERT_DATA words taken, 9 offered", strays_taken - strays));

    traffic_keys = 64;
    traffic_stray_percent = 15;
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        cycles(3000);
        traffic_on = 1'b0;
      end
    join
    traffic_stray_percent = 2;
    wait_idle();
    cycles(100);
    lookup_all();
    check("INSERT_DATA with no first beat",
          $sformatf("%0d discarded with no result, %0d lookup results in order around them",
                    strays_taken - strays, lookup_results - results));
  endtask

  // MBIST start between the beats of an insert, the second beat offered once the run has begun
  task automatic test_mbist_between_beats();
    mbist_status_t status;

    for (int round = 0; round < 3; round++) begin
      int          runs = mbist_runs;
      int          halves = halves_aborted;
      int          strays = strays_taken;
      int          waited = 0;
      logic [43:0] key = spread_key(60 + round);
      logic [63:0] second = second_beat_request(spread_hop(60 + round));

      for (int i = 0; i < 50; i++)
        send_insert(spread_key(i), spread_hop(i));
      if (round == 1)
        insert_collide(8 + 16);
      wait_idle();

      mbist_start(1);
      if (round == 1)
        insert_collide(3, 24);
      offer(first_beat_request(key));
      while (!second_beat_due)
        cycles(1);

      if (round < 2) begin
        tap_update_from_pause();
        while (halves_aborted == halves) begin
          cycles(1);
          if (++waited > 2000)
            fail("no ABORTED acknowledgement for an insert cut between its beats by MBIST");
        end
        offer(second);
      end
      else begin
        // the second beat in the cycles around the start, either side is allowed
        fork
          tap_update_from_pause();
          begin
            @(dr_updated);
            cycles($urandom_range(0, 3));
            offer(second);
          end
        join
      end
      send_lookup(key);
      wait_runs(runs + 1);
      wait_idle();

      if (round < 2) begin
        if (strays_taken != strays + 1)
          fail("second beat of the aborted insert not taken after the run");
        if (last_stray_edge != run_end_edge)
          fail($sformatf("second beat taken at edge %0d, req_ready rose at %0d after the run",
                         last_stray_edge, run_end_edge));
      end
      mbist_wait_done(status);
      expect_pass(status, "MBIST between the beats");
      mbist_wait_dropped();

      send_lookup(key);
      send_insert(key, 16'h1234 + 16'(round), INSERTED);
      send_lookup(key);
      wait_idle();
      delete_everything();
      check($sformatf("MBIST between the beats, round %0d", round),
            round < 2 ? "first beat ABORTED with its tag, second beat discarded after the run, next insert stored"
                      : "second beat offered around the start, no result lost or added");
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":           test_workload();
      "load":               test_load();
      "placement":          test_placement();
      "core_reset":         test_core_reset();
      "insert_reset":       test_insert_reset();
      "stray_second":       test_stray_second();
      "tap_reset":          test_tap_reset();
      "tap_cold":           test_tap_cold();
      "reset_min":          test_reset_min();
      "mbist":              test_mbist();
      "mbist_between_beats": test_mbist_between_beats();
      "mbist_reset_done":   test_mbist_reset_done();
      "r1_burst":           test_r1_burst();
      "r2_stash":           test_r2_stash();
      "seed_enable":        test_seed_enable();
      "mbist_reset":        test_mbist_reset();
      default:              fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run
  initial begin
    int    loaded;
    string tests[$];
    int    name_start = 0;

    // +test=A+B runs A, then B after a core reset of minimum length
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        tests.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    if (tests[0] == "tap_cold")
      tck_running = 1'b0;
    if ($value$plusargs("stuck=%s", stuck_setting)) begin
      int macro;
      int address;
      int bit_index;
      int value;
      if ($sscanf(stuck_setting, "%d:%h:%d:%d", macro, address, bit_index, value) != 4)
        fail($sformatf("cannot read +stuck=%s", stuck_setting));
      $readmemh("tests/cases/stuck.hex", stuck_cases);
      foreach (stuck_cases[i])
        if (stuck_cases[i][39:32] == 8'(macro) && stuck_cases[i][31:24] == 8'(address) &&
            stuck_cases[i][23:16] == 8'(bit_index) && stuck_cases[i][15:8] == 8'(value)) begin
          stuck_run = 1'b1;
          stuck_macro = macro;
          stuck_address = address;
          stuck_first_fail = int'(stuck_cases[i][7:0]);
        end
      if (!stuck_run)
        fail($sformatf("+stuck=%s has no expected result in tests/cases/stuck.hex", stuck_setting));
    end

    $readmemh("tests/cases/collide.hex", collide_cases);
    $readmemh("tests/cases/spread.hex", spread_cases);
    $readmemh("tests/cases/corner.hex", corner_cases);
    $readmemh("tests/cases/shared.hex", shared_cases);
    $readmemh("tests/cases/capacity.hex", capacity_cases);
    $readmemh("tests/cases/buckets.hex", bucket_cases);
    for (int i = 0; i < 2048; i++)
      load_cases[i] = '0;
    $readmemh("tests/cases/load.hex", load_cases);
    load_count = 0;
    while (load_count < 2048 && load_cases[load_count] != '0)
      load_count++;
    for (int i = 0; i < 2304; i++)
      placement_cases[i] = '0;
    $readmemh("tests/cases/placement.hex", placement_cases);
    placement_count = 0;
    while (placement_count < 2303 && placement_cases[placement_count + 1] != '0)
      placement_count++;
    foreach (capacity_cases[i])
      if (capacity_cases[i][59:48] == 12'(STASH))
        capacity_row = capacity_cases[i];
    if (capacity_row == '0)
      fail($sformatf("tests/cases/capacity.hex has no record for %0d stash entries", STASH));
    if (collide_cases[105] == '0 || spread_cases[511] == '0 || corner_cases[15] == '0 ||
        shared_cases[383] == '0 || bucket_cases[2047] == '0 || load_count < 1900 ||
        placement_count < 2048)
      fail("tests/cases incomplete");

    $display("run %s, core_clk %0.3f ns, tck %0.1f ns, %0d stash entries", test_name, period_ns,
             TCK_PERIOD, STASH);
    // tap_cold starts from power-up and brings the TAP up itself
    if (tests[0] != "tap_cold")
      start_run();
    foreach (tests[i]) begin
      if (i > 0) begin
        if (tests[i] == "tap_cold")
          fail("tap_cold must come first");
        wait_idle();
        core_reset(4);
        wait_ready();
      end
      run_test(tests[i]);
    end

    wait_idle();
    cycles(20);
    if (lookup_results > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("requests: %0d lookups, %0d configuration; MBIST runs %0d", lookups_accepted,
             configs_accepted, mbist_runs);
    for (int s = 0; s < 9; s++)
      if (status_seen[s] > 0)
        $display("status %s: %0d", status_name[s], status_seen[s]);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    longint limit = 3000000;
    void'($value$plusargs("watchdog=%d", limit));
    repeat (limit) @(posedge core_clk);
    fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, limit));
  end

endmodule
