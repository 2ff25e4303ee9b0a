R12: release run from a clean checkout
======================================

This is the release run of Titlis-CEP 1.0. ``make signoff`` ran once, uninterrupted, with ``THREADS=8``, in a fresh
clone of commit dbe0b4c placed beside the project's home, so that ``lock`` compared the locked limits too, and with an
empty build folder. It built both levels from the RTL to GDS, gave each level to the sign-off command and ran the
project's own checks, with each level's strict antenna deck in the background. ``make handoff`` then built the
hand-off views from the same layouts in the same clone.

Against R06 the flow adds the slew limit for repair and the measured stage margins (R11), the partition's long nets
routed at twice the spacing (R08), partition views written from the final DEF, and the post-route ECO stage, which
read both layouts clean and changed nothing. The RTL is unchanged since its freeze. The top testbench has the two new
cases for the top's mutants (R10).

Run
---

::

  --- cep_part to GDS: pass (629 s)
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off: pass (1928 s)
  --- cep_top to GDS: pass (175 s)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cep_top: 31 passed; not applicable: frozen, rebuilt, faults
  --- cep_top sign-off: pass (3157 s)
  --- scan shift, partition: pass (2 s)
  --- scan shift, top: pass (7 s)
  --- reset check: pass (1 s)
  net-capacitance-part: FAIL (listed in signoff/pending): NET CAPACITANCE FAIL: total +0.7% (5% allowed), 70.8% of
    3956 nets over 100 um within 10% (95% asked)
  net-capacitance-top: FAIL (listed in signoff/pending): NET CAPACITANCE FAIL: total -4.3% (5% allowed), 54.5% of
    9629 nets over 100 um within 10% (95% asked)
  --- own checks: FAIL (42 s)
  --- strict antenna deck, partition: pass (613 s)
  --- strict antenna deck, top: pass (2210 s)
  9 passed, 1 failed

The whole run took 1 hour 39 minutes (5,941 s), 13 minutes less than R06 although the strict antenna deck is now in
it, because the deck runs beside the top's sign-off. ``make handoff`` took 73 s and passed (32 views, 63 of 63 and 66
of 66 figures within their bounds).

Both levels came out with the ``final.def`` of the build that had recorded the figures of ``runs/signoff.csv`` from
commit d1a4e61 with the same flow (SHA-256 96038f5c1c97 for the partition, a6deeed1f770 for the top), so ``record``
passed at both levels. The GDS files differ from that build's by their hashes only, since the stream writes its time
into them. The hand-off comparison tables are equal to that build's, line for line, but for the folder they name.

Results
-------

===================================== ======================== ========================
figure                                cep_part                 cep_top
===================================== ======================== ========================
setup WNS, slow corner                +1.565 ns                +1.499 ns
hold WNS, fast corner                 +0.053 ns                +0.045 ns
cells at synthesis                    17,751                   30,298
cell area                             497,142 um2 (53.6%)      963,987 um2
die area (goal)                       1,549,951 (1,565,000)    8,426,168 (8,505,000)
wire length                           1.58 m                   4.13 m
power, typical, workload              18.07 mW                 93.18 mW (partitions
                                                               counted at 18.07 mW)
static drop, worst rail               0.07% (VSS)              0.15% (VSS)
coverage, lines and branches          100%, 100%               99.8%, 99.4%
mutants, whole and control draw       96.7%, 95%               90%, 95%
flat timing, ``func``                 \-                       +0.997 ns, +0.045 ns
net capacitance, total                +0.7%                    -4.3%
long nets within 10%                  70.8% of 3,956           54.5% of 9,629
largest optimism at global route      0.515 ns                 0.770 ns
least setup slack at global route     +1.568 ns                +1.504 ns
strict antenna deck, worst ratio      196.09                   199.96
scan chains, flops                    4, 4,808                 20, 28,899
===================================== ======================== ========================

The summed drop is 0.15% on VDD and 0.22% on VSS against 3% (``make ir-budget``). Every endpoint that meets the 1.07
ns margin at global route meets sign-off (14,452 and 27,041 endpoints), so the stage margin target is met with the
margins measured in R11. The routed pictures of this run are ``cep_top_routed.png`` and ``cep_part_routed.png``.

Not met or not checked
----------------------

- Net capacitance after global routing misses its share at both levels, which the three attempts of R06, R07 and R08
  did not close (``signoff/pending``). By the project's own definition the design is therefore not signed off.
- Every endpoint has at least 0.68 ns more slack at global route than the margin asks, so the endpoint check tests
  the margins only weakly.
- Three mutants of the top's whole draw and one of its control draw survive the bench. Whole-draw 18 is proved equal
  at its module's ports, and the others have no answer (R10).
- The bad inputs of the own checks were not part of this run. They were run on the same layouts before it, from
  commit d1a4e61 ("Titlis-CEP checks of our own", Results), and the mutant proofs after it, from the commits that
  added them (R10).
- Commits after dbe0b4c, up to the tag ``v1.0``, change the documents, the run records and the mutant proofs' make
  targets and scripts (``scripts/checks.mk``, ``scripts/mutant_source.py`` and ``tools/``), which ``make signoff``
  and ``make handoff`` do not run. No flow, constraint, RTL or testbench file changed.
