R08: net capacitance after global routing, from the routing side
=================================================================

The flow repairs timing at global route on wires estimated from the guides with one capacitance per micron for
each layer. The target asks that this estimate lie within 5% of extraction in total and within 10% on 95% of the
nets routed over 100 um. On the layouts of R06 only 46.0% (partition) and 56.6% (top) of those nets were within
10%. This record reads where the misses come from, and then tries a change on the routing side. Nets over 90 um
of global route are routed at twice the spacing, so that their coupling is small and much the same from net to
net.

Where the misses come from
--------------------------

``flow/rc_reading.py`` reads the files that ``flow/rc_sample.tcl`` writes for one level (the estimate, the unit
estimates that give each net's guided length by layer, the extraction and the routed lengths by layer) and splits
each long net's error in two. The length error is the estimate on the guided lengths against the same per-layer
values on the routed lengths. The per-micron error is the latter against extraction, so it holds coupling and
whatever else the per-layer values miss. A miss is put down to one side when only that side is beyond 10% on its
own. On the layouts of R06:

================================================ ================== ==================
                                                 cep_part           cep_top
================================================ ================== ==================
nets over 100 um                                 3,607              9,232
within 10% (the flow's estimate)                 1,658 (46.0%)      5,222 (56.6%)
misses from the length error alone               236 (12%)          557 (14%)
misses from the per-micron error alone           996 (51%)          2,108 (53%)
misses beyond 10% on both sides                  573 (29%)          904 (23%)
misses within 10% on each side alone             144 (7%)           441 (11%)
coupling in the extracted capacitance            55.6%              61.9%
coupling per routed micron, mean                 0.081 fF/um        0.099 fF/um
spread of the error (standard deviation of the   0.157              0.133
log ratio), whole
of the length error                              0.109              0.113
of the per-micron error                          0.203              0.167
guided over routed length, median (5% to 95%)    0.95 (0.81-1.14)   1.02 (0.86-1.22)
length routed on another layer than guided       19%                17%
(median net)
correlation of the error with coupling per       -0.80              -0.61
micron
================================================ ================== ==================

Half of the misses come from the capacitance per micron alone, and it goes with coupling: in the partition the
fifth of the long nets with the least coupling (under 0.043 fF/um) are estimated 14% high on the median and the
fifth with the most (over 0.109 fF/um) 19% low. The length error alone makes an eighth of the misses, but it caps
the share too. Refitting the per-layer values to each case on the same layouts gives:

==================================================================== =========== ===========
per-layer values refitted on                                         cep_part    cep_top
==================================================================== =========== ===========
the guided lengths, against extraction (what the flow can do)        45.5%       54.9%
the routed lengths, against extraction                               38.2%       44.2%
the guided lengths, against extraction with coupling set to the mean 52.1%       50.1%
per routed micron
the routed lengths, against the same                                 88.2%       88.5%
==================================================================== =========== ===========

So a detailed router that kept exactly to its guides' lengths would not help by itself (38% and 44%), and neither
would coupling of one value per micron with the guides as they are (52% and 50%). Only both together come near
the target. Of the two, coupling is the larger and the one that routing can change directly, so the change below
works on it. Lengths are taken up again under "What limits it".

Probes on the partition
-----------------------

Before the flow was changed, the global routes of R06's partition (``5_1_grt.odb``) were given spacing rules in a
scratch session and routed in detail with 4 threads, and the result was read as above. These probes skip the
repairs at global route, so their figures are a guide only.

======================================================== ============== ============= ============ ==========
probe                                                    routed wire    router        coupling     refit on
                                                                        violations                 the guides
======================================================== ============== ============= ============ ==========
none, global and detailed routing again (reference)      1.44 m         0             55%          47.1%
every signal net, twice the spacing on Metal4 and        1.46 m         0             50%          37.1%
Metal5, given after global routing
the same, given before a new global route                1.49 m         0             47%          41.4%
nets over 100 um of guide, twice the spacing on every    \-             17 after      \-           \-
layer, before a new global route                                        12 minutes
every signal net, twice the spacing on every layer,      \-             89,122 at     \-           \-
given after global routing                                              the first
                                                                        pass
======================================================== ============== ============= ============ ==========

With the upper layers alone spaced, coupling fell, but the detailed router moved wire from Metal5 down to Metal3
and Metal2 and ran about 17% longer than the guides, so the estimate's lengths held worse than before. The global
router charges a net with a non-default rule twice on every layer, also on the layers that the rule leaves at the
default. Given before global routing, the rule therefore also overfilled Metal2 and Metal3 in the guides (1,150
tracks of overflow at the end). With twice the spacing on every layer the global router's charge is the real one,
so the detailed router has no cheaper layer to move to. Spacing every net that way does not fit. Spacing only the
long nets fitted in global routing, and detailed routing was slow but converging when the probe was stopped.

The change
----------

``flow/cep_part/spaced_nets.tcl`` gives every signal net whose guides run over ``CEP_SPACED_UM`` (90 um) a rule of
twice the spacing on every layer (``create_ndr``, ``assign_ndr``). The guides come out about 5% shorter than the
routed wire, so 90 um catches most nets that are routed over 100 um. The rule is given after the repairs at global
route, and every net is routed again so that the guides leave room for it (``flow/cep_part/global_route_final.tcl``,
a new step after global routing). The top was first given the same rule before the full route that its own
``flow/cep_top/global_route_final.tcl`` already makes. It did not fit there (see Top), and the top's hooks are
back as they were. The per-layer values are those of R06.

Both levels were laid out with 4 threads. The partition was routed from R06's clock tree database
(``4_cts.odb``), which nothing before global routing changes, and its views were written again. The top was laid
out from its netlist on those views, with the rule, and then routed again from its own clock tree database without
it.

Partition
---------

Global routing spaced 3,424 nets and ended with 2 tracks of overflow (R06: none), the tightest area at 89%. To
make room it put tracks between the standard ones on the upper layers, and its wire rose from 1.91 to 2.20 m.
Detailed routing ended with 0 violations. It kept the rule on nearly all of the spaced wire (537 nets fell back to
the default rule near their pins, over 9.3 mm in all), but it took 690 s on 4 threads where R06 took 3 s on 8.

::

  nets over 100 um: 3829, 2682 within 10%, middle 90% from -12.0% to +20.2%
  NET CAPACITANCE FAIL: total +0.8% (5% allowed), 70.0% of 3829 nets over 100 um within 10% (95% asked)

========================================== ====================== ======================
cep_part                                   R06                    R08
========================================== ====================== ======================
nets over 100 um within 10%                46.0% of 3,607         70.0% of 3,829
total against extraction                   -4.2%                  +0.8%
middle 90% of the long nets' error         -25.0% to +24.5%       -12.0% to +20.2%
coupling in the extracted capacitance      55.6%                  33.0%
coupling per routed micron, mean           0.081 fF/um            0.037 fF/um
spread of the per-micron error             0.203                  0.093
spread of the length error                 0.109                  0.117
guided over routed length, median          0.95                   0.79
routed wire                                1.44 m                 1.56 m
vias                                       180,977                225,308
router violations                          0                      0
setup WNS (func, slow)                     +1.601 ns              +1.599 ns
hold WNS (fast)                            +0.056 ns              +0.028 ns
power (typical, workload)                  17.89 mW               17.96 mW
static drop, VDD and VSS                   0.050% and 0.059%      0.051% and 0.059%
========================================== ====================== ======================

The timing figures are those of ``signoff run signoff/cep_part.toml --only slack,electrical`` (both groups pass, 42
and 19 items), and power and drop those of ``--only routing,power,ir`` (all three pass). The routing check notes
that it holds nets with a non-default rule to the LEF's spacing and not to the rule's, so sign-off does not see
whether the rule was kept. The router wrote the wire at the default rule wherever it could not keep it (near pins,
and at 46 other places), and reported 0 violations. The worst hold is now on a jitter buffer SRAM's data input
(``u_depacketizer.wr_data[150]`` to ``A_DIN[22]`` of ``g_sram[2]``), 28 ps closer to zero than R06's worst.

The rule did what the reading asked of it. Coupling per micron fell to less than half, and so did the spread of the
per-micron error, which no longer follows coupling (correlation -0.25, against -0.80). What is left is mostly
length. Of the 1,147 misses, 778 are beyond 10% on both sides and only 300 on the per-micron side alone. The spaced
nets take detours round one another that the guides do not show, so they are routed about a quarter longer than
guided. The present per-layer values were fitted for much more coupling, and the two errors largely cancel on
average. That is why the total sits at +0.8% without a new fit. Refitted to this layout alone (``flow/rc_fit.py``)
the values give 75.3% in-sample, moving by up to 12%. A joint fit with the top below moves every value by 3% or less
and gives 72.3% here and 52.3% at the top. ``flow/rc_fitted.tcl`` was left as it is.

Top
---

With the same rule at the top (nets over 90 um, 9,025 of them), global routing started with 356,000 tracks of
overflow, added tracks between the standard ones on the upper layers, and ended with 3 tracks over and 6.87 m of
wire against R06's 5.07 m. The detailed router could not keep the rule in the east column and the channels. It
gave up the spacing on 8,843 nets and routed them again at the default spacing, which left 3.36 of the 4.40 m of
wire at default spacing on guides that had been routed round the rule. Router violations were 0, but the estimate
got worse:

::

  NET CAPACITANCE FAIL: total -6.9% (5% allowed), 30.9% of 9335 nets over 100 um within 10% (95% asked)

Its coupling was 60.7% of the extracted capacitance, about as in R06 (61.9%). The top was then routed again from the
same clock tree database without the rule, which is what this branch keeps for the top:

========================================== ====================== ====================== ======================
cep_top                                    R06                    R08, with the rule     R08, without
========================================== ====================== ====================== ======================
nets over 100 um within 10%                56.6% of 9,232         30.9% of 9,335         53.9% of 9,208
total against extraction                   -2.9%                  -6.9%                  -4.0%
routed wire                                4.12 m                 4.40 m                 4.11 m
router violations                          0                      0                      0
setup WNS (func, slow)                     +1.581 ns              +1.137 ns              +1.312 ns
hold WNS (fast)                            +0.052 ns              +0.070 ns              +0.054 ns
========================================== ====================== ====================== ======================

The timing figures come from ``--only slack,electrical`` on each layout (both groups pass on both). The top with the
rule was timed from a copy of ``signoff/cep_top.toml`` that names its files, outside the repository. On both layouts
the worst setup path is R06's (``rst_n`` to ``partition_antenna_1226/A``), 0.44 ns worse with the rule and 0.27 ns
worse without it, and the recovery of ``rst_n`` at ``u_core_reset`` moved with it. These are paths of the top alone.
The top laid out in the same way at 4 threads on R06's partition views came out with exactly R06's ``final.def``
(b8c921b3e1d8) and R06's slack (+1.581 and +0.052 ns), so the thread count plays no part. The new views, whose clock
arrives 16 to 22 ps later at the slow corner, gave a different placement and tree, and with them the top lost 0.27
ns of setup and 2.7 points of the share.

What limits it
--------------

In the partition the rule took the share from 46.0% to 70.0% of the long nets, with the total well inside 5%, but
95% is still far off. Coupling is now small and even, and the misses come from lengths. The spaced nets detour
round one another in detailed routing, and the guides do not show by how much. The reading on the new layout gives
94.3% with the routed lengths and coupling at its mean per micron, and 82.5% with the routed lengths and the real
coupling, against 75.3% on the guides. So the next gain lies in guides that hold their length, on the estimate's
side or in the router, and no longer in coupling.

The rule needs room. The partition had it (its global routes used 25% of the resources before the rule and 29%
after), and still the detailed router took 690 s instead of 3 s. The top, whose signals all run in the east column,
the north band and the channels, did not, and there the rule made the estimate worse. A top that takes the rule
would need its routing area widened or its long buses on layers of their own, which is a floorplan question outside
this record.

The change is not free in timing. The partition's hold slack into the jitter buffer SRAMs fell from 56 to 28 ps
at the fast corner, and the top on the new views lost 0.27 ns of setup. Both still pass. We did not look into how
the estimate of the SRAM data nets changed.

Not done or not checked
-----------------------

- The new partition has had only ``--only slack,electrical`` and ``--only routing,power,ir`` of the sign-off, and
  the top only ``--only slack,electrical``. DRC, LVS, antennas, equivalence and the rest were not run, so
  neither layout is signed off.
- The per-layer values were not refitted. A joint fit on the new layouts moves every value by 3% or less and the
  shares by less than 3 points, so ``flow/rc_fitted.tcl`` is unchanged.
- The top's loss of 0.27 ns of setup on the new views was not traced beyond the placement that changed with them.
- The probes on the partition skip the repairs at global route and were routed in a scratch session. Their
  figures guide the choice only.
- Stage margins and the endpoint check were not run on the new layouts.
