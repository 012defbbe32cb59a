// Gather of up to WORDS consecutive ring words.
// A request becomes one pending read per bank, and the pending bits clear as
// the arbiter grants them, over one or more cycles. A second request waits in
// the next register so that grants can run back to back. Read data is rotated
// into word order as it returns, and four cycles after the last grant the words
// are presented for exactly one cycle with done. Words outside the request keep
// old data, and done_mask tells which words were read. The ring position of the
// candidate's oldest word is checked against the write pointer at the last
// grant, and overwritten flags a window that the ring may have replaced.
module gather #(
  parameter int WORDS = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  // request
  input  logic                                   request_valid,
  output logic                                   request_ready,
  input  logic [10:0]                            request_word,
  input  logic [2:0]                             request_count,
  input  logic [kalemie_pkg::PTR_W-1:0]          request_oldest,
  input  logic [kalemie_pkg::PTR_W-1:0]          write_ptr,
  // arbiter
  output logic [kalemie_pkg::BANKS-1:0]          bank_request,
  output logic [8*kalemie_pkg::BANKS-1:0]        bank_row,
  input  logic [kalemie_pkg::BANKS-1:0]          bank_grant,
  input  logic [kalemie_pkg::BANKS-1:0]          read_valid,
  input  logic [kalemie_pkg::BANKS*kalemie_pkg::WORD_W-1:0] read_data,
  // result
  output logic                                   done,
  output logic [WORDS*kalemie_pkg::WORD_W-1:0]   done_words,
  output logic [WORDS-1:0]                       done_mask,
  output logic                                   done_overwritten
);

  import kalemie_pkg::*;

  // waiting request
  logic             next_valid;
  logic [10:0]      next_word;
  logic [2:0]       next_count;
  logic [PTR_W-1:0] next_oldest;

  // request being granted
  logic [BANKS-1:0] pending;
  logic [7:0]       row [BANKS];
  logic [2:0]       base;
  logic [WORDS-1:0] mask;
  logic [PTR_W-1:0] oldest;

  logic             finishing;
  logic             current_free;
  logic             load_current;
  logic             accept;

  assign finishing = (pending != '0) && ((pending & ~bank_grant) == '0);
  assign current_free = (pending == '0) || finishing;
  assign load_current = current_free && (next_valid || request_valid);
  assign request_ready = !next_valid;
  assign accept = request_valid && request_ready;

  // source of the next current request
  logic [10:0]      source_word;
  logic [2:0]       source_count;
  logic [PTR_W-1:0] source_oldest;
  logic [BANKS-1:0] source_pending;
  logic [WORDS-1:0] source_mask;

  assign source_word = next_valid ? next_word : request_word;
  assign source_count = next_valid ? next_count : request_count;
  assign source_oldest = next_valid ? next_oldest : request_oldest;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_source_bank
    logic [2:0] position;

    assign position = 3'(bank) - source_word[2:0];
    assign source_pending[bank] = position < source_count;
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_source_mask
    assign source_mask[word] = 3'(word) < source_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      pending <= '0;
    end else begin
      next_valid <= next_valid ? !load_current : (accept && !load_current);
      pending <= load_current ? source_pending : (pending & ~bank_grant);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && (request_count == '0 || request_count > 3'(WORDS))));
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !current_free) begin
      next_word <= request_word;
      next_count <= request_count;
      next_oldest <= request_oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      base <= source_word[2:0];
      mask <= source_mask;
      oldest <= source_oldest;
      for (int bank = 0; bank < BANKS; bank++) begin
        row[bank] <= source_word[10:3] + 8'(bank < 32'(source_word[2:0]));
      end
    end
  end

  assign bank_request = pending;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_row
    assign bank_row[8*bank +: 8] = row[bank];
  end

  // completion
  logic [PTR_W-1:0] age;
  logic [3:0]       stage_valid;
  logic [WORDS-1:0] stage_mask [4];
  logic [1:0]       overwritten;
  logic [2:0]       return_base [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], finishing};
    end
  end

  always_ff @(posedge clk) begin
    age <= write_ptr - oldest;
    stage_mask[0] <= mask;
    stage_mask[1] <= stage_mask[0];
    stage_mask[2] <= stage_mask[1];
    stage_mask[3] <= stage_mask[2];
    overwritten <= {overwritten[0], age > PTR_W'(RING_WORDS)};
    done_overwritten <= overwritten[1];
    return_base[0] <= base;
    return_base[1] <= return_base[0];
    return_base[2] <= return_base[1];
  end

  // rotation into word order
  logic [WORD_W-1:0] word_data [WORDS];

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [2:0] source_bank;

    assign source_bank = return_base[2] + 3'(word);

    always_ff @(posedge clk) begin
      if (read_valid[source_bank]) begin
        word_data[word] <= read_data[WORD_W*source_bank +: WORD_W];
      end
    end

    assign done_words[WORD_W*word +: WORD_W] = word_data[word];
  end

  assign done = stage_valid[3];
  assign done_mask = stage_mask[3];

endmodule
