// Correlator constants
package corr_pkg;

  // Lag count, a multiple of 8 (48, 56 or 64)
  localparam int LAGS = 56;

  localparam int WIN_BITS = LAGS + 7;
  localparam int PROF_WORDS = LAGS / 2;
  localparam int ACC_BITS = 13;
  localparam int COUNT_BITS = 5;
  localparam int LAG_GROUPS = LAGS / 8;

endpackage
