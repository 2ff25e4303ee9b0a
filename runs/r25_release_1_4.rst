R25: release 1.4 from a clean checkout
======================================

``make signoff THREADS=8`` ran in a fresh clone of commit 96557e1 with an empty build folder. Its sources, flow,
settings and constraints are those of the release commit 7ec918c; the two commits between them change documents,
pictures and records only. The machine was a new one of the same kind as R24's (15 cores, 48 GB). During the first
two hours the function checks of R26 and two detailed-routing probes ran beside it, so its times are long.

::

  --- cep_part to GDS: pass (5518 s)
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults            (2212 s)
  SIGNOFF PASS cep_part_133: 30 passed; not applicable: frozen, rebuilt, levels, faults        (2203 s)
  --- cep_top to GDS: pass (154 s)
  SIGNOFF PASS cep_top: 31 passed; not applicable: frozen, rebuilt, faults                     (3421 s)
  SIGNOFF PASS cep_top_133: 31 passed; not applicable: frozen, rebuilt, faults                 (3444 s)
  SCAN SHIFT PASS: 4 chains, 5123 flops             SCAN SHIFT PASS: 20 chains, 30251 flops
  XCHECK PASS: cep_part, 76931 checks over 4000 core cycles after reset
  XCHECK PASS: cep_top, 74510 checks over 4297 core cycles after reset, 13 APB accesses       (RTL)
  XCHECK PASS: cep_top, 70097 checks over 4297 core cycles after reset, 13 APB accesses       (routed netlists)
  flat-timing: pass: setup WNS +1.180 ns (func slow); hold WNS +0.040 ns (func fast)
  flat-timing-133: pass: setup WNS +0.395 ns (func slow); hold WNS +0.040 ns (func fast)
  ir-budget: pass: VDD 0.15%, VSS 0.17%             ir-budget-133: pass: VDD 0.18%, VSS 0.19%
  net-capacitance-part: FAIL (listed): total +0.0%, 68.5% of 4136 nets over 100 um within 10%
  net-capacitance-top: FAIL (listed): total -4.6%, 53.1% of 9935 nets over 100 um within 10%
  stage-endpoints-part: pass: 0 misses among 15370 endpoints; largest optimism +1.060 ns
  stage-endpoints-top: pass: 0 misses among 27168 endpoints; largest optimism +0.932 ns
  floorplan-final-part: FAIL (listed): utilization 57.2%, target 52% within 3 points
  floorplan-final-top: pass: outline 0.81 wide per tall, widest channel 20.00 um, 53.7% of the top's rows
  spare-cells-part: pass: 30 clusters, farthest cell 182.6 um, sizing case 532.7 um
  spare-cells-top: pass: 73 clusters, farthest cell 184.9 um, sizing case 572.9 um
  tpl-reset-check-layout: pass: 136 capture registers, cleared source registers: 1 (u_regs.tpl_pending)
  xcheck-rtl-133, xcheck-layout-133: pass (4329 core cycles)
  mutants of the 1.1 lines: 6 of 6 caught
  timing classes, 115 and 133 MHz: failing_endpoints 0 in every mode and corner of both levels
  ANTENNA STRICT PASS: worst metal ratio 194.71 in cep_part (1020 s), 199.74 in cep_top (3104 s)
  HANDOFF COMPARISON FAIL cep_part: 46 of 63 figures within bounds, view within 0.038 ns of the layout   (both grades)
  HANDOFF COMPARISON PASS cep_top: 66 of 66 figures within bounds, view within 0.026 ns of the layout    (both grades)
  HANDOFF PASS: 46 views in build/handoff, manifest.txt written
  INTERFACE PASS: cep_part outline, 312 pins and 364 pin shapes as in the reference
  INTERFACE PASS: cep_top outline, 371 pins and 454 pin shapes as in the reference
  13 passed, 2 failed                                (own checks at 115 MHz, hand-off views)

What it shows: both ``final.def`` files came out as in R23, 557280e306e0 (partition) and 134578949e08 (top), and
each level signs off at both grades with every recorded figure inside the ``record`` item's bounds (the figures are
R23's to the digit: setup +1.590/+0.395 ns and hold +0.039 ns in the partition, +1.572/+0.580 ns and +0.076 ns at the
top, power 19.43/22.53 and 98.85/114.55 mW). The own checks repeat R23's. ``make signoff`` exits 2 on the two misses
that ``signoff/pending`` lists (net capacitance, partition utilization) and on the partition's hand-off comparison,
whose 133 MHz comparison ran this time and gives the same 46 of 63.

The partition's detailed routing took 89 minutes. The global route had given up the long nets' spacing rule on 3,044
of its 3,697 nets and left 2 gcell edges 2 tracks over capacity. The router then reached 7 to 12 Metal5 spacing
violations, all along the south edges of the two north SRAMs (y 563 to 566 um), restarted its last iteration 16 times
and closed with none. Two probes that started the same detailed route from R25's global route, one with
``-spread_off_track``, gave the same violation counts for the first eight iterations and were stopped.

Hand-off gap: the partition's 17 figures out of bounds are all at the slow corner and all clocked. With the views
and work files of the same layout rebuilt in a scratch folder, the ``clk`` driving cell of the hand-off SDC was
replaced by a 0.124 ns transition at the pin in both the view's and the layout's timing: the two then agree within
3 ps on 18 of the 20 port figures, and ``cfg_enable[0]`` moves to 0.041 ns. The partition's ``clk`` net runs from the
pin at (2,040, 380) to the tree's root buffer ``clkbuf_0_clk`` at (1,114, 457) with 0.120 pF of wire, which the view
gives as a lumped pin load of 0.137 pF ("Titlis-CEP integration notes", section "Release 1.4").

Bad inputs on this build, in the same clone afterwards (``make own-checks-bad simcheck-bad handoff-bad``):

::

  ir-budget-bad, net-capacitance-bad, stage-endpoints-bad, floorplan-final-bad, spare-cells-bad,
  antenna-strict-bad, grade-bad, mutants-1-1-bad, tpl-reset-check-bad: pass (each refused its bad input)
  flat-timing-bad: FAIL: FLAT TIMING NOT RUN: the top has no placed netlist (build/cep_top/placed.v)
  eco-stage-bad: FAIL: the slowed cell load_slew7497 has no change in .../eco/func.changes.tsv
  simcheck-bad: pass          handoff-bad: pass (the SDC writer, the comparison, the manifest and the interface
                              comparison each refused theirs)

``flat-timing-bad`` times the top's placed netlist, which ``make signoff`` does not build. After ``make place-top``
(66 s) in the same clone it refused its bad input: ``FLAT TIMING FAIL: setup WNS -24.467 ns (func slow)``.
``eco-stage-bad`` broke a copy of the routed partition (8 buffers of a worst setup path made delay cells, 347 delay
cells removed, a fan-out buffer removed). The ECO stage read the misses (setup -4.010 ns, hold -0.187 and -0.089 ns,
one fan-out violation), made 511 changes in one round and passed its final checks at both modes (setup +0.443 ns,
hold +0.231 and +0.088 ns, no limit or router violation), but left one of the eight slowed cells, ``load_slew7497``,
as it was, and the target asks a change on each. The target stopped there, so its last step, which must see the
stage endpoint check refuse the ECO's result, did not run on this build. The target was not changed.
