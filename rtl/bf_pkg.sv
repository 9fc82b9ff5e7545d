package bf_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int LINES = 2 * LANES;

  // fixed sizes
  localparam int ELEMENTS = 128;
  localparam int PARTITIONS = 4;
  localparam int PART_ELEMENTS = 32;
  localparam int HISTORY = 192;
  localparam int BANKS = 6;
  localparam int SAMPLE_BITS = 12;
  localparam int WEIGHT_BITS = 10;
  localparam int DIST_BITS = 14;
  localparam int PSUM_BITS = 27;
  localparam int SUM_BITS = 29;
  localparam int OUT_BITS = 20;
  localparam int PSUM_CREDITS = 8;
  localparam int CMD_CREDITS = 2;

endpackage
