module stash_index
  import lsg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [KEY_WIDTH-1:0]      lookup_key,
  input  logic [MAC_WIDTH-1:0]      lookup_mac,
  input  logic [FUNCTION_WIDTH-1:0] lookup_function,
  input  logic [1:0]                relocation_valid,
  input  binding_t                  relocation_binding_0,
  input  binding_t                  relocation_binding_1,
  input  logic                      s7_write,
  input  logic [7:0]                s7_entry,
  input  binding_t                  s7_binding,
  input  logic [INDEX_WIDTH-1:0]    s7_index_0,
  input  logic [INDEX_WIDTH-1:0]    s7_index_1,
  input  logic                      s7_move,
  input  logic [7:0]                claim,
  input  logic [7:0]                unclaim,
  input  logic [7:0]                discard,
  input  logic [7:0]                mark_written,
  input  logic [7:0]                read_entry,
  input  logic [KEY_WIDTH-1:0]      sweep_key_0,
  input  logic [KEY_WIDTH-1:0]      sweep_key_1,
  input  logic [KEY_WIDTH-1:0]      sweep_key_2,
  input  logic [KEY_WIDTH-1:0]      sweep_key_3,
  input  logic [3:0]                sweep_slot,
  input  logic                      aux_request,
  input  logic [1:0]                aux_kind,
  input  binding_t                  aux_binding,
  input  logic [INDEX_WIDTH-1:0]    aux_index_0,
  input  logic [INDEX_WIDTH-1:0]    aux_index_1
);

  binding_t               relocation_binding [2];
  logic [KEY_WIDTH-1:0]   sweep_key [4];
  logic [INDEX_WIDTH-1:0] s7_index [2];

  assign relocation_binding[0] = relocation_binding_0;
  assign relocation_binding[1] = relocation_binding_1;
  assign sweep_key[0] = sweep_key_0;
  assign sweep_key[1] = sweep_key_1;
  assign sweep_key[2] = sweep_key_2;
  assign sweep_key[3] = sweep_key_3;
  assign s7_index[0] = s7_index_0;
  assign s7_index[1] = s7_index_1;

  logic [INDEX_WIDTH-1:0] aux_index [2];

  assign aux_index[0] = aux_index_0;
  assign aux_index[1] = aux_index_1;

`define STASH_OUTPUTS(p) \
  logic                      p``hit; \
  logic [7:0]                p``hit_entry; \
  logic                      p``hit_mac_function_match; \
  logic                      p``hit_static; \
  logic [3:0]                p``hit_move_count; \
  logic [FUNCTION_WIDTH-1:0] p``hit_function; \
  logic                      p``relocation_hit; \
  logic                      p``relocation_mac_function_match; \
  logic                      p``relocation_static; \
  logic [3:0]                p``relocation_move_count; \
  logic [FUNCTION_WIDTH-1:0] p``relocation_function; \
  logic                      p``aux_key_match; \
  logic                      p``aux_mac_function_match; \
  logic [7:0]                p``entry_free; \
  logic [7:0]                p``entry_pending_dynamic; \
  logic [7:0]                p``lowest_free; \
  logic                      p``usable; \
  logic                      p``committing_replaced; \
  logic                      p``aux_last; \
  logic                      p``aux_last_remove; \
  logic [7:0]                p``aux_last_entry; \
  logic                      p``aux_last_static; \
  logic [3:0]                p``aux_last_move_count; \
  logic [FUNCTION_WIDTH-1:0] p``aux_last_function; \
  binding_t                  p``read_binding; \
  logic                      p``read_move; \
  logic [7:0]                p``pending_entries; \
  logic [7:0]                p``committing_entries; \
  logic                      p``any_free; \
  logic                      p``sweep_hit; \
  logic                      p``aux_accept; \
  logic                      p``aux_done; \
  logic [1:0]                p``aux_status; \
  logic                      p``aux_decrement; \
  logic [FUNCTION_WIDTH-1:0] p``aux_decrement_function; \
  logic [5:0]                p``used;

`STASH_OUTPUTS(new_)

  logic [INDEX_WIDTH-1:0] read_index [2];

`define STASH_PORTS(p) \
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), \
    .lookup_key(lookup_key), .lookup_mac(lookup_mac), .lookup_function(lookup_function), \
    .hit(p``hit), .hit_entry(p``hit_entry), .hit_mac_function_match(p``hit_mac_function_match), \
    .hit_static(p``hit_static), .hit_move_count(p``hit_move_count), .hit_function(p``hit_function), \
    .relocation_valid(relocation_valid), .relocation_binding(relocation_binding), \
    .relocation_hit(p``relocation_hit), .relocation_mac_function_match(p``relocation_mac_function_match), \
    .relocation_static(p``relocation_static), .relocation_move_count(p``relocation_move_count), \
    .relocation_function(p``relocation_function), \
    .aux_key_match(p``aux_key_match), .aux_mac_function_match(p``aux_mac_function_match), \
    .s7_write(s7_write), .s7_entry(s7_entry), .s7_binding(s7_binding), .s7_move(s7_move), \
    .entry_free(p``entry_free), .entry_pending_dynamic(p``entry_pending_dynamic), \
    .lowest_free(p``lowest_free), .usable(p``usable), .committing_replaced(p``committing_replaced), \
    .aux_last(p``aux_last), .aux_last_remove(p``aux_last_remove), .aux_last_entry(p``aux_last_entry), \
    .aux_last_static(p``aux_last_static), .aux_last_move_count(p``aux_last_move_count), \
    .aux_last_function(p``aux_last_function), \
    .claim(claim), .unclaim(unclaim), .discard(discard), .mark_written(mark_written), \
    .read_entry(read_entry), .read_binding(p``read_binding), .read_move(p``read_move), \
    .pending_entries(p``pending_entries), .committing_entries(p``committing_entries), \
    .any_free(p``any_free), .sweep_key(sweep_key), .sweep_slot(sweep_slot), .sweep_hit(p``sweep_hit), \
    .aux_request(aux_request), .aux_kind(aux_kind), .aux_binding(aux_binding), \
    .aux_accept(p``aux_accept), .aux_done(p``aux_done), .aux_status(p``aux_status), \
    .aux_decrement(p``aux_decrement), .aux_decrement_function(p``aux_decrement_function), \
    .used(p``used)

  lsg_stash #(.DEPTH(8)) u_new (
    `STASH_PORTS(new_),
    .s7_index(s7_index), .aux_index(aux_index), .read_index(read_index)
  );

  // functional mode; the core's S7 indices are the hash of the S7 key
  always_comb begin
    assume (!scan_en);
    assume (s7_index[0] == s7_binding.key[8:0]);
    assume (s7_index[1] == s7_binding.key[17:9]);
  end

  // a side write carries the indices of its key, as the engine proof shows
  always_comb begin
    if (aux_request) begin
      assume (aux_index[0] == aux_binding.key[8:0]);
      assume (aux_index[1] == aux_binding.key[17:9]);
    end
  end

  // entries that were occupied in this cycle or the one before
  logic [7:0] occupied_before;
  logic [7:0] readable;

  initial occupied_before = '0;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      occupied_before[j] <= u_new.state[j] != ENTRY_FREE;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      readable[j] = (u_new.state[j] != ENTRY_FREE) | occupied_before[j];
    end
  end

  // such an entry holds the hash of its key, and the read port gives it
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (readable[j]) begin
        assert (u_new.entry_index[j][0] == u_new.binding[j].key[8:0]);
        assert (u_new.entry_index[j][1] == u_new.binding[j].key[17:9]);
      end
    end
    if (((read_entry & (read_entry - 8'd1)) == 8'd0) && ((read_entry & readable) != 8'd0)) begin
      assert (read_index[0] == new_read_binding.key[8:0]);
      assert (read_index[1] == new_read_binding.key[17:9]);
    end
  end

endmodule
