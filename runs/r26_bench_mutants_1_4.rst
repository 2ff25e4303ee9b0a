R26: the benches' checks for the release 1.4 survivors
======================================================

The partition bench and the top bench got checks for the mutants that survived the draws of R23 in the repaired lines
(commits 9fbed73 to 8b9edf6 and 0c4db32 to 46c0c98, merged in e53f537). The RTL, the layouts and the constraints are
release 1.4's. On commit e53f537 the sign-off command's function checks ran for each level, with 3 cores each and
beside the release run R25, each into a folder of its own
(``signoff run signoff/cep_part.toml --only design,bench,coverage,mutants -j 3 --out ...`` and the same for
``cep_top``). A run of the mutants check alone on 96557e1, before the new checks, left R23's survivors at the same
lines, so the draws name the same mutants.

::

  cep_part  design 14/14, bench 15/15, coverage 100% lines (1,595) and 100% branches (545)
            mutants 96.7% (29 of 30), control 95% (19 of 20)
            survivor 27 (all): rtl/cep_packetizer.sv:506 'path_of(send_slot) == INDEX_W'(k)' stuck at 1
            survivor 91 (control): rtl/cep_depacketizer.sv:340 a_valid inverted, in the logic of b_reach
  cep_top   design 14/14, bench 16/16 (note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow)
            coverage 99.8% lines (2,296 of 2,300) and 99.4% branches (837 of 842)
            mutants 90% (27 of 30), control 95% (19 of 20)
            survivors 0, 1 and 18 (all) and 101 (control), as in R10

What changed against R23:

* Partition control 93 (the live test of a packet in flight stuck at 1) is caught by ``reset_cfg``: a packet of a
  path is held half-way through ``ing_*`` after its header was classified, ``cfg_long`` (and later ``cfg_vc4``)
  changes, and no receive event may follow for the rest of that packet.
* ``egress_stall`` now disables path 2 while path 1's packet is picked for sending and held by a low ``egr_ready``, and
  that packet must still leave whole. Survivor 27 is not caught by it. In the draw the stuck comparison is the one for
  path 0 only, so the mutant differs from the RTL only while the sending slot names a path 3, which a partition of
  three paths never picks. A model-checking probe outside the project's checks (in a scratch folder, not committed)
  proved, from reset and with every input of ``cep_packetizer`` free, that the slot's path is never 3 and that the
  mutant's ``send_restart`` equals the RTL's. No project check repeats that proof.
* Survivor 91 is not caught and not proved. The header pipeline holds one header at a time, so the mutant's
  ``b_reach`` differs only when ``cfg_vc4`` changes at the edge that ends a header's stage A; that edge comes a cycle
  after every path of the partition was dropped, and the same edge makes the packet a start, which sends no learn. A
  probe that swept a ``cfg_vc4`` change from 12 cycles before to 20 cycles after a header that carries a J1 met that
  alignment twice, each time as a start, and the ports of the RTL and of a copy with the mutant did not differ. An
  equivalence proof on the depacketizer had no answer after 600 s.
* The top bench has a twelfth run, ``follow``: the far end moves J1 by 100 to 700 bytes on all four lines (two VC-4
  paths and six STS-1 paths of partitions 2 and 3) and each line output must follow it once, with one pointer with NDF
  enabled. Top survivors 3 and 108 of R23 are caught. The run adds about 4 s; the sign-off command noted 67 s for all
  twelve runs on a machine loaded by R25, over its advice of 40 s.
