// Line output control: SEND_LINE queue, row reads into three row buffers and the lout beats.
// A queued slot is read one row at a time. Each read takes an SRAM cycle from the issue stage,
// and its data reaches a row buffer beside the quads four edges after the grant. Beats leave
// the row buffers in order through the lout registers, which hold until lout_ready is high.
module vpu_line_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mimd,

  // line bus
  output logic        lout_valid,
  output logic        lout_last,
  output logic [63:0] lout_data,
  input  logic        lout_ready,

  // set-up
  input  logic [8:0]  lout_base,
  input  logic [10:0] lout_beats,
  input  logic [8:0]  lout_stride,

  // SEND_LINE queue
  input  logic        send_push,
  input  logic [3:0]  send_slot,
  output logic        send_pop,

  // SRAM cycles
  output logic        out_request,
  output logic        out_urgent_next,
  output logic        out_urgent_granted,
  input  logic        grant_out,
  output logic [8:0]  row_read_address,

  // row buffers beside the quads
  output logic        row_load,
  output logic [1:0]  row_load_buffer,
  output logic [1:0]  head_buffer,
  output logic [1:0]  head_advance,
  output logic        lout_go,
  input  logic [63:0] lane_beat [4],

  // counts
  output logic [1:0]  lines_sent,
  output logic        busy
);

  // queue of output slots
  logic [3:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_pop;

  assign send_pop = queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= '0;
      end
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (send_push) begin
        queue[queue_tail] <= send_slot;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, send_push} - {2'd0, queue_pop};
    end
  end

  // row reads
  logic        active;
  logic [10:0] beats_left;
  logic [1:0]  fill_buffer;
  logic [1:0]  allocated;
  logic        empty_line;
  logic        row_drained;
  logic        final_row;
  logic [8:0]  slot_offset;
  logic [3:0]  beats_ahead;

  logic [2:0]  row_beats [3];
  logic [2:0]  row_last;
  logic [2:0]  filled;

  logic [2:0]  read_valid;
  logic [1:0]  read_buffer [3];

  assign queue_pop = !active && (queue_count != 3'd0);
  assign empty_line = queue_pop && (lout_beats == 11'd0);
  assign slot_offset = 9'(queue[queue_head]) * lout_stride;
  assign final_row = (beats_left <= 11'd4);
  assign out_request = active && (allocated != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      beats_left <= '0;
      row_read_address <= '0;
      fill_buffer <= '0;
      row_beats[0] <= '0;
      row_beats[1] <= '0;
      row_beats[2] <= '0;
      row_last <= '0;
    end else begin
      if (queue_pop) begin
        active <= !empty_line;
        beats_left <= lout_beats;
        row_read_address <= lout_base + slot_offset;
      end else if (grant_out) begin
        active <= !final_row;
        beats_left <= beats_left - 11'd4;
        row_read_address <= row_read_address + 9'd1;
        fill_buffer <= (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
        row_beats[fill_buffer] <= final_row ? beats_left[2:0] : 3'd4;
        row_last[fill_buffer] <= final_row;
      end
    end
  end

  // The read register holds the row one edge after the SRAM edge, and the row
  // buffer must take it at the next edge because a LOAD may follow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_buffer[0] <= '0;
      read_buffer[1] <= '0;
      read_buffer[2] <= '0;
    end else begin
      read_valid <= {read_valid[1:0], grant_out};
      read_buffer[0] <= fill_buffer;
      read_buffer[1] <= read_buffer[0];
      read_buffer[2] <= read_buffer[1];
    end
  end

  assign row_load = read_valid[2];
  assign row_load_buffer = read_buffer[2];

  // beats
  logic [1:0] beat_index;
  logic       load_beat;
  logic       done;
  logic       beat_ready;
  logic       drain_ready;
  logic [3:0] beats_next;
  logic       active_next;

  always_comb begin
    beats_ahead = {allocated, 2'd0} - {2'd0, beat_index};
    for (int b = 0; b < 3; b++) begin
      if (filled[b]) begin
        beats_ahead = beats_ahead - 4'd4 + {1'b0, row_beats[b]};
      end
    end
  end

  // lout_go: the lout registers can take a beat. It is the only late term
  // (lout_ready is a port on the east edge), so it is kept apart from the
  // terms that come from registers.
  assign lout_go = !lout_valid || lout_ready;
  assign load_beat = filled[head_buffer] && lout_go && !mimd;
  assign row_drained = load_beat && ({1'b0, beat_index} + 3'd1 == row_beats[head_buffer]);

  // The head pointer after this cycle's beat, should the beat leave. Each lane
  // keeps its own copy of the head pointer (vpu_line_lane) and loads this
  // value when lout_go is high, as the head register does here: the five
  // registers hold the same value at every edge, and all reset to 0.
  logic [1:0] head_buffer_next;

  assign head_advance = (filled[head_buffer] && !mimd && ({1'b0, beat_index} + 3'd1 == row_beats[head_buffer]))
                        ? ((head_buffer == 2'd2) ? 2'd0 : head_buffer + 2'd1) : head_buffer;
  assign head_buffer_next = lout_go ? head_advance : head_buffer;

  // urgency of the next cycle
  // A read claims an SRAM cycle when seven beats or fewer are buffered or on
  // their way, because a claimed read reaches the lout register seven cycles
  // after the claim. The issue stage registers the urgency, so it is given
  // here for the next cycle, once without and once with a grant in this one.
  // A beat that can leave is counted as gone whatever lout_ready is. That can
  // only bring a claim forward, and it keeps the pin out of the path.
  assign beat_ready = filled[head_buffer];
  assign drain_ready = beat_ready && ({1'b0, beat_index} + 3'd1 == row_beats[head_buffer]);
  assign beats_next = beats_ahead - {3'd0, beat_ready} - (row_load ? 4'd4 - {1'b0, row_beats[row_load_buffer]} : 4'd0);
  assign active_next = queue_pop ? !empty_line : active;
  assign out_urgent_next = active_next && (allocated != 2'd3 || drain_ready) && (beats_next <= 4'd7);
  assign out_urgent_granted = !final_row && (allocated != 2'd2 || drain_ready) && (beats_next <= 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      head_buffer <= '0;
      beat_index <= '0;
      allocated <= '0;
      lout_valid <= 1'b0;
      lout_last <= 1'b0;
      lout_data <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (row_load && (row_load_buffer == 2'(b))) begin
          filled[b] <= 1'b1;
        end else if (row_drained && (head_buffer == 2'(b))) begin
          filled[b] <= 1'b0;
        end
      end
      allocated <= allocated + {1'b0, grant_out} - {1'b0, row_drained};
      if (load_beat) begin
        lout_data <= lane_beat[beat_index];
        lout_last <= row_drained && row_last[head_buffer];
        beat_index <= row_drained ? 2'd0 : beat_index + 2'd1;
      end
      head_buffer <= head_buffer_next;
      lout_valid <= load_beat || (lout_valid && !lout_ready);
    end
  end

  // lines sent, counted in LOUT_COUNT by the issue stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= lout_valid && lout_ready && lout_last;
    end
  end

  assign lines_sent = {1'b0, done} + {1'b0, empty_line};

  assign busy = active || (queue_count != 3'd0) || (allocated != 2'd0) || lout_valid || done;

endmodule
