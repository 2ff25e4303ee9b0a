R23: release 1.4, first layout of the repaired RTL and its recorded figures
===========================================================================

The repaired RTL (commit 10972ea and the testbench commits after it) was laid out on the development build with
``make route-part route-top THREADS=8``, with the flow, settings, margins, constraints and spare-cell lattice of
release 1.3 unchanged. Both levels reached GDS in 36 minutes, beside a CI run. Their ``final.def`` files are 557280e306e0
(partition) and 134578949e08 (top).

The sign-off command's ``record`` item holds the main figures within 2% of ``runs/signoff.csv``, and the repairs
move the partition's cells, area, wire length and power by more than that. So each configuration was run with
``--only bench,size,placement,routing,power,slack,constrained,exceptions --record`` (the tops with ``levels`` too),
each in a worktree of its own so that no two runs wrote the file at once, and the partition's whole sign-off at each
grade ran before its top's:

::

  cep_part      synth_cells=18406 cell_area_um2=5.2996e+05 wire_length_um=1.6944e+06 power_mw=19.432
                setup_slack_ns=1.5898 hold_slack_ns=0.039197 timed_endpoints=30739
  cep_part_133  power_mw=22.529 setup_slack_ns=0.39477
  SIGNOFF PASS cep_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  cep_top       synth_cells=30430 cell_area_um2=9.806e+05 wire_length_um=4.2128e+06 power_mw=98.848
                setup_slack_ns=1.5716 hold_slack_ns=0.075902 bench_packet_cycles=71 bench_line_latency_cycles=7
  cep_top_133   setup_slack_ns=0.58009

The first run of ``cep_top_133`` failed ``power`` and ``levels`` and kept the old power row, because the partition's
133 MHz sign-off had not run yet. Its power was recorded again with ``--only power,levels`` after that run (114.55 mW, partitions at 22.53 mW).

Against release 1.3 (R22), the partition has 655 more synthesized cells (+3.7%) and 5.1% more cell area, setup is
0.03 ns lower at both grades (+1.590 and +0.395 ns) and hold 0.030 ns lower (+0.039 ns). The top's setup is
higher (+1.572 and +0.580 ns); its paths were not read. The partition's routed utilization is 57.2%
against 52% within 3 points, which ``make floorplan-final-part`` fails; ``signoff/pending`` lists it.
