#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

#include "traffic.h"

namespace {

// TIME BASE
// One unit is 1/3 ns, so the core (75 MHz), TCAM (100 MHz) and link word (125 MHz) periods are whole numbers.
constexpr int64_t kCoreUnits = 40;
constexpr int64_t kTcamUnits = 30;
constexpr int64_t kPsPerUnit = 1000 / 3;

int64_t ps_to_units(int64_t ps) { return (ps * 3 + 999) / 1000; }
double units_to_ns(int64_t units) { return units / 3.0; }

struct Options {
  std::string traffic = "reference";
  uint64_t seed = 1;
  double run_us = 20000;
  int hold_limit = 20;            // core cycles
  int admit_limit = 13;           // command slots
  int depth = 16;                 // request buffer entries
  int admit_cycles = 8;           // last word received to admission request, plus one cycle per segment
  int build_tcam_cycles = 10;     // descriptor written to beat 0 on the pins, port idle
  int write_port_loss = 2;        // TCAM cycles a table write leaves later than a search, having waited for its
                                  // words to be read and checked
  int backend_ns = 200;           // beat 0 to result sent, TCAM latency excluded
  int credits = 6;                // commands between the packer and the pins
  int write_charge = 0;           // charge of a table write, 0 for the default of the charge unit
  int admit_wait = 24;            // core cycles a refused request may wait per busy period of its link
  bool admit_swap = false;        // a search admitted behind a waiting search overtakes it
  bool quarter = true;            // charge in quarter slots (a lane per key, one more per pair), else thirds
  double rate_scale = 1.0;
  bool csv = false;

  // priority class, header bit 29 ignored without it
  bool priority = false;
  double priority_share = 0;      // fraction of searches sent with the bit
  int normal_cap = 14;            // entries that normal requests may fill
  bool normal_cap_all = true;     // every entry counts against the normal cap, else normal entries alone
  int reserve = 2;                // priority searches pending, admission to beat 0 at the pins
  int tokens = 2;                 // priority admissions per rate window
  int token_cycles = 75;
  std::string plant;              // planted fault: "reserve" normal requests spend the reserve, "rate" no rate
                                  // tokens, "yield" a priority admission ends a waiting head with BUSY
};

// REQUEST BUFFER ENTRY
struct Entry {
  int link = 0;
  int slot = 0;
  int nseg = 1;
  bool pair01 = false;
  bool pair23 = false;
  bool write = false;
  bool priority = false;
  int next_seg = 0;
  bool started = false;
  bool void_entry = false;
  int stamp = 0;
  int64_t id = -1;
};

// Bookkeeping that the hardware does not keep
struct Track {
  int64_t arrival = 0;
  int64_t admitted = 0;
  int lanes = 0;
  bool write = false;
  bool priority = false;
  int64_t first_beat0 = -1;
  int64_t last_beat0 = -1;
  int64_t max_key_wait = 0;
  int keys_left = 0;
};

struct Window {
  bool valid = false;
  bool skip = false;       // priority entry, selected ahead of the window
  bool complete = false;   // priority entry whose keys all issued earlier
  int index = -1;          // buffer position
  Entry entry;
};

struct StepResult {
  int lanes;
  bool stop;
  int next_seg;
  bool took;
};

int key_width(const Entry& entry, int seg) {
  if (seg == 0 && entry.pair01) return 2;
  if (seg == 2 && entry.pair23) return 2;
  return 1;
}

// One window entry of the in-order greedy selection, as in packer_step of the RTL
StepResult step(int lanes, bool stop, const Window& w) {
  StepResult result{lanes, stop, w.entry.next_seg, false};
  if (stop || !w.valid || w.entry.void_entry || w.skip) return result;
  if (w.entry.write) {
    if (lanes == 0) {
      result.lanes = 4;
      result.next_seg = w.entry.nseg;
      result.took = true;
    } else {
      result.stop = true;
    }
    return result;
  }
  int seg = w.entry.next_seg;
  while (seg < w.entry.nseg) {
    int width = key_width(w.entry, seg);
    if (result.lanes + width > 4) {
      result.stop = true;
      break;
    }
    result.lanes += width;
    seg += width;
    result.took = true;
  }
  result.next_seg = seg;
  return result;
}

struct LaneOut {
  bool valid = false;
  int entry = 0;
  int seg = 0;
  bool last = false;
};

struct Command {
  bool write = false;
  int lanes = 0;
  int pairs = 0;
  LaneOut lane[4];
  std::vector<int64_t> ids;
  int64_t write_time = 0;
};

// Pairs take lanes 0-1 then 2-3, singles fill the rest in selection order
void assign_lanes(const Window* window, const int* before, const int* after, const bool* complete, Command& command,
                  int count = 4) {
  int pairs = 0;
  for (int j = 0; j < count; j++)
    for (int seg = before[j]; seg < after[j];) {
      int width = key_width(window[j].entry, seg);
      if (width == 2) pairs++;
      seg += width;
    }
  command.pairs = pairs;
  int pair_lane = 0;
  int single_lane = 2 * pairs;
  for (int j = 0; j < count; j++)
    for (int seg = before[j]; seg < after[j];) {
      int width = key_width(window[j].entry, seg);
      if (width == 2) {
        command.lane[pair_lane] = {true, j, seg, false};
        command.lane[pair_lane + 1] = {true, j, seg + 1, false};
        pair_lane += 2;
      } else {
        command.lane[single_lane] = {true, j, seg, false};
        single_lane++;
      }
      seg += width;
    }
  for (int j = 0; j < count; j++) {
    if (!complete[j]) continue;
    for (int lane = 3; lane >= 0; lane--)
      if (command.lane[lane].valid && command.lane[lane].entry == j) {
        command.lane[lane].last = true;
        break;
      }
  }
}

struct Stats {
  int64_t requests = 0, writes = 0, busy = 0, commands = 0, search_commands = 0, search_lanes = 0;
  int64_t lanes_hist[5] = {0, 0, 0, 0, 0};
  int64_t key_waits = 0;
  double key_wait_sum = 0;
  int64_t key_wait_max = 0;
  double req_wait_sum = 0;
  int64_t req_wait_max = 0;
  int64_t in_device_max = 0;
  double in_device_sum = 0;
  int64_t done = 0;
  int max_entries = 0, max_charge = 0, overflow = 0;
  int64_t expired_issues = 0;
  int64_t waited = 0, waited_admitted = 0, yielded = 0, swapped = 0, wait_sum = 0, wait_max = 0;

  // per class, priority searches only with the class enabled
  int64_t priority_requests = 0, priority_busy = 0, busy_reserve = 0, busy_tokens = 0, busy_entries = 0;
  int64_t priority_waits = 0, priority_wait_max = 0, normal_waits = 0, normal_wait_max = 0;
  double priority_wait_sum = 0, normal_wait_sum = 0;
  int64_t passed_head = 0, priority_yields = 0;
  int max_window_admissions = 0, max_priority_pending = 0, max_normal_entries = 0;
};

class Model {
 public:
  explicit Model(const Options& options)
      : opt_(options), buffer_(options.depth), token_free_(size_t(std::max(options.tokens, 0)), 0) {}

  void run(kt::TrafficGenerator& generator);
  void report(FILE* out) const;
  const Stats& stats() const { return stats_; }

 private:
  void admission_side(int64_t cycle);
  // Two and a half slots in quarters (a write leaves late and may follow a short command), two in thirds
  int write_charge() const { return opt_.write_charge > 0 ? opt_.write_charge : opt_.quarter ? 10 : 6; }
  void packer_cycle(int64_t cycle);
  void tcam_side(int64_t now);
  bool priority(int64_t id) const { return opt_.priority && track_[id].priority; }
  int charge_of(const Entry& entry) const {
    int scale = opt_.quarter ? 4 : 3;
    if (entry.write) return write_charge();
    if (opt_.priority && entry.priority) return scale;
    return entry.nseg + (opt_.quarter ? int(entry.pair01) + int(entry.pair23) : 0);
  }
  void grant_priority(int64_t cycle, int link, int64_t id);
  int round_freed() const;

  Options opt_;
  Stats stats_;

  // allocator side
  std::deque<int64_t> waiting_[2];           // request ids waiting for admission, in arrival order
  int outstanding_[2] = {0, 0};            // admission requests without an answer, at most two per link
  std::deque<int64_t> latched_[2];          // requests latched in the packer, oldest first
  int64_t pulse_id_[2] = {-1, -1};
  std::deque<std::pair<int64_t, int>> ack_due_;
  std::deque<std::pair<int64_t, int64_t>> pack_due_;   // (cycle, id)
  std::vector<Track> track_;
  std::vector<Entry> spec_;
  int next_slot_[2] = {0, 0};

  // admission wait, as in alloc_copy
  int wait_left_[2] = {0, 0};              // budget of the busy period, core cycles
  int64_t wait_head_[2] = {-1, -1};        // refused request waiting at the head of its link
  int64_t retry_at_[2] = {-1, -1};         // cycle of its next admission request
  int64_t wait_from_[2] = {0, 0};          // cycle of its first refusal
  std::vector<bool> stale_;                // refused behind a waiting head, asks again as the head

  // packer state
  std::vector<Entry> buffer_;
  int head_ = 0, count_ = 0;
  int charge_ = 0;                // pending charge, two slots per write
  int pending_ = 0;               // admitted requests not yet retired from the buffer
  int issued_ = 0;                // commands issued, modulo 8
  int sent_seen_ = 0;             // synchronized count of commands whose beat 0 left the pins
  int threshold_u_ = 0;           // uncredited commands as seen by the registered thresholds
  int now_ = 0;                   // 8-bit time stamp counter
  int phase_ = 0;                 // 0 idle, 1 first half, 2 second half, 3 apply
  int round_robin_ = 0;
  int retired_head_ = 0;          // entries between the retire pointer and the window
  bool retired_last_ = false;

  // priority class
  int priority_pending_ = 0;      // admitted, last command not yet seen at the pins
  int normal_entries_ = 0;
  std::vector<int64_t> token_free_;                // cycle from which each rate token is free again
  std::deque<int64_t> recent_priority_;            // admission cycles within the last rate window
  std::deque<int> priority_per_command_;           // priority searches finished by each uncredited command
  std::deque<bool> leaving_;                       // class of retired entries still in the buffer count
  Window prio_[2];
  int prio_seg_[2] = {0, 0};
  bool prio_took_[2] = {false, false};

  Window window_[4];
  int window_count_ = 0;
  bool expired_ = false, credit_ok_ = false;
  int mid_lanes_ = 0;
  bool mid_stop_ = false;
  int mid_seg_[2] = {0, 0};
  bool mid_took_[2] = {false, false};

  struct Decision {
    bool effective = false, issue = false;
    int after[4] = {0, 0, 0, 0};
    bool took[4] = {false, false, false, false};
    int prio_after[2] = {0, 0};
    bool prio_took[2] = {false, false};
    int retire = 0;
    int lanes = 0;
  } decision_;

  // TCAM side
  std::deque<Command> fifo_;
  int64_t port_free_ = 0;
  int sent_ = 0;
  std::deque<std::pair<int64_t, int>> sent_visible_;   // (time units, count)
};

void Model::admission_side(int64_t cycle) {
  int64_t now = cycle * kCoreUnits;

  // WAIT BUDGET: refilled while nothing of the link is on its way to admission, spent while a head waits
  for (int link = 0; link < 2; link++) {
    if (waiting_[link].empty() && outstanding_[link] == 0 && latched_[link].empty() && wait_head_[link] < 0)
      wait_left_[link] = opt_.admit_wait;
    else if (wait_head_[link] >= 0 && wait_left_[link] > 0)
      wait_left_[link]--;
  }

  // ALLOCATOR: one admission pulse per request once its keys are written, at most two outstanding per link.
  // A waiting head asks again once no answer is due, and nothing behind it asks meanwhile.
  bool pulse[2] = {false, false};
  for (int link = 0; link < 2; link++) {
    if (wait_head_[link] >= 0) {
      if (retry_at_[link] >= 0 && retry_at_[link] <= cycle && outstanding_[link] == 0) {
        retry_at_[link] = -1;
        outstanding_[link]++;
        pulse[link] = true;
        pulse_id_[link] = wait_head_[link];
        track_[wait_head_[link]].admitted = now;
        continue;
      }

      // a priority search directly behind the waiting head asks past it
      if (outstanding_[link] >= 2 || waiting_[link].empty()) continue;
      int64_t next = waiting_[link].front();
      if (!priority(next) || track_[next].arrival + (opt_.admit_cycles + spec_[next].nseg) * kCoreUnits > now)
        continue;
      waiting_[link].pop_front();
      outstanding_[link]++;
      pulse[link] = true;
      pulse_id_[link] = next;
      track_[next].admitted = now;
      continue;
    }
    if (outstanding_[link] >= 2 || waiting_[link].empty()) continue;
    int64_t id = waiting_[link].front();
    if (track_[id].arrival + (opt_.admit_cycles + spec_[id].nseg) * kCoreUnits <= now) {
      waiting_[link].pop_front();
      if (stale_[id] && !priority(id)) {
        // refused while behind a waiting head: it is the head now and waits or gets BUSY
        if (wait_left_[link] == 0) {
          stats_.busy++;
          track_[id].keys_left = 0;
          continue;
        }
        stats_.waited++;
        wait_head_[link] = id;
        wait_from_[link] = cycle;
      }
      outstanding_[link]++;
      pulse[link] = true;
      pulse_id_[link] = id;
      track_[id].admitted = now;
    }
  }

  // GRANT: one latched request per cycle. In an effective apply cycle the request is checked against the
  // charge and uncredited count that the apply leaves.
  int scale = opt_.quarter ? 4 : 3;
  int slack = 0;
  if (phase_ == 3 && decision_.effective) slack = round_freed() - (decision_.issue ? scale : 0);
  int pick = !latched_[round_robin_].empty() ? round_robin_ : (round_robin_ ^ 1);
  if (!latched_[pick].empty() && priority(latched_[pick].front())) {
    int64_t id = latched_[pick].front();
    latched_[pick].pop_front();
    round_robin_ = pick ^ 1;
    ack_due_.push_back({cycle + 2, pick});
    grant_priority(cycle, pick, id);
  } else if (!latched_[pick].empty()) {
    int64_t id = latched_[pick].front();
    int need = charge_of(spec_[id]);

    // With the class the normal limit and cap leave the priority reserve free
    bool spend_reserve = !opt_.priority || opt_.plant == "reserve";
    int limit = std::min(opt_.admit_limit, 63) - (spend_reserve ? 0 : 2);
    int entries = opt_.normal_cap_all ? pending_ : normal_entries_;
    int cap = spend_reserve ? opt_.depth : opt_.normal_cap;
    bool grant = charge_ + need <= scale * limit - scale * threshold_u_ + slack && entries < cap && pending_ < opt_.depth;
    latched_[pick].pop_front();
    round_robin_ = pick ^ 1;
    // acknowledgement seen one cycle later, pack request one cycle after that from the allocator's register
    ack_due_.push_back({cycle + 2, pick});
    int64_t head = wait_head_[pick];
    if (grant) {
      charge_ += need;
      pending_++;
      normal_entries_++;
      stats_.max_normal_entries = std::max(stats_.max_normal_entries, normal_entries_);
      pack_due_.push_back({cycle + 3, id});
      if (head == id) {
        stats_.waited_admitted++;
        stats_.wait_sum += cycle - wait_from_[pick];
        stats_.wait_max = std::max(stats_.wait_max, cycle - wait_from_[pick]);
        wait_head_[pick] = -1;
      } else if (head >= 0 && opt_.admit_swap && !track_[head].write && !track_[id].write) {
        // a search admitted behind a waiting search goes ahead of it
        stats_.swapped++;
      } else if (head >= 0) {
        // the request behind a waiting head was admitted, so the head ends its wait with BUSY
        stats_.busy++;
        stats_.yielded++;
        track_[head].keys_left = 0;
        wait_head_[pick] = -1;
        retry_at_[pick] = -1;
      }
    } else if (head == id) {
      if (wait_left_[pick] > 0) {
        retry_at_[pick] = cycle + 3;
      } else {
        stats_.busy++;
        track_[id].keys_left = 0;
        wait_head_[pick] = -1;
      }
    } else if (head >= 0) {
      stale_[id] = true;
      waiting_[pick].push_front(id);
    } else if (wait_left_[pick] > 0) {
      stats_.waited++;
      wait_head_[pick] = id;
      wait_from_[pick] = cycle;
      retry_at_[pick] = cycle + 3;
    } else {
      stats_.busy++;
      track_[id].keys_left = 0;
    }
  }
  while (!ack_due_.empty() && ack_due_.front().first <= cycle) {
    outstanding_[ack_due_.front().second]--;
    ack_due_.pop_front();
  }
  for (int link = 0; link < 2; link++)
    if (pulse[link]) {
      latched_[link].push_back(pulse_id_[link]);
    }
  stats_.max_charge = std::max(stats_.max_charge, charge_);
}

// A priority search takes its own reserve and a rate token, and is never made to wait
void Model::grant_priority(int64_t cycle, int link, int64_t id) {
  while (!recent_priority_.empty() && recent_priority_.front() <= cycle - opt_.token_cycles) recent_priority_.pop_front();
  int token = -1;
  for (size_t k = 0; k < token_free_.size(); k++)
    if (token_free_[k] <= cycle && (token < 0 || token_free_[k] < token_free_[size_t(token)])) token = int(k);
  bool rate_ok = token >= 0 || opt_.plant == "rate";
  bool reserve_ok = priority_pending_ < opt_.reserve;
  bool entries_ok = pending_ < opt_.depth;

  if (reserve_ok && rate_ok && entries_ok) {
    if (token >= 0) token_free_[size_t(token)] = cycle + opt_.token_cycles;
    recent_priority_.push_back(cycle);
    stats_.max_window_admissions = std::max(stats_.max_window_admissions, int(recent_priority_.size()));
    charge_ += charge_of(spec_[id]);
    pending_++;
    priority_pending_++;
    stats_.max_priority_pending = std::max(stats_.max_priority_pending, priority_pending_);
    pack_due_.push_back({cycle + 3, id});
    int64_t head = wait_head_[link];
    if (head >= 0 && opt_.plant == "yield") {
      stats_.busy++;
      stats_.yielded++;
      stats_.priority_yields++;
      track_[head].keys_left = 0;
      wait_head_[link] = -1;
      retry_at_[link] = -1;
    } else if (head >= 0) {
      stats_.passed_head++;
    }
    return;
  }

  // BUSY at once, by the first resource found spent
  stats_.busy++;
  stats_.priority_busy++;
  if (!reserve_ok)
    stats_.busy_reserve++;
  else if (!rate_ok)
    stats_.busy_tokens++;
  else
    stats_.busy_entries++;
  track_[id].keys_left = 0;
}

// Charge that the apply of the current decision frees, as the apply cycle below computes it
int Model::round_freed() const {
  Window selected[6] = {prio_[0], prio_[1], window_[0], window_[1], window_[2], window_[3]};
  int freed = 0;
  for (int j = 0; j < decision_.retire; j++) {
    const Entry& e = window_[j].entry;
    if (e.void_entry)
      freed += e.write ? write_charge() : e.nseg + (opt_.quarter ? int(e.pair01) + int(e.pair23) : 0);
  }
  if (!decision_.issue) return freed;
  bool took[6];
  bool write = false;
  for (int j = 0; j < 6; j++) {
    took[j] = j < 2 ? decision_.prio_took[j] : decision_.took[j - 2];
    if (j >= 2 && took[j] && selected[j].entry.write) write = true;
  }
  if (write) return freed + write_charge();
  for (int j = 0; j < 6; j++) {
    if (!took[j]) continue;
    int before = selected[j].entry.next_seg;
    int after = j < 2 ? decision_.prio_after[j] : decision_.after[j - 2];
    if (j < 2) {
      if (after == selected[j].entry.nseg) freed += charge_of(selected[j].entry);
      continue;
    }
    for (int seg = before; seg < after;) {
      int width = key_width(selected[j].entry, seg);
      freed += width + (opt_.quarter && width == 2 ? 1 : 0);
      seg += width;
    }
  }
  return freed;
}

void Model::packer_cycle(int64_t cycle) {
  // REGISTERED THRESHOLDS see last cycle's uncredited count
  int uncredited = (issued_ - sent_seen_) & 7;

  // a priority search stays pending until beat 0 of its last command is seen at the pins
  while (int(priority_per_command_.size()) > uncredited) {
    priority_pending_ -= priority_per_command_.front();
    priority_per_command_.pop_front();
  }

  // ARRIVALS of this cycle enter the buffer at the end of the cycle, both links in one cycle
  std::vector<Entry> arrivals;
  while (!pack_due_.empty() && pack_due_.front().first <= cycle) {
    arrivals.push_back(spec_[pack_due_.front().second]);
    arrivals.back().stamp = now_;
    pack_due_.pop_front();
  }

  // DECISION ROUND
  int next_phase = phase_;
  bool read_window = false;
  switch (phase_) {
    case 0: {
      // the window was read in the apply cycle
      next_phase = 1;
      break;
    }
    case 1: {
      // ages in units of 4 cycles, hold rounded up to whole units
      int hold_ticks = (std::min(opt_.hold_limit, 124) + 3) / 4;
      expired_ = window_[0].valid && (((now_ >> 2) - (window_[0].entry.stamp >> 2)) & 255) >= hold_ticks;
      credit_ok_ = uncredited < opt_.credits;
      StepResult pa = step(0, false, prio_[0]);
      StepResult pb = step(pa.lanes, pa.stop, prio_[1]);
      prio_seg_[0] = pa.next_seg;
      prio_seg_[1] = pb.next_seg;
      prio_took_[0] = pa.took;
      prio_took_[1] = pb.took;
      StepResult a = step(pb.lanes, pb.stop, window_[0]);
      StepResult b = step(a.lanes, a.stop, window_[1]);
      mid_lanes_ = b.lanes;
      mid_stop_ = b.stop;
      mid_seg_[0] = a.next_seg;
      mid_seg_[1] = b.next_seg;
      mid_took_[0] = a.took;
      mid_took_[1] = b.took;
      next_phase = 2;
      break;
    }
    case 2: {
      StepResult c = step(mid_lanes_, mid_stop_, window_[2]);
      StepResult d = step(c.lanes, c.stop, window_[3]);
      Decision next;
      int after[4] = {mid_seg_[0], mid_seg_[1], c.next_seg, d.next_seg};
      bool took[4] = {mid_took_[0], mid_took_[1], c.took, d.took};
      bool urgent = prio_took_[0] || prio_took_[1];
      bool any = took[0] || took[1] || took[2] || took[3] || urgent;
      bool closed = d.stop || d.lanes == 4 || window_count_ > 4;
      next.issue = any && (closed || expired_ || urgent) && credit_ok_;
      bool head_void = window_[0].valid && (window_[0].entry.void_entry || window_[0].complete);
      next.effective = next.issue || head_void;
      next.lanes = d.lanes;
      for (int j = 0; j < 4; j++) {
        next.after[j] = next.issue ? after[j] : window_[j].entry.next_seg;
        next.took[j] = next.issue && took[j];
      }
      for (int k = 0; k < 2; k++) {
        next.prio_after[k] = next.issue ? prio_seg_[k] : prio_[k].entry.next_seg;
        next.prio_took[k] = next.issue && prio_took_[k];
      }
      auto finished_priority = [&](int index) {
        for (int k = 0; k < 2; k++)
          if (prio_[k].valid && prio_[k].index == index && next.prio_took[k] && next.prio_after[k] == prio_[k].entry.nseg)
            return true;
        return false;
      };
      int retire = 0;
      for (int j = 0; j < 4; j++) {
        const Window& w = window_[j];
        bool done = w.valid && (w.entry.void_entry || w.complete ||
                                (next.issue && !w.skip && after[j] == w.entry.nseg) ||
                                (w.skip && finished_priority(w.index)));
        if (!done) break;
        retire++;
      }
      next.retire = next.effective ? retire : 0;
      decision_ = next;
      next_phase = 3;
      break;
    }
    case 3: {
      next_phase = 0;
      read_window = true;
      if (!decision_.effective) break;
      // selection order: priority entries, then the window
      Window selected[6] = {prio_[0], prio_[1], window_[0], window_[1], window_[2], window_[3]};
      int before[6], after[6];
      bool took[6], complete[6];
      for (int j = 0; j < 6; j++) {
        took[j] = j < 2 ? decision_.prio_took[j] : decision_.took[j - 2];
        before[j] = selected[j].entry.next_seg;
        after[j] = !took[j] ? before[j] : j < 2 ? decision_.prio_after[j] : decision_.after[j - 2];
        complete[j] = took[j] && after[j] == selected[j].entry.nseg;
        if (took[j]) {
          Entry& e = buffer_[selected[j].index];
          e.next_seg = after[j];
          e.started = true;
        }
      }
      int freed = 0;
      for (int j = 0; j < decision_.retire; j++) {
        const Entry& e = window_[j].entry;
        if (e.void_entry)
          freed += e.write ? write_charge() : e.nseg + (opt_.quarter ? int(e.pair01) + int(e.pair23) : 0);
      }
      if (decision_.issue) {
        Command command;
        int write_entry = -1;
        int finished = 0;
        for (int j = 2; j < 6; j++)
          if (took[j] && selected[j].entry.write) write_entry = j;
        if (write_entry >= 0) {
          command.write = true;
          command.lane[0] = {true, write_entry, 0, true};
          freed += write_charge();
        } else {
          assign_lanes(selected, before, after, complete, command, 6);

          // normal keys free their lanes and pairs, a priority search its whole slot once all its keys are out
          for (int j = 0; j < 6; j++) {
            if (j < 2) {
              if (complete[j]) {
                freed += charge_of(selected[j].entry);
                finished++;
              }
              continue;
            }
            for (int seg = before[j]; seg < after[j];) {
              int width = key_width(selected[j].entry, seg);
              freed += width + (opt_.quarter && width == 2 ? 1 : 0);
              seg += width;
            }
          }
        }
        priority_per_command_.push_back(finished);
        for (int lane = 0; lane < 4; lane++)
          if (command.lane[lane].valid) {
            command.lanes++;
            command.ids.push_back(selected[command.lane[lane].entry].entry.id);
          }
        // descriptor register, then the FIFO write one cycle later
        command.write_time = (cycle + 2) * kCoreUnits;
        fifo_.push_back(command);
        issued_ = (issued_ + 1) & 7;
        stats_.commands++;
        if (!command.write) {
          stats_.search_commands++;
          stats_.search_lanes += command.lanes;
          stats_.lanes_hist[command.lanes]++;
        }
        bool closed_by_fill = decision_.lanes == 4;
        if (!closed_by_fill && expired_) stats_.expired_issues++;
      }
      charge_ -= freed;
      for (int j = 0; j < decision_.retire; j++) leaving_.push_back(opt_.priority && window_[j].entry.priority);
      head_ = (head_ + decision_.retire) % opt_.depth;
      retired_head_ += decision_.retire;
      count_ -= decision_.retire;
      break;
    }
  }

  // finished entries leave the buffer behind the window, at most every other cycle
  if (retired_head_ > 0 && !retired_last_) {
    retired_head_--;
    pending_--;
    if (!leaving_.front()) normal_entries_--;
    leaving_.pop_front();
    retired_last_ = true;
  } else {
    retired_last_ = false;
  }
  // WINDOW READ in the apply cycle, after the decision is applied and before this cycle's arrivals
  if (read_window) {
    window_count_ = std::min(count_, 5);
    for (int j = 0; j < 4; j++) {
      Window& w = window_[j];
      w.valid = j < count_;
      w.index = (head_ + j) % opt_.depth;
      if (w.valid) w.entry = buffer_[w.index];
      w.skip = w.valid && opt_.priority && w.entry.priority;
      w.complete = w.skip && w.entry.next_seg == w.entry.nseg;
    }

    // the two oldest priority searches with keys left, anywhere in the buffer
    int found = 0;
    for (int k = 0; k < 2; k++) prio_[k] = Window();
    for (int j = 0; j < count_ && found < 2 && opt_.priority; j++) {
      int index = (head_ + j) % opt_.depth;
      const Entry& e = buffer_[index];
      if (!e.priority || e.void_entry || e.next_seg == e.nseg) continue;
      prio_[found].valid = true;
      prio_[found].index = index;
      prio_[found].entry = e;
      found++;
    }
  }
  for (const Entry& e : arrivals) {
    if (count_ + retired_head_ >= opt_.depth) {
      stats_.overflow++;
      continue;
    }
    buffer_[(head_ + count_) % opt_.depth] = e;
    count_++;
  }

  phase_ = next_phase;
  now_ = (now_ + 1) & 1023;
  // the thresholds of the next cycle count the command that this cycle's apply issued
  threshold_u_ = (issued_ - sent_seen_) & 7;
  stats_.max_entries = std::max(stats_.max_entries, count_);
}

void Model::tcam_side(int64_t now) {
  // PORT: one command per six TCAM cycles, beat 0 on the TCAM clock grid
  while (!fifo_.empty()) {
    Command& command = fifo_.front();
    int loss = command.write ? opt_.write_port_loss : 0;
    int64_t ready = command.write_time + (opt_.build_tcam_cycles + loss) * kTcamUnits;
    int64_t beat0 = std::max(ready, port_free_ + loss * kTcamUnits);
    beat0 = (beat0 + kTcamUnits - 1) / kTcamUnits * kTcamUnits;
    if (beat0 > now + 8 * kCoreUnits) break;
    port_free_ = beat0 + 6 * kTcamUnits;
    sent_ = (sent_ + 1) & 7;
    // beat 0 counter register, then two synchronizer flops on the core clock
    int64_t seen = ((beat0 + kTcamUnits) / kCoreUnits + 3) * kCoreUnits;
    sent_visible_.push_back({seen, sent_});
    for (int64_t id : command.ids) {
      Track& t = track_[id];
      int64_t wait = beat0 - t.admitted;
      stats_.key_waits++;
      stats_.key_wait_sum += wait;
      stats_.key_wait_max = std::max(stats_.key_wait_max, wait);
      if (opt_.priority && t.priority) {
        stats_.priority_waits++;
        stats_.priority_wait_sum += wait;
        stats_.priority_wait_max = std::max(stats_.priority_wait_max, wait);
      } else {
        stats_.normal_waits++;
        stats_.normal_wait_sum += wait;
        stats_.normal_wait_max = std::max(stats_.normal_wait_max, wait);
      }
      t.max_key_wait = std::max(t.max_key_wait, wait);
      t.last_beat0 = beat0;
      if (--t.keys_left == 0) {
        stats_.done++;
        stats_.req_wait_sum += t.max_key_wait;
        stats_.req_wait_max = std::max(stats_.req_wait_max, t.max_key_wait);
        int64_t device = beat0 - t.arrival + ps_to_units(int64_t(opt_.backend_ns) * 1000);
        stats_.in_device_sum += device;
        stats_.in_device_max = std::max(stats_.in_device_max, device);
      }
    }
    fifo_.pop_front();
  }
  while (!sent_visible_.empty() && sent_visible_.front().first <= now) {
    sent_seen_ = sent_visible_.front().second;
    sent_visible_.pop_front();
  }
}

void Model::run(kt::TrafficGenerator& generator) {
  int64_t end = ps_to_units(int64_t(opt_.run_us * 1e6));
  kt::RequestSpec spec = generator.next_arrival();
  for (int64_t cycle = 0; cycle * kCoreUnits < end; cycle++) {
    int64_t now = cycle * kCoreUnits;

    // NEW ARRIVALS
    while (ps_to_units(spec.arrival_ps) <= now) {
      if (spec.type == kt::REQ_SEARCH || spec.type == kt::REQ_WRITE) {
        int64_t id = int64_t(track_.size());
        Track t;
        t.arrival = ps_to_units(spec.arrival_ps);
        t.write = spec.is_write;
        t.lanes = spec.is_write ? 0 : spec.lanes;
        t.priority = spec.priority;
        Entry e;
        e.link = spec.link;
        e.slot = next_slot_[spec.link];
        next_slot_[spec.link] = (next_slot_[spec.link] + 1) & 511;
        e.write = spec.is_write;
        e.nseg = spec.is_write ? 1 : spec.nseg;
        e.pair01 = !spec.is_write && spec.pair01;
        e.pair23 = !spec.is_write && spec.pair23;
        e.id = id;
        e.priority = spec.priority;
        t.keys_left = spec.is_write ? 1 : e.nseg;   // one per lane
        track_.push_back(t);
        spec_.push_back(e);
        stale_.push_back(false);
        waiting_[spec.link].push_back(id);
        stats_.requests++;
        if (spec.is_write) stats_.writes++;
        if (spec.priority) stats_.priority_requests++;
      }
      spec = generator.next_arrival();
    }

    admission_side(cycle);
    packer_cycle(cycle);
    tcam_side(now);
  }
}

void Model::report(FILE* out) const {
  double fill = stats_.search_commands ? double(stats_.search_lanes) / (4.0 * stats_.search_commands) : 0;
  double lanes = stats_.search_commands ? double(stats_.search_lanes) / stats_.search_commands : 0;
  double key_mean = stats_.key_waits ? units_to_ns(int64_t(stats_.key_wait_sum / stats_.key_waits)) : 0;
  double device_mean = stats_.done ? units_to_ns(int64_t(stats_.in_device_sum / stats_.done)) : 0;
  if (opt_.csv) {
    std::fprintf(out, "%d,%d,%d,%" PRId64 ",%" PRId64 ",%.3f,%.2f,%.0f,%.0f,%.0f,%.0f,%" PRId64 ",%d,%d\n",
                 opt_.hold_limit, opt_.admit_limit, opt_.depth, stats_.requests, stats_.commands, fill, lanes,
                 key_mean, units_to_ns(stats_.key_wait_max), device_mean, units_to_ns(stats_.in_device_max),
                 stats_.busy, stats_.max_entries, stats_.max_charge);
    return;
  }
  std::fprintf(out, "hold_limit %d cycles, admit_limit %d slots, depth %d, credits %d, run %.0f us, seed %" PRIu64
               "\n", opt_.hold_limit, opt_.admit_limit, opt_.depth, opt_.credits, opt_.run_us, opt_.seed);
  std::fprintf(out, "requests %" PRId64 " (writes %" PRId64 "), commands %" PRId64 " (search %" PRId64 ")\n",
               stats_.requests, stats_.writes, stats_.commands, stats_.search_commands);
  std::fprintf(out, "fill %.3f, lanes per search command %.2f, histogram 1:%" PRId64 " 2:%" PRId64 " 3:%" PRId64
               " 4:%" PRId64 "\n", fill, lanes, stats_.lanes_hist[1], stats_.lanes_hist[2], stats_.lanes_hist[3],
               stats_.lanes_hist[4]);
  std::fprintf(out, "packer wait (admission request to beat 0) per key: mean %.0f ns, max %.0f ns\n", key_mean,
               units_to_ns(stats_.key_wait_max));
  std::fprintf(out, "in-device estimate (arrival to result sent, TCAM excluded): mean %.0f ns, max %.0f ns\n",
               device_mean, units_to_ns(stats_.in_device_max));
  std::fprintf(out, "busy %" PRId64 ", partial commands issued on hold %" PRId64 "\n", stats_.busy,
               stats_.expired_issues);
  if (opt_.admit_wait > 0)
    std::fprintf(out, "admission wait %d cycles: %" PRId64 " requests waited, %" PRId64 " of them admitted, %" PRId64
                 " ended by the request behind, %" PRId64 " overtaken\n", opt_.admit_wait, stats_.waited,
                 stats_.waited_admitted, stats_.yielded, stats_.swapped);
  if (stats_.waited_admitted > 0)
    std::fprintf(out, "wait of the admitted ones (first refusal to grant): mean %.1f, max %" PRId64 " cycles\n",
                 double(stats_.wait_sum) / stats_.waited_admitted, stats_.wait_max);
  std::fprintf(out, "max buffer entries %d, max charge %d, buffer overflow %d\n", stats_.max_entries,
               stats_.max_charge, stats_.overflow);
  if (!opt_.priority && stats_.priority_requests == 0) return;
  int64_t normal_requests = stats_.requests - stats_.writes - (opt_.priority ? stats_.priority_requests : 0);
  int64_t normal_busy = stats_.busy - stats_.priority_busy;
  std::fprintf(out, "priority class %s, share %.4f%s%s: %" PRId64 " priority searches, %" PRId64 " normal searches\n",
               opt_.priority ? "on" : "off", opt_.priority_share, opt_.plant.empty() ? "" : ", planted fault ",
               opt_.plant.c_str(), stats_.priority_requests, normal_requests);
  std::fprintf(out, "normal wait per key: mean %.0f ns, max %.0f ns; busy %" PRId64 " (%.4f%%)\n",
               stats_.normal_waits ? units_to_ns(int64_t(stats_.normal_wait_sum / stats_.normal_waits)) : 0.0,
               units_to_ns(stats_.normal_wait_max), normal_busy,
               normal_requests ? 100.0 * double(normal_busy) / double(normal_requests) : 0.0);
  if (!opt_.priority) return;
  std::fprintf(out, "priority wait per key: mean %.0f ns, max %.0f ns; busy %" PRId64 " (%.4f%%): reserve %" PRId64
               ", tokens %" PRId64 ", entries %" PRId64 "\n",
               stats_.priority_waits ? units_to_ns(int64_t(stats_.priority_wait_sum / stats_.priority_waits)) : 0.0,
               units_to_ns(stats_.priority_wait_max), stats_.priority_busy,
               stats_.priority_requests ? 100.0 * double(stats_.priority_busy) / double(stats_.priority_requests) : 0.0,
               stats_.busy_reserve, stats_.busy_tokens, stats_.busy_entries);
  std::fprintf(out, "priority admitted past a waiting head %" PRId64 "; most priority admissions in %d cycles %d, "
               "most pending %d; most normal entries %d\n", stats_.passed_head, opt_.token_cycles,
               stats_.max_window_admissions, stats_.max_priority_pending, stats_.max_normal_entries);
}

kt::Traffic parse_traffic(const std::string& name) {
  if (name == "reference") return kt::Traffic::Reference;
  if (name == "one-lane" || name == "one-lane-both") return kt::Traffic::OneLaneA;
  if (name == "split") return kt::Traffic::Split;
  if (name == "four-lane") return kt::Traffic::FourLane;
  if (name == "three-lane") return kt::Traffic::ThreeLane;
  if (name == "writes") return kt::Traffic::Writes;
  std::fprintf(stderr, "unknown traffic %s\n", name.c_str());
  std::exit(2);
}

// PRIORITY RULES
// Each scenario runs the model and checks one rule. A planted fault from the command line goes into every scenario,
// and the test of that rule must fail.
struct Scenario {
  const char* name;
  const char* traffic;
  double share;
  double run_us;
  uint64_t seed;
};

Stats run_scenario(const Options& base, const Scenario& scenario, bool priority) {
  Options opt = base;
  opt.traffic = scenario.traffic;
  opt.priority = priority;
  opt.priority_share = scenario.share;
  opt.run_us = scenario.run_us;
  opt.seed = scenario.seed;
  kt::TrafficConfig config = kt::traffic_config(parse_traffic(opt.traffic));
  if (opt.traffic == "one-lane-both") config.line_rate[1] = true;
  for (int link = 0; link < 2; link++) config.priority_share[link] = opt.priority_share;
  kt::TrafficGenerator generator(config, opt.seed);
  Model model(opt);
  model.run(generator);
  return model.stats();
}

int selftest(const Options& base) {
  int passed = 0, failed = 0;
  auto check = [&](bool condition, const std::string& name, const std::string& figures) {
    std::printf("%s %s: %s\n", condition ? "PASS" : "FAIL", name.c_str(), figures.c_str());
    (condition ? passed : failed)++;
  };
  auto ns = [](int64_t units) { return std::to_string(int64_t(units_to_ns(units))) + " ns"; };
  const int64_t normal_bound = ps_to_units(1000000);
  const int64_t priority_bound = ps_to_units(560000);

  // Class off: the bit changes nothing
  Scenario reference{"reference", "reference", 0.01, 2000, 1};
  Stats with_bit = run_scenario(base, reference, false);
  Scenario plain = reference;
  plain.share = 0;
  Stats without_bit = run_scenario(base, plain, false);
  check(with_bit.priority_requests > 0 && with_bit.busy == without_bit.busy &&
            with_bit.commands == without_bit.commands && with_bit.key_wait_max == without_bit.key_wait_max &&
            with_bit.key_wait_sum == without_bit.key_wait_sum,
        "class off ignores the bit",
        std::to_string(with_bit.priority_requests) + " marked searches, busy " + std::to_string(with_bit.busy) +
            " against " + std::to_string(without_bit.busy));

  // Reference load with 1% priority searches
  Stats one = run_scenario(base, {"reference", "reference", 0.01, 4000, 2}, true);
  check(one.normal_wait_max <= normal_bound && one.normal_waits > 0, "normal keys within 1 us at the reference load",
        "max " + ns(one.normal_wait_max));
  check(one.priority_wait_max <= priority_bound && one.priority_waits > 0,
        "priority keys within 560 ns at the reference load", "max " + ns(one.priority_wait_max));

  // Priority searches offered above the token rate
  Stats stream = run_scenario(base, {"stream", "reference", 0.25, 2000, 3}, true);
  check(stream.max_window_admissions <= 2 && stream.busy_tokens > 0, "at most two priority admissions in 75 cycles",
        "most " + std::to_string(stream.max_window_admissions) + ", " + std::to_string(stream.busy_tokens) +
            " refused for tokens");
  check(stream.normal_wait_max <= normal_bound, "normal keys within 1 us under priority searches at the token rate",
        "max " + ns(stream.normal_wait_max));

  // One-segment searches at line rate on both links
  Stats overload = run_scenario(base, {"overload", "one-lane-both", 0.01, 2000, 4}, true);
  int64_t admitted = overload.priority_requests - overload.priority_busy;
  check(overload.busy_entries == 0 && admitted > 0 && overload.max_normal_entries <= 14,
        "priority admitted from its reserve under overload",
        std::to_string(admitted) + " admitted, refused for reserve " + std::to_string(overload.busy_reserve) +
            ", tokens " + std::to_string(overload.busy_tokens) + ", entries " + std::to_string(overload.busy_entries) +
            ", most normal entries " + std::to_string(overload.max_normal_entries));

  // Past a waiting head
  Stats heads = run_scenario(base, {"heads", "reference", 0.05, 10000, 5}, true);
  check(heads.passed_head + heads.priority_yields > 0 && heads.priority_yields == 0,
        "a priority admission never ends a waiting head",
        std::to_string(heads.passed_head) + " passed, " + std::to_string(heads.priority_yields) + " ended");

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  Options opt;
  bool selftest_run = false;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> const char* {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "%s needs a value\n", arg.c_str());
        std::exit(2);
      }
      return argv[++i];
    };
    if (arg == "--traffic") opt.traffic = value();
    else if (arg == "--seed") opt.seed = std::strtoull(value(), nullptr, 0);
    else if (arg == "--us") opt.run_us = std::atof(value());
    else if (arg == "--hold") opt.hold_limit = std::atoi(value());
    else if (arg == "--admit") opt.admit_limit = std::atoi(value());
    else if (arg == "--depth") opt.depth = std::atoi(value());
    else if (arg == "--scale") opt.rate_scale = std::atof(value());
    else if (arg == "--build") opt.build_tcam_cycles = std::atoi(value());
    else if (arg == "--write-loss") opt.write_port_loss = std::atoi(value());
    else if (arg == "--credits") opt.credits = std::atoi(value());
    else if (arg == "--csv") opt.csv = true;
    else if (arg == "--thirds") opt.quarter = false;
    else if (arg == "--write-charge") opt.write_charge = std::atoi(value());
    else if (arg == "--wait") opt.admit_wait = std::atoi(value());
    else if (arg == "--swap") opt.admit_swap = true;
    else if (arg == "--priority") opt.priority = true;
    else if (arg == "--priority-share") opt.priority_share = std::atof(value());
    else if (arg == "--normal-cap") opt.normal_cap = std::atoi(value());
    else if (arg == "--normal-cap-own") opt.normal_cap_all = false;
    else if (arg == "--reserve") opt.reserve = std::atoi(value());
    else if (arg == "--tokens") opt.tokens = std::atoi(value());
    else if (arg == "--plant") opt.plant = value();
    else if (arg == "--selftest") selftest_run = true;
    else {
      std::fprintf(stderr, "unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  if (!opt.plant.empty() && opt.plant != "reserve" && opt.plant != "rate" && opt.plant != "yield") {
    std::fprintf(stderr, "unknown planted fault %s\n", opt.plant.c_str());
    return 2;
  }
  if (selftest_run) return selftest(opt);
  kt::TrafficConfig config = kt::traffic_config(parse_traffic(opt.traffic));
  if (opt.traffic == "one-lane-both") config.line_rate[1] = true;
  for (int link = 0; link < 2; link++) {
    config.search_per_us[link] *= opt.rate_scale;
    config.priority_share[link] = opt.priority_share;
  }
  kt::TrafficGenerator generator(config, opt.seed);
  Model model(opt);
  model.run(generator);
  model.report(stdout);
  return 0;
}
