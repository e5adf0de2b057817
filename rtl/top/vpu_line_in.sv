// Line input control: beat placement, row buffers, slot arithmetic and the released-line count.
// Beats are registered at the pins, with one skid register behind, and the oldest beat moves
// into a beat register, from which it is written into one of three row buffers beside the quad
// it belongs to. A complete row (or the short last row of a line) asks the issue stage for an
// SRAM cycle and is written to every SRAM whose beat arrived. After a core reset the beats up
// to and including the next lin_last are dropped.
module vpu_line_in
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // line bus
  input  logic        lin_valid,
  input  logic        lin_last,
  input  logic [63:0] lin_data,
  output logic        lin_ready,

  // set-up and control
  input  logic        mimd_next,
  input  logic [8:0]  lin_base,
  input  logic [3:0]  lin_slots,
  input  logic [8:0]  lin_stride,
  input  logic        release_line,

  // SRAM cycles
  output logic        in_request,
  output logic [1:0]  in_need_next,
  input  logic        grant_in,

  // row buffers beside the quads
  output logic [63:0] beat_data,
  output logic        beat_write,
  output logic [1:0]  beat_quad,
  output logic [1:0]  beat_buffer,
  output logic [3:0]  row_write_quads,
  output logic [8:0]  row_write_address,
  output logic [1:0]  row_write_buffer,

  // counts
  output logic        line_written,
  output logic [15:0] lin_released,
  output logic        busy
);

  // pin register and skid register
  logic        pin_valid;
  logic        pin_last;
  logic [63:0] pin_data;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        head_valid;
  logic        head_last;
  logic        move;
  logic        pin_stays;
  logic        pin_valid_next;
  logic        skid_valid_next;

  assign head_valid = skid_valid || pin_valid;
  assign head_last = skid_valid ? skid_last : pin_last;
  assign pin_stays = skid_valid && !move;

  always_comb begin
    if (lin_ready) begin
      pin_valid_next = lin_valid;
    end else if (pin_stays) begin
      pin_valid_next = pin_valid;
    end else begin
      pin_valid_next = 1'b0;
    end
  end

  always_comb begin
    if (pin_stays) begin
      skid_valid_next = skid_valid;
    end else if (skid_valid || !move) begin
      skid_valid_next = pin_valid;
    end else begin
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      pin_data <= '0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_data <= '0;
    end else begin
      pin_valid <= pin_valid_next;
      if (lin_ready) begin
        pin_last <= lin_last;
        pin_data <= lin_data;
      end
      skid_valid <= skid_valid_next;
      if (!pin_stays && (skid_valid || !move)) begin
        skid_last <= pin_last;
        skid_data <= pin_data;
      end
    end
  end

  // beat register
  // The row buffers of all four lanes load from this register. Selected
  // straight from the pin and skid registers, the beat missed setup by up to
  // 1.26 ns in the far lanes, because the skid select was buffered out to 64
  // multiplexers spread along the way.
  logic        beat_valid;
  logic        beat_last;
  logic        place;

  assign move = head_valid && (!beat_valid || place);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_data <= '0;
    end else begin
      if (move || place) begin
        beat_valid <= move;
      end
      if (move) begin
        beat_last <= head_last;
        beat_data <= skid_valid ? skid_data : pin_data;
      end
    end
  end

  // line and row state
  localparam int ROWS = LINE_IN_ROWS;

  logic        discard;
  logic        in_line;
  logic [1:0]  beat_index;
  logic [3:0]  fill_quads;
  logic [1:0]  fill_buffer;
  logic [8:0]  row_address;
  logic [8:0]  next_line_row;

  // rows waiting for an SRAM cycle, oldest at drain_buffer
  logic [ROWS-1:0] pending;
  logic [3:0]  pending_quads [ROWS];
  logic [8:0]  pending_row [ROWS];
  logic [ROWS-1:0] pending_last;
  logic [1:0]  drain_buffer;

  logic        accept;
  logic        complete;
  logic        line_end;
  logic [8:0]  row_now;
  logic [3:0]  quads_now;
  logic [3:0]  slot_now;
  logic [3:0]  slot_next;
  logic [3:0]  slot_after;
  logic [8:0]  slot_offset;
  logic        serve_pending;
  logic        serve_complete;
  logic [ROWS-1:0] pending_next;

  function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
    return (buffer == 2'(ROWS - 1)) ? 2'd0 : buffer + 2'd1;
  endfunction

  // The first beat of a row waits while its buffer still holds a row that has
  // not been written. Dropped beats never wait.
  assign place = beat_valid && (discard || (beat_index != 2'd0) || !pending[fill_buffer]);
  assign accept = place && !discard;
  assign complete = accept && (beat_last || (beat_index == 2'd3));
  assign line_end = accept && beat_last;
  assign row_now = in_line ? row_address : next_line_row;
  assign quads_now = ((beat_index == 2'd0) ? 4'd0 : fill_quads) | (4'd1 << beat_index);
  assign slot_after = line_end ? slot_next : slot_now;
  assign slot_offset = 9'(slot_after) * lin_stride;

  // Slot of the next line
  // Line n goes to slot n mod LIN_SLOTS whatever LIN_SLOTS was for the lines
  // before it. We keep n mod k for every slot count k and select the current
  // one, which also stays exact where the 16-bit LIN_COUNT wraps.
  logic [15:0][3:0] residue;

  assign residue[1:0] = '0;

  for (genvar k = 2; k < 16; k++) begin : g_residue
    localparam int WIDTH = $clog2(k);

    logic [WIDTH-1:0] count;
    logic [WIDTH-1:0] stepped;

    assign stepped = (count == WIDTH'(k - 1)) ? '0 : count + 1'b1;
    assign residue[k] = 4'(count);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (line_end) begin
        count <= stepped;
      end
    end
  end

  assign slot_now = residue[lin_slots];
  assign slot_next = ((slot_now + 4'd1) >= lin_slots) ? 4'd0 : slot_now + 4'd1;

  assign beat_write = accept;
  assign beat_quad = beat_index;
  assign beat_buffer = fill_buffer;

  // Urgency: the number of waiting rows that must claim an SRAM cycle. A
  // waiting row is urgent once a beat behind it has been taken from the bus,
  // in the pin, skid or beat register or already placed. Counting the beat
  // only once placed is a cycle late, because with lines of two beats or more
  // the two rows after a row can hold just three beats (4, then 1 and 2). The
  // youngest row with no beat behind it is not urgent: the last row of a line
  // before a pause waits for a free edge. A full set of buffers counts as a
  // beat behind. The issue stage registers the count, so it is given for the
  // next cycle, with a beat placed now counted as held. A grant in this cycle
  // writes the oldest row, and the issue stage then takes one off the count.
  logic [1:0]  fill_buffer_after;
  logic [1:0]  beat_index_after;
  logic [ROWS-1:0] pending_after;
  logic [1:0]  waiting_after;
  logic        beat_taken;
  logic        beat_behind;

  assign fill_buffer_after = complete ? next_buffer(fill_buffer) : fill_buffer;
  assign beat_index_after = accept ? (complete ? 2'd0 : beat_index + 2'd1) : beat_index;
  assign pending_after = pending | (complete ? ROWS'(1) << fill_buffer : '0);
  assign beat_taken = head_valid || (beat_valid && !place);
  assign beat_behind = (beat_index_after != 2'd0) || pending_after[fill_buffer_after] || beat_taken;

  always_comb begin
    waiting_after = '0;
    for (int b = 0; b < ROWS; b++) begin
      waiting_after = waiting_after + {1'b0, pending_after[b]};
    end
  end

  assign in_request = pending[drain_buffer] || complete;
  assign in_need_next = (waiting_after == 2'd0) ? 2'd0 : (beat_behind ? waiting_after : waiting_after - 2'd1);
  assign serve_pending = grant_in && pending[drain_buffer];
  assign serve_complete = grant_in && !pending[drain_buffer];

  always_comb begin
    row_write_buffer = drain_buffer;
    if (pending[drain_buffer]) begin
      row_write_quads = pending_quads[drain_buffer];
      row_write_address = pending_row[drain_buffer];
    end else begin
      row_write_quads = quads_now;
      row_write_address = row_now;
    end
  end

  always_comb begin
    pending_next = pending;
    if (serve_pending) begin
      pending_next[drain_buffer] = 1'b0;
    end
    if (complete && !serve_complete) begin
      pending_next[fill_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b1;
      in_line <= 1'b0;
      beat_index <= '0;
      fill_quads <= '0;
      fill_buffer <= '0;
      row_address <= '0;
      next_line_row <= '0;
      pending <= '0;
      for (int b = 0; b < ROWS; b++) begin
        pending_quads[b] <= '0;
        pending_row[b] <= '0;
      end
      pending_last <= '0;
      drain_buffer <= '0;
    end else begin
      if (place && discard && beat_last) begin
        discard <= 1'b0;
      end

      // beat placement
      if (accept) begin
        fill_quads <= complete ? 4'd0 : quads_now;
        beat_index <= beat_index_after;
        in_line <= !beat_last;
        if (!in_line) begin
          row_address <= next_line_row;
        end
        if (complete) begin
          fill_buffer <= fill_buffer_after;
          row_address <= row_now + 9'd1;
          pending_quads[fill_buffer] <= quads_now;
          pending_row[fill_buffer] <= row_now;
          pending_last[fill_buffer] <= beat_last;
        end
      end

      // first row of the next line
      next_line_row <= lin_base + slot_offset;

      // rows waiting for the SRAMs
      pending <= pending_next;
      if (grant_in) begin
        drain_buffer <= next_buffer(drain_buffer);
      end
    end
  end

  // counts
  logic grant_last;
  logic last_written;

  assign grant_last = pending[drain_buffer] ? pending_last[drain_buffer] : beat_last;

  // LIN_COUNT itself is kept by the issue stage for WAIT_LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written <= 1'b0;
      lin_released <= '0;
    end else begin
      last_written <= grant_in && grant_last;
      if (release_line) begin
        lin_released <= lin_released + 16'd1;
      end
    end
  end

  assign line_written = last_written;

  // Line of the beat after the pin register. The partial line dropped after a
  // reset needs no slot.
  logic        arrive_discard;
  logic [15:0] arrive_line;
  logic        after_pin_discard;
  logic [15:0] after_pin_line;
  logic        pin_ends_line;

  assign pin_ends_line = pin_valid && !pin_stays && pin_last;
  assign after_pin_discard = arrive_discard && !pin_ends_line;
  assign after_pin_line = arrive_line + {15'd0, pin_ends_line && !arrive_discard};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_discard <= 1'b1;
      arrive_line <= '0;
    end else begin
      arrive_discard <= after_pin_discard;
      arrive_line <= after_pin_line;
    end
  end

  // lin_ready for the next cycle
  function automatic logic slot_open(input logic [15:0] line, input logic [15:0] released, input logic [3:0] slots);
    return (slots != 4'd0) && (signed'(line - released) < signed'({12'd0, slots}));
  endfunction

  logic room;
  logic open_same;
  logic open_after;
  logic pin_beat_last;

  // The beat on the pins now decides which line the next accepted beat
  // belongs to. lin_last only selects between two precomputed results, so
  // the pin still sees a single multiplexer before the register.
  assign room = !skid_valid_next || (!lin_ready && !pin_valid_next);
  assign open_same = after_pin_discard || slot_open(after_pin_line, lin_released, lin_slots);
  assign open_after = slot_open(after_pin_discard ? 16'd0 : after_pin_line + 16'd1, lin_released, lin_slots);
  assign pin_beat_last = lin_valid && lin_ready && lin_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_ready <= 1'b0;
    end else begin
      lin_ready <= !mimd_next && room && (pin_beat_last ? open_after : open_same);
    end
  end

  assign busy = in_line || (|pending) || head_valid || beat_valid || last_written;

endmodule
