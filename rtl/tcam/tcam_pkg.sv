// Local types of the TCAM clock domain.
package tcam_pkg;

  import kt_pkg::*;

  localparam int TAGMAP_AW   = 9;    // 512 lane entries in issue order
  localparam int TIME_BITS   = 16;
  localparam int LATE_WINDOW = 120;  // most tags outstanding, so tag distances stay unambiguous
  localparam int BQ_DEPTH    = 8;    // beats waiting for their lanes
  localparam int WIN_DEPTH   = 8;    // lanes read ahead from the tag map
  localparam int TM_LATENCY  = 5;    // read decision to tag map data: issue, request, RAM, decode, output
  localparam int TIMEOUT_SLACK = 2;  // cycles a lane's timeout waits beyond TCAM_TIMEOUT, for the response path

  // Inside the tracker a tag carries two more bits, its round (wraps of the tag counter). A lane gets the round
  // in which its tag was given out, and a beat that of the last command with its tag issued before the beat was
  // sampled, so a queued beat never matches a command issued after it.
  localparam int ROUND_BITS   = 2;
  localparam int TAG_SEQ_BITS = TAG_BITS + ROUND_BITS;

  // TAG MAP ENTRY, ONE PER ISSUED LANE
  typedef struct packed {
    logic [TAG_SEQ_BITS-1:0] tag;
    logic [1:0]            lane;
    tag_lane_t             info;
    logic [1:0]            nseg_minus1;
    logic [1:0]            pairs;        // the request's 160-bit keys, {segments 2 and 3, segments 0 and 1}
    logic                  ecc_mark;     // key store word was uncorrectable
    logic                  no_response;  // nothing was sent, complete without a beat
    logic [TIME_BITS-1:0]  issue_time;
    logic [INDEX_BITS-1:0] write_index;
  } tag_entry_t;                         // 80 bits

  // TAG MAP NAME WORD
  // A second codeword per lane that repeats what the completion needs, so a lane whose entry is
  // uncorrectable can still end its request with ECC_ERROR status.
  typedef struct packed {
    tag_lane_t             info;
    logic [1:0]            nseg_minus1;
    logic [1:0]            pairs;
  } tag_name_t;                          // 26 bits

  // TRACKER COPY STATE
  // Only what decides is kept in the copies. Lane and beat data and issue times are held once, in the
  // tracker's lane and beat stores.
  typedef struct packed {
    logic [TAG_SEQ_BITS-1:0] tag;
    logic [1:0]           lane;
    logic                 last;
    logic                 check;         // waits for its beat
    logic                 local_done;    // completes without a beat (nothing was sent)
    logic                 bad;           // both tag map words were uncorrectable
    logic                 leave;         // may leave without a beat: local_done, timed out or passed by a later beat
  } lane_ctl_t;                          // 17 bits, all zero in a free slot

  typedef struct packed {
    logic [TAG_SEQ_BITS-1:0] tag;
    logic [1:0]           lane;
  } beat_ctl_t;

  typedef struct packed {
    logic                 valid;         // the head pair stayed put
    logic                 have_lane;
    logic                 lane_ahead;
    logic                 same_tag;      // beat tag equals head lane tag
    logic                 behind;        // beat tag is behind the head lane tag
    logic                 in_span;       // beat tag - head lane tag < next tag - head lane tag
  } cls_stage_t;

  // Voted every cycle
  typedef struct packed {
    logic [TIME_BITS-1:0] now;
    logic [TAGMAP_AW-1:0] wp;
    logic [TAGMAP_AW-1:0] rp;
    logic [TAG_SEQ_BITS-1:0] next_tag;
    logic [1:0]           credit_owed;
    logic [TM_LATENCY-1:0] rd_pipe;
    logic                 pending;
    logic [2:0]           win_head;      // store slot of the head lane
    logic [2:0]           win_tail;      // store slot of the next lane to arrive
    logic [WIN_DEPTH-1:0] win_occ;       // thermometer: bit i set when more than i lanes wait
    logic [WIN_DEPTH-1:0] win_used;      // thermometer of lanes waiting plus tag map reads in flight
    lane_ctl_t [WIN_DEPTH-1:0] win;      // head lane in slot 0
    logic [2:0]           bq_head;       // store slot of the head beat
    logic [2:0]           bq_tail;
    logic [BQ_DEPTH-1:0]  bq_occ;
    beat_ctl_t [BQ_DEPTH-1:0] bq;        // head beat in slot 0
    logic                 match;         // head beat is the head lane's
    logic [2:0]           cls;           // {unexpected, late, skip}, one-hot or zero
    logic                 cls_ok;        // the pair it was made for is still the head pair
    logic                 go_ready;      // head lane completes once the splitter has room
    logic                 take_ready;    // head lane takes the head beat once the splitter has room
    logic                 drop_ready;    // head beat is late or unexpected and leaves now
    logic                 give_up;       // head lane missing or skipped, for the decision
    logic [2:0]           credit;        // Gray, kept in the low bits
  } trk_state_t;

  localparam int TRK_BITS = $bits(trk_state_t);

  // Formed afresh every cycle from voted values and then only read into voted values, so each copy keeps
  // its own and an upset lasts a cycle in one copy
  typedef struct packed {
    logic [2:0][2:0]      pair_eq;       // lane slot i and beat slot j of the cycle before held one key
    logic [2:0][2:0]      pair_behind;   // the beat in slot j was behind the lane in slot i
    logic                 pop_lane_q;    // pops of the cycle before
    logic                 pop_beat_q;
    logic [2:0]           win_occ_q;     // occupancy of the cycle before
    logic [2:0]           bq_occ_q;
    cls_stage_t           cls_stage;
    logic [WIN_DEPTH-1:0] past_beat;     // lane slot holds the head beat's lane or a later one
  } trk_local_t;

  // LANE AND BEAT DATA, HELD ONCE WITH CHECK BITS
  typedef struct packed {
    logic                    link;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [1:0]              seg;
    logic                    gen;
    logic [EPOCH_BITS-1:0]   epoch;
    logic                    is_write;
    logic [1:0]              nseg_minus1;
    logic [1:0]              pairs;
    logic                    ecc_mark;
    logic [INDEX_BITS-1:0]   write_index;
  } lane_data_t;                         // 49 bits

  typedef struct packed {
    logic                  hit;
    logic [INDEX_BITS-1:0] index;
    logic                  error;
    logic                  write;
  } beat_data_t;                         // 27 bits

  localparam int LANE_CODE_BITS = secded_cw($bits(lane_data_t));
  localparam int BEAT_CODE_BITS = secded_cw($bits(beat_data_t));
  localparam int TIME_CODE_BITS = secded_cw(TIME_BITS);

  // RESPONSE BEAT FIELDS
  typedef struct packed {
    logic                  valid;
    logic [TAG_BITS-1:0]   tag;
    logic [1:0]            lane;
    logic                  hit;
    logic [INDEX_BITS-1:0] index;
    logic                  error;
    logic                  write;
    logic                  zero;
    logic                  parity;
  } beat_t;                              // 40 bits

  // RESPONSE BUFFER WRITE
  typedef struct packed {
    logic                    link;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [1:0]              bank;
    resp_word_t              word;
  } rb_write_t;                          // 44 bits

endpackage
