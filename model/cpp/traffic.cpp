#include "traffic.h"

#include <algorithm>
#include <cmath>
#include <limits>
#include <set>
#include <stdexcept>

namespace kt {

namespace {

constexpr int64_t kNever = std::numeric_limits<int64_t>::max() / 4;

double uniform(std::mt19937_64& random) { return double(random() >> 11) * (1.0 / 9007199254740992.0); }

bool chance(std::mt19937_64& random, int per_million) {
  return per_million > 0 && int(random() % 1000000) < per_million;
}

Key random_key(bool wide, std::mt19937_64& random) {
  Key key;
  for (int i = 0; i < 3; i++) key.w[i] = random();
  Key width = width_mask(wide);
  for (int i = 0; i < 3; i++) key.w[i] &= width.w[i];
  return key;
}

Key random_mask(bool wide, std::mt19937_64& random) {
  int bits = wide ? 160 : 80;
  Key mask = width_mask(wide);
  int style = int(random() % 100);

  // Prefix entries: low-order bits are don't care
  if (style < 70) {
    int free_bits = int(random() % 17);
    for (int bit = 0; bit < free_bits; bit++) mask.w[bit / 64] &= ~(uint64_t(1) << (bit % 64));
    return mask;
  }

  // Scattered don't-care bits
  if (style < 95) {
    for (int bit = 0; bit < bits; bit++)
      if (random() % 100 < 15) mask.w[bit / 64] &= ~(uint64_t(1) << (bit % 64));
    return mask;
  }

  // Broad entry: only the top eight bits are cared for, so it catches many keys
  Key broad;
  for (int bit = bits - 8; bit < bits; bit++) broad.w[bit / 64] |= uint64_t(1) << (bit % 64);
  return broad;
}

Key masked(const Key& value, const Key& mask) {
  Key out;
  for (int i = 0; i < 3; i++) out.w[i] = value.w[i] & mask.w[i];
  return out;
}

}  // namespace

// PROFILES OF THE GENERATED MIXES
TrafficConfig traffic_config(Traffic traffic) {
  TrafficConfig config;
  switch (traffic) {
    case Traffic::Reference: break;
    case Traffic::OneLaneA:
      config.line_rate[0] = true;
      config.search_per_us[1] = 0;
      config.write_per_us[0] = 0;
      config.write_per_us[1] = 0;
      config.fixed_lanes = 1;
      break;
    case Traffic::Split:
      config.search_per_us[0] = 15.5;
      config.search_per_us[1] = 8.5;
      break;
    case Traffic::FourLane:
      config.line_rate[0] = config.line_rate[1] = true;
      config.fixed_lanes = 4;
      break;
    case Traffic::ThreeLane:
      config.line_rate[0] = config.line_rate[1] = true;
      config.fixed_lanes = 3;
      break;
    case Traffic::Writes:
      config.search_per_us[0] = config.search_per_us[1] = 4.0;
      config.write_per_us[0] = config.write_per_us[1] = 1.0;
      config.hot_entries = 8;
      config.hit_fraction = 0.9;
      break;
    case Traffic::Idle:
      config.search_per_us[0] = config.search_per_us[1] = 0;
      config.write_per_us[0] = config.write_per_us[1] = 0;
      break;
  }
  return config;
}

// GENERATOR
TrafficGenerator::TrafficGenerator(const TrafficConfig& config, uint64_t seed) : config_(config) {
  base_write_per_us_[0] = config.write_per_us[0];
  base_write_per_us_[1] = config.write_per_us[1];
  random_[0].seed(seed * 2 + 1);
  random_[1].seed(seed * 2 + 2);
  priority_random_[0].seed(seed * 2 + 1001);
  priority_random_[1].seed(seed * 2 + 1002);
  build_profiles();
  build_preload(seed);
  reset();
  for (int link = 0; link < 2; link++) due_[link] = interval_ps(link);
}

void TrafficGenerator::build_profiles() {
  auto make = [](int nseg, bool pair01, bool pair23, int db0, int db1, int db2, int db3) {
    Profile profile;
    profile.valid = true;
    profile.nseg = nseg;
    profile.pair01 = pair01;
    profile.pair23 = pair23;
    profile.db[0] = db0;
    profile.db[1] = db1;
    profile.db[2] = db2;
    profile.db[3] = db3;
    return encode_profile(profile);
  };

  // Narrow databases 0..15, wide databases 32..37, the same table on both links
  const uint32_t table[kProfiles] = {
      make(1, false, false, 0, 0, 0, 0),      make(2, false, false, 1, 2, 0, 0),
      make(2, true, false, 32, 32, 0, 0),     make(3, false, false, 3, 4, 5, 0),
      make(3, true, false, 33, 33, 6, 0),     make(4, false, false, 7, 8, 9, 10),
      make(4, true, false, 34, 34, 11, 12),   make(4, false, true, 13, 14, 35, 35),
      make(4, true, true, 36, 36, 37, 37),    make(1, false, false, 15, 0, 0, 0),
      0, 0, 0, 0, 0, 0};
  for (int link = 0; link < 2; link++)
    for (int k = 0; k < kProfiles; k++) profiles_[link][k] = table[k];
}

void TrafficGenerator::build_preload(uint64_t seed) {
  std::mt19937_64 random(seed * 7919 + 17);
  std::set<std::pair<int, bool>> used;
  for (int link = 0; link < 2; link++) {
    for (int k = 0; k < kProfiles; k++) {
      Profile profile = decode_profile(profiles_[link][k]);
      if (!profile.valid) continue;
      for (int s = 0; s < profile.nseg; s++) {
        bool paired = (s < 2 && profile.pair01) || (s >= 2 && profile.pair23);
        if (paired && (s & 1)) continue;
        used.insert({profile.db[s], paired});
      }
    }
  }

  for (const auto& item : used) {
    int db = item.first;
    bool wide = item.second;
    std::set<uint32_t> taken;
    while (int(taken.size()) < config_.entries_per_db) {
      uint32_t index = uint32_t(random()) & kIndexMask;
      if (!taken.insert(index).second) continue;
      PreloadEntry entry;
      entry.db = db;
      entry.index = index;
      entry.wide = wide;
      entry.mask = random_mask(wide, random);
      entry.data = masked(random_key(wide, random), entry.mask);
      preload_.push_back(entry);
      latest_.write(db, index, wide, entry.data, entry.mask);
      indices_[db].push_back(index);
    }
  }
}

void TrafficGenerator::set_search_rate(int link, double per_us) {
  link &= 1;
  bool was_active = config_.line_rate[link] || config_.search_per_us[link] + config_.write_per_us[link] > 0;
  restart_[link] = !was_active && per_us != 0;
  config_.line_rate[link] = per_us < 0;
  config_.search_per_us[link] = per_us < 0 ? 0 : per_us;
  config_.write_per_us[link] = per_us == 0 ? 0 : base_write_per_us_[link];
}

// Kept as the base rate, so that a later change of the search rate keeps it
void TrafficGenerator::set_write_rate(int link, double per_us) {
  link &= 1;
  base_write_per_us_[link] = std::max(per_us, 0.0);
  bool active = config_.line_rate[link] || config_.search_per_us[link] > 0;
  config_.write_per_us[link] = active ? base_write_per_us_[link] : 0;
}

void TrafficGenerator::set_error_rates(int dup_per_million, int bad_per_million, int crc_error_per_million) {
  config_.dup_per_million = dup_per_million;
  config_.bad_per_million = bad_per_million;
  config_.crc_error_per_million = crc_error_per_million;
}

void TrafficGenerator::reset() {
  for (int link = 0; link < 2; link++) {
    sent_[link] = 0;
    freed_[link] = 0;
    control_pending_[link] = false;
    free_contexts_[link].clear();
    if (in_pool_[link].size() != size_t(kContexts)) in_pool_[link].assign(kContexts, true);
    for (int context = 0; context < kContexts; context++)
      if (in_pool_[link][context]) free_contexts_[link].push_back(context);
    in_use_[link].assign(kContexts, false);
    has_dup_[link].assign(kContexts, false);
    last_context_[link] = -1;

    // The schedule starts at the first request asked for, so the time spent bringing the link up is not
    // caught up later as a burst at line rate.
    restart_[link] = true;
  }
}

int64_t TrafficGenerator::interval_ps(int link) {
  if (config_.line_rate[link]) return 0;
  double rate = config_.search_per_us[link] + config_.write_per_us[link];
  if (rate <= 0) return kNever;
  double draw = uniform(random_[link]);
  return int64_t(-std::log(1.0 - draw) * 1e6 / rate);
}

int64_t TrafficGenerator::next_due(int link) const {
  link &= 1;
  int64_t control = control_pending_[link] ? 0 : last_control_[link] + config_.control_interval_ps;
  if (config_.control_interval_ps <= 0 && !control_pending_[link]) control = kNever;
  bool active = config_.line_rate[link] || config_.search_per_us[link] + config_.write_per_us[link] > 0;
  return std::min(control, active ? due_[link] : kNever);
}

int TrafficGenerator::take_context(int link) {
  while (!free_contexts_[link].empty()) {
    int context = free_contexts_[link].front();
    free_contexts_[link].pop_front();
    if (!in_use_[link][context]) {
      in_use_[link][context] = true;
      return context;
    }
  }
  return -1;
}

void TrafficGenerator::release_context(int link, int context) {
  link &= 1;
  context &= 0xFFF;
  if (!in_use_[link][context]) return;
  in_use_[link][context] = false;
  has_dup_[link][context] = false;
  if (in_pool_[link][context]) free_contexts_[link].push_back(context);
}

// Contexts outside the pool are left to directed requests, and a pool smaller than the requests in flight
// holds the generator back.
void TrafficGenerator::set_context_pool(int link, int first, int count, int stride) {
  link &= 1;
  in_pool_[link].assign(kContexts, false);
  free_contexts_[link].clear();
  for (int i = 0; i < count; i++) {
    int context = (first + i * std::max(stride, 1)) % kContexts;
    in_pool_[link][context] = true;
  }
  for (int context = 0; context < kContexts; context++)
    if (in_pool_[link][context] && !in_use_[link][context]) free_contexts_[link].push_back(context);
}

void TrafficGenerator::count_pushed(int link, int context, bool takes_credit) {
  link &= 1;
  if (takes_credit) sent_[link]++;
  if (context >= 0 && !in_use_[link][context & 0xFFF]) in_use_[link][context & 0xFFF] = true;
}

bool TrafficGenerator::make(int link, int64_t now_ps, RequestSpec& out) {
  link &= 1;
  out = RequestSpec();
  out.link = link;
  out.due_ps = now_ps;

  // Link control first, it takes no credit
  bool control_due = config_.control_interval_ps > 0 && now_ps >= last_control_[link] + config_.control_interval_ps;
  if (control_pending_[link] || control_due) {
    out.type = REQ_CONTROL;
    out.words = encode_control(int(sent_[link] & 0xFFF));
    last_control_[link] = now_ps;
    control_pending_[link] = false;
    return true;
  }

  bool active = config_.line_rate[link] || config_.search_per_us[link] + config_.write_per_us[link] > 0;
  if (active && restart_[link]) {
    due_[link] = now_ps + interval_ps(link);
    restart_[link] = false;
  }
  if (!active || now_ps < due_[link]) return false;
  if (sent_[link] - freed_[link] >= uint64_t(kCredits)) {
    stalls_[link] += !stalled_[link];
    stalled_[link] = true;
    return false;
  }

  // Context
  std::mt19937_64& random = random_[link];
  int context = -1;
  bool dup = false;
  if (chance(random, config_.dup_per_million) && last_context_[link] >= 0 && in_use_[link][last_context_[link]] &&
      !has_dup_[link][last_context_[link]]) {
    context = last_context_[link];
    dup = true;
    has_dup_[link][context] = true;
  } else {
    context = take_context(link);
  }
  if (context < 0) {
    stalls_[link] += !stalled_[link];
    stalled_[link] = true;
    return false;
  }
  stalled_[link] = false;

  out.context = context;
  build(link, out);
  out.dup = dup;
  out.due_ps = due_[link];
  last_context_[link] = context;
  sent_[link]++;
  due_[link] = config_.line_rate[link] ? now_ps : due_[link] + interval_ps(link);
  return true;
}

void TrafficGenerator::build(int link, RequestSpec& spec) {
  std::mt19937_64& random = random_[link];
  double search_rate = config_.line_rate[link] ? 12.0 : config_.search_per_us[link];
  double write_rate = config_.write_per_us[link];
  bool bad = chance(random, config_.bad_per_million);
  bool write = !bad && write_rate > 0 && uniform(random) * (search_rate + write_rate) < write_rate;

  if (write) {
    build_write(link, spec);
  } else {
    int lanes = config_.fixed_lanes;
    if (lanes == 0) {
      double draw = uniform(random);
      lanes = 4;
      for (int n = 0; n < 4; n++) {
        if (draw < config_.lane_mix[n]) {
          lanes = n + 1;
          break;
        }
        draw -= config_.lane_mix[n];
      }
    }
    bool with_pair = lanes >= 2 && uniform(random) < config_.pair_fraction;
    build_search(link, lanes, with_pair, spec);
    if (config_.priority_share[link] > 0 && uniform(priority_random_[link]) < config_.priority_share[link]) {
      spec.priority = true;
      spec.words[0] |= 1u << 29;
      spec.words.back() = crc32_mpeg2_words(spec.words.data(), spec.words.size() - 1);
    }
  }

  // Requests that fail the request checks on purpose
  if (bad) {
    spec.bad = true;
    int invalid = -1;
    for (int k = kProfiles - 1; k >= 0 && invalid < 0; k--)
      if (!decode_profile(profiles_[link][k]).valid) invalid = k;
    if ((random() & 1) && invalid >= 0) {
      spec.words[0] = (spec.words[0] & ~(0xFu << 11)) | (uint32_t(invalid) << 11);
      spec.profile = invalid;
    } else {
      spec.words[0] |= 3u << 30;
      spec.type = REQ_RESERVED;
      spec.priority = false;
    }
    spec.words.back() = crc32_mpeg2_words(spec.words.data(), spec.words.size() - 1);
  }
  if (chance(random, config_.crc_error_per_million)) {
    spec.corrupt = true;
    spec.words.back() ^= 1u << (random() % 32);
  }
}

void TrafficGenerator::build_search(int link, int lanes, bool with_pair, RequestSpec& spec) {
  std::mt19937_64& random = random_[link];
  std::vector<int> choices;
  for (int pass = 0; pass < 2 && choices.empty(); pass++) {
    for (int k = 0; k < kProfiles; k++) {
      Profile profile = decode_profile(profiles_[link][k]);
      if (!profile.valid || profile.nseg != lanes) continue;
      int pairs = int(profile.pair01) + int(profile.pair23);
      if (pass == 0 && (with_pair ? pairs != 1 : pairs != 0)) continue;
      choices.push_back(k);
    }
  }
  if (choices.empty()) throw std::runtime_error("no valid profile with " + std::to_string(lanes) + " segments");

  int k = choices[random() % choices.size()];
  Profile profile = decode_profile(profiles_[link][k]);
  std::vector<Seg80> segs(size_t(profile.nseg));
  for (int s = 0; s < profile.nseg;) {
    bool paired = (s == 0 && profile.pair01) || (s == 2 && profile.pair23);
    bool aim = uniform(random) < config_.hit_fraction;
    Key key = aim ? matching_key(profile.db[s], paired, random) : random_key(paired, random);
    if (paired) {
      segs[size_t(s)] = seg_of_key(key, 1);
      segs[size_t(s) + 1] = seg_of_key(key, 0);
      s += 2;
    } else {
      segs[size_t(s)] = seg_of_key(key, 0);
      s += 1;
    }
  }

  spec.type = REQ_SEARCH;
  spec.profile = k;
  spec.nseg = profile.nseg;
  spec.pair01 = profile.pair01;
  spec.pair23 = profile.pair23;
  spec.lanes = profile.nseg;
  spec.words = encode_search(spec.context, k, segs);
}

void TrafficGenerator::build_write(int link, RequestSpec& spec) {
  std::mt19937_64& random = random_[link];
  std::vector<std::pair<int, bool>> targets;
  for (int k = 0; k < kProfiles; k++) {
    Profile profile = decode_profile(profiles_[link][k]);
    if (!profile.valid) continue;
    for (int s = 0; s < profile.nseg; s++) {
      bool paired = (s < 2 && profile.pair01) || (s >= 2 && profile.pair23);
      if (!(paired && (s & 1))) targets.push_back({profile.db[s], paired});
    }
  }
  if (targets.empty()) throw std::runtime_error("no valid profile to aim a table write at");

  auto target = targets[random() % targets.size()];
  int db = target.first;
  bool wide = target.second;
  std::vector<uint32_t>& known = indices_[db];
  uint32_t index;
  if (config_.hot_entries > 0 && !known.empty())
    index = known[random() % std::min<size_t>(known.size(), size_t(config_.hot_entries))];
  else if (!known.empty() && (random() & 1))
    index = known[random() % known.size()];
  else
    index = uint32_t(random()) & kIndexMask;

  Key mask = random_mask(wide, random);
  Key data = masked(random_key(wide, random), mask);
  if (latest_.entries(db).count(index) == 0) known.push_back(index);
  latest_.write(db, index, wide, data, mask);

  spec.type = REQ_WRITE;
  spec.is_write = true;
  spec.nseg = wide ? 4 : 2;
  spec.words = encode_write(spec.context, db, index, wide, data, mask);
}

Key TrafficGenerator::matching_key(int db, bool wide, std::mt19937_64& random) {
  const std::vector<uint32_t>& known = indices_[db & 63];
  if (known.empty()) return random_key(wide, random);
  size_t span = known.size();
  if (config_.hot_entries > 0 && (random() % 4) != 0) span = std::min(span, size_t(config_.hot_entries));
  uint32_t index = known[random() % span];
  const Entry& entry = latest_.entries(db).at(index);
  Key key = random_key(wide, random);
  for (int i = 0; i < 3; i++) key.w[i] = (entry.data.w[i] & entry.mask.w[i]) | (key.w[i] & ~entry.mask.w[i]);
  return masked(key, width_mask(wide));
}

RequestSpec TrafficGenerator::next_arrival() {
  for (int link = 0; link < 2; link++) {
    if (peeked_[link]) continue;
    bool active = config_.line_rate[link] || config_.search_per_us[link] + config_.write_per_us[link] > 0;
    if (!active) continue;
    RequestSpec& spec = peek_[link];
    spec = RequestSpec();
    spec.link = link;
    spec.context = next_arrival_context_[link];
    next_arrival_context_[link] = (next_arrival_context_[link] + 1) % kContexts;
    build(link, spec);
    spec.due_ps = due_[link];
    int64_t start = std::max(due_[link], wire_free_[link]);
    spec.arrival_ps = start + int64_t(spec.words.size()) * kWordPs;
    wire_free_[link] = spec.arrival_ps;
    due_[link] = config_.line_rate[link] ? spec.arrival_ps : due_[link] + interval_ps(link);
    peeked_[link] = true;
  }

  int pick = -1;
  for (int link = 0; link < 2; link++)
    if (peeked_[link] && (pick < 0 || peek_[link].arrival_ps < peek_[pick].arrival_ps)) pick = link;
  if (pick < 0) throw std::runtime_error("next_arrival with both links idle");
  peeked_[pick] = false;
  return peek_[pick];
}

}  // namespace kt
