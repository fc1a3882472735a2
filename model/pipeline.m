-- RULE SWITCHES
const
  DOORBELL_FIRST : true;       -- a waiting doorbell grant goes ahead of bubbles in a cycle that serves its bank
  RELEASE_ON_HIT : true;       -- slot freed on hit; a miss cancels younger grants and restores count and pointer

-- SIZES
  RINGS : 2;
  SLOTS : 4;                   -- two pairs, even slots in bank 0
  WAYS : 1;                    -- both contexts compete for one line
  LATENCY_LIMIT : 10;          -- FIFO pop in cycle 1 to descriptor register, for a hit
  AGE_LIMIT : LATENCY_LIMIT - 2;
  AGE_LATE : LATENCY_LIMIT - 1;

type
  ring_id : 0..RINGS - 1;
  slot_index : 0..SLOTS - 1;
  way_id : 0..WAYS - 1;
  sequence : 0..7;             -- TRB number modulo two laps of the buffer
  slot_status : enum { Free, Requested, Landed, Held };
  way_status : enum { Vacant, Holding, Evicting };

  lookup : record
    ring : ring_id;
    slot : slot_index;
  end;

  ring_entry : record
    pending : boolean;
    skip : boolean;            -- missed, waiting for its fill write
    filling : boolean;         -- fill read outstanding
    count : 0..SLOTS;
    read : slot_index;
    slot : array [slot_index] of slot_status;
    lap : array [slot_index] of boolean;
    refills : 0..2;
    requested : sequence;      -- next TRB to request
    fetched : sequence;        -- next TRB to land
    expected : sequence;       -- next TRB to reach the descriptor port
    age : 3..AGE_LATE;         -- cycle of the doorbell's timeline, counted from its FIFO pop
  end;

  way_entry : record
    status : way_status;
    owner : ring_id;
    dirty : boolean;
    victim : boolean;          -- victim read owed
    writeback : boolean;       -- write-back read owed
  end;

  beat : record
    fill : boolean;
    ring : ring_id;
    way : way_id;
  end;

  choice_doorbell : 0..RINGS;              -- RINGS means none
  choice_memory : 0..RINGS * (1 + WAYS);   -- 0 none, then refills, then fills by victim way
  choice_event : 0..2 * RINGS + 1;         -- 0 none, ring goes idle, ring released, outside write-back read

var
  ring : array [ring_id] of ring_entry;
  way : array [way_id] of way_entry;
  fill_register : ring_id;
  fill_way : way_id;
  owed : beat;                 -- second beat of a burst, due next cycle
  decoded : ring_id;           -- doorbell popped last cycle, ring match this cycle
  stage4 : lookup;
  stage5 : lookup;
  turn : ring_id;
  fast : array [0..RINGS - 1] of ring_id;  -- newly pending rings, oldest doorbell first
  fast_count : 0..RINGS;
  odd : boolean;
  since_doorbell : 1..2;       -- 1 when a doorbell popped last cycle
  short_gap : boolean;         -- the gap before that doorbell was one cycle
  outside_writeback : boolean; -- write-back read owed for a context of another ring or a flushed slot

-- FUNCTIONS
function in_flight(r : ring_id) : boolean;
begin
  return (!isundefined(stage4.ring) & stage4.ring = r) | (!isundefined(stage5.ring) & stage5.ring = r);
end;

function cached(r : ring_id) : boolean;
begin
  return exists w : way_id do way[w].status = Holding & way[w].owner = r endexists;
end;

function eligible(r : ring_id) : boolean;
begin
  return ring[r].pending & !ring[r].skip & ring[r].count > 0 & (ring[r].read % 2 = 1) = odd;
end;

function fast_ring_waiting() : boolean;
begin
  return exists k : 0..RINGS - 1 do k < fast_count & eligible(fast[k]) endexists;
end;

procedure drop_fast(r : ring_id);
var kept : 0..RINGS;
begin
  kept := 0;
  for k := 0 to RINGS - 1 do
    if k < fast_count & fast[k] != r then
      fast[kept] := fast[k];
      kept := kept + 1;
    endif;
  endfor;
  for k := 0 to RINGS - 1 do
    if k >= kept then undefine fast[k]; endif;
  endfor;
  fast_count := kept;
end;

function victim_owed() : boolean;
begin
  return exists w : way_id do way[w].victim endexists;
end;

function fill_ready() : boolean;
begin
  return !isundefined(fill_register) & !way[fill_way].victim;
end;

function writeback_owed() : boolean;
begin
  return outside_writeback | exists w : way_id do way[w].writeback endexists;
end;

function bubble_owed() : boolean;
begin
  return victim_owed() | fill_ready() | writeback_owed();
end;

function doorbell_ok(d : choice_doorbell) : boolean;
begin
  if d = RINGS then return true; endif;
  return (since_doorbell = 2 | !short_gap) & !ring[d].pending & (isundefined(decoded) | decoded != d);
end;

function memory_ok(m : choice_memory) : boolean;
var r : ring_id;
    w : way_id;
begin
  if m = 0 then return true; endif;
  if !isundefined(owed.ring) then return false; endif;
  if m <= RINGS then
    return ring[m - 1].refills > 0;
  endif;
  r := (m - RINGS - 1) / WAYS;
  w := (m - RINGS - 1) % WAYS;
  return ring[r].filling & isundefined(fill_register) & way[w].status != Evicting;
end;

function event_ok(e : choice_event) : boolean;
var r : ring_id;
begin
  if e = 0 then return true; endif;
  if e = 2 * RINGS + 1 then return !outside_writeback; endif;
  if e <= RINGS then
    r := e - 1;
    return ring[r].pending & ring[r].count = 0 & !ring[r].skip & !in_flight(r);
  endif;
  r := e - RINGS - 1;
  return !ring[r].pending & !in_flight(r)
         & exists w : way_id do way[w].status = Holding & way[w].owner = r & way[w].dirty & !way[w].writeback endexists;
end;

-- Refill beat into the write buffer
procedure land_refill(r : ring_id);
var s : slot_index;
begin
  s := ring[r].fetched % SLOTS;
  if ring[r].slot[s] != Requested then
    error "refill beat for a slot that was not requested";
  endif;
  ring[r].slot[s] := Landed;
  ring[r].lap[s] := (ring[r].fetched / SLOTS) % 2 = 1;
  ring[r].fetched := (ring[r].fetched + 1) % 8;
end;

-- Rotate a ring's slots by one pair so that its next TRB number is 0 or 1. Banks and pairs keep their places, so
-- the rotated state behaves exactly like the original, and the state count drops fourfold for each ring.
procedure rotate(r : ring_id);
var slot_copy : array [slot_index] of slot_status;
    lap_copy : array [slot_index] of boolean;
    number : sequence;
begin
  while ring[r].expected >= 2 do
    slot_copy := ring[r].slot;
    lap_copy := ring[r].lap;
    for s : slot_index do
      ring[r].slot[s] := slot_copy[(s + 2) % SLOTS];
      if isundefined(lap_copy[(s + 2) % SLOTS]) then
        undefine ring[r].lap[s];
      else
        number := ((s + 2) % SLOTS + (lap_copy[(s + 2) % SLOTS] ? SLOTS : 0) + 6) % 8;
        ring[r].lap[s] := number >= SLOTS;
      endif;
    endfor;
    ring[r].read := (ring[r].read + 2) % SLOTS;
    ring[r].requested := (ring[r].requested + 6) % 8;
    ring[r].fetched := (ring[r].fetched + 6) % 8;
    ring[r].expected := ring[r].expected - 2;
    if !isundefined(stage4.ring) & stage4.ring = r then stage4.slot := (stage4.slot + 2) % SLOTS; endif;
    if !isundefined(stage5.ring) & stage5.ring = r then stage5.slot := (stage5.slot + 2) % SLOTS; endif;
  endwhile;
end;

-- START
startstate
  for r : ring_id do
    ring[r].pending := false;
    ring[r].skip := false;
    ring[r].filling := false;
    ring[r].count := 0;
    ring[r].read := 0;
    for s : slot_index do ring[r].slot[s] := Free; endfor;
    undefine ring[r].lap;
    ring[r].refills := 0;
    ring[r].requested := 0;
    ring[r].fetched := 0;
    ring[r].expected := 0;
    undefine ring[r].age;
  endfor;
  for w : way_id do
    way[w].status := Vacant;
    undefine way[w].owner;
    way[w].dirty := false;
    way[w].victim := false;
    way[w].writeback := false;
  endfor;
  undefine fill_register;
  undefine fill_way;
  undefine owed;
  undefine decoded;
  undefine stage4;
  undefine stage5;
  turn := 0;
  undefine fast;
  fast_count := 0;
  odd := false;
  since_doorbell := 2;
  short_gap := false;
  outside_writeback := false;
endstartstate;

-- ONE CORE CYCLE
ruleset d : choice_doorbell; m : choice_memory; e : choice_event do
rule "core cycle"
  doorbell_ok(d) & memory_ok(m) & event_ok(e)
==>
var grant : lookup;
    granted : boolean;
    hit : boolean;
    miss_ring : ring_id;
    cancelled : 0..2;
    next4 : lookup;
    next5 : lookup;
    write_bank : 0..1;
    r : ring_id;
    s : slot_index;
    w : way_id;
    served : boolean;
    candidate : ring_id;
begin
  undefine grant;
  undefine next4;
  undefine next5;
  undefine miss_ring;
  granted := false;
  served := false;

  -- Tag compare at stage 5
  hit := false;
  if !isundefined(stage5.ring) then
    hit := cached(stage5.ring);
    if !hit then miss_ring := stage5.ring; endif;
  endif;

  -- Grant or bubble at stage 3
  if (DOORBELL_FIRST | !bubble_owed()) & fast_ring_waiting() then
    for k := 0 to RINGS - 1 do
      if !granted & k < fast_count & eligible(fast[k]) then
        grant.ring := fast[k];
        granted := true;
      endif;
    endfor;
  elsif bubble_owed() then
    served := true;
  else
    for k := 0 to RINGS - 1 do
      candidate := (turn + k) % RINGS;
      if !granted & eligible(candidate) then
        grant.ring := candidate;
        granted := true;
        turn := (candidate + 1) % RINGS;
      endif;
    endfor;
  endif;

  if granted then
    r := grant.ring;
    grant.slot := ring[r].read;
    if ring[r].slot[grant.slot] != Held then
      error "grant of a slot that holds no TRB";
    endif;
    ring[r].read := (ring[r].read + 1) % SLOTS;
    ring[r].count := ring[r].count - 1;
    drop_fast(r);
    if !RELEASE_ON_HIT then
      ring[r].slot[grant.slot] := Free;
    endif;
    next4 := grant;
  endif;
  if !isundefined(stage4.ring) then
    next5 := stage4;
  endif;

  -- Hit, descriptor two cycles later
  if hit then
    r := stage5.ring;
    s := stage5.slot;
    if RELEASE_ON_HIT then
      if ring[r].slot[s] != Held then
        error "lookup read a slot that holds no TRB";
      endif;
      if (s + (ring[r].lap[s] ? SLOTS : 0)) != ring[r].expected then
        error "TRB delivered out of ring order";
      endif;
      ring[r].slot[s] := Free;
      undefine ring[r].lap[s];
    elsif isundefined(ring[r].lap[s]) | (s + (ring[r].lap[s] ? SLOTS : 0)) != ring[r].expected then
      error "TRB delivered out of ring order";
    endif;
    ring[r].expected := (ring[r].expected + 1) % 8;
    for i : way_id do
      if way[i].status = Holding & way[i].owner = r then way[i].dirty := true; endif;
    endfor;
    if !isundefined(ring[r].age) then
      if ring[r].age > AGE_LIMIT then
        error "hit latency over the limit";
      endif;
      undefine ring[r].age;
    endif;
  endif;

  -- Miss cancels younger grants and restores
  if !isundefined(miss_ring) then
    r := miss_ring;
    cancelled := 0;
    if !isundefined(next5.ring) & next5.ring = r then
      undefine next5;
      cancelled := cancelled + 1;
    endif;
    if !isundefined(next4.ring) & next4.ring = r then
      undefine next4;
      cancelled := cancelled + 1;
    endif;
    if RELEASE_ON_HIT then
      ring[r].count := ring[r].count + 1 + cancelled;
      ring[r].read := stage5.slot;
    endif;
    ring[r].skip := true;
    ring[r].filling := true;
    drop_fast(r);
    undefine ring[r].age;
  endif;

  -- Bubble, victim read first
  if served then
    if victim_owed() then
      for i : way_id do
        if way[i].victim then
          way[i].victim := false;
          way[i].dirty := false;
        endif;
      endfor;
    elsif fill_ready() then
      way[fill_way].status := Holding;
      way[fill_way].owner := fill_register;
      way[fill_way].dirty := false;
      ring[fill_register].skip := false;
      undefine fill_register;
      undefine fill_way;
    elsif exists i : way_id do way[i].writeback endexists then
      w := 0;
      for i : way_id do
        if way[i].writeback then w := i; endif;
      endfor;
      way[w].writeback := false;
      way[w].dirty := false;
    else
      outside_writeback := false;
    endif;
  endif;

  -- R channel, one beat a cycle
  if !isundefined(owed.ring) then
    if owed.fill then
      fill_register := owed.ring;
      fill_way := owed.way;
      ring[owed.ring].filling := false;
      w := owed.way;
      way[w].victim := way[w].status = Holding & way[w].dirty;
      way[w].writeback := false;
      way[w].status := Evicting;
      undefine way[w].owner;
    else
      land_refill(owed.ring);
    endif;
    undefine owed;
  endif;
  if m > 0 & m <= RINGS then
    r := m - 1;
    land_refill(r);
    ring[r].refills := ring[r].refills - 1;
    owed.fill := false;
    owed.ring := r;
  elsif m > RINGS then
    owed.fill := true;
    owed.ring := (m - RINGS - 1) / WAYS;
    owed.way := (m - RINGS - 1) % WAYS;
  endif;

  -- Refill writes by bank parity
  if odd then write_bank := 0; else write_bank := 1; endif;
  for i : ring_id do
    for j : slot_index do
      if j % 2 = write_bank & ring[i].slot[j] = Landed then
        if j != (ring[i].read + ring[i].count) % SLOTS then
          error "refill written out of ring order";
        endif;
        ring[i].slot[j] := Held;
        ring[i].count := ring[i].count + 1;
      endif;
    endfor;
  endfor;

  -- Pair refill once both slots are free
  for i : ring_id do
    s := ring[i].requested % SLOTS;
    if ring[i].slot[s] = Free & ring[i].slot[s + 1] = Free then
      ring[i].slot[s] := Requested;
      ring[i].slot[s + 1] := Requested;
      ring[i].requested := (ring[i].requested + 2) % 8;
      ring[i].refills := ring[i].refills + 1;
    endif;
  endfor;

  -- Doorbell timeline ages
  for i : ring_id do
    if !isundefined(ring[i].age) & ring[i].age < AGE_LATE then
      ring[i].age := ring[i].age + 1;
    endif;
  endfor;

  -- Ring match in cycle 2 sets pending for cycle 3
  if !isundefined(decoded) then
    r := decoded;
    ring[r].pending := true;
    if ring[r].count > 0 then
      fast[fast_count] := r;
      fast_count := fast_count + 1;
    endif;
    if ring[r].count > 0 & cached(r) then
      ring[r].age := 3;
    endif;
  endif;
  if d < RINGS then
    decoded := d;
  else
    undefine decoded;
  endif;
  if d < RINGS then
    short_gap := since_doorbell = 1;
    since_doorbell := 1;
  else
    since_doorbell := 2;
  endif;

  -- Ring events
  if e > 0 & e <= RINGS then
    r := e - 1;
    ring[r].pending := false;
    drop_fast(r);
    undefine ring[r].age;
  elsif e = 2 * RINGS + 1 then
    outside_writeback := true;
  elsif e > RINGS then
    r := e - RINGS - 1;
    for i : way_id do
      if way[i].status = Holding & way[i].owner = r then way[i].writeback := true; endif;
    endfor;
  endif;

  stage4 := next4;
  stage5 := next5;
  odd := !odd;
  for i : ring_id do rotate(i); endfor;
endrule;
endruleset;

-- PROPERTIES
invariant "count matches held TRBs"
  forall r : ring_id do
    forall k : slot_index do
      k < ring[r].count -> ring[r].slot[(ring[r].read + k) % SLOTS] = Held
    endforall
  endforall;

liveness "pipeline drains"
  forall r : ring_id do !ring[r].skip & ring[r].count = 0 endforall
  & isundefined(stage4.ring) & isundefined(stage5.ring);
