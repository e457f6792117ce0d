`timescale 1ns/1ps

module lifou_sg_tb;

  import lsg_bench_pkg::*;

  // clocks
  real    core_period_ns;
  real    core_high_ns;
  real    core_low_ns;
  logic   core_clk;
  logic   ring_clk;
  bit     clocks_ready;

  initial begin
    core_clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_ready);
    #1.3;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  // design under test
  logic         core_rst_n;
  logic         desc_in_valid;
  logic [127:0] desc_in_data;
  logic         desc_out_valid;
  logic [127:0] desc_out_data;
  logic [7:0]   desc_out_verdict;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic         ring_in_sof;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  lifou_sg dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .desc_in_valid    (desc_in_valid),
    .desc_in_data     (desc_in_data),
    .desc_out_valid   (desc_out_valid),
    .desc_out_data    (desc_out_data),
    .desc_out_verdict (desc_out_verdict),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_sof      (ring_in_sof),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_sof     (ring_out_sof),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run control
  string        test_name;
  int           errors;
  longint       watchdog_cycles;
  lsg_random    prng;
  lsg_key_solver solver;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t core cycle %0d: %s", $realtime, cyc, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0t [%s] %s", $realtime, test_name, message);
  endfunction

  // ------------------------------------------------------------------
  // core stimulus

  typedef struct {
    bit           reset_n;
    bit           valid;
    logic [127:0] data;
  } core_item_t;

  core_item_t core_queue[$];
  bit         core_reset_hold;
  logic [29:0] tag_sequence;

  always @(negedge core_clk) begin
    core_item_t item;
    if (core_queue.size() > 0) begin
      item = core_queue.pop_front();
    end else begin
      item.reset_n = !core_reset_hold;
      item.valid = 1'b0;
      item.data = '0;
    end
    if (item.valid) begin
      item.data[29:0] = tag_sequence;
      tag_sequence = tag_sequence + 1;
    end else begin
      item.data = '0;
    end
    core_rst_n = item.reset_n;
    desc_in_valid = item.valid;
    desc_in_data = item.data;
  end

  task automatic core_push(input bit valid, input logic [127:0] data);
    core_item_t item;
    item.reset_n = 1'b1;
    item.valid = valid;
    item.data = data;
    core_queue.push_back(item);
  endtask

  // one descriptor per cycle: the caller is released at the falling edge that applies it
  task automatic send_key(input logic [43:0] key, input logic [47:0] mac, input logic [5:0] func);
    core_push(1'b1, make_desc(func, key, mac, 30'd0));
    @(negedge core_clk);
  endtask

  task automatic send_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      core_push(1'b0, '0);
      @(negedge core_clk);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic drain_core_queue();
    while (core_queue.size() > 0) @(negedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // core timeline: edge count, reset, clear window and input history

  longint      cyc;
  bit          reset_seen;
  bit          core_in_reset;
  longint      reset_assert_edge;
  longint      last_reset_edge;
  longint      clear_end;
  bit          history_accepted [32];
  longint      history_edge [32];
  logic [127:0] history_data [32];
  bit          core_checking;
  int          reset_edges_seen;

  always @(posedge core_clk) begin
    bit accepted;
    cyc = cyc + 1;
    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) reset_assert_edge = cyc;
      core_in_reset = 1'b1;
      reset_seen = 1'b1;
      last_reset_edge = cyc;
      clear_end = 64'h3fff_ffff_ffff_ffff;
      reset_edges_seen++;
      if (reset_edges_seen == 2) core_checking = 1'b1;
      sb_core_reset();
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      clear_end = cyc + CLEAR_CYCLES - 1;
    end
    accepted = reset_seen && (core_rst_n === 1'b1) && (desc_in_valid === 1'b1) && (cyc > clear_end);
    history_accepted[cyc % 32] = accepted;
    history_edge[cyc % 32] = cyc;
    history_data[cyc % 32] = desc_in_data;
  end

  // ------------------------------------------------------------------
  // scoreboard state

  typedef struct {
    bit          present;
    logic [47:0] mac;
    logic [5:0]  func;
    bit          is_static;
    int          move_low;
    int          move_high;
    longint      move_time;
    longint      touch;
    longint      created;
  } binding_t;

  typedef struct {
    logic [63:0] data;
    longint      pushed;
  } event_t;

  binding_t    model [logic [43:0]];
  binding_t    alternative [logic [43:0]];
  longint      alternative_until [logic [43:0]];
  logic [43:0] present_list[$];
  int          present_position [logic [43:0]];
  bit          key_used [logic [43:0]];
  bit          entry_pinned [logic [43:0]];

  int          count_low [64];
  int          count_pending [64];
  int          limit_model [64];
  bit          function_used [64];
  int          flap_threshold;
  logic [31:0] sweep_register;
  bit          sweep_ever;
  longint      sweep_start_low;
  longint      sweep_stop_high;
  int          sweep_interval_min;
  logic [31:0] host_ipv4;
  logic [11:0] host_vlan;
  logic [31:0] host_mac_low;
  logic [15:0] host_mac_high;
  logic [5:0]  host_function;
  logic [2:0]  host_result;
  int          host_pending;

  int          stash_bound;
  int          depth_low;
  int          overflow_policy;
  bit          stash_full_forced;
  bit          engine_quiet;
  longint      last_checkpoint;

  longint      expect_learn;
  longint      expect_move;
  longint      expect_spoof;
  longint      expect_quota;
  longint      expect_flap;
  longint      expect_overflow_low;
  longint      expect_overflow_high;
  longint      expect_event_drop;
  longint      expect_insert_low;
  longint      expect_insert_high;
  longint      expired_seen;
  longint      victim_moves;
  longint      walk_copy_seen [logic [43:0]];
  logic [7:0]  last_verdict [logic [43:0]];

  event_t      event_queue[$];
  int          pops_in_flight;

  longint      verdicts_seen;
  longint      latency_max;
  longint      latency_min;
  longint      action_seen [8];

  localparam int OVERFLOW_BOUNDED   = 0;
  localparam int OVERFLOW_ALLOWED   = 1;
  localparam int OVERFLOW_FORBIDDEN = 2;

  function automatic binding_t absent_binding();
    binding_t b;
    b.present = 1'b0;
    b.mac = '0;
    b.func = '0;
    b.is_static = 1'b0;
    b.move_low = 0;
    b.move_high = 0;
    b.move_time = 0;
    b.touch = 0;
    b.created = -1000;
    return b;
  endfunction

  function automatic binding_t lookup_model(input logic [43:0] key);
    if (model.exists(key)) return model[key];
    return absent_binding();
  endfunction

  function automatic void sb_core_reset();
    model.delete();
    entry_pinned.delete();
    alternative.delete();
    alternative_until.delete();
    present_list.delete();
    present_position.delete();
    for (int f = 0; f < 64; f++) begin
      count_low[f] = 0;
      count_pending[f] = 0;
      limit_model[f] = 4096;
    end
    flap_threshold = 4;
    sweep_register = '0;
    sweep_ever = 1'b0;
    sweep_start_low = 0;
    sweep_stop_high = 0;
    sweep_interval_min = 0;
    host_ipv4 = '0;
    host_vlan = '0;
    host_mac_low = '0;
    host_mac_high = '0;
    host_function = '0;
    host_result = '0;
    host_pending = 0;
    stash_bound = 0;
    stash_full_forced = 1'b0;
    engine_quiet = 1'b1;
    last_checkpoint = cyc;
    expect_learn = 0;
    expect_move = 0;
    expect_spoof = 0;
    expect_quota = 0;
    expect_flap = 0;
    expect_overflow_low = 0;
    expect_overflow_high = 0;
    expect_event_drop = 0;
    expect_insert_low = 0;
    expect_insert_high = 0;
    expired_seen = 0;
    victim_moves = 0;
    walk_copy_seen.delete();
    event_queue.delete();
    pops_in_flight = 0;
  endfunction

  // binding changes keep the counts and the list of present keys
  function automatic void set_binding(input logic [43:0] key, input binding_t next, input bit pending_old);
    binding_t old;
    int       position;
    logic [43:0] last;
    old = lookup_model(key);
    if (old.present && !old.is_static) begin
      count_low[old.func]--;
      if (pending_old) count_pending[old.func]++;
    end
    if (next.present && !next.is_static) begin
      count_low[next.func]++;
      function_used[next.func] = 1'b1;
    end
    if (old.present && !next.present) begin
      position = present_position[key];
      last = present_list[present_list.size() - 1];
      present_list[position] = last;
      present_position[last] = position;
      void'(present_list.pop_back());
      present_position.delete(key);
    end
    if (!old.present && next.present) begin
      present_position[key] = present_list.size();
      present_list.push_back(key);
    end
    model[key] = next;
  endfunction

  function automatic bit may_expire(input binding_t b, input longint now);
    longint start;
    longint stop;
    if (!sweep_ever || b.is_static || !b.present) return 1'b0;
    start = (b.touch > sweep_start_low) ? b.touch : sweep_start_low;
    stop = (now < sweep_stop_high) ? now : sweep_stop_high;
    return (stop - start) >= (3 * SWEEP_PASS * longint'(sweep_interval_min) - 16);
  endfunction

  function automatic int move_low_now(input binding_t b);
    if (sweep_ever && sweep_stop_high > b.move_time) return 0;
    return b.move_low;
  endfunction

  function automatic int count_min(input logic [5:0] f);
    if (sweep_ever) return 0;
    return count_low[f] - host_pending;
  endfunction

  function automatic bit stash_may_be_full();
    if (stash_full_forced) return 1'b1;
    case (overflow_policy)
      OVERFLOW_ALLOWED:   return 1'b1;
      OVERFLOW_FORBIDDEN: return 1'b0;
      default:            return stash_bound >= depth_low - 1;
    endcase
  endfunction

  function automatic bit learn_possible(input logic [5:0] f, input bit has_entry);
    if (stash_full_forced && !has_entry) return 1'b0;
    return count_min(f) < limit_model[f];
  endfunction

  function automatic bit quota_possible(input logic [5:0] f, input bit has_entry);
    if (count_low[f] + count_pending[f] >= limit_model[f]) return 1'b1;
    return !has_entry && stash_may_be_full();
  endfunction

  // a learn or move stays in the stash for the 8 descriptors behind it
  function automatic bit has_recent_entry(input binding_t b, input longint now);
    return (now - b.created) <= 8;
  endfunction

  // the verdict that a binding allows, as a yes or no with the reason
  function automatic bit judge(input binding_t b, input logic [5:0] f, input logic [47:0] mac,
                               input logic [7:0] v, input longint now, input bit pinned, output string why);
    logic [2:0] action;
    bit         drop;
    bit         hit;
    bit         is_static;
    bit         in_stash;
    bit         posted;
    bit         has_entry;
    int         level_high;
    int         level_low;
    action = v[2:0];
    drop = v[3];
    hit = v[4];
    is_static = v[5];
    in_stash = v[6];
    posted = v[7];
    why = "";
    has_entry = b.present && (has_recent_entry(b, now) || pinned);
    if (action > 3'd5) begin
      why = "action code out of range";
      return 1'b0;
    end
    if (drop != (action >= ACT_SPOOF)) begin
      why = "drop bit disagrees with the action";
      return 1'b0;
    end
    if (b.present) begin
      if (!hit) begin
        why = "hit bit clear for a bound key";
        return 1'b0;
      end
      if (is_static != b.is_static) begin
        why = "static bit differs from the binding";
        return 1'b0;
      end
      if (b.mac == mac && b.func == f) begin
        if (action != ACT_PERMIT) begin
          why = "expected permit";
          return 1'b0;
        end
      end else if (b.is_static) begin
        if (action != ACT_SPOOF) begin
          why = "expected spoof drop";
          return 1'b0;
        end
      end else begin
        case (action)
          ACT_FLAP: begin
            if (b.move_high < flap_threshold) begin
              why = $sformatf("flap-locked below the threshold (move count %0d, threshold %0d)", b.move_high, flap_threshold);
              return 1'b0;
            end
          end
          ACT_MOVE: begin
            if (move_low_now(b) >= flap_threshold) begin
              why = "moved at the flap threshold";
              return 1'b0;
            end
            if (!learn_possible(f, has_entry)) begin
              why = $sformatf("moved over the limit (count %0d, limit %0d)", count_min(f), limit_model[f]);
              return 1'b0;
            end
          end
          ACT_QUOTA: begin
            if (move_low_now(b) >= flap_threshold) begin
              why = "quota drop at the flap threshold";
              return 1'b0;
            end
            if (!quota_possible(f, has_entry)) begin
              why = $sformatf("quota drop of a move under the limit (count %0d+%0d, limit %0d, stash bound %0d)",
                              count_low[f], count_pending[f], limit_model[f], stash_bound);
              return 1'b0;
            end
          end
          default: begin
            why = "expected a move, quota drop or flap lock";
            return 1'b0;
          end
        endcase
      end
      if (has_entry) begin
        if (!in_stash) begin
          why = "stash bit clear for a binding written to the stash in the last 8 cycles";
          return 1'b0;
        end
      end else if (engine_quiet && in_stash) begin
        why = "stash bit set while the engine has no work";
        return 1'b0;
      end
    end else begin
      if (hit || is_static || in_stash) begin
        why = "hit, static or stash bit set for an absent key";
        return 1'b0;
      end
      case (action)
        ACT_LEARN: begin
          if (!learn_possible(f, 1'b0)) begin
            why = $sformatf("learned over the limit or into a full stash (count %0d, limit %0d)", count_min(f), limit_model[f]);
            return 1'b0;
          end
        end
        ACT_QUOTA: begin
          if (!quota_possible(f, 1'b0)) begin
            why = $sformatf("quota drop of a learn under the limit (count %0d+%0d, limit %0d, stash bound %0d)",
                            count_low[f], count_pending[f], limit_model[f], stash_bound);
            return 1'b0;
          end
        end
        default: begin
          why = "expected learn or quota drop for an absent key";
          return 1'b0;
        end
      endcase
    end

    // event queue room
    level_high = event_queue.size();
    level_low = event_queue.size() - pops_in_flight;
    if (action == ACT_LEARN || action == ACT_MOVE || action == ACT_FLAP) begin
      if (level_high < EVENT_DEPTH && !posted) begin
        why = "event bit clear with room in the event queue";
        return 1'b0;
      end
      if (level_low >= EVENT_DEPTH && posted) begin
        why = "event bit set with a full event queue";
        return 1'b0;
      end
    end else if (posted) begin
      why = "event bit set for an action that posts no event";
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string binding_text(input binding_t b);
    if (!b.present) return "absent";
    return $sformatf("mac %h function %0d %s move count %0d..%0d", b.mac, b.func,
                     b.is_static ? "static" : "dynamic", b.move_low, b.move_high);
  endfunction

  function automatic void push_event(input logic [63:0] data, input bit posted, input longint now);
    event_t item;
    if (posted) begin
      item.data = data;
      item.pushed = now;
      event_queue.push_back(item);
    end else begin
      expect_event_drop++;
    end
  endfunction

  // a new stash entry: bounds on occupancy and on later commits
  function automatic void count_stash_entry(input binding_t old, input longint now);
    engine_quiet = 1'b0;
    if (old.created >= 0 && (now - old.created) <= 2) return;
    stash_bound++;
    expect_insert_high++;
    if (old.created <= last_checkpoint) expect_insert_low++;
  endfunction

  function automatic void sb_apply(input logic [43:0] key, input binding_t b, input logic [5:0] f,
                                   input logic [47:0] mac, input logic [7:0] v, input longint now);
    binding_t next;
    logic [2:0] action;
    action = v[2:0];
    function_used[f] = 1'b1;
    case (action)
      ACT_PERMIT: begin
        next = b;
        next.touch = now;
        model[key] = next;
      end
      ACT_LEARN: begin
        expect_learn++;
        count_stash_entry(b, now);
        next = absent_binding();
        next.present = 1'b1;
        next.mac = mac;
        next.func = f;
        next.move_time = now;
        next.touch = now;
        next.created = now;
        set_binding(key, next, 1'b0);
        push_event(make_event(2'd1, f, 6'd0, key), v[7], now);
      end
      ACT_MOVE: begin
        expect_move++;
        count_stash_entry(b, now);
        next = absent_binding();
        next.present = 1'b1;
        next.mac = mac;
        next.func = f;
        next.move_low = (move_low_now(b) + 1 > 15) ? 15 : move_low_now(b) + 1;
        next.move_high = (b.move_high + 1 > 15) ? 15 : b.move_high + 1;
        next.move_time = now;
        next.touch = now;
        next.created = now;
        set_binding(key, next, 1'b1);
        push_event(make_event(2'd2, f, b.func, key), v[7], now);
      end
      ACT_SPOOF: begin
        expect_spoof++;
      end
      ACT_QUOTA: begin
        expect_quota++;
        if (count_low[f] + count_pending[f] < limit_model[f]) begin
          expect_overflow_low++;
          expect_overflow_high++;
        end else if (count_min(f) < limit_model[f]) begin
          expect_overflow_high++;
        end
      end
      ACT_FLAP: begin
        expect_flap++;
        push_event(make_event(2'd3, f, b.func, key), v[7], now);
      end
      default: ;
    endcase
  endfunction

  function automatic void sb_descriptor(input logic [127:0] d, input logic [7:0] v, input longint now);
    logic [43:0] key;
    logic [5:0]  f;
    logic [47:0] mac;
    binding_t    candidate [3];
    int          origin [3];
    int          count;
    int          chosen;
    string       why;
    string       first_why;
    binding_t    used;
    key = desc_key(d);
    f = desc_func(d);
    mac = desc_mac(d);
    count = 0;
    candidate[count] = lookup_model(key);
    origin[count] = 0;
    count++;
    if (candidate[0].present && may_expire(candidate[0], now)) begin
      candidate[count] = candidate[0];
      candidate[count].present = 1'b0;
      origin[count] = 1;
      count++;
    end
    if (alternative.exists(key)) begin
      candidate[count] = alternative[key];
      origin[count] = 2;
      count++;
    end
    chosen = -1;
    first_why = "";
    for (int i = 0; i < count; i++) begin
      if (chosen < 0) begin
        if (judge(candidate[i], f, mac, v, now, origin[i] == 0 && entry_pinned.exists(key), why)) chosen = i;
        else if (i == 0) first_why = why;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("verdict %h for key %h function %0d mac %h: %s; binding %s%s", v, key, f, mac, first_why,
                     binding_text(candidate[0]),
                     alternative.exists(key) ? {", after host command ", binding_text(alternative[key])} : ""));
      chosen = 0;
    end
    if (origin[chosen] == 1) begin
      used = candidate[0];
      used.present = 1'b0;
      set_binding(key, used, 1'b1);
      expired_seen++;
    end else if (origin[chosen] == 2) begin
      set_binding(key, alternative[key], 1'b1);
      alternative.delete(key);
      alternative_until.delete(key);
      host_pending--;
    end
    used = lookup_model(key);
    last_verdict[key] = v;

    // A dynamic binding that has had no entry since the last checkpoint can be found outside the
    // table only in a relocation register or the victim entry, so it is a walk victim.
    if (v[6] && used.present && !used.is_static && used.created <= last_checkpoint) begin
      if (v[2:0] == ACT_MOVE) victim_moves++;
      if (v[2:0] == ACT_PERMIT) walk_copy_seen[key] = now;
    end
    sb_apply(key, used, f, mac, v, now);
  endfunction

  // host commands settle once the window has seen them finish
  function automatic void settle_host_commands(input longint now);
    logic [43:0] keys[$];
    foreach (alternative_until[key]) begin
      if (alternative_until[key] != 0 && now >= alternative_until[key]) keys.push_back(key);
    end
    foreach (keys[i]) begin
      set_binding(keys[i], alternative[keys[i]], 1'b1);
      alternative.delete(keys[i]);
      alternative_until.delete(keys[i]);
      host_pending--;
    end
  endfunction

  // ------------------------------------------------------------------
  // core outputs, compared at every falling edge

  always @(negedge core_clk) begin
    longint source;
    bit     expect_valid;
    if (core_checking) begin
      settle_host_commands(cyc);
      if (scan_out !== '0) fail($sformatf("scan_out %h is not tied low", scan_out));
      source = cyc - 7;
      expect_valid = (source >= 1) && history_edge[source % 32] == source && history_accepted[source % 32]
                     && last_reset_edge < source;
      if (!expect_valid) begin
        if (desc_out_valid !== 1'b0 || desc_out_data !== '0 || desc_out_verdict !== '0) begin
          fail($sformatf("outputs not zero without a descriptor due: valid %b data %h verdict %h",
                         desc_out_valid, desc_out_data, desc_out_verdict));
        end
      end else begin
        if (desc_out_valid !== 1'b1) begin
          fail($sformatf("no output for the descriptor sampled at edge %0d", source));
        end else begin
          if (desc_out_data !== history_data[source % 32]) begin
            fail($sformatf("desc_out_data %h differs from the descriptor %h", desc_out_data, history_data[source % 32]));
          end
          verdicts_seen++;
          action_seen[desc_out_verdict[2:0]]++;
          sb_descriptor(history_data[source % 32], desc_out_verdict, cyc);
        end
      end
      measure_latency();
    end
  end

  // latency is measured by the tag, apart from the check above
  function automatic void measure_latency();
    longint latency;
    latency = -1;
    if (desc_out_valid === 1'b1) begin
      for (int back = 0; back < 32; back++) begin
        if (latency < 0 && cyc - back >= 1 && history_edge[(cyc - back) % 32] == cyc - back
            && history_accepted[(cyc - back) % 32] && history_data[(cyc - back) % 32] === desc_out_data) begin
          latency = back;
        end
      end
      if (latency < 0) begin
        fail("an output matches no descriptor of the last 32 cycles");
      end else begin
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // ring stimulus

  typedef struct {
    bit          reset_n;
    bit          valid;
    bit          sof;
    logic [31:0] data;
    int          id;
  } ring_item_t;

  ring_item_t  ring_queue[$];
  bit          ring_reset_hold;
  int          ring_current_id;
  int          ring_next_id;
  logic [31:0] ring_result [int];

  always @(negedge ring_clk) begin
    ring_item_t item;
    if (ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
    end else begin
      item.reset_n = !ring_reset_hold;
      item.valid = 1'b0;
      item.sof = 1'b0;
      item.data = '0;
      item.id = -1;
    end
    if (!item.valid) begin
      item.sof = 1'b0;
      item.data = '0;
    end
    ring_rst_n = item.reset_n;
    ring_in_valid = item.valid;
    ring_in_sof = item.sof;
    ring_in_data = item.data;
    ring_current_id = item.id;
  end

  function automatic void ring_push(input bit reset_n, input bit valid, input bit sof,
                                    input logic [31:0] data, input int id);
    ring_item_t item;
    item.reset_n = reset_n;
    item.valid = valid;
    item.sof = sof;
    item.data = data;
    item.id = id;
    ring_queue.push_back(item);
  endfunction

  // ------------------------------------------------------------------
  // ring node model: every word leaves one ring cycle after it enters

  localparam int RING_EXACT   = 0;
  localparam int RING_CAPTURE = 1;

  longint      rcyc;
  bit          ring_checking;
  int          ring_reset_edges;
  bit          ring_in_reset;
  longint      ring_reset_release;
  logic [15:0] node_window_address;
  logic [31:0] node_window_wdata;
  bit          header_last;
  bit          header_here;
  bit          header_write;
  logic [15:0] header_address;
  bit          expect_ring_valid;
  bit          expect_ring_sof;
  logic [31:0] expect_ring_data;
  int          expect_ring_mode;
  int          expect_ring_id;
  longint      control_writes;
  longint      control_write_cycle;

  always @(posedge ring_clk) begin
    bit          reset_n;
    bit          valid;
    bit          sof;
    logic [31:0] data;
    logic [31:0] out;
    rcyc = rcyc + 1;
    reset_n = (ring_rst_n === 1'b1);
    valid = (ring_in_valid === 1'b1);
    sof = (ring_in_sof === 1'b1);
    data = ring_in_data;
    expect_ring_id = ring_current_id;
    expect_ring_mode = RING_EXACT;
    if (!reset_n) begin
      ring_reset_edges++;
      if (ring_reset_edges == 2) ring_checking = 1'b1;
      ring_in_reset = 1'b1;
      expect_ring_valid = 1'b0;
      expect_ring_sof = 1'b0;
      expect_ring_data = '0;
      node_window_address = '0;
      node_window_wdata = '0;
      header_last = 1'b0;
    end else begin
      if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_reset_release = rcyc;
      end
      if (!valid) begin
        expect_ring_valid = 1'b0;
        expect_ring_sof = 1'b0;
        expect_ring_data = '0;
      end else if (sof) begin
        out = data;
        header_here = 1'b0;
        if (!data[22]) begin
          if (data[31:24] != 8'd0) begin
            out[31:24] = data[31:24] - 8'd1;
          end else begin
            out[22] = 1'b1;
            if (data[23]) header_here = (data[15:0] >= NODE_WIN_ADDR && data[15:0] <= NODE_WIN_CTRL);
            else header_here = (data[15:0] <= NODE_WIN_RDATA);
            out[17:16] = header_here ? 2'd1 : 2'd2;
          end
        end
        header_last = 1'b1;
        header_write = data[23];
        header_address = data[15:0];
        expect_ring_valid = 1'b1;
        expect_ring_sof = 1'b1;
        expect_ring_data = out;
      end else begin
        out = data;
        if (header_last && header_here) begin
          if (header_write) begin
            case (header_address)
              NODE_WIN_ADDR:  node_window_address = data[15:0];
              NODE_WIN_WDATA: node_window_wdata = data;
              NODE_WIN_CTRL: begin
                control_writes++;
                control_write_cycle = cyc;
              end
              default: ;
            endcase
          end else begin
            case (header_address)
              NODE_ID:         out = NODE_ID_VALUE;
              NODE_WIN_ADDR:   out = {16'd0, node_window_address};
              NODE_WIN_WDATA:  out = node_window_wdata;
              NODE_WIN_CTRL:   out = '0;
              NODE_WIN_STATUS: expect_ring_mode = RING_CAPTURE;
              NODE_WIN_RDATA:  expect_ring_mode = RING_CAPTURE;
              default: ;
            endcase
          end
        end
        header_last = 1'b0;
        expect_ring_valid = 1'b1;
        expect_ring_sof = 1'b0;
        expect_ring_data = out;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if (ring_out_valid !== expect_ring_valid || ring_out_sof !== expect_ring_sof) begin
        fail($sformatf("ring output valid %b sof %b, expected %b %b", ring_out_valid, ring_out_sof,
                       expect_ring_valid, expect_ring_sof));
      end
      case (expect_ring_mode)
        RING_EXACT: begin
          if (ring_out_data !== expect_ring_data) begin
            fail($sformatf("ring output data %h, expected %h", ring_out_data, expect_ring_data));
          end
        end
        default: ;
      endcase
      if (expect_ring_id >= 0) ring_result[expect_ring_id] = ring_out_data;
    end else if (expect_ring_id >= 0) begin
      ring_result[expect_ring_id] = ring_out_data;
    end
  end

  // ------------------------------------------------------------------
  // node accesses

  bit window_lock;

  task automatic ring_frame(input logic [31:0] header, input logic [31:0] data,
                            output logic [31:0] out_header, output logic [31:0] out_data);
    int id_header;
    int id_data;
    int waited;
    id_header = ring_next_id;
    id_data = ring_next_id + 1;
    ring_next_id += 2;
    ring_push(1'b1, 1'b1, 1'b1, header, id_header);
    ring_push(1'b1, 1'b1, 1'b0, data, id_data);
    waited = 0;
    while (!ring_result.exists(id_data)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 5000) begin
        fail("ring frame never left the node");
        break;
      end
    end
    out_header = ring_result.exists(id_header) ? ring_result[id_header] : '0;
    out_data = ring_result.exists(id_data) ? ring_result[id_data] : '0;
    ring_result.delete(id_header);
    ring_result.delete(id_data);
  endtask

  task automatic node_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    logic [31:0] header;
    logic [31:0] out_header;
    logic [31:0] filler;
    filler = prng.next();
    header = {8'd0, write, 1'b0, filler[3:0], 2'd0, address};
    ring_frame(header, write ? wdata : filler, out_header, rdata);
  endtask

  task automatic node_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    node_access(1'b1, address, wdata, unused);
  endtask

  task automatic node_read(input logic [15:0] address, output logic [31:0] rdata);
    node_access(1'b0, address, '0, rdata);
  endtask

  // ------------------------------------------------------------------
  // window accesses to core registers

  localparam int OUTCOME_DONE      = 0;
  localparam int OUTCOME_ERROR     = 1;
  localparam int OUTCOME_NOT_READY = 2;
  localparam int OUTCOME_TIMEOUT   = 3;

  function automatic bit register_exists(input logic [15:0] address);
    if (address <= 16'h08B) return 1'b1;
    if (address >= 16'h090 && address <= 16'h09A) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit register_writable(input logic [15:0] address);
    if (address <= 16'h03F) return 1'b1;
    if (address >= 16'h080 && address <= 16'h087) return 1'b1;
    return 1'b0;
  endfunction

  task automatic window_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output int outcome,
                                 output longint start_cycle, output longint end_cycle);
    logic [31:0] status;
    int          polls;
    bit          expect_error;
    rdata = '0;
    if (node_window_address != address) node_write(NODE_WIN_ADDR, {16'd0, address});
    if (write && node_window_wdata != wdata) node_write(NODE_WIN_WDATA, wdata);
    start_cycle = cyc;
    node_write(NODE_WIN_CTRL, {31'd0, write});
    polls = 0;
    status = 32'h1;
    while (status[0] && polls < 400) begin
      node_read(NODE_WIN_STATUS, status);
      polls++;
    end
    end_cycle = cyc;
    if (status[0]) begin
      fail($sformatf("window access to %h still busy after %0d polls", address, polls));
      outcome = OUTCOME_TIMEOUT;
    end else begin
      if (status[31:4] != 0) fail($sformatf("WIN_STATUS %h has reserved bits set", status));
      if (status[2] && status[3]) fail($sformatf("WIN_STATUS %h gives not ready and error together", status));
      if (status[2]) outcome = OUTCOME_NOT_READY;
      else if (status[3]) outcome = OUTCOME_ERROR;
      else outcome = OUTCOME_DONE;
      if (status[1] != (outcome != OUTCOME_NOT_READY)) begin
        fail($sformatf("WIN_STATUS %h: done bit disagrees with the outcome", status));
      end
      if (!write && outcome == OUTCOME_DONE) node_read(NODE_WIN_RDATA, rdata);
    end

    // outcome against the reset and clear windows of the core
    expect_error = !register_exists(address) || (write && !register_writable(address));
    if (outcome == OUTCOME_NOT_READY) begin
      if (start_cycle > clear_end) fail($sformatf("window access to %h not ready after the clear ended", address));
    end else if (outcome != OUTCOME_TIMEOUT) begin
      if (start_cycle >= reset_assert_edge && start_cycle + 30 < clear_end && reset_assert_edge > 0) begin
        fail($sformatf("window access to %h served while the core was in reset or clearing", address));
      end
      if (outcome == OUTCOME_ERROR && !expect_error) fail($sformatf("window access to %h gave error", address));
      if (outcome == OUTCOME_DONE && expect_error) fail($sformatf("window access to %h should give error", address));
    end
  endtask

  // Every window access runs in this one process. Verilator inlines each task call, and the
  // nested ring tasks called from every test made the bench take many minutes to build.
  bit          window_go;
  bit          window_done;
  bit          window_request_write;
  logic [15:0] window_request_address;
  logic [31:0] window_request_wdata;
  logic [31:0] window_result_rdata;
  int          window_result_outcome;
  longint      window_result_start;
  longint      window_result_end;

  initial begin
    window_go = 1'b0;
    window_done = 1'b0;
    forever begin
      wait (window_go);
      window_transfer(window_request_write, window_request_address, window_request_wdata,
                      window_result_rdata, window_result_outcome, window_result_start,
                      window_result_end);
      window_go = 1'b0;
      window_done = 1'b1;
    end
  end

  task automatic window_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output int outcome,
                               output longint start_cycle, output longint end_cycle);
    while (window_lock) @(negedge ring_clk);
    window_lock = 1'b1;
    window_request_write = write;
    window_request_address = address;
    window_request_wdata = wdata;
    window_done = 1'b0;
    window_go = 1'b1;
    wait (window_done);
    rdata = window_result_rdata;
    outcome = window_result_outcome;
    start_cycle = window_result_start;
    end_cycle = window_result_end;
    window_lock = 1'b0;
  endtask

  // register model effects of a finished write
  function automatic void register_written(input logic [15:0] address, input logic [31:0] data,
                                           input longint start_cycle, input longint end_cycle);
    if (address <= 16'h03F) begin
      limit_model[address[5:0]] = data[12:0];
      function_used[address[5:0]] = 1'b1;
    end else begin
      case (address)
        REG_FLAP_THRESHOLD: flap_threshold = data[3:0];
        REG_SWEEP_INTERVAL: begin
          if (data != 0) begin
            if (!sweep_ever || sweep_stop_high < start_cycle) begin
              sweep_start_low = start_cycle;
              sweep_interval_min = data;
            end else if (data < sweep_interval_min) begin
              sweep_interval_min = data;
            end
            sweep_ever = 1'b1;
            sweep_stop_high = 64'h3fff_ffff_ffff_ffff;
          end else if (sweep_ever && sweep_register != 0) begin
            sweep_stop_high = end_cycle;
          end
          sweep_register = data;
        end
        REG_HOST_IPV4:      host_ipv4 = data;
        REG_HOST_VLAN:      host_vlan = data[11:0];
        REG_HOST_MAC_LOW:   host_mac_low = data;
        REG_HOST_MAC_HIGH:  host_mac_high = data[15:0];
        REG_HOST_FUNCTION:  host_function = data[5:0];
        default: ;
      endcase
    end
  endfunction

  // expected read value of a configuration register, or -1 where the caller checks
  function automatic longint register_expected(input logic [15:0] address);
    if (address <= 16'h03F) return limit_model[address[5:0]];
    case (address)
      REG_FLAP_THRESHOLD: return flap_threshold;
      REG_SWEEP_INTERVAL: return sweep_register;
      REG_HOST_IPV4:      return host_ipv4;
      REG_HOST_VLAN:      return host_vlan;
      REG_HOST_MAC_LOW:   return host_mac_low;
      REG_HOST_MAC_HIGH:  return host_mac_high;
      REG_HOST_FUNCTION:  return host_function;
      default:            return -1;
    endcase
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          outcome;
    longint      start_cycle;
    longint      end_cycle;
    window_access(1'b1, address, data, unused, outcome, start_cycle, end_cycle);
    if (outcome == OUTCOME_DONE) register_written(address, data, start_cycle, end_cycle);
    else if (register_writable(address)) fail($sformatf("write of %h to %h not done (outcome %0d)", data, address, outcome));
  endtask

  task automatic reg_read_timed(input logic [15:0] address, output logic [31:0] data,
                                output longint start_cycle, output longint end_cycle);
    int     outcome;
    longint expected;
    window_access(1'b0, address, '0, data, outcome, start_cycle, end_cycle);
    if (outcome != OUTCOME_DONE) begin
      if (register_exists(address)) fail($sformatf("read of %h not done (outcome %0d)", address, outcome));
      data = '0;
    end else begin
      expected = register_expected(address);
      if (expected >= 0 && data != expected[31:0]) begin
        fail($sformatf("register %h reads %h, expected %h", address, data, expected[31:0]));
      end
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    longint start_cycle;
    longint end_cycle;
    reg_read_timed(address, data, start_cycle, end_cycle);
  endtask

  task automatic reg_expect(input logic [15:0] address, input longint low, input longint high, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (longint'(data) < low || longint'(data) > high) begin
      if (low == high) fail($sformatf("%s reads %0d, expected %0d", what, data, low));
      else fail($sformatf("%s reads %0d, expected %0d to %0d", what, data, low, high));
    end
  endtask

  // ------------------------------------------------------------------
  // host commands

  localparam logic [1:0] HOST_INSERT = 2'd1;
  localparam logic [1:0] HOST_DELETE = 2'd2;
  localparam int RESULT_DONE       = 1;
  localparam int RESULT_NOT_FOUND  = 2;
  localparam int RESULT_STASH_FULL = 3;

  task automatic host_transfer(input logic [1:0] op, input logic [43:0] key, input logic [47:0] mac,
                               input logic [5:0] func, input int expected_result, output int result);
    binding_t    old;
    binding_t    next;
    logic [31:0] value;
    int          polls;
    bit          counted_low;
    longint      start_cycle;
    longint      end_cycle;
    if (host_ipv4 != key[31:0]) reg_write(REG_HOST_IPV4, key[31:0]);
    if (host_vlan != key[43:32]) reg_write(REG_HOST_VLAN, {20'd0, key[43:32]});
    if (op == HOST_INSERT) begin
      if (host_mac_low != mac[31:0]) reg_write(REG_HOST_MAC_LOW, mac[31:0]);
      if (host_mac_high != mac[47:32]) reg_write(REG_HOST_MAC_HIGH, {16'd0, mac[47:32]});
      if (host_function != func) reg_write(REG_HOST_FUNCTION, {26'd0, func});
    end

    // the command may take effect from here on
    old = lookup_model(key);
    next = absent_binding();
    next.created = old.created;
    if (op == HOST_INSERT) begin
      next.present = 1'b1;
      next.mac = mac;
      next.func = func;
      next.is_static = 1'b1;
      next.touch = cyc;
      next.move_time = cyc;
    end
    if (alternative.exists(key)) fail("two host commands on one key at once");
    alternative[key] = next;
    alternative_until[key] = 0;
    host_pending++;
    engine_quiet = 1'b0;
    counted_low = 1'b0;
    if (op == HOST_INSERT) begin
      stash_bound++;
      expect_insert_high++;
      if (old.created <= last_checkpoint) begin
        expect_insert_low++;
        counted_low = 1'b1;
      end
    end else if (old.created > last_checkpoint && expect_insert_low > 0) begin
      expect_insert_low--;
    end

    reg_write(REG_HOST_CMD, {30'd0, op});
    polls = 0;
    value = 32'h8000_0000;
    while (value[31] && polls < 200) begin
      reg_read_timed(REG_HOST_CMD, value, start_cycle, end_cycle);
      polls++;
    end
    if (value[31]) fail("host command still busy after 200 reads");
    if (value[30:3] != 0) fail($sformatf("HOST_CMD reads %h, reserved bits set", value));
    result = value[2:0];
    host_result = value[2:0];
    if (expected_result >= 0 && result != expected_result) begin
      fail($sformatf("host command %0d on key %h gave result %0d, expected %0d", op, key, result, expected_result));
    end
    if (alternative.exists(key)) begin
      if (op == HOST_INSERT && result == RESULT_STASH_FULL) begin
        alternative.delete(key);
        alternative_until.delete(key);
        host_pending--;
        stash_bound--;
        expect_insert_high--;
        if (counted_low) expect_insert_low--;
      end else begin
        alternative_until[key] = end_cycle + 8;
      end
    end else if (op == HOST_INSERT && result == RESULT_STASH_FULL) begin
      fail("a verdict showed a static insert that reported a full stash");
    end
    wait_core(12);
  endtask

  // host commands run in one process, for the same reason as window accesses
  bit          host_go;
  bit          host_done;
  logic [1:0]  host_request_op;
  logic [43:0] host_request_key;
  logic [47:0] host_request_mac;
  logic [5:0]  host_request_function;
  int          host_request_expected;
  int          host_reply;
  bit          host_lock;

  initial begin
    host_go = 1'b0;
    host_done = 1'b0;
    host_lock = 1'b0;
    forever begin
      wait (host_go);
      host_transfer(host_request_op, host_request_key, host_request_mac, host_request_function,
                    host_request_expected, host_reply);
      host_go = 1'b0;
      host_done = 1'b1;
    end
  end

  task automatic host_command(input logic [1:0] op, input logic [43:0] key, input logic [47:0] mac,
                              input logic [5:0] func, input int expected_result, output int result);
    while (host_lock) @(negedge core_clk);
    host_lock = 1'b1;
    host_request_op = op;
    host_request_key = key;
    host_request_mac = mac;
    host_request_function = func;
    host_request_expected = expected_result;
    host_done = 1'b0;
    host_go = 1'b1;
    wait (host_done);
    result = host_reply;
    host_lock = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // event pops

  task automatic event_pop(output logic [63:0] data, output bit empty);
    logic [31:0] high;
    logic [31:0] low;
    longint      start_cycle;
    longint      end_cycle;
    event_t      expected;
    pops_in_flight++;
    reg_read_timed(REG_EVENT_POP, high, start_cycle, end_cycle);
    pops_in_flight--;
    data = '0;
    if (high == 0) begin
      empty = 1'b1;
      if (event_queue.size() > 0 && event_queue[0].pushed < start_cycle) begin
        fail($sformatf("event pop found the queue empty, expected %h", event_queue[0].data));
        void'(event_queue.pop_front());
      end
    end else begin
      empty = 1'b0;
      if (event_queue.size() == 0) begin
        fail($sformatf("event pop returned %h with no event queued", high));
      end else begin
        expected = event_queue.pop_front();
        reg_read(REG_EVENT_LOW, low);
        data = {high, low};
        if (data != expected.data) fail($sformatf("event %h popped, expected %h", data, expected.data));
      end
    end
  endtask

  task automatic pop_all_events();
    logic [63:0] data;
    bit          empty;
    empty = 1'b0;
    while (!empty) event_pop(data, empty);
    reg_expect(REG_EVENT_LEVEL, 0, 0, "EVENT_LEVEL after popping every event");
  endtask

  // ------------------------------------------------------------------
  // checkpoint: wait for an idle engine, then compare every count and counter

  longint relocation_fails_seen;

  task automatic checkpoint_run(input bit compare_counts);
    logic [31:0] status;
    logic [31:0] inserts_first;
    logic [31:0] inserts_second;
    logic [31:0] relocation_fails;
    logic [31:0] value;
    int          tries;
    bit          idle;
    drain_core_queue();
    wait_core(20);
    if (alternative.size() != 0) fail("checkpoint with a host command unsettled");
    idle = 1'b0;
    tries = 0;
    while (!idle && tries < 80) begin
      reg_read(REG_STATUS, status);
      if (status[13:8] == 0) begin
        reg_read(REG_INSERT_COUNT, inserts_first);
        wait_core(300);
        reg_read(REG_STATUS, status);
        reg_read(REG_INSERT_COUNT, inserts_second);
        idle = (status[13:8] == 0) && (inserts_first == inserts_second);
      end
      if (!idle) wait_core(200);
      tries++;
    end
    if (!idle) fail($sformatf("engine never went idle (STATUS %h)", status));

    engine_quiet = 1'b1;
    stash_bound = 0;
    stash_full_forced = 1'b0;
    entry_pinned.delete();
    for (int f = 0; f < 64; f++) count_pending[f] = 0;
    last_checkpoint = cyc;

    if (status[0]) fail("STATUS shows clearing long after reset");
    if (status[16] && !sweep_ever) fail("STATUS shows a lost refresh without the sweep");
    if ((status & ~32'h0001_3F01) != 0) fail($sformatf("STATUS %h has reserved bits set", status));

    reg_read(REG_RELOC_FAIL, relocation_fails);
    if (longint'(inserts_second) < expect_insert_low
        || longint'(inserts_second) > expect_insert_high + (longint'(relocation_fails) - relocation_fails_seen)) begin
      fail($sformatf("INSERT_COUNT %0d, expected %0d to %0d (relocation failures %0d)", inserts_second,
                     expect_insert_low, expect_insert_high, longint'(relocation_fails) - relocation_fails_seen));
    end
    expect_insert_low = inserts_second;
    expect_insert_high = inserts_second;
    relocation_fails_seen = relocation_fails;

    reg_expect(REG_LEARN_COUNT, expect_learn, expect_learn, "LEARN_COUNT");
    reg_expect(REG_MOVE_COUNT, expect_move, expect_move, "MOVE_COUNT");
    reg_expect(REG_SPOOF_COUNT, expect_spoof, expect_spoof, "SPOOF_DROP_COUNT");
    reg_expect(REG_QUOTA_COUNT, expect_quota, expect_quota, "QUOTA_DROP_COUNT");
    reg_expect(REG_FLAP_COUNT, expect_flap, expect_flap, "FLAP_DROP_COUNT");
    reg_expect(REG_EVENT_DROP, expect_event_drop, expect_event_drop, "EVENT_DROP_COUNT");
    reg_read(REG_OVERFLOW_COUNT, value);
    if (longint'(value) < expect_overflow_low || longint'(value) > expect_overflow_high) begin
      fail($sformatf("STASH_OVERFLOW_COUNT %0d, expected %0d to %0d", value, expect_overflow_low, expect_overflow_high));
    end
    expect_overflow_low = value;
    expect_overflow_high = value;
    if (!sweep_ever) begin
      reg_expect(REG_EXPIRE_COUNT, 0, 0, "EXPIRE_COUNT without the sweep");
      reg_expect(REG_REFRESH_LOST, 0, 0, "REFRESH_LOST_COUNT without the sweep");
    end
    reg_expect(REG_EVENT_LEVEL, event_queue.size(), event_queue.size(), "EVENT_LEVEL");
    if (compare_counts) begin
      for (int f = 0; f < 64; f++) begin
        if (function_used[f]) reg_expect(REG_COUNT + f, count_low[f], count_low[f], $sformatf("COUNT[%0d]", f));
      end
    end
  endtask

  // checkpoints run in one process, for the same reason as window accesses
  bit checkpoint_go;
  bit checkpoint_done;
  bit checkpoint_counts;

  initial begin
    checkpoint_go = 1'b0;
    checkpoint_done = 1'b0;
    forever begin
      wait (checkpoint_go);
      checkpoint_run(checkpoint_counts);
      checkpoint_go = 1'b0;
      checkpoint_done = 1'b1;
    end
  end

  task automatic checkpoint(input bit compare_counts);
    checkpoint_counts = compare_counts;
    checkpoint_done = 1'b0;
    checkpoint_go = 1'b1;
    wait (checkpoint_done);
  endtask

  // ------------------------------------------------------------------
  // keys and traffic

  function automatic logic [43:0] fresh_key(input logic [43:0] key);
    key_used[key] = 1'b1;
    return key;
  endfunction

  function automatic logic [43:0] random_key();
    logic [63:0] value;
    value = prng.next();
    while (key_used.exists(value[43:0])) value = prng.next();
    return fresh_key(value[43:0]);
  endfunction

  function automatic logic [43:0] bucket_key(input logic [8:0] index_way0, input logic [8:0] index_way1);
    logic [43:0] key;
    key = solver.key_for(index_way0, index_way1, prng.next());
    while (key_used.exists(key)) key = solver.key_for(index_way0, index_way1, prng.next());
    return fresh_key(key);
  endfunction

  function automatic logic [43:0] group_key(input bit group_way0, input bit group_way1);
    logic [63:0] rows;
    rows = prng.next();
    return bucket_key({group_way0, rows[7:0]}, {group_way1, rows[15:8]});
  endfunction

  function automatic logic [47:0] random_mac();
    logic [63:0] value;
    value = prng.next();
    return value[47:0];
  endfunction

  function automatic logic [5:0] random_function();
    logic [63:0] value;
    value = prng.next();
    return value[5:0];
  endfunction

  function automatic bit is_present(input logic [43:0] key);
    binding_t b;
    b = lookup_model(key);
    return b.present;
  endfunction

  task automatic send_lookup(input logic [43:0] key);
    binding_t b;
    b = lookup_model(key);
    if (!b.present) fail($sformatf("lookup of key %h that the bench holds absent", key));
    send_key(key, b.mac, b.func);
  endtask

  task automatic send_random_lookup();
    if (present_list.size() == 0) send_idle(1);
    else send_lookup(present_list[prng.below(present_list.size())]);
  endtask

  task automatic learn_key(input logic [43:0] key, input logic [47:0] mac, input logic [5:0] func);
    send_key(key, mac, func);
    send_idle(10);
    if (!is_present(key)) fail($sformatf("key %h was not learned", key));
  endtask

  // learns at the engine's pace, idle cycles between them
  task automatic preload(input int target, input int gap);
    logic [43:0] key;
    while (present_list.size() < target) begin
      key = random_key();
      send_key(key, random_mac(), random_function());
      send_idle(gap - 1);
    end
    drain_core_queue();
  endtask

  function automatic real load_percent();
    return 100.0 * present_list.size() / 4096.0;
  endfunction

  // inserts over a window of traffic, read while the traffic runs
  bit     traffic_stop;
  real    measured_interval;

  task automatic measure_inserts(input int window_cycles);
    logic [31:0] first;
    logic [31:0] second;
    longint      start_first;
    longint      end_first;
    longint      start_second;
    longint      end_second;
    real         span;
    wait_core(300);
    reg_read_timed(REG_INSERT_COUNT, first, start_first, end_first);
    wait_core(window_cycles);
    reg_read_timed(REG_INSERT_COUNT, second, start_second, end_second);
    traffic_stop = 1'b1;
    span = (real'(start_second + end_second) - real'(start_first + end_first)) / 2.0;
    if (second <= first) begin
      fail($sformatf("no insert in a window of %0.0f cycles", span));
      measured_interval = span;
    end else begin
      measured_interval = span / real'(second - first);
    end
    note($sformatf("%0d inserts in %0.0f cycles", second - first, span));
  endtask

  // ------------------------------------------------------------------
  // traffic shapes

  // sustained random traffic: a new source every learn_every cycles, lookups of bound keys between
  task automatic random_traffic(input int learn_every);
    int c;
    c = 0;
    while (!traffic_stop) begin
      if (c % learn_every == 0) send_key(random_key(), random_mac(), random_function());
      else send_random_lookup();
      c++;
    end
  endtask

  // three or more flows whose buckets share one group in each way hold the engine off those groups
  logic [43:0] rotation_keys[$];
  logic [43:0] rotation_extra[$];
  logic [47:0] rotation_extra_mac[$];
  logic [5:0]  rotation_extra_function[$];

  // An extra descriptor is sent after a round only when one is queued. A flow repeated in its
  // place would find its bucket still held and leave both ways to the engine every round.
  task automatic rotation_traffic();
    int c;
    c = 0;
    while (!traffic_stop) begin
      send_lookup(rotation_keys[c % rotation_keys.size()]);
      c++;
      if (c % rotation_keys.size() == 0 && rotation_extra.size() > 0) begin
        send_key(rotation_extra.pop_front(), rotation_extra_mac.pop_front(), rotation_extra_function.pop_front());
      end
    end
  endtask

  function automatic void rotation_add(input logic [43:0] key, input logic [47:0] mac, input logic [5:0] func);
    rotation_extra.push_back(key);
    rotation_extra_mac.push_back(mac);
    rotation_extra_function.push_back(func);
  endfunction

  function automatic bit apart_from_rotation(input logic [43:0] key);
    foreach (rotation_keys[i]) begin
      if (index0(rotation_keys[i]) == index0(key) || index1(rotation_keys[i]) == index1(key)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // a key of the rotation's groups in buckets of no flow
  function automatic logic [43:0] rotation_group_key(input bit group_way0, input bit group_way1);
    logic [43:0] key;
    key = group_key(group_way0, group_way1);
    while (!apart_from_rotation(key)) key = group_key(group_way0, group_way1);
    return key;
  endfunction

  // keys in distinct buckets of the same groups, learned while the engine is free
  task automatic make_rotation(input bit group_way0, input bit group_way1, input int flows);
    logic [43:0] key;
    rotation_keys.delete();
    rotation_extra.delete();
    rotation_extra_mac.delete();
    rotation_extra_function.delete();
    while (rotation_keys.size() < flows) begin
      key = group_key(group_way0, group_way1);
      if (apart_from_rotation(key)) begin
        learn_key(key, random_mac(), random_function());
        rotation_keys.push_back(key);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // runs

  task automatic test_workload();
    int          new_key_every;
    int          sweep_interval;
    bit          sweep_given;
    longint      learned_before;
    longint      quota_before;
    logic [31:0] expired;
    logic [31:0] lost;
    overflow_policy = OVERFLOW_ALLOWED;
    if (!$value$plusargs("new_key_every=%d", new_key_every)) new_key_every = 16;
    if (new_key_every < 1) begin
      fail($sformatf("+new_key_every=%0d, expected 1 or more", new_key_every));
      return;
    end
    sweep_given = $value$plusargs("sweep_interval=%d", sweep_interval);
    preload(3250, 3);

    // The sweep stays stopped unless asked for, and then starts only here, so that the preload
    // and its ages are the same at every interval.
    if (sweep_given) begin
      reg_write(REG_SWEEP_INTERVAL, sweep_interval);
      note($sformatf("SWEEP_INTERVAL %0d written after the preload", sweep_interval));
    end
    checkpoint(1);
    note($sformatf("table load %0.1f%% before the window", load_percent()));
    learned_before = action_seen[1];
    quota_before = action_seen[4];
    traffic_stop = 1'b0;
    fork
      random_traffic(new_key_every);
      measure_inserts(4000);
    join
    note($sformatf("table load %0.1f%% after the window", load_percent()));
    $display("FIGURE learn_interval_cycles %0.1f", measured_interval);
    checkpoint(1);

    // The default run's cycles must not change, so only the sweep's counters are read here.
    note($sformatf("new key every %0d cycles: %0d learned and %0d quota drops since the traffic started",
                   new_key_every, action_seen[1] - learned_before, action_seen[4] - quota_before));
    if (sweep_given) begin
      reg_read(REG_EXPIRE_COUNT, expired);
      reg_read(REG_REFRESH_LOST, lost);
      note($sformatf("EXPIRE_COUNT %0d, REFRESH_LOST_COUNT %0d at the end", expired, lost));
    end
  endtask

  task automatic test_heavy_flow();
    logic [43:0] heavy;
    int          c;
    overflow_policy = OVERFLOW_ALLOWED;
    preload(3250, 3);
    checkpoint(1);
    heavy = present_list[prng.below(present_list.size())];
    traffic_stop = 1'b0;
    fork
      begin
        c = 0;
        while (!traffic_stop) begin
          if (c % 16 == 15) send_key(random_key(), random_mac(), random_function());
          else send_lookup(heavy);
          c++;
        end
      end
      measure_inserts(4000);
    join
    $display("FIGURE heavy_flow_learn_interval_cycles %0.1f", measured_interval);
    checkpoint(1);
  endtask

  task automatic test_alternating();
    logic [43:0] flow_a;
    logic [43:0] flow_b;
    bit          group_way0;
    bit          group_way1;
    int          c;
    logic [63:0] value;
    overflow_policy = OVERFLOW_ALLOWED;
    preload(3250, 3);
    checkpoint(1);
    value = prng.next();
    group_way0 = value[0];
    group_way1 = value[1];
    make_rotation(group_way0, group_way1, 2);
    flow_a = rotation_keys[0];
    flow_b = rotation_keys[1];
    checkpoint(1);

    // no learn of a function under its limit may be dropped here
    overflow_policy = OVERFLOW_FORBIDDEN;
    traffic_stop = 1'b0;
    fork
      begin
        c = 0;
        while (!traffic_stop) begin
          if (c % 32 == 31) send_key(group_key(group_way0, group_way1), random_mac(), random_function());
          else send_lookup(c % 2 ? flow_b : flow_a);
          c++;
        end
      end
      measure_inserts(4000);
    join
    $display("FIGURE alternating_learn_interval_cycles %0.1f", measured_interval);
    checkpoint(1);
    rotating_learn_interval();
  endtask

  // Three learned keys in one group of each way are looked up in turn on every cycle, with a new
  // random key on every eighth, over a table learned to 78% at one key every 14 cycles. The flows
  // hold the engine off their groups, so learns with a bucket there wait in the stash.
  localparam int  ROTATING_DRAWS = 16;
  // Run alternating takes ROTATING_DRAWS draws; run rotating takes +rotating_draws of them from
  // +seed, to bound the interval over more draws than the sign-off bench can afford.
  int rotating_draws = ROTATING_DRAWS;
  localparam int  ROTATING_LOAD = 3200;
  localparam int  ROTATING_WINDOW = 6400;

  // A draw may be no slower than an engine whose walks wait for their grant without a limit
  // (59.3 cycles a learn), and have at most 6 failed walks: with the walk's wait of 64 to 71
  // cycles a window has had 0 to 4, against 14 to 39 with a wait of 8 to 15. These bounds catch
  // an engine whose walks give up too soon. They do not bound the traffic: over 4,096 draws of
  // run rotating (make rotating-draws) 22 draws were slower than 59.3, for the keys drawn and not
  // for failed walks, so the 16 draws of run alternating pass by the draws of its seed.
  localparam real ROTATING_INTERVAL_MAX = 59.3;
  localparam int  ROTATING_FAILS_MAX = 6;

  function automatic logic [5:0] rotating_function();
    return 6'(prng.below(60));
  endfunction

  task automatic rotating_draw(input int draw, output real interval, output longint fails);
    logic [43:0] key;
    logic [43:0] fresh[$];
    logic [31:0] fails_before;
    logic [31:0] fails_after;
    logic [31:0] inserts_before;
    logic [31:0] inserts_after;
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    logic [8:0]  bucket0;
    logic [8:0]  bucket1;
    bit          group0;
    bit          group1;
    int          first;
    int          learned;

    core_restart();
    overflow_policy = OVERFLOW_ALLOWED;
    while (present_list.size() < ROTATING_LOAD) begin
      send_key(random_key(), random_mac(), rotating_function());
      send_idle(13);
    end

    // counters read while the table rests
    fork
      send_idle(2000);
      begin
        reg_read(REG_RELOC_FAIL, fails_before);
        reg_read(REG_INSERT_COUNT, inserts_before);
        reg_read(REG_OVERFLOW_COUNT, overflow_before);
      end
    join

    // flows on distinct buckets of the first key's groups
    rotation_keys.delete();
    rotation_keys.push_back(present_list[prng.below(present_list.size())]);
    bucket0 = index0(rotation_keys[0]);
    bucket1 = index1(rotation_keys[0]);
    group0 = bucket0[8];
    group1 = bucket1[8];
    first = prng.below(present_list.size());
    for (int i = 0; i < present_list.size() && rotation_keys.size() < 3; i++) begin
      key = present_list[(first + i) % present_list.size()];
      bucket0 = index0(key);
      bucket1 = index1(key);
      if (bucket0[8] == group0 && bucket1[8] == group1 && apart_from_rotation(key)) rotation_keys.push_back(key);
    end
    if (rotation_keys.size() < 3) begin
      fail($sformatf("draw %0d: no three learned keys on distinct buckets of one group in each way", draw));
      interval = 0.0;
      fails = 0;
      return;
    end

    for (int i = 0; i < ROTATING_WINDOW; i++) begin
      if (i % 8 == 4) begin
        key = random_key();
        fresh.push_back(key);
        send_key(key, random_mac(), rotating_function());
      end else begin
        send_lookup(rotation_keys[i % 3]);
      end
    end
    send_idle(10);
    reg_read(REG_RELOC_FAIL, fails_after);
    reg_read(REG_INSERT_COUNT, inserts_after);
    reg_read(REG_OVERFLOW_COUNT, overflow_after);

    learned = 0;
    foreach (fresh[i]) begin
      if (last_verdict.exists(fresh[i]) && last_verdict[fresh[i]][2:0] == ACT_LEARN) learned++;
    end
    interval = (learned > 0) ? real'(ROTATING_WINDOW) / real'(learned) : real'(ROTATING_WINDOW);
    fails = longint'(fails_after) - longint'(fails_before);
    note($sformatf("draw %0d, flows %h %h %h: %0d of %0d new keys learned, %0.1f cycles a learn; RELOCATION_FAIL_COUNT +%0d, INSERT_COUNT +%0d, STASH_OVERFLOW_COUNT +%0d",
                   draw, rotation_keys[0], rotation_keys[1], rotation_keys[2], learned, fresh.size(), interval,
                   fails, inserts_after - inserts_before, overflow_after - overflow_before));
    if (interval > ROTATING_INTERVAL_MAX) begin
      fail($sformatf("draw %0d under three rotating flows: %0.1f cycles a learn, more than %0.1f", draw, interval,
                     ROTATING_INTERVAL_MAX));
    end
    if (fails > ROTATING_FAILS_MAX) begin
      fail($sformatf("draw %0d under three rotating flows: RELOCATION_FAIL_COUNT rose by %0d, more than %0d", draw,
                     fails, ROTATING_FAILS_MAX));
    end

    // Counts are read after the last draw only. Reading all 64 of them takes about 6,000 cycles,
    // a tenth of a draw.
    checkpoint(draw == rotating_draws - 1);
  endtask

  task automatic rotating_learn_interval();
    real    interval;
    real    worst;
    real    best;
    real    total;
    longint fails;
    longint fails_low;
    longint fails_high;
    worst = 0.0;
    best = 1.0e9;
    total = 0.0;
    fails_low = 64'h7fff_ffff_ffff_ffff;
    fails_high = 0;
    for (int draw = 0; draw < rotating_draws; draw++) begin
      rotating_draw(draw, interval, fails);
      if (interval > worst) worst = interval;
      if (interval < best) best = interval;
      total += interval;
      if (fails < fails_low) fails_low = fails;
      if (fails > fails_high) fails_high = fails;
    end
    note($sformatf("%0d draws: %0.1f to %0.1f cycles a learn, mean %0.1f; RELOCATION_FAIL_COUNT +%0d to +%0d a window",
                   rotating_draws, best, worst, total / rotating_draws, fails_low, fails_high));
    $display("FIGURE rotating_learn_interval_cycles %0.1f", worst);
    overflow_policy = OVERFLOW_BOUNDED;
  endtask

  function automatic int ring_word(input bit reset_n, input bit valid, input bit sof, input logic [31:0] data);
    int id;
    id = ring_next_id;
    ring_next_id++;
    ring_push(reset_n, valid, sof, data, id);
    return id;
  endfunction

  task automatic wait_ring_result(input int id);
    int waited;
    waited = 0;
    while (!ring_result.exists(id) && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_result.exists(id)) fail("ring word never left the node");
  endtask

  task automatic test_resets();
    logic [43:0]  earlier[$];
    binding_t     earlier_binding[$];
    logic [43:0]  key;
    logic [43:0]  key_ignored;
    logic [43:0]  key_first;
    core_item_t   item;
    core_item_t   items[$];
    logic [31:0]  value;
    int           outcome;
    longint       start_cycle;
    longint       end_cycle;
    longint       verdicts_before;
    longint       release_edge;
    int           id_header;
    int           id_data;
    int           id_last;
    int           previous;
    logic [31:0]  written;

    overflow_policy = OVERFLOW_BOUNDED;
    preload(48, 8);
    checkpoint(1);
    reg_write(REG_LIMIT + 5, 77);
    foreach (present_list[i]) begin
      earlier.push_back(present_list[i]);
      earlier_binding.push_back(model[present_list[i]]);
    end
    node_write(NODE_WIN_ADDR, {16'd0, REG_LIMIT + 16'd5});

    // core reset alone, in the middle of traffic
    for (int i = 0; i < 800; i++) begin
      item.reset_n = !(i >= 100 && i < 250);
      item.valid = 1'b1;
      if (i < 100) begin
        key = (i % 10 == 9) ? random_key() : earlier[i % earlier.size()];
        item.data = make_desc(earlier_binding[i % earlier.size()].func, key, earlier_binding[i % earlier.size()].mac, 30'd0);
      end else if (i < 510) begin
        key = random_key();
        if (i == 509) key_ignored = key;
        item.data = make_desc(random_function(), key, random_mac(), 30'd0);
      end else if (i == 510 || i % 3 == 0) begin
        key_first = earlier[0];
        item.data = make_desc(earlier_binding[0].func, earlier[0], earlier_binding[0].mac, 30'd0);
      end else begin
        item.data = make_desc(earlier_binding[i % earlier.size()].func, earlier[i % earlier.size()],
                              earlier_binding[i % earlier.size()].mac, 30'd0);
      end
      items.push_back(item);
    end
    drain_core_queue();
    verdicts_before = verdicts_seen;
    fork
      begin
        foreach (items[i]) core_queue.push_back(items[i]);
        drain_core_queue();
      end
      begin
        while (!core_in_reset) @(negedge ring_clk);
        node_read(NODE_WIN_ADDR, value);
        window_access(1'b0, REG_LIMIT + 16'd5, '0, value, outcome, start_cycle, end_cycle);
        if (outcome != OUTCOME_NOT_READY) fail($sformatf("access during core reset gave outcome %0d", outcome));
        release_edge = clear_end - CLEAR_CYCLES + 1;
        if (end_cycle < release_edge) fail("access during core reset answered before the reset ended");
      end
    join
    send_idle(20);
    if (verdicts_seen - verdicts_before != 93 + 290) begin
      fail($sformatf("%0d verdicts around the core reset, expected %0d", verdicts_seen - verdicts_before, 93 + 290));
    end
    if (!is_present(key_first)) fail("the descriptor at R+260 was not processed");
    if (is_present(key_ignored)) fail("the descriptor at R+259 was processed");
    reg_read(REG_LIMIT + 5, value);
    checkpoint(1);

    // ring reset alone, in the middle of traffic
    reg_write(REG_LIMIT + 60, 33);
    traffic_stop = 1'b0;
    fork
      random_traffic(20);
      begin
        node_write(NODE_WIN_WDATA, 32'hCAFE0001);
        node_write(NODE_WIN_ADDR, {16'd0, REG_LEARN_COUNT});

        // a frame cut by the reset, then a frame in the first ring cycle after it
        void'(ring_word(1'b1, 1'b1, 1'b1, {8'd0, 1'b0, 1'b0, 4'h5, 2'd0, NODE_WIN_WDATA}));
        void'(ring_word(1'b0, 1'b1, 1'b0, 32'h1111_2222));
        void'(ring_word(1'b0, 1'b1, 1'b1, {8'd0, 1'b1, 1'b0, 4'h0, 2'd0, NODE_WIN_WDATA}));
        id_header = ring_word(1'b1, 1'b1, 1'b1, {8'd0, 1'b0, 1'b0, 4'h3, 2'd0, NODE_ID});
        id_data = ring_word(1'b1, 1'b1, 1'b0, 32'h0);
        wait_ring_result(id_data);
        if (ring_result[id_data] != NODE_ID_VALUE) fail("frame in the first ring cycle after reset not served");

        // a data word whose header came before the reset
        void'(ring_word(1'b1, 1'b1, 1'b1, {8'd0, 1'b0, 1'b0, 4'h0, 2'd0, NODE_ID}));
        void'(ring_word(1'b0, 1'b0, 1'b0, 32'h0));
        id_last = ring_word(1'b1, 1'b1, 1'b0, 32'h7654_3210);
        wait_ring_result(id_last);
        if (ring_result[id_last] != 32'h7654_3210) fail("data word without its header was not passed unchanged");
        node_read(NODE_WIN_ADDR, value);
        node_read(NODE_WIN_WDATA, value);
        node_read(NODE_WIN_STATUS, value);
        if (value != 0) fail($sformatf("WIN_STATUS %h after ring reset", value));
        node_read(NODE_WIN_RDATA, value);
        if (value != 0) fail($sformatf("WIN_RDATA %h after ring reset", value));

        // an access in flight when the ring resets, then an access to another register
        node_write(NODE_WIN_ADDR, {16'd0, REG_LEARN_COUNT});
        node_write(NODE_WIN_CTRL, 32'd0);
        void'(ring_word(1'b0, 1'b1, 1'b1, {8'd0, 1'b0, 1'b0, 4'h0, 2'd0, NODE_WIN_STATUS}));
        reg_read(REG_LIMIT + 60, value);
        reg_read(REG_LIMIT + 60, value);
        traffic_stop = 1'b1;
      end
    join
    checkpoint(1);

    // A ring reset at each of the first ring cycles of a window write. The ring and core clocks
    // drift against each other, so the repeats cut the handshake in different core states. The
    // write is either made or cancelled, never made in part.
    for (int trial = 0; trial < 24; trial++) begin
      previous = limit_model[61];
      written = 32'd100 + 32'(trial);
      node_write(NODE_WIN_ADDR, {16'd0, REG_LIMIT + 16'd61});
      node_write(NODE_WIN_WDATA, written);
      void'(ring_word(1'b1, 1'b1, 1'b1, {8'd0, 1'b1, 1'b0, 4'h0, 2'd0, NODE_WIN_CTRL}));
      void'(ring_word(1'b1, 1'b1, 1'b0, 32'd1));
      for (int i = 0; i < trial % 6; i++) void'(ring_word(1'b1, 1'b0, 1'b0, 32'd0));
      void'(ring_word(1'b0, 1'b0, 1'b0, 32'd0));

      // a read of WIN_ADDR's reset value, LIMIT[0], started by the first frame after the reset
      void'(ring_word(1'b1, 1'b1, 1'b1, {8'd0, 1'b1, 1'b0, 4'h0, 2'd0, NODE_WIN_CTRL}));
      void'(ring_word(1'b1, 1'b1, 1'b0, 32'd0));
      while (ring_queue.size() > 0) @(negedge ring_clk);
      value = 32'h1;
      while (value[0]) node_read(NODE_WIN_STATUS, value);
      if (value != 32'h2) fail($sformatf("WIN_STATUS %h after an access started just after a ring reset", value));
      window_access(1'b0, REG_LIMIT + 16'd61, '0, value, outcome, start_cycle, end_cycle);
      if (outcome != OUTCOME_DONE) begin
        fail($sformatf("read of LIMIT[61] after a ring reset gave outcome %0d", outcome));
      end else if (value != previous && value != written) begin
        fail($sformatf("LIMIT[61] reads %0d after a write of %0d cut by a ring reset, expected it or %0d",
                       value, written, previous));
      end
      limit_model[61] = value;
    end
    checkpoint(1);

    // A window write waits through a core reset and is cut by a ring reset near the end of the
    // core's startup, at a different point of the handshake in each trial. The core answers it
    // not ready or never sees it, so LIMIT[61] keeps its reset value. The core reset ends a
    // few core cycles after a ring edge, so that the ring reset falls at a new phase each time.
    for (int trial = 0; trial < 21; trial++) begin
      node_write(NODE_WIN_ADDR, {16'd0, REG_LIMIT + 16'd61});
      node_write(NODE_WIN_WDATA, 32'd7);
      drain_core_queue();
      core_reset_hold = 1'b1;
      wait_core(4);
      void'(ring_word(1'b1, 1'b1, 1'b1, {8'd0, 1'b1, 1'b0, 4'h0, 2'd0, NODE_WIN_CTRL}));
      void'(ring_word(1'b1, 1'b1, 1'b0, 32'd1));
      while (ring_queue.size() > 0) @(negedge ring_clk);
      repeat (4) @(negedge ring_clk);
      wait_core(1 + trial % 7);
      core_reset_hold = 1'b0;
      wait_core(22 + trial / 7 * 2);
      void'(ring_word(1'b0, 1'b0, 1'b0, 32'd0));
      while (ring_queue.size() > 0) @(negedge ring_clk);
      while (cyc <= clear_end + 2) @(negedge core_clk);
      node_read(NODE_WIN_STATUS, value);
      if (value != 0) fail($sformatf("WIN_STATUS %h after a ring reset", value));
      reg_read(REG_LIMIT + 61, value);
    end
    checkpoint(1);
    window_data_kept();
  endtask

  // WIN_RDATA after reads that end with error and with not ready
  task automatic window_data_kept();
    logic [31:0] value;
    int          outcome;
    longint      start_cycle;
    longint      end_cycle;

    reg_write(REG_LIMIT + 3, 77);
    reg_read(REG_LIMIT + 3, value);
    window_access(1'b0, 16'h0FF, '0, value, outcome, start_cycle, end_cycle);
    if (outcome != OUTCOME_ERROR) fail($sformatf("read of core address 0FF gave outcome %0d, expected error", outcome));
    node_read(NODE_WIN_RDATA, value);
    if (value != 77) fail($sformatf("WIN_RDATA %0d after a read that ended with error, expected 77", value));

    // a read that the core takes during the table clear
    drain_core_queue();
    core_reset_hold = 1'b1;
    wait_core(4);
    core_reset_hold = 1'b0;
    wait_core(2);
    window_access(1'b0, REG_LIMIT + 16'd3, '0, value, outcome, start_cycle, end_cycle);
    if (outcome != OUTCOME_NOT_READY) fail($sformatf("read during the table clear gave outcome %0d, expected not ready", outcome));
    node_read(NODE_WIN_RDATA, value);
    if (value != 77) fail($sformatf("WIN_RDATA %0d after a read that ended not ready, expected 77", value));
    while (cyc <= clear_end + 2) @(negedge core_clk);
    checkpoint(1);
  endtask

  // relocations: every key of a crowded set of buckets is looked up in turn, one per cycle
  task automatic crowd_rotation(input logic [43:0] keys[$], input int cycles, input logic [43:0] spoofed,
                                input int spoof_every, input int other_every);
    logic [43:0] key;
    binding_t    b;
    for (int c = 0; c < cycles; c++) begin
      if (spoof_every > 0 && c % spoof_every == spoof_every - 1) begin
        b = lookup_model(spoofed);
        send_key(spoofed, b.mac ^ 48'h1, b.func);
      end else if (other_every > 0 && c % other_every == other_every - 1) begin
        send_random_lookup();
      end else begin
        key = keys[c % keys.size()];
        if (is_present(key)) send_lookup(key);
        else send_idle(1);
      end
    end
  endtask

  task automatic test_relocation();
    logic [43:0] keys[$];
    logic [43:0] key;
    logic [43:0] static_key;
    logic [63:0] value;
    logic [8:0]  way0_index [2];
    logic [8:0]  way1_index [2];
    logic [31:0] fails_before;
    logic [31:0] fails_after;
    int          result;

    overflow_policy = OVERFLOW_ALLOWED;
    preload(200, 6);
    checkpoint(1);

    // nine keys on one bucket pair of eight slots, one of them static
    value = prng.next();
    way0_index[0] = value[8:0];
    way1_index[0] = value[24:16];
    static_key = bucket_key(way0_index[0], way1_index[0]);
    host_command(HOST_INSERT, static_key, random_mac(), 6'd9, RESULT_DONE, result);
    keys.push_back(static_key);
    reg_read(REG_RELOC_FAIL, fails_before);
    for (int i = 0; i < 8; i++) begin
      key = bucket_key(way0_index[0], way1_index[0]);
      send_key(key, random_mac(), random_function());
      keys.push_back(key);
      crowd_rotation(keys, 40, static_key, 5, 0);
    end
    crowd_rotation(keys, 3000, static_key, 5, 0);
    reg_read(REG_RELOC_FAIL, fails_after);
    if (fails_after == fails_before) fail("nine keys on eight slots gave no relocation failure");
    host_command(HOST_DELETE, keys[3], '0, '0, RESULT_DONE, result);
    crowd_rotation(keys, 400, static_key, 5, 0);
    checkpoint(1);

    // seventeen keys on two buckets in each way, sixteen slots
    keys.delete();
    value = prng.next();
    way0_index[0] = value[8:0];
    way0_index[1] = value[8:0] ^ 9'h0A5;
    way1_index[0] = value[24:16];
    way1_index[1] = value[24:16] ^ 9'h05A;
    static_key = bucket_key(way0_index[1], way1_index[0]);
    host_command(HOST_INSERT, static_key, random_mac(), 6'd10, RESULT_DONE, result);
    keys.push_back(static_key);
    for (int i = 0; i < 16; i++) begin
      key = bucket_key(way0_index[i % 2], way1_index[(i / 2) % 2]);
      send_key(key, random_mac(), random_function());
      keys.push_back(key);
      crowd_rotation(keys, 40, static_key, 7, 4);
    end
    crowd_rotation(keys, 3000, static_key, 7, 4);
    host_command(HOST_DELETE, keys[5], '0, '0, RESULT_DONE, result);
    crowd_rotation(keys, 400, static_key, 7, 4);
    checkpoint(1);

    relocation_victim_moves(4);
    relocation_full_stash(2);
    relocation_cross_spoofs(2);
    relocation_kept_entry();
    relocation_under_lookups();
  endtask

  // Sixteen keys of one function on one bucket pair, one every 400 cycles, with the sweep stopped.
  // From the ninth on every walk fails and leaves a victim pending, so the stash fills with
  // learns and victims. The entry kept for the victim of the walk in progress must stay free,
  // so the sixteenth finds the stash full.
  task automatic relocation_kept_entry();
    localparam logic [5:0] FUNCTION = 6'd9;
    logic [43:0] keys[$];
    logic [43:0] key;
    logic [63:0] value;
    logic [8:0]  way0_index;
    logic [8:0]  way1_index;
    logic [31:0] status;
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    bit          crowded;
    int          result;

    // a bucket pair that no key of the table can occupy
    do begin
      value = prng.next();
      way0_index = value[8:0];
      way1_index = value[24:16];
      crowded = 1'b0;
      foreach (present_list[i]) begin
        if (index0(present_list[i]) == way0_index || index1(present_list[i]) == way1_index) crowded = 1'b1;
      end
    end while (crowded);
    reg_read(REG_OVERFLOW_COUNT, overflow_before);
    for (int i = 0; i < 16; i++) begin
      key = bucket_key(way0_index, way1_index);
      keys.push_back(key);
      send_key(key, random_mac(), FUNCTION);
      send_idle(399);
    end

    // at most seven entries in use, and the last learn dropped for a full stash
    reg_read(REG_STATUS, status);
    reg_read(REG_OVERFLOW_COUNT, overflow_after);
    note($sformatf("%0d stash entries in use behind sixteen keys on one bucket pair", status[13:8]));
    if (status[13:8] > 7) fail($sformatf("STATUS shows %0d stash entries in use, so the kept entry was taken", status[13:8]));
    if (last_verdict[keys[15]] != 8'h0C) begin
      fail($sformatf("verdict %h for the sixteenth key on one bucket pair with seven entries in use, expected 0C",
                     last_verdict[keys[15]]));
    end
    if (overflow_after != overflow_before + 1) begin
      fail($sformatf("STASH_OVERFLOW_COUNT rose by %0d, expected 1", overflow_after - overflow_before));
    end

    // the pair drains once no more than eight keys are left on it
    for (int i = 8; i < 16; i++) begin
      if (is_present(keys[i])) host_command(HOST_DELETE, keys[i], '0, '0, RESULT_DONE, result);
    end
    checkpoint(1);
  endtask

  // A walk step offers the write of one way with the read of the other, and the placement that
  // follows can be offered while that write still waits. The flows below hold way 0, way 1 or
  // both, so that a step's read is granted alone, its write waits through the placement's
  // request, and an idle cycle then grants both writes at once. Every walk of the new keys stays
  // in 32 buckets of one group in each way.
  task automatic relocation_under_lookups();
    logic [43:0] pool [3][$];
    logic [43:0] crowd[$];
    logic [43:0] key;
    logic [63:0] value;
    bit          group0;
    bit          group1;
    logic [8:0]  rows0 [32];
    logic [8:0]  rows1 [32];
    logic [8:0]  held [2][2];
    logic [8:0]  bucket [2];
    int          schedule[$];
    int          kind;
    int          tries;

    value = prng.next();
    group0 = value[0];
    group1 = value[1];

    // flows that hold way 0, way 1 or both
    for (int i = 0; i < 16; i++) begin
      key = group_key(group0, ~group1);
      learn_key(key, random_mac(), random_function());
      pool[0].push_back(key);
      key = group_key(~group0, group1);
      learn_key(key, random_mac(), random_function());
      pool[1].push_back(key);
      key = group_key(group0, group1);
      learn_key(key, random_mac(), random_function());
      pool[2].push_back(key);
    end

    // 256 slots filled to about two thirds at the engine's pace
    foreach (rows0[i]) begin
      value = prng.next();
      rows0[i] = {group0, value[7:0]};
      rows1[i] = {group1, value[15:8]};
    end
    for (int i = 0; i < 170; i++) begin
      key = bucket_key(rows0[prng.below(32)], rows1[prng.below(32)]);
      crowd.push_back(key);
      send_key(key, random_mac(), random_function());
      send_idle(11);
    end
    send_idle(300);

    // Each period holds both ways for 6 to 9 cycles, frees one way for a cycle, holds both for
    // the 5 cycles until a granted read becomes a placement, and ends with an idle cycle.
    while (schedule.size() < 2000) begin
      repeat (6 + prng.below(4)) schedule.push_back(2);
      schedule.push_back(prng.below(2));
      repeat (5) schedule.push_back(2);
      schedule.push_back(3);
    end

    // a new key about every 40 cycles among the flows, none on a bucket that the core holds
    foreach (held[w, h]) held[w][h] = '1;
    foreach (schedule[c]) begin
      kind = schedule[c];
      if (kind == 3) begin
        send_idle(1);
        continue;
      end
      if (c % 40 == 39 && kind == 2) begin
        key = bucket_key(rows0[prng.below(32)], rows1[prng.below(32)]);
        crowd.push_back(key);
        send_key(key, random_mac(), random_function());
      end else begin
        tries = 0;
        do begin
          key = pool[kind][prng.below(16)];
          tries++;
        end while (tries < 8 && ((kind != 1 && (index0(key) == held[0][0] || index0(key) == held[0][1]))
                                 || (kind != 0 && (index1(key) == held[1][0] || index1(key) == held[1][1]))));
        send_lookup(key);
      end
      bucket[0] = index0(key);
      bucket[1] = index1(key);
      for (int w = 0; w < 2; w++) begin
        if (bucket[w] != held[w][0]) begin
          held[w][1] = held[w][0];
          held[w][0] = bucket[w];
        end
      end
    end

    // every key of the crowded buckets is still found
    send_idle(200);
    foreach (crowd[i]) begin
      if (is_present(crowd[i])) send_lookup(crowd[i]);
    end
    checkpoint(1);
  endtask

  // A failing walk with the stash full. Seven more keys of the crowded pair arrive while the
  // ninth walks, and learns take every usable entry. The entry kept for a failed walk's victim is
  // never taken by a learn, so the stash peaks at seven entries in use. Every commit then has to
  // park until the host deletes the new keys and the ninth. The counts, and an engine that goes
  // idle afterwards, show that no commit was lost or left half done while it waited.
  task automatic relocation_full_stash(input int rounds);
    localparam logic [5:0] FUNCTION = 6'd38;
    logic [43:0] keys[$];
    logic [43:0] added[$];
    logic [43:0] key;
    logic [63:0] value;
    logic [8:0]  way0_index;
    logic [8:0]  way1_index;
    logic [31:0] status;
    int          result;
    int          most;

    for (int round = 0; round < rounds; round++) begin
      keys.delete();
      added.delete();
      value = prng.next();
      way0_index = value[8:0];
      way1_index = value[24:16];
      for (int i = 0; i < 8; i++) begin
        key = bucket_key(way0_index, way1_index);
        learn_key(key, random_mac(), FUNCTION);
        keys.push_back(key);
      end
      checkpoint(1);

      // the ninth starts the walks, and seven more keys of the pair arrive in consecutive cycles
      key = bucket_key(way0_index, way1_index);
      send_key(key, random_mac(), FUNCTION);
      keys.push_back(key);
      crowd_rotation(keys, 60, keys[0], 0, 0);
      for (int i = 0; i < 7; i++) begin
        key = bucket_key(way0_index, way1_index);
        added.push_back(key);
        send_key(key, random_mac(), FUNCTION);
      end
      most = 0;
      for (int i = 0; i < 10; i++) begin
        crowd_rotation(keys, 60, keys[0], 0, 0);
        reg_read(REG_STATUS, status);
        if (status[13:8] > most) most = status[13:8];
      end
      note($sformatf("round %0d: at most %0d stash entries in use behind the failing walks", round, most));
      if (most != depth_low - 1) fail($sformatf("at most %0d stash entries in use behind the failing walks, expected %0d", most, depth_low - 1));

      // the pair drains once the new keys and the ninth are deleted
      foreach (added[i]) begin
        host_command(HOST_DELETE, added[i], '0, '0, is_present(added[i]) ? RESULT_DONE : RESULT_NOT_FOUND, result);
      end
      crowd_rotation(keys, 400, keys[0], 0, 0);
      host_command(HOST_DELETE, keys[8], '0, '0, RESULT_DONE, result);
      void'(keys.pop_back());
      crowd_rotation(keys, 200, keys[0], 0, 0);
      checkpoint(1);
      reg_expect(REG_COUNT + FUNCTION, bindings_of(FUNCTION), bindings_of(FUNCTION),
                 "COUNT after failed walks with the stash full");
    end
  endtask

  // dynamic bindings of one function, counted from the bench's table
  function automatic int bindings_of(input logic [5:0] f);
    binding_t b;
    int       total;
    total = 0;
    foreach (present_list[i]) begin
      b = lookup_model(present_list[i]);
      if (b.present && !b.is_static && b.func == f) total++;
    end
    return total;
  endfunction

  // Nine keys of one function on one bucket pair make every walk fail. A key is moved to a second
  // function soon after a lookup found its copy in a relocation register or the victim entry, and
  // any key not caught there is moved late in the round. Bursts also move seven of the eight
  // resident keys in consecutive cycles while a walk runs, so that the walk often ends on a key
  // that has gained a stash entry since it was taken, or ends with the stash full. Lookups then
  // have to find the moved binding, and the counts have to follow it, whichever key a failed walk
  // leaves as its victim.
  //
  // Each move takes a new MAC, and each function has bits that the other lacks. A victim kept
  // beside the newer entry of its key, or merged with it, then differs from the moved binding in
  // both, so a design that does not drop such a victim fails the lookups that follow.
  task automatic relocation_victim_moves(input int rounds);
    localparam logic [5:0] FIRST_FUNCTION = 6'd36;
    localparam logic [5:0] SECOND_FUNCTION = 6'd41;
    logic [43:0] keys[$];
    logic [43:0] extra;
    logic [43:0] key;
    logic [63:0] value;
    logic [8:0]  way0_index;
    logic [8:0]  way1_index;
    logic [31:0] fails_start;
    logic [31:0] fails_at_move;
    logic [31:0] fails_end;
    longint      moves_start;
    bit          moved [logic [43:0]];
    logic [43:0] burst[$];
    bit          caught;
    bit          move_seen;
    binding_t    b;
    int          result;
    int          exercised;
    int          kept;

    reg_write(REG_FLAP_THRESHOLD, 15);
    exercised = 0;
    for (int round = 0; round < rounds; round++) begin

      // eight keys fill the pair
      keys.delete();
      moved.delete();
      value = prng.next();
      way0_index = value[8:0];
      way1_index = value[24:16];
      for (int i = 0; i < 8; i++) begin
        key = bucket_key(way0_index, way1_index);
        learn_key(key, random_mac(), FIRST_FUNCTION);
        keys.push_back(key);
      end
      checkpoint(1);
      walk_copy_seen.delete();
      moves_start = victim_moves;
      reg_read(REG_RELOC_FAIL, fails_start);

      // the ninth starts the walks
      extra = bucket_key(way0_index, way1_index);
      send_key(extra, random_mac(), FIRST_FUNCTION);
      move_seen = 1'b0;
      traffic_stop = 1'b0;
      fork
        begin
          for (int c = 0; c < 1500; c++) begin
            caught = 1'b0;
            if (c % 300 == 150) begin
              kept = prng.below(keys.size());
              foreach (keys[i]) begin
                if (i != kept) burst.push_back(keys[i]);
              end
            end
            if (burst.size() > 0) begin
              key = burst.pop_front();
              caught = 1'b1;
            end
            foreach (keys[i]) begin
              if (!caught && !moved.exists(keys[i]) && walk_copy_seen.exists(keys[i])
                  && cyc - walk_copy_seen[keys[i]] <= 1) begin
                key = keys[i];
                caught = 1'b1;
                moved[key] = 1'b1;
              end
            end
            if (!caught && c >= 1200 && c % 40 == 0) begin
              foreach (keys[i]) begin
                if (!caught && !moved.exists(keys[i])) begin
                  key = keys[i];
                  caught = 1'b1;
                  moved[key] = 1'b1;
                end
              end
            end
            if (caught) begin
              b = lookup_model(key);
              send_key(key, random_mac(), (b.func == FIRST_FUNCTION) ? SECOND_FUNCTION : FIRST_FUNCTION);
            end else if (c % 9 == 8) begin
              if (is_present(extra)) send_lookup(extra);
              else send_idle(1);
            end else begin
              send_lookup(keys[c % 9]);
            end
          end
          traffic_stop = 1'b1;
        end
        begin
          while (!traffic_stop && victim_moves == moves_start) wait_core(1);
          if (victim_moves != moves_start) begin
            move_seen = 1'b1;
            reg_read(REG_RELOC_FAIL, fails_at_move);
          end
        end
      join
      reg_read(REG_RELOC_FAIL, fails_end);
      if (fails_end == fails_start) fail("nine keys on eight slots gave no relocation failure");
      if (move_seen && fails_end != fails_at_move) exercised++;
      note($sformatf("round %0d: %0d of %0d keys moved as walk victims, %0d failed walks, %0d after the first such move",
                     round, victim_moves - moves_start, keys.size(), fails_end - fails_start,
                     move_seen ? fails_end - fails_at_move : 0));

      // the pair drains once the ninth key is deleted
      host_command(HOST_DELETE, extra, '0, '0, RESULT_DONE, result);
      for (int c = 0; c < 200; c++) send_lookup(keys[c % keys.size()]);
      checkpoint(1);
      reg_expect(REG_COUNT + FIRST_FUNCTION, bindings_of(FIRST_FUNCTION), bindings_of(FIRST_FUNCTION),
                 "COUNT of the first function after failed walks");
      reg_expect(REG_COUNT + SECOND_FUNCTION, bindings_of(SECOND_FUNCTION), bindings_of(SECOND_FUNCTION),
                 "COUNT of the second function after failed walks");
    end
    if (exercised == 0) fail("no walk failed after a move of a walk victim");
    reg_write(REG_FLAP_THRESHOLD, 4);
  endtask

  // Nine static keys of one function on one empty bucket pair keep the walks failing. Five share a
  // MAC and four have their own. Between plain lookups, one of the four is sent with the shared
  // MAC, or a key with its own MAC and a second function. While the key is in a relocation
  // register, the MAC and function of such a lookup can match the other register, or its MAC alone
  // can match its own register, and every one must still be a spoof drop.
  task automatic relocation_cross_spoofs(input int rounds);
    localparam logic [5:0] FUNCTION = 6'd44;
    localparam logic [5:0] SECOND_FUNCTION = 6'd45;
    logic [43:0] keys[$];
    logic [47:0] macs[$];
    logic [43:0] key;
    logic [47:0] shared_mac;
    logic [63:0] value;
    logic [8:0]  way0_index;
    logic [8:0]  way1_index;
    logic [31:0] fails_start;
    logic [31:0] fails_end;
    longint      spoofs_start;
    bit          crowded;
    int          result;
    int          turn;

    for (int round = 0; round < rounds; round++) begin
      keys.delete();
      macs.delete();

      // a pair that holds no earlier binding, so that the walks stay on it
      crowded = 1'b1;
      while (crowded) begin
        value = prng.next();
        way0_index = value[8:0];
        way1_index = value[24:16];
        crowded = 1'b0;
        foreach (present_list[i]) begin
          if (index0(present_list[i]) == way0_index || index1(present_list[i]) == way1_index) crowded = 1'b1;
        end
      end
      shared_mac = random_mac();
      reg_read(REG_RELOC_FAIL, fails_start);
      for (int i = 0; i < 9; i++) begin
        key = bucket_key(way0_index, way1_index);
        keys.push_back(key);
        macs.push_back((i < 4) ? random_mac() : shared_mac);
        host_command(HOST_INSERT, key, macs[i], FUNCTION, RESULT_DONE, result);
      end

      spoofs_start = expect_spoof;
      for (int c = 0; c < 2000; c++) begin
        turn = c / 2;
        if (c % 2 == 0) begin
          send_lookup(keys[turn % 9]);
        end else if (turn % 2 == 0) begin
          send_key(keys[turn % 4], shared_mac, FUNCTION);
        end else begin
          send_key(keys[turn % 9], macs[turn % 9], SECOND_FUNCTION);
        end
      end
      send_idle(10);
      reg_read(REG_RELOC_FAIL, fails_end);
      if (fails_end == fails_start) fail("nine static keys on eight slots gave no relocation failure");
      if (expect_spoof != spoofs_start + 1000) begin
        fail($sformatf("%0d spoof drops for 1000 lookups of static keys with another field", expect_spoof - spoofs_start));
      end
      note($sformatf("round %0d: %0d failed walks under 1000 lookups with another MAC or function",
                     round, fails_end - fails_start));

      foreach (keys[i]) host_command(HOST_DELETE, keys[i], '0, '0, RESULT_DONE, result);
      checkpoint(1);
    end
  endtask

  task automatic test_migration();
    logic [43:0] key;
    logic [47:0] mac [5];
    logic [63:0] data;
    bit          empty;
    binding_t    b;
    longint      moves_before;
    bit          group_way0;
    bit          group_way1;

    overflow_policy = OVERFLOW_BOUNDED;
    for (int i = 0; i < 5; i++) mac[i] = random_mac();
    preload(150, 6);
    checkpoint(1);
    pop_all_events();

    // a moved source at full rate gives one move
    key = random_key();
    learn_key(key, mac[0], 6'd1);
    checkpoint(1);
    pop_all_events();
    moves_before = expect_move;
    for (int i = 0; i < 200; i++) send_key(key, mac[1], 6'd2);
    send_idle(10);
    if (expect_move != moves_before + 1) fail($sformatf("%0d moves for one migration", expect_move - moves_before));
    checkpoint(1);
    event_pop(data, empty);
    if (empty || data != make_event(2'd2, 6'd2, 6'd1, key)) fail("move event missing or wrong");
    reg_expect(REG_EVENT_LEVEL, 0, 0, "EVENT_LEVEL after one migration");

    // the same among other traffic
    moves_before = expect_move;
    for (int i = 0; i < 300; i++) begin
      if (i % 2) send_key(key, mac[2], 6'd3);
      else send_random_lookup();
    end
    send_idle(10);
    if (expect_move != moves_before + 1) fail("migration among other traffic gave more than one move");

    // a new MAC on the same function
    for (int i = 0; i < 100; i++) send_key(key, mac[3], 6'd3);
    send_idle(10);
    if (expect_move != moves_before + 2) fail("MAC change gave more than one move");
    checkpoint(1);
    b = lookup_model(key);
    if (b.move_high != 3) fail($sformatf("move count %0d after three moves", b.move_high));
    pop_all_events();

    // a migration while the engine is held off the key's groups
    group_way0 = index0(key) >> 8;
    group_way1 = index1(key) >> 8;
    make_rotation(group_way0, group_way1, 3);
    checkpoint(1);
    moves_before = expect_move;
    traffic_stop = 1'b0;
    for (int i = 0; i < 40; i++) rotation_add(key, mac[4], 6'd4);
    fork
      rotation_traffic();
      begin
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(20);
        traffic_stop = 1'b1;
      end
    join
    send_idle(10);
    if (expect_move != moves_before + 1) fail("migration with a blocked engine gave more than one move");
    checkpoint(1);
    pop_all_events();

    stash_cross_moves(27);
  endtask

  // Six fresh keys learned in consecutive cycles wait in the stash, and each is then sent once with
  // the MAC and function of the next one, or with a new function or a new MAC of its own. The
  // lookup's key matches one entry and its MAC and function can match another, and it must be
  // judged on its own entry, so every one is a move. The idle gap after the learns places the
  // lookups on the S6 compare, the bypass of the descriptor ahead and the stash after commits.
  task automatic stash_cross_moves(input int rounds);
    logic [43:0] keys [6];
    logic [47:0] macs [6];
    logic [5:0]  functions [6];
    logic [63:0] value;
    logic [31:0] status;
    longint      moves_before;
    int          kind;
    int          next;
    int          tries;

    reg_write(REG_FLAP_THRESHOLD, 15);
    for (int round = 0; round < rounds; round++) begin
      value = prng.next();
      for (int i = 0; i < 6; i++) begin
        keys[i] = random_key();
        macs[i] = random_mac();
        functions[i] = 6'(value[5:0] + 6'(7 * i));
      end
      kind = round % 3;
      moves_before = expect_move;
      foreach (keys[i]) send_key(keys[i], macs[i], functions[i]);
      send_idle((round / 3) % 9);

      for (int i = 0; i < 6; i++) begin
        next = (i + 1) % 6;
        case (kind)
          0: send_key(keys[i], macs[next], functions[next]);
          1: send_key(keys[i], macs[i], functions[next]);
          default: send_key(keys[i], macs[next], functions[i]);
        endcase
      end
      send_idle(10);
      for (int c = 0; c < 24; c++) send_lookup(keys[c % 6]);
      send_idle(10);
      if (expect_move != moves_before + 6) begin
        fail($sformatf("round %0d of stash cross moves: %0d moves for six keys", round, expect_move - moves_before));
      end

      // the next round's learns need the stash empty again
      tries = 0;
      reg_read(REG_STATUS, status);
      while (status[13:8] != 0 && tries < 20) begin
        wait_core(50);
        reg_read(REG_STATUS, status);
        tries++;
      end
      if (round % 9 == 8) begin
        checkpoint(1);
        pop_all_events();
      end
    end
    checkpoint(1);
    pop_all_events();
    reg_write(REG_FLAP_THRESHOLD, 4);
  endtask

  // expiries of one function while the same function learns, then counts against bindings
  task automatic test_expiry_count();
    localparam logic [5:0] FUNC = 6'd20;
    localparam int EXPIRY_TARGET = 40;
    localparam int RECENT_KEYS = 32;
    localparam longint CYCLE_LIMIT = 8 * SWEEP_PASS * 32;
    logic [43:0] keys[$];
    logic [43:0] filler[$];
    logic [43:0] key;
    logic [31:0] count_read;
    logic [31:0] expired_first;
    logic [31:0] expired_second;
    logic [31:0] expired_now;
    longint      gone_before;
    longint      gone;
    longint      sweep_start;
    int          bound;
    int          c;

    overflow_policy = OVERFLOW_BOUNDED;
    for (int i = 0; i < 6; i++) begin
      key = random_key();
      filler.push_back(key);
      learn_key(key, random_mac(), 6'd21 + i);
    end
    for (int i = 0; i < 60; i++) begin
      key = random_key();
      keys.push_back(key);
      send_key(key, random_mac(), FUNC);
      send_idle(7);
    end
    checkpoint(1);

    // A visit takes longer than one cycle, so the pass time is unknown. The traffic runs
    // until the expiry counter shows that bindings untouched since the start have expired.
    reg_write(REG_SWEEP_INTERVAL, 1);
    sweep_start = cyc;
    traffic_stop = 1'b0;
    fork
      begin
        c = 0;
        while (!traffic_stop) begin
          if (c % 32 == 0) begin
            key = random_key();
            keys.push_back(key);
            send_key(key, random_mac(), FUNC);
          end else if (c % 8 == 4) begin
            // only the newest keys are hit, so that older bindings age out
            key = keys[keys.size() - 1 - prng.below((keys.size() < RECENT_KEYS) ? keys.size() : RECENT_KEYS)];
            if (is_present(key)) send_lookup(key);
            else send_idle(1);
          end else begin
            send_lookup(filler[c % filler.size()]);
          end
          c++;
        end
      end
      begin
        expired_now = 0;
        while (expired_now < EXPIRY_TARGET && cyc < sweep_start + CYCLE_LIMIT) begin
          wait_core(2000);
          reg_read(REG_EXPIRE_COUNT, expired_now);
        end
        traffic_stop = 1'b1;
      end
    join
    reg_write(REG_SWEEP_INTERVAL, 0);
    note($sformatf("%0d expiries %0d cycles after the sweep started, %0d keys of function %0d sent",
                   expired_now, cyc - sweep_start, keys.size(), FUNC));
    if (expired_now < EXPIRY_TARGET) begin
      fail($sformatf("%0d expiries in %0d cycles of sweep at interval 1", expired_now, cyc - sweep_start));
    end
    send_idle(50);
    checkpoint(0);

    // the count before probing equals the bindings that are left
    reg_read(REG_COUNT + FUNC, count_read);
    reg_read(REG_EXPIRE_COUNT, expired_first);
    bound = 0;
    gone = 0;
    foreach (keys[i]) begin
      if (is_present(keys[i])) begin
        bound++;
        gone_before = expired_seen;
        send_lookup(keys[i]);
        send_idle(8);
        gone += expired_seen - gone_before;
      end
    end
    foreach (filler[i]) send_lookup(filler[i]);
    send_idle(10);
    note($sformatf("%0d of %0d bindings of function %0d had expired, %0d expiries seen in all", gone,
                   bound, FUNC, expired_seen));
    if (count_read != bound - gone) begin
      fail($sformatf("COUNT[%0d] %0d with %0d bindings left", FUNC, count_read, bound - gone));
    end
    if (expired_seen == 0) fail("no binding expired");
    if (expired_first != expired_seen) fail($sformatf("EXPIRE_COUNT %0d, %0d bindings found expired", expired_first, expired_seen));
    checkpoint(1);
    reg_read(REG_EXPIRE_COUNT, expired_second);
    if (expired_second != expired_first) fail("expiries after the sweep stopped");
  endtask

  // refreshed bindings at age 3 relocated just ahead of the sweep's visit
  task automatic test_refresh_aging();
    localparam int INTERVAL = 64;
    logic [43:0] keys[$];
    logic [43:0] key;
    logic [43:0] extra;
    logic [43:0] control;
    logic [43:0] held[$];
    logic [43:0] filler[$];
    logic [43:0] sheltered;
    logic [43:0] exposed;
    logic [8:0]  way0_index [2];
    logic [8:0]  way1_index [2];
    logic [31:0] value;
    logic [31:0] expired;
    logic [31:0] expired_start;
    longint      expired_before;
    logic [31:0] lost;
    logic [31:0] walks_before;
    logic [31:0] walks_after;
    longint      sweep_start;
    longint      sweep_end;
    longint      crowd_limit;
    longint      held_from;
    longint      held_until;
    binding_t    b;
    lsg_random   main_prng;
    int          result;

    overflow_policy = OVERFLOW_ALLOWED;

    // sixteen keys on four buckets: rows 200 and 201 of way 0, rows 10 and 11 of way 1
    way0_index[0] = {1'b0, 8'd200};
    way0_index[1] = {1'b0, 8'd201};
    way1_index[0] = {1'b0, 8'd10};
    way1_index[1] = {1'b0, 8'd11};
    for (int i = 0; i < 16; i++) begin
      key = bucket_key(way0_index[i % 2], way1_index[(i / 2) % 2]);
      keys.push_back(key);
      learn_key(key, random_mac(), 6'd30 + (i % 4));
      send_idle(30);
    end

    // A binding on row 255 of way 0 group 1 and row 12 of way 1 group 0 is never hit. Its
    // expiry in the fourth pass shows that the sweep aged the others to 3 and then reached them.
    control = bucket_key({1'b1, 8'd255}, {1'b0, 8'd12});
    learn_key(control, random_mac(), 6'd35);
    send_idle(30);

    // Six keys on row 100 of way 0 and row 100 of way 1 group 1 are not hit either. A bucket holds
    // four, so at least two of them are in way 0. They draw from a generator of their own, so that
    // the keys and addresses of the crowd below stay as they were.
    main_prng = prng;
    prng = new(64'h0008_A0C4_17E9_5B3D);
    for (int i = 0; i < 6; i++) begin
      key = bucket_key({1'b0, 8'd100}, {1'b1, 8'd100});
      held.push_back(key);
      learn_key(key, random_mac(), 6'd36);
      send_idle(30);
    end
    prng = main_prng;

    // Two more keys on row 101 of way 0 are never hit, and only the first is moved with the six.
    // The fourth pass then finds two aged slots in that bucket, one with a stash entry and one
    // without, so the second check of the visit decides the outcome. Eight keys on row 150 of way 0
    // and row 101 of way 1 group 1 fill both buckets first, which puts the two in way 0, and are
    // deleted once the two are written.
    main_prng = prng;
    prng = new(64'h0008_C3F7_4A1B_8E60);
    for (int i = 0; i < 8; i++) begin
      key = bucket_key({1'b1, 8'd150}, {1'b1, 8'd101});
      filler.push_back(key);
      learn_key(key, random_mac(), 6'd38);
    end
    checkpoint(1);
    sheltered = bucket_key({1'b0, 8'd101}, {1'b1, 8'd101});
    learn_key(sheltered, random_mac(), 6'd39);
    send_idle(30);
    exposed = bucket_key({1'b0, 8'd101}, {1'b1, 8'd101});
    learn_key(exposed, random_mac(), 6'd39);
    checkpoint(1);
    foreach (filler[i]) host_command(HOST_DELETE, filler[i], '0, '0, RESULT_DONE, result);
    held.push_back(sheltered);
    prng = main_prng;
    checkpoint(1);

    // With no descriptors a visit ends well within 64 cycles, so the visits keep the interval.
    // The hits come after the third pass and end some 10 visits before the fourth reaches row 200.
    window_access(1'b1, REG_SWEEP_INTERVAL, INTERVAL, value, result, sweep_start, sweep_end);
    if (result != OUTCOME_DONE) fail("SWEEP_INTERVAL write failed");
    register_written(REG_SWEEP_INTERVAL, INTERVAL, sweep_start, sweep_end);

    // About 40 visits before the fourth pass reaches row 100 of way 0, the held keys are moved
    // while three flows hold the engine off group 1 of both ways. The moves cannot be written, so
    // their stash entries stay until the flows stop, some 30 visits after rows 100 and 101. The
    // held keys of way 0 are then at age 3 with a stash entry, and the sweep must leave them.
    while (cyc < sweep_start + (3 * SWEEP_PASS + 60) * INTERVAL) send_idle(1);
    main_prng = prng;
    prng = new(64'h0008_B1D5_28FA_6C4E);
    make_rotation(1'b1, 1'b1, 3);

    // The flows' own learns are written before the flows start, or the flows would hold them in
    // the stash too and leave no room for the seven moves.
    value = 32'h0000_3F00;
    for (int i = 0; i < 20 && value[13:8] != 0; i++) reg_read(REG_STATUS, value);
    if (value[13:8] != 0) fail($sformatf("stash still in use ahead of the held moves (STATUS %h)", value));
    held_from = cyc;
    traffic_stop = 1'b0;
    fork
      rotation_traffic();
      begin
        foreach (held[i]) rotation_add(held[i], random_mac(), 6'd37);
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(20);
        foreach (held[i]) begin
          if (last_verdict[held[i]][2:0] != ACT_MOVE) fail($sformatf("held key %h was not moved", held[i]));
          entry_pinned[held[i]] = 1'b1;
        end
        while (cyc < sweep_end + (3 * SWEEP_PASS + 130) * INTERVAL) wait_core(1);
        foreach (held[i]) begin
          b = lookup_model(held[i]);
          rotation_add(held[i], b.mac, b.func);
        end
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(20);
        traffic_stop = 1'b1;
      end
    join
    held_until = cyc;
    foreach (held[i]) entry_pinned.delete(held[i]);
    prng = main_prng;
    send_idle(100);
    expired_before = expired_seen;
    send_lookup(exposed);
    send_idle(10);
    reg_read(REG_EXPIRE_COUNT, expired);
    note($sformatf("moves of %0d aged keys held in the stash over visits %0d to %0d of the fourth pass, %0d expiries",
                   held.size(), (held_from - sweep_start) / INTERVAL - 3 * SWEEP_PASS,
                   (held_until - sweep_end) / INTERVAL - 3 * SWEEP_PASS, expired));
    if (expired_seen != expired_before + 1) fail("the aged binding beside a held key did not expire");
    if (expired != expired_seen) begin
      fail($sformatf("EXPIRE_COUNT %0d after the sweep passed aged bindings with stash entries, %0d found expired",
                     expired, expired_seen));
    end
    while (cyc < sweep_start + (3 * SWEEP_PASS + 180) * INTERVAL) send_idle(1);

    // Hit each binding, then crowd the buckets so that the hit bindings move. The first hits are
    // 32 cycles apart, because a lost refresh request would stop every expiry for two passes.
    for (int round = 0; round < 3; round++) begin
      foreach (keys[i]) begin
        send_lookup(keys[i]);
        send_idle((round == 0) ? 31 : 3);
      end
    end
    reg_read(REG_RELOC_FAIL, walks_before);
    extra = bucket_key(way0_index[0], way1_index[0]);
    send_key(extra, random_mac(), 6'd34);
    keys.push_back(extra);

    // the crowd goes on until the control binding has expired and some 30 visits more
    crowd_limit = sweep_start + 5 * SWEEP_PASS * INTERVAL;
    traffic_stop = 1'b0;
    fork
      while (!traffic_stop) crowd_rotation(keys, 64, keys[0], 0, 0);
      begin
        reg_read(REG_EXPIRE_COUNT, expired_start);
        expired = expired_start;
        while (expired == expired_start && cyc < crowd_limit) reg_read(REG_EXPIRE_COUNT, expired);
        wait_core(64 * INTERVAL);
        traffic_stop = 1'b1;
      end
    join
    reg_read(REG_RELOC_FAIL, walks_after);
    note($sformatf("crowded until cycle %0d, sweep started at %0d, %0d walks ended in the stash", cyc,
                   sweep_start, walks_after - walks_before));
    if (walks_after == walks_before) fail("the crowded buckets saw no failed relocation walk");
    host_command(HOST_DELETE, extra, '0, '0, RESULT_DONE, result);
    reg_write(REG_SWEEP_INTERVAL, 0);
    send_idle(50);
    reg_read(REG_REFRESH_LOST, lost);
    if (lost != 0) fail($sformatf("%0d refresh requests lost, so expiries were held and the run shows nothing", lost));
    expired_before = expired_seen;
    reg_expect(REG_EXPIRE_COUNT, expired_before + 1, expired_before + 1, "EXPIRE_COUNT with every binding but one refreshed");
    send_lookup(control);
    send_idle(10);
    if (expired_seen != expired_before + 1) fail("the binding that was never hit did not expire");
    checkpoint(1);
    foreach (keys[i]) begin
      if (i < 16) send_lookup(keys[i]);
    end
    send_idle(10);
    if (expired_seen != expired_before + 1) fail("a refreshed binding expired");
  endtask

  // Move count probes of one binding time the sweep's visits to its bucket. With FLAP_THRESHOLD 1
  // a mismatch is flap-locked until a visit lowers the move count, and the first probe after the
  // visit's write is a move, which sets the count to 1 again.
  task automatic sweep_probe(input logic [43:0] key, input longint first, input longint last, output longint seen);
    binding_t    b;
    logic [47:0] mac;
    b = lookup_model(key);
    mac = random_mac();
    while (mac == b.mac) mac = random_mac();
    while (cyc < first) send_idle(1);
    last_verdict[key] = 8'hFF;
    seen = -1;
    while (seen < 0 && cyc <= last) begin
      send_key(key, mac, b.func);
      if (last_verdict[key][2:0] == ACT_MOVE) seen = cyc;
    end
    for (int i = 0; i < 10 && seen < 0; i++) begin
      send_idle(1);
      if (last_verdict[key][2:0] == ACT_MOVE) seen = cyc;
    end
    send_idle(10);
  endtask

  // The write's data goes to the node ahead, so that the access itself is one frame started at a
  // ring edge, and its core edge follows start_cycle by a nearly fixed delay.
  task automatic sweep_stage(input logic [31:0] interval);
    if (node_window_address != REG_SWEEP_INTERVAL) node_write(NODE_WIN_ADDR, {16'd0, REG_SWEEP_INTERVAL});
    if (node_window_wdata != interval) node_write(NODE_WIN_WDATA, interval);
  endtask

  task automatic sweep_write(input logic [31:0] interval, output longint start_cycle);
    logic [31:0] unused;
    int          result;
    longint      end_cycle;
    sweep_stage(interval);
    @(negedge ring_clk);
    window_access(1'b1, REG_SWEEP_INTERVAL, interval, unused, result, start_cycle, end_cycle);
    if (result != OUTCOME_DONE) fail($sformatf("SWEEP_INTERVAL write of %0d failed", interval));
    register_written(REG_SWEEP_INTERVAL, interval, start_cycle, end_cycle);
  endtask

  task automatic sweep_expect(input string what, input longint seen, input longint low, input longint high);
    note($sformatf("%s: visit seen at cycle %0d, expected %0d to %0d", what, seen, low, high));
    if (seen < low || seen > high) fail($sformatf("%s: visit seen at cycle %0d, expected %0d to %0d", what, seen, low, high));
  endtask

  // A new interval is written once the previous visit of the key is in, and the key's next visit
  // is expected after the visits still owed at the old interval and the rest of the pass at the
  // new one. The write's core edge is known to within SWEEP_SLACK cycles from the first visit.
  localparam int SWEEP_SLACK = 3;
  localparam int SWEEP_WINDOW = 40;

  task automatic sweep_new_interval(input logic [43:0] key, input longint previous, input int old_interval,
                                    input int interval, input int next_interval, input longint delay,
                                    output longint seen);
    longint written;
    longint counted;
    longint owed;
    longint expected;
    sweep_write(interval, written);
    counted = written - previous + delay;
    owed = counted / old_interval;
    if (counted % old_interval < SWEEP_SLACK || counted % old_interval > old_interval - SWEEP_SLACK) begin
      fail($sformatf("write of interval %0d too near an owed edge (%0d cycles counted)", interval, counted));
    end
    expected = written + delay + (SWEEP_PASS - owed) * interval;
    sweep_stage(next_interval);
    sweep_probe(key, expected - SWEEP_WINDOW, expected + SWEEP_WINDOW, seen);
    sweep_expect($sformatf("pass after interval %0d changed to %0d, %0d cycles counted", old_interval, interval, counted),
                 seen, expected - SWEEP_SLACK, expected + SWEEP_SLACK);
  endtask

  task automatic test_sweep_timing();
    localparam logic [5:0] FUNC = 6'd12;
    localparam int INTERVAL = 100;
    localparam int RAISED = 150;
    localparam int LOWERED = 32;
    logic [43:0] key;
    longint      written;
    longint      seen;
    longint      previous;
    longint      delay;
    longint      pass_one [2];
    longint      pass_two;
    int          visit;

    // a core reset returns the pass to its first bucket
    drain_core_queue();
    core_reset_hold = 1'b1;
    wait_core(4);
    core_reset_hold = 1'b0;
    while (cyc <= clear_end + 2) @(negedge core_clk);
    relocation_fails_seen = 0;

    overflow_policy = OVERFLOW_BOUNDED;
    reg_write(REG_FLAP_THRESHOLD, 1);
    key = bucket_key(9'd0, 9'd0);
    learn_key(key, random_mac(), FUNC);
    send_key(key, random_mac(), FUNC);
    send_idle(10);
    if (last_verdict[key][2:0] != ACT_MOVE) fail("first mismatch of the probe key was not a move");
    checkpoint(1);

    // From a stopped sweep the key's bucket is visit 0 or visit 512 of the pass, depending on its
    // way. The delay from the write's start to the probe's move is measured here and expected
    // again after every later write.
    sweep_write(INTERVAL, written);
    sweep_probe(key, written, written + (SWEEP_PASS / 2 + 20) * INTERVAL, seen);
    if (seen < 0) begin
      fail("no visit of the probe key's bucket after the sweep started");
      return;
    end
    visit = (seen - written > SWEEP_PASS / 4 * INTERVAL) ? SWEEP_PASS / 2 : 0;
    delay = seen - written - (visit + 1) * INTERVAL;
    note($sformatf("probe key in visit %0d of the pass, %0d cycles from the write's start to the move", visit, delay));
    if (delay + 20 >= INTERVAL) fail($sformatf("write and visit take %0d cycles, too long for this run", delay));

    // one pass at a steady interval is exactly 1,024 intervals
    previous = seen;
    sweep_stage(RAISED);
    sweep_probe(key, previous + SWEEP_PASS * INTERVAL - SWEEP_WINDOW, previous + SWEEP_PASS * INTERVAL + SWEEP_WINDOW, seen);
    sweep_expect($sformatf("pass at interval %0d", INTERVAL), seen, previous + SWEEP_PASS * INTERVAL,
                 previous + SWEEP_PASS * INTERVAL);

    // A raised interval written partway through an interval restarts the count. Counting on from
    // the previous visit would bring the key's next visit forward by the cycles counted before.
    previous = seen;
    sweep_new_interval(key, previous, INTERVAL, RAISED, LOWERED, delay, seen);

    // A cut below the cycles already counted restarts the count too, where owing a visit at once
    // would bring the key's next visit one interval sooner. The raise that follows comes after a
    // visit owed at the cut interval, which counts in the pass.
    previous = seen;
    sweep_new_interval(key, previous, RAISED, LOWERED, INTERVAL, delay, seen);
    previous = seen;
    sweep_new_interval(key, previous, LOWERED, INTERVAL, INTERVAL, delay, seen);

    // the same value written again leaves the count running
    previous = seen;
    send_idle(INTERVAL / 2);
    sweep_write(INTERVAL, written);
    sweep_stage(0);
    sweep_probe(key, previous + SWEEP_PASS * INTERVAL - SWEEP_WINDOW, previous + SWEEP_PASS * INTERVAL + SWEEP_WINDOW, seen);
    sweep_expect("pass with the interval written again", seen, previous + SWEEP_PASS * INTERVAL,
                 previous + SWEEP_PASS * INTERVAL);

    // Interval 0 stops the sweep within the interval after the visit, so nothing is owed. The
    // next write starts the count afresh and the pass goes on from the following bucket.
    previous = seen;
    sweep_write(0, written);
    sweep_stage(INTERVAL);
    sweep_probe(key, previous + SWEEP_PASS * INTERVAL - SWEEP_WINDOW, previous + SWEEP_PASS * INTERVAL + SWEEP_WINDOW, seen);
    if (seen >= 0) fail($sformatf("visit at cycle %0d with the sweep stopped", seen));
    sweep_write(INTERVAL, written);
    sweep_stage(1);
    sweep_probe(key, written + delay + SWEEP_PASS * INTERVAL - SWEEP_WINDOW, written + delay + SWEEP_PASS * INTERVAL + SWEEP_WINDOW, seen);
    sweep_expect("pass after a stop", seen, written + delay + SWEEP_PASS * INTERVAL - SWEEP_SLACK,
                 written + delay + SWEEP_PASS * INTERVAL + SWEEP_SLACK);

    // At interval 1 a visit is owed at every edge and the engine sets the pace. Two passes take
    // the same time, at least one cycle a visit and no longer than at interval 2.
    sweep_write(1, written);
    sweep_probe(key, written + SWEEP_PASS, written + 32 * SWEEP_PASS, seen);
    if (seen < 0) fail("no visit of the probe key within 32 cycles a visit at interval 1");
    for (int k = 0; k < 2 && seen >= 0; k++) begin
      previous = seen;
      sweep_probe(key, previous + SWEEP_PASS, previous + 32 * SWEEP_PASS, seen);
      pass_one[k] = seen - previous;
    end
    if (seen >= 0) begin
      note($sformatf("passes at interval 1: %0d and %0d cycles", pass_one[0], pass_one[1]));
      if (pass_one[0] != pass_one[1]) fail($sformatf("passes at interval 1 of %0d and %0d cycles", pass_one[0], pass_one[1]));
      if (pass_one[0] < SWEEP_PASS) fail($sformatf("pass of %0d cycles at interval 1", pass_one[0]));
    end
    sweep_write(2, written);
    sweep_probe(key, written + 2 * SWEEP_PASS, written + 32 * SWEEP_PASS, seen);
    previous = seen;
    if (seen >= 0) sweep_probe(key, previous + 2 * SWEEP_PASS, previous + 32 * SWEEP_PASS, seen);
    pass_two = seen - previous;
    note($sformatf("pass at interval 2: %0d cycles", pass_two));
    if (seen < 0 || previous < 0) fail("no visit of the probe key at interval 2");
    else if (pass_two < 2 * SWEEP_PASS || pass_two < pass_one[0]) fail($sformatf("pass of %0d cycles at interval 2", pass_two));

    sweep_write(0, written);
    checkpoint(1);
  endtask

  // ------------------------------------------------------------------
  // engine progress under held groups, and the sweep beside refreshes and moves

  task automatic core_restart();
    drain_core_queue();
    core_reset_hold = 1'b1;
    wait_core(4);
    core_reset_hold = 1'b0;
    while (cyc <= clear_end + 2) @(negedge core_clk);
    relocation_fails_seen = 0;
  endtask

  // The rotation's flows in turn, with the cycles at multiples of the period left free. An
  // extra descriptor takes the place of no flow and no free cycle, so it follows a whole round.
  task automatic gapped_rotation(input int period);
    int flow;
    flow = 0;
    while (!traffic_stop) begin
      if (cyc % period == 0) begin
        send_idle(1);
      end else if (flow == 0 && rotation_extra.size() > 0) begin
        send_key(rotation_extra.pop_front(), rotation_extra_mac.pop_front(), rotation_extra_function.pop_front());
        flow = -1;
      end else begin
        if (flow < 0) flow = 0;
        send_lookup(rotation_keys[flow]);
        flow = (flow + 1) % rotation_keys.size();
      end
    end
  endtask

  // A delete written without waiting for its end, for runs that bound its time themselves. The
  // node registers are staged first, so that the access is the one frame of WIN_CTRL and starts
  // at the first ring edge whose core cycle is at the given phase of the period.
  task automatic delete_start(input logic [43:0] key, input int period, input int phase, output longint written);
    binding_t    old;
    binding_t    next;
    logic [31:0] unused;
    int          outcome;
    longint      start_cycle;
    if (host_ipv4 != key[31:0]) reg_write(REG_HOST_IPV4, key[31:0]);
    if (host_vlan != key[43:32]) reg_write(REG_HOST_VLAN, {20'd0, key[43:32]});
    old = lookup_model(key);
    next = absent_binding();
    next.created = old.created;
    if (alternative.exists(key)) fail("two host commands on one key at once");
    alternative[key] = next;
    alternative_until[key] = 0;
    host_pending++;
    engine_quiet = 1'b0;
    if (old.created > last_checkpoint && expect_insert_low > 0) expect_insert_low--;
    if (node_window_address != REG_HOST_CMD) node_write(NODE_WIN_ADDR, {16'd0, REG_HOST_CMD});
    if (node_window_wdata != {30'd0, HOST_DELETE}) node_write(NODE_WIN_WDATA, {30'd0, HOST_DELETE});
    @(negedge ring_clk);
    while (cyc % period != phase) @(negedge ring_clk);
    window_access(1'b1, REG_HOST_CMD, {30'd0, HOST_DELETE}, unused, outcome, start_cycle, written);
    if (outcome != OUTCOME_DONE) fail($sformatf("HOST_CMD write of a delete of key %h not done", key));
  endtask

  task automatic delete_poll(input logic [43:0] key, input int polls_max, input int expected, output bit done);
    logic [31:0] value;
    longint      start_cycle;
    longint      end_cycle;
    int          polls;
    value = 32'h8000_0000;
    polls = 0;
    while (value[31] && polls < polls_max) begin
      reg_read_timed(REG_HOST_CMD, value, start_cycle, end_cycle);
      polls++;
    end
    done = !value[31];
    if (done) begin
      host_result = value[2:0];
      if (value[2:0] != expected) fail($sformatf("delete of key %h gave result %0d, expected %0d", key, value[2:0], expected));
      alternative_until[key] = end_cycle + 8;
    end
  endtask

  // A move taken while its key's commit waits for the table write replaces the committing
  // entry, and the reservation it replaces must come back whether the write lands or parks.
  // Flows with a free cycle every 15 let the commit read both buckets and then hold its write
  // off, and the moves come at spread phases of that wait.
  task automatic move_over_waiting_write();
    localparam logic [5:0] FUNC = 6'd3;
    localparam int PERIOD = 15;
    logic [43:0] key;

    reg_write(REG_FLAP_THRESHOLD, 15);
    checkpoint(1);
    key = rotation_group_key(1'b0, 1'b1);
    traffic_stop = 1'b0;
    fork
      gapped_rotation(PERIOD);
      begin
        wait_core(2 * PERIOD);
        rotation_add(key, random_mac(), FUNC);
        wait_core(3 * PERIOD);
        for (int i = 0; i < 14; i++) begin
          rotation_add(key, random_mac(), FUNC);
          wait_core(7 + i % 5);
        end
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(20);
        traffic_stop = 1'b1;
      end
    join
    note($sformatf("key %h of function %0d moved over its waiting commit, last verdict %h", key, FUNC, last_verdict[key]));

    // COUNT[3] against the bindings of function 3 once the engine is idle
    checkpoint(1);
    reg_write(REG_FLAP_THRESHOLD, 4);
  endtask

  // Three flows in turn with a free cycle every period. A learn in their groups must be
  // written within a few periods, because the free cycle grants both ways.
  task automatic gapped_learn(input int period);
    localparam logic [5:0] FUNC = 6'd5;
    logic [43:0] key;
    logic [31:0] status;
    longint      learned;
    longint      start_cycle;
    longint      end_cycle;

    key = rotation_group_key(1'b0, 1'b1);
    traffic_stop = 1'b0;
    fork
      gapped_rotation(period);
      begin
        wait_core(4 * period);
        rotation_add(key, random_mac(), FUNC);
        while (rotation_extra.size() > 0) wait_core(1);
        learned = cyc;
        wait_core(10);
        if (last_verdict[key][2:0] != ACT_LEARN) fail($sformatf("new key %h between the flows not learned", key));
        while (cyc < learned + 10 * period) wait_core(1);
        reg_read_timed(REG_STATUS, status, start_cycle, end_cycle);
        note($sformatf("free cycle every %0d: STATUS %h read %0d to %0d cycles after the learn", period, status,
                       start_cycle - learned, end_cycle - learned));
        if (status[13:8] != 0) begin
          fail($sformatf("learn between three flows with a free cycle every %0d cycles still in the stash %0d cycles later (STATUS %h)",
                         period, start_cycle - learned, status));
        end
        traffic_stop = 1'b1;
      end
    join
    checkpoint(1);
  endtask

  // The same flows and host deletes of keys in their groups. A delete's reads can fall into
  // a cadence that keeps missing the free cycle, so the deletes start at every phase of it.
  task automatic gapped_delete(input int period);
    localparam logic [5:0] FUNC = 6'd6;
    logic [43:0] keys[$];
    logic [43:0] busy_key;
    longint      written;
    bit          done;

    for (int phase = 0; phase < period; phase++) begin
      keys.push_back(rotation_group_key(1'b0, 1'b1));
      learn_key(keys[phase], random_mac(), FUNC);
      send_idle(30);
    end
    checkpoint(1);
    done = 1'b1;
    traffic_stop = 1'b0;
    fork
      gapped_rotation(period);
      begin
        for (int phase = 0; phase < period && done; phase++) begin
          if (host_vlan != keys[phase][43:32]) reg_write(REG_HOST_VLAN, {20'd0, keys[phase][43:32]});
          if (host_ipv4 != keys[phase][31:0]) reg_write(REG_HOST_IPV4, keys[phase][31:0]);
          wait_core(2 * period);
          delete_start(keys[phase], period, phase, written);
          while (cyc < written + 10 * period) wait_core(1);
          delete_poll(keys[phase], 1, RESULT_DONE, done);
          busy_key = keys[phase];
          if (!done) begin
            fail($sformatf("delete between three flows with a free cycle every %0d cycles still busy %0d cycles after its write (phase %0d)",
                           period, cyc - written, phase));
          end
          wait_core(20);
        end
        traffic_stop = 1'b1;
      end
    join
    if (!done) begin
      delete_poll(busy_key, 20, RESULT_DONE, done);
      if (!done) fail("delete still busy after the flows stopped");
    end
    checkpoint(1);
  endtask

  // A delete that waits for the flows' groups must not stop the sweep elsewhere. Eight keys on
  // rows 1 to 8 of way 0 group 0 are moved once, and eight fillers make their way-1 bucket full,
  // so they sit in way 0. While three flows hold group 1 of both ways, a delete of a key in
  // that group is written and then SWEEP_INTERVAL 1, which owes the first visits of the pass
  // to those rows. Probes of a function with LIMIT 0 at FLAP_THRESHOLD 1 then show each move
  // count: a quota drop once a visit has lowered it, a flap lock if no visit came.
  task automatic sweep_beside_delete();
    localparam logic [5:0] FUNC = 6'd21;
    localparam logic [5:0] LOCKED = 6'd22;
    localparam int SWEEP_CYCLES = 3000;
    logic [43:0] keys[$];
    logic [43:0] key;
    logic [43:0] doomed;
    longint      written;
    bit          done;

    core_restart();
    for (int i = 0; i < 8; i++) begin
      learn_key(bucket_key({1'b0, 8'd200}, {1'b0, 8'd40}), random_mac(), FUNC);
      send_idle(30);
    end
    for (int i = 0; i < 8; i++) begin
      key = bucket_key({1'b0, 8'(i + 1)}, {1'b0, 8'd40});
      keys.push_back(key);
      learn_key(key, random_mac(), FUNC);
      send_idle(30);
      send_key(key, random_mac(), FUNC);
      send_idle(30);
      if (last_verdict[key][2:0] != ACT_MOVE) fail($sformatf("key %h was not moved", key));
    end
    make_rotation(1'b1, 1'b1, 3);
    doomed = rotation_group_key(1'b1, 1'b1);
    learn_key(doomed, random_mac(), FUNC);
    checkpoint(1);
    if (host_vlan != doomed[43:32]) reg_write(REG_HOST_VLAN, {20'd0, doomed[43:32]});
    if (host_ipv4 != doomed[31:0]) reg_write(REG_HOST_IPV4, doomed[31:0]);

    traffic_stop = 1'b0;
    fork
      rotation_traffic();
      begin
        wait_core(30);
        delete_start(doomed, 1, 0, written);
        reg_write(REG_SWEEP_INTERVAL, 1);
        wait_core(SWEEP_CYCLES);
        reg_write(REG_SWEEP_INTERVAL, 0);
        traffic_stop = 1'b1;
      end
    join
    delete_poll(doomed, 20, RESULT_DONE, done);
    if (!done) fail("delete still busy after the flows stopped");

    reg_write(REG_FLAP_THRESHOLD, 1);
    reg_write(REG_LIMIT + LOCKED, 0);
    send_idle(10);
    foreach (keys[i]) send_key(keys[i], random_mac(), LOCKED);
    send_idle(10);
    foreach (keys[i]) begin
      if (last_verdict[keys[i]] != 8'h1C) begin
        fail($sformatf("key %h on row %0d of way 0 group 0: verdict %h, expected quota drop 1c after %0d cycles of sweep beside a waiting delete",
                       keys[i], i + 1, last_verdict[keys[i]], SWEEP_CYCLES));
      end
    end
    checkpoint(1);
    reg_write(REG_FLAP_THRESHOLD, 4);
  endtask

  // The sweep beside refreshes and moves. Bindings are put on chosen rows of way 0 group 0:
  // eight fillers fill row 60 of way 0 group 1 and row 60 of way 1 group 1, the second bucket of
  // every other key. A probe key on row 0 calibrates the visits, as its first visit lowers its move count
  // and turns its flap locks at FLAP_THRESHOLD 1 into a move. Visit k of the run is then seen
  // k intervals after that.
  task automatic sweep_refresh_and_move();
    localparam int INTERVAL = 32;
    localparam int PAIRS = 20;
    localparam int MOVES = 48;
    localparam logic [5:0] FUNC = 6'd24;
    localparam logic [8:0] FULL = {1'b1, 8'd60};
    logic [43:0] probe;
    logic [43:0] refreshed[$];
    logic [43:0] leading[$];
    logic [43:0] moved[$];
    logic [31:0] value;
    longint      expired_first;
    longint      written;
    longint      seen;
    longint      pair_start;
    longint      expired_before;

    core_restart();
    reg_write(REG_FLAP_THRESHOLD, 1);
    for (int i = 0; i < 8; i++) begin
      learn_key(bucket_key(FULL, FULL), random_mac(), FUNC);
      send_idle(30);
    end
    probe = bucket_key({1'b0, 8'd0}, FULL);
    learn_key(probe, random_mac(), FUNC);
    send_idle(30);
    send_key(probe, random_mac(), FUNC);
    send_idle(30);

    // bindings moved about their visits in the fourth pass: even rows 10 to 104
    for (int i = 0; i < MOVES; i++) begin
      moved.push_back(bucket_key({1'b0, 8'(10 + 2 * i)}, FULL));
      learn_key(moved[i], random_mac(), FUNC);
      send_idle(30);
    end

    // pairs of a refresh that ends as the next one is requested: rows 150 to 169 and 180 to 199
    for (int i = 0; i < PAIRS; i++) begin
      refreshed.push_back(bucket_key({1'b0, 8'(150 + i)}, FULL));
      learn_key(refreshed[i], random_mac(), FUNC);
      send_idle(30);
      leading.push_back(bucket_key({1'b0, 8'(180 + i)}, FULL));
      learn_key(leading[i], random_mac(), FUNC);
      send_idle(30);
    end
    checkpoint(1);

    sweep_write(INTERVAL, written);
    sweep_probe(probe, written, written + 3 * INTERVAL + 60, seen);
    if (seen < 0) begin
      fail("no visit of the probe key's bucket after the sweep started");
      return;
    end

    // In the third pass, after row 204, each leading binding is hit and its refresh runs. The
    // other binding of the pair is hit 4 to 23 cycles later, so that its request meets the end
    // of that refresh at one of the offsets. Both must then survive the fourth pass.
    pair_start = seen + (2 * SWEEP_PASS + 205) * INTERVAL;
    for (int i = 0; i < PAIRS; i++) begin
      while (cyc < pair_start + i * 3 * INTERVAL) send_idle(1);
      send_lookup(leading[i]);
      send_idle(3 + i);
      send_lookup(refreshed[i]);
    end

    // In the fourth pass each moved binding, now at age 3, gets a new MAC at an offset from 30
    // cycles before to 17 after its visit is seen, that is from about 12 before to 35 after the
    // visit is owed. Its stash entry protects it from the visit's check on, so no binding may
    // expire whose move verdict was a move.
    for (int i = 0; i < MOVES; i++) begin
      while (cyc < seen + (3 * SWEEP_PASS + 10 + 2 * i) * INTERVAL - 30 + i) send_idle(1);
      send_key(moved[i], random_mac(), FUNC);
    end
    while (cyc < seen + (3 * SWEEP_PASS + 120) * INTERVAL) send_idle(1);
    reg_read(REG_EXPIRE_COUNT, value);
    expired_first = expired_seen;
    note($sformatf("%0d bindings moved about their visits, EXPIRE_COUNT %0d, %0d expiries shown by verdicts",
                   MOVES, value, expired_seen));
    if (value != expired_seen) begin
      fail($sformatf("EXPIRE_COUNT %0d after moves about the visits, %0d bindings found expired: a moved binding expired",
                     value, expired_seen));
    end

    while (cyc < seen + (3 * SWEEP_PASS + 205) * INTERVAL) send_idle(1);
    sweep_write(0, written);
    reg_expect(REG_REFRESH_LOST, 0, 0, "REFRESH_LOST_COUNT with at most two refreshes queued");
    for (int i = 0; i < PAIRS; i++) begin
      send_lookup(refreshed[i]);
      send_lookup(leading[i]);
    end
    send_idle(10);
    for (int i = 0; i < PAIRS; i++) begin
      if (last_verdict[refreshed[i]] != 8'h10) begin
        fail($sformatf("binding %h hit %0d cycles after another binding's refresh in the third pass: verdict %h after the fourth pass, expected permit 10",
                       refreshed[i], 4 + i, last_verdict[refreshed[i]]));
      end
    end
    reg_expect(REG_EXPIRE_COUNT, value + expired_seen - expired_first, value + expired_seen - expired_first,
               "EXPIRE_COUNT after the pairs' visits");
    checkpoint(1);
    reg_write(REG_FLAP_THRESHOLD, 4);
  endtask

  // A slot with a queued refresh is protected from its visit's expiry, and only that slot
  // (Lifou-SG specification, "Sweep"). Bindings at age 3 on chosen rows of way 0 group 0 and way 1
  // group 0 are each hit once in the fourth pass, at offsets one cycle apart about their own visit,
  // so that some lookups read the slot before the visit and reach S7 before the visit's write is
  // granted: their refresh then waits in the queue behind the visit, and only the queued refresh
  // keeps the slot. A hit whose verdict was a permit must be found again after the pass; a hit
  // that came after the expiry learns the key again and counts as an expiry. Then, on row 120 and
  // row 124 of group 0, four bindings at age 3 fill the bucket of the visited way and four more the
  // bucket of the same row in the other way. The four of the other way are hit where the queue
  // kept a slot above, so that a refresh of each slot of that row waits in the queue at the visit,
  // and the four of the visited way must expire all the same. Eight fillers fill row 255 of group 1
  // in both ways, the second bucket of every other key, so that each key lies in the way chosen for
  // it and no lookup here reads a visited bucket of another key. A probe key on row 0 of way 0
  // times the visits as in sweep_refresh_and_move.
  task automatic sweep_queued_refresh();
    localparam int INTERVAL = 32;
    localparam int HITS = 48;
    localparam int FIRST_OFFSET = -40;
    localparam int MIN_AHEAD = 25;
    localparam int QUEUED_AHEAD = 16;
    localparam logic [5:0] FUNC = 6'd26;
    localparam logic [8:0] FULL = {1'b1, 8'd255};
    logic [43:0] probe;
    logic [43:0] fillers[$];
    logic [43:0] aged [2][HITS];
    logic [7:0]  hit_verdict [2][HITS];
    logic [43:0] doomed [2][4];
    logic [43:0] beside [2][4];
    logic [7:0]  row [2];
    longint      written;
    longint      seen;
    longint      visit;
    int          permits [2];
    int          expired_at_hit [2];
    int          last_permit [2];
    int          first_expired [2];
    int          offset;

    core_restart();
    reg_write(REG_FLAP_THRESHOLD, 1);
    for (int i = 0; i < 8; i++) begin
      fillers.push_back(bucket_key(FULL, FULL));
      learn_key(fillers[i], random_mac(), FUNC);
      send_idle(30);
    end
    probe = bucket_key({1'b0, 8'd0}, FULL);
    learn_key(probe, random_mac(), FUNC);
    send_idle(30);
    send_key(probe, random_mac(), FUNC);
    send_idle(30);
    for (int i = 0; i < HITS; i++) begin
      aged[0][i] = bucket_key({1'b0, 8'(10 + 2 * i)}, FULL);
      learn_key(aged[0][i], random_mac(), FUNC);
      send_idle(30);
      aged[1][i] = bucket_key(FULL, {1'b0, 8'(10 + 2 * i)});
      learn_key(aged[1][i], random_mac(), FUNC);
      send_idle(30);
    end
    // Row 120 is visited in way 0 beside hits of way 1, and row 124 in way 1 beside hits of way 0.
    row[0] = 8'd120;
    row[1] = 8'd124;
    for (int v = 0; v < 2; v++) begin
      for (int k = 0; k < 4; k++) begin
        doomed[v][k] = (v == 0) ? bucket_key({1'b0, row[v]}, FULL) : bucket_key(FULL, {1'b0, row[v]});
        learn_key(doomed[v][k], random_mac(), FUNC);
        send_idle(30);
        beside[v][k] = (v == 0) ? bucket_key(FULL, {1'b0, row[v]}) : bucket_key({1'b0, row[v]}, FULL);
        learn_key(beside[v][k], random_mac(), FUNC);
        send_idle(30);
      end
    end
    checkpoint(1);

    sweep_write(INTERVAL, written);
    sweep_probe(probe, written, written + 3 * INTERVAL + 60, seen);
    if (seen < 0) begin
      fail("no visit of the probe key's bucket after the sweep started");
      return;
    end

    // Visit v of pass p (from 0) is seen at seen + (p * SWEEP_PASS + v) * INTERVAL. The way 0
    // bindings of row 124 are hit in the third pass after their visit, so that they are at age 1,
    // not 3, in the fourth.
    while (cyc < seen + (2 * SWEEP_PASS + 300) * INTERVAL) send_idle(1);
    foreach (beside[1][k]) begin
      send_lookup(beside[1][k]);
      send_idle(3);
    end
    for (int w = 0; w < 2; w++) begin
      permits[w] = 0;
      expired_at_hit[w] = 0;
      last_permit[w] = -1000;
      first_expired[w] = 1000;
      for (int i = 0; i < HITS; i++) begin
        visit = seen + (3 * SWEEP_PASS + 512 * w + 10 + 2 * i) * INTERVAL;
        while (cyc < visit + FIRST_OFFSET + i) send_idle(1);
        last_verdict[aged[w][i]] = 8'hFF;
        send_lookup(aged[w][i]);
        send_idle(20);
        hit_verdict[w][i] = last_verdict[aged[w][i]];
        if (hit_verdict[w][i] == 8'h10) begin
          permits[w]++;
          last_permit[w] = FIRST_OFFSET + i;
        end else if (hit_verdict[w][i][2:0] == ACT_LEARN) begin
          expired_at_hit[w]++;
          if (first_expired[w] == 1000) first_expired[w] = FIRST_OFFSET + i;
        end else begin
          fail($sformatf("hit of aged binding %h in way %0d gave verdict %h, expected permit 10 or a learn",
                         aged[w][i], w, hit_verdict[w][i]));
        end
      end
      // The other way's bindings of this way's row are hit 16 to 13 cycles ahead of the first
      // offset that found its binding expired, where the queue alone kept the slot above.
      visit = seen + (3 * SWEEP_PASS + 512 * w + row[w]) * INTERVAL;
      offset = (first_expired[w] == 1000) ? FIRST_OFFSET + HITS : first_expired[w];
      while (cyc < visit + offset - QUEUED_AHEAD) send_idle(1);
      foreach (beside[w][k]) send_lookup(beside[w][k]);
    end
    send_idle(INTERVAL * 4);
    sweep_write(0, written);
    reg_expect(REG_REFRESH_LOST, 0, 0, "REFRESH_LOST_COUNT with at most four refreshes queued");

    // Each binding is looked up again; the reference model fails a lookup that finds a binding
    // absent within three passes of its last permit. Lookups of bindings that may have expired
    // are spaced, so that each learns its key again with room in the stash.
    foreach (fillers[i]) begin
      send_lookup(fillers[i]);
      send_idle(30);
    end
    send_lookup(probe);
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < HITS; i++) begin
        last_verdict[aged[w][i]] = 8'hFF;
        send_lookup(aged[w][i]);
      end
      foreach (doomed[w][k]) begin
        last_verdict[doomed[w][k]] = 8'hFF;
        send_lookup(doomed[w][k]);
        send_idle(30);
        last_verdict[beside[w][k]] = 8'hFF;
        send_lookup(beside[w][k]);
      end
    end
    send_idle(10);
    for (int w = 0; w < 2; w++) begin
      note($sformatf("way %0d: %0d of %0d hits about their visits were permits (last at offset %0d), %0d found the binding expired (first at offset %0d)",
                     w, permits[w], HITS, last_permit[w], expired_at_hit[w], first_expired[w]));
      // The hits must reach from at least MIN_AHEAD offsets ahead of the first that finds its
      // binding expired to past it. The lookups whose refresh waits in the queue when the visit's
      // write is granted are those some 8 to 18 cycles ahead of that first expired offset; those
      // less than 8 ahead are still in S3 to S7 at the grant, and those more than 18 ahead have
      // their refresh written before the visit starts.
      if (expired_at_hit[w] == 0 || last_permit[w] > first_expired[w]
          || first_expired[w] - FIRST_OFFSET < MIN_AHEAD) begin
        fail($sformatf("hits in way %0d do not reach from %0d cycles ahead of their visit's write to past it: %0d permits up to offset %0d, %0d expired from offset %0d",
                       w, MIN_AHEAD, permits[w], last_permit[w], expired_at_hit[w], first_expired[w]));
      end
      for (int i = 0; i < HITS; i++) begin
        if (hit_verdict[w][i] == 8'h10 && last_verdict[aged[w][i]] != 8'h10) begin
          fail($sformatf("binding %h in way %0d hit %0d cycles from its visit with a permit expired at that visit: verdict %h after the pass, expected permit 10",
                         aged[w][i], w, FIRST_OFFSET + i, last_verdict[aged[w][i]]));
        end
      end
      foreach (doomed[w][k]) begin
        if (last_verdict[doomed[w][k]][2:0] != ACT_LEARN) begin
          fail($sformatf("binding %h at age 3 on row %0d of way %0d kept at its visit beside queued refreshes of that row in way %0d: verdict %h after the pass, expected a learn",
                         doomed[w][k], row[w], w, 1 - w, last_verdict[doomed[w][k]]));
        end
        if (last_verdict[beside[w][k]] != 8'h10) begin
          fail($sformatf("binding %h on row %0d of way %0d hit ahead of the other way's visit: verdict %h after the pass, expected permit 10",
                         beside[w][k], row[w], 1 - w, last_verdict[beside[w][k]]));
        end
      end
    end
    reg_expect(REG_EXPIRE_COUNT, expired_seen, expired_seen, "EXPIRE_COUNT after the hits about the visits");
    checkpoint(1);
    reg_write(REG_FLAP_THRESHOLD, 4);
  endtask

  task automatic test_engine_progress();
    core_restart();
    overflow_policy = OVERFLOW_BOUNDED;
    make_rotation(1'b0, 1'b1, 3);
    gapped_learn(15);
    gapped_learn(20);
    gapped_delete(10);
    move_over_waiting_write();
    sweep_beside_delete();
    sweep_refresh_and_move();
  endtask

  // A walk whose step write or placement write waits for the flows' groups. With place clear, X0
  // and Y1 hold eight keys that have no other bucket, and so do Y0 and X1, so a key on X0 and X1
  // steps into Y0 or Y1 whichever victim it takes. With place set, Y0 and Y1 each have one free
  // slot and X0 and X1 are full of keys whose other bucket is Y1 and Y0, so the walk places its
  // first victim there. The helper buckets V0, W1, R0 and U1 make the keys fall that way. One
  // free cycle after the new key lets the walk's read of Y0 or Y1 through, and its write then
  // finds the groups held until it is withdrawn, while a delete in the free groups goes on.
  // The flows hold for WRITE_HOLD cycles after the free cycle, past the write's 64 to 71 cycles
  // of waiting, so the withdrawal shows in RELOCATION_FAIL_COUNT before they stop.
  task automatic walk_write_wait(input bit place, input int offset);
    localparam logic [5:0] FUNC = 6'd9;
    localparam logic [5:0] PROBE = 6'd22;
    localparam int DELETE_BOUND = 1000;
    localparam int WRITE_HOLD = 120;
    logic [63:0] value;
    bit          group0;
    bit          group1;
    logic [8:0]  x0;
    logic [8:0]  x1;
    logic [8:0]  y0;
    logic [8:0]  y1;
    logic [8:0]  v0;
    logic [8:0]  w1;
    logic [8:0]  r0;
    logic [8:0]  u1;
    logic [43:0] helpers[$];
    logic [43:0] crowd[$];
    logic [43:0] everyone[$];
    logic [43:0] key;
    logic [43:0] walker;
    logic [43:0] absent_key;
    longint      free_cycle;
    longint      written;
    logic [31:0] fails_before;
    logic [31:0] fails_after;
    string       write_kind;
    bit          done;
    int          flow;
    int          result;

    core_restart();
    write_kind = place ? "placement" : "step";
    do begin
      value = prng.next();
      group0 = value[0];
      group1 = value[1];
      y0 = {group0, value[15:8]};
      x0 = {~group0, value[23:16]};
      v0 = {~group0, value[31:24]};
      r0 = {~group0, value[39:32]};
      y1 = {group1, value[47:40]};
      x1 = {~group1, value[55:48]};
      w1 = {~group1, value[63:56]};
      u1 = {~group1, value[15:8] ^ value[63:56]};
    end while (x0 == v0 || x0 == r0 || v0 == r0 || x1 == w1 || x1 == u1 || w1 == u1);

    // crowded buckets, helpers first
    if (place) begin
      for (int i = 0; i < 8; i++) helpers.push_back(bucket_key(v0, w1));
      for (int i = 0; i < 8; i++) helpers.push_back(bucket_key(r0, u1));
      for (int i = 0; i < 4; i++) crowd.push_back(bucket_key(v0, y1));
      for (int i = 0; i < 4; i++) crowd.push_back(bucket_key(y0, u1));
      for (int i = 0; i < 4; i++) crowd.push_back(bucket_key(x0, y1));
      for (int i = 0; i < 4; i++) crowd.push_back(bucket_key(y0, x1));
    end else begin
      for (int i = 0; i < 16; i++) crowd.push_back((i % 2 == 0) ? bucket_key(x0, y1) : bucket_key(y0, x1));
    end
    everyone = {helpers, crowd};
    foreach (everyone[i]) begin
      send_key(everyone[i], random_mac(), FUNC);
      send_idle(59);
      if (last_verdict[everyone[i]] != 8'h81) fail($sformatf("key %h of a crowded pair: verdict %h, expected 81", everyone[i], last_verdict[everyone[i]]));
    end

    // a key of V0 and Y1 leaves Y1, and a key of Y0 and U1 leaves Y0
    if (place) begin
      host_command(HOST_DELETE, crowd[4], '0, '0, RESULT_DONE, result);
      host_command(HOST_DELETE, crowd[0], '0, '0, RESULT_DONE, result);
      crowd.delete(4);
      crowd.delete(0);
    end

    // three flows in the groups of Y0 and Y1, on rows of their own
    rotation_keys.delete();
    rotation_extra.delete();
    rotation_extra_mac.delete();
    rotation_extra_function.delete();
    while (rotation_keys.size() < 3) begin
      key = group_key(group0, group1);
      if (apart_from_rotation(key) && index0(key) != y0 && index1(key) != y1) begin
        learn_key(key, random_mac(), FUNC);
        rotation_keys.push_back(key);
        send_idle(30);
      end
    end
    checkpoint(1);

    walker = bucket_key(x0, x1);
    crowd.push_back(walker);
    do absent_key = group_key(~group0, ~group1);
    while (index0(absent_key) == x0 || index0(absent_key) == v0 || index0(absent_key) == r0
           || index1(absent_key) == x1 || index1(absent_key) == w1 || index1(absent_key) == u1);
    if (host_vlan != absent_key[43:32]) reg_write(REG_HOST_VLAN, {20'd0, absent_key[43:32]});
    if (host_ipv4 != absent_key[31:0]) reg_write(REG_HOST_IPV4, absent_key[31:0]);
    reg_read(REG_RELOC_FAIL, fails_before);

    // The window is staged for the delete, so that its command is one frame and reaches the core
    // while the walk still waits.
    node_write(NODE_WIN_ADDR, {16'd0, REG_HOST_CMD});
    node_write(NODE_WIN_WDATA, {30'd0, HOST_DELETE});

    // flows in turn, the new key after a whole turn, and one free cycle at the offset after it
    done = 1'b0;
    free_cycle = -1;
    traffic_stop = 1'b0;
    fork
      begin
        flow = 0;
        while (!traffic_stop) begin
          if (cyc == free_cycle) begin
            send_idle(1);
          end else if (flow == 0 && rotation_extra.size() > 0) begin
            free_cycle = cyc + offset;
            send_key(rotation_extra.pop_front(), rotation_extra_mac.pop_front(), rotation_extra_function.pop_front());
            flow = -1;
          end else begin
            if (flow < 0) flow = 0;
            send_lookup(rotation_keys[flow]);
            flow = (flow + 1) % rotation_keys.size();
          end
        end
      end
      begin
        wait_core(100);
        rotation_add(walker, random_mac(), FUNC);
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(10);
        if (last_verdict[walker] != 8'h81) fail($sformatf("key %h on X0 and X1: verdict %h, expected 81", walker, last_verdict[walker]));

        // delete in the free groups, written while the walk waits and bounded
        delete_start(absent_key, 1, 0, written);
        if (written >= free_cycle + 64) begin
          fail($sformatf("delete written %0d cycles after the free cycle, when the walk's write may have given up",
                         written - free_cycle));
        end
        while (!done && cyc < written + DELETE_BOUND) delete_poll(absent_key, 1, RESULT_NOT_FOUND, done);
        if (done) begin
          note($sformatf("free cycle %0d cycles after the new key: delete in the free groups written %0d cycles after it and done within %0d cycles of its write",
                         offset, written - free_cycle, cyc - written));
        end else begin
          fail($sformatf("rule 8: delete of absent key %h in the free groups still busy %0d cycles after its write while a walk's write waits for the groups that the flows hold (bound %0d)",
                         absent_key, cyc - written, DELETE_BOUND));
        end

        // the walk's write withdrawn while the flows hold
        while (cyc <= free_cycle + WRITE_HOLD) wait_core(1);
        reg_read(REG_RELOC_FAIL, fails_after);
        if (fails_after > fails_before) begin
          note($sformatf("%s write withdrawn: RELOCATION_FAIL_COUNT %0d to %0d", write_kind, fails_before, fails_after));
        end else begin
          fail($sformatf("free cycle %0d cycles after the new key: RELOCATION_FAIL_COUNT still %0d %0d cycles after it, so the walk's %s write was not withdrawn",
                         offset, fails_after, cyc - free_cycle, write_kind));
        end
        traffic_stop = 1'b1;
      end
    join
    if (!done) begin
      delete_poll(absent_key, 40, RESULT_NOT_FOUND, done);
      if (!done) fail("delete still busy after the flows stopped");
    end

    // with no free slot, seventeen keys on sixteen: one goes, so that the walks can end
    if (!place) begin
      host_command(HOST_DELETE, crowd[0], '0, '0, RESULT_DONE, result);
      void'(crowd.pop_front());
    end

    // every key found once the engine is idle, and one copy of each key on the walk's buckets
    everyone = {helpers, crowd, rotation_keys};
    checkpoint(1);
    foreach (everyone[i]) begin
      send_lookup(everyone[i]);
      send_idle(3);
    end
    send_idle(10);
    foreach (everyone[i]) begin
      if (last_verdict[everyone[i]][2:0] != ACT_PERMIT) begin
        fail($sformatf("key %h after a walk's write waited: verdict %h, expected permit", everyone[i], last_verdict[everyone[i]]));
      end
    end
    reg_write(REG_LIMIT + PROBE, 0);
    foreach (crowd[i]) begin
      host_command(HOST_DELETE, crowd[i], '0, '0, RESULT_DONE, result);
      send_key(crowd[i], random_mac(), PROBE);
      send_idle(10);
      if (last_verdict[crowd[i]] != 8'h0C) begin
        fail($sformatf("key %h after its delete: verdict %h, expected quota drop 0c, so a second copy is left",
                       crowd[i], last_verdict[crowd[i]]));
      end
    end
    checkpoint(1);
    reg_write(REG_LIMIT + PROBE, 4096);
  endtask

  // A walk whose next bucket is in the groups that three flows hold. Bucket X0 and bucket Y1
  // hold eight keys that have no other bucket, and so do Y0 and X1, so a key on X0 and X1
  // starts a walk whose read of Y1 or Y0 the flows never let through. The walk must park, so
  // that a delete in the free groups and a learn there finish while the flows run.
  task automatic test_walk_wait();
    localparam logic [5:0] FUNC = 6'd9;
    localparam logic [5:0] PROBE = 6'd22;
    localparam int FLOW_CYCLES = 20000;
    localparam int DELETE_BOUND = 2000;
    logic [63:0] value;
    bit          group0;
    bit          group1;
    logic [8:0]  x0;
    logic [8:0]  x1;
    logic [8:0]  y0;
    logic [8:0]  y1;
    logic [43:0] crowd[$];
    logic [43:0] everyone[$];
    logic [43:0] key;
    logic [43:0] walker;
    logic [43:0] absent_key;
    logic [43:0] fresh;
    binding_t    b;
    longint      flows_start;
    longint      written;
    longint      finished;
    bit          done;
    int          result;

    core_restart();
    overflow_policy = OVERFLOW_BOUNDED;
    value = prng.next();
    group0 = value[0];
    group1 = value[1];
    y0 = {group0, value[15:8]};
    x0 = {~group0, value[23:16]};
    y1 = {group1, value[31:24]};
    x1 = {~group1, value[39:32]};

    // eight keys on X0 and Y1, eight on Y0 and X1
    for (int i = 0; i < 16; i++) begin
      key = (i % 2 == 0) ? bucket_key(x0, y1) : bucket_key(y0, x1);
      crowd.push_back(key);
      send_key(key, random_mac(), FUNC);
      send_idle(399);
      if (last_verdict[key] != 8'h81) fail($sformatf("key %h of a crowded pair: verdict %h, expected 81", key, last_verdict[key]));
    end

    // three flows in the groups of Y0 and Y1, on rows of their own
    rotation_keys.delete();
    rotation_extra.delete();
    rotation_extra_mac.delete();
    rotation_extra_function.delete();
    while (rotation_keys.size() < 3) begin
      key = group_key(group0, group1);
      if (apart_from_rotation(key) && index0(key) != y0 && index1(key) != y1) begin
        learn_key(key, random_mac(), FUNC);
        rotation_keys.push_back(key);
        send_idle(30);
      end
    end
    checkpoint(1);
    reg_expect(REG_RELOC_FAIL, 0, 0, "RELOCATION_FAIL_COUNT with every crowded key placed");

    walker = bucket_key(x0, x1);
    do absent_key = group_key(~group0, ~group1);
    while (index0(absent_key) == x0 || index1(absent_key) == x1);
    do fresh = group_key(~group0, ~group1);
    while (index0(fresh) == x0 || index1(fresh) == x1 || index0(fresh) == index0(absent_key)
           || index1(fresh) == index1(absent_key));
    if (host_vlan != absent_key[43:32]) reg_write(REG_HOST_VLAN, {20'd0, absent_key[43:32]});
    if (host_ipv4 != absent_key[31:0]) reg_write(REG_HOST_IPV4, absent_key[31:0]);

    done = 1'b0;
    traffic_stop = 1'b0;
    flows_start = cyc;
    fork
      rotation_traffic();
      begin
        wait_core(200);
        rotation_add(walker, random_mac(), FUNC);
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(10);
        if (last_verdict[walker] != 8'h81) fail($sformatf("key %h on X0 and X1: verdict %h, expected 81", walker, last_verdict[walker]));
        wait_core(300);

        // delete in the free groups, bounded while the walk waits
        delete_start(absent_key, 1, 0, written);
        while (!done && cyc < written + DELETE_BOUND) delete_poll(absent_key, 1, RESULT_NOT_FOUND, done);
        if (done) begin
          note($sformatf("delete in the free groups done within %0d cycles of its write while the walk waits", cyc - written));
        end else begin
          fail($sformatf("rule 8: delete of absent key %h in the free groups still busy %0d cycles after its write while a walk waits for a bucket that the flows hold (bound %0d)",
                         absent_key, cyc - written, DELETE_BOUND));
        end

        // a learn in the free groups reaches the table while the flows run
        rotation_add(fresh, random_mac(), FUNC);
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(10);
        if (last_verdict[fresh] != 8'h81) fail($sformatf("key %h in the free groups: verdict %h, expected 81", fresh, last_verdict[fresh]));
        wait_core(400);
        b = lookup_model(fresh);
        rotation_add(fresh, b.mac, b.func);
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(10);
        if (last_verdict[fresh] != 8'h10) begin
          fail($sformatf("rule 8: key %h learned in the free groups while a walk waits: verdict %h 400 cycles later, expected permit 10 from the table",
                         fresh, last_verdict[fresh]));
        end

        while (cyc < flows_start + FLOW_CYCLES) wait_core(1);
        traffic_stop = 1'b1;
      end
    join
    finished = cyc;
    if (!done) begin
      delete_poll(absent_key, 40, RESULT_NOT_FOUND, done);
      if (done) note($sformatf("delete done %0d cycles after the flows stopped", cyc - finished));
      else fail("delete still busy after the flows stopped");
    end

    // every key found after the walk went on
    foreach (crowd[i]) everyone.push_back(crowd[i]);
    foreach (rotation_keys[i]) everyone.push_back(rotation_keys[i]);
    everyone.push_back(walker);
    everyone.push_back(fresh);
    send_idle(100);
    foreach (everyone[i]) begin
      send_lookup(everyone[i]);
      send_idle(3);
    end
    send_idle(10);
    foreach (everyone[i]) begin
      if (last_verdict[everyone[i]][2:0] != ACT_PERMIT) begin
        fail($sformatf("key %h after the walk went on: verdict %h, expected permit", everyone[i], last_verdict[everyone[i]]));
      end
    end

    // seventeen keys on sixteen slots: one goes, so that the walks can end
    host_command(HOST_DELETE, crowd[0], '0, '0, RESULT_DONE, result);
    void'(everyone.pop_front());
    checkpoint(1);
    foreach (everyone[i]) begin
      send_lookup(everyone[i]);
      send_idle(3);
    end
    send_idle(10);

    // one copy of each key: after its delete, a probe of a function at LIMIT 0 finds nothing
    reg_write(REG_LIMIT + PROBE, 0);
    foreach (everyone[i]) begin
      host_command(HOST_DELETE, everyone[i], '0, '0, RESULT_DONE, result);
      send_key(everyone[i], random_mac(), PROBE);
      send_idle(10);
      if (last_verdict[everyone[i]] != 8'h0C) begin
        fail($sformatf("key %h after its delete: verdict %h, expected quota drop 0c, so a second copy is left",
                       everyone[i], last_verdict[everyone[i]]));
      end
    end
    checkpoint(1);
    reg_write(REG_LIMIT + PROBE, 4096);

    // The walk's read of Y0 or Y1 is offered from about 15 cycles after the new key, for 64 to 71
    // cycles, so the free cycle steps through 24 to 59 cycles after it, every other round for a
    // placement.
    for (int round = 0; round < 8; round++) walk_write_wait(round[0], 24 + 5 * round);
  endtask

  task automatic test_host();
    logic [31:0] value;
    logic [31:0] out_header;
    logic [31:0] out_data;
    logic [43:0] key;
    logic [43:0] limited[$];
    logic [47:0] limited_mac[$];
    logic [47:0] mac;
    logic [63:0] data;
    bit          empty;
    int          result;
    int          outcome;
    longint      start_cycle;
    longint      end_cycle;
    int          id_data;
    logic [15:0] bad_reads[$];
    logic [15:0] bad_writes[$];

    overflow_policy = OVERFLOW_BOUNDED;

    // node registers and frames for other nodes
    node_read(NODE_ID, value);
    node_write(NODE_WIN_WDATA, 32'h89AB_CDEF);
    node_read(NODE_WIN_WDATA, value);
    node_write(NODE_WIN_ADDR, 32'hFFFF_1234);
    node_read(NODE_WIN_ADDR, value);
    node_read(NODE_WIN_CTRL, value);
    node_read(NODE_WIN_STATUS, value);
    if (value != 0) fail($sformatf("WIN_STATUS %h before any access", value));
    node_read(NODE_WIN_RDATA, value);
    if (value != 0) fail($sformatf("WIN_RDATA %h before any access", value));
    node_read(16'h0006, value);
    node_read(16'hFFFF, value);
    node_write(16'h0007, 32'h5555_0000);
    ring_frame({8'd3, 1'b0, 1'b0, 4'hA, 2'd0, NODE_WIN_ADDR}, 32'h1234_5678, out_header, out_data);
    ring_frame({8'd255, 1'b1, 1'b0, 4'h5, 2'd2, NODE_WIN_ADDR}, 32'h0000_0042, out_header, out_data);
    ring_frame({8'd0, 1'b1, 1'b1, 4'h6, 2'd1, NODE_WIN_ADDR}, 32'h0000_0042, out_header, out_data);
    ring_frame({8'd0, 1'b0, 1'b0, 4'h9, 2'd3, NODE_ID}, 32'hFFFF_FFFF, out_header, out_data);
    node_read(NODE_WIN_ADDR, value);
    void'(ring_word(1'b1, 1'b0, 1'b1, 32'hDEAD_BEEF));
    void'(ring_word(1'b1, 1'b0, 1'b0, 32'hDEAD_BEEF));
    id_data = ring_word(1'b1, 1'b1, 1'b0, 32'h0BAD_F00D);
    wait_ring_result(id_data);

    // core register reset values
    for (int f = 0; f < 64; f++) reg_read(REG_LIMIT + f, value);
    for (int f = 0; f < 64; f += 9) reg_expect(REG_COUNT + f, 0, 0, "COUNT after reset");
    reg_read(REG_FLAP_THRESHOLD, value);
    reg_read(REG_SWEEP_INTERVAL, value);
    for (int a = REG_HOST_IPV4; a <= REG_HOST_FUNCTION; a++) reg_read(a, value);
    reg_expect(REG_HOST_CMD, 0, 0, "HOST_CMD after reset");
    reg_expect(REG_EVENT_LOW, 0, 0, "EVENT_LOW after reset");
    reg_expect(REG_EVENT_LEVEL, 0, 0, "EVENT_LEVEL after reset");
    reg_expect(REG_STATUS, 0, 0, "STATUS after reset");
    for (int a = REG_LEARN_COUNT; a <= REG_REFRESH_LOST; a++) reg_expect(a, 0, 0, $sformatf("counter %h after reset", a));
    event_pop(data, empty);
    if (!empty) fail("event pop of an empty queue returned an event");

    // field widths of writable registers
    reg_write(REG_LIMIT + 7, 32'hFFFF_FFFF);
    reg_read(REG_LIMIT + 7, value);
    reg_write(REG_LIMIT + 7, 32'd0);
    reg_read(REG_LIMIT + 7, value);
    reg_write(REG_LIMIT + 7, 32'd4096);
    reg_write(REG_LIMIT + 63, 32'h0000_0ABC);
    reg_read(REG_LIMIT + 63, value);
    reg_read(REG_LIMIT + 62, value);
    reg_write(REG_FLAP_THRESHOLD, 32'hFFFF_FFF9);
    reg_read(REG_FLAP_THRESHOLD, value);
    reg_write(REG_FLAP_THRESHOLD, 32'd4);
    reg_write(REG_HOST_IPV4, 32'hA5A5_5A5A);
    reg_write(REG_HOST_VLAN, 32'hFFFF_FFFF);
    reg_write(REG_HOST_MAC_LOW, 32'h0123_4567);
    reg_write(REG_HOST_MAC_HIGH, 32'hFFFF_ABCD);
    reg_write(REG_HOST_FUNCTION, 32'hFFFF_FFFF);
    for (int a = REG_HOST_IPV4; a <= REG_HOST_FUNCTION; a++) reg_read(a, value);

    // missing registers and writes to read-only ones give error and change nothing
    bad_reads = '{16'h08C, 16'h08F, 16'h09B, 16'h0FF, 16'h100, 16'h8000, 16'hFFFF};
    foreach (bad_reads[i]) window_access(1'b0, bad_reads[i], '0, value, outcome, start_cycle, end_cycle);
    bad_writes = '{REG_COUNT + 16'd3, REG_EVENT_POP, REG_EVENT_LOW, REG_EVENT_LEVEL, REG_STATUS, REG_LEARN_COUNT,
                   REG_REFRESH_LOST, 16'h08D, 16'h1000};
    foreach (bad_writes[i]) window_access(1'b1, bad_writes[i], 32'h0000_0055, value, outcome, start_cycle, end_cycle);
    reg_expect(REG_COUNT + 3, 0, 0, "COUNT[3] after a write");
    reg_expect(REG_EVENT_LEVEL, 0, 0, "EVENT_LEVEL after a write");
    reg_expect(REG_LEARN_COUNT, 0, 0, "LEARN_COUNT after a write");
    reg_expect(REG_STATUS, 0, 0, "STATUS after a write");

    // a second WIN_CTRL write while the first access is busy is ignored
    reg_read(REG_LIMIT + 9, value);
    node_write(NODE_WIN_ADDR, {16'd0, REG_LIMIT + 16'd9});
    node_write(NODE_WIN_WDATA, 32'd111);
    void'(ring_word(1'b1, 1'b1, 1'b1, {8'd0, 1'b1, 1'b0, 4'h0, 2'd0, NODE_WIN_CTRL}));
    void'(ring_word(1'b1, 1'b1, 1'b0, 32'd1));
    void'(ring_word(1'b1, 1'b1, 1'b1, {8'd0, 1'b1, 1'b0, 4'h0, 2'd0, NODE_WIN_CTRL}));
    id_data = ring_word(1'b1, 1'b1, 1'b0, 32'd0);
    wait_ring_result(id_data);
    value = 32'h1;
    while (value[0]) node_read(NODE_WIN_STATUS, value);
    if (value != 32'h2) fail($sformatf("WIN_STATUS %h after a write", value));
    node_read(NODE_WIN_RDATA, value);
    if (value != 32'd4096) fail($sformatf("WIN_RDATA %h: a WIN_CTRL write during a busy access was not ignored", value));
    register_written(REG_LIMIT + 9, 32'd111, cyc, cyc);
    reg_read(REG_LIMIT + 9, value);

    // WIN_CTRL written every other ring cycle: a write that arrives while busy is ignored, and
    // one that arrives as the last handshake releases starts the next access
    for (int i = 0; i < 40; i++) begin
      void'(ring_word(1'b1, 1'b1, 1'b1, {8'd0, 1'b1, 1'b0, 4'h0, 2'd0, NODE_WIN_CTRL}));
      void'(ring_word(1'b1, 1'b1, 1'b0, 32'd0));
    end
    while (ring_queue.size() > 0) @(negedge ring_clk);
    value = 32'h1;
    while (value[0]) node_read(NODE_WIN_STATUS, value);
    if (value != 32'h2) fail($sformatf("WIN_STATUS %h after repeated reads", value));
    node_read(NODE_WIN_RDATA, value);
    if (value != 32'd111) fail($sformatf("WIN_RDATA %h after repeated reads of LIMIT[9]", value));

    // static insert, permit, spoof drop, delete
    key = random_key();
    mac = random_mac();
    host_command(HOST_INSERT, key, mac, 6'd3, RESULT_DONE, result);
    send_key(key, mac, 6'd3);
    send_key(key, mac ^ 48'h1, 6'd3);
    send_key(key, mac, 6'd4);
    send_idle(3);
    send_key(key, mac ^ 48'h8000_0000_0000, 6'd3);
    send_idle(10);
    reg_expect(REG_COUNT + 3, 0, 0, "COUNT of a function with only a static binding");
    host_command(HOST_DELETE, key, '0, '0, RESULT_DONE, result);
    send_key(key, mac, 6'd3);
    send_idle(10);
    host_command(HOST_DELETE, random_key(), '0, '0, RESULT_NOT_FOUND, result);
    checkpoint(1);

    // operations 0 and 3 start nothing and leave the last result
    key = random_key();
    reg_write(REG_HOST_IPV4, key[31:0]);
    reg_write(REG_HOST_VLAN, {20'd0, key[43:32]});
    reg_write(REG_HOST_CMD, 32'd0);
    reg_expect(REG_HOST_CMD, host_result, host_result, "HOST_CMD after a write of operation 0");
    reg_write(REG_HOST_CMD, 32'hFFFF_FFFF);
    reg_expect(REG_HOST_CMD, host_result, host_result, "HOST_CMD after a write of operation 3");
    send_key(key, mac, 6'd3);
    send_idle(10);
    if (!is_present(key)) fail("key of an ignored host command was not learned");
    checkpoint(1);

    // learned bindings of a function at its limit made static, then deleted
    reg_write(REG_LIMIT + 5, 4);
    for (int i = 0; i < 4; i++) begin
      limited.push_back(random_key());
      limited_mac.push_back(random_mac());
      learn_key(limited[i], limited_mac[i], 6'd5);
    end
    send_key(random_key(), random_mac(), 6'd5);
    send_idle(10);
    checkpoint(1);
    foreach (limited[i]) host_command(HOST_INSERT, limited[i], limited_mac[i], 6'd5, RESULT_DONE, result);
    checkpoint(1);
    learn_key(random_key(), random_mac(), 6'd5);
    foreach (limited[i]) host_command(HOST_DELETE, limited[i], '0, '0, RESULT_DONE, result);
    key = random_key();
    host_command(HOST_INSERT, key, random_mac(), 6'd5, RESULT_DONE, result);
    host_command(HOST_DELETE, key, '0, '0, RESULT_DONE, result);
    checkpoint(1);
    reg_write(REG_LIMIT + 5, 4096);

    // a move in flight against a new static binding: later packets of the mover are spoof drops
    key = random_key();
    mac = random_mac();
    learn_key(key, mac, 6'd1);
    checkpoint(1);
    traffic_stop = 1'b0;
    fork
      begin
        while (!traffic_stop) send_key(key, mac ^ 48'h3, 6'd2);
      end
      begin
        wait_core(40);
        host_command(HOST_INSERT, key, mac, 6'd1, RESULT_DONE, result);
        wait_core(200);
        traffic_stop = 1'b1;
      end
    join
    send_key(key, mac ^ 48'h3, 6'd2);
    send_key(key, mac, 6'd1);
    send_idle(10);
    checkpoint(1);

    // a static binding needs no room under its function's limit
    reg_write(REG_LIMIT + 6, 0);
    key = random_key();
    mac = random_mac();
    host_command(HOST_INSERT, key, mac, 6'd6, RESULT_DONE, result);
    send_key(key, mac, 6'd6);
    send_key(random_key(), random_mac(), 6'd6);
    send_idle(10);
    checkpoint(1);
    pop_all_events();
    reg_expect(REG_EVENT_LOW, 0, 0, "EVENT_LOW after a pop of the empty queue");
  endtask

  task automatic test_races();
    logic [43:0] key;
    logic [43:0] key_second;
    logic [47:0] mac [4];
    logic [63:0] value;
    logic [31:0] status;
    logic [63:0] data;
    bit          empty;
    int          distances[$];
    bit          group_way0;
    bit          group_way1;
    int          result;
    int          polls;
    longint      moves_before;
    longint      spoofs_before;
    int          landed;

    overflow_policy = OVERFLOW_BOUNDED;
    for (int i = 0; i < 4; i++) mac[i] = random_mac();
    preload(100, 6);
    checkpoint(1);
    pop_all_events();

    // learned by one function, sent by another in the next cycle
    key = random_key();
    send_key(key, mac[0], 6'd1);
    send_key(key, mac[1], 6'd2);
    send_idle(20);
    key = random_key();
    send_key(key, mac[2], 6'd3);
    send_key(key, mac[3], 6'd4);
    send_key(key, mac[2], 6'd3);
    send_idle(20);
    distances = '{2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 24};
    foreach (distances[i]) begin
      key = random_key();
      send_key(key, mac[0], 6'd5);
      send_idle(distances[i] - 1);
      send_key(key, mac[1], 6'd6);
      send_idle(30);
    end
    checkpoint(1);
    pop_all_events();

    // A key moved on every cycle replaces its own entry each time, and the engine gives up each
    // commit of that entry that a move overtakes. S7 and the engine then return units in the same
    // cycles, so decrements wait in the queue behind the one being applied. The idle cycles let
    // one commit take the entry, so that the next moves overtake it.
    reg_write(REG_FLAP_THRESHOLD, 15);
    for (int round = 0; round < 12; round++) begin
      key = random_key();
      for (int i = 0; i < 16; i++) begin
        if (i == 1 + round % 6 || i == 7 + round % 6) send_idle(1 + round / 6);
        send_key(key, mac[i % 3], 6'd14 + 6'(i % 3));
      end
      send_idle(20 + round);
    end
    reg_write(REG_FLAP_THRESHOLD, 4);
    checkpoint(1);
    pop_all_events();

    // The engine writes a host static insert into the stash only in a cycle in which S7 writes no
    // entry. Moves of the key alternate here with idle cycles, so an insert that arrives among them
    // lands at the edge where the next move leaves S6. S7 has to judge that move against the static
    // copy, or its write replaces the inserted entry and the static binding is lost. The moves start
    // a little later in each round, across the latency of the command.
    reg_write(REG_FLAP_THRESHOLD, 15);
    landed = 0;
    for (int round = 0; round < 10; round++) begin
      key = random_key();
      learn_key(key, mac[0], 6'd22);
      reg_write(REG_HOST_IPV4, key[31:0]);
      reg_write(REG_HOST_VLAN, {20'd0, key[43:32]});
      fork
        host_command(HOST_INSERT, key, mac[3], 6'd23, RESULT_DONE, result);
        begin
          send_idle(6 * round);
          moves_before = expect_move;
          spoofs_before = expect_spoof;
          for (int i = 0; i < 14; i++) begin
            send_idle(1);
            send_key(key, mac[1 + i % 2], 6'd22);
          end
          send_idle(8);
          if (expect_move != moves_before && expect_spoof != spoofs_before) landed++;
        end
      join
      for (int i = 0; i < 4; i++) send_key(key, mac[3], 6'd23);
      send_key(key, mac[1], 6'd22);
      send_idle(10);
    end
    note($sformatf("%0d of 10 static inserts landed among moves of their key", landed));
    if (landed == 0) fail("no static insert landed among moves of its key");
    reg_write(REG_FLAP_THRESHOLD, 4);
    checkpoint(1);
    pop_all_events();

    // one stash entry per key while the engine is held off the key's groups
    value = prng.next();
    group_way0 = value[0];
    group_way1 = value[1];
    make_rotation(group_way0, group_way1, 3);
    checkpoint(1);
    key = rotation_group_key(group_way0, group_way1);
    key_second = rotation_group_key(group_way0, group_way1);
    rotation_add(key, mac[0], 6'd7);
    rotation_add(key, mac[1], 6'd8);
    rotation_add(key, mac[2], 6'd9);
    rotation_add(key_second, mac[0], 6'd7);
    rotation_add(key_second, mac[3], 6'd10);
    traffic_stop = 1'b0;
    fork
      rotation_traffic();
      begin
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(20);
        entry_pinned[key] = 1'b1;
        entry_pinned[key_second] = 1'b1;
        reg_read(REG_STATUS, status);
        if (status[13:8] != 2) fail($sformatf("%0d stash entries for two keys", status[13:8]));
        rotation_add(key, mac[3], 6'd11);
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(20);
        reg_read(REG_STATUS, status);
        if (status[13:8] != 2) fail($sformatf("%0d stash entries for two keys after a third move", status[13:8]));
        traffic_stop = 1'b1;
      end
    join
    checkpoint(1);
    pop_all_events();

    // A delete in the held groups stays busy while the flows run, and a command written then
    // starts nothing. The delete is written here rather than through host_command, whose polls
    // would hold the window for the whole wait.
    reg_write(REG_HOST_IPV4, key[31:0]);
    reg_write(REG_HOST_VLAN, {20'd0, key[43:32]});
    traffic_stop = 1'b0;
    fork
      rotation_traffic();
      begin
        wait_core(50);
        reg_write(REG_HOST_CMD, {30'd0, HOST_DELETE});
        reg_read(REG_HOST_CMD, status);
        if (!status[31]) fail("a delete of a key in the held groups did not read busy");
        reg_write(REG_HOST_CMD, {30'd0, HOST_INSERT});
        wait_core(400);
        reg_read(REG_HOST_CMD, status);
        if (!status[31]) fail("the delete finished while the flows held its groups");
        traffic_stop = 1'b1;
      end
    join
    polls = 0;
    status = 32'h8000_0000;
    while (status[31] && polls < 50) begin
      reg_read(REG_HOST_CMD, status);
      polls++;
    end
    if (status != RESULT_DONE) fail($sformatf("HOST_CMD reads %h after a delete held by the flows", status));
    host_result = status[2:0];
    set_binding(key, absent_binding(), 1'b1);
    send_idle(20);
    send_key(key, mac[2], 6'd7);
    send_idle(10);
    if (!is_present(key)) fail("a deleted key was not learned again");
    checkpoint(1);
    pop_all_events();

    // a ring reset while an event pop waits behind event writes
    reg_write(REG_FLAP_THRESHOLD, 0);
    reg_write(REG_LIMIT + 44, 1234);
    key = random_key();
    learn_key(key, mac[0], 6'd12);
    checkpoint(1);
    pop_all_events();
    node_write(NODE_WIN_ADDR, {16'd0, REG_EVENT_POP});
    fork
      begin
        for (int i = 0; i < 600; i++) send_key(key, mac[1], 6'd13);
      end
      begin
        wait_core(30);
        pops_in_flight = 1;
        node_write(NODE_WIN_CTRL, 32'd0);
        wait_core(30);
        void'(ring_word(1'b0, 1'b0, 1'b0, 32'd0));
        reg_read(REG_LIMIT + 44, status);
        pops_in_flight = 0;
      end
    join
    send_idle(20);
    for (int i = 0; i < 4; i++) event_pop(data, empty);
    reg_expect(REG_EVENT_LEVEL, event_queue.size(), event_queue.size(), "EVENT_LEVEL after a cancelled pop");
    reg_write(REG_FLAP_THRESHOLD, 4);
    checkpoint(1);
    pop_all_events();
  endtask

  // The engine removes a deleted key's stash entry only in a cycle in which S7 writes no entry,
  // and the removal can land at the edge where a descriptor of the key leaves S6. The flows hold
  // the engine off the key's groups, so its learn stays pending in the stash and the delete waits.
  // Once the flows stop, the key is sent in every cycle as a permit of its entry, and the removal
  // lands among them. The descriptor at that edge has to find the key absent and learn it again.
  task automatic bypass_delete(input int rounds);
    logic [43:0] key;
    logic [63:0] value;
    logic [47:0] mac;
    logic [5:0]  func;
    bit          group_way0;
    bit          group_way1;
    int          result;
    longint      learns_before;
    int          relearned;

    relearned = 0;
    for (int round = 0; round < rounds; round++) begin
      value = prng.next();
      group_way0 = value[0];
      group_way1 = value[1];
      make_rotation(group_way0, group_way1, 3);
      checkpoint(1);
      key = rotation_group_key(group_way0, group_way1);
      mac = random_mac();
      func = 6'd16 + 6'(round);
      rotation_add(key, mac, func);
      traffic_stop = 1'b0;
      fork
        begin
          rotation_traffic();
          entry_pinned.delete(key);
          learns_before = expect_learn;
          for (int i = 0; i < 60; i++) begin
            if (is_present(key)) send_lookup(key);
            else send_key(key, mac, func);
          end
          if (expect_learn != learns_before) relearned++;
        end
        begin
          while (rotation_extra.size() > 0) wait_core(1);
          wait_core(20);
          entry_pinned[key] = 1'b1;
          fork
            host_command(HOST_DELETE, key, '0, '0, RESULT_DONE, result);
            begin
              wait_core(800);
              traffic_stop = 1'b1;
            end
          join
        end
      join
      send_idle(20);
      checkpoint(1);
      pop_all_events();
    end
    note($sformatf("%0d of %0d deletes landed among lookups of their key", relearned, rounds));
    if (relearned == 0) fail("no delete landed among lookups of its key");
  endtask

  // A failed walk writes its last victim into the stash only in a cycle in which S7 writes no
  // entry. Four new keys in the other groups are learned and moved in every cycle to hold that
  // write back, then one idle cycle lets it land, and a move of one key of the crowded pair leaves
  // S6 at that edge. When the walk's last victim is that key, the move has to replace the victim
  // entry in place. The victim is taken at random, so the case comes up in about one hold in ten.
  task automatic bypass_victim(input int holds);
    localparam logic [5:0] FIRST_FUNCTION = 6'd36;
    localparam logic [5:0] SECOND_FUNCTION = 6'd41;
    localparam logic [5:0] HELPER_FUNCTION = 6'd50;
    logic [43:0] keys[$];
    logic [43:0] extra;
    logic [43:0] key;
    logic [43:0] helper;
    logic [47:0] mac [2];
    logic [63:0] value;
    logic [8:0]  way0_index;
    logic [8:0]  way1_index;
    logic [31:0] fails_start;
    logic [31:0] fails_end;
    binding_t    b;
    int          result;
    int          outside;
    int          probe;

    reg_write(REG_FLAP_THRESHOLD, 15);
    value = prng.next();
    way0_index = value[8:0];
    way1_index = value[24:16];
    for (int i = 0; i < 8; i++) begin
      key = bucket_key(way0_index, way1_index);
      learn_key(key, random_mac(), FIRST_FUNCTION);
      keys.push_back(key);
    end
    checkpoint(1);
    reg_read(REG_RELOC_FAIL, fails_start);

    // the ninth key keeps the walks failing
    extra = bucket_key(way0_index, way1_index);
    send_key(extra, random_mac(), FIRST_FUNCTION);
    send_idle(100);
    outside = 0;
    for (int hold = 0; hold < holds; hold++) begin
      send_idle(200 + prng.below(300));
      for (int h = 0; h < 4; h++) begin
        helper = group_key(!way0_index[8], !way1_index[8]);
        mac[0] = random_mac();
        mac[1] = random_mac();
        for (int i = 0; i < 16; i++) send_key(helper, mac[i % 2], HELPER_FUNCTION);
      end
      send_idle(1);
      probe = prng.below(keys.size());
      key = keys[probe];
      b = lookup_model(key);
      send_key(key, random_mac(), (b.func == FIRST_FUNCTION) ? SECOND_FUNCTION : FIRST_FUNCTION);
      send_idle(10);
      if (last_verdict.exists(key) && last_verdict[key][2:0] == ACT_MOVE && last_verdict[key][6]) outside++;
      for (int i = 0; i < 6; i++) send_lookup(key);
    end
    reg_read(REG_RELOC_FAIL, fails_end);
    note($sformatf("%0d holds, %0d moves found their key outside the table, %0d failed walks", holds,
                   outside, fails_end - fails_start));
    if (fails_end == fails_start) fail("nine keys on eight slots gave no relocation failure");

    // the pair drains once the ninth key is deleted
    host_command(HOST_DELETE, extra, '0, '0, RESULT_DONE, result);
    for (int c = 0; c < 200; c++) send_lookup(keys[c % keys.size()]);
    checkpoint(1);
    reg_expect(REG_COUNT + FIRST_FUNCTION, bindings_of(FIRST_FUNCTION), bindings_of(FIRST_FUNCTION),
               "COUNT of the first function after victim writes");
    reg_expect(REG_COUNT + SECOND_FUNCTION, bindings_of(SECOND_FUNCTION), bindings_of(SECOND_FUNCTION),
               "COUNT of the second function after victim writes");
    reg_write(REG_FLAP_THRESHOLD, 4);
  endtask

  task automatic test_bypass();
    overflow_policy = OVERFLOW_ALLOWED;
    preload(100, 6);
    checkpoint(1);
    bypass_delete(3);
    bypass_victim(250);
  endtask

  // A move that overtakes a learn's first table write cancels that write at S3. Each trial starts
  // from a core reset, so the key's first lookup fills held row 0 of both ways, and the engine's
  // choice of way follows the cycle count from the reset. A held row that took the cancelled write
  // keeps a copy of the key after the engine has placed it in the other way, so after a second
  // move the first move's MAC would be permitted again.
  task automatic test_held_cancel();
    localparam logic [5:0] FUNC = 6'd21;
    logic [43:0] key;
    logic [47:0] mac [3];

    for (int lead = 0; lead < 16; lead++) begin
      for (int overtake = 8; overtake <= 11; overtake++) begin
        drain_core_queue();
        core_reset_hold = 1'b1;
        wait_core(4);
        core_reset_hold = 1'b0;
        while (cyc <= clear_end + 2) @(negedge core_clk);
        relocation_fails_seen = 0;

        key = random_key();
        for (int i = 0; i < 3; i++) mac[i] = random_mac();
        send_idle(lead);
        for (int i = 0; i < overtake; i++) send_key(key, mac[0], FUNC);
        for (int i = 0; i < 40; i++) send_key(key, mac[1], FUNC);
        for (int i = 0; i < 40; i++) send_key(key, mac[2], FUNC);
        for (int i = 0; i < 4; i++) send_key(key, mac[1], FUNC);
        send_idle(12);
      end
    end
    checkpoint(1);
  endtask

  task automatic test_policy();
    logic [43:0] key;
    logic [43:0] limited[$];
    logic [43:0] waiting[$];
    logic [47:0] mac [4];
    logic [63:0] value;
    logic [31:0] status;
    logic [63:0] data;
    bit          empty;
    bit          distinct;
    bit          group_way0;
    bit          group_way1;
    int          result;
    int          learned;
    int          depth;
    longint      overflow_base;
    logic [43:0] behind[$];
    logic [31:0] lost;

    overflow_policy = OVERFLOW_BOUNDED;
    for (int i = 0; i < 4; i++) mac[i] = random_mac();
    preload(64, 6);
    checkpoint(1);
    pop_all_events();

    // learn limit of one function, three above its bindings from the preload
    reg_write(REG_LIMIT + 10, count_low[10] + 3);
    for (int i = 0; i < 3; i++) begin
      limited.push_back(random_key());
      learn_key(limited[i], mac[i], 6'd10);
    end
    send_key(random_key(), mac[3], 6'd10);
    send_idle(10);

    // a move into a function at its limit is a quota drop, and the binding stays
    key = random_key();
    learn_key(key, mac[0], 6'd11);
    send_key(key, mac[1], 6'd10);
    send_key(key, mac[0], 6'd11);
    send_idle(10);

    // a move out of the full function returns its unit once the engine commits it
    send_key(limited[0], mac[2], 6'd11);
    send_idle(10);
    checkpoint(1);
    learn_key(random_key(), mac[3], 6'd10);
    reg_write(REG_LIMIT + 10, 0);
    send_key(limited[1], mac[1], 6'd10);
    send_key(random_key(), mac[1], 6'd10);
    send_idle(10);
    reg_write(REG_LIMIT + 10, 4096);
    checkpoint(1);

    // learns of one function on consecutive cycles, then the same against a limit
    for (int burst = 3; burst <= 5; burst += 2) begin
      for (int i = 0; i < burst; i++) send_key(random_key(), random_mac(), 6'd24);
      send_idle(10);
      checkpoint(1);
    end
    reg_write(REG_LIMIT + 24, count_low[24] + 3);
    for (int i = 0; i < 6; i++) send_key(random_key(), random_mac(), 6'd24);
    send_idle(10);
    checkpoint(1);
    reg_write(REG_LIMIT + 24, 4096);

    // A learn at the limit, a move of its key on the next cycle and three learns of the first
    // function. The move returns the learn's unit at once, so one of the first two learns behind
    // it has room, and only one of the three is learned.
    reg_write(REG_LIMIT + 25, count_low[25] + 1);
    key = random_key();
    behind.delete();
    for (int i = 0; i < 3; i++) behind.push_back(random_key());
    send_key(key, mac[0], 6'd25);
    send_key(key, mac[1], 6'd26);
    foreach (behind[i]) send_key(behind[i], mac[2], 6'd25);
    send_idle(10);
    if (!is_present(behind[0]) && !is_present(behind[1])) begin
      fail("the unit that a move returned was not usable by the two learns behind it");
    end
    checkpoint(1);
    reg_write(REG_LIMIT + 25, 4096);

    // flap lock at threshold 2
    reg_write(REG_FLAP_THRESHOLD, 2);
    key = random_key();
    learn_key(key, mac[0], 6'd12);
    send_key(key, mac[1], 6'd13);
    send_idle(10);
    send_key(key, mac[0], 6'd12);
    send_idle(10);
    send_key(key, mac[1], 6'd13);
    send_key(key, mac[1], 6'd13);
    send_idle(10);

    // threshold 0 locks every mismatch of a dynamic binding
    reg_write(REG_FLAP_THRESHOLD, 0);
    key = random_key();
    learn_key(key, mac[0], 6'd14);
    send_key(key, mac[1], 6'd15);
    send_key(key, mac[0], 6'd14);
    send_idle(10);

    // threshold 15: fifteen moves, then lock
    reg_write(REG_FLAP_THRESHOLD, 15);
    key = random_key();
    learn_key(key, mac[0], 6'd16);
    for (int i = 0; i < 16; i++) begin
      send_key(key, mac[(i + 1) % 2], (i % 2) ? 6'd16 : 6'd17);
      send_idle(6);
    end
    reg_write(REG_FLAP_THRESHOLD, 4);

    // static bindings are outside the limits and never move
    reg_write(REG_LIMIT + 18, 0);
    key = random_key();
    host_command(HOST_INSERT, key, mac[2], 6'd18, RESULT_DONE, result);
    send_key(key, mac[2], 6'd18);
    send_key(key, mac[3], 6'd19);
    send_key(key, mac[2], 6'd19);
    send_idle(10);
    checkpoint(1);
    pop_all_events();

    // stash overflow while the engine is held off: the depth shows as the first full stash
    value = prng.next();
    group_way0 = value[0];
    group_way1 = value[1];
    make_rotation(group_way0, group_way1, 3);
    checkpoint(1);
    while (waiting.size() < 40) begin
      key = rotation_group_key(group_way0, group_way1);
      distinct = 1'b1;
      if (waiting.size() > 0) begin
        if (index0(waiting[waiting.size() - 1]) == index0(key) || index1(waiting[waiting.size() - 1]) == index1(key)) distinct = 1'b0;
      end
      if (distinct) begin
        waiting.push_back(key);
        rotation_add(key, random_mac(), 6'd20);
      end
    end
    overflow_base = expect_overflow_low;
    traffic_stop = 1'b0;
    fork
      rotation_traffic();
      begin
        while (expect_overflow_low == overflow_base && rotation_extra.size() > 0) wait_core(1);
        stash_full_forced = 1'b1;
        learned = 0;
        foreach (waiting[i]) begin
          if (is_present(waiting[i])) begin
            learned++;
            entry_pinned[waiting[i]] = 1'b1;
          end
        end
        depth = learned + 1;
        note($sformatf("first stash overflow after %0d learns: stash depth %0d", learned, depth));
        if (depth < 8 || depth > 32) fail($sformatf("stash depth %0d outside 8 to 32", depth));
        depth_low = depth;
        reg_read(REG_STATUS, status);
        if (status[13:8] != depth - 1) fail($sformatf("STATUS shows %0d stash entries, expected %0d", status[13:8], depth - 1));
        host_command(HOST_INSERT, random_key(), mac[0], 6'd22, RESULT_STASH_FULL, result);
        rotation_add(waiting[0], mac[1], 6'd21);
        while (rotation_extra.size() > 0) wait_core(1);
        wait_core(20);
        reg_read(REG_STATUS, status);
        if (status[13:8] != depth - 1) fail($sformatf("STATUS shows %0d stash entries after a move in place", status[13:8]));
        traffic_stop = 1'b1;
      end
    join
    stash_full_forced = 1'b0;
    checkpoint(1);
    depth_low = 8;
    pop_all_events();

    // Refresh requests of one slot are merged, so eight bindings that the sweep has aged fit the
    // queue of 8 however often each is looked up. Their buckets are rows 4 to 7 and 12 to 15 of
    // group 0 in both ways, which the sweep reaches within its first 528 visits. The eight flows
    // then rotate and hold the engine off those groups, so no refresh is done while they run.
    rotation_keys.delete();
    rotation_extra.delete();
    rotation_extra_mac.delete();
    rotation_extra_function.delete();
    for (int i = 0; i < 8; i++) begin
      key = bucket_key({1'b0, 8'(4 + (i % 4) + 8 * (i / 4))}, {1'b0, 8'(4 + (i % 4) + 8 * (i / 4))});
      learn_key(key, random_mac(), 6'd27);
      rotation_keys.push_back(key);
    end
    checkpoint(1);
    reg_write(REG_SWEEP_INTERVAL, 64);
    wait_core((SWEEP_PASS / 2 + 24) * 64);
    reg_write(REG_SWEEP_INTERVAL, 0);
    traffic_stop = 1'b0;
    fork
      rotation_traffic();
      begin
        wait_core(400);
        traffic_stop = 1'b1;
      end
    join
    checkpoint(1);
    reg_read(REG_REFRESH_LOST, lost);
    if (lost != 0) fail($sformatf("%0d refresh requests lost for eight bindings", lost));
    reg_read(REG_STATUS, status);
    if (status[16]) fail("STATUS shows a lost refresh for eight bindings");
  endtask

  // counterexamples of the models: each case is a directed sequence checked by the scoreboard
  task automatic model_case_lookup_with_engine_write();
    logic [63:0] value;
    logic [43:0] resident;
    logic [43:0] arriving;
    logic [47:0] mac;
    value = prng.next();
    resident = bucket_key(value[8:0], value[24:16]);
    learn_key(resident, random_mac(), 6'd40);
    send_idle(40);
    arriving = bucket_key(value[8:0], value[24:16]);
    mac = random_mac();
    send_key(arriving, mac, 6'd41);
    for (int i = 0; i < 40; i++) send_lookup(resident);
    for (int i = 0; i < 60; i++) begin
      if (i % 2) send_lookup(resident);
      else send_key(arriving, mac, 6'd41);
    end
  endtask

  task automatic model_case_every_cycle_after_learn();
    logic [43:0] key;
    logic [47:0] mac;
    key = random_key();
    mac = random_mac();
    for (int i = 0; i < 40; i++) send_key(key, mac, 6'd42);
  endtask

  task automatic model_case_held_bucket_write();
    logic [63:0] value;
    logic [43:0] first;
    logic [43:0] second;
    logic [43:0] arriving;
    logic [47:0] mac;
    value = prng.next();
    first = bucket_key(value[8:0], value[24:16]);
    second = bucket_key(value[8:0] ^ 9'h011, value[24:16] ^ 9'h022);
    learn_key(first, random_mac(), 6'd43);
    learn_key(second, random_mac(), 6'd43);
    send_idle(40);
    for (int i = 0; i < 30; i++) send_lookup(i % 2 ? second : first);
    arriving = bucket_key(value[8:0], value[24:16] ^ 9'h022);
    mac = random_mac();
    send_key(arriving, mac, 6'd44);
    for (int i = 0; i < 90; i++) begin
      if (i % 3 == 2) send_key(arriving, mac, 6'd44);
      else send_lookup(i % 3 ? second : first);
    end
  endtask

  task automatic test_model_cases();
    overflow_policy = OVERFLOW_BOUNDED;
    preload(100, 6);
    checkpoint(1);
    model_case_lookup_with_engine_write();
    model_case_every_cycle_after_learn();
    model_case_held_bucket_write();
    checkpoint(1);
  endtask

  // ------------------------------------------------------------------
  // run selection

  initial begin
    longint      timeout_ns;
    logic [63:0] seed;
    cyc = 0;
    rcyc = 0;
    errors = 0;
    reset_seen = 1'b0;
    core_in_reset = 1'b0;
    reset_assert_edge = 0;
    last_reset_edge = 0;
    clear_end = 64'h3fff_ffff_ffff_ffff;
    core_checking = 1'b0;
    reset_edges_seen = 0;
    ring_checking = 1'b0;
    ring_reset_edges = 0;
    ring_in_reset = 1'b0;
    ring_reset_release = 0;
    ring_current_id = -1;
    ring_next_id = 0;
    window_lock = 1'b0;
    tag_sequence = '0;
    verdicts_seen = 0;
    latency_max = 0;
    latency_min = 1000;
    foreach (action_seen[i]) action_seen[i] = 0;
    foreach (history_accepted[i]) begin
      history_accepted[i] = 1'b0;
      history_edge[i] = -1;
      history_data[i] = '0;
    end
    foreach (function_used[i]) function_used[i] = 1'b0;
    node_window_address = '0;
    node_window_wdata = '0;
    header_last = 1'b0;
    header_here = 1'b0;
    header_write = 1'b0;
    header_address = '0;
    expect_ring_valid = 1'b0;
    expect_ring_sof = 1'b0;
    expect_ring_data = '0;
    expect_ring_mode = RING_EXACT;
    expect_ring_id = -1;
    control_writes = 0;
    control_write_cycle = 0;
    relocation_fails_seen = 0;
    traffic_stop = 1'b0;
    measured_interval = 0.0;
    depth_low = 8;
    overflow_policy = OVERFLOW_BOUNDED;
    sb_core_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.889;
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;

    case (test_name)
      "workload":      begin prng = new(64'h0001_A5F0_0D15_EA5E); timeout_ns = 400_000; end
      "heavy_flow":    begin prng = new(64'h0002_77C1_3E55_0B01); timeout_ns = 400_000; end
      "alternating":   begin prng = new(64'h0003_9D2F_4C61_2A07); timeout_ns = 1_500_000; end
      "resets":        begin prng = new(64'h0004_1B3D_5F70_8E92); timeout_ns = 100_000; end
      "relocation":    begin prng = new(64'h0005_2C4E_6A81_9FB3); timeout_ns = 260_000; end
      "migration":     begin prng = new(64'h0006_3D5F_7B92_A0C4); timeout_ns = 200_000; end
      "expiry_count":  begin prng = new(64'h0007_4E60_8CA3_B1D5); timeout_ns = 1_200_000; end
      "refresh_aging": begin prng = new(64'h0008_5F71_9DB4_C2E6); timeout_ns = 800_000; end
      "host":          begin prng = new(64'h0009_6082_AEC5_D3F7); timeout_ns = 100_000; end
      "races":         begin prng = new(64'h000A_7193_BFD6_E408); timeout_ns = 550_000; end
      "policy":        begin prng = new(64'h000B_82A4_C0E7_F519); timeout_ns = 250_000; end
      "model_cases":   begin prng = new(64'h000C_93B5_D1F8_062A); timeout_ns = 100_000; end
      "walk_wait":     begin prng = new(64'h0011_E80A_2647_5D7F); timeout_ns = 300_000; end
      "rotating":      begin prng = new(64'h0012_F91B_3758_6E80); timeout_ns = 1_000_000; end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    // workload options
    if (test_name == "workload") begin
      if ($value$plusargs("seed=%d", seed)) prng = new(seed);
    end else if (test_name == "rotating") begin
      if ($value$plusargs("seed=%d", seed)) prng = new(seed);
      if ($value$plusargs("rotating_draws=%d", rotating_draws) && rotating_draws < 1) begin
        $display("ERROR run rotating takes one draw or more");
        $display("BENCH FAIL");
        $finish;
      end
      // a draw takes about 55,000 cycles and its checkpoint at most 50,000 more
      timeout_ns = 200_000 + rotating_draws * 110_000;
    end else if ($test$plusargs("new_key_every=") || $test$plusargs("sweep_interval=") || $test$plusargs("seed=") ||
                 $test$plusargs("rotating_draws=")) begin
      $display("ERROR run %s takes no +new_key_every, +sweep_interval, +seed or +rotating_draws", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    solver = new();

    scan_en = 1'b0;
    scan_in = '0;
    core_reset_hold = 1'b1;
    ring_reset_hold = 1'b1;
    core_rst_n = 1'b0;
    desc_in_valid = 1'b0;
    desc_in_data = '0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = '0;
    clocks_ready = 1'b1;

    fork
      begin
        #(timeout_ns * 1.0);
        $display("ERROR watchdog: run %s still going after %0d ns", test_name, timeout_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets, then the table clear
    repeat (4) @(negedge ring_clk);
    ring_reset_hold = 1'b0;
    repeat (12) @(negedge core_clk);
    core_reset_hold = 1'b0;
    while (cyc <= clear_end + 2) @(negedge core_clk);
    note($sformatf("core period %0.3f ns, table clear ended at edge %0d", core_period_ns, clear_end));

    case (test_name)
      "workload":      test_workload();
      "heavy_flow":    test_heavy_flow();
      "alternating":   test_alternating();
      "resets":        test_resets();
      "relocation":    test_relocation();
      "migration":     test_migration();
      "expiry_count": begin
        test_expiry_count();
        prng = new(64'h000E_B5D7_F31A_284C);
        test_sweep_timing();
      end
      "refresh_aging": begin
        test_refresh_aging();
        prng = new(64'h0010_D7F9_1536_4C6E);
        test_engine_progress();
        prng = new(64'h0013_0A2C_4869_7F91);
        sweep_queued_refresh();
      end
      "host": begin
        test_host();
        core_restart();
        prng = new(64'h000C_93B5_D1F8_062A);
        test_model_cases();
      end
      "races": begin
        test_races();
        prng = new(64'h000D_A4C6_E209_173B);
        test_bypass();
        prng = new(64'h000F_C6E8_0425_3B5D);
        test_held_cancel();
      end
      "policy":        test_policy();
      "model_cases":   test_model_cases();
      "walk_wait":     test_walk_wait();
      "rotating":      rotating_learn_interval();
      default: ;
    endcase

    drain_core_queue();
    send_idle(20);
    note($sformatf("%0d verdicts: permit %0d, learned %0d, moved %0d, spoof %0d, quota %0d, flap %0d",
                   verdicts_seen, action_seen[0], action_seen[1], action_seen[2], action_seen[3],
                   action_seen[4], action_seen[5]));
    if (verdicts_seen == 0) fail("no verdict seen");
    if (verdicts_seen > 0 && (latency_min != 7 || latency_max != 7)) fail("latency differs from 7 cycles");
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
