R19: release 1.2 run from a clean checkout, to its end
======================================================

This is the release run of Titlis-CEP 1.2 that ``make signoff`` ran to its end with every step of the release. It
ran once, uninterrupted and alone, with ``THREADS=8``, in a fresh clone of commit c82dd8d placed beside the project's
home, with an empty build folder, on a newly provisioned machine (15 cores of an AMD EPYC, 48 GiB). It took 1 h 12 min
(4,312 s). Commit c82dd8d holds the same design, constraints, configurations and scripts as 6f3ab1e; the commits after
it change only documents and run records. Against R17 it adds the timing-only sign-off run of the routed 1.0 top that
the top's stage endpoint check reads, and against R18 it is the same command from the same sources, run to its end.

Run
---

Step lines as the run printed them, with the result lines of each step::

  --- cep_part to GDS: pass (301 s)
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off, 115 MHz: pass (645 s)
  SIGNOFF PASS cep_part_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off, 133 MHz: pass (618 s)
  --- cep_top to GDS: pass (60 s)
  eco frozen list: 77 exceptions cover the 94 new registers, clock buffers and removed cells of
    .../cep_eco/changes.tsv, and nothing else
  --- release 1.1 ECO: pass (37 s)
  release 1.2: the partition of 1.0 (96038f5c1c97) and the top of 1.1 (736c824872b3), signed off at both grades
  --- release 1.2 layouts: pass (0 s)
  SIGNOFF PASS cep_top-eco: 32 passed; not applicable: rebuilt, faults
  --- top sign-off, 115 MHz: pass (1252 s)
  SIGNOFF PASS cep_top-eco-133: 32 passed; not applicable: rebuilt, faults
  --- top sign-off, 133 MHz: pass (1198 s)
  SIGNOFF PARTIAL cep_top (not signed off): 8 passed; not run: lock, design, bench, ... (timing items only)
  --- 1.0 top timing, for the stage endpoint check: pass (125 s)
  SCAN SHIFT PASS: 4 chains, 4808 flops
  --- scan shift, partition: pass (1 s)
  XCHECK PASS: cep_part, 76931 checks over 4000 core cycles after reset
  XCHECK PASS: cep_top, 74510 checks over 4297 core cycles after reset, 13 APB accesses
  --- reset check, RTL of both levels: pass (1 s)
  net-capacitance-part: FAIL (listed in signoff/pending): NET CAPACITANCE FAIL: total +0.7% (5% allowed), 70.8% of
    3956 nets over 100 um within 10% (95% asked)
  net-capacitance-top: FAIL (listed in signoff/pending): NET CAPACITANCE FAIL: total -4.3% (5% allowed), 54.5% of
    9629 nets over 100 um within 10% (95% asked)
  stage-endpoints-part: pass: STAGE ENDPOINTS PASS: 0 setup and 0 hold misses at sign-off among 14452 endpoints that
    meet the 1.07 ns margin at global route; largest optimism +0.515 ns
  stage-endpoints-top: pass: STAGE ENDPOINTS PASS: 0 setup and 0 hold misses at sign-off among 27041 endpoints that
    meet the 1.07 ns margin at global route; largest optimism +0.770 ns
  floorplan-final-part: pass: FLOORPLAN CHECK PASSED: utilization 53.6%, target 52% within 3 points
  floorplan-final-top: pass: FLOORPLAN CHECK PASSED: outline 0.81 wide per tall, widest channel 20.00 um, 52.8% of
    the top's rows
  --- own checks, 1.0 layouts: FAIL (13 s)
  scan-shift-eco: pass: SCAN SHIFT PASS: 20 chains, 28918 flops
  xcheck-eco: pass: XCHECK PASS: cep_top, 70097 checks over 4297 core cycles after reset, 13 APB accesses
  flat-timing-eco: pass: FLAT TIMING PASS: setup WNS +0.987 ns (func slow), TNS 0.000 ns; hold WNS +0.046 ns
    (func fast), TNS 0.000 ns
  ir-budget-eco: pass: IR BUDGET PASS: VDD 0.15%, VSS 0.22% against 3%
  --- own checks, top at 115 MHz: pass (12 s)
  flat-timing-eco-133: pass: FLAT TIMING PASS: setup WNS +0.216 ns (func slow), TNS 0.000 ns; hold WNS +0.046 ns
    (func fast), TNS 0.000 ns
  ir-budget-eco-133: pass: IR BUDGET PASS: VDD 0.17%, VSS 0.25% against 3%
  xcheck-eco-133: pass: XCHECK PASS: cep_top, 70374 checks over 4329 core cycles after reset, 13 APB accesses
  --- own checks, top at 133 MHz: pass (10 s)
  eco mutants: 6 of 6 caught
  --- mutants of the 1.1 lines: pass (6 s)
  ANTENNA STRICT PASS: 0 gates or shapes over the allowance (220 metal, 22 via, none for Ant.a, c, g, h, i), worst
    metal ratio 196.09 (1849.32, 482.82) in cep_part, no via ratio of 5
  --- strict antenna deck, partition: pass (249 s)
  ANTENNA STRICT PASS: 0 gates or shapes over the allowance (220 metal, 22 via, none for Ant.a, c, g, h, i), worst
    metal ratio 199.96 (2159.83, 1915.39) in cep_top, no via ratio of 5
  --- strict antenna deck, release 1.1 and 1.2 top: pass (900 s)
  HANDOFF COMPARISON PASS cep_part: 63 of 63 figures within bounds, view within 0.026 ns of the layout and up to
    0.149 ns pessimistic against sign-off (each grade)
  HANDOFF COMPARISON PASS cep_top: 66 of 66 figures within bounds, view within 0.028 ns of the layout and up to
    0.225 ns pessimistic against sign-off (each grade)
  HANDOFF PASS: 44 views in .../build/handoff, manifest.txt written
  --- hand-off views: pass (33 s)
  failed: own checks, 1.0 layouts
  17 passed, 1 failed

``make signoff`` exited with status 2, make's status for a failed recipe, because the step of the 1.0 layouts' own
checks failed on net capacitance alone, as in R12, R14 and R17. The scan shift, reset and own checks' steps ran
their simulations and timing runs within the times shown (their output files are dated inside each step). The strict
antenna decks ran in the background from the point that the full log marks as their start; their step lines give
their own times.

All three ``final.def`` files came out with their released hashes: 96038f5c1c97 (partition), a6deeed1f770 (1.0 top)
and 736c824872b3 (1.1 top). The sign-off command's ``record`` item, which compares each run's figures with
``runs/signoff.csv``, passed in each of the four sign-off runs.

Figures
-------

The figures are R17's, to the printed digit:

================================= ===================== =====================
figure                            115 MHz               133 MHz
================================= ===================== =====================
partition setup / hold WNS        +1.565 / +0.053 ns    +0.370 / +0.053 ns
top setup / hold WNS              +1.411 / +0.045 ns    +0.216 / +0.045 ns
flat setup / hold WNS, ``func``   +0.987 / +0.046 ns    +0.216 / +0.046 ns
flat setup / hold WNS, ``shift``  +5.619 / +0.046 ns    +5.119 / +0.046 ns
power, top (partition)            93.32 (18.07) mW      108.13 (20.95) mW
static drop, summed, VDD / VSS    0.15% / 0.22%         0.17% / 0.25%
================================= ===================== =====================

The timing-only run of the routed 1.0 top read setup +1.499 ns and hold +0.045 ns over 54,072 timed endpoints, R12's
figures; it runs only the timing items (``SIGNOFF PARTIAL``) and is not a sign-off of that top.

What failed
-----------

Net capacitance at both levels, as listed in ``signoff/pending`` since R12. Nothing else.

Not run
-------

The whole sign-off of the superseded 1.0 top (``make signoff-top``), which release 1.2 does not ship, and ``make
own-checks-bad``, whose bad inputs ran on the development build (``eco-frozen-bad``, ``grade-bad``, ``eco-top-bad``,
``handoff-bad``, ``eco-mutants-bad``), not in this run. They ran after it on this run's build, in R20.

Time
----

4,312 s on 8 threads, inside the five hours asked. The sign-off command's ``drc`` item took 639 s and 611 s for the
partition. R18 took 1,306 s for the partition's flow on the machine before this one; R17 took 6,380 s in all on the
machine before that.
