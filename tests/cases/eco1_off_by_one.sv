// the reserve gate with the threshold of an idle edge one below the rule, which the proof must reject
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
  assign reserve_ok = (head_n == tail_n) | (free_count >= (r_valid_n ? 8'd11 : 8'd20));
  assign held_reserve = held | ~reserve_ok;

endmodule
