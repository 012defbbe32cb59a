// Behavioural model of the integrated clock gate cell
module ICGx1_ASAP7_75t_R (
  GCLK,
  CLK,
  ENA,
  SE
);

  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  // Blocking on purpose: with a nonblocking update the latch opened a delta
  // late in Verilator and the gated clock never pulsed.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
