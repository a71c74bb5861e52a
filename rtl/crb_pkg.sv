package crb_pkg;

  // link lanes
  localparam int MSG_WIDTH = 64;
  localparam int DATA_WIDTH = 257;

  // places of a lane's receiver, and the credits that its sender starts with
  localparam int LINK_PLACES = 6;

  // down message types
  localparam logic [3:0] DN_ALLOC = 4'd0;
  localparam logic [3:0] DN_FREE = 4'd1;
  localparam logic [3:0] DN_MARK = 4'd2;
  localparam logic [3:0] DN_DELTA = 4'd3;
  localparam logic [3:0] DN_WRITE_REG = 4'd4;
  localparam logic [3:0] DN_READ_REG = 4'd5;
  localparam logic [3:0] DN_MOVE_READ = 4'd6;
  localparam logic [3:0] DN_MOVE_WRITE = 4'd7;

  // up message types
  localparam logic [3:0] UP_ALLOC_DONE = 4'd0;
  localparam logic [3:0] UP_READ_DATA = 4'd1;
  localparam logic [3:0] UP_WRITE_DONE = 4'd2;
  localparam logic [3:0] UP_STATUS = 4'd3;

  // WRITE_REG registers
  localparam logic [3:0] WREG_WINDOW_BASE = 4'd0;
  localparam logic [3:0] WREG_BW_CEILING = 4'd1;
  localparam logic [3:0] WREG_BW_WINDOW = 4'd2;

  // READ_REG registers
  localparam logic [3:0] RREG_EXTENT = 4'd0;
  localparam logic [3:0] RREG_FREE_COUNT = 4'd1;
  localparam logic [3:0] RREG_BW_READ = 4'd2;
  localparam logic [3:0] RREG_BW_WRITE = 4'd3;

  // run allocator operations
  localparam logic [2:0] RUN_ALLOC = 3'd0;
  localparam logic [2:0] RUN_FREE = 3'd1;
  localparam logic [2:0] RUN_MARK = 3'd2;
  localparam logic [2:0] RUN_CLEAR = 3'd3;
  localparam logic [2:0] RUN_COUNT = 3'd4;

  // host opcodes
  localparam logic [3:0] OP_LOOKUP = 4'd0;
  localparam logic [3:0] OP_MAP = 4'd1;
  localparam logic [3:0] OP_ALLOC = 4'd2;
  localparam logic [3:0] OP_FREE = 4'd3;
  localparam logic [3:0] OP_SIZE = 4'd4;
  localparam logic [3:0] OP_RELOC = 4'd5;
  localparam logic [3:0] OP_CONFIG = 4'd6;

  // response status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_UNMAPPED = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_FULL = 4'd3;
  localparam logic [3:0] STATUS_ERROR = 4'd4;

endpackage
