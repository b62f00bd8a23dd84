module ren_free
  import ren_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     fire,
  input  logic [3:0]               need,
  output tag_t [NUM_LANES-1:0]     pick,
  output logic [3:0]               pick_count,
  output logic [NUM_TAGS-1:0]      fire_mask,
  input  logic [NUM_LANES-1:0]     commit_old_valid,
  input  tag_t [NUM_LANES-1:0]     commit_old,
  input  logic [NUM_LANES-1:0]     commit_new_valid,
  input  tag_t [NUM_LANES-1:0]     commit_new,
  input  logic [NUM_LANES-1:0]     undo_valid,
  input  tag_t [NUM_LANES-1:0]     undo_new,
  input  logic                     restore,
  input  logic [NUM_TAGS-1:0]      restore_since,
  input  logic                     flush_all,
  output logic [7:0]               free_count
);

  logic [NUM_TAGS-1:0] free_vec;
  logic [NUM_TAGS-1:0] in_flight;

  function automatic logic tag_hit(input logic [NUM_LANES-1:0] valid, input tag_t [NUM_LANES-1:0] tags,
                                   input tag_t tag);
    logic hit;
    hit = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      hit = hit | (valid[l] & (tags[l] == tag));
    end
    return hit;
  endfunction

  // ranks of free tags inside each segment of 24

  logic [NUM_SEGS-1:0][2:0][3:0]          byte_count;
  logic [NUM_SEGS-1:0][SEG_BITS-1:0][4:0] rank;
  logic [NUM_SEGS-1:0][3:0]               seg_count;

  // counts of the lower bits of a byte, from pair and quad sums
  function automatic logic [7:0][2:0] byte_rank(input logic [6:0] bits);
    logic [1:0] pair0;
    logic [1:0] pair2;
    logic [1:0] pair4;
    logic [2:0] quad;
    pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
    pair2 = {1'b0, bits[2]} + {1'b0, bits[3]};
    pair4 = {1'b0, bits[4]} + {1'b0, bits[5]};
    quad = {1'b0, pair0} + {1'b0, pair2};
    byte_rank[0] = 3'd0;
    byte_rank[1] = {2'd0, bits[0]};
    byte_rank[2] = {1'b0, pair0};
    byte_rank[3] = {1'b0, pair0} + {2'd0, bits[2]};
    byte_rank[4] = quad;
    byte_rank[5] = quad + {2'd0, bits[4]};
    byte_rank[6] = quad + {1'b0, pair4};
    byte_rank[7] = quad + {1'b0, pair4} + {2'd0, bits[6]};
  endfunction

  always_comb begin
    for (int s = 0; s < NUM_SEGS; s++) begin
      logic [NUM_LANES-1:0][2:0] lower;
      logic [4:0]                base;
      base = 5'd0;
      for (int b = 0; b < 3; b++) begin
        lower = byte_rank(free_vec[SEG_BITS*s + 8*b +: 7]);
        byte_count[s][b] = {1'b0, lower[7]} + {3'd0, free_vec[SEG_BITS*s + 8*b + 7]};
        for (int p = 0; p < 8; p++) begin
          rank[s][8*b+p] = base + {2'd0, lower[p]};
        end
        base = base + {1'b0, byte_count[s][b]};
      end
      seg_count[s] = (base > 5'd8) ? 4'd8 : base[3:0];
    end
  end

  // lowest eight free tags of each segment, in order
  tag_t [NUM_SEGS-1:0][NUM_LANES-1:0] seg_tag;

  always_comb begin
    for (int s = 0; s < NUM_SEGS; s++) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        seg_tag[s][i] = '0;
        for (int j = 0; j < SEG_BITS; j++) begin
          if (free_vec[SEG_BITS*s + j] & (rank[s][j] == 5'(i))) begin
            seg_tag[s][i] = seg_tag[s][i] | tag_t'(SEG_BITS*s + j);
          end
        end
      end
    end
  end

  // segment offsets, saturated at eight
  logic [NUM_SEGS:0][3:0] seg_base;

  always_comb begin
    for (int s = 0; s <= NUM_SEGS; s++) begin
      logic [6:0] sum;
      sum = 7'd0;
      for (int t = 0; t < s; t++) begin
        sum = sum + {3'd0, seg_count[t]};
      end
      seg_base[s] = (sum > 7'd8) ? 4'd8 : sum[3:0];
    end
  end

  // shift and merge into one ascending list
  tag_t [NUM_LANES-1:0] cand;
  logic [3:0]           avail;
  logic [3:0]           room;

  assign avail = seg_base[NUM_SEGS];

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      cand[i] = '0;
      for (int s = 0; s < NUM_SEGS; s++) begin
        for (int m = 0; m <= i; m++) begin
          if (seg_base[s] == 4'(i - m)) begin
            cand[i] = cand[i] | seg_tag[s][m];
          end
        end
      end
    end
  end

  // pick register
  logic [3:0] used;
  logic [3:0] keep;
  logic [3:0] take;
  tag_t [NUM_LANES-1:0] pick_next;

  assign used = fire ? need : 4'd0;
  assign keep = pick_count - used;
  assign room = 4'd8 - keep;
  assign take = (room > avail) ? avail : room;

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      pick_next[i] = '0;
      for (int u = 0; u <= NUM_LANES; u++) begin
        if ((used == 4'(u)) & (i + u < NUM_LANES)) begin
          pick_next[i] = pick[i+u];
        end
      end
      for (int c = 0; c <= i; c++) begin
        if (keep == 4'(i - c)) begin
          pick_next[i] = cand[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pick <= pick_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_count <= 4'd0;
    end else begin
      pick_count <= keep + take;
    end
  end

  // tags moved into the pick register: a free tag ranks below the free count anyway, so the room alone
  // bounds the rank and the long sum of all segments stays out of this path
  logic [NUM_TAGS-1:0] taken;

  always_comb begin
    for (int s = 0; s < NUM_SEGS; s++) begin
      logic [3:0] seg_take;
      seg_take = (room > seg_base[s]) ? room - seg_base[s] : 4'd0;
      for (int j = 0; j < SEG_BITS; j++) begin
        taken[SEG_BITS*s + j] = free_vec[SEG_BITS*s + j] & (rank[s][j] < {1'b0, seg_take});
      end
    end
  end

  // tags given out by this fire, and tags coming back
  logic [NUM_LANES-1:0] fire_used;
  logic [NUM_TAGS-1:0]  commit_old_mask;
  logic [NUM_TAGS-1:0]  commit_new_mask;
  logic [NUM_TAGS-1:0]  undo_mask;

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      fire_used[i] = used > 4'(i);
    end
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    assign fire_mask[t] = tag_hit(fire_used, pick, tag_t'(t));
    assign commit_old_mask[t] = tag_hit(commit_old_valid, commit_old, tag_t'(t));
    assign commit_new_mask[t] = tag_hit(commit_new_valid, commit_new, tag_t'(t));
    assign undo_mask[t] = tag_hit(undo_valid, undo_new, tag_t'(t));
  end

  logic [NUM_TAGS-1:0] back;
  logic [NUM_TAGS-1:0] gone;

  always_comb begin
    back = commit_old_mask | undo_mask;
    gone = commit_new_mask | undo_mask;
    if (restore) begin
      back = back | (restore_since & in_flight);
      gone = gone | restore_since;
    end
    if (flush_all) begin
      back = back | in_flight;
      gone = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_vec <= {{(NUM_TAGS - 64){1'b1}}, 64'd0};
      in_flight <= '0;
    end else begin
      free_vec <= (free_vec & ~taken) | back;
      in_flight <= (in_flight | fire_mask) & ~gone;
    end
  end

  // free count, one cycle behind the free list
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 8'd128;
    end else begin
      logic [7:0] sum;
      sum = {4'd0, pick_count};
      for (int s = 0; s < NUM_SEGS; s++) begin
        for (int b = 0; b < 3; b++) begin
          sum = sum + {4'd0, byte_count[s][b]};
        end
      end
      free_count <= sum;
    end
  end

endmodule
