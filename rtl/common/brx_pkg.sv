// Brisling-RXIC shared constants
package brx_pkg;

  // MAC slices per chain, set from the first synthesis count
  localparam int N_SLICE = 2;

  // scan chains in one partition and in the top
  localparam int KP = 31;
  localparam int KT = 27;
  localparam int NS = 4 * KP + KT;

  // chains in the block
  localparam int N_CHAIN = 4;

  // weights per slice and gain states
  localparam int N_WEIGHT = 8;
  localparam int GAIN_BITS = 3;
  localparam int WADDR_BITS = GAIN_BITS + 3;

  // history
  localparam int TXH_DEPTH = 256;

  // configuration bus addresses
  localparam logic [3:0] CFG_CTRL = 4'd0;
  localparam logic [3:0] CFG_FCW0 = 4'd1;

  // loop and latency, in core_clk edges
  localparam int WEIGHT_LOOP_EDGES = 19;
  localparam int POP_TO_PORT_EDGES = 6;

endpackage
