// One direction of the MIMD ring through a quad: receive buffer, pass-through and own send.
// A word from the neighbour waits at the head of the channel, in the input register or in the
// four-entry buffer behind it, until the core reads it or, in pass-through mode, it goes on
// ahead of the core's own send. The next word for the far link is chosen a cycle early and
// loaded into the output register, which drives the pin through the boundary switch only.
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
  logic        out_valid_q;
  logic [15:0] out_data_q;
  logic [2:0]  credits_q;
  logic        credit_out_q;

  // head of the channel
  // An arriving word is taken straight from the input register while the buffer is empty.
  // This keeps the credit loop at four cycles, so four credits carry one word per cycle.
  logic        buffer_filled;
  logic        head_valid;
  logic [15:0] head_data;

  assign buffer_filled = count_q != 3'd0;
  assign head_valid = buffer_filled || input_valid_q;
  assign head_data = buffer_filled ? buffer_q[0] : input_data_q;

  // next link word
  logic pass_valid;
  logic out_load;
  logic sent_pass;

  assign pass_valid = pass_q && head_valid;
  assign out_load = enable && credits_q != 3'd0 && (pass_valid || link_valid_q);
  assign sent_pass = out_load && pass_valid;

  assign link_out = {out_valid_q, out_data_q};

  // core side
  logic popped;

  assign receive_valid = !pass_q && head_valid;
  assign receive_data = head_data;
  assign popped = receive_pop && receive_valid;
  assign send_ready = !link_valid_q;
  assign credit_out = credit_out_q;

  // buffer
  logic       head_taken;
  logic       push;
  logic       pop;
  logic [2:0] write_slot;

  assign head_taken = sent_pass || popped;
  assign push = input_valid_q && (buffer_filled || !head_taken);
  assign pop = head_taken && buffer_filled;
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

  // data registers
  always_ff @(posedge clk) begin
    input_data_q <= link_in[15:0];
    if (send_valid && send_ready) begin
      link_data_q <= send_data;
    end
    out_data_q <= pass_valid ? head_data : link_data_q;
  end

  // credit count
  // The returned credit selects between two precomputed counts instead of entering the
  // adder, because the credit pin has the same 8.0 ns input budget as the link.
  logic       credit_returned;
  logic [2:0] credits_left;

  assign credit_returned = enable && credit_in;
  assign credits_left = credits_q - {2'b0, out_load};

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
      end else if (out_load && !pass_valid) begin
        link_valid_q <= 1'b0;
      end
      credits_q    <= credit_returned ? credits_left + 3'd1 : credits_left;
      credit_out_q <= enable && head_taken;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (clear) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_load;
    end
  end

endmodule
