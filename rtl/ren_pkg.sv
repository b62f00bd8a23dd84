package ren_pkg;

  // sizes
  localparam int NUM_REGS  = 32;
  localparam int NUM_TAGS  = 192;
  localparam int NUM_OPS   = 4;
  localparam int NUM_LANES = 8;
  localparam int NUM_ROWS  = 32;
  localparam int NUM_PORTS = 16;
  localparam int NUM_SEGS  = 8;
  localparam int SEG_BITS  = 24;
  localparam int OP_BITS   = 48;
  localparam int UOP_BITS  = 56;
  localparam int REC_BITS  = 24;
  localparam int WORD_BITS = 46;
  localparam int CREDITS   = 32;

  localparam logic [7:0] NO_TAG = 8'hff;

  typedef logic [7:0] tag_t;
  typedef logic [4:0] areg_t;
  typedef logic [4:0] row_t;
  typedef logic [7:0] idx_t;

  // decoded op, from bit 47 down
  typedef struct packed {
    logic [15:0]     payload;
    logic            block;
    logic            serialize;
    logic            ckpt;
    logic [2:0]      cross_src;
    logic            hi;
    logic            wide;
    logic [2:0]      src_en;
    logic            dst_en;
    logic [2:0][4:0] src;
    logic [4:0]      dst;
  } op_t;

  // op fields kept in the crack register
  typedef struct packed {
    logic [15:0]     payload;
    logic            wide;
    logic [2:0]      cross_src;
    logic [2:0]      src_en;
    logic            dst_en;
    logic [2:0][4:0] src;
    logic [4:0]      dst;
  } crack_op_t;

  // half micro-op at the dispatch port
  typedef struct packed {
    logic [15:0]     payload;
    logic [7:0]      record;
    logic [2:0][7:0] src_tag;
    logic [7:0]      dst_tag;
  } uop_t;

  // history record in the low 24 bits of a bank word
  typedef struct packed {
    logic       pair;
    logic [7:0] new_tag;
    logic [7:0] old_tag;
    logic       half;
    logic [4:0] areg;
    logic       valid;
  } rec_t;

  // map entry value after reset: tag 32h + r
  function automatic tag_t reset_tag(input int half, input int areg);
    return tag_t'(32 * half + areg);
  endfunction

  // tags 192 to 255 mark an empty field
  function automatic logic is_tag(input tag_t tag);
    return tag < tag_t'(NUM_TAGS);
  endfunction

endpackage
