#ifndef KT_TRAFFIC_H
#define KT_TRAFFIC_H

#include <cstdint>
#include <deque>
#include <random>
#include <vector>

#include "kt_formats.h"
#include "tcam_model.h"

namespace kt {

enum class Traffic { Reference, OneLaneA, Split, FourLane, ThreeLane, Writes, Idle };

constexpr int64_t kWordPs = 8000;                  // one 32-bit link word at 125 MHz
constexpr double kCommandSlotsPerUs = 1000.0 / 60;  // 16.67 M commands/s

struct TrafficConfig {
  double search_per_us[2] = {12.0, 12.0};   // mean search rate per link
  bool line_rate[2] = {false, false};       // back to back, no gaps
  double write_per_us[2] = {0.02 * kCommandSlotsPerUs / 2, 0.02 * kCommandSlotsPerUs / 2};
  double lane_mix[4] = {0.28, 0.40, 0.16, 0.16};
  double pair_fraction = 1.0 / 3;           // of multi-lane requests, one aligned 160-bit pair
  int fixed_lanes = 0;                      // 1..4 forces the lane count, 0 uses the mix
  double hit_fraction = 0.75;
  int entries_per_db = 256;
  int hot_entries = 0;                      // writes and most searches go to the first n entries of a database
  int dup_per_million = 0;                  // search on a context still outstanding
  int bad_per_million = 0;                  // invalid profile or reserved type
  int crc_error_per_million = 0;            // bad CRC word, lost on the link
  double priority_share[2] = {0, 0};        // fraction of searches sent with the priority bit
  int64_t control_interval_ps = 5000000;    // link control packet period
};

TrafficConfig traffic_config(Traffic traffic);

// One generated packet and what it asks for
struct RequestSpec {
  int link = 0;
  int64_t due_ps = 0;       // when the processor wants to send it
  int64_t arrival_ps = 0;   // next_arrival only: when its last word is received
  int type = REQ_SEARCH;
  bool is_write = false;
  int nseg = 1;             // search segments, or write segments (2 or 4)
  bool pair01 = false;
  bool pair23 = false;
  int lanes = 0;            // search lanes 1..4, 0 for a write or control packet
  int context = 0;
  int profile = 0;
  bool corrupt = false;     // CRC word broken on purpose
  bool bad = false;         // expected BAD_REQUEST
  bool dup = false;         // context still outstanding on purpose
  bool priority = false;    // search with header bit 29 set
  std::vector<uint32_t> words;
};

struct PreloadEntry {
  int db;
  uint32_t index;
  bool wide;
  Key data;
  Key mask;
};

class TrafficGenerator {
 public:
  TrafficGenerator(const TrafficConfig& config, uint64_t seed);

  const TrafficConfig& config() const { return config_; }
  void set_search_rate(int link, double per_us);
  void set_write_rate(int link, double per_us);
  void set_error_rates(int dup_per_million, int bad_per_million, int crc_error_per_million);
  void set_priority_share(int link, double share) { config_.priority_share[link & 1] = share; }
  uint32_t profile_value(int link, int profile) const { return profiles_[link & 1][profile & 15]; }
  void set_profile_value(int link, int profile, uint32_t value) { profiles_[link & 1][profile & 15] = value; }
  const std::vector<PreloadEntry>& preload() const { return preload_; }

  // PROCESSOR SIDE, with credits and contexts
  int64_t next_due(int link) const;
  bool make(int link, int64_t now_ps, RequestSpec& out);
  void count_pushed(int link, int context, bool takes_credit);
  void release_context(int link, int context);
  void set_context_pool(int link, int first, int count, int stride);
  void set_freed(int link, uint64_t freed) { freed_[link & 1] = freed; }
  void request_control(int link) { control_pending_[link & 1] = true; }
  void reset();
  uint64_t sent(int link) const { return sent_[link & 1]; }
  uint64_t stalls(int link) const { return stalls_[link & 1]; }
  bool context_free(int link, int context) const { return !in_use_[link & 1][context & 0xFFF]; }

  // ARRIVALS FOR THE PACKER MODEL, without credits, both links merged in arrival order
  RequestSpec next_arrival();

 private:
  void build_profiles();
  void build_preload(uint64_t seed);
  void build(int link, RequestSpec& spec);
  void build_search(int link, int lanes, bool with_pair, RequestSpec& spec);
  void build_write(int link, RequestSpec& spec);
  Seg80 random_seg(std::mt19937_64& random);
  Key matching_key(int db, bool wide, std::mt19937_64& random);
  int take_context(int link);
  int64_t interval_ps(int link);

  TrafficConfig config_;
  double base_write_per_us_[2];
  std::mt19937_64 random_[2];
  std::mt19937_64 priority_random_[2];     // own stream, so a priority share leaves every other draw alone
  uint32_t profiles_[2][kProfiles] = {};
  std::vector<PreloadEntry> preload_;
  TcamTable latest_;                       // newest contents, used to aim keys at entries
  std::vector<uint32_t> indices_[kDatabases];

  int64_t due_[2] = {0, 0};
  int64_t last_control_[2] = {0, 0};
  bool control_pending_[2] = {false, false};
  bool restart_[2] = {false, false};
  uint64_t sent_[2] = {0, 0};
  uint64_t freed_[2] = {0, 0};
  uint64_t stalls_[2] = {0, 0};   // requests held back for want of a credit or a free context
  bool stalled_[2] = {false, false};
  std::deque<int> free_contexts_[2];
  std::vector<bool> in_use_[2];
  std::vector<bool> has_dup_[2];
  std::vector<bool> in_pool_[2];          // contexts the generator may take, all of them by default
  int last_context_[2] = {-1, -1};

  // next_arrival state
  bool peeked_[2] = {false, false};
  RequestSpec peek_[2];
  int64_t wire_free_[2] = {0, 0};
  int next_arrival_context_[2] = {0, 0};
};

}  // namespace kt

#endif
