-- every line falls in the one modelled set
const
  LINES: 2;
  WAYS: 2;
  ENTRIES: 1;
  SLOTS: 2;
  VALUES: 2;
  SWEEP_CYCLES: 2;

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  value_t: 0..VALUES-1;
  epoch_t: 0..1;
  count_t: 0..SLOTS;
  sweep_t: 0..SWEEP_CYCLES-1;

  codes_t: array [slot_t] of value_t;
  slots_t: array [slot_t] of boolean;
  kind_t: enum { SOURCE, DESTINATION, NOFILL, PREFETCH };
  stage_t: enum { IDLE, SWEEP, FLUSH, UPDATE_READ, UPDATE_WAIT, LOOKUP_READ, LOOKUP_WAIT, LOOKUP_CHECK,
                  INSTALL_READ, INSTALL_WAIT, INSTALL_CHECK, RELEASE_READ, RELEASE_CAPTURE, RELEASE_DONE };
  walk_t: enum { BETWEEN, WALKING, FLUSHED };
  held_t: enum { UNUSED, ASKED, HELD, LEFT };

  tag_t: record
    valid: boolean;
    line: line_t;
    epoch: epoch_t;
    pinned: boolean;
  end;

  entry_rec: record
    valid: boolean;
    line: line_t;
    count: count_t;
    left: boolean;
    way: way_t;
    nofill: boolean;
    written: boolean;
    set: slots_t;
  end;

  -- results of the compare stage, registered for the check stage
  compare_t: record
    hit: boolean;
    hit_way: way_t;
    hit_codes: codes_t;
    free: array [way_t] of boolean;
    pinned: array [way_t] of boolean;
    entry_found: boolean;
    entry: entry_t;
    spare_found: boolean;
    spare: entry_t;
    complete: boolean;
    line_codes: codes_t;
    partial: boolean;
  end;

var
  memory: array [line_t] of codes_t;

  -- tables of the modelled set
  tags: array [way_t] of tag_t;
  data: array [way_t] of codes_t;
  sectors: array [entry_t] of entry_rec;

  -- macro outputs, valid in the cycle after a read
  read_tags: array [way_t] of tag_t;
  read_data: array [way_t] of codes_t;

  -- pipeline
  stage: stage_t;
  after_flush: stage_t;
  epoch: epoch_t;
  sweep_active: boolean;
  sweep_count: sweep_t;
  compare: compare_t;

  lookup: record
    pending: boolean;
    waiting: boolean;
    kind: kind_t;
    line: line_t;
  end;

  -- line register that collects code updates before they reach the data table
  update: record
    valid: boolean;
    line: line_t;
    way: way_t;
    codes: codes_t;
  end;
  update_way: way_t;

  code: record
    held: boolean;
    line: line_t;
    slot: slot_t;
    value: value_t;
    write: boolean;
  end;

  fill: record
    busy: boolean;
    requested: boolean;
    returned: boolean;
    line: line_t;
    codes: codes_t;
  end;

  writeback: record
    busy: boolean;
    line: line_t;
    codes: codes_t;
  end;

  release: record
    entry: entry_t;
    line: line_t;
    way: way_t;
    drop: boolean;
    write: boolean;
    codes: codes_t;
  end;

  -- walker and write controller
  walk: walk_t;
  reverse: boolean;
  held: array [line_t] of held_t;
  nofill: array [line_t] of boolean;
  issued: array [line_t] of slots_t;
  in_flight: array [line_t] of slots_t;
  source_done: boolean;
  prefetch_done: boolean;
  stopped: boolean;

  -- codes that a lookup must return in this descriptor
  expected: array [line_t] of codes_t;

  -- set when the last step answered a lookup, to see lookups back to back
  answered: boolean;

-- line k comes after line l in walk order
function later(k: line_t; l: line_t): boolean;
begin
  if reverse then
    return k < l;
  end;
  return k > l;
end;

function tag_hit(t: tag_t; l: line_t): boolean;
begin
  return t.valid & t.line = l & t.epoch = epoch;
end;

function tag_free(t: tag_t): boolean;
begin
  return !t.valid | t.epoch != epoch;
end;

function present(l: line_t): boolean;
begin
  return exists w: way_t do tag_hit(tags[w], l) endexists;
end;

function all_set(s: slots_t): boolean;
begin
  return forall i: slot_t do s[i] endforall;
end;

function entry_of(l: line_t): entry_t;
begin
  for e: entry_t do
    if sectors[e].valid & sectors[e].line = l then
      return e;
    end;
  end;
  error "no table entry for the line";
end;

function has_entry(l: line_t): boolean;
begin
  return exists e: entry_t do sectors[e].valid & sectors[e].line = l endexists;
end;

function entry_complete(e: entry_t): boolean;
begin
  return !sectors[e].nofill | all_set(sectors[e].set);
end;

-- a sector with written codes that are not all set is completed by a fill before its release
function needs_completion(e: entry_t): boolean;
begin
  return sectors[e].written & !entry_complete(e);
end;

function release_ready(e: entry_t): boolean;
begin
  if !sectors[e].valid | !sectors[e].left | sectors[e].count != 0 then
    return false;
  end;
  if fill.busy & fill.line = sectors[e].line then
    return false;
  end;
  if needs_completion(e) then
    return !fill.busy;
  end;
  return !writeback.busy;
end;

function any_release(): boolean;
begin
  return exists e: entry_t do release_ready(e) endexists;
end;

function first_release(): entry_t;
begin
  for e: entry_t do
    if release_ready(e) then
      return e;
    end;
  end;
  error "no entry to release";
end;

function update_hit(l: line_t): boolean;
begin
  return update.valid & update.line = l;
end;

function code_apply(): boolean;
begin
  return code.held & !sweep_active & !fill.returned & !any_release()
         & (!code.write | update_hit(code.line));
end;

function idle_has_work(): boolean;
begin
  return sweep_active | fill.returned | any_release() | code.held
         | (lookup.pending & !lookup.waiting);
end;

function cache_idle(): boolean;
begin
  return !lookup.pending & !fill.busy & !writeback.busy & !update.valid & !code.held
         & forall e: entry_t do !sectors[e].valid endforall;
end;

-- the other units act only in cycles whose step reads what they write, since any other step commutes with them
function sampled(): boolean;
begin
  return stage = IDLE | stage = LOOKUP_CHECK;
end;

function victim_needed(): boolean;
begin
  if stage = LOOKUP_CHECK then
    return lookup.kind = NOFILL & !compare.hit;
  elsif stage = INSTALL_CHECK then
    return !compare.hit;
  else
    return false;
  end;
end;

-- an invalid or stale way is taken first, then any way that is not pinned
function victim_allowed(w: way_t): boolean;
begin
  if compare.pinned[w] then
    return false;
  end;
  if exists v: way_t do compare.free[v] endexists then
    return compare.free[w];
  end;
  return true;
end;

function victim_found(): boolean;
begin
  return exists w: way_t do !compare.pinned[w] endexists;
end;

procedure clear_compare();
begin
  undefine compare;
end;

procedure clear_lookup();
begin
  lookup.pending := false;
  lookup.waiting := false;
  undefine lookup.kind;
  undefine lookup.line;
end;

procedure clear_code();
begin
  code.held := false;
  undefine code.line;
  undefine code.slot;
  undefine code.value;
  undefine code.write;
end;

procedure clear_fill();
begin
  fill.busy := false;
  fill.requested := false;
  fill.returned := false;
  undefine fill.line;
  undefine fill.codes;
end;

procedure clear_writeback();
begin
  writeback.busy := false;
  undefine writeback.line;
  undefine writeback.codes;
end;

procedure clear_update();
begin
  update.valid := false;
  undefine update.line;
  undefine update.way;
  undefine update.codes;
end;

procedure clear_entry(e: entry_t);
begin
  undefine sectors[e];
  sectors[e].valid := false;
end;

procedure clear_tag(w: way_t);
begin
  undefine tags[w];
  tags[w].valid := false;
  undefine data[w];
end;

procedure wake();
begin
  lookup.waiting := false;
end;

procedure start_fill(l: line_t);
begin
  assert !(writeback.busy & writeback.line = l) "fill issued while a write-back of its sector is in flight";
  fill.busy := true;
  fill.requested := true;
  fill.line := l;
end;

procedure respond(codes: codes_t);
begin
  if lookup.kind = SOURCE | lookup.kind = DESTINATION then
    for s: slot_t do
      assert codes[s] = expected[lookup.line][s] "lookup returns a code that was not the last installed or written";
    end;
  end;
  if lookup.kind = DESTINATION | lookup.kind = NOFILL then
    assert held[lookup.line] = ASKED "destination response for a line that was not asked for";
    held[lookup.line] := HELD;
  end;
  clear_lookup();
end;

procedure new_entry(l: line_t; w: way_t; without_fill: boolean);
var e: entry_t;
begin
  if has_entry(l) then
    return;
  end;
  e := compare.spare;
  assert !sectors[e].valid "table entry taken twice";
  sectors[e].valid := true;
  sectors[e].line := l;
  sectors[e].count := 0;
  sectors[e].left := false;
  sectors[e].way := w;
  sectors[e].nofill := without_fill;
  sectors[e].written := false;
  for s: slot_t do
    sectors[e].set[s] := false;
  end;
end;

-- one cycle of the tag pipeline

procedure idle_cycle();
var e: entry_t;
var apply: boolean;
begin
  apply := code_apply();

  if sweep_active then
    stage := SWEEP;
  elsif fill.returned then
    if update.valid then
      stage := FLUSH;
      after_flush := INSTALL_READ;
    else
      stage := INSTALL_READ;
    end;
  elsif any_release() then
    e := first_release();
    if needs_completion(e) then
      start_fill(sectors[e].line);
    else
      release.entry := e;
      release.line := sectors[e].line;
      release.way := sectors[e].way;
      release.drop := !entry_complete(e);
      release.write := sectors[e].written & entry_complete(e);
      if update.valid then
        stage := FLUSH;
        after_flush := RELEASE_READ;
      else
        stage := RELEASE_READ;
      end;
    end;
  elsif code.held & code.write & !update_hit(code.line) then
    update_way := sectors[entry_of(code.line)].way;
    if update.valid then
      stage := FLUSH;
      after_flush := UPDATE_READ;
    else
      stage := UPDATE_READ;
    end;
  elsif lookup.pending & !lookup.waiting then
    if update_hit(lookup.line) then
      stage := FLUSH;
      after_flush := LOOKUP_READ;
    else
      stage := LOOKUP_READ;
    end;
  end;

  -- a code update that finds its line in the register is applied in any idle cycle
  if apply then
    assert has_entry(code.line) "code update without a table entry";
    e := entry_of(code.line);
    assert sectors[e].count > 0 "code update without an outstanding count";
    sectors[e].count := sectors[e].count - 1;
    if code.write then
      update.codes[code.slot] := code.value;
      sectors[e].set[code.slot] := true;
      sectors[e].written := true;
      expected[code.line][code.slot] := code.value;
    end;
    clear_code();
  end;
end;

procedure lookup_check(pick: way_t);
var w: way_t;
begin
  if compare.hit & (compare.complete | lookup.kind = NOFILL) then
    if lookup.kind = PREFETCH then
      clear_lookup();
    elsif lookup.kind = SOURCE then
      respond(compare.hit_codes);
    elsif compare.entry_found | compare.spare_found then
      w := compare.hit_way;
      tags[w].pinned := true;
      new_entry(lookup.line, w, false);
      respond(compare.hit_codes);
    else
      lookup.waiting := true;
    end;
  elsif lookup.kind = NOFILL & !compare.hit then
    if victim_found() & (compare.entry_found | compare.spare_found) then
      assert victim_allowed(pick) "victim not allowed";
      tags[pick].valid := true;
      tags[pick].line := lookup.line;
      tags[pick].epoch := epoch;
      tags[pick].pinned := true;
      -- unset codes are held as the wrong ones, so that any that leak out fail the data checks
      for s: slot_t do
        data[pick][s] := VALUES - 1 - expected[lookup.line][s];
      end;
      new_entry(lookup.line, pick, true);
      respond(data[pick]);
    else
      lookup.waiting := true;
    end;
  elsif fill.busy | (writeback.busy & writeback.line = lookup.line) | (!compare.hit & !victim_found()) then
    if lookup.kind = PREFETCH then
      clear_lookup();
    else
      lookup.waiting := true;
    end;
  else
    start_fill(lookup.line);
    if lookup.kind = PREFETCH then
      clear_lookup();
    else
      lookup.waiting := true;
    end;
  end;
end;

procedure install_check(pick: way_t);
var e: entry_t;
begin
  if compare.hit then
    if compare.partial then
      data[compare.hit_way] := compare.line_codes;
    end;
    if compare.entry_found then
      e := compare.entry;
      for s: slot_t do
        sectors[e].set[s] := true;
      end;
    end;
  else
    assert !compare.entry_found "line of a table entry missing at install";
    if victim_found() then
      assert victim_allowed(pick) "victim not allowed";
      tags[pick].valid := true;
      tags[pick].line := fill.line;
      tags[pick].epoch := epoch;
      tags[pick].pinned := false;
      data[pick] := compare.line_codes;
    end;
  end;
  clear_fill();
  wake();
end;

procedure compare_stage(l: line_t; install: boolean);
begin
  compare.hit := false;
  for w: way_t do
    compare.free[w] := tag_free(read_tags[w]);
    compare.pinned[w] := !tag_free(read_tags[w]) & read_tags[w].pinned;
    if tag_hit(read_tags[w], l) then
      assert !compare.hit "two ways hit";
      compare.hit := true;
      compare.hit_way := w;
      compare.hit_codes := read_data[w];
    end;
  end;
  compare.entry_found := has_entry(l);
  if compare.entry_found then
    compare.entry := entry_of(l);
  end;
  compare.spare_found := false;
  for e: entry_t do
    if !compare.spare_found & !sectors[e].valid then
      compare.spare_found := true;
      compare.spare := e;
    end;
  end;
  compare.complete := !compare.entry_found | entry_complete(compare.entry);
  if install then
    compare.partial := compare.entry_found & !entry_complete(compare.entry);
    for s: slot_t do
      if compare.partial & sectors[compare.entry].set[s] then
        assert compare.hit "partial install without a hit";
        compare.line_codes[s] := compare.hit_codes[s];
      else
        compare.line_codes[s] := fill.codes[s];
      end;
    end;
  end;
  undefine read_tags;
  undefine read_data;
end;

procedure clock(pick: way_t);
var from: stage_t;
begin
  from := stage;
  if stage = IDLE then
    idle_cycle();
  elsif stage = SWEEP then
    if sweep_count = 0 then
      for w: way_t do
        clear_tag(w);
      end;
    end;
    if sweep_count = SWEEP_CYCLES - 1 then
      sweep_active := false;
      sweep_count := 0;
      stage := IDLE;
    else
      sweep_count := sweep_count + 1;
    end;
  elsif stage = FLUSH then
    data[update.way] := update.codes;
    clear_update();
    stage := after_flush;
    undefine after_flush;
  elsif stage = UPDATE_READ then
    read_data := data;
    stage := UPDATE_WAIT;
  elsif stage = UPDATE_WAIT then
    update.valid := true;
    update.line := code.line;
    update.way := update_way;
    update.codes := read_data[update_way];
    undefine read_data;
    undefine update_way;
    stage := IDLE;
  elsif stage = LOOKUP_READ then
    assert !sweep_active "tag read during the sweep";
    read_tags := tags;
    read_data := data;
    stage := LOOKUP_WAIT;
  elsif stage = LOOKUP_WAIT then
    compare_stage(lookup.line, false);
    stage := LOOKUP_CHECK;
  elsif stage = LOOKUP_CHECK then
    lookup_check(pick);
    clear_compare();
    stage := IDLE;
  elsif stage = INSTALL_READ then
    read_tags := tags;
    read_data := data;
    stage := INSTALL_WAIT;
  elsif stage = INSTALL_WAIT then
    compare_stage(fill.line, true);
    stage := INSTALL_CHECK;
  elsif stage = INSTALL_CHECK then
    install_check(pick);
    clear_compare();
    stage := IDLE;
  elsif stage = RELEASE_READ then
    assert tag_hit(tags[release.way], release.line) & tags[release.way].pinned "released line not pinned in its way";
    read_data := data;
    if release.drop then
      clear_tag(release.way);
    else
      tags[release.way].pinned := false;
    end;
    stage := RELEASE_CAPTURE;
  elsif stage = RELEASE_CAPTURE then
    if release.write then
      release.codes := read_data[release.way];
    end;
    undefine read_data;
    stage := RELEASE_DONE;
  elsif stage = RELEASE_DONE then
    clear_entry(release.entry);
    if release.write then
      assert !(fill.busy & fill.line = release.line) "write-back issued while a fill of its sector is in flight";
      for s: slot_t do
        assert release.codes[s] = expected[release.line][s] "write-back does not carry the last written codes";
      end;
      writeback.busy := true;
      writeback.line := release.line;
      writeback.codes := release.codes;
    end;
    undefine release;
    wake();
    stage := IDLE;
  end;

  answered := (from = LOOKUP_CHECK & !lookup.pending) | (from = IDLE & answered & stage = LOOKUP_READ);
end;

startstate "reset"
begin
  for l: line_t do
    for s: slot_t do
      memory[l][s] := 0;
    end;
  end;
  for w: way_t do
    clear_tag(w);
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine read_tags;
  undefine read_data;
  stage := IDLE;
  undefine after_flush;
  epoch := 0;
  sweep_active := true;
  sweep_count := 0;
  undefine compare;
  clear_lookup();
  clear_update();
  undefine update_way;
  clear_code();
  clear_fill();
  clear_writeback();
  undefine release;
  walk := BETWEEN;
  undefine reverse;
  for l: line_t do
    held[l] := UNUSED;
    nofill[l] := false;
    for s: slot_t do
      issued[l][s] := false;
      in_flight[l][s] := false;
    end;
  end;
  stopped := false;
  source_done := false;
  prefetch_done := false;
  undefine expected;
  answered := false;
end;

-- clock edge

ruleset pick: way_t do
  rule "clock"
    (stage != IDLE | idle_has_work())
    & (victim_needed() & victim_found() -> victim_allowed(pick))
    & (!(victim_needed() & victim_found()) -> pick = 0)
  ==>
  begin
    clock(pick);
  end;
endruleset;

-- other engines and software between descriptors

ruleset l: line_t do
  rule "other engine writes a code"
    walk = BETWEEN
  ==>
  begin
    memory[l][0] := VALUES - 1 - memory[l][0];
  end;
endruleset;

-- a copy that moves tiles up in memory over its own source walks its lines in descending order
ruleset back: boolean do
  rule "descriptor starts"
    walk = BETWEEN & cache_idle() & stage = IDLE
  ==>
  begin
    walk := WALKING;
    reverse := back;

    -- codes are only compared for equality, so each one is renamed to make memory zero
    for w: way_t do
      if tags[w].valid then
        for s: slot_t do
          if memory[tags[w].line][s] != 0 then
            data[w][s] := VALUES - 1 - data[w][s];
          end;
        end;
      end;
    end;
    for l: line_t do
      for s: slot_t do
        memory[l][s] := 0;
        expected[l][s] := 0;
      end;
    end;
    epoch := 1 - epoch;

    -- the one-bit epoch wraps every second descriptor and starts the sweep
    if epoch = 0 then
      sweep_active := true;
      sweep_count := 0;
    end;
  end;
endruleset;

-- walker, which may look up before the sweep has ended

ruleset l: line_t do
  rule "walker looks up a source line"
    walk = WALKING & sampled() & !stopped & !lookup.pending & !source_done
  ==>
  begin
    lookup.pending := true;
    lookup.kind := SOURCE;
    lookup.line := l;
    source_done := true;
  end;
endruleset;

ruleset l: line_t do
  rule "walker prefetches"
    walk = WALKING & sampled() & !stopped & !lookup.pending & !prefetch_done
  ==>
  begin
    lookup.pending := true;
    lookup.kind := PREFETCH;
    lookup.line := l;
    prefetch_done := true;
  end;
endruleset;

-- destination lines are taken in walk order
ruleset l: line_t; whole: boolean do
  rule "walker looks up a destination line"
    walk = WALKING & sampled() & !stopped & !lookup.pending & held[l] = UNUSED
    & forall k: line_t do later(k, l) -> held[k] = UNUSED endforall
  ==>
  begin
    lookup.pending := true;
    if whole then
      lookup.kind := NOFILL;
    else
      lookup.kind := DESTINATION;
    end;
    lookup.line := l;
    nofill[l] := whole;
    held[l] := ASKED;
  end;
endruleset;

ruleset l: line_t; s: slot_t do
  rule "walker issues a tile"
    walk = WALKING & sampled() & !stopped & held[l] = HELD & !issued[l][s]
    & forall k: line_t do later(l, k) -> held[k] != HELD endforall
  ==>
  var e: entry_t;
  begin
    assert has_entry(l) "tile issued for a line without a table entry";
    e := entry_of(l);
    assert sectors[e].count < SLOTS "count overflow";
    sectors[e].count := sectors[e].count + 1;
    issued[l][s] := true;
    in_flight[l][s] := true;
  end;
endruleset;

ruleset l: line_t do
  rule "walker leaves a line"
    walk = WALKING & held[l] = HELD & sampled()
    & (stopped | !nofill[l] | all_set(issued[l]))
    & exists k: line_t do later(k, l) & held[k] != UNUSED endexists
  ==>
  begin
    sectors[entry_of(l)].left := true;
    held[l] := LEFT;
  end;
endruleset;

rule "walker flushes"
  walk = WALKING & sampled() & !(lookup.pending & lookup.kind != PREFETCH)
  & forall l: line_t do held[l] != ASKED & (held[l] = HELD & nofill[l] & !stopped -> all_set(issued[l])) endforall
==>
begin
  for e: entry_t do
    if sectors[e].valid then
      sectors[e].left := true;
    end;
  end;
  for l: line_t do
    if held[l] = HELD then
      held[l] := LEFT;
    end;
  end;
  walk := FLUSHED;
end;

-- write controller

-- a written code always differs from the last one, so a lost or stale update shows in the data checks
ruleset l: line_t; s: slot_t do
  rule "tile result with its code"
    in_flight[l][s] & !code.held & sampled()
  ==>
  begin
    code.held := true;
    code.line := l;
    code.slot := s;
    code.value := VALUES - 1 - expected[l][s];
    code.write := true;
    in_flight[l][s] := false;
  end;
endruleset;

ruleset l: line_t; s: slot_t do
  rule "tile dropped"
    in_flight[l][s] & !code.held & sampled()
  ==>
  begin
    code.held := true;
    code.line := l;
    code.slot := s;
    code.write := false;
    in_flight[l][s] := false;
    stopped := true;
  end;
endruleset;

-- memory

rule "memory returns the fill"
  fill.requested & sampled()
==>
begin
  assert !(writeback.busy & writeback.line = fill.line) "fill served while a write-back of its sector is in flight";
  fill.requested := false;
  fill.returned := true;
  fill.codes := memory[fill.line];
end;

rule "memory completes the write-back"
  writeback.busy & sampled()
==>
begin
  memory[writeback.line] := writeback.codes;
  clear_writeback();
  wake();
end;

-- descriptor end

rule "descriptor completes"
  walk = FLUSHED & cache_idle() & stage = IDLE
  & forall l: line_t do forall s: slot_t do !in_flight[l][s] endforall endforall
==>
begin
  for l: line_t do
    for s: slot_t do
      assert memory[l][s] = expected[l][s] "written code missing from memory";
    end;
  end;
  for w: way_t do
    assert !(tags[w].valid & tags[w].pinned) "line still pinned after the descriptor";
  end;
  walk := BETWEEN;
  undefine reverse;
  undefine expected;
  for l: line_t do
    held[l] := UNUSED;
    nofill[l] := false;
    for s: slot_t do
      issued[l][s] := false;
    end;
  end;
  stopped := false;
  source_done := false;
  prefetch_done := false;
end;

-- properties

invariant "one copy of a line"
  forall v: way_t do forall w: way_t do
    v != w & tags[v].valid & tags[w].valid & tags[v].epoch = epoch & tags[w].epoch = epoch
    -> tags[v].line != tags[w].line
  endforall endforall;

invariant "every table entry holds its line pinned"
  forall e: entry_t do
    sectors[e].valid -> tag_hit(tags[sectors[e].way], sectors[e].line) & tags[sectors[e].way].pinned
  endforall
  | stage = RELEASE_CAPTURE | stage = RELEASE_DONE;

invariant "every pinned line has a table entry"
  forall w: way_t do
    tags[w].valid & tags[w].pinned -> tags[w].epoch = epoch & has_entry(tags[w].line)
  endforall;

invariant "one table entry for a line"
  forall d: entry_t do forall e: entry_t do
    d != e & sectors[d].valid & sectors[e].valid -> sectors[d].line != sectors[e].line
  endforall endforall;

invariant "clean lines hold the expected codes"
  walk != BETWEEN ->
  forall w: way_t do
    tags[w].valid & tags[w].epoch = epoch & !tags[w].pinned & !sweep_active
    -> forall s: slot_t do data[w][s] = expected[tags[w].line][s] endforall
  endforall;

invariant "the line register belongs to a pinned line"
  update.valid -> has_entry(update.line) & sectors[entry_of(update.line)].way = update.way;

invariant "an idle cache has nothing in its pipeline"
  cache_idle() -> stage = IDLE | stage = SWEEP;

liveness "descriptor completes"
  walk = BETWEEN;

-- scenarios that the search must reach

cover "lookup held by the sweep"
  stage = SWEEP & lookup.pending;

cover "lookups back to back"
  stage = LOOKUP_READ & answered;

cover "fill installs while a lookup of the set waits"
  stage = INSTALL_CHECK & lookup.pending & lookup.line != fill.line;

cover "fill completes a pinned line"
  stage = INSTALL_CHECK & compare.partial;

cover "line register written back before a lookup of its line"
  stage = FLUSH & after_flush = LOOKUP_READ;

cover "line register written back before a partial install"
  stage = FLUSH & after_flush = INSTALL_READ & update.line = fill.line;

cover "destination lookup waits for the table"
  stage = LOOKUP_CHECK & (lookup.kind = DESTINATION | lookup.kind = NOFILL)
  & !compare.entry_found & !compare.spare_found;

-- a set full of pinned lines needs as many table entries as ways, and replacing a clean line of
-- this descriptor needs more lines than ways
cover "every way of the set pinned at a lookup"
  ENTRIES < WAYS | stage = LOOKUP_CHECK & forall w: way_t do compare.pinned[w] endforall;

cover "clean line replaced"
  LINES <= WAYS | stage = INSTALL_CHECK & !compare.hit & !exists w: way_t do compare.free[w] endexists;

