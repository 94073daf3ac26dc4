// ============================================================================
// ccl_pkg.sv : shared types and sizes
// ============================================================================
package ccl_pkg;

  // Frame geometry
  localparam int COLUMNS     = 256;
  localparam int ROWS        = 64;
  localparam int COL_BITS    = 8;
  localparam int ROW_BITS    = 6;

  // Labels
  localparam int LABEL_BITS  = 10;
  localparam int LAST_LABEL  = 1023;

  // Label store: six labels to a 64-bit word, six 512-word macros
  localparam int STORE_BANKS        = 6;
  localparam int STORE_WORDS        = 512;
  localparam int LABELS_PER_WORD    = 6;
  localparam int STORE_ADDR_BITS    = 9;

  // Configuration snapshot, 128 bits, fixed point as the interface specification gives
  typedef struct packed {
    logic [15:0] cos_v;       // Q0.16
    logic [15:0] sin_v;       // Q0.16
    logic [15:0] cos_h;       // Q0.16
    logic [15:0] sin_h;       // Q0.16
    logic [15:0] k_weak;      // Q4.12
    logic [15:0] tan_weak;    // Q4.12
    logic [15:0] k_strong;    // Q4.12
    logic [15:0] tan_strong;  // Q4.12
  } config_t;

  // Reset values of the configuration registers
  localparam logic [15:0] RESET_SIN_H      = 16'd400;
  localparam logic [15:0] RESET_COS_H      = 16'd65535;
  localparam logic [15:0] RESET_SIN_V      = 16'd458;
  localparam logic [15:0] RESET_COS_V      = 16'd65534;
  localparam logic [15:0] RESET_TAN_STRONG = 16'd722;
  localparam logic [15:0] RESET_K_STRONG   = 16'd205;
  localparam logic [15:0] RESET_TAN_WEAK   = 16'd358;
  localparam logic [15:0] RESET_K_WEAK     = 16'd614;

  localparam config_t CONFIG_RESET = '{
    cos_v:      RESET_COS_V,
    sin_v:      RESET_SIN_V,
    cos_h:      RESET_COS_H,
    sin_h:      RESET_SIN_H,
    k_weak:     RESET_K_WEAK,
    tan_weak:   RESET_TAN_WEAK,
    k_strong:   RESET_K_STRONG,
    tan_strong: RESET_TAN_STRONG
  };

  // Status snapshot of one completed frame, 56 bits
  typedef struct packed {
    logic [15:0] frame_count;     // frames completed since rst_n, wrapping
    logic [10:0] labels_used;     // provisional labels allocated, 0 to 1023
    logic [9:0]  classes;         // seeded classes, final labels 1 to classes
    logic        overflow;        // labels ran out in this frame
    logic [7:0]  start_errors;    // frame start faults, saturating
    logic [7:0]  row_end_errors;  // row end faults, saturating
    logic [1:0]  reserved;
  } status_t;

  // Link code of one neighbour
  typedef struct packed {
    logic is_strong;
    logic is_weak;
  } link_t;

endpackage
