// Table of the last 64 packets, searched by tag.
// Entries are written in arrival order and an insert drops any older entry
// with the same tag one cycle later, masking it from lookups meanwhile, so a
// lookup hits at most one entry and the newest match wins. A close is also announced one cycle later (notice) for candidates that
// copied the entry while it was open. Closed entries age at each lap of the
// write pointer and expire at the second, never while open.
module packet_table (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            clear,
  // updates from ingress
  input  logic                            insert_valid,
  input  logic [15:0]                     insert_tag,
  input  logic [kalemie_pkg::PTR_W-3:0]   insert_start,
  input  logic                            insert_closed,
  input  logic [15:0]                     insert_length,
  input  logic                            close_valid,
  input  logic [15:0]                     close_length,
  input  logic                            lap_tick,
  // lookup
  input  logic [15:0]                     lookup_tag,
  output logic [kalemie_pkg::PACKETS-1:0] lookup_hit,
  input  logic [kalemie_pkg::PACKETS-1:0] read_select,
  output logic [kalemie_pkg::PTR_W-3:0]   read_start,
  output logic                            read_closed,
  output logic [15:0]                     read_length,
  output logic [5:0]                      read_index,
  // close notice
  output logic                            notice_valid,
  output logic [5:0]                      notice_index,
  output logic [15:0]                     notice_length
);

  import kalemie_pkg::*;

  localparam int START_W = PTR_W - 2;

  logic [5:0] insert_index;
  logic [5:0] open_index;

  // entry fields as seen by the read port
  wire [START_W-1:0] entry_start [PACKETS];
  wire               entry_closed [PACKETS];
  wire [15:0]        entry_length [PACKETS];

  // entries
  for (genvar index = 0; index < PACKETS; index++) begin : g_entry
    logic               valid;
    logic               aged;
    logic               replaced;
    logic [15:0]        tag;
    logic [START_W-1:0] start;
    logic               closed;
    logic [15:0]        length;
    logic               insert_here;
    logic               close_here;
    logic               same_tag;
    logic               insert_clock;
    logic               update_clock;

    assign insert_here = insert_valid && (insert_index == 6'(index));
    assign close_here = close_valid && (open_index == 6'(index));
    assign same_tag = tag == insert_tag;

    clock_gate u_insert_gate (
      .clk(clk),
      .enable(insert_here),
      .test_enable(scan_en),
      .gclk(insert_clock)
    );

    clock_gate u_update_gate (
      .clk(clk),
      .enable(insert_here || close_here),
      .test_enable(scan_en),
      .gclk(update_clock)
    );

    always_ff @(posedge insert_clock) begin
      tag <= insert_tag;
      start <= insert_start;
    end

    always_ff @(posedge update_clock) begin
      closed <= insert_here ? insert_closed : 1'b1;
      length <= insert_here ? insert_length : close_length;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        valid <= 1'b0;
        aged <= 1'b0;
      end else if (insert_here) begin
        valid <= 1'b1;
        aged <= 1'b0;
      end else if (replaced) begin
        valid <= 1'b0;
      end else if (lap_tick && closed) begin
        valid <= valid && !aged;
        aged <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replaced <= 1'b0;
      end else begin
        replaced <= insert_valid && !insert_here && same_tag;
      end
    end

    // The entry being overwritten this cycle must not hit, because its fields
    // change before the filter reads them.
    assign lookup_hit[index] = valid && !replaced && (tag == lookup_tag) && !insert_here;
    assign entry_start[index] = start;
    assign entry_closed[index] = closed;
    assign entry_length[index] = length;
  end

  // insert position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_index <= '0;
      open_index <= '0;
    end else if (insert_valid) begin
      insert_index <= insert_index + 6'd1;
      open_index <= insert_index;
    end
  end

  // read of the selected entry
  always_comb begin
    read_start = '0;
    read_closed = 1'b0;
    read_length = '0;
    read_index = '0;
    for (int index = 0; index < PACKETS; index++) begin
      read_start = read_start | (entry_start[index] & {START_W{read_select[index]}});
      read_closed = read_closed | (entry_closed[index] && read_select[index]);
      read_length = read_length | (entry_length[index] & {16{read_select[index]}});
      read_index = read_index | (6'(index) & {6{read_select[index]}});
    end
  end

  // close notice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      notice_index <= open_index;
      notice_length <= close_length;
    end
  end

endmodule
