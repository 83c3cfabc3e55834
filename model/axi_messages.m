-- AXI read messages of the gather partition

const
  ID_COUNT     : 2;
  SLOT_COUNT   : 4;
  QUEUE_DEPTH  : 2;
  RESET_BUDGET : 2;

  -- Set false to let the fabric keep its reads across a core reset
  FABRIC_DROPS_ON_RESET : true;

type
  id_t       : 0..ID_COUNT-1;
  slot_t     : 0..SLOT_COUNT-1;
  pointer_t  : 0..2*SLOT_COUNT-1;
  request_t  : 0..2*SLOT_COUNT-1;
  toggle_t   : 0..1;
  position_t : 0..QUEUE_DEPTH-1;
  fill_t     : 0..QUEUE_DEPTH;

  slot_state_t : enum { FREE, REQUESTED, FILLED };

  -- A read carries its request number as its address, and the memory
  -- returns the address as data. A read sent before a core reset is
  -- marked stale.
  message_t : record
    address : request_t;
    stale   : boolean;
  end;

  queue_t : record
    fill  : fill_t;
    entry : array [position_t] of message_t;
  end;

var
  -- manager
  slot_state : array [slot_t] of slot_state_t;
  slot_tag   : array [slot_t] of request_t;
  slot_data  : array [slot_t] of request_t;
  head       : pointer_t;
  tail       : pointer_t;
  toggle     : array [id_t] of toggle_t;

  -- address generator and checker
  next_request     : request_t;
  expected_request : request_t;

  -- fabric
  address_queue  : array [id_t] of queue_t;
  response_queue : array [id_t] of queue_t;

  resets_left : 0..RESET_BUDGET;

function occupancy() : 0..SLOT_COUNT;
begin
  return (tail + 2*SLOT_COUNT - head) % (2*SLOT_COUNT);
end;

function age(s : slot_t) : 0..SLOT_COUNT-1;
begin
  return (s + SLOT_COUNT - head % SLOT_COUNT) % SLOT_COUNT;
end;

function requested_count(id : id_t) : 0..SLOT_COUNT;
var count : 0..SLOT_COUNT;
begin
  count := 0;
  for s : slot_t do
    if s % ID_COUNT = id & slot_state[s] = REQUESTED then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function live_in_flight(id : id_t) : 0..2*QUEUE_DEPTH;
var count : 0..2*QUEUE_DEPTH;
begin
  count := 0;
  for p : position_t do
    if p < address_queue[id].fill & !address_queue[id].entry[p].stale then
      count := count + 1;
    endif;
    if p < response_queue[id].fill & !response_queue[id].entry[p].stale then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure push(var queue : queue_t; message : message_t);
begin
  assert queue.fill < QUEUE_DEPTH "third read in flight for one ID";
  queue.entry[queue.fill] := message;
  queue.fill := queue.fill + 1;
end;

procedure pop(var queue : queue_t; var message : message_t);
begin
  message := queue.entry[0];
  for p : position_t do
    if p + 1 < queue.fill then
      queue.entry[p] := queue.entry[p + 1];
    endif;
  endfor;
  queue.fill := queue.fill - 1;
  undefine queue.entry[queue.fill];
end;

procedure clear_manager();
begin
  for s : slot_t do
    slot_state[s] := FREE;
    undefine slot_tag[s];
    undefine slot_data[s];
  endfor;
  for i : id_t do
    toggle[i] := 0;
  endfor;
  head := 0;
  tail := 0;
  next_request := 0;
  expected_request := 0;
end;

startstate "reset"
begin
  clear_manager();
  for i : id_t do
    address_queue[i].fill := 0;
    response_queue[i].fill := 0;
    undefine address_queue[i].entry;
    undefine response_queue[i].entry;
  endfor;
  resets_left := RESET_BUDGET;
end;

-- Send AR for the slot at the tail
rule "send read"
  occupancy() < SLOT_COUNT
==>
var slot : slot_t;
var message : message_t;
begin
  slot := tail % SLOT_COUNT;
  assert slot_state[slot] = FREE "allocated slot is not free";
  slot_state[slot] := REQUESTED;
  slot_tag[slot] := next_request;
  message.address := next_request;
  message.stale := false;
  push(address_queue[slot % ID_COUNT], message);
  next_request := (next_request + 1) % (2*SLOT_COUNT);
  tail := (tail + 1) % (2*SLOT_COUNT);
end;

-- Serve the oldest read of one ID
ruleset id : id_t do
  rule "memory answers"
    address_queue[id].fill > 0 & response_queue[id].fill < QUEUE_DEPTH
  ==>
  var message : message_t;
  begin
    pop(address_queue[id], message);
    push(response_queue[id], message);
  end;
endruleset;

-- Take an R beat, in any order across IDs
ruleset id : id_t do
  rule "R beat"
    response_queue[id].fill > 0
  ==>
  var message : message_t;
  var slot : slot_t;
  begin
    pop(response_queue[id], message);
    assert requested_count(id) > 0 "R beat for an ID with nothing outstanding";
    slot := toggle[id] * ID_COUNT + id;
    assert slot_state[slot] != FILLED "R beat written into a valid slot";
    assert slot_state[slot] = REQUESTED "R beat written into a free slot";
    assert !message.stale "R beat of a read sent before reset";
    assert message.address = slot_tag[slot] "R beat written into another read's slot";
    slot_data[slot] := message.address;
    slot_state[slot] := FILLED;
    toggle[id] := 1 - toggle[id];
  end;
endruleset;

-- Release the head slot to the realigner
rule "read head"
  slot_state[head % SLOT_COUNT] = FILLED
==>
var slot : slot_t;
begin
  slot := head % SLOT_COUNT;
  assert slot_data[slot] = slot_tag[slot] "slot released with another read's data";
  assert slot_tag[slot] = expected_request "slot released out of request order";
  expected_request := (expected_request + 1) % (2*SLOT_COUNT);
  slot_state[slot] := FREE;
  undefine slot_tag[slot];
  undefine slot_data[slot];
  head := (head + 1) % (2*SLOT_COUNT);
end;

-- Apply core reset, which is also ARESETn of the fabric
rule "core reset"
  resets_left > 0
==>
begin
  clear_manager();
  for i : id_t do
    if FABRIC_DROPS_ON_RESET then
      address_queue[i].fill := 0;
      response_queue[i].fill := 0;
      undefine address_queue[i].entry;
      undefine response_queue[i].entry;
    else
      for p : position_t do
        if p < address_queue[i].fill then
          address_queue[i].entry[p].stale := true;
        endif;
        if p < response_queue[i].fill then
          response_queue[i].entry[p].stale := true;
        endif;
      endfor;
    endif;
  endfor;
  resets_left := resets_left - 1;
end;

-- Ownership: allocated slots are exactly those from head to tail
invariant "slot owned outside head to tail"
  forall s : slot_t do
    (age(s) < occupancy())
      = (slot_state[s] != FREE)
  endforall;

-- Ownership: every requested slot has exactly one live read in flight
invariant "live reads do not match requested slots"
  forall i : id_t do
    live_in_flight(i) = requested_count(i)
  endforall;

-- Order: the toggle of an ID names its oldest requested slot
invariant "toggle out of phase"
  forall i : id_t do
    requested_count(i) = 0
    | (slot_state[toggle[i] * ID_COUNT + i] = REQUESTED
       & forall t : toggle_t do
           slot_state[t * ID_COUNT + i] != REQUESTED
           | age(toggle[i] * ID_COUNT + i) <= age(t * ID_COUNT + i)
         endforall)
  endforall;

-- Deadlock: every state can drain without a reset
liveness "drains"
  occupancy() = 0
  & forall i : id_t do
      address_queue[i].fill = 0 & response_queue[i].fill = 0
    endforall;

-- Reachability of the cases that matter
cover "every slot allocated"
  occupancy() = SLOT_COUNT;

cover "younger slot filled while the head waits"
  occupancy() > 1 & slot_state[head % SLOT_COUNT] = REQUESTED
  & exists s : slot_t do slot_state[s] = FILLED endexists;

cover "both reads of one ID answered"
  exists i : id_t do response_queue[i].fill = QUEUE_DEPTH endexists;
