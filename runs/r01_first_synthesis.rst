R01: first synthesis and the choice of CEP_PATHS
================================================

The whole RTL was synthesized at the slow corner with the project's synthesis script, registers
kept, once for each value of ``CEP_PATHS``: the partition on its own and the top with the
partition as a hardened block. The first pass (RTL of commit 43f5a5c) inferred no clock gates,
because the constraints that synthesis read carried the reset ports' exceptions, which made every
enable look untimed. With those lines left out of synthesis's copy (commit 428c780) the same RTL
was synthesized again.

=========== ==================== ==================== ============ ========= =========
CEP_PATHS   partition cells      partition cells      partition    partition top cells
            (no gates, 43f5a5c)  (gated, 428c780)     area (um2)   gates     (gated)
=========== ==================== ==================== ============ ========= =========
3           24,148               17,656               368,801      726       30,287
2           21,042               15,332               324,339      635       24,763
1           17,973               12,851               279,744      544       19,140
=========== ==================== ==================== ============ ========= =========

Cells are standard cells plus the four SRAMs (partition) or the template SRAM and the four
partition instances (top). Areas are standard-cell area without macros. With three paths the
partition holds 4,796 registers and the top 9,667. The worst slack that synthesis estimates
(ideal clock, fan-out wires) is -0.07 ns for the partition and +1.38 ns for the top at three
paths.

``CEP_PATHS`` stays at 3: 17,656 cells is the count nearest the planned 17,000 (1 and 2 give
12,851 and 15,332). The partition therefore serves three STS-1 paths or one VC-4, as planned.

The top is planned at 13,000 cells and comes out at 30,287 with its function complete, 2.3 times
the plan. Sequential cells are most of it: 9,667 registers, of which the per-partition egress
receive queues (four of 10 words), the ingress queue, the boundary registers on the top's side
of every partition port and 2,496 counter bits are the bulk. Nothing is padded or cut. The
plan's north band and east column are sized again from this count.

At 368,801 um2 of cells the partition's core of 2,030 by 650 um is 51.3% full before scan and
the clock tree. Scan flops add about 15 um2 to each of the 4,796 registers and the tree and
repair about 15%, so about 69% is expected at the end against the 52% target. The partition's
outline is re-derived from this in the plan.
