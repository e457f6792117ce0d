module lsg_engine
  import lsg_pkg::*;
#(
  parameter int STASH_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      active,
  input  logic [31:0]               sweep_interval,
  input  logic                      sweep_restart,

  // host command
  input  logic                      host_cmd_valid,
  input  logic [1:0]                host_cmd_op,
  input  logic [KEY_WIDTH-1:0]      host_key,
  input  logic [MAC_WIDTH-1:0]      host_mac,
  input  logic [FUNCTION_WIDTH-1:0] host_function,
  output logic                      host_cmd_done,
  output logic [1:0]                host_cmd_result,

  // bank requests, one per way
  output logic [1:0]                request_offer,
  output logic [1:0]                request_write,
  output logic [1:0]                request_group,
  output logic [7:0]                request_row [2],
  output logic [3:0]                request_mask [2],
  output logic [1:0]                request_source [2],
  output logic [1:0]                request_data [2],
  output logic [3:0]                request_expire [2],
  output logic [1:0]                request_first,
  input  logic [1:0]                granted,
  input  logic [3:0]                expire_result [2],
  input  logic                      first_done,
  input  logic                      first_canceled,

  // bucket summaries, tile 4*way+slot
  input  logic [1:0]                summary_ready,
  input  logic [1:0]                read_in_flight,
  input  logic [7:0]                summary_valid,
  input  logic [7:0]                summary_static,
  input  logic [7:0]                summary_key_match,
  input  logic [1:0]                summary_age [8],
  input  logic [3:0]                summary_move_count [8],
  input  logic [FUNCTION_WIDTH-1:0] summary_function [8],
  output logic [7:0]                row_select,
  input  row_t                      selected_row,
  input  logic [INDEX_WIDTH-1:0]    selected_index,
  output logic [KEY_WIDTH-1:0]      engine_key,

  // stash
  output logic [STASH_DEPTH-1:0]    claim,
  output logic [STASH_DEPTH-1:0]    unclaim,
  output logic [STASH_DEPTH-1:0]    discard,
  output logic [STASH_DEPTH-1:0]    mark_written,
  output logic [STASH_DEPTH-1:0]    read_entry,
  input  binding_t                  read_binding,
  input  logic [INDEX_WIDTH-1:0]    read_index [2],
  input  logic                      read_move,
  input  logic [STASH_DEPTH-1:0]    pending_entries,
  input  logic [STASH_DEPTH-1:0]    committing_entries,
  input  logic                      any_free,
  input  logic                      committing_replaced,
  output logic                      sweep_load,
  output logic                      sweep_way,
  output logic [3:0]                sweep_slot,
  input  logic                      sweep_hit,
  output logic                      aux_request,
  output logic [1:0]                aux_kind,
  output binding_t                  aux_binding,
  output logic [INDEX_WIDTH-1:0]    aux_index [2],
  input  logic                      aux_accept,
  input  logic                      aux_done,
  input  logic [1:0]                aux_status,
  input  logic                      aux_decrement,
  input  logic [FUNCTION_WIDTH-1:0] aux_decrement_function,

  // relocation registers
  output logic [1:0]                relocation_valid,
  output binding_t                  relocation_binding [2],

  // refresh requests from S7
  input  logic                      refresh_valid,
  input  logic                      refresh_way,
  input  logic [INDEX_WIDTH-1:0]    refresh_index,
  input  logic [1:0]                refresh_slot,
  input  logic [KEY_WIDTH-1:0]      refresh_key,
  output logic [3:0]                queue_protect [2],
  output logic                      refresh_lost,

  // decrements
  output logic                      decrement_valid,
  output logic [FUNCTION_WIDTH-1:0] decrement_function,
  input  logic                      decrement_ready,

  // counter pulses
  output logic                      count_insert,
  output logic                      count_expire,
  output logic                      count_relocation_fail,
  output logic                      count_refresh_lost
);

  localparam int REFRESH_DEPTH = 8;
  localparam int DECREMENT_DEPTH = 4;
  localparam int MOVE_LIMIT = 16;
  localparam int GRANT_WAIT = 8;
  localparam int WALK_WAIT = 64;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_COMMIT_READ,
    STATE_COMMIT_DECIDE,
    STATE_COMMIT_WRITE,
    STATE_WALK_READ,
    STATE_WALK_FAIL,
    STATE_SETTLE,
    STATE_REFRESH_READ,
    STATE_REFRESH_WRITE,
    STATE_SWEEP_READ,
    STATE_SWEEP_CHECK,
    STATE_SWEEP_WRITE,
    STATE_SWEEP_EXPIRE,
    STATE_HOST_INSERT,
    STATE_DELETE_READ,
    STATE_DELETE_WRITE,
    STATE_DELETE_REMOVE,
    STATE_WALK_PLACE
  } state_t;

  state_t state;

  // bank requests
  logic [1:0]                request_valid;
  logic [1:0]                request_open;
  logic                      waiting;
  logic                      timed_out;
  logic                      withdraw;

  // operation context
  logic [STASH_DEPTH-1:0]    entry;
  logic [FUNCTION_WIDTH-1:0] entry_function;
  logic                      entry_static;
  logic                      entry_move;
  logic                      lost;
  logic [1:0]                have;
  logic [6:0]                wait_count;
  logic [2:0]                wait_draw;
  logic                      wait_over;
  logic                      walk_over;
  logic                      walk_access;
  logic                      write_way;
  logic                      old_decrement;
  logic [FUNCTION_WIDTH-1:0] old_function;
  logic                      walking;
  logic                      current;
  logic                      walk_way;
  logic [INDEX_WIDTH-1:0]    walk_index;
  logic [4:0]                moves;
  logic [1:0]                request_clear [2];
  logic                      operation_way;
  logic [1:0]                operation_slot;
  logic                      expire_taken;

  // stash entry choice
  logic [STASH_DEPTH-1:0]    candidate;
  logic                      candidate_valid;
  logic [STASH_DEPTH-1:0]    pointer_mask;

  // relocation registers
  logic [2:0]                clear_count [2];
  logic [1:0]                clear_armed;

  // refresh queue
  logic [REFRESH_DEPTH-1:0]  queue_valid;
  logic                      queue_way [REFRESH_DEPTH];
  logic [INDEX_WIDTH-1:0]    queue_index [REFRESH_DEPTH];
  logic [1:0]                queue_slot [REFRESH_DEPTH];
  logic [KEY_WIDTH-1:0]      queue_key [REFRESH_DEPTH];
  logic [REFRESH_DEPTH-1:0]  queue_current;
  logic [REFRESH_DEPTH-1:0]  queue_removed;

  // sweep
  logic [31:0]               sweep_remaining;
  logic                      sweep_due;
  logic                      sweep_owed;
  logic [9:0]                sweep_visit;
  logic                      lost_this_pass;
  logic                      lost_previous_pass;
  logic [3:0]                sweep_expire;
  logic [3:0]                sweep_checked;
  logic [3:0]                sweep_mask;

  // bucket in each way's maintenance rows
  logic [INDEX_WIDTH-1:0]    rows_bucket [2];
  logic [1:0]                rows_current;
  logic                      reuse_check;
  logic [1:0]                reused;

  // host command
  logic                      host_pending;
  logic [1:0]                host_op;
  logic [KEY_WIDTH-1:0]      host_key_held;
  logic [MAC_WIDTH-1:0]      host_mac_held;
  logic [FUNCTION_WIDTH-1:0] host_function_held;
  logic                      host_found;
  logic                      host_deferred;

  // engine decrements
  logic [FUNCTION_WIDTH-1:0] decrement_buffer [DECREMENT_DEPTH];
  logic [1:0]                decrement_head;
  logic [1:0]                decrement_tail;
  logic [2:0]                decrement_level;
  logic                      decrement_push;
  logic [FUNCTION_WIDTH-1:0] decrement_push_function;

  logic [1:0]                class_turn;
  logic [15:0]               lfsr;

  // summaries
  logic [7:0]                slot_match;
  logic [7:0]                slot_empty;
  logic [7:0]                found_onehot;
  logic                      found_any;
  logic                      found_static;
  logic [FUNCTION_WIDTH-1:0] found_function;
  logic [2:0]                found_tile;

  function automatic logic [2:0] first_set8(input logic [7:0] vector);
    logic [2:0] position;
    position = '0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [1:0] first_set4(input logic [3:0] vector);
    logic [1:0] position;
    position = '0;
    for (int i = 3; i >= 0; i--) begin
      if (vector[i]) begin
        position = 2'(i);
      end
    end
    return position;
  endfunction

  assign slot_match = summary_valid & summary_key_match;
  assign slot_empty = ~summary_valid;
  assign found_any = |slot_match;
  assign found_tile = first_set8(slot_match);

  always_comb begin
    found_onehot = '0;
    found_onehot[found_tile] = found_any;
    found_static = |(found_onehot & summary_static);
    found_function = summary_function[found_tile];
  end

  // empty slot for an insert, in the preferred way first
  logic       empty_way;
  logic [1:0] empty_slot;
  logic       empty_any;

  always_comb begin
    empty_any = |slot_empty;
    if (|slot_empty[{lfsr[0], 2'b00} +: 4]) begin
      empty_way = lfsr[0];
    end else begin
      empty_way = ~lfsr[0];
    end
    empty_slot = first_set4(slot_empty[{empty_way, 2'b00} +: 4]);
  end

  // bucket of the walk
  logic [3:0] walk_empty;
  logic [1:0] walk_empty_slot;
  logic       victim_way;
  logic [1:0] victim_slot;

  assign walk_empty = slot_empty[{walk_way, 2'b00} +: 4];
  assign walk_empty_slot = first_set4(walk_empty);
  assign victim_slot = lfsr[3:2];
  assign victim_way = (state == STATE_COMMIT_DECIDE) ? lfsr[1] : walk_way;

  // walk decisions
  logic summary_here;
  logic walk_ready;
  logic walk_start;
  logic walk_place;
  logic walk_limit;
  logic walk_step;
  logic [1:0] relocation_load;

  assign summary_here = have[walk_way] | summary_ready[walk_way];
  assign walk_start = (state == STATE_COMMIT_DECIDE) & owned & ~found_any & ~(|slot_empty) & any_free
                    & (relocation_valid == 2'b00);
  assign walk_ready = (state == STATE_WALK_READ) & summary_here & ~request_open[~walk_way] & ~timed_out;
  assign walk_place = walk_ready & (|walk_empty);
  assign walk_limit = walk_ready & ~(|walk_empty) & (moves == 5'(MOVE_LIMIT));
  assign walk_step = walk_ready & ~(|walk_empty) & (moves != 5'(MOVE_LIMIT)) & ~relocation_valid[~current];
  assign relocation_load[0] = walk_start | (walk_step & current);
  assign relocation_load[1] = walk_step & ~current;

  // The indices of each relocation register's key are registered a cycle after it loads, for a
  // failed walk's side write into the stash, which is requested later than that.
  logic [INDEX_WIDTH-1:0] relocation_index [2][2];

  for (genvar r = 0; r < 2; r++) begin : g_relocation
    logic                   relocation_clock;
    binding_t               stored;
    logic [INDEX_WIDTH-1:0] hashed [2];

    lsg_icg u_relocation_gate (
      .clk         (clk),
      .enable      (relocation_load[r]),
      .test_enable (scan_en),
      .gated_clk   (relocation_clock)
    );

    always_ff @(posedge relocation_clock) begin
      stored <= binding_from_row(selected_row);
    end

    assign relocation_binding[r] = stored;

    lsg_hash u_relocation_hash (
      .key    (stored.key),
      .index0 (hashed[0]),
      .index1 (hashed[1])
    );

    always_ff @(posedge clk) begin
      relocation_index[r] <= hashed;
    end
  end

  // indices of a host delete's key (a stash entry keeps its own, a victim's come from its tile)
  logic [INDEX_WIDTH-1:0] hash0;
  logic [INDEX_WIDTH-1:0] hash1;
  logic [INDEX_WIDTH-1:0] victim_index;

  assign victim_index = selected_index;

  lsg_hash u_hash (
    .key    (host_key_held),
    .index0 (hash0),
    .index1 (hash1)
  );

  // The same indices a cycle later for a static insert's side write, which is requested no
  // earlier than the cycle after the command registers load.
  logic [INDEX_WIDTH-1:0] host_index [2];

  always_ff @(posedge clk) begin
    host_index[0] <= hash0;
    host_index[1] <= hash1;
  end

  // slot of the sweep check
  logic [1:0] check_slot;

  assign check_slot = first_set4(sweep_expire & ~sweep_checked);

  // ownership of the committing entry
  logic owned;
  logic lost_now;

  assign owned = |(entry & committing_entries);
  assign lost_now = lost | committing_replaced;
  assign read_entry = (state == STATE_IDLE) ? candidate : entry;

  // candidate entry, round robin from the last claim
  logic [STASH_DEPTH-1:0] pending_after;
  logic [STASH_DEPTH-1:0] candidate_next;

  always_comb begin
    pending_after = pending_entries & ~pointer_mask;
    candidate_next = '0;
    for (int j = STASH_DEPTH - 1; j >= 0; j--) begin
      if (pending_entries[j]) begin
        candidate_next = '0;
        candidate_next[j] = 1'b1;
      end
    end
    for (int j = STASH_DEPTH - 1; j >= 0; j--) begin
      if (pending_after[j]) begin
        candidate_next = '0;
        candidate_next[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      candidate_valid <= 1'b0;
    end else begin
      candidate <= candidate_next;
      candidate_valid <= |pending_entries;
    end
  end

  // refresh queue head
  logic [REFRESH_DEPTH-1:0] queue_first;

  always_comb begin
    queue_first = '0;
    for (int q = REFRESH_DEPTH - 1; q >= 0; q--) begin
      if (queue_valid[q]) begin
        queue_first = '0;
        queue_first[q] = 1'b1;
      end
    end
  end

  logic                   head_way;
  logic [INDEX_WIDTH-1:0] head_index;
  logic [1:0]             head_slot;
  logic [KEY_WIDTH-1:0]   head_key;

  always_comb begin
    head_way = 1'b0;
    head_index = '0;
    head_slot = '0;
    head_key = '0;
    for (int q = 0; q < REFRESH_DEPTH; q++) begin
      if (queue_first[q]) begin
        head_way = queue_way[q];
        head_index = queue_index[q];
        head_slot = queue_slot[q];
        head_key = queue_key[q];
      end
    end
  end

  // refresh request placement
  logic                     refresh_merged;
  logic [REFRESH_DEPTH-1:0] refresh_place;
  logic                     refresh_dropped;

  always_comb begin
    refresh_merged = 1'b0;
    for (int q = 0; q < REFRESH_DEPTH; q++) begin
      if (queue_valid[q] && !queue_removed[q] && queue_way[q] == refresh_way
          && queue_index[q] == refresh_index && queue_slot[q] == refresh_slot) begin
        refresh_merged = 1'b1;
      end
    end
    refresh_place = '0;
    for (int q = REFRESH_DEPTH - 1; q >= 0; q--) begin
      if (!queue_valid[q]) begin
        refresh_place = '0;
        refresh_place[q] = 1'b1;
      end
    end
    if (!refresh_valid || refresh_merged) begin
      refresh_place = '0;
    end
    refresh_dropped = refresh_valid & ~refresh_merged & (&queue_valid);
  end

  // sweep timer
  // The count runs down to the edge that owes a visit, and that edge is flagged a cycle ahead in
  // sweep_due. In the cycle after a write that changed the interval, the count starts again from
  // the new value.
  logic [31:0] sweep_count;
  logic        sweep_tick;

  assign sweep_count = sweep_restart ? sweep_interval : sweep_remaining;
  assign sweep_tick = sweep_restart ? (sweep_interval == 32'd1) : sweep_due;

  // operation choice
  logic       can_start;
  logic [2:0] available;
  logic [1:0] chosen_class;
  logic       chosen_any;

  assign can_start = active & (request_open == 2'b00) & (read_in_flight == 2'b00)
                   & ~aux_request & (decrement_level == 3'd0);
  assign available = {sweep_owed & (sweep_interval != 32'd0), |queue_valid, candidate_valid};

  function automatic logic [1:0] next_class(input logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  logic [1:0] second_class;
  logic [1:0] third_class;

  assign second_class = next_class(class_turn);
  assign third_class = next_class(second_class);
  assign chosen_any = |available;

  always_comb begin
    if (available[class_turn]) begin
      chosen_class = class_turn;
    end else if (available[second_class]) begin
      chosen_class = second_class;
    end else begin
      chosen_class = third_class;
    end
  end

  logic host_first;
  logic start_host;
  logic start_commit;
  logic start_refresh;
  logic start_sweep;

  // a host command that has parked lets one other operation start before it tries again
  assign host_first = host_pending & (~host_deferred | ~chosen_any);
  assign start_host = (state == STATE_IDLE) & can_start & host_first;
  assign start_commit = (state == STATE_IDLE) & can_start & ~host_first & chosen_any & (chosen_class == 2'd0);
  assign start_refresh = (state == STATE_IDLE) & can_start & ~host_first & chosen_any & (chosen_class == 2'd1);
  assign start_sweep = (state == STATE_IDLE) & can_start & ~host_first & chosen_any & (chosen_class == 2'd2);

  // request bookkeeping
  // The engine takes the grant from its S2 register, a cycle late, to keep the hash off its
  // next state. A granted request stays in its register for that cycle and is not offered.
  assign request_open = request_valid & ~granted;
  assign waiting = |request_open;
  // A walk's read, step write and placement write wait WALK_WAIT - GRANT_WAIT cycles longer than
  // other accesses: a walk that gives up costs a second commit of its binding and a stash entry.
  assign walk_access = (state == STATE_WALK_READ) | (state == STATE_WALK_PLACE);
  assign timed_out = waiting & (walk_access ? walk_over : wait_over);

  // A read whose bucket is still in the maintenance rows, unwritten since, is offered in its first
  // cycle only. If that offer is not granted, the rows are used as read, so that work which parked
  // after its reads needs only a grant of its write when it starts again.
  logic [1:0] reuse;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      reuse[w] = reuse_check & request_valid[w] & ~request_write[w] & rows_current[w]
               & (rows_bucket[w] == {request_group[w], request_row[w]});
    end
  end

  // a request given up in this cycle is not offered, so no access lands after its operation parks
  always_comb begin
    case (state)
      STATE_COMMIT_READ,
      STATE_REFRESH_READ,
      STATE_REFRESH_WRITE,
      STATE_SWEEP_READ,
      STATE_SWEEP_EXPIRE,
      STATE_DELETE_READ,
      STATE_DELETE_WRITE,
      STATE_WALK_READ,
      STATE_WALK_PLACE: withdraw = timed_out;
      STATE_COMMIT_WRITE: withdraw = timed_out & ~first_done & request_open[write_way];
      default: withdraw = 1'b0;
    endcase
  end

  assign request_offer = request_open & ~{2{withdraw}};

  // sweep bucket state
  logic [3:0] sweep_valid;
  logic [3:0] sweep_static;
  logic [3:0] sweep_old;
  logic [3:0] sweep_counted;
  logic [3:0] sweep_change;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sweep_valid[k] = summary_valid[{sweep_visit[9], 2'(k)}];
      sweep_static[k] = summary_static[{sweep_visit[9], 2'(k)}];
      sweep_old[k] = summary_age[{sweep_visit[9], 2'(k)}] == 2'd3;
      sweep_counted[k] = summary_move_count[{sweep_visit[9], 2'(k)}] != 4'd0;
    end
    sweep_change = sweep_valid & (sweep_counted | (~sweep_static & ~sweep_old) | sweep_expire);
  end

  // The select is registered a cycle ahead, so the state decode no longer comes before the row
  // mux across the block. It is read only in the commit decision and the walk read, and is loaded
  // for the one of them that can follow.
  logic       victim_way_next;
  logic [7:0] select_next;

  always_comb begin
    // lfsr bits 2 to 0 are its next bits 3 to 1
    if ((state == STATE_COMMIT_READ) || (state == STATE_COMMIT_DECIDE)) begin
      victim_way_next = lfsr[0];
    end else begin
      victim_way_next = walk_way ^ walk_step;
    end
    select_next = '0;
    select_next[{victim_way_next, lfsr[2:1]}] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_select <= '0;
    end else begin
      row_select <= select_next;
    end
  end

  // The stash compares the sweep check's key from the core's copies of the visited bucket's keys.
  // They load with the expiry bits, and the slot to check is registered a cycle ahead like the
  // row select, so neither a row from across the block nor the state decode comes before the
  // compare.
  logic [3:0] check_next;
  logic [1:0] check_slot_next;

  always_comb begin
    if (state == STATE_SWEEP_READ) begin
      check_next = sweep_valid & ~sweep_static & sweep_old
                 & {4{~lost_this_pass & ~lost_previous_pass}};
    end else begin
      check_next = sweep_expire & ~sweep_checked & ~(4'b0001 << check_slot);
    end
    check_slot_next = first_set4(check_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_slot <= '0;
    end else begin
      sweep_slot <= 4'b0001 << check_slot_next;
    end
  end

  assign sweep_load = (state == STATE_SWEEP_READ) & have[sweep_visit[9]];
  assign sweep_way = sweep_visit[9];

  // a visit ends after its write, or at once when the bucket needs none
  logic visit_end;

  assign visit_end = ((state == STATE_SWEEP_WRITE) & (sweep_mask == 4'd0))
                   | ((state == STATE_SWEEP_EXPIRE) & ~request_open[sweep_visit[9]] & expire_taken
                      & (sweep_expire == 4'd0));

  // refresh slot state
  logic [2:0] refresh_tile;

  assign refresh_tile = {operation_way, operation_slot};

  // A request for the slot served in this cycle is placed as a new entry, not merged, because the
  // served entry leaves the queue at this edge.
  logic refresh_due;
  logic refresh_served;

  assign refresh_due = summary_valid[refresh_tile] & summary_key_match[refresh_tile]
                     & (summary_age[refresh_tile] != 2'd0);
  assign refresh_served = ~timed_out
                        & (((state == STATE_REFRESH_READ) & have[operation_way] & ~refresh_due)
                           | ((state == STATE_REFRESH_WRITE) & ~waiting));
  assign queue_removed = refresh_served ? queue_current : '0;

  // decisions of this cycle that act on the stash at the next edge
  logic commit_park;
  logic commit_discard;
  logic write_park;
  logic first_written;

  assign commit_park = ((state == STATE_COMMIT_READ) & owned & timed_out)
                     | ((state == STATE_COMMIT_DECIDE) & owned & ~found_any & (slot_empty == 8'd0) & ~any_free);
  assign commit_discard = (state == STATE_COMMIT_DECIDE) & owned & found_any & ~entry_static
                        & (found_static | ~entry_move);
  assign write_park = (state == STATE_COMMIT_WRITE) & ~first_done & timed_out & request_open[write_way];
  assign first_written = (state == STATE_COMMIT_WRITE) & first_done & ~first_canceled;

  assign claim = start_commit ? candidate : '0;
  assign unclaim = (commit_park | write_park) ? entry : '0;
  assign discard = commit_discard ? entry : '0;
  assign mark_written = first_written ? entry : '0;

  // side writes of the stash
  logic     aux_from_relocation;

  always_comb begin
    if (aux_from_relocation) begin
      aux_binding = relocation_binding[current];
      aux_index = relocation_index[current];
    end else begin
      aux_binding.key = host_key_held;
      aux_binding.mac = host_mac_held;
      aux_binding.function_number = host_function_held;
      aux_binding.static_flag = 1'b1;
      aux_binding.move_count = '0;
      aux_index = host_index;
    end
  end

  // operation key
  logic                 key_load;
  logic [KEY_WIDTH-1:0] key_next;
  logic                 key_clock;

  assign key_load = start_commit | start_refresh | (start_host & (host_op == 2'd2));

  always_comb begin
    if (start_commit) begin
      key_next = read_binding.key;
    end else if (start_refresh) begin
      key_next = head_key;
    end else begin
      key_next = host_key_held;
    end
  end

  lsg_icg u_key_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    engine_key <= key_next;
  end

  // host command registers
  logic host_load;
  logic host_clock;

  assign host_load = host_cmd_valid & ~host_pending;

  lsg_icg u_host_gate (
    .clk         (clk),
    .enable      (host_load),
    .test_enable (scan_en),
    .gated_clk   (host_clock)
  );

  always_ff @(posedge host_clock) begin
    host_op <= host_cmd_op;
    host_key_held <= host_key;
    host_mac_held <= host_mac;
    host_function_held <= host_function;
  end

  // refresh queue entries
  for (genvar q = 0; q < REFRESH_DEPTH; q++) begin : g_queue
    logic queue_clock;

    lsg_icg u_queue_gate (
      .clk         (clk),
      .enable      (refresh_place[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clock)
    );

    logic                   stored_way;
    logic [INDEX_WIDTH-1:0] stored_index;
    logic [1:0]             stored_slot;
    logic [KEY_WIDTH-1:0]   stored_key;

    always_ff @(posedge queue_clock) begin
      stored_way <= refresh_way;
      stored_index <= refresh_index;
      stored_slot <= refresh_slot;
      stored_key <= refresh_key;
    end

    assign queue_way[q] = stored_way;
    assign queue_index[q] = stored_index;
    assign queue_slot[q] = stored_slot;
    assign queue_key[q] = stored_key;
  end

  // main sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request_valid <= '0;
      request_write <= '0;
      request_first <= '0;
      request_clear[0] <= '0;
      request_clear[1] <= '0;
      have <= '0;
      wait_count <= '0;
      wait_draw <= '0;
      wait_over <= 1'b0;
      walk_over <= 1'b0;
      rows_current <= '0;
      reuse_check <= 1'b0;
      reused <= '0;
      lost <= 1'b0;
      walking <= 1'b0;
      entry <= '0;
      pointer_mask <= '0;
      relocation_valid <= '0;
      clear_armed <= '0;
      aux_request <= 1'b0;
      aux_from_relocation <= 1'b0;
      host_pending <= 1'b0;
      host_cmd_done <= 1'b0;
      host_cmd_result <= '0;
      host_found <= 1'b0;
      host_deferred <= 1'b0;
      sweep_remaining <= '0;
      sweep_due <= 1'b0;
      sweep_owed <= 1'b0;
      sweep_visit <= '0;
      sweep_expire <= '0;
      sweep_checked <= '0;
      lost_this_pass <= 1'b0;
      lost_previous_pass <= 1'b0;
      queue_valid <= '0;
      queue_current <= '0;
      class_turn <= '0;
      lfsr <= 16'h1;
      count_insert <= 1'b0;
      count_expire <= 1'b0;
      count_relocation_fail <= 1'b0;
      count_refresh_lost <= 1'b0;
      old_decrement <= 1'b0;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
      count_insert <= 1'b0;
      count_expire <= 1'b0;
      count_relocation_fail <= 1'b0;
      count_refresh_lost <= 1'b0;
      host_cmd_done <= 1'b0;

      // granted requests leave the register
      request_valid <= request_open;

      // An offer lasts GRANT_WAIT to GRANT_WAIT + 7 cycles, and a walk's offer WALK_WAIT to
      // WALK_WAIT + 7, with the extra length drawn from the LFSR for each wait. A fixed length
      // retries on a fixed cadence, which can stay out of phase with a periodic free cycle of the
      // lookups. A walk's first read, offered with its commit's write, counts from that write.
      if (waiting) begin
        if (wait_count == 7'(GRANT_WAIT - 1) + {4'd0, wait_draw}) begin
          wait_over <= 1'b1;
        end
        if (wait_count == 7'(WALK_WAIT - 1) + {4'd0, wait_draw}) begin
          walk_over <= 1'b1;
        end
        if (!walk_over) begin
          wait_count <= wait_count + 7'd1;
        end
      end else begin
        wait_count <= '0;
        wait_draw <= lfsr[6:4];
        wait_over <= 1'b0;
        walk_over <= 1'b0;
      end

      // maintenance rows, current until an engine write to their bucket
      for (int w = 0; w < 2; w++) begin
        if (granted[w] && !request_write[w]) begin
          rows_bucket[w] <= {request_group[w], request_row[w]};
          rows_current[w] <= 1'b1;
        end else if (granted[w] && rows_bucket[w] == {request_group[w], request_row[w]}) begin
          rows_current[w] <= 1'b0;
        end
      end
      reuse_check <= start_host | start_commit | start_refresh | start_sweep;
      reused <= reuse;

      // relocation register release, three cycles after the write lands
      for (int r = 0; r < 2; r++) begin
        for (int w = 0; w < 2; w++) begin
          if (granted[w] && request_write[w] && request_clear[w][r]) begin
            clear_armed[r] <= 1'b1;
            clear_count[r] <= 3'd3;
          end
        end
        if (clear_armed[r]) begin
          if (clear_count[r] == 3'd0) begin
            clear_armed[r] <= 1'b0;
            relocation_valid[r] <= 1'b0;
          end else begin
            clear_count[r] <= clear_count[r] - 3'd1;
          end
        end
      end

      // side write leaves when the stash takes it
      if (aux_accept) begin
        aux_request <= 1'b0;
      end

      // host command
      if (host_load) begin
        host_pending <= 1'b1;
      end
      if (start_commit || start_refresh || start_sweep) begin
        host_deferred <= 1'b0;
      end

      // sweep timer
      if (sweep_tick) begin
        sweep_owed <= active;
      end
      if (sweep_interval == 32'd0) begin
        sweep_remaining <= '0;
        sweep_due <= 1'b0;
      end else if (sweep_tick) begin
        sweep_remaining <= sweep_interval;
        sweep_due <= (sweep_interval == 32'd1);
      end else begin
        sweep_remaining <= sweep_count - 32'd1;
        sweep_due <= (sweep_count == 32'd2);
      end

      // refresh requests, merged per slot
      queue_valid <= (queue_valid & ~queue_removed) | refresh_place;
      if (refresh_dropped) begin
        lost_this_pass <= 1'b1;
        count_refresh_lost <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start_host) begin
            host_found <= 1'b0;
            if (host_op == 2'd1) begin
              aux_request <= 1'b1;
              aux_kind <= AUX_INSERT;
              aux_from_relocation <= 1'b0;
              state <= STATE_HOST_INSERT;
            end else if (host_op == 2'd2) begin
              request_valid <= 2'b11;
              request_write <= 2'b00;
              request_first <= 2'b00;
              request_group[0] <= hash0[8];
              request_row[0] <= hash0[7:0];
              request_group[1] <= hash1[8];
              request_row[1] <= hash1[7:0];
              have <= '0;
              state <= STATE_DELETE_READ;
            end else begin
              host_pending <= 1'b0;
              host_cmd_done <= 1'b1;
              host_cmd_result <= 2'd1;
            end
          end else if (start_commit) begin
            entry <= candidate;
            pointer_mask <= '0;
            for (int j = 0; j < STASH_DEPTH; j++) begin
              if (candidate[j]) begin
                for (int i = 0; i <= j; i++) begin
                  pointer_mask[i] <= 1'b1;
                end
              end
            end
            entry_function <= read_binding.function_number;
            entry_static <= read_binding.static_flag;
            entry_move <= read_move;
            lost <= 1'b0;
            walking <= 1'b0;
            old_decrement <= 1'b0;
            request_valid <= 2'b11;
            request_write <= 2'b00;
            request_first <= 2'b00;
            request_group[0] <= read_index[0][8];
            request_row[0] <= read_index[0][7:0];
            request_group[1] <= read_index[1][8];
            request_row[1] <= read_index[1][7:0];
            request_clear[0] <= '0;
            request_clear[1] <= '0;
            have <= '0;
            class_turn <= 2'd1;
            state <= STATE_COMMIT_READ;
          end else if (start_refresh) begin
            queue_current <= queue_first;
            operation_way <= head_way;
            operation_slot <= head_slot;
            request_valid[head_way] <= 1'b1;
            request_write[head_way] <= 1'b0;
            request_first[head_way] <= 1'b0;
            request_group[head_way] <= head_index[8];
            request_row[head_way] <= head_index[7:0];
            have <= '0;
            class_turn <= 2'd2;
            state <= STATE_REFRESH_READ;
          end else if (start_sweep) begin
            request_valid[sweep_visit[9]] <= 1'b1;
            request_write[sweep_visit[9]] <= 1'b0;
            request_first[sweep_visit[9]] <= 1'b0;
            request_group[sweep_visit[9]] <= sweep_visit[8];
            request_row[sweep_visit[9]] <= sweep_visit[7:0];
            have <= '0;
            class_turn <= 2'd0;
            state <= STATE_SWEEP_READ;
          end
        end

        STATE_COMMIT_READ: begin
          lost <= lost_now;
          have <= have | summary_ready;
          if (!owned) begin
            request_valid <= '0;
            state <= STATE_IDLE;
          end else if (timed_out) begin
            request_valid <= '0;
            state <= STATE_SETTLE;
          end else if ((have | summary_ready) == 2'b11) begin
            state <= STATE_COMMIT_DECIDE;
          end
        end

        STATE_COMMIT_DECIDE: begin
          lost <= lost_now;
          if (!owned) begin
            state <= STATE_IDLE;
          end else if (found_any) begin
            if (commit_discard) begin
              state <= STATE_IDLE;
            end else begin
              write_way <= found_tile[2];
              request_valid[found_tile[2]] <= 1'b1;
              request_write[found_tile[2]] <= 1'b1;
              request_first[found_tile[2]] <= 1'b1;
              request_mask[found_tile[2]] <= 4'b0001 << found_tile[1:0];
              request_source[found_tile[2]] <= WRITE_DATA;
              request_data[found_tile[2]] <= 2'd0;
              request_expire[found_tile[2]] <= '0;
              request_clear[found_tile[2]] <= '0;
              old_decrement <= ~found_static;
              old_function <= found_function;
              state <= STATE_COMMIT_WRITE;
            end
          end else if (empty_any) begin
            write_way <= empty_way;
            request_valid[empty_way] <= 1'b1;
            request_write[empty_way] <= 1'b1;
            request_first[empty_way] <= 1'b1;
            request_mask[empty_way] <= 4'b0001 << empty_slot;
            request_source[empty_way] <= WRITE_DATA;
            request_data[empty_way] <= 2'd0;
            request_expire[empty_way] <= '0;
            request_clear[empty_way] <= '0;
            state <= STATE_COMMIT_WRITE;
          end else if (!any_free) begin
            state <= STATE_SETTLE;
          end else if (walk_start) begin
            // the victim is in relocation register 0 before its slot is written
            relocation_valid[0] <= 1'b1;
            current <= 1'b0;
            walking <= 1'b1;
            walk_way <= ~victim_way;
            walk_index <= victim_index;
            moves <= 5'd1;
            have <= '0;
            write_way <= victim_way;
            request_valid[victim_way] <= 1'b1;
            request_write[victim_way] <= 1'b1;
            request_first[victim_way] <= 1'b1;
            request_mask[victim_way] <= 4'b0001 << victim_slot;
            request_source[victim_way] <= WRITE_DATA;
            request_data[victim_way] <= 2'd0;
            request_expire[victim_way] <= '0;
            request_clear[victim_way] <= '0;
            request_valid[~victim_way] <= 1'b1;
            request_write[~victim_way] <= 1'b0;
            request_first[~victim_way] <= 1'b0;
            request_group[~victim_way] <= victim_index[8];
            request_row[~victim_way] <= victim_index[7:0];
            state <= STATE_COMMIT_WRITE;
          end
        end

        STATE_COMMIT_WRITE: begin
          lost <= lost_now;
          if (walking) begin
            have <= have | summary_ready;
          end
          if (first_done) begin
            request_first <= '0;
            if (first_canceled) begin
              request_valid <= '0;
              if (walking) begin
                relocation_valid[0] <= 1'b0;
                relocation_valid[1] <= 1'b0;
              end
              state <= STATE_IDLE;
            end else begin
              count_insert <= 1'b1;
              state <= walking ? STATE_WALK_READ : STATE_IDLE;
            end
          end else if (timed_out && request_open[write_way]) begin
            request_valid <= '0;
            if (walking) begin
              relocation_valid[0] <= 1'b0;
              relocation_valid[1] <= 1'b0;
            end
            state <= STATE_SETTLE;
          end
        end

        STATE_WALK_READ: begin
          have <= have | summary_ready;
          if (timed_out) begin
            // A step whose write is withdrawn leaves its victim in the table, so that register is
            // dropped and the walk ends with the binding of the step before it.
            request_valid <= '0;
            if (request_open[~walk_way]) begin
              relocation_valid[current] <= 1'b0;
              current <= ~current;
              walk_way <= ~walk_way;
              walk_index <= {request_group[~walk_way], request_row[~walk_way]};
              moves <= moves - 5'd1;
            end
            aux_request <= 1'b1;
            aux_kind <= AUX_VICTIM;
            aux_from_relocation <= 1'b1;
            state <= STATE_WALK_FAIL;
          end else if (summary_here) begin
            if (walk_place) begin
              request_valid[walk_way] <= 1'b1;
              request_write[walk_way] <= 1'b1;
              request_first[walk_way] <= 1'b0;
              request_mask[walk_way] <= 4'b0001 << walk_empty_slot;
              request_source[walk_way] <= WRITE_DATA;
              request_data[walk_way] <= current ? 2'd2 : 2'd1;
              request_expire[walk_way] <= '0;
              request_clear[walk_way] <= current ? 2'b10 : 2'b01;
              request_group[walk_way] <= walk_index[8];
              request_row[walk_way] <= walk_index[7:0];
              walking <= 1'b0;
              state <= STATE_WALK_PLACE;
            end else if (walk_limit) begin
              aux_request <= 1'b1;
              aux_kind <= AUX_VICTIM;
              aux_from_relocation <= 1'b1;
              state <= STATE_WALK_FAIL;
            end else if (walk_step) begin
              relocation_valid[~current] <= 1'b1;
              current <= ~current;
              walk_way <= ~walk_way;
              walk_index <= victim_index;
              moves <= moves + 5'd1;
              have <= '0;
              request_valid[walk_way] <= 1'b1;
              request_write[walk_way] <= 1'b1;
              request_first[walk_way] <= 1'b0;
              request_mask[walk_way] <= 4'b0001 << victim_slot;
              request_source[walk_way] <= WRITE_DATA;
              request_data[walk_way] <= current ? 2'd2 : 2'd1;
              request_expire[walk_way] <= '0;
              request_clear[walk_way] <= current ? 2'b10 : 2'b01;
              request_group[walk_way] <= walk_index[8];
              request_row[walk_way] <= walk_index[7:0];
              request_valid[~walk_way] <= 1'b1;
              request_write[~walk_way] <= 1'b0;
              request_first[~walk_way] <= 1'b0;
              request_clear[~walk_way] <= '0;
              request_group[~walk_way] <= victim_index[8];
              request_row[~walk_way] <= victim_index[7:0];
            end
          end
        end

        STATE_WALK_FAIL: begin
          if (aux_done) begin
            if (aux_status == AUX_FULL) begin
              // the walk goes on from its bucket, read again since a withdrawn walk has no summary
              moves <= {4'd0, moves[0]};
              have <= '0;
              request_valid[walk_way] <= 1'b1;
              request_write[walk_way] <= 1'b0;
              request_first[walk_way] <= 1'b0;
              request_clear[walk_way] <= '0;
              request_group[walk_way] <= walk_index[8];
              request_row[walk_way] <= walk_index[7:0];
              state <= STATE_WALK_READ;
            end else begin
              relocation_valid[current] <= 1'b0;
              count_relocation_fail <= 1'b1;
              walking <= 1'b0;
              state <= STATE_IDLE;
            end
          end
        end

        STATE_WALK_PLACE: begin
          if (timed_out) begin
            request_valid <= '0;
            aux_request <= 1'b1;
            aux_kind <= AUX_VICTIM;
            aux_from_relocation <= 1'b1;
            state <= STATE_WALK_FAIL;
          end else if (!request_open[walk_way]) begin
            state <= STATE_IDLE;
          end
        end

        STATE_SETTLE: begin
          state <= STATE_IDLE;
        end

        STATE_REFRESH_READ: begin
          have <= have | summary_ready;
          if (timed_out) begin
            request_valid <= '0;
            state <= STATE_IDLE;
          end else if (have[operation_way]) begin
            if (refresh_due) begin
              request_valid[operation_way] <= 1'b1;
              request_write[operation_way] <= 1'b1;
              request_first[operation_way] <= 1'b0;
              request_mask[operation_way] <= 4'b0001 << operation_slot;
              request_source[operation_way] <= WRITE_REFRESH;
              request_expire[operation_way] <= '0;
              request_clear[operation_way] <= '0;
              state <= STATE_REFRESH_WRITE;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        STATE_REFRESH_WRITE: begin
          if (timed_out) begin
            request_valid <= '0;
            state <= STATE_IDLE;
          end else if (!waiting) begin
            state <= STATE_IDLE;
          end
        end

        STATE_SWEEP_READ: begin
          have <= have | summary_ready;
          if (timed_out) begin
            request_valid <= '0;
            state <= STATE_IDLE;
          end else if (have[sweep_visit[9]]) begin
            sweep_expire <= sweep_valid & ~sweep_static & sweep_old
                          & {4{~lost_this_pass & ~lost_previous_pass}};
            sweep_checked <= '0;
            state <= STATE_SWEEP_CHECK;
          end
        end

        STATE_SWEEP_CHECK: begin
          if ((sweep_expire & ~sweep_checked) == 4'd0) begin
            sweep_mask <= sweep_change;
            state <= STATE_SWEEP_WRITE;
          end else begin
            sweep_checked[check_slot] <= 1'b1;
            if (sweep_hit) begin
              sweep_expire[check_slot] <= 1'b0;
            end
          end
        end

        STATE_SWEEP_WRITE: begin
          if (sweep_mask == 4'd0) begin
            state <= STATE_IDLE;
          end else begin
            request_valid[sweep_visit[9]] <= 1'b1;
            request_write[sweep_visit[9]] <= 1'b1;
            request_first[sweep_visit[9]] <= 1'b0;
            request_mask[sweep_visit[9]] <= sweep_mask;
            request_source[sweep_visit[9]] <= WRITE_SWEEP;
            request_expire[sweep_visit[9]] <= sweep_expire;
            request_clear[sweep_visit[9]] <= '0;
            expire_taken <= 1'b0;
            state <= STATE_SWEEP_EXPIRE;
          end
        end

        STATE_SWEEP_EXPIRE: begin
          // the grant may have kept some expiries; one decrement a cycle
          if (request_open[sweep_visit[9]]) begin
            if (timed_out) begin
              request_valid <= '0;
              state <= STATE_IDLE;
            end
          end else if (!expire_taken) begin
            expire_taken <= 1'b1;
            sweep_expire <= sweep_expire & expire_result[sweep_visit[9]];
          end else if (sweep_expire != 4'd0) begin
            sweep_expire[first_set4(sweep_expire)] <= 1'b0;
            count_expire <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_HOST_INSERT: begin
          if (aux_done) begin
            host_pending <= 1'b0;
            host_cmd_done <= 1'b1;
            host_cmd_result <= (aux_status == AUX_FULL) ? 2'd3 : 2'd1;
            state <= STATE_IDLE;
          end
        end

        STATE_DELETE_READ: begin
          have <= have | summary_ready;
          if (timed_out) begin
            request_valid <= '0;
            host_deferred <= 1'b1;
            state <= STATE_IDLE;
          end else if (have == 2'b11) begin
            if (found_any) begin
              host_found <= 1'b1;
              old_decrement <= ~found_static;
              old_function <= found_function;
              request_valid[found_tile[2]] <= 1'b1;
              request_write[found_tile[2]] <= 1'b1;
              request_first[found_tile[2]] <= 1'b0;
              request_mask[found_tile[2]] <= 4'b0001 << found_tile[1:0];
              request_source[found_tile[2]] <= WRITE_ZERO;
              request_expire[found_tile[2]] <= '0;
              request_clear[found_tile[2]] <= '0;
              state <= STATE_DELETE_WRITE;
            end else begin
              aux_request <= 1'b1;
              aux_kind <= AUX_REMOVE;
              aux_from_relocation <= 1'b0;
              state <= STATE_DELETE_REMOVE;
            end
          end
        end

        STATE_DELETE_WRITE: begin
          if (timed_out) begin
            request_valid <= '0;
            host_deferred <= 1'b1;
            state <= STATE_IDLE;
          end else if (request_open == 2'b00) begin
            aux_request <= 1'b1;
            aux_kind <= AUX_REMOVE;
            aux_from_relocation <= 1'b0;
            state <= STATE_DELETE_REMOVE;
          end
        end

        STATE_DELETE_REMOVE: begin
          if (aux_done) begin
            host_pending <= 1'b0;
            host_cmd_done <= 1'b1;
            host_cmd_result <= (host_found || aux_status == AUX_WRITTEN) ? 2'd1 : 2'd2;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // rows reused in place of a read
      for (int w = 0; w < 2; w++) begin
        if (reuse[w]) begin
          request_valid[w] <= 1'b0;
        end
        if (reused[w] && !granted[w]) begin
          have[w] <= 1'b1;
        end
      end

      // end of a visit, and of a pass after the last bucket
      if (visit_end) begin
        sweep_owed <= 1'b0;
        sweep_visit <= sweep_visit + 10'd1;
        if (sweep_visit == 10'h3ff) begin
          lost_previous_pass <= lost_this_pass | refresh_dropped;
          lost_this_pass <= refresh_dropped;
        end
      end

      if (!active) begin
        sweep_owed <= 1'b0;
      end
    end
  end

  // engine decrements, one a cycle into the policy queue
  always_comb begin
    decrement_push = 1'b0;
    decrement_push_function = entry_function;
    case (state)
      STATE_COMMIT_READ,
      STATE_COMMIT_DECIDE: begin
        if (!owned) begin
          decrement_push = lost_now & ~entry_static;
        end else if (commit_discard) begin
          decrement_push = 1'b1;
        end
      end
      STATE_COMMIT_WRITE: begin
        if (first_done && first_canceled) begin
          decrement_push = lost_now & ~entry_static;
        end else if (first_done) begin
          decrement_push = old_decrement;
          decrement_push_function = old_function;
        end
      end
      STATE_SETTLE: begin
        decrement_push = lost_now & ~entry_static;
      end
      STATE_WALK_FAIL: begin
        decrement_push = aux_done & (aux_status == AUX_DROPPED) & ~relocation_binding[current].static_flag;
        decrement_push_function = relocation_binding[current].function_number;
      end
      STATE_SWEEP_EXPIRE: begin
        decrement_push = ~request_open[sweep_visit[9]] & expire_taken & (sweep_expire != 4'd0);
        decrement_push_function = summary_function[{sweep_visit[9], first_set4(sweep_expire)}];
      end
      STATE_HOST_INSERT: begin
        decrement_push = aux_done & aux_decrement;
        decrement_push_function = aux_decrement_function;
      end
      STATE_DELETE_WRITE: begin
        decrement_push = (request_open == 2'b00) & old_decrement;
        decrement_push_function = old_function;
      end
      STATE_DELETE_REMOVE: begin
        decrement_push = aux_done & aux_decrement;
        decrement_push_function = aux_decrement_function;
      end
      default: begin
      end
    endcase
  end

  logic decrement_pop;

  assign decrement_valid = decrement_level != 3'd0;
  assign decrement_function = decrement_buffer[decrement_head];
  assign decrement_pop = decrement_valid & decrement_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decrement_head <= '0;
      decrement_tail <= '0;
      decrement_level <= '0;
    end else begin
      decrement_head <= decrement_head + {1'b0, decrement_pop};
      decrement_tail <= decrement_tail + {1'b0, decrement_push};
      decrement_level <= decrement_level + {2'd0, decrement_push} - {2'd0, decrement_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (decrement_push) begin
      decrement_buffer[decrement_tail] <= decrement_push_function;
    end
  end

  // refresh protection for the bucket of each way's request
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      queue_protect[w] = '0;
      for (int q = 0; q < REFRESH_DEPTH; q++) begin
        if (queue_valid[q] && queue_way[q] == w[0]
            && queue_index[q] == {request_group[w], request_row[w]}) begin
          queue_protect[w][queue_slot[q]] = 1'b1;
        end
      end
    end
  end

  assign refresh_lost = lost_this_pass | lost_previous_pass;

endmodule
