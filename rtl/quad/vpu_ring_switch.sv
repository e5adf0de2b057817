// Ring switch of a quad: PE-to-PE stage for SIMD shifts and the boundary stage on links A and B.
// The downstream link (toward quad q + 1) is B when quad_id[0] is 0 and A when it is 1.
// SIMD words flow down on RSHR and up on RSHL. In MIMD mode each direction is a
// credit-controlled channel with its own receive buffer and pass-through.
module vpu_ring_switch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             downstream_is_a,
  input  logic             core_mode,
  input  logic             start,
  input  logic [1:0]       circuit,

  // SIMD shift
  input  logic             shift_right,
  input  logic [3:0][15:0] pe_ring_out,
  output logic [3:0][15:0] pe_ring_in,

  // links
  output logic [16:0]      ring_a_out,
  output logic [16:0]      ring_b_out,
  input  logic [16:0]      ring_a_in,
  input  logic [16:0]      ring_b_in,
  output logic             ring_a_in_credit,
  output logic             ring_b_in_credit,
  input  logic             ring_a_out_credit,
  input  logic             ring_b_out_credit,

  // core
  input  logic             send_down_valid,
  input  logic             send_up_valid,
  input  logic [15:0]      send_data,
  output logic             send_down_ready,
  output logic             send_up_ready,
  input  logic             receive_up_pop,
  input  logic             receive_down_pop,
  output logic             receive_up_valid,
  output logic             receive_down_valid,
  output logic [15:0]      receive_up_data,
  output logic [15:0]      receive_down_data
);

  // link roles
  logic [16:0] up_in;
  logic [16:0] down_in;
  logic [16:0] up_out;
  logic [16:0] down_out;
  logic        up_out_credit;
  logic        down_out_credit;
  logic        up_in_credit;
  logic        down_in_credit;

  assign down_in = downstream_is_a ? ring_a_in : ring_b_in;
  assign up_in = downstream_is_a ? ring_b_in : ring_a_in;
  assign down_out_credit = downstream_is_a ? ring_a_out_credit : ring_b_out_credit;
  assign up_out_credit = downstream_is_a ? ring_b_out_credit : ring_a_out_credit;

  assign ring_a_out = downstream_is_a ? down_out : up_out;
  assign ring_b_out = downstream_is_a ? up_out : down_out;
  assign ring_a_in_credit = downstream_is_a ? down_in_credit : up_in_credit;
  assign ring_b_in_credit = downstream_is_a ? up_in_credit : down_in_credit;

  // PE-to-PE stage
  assign pe_ring_in[0] = shift_right ? up_in[15:0] : pe_ring_out[1];
  assign pe_ring_in[1] = shift_right ? pe_ring_out[0] : pe_ring_out[2];
  assign pe_ring_in[2] = shift_right ? pe_ring_out[1] : pe_ring_out[3];
  assign pe_ring_in[3] = shift_right ? pe_ring_out[2] : down_in[15:0];

  // MIMD channels: down carries words from quad q - 1 toward q + 1, up the reverse
  logic [16:0] down_link_out;
  logic [16:0] up_link_out;

  vpu_ring_channel u_down (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (core_mode),
    .clear        (start),
    .pass_through (circuit[0]),
    .link_in      (up_in),
    .credit_in    (down_out_credit),
    .link_out     (down_link_out),
    .credit_out   (up_in_credit),
    .send_valid   (send_down_valid),
    .send_data    (send_data),
    .send_ready   (send_down_ready),
    .receive_pop  (receive_up_pop),
    .receive_valid(receive_up_valid),
    .receive_data (receive_up_data)
  );

  vpu_ring_channel u_up (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (core_mode),
    .clear        (start),
    .pass_through (circuit[1]),
    .link_in      (down_in),
    .credit_in    (up_out_credit),
    .link_out     (up_link_out),
    .credit_out   (down_in_credit),
    .send_valid   (send_up_valid),
    .send_data    (send_data),
    .send_ready   (send_up_ready),
    .receive_pop  (receive_down_pop),
    .receive_valid(receive_down_valid),
    .receive_data (receive_down_data)
  );

  // boundary stage, straight from registers to the pins
  assign down_out = core_mode ? down_link_out : {1'b0, pe_ring_out[3]};
  assign up_out = core_mode ? up_link_out : {1'b0, pe_ring_out[0]};

endmodule
