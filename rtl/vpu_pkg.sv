// Operation encoding shared by the top and the quad
package vpu_pkg;

  // operation fields
  localparam int OPCODE_HI = 63;
  localparam int OPCODE_LO = 58;
  localparam int RD_LO = 54;
  localparam int RS1_LO = 50;
  localparam int RS2_LO = 46;
  localparam int RS3_LO = 42;
  localparam int MASK_LO = 40;
  localparam int BSEL_LO = 38;
  localparam int IMEM_ADDR_LO = 32;

  // opcodes
  localparam logic [5:0] OP_NOP = 6'h00;
  localparam logic [5:0] OP_ADD = 6'h01;
  localparam logic [5:0] OP_SUB = 6'h02;
  localparam logic [5:0] OP_AND = 6'h03;
  localparam logic [5:0] OP_OR = 6'h04;
  localparam logic [5:0] OP_XOR = 6'h05;
  localparam logic [5:0] OP_MIN = 6'h06;
  localparam logic [5:0] OP_MAX = 6'h07;
  localparam logic [5:0] OP_SHL = 6'h08;
  localparam logic [5:0] OP_SHR = 6'h09;
  localparam logic [5:0] OP_SRA = 6'h0A;
  localparam logic [5:0] OP_CMPEQ = 6'h0B;
  localparam logic [5:0] OP_CMPLT = 6'h0C;
  localparam logic [5:0] OP_CMPLTU = 6'h0D;
  localparam logic [5:0] OP_MOV = 6'h0E;
  localparam logic [5:0] OP_MUL = 6'h10;
  localparam logic [5:0] OP_MULH = 6'h11;
  localparam logic [5:0] OP_MULHU = 6'h12;
  localparam logic [5:0] OP_LOAD = 6'h18;
  localparam logic [5:0] OP_STORE = 6'h19;
  localparam logic [5:0] OP_RSHR = 6'h1A;
  localparam logic [5:0] OP_RSHL = 6'h1B;
  localparam logic [5:0] OP_WAIT_LINE = 6'h20;
  localparam logic [5:0] OP_SEND_LINE = 6'h21;
  localparam logic [5:0] OP_RELEASE_LINE = 6'h22;
  localparam logic [5:0] OP_WAIT_SENT = 6'h23;
  localparam logic [5:0] OP_START = 6'h28;
  localparam logic [5:0] OP_IMEM_WRITE = 6'h29;

  // mask modes
  localparam logic [1:0] MASK_ALL = 2'd0;
  localparam logic [1:0] MASK_FLAG_SET = 2'd1;
  localparam logic [1:0] MASK_FLAG_CLEAR = 2'd2;
  localparam logic [1:0] MASK_NONE = 2'd3;

  // operand B sources
  localparam logic [1:0] BSEL_RS2 = 2'd0;
  localparam logic [1:0] BSEL_IMM = 2'd1;
  localparam logic [1:0] BSEL_PE = 2'd2;
  localparam logic [1:0] BSEL_ZERO = 2'd3;

  // MIMD data map
  localparam logic [31:0] MMIO_SEND_DOWN = 32'h0000_1000;
  localparam logic [31:0] MMIO_SEND_UP = 32'h0000_1004;
  localparam logic [31:0] MMIO_RECV_UP = 32'h0000_1008;
  localparam logic [31:0] MMIO_RECV_DOWN = 32'h0000_100C;
  localparam logic [31:0] MMIO_CORE_ID = 32'h0000_1010;

  // register port map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_HALT = 16'h0008;
  localparam logic [15:0] REG_LIN_BASE = 16'h0010;
  localparam logic [15:0] REG_LIN_SLOTS = 16'h0014;
  localparam logic [15:0] REG_LIN_STRIDE = 16'h0018;
  localparam logic [15:0] REG_LIN_COUNT = 16'h001C;
  localparam logic [15:0] REG_LOUT_BASE = 16'h0020;
  localparam logic [15:0] REG_LOUT_BEATS = 16'h0024;
  localparam logic [15:0] REG_LOUT_STRIDE = 16'h0028;
  localparam logic [15:0] REG_LOUT_COUNT = 16'h002C;
  localparam logic [15:0] REG_LIN_RELEASED = 16'h0030;
  localparam logic [15:0] REG_RING_CIRCUIT = 16'h0040;
  localparam logic [15:0] REG_OPS_ACCEPTED = 16'h0050;
  localparam logic [15:0] REG_STALL_CYCLES = 16'h0054;

  localparam logic [31:0] ID_VALUE = 32'h5650_5531;

  // row buffers of the line-transfer unit (plan, Line-transfer unit)
  localparam int LINE_IN_ROWS = 3;
  localparam int LINE_OUT_ROWS = 4;

endpackage
