// Types of the request parser and context allocator.
package core_pkg;

  import kt_pkg::*;

  localparam int ADM_DEPTH    = 4;        // requests between the context decision and the packer
  localparam int NUM_CTX      = 1 << CONTEXT_BITS;
  localparam int IMM_AW       = 4;        // immediate result FIFO, 16 deep
  localparam int RET_AW       = 4;
  localparam int REL_AW       = 4;
  localparam int FL_LATENCY   = 3;        // free list read, with the register behind the block RAM
  localparam int FV_LATENCY   = 3;        // descriptor flush view read, likewise
  localparam int CTX_LATENCY  = 3;        // context table read, likewise
  localparam int PROF_LATENCY = 3;        // profile lookup, data at DEC
  localparam int SS_LATENCY   = 3;        // slot state read, likewise
  localparam int ADMIT_WAIT   = 24;       // core cycles a refused request may wait, per busy period of the link
  localparam int WAIT_BITS    = $clog2(ADMIT_WAIT + 1);

  // ADMISSION OUTCOME AT THE DECISION STAGE
  localparam logic [1:0] DISP_ADMIT  = 2'd0;
  localparam logic [1:0] DISP_BAD    = 2'd1;
  localparam logic [1:0] DISP_DUP    = 2'd2;
  localparam logic [1:0] DISP_NOSLOT = 2'd3;

  // FLUSH SEQUENCE
  localparam logic [1:0] FL_IDLE    = 2'd0;
  localparam logic [1:0] FL_READ    = 2'd1;
  localparam logic [1:0] FL_RELEASE = 2'd2;
  localparam logic [1:0] FL_RESULT  = 2'd3;

  // CONTEXT TABLE WORD
  typedef struct packed {
    logic age;          // set by the sweep, cleared by every admission and release
    logic busy;
    logic gen;
  } ctx_word_t;

  // SLOT STATE WORD
  typedef struct packed {
    logic allocated;
    logic age;
  } slot_word_t;

  // SWEEP SLOT VISIT
  localparam logic [1:0] SV_NONE    = 2'd0;
  localparam logic [1:0] SV_MARK    = 2'd1;
  localparam logic [1:0] SV_RELEASE = 2'd2;

  // OP IN THE CONTEXT PIPELINE (RD, RAM, COR, DEC)
  typedef struct packed {
    logic                    valid;
    logic                    release_op;   // return the context to idle, else a request
    logic                    sweep;        // with release_op: a sweep visit
    logic [CONTEXT_BITS-1:0] context_id;
    logic                    slot_ok;       // the slot number follows in the shared store
    logic [1:0]              nseg_minus1;
    logic                    is_write;
    logic                    reserved_type;
    logic                    error;        // uncorrectable packet FIFO entry
    logic                    cut;          // packet cut short by a link flush
    logic                    keys_done;
    logic                    same;         // same context as the op ahead, whose write is in WB at DEC
    logic                    hit1;         // context written one cycle before DEC (compared in COR)
    logic                    hit2;         // context written two cycles before DEC
    logic                    hit3;         // context written three cycles before DEC
  } op_t;

  // CONTEXT TABLE WRITE (WB AND ITS HISTORY)
  typedef struct packed {
    logic                    valid;
    logic [CONTEXT_BITS-1:0] context_id;
    ctx_word_t               word;
  } ctx_write_t;

  // REQUEST WAITING FOR KEYS AND ADMISSION
  // Its context and slot numbers are held once, in the shared store.
  typedef struct packed {
    logic                    slot_ok;
    logic [1:0]              nseg_minus1;
    logic                    is_write;
    logic                    pair01;
    logic                    pair23;
    logic [2:0]              charge;        // lanes asked of the packer, 0 for a write
    logic                    charge_par;    // even parity of the admission request
    logic [1:0]              disp;
    logic                    gen;
    logic                    keys_done;
    logic                    error;
    logic                    cut;
    logic                    asked;
    logic                    acked;
    logic                    granted;
    logic                    waited;        // asked again after a refusal
    logic                    no_wait;       // refusal by an answer with bad parity, never asked again
  } adm_entry_t;

  // ALLOCATOR STATE, ONE COPY
  typedef struct packed {
    // context table clear after reset
    logic                    init;
    logic [CONTEXT_BITS-1:0] init_addr;

    // reads of the stage registers, popped a cycle after the decision
    logic                    rx_pending;
    logic                    ret_pending;
    logic                    rel_pending;

    // parser
    logic                    in_packet;
    logic [2:0]              left;          // body entries still to read
    logic [2:0]              fill;          // gearbox bits held, in 16-bit units
    logic [2:0]              seg;           // next segment to write
    logic [1:0]              pkt_nseg_minus1;
    logic                    pkt_keys;      // packet owns a slot, whose number is in the shared store
    logic                    key_we;        // key store write, a cycle behind the gearbox
    logic [1:0]              key_seg;

    // slot pool
    logic [SLOT_BITS:0]      fresh;         // next never-used slot, NUM_SLOTS when all used
    logic [SLOT_BITS:0]      head;
    logic [SLOT_BITS:0]      tail;
    logic [FL_LATENCY:0]     fl_reads;      // free list reads in flight, by age
    logic [1:0]              ready_count;
    logic [SLOT_BITS-1:0]    ready0;
    logic [SLOT_BITS-1:0]    ready1;
    logic [SLOT_BITS-1:0]    ready2;
    logic [1:0]              ready_rd;      // 0 to 2
    logic [1:0]              ready_wr;
    logic                    pool_empty;    // no slot anywhere, as of the previous cycle
    logic                    slot_ready;    // a ready slot or an empty pool, decided a cycle ahead

    // context pipeline
    op_t                     rd;
    op_t                     ram;
    op_t                     cor;
    op_t                     dec;
    ctx_write_t              wb;
    ctx_write_t              hist1;
    ctx_write_t              hist2;
    ctx_write_t              hist3;

    // admission queue
    logic [2:0]              adm_count;
    logic [1:0]              adm_rd;        // head of the ring
    logic [1:0]              adm_wr;
    logic                    room_if_idle;  // room for a header, as decided a cycle ahead, with no request in RD
    logic                    room_if_request; // the same with a request in RD
    adm_entry_t [ADM_DEPTH-1:0] adm;
    logic [WAIT_BITS-1:0]    wait_left;     // admission wait left in this busy period

    // side effects of a refused head, applied the cycle after
    logic                    pend_undo;     // release of the head's context
    logic                    pend_push;     // return of the head's slot
    logic                    pend_alloc;    // slot state write for the granted head
    logic                    pend_hit;      // that write or return was to the sweep's slot, a cycle ago

    // link loss flush
    logic [1:0]              fl_state;
    logic [1:0]              fl_ready;      // the flush_ready given to the packer one and two cycles ago
    logic [1:0]              fl_age;
    logic [SLOT_BITS-1:0]    fl_slot;
    logic [CONTEXT_BITS-1:0] fl_ctx;
    logic [1:0]              fl_nseg_minus1;
    logic                    fl_is_write;

    // sweep of stranded contexts and slots
    logic [7:0]              sw_timer;
    logic [CONTEXT_BITS-1:0] sw_ptr;        // next context to visit
    logic                    sw_enter;      // context visit waiting for RD
    logic                    sw_result;     // RELEASED for context sw_ptr - 1 waiting for the result FIFO
    logic                    sw_issue;      // slot state read to issue
    logic [SS_LATENCY:0]     sw_reads;      // slot state read in flight, by age
    logic [SLOT_BITS-1:0]    sw_slot;
    logic [1:0]              sw_visit;      // slot write waiting for the port
    logic                    sw_dirty;      // slot written since its read

    // priority class, last so that the fields above keep their places without it
    logic [3:0]              op_prio;       // priority search in RD, RAM, COR, DEC
    logic [ADM_DEPTH-1:0]    adm_prio;      // priority search in each admission queue place
    logic [ADM_DEPTH-1:0][1:0] adm_home_x;  // data entry of each queue place, XOR the place
    logic                    adm_jump;      // answered priority entry behind the head leaves first
  } alloc_state_t;

  localparam int PRIO_STATE_BITS = 4 + ADM_DEPTH + 2 * ADM_DEPTH + 1;

  // Data entry of an admission queue place. The places keep their data entries as a permutation, so a granted
  // priority entry can leave from behind a waiting head without moving data. Without the priority class each
  // place is its own entry.
  function automatic logic [1:0] adm_home(input logic [ADM_DEPTH-1:0][1:0] home_x, input logic [1:0] place,
                                          input bit prio_class);
    return prio_class ? place ^ home_x[place] : place;
  endfunction

  // LINK MANAGER STATUS, ONE COPY
  typedef struct packed {
    logic                  flush;         // packet FIFO flushed this cycle
    logic                  up;
    logic [EPOCH_BITS-1:0] epoch;
    logic                  par;           // even parity over the other fields
  } link_status_t;

  // REGISTERED OUTPUTS OF ONE COPY, NOT FED BACK
  // The packer and the credit counter take each copy's own; the datapath takes the wrapper's vote.
  typedef struct packed {
    logic                    rx_header;     // gearbox steps for the entry taken in the previous cycle
    logic                    rx_body;
    logic                    rx_emit;
    logic [2:0]              rx_fill;
    logic                    ks_we;
    logic [1:0]              ks_seg;        // the slot comes from the shared store
    logic                    fl_re;
    logic [SLOT_BITS-1:0]    fl_raddr;
    logic                    fl_we;
    logic [SLOT_BITS-1:0]    fl_waddr;
    logic [SLOT_BITS-1:0]    fl_wdata;
    logic                    ss_re;
    logic [SLOT_BITS-1:0]    ss_raddr;
    logic                    ss_we;
    logic [SLOT_BITS-1:0]    ss_waddr;
    slot_word_t              ss_wdata;
    logic                    fv_re;
    logic                    adm_req;
    logic [2:0]              adm_lanes;
    logic                    adm_write;
    logic                    adm_par;
    logic                    imm_we;
    immediate_t              imm;
    logic                    imm_head;      // context of the admission head, from the shared store
    logic                    dw_we;         // slot and context of the head from the shared store
    logic                    dw_gen;
    logic [1:0]              dw_nseg_minus1;
    logic                    dw_pair01;
    logic                    dw_pair23;
    logic                    dw_is_write;
    logic                    pk_valid;
    pack_req_t               pk;            // slot left zero, added from the shared store
    logic                    pk_par;
    logic                    ev_request;    // credit events: search, write or reserved packet parsed
    logic                    ev_reject;     // request answered without keeping a slot
    logic                    ev_release;    // slot released
    logic                    ev_control;    // link control packet
    logic [COUNT_BITS-1:0]   sent_count;
    logic                    ev_par;        // even parity over the credit events
    logic                    flush_ready;
    logic [7:0]              events;
  } alloc_out_t;

  // EVENT BITS
  localparam int EV_BUSY       = 0;
  localparam int EV_DUP        = 1;
  localparam int EV_BAD        = 2;
  localparam int EV_PARITY     = 3;   // admission answer, flush report or link status with bad parity
  localparam int EV_FIFO_ERROR = 4;   // uncorrectable packet, retire or release FIFO word
  localparam int EV_DROP       = 5;   // retire, release or free list word lost to uncorrectable errors
  localparam int EV_CTX_ECC    = 6;   // request refused on an uncorrectable context word
  localparam int EV_LOST       = 7;   // link control packet seen

  // COMBINATIONAL OUTPUTS OF A COPY, VOTED BY THE WRAPPER
  typedef struct packed {
    logic                 lookup_re;     // profile read for the request in RD
    logic                 adm_push;
  } alloc_comb_t;

endpackage
