#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "kt_dpi.h"
#include "kt_formats.h"
#include "reference.h"
#include "tcam_model.h"
#include "traffic.h"

using namespace kt;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name) {
  if (condition) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL %s\n", name.c_str());
  }
}

// VECTORS FROM tests/cases
std::map<std::string, std::vector<std::string>> vectors;

bool load_vectors(const std::string& directory) {
  std::ifstream file(directory + "/model_vectors.txt");
  if (!file) return false;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string name, item;
    fields >> name;
    while (fields >> item) vectors[name].push_back(item);
  }
  return true;
}

std::vector<uint32_t> vector_words(const std::string& name) {
  std::vector<uint32_t> words;
  for (const std::string& item : vectors[name]) words.push_back(uint32_t(std::stoul(item, nullptr, 16)));
  return words;
}

Beat72 beat_from_hex(const std::string& text) {
  Beat72 beat;
  std::string digits = text.substr(0, text.find('/'));
  while (digits.size() < 18) digits = "0" + digits;
  beat.w[2] = uint32_t(std::stoul(digits.substr(0, 2), nullptr, 16));
  beat.w[1] = uint32_t(std::stoul(digits.substr(2, 8), nullptr, 16));
  beat.w[0] = uint32_t(std::stoul(digits.substr(10, 8), nullptr, 16));
  return beat;
}

int parity_from_hex(const std::string& text) { return std::stoi(text.substr(text.find('/') + 1)); }

Seg80 seg(uint16_t hi, uint64_t lo) {
  Seg80 value;
  value.hi = hi;
  value.lo = lo;
  return value;
}

Key full_mask(bool wide) { return width_mask(wide); }

std::string hex_words(const std::vector<uint32_t>& words) {
  std::string text;
  char item[16];
  for (uint32_t word : words) {
    std::snprintf(item, sizeof item, " %08X", word);
    text += item;
  }
  return text;
}

// ENCODERS AGAINST HAND-COMPUTED VECTORS
void test_crc() {
  check(vectors["crc32_check"].size() == 2, "crc32_check vector present");
  std::string ascii = "123456789";
  uint32_t crc32 = crc32_mpeg2_bytes(reinterpret_cast<const uint8_t*>(ascii.data()), ascii.size());
  check(vectors["crc32_check"].size() == 2 && crc32 == std::stoul(vectors["crc32_check"][1], nullptr, 16),
        "CRC-32/MPEG-2 check value");
  uint16_t crc16 = crc16_ccitt_bytes(reinterpret_cast<const uint8_t*>(ascii.data()), ascii.size());
  check(vectors["crc16_check"].size() == 2 && crc16 == std::stoul(vectors["crc16_check"][1], nullptr, 16),
        "CRC-16/CCITT-FALSE check value");

  uint32_t packed[2] = {0x31323334, 0x35363738};
  check(crc32_mpeg2_words(packed, 2) == crc32_mpeg2_bytes(reinterpret_cast<const uint8_t*>("12345678"), 8),
        "CRC-32 over words equals CRC-32 over bytes");
  check(crc16_ccitt_bits(0xFFFF, 0x313233, 24) == crc16_ccitt_bytes(reinterpret_cast<const uint8_t*>("123"), 3),
        "CRC-16 over bits equals CRC-16 over bytes");
}

void test_request_packets() {
  std::vector<Seg80> one = {seg(0x0123, 0x456789ABCDEF0011ull)};
  std::vector<uint32_t> search = encode_search(0x123, 5, one);
  check(search == vector_words("search_packet"), "search packet against vector:" + hex_words(search));

  Key data = key_from_seg(seg(0xFFFF, 0x0000FFFF0000FFFFull));
  Key mask = key_from_seg(seg(0x0000, 0xFFFFFFFFFFFFFFFFull));
  std::vector<uint32_t> write = encode_write(0x7FF, 0x2A, 0xABCDEF, false, data, mask);
  check(write == vector_words("write_packet"), "write packet against vector:" + hex_words(write));

  std::vector<uint32_t> control = encode_control(0x9C4);
  check(control == vector_words("control_packet"), "control packet against vector:" + hex_words(control));

  // Lengths
  int search_lengths[4] = {5, 7, 10, 12};
  for (int n = 1; n <= 4; n++) {
    std::vector<Seg80> segs(size_t(n), seg(0x1234, 0x5678));
    check(int(encode_search(1, 1, segs).size()) == search_lengths[n - 1], "search length " + std::to_string(n));
    check(request_words(REQ_SEARCH, n) == search_lengths[n - 1], "derived search length " + std::to_string(n));
  }
  check(encode_write(1, 1, 1, true, data, mask).size() == 13, "160-bit write length 13");
  check(request_words(REQ_WRITE, 2) == 8 && request_words(REQ_WRITE, 4) == 13, "derived write lengths");
  check(request_words(REQ_CONTROL, 1) == 2, "derived control length");

  // Round trip and corruption
  DecodedRequest decoded = decode_request(write.data(), write.size());
  check(decoded.crc_ok && decoded.length_ok && decoded.request.type == REQ_WRITE && decoded.request.db == 0x2A &&
            decoded.request.index == 0xABCDEF && decoded.request.context == 0x7FF &&
            decoded.request.segs.size() == 2 && decoded.request.segs[1].lo == ~0ull,
        "write packet decodes");
  std::vector<uint32_t> four = encode_search(0xFFF, 15, {seg(1, 2), seg(3, 4), seg(5, 6), seg(0xFFFF, ~0ull)});
  decoded = decode_request(four.data(), four.size());
  check(decoded.crc_ok && decoded.length_ok && decoded.request.nseg_field == 4 && decoded.request.profile == 15 &&
            decoded.request.segs[3] == seg(0xFFFF, ~0ull) && decoded.request.segs[2] == seg(5, 6),
        "four-segment search decodes");
  four[3] ^= 0x10;
  check(!decode_request(four.data(), four.size()).crc_ok, "bit error fails CRC-32");
  decoded = decode_request(control.data(), control.size());
  check(decoded.crc_ok && decoded.request.type == REQ_CONTROL && decoded.request.sent_count == 0x9C4,
        "control packet decodes");
  check(!decode_request(search.data(), search.size() - 1).length_ok, "short packet fails length");

  // Profile entry
  Profile profile;
  profile.valid = true;
  profile.nseg = 4;
  profile.pair23 = true;
  profile.db[0] = 1;
  profile.db[1] = 2;
  profile.db[2] = 35;
  profile.db[3] = 35;
  uint32_t value = encode_profile(profile);
  check(value == ((1u << 28) | (3u << 26) | (1u << 24) | (35u << 18) | (35u << 12) | (2u << 6) | 1u),
        "profile entry layout");
  Profile back = decode_profile(value);
  check(back.valid && back.nseg == 4 && !back.pair01 && back.pair23 && back.db[2] == 35, "profile entry decodes");
}

void test_result_packets() {
  Result result;
  result.type = RES_SEARCH;
  result.context = 0x123;
  result.status = ST_LANE_ERROR;
  result.nseg_minus1 = 1;
  result.lanes = {{LS_OK, true, 0x00BEEF}, {LS_TIMEOUT, false, 0}};
  std::vector<uint32_t> words = encode_result(result);
  check(words == vector_words("result_lane_error"), "result packet against vector:" + hex_words(words));

  Result busy;
  busy.type = RES_WRITE;
  busy.context = 0xFFF;
  busy.status = ST_BUSY;
  busy.nseg_minus1 = 3;
  std::vector<uint32_t> busy_words = encode_result(busy);
  check(busy_words == vector_words("result_busy_write"), "busy result against vector:" + hex_words(busy_words));

  std::vector<uint32_t> credit = {encode_credit(0x5A5)};
  check(credit == vector_words("credit_word"), "credit word against vector:" + hex_words(credit));

  // Lengths
  int lengths[4] = {4, 5, 6, 8};
  for (int n = 1; n <= 4; n++) {
    Result r;
    r.nseg_minus1 = n - 1;
    r.lanes.assign(size_t(n), LaneField());
    check(int(encode_result(r).size()) == lengths[n - 1] && result_words(ST_OK, n - 1) == lengths[n - 1],
          "result length " + std::to_string(n));
  }
  check(result_words(ST_DUPLICATE, 3) == 2, "result length without segments");

  // Decoding and its errors
  Result back;
  check(decode_result(words.data(), words.size(), back).empty() && back.context == 0x123 && back.lanes.size() == 2 &&
            back.lanes[0].hit && back.lanes[0].index == 0xBEEF && back.lanes[1].lane_status == LS_TIMEOUT,
        "result decodes");
  std::vector<uint32_t> broken = words;
  broken[2] ^= 1;
  check(decode_result(broken.data(), broken.size(), back) == "result CRC-16 error", "bit error fails CRC-16");
  broken = words;
  broken[4] |= 1;
  check(decode_result(broken.data(), broken.size(), back) == "nonzero pad bits", "pad bits checked");
  check(!decode_result(words.data(), 4, back).empty(), "short result packet rejected");
  check(decode_result(credit.data(), 1, back).empty() && back.type == RES_CREDIT && back.freed == 0x5A5,
        "credit word decodes");
  credit[0] ^= 0x40;
  check(decode_result(credit.data(), 1, back) == "credit word CRC-6 error", "bit error fails CRC-6");
}

void test_tcam_beats() {
  TcamCommand command;
  command.opcode = OP_SEARCH;
  command.tag = 0x5C;
  command.lane_valid = 0xB;
  command.pair01 = true;
  command.db[0] = 0x21;
  command.db[1] = 0x21;
  command.db[3] = 0x3F;
  command.key[0] = seg(0x0123, 0x456789ABCDEF0011ull);
  command.key[1] = seg(0xFEDC, 0xBA98765432100FF0ull);
  command.key[3] = seg(0x8000, 0x0000000000000001ull);
  std::array<Beat72, 6> beats = encode_command(command);
  const std::vector<std::string>& expected = vectors["search_beats"];
  bool same = expected.size() == 6;
  for (size_t i = 0; same && i < 6; i++) {
    Beat72 want = beat_from_hex(expected[i]);
    same = want.w[0] == beats[i].w[0] && want.w[1] == beats[i].w[1] && want.w[2] == beats[i].w[2] &&
           beat_parity(beats[i]) == parity_from_hex(expected[i]);
  }
  check(same, "search command beats and parity against vector");

  TcamCommand back;
  check(decode_command(beats, back).empty() && back.tag == 0x5C && back.lane_valid == 0xB && back.pair01 &&
            back.db[3] == 0x3F && back.key[1] == command.key[1] && back.key[3] == command.key[3],
        "search command decodes");
  TcamCommand odd = command;
  odd.db[1] = 0x20;
  check(!decode_command(encode_command(odd), back).empty(), "pair with differing db fields rejected");
  odd = command;
  odd.lane_valid = 0x9;
  check(!decode_command(encode_command(odd), back).empty(), "pair without both lanes rejected");

  TcamCommand write;
  write.opcode = OP_WRITE;
  write.tag = 0x01;
  write.wide = true;
  write.db[0] = 0x25;
  write.index = 0x123456;
  write.data = key_from_pair(seg(0xAAAA, 1), seg(0xBBBB, 2));
  write.mask = full_mask(true);
  beats = encode_command(write);
  Beat72 want = beat_from_hex(vectors["write_beat0"].empty() ? "0/0" : vectors["write_beat0"][0]);
  check(want.w[0] == beats[0].w[0] && want.w[1] == beats[0].w[1] && want.w[2] == beats[0].w[2] &&
            !vectors["write_beat0"].empty() && beat_parity(beats[0]) == parity_from_hex(vectors["write_beat0"][0]),
        "write beat 0 against vector");
  check(decode_command(beats, back).empty() && back.opcode == OP_WRITE && back.wide && back.index == 0x123456 &&
            back.data == write.data && back.mask == write.mask,
        "write command decodes");

  TcamResponse response;
  response.valid = true;
  response.tag = 0xA5;
  response.lane = 2;
  response.hit = true;
  response.index = 0x654321;
  uint64_t beat = encode_response(response);
  check(!vectors["response"].empty() && beat == std::stoull(vectors["response"][0], nullptr, 16),
        "response beat against vector");
  TcamResponse decoded = decode_response(beat);
  check(decoded.parity_ok && decoded.tag == 0xA5 && decoded.lane == 2 && decoded.index == 0x654321,
        "response beat decodes");
  check(!decode_response(beat ^ (1ull << 20)).parity_ok, "response bit error fails parity");
}

// TCAM TABLE
void test_tcam_table() {
  TcamTable table;
  Key key = key_from_seg(seg(0x1234, 0x0123456789ABCDEFull));

  check(!table.search(3, false, key).hit && !table.search(3, false, key).error, "empty database misses");

  // Exact entry at 100, broad entry at 900
  table.write(3, 100, false, key, full_mask(false));
  Key broad_mask = key_from_seg(seg(0xFF00, 0));
  table.write(3, 900, false, key, broad_mask);
  SearchResult result = table.search(3, false, key);
  check(result.hit && result.index == 100, "exact entry found");
  Key near = key;
  near.w[0] ^= 1;
  result = table.search(3, false, near);
  check(result.hit && result.index == 900, "masked bits are don't care");
  near.w[1] ^= 0x8000;
  check(!table.search(3, false, near).hit, "cared bit mismatch misses");

  // Lowest index wins, whatever the write order
  table.write(3, 7, false, key, broad_mask);
  result = table.search(3, false, key);
  check(result.hit && result.index == 7, "lowest matching index wins");
  table.write(3, 7, false, key_from_seg(seg(0x0000, 0)), broad_mask);
  result = table.search(3, false, key);
  check(result.hit && result.index == 100, "overwritten entry no longer matches");

  // Zero mask matches everything
  table.write(3, 0xFFFFFF, false, Key(), Key());
  check(table.search(3, false, key_from_seg(seg(0x5555, 5))).index == 0xFFFFFF, "zero mask matches any key");

  // 160-bit database
  Key wide = key_from_pair(seg(0xAAAA, 0x1111), seg(0xBBBB, 0x2222));
  check(table.write(40, 0x800000, true, wide, full_mask(true)), "160-bit write");
  result = table.search(40, true, wide);
  check(result.hit && result.index == 0x800000, "160-bit search hits");
  Key other_half = key_from_pair(seg(0xAAAA, 0x1111), seg(0xBBBB, 0x2223));
  check(!table.search(40, true, other_half).hit, "160-bit low half compared");
  Key high_half = key_from_pair(seg(0xAAAB, 0x1111), seg(0xBBBB, 0x2222));
  check(!table.search(40, true, high_half).hit, "160-bit high half compared");

  // Width mismatch
  check(table.search(40, false, key).error, "80-bit search of a 160-bit database is an error");
  check(!table.write(40, 1, false, key, full_mask(false)), "80-bit write to a 160-bit database refused");
  check(table.entries(40).size() == 1, "refused write leaves the database alone");
}

// TCAM PORT, BEAT LEVEL
struct PortRun {
  TcamTable table;
  TcamPort port{table, 5};
  std::vector<FaultRecord> faults;
  std::vector<std::pair<int64_t, uint64_t>> out;

  PortRun() {
    port.on_fault([this](const FaultRecord& record) { faults.push_back(record); });
  }

  void send(const TcamCommand& command, bool break_parity = false) {
    std::array<Beat72, 6> beats = encode_command(command);
    for (int i = 0; i < 6; i++) {
      int par = beat_parity(beats[size_t(i)]);
      if (break_parity && i == 2) par ^= 2;
      int64_t now = port.now();
      uint64_t beat = port.cycle(true, true, i == 0, beats[size_t(i)], par);
      if (beat) out.push_back({now, beat});
    }
  }

  void idle(int cycles, bool rst_n = true) {
    for (int i = 0; i < cycles; i++) {
      int64_t now = port.now();
      uint64_t beat = port.cycle(rst_n, false, false, Beat72(), 0);
      if (beat) out.push_back({now, beat});
    }
  }
};

void test_tcam_port() {
  Key exact = key_from_seg(seg(0x0001, 0x0002));
  Key wide = key_from_pair(seg(0x00A0, 0x00B0), seg(0x00C0, 0x00D0));

  PortRun run;
  run.table.write(1, 50, false, exact, full_mask(false));
  run.table.write(33, 60, true, wide, full_mask(true));
  run.port.set_latency(16);

  TcamCommand command;
  command.tag = 9;
  command.lane_valid = 0xB;   // pair in lanes 0 and 1, single in lane 3
  command.pair01 = true;
  command.db[0] = command.db[1] = 33;
  command.db[3] = 1;
  command.key[0] = seg_of_key(wide, 1);
  command.key[1] = seg_of_key(wide, 0);
  command.key[3] = seg_of_key(exact, 0);
  run.send(command);
  run.idle(40);

  bool timing = run.out.size() == 3;
  for (size_t j = 0; timing && j < 3; j++) timing = run.out[j].first == int64_t(16 + j);
  check(timing, "three beats from exactly LAT cycles after beat 0, back to back");
  if (run.out.size() == 3) {
    TcamResponse r0 = decode_response(run.out[0].second);
    TcamResponse r1 = decode_response(run.out[1].second);
    TcamResponse r3 = decode_response(run.out[2].second);
    check(r0.lane == 0 && r1.lane == 1 && r3.lane == 3, "beats in lane order");
    check(r0.hit && r1.hit && r0.index == 60 && r1.index == 60, "pair returns the same hit and index on both lanes");
    check(r3.hit && r3.index == 50 && r3.tag == 9 && r3.parity_ok && !r3.error, "single lane hit");
  }

  // Write then search
  run.out.clear();
  TcamCommand write;
  write.opcode = OP_WRITE;
  write.tag = 10;
  write.db[0] = 1;
  write.index = 20;
  write.data = exact;
  write.mask = full_mask(false);
  int64_t start = run.port.now();
  run.send(write);
  TcamCommand single;
  single.tag = 11;
  single.lane_valid = 1;
  single.db[0] = 1;
  single.key[0] = seg_of_key(exact, 0);
  run.send(single);
  run.idle(40);
  check(run.out.size() == 2 && run.out[0].first == start + 16 && run.out[1].first == start + 22,
        "commands answered in issue order at their own latency");
  if (run.out.size() == 2) {
    TcamResponse ack = decode_response(run.out[0].second);
    TcamResponse hit = decode_response(run.out[1].second);
    check(ack.write && !ack.hit && !ack.error && ack.index == 20 && ack.lane == 0, "write returns one status beat");
    check(hit.hit && hit.index == 20, "search after the write sees the new entry");
  }

  // Command parity error
  run.out.clear();
  uint64_t errors = run.port.command_errors();
  run.send(single, true);
  run.idle(40);
  check(run.port.command_errors() == errors + 1 && run.out.empty(), "bad command parity counted, command dropped");

  // Framing errors
  errors = run.port.command_errors();
  std::array<Beat72, 6> beats = encode_command(single);
  run.port.cycle(true, true, true, beats[0], beat_parity(beats[0]));
  run.port.cycle(true, false, false, Beat72(), 0);
  run.idle(40);
  check(run.port.command_errors() == errors + 1 && run.out.empty(), "valid gap inside a command counted");

  // Faults
  auto faulted = [&](int kind, int ahead) {
    run.out.clear();
    run.faults.clear();
    run.port.fault_beat(kind, ahead);
    run.send(command);
    run.idle(400);
  };

  faulted(FAULT_DROP, 1);
  check(run.out.size() == 2 && decode_response(run.out[0].second).lane == 0 &&
            decode_response(run.out[1].second).lane == 3,
        "drop removes exactly the chosen beat");
  check(run.faults.size() == 1 && run.faults[0].kind == FAULT_DROP && run.faults[0].db == 33 &&
            run.faults[0].key == command.key[1],
        "drop reports the lane's database and key");

  faulted(FAULT_DUP, 0);
  check(run.out.size() == 4 && run.out[0].second == run.out[1].second && decode_response(run.out[2].second).lane == 1,
        "duplicate beat sent twice, later beats slip");

  faulted(FAULT_PARITY, 2);
  check(run.out.size() == 3 && !decode_response(run.out[2].second).parity_ok &&
            decode_response(run.out[1].second).parity_ok,
        "parity fault breaks exactly the chosen beat");

  faulted(FAULT_ERROR, 2);
  check(run.out.size() == 3 && decode_response(run.out[2].second).error && decode_response(run.out[2].second).parity_ok,
        "error fault sets the error bit with good parity");

  run.port.set_late_delay(100);
  start = run.port.now();
  faulted(FAULT_LATE, 0);
  check(run.out.size() == 3 && decode_response(run.out[0].second).lane == 1 &&
            run.out[2].first == start + 16 + 100,
        "late beat arrives after the late delay");

  // Reset clears queued responses and reports them
  run.out.clear();
  run.faults.clear();
  run.send(command);
  run.idle(3, false);
  run.idle(40);
  check(run.out.empty() && run.faults.size() == 3 && run.faults[1].kind == FAULT_DROP && run.faults[1].key == command.key[1],
        "TCAM reset discards queued responses and reports each lane");

  // Commands sent while the TCAM is held in reset
  run.faults.clear();
  beats = encode_command(write);
  for (int i = 0; i < 6; i++) run.port.cycle(false, true, i == 0, beats[size_t(i)], beat_parity(beats[size_t(i)]));
  run.idle(40);
  check(run.out.empty() && run.faults.size() == 1 && run.faults[0].write && run.faults[0].index == 20,
        "command during TCAM reset gets no response and is reported");

  // Invalid lanes must be empty
  TcamCommand dirty = single;
  dirty.key[2] = seg(0, 1);
  TcamCommand decoded;
  check(!decode_command(encode_command(dirty), decoded).empty(), "invalid lane with a nonzero key rejected");
}

// REFERENCE MODEL, DIRECTED
struct RefSetup {
  Reference ref;
  Key key = key_from_seg(seg(0x00AB, 0x1234));
  Key wide = key_from_pair(seg(0x0011, 0x2222), seg(0x0033, 0x4444));

  RefSetup() {
    ref.preload(1, 10, false, key, full_mask(false));
    ref.preload(1, 5, false, key, key_from_seg(seg(0xFF00, 0)));   // broad, lower index
    ref.preload(32, 77, true, wide, full_mask(true));
    Profile single;
    single.valid = true;
    single.nseg = 1;
    single.db[0] = 1;
    Profile pair;
    pair.valid = true;
    pair.nseg = 2;
    pair.pair01 = true;
    pair.db[0] = pair.db[1] = 32;
    Profile wrong;
    wrong.valid = true;
    wrong.nseg = 1;
    wrong.db[0] = 32;
    Profile bad_pair;
    bad_pair.valid = true;
    bad_pair.nseg = 2;
    bad_pair.pair23 = true;
    for (int link = 0; link < 2; link++) {
      ref.set_profile(link, 0, encode_profile(single));
      ref.set_profile(link, 1, encode_profile(pair));
      ref.set_profile(link, 2, encode_profile(wrong));
      ref.set_profile(link, 3, encode_profile(bad_pair));
    }
  }

  int search(int link, int context, int profile, const std::vector<Seg80>& segs) {
    std::vector<uint32_t> words = encode_search(context, profile, segs);
    return ref.request(link, words.data(), words.size(), 0);
  }

  int priority_search(int link, int context, int profile, const std::vector<Seg80>& segs) {
    std::vector<uint32_t> words = encode_search(context, profile, segs, 1);
    return ref.request(link, words.data(), words.size(), 0);
  }

  int write(int link, int context, int db, uint32_t index, const Key& data) {
    std::vector<uint32_t> words = encode_write(context, db, index, false, data, full_mask(false));
    return ref.request(link, words.data(), words.size(), 0);
  }

  bool result(int link, int type, int context, int status, int nseg_minus1, std::vector<LaneField> lanes) {
    Result r;
    r.type = type;
    r.context = context;
    r.status = status;
    r.nseg_minus1 = nseg_minus1;
    r.lanes = std::move(lanes);
    std::vector<uint32_t> words = encode_result(r);
    return ref.check(link, words.data(), words.size(), 0);
  }

  bool credit(int link, int freed) {
    uint32_t word = encode_credit(freed);
    return ref.check(link, &word, 1, 0);
  }
};

void test_reference() {
  Seg80 k = seg_of_key(RefSetup().key, 0);

  {
    RefSetup setup;
    setup.search(0, 7, 0, {k});
    check(!setup.result(0, RES_SEARCH, 7, ST_OK, 0, {{LS_OK, true, 10}}), "higher matching index rejected");
    setup.search(0, 7, 0, {k});
    check(setup.result(0, RES_SEARCH, 7, ST_OK, 0, {{LS_OK, true, 5}}), "lowest matching index accepted");
    check(!setup.result(0, RES_SEARCH, 7, ST_OK, 0, {{LS_OK, true, 5}}), "second result for one request rejected");
    setup.search(0, 8, 0, {seg(0x1200, 1)});
    check(setup.result(0, RES_SEARCH, 8, ST_OK, 0, {{LS_OK, false, 0}}), "miss accepted");
    setup.search(1, 8, 0, {k});
    check(!setup.result(0, RES_SEARCH, 8, ST_OK, 0, {{LS_OK, true, 5}}), "result on the wrong link rejected");
    check(setup.result(1, RES_SEARCH, 8, ST_OK, 0, {{LS_OK, true, 5}}), "result on its own link accepted");
  }

  // Lane errors against TCAM faults
  {
    RefSetup setup;
    setup.search(0, 1, 0, {k});
    check(!setup.result(0, RES_SEARCH, 1, ST_LANE_ERROR, 0, {{LS_TIMEOUT, false, 0}}), "TIMEOUT without a fault rejected");
    FaultRecord record;
    record.kind = FAULT_DROP;
    record.db = 1;
    record.key = k;
    setup.ref.fault(record);
    setup.search(0, 1, 0, {k});
    check(!setup.result(0, RES_SEARCH, 1, ST_OK, 0, {{LS_TIMEOUT, false, 0}}), "TIMEOUT lane under OK status rejected");
    setup.search(0, 1, 0, {k});
    check(setup.result(0, RES_SEARCH, 1, ST_LANE_ERROR, 0, {{LS_TIMEOUT, false, 0}}), "TIMEOUT for a dropped beat accepted");
    setup.search(0, 1, 0, {k});
    check(!setup.result(0, RES_SEARCH, 1, ST_LANE_ERROR, 0, {{LS_TIMEOUT, false, 0}}), "one fault excuses one lane only");
    record.kind = FAULT_ERROR;
    setup.ref.fault(record);
    setup.search(0, 1, 0, {k});
    check(!setup.result(0, RES_SEARCH, 1, ST_OK, 0, {{LS_OK, true, 5}}), "OK for an error beat rejected");
    setup.ref.fault(record);
    setup.search(0, 1, 0, {k});
    check(setup.result(0, RES_SEARCH, 1, ST_LANE_ERROR, 0, {{LS_TCAM_ERROR, false, 0}}), "TCAM_ERROR for an error beat accepted");
    setup.search(0, 1, 0, {k});
    check(!setup.result(0, RES_SEARCH, 1, ST_LANE_ERROR, 0, {{LS_FLUSH, false, 0}}), "FLUSH lane without link loss rejected");
    setup.search(0, 1, 0, {k});
    setup.ref.rx_down(0);
    check(setup.result(0, RES_SEARCH, 1, ST_LANE_ERROR, 0, {{LS_FLUSH, false, 0}}), "FLUSH lane after link loss accepted");
    setup.search(0, 1, 0, {k});
    check(!setup.result(0, RES_SEARCH, 1, ST_FLUSH, 0, {}), "FLUSH for a request sent while down rejected");
    setup.ref.rx_up(0);
    setup.search(0, 2, 0, {k});
    check(setup.credit(0, int(setup.ref.sent(0))) && setup.ref.final_check() == 1,
          "request sent while the link was down may go missing, one sent after relock may not");
  }

  // Immediate results
  {
    RefSetup setup;
    setup.search(0, 2, 0, {k});
    check(setup.result(0, RES_SEARCH, 2, ST_BUSY, 0, {}), "BUSY accepted for any request");
    check(setup.ref.counts(0).busy == 1, "BUSY counted");
    setup.search(0, 2, 0, {k});
    check(!setup.result(0, RES_SEARCH, 2, ST_DUPLICATE, 0, {}), "DUPLICATE on an idle context rejected");
    setup.search(0, 3, 0, {k});
    setup.search(0, 3, 0, {seg(0x1200, 1)});
    check(setup.result(0, RES_SEARCH, 3, ST_DUPLICATE, 0, {}), "DUPLICATE for the second request on a context accepted");
    check(setup.result(0, RES_SEARCH, 3, ST_OK, 0, {{LS_OK, true, 5}}), "first request still completes after a DUPLICATE");
    setup.search(0, 4, 0, {k});
    setup.search(0, 4, 0, {seg(0x1200, 1)});
    check(setup.result(0, RES_SEARCH, 4, ST_OK, 0, {{LS_OK, true, 5}}) &&
              setup.result(0, RES_SEARCH, 4, ST_OK, 0, {{LS_OK, false, 0}}),
          "second request on a context may also be admitted after the first retires");
    setup.search(0, 5, 15, {k});
    check(!setup.result(0, RES_SEARCH, 5, ST_OK, 0, {{LS_OK, true, 5}}), "OK for an invalid profile rejected");
    setup.search(0, 5, 15, {k});
    check(setup.result(0, RES_SEARCH, 5, ST_BAD, 0, {}), "BAD_REQUEST for an invalid profile accepted");
    setup.search(0, 5, 0, {k, k});
    check(setup.result(0, RES_SEARCH, 5, ST_BAD, 1, {}), "BAD_REQUEST for a segment count mismatch accepted");
    setup.search(0, 5, 3, {k, k});
    check(setup.result(0, RES_SEARCH, 5, ST_BAD, 1, {}), "BAD_REQUEST for a pair beyond the count accepted");
    std::vector<uint32_t> reserved = encode_search(6, 0, {k});
    reserved[0] |= 3u << 30;
    reserved.back() = crc32_mpeg2_words(reserved.data(), reserved.size() - 1);
    setup.ref.request(0, reserved.data(), reserved.size(), 0);
    check(setup.result(0, RES_SEARCH, 6, ST_BAD, 0, {}), "BAD_REQUEST for the reserved type accepted");
    setup.search(0, 9, 0, {k});
    check(!setup.result(0, RES_SEARCH, 9, ST_BAD, 0, {}), "BAD_REQUEST for a good request rejected");
  }

  // Pairs and widths
  {
    RefSetup setup;
    Seg80 high = seg_of_key(setup.wide, 1), low = seg_of_key(setup.wide, 0);
    setup.search(0, 1, 1, {high, low});
    check(setup.result(0, RES_SEARCH, 1, ST_OK, 1, {{LS_OK, true, 77}, {LS_OK, true, 77}}), "pair hit on both segments");
    setup.search(0, 1, 1, {low, high});
    check(setup.result(0, RES_SEARCH, 1, ST_OK, 1, {{LS_OK, false, 0}, {LS_OK, false, 0}}), "swapped halves miss");
    setup.search(0, 1, 1, {high, low});
    check(!setup.result(0, RES_SEARCH, 1, ST_OK, 1, {{LS_OK, true, 77}, {LS_OK, false, 0}}), "pair halves must agree");
    setup.search(0, 1, 2, {k});
    check(!setup.result(0, RES_SEARCH, 1, ST_OK, 0, {{LS_OK, false, 0}}), "width mismatch needs TCAM_ERROR");
    setup.search(0, 1, 2, {k});
    check(setup.result(0, RES_SEARCH, 1, ST_LANE_ERROR, 0, {{LS_TCAM_ERROR, false, 0}}), "width mismatch TCAM_ERROR accepted");
  }

  // Writes and their order
  {
    RefSetup wrong;
    wrong.write(0, 1, 1, 2, wrong.key);
    check(!wrong.result(0, RES_WRITE, 1, ST_OK, 0, {{LS_OK, false, 3}}), "write ack with the wrong index rejected");

    RefSetup setup;
    setup.write(0, 1, 1, 2, setup.key);
    setup.search(0, 2, 0, {k});
    setup.search(0, 3, 0, {k});
    setup.search(1, 2, 0, {k});
    setup.search(1, 3, 0, {k});
    check(setup.result(0, RES_WRITE, 1, ST_OK, 0, {{LS_OK, false, 2}}), "write ack accepted");
    check(!setup.result(0, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 5}}), "search behind a write on its own link must see it");
    check(setup.result(0, RES_SEARCH, 3, ST_OK, 0, {{LS_OK, true, 2}}), "search behind a write on its own link sees it");
    check(setup.result(1, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 5}}), "search racing a write on the other link may miss it");
    check(setup.result(1, RES_SEARCH, 3, ST_OK, 0, {{LS_OK, true, 2}}), "search racing a write on the other link may see it");
    setup.search(1, 4, 0, {k});
    check(!setup.result(1, RES_SEARCH, 4, ST_OK, 0, {{LS_OK, true, 5}}), "search sent after the ack must see the write");

    RefSetup busy;
    busy.write(0, 1, 1, 2, busy.key);
    busy.search(0, 2, 0, {k});
    check(busy.result(0, RES_WRITE, 1, ST_BUSY, 1, {}), "BUSY write accepted");
    check(!busy.result(0, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 2}}), "refused write never reaches the table");

    RefSetup fault;
    fault.write(0, 1, 1, 2, fault.key);
    check(!fault.result(0, RES_WRITE, 1, ST_LANE_ERROR, 0, {{LS_TIMEOUT, false, 2}}), "write TIMEOUT without a fault rejected");
    fault.write(0, 1, 1, 2, fault.key);
    FaultRecord record;
    record.kind = FAULT_PARITY;
    record.write = true;
    record.db = 1;
    record.index = 2;
    fault.ref.fault(record);
    check(fault.result(0, RES_WRITE, 1, ST_LANE_ERROR, 0, {{LS_TIMEOUT, false, 2}}), "write TIMEOUT with a fault accepted");
  }

  // Writes around a receiver loss: the one in flight reaches the TCAM and ends FLUSH, the one sent while the link
  // is down is lost, and a write acknowledged after the relock proves nothing about either
  {
    RefSetup setup;
    Seg80 a = seg(0x1100, 0xAAAA), b = seg(0x2200, 0xBBBB), c = seg(0x3300, 0xCCCC), d = seg(0x4400, 0xDDDD);
    setup.write(0, 1, 1, 2, key_from_seg(a));
    setup.ref.rx_down(0);
    setup.write(0, 2, 1, 2, key_from_seg(b));
    setup.write(0, 3, 1, 4, key_from_seg(d));
    check(setup.result(0, RES_WRITE, 1, ST_LANE_ERROR, 0, {{LS_FLUSH, false, 0}}), "write in flight at the loss ends FLUSH");
    setup.ref.rx_up(0);
    setup.write(0, 4, 1, 3, key_from_seg(c));
    check(setup.result(0, RES_WRITE, 4, ST_OK, 0, {{LS_OK, false, 3}}), "write after the relock acknowledged");
    setup.search(0, 5, 0, {a});
    check(setup.result(0, RES_SEARCH, 5, ST_OK, 0, {{LS_OK, true, 2}}), "write before the lost run reached the table");
    setup.search(0, 6, 0, {d});
    check(setup.result(0, RES_SEARCH, 6, ST_OK, 0, {{LS_OK, true, 4}}), "write after the lost run reached the table");
    setup.search(0, 7, 0, {c});
    check(!setup.result(0, RES_SEARCH, 7, ST_OK, 0, {{LS_OK, false, 0}}), "acknowledged write still required");
  }

  // Credits
  {
    RefSetup setup;
    setup.search(0, 1, 0, {k});
    setup.search(0, 2, 0, {k});
    check(setup.credit(0, 1), "credit count below sent accepted");
    check(!setup.credit(0, 0), "credit count going back rejected");
    check(!setup.credit(0, 3), "credit count above sent rejected");
    check(setup.credit(0, 2), "credit count equal to sent accepted");
    uint32_t broken = encode_credit(2) ^ 1;
    check(!setup.ref.check(0, &broken, 1, 0), "credit word with a CRC-6 error rejected");
    check(setup.ref.final_check() == 2, "final check counts both missing results");
    setup.result(0, RES_SEARCH, 1, ST_OK, 0, {{LS_OK, true, 5}});
    setup.result(0, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 5}});
    check(setup.ref.final_check() == 0, "final check passes once every result is in");
    std::vector<uint32_t> lost = encode_search(3, 0, {k});
    lost.back() ^= 4;
    setup.ref.request(0, lost.data(), lost.size(), 0);
    check(setup.ref.final_check() == 1, "lost request must be counted back by link control");
    std::vector<uint32_t> control = encode_control(3);
    setup.ref.request(0, control.data(), control.size(), 0);
    check(setup.credit(0, 3) && setup.ref.final_check() == 0, "lost request freed through the link control count");
    int seq = setup.search(0, 4, 0, {k});
    setup.ref.mark_lost(0, seq);
    check(!setup.result(0, RES_SEARCH, 4, ST_OK, 0, {{LS_OK, true, 5}}), "result of a packet marked lost rejected");
  }
}

void test_reference_rules() {
  Seg80 k = seg_of_key(RefSetup().key, 0);

  // Length mismatch drops the packet
  {
    RefSetup setup;
    std::vector<uint32_t> words = encode_search(1, 0, {k});
    words.insert(words.begin() + 3, 0);
    words.back() = crc32_mpeg2_words(words.data(), words.size() - 1);
    setup.ref.request(0, words.data(), words.size(), 0);
    check(!setup.result(0, RES_SEARCH, 1, ST_BAD, 0, {}), "packet of the wrong length gets no result");
    check(setup.ref.counts(0).lost == 1, "packet of the wrong length counted lost");
  }

  // Check order and lane fields
  {
    RefSetup setup;
    setup.search(0, 1, 0, {k});
    setup.search(0, 1, 15, {k});
    check(!setup.result(0, RES_SEARCH, 1, ST_DUPLICATE, 0, {}), "DUPLICATE for a bad request on a busy context rejected");
    setup.search(0, 2, 0, {k});
    setup.search(0, 2, 15, {k});
    check(setup.result(0, RES_SEARCH, 2, ST_BAD, 0, {}) && setup.result(0, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 5}}),
          "BAD_REQUEST of a duplicate may overtake the request in flight");
    FaultRecord record;
    record.kind = FAULT_DROP;
    record.db = 1;
    record.key = k;
    setup.ref.fault(record);
    setup.search(0, 3, 0, {k});
    check(!setup.result(0, RES_SEARCH, 3, ST_LANE_ERROR, 0, {{LS_TIMEOUT, false, 5}}), "lane error with a nonzero index rejected");
    setup.ref.fault(record);
    setup.search(0, 3, 0, {k});
    check(!setup.result(0, RES_SEARCH, 3, ST_LANE_ERROR, 0, {{LS_TIMEOUT, true, 0}}), "lane error with hit set rejected");
  }

  // Pairs report one status
  {
    RefSetup setup;
    Seg80 high = seg_of_key(setup.wide, 1), low = seg_of_key(setup.wide, 0);
    FaultRecord record;
    record.kind = FAULT_PARITY;
    record.db = 32;
    record.key = low;
    setup.ref.fault(record);
    setup.search(0, 1, 1, {high, low});
    check(!setup.result(0, RES_SEARCH, 1, ST_LANE_ERROR, 1, {{LS_OK, true, 77}, {LS_TIMEOUT, false, 0}}),
          "pair with differing lane statuses rejected");
    setup.ref.fault(record);
    setup.search(0, 1, 1, {high, low});
    check(setup.result(0, RES_SEARCH, 1, ST_LANE_ERROR, 1, {{LS_TIMEOUT, false, 0}, {LS_TIMEOUT, false, 0}}),
          "pair TIMEOUT accepted for a fault on its odd lane");
    check(setup.ref.counts(0).timeout_lanes == 2, "pair TIMEOUT counts both segments");
  }

  // Writes of both links on one entry, order free
  {
    RefSetup setup;
    Key other = key_from_seg(seg(0x00AB, 0x9999));
    setup.write(0, 1, 1, 2, setup.key);
    setup.write(1, 1, 1, 2, other);
    setup.result(0, RES_WRITE, 1, ST_OK, 0, {{LS_OK, false, 2}});
    setup.result(1, RES_WRITE, 1, ST_OK, 0, {{LS_OK, false, 2}});
    setup.search(0, 2, 0, {k});
    setup.search(0, 3, 0, {k});
    check(setup.result(0, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 2}}), "entry written by both links: link A's write last");
    check(setup.result(0, RES_SEARCH, 3, ST_OK, 0, {{LS_OK, true, 5}}), "entry written by both links: link B's write last");
    setup.search(0, 4, 0, {k});
    check(!setup.result(0, RES_SEARCH, 4, ST_OK, 0, {{LS_OK, true, 10}}), "entry written by both links: old content gone");

    // A write acknowledged with a lane error may or may not be in the table
    RefSetup u;
    FaultRecord record;
    record.kind = FAULT_DROP;
    record.write = true;
    record.db = 1;
    record.index = 2;
    u.ref.fault(record);
    u.write(0, 1, 1, 2, u.key);
    u.result(0, RES_WRITE, 1, ST_LANE_ERROR, 0, {{LS_TIMEOUT, false, 0}});
    u.search(0, 2, 0, {k});
    u.search(0, 3, 0, {k});
    check(u.result(0, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 2}}) && u.result(0, RES_SEARCH, 3, ST_OK, 0, {{LS_OK, true, 5}}),
          "write with a timed-out ack may or may not be in the table");
  }
}

// GENERATORS
void test_generator() {
  TrafficGenerator generator(traffic_config(Traffic::Reference), 11);
  const int total = 200000;
  int lanes[5] = {};
  int multi = 0, paired = 0, writes = 0, per_link[2] = {};
  bool decoded_ok = true;
  int64_t last = 0;
  for (int i = 0; i < total; i++) {
    RequestSpec spec = generator.next_arrival();
    DecodedRequest decoded = decode_request(spec.words.data(), spec.words.size());
    decoded_ok &= decoded.crc_ok && decoded.length_ok && decoded.request.context == spec.context;
    per_link[spec.link]++;
    last = spec.arrival_ps;
    if (spec.is_write) {
      writes++;
      continue;
    }
    lanes[spec.lanes]++;
    if (spec.lanes >= 2) {
      multi++;
      paired += spec.pair01 || spec.pair23;
    }
    Profile profile = decode_profile(generator.profile_value(spec.link, spec.profile));
    decoded_ok &= profile.valid && profile.nseg == spec.nseg && profile.nseg == decoded.request.nseg_field;
  }
  int searches = total - writes;
  double mix[4] = {0.28, 0.40, 0.16, 0.16};
  for (int n = 1; n <= 4; n++)
    check(std::fabs(double(lanes[n]) / searches - mix[n - 1]) < 0.005, "reference mix share of " + std::to_string(n) + " lanes");
  check(std::fabs(double(paired) / multi - 1.0 / 3) < 0.01, "a third of multi-lane requests carry a pair");
  double microseconds = double(last) / 1e6;
  double slots = microseconds * kCommandSlotsPerUs;
  check(std::fabs(writes / slots - 0.02) < 0.002, "writes take 2% of command slots");
  for (int link = 0; link < 2; link++)
    check(std::fabs((per_link[link] - writes / 2.0) / microseconds - 12.0) < 0.15,
          "12 M searches/s on link " + std::to_string(link));
  check(decoded_ok, "every generated packet decodes with a valid profile");
  double mean_lanes = double(lanes[1] + 2 * lanes[2] + 3 * lanes[3] + 4 * lanes[4]) / searches;
  check(std::fabs(mean_lanes - 2.2) < 0.01, "mean of 2.2 lanes per request");

  // One-lane line rate on link A
  TrafficGenerator line(traffic_config(Traffic::OneLaneA), 3);
  bool back_to_back = true;
  int64_t previous = 0;
  for (int i = 0; i < 1000; i++) {
    RequestSpec spec = line.next_arrival();
    back_to_back &= spec.link == 0 && spec.nseg == 1 && !spec.is_write;
    if (i > 0) back_to_back &= spec.arrival_ps - previous == 5 * kWordPs;
    previous = spec.arrival_ps;
  }
  check(back_to_back, "one-lane line rate sends five-word packets back to back on link A");

  // Four-lane and three-lane bursts
  for (Traffic traffic : {Traffic::FourLane, Traffic::ThreeLane}) {
    TrafficGenerator burst(traffic_config(traffic), 4);
    int want = traffic == Traffic::FourLane ? 4 : 3;
    bool shape = true;
    for (int i = 0; i < 1000; i++) {
      RequestSpec spec = burst.next_arrival();
      shape &= spec.is_write || spec.lanes == want;
    }
    check(shape, std::to_string(want) + "-lane burst shape");
  }

  // Four-lane line rate without writes, kept through a change of the search rate
  TrafficGenerator searches_only(traffic_config(Traffic::FourLane), 4);
  searches_only.set_write_rate(0, 0);
  searches_only.set_write_rate(1, 0);
  searches_only.set_search_rate(0, -1);
  int stray_writes = 0;
  for (int i = 0; i < 20000; i++) stray_writes += searches_only.next_arrival().is_write;
  check(stray_writes == 0, "four-lane line rate with the write rate set to zero sends no write");

  // Split
  TrafficGenerator split(traffic_config(Traffic::Split), 5);
  int split_count[2] = {};
  int64_t split_last = 0;
  for (int i = 0; i < 100000; i++) {
    RequestSpec spec = split.next_arrival();
    split_count[spec.link]++;
    split_last = spec.arrival_ps;
  }
  double split_us = double(split_last) / 1e6;
  check(std::fabs(split_count[0] / split_us - 15.5 - 0.167) < 0.3 && std::fabs(split_count[1] / split_us - 8.5 - 0.167) < 0.3,
        "15.5/8.5 split rates");

  // Processor side: credits, contexts and link control
  TrafficConfig config = traffic_config(Traffic::Reference);
  config.line_rate[0] = true;
  TrafficGenerator processor(config, 6);
  RequestSpec spec;
  int made = 0;
  while (processor.make(0, 0, spec) && made < 2000) made++;
  check(made == kCredits, "generator stops at 512 credits");
  processor.set_freed(0, 10);
  int more = 0;
  while (processor.make(0, 0, spec)) more++;
  check(more == 10, "freed count returns credits");
  check(processor.make(0, 5000000, spec) && spec.type == REQ_CONTROL &&
            decode_request(spec.words.data(), spec.words.size()).request.sent_count == 522,
        "periodic link control carries the sent count");
  processor.request_control(0);
  check(processor.make(0, 5000001, spec) && spec.type == REQ_CONTROL, "link control after relock");
}

// END TO END: generator, TCAM port and reference against an in-order device written here
struct LoopDevice {
  TcamTable table;
  TcamPort port{table, 99};
  Reference& ref;
  const TrafficGenerator& generator;
  int latency = 16;
  int tag = 0;
  uint64_t freed[2] = {0, 0};
  bool corrupt_index = false;
  int timeouts = 0;

  LoopDevice(Reference& reference, const TrafficGenerator& gen) : ref(reference), generator(gen) {
    port.set_latency(latency);
    port.set_late_delay(60);
  }

  std::vector<TcamResponse> run(const TcamCommand& command) {
    std::array<Beat72, 6> beats = encode_command(command);
    std::vector<TcamResponse> got;
    for (int i = 0; i < 6 + latency + 8; i++) {
      bool valid = i < 6;
      Beat72 beat = valid ? beats[size_t(i)] : Beat72();
      uint64_t out = port.cycle(true, valid, i == 0, beat, valid ? beat_parity(beat) : 0);
      if (!out) continue;
      TcamResponse response = decode_response(out);
      if (!response.parity_ok || response.tag != command.tag) continue;
      bool seen = false;
      for (const TcamResponse& earlier : got) seen |= earlier.lane == response.lane;
      if (!seen) got.push_back(response);
    }
    return got;
  }

  std::vector<uint32_t> serve(int link, const std::vector<uint32_t>& words) {
    DecodedRequest decoded = decode_request(words.data(), words.size());
    const Request& request = decoded.request;
    Result result;
    result.context = request.context;
    result.type = request.type == REQ_WRITE ? RES_WRITE : RES_SEARCH;
    freed[link]++;

    if (!decoded.crc_ok || !decoded.length_ok) return {};

    Profile profile = decode_profile(generator.profile_value(link, request.profile));
    bool bad = request.type == REQ_RESERVED || (request.type == REQ_SEARCH && (!profile.valid || profile.nseg != request.nseg_field));
    if (bad) {
      result.status = ST_BAD;
      result.nseg_minus1 = request.nseg_field - 1;
      return encode_result(result);
    }

    TcamCommand command;
    command.tag = tag++ & 0xFF;
    if (request.type == REQ_WRITE) {
      command.opcode = OP_WRITE;
      command.lane_valid = 1;
      command.db[0] = request.db;
      command.index = request.index;
      command.wide = request.nseg_field == 4;
      command.data = command.wide ? key_from_pair(request.segs[0], request.segs[1]) : key_from_seg(request.segs[0]);
      command.mask = command.wide ? key_from_pair(request.segs[2], request.segs[3]) : key_from_seg(request.segs[1]);
    } else {
      command.lane_valid = (1 << profile.nseg) - 1;
      command.pair01 = profile.pair01;
      command.pair23 = profile.pair23;
      for (int s = 0; s < profile.nseg; s++) {
        bool paired = (s < 2 && profile.pair01) || (s >= 2 && profile.pair23);
        command.db[s] = profile.db[paired ? (s & ~1) : s];
        command.key[s] = request.segs[size_t(s)];
      }
    }

    int lanes = request.type == REQ_WRITE ? 1 : profile.nseg;
    std::vector<TcamResponse> got = run(command);
    result.nseg_minus1 = request.type == REQ_WRITE ? 0 : lanes - 1;
    result.status = ST_OK;
    for (int lane = 0; lane < lanes; lane++) {
      LaneField field;
      field.lane_status = LS_TIMEOUT;
      for (const TcamResponse& response : got) {
        if (response.lane != lane) continue;
        field.lane_status = response.error ? LS_TCAM_ERROR : LS_OK;
        field.hit = response.hit;
        field.index = response.index;
        if (corrupt_index && field.hit) field.index ^= 1;
      }
      if (request.type == REQ_WRITE) field.index = request.index;
      result.lanes.push_back(field);
    }

    // Both segments of a pair report the first lane error of the two
    for (int lane = 0; lane + 1 < lanes; lane += 2) {
      bool paired = (lane == 0 && command.pair01) || (lane == 2 && command.pair23);
      if (!paired) continue;
      LaneField& high = result.lanes[size_t(lane)];
      LaneField& low = result.lanes[size_t(lane) + 1];
      if (high.lane_status == LS_OK) high = low;
      else low = high;
    }
    for (LaneField& field : result.lanes) {
      if (field.lane_status == LS_OK) continue;
      if (field.lane_status == LS_TIMEOUT) timeouts++;
      field.hit = false;
      if (request.type != REQ_WRITE) field.index = 0;
      result.status = ST_LANE_ERROR;
    }
    return encode_result(result);
  }
};

void run_loop(int requests, bool with_faults, bool corrupt_index, int& failures, int& timeouts, Reference::Counts& totals) {
  TrafficConfig config = traffic_config(Traffic::Reference);
  config.bad_per_million = 5000;
  config.write_per_us[0] = config.write_per_us[1] = 1.0;
  config.entries_per_db = 64;
  TrafficGenerator generator(config, 21);
  Reference ref;
  LoopDevice device(ref, generator);
  device.corrupt_index = corrupt_index;
  for (const PreloadEntry& entry : generator.preload()) {
    device.table.write(entry.db, entry.index, entry.wide, entry.data, entry.mask);
    ref.preload(entry.db, entry.index, entry.wide, entry.data, entry.mask);
  }
  for (int link = 0; link < 2; link++)
    for (int k = 0; k < kProfiles; k++) ref.set_profile(link, k, generator.profile_value(link, k));
  device.port.on_fault([&](const FaultRecord& record) { ref.fault(record); });
  if (with_faults) {
    device.port.set_fault_rate(FAULT_DROP, 10000);
    device.port.set_fault_rate(FAULT_LATE, 5000);
    device.port.set_fault_rate(FAULT_DUP, 5000);
    device.port.set_fault_rate(FAULT_PARITY, 5000);
    device.port.set_fault_rate(FAULT_ERROR, 5000);
  }

  failures = 0;
  for (int i = 0; i < requests; i++) {
    RequestSpec spec = generator.next_arrival();
    ref.request(spec.link, spec.words.data(), spec.words.size(), spec.arrival_ps);
    std::vector<uint32_t> result = device.serve(spec.link, spec.words);
    if (!result.empty() && !ref.check(spec.link, result.data(), result.size(), spec.arrival_ps)) {
      if (failures++ < 3 && !corrupt_index) std::printf("  loop: %s\n", ref.reason().c_str());
    }
    if (i % 100 == 99) {
      uint32_t word = encode_credit(int(device.freed[spec.link] & 0xFFF));
      if (!ref.check(spec.link, &word, 1, spec.arrival_ps)) failures++;
    }
  }
  for (int link = 0; link < 2; link++) {
    uint32_t word = encode_credit(int(device.freed[link] & 0xFFF));
    if (!ref.check(link, &word, 1, 0)) {
      if (!corrupt_index) std::printf("  loop credit: %s\n", ref.reason().c_str());
      failures++;
    }
  }
  int final_failures = ref.final_check();
  if (final_failures && !corrupt_index) std::printf("  loop end: %s\n", ref.reason().c_str());
  failures += final_failures;
  timeouts = device.timeouts;
  totals = ref.counts(0);
  const Reference::Counts& b = ref.counts(1);
  totals.timeout_lanes += b.timeout_lanes;
  totals.error_lanes += b.error_lanes;
  totals.write_acks += b.write_acks;
  totals.bad += b.bad;
  totals.results += b.results;
}

void test_loop() {
  int failures = 0, timeouts = 0;
  Reference::Counts totals;
  run_loop(20000, false, false, failures, timeouts, totals);
  check(failures == 0 && totals.results > 0, "end-to-end loop without faults passes");
  check(totals.write_acks > 0 && totals.bad > 0, "loop covers write acks and bad requests");

  run_loop(20000, true, false, failures, timeouts, totals);
  check(failures == 0, "end-to-end loop with dropped, late, duplicated and corrupted beats passes");
  check(totals.timeout_lanes > 200 && totals.timeout_lanes == uint64_t(timeouts) && totals.error_lanes > 50,
        "loop accepted " + std::to_string(totals.timeout_lanes) + " TIMEOUT and " +
            std::to_string(totals.error_lanes) + " TCAM_ERROR lanes, device gave " + std::to_string(timeouts) + " TIMEOUT");

  run_loop(2000, false, true, failures, timeouts, totals);
  check(failures > 100, "loop catches a device that returns wrong indices (" + std::to_string(failures) + ")");
}

// CONCURRENT DEVICE: requests overlap, contexts collide, both links race on the table
struct ConcurrentRun {
  int failures = 0;
  uint64_t duplicates = 0, busy = 0, bad = 0, checked = 0, lost = 0;
  int final_failures = 0;
};

ConcurrentRun run_concurrent(int steps, bool skip_slot_credit) {
  TrafficConfig config = traffic_config(Traffic::Reference);
  config.dup_per_million = 40000;
  config.bad_per_million = 5000;
  config.crc_error_per_million = 3000;
  config.write_per_us[0] = config.write_per_us[1] = 1.5;
  config.entries_per_db = 32;
  config.hot_entries = 4;
  config.control_interval_ps = 2000000;
  TrafficGenerator generator(config, 33);
  Reference ref;
  TcamTable table;
  for (const PreloadEntry& entry : generator.preload()) {
    table.write(entry.db, entry.index, entry.wide, entry.data, entry.mask);
    ref.preload(entry.db, entry.index, entry.wide, entry.data, entry.mask);
  }
  for (int link = 0; link < 2; link++)
    for (int k = 0; k < kProfiles; k++) ref.set_profile(link, k, generator.profile_value(link, k));
  ref.on_context_free([&](int link, int context) { generator.release_context(link, context); });
  ref.on_freed([&](int link, uint64_t freed) { generator.set_freed(link, freed); });

  struct Issued {
    int link;
    int context;
    std::vector<uint32_t> packet;
  };
  std::deque<Request> admitted[2];
  std::deque<Issued> issued;
  std::deque<std::vector<uint32_t>> out[2];
  std::set<int> busy_contexts[2];
  uint64_t freed[2] = {0, 0}, received[2] = {0, 0};
  std::mt19937_64 random(77);
  ConcurrentRun run;

  auto send = [&](int link, const std::vector<uint32_t>& packet) {
    run.checked++;
    if (!ref.check(link, packet.data(), packet.size(), 0) && run.failures++ < 3)
      std::printf("  concurrent: %s\n", ref.reason().c_str());
  };

  auto immediate = [&](int link, const Request& request, int status) {
    Result result;
    result.type = request.type == REQ_WRITE ? RES_WRITE : RES_SEARCH;
    result.context = request.context;
    result.status = status;
    result.nseg_minus1 = request.nseg_field - 1;
    out[link].push_back(encode_result(result));
    freed[link]++;
  };

  auto execute = [&](int link, const Request& request) {
    Result result;
    result.context = request.context;
    if (request.type == REQ_WRITE) {
      bool wide = request.nseg_field == 4;
      Key data = wide ? key_from_pair(request.segs[0], request.segs[1]) : key_from_seg(request.segs[0]);
      Key mask = wide ? key_from_pair(request.segs[2], request.segs[3]) : key_from_seg(request.segs[1]);
      bool ok = table.write(request.db, request.index, wide, data, mask);
      result.type = RES_WRITE;
      result.status = ok ? ST_OK : ST_LANE_ERROR;
      result.lanes = {{ok ? LS_OK : LS_TCAM_ERROR, false, ok ? request.index : 0}};
    } else {
      Profile profile = decode_profile(generator.profile_value(link, request.profile));
      result.nseg_minus1 = profile.nseg - 1;
      for (int s = 0; s < profile.nseg; s++) {
        bool paired = (s < 2 && profile.pair01) || (s >= 2 && profile.pair23);
        int even = paired ? (s & ~1) : s;
        Key key = paired ? key_from_pair(request.segs[size_t(even)], request.segs[size_t(even) + 1])
                         : key_from_seg(request.segs[size_t(s)]);
        SearchResult found = table.search(profile.db[even], paired, key);
        result.lanes.push_back({found.error ? LS_TCAM_ERROR : LS_OK, found.hit, found.index});
        if (found.error) result.status = ST_LANE_ERROR;
      }
    }
    if (!skip_slot_credit) freed[link]++;
    issued.push_back({link, request.context, encode_result(result)});
  };

  int64_t now = 0;
  for (int step = 0; step < steps || !issued.empty() || !admitted[0].empty() || !admitted[1].empty() ||
                     !out[0].empty() || !out[1].empty();
       step++) {
    now += 20000;
    if (step == steps) {
      generator.set_search_rate(0, 0);
      generator.set_search_rate(1, 0);
    }

    // Packets in
    for (int link = 0; link < 2; link++) {
      RequestSpec spec;
      if (!generator.make(link, now, spec)) continue;
      ref.request(link, spec.words.data(), spec.words.size(), now, spec.dup);
      if (spec.type != REQ_CONTROL && !ref.has_outstanding(link, spec.context))
        generator.release_context(link, spec.context);

      DecodedRequest decoded = decode_request(spec.words.data(), spec.words.size());
      if (!decoded.crc_ok || !decoded.length_ok) continue;
      const Request& request = decoded.request;
      if (request.type == REQ_CONTROL) {
        freed[link] += (uint64_t(request.sent_count) - received[link]) & 0xFFF;
        received[link] = uint64_t(request.sent_count);
        continue;
      }
      received[link] = (received[link] + 1) & 0xFFF;

      Profile profile = decode_profile(generator.profile_value(link, request.profile));
      bool bad = request.type == REQ_RESERVED ||
                 (request.type == REQ_SEARCH && (!profile.valid || profile.nseg != request.nseg_field)) ||
                 (request.type == REQ_WRITE && request.nseg_field != 2 && request.nseg_field != 4);
      if (bad) {
        immediate(link, request, ST_BAD);
      } else if (busy_contexts[link].count(request.context)) {
        immediate(link, request, ST_DUPLICATE);
      } else if (random() % 40 == 0) {
        immediate(link, request, ST_BUSY);
      } else {
        busy_contexts[link].insert(request.context);
        admitted[link].push_back(request);
      }
    }

    // Issue, links interleaved at random, each link in arrival order
    if (random() % 4 != 0) {
      int link = int(random() & 1);
      if (admitted[link].empty()) link ^= 1;
      if (!admitted[link].empty()) {
        execute(link, admitted[link].front());
        admitted[link].pop_front();
      }
    }

    // Complete in issue order, retire, then results and credit words out
    if (!issued.empty() && random() % 4 != 0) {
      out[issued.front().link].push_back(issued.front().packet);
      busy_contexts[issued.front().link].erase(issued.front().context);
      issued.pop_front();
    }
    for (int link = 0; link < 2; link++) {
      if (!out[link].empty()) {
        send(link, out[link].front());
        out[link].pop_front();
      }
      if (step % 50 == link) {
        uint32_t word = encode_credit(int(freed[link] & 0xFFF));
        send(link, {word});
      }
    }
  }

  // Final link control and credit words
  for (int link = 0; link < 2; link++) {
    generator.request_control(link);
    RequestSpec spec;
    generator.make(link, now, spec);
    ref.request(link, spec.words.data(), spec.words.size(), now);
    DecodedRequest decoded = decode_request(spec.words.data(), spec.words.size());
    freed[link] += (uint64_t(decoded.request.sent_count) - received[link]) & 0xFFF;
    send(link, {encode_credit(int(freed[link] & 0xFFF))});
  }
  run.final_failures = ref.final_check();
  if (run.final_failures && !skip_slot_credit) std::printf("  concurrent end: %s\n", ref.reason().c_str());
  for (int link = 0; link < 2; link++) {
    run.duplicates += ref.counts(link).duplicate;
    run.busy += ref.counts(link).busy;
    run.bad += ref.counts(link).bad;
    run.lost += ref.counts(link).lost;
  }
  return run;
}

void test_concurrent() {
  ConcurrentRun run = run_concurrent(100000, false);
  std::printf("  concurrent: %llu packets checked, DUPLICATE %llu, BUSY %llu, BAD_REQUEST %llu, lost %llu\n", (unsigned long long)run.checked, (unsigned long long)run.duplicates, (unsigned long long)run.busy, (unsigned long long)run.bad, (unsigned long long)run.lost);
  check(run.failures == 0 && run.final_failures == 0, "concurrent device with colliding contexts and racing writes passes");
  check(run.duplicates > 100 && run.busy > 100 && run.bad > 50 && run.lost > 20,
        "concurrent run covers DUPLICATE " + std::to_string(run.duplicates) + ", BUSY " + std::to_string(run.busy) +
            ", BAD_REQUEST " + std::to_string(run.bad) + ", lost " + std::to_string(run.lost));

  ConcurrentRun leak = run_concurrent(20000, true);
  check(leak.failures + leak.final_failures > 0, "device that never returns slot credits is caught");
}

// C API
void test_c_api() {
  void* model = kt_create(3, KT_TRAFFIC_REFERENCE);
  uint32_t words[13];
  int seq = -1;
  check(kt_next_request(model, 0, 0, words, &seq) == 0, "nothing due at time zero");
  long long due = kt_next_time(model, 0);
  int count = kt_next_request(model, 0, due, words, &seq);
  check(count >= 5 && count <= 13 && seq == 0, "first request of link A through the C API");
  DecodedRequest decoded = decode_request(words, size_t(count));
  check(decoded.crc_ok && decoded.length_ok, "C API request decodes");
  check(kt_profile_entry(model, 0, 0) >> 28 == 1 && kt_profile_entry(model, 1, 15) == 0, "profile table values");

  // Run the request through the pin model and answer it
  const Request& request = decoded.request;
  if (request.type == REQ_SEARCH) {
    Profile profile = decode_profile(uint32_t(kt_profile_entry(model, 0, request.profile)));
    TcamCommand command;
    command.tag = 1;
    command.lane_valid = (1 << profile.nseg) - 1;
    command.pair01 = profile.pair01;
    command.pair23 = profile.pair23;
    for (int s = 0; s < profile.nseg; s++) {
      bool paired = (s < 2 && profile.pair01) || (s >= 2 && profile.pair23);
      command.db[s] = profile.db[paired ? (s & ~1) : s];
      command.key[s] = request.segs[size_t(s)];
    }
    std::array<Beat72, 6> beats = encode_command(command);
    Result result;
    result.context = request.context;
    result.nseg_minus1 = profile.nseg - 1;
    result.lanes.resize(size_t(profile.nseg));
    for (int cycle = 0; cycle < 40; cycle++) {
      uint32_t rsp[2] = {0, 0};
      Beat72 beat = cycle < 6 ? beats[size_t(cycle)] : Beat72();
      kt_tcam_cycle(model, 1, cycle < 6, cycle == 0, beat.w, cycle < 6 ? beat_parity(beat) : 0, rsp);
      uint64_t value = uint64_t(rsp[0]) | (uint64_t(rsp[1]) << 32);
      if (!value) continue;
      TcamResponse response = decode_response(value);
      result.lanes[size_t(response.lane)].hit = response.hit;
      result.lanes[size_t(response.lane)].index = response.index;
    }
    std::vector<uint32_t> packet = encode_result(result);
    uint32_t predicted[8];
    int predicted_count = kt_expected_result(model, 0, seq, predicted);
    check(std::vector<uint32_t>(predicted, predicted + predicted_count) == packet, "C API expected result words");
    uint32_t slots[8] = {};
    std::copy(packet.begin(), packet.end(), slots);
    check(kt_check_result(model, 0, slots, int(packet.size()), due + 500000) == 0,
          std::string("C API result accepted ") + kt_last_reason(model));
    check(kt_count(model, 0, KT_CNT_PASSED) == 1 && kt_count(model, -1, KT_CNT_TCAM_COMMANDS) == 1,
          "C API counters");
  }
  // Stateless encoders of the C API
  uint32_t segs[10] = {};
  segs[0] = 0xCDEF0011;
  segs[1] = 0x456789AB;
  segs[2] = 0x0123;
  uint32_t packet[13];
  int length = kt_encode_search(0x123, 5, 1, segs, packet);
  check(std::vector<uint32_t>(packet, packet + length) == vector_words("search_packet"), "C API search encoder");
  uint32_t data[5] = {0x0000FFFF, 0x0000FFFF, 0xFFFF, 0, 0}, mask[5] = {~0u, ~0u, 0, 0, 0};
  length = kt_encode_write(0x7FF, 0x2A, 0xABCDEF, 0, data, mask, packet);
  check(std::vector<uint32_t>(packet, packet + length) == vector_words("write_packet"), "C API write encoder");
  length = kt_encode_control(0x9C4, packet);
  check(std::vector<uint32_t>(packet, packet + length) == vector_words("control_packet"), "C API control encoder");
  check(uint32_t(kt_crc32(packet, 1)) == packet[1], "C API CRC-32");
  check(std::vector<uint32_t>{uint32_t(kt_credit_word(0x5A5))} == vector_words("credit_word"), "C API credit word");
  uint32_t fields[4] = {0x100BEEF | (0x2000000u << 28), 0x2000000u >> 4, 0, 0};
  uint32_t result_words[8];
  length = kt_encode_result(RES_SEARCH, 0x123, ST_LANE_ERROR, 1, fields, result_words);
  check(std::vector<uint32_t>(result_words, result_words + length) == vector_words("result_lane_error"),
        "C API result encoder");
  int type = -1, context = -1, status = -1, nseg_minus1 = -1;
  uint32_t back[4];
  check(kt_decode_result(result_words, length, &type, &context, &status, &nseg_minus1, back) == 0 && context == 0x123 &&
            status == ST_LANE_ERROR && nseg_minus1 == 1 && back[0] == fields[0] && back[1] == fields[1],
        "C API result decoder");
  result_words[1] ^= 2;
  check(kt_decode_result(result_words, length, &type, &context, &status, &nseg_minus1, back) == 1,
        "C API result decoder finds a CRC error");

  uint32_t junk[8] = {0x12345};
  check(kt_check_result(model, 1, junk, 1, 0) == 1 && std::string(kt_last_reason(model)).size() > 0,
        "C API rejects a bad packet with a reason");
  check(kt_check_result(model, 1, junk, 9, 0) == 1, "C API rejects an overlong packet");
  kt_destroy(model);
}

// PRIORITY CLASS
void test_priority() {
  Seg80 k = seg_of_key(RefSetup().key, 0);

  // Header bit 29 of a search
  std::vector<uint32_t> plain = encode_search(0x345, 3, {k});
  std::vector<uint32_t> urgent = encode_search(0x345, 3, {k}, 1);
  DecodedRequest decoded = decode_request(urgent.data(), urgent.size());
  check(urgent[0] == (plain[0] | (1u << 29)) && decoded.crc_ok && decoded.request.prio == 1 &&
            decode_request(plain.data(), plain.size()).request.prio == 0,
        "priority bit is header word 0 bit 29");
  uint32_t segs[10] = {uint32_t(k.lo), uint32_t(k.lo >> 32), k.hi};
  uint32_t words[13];
  int count = kt_encode_priority_search(0x345, 3, 1, segs, words);
  check(count == int(urgent.size()) && std::equal(urgent.begin(), urgent.end(), words),
        "C API priority search encoder");
  count = kt_encode_search(0x345, 3, 1, segs, words);
  check(count == int(plain.size()) && std::equal(plain.begin(), plain.end(), words),
        "C API search encoder leaves the bit clear");

  // Results as for a normal search
  {
    RefSetup setup;
    setup.ref.set_priority_class(true);
    setup.priority_search(0, 7, 0, {k});
    check(!setup.result(0, RES_SEARCH, 7, ST_OK, 0, {{LS_OK, true, 10}}), "priority search: higher matching index rejected");
    setup.priority_search(0, 7, 0, {k});
    check(setup.result(0, RES_SEARCH, 7, ST_OK, 0, {{LS_OK, true, 5}}), "priority search: lowest matching index accepted");
    setup.priority_search(0, 8, 0, {k});
    check(setup.result(0, RES_SEARCH, 8, ST_BUSY, 0, {}) && setup.ref.counts(0).busy == 1 &&
              setup.ref.counts(0).priority_busy == 1 && setup.ref.counts(0).priority_searches == 3,
          "BUSY to a priority search counted in both classes' counts");
    setup.search(0, 9, 0, {k});
    check(setup.result(0, RES_SEARCH, 9, ST_BUSY, 0, {}) && setup.ref.counts(0).priority_busy == 1,
          "BUSY to a normal search not counted as priority");
  }

  // Overtaking its own link's write: old or new entry before the ack, new entry after it
  {
    RefSetup setup;
    setup.ref.set_priority_class(true);
    setup.write(0, 1, 1, 2, setup.key);
    setup.priority_search(0, 2, 0, {k});
    setup.priority_search(0, 3, 0, {k});
    setup.search(0, 4, 0, {k});
    check(setup.result(0, RES_WRITE, 1, ST_OK, 0, {{LS_OK, false, 2}}), "write ack accepted");
    check(setup.result(0, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 5}}),
          "priority search sent before the write's ack may see the old entry");
    check(setup.result(0, RES_SEARCH, 3, ST_OK, 0, {{LS_OK, true, 2}}),
          "priority search sent before the write's ack may see the new entry");
    check(!setup.result(0, RES_SEARCH, 4, ST_OK, 0, {{LS_OK, true, 5}}),
          "normal search behind the write still must see it");
    setup.priority_search(0, 5, 0, {k});
    check(!setup.result(0, RES_SEARCH, 5, ST_OK, 0, {{LS_OK, true, 5}}),
          "priority search sent after the write's ack must see the new entry");
    setup.priority_search(0, 6, 0, {k});
    check(setup.result(0, RES_SEARCH, 6, ST_OK, 0, {{LS_OK, true, 2}}),
          "priority search sent after the write's ack sees the new entry");
  }

  // Two writes of one link apply in order, so a priority search never sees the second without the first
  {
    RefSetup setup;
    setup.ref.set_priority_class(true);
    Seg80 a = seg(0x1100, 0xAAAA);
    setup.write(0, 1, 1, 2, setup.key);
    setup.write(0, 2, 1, 1, key_from_seg(a));
    setup.write(0, 3, 1, 2, key_from_seg(a));
    setup.priority_search(0, 4, 0, {k});
    setup.priority_search(0, 5, 0, {k});
    check(setup.result(0, RES_SEARCH, 4, ST_OK, 0, {{LS_OK, true, 2}}), "priority search may see the first write alone");
    check(setup.result(0, RES_SEARCH, 5, ST_OK, 0, {{LS_OK, true, 5}}), "priority search may see none of them");
    setup.priority_search(0, 6, 0, {a});
    check(!setup.result(0, RES_SEARCH, 6, ST_OK, 0, {{LS_OK, true, 2}}),
          "priority search never sees a later write of its link without the earlier one");
  }

  // Class disabled: the bit is ignored and the search keeps its link's order
  {
    RefSetup setup;
    setup.write(0, 1, 1, 2, setup.key);
    setup.priority_search(0, 2, 0, {k});
    check(setup.result(0, RES_WRITE, 1, ST_OK, 0, {{LS_OK, false, 2}}) &&
              !setup.result(0, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 5}}),
          "bit ignored with the class disabled: search behind a write must see it");
  }

  // The bit on a table write is ignored
  {
    RefSetup setup;
    setup.ref.set_priority_class(true);
    std::vector<uint32_t> write = encode_write(1, 1, 2, false, setup.key, full_mask(false));
    write[0] |= 1u << 29;
    write.back() = crc32_mpeg2_words(write.data(), write.size() - 1);
    setup.ref.request(0, write.data(), write.size(), 0);
    setup.search(0, 2, 0, {k});
    check(setup.result(0, RES_WRITE, 1, ST_OK, 0, {{LS_OK, false, 2}}) && setup.ref.counts(0).priority_searches == 0 &&
              !setup.result(0, RES_SEARCH, 2, ST_OK, 0, {{LS_OK, true, 5}}),
          "write with bit 29 set is an ordinary write");
  }

  // Generator share
  {
    TrafficConfig config = traffic_config(Traffic::Reference);
    TrafficGenerator without(config, 21);
    config.priority_share[0] = config.priority_share[1] = 0.01;
    TrafficGenerator with(config, 21);
    const int total = 100000;
    int searches = 0, marked = 0;
    bool same = true, flagged = true;
    for (int i = 0; i < total; i++) {
      RequestSpec a = without.next_arrival();
      RequestSpec b = with.next_arrival();
      DecodedRequest decoded_b = decode_request(b.words.data(), b.words.size());
      flagged &= decoded_b.crc_ok && (decoded_b.request.prio == 1) == b.priority && !(b.priority && b.is_write);
      std::vector<uint32_t> cleared = b.words;
      cleared[0] &= ~(1u << 29);
      cleared.back() = crc32_mpeg2_words(cleared.data(), cleared.size() - 1);
      same &= a.link == b.link && a.arrival_ps == b.arrival_ps && a.words == cleared && !a.priority;
      if (!b.is_write) {
        searches++;
        marked += b.priority;
      }
    }
    check(same, "priority share changes only bit 29 and the CRC of the generated stream");
    check(flagged, "generated priority searches carry the bit and a good CRC, writes never");
    check(std::fabs(double(marked) / searches - 0.01) < 0.0015,
          "priority share of 1%: " + std::to_string(marked) + " of " + std::to_string(searches));
  }

  // C API share and counters
  {
    void* model = kt_create(5, KT_TRAFFIC_REFERENCE);
    kt_set_priority_share(model, 1, 500000);
    int marked[2] = {0, 0}, sent[2] = {0, 0};
    long long now = 0;
    for (int step = 0; step < 4000; step++) {
      now += 100000;
      for (int link = 0; link < 2; link++) {
        int seq = 0;
        int n = kt_next_request(model, link, now, words, &seq);
        if (n <= 0 || (words[0] >> 30) != REQ_SEARCH) continue;
        sent[link]++;
        marked[link] += (words[0] >> 29) & 1;
      }
    }
    check(marked[0] == 0 && marked[1] > sent[1] / 3 && marked[1] < 2 * sent[1] / 3 &&
              kt_count(model, 1, KT_CNT_PRIORITY) == marked[1] && kt_count(model, 0, KT_CNT_PRIORITY) == 0,
          "C API priority share per link and its counter");
    kt_destroy(model);
  }
}

// C API LOOP: every step through the calls the testbench uses
void test_c_api_loop(int seed = 8, int priority_per_million = 0) {
  void* model = kt_create(seed, KT_TRAFFIC_REFERENCE);
  kt_set_error_rates(model, 0, 3000, 3000);
  if (priority_per_million > 0) {
    kt_set_priority_class(model, 1);
    kt_set_priority_share(model, -1, priority_per_million);
  }
  kt_tcam_fault_rate(model, KT_FAULT_DROP, 10000);
  kt_tcam_fault_rate(model, KT_FAULT_PARITY, 5000);
  uint64_t freed[2] = {0, 0}, received[2] = {0, 0};
  int tag = 0, failures = 0, served = 0;
  long long now = 0;

  auto answer = [&](int link, const std::vector<uint32_t>& packet) {
    uint32_t slots[8] = {};
    std::copy(packet.begin(), packet.end(), slots);
    if (kt_check_result(model, link, slots, int(packet.size()), now) != 0 && failures++ < 3)
      std::printf("  C API loop: %s\n", kt_last_reason(model));
  };

  auto serve = [&](int link, const uint32_t* words, int count) {
    DecodedRequest decoded = decode_request(words, size_t(count));
    if (!decoded.crc_ok) return;
    const Request& request = decoded.request;
    if (request.type == REQ_CONTROL) {
      freed[link] += (uint64_t(request.sent_count) - received[link]) & 0xFFF;
      received[link] = uint64_t(request.sent_count);
      return;
    }
    received[link] = (received[link] + 1) & 0xFFF;
    freed[link]++;
    Result result;
    result.type = request.type == REQ_WRITE ? RES_WRITE : RES_SEARCH;
    result.context = request.context;
    Profile profile = decode_profile(uint32_t(kt_profile_entry(model, link, request.profile)));
    if (request.type == REQ_RESERVED || (request.type == REQ_SEARCH && !profile.valid)) {
      result.status = ST_BAD;
      result.nseg_minus1 = request.nseg_field - 1;
      answer(link, encode_result(result));
      return;
    }

    TcamCommand command;
    command.tag = tag++ & 0xFF;
    int lanes = 1;
    if (request.type == REQ_WRITE) {
      command.opcode = OP_WRITE;
      command.lane_valid = 1;
      command.db[0] = request.db;
      command.index = request.index;
      command.wide = request.nseg_field == 4;
      command.data = command.wide ? key_from_pair(request.segs[0], request.segs[1]) : key_from_seg(request.segs[0]);
      command.mask = command.wide ? key_from_pair(request.segs[2], request.segs[3]) : key_from_seg(request.segs[1]);
    } else {
      lanes = profile.nseg;
      command.lane_valid = (1 << lanes) - 1;
      command.pair01 = profile.pair01;
      command.pair23 = profile.pair23;
      for (int s = 0; s < lanes; s++) {
        bool paired = (s < 2 && profile.pair01) || (s >= 2 && profile.pair23);
        command.db[s] = profile.db[paired ? (s & ~1) : s];
        command.key[s] = request.segs[size_t(s)];
      }
    }

    std::array<Beat72, 6> beats = encode_command(command);
    result.nseg_minus1 = request.type == REQ_WRITE ? 0 : lanes - 1;
    result.lanes.assign(size_t(lanes), LaneField{LS_TIMEOUT, false, 0});
    for (int cycle = 0; cycle < 30; cycle++) {
      uint32_t rsp[2] = {0, 0};
      bool valid = cycle < 6;
      Beat72 beat = valid ? beats[size_t(cycle)] : Beat72();
      kt_tcam_cycle(model, 1, valid, cycle == 0, beat.w, valid ? beat_parity(beat) : 0, rsp);
      TcamResponse response = decode_response(uint64_t(rsp[0]) | (uint64_t(rsp[1]) << 32));
      if (!response.valid || !response.parity_ok || response.lane >= lanes) continue;
      result.lanes[size_t(response.lane)] = {response.error ? LS_TCAM_ERROR : LS_OK, response.hit, response.index};
    }
    for (int lane = 0; lane + 1 < lanes; lane += 2) {
      bool paired = (lane == 0 && command.pair01) || (lane == 2 && command.pair23);
      if (!paired) continue;
      if (result.lanes[size_t(lane)].lane_status == LS_OK)
        result.lanes[size_t(lane)] = result.lanes[size_t(lane) + 1];
      else
        result.lanes[size_t(lane) + 1] = result.lanes[size_t(lane)];
    }
    for (LaneField& lane : result.lanes) {
      if (lane.lane_status == LS_OK) continue;
      lane.hit = false;
      lane.index = 0;
      result.status = ST_LANE_ERROR;
    }
    if (request.type == REQ_WRITE && result.lanes[0].lane_status == LS_OK) result.lanes[0].index = request.index;
    answer(link, encode_result(result));
    served++;
  };

  for (int step = 0; step < 20000; step++) {
    now += 40000;
    if (step == 19000) {
      kt_set_rate(model, 0, 0);
      kt_set_rate(model, 1, 0);
    }
    for (int link = 0; link < 2; link++) {
      uint32_t words[13];
      int seq = 0;
      int count = kt_next_request(model, link, now, words, &seq);
      if (count > 0) serve(link, words, count);
      if (step % 25 == link) answer(link, {uint32_t(kt_credit_word(int(freed[link] & 0xFFF)))});
    }
  }
  now += 10000000;
  for (int link = 0; link < 2; link++) {
    uint32_t words[13];
    int seq = 0;
    int count = kt_next_request(model, link, now, words, &seq);
    check(count == 2 && (words[0] >> 30) == REQ_CONTROL, "C API loop ends with a link control packet");
    serve(link, words, count);
    answer(link, {uint32_t(kt_credit_word(int(freed[link] & 0xFFF)))});
  }
  int final_failures = kt_final_check(model);
  if (final_failures) std::printf("  C API loop end: %s\n", kt_last_reason(model));
  std::printf("  C API loop: %s\n", kt_summary(model));
  check(failures == 0 && final_failures == 0 && served > 5000, "C API loop of " + std::to_string(served) + " requests passes");
  check(kt_count(model, -1, KT_CNT_TIMEOUT_LANES) > 50 && kt_count(model, -1, KT_CNT_BAD) > 5 &&
            kt_count(model, -1, KT_CNT_LOST) > 5 && kt_count(model, -1, KT_CNT_TCAM_CMD_ERRORS) == 0,
        std::string("C API loop counts: ") + kt_summary(model));
  if (priority_per_million > 0)
    check(kt_count(model, -1, KT_CNT_PRIORITY) > served / 100, "C API loop with priority searches: " +
                                                                  std::to_string(kt_count(model, -1, KT_CNT_PRIORITY)));
  kt_destroy(model);
}

}  // namespace

int main(int argc, char** argv) {
  std::string cases = argc > 1 ? argv[1] : "tests/cases";
  if (!load_vectors(cases)) {
    std::printf("cannot read %s/model_vectors.txt\n0 passed, 1 failed\n", cases.c_str());
    return 1;
  }

  test_crc();
  test_request_packets();
  test_result_packets();
  test_tcam_beats();
  test_tcam_table();
  test_tcam_port();
  test_reference();
  test_reference_rules();
  test_generator();
  test_loop();
  test_concurrent();
  test_c_api();
  test_c_api_loop();
  test_c_api_loop(9, 20000);
  test_priority();

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
