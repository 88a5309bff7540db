// Simulation model of the ASAP7 fakeram_256x64 macro, with exact writes and an optional stuck bit.

// Write activity of every macro instance, read by the testbench
package fakeram_activity;

  int           macros = 0;
  longint       writes = 0;
  longint       macro_writes [16];
  logic [255:0] zeroed [16];

  // Icarus takes no initializer on a package array, and calls package functions only inside
  // expressions, hence the counts and marks cleared here and the returned write count
  function automatic int add_macro();
    macro_writes[macros] = 0;
    zeroed[macros] = '0;
    macros++;
    return macros - 1;
  endfunction

  function automatic longint count_write(int macro, logic [7:0] address, logic zero);
    writes++;
    if (macro < 16) begin
      macro_writes[macro]++;
      if (zero)
        zeroed[macro][address] = 1'b1;
    end
    return writes;
  endfunction

  function automatic void clear_marks();
    foreach (zeroed[i])
      zeroed[i] = '0;
  endfunction

endpackage

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [63:0] rd_out;
  input  logic [7:0]  addr_in;
  input  logic        we_in;
  input  logic [63:0] wd_in;
  input  logic        clk;
  input  logic        ce_in;

  logic [63:0] mem [256];

  int          activity_index;
  longint      writes_seen;

  bit          stuck_enable = 1'b0;
  int          stuck_address;
  logic [5:0]  stuck_bit;
  bit          stuck_value;

  // Index of this macro from its hierarchical name, the number after the last "bank[" or "bank_"
  function automatic int bank_index(string path);
    int index = -1;
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "bank" && (path[i + 4] == "[" || path[i + 4] == "_") &&
          path[i + 5] >= "0" && path[i + 5] <= "9") begin
        index = 0;
        for (int j = i + 5; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          index = index * 10 + int'(path[j]) - int'("0");
      end
    end
    return index;
  endfunction

  initial activity_index = fakeram_activity::add_macro();

  // +stuck=M:A:B:V, decimal macro M, hex address A, decimal bit B, value V
  initial begin
    string setting;
    string path;
    int    macro;
    int    address;
    int    bit_index;
    int    value;

    if ($value$plusargs("stuck=%s", setting)) begin
      if ($sscanf(setting, "%d:%h:%d:%d", macro, address, bit_index, value) != 4)
        $fatal(1, "fakeram_256x64: cannot read +stuck=%s, expected M:A:B:V", setting);
      if (macro < 0 || macro > 7 || address < 0 || address > 255 || bit_index < 0 ||
          bit_index > 63 || value < 0 || value > 1)
        $fatal(1, "fakeram_256x64: +stuck=%s is out of range", setting);
      path = $sformatf("%m");
      if (bank_index(path) < 0)
        $fatal(1, "fakeram_256x64: no bank index in the instance name %s", path);
      if (bank_index(path) == macro) begin
        stuck_enable = 1'b1;
        stuck_address = address;
        stuck_bit = bit_index[5:0];
        stuck_value = value[0];
      end
    end
  end

  function automatic logic [63:0] read_word(logic [7:0] address);
    logic [63:0] word = mem[address];
    if (stuck_enable && int'(address) == stuck_address)
      word[stuck_bit] = stuck_value;
    return word;
  endfunction

  // Read before write. An unknown control corrupts the array, as in the kit's model.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      rd_out <= 'x;
      for (int i = 0; i < 256; i++)
        mem[i] <= 'x;
    end
    else if (ce_in) begin
      rd_out <= read_word(addr_in);
      if (we_in) begin
        mem[addr_in] <= wd_in;
        writes_seen = fakeram_activity::count_write(activity_index, addr_in, wd_in == '0);
      end
    end
  end

endmodule
