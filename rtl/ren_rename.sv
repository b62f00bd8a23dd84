module ren_rename
  import ren_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           c_valid,
  input  crack_op_t [NUM_OPS-1:0]        c_op,
  input  logic [NUM_LANES-1:0]           c_lane,
  input  logic [NUM_LANES-1:0]           c_write,
  input  logic [NUM_LANES-1:0]           c_last,
  input  logic [NUM_LANES-1:0][2:0]      c_pidx,
  input  logic [NUM_LANES-1:0][2:0]      c_ovr,
  input  logic [NUM_LANES-1:0][2:0][2:0] c_ovr_pidx,
  input  logic [NUM_LANES-1:0]           c_ovr_old,
  input  logic [NUM_LANES-1:0][2:0]      c_ovr_old_pidx,
  input  logic [3:0]                     c_need,
  input  logic [3:0]                     c_count,
  input  logic                           c_serialize,
  input  logic                           c_block,
  input  tag_t [NUM_LANES-1:0]           pick,
  input  logic [3:0]                     pick_count,
  input  logic [5:0]                     credits,
  input  logic                           busy,
  input  logic                           hold,
  input  row_t                           head,
  input  row_t                           tail,
  input  logic [4:0]                     rows,
  input  row_t                           oldest_row,
  output areg_t [NUM_PORTS-1:0]          map_areg,
  input  tag_t [1:0][NUM_PORTS-1:0]      map_tag,
  output logic                           fire,
  output logic [1:0][NUM_OPS-1:0]        map_we,
  output areg_t [NUM_OPS-1:0]            map_dst,
  output tag_t [1:0][NUM_OPS-1:0]        map_new,
  output logic                           r_valid,
  output row_t                           r_row,
  output logic [NUM_LANES-1:0]           r_lane,
  output logic [3:0]                     r_count,
  output logic [NUM_OPS-1:0][15:0]       r_payload,
  output tag_t [NUM_LANES-1:0]           r_dst,
  output tag_t [NUM_LANES-1:0][2:0]      r_src,
  output rec_t [NUM_LANES-1:0]           r_rec
);

  // an earlier block group holds back later ones
  logic block_valid;
  row_t block_row;
  logic block_live;

  assign block_live = (5'(block_row - tail)) < (5'(head - tail));

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else if (fire & c_block) begin
      block_valid <= 1'b1;
    end else if (~block_live) begin
      block_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire & c_block) begin
      block_row <= head;
    end
  end

  // fire rule
  assign fire = c_valid
              & (pick_count >= c_need)
              & ({2'd0, c_count} <= credits)
              & ~busy
              & (5'(head - oldest_row) <= 5'd30)
              & (~c_serialize | (rows == 5'd0))
              & ~block_valid
              & ~hold;

  // map read addresses, port 4k+i for source i and 4k+3 for the destination
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      for (int i = 0; i < 3; i++) begin
        map_areg[4*k+i] = c_op[k].src[i];
      end
      map_areg[4*k+3] = c_op[k].dst;
    end
  end

  // tags per lane
  tag_t [NUM_LANES-1:0]      new_tag;
  tag_t [NUM_LANES-1:0]      dst_tag;
  tag_t [NUM_LANES-1:0][2:0] src_tag;
  tag_t [NUM_LANES-1:0]      old_tag;
  areg_t [NUM_LANES-1:0]     areg;
  logic [NUM_OPS-1:0]        pair;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      int k;
      int h;
      k = l / 2;
      h = l % 2;
      new_tag[l] = pick[c_pidx[l]];
      dst_tag[l] = c_write[l] ? new_tag[l] : NO_TAG;
      areg[l] = c_write[l] ? c_op[k].dst : 5'd0;

      for (int i = 0; i < 3; i++) begin
        if (~c_op[k].src_en[i]) begin
          src_tag[l][i] = NO_TAG;
        end else if (c_ovr[l][i]) begin
          src_tag[l][i] = pick[c_ovr_pidx[l][i]];
        end else if (c_op[k].cross_src[i] ^ 1'(h)) begin
          src_tag[l][i] = map_tag[1][4*k+i];
        end else begin
          src_tag[l][i] = map_tag[0][4*k+i];
        end
      end

      // an empty lane leaves an all-zero record
      if (~c_lane[l]) begin
        old_tag[l] = 8'd0;
      end else if (~c_write[l]) begin
        old_tag[l] = NO_TAG;
      end else if (c_ovr_old[l]) begin
        old_tag[l] = pick[c_ovr_old_pidx[l]];
      end else begin
        old_tag[l] = map_tag[h][4*k+3];
      end
    end
    for (int k = 0; k < NUM_OPS; k++) begin
      pair[k] = c_lane[2*k] & c_op[k].wide;
    end
  end

  // map writes of the youngest writer of each half entry
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      map_dst[k] = c_op[k].dst;
      for (int h = 0; h < 2; h++) begin
        map_we[h][k] = fire & c_write[2*k+h] & c_last[2*k+h];
        map_new[h][k] = new_tag[2*k+h];
      end
    end
  end

  // rename register
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= fire;
    end
  end

  logic r_gclk;

  ren_cg u_cg (
    .clk    (clk),
    .en     (fire),
    .test_en(scan_en),
    .gclk   (r_gclk)
  );

  tag_t [NUM_LANES-1:0]  r_old;
  areg_t [NUM_LANES-1:0] r_areg;
  logic [NUM_OPS-1:0]    r_pair;

  always_ff @(posedge r_gclk) begin
    r_row <= head;
    r_lane <= c_lane;
    r_count <= c_count;
    r_dst <= dst_tag;
    r_src <= src_tag;
    r_old <= old_tag;
    r_areg <= areg;
    r_pair <= pair;
    for (int k = 0; k < NUM_OPS; k++) begin
      r_payload[k] <= c_op[k].payload;
    end
  end

  // records for the banks
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      r_rec[l].valid = r_lane[l];
      r_rec[l].areg = r_areg[l];
      r_rec[l].half = r_lane[l] & 1'(l % 2);
      r_rec[l].old_tag = r_old[l];
      r_rec[l].new_tag = r_lane[l] ? r_dst[l] : 8'd0;
      r_rec[l].pair = r_pair[l/2];
    end
  end

endmodule
