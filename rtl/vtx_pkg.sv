// COULEE-VTX shared definitions

package vtx_pkg;

  // sizing
  parameter int FIT_CONTEXTS = 3;
  parameter int TILES = 8;
  parameter int EVENT_SLOTS = 64;
  parameter int REGISTERS = 32;
  parameter int QUEUE_DEPTH = 256;

  // dependent issue distance in a context's own slots
  parameter int OWN_LATENCY = (7 + FIT_CONTEXTS - 1) / FIT_CONTEXTS;

  // scan chains
  parameter int TILE_CHAINS = 4;
  parameter int TOP_CHAINS = 10;

  // microcode operations
  typedef enum logic [2:0] {
    OP_NOP   = 3'd0,
    OP_FMA   = 3'd1,
    OP_RCP   = 3'd2,
    OP_CMPLE = 3'd3,
    OP_OUT   = 3'd4,
    OP_END   = 3'd5
  } op_t;

  typedef struct packed {
    op_t        op;
    logic       neg_prod;
    logic       neg_addend;
    logic [5:0] dst;
    logic [6:0] src_a;
    logic [6:0] src_b;
    logic [6:0] src_c;
  } ucode_t;

  // operand space
  parameter logic [6:0] OPND_TRACK_A = 7'd64;
  parameter logic [6:0] OPND_TRACK_B = 7'd76;
  parameter logic [6:0] OPND_ZERO = 7'd88;
  parameter logic [6:0] OPND_ONE = 7'd89;
  parameter logic [6:0] OPND_TWO = 7'd90;
  parameter logic [6:0] OPND_HALF = 7'd91;
  parameter logic [6:0] OPND_VTX_CHI2_CUT = 7'd92;
  parameter logic [6:0] OPND_MIN_R2 = 7'd93;

  // track record words
  parameter int W_X = 0;
  parameter int W_Y = 1;
  parameter int W_TX = 2;
  parameter int W_TY = 3;
  parameter int W_Z = 4;
  parameter int W_CXX = 5;
  parameter int W_CXTX = 6;
  parameter int W_CTXTX = 7;
  parameter int W_CYY = 8;
  parameter int W_CYTY = 9;
  parameter int W_CTYTY = 10;
  parameter int W_IPCHI2 = 11;

  // output record types, bits 127:124 of a record's last beat
  parameter logic [3:0] REC_VERTEX = 4'h1;
  parameter logic [3:0] REC_END_OF_EVENT = 4'h2;
  parameter logic [3:0] REC_RESET = 4'h3;

  // binary32 constants
  parameter logic [31:0] FP_QNAN = 32'h7FC0_0000;
  parameter logic [31:0] FP_PINF = 32'h7F80_0000;
  parameter logic [31:0] FP_ONE = 32'h3F80_0000;

endpackage
