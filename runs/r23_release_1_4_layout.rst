R23: release 1.4, first layout of the repaired RTL and its recorded figures
===========================================================================

The repaired RTL (commit 10972ea and the testbench commits after it) was laid out on the development build with
``make route-part route-top THREADS=8``, with the flow, settings, margins, constraints and spare-cell lattice of
release 1.3 unchanged. Both levels reached GDS in 36 minutes, beside a CI run. Their ``final.def`` files are 557280e306e0
(partition) and 134578949e08 (top).

The sign-off command's ``record`` item holds the main figures within 2% of ``runs/signoff.csv``, and the repairs
move the partition's cells, area, wire length and power by more than that. So each configuration was run with
``--only bench,size,placement,routing,power,slack,constrained,exceptions --record`` (the tops with ``levels`` too),
each in a worktree of its own so that no two runs wrote the file at once, and the partition's whole sign-off at each
grade ran before its top's:

::

  cep_part      synth_cells=18406 cell_area_um2=5.2996e+05 wire_length_um=1.6944e+06 power_mw=19.432
                setup_slack_ns=1.5898 hold_slack_ns=0.039197 timed_endpoints=30739
  cep_part_133  power_mw=22.529 setup_slack_ns=0.39477
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cep_top       synth_cells=30430 cell_area_um2=9.806e+05 wire_length_um=4.2128e+06 power_mw=98.848
                setup_slack_ns=1.5716 hold_slack_ns=0.075902 bench_packet_cycles=71 bench_line_latency_cycles=7
  cep_top_133   setup_slack_ns=0.58009

The first run of ``cep_top_133`` failed ``power`` and ``levels`` and kept the old power row, because the partition's
133 MHz sign-off had not run yet. Its power was recorded again with ``--only power,levels`` after that run (114.55 mW, partitions at 22.53 mW).

Against release 1.3 (R22), the partition has 655 more synthesized cells (+3.7%) and 5.1% more cell area, setup is
0.03 ns lower at both grades (+1.590 and +0.395 ns) and hold 0.030 ns lower (+0.039 ns). The top's setup is
higher (+1.572 and +0.580 ns); its paths were not read. The partition's routed utilization is 57.2%
against 52% within 3 points, which ``make floorplan-final-part`` fails; ``signoff/pending`` lists it.

Whole sign-off and own checks
-----------------------------

On the same build, the whole sign-off of each level ran at each grade, one at a time but for the partition's 115 MHz
run, which overlapped the top's layout, and the own checks followed (``make xcheck scan-shift-part scan-shift-top
xcheck-layout own-checks-quick timing-classes own-checks-133 timing-classes-133 handoff``, with both strict antenna
decks):

::

  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS cep_part_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS cep_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS cep_top_133: 31 passed; not applicable: frozen, rebuilt, faults
  SCAN SHIFT PASS: 4 chains, 5123 flops          SCAN SHIFT PASS: 20 chains, 30251 flops
  XCHECK PASS: cep_top, 70097 checks over 4297 core cycles after reset, 13 APB accesses   (routed netlists)
  flat-timing: pass: setup WNS +1.180 ns (func slow); hold WNS +0.040 ns (func fast)
  flat-timing-133: pass: setup WNS +0.395 ns (func slow); hold WNS +0.040 ns (func fast)
  ir-budget: pass: VDD 0.15%, VSS 0.17%            ir-budget-133: pass: VDD 0.18%, VSS 0.19%
  net-capacitance-part: FAIL (listed): total +0.0%, 68.5% of 4136 nets over 100 um within 10%
  net-capacitance-top: FAIL (listed): total -4.6%, 53.1% of 9935 nets over 100 um within 10%
  stage-endpoints-part: pass: 0 misses among 15370 endpoints; largest optimism +1.060 ns
  stage-endpoints-top: pass: 0 misses among 27168 endpoints; largest optimism +0.932 ns
  floorplan-final-part: FAIL (listed): utilization 57.2%, target 52% within 3 points
  floorplan-final-top: pass: outline 0.81 wide per tall, widest channel 20.00 um, 53.7% of the top's rows
  spare-cells-part: pass: 30 clusters, farthest cell 182.6 um, sizing case 532.7 um
  spare-cells-top: pass: 73 clusters, farthest cell 184.9 um, sizing case 572.9 um
  tpl-reset-check-layout: pass: 136 capture registers, cleared source registers: 1 (u_regs.tpl_pending)
  timing classes, 115 and 133 MHz: failing_endpoints 0 in every mode and corner of both levels
  ANTENNA STRICT PASS: worst metal ratio 194.71 in cep_part, 199.74 in cep_top
  HANDOFF COMPARISON FAIL cep_part: 46 of 63 figures within bounds, view within 0.038 ns of the layout
  HANDOFF COMPARISON PASS cep_top: 66 of 66 figures within bounds
  INTERFACE PASS: cep_part outline, 312 pins and 364 pin shapes as in the reference
  INTERFACE PASS: cep_top outline, 371 pins and 454 pin shapes as in the reference

The partition's hand-off views are up to 0.038 ns off its layout where the comparison allows 0.03 ns, so ``make
handoff`` exits non-zero after writing the views; the cause was not read. The partition's largest optimism at global
route (1.060 ns) is 0.01 ns under the 1.07 ns margin. The mutant draws left new survivors in the repaired lines (top
whole-draw 3 and control 108, partition control 91 and 93), listed in the README with no test yet. The bad inputs of
the own checks and of the hand-off were not run on this build.
