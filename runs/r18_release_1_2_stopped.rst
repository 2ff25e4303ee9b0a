R18: release 1.2 run from a clean checkout, stopped at the session limit
========================================================================

``make signoff`` ran with ``THREADS=8`` in a fresh clone of commit 741b268 (the head after 6f3ab1e, whose later
commits change only documents), placed beside the project's home, with an empty build folder, on a newly provisioned
machine (15 cores of a 2.0 GHz Xeon, 48 GiB). CI ran beside it for its first 16 minutes. The run was stopped after
2 h 56 min (10,568 s), in the 133 MHz sign-off of the 1.1 top, because the working session had reached its time limit
for landing. It is the first run of ``make signoff`` with the timing-only run of the 1.0 top, but it did not reach
that step.

Run
---

Step lines as the run printed them, up to the stop::

  --- cep_part to GDS: pass (1306 s)
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off, 115 MHz: pass (2254 s)
  SIGNOFF PASS cep_part_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off, 133 MHz: pass (2186 s)
  --- cep_top to GDS: pass (158 s)
  eco frozen list: 77 exceptions cover the 94 new registers, clock buffers and removed cells of
    .../cep_eco/changes.tsv, and nothing else
  --- release 1.1 ECO: pass (99 s)
  release 1.2: the partition of 1.0 (96038f5c1c97) and the top of 1.1 (736c824872b3), signed off at both grades
  --- release 1.2 layouts: pass (1 s)
  SIGNOFF PASS cep_top-eco: 32 passed; not applicable: rebuilt, faults
  --- top sign-off, 115 MHz: pass (3582 s)
  === top sign-off, 133 MHz                      (stopped here)

The strict antenna decks, started in the background, finished before the stop::

  ANTENNA STRICT PASS (partition): 0 gates or shapes over the allowance, worst metal ratio 196.09 (844 s)
  ANTENNA STRICT PASS (top, merged): 0 gates or shapes over the allowance, worst metal ratio 199.96 (2,119 s)

All three ``final.def`` files came out with their released hashes: 96038f5c1c97 (partition), a6deeed1f770 (1.0 top)
and 736c824872b3 (1.1 top).

Figures
-------

The three sign-off runs that finished printed the same figures as R17:

================================= ===================== =====================
figure                            115 MHz               133 MHz
================================= ===================== =====================
partition setup / hold WNS        +1.565 / +0.053 ns    +0.370 / +0.053 ns
partition power                   18.07 mW              20.95 mW
top setup / hold WNS              +1.411 / +0.045 ns    not reached
top power                         93.32 mW              not reached
================================= ===================== =====================

Time
----

This machine took 2.5 times as long as R17's for the partition's flow (1,306 s against 514, with CI beside it) and
about three times as long for each sign-off run. The sign-off command's ``drc`` item took most of each run: 2,244 s
and 2,176 s for the partition, 3,572 s for the top at 115 MHz. From the steps that finished, the whole run would take
about 4 h 20 min here, inside the five hours asked, against R17's 1 h 46 min.

Not run
-------

The 133 MHz sign-off of the 1.1 top, the timing-only run of the 1.0 top and the stage endpoint checks, scan shift,
the four-state reset checks, the own checks of both grades, the 1.1 mutants and ``make handoff``. R17 is still the
last release run that reached them. Release 1.2 therefore still lacks one clean ``make signoff`` that runs to its
end with the step added at 6f3ab1e.
