const
  LINES: 3;
  GROUPS: 2;
  SNMOD: 8;
  SNHALF: 4;
  FRAMES: 2;
  WIRE_DEPTH: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 2;
  STAGES: 2;
  FRAME_PAGES: 2;
  RESERVE: FRAME_PAGES + LINES;
  PAGES: RESERVE + 1;
  HOLDS: 1;
  ABORTS: 1;

  -- true: no page wait stops the timer while the owner frame assembles, the
  -- first rule tried for release 1.2 and dropped
  TIMER_RUNS_WHILE_OWNER_BUILDS: false;

  -- false: the owner stays until no reserve page is in use, as in the protocol
  OWNER_LEAVES_WITH_FRAME: true;

  -- true: only a page wait of fragment E stops the timer, as in release 1.2;
  -- false: every page wait of a member line does, as in release 1.1
  TIMER_STOPS_FOR_E_ONLY: true;

  -- true: the owner's frame counts for the timer before it holds a fragment,
  -- as in release 1.3
  OWNER_EMPTY_FRAME_COUNTS: true;

  -- true: the timer's drop of the owner's empty frame also rolls back the
  -- group's fragment E in progress, whose pages come back at once, as in
  -- release 1.3
  EMPTY_OWNER_DROP_ROLLS_BACK: true;

  -- true: the far end may hold any line behind a frame of another group,
  -- not only a line of the owner group
  HOLD_ANY_LINE: false;

  -- true: pages kept after the owner left are checked by the free count, as
  -- the RTL keeps them, and not by the reserve flag of each page
  TAILS_BY_COUNT: false;

type
  line_t: 0..LINES-1;
  group_t: 0..GROUPS-1;
  sn_t: 0..SNMOD-1;
  frame_t: 0..FRAMES-1;
  wire_index: 0..WIRE_DEPTH-1;
  fifo_index: 0..FIFO_DEPTH-1;
  queue_index: 0..QUEUE_DEPTH-1;
  stage_index: 0..STAGES-1;
  part_t: 0..1;

  fragment: record
    sn: sn_t;
    start: boolean;
    last: boolean;
    frame: frame_t;
    reserve: boolean;
  end;

  wire_t: record
    count: 0..WIRE_DEPTH;
    entry: array [wire_index] of fragment;
  end;

  -- a fragment takes its page at its first byte and enters the FIFO at its end
  receiver_t: record
    busy: boolean;
    rolled: boolean;
    current: fragment;
    count: 0..FIFO_DEPTH;
    fifo: array [fifo_index] of fragment;
  end;

  held_frame: record
    group: group_t;
    count: 0..2;
    drop: boolean;
    owner: boolean;
    part: array [part_t] of fragment;
  end;

  reseq_state: enum { SYNC, ASSEMBLING };

  reseq_t: record
    state: reseq_state;
    expected: sn_t;
    assembly: held_frame;
  end;

  sender_t: record
    next_frame: 0..FRAMES;
    part: part_t;
    sn: sn_t;
  end;

  checked_frame: record
    pass: boolean;
    frame: held_frame;
  end;

  -- held: the owner frame has completed or been dropped
  owner_t: record
    valid: boolean;
    held: boolean;
    group: group_t;
    start: sn_t;
  end;

  hold_t: record
    active: boolean;
    line: line_t;
  end;

var
  sender: array [group_t] of sender_t;
  wire: array [line_t] of wire_t;
  receiver: array [line_t] of receiver_t;
  reseq: array [group_t] of reseq_t;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [queue_index] of held_frame;
  checked_count: 0..STAGES;
  checked: array [stage_index] of checked_frame;
  releasing: boolean;
  release: checked_frame;
  free_pages: 0..PAGES;
  owner: owner_t;
  hold: hold_t;
  holds: 0..HOLDS;
  aborts: 0..ABORTS;
  lost: boolean;
  released: array [group_t] of record
    any: boolean;
    frame: frame_t;
  end;

function group_of(line: line_t): group_t;
begin
  if line = 2 then return 1; else return 0; endif;
end;

function member(line: line_t; group: group_t): boolean;
begin
  return group_of(line) = group;
end;

function lines_in(group: group_t): 0..LINES;
begin
  if group = 1 then return 1; else return 2; endif;
end;

function distance(a: sn_t; b: sn_t): sn_t;
begin
  return (a + SNMOD - b) % SNMOD;
end;

function stale(group: group_t; sn: sn_t): boolean;
var d: sn_t;
begin
  d := distance(reseq[group].expected, sn);
  return reseq[group].state = ASSEMBLING & d >= 1 & d < SNHALF;
end;

-- bookkeeping
function span(group: group_t): sn_t;
var n: sn_t;
begin
  n := 0;
  for l: line_t do
    if member(l, group) then
      for i: wire_index do
        if i < wire[l].count
           & distance(sender[group].sn, wire[l].entry[i].sn) > n then
          n := distance(sender[group].sn, wire[l].entry[i].sn);
        endif;
      endfor;
      if receiver[l].busy
         & distance(sender[group].sn, receiver[l].current.sn) > n then
        n := distance(sender[group].sn, receiver[l].current.sn);
      endif;
      for i: fifo_index do
        if i < receiver[l].count
           & distance(sender[group].sn, receiver[l].fifo[i].sn) > n then
          n := distance(sender[group].sn, receiver[l].fifo[i].sn);
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function held_pages(): 0..PAGES * 4;
var n: 0..PAGES * 4;
begin
  n := 0;
  for l: line_t do
    n := n + receiver[l].count;
    if receiver[l].busy & !receiver[l].rolled then n := n + 1; endif;
  endfor;
  for g: group_t do n := n + reseq[g].assembly.count; endfor;
  for q: queue_index do
    if q < queue_count then n := n + queue[q].count; endif;
  endfor;
  for s: stage_index do
    if s < checked_count then n := n + checked[s].frame.count; endif;
  endfor;
  if releasing then n := n + release.frame.count; endif;
  return n;
end;

function frame_reserve(f: held_frame): 0..2;
var n: 0..2;
begin
  n := 0;
  for p: part_t do
    if p < f.count then
      if f.part[p].reserve then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function reserve_in_use(): 0..PAGES * 4;
var n: 0..PAGES * 4;
begin
  n := 0;
  for l: line_t do
    if receiver[l].busy & receiver[l].current.reserve then n := n + 1; endif;
    for i: fifo_index do
      if i < receiver[l].count then
        if receiver[l].fifo[i].reserve then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  for g: group_t do n := n + frame_reserve(reseq[g].assembly); endfor;
  for q: queue_index do
    if q < queue_count then n := n + frame_reserve(queue[q]); endif;
  endfor;
  for s: stage_index do
    if s < checked_count then n := n + frame_reserve(checked[s].frame); endif;
  endfor;
  if releasing then n := n + frame_reserve(release.frame); endif;
  return n;
end;

function group_reserve(g: group_t): 0..PAGES * 4;
var n: 0..PAGES * 4;
begin
  n := frame_reserve(reseq[g].assembly);
  for l: line_t do
    if member(l, g) then
      if receiver[l].busy & receiver[l].current.reserve then n := n + 1; endif;
      for i: fifo_index do
        if i < receiver[l].count then
          if receiver[l].fifo[i].reserve then n := n + 1; endif;
        endif;
      endfor;
    endif;
  endfor;
  for q: queue_index do
    if q < queue_count & queue[q].group = g then
      n := n + frame_reserve(queue[q]);
    endif;
  endfor;
  for s: stage_index do
    if s < checked_count & checked[s].frame.group = g then
      n := n + frame_reserve(checked[s].frame);
    endif;
  endfor;
  if releasing & release.frame.group = g then
    n := n + frame_reserve(release.frame);
  endif;
  return n;
end;

-- a frame of another group than the owner's still holds pages
function other_frame_held(group: group_t): boolean;
begin
  for g: group_t do
    if g != group & reseq[g].assembly.count > 0 then return true; endif;
  endfor;
  for q: queue_index do
    if q < queue_count then
      if queue[q].group != group then return true; endif;
    endif;
  endfor;
  for s: stage_index do
    if s < checked_count then
      if checked[s].frame.group != group then return true; endif;
    endif;
  endfor;
  return releasing & release.frame.group != group;
end;

procedure release_owner();
begin
  owner.valid := false;
  owner.held := false;
  undefine owner.group;
  undefine owner.start;
end;

procedure settle_owner();
begin
  if !OWNER_LEAVES_WITH_FRAME & owner.valid & reserve_in_use() = 0 then
    release_owner();
  endif;
end;

procedure clear_frame(var f: held_frame);
begin
  undefine f;
  f.count := 0;
  f.drop := false;
  f.owner := false;
end;

-- The owner frame is held once its group completes or drops it, and its
-- queue entry carries the owner mark. A group that drops an empty frame gives
-- the reserve back at once.
procedure frame_done(group: group_t; var f: held_frame);
begin
  if owner.valid & !owner.held & owner.group = group then
    if f.count > 0 then
      f.owner := true;
      owner.held := true;
    elsif OWNER_LEAVES_WITH_FRAME then
      release_owner();
    else
      owner.held := true;
    endif;
  endif;
end;

procedure push_queue(f: held_frame);
begin
  queue[queue_count] := f;
  queue_count := queue_count + 1;
end;

procedure drop_assembly(group: group_t);
begin
  frame_done(group, reseq[group].assembly);
  if reseq[group].assembly.count > 0 then
    reseq[group].assembly.drop := true;
    push_queue(reseq[group].assembly);
  endif;
  clear_frame(reseq[group].assembly);
  reseq[group].state := SYNC;
end;

procedure pop_fifo(line: line_t);
begin
  for i: fifo_index do
    if i + 1 < receiver[line].count then
      receiver[line].fifo[i] := receiver[line].fifo[i + 1];
    endif;
  endfor;
  undefine receiver[line].fifo[receiver[line].count - 1];
  receiver[line].count := receiver[line].count - 1;
end;

procedure discard_head(line: line_t);
begin
  free_pages := free_pages + 1;
  pop_fifo(line);
  settle_owner();
end;

procedure pop_wire(line: line_t);
begin
  for i: wire_index do
    if i + 1 < wire[line].count then
      wire[line].entry[i] := wire[line].entry[i + 1];
    endif;
  endfor;
  undefine wire[line].entry[wire[line].count - 1];
  wire[line].count := wire[line].count - 1;
end;

startstate
begin
  for g: group_t do
    sender[g].next_frame := 0;
    sender[g].part := 0;
    sender[g].sn := (g * 5 + 6) % SNMOD;
    reseq[g].state := ASSEMBLING;
    reseq[g].expected := sender[g].sn;
    clear_frame(reseq[g].assembly);
    released[g].any := false;
    undefine released[g].frame;
  endfor;
  for l: line_t do
    undefine wire[l];
    wire[l].count := 0;
    undefine receiver[l];
    receiver[l].busy := false;
    receiver[l].rolled := false;
    receiver[l].count := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine checked;
  checked_count := 0;
  releasing := false;
  undefine release;
  free_pages := PAGES;
  release_owner();
  hold.active := false;
  undefine hold.line;
  holds := 0;
  aborts := 0;
  lost := false;
end;

-- far end: frames of two fragments, dealt over the group's lines
ruleset g: group_t; l: line_t do
  rule "send fragment"
    member(l, g) & sender[g].next_frame < FRAMES & wire[l].count < WIRE_DEPTH
    & span(g) < 3
  ==>
  var f: fragment;
  begin
    f.sn := sender[g].sn;
    f.start := sender[g].part = 0;
    f.last := sender[g].part = 1;
    f.frame := sender[g].next_frame;
    f.reserve := false;
    wire[l].entry[wire[l].count] := f;
    wire[l].count := wire[l].count + 1;
    sender[g].sn := (sender[g].sn + 1) % SNMOD;
    if sender[g].part = 1 then
      sender[g].part := 0;
      sender[g].next_frame := sender[g].next_frame + 1;
    else
      sender[g].part := 1;
    endif;
  end;
endruleset;

-- The far end aborts a frame on a fragment boundary and sends no end
-- fragment. The abort is no loss, so the next frame must be released.
ruleset g: group_t do
  rule "far end aborts a frame"
    aborts < ABORTS & sender[g].part = 1 & sender[g].next_frame + 1 < FRAMES
  ==>
  begin
    aborts := aborts + 1;
    sender[g].part := 0;
    sender[g].next_frame := sender[g].next_frame + 1;
  end;
endruleset;

-- The looped-back transmit path stops the owner group's line behind the
-- stream of another group, and sends on it again only once a frame of another
-- group has left the buffer. The hold starts only while such a frame holds
-- pages, so that a buffer that works always ends it.
ruleset l: line_t do
  rule "far end holds the owner's line"
    holds < HOLDS
    & (HOLD_ANY_LINE
       ? other_frame_held(group_of(l))
       : owner.valid & !owner.held & member(l, owner.group)
         & other_frame_held(owner.group))
  ==>
  begin
    holds := holds + 1;
    hold.active := true;
    hold.line := l;
  end;
endruleset;

function line_held(line: line_t): boolean;
begin
  return hold.active & hold.line = line;
end;

function frame_start(g: group_t; f: fragment): sn_t;
begin
  if reseq[g].assembly.count > 0 then
    return reseq[g].assembly.part[0].sn;
  else
    return f.sn;
  endif;
end;

function reserve_eligible(line: line_t; f: fragment): boolean;
var g: group_t;
begin
  g := group_of(line);
  if reseq[g].state != ASSEMBLING | f.sn != reseq[g].expected then
    return false;
  endif;
  if owner.valid then
    return owner.group = g & !owner.held & owner.start = frame_start(g, f);
  endif;
  return true;
end;

-- the first byte of the fragment at the head of the wire needs a page
function page_wait(line: line_t): boolean;
var f: fragment;
begin
  if receiver[line].busy | wire[line].count = 0 | line_held(line) then
    return false;
  endif;
  f := wire[line].entry[0];
  if stale(group_of(line), f.sn) then return false; endif;
  if free_pages > RESERVE then return false; endif;
  return free_pages = 0 | !reserve_eligible(line, f);
end;

-- line writer
ruleset l: line_t do
  rule "fragment starts"
    !receiver[l].busy & wire[l].count > 0 & !line_held(l) & !page_wait(l)
  ==>
  var f: fragment;
  var g: group_t;
  begin
    f := wire[l].entry[0];
    g := group_of(l);
    pop_wire(l);
    if !stale(g, f.sn) then
      f.reserve := free_pages <= RESERVE;
      if f.reserve & !owner.valid then
        owner.valid := true;
        owner.held := false;
        owner.group := g;
        owner.start := frame_start(g, f);
      endif;
      free_pages := free_pages - 1;
      receiver[l].busy := true;
      receiver[l].current := f;
    endif;
  end;

  rule "fragment ends"
    receiver[l].busy & !line_held(l)
    & (receiver[l].rolled | receiver[l].count < FIFO_DEPTH)
  ==>
  begin
    if receiver[l].rolled then
      receiver[l].rolled := false;
    else
      receiver[l].fifo[receiver[l].count] := receiver[l].current;
      receiver[l].count := receiver[l].count + 1;
    endif;
    undefine receiver[l].current;
    receiver[l].busy := false;
  end;
endruleset;

-- resequencer
function can_progress(g: group_t): boolean;
begin
  for l: line_t do
    if member(l, g) & receiver[l].count > 0 then
      if reseq[g].state = SYNC then return true; endif;
      if receiver[l].fifo[0].sn = reseq[g].expected
         & queue_count < QUEUE_DEPTH then
        return true;
      endif;
      if stale(g, receiver[l].fifo[0].sn) then return true; endif;
    endif;
  endfor;
  return false;
end;

-- a head that is due waits for a frame queue entry
function take_wait(line: line_t): boolean;
var g: group_t;
begin
  g := group_of(line);
  return receiver[line].count > 0 & reseq[g].state = ASSEMBLING
         & receiver[line].fifo[0].sn = reseq[g].expected
         & queue_count = QUEUE_DEPTH;
end;

-- Release 1.1 stops the timer on every page wait of a member line. Release
-- 1.2 ignores page waits while the owner frame is still assembling.
function held_back(g: group_t): boolean;
var owner_builds: boolean;
begin
  owner_builds := owner.valid & !owner.held;
  for l: line_t do
    if member(l, g) then
      if take_wait(l) then return true; endif;
      if page_wait(l) & !(TIMER_RUNS_WHILE_OWNER_BUILDS & owner_builds)
         & (TIMER_STOPS_FOR_E_ONLY -> wire[l].entry[0].sn = reseq[g].expected) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

ruleset l: line_t do
  rule "discard stale head"
    receiver[l].count > 0 & stale(group_of(l), receiver[l].fifo[0].sn)
  ==>
  begin
    discard_head(l);
  end;

  -- as in the RTL, kept while another head of the group is a start
  rule "discard head while waiting for a start"
    receiver[l].count > 0 & reseq[group_of(l)].state = SYNC
    & !receiver[l].fifo[0].start
    & !exists m: line_t do member(m, group_of(l)) & receiver[m].count > 0
                           & receiver[m].fifo[0].start endexists
  ==>
  begin
    discard_head(l);
  end;

  rule "take head"
    receiver[l].count > 0 & reseq[group_of(l)].state = ASSEMBLING
    & receiver[l].fifo[0].sn = reseq[group_of(l)].expected
    & queue_count < QUEUE_DEPTH
  ==>
  var g: group_t;
  var f: fragment;
  begin
    g := group_of(l);
    f := receiver[l].fifo[0];
    pop_fifo(l);
    reseq[g].expected := (reseq[g].expected + 1) % SNMOD;
    if !f.start & reseq[g].assembly.count = 0 then
      free_pages := free_pages + 1;
      drop_assembly(g);
      settle_owner();
    elsif f.start & reseq[g].assembly.count > 0 then
      -- the frame in assembly is dropped and keeps an owner until its
      -- release, and the start begins the next one
      frame_done(g, reseq[g].assembly);
      reseq[g].assembly.drop := true;
      push_queue(reseq[g].assembly);
      clear_frame(reseq[g].assembly);
      reseq[g].assembly.group := g;
      reseq[g].assembly.part[0] := f;
      reseq[g].assembly.count := 1;
    else
      reseq[g].assembly.group := g;
      reseq[g].assembly.part[reseq[g].assembly.count] := f;
      reseq[g].assembly.count := reseq[g].assembly.count + 1;
      if f.last then
        frame_done(g, reseq[g].assembly);
        push_queue(reseq[g].assembly);
        clear_frame(reseq[g].assembly);
      elsif reseq[g].assembly.count = 2 then
        drop_assembly(g);
      endif;
    endif;
  end;
endruleset;

ruleset g: group_t do
  rule "synchronize on a start head"
    reseq[g].state = SYNC
    & exists l: line_t do member(l, g) & receiver[l].count > 0
                          & receiver[l].fifo[0].start endexists
  ==>
  var best: sn_t;
  var found: boolean;
  begin
    found := false;
    best := 0;
    for l: line_t do
      if member(l, g) & receiver[l].count > 0 & receiver[l].fifo[0].start then
        if !found | distance(receiver[l].fifo[0].sn, reseq[g].expected)
                    < distance(best, reseq[g].expected) then
          best := receiver[l].fifo[0].sn;
          found := true;
        endif;
      endif;
    endfor;
    reseq[g].expected := best;
    reseq[g].state := ASSEMBLING;
  end;

  rule "every head later: fragment lost"
    reseq[g].state = ASSEMBLING
    & forall l: line_t do !member(l, g) | receiver[l].count > 0 endforall
    & !can_progress(g) & queue_count < QUEUE_DEPTH
  ==>
  begin
    lost := true;
    drop_assembly(g);
  end;

  -- Timer values are abstracted: a running timer may expire in any state in
  -- which no head can be taken or discarded, once the far end has held a line.
  rule "loss timer expires"
    reseq[g].state = ASSEMBLING & holds > 0 & !held_back(g)
    & !can_progress(g) & queue_count < QUEUE_DEPTH
    & (reseq[g].assembly.count > 0
       | exists l: line_t do member(l, g) & receiver[l].count > 0 endexists
       | (OWNER_EMPTY_FRAME_COUNTS & owner.valid & !owner.held & owner.group = g))
  ==>
  begin
    lost := true;
    if EMPTY_OWNER_DROP_ROLLS_BACK & owner.valid & !owner.held
       & owner.group = g & reseq[g].assembly.count = 0 then
      for l: line_t do
        if member(l, g) & receiver[l].busy & !receiver[l].rolled
           & receiver[l].current.sn = reseq[g].expected then
          receiver[l].rolled := true;
          receiver[l].current.reserve := false;
          free_pages := free_pages + 1;
        endif;
      endfor;
    endif;
    drop_assembly(g);
  end;
endruleset;

-- checker: header check, tag pass and replay update as one step
function pop_queue(): held_frame;
var f: held_frame;
begin
  f := queue[0];
  for q: queue_index do
    if q + 1 < queue_count then queue[q] := queue[q + 1]; endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  return f;
end;

rule "check frame"
  queue_count > 0 & checked_count < STAGES
==>
var f: held_frame;
var good: boolean;
begin
  f := pop_queue();
  good := !f.drop & f.count = 2;
  for p: part_t do
    if p < f.count then
      good := good & f.part[p].frame = f.part[0].frame
              & f.part[p].start = (p = 0);
    endif;
  endfor;
  checked[checked_count].pass := good;
  checked[checked_count].frame := f;
  checked_count := checked_count + 1;
end;

rule "release starts"
  checked_count > 0 & !releasing
==>
begin
  release := checked[0];
  for s: stage_index do
    if s + 1 < checked_count then checked[s] := checked[s + 1]; endif;
  endfor;
  undefine checked[checked_count - 1];
  checked_count := checked_count - 1;
  releasing := true;
end;

-- host output: one whole frame, checked against what was sent
rule "release ends"
  releasing
==>
var g: group_t;
var f: held_frame;
begin
  f := release.frame;
  g := f.group;
  if release.pass then
    assert f.count = 2 & f.part[0].frame = f.part[1].frame
           & f.part[0].start & f.part[1].last
           "released bytes differ from a sent frame";
    assert !released[g].any | f.part[0].frame > released[g].frame
           "frame released out of order or twice";
    released[g].any := true;
    released[g].frame := f.part[0].frame;
  endif;
  free_pages := free_pages + f.count;
  undefine release;
  releasing := false;
  if OWNER_LEAVES_WITH_FRAME & f.owner then release_owner(); endif;
  settle_owner();
  if hold.active then
    if group_of(hold.line) != g then
      hold.active := false;
      undefine hold.line;
    endif;
  endif;
end;

rule "idle"
  forall g: group_t do sender[g].next_frame = FRAMES endforall
  & forall l: line_t do wire[l].count = 0 & !receiver[l].busy
                        & receiver[l].count = 0 endforall
  & queue_count = 0 & checked_count = 0 & !releasing
==>
begin
  assert lost | forall g: group_t do released[g].any
                                     & released[g].frame = FRAMES - 1 endforall
         "frame lost without a loss";
end;

invariant "every page in one place"
  free_pages + held_pages() = PAGES;

-- A group whose owner frame was dropped keeps the reserve pages of the
-- fragments that were in progress on its lines after the owner has left.
invariant "reserve pages outside the owner group"
  TAILS_BY_COUNT
  | forall g: group_t do
    !(owner.valid & owner.group = g)
    -> group_reserve(g) <= (OWNER_LEAVES_WITH_FRAME ? lines_in(g) : 0)
  endforall;

-- With no owner, only the departed owner's fragments in progress, one a
-- line, keep the free count under R.
invariant "the next owner finds its frame"
  TAILS_BY_COUNT & !owner.valid -> free_pages + LINES >= RESERVE;

invariant "the owner frame finds a page"
  owner.valid & !owner.held
  -> forall l: line_t do
       (member(l, owner.group) & !receiver[l].busy & wire[l].count > 0
        & !line_held(l) & wire[l].entry[0].sn = reseq[owner.group].expected
        & reseq[owner.group].state = ASSEMBLING)
       -> free_pages > 0
     endforall;

invariant "sequence range covers the fragments in flight"
  forall g: group_t do span(g) * 2 + 1 <= SNMOD endforall;

liveness "buffer drains"
  free_pages = PAGES & queue_count = 0
  & forall g: group_t do sender[g].next_frame = FRAMES endforall;
