// PE arithmetic unit
module vpu_pe_alu
  import vpu_pkg::*;
(
  input  logic [5:0]  opcode,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic        carry_chain,
  input  logic        carry_in,
  output logic [15:0] result,
  output logic        carry_out,
  output logic        compare
);

  function automatic logic [15:0] reverse(input logic [15:0] value);
    for (int i = 0; i < 16; i++) begin
      reverse[i] = value[15-i];
    end
  endfunction

  // adder, also the subtractor of the compares
  logic        subtract;
  logic [15:0] addend;
  logic        adder_carry_in;
  logic [15:0] sum;

  assign subtract = opcode == OP_SUB || opcode == OP_MIN || opcode == OP_MAX
                 || opcode == OP_CMPLT || opcode == OP_CMPLTU;
  assign addend = subtract ? ~operand_b : operand_b;
  assign adder_carry_in = carry_chain ? carry_in : subtract;
  assign {carry_out, sum} = {1'b0, operand_a} + {1'b0, addend} + {16'b0, adder_carry_in};

  // compares
  logic less_signed;
  logic less_unsigned;
  logic equal;

  assign less_unsigned = ~carry_out;
  assign less_signed = (operand_a[15] != operand_b[15]) ? operand_a[15] : sum[15];
  assign equal = operand_a == operand_b;

  always_comb begin
    case (opcode)
      OP_CMPLT:  compare = less_signed;
      OP_CMPLTU: compare = less_unsigned;
      default:   compare = equal;
    endcase
  end

  // One right shifter serves all three shifts: a left shift runs on the bit-reversed operand.
  logic               shift_left;
  logic [15:0]        shift_source;
  logic signed [16:0] shift_wide;
  logic [15:0]        shifted;
  logic [15:0]        shift_result;

  assign shift_left = opcode == OP_SHL;
  assign shift_source = shift_left ? reverse(operand_a) : operand_a;
  assign shift_wide = {opcode == OP_SRA && operand_a[15], shift_source};
  assign shifted = 16'(shift_wide >>> operand_b[3:0]);
  assign shift_result = shift_left ? reverse(shifted) : shifted;

  // result
  always_comb begin
    case (opcode)
      OP_ADD, OP_SUB:               result = sum;
      OP_AND:                       result = operand_a & operand_b;
      OP_OR:                        result = operand_a | operand_b;
      OP_XOR:                       result = operand_a ^ operand_b;
      OP_MIN:                       result = less_signed ? operand_a : operand_b;
      OP_MAX:                       result = less_signed ? operand_b : operand_a;
      OP_SHL, OP_SHR, OP_SRA:       result = shift_result;
      OP_CMPEQ, OP_CMPLT, OP_CMPLTU: result = {15'b0, compare};
      OP_MOV:                       result = operand_b;
      default:                      result = 16'b0;
    endcase
  end

endmodule
