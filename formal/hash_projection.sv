module lsg_hash
  import lsg_pkg::*;
(
  input  logic [KEY_WIDTH-1:0]   key,
  output logic [INDEX_WIDTH-1:0] index0,
  output logic [INDEX_WIDTH-1:0] index1
);

  assign index0 = key[8:0];
  assign index1 = key[17:9];

endmodule
