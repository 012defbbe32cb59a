// Payload ingress into the ring and packet start and end tracking.
// Each accepted beat is registered, masked by TKEEP, given parity and written as
// four words into banks 0-3 or 4-7 by the low bit of the beat number. The first
// beat of a packet creates its table entry and TLAST closes it. After a reset or
// a BIST run the first packet is head-lost, so we write it but never enter it.
module ingress (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hold,
  input  logic                      clear,
  input  logic                      inject,
  // stream
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,
  input  logic [127:0]              s_axis_tdata,
  input  logic [15:0]               s_axis_tkeep,
  input  logic                      s_axis_tlast,
  input  logic [15:0]               s_axis_tuser,
  // ring write
  output logic                      write_valid,
  output logic                      write_half,
  output logic [7:0]                write_row,
  output logic [4*kalemie_pkg::WORD_W-1:0] write_data,
  output logic [kalemie_pkg::PTR_W-1:0]    write_ptr,
  // packet table
  output logic                      insert_valid,
  output logic [15:0]               insert_tag,
  output logic [kalemie_pkg::PTR_W-3:0]    insert_start,
  output logic                      insert_closed,
  output logic [15:0]               insert_length,
  output logic                      close_valid,
  output logic [15:0]               close_length,
  output logic                      lap_tick,
  // status
  output logic                      busy,
  output logic                      ev_packet
);

  import kalemie_pkg::*;

  logic         ready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [15:0]  beat_user;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready <= !hold;
      beat_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beat_data <= s_axis_tdata;
      beat_keep <= s_axis_tkeep;
      beat_last <= s_axis_tlast;
      beat_user <= s_axis_tuser;
    end
  end

  assign s_axis_tready = ready && rst_n;

  // ring words
  logic [PTR_W-3:0] pointer;

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [31:0] masked;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign masked[8*lane +: 8] = beat_keep[4*word + lane] ? beat_data[32*word + 8*lane +: 8] : 8'd0;
    end

    assign write_data[WORD_W*word +: WORD_W] = add_parity(masked, inject);
  end

  assign write_valid = beat_valid;
  assign write_half = pointer[0];
  assign write_row = pointer[8:1];
  assign write_ptr = {pointer, 2'b00};

  // packet state
  logic        in_packet;
  logic        tracking;
  logic        head_lost;
  logic [10:0] beat_count;
  logic [4:0]  keep_bytes;
  logic        first_beat;
  logic        forced_close;

  always_comb begin
    keep_bytes = '0;
    for (int lane = 0; lane < 16; lane++) begin
      keep_bytes = keep_bytes + 5'(beat_keep[lane]);
    end
  end

  assign first_beat = beat_valid && !in_packet;
  // The open packet is closed at its current length once hold has stopped the
  // stream and the last accepted beat is written.
  assign forced_close = hold && !ready && !beat_valid && tracking;

  assign insert_valid = first_beat && !head_lost;
  assign insert_tag = beat_user;
  assign insert_start = pointer;
  assign insert_closed = beat_last;
  assign insert_length = 16'(keep_bytes);

  assign close_valid = (beat_valid && !first_beat && tracking && beat_last) || forced_close;
  assign close_length = beat_valid ? {1'b0, beat_count, 4'd0} + 16'(keep_bytes) : {1'b0, beat_count, 4'd0};

  assign lap_tick = beat_valid && (pointer[8:0] == 9'h1FF);
  assign busy = beat_valid;
  assign ev_packet = beat_valid && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      in_packet <= 1'b0;
      tracking <= 1'b0;
      head_lost <= 1'b1;
      beat_count <= '0;
    end else if (clear) begin
      in_packet <= 1'b0;
      head_lost <= 1'b1;
    end else if (beat_valid) begin
      pointer <= pointer + (PTR_W-2)'(1);
      in_packet <= !beat_last;
      beat_count <= first_beat ? 11'd1 : beat_count + 11'd1;
      if (first_beat) begin
        head_lost <= 1'b0;
        tracking <= !head_lost && !beat_last;
      end else if (beat_last) begin
        tracking <= 1'b0;
      end
    end else if (forced_close) begin
      tracking <= 1'b0;
    end
  end

endmodule
