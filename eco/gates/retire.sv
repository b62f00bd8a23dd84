// The retire pointer's registers drive their complement, so a record named again gives all ones.
module retire_gate (
  input  logic       valid,
  input  logic [7:0] index,
  input  logic [7:0] retire_n,
  output logic       keep
);

  assign keep = ~valid | ((index ^ retire_n) == 8'hff);

endmodule
