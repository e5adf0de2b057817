// Reset crossings of vpu_cfg_port: either reset asserting next to a clk edge
`timescale 1ns / 1ps

module vpu_cfg_port_rdc_tb;
  import vpu_pkg::*;

  localparam real CLK_PERIOD = 12.345;
  localparam real HOST_HALF_PERIOD = 25.0;

  // Each trial asserts a reset NEAR before the edge in copy 0 and NEAR after it in copy 1.
  localparam real NEAR = 0.05;

  // In host reset trials the reset reaches clk_ack SKEW before the rest of the clk side.
  localparam real SKEW = 0.3;

  localparam int EDGES = 32;

  // The clk edges move 0.62 ns against host_clk in every host_clk cycle, so trials that start
  // 0 to PHASES - 1 host_clk cycles apart put the host_clk edges at every point of a clk cycle.
  localparam int PHASES = 20;
  localparam int REPORTS_PER_GROUP = 3;

  localparam int WRITE_LIN_BASE = 0;
  localparam int WRITE_HALT = 1;
  localparam int READ_LIN_COUNT = 2;

  // A write held back by a core reset repeats its access every two clk cycles, 0.31 ns short of
  // half a host_clk cycle. Released 8 to 55 clk edges after the request, it is written at
  // every phase of host_clk.
  localparam int FIRST_RELEASE = 8;
  localparam int RELEASES = 48;

  // new request of a host that resets
  localparam logic [15:0] NEW_ADDRESS = REG_LIN_STRIDE;
  localparam logic [31:0] NEW_DATA = 32'h0AA;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  realtime last_clk_edge = 0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #17.3;
    forever #(HOST_HALF_PERIOD) host_clk = !host_clk;
  end

  always @(posedge clk) last_clk_edge = $realtime;

  // host, shared by both copies
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        new_request [2] = '{1'b0, 1'b0};

  // per copy
  logic        host_rst_n [2];
  logic        clk_host_rst_n [2];
  logic        rst_n [2];
  logic        cfg_ack [2];
  logic [31:0] cfg_rdata [2];
  logic [8:0]  lin_base [2];
  logic [3:0]  lin_slots [2];
  logic [8:0]  lin_stride [2];
  logic [8:0]  lout_base [2];
  logic [10:0] lout_beats [2];
  logic [8:0]  lout_stride [2];
  logic [15:0] ring_circuit [2];
  logic        halt [2];
  logic        halt_clear [2];
  logic [15:0] lin_count [2];
  int          halt_rises [2];

  int trials = 0;
  int failed_trials = 0;
  int group_trials = 0;
  int group_failed = 0;
  bit trial_failed;
  string group_name;
  string trial_name;

  // The first finding of the first few failed trials of each group is printed.
  function automatic void report(input string message);
    if (!trial_failed && group_failed < REPORTS_PER_GROUP) $display("rdc: %s, %s: %s", group_name, trial_name, message);
    trial_failed = 1'b1;
  endfunction

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    vpu_cfg_port dut (
      .host_clk       (host_clk),
      .host_rst_n     (host_rst_n[copy]),
      .clk            (clk),
      .clk_host_rst_n (clk_host_rst_n[copy]),
      .rst_n          (rst_n[copy]),
      .cfg_req        (cfg_req),
      .cfg_we         (cfg_we),
      .cfg_addr       (new_request[copy] ? NEW_ADDRESS : cfg_addr),
      .cfg_wdata      (new_request[copy] ? NEW_DATA : cfg_wdata),
      .cfg_ack        (cfg_ack[copy]),
      .cfg_rdata      (cfg_rdata[copy]),
      .lin_base       (lin_base[copy]),
      .lin_slots      (lin_slots[copy]),
      .lin_stride     (lin_stride[copy]),
      .lout_base      (lout_base[copy]),
      .lout_beats     (lout_beats[copy]),
      .lout_stride    (lout_stride[copy]),
      .ring_circuit   (ring_circuit[copy]),
      .halt           (halt[copy]),
      .halt_clear     (halt_clear[copy]),
      .stat_mimd      (1'b0),
      .stat_busy      (1'b0),
      .stat_halted    (4'd0),
      .stat_trap      (1'b0),
      .lin_count      (lin_count[copy]),
      .lout_count     (16'd0),
      .lin_released   (16'd0),
      .ops_accepted   (32'd0),
      .stall_cycles   (32'd0)
    );

    // A core-domain counter stands in for LIN_COUNT, and every value it held is kept.
    logic [15:0] seen_count [$];

    function automatic bit held(input logic [15:0] value);
      foreach (seen_count[index]) if (seen_count[index] == value) return 1'b1;
      return 1'b0;
    endfunction

    always_ff @(posedge clk or negedge rst_n[copy]) begin
      if (!rst_n[copy]) lin_count[copy] <= '0;
      else lin_count[copy] <= lin_count[copy] + 16'h0101;
    end

    always @(lin_count[copy]) seen_count.push_back(lin_count[copy]);

    // The run ends one cycle after HALT is set, which clears it.
    always_ff @(posedge clk or negedge rst_n[copy]) begin
      if (!rst_n[copy]) halt_clear[copy] <= 1'b0;
      else halt_clear[copy] <= halt[copy] && !halt_clear[copy];
    end

    always @(posedge halt[copy]) halt_rises[copy]++;

    // The register file's write enable may change only at clk edges, whichever reset asserts.
    always @(dut.write)
      if ($realtime != last_clk_edge)
        report($sformatf("copy %0d: write enable changed between clk edges at %0.3f ns", copy, $realtime));

    // The held request may not reload while the clk side runs an access from it.
    always @(dut.held_we, dut.held_addr, dut.held_wdata)
      if (dut.access === 1'b1 && $realtime != last_clk_edge)
        report($sformatf("copy %0d: held request changed during an access at %0.3f ns", copy, $realtime));

    // Every acknowledged LIN_COUNT read returns a value that the counter held.
    logic last_ack = 1'b0;

    always @(posedge host_clk) begin
      if (cfg_ack[copy] && !last_ack && !cfg_we && cfg_addr == REG_LIN_COUNT
          && (cfg_rdata[copy][31:16] != 0 || !held(cfg_rdata[copy][15:0])))
        report($sformatf("copy %0d: LIN_COUNT read %08h, a value the counter never held", copy, cfg_rdata[copy]));
      last_ack <= cfg_ack[copy];
    end
  end

  // Both copies get the same stimulus until a trial's reset.
  task automatic power_up();
    for (int copy = 0; copy < 2; copy++) begin
      host_rst_n[copy] = 1'b0;
      clk_host_rst_n[copy] = 1'b0;
      rst_n[copy] = 1'b0;
      new_request[copy] = 1'b0;
    end
    cfg_req = 1'b0;
    repeat (3) @(negedge host_clk);
    release_host();
    release_core();
    g_copy[0].seen_count.delete();
    g_copy[1].seen_count.delete();
    halt_rises[0] = 0;
    halt_rises[1] = 0;
    repeat (2) @(negedge host_clk);
  endtask

  task automatic post(input logic [15:0] address, input logic write, input logic [31:0] data);
    @(negedge host_clk);
    cfg_addr = address;
    cfg_we = write;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    post(address, 1'b1, data);
    while (!(cfg_ack[0] && cfg_ack[1])) @(negedge host_clk);
    cfg_req = 1'b0;
    while (cfg_ack[0] || cfg_ack[1]) @(negedge host_clk);
  endtask

  task automatic trial(input int scenario, input bit host, input int edge_number, input int phase);
    logic [15:0] address;
    logic [31:0] data;
    trial_name = $sformatf("edge %0d, phase %0d", edge_number, phase);
    trial_failed = 1'b0;
    trials++;
    repeat (phase) @(negedge host_clk);
    power_up();
    host_write(REG_LIN_BASE, 32'h100);

    case (scenario)
      WRITE_LIN_BASE: begin address = REG_LIN_BASE; data = 32'h0FF; end
      WRITE_HALT: begin address = REG_HALT; data = 32'h1; end
      default: begin address = REG_LIN_COUNT; data = '0; end
    endcase
    post(address, scenario != READ_LIN_COUNT, data);

    // the reset NEAR before the edge in copy 0 and NEAR after it in copy 1
    @(posedge clk);
    repeat (edge_number - 1) @(posedge clk);
    #(CLK_PERIOD - NEAR - (host ? SKEW : 0.0));
    fork
      hit(0, host);
      begin
        #(2.0 * NEAR);
        hit(1, host);
      end
    join
    #(NEAR);

    // The flops of the other reset domain must have taken the same value at the edge.
    if (host) begin
      if (lin_base[0] !== lin_base[1]) report($sformatf("lin_base %03h or %03h", lin_base[0], lin_base[1]));
      if (halt[0] !== halt[1]) report($sformatf("HALT %b or %b", halt[0], halt[1]));
      if ({lin_slots[0], lin_stride[0], lout_base[0], lout_beats[0], lout_stride[0], ring_circuit[0]}
          !== {lin_slots[1], lin_stride[1], lout_base[1], lout_beats[1], lout_stride[1], ring_circuit[1]})
        report("set-up registers differ");
    end else begin
      if (g_copy[0].dut.clk_ack !== g_copy[1].dut.clk_ack)
        report($sformatf("clk_ack %b or %b", g_copy[0].dut.clk_ack, g_copy[1].dut.clk_ack));
      if (g_copy[0].dut.clk_rdata !== g_copy[1].dut.clk_rdata)
        report($sformatf("clk_rdata %08h or %08h", g_copy[0].dut.clk_rdata, g_copy[1].dut.clk_rdata));
    end

    // release, and let a pending access finish
    if (host) begin
      repeat (3) @(negedge host_clk);
      release g_copy[0].dut.clk_ack;
      release g_copy[1].dut.clk_ack;
      cfg_req = 1'b0;
      release_host();
    end else begin
      repeat (6) @(negedge clk);
      release_core();
      while (!(cfg_ack[0] && cfg_ack[1])) @(negedge host_clk);
      cfg_req = 1'b0;
    end
    repeat (40) @(negedge clk);

    // whole values only
    for (int copy = 0; copy < 2; copy++) begin
      if (scenario == WRITE_LIN_BASE && host && lin_base[copy] != 9'h100 && lin_base[copy] != 9'h0FF)
        report($sformatf("copy %0d: lin_base %03h was never written", copy, lin_base[copy]));
      if (scenario == WRITE_LIN_BASE && !host && lin_base[copy] != 9'h000 && lin_base[copy] != 9'h0FF)
        report($sformatf("copy %0d: lin_base %03h after the core reset", copy, lin_base[copy]));
      if (scenario == WRITE_HALT && host && halt_rises[copy] > 1)
        report($sformatf("copy %0d: HALT set %0d times by one write", copy, halt_rises[copy]));
    end
    group_trials++;
    if (trial_failed) begin
      failed_trials++;
      group_failed++;
    end
  endtask

  // The reset pin reaches the host side and the clk side together, and the host's own logic
  // changes its write data as it resets while cfg_req stays high.
  task automatic hit(input int copy, input bit host);
    if (host) begin
      if (copy == 0) force g_copy[0].dut.clk_ack = 1'b0;
      else force g_copy[1].dut.clk_ack = 1'b0;
      #(SKEW);
      host_rst_n[copy] = 1'b0;
      clk_host_rst_n[copy] = 1'b0;
      if (copy == 0) cfg_wdata = 32'h0AA;
    end else begin
      rst_n[copy] = 1'b0;
    end
  endtask

  // A write held back by a core reset completes at any phase of host_clk, so a host reset in
  // its access cycle can meet a host_clk edge before the write edge. The host reset asserts
  // NEAR after the access starts in copy 0 and half a clk cycle after it in copy 1.
  task automatic held_write_trial(input int edge_number, input int phase);
    trial_name = $sformatf("edge %0d, phase %0d", edge_number, phase);
    trial_failed = 1'b0;
    trials++;
    repeat (phase) @(negedge host_clk);
    power_up();

    // the write waits in a core reset
    for (int copy = 0; copy < 2; copy++) rst_n[copy] = 1'b0;
    post(REG_LIN_BASE, 1'b1, 32'h0FF);
    repeat (edge_number - 1) @(posedge clk);
    release_core();

    // host reset in the access that completes the write
    #(NEAR);
    if (g_copy[0].dut.access !== 1'b1) begin
      @(posedge clk);
      #(NEAR);
    end
    if (g_copy[0].dut.access !== 1'b1) report("no access after the core reset");
    renew(0);
    #(CLK_PERIOD / 2.0 - NEAR);
    renew(1);

    repeat (3) @(negedge host_clk);
    cfg_req = 1'b0;
    release_host();
    repeat (40) @(negedge clk);

    // the started write completes with the data it was given
    for (int copy = 0; copy < 2; copy++)
      if (lin_base[copy] != 9'h0FF || lin_stride[copy] != 9'h000)
        report($sformatf("copy %0d: lin_base %03h, lin_stride %03h after the write of 0FF to LIN_BASE",
                         copy, lin_base[copy], lin_stride[copy]));
    group_trials++;
    if (trial_failed) begin
      failed_trials++;
      group_failed++;
    end
  endtask

  // The host's logic resets with the port and raises a new request to another register.
  task automatic renew(input int copy);
    host_rst_n[copy] = 1'b0;
    clk_host_rst_n[copy] = 1'b0;
    new_request[copy] = 1'b1;
  endtask

  // Releases come from the reset synchronizers, at their own clock edges.
  task automatic release_host();
    @(posedge host_clk);
    for (int copy = 0; copy < 2; copy++) host_rst_n[copy] <= 1'b1;
    @(posedge clk);
    for (int copy = 0; copy < 2; copy++) clk_host_rst_n[copy] <= 1'b1;
  endtask

  task automatic release_core();
    @(posedge clk);
    for (int copy = 0; copy < 2; copy++) rst_n[copy] <= 1'b1;
  endtask

  initial begin
    for (int scenario = WRITE_LIN_BASE; scenario <= READ_LIN_COUNT; scenario++)
      for (int host = 0; host < 2; host++) begin
        case (scenario)
          WRITE_LIN_BASE: group_name = "LIN_BASE write";
          WRITE_HALT: group_name = "HALT write";
          default: group_name = "LIN_COUNT read";
        endcase
        group_name = {host ? "host reset, " : "core reset, ", group_name};
        group_trials = 0;
        group_failed = 0;
        for (int edge_number = 1; edge_number <= EDGES; edge_number++)
          for (int phase = 0; phase < PHASES; phase++)
            trial(scenario, host[0], edge_number, phase);
        $display("rdc: %s: %0d of %0d trials failed", group_name, group_failed, group_trials);
      end

    group_name = "host reset, LIN_BASE write held by a core reset";
    group_trials = 0;
    group_failed = 0;
    for (int edge_number = FIRST_RELEASE; edge_number < FIRST_RELEASE + RELEASES; edge_number++)
      for (int phase = 0; phase < PHASES; phase++)
        held_write_trial(edge_number, phase);
    $display("rdc: %s: %0d of %0d trials failed", group_name, group_failed, group_trials);

    if (failed_trials == 0) begin
      $display("rdc: PASS, %0d trials", trials);
      $finish;
    end
    $display("rdc: FAIL, %0d of %0d trials", failed_trials, trials);
    $fatal(1);
  end

  initial begin
    #2s;
    $display("rdc: FAIL, watchdog");
    $fatal(1);
  end

endmodule
