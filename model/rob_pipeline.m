-- Reorder buffer pipeline of the gather partition, one rule per clock cycle

const
  ID_COUNT     : 2;
  SLOT_COUNT   : 4;
  QUEUE_DEPTH  : 2;
  RESET_BUDGET : 2;

type
  id_t       : 0..ID_COUNT-1;
  slot_t     : 0..SLOT_COUNT-1;
  pointer_t  : 0..2*SLOT_COUNT-1;
  request_t  : 0..2*SLOT_COUNT-1;
  toggle_t   : 0..1;
  position_t : 0..QUEUE_DEPTH-1;
  fill_t     : 0..QUEUE_DEPTH;
  choice_t   : 0..ID_COUNT;

  -- The address of a read is its request number, and the memory returns
  -- the address as data, so a beat's data names the read it answers.
  queue_t : record
    fill  : fill_t;
    entry : array [position_t] of request_t;
  end;

  -- AR skid and output registers
  address_t : record
    valid   : boolean;
    slot    : slot_t;
    request : request_t;
  end;

  -- R input register
  beat_t : record
    valid : boolean;
    id    : id_t;
    data  : request_t;
  end;

  -- Output register, skid register, macro read stage
  stage_t : record
    valid : boolean;
    tag   : request_t;
    data  : request_t;
  end;

var
  out_of_reset : boolean;

  -- slot tables
  head       : pointer_t;
  tail       : pointer_t;
  slot_valid : array [slot_t] of boolean;
  tag_store  : array [slot_t] of request_t;
  macro      : array [slot_t] of request_t;
  toggle     : array [id_t] of toggle_t;

  -- AR path
  skid      : address_t;
  address   : address_t;

  -- R path
  beat : beat_t;

  -- read path; the macro output register holds the data of the macro stage
  macro_stage  : stage_t;
  output_stage : stage_t;
  skid_stage   : stage_t;

  -- fabric, one queue per ID
  fabric : array [id_t] of queue_t;

  -- address generator and checker
  next_request     : request_t;
  expected_request : request_t;

  resets_left : 0..RESET_BUDGET;

function occupancy() : 0..SLOT_COUNT;
begin
  return (tail + 2*SLOT_COUNT - head) % (2*SLOT_COUNT);
end;

function age(s : slot_t) : 0..SLOT_COUNT-1;
begin
  return (s + SLOT_COUNT - head % SLOT_COUNT) % SLOT_COUNT;
end;

function allocated(s : slot_t) : boolean;
begin
  return age(s) < occupancy();
end;

-- Slots of one ID that wait for their R beat
function waiting_count(id : id_t) : 0..SLOT_COUNT;
var count : 0..SLOT_COUNT;
begin
  count := 0;
  for s : slot_t do
    if s % ID_COUNT = id & allocated(s) & !slot_valid[s] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Reads of one ID held anywhere between the token and the slot write
function carried_count(id : id_t) : 0..SLOT_COUNT;
var count : 0..SLOT_COUNT;
begin
  count := fabric[id].fill;
  if skid.valid & skid.slot % ID_COUNT = id then
    count := count + 1;
  endif;
  if address.valid & address.slot % ID_COUNT = id then
    count := count + 1;
  endif;
  if beat.valid & beat.id = id then
    count := count + 1;
  endif;
  return count;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.tag;
  undefine stage.data;
end;

procedure clear_address(var register : address_t);
begin
  register.valid := false;
  undefine register.slot;
  undefine register.request;
end;

-- Reset every register, and drop the fabric's reads (ARESETn)
procedure apply_reset();
begin
  out_of_reset := false;
  head := 0;
  tail := 0;
  for s : slot_t do
    slot_valid[s] := false;
    undefine tag_store[s];
    undefine macro[s];
  endfor;
  for i : id_t do
    toggle[i] := 0;
    fabric[i].fill := 0;
    undefine fabric[i].entry;
  endfor;
  clear_address(skid);
  clear_address(address);
  beat.valid := false;
  undefine beat.id;
  undefine beat.data;
  clear_stage(macro_stage);
  clear_stage(output_stage);
  clear_stage(skid_stage);
  next_request := 0;
  expected_request := 0;
end;

startstate "reset"
begin
  apply_reset();
  resets_left := RESET_BUDGET;
end;

rule "core reset"
  resets_left > 0
==>
begin
  apply_reset();
  resets_left := resets_left - 1;
end;

ruleset token_valid : boolean;
        address_ready : boolean;
        response : choice_t;
        output_ready : boolean do
rule "cycle"
  response = ID_COUNT | (out_of_reset & fabric[response].fill > 0)
==>
var token_ready    : boolean;
var accept         : boolean;
var address_fire   : boolean;
var address_load   : boolean;
var write_slot     : slot_t;
var read_slot      : slot_t;
var read_enable    : boolean;
var read_data      : request_t;
var read_tag       : request_t;
var pop            : boolean;
var output_free    : boolean;
var macro_leaves   : boolean;
var next_macro     : stage_t;
var next_output    : stage_t;
var next_skid      : stage_t;
var new_beat       : beat_t;
var id             : id_t;
begin
  -- handshakes seen in this cycle
  token_ready := out_of_reset & !skid.valid & occupancy() < SLOT_COUNT;
  accept := token_valid & token_ready;
  address_fire := address.valid & out_of_reset & address_ready;
  address_load := !address.valid | address_fire;
  read_slot := head % SLOT_COUNT;
  read_enable := slot_valid[read_slot] & !(skid_stage.valid & macro_stage.valid);
  pop := output_stage.valid & output_ready;
  output_free := !output_stage.valid | pop;
  macro_leaves := macro_stage.valid & (output_free | !skid_stage.valid);

  -- check the beat leaving on rob_data
  if pop then
    assert output_stage.data = output_stage.tag "beat leaves with another read's data";
    assert output_stage.tag = expected_request "beat leaves out of request order";
    expected_request := (expected_request + 1) % (2*SLOT_COUNT);
  endif;

  -- read the head slot; the macro returns the word from before this cycle's write
  if read_enable then
    read_data := macro[read_slot];
    read_tag := tag_store[read_slot];
  endif;

  -- write the registered R beat into its slot
  if beat.valid then
    write_slot := toggle[beat.id] * ID_COUNT + beat.id;
    assert allocated(write_slot) "R beat for an ID with nothing outstanding";
    assert !slot_valid[write_slot] "R beat written into a valid slot";
    assert !(read_enable & read_slot = write_slot) "slot read and written in one cycle";
    assert !(skid.valid & skid.slot = write_slot) & !(address.valid & address.slot = write_slot)
      "R beat for a read not yet sent";
    assert beat.data = tag_store[write_slot] "R beat written into another read's slot";
    macro[write_slot] := beat.data;
    slot_valid[write_slot] := true;
    toggle[beat.id] := 1 - toggle[beat.id];
  endif;

  -- free the slot that was read
  if read_enable then
    slot_valid[read_slot] := false;
    undefine tag_store[read_slot];
    undefine macro[read_slot];
    head := (head + 1) % (2*SLOT_COUNT);
  endif;

  -- move the read path
  next_output := output_stage;
  next_skid := skid_stage;
  next_macro := macro_stage;
  if output_free then
    if skid_stage.valid then
      next_output := skid_stage;
      if macro_stage.valid then
        next_skid := macro_stage;
      else
        clear_stage(next_skid);
      endif;
    elsif macro_stage.valid then
      next_output := macro_stage;
    else
      clear_stage(next_output);
    endif;
  else
    if !skid_stage.valid & macro_stage.valid then
      next_skid := macro_stage;
    endif;
  endif;
  if read_enable then
    assert !macro_stage.valid | macro_leaves "macro output overwritten before it moved";
    next_macro.valid := true;
    next_macro.tag := read_tag;
    next_macro.data := read_data;
  elsif macro_leaves then
    clear_stage(next_macro);
  endif;
  output_stage := next_output;
  skid_stage := next_skid;
  macro_stage := next_macro;

  -- fabric returns the oldest read of one ID
  if response < ID_COUNT then
    id := response;
    new_beat.valid := true;
    new_beat.id := id;
    new_beat.data := fabric[id].entry[0];
    for p : position_t do
      if p + 1 < fabric[id].fill then
        fabric[id].entry[p] := fabric[id].entry[p + 1];
      endif;
    endfor;
    fabric[id].fill := fabric[id].fill - 1;
    undefine fabric[id].entry[fabric[id].fill];
    beat := new_beat;
  else
    beat.valid := false;
    undefine beat.id;
    undefine beat.data;
  endif;

  -- fabric takes the AR
  if address_fire then
    id := address.slot % ID_COUNT;
    assert fabric[id].fill < QUEUE_DEPTH "third read in flight for one ID";
    fabric[id].entry[fabric[id].fill] := address.request;
    fabric[id].fill := fabric[id].fill + 1;
  endif;

  -- AR output and skid registers
  if address_load then
    if skid.valid then
      address := skid;
      clear_address(skid);
    elsif accept then
      address.valid := true;
      address.slot := tail % SLOT_COUNT;
      address.request := next_request;
    else
      clear_address(address);
    endif;
  elsif accept then
    skid.valid := true;
    skid.slot := tail % SLOT_COUNT;
    skid.request := next_request;
  endif;

  -- allocate the tail slot
  if accept then
    assert !allocated(tail % SLOT_COUNT) "allocated slot is not free";
    tag_store[tail % SLOT_COUNT] := next_request;
    tail := (tail + 1) % (2*SLOT_COUNT);
    next_request := (next_request + 1) % (2*SLOT_COUNT);
  endif;

  out_of_reset := true;
end;
endruleset;

-- Ownership: a waiting slot has exactly one read in flight
invariant "reads in flight do not match waiting slots"
  forall i : id_t do
    carried_count(i) = waiting_count(i)
  endforall;

-- Ownership: only allocated slots are valid
invariant "valid slot outside head to tail"
  forall s : slot_t do
    !slot_valid[s] | allocated(s)
  endforall;

-- Ownership: the read path holds at most three beats, oldest first
invariant "read path out of order"
  (!skid_stage.valid | output_stage.valid)
  & (!(output_stage.valid & skid_stage.valid) | skid_stage.tag = (output_stage.tag + 1) % (2*SLOT_COUNT))
  & (!(macro_stage.valid & skid_stage.valid) | macro_stage.tag = (skid_stage.tag + 1) % (2*SLOT_COUNT))
  & (!(macro_stage.valid & output_stage.valid & !skid_stage.valid)
     | macro_stage.tag = (output_stage.tag + 1) % (2*SLOT_COUNT));

-- Order: the toggle of an ID names its oldest waiting slot
invariant "toggle out of phase"
  forall i : id_t do
    waiting_count(i) = 0
    | (allocated(toggle[i] * ID_COUNT + i) & !slot_valid[toggle[i] * ID_COUNT + i]
       & forall t : toggle_t do
           !(allocated(t * ID_COUNT + i) & !slot_valid[t * ID_COUNT + i])
           | age(toggle[i] * ID_COUNT + i) <= age(t * ID_COUNT + i)
         endforall)
  endforall;

-- Deadlock: every state can drain without a reset
liveness "drains"
  occupancy() = 0
  & !skid.valid & !address.valid & !beat.valid
  & !macro_stage.valid & !output_stage.valid & !skid_stage.valid
  & forall i : id_t do fabric[i].fill = 0 endforall;

-- Reachability of the cases that matter
cover "every slot allocated"
  occupancy() = SLOT_COUNT;

cover "read path full"
  macro_stage.valid & skid_stage.valid & output_stage.valid;

cover "both reads of one ID in the fabric"
  exists i : id_t do fabric[i].fill = QUEUE_DEPTH endexists;

cover "younger slot filled while the head waits"
  occupancy() > 1 & !slot_valid[head % SLOT_COUNT]
  & exists s : slot_t do slot_valid[s] endexists;

cover "skid register holds a read"
  skid.valid & address.valid;
