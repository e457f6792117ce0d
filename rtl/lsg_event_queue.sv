module lsg_event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        push_accepted,
  input  logic        pop_request,
  output logic        pop_done,
  output logic [63:0] pop_data,
  output logic [8:0]  level
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        full;
  logic        empty;
  logic        push;
  logic        pop_pending;
  logic        pop_wanted;
  logic        read_issue;
  logic        empty_issue;
  logic        read_valid;
  logic        chip_enable;
  logic [7:0]  address;
  logic [63:0] read_data;

  // port arbitration
  assign full = level[8];
  assign empty = (level == 9'd0);
  assign pop_wanted = pop_pending | pop_request;
  assign read_issue = pop_wanted & !push & !empty;
  assign empty_issue = pop_wanted & !push & empty;

  // An event is written in the cycle after S7 from the push register, which keeps the verdict
  // logic off the macro pins. S7 is told whether the queue will have room in that cycle, which
  // follows from this cycle's write or read.
  logic        push_held;
  logic [63:0] push_held_data;

  assign push_accepted = push_held ? (level < 9'd255) : (!full | read_issue);
  assign push = push_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_held <= 1'b0;
    end else begin
      push_held <= push_valid & push_accepted;
    end
  end

  always_ff @(posedge clk) begin
    push_held_data <= push_data;
  end

  assign chip_enable = push | read_issue;
  assign address = push ? write_pointer : read_pointer;

  lsg_sram_256x64 u_memory (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (push),
    .address      (address),
    .write_data   (push_held_data),
    .read_data    (read_data)
  );

  // pointers and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
        level <= level + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
        level <= level - 9'd1;
      end
    end
  end

  // pop completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pending <= 1'b0;
      pop_done <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      pop_pending <= pop_wanted & !read_issue & !empty_issue;
      pop_done <= read_issue | empty_issue;
      read_valid <= read_issue;
    end
  end

  // the macro output is unknown after a cycle without a read, so an empty pop returns zero
  assign pop_data = read_valid ? read_data : 64'd0;

endmodule
