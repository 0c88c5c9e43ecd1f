-- ============================================================================
-- rp_handshake.m : register-port handshake across rp_clk and core_clk
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Design choices
-- ----------------------------------------------------------------------------

-- The checked design uses the values below. Each of the first four set to
-- false, or QUIET_EDGES set to 0, makes the model fail. ACK_SYNC_NO_RESET
-- passes either way.
const
  CORE_DROP_STICKY : true;   -- core remembers a request that fell while it waited
  FRONT_QUIET      : true;   -- front end waits out the crossing after rp_rst_n
  CORE_HOLDOFF     : true;   -- core serves nothing until its ack low is seen
  RDATA_REGISTERED : true;   -- rp_rdata is a front-end register
  QUIET_EDGES      : 1;      -- extra rp_clk edges held in F_QUIET
  ACK_SYNC_NO_RESET: true;   -- rp_rst_n leaves the ack synchronizer alone

type
  Address   : 0..1;
  Value     : 0..1;
  ValueSet  : array [Value] of boolean;

  MasterPhase : enum { M_IDLE, M_WAIT, M_DONE };
  FrontPhase  : enum { F_QUIET, F_IDLE, F_BUSY, F_DONE, F_DROP };
  CorePhase   : enum { C_HOLD, C_IDLE, C_BUSY, C_ACK };

var
  -- reset control
  resets_allowed : boolean;

  -- master on rp_clk
  m_phase  : MasterPhase;
  m_req    : boolean;
  m_write  : boolean;
  m_addr   : Address;
  m_wdata  : Value;
  m_rdata  : Value;

  -- front end on rp_clk
  f_phase  : FrontPhase;
  f_req    : boolean;
  f_ack    : boolean;
  f_rdata  : Value;
  f_quiet  : 0..QUIET_EDGES;
  f_age    : 0..1;
  a1, a2   : boolean;

  -- holding registers, no reset
  h_write  : boolean;
  h_addr   : Address;
  h_wdata  : Value;
  d_rdata  : Value;

  -- core on core_clk
  c_phase   : CorePhase;
  c_ack     : boolean;
  c_dropped : boolean;
  r1, r2    : boolean;
  op_write  : boolean;
  op_addr   : Address;
  op_wdata  : Value;
  template  : Value;
  control   : Value;

  -- checker state
  allowed   : array [Address] of ValueSet;
  served    : boolean;
  h_current, op_current, d_current, f_current : boolean;
  r2_stale, a2_stale : boolean;
  m_sampled : boolean;
  core_reset_seen : boolean;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function read_register(address : Address) : Value;
begin
  if address = 0 then
    return template;
  else
    return control;
  endif;
end;

procedure write_register(address : Address; data : Value);
begin
  if address = 0 then
    template := data;
  else
    control := data;
  endif;
end;

-- The core reacts to a new request level within four core_clk cycles
-- (4.7 ns), so within two rp_clk cycles it has settled on it.
function core_settled() : boolean;
begin
  return r1 = f_req & r2 = f_req &
         !(c_phase = C_IDLE & r2) &
         !(c_phase = C_ACK & !r2) &
         !(c_phase = C_BUSY & !r2 & CORE_DROP_STICKY & !c_dropped);
end;

procedure clear_set(var s : ValueSet);
begin
  for v : Value do
    s[v] := false;
  endfor;
end;

procedure master_idle();
begin
  m_phase := M_IDLE;
  m_req := false;
  undefine m_write;
  undefine m_addr;
  undefine m_wdata;
  undefine m_rdata;
  m_sampled := false;
end;

procedure core_reset();
begin
  if CORE_HOLDOFF then
    c_phase := C_HOLD;
  else
    c_phase := C_IDLE;
  endif;
  c_ack := false;
  undefine c_dropped;
  r1 := false;
  r2 := false;
  r2_stale := false;
  undefine op_write;
  undefine op_addr;
  undefine op_wdata;
  op_current := false;
  control := 1;
end;

-- ----------------------------------------------------------------------------
-- Power-up
-- ----------------------------------------------------------------------------

-- Holding registers and the template store start at any value.
ruleset t : Value; d : Value; hw : boolean; ha : Address; hd : Value do
startstate "power up"
begin
  resets_allowed := true;
  master_idle();

  f_phase := F_IDLE;
  f_req := false;
  f_ack := false;
  f_rdata := d;
  undefine f_quiet;
  f_age := 1;
  a1 := false;
  a2 := false;
  a2_stale := false;
  h_write := hw;
  h_addr := ha;
  h_wdata := hd;
  d_rdata := d;

  template := t;
  core_reset();
  c_phase := C_IDLE;

  for address : Address do
    clear_set(allowed[address]);
  endfor;
  allowed[0][t] := true;
  allowed[1][1] := true;
  served := false;
  core_reset_seen := false;
  h_current := false;
  d_current := false;
  f_current := false;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- rp_clk edge
-- ----------------------------------------------------------------------------

-- The master and the front end see each other's values from before the edge.
ruleset issue : boolean; write : boolean; address : Address; data : Value do
rule "rp_clk edge"
  (f_age = 0 | core_settled()) &
  (issue -> m_phase = M_IDLE) &
  (!issue -> (!write & address = 0 & data = 0))
==>
var
  old_req   : boolean;
  old_ack   : boolean;
  old_rdata : Value;
  old_a1    : boolean;
  old_a2    : boolean;
  old_stale : boolean;
  old_f_req : boolean;
begin
  old_f_req := f_req;
  old_req := m_req;
  old_ack := f_ack;
  old_rdata := f_rdata;
  old_a1 := a1;
  old_a2 := a2;
  old_stale := a2_stale;

  -- master
  switch m_phase
  case M_IDLE:
    if issue then
      m_phase := M_WAIT;
      m_req := true;
      m_write := write;
      m_addr := address;
      m_wdata := data;
      served := false;
      core_reset_seen := false;
      h_current := false;
      op_current := false;
      d_current := false;
      f_current := false;
      if write then
        allowed[address][data] := true;
      endif;
    endif;

  case M_WAIT:
    if old_ack then
      assert served "acknowledge without the access carried out";
      if m_write then
        -- A core reset inside the handshake may have undone the write.
        clear_set(allowed[m_addr]);
        allowed[m_addr][m_wdata] := true;
        if m_addr = 1 & core_reset_seen then
          allowed[1][1] := true;
        endif;
      else
        if RDATA_REGISTERED then
          assert f_current "read data from another request";
          m_rdata := old_rdata;
        else
          assert d_current "read data from another request";
          m_rdata := d_rdata;
        endif;
        m_sampled := true;
      endif;
      m_phase := M_DONE;
      m_req := false;
    endif;

  case M_DONE:
    if !old_ack then
      master_idle();
    elsif m_sampled & RDATA_REGISTERED then
      assert m_rdata = old_rdata "rp_rdata changed while rp_ack high";
    elsif m_sampled then
      assert m_rdata = d_rdata "rp_rdata changed while rp_ack high";
    endif;
  endswitch;

  -- acknowledge synchronizer
  a2 := old_a1;
  a2_stale := false;
  a1 := c_ack;

  -- front end
  switch f_phase
  case F_QUIET:
    if f_quiet = QUIET_EDGES then
      f_phase := F_IDLE;
      undefine f_quiet;
    else
      f_quiet := f_quiet + 1;
    endif;

  case F_IDLE:
    if old_req & !old_a2 then
      h_write := m_write;
      h_addr := m_addr;
      h_wdata := m_wdata;
      h_current := true;
      r2_stale := r2;
      f_req := true;
      f_phase := F_BUSY;
    endif;

  case F_BUSY:
    assert old_req "request withdrawn before rp_ack";
    if old_a2 then
      if RDATA_REGISTERED then
        assert !old_stale "read data captured while changing";
        f_rdata := d_rdata;
        f_current := d_current;
      endif;
      f_ack := true;
      f_phase := F_DONE;
    endif;

  case F_DONE:
    if !old_req then
      f_req := false;
      f_phase := F_DROP;
    endif;

  case F_DROP:
    assert !old_req "new request before rp_ack fell";
    if !old_a2 then
      f_ack := false;
      f_phase := F_IDLE;
    endif;
  endswitch;

  if f_req != old_f_req then
    f_age := 0;
  else
    f_age := 1;
  endif;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- core_clk edge
-- ----------------------------------------------------------------------------

-- grant is false while a long form holds the template store.
ruleset grant : boolean do
rule "core_clk edge"
  (!grant -> c_phase = C_BUSY)
==>
var
  old_r2    : boolean;
  old_stale : boolean;
  data      : Value;
begin
  old_r2 := r2;
  old_stale := r2_stale;

  -- request synchronizer
  r2 := r1;
  r2_stale := false;
  r1 := f_req;

  switch c_phase
  case C_HOLD:
    -- Sixteen core_clk cycles after reset let the dropped acknowledge reach
    -- the second rp_clk stage before read data can change again.
    if !a1 & !a2 then
      c_phase := C_IDLE;
    endif;

  case C_IDLE:
    if old_r2 then
      assert !old_stale "holding registers changed under a live request";
      op_write := h_write;
      op_addr := h_addr;
      op_wdata := h_wdata;
      op_current := h_current;
      c_dropped := false;
      c_phase := C_BUSY;
    endif;

  case C_BUSY:
    if !old_r2 & CORE_DROP_STICKY then
      c_dropped := true;
    endif;
    if grant then
      if op_write then
        write_register(op_addr, op_wdata);
      else
        data := read_register(op_addr);
        if op_current then
          assert allowed[op_addr][data] "read returns a value never written";
        endif;
        if data != d_rdata then
          a2_stale := a2;
        endif;
        d_rdata := data;
        d_current := op_current;
      endif;
      if op_current then
        served := true;
      endif;
      undefine op_write;
      undefine op_addr;
      undefine op_wdata;
      op_current := false;
      if c_dropped | (!old_r2 & CORE_DROP_STICKY) then
        c_phase := C_IDLE;
      else
        c_ack := true;
        c_phase := C_ACK;
      endif;
      undefine c_dropped;
    endif;

  case C_ACK:
    if !old_r2 then
      c_ack := false;
      c_phase := C_IDLE;
    endif;
  endswitch;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

-- keep is a master outside rp_rst_n that holds its request through the reset.
ruleset keep : boolean do
rule "rp_rst_n pulse"
  resets_allowed & (f_age = 0 | core_settled())
==>
begin
  if f_req then
    f_age := 0;
  endif;
  if FRONT_QUIET then
    f_phase := F_QUIET;
    f_quiet := 0;
  else
    f_phase := F_IDLE;
    undefine f_quiet;
  endif;
  f_req := false;
  f_ack := false;
  if !ACK_SYNC_NO_RESET then
    a1 := false;
    a2 := false;
  endif;

  if !keep | m_phase != M_WAIT then
    master_idle();
  endif;
end;
endruleset;

rule "core_rst_n pulse"
  resets_allowed
==>
begin
  core_reset();
  core_reset_seen := true;
  allowed[1][1] := true;
end;

rule "no more resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "front request only while a master request is held or dropping"
  f_req -> (f_phase = F_BUSY | f_phase = F_DONE);

liveness "handshake completes once resets stop"
  !resets_allowed & m_phase = M_IDLE & f_phase = F_IDLE & c_phase = C_IDLE;
