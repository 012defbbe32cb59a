diff --git a/model/sce_model_pkg.sv b/model/sce_model_pkg.sv
index 6de073d..93f2017 100644
--- a/model/sce_model_pkg.sv
+++ b/model/sce_model_pkg.sv
@@ -327,10 +327,27 @@ package sce_model_pkg;
     longint words_at_present;
     longint packets_present;
 
+    // packet starts seen when it read its descriptor, -1 before
+    longint packets_lookup;
+
+    // status delivered, -1 before
+    int status;
+    bit table_lost;
+
     function new();
       packet = null;
       queue_parity = PARITY_GOOD;
       presented = 0;
+      packets_lookup = -1;
+      status = -1;
+      table_lost = 0;
+    endfunction
+
+    // newer packets started before the lookup, or before the result if no lookup was seen
+    function longint newer_packets();
+      if (packet == null)
+        return 0;
+      return (packets_lookup >= 0 ? packets_lookup : packets_present) - packet.seq;
     endfunction
 
     function string describe();
@@ -364,6 +381,7 @@ package sce_model_pkg;
     int status_count[8];
     int match_alignment[4];
     int lost_in_reset;
+    int table_lost;
     int must_nib;
     int window_either;
     int last_latency;
@@ -385,6 +403,7 @@ package sce_model_pkg;
       checked = 0;
       errors = 0;
       lost_in_reset = 0;
+      table_lost = 0;
       must_nib = 0;
       window_either = 0;
       last_latency = -1;
@@ -525,6 +544,12 @@ package sce_model_pkg;
       last_latency = latency(expected[0]);
     endfunction
 
+    // The lookup comes with the descriptor read.
+    function void looked_up(sce_candidate candidate);
+      if (candidate.packets_lookup < 0)
+        candidate.packets_lookup = packet_starts;
+    endfunction
+
     // latency from acceptance or window beat
     function int latency(sce_candidate candidate);
       sce_packet packet = candidate.packet;
@@ -699,6 +724,22 @@ package sce_model_pkg;
       return 0;
     endfunction
 
+    // A candidate is lost from the table when it got NOT_IN_BUFFER although its
+    // packet, had the table still held it, would have given another status.
+    function bit lost_from_table(sce_candidate candidate);
+      sce_packet packet = candidate.packet;
+      int found_mask = 0;
+      if (packet == null || !candidate.started_at_accept)
+        return 0;
+      if (packet.epoch != candidate.epoch || packet.head_lost)
+        return 0;
+      if (candidate.newer_packets() < PACKETS || window_case(candidate) != 0)
+        return 0;
+      foreach (candidate.views[v])
+        found_mask |= judge(candidate, candidate.views[v], 1, 1, 0, candidate.queue_parity == PARITY_BAD);
+      return (found_mask & outcome_bit(ST_NOT_IN_BUFFER, 0)) == 0;
+    endfunction
+
     // check one delivered result
     function string delivered(bit [31:0] result, longint cycle);
       sce_candidate candidate;
@@ -738,6 +779,11 @@ package sce_model_pkg;
       endcase
       mask = allowed(candidate);
       got = outcome_bit(status, alignment);
+      candidate.status = int'(status);
+      if (status == ST_NOT_IN_BUFFER && lost_from_table(candidate)) begin
+        candidate.table_lost = 1;
+        table_lost++;
+      end
       last_result = $sformatf("0x%08h for %s: %s, allowed %s", result, candidate.describe(), outcome_names(got),
                               outcome_names(mask));
 
diff --git a/rtl/filter.sv b/rtl/filter.sv
index 386481a..eadde5b 100644
--- a/rtl/filter.sv
+++ b/rtl/filter.sv
@@ -21,9 +21,9 @@ module filter (
   input  logic [kalemie_pkg::PTR_W-3:0]         read_start,
   input  logic                                  read_closed,
   input  logic [15:0]                           read_length,
-  input  logic [5:0]                            read_index,
+  input  logic [kalemie_pkg::PACKET_INDEX_W-1:0] read_index,
   input  logic                                  notice_valid,
-  input  logic [5:0]                            notice_index,
+  input  logic [kalemie_pkg::PACKET_INDEX_W-1:0] notice_index,
   input  logic [15:0]                           notice_length,
   input  logic [kalemie_pkg::PTR_W-1:0]         write_ptr,
   input  logic                                  lap_tick,
@@ -71,7 +71,7 @@ module filter (
   typedef struct packed {
     logic        closed;
     logic [15:0] length;
-    logic [5:0]  index;
+    logic [PACKET_INDEX_W-1:0] index;
   } packet_t;
 
   typedef struct packed {
@@ -84,7 +84,7 @@ module filter (
   } front_t;
 
   // A copy of an open packet takes its length from the close notice.
-  function automatic packet_t noticed(input packet_t packet, input logic valid, input logic [5:0] index,
+  function automatic packet_t noticed(input packet_t packet, input logic valid, input logic [PACKET_INDEX_W-1:0] index,
                                       input logic [15:0] length);
     noticed = packet;
     if (valid && !packet.closed && (index == packet.index)) begin
@@ -207,7 +207,7 @@ module filter (
   logic              invalid;
   logic [PTR_W-1:0]  oldest;
   logic              closed;
-  logic [5:0]        packet_index;
+  logic [PACKET_INDEX_W-1:0] packet_index;
   logic [15:0]       packet_length;
   logic [15:0]       window_end;
   logic [13:0]       last_read;
diff --git a/rtl/kalemie_pkg.sv b/rtl/kalemie_pkg.sv
index f8192d1..cd5fcca 100644
--- a/rtl/kalemie_pkg.sv
+++ b/rtl/kalemie_pkg.sv
@@ -8,7 +8,8 @@ package kalemie_pkg;
   localparam int MAX_PACKET_BYTES = 32768;
 
   // packet table and queues
-  localparam int PACKETS = 64;
+  localparam int PACKETS = 128;
+  localparam int PACKET_INDEX_W = $clog2(PACKETS);
   localparam int QUEUE_DEPTH = 64;
   localparam int QUEUE_INDEX_W = $clog2(QUEUE_DEPTH);
   localparam int RESULT_DEPTH = 16;
@@ -54,7 +55,7 @@ package kalemie_pkg;
   localparam logic [31:0] ID_VALUE = 32'h4B53_4345;
 
   // layout release, major and minor
-  localparam logic [15:0] REVISION_VALUE = 16'h0300;
+  localparam logic [15:0] REVISION_VALUE = 16'h0301;
 
   // macro index for BIST results
   localparam int MACROS = 14;
diff --git a/rtl/kalemie_sce.sv b/rtl/kalemie_sce.sv
index c0adaaf..c1874af 100644
--- a/rtl/kalemie_sce.sv
+++ b/rtl/kalemie_sce.sv
@@ -221,9 +221,9 @@ module kalemie_sce #(
   logic [PTR_W-3:0]  read_start;
   logic              read_closed;
   logic [15:0]       read_length;
-  logic [5:0]        read_index;
+  logic [PACKET_INDEX_W-1:0] read_index;
   logic              notice_valid;
-  logic [5:0]        notice_index;
+  logic [PACKET_INDEX_W-1:0] notice_index;
   logic [15:0]       notice_length;
 
   packet_table u_packet_table (
diff --git a/rtl/packet_table.sv b/rtl/packet_table.sv
index 386c2ce..f7d3089 100644
--- a/rtl/packet_table.sv
+++ b/rtl/packet_table.sv
@@ -1,9 +1,11 @@
-// Table of the last 64 packets, searched by tag.
+// Table of the last PACKETS packets, searched by tag.
 // Entries are written in arrival order and an insert drops any older entry
 // with the same tag one cycle later, masking it from lookups meanwhile, so a
 // lookup hits at most one entry and the newest match wins. A close is also announced one cycle later (notice) for candidates that
 // copied the entry while it was open. Closed entries age at each lap of the
-// write pointer and expire at the second, never while open.
+// write pointer and expire at the second, never while open. The entries'
+// fields sit behind gates of their own, which sit behind one gate per group
+// of entries, and the entries' flags share one gate.
 module packet_table (
   input  logic                            clk,
   input  logic                            rst_n,
@@ -25,10 +27,10 @@ module packet_table (
   output logic [kalemie_pkg::PTR_W-3:0]   read_start,
   output logic                            read_closed,
   output logic [15:0]                     read_length,
-  output logic [5:0]                      read_index,
+  output logic [kalemie_pkg::PACKET_INDEX_W-1:0] read_index,
   // close notice
   output logic                            notice_valid,
-  output logic [5:0]                      notice_index,
+  output logic [kalemie_pkg::PACKET_INDEX_W-1:0] notice_index,
   output logic [15:0]                     notice_length
 );
 
@@ -36,8 +38,40 @@ module packet_table (
 
   localparam int START_W = PTR_W - 2;
 
-  logic [5:0] insert_index;
-  logic [5:0] open_index;
+  localparam int GROUP_SIZE = 8;
+  localparam int GROUPS = PACKETS / GROUP_SIZE;
+  localparam int GROUP_W = PACKET_INDEX_W - $clog2(GROUP_SIZE);
+
+  logic [PACKET_INDEX_W-1:0] insert_index;
+  logic [PACKET_INDEX_W-1:0] open_index;
+
+  // Flag gate
+  // The flags change only in reset, at a clear, at an insert, in the cycle
+  // after one (the replaced flags) and at a lap tick, so they hold otherwise.
+  logic [PACKETS-1:0] replaced_flags;
+  logic               flag_clock;
+
+  clock_gate u_flag_gate (
+    .clk(clk),
+    .enable(!rst_n || clear || insert_valid || (|replaced_flags) || lap_tick),
+    .test_enable(scan_en),
+    .gclk(flag_clock)
+  );
+
+  // Group gates
+  // An entry's own gates sit behind its group's, which opens only for an
+  // insert or a close in that group.
+  logic [GROUPS-1:0] group_clock;
+
+  for (genvar group = 0; group < GROUPS; group++) begin : g_group
+    clock_gate u_group_gate (
+      .clk(clk),
+      .enable((insert_valid && (insert_index[PACKET_INDEX_W-1 -: GROUP_W] == GROUP_W'(group)))
+              || (close_valid && (open_index[PACKET_INDEX_W-1 -: GROUP_W] == GROUP_W'(group)))),
+      .test_enable(scan_en),
+      .gclk(group_clock[group])
+    );
+  end
 
   // entry fields as seen by the read port
   wire [START_W-1:0] entry_start [PACKETS];
@@ -59,19 +93,19 @@ module packet_table (
     logic               insert_clock;
     logic               update_clock;
 
-    assign insert_here = insert_valid && (insert_index == 6'(index));
-    assign close_here = close_valid && (open_index == 6'(index));
+    assign insert_here = insert_valid && (insert_index == PACKET_INDEX_W'(index));
+    assign close_here = close_valid && (open_index == PACKET_INDEX_W'(index));
     assign same_tag = tag == insert_tag;
 
     clock_gate u_insert_gate (
-      .clk(clk),
+      .clk(group_clock[index / GROUP_SIZE]),
       .enable(insert_here),
       .test_enable(scan_en),
       .gclk(insert_clock)
     );
 
     clock_gate u_update_gate (
-      .clk(clk),
+      .clk(group_clock[index / GROUP_SIZE]),
       .enable(insert_here || close_here),
       .test_enable(scan_en),
       .gclk(update_clock)
@@ -87,7 +121,7 @@ module packet_table (
       length <= insert_here ? insert_length : close_length;
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge flag_clock) begin
       if (!rst_n || clear) begin
         valid <= 1'b0;
         aged <= 1'b0;
@@ -102,7 +136,7 @@ module packet_table (
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge flag_clock) begin
       if (!rst_n) begin
         replaced <= 1'b0;
       end else begin
@@ -113,6 +147,7 @@ module packet_table (
     // The entry being overwritten this cycle must not hit, because its fields
     // change before the filter reads them.
     assign lookup_hit[index] = valid && !replaced && (tag == lookup_tag) && !insert_here;
+    assign replaced_flags[index] = replaced;
     assign entry_start[index] = start;
     assign entry_closed[index] = closed;
     assign entry_length[index] = length;
@@ -124,7 +159,7 @@ module packet_table (
       insert_index <= '0;
       open_index <= '0;
     end else if (insert_valid) begin
-      insert_index <= insert_index + 6'd1;
+      insert_index <= insert_index + 1'b1;
       open_index <= insert_index;
     end
   end
@@ -139,7 +174,7 @@ module packet_table (
       read_start = read_start | (entry_start[index] & {START_W{read_select[index]}});
       read_closed = read_closed | (entry_closed[index] && read_select[index]);
       read_length = read_length | (entry_length[index] & {16{read_select[index]}});
-      read_index = read_index | (6'(index) & {6{read_select[index]}});
+      read_index = read_index | (PACKET_INDEX_W'(index) & {PACKET_INDEX_W{read_select[index]}});
     end
   end
 
diff --git a/tb/sce_macro_check_pkg.sv b/tb/sce_macro_check_pkg.sv
index 411b090..976e2b3 100644
--- a/tb/sce_macro_check_pkg.sv
+++ b/tb/sce_macro_check_pkg.sv
@@ -181,6 +181,7 @@ package sce_macro_check_pkg;
     string failures[$];
 
     tracked_candidate candidates[$];
+    sce_candidate looked_up[$];
     beat_write beat_writes[$];
     queue_write queue_writes[$];
     queue_entry queue_entries[$];
@@ -543,6 +544,7 @@ package sce_macro_check_pkg;
         if (!candidates[k].descriptor_read) begin
           if (candidates[k].candidate.rule == rule) begin
             candidates[k].descriptor_read = 1;
+            looked_up.push_back(candidates[k].candidate);
             return;
           end
           break;
diff --git a/tb/tb_kalemie_sce.sv b/tb/tb_kalemie_sce.sv
index 55e7914..067c5fa 100644
--- a/tb/tb_kalemie_sce.sv
+++ b/tb/tb_kalemie_sce.sv
@@ -47,8 +47,32 @@ module tb_kalemie_sce;
   // stall rounds and the packet-table case
   localparam int STALL_ROUNDS = 4;
   localparam int STALL_QUIET = 64;
-  localparam int TABLE_PACKET_BYTES = 80;
   localparam int TABLE_FULL_CYCLES = 600;
+  localparam int TABLE_RULE_BYTES = 64;
+  localparam int TABLE_LENGTHS[3] = '{64, 80, 94};
+
+  // lap aging cases
+  localparam int AGING_LEAD_WORDS = 128;
+  localparam int SHORT_PACKET_BYTES = 48;
+  localparam int AGING_PACKET_BYTES = 256;
+  localparam int AGING_OFFSET = 50;
+  localparam int AGING_OPEN_BYTES = 24576;
+  localparam int AGING_OPEN_OFFSET = 4400;
+  localparam int AGING_LAST_OFFSET = 6100;
+
+  // closed copies of a reused table index
+  localparam int REUSE_SHORT_BYTES = 32;
+  localparam int REUSE_LONG_BYTES = 64;
+  localparam int REUSE_FIT_OFFSET = 8;
+  localparam int REUSE_PAST_OFFSET = 6;
+
+  // packet-table depth of each release, as REVISION tells it
+  localparam logic [15:0] REVISION_3_1 = 16'h0301;
+  localparam int PACKETS_3_1 = 128;
+  localparam int PACKETS_BEFORE_3_1 = 64;
+
+  // The register side leaves reset at edge 5 after reg_rst_n rises.
+  localparam int REG_RELEASE_EDGE = 5;
 
   // ports
   logic clk = 0;
@@ -203,6 +227,12 @@ module tb_kalemie_sce;
   int ready_low_run = 0;
   int longest_latency = 0;
 
+  // table depth and table losses
+  int release_packets = 0;
+  logic [31:0] release_revision = 0;
+  longint fewest_newer_lost = -1;
+  string fewest_newer_what = "";
+
   // measurements
   longint measure_from = -1;
   longint measure_to = -1;
@@ -246,8 +276,8 @@ module tb_kalemie_sce;
              model.status_count[ST_NO_MATCH], model.status_count[ST_CHECKSUM_DROP],
              model.status_count[ST_NOT_IN_BUFFER], model.status_count[ST_INVALID_RULE],
              model.status_count[ST_PARITY_ERROR]);
-    $display("SUMMARY %s: %0d results lost in core resets, %0d windows certainly overwritten, %0d near overwrite, %0d errors",
-             test_name, model.lost_in_reset, model.must_nib, model.window_either, errors);
+    $display("SUMMARY %s: %0d results lost in core resets, %0d lost from the packet table, %0d windows certainly overwritten, %0d near overwrite, %0d errors",
+             test_name, model.lost_in_reset, model.table_lost, model.must_nib, model.window_either, errors);
     $display("SUMMARY %s macro pins: %s", test_name, macro_check.summary());
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -315,6 +345,10 @@ module tb_kalemie_sce;
         old_window_status = int'(res_sampled[26:24]);
         old_window_result_age = model.words_written - owed.packet.start_word - owed.offset;
       end
+      if (owed != null && owed.table_lost && (fewest_newer_lost < 0 || owed.newer_packets() < fewest_newer_lost)) begin
+        fewest_newer_lost = owed.newer_packets();
+        fewest_newer_what = owed.describe();
+      end
       macro_check.deliver(owed, res_sampled[26:24]);
       last_delivery_cycle = cycle;
       if (verbose)
@@ -351,8 +385,9 @@ module tb_kalemie_sce;
           flood_mode = FLOOD_OFF;
       end
       FLOOD_TABLE: begin
+        // A packet planned ahead may already carry the tag again, and then the newest waits its turn.
         sce_packet packet = newest_closed(table_packets);
-        if (packet != null)
+        if (packet != null && traffic.owner[packet.tag] == packet)
           traffic.aim_at(packet, table_rule[packet.serial], table_offset[packet.serial], 0);
       end
       default: ;
@@ -463,6 +498,8 @@ module tb_kalemie_sce;
     end
 
     macro_check.clock_edge(cycle, macro_edge_mode(), bist_requested);
+    while (macro_check.looked_up.size() > 0)
+      model.looked_up(macro_check.looked_up.pop_front());
     macro_check.check_ready(cand_ready, rst_n === 1'b1 && cycle >= rst_rise_cycle + READY_LATEST &&
                                         !bist_requested && macro_edge_mode() == EDGE_CHECK);
     if (cand_ready === 1'b1 && previous_cand_ready !== 1'b1)
@@ -605,6 +642,9 @@ module tb_kalemie_sce;
         read_data = reg_rdata;
         last_ack_cycle = cycle;
         completed = 1;
+        if (write && reg_rdata !== 32'h0)
+          report_error($sformatf("register write of 0x%03h acknowledged with reg_rdata 0x%08h, expected zero", address,
+                                 reg_rdata));
         break;
       end
       if (++waited > REG_TIMEOUT) begin
@@ -782,6 +822,60 @@ module tb_kalemie_sce;
     send_head_lost_packet();
   endtask
 
+  // A request held from before reg_rst_n rises is taken at a fixed edge. Edge 1
+  // is the first reg_clk edge after the pin rises.
+  task automatic register_release_edge(logic [11:0] address);
+    int edge_number = 0;
+    int ack_edge = 0;
+    while (reg_port_busy)
+      @(posedge reg_clk);
+    reg_port_busy = 1;
+
+    @(posedge reg_clk);
+    #(REG_DRIVE_NS);
+    reg_rst_n = 0;
+    reg_req = 0;
+    register_resets++;
+    reg_rst_fall = reg_cycle;
+    repeat (6)
+      @(posedge reg_clk);
+    #(REG_DRIVE_NS);
+    reg_req = 1;
+    reg_write = 0;
+    reg_addr = address;
+    repeat (2)
+      @(posedge reg_clk);
+    #(REG_DRIVE_NS);
+    reg_rst_n = 1;
+    reg_rst_rise = reg_cycle;
+    scratch_value = 0;
+
+    while (ack_edge == 0 && edge_number < REG_RELEASE_EDGE + 8) begin
+      @(posedge reg_clk);
+      edge_number++;
+      #(REG_DRIVE_NS + REG_SAMPLE_NS);
+      if (reg_ack === 1'b1)
+        ack_edge = edge_number;
+    end
+    $display("register reset: read of 0x%03h held through it acknowledged at edge %0d after reg_rst_n rose", address,
+             ack_edge);
+    if (ack_edge != REG_RELEASE_EDGE)
+      report_error($sformatf("read of 0x%03h held through the register reset acknowledged at edge %0d after reg_rst_n rose, expected edge %0d",
+                             address, ack_edge, REG_RELEASE_EDGE));
+    else if (reg_rdata !== local_register(address, scratch_value))
+      report_error($sformatf("read of 0x%03h right after a register reset returns 0x%08h, expected 0x%08h", address,
+                             reg_rdata, local_register(address, scratch_value)));
+
+    @(posedge reg_clk);
+    #(REG_DRIVE_NS);
+    reg_req = 0;
+    while (reg_ack !== 1'b0) begin
+      @(posedge reg_clk);
+      #(REG_DRIVE_NS + REG_SAMPLE_NS);
+    end
+    reg_port_busy = 0;
+  endtask
+
   // The first packet after a core reset or BIST is head-lost, so a short one is spent on it.
   task automatic send_head_lost_packet();
     sce_packet packet = traffic.random_packet(64);
@@ -789,6 +883,25 @@ module tb_kalemie_sce;
     wait_sent(200);
   endtask
 
+  // table depth of the release under test
+  task automatic read_release();
+    if (release_packets > 0)
+      return;
+    reg_read(A_REVISION, release_revision);
+    release_packets = release_revision[15:0] == REVISION_3_1 ? PACKETS_3_1 : PACKETS_BEFORE_3_1;
+    $display("REVISION 0x%08h: packet table of %0d entries", release_revision, release_packets);
+  endtask
+
+  // No packet may leave the table before the release's depth of newer packets has started.
+  task automatic check_table_losses();
+    if (model.table_lost == 0)
+      return;
+    read_release();
+    if (fewest_newer_lost < release_packets)
+      report_error($sformatf("%s lost from the packet table with %0d newer packets at its lookup, below the table's %0d",
+                             fewest_newer_what, fewest_newer_lost, release_packets));
+  endtask
+
   // waiting
 
   task automatic wait_cycles(int count);
@@ -1359,7 +1472,7 @@ module tb_kalemie_sce;
     // register basics
     check_read(A_ID, ID_VALUE, "ID");
     check_read(A_SCRATCH, 32'h0, "SCRATCH after reset");
-    check_read(A_REVISION, 32'h0000_0300, "REVISION of release 3.0");
+    check_read(A_REVISION, 32'h0000_0301, "REVISION of release 3.1");
     check_local_registers("after reset");
     foreach (unmapped[k])
       check_read(unmapped[k], 32'h0, "unmapped address");
@@ -1952,6 +2065,12 @@ module tb_kalemie_sce;
     join
     drain(20000);
 
+    // first request after a register reset
+    register_release_edge(A_ID);
+    register_release_edge(A_REVISION);
+    register_release_edge(12'h00F);
+    check_read(A_SCRATCH, 32'h0, "SCRATCH after a register reset");
+
     // long core reset
     fork
       core_reset(400);
@@ -2107,6 +2226,335 @@ module tb_kalemie_sce;
 
   // directed cases
 
+  // one candidate, returned once accepted
+  task automatic offer(sce_packet packet, int rule, int offset, longint not_before, output sce_candidate candidate);
+    int waited = 0;
+    traffic.aim_at(packet, rule, offset, not_before);
+    while ((traffic.cands.size() > 0 || cand_presented) && waited < 40000) begin
+      @(posedge clk);
+      waited++;
+    end
+    candidate = last_accepted;
+  endtask
+
+  task automatic expect_status(sce_candidate candidate, int status, string what);
+    if (candidate == null || candidate.status != status)
+      report_error($sformatf("%s: %s got %s, expected %s", what, candidate == null ? "no candidate" : candidate.describe(),
+                             candidate == null || candidate.status < 0 ? "no result" : status_name(3'(candidate.status)),
+                             status_name(3'(status))));
+  endtask
+
+  // filler packets of whole beats, up to 1,024 bytes each
+  task automatic fill_words(longint words);
+    while (words > 0) begin
+      longint part = words > 256 ? 256 : words;
+      traffic.schedule(traffic.random_packet(int'(4 * part)));
+      words -= part;
+    end
+  endtask
+
+  // Packets of three beats: a full table of them spans less than a lap, so no entry has expired.
+  // The last ones carry rule 1 at word offset 2.
+  function automatic void short_packets(int count, int planted, ref sce_packet packets[$]);
+    for (int k = 0; k < count; k++) begin
+      sce_packet packet = traffic.random_packet(SHORT_PACKET_BYTES);
+      if (k >= count - planted)
+        traffic.plant(packet, traffic.rule(1), 8 + k % 4, 0);
+      traffic.schedule(packet);
+      packets.push_back(packet);
+    end
+  endfunction
+
+  // A closed entry survives its first lap boundary and is gone after the second. An open
+  // one never expires, however many boundaries it spans.
+  task automatic table_aging();
+    sce_packet packet;
+    sce_candidate first_lap;
+    sce_candidate second_lap;
+    sce_candidate open_window;
+    sce_candidate closed_window;
+    sce_packet earlier[$];
+    longint words;
+    longint boundary;
+    longint gap;
+    bit open_at_accept;
+
+    // a full table of short packets, then the packet, ending just before a boundary
+    read_release();
+    wait_sent(4000);
+    words = model.words_written - macro_check.ring_base;
+    boundary = (words / RING_WORDS + 1) * RING_WORDS;
+    gap = boundary - AGING_LEAD_WORDS - AGING_PACKET_BYTES / 4 - words - (release_packets - 1) * SHORT_PACKET_BYTES / 4;
+    if (gap < 0) begin
+      gap += RING_WORDS;
+      boundary += RING_WORDS;
+    end
+    fill_words(gap);
+    short_packets(release_packets - 1, 0, earlier);
+    packet = traffic.random_packet(AGING_PACKET_BYTES);
+    traffic.plant(packet, traffic.rule(1), 4 * AGING_OFFSET + 1, 0);
+    traffic.schedule(packet);
+
+    // one boundary behind it
+    fill_words(1280);
+    offer(packet, 1, AGING_OFFSET, traffic.plan_cycle + 2, first_lap);
+    wait_result(2000);
+
+    // two boundaries
+    fill_words(boundary + RING_WORDS + 256 - (model.words_written - macro_check.ring_base));
+    offer(packet, 1, AGING_OFFSET, traffic.plan_cycle + 2, second_lap);
+    wait_result(2000);
+    $display("table aging: packet %0d ended %0d words before a lap boundary, found %0d words after its end, %s after two boundaries",
+             packet.serial, AGING_LEAD_WORDS, first_lap.words_at_accept - packet.start_word - packet.length / 4,
+             second_lap.status < 0 ? "no result" : status_name(3'(second_lap.status)));
+    if (first_lap.words_at_accept - macro_check.ring_base <= boundary ||
+        second_lap.words_at_accept - macro_check.ring_base <= boundary + RING_WORDS)
+      report_error("table aging: the candidates were not accepted past the lap boundaries");
+    expect_status(first_lap, ST_MATCH, "closed packet one lap boundary later");
+    expect_status(second_lap, ST_NOT_IN_BUFFER, "closed packet two lap boundaries later");
+
+    // open over two boundaries
+    packet = traffic.random_packet(AGING_OPEN_BYTES);
+    traffic.plant(packet, traffic.rule(1), 4 * AGING_OPEN_OFFSET + 2, 0);
+    traffic.plant(packet, traffic.rule(1), 4 * AGING_LAST_OFFSET + 3, 0);
+    traffic.schedule(packet);
+    offer(packet, 1, AGING_OPEN_OFFSET, traffic.ready_cycle(packet, traffic.rule(1).length, AGING_OPEN_OFFSET) + 2,
+          open_window);
+    open_at_accept = !packet.closed;
+    offer(packet, 1, AGING_LAST_OFFSET, packet.planned_cycle[packet.beats() - 1] + 2, closed_window);
+    wait_result(4000);
+    $display("table aging: open packet %0d found %0d words after its start, and again after its end",
+             packet.serial, open_window.words_at_accept - packet.start_word);
+    if (!open_at_accept)
+      report_error("open-packet aging case: the packet had closed when the candidate was accepted");
+    expect_status(open_window, ST_MATCH, "open packet across two lap boundaries");
+    expect_status(closed_window, ST_MATCH, "packet closed after three lap boundaries");
+  endtask
+
+  // A core reset empties a full table. The next packet is head-lost and the one after it is found.
+  task automatic table_reset();
+    sce_packet old_packets[$];
+    sce_packet packet;
+    sce_candidate found[$];
+    sce_candidate old_candidates[$];
+    sce_candidate head_lost;
+    sce_candidate after;
+    sce_candidate candidate;
+
+    // A tag of the old packets taken again after the reset would be found, so they are held.
+    read_release();
+    short_packets(release_packets, 8, old_packets);
+    foreach (old_packets[k])
+      traffic.phantom[old_packets[k].tag] = 1;
+    wait_sent(2000);
+    for (int k = release_packets - 8; k < release_packets; k++) begin
+      offer(old_packets[k], 1, 2, 0, candidate);
+      found.push_back(candidate);
+    end
+    offer(old_packets[0], 1, 0, 0, candidate);
+    wait_result(2000);
+    if (candidate.status == ST_NOT_IN_BUFFER)
+      report_error($sformatf("table reset: the oldest of %0d short packets is not found before the reset",
+                             release_packets));
+    foreach (found[k])
+      expect_status(found[k], ST_MATCH, "short packet before a core reset");
+    core_reset(16);
+
+    for (int k = release_packets - 8; k < release_packets; k++) begin
+      offer(old_packets[k], 1, 2, 0, candidate);
+      old_candidates.push_back(candidate);
+    end
+    offer(old_packets[0], 1, 0, 0, candidate);
+    old_candidates.push_back(candidate);
+    wait_result(2000);
+
+    packet = traffic.random_packet(128);
+    traffic.plant(packet, traffic.rule(1), 40, 0);
+    traffic.schedule(packet);
+    offer(packet, 1, 10, packet.planned_cycle[packet.beats() - 1] + 2, head_lost);
+    packet = traffic.random_packet(128);
+    traffic.plant(packet, traffic.rule(1), 41, 0);
+    traffic.schedule(packet);
+    offer(packet, 1, 10, packet.planned_cycle[packet.beats() - 1] + 2, after);
+    offer(old_packets[release_packets - 1], 1, 2, 0, candidate);
+    old_candidates.push_back(candidate);
+    wait_result(2000);
+    foreach (old_packets[k])
+      traffic.phantom.delete(old_packets[k].tag);
+
+    $display("table reset: %0d candidates of packets before the reset, the head-lost packet %s, the next packet %s",
+             old_candidates.size(), head_lost.status < 0 ? "no result" : status_name(3'(head_lost.status)),
+             after.status < 0 ? "no result" : status_name(3'(after.status)));
+    foreach (old_candidates[k])
+      expect_status(old_candidates[k], ST_NOT_IN_BUFFER, "packet from before a core reset");
+    expect_status(head_lost, ST_NOT_IN_BUFFER, "head-lost packet after a core reset");
+    expect_status(after, ST_MATCH, "packet after the head-lost one");
+  endtask
+
+  // A tag goes to a new packet in the first cycle after the last result of its previous
+  // packet, whose entry is still in the table. The new packet must win every lookup.
+  task automatic tag_reuse();
+    sce_packet first = traffic.random_packet(200);
+    sce_packet second;
+    sce_candidate old_offset;
+    sce_candidate new_offset;
+    longint last_result;
+
+    traffic.plant(first, traffic.rule(2), 40, 0);
+    traffic.schedule(first);
+    wait_sent(400);
+    ready_mode = READY_LOW;
+    for (int k = 0; k < 6; k++)
+      traffic.aim_at(first, 2, k % 2 == 0 ? 10 : 12 + 4 * k, 0);
+    wait_sent(100);
+    wait_cycles(30);
+    ready_mode = READY_ALWAYS;
+    do begin
+      @(posedge clk);
+      #(drive_delay / 2.0);
+    end while (first.outstanding > 0);
+    last_result = last_delivery_cycle;
+
+    second = traffic.new_packet(200, first.tag);
+    traffic.plant(second, traffic.rule(2), 120, 0);
+    for (int k = 0; k < second.beats(); k++)
+      traffic.push_beat(second, k, cycle + k);
+    offer(second, 2, 10, cycle, old_offset);
+    offer(second, 2, 30, 0, new_offset);
+    wait_result(400);
+    $display("tag reuse: tag 0x%04h of packet %0d taken by packet %0d in cycle %0d, its last result in cycle %0d",
+             first.tag, first.serial, second.serial, second.beat_cycle[0], last_result);
+    if (second.beat_cycle[0] != last_result + 1 || old_offset.accept_cycle != second.beat_cycle[0])
+      report_error($sformatf("tag reuse: first beat in cycle %0d and its candidate in cycle %0d, expected cycle %0d",
+                             second.beat_cycle[0], old_offset.accept_cycle, last_result + 1));
+    expect_status(new_offset, ST_MATCH, "reused tag, rule in the new packet");
+    expect_status(old_offset, ST_CHECKSUM_DROP, "reused tag, rule only in the old packet");
+  endtask
+
+  // The table holds the last P packets. The packet with P - 1 newer ones is found and the
+  // one with P is not, unless the newest of them carries its tag. Filler packets of one
+  // beat keep the windows well inside the ring.
+  task automatic table_depth_case();
+    sce_packet oldest;
+    sce_packet newest;
+    sce_candidate kept;
+    sce_candidate evicted;
+    sce_candidate newest_hit;
+    sce_candidate newest_drop;
+
+    read_release();
+    oldest = traffic.random_packet(128);
+    traffic.phantom[oldest.tag] = 1;
+    traffic.plant(oldest, traffic.rule(2), 32, 0);
+    traffic.schedule(oldest);
+    for (int k = 0; k < release_packets - 1; k++)
+      traffic.schedule(traffic.random_packet(16));
+    offer(oldest, 2, 8, traffic.plan_cycle + 2, kept);
+    wait_result(2000);
+    traffic.schedule(traffic.random_packet(16));
+    offer(oldest, 2, 8, traffic.plan_cycle + 2, evicted);
+    wait_result(2000);
+    expect_status(kept, ST_MATCH, $sformatf("packet with %0d newer packets", release_packets - 1));
+    expect_status(evicted, ST_NOT_IN_BUFFER, $sformatf("packet with %0d newer packets", release_packets));
+    traffic.phantom.delete(oldest.tag);
+
+    oldest = traffic.random_packet(128);
+    traffic.phantom[oldest.tag] = 1;
+    traffic.plant(oldest, traffic.rule(2), 32, 0);
+    traffic.schedule(oldest);
+    for (int k = 0; k < release_packets - 1; k++)
+      traffic.schedule(traffic.random_packet(16));
+    offer(oldest, 2, 8, traffic.plan_cycle + 2, kept);
+    wait_result(2000);
+    traffic.phantom.delete(oldest.tag);
+    newest = traffic.new_packet(128, oldest.tag);
+    traffic.plant(newest, traffic.rule(2), 64, 0);
+    traffic.schedule(newest);
+    offer(newest, 2, 16, traffic.plan_cycle + 2, newest_hit);
+    offer(newest, 2, 8, 0, newest_drop);
+    wait_result(2000);
+    $display("packet table of %0d entries: the oldest packet %s, %s after a newer packet took its tag",
+             release_packets, evicted.status < 0 ? "no result" : status_name(3'(evicted.status)),
+             newest_drop.status < 0 ? "no result" : status_name(3'(newest_drop.status)));
+    expect_status(kept, ST_MATCH, $sformatf("packet with %0d newer packets", release_packets - 1));
+    expect_status(newest_hit, ST_MATCH, "newest packet with a reused tag, in the oldest packet's entry");
+    expect_status(newest_drop, ST_CHECKSUM_DROP, "reused tag, rule only in the oldest packet");
+  endtask
+
+  // A candidate that copied a closed entry keeps its own packet's length while it waits for a
+  // result slot, even after the entry's index has come round again and the packet there has closed.
+  task automatic reused_index_notice();
+    sce_rule_spec rule = traffic.rule(1);
+    int head_bytes = REUSE_SHORT_BYTES - 4 * REUSE_PAST_OFFSET;
+    sce_packet old_long;
+    sce_packet old_short;
+    sce_packet next;
+    sce_packet new_short;
+    sce_packet new_long;
+    sce_candidate fits_own;
+    sce_candidate past_own;
+    longint fits_age;
+    int waited = 0;
+
+    read_release();
+    drain(2000);
+
+    // Rule 1 ends the long packet exactly. In the short one it runs on into the next packet,
+    // so a copy that took the longer length of its reused index would match.
+    old_long = traffic.random_packet(SHORT_PACKET_BYTES);
+    traffic.plant(old_long, rule, 4 * REUSE_FIT_OFFSET, 0);
+    traffic.schedule(old_long);
+    old_short = traffic.random_packet(REUSE_SHORT_BYTES);
+    for (int k = 0; k < head_bytes; k++)
+      old_short.planned[4 * REUSE_PAST_OFFSET + k] = rule.bytes[k];
+    traffic.schedule(old_short);
+    wait_sent(400);
+
+    // Sixteen result slots and the output register take the first 17 candidates, so the
+    // two behind them wait in the filter with their copies.
+    ready_mode = READY_LOW;
+    for (int k = 0; k < RESULT_DEPTH + 1; k++)
+      traffic.aim_at(old_long, 1, REUSE_FIT_OFFSET, 0);
+    offer(old_long, 1, REUSE_FIT_OFFSET, 0, fits_own);
+    offer(old_short, 1, REUSE_PAST_OFFSET, 0, past_own);
+    while (past_own.packets_lookup < 0 && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (past_own.packets_lookup < 0)
+      report_error("reused index: the held candidates never read their descriptors");
+
+    // both indices reused, closed at other lengths
+    next = traffic.random_packet(SHORT_PACKET_BYTES);
+    for (int k = head_bytes; k < rule.length; k++)
+      next.planned[k - head_bytes] = rule.bytes[k];
+    traffic.schedule(next);
+    for (int k = 0; k < release_packets - 3; k++)
+      traffic.schedule(traffic.random_packet(SHORT_PACKET_BYTES));
+    new_short = traffic.random_packet(REUSE_SHORT_BYTES);
+    traffic.schedule(new_short);
+    new_long = traffic.random_packet(REUSE_LONG_BYTES);
+    traffic.schedule(new_long);
+    wait_sent(4000);
+    wait_cycles(8);
+    ready_mode = READY_ALWAYS;
+    wait_result(2000);
+
+    fits_age = fits_own.words_at_present - old_long.start_word - REUSE_FIT_OFFSET;
+    $display("reused index: packets %0d and %0d (%0d and %0d bytes) reused by packets %0d and %0d (%0d and %0d bytes), held candidates got %s and %s, %0d words behind",
+             old_long.serial, old_short.serial, SHORT_PACKET_BYTES, REUSE_SHORT_BYTES, new_short.serial,
+             new_long.serial, REUSE_SHORT_BYTES, REUSE_LONG_BYTES,
+             fits_own.status < 0 ? "no result" : status_name(3'(fits_own.status)),
+             past_own.status < 0 ? "no result" : status_name(3'(past_own.status)), fits_age);
+    if (new_short.seq - old_long.seq != release_packets || new_long.seq - old_short.seq != release_packets ||
+        fits_own.packets_lookup >= new_short.seq)
+      report_error("reused index: the entries were not reused while the candidates held their copies");
+    if (fits_age > WINDOW_LIMIT)
+      report_error($sformatf("reused index: window %0d words behind at its result, past the window check", fits_age));
+    expect_status(fits_own, ST_MATCH, "closed copy, index reused by a shorter packet");
+    expect_status(past_own, ST_NOT_IN_BUFFER, "closed copy, index reused by a longer packet");
+  endtask
+
   task automatic test_directed();
     sce_packet packet;
     sce_packet other;
@@ -2197,6 +2645,12 @@ module tb_kalemie_sce;
     traffic.aim_at(packet, 2, 15, other.planned_cycle[2]);
     traffic.aim_at(other, 2, 25, other.planned_cycle[other.beats() - 1] + 2);
     drain(2000);
+
+    tag_reuse();
+    table_depth_case();
+    reused_index_notice();
+    table_aging();
+    table_reset();
   endtask
 
   // bursts
@@ -2218,12 +2672,14 @@ module tb_kalemie_sce;
     return packet;
   endfunction
 
-  // 80-byte packet with one 64-byte rule in it
-  function automatic void table_payload();
-    sce_packet packet = traffic.random_packet(TABLE_PACKET_BYTES);
-    int offset = traffic.rng.below(4);
+  // packet with one 64-byte rule in it
+  function automatic void table_payload(int length);
+    sce_packet packet = traffic.random_packet(length);
+    int room = length - TABLE_RULE_BYTES;
+    int offset = traffic.rng.below(room / 4 + 1 < 4 ? room / 4 + 1 : 4);
     int rule = BURST_RULES + 1 + traffic.rng.below(2);
-    traffic.plant(packet, traffic.rule(rule), 4 * offset + traffic.rng.below(4), 0);
+    int alignment = traffic.rng.below(room - 4 * offset + 1 < 4 ? room - 4 * offset + 1 : 4);
+    traffic.plant(packet, traffic.rule(rule), 4 * offset + alignment, 0);
     table_rule[packet.serial] = rule;
     table_offset[packet.serial] = offset;
     traffic.schedule(packet);
@@ -2280,6 +2736,19 @@ module tb_kalemie_sce;
     report_error("no burst packet old enough for the oldest-window case");
   endfunction
 
+  // The closing result waits on the link until the ring has passed its window by a full lap.
+  task automatic hold_old_window_result();
+    longint oldest = old_window.packet.start_word + old_window.offset;
+    do begin
+      @(posedge clk);
+      #(drive_delay / 2.0);
+    end while (old_window.status < 0 && model.expected.size() > 0 && model.expected[0] != old_window);
+    ready_mode = READY_LOW;
+    while (model.words_written < oldest + RING_WORDS + OLD_WINDOW_MARGIN)
+      @(posedge clk);
+    ready_mode = READY_ALWAYS;
+  endtask
+
   // With res_ready low from an idle block, cand_ready stays low after a fixed count.
   task automatic stall_round(int phase, output int accepted);
     sce_packet packet = burst_payload();
@@ -2301,16 +2770,18 @@ module tb_kalemie_sce;
     drain(5000);
   endtask
 
-  // A full queue of 64-byte rules in 80-byte packets waits long enough for 64 newer packets.
-  task automatic table_case();
-    int lost_before = model.status_count[ST_NOT_IN_BUFFER];
+  // A full queue of 64-byte rules waits about 544 cycles, in which 64 or more short packets start.
+  task automatic table_case(int length, output int candidates, output int results, output int lost);
+    int nib_before = model.status_count[ST_NOT_IN_BUFFER];
+    int lost_before = model.table_lost;
     int checked_before = model.checked;
+    int serial_before = model.next_serial;
     int waited = 0;
     bit payload_on = 1;
     fork
       while (payload_on) begin
         if (traffic.plan_cycle < cycle + 150)
-          table_payload();
+          table_payload(length);
         else
           @(posedge clk);
       end
@@ -2335,8 +2806,14 @@ module tb_kalemie_sce;
       end
     join
     drain(5000);
-    $display("packet-table case: %0d candidates of 64-byte rules in %0d-byte packets, %0d found no packet",
-             model.checked - checked_before, TABLE_PACKET_BYTES, model.status_count[ST_NOT_IN_BUFFER] - lost_before);
+    candidates = model.next_serial - serial_before;
+    results = model.checked - checked_before;
+    lost = model.table_lost - lost_before;
+    $display("packet-table case: %0d-byte packets, %0d candidates of 64-byte rules, %0d results, %0d lost from the table, %0d NOT_IN_BUFFER",
+             length, candidates, results, lost, model.status_count[ST_NOT_IN_BUFFER] - nib_before);
+    if (results != candidates)
+      report_error($sformatf("packet-table case in %0d-byte packets: %0d results for %0d candidates", length, results,
+                             candidates));
   endtask
 
   task automatic test_burst();
@@ -2349,6 +2826,9 @@ module tb_kalemie_sce;
     longint drain_cycles = 0;
     longint drain_reads = 0;
     int burst_total = 0;
+    int lost_by_length[3];
+    int table_lost_total = 0;
+    int table_candidates = 0;
     int matched_before;
     int checked_before;
     bit payload_on = 1;
@@ -2377,7 +2857,20 @@ module tb_kalemie_sce;
     if (stall_most != stall_fewest)
       report_error($sformatf("a stall from an idle block took %0d to %0d candidates", stall_fewest, stall_most));
 
-    table_case();
+    // full queue of 64-byte rules at each packet length
+    read_release();
+    foreach (TABLE_LENGTHS[k]) begin
+      int candidates;
+      int results;
+      table_case(TABLE_LENGTHS[k], candidates, results, lost_by_length[k]);
+      table_candidates += candidates;
+      table_lost_total += lost_by_length[k];
+    end
+
+    // Packets of 49 bytes or more leave a table of 128 entries only after the ring has passed them.
+    if (release_packets >= PACKETS_3_1 && table_lost_total > 0)
+      report_error($sformatf("%0d of %0d candidates lost from a table of %0d entries in packets of 64 bytes or more",
+                             table_lost_total, table_candidates, release_packets));
 
     // bursts at line rate
     longest_latency = 0;
@@ -2468,6 +2961,7 @@ module tb_kalemie_sce;
                 accept_age = old_window.words_at_accept - old_window.packet.start_word - old_window.offset;
                 queue_read_words(old_window, wait_words);
                 read_age = model.words_written - old_window.packet.start_word - old_window.offset;
+                hold_old_window_result();
               end
             end
             // head departures, seen as queue macro reads
@@ -2490,19 +2984,27 @@ module tb_kalemie_sce;
     join
     drain(5000);
 
-    $display("oldest window: %0d words behind at acceptance, %0d at its queue read, %0d at its result, status %s",
-             accept_age, read_age, old_window_result_age,
-             old_window_status < 0 ? "none" : status_name(3'(old_window_status)));
+    $display("oldest window: %0d words behind at acceptance, %0d at its queue read, %0d when its result was offered, %0d at its result, status %s",
+             accept_age, read_age,
+             old_window != null && old_window.presented ?
+               old_window.words_at_present - old_window.packet.start_word - old_window.offset : longint'(-1),
+             old_window_result_age, old_window_status < 0 ? "none" : status_name(3'(old_window_status)));
     $display("FIGURE stall_candidates %0d", stall_fewest);
     $display("FIGURE burst_candidates %0d", fewest);
     $display("FIGURE burst_drain_cycles %0.2f", drain_reads > 0 ? real'(drain_cycles) / real'(drain_reads) : 0.0);
     $display("FIGURE burst_latency_cycles %0d", longest_latency);
+    foreach (TABLE_LENGTHS[k])
+      $display("FIGURE table_lost_candidates_%0db %0d", TABLE_LENGTHS[k], lost_by_length[k]);
+    $display("FIGURE table_lost_candidates %0d", model.table_lost);
     if (old_window == null)
       report_error("the oldest-window candidate was never accepted");
     else if (accept_age < OLD_WINDOW_YOUNGEST || accept_age > OLD_WINDOW_OLDEST ||
              read_age <= WINDOW_LIMIT + OLD_WINDOW_MARGIN)
       report_error($sformatf("oldest-window candidate %0d words behind at acceptance and %0d at its queue read", accept_age,
                              read_age));
+    if (old_window != null && old_window_result_age < RING_WORDS + OLD_WINDOW_MARGIN)
+      report_error($sformatf("oldest-window result taken %0d words behind its window, short of a lap and %0d words",
+                             old_window_result_age, OLD_WINDOW_MARGIN));
     if (old_window_status != int'(ST_NOT_IN_BUFFER))
       report_error($sformatf("oldest-window candidate got %s, expected NOT_IN_BUFFER",
                              old_window_status < 0 ? "no result" : status_name(3'(old_window_status))));
@@ -2561,6 +3063,7 @@ module tb_kalemie_sce;
 
     drain(20000);
     wait_cycles(50);
+    check_table_losses();
     check_counters();
     macro_check.finish();
     collect_macro_failures();
