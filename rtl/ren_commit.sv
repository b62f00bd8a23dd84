module ren_commit
  import ren_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               rob_ret_valid,
  input  idx_t                               rob_ret_idx,
  input  logic                               retire_set,
  input  idx_t                               retire_value,
  input  logic [NUM_ROWS-1:0][NUM_LANES-1:0] row_valid,
  input  row_t                               head,
  input  logic                               busy,
  input  logic                               head_set,
  input  row_t                               head_value,
  output logic                               commit_req,
  output logic [NUM_LANES-1:0]               commit_lane,
  output row_t [NUM_LANES-1:0]               commit_row,
  input  logic                               commit_go,
  input  logic                               issued,
  input  logic                               rd_commit,
  input  rec_t [NUM_LANES-1:0]               rd_rec,
  output logic [NUM_LANES-1:0]               old_valid,
  output tag_t [NUM_LANES-1:0]               old_tag,
  output logic [NUM_LANES-1:0]               new_valid,
  output tag_t [NUM_LANES-1:0]               new_tag,
  output row_t                               tail,
  output idx_t                               retire_idx,
  output row_t                               oldest_row,
  output logic                               idle,
  output tag_t [1:0][NUM_REGS-1:0]           ret_map
);

  idx_t next_idx;

  assign tail = next_idx[7:3];

  // retire pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_idx <= 8'hff;
    end else if (retire_set) begin
      retire_idx <= retire_value;
    end else if (rob_ret_valid) begin
      retire_idx <= rob_ret_idx;
    end
  end

  // last record that commit may pass
  row_t                 ret_row;
  logic [2:0]           ret_lane;
  logic [NUM_LANES-1:0] ret_valid;
  logic [NUM_LANES-1:0] above;
  logic                 lo_pending;
  idx_t                 limit;

  assign ret_row = retire_idx[7:3];
  assign ret_lane = retire_idx[2:0];
  assign ret_valid = row_valid[ret_row];
  assign above = ret_valid & ~((NUM_LANES'(2) << ret_lane) - NUM_LANES'(1));

  // a pair retires whole, and empty lanes after the last retired record are passed
  assign lo_pending = ~ret_lane[0] & ret_valid[ret_lane] & ret_valid[ret_lane + 3'd1];

  always_comb begin
    if (lo_pending) begin
      limit = retire_idx - 8'd1;
    end else if (above == '0) begin
      limit = {ret_row, 3'b111};
    end else begin
      limit = retire_idx;
    end
  end

  // A recovery can leave the row of P in flight with no valid lane, which no retire will ever name.
  // Commit steps over such a row on its own and marks that it has passed the retire pointer. A later
  // recovery can release that row again, and then the commit pointer goes back to the new head.
  logic beyond;
  logic skip;
  logic rewind;
  idx_t pending;
  logic [3:0] window;

  assign pending = beyond ? 8'd0 : limit + 8'd1 - next_idx;
  assign skip = ~busy & (pending == 8'd0) & (next_idx[2:0] == 3'd0) & (next_idx[7:3] != head) &
                (row_valid[next_idx[7:3]] == '0);
  assign oldest_row = beyond ? ret_row + 5'd1 : next_idx[7:3];
  assign rewind = head_set & beyond & (5'(next_idx[7:3] - oldest_row) > 5'(head_value - oldest_row));

  // a retire that names the last retired record again moves nothing, so it leaves the flag set
  always_ff @(posedge clk) begin
    if (rst | (rob_ret_valid & (rob_ret_idx != retire_idx))) begin
      beyond <= 1'b0;
    end else if (skip) begin
      beyond <= 1'b1;
    end
  end

  // window of up to eight records
  assign window = (pending > 8'd8) ? 4'd8 : pending[3:0];
  assign commit_req = (window != 4'd0);

  logic [NUM_LANES-1:0]      lane_in;
  logic [NUM_LANES-1:0][2:0] lane_pos;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_pos[l] = 3'(l) - next_idx[2:0];
      lane_in[l] = {1'b0, lane_pos[l]} < window;
      commit_row[l] = next_idx[7:3] + ((3'(l) < next_idx[2:0]) ? 5'd1 : 5'd0);
      commit_lane[l] = lane_in[l] & row_valid[commit_row[l]][l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_idx <= 8'd0;
    end else if (commit_go) begin
      next_idx <= next_idx + {4'd0, window};
    end else if (skip) begin
      next_idx <= next_idx + 8'd8;
    end else if (rewind) begin
      next_idx <= {head_value, 3'd0};
    end
  end

  // lanes follow the bank read to the read register
  logic [NUM_LANES-1:0]      issued_lane;
  logic [NUM_LANES-1:0][2:0] issued_pos;
  logic [NUM_LANES-1:0]      apply_lane;
  logic [NUM_LANES-1:0][2:0] apply_pos;

  always_ff @(posedge clk) begin
    if (commit_go) begin
      issued_lane <= commit_lane;
      issued_pos <= lane_pos;
    end
    if (issued) begin
      apply_lane <= issued_lane;
      apply_pos <= issued_pos;
    end
  end

  assign idle = ~commit_req & ~issued & ~rd_commit;

  // apply the records
  logic [NUM_LANES-1:0] live;
  logic [NUM_LANES-1:0] writes;
  logic [NUM_LANES-1:0] youngest;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      live[l] = rd_commit & apply_lane[l] & rd_rec[l].valid;
      writes[l] = live[l] & is_tag(rd_rec[l].new_tag);
      old_valid[l] = writes[l];
      old_tag[l] = rd_rec[l].old_tag;
      new_valid[l] = writes[l];
      new_tag[l] = rd_rec[l].new_tag;
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      youngest[l] = writes[l];
      for (int m = 0; m < NUM_LANES; m++) begin
        if ((m != l) & writes[m] & (apply_pos[m] > apply_pos[l]) &
            (rd_rec[m].areg == rd_rec[l].areg) & (rd_rec[m].half == rd_rec[l].half)) begin
          youngest[l] = 1'b0;
        end
      end
    end
  end

  // retirement map
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar r = 0; r < NUM_REGS; r++) begin : g_entry
      logic hit;
      tag_t value;
      tag_t held;
      logic gclk;

      always_comb begin
        hit = 1'b0;
        value = '0;
        for (int l = 0; l < NUM_LANES; l++) begin
          if (youngest[l] & (rd_rec[l].half == 1'(h)) & (rd_rec[l].areg == areg_t'(r))) begin
            hit = 1'b1;
            value = value | rd_rec[l].new_tag;
          end
        end
      end

      ren_cg u_cg (
        .clk    (clk),
        .en     (rst | hit),
        .test_en(scan_en),
        .gclk   (gclk)
      );

      always_ff @(posedge gclk) begin
        held <= rst ? reset_tag(h, r) : value;
      end

      assign ret_map[h][r] = held;
    end
  end

endmodule
