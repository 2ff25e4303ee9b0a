# Titlis-CEP

Titlis-CEP is the SONET/SDH circuit emulation over packet (CEP, RFC 4842) engine of a utility and railway access
chip. It carries four OC-3/STM-1 lines, each as three STS-1 paths or one VC-4, across a packet network and back, on
one 115 MHz core clock in IHP SG13G2. Each line has its own hardened partition (`cep_part`, four SRAMs) that turns
line bytes into CEP packets and plays received packets back onto the line with a fixed 7-cycle latency. The top
(`cep_top`) dispatches ingress packets by label, adds transport headers from a template SRAM on egress and holds the
APB registers and counters.

![Routed top: four partitions on the west, the register slices and packet logic in the east column, the template SRAM in the north band (run R06)](runs/cep_top_routed.png)

Both levels sign off. `make signoff` in a fresh clone of commit 64d56ae rebuilt both levels from the RTL to GDS
and gave SIGNOFF PASS for `cep_part` (29 checks passed) and for `cep_top` (31 passed), then ran the project's own
checks, all of which pass but net capacitance (run R06, `runs/r06_top_signoff.rst`). It took 1 hour 52 minutes on 8
threads and reproduced the layouts of the earlier rebuild exactly. What stays
open is listed below and in `signoff/pending`. The RTL is frozen at commit 9b184f0 (see the plan's "Freeze and change
control"); no RTL has changed since.

## Targets

| target | required | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 8.695 ns, 0.25 ns setup and 0.05 ns hold uncertainty | partition: setup WNS +1.601 ns, hold WNS +0.056 ns; top: setup +1.581 ns, hold +0.052 ns; every mode and corner | R06 |
| flat timing across the hierarchy | both modes, slow and fast | setup +0.995 ns (func, slow), hold +0.052 ns (shift, fast) | `make flat-timing`, R06 |
| line byte latency | 7 cycles for every byte | 7 on every byte of the workload (`FIGURE line_latency_cycles 7`) | top bench `+test=workload` |
| 522-byte payload with its header on `pkt_out_*` | at most 71 cycles | 71 (`FIGURE packet_cycles 71`) | top bench `+test=workload` |
| full scan | every flop on a chain, shift at 25 MHz | partition: 4 chains, 4,808 flops; top: 20 chains, 28,899 flops through the partitions; both shift simulations pass on the routed netlists | `make scan-shift-part`, `scan-shift-top`, R06 |
| clock gating | gated enables | 726 gates over 3,403 bits (partition), 1,848 over 8,259 (top) | R01 |
| partition utilization | 52% | 52.8% routed | R06 |
| outline | about 4 wide by 5 tall | 2,610 x 3,228 um (0.81) | R03, `make floorplan-final-top` |
| channels between partitions | at most 30 um | 20 um, no cells | R03, R06 |
| routing layers | signals Metal1 to Metal5; partition grid Metal5 and TopMetal1, top grid TopMetal2 | sign-off routing, DRC and LVS pass at both levels | R06 |
| static IR drop | under 3% per rail, shared 2.0% partition and 0.9% top | partition 0.06%, top 0.11%; summed 0.11% (VDD) and 0.17% (VSS) | R06, `make ir-budget` |
| net capacitance after global route | within 5% in total, 10% on 95% of nets over 100 um | total -4.2% (partition) and -2.9% (top); 46.0% and 56.6% of long nets within 10% | `make net-capacitance-part`, `-top`, R06 |
| endpoints meeting the stage margin at global route also meet sign-off | every endpoint | partition: 0 misses of 14,452; top: 0 misses of 27,041 | `make stage-endpoints-part`, `-top`, R06 |
| stage margins | re-derived from the first full run | 0.98 ns after the tree and 0.92 ns at global route, in the kit set-up since R06 | R04, R06 |
| coverage and mutants | 90% lines and branches; 85% of mutants, 70% of control mutants | partition 100%/100%, mutants 96.7%/95%; top 99.5%/99.1%, mutants 86.7%/85% | R06 |
| size | 17,000 cells a partition, 13,000 at the top | 17,751 and 30,298 at synthesis, `CEP_PATHS` = 3 | R01, R06 |

Run records are in `runs/` (`runs/runs.rst` has the table of runs); each names the commit it was made from.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `cep_pkg.sv` holds `CEP_PATHS` |
| `tb/` | the self-checking top testbench (`cep_top_tb`) and the partition testbench (`cep_part_tb`) |
| `model/` | the reference model (`cep_ref.py`) and the Murphi models of the receive ordering rules |
| `tests/cases/` | vectors and bad inputs the project writes, with their generators |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout flow's settings and Tcl hooks for both levels, and the kit set-up generator |
| `scripts/` | CI steps, the floorplan check, the scan shift and reset simulations |
| `signoff/` | sign-off configurations, locked limits and the list of open items (`pending`) |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification (`interface.rst`, `plan.rst`), design review, integration notes, model and check notes |
| `runs/` | run records, figures and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the tools named in `tools/README.rst`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off. The test command is

    make ci

which runs the reference model's self-test, `signoff run --only lock,design,bench,coverage` for both levels (with
mutants on the partition's bench), the partition through global and detailed placement with its checks (unmatched
constraints, unconstrained endpoints, macros, supplies, floorplan and scan targets, and their bad inputs), an
equivalence proof of the placed partition against the RTL, and `signoff run --early` on the placed partition and on
the top's netlist. It took 15 minutes on 8 threads from a clean checkout with an empty home folder (commit 64d56ae). Other targets:

| target | what it does |
|---|---|
| `make place-part`, `make route-part`, `make signoff-part` | partition through placement, to GDS, and its whole sign-off |
| `make abstract-part`, `make place-top`, `make route-top`, `make signoff-top` | partition views for the top, the top through placement and to GDS, and its whole sign-off |
| `make signoff` | both levels from the netlists to GDS, the sign-off command on each, and the project's own checks |
| `make own-checks` | flat timing, IR budget, net capacitance, stage endpoints, the final floorplans and the strict antenna deck (`doc/checks.rst`) |
| `make scan-shift-part`, `make scan-shift-top`, `make xcheck` | scan shift through every chain of each level; four-state reset check of both levels |
| `make rc-fit` | per-layer wire capacitance fitted to the extraction of both routed levels (`flow/rc_fitted.tcl`) |
| `make handoff` | hand-off views of both levels from the signed-off layouts, with a manifest and a comparison against sign-off ("Titlis-CEP integration notes"); `make handoff-bad` shows its checks failing on bad inputs |
| `make model` | the receive ordering models (needs `apt-get install rumur`; outside CI) |

## Open items

- Net capacitance after global route: the totals are within 5%, but only 46% (partition) and 57% (top) of the nets
  over 100 um are within 10%, against 95%. The estimate holds no coupling, which is half or more of the extracted
  capacitance, so per-layer values cannot close it (`doc/checks.rst`, R06).
- The stage margins (0.98 and 0.92 ns) were derived before the wire values were refitted. On the R06 layouts the
  largest optimism at global route is 1.27 ns (partition) and 1.04 ns (top), so they should be derived again; the
  endpoint check passes only because no endpoint comes near the margin.
- Four mutants of the top's whole draw and three of its control draw survive (R06 lists them and why).
- The top is 2.3 times its planned size, and the die is 2,610 by 3,228 um instead of about 2,370 by 2,850.
- The locked planned cell counts are twice the specification's; see `signoff/pending`.
