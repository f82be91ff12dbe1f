package lsf_pkg;

  // tap lanes per stripe, 8 to 10
  localparam int LANES = 8;

  localparam int LEVEL_BITS = 12;
  localparam int TAP_BITS = 8;
  localparam int WEIGHT_BITS = 5;
  localparam int FIELD_BITS = 14;
  localparam int SUM_BITS = 24;
  localparam int STREAMS = 4;
  localparam int TAPS = 16;

  // kernel read register sets, two when a lane cycle can hold taps of two pixels
  localparam int READ_SETS = (TAPS % LANES == 0) ? 1 : 2;

  localparam int STRIPE_COLUMNS = 960;
  localparam int PANEL_LINES = 2160;
  localparam int ZONE_PIXELS = 60;
  localparam int PANEL_ZONE_COLUMNS = 64;
  localparam int PANEL_ZONE_ROWS = 36;
  localparam int STRIPE_GROUPS = 6;
  localparam int STRIPE_TABLE_COLUMNS = 20;

  localparam int KERNEL_MACROS = 6;
  localparam int LEVEL_MACROS = 2;
  localparam int MACROS = KERNEL_MACROS + LEVEL_MACROS;

  // strobe credits per stripe, which the request FIFO must hold
  localparam int CREDITS = 4;

  localparam int SCAN_CHAINS_STRIPE = 12;
  localparam int SCAN_CHAINS_SPINE = 4;

  // link opcodes
  localparam logic [3:0] OP_LEVEL = 4'd1;
  localparam logic [3:0] OP_KERNEL = 4'd2;
  localparam logic [3:0] OP_TABLE = 4'd3;
  localparam logic [3:0] OP_WRITE = 4'd4;
  localparam logic [3:0] OP_READ = 4'd5;
  localparam logic [3:0] OP_COMMIT = 4'd6;

  // table selects
  localparam logic [1:0] TABLE_COLUMN = 2'd0;
  localparam logic [1:0] TABLE_ROW = 2'd1;
  localparam logic [1:0] TABLE_SHIFT = 2'd2;
  localparam logic [1:0] TABLE_CEILING = 2'd3;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL = 8'h03;
  localparam logic [7:0] REG_BIST_CYCLES = 8'h04;
  localparam logic [7:0] REG_BIST_CTRL = 8'h08;

  localparam logic [15:0] ID_CODE = 16'h4C53;
  localparam logic [7:0] ID_VERSION = 8'd2;

endpackage
