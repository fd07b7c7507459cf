// LLC tag block constants

package llc_tag_pkg;

  // address split
  localparam int ADDR_W   = 44;
  localparam int OFFSET_W = 6;
  localparam int SET_W    = 11;
  localparam int TAG_W    = 27;
  localparam int LINE_W   = SET_W + TAG_W;
  localparam int PC_W     = 16;
  localparam int TXN_W    = 7;
  localparam int OPCODE_W = 4;
  localparam int WAY_W    = 4;
  localparam int SETS     = 1 << SET_W;

  // tag entry and its (39,32) SEC-DED codeword, data in [31:0]
  localparam int STATE_W = 3;
  localparam int AGE_W   = 2;
  localparam int ENTRY_W = TAG_W + STATE_W + AGE_W;
  localparam int CHECK_W = 7;
  localparam int CODE_W  = ENTRY_W + CHECK_W;

  // Hsiao check rows: 32 distinct weight-3 columns, 13 or 14 ones a row
  localparam logic [CHECK_W-1:0][ENTRY_W-1:0] ECC_ROW = {
    32'hda691a44,
    32'hb5549522,
    32'h6cb24c91,
    32'he38e2388,
    32'h1f81e078,
    32'h007fe007,
    32'h00001fff
  };

  // port widths
  localparam int FLIT_W   = 80;
  localparam int FILL_W   = 64;
  localparam int RSP_W    = 64;
  localparam int VICTIM_W = 56;
  localparam int BANK_W   = 24;
  localparam int SCAN_W   = 16;

  // request flit fields
  localparam int FLIT_ADDR_LSB   = 0;
  localparam int FLIT_PC_LSB     = 44;
  localparam int FLIT_OPCODE_LSB = 60;
  localparam int FLIT_TXN_LSB    = 64;

  // configuration access in the address field
  localparam int CFG_DATA_W    = 32;
  localparam int CFG_REG_LSB   = 32;
  localparam int CFG_REG_W     = 4;
  localparam int CFG_WRITE_BIT = 36;

  // fill fields
  localparam int FILL_LINE_LSB   = 0;
  localparam int FILL_STATE_LSB  = 38;
  localparam int FILL_TXN_LSB    = 41;
  localparam int FILL_BYPASS_BIT = 48;
  localparam int FILL_AGE_LSB    = 49;

  // response fields
  localparam int RSP_TXN_LSB           = 0;
  localparam int RSP_OPCODE_LSB        = 7;
  localparam int RSP_HIT_BIT           = 11;
  localparam int RSP_WAY_LSB           = 12;
  localparam int RSP_STATE_LSB         = 16;
  localparam int RSP_BYPASS_BIT        = 19;
  localparam int RSP_AGE_LSB           = 20;
  localparam int RSP_DEAD_BIT          = 22;
  localparam int RSP_SUM_LSB           = 23;
  localparam int RSP_CORRECTED_BIT     = 32;
  localparam int RSP_UNCORRECTABLE_BIT = 33;
  localparam int RSP_POISON_LSB        = 34;
  localparam int RSP_SET_LSB           = 48;
  localparam int RSP_BAD_BIT           = 59;
  localparam int RSP_CONFIG_LSB        = 32;

  // predictor sum
  localparam int SUM_W = 9;

  // opcodes
  localparam logic [OPCODE_W-1:0] OP_READ        = 4'd0;
  localparam logic [OPCODE_W-1:0] OP_READ_UNIQUE = 4'd1;
  localparam logic [OPCODE_W-1:0] OP_WRITEBACK   = 4'd2;
  localparam logic [OPCODE_W-1:0] OP_INVALIDATE  = 4'd3;
  localparam logic [OPCODE_W-1:0] OP_CONFIG      = 4'd4;

  // coherence states, bit 2 is the dirty bit
  localparam logic [STATE_W-1:0] ST_INVALID         = 3'b000;
  localparam logic [STATE_W-1:0] ST_SHARED_CLEAN    = 3'b001;
  localparam logic [STATE_W-1:0] ST_EXCLUSIVE_CLEAN = 3'b010;
  localparam logic [STATE_W-1:0] ST_SHARED_DIRTY    = 3'b101;
  localparam logic [STATE_W-1:0] ST_EXCLUSIVE_DIRTY = 3'b110;
  localparam int DIRTY_BIT = 2;

  // data-bank operations
  localparam logic [1:0] BANK_READ        = 2'd0;
  localparam logic [1:0] BANK_WRITE_BACK  = 2'd1;
  localparam logic [1:0] BANK_READ_VICTIM = 2'd2;
  localparam logic [1:0] BANK_WRITE_FILL  = 2'd3;

  // victim causes
  localparam logic [1:0] CAUSE_EVICTION     = 2'd0;
  localparam logic [1:0] CAUSE_INVALIDATION = 2'd1;
  localparam logic [1:0] CAUSE_ERROR_REPORT = 2'd2;

  // configuration registers
  localparam logic [CFG_REG_W-1:0] REG_BYPASS_THRESHOLD  = 4'd0;
  localparam logic [CFG_REG_W-1:0] REG_DISTANT_THRESHOLD = 4'd1;
  localparam logic [CFG_REG_W-1:0] REG_DEAD_THRESHOLD    = 4'd2;
  localparam logic [CFG_REG_W-1:0] REG_TRAIN_THRESHOLD   = 4'd3;
  localparam logic [CFG_REG_W-1:0] REG_ENABLES           = 4'd4;
  localparam logic [CFG_REG_W-1:0] REG_SAMPLE_SELECT     = 4'd5;
  localparam logic [CFG_REG_W-1:0] REG_INJECT_LOW        = 4'd6;
  localparam logic [CFG_REG_W-1:0] REG_INJECT_HIGH       = 4'd7;
  localparam logic [CFG_REG_W-1:0] REG_SAMPLE_SKIPS      = 4'd8;
  localparam logic [CFG_REG_W-1:0] REG_ERROR_COUNTS      = 4'd9;

  localparam logic [8:0] RESET_BYPASS_THRESHOLD  = 9'd120;
  localparam logic [8:0] RESET_DISTANT_THRESHOLD = 9'd32;
  localparam logic [8:0] RESET_DEAD_THRESHOLD    = 9'd96;
  localparam logic [7:0] RESET_TRAIN_THRESHOLD   = 8'd40;
  localparam logic [3:0] RESET_ENABLES           = 4'b1111;

  // INJECT_HIGH fields
  localparam int INJ_MASK_HIGH_W = CODE_W - CFG_DATA_W;
  localparam int INJ_WAY_LSB     = 8;
  localparam int INJ_ARMED_BIT   = 12;

  // queues and sweep
  localparam int QUEUE_DEPTH = 8;
  localparam int SEQ_W       = 4;
  localparam int SWEEP_W     = 12;

  // operation carried down the pipeline
  typedef struct packed {
    logic                is_fill;
    logic                is_lookup;
    logic                is_config;
    logic                is_bad;
    logic [OPCODE_W-1:0] opcode;
    logic [TXN_W-1:0]    txn;
    logic [TAG_W-1:0]    tag;
    logic [SET_W-1:0]    set;
    logic [STATE_W-1:0]  fill_state;
    logic                fill_bypass;
    logic [AGE_W-1:0]    fill_age;
  } op_t;

  // tag entry, the data part of a codeword
  typedef struct packed {
    logic [AGE_W-1:0]   age;
    logic [STATE_W-1:0] state;
    logic [TAG_W-1:0]   tag;
  } entry_t;

  // victim record, victim_data[53:0]
  typedef struct packed {
    logic [TXN_W-1:0]   txn;
    logic [1:0]         cause;
    logic [WAY_W-1:0]   way;
    logic [STATE_W-1:0] state;
    logic [LINE_W-1:0]  line;
  } victim_t;

  // data-bank command
  typedef struct packed {
    logic [TXN_W-1:0] txn;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    logic [1:0]       op;
  } bank_t;

endpackage
