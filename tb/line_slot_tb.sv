// Input slot of every line of vpu_line_in past the 16-bit wrap of the line count
`timescale 1ns / 1ps

module line_slot_tb;

  import vpu_pkg::*;

  // Lines of one beat, each one row, with LIN_SLOTS changed while the unit is
  // idle every CHANGE_LINES lines and held at 3 across line 65,536, where a
  // 16-bit count taken modulo 3 goes wrong.
  localparam int LINES = 70000;
  localparam int CHANGE_LINES = 1999;
  localparam int WRAP_FROM = 64000;
  localparam int BASE = 37;
  localparam int STRIDE = 41;
  localparam int MAX_ERRORS = 10;
  localparam longint WATCHDOG_CYCLES = 1000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lin_valid = 1'b0;
  logic lin_last = 1'b0;
  logic [63:0] lin_data = '0;
  logic lin_ready;
  logic [3:0] lin_slots = 4'd3;
  logic release_line = 1'b0;
  logic in_request;
  logic [1:0] in_need_next;
  logic [63:0] beat_data;
  logic beat_write;
  logic [1:0] beat_quad;
  logic [1:0] beat_buffer;
  logic [3:0] row_write_quads;
  logic [8:0] row_write_address;
  logic [1:0] row_write_buffer;
  logic line_written;
  logic [15:0] lin_released;
  logic busy;

  vpu_line_in dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lin_valid         (lin_valid),
    .lin_last          (lin_last),
    .lin_data          (lin_data),
    .lin_ready         (lin_ready),
    .mimd_next         (1'b0),
    .lin_base          (9'(BASE)),
    .lin_slots         (lin_slots),
    .lin_stride        (9'(STRIDE)),
    .release_line      (release_line),
    .in_request        (in_request),
    .in_need_next      (in_need_next),
    .grant_in          (in_request),
    .beat_data         (beat_data),
    .beat_write        (beat_write),
    .beat_quad         (beat_quad),
    .beat_buffer       (beat_buffer),
    .row_write_quads   (row_write_quads),
    .row_write_address (row_write_address),
    .row_write_buffer  (row_write_buffer),
    .line_written      (line_written),
    .lin_released      (lin_released),
    .busy              (busy)
  );

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH ERROR at cycle %0d: watchdog expired at line %0d", cycle, lines_written);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // every written line frees its slot again
  always @(posedge clk) release_line <= line_written;

  // Each grant writes the row of the next line in order. The slot count is
  // steady from the line's first beat to its grant.
  int lines_written = 0;
  int expected_row;

  always @(posedge clk) begin
    if (rst_n && in_request) begin
      expected_row = (BASE + (lines_written % int'(lin_slots)) * STRIDE) % 512;
      if (int'(row_write_address) != expected_row)
        fail($sformatf("line %0d with %0d slots written to row %0d, expected %0d", lines_written, lin_slots,
                       row_write_address, expected_row));
      lines_written++;
    end
  end

  // driver: beat 0 ends the dropped line, so line n is beat n + 1
  int beats_taken = 0;
  int beats_after;
  logic paused = 1'b0;

  always @(posedge clk) begin
    beats_after = beats_taken + ((lin_valid && lin_ready) ? 1 : 0);
    beats_taken <= beats_after;
    lin_valid <= rst_n && !paused && (beats_after < LINES + 1);
    lin_last <= 1'b1;
    lin_data <= 64'(beats_after);
  end

  function automatic logic [3:0] slot_count(input int change);
    return 4'(1 + (change * 7) % 15);
  endfunction

  task automatic wait_idle();
    paused = 1'b1;
    @(negedge clk);
    while (lin_valid || busy || lines_written != beats_taken - 1) @(negedge clk);
  endtask

  initial begin
    int change;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    change = 0;
    while (lines_written < LINES) begin
      @(negedge clk);
      if (beats_taken - 1 >= WRAP_FROM && lin_slots != 4'd3) begin
        wait_idle();
        lin_slots = 4'd3;
        paused = 1'b0;
      end else if (beats_taken - 1 < WRAP_FROM && beats_taken - 1 >= (change + 1) * CHANGE_LINES) begin
        wait_idle();
        change++;
        lin_slots = slot_count(change);
        paused = 1'b0;
      end
    end
    repeat (10) @(negedge clk);
    $display("%0d lines written, %0d changes of LIN_SLOTS, LIN_SLOTS %0d from line %0d on", lines_written, change,
             lin_slots, WRAP_FROM);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
