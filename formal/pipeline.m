-- ENPING-HPS group selector: cycle model of the selector pipeline

const
  ECO: 0;                 -- 0 base compare, 1 ECO 1 compare
  -- the specification's rules, and the earlier ones at 0
  WRAP_RULE: 1;           -- base stamp that wraps during catch-up: 0 duplicate, 1 resync
  GUARD_RULE: 1;          -- resync guard: 0 words received, 1 words written and headers marked

  CHANNELS: 2;
  STAMPS: 8;
  HALF: 4;
  FIRST_STAMP: 6;
  PACKETS: 3;
  PER_CHANNEL: 3;
  WORDS: 2;
  BUFFER_WORDS: 4;
  DESCRIPTORS: 2;
  SKEW: 3;
  CREDITS: 2;
  ERRORS: 1;
  CUTS: 0;
  LANE_DROPS: 0;
  SWITCHES: 2;

  POINTERS: 2 * BUFFER_WORDS;   -- word pointer with its wrap bit
  INDEXES: 2 * DESCRIPTORS;     -- descriptor index with its wrap bit

type
  copy_t: 0..1;
  chan_t: scalarset(CHANNELS);
  stamp_t: 0..STAMPS-1;
  packet_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  last_t: -1..PACKETS-1;
  word_t: 0..WORDS;
  pointer_t: 0..POINTERS-1;
  index_t: 0..INDEXES-1;
  slot_t: 0..DESCRIPTORS-1;
  catchup_t: 0..2*BUFFER_WORDS;

  descriptor_t: record
    packet: packet_t;     -- packet on the wire, for the checks only
    chan: chan_t;
    stamp: stamp_t;
    start: pointer_t;
    last: pointer_t;
    bad: word_t;          -- first word with a CRC error, WORDS for none
    closed: boolean;
    truncated: boolean;
    lane_down: boolean;
    guarded: boolean;     -- GUARD_RULE = 1 only
  end;

  link_t: record
    packet: count_t;
    word: 0..WORDS-1;
    position: 0..PACKETS*WORDS;
    lane_up: boolean;
    next_bad: boolean;
    cutting: boolean;
    open: boolean;
    dropping: boolean;
    wr_ptr: pointer_t;
    holding: boolean;
    desc_ptr: index_t;
    queue: array[slot_t] of descriptor_t;
  end;

  -- a reader's next descriptor, with its channel's table entry read when
  -- it was loaded and every commit since forwarded into it
  head_t: record
    valid: boolean;
    index: index_t;
    entry_valid: boolean;
    delivered: stamp_t;
    commits: 0..2;        -- commits since the read, for the check only
  end;

  phase_t: enum { IDLE, READ, SKIP, OPEN, HOLD, CRC_WAIT };

  -- the old copy's trailer of a packet continued at a switch
  trailer_t: enum { NO_TRAILER, TRAILER_OPEN, TRAILER_WHOLE, TRAILER_BROKEN };

  selector_t: record
    phase: phase_t;
    rd_ptr: pointer_t;
    done: index_t;
    fetch: index_t;
    head: head_t;
    index: index_t;
    chan: chan_t;
    stamp: stamp_t;
    offset: word_t;
    resync: boolean;
    one_past: boolean;
    err: boolean;
    first: packet_t;
    packet: packet_t;
    continued: boolean;
    old_trailer: trailer_t;
    old_index: index_t;
    free_hold: boolean;   -- free pointer held after a take-over
    held_free: pointer_t;
    take_pop: boolean;    -- taken head still in the fetch
    switched: boolean;    -- fold wait entered in a switch cycle
    finished: boolean;    -- finish in the cycle before
  end;

  tracker_t: record
    free_ptr: pointer_t;
    done: index_t;
    fetch: index_t;
    head: head_t;
    last_done: boolean;   -- finish without a commit in the cycle before
    last_chan: chan_t;
    last_stamp: stamp_t;
    finished: boolean;    -- last packet finished without a commit
    finished_chan: chan_t;
    finished_stamp: stamp_t;
  end;

var
  links: array[copy_t] of link_t;
  active: copy_t;
  valid: array[chan_t] of boolean;
  delivered: array[chan_t] of stamp_t;
  guard: array[chan_t] of 0..BUFFER_WORDS;
  guard_copy: array[chan_t] of copy_t;
  catchup: catchup_t;
  sel: selector_t;
  trk: tracker_t;
  credits: 0..CREDITS;
  switch_request: boolean;
  switch_failed: boolean;
  hold_released: boolean;

  sent: count_t;
  source_chan: array[packet_t] of chan_t;
  source_stamp: array[packet_t] of stamp_t;
  next_stamp: array[chan_t] of stamp_t;
  errors: 0..ERRORS;
  cuts: 0..CUTS;
  lane_drops: 0..LANE_DROPS;
  switches: 0..SWITCHES;
  ended: boolean;
  parked: boolean;

  good: array[packet_t] of boolean;
  excused: array[packet_t] of boolean;
  counted: array[packet_t] of boolean;
  last_good: array[chan_t] of last_t;

  -- values of the current cycle, cleared at its end
  commit_valid: boolean;
  commit_chan: chan_t;
  commit_stamp: stamp_t;
  done_valid: boolean;
  done_chan: chan_t;
  done_stamp: stamp_t;
  read_valid: boolean;
  read_copy: copy_t;
  read_ptr: pointer_t;
  eop_issued: boolean;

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

function head_new(h: head_t; s: stamp_t): boolean;
begin
  return !h.entry_valid | newer(s, h.delivered);
end;

function guarded(c: chan_t; x: copy_t): boolean;
begin
  return guard[c] > 0 & guard_copy[c] = x;
end;

-- pointers

function distance(a: pointer_t; b: pointer_t): 0..POINTERS-1;
begin
  return (a - b + POINTERS) % POINTERS;
end;

function next_pointer(a: pointer_t; n: word_t): pointer_t;
begin
  return (a + n) % POINTERS;
end;

function next_index(a: index_t): index_t;
begin
  return (a + 1) % INDEXES;
end;

function slot(i: index_t): slot_t;
begin
  return i % DESCRIPTORS;
end;

function wr_done_ptr(x: copy_t): pointer_t;
begin
  if links[x].holding then
    return (links[x].wr_ptr + POINTERS - 1) % POINTERS;
  endif;
  return links[x].wr_ptr;
end;

-- word pointer a is written into the SRAM of copy x
function written(x: copy_t; a: pointer_t; since: pointer_t): boolean;
begin
  return distance(a, since) < distance(wr_done_ptr(x), since);
end;

function free_ptr(x: copy_t): pointer_t;
begin
  if x != active then
    return trk.free_ptr;
  elsif sel.free_hold then
    return sel.held_free;
  endif;
  return sel.rd_ptr;
end;

function done_index(x: copy_t): index_t;
begin
  if x = active then
    return sel.done;
  endif;
  return trk.done;
end;

function used_words(x: copy_t): 0..POINTERS-1;
begin
  return distance(links[x].wr_ptr, free_ptr(x));
end;

function used_descriptors(x: copy_t): 0..INDEXES-1;
begin
  return (links[x].desc_ptr - done_index(x) + INDEXES) % INDEXES;
end;

-- the descriptor at index i of copy x has its header in the queue
function queued(x: copy_t; i: index_t): boolean;
begin
  return (links[x].desc_ptr - i + INDEXES) % INDEXES > 0
       & (links[x].desc_ptr - i + INDEXES) % INDEXES <= used_descriptors(x);
end;

function drained(): boolean;
begin
  return ended & sel.phase = IDLE & !sel.head.valid
       & used_descriptors(0) = 0 & used_descriptors(1) = 0
       & !links[0].open & !links[1].open;
end;

-- checks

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

-- A not-new packet dropped by the selector must be one that was delivered,
-- one that a later delivered packet passed, or a broken copy.
procedure check_duplicate(d: descriptor_t);
begin
  assert good[d.packet] | excused[d.packet] | d.bad != WORDS | d.truncated
         | last_good[source_chan[d.packet]] >= d.packet
         "new packet discarded as a duplicate";
end;

-- table

procedure load_head(var h: head_t; x: copy_t; i: index_t);
begin
  alias d: links[x].queue[slot(i)] do
    h.valid := true;
    h.index := i;
    h.commits := 0;
    h.entry_valid := valid[d.chan];
    if h.entry_valid then
      h.delivered := delivered[d.chan];
    else
      undefine h.delivered;
    endif;
  endalias;
end;

procedure forward(var h: head_t; x: copy_t; selector: boolean);
begin
  if h.valid & commit_valid then
    if !selector then
      undefine h.commits;
    elsif !isundefined(h.commits) then
      assert h.commits < 2 "more than two commits between the table read and the decision";
      h.commits := h.commits + 1;
    endif;
    if links[x].queue[slot(h.index)].chan = commit_chan then
      h.entry_valid := true;
      h.delivered := commit_stamp;
    endif;
  endif;
end;

-- selector

procedure finish(err: boolean; truncated: boolean);
var commit: boolean;
begin
  commit := !truncated & (!err | !sel.resync & sel.one_past);
  if commit then
    commit_valid := true;
    commit_chan := sel.chan;
    commit_stamp := sel.stamp;
    if sel.resync then
      guard[sel.chan] := BUFFER_WORDS;
      guard_copy[sel.chan] := 1 - active;
    endif;
  endif;

  if !err & !truncated then
    assert sel.offset = WORDS "packet delivered clean without all its words";
    deliver_clean(sel.packet);
  else
    excused[sel.first] := true;
    excused[sel.packet] := true;
  endif;

  done_valid := true;
  done_chan := sel.chan;
  done_stamp := sel.stamp;
  sel.phase := IDLE;
  sel.free_hold := false;
  undefine sel.held_free;
end;

procedure release_current();
begin
  sel.done := next_index(sel.index);
  sel.fetch := sel.done;
  undefine sel.index;
  undefine sel.chan;
  undefine sel.stamp;
  undefine sel.offset;
  undefine sel.resync;
  undefine sel.one_past;
  undefine sel.err;
  undefine sel.first;
  undefine sel.packet;
  undefine sel.continued;
  sel.old_trailer := NO_TRAILER;
  undefine sel.old_index;
end;

-- Drop the head descriptor of the active copy, now or once it closes.
procedure drop_head(d: descriptor_t);
begin
  sel.index := sel.head.index;
  sel.head.valid := false;
  undefine sel.head;
  sel.head.valid := false;
  if d.closed then
    sel.rd_ptr := next_pointer(d.last, 1);
    release_current();
  else
    sel.phase := SKIP;
  endif;
end;

procedure issue(x: copy_t);
begin
  alias d: links[x].queue[slot(sel.index)] do
    assert sel.offset = distance(sel.rd_ptr, d.start) "word sent twice or skipped";
    assert written(x, sel.rd_ptr, d.start) "word read before it was written";
    if d.bad = sel.offset then
      sel.err := true;
    endif;
    read_valid := true;
    read_copy := x;
    read_ptr := sel.rd_ptr;
    sel.rd_ptr := next_pointer(sel.rd_ptr, 1);
    sel.offset := sel.offset + 1;
    credits := credits - 1;
    sel.free_hold := false;
    undefine sel.held_free;
  endalias;
end;

-- The read of this cycle is granted unless the holding register is full and
-- its word must go into the same half.
function granted(x: copy_t; a: pointer_t): boolean;
begin
  return !(links[x].holding & (links[x].wr_ptr + POINTERS - 1) % 2 = a % 2);
end;

procedure start(resync: boolean);
begin
  alias d: links[active].queue[slot(sel.head.index)] do
    assert sel.head.entry_valid = valid[d.chan]
           & (!valid[d.chan] | sel.head.delivered = delivered[d.chan])
           "stale table entry at the decision";
    sel.phase := READ;
    sel.index := sel.head.index;
    sel.chan := d.chan;
    sel.stamp := d.stamp;
    sel.offset := 0;
    sel.resync := resync;
    sel.one_past := sel.head.entry_valid & (d.stamp - sel.head.delivered + STAMPS) % STAMPS = 1;
    sel.err := false;
    sel.first := d.packet;
    sel.packet := d.packet;
    sel.continued := false;
    sel.rd_ptr := d.start;
    sel.fetch := next_index(sel.head.index);
    undefine sel.head;
    sel.head.valid := false;
  endalias;
  issue(active);
end;

-- A head that starts behind the read pointer had its first words freed by
-- the tracker while the other copy sent them. It is dropped so that the
-- read pointer never steps back.
function behind(d: descriptor_t): boolean;
begin
  return distance(sel.rd_ptr, d.start) > 0
       & distance(sel.rd_ptr, d.start) <= BUFFER_WORDS;
end;

procedure decide();
var x: copy_t;
begin
  x := active;
  alias h: sel.head do
  alias d: links[x].queue[slot(h.index)] do
    if !written(x, d.start, d.start) then
      return;
    endif;
    if guarded(d.chan, x) | d.guarded then
      counted[d.packet] := true;
      drop_head(d);
    elsif behind(d) then
      cover "head behind the read pointer dropped" true;
      check_duplicate(d);
      drop_head(d);
    elsif head_new(h, d.stamp) then
      if credits > 0 & granted(x, d.start) then
        start(false);
      endif;
    elsif catchup > 0 & (WRAP_RULE = 0 | !h.entry_valid | !ahead(d.stamp, h.delivered)) then
      check_duplicate(d);
      drop_head(d);
    elsif credits > 0 & granted(x, d.start) then
      start(true);
    endif;
  endalias;
  endalias;
end;

-- every word of the current descriptor has been read
function all_read(): boolean;
begin
  alias d: links[active].queue[slot(sel.index)] do
    return d.closed & distance(sel.rd_ptr, d.start) > distance(d.last, d.start);
  endalias;
end;

-- A continued packet commits at its EOP when both copies' own trailers say
-- that it closed whole without a CRC error. Otherwise its commit waits for
-- the fold of the words sent.
function fold_needed(): boolean;
begin
  return sel.continued
       & !(sel.old_trailer = TRAILER_WHOLE
           & links[active].queue[slot(sel.index)].bad = WORDS);
end;

procedure end_of_descriptor();
begin
  alias d: links[active].queue[slot(sel.index)] do
    if d.lane_down then
      sel.phase := HOLD;
    else
      finish(sel.err | d.bad != WORDS | d.truncated, d.truncated);
      release_current();
    endif;
  endalias;
end;

procedure read_step();
begin
  alias d: links[active].queue[slot(sel.index)] do
    if all_read() then
      if d.lane_down | credits > 0 then
        if !d.lane_down then
          credits := credits - 1;
        endif;
        end_of_descriptor();
      endif;
    elsif written(active, sel.rd_ptr, d.start) & credits > 0 & granted(active, sel.rd_ptr) then
      issue(active);
      if all_read() & !d.truncated then
        eop_issued := true;
        if fold_needed() then
          cover "continued packet waits for the fold" true;
          -- a switch may leave this copy before the commit
          if d.bad != WORDS then
            sel.err := true;
          endif;
          sel.phase := CRC_WAIT;
        else
          cover "continued packet commits from both trailers" sel.continued;
          assert !sel.continued | !sel.err "packet committed from both trailers sent a word in error";
          end_of_descriptor();
        endif;
      endif;
    endif;
  endalias;
end;

-- The packet in progress ends without its descriptor on this copy, whose
-- reader state stays where it is.
procedure release_open();
begin
  undefine sel.index;
  undefine sel.chan;
  undefine sel.stamp;
  undefine sel.offset;
  undefine sel.resync;
  undefine sel.one_past;
  undefine sel.err;
  undefine sel.first;
  undefine sel.packet;
  undefine sel.continued;
  sel.old_trailer := NO_TRAILER;
  undefine sel.old_index;
end;

-- packet in progress after a switch
procedure open_step();
var x: copy_t;
    limit: pointer_t;
begin
  x := active;
  if !sel.head.valid then
    if ended & !queued(x, sel.fetch) & credits > 0 then
      credits := credits - 1;
      finish(true, true);
      release_open();
    endif;
    return;
  endif;
  alias h: sel.head do
  alias d: links[x].queue[slot(h.index)] do
    cover "later packet closes the packet in progress"
      CUTS + LANE_DROPS = 0 | head_new(h, d.stamp) & !(d.chan = sel.chan & d.stamp = sel.stamp);
    if guarded(d.chan, x) | d.guarded then
      if d.closed then
        counted[d.packet] := true;
        sel.rd_ptr := next_pointer(d.last, 1);
        sel.done := next_index(h.index);
        sel.fetch := sel.done;
        undefine sel.head;
        sel.head.valid := false;
      endif;
    elsif d.chan = sel.chan & d.stamp = sel.stamp then
      limit := wr_done_ptr(x);
      if d.closed then
        limit := next_pointer(d.last, 1);
      endif;
      if distance(limit, d.start) >= sel.offset | d.closed then
        if distance(limit, d.start) >= sel.offset then
          sel.rd_ptr := next_pointer(d.start, sel.offset);
        else
          sel.rd_ptr := limit;
        endif;
        if d.packet != sel.packet then
          sel.err := true;
          sel.packet := d.packet;
        endif;
        sel.index := h.index;
        sel.fetch := next_index(h.index);
        sel.continued := true;
        undefine sel.head;
        sel.head.valid := false;
        sel.phase := READ;
        cover "packet continued on the other copy" sel.offset > 0 & d.packet = sel.first;
      endif;
    elsif !head_new(h, d.stamp)
          & catchup > 0 & (WRAP_RULE = 0 | !h.entry_valid | !ahead(d.stamp, h.delivered)) then
      if d.closed then
        check_duplicate(d);
        sel.rd_ptr := next_pointer(d.last, 1);
        sel.done := next_index(h.index);
        sel.fetch := sel.done;
        undefine sel.head;
        sel.head.valid := false;
      endif;
    elsif credits > 0 then
      credits := credits - 1;
      finish(true, true);
      release_open();
    endif;
  endalias;
  endalias;
end;

procedure selector_step();
begin
  switch sel.phase
  case IDLE:
    if sel.head.valid then
      decide();
    endif;
  case READ:
    read_step();
  case SKIP:
    if links[active].queue[slot(sel.index)].closed then
      sel.rd_ptr := next_pointer(links[active].queue[slot(sel.index)].last, 1);
      sel.phase := IDLE;
      release_current();
    endif;
  case HOLD:
    if hold_released & credits > 0 then
      credits := credits - 1;
      hold_released := false;
      finish(true, true);
      release_current();
    endif;
  case OPEN:
    open_step();
  case CRC_WAIT:
    finish(sel.err, false);
    if sel.switched then
      sel.switched := false;
      release_open();
    else
      release_current();
    endif;
  endswitch;
end;

-- standby tracker

-- packet in progress
function in_progress(): boolean;
begin
  return sel.phase = READ | sel.phase = HOLD | sel.phase = OPEN | sel.phase = CRC_WAIT;
end;

-- the tracker's head is the packet in progress, from the registers before
-- the cycle
function track_matched(): boolean;
begin
  if !trk.head.valid | !in_progress() then
    return false;
  endif;
  alias d: links[1 - active].queue[slot(trk.head.index)] do
    return d.chan = sel.chan & d.stamp = sel.stamp;
  endalias;
end;

-- The tracker discards such a head in any cycle, the switch cycle too, but
-- never the packet in progress. It learns of the selector's finish a cycle
-- late, and of a commit through the table.
function track_head_old(): boolean;
var y: copy_t;
begin
  y := 1 - active;
  alias h: trk.head do
  alias d: links[y].queue[slot(h.index)] do
    if guarded(d.chan, y) | d.guarded | !head_new(h, d.stamp) then
      return true;
    endif;
    if trk.last_done then
      if d.chan = trk.last_chan & d.stamp = trk.last_stamp then
        return true;
      endif;
    endif;
    if trk.finished then
      if d.chan = trk.finished_chan & d.stamp = trk.finished_stamp then
        return true;
      endif;
    endif;
    return false;
  endalias;
  endalias;
end;

procedure count_track_loss();
var y: copy_t;
begin
  y := 1 - active;
  alias h: trk.head do
  alias d: links[y].queue[slot(h.index)] do
    if guarded(d.chan, y) | d.guarded | ended then
      counted[d.packet] := true;
    elsif !head_new(h, d.stamp) & ECO = 0 & h.entry_valid then
      if ahead(d.stamp, h.delivered) then
        counted[d.packet] := true;
      endif;
    endif;
  endalias;
  endalias;
end;

procedure pop_track_head();
var y: copy_t;
begin
  y := 1 - active;
  alias h: trk.head do
  alias d: links[y].queue[slot(h.index)] do
    if trk.finished then
      if d.chan = trk.finished_chan & d.stamp = trk.finished_stamp then
        trk.finished := false;
        undefine trk.finished_chan;
        undefine trk.finished_stamp;
      endif;
    endif;
    trk.free_ptr := next_pointer(d.last, 1);
    trk.done := next_index(h.index);
    trk.fetch := trk.done;
  endalias;
  endalias;
  undefine trk.head;
  trk.head.valid := false;
end;

-- The packet in progress leaves the tracker in the cycle its EOP word is
-- issued, with or without a commit.
procedure tracker_step(sop_arrives: boolean; matched: boolean);
var y: copy_t;
    limit: pointer_t;
    full: boolean;
begin
  y := 1 - active;
  if !trk.head.valid then
    return;
  endif;
  alias h: trk.head do
  alias d: links[y].queue[slot(h.index)] do
    full := sop_arrives & (used_words(y) + 2 > BUFFER_WORDS | used_descriptors(y) = DESCRIPTORS);
    if d.closed & matched & eop_issued then
      cover "tracker drops the packet in progress at its EOP" true;
      pop_track_head();
    elsif d.closed & (!matched & track_head_old() | ended | full) then
      count_track_loss();
      if full then
        counted[d.packet] := true;
      endif;
      pop_track_head();
    elsif sel.phase = READ & d.chan = sel.chan & d.stamp = sel.stamp then
      limit := wr_done_ptr(y);
      if d.closed then
        limit := next_pointer(d.last, 1);
      endif;
      if distance(limit, d.start) > sel.offset then
        trk.free_ptr := next_pointer(d.start, sel.offset);
      else
        trk.free_ptr := limit;
      endif;
    endif;
  endalias;
  endalias;
end;

-- fetch

procedure fetch_step();
var y: copy_t;
begin
  if !sel.head.valid & sel.phase != SKIP & queued(active, sel.fetch)
     & (sel.phase = IDLE | sel.phase = OPEN | sel.switched | sel.fetch != sel.index) then
    load_head(sel.head, active, sel.fetch);
  endif;
  y := 1 - active;
  if !trk.head.valid & queued(y, trk.fetch) then
    load_head(trk.head, y, trk.fetch);
  endif;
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

function trailer_of(d: descriptor_t): trailer_t;
begin
  if !d.closed then
    return TRAILER_OPEN;
  elsif d.truncated | d.bad != WORDS then
    return TRAILER_BROKEN;
  endif;
  return TRAILER_WHOLE;
end;

-- The old copy's trailer of a continued packet follows that copy's trailer
-- bus after the switch.
procedure trailer_written(x: copy_t);
var i: index_t;
begin
  i := (links[x].desc_ptr + INDEXES - 1) % INDEXES;
  if x != active & sel.old_trailer = TRAILER_OPEN then
    if sel.old_index = i then
      sel.old_trailer := trailer_of(links[x].queue[slot(i)]);
      undefine sel.old_index;
    endif;
  endif;
end;

procedure close_open(x: copy_t; lane_down: boolean);
begin
  alias l: links[x] do
  alias d: l.queue[slot((l.desc_ptr + INDEXES - 1) % INDEXES)] do
    d.closed := true;
    d.truncated := true;
    d.lane_down := lane_down;
    d.last := (l.wr_ptr + POINTERS - 1) % POINTERS;
    counted[d.packet] := true;
    l.open := false;
  endalias;
  endalias;
  trailer_written(x);
end;

procedure write_word(x: copy_t);
begin
  alias l: links[x] do
    l.holding := read_valid & x = read_copy & read_ptr % 2 = l.wr_ptr % 2;
    l.wr_ptr := next_pointer(l.wr_ptr, 1);
  endalias;
end;

procedure ingress_step(x: copy_t; arrives: boolean);
var p: packet_t;
    w: 0..WORDS-1;
    bad: boolean;
begin
  alias l: links[x] do
    -- the holding register empties in every cycle after it fills
    if l.holding then
      l.holding := false;
    endif;

    if !l.lane_up & l.open then
      close_open(x, true);
      l.dropping := true;
    endif;
    if ended & l.open then
      close_open(x, false);
    endif;
    if !arrives then
      return;
    endif;

    p := l.packet;
    w := l.word;
    bad := l.next_bad;
    l.next_bad := false;
    l.position := l.position + 1;
    if w + 1 = WORDS then
      l.packet := l.packet + 1;
      l.word := 0;
    else
      l.word := w + 1;
    endif;

    if !l.lane_up then
      counted[p] := true;
      l.dropping := true;
      return;
    endif;
    if w = 0 then
      l.cutting := false;
    elsif l.cutting then
      return;
    endif;
    if GUARD_RULE = 0 then
      count_guards(x);
    endif;

    if w = 0 then
      if l.open then
        close_open(x, false);
      endif;
      if used_descriptors(x) = DESCRIPTORS | used_words(x) + 2 > BUFFER_WORDS then
        cover "packet dropped whole on a full buffer" true;
        counted[p] := true;
        l.dropping := true;
        return;
      endif;
      alias d: l.queue[slot(l.desc_ptr)] do
        d.packet := p;
        d.chan := source_chan[p];
        d.stamp := source_stamp[p];
        d.start := l.wr_ptr;
        undefine d.last;
        d.bad := bad ? 0 : WORDS;
        d.closed := false;
        d.truncated := false;
        d.lane_down := false;
        d.guarded := GUARD_RULE = 1 & guarded(d.chan, x);
      endalias;
      l.desc_ptr := next_index(l.desc_ptr);
      l.open := true;
      l.dropping := false;
    elsif l.dropping | !l.open then
      return;
    elsif used_words(x) = BUFFER_WORDS then
      close_open(x, false);
      l.dropping := true;
      return;
    endif;

    if bad then
      counted[p] := true;
      alias d: l.queue[slot((l.desc_ptr + INDEXES - 1) % INDEXES)] do
        if d.bad = WORDS then
          d.bad := w;
        endif;
      endalias;
    endif;
    if GUARD_RULE = 1 then
      count_guards(x);
    endif;
    write_word(x);
    if w + 1 = WORDS then
      alias d: l.queue[slot((l.desc_ptr + INDEXES - 1) % INDEXES)] do
        d.closed := true;
        d.last := (l.wr_ptr + POINTERS - 1) % POINTERS;
      endalias;
      l.open := false;
      trailer_written(x);
    endif;
  endalias;
end;

function may_arrive(x: copy_t): boolean;
begin
  return links[x].packet < sent
       & links[x].position + 1 <= links[1 - x].position + SKEW;
end;

-- switching

-- A switch away from a copy without signal fail waits in the cycle after a
-- finish. No switch lands in the fold of a continued packet.
function switch_now(): boolean;
begin
  if !switch_request | sel.phase = CRC_WAIT then
    return false;
  endif;
  return switch_failed | !links[active].lane_up | !sel.finished;
end;

procedure switch_cycle();
var x: copy_t;
    y: copy_t;
    phase: phase_t;
    free_before: pointer_t;
    done_before: index_t;
    matched: boolean;
    take_cont: boolean;
    restart_ptr: pointer_t;
    restart_index: index_t;
    d: descriptor_t;
begin
  x := active;
  y := 1 - active;

  -- registers before the cycle
  phase := sel.phase;
  free_before := free_ptr(x);
  done_before := sel.done;
  if phase = READ | phase = HOLD then
    done_before := sel.index;
  endif;
  matched := track_matched();

  -- The tracker discards an old head, never one for a full buffer. It works
  -- from registers, so a guard that this cycle's commit starts is not seen.
  if trk.head.valid then
    if links[y].queue[slot(trk.head.index)].closed & !matched & track_head_old() then
      cover "tracker discards its head in the switch cycle" true;
      count_track_loss();
      pop_track_head();
    endif;
  endif;

  -- The switch cycle still issues a word on the old copy. A truncated packet
  -- whose words are all read goes on from the new copy instead.
  if phase = IDLE then
    if sel.head.valid then
      decide();
    endif;
  elsif phase = READ then
    if !all_read() then
      read_step();
    endif;
  endif;

  -- the packet in progress leaves the tracker with its EOP word
  if matched & eop_issued then
    if links[y].queue[slot(trk.head.index)].closed then
      cover "switch on an EOP finds the packet behind it" true;
      pop_track_head();
    endif;
  endif;
  restart_ptr := trk.free_ptr;
  restart_index := trk.done;

  take_cont := matched & !eop_issued & (phase = READ | phase = HOLD);
  cover "packet in progress goes on from the new copy (take_cont)" take_cont;
  cover "held packet goes on from the new copy" LANE_DROPS = 0 | take_cont & phase = HOLD;

  -- old copy's trailer, followed from now on
  if sel.phase = READ | sel.phase = HOLD then
    sel.old_trailer := trailer_of(links[x].queue[slot(sel.index)]);
    if sel.old_trailer = TRAILER_OPEN then
      sel.old_index := sel.index;
    else
      undefine sel.old_index;
    endif;
  else
    sel.old_trailer := NO_TRAILER;
    undefine sel.old_index;
  endif;

  -- New copy's fetch passes to the selector as the tracker left it. A taken
  -- head stays in it for a cycle.
  sel.free_hold := false;
  undefine sel.held_free;
  sel.fetch := trk.fetch;
  sel.head := trk.head;
  if take_cont then
    d := links[y].queue[slot(trk.head.index)];
    if d.packet != sel.packet then
      sel.err := true;
      sel.packet := d.packet;
    endif;
    sel.phase := READ;
    sel.index := trk.head.index;
    sel.continued := true;
    sel.rd_ptr := next_pointer(d.start, sel.offset);
    sel.done := trk.head.index;
    sel.free_hold := true;
    sel.held_free := restart_ptr;
    sel.take_pop := true;
  else
    sel.rd_ptr := restart_ptr;
    sel.done := restart_index;
    switch sel.phase
    case READ, HOLD:
      sel.phase := OPEN;
      undefine sel.index;
    case SKIP:
      -- the dropped head is left to the tracker
      sel.phase := IDLE;
      release_open();
    case CRC_WAIT:
      -- the commit leaves the new copy's descriptor index alone
      cover "switch on an EOP that waits for the fold" true;
      sel.switched := true;
      undefine sel.index;
    else
    endswitch;
  endif;

  -- old copy's fetch restarts for the tracker at the selector's registers
  trk.free_ptr := free_before;
  trk.done := done_before;
  trk.fetch := done_before;
  undefine trk.head;
  trk.head.valid := false;

  active := y;
  catchup := BUFFER_WORDS + distance(links[y].wr_ptr, restart_ptr)
           - distance(sel.rd_ptr, restart_ptr);
  switch_request := false;
  switch_failed := false;
  hold_released := false;
end;

-- one clock cycle

procedure clear_cycle();
begin
  commit_valid := false;
  undefine commit_chan;
  undefine commit_stamp;
  done_valid := false;
  undefine done_chan;
  undefine done_stamp;
  read_valid := false;
  undefine read_copy;
  undefine read_ptr;
  eop_issued := false;
end;

-- A descriptor that neither reader will see again is forgotten once it has
-- closed. One taken along at a switch may still be open.
procedure forget_released();
var last: index_t;
    i: index_t;
begin
  for x: copy_t do
    last := (links[x].desc_ptr + INDEXES - 1) % INDEXES;
    for s: slot_t do
      i := (last + INDEXES - (last + DESCRIPTORS - s) % DESCRIPTORS) % INDEXES;
      if !isundefined(links[x].queue[s].packet) & !queued(x, i) then
        if links[x].queue[s].closed then
          undefine links[x].queue[s];
        endif;
      endif;
    endfor;
  endfor;
end;

-- A packet that no link will bring again and no queue holds is settled.
procedure retire();
var held: boolean;
begin
  for p: packet_t do
    if p < links[0].packet & p < links[1].packet & !isundefined(source_stamp[p]) then
      held := false;
      if sel.phase != IDLE & !isundefined(sel.first) then
        held := sel.first = p | sel.packet = p;
      endif;
      for x: copy_t do
        for i: slot_t do
          if !isundefined(links[x].queue[i].packet) then
            if links[x].queue[i].packet = p then
              held := true;
            endif;
          endif;
        endfor;
      endfor;
      if !held then
        good[p] := good[p] | excused[p] | counted[p];
        excused[p] := false;
        counted[p] := false;
        undefine source_chan[p];
        undefine source_stamp[p];
      endif;
    endif;
  endfor;
end;

procedure cycle(a0: boolean; a1: boolean; credit: boolean);
var rd_before: pointer_t;
    active_before: copy_t;
    matched: boolean;
begin
  rd_before := sel.rd_ptr;
  active_before := active;

  -- taken head popped
  if sel.take_pop then
    sel.fetch := next_index(sel.head.index);
    undefine sel.head;
    sel.head.valid := false;
    sel.take_pop := false;
  endif;

  if switch_now() then
    switch_cycle();
  else
    cover "switch waits a cycle after a finish"
      switch_request & sel.phase != CRC_WAIT & !switch_failed & links[active].lane_up & sel.finished;
    matched := track_matched();
    selector_step();
    if active = 0 then
      tracker_step(a1 & links[1].word = 0 & may_arrive(1), matched);
    else
      tracker_step(a0 & links[0].word = 0 & may_arrive(0), matched);
    endif;
  endif;
  sel.finished := done_valid;
  -- the tracker learns of a finish a cycle late
  if trk.last_done then
    trk.finished := true;
    trk.finished_chan := trk.last_chan;
    trk.finished_stamp := trk.last_stamp;
  endif;
  trk.last_done := done_valid & !commit_valid;
  if trk.last_done then
    trk.last_chan := done_chan;
    trk.last_stamp := done_stamp;
  else
    undefine trk.last_chan;
    undefine trk.last_stamp;
  endif;

  -- catch-up counts the words the selector reads or drops
  if active = active_before & distance(sel.rd_ptr, rd_before) <= BUFFER_WORDS then
    if catchup > distance(sel.rd_ptr, rd_before) then
      catchup := catchup - distance(sel.rd_ptr, rd_before);
    else
      catchup := 0;
    endif;
  endif;

  ingress_step(0, a0);
  ingress_step(1, a1);

  fetch_step();
  forward(sel.head, active, true);
  forward(trk.head, 1 - active, false);
  if commit_valid then
    valid[commit_chan] := true;
    delivered[commit_chan] := commit_stamp;
  endif;

  if credit then
    credits := credits + 1;
  endif;
  clear_cycle();
  forget_released();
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
    links[x].next_bad := false;
    links[x].cutting := false;
    links[x].open := false;
    links[x].dropping := false;
    links[x].wr_ptr := 0;
    links[x].holding := false;
    links[x].desc_ptr := 0;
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
  sel.rd_ptr := 0;
  sel.done := 0;
  sel.fetch := 0;
  sel.head.valid := false;
  sel.old_trailer := NO_TRAILER;
  sel.free_hold := false;
  sel.take_pop := false;
  sel.switched := false;
  sel.finished := false;
  undefine trk;
  trk.free_ptr := 0;
  trk.done := 0;
  trk.fetch := 0;
  trk.head.valid := false;
  trk.last_done := false;
  trk.finished := false;
  credits := CREDITS;
  switch_request := false;
  switch_failed := false;
  hold_released := false;
  sent := 0;
  undefine source_chan;
  undefine source_stamp;
  errors := ERRORS;
  cuts := CUTS;
  lane_drops := LANE_DROPS;
  switches := SWITCHES;
  ended := false;
  parked := false;
  for p: packet_t do
    good[p] := false;
    excused[p] := false;
    counted[p] := false;
  endfor;
  clear_cycle();
end;

-- clock

ruleset a0: boolean; a1: boolean; credit: boolean do
  rule "clock"
    !drained()
    & (!a0 | may_arrive(0)) & (!a1 | may_arrive(1))
    & (!credit | credits < CREDITS)
  ==>
  begin
    cycle(a0, a1, credit);
  end;
endruleset;

-- between clock edges

ruleset c: chan_t do
  rule "far end sends a packet"
    sent < PACKETS
    & (next_stamp[c] - FIRST_STAMP + STAMPS) % STAMPS < PER_CHANNEL
    & (links[0].packet = sent | links[1].packet = sent)
  ==>
  begin
    source_chan[sent] := c;
    source_stamp[sent] := next_stamp[c];
    next_stamp[c] := (next_stamp[c] + 1) % STAMPS;
    sent := sent + 1;
  end;
endruleset;

ruleset x: copy_t do
  rule "next word has a CRC error"
    errors > 0 & !links[x].next_bad & links[x].word != 0 & may_arrive(x)
  ==>
  begin
    errors := errors - 1;
    links[x].next_bad := true;
  end;

  rule "rest of the packet lost on the link"
    links[x].lane_up & links[x].open & !links[x].cutting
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
  end;

  rule "lanes come back up"
    !links[x].lane_up
  ==>
  begin
    links[x].lane_up := true;
  end;
endruleset;

-- A signal fail can clear before its switch takes effect, so any switch may
-- be one that does not wait for the tracker.
ruleset failed: boolean do
  rule "switch requested"
    !switch_request & switches > 0 & !ended
    & (links[1 - active].lane_up | !links[active].lane_up & active = 1)
  ==>
  begin
    switches := switches - 1;
    switch_request := true;
    switch_failed := failed;
  end;
endruleset;

-- Lockout, a failed standby or a fail that cleared in the hold-off can each
-- end the hold at any time.
rule "no switch follows the hold"
  sel.phase = HOLD & !hold_released & !switch_request
==>
begin
  hold_released := true;
end;

-- Later traffic of other channels is not modelled. This rule stands for it:
-- it closes cut packets with the next SOP and lets catch-up end after the
-- words still buffered.
rule "later traffic"
  !ended & sent = PACKETS
  & links[0].packet = PACKETS & links[1].packet = PACKETS
==>
begin
  ended := true;
  if catchup > used_words(active) then
    catchup := used_words(active);
  endif;
end;

ruleset c: chan_t do
  rule "later traffic runs a guard out"
    ended & guard[c] > 0
    & (GUARD_RULE = 0 | guard[c] + used_words(guard_copy[c]) <= BUFFER_WORDS)
  ==>
  begin
    guard[c] := 0;
    undefine guard_copy[c];
  end;
endruleset;

-- Two rules alternate once everything has drained, so that a drained state
-- is not taken for a stuck one.
rule "traffic drained"
  drained()
==>
begin
  parked := !parked;
end;

-- properties

invariant "packet in progress read from the active copy only"
  sel.phase = READ ->
    links[active].queue[slot(sel.index)].chan = sel.chan
    & links[active].queue[slot(sel.index)].stamp = sel.stamp;

invariant "free pointer never passes the written words"
  forall x: copy_t do
    used_words(x) <= BUFFER_WORDS
  endforall;

invariant "every packet delivered or its loss counted"
  drained() ->
    forall p: packet_t do
      good[p] | excused[p] | counted[p]
    endforall;

cover "resync" ECO = 1 | exists c: chan_t do guard[c] > 0 endexists;

cover "packet held after a lane drop" LANE_DROPS = 0 | sel.phase = HOLD;
