// fire rule 8 at the fire entry of the speed grade's base, read from the register outputs of its layout
// Each register drives its complement, so the register ports are inverted. The entry gate ANDs the
// output with the complement of the hold bit, in place of the tie that holds it high in the base.
module reserve_entry (
  input  logic [7:0] free_count_n,
  input  logic       r_valid_n,
  input  logic [4:0] head_n,
  input  logic [4:0] tail_n,
  output logic       reserve_ok
);

  logic [7:0] free_count;

  assign free_count = ~free_count_n;
  assign reserve_ok = (head_n == tail_n) | (free_count >= (r_valid_n ? 8'd12 : 8'd20));

endmodule
