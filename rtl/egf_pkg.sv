package egf_pkg;

  // lanes and rasterizer rate
  parameter int LANES = 8;
  parameter int RELEASE_INTERVAL = 64 / LANES;

  // radars and queues
  parameter int RADARS = 4;
  parameter int QUEUE_DEPTH = 128;
  parameter int HEADS = 2;

  // detection fields
  parameter int TIME_W = 32;
  parameter int RANGE_W = 17;
  parameter int ANGLE_W = 16;
  parameter int SNR_W = 8;
  parameter int POS_W = 18;
  parameter int DT_W = 20;

  // grid
  parameter int GRID_ROWS = 256;
  parameter int GRID_COLS = 128;
  parameter int CELL_UNITS = 80;
  parameter int WORD_CELLS = 32;
  parameter int BANKS = 4;
  parameter int BANK_WORDS = 256;
  parameter int GRID_INDEX_W = 10;

  // pipeline
  parameter int STAGE_SENSOR = 12;
  parameter int STAGE_ISSUE = 13;
  parameter int FIRST_ROW_LATENCY = 17;
  parameter int DRAIN_CYCLES = 26;

endpackage
