============================
Titlis-CEP integration notes
============================

Titlis-CEP is delivered as one hard block, ``cep_top``, which the chip places as a macro. It holds four hardened
partitions (``u_part0`` to ``u_part3``, one per OC-3/STM-1 line, stacked north to south) and the top logic with the
packet ports, the APB registers, the counters and the 64 x 64 template SRAM. The behaviour at the pins is specified in
"Titlis-CEP interfaces" and the structure in "Titlis-CEP plan". A team that re-closes the top also gets the partition,
``cep_part``, with the same set of views.

Unless a table says otherwise, every figure here comes from run R06, whose layouts were built from a clean checkout of
commit 64d56ae (``final.def`` SHA-256 ``adbd0a8e3336...`` for the partition and ``b8c921b3e1d8...`` for the top), and
from that run's sign-off of each level. Figures marked "hand-off" were measured by ``make handoff`` at commit 8a3271f on
those same layouts. The final run will replace both.

Outline and pins
================

The top is 2,610.24 by 3,228.12 um and the partition 2,040 by 759.78 um (R06, 64d56ae). Signal pins are 0.72 by 0.2 um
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
level layer        supply pins (hand-off LEF of the R06 layouts)
===== ============ ======================================================================================
top   TopMetal2    horizontal straps 5.0 um wide from x = 4.8 to 2,605.44 um, 42 on ``VDD`` (first at y =
                   59.08 um) and 43 on ``VSS`` (first at y = 21.28 um), each net at a 75.6 um pitch
part  TopMetal1    vertical straps 2.2 um wide from y = 3.56 to 756.63 um, 27 on each net at a 75.6 um pitch
===== ============ ======================================================================================

The static drop limit of the specification is 3% on each rail. The plan gives 2.0% of it to a partition and 0.9% to
the top, 2.9% in all. At the typical corner the workload of the top testbench (1,192.75 us) draws 92.2 mW, that is
76.8 mA from 1.2 V on average, of which each partition draws 17.9 mW (14.9 mA) (R06, 64d56ae).

================================ =========== =========== ===========================================
drop on the worst rail           measured    allowed     from
================================ =========== =========== ===========================================
partition, own run               0.06%       2.0%        sign-off of ``cep_part`` (0.70 mV)
top, own run                     0.11%       0.9%        sign-off of ``cep_top`` (1.31 mV)
both levels added                VDD 0.11%,  2.9%        ``make ir-budget``
                                 VSS 0.17%
================================ =========== =========== ===========================================

These drops assume ideal supplies on every TopMetal2 strap along its whole length (every TopMetal1 strap for the
partition alone). The chip's own drop up to the straps comes on top. A chip that feeds the straps at a few points only
adds the drop along them, which was not measured. The current and the drops come from the typical corner alone, with
the SRAMs' typical Liberty as their power model, and the top's figure counts each partition with the power of its own
run, not from the partition's layout inside the top.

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
top      clk   slow       1.811 to 1.944 (1.886)    0.133     1.303 to 1.893
top      clk   typical    1.159 to 1.267 (1.214)    0.108     0.846 to 1.241
top      clk   fast       0.781 to 0.883 (0.829)    0.102     0.580 to 0.870
top      pclk  slow       0.526 to 0.556 (0.541)    0.029     0.528 to 0.556
top      pclk  typical    0.326 to 0.340 (0.334)    0.014     0.326 to 0.341
top      pclk  fast       0.214 to 0.221 (0.218)    0.007     0.214 to 0.221
part     clk   slow       1.091 to 1.204 (1.145)    0.113     0.645 to 1.167
part     clk   typical    0.694 to 0.777 (0.738)    0.084     0.430 to 0.760
part     clk   fast       0.468 to 0.533 (0.506)    0.065     0.303 to 0.525
======== ===== ========== ========================= ========= ================================

All times are in ns, from the sign-off runs of R06 (registers) and from the hand-off views of the same layouts. The
top's sign-off sees the partitions only through their Liberty view, so the top's figures rest on that abstract. The
chip should balance the registers that talk to the block against the mean, 1.886 ns for ``clk`` at the slow corner.
The clock pins' slew at the typical corner is at most 61 ps in the top and 60 ps in the partition (sign-off of R06).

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

========== ============ ================== ===============================
chains     clock        where              flops per chain (R06, 64d56ae)
========== ============ ================== ===============================
4p to 4p+3 ``clk``      partition p        1,202
16, 17     ``clk``      top                3,190
18         ``clk``      top                3,192
19         ``pclk``     top                95
========== ============ ================== ===============================

A chain through partition p is that partition's own chain, since the top adds no flop to it. In ``shift`` both
``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz from their own pins. ``scan_en`` selects the chains
and opens every clock gate through its test enable. ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and
``presetn`` reach the flip-flop resets straight from the pins and are timed like any other input in ``shift``. Capture
runs with ``scan_en`` at 0 and is timed with the functional constraints. Both are held at 0 in functional operation.
The chains were shifted in simulation on the routed netlists of R06 (``make scan-shift-part`` and ``scan-shift-top``),
but no test program exists.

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
instead, from the register nearest the mean at each corner (hand-off, on the R06 layouts):

======== ===== =========== =========== ===========
level    clock slow        typical     fast
======== ===== =========== =========== ===========
top      clk   1.790/1.979 1.152/1.274 0.787/0.870
top      pclk  0.521/0.576 0.319/0.353 0.208/0.230
part     clk   1.093/1.209 0.705/0.779 0.483/0.534
======== ===== =========== =========== ===========

Each pair is the early and the late arrival in ns. Input delays add the late arrival to the budget on their ``-max``
side and the early one on their ``-min`` side. Output delays subtract the early arrival on their ``-max`` side and the
late one on their ``-min`` side, which is how the timer reads a reference register.

Views
=====

``make handoff`` builds every view into ``build/handoff/cep_top/`` and ``build/handoff/cep_part/``, and the views are
never committed. It reads each level's ``final.def`` and ``final.gds``, the files that sign-off reads, so a later stage
that rewrites them feeds the views too (``HANDOFF_PART_DEF``, ``HANDOFF_TOP_DEF`` and the GDS variables name other
files). It refuses to run when the sign-off run in ``build/signoff/`` did not read that DEF. On the R06 layouts it took
2 minutes 18 seconds with ``THREADS=2`` (hand-off, 8a3271f), and repeated runs gave the same figures.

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
``manifest.txt``           for each view its corner and source (DEF and GDS with     \-
                           their SHA-256), and the commit with its state
``comparison_L.txt``       the views' port timing and insertion delay against        slow, typ, fast
                           sign-off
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
from the causes of the differences below. Hand-off, 8a3271f, on the R06 layouts:

========================================= ====== ========= ========= ========= =========
figure (slow corner, ns)                  level  view      layout    sign-off  view less
                                                                               sign-off
========================================= ====== ========= ========= ========= =========
``line_in_data[0]`` setup slack           part   3.774     3.750     3.753     +0.021
``line_in_data[0]`` hold slack            part   0.424     0.451     0.449     -0.025
``line_out_data[1]`` output setup slack   part   3.819     3.847     3.963     -0.144
``line_out_data[1]`` output hold slack    part   0.458     0.433     0.549     -0.091
``clk`` insertion, latest register        part   1.167     \-        1.204     -0.036
``pkt_in_tdata[0]`` setup slack           top    3.245     3.229     3.232     +0.013
``pkt_in_tdata[0]`` hold slack            top    0.324     0.341     0.339     -0.015
``pkt_out_tdata[0]`` output setup slack   top    3.157     3.179     3.367     -0.211
``pkt_out_tdata[0]`` output hold slack    top    0.450     0.433     0.622     -0.172
``apb_psel`` setup slack                  top    7.554     7.568     7.606     -0.053
``clk`` insertion, latest register        top    1.893     \-        1.944     -0.051
========================================= ====== ========= ========= ========= =========

All 63 judged figures of the partition and 66 of the top are within these bounds at the three corners. The minimum
insertion delay is shown but not judged, for the reason given under "Clocks". Each view is within 28 ps of its layout
under the same SDC, slightly optimistic in setup and pessimistic in hold on the inputs. The layout under the hand-off
SDC agrees with sign-off within 7 ps on the inputs on ``clk``, but is up to 0.21 ns (top) and 0.13 ns (partition)
pessimistic on the outputs, at both setup and hold, and 38 ps on ``apb_psel``. Sign-off counts each budget from a
reference register and credits the clock path that the launching register shares with it, which a numeric budget cannot
do. So the outputs' pessimism lies in the numeric budgets of the stand-alone SDC, not in the views, and the chip's
timing of the block's outputs errs on the safe side by that much. The whole tables are ``comparison_cep_part.txt`` and
``comparison_cep_top.txt``. ``make handoff-bad`` shows the SDC writer refusing a budget it cannot resolve, the
comparison failing when the slow view's timing stands in for the fast one and stopping when a figure is missing, and the
manifest failing on an empty view.

Open items
==========

* The partition views that the top was built and signed off with (``make abstract-part``) come from the back end's
  ``6_final.odb``. Read from ``final.def``, as sign-off and the hand-off read it, the partition's extraction differs and
  its clock tree paths are 40 to 56 ps longer (47 ps at the slow corner on the latest register). The top's sign-off
  therefore balanced against a slightly early partition. Flat timing, which reads each partition's own sign-off
  parasitics, passed (setup +0.995 ns, hold +0.052 ns, R06), but the top should be closed again on views from the
  DEF.
* No pads, bumps or package model exist, so the drops are measured from ideal sources on the straps, and the chip's
  halo above is a suggestion that no chip layout has checked.
* There is no test program. The chains are proved by a shift simulation, not by ATPG patterns.
* The Liberty views are functional only, and the power and drop figures are at the typical corner only.
* The stricter antenna deck of the tool notes did not finish on the top's GDS (R06). Sign-off's own antenna check passes
  at both levels.
