-- ---------------------------------------------------------------------------
-- window.m  Decap window protocol through a lossy channel
-- ---------------------------------------------------------------------------

const
  SA_COUNT        : 2;
  SEQ_LAST        : 3;
  WINDOW          : 2;
  SLOT_COUNT      : 4;
  CHANNEL_DEPTH   : 2;
  DUPLICATE_LIMIT : 1;
  LINK_DOWN_LIMIT : 1;
  LAYOUT_COUNT    : 4;

  -- A flush records its highest held payload, and the drain loses any packet
  -- that runs past it. With false the flush only declares the packet lost.
  FLUSH_LIMIT     : true;

  -- A refusal moves the window as a keep would and declares the refused
  -- payload lost once the head reaches it. With false it changes nothing.
  REFUSAL_MOVES   : true;

type
  sa_t      : scalarset(SA_COUNT);
  slot_t    : scalarset(SLOT_COUNT);
  channel_t : scalarset(CHANNEL_DEPTH);
  payload_t : 1..SEQ_LAST;
  head_t    : 1..SEQ_LAST + 2;

  -- Payload SEQ_LAST + 1 is never sent, so a packet that runs into it waits
  -- for the gap timer. Zero stands for none.
  seq_t     : 0..SEQ_LAST + 1;

  frame_t : record
    sa  : sa_t;
    seq : payload_t;
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_FILLING, SLOT_HELD };

  slot_entry_t : record
    state : slot_state_t;
    sa    : sa_t;
    seq   : payload_t;
  end;

  receive_state_t : enum { RECEIVE_IDLE, RECEIVE_STREAM, RECEIVE_DISCARD };

  fate_t : enum { FATE_PENDING, FATE_DELIVERED, FATE_LOST, FATE_CUT };

var
  -- Packet layout, fixed at start
  straddle : array[sa_t] of array[payload_t] of boolean;
  starts   : array[sa_t] of array[payload_t] of boolean;

  -- Encap source and channel
  next_send  : array[sa_t] of 1..SEQ_LAST + 1;
  channel    : array[channel_t] of frame_t;
  duplicates : 0..DUPLICATE_LIMIT;
  link_downs : 0..LINK_DOWN_LIMIT;

  -- Outer port
  port_open  : boolean;
  port_down  : boolean;

  -- Decap lane
  receive_state : receive_state_t;
  receive_slot  : slot_t;
  slot          : array[slot_t] of slot_entry_t;
  head          : array[sa_t] of head_t;
  flush_limit   : array[sa_t] of payload_t;

  -- Ghost state for the checks
  received   : array[sa_t] of array[payload_t] of boolean;
  fate       : array[sa_t] of array[payload_t] of fate_t;

-- ---------------------------------------------------------------------------
-- Slot table queries
-- ---------------------------------------------------------------------------

function held(s : sa_t; n : seq_t) : boolean;
begin
  return exists k : slot_t do
    slot[k].state = SLOT_HELD & slot[k].sa = s & slot[k].seq = n
  end;
end;

function held_count() : 0..SLOT_COUNT;
var count : 0..SLOT_COUNT;
begin
  count := 0;
  for k : slot_t do
    if slot[k].state = SLOT_HELD then
      count := count + 1;
    end;
  end;
  return count;
end;

function lowest_held(s : sa_t) : seq_t;
begin
  for n := 1 to SEQ_LAST do
    if held(s, n) then
      return n;
    end;
  end;
  return 0;
end;

function highest_held(s : sa_t) : seq_t;
begin
  for n := SEQ_LAST to 1 by -1 do
    if held(s, n) then
      return n;
    end;
  end;
  return 0;
end;

function lowest_held_from(s : sa_t; first : head_t) : seq_t;
begin
  for n := 1 to SEQ_LAST do
    if n >= first & held(s, n) then
      return n;
    end;
  end;
  return 0;
end;

-- ---------------------------------------------------------------------------
-- Packet layout queries
-- ---------------------------------------------------------------------------

-- Last payload of the packet that begins last in payload p
function span_end(s : sa_t; p : payload_t) : seq_t;
var n : seq_t;
begin
  n := p;
  while n <= SEQ_LAST & straddle[s][n] do
    n := n + 1;
  end;
  return n;
end;

-- First payload of the packet that runs out of payload n
function span_start(s : sa_t; n : payload_t) : payload_t;
var p : payload_t;
begin
  p := n;
  while !starts[s][p] & p > 1 do
    p := p - 1;
  end;
  return p;
end;

function first_missing(s : sa_t; p : payload_t; e : seq_t) : seq_t;
begin
  for n := p + 1 to e do
    if n > SEQ_LAST then
      return n;
    end;
    if !held(s, n) then
      return n;
    end;
  end;
  return 0;
end;

function cut_by_flush(s : sa_t; e : seq_t) : boolean;
begin
  return FLUSH_LIMIT & !isundefined(flush_limit[s]) & e > flush_limit[s];
end;

-- ---------------------------------------------------------------------------
-- Drain and gap conditions
-- ---------------------------------------------------------------------------

function drain_waits(s : sa_t) : boolean;
var p : seq_t;
    e : seq_t;
    missing : seq_t;
begin
  p := lowest_held(s);
  if p = 0 | p >= head[s] then
    return false;
  end;
  if !starts[s][p] | !straddle[s][p] then
    return false;
  end;
  e := span_end(s, p);
  if cut_by_flush(s, e) then
    return false;
  end;
  missing := first_missing(s, p, e);
  return missing != 0 & missing >= head[s];
end;

function drainable(s : sa_t) : boolean;
var p : seq_t;
begin
  p := lowest_held(s);
  return p != 0 & p < head[s] & !drain_waits(s);
end;

function gap_armed(s : sa_t) : boolean;
var p : seq_t;
begin
  p := lowest_held(s);
  return p != 0 & (p >= head[s] | drain_waits(s));
end;

function quiescent() : boolean;
begin
  return (forall s : sa_t do next_send[s] = SEQ_LAST + 1 end)
       & (forall c : channel_t do isundefined(channel[c].seq) end)
       & !port_open & !port_down
       & receive_state = RECEIVE_IDLE
       & (forall k : slot_t do slot[k].state = SLOT_FREE end);
end;

function port_ready() : boolean;
begin
  return !port_open & !port_down;
end;

-- ---------------------------------------------------------------------------
-- Window updates
-- ---------------------------------------------------------------------------

procedure set_head(s : sa_t; value : head_t);
begin
  assert value >= head[s] "head moved backwards";
  head[s] := value;
end;

procedure advance_head(s : sa_t);
begin
  while head[s] <= SEQ_LAST & held(s, head[s]) do
    head[s] := head[s] + 1;
  end;
end;

procedure free_slot(k : slot_t);
begin
  undefine slot[k];
  slot[k].state := SLOT_FREE;
end;

procedure free_payload(s : sa_t; n : payload_t);
begin
  for k : slot_t do
    if slot[k].state = SLOT_HELD & slot[k].sa = s & slot[k].seq = n then
      free_slot(k);
    end;
  end;
  if !isundefined(flush_limit[s]) then
    if n >= flush_limit[s] then
      undefine flush_limit[s];
    end;
  end;
end;

procedure deliver(s : sa_t; p : payload_t; e : seq_t);
begin
  assert fate[s][p] = FATE_PENDING "packet delivered twice or after its loss";
  for q := 1 to SEQ_LAST do
    assert q <= p | fate[s][q] != FATE_DELIVERED "packet delivered out of order";
  end;
  for n := p to e do
    assert n <= SEQ_LAST "packet delivered with its tail never sent";
    if n <= SEQ_LAST then
      assert received[s][n] "packet delivered with a payload not received";
    end;
  end;
  fate[s][p] := FATE_DELIVERED;
end;

procedure lose_packet(s : sa_t; p : payload_t; missing : seq_t);
begin
  if missing <= SEQ_LAST then
    assert !received[s][missing] "packet lost across a payload that was kept";
  end;
  if fate[s][p] = FATE_PENDING then
    fate[s][p] := FATE_LOST;
  end;
end;

procedure commit(s : sa_t; n : payload_t; k : slot_t);
begin
  if n < head[s] then
    cover "late payload" true;
    free_slot(k);
  elsif held(s, n) then
    cover "duplicate payload" true;
    free_slot(k);
  elsif held_count() = SLOT_COUNT - 1 then
    cover "slots exhausted" true;
    free_slot(k);
    if REFUSAL_MOVES then
      if n >= head[s] + WINDOW then
        cover "refusal moves the window" true;
        set_head(s, n - WINDOW + 1);
      end;
      advance_head(s);
      if head[s] = n then
        cover "refused payload declared lost" true;
        set_head(s, n + 1);
        advance_head(s);
      end;
    end;
  else
    assert !received[s][n] "payload kept twice";
    received[s][n] := true;
    slot[k].state := SLOT_HELD;
    if n >= head[s] + WINDOW then
      cover "window moved" true;
      set_head(s, n - WINDOW + 1);
    end;
    advance_head(s);
  end;
end;

procedure flush();
var high : seq_t;
    p    : payload_t;
begin
  for s : sa_t do
    high := highest_held(s);
    if high != 0 then
      if high >= head[s] then
        set_head(s, high + 1);
      end;
      if FLUSH_LIMIT then
        flush_limit[s] := high;
      elsif straddle[s][high] then
        p := span_start(s, high);
        if fate[s][p] = FATE_PENDING then
          fate[s][p] := FATE_LOST;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Packet layouts
-- ---------------------------------------------------------------------------

-- 0  one packet in every payload
-- 1  every packet spans two payloads, the last tail never sent
-- 2  a packet spans payloads 1 to 3
-- 3  a packet spans payloads 1 and 2, padding after it
procedure set_layout(s : sa_t; layout : 0..LAYOUT_COUNT - 1);
begin
  for n := 1 to SEQ_LAST do
    starts[s][n] := true;
    straddle[s][n] := false;
  end;
  switch layout
  case 1:
    for n := 1 to SEQ_LAST do
      straddle[s][n] := true;
    end;
  case 2:
    straddle[s][1] := true;
    starts[s][2] := false;
    straddle[s][2] := true;
  case 3:
    straddle[s][1] := true;
    starts[s][2] := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Lane events from the outer port
-- ---------------------------------------------------------------------------

procedure frame_start(s : sa_t; n : payload_t);
var found : boolean;
begin
  if receive_state != RECEIVE_IDLE then
    error "frame start while a frame is open";
  end;
  port_open := true;
  if n < head[s] then
    cover "replay" true;
    receive_state := RECEIVE_DISCARD;
    return;
  end;
  found := false;
  for k : slot_t do
    if !found & slot[k].state = SLOT_FREE then
      found := true;
      receive_slot := k;
      slot[k].state := SLOT_FILLING;
      slot[k].sa := s;
      slot[k].seq := n;
    end;
  end;
  if !found then
    error "no free slot for the arriving frame";
  end;
  receive_state := RECEIVE_STREAM;
end;

procedure frame_end(good : boolean);
begin
  switch receive_state
  case RECEIVE_IDLE:
    error "frame end with no frame open";
  case RECEIVE_DISCARD:
  case RECEIVE_STREAM:
    if good then
      commit(slot[receive_slot].sa, slot[receive_slot].seq, receive_slot);
    else
      free_slot(receive_slot);
    end;
  end;
  receive_state := RECEIVE_IDLE;
  undefine receive_slot;
end;

procedure link_down();
begin
  if receive_state != RECEIVE_IDLE then
    error "link loss reported with a frame open";
  end;
  flush();
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

ruleset layout_a : 0..LAYOUT_COUNT - 1; layout_b : 0..LAYOUT_COUNT - 1 do
  startstate "layout"
  var index : 0..SA_COUNT;
  begin
    index := 0;
    for s : sa_t do
      if index = 0 then
        set_layout(s, layout_a);
      else
        set_layout(s, layout_b);
      end;
      index := index + 1;
    end;

    undefine channel;
    duplicates := 0;
    link_downs := 0;
    port_open := false;
    port_down := false;

    receive_state := RECEIVE_IDLE;
    undefine receive_slot;
    undefine slot;
    for k : slot_t do
      slot[k].state := SLOT_FREE;
    end;

    for s : sa_t do
      next_send[s] := 1;
      head[s] := 1;
      undefine flush_limit[s];
      for n := 1 to SEQ_LAST do
        received[s][n] := false;
        fate[s][n] := FATE_PENDING;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Encap source, channel and outer port
-- ---------------------------------------------------------------------------

-- The channel passes, drops, holds or duplicates the payload that the encap
-- sends next. A held payload starts later, behind any number of others.
ruleset s : sa_t do
  rule "channel passes payload"
    port_ready() & next_send[s] <= SEQ_LAST
  ==>
  begin
    frame_start(s, next_send[s]);
    next_send[s] := next_send[s] + 1;
  end;

  rule "channel drops payload"
    next_send[s] <= SEQ_LAST
  ==>
  begin
    next_send[s] := next_send[s] + 1;
  end;
end;

ruleset s : sa_t; c : channel_t do
  rule "channel holds payload"
    next_send[s] <= SEQ_LAST & isundefined(channel[c].seq)
  ==>
  begin
    channel[c].sa := s;
    channel[c].seq := next_send[s];
    next_send[s] := next_send[s] + 1;
  end;

  rule "channel duplicates payload"
    port_ready() & next_send[s] <= SEQ_LAST & isundefined(channel[c].seq)
    & duplicates < DUPLICATE_LIMIT
  ==>
  begin
    frame_start(s, next_send[s]);
    channel[c].sa := s;
    channel[c].seq := next_send[s];
    next_send[s] := next_send[s] + 1;
    duplicates := duplicates + 1;
  end;
end;

ruleset c : channel_t do
  rule "channel releases held payload"
    port_ready() & !isundefined(channel[c].seq)
  ==>
  begin
    frame_start(channel[c].sa, channel[c].seq);
    undefine channel[c];
  end;
end;

rule "port ends frame good"
  port_open & !port_down
==>
begin
  port_open := false;
  frame_end(true);
end;

rule "port ends frame with error"
  port_open & !port_down
==>
begin
  port_open := false;
  frame_end(false);
end;

rule "link goes down"
  !port_down & link_downs < LINK_DOWN_LIMIT
==>
begin
  port_down := true;
  link_downs := link_downs + 1;
end;

-- The port closes an open frame with an error before it reports the loss.
rule "port reports link loss"
  port_down
==>
begin
  if port_open then
    port_open := false;
    frame_end(false);
  else
    port_down := false;
    link_down();
  end;
end;

-- ---------------------------------------------------------------------------
-- Decap lane
-- ---------------------------------------------------------------------------

ruleset s : sa_t do
  rule "gap timer expires"
    gap_armed(s)
  ==>
  var above : seq_t;
  begin
    cover "gap while the drain waits" drain_waits(s);
    above := lowest_held_from(s, head[s]);
    if above != 0 then
      set_head(s, above);
    else
      set_head(s, head[s] + 1);
    end;
    advance_head(s);
  end;

  rule "drain takes lowest payload"
    drainable(s)
  ==>
  var p : payload_t;
      e : seq_t;
      missing : seq_t;
  begin
    p := lowest_held(s);
    if starts[s][p] then
      if !straddle[s][p] then
        deliver(s, p, p);
      else
        e := span_end(s, p);
        missing := first_missing(s, p, e);
        if cut_by_flush(s, e) then
          cover "packet cut by flush" true;
          if fate[s][p] = FATE_PENDING then
            fate[s][p] := FATE_CUT;
          end;
        elsif missing = 0 then
          cover "packet across three payloads" e = p + 2;
          deliver(s, p, e);
        else
          assert missing < head[s] "drain passed a payload it waits for";
          cover "packet lost across a gap" true;
          lose_packet(s, p, missing);
        end;
      end;
    end;
    free_payload(s, p);
  end;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------------

invariant "one owner per slot"
  forall j : slot_t do forall k : slot_t do
    (j != k & slot[j].state = SLOT_HELD & slot[k].state = SLOT_HELD)
      -> !(slot[j].sa = slot[k].sa & slot[j].seq = slot[k].seq)
  end end;

invariant "filling slot belongs to the open frame"
  forall k : slot_t do
    slot[k].state = SLOT_FILLING
      -> (receive_state = RECEIVE_STREAM & receive_slot = k)
  end;

invariant "one slot free between frames"
  receive_state = RECEIVE_STREAM | held_count() <= SLOT_COUNT - 1;

invariant "held payload was kept"
  forall k : slot_t do
    slot[k].state = SLOT_HELD
      -> received[slot[k].sa][slot[k].seq]
  end;

invariant "head is never held"
  forall s : sa_t do
    head[s] > SEQ_LAST | !held(s, head[s])
  end;

invariant "quiescent lane settled every packet"
  quiescent() ->
    forall s : sa_t do forall p : payload_t do
      starts[s][p] ->
        ((received[s][p] -> fate[s][p] != FATE_PENDING)
       & ((span_end(s, p) <= SEQ_LAST
           & forall n : payload_t do (n >= p & n <= span_end(s, p)) -> received[s][n] end)
          -> (fate[s][p] = FATE_DELIVERED | fate[s][p] = FATE_CUT)))
    end end;
