module ren_csr
  import ren_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     csr_req,
  input  logic                     csr_write,
  input  logic [9:0]               csr_addr,
  input  logic [31:0]              csr_wdata,
  output logic                     csr_done,
  output logic [31:0]              csr_rdata,
  output logic                     hold,
  input  logic [7:0]               free_count,
  input  logic [4:0]               rows,
  input  logic [2:0]               ckpt_count,
  input  logic                     busy,
  input  logic                     fire,
  input  logic                     stall,
  input  logic [NUM_LANES-1:0]     dsp_valid,
  input  logic                     flush_taken,
  output logic                     debug_req,
  output idx_t                     debug_idx,
  input  logic                     debug_go,
  input  logic                     debug_valid,
  input  rec_t                     debug_rec,
  input  tag_t [1:0][NUM_REGS-1:0] spec_map,
  input  tag_t [1:0][NUM_REGS-1:0] ret_map
);

  // word addresses
  localparam logic [9:0] CTRL    = 10'h001;
  localparam logic [9:0] STATUS  = 10'h002;
  localparam logic [9:0] GROUPS  = 10'h003;
  localparam logic [9:0] UOPS    = 10'h004;
  localparam logic [9:0] STALLS  = 10'h005;
  localparam logic [9:0] FLUSHES = 10'h006;
  localparam logic [9:0] DBG_SEL = 10'h008;
  localparam logic [9:0] DBG_LOG = 10'h009;
  localparam logic [9:0] DBG_MAP = 10'h00a;

  typedef enum logic [1:0] {
    READY,
    LOG_PORT,
    LOG_DATA
  } state_t;

  state_t      state;
  logic [13:0] dbg_sel;
  logic [31:0] groups;
  logic [31:0] uops;
  logic [31:0] stalls;
  logic [31:0] flushes;
  logic        access;
  logic        clear;

  assign access = csr_req & (state == READY);
  assign clear = access & csr_write & (csr_addr == CTRL) & csr_wdata[1];

  // control and select
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      dbg_sel <= '0;
    end else if (access & csr_write) begin
      if (csr_addr == CTRL) begin
        hold <= csr_wdata[0];
      end
      if (csr_addr == DBG_SEL) begin
        dbg_sel <= csr_wdata[13:0];
      end
    end
  end

  assign debug_idx = dbg_sel[7:0];

  // counters
  logic [3:0] dispatched;

  always_comb begin
    dispatched = 4'd0;
    for (int l = 0; l < NUM_LANES; l++) begin
      dispatched = dispatched + {3'd0, dsp_valid[l]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      groups <= '0;
      uops <= '0;
      stalls <= '0;
      flushes <= '0;
    end else begin
      groups <= groups + {31'd0, fire};
      uops <= uops + {28'd0, dispatched};
      stalls <= stalls + {31'd0, stall};
      flushes <= flushes + {31'd0, flush_taken};
    end
  end

  // read data
  logic [31:0] read_value;
  tag_t        spec_tag;
  tag_t        ret_tag;

  assign spec_tag = spec_map[dbg_sel[8]][dbg_sel[13:9]];
  assign ret_tag = ret_map[dbg_sel[8]][dbg_sel[13:9]];

  always_comb begin
    case (csr_addr)
      CTRL: read_value = {31'd0, hold};
      STATUS: read_value = {11'd0, busy, 1'b0, ckpt_count, 2'd0, 1'b0, rows, free_count};
      GROUPS: read_value = groups;
      UOPS: read_value = uops;
      STALLS: read_value = stalls;
      FLUSHES: read_value = flushes;
      DBG_SEL: read_value = {18'd0, dbg_sel};
      DBG_MAP: read_value = {16'd0, ret_tag, spec_tag};
      default: read_value = '0;
    endcase
  end

  // access sequence, where DBG_LOG waits for its bank
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= READY;
      csr_done <= 1'b0;
    end else begin
      csr_done <= 1'b0;
      case (state)
        READY: begin
          if (access) begin
            if (~csr_write & (csr_addr == DBG_LOG)) begin
              state <= LOG_PORT;
            end else begin
              csr_done <= 1'b1;
            end
          end
        end
        LOG_PORT: begin
          if (debug_go) begin
            state <= LOG_DATA;
          end
        end
        default: begin
          if (debug_valid) begin
            state <= READY;
            csr_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access & (csr_write | (csr_addr != DBG_LOG))) begin
      csr_rdata <= csr_write ? 32'd0 : read_value;
    end else if ((state == LOG_DATA) & debug_valid) begin
      csr_rdata <= {8'd0, debug_rec};
    end
  end

  assign debug_req = (state == LOG_PORT);

endmodule
