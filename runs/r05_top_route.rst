R05: top clock trees, routing and GDS
=====================================

The top was taken from its netlist to GDS by ``flow/backend_top.mk`` (``make route-top``), in a work folder of its
own and on the views of the routed partition. Placement, tree, global route, detailed route and the stream take
about four minutes on 8 threads. Each stage is a make target of its own with the hooks it reads, so a change
restarts the flow at the stage that it touches. Runs A to H below were made on a netlist of RTL that was still
changing, and runs I to K on the synthesis of the RTL of commit 9b184f0 (30,303 cells).

Partition views
---------------

The views now come from the routed partition (``make abstract-part``). Its wires are extracted with the platform's
rules and each corner's timing view is written in a session of its own, with the wire capacitance that sign-off
uses at that corner (1.12 times the rules' at the slow corner, 0.88 at the fast). The LEF keeps the outline, pins
and obstructions of the placement abstract of R03 and adds every pin's antenna areas. The partition was synthesized
and routed again while this run went on, and the views and everything below come from that route, the one that
the partition's passing sign-off read.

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

The ``clk`` tree runs from the north pin down the column, 4 to 11 cells deep. In run K the builder reached the
four partition pins at 0.81 to 0.84 ns at the slow corner, which with the views' 1.03 ns lands on the top's mean
register arrival of 1.86 ns within 25 ps. Its own report counts the partition pins as sinks and so reads 1.1 ns of
skew. ``pclk`` is two levels in the north band.

=============================================== ============ ============
figure (run K, placement estimates)             slow         fast
=============================================== ============ ============
partition clk pins                              0.81-0.84 ns 0.39-0.42 ns
partition pins plus the views' insertion delay  1.84-1.87 ns 0.83-0.86 ns
mean arrival at the top's registers             1.86 ns      0.85 ns
template SRAM clock pin ahead of the registers  0.30 ns      \-
=============================================== ============ ============

The SRAM tap came 0.30 ns ahead, not 0.5. It takes the best of the tree's nets within 400 um that have room for
one more load, and in this layout that was a leaf net (in run H a level-6 net, 0.45 ns ahead).

Repair after the tree took setup to its margin (WNS 1.37 ns on placement estimates) and put in 256 hold buffers,
most of them on the template SRAM's write data and mask, and repair after global routing 78 more. The hold miss into
the SRAM, -0.718 ns at the fast corner after placement, was +0.064 ns at sign-off in run H (``A_DIN[6]``, library
hold time 0.36 ns). The scan outputs were wired to their ports after placement had buffered the ports, and eight of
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

What was left stood in the column's first 80 um beside u_part1's east pins (``u_dispatch.ing_data`` and
``u_egress.queue_data`` were most of the nets named). The partition's layer adjustments hold back most of Metal2 and
half of Metal3 for its dense rows. The top's rows are half full and its detailed routing takes seconds, so the top
got adjustments of its own (D to G), and the repaired netlist is routed once more in full at the end of the stage
(H), because the repairs re-route only the nets that they touch. That reached 0 once, but the next netlist gave 2
again in the same place. The dispatcher's 308 output registers to the partitions stood along the column's west
edge (x = 2,064 to 2,172 um), so their buses to u_part0 and u_part1 climbed that edge past u_part1's pins, and
those to u_part2 and u_part3 went down past u_part2's. They are now fenced at the east end of the gap (I), from
where the buses cross the open column and turn west at their own partition. The passage under the template SRAM
was then one track short in two gcells, and Metal3 at 0.20 gives it about 13 tracks more (J). The last run (K)
only resizes the scan enable tree (see the sign-off section) and routes as J does.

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
\-  H on the netlist of commit 9b184f0                                  4             2            0 violations
\-  H with narrower supply via stacks (two cuts)                        6             9            rejected
I   dispatcher's output registers fenced at the gap's east end          1             2            \-
J   I with Metal3 at 0.20                                               0             0            0 violations
K   J with the scan enable tree resized                                 0             0            0 violations
=== =================================================================== ============= ============ ==============

Adjustments are for Metal2 to Metal5 in that order. E gave 2 and then 18 on two runs that differed only by the eight
output buffers, so a count of this size moves with any change. F moved the crowding 10 um east and made it worse.
Run K's final route::

  Metal2          346733        156744           45.21%             0 /  0 /  0
  Metal3          527808        115778           21.94%             0 /  0 /  0
  Metal4          540016        230109           42.61%             0 /  0 /  0
  Metal5          555916        102697           18.47%             0 /  0 /  0
  Total          1970473        605328           30.72%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (2217.6, 1670.4) (2246.4, 1699.2) um: 110% of what detailed routing can fill

Detailed route, antennas and GDS
--------------------------------

Before global routing every partition input gets an ``sg13g2_antennanp`` beside its pin and every top gate that a
partition output drives gets one beside it (740 and 496 diodes). In run K global routing's own repair added 22 more,
and the antenna repair after detailed routing found 506 nets over the rule, which it mended with 502 metal jumpers
and 22 diodes. Detailed routing ended with 0 violations and 4,210,204 um of wire in 9 s. Fill is ``sg13g2_fill_*``
only. The stream merges the template SRAM's GDS and the routed partition's, and every top pin lies on the drawing
and the pin datatype of its metal (Metal3 30/2 and Metal4 50/2) with its name on the text datatype. Each standard
cell of the GDS holds its shapes twice, once from the kit's GDS and once from the partition's, one copy over the
other.

The routed top of run K, fill and supply straps hidden: ``cep_top_routed.png`` (since replaced by the top of R12).

Sign-off
--------

Two ``--only timing`` runs and one ``--only layout`` run came first. They found the scan outputs without port
buffers, the merged name of the output buffers and their nets (``Failed to detect width for identifier
\scan_out_0_port``, which stopped the power check), and, on the netlist from before commit 9b184f0, the shift-mode
reset path from ``rst_n`` into the ``pclk`` domain (-4.99 ns against the 8 ns crossing bound), which that commit's
RTL removed. The first whole run on the present netlist then found one scan enable pin over its slew limit::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_egress.beat_data[20]$_DFFE_PP_/SCE 2.541 ns (at most 2.507)

``scan_en`` and ``test_mode`` are constant under the constraints of both modes, so the flow's timing sees no slew on
their trees, and a repair had left an ``sg13g2_buf_1`` on a 1.6 mm branch. Before the last full global route every
buffer and inverter of those trees whose net spans more than 200 um now gets a drive of 4 at least (895 cells in run
K). The whole run of run K (``make signoff-top``, 70 minutes, drc 69 of them)::

  PASS  slack        48 of 48 items passed, 541 s
  PASS  routing      6 of 6 items passed, 1136 s
  PASS  rtl          6 of 6 items passed, 1160 s
  FAIL  gatesim      0 of 18 items passed, 1207 s
  PASS  lvs          11 of 11 items passed, 1846 s
  FAIL  mutants      0 of 2 items passed, 2030 s
  PASS  drc          3 of 3 items passed, 4169 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL cep_top (not signed off): 26 passed; failed: mutants, gatesim, structure, crossings, record

=============================== ============ ===================================================================
figure                          run K        path or note
=============================== ============ ===================================================================
setup, func, slow               +1.242 ns    ``u_dispatch.match[0]`` to ``u_dispatch.target_header[2]``
hold, func, fast                +0.040 ns    ``u_egress.template_word[47]`` to ``template_word[173]`` (scan in)
hold, func, slow                +0.219 ns    ``u_regs.sram_mask[22]`` to the template SRAM's ``A_BM[22]``
removal, shift, fast            +0.007 ns    ``rst_n`` to ``u_core_reset.meta``
clock latency                   2.03 ns      skew 0.201 ns among the top's registers, 0.104 ns at port registers
template SRAM clock lead        0.34 ns      slow corner (0.14 ns at fast), from ``make stages-top``
power                           91.9 mW      IR drop 0.09% (0.9% allowed)
cells                           40,497       946,226 um2, 44.5% of the core less the macros
wire                            4.21 m       0 router violations
=============================== ============ ===================================================================

DRC ran the kit's deck with its extra rules on the merged GDS, with the partitions and the template SRAM as black
boxes that passed in their own runs, and density was not checked. The misses are not in the layout. ``structure``
and ``crossings`` want entries in the top's sign-off configuration (an ``[[allow]]`` for the two low APB address
bits, which the word-addressed registers never read, and the 127 crossings of the top, whose drafts the run wrote
to ``crossings/unlisted.toml``). ``gatesim`` fails in every run at 4 ns, before the testbench asserts reset, on the
partition RTL's assertion of one jitter buffer read at a time (``cep_jitter_buffer.sv:79``), because the top
simulates its partitions as RTL from random and all-ones states. ``mutants`` catches 60% of all mutants (85% asked)
and 55% of the control mutants (70% asked). Each stands in ``signoff/pending``.
``record`` had no row for the top. The row was then written by ``signoff run --only
size,placement,routing,power,timing --record`` on the same layout, whose figures equal the whole run's, and
``record`` itself has not been run against it since.

``make stages-top`` compares each endpoint's setup slack at the slow corner after the tree and at global route with
sign-off's. The worst endpoint at sign-off, ``u_dispatch.target_header[2]``, read 1.96 ns better at global route,
and the dispatcher's and egress's endpoints lead the list. The margins derived from this run are 1.33 ns after the
tree and 2.21 ns at global route, against the planned 0.45 and 0.35 ns. With 1.24 ns of slack at sign-off every
endpoint meets, so an endpoint that meets its margin at global route also meets sign-off here, but only because
none comes near its margin.

Open
----

- The SRAM tap is 0.34 ns ahead of the registers at sign-off (slow), not the 0.5 ns of the plan.
- The shift-mode removal of ``rst_n`` into the core reset synchronizer has 7 ps at the fast corner. The flow
  repairs hold in ``func`` only.
- Global routing is 0 in run K, but within the layouts tried a change of a few cells moved the count by up to
  20, so the zero rests on this layout.
- At the top the global-route estimate reads setup up to 1.96 ns better than sign-off, so its stage margins are
  larger than the partition's (0.98 and 0.92 ns).
- The antenna diodes at the partitions' pins were checked with the stricter antenna deck of the tool notes on
  run G's GDS only, which gave no marker. That deck was not run on run K, nor seen to catch a planted fault.
- Every standard cell of the GDS holds its shapes twice (see above). DRC and LVS passed with it.
