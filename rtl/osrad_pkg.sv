package osrad_pkg;

  // frame geometry
  localparam int MAX_BEAMS = 256;
  localparam int MAX_SAMPLES = 512;
  localparam int MIN_BEAMS = 4;
  localparam int MIN_SAMPLES = 16;

  // pipeline latencies in enabled steps
  localparam int LAT_CAPTURE = 2;
  localparam int LAT_WINDOW = 1;
  localparam int LAT_GRADIENT = 2;
  localparam int LAT_STRUCTURE = 4;
  localparam int LAT_EIGEN = 14;
  localparam int LAT_SPECKLE = 14;
  localparam int LAT_DIFFUSION = 3;
  localparam int LAT_UPDATE = 5;
  localparam int LAT_OUTPUT = 1;
  localparam int CENTRING = 3;
  localparam int STAGE_LATENCY = LAT_CAPTURE + LAT_WINDOW + LAT_GRADIENT + LAT_STRUCTURE + LAT_EIGEN
                               + LAT_DIFFUSION + LAT_UPDATE + CENTRING + LAT_OUTPUT;

  // per-stage parameters of a configuration set
  typedef struct packed {
    logic [7:0]  time_step;
    logic [15:0] speckle_scale;
  } stage_config_t;

  // one configuration set, as committed over the ring
  typedef struct packed {
    logic [8:0]    beams;
    logic [9:0]    samples;
    logic [7:0]    rect_first_beam;
    logic [7:0]    rect_last_beam;
    logic [8:0]    rect_first_sample;
    logic [8:0]    rect_last_sample;
    logic [7:0]    coherence;
    stage_config_t stage0;
    stage_config_t stage1;
  } config_t;

  // statistics of one stage and one frame
  typedef struct packed {
    logic [32:0] sum;
    logic [48:0] squares;
  } stats_t;

endpackage
