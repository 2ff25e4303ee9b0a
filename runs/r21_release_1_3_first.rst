R21: release 1.3, first run from a clean checkout, with every class of path at both grades
==========================================================================================

``make signoff`` ran once, alone, with ``THREADS=8``, in a fresh clone of commit 68e3124 with an empty build folder.
It rebuilt both levels of release 1.3 from the folded RTL, with the spare cells, and took 1 h 11 min (4,238 s). Both
``final.def`` files came out as on the development build of the same commit: 80a55497feec (partition) and
57596c67c9c5 (top). This run is the measurement that the plan asks for before anything is changed.

Run
---

::

  --- cep_part to GDS: pass (392 s)
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off, 115 MHz: pass (601 s)
  SIGNOFF PASS cep_part_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  --- cep_part sign-off, 133 MHz: pass (615 s)
  --- cep_top to GDS: pass (62 s)
  SIGNOFF FAIL cep_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
  --- cep_top sign-off, 115 MHz: FAIL (1242 s)
  SIGNOFF FAIL cep_top_133 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
  --- cep_top sign-off, 133 MHz: FAIL (1234 s)
  SCAN SHIFT PASS: 4 chains, 4838 flops
  SCAN SHIFT PASS: 20 chains, 29111 flops
  XCHECK PASS: cep_top, 70097 checks over 4297 core cycles after reset, 13 APB accesses   (routed netlists)
  flat-timing: FAIL: FLAT TIMING FAIL: setup WNS +0.849 ns (func slow), TNS 0.000 ns; hold WNS +0.069 ns
    (shift fast), TNS 0.000 ns; 2517 drivers without parasitics and 0 with part of them in func slow; ...
  net-capacitance-part: FAIL (listed in signoff/pending): total +0.2%, 69.5% of 3965 nets over 100 um within 10%
  net-capacitance-top: FAIL (listed in signoff/pending): total -3.3%, 57.1% of 10022 nets over 100 um within 10%
  stage-endpoints-part: pass: 0 setup and 0 hold misses among 14482 endpoints; largest optimism +0.706 ns
  stage-endpoints-top: pass: 0 setup and 0 hold misses among 27175 endpoints; largest optimism +0.773 ns
  floorplan-final-part: pass: utilization 54.4%, target 52% within 3 points
  floorplan-final-top: pass: outline 0.81 wide per tall, widest channel 20.00 um, 53.7% of the top's rows
  spare-cells-part: pass: 30 clusters (30 with a flop), 480 spares of 6640.7 um2, farthest cell 182.5 um
  spare-cells-top: pass: 73 clusters (73 with a flop), 1184 spares of 16304.2 um2, farthest cell 184.9 um
  flat-timing-133: FAIL: setup WNS +0.349 ns (func slow) ...; 2517 drivers without parasitics ...
  ir-budget: pass: VDD 0.11%, VSS 0.13% against 3%          ir-budget-133: pass: VDD 0.12%, VSS 0.15%
  mutants of the 1.1 lines: 6 of 6 caught
  ANTENNA STRICT PASS: ... worst metal ratio 194.25 (1915.85, 199.28) in cep_part
  ANTENNA STRICT PASS: ... worst metal ratio 199.98 (2298.01, 55.72) in cep_top
  HANDOFF PASS: 46 views in .../build/handoff, manifest.txt written
  INTERFACE PASS: cep_part outline, 312 pins and 364 pin shapes as in the reference
  INTERFACE PASS: cep_top outline, 371 pins and 454 pin shapes as in the reference
  11 passed, 4 failed

What failed, and why
--------------------

Both top sign-offs failed on ``record`` alone, which holds the main figures within 2% of ``runs/signoff.csv``. The
top's wire length is 4.219 m against the 4.127 m recorded for release 1.0 (+2.2%), and the file held no row for
``cep_top_133`` at all, since release 1.2 signed off the ECO's configuration instead. Every other item of both runs
passed. The figures were recorded again, with ``--record`` on runs of the timing, placement, routing, power, levels,
size and bench checks of the same layouts (a development build of the same commit, whose ``final.def`` files have the
hashes above), and the rows of the 1.1 ECO's configurations were taken out.

Flat timing failed at both grades with its slack met. It counts every driver without parasitics, and the 2,517
drivers that it found are the unconnected outputs of the spare cells (193 of each combinational kind in the four
partitions and the top, 197 buffers and inverters with the west strip's), which have no net to extract. The check
now excuses a driver without a net, as it excuses an unread port, and run again on this build it gave ``FLAT TIMING
PASS`` at both grades with the same slack.

Net capacitance misses at both levels, as listed in ``signoff/pending`` since R06.

Every class of path at both grades
----------------------------------

Worst setup slack by class in ``func`` at the slow corner, the worst of the four mode and corner pairs, from
``make timing-classes``, ``make timing-classes-133`` and the classes of flat timing at each grade:

=========================== =============================== =============================== ==========================================
class                       partition, 115 / 133 MHz        top (views), 115 / 133 MHz      flat, 115 / 133 MHz
=========================== =============================== =============================== ==========================================
inside a partition          +2.317 / +1.122                 \-                              +2.317 / +1.122, ``u_buffer_mgr.fill``
partition to top            \-                              +5.572 / +4.377                 +5.613 / +4.418, ``ing_ready``
top to partition            \-                              +4.469 / +3.274                 +4.463 / +3.268, ``ing_data``
inside the top              \-                              +2.272 / +1.077                 +2.272 / +1.077, ``u_dispatch.match``
SRAM reads                  +1.622 / +0.427                 +1.640 / +0.445 (template)      +1.622 / +0.427, jitter buffer
input ports                 +3.589 / +2.394                 +1.930 / +0.735                 +1.992 / +0.797, ``scan_in[11]``
output ports                +3.364 / +2.169                 +1.826 / +0.631                 +1.877 / +0.682, ``scan_out[14]``
crossings (clk and pclk)    \-                              +5.675 / +5.175                 +5.675 / +5.175, ``u_apb.result_error``
resets                      +2.670 / +2.170                 +1.390 / +0.890                 +0.849 / +0.349, ``rst_n`` into ``u_part3``
=========================== =============================== =============================== ==========================================

No class fails at either grade, at either level or in flat timing, so no timing ECO is made and the stage endpoint
check reads each level's own whole sign-off run. Against release 1.2 (R15) the 1.1 counter is no longer the top's
worst path: it is an ordinary gated register now, and the top's worst at 133 MHz is the template SRAM's read
(+0.445 ns). The partition's SRAM read has +0.427 ns (+0.370 in 1.2). The reset removal into a partition is the worst
flat path and lost 0.14 ns against 1.2 (+0.349 ns against +0.487 ns at 133 MHz). The spare flops lengthened the
partition's tree: sign-off reads its latest clock arrival at 1.195 ns against 1.139 ns in 1.2. The cause of the
0.14 ns lost on the reset path was not read further. Hold is +0.070 ns in the partition, +0.085 ns at the top and +0.069 ns in flat
timing (``shift``, fast corner), against +0.053, +0.045 and +0.046 ns in 1.2.

Other figures
-------------

================================= ===================== =====================
figure                            115 MHz               133 MHz
================================= ===================== =====================
partition setup / hold WNS        +1.622 / +0.070 ns    +0.427 / +0.070 ns
top setup / hold WNS              +1.355 / +0.085 ns    +0.444 / +0.085 ns
top ``shift`` setup               +5.675 ns             +5.175 ns
power, top (partition)            94.22 (18.20) mW      109.18 (21.11) mW
static drop, summed, VDD / VSS    0.11% / 0.13%         0.12% / 0.15%
================================= ===================== =====================

The hand-off views keep every pin and the outline of release 1.2 at both levels; their Liberty figures changed
("Titlis-CEP integration notes", section "Release 1.3").

Not run
-------

The bad inputs of the own checks and of the hand-off, which ``make signoff`` does not run. They ran on the build of
the release run R22.
