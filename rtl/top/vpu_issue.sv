// Issue stage: decode, scoreboard, SRAM reservations, line-unit arbitration and mode control.
// The operation at the head of the input buffer is checked against the results still in
// flight, the line counts and the SRAM cycles that the line-transfer unit has claimed, and
// is then loaded into the broadcast register (E1). Every LOAD, STORE or IMEM_WRITE reserves
// the SRAM edge at its E4. The line unit takes only edges left unreserved, and claims one
// for itself when waiting longer would stall the line bus.
module vpu_issue
  import vpu_pkg::*;
#(
  parameter int RF_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // input buffer
  input  logic        head_valid,
  input  logic [63:0] head_op,
  output logic        head_issue,
  output logic        mimd_next,

  // broadcast to the quads
  output logic        quad_op_valid,
  output logic [63:0] quad_op_data,
  output logic        mimd,
  input  logic [3:0]  quad_halted,
  input  logic [3:0]  quad_trap,
  output logic        halt_clear,

  // line-transfer unit
  input  logic        line_written,
  input  logic [1:0]  lines_sent,
  output logic [15:0] lin_count,
  output logic [15:0] lout_count,
  input  logic        line_busy,
  output logic        send_push,
  output logic [3:0]  send_slot,
  input  logic        send_pop,
  output logic        release_line,
  input  logic        in_request,
  input  logic [1:0]  in_need_next,
  input  logic        out_request,
  input  logic [1:0]  out_need_next,
  output logic        grant_in,
  output logic        grant_out,

  // status
  output logic        stat_busy,
  output logic [3:0]  stat_halted,
  output logic        stat_trap
);

  function automatic logic [3:0] register_index(input logic [3:0] number);
    return 4'(int'(number) % RF_DEPTH);
  endfunction

  // head decode
  logic [5:0] opcode;
  logic [3:0] rd;
  logic [3:0] rs1;
  logic [3:0] rs2;
  logic [3:0] rs3;
  logic [1:0] bsel;
  logic [15:0] operand;

  assign opcode = head_op[OPCODE_HI:OPCODE_LO];
  assign rd = register_index(head_op[RD_LO+:4]);
  assign rs1 = register_index(head_op[RS1_LO+:4]);
  assign rs2 = register_index(head_op[RS2_LO+:4]);
  assign rs3 = register_index(head_op[RS3_LO+:4]);
  assign bsel = head_op[BSEL_LO+:2];
  assign operand = head_op[15:0];

  logic is_alu;
  logic is_mov;
  logic is_mul;
  logic is_load;
  logic is_store;
  logic is_shift;
  logic is_wait_line;
  logic is_send_line;
  logic is_release_line;
  logic is_wait_sent;
  logic is_start;
  logic is_imem_write;

  assign is_alu = (opcode >= OP_ADD) && (opcode <= OP_CMPLTU);
  assign is_mov = (opcode == OP_MOV);
  assign is_mul = (opcode == OP_MUL) || (opcode == OP_MULH) || (opcode == OP_MULHU);
  assign is_load = (opcode == OP_LOAD);
  assign is_store = (opcode == OP_STORE);
  assign is_shift = (opcode == OP_RSHR) || (opcode == OP_RSHL);
  assign is_wait_line = (opcode == OP_WAIT_LINE);
  assign is_send_line = (opcode == OP_SEND_LINE);
  assign is_release_line = (opcode == OP_RELEASE_LINE);
  assign is_wait_sent = (opcode == OP_WAIT_SENT);
  assign is_start = (opcode == OP_START);
  assign is_imem_write = (opcode == OP_IMEM_WRITE);

  logic uses_rs1;
  logic uses_rs2;
  logic uses_rs3;
  logic uses_sram;
  logic top_only;
  logic writes_late;
  logic writes_very_late;

  assign uses_rs1 = is_alu || is_mul || is_shift;
  assign uses_rs2 = ((is_alu || is_mov || is_mul) && (bsel == BSEL_RS2)) || is_store;
  assign uses_rs3 = is_shift;
  assign uses_sram = is_load || is_store || is_imem_write;
  assign top_only = is_wait_line || is_send_line || is_release_line || is_wait_sent;
  assign writes_late = is_shift;
  assign writes_very_late = is_mul || is_load;

  // scoreboard of results not yet forwarded
  logic       e1_late;
  logic       e1_very_late;
  logic [3:0] e1_rd;
  logic       e2_very_late;
  logic [3:0] e2_rd;
  logic       depends_e1;
  logic       depends_e2;

  assign depends_e1 = (uses_rs1 && (rs1 == e1_rd)) || (uses_rs2 && (rs2 == e1_rd)) || (uses_rs3 && (rs3 == e1_rd));
  assign depends_e2 = (uses_rs1 && (rs1 == e2_rd)) || (uses_rs2 && (rs2 == e2_rd)) || (uses_rs3 && (rs3 == e2_rd));

  // A count has reached its operand when the difference is zero or positive
  // as a signed 16-bit number, so the counts may wrap.
  function automatic logic reached(input logic [15:0] count, input logic [15:0] target);
    return signed'(count - target) >= 16'sd0;
  endfunction

  // SRAM edges two and three cycles ahead
  logic reserved2;
  logic reserved3;
  logic claimed3;
  logic start_in_e1;
  logic mode_hold;
  logic [1:0] in_need;
  logic [1:0] out_need;
  logic [1:0] free_edges;
  logic claim;
  logic [5:1] pipe;
  logic [2:0] sends_queued;
  logic send_queue_full;

  // nothing issues and the line unit takes no SRAM cycle from START onwards
  assign mode_hold = mimd || start_in_e1;

  // Each line unit counts the rows that must claim an SRAM cycle now. A row
  // claims the edge four cycles ahead when the unreserved edges two and three
  // cycles ahead (each granted to the unit, and each claimed edge among them)
  // are fewer than the unit's count, and the head is held if it would reserve
  // that edge. Claims may follow in consecutive cycles while the count stays
  // ahead. The counts come from registers here, because the line units sit up
  // to half the die away and their state cannot reach the broadcast register
  // in one cycle.
  assign free_edges = {1'b0, !reserved2} + {1'b0, !reserved3};
  assign claim = ((in_need > free_edges) || (out_need > free_edges)) && !mode_hold;
  assign grant_in = in_request && !reserved2 && !mode_hold;
  assign grant_out = out_request && !reserved2 && !mode_hold;

  // issue rules
  logic hold;

  always_comb begin
    hold = 1'b0;
    if ((e1_late || e1_very_late) && depends_e1) begin
      hold = 1'b1;
    end
    if (e2_very_late && depends_e2) begin
      hold = 1'b1;
    end
    if (is_wait_line && !reached(lin_count, operand)) begin
      hold = 1'b1;
    end
    if (is_wait_sent && !reached(lout_count, operand)) begin
      hold = 1'b1;
    end
    if (is_send_line && send_queue_full) begin
      hold = 1'b1;
    end
    if (is_start && ((|pipe) || quad_op_valid || claim || claimed3)) begin
      hold = 1'b1;
    end
    if (uses_sram && claim) begin
      hold = 1'b1;
    end
    if (mode_hold) begin
      hold = 1'b1;
    end
  end

  assign head_issue = head_valid && !hold;
  assign send_push = head_issue && is_send_line;
  assign send_slot = head_op[3:0];

  // broadcast register (E1) and scoreboard
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_op_valid <= 1'b0;
      quad_op_data <= '0;
      start_in_e1 <= 1'b0;
      e1_late <= 1'b0;
      e1_very_late <= 1'b0;
      e1_rd <= '0;
      e2_very_late <= 1'b0;
      e2_rd <= '0;
      pipe <= '0;
    end else begin
      quad_op_valid <= head_issue && !top_only;
      if (head_issue) begin
        quad_op_data <= head_op;
      end
      start_in_e1 <= head_issue && is_start;
      e1_late <= head_issue && writes_late;
      e1_very_late <= head_issue && writes_very_late;
      e1_rd <= rd;
      e2_very_late <= e1_very_late;
      e2_rd <= e1_rd;
      pipe <= {pipe[4:1], quad_op_valid};
    end
  end

  // reservations and claims
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved2 <= 1'b0;
      reserved3 <= 1'b0;
      claimed3 <= 1'b0;
      in_need <= '0;
      out_need <= '0;
    end else begin
      reserved2 <= reserved3;
      reserved3 <= head_issue && uses_sram;
      claimed3 <= claim;
      // a grant in this cycle takes the first row of the unit's count
      in_need <= (grant_in && (in_need_next != 2'd0)) ? in_need_next - 2'd1 : in_need_next;
      out_need <= (grant_out && (out_need_next != 2'd0)) ? out_need_next - 2'd1 : out_need_next;
    end
  end

  // line counts and the SEND_LINE queue
  // The queue itself is in the line unit. Its occupancy is counted again here,
  // with the same updates, so that the issue rules read only local registers.
  assign send_queue_full = sends_queued[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_count <= '0;
      lout_count <= '0;
      sends_queued <= '0;
    end else begin
      if (line_written) begin
        lin_count <= lin_count + 16'd1;
      end
      lout_count <= lout_count + {14'd0, lines_sent};
      sends_queued <= sends_queued + {2'd0, send_push} - {2'd0, send_pop};
    end
  end

  // RELEASE_LINE counts once every earlier LOAD has passed E4
  logic [2:0] release_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pipe <= '0;
    end else begin
      release_pipe <= {release_pipe[1:0], head_issue && is_release_line};
    end
  end

  assign release_line = release_pipe[2];

  // MIMD mode
  logic [3:0] halted;
  logic       armed;
  logic       all_halted;

  // The halt flags of the previous run may still be high just after START, so
  // the exit waits until they have been seen low once.
  assign all_halted = armed && (&halted);
  assign mimd_next = start_in_e1 || (mimd && !all_halted);
  assign halt_clear = mimd && all_halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mimd <= 1'b0;
      armed <= 1'b0;
      halted <= '0;
      stat_trap <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      mimd <= mimd_next;
      armed <= mimd && !all_halted && (armed || !(&halted));
      halted <= quad_halted;
      stat_trap <= |quad_trap;
      stat_busy <= head_valid || quad_op_valid || (|pipe) || line_busy;
    end
  end

  assign stat_halted = halted;

endmodule
