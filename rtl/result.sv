// In-order result queue and result link, with the drain fence.
// The filter takes the next slot for every candidate before its window check and
// writes the tag and rule, and the status too when the candidate ends there.
// The comparator fills in the status of the others, in any order. Slots leave
// in order through the output register as soon as they are filled. The fence
// waits until every candidate that had read its descriptor has left.
module result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // slot allocation
  output logic        slot_available,
  output logic [3:0]  slot_index,
  input  logic        slot_take,
  input  logic [15:0] slot_tag,
  input  logic [7:0]  slot_rule,
  input  logic        slot_final,
  input  logic [2:0]  slot_status,
  // comparator status
  input  logic        write_valid,
  input  logic [3:0]  write_slot,
  input  logic [2:0]  write_status,
  input  logic [1:0]  write_align,
  // result link
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  // drain fence and idle
  input  logic        desc_read,
  input  logic        cand_accept,
  input  logic        fence_start,
  output logic        fence_busy,
  output logic        idle
);

  import kalemie_pkg::*;

  logic [3:0]              take_index;
  logic [3:0]              leave_index;
  logic [4:0]              taken;
  wire                     filled [RESULT_DEPTH];
  wire [28:0]              entry [RESULT_DEPTH];
  logic                    output_valid;
  logic                    leave;
  logic                    delivered;

  assign slot_available = taken != 5'(RESULT_DEPTH);
  assign slot_index = take_index;
  assign delivered = output_valid && res_ready;
  assign leave = filled[leave_index] && (!output_valid || res_ready);

  // slots
  for (genvar index = 0; index < RESULT_DEPTH; index++) begin : g_slot
    logic        full;
    logic [15:0] tag;
    logic [7:0]  rule;
    logic [2:0]  status;
    logic [1:0]  align;
    logic        take_here;
    logic        write_here;
    logic        take_clock;
    logic        status_clock;

    assign take_here = slot_take && (take_index == 4'(index));
    assign write_here = write_valid && (write_slot == 4'(index));

    clock_gate u_take_gate (
      .clk(clk),
      .enable(take_here),
      .test_enable(scan_en),
      .gclk(take_clock)
    );

    clock_gate u_status_gate (
      .clk(clk),
      .enable((take_here && slot_final) || write_here),
      .test_enable(scan_en),
      .gclk(status_clock)
    );

    always_ff @(posedge take_clock) begin
      tag <= slot_tag;
      rule <= slot_rule;
    end

    always_ff @(posedge status_clock) begin
      status <= write_here ? write_status : slot_status;
      align <= write_here ? write_align : 2'd0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 1'b0;
      end else if ((take_here && slot_final) || write_here) begin
        full <= 1'b1;
      end else if (leave && (leave_index == 4'(index))) begin
        full <= 1'b0;
      end
    end

    assign filled[index] = full;
    assign entry[index] = {align, status, rule, tag};
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_index <= '0;
      leave_index <= '0;
      taken <= '0;
      output_valid <= 1'b0;
    end else begin
      if (slot_take) begin
        take_index <= take_index + 4'd1;
      end
      if (leave) begin
        leave_index <= leave_index + 4'd1;
      end
      taken <= taken + 5'(slot_take) - 5'(leave);
      output_valid <= leave || (output_valid && !res_ready);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot_take && !slot_available));
      assert (!(write_valid && filled[write_slot]));
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      res_data[28:0] <= entry[leave_index];
    end
  end

  assign res_data[31:29] = '0;

  assign res_valid = output_valid && rst_n;

  // drain fence
  logic [6:0] read_count;
  logic [6:0] delivered_count;
  logic [6:0] fence_target;
  logic       fence_active;
  logic [6:0] in_flight;

  assign fence_busy = fence_active && (fence_target != delivered_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      delivered_count <= '0;
      fence_target <= '0;
      fence_active <= 1'b0;
      in_flight <= '0;
    end else begin
      read_count <= read_count + 7'(desc_read);
      delivered_count <= delivered_count + 7'(delivered);
      in_flight <= in_flight + 7'(cand_accept) - 7'(delivered);
      if (fence_start) begin
        fence_target <= read_count + 7'(desc_read);
        fence_active <= 1'b1;
      end else if (!fence_busy) begin
        fence_active <= 1'b0;
      end
    end
  end

  assign idle = in_flight == '0;

endmodule
