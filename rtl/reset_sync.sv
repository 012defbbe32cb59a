// Reset synchronizer, asserted and released on the clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] capture;
  logic [1:0] delay;

  // The first two flops take the pin asynchronously. The two plain flops
  // behind them delay the assertion to a clock edge as well, because an
  // asserted reset arriving at an arbitrary phase can corrupt a macro write.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      capture <= 2'b00;
    end else begin
      capture <= {capture[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    delay <= {delay[0], capture[1]};
  end

  // Scan bypass. The pin passes through a kept AND cell, so in func the raw
  // reset stops at a gate held by test_mode. As a plain mux, synthesis added a
  // consensus term that let the pin reach every control flop structurally.
  logic pin_in_test;

  AND2x2_ASAP7_75t_R u_bypass_gate (
    .A(test_mode),
    .B(rst_pin_n),
    .Y(pin_in_test)
  );

  assign rst_sync_n = pin_in_test | (!test_mode & delay[1]);

endmodule
