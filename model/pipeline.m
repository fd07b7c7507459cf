-- llc_tag tag pipeline and weight forwarding

const
  SETS: 2;
  WAYS: 1;
  TAGS: 2;
  ROWS: 2;
  SLOTS: 2;
  RSP_DEPTH: 3;
  VICTIM_DEPTH: 3;
  LAST_AGE: 7;

  -- stage in which a request compares its line with the queued victims
  COMPARE_AGE: 4;

  -- Training always targets one weight, which predictions of either row and
  -- either slot meet.
  TRAIN_ROW: 0;
  TRAIN_SLOT: 0;

  -- Set 1 holds tag 0 and only takes READs, which never change it. It is there
  -- to meet the set compare of the forwarding select.
  OTHER_SET: 1;

  -- An uncorrectable error is planted at the start in one tag entry, or in
  -- none. Error injection through the configuration registers is left out.
  START_ERROR: true;

type
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Tag: 0..TAGS-1;
  Row: 0..ROWS-1;
  Slot: 0..SLOTS-1;
  Weight: 0..1;
  Age: 0..LAST_AGE;
  Kind: enum { READ, WRITEBACK, INVALIDATE, FILL };
  State: enum { INVALID, CLEAN, DIRTY };

  -- damaged: the stored codeword has an uncorrectable error
  Stored: record
    state: State;
    tag: Tag;
    damaged: boolean;
  end;

  -- poisoned: an uncorrectable error was found in this way by this operation
  Entry: record
    state: State;
    tag: Tag;
    poisoned: boolean;
  end;

  Ways: array [Way] of Entry;
  WeightRow: array [Slot] of Weight;

  Outcome: record
    hit: boolean;
    way: Way;
    before: State;
    poison_mask: array [Way] of boolean;
    victim: boolean;
    victim_way: Way;
    victim_tag: Tag;
    victim_dirty: boolean;
    installed: boolean;
    install_way: Way;
  end;

  Operation: record
    kind: Kind;
    set: Set;
    tag: Tag;
    bypass: boolean;
    age: Age;
    read: array [Way] of Stored;
    next: Ways;
    outcome: Outcome;
    write_mask: array [Way] of boolean;
    hold: 0..VICTIM_DEPTH;
    train: boolean;
    train_old: WeightRow;
  end;

  -- hold: victim records to be taken before this response may leave
  -- older: victim records queued before it was loaded, for the order check
  Response: record
    set: Set;
    tag: Tag;
    hold: 0..VICTIM_DEPTH;
    older: 0..VICTIM_DEPTH;
  end;

  Victim: record
    report: boolean;
    set: Set;
    tag: Tag;
  end;

var
  macro: array [Set] of array [Way] of Stored;
  weights: array [Row] of WeightRow;
  shadow: array [Set] of Ways;
  shadow_weights: array [Row] of WeightRow;
  flight: array [0..3] of Operation;
  flight_count: 0..4;
  odd: boolean;
  req_ready: boolean;
  fill_ready: boolean;
  responses: array [0..RSP_DEPTH-1] of Response;
  response_count: 0..RSP_DEPTH;
  victims: array [0..VICTIM_DEPTH-1] of Victim;
  victim_count: 0..VICTIM_DEPTH;

-- sequential reference, one operation at a time
procedure handle(var set: Ways; kind: Kind; tag: Tag; bypass: boolean; var o: Outcome);
var free: boolean;
begin
  undefine o;
  o.hit := false;
  o.victim := false;
  o.installed := false;
  for w: Way do
    o.poison_mask[w] := set[w].poisoned;
    if !set[w].poisoned & set[w].state != INVALID & set[w].tag = tag then
      o.hit := true;
      o.way := w;
      o.before := set[w].state;
    end;
  end;

  switch kind
  case READ:
  case WRITEBACK:
    if o.hit then set[o.way].state := DIRTY; end;
  case INVALIDATE:
    if o.hit then
      if set[o.way].state = DIRTY then
        o.victim := true;
        o.victim_way := o.way;
        o.victim_tag := tag;
        o.victim_dirty := true;
      end;
      set[o.way].state := INVALID;
      undefine set[o.way].tag;
    end;
  case FILL:
    if !bypass & !o.hit then
      free := false;
      for w: Way do
        if !free & !set[w].poisoned & set[w].state = INVALID then
          free := true;
          o.install_way := w;
        end;
      end;
      if !free then
        for w: Way do
          if !o.installed & !set[w].poisoned then
            o.installed := true;
            o.install_way := w;
          end;
        end;
        if o.installed then
          o.victim := true;
          o.victim_way := o.install_way;
          o.victim_tag := set[o.install_way].tag;
          o.victim_dirty := set[o.install_way].state = DIRTY;
        end;
      end;
      o.installed := free | o.installed;
      if o.installed then
        set[o.install_way].state := CLEAN;
        set[o.install_way].tag := tag;
      end;
    end;
  endswitch;

  -- rewrite poisoned ways as invalid
  for w: Way do
    if set[w].poisoned then
      set[w].poisoned := false;
      set[w].state := INVALID;
      undefine set[w].tag;
    end;
  end;
end;

-- stage S2: forwarding select of the newer same-set entries
function view_of(i: 0..3): Ways;
var v: Ways; found: boolean;
begin
  found := false;
  for j := 0 to 3 do
    if !found & j < flight_count then
      if flight[j].age = 4 & flight[j].set = flight[i].set then
        v := flight[j].next;
        found := true;
      end;
    end;
  end;
  for j := 0 to 3 do
    if !found & j < flight_count then
      if flight[j].age = 6 & flight[j].set = flight[i].set then
        v := flight[j].next;
        found := true;
      end;
    end;
  end;
  if !found then
    for w: Way do
      v[w].poisoned := flight[i].read[w].damaged;
      if flight[i].read[w].damaged then
        v[w].state := INVALID;
        undefine v[w].tag;
      else
        v[w].state := flight[i].read[w].state;
        if v[w].state = INVALID then
          undefine v[w].tag;
        else
          v[w].tag := flight[i].read[w].tag;
        end;
      end;
    end;
  end;
  return v;
end;

-- queues
function victim_reserved(): 0..2 * 4;
var used: 0..2 * 4;
begin
  used := 0;
  for i := 0 to 3 do
    if i < flight_count then
      if flight[i].kind = FILL then
        if flight[i].age < 5 then used := used + 2;
        elsif flight[i].age = 5 then used := used + 1;
        end;
      elsif flight[i].age < 5 then
        used := used + 1;
      end;
    end;
  end;
  return used;
end;

function response_reserved(): 0..4;
var used: 0..4;
begin
  used := 0;
  for i := 0 to 3 do
    if i < flight_count then
      if flight[i].kind != FILL & flight[i].age < 5 then used := used + 1; end;
    end;
  end;
  return used;
end;

procedure push_victim(report: boolean; set: Set; tag: Tag);
begin
  if victim_count = VICTIM_DEPTH then
    error "victim record lost, queue full";
  end;
  victims[victim_count].report := report;
  victims[victim_count].set := set;
  if report then
    undefine victims[victim_count].tag;
  else
    victims[victim_count].tag := tag;
  end;
  victim_count := victim_count + 1;
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  return a.state = b.state & a.poisoned = b.poisoned
         & (a.state = INVALID | a.tag = b.tag);
end;

function same_outcome(a: Outcome; b: Outcome): boolean;
begin
  return a.hit = b.hit & (!a.hit | (a.way = b.way & a.before = b.before))
         & (forall w: Way do a.poison_mask[w] = b.poison_mask[w] endforall)
         & a.victim = b.victim
         & (!a.victim | (a.victim_way = b.victim_way & a.victim_tag = b.victim_tag
                         & a.victim_dirty = b.victim_dirty))
         & a.installed = b.installed
         & (!a.installed | a.install_way = b.install_way);
end;

-- one clock edge, with the inputs of the cycle before it
procedure clock(accept: 0..2; kind: Kind; set: Set; tag: Tag; bypass: boolean;
                predict_row: Row; predict_slot: Slot; train: boolean;
                take_response: boolean; take_victim: boolean);
var
  view: Ways;
  expected: Outcome;
  written: WeightRow;
  write_valid: boolean;
  write_row: Row;
  taken_victim: boolean;
  bank_loads: 0..3;
  o: Operation;
  n: 0..4;
begin
  write_valid := false;
  bank_loads := 0;

  -- compare the line with the queued victims
  for i := 0 to 3 do
    if i < flight_count then
      if flight[i].age = COMPARE_AGE & flight[i].kind != FILL then
        flight[i].hold := 0;
        for k := 0 to VICTIM_DEPTH - 1 do
          if k < victim_count then
            if !victims[k].report & victims[k].set = flight[i].set
               & victims[k].tag = flight[i].tag then
              flight[i].hold := k + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  -- select forwarded or macro entries in S2 and check the outcome
  for i := 0 to 3 do
    if i < flight_count then
      if flight[i].age = 2 then
        view := view_of(i);
        flight[i].next := view;
        handle(flight[i].next, flight[i].kind, flight[i].tag, flight[i].bypass,
               flight[i].outcome);
        for w: Way do
          flight[i].write_mask[w] := view[w].poisoned
                                     | !same_entry(view[w], flight[i].next[w]);
        end;
        undefine flight[i].read;
        handle(shadow[flight[i].set], flight[i].kind, flight[i].tag, flight[i].bypass,
               expected);
        if !same_outcome(flight[i].outcome, expected) then
          error "an outcome differs from handling in acceptance order";
        end;
        for w: Way do
          if !same_entry(flight[i].next[w], shadow[flight[i].set][w]) then
            error "a set differs from handling in acceptance order";
          end;
        end;
      end;
    end;
  end;

  -- merge the training write of this edge and check the predictions
  for i := 0 to 3 do
    if i < flight_count then
      if flight[i].age = 6 & flight[i].kind = READ & flight[i].train then
        written := flight[i].train_old;
        written[TRAIN_SLOT] := 1 - written[TRAIN_SLOT];
        write_valid := true;
        write_row := TRAIN_ROW;
        shadow_weights[TRAIN_ROW][TRAIN_SLOT] := 1 - shadow_weights[TRAIN_ROW][TRAIN_SLOT];
      end;
    end;
  end;
  for i := 0 to 3 do
    if i < flight_count then
      if flight[i].age = 0 & flight[i].kind = READ then
        alias r: predict_row; s: predict_slot do
          if write_valid & write_row = r then
            if written[s] != shadow_weights[r][s] then
              error "a prediction missed the training written at its read edge";
            end;
          elsif weights[r][s] != shadow_weights[r][s] then
            error "a prediction read a stale weight";
          end;
        end;
      end;
    end;
  end;

  -- take the outputs sampled at this edge
  if take_response & response_count > 0 then
    if responses[0].hold = 0 then
      for i := 0 to VICTIM_DEPTH - 1 do
        if i < responses[0].older then
          if !victims[i].report & victims[i].set = responses[0].set
             & victims[i].tag = responses[0].tag then
            error "a response left ahead of a victim record of its line";
          end;
        end;
      end;
      for i := 0 to RSP_DEPTH - 2 do
        responses[i] := responses[i + 1];
      end;
      undefine responses[RSP_DEPTH - 1];
      response_count := response_count - 1;
    end;
  end;

  taken_victim := take_victim & victim_count > 0;
  if taken_victim then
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
    for i := 0 to 3 do
      if i < flight_count then
        if !isundefined(flight[i].hold) then
          if flight[i].hold > 0 then flight[i].hold := flight[i].hold - 1; end;
        end;
      end;
    end;
  end;

  -- advance every operation by one edge
  for i := 0 to 3 do
    if i < flight_count then
      alias op: flight[i] do
        switch op.age
        case 0:
          op.read := macro[op.set];

        case 3:
          if (op.outcome.hit & (op.kind = READ | op.kind = WRITEBACK))
             | (op.outcome.victim & op.outcome.victim_dirty) then
            bank_loads := bank_loads + 1;
          end;

        case 4:
          if op.outcome.installed then bank_loads := bank_loads + 1; end;
          if op.outcome.victim then
            push_victim(false, op.set, op.outcome.victim_tag);
          end;
          if op.kind != FILL then
            if response_count = RSP_DEPTH then
              error "response lost, queue full";
            end;
            if op.outcome.victim then
              op.hold := victim_count;
            end;
            responses[response_count].set := op.set;
            responses[response_count].tag := op.tag;
            responses[response_count].hold := op.hold;
            responses[response_count].older := victim_count;
            response_count := response_count + 1;
          end;
          undefine op.hold;

        case 5:
          for w: Way do
            if op.write_mask[w] then
              macro[op.set][w].state := op.next[w].state;
              macro[op.set][w].damaged := false;
              if op.next[w].state = INVALID then
                undefine macro[op.set][w].tag;
              else
                macro[op.set][w].tag := op.next[w].tag;
              end;
            end;
          end;
          if op.kind = FILL & exists w: Way do op.outcome.poison_mask[w] endexists then
            push_victim(true, op.set, 0);
          end;
          undefine op.outcome;
          undefine op.write_mask;
          if op.kind = READ then
            op.train := train;
            if train then
              op.train_old := weights[TRAIN_ROW];
            end;
          end;

        case 6:
          if op.kind = READ & op.train then
            weights[TRAIN_ROW] := written;
          end;

        else
        endswitch;
        op.age := op.age + 1;
      end;
    end;
  end;

  if bank_loads > 1 then
    error "two bank commands loaded at one edge";
  end;

  -- retire operations after E7
  n := 0;
  for i := 0 to 3 do
    if i < flight_count then
      if flight[i].age < LAST_AGE then
        flight[n] := flight[i];
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to 3 do
    if i >= n then undefine flight[i]; end;
  end;
  flight_count := n;

  -- accept at a read-slot edge
  if accept != 0 then
    assert !odd "acceptance at a write-slot edge";
    undefine o;
    o.kind := (accept = 2 ? FILL : kind);
    o.set := set;
    o.tag := tag;
    o.age := 0;
    if o.kind = FILL then
      o.bypass := bypass;
    end;
    flight[flight_count] := o;
    flight_count := flight_count + 1;
  end;

  -- offer the readies for the next edge
  if odd then
    req_ready := response_count + response_reserved() < RSP_DEPTH
                 & victim_count + victim_reserved() < VICTIM_DEPTH;
    fill_ready := victim_count + victim_reserved() + 1 < VICTIM_DEPTH;
  else
    req_ready := false;
    fill_ready := false;
  end;
  odd := !odd;
end;

-- weight choices that matter at this edge
function weight_choice(row: Row; slot: Slot; train: boolean): boolean;
begin
  return ((row = 0 & slot = 0)
          | exists i: 0..3 do
              i < flight_count & flight[i].age = 0 & flight[i].kind = READ
            endexists)
         & (!train
            | exists i: 0..3 do
                i < flight_count & flight[i].age = 5 & flight[i].kind = READ
              endexists);
end;

-- edges without an accepted operation
ruleset row: Row; slot: Slot; train: boolean; take_response: boolean;
        take_victim: boolean do
  rule "idle edge"
    weight_choice(row, slot, train)
  ==>
  begin
    clock(0, READ, 0, 0, false, row, slot, train, take_response, take_victim);
  end;
endruleset;

ruleset kind: Kind; set: Set; tag: Tag; train: boolean; take_response: boolean;
        take_victim: boolean do
  rule "request accepted"
    req_ready & kind != FILL & (set = 0 | kind = READ) & weight_choice(0, 0, train)
  ==>
  begin
    clock(1, kind, set, tag, false, 0, 0, train, take_response, take_victim);
  end;
endruleset;

ruleset set: Set; tag: Tag; bypass: boolean; train: boolean; take_response: boolean;
        take_victim: boolean do
  rule "fill accepted"
    fill_ready & set = 0 & weight_choice(0, 0, train)
  ==>
  begin
    clock(2, FILL, set, tag, bypass, 0, 0, train, take_response, take_victim);
  end;
endruleset;

procedure reset();
begin
  for s: Set do
    for w: Way do
      macro[s][w].state := INVALID;
      macro[s][w].damaged := false;
      undefine macro[s][w].tag;
      shadow[s][w].state := INVALID;
      shadow[s][w].poisoned := false;
      undefine shadow[s][w].tag;
    end;
  end;
  macro[OTHER_SET][0].state := CLEAN;
  macro[OTHER_SET][0].tag := 0;
  shadow[OTHER_SET][0].state := CLEAN;
  shadow[OTHER_SET][0].tag := 0;

  for r: Row do
    for k: Slot do
      weights[r][k] := 0;
      shadow_weights[r][k] := 0;
    end;
  end;
  undefine flight;
  flight_count := 0;
  odd := false;
  req_ready := true;
  fill_ready := true;
  undefine responses;
  response_count := 0;
  undefine victims;
  victim_count := 0;
end;

startstate "clean"
begin
  reset();
end;

ruleset w: Way do
  startstate "uncorrectable error"
  var s: Set;
  begin
    reset();
    s := 0;
    if START_ERROR then
      macro[s][w].damaged := true;
      shadow[s][w].poisoned := true;
    end;
  end;
endruleset;

invariant "trained weights match acceptance order"
  forall r: Row do forall k: Slot do weights[r][k] = shadow_weights[r][k] endforall endforall;

invariant "an idle tag array matches acceptance order"
  flight_count > 0
  | forall s: Set do forall w: Way do
      macro[s][w].damaged = shadow[s][w].poisoned
      & (macro[s][w].damaged
         | (macro[s][w].state = shadow[s][w].state
            & (macro[s][w].state = INVALID | macro[s][w].tag = shadow[s][w].tag)))
    endforall endforall;

-- a held response waits only for records that miss handling can take
invariant "every held response waits on a queued victim record"
  forall i: 0..RSP_DEPTH-1 do
    i >= response_count | responses[i].hold <= victim_count
  endforall;
