// IEEE 1149.1 TAP with a 4-bit instruction register, BYPASS and the two MBIST data registers.
// The state machine and all registers run on the rising edge of tck, while tdo and tdo_en come
// from falling-edge flops, held at 0 by the trst_n pin itself. MBIST_CTRL raises a start request
// that stays up until the core's synchronized acknowledgement is seen, and MBIST_STAT reads a copy
// of the core's status that is loaded once, when the synchronized done rises.
module tap_ctrl (
  input  logic        tck,
  input  logic        rst,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start_req,
  input  logic        core_start_ack,
  input  logic        core_status_done,
  input  logic [7:0]  core_status_fail,
  input  logic [63:0] core_status_addr
);

  // State encoding of the standard's state diagram
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;
  localparam logic [3:0] BYPASS     = 4'b1111;
  localparam int STATUS_LENGTH = 73;

  logic [3:0]               state;
  logic [3:0]               next_state;
  logic [3:0]               instruction;
  logic [3:0]               ir_shift;
  logic [STATUS_LENGTH-1:0] dr_shift;
  logic [STATUS_LENGTH-1:0] capture_word;

  logic                     tdo_q;
  logic                     tdo_en_q;
  logic                     ack_seen;
  logic                     done_seen;
  logic                     status_loaded;
  logic [7:0]               fail_copy;
  logic [63:0]              addr_copy;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (rst)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck) begin
    if (rst || (state == TEST_LOGIC_RESET))
      instruction <= BYPASS;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // Data registers
  always_comb begin
    case (instruction)
      MBIST_CTRL: capture_word = {{(STATUS_LENGTH-1){1'b0}}, bist_start_req};
      MBIST_STAT: capture_word = {addr_copy, fail_copy, status_loaded};
      default:    capture_word = '0;
    endcase
  end

  // Only MBIST_STAT is 73 bits long. BYPASS and MBIST_CTRL shift through bit 0 alone.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      dr_shift <= capture_word;
    else if ((state == SHIFT_DR) && (instruction == MBIST_STAT))
      dr_shift <= {tdi, dr_shift[STATUS_LENGTH-1:1]};
    else if (state == SHIFT_DR)
      dr_shift[0] <= tdi;
  end

  // Start handshake
  sync_2ff u_sync_ack (
    .clk(tck),
    .d  (core_start_ack),
    .q  (ack_seen)
  );

  sync_2ff u_sync_done (
    .clk(tck),
    .d  (core_status_done),
    .q  (done_seen)
  );

  // The acknowledgement branch comes first, so a shifted 1 is ignored while the synchronized
  // acknowledgement is high. A done bit left from an earlier run does not block a new request.
  always_ff @(posedge tck) begin
    if (rst || ack_seen)
      bist_start_req <= 1'b0;
    else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL) && dr_shift[0])
      bist_start_req <= 1'b1;
  end

  // Status copy
  // The core holds its status still while done is high, so the copy taken on the first
  // synchronized done is stable. A TAP reset clears it and it is loaded again from the next
  // done seen.
  always_ff @(posedge tck) begin
    if (rst) begin
      status_loaded <= 1'b0;
      fail_copy <= 8'd0;
      addr_copy <= 64'd0;
    end
    else begin
      status_loaded <= done_seen;
      if (done_seen && !status_loaded) begin
        fail_copy <= core_status_fail;
        addr_copy <= core_status_addr;
      end
    end
  end

  // Falling-edge outputs
  always_ff @(negedge tck) begin
    if (rst) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end
    else begin
      tdo_en_q <= (state == SHIFT_IR) || (state == SHIFT_DR);
      if (state == SHIFT_IR)
        tdo_q <= ir_shift[0];
      else if (state == SHIFT_DR)
        tdo_q <= dr_shift[0];
      else
        tdo_q <= 1'b0;
    end
  end

  // The synchronous reset needs tck, which may be stopped while trst_n is low, so the pin gates
  // the outputs directly. When trst_n rises the flops have been cleared by the tck cycles that
  // must run before it, so the gate never changes an output on that edge.
  assign tdo = tdo_q & trst_n;
  assign tdo_en = tdo_en_q & trst_n;

endmodule
