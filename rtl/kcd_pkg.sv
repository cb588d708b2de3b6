package kcd_pkg;

  // engine size
  localparam int PIPES = 4;
  localparam int BANKS = 4;
  localparam int TRANSACTIONS = 8;
  localparam int TXN_W = 3;

  // key fields
  localparam int INDEX_W = 24;
  localparam int VARIANT_W = 8;
  localparam int KEY_W = 32;
  localparam int TAG_W = 16;
  localparam int SET_W = 8;
  localparam int ACCESS_W = 4;
  localparam int STATUS_W = 4;
  localparam int DOMAIN_W = 24;

  // context: base, length, protection domain, variant
  localparam int CTX_W = 128;
  localparam int CTX_BASE_LSB = 0;
  localparam int CTX_LENGTH_LSB = 64;
  localparam int CTX_DOMAIN_LSB = 96;
  localparam int CTX_VARIANT_LSB = 120;

  // request port
  localparam int REQ_W = 172;
  localparam int REQ_TAG_LSB = 0;
  localparam int REQ_KEY_LSB = 16;
  localparam int REQ_ADDR_LSB = 48;
  localparam int REQ_LENGTH_LSB = 112;
  localparam int REQ_ACCESS_LSB = 144;
  localparam int REQ_DOMAIN_LSB = 148;

  // verdict port
  localparam int VERDICT_W = 88;
  localparam int VERDICT_TAG_LSB = 0;
  localparam int VERDICT_STATUS_LSB = 16;
  localparam int VERDICT_ACCESS_LSB = 20;
  localparam int VERDICT_OFFSET_LSB = 24;

  // verdict status codes
  localparam logic [3:0] STATUS_PASS = 4'd0;
  localparam logic [3:0] STATUS_NO_CONTEXT = 4'd1;
  localparam logic [3:0] STATUS_VARIANT = 4'd2;
  localparam logic [3:0] STATUS_DOMAIN = 4'd3;
  localparam logic [3:0] STATUS_ACCESS = 4'd4;
  localparam logic [3:0] STATUS_BOUNDS = 4'd5;

  // fill id: pipeline, slot, generation
  localparam int FILL_ID_W = 8;
  localparam int SLOT_W = 5;

  // fill request port to dma: fill id, key
  localparam int FILL_REQ_W = 40;
  localparam int FILL_REQ_KEY_LSB = 8;

  // fill response port from dma: fill id, status, access, reserved, context
  localparam int FILL_RSP_W = 160;
  localparam int FILL_RSP_STATUS_LSB = 8;
  localparam int FILL_RSP_ACCESS_LSB = 12;
  localparam int FILL_RSP_CTX_LSB = 32;

  // fill response status codes
  localparam logic [3:0] FILL_OK = 4'd0;
  localparam logic [3:0] FILL_NO_CONTEXT = 4'd1;

  // context update port: opcode, access, key, context
  localparam int UPD_W = 168;
  localparam int UPD_ACCESS_LSB = 4;
  localparam int UPD_KEY_LSB = 8;
  localparam int UPD_CTX_LSB = 40;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_INVALIDATE = 4'd2;

  // pipeline to directory miss: key, slot, generation, way, victim valid, victim index
  localparam int MISS_W = 64;
  localparam int MISS_KEY_LSB = 0;
  localparam int MISS_SLOT_LSB = 32;
  localparam int MISS_GEN_BIT = 37;
  localparam int MISS_WAY_BIT = 38;
  localparam int MISS_VICTIM_BIT = 39;
  localparam int MISS_VICTIM_LSB = 40;

  // fill return into a pipeline: slot, generation, status, access, context
  localparam int RET_W = 142;
  localparam int RET_GEN_BIT = 0;
  localparam int RET_SLOT_LSB = 1;
  localparam int RET_STATUS_LSB = 6;
  localparam int RET_ACCESS_LSB = 10;
  localparam int RET_CTX_LSB = 14;

  // tag sram word: tag, access, no-context flag, spare
  localparam int TAG_WORD_W = 32;
  localparam int TAG_WORD_ACCESS_LSB = 16;
  localparam int TAG_WORD_NO_CONTEXT_BIT = 20;

endpackage
