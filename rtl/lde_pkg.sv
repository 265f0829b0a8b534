// Widths and record formats common to the engine's units.
package lde_pkg;

  // IMAGE AND MEMORY
  localparam int BANKS = 8;
  localparam int ROW_WIDTH = 7;
  localparam int WORD_ADDRESS_WIDTH = 8;

  // PATH ARITHMETIC
  // Positions stay below 2^27 in magnitude for every register value, so 29 bits leave a sign and a
  // spare bit. Velocity is s + q (2r + 1) and stays below 2^21.
  localparam int POSITION_WIDTH = 29;
  localparam int VELOCITY_WIDTH = 22;
  localparam int SLOPE_WIDTH = 21;
  localparam int CURVE_WIDTH = 11;
  localparam int CURVE2_WIDTH = 12;
  localparam int OFFSET_WIDTH = 25;   // 511 x 2^14 + 2 x 65535 lies just above 2^23

  // SCORES AND CANDIDATES
  localparam int SCORE_WIDTH = 20;
  localparam int CANDIDATE_WIDTH = 15;  // coarse {m, k}, refinement {peak, member}
  localparam int MEMBER_WIDTH = 10;     // {c + 4, j + 2, i + 2}, ordered like the member index
  localparam int OFFSET_INDEX_WIDTH = 9;
  localparam int SLOPE_INDEX_WIDTH = 6;
  localparam int LIST_PER_HALF = 16;   // local peaks kept in each image half
  localparam int PEAKS = 4;

  // SAMPLE TAG
  typedef struct packed {
    logic [2:0] bank;           // bank of the first pixel
    logic [2:0] column;         // byte of the first pixel
    logic       first_inside;
    logic       second_inside;
    logic [3:0] weight;
  } sample_tag_t;

endpackage
