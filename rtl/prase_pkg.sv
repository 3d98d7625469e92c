// Shared types and pipeline constants of the tracker

package prase_pkg;

  // window limits
  localparam int ROWS_MAX = 512;
  localparam int GROUPS_MAX = 256;
  localparam int ELEMENTS_MAX = 2048;

  // pipeline latencies, in core_clk cycles
  // LEAD: sequencer lead of the phasor generator over the store reads
  // LANE_LAT: lane input register to lane output register
  localparam int LEAD = 12;
  localparam int LANE_LAT = 7;

  // lane and sub-beat that carry slot k of a row
  // Two lanes take one bank each, lane 0 the west bank (slots 0 and 1) and
  // lane 1 the east bank (slots 2 and 3), so that no lane reads across the
  // spine. Three and four lanes take slot LANES*sub + lane.
  function automatic int slot_lane(int lanes, int slot);
    return lanes == 2 ? slot / 2 : slot % lanes;
  endfunction

  function automatic int slot_sub(int lanes, int slot);
    return lanes == 2 ? slot % 2 : slot / lanes;
  endfunction

  // descriptor, as written to the DESC register
  typedef struct packed {
    logic [7:0] tag;
    logic       reserved;
    logic [3:0] llr_shift;
    logic [1:0] iterations_m1;
    logic       bpsk;
    logic [2:0] span_m1;
    logic [1:0] tones;
    logic [10:0] length_m1;
  } descriptor_t;

  // tones code
  localparam logic [1:0] TONES_12 = 2'd0;
  localparam logic [1:0] TONES_6 = 2'd1;
  localparam logic [1:0] TONES_3 = 2'd2;
  localparam logic [1:0] TONES_1 = 2'd3;

  // what the writer hands to the sequencer when a window is loaded
  typedef struct packed {
    descriptor_t desc;
    logic [9:0]  rows;
    logic [8:0]  groups;
    logic [8:0]  symbols;
    logic        pair;
  } window_t;

  // window settings held by the sequencer while the window runs
  typedef struct packed {
    logic [7:0] tag;
    logic       bpsk;
    logic [3:0] llr_shift;
    logic [8:0] symbols;
  } window_config_t;

  // one row step, issued by the sequencer once a cycle while a pass runs
  typedef struct packed {
    logic       valid;
    logic       pass_e;
    logic       first_iter;
    logic       last_iter;
    logic       pass_first;
    logic       pass_last;
    logic       group_first;
    logic       group_last;
    logic [1:0] sub;
    logic       sub_last;
    logic [8:0] row;
    logic [7:0] group;
    logic [7:0] symbol;
    logic       pair;
  } row_token_t;

  // stored sample slot
  typedef struct packed {
    logic [5:0]  spare;
    logic        valid;
    logic        pilot;
    logic [11:0] q;
    logic [11:0] i;
  } slot_t;

  // one group's sums at the end of an M pass group
  typedef struct packed {
    logic        valid;
    logic        pass_last;
    logic [7:0]  group;
    logic [7:0]  symbol;
    logic [18:0] energy;
    logic [23:0] corr_q;
    logic [23:0] corr_i;
  } group_sum_t;

  // channel store word
  typedef struct packed {
    logic [14:0] spare;
    logic        has_ref;
    logic [15:0] angle;
    logic [15:0] h_q;
    logic [15:0] h_i;
  } channel_word_t;

  // window results, as they leave on the east edge and cross to hclk
  typedef struct packed {
    logic [7:0]  tag;
    logic [15:0] snr;
    logic [15:0] rate;
    logic [15:0] offset;
  } result_t;

  // causes of a dropped window or descriptor
  localparam logic [2:0] DROP_MISSING_LAST = 3'd1;
  localparam logic [2:0] DROP_EARLY_LAST = 3'd2;
  localparam logic [2:0] DROP_SECOND_FIRST = 3'd3;
  localparam logic [2:0] DROP_TAG_BEHIND = 3'd4;
  localparam logic [2:0] DROP_TAG_AHEAD = 3'd5;

endpackage
