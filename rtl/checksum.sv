// Rolling checksums of a 20-byte window at byte alignments 0 to 3.
// For each alignment we sum the 16 bytes (A) and the bytes weighted 16 down to
// 1 (B), both modulo 256. The first cycle sums each group of four bytes, plain
// and weighted 0 to 3 within the group, and the second builds A and B from the
// groups. An alignment passes when {B, A} equals the rule's checksum and the
// alignment fits in the packet.
module checksum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         window_valid,
  input  logic [159:0] window,
  input  logic [15:0]  expected,
  input  logic [3:0]   fit,
  output logic         pass_valid,
  output logic [3:0]   pass_mask
);

  // group sums
  logic [7:0]  sum_part [4][4];
  logic [7:0]  ramp_part [4][4];
  logic [15:0] expected_held;
  logic [3:0]  fit_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      expected_held <= expected;
      fit_held <= fit;
    end
  end

  function automatic logic [7:0] plain_sum(input logic [31:0] bytes);
    plain_sum = bytes[7:0] + bytes[15:8] + bytes[23:16] + bytes[31:24];
  endfunction

  function automatic logic [7:0] ramp_sum(input logic [23:0] bytes);
    ramp_sum = bytes[7:0] + (bytes[15:8] << 1) + (bytes[23:16] << 1) + bytes[23:16];
  endfunction

  always_ff @(posedge clk) begin
    if (window_valid) begin
      for (int align = 0; align < 4; align++) begin
        for (int group = 0; group < 4; group++) begin
          sum_part[align][group] <= plain_sum(window[8*(align + 4*group) +: 32]);
          ramp_part[align][group] <= ramp_sum(window[8*(align + 4*group + 1) +: 24]);
        end
      end
    end
  end

  // totals and match
  for (genvar align = 0; align < 4; align++) begin : g_align
    logic [7:0] sum_a;
    logic [7:0] sum_b;

    assign sum_a = sum_part[align][0] + sum_part[align][1] + sum_part[align][2] + sum_part[align][3];
    // Group g weighs its bytes 16 - 4g - lane, which makes B the group sums
    // times 16, 12, 8 and 4 less the ramps.
    assign sum_b = {sum_part[align][0][3:0], 4'd0} + {sum_part[align][1][4:0], 3'd0} + {sum_part[align][1][5:0], 2'd0}
                 + {sum_part[align][2][4:0], 3'd0} + {sum_part[align][3][5:0], 2'd0}
                 - ramp_part[align][0] - ramp_part[align][1] - ramp_part[align][2] - ramp_part[align][3];
    assign pass_mask[align] = fit_held[align] && ({sum_b, sum_a} == expected_held);
  end

endmodule
