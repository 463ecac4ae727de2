package slc_pkg;

  // addressing
  localparam int ADDR_W = 38;
  localparam int LINE_W = 32;
  localparam int TAG_W = 25;
  localparam int SET_W = 7;
  localparam int SETS = 128;
  localparam int WAYS = 16;
  localparam int PARTS = 4;
  localparam int WAYS_PER_PART = 4;
  localparam int GROUPS = 4;

  // request and data widths
  localparam int ID_W = 8;
  localparam int BEAT_W = 256;
  localparam int STRB_W = 32;
  localparam int LINE_BITS = 512;
  localparam int WORD_W = 64;
  localparam int CHECK_W = 8;
  localparam int CODE_W = 72;

  // queues and buffers
  localparam int INGRESS_DEPTH = 8;
  localparam int WBUF_DEPTH = 16;
  localparam int WBUF_IDX_W = 4;
  localparam int RSP_DEPTH = 16;
  localparam int ACK_DEPTH = 16;
  localparam int BUF_LINES = 3;
  localparam int WREGS = 3;
  localparam int FILL_ID_W = 4;

  // scan
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_CHAINS + 5 * PART_CHAINS;

  // request operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_PROBE = 2'd2;

  // data partition commands
  localparam logic [2:0] CMD_READ = 3'd1;
  localparam logic [2:0] CMD_MERGE = 3'd2;
  localparam logic [2:0] CMD_FILL = 3'd3;
  localparam logic [2:0] CMD_ALLOC = 3'd4;
  localparam logic [2:0] CMD_ERROR = 3'd5;

  // a poisoned or uncorrectable word is stored with its computed check byte xor this value.
  // it has odd weight and is no column of the code, so it decodes as uncorrectable, and so does any single flip on top of it.
  localparam logic [7:0] POISON_SYNDROME = 8'h7F;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DECAY_TICK = 12'h008;
  localparam logic [11:0] REG_RET_STATUS = 12'h00C;
  localparam logic [11:0] REG_ECC_COUNT = 12'h010;
  localparam logic [11:0] REG_ECC_ADDR = 12'h014;
  localparam logic [11:0] REG_ECC_INJECT = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h51C0_0100;

endpackage
