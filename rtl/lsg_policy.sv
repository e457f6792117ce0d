module lsg_policy
  import lsg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [FUNCTIONS*COUNT_WIDTH-1:0] limit,

  // descriptor function in its S5, S6 and S7 cycles
  input  logic [FUNCTION_WIDTH-1:0]       s5_function,
  input  logic [FUNCTION_WIDTH-1:0]       s6_function,
  input  logic [FUNCTION_WIDTH-1:0]       s7_function,

  // selected binding at S7
  input  logic                            s7_valid,
  input  logic                            found,
  input  logic                            found_static,
  input  logic                            found_mac_function_match,
  input  logic                            found_flap,
  input  logic                            has_entry,
  input  logic                            stash_usable,

  // decision
  output logic [2:0]                      action,
  output logic                            stash_write,
  output logic                            overflow,
  output logic                            event_request,
  output logic [1:0]                      event_type,

  // decrements
  input  logic                            replace_decrement,
  input  logic [FUNCTION_WIDTH-1:0]       replace_function,
  input  logic                            engine_decrement,
  input  logic [FUNCTION_WIDTH-1:0]       engine_decrement_function,
  output logic                            engine_decrement_ready,

  // window
  input  logic [FUNCTION_WIDTH-1:0]       count_read_function,
  output logic [COUNT_WIDTH-1:0]          count_read_value
);

  localparam int QUEUE_DEPTH = 4;

  logic [COUNT_WIDTH-1:0]    count [FUNCTIONS];

  // decrement queue
  logic [FUNCTION_WIDTH-1:0] queue [QUEUE_DEPTH];
  logic [1:0]                queue_head;
  logic [1:0]                queue_tail;
  logic [2:0]                queue_level;
  logic                      decrement_now;
  logic [FUNCTION_WIDTH-1:0] decrement_function;
  logic [1:0]                push_count;

  logic                      queue_pop;
  logic                      stage_direct;
  logic                      stage_load;
  logic [FUNCTION_WIDTH-1:0] stage_next;
  logic [1:0]                queue_push_count;
  logic [FUNCTIONS-1:0]      decrement_select;

  assign push_count = {1'b0, replace_decrement} + {1'b0, engine_decrement};
  assign queue_pop = queue_level != 3'd0;
  assign engine_decrement_ready = queue_level <= 3'(QUEUE_DEPTH - 2);

  // The decrement of a cycle is held in a stage register with its function decoded, so that
  // the count update starts from registers. The stage takes the queue head, or with the queue
  // empty the first decrement pushed in the cycle before, which keeps that one's timing.
  assign stage_direct = (queue_level == 3'd0) & (push_count != 2'd0);
  assign stage_load = queue_pop | stage_direct;
  assign stage_next = queue_pop ? queue[queue_head]
                    : (replace_decrement ? replace_function : engine_decrement_function);
  assign queue_push_count = push_count - {1'b0, stage_direct};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decrement_now <= 1'b0;
    end else begin
      decrement_now <= stage_load;
    end
  end

  // S7's replacement decrement arrives late, after the reservation, so the three candidates are
  // decoded ahead and it only picks one of them.
  logic [FUNCTIONS-1:0] head_select;
  logic [FUNCTIONS-1:0] replace_select;
  logic [FUNCTIONS-1:0] engine_select;

  always_comb begin
    for (int f = 0; f < FUNCTIONS; f++) begin
      head_select[f] = queue[queue_head] == f[FUNCTION_WIDTH-1:0];
      replace_select[f] = replace_function == f[FUNCTION_WIDTH-1:0];
      engine_select[f] = engine_decrement & (engine_decrement_function == f[FUNCTION_WIDTH-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    decrement_function <= stage_next;
    if (replace_decrement && !queue_pop) begin
      decrement_select <= replace_select;
    end else if (queue_pop) begin
      decrement_select <= head_select;
    end else begin
      decrement_select <= engine_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_level <= '0;
    end else begin
      queue_head <= queue_head + {1'b0, queue_pop};
      queue_tail <= queue_tail + queue_push_count;
      queue_level <= queue_level + {1'b0, queue_push_count} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_direct) begin
      if (replace_decrement && engine_decrement) begin
        queue[queue_tail] <= engine_decrement_function;
      end
    end else begin
      if (replace_decrement) begin
        queue[queue_tail] <= replace_function;
      end
      if (engine_decrement) begin
        queue[queue_tail + {1'b0, replace_decrement}] <= engine_decrement_function;
      end
    end
  end

  // s5 function decode and limit
  // The function is decoded and its limit read a cycle ahead, so that S6 holds only the count
  // read and the compares. Limits change only by window writes, whose order against descriptors
  // is free.
  logic [FUNCTIONS-1:0]   function_select;
  logic [COUNT_WIDTH-1:0] limit_s6;

  always_ff @(posedge clk) begin
    for (int f = 0; f < FUNCTIONS; f++) begin
      function_select[f] <= s5_function == f[FUNCTION_WIDTH-1:0];
    end
    limit_s6 <= limit[COUNT_WIDTH*s5_function +: COUNT_WIDTH];
  end

  // s6 count read against the limit
  logic [COUNT_WIDTH-1:0] count_s6_next;
  logic [COUNT_WIDTH:0]   count_plus_one;

  logic                   below_if_lower;
  logic                   below;
  logic                   below_if_higher;
  logic                   same_as_last_reserve;
  logic                   same_as_last_decrement;
  logic                   last_reserve;

  always_comb begin
    count_s6_next = '0;
    for (int f = 0; f < FUNCTIONS; f++) begin
      count_s6_next = count_s6_next | (count[f] & {COUNT_WIDTH{function_select[f]}});
    end
  end

  assign count_plus_one = {1'b0, count_s6_next} + 1'b1;

  // The count that S7 writes is the S6 count moved by -1 to +2, so each candidate is added here
  // and S7 only selects one.
  logic [COUNT_WIDTH-1:0] count_minus_one_s6;
  logic [COUNT_WIDTH-1:0] count_same_s6;
  logic [COUNT_WIDTH-1:0] count_plus_one_s6;
  logic [COUNT_WIDTH-1:0] count_plus_two_s6;

  always_ff @(posedge clk) begin
    count_minus_one_s6 <= count_s6_next - COUNT_WIDTH'(1);
    count_same_s6 <= count_s6_next;
    count_plus_one_s6 <= count_s6_next + COUNT_WIDTH'(1);
    count_plus_two_s6 <= count_s6_next + COUNT_WIDTH'(2);
    below_if_lower <= count_s6_next <= limit_s6;
    below <= count_s6_next < limit_s6;
    below_if_higher <= count_plus_one < {1'b0, limit_s6};
    same_as_last_reserve <= s6_function == s7_function;
    same_as_last_decrement <= decrement_now & (s6_function == decrement_function);
  end

  // s7 bypass of the previous cycle's two writes
  logic raised;
  logic lowered;
  logic count_ok;

  assign raised = last_reserve & same_as_last_reserve;
  assign lowered = same_as_last_decrement;

  always_comb begin
    if (raised && !lowered) begin
      count_ok = below_if_higher;
    end else if (lowered && !raised) begin
      count_ok = below_if_lower;
    end else begin
      count_ok = below;
    end
  end

  // action
  logic room;

  assign room = count_ok & (has_entry | stash_usable);

  logic reserve;

  always_comb begin
    action = ACTION_PERMIT;
    reserve = 1'b0;
    overflow = 1'b0;
    event_request = 1'b0;
    event_type = EVENT_LEARN;
    if (found && found_mac_function_match) begin
      action = ACTION_PERMIT;
    end else if (found && found_static) begin
      action = ACTION_SPOOF;
    end else if (found && found_flap) begin
      action = ACTION_FLAP;
      event_request = 1'b1;
      event_type = EVENT_FLAP;
    end else if (room) begin
      action = found ? ACTION_MOVED : ACTION_LEARNED;
      reserve = 1'b1;
      event_request = 1'b1;
      event_type = found ? EVENT_MOVE : EVENT_LEARN;
    end else begin
      action = ACTION_QUOTA;
      overflow = count_ok;
    end
    reserve = reserve & s7_valid;
    overflow = overflow & s7_valid;
    event_request = event_request & s7_valid;
  end

  assign stash_write = reserve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_reserve <= 1'b0;
    end else begin
      last_reserve <= reserve;
    end
  end

  // count update: the reservation and one decrement a cycle
  logic [COUNT_WIDTH-1:0] reserve_value;
  logic [COUNT_WIDTH-1:0] decrement_value;
  logic                   decrement_same;

  assign decrement_same = decrement_now & (decrement_function == s7_function);

  always_comb begin
    case ({raised, lowered, decrement_same})
      3'b100: reserve_value = count_plus_two_s6;
      3'b010,
      3'b001,
      3'b111: reserve_value = count_same_s6;
      3'b011: reserve_value = count_minus_one_s6;
      default: reserve_value = count_plus_one_s6;
    endcase
  end
  logic [COUNT_WIDTH-1:0] decrement_count;

  always_comb begin
    decrement_count = '0;
    for (int f = 0; f < FUNCTIONS; f++) begin
      decrement_count = decrement_count | (count[f] & {COUNT_WIDTH{decrement_select[f]}});
    end
  end

  assign decrement_value = decrement_count - COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < FUNCTIONS; f++) begin
        count[f] <= '0;
      end
    end else begin
      for (int f = 0; f < FUNCTIONS; f++) begin
        if (reserve && s7_function == f[FUNCTION_WIDTH-1:0]) begin
          count[f] <= reserve_value;
        end else if (decrement_select[f]) begin
          count[f] <= decrement_value;
        end
      end
    end
  end

  // window read
  always_ff @(posedge clk) begin
    count_read_value <= count[count_read_function];
  end

endmodule
