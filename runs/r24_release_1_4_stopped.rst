R24: release 1.4 run from a clean checkout, stopped
===================================================

``make signoff`` ran with ``THREADS=8`` in a fresh clone of commit 7ec918c with an empty build folder. It was
stopped by hand 62 minutes in, during the partition's 133 MHz sign-off, because the whole run would have ended after
the session's time limit. The partition's routing now takes 35 minutes (7 in release 1.3), and the rest of the run
needs about an hour more.

::

  --- cep_part to GDS: pass (2107 s)
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off, 115 MHz: pass (1129 s)
  --- cep_part sign-off, 133 MHz: FAIL (550 s)      stopped
  --- cep_top to GDS: FAIL (3 s)                    stopped

What it shows: the partition's ``final.def`` from the clean checkout is 557280e306e0, the same as the development
build's (R23), and its whole 115 MHz sign-off passes there with the figures recorded from that build. The top was not
built from the clean checkout, so release 1.4 has no clean-checkout run of the top, and no run of the bad inputs on
its build. The sign-offs of both levels at both grades, the own checks and the hand-off were made on the development
build instead (R23).
