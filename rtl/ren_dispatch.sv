module ren_dispatch
  import ren_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         r_valid,
  input  logic [NUM_LANES-1:0]         r_lane,
  input  logic [3:0]                   r_count,
  input  row_t                         r_row,
  input  logic [NUM_OPS-1:0][15:0]     r_payload,
  input  tag_t [NUM_LANES-1:0]         r_dst,
  input  tag_t [NUM_LANES-1:0][2:0]    r_src,
  input  logic                         kill,
  input  logic                         fire,
  input  logic [3:0]                   fire_count,
  input  logic [3:0]                   dsp_credit,
  output logic [NUM_LANES-1:0]         dsp_valid,
  output logic [NUM_LANES*UOP_BITS-1:0] dsp_uop,
  output logic [5:0]                   credits
);

  // micro-op register
  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_valid <= '0;
    end else begin
      dsp_valid <= (r_valid & ~kill) ? r_lane : '0;
    end
  end

  logic gclk;

  ren_cg u_cg (
    .clk    (clk),
    .en     (r_valid),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  row_t                      row;
  logic [NUM_OPS-1:0][15:0]  payload;
  tag_t [NUM_LANES-1:0]      dst;
  tag_t [NUM_LANES-1:0][2:0] src;

  always_ff @(posedge gclk) begin
    row <= r_row;
    payload <= r_payload;
    dst <= r_dst;
    src <= r_src;
  end

  // the lane number is the low part of the record index
  uop_t [NUM_LANES-1:0] uop;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      uop[l].payload = payload[l/2];
      uop[l].record = {row, 3'(l)};
      uop[l].src_tag = src[l];
      uop[l].dst_tag = dst[l];
    end
  end

  assign dsp_uop = uop;

  // credits of killed micro-ops come back one cycle later
  logic [3:0] killed;

  always_ff @(posedge clk) begin
    if (rst) begin
      killed <= 4'd0;
    end else begin
      killed <= (r_valid & kill) ? r_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 6'(CREDITS);
    end else begin
      credits <= credits - (fire ? {2'd0, fire_count} : 6'd0) + {2'd0, dsp_credit} + {2'd0, killed};
    end
  end

endmodule
