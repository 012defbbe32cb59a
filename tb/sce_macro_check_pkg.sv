// Macro pin checks of the Kalemie-SCE testbench
package sce_macro_check_pkg;

  import kalemie_pkg::*;
  import sce_model_pkg::*;

  localparam int SRAMS = 13;

  // pins of every macro at the last clock edge, in BIST_FAIL numbering
  logic        sram_ce[SRAMS];
  logic        sram_we[SRAMS];
  logic [7:0]  sram_addr[SRAMS];
  logic [33:0] sram_wdata[SRAMS];
  logic        queue_wen;
  logic [4:0]  queue_waddr;
  logic [45:0] queue_wdata;
  logic        queue_ren;
  logic [4:0]  queue_raddr;

  // the instance from its path, which synthesis keeps in the netlists
  function automatic int find(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return k + part.len();
    return -1;
  endfunction

  function automatic int macro_index(string path);
    int at;
    at = find(path, "u_payload_bank[");
    if (at >= 0)
      return path.getc(at) - "0";
    at = find(path, "u_rule_content[");
    if (at >= 0)
      return M_CONTENT + path.getc(at) - "0";
    if (find(path, "u_rule_desc") >= 0)
      return M_DESC;
    if (find(path, "u_cand_queue") >= 0)
      return M_QUEUE;
    return -1;
  endfunction

  // macro of each model instance, found once
  int sram_slot[SRAMS];
  int queue_slot = -1;
  int slots_mapped = -1;

  function automatic void map_slots();
    int index;
    if (slots_mapped == fakeram7_256x34_pins::count + fakeregfile_32x46_pins::count)
      return;
    foreach (sram_slot[k])
      sram_slot[k] = -1;
    for (int slot = 0; slot < fakeram7_256x34_pins::count; slot++) begin
      index = macro_index(fakeram7_256x34_pins::path[slot]);
      if (index >= 0 && index < SRAMS)
        sram_slot[index] = slot;
    end
    queue_slot = -1;
    for (int slot = 0; slot < fakeregfile_32x46_pins::count; slot++)
      if (macro_index(fakeregfile_32x46_pins::path[slot]) == M_QUEUE)
        queue_slot = slot;
    slots_mapped = fakeram7_256x34_pins::count + fakeregfile_32x46_pins::count;
  endfunction

  // Returns the macros that have no model instance to read.
  function automatic bit [MACROS-1:0] read_pins();
    bit [MACROS-1:0] missing = '0;
    map_slots();
    for (int index = 0; index < SRAMS; index++) begin
      int slot = sram_slot[index];
      if (slot < 0) begin
        missing[index] = 1;
        continue;
      end
      sram_ce[index] = fakeram7_256x34_pins::ce[slot];
      sram_we[index] = fakeram7_256x34_pins::we[slot];
      sram_addr[index] = fakeram7_256x34_pins::addr[slot];
      sram_wdata[index] = fakeram7_256x34_pins::wd[slot];
    end
    if (queue_slot < 0) begin
      missing[M_QUEUE] = 1;
    end else begin
      queue_wen = fakeregfile_32x46_pins::wen[queue_slot];
      queue_waddr = fakeregfile_32x46_pins::waddr[queue_slot];
      queue_wdata = fakeregfile_32x46_pins::wdata[queue_slot];
      queue_ren = fakeregfile_32x46_pins::ren[queue_slot];
      queue_raddr = fakeregfile_32x46_pins::raddr[queue_slot];
    end
    return missing;
  endfunction

  // what the checker does with one clock edge
  localparam int EDGE_SKIP = 0;
  localparam int EDGE_QUIET = 1;
  localparam int EDGE_CHECK = 2;

  // latencies from a transfer to its macro write, in clock edges
  localparam int BEAT_WRITE_EDGES = 2;
  localparam int QUEUE_WRITE_EDGES = 1;

  // March C- on one address: w0, (r0, w1), (r1, w0), (r0, w1), (r1, w0), r0
  localparam int MARCH_OPS = 10;
  localparam bit [MARCH_OPS-1:0] MARCH_WRITES = 10'b01_0101_0101;

  class tracked_candidate;
    sce_candidate candidate;
    bit   descriptor_read;
    bit   queue_written;
    bit   queue_read;
    bit   reads_payload;
    longint ring_first;
    bit [31:0] word_taken;
    bit [31:0] word_seen;
    bit   row_taken[int];
    bit   row_seen[int];
  endclass

  class beat_write;
    longint edge_number;
    int     half;
    int     row;
    bit [127:0] data;
  endclass

  class queue_write;
    longint edge_number;
    bit [42:0] entry;
    tracked_candidate owner;
  endclass

  class queue_entry;
    int address;
    tracked_candidate owner;
  endclass

  class register_access;
    int   macro;
    int   address;
    bit   write;
    bit [31:0] data;
    int   allowed;
    int   made;
    bit   loose;
  endclass

  class sce_macro_check;
    string failures[$];

    tracked_candidate candidates[$];
    beat_write beat_writes[$];
    queue_write queue_writes[$];
    queue_entry queue_entries[$];
    register_access accesses[$];

    longint ring_beats;
    longint ring_base;

    int march_count[256];
    bit [MARCH_OPS-1:0] march_pattern[256];
    int queue_count[32];
    bit [MARCH_OPS-1:0] queue_pattern[32];
    int march_ops;

    // totals for the summary
    longint bank_reads;
    longint bank_writes;
    longint content_reads;
    longint descriptor_reads;
    longint queue_pushes;
    longint queue_bypasses;
    longint register_accesses;
    int bist_runs;

    function new();
      ring_beats = 0;
      ring_base = 0;
      bank_reads = 0;
      bank_writes = 0;
      content_reads = 0;
      descriptor_reads = 0;
      queue_pushes = 0;
      queue_bypasses = 0;
      register_accesses = 0;
      bist_runs = 0;
      clear_march();
    endfunction

    function void fail(string text);
      failures.push_back(text);
    endfunction

    function void check_models();
      bit [MACROS-1:0] missing = read_pins();
      if (missing != 0)
        fail($sformatf("no macro model reports the pins of macros 0x%04h", missing));
    endfunction

    // stimulus side

    function void accept_beat(longint cycle, bit [127:0] data, bit [15:0] keep);
      beat_write write = new();
      write.edge_number = cycle + BEAT_WRITE_EDGES;
      write.half = int'(ring_beats % 2);
      write.row = int'((ring_beats / 2) % BANK_ROWS);
      for (int k = 0; k < 16; k++)
        write.data[8*k +: 8] = keep[k] ? data[8*k +: 8] : 8'd0;
      beat_writes.push_back(write);
      ring_beats++;
    endfunction

    // A candidate can read payload and content only if its packet can be
    // found. Its rule may still change, so the views are looked at later.
    function bit packet_reachable(sce_candidate candidate);
      sce_packet packet = candidate.packet;
      if (packet == null || !candidate.started_at_accept)
        return 0;
      if (packet.epoch != candidate.epoch || packet.head_lost)
        return 0;
      return candidate.queue_parity != PARITY_BAD;
    endfunction

    function void accept_candidate(longint cycle, sce_candidate candidate, bit [36:0] fields);
      tracked_candidate item = new();
      queue_write write = new();
      item.candidate = candidate;
      item.reads_payload = packet_reachable(candidate);
      if (item.reads_payload)
        item.ring_first = candidate.packet.start_word - ring_base + candidate.offset;
      candidates.push_back(item);
      write.edge_number = cycle + QUEUE_WRITE_EDGES;
      write.entry = {6'd0, fields};
      write.owner = item;
      queue_writes.push_back(write);
    endfunction

    // words and rows of one rule version
    function bit view_usable(sce_rule_view view);
      return !desc_invalid(view.desc) && !view.desc_bad;
    endfunction

    function int full_window(sce_rule_view view);
      return (view.length() + 2) / 4 + 1;
    endfunction

    // Words at or past the end of a closed packet are never read.
    function int window_words(tracked_candidate item, sce_rule_view view);
      sce_packet packet = item.candidate.packet;
      int words = full_window(view);
      if (packet.closed && item.candidate.offset + words > (packet.length + 3) / 4)
        words = (packet.length + 3) / 4 - item.candidate.offset;
      return words;
    endfunction

    function int most_words(tracked_candidate item);
      int most = 0;
      foreach (item.candidate.views[v])
        if (view_usable(item.candidate.views[v]) && full_window(item.candidate.views[v]) > most)
          most = full_window(item.candidate.views[v]);
      return most;
    endfunction

    function bit uses_row(tracked_candidate item, int row);
      foreach (item.candidate.views[v]) begin
        sce_rule_view view = item.candidate.views[v];
        int first = view.desc[7:0];
        if (view_usable(view) && row >= first && row < first + (view.length() + 15) / 16)
          return 1;
      end
      return 0;
    endfunction

    function tracked_candidate tracked_of(sce_candidate candidate);
      foreach (candidates[k])
        if (candidates[k].candidate == candidate)
          return candidates[k];
      return null;
    endfunction

    // A candidate that reached the comparator has read its whole window and
    // every content row of its rule before its result.
    function void deliver(sce_candidate candidate, bit [2:0] status);
      tracked_candidate item;
      if (candidate == null)
        return;
      item = tracked_of(candidate);
      if (item == null)
        return;
      if (!item.descriptor_read)
        fail($sformatf("result delivered for %s, which never read descriptor %0d", candidate.describe(),
                       candidate.rule));
      if (item.queue_written && !item.queue_read)
        fail($sformatf("result delivered for %s while its queue entry was never read", candidate.describe()));
      if (status == ST_MATCH || status == ST_NO_MATCH || status == ST_CHECKSUM_DROP) begin
        bit complete = 0;
        if (!item.reads_payload)
          fail($sformatf("%s ended in the comparator although it cannot reach the gather", candidate.describe()));
        foreach (candidate.views[v]) begin
          sce_rule_view view = candidate.views[v];
          bit all = view_usable(view);
          int first = view.desc[7:0];
          for (int word = 0; all && word < window_words(item, view); word++)
            all = item.word_seen[word];
          for (int row = first; all && row < first + (view.length() + 15) / 16; row++)
            all = item.row_seen.exists(row);
          complete |= all;
        end
        if (item.reads_payload && !complete)
          fail($sformatf("%s got %s without reading its whole window and rule (words seen 0x%08h)",
                         candidate.describe(), status_name(status), item.word_seen));
      end
      foreach (candidates[k])
        if (candidates[k] == item) begin
          candidates.delete(k);
          break;
        end
    endfunction

    // The core reset drops every access in flight, and the ring starts again at word 0.
    function void core_reset(longint words_written);
      candidates.delete();
      beat_writes.delete();
      queue_writes.delete();
      queue_entries.delete();
      foreach (accesses[k]) begin
        accesses[k].loose = 1;
        accesses[k].allowed = 2;
      end
      ring_beats = 0;
      ring_base = words_written;
      clear_march();
    endfunction

    // register side

    function register_access register_begin(bit write, logic [11:0] address, logic [31:0] data);
      register_access access;
      if (address >= A_DESC_BASE && address < A_DESC_BASE + 12'd256) begin
        access = new();
        access.macro = M_DESC;
        access.address = int'(address - A_DESC_BASE);
      end else if (address >= A_CONTENT_BASE && address < A_CONTENT_BASE + 12'd1024) begin
        access = new();
        access.macro = M_CONTENT + int'(address[1:0]);
        access.address = int'(address[9:2]);
      end else begin
        return null;
      end
      access.write = write;
      access.data = data;
      access.allowed = 1;
      access.made = 0;
      access.loose = 0;
      accesses.push_back(access);
      return access;
    endfunction

    // An access cut by a reset may be made once, twice or not at all. It stays
    // allowed until the next access completes, which the crossing orders after it.
    function void register_end(register_access access, bit completed, bit interrupted);
      if (access == null)
        return;
      if (completed && !interrupted && !access.loose) begin
        if (access.made == 0)
          fail($sformatf("register %s of macro %0d address %0d acknowledged without its macro access",
                         access.write ? "write" : "read", access.macro, access.address));
        accesses.delete();
        return;
      end
      access.loose = 1;
      access.allowed = 2;
    endfunction

    function bit take_register(int macro, int address, bit write, bit [31:0] data);
      foreach (accesses[k]) begin
        register_access access = accesses[k];
        if (access.macro == macro && access.address == address && access.write == write &&
            (!write || access.data == data) && access.made < access.allowed) begin
          access.made++;
          register_accesses++;
          return 1;
        end
      end
      return 0;
    endfunction

    // pin side

    function void clear_march();
      for (int address = 0; address < 256; address++) begin
        march_count[address] = 0;
        march_pattern[address] = '0;
      end
      for (int address = 0; address < 32; address++) begin
        queue_count[address] = 0;
        queue_pattern[address] = '0;
      end
      march_ops = 0;
    endfunction

    // All 13 SRAMs on one address with one direction is a March C- operation.
    function bit march_edge();
      int address = sram_addr[0];
      bit write = sram_we[0];
      for (int index = 0; index < SRAMS; index++)
        if (sram_ce[index] !== 1'b1 || sram_we[index] !== write || sram_addr[index] !== sram_addr[0])
          return 0;
      if (march_count[address] < MARCH_OPS)
        march_pattern[address][march_count[address]] = write;
      march_count[address]++;
      march_ops++;
      if (address < 32) begin
        if (queue_wen !== write || queue_ren !== !write || (write ? queue_waddr : queue_raddr) !== 5'(address))
          fail($sformatf("queue macro not in step with March C- at address %0d (wen %b ren %b)", address, queue_wen,
                         queue_ren));
        if (queue_count[address] < MARCH_OPS)
          queue_pattern[address][queue_count[address]] = write;
        queue_count[address]++;
      end else if (queue_wen !== 1'b0 || queue_ren !== 1'b0) begin
        fail($sformatf("queue macro enabled during March C- at SRAM address %0d", address));
      end
      return 1;
    endfunction

    function void bist_end();
      int wrong = 0;
      for (int address = 0; address < 256; address++)
        if (march_count[address] != MARCH_OPS || march_pattern[address] != MARCH_WRITES)
          wrong++;
      for (int address = 0; address < 32; address++)
        if (queue_count[address] != MARCH_OPS || queue_pattern[address] != MARCH_WRITES)
          wrong++;
      if (wrong > 0)
        fail($sformatf("BIST made %0d March C- operations, and %0d addresses missed the sequence", march_ops, wrong));
      bist_runs++;
      clear_march();
    endfunction

    function void check_quiet(longint cycle);
      for (int index = 0; index < SRAMS; index++)
        if (sram_ce[index] !== 1'b0)
          fail($sformatf("macro %0d enabled (ce %b) during a core reset", index, sram_ce[index]));
      if (queue_wen !== 1'b0 || queue_ren !== 1'b0)
        fail($sformatf("queue macro enabled (wen %b ren %b) during a core reset", queue_wen, queue_ren));
      while (beat_writes.size() > 0 && beat_writes[0].edge_number <= cycle)
        void'(beat_writes.pop_front());
      while (queue_writes.size() > 0 && queue_writes[0].edge_number <= cycle)
        void'(queue_writes.pop_front());
    endfunction

    function void payload_read(int bank, int row);
      int position = row * BANKS + bank;
      bit taken = 0;
      bank_reads++;
      foreach (candidates[k]) begin
        tracked_candidate item = candidates[k];
        int word;
        if (!item.reads_payload)
          continue;
        word = int'((longint'(position) - item.ring_first) % RING_WORDS);
        if (word < 0)
          word += RING_WORDS;
        if (word >= most_words(item))
          continue;
        item.word_seen[word] = 1;
        if (!taken && !item.word_taken[word]) begin
          item.word_taken[word] = 1;
          taken = 1;
        end
      end
      if (!taken)
        fail($sformatf("payload bank %0d read at row %0d, a word that no candidate in flight still needs", bank, row));
    endfunction

    function void content_read(int row);
      bit taken = 0;
      content_reads++;
      foreach (candidates[k]) begin
        tracked_candidate item = candidates[k];
        if (!item.reads_payload || !uses_row(item, row))
          continue;
        item.row_seen[row] = 1;
        if (!taken && !item.row_taken.exists(row)) begin
          item.row_taken[row] = 1;
          taken = 1;
        end
      end
      if (!taken)
        fail($sformatf("content row %0d read by the pipeline, but no candidate in flight still needs it", row));
    endfunction

    // Candidates read their descriptors in acceptance order.
    function void descriptor_read(int rule);
      descriptor_reads++;
      foreach (candidates[k])
        if (!candidates[k].descriptor_read) begin
          if (candidates[k].candidate.rule == rule) begin
            candidates[k].descriptor_read = 1;
            return;
          end
          break;
        end
      if (take_register(M_DESC, rule, 0, 0))
        return;
      fail($sformatf("descriptor %0d read, but neither the next candidate nor a register read needs it", rule));
    endfunction

    function void check_banks(longint cycle);
      beat_write write = null;
      while (beat_writes.size() > 0 && beat_writes[0].edge_number < cycle) begin
        fail($sformatf("beat for banks %0d-%0d row %0d was not written at its edge",
                       4 * beat_writes[0].half, 4 * beat_writes[0].half + 3, beat_writes[0].row));
        void'(beat_writes.pop_front());
      end
      if (beat_writes.size() > 0 && beat_writes[0].edge_number == cycle)
        write = beat_writes.pop_front();

      for (int bank = 0; bank < BANKS; bank++) begin
        bit writes_here = write != null && bank / 4 == write.half;
        if ($isunknown({sram_ce[bank], sram_we[bank]})) begin
          fail($sformatf("payload bank %0d enable unknown (ce %b we %b)", bank, sram_ce[bank], sram_we[bank]));
          continue;
        end
        if (writes_here) begin
          bit [31:0] word = write.data[32 * (bank % 4) +: 32];
          if (sram_ce[bank] !== 1'b1 || sram_we[bank] !== 1'b1 || sram_addr[bank] !== 8'(write.row) ||
              sram_wdata[bank][31:0] !== word)
            fail($sformatf("payload bank %0d: beat write to row %0d data 0x%08h expected, pins ce %b we %b row %0d data 0x%08h",
                           bank, write.row, word, sram_ce[bank], sram_we[bank], sram_addr[bank],
                           sram_wdata[bank][31:0]));
          else
            bank_writes++;
          continue;
        end
        if (sram_we[bank] === 1'b1) begin
          fail($sformatf("payload bank %0d written at row %0d with no beat to write", bank, sram_addr[bank]));
          continue;
        end
        if (sram_ce[bank] === 1'b1)
          payload_read(bank, int'(sram_addr[bank]));
      end
    endfunction

    function void check_rule_macros();
      int enabled = 0;
      int single = -1;

      // descriptor
      if ($isunknown({sram_ce[M_DESC], sram_we[M_DESC]})) begin
        fail($sformatf("descriptor macro enable unknown (ce %b we %b)", sram_ce[M_DESC], sram_we[M_DESC]));
      end else if (sram_ce[M_DESC]) begin
        if (sram_we[M_DESC]) begin
          if (!take_register(M_DESC, int'(sram_addr[M_DESC]), 1, sram_wdata[M_DESC][31:0]))
            fail($sformatf("descriptor %0d written with 0x%08h, which no register write asked for", sram_addr[M_DESC],
                           sram_wdata[M_DESC][31:0]));
        end else begin
          descriptor_read(int'(sram_addr[M_DESC]));
        end
      end

      // content: the pipeline reads a row of all four, a register access one word
      for (int macro = 0; macro < 4; macro++) begin
        if ($isunknown({sram_ce[M_CONTENT + macro], sram_we[M_CONTENT + macro]}))
          fail($sformatf("content macro %0d enable unknown", macro));
        else if (sram_ce[M_CONTENT + macro]) begin
          enabled++;
          single = macro;
        end
      end
      if (enabled == 4) begin
        bit same = 1;
        for (int macro = 1; macro < 4; macro++)
          same &= sram_addr[M_CONTENT + macro] === sram_addr[M_CONTENT] && sram_we[M_CONTENT + macro] === 1'b0;
        if (!same || sram_we[M_CONTENT] !== 1'b0)
          fail("content macros enabled together but not as one row read");
        else
          content_read(int'(sram_addr[M_CONTENT]));
      end else if (enabled == 1) begin
        int index = M_CONTENT + single;
        bit write = sram_we[index];
        if (!take_register(index, int'(sram_addr[index]), write, sram_wdata[index][31:0]))
          fail($sformatf("content macro %0d %s at row %0d, which no register access asked for", single,
                         write ? "written" : "read", sram_addr[index]));
      end else if (enabled != 0) begin
        fail($sformatf("%0d of the 4 content macros enabled in one cycle", enabled));
      end
    endfunction

    // A candidate goes to the queue macro unless no entry waits there.
    function void check_queue(longint cycle);
      queue_write write = null;
      bit was_empty = queue_entries.size() == 0;

      if ($isunknown({queue_wen, queue_ren})) begin
        fail($sformatf("queue macro enable unknown (wen %b ren %b)", queue_wen, queue_ren));
        return;
      end
      while (queue_writes.size() > 0 && queue_writes[0].edge_number < cycle)
        void'(queue_writes.pop_front());
      if (queue_writes.size() > 0 && queue_writes[0].edge_number == cycle)
        write = queue_writes.pop_front();

      if (queue_ren) begin
        if (queue_entries.size() == 0) begin
          fail($sformatf("queue macro read at entry %0d with no entry waiting", queue_raddr));
        end else if (int'(queue_raddr) != queue_entries[0].address) begin
          fail($sformatf("queue macro read at entry %0d, but the oldest waits at %0d", queue_raddr,
                         queue_entries[0].address));
        end else begin
          queue_entries[0].owner.queue_read = 1;
          void'(queue_entries.pop_front());
        end
      end

      if (queue_wen) begin
        if (write == null) begin
          fail($sformatf("queue macro written at entry %0d with no candidate accepted", queue_waddr));
        end else if (queue_wdata[42:0] !== write.entry) begin
          fail($sformatf("queue macro entry %0d written with 0x%011h, expected 0x%011h", queue_waddr,
                         queue_wdata[42:0], write.entry));
        end else begin
          queue_entry entry = new();
          foreach (queue_entries[k])
            if (queue_entries[k].address == int'(queue_waddr))
              fail($sformatf("queue macro entry %0d written again before it was read", queue_waddr));
          entry.address = queue_waddr;
          entry.owner = write.owner;
          write.owner.queue_written = 1;
          queue_entries.push_back(entry);
          queue_pushes++;
        end
      end else if (write != null) begin
        if (!was_empty)
          fail($sformatf("%s bypassed the queue macro while %0d entries waited there",
                         write.owner.candidate.describe(), queue_entries.size()));
        queue_bypasses++;
      end
    endfunction

    function void clock_edge(longint cycle, int mode, bit bist_window);
      if (mode == EDGE_SKIP)
        return;
      void'(read_pins());
      if (mode == EDGE_QUIET) begin
        check_quiet(cycle);
        return;
      end
      if (bist_window && march_edge())
        return;
      check_banks(cycle);
      check_rule_macros();
      check_queue(cycle);
    endfunction

    // nothing may be owed at the end
    function void finish();
      if (beat_writes.size() > 0)
        fail($sformatf("%0d beats never written", beat_writes.size()));
      if (queue_entries.size() > 0)
        fail($sformatf("%0d queue macro entries never read", queue_entries.size()));
      foreach (accesses[k])
        if (!accesses[k].loose && accesses[k].made == 0)
          fail($sformatf("register access to macro %0d address %0d never made", accesses[k].macro,
                         accesses[k].address));
    endfunction

    function string summary();
      return $sformatf("%0d bank writes, %0d bank reads, %0d descriptor reads, %0d content row reads, %0d queue entries and %0d bypasses, %0d register accesses, %0d BIST runs",
                       bank_writes, bank_reads, descriptor_reads, content_reads, queue_pushes, queue_bypasses,
                       register_accesses, bist_runs);
    endfunction
  endclass

endpackage
