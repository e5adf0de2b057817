// Row buffers and SRAM port multiplexer beside one quad's SRAM pair
// Synthesis keeps each lane whole. Its line port registers are equal in all four
// lanes, and flattened they were merged into one copy that drove all eight
// SRAMs' port multiplexers from one place.
(* keep_hierarchy *)
module vpu_line_lane
  import vpu_pkg::*;
#(
  parameter int QUAD = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // input beats and row writes
  input  logic [63:0] beat_data,
  input  logic        beat_write,
  input  logic [1:0]  beat_quad,
  input  logic [1:0]  beat_buffer,
  input  logic        grant_in,
  input  logic [3:0]  row_write_quads,
  input  logic [8:0]  row_write_address,
  input  logic [1:0]  row_write_buffer,

  // row reads and output beats
  input  logic        grant_out,
  input  logic [8:0]  row_read_address,
  input  logic        row_load,
  input  logic [1:0]  row_load_buffer,
  input  logic [1:0]  head_advance,
  input  logic        lout_go,
  output logic [63:0] lane_beat,

  // quad memory ports
  input  logic        mem0_wen,
  input  logic [8:0]  mem0_waddr,
  input  logic [31:0] mem0_wdata,
  input  logic [3:0]  mem0_wmask,
  input  logic        mem0_ren,
  input  logic [8:0]  mem0_raddr,
  output logic [31:0] mem0_rdata,
  input  logic        mem1_wen,
  input  logic [8:0]  mem1_waddr,
  input  logic [31:0] mem1_wdata,
  input  logic [3:0]  mem1_wmask,
  input  logic        mem1_ren,
  input  logic [8:0]  mem1_raddr,
  output logic [31:0] mem1_rdata,

  // SRAM q.0 and q.1
  output logic        sram0_write_enable,
  output logic [8:0]  sram0_write_address,
  output logic [31:0] sram0_write_data,
  output logic [3:0]  sram0_write_mask,
  output logic        sram0_read_enable,
  output logic [8:0]  sram0_read_address,
  input  logic [31:0] sram0_read_data,
  output logic        sram1_write_enable,
  output logic [8:0]  sram1_write_address,
  output logic [31:0] sram1_write_data,
  output logic [3:0]  sram1_write_mask,
  output logic        sram1_read_enable,
  output logic [8:0]  sram1_read_address,
  input  logic [31:0] sram1_read_data
);

  // input row buffers
  logic [63:0] in_row [LINE_IN_ROWS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < LINE_IN_ROWS; b++) begin
      if (beat_write && (beat_quad == 2'(QUAD)) && (beat_buffer == 2'(b))) begin
        in_row[b] <= beat_data;
      end
    end
  end

  // line port registers
  logic       line_owns;
  logic       line_write;
  logic [8:0] line_write_address;
  logic [1:0] line_write_buffer;
  logic       line_read;
  logic [8:0] line_read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_owns <= 1'b0;
      line_write <= 1'b0;
      line_write_address <= '0;
      line_write_buffer <= '0;
      line_read <= 1'b0;
      line_read_address <= '0;
    end else begin
      line_owns <= grant_in || grant_out;
      line_write <= grant_in && row_write_quads[QUAD];
      line_read <= grant_out;
      if (grant_in) begin
        line_write_address <= row_write_address;
        line_write_buffer <= row_write_buffer;
      end
      if (grant_out) begin
        line_read_address <= row_read_address;
      end
    end
  end

  // port multiplexer
  logic [63:0] line_write_data;

  assign line_write_data = in_row[line_write_buffer];

  assign sram0_write_enable = line_owns ? line_write : mem0_wen;
  assign sram0_write_address = line_owns ? line_write_address : mem0_waddr;
  assign sram0_write_data = line_owns ? line_write_data[31:0] : mem0_wdata;
  assign sram0_write_mask = line_owns ? 4'hF : mem0_wmask;
  assign sram0_read_enable = line_owns ? line_read : mem0_ren;
  assign sram0_read_address = line_owns ? line_read_address : mem0_raddr;

  assign sram1_write_enable = line_owns ? line_write : mem1_wen;
  assign sram1_write_address = line_owns ? line_write_address : mem1_waddr;
  assign sram1_write_data = line_owns ? line_write_data[63:32] : mem1_wdata;
  assign sram1_write_mask = line_owns ? 4'hF : mem1_wmask;
  assign sram1_read_enable = line_owns ? line_read : mem1_ren;
  assign sram1_read_address = line_owns ? line_read_address : mem1_raddr;

  assign mem0_rdata = sram0_read_data;
  assign mem1_rdata = sram1_read_data;

  // output row buffers
  logic [63:0] out_row [LINE_OUT_ROWS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < LINE_OUT_ROWS; b++) begin
      if (row_load && (row_load_buffer == 2'(b))) begin
        out_row[b] <= {sram1_read_data, sram0_read_data};
      end
    end
  end

  // Each lane holds its own copy of the line output unit's head pointer. With
  // one pointer in the south strip, a beat of a north-west lane took 7.7 mm of
  // wire in one cycle, out to the lane and back to the lout registers in the
  // south-east corner (-1.39 ns after routing, runs/top_route_6.rst). The copy
  // loads the unit's head_advance when lout_go is high, as the unit's own head
  // register does, so that only lout_go, and not the logic behind it, runs
  // from the lout_ready port to the lane in the same cycle.
  logic [1:0] head_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_buffer <= '0;
    end else if (lout_go) begin
      head_buffer <= head_advance;
    end
  end

  assign lane_beat = out_row[head_buffer];

endmodule
