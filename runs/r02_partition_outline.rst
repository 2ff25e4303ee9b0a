R02: partition placement and its outline
========================================

The partition (synthesis of commit 428c780, 17,656 cells) was taken through floorplan, scan
swap, power grid, global and detailed placement on the planned core of 2,030 by 650 um. Placement
met timing easily, but the cells did not fit the utilization target.

========================= ==================== ====================
figure                    core 2,030 x 650 um  core 2,030 x 752 um
========================= ==================== ====================
placed cells              21,444               21,488
cell area (um2)           464,192              464,134
utilization (plan)        64.5%                50.1%
sign-off utilisation_pct  80.6%                69.7%
WNS, global placement     +1.258 ns            +1.262 ns
WNS, detailed placement   +1.253 ns            +1.256 ns
TNS                       0                    0
========================= ==================== ====================

Utilization is the plan's figure, cell area over core area less the four SRAMs. The growth from
synthesis (368,801 um2) to placement is scan flops (+69,600 um2), repair buffers (+20,000 um2)
and tie cells (+5,800 um2). The plan's 52% had been sized from 17,000 cells of 22 um2 with no
allowance for scan.

The core was raised to 199 rows (752.2 um) and kept at 2,030 um wide, which brings the placed
utilization to 50.1% and leaves a few points for the clock tree and hold repair. Raising the
height rather than the width keeps the die near four by five and widens the band between the
strip rows from 267 um to 369 um, which is where every byte crosses the partition. The worst
path at placement is the SRAM read into its capture register (``u_jitter_buffer.g_sram[2]``
A_DOUT to ``rdata``, +1.26 ns); the worst logic path starts at the depacketizer's write valid
(+1.61 ns).

Pictures of the placed partition: ``cep_part_placed.png`` and ``cep_part_placed_congestion.png``
(openroad's own global route estimate). Not yet run at this outline: clock tree, routing and any
sign-off check beyond the early one.
