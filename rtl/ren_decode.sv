module ren_decode
  import ren_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [NUM_OPS-1:0]        dec_valid,
  input  logic [NUM_OPS*OP_BITS-1:0] dec_op,
  output logic                      dec_ready,
  input  logic                      fire,
  input  logic                      cut,
  output logic                      c_valid,
  output crack_op_t [NUM_OPS-1:0]   c_op,
  output logic [NUM_LANES-1:0]      c_lane,
  output logic [NUM_LANES-1:0]      c_write,
  output logic [NUM_LANES-1:0]      c_last,
  output logic [NUM_LANES-1:0][2:0] c_pidx,
  output logic [NUM_LANES-1:0][2:0] c_ovr,
  output logic [NUM_LANES-1:0][2:0][2:0] c_ovr_pidx,
  output logic [NUM_LANES-1:0]      c_ovr_old,
  output logic [NUM_LANES-1:0][2:0] c_ovr_old_pidx,
  output logic [3:0]                c_need,
  output logic [3:0]                c_count,
  output logic                      c_ckpt,
  output logic                      c_serialize,
  output logic                      c_block
);

  localparam int DEPTH = 2;

  // stage D: two-group skid buffer

  logic [DEPTH-1:0][NUM_OPS-1:0]         skid_valid;
  logic [DEPTH-1:0][NUM_OPS*OP_BITS-1:0] skid_op;
  logic [1:0]                            skid_count;
  logic                                  rd_ptr;
  logic                                  wr_ptr;
  logic                                  accept;
  logic                                  pop;
  logic [1:0]                            count_next;

  assign accept = (|dec_valid) & dec_ready & ~cut;
  assign pop = (skid_count != 2'd0) & (~c_valid | fire) & ~cut;

  always_comb begin
    count_next = skid_count;
    if (cut) begin
      count_next = 2'd0;
    end else if (accept & ~pop) begin
      count_next = skid_count + 2'd1;
    end else if (pop & ~accept) begin
      count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cut) begin
      skid_count <= 2'd0;
      rd_ptr <= 1'b0;
      wr_ptr <= 1'b0;
    end else begin
      skid_count <= count_next;
      if (accept) begin
        wr_ptr <= ~wr_ptr;
      end
      if (pop) begin
        rd_ptr <= ~rd_ptr;
      end
    end
  end

  // the second entry takes the group sent in the cycle where dec_ready falls
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= (count_next <= 2'd1);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_skid
    logic load;
    logic gclk;

    assign load = accept & (wr_ptr == 1'(e));

    ren_cg u_cg (
      .clk    (clk),
      .en     (load),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    logic [NUM_OPS-1:0]         held_valid;
    logic [NUM_OPS*OP_BITS-1:0] held_op;

    always_ff @(posedge gclk) begin
      held_valid <= dec_valid;
      held_op <= dec_op;
    end

    assign skid_valid[e] = held_valid;
    assign skid_op[e] = held_op;
  end

  // stage C: crack the head group into lanes

  logic [NUM_OPS-1:0] head_valid;
  op_t [NUM_OPS-1:0]  head_op;

  assign head_valid = skid_valid[rd_ptr];
  assign head_op = skid_op[rd_ptr];

  logic [NUM_LANES-1:0]           lane;
  logic [NUM_LANES-1:0]           write;
  logic [NUM_LANES-3:0]           last;
  logic [NUM_LANES-1:0][2:0]      pidx;
  logic [NUM_LANES-1:2][2:0]      ovr;
  logic [NUM_LANES-1:2][2:0][2:0] ovr_pidx;
  logic [NUM_LANES-1:2]           ovr_old;
  logic [NUM_LANES-1:2][2:0]      ovr_old_pidx;
  logic [3:0]                     need;
  logic [3:0]                     count;
  crack_op_t [NUM_OPS-1:0]        fields;

  // lanes
  always_comb begin
    for (int k = 0; k < NUM_OPS; k++) begin
      lane[2*k] = head_valid[k] & (head_op[k].wide | ~head_op[k].hi);
      lane[2*k+1] = head_valid[k] & (head_op[k].wide | head_op[k].hi);
      write[2*k] = lane[2*k] & head_op[k].dst_en;
      write[2*k+1] = lane[2*k+1] & head_op[k].dst_en;
      fields[k].payload = head_op[k].payload;
      fields[k].wide = head_op[k].wide;
      fields[k].cross_src = head_op[k].cross_src;
      fields[k].src_en = head_op[k].src_en;
      fields[k].dst_en = head_op[k].dst_en;
      fields[k].src = head_op[k].src;
      fields[k].dst = head_op[k].dst;
    end
  end

  // tag need and pick positions
  always_comb begin
    need = 4'd0;
    count = 4'd0;
    for (int l = 0; l < NUM_LANES; l++) begin
      pidx[l] = need[2:0];
      need = need + {3'd0, write[l]};
      count = count + {3'd0, lane[l]};
    end
  end

  // intra-group compares
  always_comb begin
    for (int k = 1; k < NUM_OPS; k++) begin
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 3; i++) begin
          ovr[2*k+h][i] = 1'b0;
          ovr_pidx[2*k+h][i] = 3'd0;
          for (int j = 0; j < k; j++) begin
            if (write[2*j + (h ^ int'(head_op[k].cross_src[i]))] &
                (head_op[j].dst == head_op[k].src[i])) begin
              ovr[2*k+h][i] = 1'b1;
              ovr_pidx[2*k+h][i] = pidx[2*j + (h ^ int'(head_op[k].cross_src[i]))];
            end
          end
        end
        ovr_old[2*k+h] = 1'b0;
        ovr_old_pidx[2*k+h] = 3'd0;
        for (int j = 0; j < k; j++) begin
          if (write[2*j+h] & (head_op[j].dst == head_op[k].dst)) begin
            ovr_old[2*k+h] = 1'b1;
            ovr_old_pidx[2*k+h] = pidx[2*j+h];
          end
        end
      end
    end
    for (int k = 0; k < NUM_OPS - 1; k++) begin
      for (int h = 0; h < 2; h++) begin
        last[2*k+h] = 1'b1;
        for (int j = k + 1; j < NUM_OPS; j++) begin
          if (write[2*j+h] & (head_op[j].dst == head_op[k].dst)) begin
            last[2*k+h] = 1'b0;
          end
        end
      end
    end
  end

  // crack register
  always_ff @(posedge clk) begin
    if (rst | cut) begin
      c_valid <= 1'b0;
    end else if (pop) begin
      c_valid <= 1'b1;
    end else if (fire) begin
      c_valid <= 1'b0;
    end
  end

  logic c_gclk;

  ren_cg u_crack_cg (
    .clk    (clk),
    .en     (pop),
    .test_en(scan_en),
    .gclk   (c_gclk)
  );

  always_ff @(posedge c_gclk) begin
    c_op <= fields;
    c_lane <= lane;
    c_write <= write;
    c_need <= need;
    c_count <= count;
    c_ckpt <= |(head_valid & {head_op[3].ckpt, head_op[2].ckpt, head_op[1].ckpt, head_op[0].ckpt});
    c_serialize <= |(head_valid & {head_op[3].serialize, head_op[2].serialize,
                                   head_op[1].serialize, head_op[0].serialize});
    c_block <= |(head_valid & {head_op[3].block, head_op[2].block, head_op[1].block, head_op[0].block});
  end

  // Only the bits that can change are kept: lane l picks at most position l, op k overrides from lanes
  // below 2k, op 0 has nothing to override and op 3 is always the last writer.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_crack
    localparam int K = l / 2;
    localparam int PIDX_BITS = (l < 2) ? 1 : (l < 4) ? 2 : 3;
    localparam int OVR_BITS = (K < 2) ? 1 : (K < 3) ? 2 : 3;

    if (l == 0) begin : g_first
      assign c_pidx[l] = 3'd0;
    end else begin : g_pidx
      logic [PIDX_BITS-1:0] held;

      always_ff @(posedge c_gclk) begin
        held <= pidx[l][PIDX_BITS-1:0];
      end

      assign c_pidx[l] = 3'(held);
    end

    if (K == 0) begin : g_no_ovr
      assign c_ovr[l] = '0;
      assign c_ovr_pidx[l] = '0;
      assign c_ovr_old[l] = 1'b0;
      assign c_ovr_old_pidx[l] = 3'd0;
    end else begin : g_ovr
      logic [2:0]                held_ovr;
      logic [2:0][OVR_BITS-1:0]  held_pidx;
      logic                      held_old;
      logic [OVR_BITS-1:0]       held_old_pidx;

      always_ff @(posedge c_gclk) begin
        held_ovr <= ovr[l];
        for (int i = 0; i < 3; i++) begin
          held_pidx[i] <= ovr_pidx[l][i][OVR_BITS-1:0];
        end
        held_old <= ovr_old[l];
        held_old_pidx <= ovr_old_pidx[l][OVR_BITS-1:0];
      end

      assign c_ovr[l] = held_ovr;
      for (genvar i = 0; i < 3; i++) begin : g_src
        assign c_ovr_pidx[l][i] = 3'(held_pidx[i]);
      end
      assign c_ovr_old[l] = held_old;
      assign c_ovr_old_pidx[l] = 3'(held_old_pidx);
    end

    if (K == NUM_OPS - 1) begin : g_youngest
      assign c_last[l] = 1'b1;
    end else begin : g_last
      logic held;

      always_ff @(posedge c_gclk) begin
        held <= last[l];
      end

      assign c_last[l] = held;
    end
  end

endmodule
