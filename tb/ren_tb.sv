`timescale 1ns/1ps

module ren_tb;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // decode
  logic [3:0]   dec_valid = '0;
  logic [191:0] dec_op = '0;
  logic         dec_ready;

  // dispatch
  logic [7:0]   dsp_valid;
  logic [447:0] dsp_uop;
  logic [3:0]   dsp_credit = '0;

  // rob
  logic       rob_ret_valid = 1'b0;
  logic [7:0] rob_ret_idx = '0;
  logic       rob_flush_valid = 1'b0;
  logic [7:0] rob_flush_idx = '0;
  logic       rob_flush_all = 1'b0;

  // ahb-lite
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        hready_stall = 1'b0;

  // scan
  logic       scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // single slave, so hready follows its own hreadyout unless another slave is stalling
  assign ahb_hready = ahb_hreadyout & ~hready_stall;

  ren dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .dec_valid      (dec_valid),
    .dec_op         (dec_op),
    .dec_ready      (dec_ready),
    .dsp_valid      (dsp_valid),
    .dsp_uop        (dsp_uop),
    .dsp_credit     (dsp_credit),
    .rob_ret_valid  (rob_ret_valid),
    .rob_ret_idx    (rob_ret_idx),
    .rob_flush_valid(rob_flush_valid),
    .rob_flush_idx  (rob_flush_idx),
    .rob_flush_all  (rob_flush_all),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // register offsets
  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_CTRL    = 12'h004;
  localparam logic [11:0] A_STATUS  = 12'h008;
  localparam logic [11:0] A_GROUPS  = 12'h00C;
  localparam logic [11:0] A_UOPS    = 12'h010;
  localparam logic [11:0] A_STALLS  = 12'h014;
  localparam logic [11:0] A_FLUSHES = 12'h018;
  localparam logic [11:0] A_DBG_SEL = 12'h020;
  localparam logic [11:0] A_DBG_LOG = 12'h024;
  localparam logic [11:0] A_DBG_MAP = 12'h028;
  localparam logic [31:0] ID_VALUE  = 32'h52454E30;

  localparam int RESET_GRACE = 3;
  localparam int RECOVERY_BOUND = 64;

  // record layout of the history log
  typedef struct packed {
    logic       pair;
    logic [7:0] new_tag;
    logic [7:0] old_tag;
    logic       half;
    logic [4:0] arch;
    logic       valid;
  } record_t;

  typedef struct {
    int           gid;
    logic [3:0]   valid;
    logic [191:0] ops;
    longint       not_before;
    longint       accept;
  } group_t;

  typedef struct {
    int      idx;
    record_t rec;
    longint  edge_no;
    bit      retired;
    bit      blk;
    bit      ckpt;
    int      gid;
  } flight_t;

  typedef struct {
    bit ret;
    int ret_idx;
    bit flush;
    int flush_idx;
    bit all;
  } rob_cmd_t;

  typedef struct {
    int          id;
    logic [11:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
  } ahb_req_t;

  typedef struct {
    bit          done;
    bit          err;
    bit          aborted;
    logic [31:0] rdata;
    longint      addr_edge;
    longint      done_edge;
    longint      addr_clk;
    longint      done_clk;
    realtime     done_time;
  } ahb_rsp_t;

  // run control
  string  test_name = "workload";
  int     seed = 1;
  bit     trace_on = 1'b0;
  bit     verbose = 1'b0;
  bit     failed = 1'b0;
  bit     started = 1'b0;
  bit     finished = 1'b0;
  real    clk_period = 1.176;
  longint edge_limit = 100000;

  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  // The pure helpers are kept out of line, because inlining them at every call site made
  // the bench take several minutes to compile.
  function automatic int unsigned xorshift(inout longint unsigned state);
    /* verilator no_inline_task */
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic int unsigned rnd();
    return xorshift(rng_state);
  endfunction

  function automatic int range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic bit chance_ppm(int ppm);
    return (rnd() % 1000000) < ppm;
  endfunction

  function automatic void fail(string msg);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, msg, in_engine ? e_done + 1 : e_done);
    end
    $finish;
  endfunction

  // clk engine state
  longint e_done = 0;
  bit     in_engine = 1'b0;
  logic         s_ready = 1'b0;
  logic [7:0]   s_valid = '0;
  logic [447:0] s_uop = '0;
  bit     in_reset = 1'b0;
  int     reset_edges = 0;
  longint epoch_start = 0;
  bit     ready_seen = 1'b0;
  bit     reset_noise = 1'b1;

  // scoreboard
  logic [7:0] spec_map [64];
  logic [7:0] ret_map [64];
  int         live [192];
  flight_t    flight [$];
  group_t     pending [$];
  group_t     send_q [$];
  int         head_row = 0;
  bit         have_retired = 1'b1;
  int         last_ret_idx = 255;
  int         pulled_lo_idx = -1;
  longint     cancel_until = -1;
  longint     last_drain_edge = -100;
  longint     last_blk_clear_edge = -100;
  int         blk_in_flight = 0;

  // history log image: 0 unknown, 1 exact, 2 invalid
  record_t log_img [256];
  byte     log_state [256];
  record_t hist_rec [256][4];
  byte     hist_state [256][4];
  longint  hist_edge [256][4];

  // group bookkeeping
  int     next_gid = 1;
  byte    gid_state [int];
  int     gid_row [int];
  longint gid_accept [int];

  // decode source
  int     gen_mode = 0;
  int     gen_pct = 100;
  int     gen_wide_pct = 50;
  int     gen_dst_pct = 85;
  int     gen_ckpt_pct = 4;
  int     gen_ser_pct = 1;
  int     gen_blk_pct = 1;
  int     gen_full_pct = 60;
  bit     prev_ready = 1'b0;
  bit     prev_sent = 1'b0;
  bit     cur_sent = 1'b0;
  group_t cur_group;

  // rob
  int       rob_mode = 0;
  int       ret_delay = 8;
  int       ret_min = 1;
  int       ret_max = 12;
  int       ret_pct = 60;
  int       lo_stop_pct = 5;
  int       flush_ppm = 0;
  int       flushall_ppm = 0;
  rob_cmd_t rob_cmd [$];
  longint   last_flush_issue = -1000;

  // receiver
  int     credit_mode = 0;
  int     credit_delay = 1;
  int     credit_min = 1;
  int     credit_max = 6;
  int     credit_at [longint];
  int     credit_backlog = 0;
  int     outstanding = 0;
  int     max_outstanding = 0;
  longint burst_until = 0;

  // statistics
  longint disp_groups = 0;
  longint disp_uops = 0;
  longint flushes_taken = 0;
  longint max_latency = 0;
  longint last_dispatch_edge = 0;
  int     stall_limit = 3000;
  bit     hold_enforced = 1'b0;
  int     cnt_flush_lo = 0;
  int     cnt_flush_hi = 0;
  int     cnt_flush_last = 0;
  int     cnt_flush_second_older = 0;
  int     cnt_flush_second_same = 0;
  int     cnt_flushall = 0;
  int     cnt_flushall_recovery = 0;
  int     cnt_ret_and_flush = 0;
  int     cnt_ckpt_groups = 0;
  int     cnt_killed = 0;

  // ahb master
  ahb_req_t ahb_q [$];
  ahb_rsp_t ahb_rsp [int];
  int       ahb_next_id = 1;
  bit       ap_valid = 1'b0;
  ahb_req_t ap;
  bit       dp_valid = 1'b0;
  ahb_req_t dp;
  longint   dp_edge = 0;
  bit       dp_last_ro = 1'b1;
  bit       dp_last_rr = 1'b0;
  bit       ahb_pipelined = 1'b0;
  bit       ahb_gate = 1'b0;
  longint   hx_done = 0;
  int       hrst_edges = 0;
  longint   hrst_release_edge = -100;
  bit       req_rst_low = 1'b0;
  bit       req_rst_high = 1'b0;
  bit       req_hrst_low = 1'b0;
  bit       req_hrst_high = 1'b0;
  realtime  rst_fall_time = 0;
  realtime  hrst_fall_time = 0;
  int       rst_low_clk = 0;
  int       rst_low_hclk = 0;
  int       hrst_low_clk = 0;
  int       hrst_low_hclk = 0;

  // expected register values
  bit          exp_hold = 1'b0;
  logic [13:0] exp_dbg_sel = '0;
  int          num_ckpt = 0;
  int          want_ckpt = 0;

  // op and micro-op helpers

  function automatic logic [47:0] mk_op(int dst, int s0, int s1, int s2, bit dst_en, logic [2:0] src_en,
                                        bit wide, bit hi, logic [2:0] crossed, bit ckpt, bit ser, bit blk,
                                        logic [15:0] payload);
    /* verilator no_inline_task */
    logic [47:0] op;
    op = '0;
    op[4:0] = 5'(dst);
    op[9:5] = 5'(s0);
    op[14:10] = 5'(s1);
    op[19:15] = 5'(s2);
    op[20] = dst_en;
    op[23:21] = src_en;
    op[24] = wide;
    op[25] = hi;
    op[28:26] = crossed;
    op[29] = ckpt;
    op[30] = ser;
    op[31] = blk;
    op[47:32] = payload;
    return op;
  endfunction

  function automatic int pick_reg();
    return chance(50) ? range(0, 7) : range(0, 31);
  endfunction

  function automatic logic [47:0] rand_op(int wide_pct, int dst_pct);
    return mk_op(pick_reg(), pick_reg(), pick_reg(), pick_reg(), chance(dst_pct), 3'(rnd()),
                 chance(wide_pct), rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
  endfunction

  function automatic logic [7:0] lane_mask(logic [3:0] valid, logic [191:0] ops);
    /* verilator no_inline_task */
    logic [7:0] m;
    logic [47:0] op;
    m = '0;
    for (int k = 0; k < 4; k++) begin
      if (valid[k]) begin
        op = ops[48*k +: 48];
        if (op[24]) begin
          m[2*k] = 1'b1;
          m[2*k+1] = 1'b1;
        end else begin
          m[2*k + int'(op[25])] = 1'b1;
        end
      end
    end
    return m;
  endfunction

  function automatic bit group_flag(logic [3:0] valid, logic [191:0] ops, int bitpos);
    /* verilator no_inline_task */
    for (int k = 0; k < 4; k++) begin
      if (valid[k] && ops[48*k + bitpos]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic group_t new_group(logic [3:0] valid, logic [191:0] ops);
    group_t g;
    g.gid = next_gid++;
    g.valid = valid;
    g.ops = ops;
    g.not_before = 0;
    g.accept = -1;
    gid_state[g.gid] = 0;
    return g;
  endfunction

  function automatic group_t rand_group();
    logic [3:0] v;
    logic [191:0] ops;
    v = chance(gen_full_pct) ? 4'hF : 4'(range(1, 15));
    for (int k = 0; k < 4; k++) ops[48*k +: 48] = rand_op(gen_wide_pct, gen_dst_pct);
    if (chance(gen_ckpt_pct)) ops[48*range(0, 3) + 29] = 1'b1;
    if (chance(gen_ser_pct)) ops[48*range(0, 3) + 30] = 1'b1;
    if (chance(gen_blk_pct)) ops[48*range(0, 3) + 31] = 1'b1;
    return new_group(v, ops);
  endfunction

  function automatic group_t workload_group();
    logic [191:0] ops;
    for (int k = 0; k < 4; k++) begin
      ops[48*k +: 48] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
                              1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
    end
    return new_group(4'hF, ops);
  endfunction

  // scoreboard

  function automatic int count_live();
    int n = 0;
    for (int t = 0; t < 192; t++) if (live[t] > 0) n++;
    return n;
  endfunction

  function automatic void log_write(int idx, record_t r, byte st, longint e);
    for (int i = 3; i > 0; i--) begin
      hist_rec[idx][i] = hist_rec[idx][i-1];
      hist_state[idx][i] = hist_state[idx][i-1];
      hist_edge[idx][i] = hist_edge[idx][i-1];
    end
    hist_rec[idx][0] = r;
    hist_state[idx][0] = st;
    hist_edge[idx][0] = e;
    log_img[idx] = r;
    log_state[idx] = st;
  endfunction

  function automatic void sb_reset();
    for (int i = 0; i < 64; i++) begin
      spec_map[i] = 8'((i >> 1) + 32 * (i & 1));
      ret_map[i] = spec_map[i];
    end
    for (int t = 0; t < 192; t++) live[t] = 0;
    for (int i = 0; i < 64; i++) begin
      live[spec_map[i]]++;
      live[ret_map[i]]++;
    end
    flight.delete();
    foreach (pending[i]) gid_state[pending[i].gid] = 3;
    pending.delete();
    head_row = 0;
    have_retired = 1'b1;
    last_ret_idx = 255;
    pulled_lo_idx = -1;
    cancel_until = -1;
    blk_in_flight = 0;
    credit_at.delete();
    credit_backlog = 0;
    outstanding = 0;
    for (int i = 0; i < 256; i++) begin
      log_state[i] = 0;
      for (int j = 0; j < 4; j++) hist_state[i][j] = 0;
    end
    rob_cmd.delete();
    disp_groups = 0;
    disp_uops = 0;
    flushes_taken = 0;
  endfunction

  function automatic int find_flight(int idx);
    foreach (flight[i]) if (flight[i].idx == idx) return i;
    return -1;
  endfunction

  function automatic int rows_in_flight();
    int n = 0;
    int last = -1;
    foreach (flight[i]) begin
      if ((flight[i].idx >> 3) != last) begin
        n++;
        last = flight[i].idx >> 3;
      end
    end
    return n;
  endfunction

  function automatic void commit_one(longint e);
    flight_t f = flight.pop_front();
    int m;
    if (f.rec.new_tag != 8'hFF) begin
      m = 2 * f.rec.arch + f.rec.half;
      live[ret_map[m]]--;
      ret_map[m] = f.rec.new_tag;
      live[f.rec.new_tag]++;
      live[f.rec.new_tag]--;
    end
    if (f.blk) begin
      blk_in_flight--;
      last_blk_clear_edge = e;
    end
    last_drain_edge = e;
  endfunction

  function automatic void commit_ready(longint e);
    while (flight.size() > 0 && flight[0].retired) begin
      if (flight[0].rec.pair && !flight[0].rec.half && !(flight.size() > 1 && flight[1].retired)) break;
      commit_one(e);
    end
  endfunction

  function automatic bit undo_last(longint e);
    flight_t f = flight.pop_back();
    int m;
    if (f.rec.new_tag != 8'hFF) begin
      m = 2 * f.rec.arch + f.rec.half;
      if (spec_map[m] != f.rec.new_tag) fail($sformatf("bench: undo of record %0d finds map %0d", f.idx, spec_map[m]));
      live[spec_map[m]]--;
      spec_map[m] = f.rec.old_tag;
      live[f.rec.old_tag]++;
      live[f.rec.new_tag]--;
    end
    if (f.blk) begin
      blk_in_flight--;
      last_blk_clear_edge = e;
    end
    last_drain_edge = e;
    return f.retired;
  endfunction

  function automatic void invalidate_after(int p);
    int row = p >> 3;
    for (int l = (p & 7) + 1; l < 8; l++) begin
      record_t r = '0;
      log_write(8 * row + l, r, 2, e_done + 1);
    end
  endfunction

  function automatic void mark_killed_rows();
    record_t r = '0;
    for (int j = 0; j < 2; j++) begin
      for (int l = 0; l < 8; l++) log_write(8 * ((head_row + j) % 32) + l, r, 0, e_done + 1);
    end
  endfunction

  function automatic void undo_from(int cut, int p_new, longint e);
    bit pulled = 1'b0;
    while (flight.size() > cut) begin
      if (flight[flight.size() - 1].retired) pulled_lo_idx = flight[flight.size() - 1].idx;
      if (undo_last(e)) pulled = 1'b1;
    end
    if (pulled) last_ret_idx = p_new;
  endfunction

  // normal flush at p, after the retire of the same edge
  function automatic void do_flush(int p, longint e);
    int j = find_flight(p);
    int cut;
    int p_new;
    if (j >= 0) begin
      if (flight[j].rec.pair && !flight[j].rec.half) begin
        cut = j;
        p_new = (p + 255) % 256;
      end else begin
        cut = j + 1;
        p_new = p;
      end
    end else if (have_retired && p == last_ret_idx) begin
      cut = 0;
      p_new = p;
    end else if (have_retired && p == pulled_lo_idx && last_ret_idx == (p + 255) % 256) begin
      cut = 0;
      p_new = last_ret_idx;
    end else begin
      fail($sformatf("bench: flush names record %0d that is neither in flight nor the last retired", p));
      return;
    end
    undo_from(cut, p_new, e);
    head_row = ((p_new >> 3) + 1) % 32;
    invalidate_after(p_new);
  endfunction

  function automatic void do_flush_all(longint e);
    int p_new;
    if (flight.size() > 0 && flight[0].retired) begin
      p_new = (flight[0].idx + 255) % 256;
    end else begin
      p_new = last_ret_idx;
    end
    undo_from(0, p_new, e);
    for (int i = 0; i < 64; i++) begin
      if (spec_map[i] != ret_map[i]) fail($sformatf("bench: map entry %0d differs from the retirement map after flush-all", i));
    end
    head_row = ((p_new >> 3) + 1) % 32;
    invalidate_after(p_new);
  endfunction

  // per-edge processing

  function automatic void process_dispatch(longint e);
    group_t     g;
    logic [7:0] mask;
    logic [7:0] local_map [64];
    bit         seen [192];
    record_t    recs [8];
    logic [55:0] u;
    logic [47:0] op;
    logic [7:0] exp_tag;
    logic [7:0] t;
    logic [7:0] old;
    int row;
    int l;
    int nrec;
    bit ser;
    bit blk;
    bit ck;
    int dst;

    if (s_valid == 0) return;
    if (trace_on) begin
      for (int i = 0; i < 8; i++) begin
        if (s_valid[i]) $display("TRACE UOP %0d %0d %014h", e, i, s_uop[56*i +: 56]);
      end
    end
    if (hold_enforced) fail("micro-ops presented while CTRL.hold is set");
    if (pending.size() == 0) begin
      fail($sformatf("micro-ops on lanes %08b with no group waiting (cancelled or never sent)", s_valid));
      return;
    end
    g = pending.pop_front();
    mask = lane_mask(g.valid, g.ops);
    if (mask != s_valid) begin
      fail($sformatf("group %0d (accepted at %0d) expects lanes %08b, dsp_valid is %08b", g.gid, g.accept, mask, s_valid));
      return;
    end

    // log row of this group
    row = head_row;
    foreach (flight[i]) begin
      if ((flight[i].idx >> 3) == row) fail($sformatf("row %0d given to a new group while it holds record %0d", row, flight[i].idx));
    end
    if (have_retired && (last_ret_idx >> 3) == row) fail($sformatf("row %0d given to a new group while it holds the last retired record %0d", row, last_ret_idx));
    if (rows_in_flight() > 30) fail("a group fired with 31 rows in flight");

    // fire rules seen from the ports
    ser = group_flag(g.valid, g.ops, 30);
    blk = group_flag(g.valid, g.ops, 31);
    ck = group_flag(g.valid, g.ops, 29);
    if (ser && (flight.size() != 0 || e - last_drain_edge < 2)) fail("a serialize group fired with records in flight");
    if (blk_in_flight > 0 || e - last_blk_clear_edge < 2) fail("a group fired while an earlier block group is in flight");

    // rename each lane
    local_map = spec_map;
    for (int i = 0; i < 192; i++) seen[i] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!g.valid[k]) continue;
      op = g.ops[48*k +: 48];
      dst = int'(op[4:0]);
      for (int j = 0; j < (op[24] ? 2 : 1); j++) begin
        int h;
        l = op[24] ? 2 * k + j : 2 * k + int'(op[25]);
        h = l & 1;
        u = s_uop[56*l +: 56];
        for (int i = 0; i < 3; i++) begin
          int src = int'(op[5 + 5*i +: 5]);
          exp_tag = op[21 + i] ? local_map[2 * src + (h ^ int'(op[26 + i]))] : 8'hFF;
          if (u[8 + 8*i +: 8] !== exp_tag) fail($sformatf("lane %0d src%0d tag %0d, expected %0d (group %0d)", l, i, u[8 + 8*i +: 8], exp_tag, g.gid));
        end
        if (u[39:32] !== 8'(8 * row + l)) fail($sformatf("lane %0d record index %0d, expected %0d", l, u[39:32], 8 * row + l));
        if (u[55:40] !== op[47:32]) fail($sformatf("lane %0d payload %04h, expected %04h", l, u[55:40], op[47:32]));
        if (op[20]) begin
          t = u[7:0];
          if (t >= 192) fail($sformatf("lane %0d new tag %0d out of range", l, t));
          else if (live[t] > 0) fail($sformatf("lane %0d new tag %0d is still live (mapped or in flight)", l, t));
          else if (seen[t]) fail($sformatf("lane %0d new tag %0d given twice in one group", l, t));
          else seen[t] = 1'b1;
          old = local_map[2 * dst + h];
        end else begin
          if (u[7:0] !== 8'hFF) fail($sformatf("lane %0d dst tag %0d without dst_en", l, u[7:0]));
          t = 8'hFF;
          old = 8'hFF;
        end
        recs[l].pair = op[24];
        recs[l].new_tag = t;
        recs[l].old_tag = old;
        recs[l].half = 1'(h);
        recs[l].arch = op[20] ? 5'(dst) : 5'd0;
        recs[l].valid = 1'b1;
      end
      for (int j = 0; j < (op[24] ? 2 : 1); j++) begin
        l = op[24] ? 2 * k + j : 2 * k + int'(op[25]);
        if (op[20]) local_map[2 * dst + (l & 1)] = recs[l].new_tag;
      end
    end

    // apply
    nrec = 0;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) begin
        flight_t f;
        f.idx = 8 * row + i;
        f.rec = recs[i];
        f.edge_no = e;
        f.retired = 1'b0;
        f.blk = blk;
        f.ckpt = ck;
        f.gid = g.gid;
        flight.push_back(f);
        if (recs[i].new_tag != 8'hFF) live[recs[i].new_tag]++;
        log_write(8 * row + i, recs[i], 1, e);
        nrec++;
      end else begin
        record_t r = '0;
        log_write(8 * row + i, r, 2, e);
      end
    end
    if (blk) blk_in_flight += nrec;
    for (int i = 0; i < 64; i++) begin
      if (local_map[i] != spec_map[i]) begin
        live[spec_map[i]]--;
        live[local_map[i]]++;
        spec_map[i] = local_map[i];
      end
    end
    head_row = (row + 1) % 32;
    if (ck) cnt_ckpt_groups++;

    if (e - g.accept > max_latency) max_latency = e - g.accept;
    last_dispatch_edge = e;
    disp_groups++;
    disp_uops += $countones(mask);
    gid_state[g.gid] = 2;
    gid_row[g.gid] = row;

    // credits held by the receiver
    outstanding += $countones(mask);
    if (outstanding > max_outstanding) max_outstanding = outstanding;
    if (outstanding > 32) fail($sformatf("credits overrun: %0d micro-ops held by the receiver", outstanding));
    begin
      longint due;
      case (credit_mode)
        1: due = e + range(credit_min, credit_max);
        default: due = e + credit_delay;
      endcase
      if (credit_at.exists(due)) credit_at[due] += $countones(mask);
      else credit_at[due] = $countones(mask);
    end
  endfunction

  function automatic void process_credit(longint e);
    if (trace_on && dsp_credit != 0) $display("TRACE CREDIT %0d %0d", e, dsp_credit);
    credit_backlog -= int'(dsp_credit);
    outstanding -= int'(dsp_credit);
    if (credit_backlog < 0 || outstanding < 0) fail("bench: receiver returned credits it did not hold");
  endfunction

  function automatic void process_retire(longint e);
    int j;
    if (!rob_ret_valid) return;
    if (trace_on) $display("TRACE RETIRE %0d %02h", e, rob_ret_idx);
    j = find_flight(int'(rob_ret_idx));
    if (j < 0) begin
      if (!(have_retired && int'(rob_ret_idx) == last_ret_idx)) fail($sformatf("bench: retire of unknown record %0d", rob_ret_idx));
      return;
    end
    for (int i = 0; i <= j; i++) flight[i].retired = 1'b1;
    last_ret_idx = int'(rob_ret_idx);
    have_retired = 1'b1;
    pulled_lo_idx = -1;
    commit_ready(e);
  endfunction

  function automatic void process_flush(longint e);
    if (!rob_flush_valid && !rob_flush_all) return;
    if (trace_on && rob_flush_valid) $display("TRACE FLUSH %0d %02h", e, rob_flush_idx);
    if (trace_on && rob_flush_all) $display("TRACE FLUSHALL %0d", e);
    if (pending.size() > 0) begin
      mark_killed_rows();
      cnt_killed += pending.size();
    end
    foreach (pending[i]) gid_state[pending[i].gid] = 3;
    pending.delete();
    if (rob_flush_all) do_flush_all(e);
    else do_flush(int'(rob_flush_idx), e);
    cancel_until = e + 1;
    flushes_taken++;
  endfunction

  function automatic void process_accept(longint e);
    group_t g;
    if (!(cur_sent && s_ready)) return;
    g = cur_group;
    g.accept = e;
    gid_accept[g.gid] = e;
    if (trace_on) $display("TRACE ACCEPT %0d %1h %048h", e, g.valid, g.ops);
    if (e <= cancel_until) begin
      gid_state[g.gid] = 3;
    end else begin
      gid_state[g.gid] = 1;
      pending.push_back(g);
    end
  endfunction

  // drivers of the clk ports

  function automatic void decode_drive(longint e);
    bit allowed;
    cur_sent = 1'b0;
    allowed = s_ready && (prev_ready || !prev_sent);
    if (allowed) begin
      if (send_q.size() > 0) begin
        if (send_q[0].not_before <= e) begin
          cur_group = send_q.pop_front();
          cur_sent = 1'b1;
        end
      end else if (gen_mode != 0 && chance(gen_pct)) begin
        cur_group = (gen_mode == 2) ? workload_group() : rand_group();
        cur_sent = 1'b1;
      end
    end
    if (cur_sent) begin
      dec_valid = cur_group.valid;
      dec_op = cur_group.ops;
    end else begin
      dec_valid = 4'h0;
      dec_op = {6{32'(rnd())}};
    end
    prev_ready = s_ready;
    prev_sent = cur_sent;
  endfunction

  function automatic void credit_drive(longint e);
    int n = 0;
    if (credit_at.exists(e)) begin
      credit_backlog += credit_at[e];
      credit_at.delete(e);
    end
    case (credit_mode)
      2: begin
        if (e >= burst_until) begin
          n = credit_backlog > 8 ? 8 : credit_backlog;
          if (credit_backlog - n == 0) burst_until = e + range(10, 60);
        end
      end
      3: n = 0;
      default: n = credit_backlog > 8 ? 8 : credit_backlog;
    endcase
    dsp_credit = 4'(n);
  endfunction

  // youngest record dispatched at or before edge limit, as a flight position
  function automatic int youngest_before(longint limit);
    for (int i = flight.size() - 1; i >= 0; i--) begin
      if (flight[i].edge_no <= limit) return i;
    end
    return -1;
  endfunction

  function automatic int retire_target(int j);
    if (j < 0 || flight[j].retired) return -1;
    if (j > 0 && flight[j].rec.pair && flight[j].rec.half && !flight[j-1].retired && chance(lo_stop_pct)) return j - 1;
    return j;
  endfunction

  function automatic void rob_fixed(longint e);
    int j = youngest_before(e - ret_delay);
    if (j >= 0 && !flight[j].retired) begin
      rob_ret_valid = 1'b1;
      rob_ret_idx = 8'(flight[j].idx);
    end
  endfunction

  function automatic void rob_random(longint e);
    int  jp = -2;
    int  undo = 0;
    bit  recent = (e - last_flush_issue) < RECOVERY_BOUND;
    int  jmax = youngest_before(e - 1);
    int  jr;
    int  choice;

    // flush-all
    if (have_retired && chance_ppm(flushall_ppm)) begin
      rob_flush_all = 1'b1;
      cnt_flushall++;
      if (recent) cnt_flushall_recovery++;
      last_flush_issue = e;
      return;
    end

    // flush
    if ((have_retired || jmax >= 0) && chance_ppm(flush_ppm)) begin
      choice = range(0, 3);
      if (choice == 0 && have_retired) begin
        jp = (flight.size() > 0 && flight[0].retired) ? 0 : -1;
      end else if (jmax >= 0) begin
        jp = range(0, jmax);
        if (flight[jp].retired && jp != 0) jp = -2;
        if (choice == 1) begin
          for (int i = jp; i >= 0 && i <= jmax; i++) begin
            if (flight[i].rec.pair && !flight[i].rec.half) begin
              jp = i;
              break;
            end
          end
        end
        if (jp >= 0 && flight[jp].retired && !(flight[jp].rec.pair && !flight[jp].rec.half)) jp = -2;
      end
      if (jp >= -1) begin
        int p = (jp >= 0) ? flight[jp].idx : last_ret_idx;
        if (jp >= 0) begin
          undo = (flight[jp].rec.pair && !flight[jp].rec.half) ? flight.size() - jp : flight.size() - jp - 1;
        end else begin
          undo = flight.size();
        end
        rob_flush_valid = 1'b1;
        rob_flush_idx = 8'(p);
        if (undo == 0 && recent) cnt_flush_second_same++;
        else if (recent) cnt_flush_second_older++;
        if (jp == -1 || (jp >= 0 && flight[jp].retired)) cnt_flush_last++;
        else if (flight[jp].rec.pair && !flight[jp].rec.half) cnt_flush_lo++;
        else if (flight[jp].rec.pair) cnt_flush_hi++;
        last_flush_issue = e;
      end
    end

    // retire, never beyond the flush target of the same edge
    if (!chance(ret_pct)) return;
    jr = retire_target(youngest_before(e - range(ret_min, ret_max)));
    if (rob_flush_valid) begin
      if (jp < 0) jr = -1;
      else if (jr > jp) jr = jp;
      if (jr >= 0 && flight[jr].retired) jr = -1;
      if (jr >= 0) cnt_ret_and_flush++;
    end
    if (jr >= 0) begin
      rob_ret_valid = 1'b1;
      rob_ret_idx = 8'(flight[jr].idx);
    end
  endfunction

  function automatic void rob_drive(longint e);
    rob_ret_valid = 1'b0;
    rob_flush_valid = 1'b0;
    rob_flush_all = 1'b0;
    rob_ret_idx = 8'(rnd());
    rob_flush_idx = 8'(rnd());
    if (rob_cmd.size() > 0) begin
      rob_cmd_t c = rob_cmd.pop_front();
      rob_ret_valid = c.ret;
      if (c.ret) rob_ret_idx = 8'(c.ret_idx);
      rob_flush_valid = c.flush;
      if (c.flush) rob_flush_idx = 8'(c.flush_idx);
      rob_flush_all = c.all;
      if (c.flush || c.all) last_flush_issue = e;
      return;
    end
    case (rob_mode)
      1: rob_fixed(e);
      2: rob_random(e);
      default: ;
    endcase
  endfunction

  function automatic void engine_step();
    longint e = e_done + 1;
    in_engine = 1'b1;
    s_ready = dec_ready;
    s_valid = dsp_valid;
    s_uop = dsp_uop;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        if (trace_on) $display("TRACE RESET %0d", e);
        sb_reset();
      end
      reset_edges++;
      if (verbose) $display("reset edge %0d ready %0d valid %02h", reset_edges, s_ready, s_valid);
      if (reset_edges > RESET_GRACE) begin
        if (s_ready !== 1'b0) fail("dec_ready is high during rst_n");
        if (s_valid !== 8'h00) fail("dsp_valid is set during rst_n");
      end
      dec_valid = 4'h0;
      dec_op = {6{32'(rnd())}};
      cur_sent = 1'b0;
      prev_ready = 1'b0;
      prev_sent = 1'b0;
      if (reset_noise && reset_edges > RESET_GRACE) begin
        rob_ret_valid = rnd() % 2;
        rob_ret_idx = 8'(rnd());
        rob_flush_valid = rnd() % 2;
        rob_flush_idx = 8'(rnd());
        rob_flush_all = rnd() % 2;
        dsp_credit = 4'(range(0, 8));
      end else begin
        rob_ret_valid = 1'b0;
        rob_flush_valid = 1'b0;
        rob_flush_all = 1'b0;
        dsp_credit = 4'h0;
      end
      e_done = e;
      in_engine = 1'b0;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      epoch_start = e;
      ready_seen = 1'b0;
      last_dispatch_edge = e;
    end
    if (s_ready === 1'b1) ready_seen = 1'b1;
    else if (!ready_seen && e - epoch_start > 16) fail("dec_ready did not rise after rst_n was released");

    rob_drive(e);
    credit_drive(e);
    decode_drive(e);

    if (verbose) $display("edge %0d ready %0d sent %0d valid %02h credit %0d held %0d pending %0d ret %0d:%02h flush %0d:%02h all %0d",
                          e, s_ready, cur_sent, s_valid, dsp_credit, outstanding, pending.size(), rob_ret_valid, rob_ret_idx,
                          rob_flush_valid, rob_flush_idx, rob_flush_all);
    process_dispatch(e);
    process_credit(e);
    process_retire(e);
    process_flush(e);
    process_accept(e);

    if (pending.size() > 0 && !hold_enforced && e - last_dispatch_edge > stall_limit && e - pending[0].accept > stall_limit) begin
      fail($sformatf("no micro-op presented for %0d cycles with %0d groups waiting", stall_limit, pending.size()));
    end
    if (e > edge_limit) fail("watchdog: run too long");
    e_done = e;
    in_engine = 1'b0;
  endfunction

  // ahb-lite master

  function automatic int bound_of(ahb_req_t r);
    int b = (r.addr == A_DBG_LOG && r.size == 3'd2) ? 40 : 12;
    return b;
  endfunction

  function automatic void abort_ahb();
    if (ap_valid && ahb_rsp.exists(ap.id)) ahb_rsp[ap.id].aborted = 1'b1;
    if (dp_valid && ahb_rsp.exists(dp.id)) ahb_rsp[dp.id].aborted = 1'b1;
    ap_valid = 1'b0;
    dp_valid = 1'b0;
  endfunction

  task automatic bfm_step();
    longint x = hx_done + 1;
    logic ro;
    logic rr;
    logic [31:0] rd;
    logic hr;

    // reset requests land on this negedge
    if (req_rst_low) begin
      rst_n = 1'b0;
      rst_fall_time = $realtime;
      req_rst_low = 1'b0;
    end
    if (req_hrst_low) begin
      hresetn = 1'b0;
      hrst_fall_time = $realtime;
      req_hrst_low = 1'b0;
      foreach (ahb_q[i]) ahb_rsp[ahb_q[i].id].aborted = 1'b1;
      ahb_q.delete();
    end
    if (req_rst_high) begin
      rst_n = 1'b1;
      req_rst_high = 1'b0;
      ahb_gate = 1'b0;
    end
    if (req_hrst_high) begin
      hresetn = 1'b1;
      hrst_release_edge = x;
      req_hrst_high = 1'b0;
      ahb_gate = 1'b0;
    end

    if (!hresetn) begin
      hrst_edges++;
      abort_ahb();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(rnd());
      ahb_hwrite = rnd() % 2;
      ahb_hwdata = rnd();
      #1.0;
      if (verbose) $display("hclk %0d in hresetn: hreadyout %0d hresp %0d", x, ahb_hreadyout, ahb_hresp);
      if (hrst_edges > RESET_GRACE && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("AHB-Lite slave not idle with OKAY during hresetn");
      end
      hx_done = x;
      return;
    end
    hrst_edges = 0;

    // address phase
    if (!ap_valid && !ahb_gate && ahb_q.size() > 0 && (ahb_pipelined || !dp_valid)) begin
      ap = ahb_q.pop_front();
      ap_valid = 1'b1;
    end
    ahb_hsel = ap_valid ? ap.sel : 1'b0;
    ahb_htrans = ap_valid ? ap.trans : 2'b00;
    ahb_haddr = ap_valid ? ap.addr : 12'(rnd());
    ahb_hwrite = ap_valid ? ap.write : 1'(rnd());
    ahb_hsize = ap_valid ? ap.size : 3'd2;
    ahb_hwdata = dp_valid ? dp.wdata : rnd();

    #1.0;
    ro = ahb_hreadyout;
    rr = ahb_hresp;
    rd = ahb_hrdata;
    hr = ahb_hready;
    if (verbose) $display("hclk %0d: sel %0d trans %0d addr %03h write %0d | hreadyout %0d hresp %0d hrdata %08h", x, ahb_hsel,
                          ahb_htrans, ahb_haddr, ahb_hwrite, ro, rr, rd);

    // data phase
    if (dp_valid) begin
      int limit = bound_of(dp);
      if (dp_edge - hrst_release_edge <= 4) limit += 4;
      if (ro === 1'b1) begin
        if (rr === 1'b1 && !(dp_last_ro === 1'b0 && dp_last_rr === 1'b1)) fail($sformatf("ERROR response at %03h without its first cycle", dp.addr));
        if (dp.trans inside {2'b00, 2'b01} && (rr !== 1'b0 || x != dp_edge + 1)) fail("IDLE or BUSY transfer not given a zero-wait OKAY");
        ahb_rsp[dp.id].done = 1'b1;
        ahb_rsp[dp.id].err = rr;
        ahb_rsp[dp.id].rdata = rd;
        ahb_rsp[dp.id].done_edge = x;
        ahb_rsp[dp.id].done_clk = e_done;
        ahb_rsp[dp.id].done_time = $realtime;
        dp_valid = 1'b0;
      end else begin
        if (dp_last_rr === 1'b1 && dp_last_ro === 1'b0) fail("ERROR response longer than two cycles");
        dp_last_ro = ro;
        dp_last_rr = rr;
        if (x - dp_edge >= limit) fail($sformatf("access to %03h not complete within %0d hclk cycles", dp.addr, limit));
      end
    end

    if (ap_valid && hr === 1'b1) begin
      if (ap.sel) begin
        dp = ap;
        dp_valid = 1'b1;
        dp_edge = x;
        dp_last_ro = 1'b1;
        dp_last_rr = 1'b0;
        ahb_rsp[ap.id].addr_edge = x;
        ahb_rsp[ap.id].addr_clk = e_done;
      end else begin
        ahb_rsp[ap.id].done = 1'b1;
        ahb_rsp[ap.id].addr_edge = x;
        ahb_rsp[ap.id].done_edge = x;
      end
      ap_valid = 1'b0;
    end
    hx_done = x;
  endtask

  function automatic int ahb_issue(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                   logic [1:0] trans = 2'b10, bit sel = 1'b1);
    ahb_req_t r;
    ahb_rsp_t s;
    r.id = ahb_next_id++;
    r.addr = addr;
    r.write = write;
    r.wdata = wdata;
    r.size = size;
    r.trans = trans;
    r.sel = sel;
    s = '{default: 0};
    s.addr_edge = -1;
    ahb_rsp[r.id] = s;
    ahb_q.push_back(r);
    return r.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_rsp_t rsp);
    while (!ahb_rsp[id].done && !ahb_rsp[id].aborted) @(posedge hclk);
    rsp = ahb_rsp[id];
    ahb_rsp.delete(id);
  endtask

  task automatic ahb_access(logic [11:0] addr, bit write, logic [31:0] wdata, output ahb_rsp_t rsp,
                            input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    int id = ahb_issue(addr, write, wdata, size, trans);
    ahb_wait(id, rsp);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_rsp_t rsp;
    ahb_access(addr, 1'b0, 32'h0, rsp);
    if (rsp.aborted) fail($sformatf("read of %03h aborted", addr));
    if (rsp.err) fail($sformatf("read of %03h ended with ERROR", addr));
    data = rsp.rdata;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_rsp_t rsp;
    ahb_access(addr, 1'b1, data, rsp);
    if (rsp.aborted) fail($sformatf("write of %03h aborted", addr));
    if (rsp.err) fail($sformatf("write of %03h ended with ERROR", addr));
    if (addr == A_CTRL) exp_hold = data[0];
    if (addr == A_DBG_SEL) exp_dbg_sel = data[13:0];
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] exp, logic [31:0] mask, string what);
    logic [31:0] d;
    reg_read(addr, d);
    if ((d & mask) !== (exp & mask)) fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, d, exp, mask));
  endtask

  // sequencing helpers for the tests

  task automatic clk_wait(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic hclk_wait(int n);
    repeat (n) @(posedge hclk);
  endtask

  function automatic int push_group(logic [3:0] valid, logic [191:0] ops, longint not_before = 0);
    group_t g = new_group(valid, ops);
    g.not_before = not_before;
    send_q.push_back(g);
    return g.gid;
  endfunction

  task automatic wait_group(int gid, int limit = 3000);
    int n = 0;
    while (gid_state[gid] < 2) begin
      @(posedge clk);
      if (++n > limit) fail($sformatf("group %0d not presented within %0d cycles", gid, limit));
    end
  endtask

  task automatic wait_sent(int limit = 3000);
    int n = 0;
    while (send_q.size() > 0 || pending.size() > 0) begin
      @(posedge clk);
      if (++n > limit) fail($sformatf("groups not presented within %0d cycles", limit));
    end
  endtask

  function automatic void cmd_retire(int idx);
    rob_cmd_t c = '{default: 0};
    c.ret = 1'b1;
    c.ret_idx = idx;
    rob_cmd.push_back(c);
  endfunction

  function automatic void cmd_flush(int idx);
    rob_cmd_t c = '{default: 0};
    c.flush = 1'b1;
    c.flush_idx = idx;
    rob_cmd.push_back(c);
  endfunction

  function automatic void cmd_flush_all();
    rob_cmd_t c = '{default: 0};
    c.all = 1'b1;
    rob_cmd.push_back(c);
  endfunction

  // no-op commands so that the next command lands on edge target
  function automatic void pad_cmds_to(longint target);
    while (e_done + 1 + rob_cmd.size() < target) rob_cmd.push_back('{default: 0});
  endfunction

  task automatic wait_cmds();
    while (rob_cmd.size() > 0) @(posedge clk);
    @(posedge clk);
  endtask

  // retire every record presented so far
  task automatic retire_all();
    @(posedge clk);
    if (flight.size() > 0 && !flight[flight.size() - 1].retired) begin
      cmd_retire(flight[flight.size() - 1].idx);
      wait_cmds();
    end
  endtask

  // stop new traffic, let the rob retire everything and let the block settle
  task automatic drain();
    gen_mode = 0;
    credit_mode = 0;
    while (rob_cmd.size() > 0) @(posedge clk);
    rob_mode = 1;
    ret_delay = 2;
    wait_sent();
    clk_wait(4);
    rob_mode = 0;
    retire_all();
    clk_wait(RECOVERY_BOUND);
  endtask

  // three groups that read every map entry through their source tags
  task automatic probe_map();
    logic [191:0] ops;
    int r = 0;
    for (int g = 0; g < 3; g++) begin
      for (int k = 0; k < 4; k++) begin
        ops[48*k +: 48] = mk_op(0, r % 32, (r + 1) % 32, (r + 2) % 32, 1'b0, 3'b111, 1'b1, 1'b0, 3'b000,
                                1'b0, 1'b0, 1'b0, 16'(rnd()));
        r += 3;
      end
      void'(push_group(4'hF, ops));
    end
    wait_sent();
  endtask

  // stable state: every record retired and committed, no recovery
  function automatic void rows_bounds(output int lo, output int hi);
    lo = rows_in_flight();
    hi = lo;
    if (have_retired && (last_ret_idx & 7) != 7) begin
      bit shared = 1'b0;
      foreach (flight[i]) if ((flight[i].idx >> 3) == (last_ret_idx >> 3)) shared = 1'b1;
      if (!shared) hi = lo + 1;
    end
  endfunction

  task automatic check_status_stable(string what, int ckpt_lo = 0, int ckpt_hi = 1);
    logic [31:0] d;
    int lo;
    int hi;
    int free_exp;
    reg_read(A_STATUS, d);
    free_exp = 192 - count_live();
    if (verbose) $display("status %s: %08h, live %0d, records in flight %0d, last retired %0d", what, d, count_live(), flight.size(), last_ret_idx);
    rows_bounds(lo, hi);
    if (int'(d[7:0]) != free_exp) fail($sformatf("%s: STATUS free count %0d, expected %0d", what, d[7:0], free_exp));
    if (int'(d[13:8]) < lo || int'(d[13:8]) > hi) fail($sformatf("%s: STATUS rows in flight %0d, expected %0d to %0d", what, d[13:8], lo, hi));
    if (int'(d[18:16]) < ckpt_lo || int'(d[18:16]) > ckpt_hi) fail($sformatf("%s: STATUS checkpoints in use %0d, expected %0d to %0d", what, d[18:16], ckpt_lo, ckpt_hi));
    if (d[20] !== 1'b0) fail($sformatf("%s: STATUS shows a recovery in progress", what));
  endtask

  task automatic check_stable_all(string what);
    check_status_stable(what);
    check_map_all();
  endtask

  task automatic check_map_entry(int m);
    logic [31:0] d;
    reg_write(A_DBG_SEL, {18'h0, 6'(m), 8'h00});
    reg_read(A_DBG_MAP, d);
    if (d[7:0] !== spec_map[m]) fail($sformatf("DBG_MAP entry %0d speculative tag %0d, expected %0d", m, d[7:0], spec_map[m]));
    if (d[15:8] !== ret_map[m]) fail($sformatf("DBG_MAP entry %0d retirement tag %0d, expected %0d", m, d[15:8], ret_map[m]));
  endtask

  // every map entry, the select write and the read back to back on the bus
  task automatic check_map_all();
    int ids [64];
    ahb_rsp_t rsp;
    ahb_pipelined = 1'b1;
    for (int m = 0; m < 64; m++) begin
      void'(ahb_issue(A_DBG_SEL, 1'b1, {18'h0, 6'(m), 8'h00}));
      ids[m] = ahb_issue(A_DBG_MAP, 1'b0, 32'h0);
    end
    for (int m = 0; m < 64; m++) begin
      ahb_wait(ids[m], rsp);
      if (rsp.err || rsp.aborted) fail("DBG_MAP read failed");
      if (rsp.rdata[7:0] !== spec_map[m]) fail($sformatf("DBG_MAP entry %0d speculative tag %0d, expected %0d", m, rsp.rdata[7:0], spec_map[m]));
      if (rsp.rdata[15:8] !== ret_map[m]) fail($sformatf("DBG_MAP entry %0d retirement tag %0d, expected %0d", m, rsp.rdata[15:8], ret_map[m]));
    end
    while (ahb_q.size() > 0 || ap_valid || dp_valid) @(posedge hclk);
    ahb_pipelined = 1'b0;
    exp_dbg_sel = 14'(63 << 8);
  endtask

  function automatic bit log_matches(int idx, logic [23:0] v, longint from_e, longint to_e);
    for (int i = 0; i < 4; i++) begin
      longint until_e = (i == 0) ? to_e : hist_edge[idx][i-1];
      if (hist_state[idx][i] == 0 && hist_edge[idx][i] == 0) continue;
      if (until_e < from_e - 2 || hist_edge[idx][i] > to_e) continue;
      case (hist_state[idx][i])
        0: return 1'b1;
        1: if (v === hist_rec[idx][i]) return 1'b1;
        2: if (v === 24'h0) return 1'b1;
        default: ;
      endcase
    end
    return 1'b0;
  endfunction

  task automatic check_log_entry(int idx);
    logic [31:0] d;
    reg_write(A_DBG_SEL, {18'h0, exp_dbg_sel[13:8], 8'(idx)});
    reg_read(A_DBG_LOG, d);
    case (log_state[idx])
      1: if (d[23:0] !== log_img[idx]) fail($sformatf("DBG_LOG record %0d reads %06h, expected %06h", idx, d[23:0], log_img[idx]));
      2: if (d[23:0] !== 24'h0) fail($sformatf("DBG_LOG record %0d reads %06h, expected an invalid all-zero word", idx, d[23:0]));
      default: ;
    endcase
  endtask

  // reset control

  // requests are set between edges and land on the next hclk negedge
  task automatic assert_resets(bit core, bit slave);
    @(posedge hclk);
    req_rst_low = core;
    req_hrst_low = slave;
    while (req_rst_low || req_hrst_low) @(posedge hclk);
  endtask

  // hold for the minimum lengths, then release on an hclk negedge so that a queued
  // access has its address phase in the first cycle after the release
  task automatic release_resets(bit core, bit slave);
    while ((core && (rst_low_clk < 16 || rst_low_hclk < 8)) || (slave && (hrst_low_clk < 16 || hrst_low_hclk < 8))) begin
      @(posedge hclk);
    end
    req_rst_high = core;
    req_hrst_high = slave;
    @(negedge hclk);
    #0.1;
  endtask

  always @(posedge clk) begin
    rst_low_clk = rst_n ? 0 : rst_low_clk + 1;
    hrst_low_clk = hresetn ? 0 : hrst_low_clk + 1;
  end

  always @(posedge hclk) begin
    rst_low_hclk = rst_n ? 0 : rst_low_hclk + 1;
    hrst_low_hclk = hresetn ? 0 : hrst_low_hclk + 1;
  end

  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk_wait(20);
    while (rst_low_hclk < 10) @(posedge hclk);
    req_rst_high = 1'b1;
    req_hrst_high = 1'b1;
    clk_wait(24);
    exp_hold = 1'b0;
    exp_dbg_sel = '0;
  endtask

  // tests

  task automatic test_workload();
    longint w_start;
    longint w_end;
    longint uops_start;
    longint uops_total;
    longint extra_start;
    longint extra_uops;
    int window = 3000;
    int extra = 600;
    realtime w_start_ns;
    realtime w_end_ns;
    int reads = 0;
    real rate;
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("retire_delay=%d", ret_delay));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    rob_mode = 1;
    credit_mode = 0;
    gen_mode = 2;
    gen_pct = 100;
    while (disp_groups == 0) @(posedge clk);
    clk_wait(64);

    // steady window with one debug read in it
    w_start = e_done;
    w_start_ns = $realtime;
    uops_start = disp_uops;
    fork
      begin
        while (e_done < w_start + window / 2) @(posedge clk);
        workload_debug_read();
        reads++;
      end
    join_none
    while (e_done < w_start + window) @(posedge clk);
    w_end = e_done;
    w_end_ns = $realtime;
    uops_total = disp_uops - uops_start;
    rate = real'(uops_total) / real'(w_end - w_start);
    $display("FIGURE half_uops_per_cycle %0.3f", rate);
    $display("FIGURE rename_latency_cycles %0d", max_latency);
    $display("FIGURE workload_start_ns %0.1f", w_start_ns);
    $display("FIGURE workload_end_ns %0.1f", w_end_ns);
    if (reads != 1) fail("the debug read in the window did not complete");

    // debug reads back to back at full rate
    extra_start = e_done;
    extra_uops = disp_uops;
    while (e_done < extra_start + extra) begin
      workload_debug_read();
      reads++;
    end
    extra_uops = disp_uops - extra_uops;
    $display("workload: %0d micro-ops in %0d cycles; then %0d debug reads cost %0d cycles in %0d",
             uops_total, w_end - w_start, reads - 1, (8 * (e_done - extra_start) - extra_uops) / 8, e_done - extra_start);
    drain();
    check_stable_all("after the workload");
    if (uops_total < 8 * (w_end - w_start)) fail($sformatf("throughput %0.3f below 8 half micro-ops per cycle", rate));
    if (max_latency > 5) fail($sformatf("rename latency %0d cycles, above 5", max_latency));
  endtask

  task automatic workload_debug_read();
    ahb_rsp_t rsp;
    int idx = range(0, 255);
    longint from_e;
    reg_write(A_DBG_SEL, {24'h0, 8'(idx)});
    from_e = e_done;
    ahb_access(A_DBG_LOG, 1'b0, 32'h0, rsp);
    if (rsp.err || rsp.aborted) fail("DBG_LOG read failed during the workload");
    if (!log_matches(idx, rsp.rdata[23:0], from_e, rsp.done_clk)) begin
      fail($sformatf("DBG_LOG record %0d reads %06h, not a record that was at that index", idx, rsp.rdata[23:0]));
    end
  endtask

  task automatic random_phase(int cycles);
    gen_wide_pct = range(20, 80);
    gen_full_pct = range(30, 90);
    gen_pct = range(40, 100);
    gen_ckpt_pct = range(0, 15);
    gen_ser_pct = range(0, 2);
    gen_blk_pct = range(0, 2);
    ret_min = range(1, 4);
    ret_max = ret_min + range(0, 20);
    ret_pct = range(30, 90);
    lo_stop_pct = range(0, 20);
    flush_ppm = range(5000, 40000);
    flushall_ppm = range(1000, 8000);
    credit_mode = range(0, 2);
    credit_min = 1;
    credit_max = range(1, 8);
    gen_mode = 1;
    rob_mode = 2;
    clk_wait(cycles);
  endtask

  // a flush during the walk of another, to the same record and to an older one,
  // then a flush-all during that recovery
  task automatic flush_scenario();
    int n;
    int j;
    int p1;
    gen_mode = 0;
    rob_mode = 0;
    wait_sent();
    clk_wait(RECOVERY_BOUND);
    for (int i = 0; i < 10; i++) begin
      group_t g = rand_group();
      for (int k = 0; k < 4; k++) g.ops[48*k + 30 +: 2] = 2'b00;
      send_q.push_back(g);
    end
    wait_sent();
    clk_wait(2);
    if (chance(50) && flight.size() > 4) begin
      cmd_retire(flight[range(0, 2)].idx);
      wait_cmds();
    end
    n = flight.size();
    j = range(n / 2, n - 2);
    if (flight[j].rec.pair && !flight[j].rec.half) j++;
    p1 = flight[j].idx;
    cmd_flush(p1);
    rob_cmd.push_back('{default: 0});
    rob_cmd.push_back('{default: 0});
    cmd_flush(p1);
    cnt_flush_second_same++;
    wait_cmds();
    clk_wait(range(0, 3));
    if (flight.size() > 1) begin
      j = range(0, flight.size() - 2);
      if (flight[j].retired) j = flight.size() - 1;
      cmd_flush(flight[j].idx);
      cnt_flush_second_older++;
      wait_cmds();
    end
    if (have_retired && chance(70)) begin
      clk_wait(range(0, 4));
      cmd_flush_all();
      cnt_flushall++;
      cnt_flushall_recovery++;
      wait_cmds();
    end
    clk_wait(RECOVERY_BOUND);
    probe_map();
  endtask

  task automatic test_random();
    int phases = 16;
    for (int p = 0; p < phases; p++) begin
      if (p % 2 == 0) flush_scenario();
      random_phase(range(600, 1400));
      drain();
      probe_map();
      retire_all();
      clk_wait(RECOVERY_BOUND);
      check_status_stable($sformatf("random phase %0d", p));
      if (p % 3 == 2) begin
        check_map_all();
        for (int i = 0; i < 4; i++) check_log_entry(range(0, 255));
      end
      if (p % 4 == 3) flood_tags();
    end
    $display("random: groups %0d, killed %0d, flushes lo %0d hi %0d last %0d, second older %0d same %0d, flush-all %0d (in recovery %0d), retire with flush %0d, ckpt groups %0d",
             disp_groups, cnt_killed, cnt_flush_lo, cnt_flush_hi, cnt_flush_last, cnt_flush_second_older,
             cnt_flush_second_same, cnt_flushall, cnt_flushall_recovery, cnt_ret_and_flush, cnt_ckpt_groups);
    if (cnt_flush_lo == 0 || cnt_flush_hi == 0 || cnt_flush_last == 0 || cnt_flush_second_older == 0 ||
        cnt_flush_second_same == 0 || cnt_flushall == 0 || cnt_flushall_recovery == 0 || cnt_ret_and_flush == 0) begin
      fail("a flush kind was not exercised");
    end
  endtask

  // one ckpt group, or a plain one, of eight writing lanes
  function automatic logic [191:0] wide_ops(bit ckpt, int base);
    logic [191:0] ops;
    for (int k = 0; k < 4; k++) begin
      ops[48*k +: 48] = mk_op((base + k) % 32, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
                              1'b1, 1'b0, 3'(rnd()), ckpt && k == 0, 1'b0, 1'b0, 16'(rnd()));
    end
    return ops;
  endfunction

  task automatic ckpt_setup(output int gids[16], output int n);
    n = 12;
    for (int i = 0; i < n; i++) begin
      bit ck = (i % 3 != 2);
      gids[i] = push_group(4'hF, wide_ops(ck, range(0, 31)));
    end
    wait_sent();
  endtask

  task automatic test_ckpt();
    int gids[16];
    int n;
    logic [31:0] d;
    rob_mode = 0;
    gen_mode = 0;
    credit_mode = 0;

    // count the checkpoints
    ckpt_setup(gids, n);
    clk_wait(8);
    reg_read(A_STATUS, d);
    num_ckpt = int'(d[18:16]);
    $display("ckpt: %0d checkpoints in use with 8 ckpt groups in flight", num_ckpt);
    if (num_ckpt < 2 || num_ckpt > 6) fail($sformatf("STATUS shows %0d checkpoints, outside 2 to 6", num_ckpt));
    if (want_ckpt != 0 && num_ckpt != want_ckpt) fail($sformatf("STATUS shows %0d checkpoints, the design has %0d", num_ckpt, want_ckpt));

    // flushes from the youngest group to the oldest in one setup
    for (int i = n - 1; i >= 0; i -= 2) begin
      int row = gid_row[gids[i]];
      int lane = range(0, 7);
      if (lane % 2 == 0 && chance(50)) lane++;
      cmd_flush(8 * row + lane);
      wait_cmds();
      clk_wait(RECOVERY_BOUND);
      probe_map();
      clk_wait(8);
    end
    drain();
    check_status_stable("after checkpoint flushes");

    // fresh setups, one flush each, including groups that found no checkpoint free
    for (int i = 0; i < n; i++) begin
      int row;
      int lane;
      ckpt_setup(gids, n);
      row = gid_row[gids[i]];
      lane = range(0, 7);
      if (chance(30)) lane = 7;
      if (chance(20)) begin
        cmd_retire(8 * gid_row[gids[0]] + 1);
        wait_cmds();
        if (i == 0 && lane < 1) lane = 1;
      end
      cmd_flush(8 * row + lane);
      wait_cmds();
      clk_wait(RECOVERY_BOUND);
      probe_map();
      if (i % 4 == 0) check_status_partial($sformatf("checkpoint setup %0d", i));
      drain();
    end
    check_stable_all("after checkpoint exhaustion");
  endtask

  // status with records still in flight and no retirement pending
  task automatic check_status_partial(string what);
    logic [31:0] d;
    int lo;
    int hi;
    reg_read(A_STATUS, d);
    rows_bounds(lo, hi);
    if (verbose) $display("status %s: %08h, live %0d, records in flight %0d", what, d, count_live(), flight.size());
    if (int'(d[7:0]) != 192 - count_live()) fail($sformatf("%s: STATUS free count %0d, expected %0d", what, d[7:0], 192 - count_live()));
    if (int'(d[13:8]) < lo || int'(d[13:8]) > hi) fail($sformatf("%s: STATUS rows in flight %0d, expected %0d to %0d", what, d[13:8], lo, hi));
  endtask

  task automatic test_full();
    int gids[40];
    logic [191:0] ops;
    logic [31:0] d;
    longint t0;
    rob_mode = 0;
    gen_mode = 0;
    credit_mode = 0;

    // free list: sixteen groups of eight new tags take every free tag
    for (int i = 0; i < 17; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
    t0 = e_done;
    while (send_q.size() > 0 || (gid_state[gids[15]] < 2 && e_done - t0 < 400)) @(posedge clk);
    clk_wait(60);
    if (gid_state[gids[15]] != 2) fail("sixteen groups did not fit in the 128 free tags");
    if (gid_state[gids[16]] == 2) fail("a group was renamed with no free tag left");
    check_status_partial("free list empty");
    reg_read(A_STATUS, d);
    if (d[7:0] !== 8'd0) fail($sformatf("STATUS free count %0d with every tag in use", d[7:0]));
    cmd_retire(8 * gid_row[gids[0]] + 7);
    wait_cmds();
    wait_group(gids[16], 200);
    drain();
    check_status_stable("after the free list test");

    // log: one narrow op per group until 31 rows are in flight
    for (int i = 0; i < 32; i++) begin
      ops = '0;
      ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, rnd() % 2,
                        3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
      gids[i] = push_group(4'h1, ops);
    end
    t0 = e_done;
    while (gid_state[gids[30]] < 2 && e_done - t0 < 600) @(posedge clk);
    clk_wait(80);
    if (gid_state[gids[30]] != 2) fail("31 narrow groups were not all renamed");
    if (gid_state[gids[31]] == 2) fail("a 32nd row was filled");
    check_status_partial("31 rows in flight");
    reg_read(A_STATUS, d);
    if (d[13:8] !== 6'd31) fail($sformatf("STATUS rows in flight %0d, expected 31", d[13:8]));

    // retire the oldest, flush at the last retired record, and go around again
    for (int round = 0; round < 6; round++) begin
      int oldest = flight[0].idx;
      cmd_retire(oldest);
      wait_cmds();
      clk_wait(20);
      for (int i = 0; i < 3; i++) begin
        ops = '0;
        ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), chance(30),
                          rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
        void'(push_group(4'h1, ops));
      end
      clk_wait(40);
      if (round % 2 == 0) begin
        cmd_flush(last_ret_idx);
      end else begin
        int j = range(0, flight.size() - 1);
        cmd_retire(flight[j].idx);
        wait_cmds();
        clk_wait(range(0, 4));
        cmd_flush(last_ret_idx);
      end
      wait_cmds();
      clk_wait(RECOVERY_BOUND);
      send_q.delete();
      probe_map();
      // refill to 31 rows
      for (int i = 0; i < 34; i++) begin
        ops = '0;
        ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, rnd() % 2,
                          3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
        void'(push_group(4'h1, ops));
      end
      clk_wait(120);
      if (rows_in_flight() < 30) fail($sformatf("log not refilled, %0d rows in flight", rows_in_flight()));
    end
    send_q.delete();
    drain();
    check_stable_all("after the log test");
  endtask

  task automatic test_credits();
    rob_mode = 2;
    flush_ppm = 0;
    flushall_ppm = 0;
    ret_min = 1;
    ret_max = 10;
    ret_pct = 80;
    gen_mode = 1;
    gen_pct = 100;
    gen_wide_pct = 70;
    gen_full_pct = 70;
    gen_ckpt_pct = 5;
    gen_ser_pct = 0;
    gen_blk_pct = 0;
    for (int round = 0; round < 10; round++) begin
      // starve: hold every credit, the block must stop at exactly 32
      gen_wide_pct = 100;
      gen_full_pct = 100;
      credit_mode = 0;
      clk_wait(40);
      credit_mode = 3;
      clk_wait(80);
      if (outstanding != 32) fail($sformatf("receiver holds %0d micro-ops with no credit returned, expected 32", outstanding));
      // late bursts, with flushes that kill micro-ops in flight
      gen_wide_pct = 60;
      gen_full_pct = 60;
      credit_mode = 2;
      burst_until = e_done + range(5, 40);
      flush_ppm = 30000;
      flushall_ppm = 2000;
      clk_wait(range(300, 600));
      credit_mode = 1;
      credit_min = range(1, 4);
      credit_max = credit_min + range(0, 12);
      clk_wait(range(200, 400));
      flush_ppm = 0;
      flushall_ppm = 0;
      clk_wait(RECOVERY_BOUND);
    end
    credit_mode = 0;
    drain();
    check_stable_all("after credit starvation");
    $display("credits: most micro-ops held %0d, killed groups %0d", max_outstanding, cnt_killed);
  endtask

  // the lo half of a pair retired, then a flush at the lo and a flush-all
  task automatic review_r1(bit flush_first, int slot);
    logic [191:0] ops;
    int g2;
    int lo;
    // earlier row with an empty last lane
    ops = '0;
    for (int k = 0; k < 2; k++) ops[48*k +: 48] = mk_op(k, 1, 2, 3, 1'b1, 3'b111, 1'b1, 1'b0, 3'b000, 1'b0, 1'b0, 1'b0, 16'(rnd()));
    void'(push_group(4'h3, ops));
    ops = '0;
    for (int k = 0; k < 4; k++) ops[48*k +: 48] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
                                                          1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
    g2 = push_group(4'hF, ops);
    wait_sent();
    clk_wait(2);
    lo = 8 * gid_row[g2] + 2 * slot;
    cmd_retire(lo);
    wait_cmds();
    clk_wait(10);
    if (flush_first) begin
      cmd_flush(lo);
      wait_cmds();
      clk_wait(range(1, 6));
      cmd_flush_all();
    end else begin
      cmd_flush_all();
      wait_cmds();
      clk_wait(RECOVERY_BOUND);
      cmd_flush(lo);
    end
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    probe_map();
    retire_all();
    clk_wait(RECOVERY_BOUND);
    check_stable_all("lo record retired alone");
  endtask

  // groups with the rob retiring at a short fixed delay, wide or one narrow op each
  task automatic traffic_with_retire(int n, bit narrow);
    logic [191:0] ops;
    rob_mode = 1;
    ret_delay = range(2, 8);
    for (int i = 0; i < n; i++) begin
      if (narrow) begin
        int k = range(0, 3);
        ops = '0;
        ops[48*k +: 48] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), chance(80), 3'(rnd()),
                                1'b0, rnd() % 2, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
        void'(push_group(4'(1 << k), ops));
      end else begin
        void'(push_group(4'hF, wide_ops(1'b0, range(0, 31))));
      end
    end
    wait_sent(6000);
    clk_wait(ret_delay + 2);
    rob_mode = 0;
    retire_all();
    clk_wait(RECOVERY_BOUND);
  endtask

  // flood every free tag with no retirement, so a tag that is free twice is given twice
  task automatic flood_tags();
    int gids[20];
    for (int i = 0; i < 16; i++) gids[i] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
    wait_group(gids[15], 600);
    clk_wait(10);
    check_status_partial("flood");
    retire_all();
    clk_wait(RECOVERY_BOUND);
  endtask

  task automatic test_review();
    logic [191:0] ops;
    int g[12];
    int row;
    rob_mode = 0;
    gen_mode = 0;
    credit_mode = 0;

    // flush at record 255 and flush-all, before anything retired
    for (int i = 0; i < 3; i++) g[i] = push_group(4'hF, wide_ops(i == 1, range(0, 31)));
    wait_sent();
    cmd_flush(255);
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    probe_map();
    for (int i = 0; i < 3; i++) g[i] = push_group(4'hF, wide_ops(i == 0, range(0, 31)));
    wait_sent();
    cmd_flush_all();
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    probe_map();
    retire_all();
    clk_wait(RECOVERY_BOUND);

    // retire and flush of one record, in one cycle and two cycles apart, then a flush-all
    for (int v = 0; v < 4; v++) begin
      for (int i = 0; i < 4; i++) g[i] = push_group(4'hF, wide_ops(i == 2 && v >= 2, 8 * i + v));
      wait_sent();
      clk_wait(2);
      begin
        int x = 8 * gid_row[g[1]] + 3;
        rob_cmd_t c = '{default: 0};
        if (v % 2 == 0) begin
          c.ret = 1'b1;
          c.ret_idx = x;
          c.flush = 1'b1;
          c.flush_idx = x;
          rob_cmd.push_back(c);
        end else begin
          cmd_flush(x);
          rob_cmd.push_back(c);
          cmd_retire(x);
        end
        wait_cmds();
        clk_wait(range(4, 20));
        for (int m = 0; m < 64; m += 9) check_map_entry(m);
        cmd_flush_all();
        wait_cmds();
        probe_map();
        retire_all();
        clk_wait(RECOVERY_BOUND);
        check_status_stable($sformatf("retire and flush of one record, case %0d", v));
      end
    end

    // a second flush to the same record during the walk, the new path renamed at once
    // and retired, then a flush-all: the retirement map must hold the new path
    for (int v = 0; v < 4; v++) begin
      int lane = (v % 2 == 0) ? 7 : 3;
      int x;
      int f;
      for (int i = 0; i < 6; i++) g[i] = push_group(4'hF, wide_ops(i == 3 && v >= 2, 5 * i + v));
      wait_sent();
      clk_wait(2);
      x = 8 * gid_row[g[1]] + lane;
      f = e_done + 1;
      cmd_flush(x);
      rob_cmd.push_back('{default: 0});
      rob_cmd.push_back('{default: 0});
      cmd_flush(x);
      g[6] = push_group(4'hF, wide_ops(1'b0, 12 + v), f + 5);
      g[7] = push_group(4'hF, wide_ops(1'b0, 20 + v), f + 6);
      wait_cmds();
      wait_group(g[7], 200);
      clk_wait(2);
      retire_all();
      clk_wait(16);
      for (int k = 0; k < 4; k++) check_map_entry(2 * (12 + v + k) + 1);
      cmd_flush_all();
      wait_cmds();
      probe_map();
      retire_all();
      clk_wait(RECOVERY_BOUND);
      check_status_stable($sformatf("second flush to one record, case %0d", v));
    end

    // a flush on the edge of a dispatch, to a record that an earlier flush also named,
    // then the same flush again during its walk, and the new path retired at once
    for (int v = 0; v < 4; v++) begin
      int x;
      longint t;
      for (int i = 0; i < 3; i++) g[i] = push_group(4'hF, wide_ops(1'b0, 3 * i + v));
      wait_sent();
      clk_wait(2);
      x = 8 * gid_row[g[1]] + 7;
      cmd_flush(x);
      wait_cmds();
      clk_wait(14);
      t = e_done;
      for (int i = 0; i < 3; i++) g[2 + i] = push_group(4'hF, wide_ops(i == 1 && v >= 2, 15 + 4 * i), t + 2 + i);
      pad_cmds_to(t + 8 - (v % 2));
      cmd_flush(x);
      pad_cmds_to(t + 11);
      cmd_flush(x);
      g[5] = push_group(4'hF, wide_ops(1'b0, 8 + v), t + 13);
      wait_cmds();
      wait_group(g[5], 200);
      clk_wait(8);
      retire_all();
      clk_wait(24);
      for (int k = 0; k < 4; k++) check_map_entry(2 * (8 + v + k) + 1);
      cmd_flush_all();
      wait_cmds();
      probe_map();
      retire_all();
      clk_wait(RECOVERY_BOUND);
      check_stable_all($sformatf("repeated flush to one record, case %0d", v));
    end

    // a flush at the lo of a pair leaves a row in flight with no valid lane; commit steps
    // over it, also when a flush at the last retired record hands that row out again
    for (int v = 0; v < 4; v++) begin
      int x;
      g[0] = push_group(4'hF, wide_ops(1'b0, 4 + v));
      ops = '0;
      ops[48*2 +: 48] = mk_op(16 + v, 1, 2, 3, 1'b1, 3'b111, 1'b1, 1'b0, 3'b000, 1'b0, 1'b0, 1'b0, 16'h5A5A);
      ops[48*3 +: 48] = mk_op(20 + v, 4, 5, 6, 1'b1, 3'b111, 1'b1, 1'b0, 3'b000, 1'b0, 1'b0, 1'b0, 16'hA5A5);
      g[1] = push_group(4'hC, ops);
      wait_sent();
      clk_wait(2);
      cmd_retire(8 * gid_row[g[0]] + 7);
      wait_cmds();
      clk_wait(4);
      x = 8 * gid_row[g[1]] + (v >= 2 ? 6 : 4);
      cmd_flush(x);
      wait_cmds();
      clk_wait(RECOVERY_BOUND);
      check_status_partial($sformatf("row left with no valid lane, case %0d", v));
      if (v % 2 == 1) begin
        cmd_flush(8 * gid_row[g[0]] + 7);
        wait_cmds();
        clk_wait(RECOVERY_BOUND);
      end
      g[2] = push_group(4'hF, wide_ops(1'b0, 24 + v));
      g[3] = push_group(4'hF, wide_ops(1'b0, 8 + v));
      wait_sent();
      clk_wait(2);
      retire_all();
      clk_wait(24);
      for (int k = 0; k < 4; k++) check_map_entry(2 * (24 + v + k) + 1);
      check_status_stable($sformatf("row left in flight with no valid lane, case %0d", v));
      cmd_flush_all();
      wait_cmds();
      probe_map();
      retire_all();
      clk_wait(RECOVERY_BOUND);
    end

    // commit batches that start inside a row and hold two writers of one half
    for (int v = 0; v < 6; v++) begin
      int start = 2 * (v % 3) + 1;
      int dst = 9 + v;
      ops = '0;
      for (int k = 0; k < 4; k++) begin
        ops[48*k +: 48] = mk_op((v < 3 || k >= 2) ? dst : dst + 10, range(0, 31), range(0, 31), range(0, 31), 1'b1,
                                3'(rnd()), 1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
      end
      g[0] = push_group(4'hF, ops);
      g[1] = push_group(4'hF, ops);
      wait_sent();
      clk_wait(2);
      cmd_retire(8 * gid_row[g[0]] + start);
      wait_cmds();
      clk_wait(12);
      cmd_retire(8 * gid_row[g[1]] + start);
      wait_cmds();
      clk_wait(12);
      check_map_entry(2 * dst);
      check_map_entry(2 * dst + 1);
      cmd_flush_all();
      wait_cmds();
      probe_map();
      retire_all();
      clk_wait(RECOVERY_BOUND);
    end

    // a lo record retired alone, then a flush at it and a flush-all, in both orders
    review_r1(1'b1, 0);
    review_r1(1'b1, 2);
    review_r1(1'b0, 1);
    review_r1(1'b0, 3);
    flood_tags();

    // a walk that keeps a checkpoint, a restore of that checkpoint, then a flush-all
    g[0] = push_group(4'hF, wide_ops(1'b0, 0));
    g[1] = push_group(4'hF, wide_ops(1'b1, 4));
    for (int i = 2; i < 6; i++) g[i] = push_group(4'hF, wide_ops(1'b0, 4 * i));
    wait_sent();
    cmd_retire(8 * gid_row[g[0]] + 7);
    wait_cmds();
    cmd_flush(8 * gid_row[g[3]] + 7);
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    g[6] = push_group(4'hF, wide_ops(1'b0, 20));
    wait_sent();
    clk_wait(4);
    cmd_flush(8 * gid_row[g[1]] + 3);
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    cmd_flush_all();
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    probe_map();
    flood_tags();
    flood_tags();
    check_stable_all("walk then restore");

    // a flush inside a row, then commit through that row
    g[0] = push_group(4'hF, wide_ops(1'b0, 8));
    wait_sent();
    cmd_flush(8 * gid_row[g[0]] + 3);
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    g[1] = push_group(4'hF, wide_ops(1'b0, 9));
    wait_sent();
    retire_all();
    clk_wait(RECOVERY_BOUND);
    for (int l = 0; l < 8; l++) check_log_entry(8 * gid_row[g[0]] + l);
    flood_tags();
    check_stable_all("flush inside a row");

    // narrow groups reuse rows that held wide groups
    traffic_with_retire(40, 1'b0);
    traffic_with_retire(48, 1'b1);
    for (int i = 0; i < 12; i++) check_log_entry(8 * range(0, 31) + range(0, 7));
    flood_tags();
    check_stable_all("row reuse");

    // two flushes into one group that holds a checkpoint
    g[0] = push_group(4'hF, wide_ops(1'b0, 0));
    g[1] = push_group(4'hF, wide_ops(1'b1, 2));
    g[2] = push_group(4'hF, wide_ops(1'b0, 1));
    wait_sent();
    row = gid_row[g[1]];
    cmd_flush(8 * row + 5);
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    g[3] = push_group(4'hF, wide_ops(1'b0, 3));
    wait_sent();
    cmd_flush(8 * row + 1);
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    probe_map();
    retire_all();
    clk_wait(RECOVERY_BOUND);
    check_stable_all("two flushes into a checkpoint group");

    // a dead lo record never frees its old tag
    ops = '0;
    ops[47:0] = mk_op(5, 1, 2, 3, 1'b1, 3'b111, 1'b0, 1'b0, 3'b000, 1'b0, 1'b0, 1'b0, 16'h1111);
    ops[95:48] = mk_op(6, 5, 5, 5, 1'b1, 3'b111, 1'b1, 1'b0, 3'b101, 1'b0, 1'b0, 1'b0, 16'h2222);
    g[0] = push_group(4'h3, ops);
    wait_sent();
    clk_wait(2);
    cmd_retire(8 * gid_row[g[0]] + 2);
    wait_cmds();
    clk_wait(8);
    cmd_flush_all();
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    traffic_with_retire(40, 1'b0);
    flood_tags();
    flood_tags();
    check_stable_all("dead lo record");

    // flush cut-off: a group sent in the cycle after the flush edge is dropped,
    // one sent two cycles after is renamed
    g[0] = push_group(4'hF, wide_ops(1'b0, 10));
    wait_sent();
    clk_wait(4);
    begin
      longint f = e_done + 3;
      rob_cmd_t c = '{default: 0};
      rob_cmd.push_back(c);
      rob_cmd.push_back(c);
      cmd_flush(8 * gid_row[g[0]] + 1);
      ops = '0;
      ops[47:0] = mk_op(12, 12, 12, 12, 1'b1, 3'b001, 1'b0, 1'b1, 3'b000, 1'b0, 1'b0, 1'b0, 16'hDEAD);
      g[1] = push_group(4'h1, ops, f + 1);
      ops = '0;
      ops[95:48] = mk_op(13, 12, 13, 14, 1'b1, 3'b111, 1'b1, 1'b0, 3'b010, 1'b0, 1'b0, 1'b0, 16'hBEEF);
      g[2] = push_group(4'h2, ops, f + 2);
      wait_cmds();
      wait_group(g[2], 200);
      if (gid_accept[g[1]] != f + 1 || gid_accept[g[2]] != f + 2) fail("bench: cut-off groups not sent on their edges");
      if (gid_state[g[1]] != 3) fail("a group sent in the cycle after the flush edge was not cancelled");
    end
    clk_wait(RECOVERY_BOUND);
    retire_all();
    clk_wait(RECOVERY_BOUND);
    check_stable_all("flush cut-off");
  endtask

  task automatic test_commit();
    logic [191:0] ops;
    int g[40];
    int cases = 0;
    rob_mode = 0;
    gen_mode = 0;
    credit_mode = 0;

    // two writers of one half in one commit batch, for every pair of lanes of a half,
    // to the same register and to registers one bit apart
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 2; b < 8; b += 2) begin
        for (int same = 0; same < 2; same++) begin
          int h = a & 1;
          int r0 = range(0, 31);
          int r1 = same ? r0 : r0 ^ (1 << (cases % 5));
          ops = '0;
          for (int k = 0; k < 4; k++) begin
            int dst = (k == a / 2) ? r0 : (k == b / 2) ? r1 : (r0 + 7 + 9 * k) % 32;
            if (dst == r1 && k != b / 2) dst = (dst + 3) % 32;
            if (dst == r0 && k != a / 2) dst = (dst + 5) % 32;
            ops[48*k +: 48] = mk_op(dst, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, 1'(h),
                                    3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
          end
          g[0] = push_group(4'hF, ops);
          wait_sent();
          clk_wait(2);
          retire_all();
          clk_wait(12);
          check_map_entry(2 * r0 + h);
          if (!same) check_map_entry(2 * r1 + h);
          cases++;
        end
      end
    end

    // walks and restores that undo every register in every lane
    for (int pass = 0; pass < 8; pass++) begin
      int turn = pass % 4;
      g[0] = push_group(4'hF, wide_ops(pass >= 4, range(0, 31)));
      for (int j = 0; j < 8; j++) begin
        for (int k = 0; k < 4; k++) begin
          ops[48*k +: 48] = mk_op(4 * j + (k + turn) % 4, range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()),
                                  1'b1, 1'b0, 3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
        end
        g[1 + j] = push_group(4'hF, ops);
      end
      wait_sent();
      clk_wait(2);
      cmd_flush(8 * gid_row[g[0]] + 7);
      wait_cmds();
      clk_wait(RECOVERY_BOUND);
      probe_map();
      retire_all();
      clk_wait(RECOVERY_BOUND);
    end
    check_stable_all("after walks and restores");

    // every tag given out after a checkpoint, high tags included, comes back at its restore;
    // each pass first moves all 64 halves to new tags, then a group of zero to seven new tags
    // shifts the lanes that the following tags land in, and the groups after the checkpoint
    // have eight, seven or six lanes, so that over the passes every tag is given out after
    // the checkpoint in every lane
    for (int pass = 0; pass < 16; pass++) begin
      int k = pass < 8 ? 1 : pass % 5 + 1;
      int lanes = pass < 8 ? 8 : 8 - pass % 3;
      int shift = pass % 8;
      for (int i = 0; i < 8; i++) g[i] = push_group(4'hF, wide_ops(1'b0, 4 * i));
      wait_sent();
      retire_all();
      clk_wait(RECOVERY_BOUND);

      // the highest tags are made free too, so that they are the last ones given out
      for (int m = 0; m < 64; m++) begin
        if (spec_map[m] >= 184) begin
          ops = '0;
          ops[47:0] = mk_op(m >> 1, 0, 0, 0, 1'b1, 3'b000, 1'b0, 1'(m & 1), 3'b000, 1'b0, 1'b0, 1'b0, 16'(rnd()));
          void'(push_group(4'h1, ops));
        end
      end
      wait_sent();
      retire_all();
      clk_wait(RECOVERY_BOUND);
      // groups that take exactly the 128 free tags, the checkpoint in group k
      begin
        int left = 128;
        int i = 0;
        while (left > 0) begin
          int n = (i == 0 && shift > 0) ? shift : (i <= k) ? 8 : lanes;
          if (n > left) n = left;
          ops = wide_ops(i == k, range(0, 31));
          for (int j = 0; j < 4; j++) begin
            if (2 * j + 1 >= n) ops[48*j + 24] = 1'b0;
            if (2 * j >= n) ops[48*j + 20] = 1'b0;
          end
          g[i] = push_group(4'hF, ops);
          left -= n;
          i++;
        end
      end
      clk_wait(200);
      check_status_partial("every tag in use");
      send_q.delete();
      cmd_flush(8 * gid_row[g[k]] + 7);
      wait_cmds();
      clk_wait(RECOVERY_BOUND);
      check_status_partial("after the restore");
      retire_all();
      clk_wait(RECOVERY_BOUND);
      flood_tags();
    end

    // a recovery clears the valid bits of the lanes after the target in every row,
    // so a serialize group fires once the log is empty
    for (int i = 0; i < 34; i++) begin
      int lane = 2 * range(0, 2) + 1;
      if (i % 2 == 1) void'(push_group(4'h1, mk_op(range(0, 31), 1, 2, 3, 1'b0, 3'b111, 1'b0, 1'b0, 3'b000, 1'b0, 1'b0,
                                                   1'b0, 16'h0)));
      g[0] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
      wait_sent();
      clk_wait(2);
      cmd_retire(8 * gid_row[g[0]] + lane);
      wait_cmds();
      clk_wait(2);
      cmd_flush(8 * gid_row[g[0]] + lane);
      wait_cmds();
      ops = '0;
      ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, 1'(rnd()),
                        3'(rnd()), 1'b0, 1'b1, 1'b0, 16'(rnd()));
      g[1] = push_group(4'h1, ops, e_done + 3);
      wait_group(g[1], 300);
      clk_wait(2);
      retire_all();
      clk_wait(4);
    end
    clk_wait(RECOVERY_BOUND);

    // a flush-all returns the in-flight vector, so a bit that commit failed to clear
    // frees a tag that is still mapped; a flood then hands it out twice
    for (int i = 0; i < 8; i++) begin
      flood_tags();
      traffic_with_retire(6, i % 2);
      for (int j = 0; j < 3; j++) void'(push_group(4'hF, wide_ops(1'b0, range(0, 31))));
      wait_sent();
      cmd_flush_all();
      wait_cmds();
      clk_wait(RECOVERY_BOUND);
      flood_tags();
    end

    // a retire that names the last retired record again retires nothing, also once commit has
    // stepped over a row that a flush at a lo record left with no valid lane
    for (int i = 0; i < 6; i++) begin
      int k = 1 + i % 3;
      g[0] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
      wait_sent();
      clk_wait(2);
      retire_all();
      clk_wait(12);
      g[1] = push_group(4'(1 << k), wide_ops(1'b0, range(0, 31)));
      wait_sent();
      clk_wait(2);
      cmd_flush(8 * gid_row[g[1]] + 2 * k);
      wait_cmds();
      clk_wait(RECOVERY_BOUND);
      g[2] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
      g[3] = push_group(4'hF, wide_ops(1'b0, range(0, 31)));
      wait_sent();
      clk_wait(2);
      cmd_retire(last_ret_idx);
      wait_cmds();
      clk_wait(12);
      check_status_partial("after a retire that names the last retired record again");
      void'(push_group(4'hF, wide_ops(1'b0, range(0, 31))));
      wait_sent();
      clk_wait(2);
      retire_all();
      clk_wait(RECOVERY_BOUND);
    end
    check_stable_all("after the commit test");
  endtask

  // reset of one or both domains during an access to a clk register
  task automatic reset_case(int kind, int offset);
    bit core = (kind != 1);
    bit slave = (kind != 0);
    int which = range(0, 4);
    logic [13:0] v_old = exp_dbg_sel;
    logic [13:0] v_new = 14'(rnd());
    int id;
    int id2;
    int first;
    ahb_rsp_t rsp;
    ahb_rsp_t rsp2;
    logic [31:0] d;
    realtime t_assert;
    logic [11:0] addr;
    bit write;
    logic [31:0] wdata;
    bit okay;

    // random start state
    random_phase(range(60, 250));
    gen_mode = range(0, 1);
    if (slave && offset < -1) offset = -1;

    if (v_new == v_old) v_new = v_old ^ 14'h2;
    case (which)
      0: begin addr = A_DBG_SEL; write = 1'b1; wdata = {18'h0, v_new}; end
      1: begin addr = A_DBG_SEL; write = 1'b0; wdata = 32'h0; end
      2: begin addr = A_CTRL; write = 1'b1; wdata = 32'h0; end
      3: begin addr = A_STATUS; write = 1'b0; wdata = 32'h0; end
      default: begin addr = A_GROUPS; write = 1'b0; wdata = 32'h0; end
    endcase

    // the access, with the reset asserted offset hclk cycles into its data phase, or
    // before its address phase for a negative offset
    @(posedge hclk);
    if (offset >= 0) begin
      id = ahb_issue(addr, write, wdata);
      while (ahb_rsp[id].addr_edge < 0) @(posedge hclk);
      repeat (offset) @(posedge hclk);
    end
    req_rst_low = core;
    req_hrst_low = slave;
    if (offset < 0) begin
      repeat (-offset - 1) @(posedge hclk);
      id = ahb_issue(addr, write, wdata);
    end
    while (req_rst_low || req_hrst_low) @(posedge hclk);
    t_assert = core ? rst_fall_time : hrst_fall_time;
    if (core) begin
      gen_mode = 0;
      rob_mode = 0;
      send_q.delete();
    end

    // an access that starts while the core is in reset ends with ERROR, ID reads normally
    if (core && !slave && offset % 3 == 0) begin
      hclk_wait(RESET_GRACE + 1);
      ahb_access(A_DBG_SEL, 1'b1, 32'h3FFF, rsp2);
      if (!rsp2.err) fail("access to a clk register during rst_n did not end with ERROR");
      ahb_access(A_ID, 1'b0, 32'h0, rsp2);
      if (rsp2.err || rsp2.rdata !== ID_VALUE) fail("ID not readable during rst_n");
    end

    // access in the first cycle after the release
    first = range(0, 3);
    ahb_gate = 1'b1;
    case (first)
      0: id2 = ahb_issue(A_DBG_SEL, 1'b1, 32'h0000_0A5C);
      1: id2 = ahb_issue(A_ID, 1'b0, 32'h0);
      2: id2 = ahb_issue(A_DBG_SEL, 1'b0, 32'h0);
      default: id2 = ahb_issue(A_STATUS, 1'b0, 32'h0);
    endcase
    release_resets(core, slave);
    ahb_wait(id, rsp);
    ahb_wait(id2, rsp2);
    if (rsp2.addr_edge != hrst_release_edge && slave) begin
      fail($sformatf("address phase of the first access at hclk edge %0d, hresetn released for edge %0d (kind %0d offset %0d)",
                     rsp2.addr_edge, hrst_release_edge, kind, offset));
    end

    // outcome of the interrupted access
    okay = rsp.done && !rsp.err && !rsp.aborted;
    if (core) begin
      if (okay && rsp.done_time > t_assert + 4 * 2.5) begin
        fail($sformatf("access to %03h in progress at rst_n ended with OKAY %0.3f ns after it", addr, rsp.done_time - t_assert));
      end
      if (okay && !write && addr == A_DBG_SEL && rsp.rdata[13:0] !== v_old) begin
        fail("read of DBG_SEL cut by rst_n returned a value that was never written");
      end
      exp_dbg_sel = '0;
      exp_hold = 1'b0;
    end else if (okay) begin
      if (which == 0) exp_dbg_sel = v_new;
      if (which == 1 && rsp.rdata[13:0] !== v_old) fail("DBG_SEL read wrong before hresetn");
    end

    // outcome of the first access after the release
    if (slave && !core && (rsp2.aborted || rsp2.err)) begin
      fail($sformatf("access in the first cycle after hresetn not performed (case %0d)", first));
    end
    if (first == 1 && (rsp2.err || rsp2.aborted || rsp2.rdata !== ID_VALUE)) fail("ID read in the first cycle after a reset failed");
    if (!rsp2.aborted && !rsp2.err) begin
      if (first == 0) exp_dbg_sel = 14'h0A5C;
      if (first == 2 && !(kind == 1 && which == 0 && !okay) && rsp2.rdata[13:0] !== exp_dbg_sel) begin
        fail($sformatf("DBG_SEL read %04h in the first cycle after reset case %0d, expected %04h", rsp2.rdata[13:0], kind, exp_dbg_sel));
      end
    end

    // registers afterwards
    hclk_wait(RESET_GRACE + 4);
    reg_read(A_DBG_SEL, d);
    if (kind == 1 && which == 0 && !okay && first != 0) begin
      if (d[13:0] !== v_old && d[13:0] !== v_new) fail($sformatf("DBG_SEL %04h after hresetn cut a write of %04h over %04h", d[13:0], v_new, v_old));
      exp_dbg_sel = d[13:0];
    end else if (d[13:0] !== exp_dbg_sel) begin
      fail($sformatf("DBG_SEL %04h after reset case %0d offset %0d, expected %04h", d[13:0], kind, offset, exp_dbg_sel));
    end
    reg_read(A_CTRL, d);
    if (d[0] !== exp_hold) fail($sformatf("CTRL.hold %0d after reset case %0d offset %0d, expected %0d", d[0], kind, offset, exp_hold));
    if (core) begin
      clk_wait(4);
      check_status_stable("after rst_n", 0, 0);
    end
  endtask

  // after rst_n the block holds exactly 32 credits
  task automatic credit_probe();
    int saved = credit_mode;
    credit_mode = 3;
    for (int i = 0; i < 5; i++) void'(push_group(4'hF, wide_ops(1'b0, range(0, 31))));
    clk_wait(60);
    if (outstanding != 32) fail($sformatf("receiver holds %0d micro-ops after reset with no credit returned, expected 32", outstanding));
    credit_mode = saved;
    burst_until = 0;
    credit_mode = 0;
    wait_sent();
    retire_all();
    clk_wait(RECOVERY_BOUND);
  endtask

  task automatic test_resets();
    int offsets = 14;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -3; offset < offsets; offset++) begin
        reset_case(kind, offset);
        if (kind != 1 && (offset % 5 == 0)) begin
          rob_mode = 0;
          gen_mode = 0;
          credit_probe();
        end
      end
    end
    // reset while a debug read waits for a bank port
    random_phase(200);
    void'(ahb_issue(A_DBG_LOG, 1'b0, 32'h0));
    hclk_wait(3);
    assert_resets(1'b1, 1'b0);
    gen_mode = 0;
    release_resets(1'b1, 1'b0);
    hclk_wait(20);
    drain();
    check_status_stable("after the last reset", 0, 0);
  endtask

  task automatic test_registers();
    logic [31:0] d;
    logic [31:0] stalls_before;
    ahb_rsp_t rsp;
    int gids[8];
    int uops;
    logic [11:0] unlisted [6] = '{12'h01C, 12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC};
    rob_mode = 0;
    gen_mode = 0;
    credit_mode = 0;

    // reset values
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(A_STATUS, 32'h0000_0080, 32'h0017_3FFF, "STATUS after reset");
    reg_expect(A_CTRL, 32'h0, 32'h3, "CTRL after reset");
    reg_expect(A_GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after reset");
    reg_expect(A_UOPS, 32'h0, 32'hFFFF_FFFF, "UOPS after reset");
    reg_expect(A_STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS after reset");
    reg_expect(A_FLUSHES, 32'h0, 32'hFFFF_FFFF, "FLUSHES after reset");
    reg_expect(A_DBG_SEL, 32'h0, 32'h3FFF, "DBG_SEL after reset");
    for (int m = 0; m < 64; m++) check_map_entry(m);

    // read and write every register, unlisted addresses read zero
    reg_write(A_DBG_SEL, 32'hFFFF_FFFF);
    reg_expect(A_DBG_SEL, 32'h3FFF, 32'h3FFF, "DBG_SEL all ones");
    reg_write(A_DBG_SEL, 32'h0000_2A55);
    reg_expect(A_DBG_SEL, 32'h2A55, 32'h3FFF, "DBG_SEL pattern");
    reg_write(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_GROUPS, 32'hFFFF_FFFF);
    reg_write(A_UOPS, 32'hFFFF_FFFF);
    reg_write(A_STALLS, 32'hFFFF_FFFF);
    reg_write(A_FLUSHES, 32'hFFFF_FFFF);
    reg_write(A_DBG_LOG, 32'hFFFF_FFFF);
    reg_write(A_DBG_MAP, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h0000_0080, 32'h0017_3FFF, "STATUS after writes");
    reg_expect(A_GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after a write");
    reg_expect(A_FLUSHES, 32'h0, 32'hFFFF_FFFF, "FLUSHES after a write");
    for (int i = 0; i < 6; i++) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, 32'hFFFF_FFFF, "unlisted address");
    end
    reg_expect(A_DBG_SEL, 32'h2A55, 32'h3FFF, "DBG_SEL after unlisted writes");
    reg_expect(A_CTRL, 32'h0, 32'h3, "CTRL after unlisted writes");

    // error responses
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      ahb_access(A_DBG_SEL, 1'b1, 32'h0000_1111, rsp, 3'(s));
      if (!rsp.err) fail($sformatf("write with hsize %0d did not end with ERROR", s));
      ahb_access(A_ID, 1'b0, 32'h0, rsp, 3'(s));
      if (!rsp.err) fail($sformatf("read with hsize %0d did not end with ERROR", s));
    end
    for (int a = 1; a < 4; a++) begin
      ahb_access(A_DBG_SEL | 12'(a), 1'b1, 32'h0000_1111, rsp);
      if (!rsp.err) fail($sformatf("unaligned write at %03h did not end with ERROR", A_DBG_SEL | 12'(a)));
      ahb_access(A_CTRL | 12'(a), 1'b1, 32'h0000_0001, rsp);
      if (!rsp.err) fail("unaligned write of CTRL did not end with ERROR");
      ahb_access(A_STATUS | 12'(a), 1'b0, 32'h0, rsp);
      if (!rsp.err) fail("unaligned read did not end with ERROR");
    end
    reg_expect(A_DBG_SEL, 32'h2A55, 32'h3FFF, "DBG_SEL after failed writes");
    reg_expect(A_CTRL, 32'h0, 32'h1, "CTRL after failed writes");

    // idle and busy transfers
    for (int i = 0; i < 4; i++) begin
      ahb_access(A_DBG_SEL, 1'b1, 32'h0000_0777, rsp, 3'd2, 2'(i % 2));
      if (rsp.err) fail("IDLE or BUSY transfer got ERROR");
    end
    reg_expect(A_DBG_SEL, 32'h2A55, 32'h3FFF, "DBG_SEL after IDLE and BUSY transfers");

    // address phase held by another slave's wait state
    fork
      begin
        @(negedge hclk);
        hready_stall = 1'b1;
        hclk_wait(3);
        @(negedge hclk);
        hready_stall = 1'b0;
      end
      begin
        @(negedge hclk);
        #0.1;
        ahb_access(A_DBG_SEL, 1'b1, 32'h0000_1234, rsp);
      end
    join
    if (rsp.err) fail("write with a stretched address phase got ERROR");
    exp_dbg_sel = 14'h1234;
    reg_expect(A_DBG_SEL, 32'h1234, 32'h3FFF, "DBG_SEL after a stretched address phase");

    // pipelined write then read of one address
    ahb_pipelined = 1'b1;
    begin
      int w1 = ahb_issue(A_DBG_SEL, 1'b1, 32'h0000_0321);
      int r1 = ahb_issue(A_DBG_SEL, 1'b0, 32'h0);
      int w2 = ahb_issue(A_CTRL, 1'b1, 32'h0000_0001);
      int r2 = ahb_issue(A_CTRL, 1'b0, 32'h0);
      int w3 = ahb_issue(A_CTRL, 1'b1, 32'h0000_0000);
      int r3 = ahb_issue(A_ID, 1'b0, 32'h0);
      ahb_rsp_t a;
      ahb_wait(w1, a);
      ahb_wait(r1, a);
      if (a.err || a.rdata[13:0] !== 14'h0321) fail("pipelined read after write of DBG_SEL returned the old value");
      ahb_wait(w2, a);
      ahb_wait(r2, a);
      if (a.err || a.rdata[0] !== 1'b1) fail("pipelined read after write of CTRL returned the old value");
      ahb_wait(w3, a);
      ahb_wait(r3, a);
      if (a.err || a.rdata !== ID_VALUE) fail("pipelined read of ID failed");
    end
    ahb_pipelined = 1'b0;
    exp_dbg_sel = 14'h0321;
    exp_hold = 1'b0;

    // counters with known traffic
    reg_write(A_CTRL, 32'h2);
    reg_expect(A_CTRL, 32'h0, 32'h3, "CTRL clear reads zero");
    uops = 0;
    for (int i = 0; i < 6; i++) begin
      logic [191:0] ops;
      logic [3:0] v = 4'(range(1, 15));
      for (int k = 0; k < 4; k++) ops[48*k +: 48] = rand_op(50, 80);
      gids[i] = push_group(v, ops, e_done + 10 * i);
      uops += $countones(lane_mask(v, ops));
    end
    wait_sent();
    clk_wait(10);
    reg_expect(A_GROUPS, 32'd6, 32'hFFFF_FFFF, "GROUPS");
    reg_expect(A_UOPS, 32'(uops), 32'hFFFF_FFFF, "UOPS");
    reg_expect(A_STALLS, 32'd0, 32'hFFFF_FFFF, "STALLS with no stall");
    reg_expect(A_FLUSHES, 32'd0, 32'hFFFF_FFFF, "FLUSHES");
    check_status_partial("six groups in flight");
    for (int m = 0; m < 64; m += 3) check_map_entry(m);
    for (int i = 0; i < 6; i++) begin
      for (int l = 0; l < 8; l++) check_log_entry(8 * gid_row[gids[i]] + l);
    end

    // hold stops firing, and each cycle with a group waiting is a stall
    reg_write(A_CTRL, 32'h1);
    clk_wait(3);
    hold_enforced = 1'b1;
    gids[0] = push_group(4'hF, wide_ops(1'b0, 3));
    clk_wait(20);
    begin
      ahb_rsp_t first_read;
      ahb_access(A_STALLS, 1'b0, 32'h0, first_read);
      clk_wait(100);
      ahb_access(A_STALLS, 1'b0, 32'h0, rsp);
      d = rsp.rdata - first_read.rdata;
      if (int'(d) < rsp.addr_clk - first_read.addr_clk - 4 || int'(d) > rsp.addr_clk - first_read.addr_clk + 4) begin
        fail($sformatf("STALLS grew by %0d over %0d cycles of hold", d, rsp.addr_clk - first_read.addr_clk));
      end
    end
    reg_expect(A_CTRL, 32'h1, 32'h3, "CTRL hold");
    begin
      int id = ahb_issue(A_CTRL, 1'b1, 32'h0);
      while (ahb_rsp[id].addr_edge < 0) @(posedge hclk);
      hold_enforced = 1'b0;
      ahb_wait(id, rsp);
      exp_hold = 1'b0;
    end
    wait_group(gids[0], 100);
    clk_wait(10);
    reg_read(A_STALLS, stalls_before);
    clk_wait(50);
    reg_read(A_STALLS, d);
    if (d != stalls_before) fail("STALLS grew with no group waiting");

    // retire and check the commit side
    retire_all();
    clk_wait(RECOVERY_BOUND);
    check_status_stable("after retire");
    for (int m = 0; m < 64; m++) check_map_entry(m);

    // checkpoints in use and flushes counted
    reg_write(A_CTRL, 32'h2);
    for (int i = 0; i < 8; i++) gids[i] = push_group(4'hF, wide_ops(1'b1, range(0, 31)));
    wait_sent();
    clk_wait(6);
    reg_read(A_STATUS, d);
    num_ckpt = int'(d[18:16]);
    if (num_ckpt < 2 || num_ckpt > 6) fail($sformatf("STATUS shows %0d checkpoints with 8 ckpt groups in flight", num_ckpt));
    if (want_ckpt != 0 && num_ckpt != want_ckpt) fail($sformatf("STATUS shows %0d checkpoints, the design has %0d", num_ckpt, want_ckpt));
    cmd_flush(8 * gid_row[gids[num_ckpt - 1]] + 7);
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    reg_read(A_STATUS, d);
    if (int'(d[18:16]) != num_ckpt) fail($sformatf("STATUS checkpoints %0d after flush, expected %0d", d[18:16], num_ckpt));
    cmd_flush(8 * gid_row[gids[1]] + 2);
    wait_cmds();
    clk_wait(RECOVERY_BOUND);
    reg_read(A_STATUS, d);
    if (d[18:16] !== 3'd1) fail($sformatf("STATUS checkpoints %0d after a flush into the second group, expected 1", d[18:16]));
    reg_expect(A_FLUSHES, 32'd2, 32'hFFFF_FFFF, "FLUSHES after two flushes");
    reg_expect(A_GROUPS, 32'd8, 32'hFFFF_FFFF, "GROUPS after checkpoint groups");
    probe_map();
    retire_all();
    clk_wait(RECOVERY_BOUND);
    check_status_stable("after checkpoint flushes");

    // recovery seen in STATUS during a long walk
    for (int i = 0; i < 28; i++) begin
      logic [191:0] ops = '0;
      ops[47:0] = mk_op(range(0, 31), range(0, 31), range(0, 31), range(0, 31), 1'b1, 3'(rnd()), 1'b0, 1'(rnd()),
                        3'(rnd()), 1'b0, 1'b0, 1'b0, 16'(rnd()));
      void'(push_group(4'h1, ops));
    end
    wait_sent();
    // a second flush to the same record during the walk is ignored and not counted,
    // an older one extends the recovery
    reg_write(A_CTRL, 32'h2);
    begin
      int id;
      ahb_rsp_t a;
      int p1 = flight[20].idx;
      int p2 = flight[6].idx;
      cmd_flush(p1);
      rob_cmd.push_back('{default: 0});
      cmd_flush(p1);
      rob_cmd.push_back('{default: 0});
      cmd_flush(p2);
      wait_cmds();
      id = ahb_issue(A_STATUS, 1'b0, 32'h0);
      ahb_wait(id, a);
      if (verbose) $display("registers: STATUS during the walk %08h", a.rdata);
      if (a.rdata[20] !== 1'b1) fail($sformatf("STATUS shows no recovery during a walk of about 20 rows (%08h)", a.rdata));
    end
    clk_wait(RECOVERY_BOUND);
    reg_expect(A_FLUSHES, 32'd2, 32'hFFFF_FFFF, "FLUSHES after an ignored and an extending flush");
    clk_wait(RECOVERY_BOUND);
    for (int i = 0; i < 12; i++) check_log_entry(range(0, 255));
    retire_all();
    clk_wait(RECOVERY_BOUND);
    check_status_stable("after the long walk");
    for (int m = 0; m < 64; m += 5) check_map_entry(m);

    // reset values return after rst_n
    reg_write(A_CTRL, 32'h1);
    reg_write(A_DBG_SEL, 32'h0000_3ABC);
    assert_resets(1'b1, 1'b0);
    release_resets(1'b1, 1'b0);
    hclk_wait(8);
    exp_hold = 1'b0;
    exp_dbg_sel = '0;
    reg_expect(A_CTRL, 32'h0, 32'h3, "CTRL after rst_n");
    reg_expect(A_DBG_SEL, 32'h0, 32'h3FFF, "DBG_SEL after rst_n");
    reg_expect(A_GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after rst_n");
    reg_expect(A_FLUSHES, 32'h0, 32'hFFFF_FFFF, "FLUSHES after rst_n");
    reg_expect(A_STATUS, 32'h0000_0080, 32'h0017_3FFF, "STATUS after rst_n");
    for (int m = 0; m < 64; m += 7) check_map_entry(m);
  endtask

  // run

  task automatic engine_loop();
    forever begin
      engine_step();
      @(negedge clk);
    end
  endtask

  task automatic bfm_loop();
    forever begin
      bfm_step();
      @(negedge hclk);
    end
  endtask

  initial begin : main
    real period;
    period = 1.176;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    trace_on = $test$plusargs("trace");
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("edge_limit=%d", edge_limit));
    void'($value$plusargs("num_ckpt=%d", want_ckpt));
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (rng_state == 0) rng_state = 1;
    for (int i = 0; i < 8; i++) void'(rnd());
    sb_reset();
    for (int i = 0; i < 256; i++) begin
      log_img[i] = '0;
      for (int j = 0; j < 4; j++) begin
        hist_rec[i][j] = '0;
        hist_edge[i][j] = 0;
      end
    end

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #0.3;
        forever begin
          #1.25;
          hclk = ~hclk;
        end
      end
      engine_loop();
      bfm_loop();
    join_none

    power_on();
    started = 1'b1;
    if (!(test_name inside {"workload", "random", "ckpt", "full", "credits", "review", "commit", "resets", "registers"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    wait (finished);
    clk_wait(4);
    if (!failed) begin
      $display("run: %0d clk cycles", e_done);
      $display("BENCH PASS");
    end
    $finish;
  end

  // one process per test keeps each test in a coroutine of its own
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ckpt") begin
      test_ckpt();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "full") begin
      test_full();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "credits") begin
      test_credits();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "review") begin
      test_review();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "commit") begin
      test_commit();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finished = 1'b1;
    end
  end

endmodule
