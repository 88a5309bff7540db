// Constants and formats used by the RTL and the testbench
package host_lookup_pkg;

  // sizes
  localparam int STASH_ENTRIES_DEFAULT = 96;
  localparam int STASH_GROUP_SIZE = 8;
  localparam int STASH_INDEX_BITS = 7;
  localparam int KEY_BITS = 44;
  localparam int NEXT_HOP_BITS = 16;
  localparam int TAG_BITS = 8;
  localparam int BUCKET_BITS = 8;
  localparam int TABLES = 2;
  localparam int WAYS = 4;
  localparam int BANKS = TABLES * WAYS;
  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_MOVES = 16;
  localparam int SLOT_GAP = 32;
  localparam int ENTRY_COUNT_BITS = 12;

  // spare cells: core groups for the reach over the rows, and groups on the TAP's clock
  localparam int SPARE_GROUPS = 65;
  localparam int SPARE_TAP_GROUPS = 2;

  // request word
  localparam int REQ_OPCODE_LSB = 60;
  localparam int REQ_TAG_LSB = 44;
  localparam int REQ_KEY_LSB = 0;

  // opcodes
  localparam logic [3:0] OP_LOOKUP = 4'd0;
  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_DELETE = 4'd2;
  localparam logic [3:0] OP_SET_SEED = 4'd3;
  localparam logic [3:0] OP_SET_ENABLE = 4'd4;
  localparam logic [3:0] OP_INSERT_DATA = 4'd5;

  // acknowledgement status
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_INSERTED = 4'd1;
  localparam logic [3:0] STATUS_UPDATED = 4'd2;
  localparam logic [3:0] STATUS_DELETED = 4'd3;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd4;
  localparam logic [3:0] STATUS_TABLE_FULL = 4'd5;
  localparam logic [3:0] STATUS_NOT_EMPTY = 4'd6;
  localparam logic [3:0] STATUS_ABORTED = 4'd7;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd8;

  // SRAM entry word: valid, three spare bits, key {VRF, address}, next hop
  localparam int ENTRY_VALID_BIT = 63;
  localparam int ENTRY_SPARE_LSB = 60;
  localparam int ENTRY_SPARE_BITS = 3;
  localparam int ENTRY_KEY_LSB = 16;
  localparam int ENTRY_NEXT_HOP_LSB = 0;

  // result word
  localparam int RESULT_ACK_BIT = 31;
  localparam int RESULT_HIT_BIT = 30;
  localparam int RESULT_OPCODE_LSB = 24;
  localparam int RESULT_STATUS_LSB = 20;
  localparam int RESULT_NEXT_HOP_LSB = 8;
  localparam int RESULT_TAG_LSB = 0;

  // Bit b of the bucket index of table t is the parity of the seeded key masked by hash_row(t, b).
  function automatic logic [KEY_BITS-1:0] hash_row(input int table_index, input int bit_index);
    logic [KEY_BITS-1:0] row;
    case (table_index * BUCKET_BITS + bit_index)
      0:       row = 44'hf5d1d50750f;
      1:       row = 44'hdb36486a929;
      2:       row = 44'hc22fc34e72c;
      3:       row = 44'h9a17e635bf8;
      4:       row = 44'h469842ac221;
      5:       row = 44'h50107de3d91;
      6:       row = 44'hae4dbb032dd;
      7:       row = 44'h849bdd89f1e;
      8:       row = 44'h00f2b72e3bb;
      9:       row = 44'hdde8fe14ee0;
      10:      row = 44'h3480000f66a;
      11:      row = 44'hdea1521ab2a;
      12:      row = 44'h3b1f99a4911;
      13:      row = 44'hfa7b8c41c42;
      14:      row = 44'h4e4b2f6f30e;
      default: row = 44'h4dbe76a23d6;
    endcase
    return row;
  endfunction

  function automatic logic [BUCKET_BITS-1:0] key_parity(
    input logic [KEY_BITS-1:0] key,
    input int table_index
  );
    logic [BUCKET_BITS-1:0] index;
    for (int b = 0; b < BUCKET_BITS; b++) begin
      index[b] = ^(key & hash_row(table_index, b));
    end
    return index;
  endfunction

  // a seed is spread over the 44 key bits as {seed[11:0], seed, seed}
  function automatic logic [KEY_BITS-1:0] seed_pattern(input logic [15:0] seed);
    return {seed[11:0], seed, seed};
  endfunction

  function automatic logic [BUCKET_BITS-1:0] bucket_index(
    input int table_index,
    input logic [KEY_BITS-1:0] key,
    input logic [15:0] seed
  );
    return key_parity(key ^ seed_pattern(seed), table_index);
  endfunction

  function automatic logic [63:0] entry_word(
    input logic [KEY_BITS-1:0] key,
    input logic [NEXT_HOP_BITS-1:0] next_hop
  );
    logic [63:0] word;
    word[ENTRY_VALID_BIT] = 1'b1;
    word[ENTRY_SPARE_LSB +: ENTRY_SPARE_BITS] = '0;
    word[ENTRY_KEY_LSB +: KEY_BITS] = key;
    word[ENTRY_NEXT_HOP_LSB +: NEXT_HOP_BITS] = next_hop;
    return word;
  endfunction

  function automatic logic [31:0] lookup_result(
    input logic hit,
    input logic [NEXT_HOP_BITS-1:0] next_hop,
    input logic [TAG_BITS-1:0] tag
  );
    logic [31:0] result;
    result = '0;
    result[RESULT_HIT_BIT] = hit;
    result[RESULT_NEXT_HOP_LSB +: NEXT_HOP_BITS] = next_hop;
    result[RESULT_TAG_LSB +: TAG_BITS] = tag;
    return result;
  endfunction

  function automatic logic [31:0] ack_result(
    input logic [3:0] opcode,
    input logic [3:0] status,
    input logic [TAG_BITS-1:0] tag
  );
    logic [31:0] result;
    result = '0;
    result[RESULT_ACK_BIT] = 1'b1;
    result[RESULT_OPCODE_LSB +: 4] = opcode;
    result[RESULT_STATUS_LSB +: 4] = status;
    result[RESULT_TAG_LSB +: TAG_BITS] = tag;
    return result;
  endfunction

endpackage
