module lsg_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             window_request,
  output logic             window_acknowledge,
  input  logic [15:0]      window_address,
  input  logic             window_write,
  input  logic [31:0]      window_write_data,
  output logic [31:0]      window_read_data,
  output logic             window_not_ready,
  output logic             window_error,
  output logic [64*13-1:0] limit,
  output logic [3:0]       flap_threshold,
  output logic [31:0]      sweep_interval,
  output logic             sweep_restart,
  output logic [5:0]       count_read_function,
  input  logic [12:0]      count_read_value,
  output logic             host_cmd_valid,
  output logic [1:0]       host_cmd_op,
  output logic [43:0]      host_key,
  output logic [47:0]      host_mac,
  output logic [5:0]       host_function,
  input  logic             host_cmd_done,
  input  logic [1:0]       host_cmd_result,
  input  logic             clearing,
  input  logic [5:0]       stash_used,
  input  logic             refresh_lost,
  input  logic             event_valid,
  input  logic             event_accepted,
  output logic             pop_request,
  input  logic             pop_done,
  input  logic [63:0]      pop_data,
  input  logic [8:0]       event_level,
  input  logic             count_learn,
  input  logic             count_move,
  input  logic             count_spoof,
  input  logic             count_quota,
  input  logic             count_flap,
  input  logic             count_overflow,
  input  logic             count_insert,
  input  logic             count_expire,
  input  logic             count_relocation_fail,
  input  logic             count_refresh_lost
);

  localparam int COUNTERS = 11;
  localparam logic [12:0] LIMIT_RESET = 13'd4096;
  localparam logic [3:0] FLAP_THRESHOLD_RESET = 4'd4;

  localparam logic [3:0] MISC_FLAP_THRESHOLD = 4'h0;
  localparam logic [3:0] MISC_SWEEP_INTERVAL = 4'h1;
  localparam logic [3:0] MISC_HOST_CMD = 4'h2;
  localparam logic [3:0] MISC_HOST_IPV4 = 4'h3;
  localparam logic [3:0] MISC_HOST_VLAN = 4'h4;
  localparam logic [3:0] MISC_HOST_MAC_LOW = 4'h5;
  localparam logic [3:0] MISC_HOST_MAC_HIGH = 4'h6;
  localparam logic [3:0] MISC_HOST_FUNCTION = 4'h7;
  localparam logic [3:0] MISC_EVENT_POP = 4'h8;
  localparam logic [3:0] MISC_EVENT_LOW = 4'h9;
  localparam logic [3:0] MISC_EVENT_LEVEL = 4'hA;
  localparam logic [3:0] MISC_STATUS = 4'hB;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_READ,
    ACCESS_SELECT,
    ACCESS_POP,
    ACCESS_DRAIN,
    ACCESS_ANSWER
  } access_state_t;

  access_state_t access_state;
  logic          request_sync;
  logic [5:0]    startup_count;
  logic          startup_done;

  logic [15:0]   access_address;
  logic          access_write;
  logic [31:0]   access_data;

  logic          select_limit;
  logic          select_count;
  logic          select_misc;
  logic          select_counter;
  logic          access_valid;
  logic          access_writable;
  logic          access_pop;
  logic [63:0]   row_select;
  logic [7:0]    misc_select;
  logic [12:0]   limit_value [64];
  logic [12:0]   limit_data;
  logic [12:0]   read_limit;
  logic [31:0]   read_misc;
  logic [31:0]   read_counter;
  logic [31:0]   read_value;
  logic [31:0]   read_data;

  logic          register_write;
  logic          limit_write;
  logic          misc_write;
  logic          host_command_start;
  logic          answer;
  logic          answer_parked;
  logic          answer_not_ready;
  logic          answer_error;
  logic [31:0]   answer_data;

  logic [31:0]   host_ipv4;
  logic [11:0]   host_vlan;
  logic [31:0]   host_mac_low;
  logic [15:0]   host_mac_high;
  logic          host_busy;
  logic [1:0]    host_result;

  logic [31:0]   event_low;
  logic          parked_valid;
  logic [63:0]   parked_event;
  logic [8:0]    event_count;

  logic [COUNTERS-1:0] count_pulse;
  logic [31:0]         counter [COUNTERS];

  lsg_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (window_request),
    .data_out (request_sync)
  );

  // after a core reset the answer registers stay as they were for 32 cycles, in case the ring
  // caught an acknowledge that the reset cut short and is still taking the old answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (!startup_done) begin
      startup_count <= startup_count + 6'd1;
    end
  end

  assign startup_done = startup_count[5];

  // access copy, taken once the synchronized request is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_address <= '0;
    end else if ((access_state == ACCESS_IDLE) & request_sync & startup_done) begin
      access_address <= window_address;
    end
  end

  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_IDLE) & request_sync & startup_done) begin
      access_write <= window_write;
      access_data <= window_write_data;
    end
  end

  assign count_read_function = access_address[5:0];

  // address decode and group reads
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DECODE) begin
      select_limit <= (access_address[15:6] == 10'h000);
      select_count <= (access_address[15:6] == 10'h001);
      select_misc <= (access_address[15:4] == 12'h008) & (access_address[3:0] <= MISC_STATUS);
      select_counter <= (access_address[15:4] == 12'h009) & (access_address[3:0] < 4'(COUNTERS));
      access_writable <= (access_address[15:6] == 10'h000) | ((access_address[15:4] == 12'h008) & (access_address[3:0] <= MISC_HOST_FUNCTION));
      access_pop <= (access_address[15:4] == 12'h008) & (access_address[3:0] == MISC_EVENT_POP);
      row_select <= 64'd1 << access_address[5:0];
      misc_select <= 8'd1 << access_address[2:0];
      read_counter <= (access_address[3:0] < 4'(COUNTERS)) ? counter[access_address[3:0]] : 32'd0;
      read_misc <= read_value;
    end
  end

  // the limit read is an and-or over the one-hot row select, a cycle after the decode
  always_comb begin
    read_limit = 13'd0;
    for (int f = 0; f < 64; f++) begin
      read_limit = read_limit | (limit_value[f] & {13{row_select[f]}});
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_READ) begin
      if (select_limit) begin
        read_data <= {19'd0, read_limit};
      end else if (select_counter) begin
        read_data <= read_counter;
      end else begin
        read_data <= read_misc;
      end
    end
  end

  always_comb begin
    case (access_address[3:0])
      MISC_FLAP_THRESHOLD: read_value = {28'd0, flap_threshold};
      MISC_SWEEP_INTERVAL: read_value = sweep_interval;
      MISC_HOST_CMD: read_value = {host_busy, 29'd0, host_result};
      MISC_HOST_IPV4: read_value = host_ipv4;
      MISC_HOST_VLAN: read_value = {20'd0, host_vlan};
      MISC_HOST_MAC_LOW: read_value = host_mac_low;
      MISC_HOST_MAC_HIGH: read_value = {16'd0, host_mac_high};
      MISC_HOST_FUNCTION: read_value = {26'd0, host_function};
      MISC_EVENT_LOW: read_value = event_low;
      MISC_EVENT_LEVEL: read_value = {23'd0, event_count};
      MISC_STATUS: read_value = {15'd0, refresh_lost, 2'd0, stash_used, 7'd0, clearing};
      default: read_value = 32'd0;
    endcase
  end

  assign access_valid = select_limit | select_count | select_misc | select_counter;

  // access sequence
  assign register_write = (access_state == ACCESS_SELECT) & request_sync & !clearing & access_valid & access_write & access_writable;
  assign limit_write = register_write & select_limit;
  assign misc_write = register_write & select_misc;
  assign host_command_start = misc_write & misc_select[MISC_HOST_CMD[2:0]] & !host_busy & (access_data[1:0] != 2'd0) & (access_data[1:0] != 2'd3);

  always_comb begin
    answer = 1'b0;
    answer_parked = 1'b0;
    answer_not_ready = 1'b0;
    answer_error = 1'b0;
    answer_data = 32'd0;
    if (access_state == ACCESS_SELECT) begin
      if (request_sync & clearing) begin
        answer = 1'b1;
        answer_not_ready = 1'b1;
      end else if (request_sync & (!access_valid | (access_write & !access_writable))) begin
        answer = 1'b1;
        answer_error = 1'b1;
      end else if (request_sync & access_pop & parked_valid) begin
        answer = 1'b1;
        answer_parked = 1'b1;
        answer_data = parked_event[63:32];
      end else if (request_sync & !access_pop) begin
        answer = 1'b1;
        if (select_count) begin
          answer_data = {19'd0, count_read_value};
        end else begin
          answer_data = read_data;
        end
      end
    end else if (access_state == ACCESS_POP) begin
      if (request_sync & pop_done) begin
        answer = 1'b1;
        answer_data = pop_data[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      window_acknowledge <= 1'b0;
      pop_request <= 1'b0;
    end else begin
      pop_request <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (request_sync & startup_done) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (request_sync) begin
            access_state <= ACCESS_READ;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_READ: begin
          if (request_sync) begin
            access_state <= ACCESS_SELECT;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_SELECT: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
          end else if (answer) begin
            access_state <= ACCESS_ANSWER;
            window_acknowledge <= 1'b1;
          end else begin
            access_state <= ACCESS_POP;
            pop_request <= 1'b1;
          end
        end
        ACCESS_POP: begin
          if (answer) begin
            access_state <= ACCESS_ANSWER;
            window_acknowledge <= 1'b1;
          end else if (pop_done) begin
            access_state <= ACCESS_IDLE;
          end else if (!request_sync) begin
            access_state <= ACCESS_DRAIN;
          end
        end
        ACCESS_DRAIN: begin
          if (pop_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
            window_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // answer, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (answer) begin
      window_read_data <= answer_data;
      window_not_ready <= answer_not_ready;
      window_error <= answer_error;
    end
  end

  // limit rows, each behind its own clock gate; every gate opens during reset, and the rows
  // then load 4096 through the shared data mux, so no row needs a reset mux of its own
  assign limit_data = rst_n ? access_data[12:0] : LIMIT_RESET;

  for (genvar f = 0; f < 64; f++) begin : g_limit
    logic        row_enable;
    logic        row_clk;
    logic [12:0] row;

    assign row_enable = !rst_n | (limit_write & row_select[f]);

    lsg_icg u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= limit_data;
    end

    assign limit[13*f +: 13] = row;
    assign limit_value[f] = row;
  end

  // configuration and host registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flap_threshold <= FLAP_THRESHOLD_RESET;
      sweep_interval <= '0;
      host_ipv4 <= '0;
      host_vlan <= '0;
      host_mac_low <= '0;
      host_mac_high <= '0;
      host_function <= '0;
    end else if (misc_write) begin
      if (misc_select[MISC_FLAP_THRESHOLD[2:0]]) begin
        flap_threshold <= access_data[3:0];
      end
      if (misc_select[MISC_SWEEP_INTERVAL[2:0]]) begin
        sweep_interval <= access_data;
      end
      if (misc_select[MISC_HOST_IPV4[2:0]]) begin
        host_ipv4 <= access_data;
      end
      if (misc_select[MISC_HOST_VLAN[2:0]]) begin
        host_vlan <= access_data[11:0];
      end
      if (misc_select[MISC_HOST_MAC_LOW[2:0]]) begin
        host_mac_low <= access_data;
      end
      if (misc_select[MISC_HOST_MAC_HIGH[2:0]]) begin
        host_mac_high <= access_data[15:0];
      end
      if (misc_select[MISC_HOST_FUNCTION[2:0]]) begin
        host_function <= access_data[5:0];
      end
    end
  end

  // A write that changes the interval restarts the engine's count. The flag is registered with
  // the new value, so the engine never compares intervals itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_restart <= 1'b0;
    end else begin
      sweep_restart <= misc_write & misc_select[MISC_SWEEP_INTERVAL[2:0]] & (access_data != sweep_interval);
    end
  end

  assign host_key = {host_vlan, host_ipv4};
  assign host_mac = {host_mac_high, host_mac_low};

  // host command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_cmd_valid <= 1'b0;
      host_cmd_op <= '0;
      host_busy <= 1'b0;
      host_result <= '0;
    end else begin
      host_cmd_valid <= host_command_start;
      if (host_command_start) begin
        host_cmd_op <= access_data[1:0];
        host_busy <= 1'b1;
        host_result <= '0;
      end else if (host_cmd_done) begin
        host_busy <= 1'b0;
        host_result <= host_cmd_result;
      end
    end
  end

  // event pop; a pop that the ring gave up is parked and returned by the next pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_low <= '0;
      parked_valid <= 1'b0;
      parked_event <= '0;
    end else begin
      if (answer_parked) begin
        event_low <= parked_event[31:0];
        parked_valid <= 1'b0;
      end else if ((access_state == ACCESS_POP) & answer) begin
        event_low <= pop_data[31:0];
      end else if (((access_state == ACCESS_POP) | (access_state == ACCESS_DRAIN)) & pop_done & (pop_data != 64'd0)) begin
        parked_valid <= 1'b1;
        parked_event <= pop_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      event_count <= event_level + {8'd0, parked_valid};
    end
  end

  // event and verdict counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pulse <= '0;
    end else begin
      count_pulse[0] <= count_learn;
      count_pulse[1] <= count_move;
      count_pulse[2] <= count_spoof;
      count_pulse[3] <= count_quota;
      count_pulse[4] <= count_flap;
      count_pulse[5] <= count_overflow;
      count_pulse[6] <= event_valid & !event_accepted;
      count_pulse[7] <= count_insert;
      count_pulse[8] <= count_expire;
      count_pulse[9] <= count_relocation_fail;
      count_pulse[10] <= count_refresh_lost;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (count_pulse[i]) begin
        value <= value + 32'd1;
      end
    end

    assign counter[i] = value;
  end

endmodule
