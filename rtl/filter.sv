// Candidate filter: packet lookup, descriptor, window wait and checksums.
// The head candidate's tag is looked up while its descriptor is read, and both
// reach a two-entry buffer in front of the decision stage, where the candidate
// waits in order until its window is written or its packet has closed. When it
// leaves it takes a result slot and gets its window checked, and then either
// ends with a status of its own or starts its filter gather and enters the
// comparator. The gathered window gives the four checksums, and the alignments
// that match and fit in the packet go to the comparator as the pass mask.
module filter (
  input  logic                                  clk,
  input  logic                                  rst_n,
  // queue head
  input  logic                                  head_valid,
  input  logic [kalemie_pkg::QUEUE_W-1:0]       head_data,
  output logic                                  head_take,
  // packet table
  output logic [15:0]                           lookup_tag,
  input  logic [kalemie_pkg::PACKETS-1:0]       lookup_hit,
  output logic [kalemie_pkg::PACKETS-1:0]       read_select,
  input  logic [kalemie_pkg::PTR_W-3:0]         read_start,
  input  logic                                  read_closed,
  input  logic [15:0]                           read_length,
  input  logic [5:0]                            read_index,
  input  logic                                  notice_valid,
  input  logic [5:0]                            notice_index,
  input  logic [15:0]                           notice_length,
  input  logic [kalemie_pkg::PTR_W-1:0]         write_ptr,
  input  logic                                  lap_tick,
  // descriptor
  input  logic                                  desc_busy,
  output logic                                  desc_read,
  output logic [7:0]                            desc_rule,
  input  logic [kalemie_pkg::WORD_W-1:0]        desc_rdata,
  // result slot
  input  logic                                  slot_available,
  output logic                                  slot_take,
  output logic [15:0]                           slot_tag,
  output logic [7:0]                            slot_rule,
  output logic                                  slot_final,
  output logic [2:0]                            slot_status,
  // comparator intake
  input  logic                                  compare_ready,
  output logic                                  compare_take,
  output logic [kalemie_pkg::PTR_W-1:0]         compare_oldest,
  output logic [4:0]                            compare_words,
  output logic [6:0]                            compare_length,
  output logic [7:0]                            compare_row,
  // filter gather
  input  logic                                  gather_ready,
  output logic                                  gather_valid,
  output logic [10:0]                           gather_word,
  output logic [2:0]                            gather_count,
  output logic [kalemie_pkg::PTR_W-1:0]         gather_oldest,
  input  logic                                  gather_done,
  input  logic [32*kalemie_pkg::FILTER_WORDS-1:0] gather_words,
  // checksum result
  output logic                                  pass_valid,
  output logic [3:0]                            pass_mask
);

  import kalemie_pkg::*;

  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  rule;
    logic [12:0] offset;
    logic        queue_bad;
  } candidate_t;

  typedef struct packed {
    logic        closed;
    logic [15:0] length;
    logic [5:0]  index;
  } packet_t;

  typedef struct packed {
    candidate_t       candidate;
    logic             found;
    logic [PTR_W-1:0] oldest;
    packet_t          packet;
    logic [WORD_W-1:0] desc;
    logic [2:0]       laps;
  } front_t;

  // A copy of an open packet takes its length from the close notice.
  function automatic packet_t noticed(input packet_t packet, input logic valid, input logic [5:0] index,
                                      input logic [15:0] length);
    noticed = packet;
    if (valid && !packet.closed && (index == packet.index)) begin
      noticed.closed = 1'b1;
      noticed.length = length;
    end
  endfunction

  // lookup stage
  logic       stage2_valid;
  candidate_t stage2;
  logic [PACKETS-1:0] stage2_hit;
  logic       stage3_valid;
  candidate_t stage3;
  logic       stage3_found;
  logic [PTR_W-3:0] stage3_start;
  packet_t    stage3_packet;
  logic [1:0] front_count;
  candidate_t head;

  assign head.tag = head_data[15:0];
  assign head.rule = head_data[23:16];
  assign head.offset = head_data[36:24];
  assign head.queue_bad = queue_parity_bad(head_data);

  // The stages up to the buffer never stall, so a candidate enters only when
  // the buffer has room for everything already on its way.
  assign head_take = head_valid && !desc_busy && ((front_count + 2'(stage2_valid) + 2'(stage3_valid)) < 2'd2);
  assign lookup_tag = head.tag;
  assign desc_read = head_take;
  assign desc_rule = head.rule;
  assign read_select = stage2_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= head_take;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      stage2 <= head;
      stage2_hit <= lookup_hit;
    end
    if (stage2_valid) begin
      stage3 <= stage2;
      stage3_found <= stage2_hit != '0;
      stage3_start <= read_start;
      stage3_packet.closed <= read_closed;
      stage3_packet.length <= read_length;
      stage3_packet.index <= read_index;
    end
  end

  // buffer in front of the decision

  // A candidate that waits long for a result slot could see its 16-bit age
  // wrap. We count ring laps while it waits and report its window as lost after
  // seven, because by then the window of any legal packet is overwritten and
  // before then the age cannot wrap.
  localparam logic [2:0] STALE_LAPS = 3'd7;

  front_t     front [2];
  logic       front_write;
  logic       front_read;
  logic       front_pop;
  front_t     front_push;
  front_t     front_head;
  packet_t    head_packet;

  assign front_push.candidate = stage3;
  assign front_push.found = stage3_found;
  assign front_push.oldest = {stage3_start, 2'b00} + PTR_W'(stage3.offset);
  assign front_push.packet = noticed(stage3_packet, notice_valid, notice_index, notice_length);
  assign front_push.desc = desc_rdata;
  assign front_push.laps = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_write <= 1'b0;
      front_read <= 1'b0;
      front_count <= '0;
    end else begin
      if (stage3_valid) begin
        front_write <= !front_write;
      end
      if (front_pop) begin
        front_read <= !front_read;
      end
      front_count <= front_count + 2'(stage3_valid) - 2'(front_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (stage3_valid && (front_write == 1'(entry))) begin
        front[entry] <= front_push;
      end else begin
        front[entry].packet <= noticed(front[entry].packet, notice_valid, notice_index, notice_length);
        front[entry].laps <= front[entry].laps + 3'(lap_tick && (front[entry].laps != STALE_LAPS));
      end
    end
  end

  assign front_head = front[front_read];
  assign head_packet = noticed(front_head.packet, notice_valid, notice_index, notice_length);

  // decision stage
  logic              decide_valid;
  logic [15:0]       decide_tag;
  logic [7:0]        decide_rule;
  logic [4:0]        decide_offset;
  logic              queue_bad;
  logic              decide_found;
  logic              desc_bad;
  logic              invalid;
  logic [PTR_W-1:0]  oldest;
  logic              closed;
  logic [5:0]        packet_index;
  logic [15:0]       packet_length;
  logic [15:0]       window_end;
  logic [13:0]       last_read;
  logic [6:0]        rule_length;
  logic [4:0]        last_word;
  logic [7:0]        rule_row;
  logic [15:0]       rule_checksum;
  logic signed [PTR_W-1:0] age;
  logic [2:0]        laps;
  logic              go;

  // descriptor fields of the buffer head
  logic [7:0]  head_row;
  logic [7:0]  head_length;
  logic [8:0]  head_end_row;
  logic [4:0]  head_last_word;
  logic [14:0] head_offset_bytes;

  assign head_row = front_head.desc[7:0];
  assign head_length = front_head.desc[15:8];
  assign head_end_row = {1'b0, head_row} + 9'((head_length + 8'd15) >> 4);
  assign head_last_word = 5'((head_length[6:0] + 7'd2) >> 2);
  assign head_offset_bytes = {front_head.candidate.offset, 2'b00};
  assign front_pop = (front_count != '0) && (!decide_valid || go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (front_pop) begin
      decide_valid <= 1'b1;
    end else if (go) begin
      decide_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (front_pop) begin
      decide_tag <= front_head.candidate.tag;
      decide_rule <= front_head.candidate.rule;
      decide_offset <= front_head.candidate.offset[4:0];
      queue_bad <= front_head.candidate.queue_bad;
      decide_found <= front_head.found;
      desc_bad <= parity_bad(front_head.desc);
      invalid <= (head_length < 8'(RULE_MIN_BYTES)) || (head_length > 8'(RULE_MAX_BYTES)) || (head_end_row > 9'(CONTENT_ROWS));
      oldest <= front_head.oldest;
      closed <= head_packet.closed;
      packet_index <= head_packet.index;
      packet_length <= head_packet.length;
      window_end <= 16'(head_offset_bytes) + 16'(head_length[6:0]);
      last_read <= 14'(front_head.candidate.offset) + 14'(head_last_word);
      rule_length <= head_length[6:0];
      last_word <= head_last_word;
      rule_row <= head_row;
      rule_checksum <= front_head.desc[31:16];
      age <= write_ptr - front_head.oldest;
      laps <= front_head.laps;
    end else begin
      age <= write_ptr - oldest;
      laps <= laps + 3'(lap_tick && (laps != STALE_LAPS));
      if (notice_valid && !closed && (notice_index == packet_index)) begin
        closed <= 1'b1;
        packet_length <= notice_length;
      end
    end
  end

  // window state
  logic       early_parity;
  logic       early;
  logic       fits;
  logic       written;
  logic       resolved;
  logic       window_kept;
  logic       settled;
  logic [3:0] fit_mask;
  logic signed [16:0] spare;
  logic [4:0] needed_words;
  logic [4:0] packet_words;
  logic [4:0] read_words;

  assign early_parity = queue_bad || desc_bad;
  assign early = early_parity || invalid || !decide_found;
  assign fits = packet_length >= window_end;
  // The age is one cycle old, which errs late for the wait and early for the
  // window check by at most one beat.
  assign written = age > $signed(PTR_W'(last_word));
  assign window_kept = (laps != STALE_LAPS) && (age <= $signed(PTR_W'(RING_WORDS - WINDOW_MARGIN)));
  assign resolved = early || closed || written;
  assign settled = early || (closed && !fits) || !window_kept;
  assign go = decide_valid && resolved && slot_available && (settled || (compare_ready && gather_ready));

  // alignments that end in the packet
  assign spare = $signed({1'b0, packet_length}) - $signed({1'b0, window_end});

  for (genvar align = 0; align < 4; align++) begin : g_fit
    assign fit_mask[align] = !closed || (spare >= $signed(17'(align)));
  end

  // A window cut by the packet end still holds four words or more, and the
  // words left in the packet are then fewer than 17 and fit in five bits.
  assign needed_words = last_word + 5'd1;
  assign packet_words = 5'((packet_length + 16'd3) >> 2) - decide_offset;
  assign read_words = (closed && (packet_length <= {last_read, 2'b00})) ? packet_words : needed_words;

  // result slot
  assign slot_take = go;
  assign slot_tag = decide_tag;
  assign slot_rule = decide_rule;
  assign slot_final = settled;
  assign slot_status = early_parity ? ST_PARITY_ERROR : (invalid ? ST_INVALID_RULE : ST_NOT_IN_BUFFER);

  // comparator and filter gather
  assign compare_take = go && !settled;
  assign compare_oldest = oldest;
  assign compare_words = read_words;
  assign compare_length = rule_length;
  assign compare_row = rule_row;

  assign gather_valid = compare_take;
  assign gather_word = oldest[10:0];
  assign gather_count = (read_words > 5'(FILTER_WORDS)) ? 3'(FILTER_WORDS) : read_words[2:0];
  assign gather_oldest = oldest;

  // checksums of the gathered window
  logic [19:0] pending_check;
  logic [$clog2(COMPARE_SLOTS):0] check_count;

  reg_fifo #(
    .WIDTH(20),
    .DEPTH(COMPARE_SLOTS)
  ) u_check_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(compare_take),
    .push_data({rule_checksum, fit_mask}),
    .pop(gather_done),
    .head(pending_check),
    .count(check_count)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!gather_done || (check_count != '0));
    end
  end

  // Words past the packet end are not read and hold old data here. Only the
  // alignments that the fit mask removes can see them.
  checksum u_checksum (
    .clk(clk),
    .rst_n(rst_n),
    .window_valid(gather_done),
    .window(gather_words),
    .expected(pending_check[19:4]),
    .fit(pending_check[3:0]),
    .pass_valid(pass_valid),
    .pass_mask(pass_mask)
  );

endmodule
