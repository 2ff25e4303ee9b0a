=============================
Titlis-CEP checks of our own
=============================

Every flip-flop of Titlis-CEP is on a scan chain, and every control output is to be 0 or a known value from the
moment a reset acts. Two short simulations of our own check both beside the sign-off command: a shift through every
scan chain of a placed level, and a four-state run of the RTL from X. Both use the kit's cell and SRAM models, take a
few seconds, run outside CI and fail when they cannot run. Each has a bad input that it must reject, with its own make
target. Their files are ``scripts/checks.mk`` and the ``scripts/`` files it names, and their output goes to
``build/simcheck/``.

The routed levels have targets of their own that the sign-off command does not judge: timing across the hierarchy,
the IR budget that the two levels share, net capacitance after global routing against extraction, endpoints from
global route to sign-off, and the outline, channels and utilization of the final layouts. Short scripts check these
too, as described from "Flat timing" on.

Scan shift simulation
=====================

A partition holds four chains on ``clk``, chains 0 to 3 at its own scan ports, stitched by location after global
placement. The check reads the routed database of the back end (``6_final``), writes its netlist and traces each
chain from its ``scan_out`` port back through the scan data pins, buffers and inverters to its ``scan_in`` port. The
trace must reach ``scan_in`` of the same index, find every scan flip-flop on exactly one chain, find as many chains
as the level is built with, and agree with the lengths that the stitch step printed in its log, which counts only
the level's own flops (a chain of the top that runs only through partitions is not in it). It writes the
lengths, the order of each chain and a wrapper that ties every functional input of the level to 0.

The netlist then runs from X with the kit's cell models and without specify blocks. ``scan_en`` and ``test_mode`` are
held at 1, the clock runs at 25 MHz, and ``rst_n`` is pulsed low through the test-mode reset bypass before the shift.
A chain of length L gets 0011 repeated for L bits, then the marker 11101000, then 24 more bits of 0011. Each bit must
leave the chain exactly L shifts after it entered, so every bit on ``scan_out`` from shift L on is compared with the
bit that went in L shifts earlier, and the testbench reports where the marker came out. An X or Z, a wrong bit or the
marker at any other count fails the chain. A chain with an odd number of inverters is compared inverted.

The clock gates need care here. The kit's model of ``sg13g2_slgcp_1`` is a latch that is open while CLK is low,
followed by an AND with CLK. The testbench therefore starts the clock low with ``scan_en`` already at 1, so that every
gate has latched its test enable before the first rising edge. In a run without delays, a flip-flop behind a gate also
sees its edge one gate later than the flip-flops on ``clk``, which could let a bit slip through two flip-flops at once.
Such a slip shortens the chain as measured, so the exact lengths below show that no link lost a bit to it.

================================ ======= ====== ============================================================
run                              chains  flops  result
================================ ======= ====== ============================================================
``make scan-shift-part``         4       4,808  ``SCAN SHIFT PASS``: each chain 1,202 flops, marker after
                                                1,202 shifts, 1,234 bits compared (R12)
``make scan-shift-top``          20      28,899 ``SCAN SHIFT PASS``: chains 0 to 15 of 1,202 flops through
                                                the partitions, 16 to 18 of 3,190 to 3,192 flops and 19 of 95
                                                flops on ``pclk``, each marker after exactly its length (R12)
``make scan-shift-part-bad``     4       4,808  rejected as it must be: chain 1 gives the marker after 1,201
                                                shifts with 617 wrong bits, chains 0, 2 and 3 pass (R12)
================================ ======= ====== ============================================================

The rows are from the routed layouts of R12, and each simulation took a few seconds. Two probes outside the targets
were run earlier, on the placed partition. A netlist in which one clock gate had its test enable tied low failed on
chain 3, so the test enables of the gates are covered. The database after the clock tree, built in a copy of
the flow, passed with the same figures, so the clock tree buffers did not upset the run.

The bad case is made at run time by ``scripts/scan_break.tcl``. It copies the good netlist and moves the scan data
pin of the flop after the middle of chain 1 onto the net that feeds the middle flop's scan data pin, so the chain
passes the middle flop by and is one flop short. The target passes only if the simulation fails with exactly that
message for chain 1 and passes the other three chains.

The top's chains 0 to 15 run through the partitions, 16 to 18 through the top on ``clk`` and 19 on ``pclk``.
``make scan-shift-top`` reads the top's routed database (``SCAN_TOP_ODB``) and counts each passage through a
partition with the length found for that partition chain above, so its simulation loads the partition's netlist
with the top's. Both clocks are driven from one 25 MHz clock, so the lockup between ``clk`` and ``pclk`` chains is
not exercised (no chain mixes the two clocks). The broken-chain case is run on the partition only, since the top's
target calls the same steps.

The check leaves out:

* the state that the reset bypass gives each flop, since the first L bits out are not compared.
* capture, which runs with ``scan_en`` at 0, and every delay, which static timing in the ``shift`` mode covers.
* the placed netlist. ``SCAN_PART_ODB`` and ``SCAN_TOP_ODB`` can name another database.

Run it from the checkout with ``make scan-shift-part``, ``make scan-shift-top`` and ``make scan-shift-part-bad``.
They build the routed levels when those are out of date.

Four-state reset check
======================

This check runs the RTL of ``cep_top`` with all its units, the SRAM models and the kit's clock gate model, and
separately ``cep_part`` alone, for about 4,000 core cycles from X. Inputs stay at known values throughout: 0 for data
and valids, 1 for ``pkt_out_tready`` and ``egr_ready``, the settings at their register reset values. ``clk`` runs at
115 MHz and ``pclk`` at 50 MHz. Outputs are sampled at each falling edge of their own clock. The rules come from
"Titlis-CEP interfaces", sections "Reset of one domain alone" and "The first access after a reset".

============= ============================================ =======================================================
phase         stimulus at the top                          checked
============= ============================================ =======================================================
both resets   ``rst_n`` and ``presetn`` low for 40         0 on every ``line<p>_out_*``, ``pkt_in_tready``,
              ``pclk`` cycles                              ``pkt_out_tvalid``, ``apb_pready``, ``apb_pslverr``
                                                           and ``apb_prdata``
core reset    ``presetn`` released, one read of ``ID``     0 on the same core outputs. The read ends in its first
                                                           access cycle with ``apb_pslverr`` at 1 and read data 0.
running       ``rst_n`` released, 13 APB accesses, path 0  known values on every ``line<p>_out_*``,
              enabled for about 2,000 cycles, then         ``pkt_in_tready``, ``pkt_out_tvalid``, ``apb_pready``
              disabled                                     and ``apb_pslverr``. ``ID``, ``LABEL_OFFSET`` and a
                                                           template word read back as expected.
============= ============================================ =======================================================

``pkt_out_tlast`` and ``scan_out`` must be known in every phase. ``pkt_out_tdata`` and ``pkt_out_tkeep`` are
checked while ``pkt_out_tvalid`` is 1 and ``apb_prdata`` while ``apb_pready`` is 1, since the specification defines
them only then. An access that gets no ``apb_pready`` within 200 cycles ends the run.

The partition alone has one reset phase, in which ``line_out_*``, ``ing_ready`` and ``egr_valid`` must be 0, and a
running phase in which they must be known. ``egr_sop``, ``egr_eop``, every ``evt_*`` output and ``scan_out`` must be
known in both, and ``egr_data``, ``egr_keep`` and ``egr_path`` whenever ``egr_valid`` is 1. While it runs, every path
is enabled, then VC-4 and long payloads are set, then every path is disabled again.

============================== ================================================================== =======
run                            result                                                             time
============================== ================================================================== =======
``make xcheck-part``           ``XCHECK PASS``: 76,931 checks over 4,000 core cycles after reset  1.0 s
``make xcheck-top``            ``XCHECK PASS``: 74,509 checks over 4,297 core cycles after reset, 1.3 s
                               13 APB accesses
``make xcheck-part-bad``       rejected as it must be: ``line_out_spe`` is X from the first        1.0 s
                               check in reset, 4,049 failed checks
``make xcheck-top-bad``        rejected as it must be: ``pkt_out_tlast`` is X from the first       1.3 s
                               check in reset, 4,413 failed checks
============================== ================================================================== =======

The bad cases are made at run time by ``scripts/drop_reset.tcl``, which copies one RTL file without one assignment
of its reset branch: ``line_out_spe <= 1'b0;`` in ``cep_line_out`` and ``pkt_out_tlast <= 1'b0;`` in
``cep_egress``. The assignment must occur exactly once in the file, so an edit of the RTL that moves it stops the
target instead of quietly testing something else.

The check leaves out:

* registers whose X does not reach an output in the run. No line byte, packet or frame marker is sent, so the
  datapaths and the SRAM contents behind them stay idle.
* each reset alone in mid-traffic and the first access after ``presetn``, which the top testbench's reset runs
  are for.
* the netlist, in which synthesis may resolve an X differently from the RTL.

Figures are from these targets on the RTL as it stood when this page was written.

Run it with ``make xcheck`` (both levels) and ``make xcheck-part-bad`` and ``make xcheck-top-bad``, or all three bad
cases with ``make simcheck-bad``. Each testbench ends itself with a watchdog, and the simulator is stopped after
``SIM_LIMIT`` seconds (600) in any case.

Proofs for surviving mutants
============================

Sign-off draws mutants of the RTL (one operator, condition, constant or register bit changed, or a reset lost) and
counts those that a run of the top testbench fails on. A survivor is answered with a better test where an input at
the pins can show it. Where none was found, the mutant is to be proved equal to the RTL at the ports of the smallest
module that hides it, since the top reads that module only through those ports.

The mutant is written into a copy of its RTL file by ``scripts/mutant_source.py`` at the line that the sign-off
report names. The script stops when the line no longer holds the statement that it expects, so an edit of the RTL
cannot move a proof onto other logic. The copy is synthesized without constraints and compared with the RTL by the
equivalence checker, from two clock ticks in reset onwards, with every input free after them (the resets included)
and ``scan_en`` and ``test_mode`` held at 0 where the module has them. A register that the mutant no longer resets
may power up with any value. The checker stops at ``MUTANT_BUDGET`` seconds (1,200 unless given), and only its
exit 0 is a pass. An answer of "no relation found" leaves the mutant a survivor.

============================ =================== ==================================================================
target                       module compared     mutant
============================ =================== ==================================================================
``mutant-proof-put-neg``     ``cep_packetizer``  ``put_neg`` without its reset (whole draw 18)
``mutant-proof-rx-lost``     ``cep_top``         ``evt_rx_lost`` of partition 1 without its reset (whole draw 1),
                                                 the other partitions and ``cep_regs`` kept as black boxes
                                                 compared at their pins
``mutant-proof-acc-alarm``   ``cep_part``        a restart sets ``acc_alarm`` instead of clearing it (whole draw 0)
``mutant-proof-just-ack``    ``cep_part``        ``just_ack`` of path 2 read as 0 where it clears the request
                                                 (control draw 101)
``mutant-proof-bad``         ``cep_packetizer``  ``egr_sop`` inverted, which must be refused
============================ =================== ==================================================================

``make mutant-proofs`` runs the first four. The stale ``evt_rx_lost`` needs the top because the partition's own port
shows it while the partition's reset is low, and ``acc_alarm`` needs the partition because ``spe_alarm`` is a free input
of the packetizer but comes from the pointer interpreter inside the partition. ``cep_regs`` stays a black box because
its template SRAM takes write data from registers without reset, whose two halves synthesis merges, and with it inside
the proof was refused on those SRAM pins in the first frame after the reset. Note that a proof with ``test_mode`` at 0
says nothing of test mode, in which the reset synchronizers are bypassed and a reset pulse shorter than a clock cycle
can leave a stale ``evt_rx_lost`` for the top's counters to count.

Survivors that a new test catches are shown again by ``make mutant-tests``. It writes each mutant into copies of the
files along its instance path, renamed so that only that instance changes, and requires the catching run of the top
testbench to end in ``BENCH FAIL`` with the expected message (``mutant-test-upper-low`` for whole draw 30 in the
``order`` run, ``mutant-test-abort`` for control draw 104 in the ``disable`` run).

Results, with the command and time of each, are in run R10 ("R10: surviving mutants of the top").

Flat timing
===========

Each level is signed off alone, the top with the partition's timing views standing in for its four copies. The views
leave out the partition's internal paths as the top sees them, and the top's clock tree is balanced against the
insertion delay that the views state rather than against the partitions' real trees. Flat timing reads the whole chip
at once: the top's routed netlist, the partition's routed netlist linked under ``u_part0`` to ``u_part3``, the top's
own parasitics, and the partition's parasitics read once for each instance with ``read_spef -path``. Clocks are
propagated through both trees. The constraints are the top's own (``constraints/cep_top_func.sdc`` and
``constraints/cep_top_shift.sdc``), so every path is timed against the chip's port budgets.

The netlists and parasitics are those that each level's sign-off run wrote (its ``layout/final.v`` and
``parasitics/CORNER.spef``), so the extraction and its corner scaling are exactly sign-off's. Before it reads them,
the script compares the run's copy of the layout with the level's ``final.def`` and stops if they differ. One session
is run for each mode at the slow and the fast corner. The check fails on negative setup or hold slack in any of the
four, on a partition instance without parasitics, or on a driver without parasitics other than a tie cell, an
unread port or an output with no net (the spare cells' outputs, which have no wire).

``make flat-timing-placed`` times the placed top instead, on placement's wire estimates and ideal clocks, beside the
routed partitions. It was written to try the script before the top was routed, and is kept for that use.

IR budget
=========

The static drops of a partition and of the top add, since a partition's rails hang from the top's grid. The plan
shares the 3% limit out as 2.0% inside a partition and 0.9% at the top, and each level's sign-off holds it to its
share. ``make ir-budget`` reads both levels' ``report.json`` and adds the drops of each rail (the items
``drop/VDD`` and ``drop/VSS`` of the ``ir`` check). The sum must stay under 3% on every rail. A missing report, an
``ir`` check that did not run, a rail that only one level has, or a run that read another layout than the level's
``final.def`` is reported as not run. The layout is compared with the run's own copy of it, not with the input
hashes of ``report.json``, because those are taken as the run ends and follow a layout that was replaced while the
run went on.

With the shares as they are locked, the sum can only reach 3% where a level also fails its own share. The check is
there because the two figures are measured separately, each fed by ideal supplies at its own pins, and nothing else
adds them.

Net capacitance at global route
===============================

The flow repairs timing at global route on estimated wires, with per-layer values fitted to extraction
(``flow/rc_fit.py``). The target is that net capacitance after global routing lies within 5% of extraction in total,
and within 10% on 95% of the nets routed over 100 um. ``make net-capacitance-part`` and ``make net-capacitance-top``
write the global-route estimate of a level's ``5_1_grt`` database with the flow's wire values, extract its routed
``6_final`` database with the kit's rules (the rules that sign-off uses at the typical corner), and compare each
routed signal net by ``scripts/check_rc.py``. The lengths come from the routed wires. A routed net without an
extracted figure, more than 1% of the routed nets without an estimate, or a global-route database newer than the
routed one (the work folder was routed again only in part) stops the check.

The per-layer values come from ``make rc-fit``. It samples both routed levels, estimates each from its global routes
with 1 fF/um on one layer at a time to get every net's estimated length on each layer, and fits the capacitance of
Metal2 to Metal5 by least squares on the relative error of the nets over 100 um of both levels. Resistance and
Metal1 keep the platform's values. The fit is made on the global-route lengths because those are what the flow
prices. An earlier fit on the routed lengths of the partition alone left the top 15.9% low in total.

The total can be met this way, but the share of nets within 10% cannot. The estimate is ground capacitance only,
while half or more of an extracted net's capacitance is coupling to its neighbours (51% on the partition and 60% on
the top of runs R04 and R05). Coupling per routed micron spreads from 0.022 to 0.148 fF/um between the 5th and 95th
percentiles of the partition's nets, and the global routes say little about it: adding a term for the guides'
demand over each net narrowed the spread of the error by about 2%. Fitted on those two layouts, per-layer values
reached about 50 to 55% of the long nets within 10%, and even the routed lengths with a via and a pin term reached
54 to 61%. Only with each net's extracted coupling known did the share pass 80%. So the 95% target needs an estimate
that models coupling, and it stays open in ``signoff/pending``.

Endpoints from global route to sign-off
=======================================

The stage margins are meant to be safe: every endpoint that meets its margin after global routing must also meet
sign-off timing before any repair after routing. ``make stage-endpoints-part`` and ``make stage-endpoints-top`` time
each endpoint twice with ``flow/stage_slack.tcl``, at global route on the flow's estimates and on the routed database
with the parasitics that the level's sign-off run extracted from it. An endpoint meets the margin when its setup slack
at global route is at least the margin less the uncertainty that the constraints already hold, and its hold slack is
not negative. The margin is the kit set-up's global-route margin (``SETUP_MARGIN_GRT``, 1.07 ns, which
``make stage-margins`` derived from both levels' measured optimism, see "Titlis-CEP correlation record"), so an
endpoint needs 1.07 - 0.25 = 0.82 ns of slack at global route. ``scripts/check_endpoints.py`` fails on any such endpoint with negative
setup or hold slack at sign-off, and prints the largest optimism (slack at global route less slack at sign-off) and
the margin that would cover it.

The routed database must hold exactly the cells of the global-route database, with the same masters (fill and
antenna diodes aside), so that sign-off times the layout as it was before any repair after routing. Otherwise the
check does not run. The post-route ECO stage ("Titlis-CEP plan", section "Repair after routing") never writes the
routed database, but once it has changed a layout, sign-off times the repaired one. The check then reports itself as
not run and names the stage's record. Where the stage changed nothing it says so and goes on.

Floorplan targets on the final layouts
======================================

The CI floorplan check (``scripts/check_floorplan.tcl``) also runs on the routed layouts: ``make
floorplan-final-part`` on the partition's ``final.def`` for utilization against 52% (standard-cell area, fill and
decap aside, over the core less the SRAM strips), and ``make floorplan-final-top`` on the top's for the outline and
the channels. The outline's width over its height must lie within 5% of 0.80 (4 wide by 5 tall), and no channel
between partitions may be wider than 30 um or hold a row or a cell. Every other floorplan rule of the CI check is
applied to the final layouts too. The last line of the check gives the utilization, or the proportions and the widest
channel.

Spare cells
===========

Release 1.3 places clusters of spare cells in the base layers of both levels, so that a later fix can be made in the
metal layers alone. ``scripts/check_spares.tcl`` reads a level's placed or routed database and holds its spares to
the rules below. Every fault is printed as ``SPARES FAULT <rule>: ...`` with the cell or cluster that it concerns
(the first 20 of each rule, then their number), and the last line is ``SPARE CELLS PASS`` with the level's figures or
``SPARE CELLS FAIL`` with the number of faults and their rules. A database that cannot be read and a level without a
single spare fail.

============== ==================================================================================================
rule           what the check requires
============== ==================================================================================================
``naming``     A cluster's cells are ``spare_cNNN_<cell>_<k>``, where ``<cell>`` is the library cell without
               ``sg13g2_`` and ``k`` counts each kind of cell from 0 within the cluster. Its ties are
               ``spare_cNNN_tiehi`` and ``spare_cNNN_tielo`` and drive ``spare_cNNN_one`` and
               ``spare_cNNN_zero``. The top also holds ``spare_wP_buf_4_0`` and ``spare_wP_inv_2_0`` for each
               partition P in the west strip, with ties ``spare_wP_tiehi`` and ``spare_wP_tielo`` where it has
               them. Any other ``spare_`` name is a fault.
``mix``        A gate cluster holds 2 ``inv_2``, 2 ``nand2_1``, 2 ``nor2_1`` and one each of ``a21oi_1``,
               ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``buf_4``, ``dlygate4sd3_1``, ``tiehi`` and ``tielo``. A flop
               cluster holds one ``sdfrbpq_1`` and a second ``mux2_1`` as well. At least half the clusters,
               rounded down, hold a flop.
``ties``       Every input of a spare is on its own cluster's tie nets, a flop's D on the zero net and its
               RESET_B on the one net. A flop's CLK, SCD and SCE belong to the design. A strip spare may take
               any spare tie. A tie net drives nothing but inputs of spares.
``outputs``    The outputs of the combinational spares drive no pin and no port.
``clock``      A spare flop's CLK, traced back through buffers and inverters, reaches ``clk`` (``clk`` or
               ``pclk`` at the top) with no clock gate on the way, that is no cell with a GATE pin. Before the
               tree the trace ends on the port's net or right behind its port buffer.
``chains``     A spare flop's SCD comes from a scan flop's Q or a ``scan_in`` port, and its Q goes to the SCD
               of exactly one scan flop or to a ``scan_out`` port. Buffers, inverters and delay cells in the
               chain are passed. Its SCE, traced back through the buffers and inverters of the repaired
               enable tree, comes from the same net with the same polarity as the SCE of the nearest scan flop
               of the design.
``dont_touch`` Set on every combinational spare and every tie, and on no spare flop.
``coverage``   Every standard cell (fill, decap, antenna diodes and spares aside) lies within 200 um of a
               cluster's centre, measured Manhattan from the cell's centre to the centroid of the cluster's
               cells. At the top the cells in the west strip are exempt, and partition P's two strip spares
               stand in the strip within 100 um, vertically, of the middle of its line port buffers.
``sizing``     From the centroid of the registers of the register block (``u_regs``, at the top) and of the
               buffer manager (``u_buffer_mgr``, in the partition), the clusters are taken nearest first until
               they hold 4 flops and 30 combinational spares (ties not counted). The last one taken lies within
               300 um. The same walk from points every 20 um along each row that holds standard cells, outside
               the west strip, gives the worst point of the rows, which is printed and not held ("Titlis-CEP
               plan", section "Release 1.3: full-layer revision with spare cells", shows why).
============== ==================================================================================================

The check also prints the number of gate and flop clusters, the spares by cell with their area, the farthest cell
from a cluster and the worst point of the sizing case, and for each strip spare its distance from its partition's
line port buffers.

The west strip is the exclusive region ``west_strip`` where the database holds it. The flow takes the fences off
before the clock tree, so a routed top has none, and the check then takes the core west of the partitions, which the
fence covered, and says so. An antenna diode that the router puts on a tie net or on a spare's output is not counted
as a load, since it carries no logic.

================================= ====================================================================================
target                            what it reads
================================= ====================================================================================
``spare-cells-placed-part``       the placed partition of this build (``3_5_place_dp.odb``), for CI
``spare-cells-part``, ``-top``    the routed databases of both levels (``6_final.odb`` after the post-route stage),
                                  or those that ``SPARE_PART_ODB`` and ``SPARE_TOP_ODB`` name
``spare-list-part``, ``-top``     the same databases, from which ``scripts/spare_list.tcl`` writes
                                  ``build/spares/cep_part_spares.txt`` and ``cep_top_spares.txt`` for the hand-off
``spare-cells-bad``               a broken copy of ``SPARE_BAD_ODB`` (the placed partition unless given), at the level
                                  that ``SPARE_BAD_LEVEL`` names (``part`` unless given)
================================= ====================================================================================

The check leaves out:

* the legality of the spares' places, which detailed placement and the router's own checks cover.
* the timing of the spare flops, which sign-off times with every other flop.
* the logic behind a test enable beyond buffers and inverters.
* the sizing case away from the two named units. Its worst point in the rows is printed (519 um in the partition and
  571 um at the top in R21) and is an open item.

A spare list has one line for each spare with its instance, cell, cluster (``c003``, or ``w1`` for a strip spare) and
the centre of the cell in um, under a header that names the level, the database and the script.

The bad input is made at run time by ``scripts/spare_break.tcl``. In a copy of the database it moves input A of a
``nand2_1`` spare onto the output net of a ``nand2_1`` of the design, connects a spare ``inv_2``'s output to input
A of a ``nor2_1`` of the design, clears dont_touch on a ``buf_4`` spare and sets it on a spare flop, deletes a
cluster's ``xor2_1``, moves another spare flop's CLK onto the output of a clock gate, and moves clusters away so that
a cell is left uncovered. Each fault is made in a cluster of its own, and the design's cells are the first of their
kind by name, so a run repeats. Where the clusters stand closer than 200 um, no one cluster alone covers a cell, so
the script moves every cluster within 200 um of the cell that the fewest clusters cover, leaving the clusters that it
broke otherwise in place. It writes what it broke into ``broken.txt``, and ``make spare-cells-bad`` passes only if
the check fails and prints the fault of every break, with the farthest cell as the script found it.

Strict antenna deck
===================

Sign-off judges antennas with the router's own check on the routed database, by the technology LEF's rules, and sees
a partition or an SRAM only through its LEF. The kit's KLayout antenna deck reads the GDS, but it gives a net the
protected limits (20,000 for metal, 500 for vias) as soon as any source or drain diffusion is on it, even a driver
that only a higher metal joins. A gate whose lower metal is etched with no path to a diode is then passed. This can
happen at the top on nets that cross a partition's edge, where neither router sees the whole net.

``make antenna-strict-part`` and ``make antenna-strict-top`` run a stricter copy of the kit's deck on each level's
final GDS. ``scripts/antenna_strict.py`` writes the copy at run time from the kit's ``antenna.drc``, with three
changes: every net gets the unprotected limits (Ant.b, 200 for the cumulative metal ratio, and Ant.d, 20 for vias),
the ratio of a layer counts only while no diode of over 0.16 um2 has joined the net through that layer or a lower
one, and gates with a ratio of a quarter of the limit or more are written out with their ratios, for the record. A
ratio of up to 220 on metal (22 on vias) may stand, as the sign-off command's notes on closing with ihp-sg13g2 allow
for this copy. Every marker of the rules without a ratio (Ant.a, Ant.c, Ant.g, Ant.h and Ant.i) fails.

The partition is checked alone from ``build/cep_part/final.gds``, so its input nets are seen without their drivers.
The top is checked merged: each macro that ``signoff/cep_top.toml`` names (the partition and both SRAMs) has the
content of its cell in the top's ``final.gds`` replaced by its own GDS, the partition's ``final.gds`` and the kit's
SRAM GDS. This takes the layout as sign-off reads it, and also avoids the flow's stream, which draws the subcells
that both SRAMs share twice.

The check prints one line for each rule with its markers, the worst ratio and the place of the worst gate (in the
coordinates of the cell that holds it), then ``ANTENNA STRICT PASS`` or ``FAIL`` with the number of gates over the
allowance and the worst metal and via ratios of the level. A missing GDS or deck, a kit deck that no longer holds
the lines that the copy changes, a KLayout run that fails or takes over ``ANTENNA_LIMIT`` seconds (7,200), and a
report without every rule give ``ANTENNA STRICT NOT RUN`` and fail. The report and the copy are in
``build/extras/checks/antenna_strict_part`` and ``_top``.

The bad inputs are written by ``tests/cases/antenna_wire.py`` from the kit's cell layouts. An inverter drives a second
one 400 um away over Metal2, which meets the driver only through a Metal3 jumper, so the gate's Metal2 ratio is about
490 with no diode below Metal3. Beside it, the same net has an ``sg13g2_antennanp`` joined to the Metal2 wire next to
the gate. ``make antenna-strict-bad`` requires the kit's deck to pass both nets, and the copy to fail exactly the two
gates of the first and an ``sg13g2_antennanp`` drawn without its NWell on Ant.i.

The partition takes about 10 minutes and the merged top about 40, on one core, since the net rules run in KLayout's
deep mode. The deck logs nothing after it starts its last rule, Ant.i, and writes its report only as it ends.

Reset clears behind the template SRAM
=====================================

The template SRAM keeps its contents through ``rst_n``, and a template write that a reset meets is done whole at its
own word or not at all. A simulation without delays cannot show a reset that reaches two leaves of its tree at
different times, so ``scripts/check_template_reset.py`` checks the structure in a gate-level netlist. It traces the
macro's enables, write enable, address, byte mask and data back through combinational cells to the registers that
drive them (the capture registers), and from each of those through its data pin and any clock gate's enable to the
registers behind it (the sources). Pin directions, clear and set pins, data pins and clock-gate enables come from the
Liberty files. A capture register with a clear or set fails, and so do two or more sources with one, counted over all
the pins together. Only ``tpl_pending`` may have one, since ``tpl_read``, which selects the address, changes only on a
clock edge. A netlist with no macro, two macros, no capture register, an unparsed line or a net without a known driver
fails as not run.

``make tpl-reset-check`` reads the top's synthesized netlist (in CI) and ``make tpl-reset-check-layout`` the routed
top's netlist from its sign-off run. The synthesized netlist of the RTL before ``tpl_read`` and ``tpl_addr`` lost their
clear failed with eight cleared sources, ``u_egress.tpl_read``, ``u_egress.tpl_addr[0..5]`` and
``u_regs.tpl_pending``. The check looks one register stage behind the capture registers. That a mix of clears further
back can only give a stray read, because ``tpl_read`` blocks the write, rests on reading the RTL.

Checks on the routed netlists
=============================

The four-state reset check also runs on the routed netlists of both levels, as the scan shift check writes them from
the final databases: ``make xcheck-layout`` puts the top's netlist and the partition's under the top's reset testbench
(``NETLIST`` defined), after ``make scan-shift-top``. Until release 1.2 this ran only on the 1.1 ECO's netlist
(``xcheck-eco``). The 1.1 ECO's own checks (``scan-shift-eco``, ``flat-timing-eco``, ``ir-budget-eco``,
``antenna-strict-eco`` and the ``[frozen]`` comparison) left the flow with the ECO stage in release 1.3, since the
1.1 change is now part of the sources; they stand in commit c82dd8d with release 1.2.

Checks at the 133 MHz grade
===========================

Both levels are signed off at 133 MHz as well as at 115 MHz, on the same layouts ("Titlis-CEP plan", section "Release
1.2: the 133 MHz grade"). The grade's own checks read the grade's sign-off runs in ``build/signoff/cep_part_133`` and
``build/signoff/cep_top_133`` (``OWN_PART_SIGNOFF_133`` and ``OWN_TOP_SIGNOFF_133`` name others):

================================= ======================================================================================
target                            what it runs
================================= ======================================================================================
``flat-timing-133``               flat timing of the top with the four partitions under the grade's constraints of the
                                  top, both modes, slow and fast, with the worst setup slack of each class of path and
                                  the failing endpoints of each mode and corner listed
``ir-budget-133``                 the partition's drop and the top's at the grade's power, added rail by rail
``xcheck-rtl-133``,               the four-state reset check on the RTL and on the routed netlists with the core clock
``xcheck-layout-133``             at 7.5 ns
``timing-classes-133``            each level's own timing by class of path, the top through the partitions' views, in
                                  both modes at both corners (a report, with no verdict of its own beyond running);
                                  ``timing-classes`` gives the same at 115 MHz
``grade-check``                   the grade's constraints, design descriptions and configurations against what
                                  ``scripts/grade.py`` derives from the 115 MHz files, and the 115 MHz constraints
                                  against release 1.0's by SHA-256
================================= ======================================================================================

``make own-checks-133`` runs the first four. Scan shift runs at 25 MHz in both grades and the strict antenna deck
reads the same GDS, so their 115 MHz runs serve both grades. The stage endpoint check and net capacitance read the
global route of the 115 MHz build, which both grades share. On the same layouts a new period moves the slack at
global route and at sign-off alike, so the optimism per endpoint, and with it the endpoint check's verdict, does not
change with the grade ("Titlis-CEP correlation record", section "The 133 MHz grade"). Flat timing and the IR budget at
the grade use the same scripts as at 115 MHz, so their bad inputs above serve the grade too; ``grade-bad`` is the
generator's own.

``make mutants-1-1`` builds six mutants of the lines that release 1.1 added (the counter's saturation, its clear on
read, the short-packet decision, the 0x010 decode and its error flag, and ``UNKNOWN_LABEL``'s whole-label term) in
the folded RTL and requires the top testbench to fail each with the message expected of it, since sign-off's mutant
draw puts none into those lines. It runs in CI and in ``make signoff``.

Interface against release 1.2
=============================

A rebuilt level must keep the interface of release 1.2: the same outline and the same pins, with the same direction,
use, layers and rectangles. ``scripts/interface_table.py write`` turns a level's hand-off LEF and its three Liberty
views into a plain-text table. It holds the macro's class, origin, size and obstructions, then every pin with its
shapes (layer and rectangle in um, sorted), and for each corner every signal pin's capacitance and limits and every
arc (related pin, timing type, timing sense and ``sdf_cond``, so that the early and late groups of an output stay
apart). An arc carries two figures, ``cell_rise`` and ``cell_fall`` or ``rise_constraint`` and ``fall_constraint``,
each read at the middle index point of its table, and that point is written beside them. The report counts the arcs
whose point moved, because their figures then no longer compare like for like.

The tables of release 1.2 are in ``tests/cases/interface_1_2/``. They were written from the hand-off views of the
release run R19 (commit c82dd8d), and the command is in each file's header. ``make interface-compare`` writes the
table of each level from ``build/handoff/`` (``INTERFACE_PART_VIEWS`` and ``INTERFACE_TOP_VIEWS`` name other
folders) into ``build/handoff/interface_LEVEL.txt`` and compares it with release 1.2's. Any change of outline,
obstruction, pin set, direction, use or shape fails, and every moved pin is named with its offset. A signal pin that
the new LEF and a new Liberty view do not share fails too. The Liberty differences are listed for the integration
notes and never fail: arcs added and removed, and for each corner the count of changed arcs in bands of 1, 10 and 50
ps, the largest eight changes and the pins whose capacitance or limits changed. The report goes to
``build/handoff/interface_LEVEL_report.txt`` and ends with ``INTERFACE PASS`` or ``INTERFACE FAIL``. A missing view
or a line that the script cannot read stops it with ``INTERFACE NOT RUN``, which fails the target.

``make interface-bad`` copies the partition's LEF with ``line_in_data[0]`` moved north by one Metal3 track, whose
pitch it reads from the kit's technology LEF (0.42 um), and compares it with the Liberty views of the same folder.
It passes only when the comparison fails with that pin as its only difference, moved by that pitch.

==================================== ==================================================================================
run                                  result
==================================== ==================================================================================
``make interface-compare`` on the    ``INTERFACE PASS`` for both levels: partition 312 pins and 364 shapes, top 371 pins
views of R19                         and 454 shapes as in release 1.2, no arc added, removed or changed at any corner
``make interface-bad`` on the        refused as it must be, with ``line_in_data[0]`` moved by 0.420 um north on Metal3
partition's views of R19             and ``INTERFACE FAIL: cep_part 1 difference``
==================================== ==================================================================================

Both runs take about a second. The check leaves out the antenna figures of the pins, the LEF's port grouping (a pin's
shapes are compared as one set), every Liberty table point but the middle one, and the power and leakage groups,
which the views do not carry.

Running them
============

``make own-checks`` runs every check above in turn and prints one line for each, then ``N passed, N failed``. A
failing check that ``signoff/pending`` lists under its target's name (with underscores for dashes) is marked as
listed and still counts as failed. ``make own-checks-bad`` runs the bad inputs in the same way, and each of these
passes only when its check rejects the input for the expected reason. The checks read the sign-off runs in
``build/signoff/cep_part`` and ``build/signoff/cep_top``, and ``OWN_PART_SIGNOFF`` and ``OWN_TOP_SIGNOFF`` can name
another run's folder (an ``--only timing`` or ``--only layout`` run, for instance). Their output goes to
``build/extras/checks/``.

================================= ======================================================================================
bad input                         how it is made and what must happen
================================= ======================================================================================
``flat-timing-bad``               ``scripts/spef_scale.py`` gives ``u_part2``'s slow-corner parasitics ten times their
                                  capacitance. The placed top is timed with it, and setup must fail at the slow corner
                                  in ``func`` at an endpoint inside ``u_part2``, while the fast corner still meets setup.
``ir-budget-bad``                 ``tests/cases/ir_budget_over``: 1.95% on VDD in the partition and 1.10% at the top,
                                  which must fail at 3.05%.
``net-capacitance-bad``           the partition's extraction compared with itself must pass, with 8% more capacitance
                                  on every net it must fail the total alone, and with every other net 20% over and
                                  the rest 20% under it must fail the share of long nets alone.
``stage-endpoints-bad``           ``scripts/endpoint_break.py`` lowers the sign-off setup slack of the endpoint with the
                                  largest optimism to -10 ps, and the check must name that endpoint as its only miss.
``floorplan-final-bad``           the broken outlines of ``tests/cases/floorplan_bad_top_outline`` (1,100 by 800 um, a
                                  74 um channel) and ``tests/cases/floorplan_bad`` (two cells in the core) must fail on
                                  the outline, the channel and the utilization.
``eco-stage-bad``                 ``scripts/eco_break.tcl`` takes every delay cell of the design (the spares aside, and
                                  those in front of the SRAMs' data inputs among them) out of a copy of the routed
                                  partition, makes up to eight buffers of the setup path with the most buffers among
                                  the 200 worst the slowest delay cell and removes one fan-out buffer, then routes the
                                  copy again. The ECO stage must read setup, hold and fan-out misses in ``func``, mend
                                  hold and fan-out with changes of their own in the table and change every slowed
                                  cell, route with no violation, pass its final check in both modes and stream a GDS,
                                  and the endpoint check must refuse the result as not run. Until release 1.3 it took
                                  out only the delay cells in front of the SRAMs and slowed the worst path's first
                                  eight buffers; on the 1.3 partition that left 14 delay cells to take and a path of
                                  two buffers, and the copy still met setup and hold.
``antenna-strict-bad``            the wires of ``tests/cases/antenna_wire.py`` (above): the kit's deck must pass them, and
                                  the strict copy must fail the two gates of the net without a diode at a ratio of 491
                                  and a diode cell without its NWell on Ant.i.
``spare-cells-bad``               ``scripts/spare_break.tcl`` makes one fault of each kind in a copy of the placed
                                  partition, or of the routed one in a build without a placement (section "Spare
                                  cells"), and the check must report every one of them.
``grade-bad``                     a copy of the sources whose top ``func`` period line reads 8.69 ns must stop the
                                  generator, because its period line no longer matches.
``mutants-1-1-bad``               a "mutant" that writes the saturation line over with its own text must be reported
                                  as a survivor, since the testbench passes it.
``tpl-reset-check-bad``           ``tests/cases/template_reset_bad.v``, a small netlist with the egress's template read
                                  registers cleared from a second reset leaf and a clear on the SRAM's enable register,
                                  must fail on both, with ``tpl_read`` found behind the mask register's clock gate.
================================= ======================================================================================

Results
=======

Release 1.3 is checked on its own layouts, built from a clean checkout in the release run R22 (``final.def``
80a55497feec partition, 57596c67c9c5 top), with the whole sign-off run of each level at each grade:

======================== ========================================================================================= =======
target                   figure                                                                                    result
======================== ========================================================================================= =======
``flat-timing``          ``func``: setup +0.849 ns (slow); hold +0.069 ns (``shift``, fast); no failing endpoint    pass
``flat-timing-133``      ``func``: setup +0.349 ns (slow), the reset into ``u_part3``; hold +0.069 ns               pass
``ir-budget``            VDD 0.05% + 0.06% = 0.11%, VSS 0.06% + 0.07% = 0.13%                                       pass
``ir-budget-133``        VDD 0.12%, VSS 0.15%, summed, at the grade's power                                        pass
``net-capacitance-part`` total +0.2%, 69.5% of 3,965 nets over 100 um within 10%                                   FAIL
``net-capacitance-top``  total -3.3%, 57.1% of 10,022 nets over 100 um within 10%                                  FAIL
``stage-endpoints-part`` 0 misses among 14,482 endpoints, largest optimism +0.706 ns (0.956 ns would cover it)      pass
``stage-endpoints-top``  0 misses among 27,175 endpoints, largest optimism +0.773 ns (1.023 ns would cover it)      pass
``floorplan-final-part`` utilization 54.4%                                                                         pass
``floorplan-final-top``  outline 0.81 wide per tall, three channels of 20.00 um, 53.7% of the top's rows           pass
``spare-cells-part``     30 clusters, 480 spares of 6,641 um2, farthest cell 182.5 um, buffer manager 253 um       pass
``spare-cells-top``      73 clusters and 4 strip sets, 1,184 spares of 16,304 um2, farthest cell 184.9 um,          pass
                         register block 228 um
``scan-shift-part``      4 chains, 4,838 flops                                                                     pass
``scan-shift-top``       20 chains, 29,111 flops, the spare flops among them                                       pass
``xcheck``,              the RTL of both levels, and the routed netlists under the top's testbench (70,097 checks   pass
``xcheck-layout``        over 4,297 core cycles); at 7.5 ns 70,374 checks over 4,329 cycles
``antenna-strict-part``  no marker, worst metal ratio 194.25                                                       pass
``antenna-strict-top``   no marker, worst metal ratio 199.98, merged with the partitions' and SRAMs' GDS           pass
``mutants-1-1``          6 of 6 mutants of the 1.1 lines caught                                                    pass
``interface-compare``    outline, 312 and 371 pins and their shapes as in release 1.2; every Liberty arc kept,     pass
                         all with new figures
======================== ========================================================================================= =======

In R21, the same layouts, flat timing failed at both grades with its slack met: it counted the 2,517 unconnected
outputs of the spare cells as drivers without parasitics. It now excuses a driver without a net. After R22, every bad input above ran on its build and
was refused (``make own-checks-bad`` 10 of 10, ``simcheck-bad``, ``handoff-bad``). The figures of the releases before
1.3 follow.

The figures below come from the layouts of run R12, built from a clean checkout of commit dbe0b4c, and from the
whole sign-off runs of those layouts, which the checks read. The layouts are named by the first 12 hex digits of the
SHA-256 of their ``final.def``: partition 96038f5c1c97, top a6deeed1f770.

======================== ========================================================================================= =======
target                   figure                                                                                    result
======================== ========================================================================================= =======
``flat-timing``          ``func``: setup +0.997 ns (slow), hold +0.045 ns (fast). ``shift``: setup +5.626 ns        pass
                         (slow), hold +0.045 ns (fast)
``ir-budget``            VDD 0.05% + 0.10% = 0.15%, VSS 0.07% + 0.15% = 0.22%                                       pass
``net-capacitance-part`` total +0.7%, 70.8% of 3,956 nets over 100 um within 10%                                   FAIL
``net-capacitance-top``  total -4.3%, 54.5% of 9,629 nets over 100 um within 10%                                   FAIL
``stage-endpoints-part`` 0 misses among 14,452 endpoints that meet the 1.07 ns margin, largest optimism +0.515 ns   pass
                         (0.765 ns of margin would cover it), least slack at global route +1.568 ns
``stage-endpoints-top``  0 misses among 27,041 endpoints, largest optimism +0.770 ns (1.020 ns would cover it),     pass
                         least slack at global route +1.504 ns
``floorplan-final-part`` utilization 53.6% (23,829 cells, 497,142 um2)                                             pass
``floorplan-final-top``  outline 0.81 wide per tall, three channels of 20.00 um, 52.8% of the top's rows           pass
``scan-shift-part``      4 chains, 4,808 flops                                                                     pass
``scan-shift-top``       20 chains, 28,899 flops                                                                   pass
``antenna-strict-part``  no marker, worst metal ratio 196.09                                                       pass
``antenna-strict-top``   no marker, worst metal ratio 199.96, merged with the partitions' and SRAMs' GDS           pass
======================== ========================================================================================= =======

The same checks on the release 1.1 ECO layout (``build/cep_eco/final.def``, SHA-256 736c824872b3), with the
partition of R12, in the release run R14:

======================== ========================================================================================= =======
target                   figure                                                                                    result
======================== ========================================================================================= =======
``scan-shift-eco``       20 chains, 28,918 flops; chain 18 of 3,211 flops gives its marker after 3,211 shifts       pass
``xcheck-eco``           74,510 checks on the patched RTL and 70,097 on the ECO netlist over 4,297 core cycles     pass
``flat-timing-eco``      ``func``: setup +0.987 ns (slow), hold +0.046 ns (fast). ``shift``: setup +5.619 ns        pass
                         (slow), hold +0.046 ns (fast)
``ir-budget-eco``        VDD 0.05% + 0.10% = 0.15%, VSS 0.07% + 0.15% = 0.22%                                       pass
``antenna-strict-eco``   no marker, worst metal ratio 199.96, merged with the partitions' and SRAMs' GDS           pass
``net-capacitance-top``  not run on the ECO: 1.0's -4.3% and 54.5% stand (above)                                   \-
``stage-endpoints-top``  not run on the ECO: 1.0's figures stand (above)                                           \-
======================== ========================================================================================= =======

``make eco-top-bad`` and ``make eco-patch-bad`` refused their bad inputs on the development build of the same sources, before R14.

Release 1.2 ships the same layouts, and the release run R19 ran the checks of both grades on them, with the partition's
and the top's sign-off run of each grade:

======================== ========================================================================================= =======
target                   figure                                                                                    result
======================== ========================================================================================= =======
``flat-timing-eco``      ``func``: setup +0.987 ns (slow), hold +0.046 ns (fast). ``shift``: setup +5.619 ns        pass
                         (slow), hold +0.046 ns (fast)
``flat-timing-eco-133``  ``func``: setup +0.216 ns (slow), hold +0.046 ns (fast). ``shift``: setup +5.119 ns        pass
                         (slow), hold +0.046 ns (fast); no failing endpoint in any mode or corner
``ir-budget-eco``        VDD 0.05% + 0.10% = 0.15%, VSS 0.07% + 0.15% = 0.22%                                       pass
``ir-budget-eco-133``    VDD 0.17%, VSS 0.25%, summed, at the grade's power                                        pass
``xcheck-eco``           74,510 checks on the patched RTL and 70,097 on the ECO netlist over 4,297 core cycles     pass
``xcheck-eco-133``       74,838 checks on the patched RTL and 70,374 on the ECO netlist over 4,329 core cycles     pass
``scan-shift-eco``       20 chains, 28,918 flops, at 25 MHz in both grades                                         pass
``antenna-strict-eco``   no marker, worst metal ratio 199.96, the same GDS in both grades                          pass
``eco-mutants``          6 of 6 mutants of the 1.1 lines caught                                                    pass
======================== ========================================================================================= =======

The stage endpoint checks of the 1.0 layouts ran in the same release run: 0 misses among the partition's 14,452 and
the top's 27,041 endpoints, largest optimism 0.515 and 0.770 ns, R12's figures. The top's check reads sign-off's
timing of the superseded 1.0 top, so ``make signoff`` makes a timing-only sign-off run of that top first. In the
earlier release run R17, made before that step was added, the top's check stopped as not run.

Every endpoint of both levels meets the margin at global route, with at least 0.68 ns to spare, so the endpoint check
shows that no endpoint that meets the margin fails sign-off, but not that a smaller margin would fail. Every bad
input was rejected as it must be by ``make own-checks-bad`` on the same layouts, built from commit d1a4e61 before the
clean run, and again on the build of the release run R19, in its clone (R20, with ``eco-top-bad``, ``eco-patch-bad``,
``handoff-bad``, ``eco-mutants-bad`` and ``scan-shift-part-bad``). ``flat-timing-bad`` reads the top's placed
netlist, so it stopped with ``FLAT TIMING NOT RUN`` until ``make place-top`` had been run there, and then passed
(setup -20.531 ns on ideal clocks). ``eco-stage-bad`` mended its broken copy of these layouts with 98 changes, routed
with no violation. The broken scan chain was rejected by ``make scan-shift-part-bad``.

``eco-stage-bad`` was first run at commit 9bd98b9 on the layouts of R06, where it passed in about a minute
on two threads. The broken copy read setup -1.639 ns at the slow corner, hold -0.289 ns (slow) and -0.127 ns (fast),
and one pin over the fan-out limit of 8 (15 loads). One round of 285 changes mended it:

============================= ======= ===============================================================
change                        cells   reason in the table
============================= ======= ===============================================================
hold buffers added            236     hold
cells resized for hold        39      hold
delay cells made buffers      3       setup
buffer added                  1       fan-out
cells resized or added        6       electrical, on nets with no pin over a limit
============================= ======= ===============================================================

After it the stage read setup +0.454 ns (slow), hold +0.269 ns (slow) and +0.071 ns (fast), no pin over a limit and
no router or antenna violation, and ``shift`` needed nothing. ``signoff run --only slack,electrical,routing,antenna``
on a copy of the partition's configuration that names this layout passed all four, with setup +0.524 ns where the
stage had read +0.454 ns, and hold +0.067 ns where it had read +0.071 ns. The other checks of sign-off were not run
on it.

The same break was made once by hand on a copy of the routed top, whose 12 delay cells in front of the template
SRAM went, with four buffers of its worst setup path and one fan-out buffer. It is no make target. The stage read
setup -1.949 ns (slow), hold -0.037 ns (fast), one slew and one fan-out pin over their limits, and mended them with
145 changes in one round and no router or antenna violation. With the final checks and the stream, which merges the
partition's GDS, it took 113 s on two threads. The four sign-off checks above passed on that layout too, with setup
+0.446 ns where the stage had read +0.447 ns, and hold +0.081 ns in ``func`` at the fast corner where it had read
+0.084 ns.

In ``func`` the worst setup path in flat timing is the removal of ``rst_n`` at a partition's reset synchronizer
(``u_part3``), and the worst hold at the fast corner ends on the template SRAM's data input, +0.045 ns, the same figure
as the top's own sign-off. At the slow corner the worst hold ends on a jitter buffer SRAM's data input.

Both levels are fed with ideal supplies over all their top pins (TopMetal1 in the partition, TopMetal2 at the top),
since no pads or bumps are given as sources yet, so the drops show little about the real feed.

Net capacitance misses its share at both levels for the reason given above, after the three attempts that the
correlation record gives ("Titlis-CEP correlation record"). The totals lie within 5%, the top's at -4.3% close to the
bound.

The checks leave out:

* in flat timing, a net that leaves a partition is counted at its driver inside it, so a top segment of such a net
  without parasitics is not seen. Sign-off's own parasitics check of the top covers that.
* in flat timing, crosstalk (coupling is read as capacitance to ground) and the typical corner.
* dynamic drop, and any drop that the levels' sign-off runs do not report.
* endpoints that do not meet the margin at global route. The endpoint check says nothing of them, and with every
  endpoint well above the margin it tests the margin itself only weakly.
