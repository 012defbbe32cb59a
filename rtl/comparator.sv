// Comparator of the rule content against the payload at four byte shifts.
// A rule is compared in chunks of 16 bytes: chunk 0 uses the filter window and
// later chunks read four new ring words through the compare gather, keeping the
// last word of the previous chunk, together with one content row each. The
// issuer runs ahead with the reads and the engine compares one beat of
// COMPARE_LANES bytes a cycle at all four shifts, in candidate order. The last
// stage joins the checksum pass mask and writes the status into the result slot.
module comparator #(
  parameter int COMPARE_LANES = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  // intake
  output logic                                  intake_ready,
  input  logic                                  intake_valid,
  input  logic [3:0]                            intake_slot,
  input  logic [kalemie_pkg::PTR_W-1:0]         intake_oldest,
  input  logic [4:0]                            intake_words,
  input  logic [6:0]                            intake_length,
  input  logic [7:0]                            intake_row,
  // checksum pass mask
  input  logic                                  pass_valid,
  input  logic [3:0]                            pass_mask,
  // filter window
  input  logic                                  window_done,
  input  logic [kalemie_pkg::FILTER_WORDS*kalemie_pkg::WORD_W-1:0] window_words,
  input  logic [kalemie_pkg::FILTER_WORDS-1:0]  window_mask,
  input  logic                                  window_overwritten,
  // compare gather
  input  logic                                  gather_ready,
  output logic                                  gather_valid,
  output logic [10:0]                           gather_word,
  output logic [2:0]                            gather_count,
  output logic [kalemie_pkg::PTR_W-1:0]         gather_oldest,
  input  logic                                  gather_done,
  input  logic [kalemie_pkg::CHUNK_WORDS*kalemie_pkg::WORD_W-1:0] gather_words,
  input  logic [kalemie_pkg::CHUNK_WORDS-1:0]   gather_mask,
  input  logic                                  gather_overwritten,
  // content
  input  logic                                  content_busy,
  output logic                                  content_read,
  output logic [7:0]                            content_row,
  input  logic [4*kalemie_pkg::WORD_W-1:0]      content_rdata,
  // result
  output logic                                  result_valid,
  output logic [3:0]                            result_slot,
  output logic [2:0]                            result_status,
  output logic [1:0]                            result_align
);

  import kalemie_pkg::*;

  localparam int CONTENT_DEPTH = 4;
  localparam int GATHER_DEPTH = 4;
  localparam int WINDOW_W = FILTER_WORDS * WORD_W;
  localparam int CHUNK_W = CHUNK_WORDS * WORD_W;

  // candidates in flight
  logic [3:0]       slot [COMPARE_SLOTS];
  logic [PTR_W-1:0] oldest [COMPARE_SLOTS];
  logic [4:0]       words [COMPARE_SLOTS];
  logic [6:0]       length [COMPARE_SLOTS];
  logic [7:0]       row [COMPARE_SLOTS];
  logic [1:0]       intake_index;
  logic [1:0]       issue_index;
  logic [1:0]       engine_index;
  logic [2:0]       held;
  logic             finish_go;

  assign intake_ready = held != 3'(COMPARE_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      intake_index <= '0;
    end else begin
      held <= held + 3'(intake_valid) - 3'(finish_go);
      if (intake_valid) begin
        intake_index <= intake_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_valid) begin
      slot[intake_index] <= intake_slot;
      oldest[intake_index] <= intake_oldest;
      words[intake_index] <= intake_words;
      length[intake_index] <= intake_length;
      row[intake_index] <= intake_row;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(intake_valid && !intake_ready));
    end
  end

  // issuer
  logic [2:0]        issue_waiting;
  logic              issue_load;
  logic              issue_valid;
  logic [PTR_W-1:0]  issue_oldest;
  logic [4:0]        issue_words;
  logic [7:0]        issue_row;
  logic [10:0]       issue_word;
  logic signed [5:0] issue_left;
  logic [1:0]        issue_chunk;
  logic [1:0]        issue_last;
  logic              issue;
  logic              issue_done;
  logic [2:0]        chunk_count;
  logic [1:0]        content_flight;
  logic [2:0]        content_level;
  logic [2:0]        gather_level;
  logic [2:0]        gather_flight;
  logic              content_room;
  logic              gather_room;

  assign issue_load = (issue_waiting != '0) && (!issue_valid || issue_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
      issue_waiting <= '0;
    end else begin
      if (issue_load) begin
        issue_valid <= 1'b1;
        issue_index <= issue_index + 2'd1;
      end else if (issue_done) begin
        issue_valid <= 1'b0;
      end
      issue_waiting <= issue_waiting + 3'(intake_valid) - 3'(issue_load);
    end
  end

  // Each chunk after the first reads the four words after the previous one,
  // so the word, the row and the words left move on by fixed steps.
  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_oldest <= oldest[issue_index];
      issue_words <= words[issue_index];
      issue_row <= row[issue_index];
      issue_word <= oldest[issue_index][10:0] + 11'd1;
      issue_left <= $signed({1'b0, words[issue_index]}) - 6'sd1;
      issue_chunk <= '0;
      issue_last <= 2'((length[issue_index] - 7'd1) >> 4);
    end else if (issue) begin
      issue_row <= issue_row + 8'd1;
      issue_word <= issue_word + 11'd4;
      issue_left <= issue_left - 6'sd4;
      issue_chunk <= issue_chunk + 2'd1;
    end
  end

  assign chunk_count = ((issue_chunk == '0) || (issue_left <= 6'sd0)) ? 3'd0
                     : ((issue_left >= 6'sd4) ? 3'd4 : 3'(issue_left));
  assign content_room = (content_level + 3'(content_flight[0]) + 3'(content_flight[1])) < 3'(CONTENT_DEPTH);
  assign gather_room = gather_ready && ((gather_level + gather_flight) < 3'(GATHER_DEPTH));
  assign issue = issue_valid && !content_busy && content_room && ((chunk_count == '0) || gather_room);
  assign issue_done = issue && (issue_chunk == issue_last);

  assign content_read = issue;
  assign content_row = issue_row;
  assign gather_valid = issue && (chunk_count != '0);
  assign gather_word = issue_word;
  assign gather_count = chunk_count;
  assign gather_oldest = issue_oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      content_flight <= '0;
      gather_flight <= '0;
    end else begin
      content_flight <= {content_flight[0], content_read};
      gather_flight <= gather_flight + 3'(gather_valid) - 3'(gather_done);
    end
  end

  // No word is read twice for one candidate. A bank then serves at most two
  // reads of a candidate whose window spans 16 words or fewer.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    logic [2:0] reads;
    logic [2:0] reads_next;
    logic [2:0] window_position;
    logic [2:0] chunk_position;
    logic [2:0] window_count;

    assign window_count = (issue_words > 5'(FILTER_WORDS)) ? 3'(FILTER_WORDS) : issue_words[2:0];
    assign window_position = 3'(bank) - issue_oldest[2:0];
    assign chunk_position = 3'(bank) - issue_word[2:0];
    assign reads_next = (issue_chunk == '0) ? 3'(window_position < window_count)
                      : reads + 3'(gather_valid && (chunk_position < chunk_count));

    always_ff @(posedge clk) begin
      if (rst_n && issue) begin
        assert (reads_next <= ((issue_words > 5'd16) ? 3'd3 : 3'd2));
        reads <= reads_next;
      end
    end
  end

  // returning data, with the words that were not read as zero
  logic [WINDOW_W-1:0] window_read;
  logic [CHUNK_W-1:0]  chunk_read;

  for (genvar word = 0; word < FILTER_WORDS; word++) begin : g_window_read
    assign window_read[WORD_W*word +: WORD_W] = window_mask[word] ? window_words[WORD_W*word +: WORD_W] : '0;
  end

  for (genvar word = 0; word < CHUNK_WORDS; word++) begin : g_chunk_read
    assign chunk_read[WORD_W*word +: WORD_W] = gather_mask[word] ? gather_words[WORD_W*word +: WORD_W] : '0;
  end

  logic [4*WORD_W-1:0] content_head;
  logic                content_pop;
  logic [WINDOW_W:0]   window_head;
  logic [2:0]          window_level;
  logic                window_pop;
  logic [CHUNK_W:0]    chunk_head;
  logic                chunk_pop;
  logic [3:0]          pass_head;
  logic [2:0]          pass_level;
  logic                pass_pop;

  reg_fifo #(
    .WIDTH(4*WORD_W),
    .DEPTH(CONTENT_DEPTH)
  ) u_content_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(content_flight[1]),
    .push_data(content_rdata),
    .pop(content_pop),
    .head(content_head),
    .count(content_level)
  );

  reg_fifo #(
    .WIDTH(WINDOW_W + 1),
    .DEPTH(COMPARE_SLOTS)
  ) u_window_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(window_done),
    .push_data({window_overwritten, window_read}),
    .pop(window_pop),
    .head(window_head),
    .count(window_level)
  );

  reg_fifo #(
    .WIDTH(CHUNK_W + 1),
    .DEPTH(GATHER_DEPTH)
  ) u_chunk_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(gather_done),
    .push_data({gather_overwritten, chunk_read}),
    .pop(chunk_pop),
    .head(chunk_head),
    .count(gather_level)
  );

  reg_fifo #(
    .WIDTH(4),
    .DEPTH(COMPARE_SLOTS)
  ) u_pass_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(pass_valid),
    .push_data(pass_mask),
    .pop(pass_pop),
    .head(pass_head),
    .count(pass_level)
  );

  logic content_ready;
  logic window_ready;
  logic chunk_ready;
  logic pass_ready;

  assign content_ready = content_level != '0;
  assign window_ready = window_level != '0;
  assign chunk_ready = gather_level != '0;
  assign pass_ready = pass_level != '0;

  // engine
  logic [2:0]  engine_waiting;
  logic        engine_load;
  logic        engine_valid;
  logic [3:0]  engine_slot;
  logic [4:0]  engine_words;
  logic [6:0]  engine_length;
  logic [1:0]  chunk;
  logic [1:0]  engine_last;
  logic        needs_chunk;
  logic [15:0] byte_valid;
  logic [3:0]  match;
  logic        window_error;
  logic        late_error;
  logic        overwritten;
  logic [WORD_W-1:0] carry;
  logic        data_ready;
  logic        last_beat;
  logic        last_chunk;
  logic        first_beat;
  logic        step;
  logic        engine_done;
  logic        finish_valid;
  logic        finish_free;
  logic [WORD_W-1:0] window_word [FILTER_WORDS];
  logic [WORD_W-1:0] rule_word [4];
  logic [7:0]  window_byte [20];
  logic [7:0]  rule_byte [16];
  logic [3:0]  beat_match;
  logic        window_parity;
  logic        late_parity;
  logic        beat_overwritten;

  function automatic logic [15:0] chunk_bytes(input logic [6:0] rule_length, input logic [1:0] index);
    logic [6:0] first;

    first = {1'b0, index, 4'd0};
    for (int lane = 0; lane < 16; lane++) begin
      chunk_bytes[lane] = (first + 7'(lane)) < rule_length;
    end
  endfunction

  assign engine_load = (engine_waiting != '0) && (!engine_valid || engine_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_index <= '0;
      engine_waiting <= '0;
      chunk <= '0;
    end else begin
      if (engine_load) begin
        engine_valid <= 1'b1;
        engine_index <= engine_index + 2'd1;
        chunk <= '0;
      end else if (engine_done) begin
        engine_valid <= 1'b0;
      end else if (step && last_beat) begin
        chunk <= chunk + 2'd1;
      end
      engine_waiting <= engine_waiting + 3'(intake_valid) - 3'(engine_load);
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load) begin
      engine_slot <= slot[engine_index];
      engine_words <= words[engine_index];
      engine_length <= length[engine_index];
      engine_last <= 2'((length[engine_index] - 7'd1) >> 4);
      needs_chunk <= 1'b0;
      byte_valid <= chunk_bytes(length[engine_index], 2'd0);
    end else if (step && last_beat) begin
      needs_chunk <= engine_words > {1'b0, chunk + 2'd1, 2'b01};
      byte_valid <= chunk_bytes(engine_length, chunk + 2'd1);
    end
  end

  assign data_ready = content_ready && ((chunk == '0) ? window_ready : (!needs_chunk || chunk_ready));
  assign last_chunk = chunk == engine_last;
  assign step = engine_valid && data_ready && (!(last_beat && last_chunk) || finish_free);
  assign engine_done = step && last_beat && last_chunk;
  assign content_pop = step && last_beat;
  assign window_pop = step && last_beat && (chunk == '0);
  assign chunk_pop = step && last_beat && needs_chunk;

  // words of this chunk
  for (genvar word = 0; word < FILTER_WORDS; word++) begin : g_window_word
    if (word == 0) begin : g_first
      assign window_word[word] = (chunk == '0) ? window_head[0 +: WORD_W] : carry;
    end else begin : g_new
      assign window_word[word] = (chunk == '0) ? window_head[WORD_W*word +: WORD_W]
                               : (needs_chunk ? chunk_head[WORD_W*(word-1) +: WORD_W] : '0);
    end
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign window_byte[4*word + lane] = window_word[word][8*lane +: 8];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_rule_word
    assign rule_word[word] = content_head[WORD_W*word +: WORD_W];
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign rule_byte[4*word + lane] = rule_word[word][8*lane +: 8];
    end
  end

  // beat position
  logic [3:0] beat_lanes_first;

  if (COMPARE_LANES == 16) begin : g_full_beat
    assign last_beat = 1'b1;
    assign first_beat = chunk == '0;
    assign beat_lanes_first = 4'd0;
  end else begin : g_half_beat
    logic half;

    // The second half of a chunk is skipped when the rule ends in the first.
    assign last_beat = half || !byte_valid[8];
    assign first_beat = (chunk == '0) && !half;
    assign beat_lanes_first = {half, 3'd0};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half <= 1'b0;
      end else if (step) begin
        half <= !last_beat;
      end
    end
  end

  // byte comparators at the four shifts
  for (genvar align = 0; align < 4; align++) begin : g_align
    logic [COMPARE_LANES-1:0] lane_ok;

    for (genvar lane = 0; lane < COMPARE_LANES; lane++) begin : g_lane
      logic [3:0] position;

      assign position = beat_lanes_first + 4'(lane);
      assign lane_ok[lane] = (rule_byte[position] == window_byte[align + 32'(position)]) || !byte_valid[position];
    end

    assign beat_match[align] = &lane_ok;
  end

  // The filter window counts for every candidate, the later words and the
  // content rows only for one that passes the checksum.
  logic window_words_bad;
  logic rule_words_bad;

  always_comb begin
    window_words_bad = 1'b0;
    rule_words_bad = 1'b0;
    for (int word = 0; word < FILTER_WORDS; word++) begin
      window_words_bad = window_words_bad || parity_bad(window_word[word]);
    end
    for (int word = 0; word < 4; word++) begin
      rule_words_bad = rule_words_bad || parity_bad(rule_word[word]);
    end
  end

  assign window_parity = (chunk == '0) && window_words_bad;
  assign late_parity = ((chunk != '0) && window_words_bad) || rule_words_bad;

  assign beat_overwritten = (chunk == '0) ? window_head[WINDOW_W] : (needs_chunk && chunk_head[CHUNK_W]);

  always_ff @(posedge clk) begin
    if (step) begin
      match <= (first_beat ? 4'hF : match) & beat_match;
      window_error <= (!first_beat && window_error) || window_parity;
      late_error <= (!first_beat && late_error) || late_parity;
      overwritten <= (!first_beat && overwritten) || beat_overwritten;
      if (last_beat) begin
        carry <= window_word[FILTER_WORDS-1];
      end
    end
  end

  // status
  logic [3:0] finish_slot;
  logic [3:0] finish_match;
  logic       finish_window_error;
  logic       finish_late_error;
  logic       finish_overwritten;
  logic [3:0] hit;
  logic       pass_empty_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else if (engine_done) begin
      finish_valid <= 1'b1;
    end else if (finish_go) begin
      finish_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_done) begin
      finish_slot <= engine_slot;
      finish_match <= (first_beat ? 4'hF : match) & beat_match;
      finish_window_error <= (!first_beat && window_error) || window_parity;
      finish_late_error <= (!first_beat && late_error) || late_parity;
      finish_overwritten <= (!first_beat && overwritten) || beat_overwritten;
    end
  end

  assign finish_go = finish_valid && pass_ready;
  assign finish_free = !finish_valid || finish_go;
  assign pass_pop = finish_go;
  assign hit = pass_head & finish_match;
  assign pass_empty_mask = pass_head == '0;

  assign result_valid = finish_go;
  assign result_slot = finish_slot;

  always_comb begin
    result_align = 2'd0;
    if (finish_window_error || (finish_late_error && !pass_empty_mask)) begin
      result_status = ST_PARITY_ERROR;
    end else if (finish_overwritten) begin
      result_status = ST_NOT_IN_BUFFER;
    end else if (pass_empty_mask) begin
      result_status = ST_CHECKSUM_DROP;
    end else if (hit == '0) begin
      result_status = ST_NO_MATCH;
    end else begin
      result_status = ST_MATCH;
      result_align = hit[0] ? 2'd0 : (hit[1] ? 2'd1 : (hit[2] ? 2'd2 : 2'd3));
    end
  end

endmodule
