// Quad controller, SIMD side. The broadcast operation is registered at E2 and decoded into
// register-file addresses and forwarding selects for the E2 to E3 read, and into the E3, E4 and
// E5 control registers that follow the operation down the PE pipeline. The memory port
// registers are loaded at E3 from the operation, or from the core in MIMD mode.
module vpu_quad_control
  import vpu_pkg::*;
#(
  parameter int RF_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       quad_id,
  input  logic             op_valid,
  input  logic [63:0]      op_data,

  // core
  input  logic             core_mode,
  output logic             start,
  output logic [8:0]       start_word,
  input  logic             core_issue,
  input  logic [5:0]       core_alu_opcode,
  input  logic [3:0]       core_read_entry0,
  input  logic [3:0]       core_read_entry1,
  input  logic [3:0]       core_write_entry,
  input  logic             core_fetch,
  input  logic [8:0]       core_fetch_address,
  input  logic             core_read,
  input  logic             core_write,
  input  logic [8:0]       core_data_address,
  input  logic [31:0]      core_write_data,
  input  logic [3:0]       core_write_mask,

  // PE read stage
  output logic             pe_issue,
  output logic [1:0]       pe_mask_mode,
  output logic             pe_operand_load,
  output logic             pe_ring_load,
  output logic [3:0][3:0]  pe_read_index0,
  output logic [3:0]       pe_read_index1,
  output logic [3:0][2:0]  pe_forward0,
  output logic [2:0]       pe_forward1,
  output logic [1:0]       pe_operand_b_select,
  output logic [15:0]      pe_immediate,
  input  logic [3:0][15:0] pe_store_data,
  input  logic [3:0]       pe_active,

  // PE execute and write stages
  output logic [3:0]       alu_subtract,
  output logic             alu_select_sum,
  output logic             alu_select_and,
  output logic             alu_select_or,
  output logic             alu_select_xor,
  output logic             alu_select_min,
  output logic             alu_select_max,
  output logic             alu_select_shift,
  output logic             alu_select_compare,
  output logic             alu_select_move,
  output logic             alu_shift_left,
  output logic             alu_shift_arithmetic,
  output logic             alu_compare_signed,
  output logic             alu_compare_unsigned,
  output logic             compare_op,
  output logic             ring_op,
  output logic             ring_right,
  output logic             multiply_op,
  output logic             multiply_signed,
  output logic             multiply_result,
  output logic             multiply_high,
  output logic             write_rd,
  output logic             load_result,
  output logic [3:0]       write_index,

  // memory ports
  output logic             mem0_wen,
  output logic [8:0]       mem0_waddr,
  output logic [31:0]      mem0_wdata,
  output logic [3:0]       mem0_wmask,
  output logic             mem0_ren,
  output logic [8:0]       mem0_raddr,
  output logic             mem1_wen,
  output logic [8:0]       mem1_waddr,
  output logic [31:0]      mem1_wdata,
  output logic [3:0]       mem1_wmask,
  output logic             mem1_ren,
  output logic [8:0]       mem1_raddr
);

  // Register numbers are taken modulo RF_DEPTH, which is at least 8.
  function automatic logic [3:0] register_index(input logic [3:0] number);
    if (int'(number) >= RF_DEPTH) begin
      return 4'(int'(number) - RF_DEPTH);
    end
    return number;
  endfunction

  // operation register, E2
  logic        op_valid_q;
  logic [63:0] op_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_q <= op_data;
  end

  // fields
  logic [5:0]  opcode;
  logic [3:0]  rd_index;
  logic [3:0]  rs1_index;
  logic [3:0]  rs2_index;
  logic [3:0]  rs3_index;
  logic [8:0]  row;
  logic [31:0] immediate;

  assign opcode = op_q[OPCODE_HI:OPCODE_LO];
  assign rd_index = register_index(op_q[RD_LO+:4]);
  assign rs1_index = register_index(op_q[RS1_LO+:4]);
  assign rs2_index = register_index(op_q[RS2_LO+:4]);
  assign rs3_index = register_index(op_q[RS3_LO+:4]);
  assign row = op_q[8:0];
  assign immediate = op_q[31:0];

  // decode
  logic simd_valid;
  logic is_alu;
  logic is_compare;
  logic is_multiply;
  logic is_load;
  logic is_store;
  logic is_ring;
  logic is_imem_write;
  logic writes_rd;

  assign simd_valid = op_valid_q && !core_mode;
  assign is_alu = opcode >= OP_ADD && opcode <= OP_MOV;
  assign is_compare = opcode == OP_CMPEQ || opcode == OP_CMPLT || opcode == OP_CMPLTU;
  assign is_multiply = opcode == OP_MUL || opcode == OP_MULH || opcode == OP_MULHU;
  assign is_load = opcode == OP_LOAD;
  assign is_store = opcode == OP_STORE;
  assign is_ring = opcode == OP_RSHR || opcode == OP_RSHL;
  assign is_imem_write = opcode == OP_IMEM_WRITE;
  assign writes_rd = simd_valid && (is_alu || is_multiply || is_load || is_ring);

  assign start = simd_valid && opcode == OP_START;
  assign start_word = op_q[10:2];

  // control registers following the operation
  logic       s3_write;
  logic [3:0] s3_rd;
  logic       s3_compare;
  logic       s3_ring;
  logic       s3_ring_right;
  logic       s3_multiply;
  logic       s3_multiply_signed;
  logic       s3_multiply_high;
  logic       s3_load;
  logic       s4_write;
  logic [3:0] s4_rd;
  logic       s4_multiply;
  logic       s4_multiply_high;
  logic       s4_load;
  logic       s5_write;
  logic [3:0] s5_rd;
  logic       s5_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_write    <= 1'b0;
      s3_compare  <= 1'b0;
      s3_ring     <= 1'b0;
      s3_multiply <= 1'b0;
      s3_load     <= 1'b0;
      s4_write    <= 1'b0;
      s4_multiply <= 1'b0;
      s4_load     <= 1'b0;
      s5_write    <= 1'b0;
      s5_load     <= 1'b0;
    end else begin
      s3_write    <= writes_rd;
      s3_compare  <= simd_valid && is_compare;
      s3_ring     <= simd_valid && is_ring;
      s3_multiply <= simd_valid && is_multiply;
      s3_load     <= simd_valid && is_load;
      s4_write    <= s3_write;
      s4_multiply <= s3_multiply;
      s4_load     <= s3_load;
      s5_write    <= s4_write;
      s5_load     <= s4_load;
    end
  end

  // ALU selects, decoded a stage early so that no opcode decode sits in execute
  logic [5:0] execute_opcode;

  assign execute_opcode = core_mode ? core_alu_opcode : opcode;

  // One subtract register per PE, placed by its own loads: it inverts the 16 bits
  // of operand b and picks the adder's sum, so its load is the heaviest of
  // the selects and it is needed first. keep stops synthesis from merging the
  // four copies into one register, whose net would cross the quad.
  logic execute_subtract;

  assign execute_subtract = execute_opcode == OP_SUB || execute_opcode == OP_MIN
                         || execute_opcode == OP_MAX || execute_opcode == OP_CMPLT
                         || execute_opcode == OP_CMPLTU;

  for (genvar p = 0; p < 4; p++) begin : g_subtract
    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_mode || core_issue) alu_subtract[p] <= execute_subtract;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_mode || core_issue) begin
      alu_select_sum <= execute_opcode == OP_ADD || execute_opcode == OP_SUB;
      alu_select_and <= execute_opcode == OP_AND;
      alu_select_or <= execute_opcode == OP_OR;
      alu_select_xor <= execute_opcode == OP_XOR;
      alu_select_min <= execute_opcode == OP_MIN;
      alu_select_max <= execute_opcode == OP_MAX;
      alu_select_shift <= execute_opcode == OP_SHL || execute_opcode == OP_SHR
                       || execute_opcode == OP_SRA;
      alu_select_compare <= execute_opcode == OP_CMPEQ || execute_opcode == OP_CMPLT
                         || execute_opcode == OP_CMPLTU;
      alu_select_move <= execute_opcode == OP_MOV;
      alu_shift_left <= execute_opcode == OP_SHL;
      alu_shift_arithmetic <= execute_opcode == OP_SRA;
      alu_compare_signed <= execute_opcode == OP_CMPLT;
      alu_compare_unsigned <= execute_opcode == OP_CMPLTU;
    end
  end

  always_ff @(posedge clk) begin
    s3_rd              <= rd_index;
    s3_ring_right      <= opcode == OP_RSHR;
    s3_multiply_signed <= opcode == OP_MULH;
    s3_multiply_high   <= opcode != OP_MUL;
    s4_rd              <= s3_rd;
    s4_multiply_high   <= s3_multiply_high;
    s5_rd              <= s4_rd;
  end

  assign compare_op = s3_compare;
  assign ring_op = s3_ring;
  assign ring_right = s3_ring_right;
  assign multiply_op = s3_multiply;
  assign multiply_signed = s3_multiply_signed;
  assign multiply_result = s4_multiply;
  assign multiply_high = s4_multiply_high;
  assign write_rd = s5_write;
  assign load_result = s5_load;
  assign write_index = core_mode ? core_write_entry : s5_rd;

  // forwarding selects: bit 0 execute, bit 1 E4, bit 2 E5
  logic [2:0] hit_rs1;
  logic [2:0] hit_rs2;
  logic [2:0] hit_rs3;

  assign hit_rs1 = {s5_write && s5_rd == rs1_index, s4_write && s4_rd == rs1_index,
                    s3_write && s3_rd == rs1_index};
  assign hit_rs2 = {s5_write && s5_rd == rs2_index, s4_write && s4_rd == rs2_index,
                    s3_write && s3_rd == rs2_index};
  assign hit_rs3 = {s5_write && s5_rd == rs3_index, s4_write && s4_rd == rs3_index,
                    s3_write && s3_rd == rs3_index};

  // The wrap PE (global PE 15 on RSHR, PE 0 on RSHL) reads rs3 on port 0 in place of rs1.
  logic [3:0] wrap;

  assign wrap[0] = is_ring && opcode == OP_RSHL && quad_id == 2'd0;
  assign wrap[1] = 1'b0;
  assign wrap[2] = 1'b0;
  assign wrap[3] = is_ring && opcode == OP_RSHR && quad_id == 2'd3;

  for (genvar i = 0; i < 4; i++) begin : g_read
    assign pe_read_index0[i] = core_mode ? core_read_entry0 : wrap[i] ? rs3_index : rs1_index;
    assign pe_forward0[i] = wrap[i] ? hit_rs3 : hit_rs1;
  end

  assign pe_read_index1 = core_mode ? core_read_entry1 : rs2_index;
  assign pe_forward1 = hit_rs2;
  assign pe_issue = simd_valid && (is_alu || is_multiply || is_load || is_store || is_ring);
  assign pe_mask_mode = op_q[MASK_LO+:2];
  assign pe_operand_load = core_mode ? core_issue : simd_valid;
  assign pe_ring_load = simd_valid && is_ring;
  assign pe_operand_b_select = op_q[BSEL_LO+:2];
  assign pe_immediate = immediate[15:0];

  // memory port registers, E3
  logic simd_load;
  logic simd_store;
  logic simd_imem_write;
  logic mem0_wen_d;
  logic mem0_ren_d;
  logic mem1_wen_d;
  logic mem1_ren_d;

  assign simd_load = simd_valid && is_load;
  assign simd_store = simd_valid && is_store;
  assign simd_imem_write = simd_valid && is_imem_write;
  // The core requests nothing in SIMD mode except the first fetch, issued with START.
  assign mem0_wen_d = simd_imem_write || simd_store && (pe_active[0] || pe_active[1]);
  assign mem0_ren_d = core_fetch || simd_load;
  assign mem1_wen_d = core_write || simd_store && (pe_active[2] || pe_active[3]);
  assign mem1_ren_d = core_read || simd_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem0_wen <= 1'b0;
      mem0_ren <= 1'b0;
      mem1_wen <= 1'b0;
      mem1_ren <= 1'b0;
    end else begin
      mem0_wen <= mem0_wen_d;
      mem0_ren <= mem0_ren_d;
      mem1_wen <= mem1_wen_d;
      mem1_ren <= mem1_ren_d;
    end
  end

  always_ff @(posedge clk) begin
    if (mem0_wen_d) begin
      mem0_waddr <= simd_imem_write ? op_q[IMEM_ADDR_LO+:9] : row;
      mem0_wdata <= simd_imem_write ? immediate : {pe_store_data[1], pe_store_data[0]};
      mem0_wmask <= simd_imem_write ? 4'b1111 : {{2{pe_active[1]}}, {2{pe_active[0]}}};
    end
    if (mem0_ren_d) begin
      mem0_raddr <= core_fetch ? core_fetch_address : row;
    end
    if (mem1_wen_d) begin
      mem1_waddr <= core_mode ? core_data_address : row;
      mem1_wdata <= core_mode ? core_write_data : {pe_store_data[3], pe_store_data[2]};
      mem1_wmask <= core_mode ? core_write_mask : {{2{pe_active[3]}}, {2{pe_active[2]}}};
    end
    if (mem1_ren_d) begin
      mem1_raddr <= core_mode ? core_data_address : row;
    end
  end

endmodule
