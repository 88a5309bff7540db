// Memory BIST controller. After every core reset it writes zero to all 256 words of the eight
// macros, then runs March C- on all of them at once whenever the TAP raises a start request,
// one operation per cycle through the port arbiter's BIST bus. Each macro's pass or fail and
// first failing address are kept for the TAP until the next run starts, also across a core
// reset. The four-phase start handshake makes sure a request runs once, even when a core reset
// falls in between.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        tap_start_req,
  input  logic        tap_reset,
  output logic        start_ack,
  output logic        status_done,
  output logic [7:0]  status_fail,
  output logic [63:0] status_addr,
  output logic        hold_requests,
  input  logic        core_idle,
  output logic        flush_entries,
  output logic        mem_active,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic        mem_wdata_one,
  output logic        cmp_en,
  output logic        cmp_expect_one,
  input  logic [7:0]  cmp_fail,
  input  logic        scan_en
);

  typedef enum logic [2:0] {
    BOOT      = 3'd0,
    CLEAR     = 3'd1,
    IDLE      = 3'd2,
    WAIT_IDLE = 3'd3,
    FLUSH     = 3'd4,
    MARCH     = 3'd5,
    FINISH    = 3'd6
  } state_t;

  state_t      state;
  logic        start_seen;
  logic        start_request;
  logic        run_taken;
  logic        start_pending;
  logic        run_accept;
  logic [1:0]  settle_count;
  logic        settled;

  logic [2:0]  element;
  logic        down;
  logic        read_expect_one;
  logic        pair_element;
  logic        last_op_at_address;
  logic        at_element_end;
  logic        sequence_done;
  logic [7:0]  next_address;
  logic        next_down;
  logic        load_first_op;

  logic [7:0]  compare_address;
  logic        cmp_check;
  logic [7:0]  check_address;

  logic        sequencer_enable;
  logic        sequencer_clk;
  logic        clear_status;

  // Start request
  sync_2ff u_sync_start (
    .clk(clk),
    .d  (tap_start_req),
    .q  (start_seen)
  );

  // With trst_n low and tck stopped the TAP's request flop can hold a 1, so the request counts
  // as low while the TAP reset is seen here. The gate sits behind the synchronizer, never in
  // front of it.
  assign start_request = start_seen && !tap_reset;
  assign start_pending = start_request && !run_taken;
  assign run_accept = start_pending && ((state == IDLE) || ((state == CLEAR) && sequence_done));

  // run_taken has no reset on purpose. It remembers across a core reset that the request still
  // held by the TAP has already been taken, so an aborted run is acknowledged and never repeated.
  // It clears as soon as the request is low, which also settles its power-up value.
  always_ff @(posedge clk) begin
    if (!start_request)
      run_taken <= 1'b0;
    else if (!rst && run_accept)
      run_taken <= 1'b1;
  end

  // Acknowledgement
  always_ff @(posedge clk) begin
    if (rst || !start_request)
      start_ack <= 1'b0;
    else if ((state == IDLE) && run_taken)
      start_ack <= 1'b1;
  end

  // core_idle is trusted only from the fourth cycle of WAIT_IDLE. The core registers req_ready,
  // so it can still take a word in the first cycle of the hold, and that word needs a cycle or
  // two to show up in core_idle.
  assign settled = (settle_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst || (state != WAIT_IDLE))
      settle_count <= 2'd0;
    else if (!settled)
      settle_count <= settle_count + 2'd1;
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BOOT;
      hold_requests <= 1'b1;
      mem_active <= 1'b1;
      flush_entries <= 1'b0;
      status_done <= 1'b0;
    end
    else begin
      flush_entries <= 1'b0;

      if (run_accept)
        status_done <= 1'b0;

      case (state)
        BOOT: begin
          state <= CLEAR;
        end

        CLEAR: begin
          if (sequence_done) begin
            mem_active <= 1'b0;
            if (start_pending) begin
              state <= WAIT_IDLE;
            end
            else begin
              state <= IDLE;
              hold_requests <= 1'b0;
            end
          end
        end

        IDLE: begin
          if (start_pending) begin
            state <= WAIT_IDLE;
            hold_requests <= 1'b1;
          end
        end

        WAIT_IDLE: begin
          if (settled && core_idle) begin
            state <= FLUSH;
            flush_entries <= 1'b1;
            mem_active <= 1'b1;
          end
        end

        FLUSH: begin
          state <= MARCH;
        end

        MARCH: begin
          if (sequence_done)
            state <= FINISH;
        end

        FINISH: begin
          if (!cmp_en) begin
            state <= IDLE;
            status_done <= 1'b1;
            hold_requests <= 1'b0;
            mem_active <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Sequencer clock gate
  assign sequencer_enable = rst || (state == BOOT) || (state == CLEAR) || (state == FLUSH) ||
                            (state == MARCH) || (state == FINISH);

  clock_gate u_sequencer_gate (
    .clk        (clk),
    .enable     (sequencer_enable),
    .test_enable(scan_en),
    .gated_clk  (sequencer_clk)
  );

  // March position
  assign pair_element = (element != 3'd0) && (element != 3'd5);
  assign last_op_at_address = !pair_element || mem_we;
  assign at_element_end = (mem_addr == {8{~down}});
  assign sequence_done = mem_ce && last_op_at_address && at_element_end &&
                         ((state == CLEAR) || (element == 3'd5));
  assign next_address = down ? mem_addr - 8'd1 : mem_addr + 8'd1;
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign load_first_op = (state == BOOT) || (state == FLUSH);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // The BIST bus flops hold the operation on the macro pins in this cycle.
  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      element <= 3'd0;
      down <= 1'b0;
      read_expect_one <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
      mem_wdata_one <= 1'b0;
    end
    else if (load_first_op) begin
      element <= 3'd0;
      down <= 1'b0;
      mem_ce <= 1'b1;
      mem_we <= 1'b1;
      mem_addr <= 8'd0;
      mem_wdata_one <= 1'b0;
    end
    else if (sequence_done) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end
    else if (mem_ce) begin
      if (!last_op_at_address) begin
        mem_we <= 1'b1;
        mem_wdata_one <= element[0];
      end
      else if (!at_element_end) begin
        mem_addr <= next_address;
        mem_we <= (element == 3'd0);
      end
      else begin
        element <= element + 3'd1;
        down <= next_down;
        mem_addr <= {8{next_down}};
        mem_we <= 1'b0;
        read_expect_one <= element[0];
      end
    end
  end

  // Compare alignment
  // A read on the bus in cycle t has its data compared in bucket_bank in t+1, and the
  // registered fail flag arrives here in t+2, so the address travels two stages behind.
  always_ff @(posedge sequencer_clk) begin
    if (rst) begin
      cmp_en <= 1'b0;
      cmp_expect_one <= 1'b0;
      compare_address <= 8'd0;
      cmp_check <= 1'b0;
      check_address <= 8'd0;
    end
    else begin
      cmp_en <= mem_ce && !mem_we;
      cmp_expect_one <= read_expect_one;
      compare_address <= mem_addr;
      cmp_check <= cmp_en;
      check_address <= compare_address;
    end
  end

  // Per-macro status
  // These flops have no reset. A core reset just after a run then cannot clear the result while
  // the TAP is still copying it on the synchronized done. They clear when a run starts.
  assign clear_status = (state == WAIT_IDLE);

  for (genvar i = 0; i < 8; i++) begin : g_status
    logic       capture;
    logic       status_clk;
    logic       failed;
    logic [7:0] first_fail_address;

    assign capture = cmp_check && cmp_fail[i] && !failed;

    clock_gate u_status_gate (
      .clk        (clk),
      .enable     (clear_status || capture),
      .test_enable(scan_en),
      .gated_clk  (status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (clear_status) begin
        failed <= 1'b0;
        first_fail_address <= 8'd0;
      end
      else begin
        failed <= 1'b1;
        first_fail_address <= check_address;
      end
    end

    assign status_fail[i] = failed;
    assign status_addr[8*i +: 8] = first_fail_address;
  end

endmodule
