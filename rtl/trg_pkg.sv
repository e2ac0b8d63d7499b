// Sizes and types shared by the lane modules.
package trg_pkg;

  localparam int MASK_RECTS = 4;
  localparam int UI_SLOTS = 9;

  // BOUNDS OF ONE MASK RECTANGLE
  typedef struct packed {
    logic [7:0] a_hi;
    logic [7:0] a_lo;
    logic [7:0] t_hi;
    logic [7:0] t_lo;
  } rect_t;

endpackage
