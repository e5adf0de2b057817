// PE register file, two read ports and one write port
module vpu_register_file #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [15:0] write_data,
  // Indices are always below DEPTH, so bit 3 is unused when DEPTH is 8.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  read_index0,
  input  logic [3:0]  read_index1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] read_data0,
  output logic [15:0] read_data1
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [15:0] entries [DEPTH];

  // Every entry has its own clock gate, so the write data needs no hold multiplexer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [15:0] value;

    vpu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable && write_index == 4'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign entries[i] = value;
  end

  assign read_data0 = entries[read_index0[INDEX_BITS-1:0]];
  assign read_data1 = entries[read_index1[INDEX_BITS-1:0]];

endmodule
