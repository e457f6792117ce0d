module engine_side_write
  import lsg_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic active,
  input logic [31:0] sweep_interval,
  input logic sweep_restart,
  input logic host_cmd_valid,
  input logic [1:0] host_cmd_op,
  input logic [KEY_WIDTH-1:0] host_key,
  input logic [MAC_WIDTH-1:0] host_mac,
  input logic [FUNCTION_WIDTH-1:0] host_function,
  input logic [1:0] granted,
  input logic [3:0] expire_result_0,
  input logic [3:0] expire_result_1,
  input logic first_done,
  input logic first_canceled,
  input logic [1:0] summary_ready,
  input logic [1:0] read_in_flight,
  input logic [7:0] summary_valid,
  input logic [7:0] summary_static,
  input logic [7:0] summary_key_match,
  input logic [1:0] summary_age_0,
  input logic [1:0] summary_age_1,
  input logic [1:0] summary_age_2,
  input logic [1:0] summary_age_3,
  input logic [1:0] summary_age_4,
  input logic [1:0] summary_age_5,
  input logic [1:0] summary_age_6,
  input logic [1:0] summary_age_7,
  input logic [3:0] summary_move_count_0,
  input logic [3:0] summary_move_count_1,
  input logic [3:0] summary_move_count_2,
  input logic [3:0] summary_move_count_3,
  input logic [3:0] summary_move_count_4,
  input logic [3:0] summary_move_count_5,
  input logic [3:0] summary_move_count_6,
  input logic [3:0] summary_move_count_7,
  input logic [FUNCTION_WIDTH-1:0] summary_function_0,
  input logic [FUNCTION_WIDTH-1:0] summary_function_1,
  input logic [FUNCTION_WIDTH-1:0] summary_function_2,
  input logic [FUNCTION_WIDTH-1:0] summary_function_3,
  input logic [FUNCTION_WIDTH-1:0] summary_function_4,
  input logic [FUNCTION_WIDTH-1:0] summary_function_5,
  input logic [FUNCTION_WIDTH-1:0] summary_function_6,
  input logic [FUNCTION_WIDTH-1:0] summary_function_7,
  input row_t selected_row,
  input logic [INDEX_WIDTH-1:0] selected_index,
  input binding_t read_binding,
  input logic [INDEX_WIDTH-1:0] read_index_0,
  input logic [INDEX_WIDTH-1:0] read_index_1,
  input logic read_move,
  input logic [7:0] pending_entries,
  input logic [7:0] committing_entries,
  input logic any_free,
  input logic committing_replaced,
  input logic sweep_hit,
  input logic aux_accept,
  input logic aux_done,
  input logic [1:0] aux_status,
  input logic aux_decrement,
  input logic [FUNCTION_WIDTH-1:0] aux_decrement_function,
  input logic refresh_valid,
  input logic refresh_way,
  input logic [INDEX_WIDTH-1:0] refresh_index,
  input logic [1:0] refresh_slot,
  input logic [KEY_WIDTH-1:0] refresh_key,
  input logic decrement_ready
);
  logic host_cmd_done;
  logic [1:0] host_cmd_result;
  logic [1:0] request_offer;
  logic [1:0] request_write;
  logic [1:0] request_group;
  logic [7:0] request_row [2];
  logic [3:0] request_mask [2];
  logic [1:0] request_source [2];
  logic [1:0] request_data [2];
  logic [3:0] request_expire [2];
  logic [1:0] request_first;
  logic [3:0] expire_result [2];
  logic [1:0] summary_age [8];
  logic [3:0] summary_move_count [8];
  logic [FUNCTION_WIDTH-1:0] summary_function [8];
  logic [7:0] row_select;
  logic [KEY_WIDTH-1:0] engine_key;
  logic [7:0] claim;
  logic [7:0] unclaim;
  logic [7:0] discard;
  logic [7:0] mark_written;
  logic [7:0] read_entry;
  logic [INDEX_WIDTH-1:0] read_index [2];
  logic sweep_load;
  logic sweep_way;
  logic [3:0] sweep_slot;
  logic aux_request;
  logic [1:0] aux_kind;
  binding_t aux_binding;
  logic [INDEX_WIDTH-1:0] aux_index [2];
  logic [1:0] relocation_valid;
  binding_t relocation_binding [2];
  logic [3:0] queue_protect [2];
  logic refresh_lost;
  logic decrement_valid;
  logic [FUNCTION_WIDTH-1:0] decrement_function;
  logic count_insert;
  logic count_expire;
  logic count_relocation_fail;
  logic count_refresh_lost;
  assign expire_result[0] = expire_result_0;
  assign expire_result[1] = expire_result_1;
  assign summary_age[0] = summary_age_0;
  assign summary_age[1] = summary_age_1;
  assign summary_age[2] = summary_age_2;
  assign summary_age[3] = summary_age_3;
  assign summary_age[4] = summary_age_4;
  assign summary_age[5] = summary_age_5;
  assign summary_age[6] = summary_age_6;
  assign summary_age[7] = summary_age_7;
  assign summary_move_count[0] = summary_move_count_0;
  assign summary_move_count[1] = summary_move_count_1;
  assign summary_move_count[2] = summary_move_count_2;
  assign summary_move_count[3] = summary_move_count_3;
  assign summary_move_count[4] = summary_move_count_4;
  assign summary_move_count[5] = summary_move_count_5;
  assign summary_move_count[6] = summary_move_count_6;
  assign summary_move_count[7] = summary_move_count_7;
  assign summary_function[0] = summary_function_0;
  assign summary_function[1] = summary_function_1;
  assign summary_function[2] = summary_function_2;
  assign summary_function[3] = summary_function_3;
  assign summary_function[4] = summary_function_4;
  assign summary_function[5] = summary_function_5;
  assign summary_function[6] = summary_function_6;
  assign summary_function[7] = summary_function_7;
  assign read_index[0] = read_index_0;
  assign read_index[1] = read_index_1;
  lsg_engine #(.STASH_DEPTH(8)) u_engine (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .active (active),
    .sweep_interval (sweep_interval),
    .sweep_restart (sweep_restart),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_op (host_cmd_op),
    .host_key (host_key),
    .host_mac (host_mac),
    .host_function (host_function),
    .host_cmd_done (host_cmd_done),
    .host_cmd_result (host_cmd_result),
    .request_offer (request_offer),
    .request_write (request_write),
    .request_group (request_group),
    .request_row (request_row),
    .request_mask (request_mask),
    .request_source (request_source),
    .request_data (request_data),
    .request_expire (request_expire),
    .request_first (request_first),
    .granted (granted),
    .expire_result (expire_result),
    .first_done (first_done),
    .first_canceled (first_canceled),
    .summary_ready (summary_ready),
    .read_in_flight (read_in_flight),
    .summary_valid (summary_valid),
    .summary_static (summary_static),
    .summary_key_match (summary_key_match),
    .summary_age (summary_age),
    .summary_move_count (summary_move_count),
    .summary_function (summary_function),
    .row_select (row_select),
    .selected_row (selected_row),
    .selected_index (selected_index),
    .engine_key (engine_key),
    .claim (claim),
    .unclaim (unclaim),
    .discard (discard),
    .mark_written (mark_written),
    .read_entry (read_entry),
    .read_binding (read_binding),
    .read_index (read_index),
    .read_move (read_move),
    .pending_entries (pending_entries),
    .committing_entries (committing_entries),
    .any_free (any_free),
    .committing_replaced (committing_replaced),
    .sweep_load (sweep_load),
    .sweep_way (sweep_way),
    .sweep_slot (sweep_slot),
    .sweep_hit (sweep_hit),
    .aux_request (aux_request),
    .aux_kind (aux_kind),
    .aux_binding (aux_binding),
    .aux_index (aux_index),
    .aux_accept (aux_accept),
    .aux_done (aux_done),
    .aux_status (aux_status),
    .aux_decrement (aux_decrement),
    .aux_decrement_function (aux_decrement_function),
    .relocation_valid (relocation_valid),
    .relocation_binding (relocation_binding),
    .refresh_valid (refresh_valid),
    .refresh_way (refresh_way),
    .refresh_index (refresh_index),
    .refresh_slot (refresh_slot),
    .refresh_key (refresh_key),
    .queue_protect (queue_protect),
    .refresh_lost (refresh_lost),
    .decrement_valid (decrement_valid),
    .decrement_function (decrement_function),
    .decrement_ready (decrement_ready),
    .count_insert (count_insert),
    .count_expire (count_expire),
    .count_relocation_fail (count_relocation_fail),
    .count_refresh_lost (count_refresh_lost)
  );

  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // reset first, then functional mode
  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the stash's side write handshake: accepted only while requested, done a cycle later
  logic accepted;

  initial accepted = 1'b0;

  always_ff @(posedge clk) begin
    accepted <= rst_n & aux_accept;
  end

  always_comb begin
    if (aux_accept) begin
      assume (aux_request);
    end
    assume (aux_done == accepted);
  end

  // registers that loaded at the last edge
  logic [1:0] relocation_loaded;
  logic host_loaded;

  initial relocation_loaded = '0;
  initial host_loaded = 1'b0;

  always_ff @(posedge clk) begin
    relocation_loaded <= u_engine.relocation_load;
    host_loaded <= u_engine.host_load;
  end

  localparam logic [4:0] WALK_READ = 5'd4;
  localparam logic [4:0] WALK_FAIL = 5'd5;
  localparam logic [4:0] HOST_INSERT = 5'd13;
  localparam logic [4:0] DELETE_REMOVE = 5'd16;
  localparam logic [4:0] WALK_PLACE = 5'd17;

  // helper invariants
  always_comb begin
    if (started) begin
      for (int r = 0; r < 2; r++) begin
        if (!relocation_loaded[r]) begin
          assert (u_engine.relocation_index[r][0] == u_engine.relocation_binding[r].key[8:0]);
          assert (u_engine.relocation_index[r][1] == u_engine.relocation_binding[r].key[17:9]);
        end
      end
      if (!host_loaded) begin
        assert (u_engine.host_index[0] == u_engine.host_key_held[8:0]);
        assert (u_engine.host_index[1] == u_engine.host_key_held[17:9]);
      end
      if (aux_request) begin
        if (u_engine.aux_from_relocation) begin
          assert (u_engine.state == WALK_FAIL);
        end else begin
          assert ((u_engine.state == HOST_INSERT) || (u_engine.state == DELETE_REMOVE));
        end
      end
      if (u_engine.state == WALK_FAIL) begin
        assert (relocation_loaded == 2'b00);
      end
      if ((u_engine.state == HOST_INSERT) || (u_engine.state == DELETE_REMOVE)) begin
        assert (!host_loaded);
      end
      if ((u_engine.state >= HOST_INSERT) && (u_engine.state <= DELETE_REMOVE)) begin
        assert (u_engine.host_pending);
      end
    end
  end

  // a walk alternates the registers from register 0 at move 1, and fails at move 16 from register 1
  always_comb begin
    if (started) begin
      if (u_engine.walking || (u_engine.state == WALK_READ) || (u_engine.state == WALK_FAIL)
          || (u_engine.state == WALK_PLACE)) begin
        assert (u_engine.current == ~u_engine.moves[0]);
      end
      if (u_engine.state == WALK_FAIL) begin
        assert (u_engine.aux_from_relocation);
      end
      if (aux_request && u_engine.aux_from_relocation && (u_engine.moves == 5'd16)) begin
        assert (u_engine.current);
      end
    end
  end

  // a side write carries the indices of its own key
  always_comb begin
    if (started && aux_request) begin
      assert (aux_index[0] == aux_binding.key[8:0]);
      assert (aux_index[1] == aux_binding.key[17:9]);
    end
  end
endmodule
