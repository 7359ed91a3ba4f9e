// Partition constants and types

package tdi_pkg;

`ifdef TDI_LANES2
  localparam int RESAMPLER_LANES = 2;
`else
  localparam int RESAMPLER_LANES = 3;
`endif

  localparam int PIXEL_WIDTH = 12;

  // Resampling groups per row and the last couple a pass reads
  localparam int GROUPS = (256 + RESAMPLER_LANES - 1) / RESAMPLER_LANES;
  localparam int LAST_COUPLE = 71;
  localparam int PHASE_WORDS = (RESAMPLER_LANES == 3) ? 65 : 64;

  typedef logic [PIXEL_WIDTH-1:0] pixel_t;

  typedef struct packed {
    logic [3:0]       reserved;
    logic             enable;
    logic             step;
    logic signed [4:0] shift;
    logic [4:0]       phase;
  } phase_entry_t;

  typedef enum logic [1:0] {
    SLOT_FREE     = 2'd0,
    SLOT_OPEN     = 2'd1,
    SLOT_COMPLETE = 2'd2
  } slot_state_t;

  typedef struct packed {
    logic [1:0] ring;
    logic [1:0] row;
    logic [2:0] line;
  } row_token_t;

endpackage
