module ren_ckpt
  import ren_pkg::*;
#(
  parameter int NUM_CKPT = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             capture,
  input  row_t                             head,
  input  row_t                             tail,
  input  tag_t [1:0][NUM_REGS-1:0]         map_next,
  input  logic                             fire,
  input  logic [NUM_TAGS-1:0]              fire_mask,
  input  logic [NUM_CKPT-1:0]              release_ckpt,
  input  logic                             release_all,
  input  logic [$clog2(NUM_CKPT)-1:0]      restore_sel,
  output tag_t [1:0][NUM_REGS-1:0]         restore_tag,
  output logic [NUM_TAGS-1:0]              restore_since,
  output logic [NUM_CKPT-1:0]              in_use,
  output row_t [NUM_CKPT-1:0]              ckpt_row,
  output logic [2:0]                       in_use_count
);

  // lowest free checkpoint
  logic [NUM_CKPT-1:0] grant;

  always_comb begin
    logic found;
    found = 1'b0;
    grant = '0;
    for (int c = 0; c < NUM_CKPT; c++) begin
      if (~in_use[c] & ~found) begin
        grant[c] = capture;
        found = 1'b1;
      end
    end
  end

  tag_t [NUM_CKPT-1:0][1:0][NUM_REGS-1:0] copy;
  logic [NUM_CKPT-1:0][NUM_TAGS-1:0]      since;

  for (genvar c = 0; c < NUM_CKPT; c++) begin : g_ckpt
    logic live;

    // released once commit passes its row
    assign live = (5'(ckpt_row[c] - tail)) < (5'(head - tail));

    always_ff @(posedge clk) begin
      if (rst) begin
        in_use[c] <= 1'b0;
      end else if (grant[c]) begin
        in_use[c] <= 1'b1;
      end else if (release_ckpt[c] | release_all | ~live) begin
        in_use[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (grant[c]) begin
        ckpt_row[c] <= head;
      end
    end

    // tags given out since the capture
    always_ff @(posedge clk) begin
      if (rst | grant[c]) begin
        since[c] <= '0;
      end else if (fire & in_use[c]) begin
        since[c] <= since[c] | fire_mask;
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic gclk;

      ren_cg u_cg (
        .clk    (clk),
        .en     (rst | grant[c]),
        .test_en(scan_en),
        .gclk   (gclk)
      );

      for (genvar r = 0; r < NUM_REGS; r++) begin : g_entry
        tag_t held;

        always_ff @(posedge gclk) begin
          held <= rst ? reset_tag(h, r) : map_next[h][r];
        end

        assign copy[c][h][r] = held;
      end
    end
  end

  always_comb begin
    restore_tag = copy[0];
    restore_since = since[0];
    for (int c = 1; c < NUM_CKPT; c++) begin
      if (restore_sel == ($clog2(NUM_CKPT))'(c)) begin
        restore_tag = copy[c];
        restore_since = since[c];
      end
    end
  end

  always_comb begin
    in_use_count = 3'd0;
    for (int c = 0; c < NUM_CKPT; c++) begin
      in_use_count = in_use_count + {2'd0, in_use[c]};
    end
  end

endmodule
