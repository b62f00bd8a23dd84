module ren
  import ren_pkg::*;
#(
  parameter int NUM_CKPT = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [3:0]   dec_valid,
  input  logic [191:0] dec_op,
  output logic         dec_ready,
  output logic [7:0]   dsp_valid,
  output logic [447:0] dsp_uop,
  input  logic [3:0]   dsp_credit,
  input  logic         rob_ret_valid,
  input  logic [7:0]   rob_ret_idx,
  input  logic         rob_flush_valid,
  input  logic [7:0]   rob_flush_idx,
  input  logic         rob_flush_all,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int SEL_BITS = $clog2(NUM_CKPT);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_sync_n;
  logic hrst_sync_n;
  logic rst;

  ren_sync #(.WIDTH(1)) u_rst_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_sync_n)
  );

  ren_sync #(.WIDTH(1)) u_hrst_sync (
    .clk(hclk),
    .d  (hresetn),
    .q  (hrst_sync_n)
  );

  assign rst = ~rst_sync_n;

  // stages D and C
  logic                           fire;
  logic                           cut;
  logic                           c_valid;
  crack_op_t [NUM_OPS-1:0]        c_op;
  logic [NUM_LANES-1:0]           c_lane;
  logic [NUM_LANES-1:0]           c_write;
  logic [NUM_LANES-1:0]           c_last;
  logic [NUM_LANES-1:0][2:0]      c_pidx;
  logic [NUM_LANES-1:0][2:0]      c_ovr;
  logic [NUM_LANES-1:0][2:0][2:0] c_ovr_pidx;
  logic [NUM_LANES-1:0]           c_ovr_old;
  logic [NUM_LANES-1:0][2:0]      c_ovr_old_pidx;
  logic [3:0]                     c_need;
  logic [3:0]                     c_count;
  logic                           c_ckpt;
  logic                           c_serialize;
  logic                           c_block;

  ren_decode u_decode (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_op        (dec_op),
    .dec_ready     (dec_ready),
    .fire          (fire),
    .cut           (cut),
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
    .c_ckpt        (c_ckpt),
    .c_serialize   (c_serialize),
    .c_block       (c_block)
  );

  // stage R
  tag_t [NUM_LANES-1:0]          pick;
  logic [3:0]                    pick_count;
  logic [5:0]                    credits;
  logic                          busy;
  logic                          hold;
  row_t                          head;
  row_t                          tail;
  row_t                          oldest_row;
  logic [4:0]                    rows;
  areg_t [NUM_PORTS-1:0]         map_areg;
  tag_t [1:0][NUM_PORTS-1:0]     map_tag;
  logic [1:0][NUM_OPS-1:0]       map_we;
  areg_t [NUM_OPS-1:0]           map_dst;
  tag_t [1:0][NUM_OPS-1:0]       map_new;
  logic                          r_valid;
  row_t                          r_row;
  logic [NUM_LANES-1:0]          r_lane;
  logic [3:0]                    r_count;
  logic [NUM_OPS-1:0][15:0]      r_payload;
  tag_t [NUM_LANES-1:0]          r_dst;
  tag_t [NUM_LANES-1:0][2:0]     r_src;
  rec_t [NUM_LANES-1:0]          r_rec;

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

  // speculative map, one instance per half
  logic                      restore;
  logic                      flush_all;
  logic [NUM_LANES-1:0]      undo;
  rec_t [NUM_LANES-1:0]      rd_rec;
  tag_t [1:0][NUM_REGS-1:0]  restore_tag;
  tag_t [1:0][NUM_REGS-1:0]  ret_map;
  tag_t [1:0][NUM_REGS-1:0]  spec_map;
  tag_t [1:0][NUM_REGS-1:0]  map_next;

  for (genvar h = 0; h < 2; h++) begin : g_map
    ren_map #(.HALF(h)) u_map (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .rd_areg    (map_areg),
      .rd_tag     (map_tag[h]),
      .fire_we    (map_we[h]),
      .fire_areg  (map_dst),
      .fire_tag   (map_new[h]),
      .undo_we    (undo),
      .undo_rec   (rd_rec),
      .restore    (restore),
      .restore_tag(restore_tag[h]),
      .load       (flush_all),
      .load_tag   (ret_map[h]),
      .entry      (spec_map[h]),
      .entry_next (map_next[h])
    );
  end

  // free list and pick register
  logic [NUM_TAGS-1:0]  fire_mask;
  logic [NUM_LANES-1:0] old_valid;
  tag_t [NUM_LANES-1:0] old_tag;
  logic [NUM_LANES-1:0] new_valid;
  tag_t [NUM_LANES-1:0] new_tag;
  tag_t [NUM_LANES-1:0] undo_tag;
  logic [NUM_TAGS-1:0]  restore_since;
  logic [7:0]           free_count;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      undo_tag[l] = rd_rec[l].new_tag;
    end
  end

  ren_free u_free (
    .clk             (clk),
    .rst             (rst),
    .fire            (fire),
    .need            (c_need),
    .pick            (pick),
    .pick_count      (pick_count),
    .fire_mask       (fire_mask),
    .commit_old_valid(old_valid),
    .commit_old      (old_tag),
    .commit_new_valid(new_valid),
    .commit_new      (new_tag),
    .undo_valid      (undo),
    .undo_new        (undo_tag),
    .restore         (restore),
    .restore_since   (restore_since),
    .flush_all       (flush_all),
    .free_count      (free_count)
  );

  // checkpoints
  logic [NUM_CKPT-1:0] release_ckpt;
  logic [SEL_BITS-1:0] restore_sel;
  logic [NUM_CKPT-1:0] ckpt_in_use;
  row_t [NUM_CKPT-1:0] ckpt_row;
  logic [2:0]          ckpt_count;

  ren_ckpt #(.NUM_CKPT(NUM_CKPT)) u_ckpt (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .capture      (fire & c_ckpt),
    .head         (head),
    .tail         (tail),
    .map_next     (map_next),
    .fire         (fire),
    .fire_mask    (fire_mask),
    .release_ckpt (release_ckpt),
    .release_all  (flush_all),
    .restore_sel  (restore_sel),
    .restore_tag  (restore_tag),
    .restore_since(restore_since),
    .in_use       (ckpt_in_use),
    .ckpt_row     (ckpt_row),
    .in_use_count (ckpt_count)
  );

  // history log
  logic                               head_set;
  row_t                               head_value;
  logic [NUM_ROWS-1:0][NUM_LANES-1:0] row_valid;
  logic                               clear_en;
  logic                               inval_en;
  row_t                               clear_row;
  logic [NUM_LANES-1:0]               clear_lane;
  logic                               walk_rd;
  row_t                               walk_row;
  logic                               commit_req;
  logic [NUM_LANES-1:0]               commit_lane;
  row_t [NUM_LANES-1:0]               commit_row;
  logic                               commit_go;
  logic                               debug_req;
  idx_t                               debug_idx;
  logic                               debug_go;
  logic                               debug_valid;
  rec_t                               debug_rec;
  logic                               issue_commit;
  logic                               rd_walk;
  logic                               rd_commit;
  row_t                               rd_row;

  ren_log u_log (
    .clk        (clk),
    .rst        (rst),
    .fire       (fire),
    .fire_lane  (c_lane),
    .head_set   (head_set),
    .head_value (head_value),
    .head       (head),
    .tail       (tail),
    .rows       (rows),
    .row_valid  (row_valid),
    .clear_en   (clear_en),
    .inval_en   (inval_en),
    .clear_row  (clear_row),
    .clear_lane (clear_lane),
    .r_valid    (r_valid),
    .r_row      (r_row),
    .r_rec      (r_rec),
    .walk_rd    (walk_rd),
    .walk_row   (walk_row),
    .commit_req (commit_req),
    .commit_lane(commit_lane),
    .commit_row (commit_row),
    .commit_go  (commit_go),
    .debug_req  (debug_req),
    .debug_idx  (debug_idx),
    .debug_go   (debug_go),
    .debug_valid(debug_valid),
    .debug_rec  (debug_rec),
    .issue_commit(issue_commit),
    .rd_walk    (rd_walk),
    .rd_commit  (rd_commit),
    .rd_row     (rd_row),
    .rd_rec     (rd_rec)
  );

  // commit
  logic retire_set;
  idx_t retire_value;
  idx_t retire_idx;
  logic commit_idle;

  ren_commit u_commit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rob_ret_valid(rob_ret_valid),
    .rob_ret_idx  (rob_ret_idx),
    .retire_set   (retire_set),
    .retire_value (retire_value),
    .row_valid    (row_valid),
    .head         (head),
    .busy         (busy),
    .head_set     (head_set),
    .head_value   (head_value),
    .commit_req   (commit_req),
    .commit_lane  (commit_lane),
    .commit_row   (commit_row),
    .commit_go    (commit_go),
    .issued       (issue_commit),
    .rd_commit    (rd_commit),
    .rd_rec       (rd_rec),
    .old_valid    (old_valid),
    .old_tag      (old_tag),
    .new_valid    (new_valid),
    .new_tag      (new_tag),
    .tail         (tail),
    .retire_idx   (retire_idx),
    .oldest_row   (oldest_row),
    .idle         (commit_idle),
    .ret_map      (ret_map)
  );

  // recovery
  logic taken;

  ren_recover #(.NUM_CKPT(NUM_CKPT)) u_recover (
    .clk            (clk),
    .rst            (rst),
    .rob_flush_valid(rob_flush_valid),
    .rob_flush_all  (rob_flush_all),
    .rob_flush_idx  (rob_flush_idx),
    .oldest_row     (oldest_row),
    .retire_idx     (retire_idx),
    .commit_idle    (commit_idle),
    .row_valid      (row_valid),
    .head           (head),
    .ckpt_in_use    (ckpt_in_use),
    .ckpt_row       (ckpt_row),
    .rd_walk        (rd_walk),
    .rd_row         (rd_row),
    .rd_rec         (rd_rec),
    .cut            (cut),
    .busy           (busy),
    .taken          (taken),
    .retire_set     (retire_set),
    .retire_value   (retire_value),
    .head_set       (head_set),
    .head_value     (head_value),
    .clear_en       (clear_en),
    .inval_en       (inval_en),
    .clear_row      (clear_row),
    .clear_lane     (clear_lane),
    .release_ckpt   (release_ckpt),
    .release_all    (flush_all),
    .restore        (restore),
    .restore_sel    (restore_sel),
    .walk_rd        (walk_rd),
    .walk_row       (walk_row),
    .undo           (undo)
  );

  // stage O
  ren_dispatch u_dispatch (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .r_valid   (r_valid),
    .r_lane    (r_lane),
    .r_count   (r_count),
    .r_row     (r_row),
    .r_payload (r_payload),
    .r_dst     (r_dst),
    .r_src     (r_src),
    .kill      (rob_flush_valid | rob_flush_all | cut),
    .fire      (fire),
    .fire_count(c_count),
    .dsp_credit(dsp_credit),
    .dsp_valid (dsp_valid),
    .dsp_uop   (dsp_uop),
    .credits   (credits)
  );

  // registers
  logic        csr_req;
  logic        csr_write;
  logic [9:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_done;
  logic [31:0] csr_rdata;

  ren_csr u_csr (
    .clk        (clk),
    .rst        (rst),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_done   (csr_done),
    .csr_rdata  (csr_rdata),
    .hold       (hold),
    .free_count (free_count),
    .rows       (rows),
    .ckpt_count (ckpt_count),
    .busy       (busy),
    .fire       (fire),
    .stall      (c_valid & ~fire),
    .dsp_valid  (dsp_valid),
    .flush_taken(taken),
    .debug_req  (debug_req),
    .debug_idx  (debug_idx),
    .debug_go   (debug_go),
    .debug_valid(debug_valid),
    .debug_rec  (debug_rec),
    .spec_map   (spec_map),
    .ret_map    (ret_map)
  );

  // crossing and AHB-Lite slave
  logic        h_req;
  logic        h_write;
  logic [9:0]  h_addr;
  logic [31:0] h_wdata;
  logic        h_done;
  logic [31:0] h_rdata;
  logic        h_core_rst;

  ren_cdc u_cdc (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .hclk       (hclk),
    .hrst_sync_n(hrst_sync_n),
    .h_req      (h_req),
    .h_write    (h_write),
    .h_addr     (h_addr),
    .h_wdata    (h_wdata),
    .h_done     (h_done),
    .h_rdata    (h_rdata),
    .h_core_rst (h_core_rst),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_done   (csr_done),
    .csr_rdata  (csr_rdata)
  );

  ren_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hresetn_sync_n(hrst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .h_req         (h_req),
    .h_write       (h_write),
    .h_addr        (h_addr),
    .h_wdata       (h_wdata),
    .h_done        (h_done),
    .h_rdata       (h_rdata),
    .h_core_rst    (h_core_rst)
  );

endmodule
