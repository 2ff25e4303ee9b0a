-- Receive ordering of one path, one message per packet header and end

-- Everything is held relative to the play-out point: sequence numbers as
-- d = s - s_p, and byte places as their distance ahead of the point. The
-- point is the next byte to be played. Data that has been played, skipped or
-- flushed is undefined, so a read of a stale byte is caught as undefined.

const
  SEQ_MOD: 8;
  HALF: 4;
  PAYLOAD: 2;
  DEPTH: 5;
  CENTRE: 3;
  SLOTS: 3;
  NET_SLOTS: 2;
  RUN_MAX: 3;

  -- proposed change: a run of three starts play-out of a waiting path
  FIX_START_ON_RUN: false;

  -- earlier rules, for showing that each property catches them
  OLD_WINDOW_BY_FIRST_BYTE: false;
  OLD_RESYNC_ANY_TIME: false;
  OLD_NO_RESYNC: false;
  OLD_ANY_LENGTH_RECEIVED: false;
  OLD_RECEIVED_AT_END_ALWAYS: false;

type
  seq_t: 0..SEQ_MOD - 1;
  offset_t: 0..PAYLOAD - 1;
  place_t: 0..DEPTH - 1;
  fill_t: 0..DEPTH + PAYLOAD;
  slot_t: 0..SLOTS - 1;
  net_index_t: 0..NET_SLOTS - 1;
  run_t: 0..RUN_MAX;
  kind_t: enum { GOOD, SHORT, LONG, LBIT };

  tag_t: record
    seq: slot_t;
    byte: offset_t;
    filler: boolean;
  end;

  arrival_t: record
    seq: seq_t;
    kind: kind_t;
  end;

var
  -- far end and network
  tx_seq: seq_t;
  net: array [net_index_t] of seq_t;

  -- receiver
  started: boolean;
  playing: boolean;
  offset: offset_t;
  fill: fill_t;
  inside: boolean;
  conceal: boolean;
  run: run_t;
  received: array [slot_t] of boolean;
  data: array [place_t] of tag_t;
  busy: boolean;
  arrival: arrival_t;

  -- checks
  stall_drops: run_t;
  empty_drops: run_t;

-- sequence arithmetic

function seq_sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function any_received(): boolean;
begin
  return exists i: slot_t do received[i] endexists;
end;

function in_step(): boolean;
var d: seq_t;
begin
  d := tx_seq;
  return started & d < HALF & !(d = 0 & offset > 0) & (d + 1) * PAYLOAD - offset <= DEPTH;
end;

procedure sort_net();
var t: seq_t;
begin
  if isundefined(net[0]) & !isundefined(net[1]) then
    net[0] := net[1];
    undefine net[1];
  elsif !isundefined(net[0]) & !isundefined(net[1]) then
    if net[1] < net[0] then
      t := net[0];
      net[0] := net[1];
      net[1] := t;
    endif;
  endif;
end;

-- Move the frame of reference so that sequence number base becomes 0.
procedure rebase(base: seq_t);
begin
  tx_seq := seq_sub(tx_seq, base);
  for i: net_index_t do
    if !isundefined(net[i]) then
      net[i] := seq_sub(net[i], base);
    endif;
  endfor;
  if busy then
    arrival.seq := seq_sub(arrival.seq, base);
  endif;
  sort_net();
end;

-- play-out point steps over one byte

procedure step_point();
begin
  for x: place_t do
    if x < DEPTH - 1 then
      data[x] := data[x + 1];
    endif;
  endfor;
  undefine data[DEPTH - 1];
  if fill > 0 then
    fill := fill - 1;
  endif;

  if offset < PAYLOAD - 1 then
    offset := offset + 1;
  else
    offset := 0;
    inside := false;
    undefine conceal;
    for i: slot_t do
      if i < SLOTS - 1 then
        received[i] := received[i + 1];
      endif;
    endfor;
    received[SLOTS - 1] := false;

    for x: place_t do
      if !isundefined(data[x].seq) then
        assert data[x].seq > 0 "byte left behind by its packet";
        data[x].seq := data[x].seq - 1;
      endif;
    endfor;
    rebase(1);
  endif;
end;

procedure skip(count: fill_t);
begin
  for i: fill_t do
    if i < count then
      step_point();
    endif;
  endfor;
  inside := false;
  undefine conceal;
end;

procedure flush();
begin
  assert !any_received() "flush discards a received packet still to be played";
  for i: slot_t do
    received[i] := false;
  endfor;
  undefine data;
  fill := 0;
  playing := false;
  offset := 0;
  inside := false;
  undefine conceal;
end;

-- packet write

procedure write_packet(d: slot_t; kind: kind_t);
var
  length: 0..PAYLOAD;
  distance: 0..2 * DEPTH;
  place: place_t;
begin
  if kind = SHORT then
    length := PAYLOAD - 1;
  else
    length := PAYLOAD;
  endif;

  for k: offset_t do
    if k < length then
      distance := d * PAYLOAD - offset + k;
      place := distance % DEPTH;
      if !isundefined(data[place].seq) then
        assert data[place].seq = d "write lands on an unplayed byte of another packet";
      endif;
      data[place].seq := d;
      data[place].byte := k;
      data[place].filler := kind = LBIT;
    endif;
  endfor;

  if (d + 1) * PAYLOAD - offset > fill then
    fill := (d + 1) * PAYLOAD - offset;
  endif;

  busy := true;
  arrival.seq := d;
  arrival.kind := kind;
end;

procedure new_stream(s: seq_t; kind: kind_t);
begin
  rebase(s);
  started := true;
  run := 0;
  stall_drops := 0;
  empty_drops := 0;
  write_packet(0, kind);
end;

-- header classification

procedure header(s: seq_t; kind: kind_t);
var
  d: seq_t;
  out_of_window: boolean;
  may_resync: boolean;
begin
  if !started then
    new_stream(s, kind);
    return;
  endif;

  d := s;
  if d >= HALF | (d = 0 & offset > 0) then
    out_of_window := true;
  elsif OLD_WINDOW_BY_FIRST_BYTE then
    out_of_window := d * PAYLOAD - offset >= DEPTH;
  else
    out_of_window := (d + 1) * PAYLOAD - offset > DEPTH;
  endif;

  if !out_of_window then
    run := 0;
    stall_drops := 0;
    empty_drops := 0;
    if !received[d] then
      write_packet(d, kind);
    endif;
    return;
  endif;

  if run < RUN_MAX then
    run := run + 1;
  endif;

  may_resync := !any_received() | OLD_RESYNC_ANY_TIME;
  if run = RUN_MAX & may_resync & !OLD_NO_RESYNC then
    flush();
    new_stream(s, kind);
    return;
  endif;

  -- The proposed change plays what the buffer holds, from the point and
  -- without a J1 search, so that the buffer can run empty.
  if FIX_START_ON_RUN & run = RUN_MAX & !playing then
    playing := true;
    stall_drops := 0;
    return;
  endif;

  if !any_received() then
    if empty_drops < RUN_MAX then
      empty_drops := empty_drops + 1;
    endif;
  endif;
  if !playing then
    if stall_drops < RUN_MAX then
      stall_drops := stall_drops + 1;
    endif;
  else
    stall_drops := 0;
  endif;
end;

-- end of packet, where the received flag is written

procedure packet_end();
var
  d: seq_t;
  reached: boolean;
  length_ok: boolean;
begin
  d := arrival.seq;
  reached := d >= HALF | (d = 0 & (offset > 0 | inside));
  length_ok := arrival.kind != SHORT & arrival.kind != LONG;
  if OLD_ANY_LENGTH_RECEIVED then
    length_ok := true;
  endif;
  if OLD_RECEIVED_AT_END_ALWAYS then
    reached := d >= HALF;
  endif;

  if length_ok & !reached then
    assert d < SLOTS "received flag outside the window";
    received[d] := true;
  endif;
  busy := false;
  undefine arrival;
end;

startstate "reset"
begin
  tx_seq := 0;
  undefine net;
  started := false;
  playing := false;
  offset := 0;
  fill := 0;
  inside := false;
  undefine conceal;
  run := 0;
  for i: slot_t do
    received[i] := false;
  endfor;
  undefine data;
  busy := false;
  undefine arrival;
  stall_drops := 0;
  empty_drops := 0;
end;

-- far end

rule "send"
  isundefined(net[NET_SLOTS - 1])
==>
begin
  net[NET_SLOTS - 1] := tx_seq;
  tx_seq := (tx_seq + 1) % SEQ_MOD;
  sort_net();
end;

ruleset jump: seq_t do
  rule "far-end restart"
    jump != 0
  ==>
  begin
    tx_seq := (tx_seq + jump) % SEQ_MOD;
  end;
end;

-- network

ruleset i: net_index_t do
  rule "lose"
    !isundefined(net[i])
  ==>
  begin
    undefine net[i];
    sort_net();
  end;

  rule "duplicate"
    !isundefined(net[i]) & isundefined(net[NET_SLOTS - 1])
  ==>
  begin
    net[NET_SLOTS - 1] := net[i];
    sort_net();
  end;
end;

-- receiver messages

ruleset i: net_index_t; kind: kind_t do
  rule "packet header"
    !isundefined(net[i]) & !busy
  ==>
  var s: seq_t;
  begin
    s := net[i];
    undefine net[i];
    sort_net();
    header(s, kind);
  end;
end;

rule "packet end"
  busy
==>
begin
  packet_end();
end;

-- play-out

ruleset first: fill_t do
  rule "play-out starts at J1"
    started & !playing & fill >= CENTRE & first < fill
  ==>
  begin
    playing := true;
    skip(first);
  end;

  rule "overrun moves play-out ahead"
    playing & fill > DEPTH - PAYLOAD & first >= fill - CENTRE & first < fill
  ==>
  begin
    skip(first);
  end;
end;

rule "line byte"
  playing
==>
begin
  if !inside then
    inside := true;
    conceal := !received[0];
  endif;

  if !conceal then
    assert !isundefined(data[0].seq) "received byte was never written";
    assert data[0].seq = 0 & data[0].byte = offset "byte played for a packet that does not own it";
  endif;

  step_point();
  if fill = 0 then
    playing := false;
  endif;
end;

invariant "a concealed packet is never marked received"
  !(playing & inside & conceal & received[0]);

invariant "the fill never exceeds the buffer"
  fill <= DEPTH;

invariant "two drops at most once the buffer holds no received packet"
  empty_drops < RUN_MAX;

invariant "two drops at most while play-out waits"
  stall_drops < RUN_MAX;

liveness "the receiver can always get back in step with the far end"
  in_step();
