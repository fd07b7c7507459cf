-- llc_tag message model

const
  WAYS: 2;
  LINES: 3;
  IDS: 3;
  FLIGHT: 3;
  RSP_DEPTH: 3;
  VICTIM_DEPTH: 3;
  ERRORS: 1;

  -- The mesh stop sends no request for a line while a READ or READ_UNIQUE of
  -- it is unanswered, nor while its miss is outstanding. With false, only the
  -- second half holds, as the interface specification words the rule.
  HOLD_FROM_REQUEST: true;

type
  Way: 0..WAYS-1;
  Line: scalarset(LINES);
  Id: scalarset(IDS);
  Opcode: enum { READ, READ_UNIQUE, WRITEBACK, INVALIDATE };
  State: enum { INVALID, SHARED_CLEAN, EXCLUSIVE_CLEAN, SHARED_DIRTY, EXCLUSIVE_DIRTY };
  Cause: enum { EVICTION, INVALIDATION, ERROR_REPORT };
  Phase: enum { IDLE, REQUESTED, OUTSTANDING };

  -- fresh: the data is the newest value of the line
  Transaction: record
    phase: Phase;
    op: Opcode;
    line: Line;
    fresh: boolean;
    overtaken: boolean;
  end;

  Entry: record
    state: State;
    line: Line;
    fresh: boolean;
    poisoned: boolean;
  end;

  Operation: record
    fill: boolean;
    id: Id;
    op: Opcode;
    line: Line;
    bypass: boolean;
    fresh: boolean;
    overtaken: boolean;
  end;

  -- hold: victim records still to be taken before this response may leave
  -- older: victim records queued before it, for the order check
  Response: record
    id: Id;
    hit: boolean;
    hold: 0..VICTIM_DEPTH;
    older: 0..VICTIM_DEPTH;
  end;

  Victim: record
    cause: Cause;
    id: Id;
    line: Line;
    dirty: boolean;
    fresh: boolean;
  end;

var
  ways: array [Way] of Entry;
  memory_fresh: array [Line] of boolean;
  lost: array [Line] of boolean;
  errors_planted: 0..ERRORS;
  transactions: array [Id] of Transaction;
  flight: array [0..FLIGHT-1] of Operation;
  flight_count: 0..FLIGHT;
  responses: array [0..RSP_DEPTH-1] of Response;
  response_count: 0..RSP_DEPTH;
  victims: array [0..VICTIM_DEPTH-1] of Victim;
  victim_count: 0..VICTIM_DEPTH;

-- state functions
function dirty(s: State): boolean;
begin
  return s = SHARED_DIRTY | s = EXCLUSIVE_DIRTY;
end;

function usable(w: Way): boolean;
begin
  return !ways[w].poisoned & ways[w].state != INVALID;
end;

function holds(w: Way; l: Line): boolean;
begin
  return usable(w) & ways[w].line = l;
end;

function present(l: Line): boolean;
begin
  return exists w: Way do holds(w, l) endexists;
end;

-- room reservation
function response_room(): 0..RSP_DEPTH;
var used: 0..RSP_DEPTH + FLIGHT;
begin
  used := response_count;
  for i := 0 to FLIGHT - 1 do
    if i < flight_count then
      if !flight[i].fill then used := used + 1; end;
    end;
  end;
  return RSP_DEPTH - used;
end;

function victim_room(): 0..VICTIM_DEPTH;
var used: 0..VICTIM_DEPTH + 2 * FLIGHT;
begin
  used := victim_count;
  for i := 0 to FLIGHT - 1 do
    if i < flight_count then
      if flight[i].fill then used := used + 2; else used := used + 1; end;
    end;
  end;
  return VICTIM_DEPTH - used;
end;

function mesh_stop_allows(l: Line): boolean;
begin
  return forall i: Id do
    transactions[i].phase = IDLE
    | transactions[i].line != l
    | (transactions[i].phase = REQUESTED
       & (!HOLD_FROM_REQUEST
          | transactions[i].op = WRITEBACK
          | transactions[i].op = INVALIDATE))
  endforall;
end;

-- fill placement
function free_way_exists(): boolean;
begin
  return exists w: Way do !ways[w].poisoned & ways[w].state = INVALID endexists;
end;

function needs_eviction(o: Operation): boolean;
begin
  return o.fill & !o.bypass & !present(o.line) & !free_way_exists()
         & exists w: Way do !ways[w].poisoned endexists;
end;

function first_free_way(): Way;
begin
  for w: Way do
    if !ways[w].poisoned & ways[w].state = INVALID then return w; end;
  end;
  error "no free way";
end;

-- queues
procedure push_victim(cause: Cause; id: Id; w: Way);
begin
  assert victim_count < VICTIM_DEPTH "victim queue overflow";
  alias v: victims[victim_count] do
    v.cause := cause;
    v.id := id;
    if cause = ERROR_REPORT then
      undefine v.line;
      undefine v.dirty;
      undefine v.fresh;
    else
      v.line := ways[w].line;
      v.dirty := dirty(ways[w].state);
      if v.dirty then v.fresh := ways[w].fresh; else undefine v.fresh; end;
    end;
  end;
  victim_count := victim_count + 1;
end;

procedure push_response(id: Id; hit: boolean; l: Line);
var hold: 0..VICTIM_DEPTH;
begin
  assert response_count < RSP_DEPTH "response queue overflow";
  hold := 0;
  for i := 0 to VICTIM_DEPTH - 1 do
    if i < victim_count then
      if victims[i].cause != ERROR_REPORT & victims[i].line = l then hold := i + 1; end;
    end;
  end;
  responses[response_count].id := id;
  responses[response_count].hit := hit;
  responses[response_count].hold := hold;
  responses[response_count].older := victim_count;
  response_count := response_count + 1;
end;

procedure clear_way(w: Way);
begin
  ways[w].state := INVALID;
  ways[w].poisoned := false;
  undefine ways[w].line;
  undefine ways[w].fresh;
end;

-- newest data, made by a WRITEBACK in acceptance order
procedure make_stale(l: Line);
begin
  memory_fresh[l] := false;
  lost[l] := false;
  for w: Way do
    if holds(w, l) then ways[w].fresh := false; end;
  end;
  for i := 0 to VICTIM_DEPTH - 1 do
    if i < victim_count then
      if victims[i].cause != ERROR_REPORT & victims[i].line = l & victims[i].dirty then
        victims[i].fresh := false;
      end;
    end;
  end;
  for i: Id do
    if transactions[i].phase != IDLE & transactions[i].line = l then
      transactions[i].fresh := false;
    end;
  end;
  for i := 0 to FLIGHT - 1 do
    if i < flight_count then
      if flight[i].fill & flight[i].line = l then flight[i].fresh := false; end;
    end;
  end;
end;

-- handling of one request
procedure handle_request(o: Operation);
var hit: boolean; way: Way; poisoned: boolean;
begin
  poisoned := false;
  for w: Way do
    if ways[w].poisoned then clear_way(w); poisoned := true; end;
  end;

  hit := present(o.line);
  if hit then
    for w: Way do
      if holds(w, o.line) then way := w; end;
    end;
  end;

  switch o.op
  case READ, READ_UNIQUE:
    if hit then
      if !ways[way].fresh & !lost[o.line] then
        error "a hit read stale data";
      end;
      if dirty(ways[way].state) then
        ways[way].state := (o.op = READ ? SHARED_DIRTY : EXCLUSIVE_DIRTY);
      else
        ways[way].state := (o.op = READ ? SHARED_CLEAN : EXCLUSIVE_CLEAN);
      end;
    end;

  case WRITEBACK:
    make_stale(o.line);
    transactions[o.id].fresh := true;
    if hit then
      ways[way].state := SHARED_DIRTY;
      ways[way].fresh := true;
      transactions[o.id].fresh := false;
    end;

  case INVALIDATE:
    if hit then
      if dirty(ways[way].state) then
        push_victim(INVALIDATION, o.id, way);
      end;
      clear_way(way);
    end;
  endswitch;

  push_response(o.id, hit, o.line);
end;

-- handling of one fill
procedure handle_fill(o: Operation; choice: Way);
var way: Way; had_poison: boolean;
begin
  had_poison := false;
  for w: Way do
    if ways[w].poisoned then had_poison := true; end;
  end;

  if !o.bypass then
    if present(o.line) then
      for w: Way do
        if holds(w, o.line) then
          if dirty(ways[w].state) then
            ways[w].state := (o.op = READ ? SHARED_DIRTY : EXCLUSIVE_DIRTY);
          else
            ways[w].state := (o.op = READ ? SHARED_CLEAN : EXCLUSIVE_CLEAN);
          end;
        end;
      end;
    elsif exists w: Way do !ways[w].poisoned endexists then
      if free_way_exists() then
        way := first_free_way();
      else
        way := choice;
        assert usable(way) "victim way not usable";
        push_victim(EVICTION, o.id, way);
      end;

      if o.overtaken then
        error "a fill installed a line after an INVALIDATE of it was accepted";
      end;
      if !o.fresh & !lost[o.line] then
        error "a fill installed stale data";
      end;
      ways[way].state := (o.op = READ ? SHARED_CLEAN : EXCLUSIVE_CLEAN);
      ways[way].line := o.line;
      ways[way].fresh := o.fresh;
    end;
  end;

  if had_poison then
    for w: Way do
      if ways[w].poisoned then clear_way(w); end;
    end;
    push_victim(ERROR_REPORT, o.id, 0);
  end;
end;

-- mesh stop sends a request
ruleset id: Id; l: Line; op: Opcode do
  rule "request accepted"
    transactions[id].phase = IDLE
    & flight_count < FLIGHT
    & response_room() >= 1
    & victim_room() >= 1
    & mesh_stop_allows(l)
  ==>
  begin
    if op = INVALIDATE then
      for i: Id do
        if transactions[i].phase != IDLE & transactions[i].line = l
           & (transactions[i].op = READ | transactions[i].op = READ_UNIQUE) then
          transactions[i].overtaken := true;
        end;
      end;
    end;

    transactions[id].phase := REQUESTED;
    transactions[id].op := op;
    transactions[id].line := l;
    transactions[id].overtaken := false;
    transactions[id].fresh := false;

    flight[flight_count].fill := false;
    flight[flight_count].id := id;
    flight[flight_count].op := op;
    flight[flight_count].line := l;
    undefine flight[flight_count].bypass;
    undefine flight[flight_count].fresh;
    undefine flight[flight_count].overtaken;
    flight_count := flight_count + 1;
  end;
endruleset;

-- miss handling sends a fill
ruleset id: Id; bypass: boolean do
  rule "fill accepted"
    transactions[id].phase = OUTSTANDING
    & flight_count < FLIGHT
    & victim_room() >= 2
  ==>
  begin
    flight[flight_count].fill := true;
    flight[flight_count].id := id;
    flight[flight_count].op := transactions[id].op;
    flight[flight_count].line := transactions[id].line;
    flight[flight_count].bypass := bypass;
    flight[flight_count].fresh := transactions[id].fresh;
    flight[flight_count].overtaken := transactions[id].overtaken;
    flight_count := flight_count + 1;
    undefine transactions[id];
    transactions[id].phase := IDLE;
  end;
endruleset;

-- oldest operation in flight completes
ruleset victim: Way do
  rule "operation handled"
    flight_count > 0
    & (needs_eviction(flight[0]) ? usable(victim) : victim = 0)
  ==>
  var o: Operation;
  begin
    o := flight[0];
    for i := 0 to FLIGHT - 2 do
      flight[i] := flight[i + 1];
    end;
    undefine flight[FLIGHT - 1];
    flight_count := flight_count - 1;

    if o.fill then
      handle_fill(o, victim);
    else
      handle_request(o);
    end;
  end;
endruleset;

-- mesh stop takes a response
rule "response taken"
  response_count > 0 & responses[0].hold = 0
==>
var r: Response; l: Line;
begin
  r := responses[0];
  alias t: transactions[r.id] do
    if t.phase != REQUESTED then
      error "response for no request in flight";
    end;
    l := t.line;

    for i := 0 to VICTIM_DEPTH - 1 do
      if i < r.older then
        if victims[i].cause != ERROR_REPORT & victims[i].line = l then
          error "a response overtook a victim record of its line";
        end;
      end;
    end;

    if !r.hit & (t.op = READ | t.op = READ_UNIQUE) then
      t.phase := OUTSTANDING;
      t.fresh := memory_fresh[l] | lost[l];
    else
      if t.op = WRITEBACK & !r.hit then
        memory_fresh[l] := t.fresh;
      end;
      undefine t;
      t.phase := IDLE;
    end;
  end;

  for i := 0 to RSP_DEPTH - 2 do
    responses[i] := responses[i + 1];
  end;
  undefine responses[RSP_DEPTH - 1];
  response_count := response_count - 1;
end;

-- miss handling takes a victim record
rule "victim taken"
  victim_count > 0
==>
begin
  alias v: victims[0] do
    if v.cause != ERROR_REPORT & v.dirty then
      memory_fresh[v.line] := v.fresh;
    end;
  end;

  for i := 0 to VICTIM_DEPTH - 2 do
    victims[i] := victims[i + 1];
  end;
  undefine victims[VICTIM_DEPTH - 1];
  victim_count := victim_count - 1;

  for i := 0 to RSP_DEPTH - 1 do
    if i < response_count then
      if responses[i].hold > 0 then responses[i].hold := responses[i].hold - 1; end;
      if responses[i].older > 0 then responses[i].older := responses[i].older - 1; end;
    end;
  end;
end;

-- uncorrectable error strikes a way
ruleset w: Way do
  rule "tag error"
    errors_planted < ERRORS
  ==>
  begin
    if usable(w) then
      if dirty(ways[w].state) & ways[w].fresh then
        lost[ways[w].line] := true;
      end;
    end;
    undefine ways[w];
    ways[w].poisoned := true;
    ways[w].state := INVALID;
    errors_planted := errors_planted + 1;
  end;
endruleset;

startstate
begin
  undefine ways;
  for w: Way do
    clear_way(w);
  end;
  for l: Line do
    memory_fresh[l] := true;
    lost[l] := false;
  end;
  errors_planted := 0;
  undefine transactions;
  for i: Id do
    transactions[i].phase := IDLE;
  end;
  undefine flight;
  flight_count := 0;
  undefine responses;
  response_count := 0;
  undefine victims;
  victim_count := 0;
end;

-- ownership
invariant "a line is held in one way at most"
  forall a: Way do forall b: Way do
    a = b | !usable(a) | !usable(b) | ways[a].line != ways[b].line
  endforall endforall;

-- data
invariant "the newest data of every line is kept"
  forall l: Line do
    lost[l]
    | memory_fresh[l]
    | (exists w: Way do holds(w, l) & ways[w].fresh endexists)
    | (exists i: 0..VICTIM_DEPTH-1 do
         i < victim_count & victims[i].cause != ERROR_REPORT
         & victims[i].line = l & victims[i].dirty & victims[i].fresh
       endexists)
    | (exists i: Id do
         transactions[i].phase = REQUESTED & transactions[i].op = WRITEBACK
         & transactions[i].line = l & transactions[i].fresh
       endexists)
  endforall;

invariant "a clean line equals memory"
  forall w: Way do
    !usable(w) | dirty(ways[w].state) | lost[ways[w].line]
    | ways[w].fresh = memory_fresh[ways[w].line]
    | exists i: Id do
        transactions[i].phase = REQUESTED & transactions[i].op = WRITEBACK
        & transactions[i].line = ways[w].line
      endexists
  endforall;
