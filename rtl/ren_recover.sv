module ren_recover
  import ren_pkg::*;
#(
  parameter int NUM_CKPT = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               rob_flush_valid,
  input  logic                               rob_flush_all,
  input  idx_t                               rob_flush_idx,
  input  row_t                               oldest_row,
  input  idx_t                               retire_idx,
  input  logic                               commit_idle,
  input  logic [NUM_ROWS-1:0][NUM_LANES-1:0] row_valid,
  input  row_t                               head,
  input  logic [NUM_CKPT-1:0]                ckpt_in_use,
  input  row_t [NUM_CKPT-1:0]                ckpt_row,
  input  logic                               rd_walk,
  input  row_t                               rd_row,
  input  rec_t [NUM_LANES-1:0]               rd_rec,
  output logic                               cut,
  output logic                               busy,
  output logic                               taken,
  output logic                               retire_set,
  output idx_t                               retire_value,
  output logic                               head_set,
  output row_t                               head_value,
  output logic                               clear_en,
  output logic                               inval_en,
  output row_t                               clear_row,
  output logic [NUM_LANES-1:0]               clear_lane,
  output logic [NUM_CKPT-1:0]                release_ckpt,
  output logic                               release_all,
  output logic                               restore,
  output logic [$clog2(NUM_CKPT)-1:0]        restore_sel,
  output logic                               walk_rd,
  output row_t                               walk_row,
  output logic [NUM_LANES-1:0]               undo
);

  localparam int SEL_BITS = $clog2(NUM_CKPT);

  typedef enum logic [3:0] {
    IDLE,
    ADJUST,
    SELECT,
    RESTORE,
    WALK,
    DRAIN,
    LAST,
    WAIT_ALL,
    ALL
  } state_t;

  state_t state;

  // flush request of the last edge
  logic req;
  logic req_all;
  idx_t req_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      req_all <= 1'b0;
    end else begin
      req <= rob_flush_valid | rob_flush_all;
      req_all <= rob_flush_all;
    end
  end

  always_ff @(posedge clk) begin
    req_idx <= rob_flush_idx;
  end

  assign cut = req;
  assign busy = (state != IDLE) | req;

  // ages count from the record before the retire pointer, which P never precedes, and from the row
  // before the oldest row that commit still needs
  idx_t base;
  row_t base_row;

  assign base = retire_idx - 8'd1;
  assign base_row = oldest_row - 5'd1;

  // current and pending targets
  logic target_all;
  idx_t target;
  logic pend;
  logic pend_all;
  idx_t pend_idx;
  logic eff_all;
  idx_t eff_idx;
  logic older;
  logic pend_next;
  logic pend_all_next;
  idx_t pend_idx_next;

  assign eff_all = pend ? pend_all : target_all;
  assign eff_idx = pend ? pend_idx : target;
  assign older = (8'(req_idx - base)) < (8'(eff_idx - base));

  always_comb begin
    pend_next = pend;
    pend_all_next = pend_all;
    pend_idx_next = pend_idx;
    taken = 1'b0;
    if (req & (state != IDLE)) begin
      if (req_all) begin
        pend_next = 1'b1;
        pend_all_next = 1'b1;
        taken = 1'b1;
      end else if (~eff_all & older) begin
        pend_next = 1'b1;
        pend_all_next = 1'b0;
        pend_idx_next = req_idx;
        taken = 1'b1;
      end
    end else if (req) begin
      taken = 1'b1;
    end
  end

  // adjust P: a lo record of a pair moves back one, and the target holds the result from SELECT on
  idx_t                 first;
  logic [NUM_LANES-1:0] first_valid;
  logic                 lo_first;
  idx_t                 survivor;
  row_t                 survivor_row;
  logic [NUM_LANES-1:0] after;

  assign first = target_all ? retire_idx : target;
  assign first_valid = row_valid[first[7:3]];
  assign lo_first = ~first[0] & first_valid[first[2:0]] & first_valid[first[2:0] + 3'd1];
  assign survivor = first - {7'd0, lo_first};
  assign survivor_row = target[7:3];
  assign after = ~((NUM_LANES'(2) << target[2:0]) - NUM_LANES'(1));

  // oldest checkpoint at or after the group of P, and those holding younger records
  logic                 younger_lanes;
  row_t                 survivor_age;
  row_t [NUM_CKPT-1:0]  age;
  logic [NUM_CKPT-1:0]  candidate;
  logic [NUM_CKPT-1:0]  oldest_hot;
  logic                 found;
  logic [SEL_BITS-1:0]  oldest;
  row_t                 oldest_ckpt_row;
  logic [NUM_CKPT-1:0]  younger;

  assign younger_lanes = |(row_valid[survivor_row] & after);
  assign survivor_age = survivor_row - base_row;
  assign found = |candidate;

  // checkpoints in use sit in distinct rows, so one compare per pair finds the oldest
  always_comb begin
    for (int c = 0; c < NUM_CKPT; c++) begin
      age[c] = ckpt_row[c] - base_row;
      candidate[c] = ckpt_in_use[c] & (age[c] >= survivor_age);
      younger[c] = ckpt_in_use[c] &
                   ((age[c] > survivor_age) | ((ckpt_row[c] == survivor_row) & younger_lanes));
    end
    for (int c = 0; c < NUM_CKPT; c++) begin
      oldest_hot[c] = candidate[c];
      for (int d = 0; d < NUM_CKPT; d++) begin
        if ((d != c) & candidate[d] & (age[d] < age[c])) begin
          oldest_hot[c] = 1'b0;
        end
      end
    end
    oldest = '0;
    oldest_ckpt_row = '0;
    for (int c = 0; c < NUM_CKPT; c++) begin
      if (oldest_hot[c]) begin
        oldest = oldest | SEL_BITS'(c);
        oldest_ckpt_row = oldest_ckpt_row | ckpt_row[c];
      end
    end
  end

  // state machine
  logic finish;
  row_t walk_next;

  assign finish = (state == LAST) | (state == ALL);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pend <= 1'b0;
      pend_all <= 1'b0;
    end else begin
      pend <= pend_next;
      pend_all <= pend_all_next;
      case (state)
        IDLE: begin
          if (req) begin
            state <= ADJUST;
          end
        end
        ADJUST: begin
          state <= SELECT;
        end
        SELECT: begin
          if (target_all) begin
            state <= WAIT_ALL;
          end else if (found) begin
            state <= RESTORE;
          end else begin
            state <= WALK;
          end
        end
        RESTORE: begin
          state <= WALK;
        end
        WALK: begin
          if (walk_row == survivor_row) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= LAST;
        end
        WAIT_ALL: begin
          if (commit_idle) begin
            state <= ALL;
          end
        end
        default: begin
          if (pend_next) begin
            state <= ADJUST;
            pend <= 1'b0;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign walk_next = (state == SELECT) ? (found ? oldest_ckpt_row : head - 5'd1) : walk_row - 5'd1;

  always_ff @(posedge clk) begin
    if ((state == IDLE) & req) begin
      target_all <= req_all;
      target <= req_idx;
    end else if (finish & pend_next) begin
      target_all <= pend_all_next;
      target <= pend_idx_next;
    end else if (state == ADJUST) begin
      target <= survivor;
    end
    pend_idx <= pend_idx_next;
    if ((state == SELECT) | (state == WALK)) begin
      walk_row <= walk_next;
    end
    if ((state == SELECT) & found) begin
      restore_sel <= oldest;
    end
  end

  // outputs
  assign retire_set = (state == SELECT) &
                      (target_all | ((8'(retire_idx - base)) > (8'(target - base))));
  assign retire_value = target;
  assign head_set = (state == SELECT);
  assign head_value = survivor_row + 5'd1;
  assign clear_en = (state == SELECT);
  assign inval_en = finish;
  assign clear_row = survivor_row;
  assign clear_lane = after;
  assign release_ckpt = ((state == SELECT) & ~target_all) ? younger : '0;
  assign release_all = (state == ALL);
  assign restore = (state == RESTORE);
  assign walk_rd = (state == WALK);

  // records of the walk younger than P
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      undo[l] = rd_walk & rd_rec[l].valid & is_tag(rd_rec[l].new_tag) &
                ((rd_row != survivor_row) | after[l]);
    end
  end

endmodule
