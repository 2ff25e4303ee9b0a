R17: release 1.2 run from a clean checkout
==========================================

This is the release run of Titlis-CEP 1.2. ``make signoff`` ran once, uninterrupted, with ``THREADS=8``, in a fresh
clone of commit 10f54ca placed beside the project's home, with an empty build folder. It took 1 h 46 min (6,380 s),
CI running beside it for its first eight minutes. It rebuilt both 1.0 levels from the RTL to GDS, made the release 1.1
ECO on the routed top, checked the shipped layouts by hash, gave the partition and the 1.1 top to the sign-off command
at 115 MHz and at 133 MHz one after the other, ran the own checks of both grades with the strict antenna decks in the
background, and built the hand-off views with both grades' SDC. Against R16 only the configurations changed: each
top names the partition run of its own grade.

Run
---

::

  --- cep_part to GDS: pass (514 s)
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS cep_part_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_top to GDS: pass (109 s)
  eco frozen list: 77 exceptions cover the 94 new registers, clock buffers and removed cells of
    .../cep_eco/changes.tsv, and nothing else
  release 1.2: the partition of 1.0 (96038f5c1c97) and the top of 1.1 (736c824872b3), signed off at both grades
  SIGNOFF PASS cep_top-eco: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS cep_top-eco-133: 32 passed; not applicable: rebuilt, faults
  net-capacitance-part: FAIL (listed in signoff/pending): total +0.7%, 70.8% of 3956 nets over 100 um within 10%
  net-capacitance-top: FAIL (listed in signoff/pending): total -4.3%, 54.5% of 9629 nets over 100 um within 10%
  stage-endpoints-part: pass: 0 setup and 0 hold misses among 14452 endpoints; largest optimism +0.515 ns
  stage-endpoints-top: FAIL: STAGE ENDPOINTS NOT RUN: no sign-off run has read .../cep_top/final.def into
    .../signoff/cep_top
  flat-timing-eco: pass: setup WNS +0.987 ns (func slow); hold WNS +0.046 ns (func fast)
  ir-budget-eco: pass: VDD 0.15%, VSS 0.22% against 3%
  flat-timing-eco-133: pass: setup WNS +0.216 ns (func slow); hold WNS +0.046 ns (func fast)
  ir-budget-eco-133: pass: VDD 0.17%, VSS 0.25% against 3%
  xcheck-eco-133: pass: 70374 checks over 4329 core cycles after reset
  eco mutants: 6 of 6 caught
  --- strict antenna deck, partition: pass (412 s)      worst metal ratio 196.09
  --- strict antenna deck, release 1.1 and 1.2 top: pass (1390 s)      worst metal ratio 199.96
  HANDOFF PASS: 44 views, 63 of 63 (partition) and 66 of 66 (top) figures within bounds at each grade
  16 passed, 1 failed
  make signoff exit 2 after 6380 s

All three ``final.def`` files came out with their released hashes (96038f5c1c97, a6deeed1f770, 736c824872b3), and
every recorded figure of the four sign-off runs was within 2% of ``runs/signoff.csv``.

Figures
-------

================================= ===================== =====================
figure                            115 MHz               133 MHz
================================= ===================== =====================
partition setup / hold WNS        +1.565 / +0.053 ns    +0.370 / +0.053 ns
top setup / hold WNS              +1.411 / +0.045 ns    +0.216 / +0.045 ns
flat setup / hold WNS             +0.987 / +0.046 ns    +0.216 / +0.046 ns
power, top (partition)            93.32 (18.07) mW      108.13 (20.95) mW
static drop, summed, VDD / VSS    0.15% / 0.22%         0.17% / 0.25%
================================= ===================== =====================

What failed
-----------

Net capacitance fails as listed in ``signoff/pending``, as in R12 and R14. The top's stage endpoint check stopped as
not run: it compares the 1.0 top's global route with sign-off's timing of the routed 1.0 top, and ``make signoff`` no
longer signs that superseded top off. In the same clone, ``signoff run signoff/cep_top.toml --only timing`` (2 min
52 s) and then ``make stage-endpoints-top`` gave ``STAGE ENDPOINTS PASS: 0 setup and 0 hold misses at sign-off among
27041 endpoints that meet the 1.07 ns margin at global route; largest optimism +0.770 ns``, R12's figures. Commit
6f3ab1e adds that timing-only run to ``make signoff``. No clean run of ``make signoff`` with the step was made.

Not run here: the whole sign-off of the 1.0 top (``make signoff-top``), and ``make own-checks-bad``, whose bad inputs
ran on the development build (``eco-frozen-bad``, ``grade-bad``, ``eco-top-bad``, ``handoff-bad``,
``eco-mutants-bad``).
