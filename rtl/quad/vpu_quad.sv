// Quad partition: four PEs, the quad controller, the MIMD core front end and the ring switch
module vpu_quad #(
  parameter int RF_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  quad_id,

  // broadcast operation, E1
  input  logic        op_valid,
  input  logic [63:0] op_data,

  // SRAM q.0
  output logic        mem0_wen,
  output logic [8:0]  mem0_waddr,
  output logic [31:0] mem0_wdata,
  output logic [3:0]  mem0_wmask,
  output logic        mem0_ren,
  output logic [8:0]  mem0_raddr,
  input  logic [31:0] mem0_rdata,

  // SRAM q.1
  output logic        mem1_wen,
  output logic [8:0]  mem1_waddr,
  output logic [31:0] mem1_wdata,
  output logic [3:0]  mem1_wmask,
  output logic        mem1_ren,
  output logic [8:0]  mem1_raddr,
  input  logic [31:0] mem1_rdata,

  // ring links
  output logic [16:0] ring_a_out,
  output logic [16:0] ring_b_out,
  input  logic [16:0] ring_a_in,
  input  logic [16:0] ring_b_in,
  output logic        ring_a_in_credit,
  output logic        ring_b_in_credit,
  input  logic        ring_a_out_credit,
  input  logic        ring_b_out_credit,

  // mode control and status
  input  logic        ctl_mimd,
  input  logic        ctl_halt,
  // Only the low two circuit bits are defined.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  ctl_circuit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        st_halted,
  output logic        st_trap,
  output logic        st_busy,

  // scan, chains are stitched after synthesis
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = 4'b0;

  // controller to PEs
  logic             pe_issue;
  logic [1:0]       pe_mask_mode;
  logic             pe_operand_load;
  logic             pe_ring_load;
  logic [3:0][3:0]  pe_read_index0;
  logic [3:0]       pe_read_index1;
  logic [3:0][2:0]  pe_forward0;
  logic [2:0]       pe_forward1;
  logic [1:0]       pe_operand_b_select;
  logic [15:0]      pe_immediate;
  logic [3:0]       alu_subtract;
  logic             alu_select_sum;
  logic             alu_select_and;
  logic             alu_select_or;
  logic             alu_select_xor;
  logic             alu_select_min;
  logic             alu_select_max;
  logic             alu_select_shift;
  logic             alu_select_compare;
  logic             alu_select_move;
  logic             alu_shift_left;
  logic             alu_shift_arithmetic;
  logic             alu_compare_signed;
  logic             alu_compare_unsigned;
  logic             compare_op;
  logic             ring_op;
  logic             ring_right;
  logic             multiply_op;
  logic             multiply_signed;
  logic             multiply_result;
  logic             multiply_high;
  logic             write_rd;
  logic             load_result;
  logic [3:0]       write_index;

  // PEs to controller and core
  logic [3:0][15:0] read_data0;
  logic [3:0][15:0] read_data1;
  logic [3:0][15:0] store_data;
  logic [3:0]       active;
  // The core uses the adders and operand registers of PE 0 and PE 1 only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0] alu_result;
  logic [3:0][15:0] core_result;
  logic [3:0]       carry_out;
  logic [3:0][15:0] operand_a;
  logic [3:0][15:0] operand_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][15:0] ring_out;
  logic [3:0][15:0] ring_in;

  // core
  logic        core_mode;
  logic        core_mode_next;
  logic        start;
  logic [8:0]  start_word;
  logic        core_issue;
  logic [5:0]  core_alu_opcode;
  logic [3:0]  core_read_entry0;
  logic [3:0]  core_read_entry1;
  logic [31:0] core_operand_a;
  logic [31:0] core_operand_b;
  logic [3:0]  core_write_enable;
  logic [3:0]  core_write_entry;
  logic [31:0] core_write_data;
  logic        core_fetch;
  logic [8:0]  core_fetch_address;
  logic        core_read;
  logic        core_write;
  logic [8:0]  core_data_address;
  logic [31:0] core_store_data;
  logic [3:0]  core_store_mask;

  // core to ring
  logic        send_down_valid;
  logic        send_up_valid;
  logic [15:0] send_data;
  logic        send_down_ready;
  logic        send_up_ready;
  logic        receive_up_pop;
  logic        receive_down_pop;
  logic        receive_up_valid;
  logic        receive_down_valid;
  logic [15:0] receive_up_data;
  logic [15:0] receive_down_data;

  vpu_quad_control #(
    .RF_DEPTH(RF_DEPTH)
  ) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .quad_id            (quad_id),
    .op_valid           (op_valid),
    .op_data            (op_data),
    .core_mode          (core_mode),
    .start              (start),
    .start_word         (start_word),
    .core_issue         (core_issue),
    .core_alu_opcode    (core_alu_opcode),
    .core_read_entry0   (core_read_entry0),
    .core_read_entry1   (core_read_entry1),
    .core_write_entry   (core_write_entry),
    .core_fetch         (core_fetch),
    .core_fetch_address (core_fetch_address),
    .core_read          (core_read),
    .core_write         (core_write),
    .core_data_address  (core_data_address),
    .core_write_data    (core_store_data),
    .core_write_mask    (core_store_mask),
    .pe_issue           (pe_issue),
    .pe_mask_mode       (pe_mask_mode),
    .pe_operand_load    (pe_operand_load),
    .pe_ring_load       (pe_ring_load),
    .pe_read_index0     (pe_read_index0),
    .pe_read_index1     (pe_read_index1),
    .pe_forward0        (pe_forward0),
    .pe_forward1        (pe_forward1),
    .pe_operand_b_select(pe_operand_b_select),
    .pe_immediate       (pe_immediate),
    .pe_store_data      (store_data),
    .pe_active          (active),
    .alu_subtract       (alu_subtract),
    .alu_select_sum     (alu_select_sum),
    .alu_select_and     (alu_select_and),
    .alu_select_or      (alu_select_or),
    .alu_select_xor     (alu_select_xor),
    .alu_select_min     (alu_select_min),
    .alu_select_max     (alu_select_max),
    .alu_select_shift   (alu_select_shift),
    .alu_select_compare (alu_select_compare),
    .alu_select_move    (alu_select_move),
    .alu_shift_left     (alu_shift_left),
    .alu_shift_arithmetic(alu_shift_arithmetic),
    .alu_compare_signed (alu_compare_signed),
    .alu_compare_unsigned(alu_compare_unsigned),
    .compare_op         (compare_op),
    .ring_op            (ring_op),
    .ring_right         (ring_right),
    .multiply_op        (multiply_op),
    .multiply_signed    (multiply_signed),
    .multiply_result    (multiply_result),
    .multiply_high      (multiply_high),
    .write_rd           (write_rd),
    .load_result        (load_result),
    .write_index        (write_index),
    .mem0_wen           (mem0_wen),
    .mem0_waddr         (mem0_waddr),
    .mem0_wdata         (mem0_wdata),
    .mem0_wmask         (mem0_wmask),
    .mem0_ren           (mem0_ren),
    .mem0_raddr         (mem0_raddr),
    .mem1_wen           (mem1_wen),
    .mem1_waddr         (mem1_waddr),
    .mem1_wdata         (mem1_wdata),
    .mem1_wmask         (mem1_wmask),
    .mem1_ren           (mem1_ren),
    .mem1_raddr         (mem1_raddr)
  );

  vpu_core #(
    .RF_DEPTH(RF_DEPTH)
  ) u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .quad_id           (quad_id),
    .start             (start),
    .start_word        (start_word),
    .ctl_mimd          (ctl_mimd),
    .ctl_halt          (ctl_halt),
    .core_mode         (core_mode),
    .core_mode_next    (core_mode_next),
    .halted            (st_halted),
    .trap              (st_trap),
    .running           (st_busy),
    .fetch             (core_fetch),
    .fetch_address     (core_fetch_address),
    .instruction_data  (mem0_rdata),
    .data_read         (core_read),
    .data_write        (core_write),
    .data_address      (core_data_address),
    .data_write_data   (core_store_data),
    .data_write_mask   (core_store_mask),
    .load_data         (mem1_rdata),
    .read_entry0       (core_read_entry0),
    .read_entry1       (core_read_entry1),
    .register_data0    (read_data0),
    .register_data1    (read_data1),
    .issue             (core_issue),
    .alu_opcode        (core_alu_opcode),
    .issue_operand_a   (core_operand_a),
    .issue_operand_b   (core_operand_b),
    .alu_result        ({core_result[1], core_result[0]}),
    .operand_a         ({operand_a[1], operand_a[0]}),
    .operand_b         ({operand_b[1], operand_b[0]}),
    .write_enable      (core_write_enable),
    .write_entry       (core_write_entry),
    .write_data        (core_write_data),
    .send_down_valid   (send_down_valid),
    .send_up_valid     (send_up_valid),
    .send_data         (send_data),
    .send_down_ready   (send_down_ready),
    .send_up_ready     (send_up_ready),
    .receive_up_pop    (receive_up_pop),
    .receive_down_pop  (receive_down_pop),
    .receive_up_valid  (receive_up_valid),
    .receive_down_valid(receive_down_valid),
    .receive_up_data   (receive_up_data),
    .receive_down_data (receive_down_data)
  );

  // PEs; the even PE of a pair holds the low half of a core register
  logic [3:0][15:0] load_half;
  logic [3:0]       carry_chain;
  logic [3:0]       carry_in;

  assign load_half = {mem1_rdata, mem0_rdata};
  assign carry_chain = {2'b0, core_mode, 1'b0};
  assign carry_in = {2'b0, carry_out[0], 1'b0};

  for (genvar i = 0; i < 4; i++) begin : g_pe
    vpu_pe #(
      .RF_DEPTH(RF_DEPTH)
    ) u_pe (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .pe_number        ({quad_id, 2'(i)}),
      .core_mode_next   (core_mode_next),
      .issue            (pe_issue),
      .mask_mode        (pe_mask_mode),
      .operand_load     (pe_operand_load),
      .ring_load        (pe_ring_load),
      .read_index0      (pe_read_index0[i]),
      .read_index1      (pe_read_index1),
      .forward0         (pe_forward0[i]),
      .forward1         (pe_forward1),
      .operand_b_select (pe_operand_b_select),
      .immediate        (pe_immediate),
      .core_operand_a   (core_operand_a[16*(i%2)+:16]),
      .core_operand_b   (core_operand_b[16*(i%2)+:16]),
      .read_data0       (read_data0[i]),
      .read_data1       (read_data1[i]),
      .store_data       (store_data[i]),
      .active           (active[i]),
      .alu_subtract     (alu_subtract[i]),
      .alu_select_sum   (alu_select_sum),
      .alu_select_and   (alu_select_and),
      .alu_select_or    (alu_select_or),
      .alu_select_xor   (alu_select_xor),
      .alu_select_min   (alu_select_min),
      .alu_select_max   (alu_select_max),
      .alu_select_shift (alu_select_shift),
      .alu_select_compare(alu_select_compare),
      .alu_select_move  (alu_select_move),
      .alu_shift_left   (alu_shift_left),
      .alu_shift_arithmetic(alu_shift_arithmetic),
      .alu_compare_signed(alu_compare_signed),
      .alu_compare_unsigned(alu_compare_unsigned),
      .compare_op       (compare_op),
      .ring_op          (ring_op),
      .multiply_op      (multiply_op),
      .multiply_signed  (multiply_signed),
      .carry_chain      (carry_chain[i]),
      .carry_in         (carry_in[i]),
      .ring_in          (ring_in[i]),
      .alu_result       (alu_result[i]),
      .core_result      (core_result[i]),
      .carry_out        (carry_out[i]),
      .operand_a        (operand_a[i]),
      .operand_b        (operand_b[i]),
      .ring_out         (ring_out[i]),
      .multiply_result  (multiply_result),
      .multiply_high    (multiply_high),
      .write_rd         (write_rd),
      .load_result      (load_result),
      .write_index      (write_index),
      .load_data        (load_half[i]),
      .core_write_enable(core_write_enable[i]),
      .core_write_data  (core_write_data[16*(i%2)+:16])
    );
  end

  vpu_ring_switch u_ring (
    .clk               (clk),
    .rst_n             (rst_n),
    .downstream_is_a   (quad_id[0]),
    .core_mode         (core_mode),
    .start             (start),
    .circuit           (ctl_circuit[1:0]),
    .shift_right       (ring_right),
    .pe_ring_out       (ring_out),
    .pe_ring_in        (ring_in),
    .ring_a_out        (ring_a_out),
    .ring_b_out        (ring_b_out),
    .ring_a_in         (ring_a_in),
    .ring_b_in         (ring_b_in),
    .ring_a_in_credit  (ring_a_in_credit),
    .ring_b_in_credit  (ring_b_in_credit),
    .ring_a_out_credit (ring_a_out_credit),
    .ring_b_out_credit (ring_b_out_credit),
    .send_down_valid   (send_down_valid),
    .send_up_valid     (send_up_valid),
    .send_data         (send_data),
    .send_down_ready   (send_down_ready),
    .send_up_ready     (send_up_ready),
    .receive_up_pop    (receive_up_pop),
    .receive_down_pop  (receive_down_pop),
    .receive_up_valid  (receive_up_valid),
    .receive_down_valid(receive_down_valid),
    .receive_up_data   (receive_up_data),
    .receive_down_data (receive_down_data)
  );

endmodule
