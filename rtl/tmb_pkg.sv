// Tone-map builder package

package tmb_pkg;

  // sizing
  localparam int CARRIERS_PER_CYCLE = 2;
  localparam int PARTITIONS = 4;
  localparam int CARRIERS = 2048;
  localparam int PART_CARRIERS = CARRIERS / PARTITIONS;
  localparam int PAIRS = PART_CARRIERS / 2;
  localparam int SLOTS = 8;
  localparam int LANES = 8;
  localparam int LANE_BITS = 48;
  localparam int SAMPLE_BITS = 12;
  localparam int SUM_BITS = 16;
  localparam int LOAD_BITS = 4;
  localparam int MAX_BITS = 12;
  localparam int THRESHOLDS = 12;
  localparam int NOTCHES = 8;
  localparam int MAPS = 4;
  localparam int DIST_BITS = 13;

  // sequencer states
  typedef enum logic [2:0] {
    ST_IDLE  = 3'd0,
    ST_SOUND = 3'd1,
    ST_LOAD  = 3'd2,
    ST_MERGE = 3'd3,
    ST_EMIT  = 3'd4,
    ST_DONE  = 3'd5
  } seq_state_t;

  // register word addresses (byte address / 4)
  localparam logic [5:0] REG_ID            = 6'h00;
  localparam logic [5:0] REG_CTRL          = 6'h01;
  localparam logic [5:0] REG_STATUS        = 6'h02;
  localparam logic [5:0] REG_EPS_SHIFT     = 6'h04;
  localparam logic [5:0] REG_SYMBOLS       = 6'h05;
  localparam logic [5:0] REG_MARGIN        = 6'h06;
  localparam logic [5:0] REG_BIT_CAP       = 6'h07;
  localparam logic [5:0] REG_THR0          = 6'h08;
  localparam logic [5:0] REG_THR1          = 6'h09;
  localparam logic [5:0] REG_THR2          = 6'h0A;
  localparam logic [5:0] REG_MERGE_THR     = 6'h0B;
  localparam logic [5:0] REG_FRAME_TIMEOUT = 6'h0C;
  localparam logic [5:0] REG_ZC_HOLDOFF    = 6'h0D;
  localparam logic [5:0] REG_ZC_TIMEOUT    = 6'h0E;
  localparam logic [5:0] REG_SLOT_B0       = 6'h10;
  localparam logic [5:0] REG_NOTCH0        = 6'h18;
  localparam logic [5:0] REG_DROPPED       = 6'h20;
  localparam logic [5:0] REG_ACCEPTED      = 6'h21;
  localparam logic [5:0] REG_DIST0         = 6'h24;
  localparam logic [5:0] REG_MAPS          = 6'h2C;

  localparam logic [31:0] ID_VALUE = 32'h544D_4201;

endpackage
