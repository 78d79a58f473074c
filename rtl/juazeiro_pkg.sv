// Juazeiro-PSD shared types

package juazeiro_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int CHANNELS = 16;
  localparam int TUBES = 8;
  localparam int CHANNELS_PER_LANE = CHANNELS / LANES;
  localparam int BANKS = CHANNELS_PER_LANE / 4;
  localparam int LINE_MACROS = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int GROUPS = 4;
  localparam int CHAINS = 8;

  // lane timing: lanes 2 and 3 start four cycles after lanes 0 and 1
  localparam int LANE_START_OFFSET = 4;
  localparam int LANE_LATENCY_MAX = 16;

  // frames closer than this are dropped in capture, so a lane revisits a channel no sooner
  localparam int MIN_FRAME_SPACING = 16;

  // latency from the later end's peak leaving its lane to event_order
  localparam int PAIR_TO_ORDER_MAX = 27;

  // event ordering
  localparam int REORDER_DEPTH = 16;
  localparam int REORDER_WINDOW = 224;

  // event buffer
  localparam int BUFFER_DEPTH = 256;
  localparam int BUSY_LEVEL = 192;

  // control ring
  localparam int RING_FRAME_BITS = 48;
  localparam logic [31:0] CHIP_ID = 32'h4A50_5344;

  // register addresses (word addresses on the ring)
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_SHAPER_K = 14'h0003;
  localparam logic [13:0] ADDR_SHAPER_L = 14'h0004;
  localparam logic [13:0] ADDR_SHAPER_M = 14'h0005;
  localparam logic [13:0] ADDR_AMP_SHIFT = 14'h0006;
  localparam logic [13:0] ADDR_THRESHOLD = 14'h0007;
  localparam logic [13:0] ADDR_COINC_WINDOW = 14'h0008;
  localparam logic [13:0] ADDR_VETO_DELAY = 14'h0009;
  localparam logic [13:0] ADDR_SAMPLE_COUNT = 14'h000A;
  localparam logic [13:0] ADDR_SAMPLE_DROP = 14'h000B;
  localparam logic [13:0] ADDR_EVENT_COUNT = 14'h000C;
  localparam logic [13:0] ADDR_EVENT_DROP = 14'h000D;
  localparam logic [13:0] ADDR_VETO_COUNT = 14'h000E;
  localparam logic [13:0] ADDR_BUFFER_LEVEL = 14'h000F;
  localparam logic [13:0] ADDR_GAIN_BASE = 14'h0010;
  localparam logic [13:0] ADDR_OFFSET_BASE = 14'h0020;
  localparam logic [13:0] ADDR_MBIST_RESULT = 14'h0030;
  localparam logic [13:0] ADDR_TS_OFFSET = 14'h0031;
  localparam logic [13:0] ADDR_TIME = 14'h0032;
  localparam logic [13:0] ADDR_TABLE_BASE = 14'h1000;

  // ring command and response codes
  localparam logic [1:0] RING_NOP = 2'b00;
  localparam logic [1:0] RING_READ = 2'b01;
  localparam logic [1:0] RING_WRITE = 2'b10;
  localparam logic [1:0] RING_REFUSED = 2'b11;

  // a peak as it leaves a shaper lane
  typedef struct packed {
    logic [3:0] channel;
    logic [15:0] amplitude;
    logic [31:0] time_stamp;
    logic veto;
  } peak_t;

  // a closed pair from coincidence
  typedef struct packed {
    logic [2:0] tube;
    logic [15:0] amplitude_a;
    logic [15:0] amplitude_b;
    logic [31:0] time_stamp;
    logic pileup;
  } pair_t;

  // an event as stored in the event buffer and sent on the port (64 bits)
  typedef struct packed {
    logic [31:0] time_stamp;
    logic [15:0] position;
    logic [11:0] energy;
    logic pileup;
    logic [2:0] tube;
  } event_t;

  // configuration held in regs, core domain
  typedef struct packed {
    logic [6:0] shaper_k;
    logic [6:0] shaper_l;
    logic [9:0] shaper_m;
    logic [4:0] amp_shift;
    logic [15:0] threshold;
    logic [6:0] coinc_window;
    logic [6:0] veto_delay;
  } config_t;

  // memory BIST request, shared by all thirteen wrappers
  typedef struct packed {
    logic enable;
    logic memory_enable;
    logic write_enable;
    logic read_enable;
    logic [8:0] address;
    logic data;
  } bist_t;

endpackage
