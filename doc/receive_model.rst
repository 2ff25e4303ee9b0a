=======================
Receive ordering models
=======================

On the receive side each partition classifies a CEP packet by its header, writes its payload into the path's jitter
buffer at the place its sequence number gives, and marks it received at its end. Meanwhile the line side plays the
buffer out one byte at a time and conceals every place that holds no received packet. We check the rules that keep
these two sides apart with two Murphi models, checked by rumur. The rules are those of "Titlis-CEP interfaces",
sections "Receive ordering" and "Concealment, play-out and justification", together with the first row of its
table of conflicts (a line read and a packet write on one jitter buffer).

* The message model, ``model/murphi/receive_order.m``, follows one path through lost, duplicated, reordered,
  wrong-length and L-bit packets and far-end restarts, byte by byte.
* The pipeline model, ``model/murphi/receive_pipeline.m``, follows the ingress link, the depacketizer, the write
  queue and line reads on one jitter buffer, one clock cycle at a time.

``make model`` runs both outside CI. It needs rumur (``apt-get install rumur``) and stops with a message if rumur is
missing. Each run writes a copy of its model with some constants changed, compiles rumur's C with ``-O2 -mcx16`` and
runs it on 2 threads for at most 300 s. A run either must pass or must break one named property. The rules exactly as
specified are expected to pass, so their counterexamples fail ``make model`` until the specification changes.
``make model-trace RUN=<run>`` prints the first counterexample of one run in full.

Sizes
=====

Both models are as small as we could make them while requests still collide. The buffer is not a multiple of the
payload, so a packet can wrap onto the play-out point, and byte places are single bytes, so "the last byte lies ``D``
or more bytes ahead" is a real case. The window still holds two or three packets, so duplicates, reordering and
overlapping writes all occur.

=========================================== ============== ============== ===============
quantity                                    chip           message model  pipeline model
=========================================== ============== ============== ===============
sequence number                             16 bits        3 bits         2 bits
payload ``L``                               261 or 522     2 bytes        3 bytes
jitter buffer ``D``                         4,096, 12,288  5 bytes        4 bytes
``cfg_centre``                              2,048 (reset)  3 bytes        3 bytes
received flags                              one per place  3              2
packets held by the network                 any            2              \-
word, SRAM word                             8 bytes        \-             2 bytes
CEP header in the first word                4 bytes        \-             1 byte
write queue                                 at least 4     \-             5 words (7 in two runs)
ready reserve, link round trip              4, 4 cycles    \-             4, 4 cycles
least spacing of line reads                 4 cycles       \-             4 cycles
run that resynchronizes                     3 packets      3 packets      3 packets
=========================================== ============== ============== ===============

The rules keep their formulas at these sizes. For a packet ``s`` and a play-out point in packet ``s_p`` at offset
``o``, ``d = (s - s_p)`` modulo the sequence range, ``d`` below half the range is ahead, and the packet is too early
when ``(d+1)*L - o > D``. In the message model, with ``L`` = 2 and ``D`` = 5 and the point at ``o`` = 0, the window
holds ``d`` = 0 and 1. A packet at ``d`` = 2 has its first byte 4 bytes ahead, inside the buffer, and its last byte 5
bytes ahead, on top of the byte at the play-out point. At ``o`` = 1 the same packet fits.

The message model
=================

The model keeps everything relative to the play-out point: sequence numbers as ``d`` and byte places as their distance
ahead of the point. Each byte place holds the owner of the unplayed byte written there (sequence number, byte index
and whether it is L-bit filler). A place is made undefined as soon as its byte is played, skipped or flushed, so any
later read of it as data is a read of a stale byte. This also keeps the state space small, since idle fields stay
undefined. There is one received flag for each packet the window can hold, and it is cleared when the point leaves
the packet.

Its rules are:

* the far end sends its next sequence number, or restarts with a jump of any size (half the range included, which
  stands for +32,768);
* the network loses or duplicates any packet it holds, and delivers any of them (so packets reorder);
* a header message classifies the packet by rules 2 to 6 in order, counts the run of late and too-early packets,
  resynchronizes, and writes an accepted packet (good, 1 byte short, 1 byte long, or L bit) into its place;
* an end message marks the packet received if its length is right and play-out has not reached its first byte;
* play-out starts once the fill reaches the centre, at any byte short of the end of the fill (the J1 may be anywhere);
* a line byte plays the byte at the point, concealing the whole packet if it was not received when the point entered
  it, and stops with an underrun when the fill reaches zero;
* when the fill is above ``D - L``, an overrun moves the point ahead to leave between 1 and ``cfg_centre`` bytes.

Play-out steps fall anywhere between a packet's header and end messages, and the sender and receiver run at any
relative rate. The link offers a header only to an idle receiver and an end only after its header, so the receiver
has no unexpected message to reach here. The pipeline model checks that order with assertions.

============================================================== ============================================
property                                                       kind
============================================================== ============================================
byte played for a packet that does not own it                  ownership, and order, since the point moves
                                                               one byte at a time
received byte was never written                                data: never a stale byte of an older pass
write lands on an unplayed byte of another packet              ownership of places
a concealed packet is never marked received                    received flag against play-out
flush discards a received packet still to be played            a healthy path is never flushed
two drops at most once the buffer holds no received packet     recovery after a far-end restart
two drops at most while play-out waits                         recovery of a path that is not playing
the fill never exceeds the buffer                              window
the receiver can always get back in step with the far end      liveness
============================================================== ============================================

The liveness property only says that some path leads back. In this model it holds in part because a 3-bit sequence
number wraps after 8 packets, where the chip's takes 65,536. The two bounded counts are there to catch the long
outages that the wrap hides.

The pipeline model
==================

The model is one rule per clock cycle, with the sender's word and the line request chosen freely, within the rules of
the link and of the line. Sequence numbers are relative to the packet being played, and byte places are absolute,
because a word's place within the SRAM words decides whether its write takes one port cycle or two. A place holds the
sequence number of its unplayed byte, or nothing. The received flags are the hardware's table: 2 flags indexed by the
sequence number modulo 2, rotated as the point leaves each packet.

In each cycle, in this order, and with every decision made on the registers as they stood at the start of the cycle:

1. A line read requested in the previous cycle holds the SRAM port.
2. Otherwise the word at the head of the write queue takes the port. A word whose bytes straddle two SRAM words takes
   two port cycles, one per SRAM word with the bit mask.
3. The depacketizer takes the word in its input register. A first word (header and payload byte 0) is classified; a
   second word (payload bytes 1 and 2) ends the packet and, if the packet is 3 bytes long and play-out has not reached
   its first byte, writes its received flag at the end of the cycle. Accepted words enter the write queue.
4. A line request (at most one every 4 cycles, only while playing) decides concealment when it enters a packet,
   reads the byte at the point in the next cycle, and moves the point.
5. Play-out starts when the fill reaches the centre and stops when it reaches zero.
6. Ready for the word 4 cycles later is given when the queue, after this cycle's push and pop, has more than 4 free
   words, and the sender may then send a word or not.

A packet is a first word, then a second word (a good packet) or nothing (a 1-byte runt, which is written but never
received). The first word may carry any sequence number, which covers loss, duplicates, reordering, late packets and
restarts. A switch (``FLAG_AT_WRITE``) moves the flag write to the cycle in which the packet's last word leaves the
queue instead (counterexample 3). Rumur's own deadlock check is off, because the sender may always stay idle, and the
liveness property below takes its place.

============================================================== ============================================
property                                                       kind
============================================================== ============================================
write queue overflow                                           no word lost or overwritten in the queue
write reaches an unplayed byte of another packet               no write lands on a place still to be played
                                                               for another packet
received flag set as play-out enters the packet                flag never set after play-out reaches its
                                                               first byte
received flag of a flushed packet set in the new stream        flag state across a resynchronization
flush discards a received packet                               a healthy path is never flushed
received byte played before it was written                     data
byte played for a packet that does not own it                  ownership
a concealed packet is never marked received                    received flag against play-out
first word inside a packet, second word outside a packet       a message the state does not expect
the write queue drains and ready rises again                   deadlock (liveness)
============================================================== ============================================

Results
=======

Figures are from one ``make model`` run (rumur 2025.02.02, gcc 12.4, 2 threads) on the checkout that added the
models. A run is "as expected" when it passes or, for a run meant to fail, when the property named for it in
``model/model.mk`` is among those that fail. Each run explores its whole state space and lists every property that
fails. The whole run took 13 min 20 s on a machine busy with other jobs.

=============================== =========== ========= === ==========================================================
run                             result         states   s properties that fail
=============================== =========== ========= === ==========================================================
order_no_start_on_run           as expected   736,920  17 two drops at most while play-out waits
order_spec                      as expected   736,920  33 none
order_window_first_byte         as expected   736,920  16 the fill never exceeds the buffer
                                                          write lands on an unplayed byte of another packet
order_resync_with_data          as expected   653,040  15 flush discards a received packet still to be played
order_no_resync                 as expected   815,760  17 two drops at most once the buffer holds no received packet
order_any_length                as expected   538,200  10 received byte was never written
order_flag_after_entry          as expected   635,400  13 a concealed packet is never marked received
pipeline_flag_same_cycle        as expected 1,370,479  32 received flag set as play-out enters the packet
pipeline_spec                   as expected 1,372,143  34 none
pipeline_flag_at_write          as expected 4,488,095 131 flush discards a received packet
                                                          received flag of a flushed packet set in the new stream
pipeline_flag_at_write_proposed as expected 4,436,003 125 none
pipeline_queue_4                as expected         1   0 the write queue drains and ready rises again
pipeline_no_reserve             as expected 2,028,005  46 write queue overflow
pipeline_read_every_cycle       as expected   800,745  27 received byte played before it was written
pipeline_window_first_byte      as expected 4,150,761  82 byte played for a packet that does not own it
                                                          received byte played before it was written
                                                          write reaches an unplayed byte of another packet
=============================== =========== ========= === ==========================================================

The rules as first written broke one property in each model (counterexamples 1 and 2 below, now the runs
``order_no_start_on_run`` and ``pipeline_flag_same_cycle``, which must fail). The specification was changed as each
counterexample proposed, and with the changes every property holds (``order_spec`` and ``pipeline_spec``). The
figures in the table come from the run before the runs were renamed; the models did not change.

Counterexamples and the rule changes they need
==============================================

Counterexamples 1 and 2 changed "Titlis-CEP interfaces" as proposed below. Each counterexample is also a scenario of
"Receive ordering bench scenarios", which gives it at the chip's sizes.

1. **A waiting path with received packets never resynchronizes** (``order_no_start_on_run``, scenario S1). After a (re)start the
   path waits for the fill to reach the centre. If it holds one or more received packets below the centre and every
   later packet is late or too early (a far-end restart, or a gap longer than the window during the fill), no packet
   is in the window to raise the fill, and no resynchronization is allowed while the buffer holds received data. The
   path plays path AIS until the sequence number wraps. For an STS-1 with 261-byte payloads and the centre at 2,048,
   four received packets and a gap of eleven lost ones stop it for about 65,500 packets (2.7 s). We propose:
   "Three late or too-early packets in a row while the path waits for its centre with received packets start
   play-out at once." The path then plays what it holds, runs empty, and resynchronizes on the next such packet, with
   no data discarded. Resynchronizing a waiting path at once would also end the stall, but it discards received
   packets, which the rule was written to avoid. The specification now carries this rule.

2. **A packet's last word in the cycle that play-out enters it** (``pipeline_flag_same_cycle``, scenario S2). The depacketizer
   tests the play-out point as it stood at the start of the cycle, while the line request of the same cycle decides
   concealment on the flags as they stood. The packet is then marked received although play-out has reached its
   first byte and conceals it, so it would count as received and as lost. The specification gives no outcome for the
   collision. We propose a row for the table of conflicts in "Titlis-CEP interfaces": the last word of a packet and
   the line request for its first byte in one cycle, the request goes first, and the packet is not received and is
   concealed. The table of conflicts now has this row.

3. **A received flag written when the last word reaches the SRAM** (``pipeline_flag_at_write``, scenario S3). If the
   flag were written when the packet's last word leaves the write queue, a resynchronization decided while that word
   still waits flushes the buffer, and the flag is then set in the new stream, at whatever place its sequence number
   now indexes. A flag written in the same cycle as a flush is lost with the packet. The specification already counts
   a packet as received when its last word arrives, so the rule needs no change. A depacketizer that writes the flag
   later must count such packets as received in the resynchronization test, as ``FIX_PENDING_BLOCKS_RESYNC`` does
   (``pipeline_flag_at_write_proposed`` passes). The flag set in the new stream needs 7 queue words in this model.
   In runs by hand with 5 and 6 words, only the lost flag appeared.

4. **A write queue of exactly four words never raises ready** (``pipeline_queue_4``). Read strictly, "lowers ready
   while it still has room for at least 4 more words" gives ready only while more than 4 words are free, so the
   queue must hold at least 5. The plan now asks for at least five words (the receive queue holds 7).

The other runs break the earlier rules that the specification has already fixed, and show that each property catches
them: a window placed by the first byte (scenario S4), resynchronization with received data (S5), no
resynchronization at all (S6), wrong-length packets marked received (S7) and a flag set after play-out entered the
packet (S8). ``pipeline_no_reserve`` (ready while any word is free) overflows the queue. ``pipeline_read_every_cycle``
shows that a flag set when the last word arrives is safe for the data only because line reads are at least 4 cycles
apart. At the chip's sizes the margin is wide. With a write queue of 7 words, at most the packet's last 7 words still
wait when its last word arrives, so its first unwritten byte lies at least 200 bytes into its place. The line reaches
that byte no sooner than 800 cycles later, and the queue drains in under 20 cycles (two port cycles a word, one line
read in 4).

Choices the specification leaves open
=====================================

The models take the readings below. Each is one a testbench can observe.

1. **Reaching a packet.** Play-out reaches a packet's first byte when that byte is requested. A point that stands on
   byte 0 of a packet (``d`` = 0, ``o`` = 0) has not reached it, so such a packet is in the window and can still be
   received.
2. **Received data ahead of the play-out point.** The buffer holds a received packet ahead of the point while any
   received flag of the path is set. The packet being played keeps its flag until the point leaves it.
3. **End of a run.** Any packet in the window ends the run, duplicates and wrong-length packets included.
4. **Received flags.** There is one flag per place, indexed by the sequence number modulo a power of two that divides
   65,536, so the index follows the wrap, and that covers the packets a buffer can hold (16 and 8 for an STS-1, 48
   and 24 for a VC-4, so 64 entries). A flag is cleared when the point leaves its place, on a flush, and for places
   that the point skips.
5. **Written at acceptance.** An accepted packet is written from its header on, and the fill extends to the end of
   its place at acceptance, whatever its length. Play-out can therefore start before the packet's data are written,
   which is safe, since such a packet cannot be received after play-out enters it.
6. **When the flag is set.** The depacketizer sets the received flag when the last word arrives, as the
   specification words it, and not when that word is written (see counterexample 3).
7. **Same-cycle order.** A header is classified on the state as it stood at the start of its cycle. A
   resynchronization and a line request in one cycle: the flush goes first and the point does not move. A last word
   and a line request for the packet's first byte in one cycle: open (counterexample 2).
8. **After a resynchronization.** The new stream's first packet is placed at the play-out point's buffer address, at
   offset 0. The message model moves its frame of reference to it.
9. **Start and overrun.** Play-out may start at any byte short of the end of the fill (the J1 search is not modelled)
   and skips the bytes before it. An overrun leaves between 1 byte and ``cfg_centre`` bytes, which covers a fill of
   ``cfg_centre`` followed by a J1 search.
10. **Write queue.** The queue holds link words. Ready counts free words after the cycle's push and pop, and a word
    that straddles two SRAM words takes two port cycles.
11. **L bit.** A packet with the L bit is written as filler under the same length rule, and is received if its length
    is right. The data check treats filler as that packet's own bytes.

What the models leave out
=========================

* One path (message model) and one jitter buffer (pipeline model). Three STS-1 paths share one ingress link and one
  ready ahead of three write queues, and a VC-4 is striped over three SRAMs. Neither is modelled, so ready's cover of
  all three queues is unchecked.
* Path enable and disable, changes of ``cfg_vc4`` or ``cfg_long``, and resets.
* Byte values, structure pointers, the J1 search, pointer generation and justification. The two-frame fill average
  is replaced by an overrun that may happen whenever the fill is above ``D - L``.
* Event pulses and counters. The scenarios check them on the bench.
* In the message model, a packet's payload is written in one step at its header. In the pipeline model, packets are
  good or 1-byte runts only (no long, L-bit or multi-word short packets), and the centre equals ``L``, so play-out
  starts with the first packet. The case of a path that waits with received packets is covered by the message model
  only.
* Liveness is checked without fairness (from every state some path reaches the goal). Recovery is checked by the two
  bounded counts instead.
* The pipeline model's 2-bit sequence number gives four distances only, so jumps of every size are covered by the
  message model alone.
* A depacketizer that classifies headers at the head of the write queue, or any other arrangement than the six steps
  above, is not modelled.
