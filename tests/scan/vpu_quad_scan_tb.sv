// Scan shift through the four chains of the vpu_quad netlist
`timescale 1ns / 1ps

module vpu_quad_scan_tb;

  // chain lengths, traced in the database
  parameter int LENGTH0 = 0;
  parameter int LENGTH1 = 0;
  parameter int LENGTH2 = 0;
  parameter int LENGTH3 = 0;
  parameter int SEED = 7;

  localparam real SHIFT_PERIOD = 50.0;
  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 200;

  logic clk = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) clk = !clk;

  // The tester holds the reset pin high and every functional input low while shifting.
  vpu_quad dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .quad_id           (2'd0),
    .op_valid          (1'b0),
    .op_data           (64'd0),
    .mem0_wen          (),
    .mem0_waddr        (),
    .mem0_wdata        (),
    .mem0_wmask        (),
    .mem0_ren          (),
    .mem0_raddr        (),
    .mem0_rdata        (32'd0),
    .mem1_wen          (),
    .mem1_waddr        (),
    .mem1_wdata        (),
    .mem1_wmask        (),
    .mem1_ren          (),
    .mem1_raddr        (),
    .mem1_rdata        (32'd0),
    .ring_a_out        (),
    .ring_b_out        (),
    .ring_a_in         (17'd0),
    .ring_b_in         (17'd0),
    .ring_a_in_credit  (),
    .ring_b_in_credit  (),
    .ring_a_out_credit (1'b0),
    .ring_b_out_credit (1'b0),
    .ctl_mimd          (1'b0),
    .ctl_halt          (1'b0),
    .ctl_circuit       (4'd0),
    .st_halted         (),
    .st_trap           (),
    .st_busy           (),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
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
    length = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3};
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
