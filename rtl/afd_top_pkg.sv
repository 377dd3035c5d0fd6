// Configuration, register map and controller latencies of the top.
package afd_top_pkg;

  import afd_pkg::*;

  // SIZES
  localparam int PAIRS = SLICES / 2;
  localparam int CLASSES = 8;
  localparam int QUEUES = 512;
  localparam int QUEUE_ID_W = 9;                // {pipe, queue}
  localparam int GAIN_W = 16;
  localparam int INTERVAL_W = 6;
  localparam int DROPS_W = 64;
  localparam int OVERRUNS_W = 32;

  // LATENCIES
  // Cycles from a controller register to the slice pins, equal for every slice.
  localparam int BUS_STAGES = PAIRS;
  localparam int SLICE_READ_LATENCY = 5;
  localparam int ROUND_TRIP = 2 * BUS_STAGES + SLICE_READ_LATENCY;
  localparam int STEP_STAGES = 5;
  localparam int SAMPLE_TO_REQUEST = 2;
  localparam int SAMPLE_TO_WRITE = SAMPLE_TO_REQUEST + ROUND_TRIP + STEP_STAGES + BUS_STAGES;
  // Read requests reach slices 6 and 7 first.
  localparam int SAMPLE_TO_READ_MIN = SAMPLE_TO_REQUEST + BUS_STAGES;
  // A sample taken in the last cycle of a sweep is written before any read of the next sweep.
  localparam int OPEN_DELAY = SAMPLE_TO_WRITE - SAMPLE_TO_READ_MIN - 1;

  // CONFIGURATION
  typedef struct packed {
    logic [CLASSES-1:0][GAIN_W-1:0]  gain_a;
    logic [CLASSES-1:0][GAIN_W-1:0]  gain_b;
    logic [CLASSES-1:0][DEPTH_W-1:0] qref;
    logic [FAIR_W-1:0]               fair_min;
    logic [FAIR_W-1:0]               fair_max;
    logic [QUEUE_ID_W-1:0]           probe_queue;
  } step_config_t;

  typedef struct packed {
    logic                  drop_enable;
    logic [INTERVAL_W-1:0] interval;
    step_config_t          step;
  } config_t;

  localparam logic [INTERVAL_W-1:0] INTERVAL_MIN = 6'd4;
  localparam logic [INTERVAL_W-1:0] INTERVAL_MAX = 6'd35;

  localparam step_config_t STEP_CONFIG_RESET = '{
    gain_a:      {CLASSES{16'h0100}},
    gain_b:      {CLASSES{16'h00C0}},
    qref:        {CLASSES{20'h00400}},
    fair_min:    16'h0004,
    fair_max:    16'h3FFF,
    probe_queue: 9'd0
  };

  localparam config_t CONFIG_RESET = '{
    drop_enable: 1'b0,
    interval:    6'd32,
    step:        STEP_CONFIG_RESET
  };

  // SNAPSHOT
  typedef struct packed {
    logic [SLICES-1:0][DROPS_W-1:0] drops;
    logic [OVERRUNS_W-1:0]          overruns;
    logic [SHARE_W-1:0]             probe_share;
    logic [DEPTH_W-1:0]             probe_depth;
  } snapshot_t;

  // REGISTER MAP
  // Word addresses, haddr[11:2].
  localparam logic [9:0] REG_CONTROL     = 10'h000;
  localparam logic [9:0] REG_INTERVAL    = 10'h001;
  localparam logic [9:0] REG_FAIR_MIN    = 10'h002;
  localparam logic [9:0] REG_FAIR_MAX    = 10'h003;
  localparam logic [9:0] REG_PROBE       = 10'h004;
  localparam logic [9:0] REG_COMMIT      = 10'h005;
  localparam logic [9:0] REG_SNAPSHOT    = 10'h006;
  localparam logic [9:0] REG_STATUS      = 10'h007;
  localparam logic [9:0] REG_OVERRUNS    = 10'h008;
  localparam logic [9:0] REG_PROBE_SHARE = 10'h009;
  localparam logic [9:0] REG_PROBE_DEPTH = 10'h00A;
  localparam logic [9:0] REG_CLASS_BASE  = 10'h010;   // 4 words a class: GAIN_A, GAIN_B, QREF
  localparam logic [9:0] REG_DROPS_BASE  = 10'h040;   // 2 words a slice: DROPS_LO, DROPS_HI

endpackage
