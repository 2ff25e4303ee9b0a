=============================
Titlis-CEP correlation record
=============================

Titlis-CEP is laid out in IHP SG13G2 as one top, ``cep_top``, that holds four copies of a hardened partition,
``cep_part``, and closes at 115 MHz (8.695 ns). The flow repairs timing on estimated wires at placement, after the
clock tree and at global route, then routes and signs off each level alone on its own extraction. The top's sign-off
sees the partitions only through their timing views.

A production flow on this kit will take three things from these layouts: the wire values per layer that the estimates
use, a setup margin for each stage, and a measure of how far each estimate and each abstract sits from sign-off. This
record gives those figures, each with the run and the commit that made it, and says where a figure was never measured.
Timing is setup at the slow corner (1.08 V, 125 C) unless a table says otherwise, with 5% OCV and 0.25 ns of setup
uncertainty. Sign-off extracts with the kit's rules and reads the slow corner with 12% more wire capacitance than the
rules give and the fast corner with 12% less. The R06 layouts are named by the first 12 hex digits of the SHA-256 of
their ``final.def``: partition adbd0a8e3336, top b8c921b3e1d8.

Wire values by layer
====================

``flow/rc_fitted.tcl`` holds one ``set_layer_rc`` line for each layer from Metal1 to Metal5, in kohm/um and pF/um. The
table gives the same values per micron. They have not changed since commit 364f9fc, so every layout from R06 on was
built with them.

====== ================== ========================= ===================================
layer  resistance         capacitance (fF/um),      capacitance (fF/um) of the earlier
       (ohm/um)           364f9fc                   fit, c1bc97f
====== ================== ========================= ===================================
Metal1 8.546              1E-07 (the platform's)    1E-07 (the platform's)
Metal2 0.4369             0.1597                    0.1060
Metal3 0.4378             0.1508                    0.1989
Metal4 0.4374             0.1461                    0.1098
Metal5 0.4390             0.1395                    0.1560
====== ================== ========================= ===================================

The capacitance of Metal2 to Metal5 was fitted at commit 364f9fc on the routed partition of R04 and the routed top of
R05 (run K). The resistance of those layers comes from the earlier fit at commit c1bc97f, made on the routed lengths
and extraction of a partition routed before the R04 records, with a via count term, and no later fit has touched it.
Metal1 keeps the platform's values, because that fit found no wire routed on it.

How the kit set-up uses them
----------------------------

``flow/kit_setup.tcl`` writes ``build/kit/rc.tcl`` from the platform's ``setRC.tcl``. When ``flow/rc_fitted.tcl``
exists, each ``set_layer_rc -layer`` line of the platform is replaced by the fitted line of the same layer. The
platform's ``set_wire_rc`` values for signal and clock nets and its via resistance stay as they are. The file is
exported as ``LAYER_PARASITICS_FILE``, and every estimate of the flow reads it: the repairs at placement, after the
tree and at global route, the stage slack tables, the CI checks and the net capacitance check. The kit set-up depends
on ``flow/rc_fitted.tcl`` and ``flow/stage_margins.tcl``, so a change of either rebuilds the kit and moves every layout
after it.

The via resistance kept from the platform is 2 ohm on Via1 to Via4, a tenth of the 20 ohm in the kit's LEF, and the
routed databases carry the same 2 ohm. Sign-off uses the LEF's values. So do the ECO stage's extraction since commit
b92c0a5 and the partition views since commit b53db6e, because both were found off by tens of picoseconds with the
database's value (see "Timing between levels and views"). The estimates at placement and global route still use
2 ohm. Their share of the measured optimism was not separated out. The flow's values give vias no capacitance, which
the fit relies on.

How they were fitted
--------------------

``make rc-fit`` builds no layout. For each level it runs ``flow/rc_sample.tcl`` on the work folder's global-route
database (``5_1_grt``) and routed database (``6_final``) in three steps:

* an estimate with the present values,
* five unit estimates, each with 1 fF/um on one layer and almost nothing on the others, so that a net's total in
  ``unit_LAYER.spef`` is its guided length on that layer in um,
* an extraction of the routed wires with the kit's rules, with each signal net's routed length by layer and its via
  count.

``flow/rc_fit.py`` then fits the capacitance of Metal2 to Metal5 by least squares on the relative error of every net
routed over 100 um, with the nets of both levels together and Metal1 held at its value. It stops if any value comes out
at zero or below, or if fewer than 99% of a level's long nets have both an estimate and an extraction. The target
writes ``flow/rc_fitted.tcl``, builds a scratch kit with it and estimates both levels again, printing the figures of
``scripts/check_rc.py`` with the old and the new values. It stops with ``RC FIT NOT RUN`` when a database or library is
missing, or when a level's ``5_1_grt.odb`` is newer than its ``6_final.odb``. The fit uses the global-route lengths
because those are what the flow prices. The earlier fit on the partition's routed lengths left the top 15.9% low in
total.

========== ===================================== ====================================== ======================
commit     fitted on                             result on the same layouts             kept
========== ===================================== ====================================== ======================
f807c22    a routed partition of a stand-in      total -5.5% before, -1.1% after, 47%   no, replaced
           netlist                               of long nets within 10%
c1bc97f    a routed partition before R04,        partition total -10.6% before, -0.1%   resistance only
           routed lengths, R and C               after, 44% within 10%
364f9fc    partition of R04 and top of R05 (run  partition +1.6% before, -3.1% after,   yes
           K), guided lengths, C of Metal2 to    43.7% and 49.5% of 3,571 nets. Top
           Metal5                                -15.9% and -4.1%, 29.8% and 54.3% of
                                                 9,187 nets
R08 trial  the spaced partition alone            75.3% within 10%, values moved by up   no
                                                 to 12%
R08 trial  the spaced partition with the R08     72.3% and 52.3% within 10%, values     no
           top                                   moved by 3% or less
========== ===================================== ====================================== ======================

The figures in the last column but one are in-sample. On the R06 layouts, which the fit of 364f9fc never saw, the
totals were -4.2% (partition) and -2.9% (top), both within 5%, and the share of long nets within 10% was 46.0% and
56.6%.

Net capacitance at global route
===============================

The target is that net capacitance after global routing lies within 5% of extraction in total, and within 10% on 95% of
the nets routed over 100 um. ``make net-capacitance-part`` and ``make net-capacitance-top`` estimate a level's
global-route database with the flow's values, extract its routed database with the kit's rules (those that sign-off uses
at the typical corner) and compare each routed signal net (``scripts/check_rc.py``). A long net is one routed over
100 um.

==== ======== ========================================= ========= ============== ========= ==============
run  commit   layout                                    partition partition,     top       top,
                                                        total     within 10%     total     within 10%
==== ======== ========================================= ========= ============== ========= ==============
R06  64d56ae  R06 rebuild, per-layer estimate           -4.2%     46.0% of 3,607 -2.9%     56.6% of 9,232
R07  05ba00b  R06 layouts, estimate with coupling       -1.6%     48.4%          -0.7%     57.2%
R08  bb19dd0  partition long nets at twice the spacing  +0.8%     70.0% of 3,829 \-        \-
R08  1470f76  top with the same rule                    \-        \-             -6.9%     30.9% of 9,335
R08  b4ed3ee  top without the rule, on the spaced       \-        \-             -4.0%     53.9% of 9,208
              partition's views
==== ======== ========================================= ========= ============== ========= ==============

The middle 90% of the long nets' error ran from -25.0% to +24.5% in the R06 partition and from -21.2% to +22.4% at the
R06 top. With the spacing rule the partition's range narrowed to -12.0% to +20.2% (R08).

R07 added coupling to the estimate at global route. Each net of the per-layer estimate was scaled by the share of
tracks that other nets' guides take along its wires, on its own layer and on the layers beside it, with four
coefficients fitted on both R06 levels. Both levels came out with R06's ``final.def``. The flow did not take it. It
gained 2.4 and 0.6 points of the share, the repairs at global route estimate the parasitics themselves and could not
read it, and its coefficients were fitted on unspaced routes. The code stays on branch
``net-capacitance-coupling-estimate`` (commits 243ec44 to 7f074bc).

R08 routed every partition net whose guides run over 90 um (``CEP_SPACED_UM``) at twice the spacing on every layer,
given after the repairs at global route and followed by a full route. The partition keeps the rule. It took detailed
routing from 3 s to 690 s, the wire from 1.44 to 1.56 m, the vias from 180,977 to 225,308, and the hold slack into the
jitter buffer SRAMs at the fast corner from 56 to 28 ps. The top could not hold the rule. The detailed router gave it up
on 8,843 nets in the east column and the channels, and the share fell to 30.9%, so the rule was taken out again at the
top (commit b4ed3ee).

Reading of the misses
---------------------

``flow/rc_reading.py`` (commits 81ba76a and 6e15502) reads one level's samples and splits each long net's error in two.
The length error sets the estimate on the guided lengths against the same values on the routed lengths. The per-micron
error sets the latter against extraction, so it holds coupling and whatever else one value per layer misses. A miss is
put down to one side when only that side is beyond 10% on its own. On the R06 layouts (R08, commit 39ffc4f):

================================================== ==================== ====================
figure                                             cep_part             cep_top
================================================== ==================== ====================
long nets within 10%                               1,658 of 3,607       5,222 of 9,232
misses from the length error alone                 236 (12%)            557 (14%)
misses from the per-micron error alone             996 (51%)            2,108 (53%)
misses beyond 10% on both sides                    573 (29%)            904 (23%)
misses within 10% on each side alone               144 (7%)             441 (11%)
coupling in the extracted capacitance              55.6%                61.9%
coupling per routed um, mean                       0.081 fF/um          0.099 fF/um
correlation of the error with coupling per um      -0.80                -0.61
guided over routed length, median (5% to 95%)      0.95 (0.81 to 1.14)  1.02 (0.86 to 1.22)
================================================== ==================== ====================

Half of the misses come from the capacitance per micron alone, and that error follows coupling. In the partition the
fifth of the long nets with the least coupling (under 0.043 fF/um) is estimated 14% high on the median and the fifth
with the most (over 0.109 fF/um) 19% low. Taking one term at a time from the routed layout shows which term would close
the gap:

=========================================================== ========== ========== ===========
share of long nets within 10%, R06 layouts                  cep_part   cep_top    from
=========================================================== ========== ========== ===========
the flow's per-layer estimate                               46.0%      56.6%      R06
per-layer values refitted on the guided lengths             45.5%      54.9%      R08
per-layer values refitted on the routed lengths             38.2%      44.2%      R07, R08
routed lengths and routed track usage by gcell, fitted      61.1%      65.9%      R07
extracted coupling, ground fitted by layer                  84.0%      78.9%      R07
routed lengths, coupling at its mean per routed um          88.2%      88.5%      R08
=========================================================== ========== ========== ===========

The R07 rows come from the branch's own reading script (commit 7f074bc), the R08 rows from ``flow/rc_reading.py``. A
new fit of the per-layer values cannot lift the share, and neither can the routed lengths alone. A net's coupling
depends on which tracks beside it are taken over its length, which only track assignment and detailed routing decide,
so even a model of the routed gcell usage stays near 61% and 66%.

In the spaced partition of R08 the picture changes. Coupling fell to 33.0% of the extracted capacitance (0.037 fF/um),
the spread of the per-micron error fell from 0.203 to 0.093 (standard deviation of the log ratio) and its correlation
with coupling from -0.80 to -0.25. Of the 1,147 misses, 778 are beyond 10% on both sides and 300 on the per-micron side
alone. What is left is mostly length, because the spaced nets detour round one another in detailed routing and are
routed about a quarter longer than their guides (median guided over routed length 0.79). The per-layer values, fitted
for much more coupling, cancel much of this on average, which is why the total sits at +0.8% without a new fit. On that
layout the routed lengths with coupling at its mean per micron give 94.3%, the routed lengths with the real coupling
82.5%, and values refitted on the guides 75.3%.

Where it stands
---------------

The target is not met. The totals have been within 5% on every layout of the adopted flow since R06. The share of long
nets within 10% is at best 70.0% in the partition (R08, commit bb19dd0, the flow as it stands) and 57.2% at the top
(R07, not adopted). With the adopted estimate the top reaches 56.6% (R06) and 53.9% on the spaced partition's views
(R08). Against 95% that leaves the partition 25 points short and the top 38.

At R06 the cause is coupling. It is more than half of the extracted capacitance and varies from net to net with the
neighbours on the tracks beside it, which the global routes do not show. In the spaced partition coupling is small and
even, and the cause is now the length that spaced nets add in detailed routing beyond their guides. The next gain would
need guides that hold their length, in the estimate or in the router. The top would need its routing area widened, or
its long buses on layers of their own, before it could take the rule, which is a floorplan question.

Net capacitance was not measured on the layouts of commit 0caf0a7 (R11), which carry the slew limit and the spaced
partition together.

Stage optimism and margins
==========================

A stage's optimism at an endpoint is its setup slack at that stage less sign-off's slack at the same endpoint. The
tree stage is timed on placement's wire estimates after the tree's repair with propagated clocks, the global-route
stage on the global-route estimate after that stage's repair, and sign-off on the parasitics that the level's sign-off
run extracted (``flow/stage_slack.tcl``). No layout below had a repair after routing (where the ECO stage existed, it
left the layout unchanged), so the routed database holds the cells of the global-route one and the three can be
compared endpoint by endpoint.

========== ======== ========= ====== ================================ ================================
run        commit   level     stage  optimism, mean / p99 / largest   note
                                     (ns)
========== ======== ========= ====== ================================ ================================
R04 run 1  3f82ba3  cep_part  tree   -0.078 / 0.417 / 0.725           14,416 to 14,452 endpoints in
                              GRT    -0.000 / 0.280 / 0.468           every R04 run
R04 run 2  34b9170  cep_part  tree   -0.092 / 0.231 / 0.392
                              GRT    0.024 / 0.277 / 0.535
R04 run 3  8b6863c  cep_part  tree   -0.077 / 0.234 / 0.547
                              GRT    0.021 / 0.302 / 0.665
R05 run K  0e1cc01  cep_top   tree   largest 1.08                     the 1.33 and 2.21 ns margins
                              GRT    largest 1.96                     derived there, less 0.25 ns
R06        64d56ae  cep_part  GRT    p99 0.398, largest 1.274         tree not recorded
                    cep_top   GRT    p99 0.460, largest 1.044
R07        05ba00b  cep_part  GRT    largest 1.297                    R06 layouts, estimate with
                    cep_top   GRT    largest 0.995                    coupling
R11        5dde19c  cep_part  tree   largest 0.458                    slew limit for repair
                              GRT    p99 0.339, largest 0.667
                    cep_top   tree   largest 0.566
                              GRT    p99 0.395, largest 0.831
R11        0caf0a7  cep_part  tree   largest 0.290                    slew limit, spaced partition,
                              GRT    largest 0.515                    views from the final DEF
                    cep_top   tree   largest 0.920
                              GRT    largest 0.816
========== ======== ========= ====== ================================ ================================

GRT is global route. Placement runs on ideal clocks, so its optimism against sign-off was not measured in any run, and
placement takes the tree's margin. Hold was not compared stage by stage, since the margins are setup margins.

In R04 the largest optimism sat on long west-to-east nets driven by small cells (the depacketizer's ``wr_data`` and the
stage-4 transfer into ``u_line_out.s4_byte``), where routed capacitance was 10 to 25% above the estimate and a 1x driver
turned that into up to 0.14 ns a stage. The 256 SRAM read paths, within 0.4 ns of the worst, read the same at every
stage to within 32 ps. R11 read the 15 endpoints with the largest optimism of each R06 level path by path. The clock
moved 0.01 to 0.08 ns between global route and sign-off, and nearly all of the optimism was data-path delay on long nets
whose capacitance the estimate puts low, largest where a single-drive cell drives them. None of those endpoints was near
critical. The worst 500 endpoints at sign-off had at most 0.40 ns of optimism.

The top's run K was laid out with the partition-only fit of c1bc97f, which estimated the top 15.9% low in total. Its
optimism was not read path by path. The top's tree-stage optimism rose from 0.566 to 0.920 ns between the two R11
builds, and its endpoints were not read path by path either.

Margins
-------

Each margin is the sign-off uncertainty plus the largest optimism of that stage over both levels, rounded up to 10 ps
(``flow/stage_margins.py``). ``make stage-margins`` in ``flow/backend_top.mk`` runs the stage tables of both levels and
writes the result to ``flow/stage_margins.tcl``, which the kit set-up reads. Without that file the kit set-up falls
back on the R04 values.

====================================== ======== ======= ======= ======= ======= ================================
margins (ns)                           commit   PLACE   CTS     GRT     SIGNOFF basis
====================================== ======== ======= ======= ======= ======= ================================
planned starting values                \-       0.60    0.45    0.35    0.25    plan, "Stage margins"
R04, in the kit set-up from R06        b466f49  0.98    0.98    0.92    0.25    partition runs 1 to 3
R05, derived and not adopted           \-       \-      1.33    2.21    \-      top of run K alone
R11, ``flow/stage_margins.tcl``        7d4214c  1.18    1.18    1.07    0.25    both levels at 0caf0a7
====================================== ======== ======= ======= ======= ======= ================================

The R11 margins come from the top at both stages, its 0.920 ns after the tree and 0.816 ns at global route. The tree's
figure is printed to the picosecond, so 1.18 ns rather than 1.17 ns means that the unrounded optimism lay just above
0.920 ns.

R04 and R05 were built with the planned values and every layout from R06 on with the R04 margins. The layouts of
0caf0a7 came before ``flow/stage_margins.tcl`` existed, so the R11 margins have not yet been used by a layout, and the
endpoint check has not been run at 1.07 ns.

How hard the margin was tested
------------------------------

``make stage-endpoints-part`` and ``-top`` require every endpoint that meets the global-route margin to meet sign-off.
On R06 they passed with 0 misses among 14,452 partition and 27,041 top endpoints at 0.92 ns. That pass says little,
because every endpoint had more than 1.5 ns at sign-off, while the partition's largest optimism of 1.274 ns was beyond
the 0.67 ns that a margin of 0.92 ns allows for. On the layouts of 0caf0a7 the tightest endpoints at global route had
+1.568 ns (partition) and +1.360 ns (top) of slack beyond the constraints, 0.74 and 0.54 ns above the 0.82 ns that the
margin of 1.07 ns asks beyond the uncertainty (R11). No endpoint came near the margin in any run. The check can only
show that none that meets it fails sign-off, not that a smaller margin would have failed, so the margin itself is
tested only weakly.

Slew limit for repair
---------------------

The library allows 2.5 ns of transition, and design repair had left single-drive buffers on nets of 0.1 to 0.2 pF with
slews near 1 ns. There a capacitance error of 30 to 70% turned into 0.2 to 0.35 ns a stage. Design repair now holds
every net to a quarter of the library's limit (``SLEW_MARGIN = 75`` in both levels' settings, 0.63 ns), so that the
same error costs far less delay (R11, commit 5dde19c, 4 threads).

=============================== ============== ============== ============== ==============
figure                          partition R06  partition R11  top R06        top R11
=============================== ============== ============== ============== ==============
largest optimism, GRT           1.274 ns       0.667 ns       1.044 ns       0.831 ns
99th percentile, GRT            0.398 ns       0.339 ns       0.460 ns       0.395 ns
endpoints over 0.67 ns          9              0              57             3
least slack, GRT                +1.606 ns      +1.572 ns      +1.527 ns      +1.564 ns
setup WNS, sign-off             +1.601 ns      +1.580 ns      +1.581 ns      +1.545 ns
hold WNS, sign-off              +0.056 ns      +0.068 ns      +0.052 ns      +0.071 ns
instances in the DEF            61,775         62,041         124,176        124,635
=============================== ============== ============== ============== ==============

The limit halved the partition's largest optimism for 266 more cells in a partition and 459 at the top, mostly buffers.
The top's largest remaining optimism sits on nets of 1 to 2 mm between the east column and the partitions
(``u_dispatch.byte_offset[11]``, 0.83 ns), driven by ``sg13g2_buf_4``, where the estimate puts both capacitance and wire
delay about 20% low. A stronger driver helps little there, and only a better estimate would.

Timing between levels and views
===============================

Placed against routed
---------------------

No run compares the placed design's slack with sign-off endpoint by endpoint, since placement times on ideal clocks.
The nearest figure is the tree stage above, which still uses placement's wire estimates. In R04 it was on average 77 to
92 ps pessimistic against sign-off, with a 99th percentile of 0.23 to 0.42 ns of optimism.

The worst slack of each level was read at placement and at sign-off, but on netlists and flows that changed in between,
so these pairs show only that the slack kept its size:

======== ============================ ============================ ============================================
level    placement                    sign-off                     worst path at placement and at sign-off
======== ============================ ============================ ============================================
cep_part +1.256 ns (R02, 191f637)     +1.633 ns (R04 run 3,        SRAM read into its capture register at both
                                      8b6863c)
cep_top  +1.091 ns (R03 run H,        +1.242 ns (R05 run K,        template SRAM read into ``rdata[1]``, then
         33c722f)                     0e1cc01)                     ``u_dispatch.match[0]`` to
                                                                   ``target_header[2]``
======== ============================ ============================ ============================================

The partition's clock came out shorter once routed. Its routed views of R05 have a longest clock tree path 79 to 91 ps
shorter than the placement-based abstract of R03 at the three corners (1.026 against 1.105 ns at the slow corner), and
a shortest one 46 to 64 ps shorter.

Post-route extraction against sign-off
--------------------------------------

The ECO stage at the end of each level's route extracts the routed wires and times both modes at both corners
("Titlis-CEP plan", section "Repair after routing"). With the databases' 2 ohm vias the top's worst setup path
(``rst_n`` into the partitions) read 93 ps better than sign-off on R06 (commit b92c0a5). With the kit's via resistance
the stage read at most 4 ps more setup slack and 12 ps more hold slack than sign-off on the R06 layouts, in both modes
at both corners (commit 9bd98b9). It therefore counts a slack under 0.02 ns as a miss, and repair aims at 0.05 ns. On
the broken copies of ``make eco-stage-bad`` and of the top, which the stage repaired, sign-off read:

=================================== ================= ================= =================
layout (commit 9bd98b9)             figure            ECO stage         sign-off
=================================== ================= ================= =================
repaired partition copy             setup, slow       +0.454 ns         +0.524 ns
                                    hold              +0.071 ns         +0.067 ns
repaired top copy (by hand)         setup, slow       +0.447 ns         +0.446 ns
                                    hold, fast        +0.084 ns         +0.081 ns
=================================== ================= ================= =================

Hierarchical against flat
-------------------------

``make flat-timing`` (``scripts/flat_timing.py`` and ``scripts/flat_timing.tcl``) times the top's routed netlist with
the partition's routed netlist under ``u_part0`` to ``u_part3``, the top's own parasitics, and the partition's
parasitics read once for each instance. Both come from the levels' sign-off runs. Clocks are propagated through both
trees, and the top's own constraints hold every path to the chip's port budgets. The script stops when a run's copy of
the layout differs from the level's ``final.def``. Since it reads the partition's own extraction, flat timing does not
share the views' error.

============ ============ ============================ ================= ===================================
run          mode, corner each level's own sign-off      flat              worst flat path
============ ============ ============================ ================= ===================================
R05 run K    func, slow   top +1.242 ns, partition     setup +0.943 ns   \-
(0e1cc01)                 +1.633 ns (R04 run 3)
\            shift, fast  top removal +0.007 ns        hold +0.007 ns    ``rst_n`` at ``u_core_reset``
R06          func, slow   top +1.581 ns, partition     setup +0.995 ns   ``rst_n`` at a partition's reset
(64d56ae)                 +1.601 ns                                      synchronizer
\            func, fast   \-                           hold +0.056 ns    a jitter buffer SRAM's data input
\            shift, slow  \-                           setup +5.577 ns   \-
\            shift, fast  top +0.052 ns                hold +0.052 ns    removal of ``presetn`` at
                                                                         ``u_apb_reset``
============ ============ ============================ ================= ===================================

Flat setup in ``func`` is 0.586 ns below the top's own sign-off on R06, and 0.606 ns below the partition's. The worst
flat path runs from the top's ``rst_n`` pin into a partition's reset synchronizer, a path that each level's own
sign-off times only up to or from the partition's pins against the budgets. The records give no path-by-path split of
that difference. Hold in ``shift`` agrees exactly with the top's own sign-off. Flat timing leaves out the typical
corner and crosstalk, and counts a net that leaves a partition at its driver inside it. It was not run on any layout
after R06.

Partition views against the partition's own sign-off
----------------------------------------------------

``make abstract-part`` writes the partition's LEF and one Liberty view per corner with ``flow/abstract.tcl``, each
corner in a session of its own. The script reads the partition's ``final.def``, extracts it with the kit's rules, scales
the capacitance by 1.12, 1.00 and 0.88 in the SPEF's unit as sign-off does, reads constraints without
``set_driving_cell``, and writes the view with the propagated clock's insertion delay in it.

The views were first extracted from the flow's database. Its 2 ohm vias, against the LEF's 20 ohm, made the partition's
clock arrivals 41 to 48 ps shorter at the slow corner (1.092 against 1.140 ns at the latest register, commit b53db6e).
"Titlis-CEP integration notes", section "Open items", gives 40 to 56 ps over the three corners. Since b53db6e the views
read the final DEF that sign-off reads. The R06 top was built and signed off on the earlier views. The first top on
views from the DEF is the 0caf0a7 build of R11, and R11 records no sign-off slack for it. Small changes in the views
move the top. The spaced partition's views of R08 arrive 16 to 22 ps later at the slow corner, and the top on them took
a different placement and tree and lost 0.27 ns of setup, while the top at 4 threads on R06's own views reproduced R06's
``final.def`` and slack exactly (R08, commit 6b56697).

``make handoff`` writes the delivered views from the same ``final.def``, again one corner per session and without the
driving cells, and compares them with sign-off ("Titlis-CEP integration notes", section "Comparison with sign-off"). It
fails when a view's slack is more than 0.03 ns off the layout timed under the same stand-alone SDC, more than 0.03 ns
optimistic or 0.25 ns off against sign-off, or when its insertion delay is more than 0.1 ns off. On the R06 layouts at
commit 8a3271f all 63 judged figures of the partition and 66 of the top were within bounds. The partition's rows at the
slow corner:

=================================== ========= ========= ========= ==================
figure (slow corner, ns)            view      layout    sign-off  view less sign-off
=================================== ========= ========= ========= ==================
``line_in_data[0]`` setup slack     3.774     3.750     3.753     +0.021
``line_in_data[0]`` hold slack      0.424     0.451     0.449     -0.025
``line_out_data[1]`` setup slack    3.819     3.847     3.963     -0.144
``line_out_data[1]`` hold slack     0.458     0.433     0.549     -0.091
``clk`` insertion, latest register  1.167     \-        1.204     -0.036
=================================== ========= ========= ========= ==================

Each view is within 28 ps of its layout under the same SDC, slightly optimistic in setup and pessimistic in hold on
the inputs. The outputs' larger pessimism against sign-off (up to 0.13 ns in the partition and 0.21 ns at the top) lies
in the numeric budgets of the stand-alone SDC, because sign-off credits the clock path that a launching register
shares with its reference register. The views that ``make abstract-part`` writes for the top were not put through this
comparison. R03 noted that the views keep the constraints' 5% derates, so a top that derates again counts a partition's
output arcs about 5% pessimistically. That was not measured since.

Release run
===========

The release run R12 (``make signoff`` from a clean checkout of commit dbe0b4c, final.def 96038f5c1c97 and
a6deeed1f770) is the first layout of both levels built with the measured margins. It gives these figures:

=============================================== ======================== ========================
figure                                          cep_part                 cep_top
=============================================== ======================== ========================
net capacitance at global route, total          +0.7%                    -4.3%
long nets within 10%                            70.8% of 3,956           54.5% of 9,629
largest optimism at global route                0.515 ns                 0.770 ns
least setup slack at global route               +1.568 ns                +1.504 ns
endpoints that meet the 1.07 ns margin          14,452, none fails       27,041, none fails
setup and hold WNS at sign-off                  +1.565 ns, +0.053 ns     +1.499 ns, +0.045 ns
flat timing, ``func``                           \-                       +0.997 ns, +0.045 ns
views' ``clk`` insertion, latest register,      1.151 against 1.191 ns   \-
slow corner, against sign-off
=============================================== ======================== ========================

The largest optimism at global route stays under the 0.82 ns that the margin allows for at both levels, the top's
by 0.05 ns. The tightest endpoint still has 0.68 ns more slack at global route than the margin asks, so on this run
too the margin decides nothing, and the check shows only that no endpoint that meets it fails sign-off. The partition
views' insertion delay at the latest register is 40 ps (slow), 20 ps (typical) and 8 ps (fast) short of the
partition's own sign-off. Section "The 133 MHz grade" below gives the cause.

The 133 MHz grade
=================

Release 1.2 signs the same layouts off at 7.5 ns, so every comparison here rests on the layouts above, and R15 times
them with the grade's constraints.

Stage endpoints
---------------

The endpoint check is not repeated at 7.5 ns. On the same layouts a new period moves the slack at global route and
at sign-off by the same amount, so the optimism at each endpoint does not change. R12's largest optimism, 0.515 ns in
the partition and 0.770 ns at the top, stays under the 0.82 ns that the 1.07 ns margin allows for, and the check
cannot fail. Testing the flow target near its margins would need a layout built at the tighter clock, which this
release does not make. Net capacitance at global route is independent of the period and keeps R12's figures.

Boundary through the views against flat timing
----------------------------------------------

The top's own timing reads the partitions through their Liberty views, and flat timing reads their netlists and
parasitics. For the boundary classes at 7.5 ns in ``func`` (R15, ``make timing-classes-133`` against ``make
flat-timing-eco-133``, the same layouts and sign-off parasitics):

=================================== ============ ============ ===============================
worst slack (ns)                    top, views   flat         views less flat
=================================== ============ ============ ===============================
partition to top, setup, slow       +4.235       +4.274       -0.039
top to partition, setup, slow       +3.459       +3.451       +0.008
partition to top, hold, slow        +0.469       +0.448       +0.021
top to partition, hold, slow        +0.756       +0.774       -0.018
partition to top, setup, fast       +5.971       +5.992       -0.021
top to partition, setup, fast       +5.935       +5.936       -0.001
partition to top, hold, fast        +0.172       +0.161       +0.011
top to partition, hold, fast        +0.218       +0.226       -0.008
=================================== ============ ============ ===============================

The views are optimistic by at most 21 ps, on hold from the partition to the top at the slow corner, and by 11 ps at
the fast corner, where the same class has 0.161 ns of hold slack in flat timing. Flat timing runs in every sign-off
of the top at both grades, so it carries that difference. The worst flat paths of the setup classes stay 3.4 ns or
more from failing, so the grade does not depend on the views' accuracy there.

Cause of the views' short insertion delay
-----------------------------------------

The partition's own sign-off puts the constraints' ``sg13g2_buf_8`` on its ``clk`` port, and the latency of its
latest register includes that driver's delay into the routed clock net. The view starts at the ``clk`` pin and leaves
the driver to the level that instantiates it, since the top drives each partition's pin from its own tree. The
hand-off comparison read the driver's delay as the arrival at the wrapper's port, before the driving cell, so it
counted none. Timing the partition's routed netlist with and without the driving cell (the same transition on the
pin, the sign-off parasitics) gives the size of it at the latest register:

========= ============================== ============================== ================ ==================
corner    with ``sg13g2_buf_8`` (ns)     transition only (ns)           difference       view less sign-off
========= ============================== ============================== ================ ==================
slow      1.250                          1.203                          0.047            -0.040
typical   0.799                          0.777                          0.023            -0.020
fast      0.541                          0.530                          0.011            -0.008
========= ============================== ============================== ================ ==================

Both arrivals carry the 5% late derate, which sign-off's latency figure does not (1.250 / 1.05 = 1.191). Without it
the driver accounts for 45, 22 and 11 ps, which covers the whole shortfall. The views are therefore right, and the
comparison now reads the driver's delay at the view's own pin (``flow/handoff_model.tcl``). There the driver sees the
view's lumped pin capacitance (0.114 pF) rather than the routed net behind its resistance, so it reads that delay
larger than the partition's own timing does, and the comparison's insertion rows now read slightly over sign-off
instead of under (section "Comparison with sign-off" of the integration notes gives the figures of the release run).

Release 1.3: the flow targets on the new global routes
======================================================

Release 1.3 rebuilds both levels with the spare cells, so both flow targets were measured anew on new global routes,
in R21 (commit 68e3124, ``final.def`` 80a55497feec and 57596c67c9c5), with the wire values and margins of release 1.2:

=============================================== ======================== ========================
figure                                          cep_part                 cep_top
=============================================== ======================== ========================
net capacitance at global route, total          +0.2% (+0.7% in R12)     -3.3% (-4.3%)
long nets within 10%                            69.5% of 3,965 (70.8%)   57.1% of 10,022 (54.5%)
largest optimism at global route                0.706 ns (0.515)         0.773 ns (0.770)
margin that would cover every endpoint          0.956 ns                 1.023 ns
least setup slack at sign-off among them        +1.622 ns                +1.389 ns
endpoints that meet the 1.07 ns margin          14,482, none fails       27,175, none fails
=============================================== ======================== ========================

Net capacitance keeps its listed miss at both levels, with the share within 1.3 and 2.6 points of R12's. The
partition's largest optimism grew from 0.515 to 0.706 ns, at a clock gate's enable (``clockgate$_659/GATE``, +4.286 ns
at global route and +3.580 ns at sign-off), and now stands 0.11 ns under the 0.82 ns that the 1.07 ns margin allows
for. The cause was not read. Every endpoint of both levels has more than 1.3 ns of setup slack at sign-off, so the check
still tests the margin itself only weakly.

Not measured
============

* Optimism at placement, at any level, since placement times on ideal clocks.
* Hold optimism by stage.
* The typical corner in any timing comparison here (stage optimism, flat timing, the ECO stage's guard). The net
  capacitance check itself compares at the typical rules, and the slow and fast corners follow from sign-off's fixed
  scale of 1.12 and 0.88.
* Crosstalk. Every comparison reads coupling as capacitance to ground.
* The wire resistance per layer against a recent extraction. It has not been fitted or checked since commit c1bc97f.
* The share of the estimates' optimism that comes from their 2 ohm vias.
* Net capacitance, flat timing and the endpoint check on the layouts of commit 0caf0a7, and any layout built with the
  R11 margins.
* Any design but these two levels. Every fit and margin here comes from them, and R07's coefficients in particular were
  never tried on a third layout.

Redoing the figures
===================

======================================= ================================================================================
figure                                  how to make it again
======================================= ================================================================================
per-layer capacitance                   ``make rc-fit`` on both levels' routed work folders. It rewrites
                                        ``flow/rc_fitted.tcl``.
net capacitance at global route         ``make net-capacitance-part``, ``make net-capacitance-top``
reading of the misses                   ``python3 flow/rc_reading.py build/kit/rc.tcl FOLDER``, see below
stage optimism of one level             ``make stages-part``, ``make stages-top``
stage margins                           ``make stage-margins``. It rewrites ``flow/stage_margins.tcl``.
endpoints from global route to sign-off ``make stage-endpoints-part``, ``make stage-endpoints-top``
flat timing                             ``make flat-timing``
partition views                         ``make abstract-part``
views against sign-off                  ``make handoff``
post-route extraction against sign-off  the ECO stage's record ``eco.txt`` after ``make route-part`` and
                                        ``make route-top``, and ``make eco-stage-bad``
======================================= ================================================================================

The stage tables, the margins and the endpoint check need each level's sign-off run of the same ``final.def``
(``make signoff-part`` and ``make signoff-top``), and they refuse a layout that the ECO stage changed. ``make rc-fit``
and ``make stage-margins`` rewrite files that the kit set-up reads, so the next build of either level changes with them.
Commit the new file together with the run record that measured it.

There is no make target for the reading in this flow. ``make rc-reading`` exists only on branch
``net-capacitance-coupling-estimate``, where it runs that branch's own reading script, the one behind R07's tables.
``flow/rc_reading.py`` reads a folder that holds ``estimate.spef``, ``unit_Metal1.spef`` to ``unit_Metal5.spef``,
``extract.spef`` and ``lengths.tsv``. ``make rc-fit`` leaves all of these in ``build/rc_fit/LEVEL`` except the estimate,
which it writes with the present values to ``build/rc_fit/LEVEL/present``. Copy that file up first, and give the script
the wire values that made it.
