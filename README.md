# Titlis-CEP

Titlis-CEP is the SONET/SDH circuit emulation over packet (CEP, RFC 4842) engine of a utility and railway access
chip. It carries four OC-3/STM-1 lines, each as three STS-1 paths or one VC-4, across a packet network and back, on
one 115 MHz core clock in IHP SG13G2. Each line has its own hardened partition (`cep_part`, four SRAMs) that turns
line bytes into CEP packets and plays received packets back onto the line with a fixed 7-cycle latency. The top
(`cep_top`) dispatches ingress packets by label, adds transport headers from a template SRAM on egress and holds the
APB registers and counters.

![Placed top: four partitions on the west, the register slices and packet logic in the east column, the template SRAM in the north band (run R03)](runs/cep_top_placed_small.png)

The design is **not signed off**. The partition signs off: its whole sign-off run gives SIGNOFF PASS on the layout of
the RTL of commit 8b6863c (run R04, run 3). The top has been routed to GDS (run R05), but its whole sign-off has not
passed, and its RTL changed after that layout (commit 9b184f0, the reset catch in test mode). What is open is listed
below and in `signoff/pending`. The RTL is frozen at commit 9b184f0 (see the plan's "Freeze and change control").

## Targets

| target | required | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 8.695 ns, 0.25 ns setup and 0.05 ns hold uncertainty | partition: setup WNS +1.633 ns, hold WNS +0.030 ns, every mode and corner; top: func setup +0.858 ns, hold +0.064 ns; shift mode missed by 4.99 ns on `rst_n` into the `pclk` domain, fixed in the RTL after that layout | R04 run 3 (SIGNOFF PASS), R05 run H |
| flat timing across the hierarchy | both modes, slow and fast | func: setup +0.861 ns, hold +0.055 ns; shift: -4.947 ns, the same `rst_n` miss | `make flat-timing` on R04 and R05 |
| line byte latency | 7 cycles for every byte | 7 on every byte of the workload (`FIGURE line_latency_cycles 7`) | top bench `+test=workload` |
| 522-byte payload with its header on `pkt_out_*` | at most 71 cycles | 71 (`FIGURE packet_cycles 71`) | top bench `+test=workload` |
| full scan | every flop on a chain, shift at 25 MHz | partition: 4 chains, 4,796 flops, shift simulation passes; top: chains 16 to 19 (3,190, 3,191, 3,191, 95 flops) traced, not simulated | `make scan-shift-part`, R03 |
| clock gating | gated enables | 726 gates over 3,403 bits (partition), 1,848 over 8,259 (top) | R01 |
| partition utilization | 52% | 52.8% routed (50.1% placed) | R04 run 3, R02 |
| outline | about 4 wide by 5 tall | 2,610 x 3,228 um (0.81) | R03, `make floorplan-final-top` |
| channels between partitions | at most 30 um | 20 um, no cells | R03, R05 |
| routing layers | signals Metal1 to Metal5; partition grid Metal5 and TopMetal1, top grid TopMetal2 | partition: sign-off routing check passes with top layer Metal5 and supply layer TopMetal1 | R04 run 3 |
| static IR drop | under 3% per rail, shared 2.0% partition and 0.9% top | partition 0.06%; top 0.11% (VDD) and 0.18% (VSS) on its first routed layout, fed over all its pins | R04 run 3, R05 |
| net capacitance after global route | within 5% in total, 10% on 95% of nets over 100 um | partition +1.6% in total, 43.7% of nets within 10%; top -17.1%, 27.6% | `make net-capacitance-part`, `-top` |
| endpoints meeting the stage margin at global route also meet sign-off | every endpoint | partition: 0 misses of 14,452; top: 0 misses of 27,039 | `make stage-endpoints-part`, R05 |
| stage margins | re-derived from the first full run | 0.98 ns after the tree and 0.92 ns at global route measured; the flow still uses the planned 0.45 and 0.35 | R04 |
| size | 17,000 cells a partition, 13,000 at the top | 17,656 and 30,287 at synthesis, `CEP_PATHS` = 3 | R01 |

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
the top's netlist. It took 18 minutes on 8 threads from a clean checkout with an empty home folder. Other targets:

| target | what it does |
|---|---|
| `make place-part`, `make route-part`, `make signoff-part` | partition through placement, to GDS, and its whole sign-off |
| `make abstract-part`, `make place-top`, `make route-top`, `make signoff-top` | partition views for the top, the top through placement and to GDS, and its whole sign-off |
| `make signoff` | both levels from the netlists to GDS, the sign-off command on each, and the project's own checks |
| `make own-checks` | flat timing, IR budget, net capacitance, stage endpoints and the final floorplans (`doc/checks.rst`) |
| `make scan-shift-part`, `make xcheck` | scan shift through every partition chain; four-state reset check of both levels |
| `make model` | the receive ordering models (needs `apt-get install rumur`; outside CI) |

## Open items

- The top's whole sign-off has not passed. Its last layout (R05) was made before the RTL change of commit 9b184f0,
  which removes the shift-mode miss on `rst_n`, so the top must be synthesized and laid out again.
- Net capacitance after global route is within 10% on 44% of the partition's long nets and 28% of the top's (95%
  required); the per-layer RC fit sets only each layer's mean.
- The measured stage margins (0.98 and 0.92 ns) are not yet in the kit set-up.
- The top is 2.3 times its planned size, and the die is 2,610 by 3,228 um instead of about 2,370 by 2,850.
- The locked planned cell counts are twice the specification's; see `signoff/pending`.
- The top's mutant check does not pass (survivors in control logic) and is not in CI; the partition's runs in CI.
- The top's scan chains are traced but not simulated.
