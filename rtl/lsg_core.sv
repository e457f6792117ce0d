module lsg_core
  import lsg_pkg::*;
#(
  parameter int STASH_DEPTH = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            reset_late_n,
  input  logic                            scan_en,
  input  logic                            desc_in_valid,
  input  logic [127:0]                    desc_in_data,
  output logic                            desc_out_valid,
  output logic [127:0]                    desc_out_data,
  output logic [7:0]                      desc_out_verdict,
  input  logic [FUNCTIONS*COUNT_WIDTH-1:0] limit,
  input  logic [3:0]                      flap_threshold,
  input  logic [31:0]                     sweep_interval,
  input  logic                            sweep_restart,
  input  logic [5:0]                      count_read_function,
  output logic [12:0]                     count_read_value,
  input  logic                            host_cmd_valid,
  input  logic [1:0]                      host_cmd_op,
  input  logic [43:0]                     host_key,
  input  logic [47:0]                     host_mac,
  input  logic [5:0]                      host_function,
  output logic                            host_cmd_done,
  output logic [1:0]                      host_cmd_result,
  output logic                            clearing,
  output logic [5:0]                      stash_used,
  output logic                            refresh_lost,
  output logic                            event_valid,
  output logic [63:0]                     event_data,
  input  logic                            event_accepted,
  output logic                            count_learn,
  output logic                            count_move,
  output logic                            count_spoof,
  output logic                            count_quota,
  output logic                            count_flap,
  output logic                            count_overflow,
  output logic                            count_insert,
  output logic                            count_expire,
  output logic                            count_relocation_fail,
  output logic                            count_refresh_lost
);

  localparam int CLEAR_CYCLES = 260;

  // table clear after reset
  logic [8:0] clear_count;
  logic       active;
  logic       clear_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clear_count != 9'(CLEAR_CYCLES)) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign active = clear_count == 9'(CLEAR_CYCLES);
  assign clear_active = ~clear_count[8];
  assign clearing = ~active;

  // descriptor pipeline
  logic                   valid [1:7];
  logic [127:0]           data [1:7];
  logic [INDEX_WIDTH-1:0] index [2:6][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 7; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= desc_in_valid & active;
      for (int s = 2; s <= 7; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data[1] <= desc_in_data;
    for (int s = 2; s <= 7; s++) begin
      data[s] <= data[s-1];
    end
    for (int s = 3; s <= 6; s++) begin
      index[s] <= index[s-1];
    end
  end

  // descriptor fields at S2, S5, S6 and S7
  logic [KEY_WIDTH-1:0]      key_s2;
  logic [KEY_WIDTH-1:0]      key_s5;
  logic [KEY_WIDTH-1:0]      key_s6;
  logic [KEY_WIDTH-1:0]      key_s7;
  logic [MAC_WIDTH-1:0]      mac_s5;
  logic [MAC_WIDTH-1:0]      mac_s6;
  logic [MAC_WIDTH-1:0]      mac_s7;
  logic [FUNCTION_WIDTH-1:0] function_s5;
  logic [FUNCTION_WIDTH-1:0] function_s6;
  logic [FUNCTION_WIDTH-1:0] function_s7;

  assign key_s2 = {data[1][DESC_VLAN_LSB +: 12], data[1][DESC_IPV4_LSB +: 32]};
  assign key_s5 = {data[4][DESC_VLAN_LSB +: 12], data[4][DESC_IPV4_LSB +: 32]};
  assign key_s6 = {data[5][DESC_VLAN_LSB +: 12], data[5][DESC_IPV4_LSB +: 32]};
  assign key_s7 = {data[6][DESC_VLAN_LSB +: 12], data[6][DESC_IPV4_LSB +: 32]};
  assign mac_s5 = data[4][DESC_MAC_LSB +: 48];
  assign mac_s6 = data[5][DESC_MAC_LSB +: 48];
  assign mac_s7 = data[6][DESC_MAC_LSB +: 48];
  assign function_s5 = data[4][DESC_FUNCTION_LSB +: 6];
  assign function_s6 = data[5][DESC_FUNCTION_LSB +: 6];
  assign function_s7 = data[6][DESC_FUNCTION_LSB +: 6];

  // s2 hash
  logic [INDEX_WIDTH-1:0] lookup_index [2];

  lsg_hash u_hash (
    .key    (key_s2),
    .index0 (lookup_index[0]),
    .index1 (lookup_index[1])
  );

  always_ff @(posedge clk) begin
    index[2] <= lookup_index;
  end

  // engine requests
  logic [1:0]             request_offer;
  logic [1:0]             request_write;
  logic [1:0]             request_group;
  logic [7:0]             request_row [2];
  logic [3:0]             request_mask [2];
  logic [1:0]             request_source [2];
  logic [1:0]             request_data [2];
  logic [3:0]             request_expire [2];
  logic [1:0]             request_first;
  logic [1:0]             grant;
  logic [3:0]             queue_protect [2];

  // s2 bucket reuse and grant
  logic [INDEX_WIDTH-1:0] held_tag [2][2];
  logic [1:0]             held_tag_valid [2];
  logic [1:0]             held_lru;
  logic [1:0]             held_hit [2];
  logic [1:0]             lookup_held;
  logic [1:0]             lookup_fill;
  logic [1:0]             engine_held_hit [2];
  logic [3:0]             suppress [2];
  logic [3:0]             sweep_entry_now;
  logic [3:0]             sweep_entry_late;

  // refresh request at S7
  logic                   refresh_request;
  logic                   refresh_request_way;
  logic [INDEX_WIDTH-1:0] refresh_request_index;
  logic [1:0]             refresh_request_slot;
  logic [KEY_WIDTH-1:0]   refresh_request_key;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [INDEX_WIDTH-1:0] bucket;
      logic                   in_flight;
      for (int h = 0; h < 2; h++) begin
        held_hit[w][h] = held_tag_valid[w][h] & (held_tag[w][h] == lookup_index[w]);
      end
      lookup_held[w] = valid[1] & (|held_hit[w]);
      lookup_fill[w] = valid[1] & ~(|held_hit[w]);
      grant[w] = active & request_offer[w]
               & (~valid[1] | (|held_hit[w]) | (lookup_index[w][8] != request_group[w]));

      bucket = {request_group[w], request_row[w]};
      for (int h = 0; h < 2; h++) begin
        engine_held_hit[w][h] = ~(lookup_fill[w] & (held_lru[w] == h[0]))
                              & held_tag_valid[w][h] & (held_tag[w][h] == bucket);
      end

      // a lookup that has read this bucket may still ask for a refresh
      in_flight = 1'b0;
      for (int s = 2; s <= 6; s++) begin
        in_flight = in_flight | (valid[s] & (index[s][w] == bucket));
      end
      suppress[w] = {4{in_flight}} | queue_protect[w] | sweep_entry_now | sweep_entry_late
                  | {4{refresh_lost}};
      if (refresh_request && refresh_request_way == w[0] && refresh_request_index == bucket) begin
        suppress[w][refresh_request_slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_tag_valid[0] <= '0;
      held_tag_valid[1] <= '0;
      held_lru <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (lookup_fill[w]) begin
          held_tag[w][held_lru[w]] <= lookup_index[w];
          held_tag_valid[w][held_lru[w]] <= 1'b1;
          held_lru[w] <= ~held_lru[w];
        end else if (lookup_held[w]) begin
          held_lru[w] <= ~held_hit[w][1];
        end
      end
    end
  end

  // s2 registers of each way
  logic [1:0]       lookup_read_s2;
  logic [1:0]       lookup_held_s2;
  logic [1:0]       lookup_held_slot_s2;
  logic [1:0]       lookup_fill_s2;
  logic [1:0]       lookup_fill_slot_s2;
  logic [1:0]       engine_valid_s2;
  logic [1:0]       engine_write_s2;
  logic [1:0]       engine_group_s2;
  logic [7:0]       engine_row_s2 [2];
  logic [3:0]       engine_mask_s2 [2];
  logic [1:0]       engine_source_s2 [2];
  logic [1:0]       engine_data_s2 [2];
  logic [3:0]       engine_expire_s2 [2];
  logic [1:0]       engine_first_s2;
  logic [1:0]       engine_held_hit_s2 [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read_s2 <= '0;
      lookup_held_s2 <= '0;
      lookup_fill_s2 <= '0;
      engine_valid_s2 <= '0;
      engine_write_s2 <= '0;
      engine_first_s2 <= '0;
    end else begin
      lookup_read_s2 <= lookup_fill;
      lookup_held_s2 <= lookup_held;
      lookup_fill_s2 <= lookup_fill;
      engine_valid_s2 <= grant;
      engine_write_s2 <= grant & request_write;
      engine_first_s2 <= grant & request_write & request_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      lookup_held_slot_s2[w] <= held_hit[w][1];
      lookup_fill_slot_s2[w] <= held_lru[w];
      engine_group_s2[w] <= request_group[w];
      engine_row_s2[w] <= request_row[w];
      engine_mask_s2[w] <= request_mask[w];
      engine_source_s2[w] <= request_source[w];
      engine_data_s2[w] <= request_data[w];
      engine_expire_s2[w] <= request_expire[w] & ~suppress[w];
      engine_held_hit_s2[w] <= engine_held_hit[w];
    end
  end

  // engine write data, one data write in flight at a time
  binding_t             stash_read_binding;
  logic [INDEX_WIDTH-1:0] stash_read_index [2];
  logic                 stash_read_move;
  logic [1:0]           relocation_valid;
  binding_t             relocation_binding [2];
  logic [STASH_DEPTH-1:0] read_entry;
  logic [STASH_DEPTH-1:0] committing_entries;
  row_t                 engine_data;
  logic [1:0]           data_select;
  logic                 owned;

  assign data_select = (engine_write_s2[0] && engine_source_s2[0] == WRITE_DATA) ? engine_data_s2[0]
                                                                               : engine_data_s2[1];

  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (!((engine_write_s2 == 2'b11) && (engine_source_s2[0] == WRITE_DATA)
                && (engine_source_s2[1] == WRITE_DATA)));
    end
  end

  always_comb begin
    case (data_select)
      2'd1: engine_data = row_from_binding(relocation_binding[0]);
      2'd2: engine_data = row_from_binding(relocation_binding[1]);
      default: engine_data = row_from_binding(stash_read_binding);
    endcase
  end

  // the first table write of a stash entry is dropped if S7 replaced the entry meanwhile
  assign owned = |(read_entry & committing_entries);

  logic       first_done;
  logic       first_canceled;
  logic [1:0] write_cancel_s3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_done <= 1'b0;
      first_canceled <= 1'b0;
      write_cancel_s3 <= '0;
    end else begin
      first_done <= |engine_first_s2;
      first_canceled <= (|engine_first_s2) & ~owned;
      write_cancel_s3 <= engine_first_s2 & ~{2{owned}};
    end
  end

  // engine read pipeline
  logic [1:0] read_s3;
  logic [1:0] read_s4;
  logic [1:0] read_s5;
  logic [1:0] summary_ready;
  logic [1:0] read_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s3 <= '0;
      read_s4 <= '0;
      read_s5 <= '0;
      summary_ready <= '0;
    end else begin
      read_s3 <= engine_valid_s2 & ~engine_write_s2;
      read_s4 <= read_s3;
      read_s5 <= read_s4;
      summary_ready <= read_s5;
    end
  end

  assign read_in_flight = (engine_valid_s2 & ~engine_write_s2) | read_s3 | read_s4 | read_s5;

  // tiles
  logic [7:0]                tile_hit;
  logic [7:0]                tile_mac_match;
  logic [7:0]                tile_function_match;
  logic [7:0]                tile_static;
  logic [7:0]                tile_aged;
  logic [3:0]                tile_move_count [8];
  logic [FUNCTION_WIDTH-1:0] tile_function [8];
  logic [7:0]                summary_valid;
  logic [7:0]                summary_static;
  logic [7:0]                summary_key_match;
  logic [1:0]                summary_age [8];
  logic [3:0]                summary_move_count [8];
  logic [FUNCTION_WIDTH-1:0] summary_function [8];
  row_t                      maintenance_row [8];
  logic [INDEX_WIDTH-1:0]    maintenance_index [8];
  logic [KEY_WIDTH-1:0]      engine_key;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    localparam int W = t / 4;
    localparam int K = t % 4;

    lsg_tile #(
      .WAY (W)
    ) u_tile (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .clear_active         (clear_active),
      .clear_row            (clear_count[7:0]),
      .lookup_read          (lookup_read_s2[W]),
      .lookup_group         (index[2][W][8]),
      .lookup_row           (index[2][W][7:0]),
      .lookup_held          (lookup_held_s2[W]),
      .lookup_held_slot     (lookup_held_slot_s2[W]),
      .lookup_fill          (lookup_fill_s2[W]),
      .lookup_fill_slot     (lookup_fill_slot_s2[W]),
      .engine_valid         (engine_valid_s2[W]),
      .engine_write         (engine_write_s2[W]),
      .engine_group         (engine_group_s2[W]),
      .engine_row           (engine_row_s2[W]),
      .engine_slot_write    (engine_mask_s2[W][K]),
      .engine_source        (engine_source_s2[W]),
      .engine_expire        (engine_expire_s2[W][K]),
      .engine_held_hit      (engine_held_hit_s2[W]),
      .write_cancel         (write_cancel_s3[W]),
      .engine_data          (engine_data),
      .engine_key           (engine_key),
      .lookup_key           (key_s5),
      .lookup_mac           (mac_s5),
      .lookup_function      (function_s5),
      .hit                  (tile_hit[t]),
      .hit_mac_match        (tile_mac_match[t]),
      .hit_function_match   (tile_function_match[t]),
      .hit_static           (tile_static[t]),
      .hit_aged             (tile_aged[t]),
      .hit_move_count       (tile_move_count[t]),
      .hit_function         (tile_function[t]),
      .summary_valid        (summary_valid[t]),
      .summary_static       (summary_static[t]),
      .summary_key_match    (summary_key_match[t]),
      .summary_age          (summary_age[t]),
      .summary_move_count   (summary_move_count[t]),
      .summary_function     (summary_function[t]),
      .maintenance_row      (maintenance_row[t]),
      .maintenance_index    (maintenance_index[t])
    );
  end

  // maintenance row and its indices for the engine
  logic [7:0]             row_select;
  row_t                   selected_row;
  logic [INDEX_WIDTH-1:0] selected_index;

  always_comb begin
    selected_row = '0;
    selected_index = '0;
    for (int t = 0; t < 8; t++) begin
      selected_row = selected_row | (row_select[t] ? maintenance_row[t] : '0);
      selected_index = selected_index | (row_select[t] ? maintenance_index[t] : '0);
    end
  end

  // keys of the bucket that the sweep visits, for the stash compare
  logic                 sweep_load;
  logic                 sweep_way;
  logic [3:0]           sweep_slot;
  logic                 sweep_clock;
  logic [KEY_WIDTH-1:0] sweep_slot_key [4];

  lsg_icg u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_load),
    .test_enable (scan_en),
    .gated_clk   (sweep_clock)
  );

  // The copies load in the cycle before the first check. The maintenance rows hold until the
  // engine's next read, and the engine reads no bucket until the visit ends.
  always_ff @(posedge sweep_clock) begin
    for (int k = 0; k < 4; k++) begin
      sweep_slot_key[k] <= sweep_way ? maintenance_row[4 + k].key : maintenance_row[k].key;
    end
  end

  // stash
  logic                      stash_hit;
  logic [STASH_DEPTH-1:0]    stash_hit_entry;
  logic                      stash_mac_function_match;
  logic                      stash_static;
  logic [3:0]                stash_move_count;
  logic [FUNCTION_WIDTH-1:0] stash_function;
  logic                      relocation_hit;
  logic                      relocation_mac_function_match;
  logic                      relocation_static;
  logic [3:0]                relocation_move_count;
  logic [FUNCTION_WIDTH-1:0] relocation_function;
  logic                      aux_key_match;
  logic                      aux_mac_function_match;
  logic                      stash_write;
  logic [STASH_DEPTH-1:0]    stash_target;
  binding_t                  stash_binding;
  logic                      stash_move;
  logic [STASH_DEPTH-1:0]    entry_free;
  logic [STASH_DEPTH-1:0]    entry_pending_dynamic;
  logic [STASH_DEPTH-1:0]    lowest_free;
  logic                      stash_usable;
  logic                      committing_replaced;
  logic                      aux_last;
  logic                      aux_last_remove;
  logic [STASH_DEPTH-1:0]    aux_last_entry;
  logic                      aux_last_static;
  logic [3:0]                aux_last_move_count;
  logic [FUNCTION_WIDTH-1:0] aux_last_function;
  logic [STASH_DEPTH-1:0]    claim;
  logic [STASH_DEPTH-1:0]    unclaim;
  logic [STASH_DEPTH-1:0]    discard;
  logic [STASH_DEPTH-1:0]    mark_written;
  logic [STASH_DEPTH-1:0]    pending_entries;
  logic                      any_free;
  logic                      sweep_hit;
  logic                      aux_request;
  logic [1:0]                aux_kind;
  binding_t                  aux_binding;
  logic [INDEX_WIDTH-1:0]    aux_index [2];
  logic                      aux_accept;
  logic                      aux_done;
  logic [1:0]                aux_status;
  logic                      aux_decrement;
  logic [FUNCTION_WIDTH-1:0] aux_decrement_function;

  lsg_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .lookup_key                (key_s6),
    .lookup_mac                (mac_s6),
    .lookup_function           (function_s6),
    .hit                       (stash_hit),
    .hit_entry                 (stash_hit_entry),
    .hit_mac_function_match    (stash_mac_function_match),
    .hit_static                (stash_static),
    .hit_move_count            (stash_move_count),
    .hit_function              (stash_function),
    .relocation_valid          (relocation_valid),
    .relocation_binding        (relocation_binding),
    .relocation_hit            (relocation_hit),
    .relocation_mac_function_match (relocation_mac_function_match),
    .relocation_static         (relocation_static),
    .relocation_move_count     (relocation_move_count),
    .relocation_function       (relocation_function),
    .aux_key_match             (aux_key_match),
    .aux_mac_function_match    (aux_mac_function_match),
    .s7_write                  (stash_write),
    .s7_entry                  (stash_target),
    .s7_binding                (stash_binding),
    .s7_index                  (index[6]),
    .s7_move                   (stash_move),
    .entry_free                (entry_free),
    .entry_pending_dynamic     (entry_pending_dynamic),
    .lowest_free               (lowest_free),
    .usable                    (stash_usable),
    .committing_replaced       (committing_replaced),
    .aux_last                  (aux_last),
    .aux_last_remove           (aux_last_remove),
    .aux_last_entry            (aux_last_entry),
    .aux_last_static           (aux_last_static),
    .aux_last_move_count       (aux_last_move_count),
    .aux_last_function         (aux_last_function),
    .claim                     (claim),
    .unclaim                   (unclaim),
    .discard                   (discard),
    .mark_written              (mark_written),
    .read_entry                (read_entry),
    .read_binding              (stash_read_binding),
    .read_index                (stash_read_index),
    .read_move                 (stash_read_move),
    .pending_entries           (pending_entries),
    .committing_entries        (committing_entries),
    .any_free                  (any_free),
    .sweep_key                 (sweep_slot_key),
    .sweep_slot                (sweep_slot),
    .sweep_hit                 (sweep_hit),
    .aux_request               (aux_request),
    .aux_kind                  (aux_kind),
    .aux_binding               (aux_binding),
    .aux_index                 (aux_index),
    .aux_accept                (aux_accept),
    .aux_done                  (aux_done),
    .aux_status                (aux_status),
    .aux_decrement             (aux_decrement),
    .aux_decrement_function    (aux_decrement_function),
    .used                      (stash_used)
  );

  // s6 compares against the descriptor ahead
  logic key_match_ahead;
  logic mac_function_match_ahead;

  always_ff @(posedge clk) begin
    key_match_ahead <= key_s6 == key_s7;
    mac_function_match_ahead <= (mac_s6 == mac_s7) & (function_s6 == function_s7);
  end

  // s6 hit select over the tiles
  logic [3:0]                table_move_count_s6;
  logic [FUNCTION_WIDTH-1:0] table_function_s6;
  logic [2:0]                table_tile_s6;

  always_comb begin
    table_move_count_s6 = '0;
    table_function_s6 = '0;
    table_tile_s6 = '0;
    for (int t = 0; t < 8; t++) begin
      table_move_count_s6 = table_move_count_s6 | tile_move_count[t];
      table_function_s6 = table_function_s6 | tile_function[t];
      if (tile_hit[t]) begin
        table_tile_s6 = table_tile_s6 | 3'(t);
      end
    end
  end

  logic                      table_hit;
  logic                      table_mac_function_match;
  logic                      table_static;
  logic                      table_aged;
  logic [3:0]                table_move_count;
  logic [FUNCTION_WIDTH-1:0] table_function;
  logic [2:0]                table_tile;

  always_ff @(posedge clk) begin
    table_hit <= |tile_hit;
    table_mac_function_match <= (|tile_mac_match) & (|tile_function_match);
    table_static <= |tile_static;
    table_aged <= |tile_aged;
    table_move_count <= table_move_count_s6;
    table_function <= table_function_s6;
    table_tile <= table_tile_s6;
  end

  // s7 flap compare of every copy, in parallel with the hit select
  logic                      last_write;
  logic [STASH_DEPTH-1:0]    last_write_entry;
  logic [3:0]                last_write_move_count;
  logic [FUNCTION_WIDTH-1:0] last_write_function;

  logic table_flap;
  logic relocation_flap;
  logic stash_flap;
  logic aux_flap;
  logic ahead_flap;

  assign table_flap = table_move_count >= flap_threshold;
  assign relocation_flap = relocation_move_count >= flap_threshold;
  assign stash_flap = stash_move_count >= flap_threshold;
  assign aux_flap = aux_last_move_count >= flap_threshold;
  assign ahead_flap = last_write_move_count >= flap_threshold;

  // s7 stash copy
  logic                      ahead_copy;
  logic                      aux_copy;
  logic                      aux_removed;
  logic                      stash_copy;
  logic                      stash_copy_mac_function_match;
  logic                      stash_copy_static;
  logic                      stash_copy_flap;
  logic [3:0]                stash_copy_move_count;
  logic [FUNCTION_WIDTH-1:0] stash_copy_function;
  logic [STASH_DEPTH-1:0]    stash_copy_entry;

  assign ahead_copy = last_write & key_match_ahead;
  assign aux_copy = aux_last & aux_key_match & ~aux_last_remove;
  assign aux_removed = aux_last & aux_key_match & aux_last_remove;

  always_comb begin
    stash_copy = 1'b1;
    if (ahead_copy) begin
      stash_copy_mac_function_match = mac_function_match_ahead;
      stash_copy_static = 1'b0;
      stash_copy_flap = ahead_flap;
      stash_copy_move_count = last_write_move_count;
      stash_copy_function = last_write_function;
      stash_copy_entry = last_write_entry;
    end else if (aux_copy) begin
      stash_copy_mac_function_match = aux_mac_function_match;
      stash_copy_static = aux_last_static;
      stash_copy_flap = aux_flap;
      stash_copy_move_count = aux_last_move_count;
      stash_copy_function = aux_last_function;
      stash_copy_entry = aux_last_entry;
    end else begin
      stash_copy = stash_hit & (|(stash_hit_entry & ~entry_free)) & ~aux_removed;
      stash_copy_mac_function_match = stash_mac_function_match;
      stash_copy_static = stash_static;
      stash_copy_flap = stash_flap;
      stash_copy_move_count = stash_move_count;
      stash_copy_function = stash_function;
      stash_copy_entry = stash_hit_entry;
    end
  end

  // s7 hit select: a static copy first, then the stash, the relocation registers and the table
  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_STASH = 2'd1;
  localparam logic [1:0] SOURCE_RELOCATION = 2'd2;
  localparam logic [1:0] SOURCE_TABLE = 2'd3;

  logic [1:0]                source;
  logic                      found_any;
  logic                      selected_static;
  logic                      selected_mac_function_match;
  logic                      selected_flap;
  logic [3:0]                selected_move_count;
  logic [FUNCTION_WIDTH-1:0] selected_function;

  assign found_any = stash_copy | relocation_hit | table_hit;

  always_comb begin
    if (stash_copy && stash_copy_static) begin
      source = SOURCE_STASH;
    end else if (relocation_hit && relocation_static) begin
      source = SOURCE_RELOCATION;
    end else if (table_hit && table_static) begin
      source = SOURCE_TABLE;
    end else if (stash_copy) begin
      source = SOURCE_STASH;
    end else if (relocation_hit) begin
      source = SOURCE_RELOCATION;
    end else if (table_hit) begin
      source = SOURCE_TABLE;
    end else begin
      source = SOURCE_NONE;
    end

    case (source)
      SOURCE_STASH: begin
        selected_static = stash_copy_static;
        selected_mac_function_match = stash_copy_mac_function_match;
        selected_flap = stash_copy_flap;
        selected_move_count = stash_copy_move_count;
        selected_function = stash_copy_function;
      end
      SOURCE_RELOCATION: begin
        selected_static = relocation_static;
        selected_mac_function_match = relocation_mac_function_match;
        selected_flap = relocation_flap;
        selected_move_count = relocation_move_count;
        selected_function = relocation_function;
      end
      default: begin
        selected_static = table_static;
        selected_mac_function_match = table_mac_function_match;
        selected_flap = table_flap;
        selected_move_count = table_move_count;
        selected_function = table_function;
      end
    endcase
  end

  // s7 policy
  logic [2:0] action;
  logic       overflow;
  logic       event_request;
  logic [1:0] event_type;
  logic       replace_decrement;
  logic       engine_decrement;
  logic [FUNCTION_WIDTH-1:0] engine_decrement_function;
  logic       engine_decrement_ready;

  lsg_policy u_policy (
    .clk                       (clk),
    .rst_n                     (reset_late_n),
    .limit                     (limit),
    .s5_function               (function_s5),
    .s6_function               (function_s6),
    .s7_function               (function_s7),
    .s7_valid                  (valid[6]),
    .found                     (found_any),
    .found_static              (selected_static),
    .found_mac_function_match  (selected_mac_function_match),
    .found_flap                (selected_flap),
    .has_entry                 (stash_copy),
    .stash_usable              (stash_usable),
    .action                    (action),
    .stash_write               (stash_write),
    .overflow                  (overflow),
    .event_request             (event_request),
    .event_type                (event_type),
    .replace_decrement         (replace_decrement),
    .replace_function          (stash_copy_function),
    .engine_decrement          (engine_decrement & engine_decrement_ready),
    .engine_decrement_function (engine_decrement_function),
    .engine_decrement_ready    (engine_decrement_ready),
    .count_read_function       (count_read_function),
    .count_read_value          (count_read_value)
  );

  // s7 stash write, in place when the key has an entry
  assign stash_target = stash_copy ? stash_copy_entry : lowest_free;
  assign stash_move = found_any;
  assign replace_decrement = stash_write & stash_copy & (|(stash_copy_entry & entry_pending_dynamic));

  always_comb begin
    stash_binding.key = key_s7;
    stash_binding.mac = mac_s7;
    stash_binding.function_number = function_s7;
    stash_binding.static_flag = 1'b0;
    if (!found_any) begin
      stash_binding.move_count = '0;
    end else if (selected_move_count == 4'hf) begin
      stash_binding.move_count = 4'hf;
    end else begin
      stash_binding.move_count = selected_move_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
    end else begin
      last_write <= stash_write;
    end
  end

  always_ff @(posedge clk) begin
    last_write_entry <= stash_target;
    last_write_move_count <= stash_binding.move_count;
    last_write_function <= stash_binding.function_number;
  end

  // A sweep check sees only the stash entries of its own cycle. The key of every later S7 write is
  // compared with the visited bucket's copies, and a match keeps that slot at the write's grant.
  logic [KEY_WIDTH-1:0] key_s8;

  assign key_s8 = {data[7][DESC_VLAN_LSB +: 12], data[7][DESC_IPV4_LSB +: 32]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sweep_entry_now[k] = last_write & (key_s8 == sweep_slot_key[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_load) begin
      sweep_entry_late <= '0;
    end else begin
      sweep_entry_late <= sweep_entry_late | sweep_entry_now;
    end
  end

  // s7 event
  always_comb begin
    event_valid = event_request;
    event_data = '0;
    event_data[63:62] = event_type;
    event_data[61:56] = function_s7;
    event_data[55:50] = found_any ? selected_function : '0;
    event_data[43:0] = key_s7;
  end

  // s7 refresh request for a table copy that has aged
  logic refresh_next;

  assign refresh_next = valid[6] & (source == SOURCE_TABLE) & table_mac_function_match & table_aged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_request <= 1'b0;
    end else begin
      refresh_request <= refresh_next;
    end
  end

  always_ff @(posedge clk) begin
    refresh_request_way <= table_tile[2];
    refresh_request_index <= index[6][table_tile[2]];
    refresh_request_slot <= table_tile[1:0];
    refresh_request_key <= key_s7;
  end

  // s7 verdict
  logic [7:0] verdict;

  always_comb begin
    verdict[2:0] = action;
    verdict[3] = (action == ACTION_SPOOF) | (action == ACTION_QUOTA) | (action == ACTION_FLAP);
    verdict[4] = found_any;
    verdict[5] = found_any & selected_static;
    verdict[6] = (source == SOURCE_STASH) | (source == SOURCE_RELOCATION);
    verdict[7] = event_request & event_accepted;
  end

  logic [7:0] verdict_s7;

  always_ff @(posedge clk) begin
    verdict_s7 <= verdict;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_learn <= 1'b0;
      count_move <= 1'b0;
      count_spoof <= 1'b0;
      count_quota <= 1'b0;
      count_flap <= 1'b0;
      count_overflow <= 1'b0;
    end else begin
      count_learn <= valid[6] & (action == ACTION_LEARNED);
      count_move <= valid[6] & (action == ACTION_MOVED);
      count_spoof <= valid[6] & (action == ACTION_SPOOF);
      count_quota <= valid[6] & (action == ACTION_QUOTA);
      count_flap <= valid[6] & (action == ACTION_FLAP);
      count_overflow <= overflow;
    end
  end

  // s8 outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_out_valid <= 1'b0;
      desc_out_data <= '0;
      desc_out_verdict <= '0;
    end else begin
      desc_out_valid <= valid[7];
      desc_out_data <= valid[7] ? data[7] : '0;
      desc_out_verdict <= valid[7] ? verdict_s7 : '0;
    end
  end

  // maintenance engine
  logic [3:0] expire_result [2];

  assign expire_result = engine_expire_s2;

  lsg_engine #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_engine (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .active                 (active),
    .sweep_interval         (sweep_interval),
    .sweep_restart          (sweep_restart),
    .host_cmd_valid         (host_cmd_valid),
    .host_cmd_op            (host_cmd_op),
    .host_key               (host_key),
    .host_mac               (host_mac),
    .host_function          (host_function),
    .host_cmd_done          (host_cmd_done),
    .host_cmd_result        (host_cmd_result),
    .request_offer          (request_offer),
    .request_write          (request_write),
    .request_group          (request_group),
    .request_row            (request_row),
    .request_mask           (request_mask),
    .request_source         (request_source),
    .request_data           (request_data),
    .request_expire         (request_expire),
    .request_first          (request_first),
    .granted                (engine_valid_s2),
    .expire_result          (expire_result),
    .first_done             (first_done),
    .first_canceled         (first_canceled),
    .summary_ready          (summary_ready),
    .read_in_flight         (read_in_flight),
    .summary_valid          (summary_valid),
    .summary_static         (summary_static),
    .summary_key_match      (summary_key_match),
    .summary_age            (summary_age),
    .summary_move_count     (summary_move_count),
    .summary_function       (summary_function),
    .row_select             (row_select),
    .selected_row           (selected_row),
    .selected_index         (selected_index),
    .engine_key             (engine_key),
    .claim                  (claim),
    .unclaim                (unclaim),
    .discard                (discard),
    .mark_written           (mark_written),
    .read_entry             (read_entry),
    .read_binding           (stash_read_binding),
    .read_index             (stash_read_index),
    .read_move              (stash_read_move),
    .pending_entries        (pending_entries),
    .committing_entries     (committing_entries),
    .any_free               (any_free),
    .committing_replaced    (committing_replaced),
    .sweep_load             (sweep_load),
    .sweep_way              (sweep_way),
    .sweep_slot             (sweep_slot),
    .sweep_hit              (sweep_hit),
    .aux_request            (aux_request),
    .aux_kind               (aux_kind),
    .aux_binding            (aux_binding),
    .aux_index              (aux_index),
    .aux_accept             (aux_accept),
    .aux_done               (aux_done),
    .aux_status             (aux_status),
    .aux_decrement          (aux_decrement),
    .aux_decrement_function (aux_decrement_function),
    .relocation_valid       (relocation_valid),
    .relocation_binding     (relocation_binding),
    .refresh_valid          (refresh_request),
    .refresh_way            (refresh_request_way),
    .refresh_index          (refresh_request_index),
    .refresh_slot           (refresh_request_slot),
    .refresh_key            (refresh_request_key),
    .queue_protect          (queue_protect),
    .refresh_lost           (refresh_lost),
    .decrement_valid        (engine_decrement),
    .decrement_function     (engine_decrement_function),
    .decrement_ready        (engine_decrement_ready),
    .count_insert           (count_insert),
    .count_expire           (count_expire),
    .count_relocation_fail  (count_relocation_fail),
    .count_refresh_lost     (count_refresh_lost)
  );

endmodule
