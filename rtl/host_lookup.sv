// Host-table lookup slice: a bucketized cuckoo hash of two four-way tables in eight macros,
// with an overflow stash in flops. Lookups run through a fixed five-stage pipeline (accept,
// hash, address, read and compare, merge), and the configuration engine borrows slots from
// that pipeline for its probes and writes. MBIST reaches the macros through the port arbiter.
module host_lookup
  import host_lookup_pkg::*;
#(
  parameter int STASH_ENTRIES = STASH_ENTRIES_DEFAULT
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,

  output logic        res_valid,
  output logic [31:0] res_data,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        trst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int GROUPS = STASH_ENTRIES / STASH_GROUP_SIZE;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // resets and TAP clock
  logic rst;
  // keep: the spare groups on this clock would otherwise lend the net their port's name
  (* keep *) logic tap_clk;
  logic tap_rst;
  logic tap_reset_core;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(rst_n),
    .rst(rst)
  );

  clock_mux u_tap_clock (
    .clk_func(tck),
    .clk_test(core_clk),
    .select_test(test_mode),
    .clk_out(tap_clk)
  );

  reset_sync u_tap_reset (
    .clk(tap_clk),
    .rst_n_async(trst_n),
    .rst(tap_rst)
  );

  // trst_n also goes to core_clk through its own synchronizer. With tck stopped the TAP reset
  // never reaches the TAP's flops, so the core ignores their start request while trst_n is low.
  reset_sync u_tap_reset_core (
    .clk(core_clk),
    .rst_n_async(trst_n),
    .rst(tap_reset_core)
  );

  // MBIST and TAP
  logic        bist_start_req;
  logic        start_ack;
  logic        status_done;
  logic [7:0]  status_fail;
  logic [63:0] status_addr;
  logic        hold_requests;
  logic        core_idle;
  logic        flush_entries;
  logic        mem_active;
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic        mem_wdata_one;
  logic        cmp_en;
  logic        cmp_expect_one;
  logic [7:0]  cmp_fail;

  tap_ctrl u_tap (
    .tck(tap_clk),
    .rst(tap_rst),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .bist_start_req(bist_start_req),
    .core_start_ack(start_ack),
    .core_status_done(status_done),
    .core_status_fail(status_fail),
    .core_status_addr(status_addr)
  );

  mbist_ctrl u_mbist (
    .clk(core_clk),
    .rst(rst),
    .tap_start_req(bist_start_req),
    .tap_reset(tap_reset_core),
    .start_ack(start_ack),
    .status_done(status_done),
    .status_fail(status_fail),
    .status_addr(status_addr),
    .hold_requests(hold_requests),
    .core_idle(core_idle),
    .flush_entries(flush_entries),
    .mem_active(mem_active),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata_one(mem_wdata_one),
    .cmp_en(cmp_en),
    .cmp_expect_one(cmp_expect_one),
    .cmp_fail(cmp_fail),
    .scan_en(scan_en)
  );

  // S0 front end
  logic                     lookup_waiting;
  logic                     lookup_take;
  logic [KEY_BITS-1:0]      lookup_key;
  logic [TAG_BITS-1:0]      lookup_tag;
  logic                     slot_take;
  logic                     queue_valid;
  logic [3:0]               queue_opcode;
  logic [TAG_BITS-1:0]      queue_tag;
  logic [KEY_BITS-1:0]      queue_data;
  logic [NEXT_HOP_BITS-1:0] queue_next_hop;
  logic                     queue_pop;
  logic                     frontend_idle;

  req_frontend u_frontend (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .hold_requests(hold_requests),
    .lookup_waiting(lookup_waiting),
    .lookup_take(lookup_take),
    .lookup_key(lookup_key),
    .lookup_tag(lookup_tag),
    .slot_take(slot_take),
    .queue_valid(queue_valid),
    .queue_opcode(queue_opcode),
    .queue_tag(queue_tag),
    .queue_data(queue_data),
    .queue_next_hop(queue_next_hop),
    .queue_pop(queue_pop),
    .idle(frontend_idle)
  );

  // S1 hash
  logic                     engine_probe;
  logic                     engine_write;
  logic                     engine_ack;
  logic [KEY_BITS-1:0]      engine_key;
  logic [TAG_BITS-1:0]      engine_tag;
  logic [7:0]               engine_ack_info;
  logic                     seed_write;
  logic [15:0]              seed0;
  logic [15:0]              seed1;
  logic                     s1_lookup;
  logic                     s1_probe;
  logic                     s1_write;
  logic                     s1_ack;
  logic                     s1_read;
  logic [KEY_BITS-1:0]      s1_key;
  logic [TAG_BITS-1:0]      s1_tag;
  logic [7:0]               s1_ack_info;
  logic [BUCKET_BITS-1:0]   s1_index0;
  logic [BUCKET_BITS-1:0]   s1_index1;

  hash_unit u_hash (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .lookup_take(lookup_take),
    .lookup_key(lookup_key),
    .lookup_tag(lookup_tag),
    .slot_take(slot_take),
    .engine_probe(engine_probe),
    .engine_write(engine_write),
    .engine_ack(engine_ack),
    .engine_key(engine_key),
    .engine_tag(engine_tag),
    .engine_ack_info(engine_ack_info),
    .seed_write(seed_write),
    .seed0(seed0),
    .seed1(seed1),
    .s1_lookup(s1_lookup),
    .s1_probe(s1_probe),
    .s1_write(s1_write),
    .s1_ack(s1_ack),
    .s1_key(s1_key),
    .s1_tag(s1_tag),
    .s1_ack_info(s1_ack_info),
    .s1_index0(s1_index0),
    .s1_index1(s1_index1)
  );

  assign s1_read = s1_lookup | s1_probe;

  // S2 macro ports
  logic [2:0]                        write_bank;
  logic [BUCKET_BITS-1:0]            write_address;
  logic [63:0]                       write_word;
  logic [BANKS-1:0]                  bank_ce;
  logic [BANKS-1:0]                  bank_we;
  logic [BANKS-1:0][BUCKET_BITS-1:0] bank_addr;
  logic [63:0]                       bank_wdata;

  port_arbiter u_arbiter (
    .scan_en(scan_en),
    .mem_active(mem_active),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata_one(mem_wdata_one),
    .s1_read(s1_read),
    .s1_index0(s1_index0),
    .s1_index1(s1_index1),
    .s1_write(s1_write),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_word(write_word),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata)
  );

  // S2 and S3 ways
  logic                              s2_read;
  logic                              s2_probe;
  logic [BANKS-1:0][63:0]            bank_rdata;
  logic [BANKS-1:0]                  way_hit;
  logic [BANKS-1:0][NEXT_HOP_BITS-1:0] way_next_hop;
  logic [BANKS-1:0]                  way_valid;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    bucket_bank u_bank (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .ce(bank_ce[i]),
      .we(bank_we[i]),
      .addr(bank_addr[i]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[i]),
      .key_load(s1_read),
      .key(s1_key),
      .compare_load(s2_read),
      .hit(way_hit[i]),
      .next_hop(way_next_hop[i]),
      .entry_valid(way_valid[i]),
      .cmp_en(cmp_en),
      .cmp_expect_one(cmp_expect_one),
      .cmp_fail(cmp_fail[i])
    );
  end

  // S2 and S3 stash
  logic [GROUPS-1:0]                     group_hit;
  logic [GROUPS-1:0][NEXT_HOP_BITS-1:0]  group_next_hop;
  logic [STASH_ENTRIES-1:0]              stash_hit_vector;
  logic                                  stash_write_enable;
  logic [STASH_INDEX_BITS-1:0]           stash_write_index;
  logic                                  stash_write_valid;
  logic [KEY_BITS-1:0]                   stash_write_key;
  logic [NEXT_HOP_BITS-1:0]              stash_write_next_hop;
  logic                                  stash_read_next;
  logic [STASH_INDEX_BITS-1:0]           stash_read_index;
  logic                                  stash_read_valid;
  logic [KEY_BITS-1:0]                   stash_read_key;
  logic [NEXT_HOP_BITS-1:0]              stash_read_next_hop;
  logic                                  stash_has_free;
  logic [STASH_INDEX_BITS-1:0]           stash_free_index;
  logic                                  stash_occupied;

  stash #(
    .ENTRIES(STASH_ENTRIES)
  ) u_stash (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .flush(flush_entries),
    .key_load(s1_read),
    .key(s1_key),
    .compare_load(s2_read),
    .group_hit(group_hit),
    .group_next_hop(group_next_hop),
    .hit_vector(stash_hit_vector),
    .write_enable(stash_write_enable),
    .write_index(stash_write_index),
    .write_valid(stash_write_valid),
    .write_key(stash_write_key),
    .write_next_hop(stash_write_next_hop),
    .read_next(stash_read_next),
    .read_index(stash_read_index),
    .read_valid(stash_read_valid),
    .read_key(stash_read_key),
    .read_next_hop(stash_read_next_hop),
    .has_free(stash_has_free),
    .free_index(stash_free_index),
    .occupied(stash_occupied)
  );

  // engine
  logic                     carry_hit;
  logic [NEXT_HOP_BITS-1:0] carry_next_hop;
  logic                     engine_idle;

  insert_engine #(
    .ENTRIES(STASH_ENTRIES)
  ) u_engine (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold_requests(hold_requests),
    .flush_entries(flush_entries),
    .lookup_waiting(lookup_waiting),
    .slot_take(slot_take),
    .engine_probe(engine_probe),
    .engine_write(engine_write),
    .engine_ack(engine_ack),
    .engine_key(engine_key),
    .engine_tag(engine_tag),
    .engine_ack_info(engine_ack_info),
    .queue_valid(queue_valid),
    .queue_opcode(queue_opcode),
    .queue_tag(queue_tag),
    .queue_data(queue_data),
    .queue_next_hop(queue_next_hop),
    .queue_pop(queue_pop),
    .seed_write(seed_write),
    .seed0(seed0),
    .seed1(seed1),
    .s1_read(s1_read),
    .s1_probe(s1_probe),
    .s1_key(s1_key),
    .s1_index0(s1_index0),
    .s1_index1(s1_index1),
    .s2_read(s2_read),
    .s2_probe(s2_probe),
    .bank_rdata(bank_rdata),
    .way_hit(way_hit),
    .way_valid(way_valid),
    .stash_hit_vector(stash_hit_vector),
    .stash_has_free(stash_has_free),
    .stash_free_index(stash_free_index),
    .stash_occupied(stash_occupied),
    .stash_write_enable(stash_write_enable),
    .stash_write_index(stash_write_index),
    .stash_write_valid(stash_write_valid),
    .stash_write_key(stash_write_key),
    .stash_write_next_hop(stash_write_next_hop),
    .stash_read_next(stash_read_next),
    .stash_read_index(stash_read_index),
    .stash_read_valid(stash_read_valid),
    .stash_read_key(stash_read_key),
    .stash_read_next_hop(stash_read_next_hop),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_word(write_word),
    .carry_hit(carry_hit),
    .carry_next_hop(carry_next_hop),
    .idle(engine_idle)
  );

  // S4 merge
  logic pipeline_busy;

  result_merge #(
    .GROUPS(GROUPS)
  ) u_merge (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .s1_lookup(s1_lookup),
    .s1_probe(s1_probe),
    .s1_write(s1_write),
    .s1_ack(s1_ack),
    .s1_tag(s1_tag),
    .s1_ack_info(s1_ack_info),
    .s2_read(s2_read),
    .s2_probe(s2_probe),
    .way_hit(way_hit),
    .way_next_hop(way_next_hop),
    .group_hit(group_hit),
    .group_next_hop(group_next_hop),
    .carry_hit(carry_hit),
    .carry_next_hop(carry_next_hop),
    .busy(pipeline_busy),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  assign core_idle = frontend_idle && engine_idle && !pipeline_busy;

  // spare cells
  // The core groups' gates hang on a tree of their own below one root gate, which keeps that tree
  // still in operation.
  logic spare_clk;

  spare_clock u_spare_clock (
    .clk(core_clk),
    .scan_en(scan_en),
    .spare_clk(spare_clk)
  );

  for (genvar i = 0; i < SPARE_GROUPS; i++) begin : g_spare
    spare_group u_group (
      .clk(spare_clk),
      .scan_en(scan_en)
    );
  end

  // These take the TAP's clock after the mux, so that a fix in the TAP needs no crossing.
  for (genvar i = 0; i < SPARE_TAP_GROUPS; i++) begin : g_spare_tap
    spare_group u_group (
      .clk(tap_clk),
      .scan_en(scan_en)
    );
  end

endmodule
