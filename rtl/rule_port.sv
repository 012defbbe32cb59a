// Descriptor and content memory access for the pipeline and the register port.
// The register port takes a macro for one cycle when it asks, and the filter and
// the comparator hold their reads in that cycle. Writes get parity here, with
// the injected error when it is enabled. Read data is captured two cycles after
// the access and returned with the one-cycle acknowledge.
module rule_port (
  input  logic                          clk,
  input  logic                          rst_n,
  // register port side
  input  logic                          rule_req,
  input  logic                          rule_write,
  input  logic                          rule_content,
  input  logic [9:0]                    rule_addr,
  input  logic [31:0]                   rule_wdata,
  output logic                          rule_ack,
  output logic [31:0]                   rule_rdata,
  input  logic                          inject_desc,
  input  logic                          inject_content,
  // pipeline reads
  input  logic                          desc_read,
  input  logic [7:0]                    desc_rule,
  output logic                          desc_busy,
  input  logic                          content_read,
  input  logic [7:0]                    content_row,
  output logic                          content_busy,
  // descriptor macro
  output logic                          desc_ce,
  output logic                          desc_we,
  output logic [7:0]                    desc_addr,
  output logic [kalemie_pkg::WORD_W-1:0] desc_wdata,
  input  logic [31:0]                   desc_rdata,
  // content macros
  output logic [3:0]                    content_ce,
  output logic [3:0]                    content_we,
  output logic [7:0]                    content_addr,
  output logic [kalemie_pkg::WORD_W-1:0] content_wdata,
  input  logic [4*kalemie_pkg::WORD_W-1:0] content_rdata
);

  import kalemie_pkg::*;

  typedef enum logic [2:0] {
    P_IDLE,
    P_ISSUE,
    P_WAIT,
    P_CAPTURE,
    P_ACK,
    P_DONE
  } port_state_t;

  port_state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= P_IDLE;
    end else begin
      case (state)
        P_IDLE: begin
          if (rule_req) begin
            state <= P_ISSUE;
          end
        end
        P_ISSUE: state <= P_WAIT;
        P_WAIT: state <= P_CAPTURE;
        P_CAPTURE: state <= P_ACK;
        P_ACK: state <= P_DONE;
        default: begin
          if (!rule_req) begin
            state <= P_IDLE;
          end
        end
      endcase
    end
  end

  assign desc_busy = (state == P_ISSUE) && !rule_content;
  assign content_busy = (state == P_ISSUE) && rule_content;
  assign rule_ack = state == P_ACK;

  // descriptor macro inputs
  logic [3:0] content_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ce <= 1'b0;
      desc_we <= 1'b0;
      content_ce <= '0;
      content_we <= '0;
    end else begin
      desc_ce <= desc_busy || desc_read;
      desc_we <= desc_busy && rule_write;
      content_ce <= ({4{content_busy}} & content_select) | {4{content_read}};
      content_we <= {4{content_busy && rule_write}} & content_select;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(desc_busy && desc_read));
      assert (!(content_busy && content_read));
    end
  end

  assign content_select = 4'b0001 << rule_addr[1:0];

  always_ff @(posedge clk) begin
    if (desc_busy) begin
      desc_addr <= rule_addr[7:0];
      desc_wdata <= add_parity(rule_wdata, inject_desc);
    end else if (desc_read) begin
      desc_addr <= desc_rule;
    end
  end

  // content macro inputs
  always_ff @(posedge clk) begin
    if (content_busy) begin
      content_addr <= rule_addr[9:2];
      content_wdata <= add_parity(rule_wdata, inject_content);
    end else if (content_read) begin
      content_addr <= content_row;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (state == P_CAPTURE) begin
      rule_rdata <= rule_content ? content_rdata[WORD_W*rule_addr[1:0] +: 32] : desc_rdata;
    end
  end

endmodule
