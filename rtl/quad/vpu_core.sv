// MIMD front end of the quad: an in-order RV32I core (RV32E when RF_DEPTH is below 16) built
// around the four PEs. An instruction is decoded with its registers read in one cycle and
// executed in the next, on the adders of PE 0 and PE 1 or the shifter, comparator and target
// adder here, and written back one cycle later with a bypass to the next decode. Sequential
// fetch runs ahead into a three-word buffer that a taken branch or jump flushes.
module vpu_core
  import vpu_pkg::*;
#(
  parameter int RF_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       quad_id,
  input  logic             start,
  input  logic [8:0]       start_word,
  input  logic             ctl_mimd,
  input  logic             ctl_halt,
  output logic             core_mode,
  output logic             core_mode_next,
  output logic             halted,
  output logic             trap,
  output logic             running,

  // memories
  output logic             fetch,
  output logic [8:0]       fetch_address,
  input  logic [31:0]      instruction_data,
  output logic             data_read,
  output logic             data_write,
  output logic [8:0]       data_address,
  output logic [31:0]      data_write_data,
  output logic [3:0]       data_write_mask,
  input  logic [31:0]      load_data,

  // register files and PE datapath
  output logic [3:0]       read_entry0,
  output logic [3:0]       read_entry1,
  input  logic [3:0][15:0] register_data0,
  input  logic [3:0][15:0] register_data1,
  output logic             issue,
  output logic [5:0]       alu_opcode,
  output logic [31:0]      issue_operand_a,
  output logic [31:0]      issue_operand_b,
  input  logic [31:0]      alu_result,
  input  logic [31:0]      operand_a,
  input  logic [31:0]      operand_b,
  output logic [3:0]       write_enable,
  output logic [3:0]       write_entry,
  output logic [31:0]      write_data,

  // ring
  output logic             send_down_valid,
  output logic             send_up_valid,
  output logic [15:0]      send_data,
  input  logic             send_down_ready,
  input  logic             send_up_ready,
  output logic             receive_up_pop,
  output logic             receive_down_pop,
  input  logic             receive_up_valid,
  input  logic             receive_down_valid,
  input  logic [15:0]      receive_up_data,
  input  logic [15:0]      receive_down_data
);

  localparam bit EMBEDDED = RF_DEPTH < 16;

  localparam logic [6:0] RV_LUI = 7'b0110111;
  localparam logic [6:0] RV_AUIPC = 7'b0010111;
  localparam logic [6:0] RV_JAL = 7'b1101111;
  localparam logic [6:0] RV_JALR = 7'b1100111;
  localparam logic [6:0] RV_BRANCH = 7'b1100011;
  localparam logic [6:0] RV_LOAD = 7'b0000011;
  localparam logic [6:0] RV_STORE = 7'b0100011;
  localparam logic [6:0] RV_OP_IMM = 7'b0010011;
  localparam logic [6:0] RV_OP = 7'b0110011;
  localparam logic [6:0] RV_MISC_MEM = 7'b0001111;
  localparam logic [6:0] RV_SYSTEM = 7'b1110011;
  localparam logic [31:0] RV_ECALL = 32'h0000_0073;
  localparam logic [31:0] RV_EBREAK = 32'h0010_0073;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_ACCESS,
    STATE_LOAD1,
    STATE_LOAD2,
    STATE_LOAD3,
    STATE_HALTED
  } state_t;

  typedef enum logic [1:0] {
    RESULT_ALU,
    RESULT_SHIFT,
    RESULT_LESS,
    RESULT_LINK
  } result_t;

  // PE pair in bit 4 and register-file entry in bits 3:0
  function automatic logic [4:0] locate(input logic [4:0] number);
    return EMBEDDED ? {number[3], 1'b0, number[2:0]} : number;
  endfunction

  function automatic logic [31:0] load_extract(input logic [31:0] word, input logic [1:0] offset,
                                               input logic [2:0] funct3);
    logic [7:0]  byte_value;
    logic [15:0] half_value;
    byte_value = word[8*offset+:8];
    half_value = offset[1] ? word[31:16] : word[15:0];
    case (funct3)
      3'b000:  return {{24{byte_value[7]}}, byte_value};
      3'b001:  return {{16{half_value[15]}}, half_value};
      3'b100:  return {24'b0, byte_value};
      3'b101:  return {16'b0, half_value};
      default: return word;
    endcase
  endfunction

  state_t state_q;
  logic   redirect;
  logic   decode_fire;
  logic [31:0] target;

  // Bit 0 of pending_q marks a fetch in the address register, bit 2 one whose word is on the bus.
  logic [8:0]  fetch_address_q;
  logic [2:0]  pending_q;
  logic [31:0] buffer_q [3];
  logic [1:0]  count_q;
  logic [31:0] decode_pc_q;
  logic [2:0]  outstanding;
  logic        fetch_more;
  logic        push;
  logic [1:0]  write_slot;

  assign outstanding = {2'b0, pending_q[0]} + {2'b0, pending_q[1]} + {2'b0, pending_q[2]}
                     + {1'b0, count_q};
  assign fetch_more = running && state_q != STATE_HALTED && outstanding < 3'd3;
  assign push = pending_q[2] && !redirect;
  assign write_slot = count_q - {1'b0, decode_fire};

  always_comb begin
    if (start) begin
      fetch = 1'b1;
      fetch_address = start_word;
    end else if (redirect) begin
      fetch = 1'b1;
      fetch_address = target[10:2];
    end else begin
      fetch = fetch_more;
      fetch_address = fetch_address_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 3'b0;
      count_q   <= 2'd0;
    end else if (start || redirect) begin
      pending_q <= 3'b001;
      count_q   <= 2'd0;
    end else begin
      pending_q <= {pending_q[1:0], fetch};
      count_q   <= count_q + {1'b0, push} - {1'b0, decode_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_address_q <= fetch_address + 9'd1;
    end
    for (int i = 0; i < 3; i++) begin
      if (push && write_slot == 2'(i)) begin
        buffer_q[i] <= instruction_data;
      end else if (decode_fire) begin
        buffer_q[i] <= buffer_q[i < 2 ? i + 1 : 2];
      end
    end
  end

  // instruction fields
  logic [31:0] instruction;
  logic [6:0]  opcode;
  logic [4:0]  rd;
  logic [4:0]  rs1;
  logic [4:0]  rs2;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;

  assign instruction = buffer_q[0];
  assign opcode = instruction[6:0];
  assign rd = instruction[11:7];
  assign funct3 = instruction[14:12];
  assign rs1 = instruction[19:15];
  assign rs2 = instruction[24:20];
  assign funct7 = instruction[31:25];
  assign immediate_i = {{20{instruction[31]}}, instruction[31:20]};
  assign immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign immediate_b = {{20{instruction[31]}}, instruction[7], instruction[30:25],
                        instruction[11:8], 1'b0};
  assign immediate_u = {instruction[31:12], 12'b0};
  assign immediate_j = {{12{instruction[31]}}, instruction[19:12], instruction[20],
                        instruction[30:21], 1'b0};

  // instruction classes
  logic is_lui;
  logic is_auipc;
  logic is_jal;
  logic is_jalr;
  logic is_branch;
  logic is_load;
  logic is_store;
  logic is_op_imm;
  logic is_op;
  logic is_system;
  logic uses_rd;
  logic uses_rs1;
  logic uses_rs2;
  logic legal;

  assign is_lui = opcode == RV_LUI;
  assign is_auipc = opcode == RV_AUIPC;
  assign is_jal = opcode == RV_JAL;
  assign is_jalr = opcode == RV_JALR;
  assign is_branch = opcode == RV_BRANCH;
  assign is_load = opcode == RV_LOAD;
  assign is_store = opcode == RV_STORE;
  assign is_op_imm = opcode == RV_OP_IMM;
  assign is_op = opcode == RV_OP;
  assign is_system = instruction == RV_ECALL || instruction == RV_EBREAK;
  assign uses_rd = is_lui || is_auipc || is_jal || is_jalr || is_load || is_op_imm || is_op;
  assign uses_rs1 = is_jalr || is_branch || is_load || is_store || is_op_imm || is_op;
  assign uses_rs2 = is_branch || is_store || is_op;

  always_comb begin
    case (opcode)
      RV_LUI, RV_AUIPC, RV_JAL: legal = 1'b1;
      RV_JALR:     legal = funct3 == 3'b000;
      RV_BRANCH:   legal = funct3 != 3'b010 && funct3 != 3'b011;
      RV_LOAD:     legal = funct3 != 3'b011 && funct3 != 3'b110 && funct3 != 3'b111;
      RV_STORE:    legal = funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010;
      RV_OP_IMM: begin
        if (funct3 == 3'b001) begin
          legal = funct7 == 7'b0000000;
        end else if (funct3 == 3'b101) begin
          legal = funct7 == 7'b0000000 || funct7 == 7'b0100000;
        end else begin
          legal = 1'b1;
        end
      end
      RV_OP: begin
        legal = funct7 == 7'b0000000
             || funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101);
      end
      RV_MISC_MEM: legal = funct3 == 3'b000 || funct3 == 3'b001;
      RV_SYSTEM:   legal = is_system;
      default:     legal = 1'b0;
    endcase
    if (EMBEDDED && (uses_rd && rd[4] || uses_rs1 && rs1[4] || uses_rs2 && rs2[4])) begin
      legal = 1'b0;
    end
  end

  // register read with bypass from write-back
  logic        write_back_valid_q;
  logic [4:0]  write_back_rd_q;
  logic [31:0] write_back_data_q;
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;

  logic [4:0] rs1_location;
  logic [4:0] rs2_location;

  assign rs1_location = locate(rs1);
  assign rs2_location = locate(rs2);
  assign read_entry0 = rs1_location[3:0];
  assign read_entry1 = rs2_location[3:0];

  always_comb begin
    if (rs1 == 5'd0) begin
      rs1_value = 32'b0;
    end else if (write_back_valid_q && write_back_rd_q == rs1) begin
      rs1_value = write_back_data_q;
    end else if (rs1_location[4]) begin
      rs1_value = {register_data0[3], register_data0[2]};
    end else begin
      rs1_value = {register_data0[1], register_data0[0]};
    end
  end

  always_comb begin
    if (rs2 == 5'd0) begin
      rs2_value = 32'b0;
    end else if (write_back_valid_q && write_back_rd_q == rs2) begin
      rs2_value = write_back_data_q;
    end else if (rs2_location[4]) begin
      rs2_value = {register_data1[3], register_data1[2]};
    end else begin
      rs2_value = {register_data1[1], register_data1[0]};
    end
  end

  // issue to PE 0 and PE 1
  assign issue = decode_fire;
  assign issue_operand_a = is_lui ? 32'b0 : is_auipc ? decode_pc_q : rs1_value;
  assign issue_operand_b = is_op || is_branch || is_store ? rs2_value
                         : is_lui || is_auipc ? immediate_u : immediate_i;

  always_comb begin
    alu_opcode = OP_ADD;
    if (is_op || is_op_imm) begin
      case (funct3)
        3'b000:  alu_opcode = is_op && funct7[5] ? OP_SUB : OP_ADD;
        3'b100:  alu_opcode = OP_XOR;
        3'b110:  alu_opcode = OP_OR;
        3'b111:  alu_opcode = OP_AND;
        default: alu_opcode = OP_ADD;
      endcase
    end
  end

  // execute registers
  logic [31:0] base_q;
  logic [31:0] offset_q;
  result_t     result_q;
  logic        writes_q;
  logic [4:0]  rd_q;
  logic [2:0]  funct3_q;
  logic        branch_q;
  logic        jump_q;
  logic        load_q;
  logic        store_q;
  logic        shift_right_q;
  logic        shift_arithmetic_q;
  logic        less_unsigned_q;

  result_t decode_result;

  always_comb begin
    if (is_jal || is_jalr) begin
      decode_result = RESULT_LINK;
    end else if ((is_op || is_op_imm) && (funct3 == 3'b001 || funct3 == 3'b101)) begin
      decode_result = RESULT_SHIFT;
    end else if ((is_op || is_op_imm) && (funct3 == 3'b010 || funct3 == 3'b011)) begin
      decode_result = RESULT_LESS;
    end else begin
      decode_result = RESULT_ALU;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_fire) begin
      base_q             <= is_jalr || is_load || is_store ? rs1_value : decode_pc_q;
      offset_q           <= is_branch ? immediate_b : is_jal ? immediate_j
                          : is_store ? immediate_s : immediate_i;
      result_q           <= decode_result;
      writes_q           <= uses_rd && rd != 5'd0;
      rd_q               <= rd;
      funct3_q           <= funct3;
      branch_q           <= is_branch;
      jump_q             <= is_jal || is_jalr;
      load_q             <= is_load;
      store_q            <= is_store;
      shift_right_q      <= funct3[2];
      shift_arithmetic_q <= funct7[5];
      less_unsigned_q    <= is_branch ? funct3[1] : funct3[0];
    end
  end

  // shifter, one right shifter with the operand reversed for left shifts
  logic [31:0]        shift_source;
  logic signed [32:0] shift_wide;
  logic [31:0]        shifted;
  logic [31:0]        shift_result;

  function automatic logic [31:0] reverse(input logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      reverse[i] = value[31-i];
    end
  endfunction

  assign shift_source = shift_right_q ? operand_a : reverse(operand_a);
  assign shift_wide = {shift_right_q && shift_arithmetic_q && operand_a[31], shift_source};
  assign shifted = 32'(shift_wide >>> operand_b[4:0]);
  assign shift_result = shift_right_q ? shifted : reverse(shifted);

  // comparator
  logic less;
  logic equal;
  logic taken;

  // A signed compare is an unsigned one with the sign bits inverted.
  assign less = {operand_a[31] ^ !less_unsigned_q, operand_a[30:0]}
              < {operand_b[31] ^ !less_unsigned_q, operand_b[30:0]};
  assign equal = operand_a == operand_b;
  assign taken = (funct3_q[2] ? less : equal) ^ funct3_q[0];

  // next instruction
  logic [31:0] target_sum;
  logic [31:0] result;

  assign target_sum = base_q + offset_q;
  assign target = {target_sum[31:2], 2'b00};
  assign redirect = state_q == STATE_EXECUTE && (jump_q || branch_q && taken);

  always_comb begin
    case (result_q)
      RESULT_SHIFT: result = shift_result;
      RESULT_LESS:  result = {31'b0, less};
      RESULT_LINK:  result = decode_pc_q;
      default:      result = alu_result;
    endcase
  end

  // data access, address held in the write-back data register
  logic [31:0] address;
  logic        data_space;
  logic        at_send_down;
  logic        at_send_up;
  logic        at_receive_up;
  logic        at_receive_down;
  logic        at_core_id;
  logic        accessing;

  assign address = write_back_data_q;
  assign data_space = address[31:11] == 21'b0;
  assign at_send_down = address[31:2] == MMIO_SEND_DOWN[31:2];
  assign at_send_up = address[31:2] == MMIO_SEND_UP[31:2];
  assign at_receive_up = address[31:2] == MMIO_RECV_UP[31:2];
  assign at_receive_down = address[31:2] == MMIO_RECV_DOWN[31:2];
  assign at_core_id = address[31:2] == MMIO_CORE_ID[31:2];
  assign accessing = state_q == STATE_ACCESS;

  assign data_read = accessing && load_q && data_space;
  assign data_write = accessing && store_q && data_space;
  assign data_address = address[10:2];

  always_comb begin
    case (funct3_q[1:0])
      2'b00: begin
        data_write_data = {4{operand_b[7:0]}};
        data_write_mask = 4'b0001 << address[1:0];
      end
      2'b01: begin
        data_write_data = {2{operand_b[15:0]}};
        data_write_mask = address[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
        data_write_data = operand_b;
        data_write_mask = 4'b1111;
      end
    endcase
  end

  assign send_data = operand_b[15:0];
  assign send_down_valid = accessing && store_q && at_send_down;
  assign send_up_valid = accessing && store_q && at_send_up;
  assign receive_up_pop = accessing && load_q && at_receive_up;
  assign receive_down_pop = accessing && load_q && at_receive_down;

  // A load from a register that has nothing to give, or a send that finds the link register
  // full, waits in the access cycle. A halt request abandons the wait so that HALT can always
  // stop the core.
  logic        access_done;
  logic [31:0] access_word;

  always_comb begin
    access_done = 1'b1;
    access_word = 32'b0;
    if (store_q && at_send_down) begin
      access_done = send_down_ready;
    end else if (store_q && at_send_up) begin
      access_done = send_up_ready;
    end else if (load_q && at_receive_up) begin
      access_done = receive_up_valid;
      access_word = {16'b0, receive_up_data};
    end else if (load_q && at_receive_down) begin
      access_done = receive_down_valid;
      access_word = {16'b0, receive_down_data};
    end else if (load_q && at_core_id) begin
      access_word = {30'b0, quad_id};
    end
  end

  // sequencing
  state_t state_d;
  logic   decode_ready;
  logic   access_finish;

  assign core_mode_next = state_d != STATE_IDLE;
  assign decode_ready = state_q == STATE_DECODE && count_q != 2'd0 && !ctl_halt;
  assign decode_fire = decode_ready && legal && !is_system;
  assign access_finish = accessing && access_done && !(load_q && data_space);

  always_comb begin
    state_d = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (start) begin
          state_d = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        if (decode_fire) begin
          state_d = STATE_EXECUTE;
        end else if (decode_ready || ctl_halt) begin
          state_d = STATE_HALTED;
        end
      end
      STATE_EXECUTE: begin
        if (load_q || store_q) begin
          state_d = STATE_ACCESS;
        end else begin
          state_d = STATE_DECODE;
        end
      end
      STATE_ACCESS: begin
        if (load_q && data_space) begin
          state_d = STATE_LOAD1;
        end else if (access_done) begin
          state_d = STATE_DECODE;
        end else if (ctl_halt) begin
          state_d = STATE_HALTED;
        end
      end
      STATE_LOAD1: state_d = STATE_LOAD2;
      STATE_LOAD2: state_d = STATE_LOAD3;
      STATE_LOAD3: state_d = STATE_DECODE;
      STATE_HALTED: begin
        if (!ctl_mimd) begin
          state_d = STATE_IDLE;
        end
      end
      default: state_d = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q            <= STATE_IDLE;
      core_mode          <= 1'b0;
      running            <= 1'b0;
      halted             <= 1'b0;
      trap               <= 1'b0;
      write_back_valid_q <= 1'b0;
    end else begin
      state_q   <= state_d;
      core_mode <= core_mode_next;
      running   <= state_d != STATE_IDLE && state_d != STATE_HALTED;
      halted    <= state_d == STATE_HALTED;
      if (start) begin
        trap <= 1'b0;
      end else if (decode_ready && !legal) begin
        trap <= 1'b1;
      end
      write_back_valid_q <= writes_q && (state_q == STATE_EXECUTE && !load_q && !store_q
                                         || access_finish || state_q == STATE_LOAD3);
    end
  end

  // program counter and write-back data
  always_ff @(posedge clk) begin
    if (start) begin
      decode_pc_q <= {21'b0, start_word, 2'b00};
    end else if (redirect) begin
      decode_pc_q <= target;
    end else if (decode_fire) begin
      decode_pc_q <= decode_pc_q + 32'd4;
    end

    if (state_q == STATE_EXECUTE) begin
      write_back_data_q <= load_q || store_q ? target_sum : result;
    end else if (access_finish) begin
      write_back_data_q <= load_extract(access_word, address[1:0], funct3_q);
    end else if (state_q == STATE_LOAD3) begin
      write_back_data_q <= load_extract(load_data, address[1:0], funct3_q);
    end
    write_back_rd_q <= rd_q;
  end

  // register file write
  logic [4:0] write_back_location;

  assign write_back_location = locate(write_back_rd_q);
  assign write_enable = {4{write_back_valid_q}} & (write_back_location[4] ? 4'b1100 : 4'b0011);
  assign write_entry = write_back_location[3:0];
  assign write_data = write_back_data_q;

endmodule
