// Kalemie-SCE signature confirmation engine
module kalemie_sce #(
  parameter int COMPARE_LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  // payload, AXI4-Stream slave
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  // candidates
  input  logic         cand_valid,
  output logic         cand_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cand_data,
  /* verilator lint_on UNUSEDSIGNAL */
  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  // scan and test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import kalemie_pkg::*;

  // The scan chains are stitched in the layout.
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic regs_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_regs_reset (
    .clk(reg_clk),
    .rst_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(regs_rst_n)
  );

  // register block
  logic        rule_req;
  logic        rule_write;
  logic        rule_content;
  logic [9:0]  rule_addr;
  logic [31:0] rule_wdata;
  logic        rule_ack;
  logic [31:0] rule_rdata;
  logic [3:0]  inject_parity;
  logic        inject_bist;
  logic [3:0]  inject_bist_macro;
  logic        fence_start;
  logic        fence_busy;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [13:0] bist_fail_mask;
  logic        macros_held;
  logic        queue_empty;
  logic        engine_idle;
  logic        ev_packet;
  logic        ev_candidate;

  regs u_regs (
    .reg_clk(reg_clk),
    .regs_rst_n(regs_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .core_rst_n(core_rst_n),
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
    .bist_macros_held(macros_held),
    .queue_empty(queue_empty),
    .engine_idle(engine_idle),
    .ev_packet(ev_packet),
    .ev_candidate(ev_candidate),
    .ev_result(res_valid && res_ready),
    .ev_result_status(res_data[26:24])
  );

  // memory BIST
  logic                    bist_hold;
  logic                    bist_clear;
  logic                    bist_ce;
  logic                    bist_we;
  logic [7:0]              bist_addr;
  logic [13*WORD_W-1:0]    bist_wdata;
  logic [13*WORD_W-1:0]    bist_rdata;
  logic                    bist_q_wen;
  logic [4:0]              bist_q_waddr;
  logic [QUEUE_W-1:0]      bist_q_wdata;
  logic                    bist_q_ren;
  logic [4:0]              bist_q_raddr;
  logic [QUEUE_W-1:0]      bist_q_rdata;
  logic                    ingress_busy;
  logic                    results_idle;

  assign engine_idle = results_idle && !ingress_busy;

  mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .inject(inject_bist),
    .inject_macro(inject_bist_macro),
    .hold(bist_hold),
    .engine_idle(engine_idle),
    .macros_held(macros_held),
    .clear(bist_clear),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_mask(bist_fail_mask),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata),
    .bist_q_wen(bist_q_wen),
    .bist_q_waddr(bist_q_waddr),
    .bist_q_wdata(bist_q_wdata),
    .bist_q_ren(bist_q_ren),
    .bist_q_raddr(bist_q_raddr),
    .bist_q_rdata(bist_q_rdata)
  );

  // ingress
  logic                   write_valid;
  logic                   write_half;
  logic [7:0]             write_row;
  logic [4*WORD_W-1:0]    write_data;
  logic [PTR_W-1:0]       write_ptr;
  logic                   insert_valid;
  logic [15:0]            insert_tag;
  logic [PTR_W-3:0]       insert_start;
  logic                   insert_closed;
  logic [15:0]            insert_length;
  logic                   close_valid;
  logic [15:0]            close_length;
  logic                   lap_tick;

  ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(bist_hold),
    .clear(bist_clear),
    .inject(inject_parity[0]),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_row(write_row),
    .write_data(write_data),
    .write_ptr(write_ptr),
    .insert_valid(insert_valid),
    .insert_tag(insert_tag),
    .insert_start(insert_start),
    .insert_closed(insert_closed),
    .insert_length(insert_length),
    .close_valid(close_valid),
    .close_length(close_length),
    .lap_tick(lap_tick),
    .busy(ingress_busy),
    .ev_packet(ev_packet)
  );

  // packet table
  logic [15:0]       lookup_tag;
  logic [PACKETS-1:0] lookup_hit;
  logic [PACKETS-1:0] read_select;
  logic [PTR_W-3:0]  read_start;
  logic              read_closed;
  logic [15:0]       read_length;
  logic [5:0]        read_index;
  logic              notice_valid;
  logic [5:0]        notice_index;
  logic [15:0]       notice_length;

  packet_table u_packet_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(bist_clear),
    .insert_valid(insert_valid),
    .insert_tag(insert_tag),
    .insert_start(insert_start),
    .insert_closed(insert_closed),
    .insert_length(insert_length),
    .close_valid(close_valid),
    .close_length(close_length),
    .lap_tick(lap_tick),
    .lookup_tag(lookup_tag),
    .lookup_hit(lookup_hit),
    .read_select(read_select),
    .read_start(read_start),
    .read_closed(read_closed),
    .read_length(read_length),
    .read_index(read_index),
    .notice_valid(notice_valid),
    .notice_index(notice_index),
    .notice_length(notice_length)
  );

  // candidate queue
  logic               head_valid;
  logic [QUEUE_W-1:0] head_data;
  logic               head_take;

  assign ev_candidate = cand_valid && cand_ready;

  cand_queue u_cand_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(bist_hold),
    .inject(inject_parity[3]),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data[36:0]),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take),
    .empty(queue_empty),
    .bist_sel(macros_held),
    .bist_wen(bist_q_wen),
    .bist_waddr(bist_q_waddr),
    .bist_wdata(bist_q_wdata),
    .bist_ren(bist_q_ren),
    .bist_raddr(bist_q_raddr),
    .rdata(bist_q_rdata)
  );

  // rule memories
  logic                desc_busy;
  logic                desc_read;
  logic [7:0]          desc_rule;
  logic                content_busy;
  logic                content_read;
  logic [7:0]          content_row;
  logic                desc_ce;
  logic                desc_we;
  logic [7:0]          desc_addr;
  logic [WORD_W-1:0]   desc_wdata;
  logic [WORD_W-1:0]   desc_rdata;
  logic [3:0]          content_ce;
  logic [3:0]          content_we;
  logic [7:0]          content_addr;
  logic [WORD_W-1:0]   content_wdata;
  logic [4*WORD_W-1:0] content_rdata;

  rule_port u_rule_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .rule_req(rule_req),
    .rule_write(rule_write),
    .rule_content(rule_content),
    .rule_addr(rule_addr),
    .rule_wdata(rule_wdata),
    .rule_ack(rule_ack),
    .rule_rdata(rule_rdata),
    .inject_desc(inject_parity[1]),
    .inject_content(inject_parity[2]),
    .desc_read(desc_read),
    .desc_rule(desc_rule),
    .desc_busy(desc_busy),
    .content_read(content_read),
    .content_row(content_row),
    .content_busy(content_busy),
    .desc_ce(desc_ce),
    .desc_we(desc_we),
    .desc_addr(desc_addr),
    .desc_wdata(desc_wdata),
    .desc_rdata(desc_rdata[31:0]),
    .content_ce(content_ce),
    .content_we(content_we),
    .content_addr(content_addr),
    .content_wdata(content_wdata),
    .content_rdata(content_rdata)
  );

  sram_256x34_wrap u_rule_desc (
    .clk(clk),
    .ce(desc_ce),
    .we(desc_we),
    .addr(desc_addr),
    .wdata(desc_wdata),
    .bist_sel(macros_held),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata[WORD_W*M_DESC +: WORD_W]),
    .rdata(desc_rdata)
  );

  assign bist_rdata[WORD_W*M_DESC +: WORD_W] = desc_rdata;

  for (genvar macro = 0; macro < 4; macro++) begin : u_rule_content
    sram_256x34_wrap u_wrap (
      .clk(clk),
      .ce(content_ce[macro]),
      .we(content_we[macro]),
      .addr(content_addr),
      .wdata(content_wdata),
      .bist_sel(macros_held),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata[WORD_W*(M_CONTENT + macro) +: WORD_W]),
      .rdata(content_rdata[WORD_W*macro +: WORD_W])
    );

    assign bist_rdata[WORD_W*(M_CONTENT + macro) +: WORD_W] = content_rdata[WORD_W*macro +: WORD_W];
  end

  // payload banks
  logic [BANKS-1:0]        compare_request;
  logic [8*BANKS-1:0]      compare_row;
  logic [BANKS-1:0]        compare_grant;
  logic [BANKS-1:0]        filter_request;
  logic [8*BANKS-1:0]      filter_row;
  logic [BANKS-1:0]        filter_grant;
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [8*BANKS-1:0]      bank_addr;
  logic [BANKS*WORD_W-1:0] bank_wdata;
  logic [BANKS*WORD_W-1:0] bank_rdata;
  logic [BANKS*WORD_W-1:0] read_data;
  logic [BANKS-1:0]        compare_valid;
  logic [BANKS-1:0]        filter_valid;

  bank_arbiter u_bank_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_row(write_row),
    .write_data(write_data),
    .compare_request(compare_request),
    .compare_row(compare_row),
    .compare_grant(compare_grant),
    .filter_request(filter_request),
    .filter_row(filter_row),
    .filter_grant(filter_grant),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .read_data(read_data),
    .compare_valid(compare_valid),
    .filter_valid(filter_valid)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_payload_bank
    sram_256x34_wrap u_wrap (
      .clk(clk),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .addr(bank_addr[8*bank +: 8]),
      .wdata(bank_wdata[WORD_W*bank +: WORD_W]),
      .bist_sel(macros_held),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata[WORD_W*bank +: WORD_W]),
      .rdata(bank_rdata[WORD_W*bank +: WORD_W])
    );
  end

  assign bist_rdata[BANKS*WORD_W-1:0] = bank_rdata;

  // filter
  logic                           slot_available;
  logic [3:0]                     slot_index;
  logic                           slot_take;
  logic [15:0]                    slot_tag;
  logic [7:0]                     slot_rule;
  logic                           slot_final;
  logic [2:0]                     slot_status;
  logic                           compare_ready;
  logic                           compare_take;
  logic [PTR_W-1:0]               compare_oldest;
  logic [4:0]                     compare_words;
  logic [6:0]                     compare_length;
  logic [7:0]                     compare_row_start;
  logic                           window_request;
  logic                           window_ready;
  logic [10:0]                    window_word;
  logic [2:0]                     window_count;
  logic [PTR_W-1:0]               window_oldest;
  logic                           window_done;
  logic [FILTER_WORDS*WORD_W-1:0] window_words;
  logic [FILTER_WORDS-1:0]        window_mask;
  logic                           window_overwritten;
  logic                           pass_valid;
  logic [3:0]                     pass_mask;
  logic [32*FILTER_WORDS-1:0]     window_data;

  for (genvar word = 0; word < FILTER_WORDS; word++) begin : g_window_data
    assign window_data[32*word +: 32] = window_words[WORD_W*word +: 32];
  end

  filter u_filter (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take),
    .lookup_tag(lookup_tag),
    .lookup_hit(lookup_hit),
    .read_select(read_select),
    .read_start(read_start),
    .read_closed(read_closed),
    .read_length(read_length),
    .read_index(read_index),
    .notice_valid(notice_valid),
    .notice_index(notice_index),
    .notice_length(notice_length),
    .write_ptr(write_ptr),
    .lap_tick(lap_tick),
    .desc_busy(desc_busy),
    .desc_read(desc_read),
    .desc_rule(desc_rule),
    .desc_rdata(desc_rdata),
    .slot_available(slot_available),
    .slot_take(slot_take),
    .slot_tag(slot_tag),
    .slot_rule(slot_rule),
    .slot_final(slot_final),
    .slot_status(slot_status),
    .compare_ready(compare_ready),
    .compare_take(compare_take),
    .compare_oldest(compare_oldest),
    .compare_words(compare_words),
    .compare_length(compare_length),
    .compare_row(compare_row_start),
    .gather_ready(window_ready),
    .gather_valid(window_request),
    .gather_word(window_word),
    .gather_count(window_count),
    .gather_oldest(window_oldest),
    .gather_done(window_done),
    .gather_words(window_data),
    .pass_valid(pass_valid),
    .pass_mask(pass_mask)
  );

  gather #(
    .WORDS(FILTER_WORDS)
  ) u_filter_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .request_valid(window_request),
    .request_ready(window_ready),
    .request_word(window_word),
    .request_count(window_count),
    .request_oldest(window_oldest),
    .write_ptr(write_ptr),
    .bank_request(filter_request),
    .bank_row(filter_row),
    .bank_grant(filter_grant),
    .read_valid(filter_valid),
    .read_data(read_data),
    .done(window_done),
    .done_words(window_words),
    .done_mask(window_mask),
    .done_overwritten(window_overwritten)
  );

  // comparator
  logic                          chunk_request;
  logic                          chunk_ready;
  logic [10:0]                   chunk_word;
  logic [2:0]                    chunk_count;
  logic [PTR_W-1:0]              chunk_oldest;
  logic                          chunk_done;
  logic [CHUNK_WORDS*WORD_W-1:0] chunk_words;
  logic [CHUNK_WORDS-1:0]        chunk_mask;
  logic                          chunk_overwritten;
  logic                          status_valid;
  logic [3:0]                    status_slot;
  logic [2:0]                    status_code;
  logic [1:0]                    status_align;

  comparator #(
    .COMPARE_LANES(COMPARE_LANES)
  ) u_comparator (
    .clk(clk),
    .rst_n(core_rst_n),
    .intake_ready(compare_ready),
    .intake_valid(compare_take),
    .intake_slot(slot_index),
    .intake_oldest(compare_oldest),
    .intake_words(compare_words),
    .intake_length(compare_length),
    .intake_row(compare_row_start),
    .pass_valid(pass_valid),
    .pass_mask(pass_mask),
    .window_done(window_done),
    .window_words(window_words),
    .window_mask(window_mask),
    .window_overwritten(window_overwritten),
    .gather_ready(chunk_ready),
    .gather_valid(chunk_request),
    .gather_word(chunk_word),
    .gather_count(chunk_count),
    .gather_oldest(chunk_oldest),
    .gather_done(chunk_done),
    .gather_words(chunk_words),
    .gather_mask(chunk_mask),
    .gather_overwritten(chunk_overwritten),
    .content_busy(content_busy),
    .content_read(content_read),
    .content_row(content_row),
    .content_rdata(content_rdata),
    .result_valid(status_valid),
    .result_slot(status_slot),
    .result_status(status_code),
    .result_align(status_align)
  );

  gather #(
    .WORDS(CHUNK_WORDS)
  ) u_compare_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .request_valid(chunk_request),
    .request_ready(chunk_ready),
    .request_word(chunk_word),
    .request_count(chunk_count),
    .request_oldest(chunk_oldest),
    .write_ptr(write_ptr),
    .bank_request(compare_request),
    .bank_row(compare_row),
    .bank_grant(compare_grant),
    .read_valid(compare_valid),
    .read_data(read_data),
    .done(chunk_done),
    .done_words(chunk_words),
    .done_mask(chunk_mask),
    .done_overwritten(chunk_overwritten)
  );

  // results
  result u_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_available(slot_available),
    .slot_index(slot_index),
    .slot_take(slot_take),
    .slot_tag(slot_tag),
    .slot_rule(slot_rule),
    .slot_final(slot_final),
    .slot_status(slot_status),
    .write_valid(status_valid),
    .write_slot(status_slot),
    .write_status(status_code),
    .write_align(status_align),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .desc_read(desc_read),
    .cand_accept(ev_candidate),
    .fence_start(fence_start),
    .fence_busy(fence_busy),
    .idle(results_idle)
  );

endmodule
