// TRAFFIC PROFILES
localparam int KT_TRAFFIC_REFERENCE  = 0;
localparam int KT_TRAFFIC_ONE_LANE_A = 1;
localparam int KT_TRAFFIC_SPLIT      = 2;
localparam int KT_TRAFFIC_FOUR_LANE  = 3;
localparam int KT_TRAFFIC_THREE_LANE = 4;
localparam int KT_TRAFFIC_WRITES     = 5;
localparam int KT_TRAFFIC_IDLE       = 6;

// LINK EVENTS
localparam int KT_EV_RX_DOWN = 1;
localparam int KT_EV_RX_UP   = 2;
localparam int KT_EV_TX_DOWN = 3;
localparam int KT_EV_TX_UP   = 4;

// TCAM FAULTS
localparam int KT_FAULT_DROP   = 1;
localparam int KT_FAULT_LATE   = 2;
localparam int KT_FAULT_DUP    = 3;
localparam int KT_FAULT_PARITY = 4;
localparam int KT_FAULT_ERROR  = 5;

// COUNTERS
localparam int KT_CNT_REQUESTS       = 0;
localparam int KT_CNT_SEARCHES       = 1;
localparam int KT_CNT_WRITES         = 2;
localparam int KT_CNT_CONTROLS       = 3;
localparam int KT_CNT_LOST           = 4;
localparam int KT_CNT_RESULTS        = 5;
localparam int KT_CNT_PASSED         = 6;
localparam int KT_CNT_FAILED         = 7;
localparam int KT_CNT_BUSY           = 8;
localparam int KT_CNT_DUPLICATE      = 9;
localparam int KT_CNT_BAD            = 10;
localparam int KT_CNT_FLUSH          = 11;
localparam int KT_CNT_TIMEOUT_LANES  = 12;
localparam int KT_CNT_ERROR_LANES    = 13;
localparam int KT_CNT_WRITE_ACKS     = 14;
localparam int KT_CNT_CREDIT_WORDS   = 15;
localparam int KT_CNT_FREED          = 16;
localparam int KT_CNT_OUTSTANDING    = 17;
localparam int KT_CNT_TCAM_COMMANDS  = 18;
localparam int KT_CNT_TCAM_BEATS     = 19;
localparam int KT_CNT_TCAM_FAULTS    = 20;
localparam int KT_CNT_TCAM_CMD_ERRORS = 21;
localparam int KT_CNT_LANES          = 22;
localparam int KT_CNT_MAX_TURN_NS    = 23;
localparam int KT_CNT_STALLS         = 24;
localparam int KT_CNT_SENT           = 25;
localparam int KT_CNT_PRIORITY       = 26;
localparam int KT_CNT_PRIORITY_BUSY  = 27;

// MODEL
import "DPI-C" function chandle kt_create(input int seed, input int traffic);
import "DPI-C" function void    kt_destroy(input chandle model);
import "DPI-C" function void    kt_reset(input chandle model);
import "DPI-C" function void    kt_set_rate(input chandle model, input int link, input real requests_per_us);
import "DPI-C" function void    kt_set_write_rate(input chandle model, input int link, input real writes_per_us);
import "DPI-C" function void    kt_set_context_pool(input chandle model, input int link, input int first,
                                                    input int count, input int stride);
import "DPI-C" function void    kt_set_error_rates(input chandle model, input int dup_per_million,
                                                   input int bad_per_million, input int crc_per_million);
import "DPI-C" function void    kt_link_event(input chandle model, input int link, input int kind);
import "DPI-C" function int     kt_profile_entry(input chandle model, input int link, input int profile);
import "DPI-C" function void    kt_set_profile_entry(input chandle model, input int link, input int profile, input int value);
import "DPI-C" function void    kt_set_priority_class(input chandle model, input int enable);
import "DPI-C" function void    kt_set_priority_share(input chandle model, input int link, input int per_million);

// REQUESTS
import "DPI-C" function int     kt_next_request(input chandle model, input int link, input longint now_ps,
                                                output bit [415:0] words, output int seq);
import "DPI-C" function longint kt_next_time(input chandle model, input int link);
import "DPI-C" function int     kt_push_request(input chandle model, input int link, input bit [415:0] words,
                                                input int count, input longint now_ps);
import "DPI-C" function void    kt_mark_lost(input chandle model, input int link, input int seq);

// TCAM PINS
import "DPI-C" function void    kt_tcam_set_latency(input chandle model, input int cycles);
import "DPI-C" function void    kt_tcam_set_late_delay(input chandle model, input int cycles);
import "DPI-C" function void    kt_tcam_cycle(input chandle model, input int rst_n, input int valid, input int first,
                                              input bit [71:0] cmd, input int par, output bit [39:0] rsp);
import "DPI-C" function void    kt_tcam_fault_rate(input chandle model, input int fault, input int per_million);
import "DPI-C" function void    kt_tcam_fault_next(input chandle model, input int fault, input int beats_ahead);
import "DPI-C" function int     kt_tcam_search(input chandle model, input int db, input int wide, input bit [159:0] key,
                                               output int index);

// RESULTS
import "DPI-C" function int     kt_check_result(input chandle model, input int link, input bit [255:0] words,
                                                input int count, input longint now_ps);
import "DPI-C" function string  kt_last_reason(input chandle model);
import "DPI-C" function int     kt_expected_result(input chandle model, input int link, input int seq,
                                                   output bit [255:0] words);
import "DPI-C" function void    kt_allow_ecc_errors(input chandle model, input int allow);
import "DPI-C" function int     kt_final_check(input chandle model);
import "DPI-C" function longint kt_count(input chandle model, input int link, input int counter);
import "DPI-C" function string  kt_summary(input chandle model);

// ENCODERS AND DECODERS
import "DPI-C" function int     kt_encode_search(input int context_id, input int profile, input int nseg,
                                                 input bit [319:0] segs, output bit [415:0] words);
import "DPI-C" function int     kt_encode_priority_search(input int context_id, input int profile, input int nseg,
                                                          input bit [319:0] segs, output bit [415:0] words);
import "DPI-C" function int     kt_encode_write(input int context_id, input int db, input int index, input int wide,
                                                input bit [159:0] data, input bit [159:0] mask,
                                                output bit [415:0] words);
import "DPI-C" function int     kt_encode_control(input int sent_count, output bit [415:0] words);
import "DPI-C" function int     kt_encode_result(input int kind, input int context_id, input int status,
                                                 input int nseg_minus1, input bit [111:0] fields,
                                                 output bit [255:0] words);
import "DPI-C" function int     kt_credit_word(input int freed);
import "DPI-C" function int     kt_decode_result(input bit [255:0] words, input int count, output int kind,
                                                 output int context_id, output int status, output int nseg_minus1,
                                                 output bit [111:0] fields);
import "DPI-C" function int     kt_crc32(input bit [415:0] words, input int count);
