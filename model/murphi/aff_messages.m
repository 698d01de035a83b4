-- Mrigal-AFF message model

const
  LINKS : 2;
  MBS : 1;
  WMAX : 2;
  WMIN : 1;
  QDEPTH : 1;
  RESETS : 1;

  -- Select a known-wrong variant (0 is the design as specified)
  FAULT : 0;

  SEQS : 2 * WMAX;
  WIRE_DEPTH : 2 * WMAX;
  NOTICE_DEPTH : WMAX * MBS;
  COUNT_MAX : 2 * WMAX;

type
  link_t : 0..LINKS-1;
  mb_t : 0..MBS-1;
  slot_t : 0..WMAX-1;
  seq_t : 0..SEQS-1;
  window_t : WMIN..WMAX;
  count_t : 0..COUNT_MAX;

  flit_t : record
    mb : mb_t;
    slot : slot_t;
    data : seq_t;
    stale : boolean;
  end;

  wire_t : record
    entry : array [0..WIRE_DEPTH-1] of flit_t;
    count : 0..WIRE_DEPTH;
  end;

  notice_t : record
    mb : mb_t;
    slot : slot_t;
  end;

  notices_t : record
    entry : array [0..NOTICE_DEPTH-1] of notice_t;
    count : 0..NOTICE_DEPTH;
  end;

  read_t : record
    link : link_t;
    mb : mb_t;
    slot : slot_t;
  end;

  reads_t : record
    entry : array [0..QDEPTH-1] of read_t;
    count : 0..QDEPTH;
  end;

  pair_t : record
    mb : mb_t;
    slot : slot_t;
    data : seq_t;
  end;

  queue_t : record
    entry : array [0..QDEPTH-1] of pair_t;
    count : 0..QDEPTH;
  end;

  port_t : record
    enabled : boolean;
    store : array [mb_t] of array [slot_t] of seq_t;
    freed : array [mb_t] of count_t;
    init : array [mb_t] of count_t;
    inited : array [mb_t] of boolean;
  end;

  kind_t : enum { WINDOW_WRITE, ENABLE_WRITE, INIT_WRITE };

  command_t : record
    kind : kind_t;
    window : window_t;
    enables : array [link_t] of boolean;
    link : link_t;
    mb : mb_t;
    count : count_t;
    cancelled : boolean;
    refused : boolean;
  end;

  split_t : record
    striped : boolean;
    link : link_t;
  end;

var
  -- upstream stage cores
  split : array [mb_t] of split_t;
  width : array [mb_t] of window_t;
  next_seq : array [link_t] of array [mb_t] of seq_t;
  credits : array [link_t] of array [mb_t] of count_t;
  running : array [link_t] of boolean;
  restart_due : boolean;

  -- channels
  wire : array [link_t] of wire_t;
  notices : array [link_t] of notices_t;
  reads : reads_t;
  queue : queue_t;

  -- ports and release
  port : array [link_t] of port_t;
  present : array [mb_t] of array [slot_t] of link_t;
  head : array [mb_t] of slot_t;
  window : window_t;
  locked : boolean;

  -- control handshake and resets
  command : command_t;
  apb_req : boolean;
  apb_ack : boolean;
  apb_sees_reset : boolean;
  apb_enables : array [link_t] of boolean;
  core_req : boolean;
  core_taken : boolean;
  core_ack : boolean;
  core_refused : boolean;
  core_reset : boolean;
  resets_left : 0..RESETS;

  -- checker
  expect : array [mb_t] of seq_t;
  granted : array [link_t] of array [mb_t] of count_t;

-- Channel queues

procedure push_flit(var w : wire_t; f : flit_t);
begin
  if w.count = WIRE_DEPTH then
    error "link channel overflow";
  end;
  w.entry[w.count] := f;
  w.count := w.count + 1;
end;

procedure pop_flit(var w : wire_t);
begin
  for i := 0 to WIRE_DEPTH - 1 do
    if i + 1 < w.count then
      w.entry[i] := w.entry[i + 1];
    end;
  end;
  undefine w.entry[w.count - 1];
  w.count := w.count - 1;
end;

procedure push_notice(var n : notices_t; mb : mb_t; slot : slot_t);
begin
  if n.count = NOTICE_DEPTH then
    error "write notice channel overflow";
  end;
  n.entry[n.count].mb := mb;
  n.entry[n.count].slot := slot;
  n.count := n.count + 1;
end;

procedure pop_notice(var n : notices_t);
begin
  for i := 0 to NOTICE_DEPTH - 1 do
    if i + 1 < n.count then
      n.entry[i] := n.entry[i + 1];
    end;
  end;
  undefine n.entry[n.count - 1];
  n.count := n.count - 1;
end;

procedure pop_read(var r : reads_t);
begin
  for i := 0 to QDEPTH - 1 do
    if i + 1 < r.count then
      r.entry[i] := r.entry[i + 1];
    end;
  end;
  undefine r.entry[r.count - 1];
  r.count := r.count - 1;
end;

procedure pop_pair(var q : queue_t);
begin
  for i := 0 to QDEPTH - 1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

-- Port state

function held(l : link_t; mb : mb_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if !isundefined(port[l].store[mb][s]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function busy(l : link_t) : boolean;
begin
  return exists mb : mb_t do
    held(l, mb) > 0 | port[l].freed[mb] > 0 | port[l].init[mb] > 0
  end
  | notices[l].count > 0;
end;

-- A credit init pulse reaches the port only while its root clock gate is open.
function clock_on(l : link_t; init_waiting : boolean) : boolean;
begin
  return port[l].enabled | busy(l) | core_reset | (init_waiting & FAULT != 4);
end;

-- Credits of one link and micro-batch, wherever they are
function circulating(l : link_t; mb : mb_t) : 0..4 * COUNT_MAX;
var n : 0..4 * COUNT_MAX;
begin
  n := credits[l][mb] + held(l, mb) + port[l].freed[mb] + port[l].init[mb];
  for i := 0 to WIRE_DEPTH - 1 do
    if i < wire[l].count then
      if wire[l].entry[i].mb = mb & !wire[l].entry[i].stale then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function total_granted(mb : mb_t) : 0..LINKS * COUNT_MAX;
var n : 0..LINKS * COUNT_MAX;
begin
  n := 0;
  for l : link_t do
    n := n + granted[l][mb];
  end;
  return n;
end;

function stale_on_wire(l : link_t) : boolean;
begin
  return exists i : 0..WIRE_DEPTH-1 do
    i < wire[l].count & wire[l].entry[i].stale
  end;
end;

function control_idle() : boolean;
begin
  return !apb_req & !apb_ack & isundefined(command.kind);
end;

-- Core reset

procedure clear_core();
begin
  for l : link_t do
    port[l].enabled := false;
    undefine port[l].store;
    for mb : mb_t do
      port[l].freed[mb] := 0;
      port[l].init[mb] := 0;
      port[l].inited[mb] := false;
      granted[l][mb] := 0;
    end;
    undefine notices[l].entry;
    notices[l].count := 0;
  end;
  undefine present;
  for mb : mb_t do
    head[mb] := 0;
    expect[mb] := 0;
  end;
  window := WMAX;
  locked := false;
  undefine reads.entry;
  reads.count := 0;
  undefine queue.entry;
  queue.count := 0;

  -- Keep the acknowledge and the refusal until the request falls, because the APB side
  -- sees the reset later and can still take the refusal under a high acknowledge.
  core_taken := false;
  if FAULT = 7 then
    core_ack := false;
    core_refused := false;
  end;
end;

startstate
begin
  undefine split;
  undefine width;
  undefine next_seq;
  for l : link_t do
    for mb : mb_t do
      credits[l][mb] := 0;
    end;
    running[l] := false;
    undefine wire[l].entry;
    wire[l].count := 0;
    apb_enables[l] := false;
  end;
  restart_due := false;
  core_req := false;
  core_ack := false;
  core_refused := false;
  clear_core();
  undefine command;
  apb_req := false;
  apb_ack := false;
  apb_sees_reset := false;
  core_reset := false;
  resets_left := RESETS;
end;

-- Software: control writes

ruleset value : window_t do
  rule "write WINDOW"
    control_idle() & !apb_sees_reset
  ==>
  begin
    command.kind := WINDOW_WRITE;
    command.window := value;
    command.cancelled := core_reset;
    apb_req := true;
  end;
end;

ruleset l : link_t; on : boolean do
  rule "write LINK_EN"
    control_idle() & !apb_sees_reset & apb_enables[l] != on
    & (on -> !restart_due & (FAULT = 6 | !stale_on_wire(l)))
    & (!on -> !running[l] & wire[l].count = 0)
  ==>
  begin
    apb_enables[l] := on;
    command.kind := ENABLE_WRITE;
    command.enables := apb_enables;
    command.cancelled := core_reset;
    apb_req := true;
  end;
end;

-- Each credit init follows the split of its micro-batch, chosen with the first one.
ruleset l : link_t; mb : mb_t; striped : boolean do
  rule "write CREDIT_INIT"
    control_idle() & !apb_sees_reset & !restart_due & !core_reset
    & (isundefined(width[mb])
       -> (striped -> window % LINKS = 0))
    & (!isundefined(width[mb])
       -> split[mb].striped = striped & (!striped -> split[mb].link = l))
  ==>
  var share : count_t;
  begin
    if isundefined(width[mb]) then
      split[mb].striped := striped;
      width[mb] := window;
      if striped then
        for k : link_t do
          next_seq[k][mb] := k;
        end;
      else
        split[mb].link := l;
        next_seq[l][mb] := 0;
      end;
    end;

    if striped then
      share := width[mb] / LINKS;
      if FAULT = 5 then
        share := (l = 0) ? share + 1 : share - 1;
      end;
    else
      share := width[mb];
    end;

    command.kind := INIT_WRITE;
    command.link := l;
    command.mb := mb;
    command.count := share;
    command.cancelled := false;
    apb_req := true;
  end;
end;

-- Control handshake, APB side

rule "APB synchronizes acknowledge"
  core_ack != apb_ack
==>
begin
  apb_ack := core_ack;
end;

-- The APB side takes apb_pslverr from the core's refusal while it sees the acknowledge.
rule "APB ends transfer"
  apb_req & apb_ack
==>
begin
  if core_refused != command.refused then
    error "control write ended with the wrong apb_pslverr";
  end;
  apb_req := false;
  undefine command;
end;

-- Control handshake, core side

-- The request synchronizer has no reset, so it follows the APB side during a core reset.
rule "core synchronizes request"
  core_req != apb_req
==>
begin
  core_req := apb_req;
end;

rule "core applies control write"
  !core_reset & core_req & !core_taken
==>
var l : link_t;
var mb : mb_t;
begin
  if isundefined(command.kind) then
    error "control request without a command";
  end;
  if command.cancelled then
    error "control write cancelled by a core reset was applied after it";
  end;

  switch command.kind
  case WINDOW_WRITE:
    command.refused := locked & FAULT != 2;
    if !command.refused then
      window := command.window;
    end;

  case ENABLE_WRITE:
    command.refused := false;
    for k : link_t do
      port[k].enabled := command.enables[k];
    end;

  case INIT_WRITE:
    l := command.link;
    mb := command.mb;
    locked := true;
    command.refused := !((!port[l].inited[mb] | FAULT = 1)
                         & held(l, mb) = 0 & port[l].freed[mb] = 0 & port[l].init[mb] = 0
                         & command.count >= 1 & command.count <= window);
    if !command.refused then
      granted[l][mb] := granted[l][mb] + command.count;
      if clock_on(l, true) then
        port[l].init[mb] := command.count;
        port[l].inited[mb] := true;
      end;
    end;
  end;

  core_taken := true;
  core_ack := true;
  core_refused := command.refused;
end;

rule "core sees request fall"
  !core_req & core_ack
==>
begin
  core_taken := false;
  core_ack := false;
  core_refused := false;
end;

-- Core reset

rule "assert core reset"
  !core_reset & resets_left > 0
==>
begin
  core_reset := true;
  resets_left := resets_left - 1;
  clear_core();
  if !isundefined(command.kind) then
    command.cancelled := true;
  end;
  restart_due := true;
end;

-- The APB side ends an open transfer with an error and drops its request.
rule "APB sees core reset"
  core_reset & !apb_sees_reset
==>
begin
  apb_sees_reset := true;
  apb_req := false;
  undefine command;
  for l : link_t do
    apb_enables[l] := false;
  end;
end;

-- Hold the core in reset until the APB side has dropped any request and the core has
-- seen it fall and dropped its acknowledge, to avoid taking a cancelled write as a new one.
rule "release core reset"
  core_reset & (apb_sees_reset & !core_req & !core_ack | FAULT = 3)
==>
begin
  core_reset := false;
end;

-- The APB side's view of the reset passes three pclk flops and its acknowledge
-- synchronizer two, so it sees the acknowledge fall before it sees the reset end.
rule "APB sees core out of reset"
  !core_reset & apb_sees_reset & !apb_ack
==>
begin
  apb_sees_reset := false;
end;

-- Upstream

rule "upstream restarts"
  restart_due
==>
begin
  undefine split;
  undefine width;
  undefine next_seq;
  for l : link_t do
    for mb : mb_t do
      credits[l][mb] := 0;
    end;
    running[l] := false;
    for i := 0 to WIRE_DEPTH - 1 do
      if i < wire[l].count then
        wire[l].entry[i].stale := true;
      end;
    end;
  end;
  restart_due := false;
end;

ruleset l : link_t do
  rule "upstream starts link"
    !running[l] & apb_enables[l] & port[l].enabled & !restart_due
  ==>
  begin
    running[l] := true;
  end;

  rule "upstream stops link"
    running[l]
  ==>
  begin
    running[l] := false;
  end;
end;

ruleset l : link_t; mb : mb_t do
  rule "upstream sends flit"
    running[l] & credits[l][mb] > 0 & !isundefined(next_seq[l][mb])
  ==>
  var f : flit_t;
  var step : 1..LINKS;
  begin
    f.mb := mb;
    f.data := next_seq[l][mb];
    f.slot := f.data % width[mb];
    f.stale := false;
    push_flit(wire[l], f);
    credits[l][mb] := credits[l][mb] - 1;
    step := split[mb].striped ? LINKS : 1;
    next_seq[l][mb] := (next_seq[l][mb] + step) % (2 * width[mb]);
  end;
end;

-- Port

ruleset l : link_t do
  rule "port receives flit"
    wire[l].count > 0
  ==>
  var f : flit_t;
  begin
    f := wire[l].entry[0];
    pop_flit(wire[l]);

    -- Drop silently in reset and with an error bit on a disabled link
    if !core_reset & port[l].enabled then
      if f.stale then
        error "flit sent before the upstream restarted was accepted";
      end;
      if f.slot >= window then
        error "flit outside the window";
      end;
      if !isundefined(port[l].store[f.mb][f.slot]) then
        error "stored flit overwritten before it was read";
      end;
      port[l].store[f.mb][f.slot] := f.data;
      push_notice(notices[l], f.mb, f.slot);
    end;
  end;

  rule "port reads slot"
    !core_reset & reads.count > 0 & reads.entry[0].link = l
  ==>
  var r : read_t;
  begin
    r := reads.entry[0];
    pop_read(reads);
    if !clock_on(l, false) then
      error "read request reached a gated port";
    end;
    if isundefined(port[l].store[r.mb][r.slot]) then
      error "read of a slot that the port does not hold";
    end;
    queue.entry[queue.count].mb := r.mb;
    queue.entry[queue.count].slot := r.slot;
    queue.entry[queue.count].data := port[l].store[r.mb][r.slot];
    queue.count := queue.count + 1;
    undefine port[l].store[r.mb][r.slot];
    port[l].freed[r.mb] := port[l].freed[r.mb] + 1;
  end;
end;

-- Freed credits go ahead of init credits.
ruleset l : link_t; mb : mb_t do
  rule "port returns credit"
    !core_reset
    & (port[l].freed[mb] > 0
       | port[l].init[mb] > 0 & forall k : mb_t do port[l].freed[k] = 0 end)
  ==>
  begin
    if port[l].freed[mb] > 0 then
      port[l].freed[mb] := port[l].freed[mb] - 1;
    else
      port[l].init[mb] := port[l].init[mb] - 1;
    end;
    if credits[l][mb] = COUNT_MAX then
      error "upstream credit counter overflow";
    end;
    credits[l][mb] := credits[l][mb] + 1;
  end;
end;

-- Release

ruleset l : link_t do
  rule "release takes write notice"
    !core_reset & notices[l].count > 0
  ==>
  var n : notice_t;
  begin
    n := notices[l].entry[0];
    pop_notice(notices[l]);
    if n.slot >= window then
      error "write notice outside the window";
    end;
    if !isundefined(present[n.mb][n.slot]) then
      error "write notice for a slot already present";
    end;
    present[n.mb][n.slot] := l;
  end;
end;

-- A read is issued only with room for it in the output queue, counting reads in flight.
ruleset mb : mb_t do
  rule "release issues read"
    !core_reset
    & !isundefined(present[mb][head[mb]])
    & reads.count + queue.count < QDEPTH
  ==>
  begin
    reads.entry[reads.count].link := present[mb][head[mb]];
    reads.entry[reads.count].mb := mb;
    reads.entry[reads.count].slot := head[mb];
    reads.count := reads.count + 1;
    undefine present[mb][head[mb]];
    head[mb] := (head[mb] + 1) % window;
  end;
end;

rule "stage core takes flit"
  !core_reset & queue.count > 0
==>
var p : pair_t;
begin
  p := queue.entry[0];
  pop_pair(queue);
  if p.data != expect[p.mb] | p.slot != p.data % width[p.mb] then
    error "flit released out of order or with the wrong data";
  end;
  expect[p.mb] := (expect[p.mb] + 1) % (2 * width[p.mb]);
end;

-- Ownership and credits

invariant "a slot is held by at most one port"
  forall mb : mb_t do forall s : slot_t do
    forall a : link_t do forall b : link_t do
      a != b -> isundefined(port[a].store[mb][s]) | isundefined(port[b].store[mb][s])
    end end
  end end;

invariant "a present slot is held by the port that the scoreboard names"
  forall mb : mb_t do forall s : slot_t do
    !isundefined(present[mb][s]) -> !isundefined(port[present[mb][s]].store[mb][s])
  end end;

invariant "no credit is lost or made"
  restart_due | core_reset
  | forall l : link_t do forall mb : mb_t do
      circulating(l, mb) = granted[l][mb]
    end end;

invariant "a micro-batch never has more than W credits"
  restart_due | core_reset
  | forall mb : mb_t do
      isundefined(width[mb]) | total_granted(mb) <= width[mb]
    end;

-- Progress

liveness "every flit is released and every credit comes home"
  forall l : link_t do
    wire[l].count = 0 & notices[l].count = 0
    & forall mb : mb_t do
        held(l, mb) = 0 & port[l].freed[mb] = 0 & port[l].init[mb] = 0
        & (restart_due | credits[l][mb] = granted[l][mb])
      end
  end
  & reads.count = 0 & queue.count = 0;

liveness "every control write ends"
  control_idle() & !core_req & !core_taken & !core_ack;

-- Cases that the runs must reach

cover "credit init repeated after the link drained"
  !isundefined(command.kind) & command.kind = INIT_WRITE & core_req & !core_ack & !core_reset
  & port[command.link].inited[command.mb] & held(command.link, command.mb) = 0
  & port[command.link].freed[command.mb] = 0 & port[command.link].init[command.mb] = 0;

cover "window write after traffic"
  !isundefined(command.kind) & command.kind = WINDOW_WRITE & core_req & !core_ack & !core_reset & locked
  & command.window != window & exists mb : mb_t do expect[mb] != 0 end;

cover "core reset during an enable write"
  RESETS = 0
  | core_reset & !isundefined(command.kind) & command.kind = ENABLE_WRITE & command.cancelled
  & exists l : link_t do command.enables[l] end;

cover "refused write acknowledged across a core reset"
  RESETS = 0
  | core_reset & apb_req & apb_ack & core_ack & core_refused;

cover "credit init reaches a disabled idle port"
  !isundefined(command.kind) & command.kind = INIT_WRITE & core_req & !core_ack & !core_reset
  & !port[command.link].enabled & !busy(command.link);
