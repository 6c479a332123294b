package rxbf_pkg;

  // Sizing
  parameter int MULTIPLIERS = 4;
  parameter int TILES = 16;
  parameter int STOPS = TILES + 1;
  parameter int WORD_W = 80;
  parameter int SAMPLE_W = 16;
  parameter int LANE_W = 2 * SAMPLE_W;
  parameter int PRODUCT_W = 2 * SAMPLE_W + 1;
  parameter int ACC_W = 40;
  parameter int BEAM_W = 24;
  parameter int ENTRIES = 16;
  parameter int LOOP_LEN = 16;
  parameter int INSTR_W = 32;
  parameter int SCAN_TILE = 4;
  parameter int SCAN_TOP = 9;

  // Operation codes, instruction bits 31:29
  typedef enum logic [2:0] {
    OP_NOP   = 3'd0,
    OP_MACZ  = 3'd1,
    OP_MAC   = 3'd2,
    OP_ROT   = 3'd3,
    OP_STORE = 3'd4
  } op_t;

  // Address modifiers, applied by XOR after the period counters
  typedef enum logic [1:0] {
    MOD_NONE   = 2'd0,
    MOD_FP     = 2'd1,
    MOD_F      = 2'd2,
    MOD_P0     = 2'd3
  } mod_t;

  // Instruction fields
  parameter int I_OP_HI = 31;
  parameter int I_OP_LO = 29;
  parameter int I_PICK = 28;
  parameter int I_INJECT = 27;
  parameter int I_BASE = 26;
  parameter int I_CLANE = 25;
  parameter int I_AMOD_HI = 24;
  parameter int I_AMOD_LO = 23;
  parameter int I_A_HI = 22;
  parameter int I_A_LO = 19;
  parameter int I_B_HI = 18;
  parameter int I_B_LO = 15;
  parameter int I_CMOD_HI = 14;
  parameter int I_CMOD_LO = 13;
  parameter int I_C_HI = 12;
  parameter int I_C_LO = 9;
  parameter int I_DMOD_HI = 8;
  parameter int I_DMOD_LO = 7;
  parameter int I_D_HI = 6;
  parameter int I_D_LO = 3;

  // Configuration write targets on the tile's wr_ port
  parameter logic WR_TARGET_RF = 1'b0;
  parameter logic WR_TARGET_LOOP = 1'b1;

  // Cluster queues
  parameter int INGEST_DEPTH = 8;
  parameter int OUTPUT_DEPTH = 4;

  // Register port regions, cfg_addr bits 15:12
  parameter logic [3:0] REGION_CONTROL = 4'd0;
  parameter logic [3:0] REGION_LOOP = 4'd1;
  parameter logic [3:0] REGION_RF = 4'd2;
  parameter logic [3:0] REGION_LOOP_ALL = 4'd3;

  // Control registers, word index in cfg_addr bits 4:2
  parameter logic [2:0] REG_CTRL = 3'd0;
  parameter logic [2:0] REG_STATUS = 3'd1;
  parameter logic [2:0] REG_FRAMES = 3'd2;
  parameter logic [2:0] REG_BEAMS = 3'd3;
  parameter logic [2:0] REG_ID = 3'd4;
  parameter logic [31:0] CLUSTER_ID = 32'h5258_4246;

endpackage
