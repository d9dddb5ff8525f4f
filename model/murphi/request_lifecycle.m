const
  CONTEXTS : 2;
  SEGMENTS : 2;      -- segments per request, 1 or 2
  LANES    : 2;      -- lanes per command
  TAGS     : 2;
  SLOTS    : 2;      -- key store slots, so also the processor's credits
  MODULUS  : 4;      -- sent, received and freed counts wrap here
  CREDITS  : true;   -- false: the processor sends only into a free slot, counts not modelled

  -- Priority class: the link's admission queue with its wait budget, and packer entries of two
  -- classes. The packer's 16 entries are scaled down to NORMAL_CAP + RESERVE, keeping the two
  -- entries reserved for priority searches. The admission charge is not modelled, so a normal
  -- request may be refused for charge at any answer. Time is not modelled either: the wait
  -- budget and the rate tokens run out and come back at any step. An entry leaves at the issue
  -- of its last key, not when the buffer retires it behind older entries.
  PRIORITY   : false;
  NORMAL_CAP : 1;
  RESERVE    : 2;
  TOKENS     : 2;      -- priority rate tokens, each back after a time the model leaves free

  -- Each constant below set the other way brings back one fault of the plan
  MARK_RETURN_ORDER : true;   -- R2: mark the highest lane of the final command
  SKIP_WITHIN_TAG   : true;   -- case 1: time out lanes skipped inside one tag
  FLUSH_UNISSUED    : true;   -- case 2: on link loss remove only requests with nothing issued
  LOST_COUNT        : true;   -- case 3: link control packets add lost requests to the freed count
  CREDIT_REPEAT     : true;   -- the transmitter repeats an unchanged count on its own timer
  KEEP_HEAD         : true;   -- a priority admission leaves a waiting normal head waiting
  NORMAL_CAP_OWN    : true;   -- normal entries alone count against NORMAL_CAP (false: every entry)
  RESERVE_KEPT      : true;   -- normal requests never take the reserved entries

type
  Context : scalarset(CONTEXTS);
  Segment : 0..SEGMENTS-1;
  Lane    : 0..LANES-1;
  Tag     : 0..TAGS-1;
  TagCount : 0..TAGS;
  Position : 0..CONTEXTS-1;
  Depth    : 0..CONTEXTS;
  Count   : 0..MODULUS-1;
  Status  : enum { LANE_OK, LANE_TIMEOUT };
  Kind    : enum { SEARCH, CONTROL };

  Packet : record
    valid : boolean;
    kind  : Kind;
    ctx   : Context;
    nseg  : 1..SEGMENTS;
    prio  : boolean;       -- priority bit of a search
    count : Count;         -- sent count of a link control packet
  end;

  TagLane : record
    valid   : boolean;
    waiting : boolean;     -- beat not yet written
    ctx     : Context;
    seg     : Segment;
    same    : boolean;     -- generation equals the context's present one
    stale   : boolean;     -- epoch older than the link's present one
    last    : boolean;
    current : boolean;     -- ghost: lane of the request that owns the context now
  end;

  -- Index values are not modelled. A ghost bit says whether a row was written for
  -- the request that owns its context now, which is enough to tell a result with
  -- its own indices from one with stale indices. The one-bit generation and the
  -- epoch are kept relative to the present ones, which is all the splitter compares.
  Row : record
    same    : boolean;     -- generation equals the context's present one
    status  : Status;
    current : boolean;     -- ghost: written for the owning request
  end;

var
  -- PROCESSOR
  proc_waiting : array [Context] of boolean;
  proc_lost    : array [Context] of boolean;   -- ghost: request never reached the device
  proc_sent    : Count;

  -- LINK
  wire         : Packet;
  rx_up        : boolean;
  credit_valid : boolean;                      -- credit word on the return link
  credit_value : Count;
  credit_last  : Count;                        -- count in the last credit word sent
  credit_due   : boolean;                      -- word due although the count did not change

  -- ALLOCATOR
  busy         : array [Context] of boolean;
  req_stale    : array [Context] of boolean;
  req_nseg     : array [Context] of 1..SEGMENTS;
  holds_slot   : array [Context] of boolean;
  received     : Count;
  freed        : Count;

  -- ADMISSION QUEUE (priority class only)
  req_prio     : array [Context] of boolean;
  queue        : array [Position] of Context;  -- allocated requests not yet answered, in arrival order
  queue_len    : Depth;
  head_waits   : boolean;                      -- head refused, asks again while the budget lasts
  budget       : boolean;                      -- wait budget of the link's busy period left
  tokens       : 0..TOKENS;

  -- PACKER
  entry_valid  : array [Context] of boolean;
  entry_keys   : array [Context] of array [Segment] of boolean;
  entry_issued : array [Context] of boolean;

  -- TAG MAP, TRACKER, TCAM
  tag_map      : array [Tag] of array [Lane] of TagLane;
  next_tag     : Tag;
  track_count  : TagCount;                     -- tags outstanding in the tracker
  tcam_count   : TagCount;                     -- commands the TCAM has not finished answering
  tcam_lanes   : array [Tag] of array [Lane] of boolean;
  echo_valid   : boolean;                      -- last beat, which may come again
  echo_tag     : Tag;
  echo_lane    : Lane;

  -- RESPONSE BUFFER AND SPLITTER
  rows         : array [Context] of array [Segment] of Row;
  result_due   : array [Context] of boolean;   -- result on its way to the processor

-- FUNCTIONS

function add(a : Count; b : Count) : Count;
begin
  return (a + b) % MODULUS;
end;

function distance(a : Count; b : Count) : Count;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function slots_free() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := SLOTS;
  for c : Context do
    if holds_slot[c] then n := n - 1; end;
  end;
  return n;
end;

function oldest_tag() : Tag;
begin
  return (next_tag + TAGS - track_count) % TAGS;
end;

function tcam_head() : Tag;
begin
  return (next_tag + TAGS - tcam_count) % TAGS;
end;

function outstanding(t : Tag) : boolean;
begin
  return (t + TAGS - oldest_tag()) % TAGS < track_count;
end;

function lanes_waiting(c : Context) : boolean;
begin
  for t : Tag do
    for l : Lane do
      if tag_map[t][l].valid & tag_map[t][l].waiting & tag_map[t][l].current & tag_map[t][l].ctx = c then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_lane(var x : TagLane);
begin
  x.valid := false;
  undefine x.waiting;
  undefine x.ctx;
  undefine x.seg;
  undefine x.same;
  undefine x.stale;
  undefine x.last;
  undefine x.current;
end;

procedure clear_wire();
begin
  wire.valid := false;
  undefine wire.kind;
  undefine wire.ctx;
  undefine wire.nseg;
  undefine wire.prio;
  undefine wire.count;
end;

procedure clear_entry(c : Context);
begin
  entry_valid[c] := false;
  undefine entry_keys[c];
  undefine entry_issued[c];
end;

procedure send_result(c : Context);
begin
  assert !result_due[c] "second result for one request";
  result_due[c] := true;
end;

procedure retire(c : Context);
begin
  busy[c] := false;
  undefine req_stale[c];
  undefine req_nseg[c];
  undefine req_prio[c];
end;

procedure count_freed();
begin
  if CREDITS then
    freed := add(freed, 1);
  end;
end;

procedure release_slot(c : Context);
begin
  assert holds_slot[c] "slot released by a request that holds none";
  holds_slot[c] := false;
  count_freed();
end;

-- ADMISSION

function held(priority : boolean) : Depth;
var n : Depth;
begin
  n := 0;
  for c : Context do
    if entry_valid[c] then
      if req_prio[c] = priority then n := n + 1; end;
    end;
  end;
  return n;
end;

function normal_fits(charge : boolean) : boolean;
var cap : Depth;
begin
  cap := NORMAL_CAP;
  if !RESERVE_KEPT then cap := NORMAL_CAP + RESERVE; end;
  if NORMAL_CAP_OWN then
    return charge & held(false) < cap;
  else
    return charge & held(false) + held(true) < cap;
  end;
end;

function priority_fits() : boolean;
begin
  return held(true) < RESERVE & tokens > 0 & held(false) + held(true) < NORMAL_CAP + RESERVE;
end;

procedure dequeue(i : Position);
begin
  for j : Position do
    if j >= i & j + 1 < queue_len then queue[j] := queue[j + 1]; end;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];
  if queue_len = 0 then
    head_waits := false;
    budget := true;
  end;
end;

procedure admit(c : Context);
begin
  entry_valid[c] := true;
  entry_issued[c] := false;
  for s : Segment do
    entry_keys[c][s] := s < req_nseg[c];
  end;
  if req_prio[c] then tokens := tokens - 1; end;
end;

procedure end_busy(c : Context);
begin
  release_slot(c);
  retire(c);
  send_result(c);
end;

-- One answer of the packer to the request at queue position i. A normal head refused with
-- budget left waits, and every other refusal is BUSY at once.
function answer(i : Position; charge : boolean) : boolean;
var c : Context;
begin
  c := queue[i];
  if req_prio[c] then
    if priority_fits() then
      admit(c);
      dequeue(i);
      return true;
    end;
    assert held(true) >= RESERVE | tokens = 0 "priority search refused with its reserve and a token free";
    dequeue(i);
    end_busy(c);
    return false;
  end;
  if normal_fits(charge) then
    admit(c);
    dequeue(i);
    return true;
  end;
  if charge then
    assert held(false) >= NORMAL_CAP "priority entry took a normal entry's place";
  end;
  if i = 0 & budget then
    head_waits := true;
  elsif i = 0 then
    dequeue(0);
    end_busy(c);
  end;
  return false;
end;

-- The request behind a refused head was admitted. A normal one ends the head's wait with BUSY,
-- so that the link's requests enter the packer in order.
procedure behind_admitted(c : Context);
var h : Context;
begin
  if head_waits & (!req_prio[c] | !KEEP_HEAD) then
    assert !req_prio[c] "priority admission made a waiting head BUSY";
    h := queue[0];
    dequeue(0);
    end_busy(h);
  end;
end;

-- Result splitter: the marked beat or its timeout has been written
procedure complete(c : Context; same : boolean; stale : boolean);
begin
  assert busy[c] "completion for an idle context";
  assert same "completion for another generation";
  assert !entry_valid[c] & !lanes_waiting(c) "result sent before all its lanes returned";
  assert !holds_slot[c] "context retired while holding its slot";

  for s : Segment do
    if s < req_nseg[c] & rows[c][s].same & !stale & rows[c][s].status = LANE_OK then
      assert rows[c][s].current "result carries another request's index";
    end;
  end;

  send_result(c);
  retire(c);
end;

procedure write_row(t : Tag; l : Lane; s : Status);
var x : TagLane;
begin
  x := tag_map[t][l];
  rows[x.ctx][x.seg].same := x.same;
  rows[x.ctx][x.seg].status := s;
  rows[x.ctx][x.seg].current := x.current;
  tag_map[t][l].waiting := false;
  if x.last then
    complete(x.ctx, x.same, x.stale);
  end;
end;

procedure retire_tags();
var done : boolean;
begin
  while track_count > 0 & forall l : Lane do !tag_map[oldest_tag()][l].valid | !tag_map[oldest_tag()][l].waiting endforall do
    for l : Lane do
      clear_lane(tag_map[oldest_tag()][l]);
    end;
    track_count := track_count - 1;
  end;
end;

-- Tag tracker: one response beat arrives
procedure take_beat(t : Tag; l : Lane);
var k : TagCount;
    u : Tag;
begin
  if outstanding(t) then
    if tag_map[t][l].valid & tag_map[t][l].waiting then

      -- lanes skipped in older tags
      for i := 0 to TAGS-1 do
        u := (oldest_tag() + i) % TAGS;
        if (u + TAGS - oldest_tag()) % TAGS < (t + TAGS - oldest_tag()) % TAGS then
          for m : Lane do
            if tag_map[u][m].valid & tag_map[u][m].waiting then
              write_row(u, m, LANE_TIMEOUT);
            end;
          end;
        end;
      end;

      -- lanes skipped in this tag
      for m : Lane do
        if m < l & tag_map[t][m].valid & tag_map[t][m].waiting then
          if SKIP_WITHIN_TAG then
            write_row(t, m, LANE_TIMEOUT);
          else
            tag_map[t][m].waiting := false;
          end;
        end;
      end;

      write_row(t, l, LANE_OK);
      retire_tags();
    end;
  end;
end;

-- START

startstate
begin
  for c : Context do
    proc_waiting[c] := false;
    proc_lost[c] := false;
    busy[c] := false;
    undefine req_stale[c];
    undefine req_nseg[c];
    holds_slot[c] := false;
    clear_entry(c);
    result_due[c] := false;
    for s : Segment do
      rows[c][s].same := true;
      rows[c][s].status := LANE_OK;
      rows[c][s].current := false;
    end;
  end;
  if CREDITS then
    proc_sent := 0;
    received := 0;
    freed := 0;
  else
    undefine proc_sent;
    undefine received;
    undefine freed;
  end;
  clear_wire();
  rx_up := true;
  credit_valid := false;
  undefine credit_value;
  if CREDITS then
    credit_last := 0;
    credit_due := false;
  else
    undefine credit_last;
    undefine credit_due;
  end;
  for t : Tag do
    for l : Lane do
      clear_lane(tag_map[t][l]);
      tcam_lanes[t][l] := false;
    end;
  end;
  next_tag := 0;
  track_count := 0;
  tcam_count := 0;
  echo_valid := false;
  undefine echo_tag;
  undefine echo_lane;
  for c : Context do
    undefine req_prio[c];
  end;
  undefine queue;
  if PRIORITY then
    queue_len := 0;
    head_waits := false;
    budget := true;
    tokens := TOKENS;
  else
    undefine queue_len;
    undefine head_waits;
    undefine budget;
    undefine tokens;
  end;
end;

-- PROCESSOR

ruleset c : Context; n : 1..SEGMENTS; p : boolean do
rule "processor sends a search"
  !proc_waiting[c] & !wire.valid
  & (CREDITS -> proc_sent < SLOTS)
  & (!CREDITS -> slots_free() > 0)
  & (p -> PRIORITY)
==>
begin
  wire.valid := true;
  wire.kind := SEARCH;
  wire.ctx := c;
  wire.nseg := n;
  if PRIORITY then wire.prio := p; else undefine wire.prio; end;
  undefine wire.count;
  if CREDITS then
    proc_sent := add(proc_sent, 1);
  end;
  proc_waiting[c] := true;
  proc_lost[c] := false;
end;
end;

rule "processor sends link control"
  CREDITS & !wire.valid
==>
begin
  wire.valid := true;
  wire.kind := CONTROL;
  undefine wire.ctx;
  undefine wire.nseg;
  undefine wire.prio;
  wire.count := proc_sent;
end;

ruleset c : Context do
rule "processor takes a result"
  result_due[c]
==>
begin
  assert proc_waiting[c] & !proc_lost[c] "result for a context with no request";
  result_due[c] := false;
  proc_waiting[c] := false;
end;

-- The processor's own timeout is longer than any time a request spends in the
-- device, so it fires only for a request that never arrived.
rule "processor times out a lost request"
  proc_waiting[c] & proc_lost[c]
==>
begin
  proc_waiting[c] := false;
  proc_lost[c] := false;
end;
end;

rule "processor takes a credit word"
  credit_valid
==>
var shift : Count;
begin
  assert distance(proc_sent, credit_value) <= SLOTS "freed count ahead of requests sent";
  shift := credit_value;
  credit_valid := false;
  undefine credit_value;

  -- Every count is used only through differences, so all of them are moved to
  -- keep the processor's freed count at zero, which keeps the state space small.
  proc_sent := distance(proc_sent, shift);
  received := distance(received, shift);
  freed := distance(freed, shift);
  credit_last := distance(credit_last, shift);
  if wire.valid & wire.kind = CONTROL then
    wire.count := distance(wire.count, shift);
  end;
end;

-- LINK

rule "request packet lost (CRC error or receiver down)"
  wire.valid
==>
begin
  if wire.kind = SEARCH then
    proc_lost[wire.ctx] := true;
  end;
  clear_wire();
end;

rule "link lost"
  rx_up
==>
var h : Context;
begin
  rx_up := false;

  -- New epoch
  for c : Context do
    if busy[c] then
      req_stale[c] := true;
    end;
  end;
  for t : Tag do
    for l : Lane do
      if tag_map[t][l].valid then
        tag_map[t][l].stale := true;
      end;
    end;
  end;
  if wire.valid then
    if wire.kind = SEARCH then
      proc_lost[wire.ctx] := true;
    end;
    clear_wire();
  end;

  -- Requests not yet admitted end at once
  if PRIORITY then
    while queue_len > 0 do
      h := queue[0];
      dequeue(0);
      end_busy(h);
    end;
  end;

  -- Flush the link's requests in the packer
  for c : Context do
    if entry_valid[c] then
      if !entry_issued[c] then
        clear_entry(c);
        release_slot(c);
        retire(c);
        send_result(c);
      elsif !FLUSH_UNISSUED then
        clear_entry(c);
        release_slot(c);
      end;
    end;
  end;
end;

rule "link relocked"
  !rx_up
==>
begin
  rx_up := true;
end;

rule "credit word sent"
  CREDITS & (freed != credit_last | credit_due)
==>
begin
  credit_valid := true;
  credit_value := freed;
  credit_last := freed;
  credit_due := false;
end;

-- The repeat timer runs on the transmit clock whatever the traffic, so it can expire in
-- any state in which the transmitter has no credit word queued or on the line. It is
-- never forced, because the liveness check asks only that idle stay reachable, and the
-- RTL bounds the wait to 1,250 transmit cycles.
rule "repeat timer expires"
  CREDITS & CREDIT_REPEAT & !credit_valid & !credit_due
==>
begin
  credit_due := true;
end;

rule "credit word lost (bit error)"
  credit_valid
==>
begin
  credit_valid := false;
  undefine credit_value;
end;

rule "credit word lost (transmitter reset)"
  credit_valid
==>
begin
  credit_valid := false;
  undefine credit_value;
  credit_due := true;
end;

-- PARSER AND ALLOCATOR

ruleset refuse : boolean do
rule "device takes a packet"
  rx_up & wire.valid & (PRIORITY -> !refuse)
==>
var c : Context;
    lost : Count;
begin
  if wire.kind = CONTROL then
    if LOST_COUNT then
      lost := distance(wire.count, received);
      assert lost <= SLOTS "link control reports more lost requests than credits";
      freed := add(freed, lost);
      received := wire.count;
    end;
  else
    c := wire.ctx;
    if CREDITS then
      received := add(received, 1);
    end;
    assert slots_free() > 0 "request arrived without a free slot";
    assert !busy[c] "request on a context the device still holds";
    if refuse then
      count_freed();
      send_result(c);
    else
      busy[c] := true;
      req_stale[c] := false;
      req_nseg[c] := wire.nseg;
      holds_slot[c] := true;
      if PRIORITY then
        req_prio[c] := wire.prio;
        queue[queue_len] := c;
        queue_len := queue_len + 1;
      else
        entry_valid[c] := true;
        entry_issued[c] := false;
        for s : Segment do
          entry_keys[c][s] := s < wire.nseg;
        end;
      end;

      -- Next generation, and everything the context held before belongs to older requests
      for s : Segment do
        rows[c][s].same := !rows[c][s].same;
        rows[c][s].current := false;
      end;
      for t : Tag do
        for l : Lane do
          if tag_map[t][l].valid & tag_map[t][l].ctx = c then
            tag_map[t][l].same := !tag_map[t][l].same;
            tag_map[t][l].current := false;
          end;
        end;
      end;
    end;
  end;
  clear_wire();
end;
end;

-- ADMISSION OF QUEUED REQUESTS
-- At most two requests of the link ask at a time. Nothing behind a waiting head asks, except a
-- priority search directly behind it.

ruleset charge : boolean do
rule "head asks for admission"
  PRIORITY & queue_len > 0
==>
var granted : boolean;
begin
  granted := answer(0, charge);
end;
end;

ruleset charge0 : boolean; charge1 : boolean do
rule "head and the request behind it ask together"
  PRIORITY & queue_len > 1 & !head_waits
==>
var c : Context;
    granted : boolean;
begin
  c := queue[1];
  granted := answer(0, charge0);

  -- A head admitted or ended with BUSY leaves the other request at the head
  if granted | !head_waits then
    granted := answer(0, charge1);
  else
    granted := answer(1, charge1);
    if granted then
      behind_admitted(c);
    end;
  end;
end;
end;

rule "priority search asks past the waiting head"
  PRIORITY & queue_len > 1 & head_waits & req_prio[queue[1]]
==>
var c : Context;
    granted : boolean;
begin
  c := queue[1];
  granted := answer(1, false);
  if granted then
    behind_admitted(c);
  end;
end;

rule "wait budget spent"
  PRIORITY & head_waits & budget
==>
begin
  budget := false;
end;

rule "rate token back"
  PRIORITY & tokens < TOKENS
==>
begin
  tokens := tokens + 1;
end;

-- PACKER
-- Any legal choice of keys and lanes is allowed, not only the packer's own order.

ruleset c0 : Context; s0 : Segment; u0 : boolean; c1 : Context; s1 : Segment; u1 : boolean do
rule "packer issues a command"
  (u0 | u1)
  & (!u0 | (entry_valid[c0] & entry_keys[c0][s0]))
  & (!u1 | (entry_valid[c1] & entry_keys[c1][s1]))
  & !(u0 & u1 & c0 = c1 & s0 = s1)
  & track_count < TAGS & tcam_count < TAGS
  & !(echo_valid & echo_tag = next_tag)
==>
var t : Tag;
    used : array [Lane] of boolean;
    who  : array [Lane] of Context;
    seg  : array [Lane] of Segment;
    finishing : boolean;
    mark : Lane;
    best : Segment;
begin
  t := next_tag;
  used[0] := u0; used[1] := u1;
  if u0 then who[0] := c0; seg[0] := s0; else undefine who[0]; undefine seg[0]; end;
  if u1 then who[1] := c1; seg[1] := s1; else undefine who[1]; undefine seg[1]; end;

  for l : Lane do
    if used[l] then
      tag_map[t][l].valid := true;
      tag_map[t][l].waiting := true;
      tag_map[t][l].ctx := who[l];
      tag_map[t][l].seg := seg[l];
      tag_map[t][l].same := true;
      tag_map[t][l].stale := req_stale[who[l]];
      tag_map[t][l].last := false;
      tag_map[t][l].current := true;
      entry_keys[who[l]][seg[l]] := false;
      entry_issued[who[l]] := true;
    else
      clear_lane(tag_map[t][l]);
    end;
    tcam_lanes[t][l] := used[l];
  end;

  -- Mark each request that finishes here
  for c : Context do
    if entry_valid[c] then
      finishing := forall s : Segment do !entry_keys[c][s] endforall;
      if finishing & exists l : Lane do used[l] & who[l] = c endexists then
        undefine mark;
        undefine best;
        for l : Lane do
          if used[l] & who[l] = c then
            if MARK_RETURN_ORDER then
              mark := l;
            elsif isundefined(best) then
              mark := l; best := seg[l];
            elsif seg[l] > best then
              mark := l; best := seg[l];
            end;
          end;
        end;
        tag_map[t][mark].last := true;

        -- The key store read of the marked lane frees the slot
        clear_entry(c);
        release_slot(c);
      end;
    end;
  end;

  next_tag := (next_tag + 1) % TAGS;
  track_count := track_count + 1;
  tcam_count := tcam_count + 1;
end;
end;

-- TCAM
-- Beats leave in command order and lane order. A beat can be lost, corrupted
-- (dropped by the tracker's parity check) or come again later.

ruleset deliver : boolean do
rule "TCAM beat"
  tcam_count > 0
==>
var h : Tag;
    l : Lane;
begin
  h := tcam_head();
  undefine l;
  for m : Lane do
    if isundefined(l) & tcam_lanes[h][m] then l := m; end;
  end;
  tcam_lanes[h][l] := false;
  if forall m : Lane do !tcam_lanes[h][m] endforall then
    tcam_count := tcam_count - 1;
  end;
  echo_valid := true;
  echo_tag := h;
  echo_lane := l;
  if deliver then
    take_beat(h, l);
  end;
end;
end;

rule "TCAM beat comes again"
  echo_valid
==>
begin
  take_beat(echo_tag, echo_lane);
end;

-- A tag is reused only after its beats can no longer come back (tag period
-- longer than the latest beat).
rule "late beats no longer possible"
  echo_valid
==>
begin
  echo_valid := false;
  undefine echo_tag;
  undefine echo_lane;
end;

-- TAG TRACKER TIMER
-- The timer expires only once the TCAM has sent or lost every beat of the tag. A
-- beat later than the timeout is a lost beat that comes again afterwards.

rule "oldest tag times out"
  track_count > 0 & track_count > tcam_count
==>
var t : Tag;
begin
  t := oldest_tag();
  for l : Lane do
    if tag_map[t][l].valid & tag_map[t][l].waiting then
      write_row(t, l, LANE_TIMEOUT);
    end;
  end;
  retire_tags();
end;

-- PROPERTIES

invariant "slot count"
  slots_free() <= SLOTS;

invariant "normal requests stay out of the reserved entries"
  PRIORITY -> (held(false) <= NORMAL_CAP & held(false) + held(true) <= NORMAL_CAP + RESERVE);

invariant "a waiting processor context is lost, queued or held"
  forall c : Context do
    proc_waiting[c] -> (proc_lost[c] | result_due[c] | busy[c] | (wire.valid & wire.kind = SEARCH & wire.ctx = c))
  endforall;

liveness "the link can always return to full credit with every context idle"
  rx_up & !wire.valid & (CREDITS -> proc_sent = 0) & track_count = 0 & tcam_count = 0
  & forall c : Context do !proc_waiting[c] & !busy[c] & !result_due[c] endforall;
