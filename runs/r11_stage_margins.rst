R11: optimism at global route, a slew limit for repair, and margins measured on both levels
===========================================================================================

Run R06 met the stage margin target only because every endpoint had more than 1.5 ns of slack at sign-off. Its
largest optimism at global route (slack there less slack at sign-off) was 1.274 ns in the partition and 1.044 ns at
the top, while the margin of 0.92 ns allows for 0.67 ns. This record reads those endpoints, fixes the cause the flow
can reach and derives the margins again from both levels.

Reading
-------

The 15 endpoints with the largest optimism at each level were timed at global route (the flow's estimate) and at
sign-off (the parasitics that the R06 sign-off runs extracted), path by path at the slow corner. The clock is not the
cause. Launch and capture arrivals moved by 0.01 to 0.08 ns between the two. The routed database holds the same cells
as the global-route one, so no hold buffer or later repair enters. The SRAM pins add nothing of their own. Nearly all
of the optimism is data-path delay on long nets whose capacitance the estimate puts low, and it is largest where a
weak cell drives them:

============================================== ========= ===================== ==================================
endpoint (R06)                                 optimism  stage                 capacitance, estimate / extracted
============================================== ========= ===================== ==================================
partition ``u_line_out.s4_byte[5]``            1.275 ns  ``rebuffer4528``      0.207 pF at sign-off, 1.07 ns
                                                         (``sg13g2_buf_1``)    slew on a 2.5 ns limit
partition ``g_sram[2]`` ``A_ADDR[1]``          0.697 ns  ``_13256_`` (a22oi_1) 0.040 / 0.068 pF, +0.33 ns
                                                         ``rebuffer4805``      0.134 / 0.175 pF, +0.23 ns
                                                         (buf_1)
top ``u_egress.template_word[26]``             0.841 ns  ``rebuffer16468``     0.137 / 0.186 pF, +0.33 ns
                                                         (buf_1)
                                                         ``rebuffer10611``     0.143 / 0.192 pF, +0.27 ns
                                                         (buf_1)
top ``u_regs.rsp_rdata[17]``                   0.847 ns  ``_24555_`` (a22oi_1) 0.049 / 0.084 pF, +0.33 ns
============================================== ========= ===================== ==================================

The library allows 2.5 ns of transition, so design repair left single-drive buffers on nets of 0.1 to 0.2 pF with
slews near 1 ns. There a capacitance error of 30 to 70%, which the per-layer values cannot avoid on single nets (see
"Titlis-CEP checks of our own", Net capacitance at global route), turns into 0.2 to 0.35 ns a stage. None of these
endpoints is near critical: the worst 500 endpoints at sign-off had at most 0.40 ns of optimism.

Fix
---

Design repair now keeps every net under a quarter of the library's transition limit (``SLEW_MARGIN = 75`` in both
levels' settings, 0.63 ns). Stronger drivers make the delay far less sensitive to the same capacitance error. Both
levels were laid out again with it from commit 5dde19c (4 threads), signed off for ``slack`` and ``electrical``, and
timed at each stage with ``make stages-part`` and ``make stages-top``:

=========================== ============== ============== ============== ==============
figure                      partition R06  partition      top R06        top
=========================== ============== ============== ============== ==============
largest optimism, tree      \-             0.458 ns       \-             0.566 ns
largest optimism, global    1.274 ns       0.667 ns       1.044 ns       0.831 ns
route
99th percentile, global     0.398 ns       0.339 ns       0.460 ns       0.395 ns
route
endpoints over 0.67 ns      9              0              57             3
least slack, global route   +1.606 ns      +1.572 ns      +1.527 ns      +1.564 ns
setup WNS, sign-off         +1.601 ns      +1.580 ns      +1.581 ns      +1.545 ns
hold WNS, sign-off          +0.056 ns      +0.068 ns      +0.052 ns      +0.071 ns
instances in the DEF        61,775         62,041         124,176        124,635
=========================== ============== ============== ============== ==============

The cost is 266 cells in a partition and 459 at the top, mostly buffers. The top's largest remaining optimism sits
on nets of 1 to 2 mm between the east column and the partitions (``u_dispatch.byte_offset[11]``, 0.83 ns), driven by
``sg13g2_buf_4``, where the estimate puts both capacitance and wire delay about 20% low. A stronger driver helps
little there, and only a better estimate would.

Margins from both levels
------------------------

The long nets of the partition were then routed at twice the spacing (R08) and the partition's timing views were
taken from the final DEF that sign-off reads (the flow's database carries 2 ohm on Via1 to Via4, the kit's LEF 20,
so views extracted from it ran 41 to 48 ps early). Both levels were laid out again from commit 0caf0a7 on 8
threads, signed off for ``slack`` and ``electrical`` and timed at each stage. ``flow/stage_margins.py`` then wrote
``flow/stage_margins.tcl`` (``make stage-margins``), which the kit set-up reads:

============== ============================ ============================== =============== =========
stage          largest optimism, partition  largest optimism, top          margin          was
============== ============================ ============================== =============== =========
placement      not measured                 not measured                   1.18 ns         0.98 ns
tree           0.290 ns                     0.920 ns                       1.18 ns         0.98 ns
               (``A_BM[36]`` of an SRAM)    (``u_dispatch.ing_data[255]``)
global route   0.515 ns                     0.816 ns                       1.07 ns         0.92 ns
               (``u_packetizer.assembly``)  (``u_dispatch.target_header``)
sign-off       \-                           \-                             0.25 ns         0.25 ns
============== ============================ ============================== =============== =========

Each margin is the sign-off uncertainty plus the larger level's optimism, rounded up to 10 ps. Placement runs on
ideal clocks, so its optimism against sign-off says little, and it takes the tree's margin as before. The top's
tree-stage optimism rose from 0.57 to 0.92 ns on these layouts. Its endpoints were not read path by path.

The margins are tested only weakly. At global route the tightest endpoints of that build had +1.568 ns (partition)
and +1.360 ns (top) of slack beyond the constraints, 0.74 and 0.54 ns above what the margin of 1.07 ns asks (0.82 ns
beyond the 0.25 ns uncertainty). No endpoint came near the margin, so the check can only show that none that meets it
fails sign-off, not that a smaller margin would have failed.

Files: ``flow/cep_part/config.mk``, ``flow/cep_top/config.mk`` (``SLEW_MARGIN``), ``flow/stage_margins.py``,
``flow/stage_margins.tcl``, ``flow/kit_setup.tcl`` and the ``stage-margins`` target in ``flow/backend_top.mk``. The
endpoint check on the layouts built with these margins is in the clean run's record.
