#include "reference.h"

#include <algorithm>
#include <cstdio>

namespace kt {

namespace {

const char* status_name(int status) {
  static const char* names[] = {"OK", "BUSY", "DUPLICATE", "BAD_REQUEST", "FLUSH", "LANE_ERROR"};
  return status >= 0 && status <= ST_LANE_ERROR ? names[status] : "reserved";
}

std::string format(const char* pattern, long long a = 0, long long b = 0, long long c = 0, long long d = 0) {
  char text[256];
  std::snprintf(text, sizeof text, pattern, a, b, c, d);
  return text;
}

}  // namespace

// VERSIONED TABLE
void VersionedTable::clear() {
  for (int db = 0; db < kDatabases; db++) {
    width_[db] = 0;
    entries_[db].clear();
  }
}

VersionedTable::Outcomes VersionedTable::search(int db, bool wide, const Key& key, const Included& included) const {
  Outcomes outcomes;
  db &= 63;
  if (width_[db] == 0 || width_[db] != (wide ? 160 : 80)) {
    outcomes.insert({false, 0});
    return outcomes;
  }
  for (const auto& item : entries_[db]) {
    const std::vector<Version>& versions = item.second;

    // Newest included version of each link, the preloaded one only when no write is included
    const Version* newest[2] = {nullptr, nullptr};
    const Version* preloaded = nullptr;
    for (auto version = versions.rbegin(); version != versions.rend(); ++version) {
      if (!included(*version)) continue;
      if (version->link < 0) {
        preloaded = &*version;
        break;
      }
      if (!newest[version->link]) newest[version->link] = &*version;
      if (newest[0] && newest[1]) break;
    }
    int candidates = 0, matches = 0;
    for (const Version* version : {newest[0], newest[1]}) {
      if (!version) continue;
      candidates++;
      matches += key_matches(key, version->data, version->mask, wide);
    }
    if (candidates == 0 && preloaded) {
      candidates = 1;
      matches = key_matches(key, preloaded->data, preloaded->mask, wide);
    }
    if (matches == 0) continue;
    outcomes.insert({true, item.first});
    if (matches == candidates) return outcomes;
  }
  outcomes.insert({false, 0});
  return outcomes;
}

// SETUP
Reference::Reference() {}

void Reference::preload(int db, uint32_t index, bool wide, const Key& data, const Key& mask) {
  table_.set_width(db, wide ? 160 : 80);
  Key width = width_mask(wide);
  VersionedTable::Version version{-1, 0, {}, {}};
  for (int i = 0; i < 3; i++) {
    version.data.w[i] = data.w[i] & width.w[i];
    version.mask.w[i] = mask.w[i] & width.w[i];
  }
  table_.add(db, index, version);
}

SearchResult Reference::predict(int db, bool wide, const Key& key) const {
  SearchResult result;
  if (table_.width(db) != 0 && table_.width(db) != (wide ? 160 : 80)) {
    result.error = true;
    return result;
  }
  VersionedTable::Outcomes outcomes = table_.search(db, wide, key, [this](const VersionedTable::Version& version) {
    return version.link < 0 || writes_[version.link][version.wseq].state != WRITE_REJECTED;
  });
  result.hit = outcomes.begin()->first;
  result.index = outcomes.begin()->second;
  for (const auto& outcome : outcomes)
    if (outcome.first) {
      result.hit = true;
      result.index = outcome.second;
      break;
    }
  return result;
}

std::vector<uint32_t> Reference::expected_words(int link, int seq) const {
  link &= 1;
  auto found = by_seq_[link].find(seq);
  if (found == by_seq_[link].end()) return {};
  std::shared_ptr<Expected> owner = found->second.lock();
  if (!owner) return {};
  const Expected& entry = *owner;

  Result result;
  result.type = entry.type == REQ_WRITE ? RES_WRITE : RES_SEARCH;
  result.context = entry.context;
  if (entry.bad) {
    result.status = ST_BAD;
    result.nseg_minus1 = entry.nseg_field - 1;
    return encode_result(result);
  }

  if (entry.type == REQ_WRITE) {
    const WriteRecord& record = writes_[link][entry.write_seq];
    result.status = record.width_error ? ST_LANE_ERROR : ST_OK;
    result.lanes.push_back({record.width_error ? LS_TCAM_ERROR : LS_OK, false, record.index});
    return encode_result(result);
  }

  result.nseg_minus1 = entry.nseg - 1;
  for (int s = 0; s < entry.nseg; s++) {
    bool paired = (s < 2 && entry.pair01) || (s >= 2 && entry.pair23);
    int even = paired ? (s & ~1) : s;
    Key key = paired ? key_from_pair(entry.segs[even], entry.segs[even + 1]) : key_from_seg(entry.segs[s]);
    SearchResult found_result = predict(entry.db[even], paired, key);
    LaneField lane;
    lane.lane_status = found_result.error ? LS_TCAM_ERROR : LS_OK;
    lane.hit = found_result.hit;
    lane.index = found_result.hit ? found_result.index : 0;
    if (found_result.error) result.status = ST_LANE_ERROR;
    result.lanes.push_back(lane);
  }
  return encode_result(result);
}

size_t Reference::outstanding(int link) const {
  size_t total = 0;
  for (const auto& item : queues_[link & 1]) total += item.second.size();
  return total;
}

// REQUEST STREAM
bool Reference::bad_search(int link, const Request& request) const {
  Profile profile = decode_profile(profiles_[link][request.profile]);
  if (!profile.valid || profile.nseg != request.nseg_field) return true;
  if (profile.pair01 && profile.nseg < 2) return true;
  if (profile.pair23 && profile.nseg < 4) return true;
  return false;
}

int Reference::request(int link, const uint32_t* words, size_t count, int64_t now_ps, bool dup_on_purpose) {
  link &= 1;
  event_++;
  int seq = next_seq_[link]++;
  Counts& counts = counts_[link];
  DecodedRequest decoded = decode_request(words, count);
  const Request& request = decoded.request;

  if (count >= 1 && (words[0] >> 30) == REQ_CONTROL) {
    counts.controls++;
    return seq;
  }
  sent_[link]++;
  counts.requests++;
  if (!decoded.crc_ok || !decoded.length_ok) {
    counts.lost++;
    return seq;
  }

  auto owner = std::make_shared<Expected>();
  Expected& entry = *owner;
  entry.id = next_id_++;
  entry.link = link;
  entry.seq = seq;
  entry.type = request.type;
  entry.context = request.context;
  entry.nseg_field = request.nseg_field;
  entry.sent_ps = now_ps;
  entry.made = event_;
  entry.optional = rx_down_[link] || tx_down_[link];
  Queue& queue = queues_[link][request.context];
  entry.dup = dup_on_purpose || !queue.empty();

  // Request checks
  if (request.type == REQ_RESERVED)
    entry.bad = true;
  else if (request.type == REQ_SEARCH)
    entry.bad = bad_search(link, request);
  else if (request.type == REQ_WRITE)
    entry.bad = request.nseg_field != 2 && request.nseg_field != 4;

  if (!entry.bad && request.type == REQ_SEARCH) {
    Profile profile = decode_profile(profiles_[link][request.profile]);
    entry.nseg = profile.nseg;
    entry.pair01 = profile.pair01;
    entry.pair23 = profile.pair23;
    for (int s = 0; s < entry.nseg; s++) {
      bool paired = (s < 2 && entry.pair01) || (s >= 2 && entry.pair23);
      entry.db[s] = profile.db[paired ? (s & ~1) : s];
      entry.segs[s] = request.segs[size_t(s)];
    }
    entry.own_writes = uint32_t(writes_[link].size());
    entry.priority = request.prio != 0;
    counts.searches++;
    if (entry.priority) counts.priority_searches++;
  }

  if (!entry.bad && request.type == REQ_WRITE) {
    WriteRecord record;
    record.db = request.db;
    record.index = request.index;
    record.wide = request.nseg_field == 4;
    record.made = event_;
    record.may_be_lost = rx_down_[link];
    int bits = record.wide ? 160 : 80;
    if (table_.width(record.db) != 0 && table_.width(record.db) != bits) record.width_error = true;

    entry.write_seq = uint32_t(writes_[link].size());
    if (!record.width_error) {
      table_.set_width(record.db, bits);
      VersionedTable::Version version{link, entry.write_seq, {}, {}};
      if (record.wide) {
        version.data = key_from_pair(request.segs[0], request.segs[1]);
        version.mask = key_from_pair(request.segs[2], request.segs[3]);
      } else {
        version.data = key_from_seg(request.segs[0]);
        version.mask = key_from_seg(request.segs[1]);
      }
      table_.add(record.db, record.index, version);
    }
    writes_[link].push_back(record);
    counts.writes++;
  }

  queue.push_back(owner);
  by_seq_[link][seq] = owner;
  return seq;
}

void Reference::reject_write(const Expected& expected) {
  if (expected.type != REQ_WRITE || expected.bad) return;
  WriteRecord& record = writes_[expected.link][expected.write_seq];
  if (record.state == WRITE_PENDING) record.state = WRITE_REJECTED;
}

void Reference::retire(int link, Queue& queue, size_t position) {
  int context = queue[position]->context;
  by_seq_[link].erase(queue[position]->seq);
  queue.erase(queue.begin() + long(position));
  if (queue.empty()) {
    queues_[link].erase(context);
    if (context_free_) context_free_(link, context);
  }
}

void Reference::mark_lost(int link, int seq) {
  link &= 1;
  auto found = by_seq_[link].find(seq);
  if (found == by_seq_[link].end()) return;
  std::shared_ptr<Expected> expected = found->second.lock();
  if (!expected) return;
  Queue& queue = queues_[link][expected->context];
  for (size_t i = 0; i < queue.size(); i++) {
    if (queue[i] != expected) continue;
    counts_[link].lost++;
    reject_write(*expected);
    retire(link, queue, i);
    return;
  }
}

void Reference::rx_down(int link) {
  link &= 1;
  rx_down_[link] = true;
  for (auto& item : queues_[link])
    for (auto& expected : item.second) {
      expected->optional = expected->flushable = true;
      if (expected->type == REQ_WRITE && !expected->bad) writes_[link][expected->write_seq].may_be_lost = true;
    }
}

void Reference::tx_down(int link) {
  link &= 1;
  tx_down_[link] = true;
  for (auto& item : queues_[link])
    for (auto& expected : item.second) expected->optional = true;
}

void Reference::reset() {
  for (int link = 0; link < 2; link++) {
    std::vector<int> contexts;
    for (auto& item : queues_[link]) contexts.push_back(item.first);
    queues_[link].clear();
    by_seq_[link].clear();
    sent_[link] = 0;
    freed_[link] = 0;
    if (context_free_)
      for (int context : contexts) context_free_(link, context);
  }
}

// TCAM FAULTS
void Reference::fault(const FaultRecord& record) {
  if (record.kind == FAULT_NONE || record.kind == FAULT_DUP) return;
  FaultKey key = record.write ? FaultKey(true, record.db, 0, 0, record.index)
                              : FaultKey(false, record.db, record.key.hi, record.key.lo, 0);
  if (record.kind == FAULT_ERROR)
    error_faults_[key]++;
  else
    timeout_faults_[key]++;
}

bool Reference::take_fault(std::map<FaultKey, int>& pool, const FaultKey& key, bool commit) {
  auto found = pool.find(key);
  if (found == pool.end()) return false;
  if (commit && --found->second == 0) pool.erase(found);
  return true;
}

// JUDGING ONE RESULT
VersionedTable::Outcomes Reference::allowed_results(const Expected& entry, int segment, bool& error_expected) const {
  VersionedTable::Outcomes allowed;
  bool paired = (segment < 2 && entry.pair01) || (segment >= 2 && entry.pair23);
  int even = paired ? (segment & ~1) : segment;
  Key key = paired ? key_from_pair(entry.segs[even], entry.segs[even + 1]) : key_from_seg(entry.segs[segment]);
  int db = entry.db[even];
  error_expected = false;
  int width = table_.width(db);
  if (width != 0 && width != (paired ? 160 : 80)) {
    error_expected = true;
    return allowed;
  }

  // Writes that may or must have reached the TCAM before this search
  int own = entry.link;
  int other = own ^ 1;
  std::vector<uint32_t> own_list, other_list;
  size_t own_must = 0, other_must = 0;
  // A priority search may pass its own link's writes, which it then must see only if acknowledged before it was sent
  bool overtakes = priority_class_ && entry.priority;
  for (uint32_t w = 0; w < entry.own_writes; w++) {
    const WriteRecord& record = writes_[own][w];
    if (record.db != db || record.width_error || record.state == WRITE_REJECTED) continue;
    own_list.push_back(w);
    if (record.state == WRITE_APPLIED && (!overtakes || record.acked < entry.made)) own_must = own_list.size();
  }
  for (uint32_t w = 0; w < writes_[other].size(); w++) {
    const WriteRecord& record = writes_[other][w];
    if (record.db != db || record.width_error || record.state == WRITE_REJECTED) continue;
    other_list.push_back(w);
    if (record.state == WRITE_APPLIED && record.acked < entry.made) other_must = other_list.size();
  }

  auto cuts = [](const std::vector<uint32_t>& list, size_t must) {
    std::vector<uint32_t> thresholds;
    for (size_t k = must; k <= list.size(); k++) thresholds.push_back(k == 0 ? 0 : list[k - 1] + 1);
    return thresholds;
  };

  // Writes of this database that may have been lost on the link around a receiver loss. The receiver drops one
  // run of consecutive packets, so the lost ones are any one run of each link's list, or none.
  std::vector<uint32_t> lost_list[2];
  for (int link = 0; link < 2; link++) {
    for (uint32_t w = 0; w < writes_[link].size(); w++) {
      const WriteRecord& record = writes_[link][w];
      if (link == own && w >= entry.own_writes) break;
      if (record.db == db && !record.width_error && record.state == WRITE_PENDING && record.may_be_lost)
        lost_list[link].push_back(w);
    }
  }
  auto runs = [](const std::vector<uint32_t>& list) {
    std::vector<std::pair<size_t, size_t>> spans{{0, 0}};
    for (size_t first = 0; first < list.size(); first++)
      for (size_t last = first + 1; last <= list.size(); last++) spans.push_back({first, last});
    return spans;
  };
  auto lost = [&](int link, uint32_t wseq, const std::pair<size_t, size_t>& span) {
    const std::vector<uint32_t>& list = lost_list[link];
    return std::find(list.begin() + long(span.first), list.begin() + long(span.second), wseq) !=
           list.begin() + long(span.second);
  };

  // A later acknowledged write proves that the earlier ones reached the TCAM, except the lost ones
  for (const auto& own_run : runs(lost_list[own])) {
    for (const auto& other_run : runs(lost_list[other])) {
      for (uint32_t own_limit : cuts(own_list, own_must)) {
        for (uint32_t other_limit : cuts(other_list, other_must)) {
          VersionedTable::Outcomes outcomes = table_.search(db, paired, key, [&](const VersionedTable::Version& version) {
            if (version.link < 0) return true;
            const WriteRecord& record = writes_[version.link][version.wseq];
            if (record.state == WRITE_REJECTED) return false;
            if (lost(version.link, version.wseq, version.link == own ? own_run : other_run)) return false;
            return version.wseq < (version.link == own ? own_limit : other_limit);
          });
          allowed.insert(outcomes.begin(), outcomes.end());
        }
      }
    }
  }
  return allowed;
}

std::vector<std::tuple<bool, int, uint16_t, uint64_t, uint32_t>> Reference::fault_keys(const Expected& entry,
                                                                                       int segment) const {
  std::vector<FaultKey> keys;
  if (entry.type == REQ_WRITE) {
    const WriteRecord& record = writes_[entry.link][entry.write_seq];
    keys.push_back(FaultKey(true, record.db, 0, 0, record.index));
    return keys;
  }

  // A pair reports one status for both lanes, so a fault on either lane counts
  bool paired = (segment < 2 && entry.pair01) || (segment >= 2 && entry.pair23);
  int first = paired ? (segment & ~1) : segment;
  for (int s = first; s <= (paired ? first + 1 : first); s++)
    keys.push_back(FaultKey(false, entry.db[s], entry.segs[s].hi, entry.segs[s].lo, 0));
  return keys;
}

std::string Reference::judge_lane(const LaneField& lane, const Expected& entry, int segment, bool commit,
                                  const VersionedTable::Outcomes& allowed, bool error_expected, int weight) {
  std::vector<FaultKey> keys = fault_keys(entry, segment);
  auto faulted = [&](std::map<FaultKey, int>& pool) {
    bool any = false;
    for (const FaultKey& key : keys) any |= take_fault(pool, key, false);
    if (any && commit)
      for (const FaultKey& key : keys) take_fault(pool, key, true);
    return any;
  };
  std::string where = format("segment %lld: ", segment);
  bool write = entry.type == REQ_WRITE;

  if (lane.lane_status != LS_OK && lane.hit) return where + "hit set with a lane error";
  if (lane.lane_status != LS_OK && lane.index != 0 && !write) return where + "index not zero with a lane error";

  switch (lane.lane_status) {
    case LS_OK: {
      if (error_expected) return where + "OK, expected TCAM_ERROR (database width differs)";
      bool error_beat = false;
      for (const FaultKey& key : keys) error_beat |= take_fault(error_faults_, key, false);
      if (error_beat) return where + "OK although the TCAM set the error bit";
      if (!allowed.count({lane.hit, lane.index})) {
        std::string text = where + format("hit %lld index %lld, expected", lane.hit, lane.index);
        for (const auto& option : allowed) text += format(" (hit %lld index %lld)", option.first, option.second);
        return text;
      }
      faulted(timeout_faults_);
      return "";
    }
    case LS_TIMEOUT:
      if (!faulted(timeout_faults_)) return where + "TIMEOUT without a faulted TCAM response";
      if (commit) counts_[entry.link].timeout_lanes += uint64_t(weight);
      return "";
    case LS_TCAM_ERROR:
      if (!error_expected && !faulted(error_faults_)) return where + "TCAM_ERROR without an error response";
      if (commit) counts_[entry.link].error_lanes += uint64_t(weight);
      return "";
    case LS_FLUSH:
      if (!entry.flushable) return where + "FLUSH lane without a link loss";
      if (commit) counts_[entry.link].flush += uint64_t(weight);
      return "";
    case LS_ECC_ERROR:
      if (!allow_ecc_) return where + "ECC_ERROR lane";
      return "";
  }
  return where + "reserved lane status";
}

std::string Reference::judge(const Result& result, const Expected& entry, bool commit, int link) {
  int type = entry.type == REQ_WRITE ? RES_WRITE : RES_SEARCH;
  if (result.type != type) return format("result type %lld, expected %lld", result.type, type);
  Counts& counts = counts_[link];

  // Results without segment fields
  if (!status_has_lanes(result.status)) {
    if (result.nseg_minus1 != entry.nseg_field - 1)
      return std::string(status_name(result.status)) +
             format(" header segment count %lld, request had %lld", result.nseg_minus1 + 1, entry.nseg_field);
    switch (result.status) {
      case ST_DUPLICATE:
        if (!entry.dup) return "DUPLICATE on a context with no earlier request outstanding";
        if (entry.bad) return "DUPLICATE for a request that fails the request checks, expected BAD_REQUEST";
        break;
      case ST_BAD:
        if (!entry.bad) return "BAD_REQUEST for a well-formed request";
        break;
      case ST_FLUSH:
        if (!entry.flushable) return "FLUSH without a link loss";
        break;
      default: break;
    }
    if (commit) {
      reject_write(entry);
      if (result.status == ST_BUSY) counts.busy++;
      if (result.status == ST_BUSY && entry.priority) counts.priority_busy++;
      if (result.status == ST_DUPLICATE) counts.duplicate++;
      if (result.status == ST_BAD) counts.bad++;
      if (result.status == ST_FLUSH) counts.flush++;
    }
    return "";
  }

  if (entry.bad) return std::string(status_name(result.status)) + ", expected BAD_REQUEST";
  bool any_error = false;
  for (const LaneField& lane : result.lanes) any_error |= lane.lane_status != LS_OK;
  if (any_error != (result.status == ST_LANE_ERROR))
    return std::string("header status ") + status_name(result.status) + " does not agree with the lane statuses";

  // Write ack
  if (entry.type == REQ_WRITE) {
    WriteRecord& record = writes_[entry.link][entry.write_seq];
    if (result.nseg_minus1 != 0) return format("write ack with %lld segment fields", result.nseg_minus1 + 1);
    const LaneField& lane = result.lanes[0];
    if (lane.lane_status == LS_OK && (lane.hit || lane.index != record.index))
      return format("write ack hit %lld index %lld, expected hit 0 index %lld", lane.hit, lane.index, record.index);
    if (lane.lane_status != LS_OK && lane.index != 0 && lane.index != record.index)
      return format("write ack index %lld, expected 0 or %lld", lane.index, record.index);
    std::string why = judge_lane(lane, entry, 0, commit, {{false, record.index}}, record.width_error);
    if (!why.empty()) return "write ack " + why;
    // A write acknowledged with a lane error may or may not have reached the table
    if (commit) {
      if (record.width_error)
        record.state = WRITE_REJECTED;
      else if (lane.lane_status == LS_OK)
        record.state = WRITE_APPLIED;
      record.acked = event_;
      counts.write_acks++;
    }
    return "";
  }

  // Search result
  if (result.nseg_minus1 != entry.nseg - 1)
    return format("%lld segment fields, request had %lld", result.nseg_minus1 + 1, entry.nseg);
  for (int s = 1; s < entry.nseg; s += 2) {
    bool paired = (s == 1 && entry.pair01) || (s == 3 && entry.pair23);
    const LaneField& high = result.lanes[size_t(s - 1)];
    const LaneField& low = result.lanes[size_t(s)];
    if (paired && (high.lane_status != low.lane_status || high.hit != low.hit || high.index != low.index))
      return format("segments %lld and %lld of one 160-bit key differ", s - 1, s);
  }
  for (int s = 0; s < entry.nseg; s++) {
    bool paired = (s < 2 && entry.pair01) || (s >= 2 && entry.pair23);
    bool error_expected = false;
    VersionedTable::Outcomes allowed;
    if (result.lanes[size_t(s)].lane_status == LS_OK || result.lanes[size_t(s)].lane_status == LS_TCAM_ERROR)
      allowed = allowed_results(entry, s, error_expected);
    std::string why = judge_lane(result.lanes[size_t(s)], entry, s, commit, allowed, error_expected, paired ? 2 : 1);
    if (!why.empty()) return why;
    if (paired) s++;
  }
  if (commit) counts.lanes += uint64_t(entry.nseg);
  return "";
}

// RESULTS
bool Reference::fail(int link, const std::string& why) {
  counts_[link & 1].failed++;
  reason_ = std::string(link ? "link B: " : "link A: ") + why;
  return false;
}

bool Reference::pass(int link) {
  counts_[link & 1].passed++;
  return true;
}

bool Reference::check_credit(int link, int freed) {
  uint64_t delta = uint64_t(freed - int(freed_[link] & 0xFFF)) & 0xFFF;
  if (delta >= 2048)
    return fail(link, format("freed count went back from %lld to %lld", freed_[link] & 0xFFF, freed));
  uint64_t total = freed_[link] + delta;
  if (total > sent_[link])
    return fail(link, format("freed count %lld (absolute %lld) above the %lld requests sent", freed, total, sent_[link]));
  freed_[link] = total;
  counts_[link].freed = total;
  if (freed_handler_) freed_handler_(link, total);
  return pass(link);
}

bool Reference::check(int link, const uint32_t* words, size_t count, int64_t now_ps) {
  link &= 1;
  Result result;
  std::string error = decode_result(words, count, result);
  if (!error.empty()) return fail(link, error);
  event_++;

  if (result.type == RES_CREDIT) {
    counts_[link].credit_words++;
    return check_credit(link, result.freed);
  }
  counts_[link].results++;

  std::string context = format("context %lld ", result.context);
  auto found = queues_[link].find(result.context);
  if (found == queues_[link].end())
    return fail(link, context + status_name(result.status) + " result with no request outstanding");
  Queue& queue = found->second;

  auto accept = [&](size_t position) {
    Expected& entry = *queue[position];
    std::string why = judge(result, entry, true, link);
    if (!why.empty()) {
      retire(link, queue, position);
      return fail(link, context + why);
    }
    counts_[link].max_turn_ps = std::max(counts_[link].max_turn_ps, now_ps - entry.sent_ps);
    retire(link, queue, position);
    return pass(link);
  };

  for (;;) {
    if (queue.empty()) return fail(link, context + "result with no request outstanding");
    Expected& head = *queue[0];
    Expected* next = queue.size() > 1 ? queue[1].get() : nullptr;

    if (result.status == ST_DUPLICATE && !head.dup) {
      for (size_t i = 1; i < queue.size(); i++) {
        if (!queue[i]->dup) continue;
        std::string why = judge(result, *queue[i], false, link);
        if (why.empty()) return accept(i);
        retire(link, queue, i);
        return fail(link, context + why);
      }
    }

    std::string why = judge(result, head, false, link);
    if (why.empty()) return accept(0);

    // The head may never have reached the device
    if (head.optional && next) {
      retire(link, queue, 0);
      continue;
    }

    // A BAD_REQUEST answer to a duplicate overtakes the request still in flight
    if (next && next->dup && result.status == ST_BAD && judge(result, *next, false, link).empty())
      return accept(1);

    retire(link, queue, 0);
    return fail(link, context + why);
  }
}

int Reference::final_check() {
  int failures = 0;
  std::string first;
  for (int link = 0; link < 2; link++) {
    for (auto& item : queues_[link]) {
      for (auto& expected : item.second) {
        if (expected->optional) continue;
        if (failures++ == 0)
          first = format("context %lld seq %lld never got a result", expected->context, expected->seq);
        counts_[link].failed++;
        if (failures == 1) reason_ = std::string(link ? "link B: " : "link A: ") + first;
      }
    }
    if (freed_[link] != sent_[link]) {
      fail(link, format("final freed count %lld, but %lld requests were sent", freed_[link], sent_[link]));
      failures++;
    }
  }
  return failures;
}

}  // namespace kt
