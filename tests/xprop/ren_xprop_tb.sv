`timescale 1ns/1ps

module ren_xprop_tb;

  localparam realtime CLK_HALF = 0.588;
  localparam realtime HCLK_HALF = 1.25;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int READ_BOUND = 12;
  localparam logic [11:0] A_STATUS = 12'h008;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // core side
  logic [3:0]   dec_valid = '0;
  logic [191:0] dec_op = '0;
  logic         dec_ready;
  logic [7:0]   dsp_valid;
  logic [447:0] dsp_uop;
  logic [3:0]   dsp_credit = '0;
  logic         rob_ret_valid = 1'b0;
  logic [7:0]   rob_ret_idx = '0;
  logic         rob_flush_valid = 1'b0;
  logic [7:0]   rob_flush_idx = '0;
  logic         rob_flush_all = 1'b0;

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

  // scan
  logic       scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // One slave on the bus, so its own hreadyout is fed back as hready. An
  // unknown hreadyout then reaches the slave's inputs as well, as it would in
  // a system.
  assign ahb_hready = ahb_hreadyout;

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

  // hclk is unrelated to clk, so it starts at an offset
  initial begin
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    #0.31;
    forever #HCLK_HALF hclk = ~hclk;
  end

  // unknown outputs
  bit armed = 1'b0;
  bit read_phase = 1'b0;
  int errors = 0;
  int lanes_seen = 0;
  logic [7:0] first_valid = '0;

  int unknown[string];

  function automatic void flag(string name, string value);
    errors++;
    if (!unknown.exists(name)) unknown[name] = 0;
    unknown[name]++;
    if (unknown[name] <= 3) begin
      $error("XPROP %s unknown at %0t (%s)", name, $realtime, value);
    end
  endfunction

  function automatic void check_core();
    if ($isunknown(dec_ready)) flag("dec_ready", $sformatf("%b", dec_ready));
    if ($isunknown(dsp_valid)) begin
      flag("dsp_valid", $sformatf("%b", dsp_valid));
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (dsp_valid[lane] && $isunknown(dsp_uop[56*lane +: 56])) begin
        flag($sformatf("dsp_uop lane %0d", lane), $sformatf("%h", dsp_uop[56*lane +: 56]));
      end
    end
  endfunction

  function automatic void check_bus();
    if ($isunknown(ahb_hreadyout)) flag("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
    if ($isunknown(ahb_hresp)) flag("ahb_hresp", $sformatf("%b", ahb_hresp));
    if (read_phase && ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata)) begin
      flag("ahb_hrdata", $sformatf("%h", ahb_hrdata));
    end
  endfunction

  // A signature of the known outputs after the release lets runs from other
  // start states be compared with this one.
  logic [63:0] signature = 64'hCBF2_9CE4_8422_2325;

  function automatic void fold(logic [63:0] word);
    if (!$isunknown(word)) signature = (signature ^ word) * 64'h0000_0100_0000_01B3;
  endfunction

  // outputs are sampled mid-cycle, away from both edges
  always @(negedge clk) begin
    if (armed) begin
      check_core();
      fold({55'd1, dec_ready, dsp_valid});
      for (int lane = 0; lane < 8; lane++) begin
        if (dsp_valid[lane] === 1'b1) fold({8'(lane), dsp_uop[56*lane +: 56]});
      end
      if (dsp_valid !== '0 && !$isunknown(dsp_valid)) begin
        if (first_valid == '0) first_valid = dsp_valid;
        lanes_seen += $countones(dsp_valid);
      end
    end
  end

  always @(negedge hclk) begin
    if (armed) begin
      check_bus();
      fold({62'd2, ahb_hreadyout, ahb_hresp});
      if (read_phase && ahb_hreadyout === 1'b1) fold({32'd3, ahb_hrdata});
    end
  end

  // one group of four ops: wide, narrow lo, narrow hi, wide
  function automatic logic [47:0] make_op(int dst, int source0, int source1, bit wide, bit hi, logic [15:0] payload);
    logic [47:0] op;
    op = '0;
    op[4:0] = 5'(dst);
    op[9:5] = 5'(source0);
    op[14:10] = 5'(source1);
    op[20] = 1'b1;
    op[21] = 1'b1;
    op[22] = 1'b1;
    op[24] = wide;
    op[25] = hi;
    op[47:32] = payload;
    return op;
  endfunction

  localparam logic [7:0] GROUP_LANES = 8'b1110_0111;

  // marked: the last op of the group carries payload bit 15, which revision B0
  // renames as a zero idiom and revision A0 passes on as payload
  task automatic send_group(bit marked = 1'b0);
    for (int cycle = 0; dec_ready !== 1'b1; cycle++) begin
      if (cycle == 20) begin
        $error("XPROP dec_ready still low 40 cycles after the release");
        errors++;
        return;
      end
      @(posedge clk);
    end
    #0.1;
    dec_op = {make_op(4, 3, 1, 1'b1, 1'b0, {marked, 15'h4444}),
              make_op(3, 2, 0, 1'b0, 1'b1, 16'h3333),
              make_op(2, 1, 0, 1'b0, 1'b0, 16'h2222),
              make_op(1, 0, 5, 1'b1, 1'b0, 16'h1111)};
    dec_valid = 4'hF;
    @(posedge clk);
    #0.1;
    dec_valid = '0;
    dec_op = '0;
  endtask

  // one read of a clk-domain register, through the crossing
  task automatic read_status();
    for (int cycle = 0; ahb_hreadyout !== 1'b1; cycle++) begin
      if (cycle == READ_BOUND) begin
        $error("XPROP the slave was not ready for a read");
        errors++;
        return;
      end
      @(posedge hclk);
    end
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = A_STATUS;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    read_phase = 1'b1;
    for (int cycle = 1; cycle <= READ_BOUND; cycle++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp !== 1'b0) begin
          $error("XPROP the read of STATUS ended with hresp %b", ahb_hresp);
          errors++;
        end
        $display("XPROP STATUS read %h after %0d hclk cycles", ahb_hrdata, cycle);
        read_phase = 1'b0;
        return;
      end
    end
    $error("XPROP the read of STATUS did not complete within %0d hclk cycles", READ_BOUND);
    errors++;
    read_phase = 1'b0;
  endtask

  // both resets are held for their minimum lengths, counted in edges of each clock
  int clk_edges = 0;
  int hclk_edges = 0;

  always @(posedge clk) if (!rst_n) clk_edges++;
  always @(posedge hclk) if (!hresetn) hclk_edges++;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (clk_edges >= RESET_CLK_CYCLES && hclk_edges >= RESET_HCLK_CYCLES);
    #0.05;
    armed = 1'b1;
    check_core();
    check_bus();
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("XPROP resets released at %0t after %0d clk and %0d hclk edges", $realtime, clk_edges, hclk_edges);

    repeat (20) @(posedge clk);
    send_group();
    repeat (12) @(posedge clk);
    if (first_valid !== GROUP_LANES) begin
      $error("XPROP the group came out on lanes %b, not %b", first_valid, GROUP_LANES);
      errors++;
    end
    // a second group whose last op is marked, so that the zero-idiom logic of
    // revision B0 runs from the reset state as well
    send_group(1'b1);
    repeat (12) @(posedge clk);
    if (lanes_seen != 2 * $countones(GROUP_LANES)) begin
      $error("XPROP %0d micro-ops came out of two groups, not %0d", lanes_seen, 2 * $countones(GROUP_LANES));
      errors++;
    end
    read_status();
    repeat (10) @(posedge clk);

    foreach (unknown[name]) begin
      $display("XPROP %s unknown at %0d samples", name, unknown[name]);
    end
    $display("XPROP %0d micro-ops seen, %0d failed samples", lanes_seen, errors);
    $display("XPROP signature %016h", signature);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  initial begin
    #400;
    $error("XPROP watchdog at %0t", $realtime);
    $display("XPROP FAIL");
    $finish;
  end

endmodule
