package mpa_pkg;

  // fractional-delay taps per path, the sizing parameter (3 to 6)
  parameter int TAPS = 3;

  parameter int SNAP_WIDTH = 20;
  parameter int SNAP_WORDS = 32;

endpackage
