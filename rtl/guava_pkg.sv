// Guava-PRACH shared sizes

package guava_pkg;

  // peaks rebuilt per canceller pass
  localparam integer NPEAK = 2;

  // ranked list of one neighbor root, PASS_LIMIT of at most 4
  localparam integer PASS_LIMIT_MAX = 4;
  localparam integer LIST_DEPTH = PASS_LIMIT_MAX * NPEAK;

  // tone and profile sizes
  localparam integer TONES = 839;
  localparam integer POINTS = 1024;
  localparam integer ANTENNAS = 4;
  localparam integer RESIDUAL_WORDS = 210;
  localparam integer ROOT_SLOT_WORDS = 84;

  // copies of the residual bank owner, seven for each bank
  localparam integer OWNER_COPIES = 28;

endpackage
