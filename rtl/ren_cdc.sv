module ren_cdc (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        hclk,
  input  logic        hrst_sync_n,
  input  logic        h_req,
  input  logic        h_write,
  input  logic [9:0]  h_addr,
  input  logic [31:0] h_wdata,
  output logic        h_done,
  output logic [31:0] h_rdata,
  output logic        h_core_rst,
  output logic        csr_req,
  output logic        csr_write,
  output logic [9:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_done,
  input  logic [31:0] csr_rdata
);

  logic        req_hclk;
  logic        live;
  logic        queued;
  logic        ack_hclk;
  logic        core_up_hclk;
  logic        idle_hclk;
  logic        launch;
  logic        write_hold;
  logic [9:0]  addr_hold;
  logic [31:0] wdata_hold;

  logic        req_clk;
  logic        req_seen;
  logic        busy;
  logic        ack_clk;
  logic        take;
  logic [31:0] rdata_hold;

  // synchronizers
  ren_sync u_req_sync (
    .clk(clk),
    .d  (req_hclk),
    .q  (req_clk)
  );

  ren_sync u_ack_sync (
    .clk(hclk),
    .d  (ack_clk),
    .q  (ack_hclk)
  );

  ren_sync u_core_rst_sync (
    .clk(hclk),
    .d  (rst_sync_n),
    .q  (core_up_hclk)
  );

  assign h_core_rst = ~core_up_hclk;

  // hclk side
  assign idle_hclk = ~req_hclk & ~ack_hclk;
  assign launch = (h_req | queued) & idle_hclk & hrst_sync_n & ~h_core_rst;
  assign h_done = live & req_hclk & ack_hclk;
  assign h_rdata = rdata_hold;

  always_ff @(posedge hclk) begin
    if (launch) begin
      write_hold <= h_write;
      addr_hold <= h_addr;
      wdata_hold <= h_wdata;
    end
  end

  // An hclk reset drains a request instead of dropping it, so that a write
  // already taken by the core completes and the held words stay put until the
  // core side has let go of them. A core reset aborts the request instead,
  // because the core side never acknowledges while it is in reset.
  always_ff @(posedge hclk) begin
    req_hclk <= launch | (req_hclk & ~ack_hclk & ~h_core_rst);
  end

  always_ff @(posedge hclk) begin
    if (!hrst_sync_n) begin
      live <= 1'b0;
      queued <= 1'b0;
    end else begin
      live <= launch | (live & ~ack_hclk & ~h_core_rst);
      queued <= (queued | h_req) & ~launch & ~h_core_rst;
    end
  end

  // clk side
  // A request still high when the core leaves reset was raised before or
  // during the reset, and the hclk side aborts it, so req_seen follows the
  // request through the reset and only a rising edge seen after it is taken.
  assign take = req_clk & ~req_seen;

  always_ff @(posedge clk) begin
    req_seen <= req_clk;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
      ack_clk <= 1'b0;
      csr_req <= 1'b0;
    end else begin
      busy <= take | (busy & ~csr_done);
      ack_clk <= req_clk & (ack_clk | (busy & csr_done));
      csr_req <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      csr_write <= write_hold;
      csr_addr <= addr_hold;
      csr_wdata <= wdata_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && csr_done) begin
      rdata_hold <= csr_rdata;
    end
  end

endmodule
