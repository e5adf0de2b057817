// Scan lockup latch, open while its clock is low
module vpu_scan_lockup (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  always_latch begin
    if (!clk) data_out = data_in;
  end

endmodule
