package fec_pkg;

  // sizing
  parameter int LANES = 2;

  // map geometry
  parameter int TILE = 44;
  parameter int FFT_POINTS = 64;
  parameter int MAX_TILES = 4;
  parameter int MAP_PIXELS = TILE * MAX_TILES;
  parameter int QUADRANT_PIXELS = 2 * TILE;
  parameter int BORDER = 10;
  parameter int EXPOSURE_PIXELS = MAP_PIXELS + 2 * BORDER;

  // arithmetic widths
  parameter int SUM_BITS = 40;
  parameter int PIXEL_BITS = 16;
  parameter int KERNEL_SIDE = 33;
  parameter int KERNEL_COEFFICIENTS = KERNEL_SIDE * KERNEL_SIDE;

  // scan
  parameter int ENGINE_SCAN_CHAINS = 16;
  parameter int TOP_SCAN_CHAINS = 64;
  parameter int SCAN_CHAINS = 4 * ENGINE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ring beat
  parameter int RING_BITS = 50;

  // flow control slack on the engine ports, in beats
  parameter int HOLD_SLACK = 8;

endpackage
