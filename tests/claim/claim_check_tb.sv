// Random co-simulation of the issue stage and line units against their frozen versions
`timescale 1ns / 1ps

module claim_check_tb;

  import vpu_pkg::*;

  localparam int RESET_EVERY = 25000;
  localparam int STUCK_LIMIT = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic        head_valid = 1'b0;
  logic [63:0] head_op = '0;
  logic [3:0]  quad_halted = '0;
  logic [3:0]  quad_trap = '0;
  logic        lin_valid = 1'b0;
  logic        lin_last = 1'b0;
  logic [63:0] lin_data = '0;
  logic        lout_ready = 1'b1;
  logic [3:0]  lin_slots = 4'd15;
  logic [10:0] lout_beats = 11'd64;
  logic [63:0] lane_beat [4];

  // The slot arithmetic is the same in both versions and plays no part in the claims.
  localparam logic [8:0] LIN_BASE = 9'd0;
  localparam logic [8:0] LIN_STRIDE = 9'd16;
  localparam logic [8:0] LOUT_BASE = 9'd256;
  localparam logic [8:0] LOUT_STRIDE = 9'd16;

  // frozen versions
  logic        a_head_issue, a_mimd_next, a_quad_op_valid, a_mimd, a_halt_clear;
  logic [63:0] a_quad_op_data;
  logic [15:0] a_lin_count, a_lout_count, a_lin_released;
  logic        a_send_queue_full, a_in_busy, a_out_busy, a_send_push, a_release_line;
  logic [3:0]  a_send_slot;
  logic        a_in_request, a_in_urgent, a_out_request, a_out_urgent, a_grant_in, a_grant_out;
  logic        a_stat_busy, a_stat_trap;
  logic [3:0]  a_stat_halted;
  logic        a_lin_ready, a_beat_write, a_beat_buffer, a_row_write_buffer;
  logic [63:0] a_beat_data;
  logic [1:0]  a_beat_quad;
  logic [3:0]  a_row_write_quads;
  logic [8:0]  a_row_write_address, a_row_read_address;
  logic        a_lout_valid, a_lout_last, a_row_load;
  logic [63:0] a_lout_data;
  logic [1:0]  a_row_load_buffer, a_head_buffer;

  vpu_issue_frozen a_issue (
    .clk, .rst_n, .head_valid, .head_op,
    .head_issue (a_head_issue), .mimd_next (a_mimd_next),
    .quad_op_valid (a_quad_op_valid), .quad_op_data (a_quad_op_data), .mimd (a_mimd),
    .quad_halted, .quad_trap, .halt_clear (a_halt_clear),
    .lin_count (a_lin_count), .lout_count (a_lout_count), .send_queue_full (a_send_queue_full),
    .line_busy (a_in_busy || a_out_busy), .send_push (a_send_push), .send_slot (a_send_slot),
    .release_line (a_release_line), .in_request (a_in_request), .in_urgent (a_in_urgent),
    .out_request (a_out_request), .out_urgent (a_out_urgent),
    .grant_in (a_grant_in), .grant_out (a_grant_out),
    .stat_busy (a_stat_busy), .stat_halted (a_stat_halted), .stat_trap (a_stat_trap)
  );

  vpu_line_in_frozen a_in (
    .clk, .rst_n, .lin_valid, .lin_last, .lin_data, .lin_ready (a_lin_ready),
    .mimd_next (a_mimd_next), .lin_base (LIN_BASE), .lin_slots, .lin_stride (LIN_STRIDE),
    .release_line (a_release_line), .in_request (a_in_request), .in_urgent (a_in_urgent), .grant_in (a_grant_in),
    .beat_data (a_beat_data), .beat_write (a_beat_write), .beat_quad (a_beat_quad), .beat_buffer (a_beat_buffer),
    .row_write_quads (a_row_write_quads), .row_write_address (a_row_write_address),
    .row_write_buffer (a_row_write_buffer), .lin_count (a_lin_count), .lin_released (a_lin_released),
    .busy (a_in_busy)
  );

  vpu_line_out_frozen a_out (
    .clk, .rst_n, .mimd (a_mimd), .lout_valid (a_lout_valid), .lout_last (a_lout_last), .lout_data (a_lout_data),
    .lout_ready, .lout_base (LOUT_BASE), .lout_beats, .lout_stride (LOUT_STRIDE),
    .send_push (a_send_push), .send_slot (a_send_slot), .send_queue_full (a_send_queue_full),
    .out_request (a_out_request), .out_urgent (a_out_urgent), .grant_out (a_grant_out),
    .row_read_address (a_row_read_address), .row_load (a_row_load), .row_load_buffer (a_row_load_buffer),
    .head_buffer (a_head_buffer), .lane_beat, .lout_count (a_lout_count), .busy (a_out_busy)
  );

  // current versions
  logic        b_head_issue, b_mimd_next, b_quad_op_valid, b_mimd, b_halt_clear;
  logic [63:0] b_quad_op_data;
  logic [15:0] b_lin_count, b_lout_count, b_lin_released;
  logic        b_line_written, b_send_pop, b_in_busy, b_out_busy, b_send_push, b_release_line;
  logic [1:0]  b_lines_sent;
  logic [3:0]  b_send_slot;
  logic        b_in_request, b_in_urgent_next, b_out_request, b_out_urgent_next, b_out_urgent_granted;
  logic        b_grant_in, b_grant_out;
  logic        b_stat_busy, b_stat_trap;
  logic [3:0]  b_stat_halted;
  logic        b_lin_ready, b_beat_write, b_beat_buffer, b_row_write_buffer;
  logic [63:0] b_beat_data;
  logic [1:0]  b_beat_quad;
  logic [3:0]  b_row_write_quads;
  logic [8:0]  b_row_write_address, b_row_read_address;
  logic        b_lout_valid, b_lout_last, b_row_load;
  logic [63:0] b_lout_data;
  logic [1:0]  b_row_load_buffer, b_head_buffer;

  vpu_issue b_issue (
    .clk, .rst_n, .head_valid, .head_op,
    .head_issue (b_head_issue), .mimd_next (b_mimd_next),
    .quad_op_valid (b_quad_op_valid), .quad_op_data (b_quad_op_data), .mimd (b_mimd),
    .quad_halted, .quad_trap, .halt_clear (b_halt_clear),
    .line_written (b_line_written), .lines_sent (b_lines_sent),
    .lin_count (b_lin_count), .lout_count (b_lout_count),
    .line_busy (b_in_busy || b_out_busy), .send_push (b_send_push), .send_slot (b_send_slot),
    .send_pop (b_send_pop), .release_line (b_release_line),
    .in_request (b_in_request), .in_urgent_next (b_in_urgent_next),
    .out_request (b_out_request), .out_urgent_next (b_out_urgent_next), .out_urgent_granted (b_out_urgent_granted),
    .grant_in (b_grant_in), .grant_out (b_grant_out),
    .stat_busy (b_stat_busy), .stat_halted (b_stat_halted), .stat_trap (b_stat_trap)
  );

  vpu_line_in b_in (
    .clk, .rst_n, .lin_valid, .lin_last, .lin_data, .lin_ready (b_lin_ready),
    .mimd_next (b_mimd_next), .lin_base (LIN_BASE), .lin_slots, .lin_stride (LIN_STRIDE),
    .release_line (b_release_line), .in_request (b_in_request), .in_urgent_next (b_in_urgent_next),
    .grant_in (b_grant_in),
    .beat_data (b_beat_data), .beat_write (b_beat_write), .beat_quad (b_beat_quad), .beat_buffer (b_beat_buffer),
    .row_write_quads (b_row_write_quads), .row_write_address (b_row_write_address),
    .row_write_buffer (b_row_write_buffer), .line_written (b_line_written), .lin_released (b_lin_released),
    .busy (b_in_busy)
  );

  vpu_line_out b_out (
    .clk, .rst_n, .mimd (b_mimd), .lout_valid (b_lout_valid), .lout_last (b_lout_last), .lout_data (b_lout_data),
    .lout_ready, .lout_base (LOUT_BASE), .lout_beats, .lout_stride (LOUT_STRIDE),
    .send_push (b_send_push), .send_slot (b_send_slot), .send_pop (b_send_pop),
    .out_request (b_out_request), .out_urgent_next (b_out_urgent_next), .out_urgent_granted (b_out_urgent_granted),
    .grant_out (b_grant_out),
    .row_read_address (b_row_read_address), .row_load (b_row_load), .row_load_buffer (b_row_load_buffer),
    .head_buffer (b_head_buffer), .lane_beat, .lines_sent (b_lines_sent), .busy (b_out_busy)
  );

  // comparison
  logic [511:0] a_seen;
  logic [511:0] b_seen;

  assign a_seen = {a_head_issue, a_mimd_next, a_quad_op_valid, a_quad_op_data, a_mimd, a_halt_clear,
                   a_lin_count, a_lout_count, a_lin_released, a_send_push, a_send_slot, a_release_line,
                   a_grant_in, a_grant_out, a_stat_busy, a_stat_halted, a_stat_trap,
                   a_lin_ready, a_beat_data, a_beat_write, a_beat_quad, a_beat_buffer, a_row_write_quads,
                   a_row_write_address, a_row_write_buffer, a_lout_valid, a_lout_last, a_lout_data,
                   a_row_read_address, a_row_load, a_row_load_buffer, a_head_buffer};
  assign b_seen = {b_head_issue, b_mimd_next, b_quad_op_valid, b_quad_op_data, b_mimd, b_halt_clear,
                   b_lin_count, b_lout_count, b_lin_released, b_send_push, b_send_slot, b_release_line,
                   b_grant_in, b_grant_out, b_stat_busy, b_stat_halted, b_stat_trap,
                   b_lin_ready, b_beat_data, b_beat_write, b_beat_quad, b_beat_buffer, b_row_write_quads,
                   b_row_write_address, b_row_write_buffer, b_lout_valid, b_lout_last, b_lout_data,
                   b_row_read_address, b_row_load, b_row_load_buffer, b_head_buffer};

  // The frozen claim is rebuilt from its inputs, the current one read from the issue stage.
  logic a_claim;
  logic b_claim;

  assign a_claim = (a_in_urgent || a_out_urgent) && a_issue.reserved2 && a_issue.reserved3 && !a_issue.mode_hold;
  assign b_claim = b_issue.claim;

  // random numbers (xorshift64)
  logic [63:0] state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] advance(input logic [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  function automatic int below(input int limit);
    state = advance(state);
    return int'(state[47:16] % 32'(limit));
  endfunction

  // settings of a phase
  int ready_mode = 0;
  int memory_share = 90;
  int beat_share = 100;
  int line_beats = 64;
  int gap_share = 0;

  localparam int LENGTHS [18] = '{1, 2, 3, 4, 5, 7, 8, 13, 16, 17, 31, 32, 50, 53, 54, 55, 58, 64};
  localparam int OUT_LENGTHS [12] = '{0, 1, 3, 4, 5, 8, 13, 16, 17, 54, 58, 64};

  task automatic new_phase();
    ready_mode = below(5);
    memory_share = (below(3) == 0) ? 50 : 95;
    beat_share = (below(4) == 0) ? 80 : 100;
    gap_share = (below(4) == 0) ? 20 : 0;
    line_beats = LENGTHS[below(18)];
    lout_beats <= 11'(OUT_LENGTHS[below(12)]);
    lin_slots <= (below(8) == 0) ? 4'(below(4)) : 4'd15;
  endtask

  function automatic logic [63:0] new_op();
    logic [5:0] opcode;
    logic [63:0] op;
    int pick;
    op = {state[31:0], state[63:32]};
    op[37:32] = '0;
    pick = below(100);
    if (pick < memory_share) begin
      opcode = (below(8) == 0) ? OP_IMEM_WRITE : (below(2) == 0) ? OP_LOAD : OP_STORE;
    end else begin
      pick = below(100);
      if (pick < 25) opcode = 6'(OP_ADD + below(13));
      else if (pick < 30) opcode = OP_MUL;
      else if (pick < 35) opcode = OP_RSHR;
      else if (pick < 55) opcode = OP_SEND_LINE;
      else if (pick < 80) opcode = OP_RELEASE_LINE;
      else if (pick < 87) opcode = OP_WAIT_LINE;
      else if (pick < 94) opcode = OP_WAIT_SENT;
      else if (pick < 95) opcode = OP_START;
      else opcode = OP_NOP;
    end
    op[OPCODE_HI:OPCODE_LO] = opcode;
    if (opcode == OP_WAIT_LINE) op[15:0] = a_lin_count + 16'(below(2));
    if (opcode == OP_WAIT_SENT) op[15:0] = a_lout_count + 16'(below(2));
    return op;
  endfunction

  // tallies
  longint cycles = 0;
  longint claims = 0;
  longint in_claims = 0;
  longint out_claims = 0;
  longint claims_after_grant = 0;
  longint extra_claims = 0;
  longint in_beats = 0;
  longint out_beats = 0;
  int mismatches = 0;
  int stuck = 0;
  int lin_left = 0;
  int halt_wait = 0;
  int reset_left = 2;
  logic diverged = 1'b0;
  logic exact = 1'b1;
  logic granted_out = 1'b0;
  longint limit = 200000;

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= 10) $display("claim-check: MISMATCH at cycle %0d: %s", cycles, what);
  endtask

  always @(posedge clk) begin
    // checks on the values before this edge
    if (rst_n && reset_left == 0) begin
      if (exact || !diverged) begin
        if (a_claim && !b_claim) mismatch("a frozen claim is missing");
        if (a_claim == b_claim && a_seen !== b_seen) mismatch($sformatf("outputs differ, %0h", a_seen ^ b_seen));
      end
      if (exact && b_claim && !a_claim) mismatch("an extra claim with lout_ready high");
      if (!exact && !diverged && b_claim && !a_claim) begin
        extra_claims++;
        diverged = 1'b1;
      end
      if (!diverged) begin
        if (a_claim) begin
          claims++;
          if (a_in_urgent) in_claims++;
          if (a_out_urgent) out_claims++;
          if (a_out_urgent && granted_out) claims_after_grant++;
        end
      end
      if (a_lin_ready && lin_valid) in_beats++;
      if (a_lout_valid && lout_ready) out_beats++;
    end
    granted_out = a_grant_out;
    cycles++;

    // reset: every so often, and after a divergence
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= reset_left > 0 ? 1'b0 : 1'b1;
    end else if (cycles % RESET_EVERY == 0 || diverged) begin
      rst_n <= 1'b0;
      reset_left = 2;
      diverged = 1'b0;
      lin_left = 0;
      head_valid <= 1'b0;
      lin_valid <= 1'b0;
      new_phase();
    end
    if (below(2000) == 0) new_phase();

    // operation head, held until it issues
    // A head held for STUCK_LIMIT cycles is replaced, because a WAIT_LINE or
    // WAIT_SENT may wait for a line that the random traffic never completes.
    if (!head_valid || a_head_issue || stuck > STUCK_LIMIT) begin
      stuck = 0;
      head_valid <= below(100) >= gap_share;
      head_op <= new_op();
    end else begin
      stuck++;
    end

    // input beats, held until taken
    if (!lin_valid || a_lin_ready) begin
      if (lin_left == 0) lin_left = line_beats;
      if (below(100) < beat_share) begin
        lin_valid <= 1'b1;
        lin_last <= lin_left == 1;
        lin_data <= {state[31:0], state[63:32]};
        lin_left--;
      end else begin
        lin_valid <= 1'b0;
      end
    end

    // lout_ready patterns
    case (exact ? 0 : ready_mode)
      0: lout_ready <= 1'b1;
      1: lout_ready <= below(4) != 0;
      2: lout_ready <= below(2) != 0;
      3: lout_ready <= (cycles % 64) < 44;
      default: lout_ready <= below(8) == 0;
    endcase

    // the cores halt some time after START
    if (a_mimd) begin
      if (halt_wait == 0) halt_wait = 1 + below(40);
      halt_wait--;
      quad_halted <= (halt_wait == 0) ? 4'hF : 4'h0;
    end else begin
      halt_wait = 0;
      quad_halted <= 4'h0;
    end
    quad_trap <= 4'(below(16));

    for (int q = 0; q < 4; q++) lane_beat[q] <= {state[15:0], state[63:16]} ^ 64'(q);
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) state = advance(64'(seed) ^ 64'h9E3779B97F4A7C15);
    if ($test$plusargs("free_ready")) exact = 1'b0;
    if ($value$plusargs("cycles=%d", limit)) begin end
    new_phase();
    wait (cycles >= limit);
    $display("claim-check: %0d cycles, %0d claims (%0d for input rows, %0d for output rows, %0d just after a grant), %0d extra claims, %0d input and %0d output beats",
             cycles, claims, in_claims, out_claims, claims_after_grant, extra_claims, in_beats, out_beats);
    if (mismatches == 0 && in_claims > 0 && out_claims > 0 && claims_after_grant > 0) $display("claim-check: PASS");
    else $display("claim-check: FAIL, %0d mismatches", mismatches);
    $finish;
  end

endmodule
