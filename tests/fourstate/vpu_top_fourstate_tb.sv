// Four-state reset check of vpu_top, in which no control output may be X or Z
`timescale 1ns / 1ps

module vpu_top_fourstate_tb;

  localparam real CLK_PERIOD = 12.345;
  localparam real HOST_CLK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 40;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_rst_n = 1'b1;

  logic op_ready;
  logic lin_ready;
  logic lout_valid;
  logic lout_last;
  logic [63:0] lout_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic stat_mimd;
  logic stat_busy;
  logic [3:0] stat_halted;
  logic stat_trap;
  logic [7:0] scan_out;

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(HOST_CLK_PERIOD / 2.0) host_clk = !host_clk;

  // Every input other than the resets and clocks is held at a defined idle value.
  vpu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .op_valid    (1'b0),
    .op_data     (64'd0),
    .op_ready    (op_ready),
    .lin_valid   (1'b0),
    .lin_last    (1'b0),
    .lin_data    (64'd0),
    .lin_ready   (lin_ready),
    .lout_valid  (lout_valid),
    .lout_last   (lout_last),
    .lout_data   (lout_data),
    .lout_ready  (1'b1),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (16'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .stat_mimd   (stat_mimd),
    .stat_busy   (stat_busy),
    .stat_halted (stat_halted),
    .stat_trap   (stat_trap),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // control outputs
  logic checking = 1'b0;
  int errors = 0;
  int samples = 0;

  task automatic check_output(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("fourstate: %s unknown at %0.3f ns (%b)", name, $realtime, value);
      end
    end
  endtask

  task automatic check_all();
    samples++;
    check_output("op_ready", {7'd0, op_ready});
    check_output("lin_ready", {7'd0, lin_ready});
    check_output("lout_valid", {7'd0, lout_valid});
    check_output("lout_last", {7'd0, lout_last});
    check_output("cfg_ack", {7'd0, cfg_ack});
    check_output("stat_mimd", {7'd0, stat_mimd});
    check_output("stat_busy", {7'd0, stat_busy});
    check_output("stat_halted", {4'd0, stat_halted});
    check_output("stat_trap", {7'd0, stat_trap});
    check_output("scan_out", scan_out);
  endtask

  // Sample away from both rising edges.
  always @(negedge clk) begin
    if (checking) check_all();
  end

  always @(negedge host_clk) begin
    if (checking) check_all();
  end

  // reset sequence
  // The pins start high and fall after 1 ns so that the asynchronous resets see a falling edge.
  initial begin
    #1.0;
    rst_n = 1'b0;
    host_rst_n = 1'b0;

    repeat (2) @(posedge host_clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    @(negedge clk);
    rst_n = 1'b1;
    @(negedge host_clk);
    host_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    if (errors == 0) begin
      $display("fourstate: PASS, %0d samples of 10 control outputs, none X or Z", samples);
      $finish;
    end
    $display("fourstate: FAIL, %0d unknown values in %0d samples", errors, samples);
    $fatal(1);
  end

endmodule
