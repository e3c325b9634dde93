// Shared types and encodings of the core clock domain
package llc_pkg;

  // request operations
  localparam logic [1:0] OP_RD_SHARED = 2'd0;
  localparam logic [1:0] OP_RD_UNIQUE = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // pipeline operation kinds
  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_WRITEBACK = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;

  // coherence states, P reserves a way for a fill
  localparam logic [1:0] COH_I = 2'd0;
  localparam logic [1:0] COH_S = 2'd1;
  localparam logic [1:0] COH_U = 2'd2;
  localparam logic [1:0] COH_P = 2'd3;

  // snoop operations
  localparam logic SNOOP_INVALIDATE = 1'b0;
  localparam logic SNOOP_RECALL = 1'b1;

  // replay wake events
  localparam int EVENT_MSHR = 0;
  localparam int EVENT_RECALL = 1;
  localparam int EVENT_MERGE = 2;
  localparam int EVENT_DRAIN = 3;
  localparam int EVENT_SNOOP = 4;
  localparam int EVENT_COUNT = 5;

  // error sources in the log
  localparam logic [1:0] SOURCE_TAG = 2'd0;
  localparam logic [1:0] SOURCE_DATA = 2'd1;
  localparam logic [1:0] SOURCE_FILL = 2'd2;

  localparam int RESPONSE_BEATS = 10;
  localparam int REPLAY_ENTRIES = 8;
  localparam int MSHR_ENTRIES = 8;
  localparam int SNOOP_ENTRIES = 4;

  // Address fields are kept as address[35:4]; bit 0 is the beat.
  typedef logic [31:0] beat_address_t;

  typedef struct packed {
    logic valid;
    logic dirty;
    logic [1:0] coherence;
    logic [1:0] owner;
    logic [3:0] presence;
  } way_state_t;

  // One set of the state array, split over the two macros
  typedef struct packed {
    logic [2:0] plru;
    way_state_t [3:0] way;
  } set_state_t;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [1:0] opcode;
    beat_address_t address;
    logic [1:0] core;
    logic [1:0] part;
    logic [5:0] txn;
    logic partial;
    logic [1:0] charge;
    logic [2:0] mshr;
    logic entry;
    logic [1:0] fill_way;
    logic writeback_dirty;
    logic [1:0] fill_error;
  } pipe_op_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] strobe;
  } write_data_t;

  // Outcome of the state loop for the operation in P3
  typedef struct packed {
    logic serve;
    logic replay;
    logic [EVENT_COUNT-1:0] wait_events;
    logic read_line;
    logic read_response;
    logic victim_writeback;
    logic write_line;
    logic fill_response;
    logic fill_merge;
    logic write_beat;
    logic merge;
    logic ack;
    logic ack_error;
    logic [1:0] way;
    logic allocate_miss;
    logic allocate_recall;
    logic victim_recall;
    logic [30:0] recall_line;
    logic allocate_writeback;
    logic writeback_own;
    logic [30:0] writeback_line;
    logic reservation_release;
    logic snoop;
    logic snoop_op;
    logic [3:0] snoop_mask;
    logic [30:0] snoop_line;
    logic snoop_hold;
    logic install;
    logic evict;
    logic [1:0] evict_owner;
    logic release_credit;
    logic fill_done;
    logic [3:0] quota_refused;
    logic tag_corrected;
    logic tag_uncorrectable;
    logic [7:0] tag_syndrome;
  } decision_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] set_of(beat_address_t address);
    return address[10:3];
  endfunction

  function automatic logic [22:0] tag_of(beat_address_t address);
    return {address[31:11], address[2:1]};
  endfunction

  function automatic logic [30:0] line_of(beat_address_t address);
    return address[31:1];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Line address rebuilt from a stored tag and its set
  function automatic logic [30:0] line_from_tag(logic [22:0] tag, logic [7:0] set);
    return {tag[22:2], set, tag[1:0]};
  endfunction

  // A beat is partial when a word has some but not all of its strobes set
  function automatic logic strobe_partial(logic [15:0] strobe);
    logic low_partial;
    logic high_partial;
    low_partial = (|strobe[7:0]) & ~(&strobe[7:0]);
    high_partial = (|strobe[15:8]) & ~(&strobe[15:8]);
    return low_partial | high_partial;
  endfunction

endpackage
