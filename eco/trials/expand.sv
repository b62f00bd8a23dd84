// trial: the pick register expanded in front of renaming, so that every zero-idiom lane keeps its pick
// position and reads the zero tag there, and the other lanes read the pick register in order
module expand_gate (
  input  logic [7:0]       write,
  input  logic [3:0]       zero_payload,
  input  logic [7:0]       c_write_n,
  input  logic [3:0]       zero_n,
  input  logic [7:0][7:0]  pick,
  output logic [3:0]       need,
  output logic [7:0][7:0]  pick_view,
  output logic             free_top_next
);

  localparam logic [7:0] ZERO_TAG = 8'd191;

  // tag need over the lanes that take a tag
  always_comb begin
    need = 4'd0;
    for (int l = 0; l < 8; l++) begin
      need = need + {3'd0, write[l] & ~zero_payload[l/2]};
    end
  end

  // positions of zero-idiom lanes, and the pick entry that every other position reads
  logic [7:0]      zero_pos;
  logic [7:0][2:0] source;

  always_comb begin
    logic [3:0] position;
    logic [3:0] taken;
    zero_pos = '0;
    position = 4'd0;
    taken = 4'd0;
    for (int l = 0; l < 8; l++) begin
      if (~c_write_n[l]) begin
        zero_pos[position[2:0]] = ~zero_n[l/2];
        position = position + 4'd1;
      end
    end
    for (int p = 0; p < 8; p++) begin
      source[p] = taken[2:0];
      taken = taken + {3'd0, ~zero_pos[p]};
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pick_view[p] = zero_pos[p] ? ZERO_TAG : pick[source[p]];
    end
  end

  assign free_top_next = 1'b0;

endmodule
