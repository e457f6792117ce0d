const
  KEY_COUNT: 3;
  FUNCTION_COUNT: 2;
  LIMIT: 1;
  STASH_DEPTH: 3;
  AGE_MAX: 1;
  MAX_MOVES: 2;
  RELEASE_DELAY: 3;
  READ_WAIT: 3;
  DECREMENT_DEPTH: 3;
  REFRESH_DEPTH: 2;
  -- one slot per bucket and two moves a walk; the drain property is checked in the engine
  -- model only, since its proof here takes longer than the search; runs are cut to this many
  -- descriptors and host commands to finish within five minutes
  HOST_COMMANDS: 1;
  DESCRIPTORS: 2;
  HELD_BUCKETS: 2;
  HASH_SET: 1;
  TWO_FLOWS: false;
  SWEEP: true;

  -- a failed walk whose victim has a stash entry drops the victim and returns its unit
  VICTIM_YIELDS: true;

  -- a delete also clears the key's written stash entry and relocation registers
  DELETE_CLEARS_COPIES: true;

type
  Key: 1..KEY_COUNT;
  KeyOrNone: 0..KEY_COUNT;
  FunctionId: 1..FUNCTION_COUNT;
  FunctionIdOrNone: 0..FUNCTION_COUNT;
  Way: 0..1;
  WayOrNone: 0..2;
  Bucket: 0..1;
  BucketOrNone: 0..2;
  Age: 0..AGE_MAX;
  CountValue: 0..LIMIT;
  Release: 0..RELEASE_DELAY;
  HeldIndex: 0..HELD_BUCKETS-1;

  Binding: record
    key: Key;
    function_id: FunctionId;
    static: boolean;
  end;

  Slot: record
    valid: boolean;
    binding: Binding;
    age: Age;
  end;

  EntryState: enum { FREE, PENDING, WRITTEN };
  EntryKind: enum { LEARN, MOVE, STATIC_INSERT, VICTIM };

  Entry: record
    state: EntryState;
    kind: EntryKind;
    function_id: FunctionId;
    static: boolean;
    generation: boolean;
    landed: boolean;
    release: Release;
  end;

  Stash: array [Key] of Entry;

  RegisterState: enum { REGISTER_FREE, REGISTER_HELD, REGISTER_DRAINING };
  RegisterId: 0..1;
  RegisterOrNone: 0..2;

  Relocation: record
    state: RegisterState;
    binding: Binding;
    release: Release;
  end;

  Place: enum { IN_TABLE, IN_STASH, IN_REGISTER };

  Copy: record
    found: boolean;
    function_id: FunctionId;
    static: boolean;
    place: Place;
    way: Way;
    age: Age;
  end;

  Lookup: record
    valid: boolean;
    key: Key;
    function_id: FunctionId;
    raced: boolean;
    expired: boolean;
    parity: boolean;
    table_copy: Copy;
    selected: Copy;
    stash_known: boolean;
    count_read: CountValue;
  end;

  Write: record
    valid: boolean;
    bucket: Bucket;
    slot: Slot;
    entry: KeyOrNone;
    generation: boolean;
    register: RegisterOrNone;
    visit: boolean;
    expiry: boolean;
  end;

  Operation: enum { IDLE, COMMIT, REFRESH, VISIT, DELETE };
  Phase: enum { READ, WAIT, DECIDE, WALK_READ, WALK_WAIT, WALK_DECIDE };

  Engine: record
    operation: Operation;
    phase: Phase;
    key: Key;
    generation: boolean;
    way: Way;
    bucket: Bucket;
    read: array [Way] of boolean;
    wait: 0..READ_WAIT;
    moves: 0..MAX_MOVES;
    current: RegisterId;
    written: boolean;
  end;

  HostOperation: enum { HOST_IDLE, HOST_INSERT, HOST_DELETE };

  Host: record
    operation: HostOperation;
    key: Key;
    function_id: FunctionId;
  end;

  Abstract: record
    present: boolean;
    function_id: FunctionId;
    static: boolean;
  end;

  Request: record
    valid: boolean;
    key: Key;
  end;

var
  table: array [Way] of array [Bucket] of Slot;
  stash: Stash;
  registers: array [RegisterId] of Relocation;
  count: array [FunctionId] of CountValue;
  decrements: array [FunctionId] of 0..DECREMENT_DEPTH;
  refreshes: array [Way] of array [Bucket] of Request;
  held: array [Way] of array [HeldIndex] of BucketOrNone;
  s2: Lookup;
  s3: Lookup;
  s4: Lookup;
  s5: Lookup;
  s6: Lookup;
  s7: Lookup;
  s3_write: array [Way] of Write;
  s4_write: array [Way] of Write;
  engine: Engine;
  host: Host;
  host_commands: 0..HOST_COMMANDS;
  descriptors: 0..DESCRIPTORS;
  sweep_way: Way;
  sweep_bucket: Bucket;
  refresh_lost: boolean;
  refresh_lost_before: boolean;
  bypass_valid: boolean;
  bypass_key: Key;
  bypass_copy: Copy;
  side_valid: boolean;
  side_key: Key;
  side_copy: Copy;
  last_reserve: FunctionIdOrNone;
  last_decrement: FunctionIdOrNone;
  flow_phase: boolean;
  flow_extra: boolean;

  -- reference state, not hardware
  bindings: array [Key] of Abstract;
  fresh: array [Key] of boolean;
  parity: array [Key] of boolean;

-- hash and groups

function bucket_of(k: Key; w: Way): Bucket;
begin
  if HASH_SET = 1 then
    if w = 0 then
      if k = 2 then return 1; else return 0; endif;
    else
      return 1;
    endif;
  else
    if w = 0 then
      if k = 2 then return 1; else return 0; endif;
    else
      if k = 1 then return 0; else return 1; endif;
    endif;
  endif;
end;

function group_of(w: Way; b: Bucket): 0..1;
begin
  if HASH_SET = 1 then return b; else return 0; endif;
end;

-- small functions

function no_copy(): Copy;
var c: Copy;
begin
  undefine c;
  c.found := false;
  return c;
end;

function idle_lookup(): Lookup;
var l: Lookup;
begin
  undefine l;
  l.valid := false;
  return l;
end;

function no_write(): Write;
var x: Write;
begin
  undefine x;
  x.valid := false;
  return x;
end;

function empty_slot(): Slot;
var s: Slot;
begin
  undefine s;
  s.valid := false;
  return s;
end;

function free_entry(): Entry;
var e: Entry;
begin
  undefine e;
  e.state := FREE;
  return e;
end;

function free_register(): Relocation;
var r: Relocation;
begin
  undefine r;
  r.state := REGISTER_FREE;
  return r;
end;

function free_entries(s: Stash): -KEY_COUNT..KEY_COUNT;
var n: 0..KEY_COUNT;
begin
  n := 0;
  for k: Key do
    if s[k].state = FREE then n := n + 1; endif;
  endfor;
  return n + STASH_DEPTH - KEY_COUNT;
end;

function queued_decrements(): 0..DECREMENT_DEPTH*FUNCTION_COUNT;
var n: 0..DECREMENT_DEPTH*FUNCTION_COUNT;
begin
  n := 0;
  for f: FunctionId do n := n + decrements[f]; endfor;
  return n;
end;

function queued_refreshes(): 0..4;
var n: 0..4;
begin
  n := 0;
  for w: Way do
    for b: Bucket do
      if refreshes[w][b].valid then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

-- engine writes not yet in the banks are part of the table the engine sees

function effective(w: Way; b: Bucket): Slot;
begin
  if s3_write[w].valid & s3_write[w].bucket = b then return s3_write[w].slot; endif;
  if s4_write[w].valid & s4_write[w].bucket = b then return s4_write[w].slot; endif;
  return table[w][b];
end;

function holds(s: Slot; k: Key): boolean;
begin
  return s.valid & s.binding.key = k;
end;

function slot_holds(w: Way; k: Key): boolean;
var s: Slot;
begin
  s := effective(w, bucket_of(k, w));
  return s.valid & s.binding.key = k;
end;

function table_way(k: Key): WayOrNone;
begin
  for w: Way do
    if slot_holds(w, k) then return w; endif;
  endfor;
  return 2;
end;

function units(f: FunctionId): 0..16;
var n: 0..16;
    s: Slot;
begin
  n := 0;
  for w: Way do
    for b: Bucket do
      s := effective(w, b);
      if s.valid & !s.binding.static & s.binding.function_id = f then n := n + 1; endif;
    endfor;
  endfor;
  for r: RegisterId do
    if registers[r].state != REGISTER_FREE & !registers[r].binding.static
       & registers[r].binding.function_id = f & table_way(registers[r].binding.key) = 2 then
      n := n + 1;
    endif;
  endfor;
  for k: Key do
    if stash[k].state = PENDING & !stash[k].static & stash[k].function_id = f then n := n + 1; endif;
  endfor;
  return n;
end;

-- bucket reuse and grant

function held_now(w: Way; b: Bucket): boolean;
begin
  for i: HeldIndex do
    if held[w][i] = b then return true; endif;
  endfor;
  return false;
end;

procedure hold(w: Way; b: Bucket);
var i: HeldIndex;
    last: HeldIndex;
begin
  last := HELD_BUCKETS - 1;
  for j: HeldIndex do
    if held[w][j] = b then last := j; endif;
  endfor;
  i := last;
  while i > 0 do
    held[w][i] := held[w][i-1];
    i := i - 1;
  endwhile;
  held[w][0] := b;
end;

-- held set that the lookup now in S2 will see at S4, after the S3 lookup
function held_for_s2(w: Way; b: Bucket): boolean;
var x: Bucket;
begin
  if !s3.valid then return held_now(w, b); endif;
  x := bucket_of(s3.key, w);
  if b = x then return true; endif;
  if held_now(w, x) then return held_now(w, b); endif;
  for i: HeldIndex do
    if held[w][i] = b then return i < HELD_BUCKETS - 1; endif;
  endfor;
  return false;
end;

function granted(w: Way; b: Bucket): boolean;
var lookup_bucket: Bucket;
begin
  if !s2.valid then return true; endif;
  lookup_bucket := bucket_of(s2.key, w);
  if held_for_s2(w, lookup_bucket) then return true; endif;
  return group_of(w, b) != group_of(w, lookup_bucket);
end;

-- rule choices that lead somewhere new

function choice_allowed(input: KeyOrNone; source: FunctionId; pick: 0..9; choice: 0..1): boolean;
begin
  if input != 0 & descriptors = 0 then return false; endif;
  if TWO_FLOWS then
    if input = 0 then return false; endif;
    if input = 3 & flow_extra then return false; endif;
    if input = 1 & flow_phase then return false; endif;
    if input = 2 & !flow_phase then return false; endif;
    if s5.valid & s5.key != 3 & source != s5.key then return false; endif;
  endif;
  if source = 2 & !s5.valid then return false; endif;
  if choice = 1 & !(engine.operation = COMMIT & engine.phase = DECIDE) then return false; endif;
  if engine.operation = IDLE then
    if pick >= 1 & pick <= 3 then return stash[pick].state = PENDING; endif;
    if pick >= 4 & pick <= 7 then return refreshes[(pick-4)/2][(pick-4)%2].valid; endif;
    if pick = 8 then return SWEEP; endif;
    if pick = 9 then return host.operation = HOST_DELETE; endif;
    return true;
  else
    if pick = 0 then return true; endif;
    if pick = 1 then
      return !engine.written & (engine.phase = READ | engine.phase = WAIT | engine.phase = DECIDE)
             | engine.phase = WALK_READ | engine.phase = WALK_DECIDE;
    endif;
    return false;
  endif;
end;

-- one clock cycle

procedure cycle(input: KeyOrNone; source: FunctionId; pick: 0..9; choice: 0..1);
var
  stash_before: Stash;
  next_s2: Lookup;
  next_s3: Lookup;
  next_s4: Lookup;
  next_s5: Lookup;
  next_s6: Lookup;
  next_s7: Lookup;
  new_write: array [Way] of Write;
  used: array [Way] of boolean;
  next_bypass_valid: boolean;
  next_bypass_key: Key;
  next_bypass_copy: Copy;
  next_side_valid: boolean;
  next_side_key: Key;
  next_side_copy: Copy;
  s7_key: KeyOrNone;
  touched: KeyOrNone;
  allocated: boolean;
  k: Key;
  f: FunctionId;
  g: FunctionIdOrNone;
  w: Way;
  b: Bucket;
  found_way: WayOrNone;
  c: Copy;
  sc: Copy;
  rc: Copy;
  sel: Copy;
  known: boolean;
  reuse: boolean;
  reserve: boolean;
  corrected: -2..LIMIT+2;
  value: -2..LIMIT+2;
  e: Entry;
  s: Slot;
  v: Binding;
  ok: boolean;
  done: boolean;
  failing: boolean;
  protected: boolean;
  needed: 0..2;
  r: RegisterOrNone;
  way_count: 0..2;
begin
  -- writes reaching the banks at the end of this cycle, seen by the S4 read
  for x: Way do
    if s4_write[x].valid then
      b := s4_write[x].bucket;
      if s4_write[x].visit then
        k := s4_write[x].slot.binding.key;
        parity[k] := !parity[k];
        fresh[k] := false;
      endif;
      if s4_write[x].expiry then
        k := table[x][b].binding.key;
        if s5.valid & s5.key = k then s5.expired := true; endif;
        if s6.valid & s6.key = k then s6.expired := true; endif;
      endif;
      table[x][b] := s4_write[x].slot;
    endif;
  endfor;

  stash_before := stash;
  next_bypass_valid := false;
  undefine next_bypass_key;
  undefine next_bypass_copy;
  next_side_valid := false;
  undefine next_side_key;
  undefine next_side_copy;
  s7_key := 0;
  touched := 0;
  allocated := false;
  for x: Way do
    new_write[x] := no_write();
    used[x] := false;
  endfor;

  -- S6 compares of stash and relocation registers, count read
  next_s7 := s6;
  if s6.valid then
    k := s6.key;
    sc := no_copy();
    if stash[k].state != FREE then
      sc.found := true;
      sc.function_id := stash[k].function_id;
      sc.static := stash[k].static;
      sc.place := IN_STASH;
    endif;
    rc := no_copy();
    for x: RegisterId do
      if registers[x].state != REGISTER_FREE & registers[x].binding.key = k then
        if rc.found then
          assert rc.function_id = registers[x].binding.function_id & rc.static = registers[x].binding.static
            "relocation registers disagree";
        endif;
        rc.found := true;
        rc.function_id := registers[x].binding.function_id;
        rc.static := registers[x].binding.static;
        rc.place := IN_REGISTER;
      endif;
    endfor;
    c := s6.table_copy;
    sel := no_copy();
    if sc.found & sc.static then sel := sc;
    elsif rc.found & rc.static then sel := rc;
    elsif c.found & c.static then sel := c;
    endif;
    if !sel.found then
      if sc.found then sel := sc;
      elsif rc.found then sel := rc;
      else sel := c;
      endif;
    endif;
    next_s7.selected := sel;
    next_s7.stash_known := sc.found;
    next_s7.count_read := count[s6.function_id];
    undefine next_s7.table_copy;
  endif;

  -- S4 read, from the banks or from a held bucket
  next_s5 := s4;
  if s4.valid then
    k := s4.key;
    c := no_copy();
    for x: Way do
      s := table[x][bucket_of(k, x)];
      if holds(s, k) then
        assert !c.found "key in two table slots";
        c.found := true;
        c.function_id := s.binding.function_id;
        c.static := s.binding.static;
        c.place := IN_TABLE;
        c.way := x;
        c.age := s.age;
      endif;
    endfor;
    next_s5.table_copy := c;
    next_s5.parity := parity[k];
    next_s5.expired := false;
    for x: Way do
      hold(x, bucket_of(k, x));
    endfor;
  endif;

  next_s6 := s5;
  if s5.valid then next_s6.function_id := source; endif;
  next_s4 := s3;
  next_s3 := s2;
  next_s2 := idle_lookup();
  if input != 0 then
    descriptors := descriptors - 1;
    next_s2.valid := true;
    next_s2.key := input;
    next_s2.raced := false;
  endif;

  -- S7 decision
  g := 0;
  for h: FunctionId do
    if g = 0 & decrements[h] > 0 then g := h; endif;
  endfor;
  if g != 0 then decrements[g] := decrements[g] - 1; endif;
  reserve := false;
  if s7.valid then
    k := s7.key;
    f := s7.function_id;
    sel := s7.selected;
    known := s7.stash_known;
    if bypass_valid & bypass_key = k then
      known := true;
      if !(sel.found & sel.static) | bypass_copy.static then
        sel := bypass_copy;
      endif;
    endif;
    -- third bypass: the engine's stash write or removal at the edge where this lookup left S6
    if side_valid & side_key = k then
      if side_copy.found then
        known := true;
        if !(sel.found & sel.static) | side_copy.static then
          sel := side_copy;
        endif;
      else
        known := false;
        if sel.found & sel.place = IN_STASH then
          sel := no_copy();
        endif;
      endif;
    endif;
    corrected := s7.count_read;
    if last_reserve = f then corrected := corrected + 1; endif;
    if last_decrement = f then corrected := corrected - 1; endif;

    if !s7.raced then
      if bindings[k].present then
        assert sel.found "lookup missed a present binding";
        assert sel.function_id = bindings[k].function_id & sel.static = bindings[k].static
          "lookup found an old copy of a binding";
      else
        assert !sel.found "lookup found a binding that is not present";
      endif;
    endif;

    if sel.found & sel.function_id = f then
      assert !s7.expired "permit of a binding that expired after the lookup read it";
      if s7.parity = parity[k] then fresh[k] := true; endif;
      if sel.place = IN_TABLE & sel.age != 0 then
        b := bucket_of(k, sel.way);
        if refreshes[sel.way][b].valid then
          refreshes[sel.way][b].key := k;
        elsif queued_refreshes() < REFRESH_DEPTH then
          refreshes[sel.way][b].valid := true;
          refreshes[sel.way][b].key := k;
        else
          refresh_lost := true;
        endif;
      endif;
    elsif sel.found & sel.static then
      -- spoof drop
    else
      e := stash[k];
      reuse := false;
      if e.state != FREE then
        assert known "S7 would take a second stash entry for one key";
        reuse := true;
        assert !e.static "S7 would replace a static stash entry";
      endif;
      ok := corrected < LIMIT & (reuse | free_entries(stash) >= 2);
      if ok then
        reserve := true;
        if reuse & e.state = PENDING then
          decrements[e.function_id] := decrements[e.function_id] + 1;
        endif;
        stash[k].state := PENDING;
        undefine stash[k].landed;
        undefine stash[k].release;
        if sel.found then stash[k].kind := MOVE; else stash[k].kind := LEARN; endif;
        stash[k].function_id := f;
        stash[k].static := false;
        if reuse then
          stash[k].generation := !e.generation;
        else
          stash[k].generation := false;
        endif;
        s7_key := k;
        allocated := true;
        next_bypass_valid := true;
        next_bypass_key := k;
        next_bypass_copy := no_copy();
        next_bypass_copy.found := true;
        next_bypass_copy.function_id := f;
        next_bypass_copy.static := false;
        next_bypass_copy.place := IN_STASH;
        if sel.found then
          if !(bindings[k].present & bindings[k].static) then
            bindings[k].present := true;
            bindings[k].function_id := f;
            bindings[k].static := false;
          endif;
        else
          if !bindings[k].present then
            bindings[k].present := true;
            bindings[k].function_id := f;
            bindings[k].static := false;
          endif;
        endif;
      endif;
    endif;
  endif;

  -- count writes of S7: the reservation and one decrement
  for h: FunctionId do
    value := count[h];
    if reserve & h = f then
      value := corrected + 1;
      assert value <= LIMIT "count passes its limit";
    endif;
    if h = g then
      assert value >= 1 "count underflow";
      value := value - 1;
    endif;
    assert value >= 0 & value <= LIMIT "count out of range";
    count[h] := value;
  endfor;
  if reserve then last_reserve := f; else last_reserve := 0; endif;
  last_decrement := g;

  -- maintenance engine, issuing at S2
  if engine.operation = IDLE then
    if pick >= 1 & pick <= 3 then
      undefine engine;
      engine.operation := COMMIT;
      engine.phase := READ;
      engine.key := pick;
      engine.generation := stash[pick].generation;
      engine.read[0] := false;
      engine.read[1] := false;
      engine.written := false;
    elsif pick >= 4 & pick <= 7 then
      undefine engine;
      engine.operation := REFRESH;
      engine.phase := READ;
      engine.way := (pick - 4) / 2;
      engine.bucket := (pick - 4) % 2;
      engine.key := refreshes[engine.way][engine.bucket].key;
      engine.written := false;
      undefine refreshes[engine.way][engine.bucket];
      refreshes[engine.way][engine.bucket].valid := false;
    elsif pick = 8 then
      undefine engine;
      engine.operation := VISIT;
      engine.phase := READ;
      engine.way := sweep_way;
      engine.bucket := sweep_bucket;
      engine.written := false;
    elsif pick = 9 then
      undefine engine;
      engine.operation := DELETE;
      engine.phase := READ;
      engine.key := host.key;
      engine.read[0] := false;
      engine.read[1] := false;
      engine.written := false;
    endif;
  elsif pick = 1 & !engine.written then
    -- parked before any write; the work is taken up again later
    if engine.operation = REFRESH then
      if refreshes[engine.way][engine.bucket].valid | queued_refreshes() < REFRESH_DEPTH then
        refreshes[engine.way][engine.bucket].valid := true;
        refreshes[engine.way][engine.bucket].key := engine.key;
      else
        refresh_lost := true;
      endif;
    endif;
    undefine engine;
    engine.operation := IDLE;
  endif;

  if engine.operation != IDLE then
  -- a walk that gives up its read or write ends as a failed walk
  failing := pick = 1 & (engine.phase = WALK_READ | engine.phase = WALK_DECIDE);
  switch engine.phase
  case READ:
    if engine.operation = COMMIT | engine.operation = DELETE then
      for x: Way do
        if !engine.read[x] & granted(x, bucket_of(engine.key, x)) then
          engine.read[x] := true;
          used[x] := true;
        endif;
      endfor;
      if engine.read[0] & engine.read[1] then
        engine.phase := WAIT;
        engine.wait := READ_WAIT;
        undefine engine.read;
      endif;
    elsif engine.operation != IDLE then
      if granted(engine.way, engine.bucket) then
        used[engine.way] := true;
        engine.phase := WAIT;
        engine.wait := READ_WAIT;
      endif;
    endif;

  case WAIT:
    if engine.wait > 1 then
      engine.wait := engine.wait - 1;
    else
      engine.phase := DECIDE;
      undefine engine.wait;
    endif;

  case WALK_WAIT:
    if engine.wait > 1 then
      engine.wait := engine.wait - 1;
    else
      engine.phase := WALK_DECIDE;
      undefine engine.wait;
    endif;

  case WALK_READ:
    if !failing & granted(engine.way, engine.bucket) then
      used[engine.way] := true;
      engine.phase := WALK_WAIT;
      engine.wait := READ_WAIT;
    endif;

  case DECIDE:
    done := false;
    switch engine.operation
    case COMMIT:
      k := engine.key;
      e := stash_before[k];
      if s7_key = k then
        -- S7 writes this entry in this cycle and has the port
      elsif e.state != PENDING | e.generation != engine.generation then
        done := true;
      else
        found_way := table_way(k);
        if found_way != 2 then
          w := found_way;
          b := bucket_of(k, w);
          s := effective(w, b);
          assert e.kind != VICTIM "victim key is already in the table";
          if e.kind = LEARN | (e.kind = MOVE & s.binding.static) then
            -- discard and return the reservation
            if queued_decrements() + 1 <= DECREMENT_DEPTH then
              stash[k] := free_entry();
              decrements[e.function_id] := decrements[e.function_id] + 1;
              touched := k;
              done := true;
            endif;
          else
            needed := 0;
            if !s.binding.static then needed := 1; endif;
            if granted(w, b) & !used[w] & queued_decrements() + needed <= DECREMENT_DEPTH then
              if needed = 1 then
                decrements[s.binding.function_id] := decrements[s.binding.function_id] + 1;
              endif;
              new_write[w].valid := true;
              new_write[w].bucket := b;
              new_write[w].slot.valid := true;
              new_write[w].slot.binding.key := k;
              new_write[w].slot.binding.function_id := e.function_id;
              new_write[w].slot.binding.static := e.static;
              new_write[w].slot.age := 0;
              new_write[w].entry := k;
              new_write[w].generation := e.generation;
              new_write[w].register := 2;
              new_write[w].visit := false;
              new_write[w].expiry := false;
              used[w] := true;
              stash[k].state := WRITTEN;
              stash[k].landed := false;
              touched := k;
              done := true;
            endif;
          endif;
        else
          way_count := 0;
          w := 0;
          for x: Way do
            s := effective(x, bucket_of(k, x));
            if !s.valid then
              way_count := way_count + 1;
              w := x;
            endif;
          endfor;
          if way_count > 0 then
            if way_count = 2 then w := choice; endif;
            b := bucket_of(k, w);
            if granted(w, b) & !used[w] then
              new_write[w].valid := true;
              new_write[w].bucket := b;
              new_write[w].slot.valid := true;
              new_write[w].slot.binding.key := k;
              new_write[w].slot.binding.function_id := e.function_id;
              new_write[w].slot.binding.static := e.static;
              new_write[w].slot.age := 0;
              new_write[w].entry := k;
              new_write[w].generation := e.generation;
              new_write[w].register := 2;
              new_write[w].visit := false;
              new_write[w].expiry := false;
              used[w] := true;
              stash[k].state := WRITTEN;
              stash[k].landed := false;
              touched := k;
              done := true;
            endif;
          else
            -- insertion walk: the victim, which may have a stash entry, goes to a free
            -- relocation register first
            w := choice;
            b := bucket_of(k, w);
            s := effective(w, b);
            v := s.binding;
            r := 2;
            if registers[1].state = REGISTER_FREE then r := 1; endif;
            if registers[0].state = REGISTER_FREE then r := 0; endif;
            if free_entries(stash_before) >= 1 & r != 2 & granted(w, b) & !used[w] then
              registers[r].state := REGISTER_HELD;
              registers[r].binding := v;
              undefine registers[r].release;
              new_write[w].valid := true;
              new_write[w].bucket := b;
              new_write[w].slot.valid := true;
              new_write[w].slot.binding.key := k;
              new_write[w].slot.binding.function_id := e.function_id;
              new_write[w].slot.binding.static := e.static;
              new_write[w].slot.age := 0;
              new_write[w].entry := k;
              new_write[w].generation := e.generation;
              new_write[w].register := 2;
              new_write[w].visit := false;
              new_write[w].expiry := false;
              used[w] := true;
              stash[k].state := WRITTEN;
              stash[k].landed := false;
              touched := k;
              undefine engine;
              engine.operation := COMMIT;
              engine.phase := WALK_READ;
              engine.key := v.key;
              engine.way := 1 - w;
              engine.bucket := bucket_of(v.key, 1 - w);
              engine.current := r;
              engine.moves := 1;
              engine.written := true;
            endif;
          endif;
        endif;
      endif;

    case REFRESH:
      s := effective(engine.way, engine.bucket);
      if holds(s, engine.key) & s.age != 0 then
        if granted(engine.way, engine.bucket) & !used[engine.way] then
          new_write[engine.way].valid := true;
          new_write[engine.way].bucket := engine.bucket;
          new_write[engine.way].slot := s;
          new_write[engine.way].slot.age := 0;
          new_write[engine.way].entry := 0;
          new_write[engine.way].register := 2;
          new_write[engine.way].visit := false;
          new_write[engine.way].expiry := false;
          used[engine.way] := true;
          done := true;
        endif;
      else
        done := true;
      endif;

    case VISIT:
      w := engine.way;
      b := engine.bucket;
      s := effective(w, b);
      if s.valid & !s.binding.static then
        k := s.binding.key;
        if s.age = AGE_MAX then
          protected := refreshes[w][b].valid | stash_before[k].state != FREE
                       | refresh_lost | refresh_lost_before;
          if s3.valid & bucket_of(s3.key, w) = b then protected := true; endif;
          if s4.valid & bucket_of(s4.key, w) = b then protected := true; endif;
          if s5.valid & bucket_of(s5.key, w) = b then protected := true; endif;
          if s6.valid & bucket_of(s6.key, w) = b then protected := true; endif;
          if s7.valid & bucket_of(s7.key, w) = b then protected := true; endif;
          if protected then
            parity[k] := !parity[k];
            fresh[k] := false;
            done := true;
          elsif granted(w, b) & !used[w] & queued_decrements() + 1 <= DECREMENT_DEPTH then
            assert !fresh[k] "a binding hit since the last visit expires";
            decrements[s.binding.function_id] := decrements[s.binding.function_id] + 1;
            new_write[w].valid := true;
            new_write[w].bucket := b;
            new_write[w].slot := empty_slot();
            new_write[w].entry := 0;
            new_write[w].register := 2;
            new_write[w].visit := false;
            new_write[w].expiry := true;
            used[w] := true;
            bindings[k].present := false;
            undefine bindings[k].function_id;
            undefine bindings[k].static;
            if next_s4.valid & next_s4.key = k then next_s4.raced := true; endif;
            if next_s5.valid & next_s5.key = k then next_s5.raced := true; endif;
            if next_s6.valid & next_s6.key = k then next_s6.raced := true; endif;
            if next_s7.valid & next_s7.key = k then next_s7.raced := true; endif;
            done := true;
          endif;
        elsif granted(w, b) & !used[w] then
          new_write[w].valid := true;
          new_write[w].bucket := b;
          new_write[w].slot := s;
          new_write[w].slot.age := s.age + 1;
          new_write[w].entry := 0;
          new_write[w].register := 2;
          new_write[w].visit := true;
          new_write[w].expiry := false;
          used[w] := true;
          done := true;
        endif;
      else
        done := true;
      endif;
      if done then
        if sweep_bucket = 1 then
          sweep_bucket := 0;
          if sweep_way = 1 then
            sweep_way := 0;
            refresh_lost_before := refresh_lost;
            refresh_lost := false;
          else
            sweep_way := 1;
          endif;
        else
          sweep_bucket := 1;
        endif;
      endif;

    case DELETE:
      k := engine.key;
      e := stash_before[k];
      if s7_key != k then
        found_way := table_way(k);
        needed := 0;
        if found_way != 2 then
          s := effective(found_way, bucket_of(k, found_way));
          if !s.binding.static then needed := needed + 1; endif;
        endif;
        if e.state = PENDING & !e.static then needed := needed + 1; endif;
        ok := queued_decrements() + needed <= DECREMENT_DEPTH;
        if found_way != 2 then
          ok := ok & granted(found_way, bucket_of(k, found_way)) & !used[found_way];
        endif;
        if ok then
          if found_way != 2 then
            w := found_way;
            if !s.binding.static then
              decrements[s.binding.function_id] := decrements[s.binding.function_id] + 1;
            endif;
            new_write[w].valid := true;
            new_write[w].bucket := bucket_of(k, w);
            new_write[w].slot := empty_slot();
            new_write[w].entry := 0;
            new_write[w].register := 2;
            new_write[w].visit := false;
            new_write[w].expiry := false;
            used[w] := true;
          endif;
          if e.state = PENDING | (e.state = WRITTEN & DELETE_CLEARS_COPIES) then
            if e.state = PENDING & !e.static then
              decrements[e.function_id] := decrements[e.function_id] + 1;
            endif;
            stash[k] := free_entry();
            touched := k;
            if next_s7.valid & next_s7.key = k then
              next_side_valid := true;
              next_side_key := k;
              next_side_copy := no_copy();
            endif;
          endif;
          if DELETE_CLEARS_COPIES then
            for x: RegisterId do
              if registers[x].state != REGISTER_FREE & registers[x].binding.key = k then
                registers[x] := free_register();
              endif;
            endfor;
          endif;
          bindings[k].present := false;
          undefine bindings[k].function_id;
          undefine bindings[k].static;
          if next_s4.valid & next_s4.key = k then next_s4.raced := true; endif;
          if next_s5.valid & next_s5.key = k then next_s5.raced := true; endif;
          if next_s6.valid & next_s6.key = k then next_s6.raced := true; endif;
          if next_s7.valid & next_s7.key = k then next_s7.raced := true; endif;
          undefine host;
          host.operation := HOST_IDLE;
          done := true;
        endif;
      endif;

    else
    endswitch;
    if done then
      undefine engine;
      engine.operation := IDLE;
    endif;

  case WALK_DECIDE:
    done := false;
    v := registers[engine.current].binding;
    w := engine.way;
    b := engine.bucket;
    s := effective(w, b);
    if failing then
      -- placement or step withdrawn
    elsif !s.valid then
      if granted(w, b) & !used[w] then
        new_write[w].valid := true;
        new_write[w].bucket := b;
        new_write[w].slot.valid := true;
        new_write[w].slot.binding := v;
        new_write[w].slot.age := 0;
        new_write[w].entry := 0;
        new_write[w].register := engine.current;
        new_write[w].visit := false;
        new_write[w].expiry := false;
        used[w] := true;
        done := true;
      endif;
    elsif engine.moves = MAX_MOVES then
      failing := true;
    elsif registers[1 - engine.current].state = REGISTER_FREE & granted(w, b) & !used[w] then
      registers[1 - engine.current].state := REGISTER_HELD;
      registers[1 - engine.current].binding := s.binding;
      undefine registers[1 - engine.current].release;
      new_write[w].valid := true;
      new_write[w].bucket := b;
      new_write[w].slot.valid := true;
      new_write[w].slot.binding := v;
      new_write[w].slot.age := 0;
      new_write[w].entry := 0;
      new_write[w].register := engine.current;
      new_write[w].visit := false;
      new_write[w].expiry := false;
      used[w] := true;
      engine.current := 1 - engine.current;
      engine.moves := engine.moves + 1;
      engine.key := s.binding.key;
      engine.way := 1 - w;
      engine.bucket := bucket_of(s.binding.key, 1 - w);
      engine.phase := WALK_READ;
    endif;
    if done then
      undefine engine;
      engine.operation := IDLE;
    endif;

  else
  endswitch;

  -- the walk fails: the victim in the register goes into the stash
  if failing & !allocated then
    done := false;
    v := registers[engine.current].binding;
    if stash_before[v.key].state != FREE then
      assert VICTIM_YIELDS "a failed walk's victim already has a stash entry";
      if v.static | queued_decrements() + 1 <= DECREMENT_DEPTH then
        if !v.static then
          decrements[v.function_id] := decrements[v.function_id] + 1;
        endif;
        registers[engine.current] := free_register();
        done := true;
      endif;
    else
      assert free_entries(stash_before) >= 1 "no stash entry for the victim of a failed walk";
      stash[v.key].state := PENDING;
      stash[v.key].kind := VICTIM;
      stash[v.key].function_id := v.function_id;
      stash[v.key].static := v.static;
      stash[v.key].generation := false;
      undefine stash[v.key].landed;
      undefine stash[v.key].release;
      registers[engine.current] := free_register();
      touched := v.key;
      allocated := true;
      done := true;
      if next_s7.valid & next_s7.key = v.key then
        next_side_valid := true;
        next_side_key := v.key;
        next_side_copy := no_copy();
        next_side_copy.found := true;
        next_side_copy.function_id := v.function_id;
        next_side_copy.static := v.static;
        next_side_copy.place := IN_STASH;
      endif;
    endif;
    if done then
      undefine engine;
      engine.operation := IDLE;
    endif;
  endif;
  endif;

  -- host static insert, through the stash port when S7 and the engine leave it
  if host.operation = HOST_INSERT & !allocated & touched != host.key then
    k := host.key;
    e := stash[k];
    if e.state = FREE then
      if free_entries(stash) >= 2 then
        stash[k].state := PENDING;
        stash[k].kind := STATIC_INSERT;
        stash[k].function_id := host.function_id;
        stash[k].static := true;
        stash[k].generation := false;
        undefine stash[k].landed;
        undefine stash[k].release;
        allocated := true;
      else
        -- stash full
        undefine host;
        host.operation := HOST_IDLE;
      endif;
    elsif queued_decrements() + 1 <= DECREMENT_DEPTH then
      if e.state = PENDING & !e.static then
        decrements[e.function_id] := decrements[e.function_id] + 1;
      endif;
      stash[k].state := PENDING;
      stash[k].kind := STATIC_INSERT;
      stash[k].function_id := host.function_id;
      stash[k].static := true;
      stash[k].generation := !e.generation;
      undefine stash[k].landed;
      undefine stash[k].release;
      allocated := true;
    endif;
    if allocated then
      if next_s7.valid & next_s7.key = k then
        next_side_valid := true;
        next_side_key := k;
        next_side_copy := no_copy();
        next_side_copy.found := true;
        next_side_copy.function_id := host.function_id;
        next_side_copy.static := true;
        next_side_copy.place := IN_STASH;
      endif;
      bindings[k].present := true;
      bindings[k].function_id := host.function_id;
      bindings[k].static := true;
      undefine host;
      host.operation := HOST_IDLE;
    endif;
  endif;

  -- release countdowns, then the writes that reached the banks start theirs
  for x: Key do
    if stash[x].state = WRITTEN & stash[x].landed then
      if stash[x].release <= 1 then
        stash[x] := free_entry();
      else
        stash[x].release := stash[x].release - 1;
      endif;
    endif;
  endfor;
  for x: RegisterId do
    if registers[x].state = REGISTER_DRAINING then
      if registers[x].release <= 1 then
        registers[x] := free_register();
      else
        registers[x].release := registers[x].release - 1;
      endif;
    endif;
  endfor;
  for x: Way do
    if s4_write[x].valid then
      if s4_write[x].entry != 0 then
        k := s4_write[x].entry;
        if stash[k].state = WRITTEN & stash[k].generation = s4_write[x].generation & !stash[k].landed then
          if RELEASE_DELAY = 0 then
            stash[k] := free_entry();
          else
            stash[k].landed := true;
            stash[k].release := RELEASE_DELAY;
          endif;
        endif;
      endif;
      r := s4_write[x].register;
      if r != 2 then
        if registers[r].state = REGISTER_HELD then
          if RELEASE_DELAY = 0 then
            registers[r] := free_register();
          else
            registers[r].state := REGISTER_DRAINING;
            registers[r].release := RELEASE_DELAY;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- clock edge
  s4_write := s3_write;
  s3_write := new_write;
  s2 := next_s2;
  s3 := next_s3;
  s4 := next_s4;
  s5 := next_s5;
  s6 := next_s6;
  s7 := next_s7;
  bypass_valid := next_bypass_valid;
  if bypass_valid then
    bypass_key := next_bypass_key;
    bypass_copy := next_bypass_copy;
  else
    undefine bypass_key;
    undefine bypass_copy;
  endif;
  side_valid := next_side_valid;
  if side_valid then
    side_key := next_side_key;
    side_copy := next_side_copy;
  else
    undefine side_key;
    undefine side_copy;
  endif;
  if TWO_FLOWS then
    flow_phase := !flow_phase;
    if input = 3 then flow_extra := true; endif;
  endif;
end;

startstate "empty"
begin
  undefine table;
  undefine stash;
  undefine registers;
  undefine refreshes;
  undefine held;
  for w: Way do
    for b: Bucket do
      table[w][b].valid := false;
      refreshes[w][b].valid := false;
    endfor;
    for i: HeldIndex do
      held[w][i] := 2;
    endfor;
    s3_write[w] := no_write();
    s4_write[w] := no_write();
  endfor;
  for k: Key do
    stash[k] := free_entry();
    bindings[k].present := false;
    undefine bindings[k].function_id;
    undefine bindings[k].static;
    fresh[k] := false;
    parity[k] := false;
  endfor;
  for r: RegisterId do
    registers[r] := free_register();
  endfor;
  for f: FunctionId do
    count[f] := 0;
    decrements[f] := 0;
  endfor;
  s2 := idle_lookup();
  s3 := idle_lookup();
  s4 := idle_lookup();
  s5 := idle_lookup();
  s6 := idle_lookup();
  s7 := idle_lookup();
  undefine engine;
  engine.operation := IDLE;
  undefine host;
  host.operation := HOST_IDLE;
  host_commands := HOST_COMMANDS;
  descriptors := DESCRIPTORS;
  sweep_way := 0;
  sweep_bucket := 0;
  refresh_lost := false;
  refresh_lost_before := false;
  bypass_valid := false;
  undefine bypass_key;
  undefine bypass_copy;
  side_valid := false;
  undefine side_key;
  undefine side_copy;
  last_reserve := 0;
  last_decrement := 0;
  flow_phase := false;
  flow_extra := false;

  -- two flows: A and B are static bindings in their own buckets
  if TWO_FLOWS then
    table[0][0].valid := true;
    table[0][0].binding.key := 1;
    table[0][0].binding.function_id := 1;
    table[0][0].binding.static := true;
    table[0][0].age := 0;
    table[1][1].valid := true;
    table[1][1].binding.key := 2;
    table[1][1].binding.function_id := 2;
    table[1][1].binding.static := true;
    table[1][1].age := 0;
    for k: 1..2 do
      bindings[k].present := true;
      bindings[k].function_id := k;
      bindings[k].static := true;
    endfor;
  endif;
end;

ruleset input: KeyOrNone; source: FunctionId; pick: 0..9; choice: 0..1 do
  rule "cycle"
    choice_allowed(input, source, pick, choice)
  ==>
  begin
    cycle(input, source, pick, choice);
  end;
endruleset;

ruleset operation: HostOperation; k: Key; f: FunctionId do
  rule "host command"
    host.operation = HOST_IDLE & host_commands > 0 & operation != HOST_IDLE
    & (operation = HOST_INSERT | f = 1)
  ==>
  begin
    host.operation := operation;
    host.key := k;
    if operation = HOST_INSERT then host.function_id := f; endif;
    host_commands := host_commands - 1;
  end;
endruleset;

invariant "count equals bindings plus reservations"
  forall f: FunctionId do count[f] = units(f) + decrements[f] endforall;

invariant "one table slot per key"
  forall k: Key do
    !(slot_holds(0, k) & slot_holds(1, k))
  endforall;

invariant "stash within its depth"
  free_entries(stash) >= 0;
