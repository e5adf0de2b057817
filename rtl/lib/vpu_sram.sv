// One 512x32 column memory with its port-1 read register
module vpu_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic        read_taken;
  logic        read_clk;

  // Port 0 only ever writes, so web0 is tied low and dout0 is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // read register clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_enable;
    end
  end

  vpu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // dout1 is valid only from 3 ns after the falling edge to 1 ns after the
  // next rising edge, so it goes straight into this register with no logic.
  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
