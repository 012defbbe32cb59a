// Simulation model of the 32x46 register file macro

// Pins of each instance as sampled at its last clock edge, for the testbench
package fakeregfile_32x46_pins;

  localparam int INSTANCES = 4;

  int          count = 0;
  string       path[INSTANCES];
  logic        wen[INSTANCES];
  logic [4:0]  waddr[INSTANCES];
  logic [45:0] wdata[INSTANCES];
  logic        ren[INSTANCES];
  logic [4:0]  raddr[INSTANCES];

  function automatic int enter(string name);
    if (count >= INSTANCES)
      return -1;
    path[count] = name;
    count++;
    return count - 1;
  endfunction

endpackage

module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [45:0] rdata_out;
  input      [4:0]  raddr_in;
  input             ren_in;
  input      [45:0] wdata_in;
  input      [4:0]  waddr_in;
  input             wen_in;
  input      [45:0] wmask_in;
  input             rclk;
  input             wclk;

  reg [45:0] mem [0:31];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // same-edge read of a written entry returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // pin record
  integer slot = -1;

  initial begin
    slot = fakeregfile_32x46_pins::enter($sformatf("%m"));
  end

  always @(posedge wclk) begin
    if (slot >= 0) begin
      fakeregfile_32x46_pins::wen[slot] = wen_in;
      fakeregfile_32x46_pins::waddr[slot] = waddr_in;
      fakeregfile_32x46_pins::wdata[slot] = wdata_in;
    end
  end

  always @(posedge rclk) begin
    if (slot >= 0) begin
      fakeregfile_32x46_pins::ren[slot] = ren_in;
      fakeregfile_32x46_pins::raddr[slot] = raddr_in;
    end
  end

endmodule
