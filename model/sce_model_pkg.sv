// Reference model of Kalemie-SCE
package sce_model_pkg;

  import kalemie_pkg::*;

  typedef bit [7:0] byte_t;

  // parity state of a stored word
  localparam byte_t PARITY_GOOD = 0;
  localparam byte_t PARITY_BAD = 1;
  localparam byte_t PARITY_UNKNOWN = 2;

  // Where the block may or may not have seen an overwrite, the model allows both outcomes. A window
  // at least GUARD_WORDS from being overwritten when its result appears must give the true result.
  localparam longint GUARD_WORDS = 128;
  localparam longint SLACK_WORDS = 16;
  localparam longint EVICT_SLACK = 2;
  localparam int SLOT_SLACK = 2;

  // outcome sets, bit a for a match at alignment a and bit 3+s for status s
  localparam int OUTCOMES = 9;
  localparam int ALL_OUTCOMES = (1 << OUTCOMES) - 1;

  function automatic int outcome_bit(bit [2:0] status, bit [1:0] alignment);
    if (status == ST_MATCH)
      return 1 << alignment;
    return 1 << (3 + status);
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_MATCH: return "MATCH";
      ST_NO_MATCH: return "NO_MATCH";
      ST_CHECKSUM_DROP: return "CHECKSUM_DROP";
      ST_NOT_IN_BUFFER: return "NOT_IN_BUFFER";
      ST_INVALID_RULE: return "INVALID_RULE";
      ST_PARITY_ERROR: return "PARITY_ERROR";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string outcome_names(int mask);
    string text = "";
    for (int index = 0; index < OUTCOMES; index++) begin
      if (mask[index]) begin
        if (text != "")
          text = {text, "|"};
        if (index < 4)
          text = {text, $sformatf("MATCH@%0d", index)};
        else
          text = {text, status_name(3'(index - 3))};
      end
    end
    if (text == "")
      text = "none (result cannot be ready yet)";
    return text;
  endfunction

  // rolling checksum of 16 bytes
  function automatic bit [15:0] checksum_of(bit [127:0] window);
    bit [7:0] sum_a = 0;
    bit [7:0] sum_b = 0;
    for (int i = 0; i < 16; i++) begin
      sum_a += window[8*i +: 8];
      sum_b += 8'(16 - i) * window[8*i +: 8];
    end
    return {sum_b, sum_a};
  endfunction

  // register map
  function automatic logic [11:0] desc_address(int rule);
    return A_DESC_BASE + 12'(rule);
  endfunction

  function automatic logic [11:0] content_address(int row, int macro);
    return A_CONTENT_BASE + 12'(row * 4 + macro);
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return A_CNT_BASE + 12'(index);
  endfunction

  function automatic bit [31:0] make_desc(int row, int length, bit [15:0] checksum);
    return {checksum, 8'(length), 8'(row)};
  endfunction

  function automatic bit [63:0] make_candidate(bit [15:0] tag, bit [7:0] rule, int offset);
    return {27'd0, 13'(offset), rule, tag};
  endfunction

  function automatic bit desc_invalid(bit [31:0] desc);
    int length = desc[15:8];
    int row = desc[7:0];
    return length < RULE_MIN_BYTES || length > RULE_MAX_BYTES || row + (length + 15) / 16 > CONTENT_ROWS;
  endfunction

  // counter indices
  localparam int CNT_PACKETS = 0;
  localparam int CNT_CANDIDATES = 1;
  localparam int CNT_RESULTS = 2;

  class sce_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // one version of a rule
  class sce_rule_view;
    bit [31:0] desc;
    bit desc_bad;
    byte_t content[64];
    bit content_bad;

    function int length();
      return desc[15:8];
    endfunction
  endclass

  // rules as software wrote them
  class sce_rule_table;
    bit [31:0] desc[256];
    bit desc_bad[256];
    byte_t content[256][16];
    bit content_bad[256][4];

    function new();
      erase();
    endfunction

    // March C- leaves every word zero with good parity
    function void erase();
      for (int rule = 0; rule < 256; rule++) begin
        desc[rule] = 0;
        desc_bad[rule] = 0;
      end
      for (int row = 0; row < CONTENT_ROWS; row++) begin
        for (int k = 0; k < 16; k++)
          content[row][k] = 0;
        for (int macro = 0; macro < 4; macro++)
          content_bad[row][macro] = 0;
      end
    endfunction

    function void write_desc(int rule, bit [31:0] value, bit inject);
      desc[rule] = value;
      desc_bad[rule] = inject;
    endfunction

    function void write_content(int row, int macro, bit [31:0] value, bit inject);
      for (int k = 0; k < 4; k++)
        content[row][4*macro + k] = value[8*k +: 8];
      content_bad[row][macro] = inject;
    endfunction

    function bit [31:0] content_word(int row, int macro);
      bit [31:0] value;
      for (int k = 0; k < 4; k++)
        value[8*k +: 8] = content[row][4*macro + k];
      return value;
    endfunction

    function sce_rule_view view_of(bit [31:0] value, bit bad);
      sce_rule_view view = new();
      int row = value[7:0];
      int length = value[15:8];
      view.desc = value;
      view.desc_bad = bad;
      view.content_bad = 0;
      for (int j = 0; j < 64; j++)
        view.content[j] = (row + j / 16 < CONTENT_ROWS) ? content[row + j / 16][j % 16] : 8'd0;
      if (!desc_invalid(value)) begin
        for (int r = row; r < row + (length + 15) / 16; r++)
          for (int macro = 0; macro < 4; macro++)
            if (content_bad[r][macro])
              view.content_bad = 1;
      end
      return view;
    endfunction

    function sce_rule_view view(int rule);
      return view_of(desc[rule], desc_bad[rule]);
    endfunction
  endclass

  // packet as sent and received
  class sce_packet;
    int serial;
    bit [15:0] tag;
    int planned_length;
    byte_t planned[$];
    longint planned_cycle[$];
    longint planned_word;

    bit started;
    bit closed;
    bit split;
    bit head_lost;
    int epoch;
    longint seq;
    longint start_word;
    int length;
    byte_t data[$];
    byte_t word_parity[$];
    longint beat_cycle[$];

    int outstanding;
    sce_packet previous_same_tag;

    function new(int serial_number, bit [15:0] packet_tag, int bytes);
      serial = serial_number;
      tag = packet_tag;
      planned_length = bytes;
      started = 0;
      closed = 0;
      split = 0;
      head_lost = 0;
      epoch = 0;
      seq = 0;
      start_word = 0;
      length = 0;
      outstanding = 0;
      previous_same_tag = null;
      planned_word = 0;
      for (int k = 0; k < bytes; k++)
        planned.push_back(8'd0);
    endfunction

    function int beats();
      return (planned_length + 15) / 16;
    endfunction

    function bit [127:0] beat_data(int beat);
      bit [127:0] value = 0;
      for (int k = 0; k < 16; k++)
        if (16*beat + k < planned_length)
          value[8*k +: 8] = planned[16*beat + k];
      return value;
    endfunction

    function int beat_bytes(int beat);
      int rest = planned_length - 16*beat;
      return rest > 16 ? 16 : rest;
    endfunction

    function bit [127:0] window(int start);
      bit [127:0] value = 0;
      for (int k = 0; k < 16; k++)
        if (start + k < data.size())
          value[8*k +: 8] = data[start + k];
      return value;
    endfunction

    // worst parity over a word range
    function byte_t parity_over(int first, int last);
      byte_t state = PARITY_GOOD;
      for (int w = first; w <= last; w++) begin
        if (w < word_parity.size()) begin
          if (word_parity[w] == PARITY_BAD)
            return PARITY_BAD;
          if (word_parity[w] == PARITY_UNKNOWN)
            state = PARITY_UNKNOWN;
        end
      end
      return state;
    endfunction
  endclass

  // accepted candidate
  class sce_candidate;
    int serial;
    bit [15:0] tag;
    bit [7:0] rule;
    int offset;
    sce_packet packet;
    sce_rule_view views[$];
    byte_t queue_parity;
    bit started_at_accept;

    int epoch;
    longint accept_cycle;
    longint words_at_accept;
    longint words_at_check;
    longint packets_accept;

    bit presented;
    longint present_cycle;
    longint words_at_present;
    longint packets_present;

    function new();
      packet = null;
      queue_parity = PARITY_GOOD;
      presented = 0;
    endfunction

    function string describe();
      return $sformatf("candidate #%0d tag 0x%04h rule %0d offset %0d (packet %0d)", serial, tag, rule, offset,
                       packet == null ? -1 : packet.serial);
    endfunction
  endclass

  // packets, rules and scoreboard
  class sce_model;
    sce_rule_table rules;
    sce_candidate expected[$];

    int epoch;
    longint words_written;
    longint packet_starts;
    bit head_lost_pending;
    bit in_packet;
    sce_packet open_packet;
    int next_serial;

    // descriptor write in flight
    bit desc_write_pending;
    int desc_write_rule;
    bit [31:0] desc_write_value;
    bit desc_write_bad;

    // results of the run
    int checked;
    int errors;
    int status_count[8];
    int match_alignment[4];
    int lost_in_reset;
    int must_nib;
    int window_either;
    int last_latency;
    string last_result;

    // events since the last core reset, for the counter registers
    longint events[COUNTERS];

    function new();
      rules = new();
      epoch = 0;
      words_written = 0;
      packet_starts = 0;
      head_lost_pending = 1;
      in_packet = 0;
      open_packet = null;
      next_serial = 0;
      desc_write_pending = 0;
      checked = 0;
      errors = 0;
      lost_in_reset = 0;
      must_nib = 0;
      window_either = 0;
      last_latency = -1;
      foreach (status_count[s])
        status_count[s] = 0;
      foreach (match_alignment[a])
        match_alignment[a] = 0;
      clear_events();
    endfunction

    function void clear_events();
      foreach (events[k])
        events[k] = 0;
    endfunction

    // ingress
    function void beat(sce_packet packet, int index, bit last, byte_t parity, longint cycle);
      bit starting = !in_packet;
      if (starting)
        packet_starts++;
      if (!packet.started) begin
        packet.started = 1;
        packet.epoch = epoch;
        packet.seq = packet_starts;
        packet.start_word = words_written;
        packet.head_lost = head_lost_pending;
      end else if (starting) begin
        packet.split = 1;
      end
      if (!packet.split && !packet.closed) begin
        for (int k = 0; k < packet.beat_bytes(index); k++)
          packet.data.push_back(packet.planned[16*index + k]);
        for (int w = 0; w < 4; w++)
          packet.word_parity.push_back(parity);
        packet.beat_cycle.push_back(cycle);
      end
      words_written += 4;
      in_packet = !last;
      open_packet = last ? null : packet;
      if (last) begin
        head_lost_pending = 0;
        events[CNT_PACKETS]++;
        if (!packet.split && !packet.closed) begin
          packet.closed = 1;
          packet.length = packet.data.size();
        end
      end
    endfunction

    // table gone, next packet head-lost
    function void new_epoch();
      epoch++;
      head_lost_pending = 1;
      in_packet = 0;
      open_packet = null;
    endfunction

    // open packet closed by BIST
    function void close_open_packet();
      if (open_packet == null)
        return;
      if (!open_packet.closed) begin
        open_packet.closed = 1;
        open_packet.length = open_packet.data.size();
      end
    endfunction

    // results lost in a core reset
    function int drop_expected(bit in_reset);
      int count = expected.size();
      foreach (expected[k])
        if (expected[k].packet != null)
          expected[k].packet.outstanding--;
      expected.delete();
      if (in_reset)
        lost_in_reset += count;
      return count;
    endfunction

    // candidates
    function sce_candidate accept(bit [15:0] tag, bit [7:0] rule, int offset, sce_packet packet,
                                  byte_t queue_parity, longint cycle);
      sce_candidate candidate = new();
      candidate.serial = next_serial++;
      candidate.tag = tag;
      candidate.rule = rule;
      candidate.offset = offset;
      candidate.packet = packet;
      candidate.queue_parity = queue_parity;
      candidate.started_at_accept = 0;
      if (packet != null)
        candidate.started_at_accept = packet.started;
      candidate.epoch = epoch;
      candidate.accept_cycle = cycle;
      candidate.words_at_accept = words_written;
      candidate.words_at_check = words_written;
      candidate.packets_accept = packet_starts;
      candidate.views.push_back(rules.view(rule));
      if (desc_write_pending && desc_write_rule == rule)
        candidate.views.push_back(rules.view_of(desc_write_value, desc_write_bad));
      expected.push_back(candidate);
      events[CNT_CANDIDATES]++;
      return candidate;
    endfunction

    // A candidate in flight may read the old or the new descriptor.
    function void desc_write_requested(int rule, bit [31:0] value, bit bad);
      desc_write_pending = 1;
      desc_write_rule = rule;
      desc_write_value = value;
      desc_write_bad = bad;
      foreach (expected[k])
        if (expected[k].rule == rule)
          expected[k].views.push_back(rules.view_of(value, bad));
    endfunction

    function void desc_write_acked(int rule, bit [31:0] value, bit bad);
      desc_write_pending = 0;
      rules.write_desc(rule, value, bad);
    endfunction

    // After a drain fence every candidate still owed read its descriptor after the fence.
    function void fence_acked();
      foreach (expected[k]) begin
        expected[k].views.delete();
        expected[k].views.push_back(rules.view(expected[k].rule));
      end
    endfunction

    // results
    function void presented(longint cycle);
      if (expected.size() == 0 || expected[0].presented)
        return;
      expected[0].presented = 1;
      expected[0].present_cycle = cycle;
      expected[0].words_at_present = words_written;
      expected[0].packets_present = packet_starts;
      last_latency = latency(expected[0]);
    endfunction

    // latency from acceptance or window beat
    function int latency(sce_candidate candidate);
      sce_packet packet = candidate.packet;
      longint start = candidate.accept_cycle;
      int length = candidate.views[0].length();
      int last_word;
      int last_beat;
      if (packet == null)
        return int'(candidate.present_cycle - start);
      if (!packet.started || packet.split || length < RULE_MIN_BYTES)
        return int'(candidate.present_cycle - start);
      last_word = candidate.offset + (length + 2) / 4;
      if (packet.closed && last_word > (packet.length + 3) / 4 - 1)
        last_word = (packet.length + 3) / 4 - 1;
      last_beat = last_word / 4;
      if (last_beat < packet.beat_cycle.size() && packet.beat_cycle[last_beat] > start)
        start = packet.beat_cycle[last_beat];
      return int'(candidate.present_cycle - start);
    endfunction

    // one rule version, packet state and parity case
    function int judge(sce_candidate candidate, sce_rule_view view, bit found, bit window_ok, bit late_check,
                       bit queue_bad);
      sce_packet packet = candidate.packet;
      int length = view.length();
      int offset = candidate.offset;
      int first_byte = 4 * offset;
      int mask = 0;
      int last_word;
      int filter_last;
      int packet_last;
      byte_t filter_parity;
      byte_t compare_parity;
      bit pass[4];
      bit any_pass = 0;
      int true_outcome;

      if (queue_bad || view.desc_bad)
        return outcome_bit(ST_PARITY_ERROR, 0);
      if (desc_invalid(view.desc))
        return outcome_bit(ST_INVALID_RULE, 0);
      if (!found)
        return outcome_bit(ST_NOT_IN_BUFFER, 0);
      if (packet.closed && first_byte + length > packet.length)
        return outcome_bit(ST_NOT_IN_BUFFER, 0);

      last_word = offset + (length + 2) / 4;
      packet_last = packet.closed ? (packet.length + 3) / 4 - 1 : last_word;
      if (last_word > packet_last)
        last_word = packet_last;
      filter_last = offset + 4 > packet_last ? packet_last : offset + 4;
      filter_parity = packet.parity_over(offset, filter_last);
      compare_parity = packet.parity_over(offset, last_word);

      // overwrite check, also the one during the compare
      if (!window_ok) begin
        mask = outcome_bit(ST_NOT_IN_BUFFER, 0);
        if (late_check && (compare_parity != PARITY_GOOD || view.content_bad))
          mask |= outcome_bit(ST_PARITY_ERROR, 0);
        return mask;
      end

      // window must be complete
      if (!packet.closed && packet.data.size() < 4 * (last_word + 1))
        return 0;

      for (int a = 0; a < 4; a++) begin
        bit fits = first_byte + a + length <= packet.data.size();
        pass[a] = fits && checksum_of(packet.window(first_byte + a)) == view.desc[31:16];
        any_pass |= pass[a];
      end

      // a dropped candidate reads only its five filter words
      if (!any_pass) begin
        if (filter_parity != PARITY_BAD)
          mask |= outcome_bit(ST_CHECKSUM_DROP, 0);
        if (filter_parity != PARITY_GOOD)
          mask |= outcome_bit(ST_PARITY_ERROR, 0);
        return mask;
      end

      true_outcome = outcome_bit(ST_NO_MATCH, 0);
      for (int a = 3; a >= 0; a--) begin
        if (pass[a]) begin
          bit same = 1;
          for (int j = 0; j < length; j++)
            if (packet.data[first_byte + a + j] != view.content[j])
              same = 0;
          if (same)
            true_outcome = outcome_bit(ST_MATCH, 2'(a));
        end
      end
      if (view.content_bad || compare_parity == PARITY_BAD)
        return outcome_bit(ST_PARITY_ERROR, 0);
      if (compare_parity == PARITY_UNKNOWN)
        return true_outcome | outcome_bit(ST_PARITY_ERROR, 0);
      return true_outcome;
    endfunction

    // all outcomes allowed
    function int allowed(sce_candidate candidate);
      sce_packet packet = candidate.packet;
      bit found_options[2];
      bit window_options[2];
      bit queue_options[2];
      bit late_check;
      int mask = 0;

      foreach (found_options[k]) begin
        found_options[k] = 0;
        window_options[k] = 0;
        queue_options[k] = 0;
      end

      if (packet != null && !candidate.started_at_accept)
        return ALL_OUTCOMES;

      // packet table
      if (packet == null) begin
        found_options[0] = 1;
      end else if (packet.epoch != candidate.epoch || packet.head_lost) begin
        found_options[0] = 1;
      end else if (candidate.packets_accept - packet.seq >= PACKETS + EVICT_SLACK) begin
        found_options[0] = 1;
      end else if (candidate.packets_present - packet.seq < PACKETS) begin
        found_options[1] = 1;
      end else begin
        found_options[0] = 1;
        found_options[1] = 1;
      end

      // ring overwrite
      if (packet != null) begin
        longint oldest = packet.start_word + candidate.offset;
        if (candidate.words_at_check >= oldest + RING_WORDS + 1 + SLACK_WORDS) begin
          window_options[0] = 1;
        end else if (candidate.words_at_present + GUARD_WORDS <= oldest + RING_WORDS) begin
          window_options[1] = 1;
        end else begin
          window_options[0] = 1;
          window_options[1] = 1;
        end
      end else begin
        window_options[1] = 1;
      end
      late_check = window_options[0] && window_options[1];

      queue_options[0] = candidate.queue_parity != PARITY_BAD;
      queue_options[1] = candidate.queue_parity != PARITY_GOOD;

      foreach (candidate.views[v])
        for (int found = 0; found < 2; found++)
          for (int window_ok = 0; window_ok < 2; window_ok++)
            for (int queue_bad = 0; queue_bad < 2; queue_bad++)
              if (found_options[found] && window_options[window_ok] && queue_options[queue_bad])
                mask |= judge(candidate, candidate.views[v], found[0], window_ok[0], late_check, queue_bad[0]);
      return mask;
    endfunction

    // overwrite case for the summary
    function int window_case(sce_candidate candidate);
      longint oldest;
      if (candidate.packet == null)
        return 0;
      if (!candidate.packet.started)
        return 0;
      oldest = candidate.packet.start_word + candidate.offset;
      if (candidate.words_at_check >= oldest + RING_WORDS + 1 + SLACK_WORDS)
        return 2;
      if (candidate.words_at_present + GUARD_WORDS > oldest + RING_WORDS)
        return 1;
      return 0;
    endfunction

    // check one delivered result
    function string delivered(bit [31:0] result, longint cycle);
      sce_candidate candidate;
      bit [2:0] status = result[26:24];
      bit [1:0] alignment = result[28:27];
      int mask;
      int got;
      int slot_bound = RESULT_DEPTH + SLOT_SLACK;

      if (expected.size() == 0) begin
        errors++;
        return $sformatf("extra result 0x%08h (tag 0x%04h rule %0d %s): no candidate is owed a result", result,
                         result[15:0], result[23:16], status_name(status));
      end
      candidate = expected.pop_front();
      if (!candidate.presented)
        presented(cycle);
      if (candidate.packet != null)
        candidate.packet.outstanding--;

      // A later candidate cannot take a result slot before this one has left.
      if (expected.size() >= slot_bound && expected[slot_bound - 1].words_at_check < words_written)
        expected[slot_bound - 1].words_at_check = words_written;

      checked++;
      events[CNT_RESULTS]++;
      if (status <= ST_PARITY_ERROR) begin
        status_count[status]++;
        events[3 + status]++;
      end
      if (status == ST_MATCH)
        match_alignment[alignment]++;
      case (window_case(candidate))
        1: window_either++;
        2: must_nib++;
        default: ;
      endcase
      mask = allowed(candidate);
      got = outcome_bit(status, alignment);
      last_result = $sformatf("0x%08h for %s: %s, allowed %s", result, candidate.describe(), outcome_names(got),
                              outcome_names(mask));

      if (result[15:0] != candidate.tag || result[23:16] != candidate.rule) begin
        errors++;
        return $sformatf("result out of order: got tag 0x%04h rule %0d, expected %s", result[15:0], result[23:16],
                         candidate.describe());
      end
      if (result[31:29] != 0 || (status != ST_MATCH && alignment != 0) || status > ST_PARITY_ERROR) begin
        errors++;
        return $sformatf("malformed result 0x%08h for %s", result, candidate.describe());
      end
      if ((mask & got) == 0) begin
        errors++;
        return $sformatf("wrong result for %s: got %s, expected %s", candidate.describe(),
                         outcome_names(got), outcome_names(mask));
      end
      return "";
    endfunction
  endclass

endpackage
