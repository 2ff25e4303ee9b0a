R03: partition abstract and top placement
=========================================

The top (synthesis of its RTL at commit c7f9858: 30,287 cells, 706,078 um2, 9,667 registers,
1,848 clock gates) was taken through floorplan, scan swap, power grid, global and detailed
placement, with the four partitions as their abstract. Every figure below rests on that abstract,
which comes from the placed partition with its clock tree on placement's wire estimates, so all of
them are estimates until the views of the routed partition replace it.

Partition abstract
------------------

``make abstract-part`` writes the LEF and one timing view per corner, each corner in a session of
its own from the functional constraints without the ``set_driving_cell`` lines. The LEF is the
2,040 by 759.78 um partition with 312 pins: the signal pins on Metal3 at the west and east edges,
and 27 VDD and 27 VSS TopMetal1 straps as supply pins. Metal1 to Metal5 are blocked over the whole
partition. TopMetal1 carries no obstruction, so the top can drop vias onto the straps.

====== ======================= ======================= ================================
corner max_clock_tree_path     min_clock_tree_path     clock arrival at register pins
====== ======================= ======================= ================================
slow   1.105 ns                0.547 ns                0.62 to 1.16 ns
typ    0.744 ns                0.356 ns                0.43 to 0.78 ns
fast   0.528 ns                0.245 ns                0.30 to 0.55 ns
====== ======================= ======================= ================================

Tree figures are at the smallest input slew, and the arrivals span the partition's register and
SRAM clock pins. The constraints' 5% derates stay in the views, so the top, which derates again,
counts a partition's output arcs about 5% pessimistically.

Floorplan
---------

The partitions set the height: 4 x 759.78 + 3 x 20 um of channels = 3,099.12 um. They stand R0
against a west strip of 20.16 um, whose 10.56 um of rows hold the 88 line port buffers and
nothing else. Synthesis keeps names only on registers, so the region step sorts registers into
units by name and gives every other cell the unit of most of its neighbours. After the scan swap
that gives these areas:

=================================================== ============== =================================
unit                                                cell area      region
=================================================== ============== =================================
slice p: register slice, egress receive queue p     about 160,000  fence beside partition p
(four)                                              um2 each
dispatcher, egress merge, core reset synchronizer   187,930 um2    unfenced gap at the channel
                                                                   between u_part1 and u_part2
APB slave, crossing, global registers, SRAM logic   about 47,000   fence in the north band
                                                    um2
=================================================== ============== =================================

At the 52% target the column needs (4 x 160,000 + 188,000) / 0.52 = 1,594,000 um2, 513 um over
the 3,109 um from the core's south edge to the band. We took 540.48 um (1,126 sites), which
leaves room for repair and for the cells that join no fence. The fences are sized from their own
area at 52% and stacked outward from the gap, so slices 1 and 2 sit toward the far ends of their
partitions. The band is set by the template SRAM: 10 um keep-out above u_part0, 37 um of rows,
10 um keep-out and the 64.36 um macro, 121.44 um in all. The die is 2,610.24 by 3,228.12 um
(aspect 0.81), against the plan's 2,370 by 2,850, because the top has 2.3 times its planned cells.

Runs
----

All timing is at the slow corner with the partitions' slow view, scan flops and clock gates in,
5% OCV and 0.25 ns of uncertainty, clocks ideal and each partition's clk pin 1.105 ns early.
Overflow is the router's global route on the placed database.

=== ===================================================== ========= ======== ========= ===========
run change                                                WNS (ns)  TNS (ns) overflow  utilization
=== ===================================================== ========= ======== ========= ===========
A   first: SRAM over the column, band 91 um, dispatcher's -1.772    -73.0    \-        \-
    output registers in the slices, partitions' clocks
    ideal
B   output registers with the dispatcher's realignment    -0.253    -5.33    \-        \-
    logic; partition clk pins at -1.105 ns
C   core reset synchronizer moved into the gap            -0.539    -0.54    \-        \-
D   setup repair before legalization                      -0.675    -0.94    \-        \-
E   repair's buffers join the nearest fence; band 121 um  +1.367    0        3,746     \-
F   SRAM moved west of the column                         +1.389    0        327       45.8%
G   band rows stop at the SRAM; column 530 um             +1.366    0        2,809     50.3%
H   column 540 um, SRAM set back 240 um; SRAM straps      +1.091    0        1,038     48.6%
    every 12 um
=== ===================================================== ========= ======== ========= ===========

In A the dispatcher's shift register fanned out to 256 output registers up to 1.5 mm away (-1.77
ns). With those registers beside the realignment logic, the ``ing_*`` wires to partitions 0 and 3
run about 1 mm under the partition's 2.5 ns budget instead, which only flat timing will judge. B
then failed on the core reset's recovery into slice 2, 2.3 mm from the band. C and D showed the
other cause: repair placed buffers over the partitions and outside their fences, and legalization
moved some 1.6 mm (``max displacement 1599.7 u``). In E the band's traffic into the column ran
through the 57 um between the SRAM and u_part0 (``Tightest area (1958.4, 3168.0) ... 200%``).

Run H, after detailed placement (``timing at the slow corner: WNS 1.091 ns, TNS 0.00 ns, 0
endpoints below the stage margin``):

=============================================== =========================================== ======
path                                            what it crosses                             slack
=============================================== =========================================== ======
template SRAM A_DOUT[1] to ``rdata[1]``         the SRAM's read into its capture register   +1.09
``scan_in[10]`` to ``u_part2/scan_in[2]``       north pin down 2 mm of the column           +1.29
``u_egress.phase`` to ``u_egress.beat_data``    egress merge in the gap                     +1.37
=============================================== =========================================== ======

After global placement, before repair, the same run read -1.244 ns on ``u_egress.phase[1]`` to
``beat_data[38]``. Region utilization in H: slices 52.5 to 52.7%, band 43.3%, unfenced 42.9%,
west strip 2.0%, 48.6% over all rows (888,621 um2). ``make check-floorplan-top`` and
``make ci-checks-top`` (both modes) pass on H, as does ``signoff run --early`` on its DEF.
Pictures: ``cep_top_placed.png`` and ``cep_top_placed_congestion.png``. The congestion map is
openroad's own global route, which took 20 minutes and reads the column much nearer its limit than
the router's estimate does. Routing will tell which of the two is right.

Open
----

- Hold was not timed. The flow's repair saw -0.718 ns of hold into the template SRAM's
  ``A_BM`` pins at the fast corner (TNS -236 ns), left to the clock tree stage.
- Overflow of 1,038 remains, 815 of it on Metal3 in the band by the SRAM's east end
  (``Tightest area (1785.6, 3139.2) (1814.4, 3168.0) um: 118%``). Nothing was routed.
- Legalization still moves some buffers up to 539 um.
- The latency on the partitions' clk pins is one figure from the slow view at both corners. The
  top's tree, and a balance against the partitions' real insertion delay, are not built.
- The views carry no shift-mode check beyond the functional constraints they were written with.
- The scan chains 16 to 19 (3,190, 3,191, 3,191 and 95 flops) and the partitions' chains on
  ``scan_out[0]`` to ``scan_out[15]`` were traced by the floorplan check, not simulated.
