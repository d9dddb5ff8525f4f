#include "kt_dpi.h"

#include <algorithm>
#include <cstring>
#include <string>

#include "reference.h"
#include "tcam_model.h"
#include "traffic.h"

namespace {

using namespace kt;

struct Model {
  TrafficGenerator generator;
  TcamTable pin_table;
  TcamPort port;
  Reference reference;
  std::string summary;

  Model(int seed, int traffic)
      : generator(traffic_config(Traffic(std::min(std::max(traffic, 0), int(Traffic::Idle)))), uint64_t(seed)),
        port(pin_table, uint32_t(seed) * 2654435761u + 1) {
    for (const PreloadEntry& entry : generator.preload()) {
      pin_table.write(entry.db, entry.index, entry.wide, entry.data, entry.mask);
      reference.preload(entry.db, entry.index, entry.wide, entry.data, entry.mask);
    }
    for (int link = 0; link < 2; link++)
      for (int k = 0; k < kProfiles; k++) reference.set_profile(link, k, generator.profile_value(link, k));
    reference.on_context_free([this](int link, int context) { generator.release_context(link, context); });
    reference.on_freed([this](int link, uint64_t freed) { generator.set_freed(link, freed); });
    port.on_fault([this](const FaultRecord& record) { reference.fault(record); });
  }
};

Model* cast(void* model) { return static_cast<Model*>(model); }

uint64_t get_bits(const uint32_t* vector, int low, int count) {
  uint64_t value = 0;
  for (int i = count - 1; i >= 0; i--) value = (value << 1) | ((vector[(low + i) / 32] >> ((low + i) % 32)) & 1);
  return value;
}

void put_bits(uint32_t* vector, int low, int count, uint64_t value) {
  for (int i = 0; i < count; i++) {
    uint32_t bit = 1u << ((low + i) % 32);
    if ((value >> i) & 1)
      vector[(low + i) / 32] |= bit;
    else
      vector[(low + i) / 32] &= ~bit;
  }
}

Seg80 vector_seg(const uint32_t* vector, int low) {
  Seg80 seg;
  seg.lo = get_bits(vector, low, 64);
  seg.hi = uint16_t(get_bits(vector, low + 64, 16));
  return seg;
}

Key vector_key(const uint32_t* vector, bool wide) {
  return wide ? key_from_pair(vector_seg(vector, 80), vector_seg(vector, 0)) : key_from_seg(vector_seg(vector, 0));
}

int copy_words(const std::vector<uint32_t>& packet, uint32_t* words, size_t slots) {
  std::memset(words, 0, slots * sizeof(uint32_t));
  std::copy(packet.begin(), packet.begin() + long(std::min(packet.size(), slots)), words);
  return int(packet.size());
}

uint64_t link_count(Model* state, int link, int counter) {
  const Reference::Counts& counts = state->reference.counts(link);
  switch (counter) {
    case KT_CNT_REQUESTS: return counts.requests;
    case KT_CNT_SEARCHES: return counts.searches;
    case KT_CNT_WRITES: return counts.writes;
    case KT_CNT_CONTROLS: return counts.controls;
    case KT_CNT_LOST: return counts.lost;
    case KT_CNT_RESULTS: return counts.results;
    case KT_CNT_PASSED: return counts.passed;
    case KT_CNT_FAILED: return counts.failed;
    case KT_CNT_BUSY: return counts.busy;
    case KT_CNT_DUPLICATE: return counts.duplicate;
    case KT_CNT_BAD: return counts.bad;
    case KT_CNT_FLUSH: return counts.flush;
    case KT_CNT_TIMEOUT_LANES: return counts.timeout_lanes;
    case KT_CNT_ERROR_LANES: return counts.error_lanes;
    case KT_CNT_WRITE_ACKS: return counts.write_acks;
    case KT_CNT_CREDIT_WORDS: return counts.credit_words;
    case KT_CNT_FREED: return counts.freed & 0xFFF;
    case KT_CNT_OUTSTANDING: return state->reference.outstanding(link);
    case KT_CNT_LANES: return counts.lanes;
    case KT_CNT_MAX_TURN_NS: return uint64_t(counts.max_turn_ps / 1000);
    case KT_CNT_STALLS: return state->generator.stalls(link);
    case KT_CNT_SENT: return state->reference.sent(link);
    case KT_CNT_PRIORITY: return counts.priority_searches;
    case KT_CNT_PRIORITY_BUSY: return counts.priority_busy;
  }
  return 0;
}

}  // namespace

extern "C" {

// MODEL
void* kt_create(int seed, int traffic) { return new Model(seed, traffic); }

void kt_destroy(void* model) { delete cast(model); }

void kt_reset(void* model) {
  cast(model)->reference.reset();
  cast(model)->generator.reset();
}

void kt_set_rate(void* model, int link, double requests_per_us) {
  cast(model)->generator.set_search_rate(link, requests_per_us);
}

void kt_set_write_rate(void* model, int link, double writes_per_us) {
  cast(model)->generator.set_write_rate(link, writes_per_us);
}

void kt_set_context_pool(void* model, int link, int first, int count, int stride) {
  cast(model)->generator.set_context_pool(link, first, count, stride);
}

void kt_set_error_rates(void* model, int dup_per_million, int bad_per_million, int crc_per_million) {
  cast(model)->generator.set_error_rates(dup_per_million, bad_per_million, crc_per_million);
}

void kt_link_event(void* model, int link, int kind) {
  Model* state = cast(model);
  switch (kind) {
    case KT_EV_RX_DOWN: state->reference.rx_down(link); break;
    case KT_EV_RX_UP:
      state->reference.rx_up(link);
      state->generator.request_control(link);
      break;
    case KT_EV_TX_DOWN: state->reference.tx_down(link); break;
    case KT_EV_TX_UP: state->reference.tx_up(link); break;
  }
}

int kt_profile_entry(void* model, int link, int profile) {
  return int(cast(model)->reference.profile(link, profile));
}

void kt_set_profile_entry(void* model, int link, int profile, int value) {
  cast(model)->reference.set_profile(link, profile, uint32_t(value));
  cast(model)->generator.set_profile_value(link, profile, uint32_t(value));
}

void kt_set_priority_class(void* model, int enable) { cast(model)->reference.set_priority_class(enable != 0); }

void kt_set_priority_share(void* model, int link, int per_million) {
  double share = std::min(std::max(per_million, 0), 1000000) / 1e6;
  for (int k = 0; k < 2; k++)
    if (link < 0 || (link & 1) == k) cast(model)->generator.set_priority_share(k, share);
}

// REQUESTS
int kt_next_request(void* model, int link, long long now_ps, uint32_t* words, int* seq) {
  Model* state = cast(model);
  link &= 1;
  RequestSpec spec;
  if (!state->generator.make(link, now_ps, spec)) return 0;
  int number = state->reference.request(link, spec.words.data(), spec.words.size(), now_ps, spec.dup);
  if (spec.type != REQ_CONTROL && !state->reference.has_outstanding(link, spec.context))
    state->generator.release_context(link, spec.context);
  if (seq) *seq = number;
  return copy_words(spec.words, words, 13);
}

long long kt_next_time(void* model, int link) { return cast(model)->generator.next_due(link); }

int kt_push_request(void* model, int link, const uint32_t* words, int count, long long now_ps) {
  Model* state = cast(model);
  link &= 1;
  count = std::min(std::max(count, 0), 13);
  int number = state->reference.request(link, words, size_t(count), now_ps);
  bool control = count > 0 && (words[0] >> 30) == REQ_CONTROL;
  int context = count > 0 ? int((words[0] >> 15) & 0xFFF) : -1;
  bool held = !control && context >= 0 && state->reference.has_outstanding(link, context);
  state->generator.count_pushed(link, held ? context : -1, !control);
  return number;
}

void kt_mark_lost(void* model, int link, int seq) { cast(model)->reference.mark_lost(link, seq); }

// TCAM PINS
void kt_tcam_set_latency(void* model, int cycles) { cast(model)->port.set_latency(cycles); }

void kt_tcam_set_late_delay(void* model, int cycles) { cast(model)->port.set_late_delay(cycles); }

void kt_tcam_cycle(void* model, int rst_n, int valid, int first, const uint32_t* cmd, int par, uint32_t* rsp) {
  Beat72 beat;
  beat.w[0] = cmd[0];
  beat.w[1] = cmd[1];
  beat.w[2] = cmd[2] & 0xFF;
  uint64_t response = cast(model)->port.cycle(rst_n != 0, valid != 0, first != 0, beat, par & 7);
  rsp[0] = uint32_t(response);
  rsp[1] = uint32_t(response >> 32) & 0xFF;
}

void kt_tcam_fault_rate(void* model, int fault, int per_million) { cast(model)->port.set_fault_rate(fault, per_million); }

void kt_tcam_fault_next(void* model, int fault, int beats_ahead) { cast(model)->port.fault_beat(fault, beats_ahead); }

int kt_tcam_search(void* model, int db, int wide, const uint32_t* key, int* index) {
  Key value;
  value.w[0] = uint64_t(key[0]) | (uint64_t(key[1]) << 32);
  value.w[1] = uint64_t(key[2]) | (uint64_t(key[3]) << 32);
  value.w[2] = key[4];
  Key width = width_mask(wide != 0);
  for (int i = 0; i < 3; i++) value.w[i] &= width.w[i];
  SearchResult result = cast(model)->pin_table.search(db, wide != 0, value);
  if (index) *index = int(result.index);
  return result.error ? -1 : int(result.hit);
}

// RESULTS
int kt_check_result(void* model, int link, const uint32_t* words, int count, long long now_ps) {
  Model* state = cast(model);
  if (count < 1 || count > 8)
    return state->reference.report(link, "received packet of " + std::to_string(count) + " words") ? 0 : 1;
  return state->reference.check(link, words, size_t(count), now_ps) ? 0 : 1;
}

const char* kt_last_reason(void* model) { return cast(model)->reference.reason().c_str(); }

int kt_expected_result(void* model, int link, int seq, uint32_t* words) {
  return copy_words(cast(model)->reference.expected_words(link, seq), words, 8);
}

void kt_allow_ecc_errors(void* model, int allow) { cast(model)->reference.allow_ecc_errors(allow != 0); }

int kt_final_check(void* model) { return cast(model)->reference.final_check(); }

long long kt_count(void* model, int link, int counter) {
  Model* state = cast(model);
  switch (counter) {
    case KT_CNT_TCAM_COMMANDS: return (long long)state->port.commands();
    case KT_CNT_TCAM_BEATS: return (long long)state->port.beats_sent();
    case KT_CNT_TCAM_FAULTS: return (long long)state->port.faults();
    case KT_CNT_TCAM_CMD_ERRORS: return (long long)state->port.command_errors();
  }
  if (link >= 0) return (long long)link_count(state, link & 1, counter);
  if (counter == KT_CNT_MAX_TURN_NS || counter == KT_CNT_FREED)
    return (long long)std::max(link_count(state, 0, counter), link_count(state, 1, counter));
  return (long long)(link_count(state, 0, counter) + link_count(state, 1, counter));
}

const char* kt_summary(void* model) {
  Model* state = cast(model);
  std::string& text = state->summary;
  text.clear();
  for (int link = 0; link < 2; link++) {
    const Reference::Counts& counts = state->reference.counts(link);
    text += std::string(link ? " | link B:" : "link A:") + " requests " + std::to_string(counts.requests) +
            " results " + std::to_string(counts.results) + " passed " + std::to_string(counts.passed) + " failed " +
            std::to_string(counts.failed) + " busy " + std::to_string(counts.busy) + " timeout lanes " +
            std::to_string(counts.timeout_lanes) + " credit words " + std::to_string(counts.credit_words) + " outstanding " +
            std::to_string(state->reference.outstanding(link));
  }
  text += " | TCAM: commands " + std::to_string(state->port.commands()) + " beats " +
          std::to_string(state->port.beats_sent()) + " faults " + std::to_string(state->port.faults()) + " command errors " +
          std::to_string(state->port.command_errors());
  return text.c_str();
}

// ENCODERS AND DECODERS
int kt_encode_search(int context, int profile, int nseg, const uint32_t* segs, uint32_t* words) {
  std::vector<Seg80> list;
  for (int i = 0; i < std::min(std::max(nseg, 1), 4); i++) list.push_back(vector_seg(segs, 80 * i));
  return copy_words(encode_search(context, profile, list), words, 13);
}

int kt_encode_priority_search(int context, int profile, int nseg, const uint32_t* segs, uint32_t* words) {
  std::vector<Seg80> list;
  for (int i = 0; i < std::min(std::max(nseg, 1), 4); i++) list.push_back(vector_seg(segs, 80 * i));
  return copy_words(encode_search(context, profile, list, 1), words, 13);
}

int kt_encode_write(int context, int db, int index, int wide, const uint32_t* data, const uint32_t* mask,
                    uint32_t* words) {
  return copy_words(encode_write(context, db, uint32_t(index), wide != 0, vector_key(data, wide != 0),
                                 vector_key(mask, wide != 0)),
                    words, 13);
}

int kt_encode_control(int sent_count, uint32_t* words) { return copy_words(encode_control(sent_count), words, 13); }

int kt_encode_result(int type, int context, int status, int nseg_minus1, const uint32_t* fields, uint32_t* words) {
  Result result;
  result.type = type;
  result.context = context;
  result.status = status;
  result.nseg_minus1 = nseg_minus1;
  if (status_has_lanes(status)) {
    for (int i = 0; i <= (nseg_minus1 & 3); i++) {
      uint64_t field = get_bits(fields, 28 * i, 28);
      result.lanes.push_back({int(field >> 25), ((field >> 24) & 1) != 0, uint32_t(field) & kIndexMask});
    }
  }
  return copy_words(encode_result(result), words, 8);
}

int kt_credit_word(int freed) { return int(encode_credit(freed)); }

int kt_decode_result(const uint32_t* words, int count, int* type, int* context, int* status, int* nseg_minus1,
                     uint32_t* fields) {
  Result result;
  std::string error = decode_result(words, size_t(std::min(std::max(count, 0), 8)), result);
  *type = result.type;
  *context = result.type == RES_CREDIT ? result.freed : result.context;
  *status = result.status;
  *nseg_minus1 = result.nseg_minus1;
  std::memset(fields, 0, 4 * sizeof(uint32_t));
  for (size_t i = 0; i < result.lanes.size(); i++) {
    const LaneField& lane = result.lanes[i];
    uint64_t field = (uint64_t(lane.lane_status) << 25) | (uint64_t(lane.hit) << 24) | lane.index;
    put_bits(fields, 28 * int(i), 28, field);
  }
  return error.empty() && count <= 8 ? 0 : 1;
}

int kt_crc32(const uint32_t* words, int count) {
  return int(crc32_mpeg2_words(words, size_t(std::min(std::max(count, 0), 13))));
}

}  // extern "C"
