// Shared sizes and codes of the readout integrator.
package rdo_pkg;

  // SIZING
  localparam int TONES = 2;                // tones per channel, 1 to 2
  localparam int CHANNELS = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int CONTEXTS = 32;            // centroid contexts per tone
  localparam int HIST_BINS = 128;          // histogram bins per tone
  localparam int WINDOW_MIN = 16;
  localparam int WINDOW_MAX = 4096;
  localparam int LATE_MIN = 4;             // samples after the early part
  localparam int SHOT_QUEUE_DEPTH = 4;     // per tone, in the top
  localparam int ABORT_BANKS = 2;          // lane resets whose aborted words can wait at once

  // COMMAND OPCODES
  localparam logic [3:0] OP_REG_WRITE      = 4'h1;
  localparam logic [3:0] OP_REG_READ       = 4'h2;
  localparam logic [3:0] OP_TABLE_WRITE    = 4'h3;
  localparam logic [3:0] OP_CENTROID_WRITE = 4'h5;
  localparam logic [3:0] OP_CENTROID_READ  = 4'h6;
  localparam logic [3:0] OP_HIST_READ      = 4'h7;
  localparam logic [3:0] OP_SHOT           = 4'h8;
  localparam logic [3:0] OP_HIST_CLEAR     = 4'h9;

  // RESULT WORD TYPES
  localparam logic [3:0] RES_DECISION = 4'h1;
  localparam logic [3:0] RES_ABORTED  = 4'h2;
  localparam logic [3:0] RES_REJECTED = 4'h3;
  localparam logic [3:0] RES_READBACK = 4'h4;
  localparam logic [3:0] RES_DROPPED  = 4'h5;

  // REJECTION REASONS
  localparam logic [3:0] REJECT_QUEUE_FULL = 4'h1;
  localparam logic [3:0] REJECT_BAD_SHOT   = 4'h2;
  localparam logic [3:0] REJECT_OPCODE     = 4'h3;

  // CHANNEL CONFIGURATION SPACES
  localparam logic [1:0] SPACE_REGISTER  = 2'd0;
  localparam logic [1:0] SPACE_TABLE     = 2'd1;
  localparam logic [1:0] SPACE_CENTROID  = 2'd2;
  localparam logic [1:0] SPACE_HISTOGRAM = 2'd3;

  // TONE REGISTERS
  localparam logic [7:0] REG_PHASE_INC   = 8'h00;
  localparam logic [7:0] REG_TAIL_WEIGHT = 8'h01;
  localparam logic [7:0] REG_ALPHA       = 8'h02;
  localparam logic [7:0] REG_SUM_SHIFT   = 8'h03;
  localparam logic [7:0] REG_PROJ_SHIFT  = 8'h04;

endpackage
