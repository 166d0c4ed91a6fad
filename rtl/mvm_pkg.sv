package mvm_pkg;

  // lanes per partition, 6 to 14
  localparam int LANES = 14;

  localparam int PARTITIONS = 8;
  localparam int ROWS = 512;
  localparam int COLUMNS = 512;
  localparam int ROW_GROUPS = (ROWS + LANES - 1) / LANES;
  localparam int LAST_ROWS = ROWS - (ROW_GROUPS - 1) * LANES;
  localparam int PRODUCT_BEATS = ROW_GROUPS * COLUMNS;
  localparam int BANK_WORDS = 256;
  localparam int SRAMS_USED = (LANES + 3) / 4;

  localparam int SLICE_BITS = 256;
  localparam int STREAM_BITS = PARTITIONS * SLICE_BITS;
  localparam int SUM_BITS = 48;

  // scan chain ends
  localparam int PART_CHAINS = 16;
  localparam int TOP_CHAINS = 32;
  localparam int SCAN_CHAINS = PARTITIONS * PART_CHAINS + TOP_CHAINS;

endpackage
