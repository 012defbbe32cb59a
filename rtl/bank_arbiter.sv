// Per-bank grant of the eight payload banks.
// Each bank serves one word a cycle: the ingress write first, then the compare
// gather, then the filter gather. Grants are given in the cycle of the request
// and the bank inputs are registered for the next cycle. Read data is registered
// as it leaves the macro and tagged for the gather that asked for it.
module bank_arbiter (
  input  logic                                   clk,
  input  logic                                   rst_n,
  // ingress write
  input  logic                                   write_valid,
  input  logic                                   write_half,
  input  logic [7:0]                             write_row,
  input  logic [4*kalemie_pkg::WORD_W-1:0]       write_data,
  // gathers
  input  logic [kalemie_pkg::BANKS-1:0]          compare_request,
  input  logic [8*kalemie_pkg::BANKS-1:0]        compare_row,
  output logic [kalemie_pkg::BANKS-1:0]          compare_grant,
  input  logic [kalemie_pkg::BANKS-1:0]          filter_request,
  input  logic [8*kalemie_pkg::BANKS-1:0]        filter_row,
  output logic [kalemie_pkg::BANKS-1:0]          filter_grant,
  // banks
  output logic [kalemie_pkg::BANKS-1:0]          bank_ce,
  output logic [kalemie_pkg::BANKS-1:0]          bank_we,
  output logic [8*kalemie_pkg::BANKS-1:0]        bank_addr,
  output logic [kalemie_pkg::BANKS*kalemie_pkg::WORD_W-1:0] bank_wdata,
  input  logic [kalemie_pkg::BANKS*kalemie_pkg::WORD_W-1:0] bank_rdata,
  // read return
  output logic [kalemie_pkg::BANKS*kalemie_pkg::WORD_W-1:0] read_data,
  output logic [kalemie_pkg::BANKS-1:0]          compare_valid,
  output logic [kalemie_pkg::BANKS-1:0]          filter_valid
);

  import kalemie_pkg::*;

  logic [BANKS-1:0] write_bank;

  assign write_bank = write_valid ? (write_half ? 8'hF0 : 8'h0F) : 8'h00;
  assign compare_grant = compare_request & ~write_bank;
  assign filter_grant = filter_request & ~write_bank & ~compare_request;

  logic [BANKS-1:0] compare_issued;
  logic [BANKS-1:0] filter_issued;
  logic [BANKS-1:0] compare_reading;
  logic [BANKS-1:0] filter_reading;

  // grant pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      compare_issued <= '0;
      filter_issued <= '0;
      compare_reading <= '0;
      filter_reading <= '0;
      compare_valid <= '0;
      filter_valid <= '0;
    end else begin
      bank_ce <= write_bank | compare_grant | filter_grant;
      bank_we <= write_bank;
      compare_issued <= compare_grant;
      filter_issued <= filter_grant;
      compare_reading <= compare_issued;
      filter_reading <= filter_issued;
      compare_valid <= compare_reading;
      filter_valid <= filter_reading;
    end
  end

  // bank inputs and read registers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (write_bank[bank]) begin
        bank_addr[8*bank +: 8] <= write_row;
        bank_wdata[WORD_W*bank +: WORD_W] <= write_data[WORD_W*(bank % 4) +: WORD_W];
      end else if (compare_grant[bank]) begin
        bank_addr[8*bank +: 8] <= compare_row[8*bank +: 8];
      end else if (filter_grant[bank]) begin
        bank_addr[8*bank +: 8] <= filter_row[8*bank +: 8];
      end
    end

    always_ff @(posedge clk) begin
      if (compare_reading[bank] || filter_reading[bank]) begin
        read_data[WORD_W*bank +: WORD_W] <= bank_rdata[WORD_W*bank +: WORD_W];
      end
    end
  end

endmodule
