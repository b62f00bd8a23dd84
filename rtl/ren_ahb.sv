module ren_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hresetn_sync_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        h_req,
  output logic        h_write,
  output logic [9:0]  h_addr,
  output logic [31:0] h_wdata,
  input  logic        h_done,
  input  logic [31:0] h_rdata,
  input  logic        h_core_rst
);

  localparam logic [31:0] ID_VALUE = 32'h5245_4E30;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_LOCAL,
    KIND_CORE,
    KIND_BAD
  } kind_t;

  typedef enum logic [2:0] {
    READY,
    SEND,
    WRITE_HOLD,
    WRITE_SEND,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  state_t      next_state;
  kind_t       bus_kind;
  kind_t       kind;
  kind_t       parked_kind;
  logic        bus_valid;
  logic        parked;
  logic [9:0]  bus_word;
  logic        bus_id;
  logic        parked_id;
  logic        accept;
  logic        start_id;
  logic [9:0]  word;
  logic        write;
  logic [31:0] wdata;

  // address phase decode
  assign bus_valid = ahb_hsel & ahb_hready & (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign bus_word = ahb_haddr[11:2];
  assign bus_id = bus_word == 10'd0;

  always_comb begin
    if (!bus_valid) begin
      bus_kind = KIND_NONE;
    end else if (ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0) begin
      bus_kind = KIND_BAD;
    end else if (bus_word inside {10'd1, 10'd2, 10'd3, 10'd4, 10'd5, 10'd6, 10'd8, 10'd9, 10'd10}) begin
      bus_kind = KIND_CORE;
    end else begin
      bus_kind = KIND_LOCAL;
    end
  end

  // a parked transfer starts as soon as the slave leaves reset
  assign accept = parked | ahb_hready;
  assign kind = parked ? parked_kind : bus_kind;
  assign start_id = parked ? parked_id : bus_id;

  always_ff @(posedge hclk) begin
    if (!parked && ahb_hready) begin
      word <= bus_word;
      write <= ahb_hwrite;
      parked_id <= bus_id;
      parked_kind <= bus_kind;
    end
  end

  // A transfer whose address phase falls while the slave is still held in
  // reset is parked with hreadyout low. The flag is cleared asynchronously by
  // hresetn itself, so it is defined as soon as a reset starts, and it is
  // released without the synchronizer's delay so that it can take the first
  // transfer after the release. The master drives IDLE while hresetn is low,
  // so the flag's input equals its cleared value when hresetn rises.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      parked <= 1'b0;
    end else if (hresetn_sync_n) begin
      parked <= 1'b0;
    end else if (!parked) begin
      parked <= ahb_hready & (bus_kind != KIND_NONE);
    end
  end

  // data phase
  always_comb begin
    next_state = state;
    case (state)
      READY, ERROR_LAST: begin
        if (!accept) begin
          next_state = READY;
        end else if (kind == KIND_BAD) begin
          next_state = ERROR_FIRST;
        end else if (kind == KIND_CORE && h_core_rst) begin
          next_state = ERROR_FIRST;
        end else if (kind == KIND_CORE) begin
          next_state = SEND;
        end else begin
          next_state = READY;
        end
      end
      SEND: begin
        if (h_core_rst) begin
          next_state = ERROR_FIRST;
        end else if (write) begin
          next_state = WRITE_HOLD;
        end else begin
          next_state = WAIT;
        end
      end
      WRITE_HOLD: begin
        next_state = h_core_rst ? ERROR_FIRST : WRITE_SEND;
      end
      WRITE_SEND: begin
        next_state = h_core_rst ? ERROR_FIRST : WAIT;
      end
      WAIT: begin
        if (h_core_rst) begin
          next_state = ERROR_FIRST;
        end else if (h_done) begin
          next_state = READY;
        end
      end
      ERROR_FIRST: begin
        next_state = ERROR_LAST;
      end
      default: begin
        next_state = READY;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn_sync_n) begin
      state <= READY;
    end else begin
      state <= next_state;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn_sync_n) begin
      ahb_hrdata <= 32'd0;
    end else if ((state == READY || state == ERROR_LAST) && accept) begin
      ahb_hrdata <= (kind == KIND_LOCAL && start_id) ? ID_VALUE : 32'd0;
    end else if (state == WAIT && h_done && !write) begin
      ahb_hrdata <= h_rdata;
    end
  end

  assign ahb_hreadyout = (state == READY || state == ERROR_LAST) && !parked;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_LAST;

  // crossing request
  // A master that is reset during the first data-phase cycle drives other write
  // data before the slave's own synchronizer shows hresetn. The write data is
  // therefore sampled at the end of SEND and sent two cycles later, once a
  // reset that fell before the sample has reached hresetn_sync_n and cancelled
  // the request. The crossing may also take the request later still, while it
  // drains one from before an hclk reset, so the sample is held in a register.
  always_ff @(posedge hclk) begin
    if (state == SEND) begin
      wdata <= ahb_hwdata;
    end
  end

  assign h_req = ((state == SEND && !write) || state == WRITE_SEND) && !h_core_rst;
  assign h_write = write;
  assign h_addr = word;
  assign h_wdata = wdata;

endmodule
