// One direction of the MIMD ring through a quad: receive buffer, pass-through and own send.
// A word from the neighbour lands in the input register. In delivery mode it moves on into
// the four-entry buffer that the core reads. In pass-through mode it leaves on the far link in
// the next cycle if a credit is there, and otherwise waits in the same buffer, so the
// neighbour's four credits always find room. Passed words go ahead of the core's own send.
module vpu_ring_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        clear,
  input  logic        pass_through,
  input  logic [16:0] link_in,
  input  logic        credit_in,
  output logic [16:0] link_out,
  output logic        credit_out,
  input  logic        send_valid,
  input  logic [15:0] send_data,
  output logic        send_ready,
  input  logic        receive_pop,
  output logic        receive_valid,
  output logic [15:0] receive_data
);

  logic        pass_q;
  logic        input_valid_q;
  logic [15:0] input_data_q;
  logic [15:0] buffer_q [4];
  logic [2:0]  count_q;
  logic        link_valid_q;
  logic [15:0] link_data_q;
  logic [2:0]  credits_q;
  logic        credit_out_q;

  // output selection
  logic buffer_filled;
  logic pass_from_buffer;
  logic pass_from_input;
  logic out_valid;
  logic sent_buffer;
  logic sent_input;

  assign buffer_filled = count_q != 3'd0;
  assign pass_from_buffer = pass_q && buffer_filled;
  assign pass_from_input = pass_q && !buffer_filled && input_valid_q;
  assign out_valid = enable && credits_q != 3'd0
                  && (pass_from_buffer || pass_from_input || link_valid_q);
  assign sent_buffer = out_valid && pass_from_buffer;
  assign sent_input = out_valid && pass_from_input;

  always_comb begin
    if (pass_from_buffer) begin
      link_out = {out_valid, buffer_q[0]};
    end else if (pass_from_input) begin
      link_out = {out_valid, input_data_q};
    end else begin
      link_out = {out_valid, link_data_q};
    end
  end

  // core side
  logic popped;

  assign receive_valid = !pass_q && buffer_filled;
  assign receive_data = buffer_q[0];
  assign popped = receive_pop && receive_valid;
  assign send_ready = !link_valid_q;
  assign credit_out = credit_out_q;

  // buffer
  logic       push;
  logic       pop;
  logic [2:0] write_slot;

  assign push = input_valid_q && !sent_input;
  assign pop = sent_buffer || popped;
  assign write_slot = count_q - {2'b0, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && write_slot == 3'(i)) begin
        buffer_q[i] <= input_data_q;
      end else if (pop) begin
        buffer_q[i] <= buffer_q[i < 3 ? i + 1 : 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= link_in[15:0];
    if (send_valid && send_ready) begin
      link_data_q <= send_data;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q        <= 1'b0;
      input_valid_q <= 1'b0;
      count_q       <= 3'd0;
      link_valid_q  <= 1'b0;
      credits_q     <= 3'd4;
      credit_out_q  <= 1'b0;
    end else if (clear) begin
      pass_q        <= pass_through;
      input_valid_q <= 1'b0;
      count_q       <= 3'd0;
      link_valid_q  <= 1'b0;
      credits_q     <= 3'd4;
      credit_out_q  <= 1'b0;
    end else begin
      input_valid_q <= enable && link_in[16];
      count_q       <= count_q + {2'b0, push} - {2'b0, pop};
      if (send_valid && send_ready) begin
        link_valid_q <= 1'b1;
      end else if (out_valid && !pass_from_buffer && !pass_from_input) begin
        link_valid_q <= 1'b0;
      end
      credits_q    <= credits_q - {2'b0, out_valid} + {2'b0, enable && credit_in};
      credit_out_q <= enable && (sent_buffer || sent_input || popped);
    end
  end

endmodule
