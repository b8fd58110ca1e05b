const
  LINES: 2;
  SLOTS: 2;
  VALUES: 2;
  WAYS: 2;
  TILES: LINES*SLOTS;

type
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  value_t: 0..VALUES-1;
  way_t: 0..WAYS-1;
  epoch_t: 0..1;
  count_t: 0..TILES;
  tile_t: 0..TILES-1;
  offset_t: -2..2;
  position_t: -2..TILES+1;
  cursor_t: -3..TILES+2;
  index_t: -4..TILES+3;

  codes_t: array [slot_t] of value_t;
  mask_t: array [slot_t] of boolean;
  phase_t: enum { IDLE, SWEEP, RUN };
  kind_t: enum { LOOKUP_SRC, LOOKUP_DST, LOOKUP_NOFILL };

  frame_t: record
    valid: boolean;
    line: line_t;
    epoch: epoch_t;
    dirty: boolean;
    dst: boolean;
    codes: codes_t;
    set: mask_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
  end;

  response_t: record
    valid: boolean;
    failed: boolean;
    line: line_t;
    kind: kind_t;
    codes: codes_t;
  end;

  fill_t: record
    ar: boolean;
    r: boolean;
    failed: boolean;
    data: array [line_t] of codes_t;
    after_write: boolean;
  end;

  writeback_t: record
    aw: boolean;
    b: boolean;
    failed: boolean;
    strobe: array [line_t] of boolean;
    data: array [line_t] of codes_t;
  end;

  result_t: record
    valid: boolean;
    write: boolean;
    code: value_t;
  end;

var
  memory: array [line_t] of codes_t;

  -- engine state
  phase: phase_t;
  epoch: epoch_t;
  frames: array [way_t] of frame_t;
  request: request_t;
  response: response_t;
  fill: fill_t;
  writeback: writeback_t;
  outstanding: count_t;
  fill_failed: boolean;

  -- walker state
  box: array [position_t] of boolean;
  source_line: array [line_t] of boolean;
  overlap: boolean;
  offset: offset_t;
  reverse: boolean;
  cursor: cursor_t;
  current_line: line_t;
  source_held: line_t;
  left: boolean;
  walk_done: boolean;
  stopped: boolean;
  meta_error: boolean;
  results: array [line_t] of array [slot_t] of result_t;

  -- ghost record of the descriptor
  start: array [line_t] of codes_t;
  written: array [line_t] of array [slot_t] of boolean;
  expected: array [line_t] of codes_t;
  lost: array [line_t] of boolean;

function tile_line(t: tile_t): line_t;
begin
  return t / SLOTS;
end;

function tile_slot(t: tile_t): slot_t;
begin
  return t % SLOTS;
end;

function in_sector(p: index_t): boolean;
begin
  return p >= 0 & p < TILES;
end;

function in_walk(p: index_t): boolean;
begin
  return p >= -2 & p <= TILES+1;
end;

function fully_covered(l: line_t): boolean;
begin
  return forall s: slot_t do box[l*SLOTS + s] endforall;
end;

-- a walk position is named by its destination tile, and its source tile lies offset tiles below it
function dest_at(p: position_t): boolean;
begin
  return in_sector(p) & box[p];
end;

function source_at(p: position_t): boolean;
begin
  return overlap & box[p] & in_sector(p - offset);
end;

function step(): offset_t;
begin
  if reverse then
    return -1;
  end;
  return 1;
end;

function ahead(p: index_t): boolean;
begin
  if reverse then
    return p <= cursor;
  end;
  return p >= cursor;
end;

-- next position in walk order at or after the cursor that touches the sector, or one outside the walk
function next_position(): cursor_t;
var p: index_t;
begin
  p := cursor;
  while in_walk(p) & !dest_at(p) & !source_at(p) do
    p := p + step();
  end;
  return p;
end;

function dest_left(): boolean;
begin
  return !exists p: position_t do ahead(p) & dest_at(p) endexists;
end;

function source_ready(p: position_t): boolean;
begin
  return !source_at(p) | (!isundefined(source_held) & source_held = tile_line(p - offset));
end;

function dest_ready(p: position_t): boolean;
begin
  return !dest_at(p) | (!isundefined(current_line) & current_line = tile_line(p));
end;

function hit(l: line_t; w: way_t): boolean;
begin
  return frames[w].valid & frames[w].line = l & frames[w].epoch = epoch;
end;

function present(l: line_t): boolean;
begin
  return exists w: way_t do hit(l, w) endexists;
end;

function way_of(l: line_t): way_t;
begin
  for w: way_t do
    if hit(l, w) then
      return w;
    end;
  end;
  error "line not present";
end;

-- a way is free when it is invalid or holds a line of an earlier epoch
function free_way(w: way_t): boolean;
begin
  return !frames[w].valid | frames[w].epoch != epoch;
end;

function complete(w: way_t): boolean;
begin
  return forall s: slot_t do frames[w].set[s] endforall;
end;

function pinned(w: way_t): boolean;
begin
  return frames[w].valid & frames[w].epoch = epoch & frames[w].dst;
end;

function renamed(v: value_t; memory_code: value_t): value_t;
begin
  if v = memory_code then
    return 0;
  elsif v = 0 then
    return memory_code;
  end;
  return v;
end;

procedure clear_frame(w: way_t);
begin
  frames[w].valid := false;
  undefine frames[w].line;
  undefine frames[w].epoch;
  frames[w].dirty := false;
  frames[w].dst := false;
  undefine frames[w].codes;
  undefine frames[w].set;
end;

procedure allocate(l: line_t; kind: kind_t);
var w: way_t;
var found: boolean;
begin
  found := false;
  for v: way_t do
    if !found & free_way(v) then
      w := v;
      found := true;
    end;
  end;
  assert found "no free way";
  clear_frame(w);
  frames[w].valid := true;
  frames[w].line := l;
  frames[w].epoch := epoch;
  frames[w].dst := kind != LOOKUP_SRC;
  for s: slot_t do
    frames[w].set[s] := false;
  end;
end;

procedure send_response(l: line_t; kind: kind_t; failed: boolean);
begin
  assert !response.valid "response slot busy";
  response.valid := true;
  response.failed := failed;
  response.line := l;
  response.kind := kind;
  if !failed & kind != LOOKUP_NOFILL then
    response.codes := frames[way_of(l)].codes;
    for s: slot_t do
      assert response.codes[s] = expected[l][s] | lost[l] & response.codes[s] = memory[l][s] "lookup returns a code that is neither in memory nor written by this descriptor";
    end;
  end;
  request.valid := false;
  undefine request.kind;
  undefine request.line;
end;

procedure issue_fill();
begin
  fill.ar := true;
  fill.after_write := writeback.aw & !writeback.b;
end;

procedure clear_response();
begin
  response.valid := false;
  undefine response.failed;
  undefine response.line;
  undefine response.kind;
  undefine response.codes;
end;

procedure clear_descriptor();
begin
  for l: line_t do
    lost[l] := false;
  end;
  undefine current_line;
  undefine source_held;
  left := false;
  walk_done := false;
  stopped := false;
  meta_error := false;
  fill_failed := false;
end;

startstate "reset"
begin
  for p: position_t do
    box[p] := false;
  end;
  overlap := false;
  undefine offset;
  reverse := false;
  cursor := 0;
  for l: line_t do
    for s: slot_t do
      memory[l][s] := 0;
      written[l][s] := false;
      results[l][s].valid := false;
      undefine results[l][s].write;
      undefine results[l][s].code;
    end;
  end;
  for l: line_t do
    source_line[l] := false;
  end;
  undefine start;
  undefine expected;
  phase := IDLE;
  epoch := 0;
  for w: way_t do
    clear_frame(w);
  end;
  request.valid := false;
  undefine request.kind;
  undefine request.line;
  clear_response();
  fill.ar := false;
  fill.r := false;
  undefine fill.failed;
  undefine fill.data;
  undefine fill.after_write;
  writeback.aw := false;
  writeback.b := false;
  undefine writeback.failed;
  undefine writeback.strobe;
  undefine writeback.data;
  outstanding := 0;
  clear_descriptor();
end;

-- other engines and software between descriptors

ruleset l: line_t; s: slot_t; v: value_t do
  rule "other engine writes a code"
    phase = IDLE & memory[l][s] != v
  ==>
  begin
    memory[l][s] := v;
  end;
endruleset;

-- descriptor start

procedure begin_descriptor();
begin
  -- codes are only compared for equality within a tile, so each tile's values are swapped to make memory zero
  for w: way_t do
    if frames[w].valid then
      for s: slot_t do
        if !isundefined(frames[w].codes[s]) then
          frames[w].codes[s] := renamed(frames[w].codes[s], memory[frames[w].line][s]);
        end;
      end;
    end;
  end;
  for l: line_t do
    for s: slot_t do
      memory[l][s] := 0;
    end;
  end;
  start := memory;
  expected := memory;
  for l: line_t do
    for s: slot_t do
      written[l][s] := false;
    end;
  end;
  clear_descriptor();

  -- the epoch bit stands in for the 3-bit epoch, so every second start wraps
  epoch := 1 - epoch;
  if epoch = 0 then
    phase := SWEEP;
  else
    phase := RUN;
  end;
end;

-- a source line is one that holds a source tile, so it cannot be covered by the destination box
ruleset d00: boolean; d01: boolean; d10: boolean; d11: boolean; s0: boolean; s1: boolean do
  rule "descriptor starts with its source elsewhere"
    phase = IDLE & (d00 | d01 | d10 | d11) & !(s0 & d00 & d01) & !(s1 & d10 & d11)
  ==>
  begin
    box[0] := d00;
    box[1] := d01;
    box[2] := d10;
    box[3] := d11;
    source_line[0] := s0;
    source_line[1] := s1;
    cursor := 0;
    begin_descriptor();
  end;
endruleset;

-- an overlapping source lies k tiles below the destination on the same surface, and the positions outside
-- the sector whose source tiles lie inside it are either all in the box or all out
ruleset d00: boolean; d01: boolean; d10: boolean; d11: boolean; k: offset_t; beyond: boolean do
  rule "descriptor starts with its source overlapping"
    phase = IDLE & (d00 | d01 | d10 | d11) & (beyond -> k != 0)
  ==>
  begin
    box[0] := d00;
    box[1] := d01;
    box[2] := d10;
    box[3] := d11;
    for p: position_t do
      if (p >= TILES & p < TILES + k) | (p < 0 & p >= k) then
        box[p] := beyond;
      end;
    end;
    overlap := true;
    offset := k;
    reverse := k > 0;
    if reverse then
      cursor := TILES+1;
    else
      cursor := -2;
    end;
    begin_descriptor();
  end;
endruleset;

rule "tag sweep"
  phase = SWEEP
==>
begin
  for w: way_t do
    assert !frames[w].dirty "dirty line at sweep";
    clear_frame(w);
  end;
  phase := RUN;
end;

-- walker, one position at a time, source line first

rule "walker looks up source line of the position"
  phase = RUN & !stopped & !walk_done & !request.valid & !response.valid
  & in_walk(next_position()) & !source_ready(next_position())
==>
begin
  request.valid := true;
  request.kind := LOOKUP_SRC;
  request.line := tile_line(next_position() - offset);
end;

rule "walker looks up destination line"
  phase = RUN & !stopped & !walk_done & !request.valid & !response.valid
  & in_walk(next_position()) & source_ready(next_position()) & !dest_ready(next_position())
==>
var l: line_t;
begin
  l := tile_line(next_position());
  request.valid := true;
  request.line := l;
  if fully_covered(l) then
    request.kind := LOOKUP_NOFILL;
  else
    request.kind := LOOKUP_DST;
  end;
end;

-- a position whose destination lies in another sector only moves the walk on
rule "walker issues tile"
  phase = RUN & !stopped & !walk_done & !request.valid & !response.valid
  & in_walk(next_position()) & source_ready(next_position()) & dest_ready(next_position())
==>
var p: position_t;
begin
  p := next_position();
  if dest_at(p) then
    assert outstanding < TILES "count overflow";
    outstanding := outstanding + 1;
    results[tile_line(p)][tile_slot(p)].valid := true;
  end;
  cursor := p + step();
end;

ruleset l: line_t do
  rule "walker looks up source line"
    phase = RUN & !stopped & !walk_done & !request.valid & !response.valid
    & source_line[l]
  ==>
  begin
    request.valid := true;
    request.kind := LOOKUP_SRC;
    request.line := l;
  end;
endruleset;

-- a prefetch is a hint, so it is dropped when the sector is busy
ruleset l: line_t do
  rule "walker prefetches"
    phase = RUN & !stopped & !walk_done & !present(l)
    & !fill.ar & !fill.r & !writeback.aw & !writeback.b & !fill_failed
  ==>
  begin
    issue_fill();
  end;
endruleset;

rule "walker leaves sector"
  phase = RUN & !left & !request.valid & !response.valid
  & (stopped | dest_left())
==>
begin
  left := true;
end;

rule "walker flushes"
  phase = RUN & left & !walk_done & !request.valid & !response.valid
  & (stopped | !in_walk(next_position()))
==>
begin
  walk_done := true;
end;

rule "abort"
  phase = RUN & !walk_done & !stopped
==>
begin
  stopped := true;
end;

-- every source tile still ahead of the walk must read as it did at descriptor start
rule "walker takes response"
  phase = RUN & response.valid
==>
var p: position_t;
begin
  if response.failed then
    stopped := true;
  elsif response.kind = LOOKUP_SRC then
    if overlap then
      for s: slot_t do
        p := response.line*SLOTS + s + offset;
        if ahead(p) & box[p] then
          assert response.codes[s] = start[response.line][s] "source code read after the descriptor wrote its tile";
        end;
      end;
      source_held := response.line;
    end;
  else
    current_line := response.line;
  end;
  clear_response();
end;

-- cache lookups

rule "lookup hits"
  request.valid & !response.valid & present(request.line)
==>
var w: way_t;
begin
  w := way_of(request.line);
  if request.kind = LOOKUP_NOFILL then
    frames[w].dst := true;
  else
    assert complete(w) "lookup hits a line with unset codes";
    if request.kind = LOOKUP_DST then
      frames[w].dst := true;
    end;
  end;
  send_response(request.line, request.kind, false);
end;

rule "lookup allocates without fill"
  request.valid & !response.valid & !present(request.line)
  & request.kind = LOOKUP_NOFILL
==>
begin
  allocate(request.line, LOOKUP_NOFILL);
  send_response(request.line, request.kind, false);
end;

-- the fill is held while a write-back of the sector is in flight
rule "lookup misses and fills"
  request.valid & !response.valid & !present(request.line)
  & request.kind != LOOKUP_NOFILL
  & !fill.ar & !fill.r & !writeback.aw & !writeback.b & !fill_failed
==>
begin
  issue_fill();
end;

rule "lookup fails after fill error"
  request.valid & !response.valid & !present(request.line)
  & request.kind != LOOKUP_NOFILL & fill_failed & !fill.ar & !fill.r
==>
begin
  send_response(request.line, request.kind, true);
end;

-- replacement by lines of other sectors

ruleset w: way_t do
  rule "line replaced"
    frames[w].valid & !pinned(w)
  ==>
  begin
    assert !frames[w].dirty "dirty line replaced";
    clear_frame(w);
  end;
endruleset;

-- code updates from write_ctrl

ruleset l: line_t; s: slot_t; v: value_t do
  rule "tile result with code"
    results[l][s].valid
  ==>
  var p: position_t;
  begin
    if overlap then
      p := l*SLOTS + s + offset;
      assert !(ahead(p) & box[p]) "code update of a source tile that the walk has not read";
    end;
    assert present(l) "code update for an absent line";
    alias f: frames[way_of(l)] do
      assert f.dst "code update for a line that is not pinned";
      f.codes[s] := v;
      f.set[s] := true;
      f.dirty := true;
    endalias;
    written[l][s] := true;
    expected[l][s] := v;
    assert outstanding > 0 "code update without an outstanding count";
    outstanding := outstanding - 1;
    results[l][s].valid := false;
  end;
endruleset;

ruleset l: line_t; s: slot_t do
  rule "tile dropped"
    results[l][s].valid
  ==>
  begin
    assert outstanding > 0 "release without an outstanding count";
    outstanding := outstanding - 1;
    stopped := true;
    results[l][s].valid := false;
  end;
endruleset;

-- write-back and completion from memory

rule "complete unset codes from memory"
  phase = RUN & left & outstanding = 0
  & !fill.ar & !fill.r & !writeback.aw & !writeback.b & !fill_failed
  & exists w: way_t do pinned(w) & frames[w].dirty & !complete(w) endexists
==>
begin
  issue_fill();
end;

-- a line whose codes cannot be completed is dropped, because its strobes would clobber codes in memory
ruleset w: way_t do
  rule "drop incomplete line after fill error"
    phase = RUN & left & outstanding = 0 & fill_failed & !fill.ar & !fill.r
    & pinned(w) & frames[w].dirty & !complete(w)
  ==>
  begin
    clear_frame(w);
  end;
endruleset;

rule "write back sector"
  phase = RUN & left & outstanding = 0
  & !fill.ar & !fill.r & !writeback.aw & !writeback.b
  & (exists w: way_t do pinned(w) & frames[w].dirty endexists)
  & (forall w: way_t do pinned(w) & frames[w].dirty -> complete(w) endforall)
==>
begin
  writeback.aw := true;
  for l: line_t do
    writeback.strobe[l] := false;
  end;
  for w: way_t do
    if pinned(w) & frames[w].dirty then
      writeback.strobe[frames[w].line] := true;
      writeback.data[frames[w].line] := frames[w].codes;
      frames[w].dirty := false;
      frames[w].dst := false;
    end;
  end;
end;

ruleset w: way_t do
  rule "release clean destination line"
    phase = RUN & left & outstanding = 0 & pinned(w) & !frames[w].dirty
  ==>
  begin
    if complete(w) then
      frames[w].dst := false;
    else
      clear_frame(w);
    end;
  end;
endruleset;

-- memory, reads and writes served in either order

ruleset failed: boolean do
  rule "memory serves fill"
    fill.ar & !fill.r
  ==>
  begin
    assert !fill.after_write | !writeback.aw "fill overtakes an issued write-back";
    fill.r := true;
    fill.failed := failed;
    if !failed then
      fill.data := memory;
    end;
  end;
endruleset;

ruleset failed: boolean do
  rule "memory serves write-back"
    writeback.aw & !writeback.b
  ==>
  begin
    writeback.b := true;
    writeback.failed := failed;
    if !failed then
      for l: line_t do
        if writeback.strobe[l] then
          memory[l] := writeback.data[l];
        end;
      end;
    end;
  end;
endruleset;

rule "R returns"
  fill.r
==>
begin
  assert fill.ar "R without AR";
  if fill.failed then
    fill_failed := true;
    meta_error := true;
    stopped := true;
  else
    for l: line_t do
      if present(l) then
        alias f: frames[way_of(l)] do
          for s: slot_t do
            if !f.set[s] then
              f.codes[s] := fill.data[l][s];
              f.set[s] := true;
            end;
          end;
        endalias;
      else
        allocate(l, LOOKUP_SRC);
        alias f: frames[way_of(l)] do
          f.codes := fill.data[l];
          for s: slot_t do
            f.set[s] := true;
          end;
        endalias;
      end;
    end;
  end;
  fill.ar := false;
  fill.r := false;
  undefine fill.failed;
  undefine fill.data;
  undefine fill.after_write;
end;

rule "B returns"
  writeback.b
==>
begin
  assert writeback.aw "B without AW";
  -- memory keeps the old codes of a failed write-back, and later lookups may return either
  if writeback.failed then
    meta_error := true;
    stopped := true;
    for l: line_t do
      if writeback.strobe[l] then
        lost[l] := true;
      end;
    end;
  end;
  writeback.aw := false;
  writeback.b := false;
  undefine writeback.failed;
  undefine writeback.strobe;
  undefine writeback.data;
end;

-- descriptor completion

rule "descriptor completes"
  phase = RUN & walk_done & outstanding = 0
  & !request.valid & !response.valid
  & !fill.ar & !fill.r & !writeback.aw & !writeback.b
  & (forall w: way_t do !pinned(w) & !frames[w].dirty endforall)
==>
begin
  for l: line_t do
    for s: slot_t do
      assert !results[l][s].valid "tile still in flight";
      if !written[l][s] then
        assert memory[l][s] = start[l][s] "code outside the written set changed";
      elsif !meta_error then
        assert memory[l][s] = expected[l][s] "written code missing from memory";
      end;
    end;
  end;
  phase := IDLE;
  undefine start;
  undefine expected;
  for l: line_t do
    for s: slot_t do
      written[l][s] := false;
    end;
    source_line[l] := false;
  end;
  for p: position_t do
    box[p] := false;
  end;
  overlap := false;
  undefine offset;
  reverse := false;
  cursor := 0;
  clear_descriptor();
end;

-- properties

invariant "one copy of a line"
  forall v: way_t do forall w: way_t do
    (v != w & frames[v].valid & frames[w].valid & frames[v].epoch = epoch & frames[w].epoch = epoch)
    -> frames[v].line != frames[w].line
  endforall endforall;

invariant "no dirty line of an earlier epoch"
  forall w: way_t do frames[w].valid & frames[w].epoch != epoch -> !frames[w].dirty endforall;

invariant "dirty lines are pinned"
  forall w: way_t do frames[w].dirty -> pinned(w) endforall;

invariant "idle between descriptors"
  phase = IDLE -> (outstanding = 0 & !fill.ar & !writeback.aw & !request.valid & !response.valid);

liveness "descriptor completes"
  phase = IDLE;
