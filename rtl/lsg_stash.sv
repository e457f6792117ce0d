module lsg_stash
  import lsg_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // descriptor in its S6 cycle
  input  logic [KEY_WIDTH-1:0]      lookup_key,
  input  logic [MAC_WIDTH-1:0]      lookup_mac,
  input  logic [FUNCTION_WIDTH-1:0] lookup_function,

  // stash compare, S6 registers
  output logic                      hit,
  output logic [DEPTH-1:0]          hit_entry,
  output logic                      hit_mac_function_match,
  output logic                      hit_static,
  output logic [3:0]                hit_move_count,
  output logic [FUNCTION_WIDTH-1:0] hit_function,

  // relocation register compare, S6 registers
  input  logic [1:0]                relocation_valid,
  input  binding_t                  relocation_binding [2],
  output logic                      relocation_hit,
  output logic                      relocation_mac_function_match,
  output logic                      relocation_static,
  output logic [3:0]                relocation_move_count,
  output logic [FUNCTION_WIDTH-1:0] relocation_function,

  // side write compare, S6 registers
  output logic                      aux_key_match,
  output logic                      aux_mac_function_match,

  // S7 write
  input  logic                      s7_write,
  input  logic [DEPTH-1:0]          s7_entry,
  input  binding_t                  s7_binding,
  input  logic [INDEX_WIDTH-1:0]    s7_index [2],
  input  logic                      s7_move,
  output logic [DEPTH-1:0]          entry_free,
  output logic [DEPTH-1:0]          entry_pending_dynamic,
  output logic [DEPTH-1:0]          lowest_free,
  output logic                      usable,
  output logic                      committing_replaced,

  // last side write, for the S7 bypass
  output logic                      aux_last,
  output logic                      aux_last_remove,
  output logic [DEPTH-1:0]          aux_last_entry,
  output logic                      aux_last_static,
  output logic [3:0]                aux_last_move_count,
  output logic [FUNCTION_WIDTH-1:0] aux_last_function,

  // engine
  input  logic [DEPTH-1:0]          claim,
  input  logic [DEPTH-1:0]          unclaim,
  input  logic [DEPTH-1:0]          discard,
  input  logic [DEPTH-1:0]          mark_written,
  input  logic [DEPTH-1:0]          read_entry,
  output binding_t                  read_binding,
  output logic [INDEX_WIDTH-1:0]    read_index [2],
  output logic                      read_move,
  output logic [DEPTH-1:0]          pending_entries,
  output logic [DEPTH-1:0]          committing_entries,
  output logic                      any_free,
  input  logic [KEY_WIDTH-1:0]      sweep_key [4],
  input  logic [3:0]                sweep_slot,
  output logic                      sweep_hit,
  input  logic                      aux_request,
  input  logic [1:0]                aux_kind,
  input  binding_t                  aux_binding,
  input  logic [INDEX_WIDTH-1:0]    aux_index [2],
  output logic                      aux_accept,
  output logic                      aux_done,
  output logic [1:0]                aux_status,
  output logic                      aux_decrement,
  output logic [FUNCTION_WIDTH-1:0] aux_decrement_function,

  output logic [5:0]                used
);

  logic [1:0]       state [DEPTH];
  logic [1:0]       countdown [DEPTH];
  binding_t         binding [DEPTH];
  logic [DEPTH-1:0] move;
  logic [INDEX_WIDTH-1:0] entry_index [DEPTH][2];

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] lookup_match;
  logic [DEPTH-1:0] sweep_match [4];
  logic [DEPTH-1:0] compare_match;
  logic [DEPTH-1:0] available;
  logic [DEPTH-1:0] highest_available;
  logic [DEPTH-1:0] highest_free;
  logic [5:0]       available_count;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      occupied[j] = state[j] != ENTRY_FREE;
      entry_free[j] = state[j] == ENTRY_FREE;
      pending_entries[j] = state[j] == ENTRY_PENDING;
      committing_entries[j] = state[j] == ENTRY_COMMITTING;
      entry_pending_dynamic[j] = (state[j] == ENTRY_PENDING) & ~binding[j].static_flag;
      lookup_match[j] = occupied[j] & (binding[j].key == lookup_key);
      for (int k = 0; k < 4; k++) begin
        sweep_match[k][j] = occupied[j] & (binding[j].key == sweep_key[k]);
      end
      compare_match[j] = occupied[j] & (binding[j].key == aux_binding.key);
    end
  end

  // available entries
  always_comb begin
    available_count = '0;
    for (int j = 0; j < DEPTH; j++) begin
      available_count = available_count + {5'd0, available[j]};
    end
  end

  // S7 and host inserts take only available entries
  always_comb begin
    lowest_free = '0;
    for (int j = DEPTH - 1; j >= 0; j--) begin
      if (available[j]) begin
        lowest_free = '0;
        lowest_free[j] = 1'b1;
      end
    end
  end

  // usable feeds the S7 decision, so it is found without the adder
  assign usable = |(available & ~lowest_free);
  assign any_free = |entry_free;

  always_comb begin
    highest_available = '0;
    highest_free = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (available[j]) begin
        highest_available = '0;
        highest_available[j] = 1'b1;
      end
      if (entry_free[j]) begin
        highest_free = '0;
        highest_free[j] = 1'b1;
      end
    end
  end

  // engine read port
  always_comb begin
    read_binding = '0;
    read_index[0] = '0;
    read_index[1] = '0;
    read_move = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      read_binding = read_binding | (read_entry[j] ? binding[j] : '0);
      read_index[0] = read_index[0] | (read_entry[j] ? entry_index[j][0] : '0);
      read_index[1] = read_index[1] | (read_entry[j] ? entry_index[j][1] : '0);
      read_move = read_move | (read_entry[j] & move[j]);
    end
  end

  // The sweep and the side write each have their own key compare, and the sweep's keys must not
  // reach the entry clock gates. Every key of the visited bucket is compared, and the slot of the
  // check picks its result, so the slot select does not come before the compare.
  logic [3:0] sweep_slot_hit;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sweep_slot_hit[k] = |sweep_match[k];
    end
  end

  assign sweep_hit = |(sweep_slot & sweep_slot_hit);

  // side write: host static insert, failed walk victim, host delete
  logic                      compare_hit;
  logic                      compare_static;
  logic                      compare_pending_dynamic;
  logic [FUNCTION_WIDTH-1:0] compare_function;
  logic [DEPTH-1:0]          aux_offer;
  logic [DEPTH-1:0]          aux_offer_remove;
  logic [DEPTH-1:0]          aux_target;
  logic [DEPTH-1:0]          aux_remove;
  logic [1:0]                aux_status_next;

  assign compare_hit = |compare_match;

  always_comb begin
    compare_static = 1'b0;
    compare_pending_dynamic = 1'b0;
    compare_function = '0;
    for (int j = 0; j < DEPTH; j++) begin
      compare_static = compare_static | (compare_match[j] & binding[j].static_flag);
      compare_pending_dynamic = compare_pending_dynamic | (compare_match[j] & entry_pending_dynamic[j]);
      compare_function = compare_function | (compare_match[j] ? binding[j].function_number : '0);
    end
  end

  always_comb begin
    aux_offer = '0;
    aux_offer_remove = '0;
    aux_status_next = AUX_WRITTEN;
    case (aux_kind)
      AUX_INSERT: begin
        if (compare_hit) begin
          aux_offer = compare_match;
        end else if (usable) begin
          aux_offer = highest_available;
        end else begin
          aux_status_next = AUX_FULL;
        end
      end
      AUX_VICTIM: begin
        if (compare_hit) begin
          aux_status_next = AUX_DROPPED;
        end else if (any_free) begin
          aux_offer = highest_free;
        end else begin
          aux_status_next = AUX_FULL;
        end
      end
      default: begin
        if (compare_hit) begin
          aux_offer_remove = compare_match;
        end else begin
          aux_status_next = AUX_ABSENT;
        end
      end
    endcase
    if (!aux_request) begin
      aux_offer = '0;
      aux_offer_remove = '0;
    end
  end

  // side write unless S7 writes
  assign aux_accept = aux_request & ~s7_write;
  assign aux_target = s7_write ? '0 : aux_offer;
  assign aux_remove = s7_write ? '0 : aux_offer_remove;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aux_done <= 1'b0;
      aux_last <= 1'b0;
      aux_last_remove <= 1'b0;
      aux_decrement <= 1'b0;
      committing_replaced <= 1'b0;
    end else begin
      aux_done <= aux_accept;
      aux_last <= |(aux_target | aux_remove);
      aux_last_remove <= |aux_remove;
      aux_decrement <= aux_accept & (aux_kind != AUX_VICTIM) & compare_pending_dynamic;
      committing_replaced <= s7_write & |(s7_entry & committing_entries);
    end
  end

  always_ff @(posedge clk) begin
    aux_status <= aux_status_next;
    aux_decrement_function <= compare_function;
    aux_last_entry <= aux_target | aux_remove;
    aux_last_static <= aux_binding.static_flag;
    aux_last_move_count <= aux_binding.move_count;
    aux_last_function <= aux_binding.function_number;
  end

  // entries; one write a cycle, S7 first
  // Each entry keeps the two table indices of its key, so that a commit takes its bucket rows
  // without a hash after the entry select. S7 writes the descriptor's indices from the S2 hash,
  // and a side write takes those that the engine registered for its key.
  logic [DEPTH-1:0]       write_entry;
  binding_t               write_binding;
  logic [INDEX_WIDTH-1:0] write_index [2];
  logic                   write_move;

  assign write_entry = s7_write ? s7_entry : aux_offer;
  assign write_binding = s7_write ? s7_binding : aux_binding;
  assign write_index[0] = s7_write ? s7_index[0] : aux_index[0];
  assign write_index[1] = s7_write ? s7_index[1] : aux_index[1];
  assign write_move = s7_write & s7_move;

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic entry_clock;

    lsg_icg u_entry_gate (
      .clk         (clk),
      .enable      (write_entry[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    binding_t               stored;
    logic [INDEX_WIDTH-1:0] stored_index [2];
    logic                   stored_move;
    logic                   entry_available;

    always_ff @(posedge entry_clock) begin
      stored <= write_binding;
      stored_index <= write_index;
      stored_move <= write_move;
    end

    assign binding[j] = stored;
    assign entry_index[j] = stored_index;
    assign move[j] = stored_move;
    assign available[j] = entry_available;

    // An entry released while a relocation register is valid stays unavailable until both are
    // clear. It is the walk's own entry, and a walk that fails puts its last victim into the kept
    // entry, so the released one is kept in its place.

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[j] <= ENTRY_FREE;
        countdown[j] <= '0;
        entry_available <= 1'b1;
      end else if (write_entry[j]) begin
        state[j] <= ENTRY_PENDING;
        countdown[j] <= '0;
        entry_available <= 1'b0;
      end else if (aux_remove[j]) begin
        state[j] <= ENTRY_FREE;
        entry_available <= 1'b1;
      end else begin
        case (state[j])
          ENTRY_PENDING: begin
            if (claim[j]) begin
              state[j] <= ENTRY_COMMITTING;
            end
          end
          ENTRY_COMMITTING: begin
            if (discard[j]) begin
              state[j] <= ENTRY_FREE;
              entry_available <= 1'b1;
            end else if (unclaim[j]) begin
              state[j] <= ENTRY_PENDING;
            end else if (mark_written[j]) begin
              state[j] <= ENTRY_WRITTEN;
              countdown[j] <= 2'd3;
            end
          end
          ENTRY_WRITTEN: begin
            if (countdown[j] == 2'd0) begin
              state[j] <= ENTRY_FREE;
              entry_available <= relocation_valid == 2'b00;
            end else begin
              countdown[j] <= countdown[j] - 2'd1;
            end
          end
          default: begin
            if (relocation_valid == 2'b00) begin
              entry_available <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // lookup compare
  // Each entry's MAC and function are compared beside its key, and the key match picks the result,
  // so the two compares are not in series. This needs a key to have at most one entry.
  logic [DEPTH-1:0] lookup_mac_function_match;
  binding_t         lookup_binding;

  always_comb begin
    lookup_binding = '0;
    for (int j = 0; j < DEPTH; j++) begin
      lookup_mac_function_match[j] = (binding[j].mac == lookup_mac)
                                   & (binding[j].function_number == lookup_function);
      lookup_binding = lookup_binding | (lookup_match[j] ? binding[j] : '0);
    end
  end

  always_ff @(posedge clk) begin
    hit <= |lookup_match;
    hit_entry <= lookup_match;
    hit_mac_function_match <= |(lookup_match & lookup_mac_function_match);
    hit_static <= lookup_binding.static_flag;
    hit_move_count <= lookup_binding.move_count;
    hit_function <= lookup_binding.function_number;
  end

  // relocation register compare, in the same form
  logic [1:0] relocation_match;
  logic [1:0] relocation_mac_function_each;
  binding_t   relocation_selected;

  always_comb begin
    relocation_selected = '0;
    for (int r = 0; r < 2; r++) begin
      relocation_match[r] = relocation_valid[r] & (relocation_binding[r].key == lookup_key);
      relocation_mac_function_each[r] = (relocation_binding[r].mac == lookup_mac)
                                      & (relocation_binding[r].function_number == lookup_function);
      relocation_selected = relocation_selected | (relocation_match[r] ? relocation_binding[r] : '0);
    end
  end

  always_ff @(posedge clk) begin
    relocation_hit <= |relocation_match;
    relocation_mac_function_match <= |(relocation_match & relocation_mac_function_each);
    relocation_static <= relocation_selected.static_flag;
    relocation_move_count <= relocation_selected.move_count;
    relocation_function <= relocation_selected.function_number;
  end

  // one entry and one relocation register at most for a key
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          assert (!(occupied[i] && occupied[j] && (binding[i].key == binding[j].key)));
        end
      end
      assert (!((relocation_valid == 2'b11) && (relocation_binding[0].key == relocation_binding[1].key)));
    end
  end

  // side write compare for the bypass
  always_ff @(posedge clk) begin
    aux_key_match <= aux_binding.key == lookup_key;
    aux_mac_function_match <= (aux_binding.mac == lookup_mac)
                            & (aux_binding.function_number == lookup_function);
  end

  // entries in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= 6'(DEPTH) - available_count;
    end
  end

endmodule
