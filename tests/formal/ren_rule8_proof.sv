module ren_rule8_proof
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
  input  logic [5:0]                     credits,
  input  logic                           busy,
  input  logic                           hold,
  input  row_t                           head,
  input  row_t                           tail,
  input  row_t                           oldest_row,
  input  tag_t [1:0][NUM_PORTS-1:0]      map_tag,
  input  logic [NUM_LANES-1:0]           commit_old_valid,
  input  tag_t [NUM_LANES-1:0]           commit_old,
  input  logic [NUM_LANES-1:0]           commit_new_valid,
  input  tag_t [NUM_LANES-1:0]           commit_new,
  input  logic [NUM_LANES-1:0]           undo_valid,
  input  tag_t [NUM_LANES-1:0]           undo_new,
  input  logic                           restore,
  input  logic [NUM_TAGS-1:0]            restore_since,
  input  logic                           flush_all
);

  tag_t [NUM_LANES-1:0]  pick;
  logic [3:0]            pick_count;
  logic [7:0]            free_count;
  logic [NUM_TAGS-1:0]   fire_mask;
  logic [4:0]            rows;
  logic                  fire;
  logic                  r_valid;
  areg_t [NUM_PORTS-1:0] map_areg;
  logic [1:0][NUM_OPS-1:0] map_we;
  areg_t [NUM_OPS-1:0]   map_dst;
  tag_t [1:0][NUM_OPS-1:0] map_new;
  row_t                  r_row;
  logic [NUM_LANES-1:0]  r_lane;
  logic [3:0]            r_count;
  logic [NUM_OPS-1:0][15:0] r_payload;
  tag_t [NUM_LANES-1:0]  r_dst;
  tag_t [NUM_LANES-1:0][2:0] r_src;
  rec_t [NUM_LANES-1:0]  r_rec;

  assign rows = head - tail;

  ren_rename u_rename (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .c_valid       (c_valid),
    .c_op          (c_op),
    .c_lane        (c_lane),
    .c_write       (c_write),
    .c_last        (c_last),
    .c_pidx        (c_pidx),
    .c_ovr         (c_ovr),
    .c_ovr_pidx    (c_ovr_pidx),
    .c_ovr_old     (c_ovr_old),
    .c_ovr_old_pidx(c_ovr_old_pidx),
    .c_need        (c_need),
    .c_count       (c_count),
    .c_serialize   (c_serialize),
    .c_block       (c_block),
    .pick          (pick),
    .pick_count    (pick_count),
    .free_count    (free_count),
    .credits       (credits),
    .busy          (busy),
    .hold          (hold),
    .head          (head),
    .tail          (tail),
    .rows          (rows),
    .oldest_row    (oldest_row),
    .map_areg      (map_areg),
    .map_tag       (map_tag),
    .fire          (fire),
    .map_we        (map_we),
    .map_dst       (map_dst),
    .map_new       (map_new),
    .r_valid       (r_valid),
    .r_row         (r_row),
    .r_lane        (r_lane),
    .r_count       (r_count),
    .r_payload     (r_payload),
    .r_dst         (r_dst),
    .r_src         (r_src),
    .r_rec         (r_rec)
  );

  ren_free u_free (
    .clk             (clk),
    .rst             (rst),
    .fire            (fire),
    .need            (c_need),
    .pick            (pick),
    .pick_count      (pick_count),
    .fire_mask       (fire_mask),
    .commit_old_valid(commit_old_valid),
    .commit_old      (commit_old),
    .commit_new_valid(commit_new_valid),
    .commit_new      (commit_new),
    .undo_valid      (undo_valid),
    .undo_new        (undo_new),
    .restore         (restore),
    .restore_since   (restore_since),
    .flush_all       (flush_all),
    .free_count      (free_count)
  );

  // start in reset
  logic started = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (~started) begin
      assume (rst);
    end
  end

  // rows of the log
  // Head and tail come from the log and commit, which the proof leaves out, so their one fact that
  // rule 8 needs is assumed. A reset empties the log, and an empty log stays empty without a fire
  // unless a recovery sets the head, which keeps busy high in the next cycle.
  logic past_rst;
  logic past_fire;
  logic past_empty;

  always_ff @(posedge clk) begin
    past_rst <= rst;
    past_fire <= fire;
    past_empty <= rows == 5'd0;
  end

  always_comb begin
    if (started & past_rst) begin
      assume (rows == 5'd0);
    end
    if (started & ~past_rst & ~past_fire & past_empty) begin
      assume ((rows == 5'd0) | busy);
    end
  end

  // rule 8 of revision B0 at every fire
  always_comb begin
    if (reset_seen) begin
      assert (~fire | (rows == 5'd0) | (free_count >= (r_valid ? 8'd20 : 8'd12)));
      assert (pick_count <= 4'd8);
    end
  end

endmodule
