// Estimator package
package dpd_pkg;

  // lane count, 3 to 8
  parameter int LANES = 3;

  // sizes
  parameter int TERMS = 64;
  parameter int MAX_SAMPLES = 1024;
  parameter int GRAM_BANKS = 8;
  parameter int GRAM_WORDS = 1024;
  parameter int BUILD_SLOTS = (GRAM_WORDS + LANES - 1) / LANES;
  parameter int ROW_GROUPS = (TERMS + LANES - 1) / LANES;
  parameter int GROUP_W = $clog2(ROW_GROUPS);

  // widths
  parameter int SAMPLE_W = 16;
  parameter int ERROR_W = 18;
  parameter int ENTRY_W = 32;
  parameter int P18_W = 18;
  parameter int ACC_W = 58;
  parameter int COEF_W = 32;

  // packet types
  parameter logic [3:0] PKT_WRITE = 4'h1;
  parameter logic [3:0] PKT_READ = 4'h2;
  parameter logic [3:0] PKT_START = 4'h3;
  parameter logic [3:0] PKT_LOAD = 4'h4;
  parameter logic [3:0] PKT_SWITCH = 4'h5;
  parameter logic [3:0] PKT_RESUME = 4'h6;

  // response status
  parameter logic [3:0] ST_OK = 4'd0;
  parameter logic [3:0] ST_BUSY = 4'd1;
  parameter logic [3:0] ST_MALFORMED = 4'd2;
  parameter logic [3:0] ST_UNKNOWN = 4'd3;
  parameter logic [3:0] ST_BAD_ADDRESS = 4'd4;
  parameter logic [3:0] ST_BAD_VALUE = 4'd5;

  // event codes
  parameter logic [3:0] EV_UPDATE_DONE = 4'd1;
  parameter logic [3:0] EV_UPDATE_ABORTED = 4'd2;
  parameter logic [3:0] EV_SWITCH_DONE = 4'd3;
  parameter logic [3:0] EV_READY = 4'd4;

  // register addresses
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_CAPTURE_LEN = 8'h01;
  parameter logic [7:0] REG_DELAY = 8'h02;
  parameter logic [7:0] REG_GAIN = 8'h03;
  parameter logic [7:0] REG_ITERATIONS = 8'h04;
  parameter logic [7:0] REG_STATUS = 8'h05;
  parameter logic [7:0] REG_UPDATES = 8'h06;
  parameter logic [7:0] REG_PERF_GRAM = 8'h07;
  parameter logic [7:0] REG_PERF_CG = 8'h08;
  parameter logic [7:0] REG_PERF_UPDATE = 8'h09;

endpackage
