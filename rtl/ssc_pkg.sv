// Spreadwing-SSC package

package ssc_pkg;

  // sizing
  parameter int QUEUE_DEPTH = 16;
  parameter int QUEUE_INDEX_BITS = $clog2(QUEUE_DEPTH);

  // line and address
  parameter int LINE_BITS = 256;
  parameter int FABRIC_ADDR_BITS = 20;
  parameter int CHANNEL_ADDR_BITS = 18;
  parameter int FABRIC_TAG_BITS = 8;
  parameter int CHANNEL_TAG_BITS = 10;
  parameter int ROW_BITS = 13;
  parameter int BANK_BITS = 3;
  parameter int DIE_COUNT = 4;
  parameter int DIE_BITS = 2;
  parameter int BANK_ID_BITS = 5;
  parameter int BANK_COUNT = 32;
  parameter logic [ROW_BITS-1:0] TRAIN_ROW = 13'h1fff;

  // bank timer
  parameter int BANK_TIMER_BITS = 2;
  parameter logic [BANK_TIMER_BITS-1:0] BANK_BUSY_LOAD = 2'd3;

  // tag FIFO, read-return FIFO and write-data queue
  parameter int TAG_CREDITS = 64;
  parameter int TAG_CREDIT_BITS = 7;
  parameter int LINE_COUNT = 64;
  parameter int LINE_INDEX_BITS = 6;
  parameter int READ_DRAIN_CYCLES = 64;

  // response buffer beside each partition's pins, and each fabric port's response buffer
  parameter int RSP_BUFFER_DEPTH = 6;
  parameter int PORT_RSP_BUFFER_DEPTH = 4;

  // training
  parameter int LANE_COUNT = 128;
  parameter int LANE_BITS = 7;
  parameter int CODE_BITS = 6;
  parameter int CODE_COUNT = 64;

  // configuration ring
  parameter int RING_HOP_BITS = 3;
  parameter int RING_ADDR_BITS = 8;
  parameter int RING_DATA_BITS = 32;
  parameter int CHANNEL_COUNT = 4;
  parameter logic [RING_HOP_BITS-1:0] HUB_NODE = 3'd4;

  // scan
  parameter int CHANNEL_SCAN_CHAINS = 8;
  parameter int SPINE_SCAN_CHAINS = 8;
  parameter int TOP_SCAN_CHAINS = 40;

endpackage
