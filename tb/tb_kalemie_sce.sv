// Top-level testbench of Kalemie-SCE, checked against the reference model
`timescale 1ns/1fs

module tb_kalemie_sce;

  import kalemie_pkg::*;
  import sce_model_pkg::*;
  import sce_stimulus_pkg::*;
  import sce_macro_check_pkg::*;

  // run selection
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;
  real period_ns = 0.8889;
  real drive_delay = 0.08889;
  real sample_delay = 0.35556;

  // The register clock runs at an odd phase so that no register input changes on a core edge.
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.3713579;
  localparam real REG_DRIVE_NS = 0.5;
  localparam real REG_SAMPLE_NS = 2.0;
  localparam int REG_TIMEOUT = 20000;

  // run lengths in core cycles
  localparam int WORKLOAD_CYCLES = 8000;
  localparam int PEAK_CYCLES = 2600;
  localparam int RANDOM_CYCLES = 14000;
  localparam int BANK_CYCLES = 20000;
  localparam int SLED_CANDIDATES = 1000;
  localparam int LATENCY_BOUND = 28;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic reg_clk = 0;
  logic reg_rst_n = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = 0;
  logic [15:0] s_axis_tkeep = 0;
  logic s_axis_tlast = 0;
  logic [15:0] s_axis_tuser = 0;
  logic cand_valid = 0;
  logic cand_ready;
  logic [63:0] cand_data = 0;
  logic res_valid;
  logic res_ready = 0;
  logic [31:0] res_data;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // model and stimulus
  sce_model model;
  sce_traffic traffic;
  sce_random ready_rng;
  sce_macro_check macro_check;

  // core-side state
  longint cycle = 0;
  bit checks_on = 0;
  int errors = 0;
  bit concluded = 0;

  bit beat_presented = 0;
  sce_beat current_beat = null;
  bit beat_fire = 0;
  bit cand_presented = 0;
  sce_planned_candidate current_cand = null;
  bit cand_fire = 0;
  bit res_fire = 0;
  logic [31:0] res_sampled = 0;
  logic previous_res_valid = 0;
  logic previous_res_ready = 0;
  logic [31:0] previous_res_data = 0;
  sce_candidate last_accepted = null;
  longint last_delivery_cycle = 0;

  byte_t payload_inject = PARITY_GOOD;
  byte_t queue_inject = PARITY_GOOD;
  logic [31:0] inject_value = 0;
  logic [31:0] scratch_value = 0;

  // result-side back-pressure
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 75;
  int burst_per_mille = 0;
  int burst_min = 20;
  int burst_max = 300;
  int burst_left = 0;

  // resets
  // A domain enters reset two edges after its pin falls, so its outputs are
  // quiet from the third cycle. It leaves reset four or five cycles after the
  // pin rises, and the readies follow one cycle later.
  localparam int RESET_ACT_CYCLES = 3;
  localparam int READY_EARLIEST = 5;
  localparam int READY_LATEST = 6;
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = 0;
  longint reg_cycle = 0;
  longint reg_rst_fall = 0;
  longint reg_rst_rise = 0;
  bit reg_abort = 0;
  int core_resets = 0;
  int register_resets = 0;

  // Registered enables still reach the macros in the first cycle of a core
  // reset, and none may rise before the reset has ended.
  localparam int MACRO_QUIET_FROM = RESET_ACT_CYCLES + 1;
  localparam int MACRO_QUIET_UNTIL = READY_EARLIEST;

  // BIST
  bit bist_requested = 0;
  bit bist_closed = 0;
  bit bist_holding = 0;

  // measurements
  longint measure_from = -1;
  longint measure_to = -1;
  longint measure_bytes = 0;
  longint measure_candidates = 0;
  longint measure_backpressure = 0;
  longint measure_ready_low = 0;
  longint measure_cycles = 0;
  int missed_slots = 0;

  // register port
  bit reg_port_busy = 0;
  bit reg_checks = 0;
  longint last_ack_cycle = 0;

  // failures

  function automatic void report_error(string text);
    errors++;
    if (errors > 40)
      return;
`ifdef VERILATOR
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
`else
    $error("at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
`endif
  endfunction

  function automatic void collect_macro_failures();
    while (macro_check.failures.size() > 0)
      report_error(macro_check.failures.pop_front());
  endfunction

  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1;
    $display("SUMMARY %s seed %0d: %0d results checked: MATCH %0d (alignment 0/1/2/3: %0d/%0d/%0d/%0d), NO_MATCH %0d, CHECKSUM_DROP %0d, NOT_IN_BUFFER %0d, INVALID_RULE %0d, PARITY_ERROR %0d",
             test_name, seed, model.checked, model.status_count[ST_MATCH], model.match_alignment[0],
             model.match_alignment[1], model.match_alignment[2], model.match_alignment[3],
             model.status_count[ST_NO_MATCH], model.status_count[ST_CHECKSUM_DROP],
             model.status_count[ST_NOT_IN_BUFFER], model.status_count[ST_INVALID_RULE],
             model.status_count[ST_PARITY_ERROR]);
    $display("SUMMARY %s: %0d results lost in core resets, %0d windows certainly overwritten, %0d near overwrite, %0d errors",
             test_name, model.lost_in_reset, model.must_nib, model.window_either, errors);
    $display("SUMMARY %s macro pins: %s", test_name, macro_check.summary());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
`ifdef VERILATOR
      // $error ends a Verilator run at once, so it is raised after the last line.
      $error("%0d checks failed", errors);
`endif
    end
    $finish;
  endfunction

  // clocks

  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = 0.1 * period_ns;
    sample_delay = 0.4 * period_ns;
    high = period_ns / 2.0;
    forever begin
      #(high) clk = 1;
      #(period_ns - high) clk = 0;
    end
  end

  initial begin : register_clock
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // commit, drive, sample

  function automatic void commit();
    if (beat_fire) begin
      sce_beat beat = current_beat;
      beat_presented = 0;
      if (beat.index == 0 && beat.packet.previous_same_tag != null)
        if (beat.packet.previous_same_tag.outstanding > 0)
          report_error($sformatf("stimulus broke the tag reuse rule: packet %0d reuses tag 0x%04h while packet %0d still waits for %0d results",
                               beat.packet.serial, beat.packet.tag, beat.packet.previous_same_tag.serial,
                               beat.packet.previous_same_tag.outstanding));
      model.beat(beat.packet, beat.index, beat.last, payload_inject, cycle);
      macro_check.accept_beat(cycle, beat.data, beat.keep);
    end
    if (cand_fire) begin
      sce_planned_candidate planned = current_cand;
      cand_presented = 0;
      last_accepted = model.accept(planned.tag, planned.rule, planned.offset, planned.packet, queue_inject, cycle);
      macro_check.accept_candidate(cycle, last_accepted,
                                   37'(make_candidate(planned.tag, planned.rule, planned.offset)));
    end
    if (res_fire) begin
      sce_candidate owed = model.expected.size() > 0 ? model.expected[0] : null;
      string message = model.delivered(res_sampled, cycle);
      macro_check.deliver(owed, res_sampled[26:24]);
      last_delivery_cycle = cycle;
      if (verbose)
        $display("cycle %0d result %s", cycle, model.last_result);
      if (message != "")
        report_error(message);
    end
    if (rst_n === 1'b0 && cycle == rst_fall_cycle + RESET_ACT_CYCLES + 2) begin
      model.new_epoch();
      void'(model.drop_expected(1));
      macro_check.core_reset(model.words_written);
    end
    collect_macro_failures();
  endfunction

  function automatic void drive();
    // payload
    if (!beat_presented && traffic.beats.size() > 0 && traffic.beats[0].not_before <= cycle) begin
      current_beat = traffic.beats.pop_front();
      beat_presented = 1;
    end
    s_axis_tvalid = beat_presented;
    if (beat_presented) begin
      s_axis_tdata = current_beat.data;
      s_axis_tkeep = current_beat.keep;
      s_axis_tlast = current_beat.last;
      s_axis_tuser = current_beat.packet.tag;
    end

    // candidates, never before their packet
    if (!cand_presented && traffic.cands.size() > 0) begin
      sce_planned_candidate head = traffic.cands[0];
      bit packet_seen = 1;
      if (head.packet != null) begin
        packet_seen = head.packet.started;
        if (beat_presented)
          packet_seen |= current_beat.packet == head.packet;
      end
      if (head.not_before <= cycle && packet_seen) begin
        current_cand = traffic.cands.pop_front();
        cand_presented = 1;
      end
    end
    cand_valid = cand_presented;
    if (cand_presented)
      cand_data = {current_cand.reserved, 37'(make_candidate(current_cand.tag, current_cand.rule, current_cand.offset))};

    // result back-pressure
    case (ready_mode)
      READY_ALWAYS: res_ready = 1;
      READY_LOW: res_ready = 0;
      default: begin
        if (burst_left > 0) begin
          burst_left--;
          res_ready = 0;
        end else if (ready_rng.below(1000) < burst_per_mille) begin
          burst_left = ready_rng.range(burst_min, burst_max);
          res_ready = 0;
        end else begin
          res_ready = ready_rng.chance(ready_percent);
        end
      end
    endcase
  endfunction

  function automatic int macro_edge_mode();
    if (rst_n === 1'b0)
      return cycle >= rst_fall_cycle + MACRO_QUIET_FROM ? EDGE_QUIET : EDGE_SKIP;
    if (cycle <= rst_rise_cycle + MACRO_QUIET_UNTIL)
      return EDGE_QUIET;
    return EDGE_CHECK;
  endfunction

  function automatic void sample();
    bit core_quiet;

    // nothing counts before the power-on reset has acted
    beat_fire = 0;
    cand_fire = 0;
    res_fire = 0;
    if (!checks_on)
      return;

    beat_fire = s_axis_tvalid && s_axis_tready === 1'b1;
    cand_fire = cand_valid && cand_ready === 1'b1;
    res_fire = res_valid === 1'b1 && res_ready;
    res_sampled = res_data;
    core_quiet = cycle >= rst_fall_cycle + RESET_ACT_CYCLES &&
                 (rst_n === 1'b0 || cycle < rst_rise_cycle + READY_EARLIEST);

    if ($isunknown({s_axis_tready, cand_ready, res_valid}))
      report_error($sformatf("unknown control output: s_axis_tready %b cand_ready %b res_valid %b", s_axis_tready,
                             cand_ready, res_valid));
    if (res_valid === 1'b1 && $isunknown(res_data))
      report_error($sformatf("res_data unknown while res_valid: %h", res_data));

    // no transfers in core reset
    if (core_quiet && (s_axis_tready !== 1'b0 || cand_ready !== 1'b0 || res_valid !== 1'b0))
      report_error($sformatf("core in reset but s_axis_tready %b cand_ready %b res_valid %b", s_axis_tready,
                             cand_ready, res_valid));

    // results held until taken
    if (previous_res_valid === 1'b1 && !previous_res_ready && rst_n === 1'b1 &&
        (res_valid !== 1'b1 || res_data !== previous_res_data))
      report_error($sformatf("result 0x%08h withdrawn or changed before res_ready (now valid %b data 0x%08h)",
                             previous_res_data, res_valid, res_data));
    previous_res_valid = res_valid;
    previous_res_ready = res_ready;
    previous_res_data = res_data;

    if (res_valid === 1'b1)
      model.presented(cycle);

    macro_check.clock_edge(cycle, macro_edge_mode(), bist_requested);

    // BIST hold and release
    if (bist_requested && rst_n === 1'b1) begin
      if (!bist_closed && s_axis_tready === 1'b0) begin
        model.close_open_packet();
        bist_closed = 1;
      end
      if (bist_closed && !bist_holding && cand_ready === 1'b0) begin
        model.new_epoch();
        model.rules.erase();
        bist_holding = 1;
      end else if (bist_holding && (s_axis_tready === 1'b1 || cand_ready === 1'b1)) begin
        bist_holding = 0;
        bist_closed = 0;
        bist_requested = 0;
        macro_check.bist_end();
      end
    end
    if (bist_holding && (beat_fire || cand_fire))
      report_error("a transfer was accepted while BIST held the block");

    // ring never back-pressures
    if (rst_n === 1'b1 && cycle >= rst_rise_cycle + READY_LATEST && !bist_requested && s_axis_tready !== 1'b1)
      report_error("s_axis_tready low outside reset and BIST");
    if (rst_n === 1'b1 && cycle == rst_rise_cycle + READY_LATEST && !bist_requested && cand_ready !== 1'b1)
      report_error("cand_ready not back after a core reset");

    if (cycle >= measure_from && cycle < measure_to) begin
      measure_cycles++;
      if (beat_fire)
        for (int k = 0; k < 16; k++)
          measure_bytes += s_axis_tkeep[k];
      if (cand_fire)
        measure_candidates++;
      if (cand_valid && cand_ready !== 1'b1)
        measure_backpressure++;
      if (cand_ready !== 1'b1)
        measure_ready_low++;
    end
    collect_macro_failures();
  endfunction

  initial begin : core_loop
    forever begin
      @(posedge clk);
      cycle++;
      if (traffic != null)
        traffic.now = cycle;
      if (model != null)
        commit();
      #(drive_delay);
      if (traffic != null)
        drive();
      #(sample_delay);
      if (model != null)
        sample();
    end
  end

  // register port

  initial begin : register_monitor
    logic previous_ack;
    bit quiet;
    bit near_reset;
    previous_ack = 0;
    forever begin
      @(posedge reg_clk);
      reg_cycle++;
      #(REG_DRIVE_NS + REG_SAMPLE_NS);
      if (reg_checks) begin
        quiet = reg_rst_n === 1'b0 && reg_cycle >= reg_rst_fall + RESET_ACT_CYCLES;
        near_reset = reg_rst_n === 1'b0 || reg_cycle < reg_rst_fall + RESET_ACT_CYCLES;
        if ($isunknown(reg_ack)) begin
          report_error("reg_ack unknown");
        end else begin
          if (quiet && reg_ack)
            report_error("register port acknowledged during its reset");
          if (!previous_ack && reg_ack && !reg_req && !near_reset)
            report_error("reg_ack raised without a request");
          if (previous_ack && !reg_ack && reg_req && !near_reset)
            report_error("reg_ack dropped while reg_req was still high");
          previous_ack = reg_ack;
        end
      end
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited = 0;
    register_access expected;
    int resets_before;
    while (reg_port_busy)
      @(posedge reg_clk);
    reg_port_busy = 1;
    completed = 0;
    read_data = 0;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    while (reg_rst_n !== 1'b1) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
    end
    expected = macro_check.register_begin(write, address, data);
    resets_before = core_resets + register_resets;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    forever begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS + REG_SAMPLE_NS);
      if (reg_abort)
        break;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        last_ack_cycle = cycle;
        completed = 1;
        break;
      end
      if (++waited > REG_TIMEOUT) begin
        report_error($sformatf("register %s of 0x%03h not acknowledged", write ? "write" : "read", address));
        break;
      end
    end

    if (!reg_abort) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      reg_req = 0;
      waited = 0;
      while (completed && !reg_abort) begin
        @(posedge reg_clk);
        #(REG_DRIVE_NS + REG_SAMPLE_NS);
        if (reg_ack === 1'b0)
          break;
        if (++waited > REG_TIMEOUT) begin
          report_error($sformatf("reg_ack for 0x%03h stays high after reg_req dropped", address));
          break;
        end
      end
    end
    macro_check.register_end(expected, completed && !reg_abort, core_resets + register_resets != resets_before);
    if (reg_abort) begin
      // A requester reset with the block starts again in the first cycle after the reset.
      wait (reg_abort == 1'b0);
      reg_port_busy = 0;
      return;
    end

    // junk on the idle bus
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_write = ready_rng.chance(50);
    reg_addr = 12'(ready_rng.next());
    reg_wdata = ready_rng.next();
    reg_port_busy = 0;
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    bit is_desc = address >= A_DESC_BASE && address < A_DESC_BASE + 12'd256;
    bit is_content = address >= A_CONTENT_BASE && address < A_CONTENT_BASE + 12'd1024;
    if (is_desc)
      model.desc_write_requested(int'(address - A_DESC_BASE), data, inject_value[1]);
    reg_access(1, address, data, ignored, done);
    if (is_desc) begin
      if (done)
        model.desc_write_acked(int'(address - A_DESC_BASE), data, inject_value[1]);
      else
        model.desc_write_pending = 0;
    end
    if (is_content && done)
      model.rules.write_content(int'(address - A_CONTENT_BASE) / 4, int'(address - A_CONTENT_BASE) % 4, data,
                                inject_value[2]);
    if (address == A_SCRATCH && done)
      scratch_value = data;
    if (address == A_DRAIN_FENCE && done)
      model.fence_acked();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(0, address, 0, data, done);
    if (!done)
      data = 'x;
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Injection changes take effect somewhere inside the register transfer, so traffic near it may go either way.
  task automatic set_inject(logic [31:0] value);
    if (value[0] != inject_value[0])
      payload_inject = PARITY_UNKNOWN;
    if (value[3] != inject_value[3])
      queue_inject = PARITY_UNKNOWN;
    wait_cycles(4);
    reg_write_word(A_ERROR_INJECT, value);
    inject_value = value;
    wait_cycles(6);
    payload_inject = value[0] ? PARITY_BAD : PARITY_GOOD;
    queue_inject = value[3] ? PARITY_BAD : PARITY_GOOD;
  endtask

  // resets

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(drive_delay);
    rst_n = 0;
    rst_fall_cycle = cycle;
    core_resets++;
    repeat (cycles)
      @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    rst_rise_cycle = cycle;
    model.clear_events();
    inject_value = 0;
    payload_inject = PARITY_GOOD;
    queue_inject = PARITY_GOOD;
  endtask

  // The requester sits in the register domain and drops its request with the reset.
  task automatic register_reset(int cycles);
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 0;
    reg_abort = 1;
    reg_req = 0;
    register_resets++;
    reg_rst_fall = reg_cycle;
    repeat (cycles)
      @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 1;
    reg_abort = 0;
    reg_rst_rise = reg_cycle;
    scratch_value = 0;
  endtask

  task automatic power_on_reset();
    int waited = 0;
    rst_n = 0;
    reg_rst_n = 0;

    // Both pins are low from time zero, which is no edge, so the synchronizers
    // take them at the first clock edge. Until the resets have acted the state
    // is whatever the flops and macros started with.
    rst_fall_cycle = 1;
    reg_rst_fall = 1;
    fork
      begin
        wait_until_cycle(rst_fall_cycle + RESET_ACT_CYCLES);
        checks_on = 1;
        macro_check.check_models();
      end
      begin
        while (reg_cycle < reg_rst_fall + RESET_ACT_CYCLES)
          @(posedge reg_clk);
        reg_checks = 1;
      end
    join
    repeat (8)
      @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 1;
    reg_rst_rise = reg_cycle;
    @(posedge clk);
    #(drive_delay);
    rst_n = 1;
    rst_rise_cycle = cycle;
    model.clear_events();
    while (s_axis_tready !== 1'b1 && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      report_error("s_axis_tready does not rise after reset");
    wait_cycles(4);
    send_head_lost_packet();
  endtask

  // The first packet after a core reset or BIST is head-lost, so a short one is spent on it.
  task automatic send_head_lost_packet();
    sce_packet packet = traffic.random_packet(64);
    traffic.schedule(packet);
    wait_sent(200);
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  function automatic bit stimulus_pending();
    return traffic.beats.size() > 0 || beat_presented || traffic.cands.size() > 0 || cand_presented;
  endfunction

  task automatic wait_sent(int limit);
    int waited = 0;
    while (stimulus_pending() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (stimulus_pending())
      report_error($sformatf("stimulus not taken within %0d cycles (%0d beats, %0d candidates left)", limit,
                             traffic.beats.size(), traffic.cands.size()));
  endtask

  task automatic drain(int limit);
    int waited = 0;
    wait_sent(limit);
    ready_mode = READY_ALWAYS;
    while (model.expected.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.expected.size() > 0) begin
      report_error($sformatf("%0d results missing, the first for %s accepted in cycle %0d", model.expected.size(),
                             model.expected[0].describe(), model.expected[0].accept_cycle));
      void'(model.drop_expected(0));
    end
  endtask

  task automatic wait_result(int limit);
    int waited = 0;
    while ((stimulus_pending() || model.expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.expected.size() > 0 || stimulus_pending())
      report_error($sformatf("no result within %0d cycles", limit));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    string names[COUNTERS] = '{"CNT_PACKETS", "CNT_CANDIDATES", "CNT_RESULTS", "CNT_MATCH", "CNT_NO_MATCH",
                               "CNT_CHECKSUM_DROP", "CNT_NOT_IN_BUFFER", "CNT_INVALID_RULE", "CNT_PARITY_ERROR"};
    for (int k = 0; k < COUNTERS; k++)
      check_read(counter_address(k), 32'(model.events[k]), names[k]);
    check_read(A_STATUS, 32'h0000_000C, "STATUS of an idle block");
  endtask

  // traffic shapes

  function automatic real spec_rate();
    // 100 Gb/s in bytes per cycle, plus rounding
    return 100.0 * period_ns / 8.0 * 1.006;
  endfunction

  task automatic feed_random(sce_mix mix, longint stop);
    while (cycle < stop) begin
      if (traffic.plan_cycle < cycle + 100) begin
        if (traffic.rng.chance(mix.gap_percent))
          traffic.idle(traffic.rng.range(1, mix.gap_max));
        void'(traffic.random_traffic(mix));
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic feed_pool(longint stop, int rule_length, int match_percent, int sled_percent);
    while (cycle < stop) begin
      if (traffic.plan_cycle < cycle + 150)
        void'(traffic.pool_packet(traffic.rng.range(64, 1518), rule_length, match_percent, sled_percent));
      else
        @(posedge clk);
    end
  endtask

  // one candidate per slot
  task automatic slot_candidates(longint start, longint stop, int every, bit reuse);
    for (longint slot = start; slot < stop; slot += every) begin
      sce_target target;
      wait_until_cycle(slot - 30);
      target = traffic.take_target(slot - 1, slot - 300, reuse);
      if (target == null) begin
        if (slot >= measure_from && slot < measure_to)
          missed_slots++;
        continue;
      end
      traffic.add_candidate(target.packet, target.packet.tag, target.rule, target.offset, slot, AIM_MATCH);
    end
  endtask

  // candidates as fast as taken
  task automatic stream_candidates(longint start, longint stop);
    wait_until_cycle(start);
    while (cycle < stop) begin
      while (traffic.cands.size() < 4) begin
        sce_target target = traffic.take_target(cycle, cycle - 120, 1);
        if (target == null)
          break;
        traffic.add_candidate(target.packet, target.packet.tag, target.rule, target.offset, 0, AIM_MATCH);
      end
      @(posedge clk);
    end
  endtask

  function automatic void measure(longint from, longint to);
    measure_from = from;
    measure_to = to;
    measure_bytes = 0;
    measure_candidates = 0;
    measure_backpressure = 0;
    measure_ready_low = 0;
    measure_cycles = 0;
    missed_slots = 0;
  endfunction

  // rules

  task automatic write_rows(int first, int count);
    for (int row = first; row < first + count; row++)
      for (int macro = 0; macro < 4; macro++) begin
        logic [31:0] word;
        for (int k = 0; k < 4; k++)
          word[8*k +: 8] = traffic.image[row][4*macro + k];
        reg_write_word(content_address(row, macro), word);
      end
  endtask

  // rows, then descriptors
  task automatic load_rules();
    bit bad_row[256];
    foreach (bad_row[row])
      bad_row[row] = 0;
    foreach (traffic.rules[k])
      if (traffic.rules[k].kind == KIND_BAD_CONTENT)
        for (int row = traffic.rules[k].row; row < traffic.rules[k].row + traffic.rules[k].rows(); row++)
          bad_row[row] = 1;
    for (int row = 0; row < 256; row++)
      if (traffic.row_written[row] && !bad_row[row])
        write_rows(row, 1);
    if (bad_row.sum() with (int'(item)) > 0) begin
      set_inject(inject_value | 32'h4);
      for (int row = 0; row < 256; row++)
        if (bad_row[row])
          write_rows(row, 1);
      set_inject(inject_value & ~32'h4);
    end
    foreach (traffic.rules[k])
      if (traffic.rules[k].kind != KIND_BAD_DESC)
        reg_write_word(desc_address(traffic.rules[k].id), traffic.rules[k].desc);
    foreach (traffic.rules[k])
      if (traffic.rules[k].kind == KIND_BAD_DESC) begin
        set_inject(inject_value | 32'h2);
        reg_write_word(desc_address(traffic.rules[k].id), traffic.rules[k].desc);
        set_inject(inject_value & ~32'h2);
      end
  endtask

  // BIST

  task automatic start_bist();
    bist_requested = 1;
    reg_write_word(A_BIST_CONTROL, 32'h1);
  endtask

  task automatic wait_bist(bit expect_fail, logic [13:0] expect_mask);
    logic [31:0] value;
    int polls = 0;
    do begin
      reg_read(A_BIST_CONTROL, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 400);
    if (value[1] !== 1'b1) begin
      report_error($sformatf("BIST not done after %0d polls (BIST_CONTROL 0x%08h)", polls, value));
      return;
    end
    if (value[2] !== expect_fail || value[0] !== 1'b0)
      report_error($sformatf("BIST_CONTROL 0x%08h at the end, expected fail %0d", value, expect_fail));
    check_read(A_BIST_FAIL, 32'(expect_mask), "BIST_FAIL");
    while (bist_requested)
      @(posedge clk);
  endtask

  // runs

  task automatic test_workload();
    longint start;
    longint window_start;
    longint window_end;
    longint peak_start;
    longint peak_end;
    real peak_start_ns;
    real peak_end_ns;
    real gbps;
    real per_kcycle;

    traffic.fill_rows(0, 48);
    for (int id = 1; id <= 8; id++)
      void'(traffic.define_rule(id, 4 * (id - 1), 32, KIND_NORMAL));
    void'(traffic.define_rule(9, 32, 64, KIND_NORMAL));
    void'(traffic.define_rule(10, 36, 64, KIND_NORMAL));
    void'(traffic.define_rule(11, 40, 32, KIND_SLED));
    load_rules();

    // spec rate
    traffic.rate = spec_rate();
    start = cycle + 20;
    window_start = start + 600;
    window_end = window_start + WORKLOAD_CYCLES;
    measure(window_start, window_end);
    fork
      feed_pool(window_end, 32, 70, 8);
      slot_candidates(start + 200, window_end, 4, 0);
    join

    gbps = real'(measure_bytes) * 8.0 / (real'(measure_cycles) * period_ns);
    per_kcycle = real'(measure_candidates) * 1000.0 / real'(measure_cycles);
    $display("FIGURE payload_gbps %0.2f", gbps);
    $display("FIGURE candidates_per_kcycle %0.1f", per_kcycle);
    $display("FIGURE backpressure_cycles %0d", measure_backpressure);
    if (missed_slots > 0)
      report_error($sformatf("workload stimulus missed %0d candidate slots", missed_slots));
    if (gbps < 100.0)
      report_error($sformatf("payload rate %0.2f Gb/s below 100 Gb/s", gbps));
    if (per_kcycle < 250.0)
      report_error($sformatf("%0.1f candidates per 1000 cycles, below 250", per_kcycle));
    if (measure_backpressure != 0)
      report_error($sformatf("%0d cycles of candidate back-pressure at the specified rate", measure_backpressure));

    // saturated phase for power
    traffic.rate = 16.0;
    peak_start = window_end + 300;
    peak_end = peak_start + PEAK_CYCLES;
    measure(peak_start, peak_end);
    fork
      feed_pool(peak_end, 0, 85, 5);
      stream_candidates(window_end + 20, peak_end);
      begin
        wait_until_cycle(peak_start);
        peak_start_ns = $realtime;
        wait_until_cycle(peak_end);
        peak_end_ns = $realtime;
      end
    join
    $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
    $display("FIGURE peak_end_ns %0.1f", peak_end_ns);
    $display("saturated phase: %0d candidates in %0d cycles, %0.2f Gb/s of payload", measure_candidates,
             measure_cycles, real'(measure_bytes) * 8.0 / (real'(measure_cycles) * period_ns));
    drain(20000);
  endtask

  function automatic bit same_cycle(sce_packet packet, int beat);
    if (last_accepted == null)
      return 0;
    if (packet.beat_cycle.size() <= beat)
      return 0;
    return last_accepted.accept_cycle == packet.beat_cycle[beat];
  endfunction

  // idle latency of one candidate
  task automatic latency_case(string name, int rule_id, int alignment, int how, output int cycles);
    sce_packet packet = traffic.random_packet(256);
    sce_rule_spec spec = traffic.rule(rule_id);
    int offset = 20 + alignment;
    longint now;
    if (how == 1)
      traffic.plant_sled(packet, spec, offset);
    else if (how != 2)
      traffic.plant(packet, spec, 4*offset + alignment, 0);
    if (how == 3) begin
      // window beat and candidate together
      int beat = traffic.window_beat(packet, spec.length, offset);
      now = cycle + 4;
      for (int k = 0; k < packet.beats(); k++)
        traffic.push_beat(packet, k, k < beat ? now + k : now + k + 30);
      traffic.aim_at(packet, rule_id, offset, now + beat + 30);
      wait_result(400);
      if (!same_cycle(packet, beat))
        report_error("latency case: candidate and window beat not accepted in the same cycle");
    end else begin
      traffic.schedule(packet);
      wait_sent(400);
      wait_cycles(40);
      traffic.aim_at(packet, rule_id, offset, 0);
      wait_result(400);
    end
    cycles = model.last_latency;
    $display("latency %s: %0d cycles", name, cycles);
    wait_cycles(20);
  endtask

  task automatic test_latency();
    int cycles;
    int worst = 0;
    traffic.fill_rows(0, 12);
    void'(traffic.define_rule(1, 0, 32, KIND_NORMAL));
    void'(traffic.define_rule(2, 4, 32, KIND_SLED));
    void'(traffic.define_rule(3, 8, 64, KIND_NORMAL));
    load_rules();
    traffic.rate = 16.0;

    latency_case("32-byte match at alignment 0", 1, 0, 0, cycles);
    worst = cycles > worst ? cycles : worst;
    latency_case("32-byte match at alignment 2", 1, 2, 0, cycles);
    worst = cycles > worst ? cycles : worst;
    latency_case("32-byte checksum drop", 1, 1, 2, cycles);
    worst = cycles > worst ? cycles : worst;
    latency_case("32-byte NOP sled, match at alignment 3", 2, 3, 1, cycles);
    worst = cycles > worst ? cycles : worst;
    latency_case("32-byte candidate with its window beat", 1, 1, 3, cycles);
    worst = cycles > worst ? cycles : worst;
    latency_case("64-byte match (not part of the figure)", 3, 0, 0, cycles);

    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > LATENCY_BOUND || worst <= 0)
      report_error($sformatf("idle latency %0d cycles, bound %0d", worst, LATENCY_BOUND));
  endtask

  task automatic random_rules(bit all_lengths);
    if (!all_lengths) begin
      int lengths[12] = '{16, 20, 24, 31, 32, 33, 40, 47, 48, 56, 63, 64};
      traffic.fill_rows(0, 60);
      foreach (lengths[k])
        void'(traffic.define_rule(k + 1, 4 * k, lengths[k], KIND_NORMAL));
      void'(traffic.define_rule(13, 48, 32, KIND_SLED));
      void'(traffic.define_rule(14, 50, 32, KIND_WRONG_CHECKSUM));
      void'(traffic.define_rule(15, 52, 32, KIND_BAD_DESC));
      void'(traffic.define_rule(16, 54, 0, KIND_INVALID));
      void'(traffic.define_rule(17, 54, 15, KIND_INVALID));
      void'(traffic.define_rule(18, 54, 65, KIND_INVALID));
      void'(traffic.define_rule(19, 54, 200, KIND_INVALID));
      traffic.fill_rows(254, 2);
      void'(traffic.define_rule(20, 254, 48, KIND_INVALID));
      void'(traffic.define_rule(21, 56, 32, KIND_BAD_CONTENT));
    end else begin
      // lengths 8 to 64, shared rows
      traffic.fill_rows(0, 48);
      for (int length = 8; length <= 64; length++) begin
        int rows = (length + 15) / 16;
        int row = traffic.rng.range(0, 44 - rows);
        void'(traffic.define_rule(length - 7, row, length, length < RULE_MIN_BYTES ? KIND_INVALID : KIND_NORMAL));
      end
      void'(traffic.define_rule(60, 44, 32, KIND_SLED));
      void'(traffic.define_rule(61, 46, 48, KIND_WRONG_CHECKSUM));
      void'(traffic.define_rule(62, 10, 24, KIND_BAD_DESC));
      traffic.fill_rows(252, 4);
      void'(traffic.define_rule(63, 255, 17, KIND_INVALID));
      void'(traffic.define_rule(64, 252, 64, KIND_NORMAL));
      void'(traffic.define_rule(65, 253, 48, KIND_NORMAL));
    end
  endtask

  task automatic test_random();
    sce_mix mix = new();
    random_rules(seed == 2);
    if (seed == 2) begin
      mix.min_length = 64;
      mix.max_length = 256;
      mix.short_percent = 60;
      mix.candidates_per_kbyte = 16;
      mix.reserved_bits = 1;
      for (int k = 0; k < 12; k++)
        traffic.tag_choices.push_back(k * 3 + 5);
    end
    load_rules();
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    burst_per_mille = 2;
    burst_min = 20;
    burst_max = 200;
    traffic.rate = spec_rate();
    feed_random(mix, cycle + RANDOM_CYCLES);
    drain(30000);
    for (int status = 0; status <= ST_PARITY_ERROR; status++)
      if (model.status_count[status] == 0)
        report_error($sformatf("the random run produced no %s result", status_name(3'(status))));
    for (int alignment = 0; alignment < 4; alignment++)
      if (model.match_alignment[alignment] == 0)
        report_error($sformatf("the random run produced no match at alignment %0d", alignment));
  endtask

  // payload repeating the last lap
  function automatic sce_packet replay_packet();
    int index = traffic.beats_planned.size() - RING_WORDS / 4;
    sce_packet packet;
    byte_t bytes[$];
    sce_beat beat;
    do begin
      beat = traffic.beats_planned[index++];
      for (int k = 0; k < 16; k++)
        if (beat.keep[k])
          bytes.push_back(beat.data[8*k +: 8]);
    end while (!beat.last);
    packet = traffic.random_packet(bytes.size());
    foreach (bytes[k])
      packet.planned[k] = bytes[k];
    traffic.schedule(packet);
    return packet;
  endfunction

  task automatic stall_phase(int stall, bit replay);
    longint start = cycle + 10;
    longint stall_at = start + 1500;
    longint stop = stall_at + stall + 1500;
    $display("result stall of %0d cycles from cycle %0d%s", stall, stall_at, replay ? ", payload repeating the last lap" : "");
    fork
      while (cycle < stop) begin
        if (traffic.plan_cycle < cycle + 150) begin
          if (replay && traffic.plan_cycle >= stall_at)
            void'(replay_packet());
          else
            void'(traffic.pool_packet(traffic.rng.range(64, 1518), 0, 75, 5));
        end else begin
          @(posedge clk);
        end
      end
      slot_candidates(start + 100, stop, 4, 0);
      begin
        wait_until_cycle(stall_at);
        ready_mode = READY_LOW;
        wait_until_cycle(stall_at + stall);
        ready_mode = READY_ALWAYS;
      end
    join
  endtask

  // A candidate held ahead of its window check counts ring laps and reports
  // its window lost after seven. The stall lasts until the 16-bit window age
  // has wrapped to a small value again, where only that count still stops the
  // filter from comparing a window that the ring has replaced.
  task automatic lap_stall();
    int candidates = 24;
    sce_packet packet = traffic.random_packet(1024);
    int lost_before = model.status_count[ST_NOT_IN_BUFFER];
    longint release_words;
    int lost;

    for (int k = 0; k < candidates; k++)
      traffic.plant(packet, traffic.rule(1 + k % 6), 36 * k + k % 4, 0);
    traffic.schedule(packet);
    wait_sent(400);
    ready_mode = READY_LOW;
    for (int k = 0; k < candidates; k++)
      traffic.aim_at(packet, 1 + k % 6, 9 * k, 0);
    wait_sent(400);

    release_words = packet.start_word + (longint'(1) << PTR_W) + 700;
    $display("result stall from cycle %0d until %0d words have passed the window", cycle,
             release_words - packet.start_word);
    traffic.rate = 16.0;
    while (model.words_written < release_words) begin
      if (traffic.plan_cycle < cycle + 150)
        traffic.schedule(traffic.random_packet(traffic.rng.range(64, 1518)));
      else
        @(posedge clk);
    end
    ready_mode = READY_ALWAYS;
    drain(20000);
    traffic.rate = spec_rate();

    // The model lets two candidates beyond the result queue pass their check
    // before the stall.
    lost = model.status_count[ST_NOT_IN_BUFFER] - lost_before;
    if (lost < candidates - RESULT_DEPTH - 2)
      report_error($sformatf("%0d of %0d candidates stalled over 32 ring laps report NOT_IN_BUFFER", lost,
                             candidates));
  endtask

  task automatic test_backpressure();
    sce_packet packet;
    sce_rule_spec spec;
    longint ready;
    longint beat_serial;
    traffic.fill_rows(0, 40);
    for (int id = 1; id <= 6; id++)
      void'(traffic.define_rule(id, 4 * (id - 1), 32, KIND_NORMAL));
    void'(traffic.define_rule(7, 24, 64, KIND_NORMAL));
    void'(traffic.define_rule(8, 28, 48, KIND_NORMAL));
    void'(traffic.define_rule(9, 32, 32, KIND_SLED));
    load_rules();
    traffic.rate = spec_rate();

    stall_phase(traffic.rng.range(1000, 2000), 0);
    stall_phase(traffic.rng.range(1000, 2000), 1);
    drain(20000);
    lap_stall();

    // one and two laps late
    packet = traffic.random_packet(1024);
    spec = traffic.rule(7);
    traffic.plant(packet, spec, 64, 0);
    traffic.schedule(packet);
    ready = traffic.ready_cycle(packet, spec.length, 16);
    traffic.aim_at(packet, 7, 16, ready + 2);
    beat_serial = traffic.beats_planned.size() - packet.beats() + traffic.window_beat(packet, spec.length, 16);
    while (traffic.beats_planned.size() < beat_serial + 2 * RING_WORDS / 4 + 8)
      void'(replay_packet());
    traffic.aim_at(packet, 7, 16, traffic.beats_planned[beat_serial + RING_WORDS / 4].not_before + 2);
    traffic.aim_at(packet, 7, 16, traffic.beats_planned[beat_serial + RING_WORDS / 2].not_before + 2);
    drain(20000);

    if (model.must_nib < 3)
      report_error($sformatf("only %0d candidates had overwritten windows; the run does not test the overwrite check", model.must_nib));
  endtask

  // safe rule rewrites

  bit row_busy[256];

  function automatic int take_rows(int count);
    for (int row = 0; row + count <= 256; row++) begin
      bit free = 1;
      for (int k = row; k < row + count; k++)
        if (row_busy[k])
          free = 0;
      if (free) begin
        for (int k = row; k < row + count; k++)
          row_busy[k] = 1;
        return row;
      end
    end
    return -1;
  endfunction

  task automatic rewrite_rule(int id, int length, bit shared_prefix);
    sce_rule_spec old = traffic.rule(id);
    int rows = (length + 15) / 16;
    int row = take_rows(rows);
    sce_rule_spec spec;
    if (row < 0) begin
      report_error("no free content rows for a rule rewrite");
      return;
    end
    traffic.fill_rows(row, rows);
    if (shared_prefix)
      for (int k = 0; k < 16; k++)
        traffic.image[row][k] = old.bytes[k];
    write_rows(row, rows);
    spec = traffic.define_rule(id, row, length, KIND_NORMAL);
    reg_write_word(desc_address(id), spec.desc);
    reg_write_word(A_DRAIN_FENCE, 0);
    for (int k = old.row; k < old.row + old.rows(); k++)
      row_busy[k] = 0;
  endtask

  task automatic test_rules();
    logic [31:0] value;
    logic [11:0] unmapped[10] = '{12'h002, 12'h00F, 12'h015, 12'h01F, 12'h029, 12'h100, 12'h3FF, 12'h500, 12'h7FF, 12'hC00};
    sce_mix mix = new();
    sce_packet packet;
    longint fence_ack;
    longint result_cycle;
    bit fence_done;

    // register basics
    check_read(A_ID, ID_VALUE, "ID");
    check_read(A_SCRATCH, 32'h0, "SCRATCH after reset");
    foreach (unmapped[k])
      check_read(unmapped[k], 32'h0, "unmapped address");
    for (int k = 0; k < 6; k++) begin
      logic [31:0] pattern = k < 2 ? (k == 0 ? 32'hA5A5_5A5A : 32'h5A5A_A5A5) : traffic.rng.next();
      reg_write_word(A_SCRATCH, pattern);
      check_read(A_SCRATCH, pattern, "SCRATCH");
    end
    reg_write_word(12'h002, 32'hDEAD_BEEF);
    check_read(12'h002, 32'h0, "unmapped address after a write");
    check_read(A_SCRATCH, scratch_value, "SCRATCH after an unmapped write");
    check_read(A_STATUS, 32'h0000_000C, "STATUS");
    check_read(A_BIST_CONTROL, 32'h0, "BIST_CONTROL before any BIST");
    check_read(A_BIST_FAIL, 32'h0, "BIST_FAIL before any BIST");
    check_read(A_DRAIN_FENCE, 32'h0, "DRAIN_FENCE");
    reg_write_word(A_ERROR_INJECT, 32'h0000_0B10);
    check_read(A_ERROR_INJECT, 32'h0000_0B10, "ERROR_INJECT");
    reg_write_word(A_ERROR_INJECT, 32'hFFFF_FFFF);
    check_read(A_ERROR_INJECT, 32'h0000_0F1F, "ERROR_INJECT with unlisted bits written");
    reg_write_word(A_ERROR_INJECT, 32'h0);
    check_read(A_ERROR_INJECT, 32'h0, "ERROR_INJECT");
    reg_write_word(A_DRAIN_FENCE, 32'h1);
    for (int k = 0; k < COUNTERS; k++)
      check_read(counter_address(k), 32'(model.events[k]), "counter before candidates");

    // live and invalid rules
    foreach (row_busy[row])
      row_busy[row] = 0;
    for (int id = 1; id <= 8; id++) begin
      int length = id == 5 ? 32 : traffic.rng.range(16, 64);
      int row = take_rows((length + 15) / 16);
      traffic.fill_rows(row, (length + 15) / 16);
      void'(traffic.define_rule(id, row, length, KIND_NORMAL));
    end
    begin
      int row = take_rows(2);
      traffic.fill_rows(row, 2);
      void'(traffic.define_rule(9, row, 32, KIND_SLED));
    end
    traffic.fill_rows(252, 4);
    for (int row = 252; row < 256; row++)
      row_busy[row] = 1;
    void'(traffic.define_rule(40, 252, 0, KIND_INVALID));
    void'(traffic.define_rule(41, 252, 15, KIND_INVALID));
    void'(traffic.define_rule(42, 252, 65, KIND_INVALID));
    void'(traffic.define_rule(43, 254, 48, KIND_INVALID));
    void'(traffic.define_rule(44, 255, 255, KIND_INVALID));
    void'(traffic.define_rule(45, 253, 48, KIND_NORMAL));
    void'(traffic.define_rule(46, 252, 64, KIND_NORMAL));
    void'(traffic.define_rule(47, 255, 16, KIND_NORMAL));
    load_rules();

    // read back
    for (int k = 0; k < traffic.rules.size(); k += 3)
      check_read(desc_address(traffic.rules[k].id), traffic.rules[k].desc, "rule descriptor");
    for (int row = 252; row < 256; row++)
      check_read(content_address(row, row % 4), model.rules.content_word(row, row % 4), "rule content");

    // invalid descriptors
    packet = traffic.random_packet(400);
    traffic.plant(packet, traffic.rule(45), 40, 0);
    traffic.plant(packet, traffic.rule(46), 120, 0);
    traffic.plant(packet, traffic.rule(47), 200, 0);
    traffic.schedule(packet);
    wait_sent(2000);
    for (int id = 40; id <= 47; id++)
      traffic.aim_at(packet, id, id == 45 ? 10 : id == 46 ? 30 : id == 47 ? 50 : 20, 0);
    traffic.add_candidate(null, traffic.phantom_tag(), 42, 3, 0, AIM_NO_PACKET);
    traffic.add_candidate(null, traffic.phantom_tag(), 46, 3, 0, AIM_NO_PACKET);
    drain(2000);

    // rewrites during traffic
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    burst_per_mille = 3;
    burst_max = 200;
    traffic.rate = spec_rate();
    fork
      feed_random(mix, cycle + 9000);
      begin
        wait_cycles(500);
        rewrite_rule(5, 48, 1);
        for (int k = 0; k < 6; k++) begin
          wait_cycles(traffic.rng.range(100, 600));
          rewrite_rule(traffic.rng.range(1, 8), traffic.rng.range(16, 64), 0);
        end
        rewrite_rule(5, 32, 1);
      end
    join
    drain(20000);

    // fence over a waiting candidate
    packet = traffic.random_packet(512);
    traffic.plant(packet, traffic.rule(1), 400, 0);
    for (int k = 0; k < packet.beats(); k++)
      traffic.push_beat(packet, k, k < 4 ? cycle + 5 + k : cycle + 1200 + k);
    traffic.aim_at(packet, 1, 100, cycle + 12);
    wait_cycles(100);
    fence_done = 0;
    fork
      begin
        reg_write_word(A_DRAIN_FENCE, 0);
        fence_ack = last_ack_cycle;
        fence_done = 1;
      end
      begin
        wait_cycles(1000);
        if (fence_done)
          report_error("drain fence acknowledged while a candidate still waited for its window");
        wait_result(1000);
        result_cycle = last_delivery_cycle;
      end
    join
    if (fence_ack <= result_cycle)
      report_error($sformatf("drain fence acknowledged in cycle %0d, before the result in cycle %0d", fence_ack, result_cycle));
  endtask

  // parity

  task automatic send_beats(sce_packet packet, int first, int last);
    for (int k = first; k <= last; k++)
      traffic.push_beat(packet, k, cycle + 2 + k - first);
    wait_sent(200);
  endtask

  task automatic test_parity();
    sce_packet packet;
    traffic.fill_rows(0, 30);
    void'(traffic.define_rule(1, 0, 32, KIND_NORMAL));
    void'(traffic.define_rule(2, 2, 48, KIND_NORMAL));
    void'(traffic.define_rule(3, 6, 16, KIND_NORMAL));
    void'(traffic.define_rule(4, 8, 32, KIND_NORMAL));
    void'(traffic.define_rule(5, 12, 32, KIND_NORMAL));
    void'(traffic.define_rule(6, 16, 0, KIND_INVALID));
    load_rules();
    traffic.rate = 16.0;

    // payload parity
    packet = traffic.random_packet(512);
    traffic.plant(packet, traffic.rule(1), 40, 0);
    traffic.plant(packet, traffic.rule(2), 201, 0);
    traffic.schedule(packet);
    wait_sent(200);
    traffic.aim_at(packet, 1, 10, 0);
    traffic.aim_at(packet, 2, 50, 0);
    traffic.aim_at(packet, 3, 70, 0);
    drain(1000);

    set_inject(32'h1);
    packet = traffic.random_packet(256);
    traffic.plant(packet, traffic.rule(1), 40, 0);
    traffic.schedule(packet);
    wait_sent(200);
    set_inject(32'h0);
    traffic.aim_at(packet, 1, 10, 0);
    traffic.aim_at(packet, 3, 30, 0);
    traffic.aim_at(packet, 1, 60, 0);
    traffic.aim_at(packet, 6, 12, 0);
    drain(1000);

    packet = traffic.random_packet(320);
    traffic.plant(packet, traffic.rule(2), 100, 0);
    traffic.plant(packet, traffic.rule(1), 32, 0);
    traffic.plant(packet, traffic.rule(3), 240, 0);
    send_beats(packet, 0, 7);
    set_inject(32'h1);
    send_beats(packet, 8, 11);
    set_inject(32'h0);
    send_beats(packet, 12, 19);
    traffic.aim_at(packet, 1, 8, 0);
    traffic.aim_at(packet, 2, 25, 0);
    traffic.aim_at(packet, 2, 24, 0);
    traffic.aim_at(packet, 1, 20, 0);
    traffic.aim_at(packet, 3, 60, 0);
    drain(1000);

    // descriptor parity
    set_inject(32'h2);
    reg_write_word(desc_address(4), traffic.rule(4).desc);
    set_inject(32'h0);
    packet = traffic.random_packet(256);
    traffic.plant(packet, traffic.rule(4), 64, 0);
    traffic.plant(packet, traffic.rule(1), 128, 0);
    traffic.schedule(packet);
    wait_sent(200);
    traffic.aim_at(packet, 4, 16, 0);
    traffic.aim_at(packet, 1, 32, 0);
    traffic.add_candidate(null, traffic.phantom_tag(), 4, 1, 0, AIM_NO_PACKET);
    drain(1000);
    reg_write_word(desc_address(4), traffic.rule(4).desc);
    traffic.aim_at(packet, 4, 16, 0);
    drain(1000);

    // content parity
    set_inject(32'h4);
    write_rows(12, 2);
    set_inject(32'h0);
    packet = traffic.random_packet(256);
    traffic.plant(packet, traffic.rule(5), 32, 0);
    traffic.plant(packet, traffic.rule(5), 130, 0);
    traffic.schedule(packet);
    wait_sent(200);
    traffic.aim_at(packet, 5, 8, 0);
    traffic.aim_at(packet, 5, 32, 0);
    traffic.aim_at(packet, 5, 50, 0);
    traffic.aim_at(packet, 1, 8, 0);
    drain(1000);
    write_rows(12, 2);
    traffic.aim_at(packet, 5, 8, 0);
    drain(1000);

    // queue parity, bypass and full
    set_inject(32'h8);
    for (int k = 0; k < 4; k++) begin
      traffic.aim_at(packet, k == 3 ? 6 : 5, 8, 0);
      wait_cycles(60);
    end
    traffic.add_candidate(null, traffic.phantom_tag(), 1, 0, 0, AIM_NO_PACKET);
    drain(1000);
    ready_mode = READY_LOW;
    for (int k = 0; k < 10; k++)
      traffic.aim_at(packet, 1 + k % 3, 4 + k, 0);
    wait_sent(200);
    wait_cycles(30);
    ready_mode = READY_ALWAYS;
    drain(1000);
    set_inject(32'h0);
    for (int k = 0; k < 4; k++)
      traffic.aim_at(packet, 5, 8, k == 0 ? 0 : cycle + 60 * k);
    drain(1000);
    if (model.status_count[ST_PARITY_ERROR] < 10)
      report_error("parity run produced too few parity errors to mean anything");
  endtask

  // BIST

  task automatic test_bist();
    sce_mix mix = new();
    sce_packet packet;
    logic [31:0] value;
    logic [31:0] pending_word = 32'hC0DE_5A17;
    int macro;

    random_rules(0);
    load_rules();
    traffic.rate = spec_rate();

    // BIST in mid-traffic
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    fork
      feed_random(mix, cycle + 2000);
      begin
        wait_cycles(1500);
        ready_mode = READY_LOW;
        wait_cycles(150);
        start_bist();
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        reg_read(A_STATUS, value);
        if (value[0] !== 1'b1)
          report_error($sformatf("STATUS 0x%08h right after a BIST start, busy bit clear", value));
      end
    join
    // pending content write
    do
      reg_read(A_STATUS, value);
    while (value[0] === 1'b1 && value[3] !== 1'b1);
    reg_write_word(content_address(200, 1), pending_word);
    wait_bist(0, 0);
    check_read(content_address(200, 1), pending_word, "content word written during BIST");
    ready_mode = READY_ALWAYS;
    drain(20000);
    load_rules();

    // BIST in a half packet
    packet = traffic.random_packet(1024);
    traffic.plant(packet, traffic.rule(5), 600, 0);
    traffic.plant(packet, traffic.rule(5), 40, 0);
    send_beats(packet, 0, 9);
    traffic.aim_at(packet, 5, 150, 0);
    traffic.aim_at(packet, 5, 10, 0);
    wait_cycles(60);
    start_bist();
    wait_bist(0, 0);
    load_rules();
    send_beats(packet, 10, packet.beats() - 1);
    traffic.aim_at(packet, 5, 150, 0);
    packet = traffic.random_packet(256);
    traffic.plant(packet, traffic.rule(5), 40, 0);
    traffic.schedule(packet);
    traffic.aim_at(packet, 5, 10, cycle + 30);
    drain(2000);

    // injected BIST faults, one SRAM and the queue
    for (int round = 0; round < 2; round++) begin
      macro = round == 0 ? traffic.rng.below(M_QUEUE) : M_QUEUE;
      $display("BIST with a fault injected on macro %0d", macro);
      set_inject(32'h10 | (32'(macro) << 8));
      start_bist();
      wait_bist(1, 14'(1 << macro));
      set_inject(32'h0);
      check_read(A_BIST_CONTROL, 32'h6, "BIST_CONTROL after a failing BIST");
    end

    // reload and traffic
    load_rules();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    feed_random(mix, cycle + 1500);
    drain(20000);
  endtask

  // resets

  task automatic reset_in_packet(int beat_cut);
    sce_packet leading = traffic.random_packet(128);
    sce_packet cut = traffic.random_packet(128);
    sce_packet trailing;
    longint cut_cycle;
    traffic.plant(leading, traffic.rule(1), 16, 0);
    traffic.plant(cut, traffic.rule(2), 16, 0);
    traffic.plant(cut, traffic.rule(1), 80, 0);
    traffic.schedule(leading);
    traffic.aim_at(leading, 1, 4, traffic.ready_cycle(leading, 32, 4) + 1);
    traffic.schedule(cut);
    traffic.aim_at(cut, 2, 4, cut.planned_cycle[2]);
    cut_cycle = cut.planned_cycle[beat_cut];
    // candidate as the reset ends
    traffic.aim_at(cut, 1, 20, cut_cycle + 16);
    wait_until_cycle(cut_cycle - 1);
    core_reset(16);
    wait_sent(200);
    trailing = traffic.random_packet(128);
    traffic.plant(trailing, traffic.rule(1), 32, 0);
    traffic.schedule(trailing);
    traffic.aim_at(trailing, 1, 8, 0);
    drain(1000);
  endtask

  // write with a reset inside
  task automatic write_under_reset(int rule, logic [31:0] value, int core_delay, int reg_delay, bit core, bit register);
    fork
      reg_write_word(desc_address(rule), value);
      begin
        while (reg_req !== 1'b1)
          @(posedge clk);
        fork
          if (core) begin
            wait_cycles(core_delay);
            core_reset(16);
          end
          if (register) begin
            repeat (reg_delay)
              @(posedge reg_clk);
            register_reset(8);
          end
        join
      end
    join
  endtask

  task automatic test_resets();
    sce_mix mix = new();
    logic [31:0] value;
    logic [31:0] previous;
    longint start;
    int core_span;
    int reg_span;

    traffic.fill_rows(0, 8);
    void'(traffic.define_rule(1, 0, 32, KIND_NORMAL));
    void'(traffic.define_rule(2, 2, 16, KIND_NORMAL));
    load_rules();
    traffic.rate = 16.0;

    // core reset in each beat
    for (int beat = 0; beat < 8; beat++)
      reset_in_packet(beat);

    // reset between packets
    begin
      sce_packet first = traffic.random_packet(96);
      sce_packet second;
      traffic.plant(first, traffic.rule(1), 8, 0);
      traffic.schedule(first);
      wait_sent(100);
      drain(500);
      core_reset(16);
      first = traffic.random_packet(96);
      traffic.plant(first, traffic.rule(1), 8, 0);
      traffic.schedule(first);
      traffic.aim_at(first, 1, 2, 0);
      second = traffic.random_packet(96);
      traffic.plant(second, traffic.rule(1), 8, 0);
      traffic.schedule(second);
      traffic.aim_at(second, 1, 2, 0);
      drain(1000);
    end

    // register reset alone
    reg_write_word(A_SCRATCH, 32'h1234_5678);
    ready_mode = READY_RANDOM;
    traffic.rate = spec_rate();
    fork
      feed_random(mix, cycle + 2500);
      begin
        wait_cycles(600);
        reg_read(desc_address(255), previous);
        write_under_reset(255, 32'hA1B2_C3D4, 0, 2, 0, 1);
        check_read(A_SCRATCH, 32'h0, "SCRATCH after a register reset");
        check_read(A_ID, ID_VALUE, "ID after a register reset");
        reg_read(desc_address(255), value);
        if (value !== previous && value !== 32'hA1B2_C3D4)
          report_error($sformatf("descriptor 255 torn by a register reset: 0x%08h", value));
        reg_write_word(A_SCRATCH, 32'h0BAD_F00D);
        check_read(A_SCRATCH, 32'h0BAD_F00D, "SCRATCH");
      end
    join
    drain(20000);

    // both resets together
    ready_mode = READY_RANDOM;
    fork
      feed_random(mix, cycle + 2000);
      begin
        wait_cycles(800);
        fork
          core_reset(16);
          register_reset(8);
        join
        check_read(A_SCRATCH, 32'h0, "SCRATCH after both resets");
        check_read(A_ERROR_INJECT, 32'h0, "ERROR_INJECT after both resets");
      end
    join
    drain(20000);

    // long core reset
    fork
      core_reset(400);
      begin
        wait_cycles(20);
        check_read(A_ID, ID_VALUE, "ID during a core reset");
        reg_write_word(A_SCRATCH, 32'h5555_AAAA);
        check_read(A_SCRATCH, 32'h5555_AAAA, "SCRATCH during a core reset");
        reg_write_word(desc_address(253), 32'h0F0F_3C3C);
        if (last_ack_cycle < rst_rise_cycle || rst_n !== 1'b1)
          report_error("core register acknowledged during a core reset");
      end
    join
    check_read(desc_address(253), 32'h0F0F_3C3C, "descriptor written across a core reset");

    // length of one access
    start = cycle;
    reg_write_word(desc_address(254), 32'h0);
    core_span = int'(last_ack_cycle - start) + 12;
    reg_span = int'(core_span * period_ns / REG_PERIOD_NS) + 3;
    $display("core register access: about %0d core cycles, %0d register cycles swept", core_span, reg_span);

    // core reset sweep
    for (int delay = 0; delay < core_span; delay++) begin
      logic [31:0] pattern = {16'(delay), 16'hC0C0};
      write_under_reset(255, pattern, delay, 0, 1, 0);
      check_read(desc_address(255), pattern, "descriptor written across a core reset");
      check_read(A_SCRATCH, scratch_value, "SCRATCH across a core reset");
    end

    // register and joint reset sweeps
    for (int both = 0; both < 2; both++)
      for (int delay = 0; delay < reg_span; delay++) begin
        logic [31:0] pattern = {16'(delay), 8'(both), 8'hA5};
        logic [31:0] follow = ~pattern;
        reg_read(desc_address(254), previous);
        write_under_reset(254, pattern, int'(delay * REG_PERIOD_NS / period_ns), delay, both[0], 1);
        reg_write_word(desc_address(252), follow);
        check_read(desc_address(252), follow, "descriptor written right after a register reset");
        reg_read(desc_address(254), value);
        if (value !== previous && value !== pattern)
          report_error($sformatf("descriptor 254 reads 0x%08h after a reset in a write of 0x%08h (before 0x%08h)",
                                 value, pattern, previous));
        check_read(A_SCRATCH, 32'h0, "SCRATCH after a register reset");
      end

    // traffic afterwards
    ready_mode = READY_RANDOM;
    feed_random(mix, cycle + 1500);
    drain(20000);
  endtask

  // bank load patterns

  task automatic bank_phase(string name, int pattern, longint cycles);
    longint start = cycle + 20;
    longint stop = start + cycles;
    longint from = start + 400;
    int sled_before = model.match_alignment[3];
    int checked_before = model.checked;
    traffic.pool.delete();
    measure(from, stop);
    fork
      while (cycle < stop) begin
        if (traffic.plan_cycle < cycle + 150)
          bank_packet(pattern);
        else
          @(posedge clk);
      end
      slot_candidates(start + 100, pattern == 3 ? start + 100 + 4 * SLED_CANDIDATES : stop, 4, 1);
    join
    drain(20000);
    $display("bank pattern %s: %0d candidates in %0d cycles, %0d cycles of back-pressure, cand_ready low in %0d cycles",
             name, measure_candidates, measure_cycles, measure_backpressure, measure_ready_low);
    if (measure_backpressure != 0 || measure_ready_low != 0)
      report_error($sformatf("bank pattern %s: candidate queue not bounded (back-pressure %0d, cand_ready low %0d)",
                             name, measure_backpressure, measure_ready_low));
    if (missed_slots > 0)
      report_error($sformatf("bank pattern %s: stimulus missed %0d candidate slots", name, missed_slots));
    if (pattern == 3 && model.match_alignment[3] - sled_before != model.checked - checked_before)
      report_error($sformatf("NOP sled: %0d of %0d results matched at alignment 3",
                             model.match_alignment[3] - sled_before, model.checked - checked_before));
  endtask

  function automatic void bank_packet(int pattern);
    sce_packet packet;
    sce_rule_spec spec = traffic.rule(1);
    int offsets[$];
    int length;
    int first;
    case (pattern)
      0: begin
        length = 1504;
        for (int offset = 70; 4*offset + 32 <= length; offset += 8)
          offsets.push_back(offset);
      end
      1: begin
        length = 96;
        offsets.push_back(1);
        offsets.push_back(9);
      end
      2: begin
        // every window in bank 0
        length = traffic.rng.range(64, 1518);
        first = int'((8 - traffic.plan_words % 8) % 8);
        for (int offset = first; 4*offset + 32 <= length; offset += 8)
          offsets.push_back(offset);
      end
      default: begin
        length = traffic.rng.range(64, 1518);
        spec = traffic.rule(2);
        for (int offset = 0; 4*offset + 35 <= length; offset += 9)
          offsets.push_back(offset);
      end
    endcase
    packet = traffic.random_packet(length);
    foreach (offsets[k])
      if (pattern == 3)
        traffic.plant_sled(packet, spec, offsets[k]);
      else
        traffic.plant(packet, spec, 4 * offsets[k], 0);
    traffic.schedule(packet);
    foreach (offsets[k]) begin
      sce_target target = new();
      target.packet = packet;
      target.rule = spec.id;
      target.offset = offsets[k];
      target.ready = traffic.ready_cycle(packet, spec.length, offsets[k]);
      traffic.pool.push_back(target);
    end
  endfunction

  task automatic test_bankload();
    traffic.fill_rows(0, 4);
    void'(traffic.define_rule(1, 0, 32, KIND_NORMAL));
    void'(traffic.define_rule(2, 2, 32, KIND_SLED));
    load_rules();
    traffic.rate = spec_rate();
    bank_phase("1504-byte packets, offsets 70+8k", 0, BANK_CYCLES);
    bank_phase("96-byte packets, offsets 1 and 9", 1, BANK_CYCLES);
    bank_phase("every window in bank 0", 2, BANK_CYCLES);
    bank_phase("NOP sled", 3, 4 * SLED_CANDIDATES + 200);
  endtask

  // directed cases

  task automatic test_directed();
    sce_packet packet;
    sce_packet other;
    longint now;
    traffic.fill_rows(0, 16);
    traffic.image[12][15] = 8'h00;
    void'(traffic.define_rule(1, 0, 16, KIND_NORMAL));
    void'(traffic.define_rule(2, 2, 32, KIND_NORMAL));
    void'(traffic.define_rule(3, 4, 64, KIND_NORMAL));
    void'(traffic.define_rule(4, 12, 16, KIND_NORMAL));
    load_rules();
    traffic.rate = spec_rate();

    // ends of 300-byte packets
    packet = traffic.random_packet(300);
    traffic.plant(packet, traffic.rule(1), 284, 0);
    traffic.schedule(packet);
    traffic.aim_at(packet, 1, 71, 0);
    packet = traffic.random_packet(300);
    traffic.plant(packet, traffic.rule(2), 268, 0);
    traffic.schedule(packet);
    traffic.aim_at(packet, 2, 67, 0);
    packet = traffic.random_packet(300);
    for (int k = 0; k < 15; k++)
      packet.planned[285 + k] = traffic.rule(4).bytes[k];
    traffic.schedule(packet);
    traffic.aim_at(packet, 4, 71, 0);
    drain(2000);

    // A 16-byte rule on the last bytes of a packet that fills its last beat,
    // and the next packet written with bad parity. The filter gather stops at
    // the packet end, so the match must not see that parity.
    packet = traffic.random_packet(64);
    traffic.plant(packet, traffic.rule(1), 48, 0);
    traffic.schedule(packet);
    wait_sent(200);
    set_inject(32'h1);
    other = traffic.random_packet(64);
    traffic.schedule(other);
    wait_sent(200);
    set_inject(32'h0);
    traffic.aim_at(packet, 1, 12, 0);
    traffic.aim_at(other, 1, 0, 0);
    drain(2000);

    // candidate with the first beat
    for (int id = 2; id <= 3; id++) begin
      packet = traffic.random_packet(160);
      traffic.plant(packet, traffic.rule(id), 0, 0);
      now = cycle + 5;
      for (int k = 0; k < packet.beats(); k++)
        traffic.push_beat(packet, k, k == 0 ? now : now + 30 + k);
      traffic.aim_at(packet, id, 0, now);
      wait_result(400);
      if (!same_cycle(packet, 0))
        report_error("candidate and first beat not accepted in the same cycle");
    end

    // signature at the packet end
    packet = traffic.random_packet(64);
    traffic.plant(packet, traffic.rule(2), 32, 0);
    traffic.schedule(packet);
    traffic.aim_at(packet, 2, 8, packet.planned_cycle[2]);
    packet = traffic.random_packet(64);
    traffic.plant(packet, traffic.rule(2), 32, 0);
    traffic.schedule(packet);
    traffic.aim_at(packet, 2, 8, 0);
    drain(2000);

    // jumbo packet
    packet = traffic.random_packet(9000);
    traffic.plant(packet, traffic.rule(2), 8400, 0);
    traffic.plant(packet, traffic.rule(3), 100, 0);
    traffic.schedule(packet);
    traffic.aim_at(packet, 2, 2100, traffic.ready_cycle(packet, 32, 2100) + 3);
    traffic.aim_at(packet, 3, 25, traffic.ready_cycle(packet, 32, 2100) + 4);
    drain(5000);

    // tags 0x0105 and 0x0245
    if (!traffic.tag_free(16'h0105) || !traffic.tag_free(16'h0245))
      report_error("directed tags 0x0105/0x0245 already busy");
    packet = traffic.new_packet(200, 16'h0105);
    traffic.plant(packet, traffic.rule(2), 60, 0);
    traffic.schedule(packet);
    other = traffic.new_packet(200, 16'h0245);
    traffic.plant(other, traffic.rule(2), 100, 0);
    traffic.schedule(other);
    traffic.aim_at(packet, 2, 15, other.planned_cycle[2]);
    traffic.aim_at(other, 2, 25, other.planned_cycle[other.beats() - 1] + 2);
    drain(2000);
  endtask


  function automatic real watchdog_ns();
    case (test_name)
      "latency": return 30000.0;
      "directed": return 60000.0;
      "parity": return 80000.0;
      "workload": return 80000.0;
      "random": return 120000.0;
      "backpressure": return 100000.0;
      "bankload": return 150000.0;
      default: return 250000.0;
    endcase
  endfunction

  initial begin : watchdog
    real limit;
    #1;
    limit = watchdog_ns();
    #(limit);
    report_error($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, limit));
    conclude();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    model = new();
    macro_check = new();
    traffic = new(seed);
    ready_rng = new(seed + 1000);
    $display("run %s seed %0d, core clock %0.4f ns, register clock %0.1f ns", test_name, seed, period_ns, REG_PERIOD_NS);
    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "backpressure": test_backpressure();
      "rules": test_rules();
      "parity": test_parity();
      "bist": test_bist();
      "resets": test_resets();
      "bankload": test_bankload();
      "directed": test_directed();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase

    drain(20000);
    wait_cycles(50);
    check_counters();
    macro_check.finish();
    collect_macro_failures();
    conclude();
  end

endmodule
