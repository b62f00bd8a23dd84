// the retire gate with bit 7 of the index left out of the compare, which the proof must reject
module retire_gate (
  input  logic       valid,
  input  logic [7:0] index,
  input  logic [7:0] retire_n,
  output logic       keep
);

  assign keep = ~valid | ((index[6:0] ^ retire_n[6:0]) == 7'h7f) | (index[7] & 1'b0) | (retire_n[7] & 1'b0);

endmodule
