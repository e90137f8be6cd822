`timescale 1ns/1ps

module lairg_spd_tb;

  import lairg_spd_model_pkg::*;
  import lairg_spd_stimulus_pkg::*;

  localparam real RING_PERIOD = 10.03;
  localparam real RING_START = 3.37;
  localparam real RESET_LENGTH = 40.0;
  localparam real TOKEN_EARLIEST = 1.0;
  localparam real TOKEN_LATEST = RING_PERIOD + 14.0;
  localparam int LATENCY = 23;
  localparam int RING_FORWARD = 0;
  localparam int RING_SILENT = 1;

  real core_period = 1.0;
  string test = "workload";
  int seed = 1;
  bit verbose = 0;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic key_valid = 0;
  logic [319:0] key_data = '0;
  logic key_ready;
  logic result_valid;
  logic [55:0] result_data;
  logic ring_in_valid = 0;
  logic ring_in_sop = 0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [31:0] ring_out_data;
  logic [7:0] ring_node_id = '0;
  logic [15:0] scan_out;

  lairg_spd dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_ready(key_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  lairg_spd_model model;
  lairg_spd_stimulus stim;

  // core side state
  longint cycle = 0;
  int core_lows = 0;
  int core_highs = 0;
  int core_last_lows = 0;
  bit core_checks_on = 0;
  bit awaiting_release = 0;
  longint accepted_edge = -1;
  longint token_edge = -1;
  expected_result expected [longint];
  write_t pending [$];

  // key source
  bit keys_on = 0;
  bit gaps = 0;
  bit fickle = 0;
  int hit_percent = 80;
  int hot_percent = 0;
  int hot_id = -1;
  int auto_left = 0;
  int key_instances [$];
  key_t key_queue [$];
  bit presenting = 0;
  key_t present_key;
  int gap_left = 0;
  bit release_offer = 0;

  // ring side state
  longint ring_cycle = 0;
  int ring_lows = 0;
  int ring_highs = 0;
  bit ring_checks_on = 0;
  int ring_state = RING_SILENT;
  ring_word_t last_word = '0;

  // kept outside drive_ring, where Verilator 5.046 dropped its assignment from the frame
  ring_word_t word = '0;
  ring_frame prio_frames [$];
  ring_frame frames [$];
  ring_frame active;
  int active_position = 0;
  bit frame_active = 0;
  real barriers [$];
  int idle_percent = 0;
  int gap_percent = 0;
  bit probe_done = 0;
  real probe_end_time = 0.0;
  ring_frame window_frames [$];

  // counts
  int errors = 0;
  int accepted = 0;
  int lost_keys = 0;
  int results_checked = 0;
  int results_unknown = 0;
  int results_hit = 0;
  int results_multiple = 0;
  int tokens = 0;
  int ring_words = 0;
  int episodes = 0;
  int latency_seen = 0;
  bit measure_on = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  int measured_keys = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // a reset edge never falls within 0.15 ns of either clock's rising edge
  function automatic real clear_of_edges(real wanted);
    real moment = wanted;
    for (int attempt = 0; attempt < 40; attempt++) begin
      bit clear = 1;
      for (int i = 0; i < 2; i++) begin
        real at = moment + i * RESET_LENGTH;
        real core_phase = at - core_period / 2.0 - core_period * $floor((at - core_period / 2.0) / core_period);
        real ring_phase = at - RING_START - RING_PERIOD / 2.0 - RING_PERIOD * $floor((at - RING_START - RING_PERIOD / 2.0) / RING_PERIOD);
        if (core_phase < 0.15 || core_phase > core_period - 0.15) clear = 0;
        if (ring_phase < 0.15 || ring_phase > RING_PERIOD - 0.15) clear = 0;
      end
      if (clear) return moment;
      moment += 0.23;
    end
    return moment;
  endfunction

  // core clock

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      core_lows = core_lows + 1;
      core_highs = 0;
    end else begin
      if (core_lows > 0) core_last_lows = core_lows;
      core_lows = 0;
      if (core_highs < 1000000) core_highs = core_highs + 1;
    end
  end

  always @(negedge clk) core_step();

  task automatic core_step();
    longint now_cycle = cycle;
    logic ready = key_ready;
    bit hold;
    bit slot_before;

    if (core_lows >= 4) core_checks_on = 1;
    if (!core_checks_on) return;

    if ($isunknown(key_ready) || $isunknown(result_valid))
      fail($sformatf("control output unknown after reset: key_ready %b result_valid %b", key_ready, result_valid));

    // the first edge with rst_n low: results from edge e4 on are cleared, e1 to e3 may still load
    if (core_lows == 1) end_lookups(now_cycle);

    check_result(now_cycle);

    // key port rules
    hold = (core_lows >= 3) || (core_lows == 0 && core_last_lows >= 3 && core_highs <= 2);
    slot_before = (accepted_edge == now_cycle) || (token_edge == now_cycle);
    if (core_lows >= 3) awaiting_release = 1;
    if (hold) begin
      if (ready !== 1'b0) fail($sformatf("key_ready %b while the core is in reset (rst_n low edges %0d, high edges %0d)", ready, core_lows, core_highs));
    end else if (awaiting_release) begin
      if (ready === 1'b1) awaiting_release = 0;
      else if (core_highs >= 4) begin
        fail($sformatf("key_ready still low %0d edges after rst_n rose", core_highs));
        awaiting_release = 0;
      end
    end else begin
      if (slot_before && ready !== 1'b0) fail($sformatf("key_ready high in the cycle after the slot at edge %0d", now_cycle));
      if (ready === 1'b0 && !slot_before) take_token(now_cycle + 1);
    end

    // an entry must reach its slot in time
    while (pending.size() > 0 && $realtime > pending[0].done_time + TOKEN_LATEST + core_period) begin
      if (!pending[0].doubtful) begin
        fail($sformatf("table %0d entry %0d completed on the ring at %0.3f ns took no key slot (no write token)",
                       pending[0].table_code, pending[0].index % 2048, pending[0].done_time));
        model.add_candidate(pending[0].id, pending[0].value);
      end
      void'(pending.pop_front());
    end

    drive_key(now_cycle, ready === 1'b1);
  endtask

  function automatic void end_lookups(longint now_cycle);
    longint due [$];
    foreach (expected[d]) due.push_back(d);
    foreach (due[i]) begin
      if (due[i] >= now_cycle + 3) expected.delete(due[i]);
      else if (due[i] >= now_cycle) expected[due[i]].optional = 1;
    end
  endfunction

  function automatic void check_result(longint now_cycle);
    bit has = expected.exists(now_cycle);
    expected_result e;

    if (has) e = expected[now_cycle];
    if (result_valid === 1'b1) begin
      if (!has) begin
        fail($sformatf("result_valid in cycle %0d with no key accepted 23 edges before (data %h)", now_cycle, result_data));
      end else begin
        bit found = 0;
        latency_seen = int'(now_cycle - e.accept_edge);
        if (e.unknown) begin
          results_unknown++;
        end else begin
          foreach (e.results[i]) if (e.results[i] === result_data) found = 1;
          if (e.results.size() > 1) results_multiple++;
          if (!found)
            fail($sformatf("result of key %h accepted at edge %0d: seen hit %b tag %h policy %h, expected hit %b tag %h policy %h%s; path%s",
                           e.key, e.accept_edge, result_data[55], result_data[54:39], result_data[38:0],
                           e.results[0][55], e.results[0][54:39], e.results[0][38:0],
                           (e.results.size() > 1) ? $sformatf(" or %0d other results", e.results.size() - 1) : "", model.trace(e.key)));
          results_checked++;
          if (result_data[55]) results_hit++;
        end
      end
    end else if (result_valid !== 1'b0) begin
      fail($sformatf("result_valid unknown in cycle %0d", now_cycle));
    end else if (has && !e.optional) begin
      fail($sformatf("no result in cycle %0d for key %h accepted at edge %0d", now_cycle, e.key, e.accept_edge));
    end
    if (has) expected.delete(now_cycle);
  endfunction

  // key_ready low without a slot at the edge before: a write token takes the next edge
  function automatic void take_token(longint edge_number);
    real edge_time = $realtime + core_period / 2.0;
    write_t write;

    token_edge = edge_number;
    while (pending.size() > 0 && pending[0].doubtful && edge_time > pending[0].done_time + TOKEN_LATEST) void'(pending.pop_front());
    if (pending.size() == 0 || edge_time < pending[0].done_time + TOKEN_EARLIEST || edge_time > pending[0].done_time + TOKEN_LATEST) begin
      fail($sformatf("key_ready low before edge %0d with no accepted key and no entry complete on the ring", edge_number));
      return;
    end
    write = pending.pop_front();
    model.apply(write);
    if (verbose) $display("write token at edge %0d (%0.3f ns): table %0d index %0d", edge_number, edge_time, write.table_code, index_of_id(write.id));
    tokens++;
  endfunction

  function automatic key_t next_key();
    key_t key;
    if (key_queue.size() > 0) return key_queue.pop_front();
    if (auto_left > 0) auto_left--;
    if (hot_id >= 0 && chance(hot_percent) && stim.hot_key(hot_id, key)) return key;
    return stim.random_key(key_instances[$urandom_range(key_instances.size() - 1)], hit_percent);
  endfunction

  function automatic bit key_available();
    return keys_on && (key_queue.size() > 0 || auto_left != 0);
  endfunction

  task automatic drive_key(longint now_cycle, bit ready);
    bit offer;

    if (accepted_edge == now_cycle) begin
      presenting = 0;
      gap_left = gaps ? $urandom_range(30) : 0;
    end
    if (release_offer && rst_n === 1'b1) begin
      release_offer = 0;
      if (key_available()) begin
        if (presenting) key_queue.push_front(present_key);
        present_key = next_key();
        presenting = 1;
      end
    end
    if (!presenting) begin
      if (gap_left > 0) gap_left--;
      else if (key_available()) begin
        present_key = next_key();
        presenting = 1;
      end
    end else if (!ready && fickle && chance(10) && key_instances.size() > 0) begin
      key_queue.push_front(present_key);
      present_key = stim.random_key(key_instances[$urandom_range(key_instances.size() - 1)], hit_percent);
    end

    offer = presenting && !(fickle && !ready && chance(10));
    key_valid <= offer;
    key_data <= offer ? present_key : random_key_bits();
    if (offer && ready) accept(now_cycle + 1, present_key);
  endtask

  function automatic void accept(longint edge_number, key_t key);
    expected_result e = new;

    accepted++;
    accepted_edge = edge_number;
    if (core_lows >= 1) begin
      lost_keys++;
      return;
    end
    model.lookup(key, e.results, e.unknown);
    e.accept_edge = edge_number;
    e.key = key;
    expected[edge_number + LATENCY] = e;
    if (measure_on) begin
      if (first_accept < 0) begin
        first_accept = edge_number;
        window_start_ns = $realtime;
      end
      last_accept = edge_number;
      window_end_ns = $realtime;
      measured_keys++;
    end
  endfunction

  // ring clock

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_lows = ring_lows + 1;
      ring_highs = 0;
    end else begin
      ring_lows = 0;
      if (ring_highs < 1000000) ring_highs = ring_highs + 1;
    end
  end

  always @(negedge ring_clk) ring_step();

  task automatic ring_step();
    if (ring_lows >= 4) ring_checks_on = 1;
    if (ring_checks_on) check_ring_out();
    drive_ring();
  endtask

  // ring_out carries last cycle's ring_in, except after a ring reset until the next header
  function automatic void check_ring_out();
    bit expected_valid = last_word[33];
    bit expected_sop = last_word[32];
    bit [31:0] expected_data = last_word[31:0];
    bit match;
    string seen;
    string wanted;

    if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown after reset");
    match = (ring_out_valid === expected_valid) &&
            (!expected_valid || (ring_out_sop === expected_sop && ring_out_data === expected_data));
    seen = $sformatf("valid %b sop %b data %h", ring_out_valid, ring_out_sop, ring_out_data);
    wanted = $sformatf("valid %b sop %b data %h", expected_valid, expected_sop, expected_data);
    if (ring_lows >= 4) ring_state = RING_SILENT;

    if (ring_state == RING_FORWARD) begin
      if (ring_lows == 0 && !match) fail($sformatf("ring_out %s, expected %s", seen, wanted));
      if (ring_lows > 0 && ring_out_valid === 1'b1 && !match) fail($sformatf("ring_out %s as the ring reset asserts, expected %s or nothing", seen, wanted));
    end else if (ring_out_valid === 1'b1) begin
      if (expected_valid && expected_sop && ring_lows == 0 && ring_highs >= 1 && match) ring_state = RING_FORWARD;
      else fail($sformatf("ring_out %s after a ring reset before any header was forwarded (ring_in was %s)", seen, wanted));
    end else if (expected_valid && expected_sop && ring_highs >= 4) begin
      fail($sformatf("header %h not forwarded %0d ring edges after the ring reset ended", expected_data, ring_highs));
      ring_state = RING_FORWARD;
    end
  endfunction

  function automatic bit crosses_barrier(ring_frame frame, real edge_time);
    real last = edge_time + (frame.words.size() - 1) * RING_PERIOD;
    foreach (barriers[i]) if (edge_time <= barriers[i] && last > barriers[i]) return 1;
    return 0;
  endfunction

  task automatic drive_ring();
    real edge_time = $realtime + RING_PERIOD / 2.0;
    write_t done;
    bit send;

    while (barriers.size() > 0 && barriers[0] < edge_time - 2.0 * RING_PERIOD) void'(barriers.pop_front());
    if (!frame_active) begin
      ring_frame next = null;
      bit from_prio = 0;
      if (prio_frames.size() > 0 && edge_time > prio_frames[0].not_before) begin
        next = prio_frames[0];
        from_prio = 1;
      end else if (frames.size() > 0 && !chance(idle_percent)) begin
        next = frames[0];
      end
      if (next != null && !crosses_barrier(next, edge_time)) begin
        if (from_prio) void'(prio_frames.pop_front());
        else void'(frames.pop_front());
        active = next;
        active_position = 0;
        frame_active = 1;
      end
    end

    send = frame_active && !(active_position > 0 && barriers.size() == 0 && chance(gap_percent));
    word = send ? active.word_at(active_position) : '0;
    if (send) begin
      active_position++;
      if (active.ours && model.in_window(edge_time)) active.in_window = 1;
    end

    ring_in_valid <= word[33];
    ring_in_sop <= word[33] ? word[32] : 1'($urandom);
    ring_in_data <= word[33] ? word[31:0] : {chance(25) ? ring_node_id : 8'($urandom), 24'($urandom)};
    last_word = word;
    if (word[33]) begin
      ring_words++;
      if (model.ring_word(word[32], word[31:0], edge_time, done)) begin
        pending.push_back(done);
        hot_id = done.id;
        if (verbose) $display("entry complete at %0.3f ns: table %0d index %0d value %h%s", edge_time, done.table_code, index_of_id(done.id), done.value, done.doubtful ? " (in a rewrite window)" : "");
      end
    end

    if (frame_active && active_position == active.words.size()) begin
      frame_active = 0;
      if (active.ours && active.in_window) window_frames.push_back(active);
      if (active.notify) begin
        probe_end_time = edge_time;
        probe_done = 1;
      end
    end
  endtask

  // waits

  task automatic wait_ring_idle();
    while (frames.size() > 0 || prio_frames.size() > 0 || frame_active || pending.size() > 0) #(RING_PERIOD);
  endtask

  task automatic wait_keys_done();
    while (key_queue.size() > 0 || auto_left > 0) #(RING_PERIOD);
    if (auto_left == 0) begin
      while (presenting || expected.size() > 0) #(RING_PERIOD);
    end else begin
      #(30.0 * core_period);
    end
  endtask

  // tables

  task automatic load_tables(int instance_list [$], int nodes_per_level, int words, bit probes, int foreign_percent);
    ring_frame build [$];

    frames.push_back(stim.headerless_words(4));
    stim.build(instance_list, nodes_per_level, words, build);
    if (probes) stim.build_probes(build);
    foreach (build[i]) begin
      if (chance(foreign_percent)) frames.push_back(stim.foreign_frame());
      frames.push_back(build[i]);
    end
    wait_ring_idle();
    stim.refresh_reachable();
    $display("tables loaded at %0.1f ns: %0d ring words", $realtime, ring_words);
  endtask

  task automatic sweep_tables(int instance_list [$], int probe_percent, int limit);
    foreach (instance_list[i]) begin
      key_t keys [$];
      stim.sweep(instance_list[i], probe_percent, limit, keys);
      foreach (keys[k]) key_queue.push_back(keys[k]);
    end
  endtask

  // tests

  task automatic run_workload();
    load_tables('{0, 1, 2, 3}, 12, 64, 0, 10);
    key_instances = '{0, 1, 2, 3};
    hit_percent = 80;
    repeat (40) frames.push_back(stim.foreign_frame());
    auto_left = 2000;
    measure_on = 1;
    keys_on = 1;
    while (auto_left > 0) #(RING_PERIOD);
    measure_on = 0;
    wait_keys_done();
    wait_ring_idle();
    if (measured_keys > 0) begin
      if (last_accept - first_accept + 2 != 2 * measured_keys)
        fail($sformatf("%0d keys offered without a pause took %0d cycles, not two a key", measured_keys, last_accept - first_accept + 2));
      $display("FIGURE cycles_per_key %0.3f", real'(last_accept - first_accept + 2) / real'(measured_keys));
      $display("FIGURE latency_cycles %0d", latency_seen);
      $display("FIGURE workload_start_ns %0.1f", window_start_ns);
      $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    end
  endtask

  task automatic run_gaps();
    load_tables('{0, 1, 2, 3, 4, 5}, 12, 48, 0, 10);
    key_instances = '{0, 1, 2, 3, 4, 5};
    gaps = 1;
    fickle = 1;
    idle_percent = 90;
    gap_percent = 20;
    repeat (30) begin
      frames.push_back(stim.random_rewrite());
      if (chance(30)) frames.push_back(stim.foreign_frame());
    end
    auto_left = 1200;
    keys_on = 1;
    wait_keys_done();
    wait_ring_idle();
    gaps = 0;
    sweep_tables(key_instances, 30, 500);
    wait_keys_done();
  endtask

  task automatic run_writes();
    load_tables('{0, 1, 2, 3, 4, 5}, 12, 48, 0, 0);
    key_instances = '{0, 1, 2, 3, 4, 5};
    stim.refresh_keys_through();
    hot_percent = 60;
    auto_left = -1;
    keys_on = 1;
    idle_percent = 0;
    for (int burst = 0; burst < 40; burst++) begin
      int class_number = $urandom_range(3);
      int length = 1 + $urandom_range(5);
      for (int i = 0; i < length; i++) begin
        ring_frame frame = stim.rewrite_of_class(class_number);
        frames.push_back(frame);
        if (chance(20)) frames.push_back(stim.rewrite_entry(frame.id));
      end
      if (burst % 4 == 3) begin
        while (frames.size() > 4) #(RING_PERIOD);
        stim.refresh_reachable();
        stim.refresh_keys_through();
      end
    end
    clear_bits();
    wait_ring_idle();
    auto_left = 0;
    wait_keys_done();
    sweep_tables(key_instances, 50, 600);
    wait_keys_done();
  endtask

  // an entry written all ones, then with bits cleared, while keys read it
  task automatic clear_bits();
    int policies [$];
    stim.refresh_reachable();
    foreach (stim.reachable[id]) if (table_of_id(id) == TABLE_POLICY && !stim.locked[id]) policies.push_back(id);
    repeat (6) begin
      int id = policies[$urandom_range(policies.size() - 1)];
      frames.push_back(stim.entry_frame(TABLE_POLICY, index_of_id(id), {345'h0, {39{1'b1}}}));
      frames.push_back(stim.entry_frame(TABLE_POLICY, index_of_id(id), {345'h0, 39'($urandom) & {39{1'b1}} >> $urandom_range(20)}));
    end
  endtask

  task automatic run_resets(string kind);
    int offsets [$];

    load_tables('{0, 1, 2, 3}, 10, 32, 1, 10);
    key_instances = '{0, 1, 2, 3, 14, 15};
    stim.refresh_keys_through();
    hot_percent = 40;
    auto_left = -1;
    keys_on = 1;
    idle_percent = 0;
    for (int i = 0; i < 10; i++) offsets.push_back(i);
    offsets.shuffle();
    foreach (offsets[i]) begin
      bit core = (kind != "ring_reset");
      bit ring = (kind != "core_reset");
      real stagger = 0.0;
      if (kind == "mixed_reset") begin
        int choice = $urandom_range(3);
        core = (choice != 1);
        ring = (choice != 0);
        if (choice == 3) stagger = (chance(50) ? 1.0 : -1.0) * (1.0 + $urandom_range(30));
      end
      reset_episode(core, ring, offsets[i], stagger);
    end
    auto_left = 0;
    wait_keys_done();
  endtask

  // a reset of 40 ns, asserted offset core cycles after the ring edge that loads a word, during a download
  task automatic reset_episode(bit core, bit ring, int offset, real stagger);
    ring_frame probe;
    real core_fall;
    real ring_fall;
    real first_fall;
    real last_rise;
    real window_end;

    episodes++;
    repeat (4) frames.push_back(stim.random_rewrite());
    probe = stim.probe_frame(0);
    probe.notify = 1;
    probe_done = 0;
    prio_frames.push_back(probe);
    repeat (14) begin
      if (chance(15)) frames.push_back(stim.foreign_frame());
      frames.push_back(stim.random_rewrite());
    end
    wait (probe_done);

    // the probe frame ends just before the window
    core_fall = clear_of_edges(probe_end_time + 5.0 * RING_PERIOD + offset + 0.3);
    ring_fall = core_fall;
    if (core && ring && stagger != 0.0) ring_fall = clear_of_edges(core_fall + stagger);
    first_fall = core ? core_fall : ring_fall;
    if (ring && ring_fall < first_fall) first_fall = ring_fall;
    last_rise = (core ? core_fall : ring_fall) + RESET_LENGTH;
    if (ring && ring_fall + RESET_LENGTH > last_rise) last_rise = ring_fall + RESET_LENGTH;
    model.add_reset(first_fall, last_rise);
    window_end = last_rise + 5.0 * RING_PERIOD;
    if (core) barriers.push_back(core_fall + RESET_LENGTH);
    if (ring) barriers.push_back(ring_fall + RESET_LENGTH);
    barriers.push_back(window_end);
    barriers.sort();
    probe = stim.probe_frame(1);
    probe.not_before = window_end;
    prio_frames.push_back(probe);
    $display("reset %0d: %s%s falls at %0.3f ns, offset %0d", episodes, core ? "core " : "", ring ? "ring" : "", first_fall, offset);

    fork
      if (core) begin
        #(core_fall - $realtime) rst_n = 0;
        #(RESET_LENGTH) rst_n = 1;
        release_offer = 1;
      end
      if (ring) begin
        #(ring_fall - $realtime) ring_rst_n = 0;
        #(RESET_LENGTH) ring_rst_n = 1;
      end
    join
    #(window_end - $realtime + RING_PERIOD);

    // lookups while the window's entries are old or new, then software rewrites the window
    sweep_tables(key_instances, 0, 200);
    for (int i = window_frames.size() - 1; i >= 0; i--) frames.push_front(window_frames[i].copy());
    window_frames.delete();
    wait_ring_idle();
    if (!model.known(entry_id(TABLE_POLICY, stim.probe_policy)) || !model.known(entry_id(TABLE_POLICY, DEFAULT_POLICY + 15)))
      fail("bench: a frame outside the rewrite window counts as inside it");

    // every entry compared through lookups
    sweep_tables(key_instances, 10, 300);
    wait_keys_done();
    stim.refresh_reachable();
    stim.refresh_keys_through();
  endtask

  // directed cases

  task automatic expect_case(key_t key, int policy, bit hit, string label);
    result_t results [$];
    bit unknown;
    result_t wanted = make_result(hit, key, stim.sent[entry_id(TABLE_POLICY, policy)][38:0]);

    model.lookup(key, results, unknown);
    if (unknown || results.size() != 1 || results[0] != wanted)
      fail($sformatf("bench: model gives %h for %s, the specification gives %h", unknown ? 56'h0 : results[0], label, wanted));
    key_queue.push_back(key);
  endtask

  function automatic key_t key_for(int policy_instance);
    key_t key = random_key_bits();
    key[299:296] = 4'(policy_instance);
    return key;
  endfunction

  task automatic run_directed();
    ring_frame build [$];
    ring_frame frame;
    bit [127:0] source = random128();
    bit [127:0] destination = random128();
    key_t key;
    int directed_instances [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};

    stim.instances = directed_instances;
    gap_percent = 10;
    frames.push_back(stim.headerless_words(5));

    // policies and match-all words 200 to 215 naming policies 100 to 115
    for (int i = 0; i < 16; i++) build.push_back(stim.entry_frame(TABLE_POLICY, 100 + i, {345'h0, stim.random_policy()}));
    foreach (directed_instances[i]) build.push_back(stim.entry_frame(TABLE_POLICY, DEFAULT_POLICY + directed_instances[i], {345'h0, stim.random_policy()}));
    for (int i = 120; i < 136; i++) build.push_back(stim.entry_frame(TABLE_POLICY, i, {345'h0, stim.random_policy()}));
    for (int i = 0; i < 16; i++) build.push_back(stim.entry_frame(TABLE_RULE, (200 + i) * 4, stim.match_all_rule(100 + i)));

    // worked example of the node format, with ignored bits set
    build.push_back(stim.entry_frame(0, 1, {320'h0, stim.inner_node(3, 2, 10, 1, 8'h40) | {1'b0, 35'h5_a5a5_a5a5, 28'h0}}));
    build.push_back(stim.entry_frame(0, 2, {320'h0, stim.inner_node(3, 2, 10, 0, 8'h40)}));
    for (int i = 0; i < 8; i++) build.push_back(stim.entry_frame(1, 8'h40 + i, {320'h0, stim.leaf_node(1, 200 + i, 0, 0) | {1'b0, 35'h7_ffff_ffff, 28'h0}}));

    // cut widths 0 to 7 on nibble 6 below a cut of nibble 0
    build.push_back(stim.entry_frame(0, 3, {320'h0, stim.inner_node(0, 3, 0, 0, 8'h10)}));
    for (int width = 0; width < 8; width++) begin
      int effective = (width > 4) ? 4 : width;
      build.push_back(stim.entry_frame(1, 8'h10 + width, {320'h0, stim.inner_node(6, width, 0, 0, 8'h20 + 16 * width)}));
      for (int i = 0; i < (1 << effective); i++) build.push_back(stim.entry_frame(2, 8'h20 + 16 * width + i, {320'h0, stim.leaf_node(1, 200 + i, 0, 0)}));
    end

    // nibbles 74 (instance), 75 (tag), 79 (reserved) and 127 (beyond the key)
    build.push_back(stim.entry_frame(0, 4, {320'h0, stim.inner_node(74, 3, 75, 1, 8'h60)}));
    for (int i = 0; i < 16; i++)
      build.push_back(stim.entry_frame(1, 8'h60 + i, {320'h0, (i == 4) ? stim.inner_node(79, 2, 127, 2, 8'ha0) : stim.leaf_node(1, 200 + i, 0, 0)}));
    for (int i = 0; i < 16; i++) build.push_back(stim.entry_frame(2, 8'ha0 + i, {320'h0, stim.leaf_node(1, 200 + i, 0, 0)}));

    // rule counts and misses below a cut of destination port bits 3:1
    directed_rules(source, destination, build);
    build.push_back(stim.entry_frame(0, 5, {320'h0, stim.inner_node(68, 3, 0, 0, 8'h70)}));
    build.push_back(stim.entry_frame(1, 8'h70, {320'h0, stim.leaf_node(0, 216, 217, 0)}));
    build.push_back(stim.entry_frame(1, 8'h71, {320'h0, stim.leaf_node(8, 216, 217, 0)}));
    build.push_back(stim.entry_frame(1, 8'h72, {320'h0, stim.leaf_node(9, 216, 217, 0)}));
    build.push_back(stim.entry_frame(1, 8'h73, {320'h0, stim.leaf_node(15, 216, 217, 0)}));
    build.push_back(stim.entry_frame(1, 8'h74, {320'h0, stim.leaf_node(3, 218, 0, 0)}));
    build.push_back(stim.entry_frame(1, 8'h75, {320'h0, stim.inner_node(0, 0, 0, 0, 8'h10)}));
    for (int level = 2; level <= 6; level++) build.push_back(stim.entry_frame(level, 8'h10, {320'h0, stim.inner_node(0, 0, 0, 0, 8'h10)}));
    build.push_back(stim.entry_frame(1, 8'h76, {320'h0, stim.inner_node(0, 0, 0, 0, 8'h11)}));
    build.push_back(stim.entry_frame(2, 8'h11, {320'h0, stim.inner_node(0, 0, 0, 0, 8'h11)}));
    build.push_back(stim.entry_frame(3, 8'h11, {320'h0, stim.leaf_node(8, 216, 217, 0)}));
    build.push_back(stim.entry_frame(1, 8'h77, {320'h0, stim.leaf_node(5, 219, 221, 221)}));
    build.push_back(stim.entry_frame(0, 6, {320'h0, stim.leaf_node(4, 219, 221, 221)}));

    // rule fields at their limits
    field_rules(build);
    build.push_back(stim.entry_frame(0, 7, {320'h0, stim.leaf_node(8, 223, 224, 0)}));

    // child address modulo 256
    build.push_back(stim.entry_frame(0, 8, {320'h0, stim.inner_node(1, 2, 0, 0, 8'hfe)}));
    for (int i = 0; i < 4; i++) build.push_back(stim.entry_frame(1, (8'hfe + i) % 256, {320'h0, stim.leaf_node(1, 200 + i, 0, 0)}));

    foreach (build[i]) frames.push_back(build[i]);
    malformed_frames();
    wait_ring_idle();

    keys_on = 1;

    // worked example: nibble 3 0110, nibble 10 1011 gives child 0x43, and 0x41 with cut 1 at width 0
    key = key_for(1);
    key[15:12] = 4'b0110;
    key[43:40] = 4'b1011;
    expect_case(key, 103, 1, "the worked example");
    key[299:296] = 4'd2;
    expect_case(key, 101, 1, "the worked example with cut 1 at width 0");

    for (int width = 0; width < 8; width++)
      for (int trial = 0; trial < 6; trial++) begin
        int effective = (width > 4) ? 4 : width;
        key = key_for(3);
        key[3:1] = 3'(width);
        expect_case(key, 100 + ((effective == 0) ? 0 : int'(key[27:24]) >> (4 - effective)), 1, $sformatf("cut width %0d", width));
      end

    for (int trial = 0; trial < 6; trial++) begin
      key = key_for(4);
      key[319:300] = 20'(32'($urandom) | 1);
      expect_case(key, 100, 1, "cuts of nibbles 74, 75, 79 and 127");
    end

    for (int child = 0; child < 8; child++) begin
      int policies [8] = '{DEFAULT_POLICY + 5, 120, 120, 120, DEFAULT_POLICY + 5, DEFAULT_POLICY + 5, 120, 121};
      key = count_key(source, destination);
      key[275:273] = 3'(child);
      expect_case(key, policies[child], policies[child] < DEFAULT_POLICY, $sformatf("rule count case %0d", child));
    end
    key = count_key(source, destination);
    key[299:296] = 4'd6;
    expect_case(key, DEFAULT_POLICY + 6, 0, "root leaf with count 4");

    for (int i = 0; i < 4; i++) begin
      key = key_for(8);
      key[7:6] = 2'(i);
      expect_case(key, 100 + i, 1, "child address modulo 256");
    end
    key = key_for(9);
    expect_case(key, 105, 1, "root written with index bits beyond the table");
    key = key_for(10);
    expect_case(key, 106, 1, "level entry written with index bits beyond the table");

    wait_keys_done();
    sweep_tables(directed_instances, 100, 2000);
    wait_keys_done();
  endtask

  // every nibble index through both cut selectors of every stage, at widths 4 to 7
  function automatic bit [63:0] scan_node(int scan, int base);
    int index = scan % 128;
    int width = 4 + scan % 4;
    if (scan < 128) return stim.inner_node(index, width, 0, 0, base);
    return stim.inner_node(127, width, index, width, base);
  endfunction

  // leaves below the scan nodes name one of sixteen policies, changed by any one-bit change of the address
  function automatic int scan_policy(int address);
    return 100 + ((address ^ (address >> 4)) & 15);
  endfunction

  function automatic bit [63:0] scan_leaf(int address);
    return stim.leaf_node(1, scan_policy(address) + 100, 0, 0);
  endfunction

  task automatic scan_keys(key_t key, int scan, int base, bit selected, string label);
    int index = scan % 128;
    for (int trial = 0; trial < 2; trial++) begin
      int field;
      if (index < 72 || (index < 74 && !selected)) key[4 * index +: 4] = ~key[4 * index +: 4];
      field = (index <= 74) ? int'(key[4 * index +: 4]) : 0;
      expect_case(key, scan_policy((base + field) % 256), 1, $sformatf("%s cut of nibble %0d", label, index));
    end
  endtask

  // every leading-match count from 0 to 128 in both prefix columns: leaf o holds rules of lengths
  // c + 1 and c for four counts c, and a key that agrees with the prefix in exactly c bits must hit the second
  task automatic prefix_scan();
    bit [127:0] source = random128();
    bit [127:0] destination = random128();

    for (int rule = 0; rule < 8; rule++) frames.push_back(stim.entry_frame(TABLE_POLICY, 300 + rule, {345'h0, stim.random_policy()}));
    frames.push_back(stim.entry_frame(TABLE_POLICY, DEFAULT_POLICY + 13, {345'h0, stim.random_policy()}));
    for (int leaf = 0; leaf < 64; leaf++) begin
      for (int rule = 0; rule < 8 && leaf < 33; rule++) begin
        int length = 128 - (4 * leaf + rule / 2) + ((rule % 2) ? 0 : 1);
        if (length < 0) length = 0;
        frames.push_back(stim.entry_frame(TABLE_RULE, 8 * leaf + rule,
                         stim.make_rule(source, destination, length, length, 0, 16'hffff, 0, 16'hffff, 0, 1, 300 + rule, 1)));
      end
      frames.push_back(stim.entry_frame(1, 8'h40 + leaf, {320'h0, stim.leaf_node((leaf < 33) ? 8 : 0, 2 * leaf, 2 * leaf + 1, 0)}));
    end
    frames.push_back(stim.entry_frame(0, 13, {320'h0, stim.inner_node(70, 4, 71, 2, 8'h40)}));
    wait_ring_idle();

    for (int count = 0; count <= 128; count++) begin
      int leaf = (128 - count) / 4;
      int rule = 2 * ((128 - count) % 4) + 1;
      for (int column = 0; column < 3; column++) begin
        key_t key = key_for(13);
        bit [127:0] near_source = agreeing(source, (column != 1) ? count : 128);
        bit [127:0] near_destination = agreeing(destination, (column != 0) ? count : 128);
        key[127:0] = near_source;
        key[255:128] = near_destination;
        key[283:280] = 4'(leaf >> 2);
        key[287:286] = 2'(leaf);
        expect_case(key, 300 + rule, 1, $sformatf("leading match of %0d bits", count));
      end
    end
    wait_keys_done();
  endtask

  // an address that agrees with the prefix in exactly its count leading bits
  function automatic bit [127:0] agreeing(bit [127:0] prefix, int count);
    bit [127:0] address = random128();
    bit [127:0] keep = top_mask(count);
    address = (prefix & keep) | (address & ~keep);
    if (count < 128) address[127 - count] = ~prefix[127 - count];
    return address;
  endfunction

  task automatic run_scans();
    key_t key;

    keys_on = 1;
    prefix_scan();

    stim.instances = '{12};
    for (int i = 0; i < 16; i++) begin
      frames.push_back(stim.entry_frame(TABLE_POLICY, 100 + i, {345'h0, stim.random_policy()}));
      frames.push_back(stim.entry_frame(TABLE_RULE, (200 + i) * 4, stim.match_all_rule(100 + i)));
    end
    for (int address = 0; address < 256; address++) frames.push_back(stim.entry_frame(1, address, {320'h0, scan_leaf(address)}));

    // root cuts, sixteen roots at a time, each root through every low index nibble and a random base
    for (int round = 0; round < 16; round++) begin
      int bases [16];
      for (int root = 0; root < 16; root++) begin
        bases[root] = $urandom_range(255);
        frames.push_back(stim.entry_frame(0, root, {320'h0, scan_node(round * 16 + (root + round) % 16, bases[root])}));
      end
      wait_ring_idle();
      for (int root = 0; root < 16; root++) scan_keys(key_for(root), round * 16 + (root + round) % 16, bases[root], 0, "root");
      wait_keys_done();
    end

    // every root as a leaf
    for (int root = 0; root < 16; root++) frames.push_back(stim.entry_frame(0, root, {320'h0, stim.leaf_node(1 + 8 * (root % 2), 200 + root, 215 - root, $urandom_range(255))}));
    wait_ring_idle();
    for (int root = 0; root < 16; root++) expect_case(key_for(root), 100 + root, 1, "root leaf");
    wait_keys_done();

    // cuts of level m nodes: bank m holds 256 scan nodes below a selector on the protocol nibbles
    for (int level = 1; level < LEVELS; level++) begin
      bit [63:0] selector = stim.inner_node(72, 4, 73, 4, 0);
      for (int i = 0; i < 16; i++) frames.push_back(stim.entry_frame(level + 1, i, {320'h0, scan_leaf(i)}));
      for (int scan = 0; scan < 256; scan++) frames.push_back(stim.entry_frame(level, scan, {320'h0, scan_node(scan, 0)}));
      if (level > 1) frames.push_back(stim.entry_frame(level - 1, 0, {320'h0, selector}));
      for (int chain = level - 2; chain >= 1; chain--) frames.push_back(stim.entry_frame(chain, 0, {320'h0, stim.inner_node(0, 0, 0, 0, 0)}));
      frames.push_back(stim.entry_frame(0, 12, {320'h0, (level == 1) ? selector : stim.inner_node(0, 0, 0, 0, 0)}));
      wait_ring_idle();
      for (int scan = 0; scan < 256; scan++) begin
        key = key_for(12);
        key[295:288] = {4'(scan), 4'(scan >> 4)};
        scan_keys(key, scan, 0, 1, $sformatf("level %0d", level));
      end
      wait_keys_done();
    end
  endtask

  function automatic key_t count_key(bit [127:0] source, bit [127:0] destination);
    key_t key = key_for(5);
    key[127:0] = source;
    key[255:128] = ~destination;
    key[271:256] = 16'h1000 | 16'($urandom_range(16'hfff));
    key[287:272] = 16'($urandom_range(15));
    key[295:288] = 8'd6;
    return key;
  endfunction

  // words 216 and 217: only rule 7 matches the count keys; word 218 lane 3 and word 221 lane 0 match
  task automatic directed_rules(bit [127:0] source, bit [127:0] destination, ref ring_frame build [$]);
    entry_t rules [8];
    rules[0] = stim.make_rule(source, destination, 128, 128, 0, 16'hffff, 0, 16'hffff, 0, 1, 122, 1);
    rules[1] = stim.make_rule(source, 0, 128, 0, 0, 16'hff, 0, 16'hffff, 0, 1, 123, 1);
    rules[2] = stim.make_rule(source, 0, 128, 0, 0, 16'hffff, 16'hfff0, 16'hffff, 0, 1, 124, 1);
    rules[3] = stim.make_rule(source, 0, 128, 0, 0, 16'hffff, 0, 16'hffff, 17, 0, 125, 1);
    rules[4] = stim.make_rule(source, 0, 128, 0, 0, 16'hffff, 0, 16'hffff, 0, 1, 126, 0);
    rules[5] = stim.make_rule(source, 0, 129, 0, 0, 16'hffff, 0, 16'hffff, 0, 1, 127, 1);
    rules[6] = stim.make_rule(source, 0, 128, 0, 16'h2000, 16'h1000, 0, 16'hffff, 0, 1, 128, 1);
    rules[7] = stim.make_rule(source, 0, 128, 0, 0, 16'hffff, 0, 16'hffff, 0, 1, 120, 1);
    for (int i = 0; i < 8; i++) build.push_back(stim.entry_frame(TABLE_RULE, 216 * 4 + i, rules[i]));
    for (int i = 0; i < 3; i++) build.push_back(stim.entry_frame(TABLE_RULE, 218 * 4 + i, rules[i]));
    build.push_back(stim.entry_frame(TABLE_RULE, 218 * 4 + 3, rules[7]));
    for (int i = 0; i < 4; i++) build.push_back(stim.entry_frame(TABLE_RULE, 219 * 4 + i, rules[i]));
    build.push_back(stim.entry_frame(TABLE_RULE, 221 * 4, stim.make_rule(source, 0, 128, 0, 0, 16'hffff, 0, 16'hffff, 0, 1, 121, 1)));
  endtask

  // words 223 and 224: prefix lengths 0, 128, 129, 255 and 37, ranges at their bounds and inverted, protocol
  task automatic field_rules(ref ring_frame build [$]);
    bit [127:0] prefix = random128();
    build.push_back(stim.entry_frame(TABLE_RULE, 223 * 4 + 0, stim.make_rule(random128(), prefix, 0, 128, 1000, 1000, 0, 16'hffff, 6, 0, 130, 1)));
    build.push_back(stim.entry_frame(TABLE_RULE, 223 * 4 + 1, stim.make_rule(prefix, random128(), 128, 0, 0, 16'hffff, 1000, 2000, 0, 1, 131, 1)));
    build.push_back(stim.entry_frame(TABLE_RULE, 223 * 4 + 2, stim.make_rule(~prefix, random128(), 129, 0, 0, 16'hffff, 0, 16'hffff, 0, 1, 132, 1)));
    build.push_back(stim.entry_frame(TABLE_RULE, 223 * 4 + 3, stim.make_rule(~prefix, random128(), 255, 0, 0, 16'hffff, 0, 16'hffff, 0, 1, 133, 1)));
    build.push_back(stim.entry_frame(TABLE_RULE, 224 * 4 + 0, stim.make_rule(random128(), random128(), 0, 0, 3000, 2000, 0, 16'hffff, 0, 1, 134, 1)));
    build.push_back(stim.entry_frame(TABLE_RULE, 224 * 4 + 1, stim.make_rule(random128(), random128(), 0, 0, 0, 16'hffff, 3000, 2999, 0, 1, 135, 1)));
    build.push_back(stim.entry_frame(TABLE_RULE, 224 * 4 + 2, stim.make_rule(random128(), random128(), 0, 0, 0, 16'hffff, 0, 16'hffff, 0, 1, 135, 0)));
    build.push_back(stim.entry_frame(TABLE_RULE, 224 * 4 + 3, stim.make_rule(prefix, ~prefix, 37, 64, 0, 1023, 1024, 16'hffff, 17, 0, DEFAULT_POLICY + 8, 1)));
  endtask

  function automatic ring_word_t header(bit [7:0] node, int table_code, int index);
    return {2'b11, node, 4'(table_code), 9'($urandom), 11'(index)};
  endfunction

  // data words often carry this slice's node number where a header has it
  function automatic ring_word_t data_word();
    return {2'b10, chance(50) ? ring_node_id : 8'($urandom), 24'($urandom)};
  endfunction

  // frames the slice must ignore in whole or in part
  task automatic malformed_frames();
    ring_frame frame;
    bit [7:0] node = ring_node_id;

    // header for another node naming a live entry
    frame = new;
    frame.words.push_back(header(~node, TABLE_POLICY, 100));
    repeat (2) frame.words.push_back(data_word());
    frames.push_back(frame);

    // reserved table codes with data words after them
    for (int code = 9; code < 16; code++) begin
      frame = new;
      frame.words.push_back(header(node, code, 101));
      repeat ((code % 2) ? 2 : 12) frame.words.push_back(data_word());
      frames.push_back(frame);
    end

    // a truncated frame, then a complete one
    frame = new;
    frame.words.push_back(header(node, TABLE_POLICY, 101));
    frame.words.push_back(data_word());
    frames.push_back(frame);
    frames.push_back(stim.entry_frame(TABLE_POLICY, 102, {345'h0, stim.random_policy()}));

    // a truncated frame ended by a reserved header
    frame = new;
    frame.words.push_back(header(node, TABLE_POLICY, 104));
    frame.words.push_back(data_word());
    frame.words.push_back(header(node, 12, 104));
    repeat (2) frame.words.push_back(data_word());
    frames.push_back(frame);

    // a truncated rule frame ended by another node's header
    frame = new;
    frame.words.push_back(header(node, TABLE_RULE, 200 * 4));
    repeat (6) frame.words.push_back(data_word());
    frame.words.push_back(header(node ^ 8'h01, TABLE_RULE, 200 * 4));
    repeat (12) frame.words.push_back(data_word());
    frames.push_back(frame);

    // data words after a complete entry, more than a word counter can hold
    frame = stim.entry_frame(TABLE_POLICY, 105, {345'h0, stim.random_policy()});
    repeat (34) frame.words.push_back(data_word());
    frames.push_back(frame);
    frame = stim.entry_frame(TABLE_RULE, 201 * 4, stim.match_all_rule(101));
    repeat (30) frame.words.push_back(data_word());
    frames.push_back(frame);

    // this slice's header, then another node's header and data
    frame = new;
    frame.words.push_back(header(node, TABLE_POLICY, 106));
    frame.words.push_back(header(node ^ 8'h80, TABLE_POLICY, 106));
    repeat (2) frame.words.push_back(data_word());
    frames.push_back(frame);

    // index bits beyond the table: root 9, level 1 entry 0xa3, rule slot 1023
    frames.push_back(stim.entry_frame(0, 11'h7f9, {320'h0, stim.leaf_node(1, 205, 0, 0)}));
    frames.push_back(stim.entry_frame(0, 10, {320'h0, stim.inner_node(0, 0, 0, 0, 8'ha3)}));
    frames.push_back(stim.entry_frame(1, 11'h5a3, {320'h0, stim.leaf_node(1, 206, 0, 0)}));
    for (int lane = 0; lane < 3; lane++) frames.push_back(stim.entry_frame(TABLE_RULE, 1020 + lane, stim.make_rule(0, 0, 0, 0, 0, 16'hffff, 0, 16'hffff, 0, 1, 107, 0)));
    frames.push_back(stim.entry_frame(TABLE_RULE, 11'h7ff, stim.match_all_rule(107)));
    frames.push_back(stim.entry_frame(0, 11, {320'h0, stim.leaf_node(4, 255, 0, 0)}));

    // the same entry twice in a row
    frames.push_back(stim.entry_frame(TABLE_POLICY, 107, {345'h0, stim.random_policy()}));
    frames.push_back(stim.entry_frame(TABLE_POLICY, 107, {345'h0, stim.random_policy()}));
  endtask

  // run

  initial begin
    real limit_ns = 250000.0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    ring_node_id = 8'($urandom);
    model = new(ring_node_id, RING_PERIOD);
    stim = new(model, ring_node_id);

    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running", test));
        $finish;
      end
    join_none

    // both resets from time zero, released at different times
    #(clear_of_edges(55.0)) ring_rst_n = 1;
    #(clear_of_edges(62.0) - $realtime) rst_n = 1;
    #(20.0);

    case (test)
      "workload": run_workload();
      "gaps": run_gaps();
      "writes": run_writes();
      "directed": run_directed();
      "scans": run_scans();
      "core_reset", "ring_reset", "both_reset", "mixed_reset": run_resets(test);
      default: fail($sformatf("unknown test %s", test));
    endcase

    keys_on = 0;
    wait_keys_done();
    wait_ring_idle();
    #(100.0);
    if (results_unknown > 0) fail($sformatf("bench: %0d results could not be predicted (unwritten entries)", results_unknown));
    $display("test %s seed %0d node %h: %0d keys accepted (%0d lost in resets), %0d results checked (%0d hits, %0d with several allowed), %0d write tokens, %0d ring words, %0d resets",
             test, seed, ring_node_id, accepted, lost_keys, results_checked, results_hit, results_multiple, tokens, ring_words, episodes);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
