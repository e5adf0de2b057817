// Register port: four-phase handshake from host_clk into the clk-domain register file.
// The host side takes a request, holds address, data and direction, and raises a request
// level that crosses to clk. There an access register starts the access, a second register
// confirms one edge later that no core reset cut it short, and only then does the acknowledge
// rise and cross back with the read data. Every register between the two reset domains on clk
// has no reset and changes only at clk edges, so neither reset can disturb the other domain.
module vpu_cfg_port
  import vpu_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        clk,
  input  logic        clk_host_rst_n,
  input  logic        rst_n,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  // no register has a writable bit above 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // set-up registers
  output logic [8:0]  lin_base,
  output logic [3:0]  lin_slots,
  output logic [8:0]  lin_stride,
  output logic [8:0]  lout_base,
  output logic [10:0] lout_beats,
  output logic [8:0]  lout_stride,
  output logic [15:0] ring_circuit,
  output logic        halt,
  input  logic        halt_clear,

  // read-only values
  input  logic        stat_mimd,
  input  logic        stat_busy,
  input  logic [3:0]  stat_halted,
  input  logic        stat_trap,
  input  logic [15:0] lin_count,
  input  logic [15:0] lout_count,
  input  logic [15:0] lin_released,
  input  logic [31:0] ops_accepted,
  input  logic [31:0] stall_cycles
);

  // host side
  logic        host_request;
  logic        host_ack_seen;
  logic        held_we;
  logic [15:0] held_addr;
  logic [15:0] held_wdata;
  logic        take;
  logic        clk_ack;
  logic [31:0] clk_rdata;

  assign take = cfg_req && !host_request && !cfg_ack && !host_ack_seen;

  vpu_sync u_ack_sync (
    .clk      (host_clk),
    .rst_n    (host_rst_n),
    .data_in  (clk_ack),
    .data_out (host_ack_seen)
  );

  always_ff @(posedge host_clk) begin
    if (take) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata[15:0];
    end
  end

  // The request clears at the first host_clk edge of a host reset instead of at once. Were it
  // cleared at once, take would rise between edges and the held registers could reload while
  // the clk side still completes the access that it had started.
  always_ff @(posedge host_clk) begin
    if (!host_rst_n) begin
      host_request <= 1'b0;
    end else if (take) begin
      host_request <= 1'b1;
    end else if (host_request && host_ack_seen) begin
      host_request <= 1'b0;
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (host_request && host_ack_seen) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= clk_rdata;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // clk side of the handshake
  logic        clk_request;
  logic        start;
  logic        access;
  logic        done;
  logic        served;
  logic        write;
  logic [31:0] read_value;
  logic [31:0] read_sample;

  vpu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (clk_host_rst_n),
    .data_in  (host_request),
    .data_out (clk_request)
  );

  // access cycle
  // No reset on these registers, which sit between the two reset domains. A reset that cuts
  // the access cycle can leave access either way, which is a whole access or none, and done
  // samples rst_n one edge after the read sample so that a sample taken during a core reset is
  // never acknowledged.
  assign start = clk_request && !access && !done && !served;

  always_ff @(posedge clk) begin
    access <= start;
    done <= access && rst_n;
    served <= clk_request && (served || done);
    if (start) begin
      read_sample <= read_value;
    end
  end

  assign write = access && held_we;

  // acknowledge
  always_ff @(posedge clk or negedge clk_host_rst_n) begin
    if (!clk_host_rst_n) begin
      clk_ack <= 1'b0;
      clk_rdata <= '0;
    end else begin
      if (done) begin
        clk_ack <= 1'b1;
        clk_rdata <= read_sample;
      end else if (!clk_request) begin
        clk_ack <= 1'b0;
      end
    end
  end

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_base <= '0;
      lin_slots <= '0;
      lin_stride <= '0;
      lout_base <= '0;
      lout_beats <= '0;
      lout_stride <= '0;
      ring_circuit <= '0;
      halt <= 1'b0;
    end else begin
      if (write) begin
        case (held_addr)
          REG_LIN_BASE: lin_base <= held_wdata[8:0];
          REG_LIN_SLOTS: lin_slots <= held_wdata[3:0];
          REG_LIN_STRIDE: lin_stride <= held_wdata[8:0];
          REG_LOUT_BASE: lout_base <= held_wdata[8:0];
          REG_LOUT_BEATS: lout_beats <= held_wdata[10:0];
          REG_LOUT_STRIDE: lout_stride <= held_wdata[8:0];
          REG_RING_CIRCUIT: ring_circuit <= held_wdata[15:0];
          default: ;
        endcase
      end
      if (halt_clear) begin
        halt <= 1'b0;
      end else if (write && (held_addr == REG_HALT)) begin
        halt <= held_wdata[0];
      end
    end
  end

  // read multiplexer
  always_comb begin
    case (held_addr)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {25'd0, stat_trap, stat_halted, stat_busy, stat_mimd};
      REG_HALT: read_value = {31'd0, halt};
      REG_LIN_BASE: read_value = {23'd0, lin_base};
      REG_LIN_SLOTS: read_value = {28'd0, lin_slots};
      REG_LIN_STRIDE: read_value = {23'd0, lin_stride};
      REG_LIN_COUNT: read_value = {16'd0, lin_count};
      REG_LOUT_BASE: read_value = {23'd0, lout_base};
      REG_LOUT_BEATS: read_value = {21'd0, lout_beats};
      REG_LOUT_STRIDE: read_value = {23'd0, lout_stride};
      REG_LOUT_COUNT: read_value = {16'd0, lout_count};
      REG_LIN_RELEASED: read_value = {16'd0, lin_released};
      REG_RING_CIRCUIT: read_value = {16'd0, ring_circuit};
      REG_OPS_ACCEPTED: read_value = ops_accepted;
      REG_STALL_CYCLES: read_value = stall_cycles;
      default: read_value = '0;
    endcase
  end

endmodule
