-- Mrigal-AFF release pipeline model

const
  PORTS : 2;
  BANKS : 2;
  MBS : 2;
  W : 4;
  QDEPTH : 2;
  CREDITS : 1;

  -- Keep the three data cycles of the read loop, or fold them into one
  DATA_STAGES : 3;

  -- Cycles that a present head may wait while the queue has room
  STALL_MAX : 2;

  -- Drive every link whenever it holds a credit and keep sc_ready high
  SUSTAINED : false;
  WARMUP : 24;

  -- Select a known-wrong variant (0 is the design as specified)
  FAULT : 0;

  SEQS : 2 * W;

  -- Arrival choices per cycle, (MBS + 1) to the power PORTS
  CHOICES : 9;

type
  port_t : 0..PORTS-1;
  mb_t : 0..MBS-1;
  slot_t : 0..W-1;
  seq_t : 0..SEQS-1;
  bank_t : 0..BANKS-1;
  lane_t : 0..1;
  credit_t : 0..W;

  -- phase is bit 0 of sequence / W, so that slot and phase name the sequence modulo 2W
  flit_t : record
    mb : mb_t;
    slot : slot_t;
    phase : boolean;
  end;

  request_t : record
    port : port_t;
    mb : mb_t;
    slot : slot_t;
  end;

  pair_t : array [lane_t] of flit_t;
  request_pair_t : array [lane_t] of request_t;

var
  -- ports: input register and three delay stages, then the banks
  stage : array [port_t] of array [0..3] of flit_t;
  sram : array [port_t] of array [mb_t] of array [slot_t] of boolean;

  -- release
  present : array [mb_t] of array [slot_t] of port_t;
  head : array [mb_t] of slot_t;
  last : mb_t;

  -- read loop: request registers (cycles 0, 1), data (cycles 2 to 4), output queue
  request : array [0..1] of request_pair_t;
  data : array [0..DATA_STAGES-1] of pair_t;
  queue : array [0..QDEPTH-1] of pair_t;
  count : 0..QDEPTH;

  -- upstream and checker
  credits : array [port_t] of array [mb_t] of credit_t;
  next_seq : array [port_t] of array [mb_t] of seq_t;
  expect : array [mb_t] of seq_t;
  cycles : 0..WARMUP;
  stall : array [mb_t] of 0..STALL_MAX;

-- Storage map

-- Four banks take slot[1:0] + slot[3:2] + mb[1:0] modulo 4; two banks use the same form one
-- bit wide.
function bank(mb : mb_t; slot : slot_t) : bank_t;
begin
  return (slot % BANKS + (slot / BANKS) % BANKS + mb % BANKS) % BANKS;
end;

-- Loop occupancy

function pairs_in_flight() : 0..2 + DATA_STAGES;
var n : 0..2 + DATA_STAGES;
begin
  n := 0;
  for k := 0 to 1 do
    if !isundefined(request[k][0].mb) then
      n := n + 1;
    end;
  end;
  for k := 0 to DATA_STAGES - 1 do
    if !isundefined(data[k][0].mb) then
      n := n + 1;
    end;
  end;
  return n;
end;

function room() : boolean;
begin
  if FAULT = 3 then
    return count < QDEPTH;
  end;
  return pairs_in_flight() + count < QDEPTH;
end;

-- Held slots

-- A slot is held until cycle 0 of its read, so the pair in the request register, freed at
-- the last edge, still holds its slots for this cycle's notices.
function held(mb : mb_t; slot : slot_t) : boolean;
begin
  if !isundefined(present[mb][slot]) then
    return true;
  end;
  return exists l : lane_t do
    !isundefined(request[0][l].mb) & request[0][l].mb = mb & request[0][l].slot = slot
  end;
end;

-- Candidate test

-- The notice register of the slot's port names the flit that its bank writes at this
-- read's SRAM edge.
function eligible(mb : mb_t; slot : slot_t; taken : boolean; taken_port : port_t) : boolean;
var p : port_t;
begin
  if isundefined(present[mb][slot]) then
    return false;
  end;
  p := present[mb][slot];
  if taken & p = taken_port & FAULT != 4 then
    return false;
  end;
  if FAULT != 1 & !isundefined(stage[p][1].mb) then
    if bank(stage[p][1].mb, stage[p][1].slot) = bank(mb, slot) then
      return false;
    end;
  end;
  return true;
end;

-- Arrival choice

function power(base : 0..8; exponent : 0..8) : 0..4096;
var result : 0..4096;
var i : 0..8;
begin
  result := 1;
  i := 0;
  while i < exponent do
    result := result * base;
    i := i + 1;
  end;
  return result;
end;

-- Digit p of the choice names the micro-batch that link p sends, or MBS for none.
function arrival(choice : 0..CHOICES-1; p : port_t) : 0..MBS;
begin
  return (choice / power(MBS + 1, p)) % (MBS + 1);
end;

function valid_choice(choice : 0..CHOICES-1; ready : boolean) : boolean;
var m : 0..MBS;
begin
  if choice >= power(MBS + 1, PORTS) then
    return false;
  end;
  if SUSTAINED & !ready then
    return false;
  end;
  for p : port_t do
    m := arrival(choice, p);
    if m < MBS then
      if credits[p][m] = 0 then
        return false;
      end;
    elsif SUSTAINED then
      if exists k : mb_t do credits[p][k] > 0 end then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Delivery check

procedure deliver(f : flit_t);
begin
  if f.slot != expect[f.mb] % W | f.phase != ((expect[f.mb] / W) % 2 = 1) then
    error "flit released out of order, twice or with the wrong data";
  end;
  expect[f.mb] := (expect[f.mb] + 1) % SEQS;
end;

startstate
begin
  undefine stage;
  undefine sram;
  undefine present;
  undefine request;
  undefine data;
  undefine queue;
  count := 0;
  last := MBS - 1;
  for m : mb_t do
    head[m] := 0;
    expect[m] := 0;
    stall[m] := 0;
    for p : port_t do
      credits[p][m] := CREDITS;
      next_seq[p][m] := p;
    end;
  end;
  cycles := 0;
end;

ruleset choice : 0..CHOICES-1; ready : boolean do
  rule "clock edge"
    valid_choice(choice, ready)
  ==>
  var issue : request_pair_t;
  var lane0 : boolean;
  var lane1 : boolean;
  var first : mb_t;
  var m : mb_t;
  var s : slot_t;
  var reads : 0..2;
  var written : boolean;
  var written_bank : bank_t;
  var read_data : pair_t;
  var f : flit_t;
  var sent : 0..MBS;
  var waiting : array [mb_t] of boolean;
  var k : 0..DATA_STAGES;
  begin
    -- Check the notices against held slots
    if FAULT != 2 then
      for p : port_t do
        if !isundefined(stage[p][1].mb) then
          if held(stage[p][1].mb, stage[p][1].slot) then
            error "write notice for a held slot";
          end;
        end;
      end;
    end;

    -- Note the heads that could leave this cycle
    for m : mb_t do
      waiting[m] := room() & !isundefined(present[m][head[m]]);
    end;

    -- Choose lane 0: first eligible head after the last lane-0 winner
    undefine issue;
    lane0 := false;
    lane1 := false;
    if room() then
      for k := 1 to MBS do
        m := (last + k) % MBS;
        if !lane0 & eligible(m, head[m], false, 0) then
          lane0 := true;
          first := m;
          issue[0].port := present[m][head[m]];
          issue[0].mb := m;
          issue[0].slot := head[m];
        end;
      end;
    end;

    -- Choose lane 1: the slot after that head, else the next eligible head
    if lane0 then
      s := (head[first] + 1) % W;
      if FAULT != 5 & eligible(first, s, true, issue[0].port) then
        lane1 := true;
        issue[1].port := present[first][s];
        issue[1].mb := first;
        issue[1].slot := s;
      else
        for k := 1 to MBS do
          m := (first + k) % MBS;
          if !lane1 & m != first & eligible(m, head[m], true, issue[0].port) then
            lane1 := true;
            issue[1].port := present[m][head[m]];
            issue[1].mb := m;
            issue[1].slot := head[m];
          end;
        end;
      end;
    end;

    -- Check the SRAM edge of the pair in the port request register
    for p : port_t do
      reads := 0;
      written := !isundefined(stage[p][3].mb);
      if written then
        written_bank := bank(stage[p][3].mb, stage[p][3].slot);
      end;
      for l : lane_t do
        if !isundefined(request[1][l].mb) then
          if request[1][l].port = p then
            reads := reads + 1;
            if written then
              if bank(request[1][l].mb, request[1][l].slot) = written_bank then
                error "a bank sees a write and a read at one SRAM edge";
              end;
            end;
          end;
        end;
      end;
      if reads > 1 then
        error "two reads reach one port in one cycle";
      end;
    end;

    -- Read the banks
    undefine read_data;
    for l : lane_t do
      if !isundefined(request[1][l].mb) then
        if isundefined(sram[request[1][l].port][request[1][l].mb][request[1][l].slot]) then
          error "slot read before its flit was written";
        end;
        read_data[l].mb := request[1][l].mb;
        read_data[l].slot := request[1][l].slot;
        read_data[l].phase := sram[request[1][l].port][request[1][l].mb][request[1][l].slot];
        undefine sram[request[1][l].port][request[1][l].mb][request[1][l].slot];
      end;
    end;

    -- Write the banks
    for p : port_t do
      if !isundefined(stage[p][3].mb) then
        if !isundefined(sram[p][stage[p][3].mb][stage[p][3].slot]) then
          error "stored flit overwritten before it was read";
        end;
        sram[p][stage[p][3].mb][stage[p][3].slot] := stage[p][3].phase;
      end;
    end;

    -- Hand the queue head to the stage core
    if ready & count > 0 then
      deliver(queue[0][0]);
      if !isundefined(queue[0][1].mb) then
        deliver(queue[0][1]);
      end;
      for k := 0 to QDEPTH - 1 do
        if k + 1 < count then
          queue[k] := queue[k + 1];
        end;
      end;
      undefine queue[count - 1];
      count := count - 1;
    end;

    -- Write the pair from the register station into the queue
    if !isundefined(data[DATA_STAGES - 1][0].mb) then
      if count = QDEPTH then
        error "output queue overflow";
      end;
      queue[count] := data[DATA_STAGES - 1];
      count := count + 1;
    end;

    -- Advance the read loop
    k := DATA_STAGES - 1;
    while k > 0 do
      data[k] := data[k - 1];
      k := k - 1;
    end;
    data[0] := read_data;
    request[1] := request[0];
    request[0] := issue;

    -- Free the issued slots, advance the heads and return the credits
    for l : lane_t do
      if !isundefined(issue[l].mb) then
        undefine present[issue[l].mb][issue[l].slot];
        head[issue[l].mb] := (head[issue[l].mb] + 1) % W;
        credits[issue[l].port][issue[l].mb] := credits[issue[l].port][issue[l].mb] + 1;
      end;
    end;
    if lane0 then
      last := first;
    end;

    -- Count the cycles that a head waits with room in the queue
    for m : mb_t do
      if waiting[m] & !(lane0 & issue[0].mb = m) & !(lane1 & issue[1].mb = m) then
        if stall[m] = STALL_MAX then
          error "a present head waits too long while the queue has room";
        end;
        stall[m] := stall[m] + 1;
      else
        stall[m] := 0;
      end;
    end;

    -- Mark slots present from the notice registers
    for p : port_t do
      if FAULT != 2 & !isundefined(stage[p][1].mb) then
        present[stage[p][1].mb][stage[p][1].slot] := p;
      end;
    end;

    -- Shift the write path and take the new flits
    for p : port_t do
      stage[p][3] := stage[p][2];
      stage[p][2] := stage[p][1];
      stage[p][1] := stage[p][0];
      undefine f;
      sent := arrival(choice, p);
      if sent < MBS then
        f.mb := sent;
        f.slot := next_seq[p][sent] % W;
        f.phase := (next_seq[p][sent] / W) % 2 = 1;
        next_seq[p][sent] := (next_seq[p][sent] + PORTS) % SEQS;
        credits[p][sent] := credits[p][sent] - 1;
      end;
      stage[p][0] := f;
    end;

    -- Mark a slot present straight from the input register
    if FAULT = 2 then
      for p : port_t do
        if !isundefined(stage[p][0].mb) then
          present[stage[p][0].mb][stage[p][0].slot] := p;
        end;
      end;
    end;

    if SUSTAINED & cycles < WARMUP then
      cycles := cycles + 1;
    end;
  end;
end;

invariant "both lanes issue every cycle under sustained traffic"
  !SUSTAINED | cycles < WARMUP
  | !isundefined(request[0][0].mb) & !isundefined(request[0][1].mb);

-- Cases that the runs must reach

cover "output queue full"
  SUSTAINED | count = QDEPTH;

cover "lane 1 takes the slot after the head"
  !isundefined(request[0][1].mb) & request[0][0].mb = request[0][1].mb;

cover "lane 1 takes another micro-batch"
  MBS = 1
  | !isundefined(request[0][1].mb) & request[0][0].mb != request[0][1].mb;
