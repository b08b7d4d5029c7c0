package lpc_pkg;

  // sizing. Each level's design description sets the taps per direction
  // (LPC_TAPS, 3 to 5), the ID code (LPC_ID_CODE) and whether a coefficient write
  // to a missing macro is refused (LPC_REFUSE_MISSING_MACRO); none has a default here.
  localparam int TAPS = `LPC_TAPS;
  localparam int BANKS = TAPS + 2;
  localparam int COEF_RAMS = (TAPS + 1) / 2;
  localparam int TAP_FIRST = -((TAPS - 1) / 2);

  // line geometry
  localparam int PIXEL_BITS = 16;
  localparam int LINE_PIXELS_MAX = 1024;
  localparam int LINE_PIXELS_MIN = 128;
  localparam int COLUMN_BITS = 10;
  localparam int BANK_WORDS = 512;
  localparam int BANK_ADDR_BITS = 9;
  localparam int LINE_INDEX_BITS = 12;

  // coefficients
  localparam int PHASES = 256;
  localparam int PHASE_BITS = 8;
  localparam int COEF_BITS = 16;
  localparam int COEF_FRAC = 14;
  localparam int COEF_ADDR_BITS = 8;

  // positions
  localparam int POSITION_BITS = 34;
  localparam int POSITION_FRAC = 22;
  localparam int PITCH_BITS = 24;
  localparam int STAMP_BITS = 32;
  localparam int SAMPLE_BITS = 32;
  localparam int GAIN_BITS = 24;

  // crossings
  localparam int PIX_FIFO_DEPTH = 16;
  localparam int PIX_FIFO_BITS = 34;
  localparam int FRAME_TAG_BITS = 2;
  localparam int IFM_FIFO_DEPTH = 4;
  localparam int XFER_DATA_BITS = 128;
  localparam int XFER_CTRL_BITS = 8;
  localparam int SCAN_CHAINS = 10;

  // free core edges from the first one after a pixel's FIFO write to its bank write
  localparam int INTAKE_LATENCY = 5;

  // stamp offset of the crossing rule, shared by line starts and samples
  localparam int CROSSING_OFFSET = 2;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_SOFT_RESET = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_LINE_PIXELS = 8'h04;
  localparam logic [7:0] REG_FRAME_LINES = 8'h05;
  localparam logic [7:0] REG_X0 = 8'h06;
  localparam logic [7:0] REG_PITCH = 8'h07;
  localparam logic [7:0] REG_GAIN_P = 8'h08;
  localparam logic [7:0] REG_GAIN_V = 8'h09;
  localparam logic [7:0] REG_GAIN_D = 8'h0a;
  localparam logic [7:0] REG_GAIN_PITCH = 8'h0b;
  localparam logic [7:0] REG_X_ORIGIN = 8'h0c;
  localparam logic [7:0] REG_Y_ORIGIN = 8'h0d;
  localparam logic [7:0] REG_MAX_AGE = 8'h0e;
  localparam logic [7:0] REG_COEF_INDEX = 8'h10;
  localparam logic [7:0] REG_COEF_DATA = 8'h11;
  localparam logic [7:0] REG_LINES_DONE = 8'h20;
  localparam logic [7:0] REG_LINES_FLAGGED = 8'h21;
  localparam logic [7:0] REG_DELAY_ESTIMATE = 8'h22;
  localparam logic [7:0] REG_LAST_LINE = 8'h23;

  // ID: "LPC" in bits 31:8, then the derivative in bits 7:4 (0 for 4 taps, 1 for
  // 5 taps) and the clock grade in bits 3:0 (1 for 82.5 MHz, 2 for 100 MHz)
  localparam logic [7:0] ID_CODE = `LPC_ID_CODE;
  localparam logic [31:0] ID_VALUE = {24'h4c_5043, ID_CODE};

  // coefficient writes to a macro that the level does not have
  localparam bit REFUSE_MISSING_MACRO = `LPC_REFUSE_MISSING_MACRO;

  // settings as the core holds them
  typedef struct packed {
    logic                       run;
    logic [10:0]                line_pixels;
    logic [11:0]                frame_lines;
    logic [31:0]                x0;
    logic [PITCH_BITS-1:0]      pitch;
    logic [GAIN_BITS-1:0]       gain_p;
    logic [GAIN_BITS-1:0]       gain_v;
    logic [GAIN_BITS-1:0]       gain_d;
    logic [GAIN_BITS-1:0]       gain_pitch;
    logic [31:0]                x_origin;
    logic [31:0]                y_origin;
    logic [23:0]                max_age;
  } settings_t;

  // one line-start record
  typedef struct packed {
    logic                       frame_start;
    logic [FRAME_TAG_BITS-1:0]  frame;
    logic [LINE_INDEX_BITS-1:0] index;
    logic [STAMP_BITS-1:0]      stamp;
    logic                       sample_valid;
    logic [SAMPLE_BITS-1:0]     sample_x;
    logic [SAMPLE_BITS-1:0]     sample_y;
    logic [STAMP_BITS-1:0]      sample_stamp;
  } line_record_t;

  // one filter result
  typedef struct packed {
    logic [FRAME_TAG_BITS-1:0]  frame;
    logic [LINE_INDEX_BITS-1:0] index;
    logic                       stale;
    logic [POSITION_BITS-1:0]   x0;
    logic [PITCH_BITS-1:0]      pitch;
    logic [PHASE_BITS-1:0]      phase;
  } line_result_t;

endpackage
