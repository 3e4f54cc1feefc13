const
  LINES: 3;
  GROUPS: 2;
  PAGES: 5;
  SLOTS: 2;
  RESERVE: 3;
  FIFO_DEPTH: 2;
  SNMOD: 16;
  SNHALF: 8;
  SCRIPT: 3;
  PARTS: 3;
  QUEUE_DEPTH: 2;
  STAGES: 2;
  FRAMES: 3;
  UNITS: 5;
  SCENARIOS: 6;

  -- protocol switches, all true in the specified protocol
  FREE_BY_COUNT: true;
  RESERVE_PAGE_PRIVATE: true;
  RESERVE_NEXT_ONLY: true;
  SERIAL_CLAIM: true;
  FREE_IDLE_TAIL: true;
  OWNER_PASSES_TO_NEXT_FRAME: true;

  -- true: a start that closes the owner frame leaves the owner held by the
  -- dropped frame, no reserve page is taken while it is held, and the owner
  -- leaves when the release consumes that frame, whatever reserve pages are
  -- still in use, as in the RTL; needs OWNER_PASSES_TO_NEXT_FRAME false
  OWNER_HELD_TO_RELEASE: false;

  -- false: no check that a reserve page in use has an owner of its group,
  -- since the RTL keeps no reserve flag on a page
  RESERVE_OWNER_CHECKED: true;

  -- true: scenario 5 alone, with no core reset, so that the abort is the
  -- only event and no loss timer can end a stall
  ABORTS_ONLY: false;

type
  line_t: 0..LINES-1;
  group_t: 0..GROUPS-1;
  page_t: 0..PAGES-1;
  slot_t: 0..SLOTS-1;
  offset_t: 0..SLOTS;
  sn_t: 0..SNMOD-1;
  frame_t: 0..FRAMES-1;
  unit_t: 0..UNITS-1;
  length_t: 1..SLOTS;
  script_index: 0..SCRIPT;
  part_index: 0..PARTS-1;
  fifo_index: 0..FIFO_DEPTH-1;
  queue_index: 0..QUEUE_DEPTH-1;
  stage_index: 0..STAGES-1;
  scenario_t: 0..SCENARIOS-1;

  spec: record
    sn: sn_t;
    start: boolean;
    last: boolean;
    length: length_t;
    frame: frame_t;
    unit: unit_t;
  end;

  token: record
    frame: frame_t;
    unit: unit_t;
  end;

  page_entry: record
    line: line_t;
    count: 0..SLOTS;
    reserve: boolean;
    next: page_t;
    data: array [slot_t] of token;
  end;

  descriptor: record
    sn: sn_t;
    start: boolean;
    last: boolean;
    length: length_t;
    page: page_t;
    offset: offset_t;
    frame: frame_t;
    unit: unit_t;
  end;

  line_state: record
    position: script_index;
    sent: 0..SLOTS;
    dropping: boolean;
    started: boolean;
    tail_valid: boolean;
    tail: page_t;
    offset: offset_t;
    current: descriptor;
    count: 0..FIFO_DEPTH;
    fifo: array [fifo_index] of descriptor;
  end;

  frame_entry: record
    group: group_t;
    count: 0..PARTS;
    drop: boolean;
    part: array [part_index] of descriptor;
  end;

  reseq_state: enum { SYNC, ASSEMBLING };

  pass_state: record
    busy: boolean;
    frame: frame_entry;
    part: part_index;
    done: 0..SLOTS;
    page: page_t;
    offset: offset_t;
  end;

  -- a frame with its verdict between the tag pass and the release
  checked_stage: record
    valid: boolean;
    pass: boolean;
    frame: frame_entry;
  end;

  replay_step: enum { NONE, READ, WRITE, ANSWERED };
  action: enum { WAIT, DROP, SAME, NEW, RESERVED };

var
  scenario: scenario_t;
  page: array [page_t] of page_entry;
  page_used: array [page_t] of boolean;
  free_count: 0..PAGES;
  line: array [line_t] of line_state;
  state: array [group_t] of reseq_state;
  expected: array [group_t] of sn_t;
  assembly: array [group_t] of frame_entry;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [queue_index] of frame_entry;
  tag: pass_state;
  tag_good: boolean;
  replay: replay_step;
  replay_ok: boolean;
  tag_done: boolean;
  tag_pass: boolean;
  checked: array [stage_index] of checked_stage;
  release: pass_state;
  highest: array [group_t] of 0..FRAMES;
  owner_valid: boolean;
  owner_held: boolean;
  owner_group: group_t;
  owner_start: sn_t;
  released_any: array [group_t] of boolean;
  released_last: array [group_t] of frame_t;
  reset_done: boolean;

-- traffic: group 0 sends frame 0 (SN 14, 15, 0) and frame 1 (SN 1, 2) over
-- lines 0 and 1; group 1 sends frame 2 (SN 0, 1, 2) on line 2. In scenario 5
-- the far end aborts frame 0 after SN 15 (line 0), and frame 1 is SN 0 and 1
-- (line 1), so that a start-up in SYNC can't discard SN 15 ahead of its start.
function script(s: scenario_t; l: line_t; i: script_index): spec;
var f: spec;
begin
  undefine f;
  if l = 2 then
    if i < 3 then
      f.sn := i; f.start := i = 0; f.last := i = 2; f.frame := 2;
      f.unit := 2 * i; f.length := (i = 2 ? 1 : 2);
    endif;
  elsif s = 5 then
    if l = 0 & i = 0 then
      f.sn := 14; f.start := true; f.last := false; f.frame := 0; f.unit := 0; f.length := 2;
    elsif l = 0 & i = 1 then
      f.sn := 15; f.start := false; f.last := false; f.frame := 0; f.unit := 2; f.length := 2;
    elsif i = 0 then
      f.sn := 0; f.start := true; f.last := false; f.frame := 1; f.unit := 0; f.length := 2;
    elsif i = 1 then
      f.sn := 1; f.start := false; f.last := true; f.frame := 1; f.unit := 2; f.length := 1;
    endif;
  elsif l = 0 then
    if i = 0 then
      f.sn := 14; f.start := true; f.last := false; f.frame := 0; f.unit := 0; f.length := 2;
    elsif i = 1 then
      f.sn := 0; f.start := false; f.last := true; f.frame := 0; f.unit := 4; f.length := 1;
    elsif i = 2 then
      f.sn := 2; f.start := false; f.last := true; f.frame := 1; f.unit := 2; f.length := 1;
    endif;
  else
    -- scenario 1 loses SN 15, scenario 2 duplicates it, scenario 3 sends it last
    if s = 1 then
      if i = 0 then
        f.sn := 1; f.start := true; f.last := false; f.frame := 1; f.unit := 0; f.length := 2;
      endif;
    elsif s = 3 then
      if i = 0 then
        f.sn := 1; f.start := true; f.last := false; f.frame := 1; f.unit := 0; f.length := 2;
      elsif i = 1 then
        f.sn := 15; f.start := false; f.last := false; f.frame := 0; f.unit := 2; f.length := 2;
      endif;
    else
      if i = 0 | (s = 2 & i = 1) then
        f.sn := 15; f.start := false; f.last := false; f.frame := 0; f.unit := 2; f.length := 2;
      elsif (s != 2 & i = 1) | i = 2 then
        f.sn := 1; f.start := true; f.last := false; f.frame := 1; f.unit := 0; f.length := 2;
      endif;
    endif;
  endif;
  return f;
end;

function script_length(s: scenario_t; l: line_t): script_index;
begin
  if s = 5 & l = 0 then return 2; endif;
  if l = 1 then
    if s = 1 then return 1; elsif s = 2 then return 3; else return 2; endif;
  endif;
  return 3;
end;

-- scenario 4: frame 0 fails its tag and frame 1 carries frame 0's PN
function forged(s: scenario_t; f: frame_t): boolean;
begin
  return s = 4 & f = 0;
end;

function pn_of(s: scenario_t; f: frame_t): 0..FRAMES;
begin
  if f = 2 then return 1; endif;
  if s = 4 then return 1; endif;
  return f + 1;
end;

function lossy(s: scenario_t): boolean;
begin
  return s = 1 | s = 3 | reset_done;
end;

function group_of(l: line_t): group_t;
begin
  if l = 2 then return 1; else return 0; endif;
end;

function member(l: line_t; g: group_t): boolean;
begin
  return group_of(l) = g;
end;

function distance(a: sn_t; b: sn_t): sn_t;
begin
  return (a + SNMOD - b) % SNMOD;
end;

function stale(g: group_t; sn: sn_t): boolean;
begin
  return state[g] = ASSEMBLING & distance(expected[g], sn) >= 1
         & distance(expected[g], sn) < SNHALF;
end;

function frame_start(g: group_t; sn: sn_t): sn_t;
begin
  if assembly[g].count > 0 then return assembly[g].part[0].sn; endif;
  return sn;
end;

function copy_stored(g: group_t; sn: sn_t; l: line_t): boolean;
begin
  for m: line_t do
    if member(m, g) then
      for i: fifo_index do
        if i < line[m].count then
          if line[m].fifo[i].sn = sn then return true; endif;
        endif;
      endfor;
      if m != l & line[m].started & !line[m].dropping
         & line[m].current.sn = sn then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function reserve_eligible(l: line_t; sn: sn_t): boolean;
var g: group_t;
begin
  g := group_of(l);
  if state[g] != ASSEMBLING then return false; endif;
  if RESERVE_NEXT_ONLY then
    if sn != expected[g] then return false; endif;
  else
    if distance(sn, expected[g]) >= PARTS then return false; endif;
  endif;
  if copy_stored(g, sn, l) then return false; endif;
  if owner_valid then
    return !owner_held & owner_group = g & owner_start = frame_start(g, sn);
  endif;
  return true;
end;

function reserve_in_use(): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for p: page_t do
    if page_used[p] & page[p].reserve then n := n + 1; endif;
  endfor;
  return n;
end;

procedure consume(d: descriptor);
var p: page_t;
var o: offset_t;
begin
  p := d.page;
  o := d.offset;
  for u: 0..SLOTS-1 do
    if u < d.length then
      if o = SLOTS then
        p := page[p].next;
        o := 0;
      endif;
      assert page_used[p] "consumed a free page";
      assert page[p].data[o].frame = d.frame & page[p].data[o].unit = d.unit + u
             "consumed bytes of another fragment";
      page[p].count := page[p].count - 1;
      undefine page[p].data[o];
      o := o + 1;
    endif;
  endfor;
end;

-- baseline freeing: a discard frees the oldest bytes of its line
procedure consume_line_head(l: line_t; d: descriptor);
var left: 0..SLOTS;
begin
  left := d.length;
  for p: page_t do
    for s: slot_t do
      if left > 0 & page_used[p] & page[p].line = l
         & !isundefined(page[p].data[s].frame) then
        page[p].count := page[p].count - 1;
        undefine page[p].data[s];
        left := left - 1;
      endif;
    endfor;
  endfor;
end;

procedure discard(l: line_t; d: descriptor);
begin
  if FREE_BY_COUNT then consume(d); else consume_line_head(l, d); endif;
end;

procedure consume_frame(f: frame_entry);
begin
  for i: part_index do
    if i < f.count then consume(f.part[i]); endif;
  endfor;
end;

procedure pop_fifo(l: line_t);
begin
  for i: fifo_index do
    if i + 1 < line[l].count then line[l].fifo[i] := line[l].fifo[i + 1]; endif;
  endfor;
  undefine line[l].fifo[line[l].count - 1];
  line[l].count := line[l].count - 1;
end;

procedure release_owner();
begin
  owner_valid := false;
  owner_held := false;
  undefine owner_group;
  undefine owner_start;
end;

procedure clear_frame(var f: frame_entry);
begin
  undefine f;
  f.count := 0;
  f.drop := false;
end;

procedure push_queue(f: frame_entry);
begin
  assert queue_count < QUEUE_DEPTH "frame queue overflow";
  queue[queue_count] := f;
  queue_count := queue_count + 1;
end;

procedure drop_assembly(g: group_t);
begin
  if assembly[g].count > 0 then
    assembly[g].drop := true;
    push_queue(assembly[g]);
  endif;
  clear_frame(assembly[g]);
  state[g] := SYNC;
end;

procedure clear_pass(var p: pass_state);
begin
  undefine p;
  p.busy := false;
end;

procedure clear_stage(var c: checked_stage);
begin
  undefine c;
  c.valid := false;
end;

procedure reset_receiver();
begin
  for p: page_t do
    undefine page[p];
    page_used[p] := false;
  endfor;
  free_count := PAGES;
  for l: line_t do
    undefine line[l].fifo;
    undefine line[l].current;
    undefine line[l].tail;
    line[l].count := 0;
    line[l].tail_valid := false;
    line[l].offset := SLOTS;
    line[l].dropping := false;
    if line[l].sent > 0 then
      line[l].position := line[l].position + 1;
    endif;
    line[l].sent := 0;
    line[l].started := false;
  endfor;
  for g: group_t do
    state[g] := SYNC;
    expected[g] := 0;
    clear_frame(assembly[g]);
    released_any[g] := false;
    undefine released_last[g];
    highest[g] := 0;
  endfor;
  for q: queue_index do undefine queue[q]; endfor;
  queue_count := 0;
  clear_pass(tag);
  tag_good := false;
  replay := NONE;
  replay_ok := false;
  tag_done := false;
  tag_pass := false;
  for c: stage_index do clear_stage(checked[c]); endfor;
  clear_pass(release);
  release_owner();
end;

ruleset s: scenario_t do
  startstate
  begin
    assert !(OWNER_PASSES_TO_NEXT_FRAME & OWNER_HELD_TO_RELEASE)
           "two owner rules for a start that closes a frame";
    scenario := (ABORTS_ONLY ? 5 : s);
    for l: line_t do
      line[l].position := 0;
      line[l].sent := 0;
    endfor;
    reset_done := false;
    reset_receiver();
  end;
endruleset;

-- line writer: the decision is made on the state at the start of the cycle,
-- and the fragment header arrives with the first unit
function next_sn(l: line_t): sn_t;
var f: spec;
begin
  f := script(scenario, l, line[l].position);
  return f.sn;
end;

function needs_page(l: line_t; sn: sn_t): boolean;
var g: group_t;
begin
  g := group_of(l);
  if !line[l].tail_valid | line[l].offset = SLOTS then return true; endif;

  -- a fragment never leaves a page part-used, or its bytes would not be
  -- contiguous in the chain
  if line[l].sent > 0 then return false; endif;
  return RESERVE_PAGE_PRIVATE & page[line[l].tail].reserve
         & !(owner_valid & owner_group = g & owner_start = frame_start(g, sn));
end;

function decide(l: line_t; free_now: 0..PAGES): action;
var f: spec;
begin
  if line[l].position >= script_length(scenario, l) then return WAIT; endif;
  if line[l].dropping then return DROP; endif;
  f := script(scenario, l, line[l].position);
  if line[l].sent = 0 then
    if stale(group_of(l), f.sn) then return DROP; endif;
    if line[l].count = FIFO_DEPTH then return WAIT; endif;
  endif;
  if !needs_page(l, f.sn) then return SAME; endif;
  if free_now > RESERVE then return NEW; endif;
  if free_now > 0 & reserve_eligible(l, f.sn) then return RESERVED; endif;
  return WAIT;
end;

procedure write_unit(l: line_t; act: action; claim: sn_t);
var f: spec;
var p: page_t;
begin
  f := script(scenario, l, line[l].position);
  if act = DROP then
    line[l].dropping := true;
  else
    if act = NEW | act = RESERVED then
      p := 0;
      while page_used[p] do p := p + 1; endwhile;
      page_used[p] := true;
      page[p].line := l;
      page[p].count := 0;
      page[p].reserve := act = RESERVED;
      if act = RESERVED & !owner_valid then
        owner_valid := true;
        owner_held := false;
        owner_group := group_of(l);
        owner_start := claim;
      endif;
      free_count := free_count - 1;
      if line[l].tail_valid then page[line[l].tail].next := p; endif;
      line[l].tail := p;
      line[l].tail_valid := true;
      line[l].offset := 0;
    endif;
    if line[l].sent = 0 then
      line[l].started := true;
      line[l].current.sn := f.sn;
      line[l].current.start := f.start;
      line[l].current.last := f.last;
      line[l].current.length := f.length;
      line[l].current.page := line[l].tail;
      line[l].current.offset := line[l].offset;
      line[l].current.frame := f.frame;
      line[l].current.unit := f.unit;
    endif;
    page[line[l].tail].data[line[l].offset].frame := f.frame;
    page[line[l].tail].data[line[l].offset].unit := f.unit + line[l].sent;
    page[line[l].tail].count := page[line[l].tail].count + 1;
    line[l].offset := line[l].offset + 1;
  endif;
  line[l].sent := line[l].sent + 1;
  if line[l].sent = f.length then
    if !line[l].dropping then
      line[l].fifo[line[l].count] := line[l].current;
      line[l].count := line[l].count + 1;
    endif;
    undefine line[l].current;
    line[l].started := false;
    line[l].dropping := false;
    line[l].sent := 0;
    line[l].position := line[l].position + 1;
  endif;
end;

-- resequencer: one decision per group per cycle
procedure resequence(g: group_t; timer: boolean);
var acted: boolean;
var best_found: boolean;
var best: sn_t;
var all_heads: boolean;
var d: descriptor;
begin
  acted := false;
  if state[g] = SYNC then
    for l: line_t do
      if !acted & member(l, g) & line[l].count > 0 then
        if !line[l].fifo[0].start then
          discard(l, line[l].fifo[0]);
          pop_fifo(l);
          acted := true;
        endif;
      endif;
    endfor;
    if !acted then
      best_found := false;
      best := 0;
      for l: line_t do
        if member(l, g) & line[l].count > 0 then
          if !best_found | distance(line[l].fifo[0].sn, expected[g])
                           < distance(best, expected[g]) then
            best := line[l].fifo[0].sn;
            best_found := true;
          endif;
        endif;
      endfor;
      if best_found then
        expected[g] := best;
        state[g] := ASSEMBLING;
      endif;
    endif;
  else
    for l: line_t do
      if !acted & member(l, g) & line[l].count > 0 then
        if stale(g, line[l].fifo[0].sn) then
          discard(l, line[l].fifo[0]);
          pop_fifo(l);
          acted := true;
        endif;
      endif;
    endfor;
    for l: line_t do
      if !acted & member(l, g) & line[l].count > 0 then
        if line[l].fifo[0].sn = expected[g] & queue_count < QUEUE_DEPTH then
          d := line[l].fifo[0];
          pop_fifo(l);
          acted := true;
          expected[g] := (expected[g] + 1) % SNMOD;
          if d.start & assembly[g].count > 0 then
            -- the frame in assembly is dropped, and the start begins the next
            -- one; an owner frame passes the reserve on or holds it until
            -- its release
            if owner_valid & owner_group = g
               & owner_start = assembly[g].part[0].sn then
              if OWNER_PASSES_TO_NEXT_FRAME then
                owner_start := d.sn;
              elsif OWNER_HELD_TO_RELEASE then
                owner_held := true;
              endif;
            endif;
            assembly[g].drop := true;
            push_queue(assembly[g]);
            clear_frame(assembly[g]);
            assembly[g].group := g;
            assembly[g].part[0] := d;
            assembly[g].count := 1;
          elsif !d.start & (assembly[g].count = 0 | assembly[g].count = PARTS) then
            discard(l, d);
            drop_assembly(g);
          else
            assembly[g].group := g;
            assembly[g].part[assembly[g].count] := d;
            assembly[g].count := assembly[g].count + 1;
            if d.last then
              push_queue(assembly[g]);
              clear_frame(assembly[g]);
            endif;
          endif;
        endif;
      endif;
    endfor;
    all_heads := true;
    for l: line_t do
      if member(l, g) & line[l].count = 0 then all_heads := false; endif;
    endfor;
    if !acted & queue_count < QUEUE_DEPTH
       & (all_heads | (timer & (assembly[g].count > 0 | exists l: line_t do
                                member(l, g) & line[l].count > 0 endexists))) then
      drop_assembly(g);
    endif;
  endif;
end;

-- read one unit of a frame; the release consumes it
procedure read_unit(var p: pass_state; consuming: boolean);
var d: descriptor;
begin
  d := p.frame.part[p.part];
  if p.done = 0 then
    p.page := d.page;
    p.offset := d.offset;
  endif;
  if p.offset = SLOTS then
    p.page := page[p.page].next;
    p.offset := 0;
  endif;
  assert page_used[p.page] "read a free page";
  if page[p.page].data[p.offset].frame != d.frame
     | page[p.page].data[p.offset].unit != d.unit + p.done then
    tag_good := false;
    assert !consuming "released bytes differ from the bytes sent";
  endif;
  if consuming then
    page[p.page].count := page[p.page].count - 1;
    undefine page[p.page].data[p.offset];
  endif;
  p.offset := p.offset + 1;
  p.done := p.done + 1;
  if p.done = d.length then
    p.done := 0;
    if p.part + 1 = p.frame.count then
      p.busy := false;
    else
      p.part := p.part + 1;
    endif;
  endif;
end;

procedure free_pages();
begin
  for p: page_t do
    if page_used[p] & page[p].count = 0
       & (FREE_IDLE_TAIL | !(line[page[p].line].tail_valid
                             & line[page[p].line].tail = p
                             & line[page[p].line].offset < SLOTS)) then
      if line[page[p].line].tail_valid & line[page[p].line].tail = p then
        line[page[p].line].tail_valid := false;
        undefine line[page[p].line].tail;
      endif;
      undefine page[p];
      page_used[p] := false;
      free_count := free_count + 1;
    endif;
  endfor;
  if owner_valid & !owner_held & reserve_in_use() = 0 then
    release_owner();
  endif;
end;

function finished(): boolean;
begin
  return forall l: line_t do line[l].position = script_length(scenario, l)
                              & line[l].count = 0 endforall
         & forall g: group_t do assembly[g].count = 0 endforall
         & queue_count = 0 & !tag.busy & replay = NONE
         & forall c: stage_index do !checked[c].valid endforall
         & !release.busy;
end;

ruleset v0: boolean; v1: boolean; v2: boolean; host_ready: boolean;
        timer: boolean; reset: boolean do
  rule "clock"
    (timer -> lossy(scenario)) & (reset -> !reset_done & !ABORTS_ONLY) & !finished()
  ==>
  var free_now: 0..PAGES;
  var g: group_t;
  var f: frame_entry;
  var act: array [line_t] of action;
  var claim: array [line_t] of sn_t;
  var valid: array [line_t] of boolean;
  var handoff: boolean;
  var move: boolean;
  var park: boolean;
  begin
    if reset then
      reset_done := true;
      reset_receiver();
    else

      -- line ready, lowest line first for pages
      valid[0] := v0;
      valid[1] := v1;
      valid[2] := v2;
      free_now := free_count;
      for l: line_t do
        act[l] := WAIT;
        undefine claim[l];
        if valid[l] then
          act[l] := decide(l, free_now);
          if act[l] = NEW | act[l] = RESERVED then
            free_now := free_now - 1;
            claim[l] := frame_start(group_of(l), next_sn(l));
          endif;

          -- a lower line's claim of the reserve is seen by the higher lines
          if SERIAL_CLAIM & act[l] = RESERVED & !owner_valid then
            owner_valid := true;
            owner_held := false;
            owner_group := group_of(l);
            owner_start := claim[l];
          endif;
        endif;
      endfor;

      -- release pass
      if release.busy & host_ready then
        read_unit(release, true);
        if !release.busy then
          g := release.frame.group;
          assert !released_any[g] | release.frame.part[0].frame > released_last[g]
                 "frame released out of order or twice";
          assert !forged(scenario, release.frame.part[0].frame) "forged frame released";
          released_any[g] := true;
          released_last[g] := release.frame.part[0].frame;
          clear_pass(release);
        endif;
      endif;

      -- replay read-modify-write
      if replay = WRITE then
        g := tag.frame.group;
        replay_ok := pn_of(scenario, tag.frame.part[0].frame) > highest[g];
        if replay_ok then
          highest[g] := pn_of(scenario, tag.frame.part[0].frame);
        endif;
        replay := ANSWERED;
      elsif replay = READ then
        replay := WRITE;
      endif;
      if replay = ANSWERED then
        tag_done := true;
        tag_pass := replay_ok;
        replay := NONE;
      endif;

      -- checked stages, stage 1 (p) behind stage 0 (c)
      handoff := checked[0].valid & !release.busy;
      move := checked[1].valid & (!checked[0].valid | handoff);
      park := tag.busy & tag_done & (!checked[1].valid | move);
      if handoff then
        if checked[0].pass then
          release.busy := true;
          release.frame := checked[0].frame;
          release.part := 0;
          release.done := 0;
        else
          -- a failed frame is consumed in one cycle, not read through
          consume_frame(checked[0].frame);
          if owner_held & checked[0].frame.group = owner_group
             & checked[0].frame.part[0].sn = owner_start then
            release_owner();
          endif;
        endif;
        clear_stage(checked[0]);
      endif;
      if move then
        checked[0] := checked[1];
        clear_stage(checked[1]);
      endif;
      if park then
        checked[1].valid := true;
        checked[1].pass := tag_pass;
        checked[1].frame := tag.frame;
        clear_pass(tag);
        tag_done := false;
        tag_pass := false;
      endif;

      -- tag pass; dropped and short frames go straight to the checked stages
      if tag.busy & !tag_done & replay = NONE then
        read_unit(tag, false);
        if !tag.busy then
          tag.busy := true;
          if tag_good & !forged(scenario, tag.frame.part[0].frame) then
            replay := READ;
          else
            tag_done := true;
          endif;
        endif;
      elsif !tag.busy & replay = NONE & queue_count > 0 then
        f := queue[0];
        for q: queue_index do
          if q + 1 < queue_count then queue[q] := queue[q + 1]; endif;
        endfor;
        undefine queue[queue_count - 1];
        queue_count := queue_count - 1;
        tag.busy := true;
        tag.frame := f;
        tag.part := 0;
        tag.done := 0;
        if f.drop | f.count < 2 then
          tag_done := true;
        else
          tag_good := true;
        endif;
      endif;

      for gg: group_t do resequence(gg, timer); endfor;

      for l: line_t do
        if act[l] != WAIT then write_unit(l, act[l], claim[l]); endif;
      endfor;

      free_pages();
    endif;
  end;
endruleset;

rule "idle"
  finished()
==>
begin
  assert reset_done | scenario = 1 | scenario = 3 | scenario = 4
         | (released_any[0] & released_last[0] = 1 & released_any[1])
         "frame lost on lossless lines";
end;

function fragment_stored(d: descriptor): boolean;
var p: page_t;
var o: offset_t;
begin
  p := d.page;
  o := d.offset;
  for u: 0..SLOTS-1 do
    if u < d.length then
      if o = SLOTS then
        if !page_used[p] then return false; endif;
        p := page[p].next;
        o := 0;
      endif;
      if !page_used[p] then return false; endif;
      if isundefined(page[p].data[o].frame) then return false; endif;
      if page[p].data[o].frame != d.frame then return false; endif;
      if page[p].data[o].unit != d.unit + u then return false; endif;
      o := o + 1;
    endif;
  endfor;
  return true;
end;

function frame_stored(f: frame_entry): boolean;
begin
  for i: part_index do
    if i < f.count then
      if !fragment_stored(f.part[i]) then return false; endif;
    endif;
  endfor;
  return true;
end;

-- every reserve page that a frame's bytes lie on is counted for its owner
function frame_reserve_owned(f: frame_entry): boolean;
var p: page_t;
var o: offset_t;
begin
  for i: part_index do
    if i < f.count then
      p := f.part[i].page;
      o := f.part[i].offset;
      for u: 0..SLOTS-1 do
        if u < f.part[i].length then
          if o = SLOTS then
            p := page[p].next;
            o := 0;
          endif;
          if page[p].reserve then
            if !owner_valid then return false; endif;
            if owner_group != f.group then return false; endif;
          endif;
          o := o + 1;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

function pass_before(older: frame_entry; younger: frame_entry): boolean;
begin
  if older.group != younger.group then return true; endif;
  return pn_of(scenario, older.part[0].frame) < pn_of(scenario, younger.part[0].frame);
end;

-- passed frames of a group, from the release back to the tag pass
function checker_in_order(): boolean;
begin
  for c: stage_index do
    if checked[c].valid & checked[c].pass then
      if release.busy then
        if !pass_before(release.frame, checked[c].frame) then return false; endif;
      endif;
      for d: stage_index do
        if c < d then
          if checked[d].valid & checked[d].pass then
            if !pass_before(checked[c].frame, checked[d].frame) then return false; endif;
          endif;
        endif;
      endfor;
      if tag.busy & tag_done & tag_pass then
        if !pass_before(checked[c].frame, tag.frame) then return false; endif;
      endif;
    endif;
  endfor;
  if release.busy & tag.busy & tag_done & tag_pass then
    if !pass_before(release.frame, tag.frame) then return false; endif;
  endif;
  return true;
end;

invariant "free count matches the page table"
  free_count = (PAGES - (page_used[0] ? 1 : 0) - (page_used[1] ? 1 : 0)
                - (page_used[2] ? 1 : 0) - (page_used[3] ? 1 : 0)
                - (page_used[4] ? 1 : 0));

invariant "page owned by its writer only"
  forall p: page_t do
    page_used[p] -> !isundefined(page[p].line)
  endforall;

invariant "one group on the reserve"
  RESERVE_OWNER_CHECKED
  -> forall p: page_t do
       (page_used[p] & page[p].reserve) -> owner_valid & group_of(page[p].line) = owner_group
     endforall;

invariant "frames in the checker keep their pages"
  forall c: stage_index do
    checked[c].valid -> frame_stored(checked[c].frame)
  endforall
  & (tag.busy -> frame_stored(tag.frame));

invariant "checked frames leave in tag-pass order"
  checker_in_order();

invariant "reserve pages of checked frames count for the owner"
  RESERVE_OWNER_CHECKED
  -> forall c: stage_index do
       checked[c].valid -> frame_reserve_owned(checked[c].frame)
     endforall;

liveness "every frame completes or is dropped"
  finished();
