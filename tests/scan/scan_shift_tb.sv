// Scan shift through every chain of a scan-inserted netlist, in the order of its chain file
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAIN_BITS = $clog2(CHAIN_COUNT);

  logic       clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  kalemie_sce dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser('0),
    .cand_valid(1'b0),
    .cand_ready(),
    .cand_data('0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the 10 ns shift period. reg_clk lags clk by 2 ns, so that a
  // chain crossing from clk to reg_clk without its lockup latch loses a bit.
  always #5 clk = ~clk;

  initial begin
    #2;
    forever #5 reg_clk = ~reg_clk;
  end

  // Bits shifted in, one queue per chain; entry j is taken by the rising edge j + 1.
  // Entry n of seen is scan_out after n shifts.
  bit   stream [CHAIN_COUNT][$];
  logic seen [CHAIN_COUNT][$];
  int shifts;
  int shortest;
  int longest;
  int position_bits;
  int out_errors [CHAIN_COUNT];
  int flop_errors [CHAIN_COUNT];
  int reported;

  // Value wanted at a flop's QN after a load. The first and last loads are
  // random. The loads between give each flop the bits of its position and then
  // those of its chain, so that two flops swapped anywhere differ in one load.
  function automatic bit wanted(int load, int chain, int position);
    if (load >= 1 && load <= position_bits) begin
      return position[load - 1];
    end
    if (load > position_bits && load <= position_bits + CHAIN_BITS) begin
      return chain[load - 1 - position_bits];
    end
    return bit'($urandom);
  endfunction

  function automatic void report(string text);
    if (reported < 20) begin
      $display("%s", text);
    end
    reported++;
  endfunction

  // Every scan flop has QN only, so flop p of a chain shows the bit shifted in
  // p edges ago, inverted when p is odd.
  function automatic void peek(int chain, int position, logic value);
    bit expected;
    expected = stream[chain][shifts - position] ^ position[0];
    if (value !== expected) begin
      flop_errors[chain]++;
      report($sformatf("chain %0d flop %0d holds %b after %0d shifts, expected %b",
                       chain, position, value, shifts, expected));
    end
  endfunction

  function automatic void check_outputs();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic expected;
      seen[chain].push_back(scan_out[chain]);
      if (shifts < CHAIN_FLOPS[chain]) begin
        continue;
      end
      expected = stream[chain][shifts - CHAIN_FLOPS[chain]] ^ CHAIN_INVERTED[chain];
      if (scan_out[chain] !== expected) begin
        out_errors[chain]++;
        report($sformatf("scan_out[%0d] is %b after %0d shifts, expected %b",
                         chain, scan_out[chain], shifts, expected));
      end
    end
  endfunction

  // Length and inversion that scan_out really shows, for the report of a failing chain
  function automatic string fitted(int chain);
    for (int length = 1; length <= 2 * longest; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit fits;
        fits = 1'b1;
        for (int shift = length; shift < seen[chain].size() && fits; shift++) begin
          fits = seen[chain][shift] === (stream[chain][shift - length] ^ inverted[0]);
        end
        if (fits) begin
          return $sformatf("scan_out shows %0d flops, %0sinverted", length, inverted ? "" : "not ");
        end
      end
    end
    return "scan_out fits no chain length";
  endfunction

  initial begin
    string failed;
    int failures;
    int loads;
    shortest = CHAIN_FLOPS[0];
    longest = CHAIN_FLOPS[0];
    for (int chain = 1; chain < CHAIN_COUNT; chain++) begin
      shortest = CHAIN_FLOPS[chain] < shortest ? CHAIN_FLOPS[chain] : shortest;
      longest = CHAIN_FLOPS[chain] > longest ? CHAIN_FLOPS[chain] : longest;
    end
    position_bits = $clog2(longest + 1);
    loads = position_bits + CHAIN_BITS + 2;
    void'($urandom(1));
    shifts = 0;

    // Drive at the falling edge of clk, compare just before the rising edge
    for (int load = 0; load < loads; load++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        int position;
        position = longest - cycle;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          bit value;
          value = wanted(load, chain, position) ^ position[0];
          scan_in[chain] = value;
          stream[chain].push_back(value);
        end
        #4;
        check_outputs();
        if (shifts > 0 && shifts % longest == 0) begin
          peek_flops();
        end
        #6;
        shifts++;
      end
    end
    #4;
    check_outputs();
    peek_flops();

    // Verdict
    failed = "";
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (out_errors[chain] || flop_errors[chain]) begin
        $display("chain %0d (%0d flops, %0sinverted): %0d wrong bits at scan_out, %0d wrong flop values, %s",
                 chain, CHAIN_FLOPS[chain], CHAIN_INVERTED[chain] ? "" : "not ", out_errors[chain],
                 flop_errors[chain], fitted(chain));
        failed = {failed, failed == "" ? "" : ", ", $sformatf("%0d", chain)};
        failures++;
      end
    end
    if (failures) begin
      $display("FAIL: scan shift: chain%s %s wrong after %0d shifts", failures > 1 ? "s" : "", failed, shifts);
      $fatal(1);
    end
    $display("PASS: scan shift: %0d chains of %0d to %0d flops, %0d shifts, every bit and flop as expected",
             CHAIN_COUNT, shortest, longest, shifts);
    $finish;
  end

endmodule
