R20: bad inputs on the release build of release 1.2
===================================================

After the release run R19 had ended, the targets that show the project's own checks and the release stages refusing
bad inputs ran one after the other, with ``THREADS=8``, in the same clone of commit c82dd8d and on R19's build
folder, so on the shipped layouts and their sign-off runs. ``make signoff`` does not run them. The run took 127 s,
alone on the machine of R19. ``make place-top`` came first, since ``flat-timing-bad`` reads the top's placed netlist
(the placement read WNS +1.554 ns at the slow corner on ideal clocks, 0 endpoints below its 0.93 ns margin).

Run
---

Each target exits with 0 only when its bad inputs are refused with the expected message. The result lines::

  --- place-top: rc 0 (20 s)
  flat-timing-bad: pass: FLAT TIMING FAIL: setup WNS -20.531 ns (func slow), TNS -25334.391 ns; hold WNS -0.694 ns
    (func slow), TNS -309.730 ns; placed top on ideal clocks
  ir-budget-bad: pass: IR BUDGET FAIL: VDD 3.05%, VSS 1.50% against 3%
  net-capacitance-bad: pass: net capacitance: the extraction passes against itself, 8% more fails the total, a 20%
    spread fails the share
  stage-endpoints-bad: pass: STAGE ENDPOINTS FAIL: 1 setup and 0 hold misses at sign-off among 14452 endpoints that
    meet the 1.07 ns margin at global route; largest optimism +6.375 ns
  floorplan-final-bad: pass: FLOORPLAN CHECK FAILED: 20 faults; utilization 0.0%, target 52% within 3 points
  eco-frozen-bad: pass: ECO STOPPED: the [frozen] exceptions of .../eco_frozen_bad/altered.toml differ from
    .../cep_eco/changes.tsv (1 changes not excepted, 1 exceptions unused)
  eco-stage-bad: pass: eco stage: setup, hold and fan-out misses of the broken partition mended by 98 changes, routed
    with no violation; the stage check refused the result
  antenna-strict-bad: pass: antenna strict: the copy fails the bare wire's two gates and the diode without its well,
    and passes the wire with a diode
  grade-bad: pass: GRADE FAIL: constraints/cep_top_func.sdc: 0 lines match '^create_clock -name clk -period 8\.695
    \[get_ports clk\]$', 1 expected
  9 passed, 0 failed
  --- own-checks-bad: rc 0 (102 s)
  ECO STOPPED: .../cep_part/final.def has SHA-256 96038f5c1c97..., not that of the released layout (a6deeed1f770...)
  ECO DIFFERENCES NOT READ: 3 points are not decided
  ECO NETLIST DIFFERS: exit 2, verdict INCONCLUSIVE: ... 56 compare points seem to differ and 0 are not decided
  ECO DIFFERENCES NOT READ: the checker found the netlists equal, so the ECO has nothing to change
  eco bad inputs: the guard and the comparison's reader refused all four
  --- eco-top-bad: rc 0 (1 s)
  ECO PATCH FAILED: .../eco_patch_bad/stale.patch does not apply to this checkout
  --- eco-patch-bad: rc 0 (0 s)
  handoff_sdc: tests/cases/handoff_bad/constraints.sdc:6: line not resolved: set_output_delay -clock clk -max ...
  HANDOFF COMPARISON FAIL cep_part: 43 of 63 figures within bounds, view within 0.769 ns of the layout and up to
    0.770 ns pessimistic against sign-off
  HANDOFF FAIL: cep_part/cep_part_typ.lib is missing or empty
  hand-off bad inputs: the SDC writer, the comparison and the manifest each refused theirs
  --- handoff-bad: rc 0 (1 s)
  ECO MUTANT SURVIVED: unchanged (cep_regs.sv line 126) passes +test=drops
  eco mutants bad input: the unchanged line survived and failed its run
  --- eco-mutants-bad: rc 0 (2 s)
  ERROR: scripts/scan_shift_tb.sv:120: chain 1: the marker left after 1201 shifts, the chain holds 1202 flops (617
    wrong bits, 0 unknown)
  SCAN SHIFT FAIL: 1 of 4 chains
  --- scan-shift-part-bad: rc 0 (1 s)

Result
------

Every bad input was refused. The two figures that the checks page records from the development build,
``flat-timing-bad`` at setup -20.531 ns and ``eco-stage-bad`` with 98 changes, came out the same. The bad inputs of the release 1.2 stage's hash check and of the timing ECO were not run: the
first has no target of its own (``make release-1-2`` compares the two shipped hashes, and ``eco-top-bad`` shows the
same guard refusing a wrong DEF), and the second stage was not built, since nothing at 133 MHz failed.
