// Types and constants shared by the Lampasas-VCC units
package vcc_pkg;

  localparam int PIXEL_BITS = 8;
  localparam int VALUE_BITS = 16;
  localparam int REFS = 10;
  localparam logic [15:0] VALUE_INVALID = 16'hFFFF;

  // Site classes as they appear in the record beats
  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_OPEN = 2'd1;
  localparam logic [1:0] CLASS_SHORT = 2'd2;
  localparam logic [1:0] CLASS_UNCLASSIFIED = 2'd3;

  // One pipeline slot of a lane: a site, a marker, or nothing
  typedef struct packed {
    logic valid;
    logic fill;
    logic [9:0] row;
    logic [8:0] col;
    logic last;
    logic frame_start;
    logic load;
    logic frame_end;
  } slot_t;

  // Committed configuration, as written over APB
  typedef struct packed {
    logic enable;
    logic report_all;
    logic [15:0] origin;
    logic [15:0] pitch;
    logic [15:0] gain;
    logic [8:0] sites;
    logic [9:0] rows;
    logic [7:0] row_first;
    logic [7:0] row_pitch;
    logic [4:0] repeat_rows;
    logic [3:0] k;
    logic [15:0] offset;
    logic [24:0] template_pos;
    logic [24:0] template_neg;
    logic [24:0] mask;
  } config_t;

  // Counters carried from the core to the APB status registers
  typedef struct packed {
    logic [15:0] frame;
    logic [15:0] opens;
    logic [15:0] shorts;
    logic [15:0] framing_errors;
    logic [15:0] dropped_records;
    logic [15:0] dropped_frames;
  } status_t;

endpackage
