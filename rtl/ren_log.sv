module ren_log
  import ren_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            fire,
  input  logic [NUM_LANES-1:0]            fire_lane,
  input  logic                            head_set,
  input  row_t                            head_value,
  output row_t                            head,
  input  row_t                            tail,
  output logic [4:0]                      rows,
  output logic [NUM_ROWS-1:0][NUM_LANES-1:0] row_valid,
  input  logic                            clear_en,
  input  logic                            inval_en,
  input  row_t                            clear_row,
  input  logic [NUM_LANES-1:0]            clear_lane,
  input  logic                            r_valid,
  input  row_t                            r_row,
  input  rec_t [NUM_LANES-1:0]            r_rec,
  input  logic                            walk_rd,
  input  row_t                            walk_row,
  input  logic                            commit_req,
  input  logic [NUM_LANES-1:0]            commit_lane,
  input  row_t [NUM_LANES-1:0]            commit_row,
  output logic                            commit_go,
  input  logic                            debug_req,
  input  idx_t                            debug_idx,
  output logic                            debug_go,
  output logic                            debug_valid,
  output rec_t                            debug_rec,
  output logic                            issue_commit,
  output logic                            rd_walk,
  output logic                            rd_commit,
  output row_t                            rd_row,
  output rec_t [NUM_LANES-1:0]            rd_rec
);

  // head row and rows in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else if (head_set) begin
      head <= head_value;
    end else if (fire) begin
      head <= head + 5'd1;
    end
  end

  assign rows = head - tail;

  // lanes of each row that hold a valid record
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else begin
      for (int r = 0; r < NUM_ROWS; r++) begin
        if (fire & (head == row_t'(r))) begin
          row_valid[r] <= fire_lane;
        end else if (clear_en & (clear_row == row_t'(r))) begin
          row_valid[r] <= row_valid[r] & ~clear_lane;
        end
      end
    end
  end

  // Each bank read port serves the walk first, then commit, then a debug read. A debug read that has
  // waited 16 cycles goes ahead of commit.
  logic [4:0] debug_wait;
  logic       debug_aged;

  assign debug_aged = debug_wait[4];
  assign commit_go = commit_req & ~walk_rd & ~(debug_req & debug_aged);
  assign debug_go = debug_req & ~walk_rd & (debug_aged | ~commit_req);

  always_ff @(posedge clk) begin
    if (rst | debug_go) begin
      debug_wait <= 5'd0;
    end else if (debug_req & ~debug_aged) begin
      debug_wait <= debug_wait + 5'd1;
    end
  end

  // write port: records of the group in R, else lanes written invalid
  logic [NUM_LANES-1:0]                  rd_en;
  row_t [NUM_LANES-1:0]                  rd_addr;
  logic [NUM_LANES-1:0][WORD_BITS-1:0]   rd_word;
  logic [NUM_LANES-1:0]                  wr_en;
  row_t                                  wr_row;
  logic [NUM_LANES-1:0][WORD_BITS-1:0]   wr_word;

  always_comb begin
    wr_row = r_valid ? r_row : clear_row;
    for (int l = 0; l < NUM_LANES; l++) begin
      wr_en[l] = r_valid | (inval_en & clear_lane[l]);
      wr_word[l] = r_valid ? {{(WORD_BITS - REC_BITS){1'b0}}, r_rec[l]} : '0;
      rd_en[l] = walk_rd | (commit_go & commit_lane[l]) | (debug_go & (debug_idx[2:0] == 3'(l)));
      if (walk_rd) begin
        rd_addr[l] = walk_row;
      end else if (commit_go) begin
        rd_addr[l] = commit_row[l];
      end else begin
        rd_addr[l] = debug_idx[7:3];
      end
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_bank
    ren_log_bank u_bank (
      .clk    (clk),
      .rd_en  (rd_en[l]),
      .rd_row (rd_addr[l]),
      .rd_data(rd_word[l]),
      .wr_en  (wr_en[l]),
      .wr_row (wr_row),
      .wr_data(wr_word[l])
    );
  end

  // read register, filled the cycle after the banks are read
  logic       issue_walk;
  logic       issue_debug;
  row_t       issue_row;
  logic [2:0] issue_lane;
  logic       rd_debug;
  logic [2:0] rd_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_walk <= 1'b0;
      issue_commit <= 1'b0;
      issue_debug <= 1'b0;
      rd_walk <= 1'b0;
      rd_commit <= 1'b0;
      rd_debug <= 1'b0;
    end else begin
      issue_walk <= walk_rd;
      issue_commit <= commit_go;
      issue_debug <= debug_go;
      rd_walk <= issue_walk;
      rd_commit <= issue_commit;
      rd_debug <= issue_debug;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_rd) begin
      issue_row <= walk_row;
    end
    if (debug_go) begin
      issue_lane <= debug_idx[2:0];
    end
    if (issue_walk) begin
      rd_row <= issue_row;
    end
    if (issue_debug) begin
      rd_lane <= issue_lane;
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      if (issue_walk | issue_commit | (issue_debug & (issue_lane == 3'(l)))) begin
        rd_rec[l] <= rd_word[l][REC_BITS-1:0];
      end
    end
  end

  assign debug_valid = rd_debug;
  assign debug_rec = rd_rec[rd_lane];

endmodule
