// Register port in the reg_clk domain and the source side of the core crossing.
// ID and SCRATCH are answered here. Every other address is held in the crossing
// registers while crossing_req is up and is acknowledged when the core's
// acknowledge comes back. A new crossing starts only when the core reports itself
// idle, so the held address and data never change under an access that is still
// running in the core, even after a reset of this domain.
module reg_port (
  input  logic        reg_clk,
  input  logic        regs_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        crossing_req,
  output logic        crossing_write,
  output logic [11:0] crossing_addr,
  output logic [31:0] crossing_wdata,
  input  logic        crossing_ack,
  input  logic        core_idle,
  input  logic [31:0] crossing_rdata
);

  import kalemie_pkg::*;

  // core handshake synchronizers
  logic ack_seen;
  logic idle_seen;

  sync_bit u_ack_sync (
    .clk(reg_clk),
    .rst_n(regs_rst_n),
    .d(crossing_ack),
    .q(ack_seen)
  );

  sync_bit u_idle_sync (
    .clk(reg_clk),
    .rst_n(regs_rst_n),
    .d(core_idle),
    .q(idle_seen)
  );

  // access decode
  logic port_idle;
  logic local_access;
  logic local_done;
  logic crossing_start;
  logic crossing_done;

  assign port_idle = !crossing_req && !reg_ack;
  assign local_access = reg_addr[11:4] == 8'h00;
  assign local_done = port_idle && reg_req && local_access;
  assign crossing_start = port_idle && reg_req && !local_access && idle_seen;
  assign crossing_done = crossing_req && ack_seen;

  // handshake
  always_ff @(posedge reg_clk) begin
    if (!regs_rst_n) begin
      crossing_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (crossing_start) begin
        crossing_req <= 1'b1;
      end else if (crossing_done) begin
        crossing_req <= 1'b0;
      end

      if (local_done || crossing_done) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // crossing hold registers
  always_ff @(posedge reg_clk) begin
    if (crossing_start) begin
      crossing_write <= reg_write;
      crossing_addr <= reg_addr;
      crossing_wdata <= reg_wdata;
    end
  end

  // local registers
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  always_ff @(posedge reg_clk) begin
    if (!regs_rst_n) begin
      scratch <= '0;
    end else if (local_done && reg_write && (reg_addr == A_SCRATCH)) begin
      scratch <= reg_wdata;
    end
  end

  always_comb begin
    case (reg_addr)
      A_ID: local_rdata = ID_VALUE;
      A_SCRATCH: local_rdata = scratch;
      default: local_rdata = '0;
    endcase
  end

  // read data, zero for writes
  always_ff @(posedge reg_clk) begin
    if (local_done) begin
      reg_rdata <= reg_write ? '0 : local_rdata;
    end else if (crossing_done) begin
      reg_rdata <= crossing_write ? '0 : crossing_rdata;
    end
  end

endmodule
