package pts_pkg;

  // mac lanes per tile, set from the first tile cell count
  localparam int LANES = 16;

endpackage
