// Self-checking top-level testbench, driven by the command lists in tests/cases
`timescale 1ns / 1ps

module vpu_top_tb;

  localparam int MAX_COMMANDS = 2048;
  localparam int MAX_OPS = 16384;
  localparam int MAX_BEATS = 8192;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int MAX_ERRORS = 20;

  // command codes
  localparam logic [31:0] CMD_END = 32'h00;
  localparam logic [31:0] CMD_CFG_WRITE = 32'h01;
  localparam logic [31:0] CMD_CFG_READ = 32'h02;
  localparam logic [31:0] CMD_CFG_READ_EITHER = 32'h03;
  localparam logic [31:0] CMD_CFG_REQUEST = 32'h04;
  localparam logic [31:0] CMD_CFG_ACK = 32'h05;
  localparam logic [31:0] CMD_CFG_DROP = 32'h06;
  localparam logic [31:0] CMD_OPS = 32'h07;
  localparam logic [31:0] CMD_WAIT_OPS = 32'h08;
  localparam logic [31:0] CMD_LIN = 32'h09;
  localparam logic [31:0] CMD_WAIT_LIN = 32'h0A;
  localparam logic [31:0] CMD_WAIT_LIN_BEATS = 32'h0B;
  localparam logic [31:0] CMD_LOUT = 32'h0C;
  localparam logic [31:0] CMD_WAIT_LOUT = 32'h0D;
  localparam logic [31:0] CMD_LOUT_READY = 32'h0E;
  localparam logic [31:0] CMD_WAIT_CYCLES = 32'h0F;
  localparam logic [31:0] CMD_WAIT_QUIET = 32'h10;
  localparam logic [31:0] CMD_WAIT_STATUS = 32'h11;
  localparam logic [31:0] CMD_CHECK_STATUS = 32'h12;
  localparam logic [31:0] CMD_RESET_ASSERT = 32'h13;
  localparam logic [31:0] CMD_RESET_RELEASE = 32'h14;
  localparam logic [31:0] CMD_HOST_RESET = 32'h15;
  localparam logic [31:0] CMD_CHECK_COUNTERS = 32'h16;
  localparam logic [31:0] CMD_WINDOW_REPORT = 32'h17;
  localparam logic [31:0] CMD_CHECK_HELD_ACK = 32'h18;
  localparam logic [31:0] CMD_LABEL = 32'h19;
  localparam logic [31:0] CMD_CHECK_PENDING = 32'h1A;
  localparam logic [31:0] CMD_KEEP_HALTS = 32'h1B;
  localparam logic [31:0] CMD_CHECK_HALTS = 32'h1C;
  localparam logic [31:0] CMD_WATCH_LIN = 32'h1D;
  localparam logic [31:0] CMD_HOST_PULSE = 32'h1E;

  // lout_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_NEVER = 2;
  localparam int READY_HALF = 3;
  localparam int READY_BURSTS = 4;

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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_half_ns = 6.1725;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
  end

  always #(clk_half_ns) clk = ~clk;

  // host_clk starts 17.3 ns late so its edges never line up with clk
  initial begin
    #17.3;
    forever #25.0 host_clk = ~host_clk;
  end

  // stimulus and expected results
  logic [127:0] commands [MAX_COMMANDS];
  logic [79:0] ops [MAX_OPS];
  logic [71:0] lin_beats [MAX_BEATS];
  logic [64:0] lout_beats [MAX_BEATS];
  string test_name;

  // error reporting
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
    if (!finished) $display("BENCH ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= MAX_ERRORS) finish($sformatf("BENCH FAIL: %0d errors in %s", errors, test_name));
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog expired after %0d cycles (operations %0d of %0d, input beats %0d of %0d, output beats %0d of %0d)",
                     cycle, op_index, op_target, lin_index, lin_target, lout_index, lout_target));
      finish("BENCH FAIL");
    end
  end

  // reset tracking
  int edges_since_release = 0;

  always @(posedge clk) begin
    if (!rst_n) edges_since_release <= 0;
    else if (edges_since_release < 1000) edges_since_release <= edges_since_release + 1;
  end

  // rst_n is low from time 0, so a simulator applies the asynchronous resets
  // at the first clock edge, not before it: registers keep their power-up
  // values until then (netlists under random initial values showed it). The
  // check starts at the second edge of the power-up reset, and at the first
  // edge of every later one.
  always @(posedge clk) begin
    if (!rst_n && cycle > 0 && (op_ready || lin_ready || lout_valid))
      fail($sformatf("ready or valid high in core reset (op_ready %b lin_ready %b lout_valid %b)",
                     op_ready, lin_ready, lout_valid));
  end

  // scan pins in functional operation
  // Every run is functional, so scan_mode is low and scan_en must stay low with it, because
  // func-mode timing does not cover a scan flop taking its SCD input. scan_in carries a
  // pseudo-random pattern rather than zeros, so a netlist whose scan flops took SCD here
  // would stop matching the model.
  logic [7:0] scan_pattern = 8'hB5;

  always @(posedge clk) begin
    if (scan_en && !scan_mode) fail("scan_en high while scan_mode is low");
    if (!scan_mode) begin
      scan_pattern <= {scan_pattern[6:0], scan_pattern[7] ^ scan_pattern[5] ^ scan_pattern[4] ^ scan_pattern[3]};
      scan_in <= scan_pattern;
    end
  end

  // operation driver and measurement window
  int op_index = 0;
  int op_target = 0;
  int op_floor = 0;
  int op_gap = 0;
  int op_gap_index = -1;
  int ops_accepted = 0;
  int stall_cycles = 0;
  int next_op;
  logic op_taken;
  logic window_open = 1'b0;
  logic window_done = 1'b0;
  int window_cycles = 0;
  int window_ops = 0;
  int window_in_beats = 0;
  int window_out_beats = 0;

  always @(posedge clk) begin
    op_taken = op_valid && op_ready;

    if (window_open) begin
      window_cycles++;
      if (!op_valid) fail("op_valid dropped inside the measurement window");
      if (op_taken) window_ops++;
      if (!op_taken && $test$plusargs("trace_stalls"))
        $display("stall at operation %0d (%016h)", op_index, ops[op_index][63:0]);
      if (lin_valid && lin_ready) window_in_beats++;
      if (lout_valid && lout_ready) window_out_beats++;
      if (op_taken && ops[op_index][65]) begin
        window_open = 1'b0;
        window_done = 1'b1;
      end
    end else if (op_taken && ops[op_index][64] && !window_done) begin
      window_open = 1'b1;
      window_cycles = 0;
      window_ops = 0;
      window_in_beats = 0;
      window_out_beats = 0;
    end

    next_op = op_index;
    if (op_taken) begin
      next_op = op_index + 1;
      if (rst_n && edges_since_release >= 3) ops_accepted++;
    end
    if (op_valid && !op_ready && rst_n && edges_since_release >= 2) stall_cycles++;
    if (!rst_n) begin
      ops_accepted = 0;
      stall_cycles = 0;
      window_open = 1'b0;
    end
    if (next_op < op_floor) next_op = op_floor;
    if (next_op != op_gap_index && next_op < op_target) begin
      op_gap_index = next_op;
      op_gap = int'(ops[next_op][79:72]);
    end
    op_index = next_op;
    if (op_index < op_target && op_gap == 0) begin
      op_valid <= 1'b1;
      op_data <= ops[op_index][63:0];
    end else begin
      op_valid <= 1'b0;
      if (op_index < op_target) op_gap--;
    end
  end

  // line input driver
  int lin_index = 0;
  int lin_target = 0;
  int lin_gap = 0;
  int lin_gap_index = -1;
  int next_beat;

  always @(posedge clk) begin
    next_beat = lin_index;
    if (lin_valid && lin_ready) next_beat = lin_index + 1;
    if (next_beat != lin_gap_index && next_beat < lin_target) begin
      lin_gap_index = next_beat;
      lin_gap = int'(lin_beats[next_beat][71:65]);
    end
    lin_index = next_beat;
    if (lin_index < lin_target && lin_gap == 0) begin
      lin_valid <= 1'b1;
      lin_last <= lin_beats[lin_index][64];
      lin_data <= lin_beats[lin_index][63:0];
    end else begin
      lin_valid <= 1'b0;
      lin_last <= 1'b0;
      if (lin_index < lin_target) lin_gap--;
    end
  end

  // cycles in which an offered input beat was not taken, while watched
  logic lin_watched = 1'b0;
  int lin_waits = 0;

  always @(posedge clk) begin
    if (lin_watched && rst_n && lin_valid && !lin_ready) lin_waits++;
  end

  // line output checker
  int lout_index = 0;
  int lout_target = 0;
  int lout_floor = 0;
  int ready_mode = READY_ALWAYS;
  logic [15:0] ready_lfsr = 16'hACE1;
  logic held_valid = 1'b0;
  logic held_last;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (lout_valid && lout_ready) begin
      if (lout_index >= lout_target)
        fail($sformatf("unexpected lout beat %016h last %b", lout_data, lout_last));
      else if ({lout_last, lout_data} !== lout_beats[lout_index])
        fail($sformatf("lout beat %0d: got %016h last %b, expected %016h last %b", lout_index,
                       lout_data, lout_last, lout_beats[lout_index][63:0], lout_beats[lout_index][64]));
      lout_index = lout_index + 1;
    end
    if (lout_index < lout_floor) lout_index = lout_floor;

    // a beat offered and not taken must stay as it is
    if (held_valid && rst_n && (!lout_valid || lout_last !== held_last || lout_data !== held_data))
      fail($sformatf("lout beat changed before lout_ready (was %016h, now valid %b data %016h)",
                     held_data, lout_valid, lout_data));
    held_valid <= lout_valid && !lout_ready && rst_n;
    held_last <= lout_last;
    held_data <= lout_data;

    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      READY_ALWAYS: lout_ready <= 1'b1;
      READY_MOSTLY: lout_ready <= ready_lfsr[1:0] != 2'b00;
      READY_NEVER: lout_ready <= 1'b0;
      READY_HALF: lout_ready <= ready_lfsr[0];
      default: lout_ready <= cycle[5:0] < 6'd44;
    endcase
  end

  // mode and status rules
  logic last_mimd = 1'b0;
  logic last_lout_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n && stat_mimd && last_mimd) begin
      if (op_valid && op_ready) fail("operation accepted in MIMD mode");
      if (lin_valid && lin_ready) fail("input beat accepted in MIMD mode");
      if (lout_valid && !last_lout_valid) fail("new output beat in MIMD mode");
    end
    if (rst_n && edges_since_release < 3) begin
      if (op_valid && op_ready) fail("operation accepted before the fourth edge after core reset");
      if (lin_valid && lin_ready) fail("input beat accepted before the fourth edge after core reset");
    end
    last_mimd <= stat_mimd && rst_n;
    last_lout_valid <= lout_valid;
  end

  // halt cycle of each core, counted from the rise of stat_mimd, for the link timing checks
  longint mimd_start = 0;
  int halt_cycle [4] = '{-1, -1, -1, -1};
  int kept_halts [8][4];
  logic mimd_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && stat_mimd && !mimd_seen) begin
      mimd_start = cycle;
      halt_cycle = '{-1, -1, -1, -1};
    end
    for (int q = 0; q < 4; q++)
      if (rst_n && (stat_mimd || mimd_seen) && stat_halted[q] && halt_cycle[q] < 0)
        halt_cycle[q] = int'(cycle - mimd_start);
    mimd_seen = stat_mimd && rst_n;
  end

  // register port host
  int host_request = 0;
  int host_acked = 0;
  int host_served = 0;
  logic host_hold = 1'b0;
  logic host_release = 1'b0;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic host_we;
  logic [31:0] host_rdata;
  int host_state = 0;
  int host_reset_edges = 0;
  logic last_req = 1'b0;
  logic last_ack = 1'b0;
  logic [31:0] last_rdata;

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      // the host abandons its access with its own reset
      host_state = 0;
      host_acked = host_request;
      host_served = host_request;
      cfg_req <= 1'b0;
      if (host_reset_edges < 1000) host_reset_edges++;
      if (host_reset_edges > 2 && cfg_ack) fail("cfg_ack high during host reset");
    end else begin
      host_reset_edges = 0;

      // four-phase rules
      if (cfg_ack && !last_ack && !last_req) fail("cfg_ack rose without a request");
      if (last_ack && last_req && cfg_req && !cfg_ack) fail("cfg_ack fell while the request was held");
      if (last_ack && cfg_ack && last_req && cfg_req && !cfg_we && cfg_rdata !== last_rdata)
        fail($sformatf("cfg_rdata changed under cfg_ack (%08h to %08h)", last_rdata, cfg_rdata));

      case (host_state)
        0: if (host_served != host_request) begin
          cfg_addr <= host_addr;
          cfg_we <= host_we;
          cfg_wdata <= host_wdata;
          cfg_req <= 1'b1;
          host_state = 1;
        end
        1: if (cfg_ack) begin
          host_rdata = cfg_rdata;
          host_acked = host_request;
          host_state = 2;
        end
        2: if (!host_hold || host_release) begin
          cfg_req <= 1'b0;
          host_state = 3;
        end
        default: if (!cfg_ack) begin
          host_served = host_request;
          host_state = 0;
        end
      endcase
    end
    last_req <= cfg_req && host_rst_n;
    last_ack <= cfg_ack && host_rst_n;
    last_rdata <= cfg_rdata;
  end

  task automatic host_post(input logic [15:0] address, input logic [31:0] data, input logic write,
                           input logic hold);
    host_addr = address;
    host_wdata = data;
    host_we = write;
    host_hold = hold;
    host_release = 1'b0;
    host_request++;
  endtask

  task automatic host_wait_ack();
    while (host_acked != host_request) @(negedge clk);
  endtask

  task automatic host_finish();
    host_release = 1'b1;
    while (host_served != host_request) @(negedge clk);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    if ((host_rdata & mask) !== (expected & mask))
      fail($sformatf("register %04h read %08h, expected %08h (mask %08h)", address, host_rdata,
                     expected, mask));
  endtask

  // core reset release, with the port timing after it
  task automatic release_core_reset(input int held_cycles);
    repeat (held_cycles) @(negedge clk);
    rst_n = 1'b1;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(negedge clk);
      if (lout_valid) fail($sformatf("lout_valid high at edge %0d after core reset", edge_number));
      if (edge_number < 3 && (op_ready || lin_ready))
        fail($sformatf("op_ready %b lin_ready %b at edge %0d after core reset", op_ready, lin_ready,
                       edge_number));
      if (edge_number == 3 && !(op_ready && lin_ready))
        fail($sformatf("op_ready %b lin_ready %b at the third edge after core reset", op_ready, lin_ready));
    end
  endtask

  // A host reset pulse between two host_clk edges: it falls delay_ps after the given host_clk
  // edge, counted from the edge at which the port takes the posted request (edge 0), and lasts
  // width_ps. The host's own logic resets with it and abandons the request. cfg_ack rises at
  // edge 4, or at edge 3 in a narrow phase of clk, so a pulse after edge 2 must find it low;
  // one after edge 3 may find it high. A pulse that spans a host_clk edge fails the command.
  int host_edges = 0;

  always @(posedge host_clk) host_edges++;

  task automatic host_pulse(input int after_edge, input int delay_ps, input int width_ps);
    int first_edge;
    logic acknowledged;
    while (!cfg_req) @(negedge host_clk);
    @(posedge host_clk);
    repeat (after_edge) @(posedge host_clk);
    #(delay_ps / 1000.0);
    if (cfg_ack && after_edge < 3)
      fail($sformatf("cfg_ack high before the host reset pulse %0d ps after edge %0d", delay_ps, after_edge));
    acknowledged = cfg_ack;
    first_edge = host_edges;
    host_rst_n = 1'b0;
    cfg_req = 1'b0;
    host_state = 0;
    host_acked = host_request;
    host_served = host_request;
    #(width_ps / 1000.0);
    host_rst_n = 1'b1;
    if (host_edges != first_edge) fail($sformatf("host reset pulse of %0d ps spans a host_clk edge", width_ps));
    $display("host reset pulse %0d ps after edge %0d, %0d ps wide, at %0t, cfg_ack %s", delay_ps, after_edge, width_ps,
             $time, acknowledged ? "high" : "low");
    repeat (3) @(posedge host_clk);
    @(negedge host_clk);
  endtask

  task automatic host_reset(input int held_edges);
    @(negedge host_clk);
    host_rst_n = 1'b0;
    repeat (held_edges) @(negedge host_clk);
    host_rst_n = 1'b1;
    @(posedge host_clk);
    @(negedge host_clk);
  endtask

  function automatic logic [6:0] status_pins();
    return {stat_trap, stat_halted, stat_busy, stat_mimd};
  endfunction

  // Review findings by run
  //   simd_arith   DR-1
  //   line_mem     DR-7, DR-16
  //   ring         DR-2, DR-3
  //   mimd         DR-5, DR-18
  //   mode_switch  DR-9, DR-15
  //   reset_core   DR-6, DR-8
  //   reset_host   DR-6, and host resets shorter than a host_clk cycle after a write
  //   workload     DR-4

  // command interpreter
  initial begin
    int count;
    int quiet;
    logic [31:0] code, a, b, c;
    real ops_per_cycle, in_rate, out_rate;

    if (!$value$plusargs("test=%s", test_name)) finish("BENCH FAIL: no +test=NAME");
    for (int i = 0; i < MAX_COMMANDS; i++) commands[i] = '0;
    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, commands);
    $readmemh({"tests/cases/", test_name, ".op.hex"}, ops);
    $readmemh({"tests/cases/", test_name, ".lin.hex"}, lin_beats);
    $readmemh({"tests/cases/", test_name, ".lout.hex"}, lout_beats);
    $display("TEST %s", test_name);

    // power-up: host side first, then the core with its port timing
    repeat (6) @(negedge clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    repeat (3) @(negedge host_clk);
    @(negedge clk);
    release_core_reset(2);

    for (int index = 0; index < MAX_COMMANDS && !finished; index++) begin
      {code, a, b, c} = commands[index];
      case (code)
        CMD_END: begin
          repeat (64) @(negedge clk);
          if (op_index != op_target) fail($sformatf("%0d operations never accepted", op_target - op_index));
          if (lin_index != lin_target) fail($sformatf("%0d input beats never accepted", lin_target - lin_index));
          if (lout_index != lout_target) fail($sformatf("%0d output beats never sent", lout_target - lout_index));
          if (errors == 0) finish("BENCH PASS");
          else finish($sformatf("BENCH FAIL: %0d errors in %s", errors, test_name));
        end

        CMD_LABEL: $display("step %0d at cycle %0d", a, cycle);

        CMD_CFG_WRITE: begin
          host_post(a[15:0], b, 1'b1, 1'b0);
          host_finish();
        end

        CMD_CFG_READ: begin
          host_post(a[15:0], '0, 1'b0, 1'b0);
          host_finish();
          check_read(a[15:0], b, c);
        end

        CMD_CFG_READ_EITHER: begin
          host_post(a[15:0], '0, 1'b0, 1'b0);
          host_finish();
          if (host_rdata !== b && host_rdata !== c)
            fail($sformatf("register %04h read %08h, expected %08h or %08h", a[15:0], host_rdata, b, c));
        end

        CMD_CFG_REQUEST: host_post(a[15:0], b, c[0], 1'b1);

        CMD_CFG_ACK: begin
          host_wait_ack();
          if (!host_we) check_read(host_addr, b, c);
        end

        CMD_CFG_DROP: host_finish();

        CMD_CHECK_HELD_ACK: begin
          if (!cfg_ack || !cfg_req) fail("acknowledged access lost its cfg_ack");
          else if (cfg_rdata !== b)
            fail($sformatf("held cfg_rdata %08h, expected %08h", cfg_rdata, b));
        end

        CMD_CHECK_PENDING:
          if (cfg_ack || !cfg_req) fail($sformatf("access not pending (cfg_req %b cfg_ack %b)", cfg_req, cfg_ack));

        CMD_KEEP_HALTS: begin
          kept_halts[a[2:0]] = halt_cycle;
          $display("run %0d: cores halted %0d %0d %0d %0d cycles after stat_mimd rose", a[2:0], halt_cycle[0], halt_cycle[1],
                   halt_cycle[2], halt_cycle[3]);
        end

        // Cores in mask b of record a must halt c[23:16] cycles after core c[15:8] of record c[7:0].
        CMD_CHECK_HALTS:
          for (int q = 0; q < 4; q++)
            if (b[q] && (kept_halts[c[2:0]][c[9:8]] < 0
                         || kept_halts[a[2:0]][q] != kept_halts[c[2:0]][c[9:8]] + int'(c[23:16])))
              fail($sformatf("core %0d halted %0d cycles into run %0d, expected %0d (core %0d of run %0d, plus %0d)",
                             q, kept_halts[a[2:0]][q], a[2:0], kept_halts[c[2:0]][c[9:8]] + int'(c[23:16]),
                             c[9:8], c[2:0], c[23:16]));

        // With a = 1 the count of input waits starts; with a = 0 it stops,
        // and more than b waits fail.
        CMD_WATCH_LIN:
          if (a[0]) begin
            lin_waits = 0;
            lin_watched = 1'b1;
          end else begin
            lin_watched = 1'b0;
            $display("lin_ready low in %0d cycles with a beat offered", lin_waits);
            if (lin_waits > int'(b)) fail($sformatf("lin_ready low in %0d cycles with a beat offered, %0d allowed",
                                                    lin_waits, b));
          end

        CMD_OPS: op_target += a;
        CMD_WAIT_OPS: while (op_index < op_target || op_valid) @(negedge clk);
        CMD_LIN: lin_target += a;
        CMD_WAIT_LIN: while (lin_index < lin_target || lin_valid) @(negedge clk);
        CMD_WAIT_LIN_BEATS: begin
          if (lin_index > a) fail($sformatf("input beat %0d already taken before the wait", a));
          while (lin_index < a) @(negedge clk);
        end
        CMD_LOUT: lout_target += a;
        CMD_WAIT_LOUT: while (lout_index < lout_target) @(negedge clk);
        CMD_LOUT_READY: ready_mode = a;
        CMD_WAIT_CYCLES: repeat (a) @(negedge clk);

        CMD_WAIT_QUIET: begin
          quiet = 0;
          while (quiet < 16) begin
            @(negedge clk);
            quiet = stat_busy ? 0 : quiet + 1;
          end
        end

        CMD_WAIT_STATUS: while ((status_pins() & b[6:0]) !== (a[6:0] & b[6:0])) @(negedge clk);

        CMD_CHECK_STATUS:
          if ((status_pins() & b[6:0]) !== (a[6:0] & b[6:0]))
            fail($sformatf("status pins %07b, expected %07b under mask %07b", status_pins(), a[6:0], b[6:0]));

        CMD_RESET_ASSERT: begin
          rst_n = 1'b0;
          op_floor = op_target;
          lout_floor = lout_target;
        end

        CMD_RESET_RELEASE: release_core_reset(a);
        CMD_HOST_RESET: host_reset(a);
        CMD_HOST_PULSE: host_pulse(a, b, c);

        CMD_CHECK_COUNTERS: begin
          count = ops_accepted;
          quiet = stall_cycles;
          host_post(16'h0050, '0, 1'b0, 1'b0);
          host_finish();
          check_read(16'h0050, count, '1);
          host_post(16'h0054, '0, 1'b0, 1'b0);
          host_finish();
          check_read(16'h0054, quiet, '1);
        end

        CMD_WINDOW_REPORT: begin
          if (!window_done) fail("measurement window never closed");
          else begin
            ops_per_cycle = 16.0 * window_ops / window_cycles;
            in_rate = 1.0 * window_in_beats / window_cycles;
            out_rate = 1.0 * window_out_beats / window_cycles;
            $display("window: %0d cycles, %0d operations, %0d input beats, %0d output beats", window_cycles,
                     window_ops, window_in_beats, window_out_beats);
            if (window_cycles < 1000) fail("measurement window shorter than 1000 cycles");
            if (a[0]) begin
              $display("FIGURE ops_per_cycle %0.3f", ops_per_cycle);
              $display("FIGURE line_beats_per_cycle %0.3f", in_rate + out_rate);
            end
            // Limits are in thousandths of a beat per cycle and compared in integers, so 1000
            // means not one cycle of the window without a beat.
            if (longint'(window_in_beats) * 1000 < longint'(b) * window_cycles)
              fail($sformatf("input beats per cycle %0.3f below %0.3f (%0d beats in %0d cycles)", in_rate,
                             real'(b) / 1000.0, window_in_beats, window_cycles));
            if (longint'(window_out_beats) * 1000 < longint'(c) * window_cycles)
              fail($sformatf("output beats per cycle %0.3f below %0.3f (%0d beats in %0d cycles)", out_rate,
                             real'(c) / 1000.0, window_out_beats, window_cycles));
          end
        end

        default: fail($sformatf("unknown command %0h", code));
      endcase
    end
    if (!finished) begin
      fail("command list has no end");
      finish("BENCH FAIL");
    end
  end

endmodule
