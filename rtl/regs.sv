// Register block: reg_clk port, qualified crossing and core-domain registers
module regs (
  input  logic        reg_clk,
  input  logic        regs_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        rule_req,
  output logic        rule_write,
  output logic        rule_content,
  output logic [9:0]  rule_addr,
  output logic [31:0] rule_wdata,
  input  logic        rule_ack,
  input  logic [31:0] rule_rdata,
  output logic [3:0]  inject_parity,
  output logic        inject_bist,
  output logic [3:0]  inject_bist_macro,
  output logic        fence_start,
  input  logic        fence_busy,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [13:0] bist_fail_mask,
  // Rule accesses are already held from the BIST start on (bist_busy), which
  // covers the whole time the macros are held, so this input is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        bist_macros_held,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        queue_empty,
  input  logic        engine_idle,
  input  logic        ev_packet,
  input  logic        ev_candidate,
  input  logic        ev_result,
  input  logic [2:0]  ev_result_status
);

  logic        crossing_req;
  logic        crossing_write;
  logic [11:0] crossing_addr;
  logic [31:0] crossing_wdata;
  logic        crossing_ack;
  logic        core_idle;
  logic [31:0] crossing_rdata;

  reg_port u_port (
    .reg_clk(reg_clk),
    .regs_rst_n(regs_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .crossing_req(crossing_req),
    .crossing_write(crossing_write),
    .crossing_addr(crossing_addr),
    .crossing_wdata(crossing_wdata),
    .crossing_ack(crossing_ack),
    .core_idle(core_idle),
    .crossing_rdata(crossing_rdata)
  );

  reg_core u_core (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .crossing_req(crossing_req),
    .crossing_write(crossing_write),
    .crossing_addr(crossing_addr),
    .crossing_wdata(crossing_wdata),
    .crossing_ack(crossing_ack),
    .core_idle(core_idle),
    .crossing_rdata(crossing_rdata),
    .rule_req(rule_req),
    .rule_write(rule_write),
    .rule_content(rule_content),
    .rule_addr(rule_addr),
    .rule_wdata(rule_wdata),
    .rule_ack(rule_ack),
    .rule_rdata(rule_rdata),
    .inject_parity(inject_parity),
    .inject_bist(inject_bist),
    .inject_bist_macro(inject_bist_macro),
    .fence_start(fence_start),
    .fence_busy(fence_busy),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_mask(bist_fail_mask),
    .queue_empty(queue_empty),
    .engine_idle(engine_idle),
    .ev_packet(ev_packet),
    .ev_candidate(ev_candidate),
    .ev_result(ev_result),
    .ev_result_status(ev_result_status)
  );

endmodule
