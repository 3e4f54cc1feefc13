const
  LINES: 3;
  GROUPS: 2;
  SNMOD: 8;
  SNHALF: 4;
  FRAMES: 2;
  WIRE_DEPTH: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 3;
  STAGES: 2;
  PAGES: 3;
  RESERVE: 2;
  FAULTS: 2;
  RESETS: 1;

  -- protocol switches, all true in the specified protocol
  STALE_AT_ARRIVAL: true;
  RESERVE_NEXT_ONLY: true;
  RESERVE_ONE_COPY: true;
  OWNER_UNTIL_PAGES_FREE: true;
  REPLAY_BEFORE_NEXT: true;
  OWNER_PASSES_TO_NEXT_FRAME: true;

  -- true: a start that closes the owner frame leaves the owner held by the
  -- dropped frame, no reserve page is taken while it is held, and the owner
  -- leaves at that frame's release whatever reserve pages are still in use,
  -- as in the RTL; needs OWNER_PASSES_TO_NEXT_FRAME false
  OWNER_HELD_TO_RELEASE: false;

  -- false: no check that a reserve page in use has an owner of its group,
  -- since the RTL keeps no reserve flag on a page
  RESERVE_OWNER_CHECKED: true;

  -- true: the far end's abort is the only event, with no line fault, no
  -- replay and no core reset, and both groups assemble from the start, so
  -- that no loss timer can end a stall
  ABORTS_ONLY: false;

type
  line_t: 0..LINES-1;
  group_t: 0..GROUPS-1;
  sn_t: 0..SNMOD-1;
  frame_t: 0..FRAMES-1;
  pn_t: 0..FRAMES;
  epoch_t: 0..1;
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
    epoch: epoch_t;
    forged: boolean;
    reserve: boolean;
  end;

  wire_t: record
    count: 0..WIRE_DEPTH;
    entry: array [wire_index] of fragment;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    entry: array [fifo_index] of fragment;
  end;

  held_frame: record
    group: group_t;
    count: 0..2;
    drop: boolean;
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
    line: line_t;
    epoch: epoch_t;
  end;

  check_state: enum { IDLE, WAIT_REPLAY, PASSED, FAILED };

  checked_frame: record
    pass: boolean;
    frame: held_frame;
  end;

  -- stage 0 is the oldest checked frame (c), stage 1 the one behind it (p)
  checker_t: record
    state: check_state;
    frame: held_frame;
    checked_count: 0..STAGES;
    checked: array [stage_index] of checked_frame;
    releasing: boolean;
    release: checked_frame;
  end;

  replay_message: record
    full: boolean;
    group: group_t;
    pn: pn_t;
    ok: boolean;
  end;

  owner_t: record
    valid: boolean;
    held: boolean;
    group: group_t;
    start: sn_t;
  end;

var
  sender: array [group_t] of sender_t;
  wire: array [line_t] of wire_t;
  fifo: array [line_t] of fifo_t;
  reseq: array [group_t] of reseq_t;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [queue_index] of held_frame;
  checker: checker_t;
  replay_request: replay_message;
  replay_response: replay_message;
  highest: array [group_t] of pn_t;
  assoc_valid: array [group_t] of boolean;
  key_epoch: epoch_t;
  free_pages: 0..PAGES;
  owner: owner_t;
  released: array [group_t] of record
    any: boolean;
    frame: frame_t;
    pn: pn_t;
  end;
  faults: 0..FAULTS;
  aborts: 0..FAULTS;
  resets: 0..RESETS;

function group_of(line: line_t): group_t;
begin
  if line = 2 then return 1; else return 0; endif;
end;

function member(line: line_t; group: group_t): boolean;
begin
  return group_of(line) = group;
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
      for i: fifo_index do
        if i < fifo[l].count
           & distance(sender[group].sn, fifo[l].entry[i].sn) > n then
          n := distance(sender[group].sn, fifo[l].entry[i].sn);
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
  for l: line_t do n := n + fifo[l].count; endfor;
  for g: group_t do n := n + reseq[g].assembly.count; endfor;
  for q: queue_index do
    if q < queue_count then n := n + queue[q].count; endif;
  endfor;
  if checker.state != IDLE then n := n + checker.frame.count; endif;
  for s: stage_index do
    if s < checker.checked_count then n := n + checker.checked[s].frame.count; endif;
  endfor;
  if checker.releasing then n := n + checker.release.frame.count; endif;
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

function reserve_in_use(): 0..PAGES;
var n: 0..PAGES * 4;
begin
  n := 0;
  for l: line_t do
    for i: fifo_index do
      if i < fifo[l].count then
        if fifo[l].entry[i].reserve then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  for g: group_t do n := n + frame_reserve(reseq[g].assembly); endfor;
  for q: queue_index do
    if q < queue_count then n := n + frame_reserve(queue[q]); endif;
  endfor;
  if checker.state != IDLE then n := n + frame_reserve(checker.frame); endif;
  for s: stage_index do
    if s < checker.checked_count then
      n := n + frame_reserve(checker.checked[s].frame);
    endif;
  endfor;
  if checker.releasing then n := n + frame_reserve(checker.release.frame); endif;
  return n;
end;

-- the reserve is free again once no reserve page is in use
procedure release_owner();
begin
  owner.valid := false;
  owner.held := false;
  undefine owner.group;
  undefine owner.start;
end;

procedure settle_owner();
begin
  if owner.valid & !owner.held
     & (OWNER_UNTIL_PAGES_FREE -> reserve_in_use() = 0) then
    release_owner();
  endif;
end;

function owner_frame(f: held_frame): boolean;
begin
  return owner.valid & f.count > 0 & owner.group = f.group
         & f.part[0].start & owner.start = f.part[0].sn;
end;

procedure clear_frame(var f: held_frame);
begin
  undefine f;
  f.count := 0;
  f.drop := false;
end;

-- a frame's pages go back; the reserve returns with its owner
procedure free_frame(var f: held_frame);
begin
  assert free_pages + f.count <= PAGES "page freed twice";
  free_pages := free_pages + f.count;
  if owner.held & owner_frame(f) then
    release_owner();
  endif;
  if OWNER_UNTIL_PAGES_FREE then
    clear_frame(f);
    settle_owner();
  else
    if owner_frame(f) then
      release_owner();
    endif;
    clear_frame(f);
  endif;
end;

procedure push_queue(f: held_frame);
begin
  assert queue_count < QUEUE_DEPTH "frame queue overflow";
  queue[queue_count] := f;
  queue_count := queue_count + 1;
end;

procedure drop_assembly(group: group_t);
begin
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
    if i + 1 < fifo[line].count then
      fifo[line].entry[i] := fifo[line].entry[i + 1];
    endif;
  endfor;
  undefine fifo[line].entry[fifo[line].count - 1];
  fifo[line].count := fifo[line].count - 1;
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

procedure push_wire(line: line_t; f: fragment);
begin
  wire[line].entry[wire[line].count] := f;
  wire[line].count := wire[line].count + 1;
end;

procedure reset_receiver();
begin
  for l: line_t do
    undefine fifo[l];
    fifo[l].count := 0;
  endfor;
  for g: group_t do
    reseq[g].state := SYNC;
    reseq[g].expected := 0;
    clear_frame(reseq[g].assembly);
    assoc_valid[g] := false;
  endfor;
  for q: queue_index do undefine queue[q]; endfor;
  queue_count := 0;
  checker.state := IDLE;
  clear_frame(checker.frame);
  undefine checker.checked;
  checker.checked_count := 0;
  checker.releasing := false;
  undefine checker.release;
  undefine replay_request;
  replay_request.full := false;
  undefine replay_response;
  replay_response.full := false;
  free_pages := PAGES;
  release_owner();
end;

startstate
begin
  assert !(OWNER_PASSES_TO_NEXT_FRAME & OWNER_HELD_TO_RELEASE)
         "two owner rules for a start that closes a frame";
  for g: group_t do
    sender[g].next_frame := 0;
    sender[g].part := 0;
    sender[g].sn := (g * 5 + 6) % SNMOD;
    sender[g].line := (g = 1 ? 2 : 0);
    sender[g].epoch := 0;
    highest[g] := 0;
    released[g].any := false;
    undefine released[g].frame;
    undefine released[g].pn;
  endfor;
  for l: line_t do
    undefine wire[l];
    wire[l].count := 0;
  endfor;
  reset_receiver();
  for g: group_t do
    assoc_valid[g] := true;
    if ABORTS_ONLY then
      reseq[g].state := ASSEMBLING;
      reseq[g].expected := sender[g].sn;
    endif;
  endfor;
  key_epoch := 0;
  faults := 0;
  aborts := 0;
  resets := 0;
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
    f.epoch := sender[g].epoch;
    f.forged := false;
    f.reserve := false;
    push_wire(l, f);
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
-- fragment. An abort shares the fault budget but is no loss, so the timer
-- stays off and the next frame must be released. It waits until the group
-- assembles, since a start-up in SYNC can discard the next frame's end ahead
-- of its start.
ruleset g: group_t do
  rule "far end aborts a frame"
    faults + aborts < FAULTS & sender[g].part = 1
    & sender[g].next_frame + 1 < FRAMES & reseq[g].state = ASSEMBLING
  ==>
  begin
    aborts := aborts + 1;
    sender[g].part := 0;
    sender[g].next_frame := sender[g].next_frame + 1;
  end;
endruleset;

-- faults on the lines
ruleset l: line_t do
  rule "lose fragment"
    !ABORTS_ONLY & faults + aborts < FAULTS & wire[l].count > 0
  ==>
  begin
    faults := faults + 1;
    pop_wire(l);
  end;

  rule "corrupt frame data under a good TC-CRC"
    !ABORTS_ONLY & faults + aborts < FAULTS & wire[l].count > 0 & !wire[l].entry[wire[l].count - 1].forged
  ==>
  begin
    faults := faults + 1;
    wire[l].entry[wire[l].count - 1].forged := true;
  end;
endruleset;

ruleset l: line_t; m: line_t do
  rule "duplicate fragment"
    !ABORTS_ONLY & faults + aborts < FAULTS & wire[l].count > 0 & member(m, group_of(l))
    & wire[m].count < WIRE_DEPTH
  ==>
  begin
    faults := faults + 1;
    push_wire(m, wire[l].entry[0]);
  end;
endruleset;

-- an attacker resends an accepted frame under fresh sequence numbers
ruleset g: group_t do
  rule "replay accepted frame"
    !ABORTS_ONLY & faults + aborts < FAULTS & released[g].any & sender[g].part = 0 & span(g) < 2
    & released[g].pn <= FRAMES
  ==>
  var f: fragment;
  var l: line_t;
  begin
    faults := faults + 1;
    l := sender[g].line;
    for m: line_t do
      if member(m, g) & wire[m].count = 0 then l := m; endif;
    endfor;
    if wire[l].count + 2 <= WIRE_DEPTH then
      f.frame := released[g].frame;
      f.epoch := key_epoch;
      f.forged := false;
      f.reserve := false;
      f.sn := sender[g].sn;
      f.start := true;
      f.last := false;
      push_wire(l, f);
      f.sn := (sender[g].sn + 1) % SNMOD;
      f.start := false;
      f.last := true;
      push_wire(l, f);
      sender[g].sn := (sender[g].sn + 2) % SNMOD;
    endif;
  end;
endruleset;

-- core reset in mid-traffic, then a key install at both ends
rule "core reset and new key"
  !ABORTS_ONLY & resets < RESETS & faults + aborts < FAULTS
==>
begin
  resets := resets + 1;
  faults := faults + 1;
  reset_receiver();
  key_epoch := 1 - key_epoch;
  for g: group_t do
    sender[g].epoch := key_epoch;
    highest[g] := 0;
    assoc_valid[g] := true;
    released[g].any := false;
    undefine released[g].frame;
    undefine released[g].pn;
  endfor;
end;

function copy_stored(g: group_t; sn: sn_t): boolean;
begin
  return exists l: line_t do member(l, g) & exists i: fifo_index do
           i < fifo[l].count & fifo[l].entry[i].sn = sn endexists endexists;
end;

function frame_start(g: group_t; f: fragment): sn_t;
begin
  if reseq[g].assembly.count > 0 then
    return reseq[g].assembly.part[0].sn;
  else
    return f.sn;
  endif;
end;

-- line writer: a fragment arrives and needs a page
ruleset l: line_t do
  rule "fragment arrives"
    wire[l].count > 0 & fifo[l].count < FIFO_DEPTH
  ==>
  var f: fragment;
  var g: group_t;
  var eligible: boolean;
  begin
    f := wire[l].entry[0];
    g := group_of(l);
    if STALE_AT_ARRIVAL & stale(g, f.sn) then
      pop_wire(l);
    elsif free_pages > RESERVE then
      free_pages := free_pages - 1;
      f.reserve := false;
      fifo[l].entry[fifo[l].count] := f;
      fifo[l].count := fifo[l].count + 1;
      pop_wire(l);
    elsif free_pages > 0 then
      if RESERVE_NEXT_ONLY then
        eligible := reseq[g].state = ASSEMBLING & f.sn = reseq[g].expected;
      else
        eligible := reseq[g].state = ASSEMBLING
                    & distance(f.sn, reseq[g].expected) < 2;
      endif;
      if RESERVE_ONE_COPY & eligible then
        eligible := !copy_stored(g, f.sn);
      endif;
      if eligible & owner.valid then
        eligible := !owner.held & owner.group = g
                    & owner.start = frame_start(g, f);
      endif;
      if eligible then
        if !owner.valid then
          owner.valid := true;
          owner.held := false;
          owner.group := g;
          owner.start := frame_start(g, f);
        endif;
        free_pages := free_pages - 1;
        f.reserve := true;
        fifo[l].entry[fifo[l].count] := f;
        fifo[l].count := fifo[l].count + 1;
        pop_wire(l);
      endif;
    endif;
  end;
endruleset;

-- resequencer
function head_taken(g: group_t; l: line_t): boolean;
begin
  return member(l, g) & fifo[l].count > 0
         & reseq[g].state = ASSEMBLING
         & fifo[l].entry[0].sn = reseq[g].expected;
end;

function can_progress(g: group_t): boolean;
begin
  for l: line_t do
    if member(l, g) & fifo[l].count > 0 then
      if reseq[g].state = SYNC then return true; endif;
      if fifo[l].entry[0].sn = reseq[g].expected then return true; endif;
      if stale(g, fifo[l].entry[0].sn) then return true; endif;
    endif;
  endfor;
  return false;
end;

ruleset l: line_t do
  rule "discard stale head"
    fifo[l].count > 0 & stale(group_of(l), fifo[l].entry[0].sn)
  ==>
  begin
    discard_head(l);
  end;

  rule "discard head while waiting for a start"
    fifo[l].count > 0 & reseq[group_of(l)].state = SYNC
    & !fifo[l].entry[0].start
  ==>
  begin
    discard_head(l);
  end;

  rule "take head"
    head_taken(group_of(l), l) & queue_count < QUEUE_DEPTH
  ==>
  var g: group_t;
  var f: fragment;
  begin
    g := group_of(l);
    f := fifo[l].entry[0];
    pop_fifo(l);
    reseq[g].expected := (reseq[g].expected + 1) % SNMOD;
    if !f.start & reseq[g].assembly.count = 0 then
      free_pages := free_pages + 1;
      drop_assembly(g);
      settle_owner();
    elsif f.start & reseq[g].assembly.count > 0 then
      -- the frame in assembly is dropped, and the start begins the next one;
      -- an owner frame passes the reserve on or holds it until its release
      if owner.valid & owner.group = g
         & owner.start = reseq[g].assembly.part[0].sn then
        if OWNER_PASSES_TO_NEXT_FRAME then
          owner.start := f.sn;
        elsif OWNER_HELD_TO_RELEASE then
          owner.held := true;
        endif;
      endif;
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
    & exists l: line_t do member(l, g) & fifo[l].count > 0
                          & fifo[l].entry[0].start endexists
  ==>
  var best: sn_t;
  var found: boolean;
  begin
    found := false;
    best := 0;
    for l: line_t do
      if member(l, g) & fifo[l].count > 0 & fifo[l].entry[0].start then
        if !found | distance(fifo[l].entry[0].sn, reseq[g].expected)
                    < distance(best, reseq[g].expected) then
          best := fifo[l].entry[0].sn;
          found := true;
        endif;
      endif;
    endfor;
    reseq[g].expected := best;
    reseq[g].state := ASSEMBLING;
  end;

  rule "every head later: fragment lost"
    reseq[g].state = ASSEMBLING
    & forall l: line_t do !member(l, g) | fifo[l].count > 0 endforall
    & !can_progress(g) & queue_count < QUEUE_DEPTH
  ==>
  begin
    drop_assembly(g);
  end;

  -- the timer runs only while nothing can be taken or discarded
  rule "loss timer expires"
    reseq[g].state = ASSEMBLING & !can_progress(g) & queue_count < QUEUE_DEPTH
    & faults + resets > 0
    & (reseq[g].assembly.count > 0
       | exists l: line_t do member(l, g) & fifo[l].count > 0 endexists)
  ==>
  begin
    drop_assembly(g);
  end;
endruleset;

-- checker: header check and tag pass, taken as one step; a failed frame
-- keeps its pages until the release consumes it
procedure check_frame(frame: held_frame);
var good: boolean;
var f: held_frame;
begin
  f := frame;
  good := !f.drop & assoc_valid[f.group] & f.count = 2;
  for p: part_t do
    if p < f.count then
      good := good & !f.part[p].forged & f.part[p].epoch = key_epoch
              & f.part[p].frame = f.part[0].frame & f.part[p].start = (p = 0);
    endif;
  endfor;
  checker.frame := f;
  if good then
    checker.state := WAIT_REPLAY;
    replay_request.full := true;
    replay_request.group := f.group;
    replay_request.pn := f.part[0].frame + 1;
  else
    checker.state := FAILED;
  endif;
end;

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

procedure park(pass: boolean);
begin
  assert checker.checked_count < STAGES "checked stages overflow";
  checker.checked[checker.checked_count].pass := pass;
  checker.checked[checker.checked_count].frame := checker.frame;
  checker.checked_count := checker.checked_count + 1;
  clear_frame(checker.frame);
  checker.state := IDLE;
end;

rule "check frame"
  checker.state = IDLE & queue_count > 0 & !replay_request.full
  & (REPLAY_BEFORE_NEXT -> !replay_response.full)
==>
begin
  check_frame(pop_queue());
end;

-- packet-number store: one read-modify-write at a time
rule "replay read-modify-write"
  replay_request.full
==>
begin
  assert !replay_response.full "replay request while a response is pending";
  replay_response.full := true;
  replay_response.group := replay_request.group;
  replay_response.pn := replay_request.pn;
  replay_response.ok := replay_request.pn > highest[replay_request.group];
  if replay_response.ok then
    highest[replay_request.group] := replay_request.pn;
  endif;
  undefine replay_request;
  replay_request.full := false;
end;

rule "replay response"
  replay_response.full
==>
begin
  assert checker.state = WAIT_REPLAY "replay response not expected";
  assert replay_response.group = checker.frame.group
         & replay_response.pn = checker.frame.part[0].frame + 1
         "replay response for another frame";
  if replay_response.ok then
    checker.state := PASSED;
  else
    checker.state := FAILED;
  endif;
  undefine replay_response;
  replay_response.full := false;
end;

-- without the ordering rule the next tag pass may start before the response
rule "next frame overlaps the replay update"
  !REPLAY_BEFORE_NEXT & checker.state = WAIT_REPLAY
  & checker.checked_count < STAGES & queue_count > 0 & !replay_request.full
==>
begin
  park(true);
  check_frame(pop_queue());
end;

-- the move from the first checked stage to the second takes no step of its
-- own, as it never waits for anything but the release
rule "park checked frame"
  (checker.state = PASSED | checker.state = FAILED)
  & checker.checked_count < STAGES
==>
begin
  park(checker.state = PASSED);
end;

rule "release starts"
  checker.checked_count > 0 & !checker.releasing
==>
begin
  checker.release := checker.checked[0];
  for s: stage_index do
    if s + 1 < checker.checked_count then
      checker.checked[s] := checker.checked[s + 1];
    endif;
  endfor;
  undefine checker.checked[checker.checked_count - 1];
  checker.checked_count := checker.checked_count - 1;
  checker.releasing := true;
end;

-- host output: one whole frame, checked against what was sent; a failed
-- frame is consumed without output
rule "release ends"
  checker.releasing
==>
var g: group_t;
var f: held_frame;
begin
  f := checker.release.frame;
  if checker.release.pass then
    g := f.group;
    assert f.count = 2 "released frame incomplete";
    assert f.part[0].frame = f.part[1].frame & f.part[0].start & f.part[1].last
           "released bytes differ from a sent frame";
    assert !f.part[0].forged & !f.part[1].forged "forged frame released";
    assert f.part[0].epoch = key_epoch "frame of an old key released";
    assert !released[g].any | f.part[0].frame + 1 > released[g].pn
           "replayed or reordered PN released";
    assert !released[g].any | f.part[0].frame > released[g].frame
           "frame released out of order or twice";
    released[g].any := true;
    released[g].frame := f.part[0].frame;
    released[g].pn := f.part[0].frame + 1;
  endif;
  free_frame(checker.release.frame);
  undefine checker.release;
  checker.releasing := false;
end;

rule "idle"
  forall g: group_t do sender[g].next_frame = FRAMES & sender[g].part = 0
  endforall
  & forall l: line_t do wire[l].count = 0 & fifo[l].count = 0 endforall
  & queue_count = 0 & checker.state = IDLE & checker.checked_count = 0
  & !checker.releasing
==>
begin
  assert faults + resets = 0
         -> forall g: group_t do released[g].any
                                 & released[g].frame = FRAMES - 1 endforall
         "frame lost on lossless lines";
end;

-- passed frames of a group held in the checker, oldest first, by PN
function passed_in_order(older: checked_frame; younger: checked_frame): boolean;
begin
  if older.pass & younger.pass then
    if older.frame.group = younger.frame.group then
      return older.frame.part[0].frame < younger.frame.part[0].frame;
    endif;
  endif;
  return true;
end;

function checker_in_order(): boolean;
var tag: checked_frame;
begin
  for s: stage_index do
    if s < checker.checked_count then
      if checker.releasing then
        if !passed_in_order(checker.release, checker.checked[s]) then return false; endif;
      endif;
      for t: stage_index do
        if s < t & t < checker.checked_count then
          if !passed_in_order(checker.checked[s], checker.checked[t]) then return false; endif;
        endif;
      endfor;
    endif;
  endfor;
  if checker.state = PASSED then
    tag.pass := true;
    tag.frame := checker.frame;
    for s: stage_index do
      if s < checker.checked_count then
        if !passed_in_order(checker.checked[s], tag) then return false; endif;
      endif;
    endfor;
    if checker.releasing then
      if !passed_in_order(checker.release, tag) then return false; endif;
    endif;
  endif;
  return true;
end;

function owner_holds(f: held_frame): boolean;
begin
  if frame_reserve(f) = 0 then return true; endif;
  return owner.valid & owner.group = f.group;
end;

function checker_reserve_owned(): boolean;
begin
  if checker.state != IDLE then
    if !owner_holds(checker.frame) then return false; endif;
  endif;
  for s: stage_index do
    if s < checker.checked_count then
      if !owner_holds(checker.checked[s].frame) then return false; endif;
    endif;
  endfor;
  if checker.releasing then
    if !owner_holds(checker.release.frame) then return false; endif;
  endif;
  return true;
end;

invariant "every page in one place"
  free_pages + held_pages() = PAGES;

invariant "reserve pages belong to the owner"
  RESERVE_OWNER_CHECKED -> (reserve_in_use() > 0 -> owner.valid);

invariant "reserve used by one group at a time"
  RESERVE_OWNER_CHECKED
  -> forall l: line_t do forall m: line_t do
       forall i: fifo_index do forall j: fifo_index do
         (i < fifo[l].count & j < fifo[m].count
          & fifo[l].entry[i].reserve & fifo[m].entry[j].reserve)
         -> group_of(l) = group_of(m)
       endforall endforall
     endforall endforall;

invariant "sequence range covers the fragments in flight"
  forall g: group_t do span(g) * 2 + 1 <= SNMOD endforall;

invariant "checked frames leave in tag-pass order"
  checker_in_order();

invariant "reserve pages in the checker belong to the owner group"
  RESERVE_OWNER_CHECKED -> checker_reserve_owned();

liveness "buffer drains"
  free_pages = PAGES & queue_count = 0
  & forall g: group_t do sender[g].next_frame = FRAMES endforall;
