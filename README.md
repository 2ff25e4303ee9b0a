# Titlis-CEP

Titlis-CEP is the SONET/SDH circuit emulation over packet (CEP, RFC 4842) engine of a utility and railway access
chip. It carries four OC-3/STM-1 lines, each as three STS-1 paths or one VC-4, across a packet network and back, on
one core clock in IHP SG13G2, signed off at two grades, 115 MHz and 133 MHz, on the same layout. Each line has its own hardened partition (`cep_part`, four SRAMs) that turns
line bytes into CEP packets and plays received packets back onto the line with a fixed 7-cycle latency. The top
(`cep_top`) dispatches ingress packets by label, adds transport headers from a template SRAM on egress and holds the
APB registers and counters.

![Release 1.4: the routed partition, the four SRAM strips north and south of its logic (run R23, the layout that R25 rebuilt)](runs/cep_part_routed_1_4.png)

![Release 1.4: the routed top with the four partitions, the template SRAM and the east column (run R23)](runs/cep_top_routed_1_4.png)

Release 1.4 (commit 7ec918c) repairs four faults of release 1.3's RTL and changes nothing else ("Titlis-CEP design
review", rows 39 to 42). A playing path now follows a far-end J1 that moved, with a new pointer and NDF. A path that a
change of `cfg_long` or `cfg_vc4` drops is seen as dropped by every unit in that cycle. Only one cleared register
stands behind the template SRAM's inputs, so a core reset can no longer send a pending template write to another
word. H3 of a path in path AIS is all ones. Each repair has a test that fails on release 1.3's RTL: runs of the
partition bench, and a structural check of the top's netlist for the template SRAM, which no simulation without
delays can show. The repairs add 285 registers a partition against its 30 spare flops, so both levels were rebuilt
from the RTL by the release 1.3 flow with its settings, constraints, pins and outline ("Titlis-CEP plan", section
"Release 1.4: RTL repairs on a new layout"). `make signoff` in a fresh clone of commit 96557e1, whose sources, flow
and constraints are those of 7ec918c (run R25, "R25: release 1.4 from a clean checkout"), rebuilt both levels to the
hashes of the development build (run R23) and gave SIGNOFF PASS for `cep_part`, `cep_part_133`, `cep_top` and
`cep_top_133` with the figures of R23, the project's own checks at both grades with R23's results, and the hand-off
views, whose partition comparison fails (below). The project counts the design as signed off only when one clean run
also meets both flow targets. The net capacitance target is missed at both levels after three recorded attempts, and
the partition's routed utilization is now 57.2% against 52% within 3 points (see "Open items" and `signoff/pending`).

## Targets

Figures are from run R23, the development build of release 1.4 (layouts 557280e306e0 and 134578949e08), with the
whole sign-off of each level at each grade; the clean-checkout run R25 rebuilt both layouts to the same hashes and its
sign-offs passed with every recorded figure within the sign-off command's bounds. Coverage and mutants are from R26,
the benches of commit e53f537.
Where the grades share a figure, the 133 MHz column says so.

| target | required | 115 MHz grade | 133 MHz grade | from |
|---|---|---|---|---|
| core clock, slow corner with 5% OCV | 8.695 ns or 7.5 ns, 0.25 ns setup and 0.05 ns hold uncertainty | partition: setup WNS +1.590 ns, hold +0.039 ns; top: setup +1.572 ns, hold +0.076 ns | partition: setup +0.395 ns; top: setup +0.580 ns; hold the same | sign-off, every mode and corner |
| crossings and resets | `set_max_delay` at most 8.0 ns or 7.5 ns, both modes | 8.0 ns, met | 7.5 ns, met | sign-off `sdc`, `slack`; flat timing |
| flat timing across the hierarchy | both modes, slow and fast | setup +1.180 ns (func, slow), hold +0.040 ns (func, fast) | setup +0.395 ns (func, slow), hold +0.040 ns | `make flat-timing`, `flat-timing-133` |
| line byte latency | 7 cycles for every byte | 7 on every byte of the workload (`FIGURE line_latency_cycles 7`) | 7, the bench at 7.5 ns | top bench `+test=workload` |
| 522-byte payload with its header on `pkt_out_*` | at most 71 cycles | 71 (`FIGURE packet_cycles 71`) | 71 | top bench `+test=workload` |
| full scan | every flop on a chain, shift at 25 MHz | 20 chains, 30,251 flops through the partitions, spare flops included; partition 4 chains, 5,123 flops | the same (shift runs at 25 MHz in both grades) | `make scan-shift-part`, `scan-shift-top` |
| four-state reset check | no X on a control output after reset | pass on the RTL of both levels and on the routed netlists (4,297 core cycles) | pass at 7.5 ns (4,329 core cycles) | `make xcheck`, `xcheck-layout`, `own-checks-133` |
| clock gating | gated enables | 759 gates over 3,553 bits (partition), 1,852 over 8,275 (top) | the same | synthesis (`tools/README.rst`) |
| partition utilization | 52% | 57.2% routed: **missed** (listed; 54.4% in 1.3) | the same | `make floorplan-final-part` |
| spare cells | clusters on a 200 um rule, the sizing case within 300 um, at most 0.8 point (partition) and 1 point (top) | 30 clusters in the partition, 73 and 4 strip sets at the top; every cell within 185 um; the case within 300 um at the register block and the buffer manager, not anywhere (532.7 and 572.9 um) | the same | `make spare-cells-part`, `-top` |
| outline and pins | about 4 wide by 5 tall; die area goals of 1,565,000 um2 (partition) and 8,505,000 um2 (top); the pins of release 1.2 | 2,610 x 3,228 um (0.81); 1,549,951 and 8,426,168 um2; pins and outline as in 1.2 | the same | sign-off `goals`, `make floorplan-final-top`, `make interface-compare` |
| channels between partitions | at most 30 um | 20 um, no cells | the same | `make floorplan-final-top` |
| routing layers | signals Metal1 to Metal5; partition grid Metal5 and TopMetal1, top grid TopMetal2 | sign-off routing, DRC and LVS pass | the same | sign-off |
| power, typical corner, workload | reported | 98.85 mW (partitions 19.43 mW each) | 114.55 mW (partitions 22.53 mW each) | sign-off `power` |
| static IR drop | under 3% per rail, shared 2.0% partition and 0.9% top | summed 0.15% (VDD) and 0.17% (VSS) | summed 0.18% and 0.19% | sign-off, `make ir-budget`, `ir-budget-133` |
| net capacitance after global route | within 5% in total, 10% on 95% of nets over 100 um | total +0.0% (partition) and -4.6% (top); 68.5% of 4,136 and 53.1% of 9,935 long nets within 10%: **missed** | the same layouts and figures | `make net-capacitance-part`, `-top` |
| endpoints meeting the stage margin at global route also meet sign-off | every endpoint | partition: 0 misses of 15,370, largest optimism 1.060 ns; top: 0 misses of 27,168, largest optimism 0.932 ns | not repeated: a new period moves both slacks alike | `make stage-endpoints-part`, `-top` |
| stage margins | derived from measured optimism | 1.18 ns at placement and after the tree, 1.07 ns at global route | the same (the layouts are 115 MHz builds) | R11, `make stage-margins` |
| coverage and mutants | 90% lines and branches; 85% of mutants, 70% of control mutants | partition 100%/100%, mutants 96.7%/95%; top 99.8%/99.4%, mutants 90%/95%; 6 of 6 mutants of the 1.1 lines caught | the same benches at 7.5 ns pass | sign-off, `make mutants-1-1` |
| strict antenna deck | ratio at most 200 (220 allowed for this deck) | no gate over the allowance; worst metal ratio 194.71 (partition), 199.74 (top, merged) | the same GDS | `make antenna-strict-part`, `-top` |
| size | 17,000 cells a partition, 13,000 at the top | 18,406 and 30,430 at synthesis, `CEP_PATHS` = 3 | the same | sign-off `size` |

Run records are in `runs/` (the table of runs lists them); each names the commit it was made from. The correlation
record ("Titlis-CEP correlation record") holds the wire values, the net capacitance attempts, the measured optimism
and the comparison of the views with flat timing behind these figures.

## Releases

Releases are named by their commit; a fresh clone has no tags. Releases 1.0 to 1.2 are built from their own commits,
since release 1.3 took the 1.1 ECO stage out of the flow: `git checkout c82dd8d` and `make signoff` rebuild release
1.2 with the 1.0 layouts and the 1.1 ECO, as its run R19 did.

**Release 1.0: commit 12b3526** (tag `v1.0` where a clone has it, as an extra). It holds the frozen RTL, both
testbenches, the constraints of both modes, the layout flow of both levels with its kit set-up, the post-route ECO
stage, the hand-off views (`make handoff`), the project's own checks and the correlation record. Its release run R12
was made from commit dbe0b4c, whose flow is the same, and signs both levels off with the sign-off command from a clean
checkout; its layouts are known by the SHA-256 of their `final.def`, 96038f5c1c97 (partition) and a6deeed1f770
(top). It is not signed off by the project's own definition, since the net capacitance target is missed.

**Release 1.1: commit b678e85.** It adds the `SHORT_PACKETS` register at 0x010 and leaves `UNKNOWN_LABEL` to the
packets whose whole label matches no enabled path ("Titlis-CEP interfaces", section "Releases"). It is made as a
functional ECO on the routed 1.0 top: `eco/release_1_1.patch` changes the RTL, the testbench and the reference model
in a copy under the build folder, and `make eco-top` rebuilds nothing of 1.0 but checks both 1.0 `final.def` hashes,
takes the registers to change from an equivalence comparison, copies their cones into the routed database, places the
new cells beside their logic with every 1.0 cell locked, hangs the new flops on clock leaves with free slots or new
buffers, lengthens scan chain 18, routes incrementally and runs the post-route stage ("Titlis-CEP plan", section
"Changes after freeze"). The partitions do not change, and no pin changes. Run R14 is its release run: SIGNOFF PASS for
the ECO's configuration (`signoff/cep_top_eco.toml`) and both 1.0 levels, every own check of the ECO layout, and the
1.1 views from `make handoff`. R13 records the first ECO run. Like 1.0, it is not signed off by the project's own
definition, since the net capacitance target is missed.

**Release 1.2: commit c82dd8d.** It adds a 133 MHz grade (7.5 ns) to the layouts of release 1.1, which do not change
("Titlis-CEP plan", section "Release 1.2: the 133 MHz grade"). The grade's constraints, design descriptions and
sign-off configurations are generated by `scripts/grade.py` from the 115 MHz files (the `clk` period in `func` and
every `set_max_delay` at 7.5 ns), and `make grade-check` compares them with their sources and the 115 MHz constraints
with release 1.0's. R15 measured every class of path at 7.5 ns at each level and in flat timing: none fails, the
worst being the 1.1 counter at +0.216 ns, so no timing ECO was made and `make release-1-2` only checks that the
shipped layouts are the 1.0 partition (96038f5c1c97) and the 1.1 top (736c824872b3). Run R19 is its release run:
SIGNOFF PASS at both grades for both levels, the own checks at both grades with the top's stage endpoint check, and
the hand-off views with an SDC for each grade. R17 (from 10f54ca) gave the same figures but left that endpoint check
not run, since `make signoff` no longer signed off the 1.0 top whose timing it reads; commit 6f3ab1e added a
timing-only run of that top. R18 was stopped at a session limit before reaching it. Like 1.0 and 1.1, it is not
signed off by the project's own definition, since the net capacitance target is missed.

**Release 1.3: commit de10d1e.** A full-layer revision of both levels ("Titlis-CEP plan", section "Release 1.3:
full-layer revision with spare cells"). `rtl/`, `tb/` and `model/` are release 1.0's with the 1.1 patch applied, so
the `SHORT_PACKETS` register is part of the sources and gets a clock gate, and the 1.1 ECO stage with its patch and
configurations left the flow. Both levels are rebuilt from the RTL with the settings, margins and constraints of
release 1.2, and `flow/spare_cells.tcl` places spare-cell clusters on a lattice over each level's free rows after the
first global placement: 30 in each partition and 73 at the top, each with 13 gates, a delay cell, a scan flop with its
multiplexer and its own ties, and a buffer and an inverter beside each partition's line ports in the top's west strip.
R21 measured every class of path at both grades before anything was changed, and none failed. Its top sign-offs
failed only on `record`, whose figures were those of release 1.0, and its flat timing counted the spares' unconnected
outputs as drivers without parasitics; both were mended. Run R22 is the release run: SIGNOFF PASS for `cep_part`,
`cep_top`, `cep_part_133` and `cep_top_133` on one `final.def` per level (80a55497feec and 57596c67c9c5), every own
check but net capacitance, and the hand-off views with both SDCs, the spare-cell lists and the comparison with release
1.2. Like the releases before it, it is not signed off by the project's own definition, since the net capacitance
target is missed.

**Release 1.4: commit 7ec918c.** It repairs four faults of release 1.3's RTL: a playing path follows a far-end J1
that moved, a path dropped by a change of `cfg_long` or `cfg_vc4` is seen as dropped by every unit in that cycle,
`tpl_read` and `tpl_addr` lost their clear so that a core reset cannot send a pending template write to another
word, and H3 of a path in path AIS is all ones ("Titlis-CEP interfaces", section "Releases"). The partition bench's
runs `rx_sts1`, `rx_vc4`, `reset_cfg`, `tx_sts1` and `tx_vc4` test the first, second and fourth, and fail on release
1.3's RTL, and `make tpl-reset-check` fails on its netlist. The change adds 285 registers to each partition, far more
than its 30 spare flops, so no metal-only change was possible and both levels were laid out anew by the release 1.3
flow (R23); no ECO script or patch belongs to this release. R23 signs both levels off at both grades on the
development build. The clean-checkout run R24 was stopped after the partition's 115 MHz sign-off; R25, from commit
96557e1 (only documents and records differ from 7ec918c), rebuilt both levels to R23's hashes and signed both off at
both grades, with the own checks and the hand-off views as in R23. The partition's hand-off comparison fails, for a cause now read (below). Later
commits add bench checks for the mutants that survived in the repaired lines (R26) and change no source, flow or
constraint. Like the releases before it, it is not signed off by the project's own definition.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cep_pkg.sv` holds `CEP_PATHS` |
| `tb/` | the self-checking top testbench (`cep_top_tb`) and the partition testbench (`cep_part_tb`) |
| `model/` | the reference model (`cep_ref.py`) and the Murphi models of the receive ordering rules |
| `tests/cases/` | vectors and bad inputs the project writes, with their generators, and release 1.2's interface tables |
| `constraints/` | SDC by level and mode (`func`, `shift`), the 133 MHz grade's generated from them (`*_133_*.sdc`), and the SHA-256 of release 1.0's |
| `flow/` | the layout flow's settings and Tcl hooks for both levels, the spare-cell step (`spare_cells.tcl`), the kit set-up generator and the post-route ECO stage |
| `scripts/` | CI steps, the grade generator (`grade.py`), the floorplan and spare-cell checks, the interface comparison, timing by class of path, the scan shift and reset simulations |
| `signoff/` | sign-off configurations of both grades, locked limits and the list of open items (`pending`) |
| `designs/` | design descriptions read by the sign-off command, the grade's with the core clock at 7.5 ns |
| `doc/` | specification (`interface.rst`, `plan.rst`), design review, integration notes, model and check notes, and the correlation record (wire values, net capacitance, stage margins, views against sign-off) |
| `runs/` | run records, figures and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the tools named in `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off. The test command is

    make ci

which runs the reference model's self-test, `signoff run --only lock,design,bench,coverage` for both levels (with
mutants on the partition's bench), the 133 MHz grade's files against their sources (and a drifted source that must
fail) and `signoff run --only lock,design,bench` of both grade configurations with the benches at 7.5 ns, the six
mutants of the 1.1 lines on the top bench (and an unchanged line that must survive), the partition through global and
detailed placement with its checks (unmatched constraints, unconstrained endpoints, macros, supplies, floorplan, scan
and spare-cell targets, and their bad inputs), an equivalence proof of the placed partition against the RTL, and
`signoff run --early` on the placed partition and on the top's netlist, and the check of the reset clears behind the
template SRAM on the top's netlist with its bad input. The sign-off command's bench checks run side by side. It took 4 minutes (251 s) on 8 threads from a clean clone of commit d12aafc with an empty home folder and a bare `PATH`, with `lock` comparing the locked limits (260 s on 6 threads at de10d1e, beside the release run R22, and 16 minutes at 64bc374, with the top bench's twelve runs, beside the last hour of R25).
Other targets:

| target | what it does |
|---|---|
| `make place-part`, `make route-part`, `make signoff-part` | partition through placement, to GDS, and its whole sign-off |
| `make abstract-part`, `make place-top`, `make route-top`, `make signoff-top` | partition views for the top, the top through placement and to GDS, and its whole sign-off |
| `make signoff` | the release from a clean checkout: both levels from the RTL to GDS, the sign-off command on each at both grades one at a time, the project's own checks at both grades, the mutants of the 1.1 lines, timing by class of path and the hand-off views, with the strict antenna decks in the background |
| `make signoff-part-133`, `make signoff-top-133` | each level's sign-off at 133 MHz (`signoff/cep_part_133.toml`, `cep_top_133.toml`) |
| `make own-checks-133`, `make timing-classes`, `make timing-classes-133`, `make grade-check` | flat timing, the IR budget and the reset check at 133 MHz; each level's timing by class of path at each grade; the grade's files against their sources (`make grade-bad` shows a drifted source refused) |
| `make own-checks`, `make own-checks-quick`, `make own-checks-bad` | the own checks of "Titlis-CEP checks of our own" (flat timing, IR budget, net capacitance, stage endpoints, final floorplans, spare cells, and the strict antenna decks in the first); every bad input of the own checks |
| `make spare-cells-part`, `make spare-cells-top`, `make spare-list-part`, `make spare-list-top`, `make pictures-spares` | the spare cells of each routed level against their rules, the spare lists for the hand-off in `build/spares/`, and a picture of each level with its spares alone; `make spare-cells-placed-part` checks the placed partition and `make spare-cells-bad` shows a broken copy refused |
| `make tpl-reset-check`, `make tpl-reset-check-layout`, `make tpl-reset-check-bad` | the registers behind the template SRAM's enables, address, mask and data, in the top's synthesized and routed netlists: none in front of the macro and at most one behind them may have a clear; a hand-written netlist with a second reset leaf refused |
| `make mutants-1-1` | six mutants of the lines that release 1.1 added, each of which the top testbench must fail with its own message; `make mutants-1-1-bad` shows an unchanged line reported as a survivor |
| `make stage-margins` | each stage's setup margin from the optimism measured on both routed levels (`flow/stage_margins.tcl`) |
| `make scan-shift-part`, `make scan-shift-top`, `make xcheck`, `make xcheck-layout` | scan shift through every chain of each level; four-state reset check of both levels' RTL and of the routed netlists |
| `make rc-fit` | per-layer wire capacitance fitted to the extraction of both routed levels (`flow/rc_fitted.tcl`) |
| `make handoff` | hand-off views of both levels from the signed-off layouts, with an SDC of each grade, the spare-cell lists, a manifest, a comparison against each grade's sign-off and a comparison with release 1.2's pins and Liberty arcs ("Titlis-CEP integration notes"); `make handoff-bad` shows its checks failing on bad inputs |
| `make model` | the receive ordering models (needs `apt-get install rumur`; outside CI) |

## Open items

- Net capacitance after global route misses its share at both levels (68.5% and 53.1% of the nets over 100 um within
  10% on the 1.4 layouts, against 95%; totals +0.0% and -4.6% within 5%). Coupling to neighbouring wires is half or
  more of the extracted capacitance and its spread per micron carries the misses. Per-layer values (R06), an estimate
  with coupling from the global router's usage (R07, not adopted) and long nets routed at twice the spacing in the
  partition (R08, kept) were tried. The top's east column cannot hold the spacing rule. So the design is not signed
  off by its own definition (`signoff/pending`, "Titlis-CEP correlation record").
- The sizing case of the spare cells (4 flops and 30 gates within 300 um) is held at the register block (228 um) and
  the partition's buffer manager (253 um), not anywhere in the rows: the worst points are 532.7 um (partition) and
  572.9 um (top) from their fourth spare flop on the 1.4 layouts. Inside the partition's budget of 0.8 point it cannot be held everywhere,
  since eight points of its rows need four clusters each of their own ("Titlis-CEP plan", section "Release 1.3"). The
  spare-cell check reports the figure and does not hold it.
- The spare flops lengthened the partition's clock tree by about 55 ps. The top's hold repair then put three delay
  cells on line nets, which the floorplan check now admits as buffers. The partition's largest optimism at global
  route grew from 0.515 ns (1.2) and 0.706 ns (1.3) to 1.060 ns on the 1.4 layout, 0.01 ns under the 1.07 ns margin,
  with the cause not read; the next layout change may miss the margin.
- The stage margins are met, but every endpoint has more than 1.3 ns of setup slack at sign-off, so the endpoint check
  tests the margins only weakly. The placement and global-route estimates keep the platform's via resistance (a tenth
  of the kit's), whose share of the optimism was not measured.
- Mutants of the top: the bench catches 27 of the whole draw's 30 and 19 of the control draw's 20, on 1.0 (R12), on
  the patched 1.1 sources (R14 to R19), on the folded sources (R21, R22) and on release 1.4 with the follow run (R26).
  Of the survivors, whole-draw 18 is proved equal to the RTL at the packetizer's ports (`make mutant-proof-put-neg`).
  Whole-draw 0 and control 101 have no test and their proofs ended without an answer, and whole-draw 1 (a counter
  event bit without reset) has no test and its proof was refused or undecided, so all three stay listed survivors
  (R10). The six mutants of the 1.1 lines are caught (`make mutants-1-1`). Of the survivors that R23's draws left in
  the repaired lines, the top's whole-draw 3 and control 108 are caught by the top bench's `follow` run and the
  partition's control 93 by `reset_cfg` (R26). Two partition survivors stay: whole-draw 27 in the packetizer differs
  from the RTL only while the sending slot names a path 3, which a probe outside the project's checks (not committed)
  proved unreachable from reset, and control 91 in the depacketizer's learn pipeline, for which a sweep of `cfg_vc4`
  changes around a header found no difference at the ports and an equivalence proof had no answer (R26). Neither has
  a committed proof.
- The top bench's twelve runs took 67 s in all in R26 (71 s for the eleven runs of the release commit in R25, on the
  same loaded machine), over the sign-off command's advice of 40 s, which makes its gate-level and mutant checks slow.
  The runs were not shortened.
- The hand-off comparison of the partition fails at both grades (`make handoff`, R23 at 115 MHz, R25 at both): 46 of
  its 63 figures are within bounds, all 17 misses at the slow corner, where the views are up to
  0.038 ns off the layout against 0.03 ns allowed. The cause was read on R25's layout (the same files): the
  partition's `clk` net runs 926 um from its pin to the tree's root buffer, and the view gives the pin that wire's
  0.137 pF as a lumped load, so a cell driving the pin is slower against the view and every clocked arc lands about
  33 ps late. With the driving cell replaced by a transition at the pin, view and layout agree within 3 ps on 18 of the
  20 port figures ("Titlis-CEP integration notes", section "Release 1.4"). A clock buffer beside the pin would cure it
  and needs a new layout. The top's comparison passes (66 of 66), and the views and manifest were written.
- The partition took 92 minutes to GDS in R25, 89 of them in detailed routing, against 35 minutes in R24 on an
  earlier machine of the same kind, for the same `final.def`. The global route gives up the long nets' spacing rule on 3,044 of its 3,697 nets and leaves 2 gcell edges 2
  tracks over; the detailed router then restarts its last iteration 16 times on 7 to 12 Metal5 spacing violations
  along the south edges of the north SRAMs before it closes. It did close, to the same `final.def`, so the layout
  repeats, but the next change to the partition may not route.
- The partition's routed utilization is 57.2% against 52% within 3 points (`make floorplan-final-part` fails, listed
  in `signoff/pending`). The repairs of release 1.4 add about 5% of cell area inside release 1.2's outline, which
  this release keeps. It took 35 minutes to GDS in R24 and 92 in R25 (above), against 7 in release 1.3.
- The new rules have gaps that the tests do not reach. A J1 that the play-out point has already passed when its second
  packet is learned (possible only with the fill below one payload) is dropped at the end of its place, a packet
  learned in the cycle in which a follow starts is compared with the old J1, and a follow replaced in the last cycle of
  its place can stay pending. No test mixes packets with the L bit or of the wrong length into a follow. The top
  bench's follow has no justification during it, never moves J1 back or replaces a waiting J1, and gives partitions 0
  and 1 only a VC-4 follow and partitions 2 and 3 only STS-1 follows. The partition bench holds its 12 sign-off runs, so the two sweeps of the restarts
  run inside `reset_cfg` (`+test=restart_long` and `restart_vc4` run them alone, outside sign-off), and the window in
  which a byte of the left stream may still be played around a restart (8 cycles) is the bench's own choice.
- The template reset check looks one register stage behind the macro's capture registers. That a mix of clears
  further back can only give a stray read, and that the one cleared register (`tpl_pending`) is harmless, rests on
  reading the RTL.
- The bounds that the interfaces page gives for an APB access (13 `pclk` cycles without a reset, 4 after `rst_n`
  falls) and for when a setting reaches its partition were derived from the RTL's registers, the ingress rate comes
  from one observed run that is not among the project's records, and no test checks any of them.
- The top is 2.3 times its planned size, and the die is 2,610 by 3,228 um instead of about 2,370 by 2,850.
- The locked planned cell counts are twice the specification's; see `signoff/pending`.
- The drops are static, at the typical corner, with ideal supplies over every top strap.
- The top's own timing reads the partitions through their views, which were optimistic against flat timing by up to
  21 ps on hold in release 1.2 (R15); that comparison was not repeated on the 1.3 or 1.4 layouts. Flat timing runs with every
  sign-off at both grades.
- The 1.1 ECO's figures (cells added, nets rerouted) and the timing ECO stage that release 1.2's plan described are
  history: release 1.3 needed no timing ECO, so that stage was never built and its refusals never shown.
- `make signoff` does not run the bad inputs of the own checks and of the hand-off. On R25's build they were run
  after it, in the same clone, and two failed to run through (R25's record). `flat-timing-bad` times the top's placed
  netlist, which `make signoff` does not build; after `make place-top` it refused its bad input. `eco-stage-bad` is
  not passed on the 1.4 layout: the ECO stage mended the broken copy of the partition (setup -4.010 to +0.443 ns, hold
  and fan-out too, final checks passed) but left one of the eight slowed cells unchanged, where the target asks a
  change on each, so its last step (the stage endpoint check refusing the ECO's result) did not run. The target was
  not changed. Every other bad input was refused (nine of the own checks', the simulation checks' and the
  hand-off's).
