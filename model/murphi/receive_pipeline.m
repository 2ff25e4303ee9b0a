-- Depacketizer, write queue and line reads on one jitter buffer, one rule per clock cycle

-- Sequence numbers are held relative to the packet being played (s_p = 0).
-- Byte places are absolute, because a link word splits into one or two SRAM
-- words depending on where its first byte lands. A byte place holds the
-- sequence number of the packet whose unplayed byte it contains, and is
-- undefined once that byte is played, flushed or overwritten by a dead write.

const
  SEQ_MOD: 4;
  HALF: 2;
  WORD: 2;
  PAYLOAD: 3;
  DEPTH: 4;
  SRAM_WORDS: 2;
  CENTRE: 3;
  FLAGS: 2;
  QUEUE: 5;
  RESERVE: 4;
  FLIGHT: 4;
  READ_GAP: 4;
  RUN_MAX: 3;

  -- received flag written when the last word leaves the queue, not on arrival
  FLAG_AT_WRITE: false;

  -- proposed changes
  FIX_SAME_CYCLE: false;
  FIX_PENDING_BLOCKS_RESYNC: false;

  -- earlier rule, for showing that the property catches it
  OLD_WINDOW_BY_FIRST_BYTE: false;

type
  seq_t: 0..SEQ_MOD - 1;
  offset_t: 0..PAYLOAD - 1;
  place_t: 0..DEPTH - 1;
  fill_t: 0..DEPTH + PAYLOAD;
  flag_t: 0..FLAGS - 1;
  count_t: 1..WORD;
  queue_index_t: 0..QUEUE - 1;
  queue_count_t: 0..QUEUE;
  flight_index_t: 0..FLIGHT - 1;
  gap_t: 0..READ_GAP - 1;
  run_t: 0..RUN_MAX;
  kind_t: enum { GOOD, SHORT };

  -- a word on the ingress link
  link_word_t: record
    first: boolean;
    seq: seq_t;
    kind: kind_t;
  end;

  -- a payload word waiting for the SRAM port
  entry_t: record
    place: place_t;
    index: offset_t;
    count: count_t;
    seq: seq_t;
    stale: boolean;
    mark: boolean;
  end;

  packet_t: record
    open: boolean;
    accepted: boolean;
    seq: seq_t;
    place: place_t;
  end;

var
  -- ingress link
  flight: array [flight_index_t] of link_word_t;
  tx_open: boolean;

  -- depacketizer and window state
  started: boolean;
  packet: packet_t;
  run: run_t;
  received: array [flag_t] of boolean;
  fill: fill_t;

  -- write queue
  queue: array [queue_index_t] of entry_t;
  queue_count: queue_count_t;
  head_part: 0..1;

  -- jitter buffer contents
  owner: array [place_t] of seq_t;

  -- play-out
  playing: boolean;
  point: place_t;
  offset: offset_t;
  inside: boolean;
  conceal: boolean;
  gap: gap_t;
  read_next: boolean;

function seq_sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function any_received(): boolean;
begin
  return exists i: flag_t do received[i] endexists;
end;

function mark_pending(): boolean;
begin
  return exists i: queue_index_t do
    i < queue_count & queue[i].mark & !queue[i].stale
  endexists;
end;

function word_of(place: place_t): 0..SRAM_WORDS - 1;
begin
  return place / WORD;
end;

-- Move the frame of reference so that sequence number base becomes 0.
procedure rebase(base: seq_t);
begin
  for i: flight_index_t do
    if !isundefined(flight[i].first) then
      if flight[i].first then
        flight[i].seq := seq_sub(flight[i].seq, base);
      endif;
    endif;
  endfor;
  if packet.open & packet.accepted then
    packet.seq := seq_sub(packet.seq, base);
  endif;
  for i: queue_index_t do
    if i < queue_count then
      queue[i].seq := seq_sub(queue[i].seq, base);
    endif;
  endfor;
  for x: place_t do
    if !isundefined(owner[x]) then
      owner[x] := seq_sub(owner[x], base);
    endif;
  endfor;
end;

procedure push(place: place_t; index: offset_t; count: count_t; seq: seq_t; mark: boolean);
begin
  assert queue_count < QUEUE "write queue overflow";
  queue[queue_count].place := place;
  queue[queue_count].index := index;
  queue[queue_count].count := count;
  queue[queue_count].seq := seq;
  queue[queue_count].stale := false;
  queue[queue_count].mark := mark;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i: queue_index_t do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
  head_part := 0;
end;

procedure flush();
begin
  assert !any_received() "flush discards a received packet";
  for i: flag_t do
    received[i] := false;
  endfor;
  for i: queue_index_t do
    if i < queue_count then
      queue[i].stale := true;
    endif;
  endfor;
  undefine owner;
  fill := 0;
  playing := false;
  offset := 0;
  inside := false;
  undefine conceal;
end;

procedure accept(d: seq_t);
begin
  packet.accepted := true;
  packet.seq := d;
  packet.place := (point + d * PAYLOAD - offset) % DEPTH;
  if (d + 1) * PAYLOAD - offset > fill then
    fill := (d + 1) * PAYLOAD - offset;
  endif;
end;

-- First word: header and payload byte 0. The classification reads the
-- window state as it stands at the start of the cycle.
procedure header(s: seq_t; kind: kind_t; duplicate: boolean; held: boolean; var flushed: boolean);
var
  d: seq_t;
  out_of_window: boolean;
begin
  packet.open := kind = GOOD;
  packet.accepted := false;
  undefine packet.seq;
  undefine packet.place;

  if !started then
    started := true;
    rebase(s);
    accept(0);
  else
    d := s;
    if d >= HALF | (d = 0 & offset > 0) then
      out_of_window := true;
    elsif OLD_WINDOW_BY_FIRST_BYTE then
      out_of_window := d * PAYLOAD - offset >= DEPTH;
    else
      out_of_window := (d + 1) * PAYLOAD - offset > DEPTH;
    endif;

    if out_of_window then
      if run < RUN_MAX then
        run := run + 1;
      endif;
      if run = RUN_MAX & !held & !(FIX_PENDING_BLOCKS_RESYNC & (any_received() | mark_pending())) then
        flushed := true;
        flush();
        run := 0;
        rebase(s);
        accept(0);
      endif;
    else
      run := 0;
      if !duplicate then
        accept(d);
      endif;
    endif;
  endif;

  if packet.accepted then
    push(packet.place, 0, 1, packet.seq, false);
    if kind = SHORT then
      packet.accepted := false;
      undefine packet.seq;
      undefine packet.place;
    endif;
  endif;
end;

-- Second word: payload bytes 1 and 2, end of packet.
procedure second(entering: boolean);
var reached: boolean;
begin
  assert packet.open "second word outside a packet";
  if packet.accepted then
    push((packet.place + 1) % DEPTH, 1, 2, packet.seq, FLAG_AT_WRITE);
    if !FLAG_AT_WRITE then
      reached := packet.seq >= HALF | (packet.seq = 0 & (offset > 0 | inside));
      if FIX_SAME_CYCLE & packet.seq = 0 & entering then
        reached := true;
      endif;
      if !reached then
        assert !(packet.seq = 0 & entering) "received flag set as play-out enters the packet";
        received[packet.seq % FLAGS] := true;
      endif;
    endif;
  endif;
  packet.open := false;
  packet.accepted := false;
  undefine packet.seq;
  undefine packet.place;
end;

startstate "reset"
begin
  undefine flight;
  tx_open := false;
  started := false;
  packet.open := false;
  packet.accepted := false;
  undefine packet.seq;
  undefine packet.place;
  run := 0;
  for i: flag_t do
    received[i] := false;
  endfor;
  fill := 0;
  undefine queue;
  queue_count := 0;
  head_part := 0;
  undefine owner;
  playing := false;
  point := 0;
  offset := 0;
  inside := false;
  undefine conceal;
  gap := 0;
  read_next := false;
end;

ruleset send: 0..2; s: seq_t; kind: kind_t; request: boolean do
  rule "clock"
    (send = 1 | (s = 0 & kind = GOOD))
    & (send != 1 | !tx_open)
    & (send != 2 | tx_open)
    & (!request | (playing & gap = 0))
  ==>
  var
    port_busy: boolean;
    old_received: array [flag_t] of boolean;
    old_point: place_t;
    old_offset: offset_t;
    old_inside: boolean;
    old_any: boolean;
    entering: boolean;
    flushed: boolean;
    behind: boolean;
    d: seq_t;
    reached: boolean;
    place: place_t;
    last_place: place_t;
    split: boolean;
    word: link_word_t;
    permitted: boolean;
  begin
    port_busy := read_next;
    read_next := false;
    old_received := received;
    old_any := any_received();
    old_point := point;
    old_offset := offset;
    old_inside := inside;

    -- line request, stage 1: concealment decided on entering a packet
    entering := request & !inside;

    -- write queue head takes the port when no line read holds it
    if !port_busy & queue_count > 0 then
      alias head: queue[0] do
        last_place := (head.place + head.count - 1) % DEPTH;
        split := head_part = 0 & word_of(head.place) != word_of(last_place);

        for k: 0..WORD - 1 do
          if k < head.count then
            if (head_part = 0 & (k = 0 | !split)) | (head_part = 1 & k = head.count - 1) then
              place := (head.place + k) % DEPTH;
              behind := head.seq >= HALF | (head.seq = 0 & head.index + k < old_offset);
              if !isundefined(owner[place]) then
                assert head.stale | owner[place] = head.seq "write reaches an unplayed byte of another packet";
              endif;
              if head.stale | behind then
                undefine owner[place];
              else
                owner[place] := head.seq;
              endif;
            endif;
          endif;
        endfor;

        if split then
          head_part := 1;
        else
          if head.mark then
            d := head.seq;
            reached := d >= HALF | (d = 0 & (old_offset > 0 | old_inside));
            if FIX_SAME_CYCLE & d = 0 & entering then
              reached := true;
            endif;
            if !reached then
              assert !head.stale "received flag of a flushed packet set in the new stream";
              assert !(d = 0 & entering) "received flag set as play-out enters the packet";
              received[d % FLAGS] := true;
            endif;
          endif;
          pop();
        endif;
      endalias;
    endif;

    -- depacketizer, on the word in the input register
    flushed := false;
    if !isundefined(flight[0].first) then
      word := flight[0];
      if word.first then
        assert !packet.open "first word inside a packet";
        header(word.seq, word.kind, old_received[word.seq % FLAGS], old_any, flushed);
      else
        second(entering);
      endif;
    endif;

    -- line request, stage 2 reads the byte at the next edge
    -- A flush in the same cycle goes first, and the point stays where the
    -- flush put it.
    if request then
      read_next := true;
      if !flushed then
        if entering then
          inside := true;
          conceal := !old_received[0];
        endif;
        if !conceal then
          assert !isundefined(owner[old_point]) "received byte played before it was written";
          assert owner[old_point] = 0 "byte played for a packet that does not own it";
        endif;
        undefine owner[old_point];
        point := (point + 1) % DEPTH;
        if fill > 0 then
          fill := fill - 1;
        endif;
        if offset < PAYLOAD - 1 then
          offset := offset + 1;
        else
          offset := 0;
          inside := false;
          undefine conceal;
          for i: flag_t do
            if i < FLAGS - 1 then
              received[i] := received[i + 1];
            endif;
          endfor;
          received[FLAGS - 1] := false;
          for x: place_t do
            if !isundefined(owner[x]) then
              if owner[x] = 0 then
                undefine owner[x];
              endif;
            endif;
          endfor;
          rebase(1);
        endif;
        if fill = 0 then
          playing := false;
        endif;
      endif;
    endif;

    -- buffer manager
    if started & !playing & fill >= CENTRE then
      playing := true;
    endif;

    if request then
      gap := READ_GAP - 1;
    elsif gap > 0 then
      gap := gap - 1;
    endif;

    -- ingress link: ready falls while room remains for the words in flight
    permitted := QUEUE - queue_count > RESERVE;
    for i: flight_index_t do
      if i < FLIGHT - 1 then
        flight[i] := flight[i + 1];
      endif;
    endfor;
    undefine flight[FLIGHT - 1];
    if send != 0 & permitted then
      flight[FLIGHT - 1].first := send = 1;
      if send = 1 then
        flight[FLIGHT - 1].seq := s;
        flight[FLIGHT - 1].kind := kind;
        tx_open := kind = GOOD;
      else
        tx_open := false;
      endif;
    endif;
  end;
end;

invariant "a concealed packet is never marked received"
  !(inside & conceal & received[0]);

liveness "the write queue drains and ready rises again"
  QUEUE - queue_count > RESERVE;
