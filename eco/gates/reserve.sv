// fire rule 8 in front of the fire decision, read from the register outputs of the frozen netlist
// Each register drives its complement, so the register ports are inverted. The decision joins the
// term of the fire decision that the hold bit enters by an OR: that term is the hold bit ORed with
// other conditions, and it feeds nothing but the fire decision.
module reserve_gate (
  input  logic [7:0] free_count_n,
  input  logic       r_valid_n,
  input  logic [4:0] head_n,
  input  logic [4:0] tail_n,
  input  logic       held,
  output logic       held_reserve
);

  logic [7:0] free_count;
  logic       reserve_ok;

  assign free_count = ~free_count_n;
  assign reserve_ok = (head_n == tail_n) | (free_count >= (r_valid_n ? 8'd12 : 8'd20));
  assign held_reserve = held | ~reserve_ok;

endmodule
