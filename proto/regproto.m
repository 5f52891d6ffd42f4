-- register protocol: PC clients over a lossy link, the UDP engine with its
-- sessions and response cache, the hop bank swap with its drain, the target
-- commit with its pending sets and the soft reset, a mirrored sys_clk register,
-- and resets of reg_clk and sys_clk at any point

-- size; mk/model_reg.mk rewrites these lines for each configuration it runs
const
  CLIENTS: 2;
  TARGETS: 2;
  OPS: 2;
  OPENS: 2;
  RETRIES: 1;
  LOSSES: 1;
  DUPS: 1;
  REG_RESETS: 1;
  SYS_RESETS: 1;
  PULSES: 2;
  ALL_OPS: 1;
  SESSIONS: 9;

  SLOTS: 2;
  SEQS: 5;
  GENS: 3;

type
  client_t: 1..CLIENTS;
  target_t: 1..TARGETS;
  bank_t: 0..1;
  session_t: 0..SESSIONS;
  seq_t: 0..SEQS;
  index_t: 0..OPS;
  open_t: 0..OPENS;
  gen_t: 0..GENS;
  value_t: 0..1;
  slot_t: scalarset(SLOTS);

  op_t: enum { OP_HT_WRITE, OP_SWAP, OP_DELAY, OP_GAIN, OP_COMMIT, OP_SYS_WRITE, OP_SOFT_RESET };
  status_t: enum { ST_OK, ST_STALE, ST_BUSY, ST_ERROR, ST_NO_SESSION };
  phase_t: enum { C_OPEN, C_WAIT_OPEN, C_READY, C_WAIT, C_DONE };
  mode_t: enum { M_KEEP, M_DELAY, M_RESTORE };
  view_t: enum { V_UNKNOWN, V_RUN, V_RESET, V_REPLAY };

  request_t: record
    valid: boolean;
    is_open: boolean;
    client: client_t;
    nonce: open_t;
    session: session_t;
    seq: seq_t;
    op: op_t;
    target: target_t;
    id: index_t;
  end;

  response_t: record
    valid: boolean;
    is_open: boolean;
    client: client_t;
    nonce: open_t;
    session: session_t;
    seq: seq_t;
    status: status_t;
    id: index_t;
  end;

  client_state_t: record
    phase: phase_t;
    session: session_t;
    seq: seq_t;
    opens: open_t;
    done: index_t;
    retries: 0..RETRIES;
    op: op_t;
    target: target_t;
  end;

  params_t: record
    delay: value_t;
    gain: value_t;
  end;

  set_t: record
    valid: boolean;
    mode: mode_t;
    gen: gen_t;
    set: params_t;
  end;

  report_t: record
    valid: boolean;
    gen: gen_t;
    run: params_t;
  end;

var
  -- link
  to_device: array [slot_t] of request_t;
  to_pc: array [slot_t] of response_t;
  losses: 0..LOSSES;
  dups: 0..DUPS;

  pc: array [client_t] of client_state_t;

  -- reg_clk: engine, cleared by a reg_clk reset
  reg_in_reset: boolean;
  reg_resets: 0..REG_RESETS;
  session_open: boolean;
  session: session_t;
  expected: seq_t;
  cache_valid: boolean;
  cache_seq: seq_t;
  cache_status: status_t;
  cache_id: index_t;

  -- reg_clk: registers, kept through a reg_clk reset
  session_count: session_t;
  live: bank_t;
  draining: boolean;
  shadow: array [target_t] of params_t;
  delay_written: array [target_t] of boolean;
  pending: array [target_t] of set_t;
  active: array [target_t] of report_t;
  commits: gen_t;
  sys_register: value_t;
  soft_due: boolean;
  soft_cleared: boolean;

  -- reg_clk: transfer state, rebuilt after a reg_clk reset
  view: view_t;
  live_sent: boolean;
  drain_due: boolean;
  pending_sent: array [target_t] of boolean;
  restoring: array [target_t] of boolean;

  -- reg_clk <-> sys_clk handshakes
  live_msg: boolean;
  live_msg_bank: bank_t;
  live_msg_replay: boolean;
  drained_msg: boolean;
  drained_msg_bank: bank_t;
  set_msg: array [target_t] of set_t;
  report_msg: array [target_t] of report_t;
  register_msg: boolean;
  register_msg_value: value_t;
  register_msg_replay: boolean;

  -- sys_clk
  sys_in_reset: boolean;
  sys_resets: 0..SYS_RESETS;
  sys_live: bank_t;
  bank_loaded: boolean;
  drain_check: boolean;
  readers: array [bank_t] of boolean;
  pulses: 0..PULSES;
  offered: array [target_t] of set_t;
  taken_gen: array [target_t] of gen_t;
  running: array [target_t] of params_t;
  target_loaded: array [target_t] of boolean;
  sys_copy: value_t;
  copy_loaded: boolean;

  -- checks only
  executed: array [client_t] of array [index_t] of boolean;

-- link

function free_request_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do if !to_device[s].valid then n := n + 1; end; end;
  return n;
end;

function free_response_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do if !to_pc[s].valid then n := n + 1; end; end;
  return n;
end;

function in_flight(c: client_t): boolean;
begin
  for s: slot_t do
    if to_device[s].valid & to_device[s].client = c then return true; end;
    if to_pc[s].valid & to_pc[s].client = c then return true; end;
  end;
  return false;
end;

procedure send_request(r: request_t);
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !to_device[s].valid then
      to_device[s] := r;
      placed := true;
    end;
  end;
  assert placed "request link full";
end;

procedure send_response(r: response_t);
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !to_pc[s].valid then
      to_pc[s] := r;
      placed := true;
    end;
  end;
  assert placed "response link full";
end;

procedure clear_request(s: slot_t);
begin
  undefine to_device[s];
  to_device[s].valid := false;
end;

procedure clear_response(s: slot_t);
begin
  undefine to_pc[s];
  to_pc[s].valid := false;
end;

-- clients

procedure client_request(c: client_t);
var r: request_t;
begin
  undefine r;
  r.valid := true;
  r.is_open := false;
  r.client := c;
  r.session := pc[c].session;
  r.seq := pc[c].seq;
  r.op := pc[c].op;
  r.target := pc[c].target;
  r.id := pc[c].done;
  send_request(r);
end;

procedure client_open(c: client_t);
var r: request_t;
begin
  undefine r;
  r.valid := true;
  r.is_open := true;
  r.client := c;
  r.nonce := pc[c].opens;
  send_request(r);
end;

procedure client_idle(c: client_t; phase: phase_t);
begin
  pc[c].phase := phase;
  pc[c].retries := 0;
  undefine pc[c].op;
  undefine pc[c].target;
  if phase != C_READY then
    undefine pc[c].session;
    undefine pc[c].seq;
  end;
end;

-- reg_clk <-> sys_clk transfers

procedure drop_transfers();
begin
  live_msg := false;
  undefine live_msg_bank;
  undefine live_msg_replay;
  drained_msg := false;
  undefine drained_msg_bank;
  register_msg := false;
  undefine register_msg_value;
  undefine register_msg_replay;
  for t: target_t do
    undefine set_msg[t];
    set_msg[t].valid := false;
    undefine report_msg[t];
    report_msg[t].valid := false;
  end;
end;

procedure send_register(replay: boolean);
begin
  if !register_msg then
    register_msg_replay := replay;
  end;
  register_msg := true;
  register_msg_value := sys_register;
end;

function sys_loaded(): boolean;
begin
  for t: target_t do
    if !target_loaded[t] then return false; end;
  end;
  return copy_loaded & bank_loaded;
end;

function any_pending(): boolean;
begin
  for t: target_t do
    if pending[t].valid | restoring[t] then return true; end;
  end;
  return false;
end;

-- a restore set comes from the active copy, so only a pending set or a soft
-- reset still to be committed holds the shadow registers
function shadow_pending(): boolean;
begin
  for t: target_t do
    if pending[t].valid then return true; end;
  end;
  return false;
end;

function shadow_held(): boolean;
begin
  return shadow_pending() | soft_due;
end;

procedure commit_shadow(soft: boolean);
begin
  commits := commits + 1;
  for t: target_t do
    pending[t].valid := true;
    pending[t].gen := commits;
    pending[t].set := shadow[t];
    pending[t].mode := (soft | delay_written[t]) ? M_DELAY : M_KEEP;
    pending_sent[t] := false;
    delay_written[t] := false;
  end;
end;

-- engine

function execute(r: request_t): status_t;
var b: bank_t;
begin
  assert !executed[r.client][r.id] "request executed twice";
  executed[r.client][r.id] := true;
  switch r.op
  case OP_HT_WRITE:
    b := 1 - live;
    if draining then return ST_BUSY; end;
    assert !(bank_loaded & sys_live = b) "write to the bank that sys_clk reads";
    assert !readers[b] "write to a bank with echoes still due";
    return ST_OK;
  case OP_SWAP:
    if view = V_RESET then return ST_ERROR; end;
    if view != V_RUN | draining | !live_sent | drain_due then return ST_BUSY; end;
    live := 1 - live;
    draining := true;
    live_sent := false;
    return ST_OK;
  case OP_DELAY:
    if shadow_held() then return ST_BUSY; end;
    shadow[r.target].delay := 1 - shadow[r.target].delay;
    delay_written[r.target] := true;
    return ST_OK;
  case OP_GAIN:
    if shadow_held() then return ST_BUSY; end;
    shadow[r.target].gain := 1 - shadow[r.target].gain;
    return ST_OK;
  case OP_COMMIT:
    if view = V_RESET then return ST_ERROR; end;
    if view != V_RUN | any_pending() | soft_due then return ST_BUSY; end;
    commit_shadow(false);
    return ST_OK;
  case OP_SOFT_RESET:
    soft_due := true;
    return ST_OK;
  case OP_SYS_WRITE:
    if view = V_RESET then return ST_ERROR; end;
    sys_register := 1 - sys_register;
    send_register(false);
    return ST_OK;
  end;
end;

procedure respond(r: request_t; status: status_t; id: index_t);
var a: response_t;
begin
  undefine a;
  a.valid := true;
  a.is_open := false;
  a.client := r.client;
  a.session := r.session;
  a.seq := r.seq;
  a.status := status;
  a.id := id;
  send_response(a);
end;

-- a sys_clk write waits while the view is unknown or a replay runs
function engine_waits(r: request_t): boolean;
begin
  return !r.is_open & r.op = OP_SYS_WRITE & (view = V_UNKNOWN | view = V_REPLAY);
end;

-- targets

procedure take_set(t: target_t; o: set_t);
begin
  switch o.mode
  case M_KEEP:
    running[t].gain := o.set.gain;
    assert running[t] = shadow[t] "target runs a mixed set";
  case M_DELAY:
    assert taken_gen[t] != o.gen "delay loaded twice";
    running[t] := o.set;
    assert running[t] = shadow[t] "target runs a mixed set";
  case M_RESTORE:
    running[t] := o.set;
  end;
end;

startstate
begin
  undefine to_device;
  undefine to_pc;
  for s: slot_t do
    to_device[s].valid := false;
    to_pc[s].valid := false;
  end;
  losses := 0;
  dups := 0;

  for c: client_t do
    undefine pc[c];
    pc[c].phase := C_OPEN;
    pc[c].opens := 0;
    pc[c].done := 0;
    pc[c].retries := 0;
    for i: index_t do executed[c][i] := false; end;
  end;

  reg_in_reset := false;
  reg_resets := 0;
  session_open := false;
  undefine session;
  undefine expected;
  cache_valid := false;
  undefine cache_seq;
  undefine cache_status;
  undefine cache_id;

  session_count := 0;
  live := 0;
  draining := false;
  commits := 0;
  sys_register := 0;
  soft_due := false;
  soft_cleared := false;
  view := V_RUN;
  live_sent := true;
  drain_due := false;
  for t: target_t do
    shadow[t].delay := 0;
    shadow[t].gain := 0;
    delay_written[t] := false;
    undefine pending[t];
    pending[t].valid := false;
    active[t].valid := true;
    active[t].gen := 0;
    active[t].run := shadow[t];
    pending_sent[t] := false;
    restoring[t] := false;
  end;

  undefine set_msg;
  undefine report_msg;
  drop_transfers();

  sys_in_reset := false;
  sys_resets := 0;
  sys_live := 0;
  bank_loaded := true;
  drain_check := false;
  readers[0] := false;
  readers[1] := false;
  pulses := 0;
  for t: target_t do
    undefine offered[t];
    offered[t].valid := false;
    taken_gen[t] := 0;
    running[t] := shadow[t];
    target_loaded[t] := true;
  end;
  sys_copy := 0;
  copy_loaded := true;
end;

-- clients

ruleset c: client_t do

  rule "client opens a session"
    pc[c].phase = C_OPEN & pc[c].done < OPS & pc[c].opens < OPENS & free_request_slots() > 0
  ==>
  begin
    pc[c].opens := pc[c].opens + 1;
    pc[c].phase := C_WAIT_OPEN;
    pc[c].retries := 0;
    client_open(c);
  end;

  rule "client stops"
    (pc[c].phase = C_OPEN & (pc[c].done = OPS | pc[c].opens = OPENS)) |
    (pc[c].phase = C_READY & pc[c].done = OPS)
  ==>
  begin
    client_idle(c, C_DONE);
  end;

  ruleset op: op_t; t: target_t do
    rule "client sends a request"
      pc[c].phase = C_READY & pc[c].done < OPS & free_request_slots() > 0 &
      (t = 1 | op = OP_DELAY | op = OP_GAIN) & (ALL_OPS = 1 | (op = OP_GAIN & t = 1))
    ==>
    begin
      pc[c].op := op;
      pc[c].target := t;
      pc[c].phase := C_WAIT;
      pc[c].retries := 0;
      client_request(c);
    end;
  end;

  -- a client times out only when its packets are gone; late copies come from
  -- the link's own repeats
  rule "client times out and repeats"
    (pc[c].phase = C_WAIT | pc[c].phase = C_WAIT_OPEN) & pc[c].retries < RETRIES &
    free_request_slots() > 0 & !in_flight(c)
  ==>
  begin
    pc[c].retries := pc[c].retries + 1;
    if pc[c].phase = C_WAIT then
      client_request(c);
    else
      client_open(c);
    end;
  end;

  -- the outcome of an abandoned request is unknown, so it is never sent again
  rule "client gives up"
    (pc[c].phase = C_WAIT | pc[c].phase = C_WAIT_OPEN) & pc[c].retries = RETRIES &
    !in_flight(c)
  ==>
  begin
    if pc[c].phase = C_WAIT then
      pc[c].done := pc[c].done + 1;
    end;
    client_idle(c, C_OPEN);
  end;

end;

ruleset s: slot_t do

  rule "client receives"
    to_pc[s].valid
  ==>
  var a: response_t;
      c: client_t;
  begin
    a := to_pc[s];
    c := a.client;
    clear_response(s);
    if a.is_open then
      if pc[c].phase = C_WAIT_OPEN & a.nonce = pc[c].opens then
        pc[c].session := a.session;
        pc[c].seq := a.seq;
        client_idle(c, C_READY);
      end;
    elsif pc[c].phase = C_WAIT & a.session = pc[c].session & a.seq = pc[c].seq then
      assert a.id = pc[c].done "response of another request";
      pc[c].done := pc[c].done + 1;
      switch a.status
      case ST_OK, ST_BUSY, ST_ERROR:
        pc[c].seq := pc[c].seq + 1;
        client_idle(c, C_READY);
      case ST_STALE, ST_NO_SESSION:
        client_idle(c, C_OPEN);
      end;
    end;
  end;

  rule "link loses a request"
    to_device[s].valid & losses < LOSSES
  ==>
  begin
    losses := losses + 1;
    clear_request(s);
  end;

  rule "link loses a response"
    to_pc[s].valid & losses < LOSSES
  ==>
  begin
    losses := losses + 1;
    clear_response(s);
  end;

  rule "link repeats a request"
    to_device[s].valid & dups < DUPS & free_request_slots() > 0
  ==>
  begin
    dups := dups + 1;
    send_request(to_device[s]);
  end;

  rule "link repeats a response"
    to_pc[s].valid & dups < DUPS & free_response_slots() > 0
  ==>
  begin
    dups := dups + 1;
    send_response(to_pc[s]);
  end;

  rule "engine receives"
    to_device[s].valid & (reg_in_reset | (free_response_slots() > 0 & !engine_waits(to_device[s])))
  ==>
  var r: request_t;
      a: response_t;
      status: status_t;
  begin
    r := to_device[s];
    clear_request(s);
    if reg_in_reset then
      -- the MAC drops frames in reset
    elsif r.is_open then
      assert session_count < SESSIONS "model bound: sessions";
      session_count := session_count + 1;
      session := session_count;
      session_open := true;
      expected := 1;
      cache_valid := false;
      undefine cache_seq;
      undefine cache_status;
      undefine cache_id;
      undefine a;
      a.valid := true;
      a.is_open := true;
      a.client := r.client;
      a.nonce := r.nonce;
      a.session := session;
      a.seq := expected;
      send_response(a);
    elsif !session_open then
      respond(r, ST_NO_SESSION, r.id);
    elsif r.session != session then
      respond(r, ST_STALE, r.id);
    elsif r.seq = expected then
      status := execute(r);
      assert expected < SEQS "model bound: sequence";
      expected := expected + 1;
      cache_valid := true;
      cache_seq := r.seq;
      cache_status := status;
      cache_id := r.id;
      respond(r, status, r.id);
    elsif cache_valid & r.seq = cache_seq then
      respond(r, cache_status, cache_id);
    else
      respond(r, ST_STALE, r.id);
    end;
  end;

end;

-- reg_clk reset

rule "reg_clk reset asserted"
  !reg_in_reset & reg_resets < REG_RESETS
==>
begin
  reg_in_reset := true;
  reg_resets := reg_resets + 1;
  session_open := false;
  undefine session;
  undefine expected;
  cache_valid := false;
  undefine cache_seq;
  undefine cache_status;
  undefine cache_id;
  view := V_UNKNOWN;
  live_sent := false;
  drain_due := false;
  for t: target_t do
    pending_sent[t] := false;
    restoring[t] := false;
  end;
  drop_transfers();
  drain_check := false;
end;

rule "reg_clk reset released"
  reg_in_reset
==>
begin
  reg_in_reset := false;
end;

-- view of the sys_clk domain from reg_clk

rule "reg finds sys_clk loaded"
  !reg_in_reset & view = V_UNKNOWN & !sys_in_reset & sys_loaded()
==>
begin
  view := V_RUN;
  send_register(false);
end;

rule "reg finds sys_clk in reset or unloaded"
  !reg_in_reset & (sys_in_reset | (!sys_loaded() & view != V_REPLAY)) & view != V_RESET
==>
begin
  view := V_RESET;
  live_sent := false;
  drain_due := false;
  for t: target_t do
    pending_sent[t] := false;
    restoring[t] := false;
  end;
  drop_transfers();
end;

rule "reg replays into sys_clk"
  !reg_in_reset & view = V_RESET & !sys_in_reset
==>
begin
  view := V_REPLAY;
  send_register(true);
  for t: target_t do
    set_msg[t].valid := true;
    set_msg[t].mode := M_RESTORE;
    set_msg[t].gen := active[t].gen;
    set_msg[t].set := active[t].run;
    restoring[t] := true;
  end;
end;

rule "reg sees the replay complete"
  !reg_in_reset & view = V_REPLAY & sys_loaded() & live_sent & !drain_due
==>
begin
  view := V_RUN;
end;

-- hop bank

rule "reg sends the live bank"
  !reg_in_reset & !live_sent & !live_msg & (view = V_RUN | view = V_REPLAY)
==>
begin
  live_msg := true;
  live_msg_bank := live;
  live_msg_replay := view = V_REPLAY;
  live_sent := true;
  drain_due := true;
end;

rule "sys takes the live bank"
  live_msg & !sys_in_reset
==>
begin
  if bank_loaded | live_msg_replay then
    drain_check := true;
    sys_live := live_msg_bank;
    bank_loaded := true;
  end;
  live_msg := false;
  undefine live_msg_bank;
  undefine live_msg_replay;
end;

ruleset b: bank_t do
  rule "pulse takes the live bank"
    bank_loaded & !sys_in_reset & b = sys_live & !readers[b] & pulses < PULSES
  ==>
  begin
    pulses := pulses + 1;
    readers[b] := true;
  end;

  rule "last echo of a bank leaves"
    readers[b]
  ==>
  begin
    readers[b] := false;
  end;
end;

rule "sys reports the old bank drained"
  drain_check & !readers[1 - sys_live] & !drained_msg & !sys_in_reset
==>
begin
  drain_check := false;
  drained_msg := true;
  drained_msg_bank := 1 - sys_live;
end;

rule "reg takes the drain report"
  drained_msg & !reg_in_reset
==>
begin
  if drain_due & drained_msg_bank = 1 - live then
    drain_due := false;
    draining := false;
  end;
  drained_msg := false;
  undefine drained_msg_bank;
end;

-- soft reset of the target registers

rule "reg clears the shadow sets"
  soft_due & !soft_cleared & !shadow_pending()
==>
begin
  for t: target_t do
    shadow[t].delay := 0;
    shadow[t].gain := 0;
    delay_written[t] := false;
  end;
  soft_cleared := true;
end;

rule "reg commits the soft reset"
  soft_cleared & view = V_RUN & !any_pending()
==>
begin
  commit_shadow(true);
  soft_due := false;
  soft_cleared := false;
end;

-- targets

ruleset t: target_t do

  rule "reg sends a pending set"
    !reg_in_reset & view = V_RUN & pending[t].valid & !pending_sent[t] & !set_msg[t].valid &
    !restoring[t]
  ==>
  begin
    set_msg[t] := pending[t];
    pending_sent[t] := true;
  end;

  rule "sys receives a set"
    set_msg[t].valid & !offered[t].valid & !sys_in_reset
  ==>
  begin
    if target_loaded[t] | set_msg[t].mode = M_RESTORE then
      offered[t] := set_msg[t];
    end;
    undefine set_msg[t];
    set_msg[t].valid := false;
  end;

  rule "target takes its set"
    offered[t].valid & !report_msg[t].valid & !sys_in_reset
  ==>
  begin
    assert target_loaded[t] | offered[t].mode = M_RESTORE "set taken before the restore";
    if offered[t].mode = M_RESTORE then
      if !target_loaded[t] then
        take_set(t, offered[t]);
        taken_gen[t] := offered[t].gen;
      end;
    elsif offered[t].gen != taken_gen[t] then
      take_set(t, offered[t]);
      taken_gen[t] := offered[t].gen;
    end;
    report_msg[t].valid := true;
    report_msg[t].gen := taken_gen[t];
    if offered[t].mode = M_RESTORE & target_loaded[t] then
      undefine report_msg[t].run;
    else
      report_msg[t].run := running[t];
    end;
    target_loaded[t] := true;
    undefine offered[t];
    offered[t].valid := false;
  end;

  rule "reg takes a report"
    report_msg[t].valid & !reg_in_reset
  ==>
  begin
    if pending[t].valid & report_msg[t].gen = pending[t].gen then
      active[t] := report_msg[t];
      undefine pending[t];
      pending[t].valid := false;
      pending_sent[t] := false;
    else
      assert report_msg[t].gen = active[t].gen "report of an unknown set";
      assert isundefined(report_msg[t].run.delay) | report_msg[t].run = active[t].run
        "target runs another set than its active copy";
      restoring[t] := false;
    end;
    undefine report_msg[t];
    report_msg[t].valid := false;
  end;

end;

-- mirrored register

rule "sys takes a register"
  register_msg & !sys_in_reset
==>
begin
  if copy_loaded | register_msg_replay then
    sys_copy := register_msg_value;
    copy_loaded := true;
  end;
  register_msg := false;
  undefine register_msg_value;
  undefine register_msg_replay;
end;

-- sys_clk reset

rule "sys_clk reset asserted"
  !sys_in_reset & sys_resets < SYS_RESETS
==>
begin
  sys_in_reset := true;
  sys_resets := sys_resets + 1;
  bank_loaded := false;
  undefine sys_live;
  drain_check := false;
  readers[0] := false;
  readers[1] := false;
  drop_transfers();
  for t: target_t do
    undefine offered[t];
    offered[t].valid := false;
    undefine running[t];
    target_loaded[t] := false;
    taken_gen[t] := 0;
  end;
  undefine sys_copy;
  copy_loaded := false;
end;

rule "sys_clk reset released"
  sys_in_reset
==>
begin
  sys_in_reset := false;
end;

-- properties

invariant "committed register lost"
  (sys_loaded() & view = V_RUN & !register_msg & !reg_in_reset) -> sys_copy = sys_register;

function finished(): boolean;
begin
  for c: client_t do
    if pc[c].phase != C_DONE then return false; end;
  end;
  for t: target_t do
    if pending[t].valid | restoring[t] | set_msg[t].valid | report_msg[t].valid |
       offered[t].valid then
      return false;
    end;
  end;
  return !draining & !drain_due & live_sent & !live_msg & !drained_msg & !register_msg &
         !soft_due & !reg_in_reset & !sys_in_reset & view = V_RUN & sys_loaded();
end;

-- every run of this model ends, so a state with no rule enabled is a deadlock
-- unless it is finished
rule "finished"
  finished()
==>
begin
end;
