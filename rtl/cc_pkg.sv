// Nautical-CC shared types

package cc_pkg;

  localparam int MAX_LANES = 5;

  // Tile context, copied from the registers at launch
  typedef struct packed {
    logic [4:0] tag;
    logic [9:0] cluster_thr;
    logic [9:0] part_t1;
    logic [9:0] part_t2;
    logic [4:0] lane_en;
  } ctx_t;

  // Endpoints ep[partition][end], RGBA8 with R in bits 7:0
  typedef logic [3:0][1:0][31:0] ep_t;

  // Coverage masks, one nibble a pixel
  typedef logic [15:0][3:0] masks_t;

endpackage
