const
  TAGS       : 8;    -- word index modulo
  ADDRS      : 4;    -- device words, address = index mod ADDRS
  CMD_DEPTH  : 2;
  RET_DEPTH  : 3;
  CREDITS    : 2;    -- read requests in flight
  WQ_DEPTH   : 2;
  RQ_DEPTH   : 2;
  PIPE       : 8;    -- decision to return push, sram_clk cycles
  CAPTURE    : 5;    -- pipe stage that samples the dq input register
  BURST      : 2;
  TURN       : 5;    -- first write decision after a read decision
  TURN_RESET : 1;    -- cycles since the last read assumed after a reset
  LAG_MAX    : 2;    -- words the read pointer may trail the newest word
  IN_FLIGHT  : 7;    -- words lost at a close: fifo, write queue, command, bus and i/o registers
  SLOTS      : 4;
  RESETS     : 1;    -- domain resets along one path, either domain
  FAULTS     : 0;    -- 1 injects one lost or repeated return word instead
  NEWEST     : TAGS-1;

type
  tag_t   : 0..TAGS-1;
  addr_t  : 0..ADDRS-1;
  owner_t : enum { FREE, FPGA, DEVICE };
  op_t    : enum { NOP, WR, RD };

  -- command fifo entry: a write of word wtag (its data is wtag) and a read
  -- request of word rtag or a restart marker; return fifo entry: rtag, data
  entry_t : record
    write  : boolean;
    wtag   : tag_t;
    read   : boolean;
    marker : boolean;
    rtag   : tag_t;
    data   : tag_t;
  end;

  fifo_t : record
    n         : 0..3;
    e         : array [0..2] of entry_t;
    vis       : 0..3;
    pend_old  : boolean;
    freed     : 0..3;
    freed_old : boolean;
    dead      : boolean;   -- in reset: contents gone, sides closing or closed
    wr_open   : boolean;
    rd_open   : boolean;
    wr_close  : 0..2;      -- writer still open for this many of its cycles
    rd_close  : 0..2;
    wr_saw    : boolean;   -- writer clocked while closed
    rd_saw    : boolean;
  end;

  -- a read is sorted as it enters the read queue: queued if its word is in
  -- the write queue then, pinning if it was there before this cycle's write
  request_t : record
    marker : boolean;
    tag    : tag_t;
    pin    : boolean;
    queued : boolean;
  end;

  command_t : record
    op   : op_t;
    tag  : tag_t;
    data : tag_t;
  end;

  stage_t : record
    valid  : boolean;
    device : boolean;
    marker : boolean;
    tag    : tag_t;
    data   : tag_t;
  end;

  slot_t : record
    owner : owner_t;
    data  : tag_t;
  end;

var
  -- clocks, resets and the injected fault
  sram_since   : 0..2;
  sys_rst      : boolean;
  sys_rst_saw  : boolean;
  sram_rst     : boolean;
  sram_rst_saw : boolean;
  resets_left  : 0..RESETS;
  fault_left   : boolean;
  faulted      : boolean;

  cmd : fifo_t;
  ret : fifo_t;

  -- sys_clk side
  lane        : 0..2;
  wlast       : tag_t;
  pushed_any  : boolean;
  started     : boolean;
  next_req    : tag_t;
  rx_exp      : tag_t;
  outstanding : 0..CREDITS;
  need_marker : boolean;
  wait_marker : boolean;
  restart_jump: boolean;
  cmd_open_q  : boolean;
  delivered   : boolean;

  -- sram_clk side
  wq       : array [0..WQ_DEPTH-1] of entry_t;
  wq_n     : 0..WQ_DEPTH;
  rq       : array [0..RQ_DEPTH-1] of request_t;
  rq_n     : 0..RQ_DEPTH;
  mode_wr  : boolean;
  burst    : 0..BURST;
  since_rd : 1..TURN;
  cmdreg   : command_t;
  busreg   : command_t;
  ioreg    : command_t;
  pipe     : array [0..PIPE-1] of stage_t;
  byp      : stage_t;

  -- board and ghost state
  bus     : array [0..SLOTS-1] of slot_t;
  mem     : array [addr_t] of tag_t;
  gapflag : array [tag_t] of boolean;

function inc(t : tag_t) : tag_t;
begin
  return (t + 1) % TAGS;
end;

function dec(t : tag_t; k : 0..TAGS) : tag_t;
begin
  return (t + TAGS - k) % TAGS;
end;

-- words from a to b inclusive, 0 when a = b + 1
function span(a : tag_t; b : tag_t) : 0..TAGS-1;
begin
  return (b + 1 + TAGS - a) % TAGS;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.write := false;
  e.read := false;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_command(var c : command_t);
begin
  undefine c;
  c.op := NOP;
end;

-- fifo
procedure fifo_init(var f : fifo_t);
begin
  f.n := 0;
  for i := 0 to 2 do clear_entry(f.e[i]); endfor;
  f.vis := 0;
  f.pend_old := false;
  f.freed := 0;
  f.freed_old := false;
  f.dead := false;
  f.wr_open := true;
  f.rd_open := true;
  f.wr_close := 0;
  f.rd_close := 0;
  f.wr_saw := false;
  f.rd_saw := false;
end;

-- a reset on one side closes that side now and the other within two of its cycles
procedure fifo_reset(var f : fifo_t; writer : boolean);
begin
  f.n := 0;
  for i := 0 to 2 do clear_entry(f.e[i]); endfor;
  f.vis := 0;
  f.pend_old := false;
  f.freed := 0;
  f.freed_old := false;
  f.dead := true;
  if writer then
    f.wr_open := false;
    f.wr_close := 0;
    f.wr_saw := false;
    if f.rd_open & f.rd_close = 0 then f.rd_close := 2; endif;
  else
    f.rd_open := false;
    f.rd_close := 0;
    f.rd_saw := false;
    if f.wr_open & f.wr_close = 0 then f.wr_close := 2; endif;
  endif;
end;

procedure fifo_writer_clock(var f : fifo_t);
begin
  if f.wr_close > 0 then
    if f.wr_close = 1 then
      f.wr_close := 0;
      f.wr_open := false;
      f.wr_saw := false;
    else
      f.wr_close := f.wr_close - 1;
    endif;
  elsif !f.wr_open then
    f.wr_saw := true;
  endif;
  if f.freed > 0 then
    if f.freed_old then
      f.freed := 0;
      f.freed_old := false;
    else
      f.freed_old := true;
    endif;
  endif;
end;

procedure fifo_reader_clock(var f : fifo_t);
begin
  if f.rd_close > 0 then
    if f.rd_close = 1 then
      f.rd_close := 0;
      f.rd_open := false;
      f.rd_saw := false;
    else
      f.rd_close := f.rd_close - 1;
    endif;
  elsif !f.rd_open then
    f.rd_saw := true;
  endif;
  if f.n > f.vis then
    if f.pend_old then
      f.vis := f.n;
      f.pend_old := false;
    else
      f.pend_old := true;
    endif;
  endif;
end;

function fifo_full(f : fifo_t; depth : 1..3) : boolean;
begin
  return !f.dead & f.n + f.freed >= depth;
end;

procedure fifo_push(var f : fifo_t; depth : 1..3; e : entry_t);
begin
  assert f.wr_open "push into a closed fifo";
  if !f.dead then
    if f.n + f.freed < depth then
      f.e[f.n] := e;
      f.n := f.n + 1;
    else
      -- the library fifo ignores a write while full
      assert faulted "push into a full fifo";
    endif;
  endif;
end;

function fifo_ready(f : fifo_t) : boolean;
begin
  return f.rd_open & !f.dead & f.vis > 0;
end;

procedure fifo_pop(var f : fifo_t);
begin
  for i := 0 to 1 do
    if i + 1 < f.n then f.e[i] := f.e[i + 1]; endif;
  endfor;
  clear_entry(f.e[f.n - 1]);
  f.n := f.n - 1;
  f.vis := f.vis - 1;
  f.freed := f.freed + 1;
end;

-- sram_clk side
procedure flush_reads();
begin
  undefine rq;
  rq_n := 0;
  for i := 0 to PIPE-1 do clear_stage(pipe[i]); endfor;
  clear_stage(byp);
end;

procedure flush_writes();
begin
  for i := 0 to WQ_DEPTH-1 do clear_entry(wq[i]); endfor;
  wq_n := 0;
end;

function in_wq(t : tag_t) : boolean;
begin
  return wq_n > 0 & span(wq[0].wtag, t) >= 1 & span(wq[0].wtag, t) <= wq_n;
end;

-- no write leaves while a pinning read waits in the read queue
function pinned() : boolean;
begin
  for i := 0 to RQ_DEPTH-1 do
    if i < rq_n & rq[i].pin then return true; endif;
  endfor;
  return false;
end;

procedure device_edge();
var a : addr_t;
begin
  -- the device takes the i/o register command half a cycle into the cycle
  if ioreg.op = WR then
    assert bus[0].owner != DEVICE "dq contention, write into read data";
    bus[0].owner := FPGA;
    a := ioreg.tag % ADDRS;
    mem[a] := ioreg.data;
  elsif ioreg.op = RD then
    a := ioreg.tag % ADDRS;
    -- the device may turn its drivers on from the next edge until its data ends
    for i := 1 to 3 do
      assert bus[i].owner != FPGA "dq contention at a read";
      bus[i].owner := DEVICE;
    endfor;
    bus[3].data := mem[a];
  endif;
end;

procedure bus_shift();
begin
  for i := 0 to SLOTS-2 do bus[i] := bus[i + 1]; endfor;
  undefine bus[SLOTS-1];
  bus[SLOTS-1].owner := FREE;
end;

procedure sram_cycle();
var
  run_w       : boolean;
  run_r       : boolean;
  head_bypass : boolean;
  want_read   : boolean;
  have_write  : boolean;
  do_write    : boolean;
  do_read     : boolean;
  fast_bypass : boolean;
  pipe_busy   : boolean;
  bypass_wait : boolean;
  do_bypass   : boolean;
  idx         : 0..TAGS-1;
  decision    : command_t;
  entry       : stage_t;
  out         : entry_t;
  push_pipe   : boolean;
  head        : entry_t;
  pop_ok      : boolean;
  pin_now     : boolean;
begin
  device_edge();
  fifo_reader_clock(cmd);
  fifo_writer_clock(ret);

  if sram_rst then
    sram_rst_saw := true;
    ioreg := busreg;
    bus_shift();
    return;
  endif;

  -- writes need the command fifo, reads need both fifos
  run_w := cmd.rd_open;
  run_r := cmd.rd_open & ret.wr_open;
  if !run_w then flush_writes(); endif;
  if !run_r then flush_reads(); endif;

  -- a read of the fifo head would pin on the write queue as it is before
  -- this cycle's write, counting the entry's own write
  pin_now := false;
  if run_w & fifo_ready(cmd) then
    head := cmd.e[0];
    if head.read & !head.marker then
      pin_now := in_wq(head.rtag);
      if head.write then
        if head.rtag = head.wtag then pin_now := true; endif;
      endif;
    endif;
  endif;

  -- scheduler on the registered queues
  clear_command(decision);
  do_write := false;
  do_read := false;
  head_bypass := rq_n > 0 & (rq[0].marker | rq[0].queued);
  want_read := rq_n > 0 & !head_bypass;
  have_write := wq_n > 0 & !pinned();

  -- a bypass with data waits until no device read is in flight, so returns
  -- stay in order; meanwhile no write leaves, so the word stays queued
  pipe_busy := false;
  for s := 0 to PIPE-2 do
    if pipe[s].valid then pipe_busy := true; endif;
  endfor;
  bypass_wait := head_bypass & !rq[0].marker & pipe_busy;

  if mode_wr then
    if have_write & (burst < BURST | !want_read) then
      do_write := since_rd >= TURN;
    elsif want_read then
      mode_wr := false;
      burst := 0;
      do_read := true;
    endif;
  else
    if want_read & (burst < BURST | !have_write) then
      do_read := true;
    elsif have_write then
      mode_wr := true;
      burst := 0;
      do_write := since_rd >= TURN;
    endif;
  endif;

  if do_write then
    decision.op := WR;
    decision.tag := wq[0].wtag;
    decision.data := wq[0].wtag;
    if burst < BURST then burst := burst + 1; endif;
  elsif do_read then
    decision.op := RD;
    decision.tag := rq[0].tag;
    if burst < BURST then burst := burst + 1; endif;
  endif;

  -- bypass takes the data before this cycle's write leaves the queue
  do_bypass := head_bypass & !bypass_wait;
  fast_bypass := do_bypass & !pipe_busy;
  clear_stage(entry);
  if do_bypass then
    entry.valid := true;
    entry.device := false;
    entry.marker := rq[0].marker;
    if !rq[0].marker then
      assert in_wq(rq[0].tag) "a queued read's word left the write queue";
      idx := span(wq[0].wtag, rq[0].tag) - 1;
      entry.tag := rq[0].tag;
      entry.data := wq[idx].wtag;
    endif;
  elsif do_read then
    entry.valid := true;
    entry.device := true;
    entry.marker := false;
    entry.tag := rq[0].tag;
  endif;

  -- return push from the pipe end or the fast bypass register
  push_pipe := pipe[PIPE-1].valid;
  assert !(push_pipe & byp.valid) "two return pushes in one cycle";
  if push_pipe | byp.valid then
    clear_entry(out);
    out.read := true;
    if push_pipe then
      out.marker := pipe[PIPE-1].marker;
      if !out.marker then
        out.rtag := pipe[PIPE-1].tag;
        out.data := pipe[PIPE-1].data;
      endif;
    else
      out.marker := byp.marker;
      if !out.marker then
        out.rtag := byp.tag;
        out.data := byp.data;
      endif;
    endif;
    fifo_push(ret, RET_DEPTH, out);
  endif;

  -- pipe shift with the dq capture
  for s := PIPE-1 to 1 by -1 do
    pipe[s] := pipe[s - 1];
  endfor;
  if pipe[CAPTURE + 1].valid & pipe[CAPTURE + 1].device then
    assert bus[0].owner = DEVICE "capture while the device does not drive";
    pipe[CAPTURE + 1].data := bus[0].data;
  endif;
  clear_stage(pipe[0]);
  clear_stage(byp);
  if entry.valid then
    if fast_bypass then
      byp := entry;
    else
      pipe[0] := entry;
    endif;
  endif;

  -- queue pops
  if do_bypass | do_read then
    for i := 0 to RQ_DEPTH-2 do
      if i + 1 < rq_n then rq[i] := rq[i + 1]; endif;
    endfor;
    undefine rq[rq_n - 1];
    rq_n := rq_n - 1;
  endif;
  if do_write then
    for i := 0 to WQ_DEPTH-2 do
      if i + 1 < wq_n then wq[i] := wq[i + 1]; endif;
    endfor;
    clear_entry(wq[wq_n - 1]);
    wq_n := wq_n - 1;
  endif;

  -- fifo pop into the queues; a read part is dropped while the return fifo is closed
  if run_w & fifo_ready(cmd) then
    head := cmd.e[0];
    pop_ok := true;
    if head.write then
      if wq_n >= WQ_DEPTH then pop_ok := false; endif;
      -- a break in the write sequence waits for an empty queue, so queued tags stay consecutive
      if wq_n > 0 & head.wtag != inc(wq[wq_n - 1].wtag) then pop_ok := false; endif;
    endif;
    if head.read & run_r & rq_n >= RQ_DEPTH then pop_ok := false; endif;
    if pop_ok then
      if head.write then
        wq[wq_n].write := true;
        wq[wq_n].wtag := head.wtag;
        wq_n := wq_n + 1;
      endif;
      if head.read & run_r then
        rq[rq_n].marker := head.marker;
        rq[rq_n].pin := pin_now;
        rq[rq_n].queued := false;
        if !head.marker then
          rq[rq_n].tag := head.rtag;
          rq[rq_n].queued := in_wq(head.rtag);
        endif;
        rq_n := rq_n + 1;
      endif;
      fifo_pop(cmd);
    endif;
  endif;

  -- command, bus and i/o registers
  ioreg := busreg;
  busreg := cmdreg;
  cmdreg := decision;
  if decision.op = RD then
    since_rd := 1;
  elsif since_rd < TURN then
    since_rd := since_rd + 1;
  endif;
  bus_shift();
end;

-- word labels are kept relative to the newest word, which is always NEWEST,
-- so the state does not grow with time: a new word ages every stored label
procedure age(var t : tag_t);
begin
  if !isundefined(t) then t := dec(t, 1); endif;
end;

procedure age_entry(var e : entry_t);
begin
  age(e.wtag);
  age(e.rtag);
  age(e.data);
end;

procedure age_stage(var s : stage_t);
begin
  age(s.tag);
  age(s.data);
end;

procedure rotate();
var
  m0 : tag_t;
begin
  for i := 0 to 2 do
    age_entry(cmd.e[i]);
    age_entry(ret.e[i]);
  endfor;
  for i := 0 to WQ_DEPTH-1 do age_entry(wq[i]); endfor;
  for i := 0 to RQ_DEPTH-1 do age(rq[i].tag); endfor;
  for i := 0 to PIPE-1 do age_stage(pipe[i]); endfor;
  age_stage(byp);
  age(cmdreg.tag);
  age(cmdreg.data);
  age(busreg.tag);
  age(busreg.data);
  age(ioreg.tag);
  age(ioreg.data);
  for i := 0 to SLOTS-1 do age(bus[i].data); endfor;
  age(wlast);
  age(next_req);
  age(rx_exp);
  for t := 0 to TAGS-2 do gapflag[t] := gapflag[t + 1]; endfor;
  gapflag[NEWEST] := true;
  m0 := mem[0];
  for a := 0 to ADDRS-2 do mem[a] := dec(mem[a + 1], 1); endfor;
  mem[ADDRS-1] := dec(m0, 1);
end;

-- sys_clk side
procedure sys_restart(at : tag_t);
begin
  next_req := at;
  rx_exp := at;
  restart_jump := false;
end;

procedure sys_cycle(request : boolean; jump : boolean; jlag : 0..LAG_MAX);
var
  running : boolean;
  e       : entry_t;
  w       : tag_t;
  word    : boolean;
  request_now   : boolean;
  send_marker : boolean;
  pushed  : boolean;
begin
  delivered := false;
  fifo_writer_clock(cmd);
  fifo_reader_clock(ret);

  -- the packer completes a word every third cycle, also in reset
  word := lane = 2;
  lane := (lane + 1) % 3;
  if word then
    rotate();
    w := NEWEST;
  endif;

  if sys_rst then
    sys_rst_saw := true;
    return;
  endif;

  running := cmd.wr_open & ret.rd_open;
  if !running then
    outstanding := 0;
    wait_marker := false;
    need_marker := started;
  endif;

  -- return check; everything ahead of the restart marker is stale
  if running & fifo_ready(ret) then
    e := ret.e[0];
    fifo_pop(ret);
    if e.marker then
      assert wait_marker | faulted "marker while none is awaited";
      if wait_marker then
        wait_marker := false;
        if restart_jump then
          sys_restart((NEWEST + 1 + TAGS - jlag) % TAGS);
        else
          sys_restart(rx_exp);
        endif;
      endif;
    elsif wait_marker | need_marker then
    elsif outstanding = 0 | e.rtag != rx_exp then
      assert faulted "tag error without a fault";
      need_marker := true;
    else
      assert e.data = e.rtag | gapflag[e.rtag] "stale word sent without a gap flag";
      rx_exp := inc(rx_exp);
      outstanding := outstanding - 1;
      delivered := true;
    endif;
  endif;

  if word & !started then
    started := true;
    sys_restart(w);
  endif;

  -- lag control: a read pointer that falls too far behind jumps
  if started & (jump | span(next_req, NEWEST) > LAG_MAX) then
    restart_jump := true;
    if !wait_marker then need_marker := true; endif;
  endif;

  -- write and read request share one fifo entry
  request_now := running & started & !need_marker & !wait_marker & request
           & outstanding < CREDITS & span(next_req, NEWEST) >= 1;
  send_marker := running & need_marker;
  assert !request_now | span(next_req, NEWEST) <= LAG_MAX "read request beyond the lag limit";
  if word | request_now | send_marker then
    clear_entry(e);
    pushed := cmd.wr_open & !fifo_full(cmd, CMD_DEPTH);
    if pushed then
      if word then
        e.write := true;
        e.wtag := w;
      endif;
      if request_now then
        e.read := true;
        e.marker := false;
        e.rtag := next_req;
      elsif send_marker then
        e.read := true;
        e.marker := true;
      endif;
      fifo_push(cmd, CMD_DEPTH, e);
      if word then
        gapflag[w] := false;
        wlast := w;
        pushed_any := true;
      endif;
      if request_now then
        next_req := inc(next_req);
        outstanding := outstanding + 1;
      elsif send_marker then
        need_marker := false;
        wait_marker := true;
        outstanding := 0;
      endif;
    elsif word then
      gapflag[w] := true;
    endif;
  endif;

  -- a closing write side loses what was still on its way to the device
  if cmd_open_q & !cmd.wr_open & pushed_any then
    for i := 0 to IN_FLIGHT-1 do
      gapflag[dec(wlast, i)] := true;
    endfor;
  endif;
  cmd_open_q := cmd.wr_open;
end;

procedure sys_reset_state();
begin
  undefine wlast;
  pushed_any := false;
  started := false;
  undefine next_req;
  undefine rx_exp;
  outstanding := 0;
  need_marker := false;
  wait_marker := false;
  restart_jump := false;
  cmd_open_q := false;
  for t : tag_t do gapflag[t] := true; endfor;
end;

procedure sram_reset_state();
begin
  flush_reads();
  flush_writes();
  mode_wr := true;
  burst := 0;
  since_rd := TURN_RESET;
  clear_command(cmdreg);
  clear_command(busreg);
end;

startstate
begin
  sram_since := 0;
  sys_rst := false;
  sys_rst_saw := false;
  sram_rst := false;
  sram_rst_saw := false;
  resets_left := (FAULTS = 1 ? 0 : RESETS);
  fault_left := FAULTS = 1;
  faulted := false;
  fifo_init(cmd);
  fifo_init(ret);
  lane := 0;
  delivered := false;
  sys_reset_state();
  cmd_open_q := true;
  sram_reset_state();
  clear_command(ioreg);
  for i := 0 to SLOTS-1 do
    undefine bus[i];
    bus[i].owner := FREE;
  endfor;
  for a : addr_t do mem[a] := a; endfor;
end;

-- sram_clk runs 1 to 2 cycles per sys_clk cycle, which covers 4:3 at any phase
rule "sram_clk cycle"
    sram_since < 2
  ==>
  begin
    sram_cycle();
    sram_since := sram_since + 1;
  end;

ruleset request : boolean; jump : boolean; jlag : 0..LAG_MAX do
  rule "sys_clk cycle"
    sram_since >= 1 & (!jump | started & !need_marker & !wait_marker)
    & (jlag = 0 | jump | need_marker | wait_marker | restart_jump)
  ==>
  begin
    sys_cycle(request, jump, jlag);
    sram_since := 0;
  end;
end;

rule "sram_clk reset"
  !sram_rst & resets_left > 0
==>
begin
  sram_rst := true;
  sram_rst_saw := false;
  resets_left := resets_left - 1;
  fifo_reset(cmd, false);
  fifo_reset(ret, true);
  sram_reset_state();
end;

rule "sram_clk reset release"
  sram_rst & sram_rst_saw
==>
begin
  sram_rst := false;
end;

rule "sys_clk reset"
  !sys_rst & resets_left > 0
==>
begin
  sys_rst := true;
  sys_rst_saw := false;
  resets_left := resets_left - 1;
  fifo_reset(cmd, true);
  fifo_reset(ret, false);
  sys_reset_state();
end;

rule "sys_clk reset release"
  sys_rst & sys_rst_saw
==>
begin
  sys_rst := false;
end;

ruleset which : 0..1 do
  rule "fifo reopen"
    (which = 0 ? cmd.dead & !cmd.wr_open & !cmd.rd_open & cmd.wr_saw & cmd.rd_saw
               : ret.dead & !ret.wr_open & !ret.rd_open & ret.wr_saw & ret.rd_saw)
    & !sys_rst & !sram_rst
  ==>
  begin
    if which = 0 then
      cmd.dead := false;
      cmd.wr_open := true;
      cmd.rd_open := true;
    else
      ret.dead := false;
      ret.wr_open := true;
      ret.rd_open := true;
    endif;
  end;
end;

-- one injected fault per path: the return fifo loses its oldest word or repeats it
ruleset repeat : boolean do
  rule "return fifo fault"
    fault_left & fifo_ready(ret) & (!repeat | ret.n + ret.freed < RET_DEPTH)
  ==>
  begin
    fault_left := false;
    faulted := true;
    if repeat then
      for i := 2 to 1 by -1 do
        if i <= ret.n then ret.e[i] := ret.e[i - 1]; endif;
      endfor;
      ret.n := ret.n + 1;
      ret.vis := ret.vis + 1;
    else
      fifo_pop(ret);
    endif;
  end;
end;

-- the return watchdog outlasts every round trip, so it fires only once nothing is left in flight
rule "return watchdog"
  faulted & !sys_rst & started & (outstanding > 0 & !need_marker | wait_marker)
  & cmd.wr_open & ret.rd_open & cmd.n = 0 & rq_n = 0 & ret.n = 0 & !byp.valid
  & !pipe[0].valid & !pipe[1].valid & !pipe[2].valid & !pipe[3].valid
  & !pipe[4].valid & !pipe[5].valid & !pipe[6].valid & !pipe[7].valid
==>
begin
  need_marker := true;
  wait_marker := false;
end;

invariant "credits match the requests in flight"
  (faulted | sys_rst | sram_rst | need_marker | wait_marker | cmd.dead | ret.dead
   | !cmd.wr_open | !cmd.rd_open | !ret.wr_open | !ret.rd_open)
  | outstanding =
      (cmd.n >= 1 & cmd.e[0].read ? 1 : 0) + (cmd.n >= 2 & cmd.e[1].read ? 1 : 0)
      + rq_n + (byp.valid ? 1 : 0) + ret.n
      + (pipe[0].valid ? 1 : 0) + (pipe[1].valid ? 1 : 0) + (pipe[2].valid ? 1 : 0)
      + (pipe[3].valid ? 1 : 0) + (pipe[4].valid ? 1 : 0) + (pipe[5].valid ? 1 : 0)
      + (pipe[6].valid ? 1 : 0) + (pipe[7].valid ? 1 : 0);

invariant "write queue tags are consecutive"
  wq_n < 2 | wq[1].wtag = inc(wq[0].wtag);

liveness "stream delivers"
  delivered;
