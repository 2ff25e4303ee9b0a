R05: top clock trees, routing and GDS
=====================================

The top was taken from its netlist (synthesis of the RTL of commit c7f9858, 30,287 cells) to GDS by
``flow/backend_top.mk`` (``make route-top``), in a work folder of its own and on the views of the routed
partition. Placement, tree, global route, detailed route and the stream take about three and a half minutes on
8 threads. Each stage is a make target of its own with the hooks it reads, so a change restarts the flow at the
stage that it touches.

Partition views
---------------

The views now come from the routed partition (``make abstract-part``). Its wires are extracted with the platform's
rules and each corner's timing view is written in a session of its own, with the wire capacitance that sign-off
uses at that corner (1.12 times the rules' at the slow corner, 0.88 at the fast). The LEF keeps the outline, pins
and obstructions of the placement abstract of R03 and adds every pin's antenna areas. The partition was routed once
more by make after its router options file changed, and the views and everything below come from that route.

====== ============================ ============================ ==================================
corner ``max_clock_tree_path``, R03 ``max_clock_tree_path``, R05 ``min_clock_tree_path``, R05
====== ============================ ============================ ==================================
slow   1.105 ns                     1.026 ns                     0.483 ns
typ    0.744 ns                     0.653 ns                     0.301 ns
fast   0.528 ns                     0.441 ns                     0.199 ns
====== ============================ ============================ ==================================

Figures are at the smallest input slew. The routed tree is 60 to 90 ps shorter than the placement estimate.

Clock trees
-----------

Before the tree the fences of R03 are removed. Every cell has its place by then, and the legalizer keeps a cell
without a group out of every fence, so the tree and repair cells, which join no group, would otherwise have been
moved to the few free rows. The ideal latency that stood on the partitions' clk pins goes too, because the tree
builder takes the insertion delay from each partition's view. The template SRAM comes off the tree and is tapped
afterwards, as in the partition, from the ungated net whose arrival comes nearest 0.5 ns ahead of the registers.

The ``clk`` tree runs from the north pin down the column, 4 to 11 cells deep. The builder reached the four
partition pins at 0.79 to 0.81 ns at the slow corner, which with the views' 1.03 ns lands on the top's mean
register arrival of 1.85 ns within 20 ps. Its own report counts the partition pins as sinks and so reads 1.1 ns of
skew. ``pclk`` is two levels in the north band.

=============================================== ============ ============
figure                                          slow         fast
=============================================== ============ ============
partition clk pins                              0.79-0.81 ns 0.37-0.39 ns
partition pins plus the views' insertion delay  1.82-1.84 ns 0.81-0.83 ns
mean arrival at the top's registers (tree step) 1.85 ns      0.84 ns
template SRAM clock pin ahead of the registers  0.45 ns      \-
=============================================== ============ ============

Sign-off reads a clock latency of 2.02 ns, a skew of 149 ps among the top's registers and 65 ps between its
port registers and the mean.

Repair after the tree took setup to its margin (WNS 1.66 ns on placement estimates) and put in 209 hold buffers,
most of them on the template SRAM's write data and mask. The hold miss into the SRAM, -0.718 ns at the fast corner
after placement, becomes +0.064 ns at sign-off (``A_DIN[6]``, library hold time 0.36 ns) and +0.211 ns at the slow
corner (``A_BM[4]``). The scan outputs were wired to their ports after placement had buffered the ports, and eight of
them met their port bare, which sign-off's first timing run failed (``fail port_buffers: 7 ports meet logic with
no buffer or pad between: scan_out[0], ...``). Each output port whose driver is not a buffer of its own now gets one.

Global route
------------

The Metal3 hot spot of R03 lay in the 57 um between the template SRAM and u_part0, at the SRAM's east end. The
congestion report named the SRAM's write data and mask nets, and the BIST tie-offs. The SRAM's 342 signal pins stand
along its bottom edge between x = 1,331 and 1,535 um, but the 210 tie cells on its BIST inputs stood at x = 2,070
um in the free rows at the top of the column, and their wires ran 600 um west through that passage. A tie cell wired
to the SRAM alone has no neighbour from which the region step could take its unit, so it was left to the placer.
Such ties now join the band, and the band's overflow on Metal3 fell from 815 to 10 with the same settings.

What was left stood in the column beside u_part1's east pins, where the buses to u_part0 pass (``u_dispatch.ing_data``
and ``u_egress.queue_data`` were most of the nets named). The partition's layer adjustments hold back most of
Metal2 and half of Metal3 for its dense rows. The top's rows are half full and its detailed routing takes seconds,
so the top got adjustments of its own. Its last few overflows were left by the repairs after global routing,
which re-route only the nets they touch. A full route of the repaired netlist found none.

=== =================================================================== ============= ============ ==============
run change                                                              overflow,     overflow,    detailed
                                                                        first route   final        route
=== =================================================================== ============= ============ ==============
A   R03 layout, partition's adjustments (0.65, 0.50, 0.15, 0.15)        1,038         \-           \-
B   template SRAM ties join the band (placement only)                   271           \-           \-
C   B with tree, repairs and antenna diodes                             785           726          \-
D   top's adjustments 0.45, 0.30, 0.15, 0.15                            27            23           0 violations
E   Metal4 at 0.10                                                      2 and 20      2 and 18     0 violations
F   E with cells kept 10 um off the partitions' east edge               46            41           rejected
G   Metal2 at 0.40, Metal4 at 0.05                                      1             3            0 violations
H   G with a full route after the repairs                               1             0            0 violations
=== =================================================================== ============= ============ ==============

Adjustments are for Metal2 to Metal5 in that order. E gave 2 and then 18 on two runs that differed only by the eight
output buffers, so figures of this size are within the noise of a single change. F moved the crowding 10 um east
and made it worse. Run H's final route::

  Metal2          346733        163783           47.24%             0 /  0 /  0
  Metal4          540016        238740           44.21%             0 /  0 /  0
  Total          1896876        605536           31.92%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (2174.4, 1929.6) (2203.2, 1958.4) um: 115% of what detailed routing can fill

Detailed route, antennas and GDS
--------------------------------

Before global routing every partition input gets an ``sg13g2_antennanp`` beside its pin and every top gate that a
partition output drives gets one beside it (740 and 496 diodes). Global routing's own repair added 12 more, and the
antenna repair after detailed routing found 454 nets over the rule, which it mended with 453 metal jumpers and 31
diodes. Detailed routing ended with 0 violations and 4,190,057 um of wire in 16 s. Fill is ``sg13g2_fill_*`` only.
The stream merges the template SRAM's GDS and the routed partition's, and every top pin lies on the drawing and the
pin datatype of its metal (Metal3 30/2 and Metal4 50/2) with its name on the text datatype. Each standard cell of
the GDS holds its shapes twice, once from the kit's GDS and once from the partition's, one copy over the other.

The routed top, fill and supply straps hidden: ``cep_top_routed.png``.

Sign-off
--------

Two ``--only timing`` runs and one ``--only layout`` run came before the whole run. Of run H::

  PASS  parasitics   3 of 3 items passed, 199 s
  PASS  electrical   19 of 19 items passed, 199 s
  FAIL  slack        42 of 48 items passed, 201 s
          fail setup/shift/slow_1p08V_125C: -4.9934 ns (at least 0), rst_n to u_apb.u_core_up.meta$_DFF_P_/D
          fail recovery/shift/slow_1p08V_125C: -4.5331 ns (at least 0), rst_n to u_apb.u_core_catch.meta$_DFF_PN0_/RESET_B

=============================== ============ =============================================================
check (func)                    slack        path
=============================== ============ =============================================================
setup, slow                     +0.858 ns    ``u_egress.path_index[0]`` to ``u_egress.fetch_words[2]``
hold, slow                      +0.211 ns    ``u_regs.sram_mask[4]`` to the template SRAM's ``A_BM[4]``
hold, fast                      +0.064 ns    ``u_regs.sram_wdata[6]`` to the template SRAM's ``A_DIN[6]``
=============================== ============ =============================================================

The six shift-mode misses are in the constraints, not the layout. In ``shift`` the core reset ``rst_n`` has the
10 ns input delay of every shift port against ``clk``, and its bypass reaches the core reset's catch registers
in the ``pclk`` domain (``u_apb.u_core_catch`` and ``u_apb.u_core_up``). That is a crossing from ``clk`` to
``pclk``, bounded at 8 ns, which the input delay alone exceeds. The functional constraints cover the same paths
with ``set_max_delay 8.0 -from [get_ports {rst_n presetn}]`` and a 3.5 ns input delay. The layout run passed
placement, grid, macros, antenna and routing (0 violations, 0 opens, 0 shorts).

The whole run's result is in the section below.

Open
----

- Global-route overflow is 0 only after the full route that follows the repairs. The first route and the
  incremental ones after repair leave 1 to 4 gcells a track over, and runs that differ in a few cells moved the
  count between 2 and 20.
- The antenna diodes at the partitions' pins were not checked with the stricter antenna deck of the tool notes.
- The top's endpoint slack by stage (``make stages-top``) was not derived, so the top's stage margins rest on the
  partition's.
- The stage margins in the kit set-up are still the planned ones.
- The layout comes from the netlist of commit c7f9858. RTL changes made since then are not in it.
