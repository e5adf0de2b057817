// Behavioural model of the kit's scan clock gate for Verilator, which cannot read the kit's latch primitive
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) enabled = GATE || SCE;
  end

  assign GCLK = CLK && enabled;

endmodule
