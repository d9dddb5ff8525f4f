#ifndef KT_REFERENCE_H
#define KT_REFERENCE_H

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "kt_formats.h"
#include "tcam_model.h"

namespace kt {

// Table contents with every write kept, so that a search can be judged against any legal order of writes
class VersionedTable {
 public:
  struct Version {
    int link;        // -1 for preloaded contents
    uint32_t wseq;   // write number on its link
    Key data;
    Key mask;
  };
  using Included = std::function<bool(const Version&)>;
  using Outcomes = std::set<std::pair<bool, uint32_t>>;

  int width(int db) const { return width_[db & 63]; }
  void set_width(int db, int bits) { width_[db & 63] = bits; }
  void add(int db, uint32_t index, const Version& version) { entries_[db & 63][index & kIndexMask].push_back(version); }
  // Every result that some order of the included writes can give. Writes of one link apply in order, writes of
  // the two links in any order.
  Outcomes search(int db, bool wide, const Key& key, const Included& included) const;
  void clear();

 private:
  int width_[kDatabases] = {};
  std::map<uint32_t, std::vector<Version>> entries_[kDatabases];
};

enum WriteState { WRITE_PENDING, WRITE_APPLIED, WRITE_REJECTED };

struct WriteRecord {
  int db = 0;
  uint32_t index = 0;
  bool wide = false;
  bool width_error = false;   // the TCAM will refuse it
  WriteState state = WRITE_PENDING;
  uint64_t made = 0;          // event number when sent
  uint64_t acked = 0;         // event number when its ack was checked
  bool may_be_lost = false;   // sent while the receiver was down or in flight when it went down
};

struct Expected {
  uint64_t id = 0;
  int link = 0;
  int seq = 0;
  int type = REQ_SEARCH;
  int context = 0;
  int nseg_field = 1;
  bool bad = false;
  bool dup = false;            // context had a request outstanding when this one was sent
  bool optional = false;       // may never get a result
  bool flushable = false;      // outstanding when its link was lost
  bool priority = false;       // search with the priority bit, judged as one when the class is enabled
  int64_t sent_ps = 0;
  uint64_t made = 0;           // event number when sent

  // SEARCH
  int nseg = 0;
  bool pair01 = false;
  bool pair23 = false;
  int db[4] = {0, 0, 0, 0};
  Seg80 segs[4];
  uint32_t own_writes = 0;     // writes on its link sent before it

  // WRITE
  uint32_t write_seq = 0;
};

class Reference {
 public:
  Reference();

  // SETUP
  void preload(int db, uint32_t index, bool wide, const Key& data, const Key& mask);
  void set_profile(int link, int profile, uint32_t value) { profiles_[link & 1][profile & 15] = value; }
  uint32_t profile(int link, int profile) const { return profiles_[link & 1][profile & 15]; }
  void allow_ecc_errors(bool allow) { allow_ecc_ = allow; }
  // With the class enabled a priority search may overtake its own link's writes, so it must see only the writes
  // acknowledged before it was sent. Disabled, the bit is ignored as in release 1.1.
  void set_priority_class(bool enable) { priority_class_ = enable; }
  bool priority_class() const { return priority_class_; }
  void on_context_free(std::function<void(int, int)> handler) { context_free_ = std::move(handler); }
  void on_freed(std::function<void(int, uint64_t)> handler) { freed_handler_ = std::move(handler); }

  // REQUEST STREAM
  // Returns the packet's sequence number on its link
  int request(int link, const uint32_t* words, size_t count, int64_t now_ps, bool dup_on_purpose = false);
  void mark_lost(int link, int seq);
  void rx_down(int link);
  void rx_up(int link) { rx_down_[link & 1] = false; }
  void tx_down(int link);
  void tx_up(int link) { tx_down_[link & 1] = false; }
  void reset();

  // TCAM FAULTS
  void fault(const FaultRecord& record);

  // RESULTS
  bool check(int link, const uint32_t* words, size_t count, int64_t now_ps);
  const std::string& reason() const { return reason_; }
  int final_check();
  bool report(int link, const std::string& why) { return fail(link, why); }
  bool has_outstanding(int link, int context) const { return queues_[link & 1].count(context & 0xFFF) != 0; }

  // Prediction without timing, for unit tests and directed cases: result of one search lane group
  SearchResult predict(int db, bool wide, const Key& key) const;

  // Result packet of a request still outstanding, if it is admitted and nothing goes wrong. Of the outcomes that
  // racing writes allow, the one with every write so far applied is given. Empty when seq is not outstanding.
  std::vector<uint32_t> expected_words(int link, int seq) const;

  struct Counts {
    uint64_t requests = 0, searches = 0, writes = 0, controls = 0, lost = 0;
    uint64_t results = 0, passed = 0, failed = 0, busy = 0, duplicate = 0, bad = 0, flush = 0;
    uint64_t timeout_lanes = 0, error_lanes = 0, write_acks = 0, credit_words = 0, lanes = 0;
    uint64_t freed = 0;
    uint64_t priority_searches = 0, priority_busy = 0;   // searches with the bit set, whatever the class
    int64_t max_turn_ps = 0;
  };
  const Counts& counts(int link) const { return counts_[link & 1]; }
  size_t outstanding(int link) const;
  uint64_t sent(int link) const { return sent_[link & 1]; }

 private:
  using FaultKey = std::tuple<bool, int, uint16_t, uint64_t, uint32_t>;
  using Queue = std::deque<std::shared_ptr<Expected>>;

  bool fail(int link, const std::string& why);
  bool pass(int link);
  std::string judge(const Result& result, const Expected& entry, bool commit, int link);
  std::string judge_lane(const LaneField& lane, const Expected& entry, int segment, bool commit,
                         const VersionedTable::Outcomes& allowed, bool error_expected, int weight = 1);
  VersionedTable::Outcomes allowed_results(const Expected& entry, int segment, bool& error_expected) const;
  std::vector<std::tuple<bool, int, uint16_t, uint64_t, uint32_t>> fault_keys(const Expected& entry, int segment) const;
  void reject_write(const Expected& entry);
  void retire(int link, Queue& queue, size_t position);
  bool check_credit(int link, int freed);
  bool take_fault(std::map<FaultKey, int>& pool, const FaultKey& key, bool commit);
  bool bad_search(int link, const Request& request) const;

  uint32_t profiles_[2][kProfiles] = {};
  VersionedTable table_;
  std::vector<WriteRecord> writes_[2];
  std::map<int, Queue> queues_[2];
  std::map<FaultKey, int> timeout_faults_;
  std::map<FaultKey, int> error_faults_;

  uint64_t event_ = 0;
  uint64_t next_id_ = 0;
  int next_seq_[2] = {0, 0};
  std::map<int, std::weak_ptr<Expected>> by_seq_[2];
  uint64_t sent_[2] = {0, 0};
  uint64_t freed_[2] = {0, 0};
  bool rx_down_[2] = {false, false};
  bool tx_down_[2] = {false, false};
  bool allow_ecc_ = false;
  bool priority_class_ = false;
  std::string reason_;
  Counts counts_[2];
  std::function<void(int, int)> context_free_;
  std::function<void(int, uint64_t)> freed_handler_;
};

}  // namespace kt

#endif
