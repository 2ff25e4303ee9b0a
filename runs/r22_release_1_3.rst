R22: release 1.3 run from a clean checkout
==========================================

This is the release run of Titlis-CEP 1.3. ``make signoff`` ran once, uninterrupted and alone, with ``THREADS=8``, in
a fresh clone of commit de10d1e with an empty build folder, and took 59 min (3,561 s). Against R21 (commit 68e3124)
the commit adds the flat timing check's rule for drivers without a net and the sign-off figures recorded for the 1.3
layouts. Both levels came out with R21's ``final.def``: 80a55497feec (partition) and 57596c67c9c5 (top). A CI run of
the same commit (``.ci/run`` with an empty home folder and a bare ``PATH``, six threads) passed beside it in 260 s.

Run
---

::

  --- cep_part to GDS: pass (348 s)
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off, 115 MHz: pass (594 s)
  SIGNOFF PASS cep_part_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off, 133 MHz: pass (579 s)
  --- cep_top to GDS: pass (50 s)
  SIGNOFF PASS cep_top: 31 passed; not applicable: frozen, rebuilt, faults
  --- cep_top sign-off, 115 MHz: pass (961 s)
  SIGNOFF PASS cep_top_133: 31 passed; not applicable: frozen, rebuilt, faults
  --- cep_top sign-off, 133 MHz: pass (958 s)
  SCAN SHIFT PASS: 4 chains, 4838 flops
  SCAN SHIFT PASS: 20 chains, 29111 flops
  XCHECK PASS: cep_part, 76931 checks over 4000 core cycles after reset
  XCHECK PASS: cep_top, 74510 checks over 4297 core cycles after reset, 13 APB accesses
  XCHECK PASS: cep_top, 70097 checks over 4297 core cycles after reset, 13 APB accesses   (routed netlists)
  flat-timing: pass: setup WNS +0.849 ns (func slow), TNS 0.000 ns; hold WNS +0.069 ns (shift fast)
  ir-budget: pass: VDD 0.11%, VSS 0.13% against 3%
  net-capacitance-part: FAIL (listed in signoff/pending): total +0.2% (5% allowed), 69.5% of 3965 nets over
    100 um within 10% (95% asked)
  net-capacitance-top: FAIL (listed in signoff/pending): total -3.3% (5% allowed), 57.1% of 10022 nets over
    100 um within 10% (95% asked)
  stage-endpoints-part: pass: 0 setup and 0 hold misses among 14482 endpoints; largest optimism +0.706 ns
  stage-endpoints-top: pass: 0 setup and 0 hold misses among 27175 endpoints; largest optimism +0.773 ns
  floorplan-final-part: pass: utilization 54.4%, target 52% within 3 points
  floorplan-final-top: pass: outline 0.81 wide per tall, widest channel 20.00 um, 53.7% of the top's rows
  spare-cells-part: pass: 30 clusters (30 with a flop), 480 spares of 6640.7 um2, farthest cell 182.5 um
    (rebuffer4074), sizing case 519.2 um
  spare-cells-top: pass: 73 clusters (73 with a flop), 1184 spares of 16304.2 um2, farthest cell 184.9 um
    (_21849_), sizing case 571.3 um
  --- own checks, 115 MHz: FAIL (19 s)
  flat-timing-133: pass: setup WNS +0.349 ns (func slow), TNS 0.000 ns; hold WNS +0.069 ns (shift fast)
  ir-budget-133: pass: VDD 0.12%, VSS 0.15% against 3%
  xcheck-rtl-133: pass: XCHECK PASS: cep_top, 74838 checks over 4329 core cycles after reset, 13 APB accesses
  xcheck-layout-133: pass: XCHECK PASS: cep_top, 70374 checks over 4329 core cycles after reset, 13 APB accesses
  --- own checks, 133 MHz: pass (9 s)
  mutants of the 1.1 lines: 6 of 6 caught
  --- timing by class of path, both grades: pass (5 s)
  ANTENNA STRICT PASS: ... worst metal ratio 194.25 (1915.85, 199.28) in cep_part, no via ratio of 5
  ANTENNA STRICT PASS: ... worst metal ratio 199.98 (2298.01, 55.72) in cep_top, no via ratio of 5
  HANDOFF COMPARISON PASS cep_part: 63 of 63 figures within bounds (each grade)
  HANDOFF COMPARISON PASS cep_top: 66 of 66 figures within bounds (each grade)
  HANDOFF PASS: 46 views in .../build/handoff, manifest.txt written
  INTERFACE PASS: cep_part outline, 312 pins and 364 pin shapes as in the reference; Liberty arcs
    added/removed/changed slow 0/0/615, typ 0/0/615, fast 0/0/615
  INTERFACE PASS: cep_top outline, 371 pins and 454 pin shapes as in the reference; Liberty arcs
    added/removed/changed slow 0/0/734, typ 0/0/734, fast 0/0/734
  --- hand-off views: pass (28 s)
  failed: own checks, 115 MHz
  14 passed, 1 failed

``make signoff`` exited with status 2 because the own checks' step at 115 MHz failed on net capacitance alone, which
``signoff/pending`` lists. The ``record`` item passed in all four sign-off runs against the figures recorded for these
layouts. The hand-off holds the 44 views of release 1.2 and the two spare-cell lists.

Figures
-------

Every figure is R21's to the printed digit (that record gives the classes of path at both grades):

================================= ===================== =====================
figure                            115 MHz               133 MHz
================================= ===================== =====================
partition setup / hold WNS        +1.622 / +0.070 ns    +0.427 / +0.070 ns
top setup / hold WNS              +1.355 / +0.085 ns    +0.444 / +0.085 ns
flat setup / hold WNS             +0.849 / +0.069 ns    +0.349 / +0.069 ns
power, top (partition)            94.22 (18.20) mW      109.18 (21.11) mW
static drop, summed, VDD / VSS    0.11% / 0.13%         0.12% / 0.15%
================================= ===================== =====================

Coverage is 99.8% of lines and 99.4% of branches at the top, with 90% of the whole mutant draw and 95% of the control
draw caught, and 100% and 100% in the partition, with 96.7% and 95%. The top's survivors are those of R10: whole draw 0,
1 and 18 (18 proved equal to the RTL) and control 101.

Bad inputs after the run
------------------------

``make signoff`` runs no bad input. After it, in the same clone moved to commit 3845a34 (bad-input scripts and
documents only after de10d1e), ``make place-top``, ``make own-checks-bad``, ``make simcheck-bad`` and ``make
handoff-bad`` ran on this run's build. Each refused its input, in 99 s: ``own-checks-bad`` 10 of 10 (flat timing, IR
budget, net capacitance, stage endpoints, floorplan, spare cells, the ECO stage, the strict antenna deck, the grade
generator and the mutants of the 1.1 lines), the broken scan chain and both reset checks (``simcheck-bad``), and the
hand-off's SDC writer, comparison, manifest and the interface comparison with a pin moved by one track
(``handoff-bad``). The partition's ``final.def`` kept its hash after them.

On R21's build, with the same scripts, two bad inputs had first failed to be bad enough. The ECO stage's broken
partition (``eco-stage-bad``) met setup and hold, because the 1.3 partition has 14 delay cells in front of its SRAMs
(where 1.0 had 150) and its worst path only two buffers; the break now takes every delay cell and slows the path
with the most buffers, and reads setup -1.975 ns and hold -0.067 ns (fast). ``spare-cells-bad`` stopped as not run,
since a release build has no placed partition; it now breaks the routed one there.

Not run
-------

The comparison of the top's view-based timing with flat timing on the boundary, which R15 made for release 1.2, was
not repeated on these layouts.
