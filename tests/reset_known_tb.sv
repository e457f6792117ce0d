`timescale 1ns/1ps

module reset_known_tb;

  // past the table clear (edges R to R + 259) and the first output it could allow (R + 267)
  localparam int IDLE_CYCLES = 300;
  localparam int REPORTED = 8;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         desc_in_valid = 1'b0;
  logic [127:0] desc_in_data = '0;
  wire          desc_out_valid;
  wire  [127:0] desc_out_data;
  wire  [7:0]   desc_out_verdict;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_sof;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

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

  // clocks, ring offset so the domains do not line up
  initial begin
    forever begin
      #0.444 core_clk = 1'b1;
      #0.445 core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  // resets, released between edges
  int core_reset_cycles;
  int ring_reset_cycles;

  initial begin
    core_reset_cycles = 16;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (core_reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    ring_reset_cycles = 8;
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    repeat (ring_reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  typedef enum int {
    DESC_OUT_VALID,
    DESC_OUT_VERDICT,
    DESC_OUT_DATA,
    SCAN_OUT,
    RING_OUT_VALID,
    RING_OUT_SOF,
    RING_OUT_DATA,
    PORTS
  } port_t;

  string port_names [PORTS] = '{"desc_out_valid", "desc_out_verdict", "desc_out_data", "scan_out",
                                "ring_out_valid", "ring_out_sof", "ring_out_data"};
  int port_misses [PORTS];
  logic [127:0] port_last [PORTS];
  int core_edges = 0;
  int ring_edges = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int misses = 0;
  int reset_misses = 0;

  task automatic miss(input port_t port, input bit in_reset, input logic [127:0] value, input string wanted);
    if (misses < REPORTED && in_reset) begin
      $display("MISS %s in reset at %0.3f ns: %0h, expected %s", port_names[port], $realtime, value, wanted);
    end else if (misses < REPORTED) begin
      $display("MISS %s after reset at %0.3f ns: %0h, expected %s", port_names[port], $realtime, value, wanted);
    end
    misses++;
    port_misses[port]++;
    port_last[port] = value;
    if (in_reset) begin
      reset_misses++;
    end
  endtask

  // a zero check also fails on any unknown bit
  task automatic zero(input port_t port, input bit in_reset, input logic [127:0] value);
    if (value !== '0) begin
      miss(port, in_reset, value, "0");
    end
  endtask

  task automatic known(input port_t port, input bit in_reset, input logic [127:0] value);
    if ($isunknown(value)) begin
      miss(port, in_reset, value, "0 or 1");
    end
  endtask

  // core outputs, sampled mid-cycle from the first edge that samples the reset
  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(negedge core_clk) begin
    if (core_edges >= 1) begin
      zero(DESC_OUT_VALID, !core_rst_n, desc_out_valid);
      zero(DESC_OUT_VERDICT, !core_rst_n, desc_out_verdict);
      zero(DESC_OUT_DATA, !core_rst_n, desc_out_data);
      known(SCAN_OUT, !core_rst_n, scan_out);
      core_samples++;
    end
  end

  // ring outputs
  always @(posedge ring_clk) begin
    ring_edges++;
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 1) begin
      zero(RING_OUT_VALID, !ring_rst_n, ring_out_valid);
      known(RING_OUT_SOF, !ring_rst_n, ring_out_sof);
      zero(RING_OUT_DATA, !ring_rst_n, ring_out_data);
      ring_samples++;
    end
  end

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    for (int port = 0; port < PORTS; port++) begin
      $display("PORT %s misses %0d last %0b", port_names[port], port_misses[port], port_last[port]);
    end
    $display("RESET KNOWN core samples %0d, ring samples %0d, misses %0d (%0d in reset)", core_samples,
             ring_samples, misses, reset_misses);
    $finish;
  end

endmodule
