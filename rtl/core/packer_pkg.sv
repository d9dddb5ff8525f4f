// Sizes and state layout of the triplicated packer control.
package packer_pkg;

  import kt_pkg::*;

  // SIZES
  localparam int DEPTH   = 16;             // request buffer entries, four banks of DEPTH / 4
  localparam int AW      = $clog2(DEPTH);
  localparam int RW      = AW - 2;         // row bits within a bank
  localparam int CREDITS = 6;              // commands allowed between the packer and the pins

  // A table write is charged in quarter slots for its own command, which leaves two TCAM cycles later than a
  // search, and for the short command that may leave before it: 60 + 20 + 60 ns, so two and a half slots
  localparam logic [3:0] WRITE_CHARGE = 4'd10;

  // PRIORITY CLASS
  // A priority search is charged one whole slot. Two of the entries are kept for priority searches, and two
  // rate tokens each stay taken for RATE_WINDOW core cycles (1 us) after the admission that took them.
  localparam logic [3:0] PRIO_CHARGE  = 4'd4;
  localparam int         NORMAL_CAP   = DEPTH - 2;
  localparam int         RATE_WINDOW  = 75;

  // REQUEST PAYLOAD
  // The fields a decision reads, written once when the request enters the buffer and never changed, so each
  // copy keeps its own and the copies vote what they read from it. Slots and databases are held once, in the
  // entry store of the wrapper.
  typedef struct packed {
    logic                 link;
    logic [1:0]           nseg_minus1;
    logic                 pair01;
    logic                 pair23;
    logic                 is_write;
    logic [4:0]           stamp;          // entry time in units of 4 core cycles, modulo 32
  } payload_t;  // 11 bits

  // ENTRY STORE WORD
  // Slot and segment databases of one entry, each field with its own SECDED check bits
  localparam int SLOT_CODE_W = secded_cw(SLOT_BITS);
  localparam int DB_CODE_W   = secded_cw(6);

  typedef struct packed {
    logic [3:0][DB_CODE_W-1:0] db;        // segments 3 to 0
    logic [SLOT_CODE_W-1:0]    slot;
  } entry_code_t;  // 58 bits

  // Selection fields of one window entry as read from a copy's payload and flags
  typedef struct packed {
    logic       flushed;
    logic [1:0] nseg_minus1;
    logic       pair01;
    logic       pair23;
    logic       is_write;
  } shape_t;    // 6 bits

  // Window read of one copy, voted by every copy at the start of a round. In a priority round the first
  // window entry is the priority entry prio_sel and the normal entries follow it.
  typedef struct packed {
    logic         prio;
    logic         prio_sel;
    shape_t [3:0] shape;
    logic   [4:0] stamp;                  // of the first entry
    logic         old;                    // of the first entry
  } window_read_t;  // 32 bits

  // Per-entry flags, voted every cycle
  typedef struct packed {
    logic [DEPTH-1:0] flushed;            // removed on link loss, no segment issued
    logic [DEPTH-1:0] old;                // held 125 cycles or more
  } flags_t;    // 32 bits

  // Decision of one round, applied by every copy from the vote
  typedef struct packed {
    logic       effective;
    logic       issue;
    logic [2:0] retire;                   // normal entries
    logic [2:0] next_seg;                 // first segment not yet issued of the new first normal entry
  } decision_t;  // 8 bits

  // Priority entry, held in the voted state because there are only two. Its slot and databases are in the
  // wrapper's entry store.
  typedef struct packed {
    logic       valid;                    // admitted and arrived, command not yet at the pins
    logic       fly;                      // issued, command number in seq
    logic       flushed;                  // removed on link loss, waiting for its report
    logic       link;
    logic [1:0] nseg_minus1;
    logic       pair01;
    logic       pair23;
    logic [2:0] seq;
  } prio_entry_t;  // 11 bits

  // VOTED STATE OF ONE COPY
  typedef struct packed {
    logic [AW:0]          head;           // oldest entry not yet retired
    logic [AW:0]          scan;           // first entry of the decision window
    logic [AW:0]          tail;
    logic [2:0]           first_next;     // first segment not yet issued of the entry at scan
    logic [7:0]           charge;         // in quarter slots: a lane per key, one more per pair
    logic [AW:0]          pending;        // admitted requests not yet retired
    logic [2:0]           issued;         // commands issued, modulo 8
    logic [7:0]           now;
    logic [1:0]           phase;
    logic [1:0]           down_seen;
    logic [1:0]           kill_pending;
    logic [1:0]           adm_pending;
    logic [1:0]           adm_bad;
    logic [1:0][3:0]      adm_need;       // quarter slots
    logic [1:0]           adm_queued;     // a second request waiting behind the pending one
    logic [1:0]           adm_qbad;
    logic [1:0][3:0]      adm_qneed;
    logic                 round_robin;
    decision_t            decision;
    logic                 push_wait;      // descriptor being gathered

    // priority class, last so that the fields above keep their places without it
    logic                 dec_prio;       // the decision is a priority round with entry dec_prio_sel first
    logic                 dec_prio_sel;
    logic [1:0]           adm_prio;       // pending and queued admission requests of the priority class
    logic [1:0]           adm_qprio;
    prio_entry_t [1:0]    prio;
    logic                 prio_older;     // older of two waiting priority entries
    logic [1:0]           prio_pending;   // admitted, command not yet at the pins
    logic [1:0][6:0]      token;          // rate tokens, cycles left
  } state_t;

  localparam int STATE_W      = $bits(state_t);
  localparam int PRIO_STATE_W = 2 + 2 + 2 + 2 * $bits(prio_entry_t) + 1 + 2 + 14;
  localparam int PRIO_READ_W  = 2;        // priority fields at the top of the window read

  // Synchronized status of one copy, voted by all copies before use
  typedef struct packed {
    logic [1:0] link_down;
    logic [2:0] sent_gray;
  } status_t;

  // Command of one copy without the slots and databases, which the wrapper adds from the entry store
  typedef struct packed {
    logic       link;
    logic [1:0] seg;
    logic       last;
  } lane_ctrl_t;

  typedef struct packed {
    logic             is_write;
    logic [3:0]       lane_valid;
    logic             pair01;
    logic             pair23;
    lane_ctrl_t [3:0] lane;
  } cmd_ctrl_t;  // 23 bits

  // Entries the lanes of the next command read from the entry store, registered in the apply cycle
  typedef struct packed {
    logic [3:0][3:0] entry;               // one-hot window entry of each lane, zero for an unused lane
    logic [3:0][1:0] db_seg;              // segment whose database the lane carries
    logic            is_write;            // no databases
  } lane_pick_t;  // 25 bits

  // Outputs of one copy, voted in the wrapper
  typedef struct packed {
    logic                       cmd_we;
    cmd_ctrl_t                  cmd_ctrl;
    logic [1:0]                 adm_ack;
    logic [1:0]                 adm_grant;
    logic [1:0]                 flush_valid;
    logic                       pack_error;     // pack request with bad parity, or no room
    logic                       adm_error;      // admission request with bad parity
    logic [AW:0]                entries;
    logic [7:0]                 charge;
  } copy_out_t;

  // Entry store reads that one copy asks for, voted in the wrapper
  typedef struct packed {
    lane_pick_t                 pick;
    logic                       prio;           // first window entry from the priority store
    logic                       prio_sel;
    logic [AW-1:0]              window_base;    // buffer entry of the first window entry
  } fetch_t;

endpackage
