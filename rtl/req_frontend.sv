// Request intake. Words land in a two-entry skid buffer behind a registered req_ready and
// leave from its head: lookups to the hash stage, configuration words to a four-place queue
// for the engine. An insert is held in a beat register until its second beat arrives, and
// req_ready only rises while every configuration word already taken has a queue place
// waiting, so a configuration word never blocks a lookup behind it.
module req_frontend
  import host_lookup_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     req_ready,
  input  logic                     hold_requests,

  output logic                     lookup_waiting,
  output logic                     lookup_take,
  output logic [KEY_BITS-1:0]      lookup_key,
  output logic [TAG_BITS-1:0]      lookup_tag,
  input  logic                     slot_take,

  output logic                     queue_valid,
  output logic [3:0]               queue_opcode,
  output logic [TAG_BITS-1:0]      queue_tag,
  output logic [KEY_BITS-1:0]      queue_data,
  output logic [NEXT_HOP_BITS-1:0] queue_next_hop,
  input  logic                     queue_pop,

  output logic                     idle
);

  localparam int WORD_BITS = 4 + TAG_BITS + KEY_BITS;
  localparam int QUEUE_BITS = WORD_BITS + NEXT_HOP_BITS;

  typedef enum logic [1:0] {
    BEAT_EMPTY,
    BEAT_PENDING,
    BEAT_ABORTED
  } beat_state_t;

  // skid entries: the word without its reserved bits, plus decode flags
  logic                       head_valid;
  logic [WORD_BITS-1:0]       head_word;
  logic                       head_lookup;
  logic                       head_first_beat;
  logic                       head_second;
  logic                       head_needs_place;
  logic                       back_valid;
  logic [WORD_BITS-1:0]       back_word;
  logic                       back_lookup;
  logic                       back_first_beat;
  logic                       back_second;
  logic                       back_needs_place;

  logic                       expect_second;
  beat_state_t                beat_state;
  logic [TAG_BITS+KEY_BITS-1:0] beat_word;

  logic [QUEUE_DEPTH-1:0][QUEUE_BITS-1:0] queue_entry;
  logic [1:0]                 queue_write_pointer;
  logic [1:0]                 queue_read_pointer;
  logic [2:0]                 queue_count;

  // incoming decode
  logic                       accept;
  logic [WORD_BITS-1:0]       incoming_word;
  logic [3:0]                 incoming_opcode;
  logic                       incoming_lookup;
  logic                       incoming_first_beat;
  logic                       incoming_second;
  logic                       incoming_needs_place;

  assign accept = req_valid && req_ready;
  assign incoming_opcode = req_data[REQ_OPCODE_LSB +: 4];
  assign incoming_word = {incoming_opcode, req_data[REQ_TAG_LSB +: TAG_BITS], req_data[REQ_KEY_LSB +: KEY_BITS]};
  assign incoming_lookup = !expect_second && incoming_opcode == OP_LOOKUP;
  assign incoming_first_beat = !expect_second && incoming_opcode == OP_INSERT;
  assign incoming_second = expect_second || incoming_opcode == OP_INSERT_DATA;
  assign incoming_needs_place = expect_second || (incoming_opcode != OP_LOOKUP && incoming_opcode != OP_INSERT);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_second <= 1'b0;
    end else if (accept) begin
      expect_second <= incoming_first_beat;
    end
  end

  // head of the skid buffer
  logic queue_full;
  logic head_push;
  logic first_beat_take;
  logic head_pop;
  logic second_drop;
  logic abort_push;
  logic push;

  assign queue_full = queue_count == 3'(QUEUE_DEPTH);
  assign lookup_waiting = head_valid && head_lookup;
  assign lookup_take = lookup_waiting && !slot_take;
  assign lookup_key = head_word[KEY_BITS-1:0];
  assign lookup_tag = head_word[KEY_BITS +: TAG_BITS];

  assign first_beat_take = head_valid && head_first_beat;

  // A second beat is dropped whenever no first beat is pending. That covers the beat of an insert
  // aborted for MBIST and a stray INSERT_DATA word, such as the one that a core reset between the
  // beats leaves with the sender.
  assign second_drop = head_valid && head_second && beat_state != BEAT_PENDING;
  assign head_push = head_valid && head_needs_place && !second_drop && !queue_full;
  assign head_pop = lookup_take || first_beat_take || head_push || second_drop;

  // A half-received insert cannot finish while req_ready is held low for an MBIST run, so it
  // is queued as it stands (to be acknowledged ABORTED) and its second beat is dropped later.
  assign abort_push = hold_requests && beat_state == BEAT_PENDING && !head_valid && !queue_full;
  assign push = head_push || abort_push;

  // skid buffer
  logic head_load;
  logic head_from_input;
  logic back_load;

  assign head_from_input = !back_valid;
  assign head_load = (back_valid && head_pop) || (accept && (!head_valid || head_pop));
  assign back_load = accept && head_valid && !head_pop;

  logic head_valid_next;
  logic back_valid_next;

  assign head_valid_next = head_load || (head_valid && !head_pop);
  assign back_valid_next = back_load || (back_valid && !head_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      back_valid <= back_valid_next;
    end
  end

  logic head_clk;
  logic back_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_word <= '0;
      head_lookup <= 1'b0;
      head_first_beat <= 1'b0;
      head_second <= 1'b0;
      head_needs_place <= 1'b0;
    end else if (head_from_input) begin
      head_word <= incoming_word;
      head_lookup <= incoming_lookup;
      head_first_beat <= incoming_first_beat;
      head_second <= incoming_second;
      head_needs_place <= incoming_needs_place;
    end else begin
      head_word <= back_word;
      head_lookup <= back_lookup;
      head_first_beat <= back_first_beat;
      head_second <= back_second;
      head_needs_place <= back_needs_place;
    end
  end

  clock_gate u_back_gate (
    .clk(clk),
    .enable(back_load | rst),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  always_ff @(posedge back_clk) begin
    if (rst) begin
      back_word <= '0;
      back_lookup <= 1'b0;
      back_first_beat <= 1'b0;
      back_second <= 1'b0;
      back_needs_place <= 1'b0;
    end else begin
      back_word <= incoming_word;
      back_lookup <= incoming_lookup;
      back_first_beat <= incoming_first_beat;
      back_second <= incoming_second;
      back_needs_place <= incoming_needs_place;
    end
  end

  // insert beat register
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(first_beat_take | rst),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      beat_word <= '0;
    end else begin
      beat_word <= head_word[TAG_BITS+KEY_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_state <= BEAT_EMPTY;
    end else if (first_beat_take) begin
      beat_state <= BEAT_PENDING;
    end else if (abort_push) begin
      beat_state <= BEAT_ABORTED;
    end else if (head_valid && head_second && head_pop) begin
      beat_state <= BEAT_EMPTY;
    end
  end

  // configuration queue
  logic [QUEUE_BITS-1:0]    push_entry;
  logic [NEXT_HOP_BITS-1:0] head_next_hop;

  assign head_next_hop = head_word[NEXT_HOP_BITS-1:0];

  always_comb begin
    if (abort_push) begin
      push_entry = {OP_INSERT, beat_word, {NEXT_HOP_BITS{1'b0}}};
    end else if (head_second) begin
      push_entry = {OP_INSERT, beat_word, head_next_hop};
    end else begin
      push_entry = {head_word, {NEXT_HOP_BITS{1'b0}}};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                  load;
    logic                  entry_clk;
    logic [QUEUE_BITS-1:0] entry_q;

    assign load = push && queue_write_pointer == 2'(i);

    clock_gate u_gate (
      .clk(clk),
      .enable(load | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= push_entry;
      end
    end

    assign queue_entry[i] = entry_q;
  end

  logic pop;
  logic [2:0] queue_count_next;

  assign pop = queue_pop && queue_valid;
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  assign queue_valid = queue_count != 3'd0;
  assign {queue_opcode, queue_tag, queue_data, queue_next_hop} = queue_entry[queue_read_pointer];

  // registered ready
  logic       head_needs_next;
  logic       back_needs_next;
  logic [2:0] places_needed;
  logic       ready_next;

  always_comb begin
    head_needs_next = head_valid && head_needs_place && !head_pop;
    back_needs_next = 1'b0;
    if (head_load) begin
      head_needs_next = head_from_input ? incoming_needs_place : back_needs_place;
    end
    if (back_load) begin
      back_needs_next = incoming_needs_place;
    end else if (back_valid && !head_pop) begin
      back_needs_next = back_needs_place;
    end
  end

  assign places_needed = queue_count_next + 3'(head_needs_next) + 3'(back_needs_next);
  assign ready_next = !hold_requests && !back_valid_next && places_needed < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  assign idle = !req_ready && !head_valid && !back_valid && beat_state != BEAT_PENDING && !queue_valid;

endmodule
