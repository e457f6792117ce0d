module lsg_tile
  import lsg_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // table clear
  input  logic                      clear_active,
  input  logic [7:0]                clear_row,

  // lookup access of this way, S2 registers
  input  logic                      lookup_read,
  input  logic                      lookup_group,
  input  logic [7:0]                lookup_row,
  input  logic                      lookup_held,
  input  logic                      lookup_held_slot,
  input  logic                      lookup_fill,
  input  logic                      lookup_fill_slot,

  // engine access of this way, S2 registers
  input  logic                      engine_valid,
  input  logic                      engine_write,
  input  logic                      engine_group,
  input  logic [7:0]                engine_row,
  input  logic                      engine_slot_write,
  input  logic [1:0]                engine_source,
  input  logic                      engine_expire,
  input  logic [1:0]                engine_held_hit,
  input  logic                      write_cancel,
  input  row_t                      engine_data,
  input  logic [KEY_WIDTH-1:0]      engine_key,

  // descriptor in its S5 cycle, registered here for the S6 compare
  input  logic [KEY_WIDTH-1:0]      lookup_key,
  input  logic [MAC_WIDTH-1:0]      lookup_mac,
  input  logic [FUNCTION_WIDTH-1:0] lookup_function,

  // lookup slot compare in the S6 cycle, zero unless the key matched
  output logic                      hit,
  output logic                      hit_mac_match,
  output logic                      hit_function_match,
  output logic                      hit_static,
  output logic                      hit_aged,
  output logic [3:0]                hit_move_count,
  output logic [FUNCTION_WIDTH-1:0] hit_function,

  // engine slot summary, S6 registers
  output logic                      summary_valid,
  output logic                      summary_static,
  output logic                      summary_key_match,
  output logic [1:0]                summary_age,
  output logic [3:0]                summary_move_count,
  output logic [FUNCTION_WIDTH-1:0] summary_function,
  output row_t                      maintenance_row,
  output logic [INDEX_WIDTH-1:0]    maintenance_index
);

  // s3 bank registers
  logic [1:0]       read_enable;
  logic [1:0]       write_request;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [7:0]       bank_address [2];
  row_t             write_data;
  logic [1:0]       forward_request;
  logic [1:0]       forward;

  // s4 and s5 pipeline
  logic             s3_group;
  logic             s3_held;
  logic             s3_held_slot;
  logic             s3_fill;
  logic             s3_fill_slot;
  logic             s3_engine_read;
  logic             s3_engine_group;
  logic             s4_group;
  logic             s4_held;
  logic             s4_held_slot;
  logic             s4_fill;
  logic             s4_fill_slot;
  logic             s4_engine_read;
  logic             s4_engine_group;

  logic [SRAM_WIDTH-1:0] read_data [2];
  row_t             lookup_read_row;
  row_t             engine_read_row;
  row_t             held_row [2];
  row_t             lookup_row_s5;

  logic             write_enable;
  logic             data_load;
  row_t             write_data_next;
  row_t             sweep_row;

  // s3 write data
  // A first write that S7 has overtaken is cancelled a cycle late, in S3, by the core's
  // registered write_cancel. The S2 registers and the data gate therefore see no stash compare,
  // and the write data also loads for a write that is then cancelled, where nothing reads it.
  assign write_enable = engine_valid & engine_write & engine_slot_write;
  assign data_load = clear_active | write_enable;

  always_comb begin
    sweep_row = maintenance_row;
    if (maintenance_row.move_count != 4'd0) begin
      sweep_row.move_count = maintenance_row.move_count - 4'd1;
    end
    if (!maintenance_row.static_flag && maintenance_row.age != 2'd3) begin
      sweep_row.age = maintenance_row.age + 2'd1;
    end
    if (engine_expire) begin
      sweep_row = '0;
    end
  end

  always_comb begin
    write_data_next = '0;
    if (!clear_active) begin
      case (engine_source)
        WRITE_DATA: begin
          write_data_next = engine_data;
        end
        WRITE_REFRESH: begin
          write_data_next = maintenance_row;
          write_data_next.age = 2'd0;
        end
        WRITE_SWEEP: begin
          write_data_next = sweep_row;
        end
        default: begin
          write_data_next = '0;
        end
      endcase
    end
  end

  logic data_clock;

  lsg_icg u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= write_data_next;
  end

  // s3 bank control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      write_request <= '0;
      forward_request <= '0;
      s3_held <= 1'b0;
      s3_fill <= 1'b0;
      s3_engine_read <= 1'b0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        read_enable[g] <= clear_active
                        | (lookup_read & (lookup_group == g[0]))
                        | (engine_valid & (engine_group == g[0]) & ~engine_write);
        write_request[g] <= clear_active | (write_enable & (engine_group == g[0]));
      end
      forward_request <= {2{write_enable & ~clear_active}} & engine_held_hit;
      s3_held <= lookup_held;
      s3_fill <= lookup_fill;
      s3_engine_read <= engine_valid & ~engine_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (clear_active) begin
        bank_address[g] <= clear_row;
      end else if (engine_valid && engine_group == g[0]) begin
        bank_address[g] <= engine_row;
      end else begin
        bank_address[g] <= lookup_row;
      end
    end
    s3_group <= lookup_group;
    s3_held_slot <= lookup_held_slot;
    s3_fill_slot <= lookup_fill_slot;
    s3_engine_group <= engine_group;
  end

  // s3 cancel of an overtaken first write
  assign bank_enable = read_enable | (write_request & ~{2{write_cancel}});
  assign bank_write = write_request & ~{2{write_cancel}};
  assign forward = forward_request & ~{2{write_cancel}};

  // banks of group 0 and 1
  for (genvar g = 0; g < 2; g++) begin : g_bank
    lsg_sram_256x128 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (bank_enable[g]),
      .write_enable (bank_write[g]),
      .address      (bank_address[g]),
      .write_data   ({{(SRAM_WIDTH-ROW_WIDTH){1'b0}}, write_data}),
      .read_data    (read_data[g])
    );
  end

  // s4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_held <= 1'b0;
      s4_fill <= 1'b0;
      s4_engine_read <= 1'b0;
    end else begin
      s4_held <= s3_held;
      s4_fill <= s3_fill;
      s4_engine_read <= s3_engine_read;
    end
  end

  always_ff @(posedge clk) begin
    s4_group <= s3_group;
    s4_held_slot <= s3_held_slot;
    s4_fill_slot <= s3_fill_slot;
    s4_engine_group <= s3_engine_group;
  end

  // s5 group mux
  assign lookup_read_row = s4_group ? row_t'(read_data[1][ROW_WIDTH-1:0])
                                    : row_t'(read_data[0][ROW_WIDTH-1:0]);
  assign engine_read_row = s4_engine_group ? row_t'(read_data[1][ROW_WIDTH-1:0])
                                           : row_t'(read_data[0][ROW_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    lookup_row_s5 <= s4_held ? held_row[s4_held_slot] : lookup_read_row;
  end

  // held rows; an engine write in the same cycle is newer than the read data
  for (genvar h = 0; h < 2; h++) begin : g_held
    logic fill;
    logic held_clock;

    assign fill = s4_fill & (s4_fill_slot == h[0]);

    lsg_icg u_held_gate (
      .clk         (clk),
      .enable      (forward[h] | fill),
      .test_enable (scan_en),
      .gated_clk   (held_clock)
    );

    row_t stored;

    always_ff @(posedge held_clock) begin
      stored <= forward[h] ? write_data : lookup_read_row;
    end

    assign held_row[h] = stored;
  end

  // maintenance row and its index in the other way
  logic maintenance_clock;

  lsg_icg u_maintenance_gate (
    .clk         (clk),
    .enable      (s4_engine_read),
    .test_enable (scan_en),
    .gated_clk   (maintenance_clock)
  );

  // hash the key in the read cycle, which has time, so that the engine's victim index needs no
  // hash after the row has crossed the block
  always_ff @(posedge maintenance_clock) begin
    maintenance_row <= engine_read_row;
    maintenance_index <= hash_index(engine_read_row.key, WAY == 0);
  end

  // s5 descriptor copy
  logic [KEY_WIDTH-1:0]      lookup_key_s5;
  logic [MAC_WIDTH-1:0]      lookup_mac_s5;
  logic [FUNCTION_WIDTH-1:0] lookup_function_s5;

  // each tile keeps its own copy of the core's S5 fields, loaded from S4 in every cycle like the
  // core's register, so the two are always equal and the wire across the block gets a whole cycle
  always_ff @(posedge clk) begin
    lookup_key_s5 <= lookup_key;
    lookup_mac_s5 <= lookup_mac;
    lookup_function_s5 <= lookup_function;
  end

  // s6 lookup compare, registered by the core after the tile select
  assign hit = lookup_row_s5.valid & (lookup_row_s5.key == lookup_key_s5);
  assign hit_mac_match = hit & (lookup_row_s5.mac == lookup_mac_s5);
  assign hit_function_match = hit & (lookup_row_s5.function_number == lookup_function_s5);
  assign hit_static = hit & lookup_row_s5.static_flag;
  assign hit_aged = hit & (lookup_row_s5.age != 2'd0);
  assign hit_move_count = hit ? lookup_row_s5.move_count : '0;
  assign hit_function = hit ? lookup_row_s5.function_number : '0;

  // s6 engine summary
  always_ff @(posedge clk) begin
    summary_valid <= maintenance_row.valid;
    summary_static <= maintenance_row.static_flag;
    summary_key_match <= maintenance_row.key == engine_key;
    summary_age <= maintenance_row.age;
    summary_move_count <= maintenance_row.move_count;
    summary_function <= maintenance_row.function_number;
  end

endmodule
