// March C- memory BIST over the 13 SRAMs and the queue register file.
// A start raises hold so the pipeline stops taking input, and we take the macros
// once the engine has stayed idle for DRAIN_CYCLES cycles. All 14 macros run the
// same March sequence in parallel, the register file only at addresses below 32,
// and every read is compared one cycle later against an all-zero or all-one word.
// At the end we release the macros, pulse clear and drop hold.
module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             inject,
  input  logic [3:0]       inject_macro,
  output logic             hold,
  input  logic             engine_idle,
  output logic             macros_held,
  output logic             clear,
  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic [13:0]      fail_mask,
  output logic             bist_ce,
  output logic             bist_we,
  output logic [7:0]       bist_addr,
  output logic [13*34-1:0] bist_wdata,
  input  logic [13*34-1:0] bist_rdata,
  output logic             bist_q_wen,
  output logic [4:0]       bist_q_waddr,
  output logic [45:0]      bist_q_wdata,
  output logic             bist_q_ren,
  output logic [4:0]       bist_q_raddr,
  input  logic [45:0]      bist_q_rdata
);

  localparam int SRAMS = 13;
  localparam int MACROS = 14;
  // engine_idle must hold this long to cover input taken just before hold
  // reached the pipeline
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DRAIN,
    S_TEST,
    S_FLUSH,
    S_CLEAR
  } state_t;

  state_t      state;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        phase;

  // March element decode
  logic        two_ops;
  logic        descending;
  logic        op_write;
  logic        last_address;
  logic        turn;
  logic        queue_active;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || phase;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign turn = (element == 3'd2) || (element == 3'd4);
  assign queue_active = address[7:5] == 3'd0;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      hold <= 1'b0;
      macros_held <= 1'b0;
      clear <= 1'b0;
      done <= 1'b0;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else begin
      clear <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_DRAIN;
            hold <= 1'b1;
            done <= 1'b0;
            wait_count <= '0;
          end
        end

        S_DRAIN: begin
          if (!engine_idle) begin
            wait_count <= '0;
          end else if (wait_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= S_TEST;
            macros_held <= 1'b1;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end

        S_TEST: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= S_FLUSH;
              wait_count <= '0;
            end else begin
              element <= element + 3'd1;
              if (!turn) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
              end
            end
          end
        end

        // the last read is compared two cycles after it was issued
        S_FLUSH: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1) begin
            state <= S_CLEAR;
            macros_held <= 1'b0;
            clear <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
          hold <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  assign busy = hold;

  // macro access
  logic               write_value;
  logic               expect_value;
  logic [MACROS-1:0]  write_flip;
  logic               check_sram;
  logic               check_queue;
  logic               check_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_q_wen <= 1'b0;
      bist_q_ren <= 1'b0;
      check_sram <= 1'b0;
      check_queue <= 1'b0;
    end else begin
      bist_ce <= state == S_TEST;
      bist_we <= (state == S_TEST) && op_write;
      bist_q_wen <= (state == S_TEST) && queue_active && op_write;
      bist_q_ren <= (state == S_TEST) && queue_active && !op_write;
      check_sram <= bist_ce && !bist_we;
      check_queue <= bist_q_ren;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    write_value <= element[0];
    expect_value <= !element[0];
    check_value <= expect_value;
  end

  assign bist_q_waddr = bist_addr[4:0];
  assign bist_q_raddr = bist_addr[4:0];

  // fault injection on bit 0
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      write_flip[macro] <= inject && (inject_macro == 4'(macro));
    end
  end

  for (genvar macro = 0; macro < SRAMS; macro++) begin : g_sram_wdata
    assign bist_wdata[macro*34 +: 34] = {{33{write_value}}, write_value ^ write_flip[macro]};
  end

  assign bist_q_wdata = {{45{write_value}}, write_value ^ write_flip[MACROS-1]};

  // comparators
  logic [MACROS-1:0] mismatch;

  for (genvar macro = 0; macro < SRAMS; macro++) begin : g_sram_compare
    assign mismatch[macro] = check_sram && (bist_rdata[macro*34 +: 34] != {34{check_value}});
  end

  assign mismatch[MACROS-1] = check_queue && (bist_q_rdata != {46{check_value}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_mask <= '0;
    end else if (start && (state == S_IDLE)) begin
      fail_mask <= '0;
    end else begin
      fail_mask <= fail_mask | mismatch;
    end
  end

  assign fail = done && (|fail_mask);

endmodule
