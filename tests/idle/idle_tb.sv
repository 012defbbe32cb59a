// Idle activity of a routed netlist after both resets, dumped for the power estimate
`timescale 1ns/1fs

module idle_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int REG_SYNC_CYCLES = 8;
  localparam int SETTLE_CYCLES = 32;
  localparam int READY_TIMEOUT_CYCLES = 1000;
  localparam int DEFAULT_IDLE_CYCLES = 2000;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  wire         s_axis_tready;
  wire         cand_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  kalemie_sce dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser('0),
    .cand_valid(1'b0),
    .cand_ready(cand_ready),
    .cand_data('0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // 888.9 ps and 5 ns
  always #0.44445 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  int    core_cycle;
  int    reg_cycle;
  int    busy_cycles;
  bit    dumping;
  string vcd_file;
  int    idle_cycles;
  real   window_start;

  always @(posedge clk) core_cycle++;
  always @(posedge reg_clk) reg_cycle++;

  // Both resets from power-up, each at its minimum length
  initial begin
    wait (core_cycle == CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (reg_cycle == REG_RESET_CYCLES);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // Anything but idle outputs in the window means the figure is not an idle one
  always @(negedge clk) begin
    if (dumping && (s_axis_tready !== 1'b1 || cand_ready !== 1'b1 || res_valid !== 1'b0 || reg_ack !== 1'b0)) begin
      if (busy_cycles < 10) begin
        $display("not idle at %0.3f ns: s_axis_tready %b, cand_ready %b, res_valid %b, reg_ack %b",
                 $realtime, s_axis_tready, cand_ready, res_valid, reg_ack);
      end
      busy_cycles++;
    end
  end

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "idle.vcd";
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = DEFAULT_IDLE_CYCLES;
    end

    // Out of reset on both sides
    fork
      begin
        wait (reg_rst_n === 1'b1);
        repeat (REG_SYNC_CYCLES) @(posedge reg_clk);
      end
      begin
        wait (rst_n === 1'b1);
        while (cand_ready !== 1'b1) begin
          if (core_cycle > CORE_RESET_CYCLES + READY_TIMEOUT_CYCLES) begin
            $display("FAIL: idle: cand_ready is %b %0d cycles after the core reset", cand_ready,
                     READY_TIMEOUT_CYCLES);
            $fatal(1);
          end
          @(posedge clk);
        end
      end
    join
    repeat (SETTLE_CYCLES) @(posedge clk);

    // The dump opens at the window's first edge and closes with the run, because the power tool counts
    // all the time from the first time stamp of the file, and the x values that $dumpoff writes as half
    // transitions. The last falling edge of the window is recorded before the run ends.
    @(negedge clk);
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    dumping = 1'b1;
    repeat (idle_cycles) @(negedge clk);
    dumping = 1'b0;
    #0.001;
    $dumpflush;

    if (busy_cycles) begin
      $display("FAIL: idle: outputs not idle in %0d of %0d cycles", busy_cycles, idle_cycles);
      $fatal(1);
    end
    $display("PASS: idle: %0d cycles of clk from %0.4f ns dumped to %s", idle_cycles, window_start, vcd_file);
    $finish;
  end

endmodule
