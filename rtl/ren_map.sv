module ren_map
  import ren_pkg::*;
#(
  parameter int HALF = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  areg_t [NUM_PORTS-1:0]         rd_areg,
  output tag_t  [NUM_PORTS-1:0]         rd_tag,
  input  logic  [NUM_OPS-1:0]           fire_we,
  input  areg_t [NUM_OPS-1:0]           fire_areg,
  input  tag_t  [NUM_OPS-1:0]           fire_tag,
  input  logic  [NUM_LANES-1:0]         undo_we,
  input  rec_t  [NUM_LANES-1:0]         undo_rec,
  input  logic                          restore,
  input  tag_t  [NUM_REGS-1:0]          restore_tag,
  input  logic                          load,
  input  tag_t  [NUM_REGS-1:0]          load_tag,
  output tag_t  [NUM_REGS-1:0]          entry,
  output tag_t  [NUM_REGS-1:0]          entry_next
);

  for (genvar r = 0; r < NUM_REGS; r++) begin : g_entry
    logic fire_hit;
    tag_t fire_val;
    logic undo_hit;
    tag_t undo_val;
    logic en;
    tag_t d;
    logic gclk;
    tag_t value;

    // new tag of the youngest writer in the group
    always_comb begin
      fire_hit = 1'b0;
      fire_val = '0;
      for (int k = 0; k < NUM_OPS; k++) begin
        if (fire_we[k] & (fire_areg[k] == areg_t'(r))) begin
          fire_hit = 1'b1;
          fire_val = fire_val | fire_tag[k];
        end
      end
    end

    // old tag of the lowest undone lane
    always_comb begin
      undo_hit = 1'b0;
      undo_val = '0;
      for (int l = NUM_LANES - 1; l >= 0; l--) begin
        if (undo_we[l] & (undo_rec[l].half == 1'(HALF)) & (undo_rec[l].areg == areg_t'(r))) begin
          undo_hit = 1'b1;
          undo_val = undo_rec[l].old_tag;
        end
      end
    end

    assign en = rst | fire_hit | undo_hit | restore | load;

    always_comb begin
      if (rst) begin
        d = reset_tag(HALF, r);
      end else if (restore) begin
        d = restore_tag[r];
      end else if (load) begin
        d = load_tag[r];
      end else if (undo_hit) begin
        d = undo_val;
      end else begin
        d = fire_val;
      end
    end

    ren_cg u_cg (
      .clk    (clk),
      .en     (en),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= d;
    end

    assign entry[r] = value;

    assign entry_next[r] = fire_hit ? fire_val : entry[r];
  end

  // read ports
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rd_tag[p] = entry[rd_areg[p]];
    end
  end

endmodule
