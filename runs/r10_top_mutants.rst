R10: surviving mutants of the top
=================================

Sign-off draws 30 mutants over all of the top's RTL and 20 more in its control logic, and runs the top testbench on
each. Before this work, on commit 88ff147 (the R06 testbench with the transmit pointer vectors of 02a1a93), four
mutants of the whole draw and two of the control draw survived. Control mutant 111, which R06 still
listed, is caught by the ``txptr`` run since 02a1a93. Each survivor was answered with a test at the pins where we
found an input that shows it, and otherwise with an attempt to prove it equal to the RTL. The RTL and the draw did
not change.

Survivors and their answers
---------------------------

The changes are quoted from ``mutants/mutants.csv`` of the sign-off run on 88ff147.

=========== ============================================================== =============================================
mutant      change                                                         answer
=========== ============================================================== =============================================
all 0       ``cep_packetizer.sv:371``: a constant bit inverted in the      no test; the proof ended without an answer,
            restart branch, so a restart sets                              so it stays a survivor
            ``u_part2.u_packetizer.acc_alarm`` instead of clearing it
all 1       ``cep_part.sv:502``: ``u_part1.evt_rx_lost`` is never reset    no test; the proof ended without an answer,
                                                                           so it stays a survivor
all 18      ``cep_packetizer.sv:192``: ``u_part0.u_packetizer.put_neg``    proved equal at the packetizer's ports
            is never reset
all 30      ``cep_buffer_mgr.sv:368``: bit 1 of the write select of        caught by ``+test=order``
            ``u_part3.u_buffer_mgr.acc_upper_low`` stuck at 1, which
            writes the low half of path 11's upper sum on every path's
            sample
control 101 ``cep_buffer_mgr.sv:626``:                                     no test; the proof ended without an answer,
            ``u_part1.u_ptr_gen.just_ack[2]`` stuck at 0 where it clears   so it stays a survivor
            ``request`` in ``u_part1.u_buffer_mgr``
control 104 ``cep_packetizer.sv:516``: ``pop`` read as 0 in ``abort`` of   caught by ``+test=disable``
            ``u_part1.u_packetizer``
=========== ============================================================== =============================================

New tests
---------

Mutant 30 lets path 11 read the low half of its upper fill sum from whichever path of partition 3 sampled last. The
error in the average is some tens of bytes, and its sign depends on the other paths' sums, so only a fill close to the
threshold shows it. The ``order`` run now plays paths 9 to 11 in partition 3, path 10 with the widest window (4,095) so
that its sums differ most from path 11's. Once all three play, path 11's average fill is measured at the pins and its
window is set 8 bytes below it. The buffer's own average lay 28 bytes below the one at the pins, because it counts a
packet some 300 cycles after the far end sends it, so this leaves it about 20 bytes below the threshold. For ten frames
no justification may then follow, and ``JUSTIFICATIONS``, ``UNDERRUN`` and ``OVERRUN`` must read 0. We read the buffer's
sums in a simulation whose testbench looked inside the design. That testbench was a scratch copy and is not committed.

Mutant 104 aborts a packet whose first word leaves in the very cycle that its path is disabled. The word goes out
with its start flag and the rest is dropped, so the egress joins it to the next packet of the partition. The new
``disable`` run makes path 3 a VC-4 with 261-byte payloads, which ends one payload in every row of the line, so its
packets start exactly 1,080 cycles apart. After each enable it waits for one packet at the pins and disables the path
a number of cycles before the next one is due. A packet that was sent moves the next disable one cycle earlier and one
that was dropped moves it one cycle later, so that 16 disables keep crossing the start. Each packet must be whole,
start when due or not at all, and at least one must be sent and one dropped.

Both catches were shown in the simulator, on the mutated top that sign-off draws (one mutant switched on) and on RTL
copies with the mutant written in by ``scripts/mutant_source.py``. ``make mutant-tests`` repeats the second kind.

=============== ========== ============================================================================ ==========
mutant          run        first lines of the failing run                                               RTL
=============== ========== ============================================================================ ==========
all 30          order      ``ERROR at 1061272.9 ns: path 11, fill 20 bytes below the threshold: 1       BENCH PASS
                           decrements, 0 increments``, ``BENCH FAIL (2 errors)``
control 104     disable    ``ERROR at 100730.1 ns: TX path 3: egress packet of 281 bytes`` (three       BENCH PASS
                           times), ``BENCH FAIL (3 errors)``
=============== ========== ============================================================================ ==========

Proofs
------

The proofs are the targets of "Titlis-CEP checks of our own", Proofs for surviving mutants, each run as ``make
mutant-proof-NAME``. Each synthesizes the mutant and compares it with the RTL from two ticks in reset, every input
free after them. Only exit 0 passes.

============== ============ ===================================================== ============================
NAME           mutant       verdict                                               checker time (budget)
============== ============ ===================================================== ============================
put-neg        all 18       exit 0, equivalent from the reset with registers      3 s (900 s)
                            unpaired, certificate accepted
bad            bad input    exit 1, not equivalent, as it must be                 1 s (900 s)
acc-alarm      all 0        exit 2, inconclusive: no relation between the         925 s (1,200 s)
                            registers found
just-ack       control 101  exit 2, inconclusive: no relation between the         998 s (1,200 s)
                            registers found
rx-lost        all 1        exit 1, not equivalent: differs at ``A_DIN[35]`` of   489 s (1,800 s)
                            ``u_regs.u_template.u_macro`` in frame 1 after the
                            reset, with only the partitions as black boxes
rx-lost, by    all 1        exit 1 at ``A_DIN[35]`` and ``A_DIN[32]`` in frame    840 s and 836 s (1,200 s)
hand                        1, with registers that power up alike on both sides
                            and two ticks or one tick of each clock in reset
rx-lost        all 1        exit 2, inconclusive: no difference and no relation   1,202 s (1,500 s)
                            found, with ``cep_regs`` also a black box
============== ============ ===================================================== ============================

The first proof of all 1 was refused on the write data pins of the template SRAM in the first frame after the reset.
Those pins are driven by registers without reset (``sram_wdata`` in ``cep_regs``), whose two halves hold the same word
and are merged by synthesis, while the reference keeps them apart and each may power up with any value. The mutant does
not reach them. Two hand-edited runs of the same job, in which registers without reset power up alike on both sides (the
checker then also requires the netlist to match every value of an unknown in the reference), with two ticks or with one
tick of each clock in reset, were refused on the same pins. The target now keeps ``cep_regs`` as a black box too,
compared at its pins, and that proof found no difference but ended without an answer at its budget.

The proofs of the packetizer ran with 1 checker thread beside the sign-off run of 88ff147, the others alone with 4
threads (2 each for the two hand-edited runs). The checker took about 2.2 processor cores on the one-thread job of
``acc_alarm`` (34 min of processor time in 15.5 min), so that job and the sign-off run beside it used more than the
four threads allowed for a while.

Why no test was found for the others:

* All 0 changes only the first payload after a restart of its path. The same restart puts the path's pointer
  interpreter into loss of pointer for at least three frames, and in loss of pointer every byte of the path carries
  the alarm flag, so that payload has its L bit set anyway. The checker found no relation that shows this within its
  budget, because it needs the interpreter's frame count and the packetizer's byte count together.
* All 1 shows only while the partition's reset is low, and the top's counters are then in reset too, since both
  resets fall at once and the partition's is released two cycles later. With ``test_mode`` at 1 the synchronizers
  are bypassed, and a reset pulse shorter than a clock cycle right after a loss can leave the stale bit for the top
  to count. The interface defines no function in test mode, so we wrote no test there.
* Control 101 keeps path 2's justification request after the pointer generator has made it. The generator then
  waits for three more frame strobes, while the fill average is evaluated every 1,566 played bytes (two frames), and
  each evaluation replaces the request. In four frames the path plays about 3,130 bytes, so an evaluation always comes
  first, and bytes and frame strobes both follow ``line*_out_req``, so no input at the pins separates them. This is an
  argument, not a proof: the checker found no relation within its budget.

Sign-off mutant check
---------------------

``signoff run signoff/cep_top.toml --only bench,coverage,mutants`` before and after:

======================== ======================================== ========================================
                         88ff147 (nine runs)                      e0c0d50 (ten runs)
======================== ======================================== ========================================
whole draw               26 of 30 caught (86.7%), 1 proved        27 of 30 caught (90.0%), 1 proved
                         equivalent, 1 set aside                  equivalent, 1 set aside
control draw             18 of 20 caught (90%), 2 proved          19 of 20 caught (95%), 2 proved
                         equivalent                               equivalent
survivors                all 0, 1, 18, 30; control 101, 104       all 0, 1, 18; control 101
bench                    nine runs pass, 29.9 s of processor      ten of the twelve runs allowed pass, 32.6
                         time                                     s of processor time against 40 s
coverage                 99.46% of lines, 99.26% of branches      99.82% of lines, 99.39% of branches
======================== ======================================== ========================================

The bench and coverage figures of e0c0d50 come from a run of ``--only bench,coverage,mutants`` whose mutant check was
stopped at 14:19 by a SIGTERM from outside the run, while it compiled its bench. The mutant check was then repeated on
the same tree with ``--only mutants`` (1,252 s). The processor times are the sum of the runs' own reports, taken
while other jobs shared the machine.

Not done, and weaknesses
------------------------

* Sign-off still lists whole draw 0, 1 and 18 and control draw 101 as survivors, since it does not read these
  proofs. Of them only 18 is proved equal. 0, 1 and 101 have neither a test nor a proof, and the reasons above for
  them are arguments. Both bars pass without them (27 of 30 and 19 of 20).
* The catch of whole draw 30 rests on one false decrement in ten frames. The window is placed from a lag of about
  28 bytes between the buffer's count and the pins, read in these runs, and the mutant's error depends on the
  neighbours' sums. A change of the ``order`` run's timing can lose the catch, although the check of the RTL stays
  valid.
* The catch of control 104 rests on 3 of the 16 disables landing in the cycle of a packet's first word. The
  disables follow the packet start, but which of them land depends on the phase of the APB crossing.
* The proofs hold ``scan_en`` and ``test_mode`` at 0 and say nothing of test mode.
* The mutant bench of the run on 88ff147 was compiled from a testbench that already held the new egress bookkeeping
  and the unused ``disable`` task, because those edits were made while that run was going. Its nine runs were those
  of the design description, and all passed.
* The gate-level runs of sign-off (``gatesim``) were not run on the new testbench, and neither was the partition's
  sign-off, since no file of the partition's bench changed.
