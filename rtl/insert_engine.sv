// Configuration engine. It executes queued requests one at a time and, while the queue is
// empty, drains the stash back into the tables. Each table access borrows one pipeline slot:
// a probe reads both buckets of a key like a lookup, a write goes to one macro, and the
// acknowledgement leaves in the result slot of the last one. Entries displaced by a cuckoo
// insert wait in a carry register that lookups search like a stash entry.
module insert_engine
  import host_lookup_pkg::*;
#(
  parameter int ENTRIES = STASH_ENTRIES_DEFAULT
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             hold_requests,
  input  logic                             flush_entries,

  input  logic                             lookup_waiting,
  output logic                             slot_take,
  output logic                             engine_probe,
  output logic                             engine_write,
  output logic                             engine_ack,
  output logic [KEY_BITS-1:0]              engine_key,
  output logic [TAG_BITS-1:0]              engine_tag,
  output logic [7:0]                       engine_ack_info,

  input  logic                             queue_valid,
  input  logic [3:0]                       queue_opcode,
  input  logic [TAG_BITS-1:0]              queue_tag,
  input  logic [KEY_BITS-1:0]              queue_data,
  input  logic [NEXT_HOP_BITS-1:0]         queue_next_hop,
  output logic                             queue_pop,

  output logic                             seed_write,
  output logic [15:0]                      seed0,
  output logic [15:0]                      seed1,

  input  logic                             s1_read,
  input  logic                             s1_probe,
  input  logic [KEY_BITS-1:0]              s1_key,
  input  logic [BUCKET_BITS-1:0]           s1_index0,
  input  logic [BUCKET_BITS-1:0]           s1_index1,
  input  logic                             s2_read,
  input  logic                             s2_probe,
  input  logic [BANKS-1:0][63:0]           bank_rdata,
  input  logic [BANKS-1:0]                 way_hit,
  input  logic [BANKS-1:0]                 way_valid,
  input  logic [ENTRIES-1:0]               stash_hit_vector,
  input  logic                             stash_has_free,
  input  logic [STASH_INDEX_BITS-1:0]      stash_free_index,
  input  logic                             stash_occupied,

  output logic                             stash_write_enable,
  output logic [STASH_INDEX_BITS-1:0]      stash_write_index,
  output logic                             stash_write_valid,
  output logic [KEY_BITS-1:0]              stash_write_key,
  output logic [NEXT_HOP_BITS-1:0]         stash_write_next_hop,
  output logic                             stash_read_next,
  input  logic [STASH_INDEX_BITS-1:0]      stash_read_index,
  input  logic                             stash_read_valid,
  input  logic [KEY_BITS-1:0]              stash_read_key,
  input  logic [NEXT_HOP_BITS-1:0]         stash_read_next_hop,

  output logic [2:0]                       write_bank,
  output logic [BUCKET_BITS-1:0]           write_address,
  output logic [63:0]                      write_word,

  output logic                             carry_hit,
  output logic [NEXT_HOP_BITS-1:0]         carry_next_hop,
  output logic                             idle
);

  typedef enum logic [2:0] {
    IDLE,
    PROBE,
    PROBE_ADDRESS,
    PROBE_COMPARE,
    DECIDE,
    WRITE,
    ACK,
    COMMIT
  } state_t;

  typedef enum logic [1:0] {
    JOB_INSERT,
    JOB_DELETE,
    JOB_DRAIN,
    JOB_CONFIG
  } job_t;

  typedef enum logic [1:0] {
    SOURCE_CLEAR,
    SOURCE_REQUEST,
    SOURCE_CARRY
  } source_t;

  // Carry, stash, seed, enable and count changes are applied at the edge after the engine's
  // slot. A lookup granted in the next slot compares against them one cycle later, so it sees
  // the same state as its own read of the macros.
  typedef struct packed {
    logic                        ack;
    logic [3:0]                  status;
    logic                        carry_load;
    logic                        carry_clear;
    logic                        stash_write;
    source_t                     stash_source;
    logic [STASH_INDEX_BITS-1:0] stash_index;
    logic                        seed_write;
    logic                        enable_write;
    logic                        count_up;
    logic                        count_down;
    logic                        resume;
  } commit_t;

  state_t                      state;
  job_t                        job;
  logic                        moving;
  logic [4:0]                  moves;
  commit_t                     pending;

  logic [3:0]                  request_opcode;
  logic [TAG_BITS-1:0]         request_tag;
  logic [KEY_BITS-1:0]         request_key;
  logic [NEXT_HOP_BITS-1:0]    request_next_hop;
  logic [KEY_BITS-1:0]         probe_key;
  logic [BUCKET_BITS-1:0]      probe_index0;
  logic [BUCKET_BITS-1:0]      probe_index1;
  logic [1:0][1:0]             victim_way;
  logic                        first_table;
  logic [1:0][63:0]            victim_word;
  logic [63:0]                 carry_word;
  logic                        carry_table;
  logic [1:0]                  table_enable;
  logic [ENTRY_COUNT_BITS-1:0] entry_count;
  logic [4:0]                  slot_gap;
  logic [7:0]                  lfsr;
  logic [STASH_INDEX_BITS-1:0] drain_index;

  // slot request
  logic slot_request;

  assign slot_request = state == PROBE || state == WRITE || state == ACK;
  assign slot_take = slot_request && (!lookup_waiting || slot_gap == 5'(SLOT_GAP - 1));
  assign engine_probe = state == PROBE;
  assign engine_write = state == WRITE;
  assign engine_ack = state == ACK || (state == WRITE && pending.ack);
  assign engine_key = probe_key;
  assign engine_tag = request_tag;
  assign engine_ack_info = {request_opcode, pending.status};

  // While a lookup waits, slots are at least SLOT_GAP cycles apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_gap <= 5'(SLOT_GAP - 1);
    end else if (slot_take) begin
      slot_gap <= 5'd0;
    end else if (slot_gap != 5'(SLOT_GAP - 1)) begin
      slot_gap <= slot_gap + 5'd1;
    end
  end

  // probe results
  logic [3:0] free0;
  logic [3:0] free1;
  logic       room0;
  logic       room1;
  logic [1:0] free_way0;
  logic [1:0] free_way1;
  logic       way_found;
  logic [2:0] hit_bank;
  logic       stash_found;
  logic [STASH_INDEX_BITS-1:0] stash_hit_index;

  assign free0 = ~way_valid[3:0];
  assign free1 = ~way_valid[7:4];
  assign room0 = table_enable[0] && free0 != 4'b0000;
  assign room1 = table_enable[1] && free1 != 4'b0000;
  assign way_found = way_hit != '0;
  assign stash_found = stash_hit_vector != '0;

  always_comb begin
    free_way0 = 2'd0;
    free_way1 = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free0[w]) begin
        free_way0 = 2'(w);
      end
      if (free1[w]) begin
        free_way1 = 2'(w);
      end
    end
  end

  // At most one way or stash entry holds a key, so the hit vectors are one-hot.
  always_comb begin
    hit_bank = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      hit_bank = hit_bank | ({3{way_hit[b]}} & 3'(b));
    end
    stash_hit_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      stash_hit_index = stash_hit_index | ({STASH_INDEX_BITS{stash_hit_vector[i]}} & STASH_INDEX_BITS'(i));
    end
  end

  // plan of the next step, taken in IDLE and DECIDE
  state_t                 plan_state;
  job_t                   plan_job;
  commit_t                plan;
  logic                   plan_write;
  logic [2:0]             plan_bank;
  logic [63:0]            plan_word;
  logic                   plan_carry_table;
  logic                   request_load;
  logic                   probe_load;
  logic                   drain_step;

  logic                   carry_table_other;
  logic                   room_other;
  logic [1:0]             free_way_other;

  assign carry_table_other = !carry_table;
  assign room_other = carry_table_other ? room1 : room0;
  assign free_way_other = carry_table_other ? free_way1 : free_way0;

  always_comb begin
    plan_state = state;
    plan_job = job;
    plan = '0;
    plan_write = 1'b0;
    plan_bank = 3'd0;
    plan_word = '0;
    plan_carry_table = carry_table;
    request_load = 1'b0;
    probe_load = 1'b0;
    drain_step = 1'b0;
    queue_pop = 1'b0;

    case (state)
      IDLE: begin
        if (queue_valid) begin
          queue_pop = 1'b1;
          request_load = 1'b1;
          plan_job = JOB_CONFIG;
          plan_state = ACK;
          plan.ack = 1'b1;
          if (hold_requests) begin
            plan.status = STATUS_ABORTED;
          end else if (queue_opcode == OP_INSERT || queue_opcode == OP_DELETE) begin
            plan_job = JOB_DELETE;
            if (queue_opcode == OP_INSERT) begin
              plan_job = JOB_INSERT;
            end
            plan_state = PROBE;
            plan.ack = 1'b0;
            probe_load = 1'b1;
          end else if (queue_opcode == OP_SET_SEED || queue_opcode == OP_SET_ENABLE) begin
            if (entry_count == '0) begin
              plan.status = STATUS_DONE;
              plan.seed_write = queue_opcode == OP_SET_SEED;
              plan.enable_write = queue_opcode == OP_SET_ENABLE;
            end else begin
              plan.status = STATUS_NOT_EMPTY;
            end
          end else begin
            plan.status = STATUS_BAD_OPCODE;
          end
        end else if (!hold_requests && stash_occupied) begin
          drain_step = 1'b1;
          if (stash_read_valid) begin
            request_load = 1'b1;
            probe_load = 1'b1;
            plan_job = JOB_DRAIN;
            plan_state = PROBE;
          end
        end
      end

      DECIDE: begin
        plan_state = ACK;
        plan.ack = 1'b1;
        case (job)
          JOB_INSERT: begin
            if (moving) begin
              plan_word = carry_word;
              plan_state = WRITE;
              plan_write = 1'b1;
              if (room_other) begin
                plan_bank = {carry_table_other, free_way_other};
                plan.status = STATUS_INSERTED;
                plan.carry_clear = 1'b1;
                plan.count_up = 1'b1;
              end else if (moves != 5'(MAX_MOVES)) begin
                plan_bank = {carry_table_other, victim_way[carry_table_other]};
                plan_carry_table = carry_table_other;
                plan.ack = 1'b0;
                plan.carry_load = 1'b1;
                plan.resume = 1'b1;
              end else begin
                plan_state = ACK;
                plan_write = 1'b0;
                plan.status = STATUS_INSERTED;
                plan.stash_write = 1'b1;
                plan.stash_source = SOURCE_CARRY;
                plan.stash_index = stash_free_index;
                plan.carry_clear = 1'b1;
                plan.count_up = 1'b1;
              end
            end else if (way_found) begin
              plan_state = WRITE;
              plan_write = 1'b1;
              plan_bank = hit_bank;
              plan_word = entry_word(request_key, request_next_hop);
              plan.status = STATUS_UPDATED;
            end else if (stash_found) begin
              plan.status = STATUS_UPDATED;
              plan.stash_write = 1'b1;
              plan.stash_source = SOURCE_REQUEST;
              plan.stash_index = stash_hit_index;
            end else if (room0 || room1) begin
              plan_state = WRITE;
              plan_write = 1'b1;
              plan_bank = room0 ? {1'b0, free_way0} : {1'b1, free_way1};
              plan_word = entry_word(request_key, request_next_hop);
              plan.status = STATUS_INSERTED;
              plan.count_up = 1'b1;
            end else if (!stash_has_free) begin
              plan.status = STATUS_TABLE_FULL;
            end else if (table_enable == 2'b11) begin
              plan_state = WRITE;
              plan_write = 1'b1;
              plan_bank = {first_table, victim_way[first_table]};
              plan_word = entry_word(request_key, request_next_hop);
              plan_carry_table = first_table;
              plan.ack = 1'b0;
              plan.carry_load = 1'b1;
              plan.resume = 1'b1;
            end else begin
              plan.status = STATUS_INSERTED;
              plan.stash_write = 1'b1;
              plan.stash_source = SOURCE_REQUEST;
              plan.stash_index = stash_free_index;
              plan.count_up = 1'b1;
            end
          end

          JOB_DELETE: begin
            if (way_found) begin
              plan_state = WRITE;
              plan_write = 1'b1;
              plan_bank = hit_bank;
              plan.status = STATUS_DELETED;
              plan.count_down = 1'b1;
            end else if (stash_found) begin
              plan.status = STATUS_DELETED;
              plan.stash_write = 1'b1;
              plan.stash_source = SOURCE_CLEAR;
              plan.stash_index = stash_hit_index;
              plan.count_down = 1'b1;
            end else begin
              plan.status = STATUS_NOT_FOUND;
            end
          end

          default: begin
            plan.ack = 1'b0;
            plan_state = IDLE;
            if (room0 || room1) begin
              plan_state = WRITE;
              plan_write = 1'b1;
              plan_bank = room0 ? {1'b0, free_way0} : {1'b1, free_way1};
              plan_word = entry_word(request_key, request_next_hop);
              plan.stash_write = 1'b1;
              plan.stash_source = SOURCE_CLEAR;
              plan.stash_index = drain_index;
            end
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      job <= JOB_CONFIG;
      moving <= 1'b0;
      moves <= 5'd0;
      pending <= '0;
    end else begin
      case (state)
        IDLE: begin
          state <= plan_state;
          job <= plan_job;
          moving <= 1'b0;
          moves <= 5'd0;
          pending <= plan;
        end

        PROBE: begin
          if (slot_take) begin
            state <= PROBE_ADDRESS;
          end
        end

        PROBE_ADDRESS: begin
          state <= PROBE_COMPARE;
        end

        PROBE_COMPARE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          state <= plan_state;
          pending <= plan;
          if (plan.carry_load) begin
            moves <= moves + 5'd1;
          end
        end

        WRITE, ACK: begin
          if (slot_take) begin
            state <= COMMIT;
          end
        end

        default: begin
          if (pending.resume) begin
            state <= PROBE;
            moving <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request
  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load | rst),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request_opcode <= '0;
      request_tag <= '0;
      request_key <= '0;
      request_next_hop <= '0;
    end else if (queue_pop) begin
      request_opcode <= queue_opcode;
      request_tag <= queue_tag;
      request_key <= queue_data;
      request_next_hop <= queue_next_hop;
    end else begin
      request_key <= stash_read_key;
      request_next_hop <= stash_read_next_hop;
    end
  end

  // probe key: the request key, or the entry just loaded into the carry
  logic [63:0] carry_victim;
  logic commit_now;
  logic resume_load;
  logic probe_clk;

  assign carry_victim = victim_word[carry_table];
  assign commit_now = state == COMMIT;
  assign resume_load = commit_now && pending.carry_load;

  clock_gate u_probe_gate (
    .clk(clk),
    .enable(probe_load | resume_load | rst),
    .test_enable(scan_en),
    .gated_clk(probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (rst) begin
      probe_key <= '0;
    end else if (resume_load) begin
      probe_key <= carry_victim[ENTRY_KEY_LSB +: KEY_BITS];
    end else if (queue_pop) begin
      probe_key <= queue_data;
    end else begin
      probe_key <= stash_read_key;
    end
  end

  // victim way choice, fixed for each probe before its read data arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 8'h01;
      victim_way <= '0;
      first_table <= 1'b0;
    end else if (state == PROBE && slot_take) begin
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
      victim_way[0] <= lfsr[1:0];
      victim_way[1] <= lfsr[3:2];
      first_table <= lfsr[4];
    end
  end

  // S3 capture: bucket indices and one candidate victim per table
  logic index_clk;
  logic victim_clk;

  clock_gate u_index_gate (
    .clk(clk),
    .enable(s1_probe | rst),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst) begin
      probe_index0 <= '0;
      probe_index1 <= '0;
    end else begin
      probe_index0 <= s1_index0;
      probe_index1 <= s1_index1;
    end
  end

  clock_gate u_victim_gate (
    .clk(clk),
    .enable(s2_probe | rst),
    .test_enable(scan_en),
    .gated_clk(victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    if (rst) begin
      victim_word <= '0;
    end else begin
      victim_word[0] <= bank_rdata[{1'b0, victim_way[0]}];
      victim_word[1] <= bank_rdata[{1'b1, victim_way[1]}];
    end
  end

  // macro write
  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(plan_write | rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_bank <= '0;
      write_address <= '0;
      write_word <= '0;
    end else begin
      write_bank <= plan_bank;
      write_address <= plan_bank[2] ? probe_index1 : probe_index0;
      write_word <= plan_word;
    end
  end

  // carry register
  logic carry_change;
  logic carry_clk;

  assign carry_change = (commit_now && (pending.carry_load || pending.carry_clear)) || flush_entries;

  clock_gate u_carry_gate (
    .clk(clk),
    .enable(carry_change | rst),
    .test_enable(scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (rst || flush_entries || pending.carry_clear) begin
      carry_word <= '0;
    end else begin
      carry_word <= carry_victim;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_table <= 1'b0;
    end else if (state == DECIDE) begin
      carry_table <= plan_carry_table;
    end
  end

  // The carry must hold exactly the word that the probe read from the displaced way. The check
  // waits for the first reset, because in the first two cycles after power-up rst itself comes
  // from synchronizer flops at random values. reset_seen feeds nothing but the check.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && state == PROBE && moving) begin
      assert (carry_word[ENTRY_VALID_BIT] && carry_word == carry_victim);
    end
  end

  // carry search, S2 key copy and S3 result
  logic [KEY_BITS-1:0] carry_key_copy;
  logic                carry_key_clk;
  logic                carry_compare_clk;

  clock_gate u_carry_key_gate (
    .clk(clk),
    .enable(s1_read | rst),
    .test_enable(scan_en),
    .gated_clk(carry_key_clk)
  );

  always_ff @(posedge carry_key_clk) begin
    if (rst) begin
      carry_key_copy <= '0;
    end else begin
      carry_key_copy <= s1_key;
    end
  end

  clock_gate u_carry_compare_gate (
    .clk(clk),
    .enable(s2_read | rst),
    .test_enable(scan_en),
    .gated_clk(carry_compare_clk)
  );

  always_ff @(posedge carry_compare_clk) begin
    if (rst) begin
      carry_hit <= 1'b0;
      carry_next_hop <= '0;
    end else begin
      carry_hit <= carry_word[ENTRY_VALID_BIT] && carry_word[ENTRY_KEY_LSB +: KEY_BITS] == carry_key_copy;
      carry_next_hop <= carry_word[ENTRY_NEXT_HOP_LSB +: NEXT_HOP_BITS];
    end
  end

  // stash write port
  assign stash_write_enable = commit_now && pending.stash_write;
  assign stash_write_index = pending.stash_index;
  assign stash_write_valid = pending.stash_source != SOURCE_CLEAR;
  assign stash_write_key = pending.stash_source == SOURCE_CARRY ? carry_word[ENTRY_KEY_LSB +: KEY_BITS] : request_key;
  assign stash_write_next_hop = pending.stash_source == SOURCE_CARRY ? carry_word[ENTRY_NEXT_HOP_LSB +: NEXT_HOP_BITS] : request_next_hop;

  // drain position
  assign stash_read_next = drain_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_index <= '0;
    end else if (drain_step) begin
      drain_index <= stash_read_index;
    end
  end

  // seeds, enables and the entry count
  assign seed_write = commit_now && pending.seed_write;
  assign seed1 = request_key[31:16];
  assign seed0 = request_key[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_enable <= 2'b11;
    end else if (commit_now && pending.enable_write) begin
      table_enable <= request_key[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_entries) begin
      entry_count <= '0;
    end else if (commit_now && pending.count_up) begin
      entry_count <= entry_count + 1'b1;
    end else if (commit_now && pending.count_down) begin
      entry_count <= entry_count - 1'b1;
    end
  end

  assign idle = state == IDLE && !carry_word[ENTRY_VALID_BIT];

endmodule
