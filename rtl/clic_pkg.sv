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

  // Cycles of a slot of 0.5 ms at 1.0 GHz, and of its 14 symbols: SYMBOL_CYCLES,
  // and one more for LONG_SYMBOLS of them, so that the parser steps the input's
  // position 14 symbols in exactly SLOT_CYCLES
  localparam int SLOT_CYCLES = 500_000;
  localparam int SYMBOL_CYCLES = 35_714;
  localparam int LONG_SYMBOLS = SLOT_CYCLES - 14 * SYMBOL_CYCLES;

  localparam int GRID_READ_LATENCY = 4;
  localparam int ROTATOR_LATENCY = 3;
  localparam int ANCHOR_DELIVERY = 14;

  localparam logic [15:0] ID_VALUE = 16'hC11C;
  localparam logic [15:0] THRESHOLD_DEFAULT = 16'd3537;

endpackage
