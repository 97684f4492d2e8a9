package sync_pkg;

  // search geometry
  localparam int OFFSETS = 24;
  localparam int CHIPS = 128;
  localparam int SEGMENT = 32;
  localparam int WINDOW = 512;
  localparam int PASS_CYCLES = CHIPS + OFFSETS - 1;
  localparam int PASSES = (WINDOW + OFFSETS - 1) / OFFSETS;
  localparam int PSS_COUNT = 3;

  // lane indices are 5 bits for every OFFSETS up to 32
  localparam int LANE_WIDTH = 5;
  localparam int OFFSET_WIDTH = 9;
  localparam int PSS_WIDTH = 2;

  // broadcast samples and seeds
  localparam int SAMPLE_WIDTH = 4;
  localparam int DOPPLER_WIDTH = 24;
  localparam int RATE_WIDTH = 16;
  localparam int SEED_WIDTH = DOPPLER_WIDTH + RATE_WIDTH;

  // rotator
  localparam int FREQUENCY_WIDTH = 36;
  localparam int PHASE_WIDTH = 24;
  localparam int ANGLE_WIDTH = 6;
  localparam int TRIG_WIDTH = 6;
  localparam int PRODUCT_WIDTH = 10;
  localparam int ROTATED_WIDTH = 6;

  // correlation and energy
  localparam int ACCUMULATOR_WIDTH = 12;
  localparam int SQUARE_WIDTH = 22;
  localparam int ENERGY_WIDTH = 17;
  localparam int SUM_WIDTH = 18;

  // peak report
  localparam int PEAK_RANKS = 4;
  localparam int PEAK_WIDTH = 32;

  // top level: round history shared with the tracking units
  typedef struct packed {
    logic [15:0]     round_count;
    logic [15:0]     half_frame;
    logic [13:0]     window_start;
    logic [2:0]      agc_shift;
    logic [3:0][6:0] doppler_index;
    logic [3:0][6:0] rate_index;
  } round_info_t;

  // top level: buffer geometry
  localparam int HALF_FRAME_SAMPLES = 9600;
  localparam int HALF_SAMPLES = 10240;
  localparam int TAIL_SAMPLES = 640;
  localparam int WINDOW_SAMPLES = WINDOW + CHIPS;
  localparam int INDEX_WIDTH = 14;
  localparam int BANKS = 10;
  localparam int HALF_BANKS = 5;
  localparam int SSS_SAMPLES = 128;

  // top level: search parameters of one half-frame, fixed at its start
  typedef struct packed {
    logic        config_ready;
    logic [15:0] half_frame;
    logic [13:0] window_start;
    logic [2:0]  agc_shift;
    logic [23:0] predicted_doppler;
    logic [15:0] predicted_rate;
    logic [11:0] doppler_spacing;
    logic [5:0]  doppler_span;
    logic [15:0] rate_spacing;
    logic [5:0]  rate_span;
  } half_frame_record_t;

endpackage
