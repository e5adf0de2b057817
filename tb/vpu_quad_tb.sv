// Quad-level testbench: random operation streams and MIMD runs at each of the four positions
`timescale 1ns / 1ps

module vpu_quad_tb;
  import vpu_pkg::*;

  localparam int SEGMENT_CYCLES = 1500;
  localparam int HALT_AFTER_CYCLES = 300;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] quad_id = 2'd0;
  logic op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic mem0_wen;
  logic [8:0] mem0_waddr;
  logic [31:0] mem0_wdata;
  logic [3:0] mem0_wmask;
  logic mem0_ren;
  logic [8:0] mem0_raddr;
  logic [31:0] mem0_rdata = '0;
  logic mem1_wen;
  logic [8:0] mem1_waddr;
  logic [31:0] mem1_wdata;
  logic [3:0] mem1_wmask;
  logic mem1_ren;
  logic [8:0] mem1_raddr;
  logic [31:0] mem1_rdata = '0;
  logic [16:0] ring_a_out;
  logic [16:0] ring_b_out;
  logic [16:0] ring_a_in = '0;
  logic [16:0] ring_b_in = '0;
  logic ring_a_in_credit;
  logic ring_b_in_credit;
  logic ctl_mimd = 1'b0;
  logic ctl_halt = 1'b0;
  logic st_halted;
  logic st_trap;
  logic st_busy;
  logic [3:0] scan_out;

  vpu_quad dut (
    .clk(clk),
    .rst_n(rst_n),
    .quad_id(quad_id),
    .op_valid(op_valid),
    .op_data(op_data),
    .mem0_wen(mem0_wen),
    .mem0_waddr(mem0_waddr),
    .mem0_wdata(mem0_wdata),
    .mem0_wmask(mem0_wmask),
    .mem0_ren(mem0_ren),
    .mem0_raddr(mem0_raddr),
    .mem0_rdata(mem0_rdata),
    .mem1_wen(mem1_wen),
    .mem1_waddr(mem1_waddr),
    .mem1_wdata(mem1_wdata),
    .mem1_wmask(mem1_wmask),
    .mem1_ren(mem1_ren),
    .mem1_raddr(mem1_raddr),
    .mem1_rdata(mem1_rdata),
    .ring_a_out(ring_a_out),
    .ring_b_out(ring_b_out),
    .ring_a_in(ring_a_in),
    .ring_b_in(ring_b_in),
    .ring_a_in_credit(ring_a_in_credit),
    .ring_b_in_credit(ring_b_in_credit),
    .ring_a_out_credit(1'b0),
    .ring_b_out_credit(1'b0),
    .ctl_mimd(ctl_mimd),
    .ctl_halt(ctl_halt),
    .ctl_circuit(4'b0000),
    .st_halted(st_halted),
    .st_trap(st_trap),
    .st_busy(st_busy),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  // clock
  real clk_half_ns = 6.1725;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
  end

  always #(clk_half_ns) clk = ~clk;

  // error reporting
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // random numbers, xorshift32 from +seed
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // SIMD operations, mostly memory traffic, with a rare START
  function automatic logic [63:0] simd_operation();
    logic [31:0] pick;
    logic [63:0] operation;
    pick = random_word();
    operation = {random_word(), random_word()};
    case (pick[3:0])
      4'd0, 4'd1, 4'd2, 4'd3: operation[OPCODE_HI:OPCODE_LO] = OP_LOAD;
      4'd4, 4'd5, 4'd6: operation[OPCODE_HI:OPCODE_LO] = OP_STORE;
      4'd7: operation[OPCODE_HI:OPCODE_LO] = OP_IMEM_WRITE;
      4'd8: operation[OPCODE_HI:OPCODE_LO] = pick[4] ? OP_RSHR : OP_RSHL;
      4'd9: operation[OPCODE_HI:OPCODE_LO] = OP_MUL + 6'(pick[5:4] % 3);
      4'd10: operation[OPCODE_HI:OPCODE_LO] = pick[7:4] == 4'd0 ? OP_START : OP_NOP;
      default: operation[OPCODE_HI:OPCODE_LO] = OP_ADD + 6'(pick[7:4] % 14);
    endcase
    return operation;
  endfunction

  // RV32I words for MIMD runs. Loads and stores use x0 as base, so every access falls in
  // the data space of SRAM q.1 and none waits on a ring register.
  function automatic logic [31:0] instruction_word();
    logic [31:0] pick;
    logic [4:0] rd;
    logic [4:0] rs;
    logic [11:0] offset;
    pick = random_word();
    rd = {2'b00, pick[10:8]};
    rs = {2'b00, pick[13:11]};
    offset = {1'b0, pick[24:14]};
    if (pick[5:0] == 6'd0) return 32'h0010_0073;
    if (pick[5:0] < 6'd21)
      return {offset, 5'd0, pick[6] ? 3'b010 : {pick[7], 1'b0, pick[25]}, rd, 7'b0000011};
    if (pick[5:0] < 6'd41)
      return {offset[11:5], rs, 5'd0, pick[6] ? 3'b010 : {2'b00, pick[25]}, offset[4:0], 7'b0100011};
    if (pick[5:0] < 6'd49)
      return {7'd0, rs, rd, {2'b00, pick[25]}, 4'b0100, pick[6], 7'b1100011};
    if (pick[5:0] == 6'd49) return {1'b0, 10'd4, 1'b0, 8'd0, rd, 7'b1101111};
    return {offset, rs, 3'b000, rd, 7'b0010011};
  endfunction

  // stimulus, with ctl_mimd raised after START and lowered once the core has halted
  logic start_sent = 1'b0;
  int mimd_cycles = 0;

  always @(negedge clk) begin
    mem0_rdata <= instruction_word();
    mem1_rdata <= random_word();
    ring_a_in <= {1'b0, 16'(random_word())};
    ring_b_in <= {1'b0, 16'(random_word())};
    op_data <= {random_word(), random_word()};
    op_valid <= 1'b0;

    if (!rst_n) begin
      start_sent <= 1'b0;
      ctl_mimd <= 1'b0;
      ctl_halt <= 1'b0;
      mimd_cycles <= 0;
    end else if (start_sent || ctl_mimd) begin
      start_sent <= 1'b0;
      ctl_mimd <= !(ctl_mimd && st_halted);
      ctl_halt <= ctl_mimd && !st_halted && mimd_cycles >= HALT_AFTER_CYCLES;
      mimd_cycles <= ctl_mimd ? mimd_cycles + 1 : 0;
    end else begin
      logic [63:0] operation;
      operation = simd_operation();
      op_valid <= 3'(random_word()) != 3'd0;
      op_data <= operation;
      if (operation[OPCODE_HI:OPCODE_LO] == OP_START) begin
        op_valid <= 1'b1;
        start_sent <= 1'b1;
      end
    end
  end

  // quad_id is a strap that the quad's timing takes as never switching. The bench moves it
  // only while rst_n is low, and nothing may move it after the release.
  always @(quad_id) begin
    if (rst_n) fail($sformatf("quad_id changed to %0d after reset was released", quad_id));
  end

  // Every SRAM port register loads only together with its enable, so between accesses the
  // address, data and mask pins hold. Checked only where rst_n was high at this edge and the
  // last, because the asynchronous reset clears an enable and leaves its registers alone.
  logic reset_seen = 1'b0;
  logic last_rst_n = 1'b0;
  logic [8:0] last_mem0_waddr;
  logic [31:0] last_mem0_wdata;
  logic [3:0] last_mem0_wmask;
  logic [8:0] last_mem0_raddr;
  logic [8:0] last_mem1_waddr;
  logic [31:0] last_mem1_wdata;
  logic [3:0] last_mem1_wmask;
  logic [8:0] last_mem1_raddr;
  int mem0_reads = 0;
  int mem1_reads = 0;
  int mem1_writes = 0;
  int core_accesses = 0;

  always @(posedge clk) begin
    if (rst_n && last_rst_n && reset_seen) begin
      if (!mem0_wen && {mem0_waddr, mem0_wdata, mem0_wmask} !== {last_mem0_waddr, last_mem0_wdata, last_mem0_wmask})
        fail($sformatf("mem0 write port changed with mem0_wen low (address %0d to %0d)", last_mem0_waddr, mem0_waddr));
      if (!mem0_ren && mem0_raddr !== last_mem0_raddr)
        fail($sformatf("mem0_raddr changed from %0d to %0d with mem0_ren low", last_mem0_raddr, mem0_raddr));
      if (!mem1_wen && {mem1_waddr, mem1_wdata, mem1_wmask} !== {last_mem1_waddr, last_mem1_wdata, last_mem1_wmask})
        fail($sformatf("mem1 write port changed with mem1_wen low (address %0d to %0d)", last_mem1_waddr, mem1_waddr));
      if (!mem1_ren && mem1_raddr !== last_mem1_raddr)
        fail($sformatf("mem1_raddr changed from %0d to %0d with mem1_ren low", last_mem1_raddr, mem1_raddr));
      if (mem0_ren) mem0_reads++;
      if (mem1_ren) mem1_reads++;
      if (mem1_wen) mem1_writes++;
      if (ctl_mimd && (mem1_ren || mem1_wen)) core_accesses++;
    end
    if (!rst_n) reset_seen <= 1'b1;
    last_rst_n <= rst_n;
    last_mem0_waddr <= mem0_waddr;
    last_mem0_wdata <= mem0_wdata;
    last_mem0_wmask <= mem0_wmask;
    last_mem0_raddr <= mem0_raddr;
    last_mem1_waddr <= mem1_waddr;
    last_mem1_wdata <= mem1_wdata;
    last_mem1_wmask <= mem1_wmask;
    last_mem1_raddr <= mem1_raddr;
  end

  // MIMD runs, counted by their rising ctl_mimd
  int mimd_runs = 0;
  logic last_mimd = 1'b0;

  always @(posedge clk) begin
    if (ctl_mimd && !last_mimd) mimd_runs++;
    last_mimd <= ctl_mimd;
  end

  // One segment per quad position, in an order set by +seed, each entered through a core
  // reset that lands wherever the stream happens to be.
  initial begin
    int seed;
    int first;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    first = seed % 4;
    $display("TEST quad seed %0d", seed);

    for (int segment = 0; segment < 4; segment++) begin
      @(negedge clk);
      rst_n = 1'b0;
      quad_id = 2'(first + segment);
      repeat (2 + random_word() % 4) @(negedge clk);
      rst_n = 1'b1;
      repeat (SEGMENT_CYCLES + random_word() % 200) @(negedge clk);
    end

    $display("%0d MIMD runs with %0d core accesses, %0d mem0 reads, %0d mem1 reads, %0d mem1 writes",
             mimd_runs, core_accesses, mem0_reads, mem1_reads, mem1_writes);
    if (mimd_runs < 4 || core_accesses < 100)
      fail($sformatf("stimulus too thin: %0d MIMD runs, %0d core accesses", mimd_runs, core_accesses));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
