// registered fire rule 8 at the fire entry of the speed grade's base, read from the register outputs
// and from the next state of the R valid bit of its layout (the fire decision, which counts no fire in reset)
module reserve_registered (
  input  logic [7:0] free_count_n,
  input  logic       r_valid_n,
  input  logic [4:0] head_n,
  input  logic [4:0] tail_n,
  input  logic       fire,
  output logic       reserve_next
);

  logic [7:0] free_count;

  assign free_count = ~free_count_n;
  assign reserve_next = fire ? (free_count >= (r_valid_n ? 8'd20 : 8'd28))
                             : ((head_n == tail_n) | (free_count >= (r_valid_n ? 8'd12 : 8'd20)));

endmodule
