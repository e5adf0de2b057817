// Processing element: register file, operand forwarding, ALU, multiplier and ring registers.
// Operands are read between E2 and E3, and the youngest result still in flight (execute,
// E4 or E5) replaces the register-file value. Every result is written back at E6.
// In MIMD mode the core supplies the operands and the register writes, and the
// adders of PE 0 and PE 1 form the core's 32-bit adder through carry_in/carry_out.
module vpu_pe
  import vpu_pkg::*;
#(
  parameter int RF_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  pe_number,
  input  logic        core_mode_next,

  // operand read, E2 to E3
  input  logic        issue,
  input  logic [1:0]  mask_mode,
  input  logic        operand_load,
  input  logic        ring_load,
  input  logic [3:0]  read_index0,
  input  logic [3:0]  read_index1,
  input  logic [2:0]  forward0,
  input  logic [2:0]  forward1,
  input  logic [1:0]  operand_b_select,
  input  logic [15:0] immediate,
  input  logic [15:0] core_operand_a,
  input  logic [15:0] core_operand_b,
  output logic [15:0] read_data0,
  output logic [15:0] read_data1,
  output logic [15:0] store_data,
  output logic        active,

  // execute, E3 to E4
  input  logic        alu_subtract,
  input  logic        alu_select_sum,
  input  logic        alu_select_and,
  input  logic        alu_select_or,
  input  logic        alu_select_xor,
  input  logic        alu_select_min,
  input  logic        alu_select_max,
  input  logic        alu_select_shift,
  input  logic        alu_select_compare,
  input  logic        alu_select_move,
  input  logic        alu_shift_left,
  input  logic        alu_shift_arithmetic,
  input  logic        alu_compare_signed,
  input  logic        alu_compare_unsigned,
  input  logic        compare_op,
  input  logic        ring_op,
  input  logic        multiply_op,
  input  logic        multiply_signed,
  input  logic        carry_chain,
  input  logic        carry_in,
  input  logic [15:0] ring_in,
  output logic [15:0] alu_result,
  output logic [15:0] core_result,
  output logic        carry_out,
  output logic [15:0] operand_a,
  output logic [15:0] operand_b,
  output logic [15:0] ring_out,

  // E4 to E5
  input  logic        multiply_result,
  input  logic        multiply_high,

  // register write, E5 to E6
  input  logic        write_rd,
  input  logic        load_result,
  input  logic [3:0]  write_index,
  input  logic [15:0] load_data,
  input  logic        core_write_enable,
  input  logic [15:0] core_write_data
);

  logic        core_mode;
  logic        enable3;
  logic        enable4;
  logic        enable5;
  logic        flag;
  logic [15:0] operand_a_q;
  logic [15:0] operand_b_q;
  logic [15:0] ring_out_q;
  logic [15:0] result4_q;
  logic [15:0] result5_q;
  logic        alu_compare;
  logic [31:0] product;
  logic [15:0] stage5_value;

  // register file
  logic        write_enable;
  logic [15:0] write_data;

  assign stage5_value = load_result ? load_data : result5_q;
  assign write_enable = core_mode ? core_write_enable : write_rd && enable5;
  assign write_data = core_mode ? core_write_data : stage5_value;

  vpu_register_file #(
    .DEPTH(RF_DEPTH)
  ) u_register_file (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(write_enable),
    .write_index (write_index),
    .write_data  (write_data),
    .read_index0 (read_index0),
    .read_index1 (read_index1),
    .read_data0  (read_data0),
    .read_data1  (read_data1)
  );

  // forwarding, youngest producer first
  // The execute result is the last to settle, so it enters each operand through a final 2:1
  // multiplexer and the older sources are resolved beside the ALU.
  logic        execute0;
  logic        execute1;
  logic [15:0] older0;
  logic [15:0] older1;

  assign execute0 = forward0[0] && enable3;
  assign execute1 = forward1[0] && enable3;

  always_comb begin
    if (forward0[1] && enable4) begin
      older0 = result4_q;
    end else if (forward0[2] && enable5) begin
      older0 = stage5_value;
    end else begin
      older0 = read_data0;
    end
  end

  always_comb begin
    if (forward1[1] && enable4) begin
      older1 = result4_q;
    end else if (forward1[2] && enable5) begin
      older1 = stage5_value;
    end else begin
      older1 = read_data1;
    end
  end

  assign store_data = execute1 ? alu_result : older1;

  // operand B without the execute result
  logic [15:0] older_b;

  always_comb begin
    case (operand_b_select)
      BSEL_RS2: older_b = older1;
      BSEL_IMM: older_b = immediate;
      BSEL_PE:  older_b = {12'b0, pe_number};
      default:  older_b = 16'b0;
    endcase
  end

  // operand inputs
  logic        execute_a;
  logic        execute_b;
  logic [15:0] operand_a_d;
  logic [15:0] operand_b_d;
  logic [15:0] ring_out_d;

  assign execute_a = !core_mode && execute0;
  assign execute_b = !core_mode && operand_b_select == BSEL_RS2 && execute1;
  assign operand_a_d = execute_a ? alu_result : core_mode ? core_operand_a : older0;
  assign operand_b_d = execute_b ? alu_result : core_mode ? core_operand_b : older_b;
  assign ring_out_d = execute0 ? alu_result : older0;

  // mask, with the flag of a compare in execute forwarded
  logic flag_now;
  logic mask_pass;

  assign flag_now = compare_op && enable3 ? alu_compare : flag;

  always_comb begin
    case (mask_mode)
      MASK_ALL:        mask_pass = 1'b1;
      MASK_FLAG_SET:   mask_pass = flag_now;
      MASK_FLAG_CLEAR: mask_pass = !flag_now;
      default:         mask_pass = 1'b0;
    endcase
  end

  assign active = issue && mask_pass;

  // Each PE keeps its own copy of the core's mode register. A single register drove about 250
  // operand and write-port loads across the quad and its buffer tree failed setup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_mode <= 1'b0;
    end else begin
      core_mode <= core_mode_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable3 <= 1'b0;
      enable4 <= 1'b0;
      enable5 <= 1'b0;
      flag    <= 1'b0;
    end else begin
      enable3 <= active;
      enable4 <= enable3;
      enable5 <= enable4;
      if (compare_op && enable3) begin
        flag <= alu_compare;
      end
    end
  end

  // operand and ring output registers, E3
  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_a_q <= operand_a_d;
      operand_b_q <= operand_b_d;
    end
    if (ring_load) begin
      ring_out_q <= ring_out_d;
    end
  end

  assign operand_a = operand_a_q;
  assign operand_b = operand_b_q;
  assign ring_out = ring_out_q;

  // execute
  vpu_pe_alu u_alu (
    .subtract        (alu_subtract),
    .select_sum      (alu_select_sum),
    .select_and      (alu_select_and),
    .select_or       (alu_select_or),
    .select_xor      (alu_select_xor),
    .select_min      (alu_select_min),
    .select_max      (alu_select_max),
    .select_shift    (alu_select_shift),
    .select_compare  (alu_select_compare),
    .select_move     (alu_select_move),
    .shift_left      (alu_shift_left),
    .shift_arithmetic(alu_shift_arithmetic),
    .compare_signed  (alu_compare_signed),
    .compare_unsigned(alu_compare_unsigned),
    .operand_a       (operand_a_q),
    .operand_b       (operand_b_q),
    .carry_chain     (carry_chain),
    .carry_in        (carry_in),
    .result          (alu_result),
    .chained_result  (core_result),
    .carry_out       (carry_out),
    .compare         (alu_compare)
  );

  vpu_multiplier u_multiplier (
    .clk            (clk),
    .scan_en        (scan_en),
    .enable         (multiply_op && enable3),
    .signed_operands(multiply_signed),
    .operand_a      (operand_a_q),
    .operand_b      (operand_b_q),
    .product        (product)
  );

  // The E4 result register is also the ring receiving register.
  always_ff @(posedge clk) begin
    result4_q <= ring_op ? ring_in : alu_result;
    if (multiply_result) begin
      result5_q <= multiply_high ? product[31:16] : product[15:0];
    end else begin
      result5_q <= result4_q;
    end
  end

endmodule
