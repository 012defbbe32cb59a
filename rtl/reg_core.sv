// Core side of the register crossing with the core-domain registers and counters.
// A synchronized request starts one access on the held address and data: local
// registers answer at once, rule memory accesses wait for rule_ack and a fence
// write waits for the drain. The acknowledge stays up until the request drops, and
// core_idle tells the register side when the held address and data are free again.
module reg_core (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        crossing_req,
  input  logic        crossing_write,
  input  logic [11:0] crossing_addr,
  input  logic [31:0] crossing_wdata,
  output logic        crossing_ack,
  output logic        core_idle,
  output logic [31:0] crossing_rdata,
  output logic        rule_req,
  output logic        rule_write,
  output logic        rule_content,
  output logic [9:0]  rule_addr,
  output logic [31:0] rule_wdata,
  input  logic        rule_ack,
  input  logic [31:0] rule_rdata,
  output logic [3:0]  inject_parity,
  output logic        inject_bist,
  output logic [3:0]  inject_bist_macro,
  output logic        fence_start,
  input  logic        fence_busy,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [13:0] bist_fail_mask,
  input  logic        queue_empty,
  input  logic        engine_idle,
  input  logic        ev_packet,
  input  logic        ev_candidate,
  input  logic        ev_result,
  input  logic [2:0]  ev_result_status
);

  import kalemie_pkg::*;

  logic request_seen;

  sync_bit u_req_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(crossing_req),
    .q(request_seen)
  );

  // access decode
  logic rule_access;
  logic fence_write;
  logic register_write;

  assign rule_access = (crossing_addr[11:8] == 4'h4) || (crossing_addr[11:10] == 2'b10);
  assign fence_write = crossing_write && (crossing_addr == A_DRAIN_FENCE);

  // rule memory port
  assign rule_write = crossing_write;
  assign rule_content = crossing_addr[11];
  assign rule_addr = crossing_addr[9:0];
  assign rule_wdata = crossing_wdata;

  typedef enum logic [1:0] {
    C_IDLE,
    C_RULE,
    C_FENCE,
    C_ACK
  } core_state_t;

  core_state_t state;
  core_state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      C_IDLE: begin
        if (request_seen) begin
          if (rule_access) begin
            state_next = C_RULE;
          end else if (fence_write) begin
            state_next = C_FENCE;
          end else begin
            state_next = C_ACK;
          end
        end
      end

      C_RULE: begin
        if (rule_ack) begin
          state_next = C_ACK;
        end
      end

      // fence_busy is valid from the cycle after fence_start
      C_FENCE: begin
        if (!fence_start && !fence_busy) begin
          state_next = C_ACK;
        end
      end

      default: begin
        if (!request_seen) begin
          state_next = C_IDLE;
        end
      end
    endcase
  end

  assign register_write = (state == C_IDLE) && request_seen && crossing_write;

  // Both crossing flags are kept as flops of their own because they are
  // synchronized in reg_clk and must not glitch.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= C_IDLE;
      core_idle <= 1'b1;
      crossing_ack <= 1'b0;
      rule_req <= 1'b0;
      fence_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      state <= state_next;
      core_idle <= state_next == C_IDLE;
      crossing_ack <= state_next == C_ACK;
      // Rule accesses wait from the BIST start on, not only while the macros are
      // held, so that none is in flight when BIST takes the macros.
      rule_req <= (state_next == C_RULE) && !bist_busy;
      fence_start <= (state == C_IDLE) && (state_next == C_FENCE);
      bist_start <= register_write && (crossing_addr == A_BIST_CONTROL) && crossing_wdata[0];
    end
  end

  // error injection control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inject_parity <= '0;
      inject_bist <= 1'b0;
      inject_bist_macro <= '0;
    end else if (register_write && (crossing_addr == A_ERROR_INJECT)) begin
      inject_parity <= crossing_wdata[3:0];
      inject_bist <= crossing_wdata[4];
      inject_bist_macro <= crossing_wdata[11:8];
    end
  end

  // event counters
  logic [COUNTERS-1:0] count_event;
  logic [31:0]         counter [COUNTERS];

  assign count_event[0] = ev_packet;
  assign count_event[1] = ev_candidate;
  assign count_event[2] = ev_result;

  for (genvar status = 0; status < COUNTERS - 3; status++) begin : g_status_event
    assign count_event[3 + status] = ev_result && (ev_result_status == 3'(status));
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!core_rst_n) begin
        counter[index] <= '0;
      end else if (count_event[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // read data
  logic        counter_hit;
  logic [31:0] register_rdata;

  assign counter_hit = (crossing_addr[11:4] == A_CNT_BASE[11:4]) && (crossing_addr[3:0] < 4'(COUNTERS));

  always_comb begin
    case (crossing_addr)
      A_STATUS: register_rdata = {28'd0, engine_idle, queue_empty, fence_busy, bist_busy};
      A_BIST_CONTROL: register_rdata = {29'd0, bist_fail, bist_done, bist_busy};
      A_BIST_FAIL: register_rdata = {18'd0, bist_fail_mask};
      A_ERROR_INJECT: register_rdata = {20'd0, inject_bist_macro, 3'd0, inject_bist, inject_parity};
      default: register_rdata = counter_hit ? counter[crossing_addr[3:0]] : '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if ((state == C_IDLE) && request_seen) begin
      crossing_rdata <= register_rdata;
    end else if (rule_ack) begin
      crossing_rdata <= rule_rdata;
    end
  end

endmodule
