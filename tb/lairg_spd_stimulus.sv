package lairg_spd_stimulus_pkg;

  import lairg_spd_model_pkg::*;

  // ring word: {valid, sop, data}
  typedef bit [33:0] ring_word_t;

  class ring_frame;
    ring_word_t words [$];
    int id = -1;
    bit ours = 0;
    bit notify = 0;
    bit in_window = 0;
    real not_before = 0.0;

    function ring_word_t word_at(int position);
      return words[position];
    endfunction

    function ring_frame copy();
      ring_frame twin = new;
      twin.words = words;
      twin.ours = ours;
      twin.id = id;
      return twin;
    endfunction
  endclass

  class expected_result;
    result_t results [$];
    bit unknown = 0;
    bit optional = 0;
    longint accept_edge = 0;
    key_t key = '0;
  endclass

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic key_t random_key_bits();
    key_t key;
    for (int i = 0; i < 10; i++) key[32 * i +: 32] = $urandom;
    return key;
  endfunction

  function automatic bit [127:0] top_mask(int length);
    if (length <= 0) return '0;
    if (length >= 128) return '1;
    return ~(128'h0) << (128 - length);
  endfunction

  class lairg_spd_stimulus;

    lairg_spd_model model;
    bit [7:0] node_id;

    // what software has sent, entry by entry
    entry_t sent [ENTRIES];
    bit sent_written [ENTRIES];

    // entries written by the first download; rewrites only point into these
    bit base_written [ENTRIES];
    bit locked [ENTRIES];
    int base_ids [$];
    int instances [$];

    // tree building
    int level_start [LEVELS + 1];
    int level_next [LEVELS + 1];
    int level_limit;
    int word_start;
    int word_next;
    int word_limit;
    int words_built [$];
    int policies_used [$];
    bit policy_used [2048];
    entry_t plan [int];
    bit junk_index;

    // entries reached by the last sweep
    bit reachable [int];
    int visited [int];
    bit collect_keys;

    // probe entries for the rewrite window limits
    int probe_policy;
    int probe_word;

    function new(lairg_spd_model model_handle, bit [7:0] id);
      model = model_handle;
      node_id = id;
      junk_index = 1;
      collect_keys = 1;
      foreach (sent_written[i]) begin
        sent_written[i] = 0;
        base_written[i] = 0;
        locked[i] = 0;
      end
    endfunction

    // frames

    function ring_frame entry_frame(int table_code, int index, entry_t value);
      ring_frame frame = new;
      bit [31:0] header;
      bit [10:0] index_field = 11'(index);
      int index_bits = (table_code == 0) ? 4 : (table_code <= LEVELS) ? 8 : (table_code == TABLE_RULE) ? 10 : 11;
      int id = entry_id(table_code, index);

      if (junk_index && chance(25)) index_field = index_field | (11'($urandom) & ~11'((1 << index_bits) - 1));
      header = {node_id, 4'(table_code), 9'($urandom), index_field};
      frame.words.push_back({2'b11, header});
      for (int i = 0; i < words_of_table(table_code); i++) begin
        bit [31:0] data = value[32 * i +: 32];
        if (table_code == TABLE_RULE && i == 11) data[31:5] = 27'($urandom);
        if (table_code == TABLE_POLICY && i == 1) data[31:7] = 25'($urandom);
        frame.words.push_back({2'b10, data});
      end
      frame.ours = 1;
      frame.id = id;

      sent[id] = clean_value(table_code, value);
      sent_written[id] = 1;
      return frame;
    endfunction

    function entry_t clean_value(int table_code, entry_t value);
      bit [31:0] words [12];
      for (int i = 0; i < 12; i++) words[i] = value[32 * i +: 32];
      return frame_value(table_code, words);
    endfunction

    function ring_frame foreign_frame();
      ring_frame frame = new;
      bit [7:0] node = 8'($urandom);
      int length = $urandom_range(13);

      if (chance(50)) node = node_id ^ (8'h1 << $urandom_range(7));
      if (node == node_id) node = ~node_id;
      frame.words.push_back({2'b11, node, 24'($urandom)});
      for (int i = 0; i < length; i++) frame.words.push_back({2'b10, chance(25) ? node_id : 8'($urandom), 24'($urandom)});
      return frame;
    endfunction

    // data words of this slice's table without a header
    function ring_frame headerless_words(int count);
      ring_frame frame = new;
      for (int i = 0; i < count; i++) frame.words.push_back({2'b10, chance(50) ? node_id : 8'($urandom), 24'($urandom)});
      return frame;
    endfunction

    // node and rule formats

    function bit [63:0] inner_node(int index0, int width0, int index1, int width1, int base);
      return {1'b0, 35'h0, 8'(base), 3'(width1), 7'(index1), 3'(width0), 7'(index0)};
    endfunction

    function bit [63:0] leaf_node(int count, int word0, int word1, int word2);
      return {1'b1, 35'h0, 8'(word2), 8'(word1), 8'(word0), 4'(count)};
    endfunction

    function entry_t make_rule(bit [127:0] source, bit [127:0] destination, int source_length, int destination_length,
                               int source_low, int source_high, int destination_low, int destination_high,
                               int protocol, bit any_protocol, int policy, bit valid);
      bit [127:0] part_c = {27'h0, valid, 11'(policy), any_protocol, 8'(protocol), 16'(destination_high), 16'(destination_low),
                            16'(source_high), 16'(source_low), 8'(destination_length), 8'(source_length)};
      return {part_c, destination, source};
    endfunction

    function entry_t match_all_rule(int policy);
      return make_rule(random128(), random128(), 0, 0, 0, 16'hffff, 0, 16'hffff, $urandom_range(255), 1, policy, 1);
    endfunction

    function bit [38:0] random_policy();
      return {2'($urandom), 5'($urandom), 32'($urandom)};
    endfunction

    // tree building

    function void start_build(int nodes_per_level, int words);
      level_limit = nodes_per_level;
      word_limit = words;
      word_next = 0;
      word_start = $urandom_range(255);
      for (int stage = 1; stage <= LEVELS; stage++) begin
        level_next[stage] = 0;
        level_start[stage] = $urandom_range(255);
      end
      plan.delete();
      words_built.delete();
      policies_used.delete();
      foreach (policy_used[i]) policy_used[i] = 0;
    endfunction

    function void plan_entry(int table_code, int index, entry_t value);
      plan[entry_id(table_code, index)] = value;
    endfunction

    function int allocate_node(int stage, int count);
      int base = (level_start[stage] + level_next[stage]) % 256;
      level_next[stage] += count;
      return base;
    endfunction

    function int pick_nibble(bit [299:0] mask);
      int index;
      for (int attempt = 0; attempt < 6; attempt++) begin
        int kind = $urandom_range(99);
        if (kind < 34) index = $urandom_range(31);
        else if (kind < 68) index = 32 + $urandom_range(31);
        else if (kind < 77) index = 64 + $urandom_range(3);
        else if (kind < 88) index = 68 + $urandom_range(3);
        else if (kind < 95) index = 72 + $urandom_range(1);
        else if (kind < 97) index = 74;
        else index = 75 + $urandom_range(52);
        if (index > 74 || mask[4 * index +: 4] == 4'h0) return index;
      end
      return index;
    endfunction

    function int width_field(int width);
      if (width == 4 && chance(40)) return 5 + $urandom_range(2);
      return width;
    endfunction

    // set the cut's bits of the key to field; 0 when the path already fixed them otherwise
    function bit set_cut(inout key_t key, inout bit [299:0] mask, input int index, input int width, input int field);
      if (width == 0) return 1;
      if (index > 74) return field == 0;
      for (int bit_number = 0; bit_number < width; bit_number++) begin
        int position = 4 * index + 4 - width + bit_number;
        bit wanted = 1'((field >> bit_number) & 1);
        if (mask[position] && key[position] != wanted) return 0;
        key[position] = wanted;
        mask[position] = 1;
      end
      return 1;
    endfunction

    function bit [63:0] build_node(int stage, key_t key, bit [299:0] mask, bit deep);
      int leaf_percent [LEVELS + 1] = '{0, 20, 30, 40, 50, 60, 92};
      int total;
      int width0;
      int width1;
      int index0;
      int index1;
      int base;
      bit [63:0] node;

      if (stage == LEVELS) begin
        if (deep || chance(100 - leaf_percent[stage]))
          return inner_node(pick_nibble(mask), $urandom_range(7), pick_nibble(mask), $urandom_range(7), $urandom_range(255));
        return build_leaf(key, mask);
      end
      if (!deep && stage > 0 && chance(leaf_percent[stage])) return build_leaf(key, mask);

      total = deep ? 1 : (chance(35) ? 1 : chance(60) ? 2 : chance(80) ? 3 : 4);
      while (total > 0 && level_next[stage + 1] + (1 << total) > level_limit) total--;
      if (level_next[stage + 1] + (1 << total) > level_limit) return build_leaf(key, mask);

      width0 = $urandom_range(total > 4 ? 4 : total);
      width1 = total - width0;
      index0 = pick_nibble(mask);
      index1 = pick_nibble(mask);
      base = allocate_node(stage + 1, 1 << total);
      node = inner_node(index0, width_field(width0), index1, width_field(width1), base);

      for (int offset = 0; offset < (1 << total); offset++) begin
        key_t child_key = key;
        bit [299:0] child_mask = mask;
        bit [63:0] child;
        if (set_cut(child_key, child_mask, index0, width0, offset >> width1) &&
            set_cut(child_key, child_mask, index1, width1, offset & ((1 << width1) - 1)))
          child = build_node(stage + 1, child_key, child_mask, deep && offset == 0);
        else
          child = leaf_node(0, $urandom_range(255), $urandom_range(255), $urandom_range(255));
        plan_entry(stage + 1, (base + offset) % 256, {320'h0, child});
      end
      return node;
    endfunction

    function bit [63:0] build_leaf(key_t key, bit [299:0] mask);
      int kind = $urandom_range(99);
      int count = (kind < 5) ? 0 : (kind < 55) ? 1 + $urandom_range(3) : (kind < 95) ? 5 + $urandom_range(3) : 9 + $urandom_range(6);
      int effective = (count > 8) ? 8 : count;
      int words [2];

      words[0] = $urandom_range(255);
      words[1] = $urandom_range(255);
      for (int i = 0; i < (effective + 3) / 4; i++) begin
        if (word_next < word_limit && (words_built.size() < 2 || chance(90))) begin
          words[i] = (word_start + word_next) % 256;
          word_next++;
          words_built.push_back(words[i]);
          for (int lane = 0; lane < 4; lane++) plan_entry(TABLE_RULE, words[i] * 4 + lane, build_rule(key, mask));
        end else if (words_built.size() > 0) begin
          words[i] = words_built[$urandom_range(words_built.size() - 1)];
        end else begin
          count = 0;
        end
      end
      return leaf_node(count, words[0], words[1], $urandom_range(255));
    endfunction

    function int pick_length(bit mapped);
      int kind = $urandom_range(99);
      if (mapped) return 96 + ((kind < 80) ? 8 * $urandom_range(4) : $urandom_range(32));
      if (kind < 10) return 0;
      if (kind < 45) return 8 * (1 + $urandom_range(7));
      if (kind < 60) return 128;
      if (kind < 97) return 1 + $urandom_range(127);
      return 129 + $urandom_range(126);
    endfunction

    function void pick_range(bit [15:0] port, output int low, output int high);
      int kind = $urandom_range(99);
      if (kind < 25) begin
        low = 0;
        high = 16'hffff;
      end else if (kind < 45) begin
        low = port;
        high = port;
      end else if (kind < 85) begin
        low = int'(port) - $urandom_range(2000);
        high = int'(port) + $urandom_range(2000);
        if (low < 0) low = 0;
        if (high > 16'hffff) high = 16'hffff;
      end else if (kind < 95) begin
        low = (port < 1024) ? 0 : 1024;
        high = (port < 1024) ? 1023 : 16'hffff;
      end else begin
        low = int'(port) + 1;
        high = port;
        if (low > 16'hffff) low = 0;
      end
    endfunction

    function int pick_policy();
      int index;
      if (policies_used.size() > 0 && chance(35)) return policies_used[$urandom_range(policies_used.size() - 1)];
      if (instances.size() > 0 && chance(8)) return DEFAULT_POLICY + instances[$urandom_range(instances.size() - 1)];
      do index = $urandom_range(DEFAULT_POLICY - 1);
      while (policy_used[index]);
      policy_used[index] = 1;
      policies_used.push_back(index);
      return index;
    endfunction

    // a rule that keys on this path can match
    function entry_t build_rule(key_t key, bit [299:0] mask);
      bit [127:0] source = random128();
      bit [127:0] destination = random128();
      bit source_mapped = chance(40);
      bit destination_mapped = chance(40);
      bit [15:0] source_port = 16'($urandom);
      bit [15:0] destination_port = 16'($urandom);
      bit [7:0] protocol;
      int source_low;
      int source_high;
      int destination_low;
      int destination_high;
      int protocols [5] = '{6, 17, 50, 51, 1};

      if (source_mapped) source = {80'h0, 16'hffff, 32'($urandom)};
      if (destination_mapped) destination = {80'h0, 16'hffff, 32'($urandom)};
      source = (source & ~mask[127:0]) | (key[127:0] & mask[127:0]);
      destination = (destination & ~mask[255:128]) | (key[255:128] & mask[255:128]);
      source_port = (source_port & ~mask[271:256]) | (key[271:256] & mask[271:256]);
      destination_port = (destination_port & ~mask[287:272]) | (key[287:272] & mask[287:272]);
      protocol = chance(80) ? 8'(protocols[$urandom_range(4)]) : 8'($urandom);
      protocol = (protocol & ~mask[295:288]) | (key[295:288] & mask[295:288]);
      pick_range(source_port, source_low, source_high);
      pick_range(destination_port, destination_low, destination_high);
      return make_rule(source, destination, pick_length(source_mapped), pick_length(destination_mapped),
                       source_low, source_high, destination_low, destination_high,
                       protocol, chance(30), pick_policy(), chance(92));
    endfunction

    // whole trees for the instances, in write order: policies, rules, levels 6 to 1, roots
    function void build(int instance_list [$], int nodes_per_level, int words, ref ring_frame frames [$]);
      key_t key;
      bit [299:0] mask;
      int table_order [$];

      instances = instance_list;
      start_build(nodes_per_level, words);
      foreach (instance_list[i]) begin
        key = random_key_bits();
        mask = '0;
        key[299:296] = 4'(instance_list[i]);
        mask[299:296] = 4'hf;
        plan_entry(0, instance_list[i], {320'h0, build_node(0, key, mask, i == 0)});
        plan_entry(TABLE_POLICY, DEFAULT_POLICY + instance_list[i], {345'h0, random_policy()});
      end
      foreach (policies_used[i]) plan_entry(TABLE_POLICY, policies_used[i], {345'h0, random_policy()});

      table_order = '{TABLE_POLICY, TABLE_RULE, 6, 5, 4, 3, 2, 1, 0};
      foreach (table_order[t])
        foreach (plan[id])
          if (table_of_id(id) == table_order[t])
            frames.push_back(entry_frame(table_order[t], index_of_id(id), plan[id]));
      mark_base();
    endfunction

    function void mark_base();
      for (int id = 0; id < ENTRIES; id++) begin
        if (sent_written[id] && !base_written[id]) base_ids.push_back(id);
        base_written[id] |= sent_written[id];
      end
    endfunction

    // instance 14 always hits one rule and instance 15 always misses, so each reads one policy entry
    function void build_probes(ref ring_frame frames [$]);
      int word = 0;
      while (base_written[entry_id(TABLE_RULE, word * 4)] || sent_written[entry_id(TABLE_RULE, word * 4)]) word++;
      probe_word = word;
      probe_policy = DEFAULT_POLICY - 1;
      while (base_written[entry_id(TABLE_POLICY, probe_policy)]) probe_policy--;
      frames.push_back(entry_frame(TABLE_POLICY, probe_policy, {345'h0, random_policy()}));
      frames.push_back(entry_frame(TABLE_POLICY, DEFAULT_POLICY + 15, {345'h0, random_policy()}));
      for (int lane = 0; lane < 4; lane++)
        frames.push_back(entry_frame(TABLE_RULE, word * 4 + lane, (lane == 0) ? match_all_rule(probe_policy) : match_all_rule(probe_policy)));
      frames.push_back(entry_frame(0, 14, {320'h0, leaf_node(1, word, word, word)}));
      frames.push_back(entry_frame(0, 15, {320'h0, leaf_node(0, word, word, word)}));
      locked[entry_id(0, 14)] = 1;
      locked[entry_id(0, 15)] = 1;
      locked[entry_id(TABLE_POLICY, probe_policy)] = 1;
      locked[entry_id(TABLE_POLICY, DEFAULT_POLICY + 14)] = 1;
      locked[entry_id(TABLE_POLICY, DEFAULT_POLICY + 15)] = 1;
      for (int lane = 0; lane < 4; lane++) locked[entry_id(TABLE_RULE, word * 4 + lane)] = 1;
      mark_base();
    endfunction

    function ring_frame probe_frame(bit after);
      int index = after ? DEFAULT_POLICY + 15 : probe_policy;
      return entry_frame(TABLE_POLICY, index, {345'h0, random_policy()});
    endfunction

    // keys

    function key_t randomize_free(key_t key, bit [299:0] mask);
      key_t fresh = random_key_bits();
      key_t keep = {20'h0, mask};
      return (fresh & ~keep) | (key & keep);
    endfunction

    function bit [15:0] pick_port(bit [15:0] port, bit [15:0] mask, bit [15:0] low, bit [15:0] high);
      if (low > high) return port;
      for (int attempt = 0; attempt < 8; attempt++) begin
        bit [15:0] value;
        if (attempt == 0) value = low;
        else if (attempt == 1) value = high;
        else value = 16'(int'(low) + $urandom_range(int'(high) - int'(low)));
        value = (value & ~mask) | (port & mask);
        if (value >= low && value <= high && (attempt > 1 || chance(30))) return value;
      end
      return port;
    endfunction

    // fields of the key that the path leaves free are set to match the rule
    function key_t shape_key(key_t key, bit [299:0] mask, entry_t rule);
      bit [127:0] part_c = rule[383:256];
      bit [127:0] free;

      free = top_mask(int'(part_c[7:0])) & ~mask[127:0];
      key[127:0] = (key[127:0] & ~free) | (rule[127:0] & free);
      free = top_mask(int'(part_c[15:8])) & ~mask[255:128];
      key[255:128] = (key[255:128] & ~free) | (rule[255:128] & free);
      key[271:256] = pick_port(key[271:256], mask[271:256], part_c[31:16], part_c[47:32]);
      key[287:272] = pick_port(key[287:272], mask[287:272], part_c[63:48], part_c[79:64]);
      if (!part_c[88]) key[295:288] = (part_c[87:80] & ~mask[295:288]) | (key[295:288] & mask[295:288]);
      return key;
    endfunction

    // a random path through the current tables, then a rule of the leaf most of the time
    function key_t random_key(int policy_instance, int hit_percent);
      key_t key = random_key_bits();
      bit [299:0] mask = '0;
      bit [63:0] node;
      int id = entry_id(0, policy_instance);

      key[299:296] = 4'(policy_instance);
      mask[299:296] = 4'hf;
      if (!model.has_value(id)) return key;
      node = model.current(id)[63:0];
      for (int stage = 1; stage <= LEVELS && !node[63]; stage++) begin
        int width0 = cut_width(node[9:7]);
        int width1 = cut_width(node[19:17]);
        void'(set_cut(key, mask, int'(node[6:0]), width0, cut_field(key, node[6:0], node[9:7])));
        void'(set_cut(key, mask, int'(node[16:10]), width1, cut_field(key, node[16:10], node[19:17])));
        id = entry_id(stage, int'(child_address(node, key)));
        if (!model.has_value(id)) return key;
        node = model.current(id)[63:0];
      end
      if (node[63] && leaf_count(node) > 0 && chance(hit_percent)) begin
        id = entry_id(TABLE_RULE, rule_slot(node, $urandom_range(leaf_count(node) - 1)));
        if (model.has_value(id)) key = shape_key(key, mask, model.current(id));
      end
      return key;
    endfunction

    // keys for every leaf reachable from the instance's root, and for each of its rules
    function void sweep(int policy_instance, int probe_percent, int limit, ref key_t keys [$]);
      key_t key = random_key_bits();
      bit [299:0] mask = '0;
      int id = entry_id(0, policy_instance);

      key[299:296] = 4'(policy_instance);
      mask[299:296] = 4'hf;
      visited.delete();
      if (!model.has_value(id)) return;
      reachable[id] = 1;
      reachable[entry_id(TABLE_POLICY, DEFAULT_POLICY + policy_instance)] = 1;
      sweep_node(0, model.current(id)[63:0], key, mask, probe_percent, limit, keys);
    endfunction

    function void sweep_node(int stage, bit [63:0] node, key_t key, bit [299:0] mask, int probe_percent, int limit, ref key_t keys [$]);
      int width0;
      int width1;

      if (collect_keys && keys.size() >= limit) return;
      if (node[63] || stage == LEVELS) begin
        leaf_keys(node, key, mask, probe_percent, keys);
        return;
      end
      width0 = cut_width(node[9:7]);
      width1 = cut_width(node[19:17]);
      for (int offset = 0; offset < (1 << (width0 + width1)); offset++) begin
        key_t child_key = key;
        bit [299:0] child_mask = mask;
        int id;
        if (!set_cut(child_key, child_mask, int'(node[6:0]), width0, offset >> width1)) continue;
        if (!set_cut(child_key, child_mask, int'(node[16:10]), width1, offset & ((1 << width1) - 1))) continue;
        id = entry_id(stage + 1, int'(child_address(node, child_key)));
        if (!model.has_value(id) || visited.exists(id)) continue;
        visited[id] = 1;
        reachable[id] = 1;
        sweep_node(stage + 1, model.current(id)[63:0], child_key, child_mask, probe_percent, limit, keys);
      end
    endfunction

    function void leaf_keys(bit [63:0] node, key_t key, bit [299:0] mask, int probe_percent, ref key_t keys [$]);
      int count = node[63] ? leaf_count(node) : 0;

      if (collect_keys) keys.push_back(randomize_free(key, mask));
      for (int position = 0; position < count; position++) begin
        int id = entry_id(TABLE_RULE, rule_slot(node, position));
        entry_t rule;
        key_t best;
        bit [63:0] leaf;
        int leaf_stage;

        if (!model.has_value(id)) continue;
        rule = model.current(id);
        reachable[id] = 1;
        reachable[entry_id(TABLE_POLICY, rule_policy(rule))] = 1;
        if (!collect_keys) continue;
        best = shape_key(randomize_free(key, mask), mask, rule);
        for (int attempt = 0; attempt < 4 && model.first_rule(best, leaf, leaf_stage) != position; attempt++)
          best = shape_key(randomize_free(key, mask), mask, rule);
        keys.push_back(best);
        if (chance(probe_percent)) add_probes(best, rule, keys);
      end
    endfunction

    // keys at the edges of each field of the rule
    function void add_probes(key_t key, entry_t rule, ref key_t keys [$]);
      bit [127:0] part_c = rule[383:256];
      int source_length = int'(part_c[7:0]);
      int destination_length = int'(part_c[15:8]);
      key_t probe;

      for (int field = 0; field < 2; field++) begin
        int low = int'(part_c[16 + 32 * field +: 16]);
        int high = int'(part_c[32 + 32 * field +: 16]);
        int position = 256 + 16 * field;
        probe = key;
        probe[position +: 16] = 16'(low);
        keys.push_back(probe);
        probe[position +: 16] = 16'(high);
        keys.push_back(probe);
        if (low > 0) begin
          probe[position +: 16] = 16'(low - 1);
          keys.push_back(probe);
        end
        if (high < 16'hffff) begin
          probe[position +: 16] = 16'(high + 1);
          keys.push_back(probe);
        end
      end
      for (int field = 0; field < 2; field++) begin
        int length = (field == 0) ? source_length : destination_length;
        int offset = 128 * field;
        if (length >= 1 && length <= 128) begin
          probe = key;
          probe[offset + 128 - length] = ~probe[offset + 128 - length];
          keys.push_back(probe);
        end
        if (length < 128) begin
          probe = key;
          probe[offset + 127 - length] = ~probe[offset + 127 - length];
          keys.push_back(probe);
        end
      end
      probe = key;
      probe[288] = ~probe[288];
      keys.push_back(probe);
    endfunction

    function void refresh_reachable();
      key_t unused [$];
      reachable.delete();
      collect_keys = 0;
      foreach (instances[i]) sweep(instances[i], 0, 0, unused);
      collect_keys = 1;
    endfunction

    // a key that reads each entry, for keys next to that entry's write
    key_t key_through [int];

    function void refresh_keys_through();
      key_through.delete();
      foreach (instances[i]) begin
        key_t keys [$];
        sweep(instances[i], 0, 400, keys);
        foreach (keys[k]) begin
          int ids [$];
          model.reads(keys[k], ids);
          foreach (ids[j]) key_through[ids[j]] = keys[k];
        end
      end
    endfunction

    function bit hot_key(int id, output key_t key);
      if (!key_through.exists(id)) return 0;
      key = key_through[id];
      key[315:300] = 16'($urandom);
      return 1;
    endfunction

    // rewrites that keep every reachable entry written

    function bit word_ok(int word);
      return base_written[entry_id(TABLE_RULE, word * 4)];
    endfunction

    function bit node_ok(int table_code, bit [63:0] node);
      if (node[63]) begin
        if (leaf_count(node) > 0 && !word_ok(int'(node[11:4]))) return 0;
        if (leaf_count(node) > 4 && !word_ok(int'(node[19:12]))) return 0;
        return 1;
      end
      if (table_code == LEVELS) return 1;
      for (int offset = 0; offset < (1 << (cut_width(node[9:7]) + cut_width(node[19:17]))); offset++)
        if (!base_written[entry_id(table_code + 1, (int'(node[27:20]) + offset) % 256)]) return 0;
      return 1;
    endfunction

    function bit rule_ok(entry_t rule);
      if (!rule[256 + 100]) return 1;
      return base_written[entry_id(TABLE_POLICY, rule_policy(rule))];
    endfunction

    function int pick_target();
      int kind = $urandom_range(99);
      int wanted = (kind < 10) ? 0 : (kind < 45) ? 1 + $urandom_range(LEVELS - 1) : (kind < 70) ? TABLE_RULE : TABLE_POLICY;
      int choices [$];
      int id;

      if (chance(80)) begin
        foreach (reachable[i]) if (table_of_id(i) == wanted && base_written[i] && !locked[i]) choices.push_back(i);
      end
      if (choices.size() == 0)
        foreach (base_ids[i]) if (table_of_id(base_ids[i]) == wanted && !locked[base_ids[i]]) choices.push_back(base_ids[i]);
      if (choices.size() == 0)
        foreach (base_ids[i]) if (!locked[base_ids[i]]) choices.push_back(base_ids[i]);
      id = choices[$urandom_range(choices.size() - 1)];
      return id;
    endfunction

    function bit [63:0] random_pool_node(int table_code);
      int base_choices [$];
      int total = $urandom_range(3);
      int width0 = $urandom_range(total);
      int base;

      foreach (base_ids[i]) if (table_code < LEVELS && table_of_id(base_ids[i]) == table_code + 1) base_choices.push_back(index_of_id(base_ids[i]));
      if (base_choices.size() == 0 || chance(40)) begin
        int word0 = words_built[$urandom_range(words_built.size() - 1)];
        int word1 = words_built[$urandom_range(words_built.size() - 1)];
        return leaf_node($urandom_range(15), word0, word1, $urandom_range(255));
      end
      base = base_choices[$urandom_range(base_choices.size() - 1)];
      return inner_node(pick_nibble('0), width_field(width0), pick_nibble('0), width_field(total - width0), base);
    endfunction

    function entry_t propose(int id);
      int table_code = table_of_id(id);
      entry_t old = sent[id];
      entry_t clear = {random128(), random128(), random128()};
      int kind = $urandom_range(99);

      if (table_code == TABLE_POLICY) begin
        if (kind < 40) return {345'h0, random_policy()};
        if (kind < 80) return old & clear;
        return old ^ (entry_t'(1) << $urandom_range(38));
      end
      if (table_code == TABLE_RULE) begin
        entry_t rule = old;
        if (kind < 30) begin
          key_t key = random_key_bits();
          rule = build_rule(key, '0);
        end else if (kind < 60) begin
          int field = $urandom_range(10);
          int low [11] = '{256, 264, 272, 288, 304, 320, 336, 344, 345, 0, 356};
          int size [11] = '{8, 8, 16, 16, 16, 16, 8, 1, 11, 128, 1};
          for (int b = 0; b < size[field]; b++) if (clear[b]) rule[low[field] + b] = 0;
        end else if (kind < 90) begin
          int field = $urandom_range(5);
          int low [6] = '{256, 264, 272, 288, 304, 320};
          int size [6] = '{8, 8, 16, 16, 16, 16};
          rule[low[field] +: 16] = 16'(int'(rule[low[field] +: 16]) + (chance(50) ? 1 : -1));
          if (size[field] == 8) rule[low[field] + 8 +: 8] = old[low[field] + 8 +: 8];
        end else begin
          rule[256 + 88] = ~rule[256 + 88];
        end
        return rule;
      end
      if (kind < 35) return {320'h0, old[63:0] & clear[63:0] | {1'b1 & old[63], 63'h0}};
      if (kind < 45) return {320'h0, old[63:0] & clear[63:0]};
      return {320'h0, random_pool_node(table_code)};
    endfunction

    function ring_frame random_rewrite();
      return rewrite_entry(pick_target());
    endfunction

    // a rewrite of one class: 0 root, 1 a level, 2 rule, 3 policy
    function ring_frame rewrite_of_class(int class_number);
      int choices [$];
      int near [$];
      int id;

      foreach (base_ids[i]) begin
        int table_code = table_of_id(base_ids[i]);
        int number = (table_code == 0) ? 0 : (table_code <= LEVELS) ? 1 : (table_code == TABLE_RULE) ? 2 : 3;
        if (!locked[base_ids[i]] && number == class_number) begin
          choices.push_back(base_ids[i]);
          if (reachable.exists(base_ids[i])) near.push_back(base_ids[i]);
        end
      end
      if (near.size() > 0 && chance(75)) choices = near;
      id = choices[$urandom_range(choices.size() - 1)];
      return rewrite_entry(id);
    endfunction

    function ring_frame rewrite_entry(int id);
      entry_t value = sent[id];
      for (int attempt = 0; attempt < 40; attempt++) begin
        entry_t candidate = clean_value(table_of_id(id), propose(id));
        if (entry_ok(id, candidate)) begin
          value = candidate;
          break;
        end
      end
      return entry_frame(table_of_id(id), index_of_id(id), value);
    endfunction

    function bit entry_ok(int id, entry_t value);
      int table_code = table_of_id(id);
      if (table_code == TABLE_POLICY) return 1;
      if (table_code == TABLE_RULE) return rule_ok(value);
      return node_ok(table_code, value[63:0]);
    endfunction

  endclass

endpackage
