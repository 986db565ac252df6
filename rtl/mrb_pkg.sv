package mrb_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int LINES = 512;
  localparam int LINE_W = 9;
  localparam int WORD_W = 8;
  localparam int TAGS = 64;
  localparam int TAG_W = 6;
  localparam int SEQ_W = 7;
  localparam int HDR_W = 64;
  localparam int FLIT_W = 256;
  localparam int COUNT_W = 3;
  localparam int CREDIT_W = 8;
  localparam int CSR_ADDR_W = 8;
  localparam int CSR_DATA_W = 32;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_SNOOP = 2'd1;

  // header fields
  localparam int HDR_MASK_LSB = 0;
  localparam int HDR_TAG_LSB = 4;
  localparam int HDR_OP_LSB = 10;

  // replica queue entry: line, last flit index, ingress sequence number
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic last_flit;
    logic [SEQ_W-1:0] seq;
  } queue_entry_t;

endpackage
