// Sizes and constants of the canceller
package clic_pkg;

  // Interfering layers, 2 to 4; each layer adds one anchor SRAM
  localparam int NUM_LAYERS = 2;

  localparam int SUBCARRIERS = 1536;
  localparam int PRBS = 128;
  localparam int ANCHORS = 64;
  localparam int MAX_RUNS = 16;

  localparam int GRID_WORDS_PER_SLOT = 384;
  localparam int ANCHOR_WORD_BITS = 39;

  // Cycles after acceptance, see the latency table of the specification
  localparam int BEAT_BUS_CYCLE = 2;
  localparam int TAP_CYCLE = 55;
  localparam int OUT_CYCLE = 63;
  localparam int LATENCY = 71;

  // Cycles a record may wait for its symbol from the cycle its header reaches
  // the head of the parser's input buffer: eight slots of 500,000 cycles at
  // 1.0 GHz, within the nine slots that the 8-bit tags order
  localparam int RECORD_LIFE = 4_000_000;

  localparam int GRID_READ_LATENCY = 4;
  localparam int ROTATOR_LATENCY = 3;
  localparam int ANCHOR_DELIVERY = 14;

  localparam logic [15:0] ID_VALUE = 16'hC11C;
  localparam logic [15:0] THRESHOLD_DEFAULT = 16'd3537;

endpackage
