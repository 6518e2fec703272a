// BEVP shared constants

package bevp_pkg;

  localparam int LANES = 16;

  // unit latencies in clk cycles, input register to output register
  localparam int PROJ_LATENCY = 9;
  localparam int INTERP_LATENCY = 4;
  localparam int FINAL_LATENCY = 3;

  // formats
  localparam int COEFF_WIDTH = 24;
  localparam int CELL_COORD_WIDTH = 10;
  localparam int PIXEL_COORD_WIDTH = 9;
  localparam int FRACTION_WIDTH = 6;
  localparam int INTERP_WIDTH = 12;
  localparam int SUM_WIDTH = 18;
  localparam int COUNT_WIDTH = 6;
  localparam int RECIP_WIDTH = 17;

endpackage
