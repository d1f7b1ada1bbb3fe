package dfe_pkg;

  // sizing parameter, 3 or 4 in this memory map
  localparam int MACS_PER_RAIL = 3;

  localparam int SAMPLE_WIDTH = 16;
  localparam int COEF_WIDTH = 16;
  localparam int ACC_WIDTH = 40;
  localparam int CIC_WIDTH = 12;

  localparam int DECIM_MIN = 4;
  localparam int DECIM_MAX = 64;

endpackage
