package lairg_spd_model_pkg;

  localparam int LEVELS = 6;
  localparam int LEVEL_BASE = 16;
  localparam int RULE_BASE = LEVEL_BASE + LEVELS * 256;
  localparam int POLICY_BASE = RULE_BASE + 1024;
  localparam int ENTRIES = POLICY_BASE + 2048;
  localparam int DEFAULT_POLICY = 2032;
  localparam int TABLE_RULE = 7;
  localparam int TABLE_POLICY = 8;
  localparam int MAX_RESULTS = 64;
  localparam int MAX_CANDIDATES = 6;
  localparam int MAX_STEPS = 4096;

  typedef bit [319:0] key_t;
  typedef bit [383:0] entry_t;
  typedef bit [55:0] result_t;

  typedef struct {
    int table_code;
    int index;
    int id;
    entry_t value;
    bit doubtful;
    real done_time;
  } write_t;

  typedef struct {
    int stage;
    bit [63:0] node;
    int position;
  } walk_t;

  // field semantics

  function automatic int words_of_table(int table_code);
    if (table_code <= LEVELS) return 2;
    if (table_code == TABLE_RULE) return 12;
    if (table_code == TABLE_POLICY) return 2;
    return 0;
  endfunction

  function automatic int entry_id(int table_code, int index);
    if (table_code == 0) return index % 16;
    if (table_code <= LEVELS) return LEVEL_BASE + (table_code - 1) * 256 + index % 256;
    if (table_code == TABLE_RULE) return RULE_BASE + index % 1024;
    return POLICY_BASE + index % 2048;
  endfunction

  function automatic int table_of_id(int id);
    if (id < LEVEL_BASE) return 0;
    if (id < RULE_BASE) return 1 + (id - LEVEL_BASE) / 256;
    if (id < POLICY_BASE) return TABLE_RULE;
    return TABLE_POLICY;
  endfunction

  function automatic int index_of_id(int id);
    if (id < LEVEL_BASE) return id;
    if (id < RULE_BASE) return (id - LEVEL_BASE) % 256;
    if (id < POLICY_BASE) return id - RULE_BASE;
    return id - POLICY_BASE;
  endfunction

  function automatic bit [3:0] key_nibble(key_t key, int index);
    if (index > 74) return 4'h0;
    return key[4 * index +: 4];
  endfunction

  function automatic int cut_width(bit [2:0] width_field);
    return (width_field > 4) ? 4 : int'(width_field);
  endfunction

  function automatic int cut_field(key_t key, bit [6:0] index, bit [2:0] width_field);
    int width = cut_width(width_field);
    if (width == 0) return 0;
    return int'(key_nibble(key, index) >> (4 - width));
  endfunction

  function automatic bit [7:0] child_address(bit [63:0] node, key_t key);
    int field0 = cut_field(key, node[6:0], node[9:7]);
    int width1 = cut_width(node[19:17]);
    int field1 = cut_field(key, node[16:10], node[19:17]);
    int offset = (field0 << width1) | field1;
    return 8'(int'(node[27:20]) + offset);
  endfunction

  function automatic int leaf_count(bit [63:0] node);
    return (node[3:0] > 8) ? 8 : int'(node[3:0]);
  endfunction

  function automatic int rule_slot(bit [63:0] leaf, int position);
    bit [7:0] word = (position < 4) ? leaf[11:4] : leaf[19:12];
    return int'(word) * 4 + position % 4;
  endfunction

  function automatic bit prefix_match(bit [127:0] address, bit [127:0] prefix, bit [7:0] length);
    if (length > 128) return 0;
    if (length == 0) return 1;
    return ((address ^ prefix) >> (128 - int'(length))) == '0;
  endfunction

  function automatic bit rule_match(entry_t rule, key_t key);
    bit [127:0] part_c = rule[383:256];
    bit [15:0] source_port = key[271:256];
    bit [15:0] destination_port = key[287:272];

    if (!part_c[100]) return 0;
    if (!prefix_match(key[127:0], rule[127:0], part_c[7:0])) return 0;
    if (!prefix_match(key[255:128], rule[255:128], part_c[15:8])) return 0;
    if (source_port < part_c[31:16] || source_port > part_c[47:32]) return 0;
    if (destination_port < part_c[63:48] || destination_port > part_c[79:64]) return 0;
    if (!part_c[88] && key[295:288] != part_c[87:80]) return 0;
    return 1;
  endfunction

  function automatic int rule_policy(entry_t rule);
    return int'(rule[256 + 89 +: 11]);
  endfunction

  function automatic result_t make_result(bit hit, key_t key, bit [38:0] policy);
    return {hit, key[315:300], policy};
  endfunction

  // data words of a frame, low word first, into the stored entry
  function automatic entry_t frame_value(int table_code, bit [31:0] words [12]);
    entry_t value = '0;
    for (int i = 0; i < words_of_table(table_code); i++) value[32 * i +: 32] = words[i];
    if (table_code == TABLE_RULE) value[383:357] = '0;
    if (table_code == TABLE_POLICY) value[383:39] = '0;
    if (table_code <= LEVELS) value[383:64] = '0;
    return value;
  endfunction

  class lairg_spd_model;

    bit [7:0] node_id;
    real ring_period;

    // possible contents of each entry: one value when known, more after a reset. Fixed slots
    // rather than queues, because Verilator 5.046 loses a push_back to an element of an array
    // of queues inside a class method.
    entry_t values [ENTRIES][MAX_CANDIDATES];
    int counts [ENTRIES];
    bit undefined [ENTRIES];

    // rewrite windows of the resets
    real window_start [$];
    real window_end [$];

    // frame assembly as seen from the ring
    bit frame_open;
    int frame_table;
    int frame_index;
    int frame_words;
    bit frame_doubtful;
    bit [31:0] frame_data [12];

    function new(bit [7:0] id, real period);
      node_id = id;
      ring_period = period;
      frame_open = 0;
      foreach (undefined[i]) begin
        undefined[i] = 1;
        counts[i] = 0;
      end
    endfunction

    function void write_exact(int id, entry_t value);
      values[id][0] = value;
      counts[id] = 1;
      undefined[id] = 0;
    endfunction

    // a value the entry may hold; beyond MAX_CANDIDATES the entry counts as unwritten
    function void add_candidate(int id, entry_t value);
      for (int i = 0; i < counts[id]; i++) if (values[id][i] == value) return;
      if (counts[id] == MAX_CANDIDATES) begin
        undefined[id] = 1;
        values[id][MAX_CANDIDATES - 1] = value;
        return;
      end
      values[id][counts[id]] = value;
      counts[id]++;
    endfunction

    function bit known(int id);
      return !undefined[id] && counts[id] == 1;
    endfunction

    function bit has_value(int id);
      return counts[id] > 0;
    endfunction

    // newest value, for making stimulus
    function entry_t current(int id);
      if (counts[id] == 0) return '0;
      return values[id][counts[id] - 1];
    endfunction

    // loss rule: a frame with a word on ring_in at a ring edge in a window may be lost
    function void add_reset(real fall, real rise);
      window_start.push_back(fall - 5.0 * ring_period);
      window_end.push_back(rise + 5.0 * ring_period);
    endfunction

    function bit in_window(real edge_time);
      foreach (window_start[i])
        if (edge_time >= window_start[i] && edge_time <= window_end[i]) return 1;
      return 0;
    endfunction

    // one word on ring_in, sampled at edge_time; returns 1 when an entry is complete
    function bit ring_word(bit sop, bit [31:0] data, real edge_time, output write_t done);
      bit doubtful_word = in_window(edge_time);

      done = '{default: 0};
      if (sop) begin
        frame_open = 0;
        if (data[31:24] == node_id && data[23:20] <= TABLE_POLICY) begin
          frame_open = 1;
          frame_table = int'(data[23:20]);
          frame_index = int'(data[10:0]);
          frame_words = 0;
          frame_doubtful = doubtful_word;
        end
        return 0;
      end

      if (!frame_open) return 0;
      frame_data[frame_words] = data;
      frame_words++;
      frame_doubtful |= doubtful_word;
      if (frame_words < words_of_table(frame_table)) return 0;

      frame_open = 0;
      done.table_code = frame_table;
      done.index = frame_index;
      done.id = entry_id(frame_table, frame_index);
      done.value = frame_value(frame_table, frame_data);
      done.doubtful = frame_doubtful;
      done.done_time = edge_time;
      if (done.doubtful) add_candidate(done.id, done.value);
      return 1;
    endfunction

    // the write token of an entry took its slot
    function void apply(write_t write);
      if (!write.doubtful) write_exact(write.id, write.value);
    endfunction

    // every result the key can give; unknown when it reads an unwritten entry
    function void lookup(key_t key, output result_t results [$], output bit unknown);
      walk_t work [$];
      walk_t state;
      int policy_instance = int'(key[299:296]);
      int steps = 0;
      int id;

      results.delete();
      unknown = 0;
      id = entry_id(0, policy_instance);
      if (undefined[id]) begin
        unknown = 1;
        return;
      end
      for (int i = 0; i < counts[id]; i++) work.push_back('{0, values[id][i][63:0], 0});

      while (work.size() > 0) begin
        state = work.pop_front();
        steps++;
        if (steps > MAX_STEPS || results.size() > MAX_RESULTS) begin
          unknown = 1;
          return;
        end

        // tree walk
        if (state.stage < LEVELS && !state.node[63]) begin
          id = entry_id(state.stage + 1, int'(child_address(state.node, key)));
          if (undefined[id]) begin
            unknown = 1;
            return;
          end
          for (int i = 0; i < counts[id]; i++) work.push_back('{state.stage + 1, values[id][i][63:0], 0});
          continue;
        end

        // miss: no rule left, or an inner node read from level 6
        if (!state.node[63] || state.position >= leaf_count(state.node)) begin
          id = entry_id(TABLE_POLICY, DEFAULT_POLICY + policy_instance);
          if (undefined[id]) begin
            unknown = 1;
            return;
          end
          for (int i = 0; i < counts[id]; i++) add_result(results, make_result(0, key, values[id][i][38:0]));
          continue;
        end

        // rule scan in priority order
        id = entry_id(TABLE_RULE, rule_slot(state.node, state.position));
        if (undefined[id]) begin
          unknown = 1;
          return;
        end
        for (int i = 0; i < counts[id]; i++) begin
          if (rule_match(values[id][i], key)) begin
            int policy_id = entry_id(TABLE_POLICY, rule_policy(values[id][i]));
            if (undefined[policy_id]) begin
              unknown = 1;
              return;
            end
            for (int j = 0; j < counts[policy_id]; j++) add_result(results, make_result(1, key, values[policy_id][j][38:0]));
          end else begin
            work.push_back('{state.stage, state.node, state.position + 1});
          end
        end
      end
    endfunction

    function void add_result(ref result_t results [$], input result_t result);
      foreach (results[i]) if (results[i] == result) return;
      results.push_back(result);
    endfunction

    // the entries a key reads along the newest path, for failure reports
    function string trace(key_t key);
      int id = entry_id(0, int'(key[299:296]));
      bit [63:0] node;
      string text = "";

      for (int stage = 0; stage <= LEVELS; stage++) begin
        text = {text, $sformatf(" %s %0d", (stage == 0) ? "root" : $sformatf("level %0d", stage), index_of_id(id))};
        if (!has_value(id)) return {text, " unwritten"};
        for (int i = 0; i < counts[id]; i++) text = {text, $sformatf(" %s%h", (i == 0) ? "" : "or ", values[id][i][63:0])};
        node = current(id);
        if (node[63] || stage == LEVELS) break;
        id = entry_id(stage + 1, int'(child_address(node, key)));
      end
      if (!node[63]) return {text, ", inner node at level 6"};
      for (int position = 0; position < leaf_count(node); position++) begin
        id = entry_id(TABLE_RULE, rule_slot(node, position));
        text = {text, $sformatf(", rule slot %0d", index_of_id(id))};
        if (!has_value(id)) return {text, " unwritten"};
        for (int i = 0; i < counts[id]; i++) text = {text, $sformatf(" %s%s", (i == 0) ? "" : "or ", rule_match(values[id][i], key) ? "matches" : "fails")};
        if (rule_match(current(id), key)) return {text, $sformatf(", policy %0d", rule_policy(current(id)))};
      end
      return {text, ", miss"};
    endfunction

    // entries whose newest values decide the key's result
    function void reads(key_t key, ref int ids [$]);
      int id = entry_id(0, int'(key[299:296]));
      bit [63:0] node;

      ids.delete();
      if (!has_value(id)) return;
      ids.push_back(id);
      node = current(id);
      for (int stage = 1; stage <= LEVELS && !node[63]; stage++) begin
        id = entry_id(stage, int'(child_address(node, key)));
        if (!has_value(id)) return;
        ids.push_back(id);
        node = current(id);
      end
      if (node[63]) begin
        for (int position = 0; position < leaf_count(node); position++) begin
          id = entry_id(TABLE_RULE, rule_slot(node, position));
          if (!has_value(id)) return;
          ids.push_back(id);
          if (rule_match(current(id), key)) begin
            ids.push_back(entry_id(TABLE_POLICY, rule_policy(current(id))));
            return;
          end
        end
      end
      ids.push_back(entry_id(TABLE_POLICY, DEFAULT_POLICY + int'(key[299:296])));
    endfunction

    // newest values only: leaf reached and first matching rule (-1 miss, -2 unwritten)
    function int first_rule(key_t key, output bit [63:0] leaf, output int leaf_stage);
      int id = entry_id(0, int'(key[299:296]));
      bit [63:0] node;

      leaf = '0;
      leaf_stage = 0;
      if (!has_value(id)) return -2;
      node = current(id);
      for (int stage = 1; stage <= LEVELS && !node[63]; stage++) begin
        id = entry_id(stage, int'(child_address(node, key)));
        if (!has_value(id)) return -2;
        node = current(id);
        leaf_stage = stage;
      end
      leaf = node;
      if (!node[63]) return -1;
      for (int position = 0; position < leaf_count(node); position++) begin
        id = entry_id(TABLE_RULE, rule_slot(node, position));
        if (!has_value(id)) return -2;
        if (rule_match(current(id), key)) return position;
      end
      return -1;
    endfunction

  endclass

endpackage
