module lsg_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [31:0] ring_out_data,
  output logic        window_request,
  input  logic        window_acknowledge,
  output logic [15:0] window_address,
  output logic        window_write,
  output logic [31:0] window_write_data,
  input  logic [31:0] window_read_data,
  input  logic        window_not_ready,
  input  logic        window_error
);

  localparam logic [31:0] NODE_ID = 32'h4C534701;

  localparam logic [2:0] REGISTER_ID = 3'd0;
  localparam logic [2:0] REGISTER_WIN_ADDR = 3'd1;
  localparam logic [2:0] REGISTER_WIN_WDATA = 3'd2;
  localparam logic [2:0] REGISTER_WIN_CTRL = 3'd3;
  localparam logic [2:0] REGISTER_WIN_STATUS = 3'd4;
  localparam logic [2:0] REGISTER_WIN_RDATA = 3'd5;

  localparam logic [1:0] RESPONSE_OK = 2'd1;
  localparam logic [1:0] RESPONSE_NO_REGISTER = 2'd2;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_START,
    WINDOW_REQUEST,
    WINDOW_RELEASE
  } window_state_t;

  logic          header;
  logic          data_word;
  logic [7:0]    hop_count;
  logic          served;
  logic          header_write;
  logic [15:0]   header_address;
  logic          header_readable;
  logic          header_writable;
  logic          header_known;
  logic          header_serve;
  logic [31:0]   header_out;
  logic          serve_armed;
  logic          serve_write;
  logic [2:0]    serve_register;
  logic          serve_now;
  logic [31:0]   register_value;
  logic [31:0]   data_out;

  logic [15:0]   win_address;
  logic [31:0]   win_write_data;
  logic          answer_taken;
  logic          status_answered;
  logic          answer_not_ready;
  logic          answer_error;
  logic          status_done;
  logic          status_not_ready;
  logic          status_error;
  logic [31:0]   win_read_data;
  logic          control_write;
  logic          access_start;

  window_state_t window_state;
  logic          acknowledge_sync;
  logic [2:0]    startup_count;
  logic          startup_done;
  logic          busy;

  // header decode
  assign header = ring_in_valid & ring_in_sof;
  assign data_word = ring_in_valid & !ring_in_sof;
  assign hop_count = ring_in_data[31:24];
  assign header_write = ring_in_data[23];
  assign served = ring_in_data[22];
  assign header_address = ring_in_data[15:0];
  assign header_readable = (header_address <= 16'd5);
  assign header_writable = (header_address >= 16'd1) & (header_address <= 16'd3);
  assign header_known = header_write ? header_writable : header_readable;
  assign header_serve = header & !served & (hop_count == 8'd0);

  always_comb begin
    header_out = ring_in_data;
    if (!served) begin
      if (hop_count != 8'd0) begin
        header_out[31:24] = hop_count - 8'd1;
      end else begin
        header_out[22] = 1'b1;
        header_out[17:16] = header_known ? RESPONSE_OK : RESPONSE_NO_REGISTER;
      end
    end
  end

  // serve the data word that follows a served header
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      serve_armed <= 1'b0;
      serve_write <= 1'b0;
      serve_register <= '0;
    end else if (ring_in_valid) begin
      serve_armed <= header_serve & header_known;
      serve_write <= header_write;
      serve_register <= header_address[2:0];
    end
  end

  assign serve_now = data_word & serve_armed;

  always_comb begin
    case (serve_register)
      REGISTER_ID: register_value = NODE_ID;
      REGISTER_WIN_ADDR: register_value = {16'd0, win_address};
      REGISTER_WIN_WDATA: register_value = win_write_data;
      REGISTER_WIN_STATUS: register_value = {28'd0, status_error, status_not_ready, status_done, busy};
      REGISTER_WIN_RDATA: register_value = win_read_data;
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    data_out = ring_in_data;
    if (header) begin
      data_out = header_out;
    end else if (serve_now & !serve_write) begin
      data_out = register_value;
    end
  end

  // ring output, one cycle behind the input
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_sof <= ring_in_valid & ring_in_sof;
      ring_out_data <= ring_in_valid ? data_out : 32'd0;
    end
  end

  // node registers
  // a WIN_CTRL word that arrives while the ring reset is low starts nothing
  assign control_write = serve_now & serve_write & (serve_register == REGISTER_WIN_CTRL);
  assign access_start = control_write & !busy & ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      win_address <= '0;
      win_write_data <= '0;
    end else if (serve_now & serve_write) begin
      if (serve_register == REGISTER_WIN_ADDR) begin
        win_address <= ring_in_data[15:0];
      end
      if (serve_register == REGISTER_WIN_WDATA) begin
        win_write_data <= ring_in_data;
      end
    end
  end

  // access copies, held steady while the request is up; a ring reset leaves them alone because
  // the core may still be taking its copy of them in the cycles after the request falls
  always_ff @(posedge ring_clk) begin
    if (access_start) begin
      window_address <= win_address;
      window_write <= ring_in_data[0];
      window_write_data <= win_write_data;
    end
  end

  lsg_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (window_acknowledge),
    .data_out (acknowledge_sync)
  );

  // the core may still answer a request from before a ring reset, so the request stays low
  // long enough for the core to see it low and for its acknowledge to drain
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      startup_count <= '0;
    end else if (!startup_done) begin
      startup_count <= startup_count + 3'd1;
    end
  end

  assign startup_done = startup_count[2];
  assign busy = (window_state == WINDOW_START) | (window_state == WINDOW_REQUEST);

  // four-phase handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      window_state <= WINDOW_IDLE;
      window_request <= 1'b0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (access_start) begin
            window_state <= WINDOW_START;
          end
        end
        WINDOW_START: begin
          if (startup_done & !acknowledge_sync) begin
            window_state <= WINDOW_REQUEST;
            window_request <= 1'b1;
          end
        end
        WINDOW_REQUEST: begin
          if (acknowledge_sync) begin
            window_state <= WINDOW_RELEASE;
            window_request <= 1'b0;
          end
        end
        default: begin
          if (access_start) begin
            window_state <= WINDOW_START;
          end else if (!acknowledge_sync) begin
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  // answer, taken while the synchronized acknowledge holds it steady
  assign answer_taken = (window_state == WINDOW_REQUEST) & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_answered <= 1'b0;
    end else if (access_start) begin
      status_answered <= 1'b0;
    end else if (answer_taken) begin
      status_answered <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_not_ready <= 1'b0;
      answer_error <= 1'b0;
    end else if (answer_taken) begin
      answer_not_ready <= window_not_ready;
      answer_error <= window_error;
    end
  end

  // an error or not-ready answer carries zero data and leaves WIN_RDATA alone
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      win_read_data <= '0;
    end else if (answer_taken & !window_write & !window_not_ready & !window_error) begin
      win_read_data <= window_read_data;
    end
  end

  assign status_done = status_answered & !answer_not_ready;
  assign status_not_ready = status_answered & answer_not_ready;
  assign status_error = status_answered & answer_error;

endmodule
