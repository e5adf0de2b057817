// 16x16 multiplier for MUL, MULH and MULHU in two pipeline stages.
// Between E3 and E4 the partial products of a 17x17 two's complement product
// (Baugh-Wooley form, kept modulo 2^32) are reduced by a tree of carry-save adders
// to two rows, which are registered at E4. The final carry-propagate add runs
// between E4 and E5 and is taken by the PE's E5 result register.
module vpu_multiplier (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        signed_operands,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [31:0] product
);

  function automatic logic [31:0] carry_save_sum(input logic [31:0] x, input logic [31:0] y,
                                                 input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] carry_save_carry(input logic [31:0] x, input logic [31:0] y,
                                                   input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // partial products
  logic        sign_a;
  logic        sign_b;
  logic [31:0] rows [19];

  assign sign_a = signed_operands && operand_a[15];
  assign sign_b = signed_operands && operand_b[15];

  for (genvar j = 0; j < 16; j++) begin : g_row
    assign rows[j] = 32'(operand_a & {16{operand_b[j]}}) << j;
  end

  // The sign rows are inverted, and their correction constant is 2^17 modulo 2^32.
  assign rows[16] = {~({16{sign_a}} & operand_b), 16'b0};
  assign rows[17] = {~(operand_a & {16{sign_b}}), 16'b0};
  assign rows[18] = 32'h0002_0000;

  // carry-save tree, 19 rows to 2
  logic [31:0] level1 [13];
  logic [31:0] level2 [9];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];
  logic [31:0] level5 [3];
  logic [31:0] tree_sum;
  logic [31:0] tree_carry;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      level1[2*g]   = carry_save_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = carry_save_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[12] = rows[18];

    for (int g = 0; g < 4; g++) begin
      level2[2*g]   = carry_save_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = carry_save_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[8] = level1[12];

    for (int g = 0; g < 3; g++) begin
      level3[2*g]   = carry_save_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = carry_save_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level4[2*g]   = carry_save_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
      level4[2*g+1] = carry_save_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end

    level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
    level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    tree_sum   = carry_save_sum(level5[0], level5[1], level5[2]);
    tree_carry = carry_save_carry(level5[0], level5[1], level5[2]);
  end

  // E4 rows, clocked only when a multiply is in E3
  logic        stage_clock;
  logic [31:0] sum_q;
  logic [31:0] carry_q;

  vpu_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    sum_q   <= tree_sum;
    carry_q <= tree_carry;
  end

  assign product = sum_q + carry_q;

endmodule
