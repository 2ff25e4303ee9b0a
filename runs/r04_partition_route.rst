R04: partition clock tree, routing and sign-off
===============================================

The partition was taken from its netlist to GDS with the back end of commit 34b9170 (``make route-part``), and the
whole sign-off was run on the result (``make signoff-part``). The back end runs in its own work folder and takes
about two and a half minutes on 8 threads, detailed routing three seconds of it. A whole sign-off run takes 37
minutes on a quiet machine, most of it DRC with the extra rules.

Three full runs were made, because the RTL moved under the first two:

===== =================================== ===========================================================================
run   layout                              sign-off
===== =================================== ===========================================================================
1     RTL before c7f9858, no port buffers FAIL: electrical, structure, rtl, record, and the placeholder bench
2     RTL of c7f9858, flow of 34b9170     FAIL: only the placeholder bench (bench, coverage, mutants, gatesim, power, ir)
3     RTL of 8b6863c, flow of 34b9170     SIGNOFF PASS, 28 checks passed
===== =================================== ===========================================================================

Clock tree
----------

With the earlier settings (``CTS_BUF_DISTANCE`` of 100 um, no bound on skew, SRAM clock pins on the tree) the tree
report read 822 ps of skew on this placement, and 878 ps on the smaller outline before. The arrivals at the
single sinks showed that the registers were never the problem. The 4,796 registers spread by only 93 ps at the
slow corner. The report's skew came from the four SRAM clock pins, which the tree builder had clocked 0.37 to
0.78 ns ahead of the registers of its own accord, because it spends skew on the SRAM read paths unless told
otherwise. The buffer distance made the tree 14 to 20 cells deep, because a repeater went in every 151 um on the
way from the east pin to the west end, and the latency rose to 2.5 ns.

We took the distance out, bounded the tree's skew at 0.1 ns (a router option, in ``tools/backend.mk``) and took
the strips off the tree before it is built (``flow/cep_part/sram_detach.tcl``). After the tree,
``flow/cep_part/sram_clock.tcl`` gives each column of two strips one ``sg13g2_buf_16`` in the band between their
clock pins. It is fed from the ungated, upright net of the tree whose arrival comes nearest 0.5 ns ahead of the
mean register leaf at the slow corner. Both columns took level-2 nets of the tree.

=========================== ==================== ==================== ===========================
figure (slow corner)        earlier settings     no buffer distance   run 3
=========================== ==================== ==================== ===========================
tree report latency         1.71 to 2.53 ns      0.69 to 1.51 ns      1.13 to 1.22 ns
tree report skew            822 ps               815 ps               95 ps (strips left out)
cells deep                  14 to 20             3 to 8               6
register arrival spread     93 ps                108 ps               105 ps at sign-off
SRAM clock ahead of         0.37 to 0.78 ns      up to 0.77 ns        0.47 to 0.50 ns at sign-off
registers
=========================== ==================== ==================== ===========================

The first two columns come from trial builds on the same placement, which are not part of the flow. In run 3
sign-off reads a clock skew of 105 ps (``clock_skew_ns``), 52 ps between the port registers and the mean
(``port_skew_ns``) and a latency of 1.10 ns. At the fast corner the strips lead by 0.19 to 0.23 ns.

Routing, fill and GDS
---------------------

Global routing left no overflow (24.8% of the resources used, Metal3 the fullest at 41%). Detailed routing ended
with 0 violations and 1,429,720 um of wire. Antenna repair put in 6 diodes after detailed routing, and none is
left. Fill is ``sg13g2_fill_*`` only. The GDS is streamed by KLayout with the platform's layer map, which writes
every pin shape on the drawing datatype as well as the pin datatype (Metal3 30/0 and 30/2, TopMetal1 126/0 and
126/2) and its name on the text datatype. A KLayout script found no pin shape outside drawn metal.

Sign-off
--------

Run 1 failed in four checks that the flow could mend:

* ``electrical: port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]``. The chains are
  stitched after placement buffers the ports, so ``scan_in[2]`` met its flip-flop bare, and the other scan inputs
  had only hold cells. ``port_buffers.tcl`` now buffers every read input whose loads are not one buffer, before
  the repair after the tree.
* ``structure: unread_input: ... ing_keep[0]``. Keep bits are contiguous from lane 0, so bit 0 carries nothing and
  synthesis drops its register. It is listed under ``[[allow]]`` with that reason.
* ``rtl: 203 of 4351 registers' next states differ from the RTL``. The RTL had changed (commit c7f9858) after the
  netlist was made, so run 2 was made from a new one.
* ``record``. Runs 2 and 3 were made with ``--record``.

In run 2 the bench, coverage, mutants, gatesim, power and ir checks failed only because the partition's bench
entry was still a placeholder. The partition testbench then landed, and ``--only function`` and
``--only layout`` passed on the layout of run 3 before run 3 itself. Run 3::

  PASS  slack        42 of 42 items passed, 620 s
  PASS  clocks       10 of 10 items passed, 956 s
  PASS  mutants      2 of 2 items passed, 1451 s
  PASS  lvs          10 of 10 items passed, 1525 s
  PASS  drc          3 of 3 items passed, 3086 s
  SIGNOFF PASS cep_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=============================== ============ ============ ============
figure                          run 1        run 2        run 3
=============================== ============ ============ ============
setup WNS, slow (ns)            +1.642       +1.587       +1.633
hold WNS, all modes (ns)        +0.032       +0.010       +0.030
cell area (um2)                 487,566      488,892      488,943
utilization (plan's figure)     52.6%        52.7%        52.8%
power, workload (mW)            \-           \-           17.8
static drop, worse rail         \-           \-           0.06%
=============================== ============ ============ ============

The worst setup path is always an SRAM read into its capture register. The worst hold in runs 2 and 3 is the
removal check of ``rst_n`` at the reset synchronizer in ``shift``, which the flow does not repair. In ``func`` the
worst hold is an SRAM data input at the fast corner, +0.065 ns in run 3. Two mutants survived in run 3, within
sign-off's bars (``u_packetizer.send_restart`` and ``u_depacketizer.b_reach``), and still want better tests.

Stage margins
-------------

The runs have no repair after routing, so the setup slack of each endpoint after the tree (placement estimates
after the tree's repair), at global route (global-route estimates after that stage's repair) and at sign-off
(sign-off's own extraction, read by ``flow/stage_slack.tcl``, which gives sign-off's worst endpoint to 0.1 ps)
can be compared directly. ``make stages-part`` writes the tables and ``flow/stage_margins.py`` the figures below.
Optimism is a stage's slack less sign-off's, at the same endpoint.

============= ===== ======== ======== ======== ===================== ==========
stage         run   mean     p99      max      max within 0.4 ns     margin
                                               of the worst
============= ===== ======== ======== ======== ===================== ==========
after tree    1     -0.078   0.417    0.725    \-                    0.98
after tree    2     -0.092   0.231    0.392    0.010                 0.64
after tree    3     -0.077   0.234    0.547    0.012                 0.80
global route  1     -0.000   0.280    0.468    \-                    0.72
global route  2     0.024    0.277    0.535    0.032                 0.79
global route  3     0.021    0.302    0.665    0.024                 0.92
============= ===== ======== ======== ======== ===================== ==========

Figures are in ns over 14,416 to 14,452 endpoints. Run 1's tables were replaced before the fifth column was
added. The margin is the sign-off uncertainty of 0.25 ns plus the
largest optimism, so that an endpoint meeting it at that stage also meets sign-off. The largest optimism never
sits on the critical paths. The 256 SRAM read paths, within 0.4 ns of the worst, read the same at every stage to
within 32 ps. It sits on long west-to-east nets driven by small cells, such as the depacketizer's ``wr_data``
and the stage-4 transfer into ``u_line_out.s4_byte`` (2.75 ns at global route, 2.22 ns at sign-off in run 2). On
those nets routed capacitance is 10 to 25% above the global-route estimate, and a 1x driver turns that into up to
0.14 ns a stage. This agrees with the RC fit, which has 44% of the nets over 100 um within 10% against the 95% asked.

Over the three runs the derived margins are 0.98 ns after the tree and 0.92 ns at global route, against the
planned 0.45 and 0.35. The kit set-up still uses the planned values. With 1.59 ns of slack at every stage none of
them changes this layout, and the aim of the requirements (every endpoint that meets its margin after global
routing also meets sign-off before post-route repair) holds here for any margin.

Weaknesses and what was not checked
-----------------------------------

* The flow repairs hold in ``func`` only. The removal of ``rst_n`` at the reset synchronizer in ``shift`` had
  10 ps in run 2 and 30 ps in run 3 at the fast corner.
* Repair reads the SRAM Liberty's ``A_DOUT`` limit of 6.4e-14 pF and puts an ``sg13g2_buf_1`` between every read
  data pin and its capture register, about 0.1 ns on the partition's worst path.
* The derived margins are not yet in the kit set-up.
* Density rules were not checked (``drc: density was not checked``), and the strips are black boxes to DRC and
  LVS.
* The runs' layouts are not kept. ``make route-part`` rebuilds them, and the back end gave the same wire length
  twice from the same netlist.

Picture of the routed partition of run 3, with fill and supply straps hidden: ``cep_part_routed.png`` (since replaced
by the partition of R12).
