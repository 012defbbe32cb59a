// Candidate queue in the 32x46 register file.
// Accepted candidates are registered, given parity and written to the register
// file, or passed straight to the two-entry head buffer while the register file
// is empty. Reads run ahead into the head buffer, whose first entry is the head
// that the filter takes.
module cand_queue (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hold,
  input  logic                             inject,
  // candidates
  input  logic                             cand_valid,
  output logic                             cand_ready,
  input  logic [36:0]                      cand_data,
  // head
  output logic                             head_valid,
  output logic [kalemie_pkg::QUEUE_W-1:0]  head_data,
  input  logic                             head_take,
  output logic                             empty,
  // BIST
  input  logic                             bist_sel,
  input  logic                             bist_wen,
  input  logic [4:0]                       bist_waddr,
  input  logic [kalemie_pkg::QUEUE_W-1:0]  bist_wdata,
  input  logic                             bist_ren,
  input  logic [4:0]                       bist_raddr,
  output logic [kalemie_pkg::QUEUE_W-1:0]  rdata
);

  import kalemie_pkg::*;

  logic        ready;
  logic        entry_valid;
  logic [36:0] entry_data;
  logic [QUEUE_W-1:0] entry_word;

  // intake register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= cand_valid && cand_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid && cand_ready) begin
      entry_data <= cand_data;
    end
  end

  assign entry_word = add_queue_parity({6'd0, entry_data}, inject);
  assign cand_ready = ready && rst_n;

  // register file pointers
  logic [4:0] write_index;
  logic [4:0] read_index;
  logic [5:0] level;
  logic [5:0] level_next;
  logic       read_pending;
  logic       bypass;
  logic       write_enable;
  logic       read_enable;
  logic [1:0] head_count;

  assign bypass = entry_valid && (level == '0) && !read_pending && (head_count != 2'd2);
  assign write_enable = entry_valid && !bypass;
  assign read_enable = (level != '0) && ((head_count + 2'(read_pending)) < 2'd2);
  assign level_next = level + 6'(write_enable) - 6'(read_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      level <= '0;
      read_pending <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (write_enable) begin
        write_index <= write_index + 5'd1;
      end
      if (read_enable) begin
        read_index <= read_index + 5'd1;
      end
      level <= level_next;
      read_pending <= read_enable;
      // Two candidates can still arrive after this decision: the one in the
      // intake register and one taken in the cycle ready is seen.
      ready <= !hold && (level_next < 6'(QUEUE_DEPTH - 1));
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (level <= 6'(QUEUE_DEPTH));
    end
  end

  regfile_32x46_wrap u_wrap (
    .clk(clk),
    .wen(write_enable),
    .waddr(write_index),
    .wdata(entry_word),
    .ren(read_enable),
    .raddr(read_index),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .rdata(rdata)
  );

  // head buffer
  logic [QUEUE_W-1:0] head_entry [2];
  logic               head_write;
  logic               head_read;
  logic               head_push;

  assign head_push = bypass || read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write <= 1'b0;
      head_read <= 1'b0;
      head_count <= '0;
    end else begin
      if (head_push) begin
        head_write <= !head_write;
      end
      if (head_take) begin
        head_read <= !head_read;
      end
      head_count <= head_count + 2'(head_push) - 2'(head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (head_push) begin
      head_entry[head_write] <= read_pending ? rdata : entry_word;
    end
  end

  assign head_valid = head_count != '0;
  assign head_data = head_entry[head_read];
  assign empty = !entry_valid && (level == '0) && !read_pending && !head_valid;

endmodule
