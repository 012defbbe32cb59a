// Four-state check of the control outputs after both resets, on random inputs
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 1000;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [15:0]  s_axis_tuser;
  logic         cand_valid;
  logic         cand_ready;
  logic [63:0]  cand_data;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_data;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // scan_en and test_mode select a mode and stay at their functional value
  kalemie_sce dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #0.4445 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  int   core_cycle;
  int   reg_cycle;
  int   released_at;
  bit   core_checked;
  bit   reg_checked;
  int   unknown [string];
  int   reported;
  int   results;
  int   acknowledges;
  logic reg_ack_before;

  function automatic void unknown_seen(string name, int cycle);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    unknown[name]++;
    if (reported < 20) begin
      $display("%s unknown at %0.3f ns, core cycle %0d", name, $realtime, cycle);
      reported++;
    end
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  task automatic drive_core();
    s_axis_tvalid = $urandom;
    s_axis_tdata = {random_word(), random_word(), random_word(), random_word()};
    s_axis_tkeep = $urandom;
    s_axis_tlast = $urandom;
    s_axis_tuser = $urandom;
    cand_valid = $urandom;
    cand_data = {random_word(), random_word()};
    res_ready = $urandom;
    scan_in = $urandom;
  endtask

  task automatic drive_reg();
    reg_req = $urandom;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  initial begin
    drive_core();
    drive_reg();
  end

  // Core side: compare the settled outputs, then drive new inputs
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(s_axis_tready)) unknown_seen("s_axis_tready", core_cycle);
      if ($isunknown(cand_ready)) unknown_seen("cand_ready", core_cycle);
      if ($isunknown(res_valid)) unknown_seen("res_valid", core_cycle);
      if (res_valid === 1'b1 && $isunknown(res_data)) unknown_seen("res_data", core_cycle);
      results += int'(res_valid === 1'b1 && res_ready === 1'b1);
    end
    drive_core();
    core_cycle++;
  end

  // Register side
  always @(negedge reg_clk) begin
    if (reg_checked) begin
      if ($isunknown(reg_ack)) unknown_seen("reg_ack", core_cycle);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown_seen("reg_rdata", core_cycle);
      acknowledges += int'(reg_ack === 1'b1 && reg_ack_before !== 1'b1);
    end
    reg_ack_before = reg_ack;
    drive_reg();
    reg_cycle++;
  end

  // Both resets at their minimum length from power-up. Each domain is checked
  // from the end of its own reset, which its synchronizer has passed by then.
  initial begin
    fork
      begin
        wait (core_cycle == CORE_RESET_CYCLES);
        core_checked = 1'b1;
        rst_n = 1'b1;
      end
      begin
        wait (reg_cycle == REG_RESET_CYCLES);
        reg_checked = 1'b1;
        reg_rst_n = 1'b1;
      end
    join
    released_at = core_cycle;
    wait (core_cycle == released_at + CHECK_CYCLES);

    if (unknown.size() != 0) begin
      string names;
      names = "";
      foreach (unknown[name]) begin
        names = {names, names == "" ? "" : ", ", $sformatf("%s in %0d cycles", name, unknown[name])};
      end
      $display("FAIL: four-state reset: unknown after reset: %s", names);
      $fatal(1);
    end
    $display("PASS: four-state reset: %s, %s",
             $sformatf("control outputs known for %0d core cycles after both resets", CHECK_CYCLES),
             $sformatf("data known while valid (%0d results, %0d register acknowledges)", results, acknowledges));
    $finish;
  end

endmodule
