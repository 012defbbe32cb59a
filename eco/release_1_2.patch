diff --git a/rtl/bank_arbiter.sv b/rtl/bank_arbiter.sv
index ce9675c..2e68ee1 100644
--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -6,6 +6,7 @@
 module bank_arbiter (
   input  logic                                   clk,
   input  logic                                   rst_n,
+  input  logic                                   scan_en,
   // ingress write
   input  logic                                   write_valid,
   input  logic                                   write_half,
@@ -79,10 +80,18 @@ module bank_arbiter (
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (compare_reading[bank] || filter_reading[bank]) begin
-        read_data[WORD_W*bank +: WORD_W] <= bank_rdata[WORD_W*bank +: WORD_W];
-      end
+    // The read register takes a clock only when its bank returns a word.
+    logic read_clock;
+
+    clock_gate u_read_gate (
+      .clk(clk),
+      .enable(compare_reading[bank] || filter_reading[bank]),
+      .test_enable(scan_en),
+      .gclk(read_clock)
+    );
+
+    always_ff @(posedge read_clock) begin
+      read_data[WORD_W*bank +: WORD_W] <= bank_rdata[WORD_W*bank +: WORD_W];
     end
   end
 
diff --git a/rtl/comparator.sv b/rtl/comparator.sv
index 14ce950..7c94df3 100644
--- a/rtl/comparator.sv
+++ b/rtl/comparator.sv
@@ -10,6 +10,7 @@ module comparator #(
 ) (
   input  logic                                  clk,
   input  logic                                  rst_n,
+  input  logic                                  scan_en,
   // intake
   output logic                                  intake_ready,
   input  logic                                  intake_valid,
@@ -81,14 +82,35 @@ module comparator #(
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (intake_valid) begin
-      slot[intake_index] <= intake_slot;
-      oldest[intake_index] <= intake_oldest;
-      words[intake_index] <= intake_words;
-      length[intake_index] <= intake_length;
-      row[intake_index] <= intake_row;
+  // Each slot has its own clock gate, because a slot is written once per candidate.
+  for (genvar index = 0; index < COMPARE_SLOTS; index++) begin : g_slot
+    logic             slot_clock;
+    logic [3:0]       held_slot;
+    logic [PTR_W-1:0] held_oldest;
+    logic [4:0]       held_words;
+    logic [6:0]       held_length;
+    logic [7:0]       held_row;
+
+    clock_gate u_intake_gate (
+      .clk(clk),
+      .enable(intake_valid && (intake_index == 2'(index))),
+      .test_enable(scan_en),
+      .gclk(slot_clock)
+    );
+
+    always_ff @(posedge slot_clock) begin
+      held_slot <= intake_slot;
+      held_oldest <= intake_oldest;
+      held_words <= intake_words;
+      held_length <= intake_length;
+      held_row <= intake_row;
     end
+
+    assign slot[index] = held_slot;
+    assign oldest[index] = held_oldest;
+    assign words[index] = held_words;
+    assign length[index] = held_length;
+    assign row[index] = held_row;
   end
 
   // checks
@@ -232,6 +254,7 @@ module comparator #(
   ) u_content_fifo (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .push(content_flight[1]),
     .push_data(content_rdata),
     .pop(content_pop),
@@ -245,6 +268,7 @@ module comparator #(
   ) u_window_fifo (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .push(window_done),
     .push_data({window_overwritten, window_read}),
     .pop(window_pop),
@@ -258,6 +282,7 @@ module comparator #(
   ) u_chunk_fifo (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .push(gather_done),
     .push_data({gather_overwritten, chunk_read}),
     .pop(chunk_pop),
@@ -271,6 +296,7 @@ module comparator #(
   ) u_pass_fifo (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .push(pass_valid),
     .push_data(pass_mask),
     .pop(pass_pop),
diff --git a/rtl/filter.sv b/rtl/filter.sv
index f224324..386481a 100644
--- a/rtl/filter.sv
+++ b/rtl/filter.sv
@@ -9,6 +9,7 @@
 module filter (
   input  logic                                  clk,
   input  logic                                  rst_n,
+  input  logic                                  scan_en,
   // queue head
   input  logic                                  head_valid,
   input  logic [kalemie_pkg::QUEUE_W-1:0]       head_data,
@@ -340,6 +341,7 @@ module filter (
   ) u_check_fifo (
     .clk(clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .push(compare_take),
     .push_data({rule_checksum, fit_mask}),
     .pop(gather_done),
diff --git a/rtl/gather.sv b/rtl/gather.sv
index e1a99ac..07c5ba1 100644
--- a/rtl/gather.sv
+++ b/rtl/gather.sv
@@ -12,6 +12,7 @@ module gather #(
 ) (
   input  logic                                   clk,
   input  logic                                   rst_n,
+  input  logic                                   scan_en,
   // request
   input  logic                                   request_valid,
   output logic                                   request_ready,
@@ -158,12 +159,22 @@ module gather #(
 
     assign source_bank = return_base[2] + 3'(word);
 
-    always_ff @(posedge clk) begin
-      if (read_valid[source_bank]) begin
-        word_data[word] <= read_data[WORD_W*source_bank +: WORD_W];
-      end
+    logic              word_clock;
+    logic [WORD_W-1:0] data;
+
+    clock_gate u_word_gate (
+      .clk(clk),
+      .enable(read_valid[source_bank]),
+      .test_enable(scan_en),
+      .gclk(word_clock)
+    );
+
+    always_ff @(posedge word_clock) begin
+      data <= read_data[WORD_W*source_bank +: WORD_W];
     end
 
+    assign word_data[word] = data;
+
     assign done_words[WORD_W*word +: WORD_W] = word_data[word];
   end
 
diff --git a/rtl/kalemie_pkg.sv b/rtl/kalemie_pkg.sv
index 17c9075..0b21c34 100644
--- a/rtl/kalemie_pkg.sv
+++ b/rtl/kalemie_pkg.sv
@@ -53,7 +53,7 @@ package kalemie_pkg;
   localparam logic [31:0] ID_VALUE = 32'h4B53_4345;
 
   // layout release, major and minor
-  localparam logic [15:0] REVISION_VALUE = 16'h0101;
+  localparam logic [15:0] REVISION_VALUE = 16'h0102;
 
   // macro index for BIST results
   localparam int MACROS = 14;
diff --git a/rtl/kalemie_sce.sv b/rtl/kalemie_sce.sv
index 8ca8004..60d84e5 100644
--- a/rtl/kalemie_sce.sv
+++ b/rtl/kalemie_sce.sv
@@ -97,6 +97,7 @@ module kalemie_sce #(
     .reg_rdata(reg_rdata),
     .clk(clk),
     .core_rst_n(core_rst_n),
+    .scan_en(scan_en),
     .rule_req(rule_req),
     .rule_write(rule_write),
     .rule_content(rule_content),
@@ -379,6 +380,7 @@ module kalemie_sce #(
   bank_arbiter u_bank_arbiter (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .write_valid(write_valid),
     .write_half(write_half),
     .write_row(write_row),
@@ -451,6 +453,7 @@ module kalemie_sce #(
   filter u_filter (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .head_valid(head_valid),
     .head_data(head_data),
     .head_take(head_take),
@@ -498,6 +501,7 @@ module kalemie_sce #(
   ) u_filter_gather (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .request_valid(window_request),
     .request_ready(window_ready),
     .request_word(window_word),
@@ -535,6 +539,7 @@ module kalemie_sce #(
   ) u_comparator (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .intake_ready(compare_ready),
     .intake_valid(compare_take),
     .intake_slot(slot_index),
@@ -572,6 +577,7 @@ module kalemie_sce #(
   ) u_compare_gather (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .request_valid(chunk_request),
     .request_ready(chunk_ready),
     .request_word(chunk_word),
diff --git a/rtl/reg_core.sv b/rtl/reg_core.sv
index b95318a..eff38e3 100644
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -6,6 +6,7 @@
 module reg_core (
   input  logic        clk,
   input  logic        core_rst_n,
+  input  logic        scan_en,
   input  logic        crossing_req,
   input  logic        crossing_write,
   input  logic [11:0] crossing_addr,
@@ -158,14 +159,28 @@ module reg_core (
     assign count_event[3 + status] = ev_result && (ev_result_status == 3'(status));
   end
 
-  always_ff @(posedge clk) begin
-    for (int index = 0; index < COUNTERS; index++) begin
+  // Each counter has its own clock gate, open in reset and on its event, because a counter
+  // changes in a few cycles out of many.
+  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
+    logic        counter_clock;
+    logic [31:0] count;
+
+    clock_gate u_count_gate (
+      .clk(clk),
+      .enable(!core_rst_n || count_event[index]),
+      .test_enable(scan_en),
+      .gclk(counter_clock)
+    );
+
+    always_ff @(posedge counter_clock) begin
       if (!core_rst_n) begin
-        counter[index] <= '0;
-      end else if (count_event[index]) begin
-        counter[index] <= counter[index] + 32'd1;
+        count <= '0;
+      end else begin
+        count <= count + 32'd1;
       end
     end
+
+    assign counter[index] = count;
   end
 
   // read data
diff --git a/rtl/reg_fifo.sv b/rtl/reg_fifo.sv
index be1942e..bf6c899 100644
--- a/rtl/reg_fifo.sv
+++ b/rtl/reg_fifo.sv
@@ -5,6 +5,7 @@ module reg_fifo #(
 ) (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     scan_en,
   input  logic                     push,
   input  logic [WIDTH-1:0]         push_data,
   input  logic                     pop,
@@ -44,10 +45,27 @@ module reg_fifo #(
   end
 
   // storage
-  always_ff @(posedge clk) begin
-    if (push) begin
-      entry[write_index] <= push_data;
+  // Each entry has its own clock gate, because an entry is written only once in DEPTH pushes and
+  // holds its data for most cycles.
+  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
+    logic             write_here;
+    logic             entry_clock;
+    logic [WIDTH-1:0] data;
+
+    assign write_here = push && (write_index == INDEX_W'(index));
+
+    clock_gate u_write_gate (
+      .clk(clk),
+      .enable(write_here),
+      .test_enable(scan_en),
+      .gclk(entry_clock)
+    );
+
+    always_ff @(posedge entry_clock) begin
+      data <= push_data;
     end
+
+    assign entry[index] = data;
   end
 
   assign head = entry[read_index];
diff --git a/rtl/regs.sv b/rtl/regs.sv
index de99584..937631f 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -10,6 +10,7 @@ module regs (
   output logic [31:0] reg_rdata,
   input  logic        clk,
   input  logic        core_rst_n,
+  input  logic        scan_en,
   output logic        rule_req,
   output logic        rule_write,
   output logic        rule_content,
@@ -69,6 +70,7 @@ module regs (
   reg_core u_core (
     .clk(clk),
     .core_rst_n(core_rst_n),
+    .scan_en(scan_en),
     .crossing_req(crossing_req),
     .crossing_write(crossing_write),
     .crossing_addr(crossing_addr),
diff --git a/tb/tb_kalemie_sce.sv b/tb/tb_kalemie_sce.sv
index 09b1a2b..55e058b 100644
--- a/tb/tb_kalemie_sce.sv
+++ b/tb/tb_kalemie_sce.sv
@@ -1250,7 +1250,7 @@ module tb_kalemie_sce;
     // register basics
     check_read(A_ID, ID_VALUE, "ID");
     check_read(A_SCRATCH, 32'h0, "SCRATCH after reset");
-    check_read(A_REVISION, 32'h0000_0101, "REVISION of release 1.1");
+    check_read(A_REVISION, 32'h0000_0102, "REVISION of release 1.2");
     check_local_registers("after reset");
     foreach (unmapped[k])
       check_read(unmapped[k], 32'h0, "unmapped address");
