// Stimulus for the Kalemie-SCE testbench
package sce_stimulus_pkg;

  import kalemie_pkg::*;
  import sce_model_pkg::*;

  // what a candidate is aimed at
  localparam int AIM_MATCH = 0;
  localparam int AIM_NO_MATCH = 1;
  localparam int AIM_RANDOM = 2;
  localparam int AIM_PAST_END = 3;
  localparam int AIM_NO_PACKET = 4;
  localparam int AIM_SLED = 5;
  localparam int AIMS = 6;

  // rule kinds
  localparam int KIND_NORMAL = 0;
  localparam int KIND_SLED = 1;
  localparam int KIND_WRONG_CHECKSUM = 2;
  localparam int KIND_BAD_DESC = 3;
  localparam int KIND_BAD_CONTENT = 4;
  localparam int KIND_INVALID = 5;

  localparam byte_t NOP = 8'h90;

  class sce_rule_spec;
    int id;
    int row;
    int length;
    int kind;
    byte_t bytes[64];
    bit [31:0] desc;

    // planted copies pass the checksum
    function bit plantable();
      return kind != KIND_INVALID;
    endfunction

    function int rows();
      return (length + 15) / 16;
    endfunction
  endclass

  class sce_beat;
    sce_packet packet;
    int index;
    bit last;
    bit [127:0] data;
    bit [15:0] keep;
    longint not_before;
  endclass

  class sce_planned_candidate;
    sce_packet packet;
    bit [15:0] tag;
    bit [7:0] rule;
    int offset;
    longint not_before;
    int aim;
    bit [26:0] reserved;
  endclass

  // position for a later candidate
  class sce_target;
    sce_packet packet;
    int rule;
    int offset;
    longint ready;
  endclass

  // random traffic shape
  class sce_mix;
    int min_length = 64;
    int max_length = 1518;
    int short_percent = 20;
    int gap_percent = 10;
    int gap_max = 20;
    int aim_weight[AIMS];
    int candidates_per_kbyte = 13;
    int lead = 10;
    int lag = 40;
    bit reserved_bits = 0;

    function new();
      aim_weight[AIM_MATCH] = 35;
      aim_weight[AIM_NO_MATCH] = 15;
      aim_weight[AIM_RANDOM] = 27;
      aim_weight[AIM_PAST_END] = 8;
      aim_weight[AIM_NO_PACKET] = 6;
      aim_weight[AIM_SLED] = 9;
    endfunction
  endclass

  class sce_traffic;
    sce_random rng;
    sce_rule_spec rules[$];
    byte_t image[256][16];
    bit row_written[256];

    sce_beat beats[$];
    sce_beat beats_planned[$];
    sce_planned_candidate cands[$];
    sce_target pool[$];

    sce_packet owner[int];
    bit phantom[int];
    int tag_choices[$];
    int packet_serial;

    longint now;
    longint plan_cycle;
    real plan_credit;
    real rate;
    longint plan_words;

    function new(longint seed);
      rng = new(seed);
      packet_serial = 0;
      now = 0;
      plan_cycle = 0;
      plan_credit = 0.0;
      rate = 16.0;
      plan_words = 0;
      for (int row = 0; row < 256; row++) begin
        row_written[row] = 0;
        for (int k = 0; k < 16; k++)
          image[row][k] = 0;
      end
    endfunction

    // rules

    function void fill_rows(int first, int count);
      for (int row = first; row < first + count; row++) begin
        for (int k = 0; k < 16; k++)
          image[row][k] = byte_t'(rng.next());
        row_written[row] = 1;
      end
    endfunction

    // Rules take their bytes from the content image, and rows may be shared between rules.
    function sce_rule_spec define_rule(int id, int row, int length, int kind);
      sce_rule_spec spec = new();
      bit [127:0] head = 0;
      bit [15:0] checksum;
      spec.id = id;
      spec.row = row;
      spec.length = length;
      spec.kind = kind;
      if (kind == KIND_SLED)
        for (int k = 0; k < 16; k++)
          image[row][k] = NOP;
      for (int j = 0; j < 64; j++)
        spec.bytes[j] = (row + j / 16 < 256) ? image[row + j / 16][j % 16] : 8'd0;
      for (int k = 0; k < 16; k++)
        head[8*k +: 8] = spec.bytes[k];
      checksum = checksum_of(head);
      if (kind == KIND_WRONG_CHECKSUM)
        checksum = checksum ^ 16'h0101;
      if (kind == KIND_INVALID)
        checksum = 16'(rng.next());
      spec.desc = make_desc(row, length, checksum);
      for (int k = 0; k < rules.size(); k++)
        if (rules[k].id == id)
          rules.delete(k);
      rules.push_back(spec);
      return spec;
    endfunction

    function sce_rule_spec rule(int id);
      foreach (rules[k])
        if (rules[k].id == id)
          return rules[k];
      return null;
    endfunction

    function sce_rule_spec pick_rule(bit plantable_only, int max_length, int only_length);
      sce_rule_spec choices[$];
      foreach (rules[k]) begin
        if (plantable_only && (!rules[k].plantable() || rules[k].kind == KIND_SLED))
          continue;
        if (rules[k].plantable() && rules[k].length > max_length)
          continue;
        if (only_length > 0 && rules[k].length != only_length)
          continue;
        choices.push_back(rules[k]);
      end
      if (choices.size() == 0)
        return null;
      return choices[rng.below(choices.size())];
    endfunction

    function sce_rule_spec sled_rule();
      foreach (rules[k])
        if (rules[k].kind == KIND_SLED)
          return rules[k];
      return null;
    endfunction

    // A tag goes to a new packet only once every candidate of its last packet has its result.

    function bit tag_free(int tag);
      if (phantom.exists(tag))
        return 0;
      if (!owner.exists(tag))
        return 1;
      return owner[tag].outstanding == 0;
    endfunction

    function bit [15:0] pick_tag();
      int tag;
      if (tag_choices.size() > 0) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          tag = tag_choices[rng.below(tag_choices.size())];
          if (tag_free(tag))
            return 16'(tag);
        end
      end
      do
        tag = int'(rng.next() & 32'hFFFF);
      while (!tag_free(tag));
      return 16'(tag);
    endfunction

    // tag never carried by a packet
    function bit [15:0] phantom_tag();
      int tag;
      do
        tag = int'(rng.next() & 32'hFFFF);
      while (owner.exists(tag) || phantom.exists(tag) || tag_choices.size() > 0 && tag < 64);
      phantom[tag] = 1;
      return 16'(tag);
    endfunction

    function sce_packet new_packet(int length, bit [15:0] tag);
      sce_packet packet = new(packet_serial++, tag, length);
      for (int k = 0; k < length; k++)
        packet.planned[k] = byte_t'(rng.next());
      if (owner.exists(tag))
        packet.previous_same_tag = owner[tag];
      owner[tag] = packet;
      return packet;
    endfunction

    function sce_packet random_packet(int length);
      return new_packet(length, pick_tag());
    endfunction

    // planting

    function void plant(sce_packet packet, sce_rule_spec spec, int start, bit spoil);
      for (int j = 0; j < spec.length; j++)
        packet.planned[start + j] = spec.bytes[j];
      if (!spoil)
        return;
      // Past the first 16 bytes one changed byte keeps the checksum. Within them, +1 -2 +1 keeps A and B.
      if (spec.length > 16) begin
        int j = rng.range(16, spec.length - 1);
        packet.planned[start + j] = packet.planned[start + j] ^ 8'(rng.range(1, 255));
      end else begin
        int j = rng.range(0, 13);
        packet.planned[start + j] = packet.planned[start + j] + 8'd1;
        packet.planned[start + j + 1] = packet.planned[start + j + 1] - 8'd2;
        packet.planned[start + j + 2] = packet.planned[start + j + 2] + 8'd1;
      end
    endfunction

    function void plant_sled(sce_packet packet, sce_rule_spec spec, int offset);
      for (int k = 0; k < 3; k++)
        packet.planned[4*offset + k] = NOP;
      plant(packet, spec, 4*offset + 3, 0);
    endfunction

    // payload schedule

    function void schedule(sce_packet packet);
      if (plan_cycle <= now) begin
        plan_cycle = now + 1;
        if (plan_credit > 16.0)
          plan_credit = 16.0;
      end
      packet.planned_word = plan_words;
      for (int beat = 0; beat < packet.beats(); beat++) begin
        int bytes = packet.beat_bytes(beat);
        if (rate < 16.0) begin
          while (plan_credit < real'(bytes)) begin
            plan_credit += rate;
            plan_cycle++;
          end
          plan_credit -= real'(bytes);
        end
        push_beat(packet, beat, plan_cycle);
        plan_cycle++;
        if (rate < 16.0) begin
          plan_credit += rate;
          if (plan_credit > 32.0)
            plan_credit = 32.0;
        end
      end
      plan_words += 4 * packet.beats();
    endfunction

    function void push_beat(sce_packet packet, int beat, longint cycle);
      sce_beat item = new();
      int bytes = packet.beat_bytes(beat);
      item.packet = packet;
      item.index = beat;
      item.last = beat == packet.beats() - 1;
      item.data = packet.beat_data(beat);
      item.keep = 16'((32'd1 << bytes) - 1);
      // junk in null lanes
      for (int k = bytes; k < 16; k++)
        item.data[8*k +: 8] = byte_t'(rng.next());
      item.not_before = cycle;
      packet.planned_cycle.push_back(cycle);
      beats.push_back(item);
      beats_planned.push_back(item);
    endfunction

    function void idle(int cycles);
      if (plan_cycle <= now)
        plan_cycle = now + 1;
      plan_cycle += cycles;
    endfunction

    // candidate plans

    // beat with the window's last word
    function int window_beat(sce_packet packet, int length, int offset);
      int last_word = offset + (length + 2) / 4;
      int beat = last_word / 4;
      if (beat > packet.beats() - 1)
        beat = packet.beats() - 1;
      return beat;
    endfunction

    function longint ready_cycle(sce_packet packet, int length, int offset);
      return packet.planned_cycle[window_beat(packet, length, offset)];
    endfunction

    function void add_candidate(sce_packet packet, bit [15:0] tag, int rule_id, int offset, longint not_before,
                                int aim);
      sce_planned_candidate item = new();
      int position = cands.size();
      item.packet = packet;
      item.tag = tag;
      item.rule = 8'(rule_id);
      item.offset = offset;
      item.not_before = not_before;
      item.aim = aim;
      item.reserved = 0;
      if (packet != null)
        packet.outstanding++;
      while (position > 0 && cands[position - 1].not_before > not_before)
        position--;
      cands.insert(position, item);
    endfunction

    function void aim_at(sce_packet packet, int rule_id, int offset, longint not_before);
      add_candidate(packet, packet.tag, rule_id, offset, not_before, AIM_MATCH);
    endfunction

    // one random packet and its candidates

    function int pick_aim(sce_mix mix);
      int total = 0;
      int draw;
      for (int k = 0; k < AIMS; k++)
        total += mix.aim_weight[k];
      draw = rng.below(total);
      for (int k = 0; k < AIMS; k++) begin
        if (draw < mix.aim_weight[k])
          return k;
        draw -= mix.aim_weight[k];
      end
      return AIM_RANDOM;
    endfunction

    function int pick_length(sce_mix mix);
      if (rng.chance(mix.short_percent))
        return rng.range(mix.min_length, mix.min_length + 64 < mix.max_length ? mix.min_length + 64 : mix.max_length);
      return rng.range(mix.min_length, mix.max_length);
    endfunction

    function bit overlaps(bit used[], int start, int count);
      for (int k = start; k < start + count; k++)
        if (used[k])
          return 1;
      return 0;
    endfunction

    function sce_packet random_traffic(sce_mix mix);
      int length = pick_length(mix);
      sce_packet packet = random_packet(length);
      bit used[] = new[length + 64];
      int count = (length * mix.candidates_per_kbyte + rng.below(1000)) / 1000;
      int aims[$];
      int rule_ids[$];
      int offsets[$];
      bit phantoms[$];

      foreach (used[k])
        used[k] = 0;
      if (count == 0 && rng.chance(50))
        count = 1;

      for (int n = 0; n < count; n++) begin
        int aim = pick_aim(mix);
        sce_rule_spec spec;
        int offset = 0;
        bit placed = 0;

        if (aim == AIM_MATCH || aim == AIM_NO_MATCH) begin
          spec = pick_rule(1, length, 0);
          if (spec != null) begin
            for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
              int alignment = rng.range(0, 3);
              int top = (length - spec.length - alignment) / 4;
              if (length - spec.length - alignment < 0)
                continue;
              offset = rng.range(0, top);
              if (!overlaps(used, 4*offset + alignment, spec.length)) begin
                plant(packet, spec, 4*offset + alignment, aim == AIM_NO_MATCH);
                for (int k = 0; k < spec.length; k++)
                  used[4*offset + alignment + k] = 1;
                placed = 1;
              end
            end
          end
          if (!placed)
            aim = AIM_RANDOM;
        end

        if (aim == AIM_SLED) begin
          spec = sled_rule();
          if (spec != null) begin
            if (length >= spec.length + 3) begin
              offset = rng.range(0, (length - spec.length - 3) / 4);
              if (!overlaps(used, 4*offset, spec.length + 3)) begin
                plant_sled(packet, spec, offset);
                for (int k = 0; k < spec.length + 3; k++)
                  used[4*offset + k] = 1;
                placed = 1;
              end
            end
          end
          if (!placed)
            aim = AIM_RANDOM;
        end

        if (aim == AIM_PAST_END) begin
          spec = pick_rule(1, 64, 0);
          if (spec != null) begin
            int low = (length - spec.length) / 4 + 1;
            if (low < 0)
              low = 0;
            offset = rng.range(low, (length + 3) / 4 + 2);
          end else begin
            aim = AIM_RANDOM;
          end
        end

        if (aim == AIM_RANDOM || aim == AIM_NO_PACKET) begin
          spec = pick_rule(0, 64, 0);
          offset = rng.range(0, length > 16 ? (length - 16) / 4 : 0);
        end

        if (spec == null)
          continue;
        aims.push_back(aim);
        rule_ids.push_back(spec.id);
        offsets.push_back(offset);
      end

      schedule(packet);

      foreach (aims[n]) begin
        sce_rule_spec spec = rule(rule_ids[n]);
        int length_used = spec.plantable() ? spec.length : 16;
        longint ready = ready_cycle(packet, length_used, offsets[n]);
        longint when = ready + rng.range(-mix.lead, mix.lag);
        if (when < packet.planned_cycle[0])
          when = packet.planned_cycle[0];
        if (aims[n] == AIM_NO_PACKET) begin
          add_candidate(null, phantom_tag(), rule_ids[n], offsets[n], when, AIM_NO_PACKET);
        end else begin
          add_candidate(packet, packet.tag, rule_ids[n], offsets[n], when, aims[n]);
          if (mix.reserved_bits)
            cands[cands.size() - 1].reserved = 27'(rng.next());
        end
      end
      return packet;
    endfunction

    // packet with plants for the pool

    function sce_packet pool_packet(int length, int rule_length, int match_percent, int sled_percent);
      sce_packet packet = random_packet(length);
      int offset = rng.range(0, 3);
      int need = rule_length > 0 ? rule_length : 16;
      int offsets[$];
      int rule_ids[$];

      while (4*offset + 3 + need <= length) begin
        sce_rule_spec spec;
        int alignment = rng.range(0, 3);
        spec = rng.chance(sled_percent) ? sled_rule() : null;
        if (spec != null) begin
          if (4*offset + 3 + spec.length > length)
            spec = null;
        end
        if (spec != null) begin
          plant_sled(packet, spec, offset);
          alignment = 3;
        end else begin
          spec = pick_rule(1, length - 4*offset - alignment, rule_length);
          if (spec == null)
            break;
          if (rng.chance(match_percent))
            plant(packet, spec, 4*offset + alignment, rng.chance(15));
        end
        offsets.push_back(offset);
        rule_ids.push_back(spec.id);
        offset += (alignment + spec.length + 3) / 4 + rng.range(0, 2);
      end

      schedule(packet);

      foreach (offsets[n]) begin
        sce_target target = new();
        target.packet = packet;
        target.rule = rule_ids[n];
        target.offset = offsets[n];
        target.ready = ready_cycle(packet, rule(rule_ids[n]).length, offsets[n]);
        pool.push_back(target);
      end
      return packet;
    endfunction

    // ready target within the age limit
    function sce_target take_target(longint by_cycle, longint oldest, bit reuse);
      int eligible[$];
      sce_target found;
      while (pool.size() > 0 && pool[0].ready < oldest)
        void'(pool.pop_front());
      for (int k = 0; k < pool.size() && pool[k].ready <= by_cycle; k++)
        if (owner[pool[k].packet.tag] == pool[k].packet)
          eligible.push_back(k);
      if (eligible.size() == 0)
        return null;
      if (reuse)
        return pool[eligible[rng.below(eligible.size())]];
      found = pool[eligible[0]];
      pool.delete(eligible[0]);
      return found;
    endfunction
  endclass

endpackage
