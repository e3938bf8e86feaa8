// Lombok-AQM shared widths

package aqm_pkg;

  // packet fields
  localparam int VOQ_W = 11;
  localparam int LOCAL_W = 9;
  localparam int LEN_W = 14;
  localparam int TAG_W = 8;

  // record fields
  localparam int DEPTH_W = 22;
  localparam int ACC_W = 14;
  localparam int RATE_W = 22;
  localparam int RATE_FRAC = 8;
  localparam int PROF_W = 6;
  localparam int RECORD_W = 64;

  // delay and profile arithmetic
  localparam int DELAY_W = 12;
  localparam int DELAY_FRAC = 8;
  localparam int DELAY_OUT_W = 9;
  localparam int SLOPE_SHIFT = 6;
  localparam int PROB_W = 11;
  localparam int LFSR_W = 32;
  localparam int LFSR_STEPS = 20;
  localparam logic [31:0] LFSR_DEFAULT = 32'h9E3779B9;

  // link payloads
  localparam int REQ_W = 31;
  localparam int DEP_W = 23;
  localparam int RES_W = 51;
  localparam int COR_W = 23;
  localparam int RET_W = 20;

  // sizing
  localparam int EVENT_QUEUE_DEPTH = 32;
  localparam int RESULT_CREDITS = 24;
  localparam int INFLIGHT_MAX = 32;
  localparam int MAINT_WAIT_LIMIT = 8;
  localparam int BANKS = 4;
  localparam int MACROS = 4;
  localparam int WORDS = 128;
  localparam int PROFILE_ROWS = 64;

endpackage
