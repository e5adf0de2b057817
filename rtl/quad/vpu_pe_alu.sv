// PE arithmetic unit. The quad controller decodes the operation into one-hot selects at E3,
// so execute starts from registers and every candidate result is formed in parallel and
// picked with an AND-OR. The adder is built twice, with carry-in 0 and 1, so that the result
// forwarded in SIMD mode never waits for the core's carry from the neighbouring PE.
module vpu_pe_alu (
  input  logic        subtract,
  input  logic        select_sum,
  input  logic        select_and,
  input  logic        select_or,
  input  logic        select_xor,
  input  logic        select_min,
  input  logic        select_max,
  input  logic        select_shift,
  input  logic        select_compare,
  input  logic        select_move,
  input  logic        shift_left,
  input  logic        shift_arithmetic,
  input  logic        compare_signed,
  input  logic        compare_unsigned,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic        carry_chain,
  input  logic        carry_in,
  output logic [15:0] result,
  output logic [15:0] chained_result,
  output logic        carry_out,
  output logic        compare
);

  function automatic logic [15:0] reverse(input logic [15:0] value);
    for (int i = 0; i < 16; i++) begin
      reverse[i] = value[15-i];
    end
  endfunction

  // carry-select adder, also the subtractor of the compares
  logic [15:0] addend;
  logic [15:0] sum0;
  logic [15:0] sum1;
  logic        carry0;
  logic        carry1;
  logic        chain_carry;
  logic [15:0] sum;
  logic [15:0] chained_sum;

  assign addend = subtract ? ~operand_b : operand_b;
  assign {carry0, sum0} = {1'b0, operand_a} + {1'b0, addend};
  assign {carry1, sum1} = {1'b0, operand_a} + {1'b0, addend} + 17'd1;
  assign sum = subtract ? sum1 : sum0;
  assign chain_carry = carry_chain ? carry_in : subtract;
  assign chained_sum = chain_carry ? sum1 : sum0;
  assign carry_out = chain_carry ? carry1 : carry0;

  // Compares and min/max always subtract, so they take the carry of the +1 adder. A signed
  // compare is the unsigned one corrected by the two sign bits. They ignore the core's carry
  // chain, because no SIMD operation is in execute while the quad is in MIMD mode.
  logic less_unsigned;
  logic less_signed;
  logic equal;

  assign less_unsigned = ~carry1;
  assign less_signed = less_unsigned ^ operand_a[15] ^ operand_b[15];
  assign equal = operand_a == operand_b;
  assign compare = compare_signed & less_signed
                 | compare_unsigned & less_unsigned
                 | ~compare_signed & ~compare_unsigned & equal;

  // min and max
  logic take_a;
  logic take_b;

  assign take_a = select_min & less_signed | select_max & ~less_signed;
  assign take_b = select_min & ~less_signed | select_max & less_signed | select_move;

  // One right shifter serves all three shifts: a left shift runs on the bit-reversed operand.
  logic [15:0]        shift_source;
  logic signed [16:0] shift_wide;
  logic [15:0]        shifted;
  logic [15:0]        shift_result;

  assign shift_source = shift_left ? reverse(operand_a) : operand_a;
  assign shift_wide = {shift_arithmetic && operand_a[15], shift_source};
  assign shifted = 16'(shift_wide >>> operand_b[3:0]);
  assign shift_result = shift_left ? reverse(shifted) : shifted;

  // result
  logic [15:0] other_result;

  assign other_result = {16{select_and}} & (operand_a & operand_b)
                      | {16{select_or}} & (operand_a | operand_b)
                      | {16{select_xor}} & (operand_a ^ operand_b)
                      | {16{take_a}} & operand_a
                      | {16{take_b}} & operand_b
                      | {16{select_shift}} & shift_result
                      | {15'b0, select_compare & compare};
  assign result = other_result | {16{select_sum}} & sum;
  assign chained_result = other_result | {16{select_sum}} & chained_sum;

endmodule
