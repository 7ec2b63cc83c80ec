// Pseudo-channel hash. Driving line with {L[32:2], pc} gives back L[1:0].
module wdd_hash
  import wdd_pkg::*;
(
  input  logic [LINE_W-1:0] line,
  input  logic [LINE_W-3:0] select0,
  input  logic [LINE_W-3:0] select1,
  output logic [1:0]        pc
);

  assign pc = line[1:0] ^ hash_fold(line[LINE_W-1:2], select0, select1);

endmodule
