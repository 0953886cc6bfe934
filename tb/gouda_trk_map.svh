// Gouda-TRK register map

// SPI commands
localparam logic [7:0] CMD_WRITE = 8'h02;
localparam logic [7:0] CMD_READ  = 8'h0B;

// Word returned by a fetch that missed its slot
localparam logic [31:0] LATE_WORD = 32'hDEADDA7A;

// Control and status registers
localparam logic [15:0] REG_ID            = 16'h0000;
localparam logic [15:0] REG_CTRL          = 16'h0001;
localparam logic [15:0] REG_STATUS        = 16'h0002;
localparam logic [15:0] REG_EPOCH_LEN     = 16'h0003;
localparam logic [15:0] REG_EPOCH_NOW     = 16'h0004;
localparam logic [15:0] REG_EPOCH_INFO    = 16'h0005;
localparam logic [15:0] REG_L1_IF_RATE    = 16'h0006;
localparam logic [15:0] REG_L2_IF_RATE    = 16'h0007;
localparam logic [15:0] REG_LOOP_GAIN     = 16'h0008;
localparam logic [15:0] REG_W_THRESH      = 16'h0009;
localparam logic [15:0] REG_FRAME_COUNT   = 16'h000A;
localparam logic [15:0] REG_BUSY_COUNT    = 16'h000B;
localparam logic [15:0] REG_OVERRUN_COUNT = 16'h000C;
localparam logic [15:0] REG_BIST_CTRL     = 16'h0010;
localparam logic [15:0] REG_CH_CTRL       = 16'h0020;
localparam logic [15:0] REG_CH_STATUS     = 16'h0040;

// Address spaces
localparam logic [15:0] PAGE_BASE = 16'h1000;
localparam logic [15:0] CTX_BASE  = 16'h2000;
localparam logic [15:0] UNMAPPED_ADDRESS = 16'h3000;

// CTRL fields
localparam logic [31:0] CTRL_CAPTURE_EN = 32'h1;
localparam logic [31:0] CTRL_TRK_EN     = 32'h2;
localparam logic [31:0] CTRL_SMP_RESET  = 32'h4;
localparam logic [31:0] CTRL_TRK_RESET  = 32'h8;

// STATUS fields
localparam int ST_PAGE_READY       = 0;
localparam int ST_DISCONT          = 1;
localparam int ST_TRK_RESET_DONE   = 2;
localparam int ST_PAGE_OVERWRITTEN = 3;
localparam int ST_CTX_REJECTED     = 4;
localparam int ST_SPI_LATE         = 5;
localparam int ST_RECORD_LOST      = 6;
localparam int ST_BIST_REFUSED     = 7;

// CH_CTRL and CH_STATUS fields
localparam logic [31:0] CH_ENABLE = 32'h1;
localparam logic [31:0] CH_ARM    = 32'h2;
localparam int CH_IDLE       = 0;
localparam int CH_ARM_MISSED = 1;

// BIST_CTRL fields
localparam logic [31:0] BIST_START = 32'h1;
localparam int BIST_BUSY = 1;

// Reset values
localparam logic [31:0] ID_BASE          = 32'h47540100;
localparam logic [31:0] EPOCH_LEN_RESET  = 32'd40920;
localparam logic [31:0] W_THRESH_RESET   = 32'h00302010;

// Page layout
localparam int HEADER_WORDS = 16;
localparam int RECORD_WORDS = 12;

// Slot timing in core cycles
localparam int SLOT_CYCLES  = 292;
localparam int FRAME_CYCLES = 5 * SLOT_CYCLES;
localparam int LOAD_CYCLES  = 16;
localparam int STORE_START  = 280;
localparam int FRAME_SAMPLES = 512;

// Real-time bound on samples a cycle
localparam real REAL_TIME_RATE = 1.667;

// P-code register initial states, stage 1 in bit 0
localparam logic [11:0] X1A_INIT = 12'h248;
localparam logic [11:0] X1B_INIT = 12'h554;
localparam logic [11:0] X2A_INIT = 12'h925;
localparam logic [11:0] X2B_INIT = 12'h554;

function automatic logic [15:0] ctx_address(int ch, int word, int half);
  return CTX_BASE + 16'(32 * ch + 2 * word + half);
endfunction

function automatic logic [15:0] record_address(int ch, int word);
  return PAGE_BASE + 16'(HEADER_WORDS + RECORD_WORDS * ch + word);
endfunction
