-- ENPING-HPS group selector, message model of the two copies

const
  ECO: 0;                 -- 0 base compare, 1 serial-number compare

  CHANNELS: 2;
  STAMPS: 8;
  HALF: 4;
  FIRST_STAMP: 6;         -- both channels wrap within the run
  PACKETS: 4;
  PER_CHANNEL: 3;         -- below HALF, so no stamp is ever half the space away
  WORDS: 2;
  BUFFER_WORDS: 4;
  DESCRIPTORS: 2;
  SKEW: 4;
  FAULTS: 2;
  SWITCHES: 2;

type
  copy_t: 0..1;
  chan_t: 0..CHANNELS-1;
  stamp_t: 0..STAMPS-1;
  packet_t: 0..PACKETS-1;
  sent_t: 0..PACKETS;
  last_t: -1..PACKETS-1;
  position_t: 0..PACKETS*WORDS;
  word_t: 0..WORDS;
  fill_t: 0..DESCRIPTORS;
  slot_t: 0..DESCRIPTORS-1;
  level_t: 0..BUFFER_WORDS;
  catchup_t: 0..2*BUFFER_WORDS;

  descriptor_t: record
    packet: packet_t;
    chan: chan_t;
    stamp: stamp_t;
    bad: word_t;          -- first word with a CRC error, WORDS for none
    written: word_t;
    released: word_t;
    closed: boolean;
    truncated: boolean;
    lane_down: boolean;
    doomed: boolean;
    guarded: boolean;
  end;

  link_t: record
    position: position_t;
    lane_up: boolean;
    open: boolean;
    skipping: boolean;
    held: boolean;
    fill: fill_t;
    queue: array[slot_t] of descriptor_t;
  end;

  phase_t: enum { IDLE, SEND, HOLD, WAIT };

  selector_t: record
    phase: phase_t;
    packet: packet_t;
    chan: chan_t;
    stamp: stamp_t;
    offset: word_t;
    resync: boolean;
    err: boolean;
    spliced: boolean;
    other: packet_t;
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

  sent: sent_t;
  source_chan: array[packet_t] of chan_t;
  source_stamp: array[packet_t] of stamp_t;
  next_stamp: array[chan_t] of stamp_t;
  faults: 0..FAULTS;
  switches: 0..SWITCHES;
  ended: boolean;

  good: array[packet_t] of boolean;
  last_good: array[chan_t] of last_t;
  excused: array[packet_t] of boolean;
  spoiled: array[copy_t] of array[packet_t] of boolean;
  missed: array[copy_t] of array[packet_t] of boolean;
  skipped: array[copy_t] of array[packet_t] of boolean;
  wrap_losses: 0..2*PACKETS;

-- compares

function serial_new(s: stamp_t; d: stamp_t): boolean;
begin
  return s != d & (s - d + STAMPS) % STAMPS < HALF;
end;

function newer(s: stamp_t; d: stamp_t): boolean;
begin
  if ECO = 0 then
    return s > d;
  else
    return serial_new(s, d);
  endif;
end;

function is_new(c: chan_t; s: stamp_t): boolean;
begin
  return !valid[c] | newer(s, delivered[c]);
end;

function level(x: copy_t): 0..DESCRIPTORS*WORDS;
var n: 0..DESCRIPTORS*WORDS;
begin
  n := 0;
  for i: slot_t do
    if i < links[x].fill & !links[x].queue[i].doomed then
      n := n + links[x].queue[i].written - links[x].queue[i].released;
    endif;
  endfor;
  return n;
end;

function matches(x: copy_t): boolean;
begin
  return links[x].fill > 0
       & !links[x].queue[0].doomed
       & links[x].queue[0].chan = sel.chan
       & links[x].queue[0].stamp = sel.stamp;
end;

-- queue handling

procedure consume(n: 0..WORDS);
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
  links[x].held := false;
end;

-- A discarded head that is still arriving stays in the queue until it closes,
-- and its words are freed as they come in.
procedure doom(x: copy_t);
begin
  alias h: links[x].queue[0] do
    if x = active then
      consume(h.written - h.released);
    endif;
    h.released := h.written;
    h.doomed := true;
    if h.closed then
      pop(x);
    endif;
  endalias;
end;

-- discard of a head that is not new
procedure discard_duplicate(x: copy_t);
begin
  alias h: links[x].queue[0] do
    if last_good[h.chan] > h.packet then
      skipped[x][h.packet] := true;
    elsif ECO = 0 & h.bad != 0 & valid[h.chan] & serial_new(h.stamp, delivered[h.chan])
          & !good[h.packet] then
      spoiled[x][h.packet] := true;
      wrap_losses := wrap_losses + 1;
    endif;
  endalias;
  doom(x);
end;

procedure close_open(x: copy_t; lane_down: boolean);
begin
  alias h: links[x].queue[links[x].fill - 1] do
    h.closed := true;
    h.truncated := true;
    h.lane_down := lane_down;
    spoiled[x][h.packet] := true;
    if h.doomed & links[x].fill = 1 then
      pop(x);
    endif;
  endalias;
  links[x].open := false;
end;

-- tracker freeing words that the active copy has passed
procedure follow();
var x: copy_t;
begin
  x := 1 - active;
  if sel.phase = SEND & links[x].held & matches(x) then
    alias h: links[x].queue[0] do
      if h.written < sel.offset then
        h.released := h.written;
      elsif h.released < sel.offset then
        h.released := sel.offset;
      endif;
    endalias;
  endif;
end;

-- end of the packet in progress
procedure finish(err: boolean);
var x: copy_t;
    c: chan_t;
    s: stamp_t;
    truncated: boolean;
begin
  c := sel.chan;
  s := sel.stamp;
  truncated := sel.phase != SEND;
  if sel.phase = SEND then
    truncated := links[active].queue[0].truncated;
  endif;

  if !err & !truncated then
    assert !good[sel.packet] "duplicate delivery";
    assert last_good[c] < sel.packet "order per channel";
    for p: packet_t do
      if p < sel.packet & source_chan[p] = c & !good[p] & !excused[p] then
        assert spoiled[active][p] | missed[active][p] | skipped[active][p]
               "active copy passed a packet it held";
      endif;
    endfor;
    good[sel.packet] := true;
    last_good[c] := sel.packet;
    valid[c] := true;
    delivered[c] := s;
    if sel.resync then
      guard[c] := BUFFER_WORDS;
      guard_copy[c] := 1 - active;
      x := 1 - active;
      for i: slot_t do
        if i < links[x].fill & links[x].queue[i].chan = c then
          links[x].queue[i].guarded := true;
        endif;
      endfor;
    endif;
  else
    -- An errored packet never commits. Its stamp cannot be trusted, and even
    -- a stamp corrupted to exactly one past the delivered one would hide the
    -- real packet of that stamp.
    excused[sel.packet] := true;
    if sel.spliced then
      excused[sel.other] := true;
    endif;
  endif;

  if sel.phase = SEND | sel.phase = HOLD then
    pop(active);
  endif;

  x := 1 - active;
  if matches(x) then
    if err | truncated then
      spoiled[x][links[x].queue[0].packet] := true;
    endif;
    doom(x);
  endif;

  undefine sel;
  sel.phase := IDLE;
end;

procedure start(x: copy_t; resync: boolean);
begin
  alias h: links[x].queue[0] do
    sel.phase := SEND;
    sel.packet := h.packet;
    sel.chan := h.chan;
    sel.stamp := h.stamp;
    sel.offset := 0;
    sel.resync := resync;
    sel.err := false;
    sel.spliced := false;
  endalias;
end;

-- standby tracker
procedure track();
var x: copy_t;
begin
  x := 1 - active;
  for i: 0..DESCRIPTORS do
    if links[x].fill > 0 & !links[x].queue[0].doomed then
      alias h: links[x].queue[0] do
        if links[x].held then
          -- no later traffic will push a held head out, so count it here
          if ended then
            spoiled[x][h.packet] := true;
            doom(x);
          endif;
        elsif h.guarded then
          spoiled[x][h.packet] := true;
          doom(x);
        elsif !is_new(h.chan, h.stamp) then
          discard_duplicate(x);
        else
          links[x].held := true;
          follow();
        endif;
      endalias;
    endif;
  endfor;
end;

-- a word on link x (bad: CRC error in this word, seen: stamp as received)
procedure arrive(x: copy_t; bad: boolean; seen: stamp_t);
var p: packet_t;
    w: 0..WORDS-1;
    tag: boolean;
begin
  p := links[x].position / WORDS;
  w := links[x].position % WORDS;
  links[x].position := links[x].position + 1;

  if !links[x].lane_up then
    missed[x][p] := true;
    links[x].skipping := true;
    return;
  endif;

  tag := w = 0 & guard[source_chan[p]] > 0 & guard_copy[source_chan[p]] = x;
  for c: chan_t do
    if guard[c] > 0 & guard_copy[c] = x then
      guard[c] := guard[c] - 1;
    endif;
  endfor;

  -- standby full: tracker discards its head
  if x != active & links[x].fill > 0 & !links[x].queue[0].doomed
     & (w = 0 & (links[x].fill = DESCRIPTORS | level(x) + 2 > BUFFER_WORDS)
        | w != 0 & links[x].open & links[x].fill > 1 & level(x) = BUFFER_WORDS) then
    spoiled[x][links[x].queue[0].packet] := true;
    doom(x);
  endif;

  if w = 0 then
    links[x].skipping := false;
    if links[x].fill = DESCRIPTORS | level(x) + 2 > BUFFER_WORDS then
      spoiled[x][p] := true;
      links[x].skipping := true;
      return;
    endif;
    alias h: links[x].queue[links[x].fill] do
      h.packet := p;
      h.chan := source_chan[p];
      h.stamp := bad ? seen : source_stamp[p];
      h.bad := bad ? 0 : WORDS;
      spoiled[x][p] := spoiled[x][p] | bad;
      h.written := 1;
      h.released := 0;
      h.closed := false;
      h.truncated := false;
      h.lane_down := false;
      h.doomed := false;
      h.guarded := tag;
    endalias;
    links[x].fill := links[x].fill + 1;
    links[x].open := true;
    follow();
    return;
  endif;

  if links[x].skipping | !links[x].open then
    return;
  endif;

  if level(x) = BUFFER_WORDS then
    close_open(x, false);
    links[x].skipping := true;
    return;
  endif;

  alias h: links[x].queue[links[x].fill - 1] do
    h.written := h.written + 1;
    if bad & h.bad = WORDS then
      h.bad := w;
      spoiled[x][p] := true;
    endif;
    if h.doomed then
      if x = active then
        consume(1);
      endif;
      h.released := h.written;
    endif;
    if w = WORDS - 1 then
      h.closed := true;
      links[x].open := false;
      if h.doomed then
        pop(x);
      endif;
    endif;
  endalias;
  follow();
end;

function may_arrive(x: copy_t): boolean;
begin
  return links[x].position < PACKETS*WORDS
       & links[x].position / WORDS < sent
       & links[x].position + 1 <= links[1 - x].position + SKEW;
end;

-- start

startstate "reset"
begin
  undefine links;
  for x: copy_t do
    links[x].position := 0;
    links[x].lane_up := true;
    links[x].open := false;
    links[x].skipping := false;
    links[x].held := false;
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
  faults := FAULTS;
  switches := SWITCHES;
  ended := false;
  for p: packet_t do
    good[p] := false;
    excused[p] := false;
    for x: copy_t do
      spoiled[x][p] := false;
      missed[x][p] := false;
      skipped[x][p] := false;
    endfor;
  endfor;
  wrap_losses := 0;
end;

-- far end

ruleset c: chan_t do
  rule "far end sends a packet"
    sent < PACKETS
    & (next_stamp[c] - FIRST_STAMP + STAMPS) % STAMPS < PER_CHANNEL
    & (links[0].position = sent*WORDS | links[1].position = sent*WORDS)
  ==>
  begin
    source_chan[sent] := c;
    source_stamp[sent] := next_stamp[c];
    next_stamp[c] := (next_stamp[c] + 1) % STAMPS;
    sent := sent + 1;
    track();
  end;
endruleset;

-- links

ruleset x: copy_t do
  rule "word arrives"
    may_arrive(x)
  ==>
  begin
    arrive(x, false, 0);
    track();
  end;

  rule "word arrives with a CRC error"
    may_arrive(x) & faults > 0 & links[x].position % WORDS != 0
  ==>
  begin
    faults := faults - 1;
    arrive(x, true, 0);
    track();
  end;

  rule "packet cut short"
    links[x].lane_up & links[x].open & faults > 0 & !ended
  ==>
  begin
    faults := faults - 1;
    close_open(x, false);
    links[x].skipping := true;
    track();
  end;

  rule "lane goes down"
    links[x].lane_up & faults > 0 & !ended
  ==>
  begin
    faults := faults - 1;
    links[x].lane_up := false;
    if links[x].open then
      close_open(x, true);
    endif;
    track();
  end;

  rule "lanes come back up"
    !links[x].lane_up
  ==>
  begin
    links[x].lane_up := true;
    track();
  end;
endruleset;

ruleset x: copy_t; v: stamp_t do
  rule "SOP arrives with a CRC error in the stamp"
    may_arrive(x) & faults > 0 & links[x].position % WORDS = 0
  ==>
  begin
    faults := faults - 1;
    arrive(x, true, v);
    track();
  end;
endruleset;

-- selector

rule "decide at SOP"
  sel.phase = IDLE & links[active].fill > 0 & !links[active].queue[0].doomed
==>
var c: chan_t;
    s: stamp_t;
begin
  c := links[active].queue[0].chan;
  s := links[active].queue[0].stamp;
  if links[active].queue[0].guarded then
    spoiled[active][links[active].queue[0].packet] := true;
    doom(active);
  elsif is_new(c, s) then
    start(active, false);
  elsif catchup > 0 then
    discard_duplicate(active);
  else
    start(active, true);
  endif;
  track();
end;

rule "send a word"
  sel.phase = SEND & sel.offset < links[active].queue[0].written
==>
begin
  alias h: links[active].queue[0] do
    assert h.released = sel.offset "word sent twice or skipped";
    if h.bad = sel.offset then
      sel.err := true;
    endif;
    sel.offset := sel.offset + 1;
    h.released := sel.offset;
    consume(1);
    follow();
    if sel.offset = WORDS then
      finish(sel.err | sel.spliced);
    endif;
  endalias;
  track();
end;

rule "packet in progress closed early"
  sel.phase = SEND
  & links[active].queue[0].closed
  & sel.offset = links[active].queue[0].written
  & sel.offset < WORDS
==>
begin
  if links[active].queue[0].lane_down then
    sel.phase := HOLD;
  else
    finish(true);
  endif;
  track();
end;

rule "held packet closed, no switch follows"
  sel.phase = HOLD
  & (links[active].lane_up | !links[1 - active].lane_up | switches = 0 | ended)
==>
begin
  finish(true);
  track();
end;

rule "continue or close after a switch"
  sel.phase = WAIT & links[active].fill > 0 & !links[active].queue[0].doomed
==>
var c: chan_t;
    s: stamp_t;
begin
  alias h: links[active].queue[0] do
    c := h.chan;
    s := h.stamp;
    if h.guarded then
      spoiled[active][h.packet] := true;
      doom(active);
    elsif c = sel.chan & s = sel.stamp & (h.written >= sel.offset | !h.closed) then
      if h.written >= sel.offset then
        assert h.released <= sel.offset "tracker freed words not yet sent";
        if h.packet != sel.packet then
          sel.spliced := true;
          sel.other := h.packet;
        endif;
        consume(sel.offset - h.released);
        h.released := sel.offset;
        sel.phase := SEND;
        if sel.offset = WORDS then
          finish(sel.err | sel.spliced);
        endif;
      endif;
    elsif !is_new(c, s) & catchup > 0 then
      discard_duplicate(active);
    else
      finish(true);
    endif;
  endalias;
  track();
end;

rule "catch-up ends without the packet in progress"
  sel.phase = WAIT & catchup = 0
  & (links[active].fill = 0 | links[active].queue[0].doomed)
==>
begin
  finish(true);
  track();
end;

-- standby tracker

-- The tracker acts in the same step as the change that gives it work, as the
-- hardware does within a cycle, to keep its interleavings out of the model.
-- switching

rule "switch"
  switches > 0 & !ended
  & (links[1 - active].lane_up | !links[active].lane_up & active = 1)
==>
var b: copy_t;
begin
  b := 1 - active;
  if sel.phase = SEND & sel.offset = 0 then
    undefine sel;
    sel.phase := IDLE;
  elsif sel.phase = SEND | sel.phase = HOLD then
    sel.phase := WAIT;
  endif;
  links[0].held := false;
  links[1].held := false;
  active := b;
  catchup := level(b) + BUFFER_WORDS;
  switches := switches - 1;
  track();
end;

-- end of traffic

-- Later traffic of other channels is not modelled. This rule stands for it: it
-- ends every guard and lets catch-up end after the words still buffered.
rule "later traffic"
  !ended & sent = PACKETS
  & links[0].position = PACKETS*WORDS & links[1].position = PACKETS*WORDS
==>
begin
  ended := true;
  for c: chan_t do
    guard[c] := 0;
  endfor;
  if catchup > level(active) then
    catchup := level(active);
  endif;
  track();
end;

rule "drained"
  ended & sel.phase = IDLE & links[0].fill = 0 & links[1].fill = 0
==>
begin
  for p: packet_t do
    assert good[p] | excused[p] | spoiled[0][p] | spoiled[1][p] | missed[0][p] & missed[1][p]
           "packet lost and not counted";
  endfor;
  track();
end;

-- properties

invariant "packet in progress read from the active copy only"
  sel.phase = SEND ->
    links[active].fill > 0
    & !links[active].queue[0].doomed
    & links[active].queue[0].chan = sel.chan
    & links[active].queue[0].stamp = sel.stamp;

invariant "standby never freed beyond the active offset"
  sel.phase = SEND & matches(1 - active) & links[1 - active].held ->
    links[1 - active].queue[0].released <= sel.offset;

invariant "wrap losses only in the base revision"
  ECO = 1 -> wrap_losses = 0;
