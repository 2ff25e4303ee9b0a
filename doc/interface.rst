=====================
Titlis-CEP interfaces
=====================

Titlis-CEP carries four OC-3/STM-1 lines as CEP pseudowires (RFC 4842) over a 64-bit packet interface. Each line is
served by one partition, ``cep_part``, which turns the line's STS-1 or VC-4 payload into CEP packets and plays received
packets back onto the line. The top, ``cep_top``, dispatches ingress packets by label, adds transport headers to egress
packets and holds the APB registers and counters. Everything on this page is visible at the pins and is what the
testbenches check.

Bytes are numbered in transmission order. On a 64-bit word, byte lane ``k`` is ``data[8k+7:8k]`` and lane 0 is sent
first. ``keep`` bits are contiguous from lane 0 and all ones except on the last word of a packet.

Clocks and resets
=================

=========== ========== =========================================================================================
port        frequency  notes
=========== ========== =========================================================================================
``clk``     115 MHz    core clock, period 8.695 ns; every line and packet port is sampled on its rising edge
``pclk``    50 MHz     APB clock, asynchronous to ``clk``
``rst_n``   \-         core reset, active low, asserted asynchronously, released through a synchronizer
``presetn`` \-         APB reset, active low, asserted asynchronously, released through a synchronizer
=========== ========== =========================================================================================

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz. ``test_mode`` also bypasses the
reset synchronizers, so that scan controls every flip-flop reset. In functional operation both are held at 0.
``test_mode`` changes only while both resets are asserted.

Reset of one domain alone
-------------------------

``rst_n`` alone clears the whole core domain: every partition, the dispatcher, the egress, the template read path, the
global and per-path registers (settings go back to their reset values) and every counter. While it is low,
``pkt_in_tready`` and ``pkt_out_tvalid`` are 0, every ``line<p>_out_*`` output is 0, and every APB access completes in
its first access cycle with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. The APB side sees the core reset within 3
``pclk`` cycles of ``rst_n`` falling; an access that starts before then completes with ``apb_pslverr`` = 1 within 4
``pclk`` cycles of its start. The template SRAM contents are not cleared.

``presetn`` alone clears only the APB slave and its side of the crossing. No core register, counter or packet is
changed by it. An access that is in flight when ``presetn`` falls takes effect completely or not at all, and a write in
flight may be lost; it is never applied twice or in part. While ``presetn`` is low, ``apb_pready``, ``apb_pslverr``
and ``apb_prdata`` are 0.

Each reset is also caught asynchronously in the other domain and released there through that domain's synchronizer. The
caught copy clears the handshake state of that domain synchronously, so no running register of the other domain samples
a signal that changes asynchronously.

The first access after a reset
------------------------------

An APB access that starts (``apb_psel`` high) in the first ``pclk`` cycle after ``presetn`` is released is served
normally. An access that starts in the first ``pclk`` cycle after the core has left reset is served normally, exactly
once, when the core side has seen the reset end; until then it completes with ``apb_pslverr``. The APB side sees the core out of
reset within 6 ``pclk`` cycles of ``rst_n`` rising. A packet word offered in the first ``clk`` cycle after the core
reset synchronizer releases is accepted or refused by ``pkt_in_tready`` like any other.

Top-level ports
===============

``<p>`` is the partition number 0 to 3, from north to south.

================================ === ===== ==================================================================
port                             dir edge  function
================================ === ===== ==================================================================
``line<p>_in_data[7:0]``         in  west  line byte toward the packet side
``line<p>_in_valid``             in  west  a byte is present; at most one every 4 ``clk`` cycles
``line<p>_in_frame``             in  west  with the valid of the first byte of a frame (row 0, column 0)
``line<p>_out_req``              in  west  the framer requests the next outgoing byte; at most one every 4 cycles
``line<p>_out_frame``            in  west  with the request of the first byte of a frame
``line<p>_out_data[7:0]``        out west  requested byte, loaded 7 cycles after its request
``line<p>_out_spe``              out west  the byte is part of the SPE (payload area byte that carries data)
``line<p>_out_j1``               out west  the byte is the J1 byte of the SPE
``pkt_in_tdata[63:0]``           in  east  AXI4-Stream ingress, transport header, CEP header and payload
``pkt_in_tkeep[7:0]``            in  east
``pkt_in_tlast``                 in  east
``pkt_in_tvalid``                in  east
``pkt_in_tready``                out east
``pkt_out_tdata[63:0]``          out east  AXI4-Stream egress
``pkt_out_tkeep[7:0]``           out east
``pkt_out_tlast``                out east
``pkt_out_tvalid``               out east
``pkt_out_tready``               in  east
``apb_paddr[11:0]``              in  north APB4, byte address; bits 1:0 are ignored
``apb_psel``, ``apb_penable``    in  north
``apb_pwrite``                   in  north
``apb_pwdata[31:0]``             in  north
``apb_pstrb[3:0]``               in  north byte strobes; used by the template window only, registers take whole words
``apb_prdata[31:0]``             out north
``apb_pready``                   out north
``apb_pslverr``                  out north
``clk``, ``pclk``                in  north
``rst_n``, ``presetn``           in  north
``scan_en``, ``test_mode``       in  north
``scan_in[19:0]``                in  north chains 4p to 4p+3 run through partition p, 16 to 18 through the top on ``clk``,
                                           19 through the top on ``pclk``
``scan_out[19:0]``               out north 0 until the chains are stitched
================================ === ===== ==================================================================

The line ports go through the top on buffers only, so the 7-cycle latency counts at the top's pins.

Partition ports
===============

``P`` is ``CEP_PATHS`` from ``cep_pkg`` (planned at 3). Apart from ``clk``, ``rst_n``, the scan ports and the line
ports, every partition port is registered inside the partition and again inside the top.

=================================== === ====== ==============================================================
port                                dir edge   function
=================================== === ====== ==============================================================
``clk``, ``rst_n``                  in  east
``scan_en``, ``test_mode``          in  east
``scan_in[3:0]``, ``scan_out[3:0]`` in/ east
                                    out
``line_in_*``, ``line_out_*``       \-  west   as ``line<p>_*`` at the top
``ing_valid``                       in  east   a word from the dispatcher
``ing_ready``                       out east   the partition can take more words (see flow control)
``ing_data[63:0]``                  in  east   CEP header and payload, header in lanes 0 to 3 of the first word
``ing_keep[7:0]``                   in  east
``ing_sop``, ``ing_eop``            in  east   first and last word of a packet
``ing_path[1:0]``                   in  east   path within the partition
``egr_valid``                       out east   a word toward the egress
``egr_ready``                       in  east   the egress can take more words (see flow control)
``egr_data[63:0]``                  out east   CEP header and payload, header in lanes 0 to 3 of the first word
``egr_keep[7:0]``                   out east
``egr_sop``, ``egr_eop``            out east
``egr_path[1:0]``                   out east
``cfg_enable[P-1:0]``               in  east   path enabled
``cfg_vc4``                         in  east   the partition carries one VC-4 on path 0
``cfg_long[P-1:0]``                 in  east   payload of 522 bytes, else 261
``cfg_centre[14P-1:0]``             in  east   jitter buffer centre of path i in bits 14i+13:14i, in bytes
``cfg_window[12P-1:0]``             in  east   half width of the justification window of path i, in bytes
``cfg_ss[1:0]``                     in  east   SS bits sent in H1 (and in the Y bytes of a VC-4)
``evt_tx_packet[P-1:0]``            out east   one pulse per event of path i on bit i, for the counters below
``evt_rx_packet[P-1:0]``            out east
``evt_rx_lost[P-1:0]``              out east
``evt_rx_duplicate[P-1:0]``         out east
``evt_rx_late[P-1:0]``              out east
``evt_rx_resync[P-1:0]``            out east
``evt_tx_dropped[P-1:0]``           out east
``evt_underrun[P-1:0]``             out east
``evt_overrun[P-1:0]``              out east
``evt_justification[P-1:0]``        out east
``evt_pointer_alarm[P-1:0]``        out east
=================================== === ====== ==============================================================

Flow control between partition and top
--------------------------------------

Because ``ing_ready`` and ``egr_ready`` are registered on both sides of the boundary, a sender learns that the receiver
is full 2 cycles late and its own registered ``valid`` reaches the receiver 2 cycles after that. The sender sends a word
only in a cycle in which its registered copy of ready is 1. The receiver lowers ready while it still has room for at
least 4 more words, and it takes every word that arrives. No word is ever refused on these links.

The line side
=============

Frame and positions
-------------------

A line carries an STS-3 (STM-1) frame of 9 rows by 270 columns every 125 us, 2,430 bytes in row order. The frame marker
comes with byte 0 (row 0, column 0). A position is a row ``r`` (0 to 8) and column ``c`` (0 to 269). Columns 0 to 8 are
transport overhead; the rest is the payload area. The input and output sides count positions independently, each from
its own frame marker, and a marker that arrives where the count does not expect it restarts the count there. Before the
first marker every byte is ignored on the input and every requested byte is sent as 0 on the output.

With ``cfg_vc4`` = 0 the line carries three STS-1 paths. Path ``k`` owns every column ``c`` with ``c mod 3 = k``. Its
H1, H2 and H3 bytes are in row 3 at columns ``k``, ``3+k`` and ``6+k``. Its payload area has 87 bytes per row, and the
pointer offsets 0 to 782 number them starting with the first one after H3 (row 3, column ``9+k``), running to the end of
row 8 (offset 521) and on through rows 0 to 2 of the next frame (522 to 782).

With ``cfg_vc4`` = 1 the line carries one VC-4 on path 0. H1 is at row 3 column 0 and H2 at column 3. Columns 1 and 2
carry the Y byte ``1001SS11`` and columns 4 and 5 carry ``11111111`` (concatenation indication). H3 is columns 6 to 8.
The payload area has 261 bytes per row. Pointer offset ``n`` (0 to 782) names the three bytes ``3n`` to ``3n+2`` of the
payload area, counted the same way from row 3 column 9.

Pointer word
------------

H1 and H2 hold ``NNNN SS ID IDIDIDID`` as in GR-253 and G.707: NDF ``NNNN`` (``0110`` normal, ``1001`` new data), the
SS bits, and a 10-bit pointer value whose bits 9, 7, 5, 3 and 1 are the I bits and 8, 6, 4, 2 and 0 the D bits.

* An increment (positive justification) is sent as the previous pointer value with all I bits inverted. In that frame
  the payload byte at offset 0 (three bytes for a VC-4) is a stuff byte, and the pointer is one higher from the next
  frame.
* A decrement (negative justification) is sent with all D bits inverted. In that frame H3 (three bytes for a VC-4)
  carries SPE data, and the pointer is one lower from the next frame.
* A receiver reads an increment when at least 3 of the 5 I bits are inverted and at most 2 of the D bits, and a
  decrement the other way round.

The SPE is 783 bytes for an STS-1 and 2,349 for a VC-4. J1 is its first byte and sits at the pointer offset.

Pointer interpreter (line input)
--------------------------------

Each path runs the pointer state machine once per frame on its H1 and H2 (for a VC-4, the first H1 and H2):

================ ========================================================================== ==========
state            leaves on                                                                  to
================ ========================================================================== ==========
NORM             NDF enabled with a valid value: new pointer at once                        NORM
NORM             increment or decrement with the NDF normal, at least 3 frames after the      NORM
                 last pointer change: justification
NORM             3 frames in a row with a valid normal pointer equal to each other but       NORM
                 not to the current one: that value becomes the pointer
NORM             8 invalid pointers in a row (a value over 782, or NDF enabled with one)     LOP
NORM             3 frames in a row with H1 and H2 all ones                                   AIS
LOP or AIS       3 frames in a row with the same valid value and a normal NDF                NORM
LOP              3 frames in a row with H1 and H2 all ones                                   AIS
AIS              8 invalid pointers in a row                                                 LOP
================ ========================================================================== ==========

An NDF counts as normal or enabled when 3 of its 4 bits match (G.707). A value that is neither and not all ones is
invalid. H1 and H2 all ones count toward AIS and not as an invalid pointer. Leaving LOP or AIS and taking a new value
both count as pointer changes for the 3-frame rule. "In a row" means in consecutive frames. An NDF-enabled valid
pointer in LOP or AIS leaves neither state and does not count as invalid. This departs from G.707, where it ends AIS,
so here AIS lasts until the third equal normal pointer. An increment or decrement less than 3 frames after a pointer
change is not a justification: it counts as a normal value toward the 3-frame rule, or as invalid above 782. The SS
bits are not checked. After reset,
after a change of ``cfg_vc4`` and while a path is disabled, its interpreter is in LOP. Entering LOP or AIS from a
frame's pointer pulses ``evt_pointer_alarm``; the forced LOP of reset, disable or a ``cfg_vc4`` change does not. In NORM every SPE byte and the J1 byte are marked; in LOP and AIS every payload-area
byte of the path counts as an SPE byte of value ``0xFF`` (path AIS), so the packet rate does not change.

Packetizer
----------

A path's SPE bytes are packed in arrival order into payloads of 261 bytes (``cfg_long`` = 0) or 522 bytes (1). The
first payload starts with the first SPE byte after the path is enabled. Each packet gets a 4-byte CEP header, sent as
bytes 0 to 3 of the packet:

====== ======= =================================================================================================
byte   bits    field
====== ======= =================================================================================================
0      7       L: the interpreter was in LOP or AIS while any byte of this payload arrived
0      6       R: the path's receive side is not playing out (before play-out starts, or re-centring)
0      5       N: a negative justification was read in this payload (H3 carried a data byte of it)
0      4       P: a positive justification was read in this payload (a stuff byte stood among its bytes)
0..1   11:0    structure pointer: offset of the first J1 byte within the payload, or ``0xFFF`` if it holds none
2..3   15:0    sequence number, most significant byte first
====== ======= =================================================================================================

The sequence number of a path starts at 0 when the path is enabled and goes up by one for each payload, modulo 65,536.
P is set in the payload that holds the first SPE byte after the stuff byte, and N in the payload that holds the data
bytes carried in H3. R is taken when the payload's last byte arrives. A payload's size is taken when the payload before it
completes.

The TX buffer holds two halves of 66 words for each path. A packet is queued for sending when its half is full. If a
half fills while the path's other half still holds an unsent packet, one packet is dropped and ``evt_tx_dropped``
pulses: the older packet if none of its words has been read for sending yet, and else the newly filled one, whose half
is then filled again from its start. A packet that has started is always sent whole. A dropped packet's sequence number
stays used, so the far end sees a lost packet.

Full packets of the partition's paths leave on ``egr_*`` one after the other, oldest first, with no gap between words
while ``egr_ready`` allows. ``evt_tx_packet`` pulses once for each packet sent, when its last word leaves. A packet
counts as started for the drop rule once it is picked for sending. Packets discarded because a path is disabled or
``cfg_vc4`` changes raise no ``evt_tx_dropped``. After a long stall on ``pkt_out_*``, at most two packets that a
partition started before it still leave ahead of its newest packet: one already at the port and one picked on
``egr_*``.

Receive ordering
----------------

``L`` is the path's payload size and ``D`` its jitter buffer size: 4,096 bytes for an STS-1, 12,288 for a VC-4. The
play-out point is the next byte to be played; it lies in the payload of sequence number ``s_p`` at byte offset ``o``.
For a packet with sequence number ``s``, ``d = (s - s_p) mod 65,536``; ``d`` from 0 to 32,767 is ahead, the rest behind.
The packet's bytes lie ``d*L - o`` to ``d*L - o + L - 1`` bytes ahead of the play-out point.

Each packet is classified once, by its header, in this order:

1. Path disabled or still in reset: dropped, no event.
2. Before the path's first packet after enable, reset or a resynchronization: the packet sets ``s_p`` = ``s`` and
   ``o`` = 0, and is taken as in the window.
3. Behind (``d`` of 32,768 or more), or ``d`` = 0 with ``o`` > 0: late, dropped, ``evt_rx_late``.
4. Its last byte lies ``D`` or more bytes ahead (``(d+1)*L - o > D``): too early, dropped, ``evt_overrun``.
5. Its place already holds a received packet: duplicate, dropped, ``evt_rx_duplicate``.
6. Otherwise it is written to its place. It is received, with ``evt_rx_packet``, only if its payload is exactly ``L``
   bytes and the play-out point has not reached its first byte when its last word arrives. The point reaches a byte
   when that byte is requested for the line (played or skipped). A longer payload is written
   up to ``L`` bytes and the rest is discarded. A packet that is written but not received leaves its place to be
   concealed, and counts only as lost when that place is played.

A packet with the L bit set is written as ``L`` bytes of ``0xFF`` and follows the same length rule. Its place is
played inside a valid pointer, so the line carries an all-ones SPE and not path AIS. This departs from RFC 4842, which
has the receiving end send path AIS (H1, H2 and H3 all ones as well) for a packet with the L bit set. The received N and
P bits are not used. The classification uses the play-out point as it stands when the header is taken, and the fill
counts a packet's place from then on, whatever its length turns out to be.

Three late or too-early packets in a row resynchronize the path if its buffer holds no received packet ahead of the
play-out point when the third (or a later one in the same run) arrives (the received packet being played counts
while any of its bytes is still to be played): that packet is then taken as the first of a new
stream (rule 2), the buffer is flushed, play-out restarts as after enable, and ``evt_rx_resync`` pulses (its classification
gives no other event; rule 6 applies to it as to any first packet). Any packet in the window ends the run, duplicates and wrong-length packets included. While the
buffer still holds received data, such packets are only dropped and counted. A path that is still waiting for its
centre (see below) when the third packet of such a run arrives starts play-out at once with what it holds, so it runs
empty and the next packet of the run resynchronizes it. If no J1 position is known yet, it cannot play what it holds
and resynchronizes at once instead. Without this a waiting path that holds a few packets would wait until the sequence
number wrapped.

Concealment, play-out and justification
---------------------------------------

When the play-out point enters the place of a packet that has not been received, that packet's ``L`` bytes are played
as ``0xFF`` and ``evt_rx_lost`` pulses once. A place that is only skipped (while aligning to a J1 or re-centring) is
not counted.

The fill is the number of bytes from the play-out point to the end of the furthest packet written. After a (re)start the
path plays path AIS until the fill reaches ``cfg_centre`` and a J1 position is known from the structure
pointer in the header of a packet that is written. Play-out then begins at the first J1 byte at or after the play-out
point, and bytes before that J1 are skipped. While it skips, the path plays path AIS and the point moves one byte
every 2 ``clk`` cycles. A skip never takes the fill below one payload, except for a waiting path that three late or
too-early packets start at once. While no J1 is known, the oldest bytes are skipped to hold the fill at the centre. For a VC-4 the J1 is played
at the first byte of a three-byte group. The J1
is played at the next SPE position of the line output. The pointer value is that position's offset, and the next
H1 and H2 carry it with NDF enabled; later frames carry it with a normal NDF. Each later SPE byte is played in turn.

While the path plays, the J1 of each written packet whose structure pointer gives one is compared with the J1s being
played, modulo the SPE length. A J1 at another place is followed once the next written packet that gives a J1 agrees
with it: two packets in a row, in the order they are written, where packets without a J1 (``0xFFF``) do not count and
one that agrees with the J1s being played, or with a J1 still waiting to be followed, ends the run. A new pair at a
third place replaces the J1 waiting to be followed. The J1 followed is the second packet's. When the play-out point
reaches it, it is played as at a start: at the next payload-area position of the path that is not a stuff byte, for a
VC-4 the first byte of a three-byte group. The positions of the path before it are sent as ``0xFF`` outside the SPE
(an increment's stuff byte and an H3 that a decrement gives to data in that time as 0). No byte is skipped. That position's offset becomes the
pointer value, the next H1 and H2 carry it with NDF enabled and later frames with a normal NDF, and J1 is marked on the
new cadence from then on. A restart of the path drops a J1 not yet followed.

The fill is sampled at each played SPE byte and averaged over two frames (1,566 samples for an STS-1 and 4,698 for a
VC-4). At the end of each two-frame window the manager asks for a negative justification if the average is above
``cfg_centre + cfg_window`` and for a positive one if it is below ``cfg_centre - cfg_window``. The pointer generator
makes at most one justification every four frames and pulses ``evt_justification`` for each.

When the play-out point reaches the end of the furthest packet written (the fill is zero), ``evt_underrun`` pulses and
the path re-centres: it plays path AIS until the fill is back at the centre and restarts with a new J1 and NDF. When the
average is above ``D - L``, ``evt_overrun`` pulses and the play-out point moves ahead to leave a fill of
``cfg_centre``, again with a new J1 and NDF.

Line output
-----------

The framer requests byte ``n`` at ``clk`` edge ``t`` (``line_out_req`` sampled high); ``line_out_data``,
``line_out_spe`` and ``line_out_j1`` load that byte at edge ``t+7`` and hold it until the next byte loads.

============================================ =============================== ====== =====
position                                     data                            spe    j1
============================================ =============================== ====== =====
H1, H2 of a playing path                     pointer word                    0      0
H1 .. H3 of a path in path AIS               ``0xFF``                        0      0
payload-area byte of a path not playing      ``0xFF``                        0      0
Y bytes of a VC-4                            ``1001SS11``, ``0xFF`` in path  0      0
                                             AIS
``0xFF`` bytes of a VC-4 (columns 4, 5)      ``0xFF``                        0      0
H3 of a playing path                         0, or SPE data in a decrement   0 or 1 0 or 1
payload-area byte of a playing path          SPE byte; 0 in an increment's   1 or 0 J1 only
                                             stuff byte; ``0xFF`` before a
                                             followed J1
other transport overhead                     0                               0      0
============================================ =============================== ====== =====

A path is in path AIS for a whole frame, from its H1 on, when it is not playing as the frame's first H1 is sent.

The top
=======

Ingress dispatch
----------------

An ingress packet holds a transport header, the 4-byte CEP header and the payload. The dispatcher reads a 20-bit label
from the three bytes at byte offset ``LABEL_OFFSET`` (``label = {byte0, byte1, byte2[7:4]}``, as an MPLS label) and
compares it with the labels of the enabled paths. On a match with path ``q`` it removes the path's ``HEADER_LENGTH``
bytes from the front and sends the rest to partition ``q / P``, path ``q mod P``, realigned so that the CEP header
starts in lane 0. Every other packet is dropped whole and counted in exactly one of two counters:

* A packet shorter than ``LABEL_OFFSET`` + 3 bytes ends before its label. It is counted in ``SHORT_PACKETS``, even if
  the bytes that it has would match a label.
* A packet with a whole label that matches no enabled path is counted in ``UNKNOWN_LABEL``, whatever its length. A
  packet for a disabled path is one of these.
* A packet that matches path ``q`` but is shorter than the path's ``HEADER_LENGTH`` + 4 bytes ends before its CEP
  header. It is counted in ``SHORT_PACKETS``.

If two enabled paths have the same label, the lower path number takes the packet. ``pkt_in_tready`` is 0 while the core is in reset, while the dispatcher's 8-word queue is full (for
example while a label match is pending, or behind a packet for a partition whose link is full).

A packet of ``n`` words for a path takes about 2.2 ``n`` + 5 ``clk`` cycles, since a word whose bytes straddle two
jitter-buffer words is written in two cycles and line reads of the same SRAM go first. A dropped packet takes about
``n`` + 4 cycles. Back-to-back short packets therefore hold ``pkt_in_tready`` low most of the time. The planned peak
load, every path of the four lines at the OC-3 rate in 261-byte payloads behind 40-byte headers, is 36 packets of 39
words every 125 us, about 3,300 of the 14,375 ``clk`` cycles at 115 MHz.

Egress
------

The egress takes whole packets from the four partitions in round-robin order. Each packet leaves as the path's
``HEADER_LENGTH`` bytes from the template SRAM, then the CEP header and payload. A 522-byte payload with a 40-byte
header is 566 bytes, 71 words; once its first word is valid, ``pkt_out_tvalid`` stays 1 until its last word while
``pkt_out_tready`` is 1. ``tdata``, ``tkeep`` and ``tlast`` hold steady while ``tvalid`` is 1 and ``tready`` is 0.

Conflicts on shared resources
=============================

========================================================= =====================================================
requests that meet                                        outcome
========================================================= =====================================================
a line read and a packet write on one jitter buffer        the read goes first; the write waits in the write queue
a packet's last word and the line request for its first    the request goes first: the packet is concealed, counted
byte in one cycle                                          lost, and not received
a line write and a packet read on the TX buffer            the write goes first; the read waits, and the egress
                                                           queue keeps the packet gap-free
an APB access and an egress read on the template SRAM      the egress read goes first; the APB access is done in
                                                           the next free cycle and completes later
a counter increment in the cycle the counter is read       the read returns the value before the increment, and
                                                           the counter restarts at 1
an APB write to a path's template while it sends           order is free: a packet may carry header words from
                                                           before and after the write; disable the path first
an APB access during either reset or in the first cycle    as in "Reset of one domain alone" and "The first access
after it                                                   after a reset"
a packet for a disabled path                               dropped by the dispatcher and counted in
                                                           ``UNKNOWN_LABEL`` (in ``SHORT_PACKETS`` if it ends
                                                           before its label); one already in a partition is dropped
                                                           there with no event
a path disabled while traffic runs                         transmit: a packet already started on ``egr_*`` is sent
                                                           whole, every other buffered packet is discarded;
                                                           receive: the buffer is flushed and the path plays path AIS
a path re-enabled                                          sequence numbers restart at 0 and the receive side takes
                                                           the first packet as a new stream
``cfg_vc4`` changed while traffic runs                     as if every path of the partition were disabled and
                                                           enabled again
``cfg_long`` changed while traffic runs                    transmit: from the first payload whose size is taken
                                                           after the change; receive: the path restarts as after
                                                           enable
========================================================= =====================================================

Registers
=========

Registers are 32 bits wide and live in the core domain. Unused bits read 0 and ignore writes. An access to an unused
address (0x014 to 0x1FF and 0x700 to 0xFFF) completes with ``apb_pslverr`` = 1. Writes to read-only and counter
registers are ignored without an error. Counters clear when read and saturate (16-bit) or wrap (32-bit). A write of
``LABEL_OFFSET`` above 37 is stored as 37, and of ``HEADER_LENGTH`` above 40 as 40. An access that meets no reset completes
within 13 ``pclk`` cycles of its setup cycle (a per-path register of partition 3 takes longest). An access that is in
flight when ``rst_n`` falls completes with ``apb_pslverr``, unless the core had already done it. Then it completes
normally within 4 ``pclk`` cycles of the fall. A template write answered with the error may or may not have been
done. A counter
read in flight when ``presetn`` falls may clear the counter although its value is not returned.

Global registers
----------------

======= ================= ====== ========== ===============================================================
address name              access reset      function
======= ================= ====== ========== ===============================================================
0x000   ``ID``            RO     0x43455001 identification
0x004   ``LABEL_OFFSET``  RW     0          [5:0] byte offset of the label in the transport header (0 to 37)
0x008   ``SS_BITS``       RW     2          [1:0] SS bits for H1 and the Y bytes
0x00C   ``UNKNOWN_LABEL`` RC     0          [15:0] ingress packets with a whole label that matches no enabled
                                            path, saturating
0x010   ``SHORT_PACKETS`` RC     0          [15:0] ingress packets dropped because they end before their label
                                            or before their path's CEP header, saturating
======= ================= ====== ========== ===============================================================

Both counters follow the counter rules above. A read returns the count with ``apb_pslverr`` = 0 and clears the
counter. A drop in the cycle of the read is kept: the read returns the old value and the counter restarts at 1. A
count stays at 0xFFFF once it gets there, until it is read. Writes are ignored without an error.

Template window
---------------

0x200 to 0x3FF map the 64 x 64 template SRAM: address ``0x200 + 8w`` is bits 31:0 of word ``w`` and ``0x204 + 8w`` bits
63:32. ``apb_pstrb`` writes single bytes. Path ``q`` (``q = P*p + i``) uses words ``5q`` to ``5q+4``, header byte ``b``
in word ``5q + b/8``, lane ``b mod 8``.

Per-path registers
------------------

Path ``q`` has a block at ``0x400 + 0x40*q``. With ``P`` below 3 the blocks of paths that do not exist read 0 and
ignore writes.

====== ================== ====== ===== =================================================================
offset name               access reset function
====== ================== ====== ===== =================================================================
0x00   ``PATH_CTRL``      RW     0     [0] enable, [1] VC-4 (path 0 of a partition only; this sets
                                       ``cfg_vc4``), [2] 522-byte payload
0x04   ``LABEL``          RW     0     [19:0] pseudowire label
0x08   ``HEADER_LENGTH``  RW     0     [5:0] transport header bytes, 0 to 40
0x0C   ``JB_CENTRE``      RW     2048  [13:0] jitter buffer centre in bytes
0x10   ``JB_WINDOW``      RW     64    [11:0] half width of the justification window in bytes
0x14   ``TX_PACKETS``     RC     0     32-bit count of packets sent
0x18   ``RX_PACKETS``     RC     0     32-bit count of packets received
0x1C   ``RX_LOST``        RC     0     [15:0] packets concealed
0x20   ``RX_DUPLICATE``   RC     0     [15:0]
0x24   ``RX_LATE``        RC     0     [15:0]
0x28   ``RX_RESYNC``      RC     0     [15:0]
0x2C   ``TX_DROPPED``     RC     0     [15:0]
0x30   ``UNDERRUN``       RC     0     [15:0]
0x34   ``OVERRUN``        RC     0     [15:0] re-centrings after overrun and packets dropped as too early
0x38   ``JUSTIFICATIONS`` RC     0     [15:0] justifications made by the pointer generator
0x3C   ``POINTER_ALARMS`` RC     0     [15:0] entries into LOP or AIS on the line input
====== ================== ====== ===== =================================================================

Values 0 to 3 of ``HEADER_LENGTH`` are used as written: that many template bytes are sent on egress and stripped on
ingress. While a partition carries a VC-4, its paths 1 and 2 send and play nothing even when enabled, and a packet
that matches one of their labels is dispatched and then dropped in the partition with no event.

A setting reaches partition ``p`` 3 + ``p`` ``clk`` cycles before the core's answer starts back across the crossing,
and that answer raises ``apb_pready`` 3 to 4 ``pclk`` cycles later. At 115 MHz the setting therefore arrives between
9 and 16 ``clk`` cycles before ``apb_pready`` rises, and never after the access completes.

Releases
========

This page describes release 1.4. Releases 1.1 to 1.3 differ from it in four rules: a playing path keeps the J1
cadence it started with and never follows a moved J1, a line request that meets the one cycle in which a change of
``cfg_long`` or ``cfg_vc4`` drops its path can still be played, a core reset near a ``clk`` edge can write a pending
template word into another word, and H3 of a path in path AIS is 0. Release 1.0 differs from release 1.1 only in the
dispatcher's counters. It has no ``SHORT_PACKETS``
register, so a read or write of 0x010 completes with ``apb_pslverr`` = 1 and read data 0, as at any unused address.
Its ``UNKNOWN_LABEL`` counts every packet that the dispatcher drops, the short ones included. Every other port,
register and rule is the same in releases 1.0 and 1.1, and the partitions are the same.
