// Directed cases for the line-transfer unit's SRAM claims, selected by +case=NAME
`timescale 1ns / 1ps

module line_claim_tb;

  import vpu_pkg::*;

  localparam int WATCHDOG_CYCLES = 400000;
  localparam int MAX_ERRORS = 20;

  // Input and output slots share rows 0 to 127, so a slot is sent out as it
  // was written. The load stream reads rows 448 to 511.
  localparam int SLOTS = 8;
  localparam int STRIDE = 16;
  localparam logic [31:0] ECALL = 32'h0000_0073;

  // lout_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  logic op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic op_ready;
  logic lin_valid = 1'b0;
  logic lin_last = 1'b0;
  logic [63:0] lin_data = '0;
  logic lin_ready;
  logic lout_valid;
  logic lout_last;
  logic [63:0] lout_data;
  logic lout_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic stat_mimd;
  logic stat_busy;
  logic [3:0] stat_halted;
  logic stat_trap;
  logic [7:0] scan_out;

  vpu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready),
    .lin_valid(lin_valid),
    .lin_last(lin_last),
    .lin_data(lin_data),
    .lin_ready(lin_ready),
    .lout_valid(lout_valid),
    .lout_last(lout_last),
    .lout_data(lout_data),
    .lout_ready(lout_ready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .stat_mimd(stat_mimd),
    .stat_busy(stat_busy),
    .stat_halted(stat_halted),
    .stat_trap(stat_trap),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks, as in the top-level bench
  always #6.1725 clk = ~clk;

  initial begin
    #17.3;
    forever #25.0 host_clk = ~host_clk;
  end

  // error reporting
  string case_name;
  int errors = 0;
  longint cycle = 0;
  logic finished = 1'b0;

  task automatic finish(input string verdict);
    if (!finished) $display("%s", verdict);
    finished = 1'b1;
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (!finished) $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) finish($sformatf("BENCH FAIL: %0d errors in %s", errors, case_name));
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog expired (operations listed %0d, input beats left %0d, output beats left %0d)",
                     op_list.size(), lin_list.size(), lout_expected.size()));
      finish("BENCH FAIL");
    end
  end

  // operation encoding
  function automatic logic [63:0] operation(input logic [5:0] opcode, input logic [3:0] rd, input logic [3:0] rs2,
                                            input logic [1:0] bsel, input logic [31:0] imm);
    logic [63:0] op;
    op = '0;
    op[OPCODE_HI:OPCODE_LO] = opcode;
    op[RD_LO+:4] = rd;
    op[RS2_LO+:4] = rs2;
    op[BSEL_LO+:2] = bsel;
    op[31:0] = imm;
    return op;
  endfunction

  function automatic logic [63:0] control(input logic [5:0] opcode, input int operand);
    return operation(opcode, 4'd0, 4'd0, BSEL_ZERO, 32'(operand));
  endfunction

  function automatic logic [63:0] imem_write(input int word_address, input logic [31:0] word);
    logic [63:0] op;
    op = operation(OP_IMEM_WRITE, 4'd0, 4'd0, 2'd0, word);
    op[40:32] = 9'(word_address);
    return op;
  endfunction

  // Each load of the stream carries its number in imm[31:16], which the
  // array ignores, so a lost or repeated load shows at the issue register.
  function automatic logic [63:0] stream_load(input int number);
    return operation(OP_LOAD, 4'(8 + number % 8), 4'd0, BSEL_ZERO, {16'(number), 7'd0, 9'(448 + number % 64)});
  endfunction

  // operation driver
  logic [63:0] op_list [$];
  logic [63:0] accepted [$];
  logic load_stream = 1'b0;
  int memory_share = 100;
  logic listed_waiting = 1'b0;
  int stream_number = 0;
  longint ops_taken = 0;

  always @(posedge clk) begin
    if (op_valid && op_ready) begin
      accepted.push_back(op_data);
      ops_taken++;
    end
    if (!op_valid || op_ready) begin
      if (op_list.size() > 0) begin
        op_valid <= 1'b1;
        op_data <= op_list.pop_front();
        listed_waiting <= 1'b1;
      end else if (load_stream && (memory_share >= 100 || $urandom_range(99) < memory_share)) begin
        op_valid <= 1'b1;
        op_data <= stream_load(stream_number);
        stream_number++;
        listed_waiting <= 1'b0;
      end else if (load_stream) begin
        op_valid <= 1'b1;
        op_data <= control(OP_NOP, 0);
        listed_waiting <= 1'b0;
      end else begin
        op_valid <= 1'b0;
        listed_waiting <= 1'b0;
      end
    end
  end

  // Every accepted operation must reach the issue register once, in order.
  longint wait_sent_issue [$];

  always @(posedge clk) begin
    if (dut.core_rst_n && dut.head_issue) begin
      if (accepted.size() == 0) begin
        fail($sformatf("operation %016h issued but never accepted", dut.head_op));
      end else begin
        if (dut.head_op !== accepted[0])
          fail($sformatf("operation lost or overwritten: issued %016h, accepted %016h next", dut.head_op, accepted[0]));
        void'(accepted.pop_front());
      end
      if (dut.head_op[OPCODE_HI:OPCODE_LO] == OP_WAIT_SENT) wait_sent_issue.push_back(cycle);
    end
  end

  // claims and grants
  int claims = 0;
  int holds = 0;
  int holds_with_transfer = 0;
  int holds_out_only = 0;
  int both_urgent = 0;
  int shared_claims = 0;
  int grants_in = 0;
  int grants_out = 0;
  int grants_in_unclaimed = 0;
  int rows_waiting_at_start = 0;
  int urgent_at_start = 0;
  logic [1:0] claim_history = '0;
  logic [2:0] out_stalled_history = '0;
  int unused_claims = 0;

  always @(posedge clk) begin
    if (!dut.core_rst_n) begin
      claim_history <= '0;
    end else begin
      if (dut.u_issue.claim) begin
        claims++;
        if ((dut.u_issue.in_need != 2'd0) && (dut.u_issue.out_need != 2'd0)) both_urgent++;
        if (dut.head_valid && dut.u_issue.uses_sram) begin
          holds++;
          if (op_valid && op_ready) holds_with_transfer++;
          if ((dut.u_issue.in_need == 2'd0)) holds_out_only++;
        end
      end
      if (dut.grant_in) begin
        grants_in++;
        if (!claim_history[1]) grants_in_unclaimed++;
      end
      if (dut.grant_out) grants_out++;
      if (dut.u_issue.mode_hold && dut.in_request) rows_waiting_at_start++;
      if (dut.u_issue.mode_hold && (dut.u_issue.in_need != 2'd0)) urgent_at_start++;

      // A claim frees the edge four cycles ahead, which must then be granted.
      // The output counts a buffer whose row can drain as free, so its claim
      // finds no buffer only if every buffer is still held because lout_ready
      // stayed low since then; such a claim is counted, not passed.
      if (claim_history[1] && dut.grant_in && dut.grant_out) shared_claims++;
      if (claim_history[1] && !(dut.grant_in || dut.grant_out)) begin
        if (dut.u_line_out.allocated == 3'(LINE_OUT_ROWS) && (&out_stalled_history))
          unused_claims++;
        else
          fail("a claim two cycles ago held the stream, and its SRAM edge is not granted");
      end
      claim_history <= {claim_history[0], dut.u_issue.claim};
      out_stalled_history <= {out_stalled_history[1:0], lout_valid && !lout_ready};
    end
  end

  // +trace: one line per cycle with the claim state, for reading a failing case
  logic trace_on = 1'b0;
  initial trace_on = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace_on && dut.core_rst_n)
      $display("trace %0d: need in %0d out %0d, reserved %b%b, claim %b, grant in %b out %b, allocated %0d, held %04b, filled %04b, active %b, left %0d, queue %0d, lout %b%b",
               cycle, dut.u_issue.in_need, dut.u_issue.out_need, dut.u_issue.reserved2, dut.u_issue.reserved3,
               dut.u_issue.claim, dut.grant_in, dut.grant_out, dut.u_line_out.allocated, dut.u_line_out.row_held,
               dut.u_line_out.filled, dut.u_line_out.active, dut.u_line_out.beats_left, dut.u_line_out.queue_count,
               lout_valid, lout_ready);
  end

  // SRAM ports and row buffers
  logic [3:0] line_owns;
  logic [3:0] array_uses;

  assign line_owns = {dut.u_lane3.line_owns, dut.u_lane2.line_owns, dut.u_lane1.line_owns, dut.u_lane0.line_owns};

  always_comb begin
    for (int q = 0; q < 4; q++)
      array_uses[q] = dut.mem0_wen[q] || dut.mem0_ren[q] || dut.mem1_wen[q] || dut.mem1_ren[q];
  end

  always @(posedge clk) begin
    if (dut.core_rst_n) begin
      if (|line_owns && dut.mimd) fail($sformatf("line access to the SRAMs in MIMD mode (lanes %04b)", line_owns));
      if (|(line_owns & array_uses))
        fail($sformatf("line access and array access on one SRAM edge (lanes %04b)", line_owns & array_uses));
      for (int s = 0; s < 8; s++)
        if (dut.sram_write_enable[s] && dut.sram_read_enable[s] && dut.sram_write_address[s] == dut.sram_read_address[s])
          fail($sformatf("SRAM %0d written and read at row %0d on one edge", s, dut.sram_write_address[s]));
      if (dut.u_line_out.row_load && dut.u_line_out.filled[dut.u_line_out.row_load_buffer]
          && !(dut.u_line_out.row_drained && dut.u_line_out.head_buffer == dut.u_line_out.row_load_buffer))
        fail($sformatf("output row read into row buffer %0d, which still holds beats", dut.u_line_out.row_load_buffer));
      if (dut.u_line_in.beat_write && dut.u_line_in.pending[dut.u_line_in.beat_buffer])
        fail($sformatf("input beat placed in row buffer %0d before its row was written", dut.u_line_in.beat_buffer));
    end
  end

  // line input driver
  logic [64:0] lin_list [$];
  logic lin_gaps = 1'b0;
  logic [15:0] gap_lfsr = 16'h1D0B;
  logic watch_in = 1'b0;
  logic in_started = 1'b0;
  int in_stalls = 0;
  int in_beats = 0;

  function automatic logic [63:0] beat_value(input int line, input int beat);
    return {8'hA5, 8'(line), 16'(beat), 16'(line * 7 + beat * 13), 16'hC0DE ^ 16'(beat)};
  endfunction

  always @(posedge clk) begin
    if (lin_valid && lin_ready) begin
      in_beats++;
      if (watch_in) in_started = 1'b1;
    end else if (watch_in && in_started && lin_valid) begin
      in_stalls++;
      if (in_stalls <= 5) $display("input stall at cycle %0d", cycle);
    end
    gap_lfsr <= {gap_lfsr[14:0], gap_lfsr[15] ^ gap_lfsr[13] ^ gap_lfsr[12] ^ gap_lfsr[10]};
    if (!lin_valid || lin_ready) begin
      if (lin_list.size() > 0 && !(lin_gaps && gap_lfsr[1:0] == 2'b00)) begin
        {lin_last, lin_data} <= lin_list.pop_front();
        lin_valid <= 1'b1;
      end else begin
        lin_valid <= 1'b0;
        lin_last <= 1'b0;
      end
    end
  end

  // line output checker
  logic [64:0] lout_expected [$];
  int ready_mode = READY_ALWAYS;
  logic [15:0] ready_lfsr = 16'hACE1;
  logic watch_out = 1'b0;
  logic out_started = 1'b0;
  int out_gaps = 0;
  int out_beats = 0;
  longint last_beat_cycle [$];
  logic held_valid = 1'b0;
  logic [64:0] held_beat;

  always @(posedge clk) begin
    if (lout_valid && lout_ready) begin
      if (lout_expected.size() == 0) begin
        fail($sformatf("unexpected lout beat %016h last %b", lout_data, lout_last));
      end else begin
        if ({lout_last, lout_data} !== lout_expected[0])
          fail($sformatf("lout beat %0d: got %016h last %b, expected %016h last %b", out_beats, lout_data, lout_last,
                         lout_expected[0][63:0], lout_expected[0][64]));
        void'(lout_expected.pop_front());
      end
      if (lout_last) last_beat_cycle.push_back(cycle);
      out_beats++;
      if (watch_out) out_started = 1'b1;
    end else if (watch_out && out_started && lout_ready && lout_expected.size() > 0) begin
      out_gaps++;
      if (out_gaps <= 5) $display("output gap at cycle %0d", cycle);
    end

    if (held_valid && dut.core_rst_n && (!lout_valid || {lout_last, lout_data} !== held_beat))
      fail("lout beat changed before lout_ready");
    held_valid <= lout_valid && !lout_ready;
    held_beat <= {lout_last, lout_data};

    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      READY_ALWAYS: lout_ready <= 1'b1;
      READY_NEVER: lout_ready <= 1'b0;
      default: lout_ready <= ready_lfsr[1:0] != 2'b00;
    endcase
  end

  // register port
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge host_clk);
    cfg_addr = address;
    cfg_wdata = data;
    cfg_we = write;
    cfg_req = 1'b1;
    while (!cfg_ack) @(negedge host_clk);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge host_clk);
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== expected) fail($sformatf("register %04h read %08h, expected %08h", address, value, expected));
  endtask

  // lines
  int next_line = 0;
  int slot_line [SLOTS];
  int slot_beats [SLOTS];

  task automatic send_line(input int beats);
    for (int b = 0; b < beats; b++) lin_list.push_back({b == beats - 1, beat_value(next_line, b)});
    slot_line[next_line % SLOTS] = next_line;
    slot_beats[next_line % SLOTS] = beats;
    next_line++;
  endtask

  // SEND_LINE of a slot, with its beats expected (LOUT_BEATS must equal the line's length)
  task automatic send_slot(input int slot);
    op_list.push_back(control(OP_SEND_LINE, slot));
    for (int b = 0; b < slot_beats[slot]; b++)
      lout_expected.push_back({b == slot_beats[slot] - 1, beat_value(slot_line[slot], b)});
  endtask

  task automatic set_slots(input int lout_beats);
    cfg_write(REG_LIN_BASE, 0);
    cfg_write(REG_LIN_STRIDE, STRIDE);
    cfg_write(REG_LIN_SLOTS, SLOTS);
    cfg_write(REG_LOUT_BASE, 0);
    cfg_write(REG_LOUT_STRIDE, STRIDE);
    cfg_write(REG_LOUT_BEATS, lout_beats);
  endtask

  // waits
  task automatic wait_ops();
    while (op_list.size() > 0 || (op_valid && listed_waiting)) @(negedge clk);
  endtask

  // with no load stream: every listed operation has issued
  task automatic wait_issued();
    wait_ops();
    while (accepted.size() > 0) @(negedge clk);
  endtask

  task automatic wait_in();
    while (lin_list.size() > 0 || lin_valid) @(negedge clk);
  endtask

  task automatic wait_out();
    while (lout_expected.size() > 0) @(negedge clk);
  endtask

  task automatic settle();
    load_stream = 1'b0;
    wait_ops();
    wait_in();
    wait_out();
    repeat (40) @(negedge clk);
    if (accepted.size() != 0) fail($sformatf("%0d accepted operations never issued", accepted.size()));
  endtask

  // fill the slots through the line input with no operation stream
  task automatic fill(input int lines, input int beats);
    for (int n = 0; n < lines; n++) send_line(beats);
    op_list.push_back(control(OP_WAIT_LINE, next_line));
    wait_issued();
  endtask

  task automatic start_windows();
    watch_in = 1'b1;
    watch_out = 1'b1;
    in_started = 1'b0;
    out_started = 1'b0;
    in_stalls = 0;
    out_gaps = 0;
  endtask

  task automatic stop_windows();
    watch_in = 1'b0;
    watch_out = 1'b0;
  endtask

  task automatic clear_counts();
    claims = 0;
    holds = 0;
    holds_with_transfer = 0;
    holds_out_only = 0;
    both_urgent = 0;
    shared_claims = 0;
    grants_in = 0;
    grants_out = 0;
    grants_in_unclaimed = 0;
    rows_waiting_at_start = 0;
    urgent_at_start = 0;
  endtask

  task automatic report();
    $display("counts: %0d claims, %0d holds (%0d with an operation transferred, %0d for output alone), %0d with both urgent",
             claims, holds, holds_with_transfer, holds_out_only, both_urgent);
    $display("counts: %0d input and %0d output grants, %0d input grants without a claim, %0d input stalls, %0d output gaps",
             grants_in, grants_out, grants_in_unclaimed, in_stalls, out_gaps);
    $display("counts: %0d claims unused, every output buffer held with lout_ready low", unused_claims);
  endtask

  task automatic require(input logic condition, input string message);
    if (!condition) fail(message);
  endtask

  // DR-25: the head is held by a claim while the next operation is transferred
  task automatic case_op_hold();
    set_slots(64);
    load_stream = 1'b1;
    start_windows();
    for (int n = 0; n < 4; n++) send_line(64);
    wait_in();
    stop_windows();
    report();
    require(holds_with_transfer > 0, "no claim held the head while an operation was transferred");
    require(in_stalls == 0, "input stalled under the load stream");
    op_list.push_back(control(OP_WAIT_LINE, 4));
    for (int s = 0; s < 4; s++) send_slot(s);
    settle();
  endtask

  // DR-26: an output line starts with lout_ready low under the load stream
  task automatic case_out_claim();
    set_slots(64);
    fill(2, 64);
    ready_mode = READY_NEVER;
    load_stream = 1'b1;
    repeat (20) @(negedge clk);
    clear_counts();
    send_slot(0);
    repeat (100) @(negedge clk);
    report();
    require(holds > 0, "no output claim with lout_ready low");
    require(holds <= 3 && grants_out <= 3, "more than three rows claimed or read while no beat could leave");
    ready_mode = READY_RANDOM;
    send_slot(1);
    wait_out();
    settle();
  endtask

  // DR-27: full-rate input lines under the load stream
  task automatic case_in_claim();
    set_slots(64);
    load_stream = 1'b1;
    repeat (20) @(negedge clk);
    clear_counts();
    start_windows();
    for (int n = 0; n < 6; n++) send_line(64);
    wait_in();
    repeat (12) @(negedge clk);
    stop_windows();
    report();
    require(in_stalls == 0, "input stalled under the load stream");
    require(holds > 0 && holds <= grants_in, "more claims held the stream than input rows were written");

    // lines with gaps, where a row behind may not be complete at a grant
    clear_counts();
    lin_gaps = 1'b1;
    for (int n = 0; n < 2; n++) send_line(64);
    wait_in();
    repeat (12) @(negedge clk);
    lin_gaps = 1'b0;
    report();
    require(holds > 0 && holds <= grants_in, "more claims held the stream than input rows were written");
    op_list.push_back(control(OP_WAIT_LINE, 8));
    for (int s = 0; s < 8; s++) send_slot(s);
    settle();
  endtask

  // DR-28: both directions at full rate under the load stream, the output started
  // at a different offset from the input each time
  task automatic case_both_urgent();
    int worst_stalls;
    int worst_gaps;
    worst_stalls = 0;
    worst_gaps = 0;
    set_slots(16);
    fill(4, 16);
    for (int offset = 0; offset < 8; offset++) begin
      load_stream = 1'b1;
      start_windows();
      for (int n = 0; n < 4; n++) send_line(16);
      repeat (offset + 2) @(negedge clk);
      for (int s = 0; s < 4; s++) send_slot((next_line - 8 + s) % SLOTS);
      wait_in();
      wait_out();
      stop_windows();
      if (in_stalls > worst_stalls) worst_stalls = in_stalls;
      if (out_gaps > worst_gaps) worst_gaps = out_gaps;
      load_stream = 1'b0;
      op_list.push_back(control(OP_WAIT_LINE, next_line));
      op_list.push_back(control(OP_WAIT_SENT, next_line - 4));
      for (int s = 0; s < 4; s++) op_list.push_back(control(OP_RELEASE_LINE, 0));
      wait_ops();
    end
    for (int s = 0; s < 4; s++) send_slot((next_line - 4 + s) % SLOTS);
    settle();
    in_stalls = worst_stalls;
    out_gaps = worst_gaps;
    report();
    $display("counts: %0d claimed edges granted to both units", shared_claims);
    require(shared_claims > 0, "no claimed edge carried an input write and an output read");
    require(worst_stalls == 0, "input stalled");
    require(worst_gaps == 0, "output paused");
  endtask

  // DR-29: back-to-back input lines of 17, 18 and 19 beats under the load stream
  task automatic case_short_in();
    int lengths [8] = '{17, 17, 17, 18, 18, 19, 19, 17};
    set_slots(17);
    load_stream = 1'b1;
    repeat (20) @(negedge clk);
    start_windows();
    foreach (lengths[n]) send_line(lengths[n]);
    wait_in();
    stop_windows();
    report();
    require(in_stalls == 0, "input stalled between lines under the load stream");
    load_stream = 1'b0;
    op_list.push_back(control(OP_WAIT_LINE, 8));
    wait_ops();
    for (int beats = 17; beats <= 19; beats++) begin
      cfg_write(REG_LOUT_BEATS, beats);
      foreach (lengths[n])
        if (lengths[n] == beats) send_slot(n);
      wait_ops();
      wait_out();
      repeat (20) @(negedge clk);
    end
    settle();
  endtask

  // DR-30: queued output lines of five beats under the load stream
  task automatic case_short_out();
    set_slots(5);
    fill(8, 5);
    load_stream = 1'b1;
    repeat (20) @(negedge clk);
    clear_counts();
    start_windows();
    for (int s = 0; s < 4; s++) send_slot(s);
    wait_out();
    stop_windows();
    report();
    require(out_gaps == 0, "output paused between queued lines");
    ready_mode = READY_RANDOM;
    for (int s = 4; s < 8; s++) send_slot(s);
    settle();
  endtask

  // DR-31: the last row of a line before an idle line bus
  task automatic case_idle_row();
    longint at_head;
    longint issued;
    set_slots(8);
    load_stream = 1'b1;
    repeat (20) @(negedge clk);
    clear_counts();
    send_line(8);
    repeat (100) @(negedge clk);
    require(dut.lin_count == 16'd0, "case not reached: the last row was written under the load stream");
    op_list.push_back(control(OP_WAIT_LINE, 1));
    while (!(dut.head_valid && dut.head_op[OPCODE_HI:OPCODE_LO] == OP_WAIT_LINE)) @(negedge clk);
    at_head = cycle;
    while (!(dut.head_issue && dut.head_op[OPCODE_HI:OPCODE_LO] == OP_WAIT_LINE) && cycle - at_head < 1000)
      @(negedge clk);
    issued = cycle;
    $display("WAIT_LINE 1 at the head at cycle %0d, issued at cycle %0d", at_head, issued);
    require(issued - at_head <= 16, "WAIT_LINE held more than 16 cycles for a row that only needed a free edge");
    if (issued - at_head >= 1000) finish("BENCH FAIL: WAIT_LINE never issued");
    load_stream = 1'b0;

    // a second line with no operation at all
    send_line(8);
    wait_in();
    repeat (40) @(negedge clk);
    cfg_check(REG_LIN_COUNT, 2);
    report();
    require(grants_in_unclaimed >= 2, "the last rows were not written through free edges");
    send_slot(0);
    send_slot(1);
    settle();
  endtask

  // DR-32: START while input rows wait for the SRAMs
  task automatic case_start_grant();
    set_slots(16);
    op_list.push_back(imem_write(0, ECALL));
    wait_ops();
    clear_counts();
    for (int round = 0; round < 2; round++) begin
      for (int run = 0; run < SLOTS; run++) begin
        send_line(16);
        repeat ((run + round) % 5) op_list.push_back(control(OP_NOP, 0));
        op_list.push_back(control(OP_START, 0));
        wait_ops();
        while (!stat_mimd) @(negedge clk);
        while (stat_mimd) @(negedge clk);
      end
      op_list.push_back(control(OP_WAIT_LINE, next_line));
      for (int s = 0; s < SLOTS; s++) send_slot(s);
      op_list.push_back(control(OP_WAIT_SENT, next_line));
      for (int s = 0; s < SLOTS; s++) op_list.push_back(control(OP_RELEASE_LINE, 0));
      wait_ops();
    end
    report();
    $display("counts: %0d cycles with a row waiting at START or in MIMD mode, %0d of them urgent", rows_waiting_at_start,
             urgent_at_start);
    require(urgent_at_start > 0, "no urgent row waited for the SRAMs across a START");
    settle();
  endtask

  // DR-33: a zero-beat line queued behind a line that is still leaving
  task automatic case_empty_line();
    set_slots(64);
    fill(2, 64);
    op_list.push_back(operation(OP_MOV, 4'd1, 4'd0, BSEL_IMM, 32'h0000_5A5A));
    send_slot(0);
    wait_ops();
    while (out_beats < 8) @(negedge clk);
    cfg_write(REG_LOUT_BEATS, 0);
    op_list.push_back(control(OP_SEND_LINE, 1));
    op_list.push_back(control(OP_WAIT_SENT, 1));
    for (int row = 0; row < 16; row++) op_list.push_back(operation(OP_STORE, 4'd0, 4'd1, BSEL_ZERO, 32'(row)));
    op_list.push_back(control(OP_WAIT_SENT, 2));
    while (out_beats < 52) @(negedge clk);
    ready_mode = READY_NEVER;
    repeat (40) @(negedge clk);
    ready_mode = READY_ALWAYS;
    settle();
    cfg_check(REG_LOUT_COUNT, 2);
    if (wait_sent_issue.size() != 2 || last_beat_cycle.size() != 1) begin
      fail("WAIT_SENT or line ends missing");
    end else begin
      $display("line 0 last beat at cycle %0d, WAIT_SENT 1 issued at cycle %0d", last_beat_cycle[0], wait_sent_issue[0]);
      require(wait_sent_issue[0] > last_beat_cycle[0], "WAIT_SENT 1 passed before line 0 had left");
    end
  endtask

  // DR-34: queued 64-beat output lines under the load stream
  task automatic case_read_path();
    set_slots(64);
    fill(4, 64);
    load_stream = 1'b1;
    repeat (20) @(negedge clk);
    clear_counts();
    start_windows();
    for (int s = 0; s < 4; s++) send_slot(s);
    wait_out();
    stop_windows();
    report();
    require(holds_out_only > 0, "no output claim under the load stream");
    require(out_gaps == 0, "output paused");
    settle();
  endtask

  // Line lengths 1 to 20 beats, each direction on its own and both together,
  // under the load stream: input lines back to back, then queued output lines
  // of the same length. Every length of MIN_RATE_BEATS or more must keep one
  // beat per cycle; shorter ones are reported.
  localparam int MIN_RATE_BEATS = 2;

  task automatic case_lengths();
    int stalls [21];
    int gaps [21];
    for (int beats = 1; beats <= 20; beats++) begin
      set_slots(beats);
      load_stream = 1'b1;
      repeat (20) @(negedge clk);
      start_windows();
      for (int n = 0; n < 8; n++) send_line(beats);
      wait_in();
      stop_windows();
      stalls[beats] = in_stalls;
      load_stream = 1'b0;
      op_list.push_back(control(OP_WAIT_LINE, next_line));
      wait_ops();
      load_stream = 1'b1;
      repeat (20) @(negedge clk);
      start_windows();
      for (int s = 0; s < 4; s++) send_slot((next_line - 8 + s) % SLOTS);
      wait_ops();
      for (int s = 4; s < 8; s++) send_slot((next_line - 8 + s) % SLOTS);
      wait_out();
      stop_windows();
      gaps[beats] = out_gaps;
      load_stream = 1'b0;
      op_list.push_back(control(OP_WAIT_SENT, next_line));
      for (int s = 0; s < 8; s++) op_list.push_back(control(OP_RELEASE_LINE, 0));
      wait_ops();
      $display("lengths: %0d beats: %0d input stalls in %0d beats, %0d output gaps in %0d beats", beats,
               stalls[beats], 8 * beats, gaps[beats], 8 * beats);
      if (beats >= MIN_RATE_BEATS) begin
        require(stalls[beats] == 0, $sformatf("input stalled in lines of %0d beats", beats));
        require(gaps[beats] == 0, $sformatf("output paused in lines of %0d beats", beats));
      end
    end

    // the same lengths with lout_ready random, for the data and the claims
    ready_mode = READY_RANDOM;
    clear_counts();
    unused_claims = 0;
    for (int beats = 1; beats <= 20; beats++) begin
      set_slots(beats);
      load_stream = 1'b1;
      for (int n = 0; n < 8; n++) send_line(beats);
      wait_in();
      load_stream = 1'b0;
      op_list.push_back(control(OP_WAIT_LINE, next_line));
      wait_ops();
      load_stream = 1'b1;
      for (int s = 0; s < 4; s++) send_slot((next_line - 8 + s) % SLOTS);
      wait_ops();
      for (int s = 4; s < 8; s++) send_slot((next_line - 8 + s) % SLOTS);
      wait_out();
      load_stream = 1'b0;
      op_list.push_back(control(OP_WAIT_SENT, next_line));
      for (int s = 0; s < 8; s++) op_list.push_back(control(OP_RELEASE_LINE, 0));
      wait_ops();
    end
    report();
    ready_mode = READY_ALWAYS;
    settle();
  endtask

  // Random phases: line lengths of 1 to 64 beats, one to six lines, an
  // operation stream with a LOAD in 50, 90 or every 100 cycles (NOP otherwise),
  // gaps on the input bus and lout_ready high or random. Every
  // check of the bench runs on every edge, and each beat is compared. With
  // lengths of MIN_RATE_BEATS or more the input must not stall, and with
  // lout_ready high the output must not pause.
  localparam int RANDOM_PHASES = 60;

  task automatic case_random();
    int beats;
    int lines;
    int full_rate_phases;
    full_rate_phases = 0;
    for (int phase = 0; phase < RANDOM_PHASES; phase++) begin
      beats = 1 + $urandom_range(63);
      if ($urandom_range(3) == 0) beats = 1 + $urandom_range(7);
      lines = 1 + $urandom_range(5);
      ready_mode = $urandom_range(1) ? READY_RANDOM : READY_ALWAYS;
      lin_gaps = ($urandom_range(3) == 0);
      case ($urandom_range(2))
        0: memory_share = 50;
        1: memory_share = 90;
        default: memory_share = 100;
      endcase
      set_slots(beats);
      load_stream = 1'b1;
      repeat (1 + $urandom_range(20)) @(negedge clk);
      start_windows();
      for (int n = 0; n < lines; n++) send_line(beats);
      wait_in();
      stop_windows();
      if (beats >= MIN_RATE_BEATS) require(in_stalls == 0, $sformatf("input stalled in phase %0d (%0d beats)", phase, beats));
      load_stream = 1'b0;
      op_list.push_back(control(OP_WAIT_LINE, next_line));
      wait_ops();
      load_stream = 1'b1;
      start_windows();
      for (int s = 0; s < lines; s++) send_slot((next_line - lines + s) % SLOTS);
      wait_ops();
      wait_out();
      stop_windows();
      if (beats >= MIN_RATE_BEATS && ready_mode == READY_ALWAYS) begin
        require(out_gaps == 0, $sformatf("output paused in phase %0d (%0d beats)", phase, beats));
        full_rate_phases++;
      end
      load_stream = 1'b0;
      lin_gaps = 1'b0;
      op_list.push_back(control(OP_WAIT_SENT, next_line));
      for (int s = 0; s < lines; s++) op_list.push_back(control(OP_RELEASE_LINE, 0));
      wait_ops();
      $display("random: phase %0d, %0d lines of %0d beats, lout_ready mode %0d, LOAD share %0d%%, %0d input stalls, %0d output gaps",
               phase, lines, beats, ready_mode, memory_share, in_stalls, out_gaps);
    end
    memory_share = 100;
    ready_mode = READY_ALWAYS;
    report();
    require(full_rate_phases > 0, "no phase with lout_ready high");
    settle();
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) finish("BENCH FAIL: no +case=NAME");
    $display("CASE %s", case_name);

    repeat (6) @(negedge clk);
    host_rst_n = 1'b1;
    repeat (3) @(negedge host_clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (!op_ready) @(negedge clk);

    // the unit drops every beat up to the first lin_last after reset
    lin_list.push_back({1'b1, 64'hD15C_A4D0_D15C_A4D0});
    wait_in();

    case (case_name)
      "op_hold": case_op_hold();
      "out_claim": case_out_claim();
      "in_claim": case_in_claim();
      "both_urgent": case_both_urgent();
      "short_in": case_short_in();
      "short_out": case_short_out();
      "idle_row": case_idle_row();
      "start_grant": case_start_grant();
      "empty_line": case_empty_line();
      "read_path": case_read_path();
      "lengths": case_lengths();
      "random": case_random();
      default: fail($sformatf("unknown case %s", case_name));
    endcase

    $display("finished at cycle %0d", cycle);
    if (errors == 0) finish("BENCH PASS");
    else finish($sformatf("BENCH FAIL: %0d errors in %s", errors, case_name));
  end

endmodule
