package kcd_dir_pkg;

  // bank geometry
  localparam int WORD_W = 8;
  localparam int DIRECTORY_TAG_W = 14;
  localparam int DIRECTORY_TAG_LSB = 10;

  // requesters are the misses of pipelines 0 to 3, the update and the notices of pipelines 0 to 3
  localparam int REQUESTERS = 9;
  localparam int REQUESTER_W = 4;
  localparam int UPDATE_REQUESTER = 4;
  localparam int NOTICE_REQUESTER = 5;

  // bank operations
  localparam logic [2:0] OPERATION_FILL = 3'd0;
  localparam logic [2:0] OPERATION_DROP = 3'd1;
  localparam logic [2:0] OPERATION_NOTICE = 3'd2;
  localparam logic [2:0] OPERATION_UPDATE = 3'd3;
  localparam logic [2:0] OPERATION_RETIRE = 3'd4;

  // entry states
  localparam logic [1:0] STATE_STABLE = 2'd0;
  localparam logic [1:0] STATE_UPDATING = 2'd1;

  // transaction kinds
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_EVICT = 2'd2;

endpackage
