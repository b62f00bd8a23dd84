// the zero idiom at the crack register inputs, the pick register as renaming reads it, and the free list
// Ports named _n are complement register outputs, and pick is the pick register in its own polarity.
module zero_gate (
  input  logic [7:0]       write,
  input  logic [7:0]       lane,
  input  logic [3:0]       zero_payload,
  input  logic [3:0]       c_need_n,
  input  logic [7:0][7:0]  pick,
  output logic [3:0]       need,
  output logic [7:0][7:0]  pick_view,
  output logic             free_top_next
);

  localparam logic [7:0] ZERO_TAG = 8'd191;

  // only the last op of a group is a zero idiom, and its lanes take no tag
  logic [3:0] zero;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      zero[k] = zero_payload[k];
      for (int l = 2 * k + 2; l < 8; l++) begin
        zero[k] = zero[k] & ~lane[l];
      end
    end
    need = 4'd0;
    for (int l = 0; l < 8; l++) begin
      need = need + {3'd0, write[l] & ~zero[l/2]};
    end
  end

  // pick positions from the need on read as the zero tag
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pick_view[p] = (4'(p) >= ~c_need_n) ? ZERO_TAG : pick[p];
    end
  end

  // tag 191 never enters the free vector
  assign free_top_next = 1'b0;

endmodule
