#ifndef KT_DPI_H
#define KT_DPI_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* Bit vectors follow the DPI-C layout of svBitVecVal: bit i of an SV vector is bit (i % 32) of word i / 32. */

/* TRAFFIC PROFILES */
#define KT_TRAFFIC_REFERENCE   0   /* reference mix, 12 M requests/s per link, writes at 2% of slots */
#define KT_TRAFFIC_ONE_LANE_A  1   /* one-lane searches at line rate on link A, link B idle */
#define KT_TRAFFIC_SPLIT       2   /* reference mix at 15.5 M/s on link A and 8.5 M/s on link B */
#define KT_TRAFFIC_FOUR_LANE   3   /* four-lane searches at line rate on both links */
#define KT_TRAFFIC_THREE_LANE  4   /* three-lane searches at line rate on both links */
#define KT_TRAFFIC_WRITES      5   /* table writes mixed with searches on their entries */
#define KT_TRAFFIC_IDLE        6   /* nothing generated, packets come from kt_push_request */

/* LINK EVENTS */
#define KT_EV_RX_DOWN   1   /* receiver lost clock or framing */
#define KT_EV_RX_UP     2   /* receiver locked again, a link control packet follows */
#define KT_EV_TX_DOWN   3   /* transmitter in reset, results and credit words may be lost */
#define KT_EV_TX_UP     4

/* TCAM FAULTS */
#define KT_FAULT_DROP     1   /* response beat never sent */
#define KT_FAULT_LATE     2   /* response beat delayed by the late delay */
#define KT_FAULT_DUP      3   /* response beat sent twice */
#define KT_FAULT_PARITY   4   /* parity bit inverted */
#define KT_FAULT_ERROR    5   /* error bit set, parity kept even */

/* COUNTERS */
#define KT_CNT_REQUESTS        0   /* search and write packets generated or pushed */
#define KT_CNT_SEARCHES        1
#define KT_CNT_WRITES          2
#define KT_CNT_CONTROLS        3   /* link control packets */
#define KT_CNT_LOST            4   /* packets marked lost */
#define KT_CNT_RESULTS         5   /* result packets checked, credit words excluded */
#define KT_CNT_PASSED          6
#define KT_CNT_FAILED          7
#define KT_CNT_BUSY            8   /* BUSY results accepted */
#define KT_CNT_DUPLICATE       9
#define KT_CNT_BAD            10
#define KT_CNT_FLUSH          11   /* FLUSH results and FLUSH lanes accepted */
#define KT_CNT_TIMEOUT_LANES  12   /* TIMEOUT lanes accepted against TCAM faults */
#define KT_CNT_ERROR_LANES    13   /* TCAM_ERROR lanes accepted */
#define KT_CNT_WRITE_ACKS     14
#define KT_CNT_CREDIT_WORDS   15
#define KT_CNT_FREED          16   /* last freed count received, modulo 4096 */
#define KT_CNT_OUTSTANDING    17   /* requests still waiting for a result */
#define KT_CNT_TCAM_COMMANDS  18
#define KT_CNT_TCAM_BEATS     19   /* response beats sent */
#define KT_CNT_TCAM_FAULTS    20
#define KT_CNT_TCAM_CMD_ERRORS 21  /* command parity or framing errors seen on the TCAM pins */
#define KT_CNT_LANES          22   /* search lanes checked */
#define KT_CNT_MAX_TURN_NS    23   /* longest request-to-result time seen */
#define KT_CNT_STALLS         24   /* requests held back for want of a credit or a free context */
#define KT_CNT_SENT           25   /* search, write and reserved packets sent since the last reset */
#define KT_CNT_PRIORITY       26   /* searches with the priority bit, counted in KT_CNT_SEARCHES too */
#define KT_CNT_PRIORITY_BUSY  27   /* BUSY results to priority searches, counted in KT_CNT_BUSY too */
#define KT_NUM_COUNTERS       28

/* MODEL */
void*       kt_create(int seed, int traffic);
void        kt_destroy(void* model);
void        kt_reset(void* model);
void        kt_set_rate(void* model, int link, double requests_per_us);
void        kt_set_write_rate(void* model, int link, double writes_per_us);
void        kt_set_error_rates(void* model, int dup_per_million, int bad_per_million, int crc_per_million);
void        kt_set_context_pool(void* model, int link, int first, int count, int stride);
void        kt_link_event(void* model, int link, int kind);
int         kt_profile_entry(void* model, int link, int profile);
void        kt_set_profile_entry(void* model, int link, int profile, int value);
/* Priority searches overtake their own link's writes only with the class enabled (off after kt_create). The share
   sets header bit 29 on that fraction of generated searches, in millionths, link -1 for both. */
void        kt_set_priority_class(void* model, int enable);
void        kt_set_priority_share(void* model, int link, int per_million);

/* REQUESTS */
int         kt_next_request(void* model, int link, long long now_ps, uint32_t* words, int* seq);
long long   kt_next_time(void* model, int link);
int         kt_push_request(void* model, int link, const uint32_t* words, int count, long long now_ps);
void        kt_mark_lost(void* model, int link, int seq);

/* TCAM PINS */
void        kt_tcam_set_latency(void* model, int cycles);
void        kt_tcam_set_late_delay(void* model, int cycles);
void        kt_tcam_cycle(void* model, int rst_n, int valid, int first, const uint32_t* cmd, int par, uint32_t* rsp);
void        kt_tcam_fault_rate(void* model, int fault, int per_million);
void        kt_tcam_fault_next(void* model, int fault, int beats_ahead);
int         kt_tcam_search(void* model, int db, int wide, const uint32_t* key, int* index);

/* RESULTS */
int         kt_check_result(void* model, int link, const uint32_t* words, int count, long long now_ps);
const char* kt_last_reason(void* model);
int         kt_expected_result(void* model, int link, int seq, uint32_t* words);
void        kt_allow_ecc_errors(void* model, int allow);
int         kt_final_check(void* model);
long long   kt_count(void* model, int link, int counter);
const char* kt_summary(void* model);

/* ENCODERS AND DECODERS, no model needed */
/* Segment i of a request sits in segs[80i+79:80i]; a 160-bit key or entry in bits 159:0; result field i in
   fields[28i+27:28i] as {lane_status, hit, index}. Word arrays hold one packet word per 32-bit slot. */
int         kt_encode_search(int context, int profile, int nseg, const uint32_t* segs, uint32_t* words);
int         kt_encode_priority_search(int context, int profile, int nseg, const uint32_t* segs, uint32_t* words);
int         kt_encode_write(int context, int db, int index, int wide, const uint32_t* data, const uint32_t* mask,
                            uint32_t* words);
int         kt_encode_control(int sent_count, uint32_t* words);
int         kt_encode_result(int type, int context, int status, int nseg_minus1, const uint32_t* fields, uint32_t* words);
int         kt_credit_word(int freed);
int         kt_decode_result(const uint32_t* words, int count, int* type, int* context, int* status, int* nseg_minus1,
                             uint32_t* fields);
int         kt_crc32(const uint32_t* words, int count);

#ifdef __cplusplus
}
#endif

#endif
