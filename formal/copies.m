-- ENPING-HPS group selector: message model of the two copies

const
  ECO: 0;                 -- 0 base compare, 1 ECO 1 compare
  -- the specification's rules, and the earlier ones at 0
  HEADER_RULE: 2;         -- errored SOP: 0 commits at d = 1, 1 no commit, 2 also never matched
  STANDBY_RULE: 2;        -- errored standby SOP: 0 matched, 1 never matched, 2 also dropped in the search
  WRAP_RULE: 1;           -- base stamp that wraps during catch-up: 0 duplicate, 1 resync
  GUARD_RULE: 1;          -- resync guard: 0 words received, 1 words written and headers marked

  CHANNELS: 2;
  STAMPS: 8;
  HALF: 4;
  FIRST_STAMP: 6;         -- both channels wrap within the run
  PACKETS: 4;
  PER_CHANNEL: 3;         -- below HALF, so stamps in flight never alias
  SHORT_WORDS: 2;
  LONG_WORDS: 3;
  LONG_PACKETS: 1;
  BUFFER_WORDS: 4;
  DESCRIPTORS: 2;
  SKEW: 4;
  ERRORS: 0;              -- CRC errors, in a word or in the SOP header
  CUTS: 0;                -- packets whose rest is lost on the link
  LANE_DROPS: 0;
  SWITCHES: 2;

type
  copy_t: 0..1;
  chan_t: scalarset(CHANNELS);
  stamp_t: 0..STAMPS-1;
  packet_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  last_t: -1..PACKETS-1;
  word_t: 0..LONG_WORDS;
  length_t: SHORT_WORDS..LONG_WORDS;
  position_t: 0..PACKETS*LONG_WORDS;
  fill_t: 0..DESCRIPTORS;
  slot_t: 0..DESCRIPTORS-1;
  level_t: 0..BUFFER_WORDS;
  catchup_t: 0..2*BUFFER_WORDS;

  entry_t: record
    packet: packet_t;     -- packet on the wire, for the checks only
    chan: chan_t;
    stamp: stamp_t;
    bad: boolean;
    header_bad: boolean;
    written: word_t;
    freed: word_t;
    closed: boolean;
    truncated: boolean;
    lane_down: boolean;
    discarded: boolean;
    guarded: boolean;     -- GUARD_RULE = 1 only
  end;

  ingress_t: enum { BETWEEN, WRITING, DROPPING };

  link_t: record
    packet: count_t;
    word: word_t;
    position: position_t;
    lane_up: boolean;
    cutting: boolean;
    ingress: ingress_t;
    fill: fill_t;
    queue: array[slot_t] of entry_t;
  end;

  phase_t: enum { IDLE, SEND, HOLD, WAIT };

  selector_t: record
    phase: phase_t;
    chan: chan_t;
    stamp: stamp_t;
    offset: word_t;
    resync: boolean;
    one_past: boolean;
    header_bad: boolean;
    err: boolean;
    first: packet_t;
    packet: packet_t;
  end;

var
  links: array[copy_t] of link_t;
  active: copy_t;
  valid: array[chan_t] of boolean;
  delivered: array[chan_t] of stamp_t;
  guard: array[chan_t] of level_t;
  guard_copy: array[chan_t] of copy_t;
  catchup: catchup_t;
  sel: selector_t;

  sent: count_t;
  source_chan: array[packet_t] of chan_t;
  source_stamp: array[packet_t] of stamp_t;
  source_length: array[packet_t] of length_t;
  next_stamp: array[chan_t] of stamp_t;
  longs: 0..LONG_PACKETS;
  errors: 0..ERRORS;
  cuts: 0..CUTS;
  lane_drops: 0..LANE_DROPS;
  switches: 0..SWITCHES;
  ended: boolean;

  good: array[packet_t] of boolean;
  excused: array[packet_t] of boolean;
  counted: array[packet_t] of boolean;
  last_good: array[chan_t] of last_t;
  whole: array[packet_t] of boolean;
  spoiled: array[packet_t] of boolean;

-- compares

function ahead(s: stamp_t; d: stamp_t): boolean;
begin
  return s != d & (s - d + STAMPS) % STAMPS < HALF;
end;

function newer(s: stamp_t; d: stamp_t): boolean;
begin
  if ECO = 0 then
    return s > d;
  else
    return ahead(s, d);
  endif;
end;

function is_new(c: chan_t; s: stamp_t): boolean;
begin
  return !valid[c] | newer(s, delivered[c]);
end;

-- In catch-up a not-new packet is a duplicate, except a base stamp that
-- wrapped (serially ahead), which resynchronizes. The earlier rule took it
-- for a duplicate as well.
function duplicate(c: chan_t; s: stamp_t): boolean;
begin
  return !is_new(c, s) & catchup > 0 & (WRAP_RULE = 0 | !ahead(s, delivered[c]));
end;

function one_past(c: chan_t; s: stamp_t): boolean;
begin
  return valid[c] & (s - delivered[c] + STAMPS) % STAMPS = 1;
end;

function guarded(c: chan_t; x: copy_t): boolean;
begin
  return guard[c] > 0 & guard_copy[c] = x;
end;

function level(x: copy_t): 0..DESCRIPTORS*LONG_WORDS;
var n: 0..DESCRIPTORS*LONG_WORDS;
begin
  n := 0;
  for i: slot_t do
    if i < links[x].fill then
      n := n + links[x].queue[i].written - links[x].queue[i].freed;
    endif;
  endfor;
  return n;
end;

function in_progress(x: copy_t): boolean;
begin
  return links[x].fill > 0
       & !links[x].queue[0].discarded
       & links[x].queue[0].chan = sel.chan
       & links[x].queue[0].stamp = sel.stamp;
end;

-- The head of copy x as the packet in progress when the other copy looks
-- for it. A header that had a CRC error is never trusted, on either copy.
-- Under the earlier header rules a packet in progress with a bad header must
-- still match its own descriptor, so the standby rule skips it. With one
-- error a run no other bad header can meet it.
function matches(x: copy_t): boolean;
begin
  return in_progress(x)
       & (HEADER_RULE < 2 | !sel.header_bad)
       & (STANDBY_RULE = 0 | sel.header_bad | !links[x].queue[0].header_bad);
end;

function drained(): boolean;
begin
  return ended & sel.phase = IDLE & links[0].fill = 0 & links[1].fill = 0;
end;

-- queues

procedure consume(n: word_t);
begin
  if catchup > n then
    catchup := catchup - n;
  else
    catchup := 0;
  endif;
end;

procedure pop(x: copy_t);
begin
  for i: slot_t do
    if i + 1 < links[x].fill then
      links[x].queue[i] := links[x].queue[i + 1];
    endif;
  endfor;
  links[x].fill := links[x].fill - 1;
  undefine links[x].queue[links[x].fill];
end;

-- A discarded head that is still arriving stays in the queue until it
-- closes, and its words are freed as they come in.
procedure discard(x: copy_t);
begin
  alias h: links[x].queue[0] do
    if x = active then
      consume(h.written - h.freed);
    endif;
    h.freed := h.written;
    h.discarded := true;
    if h.closed then
      pop(x);
    endif;
  endalias;
end;

-- A not-new packet is a duplicate. On the active copy it must be one that
-- was delivered, one that a later delivered packet of its channel passed,
-- or a copy whose fault was counted. On the standby the base compare also
-- drops stamps that wrapped, which the resync on that channel later counts.
procedure drop_old(x: copy_t);
begin
  alias h: links[x].queue[0] do
    if x = active then
      cover "duplicate discarded in catch-up" true;
      assert good[h.packet] | excused[h.packet] | h.bad | h.truncated
             | last_good[source_chan[h.packet]] >= h.packet
             "new packet discarded as a duplicate";
    elsif valid[h.chan] & ahead(h.stamp, delivered[h.chan]) then
      counted[h.packet] := true;
    endif;
  endalias;
  discard(x);
end;

procedure drop_counted(x: copy_t);
begin
  counted[links[x].queue[0].packet] := true;
  discard(x);
end;

procedure close_open(x: copy_t; lane_down: boolean);
begin
  alias h: links[x].queue[links[x].fill - 1] do
    if h.closed then
      error "ingress closed a packet twice";
    endif;
    h.closed := true;
    h.truncated := true;
    h.lane_down := lane_down;
    counted[h.packet] := true;
    if h.discarded & links[x].fill = 1 then
      pop(x);
    endif;
  endalias;
end;

-- standby tracker

procedure follow();
var x: copy_t;
begin
  x := 1 - active;
  if sel.phase = SEND & matches(x) then
    alias h: links[x].queue[0] do
      if h.written <= sel.offset then
        h.freed := h.written;
      elsif h.freed < sel.offset then
        h.freed := sel.offset;
      endif;
    endalias;
  endif;
end;

-- The tracker acts in the same step as the change that gives it work, as
-- the hardware does within a cycle, to keep its interleavings out of the
-- model.
procedure track();
var x: copy_t;
    busy: boolean;
begin
  x := 1 - active;
  busy := true;
  for i: 0..DESCRIPTORS do
    if busy & links[x].fill > 0 & !links[x].queue[0].discarded then
      alias h: links[x].queue[0] do
        cover "guard discards a standby packet" ECO = 1 | guarded(h.chan, x) | h.guarded;
        if guarded(h.chan, x) | h.guarded then
          drop_counted(x);
        elsif !is_new(h.chan, h.stamp) then
          drop_old(x);
        elsif ended then
          -- later traffic fills the buffer and pushes the held head out
          drop_counted(x);
        else
          follow();
          busy := false;
        endif;
      endalias;
    else
      busy := false;
    endif;
  endfor;
end;

-- selector

procedure deliver_clean(p: packet_t);
var c: chan_t;
begin
  c := source_chan[p];
  assert !good[p] "packet delivered twice";
  assert last_good[c] < p "packets of a channel delivered out of order";
  good[p] := true;
  last_good[c] := p;
  counted[p] := false;
end;

procedure finish(err: boolean; truncated: boolean);
var c: chan_t;
    s: stamp_t;
    commit: boolean;
    x: copy_t;
begin
  c := sel.chan;
  s := sel.stamp;
  commit := !truncated & (!err | !sel.resync & sel.one_past);
  if HEADER_RULE > 0 & sel.header_bad then
    commit := commit & !err;
  endif;
  cover "errored packet commits one past" ERRORS = 0 | commit & err;
  if commit then
    valid[c] := true;
    delivered[c] := s;
    if sel.resync then
      guard[c] := BUFFER_WORDS;
      guard_copy[c] := 1 - active;
    endif;
  endif;

  if !err & !truncated then
    deliver_clean(sel.packet);
  else
    excused[sel.first] := true;
    excused[sel.packet] := true;
  endif;

  switch sel.phase
  case SEND, HOLD:
    pop(active);
  case WAIT:
  else
    error "packet finished with none in progress";
  endswitch;

  -- the tracker drops the standby's copy once the packet ends
  x := 1 - active;
  if matches(x) then
    discard(x);
  endif;

  undefine sel;
  sel.phase := IDLE;
end;

-- All words of the current descriptor are sent and it is closed.
procedure end_of_descriptor();
begin
  alias h: links[active].queue[0] do
    if h.lane_down then
      sel.phase := HOLD;
    else
      finish(sel.err | h.bad | h.truncated, h.truncated);
    endif;
  endalias;
end;

procedure send_word();
begin
  alias h: links[active].queue[0] do
    assert h.freed = sel.offset "word sent twice or skipped";
    if h.bad then
      sel.err := true;
    endif;
    sel.offset := sel.offset + 1;
    h.freed := sel.offset;
    consume(1);
    if h.closed & sel.offset = h.written then
      end_of_descriptor();
    endif;
  endalias;
end;

procedure start(resync: boolean);
begin
  cover "resync" ECO = 1 | resync;
  alias h: links[active].queue[0] do
    sel.phase := SEND;
    sel.chan := h.chan;
    sel.stamp := h.stamp;
    sel.offset := 0;
    sel.resync := resync;
    sel.one_past := one_past(h.chan, h.stamp);
    sel.header_bad := h.header_bad;
    sel.err := false;
    sel.first := h.packet;
    sel.packet := h.packet;
  endalias;
  send_word();
end;

-- links

-- A guard counts words written into its copy's buffer. The earlier rule
-- counted words received on that copy's link.
procedure count_guards(x: copy_t);
begin
  for c: chan_t do
    if guard[c] > 0 & guard_copy[c] = x then
      guard[c] := guard[c] - 1;
      if guard[c] = 0 then
        undefine guard_copy[c];
      endif;
    endif;
  endfor;
end;

-- A word on link x. bad marks a CRC error in the word, and a SOP with a
-- CRC error carries the channel and stamp seen instead of the real ones.
procedure arrive(x: copy_t; bad: boolean; seen_chan: chan_t; seen_stamp: stamp_t);
var p: packet_t;
    w: word_t;
    eop: boolean;
begin
  p := links[x].packet;
  w := links[x].word;
  eop := w + 1 = source_length[p];
  links[x].position := links[x].position + 1;
  if eop then
    links[x].packet := links[x].packet + 1;
    links[x].word := 0;
  else
    links[x].word := w + 1;
  endif;

  if !links[x].lane_up then
    counted[p] := true;
    links[x].ingress := DROPPING;
    return;
  endif;

  if w = 0 then
    links[x].cutting := false;
  elsif links[x].cutting then
    return;
  endif;

  if GUARD_RULE = 0 then
    count_guards(x);
  endif;

  if w = 0 then
    if links[x].ingress = WRITING then
      close_open(x, false);
    endif;

    -- the tracker makes room on the standby
    if x != active & links[x].fill > 0 & !links[x].queue[0].discarded
       & (links[x].fill = DESCRIPTORS | level(x) + 2 > BUFFER_WORDS) then
      drop_counted(x);
    endif;

    if links[x].fill = DESCRIPTORS | level(x) + 2 > BUFFER_WORDS then
      cover "packet dropped whole on a full buffer" true;
      counted[p] := true;
      links[x].ingress := DROPPING;
      return;
    endif;

    alias h: links[x].queue[links[x].fill] do
      h.packet := p;
      h.chan := bad ? seen_chan : source_chan[p];
      h.stamp := bad ? seen_stamp : source_stamp[p];
      h.bad := bad;
      h.header_bad := bad;
      h.written := 1;
      h.freed := 0;
      h.closed := false;
      h.truncated := false;
      h.lane_down := false;
      h.discarded := false;
      h.guarded := GUARD_RULE = 1 & guarded(h.chan, x);
    endalias;
    if GUARD_RULE = 1 then
      count_guards(x);
    endif;
    links[x].fill := links[x].fill + 1;
    links[x].ingress := WRITING;
    if bad then
      counted[p] := true;
    endif;
    return;
  endif;

  if links[x].ingress != WRITING then
    return;
  endif;

  if x != active & level(x) = BUFFER_WORDS & links[x].fill > 1
     & !links[x].queue[0].discarded then
    drop_counted(x);
  endif;

  cover "packet truncated on a full buffer" LONG_PACKETS = 0 | level(x) = BUFFER_WORDS;
  if level(x) = BUFFER_WORDS then
    close_open(x, false);
    links[x].ingress := DROPPING;
    return;
  endif;

  if GUARD_RULE = 1 then
    count_guards(x);
  endif;
  alias h: links[x].queue[links[x].fill - 1] do
    h.written := h.written + 1;
    if bad then
      h.bad := true;
      counted[p] := true;
    endif;
    if h.discarded then
      if x = active then
        consume(1);
      endif;
      h.freed := h.written;
    endif;
    if eop then
      h.closed := true;
      links[x].ingress := BETWEEN;
      if !h.bad & !h.truncated then
        whole[p] := true;
        assert !spoiled[p] "standby header error closed a packet that arrived whole";
      endif;
      if h.discarded then
        pop(x);
      endif;
    endif;
  endalias;
end;

function may_arrive(x: copy_t): boolean;
begin
  return links[x].packet < sent
       & links[x].position + 1 <= links[1 - x].position + SKEW;
end;

-- A packet that no link will bring again and no queue holds is settled.
-- Its history is forgotten so that runs that differ only there merge.
procedure retire();
var held: boolean;
begin
  for p: packet_t do
    if p < links[0].packet & p < links[1].packet then
      held := false;
      if sel.phase != IDLE then
        held := sel.first = p | sel.packet = p;
      endif;
      for x: copy_t do
        for i: slot_t do
          if i < links[x].fill then
            if links[x].queue[i].packet = p then
              held := true;
            endif;
          endif;
        endfor;
      endfor;
      if !held & !isundefined(source_stamp[p]) then
        good[p] := good[p] | excused[p] | counted[p];
        excused[p] := false;
        counted[p] := false;
        whole[p] := false;
        spoiled[p] := false;
        undefine source_chan[p];
        undefine source_stamp[p];
        undefine source_length[p];
      endif;
    endif;
  endfor;
end;

procedure tidy();
begin
  track();
  retire();
end;

-- start

startstate "reset"
begin
  undefine links;
  for x: copy_t do
    links[x].packet := 0;
    links[x].word := 0;
    links[x].position := 0;
    links[x].lane_up := true;
    links[x].cutting := false;
    links[x].ingress := BETWEEN;
    links[x].fill := 0;
  endfor;
  active := 0;
  for c: chan_t do
    valid[c] := true;
    delivered[c] := (FIRST_STAMP + STAMPS - 1) % STAMPS;
    next_stamp[c] := FIRST_STAMP;
    guard[c] := 0;
    last_good[c] := -1;
  endfor;
  undefine guard_copy;
  catchup := 0;
  undefine sel;
  sel.phase := IDLE;
  sent := 0;
  undefine source_chan;
  undefine source_stamp;
  undefine source_length;
  longs := LONG_PACKETS;
  errors := ERRORS;
  cuts := CUTS;
  lane_drops := LANE_DROPS;
  switches := SWITCHES;
  ended := false;
  for p: packet_t do
    good[p] := false;
    excused[p] := false;
    counted[p] := false;
    whole[p] := false;
    spoiled[p] := false;
  endfor;
end;

-- far end

ruleset c: chan_t; n: length_t do
  rule "far end sends a packet"
    sent < PACKETS
    & (next_stamp[c] - FIRST_STAMP + STAMPS) % STAMPS < PER_CHANNEL
    & (n = SHORT_WORDS | longs > 0)
    & (links[0].packet = sent | links[1].packet = sent)
  ==>
  begin
    source_chan[sent] := c;
    source_stamp[sent] := next_stamp[c];
    source_length[sent] := n;
    next_stamp[c] := (next_stamp[c] + 1) % STAMPS;
    if n != SHORT_WORDS then
      longs := longs - 1;
    endif;
    sent := sent + 1;
  end;
endruleset;

-- links

ruleset x: copy_t do
  rule "word arrives"
    may_arrive(x)
  ==>
  begin
    arrive(x, false, source_chan[links[x].packet], source_stamp[links[x].packet]);
    tidy();
  end;

  rule "word arrives with a CRC error"
    may_arrive(x) & errors > 0 & links[x].word != 0
  ==>
  begin
    errors := errors - 1;
    arrive(x, true, source_chan[links[x].packet], source_stamp[links[x].packet]);
    tidy();
  end;

  rule "rest of the packet lost on the link"
    links[x].lane_up & links[x].ingress = WRITING & !links[x].cutting
    & links[x].word != 0 & cuts > 0 & !ended
  ==>
  begin
    cuts := cuts - 1;
    links[x].cutting := true;
    counted[links[x].packet] := true;
  end;

  rule "lane goes down"
    links[x].lane_up & lane_drops > 0 & !ended
  ==>
  begin
    lane_drops := lane_drops - 1;
    links[x].lane_up := false;
    links[x].cutting := false;
    if links[x].ingress = WRITING then
      close_open(x, true);
      links[x].ingress := DROPPING;
    endif;
    tidy();
  end;

  rule "lanes come back up"
    !links[x].lane_up
  ==>
  begin
    links[x].lane_up := true;
  end;
endruleset;

ruleset x: copy_t; c: chan_t; s: stamp_t do
  rule "SOP arrives with a CRC error"
    may_arrive(x) & errors > 0 & links[x].word = 0
  ==>
  begin
    errors := errors - 1;
    arrive(x, true, c, s);
    tidy();
  end;
endruleset;

-- selector

rule "decide at SOP"
  sel.phase = IDLE & links[active].fill > 0 & !links[active].queue[0].discarded
==>
begin
  alias h: links[active].queue[0] do
    if guarded(h.chan, active) | h.guarded then
      drop_counted(active);
    elsif is_new(h.chan, h.stamp) then
      start(false);
    elsif duplicate(h.chan, h.stamp) then
      drop_old(active);
    else
      start(true);
    endif;
  endalias;
  tidy();
end;

rule "send a word"
  sel.phase = SEND & sel.offset < links[active].queue[0].written
==>
begin
  send_word();
  follow();
  tidy();
end;

rule "descriptor closed after its last word was sent"
  sel.phase = SEND
  & links[active].queue[0].closed
  & sel.offset >= links[active].queue[0].written
==>
begin
  end_of_descriptor();
  tidy();
end;

-- Lockout, a failed standby or a fail that cleared in the hold-off can each
-- end the hold at any time.
rule "held packet closed, no switch follows"
  sel.phase = HOLD
==>
begin
  finish(true, true);
  tidy();
end;

rule "packet in progress meets the new copy"
  sel.phase = WAIT & links[active].fill > 0 & !links[active].queue[0].discarded
  & !(matches(active) & !links[active].queue[0].closed
      & links[active].queue[0].written < sel.offset)
==>
var p: packet_t;
    err: boolean;
    spoiler: boolean;
begin
  p := sel.packet;
  err := sel.err;
  alias h: links[active].queue[0] do
    -- another packet whose SOP word had a CRC error
    spoiler := h.header_bad & h.packet != p;
    cover "standby header error met in the search" ERRORS = 0 | h.header_bad;
    cover "standby header error names the packet in progress"
      ERRORS = 0 | h.header_bad & in_progress(active);

    if guarded(h.chan, active) | h.guarded then
      drop_counted(active);
    elsif matches(active) then
      if h.freed > sel.offset then
        error "tracker freed words the selector has not sent";
      endif;
      cover "packet continued on the other copy" h.packet = sel.packet & sel.offset > 0;
      cover "packet continued on a copy that was behind" h.freed < sel.offset;
      if h.written < sel.offset then
        consume(h.written - h.freed);
        h.freed := h.written;
      else
        consume(sel.offset - h.freed);
        h.freed := sel.offset;
      endif;
      if h.packet != sel.packet then
        sel.err := true;
        sel.packet := h.packet;
      endif;
      sel.phase := SEND;
      if h.closed & sel.offset >= h.written then
        end_of_descriptor();
      endif;
    elsif duplicate(h.chan, h.stamp) then
      drop_old(active);
    elsif STANDBY_RULE = 2 & h.header_bad then
      -- it may name any channel and stamp, so it neither continues nor closes
      -- the packet in progress
      discard(active);
    else
      cover "later packet closes the packet in progress" true;
      finish(true, true);
    endif;
  endalias;

  -- Whatever the branch, a packet in progress that gets err from another
  -- packet's bad header must not have arrived whole on either copy.
  if spoiler & (sel.phase = IDLE | sel.err & !err) then
    spoiled[p] := true;
    assert !whole[p] "standby header error closed a packet that arrived whole";
  endif;
  tidy();
end;

rule "later packet ends the wait"
  sel.phase = WAIT & ended
  & (links[active].fill = 0 | links[active].queue[0].discarded)
==>
begin
  finish(true, true);
  tidy();
end;

-- switching

rule "switch"
  switches > 0 & !ended
  & (links[1 - active].lane_up | !links[active].lane_up & active = 1)
==>
begin
  switch sel.phase
  case IDLE, WAIT:
  case SEND, HOLD:
    sel.phase := WAIT;
    if HEADER_RULE = 2 & sel.header_bad then
      -- a packet that cannot be found on the other copy is closed at once
      discard(active);
      finish(true, true);
    endif;
  else
    error "switch in an unknown selector phase";
  endswitch;
  active := 1 - active;
  catchup := level(active) + BUFFER_WORDS;
  switches := switches - 1;
  tidy();
end;

-- end of traffic

-- Later traffic of other channels is not modelled. This rule stands for it:
-- it closes cut packets with the next SOP and lets catch-up end after the
-- words still buffered.
rule "later traffic"
  !ended & sent = PACKETS
  & links[0].packet = PACKETS & links[1].packet = PACKETS
==>
begin
  ended := true;
  for x: copy_t do
    if links[x].ingress = WRITING then
      close_open(x, false);
    endif;
    links[x].ingress := BETWEEN;
    links[x].cutting := false;
  endfor;
  if catchup > level(active) then
    catchup := level(active);
  endif;
  tidy();
end;

-- Later words run a guard out. Counted in words written, they must first
-- find room in the buffer.
ruleset c: chan_t do
  rule "later traffic runs a guard out"
    ended & guard[c] > 0
    & (GUARD_RULE = 0 | guard[c] + level(guard_copy[c]) <= BUFFER_WORDS)
  ==>
  begin
    guard[c] := 0;
    undefine guard_copy[c];
    tidy();
  end;
endruleset;

rule "traffic drained"
  drained()
==>
begin
end;

-- properties

cover "packet held after a lane drop" LANE_DROPS = 0 | sel.phase = HOLD;

cover "packet continued after a lane drop"
  LANE_DROPS = 0
  | sel.phase = SEND & in_progress(1 - active)
    & links[1 - active].queue[0].lane_down
    & links[1 - active].queue[0].packet = sel.packet;

invariant "packet in progress read from the active copy only"
  sel.phase = SEND ->
    in_progress(active) & links[active].queue[0].packet = sel.packet;

invariant "standby never freed beyond the active offset"
  sel.phase = SEND & matches(1 - active) ->
    links[1 - active].queue[0].freed <= sel.offset;

invariant "every packet delivered or its loss counted"
  drained() ->
    forall p: packet_t do
      good[p] | excused[p] | counted[p]
    endforall;
