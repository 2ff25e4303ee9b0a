# Titlis-CEP

Titlis-CEP is the SONET/SDH circuit emulation over packet (CEP, RFC 4842) engine of a utility and railway access
chip. It carries four OC-3/STM-1 lines, each as three STS-1 paths or one VC-4, across a packet network and back, on
one core clock in IHP SG13G2, signed off at two grades, 115 MHz and 133 MHz, on the same layout. Each line has its own hardened partition (`cep_part`, four SRAMs) that turns
line bytes into CEP packets and plays received packets back onto the line with a fixed 7-cycle latency. The top
(`cep_top`) dispatches ingress packets by label, adds transport headers from a template SRAM on egress and holds the
APB registers and counters.

![Releases 1.1 and 1.2, which share this layout: the routed top with the 245 cells that the 1.1 ECO added highlighted, in the register block in the north-east corner and in the dispatcher between partitions 1 and 2; four partitions on the west, the template SRAM in the north band (run R14)](runs/cep_top_eco.png)

Release 1.2 (commit c82dd8d) is the layout of release 1.1 signed off at both grades. It signs off with the
sign-off command but not by the project's own definition. `make signoff` in a fresh clone of that commit (run R19,
"R19: release 1.2 run from a clean checkout, to its end") rebuilt both levels of release 1.0 from the RTL to GDS with
the `final.def` hashes of R12, made the release 1.1 ECO on the routed top with its own hash, and gave SIGNOFF PASS for
the partition and for the 1.1 top at 115 MHz (`cep_part`, `cep_top-eco`) and at 133 MHz (`cep_part_133`,
`cep_top-eco-133`), on the same `final.def` files. It then made the timing-only run of the routed 1.0 top that the
stage endpoint check reads, ran the project's own checks at both grades, which all pass but net capacitance, and
built the hand-off views with an SDC for each grade, in 1 h 12 min on 8 threads. Each class of path was measured at
7.5 ns before anything was changed (R15), and none failed, so release 1.2 needed no timing ECO. The project counts the
design as signed off only when one clean run also meets both flow targets, and the net capacitance target is missed
at both levels: 70.8% of the partition's and 54.5% of the top's nets over 100 um come within 10% of extraction after
global routing, against 95%, after three recorded attempts (see "Open items" and `signoff/pending`). The RTL of
release 1.0 is frozen at commit 9b184f0 (see the plan's "Freeze and change control"); release 1.1 changes it only
through its patch, applied to a copy in the build folder, and release 1.2 does not change it.

## Targets

Figures are from the release run R19 (commit c82dd8d), on the layouts of release 1.2: the 1.0 partition and
the 1.1 top. Where the grades share a figure, the 133 MHz column says so. Net
capacitance and the stage endpoints read a global route, which neither the ECO nor the grade redoes, so their figures
are those of the 1.0 layouts, which R19 rebuilt unchanged from R12.

| target | required | 115 MHz grade | 133 MHz grade | from |
|---|---|---|---|---|
| core clock, slow corner with 5% OCV | 8.695 ns or 7.5 ns, 0.25 ns setup and 0.05 ns hold uncertainty | partition: setup WNS +1.565 ns, hold +0.053 ns; top: setup +1.411 ns, hold +0.045 ns | partition: setup +0.370 ns; top: setup +0.216 ns; hold the same | sign-off, every mode and corner |
| crossings and resets | `set_max_delay` at most 8.0 ns or 7.5 ns, both modes | 8.0 ns, met | 7.5 ns, met (worst +0.487 ns, `rst_n` into a partition, flat) | sign-off `sdc`, `slack`; flat timing |
| flat timing across the hierarchy | both modes, slow and fast | setup +0.987 ns (func, slow), hold +0.046 ns (func, fast) | setup +0.216 ns (func, slow), hold +0.046 ns | `make flat-timing-eco`, `flat-timing-eco-133` |
| line byte latency | 7 cycles for every byte | 7 on every byte of the workload (`FIGURE line_latency_cycles 7`) | 7, the bench at 7.5 ns | top bench `+test=workload` |
| 522-byte payload with its header on `pkt_out_*` | at most 71 cycles | 71 (`FIGURE packet_cycles 71`) | 71 | top bench `+test=workload` |
| full scan | every flop on a chain, shift at 25 MHz | 20 chains, 28,918 flops through the partitions (chain 18 of 3,211); partition 4 chains, 4,808 flops | the same (shift runs at 25 MHz in both grades) | `make scan-shift-part`, `scan-shift-eco` |
| four-state reset check | no X on a control output after reset | pass on the patched RTL and the ECO netlist (4,297 core cycles) | pass at 7.5 ns (4,329 core cycles) | `make xcheck-eco`, `xcheck-eco-133` |
| clock gating | gated enables | 726 gates over 3,403 bits (partition), 1,848 over 8,259 (top, 1.0); the 1.1 counter is ungated by design | the same | R01 |
| partition utilization | 52% | 53.6% routed (within the check's 3 points) | the same | `make floorplan-final-part` |
| outline | about 4 wide by 5 tall; die area goals of 1,565,000 um2 (partition) and 8,505,000 um2 (top) | 2,610 x 3,228 um (0.81); 1,549,951 and 8,426,168 um2 | the same | sign-off `goals`, `make floorplan-final-top` |
| channels between partitions | at most 30 um | 20 um, no cells | the same | `make floorplan-final-top` |
| routing layers | signals Metal1 to Metal5; partition grid Metal5 and TopMetal1, top grid TopMetal2 | sign-off routing, DRC and LVS pass | the same | sign-off |
| power, typical corner, workload | reported | 93.32 mW (partitions 18.07 mW each) | 108.13 mW (partitions 20.95 mW each) | sign-off `power` |
| static IR drop | under 3% per rail, shared 2.0% partition and 0.9% top | summed 0.15% (VDD) and 0.22% (VSS) | summed 0.17% and 0.25% | sign-off, `make ir-budget-eco`, `ir-budget-eco-133` |
| net capacitance after global route | within 5% in total, 10% on 95% of nets over 100 um | total +0.7% (partition) and -4.3% (top); 70.8% of 3,956 and 54.5% of 9,629 long nets within 10% (1.0 layouts): **missed** | the same layouts and figures | `make net-capacitance-part`, `-top` |
| endpoints meeting the stage margin at global route also meet sign-off | every endpoint | partition: 0 misses of 14,452, largest optimism 0.515 ns; top: 0 misses of 27,041, largest optimism 0.770 ns (1.0 layouts) | not repeated: a new period moves both slacks alike, so R12's optimism decides it (review row 32) | `make stage-endpoints-part`, `-top` |
| stage margins | derived from measured optimism | 1.18 ns at placement and after the tree, 1.07 ns at global route | the same (the layouts are 115 MHz builds) | R11, `make stage-margins` |
| coverage and mutants | 90% lines and branches; 85% of mutants, 70% of control mutants | partition 100%/100%, mutants 96.7%/95%; top 1.1 99.8%/99.4%, mutants 90%/95%; 6 of 6 mutants of the 1.1 lines caught | the same benches at 7.5 ns pass | sign-off, `make eco-mutants` |
| strict antenna deck | ratio at most 200 (220 allowed for this deck) | no gate over the allowance; worst metal ratio 196.09 (partition), 199.96 (top, merged) | the same GDS | `make antenna-strict-part`, `-eco` |
| size | 17,000 cells a partition, 13,000 at the top | 17,751 and 30,456 at synthesis (1.0 top 30,298), `CEP_PATHS` = 3 | the same | R01, sign-off `size` |
| release 1.1 ECO | at most 400 cells added, none moved, at most 1,500 nets rerouted, the 1.0 die | 245 added (72 removed, none resized), 0 moved, 568 nets rerouted, die unchanged | the same layout | sign-off `frozen` and `goals` at both grades |

Run records are in `runs/` (the table of runs lists them); each names the commit it was made from. The correlation
record ("Titlis-CEP correlation record") holds the wire values, the net capacitance attempts, the measured optimism
and the comparison of the views with flat timing behind these figures.

## Releases

Releases are named by their commit; a fresh clone has no tags.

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

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cep_pkg.sv` holds `CEP_PATHS` |
| `eco/` | the release 1.1 patch of the RTL, the testbench and the reference model, which `make` applies to a copy under the build folder |
| `tb/` | the self-checking top testbench (`cep_top_tb`) and the partition testbench (`cep_part_tb`) |
| `model/` | the reference model (`cep_ref.py`) and the Murphi models of the receive ordering rules |
| `tests/cases/` | vectors and bad inputs the project writes, with their generators |
| `constraints/` | SDC by level and mode (`func`, `shift`), the 133 MHz grade's generated from them (`*_133_*.sdc`), and the SHA-256 of release 1.0's |
| `flow/` | the layout flow's settings and Tcl hooks for both levels, the kit set-up generator, and the release 1.1 ECO stage (`functional_eco.mk`, `cep_eco/`) |
| `scripts/` | CI steps, the grade generator (`grade.py`), the floorplan check, timing by class of path, the scan shift and reset simulations |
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
mutants on the partition's bench), the release 1.1 patch on a copy of the sources (and a stale copy of it that must
fail), the patched model's self-test and `signoff run --only lock,design,bench` of the release 1.1 configuration, the
133 MHz grade's files against their sources (and a drifted source that must fail) and `signoff run --only
lock,design,bench` of both grade configurations with the benches at 7.5 ns, the partition through global and
detailed placement with its checks (unmatched constraints, unconstrained endpoints, macros, supplies, floorplan and
scan targets, and their bad inputs), an equivalence proof of the placed partition against the RTL, and `signoff run
--early` on the placed partition and on the top's netlist. The sign-off command's bench checks run side by side. It
took 5 minutes on 8 threads from a clean clone with an empty home folder and a bare `PATH`, with `lock`
comparing the locked limits (commit 7e600ae, on the machine of R19).
Other targets:

| target | what it does |
|---|---|
| `make place-part`, `make route-part`, `make signoff-part` | partition through placement, to GDS, and its whole sign-off |
| `make abstract-part`, `make place-top`, `make route-top`, `make signoff-top` | partition views for the top, the top through placement and to GDS, and its whole sign-off |
| `make signoff` | release 1.2 from a clean checkout: both 1.0 levels from the RTL to GDS, the release 1.1 ECO on the routed top, the sign-off command on the partition and the 1.1 top at both grades one at a time, the project's own checks at both grades, the mutants of the 1.1 lines and the hand-off views, with the strict antenna decks in the background |
| `make signoff-part-133`, `make signoff-eco-133`, `make release-1-2` | the partition's and the 1.1 top's sign-off at 133 MHz (`signoff/cep_part_133.toml`, `cep_top_eco_133.toml`), and the check that the shipped layouts are the 1.0 partition and the 1.1 top by their DEF hashes |
| `make own-checks-eco-133`, `make timing-classes-133`, `make grade-check` | flat timing, the IR budget and the reset check at 133 MHz; each level's timing by class of path at 7.5 ns; the grade's files against their sources (`make grade-bad` shows a drifted source refused) |
| `make signoff-top`, `make scan-shift-top`, `make own-checks` | the superseded 1.0 top, outside `make signoff` since release 1.2 does not ship it: its whole sign-off, the scan shift of its netlist, and every own check of release 1.0 (flat timing, IR budget and strict antenna deck of the 1.0 top among them) |
| `make eco-source`, `make eco-synth`, `make eco-top`, `make signoff-eco` | release 1.1: the patched copy of the sources, its synthesis, the ECO on the routed 1.0 top (it checks both 1.0 `final.def` hashes first, and its `[frozen]` exceptions against its table of changes at the end) and its whole sign-off (`signoff/cep_top_eco.toml`); `make eco-top-bad`, `make eco-patch-bad` and `make eco-frozen-bad` show the stage refusing bad inputs, `make eco-picture` draws the added cells |
| `make eco-mutants` | six mutants of the lines that release 1.1 adds, each of which the patched top testbench must fail with its own message; `make eco-mutants-bad` shows an unchanged line reported as a survivor |
| `make own-checks-eco`, `make antenna-strict-eco` | scan shift against the ECO's chain record, the four-state reset check on the patched RTL and the ECO netlist, flat timing and the IR budget of the ECO layout; the strict antenna deck on its GDS |
| `make own-checks-layout`, `make own-checks-bad` | net capacitance, stage endpoints and the final floorplans of the 1.0 layouts, which release 1.2 keeps ("Titlis-CEP checks of our own"); every bad input of the own checks |
| `make spare-cells-part`, `make spare-cells-top`, `make spare-list-part`, `make spare-list-top` | the spare cells of each routed level against their rules, and the spare lists for the hand-off in `build/spares/`; `make spare-cells-placed-part` checks the placed partition and `make spare-cells-bad` shows a broken copy refused ("Titlis-CEP checks of our own", section "Spare cells") |
| `make stage-margins` | each stage's setup margin from the optimism measured on both routed levels (`flow/stage_margins.tcl`) |
| `make scan-shift-part`, `make scan-shift-top`, `make xcheck` | scan shift through every chain of each level; four-state reset check of both levels |
| `make rc-fit` | per-layer wire capacitance fitted to the extraction of both routed levels (`flow/rc_fitted.tcl`) |
| `make handoff` | hand-off views of the partition and of the release 1.2 top (the 1.1 ECO layout) from the signed-off layouts, with an SDC of each grade, a manifest and a comparison against each grade's sign-off ("Titlis-CEP integration notes"); `make handoff-bad` shows its checks failing on bad inputs |
| `make interface-compare`, `make interface-bad` | the hand-off LEF and Liberty views of both levels against release 1.2's interface tables (`tests/cases/interface_1_2/`), failing on any change of outline, pin or pin shape and listing the Liberty differences; a partition LEF with one pin moved by a track shown refused ("Titlis-CEP checks of our own", section "Interface against release 1.2") |
| `make model` | the receive ordering models (needs `apt-get install rumur`; outside CI) |

## Open items

- Net capacitance after global route misses its share at both levels (70.8% and 54.5% of the nets over 100 um within
  10%, against 95%; totals +0.7% and -4.3% within 5%). Coupling to neighbouring wires is half or more of the extracted
  capacitance and its spread per micron carries the misses. Per-layer values (R06), an estimate with coupling from the
  global router's usage (R07, not adopted) and long nets routed at twice the spacing in the partition (R08, kept)
  were tried. The top's east column cannot hold the spacing rule. So the design is not signed off by its own
  definition (`signoff/pending`, "Titlis-CEP correlation record").
- The stage margins are met, but every endpoint has at least 1.50 ns of setup slack at global route, 0.68 ns more than
  the margin asks, so the endpoint check tests the margins only weakly. The placement and global-route estimates keep
  the platform's via resistance (a tenth of the kit's), whose share of the optimism was not measured.
- Mutants of the top: the bench catches 27 of the whole draw's 30 and 19 of the control draw's 20, on 1.0 (R12) and
  on the patched 1.1 sources alike (R14, R17, R19). The draw put no mutant into the lines that release 1.1 adds; six
  mutants of those lines (saturation, the clear on read, the short-packet decision, the 0x010 decode, its error flag
  and the whole-label term of `UNKNOWN_LABEL`) are built by `make eco-mutants`, and the patched bench fails each with
  its own message.
  Of the survivors, whole-draw 18 is proved equal to the RTL at the packetizer's ports (`make mutant-proof-put-neg`). Whole-draw
  0 and control 101 have no test and their proofs ended without an answer, and whole-draw 1 (a counter event bit
  without reset) has no test and its proof was refused or undecided, so all three stay listed survivors (R10).
- The top is 2.3 times its planned size, and the die is 2,610 by 3,228 um instead of about 2,370 by 2,850.
- The locked planned cell counts are twice the specification's; see `signoff/pending`.
- The drops are static, at the typical corner, with ideal supplies over every top strap.
- Release 1.1: the dispatcher's three new flops join scan chain 18 after its nearest flop, 902 um away, so the chain
  crosses the east column twice (shift setup is met by 5.6 ns), and one new counter flop stands 84 um from the rest.
  The ECO's net capacitance is not measured, since it makes no new global route; 1.0's figure stands.
- Release 1.1: the equivalence tool's diagnosis once left a differing point out of its list, so the ECO's reader takes
  the sweep's own list of compare points; the stage then proves the edited database equal to the new netlist, and
  sign-off's `equiv` passes on the result.
- Release 1.2: no timing ECO was needed, so the timing ECO stage that the plan describes (targets from the grade's
  sign-off and flat timing, a flat timing run that stops it on a failing target) was not built, and its refusals of a
  bad start and of a list it cannot meet were never shown.
- Release 1.2: the top's own timing reads the partitions through their views, which are optimistic against flat
  timing by up to 21 ps on hold from a partition to the top (slow corner) and 11 ps at the fast corner, where flat
  timing has 0.161 ns there (R15). Flat timing runs with every sign-off at both grades.
- Release 1.2: the margin to 7.5 ns is small in three places, the 1.1 counter (+0.216 ns), the partition's SRAM read
  (+0.370 ns) and the reset removal into a partition (+0.487 ns, flat). The stage endpoint check is not repeated at
  7.5 ns, since on the same layouts it cannot fail; no layout was built at the tighter clock.
- Release 1.2: `make signoff` does not run the bad inputs of the own checks and of the release stages. They ran
  after R19 on its build, in the same clone (R20, "R20: bad inputs on the release build of release 1.2"), and each
  was refused (`make own-checks-bad`, 9 of 9; `eco-top-bad`, `eco-patch-bad`, `handoff-bad`, `eco-mutants-bad`,
  `scan-shift-part-bad`).

