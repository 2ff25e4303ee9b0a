============================
Titlis-CEP integration notes
============================

Titlis-CEP is delivered as one hard block, ``cep_top``, of 2,610 by 3,228 um. It holds four hardened partitions
(``u_part0`` to ``u_part3``, one per OC-3/STM-1 line, north to south) and the top logic with the packet ports, the APB
registers and the counters. The line ports are on the west edge in partition order, the packet ports at the middle of
the east edge, and APB, clocks, resets and scan on the north edge. The behaviour at the pins is specified in
"Titlis-CEP interfaces" and the structure in "Titlis-CEP plan".

Views
=====

================================ ================================= ====================================== ===========
view                             level                             corners or modes                       status
================================ ================================= ====================================== ===========
GDS                              ``cep_top`` with the partitions   \-                                     not built
                                 and SRAMs merged
netlist (Verilog, scan stitched) ``cep_top``, ``cep_part``         \-                                     not built
LEF abstract                     ``cep_top``, ``cep_part``         \-                                     not built
Liberty timing view              ``cep_top``, ``cep_part``         slow (1.08 V, 125 C), fast (1.32 V,    not built
                                                                   -40 C)
SPEF                             ``cep_top``, ``cep_part``         slow, fast                             not built
SDC                              ``cep_top``, ``cep_part``         ``func``, ``shift``                    not written
================================ ================================= ====================================== ===========

The ``cep_part`` views are for a team that re-closes the top. A chip that places ``cep_top`` as it is needs only the
top's views. The Makefile is to build every view from a clean checkout, and the flow with its kit set-up and the
run records go with them.

None of the layout views exists yet. No level has been synthesized, placed, routed or signed off, so every size and
figure on this page is a planned value.

Clocks and resets
=================

=========== ============ ============ ================================================================
port        ``func``     ``shift``    notes
=========== ============ ============ ================================================================
``clk``     115 MHz      25 MHz       core clock, timed at 8.695 ns with 0.25 ns setup uncertainty
``pclk``    50 MHz       25 MHz       APB clock, asynchronous to ``clk``
``rst_n``   \-           \-           core reset, active low
``presetn`` \-           \-           APB reset, active low
=========== ============ ============ ================================================================

The block is constrained with ``sg13g2_buf_8`` driving each clock pin, ``sg13g2_buf_4`` driving the other inputs
and 20 fF on every output. Each partition builds its own ``clk`` tree and the top balances against it. The insertion
delay of the whole block will be in the top's Liberty view, and the chip must balance its own ``clk`` registers
against it.

Both resets assert asynchronously and are released through synchronizers inside the block, so the chip may release
them at any time. Each can be applied alone, and the outcome (including what the APB side returns while the core is in
reset) is given in "Titlis-CEP interfaces", sections "Reset of one domain alone" and "The first access after a reset".
Neither reset clears the template SRAM, so software must write the templates after power-up.

Port budgets
============

Budgets are input and output delays against the named clock, counted from the mean clock arrival at the block's
registers.

=================================================== =========== =========== ===========
ports                                               clock       ``func``    ``shift``
=================================================== =========== =========== ===========
``line<p>_*``                                       ``clk``     3.5 ns      10 ns
``pkt_in_*``, ``pkt_out_*``                         ``clk``     4.3 ns      10 ns
``apb_*``                                           ``pclk``    9 ns        10 ns
``rst_n``, ``presetn``, ``scan_*``, ``test_mode``   see below   3.5 ns      10 ns
=================================================== =========== =========== ===========

The last row is timed against the clock of the logic that each port reaches (``pclk`` for ``presetn`` and chain 19,
``clk`` for the rest).

Line ports
==========

The line ports pass the top on buffers only. The registers that sample ``line<p>_in_*`` and ``line<p>_out_req`` and
drive ``line<p>_out_*`` are inside the partitions, so the fixed latency counts at the top's pins: a request sampled at
``clk`` edge t gives a byte that loads at edge t+7. The framer must be on the same ``clk`` and request at most one byte
every 4 cycles.

Packet ports and registers
==========================

``pkt_in_*`` and ``pkt_out_*`` are 64-bit AXI4-Stream, lane 0 first. ``pkt_in_tready`` and ``pkt_out_tvalid`` are 0
while the core is in reset.

The APB slave is APB4 with a 12-bit byte address and 32-bit data. Every access crosses to ``clk`` and back, so it takes
several ``pclk`` cycles and ends with ``apb_pready``. The register map is in "Titlis-CEP interfaces", section
"Registers". A path is brought up by writing its transport header into the template window, then ``LABEL_OFFSET``,
the path's ``LABEL``, ``HEADER_LENGTH``, ``JB_CENTRE`` and ``JB_WINDOW``, and last ``PATH_CTRL`` with the enable
bit. A path should be disabled before its template is rewritten.

Power
=====

The supply nets are ``VDD`` and ``VSS`` at 1.2 V, and the SRAMs' array supply joins ``VDD`` inside the block. The
block's supply pins are its TopMetal2 straps, which cover the whole block. Below them the partitions use TopMetal1
and Metal5 for power, and signals use Metal1 to Metal5 at both levels. The chip should therefore route no signals over
the block.

The static drop inside the block is held to 2.9% of the supply (2.0% in a partition and 0.9% at the top), measured
with an ideal supply at the TopMetal2 straps. The chip's own drop up to those straps adds to it.

Scan
====

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. In ``shift`` both ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz from their own ports. Capture runs with ``scan_en`` at 0 and is timed
with the functional constraints. ``test_mode`` also bypasses the reset synchronizers, so the resets come straight from
the pins in test. Clock gates take ``scan_en`` on their test enable.

========== ============ ==================================
chains     clock        where
========== ============ ==================================
4p to 4p+3 ``clk``      partition p (p = 0 to 3)
16 to 18   ``clk``      top
19         ``pclk``     top
========== ============ ==================================

Chains never mix clocks. In the layout of run R06 every partition chain holds 1,202 flops, chains 16 and 17 hold
3,190, chain 18 holds 3,192 and chain 19 holds 95. A chain through partition p is the partition's chain alone, since
the top adds no flop to it.

The SRAMs are not on the chains, and their BIST ports are tied off inside the wrappers. The chip cannot reach them
with a memory BIST through this block.

Delivery
========

``make signoff`` builds every view from the repository (GDS, netlists, LEF and the partition's Liberty for three
corners, SPEF, and the SDC files under ``constraints/``). The views are not kept in the repository. Run R06 gives the
figures: a die of 2,610 by 3,228 um, 30,298 cells at the top's synthesis and 17,751 in each partition, 92.2 mW at the
typical corner on the workload, and a partition clock insertion of 0.56 to 1.12 ns at the slow corner (0.25 to 0.48
ns at the fast). The RTL is frozen at commit 9b184f0.

Not yet delivered:

* pads, bumps or a package model, so the supply drop is measured from ideal sources at the straps.
* a test program. The chains are proved by a shift simulation, not by ATPG patterns.
