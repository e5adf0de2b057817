// Operation link input register, skid register and operation counters
module vpu_op_input (
  input  logic        clk,
  input  logic        rst_n,

  // operation link
  input  logic        op_valid,
  input  logic [63:0] op_data,
  output logic        op_ready,

  // issue stage
  output logic        head_valid,
  output logic [63:0] head_op,
  input  logic        head_issue,
  input  logic        array_busy_next,

  // counters
  output logic [31:0] ops_accepted,
  output logic [31:0] stall_cycles
);

  logic        input_valid;
  logic [63:0] input_op;
  logic        skid_valid;
  logic [63:0] skid_op;
  logic        link_valid;
  logic        link_ready;

  logic        input_stays;
  logic        input_valid_next;
  logic        skid_valid_next;
  logic        ready_next;

  // oldest entry first
  assign head_valid = skid_valid || input_valid;
  assign head_op = skid_valid ? skid_op : input_op;

  // The input register keeps its operation only when both entries are full
  // and the head is held; op_ready is low in that cycle.
  assign input_stays = skid_valid && !head_issue;

  always_comb begin
    if (op_ready) begin
      input_valid_next = op_valid;
    end else if (input_stays) begin
      input_valid_next = input_valid;
    end else begin
      input_valid_next = 1'b0;
    end
  end

  always_comb begin
    if (input_stays) begin
      skid_valid_next = skid_valid;
    end else if (skid_valid || !head_issue) begin
      skid_valid_next = input_valid;
    end else begin
      skid_valid_next = 1'b0;
    end
  end

  // op_ready assumes an operation arrives whenever it is high, so the pin
  // never reaches the ready register.
  assign ready_next = !array_busy_next && (!skid_valid_next || (!op_ready && !input_valid_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_op <= '0;
      skid_valid <= 1'b0;
      skid_op <= '0;
      op_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      if (op_ready) begin
        input_op <= op_data;
      end
      skid_valid <= skid_valid_next;
      if (!input_stays && (skid_valid || !head_issue)) begin
        skid_op <= input_op;
      end
      op_ready <= ready_next;
    end
  end

  // link activity counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_ready <= 1'b0;
      ops_accepted <= '0;
      stall_cycles <= '0;
    end else begin
      link_valid <= op_valid;
      link_ready <= op_ready;
      if (link_valid && link_ready) begin
        ops_accepted <= ops_accepted + 32'd1;
      end
      if (link_valid && !link_ready) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
    end
  end

endmodule
