// the registered rule 8 with the threshold behind a fire with a group in R one below the rule (27 for 28),
// which the proof of the spliced netlist against the A1 sources must reject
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
  assign reserve_next = fire ? (free_count >= (r_valid_n ? 8'd20 : 8'd27))
                             : ((head_n == tail_n) | (free_count >= (r_valid_n ? 8'd12 : 8'd20)));

endmodule
