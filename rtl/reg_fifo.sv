// Small first-in first-out buffer in flops
module reg_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + INDEX_W'(1);
      end
      if (pop) begin
        read_index <= read_index + INDEX_W'(1);
      end
      count <= count + ($clog2(DEPTH)+1)'(push) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && (count == ($clog2(DEPTH)+1)'(DEPTH))));
      assert (!(pop && (count == '0)));
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  assign head = entry[read_index];

endmodule
