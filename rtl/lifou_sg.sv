module lifou_sg (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         desc_in_valid,
  input  logic [127:0] desc_in_data,
  output logic         desc_out_valid,
  output logic [127:0] desc_out_data,
  output logic [7:0]   desc_out_verdict,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // window handshake, the only signals between the clock domains
  logic               window_request;
  logic               window_acknowledge;
  logic [15:0]        window_address;
  logic               window_write;
  logic [31:0]        window_write_data;
  logic [31:0]        window_read_data;
  logic               window_not_ready;
  logic               window_error;

  // configuration and status
  logic [64*13-1:0]   limit;
  logic [3:0]         flap_threshold;
  logic [31:0]        sweep_interval;
  logic               sweep_restart;
  logic [5:0]         count_read_function;
  logic [12:0]        count_read_value;
  logic               host_cmd_valid;
  logic [1:0]         host_cmd_op;
  logic [43:0]        host_key;
  logic [47:0]        host_mac;
  logic [5:0]         host_function;
  logic               host_cmd_done;
  logic [1:0]         host_cmd_result;
  logic               clearing;
  logic [5:0]         stash_used;
  logic               refresh_lost;

  // events
  logic               event_valid;
  logic [63:0]        event_data;
  logic               event_accepted;
  logic               pop_request;
  logic               pop_done;
  logic [63:0]        pop_data;
  logic [8:0]         event_level;

  // counter pulses
  logic               count_learn;
  logic               count_move;
  logic               count_spoof;
  logic               count_quota;
  logic               count_flap;
  logic               count_overflow;
  logic               count_insert;
  logic               count_expire;
  logic               count_relocation_fail;
  logic               count_refresh_lost;

  // chains are stitched by the flow
  assign scan_out = '0;

  // The window and the event queue sit far from the reset pin, on the north edge, and take the
  // core reset one cycle after the pipeline. Their reset tree then has a whole cycle and not
  // what the input budget leaves. The policy's 832 count flops take it as well. Nothing uses a
  // count between the two edges, because descriptors and engine work stop at the first and
  // start again only after the table clear.
  logic core_reset_late_n;

  always_ff @(posedge core_clk) begin
    core_reset_late_n <= core_rst_n;
  end

  lsg_core u_core (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .reset_late_n          (core_reset_late_n),
    .scan_en               (scan_en),
    .desc_in_valid         (desc_in_valid),
    .desc_in_data          (desc_in_data),
    .desc_out_valid        (desc_out_valid),
    .desc_out_data         (desc_out_data),
    .desc_out_verdict      (desc_out_verdict),
    .limit                 (limit),
    .flap_threshold        (flap_threshold),
    .sweep_interval        (sweep_interval),
    .sweep_restart         (sweep_restart),
    .count_read_function   (count_read_function),
    .count_read_value      (count_read_value),
    .host_cmd_valid        (host_cmd_valid),
    .host_cmd_op           (host_cmd_op),
    .host_key              (host_key),
    .host_mac              (host_mac),
    .host_function         (host_function),
    .host_cmd_done         (host_cmd_done),
    .host_cmd_result       (host_cmd_result),
    .clearing              (clearing),
    .stash_used            (stash_used),
    .refresh_lost          (refresh_lost),
    .event_valid           (event_valid),
    .event_data            (event_data),
    .event_accepted        (event_accepted),
    .count_learn           (count_learn),
    .count_move            (count_move),
    .count_spoof           (count_spoof),
    .count_quota           (count_quota),
    .count_flap            (count_flap),
    .count_overflow        (count_overflow),
    .count_insert          (count_insert),
    .count_expire          (count_expire),
    .count_relocation_fail (count_relocation_fail),
    .count_refresh_lost    (count_refresh_lost)
  );

  lsg_event_queue u_event_queue (
    .clk           (core_clk),
    .rst_n         (core_reset_late_n),
    .scan_en       (scan_en),
    .push_valid    (event_valid),
    .push_data     (event_data),
    .push_accepted (event_accepted),
    .pop_request   (pop_request),
    .pop_done      (pop_done),
    .pop_data      (pop_data),
    .level         (event_level)
  );

  lsg_window u_window (
    .clk                   (core_clk),
    .rst_n                 (core_reset_late_n),
    .scan_en               (scan_en),
    .window_request        (window_request),
    .window_acknowledge    (window_acknowledge),
    .window_address        (window_address),
    .window_write          (window_write),
    .window_write_data     (window_write_data),
    .window_read_data      (window_read_data),
    .window_not_ready      (window_not_ready),
    .window_error          (window_error),
    .limit                 (limit),
    .flap_threshold        (flap_threshold),
    .sweep_interval        (sweep_interval),
    .sweep_restart         (sweep_restart),
    .count_read_function   (count_read_function),
    .count_read_value      (count_read_value),
    .host_cmd_valid        (host_cmd_valid),
    .host_cmd_op           (host_cmd_op),
    .host_key              (host_key),
    .host_mac              (host_mac),
    .host_function         (host_function),
    .host_cmd_done         (host_cmd_done),
    .host_cmd_result       (host_cmd_result),
    .clearing              (clearing),
    .stash_used            (stash_used),
    .refresh_lost          (refresh_lost),
    .event_valid           (event_valid),
    .event_accepted        (event_accepted),
    .pop_request           (pop_request),
    .pop_done              (pop_done),
    .pop_data              (pop_data),
    .event_level           (event_level),
    .count_learn           (count_learn),
    .count_move            (count_move),
    .count_spoof           (count_spoof),
    .count_quota           (count_quota),
    .count_flap            (count_flap),
    .count_overflow        (count_overflow),
    .count_insert          (count_insert),
    .count_expire          (count_expire),
    .count_relocation_fail (count_relocation_fail),
    .count_refresh_lost    (count_refresh_lost)
  );

  lsg_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_sof        (ring_in_sof),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_sof       (ring_out_sof),
    .ring_out_data      (ring_out_data),
    .window_request     (window_request),
    .window_acknowledge (window_acknowledge),
    .window_address     (window_address),
    .window_write       (window_write),
    .window_write_data  (window_write_data),
    .window_read_data   (window_read_data),
    .window_not_ready   (window_not_ready),
    .window_error       (window_error)
  );

endmodule
