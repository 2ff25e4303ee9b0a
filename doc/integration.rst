============================
Titlis-CEP integration notes
============================

Titlis-CEP is delivered as one hard block, ``cep_top``, which the chip places as a macro. It holds four hardened
partitions (``u_part0`` to ``u_part3``, one per OC-3/STM-1 line, stacked north to south) and the top logic with the
packet ports, the APB registers, the counters and the 64 x 64 template SRAM. The behaviour at the pins is specified in
"Titlis-CEP interfaces" and the structure in "Titlis-CEP plan". A team that re-closes the top also gets the partition,
``cep_part``, with the same set of views.

Release 1.1 (commit b678e85) changes the top by a functional ECO that adds the ``SHORT_PACKETS`` register; its
pins, outline, placement of every 1.0 cell and clock tree are those of 1.0, and the partition is the same. Section
"Release 1.1" gives what changed and the figures of the 1.1 top, from the release run R14. Unless a table or that
section says otherwise, every other figure here belongs to release 1.0 and its release run R12, ``make signoff`` from a
clean checkout of commit dbe0b4c, and holds for release 1.1 as well. Its layouts are known by the SHA-256 of their ``final.def``, ``96038f5c1c97...`` for the partition
and ``a6deeed1f770...`` for the top. The figures were read from the sign-off of each level on a build of the same
layouts, made from commit d1a4e61, whose flow is that of dbe0b4c, and R12 reproduced both ``final.def`` files exactly.
Figures marked "hand-off of the R12 layouts" were measured by ``make handoff`` on the same files.

Release 1.2 ships the layouts of release 1.1 unchanged, signed off at 115 MHz and at 133 MHz. Section "Release 1.2:
two grades" gives what differs between the grades.

Release 1.3 rebuilds both levels with the 1.1 change folded into the sources and spare cells in the base layers, and
keeps the pins, outline and constraints of release 1.2. Section "Release 1.3" gives what changes for the chip and the
figures of its release run R22. Release 1.4 repairs four faults of the RTL and lays both levels out anew with the
same flow, pins, outline and constraints (section "Release 1.4"). It is the release to integrate; the sections after
it keep the figures of the releases they name.

Release 1.4
===========

At the pins nothing changes: ``make handoff`` finds the outline and every pin of both levels as in release 1.2 (R23).
The behaviour changes in the four rules that "Titlis-CEP interfaces", section "Releases", names: a playing path
follows a far-end J1 that moved, a path dropped by a change of ``cfg_long`` or ``cfg_vc4`` plays nothing of the old
stream in that cycle, a core reset cannot send a pending template write to another word, and H3 of a path in path AIS
is all ones. Each partition has 285 more registers; the scan chains hold 30,251 flops at the top and 5,123 in each
partition, in the same 20 and 4 chains.

The layouts are known by the SHA-256 of their ``final.def``: 557280e306e0 (partition) and 134578949e08 (top). The
development build (R23) and ``make signoff`` from a clean checkout (R25) made the same files. Figures from R23's
sign-offs, which R25 repeated within the recorded bounds:

=================================== ====================================== ======================================
figure                              115 MHz grade                          133 MHz grade
=================================== ====================================== ======================================
setup WNS, top / partition / flat   +1.572 / +1.590 / +1.180 ns            +0.580 / +0.395 / +0.395 ns
hold WNS, top / partition / flat    +0.076 / +0.039 / +0.040 ns            the same
power, typical, workload            98.85 mW (each partition 19.43 mW)     114.55 mW (each partition 22.53 mW)
static drop, summed, VDD / VSS      0.15% / 0.17%                          0.18% / 0.19%
cell area, top / partition          980,596 / 529,961 um2                  the same
=================================== ====================================== ======================================

The partition's views are off its layout at the slow corner by up to 0.038 ns, where the hand-off comparison allows
0.03 ns (46 of its 63 figures within bounds; the top's 66 of 66). Every clocked figure moves the same way: input setup
slack up to 0.032 ns larger than on the layout and hold up to 0.035 ns smaller, output setup slack up to 0.038 ns
smaller and hold up to 0.032 ns larger, as if the view's clock came about 33 ps late. The cause is the partition's
``clk`` net. It runs from the pin on the east edge (2,040, 380) to the root buffer of the tree (``clkbuf_0_clk``, at
1,114, 457), 0.120 pF of wire behind its resistance, and the view gives the pin that whole capacitance as a lumped
0.137 pF, so a cell that drives the pin is slower against the view than against the wire. With the driving cell of
the hand-off SDC replaced by a 0.124 ns transition at the pin, view and layout agree within 3 ps on 18 of the 20
slow-corner port figures (``cfg_enable[0]`` then moves to 0.041 ns off). At the top, the last buffer of the top's tree drives
each partition's ``clk`` pin and is timed against the same lumped load, so by the same mechanism the top's own timing
would take the partitions' inputs as optimistic on setup and their outputs as optimistic on hold by a similar amount;
that was not measured on release 1.4. Flat timing, which reads the partition's netlist and parasitics, passes with
+1.180 ns setup and +0.040 ns hold. A clock buffer beside the partition's ``clk`` pin
would make the pin's load small; that needs a new layout and is not in release 1.4.

Release 1.3
===========

At the pins nothing changes. ``make handoff`` compares each level's LEF with release 1.2's (``make
interface-compare``, "Titlis-CEP checks of our own", section "Interface against release 1.2"): the outline, the 371
pins of the top and the 312 of the partition, their directions, layers and shapes are the same. The register map
is release 1.1's (``SHORT_PACKETS`` at 0x010 and ``UNKNOWN_LABEL`` for whole labels only, section "Release 1.1").

What is new for the chip:

* Each level's views come with a spare-cell list, ``cep_top_spares.txt`` and ``cep_part_spares.txt``, one line per
  spare with its instance, cell, cluster and centre in um. The top has 73 clusters and a buffer and an inverter beside
  each partition's line ports, and each partition 30 clusters. A cluster holds 2 ``inv_2``, 2 ``nand2_1``, 2
  ``nor2_1``, ``a21oi_1``, ``o21ai_1``, 2 ``mux2_1``, ``xor2_1``, ``buf_4``, ``dlygate4sd3_1`` and an
  ``sdfrbpq_1``, with its own ties. A later metal-only fix reads these lists ("Titlis-CEP plan", section "Release
  1.3: full-layer revision with spare cells").
* The spare flops are on the scan chains: the 20 chains hold 29,111 flops (28,918 in 1.1), and each partition's 4
  chains 4,838 (4,808). The ports and the chain count are unchanged.
* The Liberty views changed in their figures, not in their arcs: the same 734 arcs of the top and 615 of the
  partition at each corner, with new delays and constraints. The largest changes at the slow corner, by group of
  ports (a negative setup change asks less of the chip):

  ======================== ================================== ==================================
  ports                    top                                partition
  ======================== ================================== ==================================
  ``line*``                setup -116 ps, hold +123 ps,       setup -101 ps, hold +108 ps,
                           clock to output +116 ps            clock to output +81 ps
  ``pkt_*``                setup -210 ps, hold +216 ps,       \-
                           clock to output +352 ps
  ``apb_*``                setup -198 ps, hold +184 ps,       \-
                           clock to output +358 ps
  ``ing_*``, ``egr_*``,    \-                                 up to +125 ps setup, +92 ps clock to
  ``cfg_*``                                                   output; ``cfg_*`` setup -297 ps,
                                                              hold +281 ps
  ``evt_*``                \-                                 clock to output -577 ps
  ``scan_*``               up to +988 ps clock to output,     up to +516 ps clock to output,
                           hold +682 ps                       hold +356 ps
  ``clk`` insertion        latest +80 ps, earliest +47 ps     latest +67 ps, earliest +38 ps
  ======================== ================================== ==================================

  The scan ports move most because the chains were stitched again with the spare flops. The top's hold requirement
  on its inputs grew by up to 0.22 ns on the functional ports, which the chip's own hold check must see with the new
  views. The top's own sign-off meets the port budgets of section "Port budgets" at both grades. ``build/handoff/interface_LEVEL_report.txt`` lists the
  changes arc by arc.

Figures of release 1.3 from its release run R22, on one ``final.def`` per level (80a55497feec partition,
57596c67c9c5 top):

=================================== ====================================== ======================================
figure                              115 MHz grade                          133 MHz grade
=================================== ====================================== ======================================
setup WNS, top / partition / flat   +1.355 / +1.622 / +0.849 ns            +0.444 / +0.427 / +0.349 ns
hold WNS, top / partition / flat    +0.085 / +0.070 / +0.069 ns            the same
power, typical, workload            94.22 mW (each partition 18.20 mW)     109.18 mW (each partition 21.11 mW)
static drop, summed, VDD / VSS      0.11% / 0.13%                          0.12% / 0.15%
cells at synthesis, top             30,447 (30,456 in 1.1)                 the same
cell area, top / partition          981,826 / 504,285 um2                  the same
sign-off configurations             ``signoff/cep_top.toml``,              ``signoff/cep_top_133.toml``,
                                    ``signoff/cep_part.toml``              ``signoff/cep_part_133.toml``
=================================== ====================================== ======================================

Release 1.1
===========

Release 1.1 is the 1.0 top with a functional ECO ("Titlis-CEP plan", section "Changes after freeze"). At the pins
nothing changes: the same ports in the same places on the same layers, the same outline (2,610.24 by 3,228.12 um),
the same supply pins, and the same partition with the same views. Sign-off's ``frozen`` check compares the ECO's
layout with the routed 1.0 top and finds no change of ports, pins, pin order, outline or placement, and no change of
the clock tree but the listed new sinks and buffers.

What changes is in the register map and the scan chains ("Titlis-CEP interfaces", sections "Ingress dispatch",
"Registers" and "Releases"):

* ``SHORT_PACKETS`` at 0x010 (RC, reset 0, bits 15:0, saturating) counts the ingress packets that end before their
  label or before their path's CEP header. A read of 0x010 returns it with ``apb_pslverr`` = 0; in 1.0 it was an
  unused address, answered with ``apb_pslverr`` = 1 and data 0.
* ``UNKNOWN_LABEL`` at 0x00C counts only the packets with a whole label that matches no enabled path. In 1.0 it
  counted every packet that the dispatcher dropped. Each dropped packet is counted in exactly one of the two.
* The unused global addresses are now 0x014 to 0x1FF, still answered with ``apb_pslverr`` = 1.
* Scan chain 18 holds 3,211 flops (3,192 in 1.0), since the 19 new flops join it; the 20 chains hold 28,918 flops.
  The ports, the chain count and the other chains are as in 1.0.

Figures of the 1.1 top from its sign-off in R14 (the ECO's configuration, with the partition's own run):

============================================= ================================ ================================
figure                                        1.1 top                          1.0 top (R12)
============================================= ================================ ================================
setup WNS, ``func``, slow / typical / fast    +1.411 / +2.564 / +3.174 ns      +1.499 ns (slow)
hold WNS, ``func``, slow / typical / fast     +0.240 / +0.134 / +0.045 ns      +0.045 ns (fast)
setup and hold WNS, ``shift``                 +5.619 ns (slow), +0.045 ns      +5.627 ns, +0.045 ns (R14)
                                              (fast)
flat timing with the partitions, ``func``     setup +0.987 ns, hold +0.046 ns  +0.997 ns, +0.045 ns
``clk`` latency (latest), skew                1.950 ns, 0.132 ns (slow)        not restated here
power, typical, workload                      93.32 mW (partitions counted at  93.18 mW
                                              their own run's power)
static drop, VDD / VSS                        0.10% / 0.15% (summed with the   0.10% / 0.15%
                                              partition 0.15% / 0.22%)
cells at synthesis of the top                 30,456                           30,298
cell area                                     966,554 um2                      963,987 um2
wire length                                   4.17 m                           4.13 m
ECO: cells added, removed, resized, moved     245, 72, 0, 0                    \-
ECO: nets rerouted (sign-off's count)         568                              \-
============================================= ================================ ================================

The added cells are 213 gates of the copied cones, the 19 new scan flops, 3 clock buffers (``sg13g2_buf_4``,
``eco_r11_clock_*``) and 10 buffers of the post-route stage; the removed ones are gates of the replaced cones that
drove nothing any more. ``make handoff`` builds the 1.1 top's views from the ECO layout (``build/cep_eco/final.def``
and ``final.gds``) and compares them with the ECO's sign-off run; the partition's views are those of 1.0. Section
"Views" gives the comparison. Run R14 records the ECO's figures in full.

Release 1.2: two grades
=======================

Release 1.2 is the 1.1 top with its 1.0 partitions, signed off at two grades of the core clock: 115 MHz (8.695 ns)
and 133 MHz (7.5 ns). The layouts, pins, LEF, GDS, netlists, SPEF and Liberty views are the same files for both,
since no layout changed ("Titlis-CEP plan", section "Release 1.2: the 133 MHz grade"). Only the constraints differ,
and the chip loads the SDC of the grade it runs at:

=================================== ====================================== ======================================
item                                115 MHz grade                          133 MHz grade
=================================== ====================================== ======================================
``clk`` period in ``func``          8.695 ns                               7.5 ns
``pclk``, both clocks in ``shift``  20 ns, 40 ns                           the same
crossings and resets                ``set_max_delay`` 8.0 ns               ``set_max_delay`` 7.5 ns, both modes
port budgets of the top             ``line*`` 3.5 ns, ``pkt_*`` 4.3 ns,    the same in ns
                                    ``apb_*`` 9 ns
hand-off SDC (top)                  ``cep_top_MODE_CORNER.sdc``            ``cep_top_133_MODE_CORNER.sdc``
hand-off SDC (partition)            ``cep_part_MODE_CORNER.sdc``           ``cep_part_133_MODE_CORNER.sdc``
LEF, GDS, netlists, SPEF, Liberty   the same files                         the same files
sign-off configurations             ``signoff/cep_part.toml``,             ``signoff/cep_part_133.toml``,
                                    ``signoff/cep_top_eco.toml``           ``signoff/cep_top_eco_133.toml``
setup WNS, top / partition / flat   +1.411 / +1.565 / +0.987 ns            +0.216 / +0.370 / +0.216 ns
hold WNS, top / partition / flat    +0.045 / +0.053 / +0.046 ns            the same
power, typical, workload            93.32 mW (each partition 18.07 mW)     108.13 mW (each partition 20.95 mW)
static drop, summed, VDD / VSS      0.15% / 0.22%                          0.17% / 0.25%
=================================== ====================================== ======================================

The Liberty views serve both grades, because their arcs do not depend on the period. The 133 MHz hand-off SDC bound
the block's crossings and resets at 7.5 ns in both modes. The figures are from the
development build of R15, on the same ``final.def`` files as the release runs R17 and R19, which repeat them.

Outline and pins
================

The top is 2,610.24 by 3,228.12 um and the partition 2,040 by 759.78 um (R12, dbe0b4c). Signal pins are 0.72 by 0.2 um
rectangles on Metal3 on the east and west edges and 0.2 by 0.72 um on Metal4 on the north edge, at the block's edge.
Positions below are those of the pin shapes' lower-left corners, from the block's south-west corner.

===== ========= ======= ==================================================== ===================================
level edge      layer   pins                                                 span (um)
===== ========= ======= ==================================================== ===================================
top   west      Metal3  ``line3_*`` (22 pins)                                y 330.44 to 436.70
top   west      Metal3  ``line2_*``                                          y 1,110.38 to 1,216.64
top   west      Metal3  ``line1_*``                                          y 1,889.90 to 1,996.16
top   west      Metal3  ``line0_*``                                          y 2,669.84 to 2,776.10
top   east      Metal3  ``pkt_out_*`` (south), then ``pkt_in_*`` (150 pins)  y 1,487.96 to 1,739.96
top   north     Metal4  ``clk``, ``rst_n``, ``apb_*``, ``pclk``,             x 1,839.74 to 2,338.94
                        ``presetn``, ``test_mode``, ``scan_en``,
                        ``scan_in``, ``scan_out`` (131 pins, in that order
                        from the west)
part  west      Metal3  ``line_*`` (22 pins)                                 y 326.66 to 432.92
part  east      Metal3  ``egr_*``, ``evt_*``, ``scan_out``, ``clk``,         y 186.38 to 668.54
                        ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``,
                        ``cfg_*``, ``ing_*`` (288 pins, south to north)
===== ========= ======= ==================================================== ===================================

The top's ``clk`` pin is at x = 1,839.74 um and ``pclk`` at x = 2,173.82 um on the north edge. The partition's ``clk``
is at y = 380.00 um on its east edge, at the middle of its height. The exact shapes are in the LEF abstracts.

Keep-outs
---------

The LEF of the top blocks Metal1 to Metal5 and TopMetal1 over the whole outline. TopMetal1 carries the partitions'
supply straps and the top's own feeds to its rows, which are not pins, so the chip must route nothing on it over the
block. TopMetal2 holds the supply straps, which are the block's supply pins, and the chip should route no signal on it
over the block either. The partition's LEF blocks Metal1 to Metal5 only, because all of its TopMetal1 shapes are supply
pins.

The top's core, and so every cell, stands 4.8 um inside the block's east and west edges and 3.78 um inside its north and
south edges. We suggest the chip keeps its own cells 4.8 um from the east and west edges and 10 um from the north and
south edges, the halo that the top keeps around its own macros (``MACRO_HALO_X`` and ``MACRO_HALO_Y`` in the top's flow
settings). This halo was not checked at chip level, since no chip layout exists.

Power
=====

The supply nets are ``VDD`` and ``VSS`` at 1.2 V. The SRAMs' array supply joins ``VDD`` inside the block.

===== ============ ======================================================================================
level layer        supply pins (hand-off LEF of the R12 layouts)
===== ============ ======================================================================================
top   TopMetal2    horizontal straps 5.0 um wide from x = 4.8 to 2,605.44 um, 42 on ``VDD`` (first at y =
                   59.08 um) and 43 on ``VSS`` (first at y = 21.28 um), each net at a 75.6 um pitch
part  TopMetal1    vertical straps 2.2 um wide from y = 3.56 to 756.22 um (a few run on to 3.15 or 756.63 um),
                   27 on ``VDD`` (first at x = 55.1 um) and 27 on ``VSS`` (first at x = 17.3 um), each net at a
                   75.6 um pitch
===== ============ ======================================================================================

The static drop limit of the specification is 3% on each rail. The plan gives 2.0% of it to a partition and 0.9% to
the top, 2.9% in all. At the typical corner the workload of the top testbench (1,192.75 us) draws 93.18 mW, that is
77.7 mA from 1.2 V on average (R12, dbe0b4c). That figure counts each partition at 18.07 mW (15.1 mA), the power of the
partition's own sign-off on its own workload (``tx_sts1``, 1,166.15 us).

================================ =========== =========== ===========================================
drop on the worst rail           measured    allowed     from
================================ =========== =========== ===========================================
partition, own run               0.07%       2.0%        sign-off of ``cep_part`` (0.83 mV on ``VSS``)
top, own run                     0.15%       0.9%        sign-off of ``cep_top`` (1.77 mV on ``VSS``)
both levels added                VDD 0.15%,  2.9%        ``make ir-budget``, which judges the sum against
                                 VSS 0.22%               the specification's 3%
================================ =========== =========== ===========================================

These drops assume that the chip feeds every TopMetal2 strap as an ideal supply along its whole length (42 ``VDD``
and 43 ``VSS`` straps, and every TopMetal1 strap for the partition alone). The chip's own drop up to the straps comes on
top. A chip that feeds the straps at a few points only adds the drop along them, which was not measured. The current
and the drops come from the typical corner alone, with the SRAMs' typical Liberty as their power model. The top's
figures count each partition with the power of its own run, not from the partition's layout inside the top.

Clocks
======

Both clocks enter on the north edge and are propagated inside the block. ``clk`` runs 115 MHz (8.695 ns) in ``func`` and
25 MHz in ``shift``, and ``pclk`` 50 MHz and 25 MHz. The two clocks are asynchronous to each other. Each partition
builds its own ``clk`` tree from its east pin, and the top balances its own registers against the partitions'
insertion delay.

The latency below counts from the clock pin, with ``sg13g2_buf_8`` driving it as in the block's SDC. "Registers" is
sign-off's list of register clock pins (midway between early and late arrival), and the spread between its first and
last is the skew. The Liberty view's clock tree paths also reach the SRAM clock pins, which the design taps about 0.5 ns
ahead of the registers, so the view's minimum is the SRAMs' and lies below the registers'.

======== ===== ========== ========================= ========= ================================
level    clock corner     registers, min to max     skew      Liberty view, min to max
                          (mean)                              (hand-off)
======== ===== ========== ========================= ========= ================================
top      clk   slow       1.884 to 2.013 (1.947)    0.129     1.339 to 1.965
top      clk   typical    1.204 to 1.312 (1.251)    0.108     0.867 to 1.298
top      clk   fast       0.814 to 0.911 (0.856)    0.097     0.595 to 0.912
top      pclk  slow       0.500 to 0.525 (0.512)    0.025     0.501 to 0.527
top      pclk  typical    0.310 to 0.324 (0.317)    0.015     0.310 to 0.325
top      pclk  fast       0.204 to 0.213 (0.208)    0.009     0.204 to 0.213
part     clk   slow       1.085 to 1.191 (1.139)    0.106     0.604 to 1.151
part     clk   typical    0.689 to 0.761 (0.729)    0.072     0.384 to 0.741
part     clk   fast       0.461 to 0.515 (0.495)    0.054     0.258 to 0.507
======== ===== ========== ========================= ========= ================================

All times are in ns, from the sign-off runs of R12 (registers) and from the hand-off of the R12 layouts (views). The
top's sign-off sees the partitions only through their Liberty view, so the top's figures rest on that abstract. The
partition's own figures rest on no abstract. The chip should balance the registers that talk to the block against the
mean, 1.947 ns for ``clk`` at the slow corner. The clock pins' slew at the typical corner is at most 56 ps in the top
and 61 ps in the partition (sign-off of R12).

Resets and the first access
===========================

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted asynchronously and released through two-stage
synchronizers inside the block, so the chip can release them at any time and on any edge. Each partition catches
``rst_n`` in its own synchronizer. Either reset can be applied alone:

* While ``rst_n`` is low, ``pkt_in_tready``, ``pkt_out_tvalid`` and every ``line<p>_out_*`` are 0, and every APB access
  completes in its first access cycle with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0.
* While ``presetn`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. No core register, counter or
  packet changes.
* The APB side sees the core out of reset within 6 ``pclk`` cycles of ``rst_n`` rising. An access that starts before
  then completes with ``apb_pslverr`` = 1, so software should poll ``ID`` (0x000, reads 0x43455001) until it reads
  without an error before it writes any setting.
* An access that starts in the first ``pclk`` cycle after ``presetn`` is released is served normally.

"Titlis-CEP interfaces", sections "Reset of one domain alone" and "The first access after a reset", gives every case.

In flat timing, which reads each partition's own layout inside the top, the worst setup path in ``func`` at the slow
corner is ``rst_n`` into the reset synchronizer of ``u_part3``, with +0.997 ns of slack (R12). The bound that times
both resets is given under "Port budgets".

Template SRAM after power-up
----------------------------

Neither reset clears the template SRAM, so its contents are undefined after power-up. Software must write the transport
header of every path it enables before it sets the enable bit in ``PATH_CTRL``. Path ``q`` uses words 5q to 5q+4 of the
window at 0x200 to 0x3FF, each word as two 32-bit writes, so a 40-byte header is 10 APB writes and all 12 paths take
120. A path is then set up with ``LABEL_OFFSET``, its ``LABEL``, ``HEADER_LENGTH``, ``JB_CENTRE`` and ``JB_WINDOW``,
and ``PATH_CTRL`` last. A path should be disabled before its template is rewritten, because the egress may send header
words from before and after the write. The time that such a load takes on the APB was not measured.

Scan
====

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Chains never mix clocks. The SRAMs are not on
any chain, and their BIST ports are tied off inside the wrappers, so a memory BIST of the chip cannot reach them.

========== ===================== ================== =============================== ===========================
chains     shift clock           where              flops per chain, 1.0 (R12)      flops per chain, 1.1 (R14)
========== ===================== ================== =============================== ===========================
4p to 4p+3 ``clk`` at 25 MHz     partition p        1,202                           1,202
16, 17     ``clk`` at 25 MHz     top                3,190                           3,190
18         ``clk`` at 25 MHz     top                3,192                           3,211
19         ``pclk`` at 25 MHz    top                95                              95
========== ===================== ================== =============================== ===========================

The 20 chains hold 28,899 flops in release 1.0 and 28,918 in release 1.1.

A chain through partition p is that partition's own chain, since the top adds no flop to it. In ``shift`` both
``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz from their own pins. ``scan_en`` selects the chains
and opens every clock gate through its test enable. ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and
``presetn`` reach the flip-flop resets straight from the pins and are timed like any other input in ``shift``. Capture
runs with ``scan_en`` at 0 and is timed with the functional constraints. Both are held at 0 in functional operation.
The chains were shifted in simulation on the routed netlists of the R12 layouts (``make scan-shift-part`` and
``scan-shift-top``) and of the 1.1 top against the ECO's own chain record (``make scan-shift-eco``, R14), and each
chain returned its marker after as many shifts as it has flops, but no test program exists.

Port budgets
============

A budget is an input or output delay against the named clock, counted from the mean clock arrival at the block's
registers. The block keeps the rest of the period.

=================================================== =========== =========== ===========
ports (top)                                         clock       ``func``    ``shift``
=================================================== =========== =========== ===========
``line<p>_*``                                       ``clk``     3.5 ns      10 ns
``pkt_in_*``, ``pkt_out_*``                         ``clk``     4.3 ns      10 ns
``apb_*``                                           ``pclk``    9 ns        10 ns
``rst_n``, ``scan_en``, ``test_mode``, chains 0-18  ``clk``     3.5 ns      10 ns
``presetn``, chain 19                               ``pclk``    3.5 ns      10 ns
=================================================== =========== =========== ===========

The partition's budgets follow from the top's: 3.8 ns on ``line_*`` (the top's buffer strip takes 0.3 ns of the top's
3.5), 2.5 ns on ``ing_*``, ``egr_*``, ``cfg_*`` and ``evt_*``, and 3.5 ns on the scan ports and ``rst_n``, with 10 ns
on every port in ``shift``. Both resets in ``func`` also carry an 8.0 ns bound with no hold check, as do the two
clock domains' crossings.

The block's own SDC finds the mean arrival in the layout when it is read. The hand-off SDC writes it as a number
instead, from the register nearest the mean at each corner (hand-off of the R12 layouts):

======== ===== =========== =========== ===========
level    clock slow        typical     fast
======== ===== =========== =========== ===========
top      clk   1.849/2.044 1.189/1.314 0.814/0.900
top      pclk  0.495/0.548 0.303/0.335 0.199/0.220
part     clk   1.087/1.202 0.696/0.769 0.472/0.522
======== ===== =========== =========== ===========

Each pair is the early and the late arrival in ns. Input delays add the late arrival to the budget on their ``-max``
side and the early one on their ``-min`` side. Output delays subtract the early arrival on their ``-max`` side and the
late one on their ``-min`` side, which is how the timer reads a reference register.

Views
=====

``make handoff`` builds every view into ``build/handoff/cep_top/`` and ``build/handoff/cep_part/``, and the views are
never committed. It reads the partition's ``final.def`` and ``final.gds`` and, for the top, those of release 1.1, the
ECO's ``build/cep_eco/final.def`` and ``final.gds``, the files that sign-off reads, so a later stage that rewrites them
feeds the views too (``HANDOFF_PART_DEF``, ``HANDOFF_TOP_DEF``, the GDS variables and ``HANDOFF_TOP_SIGNOFF`` name other
files; the 1.0 top's are ``build/cep_top/final.def``, ``final.gds`` and ``build/signoff/cep_top``). It refuses to run
when the sign-off run in ``build/signoff/`` did not read that DEF: the partition's own run, and for the top the ECO's
run ``build/signoff/cep_top-eco``. In the release run R12 it took 73 s with ``THREADS=8``, after the sign-off runs, and
gave the same comparison tables as an earlier hand-off of the same layouts on 4 threads; in R14 it built the 1.1 top's
views in the same way. The partition's LEF and Liberty views came out byte-identical to those that ``make abstract-part`` wrote for the top's
build.

========================== ========================================================= ===========================
file                       contents                                                  corners or modes
========================== ========================================================= ===========================
``L.gds``                  the level merged with its macros as sign-off merges them: ``-``
                           the routed partition's GDS and the kit's SRAM GDS replace
                           the cells of the same name
``L.lef``                  abstract: signal pins with the writer's antenna figures,  ``-``
                           supply pins, obstructions as under "Keep-outs"
``L.v``                    logical netlist, scan stitched, without fill cells (the   ``-``
                           layouts hold no tap or decap cells)
``L_physical.v``           netlist with every cell and its supply pins, for LVS      ``-``
``L_CORNER.lib``           Liberty timing view of ``func``, with every port's arcs   slow (1.08 V, 125 C),
                           and the clock pins' insertion delay                       typ (1.20 V, 25 C),
                                                                                     fast (1.32 V, -40 C)
``L_CORNER.spef``          parasitics extracted from the routed layout               slow, typ, fast
``L_MODE_CORNER.sdc``      the level's constraints with the clock arrivals above as  ``func`` and ``shift`` at
                           numbers, every exception with its reason                  each corner
``L_133_MODE_CORNER.sdc``  the same for the 133 MHz grade, from the grade's          ``func`` and ``shift`` at
                           constraints                                               each corner
``manifest.txt``           for each view its corner and source (DEF and GDS with     \-
                           their SHA-256), and the commit with its state
``comparison_L.txt``       the views' port timing and insertion delay against        slow, typ, fast
                           sign-off, and ``comparison_L_133.txt`` against the
                           grade's sign-off
========================== ========================================================= ===========================

Each Liberty view is written in a session of its own, from the level's functional SDC without ``set_driving_cell``, so
that neither another corner nor the clock driver leaks into its arcs. The top's views are written with the partition
views that its sign-off read. A SPEF carries its corner's scale in its ``*C_UNIT`` line (1.12, 1.00 and 0.88 pF), as
sign-off's own SPEF does. A reader that takes only 1, 10 or 100 there must scale the values itself. The Liberty views
cover ``func`` only, and the ``shift`` mode has its SDC but no timing view.

The LEF writer gives antenna figures on every signal pin but three inputs that nothing reads: ``ing_keep[0]`` of the
partition and ``apb_paddr[1:0]`` of the top. Inputs carry gate and, where a diode sits on them, diffusion areas, and
outputs their diffusion area.

Comparison with sign-off
------------------------

The comparison times each Liberty view alone under the hand-off SDC of its corner, and the layout under the same SDC,
and sets both against sign-off's timing of the layout, for five inputs and five outputs of each level. It also sets the
view's insertion delay against sign-off's registers. It stops when a figure is missing on any side. It fails when a
view's slack is more than 0.03 ns off the layout's under the same SDC, more than 0.03 ns optimistic or 0.25 ns off
against sign-off, or when its insertion delay is more than 0.1 ns off. These bounds were set after the first comparison,
from the causes of the differences below. Hand-off of the R12 layouts:

========================================= ====== ========= ========= ========= =========
figure (slow corner, ns)                  level  view      layout    sign-off  view less
                                                                               sign-off
========================================= ====== ========= ========= ========= =========
``line_in_data[0]`` setup slack           part   3.777     3.754     3.756     +0.021
``line_in_data[0]`` hold slack            part   0.425     0.450     0.449     -0.025
``line_out_data[1]`` output setup slack   part   3.848     3.873     3.995     -0.148
``line_out_data[1]`` output hold slack    part   0.436     0.413     0.522     -0.086
``clk`` insertion, latest register        part   1.151     \-        1.191     -0.040
``pkt_in_tdata[0]`` setup slack           top    3.152     3.132     3.136     +0.016
``pkt_in_tdata[0]`` hold slack            top    0.391     0.414     0.409     -0.018
``pkt_out_tdata[0]`` output setup slack   top    3.069     3.095     3.288     -0.220
``pkt_out_tdata[0]`` output hold slack    top    0.514     0.492     0.688     -0.174
``apb_psel`` setup slack                  top    6.846     6.854     6.903     -0.057
``clk`` insertion, latest register        top    1.965     \-        2.013     -0.048
``pclk`` insertion, latest register       top    0.527     \-        0.525     +0.002
========================================= ====== ========= ========= ========= =========

All 63 judged figures of the partition and 66 of the top are within these bounds at the three corners. The minimum
insertion delay is shown but not judged, for the reason given under "Clocks". Each view is within 26 ps (partition)
and 28 ps (top) of its layout under the same SDC. On the inputs on ``clk`` the views are slightly optimistic in setup
and pessimistic in hold, and on the outputs the other way round. The layout under the hand-off SDC agrees with
sign-off within 16 ps (partition) and 5 ps (top) on the inputs on ``clk``, but is up to 0.20 ns (top) and 0.12 ns
(partition) pessimistic on the outputs, at both setup and hold, and up to 57 ps on the APB ports. Sign-off counts each
budget from a reference register and credits the clock path that the launching register shares with it, which a
numeric budget cannot do. So the outputs' pessimism lies in the numeric budgets of the stand-alone SDC, not in the
views, and the chip's timing of the block's outputs errs on the safe side by that much. Against sign-off the views are
at most 0.149 ns (partition) and 0.224 ns (top) pessimistic. The whole tables are ``comparison_cep_part.txt`` and
``comparison_cep_top.txt``. ``make handoff-bad`` shows the SDC writer refusing a budget it cannot resolve, the
comparison failing when the slow view's timing stands in for the fast one and stopping when a figure is missing, and the
manifest failing on an empty view.

The 1.1 top's views, built from the ECO layout and compared with the ECO's sign-off run (R14):

========================================= ========= ========= ========= =========
figure (slow corner, ns)                  view      layout    sign-off  view less
                                                                        sign-off
========================================= ========= ========= ========= =========
``pkt_in_tdata[0]`` setup slack           3.151     3.131     3.135     +0.016
``pkt_in_tdata[0]`` hold slack            0.392     0.415     0.409     -0.018
``pkt_out_tdata[0]`` output setup slack   3.070     3.096     3.289     -0.220
``pkt_out_tdata[0]`` output hold slack    0.513     0.491     0.687     -0.174
``apb_psel`` setup slack                  6.834     6.842     6.891     -0.057
``clk`` insertion, latest register        1.969     \-        2.019     -0.050
``pclk`` insertion, latest register       0.527     \-        0.525     +0.002
========================================= ========= ========= ========= =========

All 66 judged figures of the 1.1 top are within the bounds at the three corners; each view is within 28 ps of its
layout under the same SDC and at most 0.225 ns pessimistic against sign-off. These rows differ from the 1.0 top's by at
most 12 ps (``apb_psel`` setup, in the view and at sign-off alike); the cause of that shift was not traced.

For release 1.2 the hand-off writes the SDC of both grades and compares the same views with each grade's sign-off run
(``comparison_L_133.txt`` beside ``comparison_L.txt``). The comparison now reads the clock driver's delay at the
view's own pin, where it had read none (section "Partition views inside the top"), so the insertion rows read
slightly over sign-off instead of under. In the release run R19 (the same figures as R17):

=================================== ====== ========= ========= ========= ==================
figure (ns)                         level  corner    view      sign-off  view less sign-off
=================================== ====== ========= ========= ========= ==================
``clk`` insertion, latest register  part   slow      1.223     1.191     +0.033
                                    part   typical   0.784     0.761     +0.023
                                    part   fast      0.532     0.515     +0.017
``clk`` insertion, latest register  top    slow      2.048     2.019     +0.029
``pclk`` insertion, latest register top    slow      0.530     0.525     +0.005
=================================== ====== ========= ========= ========= ==================

The driver now sees the view's lumped pin capacitance rather than the routed net behind its resistance, which reads
its delay larger than the partition's own timing does. At both grades all 63 judged figures of the partition and 66
of the top are within the bounds. The 133 MHz tables differ from the 115 MHz ones only in setup slack, by the period's
1.195 ns, which moves view, layout and sign-off alike (``pkt_in_tdata[0]`` setup: view 1.956, layout 1.936, sign-off
1.940 ns).

Partition views inside the top
------------------------------

``make abstract-part`` writes the partition's views from ``final.def``, as the hand-off does, and the top was placed,
routed and signed off with them. Their clock insertion delay runs slightly short of the partition's own sign-off (the
comparison's ``clk`` row on the latest register, hand-off of the R12 layouts):

======== =========== =========== ===========
corner   view        sign-off    view less
                                 sign-off
======== =========== =========== ===========
slow     1.151       1.191       -0.040
typical  0.741       0.761       -0.020
fast     0.507       0.515       -0.008
======== =========== =========== ===========

The shortfall is the partition's own clock driver. The partition's sign-off puts an ``sg13g2_buf_8`` on its
``clk`` port, and its latency figure includes that driver's delay into the routed clock net: 45, 22 and 11 ps at the
three corners, which accounts for the whole difference ("Titlis-CEP correlation record", section "Cause of the
views' short insertion delay"). The view starts at the pin, and at the top each partition's ``clk`` is driven by the
top's own tree, whose last buffer and wire the top's timing computes against the view's pin capacitance. So the views
are right as written, and the top balanced its registers against the partitions' real arrivals. The hand-off
comparison had counted no driver delay, because it read the arrival at the wrapper's port ahead of the driving cell.
It now reads it at the view's pin (section "Comparison with sign-off").

Where the top's timing reads the views, at the boundary, it agrees with flat timing within 39 ps at 7.5 ns. The views
are optimistic by at most 21 ps, for hold from a partition to the top at the slow corner, and by 11 ps at the fast
corner, where that class has 0.161 ns of hold slack in flat timing (R15). Flat timing reads each partition's own
netlist and sign-off parasitics inside the top instead of the view, with the top's functional and shift constraints,
and it runs with every sign-off of the top at both grades. On release 1.2 it passes with a setup WNS of +0.987 ns at
115 MHz and +0.216 ns at 133 MHz (``func``, slow) and a hold WNS of +0.046 ns (``func``, fast), with no negative slack
in either mode (``make flat-timing-eco`` and ``make flat-timing-eco-133``). It is the only timing of the top that does
not rest on the partition's abstract.

Open items
==========

* The plan's target for net capacitance after global routing is not met ("Titlis-CEP plan", section "Stage margins").
  Within 10% of extraction lie 70.8% of the partition's 3,956 nets over 100 um and 54.5% of the top's 9,629, where 95%
  is asked. The totals are within their 5% (+0.7% and -4.3%). By the project's own definition the design is therefore
  not signed off, although both sign-off runs pass. "Titlis-CEP correlation record", section "Net capacitance at global
  route", gives the attempts and the cause.
* Every figure of the top's own sign-off, of its views and of their comparison rests on the partition's abstract, and
  the top's power and drop count each partition at the power of the partition's own run. Only flat timing looks
  inside the partitions.
* No pads, bumps or package model exist, so the drops are measured from ideal sources on the straps, and the chip's
  halo above is a suggestion that no chip layout has checked.
* There is no test program. The chains are proved by a shift simulation, not by ATPG patterns.
* The Liberty views are functional only. The power, current and drop figures are at the typical corner only, with the
  SRAMs' typical Liberty as their power model. The kit has no fast SRAM view at -40 C, so the fast corner times the
  SRAMs at 1.32 V and -55 C.
* The stricter antenna deck passed on both levels' GDS (``make antenna-strict-part`` and ``antenna-strict-top``, no
  gate or shape over the allowance, worst metal ratio 196.09 in the partition and 199.96 at the top, merged with its
  partitions' and SRAMs' GDS, R12). It reads the merged GDS, so the partitions' own ratios are counted once more at the
  top. Sign-off's own antenna check passes at both levels.
* Release 1.1: the dispatcher's three new flops join chain 18 after the chain's flop nearest to them,
  ``u_part_regs1.event_count[377]``, 902 um away, so the chain crosses the east column twice; ``shift`` timing is met with +5.619 ns of setup. One new
  counter flop stands 84 um from the rest of the counter, where the nearest free site was. The net capacitance figure
  of the 1.1 top is 1.0's, since the ECO routed only its own nets incrementally and made no new global route.
