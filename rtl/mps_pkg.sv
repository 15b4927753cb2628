package mps_pkg;

  // hypotheses per pass; even, 32 to 40
  localparam int HYP_PER_PASS = 32;
  localparam int WORDS_PER_PASS = HYP_PER_PASS / 2;
  localparam int PASSES = (256 + HYP_PER_PASS - 1) / HYP_PER_PASS;

  // window check
  localparam int PASS_SPAN = 511 + WORDS_PER_PASS;
  localparam int TRACK_SPAN = 258;
  localparam int LOST_DISTANCE = 944;

  // slot lengths in chips
  localparam int PASS_CHIPS = 512;
  localparam int TRACK_CHIPS = 256;
  localparam int DUMP_CHIPS = 256;

  // status codes
  localparam logic [3:0] ST_DONE = 4'd0;
  localparam logic [3:0] ST_LOST = 4'd1;
  localparam logic [3:0] ST_EPOCH = 4'd2;
  localparam logic [3:0] ST_TIMEOUT = 4'd3;
  localparam logic [3:0] ST_NO_CONTEXT = 4'd4;
  localparam logic [3:0] ST_DROPPED = 4'd5;
  localparam logic [3:0] ST_LOCKSTEP = 4'd6;

  // report types
  localparam logic [3:0] RPT_PEAK = 4'd1;
  localparam logic [3:0] RPT_DONE = 4'd2;
  localparam logic [3:0] RPT_TRACK = 4'd3;
  localparam logic [3:0] RPT_EVENT = 4'd4;

  // command opcodes
  localparam logic [3:0] OP_CONFIG = 4'd1;
  localparam logic [3:0] OP_CONTEXT = 4'd2;
  localparam logic [3:0] OP_SEARCH = 4'd3;

endpackage
