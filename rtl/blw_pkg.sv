package blw_pkg;

  // near-tail length, set from the first synthesis count
  localparam int NEAR_TAPS = 48;

  // the near tail's products take the decision sum booth-coded, one register copy per group of taps
  localparam int NEAR_GROUP_TAPS = 8;
  localparam int NEAR_GROUPS = (NEAR_TAPS + NEAR_GROUP_TAPS - 1) / NEAR_GROUP_TAPS;

  localparam int LANES = 5;
  localparam int FRAME_CYCLES = 256;

  // management register map
  localparam logic [6:0] ADDR_CONTROL = 7'h00;
  localparam logic [6:0] ADDR_STEP = 7'h01;
  localparam logic [6:0] ADDR_STATE = 7'h10;
  localparam logic [6:0] ADDR_FRAMES = 7'h11;
  localparam logic [6:0] ADDR_GAIN = 7'h12;
  localparam logic [6:0] ADDR_DFE_TAP = 7'h13;
  localparam logic [6:0] ADDR_ESTIMATE = 7'h14;
  localparam logic [6:0] ADDR_FAR_SUM = 7'h15;

  localparam logic [15:0] CONTROL_RESET = 16'h001F;
  localparam logic [15:0] STEP_RESET = 16'h9866;

  // packet header fields
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_UNAVAILABLE = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

endpackage
