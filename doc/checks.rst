============================
Titlis-CEP simulation checks
============================

Every flip-flop of Titlis-CEP is on a scan chain, and every control output is to be 0 or a known value from the
moment a reset acts. Two short simulations of our own check both beside the sign-off command: a shift through every
scan chain of a placed level, and a four-state run of the RTL from X. Both use the kit's cell and SRAM models, take a
few seconds, run outside CI and fail when they cannot run. Each has a bad input that it must reject, with its own make
target. Their files are ``scripts/checks.mk`` and the ``scripts/`` files it names, and their output goes to
``build/simcheck/``.

Scan shift simulation
=====================

A partition holds four chains on ``clk``, chains 0 to 3 at its own scan ports, stitched by location after global
placement. The check reads the placed database of the flow (``3_5_place_dp``), writes its netlist and traces each
chain from its ``scan_out`` port back through the scan data pins, buffers and inverters to its ``scan_in`` port. The
trace must reach ``scan_in`` of the same index, find every scan flip-flop on exactly one chain, find as many chains
as the level is built with, and agree with the chain lengths that the stitch step printed in its log. It writes the
lengths, the order of each chain and a wrapper that ties every functional input of the level to 0.

The netlist then runs from X with the kit's cell models and without specify blocks. ``scan_en`` and ``test_mode`` are
held at 1, the clock runs at 25 MHz, and ``rst_n`` is pulsed low through the test-mode reset bypass before the shift.
A chain of length L gets 0011 repeated for L bits, then the marker 11101000, then 24 more bits of 0011. Each bit must
leave the chain exactly L shifts after it entered, so every bit on ``scan_out`` from shift L on is compared with the
bit that went in L shifts earlier, and the testbench reports where the marker came out. An X or Z, a wrong bit or the
marker at any other count fails the chain. A chain with an odd number of inverters is compared inverted.

The clock gates need care here. The kit's model of ``sg13g2_slgcp_1`` is a latch that is open while CLK is low,
followed by an AND with CLK. The testbench therefore starts the clock low with ``scan_en`` already at 1, so that every
gate has latched its test enable before the first rising edge. In a run without delays, a flip-flop behind a gate also
sees its edge one gate later than the flip-flops on ``clk``, which could let a bit slip through two flip-flops at once.
Such a slip shortens the chain as measured, so the exact lengths below show that no link lost a bit to it.

================================ ======= ====== ===== ============================================================
run                              chains  flops  time  result
================================ ======= ====== ===== ============================================================
``make scan-shift-part``         4       4,796  2 s   ``SCAN SHIFT PASS``: each chain 1,199 flops, marker after
                                                      1,199 shifts, 1,231 bits compared
``make scan-shift-part-bad``     4       4,796  2 s   rejected as it must be: chain 1 gives the marker after 1,198
                                                      shifts with 615 wrong bits, chains 0, 2 and 3 pass
``make scan-shift-top``          \-      \-     \-    not run: the top has no placed database and no stitched chains
================================ ======= ====== ===== ============================================================

Figures are from these targets on the partition placed from the 17,656-cell netlist, with a 4-thread simulation.
Two probes outside the targets were also run. A netlist in which one clock gate had its test enable tied low
failed on chain 3, so the test enables of the gates are covered. The database after the clock tree, built in a copy of
the flow, passed with the same figures, so the clock tree buffers did not upset the run.

The bad case is made at run time by ``scripts/scan_break.tcl``. It copies the good netlist and moves the scan data
pin of the flop after the middle of chain 1 onto the net that feeds the middle flop's scan data pin, so the chain
passes the middle flop by and is one flop short. The target passes only if the simulation fails with exactly that
message for chain 1 and passes the other three chains.

The top's chains 0 to 15 run through the partitions, 16 to 18 through the top on ``clk`` and 19 on ``pclk``.
``make scan-shift-top`` reads the top's placed database (``SCAN_TOP_ODB``) and counts each passage through a
partition with the length found for that partition chain above, so its simulation loads the partition's netlist
with the top's. Both clocks are driven from one 25 MHz clock. The target is written as a second call of the same
steps and fails with ``SCAN SHIFT NOT RUN`` until the top has a placed database with 20 stitched chains. Its tracing
through a hardened block has been tried only on a small netlist written for the purpose outside the repository,
with one partition and two chains.

The check leaves out:

* the state that the reset bypass gives each flop, since the first L bits out are not compared.
* capture, which runs with ``scan_en`` at 0, and every delay, which static timing in the ``shift`` mode covers.
* the netlist after routing. The target reads the placed database, and ``SCAN_PART_ODB`` can name another.

Run it from the checkout with ``make scan-shift-part`` and ``make scan-shift-part-bad``. The first builds the placed
partition when it is out of date.

Four-state reset check
======================

This check runs the RTL of ``cep_top`` with all its units, the SRAM models and the kit's clock gate model, and
separately ``cep_part`` alone, for about 4,000 core cycles from X. Inputs stay at known values throughout: 0 for data
and valids, 1 for ``pkt_out_tready`` and ``egr_ready``, the settings at their register reset values. ``clk`` runs at
115 MHz and ``pclk`` at 50 MHz. Outputs are sampled at each falling edge of their own clock. The rules come from
"Titlis-CEP interfaces", sections "Reset of one domain alone" and "The first access after a reset".

============= ============================================ =======================================================
phase         stimulus at the top                          checked
============= ============================================ =======================================================
both resets   ``rst_n`` and ``presetn`` low for 40         0 on every ``line<p>_out_*``, ``pkt_in_tready``,
              ``pclk`` cycles                              ``pkt_out_tvalid``, ``apb_pready``, ``apb_pslverr``
                                                           and ``apb_prdata``
core reset    ``presetn`` released, one read of ``ID``     0 on the same core outputs. The read ends in its first
                                                           access cycle with ``apb_pslverr`` at 1 and read data 0.
running       ``rst_n`` released, 13 APB accesses, path 0  known values on every ``line<p>_out_*``,
              enabled for about 2,000 cycles, then         ``pkt_in_tready``, ``pkt_out_tvalid``, ``apb_pready``
              disabled                                     and ``apb_pslverr``. ``ID``, ``LABEL_OFFSET`` and a
                                                           template word read back as expected.
============= ============================================ =======================================================

``pkt_out_tlast`` and ``scan_out`` must be known in every phase. ``pkt_out_tdata`` and ``pkt_out_tkeep`` are
checked while ``pkt_out_tvalid`` is 1 and ``apb_prdata`` while ``apb_pready`` is 1, since the specification defines
them only then. An access that gets no ``apb_pready`` within 200 cycles ends the run.

The partition alone has one reset phase, in which ``line_out_*``, ``ing_ready`` and ``egr_valid`` must be 0, and a
running phase in which they must be known. ``egr_sop``, ``egr_eop``, every ``evt_*`` output and ``scan_out`` must be
known in both, and ``egr_data``, ``egr_keep`` and ``egr_path`` whenever ``egr_valid`` is 1. While it runs, every path
is enabled, then VC-4 and long payloads are set, then every path is disabled again.

============================== ================================================================== =======
run                            result                                                             time
============================== ================================================================== =======
``make xcheck-part``           ``XCHECK PASS``: 76,931 checks over 4,000 core cycles after reset  1.0 s
``make xcheck-top``            ``XCHECK PASS``: 74,509 checks over 4,297 core cycles after reset, 1.3 s
                               13 APB accesses
``make xcheck-part-bad``       rejected as it must be: ``line_out_spe`` is X from the first        1.0 s
                               check in reset, 4,049 failed checks
``make xcheck-top-bad``        rejected as it must be: ``pkt_out_tlast`` is X from the first       1.3 s
                               check in reset, 4,413 failed checks
============================== ================================================================== =======

The bad cases are made at run time by ``scripts/drop_reset.tcl``, which copies one RTL file without one assignment
of its reset branch: ``line_out_spe <= 1'b0;`` in ``cep_line_out`` and ``pkt_out_tlast <= 1'b0;`` in
``cep_egress``. The assignment must occur exactly once in the file, so an edit of the RTL that moves it stops the
target instead of quietly testing something else.

The check leaves out:

* registers whose X does not reach an output in the run. No line byte, packet or frame marker is sent, so the
  datapaths and the SRAM contents behind them stay idle.
* each reset alone in mid-traffic and the first access after ``presetn``, which the top testbench's reset runs
  are for.
* the netlist, in which synthesis may resolve an X differently from the RTL.

Figures are from these targets on the RTL as it stood when this page was written.

Run it with ``make xcheck`` (both levels) and ``make xcheck-part-bad`` and ``make xcheck-top-bad``, or all three bad
cases with ``make simcheck-bad``. Each testbench ends itself with a watchdog, and the simulator is stopped after
``SIM_LIMIT`` seconds (600) in any case.
