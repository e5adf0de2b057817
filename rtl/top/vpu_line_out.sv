// Line output control: SEND_LINE queue, row reads into four row buffers and the lout beats.
// A queued slot is read one row at a time. Each read takes an SRAM cycle from the issue stage,
// and its data reaches a row buffer beside the quads four edges after the grant. Beats leave
// the row buffers in order through the lout registers, which hold until lout_ready is high.
module vpu_line_out
  import vpu_pkg::*;
(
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
  output logic [1:0]  out_need_next,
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
  localparam int ROWS = LINE_OUT_ROWS;

  logic        active;
  logic [10:0] beats_left;
  logic [1:0]  fill_buffer;
  logic [2:0]  allocated;
  logic        empty_line;
  logic        idle;
  logic        pop_without_grant;
  logic        row_drained;
  logic        final_row;
  logic [8:0]  slot_offset;

  logic [2:0]  row_beats [ROWS];
  logic [ROWS-1:0] row_last;
  logic [ROWS-1:0] row_held;
  logic [ROWS-1:0] filled;

  logic [2:0]  read_valid;
  logic [1:0]  read_buffer [3];

  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    return (buffer == 2'(ROWS - 1)) ? 2'd0 : buffer + 2'd1;
  endfunction

  // A line of beats is taken from the queue when no line is being read, or
  // in the cycle in which the last row of the line before it is granted, so
  // that its first row can be granted in the next cycle. A line of no beats
  // is taken, and counted as sent, only once every beat before it has left
  // the lout registers (LOUT_COUNT counts lines in order).
  assign final_row = (beats_left <= 11'd4);
  assign idle = !active && (allocated == 3'd0) && !lout_valid;
  assign pop_without_grant = (queue_count != 3'd0) && ((lout_beats == 11'd0) ? idle : !active);
  assign queue_pop = pop_without_grant || ((queue_count != 3'd0) && (lout_beats != 11'd0) && grant_out && final_row);
  assign empty_line = queue_pop && (lout_beats == 11'd0);
  assign slot_offset = 9'(queue[queue_head]) * lout_stride;
  assign out_request = active && (allocated != 3'(ROWS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      beats_left <= '0;
      row_read_address <= '0;
      fill_buffer <= '0;
      for (int b = 0; b < ROWS; b++) begin
        row_beats[b] <= '0;
      end
      row_last <= '0;
    end else begin
      if (grant_out) begin
        fill_buffer <= next_buffer(fill_buffer);
        row_beats[fill_buffer] <= final_row ? beats_left[2:0] : 3'd4;
        row_last[fill_buffer] <= final_row;
      end
      if (queue_pop) begin
        active <= !empty_line;
        beats_left <= lout_beats;
        row_read_address <= lout_base + slot_offset;
      end else if (grant_out) begin
        active <= !final_row;
        beats_left <= beats_left - 11'd4;
        row_read_address <= row_read_address + 9'd1;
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

  assign beat_ready = filled[head_buffer] && !mimd;
  assign drain_ready = beat_ready && ({1'b0, beat_index} + 3'd1 == row_beats[head_buffer]);
  assign head_advance = drain_ready ? next_buffer(head_buffer) : head_buffer;
  assign head_buffer_next = lout_go ? head_advance : head_buffer;

  // Urgency: the number of rows that must claim an SRAM cycle now. A claimed
  // read reaches the lout register seven cycles after the claim, so a row is
  // urgent when seven beats or fewer are buffered, in flight or in the rows
  // before it. The rows counted are those of the line being read and of the
  // next queued line, each row with its own number of beats, and no more rows
  // than there are free buffers. The issue stage registers the count, so it is
  // given here for the next cycle, as if no row were granted in this one; a
  // grant takes the first of the counted rows, and the issue stage then takes
  // one off the count. A beat that can leave is counted as gone whatever
  // lout_ready is. That can only bring a claim forward, and it keeps the pin
  // out of the path. A buffer counts as free only once its row has drained,
  // so a claimed edge always finds a buffer for its row.
  logic [4:0]  beats_held;
  logic [4:0]  ahead0;
  logic [4:0]  ahead1;
  logic [4:0]  ahead2;
  logic [2:0]  free_rows;
  logic        active_after;
  logic [10:0] beats_after;
  logic        line_behind;
  logic [2:0]  next_line_row0;
  logic [2:0]  row0;
  logic [2:0]  row1;
  logic        has_row1;
  logic        has_row2;
  logic        urgent0;
  logic        urgent1;
  logic        urgent2;

  always_comb begin
    beats_held = 5'd0;
    for (int b = 0; b < ROWS; b++) begin
      if (row_held[b]) begin
        beats_held = beats_held + {2'd0, row_beats[b]};
      end
    end
  end

  function automatic logic [2:0] row_size(input logic [10:0] beats);
    return (beats >= 11'd4) ? 3'd4 : beats[2:0];
  endfunction

  assign ahead0 = beats_held - {3'd0, beat_index} - {4'd0, beat_ready};
  assign free_rows = 3'(ROWS) - allocated + {2'd0, drain_ready};
  assign active_after = pop_without_grant ? (lout_beats != 11'd0) : active;
  assign beats_after = pop_without_grant ? lout_beats : beats_left;
  assign line_behind = ((queue_count - {2'd0, pop_without_grant}) != 3'd0) && (lout_beats != 11'd0);
  assign next_line_row0 = row_size(lout_beats);
  assign row0 = row_size(beats_after);
  assign row1 = (beats_after > 11'd4) ? row_size(beats_after - 11'd4) : next_line_row0;
  assign has_row1 = (beats_after > 11'd4) || line_behind;
  assign has_row2 = (beats_after > 11'd8) || ((beats_after > 11'd4) && line_behind)
                    || (line_behind && (lout_beats > 11'd4));
  assign ahead1 = ahead0 + {2'd0, row0};
  assign ahead2 = ahead1 + {2'd0, row1};
  assign urgent0 = active_after && (free_rows >= 3'd1) && (ahead0 <= 5'd7);
  assign urgent1 = urgent0 && has_row1 && (free_rows >= 3'd2) && (ahead1 <= 5'd7);
  assign urgent2 = urgent1 && has_row2 && (free_rows >= 3'd3) && (ahead2 <= 5'd7);
  assign out_need_next = {1'b0, urgent0} + {1'b0, urgent1} + {1'b0, urgent2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      row_held <= '0;
      head_buffer <= '0;
      beat_index <= '0;
      allocated <= '0;
      lout_valid <= 1'b0;
      lout_last <= 1'b0;
      lout_data <= '0;
    end else begin
      for (int b = 0; b < ROWS; b++) begin
        if (row_load && (row_load_buffer == 2'(b))) begin
          filled[b] <= 1'b1;
        end else if (row_drained && (head_buffer == 2'(b))) begin
          filled[b] <= 1'b0;
        end
        if (grant_out && (fill_buffer == 2'(b))) begin
          row_held[b] <= 1'b1;
        end else if (row_drained && (head_buffer == 2'(b))) begin
          row_held[b] <= 1'b0;
        end
      end
      allocated <= allocated + {2'd0, grant_out} - {2'd0, row_drained};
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
