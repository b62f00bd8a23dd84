// trial: zero marks registered in the crack stage, pick positions counted over the lanes that take a tag,
// and the zero tag forced into each lane's new tag and each override that reads a zero-idiom writer
// The crack part reads the op fields at the crack register inputs and replaces the inputs of the position
// registers, with one new flop per override; the rename part sits in front of the rename register.
module forcing_gate (
  input  logic [3:0][4:0]       dst,
  input  logic [3:0][2:0][4:0]  src,
  input  logic [3:0][2:0]       cross_src,
  input  logic [7:0]            write,
  input  logic [3:0]            zero_payload,
  output logic [3:0]            need,
  output logic [7:1][2:0]       pidx,
  output logic [7:2][2:0][2:0]  ovr_pidx,
  output logic [7:2][2:0]       ovr_zero,
  output logic [7:2][2:0]       ovr_old_pidx,
  output logic [7:2]            ovr_old_zero,
  input  logic [3:0]            zero_n,
  input  logic [7:2][2:0]       ovr_zero_q,
  input  logic [7:2]            ovr_old_zero_q,
  input  logic [7:0][7:0]       new_tag,
  input  logic [7:2][2:0][7:0]  src_tag,
  input  logic [7:2][7:0]       old_tag,
  output logic [7:0][7:0]       new_tag_zero,
  output logic [7:2][2:0][7:0]  src_tag_zero,
  output logic [7:2][7:0]       old_tag_zero
);

  localparam logic [7:0] ZERO_TAG = 8'd191;

  // positions over the lanes that take a tag
  logic [7:0] taking;
  logic [7:0][2:0] position;

  always_comb begin
    logic [3:0] count;
    count = 4'd0;
    for (int l = 0; l < 8; l++) begin
      taking[l] = write[l] & ~zero_payload[l/2];
      position[l] = count[2:0];
      count = count + {3'd0, taking[l]};
    end
    need = count;
    for (int l = 1; l < 8; l++) begin
      pidx[l] = position[l];
    end
  end

  // youngest older writer of each source and destination half, and whether it is a zero idiom
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 3; i++) begin
          ovr_pidx[2*k+h][i] = 3'd0;
          ovr_zero[2*k+h][i] = 1'b0;
          for (int j = 0; j < k; j++) begin
            if (write[2*j + (h ^ int'(cross_src[k][i]))] & (dst[j] == src[k][i])) begin
              ovr_pidx[2*k+h][i] = position[2*j + (h ^ int'(cross_src[k][i]))];
              ovr_zero[2*k+h][i] = zero_payload[j];
            end
          end
        end
        ovr_old_pidx[2*k+h] = 3'd0;
        ovr_old_zero[2*k+h] = 1'b0;
        for (int j = 0; j < k; j++) begin
          if (write[2*j+h] & (dst[j] == dst[k])) begin
            ovr_old_pidx[2*k+h] = position[2*j+h];
            ovr_old_zero[2*k+h] = zero_payload[j];
          end
        end
      end
    end
  end

  // the zero tag in front of the rename register, the map and the checkpoints
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      new_tag_zero[l] = ~zero_n[l/2] ? ZERO_TAG : new_tag[l];
    end
    for (int l = 2; l < 8; l++) begin
      for (int i = 0; i < 3; i++) begin
        src_tag_zero[l][i] = ovr_zero_q[l][i] ? ZERO_TAG : src_tag[l][i];
      end
      old_tag_zero[l] = ovr_old_zero_q[l] ? ZERO_TAG : old_tag[l];
    end
  end

endmodule
