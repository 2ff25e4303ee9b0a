================
Titlis-CEP plan
================

Titlis-CEP carries four OC-3/STM-1 lines across a packet network as CEP pseudowires, in both directions, on one
115 MHz core clock in IHP SG13G2. Each line has its own hardened partition, ``cep_part``, which serves three STS-1
paths or one VC-4. The top, ``cep_top``, holds the packet ports, the dispatcher and the egress, the APB registers and
the counters. What the ports and registers do is specified in "Titlis-CEP interfaces". This plan gives the structure
behind it: the units, the clocks and resets, the floorplan, the budgets and how we verify them.

Levels and names
================

========= ============= ============================ ============== ==========================================
level     module        instances                    planned cells  macros
========= ============= ============================ ============== ==========================================
partition ``cep_part``  ``u_part0`` to ``u_part3``,  17,000 each    4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
                        north to south
top       ``cep_top``   one                          13,000 own     1 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``
========= ============= ============================ ============== ==========================================

The number of paths per partition is ``CEP_PATHS`` in the package ``cep_pkg``. It may be 1 to 3 and is planned at 3.
With 1 a partition carries a VC-4 only. The top instantiates ``cep_part`` without a parameter override, so the package
is the only place where the size changes.

====================== ========= ===========================================================================
unit                   level     job
====================== ========= ===========================================================================
``cep_ptr_interp``     partition one per path, follows H1/H2 and marks SPE bytes, J1 and justifications
``cep_packetizer``     partition packs SPE bytes into CEP payloads in the TX buffer and sends full packets
``cep_depacketizer``   partition classifies received packets and writes them into the jitter buffers
``cep_jitter_buffer``  partition three 512 x 64 SRAMs with the line read port and the packet write queue
``cep_buffer_mgr``     partition play-out point, fill average, start, re-centring, justification requests
``cep_ptr_gen``        partition H1/H2/H3, J1 placement and justification on the line output
``cep_line_out``       partition the 7-stage pipeline from ``line_out_req`` to the output byte
``cep_apb``            top       APB slave on ``pclk`` and its side of the toggle handshake
``cep_regs``           top       global registers and the register bus down the east column
``cep_part_regs``      top       one slice for each partition: its path settings and counters
``cep_dispatch``       top       label lookup, transport header removal, words to the partitions
``cep_egress``         top       round-robin over partitions, template header insertion, ``pkt_out_*``
====================== ========= ===========================================================================

SRAMs, clock gates and synchronizers are used only through the wrappers ``cep_sram_512x64``, ``cep_sram_64x64``,
``cep_clock_gate``, ``cep_sync`` and ``cep_reset_sync``. The SRAM wrappers tie the BIST inputs off and register the
read data at the macro (address sampled at edge n, data valid after edge n+1).

Line to packet
==============

The line input is registered at the west edge of the partition. One ``cep_ptr_interp`` per path counts the STS-3
frame position from ``line_in_frame``, runs the pointer state machine on its H1/H2 and marks each SPE byte, the J1 and
each justification. In LOP or AIS it passes path AIS, so the packet rate stays the same.

``cep_packetizer`` packs each path's SPE bytes into 64-bit words and writes them into that path's half of the TX
buffer, one 512 x 64 SRAM with two halves of 66 words for each path. When a half holds a whole payload it is queued
as a packet with its 4-byte CEP header. Packets leave on ``egr_*`` oldest first, one word a cycle, through an egress
queue at the east edge that is filled before the first word goes out. Line writes take the single SRAM port ahead of
packet reads. A packet that has started on ``egr_*`` is always finished, and the drop rule for a stalled path is in
"Titlis-CEP interfaces", section "Packetizer".

In the top, ``cep_egress`` takes whole packets from the four partitions in turn, prefixes each with its path's
transport header from the template SRAM, realigns the CEP header and payload behind it and drives ``pkt_out_*``.

Packet to line
==============

``cep_dispatch`` reads the label at the configured offset, matches it against the twelve path labels, strips the
transport header and sends the CEP header and payload to the partition on ``ing_*`` with the path number.

``cep_depacketizer`` classifies each packet once, by its header, as the section "Receive ordering" of
"Titlis-CEP interfaces" lays down, and writes accepted payloads to their place by sequence number. It rotates the
bytes and uses the SRAM bit mask where a payload does not start on a word boundary. Each STS-1 path owns one jitter
buffer SRAM, and a VC-4 is striped across all three. Packet writes wait in a write queue of at least five words
because line reads take the port first.

``cep_buffer_mgr`` keeps the play-out point and the fill of each path, starts play-out when the fill reaches
``cfg_centre``, averages the fill over two frames and asks for a justification when the average leaves the window.
``cep_ptr_gen`` places J1, writes H1/H2/H3 (with the concatenation indication for a VC-4) and makes at most one
justification every four frames. ``cep_line_out`` turns each request into a byte.

Line output pipeline
--------------------

The framer requests a byte with ``line_out_req`` and the byte loads at the seventh edge after the one that sampled the
request. The line ports pass the top on buffers only, so the partition's west-edge registers are the port registers
and the count holds at the top's pins.

===== ============ ===========================================================================================
edge  stage        work
===== ============ ===========================================================================================
n     \-           ``line_out_req`` sampled
n+1   1            position decode (row, column, path, byte offset), jitter buffer address
n+2   2            the SRAM samples its address, and a queued packet write waits
n+3   3            SRAM data registered at the macro
n+4   4            transfer from the far (eastern) SRAM to the west logic
n+5   5            byte select from the 64-bit word
n+6   6            pointer word, stuff byte, path AIS and overhead zero insertion
n+7   7            ``line_out_data``, ``line_out_spe`` and ``line_out_j1`` load
===== ============ ===========================================================================================

Stage 3 holds nothing but the read, because the read takes 6.4 to 6.7 ns at the slow corner. Stage 4 exists for
jitter buffer 2, which stands in an eastern slot 1 mm or more from the line logic. Reads of the two western buffers pass
the same register, so the latency never depends on the buffer. Requests come at most one every 4 cycles, so at most
two bytes are in the pipeline at once.

Sizes and rates
===============

Throughput
----------

An OC-3 at 155.52 Mb/s is 19.44 MB/s, one byte every 115 / 19.44 = 5.92 cycles at 115 MHz. The design is sized for
the line rule of at most one byte every 4 cycles, so a framer may send bytes in bursts faster than the average.

A partition moves one 64-bit word per cycle. The longest packet is a 522-byte payload with its 4-byte CEP header and a
40-byte transport header, 566 bytes or 70.75 words, so it takes 71 cycles on ``pkt_out_*``. The limit is 71 cycles, and
the workload run of the top testbench prints the worst case as ``FIGURE packet_cycles``.

================================= ============ ============== ======================== ==================
path and payload                  SPE rate     packets/s      words, 40-byte header    one half fills in
================================= ============ ============== ======================== ==================
STS-1, 522 bytes                  6.264 MB/s   12,000         71                       83.3 us
STS-1, 261 bytes                  6.264 MB/s   24,000         39                       41.7 us
VC-4, 522 bytes                   18.79 MB/s   36,000         71                       27.8 us
VC-4, 261 bytes                   18.79 MB/s   72,000         39                       13.9 us
================================= ============ ============== ======================== ==================

The STS-1 SPE is 783 bytes and the VC-4 SPE 2,349 bytes every 125 us. A partition sends at most 72,000 packets a
second either way, so the four partitions fill 4 x 72,000 x 39 / 115 M = 9.8% of ``pkt_out_*``. The last column is
the longest stall on ``egr_*`` that a path survives without a drop.

TX buffer
---------

A CEP header and a 522-byte payload are 526 bytes, 65.75 words, rounded up to 66. Two halves for each of three paths
use 2 x 66 x 3 = 396 of the 512 words. Line writes need at most one cycle in 32 (8 bytes a word, a byte at most every
4 cycles). A 71-word packet therefore meets at most three line writes, and an egress queue of at least 8 words, filled
before the first word leaves, never runs dry while the top is ready.

Jitter buffer
-------------

One 512 x 64 SRAM is 4,096 bytes. At the STS-1 SPE rate of 783 bytes per 125 us (6.264 MB/s) that is 4,096 / 6.264 =
654 us. A VC-4 striped over all three SRAMs has 12,288 bytes at 2,349 bytes per 125 us (18.79 MB/s), again 654 us.

A packet is accepted only if its last byte lies less than one buffer depth ahead of play-out, so an accepted packet can
never land on bytes that are still to be played. The depth in packets is the window that far-end jitter and reordering
must fit into.

============== ============== ============= =============
path           depth          522 bytes     261 bytes
============== ============== ============= =============
STS-1          4,096 bytes    7.85 packets  15.7 packets
VC-4           12,288 bytes   23.5 packets  47.1 packets
============== ============== ============= =============

The fill is averaged over two frames (250 us) because that is a whole number of packets for both payload sizes and
both path types: 1,566 bytes = 3 x 522 = 6 x 261 for an STS-1, and 4,698 = 9 x 522 = 18 x 261 for a VC-4. The
arrival phase of the packets therefore does not ripple into the average. One frame of an STS-1 would hold 1.5 packets
of 522 bytes and show up to 43.5 bytes of ripple.

A justification moves one byte (three for a VC-4) at most every four frames, which follows a far-end clock offset of up
to 1 / (4 x 783) = 319 ppm. The same figure holds for a VC-4 (3 / (4 x 2,349)).

Clocking and resets
===================

Clocks and modes
----------------

``clk`` is the core clock at 115 MHz (8.695 ns). ``pclk`` runs the APB slave at 50 MHz and is asynchronous to it. The
only crossing is the APB toggle handshake in ``cep_apb`` and the two caught resets described below.

There are two modes. In ``func`` both scan controls are 0. In ``shift`` ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 25 MHz (40 ns) from their own ports. Capture runs with ``scan_en`` at 0 under the functional
constraints, so it is timed in ``func``. ``test_mode`` bypasses the reset synchronizers, and that bypass is timed in
``shift``.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted asynchronously and released through a
``cep_reset_sync`` in their own domain. Each partition synchronizes ``rst_n`` itself, so its reset tree stays inside
it. No port accepts a transfer while the logic behind it is in reset (``ing_ready``, ``egr_valid``, ``pkt_in_tready``
and ``pkt_out_tvalid`` are 0).

The handshake needs more than that. If the APB side were reset while its request toggle is 1, the toggle would fall
asynchronously and the core would see a request that was never made. The rules are:

* Each reset is also caught asynchronously in the other domain by a ``cep_reset_sync`` on that domain's clock and
  then passed through a ``cep_sync``, so that the caught copy both asserts and releases on that domain's edges.
* The caught copy is used only as a synchronous clear of that domain's end of the handshake (toggle synchronizer,
  edge detector and pending access). It must reach the clear at least one edge before a toggle changed by the same
  reset can reach the edge detector, which covers a cycle lost to metastability in either synchronizer. The toggle
  therefore passes one more stage than the caught copy.
* The held address, write data and read data registers have no reset. They are stable whenever the other side samples
  them.
* While the APB side sees the core in reset, every access completes in its first access cycle with ``apb_pslverr``.

The outcome seen at the pins is given in "Titlis-CEP interfaces", sections "Reset of one domain alone" and "The first
access after a reset".

Scan and clock gating
---------------------

Every flip-flop is on a scan chain. Each partition has four chains (partition p holds chains 4p to 4p+3). The top
has chains 16 to 18 on ``clk`` and chain 19 alone on ``pclk``, because chains never mix clocks. A chain does not end on
the first stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1`` behind ``cep_clock_gate``, with ``scan_en`` on
the test enable.

Floorplan
=========

The die is 2,610 um wide and 3,228 um tall (aspect 0.81), close to the 4 by 5 outline. The partitions are stacked
from north to south, ``u_part0`` at the top, against a 20 um strip along the west edge that holds the top's line port
buffers. The channels between partitions are 20 um wide, inside the limit of 30 um. The top's own logic fills a north
band 121 um tall (APB, crossing, global registers and the template SRAM, pins facing south) and an east column 540 um
wide. The column holds each partition's register slice beside it, and the dispatcher and egress between partitions 1
and 2, next to the packet pins at the middle of the east edge. A cut across the column then carries at most two
partitions' packet buses, the register bus and the template read data, about 460 wires against about 1,350 usable
vertical tracks on Metal2 and Metal4. The plan had the die at about 2,370 by 2,850 um with a 150 um band and a 300
um column; the sizes below come from the first synthesis and placement.

============= ====== ==================================================================
edge          level  pins
============= ====== ==================================================================
west          top    ``line<p>_*`` in partition order from the north
east          top    ``pkt_in_*`` and ``pkt_out_*``, at the middle
north         top    ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, scan
west          part   ``line_in_*``, ``line_out_*``
east          part   ``ing_*``, ``egr_*``, ``cfg_*``, ``evt_*``, ``clk`` (middle), ``rst_n``, scan
============= ====== ==================================================================

Partition
---------

A partition is 2,030 by 752 um of core (2,040 by 759.78 um with its margin). Its four SRAM strips (784.48 by 191.34
um, pins along one long edge) lie in two rows along the north and south edges with their pins facing inward. The north
row is unflipped (R0) and the south row mirrored (MX). Two strips side by side take 1,569 um of the width, which leaves
about 460 um of full-height core for the line logic at the west end and the packet logic at the east end. Between the
rows a band 752 - 2 x 191.34 = 369 um tall runs the whole width, so every byte crosses from west to east on Metal3
and Metal5 inside the band and never climbs over a strip. That is about 770 tracks on each of those layers at a 0.48
um pitch, less the Metal5 straps. Jitter buffers 0 and 1 take the two western slots, next to the line output, and
jitter buffer 2 and the TX buffer the eastern ones. A row of capture registers lines each strip's pin edge.

The plan first set the partition at 650 um tall, sized from 17,000 cells of 22 um2 with no allowance for scan. The
first placement of the real netlist (17,656 cells, run R02 in ``runs/``) came out at 64.5% there, since scan flops,
repair buffers and tie cells add about 26% to the synthesized area. The core was raised to 199 rows (752.2 um), which
places at 50.1% and leaves room for the clock tree and hold repair. Raising the height rather than the width keeps
the die near four by five and widens the band.

Area
----

Utilization is standard-cell area over the core area less the macros, that is sign-off's ``cell_area_um2 /
(core_area_um2 - macro_area_um2)``. Buffers, clock tree, tie and antenna cells count, fill and decap do not.

================================== ==================================================================
item                               figure
================================== ==================================================================
SRAM strip                         784.48 x 191.34 = 150,100 um2, four per partition 600,400
partition core                     2,030.4 x 752.2 = 1,527,300 um2
core less macros                   1,527,300 - 600,400 = 926,900 um2
standard cells, planned            17,000 x 22 um2 = 374,000 um2
standard cells, synthesized (R01)  17,656 cells, 368,801 um2
standard cells, placed (R02)       21,488 cells, 464,134 um2, utilization 50.1%
standard cells, routed (R12)       23,829 cells, 497,142 um2, utilization 53.6%
band between the rows              369 um
top, synthesized (R01)             30,287 cells, 706,078 um2, 9,667 registers
top, placed (R03)                  888,621 um2, 48.6% of its rows
top, routed (R12)                  963,987 um2, 52.8% of its rows
north band                         121.44 um (template SRAM and its keep-outs, 37 um of rows)
east column                        540.48 um
die                                2,610.24 x 3,228.12 um (aspect 0.81), R03; 8,426,168 um2 against the goal of
                                   8,505,000 um2 (R12)
partition outline                  1,549,951 um2 against the goal of 1,565,000 um2 (R12)
template SRAM                      784.48 x 64.36 um in the north band
================================== ==================================================================

The top was planned at 13,000 cells from its register bits. Its counters are 3 paths x (2 x 32 + 9 x 16 bits) = 624
bits for each partition and 2,496 for the chip, and the path settings add 12 x 55 = 660 bits. The first synthesis
(R01) gave 30,287 cells and 9,667 registers with the function complete: the four egress receive queues, the
dispatcher's queue and realignment, and the top's side of every partition boundary register weigh far more than the
plan allowed. Nothing was padded or cut. The east column was widened from 300 to 540 um and the north band set at
121 um from that count (R03), which makes the die 2,610 by 3,228 um instead of about 2,370 by 2,850. The locked
sign-off limits hold planned sizes of 34,000 and 26,000 cells, twice the plan's, so we record our counts against
17,000 and 13,000.

Power
=====

Each partition carries its grid on Metal5 (horizontal straps, which also cross the SRAMs' Metal4 supply pins) and
TopMetal1 (vertical straps, which are the partition's supply pins). The top lays TopMetal2 straps over everything,
joins them to the partitions' TopMetal1 pins, and feeds its own rows through TopMetal1 and via stacks. Signals route
on Metal1 to Metal5 at both levels. The supply nets are ``VDD`` and ``VSS`` at 1.2 V.

The drops of the two levels add, so the static drop limit of 3% is divided into 2.0% inside a partition and 0.9% at
the top, 2.9% in all. The activity for the power analysis comes from the workload run of the top testbench.

Clock tree
----------

``clk`` enters at the north edge and runs down the east column to a pin at the middle of each partition's east edge.
Each partition builds its own tree and reports its insertion delay in its timing views, and the top balances its own
registers against it. The SRAM clock pins are tapped about 0.5 ns ahead of the register leaves. That helps the read
path and the SRAMs' long input hold times (up to 1.4 ns at the slow corner). ``pclk`` stays in the north band.

Timing budget
=============

===================================== ================================ ================================
item                                  115 MHz grade                    133 MHz grade
===================================== ================================ ================================
core period (``clk`` in ``func``)     8.695 ns                         7.5 ns
corners                               setup at slow (1.08 V, 125 C),   the same
                                      hold also at fast (1.32 V,
                                      -40 C)
on-chip variation                     5%, early and late               the same
uncertainty                           0.25 ns setup, 0.05 ns hold      the same
APB period, both clocks in ``shift``  20 ns, 40 ns                     the same
crossings and asynchronous resets     ``set_max_delay`` 8.0 ns         ``set_max_delay`` 7.5 ns
                                      with ``-ignore_clock_latency``,  in both modes
                                      no hold
clock drivers                         ``sg13g2_buf_8``                 the same
other drivers and loads               ``sg13g2_buf_4``, 20 fF on       the same
                                      outputs
===================================== ================================ ================================

The 8.0 ns bound is shorter than one 115 MHz period, so held address and data settle well before the toggle that
announces them has passed its synchronizer. The 133 MHz grade bounds every crossing and reset at one fast period,
7.5 ns, in ``func`` and ``shift`` alike, because its limits allow no longer ``set_max_delay``.

Both grades are signed off on the same layouts (section "Release 1.2: the 133 MHz grade"). The grade's constraints are
not written by hand. ``scripts/grade.py`` derives them from the 115 MHz files by changing the ``clk`` period in
``func`` and every ``set_max_delay`` bound, and nothing else, so port delays stay the same in ns: the chip's
neighbours do not get faster with the core. Its check compares the grade's files with what their sources give and the
115 MHz files with their release 1.0 contents.

Port budgets
------------

Budgets are input and output delays against the clock named, counted from the mean clock arrival at the registers.

=========== ======================================================= =========== ===========
level       ports                                                   ``func``    ``shift``
=========== ======================================================= =========== ===========
top         ``line*`` against ``clk``                               3.5 ns      10 ns
top         ``pkt_*`` against ``clk``                               4.3 ns      10 ns
top         ``apb_*`` against ``pclk``                              9 ns        10 ns
top         all others                                              3.5 ns      10 ns
partition   ``line_in_*``, ``line_out_*``                           3.8 ns      10 ns
partition   ``ing_*``, ``egr_*``, ``cfg_*``, ``evt_*``              2.5 ns      10 ns
partition   scan ports, ``scan_en``, ``test_mode``, ``rst_n``       3.5 ns      10 ns
=========== ======================================================= =========== ===========

The partition's budgets follow from the top's. A line port passes the top on a buffer in the west strip, which costs
about 0.3 ns, so the partition sees 3.5 + 0.3 = 3.8 ns. Every east-edge port is registered on both sides, and the
top's register sits beside the partition in the east column. Its 2.5 ns cover clock-to-output, up to about 300 um of
wire and a buffer, and leave the partition 8.695 - 2.5 - 0.25 = 5.9 ns to its first or from its last register.
At 133 MHz the top keeps its 2.5 ns, and the partition's side shrinks to 7.5 - 2.5 - 0.25 = 4.75 ns.

SRAM read path
--------------

The read takes up to 6.7 ns at the slow corner, 7.04 ns with 5% variation. Against 8.695 ns less 0.25 ns of
uncertainty that leaves 1.41 ns for the wire to the capture register and its setup, and the early SRAM clock adds about
0.5 ns. Nothing else fits in stage 3, so the capture registers must sit at the strip's pins. At 7.5 ns the same read
leaves 7.25 - 7.04 = 0.21 ns before the early clock, and the routed partition reads +0.370 ns there (R15). No faster
grade is possible without a new pipeline stage after the SRAM.

Stage margins
-------------

The flow repairs to a setup margin that shrinks towards sign-off. Its starting values are 0.60 ns at placement,
0.45 ns after the clock tree, 0.35 ns at global route and 0.25 ns (the sign-off uncertainty) at sign-off. They are
re-derived from the first full partition run without post-route repair, as the uncertainty plus each stage's measured
optimism against sign-off. The aim is that every endpoint that meets its margin after global routing also meets
sign-off timing before any post-route repair. The per-layer RC is fitted to extraction first, so that net capacitance
after global routing lies within 5% of extraction in total and within 10% on 95% of the nets over 100 um.

The partition's three routed runs of R04 gave a largest optimism of 0.73 ns after the tree and 0.67 ns at global
route, so the margins became 0.98 ns after the tree and 0.92 ns at global route. Once the wire values had been
refitted on both levels, R06 showed 1.274 ns of optimism at global route in the partition and 1.044 ns at the top,
more than those margins allow. Most of it sat on weak buffers driving long nets, and design repair now holds slews to
a quarter of the library's limit (R11). ``make stage-margins`` then measured each stage on both levels laid out with
that limit (commit 0caf0a7) and wrote the margins into ``flow/stage_margins.tcl``, which the kit set-up reads:

========== ======================================== ========
stage      largest optimism, level                  margin
========== ======================================== ========
placement  taken from the tree (not measured alone)  1.18 ns
tree       0.920 ns, top                            1.18 ns
global     0.816 ns, top (0.515 ns partition)       1.07 ns
route
sign-off   \-                                       0.25 ns
========== ======================================== ========

Each margin is the sign-off uncertainty plus the largest optimism of that stage, rounded up. Every endpoint of both
levels has more than 1.3 ns of setup slack at global route, so the margins decide little in the repairs, and the
endpoint check tests them only weakly ("Titlis-CEP correlation record").

Repair after routing
--------------------

Each level's route ends with an ECO stage (``flow/eco.tcl``, run from ``flow/eco.mk``) before its final DEF and GDS
are written. It extracts the routed wires as sign-off does, with the kit's via resistance, 12% more capacitance at
the slow corner and 12% less at the fast one. Then it times each mode (``func``, then ``shift``) at both corners with
that corner's libraries, and repairs slew, capacitance, fan-out, setup and hold only where the layout misses. New and
resized cells are placed with every other cell locked, their nets are routed again incrementally, and the layout is
extracted and timed once more. After at most three such rounds the layout must meet timing and every limit with no
router or antenna violation, or the build stops. A changed layout is checked again in both modes and then streamed
as usual.

A layout that needs nothing is left alone, so its final DEF and GDS are copies of the routed ones. The stage writes
its own database in a results folder ``eco`` beside the routed one (``base``), with a record (``eco.txt``) of what it
read and did, and for each mode it changed a table of changes, one row for each cell added, resized or removed, with
its net and the reason. The routed ``6_final.odb`` is never written, because the stage margins above are judged on
the layout before any repair after routing. Once the stage has changed a layout, sign-off times the repaired one, so
the endpoint check reports itself as not run rather than compare the wrong layout.

The databases carry the platform's via resistance, a tenth of the kit's (2 ohm against 20 ohm on Via1 to Via4).
Extracted with it, the top's worst setup path, ``rst_n`` to the partitions, read 93 ps better than sign-off. With the
kit's values the stage read at most 4 ps more setup slack and 12 ps more hold slack than sign-off on the layouts of
R06, in both modes at both corners. A slack under 0.02 ns therefore counts as a miss, and repair aims at 0.05 ns. At
commit 9bd98b9 the stage read those layouts as follows and changed nothing.

========= ====== ====================== ======================= ====== ======
level     mode   setup, slow and fast   hold, slow and fast     limits time
========= ====== ====================== ======================= ====== ======
cep_part  func   +1.605, +3.740 ns      +0.230, +0.060 ns       met    12 s
cep_part  shift  +23.965, +27.512 ns    +0.230, +0.060 ns       met
cep_top   func   +1.583, +3.183 ns      +0.253, +0.061 ns       met    27 s
cep_top   shift  +5.557, +7.031 ns      +0.199, +0.051 ns       met
========= ====== ====================== ======================= ====== ======

The times are for the whole stage of a level on two threads. ``make eco-stage-bad`` runs the stage on a broken copy
of the routed partition ("Titlis-CEP checks of our own", section "Running them").

The stage leaves out:

* the typical corner, which sign-off also times, and crosstalk, since coupling is read as capacitance to ground.
* any layout but the two of R06 in setting its guard. A repair that ends just above 0.02 ns could still miss at
  sign-off by a larger difference elsewhere.
* a changed top in a make target. Only the partition's bad input is one, and the top's changed path was run once by
  hand.

The partition's timing views (``flow/abstract.tcl``) are extracted from the final DEF with the kit's LEFs, so they
carry the kit's via resistance too. Extracted from the database, their clock arrivals had come out 41 to 48 ps early
at the slow corner.

Verification plan
=================

A reference model is written from "Titlis-CEP interfaces" before the RTL. The self-checking top testbench is written
from the same specification by an author other than the RTL's and compares the pins against the model. A run is
chosen with ``+test=NAME``. Each partition also has a testbench of its own for fast mutant runs. The receive ordering
rules (window, duplicates, late packets, concealment, and the write queue against line reads) are model-checked in
Murphi by ``make model``, outside CI, before the depacketizer and jitter buffer RTL are written.

======================================================= =====================================================
run or check                                            what it shows
======================================================= =====================================================
top testbench ``+test=workload``                        sustained OC-3 traffic on all four lines, STS-1 and
                                                        VC-4, ``FIGURE packet_cycles`` (at most 71) and
                                                        ``FIGURE line_latency_cycles`` (7 for every byte),
                                                        activity for power
top testbench, sequence cases                           lost, duplicate, reordered, late, early, short and
                                                        long packets, far-end restarts
top testbench, clock offset                             justifications follow a far-end offset, none at zero
                                                        offset or with the fill just below the threshold
top testbench, VC-4 loopback                            one partition's line output into another's input
top testbench, ``pkt_out_tready`` stalls                short and long stalls mid-packet, drops counted
top testbench, resets                                   each reset alone in mid-traffic, an access in the
                                                        first cycle after it ends, accesses in core reset
top testbench, ``+test=disable``                        a path disabled around the first word of a packet,
                                                        which leaves whole or not at all
top testbench, ``+test=follow``                         the far end moves J1 on all four lines (two VC-4 and
                                                        six STS-1 paths); each line output follows it once,
                                                        with one pointer with NDF enabled
scan shift simulation                                   a pattern through every chain
four-state simulation                                   no control output unknown after reset
flat timing across the hierarchy                        both levels together at both corners
CI floorplan check                                      utilization, keep-outs, pin sides, macro orientation,
                                                        chains and routing layers on the placed design
======================================================= =====================================================

CI runs the sign-off command's lock, design and testbench checks on every landing, the flow through global placement
of a partition with an equivalence check of its netlist against the RTL, the early sign-off of every level and the
floorplan check. ``make signoff`` rebuilds every level from a clean checkout and runs the whole sign-off outside CI.

Each finding of "Titlis-CEP design review" names the run that covers it. None of these runs exists yet.

Known risks
===========

1. The SRAM read path leaves about 1.4 ns after variation. The capture registers must sit at the pins and the SRAM
   clocks must be early, or stage 3 fails.
2. The strips block Metal1 to Metal4, so the band carries all west-east traffic on Metal3 and Metal5 together with
   the Metal5 straps. The congestion map of the first placement decides its height.
3. The 7-cycle latency has no spare stage once the far jitter buffer is counted, so the line output pipeline is
   written and timed first.
4. The east column has about 460 wires against 750 tracks at its busiest cut. Wider packet buses or more settings
   would use up that margin.
5. The cell counts of both levels are estimates until the first synthesis.

Freeze and change control
=========================

The RTL is frozen at commit 9b184f0. By then both testbenches passed on it, coverage stood at 100% of lines and
branches on the partition's runs and at 98.9% of lines and 97.0% of branches on the top's (against a bar of 90%), and
the partition's whole sign-off had passed on its layout. From freeze on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and coverage runs in CI. Each change that alters the architecture (a
unit, a size in ``cep_pkg``, a clock, a budget or the floorplan) is reviewed like the plan before it lands. The outline
(2,610 by 3,228 um) is to join the locked limits. After freeze a change
is made as an ECO: the frozen RTL and scripts stay as they are, and the ECO is a script on the frozen database with its
own sign-off configuration under the same limits.

Changes after freeze
====================

A change asked for after freeze, whether a timing fix or a change of function, is made as an ECO on the signed-off
layout. The frozen RTL, testbenches, reference model, constraints and flow scripts stay exactly as they are, so that
``make`` still rebuilds the frozen layouts bit for bit, and the ECO is a scripted stage that starts from them. Release
1.1 is the first, and the procedure below is what it does. Release 1.3 folded the 1.1 change into the sources and
took this stage out of the flow (section "Release 1.3: full-layer revision with spare cells"); its files stand in
commit c82dd8d, from which release 1.2 is built. Its parts were:

============================== ======================================================================================
file                           contents
============================== ======================================================================================
``eco/release_1_1.patch``      one unified diff of every RTL, testbench and reference model change of the release
``flow/functional_eco.mk``     the stage's rules: patched copy, synthesis, guard, comparison, edit, proof, last
                               steps, post-route stage, chain record and figures (``make eco-top``)
``flow/cep_eco/``              the stage's scripts: netlists for the comparison, cones to copy, the edit, the
                               release of the database and the figures against the goals
``signoff/cep_top_eco.toml``   the ECO's own sign-off configuration
``designs/cep_top_eco.json``   the design description of the patched copy, which that configuration reads
============================== ======================================================================================

1. Patched copy. ``make eco-source`` copies ``rtl/``, ``tb/`` and ``model/`` under ``build/cep_eco/source`` and
   applies the patch there with no fuzz, so that a patch that no longer fits stops the build (``make
   eco-patch-bad`` shows it). The patch is never applied to the checkout.
2. Synthesis of the patched copy with the frozen level's settings and one addition: a list of registers that get no
   clock gate (``u_regs.short_count``), so that a new register's enable is a multiplexer in front of its D input and
   its flops can hang on any leaf of the routed tree. Synthesis cannot compute a patch for the layout.
3. Guard. Release 1.0 is commit 12b3526; its sign-off run R12 was made from commit dbe0b4c, whose flow is the same.
   Its layouts are known by the SHA-256 of their ``final.def``: 96038f5c1c97 for the partition and a6deeed1f770 for
   the top. The stage compares both rebuilt DEFs with these digits before it reads anything, and a mismatch stops it
   (``make eco-top-bad`` gives it the partition's DEF as the top's). It then works on a copy of the top's post-route
   database, and the 1.0 folders are only read.
4. Registers to change. The routed 1.0 netlist, given the new registers as inert flops so that they pair by name, is
   compared with the patched netlist by the equivalence tool, register by register, with ``scan_en`` and
   ``test_mode`` at 0. Every differing compare point is listed; an undecided point, an unpaired register or an
   unread line of the report stops the stage. For release 1.1 that gave 37 registers: 19 new (``short_count[15:0]``,
   ``short_drop``, ``match_whole``, ``target_whole``) and 18 that differ (``unknown_drop``, ``rsp_error``,
   ``rsp_rdata[15:0]``), the read response among them.
5. Edit. The fan-in cone of each of those registers is copied from the patched netlist into the database by register
   name, up to registers, ports and macro pins (gate and net names of the two netlists do not match), and the gates
   that then drive nothing are removed. New cells are named ``eco_r11_*``; the new registers keep the names that
   synthesis gave them, so that sign-off pairs them with the RTL. Each new cell is placed in free sites beside the
   cells it joins, with every existing cell locked, and detailed placement moves only new cells. Each new flop goes
   on a clock leaf within 60 um that has a free slot under the fan-out of 8; where there is none, a new
   ``sg13g2_buf_4`` on the nearest leaf drives at most 8 of them. The new flops are scan flops on ``clk`` and are
   stitched into chain 18 beside their neighbours, and the stage writes its own chain record. Only the nets whose
   pins changed are routed again, by the router's incremental mode.
6. Proof. The edited database, before any repair, is proved equal to the patched netlist register by register; the
   stage stops otherwise.
7. Last steps. The flow's report and GDS steps run in a work folder of the stage's own, then the post-route ECO stage
   (section "Repair after routing") in both modes at both corners. Every cell of the frozen layout and every net that
   the edit left alone is marked dont_touch for it, so that its repair can only buffer and size the ECO's own cells;
   the marks are cleared from the final database. Fill cells are joined to the supply nets again.
8. Figures. ``make eco-top`` prints the edit's log of changes, the proof, both stages' timing before and after, the
   chain lengths and the figures against the goals: cells added, removed, resized and moved, nets rerouted and the
   die area. It then compares the configuration's ``[frozen]`` exceptions, a list kept by hand, with the edit's
   table of changes (``flow/cep_eco/frozen_list.py``). Each new register, new clock buffer and removed cell must be
   matched by an exception and each exception must match one of them, or the stage stops (``make eco-frozen-bad``
   leaves one removed gate out and adds an unchanged cell).

The configuration includes the level's locked limits unchanged and adds nothing that loosens them. Its ``files`` name
the ECO's DEF and GDS and the patched copy's netlist, and its ``design`` names the patched copy's design description,
so that ``equiv``, ``rtl``, the bench, gate simulation, coverage and mutants judge the patched design. A ``[frozen]``
table names the routed 1.0 top as the start and keeps its ports, pins, pin order, outline, placement and clock tree.
Its exceptions are named with their reason: the new flops, the added clock buffers and the gates that the edit
removed, the frozen layout's repair buffers in the replaced cones among them. The goals are at most 400 cells added, no
existing cell moved, at most 1,500 nets rerouted and the 1.0 die area. The whole sign-off then runs on the ECO's
configuration, and the project's own checks run on the ECO layout (``make own-checks-eco`` and ``make
antenna-strict-eco``, "Titlis-CEP checks"). Net capacitance after global route and the stage endpoint check read a
global route that an incremental ECO does not redo, so they keep the frozen layout's figures.

A timing fix needs no patch and no comparison: its script edits the database directly (a buffer or a resize on one
path) and the same last steps, configuration and checks follow. Runs R13 and R14 record release 1.1.

Release 1.2: the 133 MHz grade
==============================

Release 1.2 adds a 133 MHz grade to the layouts of release 1.1, so that one GDS serves both grades. The RTL, both
testbenches and the 1.1 function stay as they are. The grade's figures are those of section "Timing budget", and
its files are generated from the 115 MHz ones:

=================================== ===================================================================================
file                                contents
=================================== ===================================================================================
``constraints/*_133_*.sdc``         ``func`` and ``shift`` constraints of both levels, ``clk`` at 7.5 ns and every
                                    bound at 7.5 ns
``designs/*_133.json``              design descriptions with the core clock at 7.5 ns, so the benches run at that
                                    period
``signoff/cep_part_133.toml``,      sign-off configurations of the partition and of the 1.1 top with the grade's
``signoff/cep_top_eco_133.toml``    locked limits; the top's ``levels`` check reads the partition's run at the grade
=================================== ===================================================================================

Each class of path was measured at 7.5 ns before anything was named to change (R15). The forecast of about -0.21 ns
in flat timing took 1.195 ns from R14's worst flat path, but that path is the removal of ``rst_n`` at a partition's
reset synchronizer, which a ``set_max_delay`` bounds and which loses only 0.5 ns. Measured, every class passes at
both levels and in flat timing, in both modes and at both corners:

=========================== ============ ============ ============ ===========================================
worst setup slack at 7.5 ns partition    top (views)  flat         path
=========================== ============ ============ ============ ===========================================
inside a partition          +1.054       \-           +1.054       ``u_buffer_mgr`` sample to adder
partition to top            \-           +4.235       +4.274       ``ing_ready`` to ``u_dispatch.ready_seen``
top to partition            \-           +3.459       +3.451       ``u_dispatch.ing_data`` to ``ing_data_q``
inside the top              \-           +0.216       +0.216       1.1 counter ``short_count[0]`` to ``[2]``
SRAM reads                  +0.370       +0.726       +0.370       jitter buffer ``A_DOUT`` to ``rdata``
input ports                 +2.113       +0.815       +0.847       scan and ``pkt_out_tready`` ports
output ports                +2.343       +0.512       +0.550       ``scan_out`` through the partitions
crossings (clk and pclk)    \-           +5.119       +5.119       ``u_apb.result_error`` to ``prdata``
resets                      +2.252       +1.018       +0.487       ``rst_n`` to ``u_part3``'s synchronizer
=========================== ============ ============ ============ ===========================================

The figures are for ``func`` at the slow corner, the worst of the four mode and corner pairs. Hold does not depend
on the period and is 1.1's. Since no level and no flat path misses, release 1.2 makes no timing ECO: its layouts are
the 1.0 partition (``final.def`` 96038f5c1c97) and the 1.1 top (736c824872b3), which ``make release-1-2`` checks by
hash, and each is signed off at both grades on the same ``final.def``. No level changes, so no ``[frozen]`` table and
no ECO goals apply. A timing ECO would follow section "Changes after freeze": a scripted stage on the routed
database of the level that holds the fix, reading a named list of target endpoints from that level's grade sign-off
and from flat timing, resizing and buffering with every other cell locked, and ending with flat timing at 7.5 ns.
That stage was not built, because no endpoint needed it.

Flat timing (``make flat-timing-eco-133``) is the only timing that reads the partitions' own netlists inside the
top. On the boundary it agrees with the top's own timing through the views within 39 ps for setup and 21 ps for
hold, the view being optimistic by at most 21 ps (partition to top, hold, slow corner) and 11 ps at the fast corner,
where the boundary's hold slack is 0.16 ns. The views' clock insertion, which reads up to 40 ps short of the
partition's own sign-off, is explained in "Titlis-CEP integration notes", section "Partition views inside the top".

The project's own checks run on the 1.2 layouts at both grades: flat timing in both modes, the IR budget from each
grade's sign-off power and the reset check with the core clock at each period. Scan shift runs at 25 MHz in both
grades and the strict antenna deck reads the same GDS, so one run of each serves both. The stage endpoint check is
not repeated at 7.5 ns. On the same layouts a new period moves global-route and sign-off slack by the same amount,
so R12's largest optimism (0.515 and 0.770 ns, against the 0.82 ns that the 1.07 ns margin allows) already decides
it. Testing the flow target near its margins would need a layout built at the tighter clock, which this release does
not make. Net capacitance keeps 1.0's figures for the same reason. Runs R15 to R19 record release 1.2.

Release 1.3: full-layer revision with spare cells
=================================================

Releases 1.1 and 1.2 ship the 1.0 top with a functional ECO, and neither level has a spare cell, so any later change
of function would need new base layers. Release 1.3 is the next full-layer revision. The 1.1 change is folded into
the sources, both levels are rebuilt by the one flow, and spare cells go into the base layers of both levels, so that
a later fix can be made in metal alone. Function, pins, outline, floorplan, power grid, clock structure, the
constraints of both grades and the limits are those of release 1.2.

Sources
-------

``rtl/``, ``tb/`` and ``model/`` are the release 1.0 files with the 1.1 patch applied and nothing else changed, and
they match the locked RTL and testbench. The top's bench runs the 1.1 case (``+test=drops``) with the others. The 1.1
stage (``make eco-top``, the patch, ``flow/functional_eco.mk``, ``flow/cep_eco/`` and the ECO's sign-off
configurations) has left the flow; releases 1.0 to 1.2 are built from their own commits. Synthesis now gives
``SHORT_PACKETS`` a clock gate like every other register: the top has 1,852 gates over 8,275 bits, against 1,848 over
8,259 in 1.0. The grade generator takes ``designs/cep_top.json`` and ``signoff/cep_top.toml`` as its sources and
writes ``cep_top_133``, and the six mutants of the 1.1 lines run on the folded RTL (``make mutants-1-1``).

Spare cells
-----------

A metal-only fix is usually small: a sticky status bit with its qualifier and a corrected decode, up to 4 flops and
about 30 gates in one unit. Most registers sit behind clock gates (3,403 of the partition's 4,808 flops), so a flop
that a fix takes is clocked from an ungated leaf and gets its enable from a spare multiplexer, as the 1.1 counter
did. Each cluster therefore holds a spare flop with a multiplexer beside it, and a delay cell for hold, since the
top's fast-corner hold slack is only about 0.05 ns.

======================== ===========================================================================================
cluster                  cells
======================== ===========================================================================================
gates                    2 ``inv_2``, 2 ``nand2_1``, 2 ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``,
                         ``buf_4`` and ``dlygate4sd3_1``, with a ``tiehi`` and a ``tielo`` of its own (139 um2)
flop                     ``sdfrbpq_1`` and a second ``mux2_1`` (82 um2)
west strip, top only     ``buf_4`` and ``inv_2`` beside each partition's line ports, with their own ties (36 um2)
======================== ===========================================================================================

Every cluster carries the flop part, where the first draft had it in every second one. With flops in alternate
clusters the partition's worst row point found its fourth spare flop about 1,100 um away on a model of the lattice,
against 519 um with a flop in every cluster. At 221 um2 a cluster this still fits the budget below.

``flow/spare_cells.tcl`` runs at both levels from the hook after the first global placement, before the scan
stitch and the clock tree. It reads the rows, splits them where a fence starts or ends, and joins the segments that
touch into blocks. A block of w by h gets nx by ny clusters, the fewest for which w/2nx + h/2ny stays within 185 um,
which puts every point of the block within that distance of a cluster centre. The 15 um below the coverage rule
allow for legalization, which spreads a cluster over about that much. A block narrower than a cluster (the top's
west strip) and a single row left where a fence edge cuts a row get none. At the top, a block one cluster deep also
keeps its clusters within 150 um of each other along its length (``SPARE_PITCH``), so that the register block beside
the template SRAM finds four spare flops within 300 um. The clusters are legalized with every other cell.

============ ================================================================= ===========
level        blocks of rows                                                    clusters
============ ================================================================= ===========
partition    band between the strip rows, 2,030 x 355 um                       11 x 2
partition    west, middle and east columns beside the strips, north and south  1, 1 and 2
             (130, 100 and 190 um wide, about 198 um tall)                     each side
partition    total                                                             30
top          four slice fences, 540 x 560 um                                   3 x 3 each
top          dispatcher rows beside the slices, 475 x 673 um, and its fence    4 x 3, 1 x 4
             65 x 673 um
top          free rows south and north of the slices, 540 x 87 and 98 um       3 and 3
top          band under the template SRAM, 1,575 x 34 um, and east of it,      10 and 5
             780 x 76 um
top          total                                                             73, and 4
                                                                               strip sets
============ ================================================================= ===========

Every input of a spare is on its cluster's own ``tielo``, except the flop's ``RESET_B``, which is on its
``tiehi``, so an ECO can lift one input and keep the rest tied. Outputs are unconnected, except the flop's ``Q``,
which the scan stitch takes. A spare flop's clock is the root of the clock of the flops nearest to it (``clk`` for
all of them, at both levels), so the tree builder hangs it on an ungated leaf, and its scan enable is that of its
nearest flop; the stitch then puts it on a chain by location like any other flop. The combinational spares, the ties
and the tie nets are ``dont_touch``. A tie net carries up to 27 loads, over the library's fan-out of 8, and without
the mark the repairs would split it (they report that they left it, RSZ-9918). The flops carry no mark, because the
tree builder must connect them.

The spares cost 6,641 um2 in the partition and 16,304 um2 at the top. Routed, the partition stands at 54.4%
against 53.6% in release 1.2, 0.77 point with the tree and hold cells that came with them, inside the budget of
0.8 point and the floorplan check's bound of 55%. The top's rows stand at 53.7% against 52.8%, 0.92 point of the
1 point allowed. Every standard cell lies within 183 um of a cluster in the partition and 185 um at the top.

The sizing case is mapped onto the register block at the top and onto the partition's buffer manager, at the
centroid of each unit's registers. Clusters are taken nearest first until they hold 4 flops and 30 gates:

============================ ================================================================================
unit                         nearest clusters and Manhattan distance
============================ ================================================================================
``u_regs`` (top, 638 regs)   c009 72 um, c010 106 um, c000 148 um, c008 228 um
``u_buffer_mgr`` (partition) c011 108 um, c022 176 um, c010 186 um, c021 253 um
============================ ================================================================================

Both units find the case within 300 um. The rule that the case finds its cells within 300 um from any point of the
rows is not held: the worst point is 519 um from its fourth flop in the partition (the north piece of the middle
column) and 571 um at the top (the west end of the band under the template SRAM). It cannot be held inside the
partition's budget with this mix. Eight points of the partition's rows lie more than 600 um apart from one another
(the outer corners of the six column pieces and two points of the band), so their 300 um reaches do not overlap and
each needs four clusters of its own. That is 32 clusters, 7,072 um2, before the tree and hold cells that come with
them, against the 7,400 um2 of the budget.

The spare flops on the partition's ``clk`` lengthen its tree. Its insertion delay grew by about 55 ps at the slow
corner and 40 ps at the fast one, and the top's hold repair then put three delay cells on line nets
(``line0_out_frame``, ``line0_out_req`` and ``line3_out_req``). The floorplan check holds the line nets to buffers,
so that no register stands between a line port and its partition, and a delay cell is a buffer in that sense, so the
check now allows it.

Timing and sign-off
-------------------

The flow's settings, stage margins and constraints are those of release 1.2, and the layouts are built at 115 MHz and
signed off at both grades on the same ``final.def``. Every class of path was measured at both grades, at each level
and in flat timing, before anything was changed (R21). None fails. The worst at 133 MHz are the reset removal into a
partition in flat timing (+0.349 ns), the partition's SRAM read (+0.427 ns) and the top's template SRAM read
(+0.445 ns); the 1.1 counter, now an ordinary gated register, is no longer among them. So no timing ECO was made, and
the stage endpoint check reads each level's own whole sign-off run. Net capacitance and the stage endpoints were
measured anew on the new global routes: the endpoint check passes with a largest optimism of 0.706 ns (partition) and
0.773 ns (top), and net capacitance keeps its listed miss (69.5% and 57.1% of the long nets within 10%). Runs R21 and
R22 record release 1.3.

Release 1.4: RTL repairs on a new layout
========================================

Release 1.4 repairs four faults of release 1.3's RTL ("Titlis-CEP design review", rows 39 to 42) and changes nothing
else. A playing path now follows a far-end J1 that moved, a path dropped by a change of ``cfg_long`` or ``cfg_vc4`` is
seen as dropped by every unit in that cycle, the template SRAM's inputs have only one cleared register behind them,
and H3 of a path in path AIS is all ones. The interfaces page states the new rules.

The repairs add 285 registers to each partition (5,093 against 4,808 at synthesis), most of them sequence numbers and
offsets of learned J1s on their way to the manager and of the J1 waiting to be followed, for each path. A partition holds 30 spare flops, so the change cannot be made in metal alone,
and both levels are rebuilt from the RTL by the release 1.3 flow with its settings, margins, constraints and spare-cell
lattice unchanged. Pins and outline are those of release 1.2.

The partition's cell area grows by about 5% inside the same outline, so its utilization on the routed layout is 57.2%,
over the target of 52% within 3 points (``signoff/pending``). The outline was kept, since a larger one would move the
pins and the top's floorplan, which this release does not change.
