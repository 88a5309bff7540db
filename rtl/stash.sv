// Overflow store in flops. Entries are searched in groups of eight, each group with its own
// S2 key copy and an S3 register of hit, next hop and the one-hot hit vector that the engine
// uses. The engine writes one entry per cycle through one write port and steps through the
// entries for drain candidates with a read pointer that the stash keeps. The entry under the
// pointer reaches the engine through a register, so a drain step takes two idle cycles.
module stash
  import host_lookup_pkg::*;
#(
  parameter int ENTRIES = STASH_ENTRIES_DEFAULT
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   flush,

  input  logic                                   key_load,
  input  logic [KEY_BITS-1:0]                    key,
  input  logic                                   compare_load,
  output logic [ENTRIES/STASH_GROUP_SIZE-1:0]    group_hit,
  output logic [ENTRIES/STASH_GROUP_SIZE-1:0][NEXT_HOP_BITS-1:0] group_next_hop,
  output logic [ENTRIES-1:0]                     hit_vector,

  input  logic                                   write_enable,
  input  logic [STASH_INDEX_BITS-1:0]            write_index,
  input  logic                                   write_valid,
  input  logic [KEY_BITS-1:0]                    write_key,
  input  logic [NEXT_HOP_BITS-1:0]               write_next_hop,

  input  logic                                   read_next,
  output logic [STASH_INDEX_BITS-1:0]            read_index,
  output logic                                   read_valid,
  output logic [KEY_BITS-1:0]                    read_key,
  output logic [NEXT_HOP_BITS-1:0]               read_next_hop,

  output logic                                   has_free,
  output logic [STASH_INDEX_BITS-1:0]            free_index,
  output logic                                   occupied
);

  localparam int GROUPS = ENTRIES / STASH_GROUP_SIZE;

  logic [ENTRIES-1:0]                     entry_valid;
  logic [ENTRIES-1:0][KEY_BITS-1:0]       entry_key;
  logic [ENTRIES-1:0][NEXT_HOP_BITS-1:0]  entry_next_hop;

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                     load;
    logic                     entry_clk;
    logic                     valid_q;
    logic [KEY_BITS-1:0]      key_q;
    logic [NEXT_HOP_BITS-1:0] next_hop_q;

    assign load = write_enable && write_index == STASH_INDEX_BITS'(i);

    clock_gate u_gate (
      .clk(clk),
      .enable(load | flush | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst || flush) begin
        valid_q <= 1'b0;
        key_q <= '0;
        next_hop_q <= '0;
      end else begin
        valid_q <= write_valid;
        key_q <= write_key;
        next_hop_q <= write_next_hop;
      end
    end

    assign entry_valid[i] = valid_q;
    assign entry_key[i] = key_q;
    assign entry_next_hop[i] = next_hop_q;
  end

  // group search
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [KEY_BITS-1:0]              key_copy;
    logic                             key_clk;
    logic                             compare_clk;
    logic [STASH_GROUP_SIZE-1:0]      match;
    logic [NEXT_HOP_BITS-1:0]         match_next_hop;
    logic                             hit_q;
    logic [NEXT_HOP_BITS-1:0]         next_hop_q;
    logic [STASH_GROUP_SIZE-1:0]      match_q;

    clock_gate u_key_gate (
      .clk(clk),
      .enable(key_load | rst),
      .test_enable(scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (rst) begin
        key_copy <= '0;
      end else begin
        key_copy <= key;
      end
    end

    always_comb begin
      match_next_hop = '0;
      for (int e = 0; e < STASH_GROUP_SIZE; e++) begin
        match[e] = entry_valid[g * STASH_GROUP_SIZE + e] && entry_key[g * STASH_GROUP_SIZE + e] == key_copy;
        match_next_hop = match_next_hop | ({NEXT_HOP_BITS{match[e]}} & entry_next_hop[g * STASH_GROUP_SIZE + e]);
      end
    end

    clock_gate u_compare_gate (
      .clk(clk),
      .enable(compare_load | rst),
      .test_enable(scan_en),
      .gated_clk(compare_clk)
    );

    always_ff @(posedge compare_clk) begin
      if (rst) begin
        hit_q <= 1'b0;
        next_hop_q <= '0;
        match_q <= '0;
      end else begin
        hit_q <= |match;
        next_hop_q <= match_next_hop;
        match_q <= match;
      end
    end

    assign group_hit[g] = hit_q;
    assign group_next_hop[g] = next_hop_q;
    assign hit_vector[g * STASH_GROUP_SIZE +: STASH_GROUP_SIZE] = match_q;
  end

  // drain read pointer
  // The pointer is kept one-hot beside its binary copy, so the read mux starts straight from
  // flops instead of behind an index decode. Both copies step on read_next, but only while the
  // read register is fresh, so that no entry is passed over unread.
  logic [ENTRIES-1:0] read_select;
  logic               read_clk;
  logic               read_step;
  logic               read_fresh;

  assign read_step = read_next && read_fresh;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_step | rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_select <= ENTRIES'(1);
      read_index <= '0;
    end else begin
      read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      if (read_index == STASH_INDEX_BITS'(ENTRIES - 1)) begin
        read_index <= '0;
      end else begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // drain read mux
  logic                     select_valid;
  logic [KEY_BITS-1:0]      select_key;
  logic [NEXT_HOP_BITS-1:0] select_next_hop;

  always_comb begin
    select_valid = 1'b0;
    select_key = '0;
    select_next_hop = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_valid = select_valid | (read_select[i] & entry_valid[i]);
      select_key = select_key | ({KEY_BITS{read_select[i]}} & entry_key[i]);
      select_next_hop = select_next_hop | ({NEXT_HOP_BITS{read_select[i]}} & entry_next_hop[i]);
    end
  end

  // drain read register
  // The 96:1 mux spans the stash and used the whole cycle, so its output is registered. The
  // register is fresh when it loaded at the last edge and neither the pointer, an entry nor a
  // flush changed there. read_valid is low while it is stale, so the engine never takes a
  // copy that an entry write has already overtaken.
  logic                     read_valid_q;
  logic                     read_data_clk;

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(occupied | rst),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_key <= '0;
      read_next_hop <= '0;
    end else begin
      read_valid_q <= select_valid;
      read_key <= select_key;
      read_next_hop <= select_next_hop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_fresh <= 1'b0;
    end else begin
      read_fresh <= occupied && !read_step && !write_enable && !flush;
    end
  end

  assign read_valid = read_valid_q && read_fresh;

  // A fresh read register holds the entry under the pointer
  always_ff @(posedge clk) begin
    if (!rst && read_fresh) begin
      assert (read_valid_q == entry_valid[read_index] && read_key == entry_key[read_index]
              && read_next_hop == entry_next_hop[read_index]);
    end
  end

  // free entry, first within the first group that has one
  logic [GROUPS-1:0]         group_free;
  logic [GROUPS-1:0][2:0]    group_free_entry;
  logic                      any_free;
  logic [STASH_INDEX_BITS-1:0] first_free;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = 1'b0;
      group_free_entry[g] = 3'd0;
      for (int e = STASH_GROUP_SIZE - 1; e >= 0; e--) begin
        if (!entry_valid[g * STASH_GROUP_SIZE + e]) begin
          group_free[g] = 1'b1;
          group_free_entry[g] = 3'(e);
        end
      end
    end
  end

  always_comb begin
    any_free = |group_free;
    first_free = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        first_free = STASH_INDEX_BITS'(g * STASH_GROUP_SIZE) | STASH_INDEX_BITS'(group_free_entry[g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      has_free <= 1'b1;
      free_index <= '0;
      occupied <= 1'b0;
    end else begin
      has_free <= any_free;
      free_index <= first_free;
      occupied <= |entry_valid;
    end
  end

endmodule
