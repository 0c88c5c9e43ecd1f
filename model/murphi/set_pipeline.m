-- ============================================================================
-- set_pipeline.m : lookup, stream and install pipeline on two sets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design choices
-- ----------------------------------------------------------------------------

-- Addresses 0 and 1 map to set 0, address 2 to set 1. Way 0 is in bank 0
-- and way 1 in bank 1. Both switches are true in the checked design.
const
  SETS        : 2;
  WAYS        : 2;
  QUEUE_SIZE  : 2;
  ADDRESSES   : 3;
  PAIRS       : 3;
  CONTEXTS    : 2;

  PIN_LOOKUP_STAGE   : true;   -- victim choice also skips the chain in stage W
  TAG_PORT_WAIT      : true;   -- install uses the tag macros only with F empty

type
  SetId     : 0..SETS-1;
  Way       : 0..WAYS-1;
  Bank      : 0..1;
  AddressId : 0..ADDRESSES-1;
  FetchIn   : 0..ADDRESSES;          -- ADDRESSES means no fetch
  PairId    : 0..PAIRS-1;
  ContextId : 0..CONTEXTS-1;
  LineIndex : 0..1;
  LineCount : 1..2;
  Generation: 0..1;
  QueueIndex: 0..QUEUE_SIZE-1;
  QueueCount: 0..QUEUE_SIZE;

  LineData : record
    address    : AddressId;
    pair       : PairId;
    generation : Generation;
    index      : LineIndex;
  end;

  ValidEntry : record
    valid   : boolean;
    context : ContextId;
    head    : Way;
  end;

  TagEntry : record
    tag     : AddressId;
    count   : LineCount;
    next    : Way;
  end;

  Lookup : record
    valid   : boolean;
    hit     : boolean;
    flushed : boolean;
    set     : SetId;
    address : AddressId;
    context : ContextId;
    pair    : PairId;
    generation : Generation;
    head    : Way;
    count   : LineCount;
    next    : Way;
  end;

  Chain : record
    valid   : boolean;
    set     : SetId;
    address : AddressId;
    pair    : PairId;
    generation : Generation;
    head    : Way;
    count   : LineCount;
    next    : Way;
    index   : LineIndex;
  end;

  BuildPhase : enum { B_IDLE, B_HOLD, B_VICTIM, B_DATA, B_TAG, B_VALID, B_END };

  Build : record
    phase     : BuildPhase;
    set       : SetId;
    address   : AddressId;
    context   : ContextId;
    pair      : PairId;
    generation: Generation;
    count     : LineCount;
    head_bank : Bank;
    flushed   : boolean;
    head      : Way;
    next      : Way;
  end;

  Event : enum { NO_EVENT, TEMPLATE_WRITE, CONTEXT_SWITCH, RECYCLE_ONLY, REDIRECT_ONLY, RECYCLE_AND_REDIRECT };

var
  -- arrays
  valid_array : array [SetId] of array [Way] of ValidEntry;
  tags        : array [SetId] of array [Way] of TagEntry;
  data        : array [SetId] of array [Way] of LineData;

  -- context table
  context_used : array [ContextId] of boolean;
  context_pair : array [ContextId] of PairId;
  current      : ContextId;
  templates    : Generation;

  -- lookup pipeline
  fetch_ready : boolean;
  f_valid     : boolean;
  f_address   : AddressId;
  w_stage     : Lookup;
  queue       : array [QueueIndex] of Lookup;
  queue_count : QueueCount;

  -- stream and miss path
  chain0, chain1 : Chain;
  last_bank      : Bank;
  head_cracked   : boolean;
  builder        : Build;

  -- environment
  inputs_allowed : boolean;
  drained_tick   : boolean;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function set_of(address : AddressId) : SetId;
begin
  if address = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function bank_of(way : Way) : Bank;
begin
  return way / (WAYS / 2);
end;

-- Cracking a block by another pair or template gives another length.
function lines_of(address : AddressId; pair : PairId; generation : Generation) : LineCount;
begin
  return 1 + (address + pair + generation) % 2;
end;

function chain_way(c : Chain; index : LineIndex) : Way;
begin
  if index = 0 then
    return c.head;
  else
    return c.next;
  endif;
end;

function lookup_holds(l : Lookup; s : SetId; w : Way) : boolean;
begin
  return l.valid & l.hit & l.set = s &
         (l.head = w | (l.count = 2 & l.next = w));
end;

function chain_holds(c : Chain; s : SetId; w : Way) : boolean;
begin
  return c.valid & c.set = s & (c.head = w | (c.count = 2 & c.next = w));
end;

function held(s : SetId; w : Way) : boolean;
begin
  if PIN_LOOKUP_STAGE & lookup_holds(w_stage, s, w) then
    return true;
  endif;
  for i : QueueIndex do
    if i < queue_count & lookup_holds(queue[i], s, w) then
      return true;
    endif;
  endfor;
  return chain_holds(chain0, s, w) | chain_holds(chain1, s, w);
end;

function is_head(s : SetId; w : Way) : boolean;
begin
  return valid_array[s][w].valid & valid_array[s][w].head = w;
end;

function build_owns(s : SetId; w : Way) : boolean;
begin
  return (builder.phase = B_DATA | builder.phase = B_TAG |
          builder.phase = B_VALID) &
         builder.set = s &
         (builder.head = w | (builder.count = 2 & builder.next = w));
end;

function free_way(s : SetId; w : Way) : boolean;
begin
  return !valid_array[s][w].valid & !held(s, w);
end;

-- a free way, or a line of a chain that may be evicted
function spare_way(s : SetId; w : Way) : boolean;
begin
  return free_way(s, w) |
         (valid_array[s][w].valid & !held(s, valid_array[s][w].head));
end;

procedure check_line(s : SetId; w : Way; c : Chain; index : LineIndex);
begin
  assert !isundefined(data[s][w].address) "stream reads a way that was never written";
  assert data[s][w].address = c.address & data[s][w].pair = c.pair &
         data[s][w].generation = c.generation &
         data[s][w].index = index "hit delivers a line of another block";
end;

procedure clear_line(s : SetId; w : Way);
begin
  valid_array[s][w].valid := false;
  undefine valid_array[s][w].context;
  undefine valid_array[s][w].head;
end;

procedure clear_lookup(var l : Lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_chain(var c : Chain);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_build();
begin
  undefine builder;
  builder.phase := B_IDLE;
end;

procedure mark_flush();
begin
  for i : QueueIndex do
    if i < queue_count then
      queue[i].flushed := true;
    endif;
  endfor;
  if builder.phase != B_IDLE & builder.phase != B_END then
    builder.flushed := true;
  endif;
end;

procedure pop_queue();
begin
  if queue_count = 2 then
    queue[0] := queue[1];
  else
    clear_lookup(queue[0]);
  endif;
  clear_lookup(queue[QUEUE_SIZE - 1]);
  queue_count := queue_count - 1;
end;

-- Stream reads one line, and a second one from the other bank.
procedure stream_step();
var
  first_way  : Way;
  second_way : Way;
begin
  if !chain0.valid then
    return;
  endif;

  first_way := chain_way(chain0, chain0.index);
  check_line(chain0.set, first_way, chain0, chain0.index);
  last_bank := bank_of(first_way);

  if chain0.index + 1 < chain0.count then
    chain0.index := chain0.index + 1;
    second_way := chain0.next;
    if bank_of(second_way) != bank_of(first_way) then
      check_line(chain0.set, second_way, chain0, 1);
      last_bank := bank_of(second_way);
      assert chain0.count = lines_of(chain0.address, chain0.pair, chain0.generation) "chain length differs from the block";
      chain0 := chain1;
      clear_chain(chain1);
    endif;
  else
    assert chain0.count = lines_of(chain0.address, chain0.pair, chain0.generation) "chain length differs from the block";
    chain0 := chain1;
    clear_chain(chain1);
    if chain0.valid then
      second_way := chain0.head;
      if bank_of(second_way) != bank_of(first_way) then
        check_line(chain0.set, second_way, chain0, 0);
        last_bank := bank_of(second_way);
        if chain0.count = 1 then
          assert lines_of(chain0.address, chain0.pair, chain0.generation) = 1 "chain length differs from the block";
          clear_chain(chain0);
        else
          chain0.index := 1;
        endif;
      endif;
    endif;
  endif;
end;

-- install steps
procedure build_step(fetch_busy : boolean; stream_busy : boolean);
var
  s          : SetId;
  other_bank : Bank;
  head_found : boolean;
  next_found : boolean;
  evicted    : boolean;
begin
  if builder.phase = B_IDLE | builder.phase = B_END then
    return;
  endif;
  s := builder.set;
  switch builder.phase
  case B_HOLD:
    -- tag read, lookups held
    -- Stage T owns the tag port at every edge where F is full.
    if !fetch_busy | !TAG_PORT_WAIT then
      assert !fetch_busy "tag macro claimed by lookup and install";
      if exists w : Way do
           is_head(s, w) & valid_array[s][w].context = builder.context &
           tags[s][w].tag = builder.address
         endexists then
        clear_build();
        builder.phase := B_END;
      else
        builder.phase := B_VICTIM;
      endif;
    endif;

  case B_VICTIM:
    other_bank := 1 - builder.head_bank;
    head_found := false;
    next_found := builder.count = 1;
    for w : Way do
      if !head_found & bank_of(w) = builder.head_bank & free_way(s, w) then
        builder.head := w;
        head_found := true;
      endif;
      if !next_found & bank_of(w) = other_bank & free_way(s, w) then
        builder.next := w;
        next_found := true;
      endif;
    endfor;
    if head_found & next_found then
      builder.phase := B_DATA;
    elsif !(exists w : Way do
              bank_of(w) = builder.head_bank & spare_way(s, w)
            endexists) |
          !(builder.count = 1 |
            exists w : Way do
              bank_of(w) = other_bank & spare_way(s, w)
            endexists) then
      -- too few ways can be freed, so drop before evicting
      clear_build();
      builder.phase := B_END;
    else
      undefine builder.head;
      undefine builder.next;
      -- evict one unheld chain that has a line in a short bank
      evicted := false;
      for h : Way do
        if !evicted & is_head(s, h) & !held(s, h) &
           exists w : Way do
             valid_array[s][w].valid & valid_array[s][w].head = h &
             ((!head_found & bank_of(w) = builder.head_bank) |
              (!next_found & bank_of(w) = other_bank))
           endexists then
          for w : Way do
            if valid_array[s][w].valid & valid_array[s][w].head = h then
              clear_line(s, w);
            endif;
          endfor;
          evicted := true;
        endif;
      endfor;
    endif;

  case B_DATA:
    -- data and link writes only while the stream is idle
    if !stream_busy then
      data[s][builder.head].address := builder.address;
      data[s][builder.head].pair := builder.pair;
      data[s][builder.head].generation := builder.generation;
      data[s][builder.head].index := 0;
      if builder.count = 2 then
        data[s][builder.next].address := builder.address;
        data[s][builder.next].pair := builder.pair;
        data[s][builder.next].generation := builder.generation;
        data[s][builder.next].index := 1;
      endif;
      builder.phase := B_TAG;
    endif;

  case B_TAG:
    -- read-modify-write of the head's tag word, with lookups held
    if fetch_busy & TAG_PORT_WAIT then
      return;
    endif;
    assert !fetch_busy "tag macro claimed by lookup and install";
    tags[s][builder.head].tag := builder.address;
    tags[s][builder.head].count := builder.count;
    if builder.count = 2 then
      tags[s][builder.head].next := builder.next;
    else
      undefine tags[s][builder.head].next;
    endif;
    builder.phase := B_VALID;

  case B_VALID:
    -- all lines of the chain in one cycle
    if !builder.flushed then
      valid_array[s][builder.head].valid := true;
      valid_array[s][builder.head].context := builder.context;
      valid_array[s][builder.head].head := builder.head;
      if builder.count = 2 then
        valid_array[s][builder.next].valid := true;
        valid_array[s][builder.next].context := builder.context;
        valid_array[s][builder.next].head := builder.head;
      endif;
    endif;
    clear_build();
    builder.phase := B_END;

  else
  endswitch;
end;

procedure apply_template_write();
begin
  templates := 1 - templates;
  for s : SetId do
    for w : Way do
      clear_line(s, w);
    endfor;
  endfor;
  mark_flush();
end;

procedure apply_recycle();
var
  victim   : ContextId;
  new_pair : PairId;
  found    : boolean;
begin
  victim := 1 - current;
  found := false;
  for p : PairId do
    if !found &
       !(context_used[current] & context_pair[current] = p) &
       !(context_used[victim] & context_pair[victim] = p) then
      new_pair := p;
      found := true;
    endif;
  endfor;
  context_used[victim] := true;
  context_pair[victim] := new_pair;
  current := victim;
  for s : SetId do
    for w : Way do
      if valid_array[s][w].valid & valid_array[s][w].context = victim then
        clear_line(s, w);
      endif;
    endfor;
  endfor;
  mark_flush();
end;

procedure apply_redirect();
begin
  f_valid := false;
  undefine f_address;
  clear_lookup(w_stage);
  for i : QueueIndex do
    clear_lookup(queue[i]);
  endfor;
  queue_count := 0;
  clear_chain(chain0);
  clear_chain(chain1);
  head_cracked := false;
  clear_build();
end;

-- Ways that nothing refers to lose their contents, to keep the state space small.
procedure forget_free_ways();
begin
  for s : SetId do
    for w : Way do
      if !valid_array[s][w].valid & !held(s, w) & !build_owns(s, w) &
         !lookup_holds(w_stage, s, w) then
        undefine data[s][w];
        undefine tags[s][w];
      endif;
    endfor;
  endfor;
end;

function drained() : boolean;
begin
  return !f_valid & !w_stage.valid & queue_count = 0 & !chain0.valid &
         builder.phase = B_IDLE;
end;

function crack_possible() : boolean;
begin
  return queue_count > 0 & !queue[0].hit & !head_cracked &
         !chain0.valid & !chain1.valid & builder.phase = B_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  for s : SetId do
    for w : Way do
      clear_line(s, w);
      undefine tags[s][w];
      undefine data[s][w];
    endfor;
  endfor;

  context_used[0] := true;
  context_pair[0] := 0;
  context_used[1] := false;
  undefine context_pair[1];
  current := 0;
  templates := 0;

  fetch_ready := true;
  f_valid := false;
  undefine f_address;
  clear_lookup(w_stage);
  for i : QueueIndex do
    clear_lookup(queue[i]);
  endfor;
  queue_count := 0;

  clear_chain(chain0);
  clear_chain(chain1);
  last_bank := 0;
  head_cracked := false;
  clear_build();

  inputs_allowed := true;
  drained_tick := false;
end;

-- ----------------------------------------------------------------------------
-- core_clk edge
-- ----------------------------------------------------------------------------

ruleset fetch : FetchIn; event : Event do
rule "core_clk edge"
  (fetch != ADDRESSES -> fetch_ready & inputs_allowed) &
  (event != NO_EVENT -> inputs_allowed) &
  (event = CONTEXT_SWITCH -> context_used[1 - current])
==>
var
  old_f_valid   : boolean;
  old_f_address : AddressId;
  old_w         : Lookup;
  new_w         : Lookup;
  stream_busy   : boolean;
  s             : SetId;
  found         : boolean;
  crack         : boolean;
begin
  crack := crack_possible();
  old_f_valid := f_valid;
  if f_valid then
    old_f_address := f_address;
  endif;
  old_w := w_stage;
  stream_busy := chain0.valid;

  -- T: tag and valid read, context captured
  clear_lookup(new_w);
  if old_f_valid then
    s := set_of(old_f_address);
    new_w.valid := true;
    new_w.flushed := false;
    new_w.set := s;
    new_w.address := old_f_address;
    new_w.context := current;
    new_w.pair := context_pair[current];
    new_w.generation := templates;
    found := false;
    for w : Way do
      if !found & is_head(s, w) & valid_array[s][w].context = current &
         tags[s][w].tag = old_f_address then
        found := true;
        new_w.head := w;
        new_w.count := tags[s][w].count;
        if tags[s][w].count = 2 then
          new_w.next := tags[s][w].next;
        endif;
      endif;
    endfor;
    new_w.hit := found;
  endif;

  -- D: stream reads held chains
  stream_step();

  -- install step
  build_step(old_f_valid, stream_busy);

  -- miss leaves the queue once its install has ended
  if builder.phase = B_END then
    assert queue_count > 0 & !queue[0].hit & head_cracked "install without its miss";
    pop_queue();
    head_cracked := false;
    clear_build();
  endif;

  -- stream takes the next hit
  if queue_count > 0 & queue[0].hit & !chain1.valid then
    if !chain0.valid then
      chain0.valid := true;
      chain0.set := queue[0].set;
      chain0.address := queue[0].address;
      chain0.pair := queue[0].pair;
      chain0.generation := queue[0].generation;
      chain0.head := queue[0].head;
      chain0.count := queue[0].count;
      if queue[0].count = 2 then
        chain0.next := queue[0].next;
      endif;
      chain0.index := 0;
    else
      chain1.valid := true;
      chain1.set := queue[0].set;
      chain1.address := queue[0].address;
      chain1.pair := queue[0].pair;
      chain1.generation := queue[0].generation;
      chain1.head := queue[0].head;
      chain1.count := queue[0].count;
      if queue[0].count = 2 then
        chain1.next := queue[0].next;
      endif;
      chain1.index := 0;
    endif;
    pop_queue();
  endif;

  -- W: outcome entry written
  if old_w.valid then
    assert queue_count < QUEUE_SIZE "outcome queue overflow";
    queue[queue_count] := old_w;
    queue_count := queue_count + 1;
  endif;
  w_stage := new_w;

  -- cracker delivers the miss at the head and the builder collects it
  if crack then
    head_cracked := true;
    builder.phase := B_HOLD;
    builder.set := queue[0].set;
    builder.address := queue[0].address;
    builder.context := queue[0].context;
    builder.pair := queue[0].pair;
    builder.generation := templates;
    builder.count := lines_of(queue[0].address, queue[0].pair, templates);
    builder.head_bank := 1 - last_bank;
    builder.flushed := queue[0].flushed;
    if builder.count = 1 then
      last_bank := builder.head_bank;
    else
      last_bank := 1 - builder.head_bank;
    endif;
  endif;

  -- F: fetch register
  if fetch != ADDRESSES then
    f_valid := true;
    f_address := fetch;
  else
    f_valid := false;
    undefine f_address;
  endif;

  -- pair update, then redirect
  switch event
  case TEMPLATE_WRITE:
    apply_template_write();
  case CONTEXT_SWITCH:
    current := 1 - current;
  case RECYCLE_ONLY:
    apply_recycle();
  case REDIRECT_ONLY:
    apply_redirect();
  case RECYCLE_AND_REDIRECT:
    apply_recycle();
    apply_redirect();
  else
  endswitch;

  fetch_ready := (f_valid ? 1 : 0) + (w_stage.valid ? 1 : 0) + queue_count < QUEUE_SIZE &
                 builder.phase != B_HOLD & builder.phase != B_TAG;

  forget_free_ways();
end;
endruleset;

-- Once the inputs stop, a pipeline that stops changing before it has drained
-- is reported by the stuttering deadlock check. The drained state ticks.
rule "inputs stop"
  inputs_allowed
==>
begin
  inputs_allowed := false;
end;

rule "drained"
  !inputs_allowed & drained()
==>
begin
  drained_tick := !drained_tick;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "valid lines hold their context's pair"
  forall s : SetId do forall w : Way do
    valid_array[s][w].valid ->
      (!isundefined(data[s][w].address) &
       context_used[valid_array[s][w].context] &
       data[s][w].pair = context_pair[valid_array[s][w].context] &
       data[s][w].generation = templates &
       set_of(data[s][w].address) = s)
  end end;

invariant "valid chains are whole"
  forall s : SetId do forall w : Way do
    is_head(s, w) ->
      (data[s][w].index = 0 & tags[s][w].tag = data[s][w].address &
       tags[s][w].count = lines_of(data[s][w].address, data[s][w].pair,
                                   data[s][w].generation) &
       (tags[s][w].count = 2 ->
          (valid_array[s][tags[s][w].next].valid &
           valid_array[s][tags[s][w].next].head = w &
           data[s][tags[s][w].next].address = data[s][w].address &
           data[s][tags[s][w].next].pair = data[s][w].pair &
           data[s][tags[s][w].next].generation = data[s][w].generation &
           data[s][tags[s][w].next].index = 1)))
  end end;

invariant "continuation lines belong to a valid head"
  forall s : SetId do forall w : Way do
    valid_array[s][w].valid -> is_head(s, valid_array[s][w].head)
  end end;

invariant "one head for an address and context in a set"
  forall s : SetId do forall w : Way do forall v : Way do
    (w < v & is_head(s, w) & is_head(s, v) &
     valid_array[s][w].context = valid_array[s][v].context) ->
      tags[s][w].tag != tags[s][v].tag
  end end end;

invariant "held chains keep their lines"
  forall i : QueueIndex do
    (i < queue_count & queue[i].hit) ->
      (data[queue[i].set][queue[i].head].address = queue[i].address &
       data[queue[i].set][queue[i].head].pair = queue[i].pair &
       data[queue[i].set][queue[i].head].generation = queue[i].generation &
       data[queue[i].set][queue[i].head].index = 0 &
       (queue[i].count = 2 ->
          (data[queue[i].set][queue[i].next].address = queue[i].address &
           data[queue[i].set][queue[i].next].pair = queue[i].pair &
           data[queue[i].set][queue[i].next].generation = queue[i].generation &
           data[queue[i].set][queue[i].next].index = 1)))
  end;
