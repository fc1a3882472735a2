-- RULE SWITCHES
const
  PART : 1;                    -- 1 TRB fetch, 2 context cache and events
  CLEAR_SEEN_ALONE : true;     -- a fetch clears doorbell-seen only when no other fetch is out
  STOP_AT_PAGE : true;         -- no fetch past a page end before the TRB ahead of it is a valid non-Link
  DRAIN_OLD_EPOCH : true;      -- no fetch while a fetch of the previous epoch is out
  READ_WAITS_FOR_B : true;     -- a context read waits for the B of a write-back to its line
  WRITE_WAITS_FOR_B : true;    -- a context write-back waits for the B of an earlier one to its line
  MSI_WAITS_FOR_B : true;      -- an interrupt message waits for the B of every event it announces

-- SIZES
  TRB_TOTAL : 4;               -- TRBs the guest publishes, three per lap
  LINK : 3;                    -- the segment is four TRBs with a Link at the end
  PER_LAP : 3;
  UPDATE_TOTAL : 2;            -- context updates by hits
  POISON : 3;                  -- context value after the old physical slot is reused
  EVENT_TOTAL : 2;

type
  position : 0..3;
  fetch_position : 0..4;
  trb_count : 0..TRB_TOTAL;
  slot_state : enum { Empty, Wait, Full, Ready, LinkReady };
  fetch_id : 0..1;
  fetch_entry : record
    epoch : boolean;
    next : position;           -- position of the next beat
    beats : 1..2;              -- beats still to come
    early_next : boolean;      -- cycle bits at issue, next beat first
    early_last : boolean;
  end;

  context : enum { ContextX, ContextY };
  address : enum { OldX, NewX, AddressY };
  version : 0..POISON;
  line_status : enum { Invalid, Filling, Valid };
  remap_status : enum { Mapped, Flushing, Remapped };
  writeback_id : 0..1;
  writeback_entry : record
    target : address;
    value : version;
  end;
  fill_entry : record
    target : address;
    key : context;
    early : version;
    stale : boolean;
  end;

  event_id : 0..EVENT_TOTAL - 1;
  event_count : 0..EVENT_TOTAL;
  event_status : enum { NotWritten, Written, Performed };

var
-- GUEST AND MEMORY, TRB SIDE
  page_size : 2..4;
  memory_cycle : array [position] of boolean;
  guest_enqueue : position;
  guest_cycle : boolean;
  guest_written : trb_count;
  guest_ahead : boolean;       -- second TRB of a TD written before the first
  guest_rung : boolean;        -- doorbell rung since the last write

-- RING STATE
  ring_active : boolean;
  ring_seen : boolean;
  ring_epoch : boolean;
  ring_cycle : boolean;
  ring_read : position;
  ring_fetch : fetch_position;
  slot : array [position] of slot_state;
  slot_cycle : array [position] of boolean;
  fetch : array [fetch_id] of fetch_entry;
  delivered : trb_count;

-- CONTEXT CACHE
  line : line_status;
  line_key : context;
  line_dirty : boolean;
  line_value : version;
  memory_context : array [address] of version;
  latest : array [context] of version;
  updates : 0..UPDATE_TOTAL;
  remap : remap_status;
  writeback : array [writeback_id] of writeback_entry;
  fill : fill_entry;

-- EVENTS AND INTERRUPT
  event : array [event_id] of event_status;
  events_made : event_count;
  announced : event_count;
  message_busy : boolean;
  message_covers : event_count;

-- TRB SIDE FUNCTIONS
function fetch_busy(i : fetch_id) : boolean;
begin
  return !isundefined(fetch[i].beats);
end;

function fetches_out() : 0..2;
var n : 0..2;
begin
  n := 0;
  for i : fetch_id do
    if fetch_busy(i) then n := n + 1; endif;
  endfor;
  return n;
end;

function old_epoch_out() : boolean;
begin
  return exists i : fetch_id do fetch_busy(i) & fetch[i].epoch != ring_epoch endexists;
end;

function page_start(p : fetch_position) : boolean;
begin
  return p % page_size = 0;
end;

-- Pass a checked Link
procedure skip_link();
begin
  if ring_read = LINK & slot[LINK] = LinkReady then
    slot[LINK] := Empty;
    ring_read := 0;
  endif;
end;

-- Barrier drops it and every later TRB
procedure barrier(q : position);
var p : fetch_position;
begin
  ring_epoch := !ring_epoch;
  p := q;
  while p < ring_fetch do
    slot[p] := Empty;
    undefine slot_cycle[p];
    p := p + 1;
  endwhile;
  ring_fetch := q;
  if !ring_seen then
    ring_active := false;
  endif;
end;

-- Cycle check in ring order
procedure check_beats();
var q : position;
    steps : 0..5;
    done : boolean;
begin
  q := ring_read;
  done := false;
  steps := 0;
  while !done & steps < 4 do
    steps := steps + 1;
    switch slot[q]
    case Ready:
      q := q + 1;
    case LinkReady:
      q := 0;
    case Full:
      if slot_cycle[q] != ring_cycle then
        barrier(q);
        done := true;
      elsif q = LINK then
        slot[q] := LinkReady;
        undefine slot_cycle[q];
        ring_cycle := !ring_cycle;
        ring_fetch := 0;
        q := 0;
      else
        slot[q] := Ready;
        q := q + 1;
      endif;
    else
      done := true;
    endswitch;
  endwhile;
  skip_link();
end;

-- CONTEXT SIDE FUNCTIONS
function address_of(k : context) : address;
begin
  if k = ContextY then return AddressY; endif;
  if remap = Remapped then return NewX; endif;
  return OldX;
end;

function writeback_out(a : address) : boolean;
begin
  return exists i : writeback_id do !isundefined(writeback[i].target) & writeback[i].target = a endexists;
end;

function writeback_free() : boolean;
begin
  return exists i : writeback_id do isundefined(writeback[i].target) endexists;
end;

procedure issue_writeback(a : address; v : version);
var done : boolean;
begin
  done := false;
  for i : writeback_id do
    if !done & isundefined(writeback[i].target) then
      writeback[i].target := a;
      writeback[i].value := v;
      done := true;
    endif;
  endfor;
  assert done "write-back tracker overflow";
end;

function may_write_back(a : address) : boolean;
begin
  return writeback_free() & !(WRITE_WAITS_FOR_B & writeback_out(a));
end;

procedure invalidate_line();
begin
  line := Invalid;
  undefine line_key;
  undefine line_dirty;
  undefine line_value;
end;

-- EVENT SIDE FUNCTIONS
function performed_run() : event_count;
var n : event_count;
    done : boolean;
begin
  n := announced;
  done := false;
  while !done & n < events_made do
    if event[n] = Performed then n := n + 1; else done := true; endif;
  endwhile;
  return n;
end;

-- START
ruleset small : boolean do
startstate
  if small then page_size := 2; else page_size := 4; endif;
  for p : position do memory_cycle[p] := false; endfor;
  guest_enqueue := 0;
  guest_cycle := true;
  guest_written := 0;
  guest_ahead := false;
  guest_rung := true;

  ring_active := false;
  ring_seen := false;
  ring_epoch := false;
  ring_cycle := true;
  ring_read := 0;
  ring_fetch := 0;
  for p : position do slot[p] := Empty; endfor;
  undefine slot_cycle;
  undefine fetch;
  delivered := 0;

  line := Invalid;
  undefine line_key;
  undefine line_dirty;
  undefine line_value;
  for a : address do memory_context[a] := 0; endfor;
  for k : context do latest[k] := 0; endfor;
  updates := 0;
  remap := Mapped;
  undefine writeback;
  undefine fill;

  for e : event_id do event[e] := NotWritten; endfor;
  events_made := 0;
  announced := 0;
  message_busy := false;
  undefine message_covers;
endstartstate;
endruleset;

-- GUEST
rule "guest writes the next TRB"
  PART = 1 & !guest_ahead & guest_enqueue != LINK & guest_written < TRB_TOTAL & guest_written < delivered + PER_LAP
==>
begin
  memory_cycle[guest_enqueue] := guest_cycle;
  guest_enqueue := guest_enqueue + 1;
  guest_written := guest_written + 1;
  guest_rung := false;
endrule;

-- TD published first TRB last
rule "guest writes the second TRB of a TD"
  PART = 1 & !guest_ahead & guest_enqueue + 1 < LINK & guest_written + 2 <= TRB_TOTAL
  & guest_written + 1 < delivered + PER_LAP
==>
begin
  memory_cycle[guest_enqueue + 1] := guest_cycle;
  guest_ahead := true;
endrule;

rule "guest writes the first TRB of a TD"
  PART = 1 & guest_ahead
==>
begin
  memory_cycle[guest_enqueue] := guest_cycle;
  guest_enqueue := guest_enqueue + 2;
  guest_written := guest_written + 2;
  guest_ahead := false;
  guest_rung := false;
endrule;

rule "guest passes the Link"
  PART = 1 & guest_enqueue = LINK & guest_written < TRB_TOTAL
==>
begin
  memory_cycle[LINK] := guest_cycle;
  guest_cycle := !guest_cycle;
  guest_enqueue := 0;
endrule;

rule "guest rings the doorbell"
  PART = 1 & !guest_rung & !guest_ahead
==>
begin
  guest_rung := true;
  ring_seen := true;
  ring_active := true;
endrule;

-- FETCH ISSUE
ruleset i : fetch_id do
rule "issue a TRB fetch"
  PART = 1 & ring_active & !fetch_busy(i) & ring_fetch <= LINK + 1
  & slot[ring_fetch % 4] = Empty
  & (ring_fetch % page_size = page_size - 1 | slot[(ring_fetch + 1) % 4] = Empty)
  & !(DRAIN_OLD_EPOCH & old_epoch_out())
  & !(STOP_AT_PAGE & ring_fetch > 0 & page_start(ring_fetch)
       & slot[ring_fetch - 1] != Ready & slot[ring_fetch - 1] != Empty)
==>
var beats : 1..2;
begin
  if ring_fetch > LINK then
    error "TRB fetch past the segment end reads an unmapped page";
  endif;
  if ring_fetch % page_size = page_size - 1 then beats := 1; else beats := 2; endif;

  if !CLEAR_SEEN_ALONE | fetches_out() = 0 then
    ring_seen := false;
  endif;

  fetch[i].epoch := ring_epoch;
  fetch[i].next := ring_fetch;
  fetch[i].beats := beats;
  fetch[i].early_next := memory_cycle[ring_fetch];
  slot[ring_fetch] := Wait;
  if beats = 2 then
    fetch[i].early_last := memory_cycle[ring_fetch + 1];
    slot[ring_fetch + 1] := Wait;
  endif;
  ring_fetch := ring_fetch + beats;
endrule;
endruleset;

-- FETCH RETURN
-- A beat carries memory as it stood at some instant between issue and return. A TRB changes at most once while a
-- fetch of it is out, so the contents at issue or at return cover every such instant.
ruleset i : fetch_id; late : boolean do
rule "TRB beat returns"
  PART = 1 & fetch_busy(i)
==>
var p : position;
    value : boolean;
begin
  p := fetch[i].next;
  if late then value := memory_cycle[p]; else value := fetch[i].early_next; endif;

  if fetch[i].epoch = ring_epoch then
    if slot[p] != Wait then
      error "TRB beat for a slot that is not waiting";
    endif;
    slot[p] := Full;
    slot_cycle[p] := value;
  endif;

  if fetch[i].beats = 2 then
    fetch[i].beats := 1;
    fetch[i].next := p + 1;
    fetch[i].early_next := fetch[i].early_last;
    undefine fetch[i].early_last;
  else
    undefine fetch[i];
  endif;

  check_beats();
endrule;
endruleset;

-- DELIVERY
rule "TRB delivered"
  PART = 1 & slot[ring_read] = Ready
==>
begin
  if ring_read != delivered % PER_LAP | slot_cycle[ring_read] != ((delivered / PER_LAP) % 2 = 0) then
    error "TRB delivered out of ring order";
  endif;
  slot[ring_read] := Empty;
  undefine slot_cycle[ring_read];
  ring_read := ring_read + 1;
  delivered := delivered + 1;
  skip_link();
endrule;

-- CONTEXT LOOKUPS
ruleset k : context do
rule "context hit updates the line"
  PART = 2 & line = Valid & line_key = k & updates < UPDATE_TOTAL & !(k = ContextX & remap = Flushing)
==>
begin
  if line_value != latest[k] then
    error "context hit on an old copy";
  endif;
  latest[k] := latest[k] + 1;
  line_value := line_value + 1;
  line_dirty := true;
  updates := updates + 1;
endrule;

rule "context read for a miss"
  PART = 2 & line = Invalid & isundefined(fill.target) & !(k = ContextX & remap = Flushing)
  & !(READ_WAITS_FOR_B & writeback_out(address_of(k)))
==>
begin
  fill.target := address_of(k);
  fill.key := k;
  fill.early := memory_context[address_of(k)];
  fill.stale := false;
  line := Filling;
  line_key := k;
endrule;
endruleset;

rule "line evicted"
  PART = 2 & line = Valid & (!line_dirty | may_write_back(address_of(line_key)))
==>
begin
  if line_dirty then
    issue_writeback(address_of(line_key), line_value);
  endif;
  invalidate_line();
endrule;

rule "ring released, line written back"
  PART = 2 & line = Valid & line_dirty & may_write_back(address_of(line_key))
==>
begin
  issue_writeback(address_of(line_key), line_value);
  line_dirty := false;
endrule;

ruleset late : boolean do
rule "context read data returns"
  PART = 2 & !isundefined(fill.target)
==>
var value : version;
begin
  if late then value := memory_context[fill.target]; else value := fill.early; endif;
  if line != Filling | line_key != fill.key then
    error "context data for a line that is not filling";
  endif;
  if fill.stale then
    invalidate_line();
  else
    if value != latest[fill.key] then
      error "context read returned an old context";
    endif;
    line := Valid;
    line_dirty := false;
    line_value := value;
  endif;
  undefine fill;
endrule;
endruleset;

ruleset i : writeback_id do
rule "write-back B returns"
  PART = 2 & !isundefined(writeback[i].target)
==>
begin
  memory_context[writeback[i].target] := writeback[i].value;
  undefine writeback[i];
endrule;
endruleset;

-- REMAP FLUSH OF GUEST SLOT X
rule "hypervisor remaps slot X"
  PART = 2 & remap = Mapped
==>
begin
  remap := Flushing;
  if !isundefined(fill.target) & fill.key = ContextX then
    fill.stale := true;
  endif;
endrule;

rule "flush writes back and invalidates X"
  PART = 2 & remap = Flushing & line = Valid & line_key = ContextX & (!line_dirty | may_write_back(OldX))
==>
begin
  if line_dirty then
    issue_writeback(OldX, line_value);
  endif;
  invalidate_line();
endrule;

-- The hypervisor then moves the context and gives the old physical slot to another guest.
rule "flush ends"
  PART = 2 & remap = Flushing & !(line = Valid & line_key = ContextX) & !writeback_out(OldX)
==>
begin
  if memory_context[OldX] != latest[ContextX] then
    error "remap flush lost a context update";
  endif;
  memory_context[NewX] := memory_context[OldX];
  memory_context[OldX] := POISON;
  remap := Remapped;
endrule;

-- EVENTS AND INTERRUPT
rule "completion writes an event"
  PART = 2 & events_made < EVENT_TOTAL
==>
begin
  event[events_made] := Written;
  events_made := events_made + 1;
endrule;

ruleset e : event_id do
rule "event write B returns"
  PART = 2 & event[e] = Written
==>
begin
  event[e] := Performed;
endrule;
endruleset;

rule "interrupt message sent"
  PART = 2 & !message_busy & announced < events_made & (!MSI_WAITS_FOR_B | performed_run() > announced)
==>
begin
  message_busy := true;
  if MSI_WAITS_FOR_B then
    message_covers := performed_run();
  else
    message_covers := events_made;
  endif;
endrule;

-- The guest reads the event ring when the message lands, which is when its B returns.
rule "interrupt message B returns"
  PART = 2 & message_busy
==>
begin
  for e : event_id do
    if e < message_covers & event[e] != Performed then
      error "interrupt message landed before an event it announces";
    endif;
  endfor;
  announced := message_covers;
  message_busy := false;
  undefine message_covers;
endrule;

-- PROPERTIES
invariant "published TRB stranded"
  (PART = 1 & guest_rung & !guest_ahead & !ring_active & fetches_out() = 0 & slot[ring_read] != Ready)
  -> delivered = guest_written;

liveness "every TRB delivered" PART != 1 | delivered = TRB_TOTAL;
liveness "every event announced" PART != 2 | announced = EVENT_TOTAL;
