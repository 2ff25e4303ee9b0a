R16: first release 1.2 run, stopped on the top's power record
=============================================================

``make signoff`` ran with ``THREADS=8`` in a fresh clone of commit df98afc placed beside the project's home, with an
empty build folder. CI ran beside it for its first ten minutes. It was stopped by hand during the 133 MHz sign-off of
the top, once the 115 MHz sign-off of the top had failed, because a release run must pass whole.

Run
---

::

  --- cep_part to GDS: pass (583 s)
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS cep_part_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_top to GDS: pass (78 s)
  eco figures: 245 cells added (goal 400 at most), 72 removed, 0 resized, 0 moved (goal 0), about 433 nets
    rerouted (goal 1500 at most), die 2610240 x 3228120 database units as at the start
  eco frozen list: 77 exceptions cover the 94 new registers, clock buffers and removed cells of
    .../cep_eco/changes.tsv, and nothing else
  release 1.2: the partition of 1.0 (96038f5c1c97) and the top of 1.1 (736c824872b3), signed off at both grades
          note: each cep_part counts with the 20.95 mW of its own run
  FAIL  record       16 of 17 items passed, 0 s
          fail power_mw: 104.84, recorded as 93.317 (within 1.87)
  SIGNOFF FAIL cep_top-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

All three ``final.def`` files came out with their released hashes (partition 96038f5c1c97, 1.0 top a6deeed1f770,
1.1 top 736c824872b3), and both partition runs passed, the 133 MHz one with its recorded figures.

Cause and fix
-------------

The 115 MHz top read the 133 MHz partition run. The top's ``levels`` check and its power take each partition's run
from ``build/signoff`` when the ``[[macro]]`` names none, and both partition runs judge the same GDS and RTL, so the
command took the later one, at 20.95 mW a partition instead of 18.07 mW. Four partitions make the 11.52 mW between
104.84 and 93.32 mW. In R14 only one partition run existed, and in R15 the grade's configuration already named the
grade's run. The development build had no fresh 115 MHz run of the top, so the mix-up first showed here.

Commit 10f54ca names the partition run of each grade under the partition's ``[[macro]]`` (``report``) in
``signoff/cep_top.toml`` and ``signoff/cep_top_eco.toml``, and the grade generator maps it to the 133 MHz run. A
``--only power,levels`` run of the 115 MHz top on the development build then gave 93.317 mW, as recorded, with each
partition at 18.07 mW. Run R17 is the release run made after the fix.

=============================== ================== ==================
figure, 115 MHz top             R16                after the fix
=============================== ================== ==================
partition run read              ``cep_part_133``   ``cep_part``
power, typical, workload        104.84 mW          93.317 mW
``record``                      fail               pass (R17)
=============================== ================== ==================

Not run because the run was stopped: the rest of the 133 MHz sign-off of the top, the own checks and the hand-off.
