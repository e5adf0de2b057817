// Owatonna-VPU top level
module vpu_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,

  // operation link
  input  logic        op_valid,
  input  logic [63:0] op_data,
  output logic        op_ready,

  // line bus
  input  logic        lin_valid,
  input  logic        lin_last,
  input  logic [63:0] lin_data,
  output logic        lin_ready,
  output logic        lout_valid,
  output logic        lout_last,
  output logic [63:0] lout_data,
  input  logic        lout_ready,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // status
  output logic        stat_mimd,
  output logic        stat_busy,
  output logic [3:0]  stat_halted,
  output logic        stat_trap,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic host_side_rst_n;
  logic clk_host_rst_n;

  vpu_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  vpu_reset_sync u_host_reset (
    .clk         (host_clk),
    .reset_in_n  (host_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (host_side_rst_n)
  );

  // The clk copy of the host reset is taken from the host side's synchronized reset, so it
  // asserts at once with it and releases only after the host side has left reset, which is
  // after the host request has cleared at the first host_clk edge of the reset, however short
  // the pulse on host_rst_n.
  vpu_reset_sync u_host_reset_clk (
    .clk         (clk),
    .reset_in_n  (host_side_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (clk_host_rst_n)
  );

  // front end
  logic        head_valid;
  logic [63:0] head_op;
  logic        head_issue;
  logic        mimd_next;
  logic [31:0] ops_accepted;
  logic [31:0] stall_cycles;

  vpu_op_input u_op_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .op_valid        (op_valid),
    .op_data         (op_data),
    .op_ready        (op_ready),
    .head_valid      (head_valid),
    .head_op         (head_op),
    .head_issue      (head_issue),
    .array_busy_next (mimd_next),
    .ops_accepted    (ops_accepted),
    .stall_cycles    (stall_cycles)
  );

  logic        quad_op_valid;
  logic [63:0] quad_op_data;
  logic        mimd;
  logic [3:0]  quad_halted;
  logic [3:0]  quad_trap;
  logic        halt_clear;
  logic [15:0] lin_count;
  logic [15:0] lout_count;
  logic [15:0] lin_released;
  logic        line_written;
  logic [1:0]  lines_sent;
  logic        line_in_busy;
  logic        line_out_busy;
  logic        send_push;
  logic [3:0]  send_slot;
  logic        send_pop;
  logic        release_line;
  logic        in_request;
  logic [1:0]  in_need_next;
  logic        out_request;
  logic [1:0]  out_need_next;
  logic        grant_in;
  logic        grant_out;

  vpu_issue u_issue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_issue         (head_issue),
    .mimd_next          (mimd_next),
    .quad_op_valid      (quad_op_valid),
    .quad_op_data       (quad_op_data),
    .mimd               (mimd),
    .quad_halted        (quad_halted),
    .quad_trap          (quad_trap),
    .halt_clear         (halt_clear),
    .line_written       (line_written),
    .lines_sent         (lines_sent),
    .lin_count          (lin_count),
    .lout_count         (lout_count),
    .line_busy          (line_in_busy || line_out_busy),
    .send_push          (send_push),
    .send_slot          (send_slot),
    .send_pop           (send_pop),
    .release_line       (release_line),
    .in_request         (in_request),
    .in_need_next       (in_need_next),
    .out_request        (out_request),
    .out_need_next      (out_need_next),
    .grant_in           (grant_in),
    .grant_out          (grant_out),
    .stat_busy          (stat_busy),
    .stat_halted        (stat_halted),
    .stat_trap          (stat_trap)
  );

  assign stat_mimd = mimd;

  // register port
  logic [8:0]  lin_base;
  logic [3:0]  lin_slots;
  logic [8:0]  lin_stride;
  logic [8:0]  lout_base;
  logic [10:0] lout_beats;
  logic [8:0]  lout_stride;
  logic [15:0] ring_circuit;
  logic        halt;

  vpu_cfg_port u_cfg_port (
    .host_clk       (host_clk),
    .host_rst_n     (host_side_rst_n),
    .clk            (clk),
    .clk_host_rst_n (clk_host_rst_n),
    .rst_n          (core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .lin_base       (lin_base),
    .lin_slots      (lin_slots),
    .lin_stride     (lin_stride),
    .lout_base      (lout_base),
    .lout_beats     (lout_beats),
    .lout_stride    (lout_stride),
    .ring_circuit   (ring_circuit),
    .halt           (halt),
    .halt_clear     (halt_clear),
    .stat_mimd      (stat_mimd),
    .stat_busy      (stat_busy),
    .stat_halted    (stat_halted),
    .stat_trap      (stat_trap),
    .lin_count      (lin_count),
    .lout_count     (lout_count),
    .lin_released   (lin_released),
    .ops_accepted   (ops_accepted),
    .stall_cycles   (stall_cycles)
  );

  // line-transfer unit
  logic [63:0] beat_data;
  logic        beat_write;
  logic [1:0]  beat_quad;
  logic [1:0]  beat_buffer;
  logic [3:0]  row_write_quads;
  logic [8:0]  row_write_address;
  logic [1:0]  row_write_buffer;
  logic [8:0]  row_read_address;
  logic        row_load;
  logic [1:0]  row_load_buffer;
  logic [1:0]  head_advance;
  logic        lout_go;
  logic [63:0] lane_beat [4];

  vpu_line_in u_line_in (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lin_valid         (lin_valid),
    .lin_last          (lin_last),
    .lin_data          (lin_data),
    .lin_ready         (lin_ready),
    .mimd_next         (mimd_next),
    .lin_base          (lin_base),
    .lin_slots         (lin_slots),
    .lin_stride        (lin_stride),
    .release_line      (release_line),
    .in_request        (in_request),
    .in_need_next      (in_need_next),
    .grant_in          (grant_in),
    .beat_data         (beat_data),
    .beat_write        (beat_write),
    .beat_quad         (beat_quad),
    .beat_buffer       (beat_buffer),
    .row_write_quads   (row_write_quads),
    .row_write_address (row_write_address),
    .row_write_buffer  (row_write_buffer),
    .line_written      (line_written),
    .lin_released      (lin_released),
    .busy              (line_in_busy)
  );

  vpu_line_out u_line_out (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .mimd               (mimd),
    .lout_valid         (lout_valid),
    .lout_last          (lout_last),
    .lout_data          (lout_data),
    .lout_ready         (lout_ready),
    .lout_base          (lout_base),
    .lout_beats         (lout_beats),
    .lout_stride        (lout_stride),
    .send_push          (send_push),
    .send_slot          (send_slot),
    .send_pop           (send_pop),
    .out_request        (out_request),
    .out_need_next      (out_need_next),
    .grant_out          (grant_out),
    .row_read_address   (row_read_address),
    .row_load           (row_load),
    .row_load_buffer    (row_load_buffer),
    .head_buffer        (),
    .head_advance       (head_advance),
    .lout_go            (lout_go),
    .lane_beat          (lane_beat),
    .lines_sent         (lines_sent),
    .busy               (line_out_busy)
  );

  // quads, lanes and SRAMs
  logic [16:0] ring_a_out [4];
  logic [16:0] ring_b_out [4];
  logic [16:0] ring_a_in [4];
  logic [16:0] ring_b_in [4];
  logic        ring_a_in_credit [4];
  logic        ring_b_in_credit [4];
  logic        ring_a_out_credit [4];
  logic        ring_b_out_credit [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic        quad_busy [4];
  /* verilator lint_on UNUSEDSIGNAL */

  logic        mem0_wen [4];
  logic [8:0]  mem0_waddr [4];
  logic [31:0] mem0_wdata [4];
  logic [3:0]  mem0_wmask [4];
  logic        mem0_ren [4];
  logic [8:0]  mem0_raddr [4];
  logic [31:0] mem0_rdata [4];
  logic        mem1_wen [4];
  logic [8:0]  mem1_waddr [4];
  logic [31:0] mem1_wdata [4];
  logic [3:0]  mem1_wmask [4];
  logic        mem1_ren [4];
  logic [8:0]  mem1_raddr [4];
  logic [31:0] mem1_rdata [4];

  logic        sram_write_enable [8];
  logic [8:0]  sram_write_address [8];
  logic [31:0] sram_write_data [8];
  logic [3:0]  sram_write_mask [8];
  logic        sram_read_enable [8];
  logic [8:0]  sram_read_address [8];
  logic [31:0] sram_read_data [8];

  // scan chains through the quads
  // Each clk chain starts with its share of the quad chains, taken from the
  // logic channel that the quads' scan pins face: u_quad0 (south) and u_quad3
  // (north) on the west, u_quad1 and u_quad2 on the east. The flow splices the
  // top's own flops in after these segments, in front of scan_out.
  logic [3:0]  quad_scan_in [4];
  logic [3:0]  quad_scan_out [4];
  logic        west_lockup;
  logic        east_lockup;

  vpu_scan_lockup u_west_lockup (
    .clk      (clk),
    .data_in  (quad_scan_out[0][3]),
    .data_out (west_lockup)
  );

  vpu_scan_lockup u_east_lockup (
    .clk      (clk),
    .data_in  (quad_scan_out[1][3]),
    .data_out (east_lockup)
  );

  // chain heads
  // A chain that starts in a quad enters through a lockup on the top's clock.
  // The scan_in budget counts from the top's registers, and the quads' flops
  // are clocked later than those, so without it the pins miss hold.
  logic [7:0] chain_head;

  for (genvar chain = 0; chain < 8; chain++) begin : g_chain_head
    if (chain == 3 || chain == 7) begin : g_top_only
      assign chain_head[chain] = scan_in[chain];
    end else begin : g_lockup
      vpu_scan_lockup u_lockup (
        .clk      (clk),
        .data_in  (scan_in[chain]),
        .data_out (chain_head[chain])
      );
    end
  end

  // chain 0: u_quad0 0, 1, 2
  // chain 1: u_quad0 3, lockup, u_quad3 0, 1
  // chain 2: u_quad3 2, 3
  // chain 4: u_quad2 2, 3
  // chain 5: u_quad1 3, lockup, u_quad2 0, 1
  // chain 6: u_quad1 0, 1, 2
  assign quad_scan_in[0] = {chain_head[1], quad_scan_out[0][1], quad_scan_out[0][0], chain_head[0]};
  assign quad_scan_in[3] = {quad_scan_out[3][2], chain_head[2], quad_scan_out[3][0], west_lockup};
  assign quad_scan_in[1] = {chain_head[5], quad_scan_out[1][1], quad_scan_out[1][0], chain_head[6]};
  assign quad_scan_in[2] = {quad_scan_out[2][2], chain_head[4], quad_scan_out[2][0], east_lockup};

  // Chains 3 and 7 hold top flops alone, chain 7 those on host_clk.
  assign scan_out = {scan_in[7], quad_scan_out[1][2], quad_scan_out[2][1], quad_scan_out[2][3],
                     scan_in[3], quad_scan_out[3][3], quad_scan_out[3][1], quad_scan_out[0][2]};

  vpu_quad u_quad0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .quad_id           (2'd0),
    .op_valid          (quad_op_valid),
    .op_data           (quad_op_data),
    .mem0_wen          (mem0_wen[0]),
    .mem0_waddr        (mem0_waddr[0]),
    .mem0_wdata        (mem0_wdata[0]),
    .mem0_wmask        (mem0_wmask[0]),
    .mem0_ren          (mem0_ren[0]),
    .mem0_raddr        (mem0_raddr[0]),
    .mem0_rdata        (mem0_rdata[0]),
    .mem1_wen          (mem1_wen[0]),
    .mem1_waddr        (mem1_waddr[0]),
    .mem1_wdata        (mem1_wdata[0]),
    .mem1_wmask        (mem1_wmask[0]),
    .mem1_ren          (mem1_ren[0]),
    .mem1_raddr        (mem1_raddr[0]),
    .mem1_rdata        (mem1_rdata[0]),
    .ring_a_out        (ring_a_out[0]),
    .ring_b_out        (ring_b_out[0]),
    .ring_a_in         (ring_a_in[0]),
    .ring_b_in         (ring_b_in[0]),
    .ring_a_in_credit  (ring_a_in_credit[0]),
    .ring_b_in_credit  (ring_b_in_credit[0]),
    .ring_a_out_credit (ring_a_out_credit[0]),
    .ring_b_out_credit (ring_b_out_credit[0]),
    .ctl_mimd          (mimd),
    .ctl_halt          (halt),
    .ctl_circuit       (ring_circuit[3:0]),
    .st_halted         (quad_halted[0]),
    .st_trap           (quad_trap[0]),
    .st_busy           (quad_busy[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (quad_scan_in[0]),
    .scan_out          (quad_scan_out[0])
  );

  vpu_quad u_quad1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .quad_id           (2'd1),
    .op_valid          (quad_op_valid),
    .op_data           (quad_op_data),
    .mem0_wen          (mem0_wen[1]),
    .mem0_waddr        (mem0_waddr[1]),
    .mem0_wdata        (mem0_wdata[1]),
    .mem0_wmask        (mem0_wmask[1]),
    .mem0_ren          (mem0_ren[1]),
    .mem0_raddr        (mem0_raddr[1]),
    .mem0_rdata        (mem0_rdata[1]),
    .mem1_wen          (mem1_wen[1]),
    .mem1_waddr        (mem1_waddr[1]),
    .mem1_wdata        (mem1_wdata[1]),
    .mem1_wmask        (mem1_wmask[1]),
    .mem1_ren          (mem1_ren[1]),
    .mem1_raddr        (mem1_raddr[1]),
    .mem1_rdata        (mem1_rdata[1]),
    .ring_a_out        (ring_a_out[1]),
    .ring_b_out        (ring_b_out[1]),
    .ring_a_in         (ring_a_in[1]),
    .ring_b_in         (ring_b_in[1]),
    .ring_a_in_credit  (ring_a_in_credit[1]),
    .ring_b_in_credit  (ring_b_in_credit[1]),
    .ring_a_out_credit (ring_a_out_credit[1]),
    .ring_b_out_credit (ring_b_out_credit[1]),
    .ctl_mimd          (mimd),
    .ctl_halt          (halt),
    .ctl_circuit       (ring_circuit[7:4]),
    .st_halted         (quad_halted[1]),
    .st_trap           (quad_trap[1]),
    .st_busy           (quad_busy[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (quad_scan_in[1]),
    .scan_out          (quad_scan_out[1])
  );

  vpu_quad u_quad2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .quad_id           (2'd2),
    .op_valid          (quad_op_valid),
    .op_data           (quad_op_data),
    .mem0_wen          (mem0_wen[2]),
    .mem0_waddr        (mem0_waddr[2]),
    .mem0_wdata        (mem0_wdata[2]),
    .mem0_wmask        (mem0_wmask[2]),
    .mem0_ren          (mem0_ren[2]),
    .mem0_raddr        (mem0_raddr[2]),
    .mem0_rdata        (mem0_rdata[2]),
    .mem1_wen          (mem1_wen[2]),
    .mem1_waddr        (mem1_waddr[2]),
    .mem1_wdata        (mem1_wdata[2]),
    .mem1_wmask        (mem1_wmask[2]),
    .mem1_ren          (mem1_ren[2]),
    .mem1_raddr        (mem1_raddr[2]),
    .mem1_rdata        (mem1_rdata[2]),
    .ring_a_out        (ring_a_out[2]),
    .ring_b_out        (ring_b_out[2]),
    .ring_a_in         (ring_a_in[2]),
    .ring_b_in         (ring_b_in[2]),
    .ring_a_in_credit  (ring_a_in_credit[2]),
    .ring_b_in_credit  (ring_b_in_credit[2]),
    .ring_a_out_credit (ring_a_out_credit[2]),
    .ring_b_out_credit (ring_b_out_credit[2]),
    .ctl_mimd          (mimd),
    .ctl_halt          (halt),
    .ctl_circuit       (ring_circuit[11:8]),
    .st_halted         (quad_halted[2]),
    .st_trap           (quad_trap[2]),
    .st_busy           (quad_busy[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (quad_scan_in[2]),
    .scan_out          (quad_scan_out[2])
  );

  vpu_quad u_quad3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .quad_id           (2'd3),
    .op_valid          (quad_op_valid),
    .op_data           (quad_op_data),
    .mem0_wen          (mem0_wen[3]),
    .mem0_waddr        (mem0_waddr[3]),
    .mem0_wdata        (mem0_wdata[3]),
    .mem0_wmask        (mem0_wmask[3]),
    .mem0_ren          (mem0_ren[3]),
    .mem0_raddr        (mem0_raddr[3]),
    .mem0_rdata        (mem0_rdata[3]),
    .mem1_wen          (mem1_wen[3]),
    .mem1_waddr        (mem1_waddr[3]),
    .mem1_wdata        (mem1_wdata[3]),
    .mem1_wmask        (mem1_wmask[3]),
    .mem1_ren          (mem1_ren[3]),
    .mem1_raddr        (mem1_raddr[3]),
    .mem1_rdata        (mem1_rdata[3]),
    .ring_a_out        (ring_a_out[3]),
    .ring_b_out        (ring_b_out[3]),
    .ring_a_in         (ring_a_in[3]),
    .ring_b_in         (ring_b_in[3]),
    .ring_a_in_credit  (ring_a_in_credit[3]),
    .ring_b_in_credit  (ring_b_in_credit[3]),
    .ring_a_out_credit (ring_a_out_credit[3]),
    .ring_b_out_credit (ring_b_out_credit[3]),
    .ctl_mimd          (mimd),
    .ctl_halt          (halt),
    .ctl_circuit       (ring_circuit[15:12]),
    .st_halted         (quad_halted[3]),
    .st_trap           (quad_trap[3]),
    .st_busy           (quad_busy[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (quad_scan_in[3]),
    .scan_out          (quad_scan_out[3])
  );

  // ring: downstream is link B on even quads and link A on odd ones
  assign ring_b_in[1] = ring_b_out[0];
  assign ring_b_in[0] = ring_b_out[1];
  assign ring_b_out_credit[0] = ring_b_in_credit[1];
  assign ring_b_out_credit[1] = ring_b_in_credit[0];
  assign ring_a_in[2] = ring_a_out[1];
  assign ring_a_in[1] = ring_a_out[2];
  assign ring_a_out_credit[1] = ring_a_in_credit[2];
  assign ring_a_out_credit[2] = ring_a_in_credit[1];
  assign ring_b_in[3] = ring_b_out[2];
  assign ring_b_in[2] = ring_b_out[3];
  assign ring_b_out_credit[2] = ring_b_in_credit[3];
  assign ring_b_out_credit[3] = ring_b_in_credit[2];
  assign ring_a_in[0] = ring_a_out[3];
  assign ring_a_in[3] = ring_a_out[0];
  assign ring_a_out_credit[3] = ring_a_in_credit[0];
  assign ring_a_out_credit[0] = ring_a_in_credit[3];

  vpu_line_lane #(
    .QUAD (0)
  ) u_lane0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .beat_data           (beat_data),
    .beat_write          (beat_write),
    .beat_quad           (beat_quad),
    .beat_buffer         (beat_buffer),
    .grant_in            (grant_in),
    .row_write_quads     (row_write_quads),
    .row_write_address   (row_write_address),
    .row_write_buffer    (row_write_buffer),
    .grant_out           (grant_out),
    .row_read_address    (row_read_address),
    .row_load            (row_load),
    .row_load_buffer     (row_load_buffer),
    .head_advance        (head_advance),
    .lout_go             (lout_go),
    .lane_beat           (lane_beat[0]),
    .mem0_wen            (mem0_wen[0]),
    .mem0_waddr          (mem0_waddr[0]),
    .mem0_wdata          (mem0_wdata[0]),
    .mem0_wmask          (mem0_wmask[0]),
    .mem0_ren            (mem0_ren[0]),
    .mem0_raddr          (mem0_raddr[0]),
    .mem0_rdata          (mem0_rdata[0]),
    .mem1_wen            (mem1_wen[0]),
    .mem1_waddr          (mem1_waddr[0]),
    .mem1_wdata          (mem1_wdata[0]),
    .mem1_wmask          (mem1_wmask[0]),
    .mem1_ren            (mem1_ren[0]),
    .mem1_raddr          (mem1_raddr[0]),
    .mem1_rdata          (mem1_rdata[0]),
    .sram0_write_enable  (sram_write_enable[0]),
    .sram0_write_address (sram_write_address[0]),
    .sram0_write_data    (sram_write_data[0]),
    .sram0_write_mask    (sram_write_mask[0]),
    .sram0_read_enable   (sram_read_enable[0]),
    .sram0_read_address  (sram_read_address[0]),
    .sram0_read_data     (sram_read_data[0]),
    .sram1_write_enable  (sram_write_enable[1]),
    .sram1_write_address (sram_write_address[1]),
    .sram1_write_data    (sram_write_data[1]),
    .sram1_write_mask    (sram_write_mask[1]),
    .sram1_read_enable   (sram_read_enable[1]),
    .sram1_read_address  (sram_read_address[1]),
    .sram1_read_data     (sram_read_data[1])
  );

  vpu_line_lane #(
    .QUAD (1)
  ) u_lane1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .beat_data           (beat_data),
    .beat_write          (beat_write),
    .beat_quad           (beat_quad),
    .beat_buffer         (beat_buffer),
    .grant_in            (grant_in),
    .row_write_quads     (row_write_quads),
    .row_write_address   (row_write_address),
    .row_write_buffer    (row_write_buffer),
    .grant_out           (grant_out),
    .row_read_address    (row_read_address),
    .row_load            (row_load),
    .row_load_buffer     (row_load_buffer),
    .head_advance        (head_advance),
    .lout_go             (lout_go),
    .lane_beat           (lane_beat[1]),
    .mem0_wen            (mem0_wen[1]),
    .mem0_waddr          (mem0_waddr[1]),
    .mem0_wdata          (mem0_wdata[1]),
    .mem0_wmask          (mem0_wmask[1]),
    .mem0_ren            (mem0_ren[1]),
    .mem0_raddr          (mem0_raddr[1]),
    .mem0_rdata          (mem0_rdata[1]),
    .mem1_wen            (mem1_wen[1]),
    .mem1_waddr          (mem1_waddr[1]),
    .mem1_wdata          (mem1_wdata[1]),
    .mem1_wmask          (mem1_wmask[1]),
    .mem1_ren            (mem1_ren[1]),
    .mem1_raddr          (mem1_raddr[1]),
    .mem1_rdata          (mem1_rdata[1]),
    .sram0_write_enable  (sram_write_enable[2]),
    .sram0_write_address (sram_write_address[2]),
    .sram0_write_data    (sram_write_data[2]),
    .sram0_write_mask    (sram_write_mask[2]),
    .sram0_read_enable   (sram_read_enable[2]),
    .sram0_read_address  (sram_read_address[2]),
    .sram0_read_data     (sram_read_data[2]),
    .sram1_write_enable  (sram_write_enable[3]),
    .sram1_write_address (sram_write_address[3]),
    .sram1_write_data    (sram_write_data[3]),
    .sram1_write_mask    (sram_write_mask[3]),
    .sram1_read_enable   (sram_read_enable[3]),
    .sram1_read_address  (sram_read_address[3]),
    .sram1_read_data     (sram_read_data[3])
  );

  vpu_line_lane #(
    .QUAD (2)
  ) u_lane2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .beat_data           (beat_data),
    .beat_write          (beat_write),
    .beat_quad           (beat_quad),
    .beat_buffer         (beat_buffer),
    .grant_in            (grant_in),
    .row_write_quads     (row_write_quads),
    .row_write_address   (row_write_address),
    .row_write_buffer    (row_write_buffer),
    .grant_out           (grant_out),
    .row_read_address    (row_read_address),
    .row_load            (row_load),
    .row_load_buffer     (row_load_buffer),
    .head_advance        (head_advance),
    .lout_go             (lout_go),
    .lane_beat           (lane_beat[2]),
    .mem0_wen            (mem0_wen[2]),
    .mem0_waddr          (mem0_waddr[2]),
    .mem0_wdata          (mem0_wdata[2]),
    .mem0_wmask          (mem0_wmask[2]),
    .mem0_ren            (mem0_ren[2]),
    .mem0_raddr          (mem0_raddr[2]),
    .mem0_rdata          (mem0_rdata[2]),
    .mem1_wen            (mem1_wen[2]),
    .mem1_waddr          (mem1_waddr[2]),
    .mem1_wdata          (mem1_wdata[2]),
    .mem1_wmask          (mem1_wmask[2]),
    .mem1_ren            (mem1_ren[2]),
    .mem1_raddr          (mem1_raddr[2]),
    .mem1_rdata          (mem1_rdata[2]),
    .sram0_write_enable  (sram_write_enable[4]),
    .sram0_write_address (sram_write_address[4]),
    .sram0_write_data    (sram_write_data[4]),
    .sram0_write_mask    (sram_write_mask[4]),
    .sram0_read_enable   (sram_read_enable[4]),
    .sram0_read_address  (sram_read_address[4]),
    .sram0_read_data     (sram_read_data[4]),
    .sram1_write_enable  (sram_write_enable[5]),
    .sram1_write_address (sram_write_address[5]),
    .sram1_write_data    (sram_write_data[5]),
    .sram1_write_mask    (sram_write_mask[5]),
    .sram1_read_enable   (sram_read_enable[5]),
    .sram1_read_address  (sram_read_address[5]),
    .sram1_read_data     (sram_read_data[5])
  );

  vpu_line_lane #(
    .QUAD (3)
  ) u_lane3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .beat_data           (beat_data),
    .beat_write          (beat_write),
    .beat_quad           (beat_quad),
    .beat_buffer         (beat_buffer),
    .grant_in            (grant_in),
    .row_write_quads     (row_write_quads),
    .row_write_address   (row_write_address),
    .row_write_buffer    (row_write_buffer),
    .grant_out           (grant_out),
    .row_read_address    (row_read_address),
    .row_load            (row_load),
    .row_load_buffer     (row_load_buffer),
    .head_advance        (head_advance),
    .lout_go             (lout_go),
    .lane_beat           (lane_beat[3]),
    .mem0_wen            (mem0_wen[3]),
    .mem0_waddr          (mem0_waddr[3]),
    .mem0_wdata          (mem0_wdata[3]),
    .mem0_wmask          (mem0_wmask[3]),
    .mem0_ren            (mem0_ren[3]),
    .mem0_raddr          (mem0_raddr[3]),
    .mem0_rdata          (mem0_rdata[3]),
    .mem1_wen            (mem1_wen[3]),
    .mem1_waddr          (mem1_waddr[3]),
    .mem1_wdata          (mem1_wdata[3]),
    .mem1_wmask          (mem1_wmask[3]),
    .mem1_ren            (mem1_ren[3]),
    .mem1_raddr          (mem1_raddr[3]),
    .mem1_rdata          (mem1_rdata[3]),
    .sram0_write_enable  (sram_write_enable[6]),
    .sram0_write_address (sram_write_address[6]),
    .sram0_write_data    (sram_write_data[6]),
    .sram0_write_mask    (sram_write_mask[6]),
    .sram0_read_enable   (sram_read_enable[6]),
    .sram0_read_address  (sram_read_address[6]),
    .sram0_read_data     (sram_read_data[6]),
    .sram1_write_enable  (sram_write_enable[7]),
    .sram1_write_address (sram_write_address[7]),
    .sram1_write_data    (sram_write_data[7]),
    .sram1_write_mask    (sram_write_mask[7]),
    .sram1_read_enable   (sram_read_enable[7]),
    .sram1_read_address  (sram_read_address[7]),
    .sram1_read_data     (sram_read_data[7])
  );

  vpu_sram u_sram_0_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[0]),
    .write_address (sram_write_address[0]),
    .write_data    (sram_write_data[0]),
    .write_mask    (sram_write_mask[0]),
    .read_enable   (sram_read_enable[0]),
    .read_address  (sram_read_address[0]),
    .read_data     (sram_read_data[0])
  );

  vpu_sram u_sram_0_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[1]),
    .write_address (sram_write_address[1]),
    .write_data    (sram_write_data[1]),
    .write_mask    (sram_write_mask[1]),
    .read_enable   (sram_read_enable[1]),
    .read_address  (sram_read_address[1]),
    .read_data     (sram_read_data[1])
  );

  vpu_sram u_sram_1_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[2]),
    .write_address (sram_write_address[2]),
    .write_data    (sram_write_data[2]),
    .write_mask    (sram_write_mask[2]),
    .read_enable   (sram_read_enable[2]),
    .read_address  (sram_read_address[2]),
    .read_data     (sram_read_data[2])
  );

  vpu_sram u_sram_1_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[3]),
    .write_address (sram_write_address[3]),
    .write_data    (sram_write_data[3]),
    .write_mask    (sram_write_mask[3]),
    .read_enable   (sram_read_enable[3]),
    .read_address  (sram_read_address[3]),
    .read_data     (sram_read_data[3])
  );

  vpu_sram u_sram_2_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[4]),
    .write_address (sram_write_address[4]),
    .write_data    (sram_write_data[4]),
    .write_mask    (sram_write_mask[4]),
    .read_enable   (sram_read_enable[4]),
    .read_address  (sram_read_address[4]),
    .read_data     (sram_read_data[4])
  );

  vpu_sram u_sram_2_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[5]),
    .write_address (sram_write_address[5]),
    .write_data    (sram_write_data[5]),
    .write_mask    (sram_write_mask[5]),
    .read_enable   (sram_read_enable[5]),
    .read_address  (sram_read_address[5]),
    .read_data     (sram_read_data[5])
  );

  vpu_sram u_sram_3_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[6]),
    .write_address (sram_write_address[6]),
    .write_data    (sram_write_data[6]),
    .write_mask    (sram_write_mask[6]),
    .read_enable   (sram_read_enable[6]),
    .read_address  (sram_read_address[6]),
    .read_data     (sram_read_data[6])
  );

  vpu_sram u_sram_3_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable[7]),
    .write_address (sram_write_address[7]),
    .write_data    (sram_write_data[7]),
    .write_mask    (sram_write_mask[7]),
    .read_enable   (sram_read_enable[7]),
    .read_address  (sram_read_address[7]),
    .read_data     (sram_read_data[7])
  );

endmodule
