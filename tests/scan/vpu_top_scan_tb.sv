// Scan shift through the eight chains of the vpu_top netlist and its quads
`timescale 1ns / 1ps

module vpu_top_scan_tb;

  // chain lengths, traced in the database
  parameter int LENGTH0 = 0;
  parameter int LENGTH1 = 0;
  parameter int LENGTH2 = 0;
  parameter int LENGTH3 = 0;
  parameter int LENGTH4 = 0;
  parameter int LENGTH5 = 0;
  parameter int LENGTH6 = 0;
  parameter int LENGTH7 = 0;
  parameter int SEED = 11;

  localparam real SHIFT_PERIOD = 50.0;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int PATTERN_BITS = 200;

  // Both clocks shift at 50 ns, in phase.
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) begin
    clk = !clk;
    host_clk = !host_clk;
  end

  // The tester holds both reset pins high and every functional input low while shifting.
  vpu_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .host_clk   (host_clk),
    .host_rst_n (1'b1),
    .op_valid   (1'b0),
    .op_data    (64'd0),
    .op_ready   (),
    .lin_valid  (1'b0),
    .lin_last   (1'b0),
    .lin_data   (64'd0),
    .lin_ready  (),
    .lout_valid (),
    .lout_last  (),
    .lout_data  (),
    .lout_ready (1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (16'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .stat_mimd  (),
    .stat_busy  (),
    .stat_halted(),
    .stat_trap  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  logic pattern [CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;
  int failed = 0;
  int seed = SEED;

  // Bit n of a pattern enters at rising edge n. It must be on scan_out after
  // edge n + length - 1, so it is compared at the falling edge after that one.
  initial begin
    length = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3, LENGTH4, LENGTH5, LENGTH6, LENGTH7};
    foreach (length[k]) begin
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("scan: FAIL, chain %0d has no usable length (%0d)", k, length[k]);
        $fatal(1);
      end
      for (int n = 0; n < PATTERN_BITS; n++) begin
        pattern[k][n] = $random(seed);
      end
      compared[k] = 0;
      mismatches[k] = 0;
      if (length[k] > longest) longest = length[k];
    end

    @(negedge clk);
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = cycle < PATTERN_BITS ? pattern[k][cycle] : 1'b0;
      end

      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int bit_index;
        bit_index = cycle - length[k] + 1;
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          compared[k]++;
          if (scan_out[k] !== pattern[k][bit_index]) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("scan: chain %0d bit %0d came out as %b after %0d edges, %b expected",
                       k, bit_index, scan_out[k], cycle - bit_index + 1, pattern[k][bit_index]);
            end
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (compared[k] != PATTERN_BITS || mismatches[k] != 0) begin
        failed++;
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong after %0d shifts", k, mismatches[k], compared[k], length[k]);
      end else begin
        $display("scan: chain %0d passes, %0d bits arrive after exactly %0d shifts", k, compared[k], length[k]);
      end
    end
    if (failed != 0) begin
      $display("scan: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
