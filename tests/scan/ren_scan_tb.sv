`timescale 1ns/1ps

module ren_scan_tb;

  localparam realtime HALF = 5.0;
  localparam int MAX_CYCLES = 16384;

  // both clocks at the shift period, from one tester clock
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever begin
      #HALF;
      clk = ~clk;
      hclk = ~hclk;
    end
  end

  logic [7:0]   dsp_valid;
  logic [447:0] dsp_uop;
  logic         dec_ready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // functional inputs rest, resets off
  ren dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .hclk           (hclk),
    .hresetn        (1'b1),
    .dec_valid      (4'd0),
    .dec_op         (192'd0),
    .dec_ready      (dec_ready),
    .dsp_valid      (dsp_valid),
    .dsp_uop        (dsp_uop),
    .dsp_credit     (4'd0),
    .rob_ret_valid  (1'b0),
    .rob_ret_idx    (8'd0),
    .rob_flush_valid(1'b0),
    .rob_flush_idx  (8'd0),
    .rob_flush_all  (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Each line of the pattern file holds scan_in[8:0] for one cycle. The
  // outputs are printed after every rising edge, from the falling edge, where
  // the next input is also driven.
  logic [8:0] patterns [MAX_CYCLES];
  string pattern_file;
  int cycles;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN needs +patterns=FILE and +cycles=N");
    end
    if (cycles < 1 || cycles >= MAX_CYCLES) begin
      $fatal(1, "SCAN %0d cycles, at most %0d", cycles, MAX_CYCLES - 1);
    end
    $readmemb(pattern_file, patterns, 0, cycles - 1);
    scan_in = patterns[0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      $display("SCAN %0d %b", edge_count, scan_out);
      scan_in = edge_count < cycles ? patterns[edge_count] : '0;
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
