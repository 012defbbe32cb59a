// Simulation model of the 256x34 SRAM macro

// Pins of each instance as sampled at its last clock edge, for the testbench
package fakeram7_256x34_pins;

  localparam int INSTANCES = 16;

  int          count = 0;
  string       path[INSTANCES];
  logic        ce[INSTANCES];
  logic        we[INSTANCES];
  logic [7:0]  addr[INSTANCES];
  logic [33:0] wd[INSTANCES];

  function automatic int enter(string name);
    if (count >= INSTANCES)
      return -1;
    path[count] = name;
    count++;
    return count - 1;
  endfunction

endpackage

module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [33:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [33:0] wd_in;
  input             clk;
  input             ce_in;

  reg [33:0] mem [0:255];

  // a write replaces the word and reads back the old one
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // pin record
  integer slot = -1;

  initial begin
    slot = fakeram7_256x34_pins::enter($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (slot >= 0) begin
      fakeram7_256x34_pins::ce[slot] = ce_in;
      fakeram7_256x34_pins::we[slot] = we_in;
      fakeram7_256x34_pins::addr[slot] = addr_in;
      fakeram7_256x34_pins::wd[slot] = wd_in;
    end
  end

endmodule
