module ren_log_bank (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [4:0]  rd_row,
  output logic [45:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_row,
  input  logic [45:0] wr_data
);

  fakeregfile_32x46 u_ram (
    .rdata_out(rd_data),
    .raddr_in (rd_row),
    .ren_in   (rd_en),
    .wdata_in (wr_data),
    .waddr_in (wr_row),
    .wen_in   (wr_en),
    .wmask_in ({46{1'b1}}),
    .rclk     (clk),
    .wclk     (clk)
  );

endmodule
