========================
Titlis-CEP design review
========================

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Rows 1 to
12 are the findings of that round and rows 13 to 17 those of a second review of the plan. Rows 18 to 23 were found
while closing release 1.0, and rows 24 to 28 are the findings of the review of release 1.1, the functional ECO that
adds ``SHORT_PACKETS`` (plan, section "Changes after freeze"); their runs are those of the ECO's configuration
(``signoff/cep_top_eco.toml``), whose bench is the patched copy's. Rows 29 to 33 are the findings of the review of
release 1.2, the 133 MHz grade (plan, section "Release 1.2: the 133 MHz grade"), covered by the grade's
configurations. Rows 34 to 38 are the findings of the review of release 1.3, the full-layer revision with spare cells (plan,
section "Release 1.3: full-layer revision with spare cells"), covered by the release run R21 on the folded sources. Rows 39 to 42 are faults found in release 1.3's RTL and repaired
in release 1.4 (plan, section "Release 1.4: RTL repairs on a new layout"), covered by run R23, the whole sign-off of both levels at both grades on the development build. Each fix stands in "Titlis-CEP
plan" or "Titlis-CEP interfaces", and no target was eased. The last column names the testbench runs (top bench
``cep_top_tb`` and partition bench ``cep_part_tb``, by their ``+test`` names) and the flow runs (records R01 to R06 in
``runs/``) that cover each row; all the runs named pass on the RTL of the commit that adds this column, unless the row
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 3 37 7 28 25

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - ``egr_*`` had no ready. A 522-byte payload with a 40-byte header is 71 words. If ``pkt_out_tready`` falls for
       10 cycles at word 30, the top holds 2 words and loses 8. Stalling the burst instead holds the TX port for the
       whole stall, and a 4-word line write queue overflows after about 128 cycles at one byte in 4.
     - serious
     - ``egr_*`` has a ready. Line writes take the TX port ahead of packet reads, and an egress queue of at least 8
       words is filled before the first beat. A half still unsent when the next one fills is dropped and counted
       (see row 13).
     - Top testbench, case ``pkt_out_tready`` random (30% low) and held low for 1, 100, 1,000 and 20,000 cycles
       mid-packet. Every payload matches the model or is a counted drop, the AXI outputs hold while stalled and
       ``packet_cycles`` stays at most 71. Runs: top ``stall`` and ``workload`` (``FIGURE packet_cycles 71``),
       partition ``egress_stall``.
   * - 2
     - With the top registering the line ports as well, a request sampled by the top at edge m reaches the partition
       at m+1, the byte loads there at m+8 and at the top's pin at m+9. That is 9 cycles, not 7.
     - serious
     - The line ports pass the top on buffers only. The partition's west-edge registers are the port registers.
     - Top testbench ``+test=workload``, ``FIGURE line_latency_cycles`` at the top's pins, and the CI floorplan
       check finds no top register on a ``line*`` net. Runs: top ``workload`` (7 on every byte), the floorplan
       check of the placed top (``make check-floorplan-top``, R03, outside CI) and its bad input
       (``check-floorplan-bad-top``, in CI).
   * - 3
     - Nine 32-bit counters for each of 12 paths are 3,456 scan flip-flops (about 219,000 um2), 113% of the north band
       left beside the template SRAM, and about 11,500 of the top's 13,000 cells.
     - serious
     - The counters move into one register slice per partition in the east column. Packet counters stay 32 bits and
       event counters become 16-bit saturating. The band keeps the APB slave, the crossing, the global registers and
       the template SRAM. The top's size is re-derived from its bits at first synthesis.
     - First top synthesis, cells and area of the slices and counters against their region, and top global placement
       density in the column and the band. Runs: R01 (top 30,287 cells, 2.3 times the plan, nothing cut) and R03
       (register slices at 52.5 to 52.7% in their fences).
   * - 4
     - A 200 um east column carried about 672 north-south wires against about 549 usable tracks on Metal2 and Metal4,
       122% before the column's own cells route.
     - serious
     - The column is about 300 um wide, the slices sit beside their partitions, and the dispatcher and egress sit
       between partitions 1 and 2 with the packet pins at the middle of the east edge. The busiest cut carries about
       460 wires against 750 tracks.
     - Top global route with partition abstracts, no Metal2 or Metal4 overflow over the column, and the CI floorplan
       check reports the nets across each cut. Runs: R05 (top global route 0 overflow, Metal2 47% and Metal4 44%
       used). The cut counts are not reported by the floorplan check; the column is 540 um after R03.
   * - 5
     - Each side of the toggle handshake was reset by its own reset. ``rst_n`` alone 10 ns after a request toggle sets
       the acknowledge equal to the request, so the write is acknowledged and never done. After an odd number of
       accesses a core reset replays the last one, ``presetn`` alone makes a phantom access, and an access during
       core reset waits without bound.
     - serious
     - Each reset is also synchronized into the other domain and clears both ends of the handshake. While the core
       is in reset every access ends at once with ``apb_pslverr`` and zero read data (see row 14).
     - Top testbench, reset cases. ``rst_n`` pulse one cycle after the second write's request, an odd number of
       writes then ``rst_n`` while idle and a read-back of reset values, a write in the first ``pclk`` cycle after
       ``rst_n`` ends lands once, a ``presetn`` pulse changes no register, and a read during a long core reset ends
       in its first access cycle with ``apb_pslverr``. Runs: top ``registers`` and ``resets``; ``make xcheck``.
   * - 6
     - The path expects sequence 20,000 and the far end restarts at 0. Every packet looks late and is dropped for
       1.7 s (20,000 packets of 522 bytes) or for ever, and a jump of 25,536 aliases onto a slot that is still to be
       played.
     - serious
     - The window runs from the play-out point to one buffer depth ahead. Three packets in a row outside it make the
       path adopt the new number, flush, restart with a new-data flag and count a resynchronization (narrowed by rows
       15 and 16).
     - Murphi sequence model with a small sequence number and a restart (``make model``). Top testbench, case jumps
       of -20,000, +20,000 and +32,768 on STS-1/522 and VC-4/261 and a long outage. Payload returns once the buffer
       has run empty (up to about 650 us), plus three packets, plus start-up to the centre. Runs: ``make model``,
       top ``seqjump``, partition ``rx_restart`` and ``rx_outage``.
   * - 7
     - For a VC-4 the generator wrote the pointer (or zero) into the second and third H1 and H2, where an AU-4
       carries the concatenation indication, so a downstream interpreter declares LOP in every frame.
     - serious
     - The generator writes the Y bytes (SS bits from ``SS_BITS``) and all-ones bytes there.
     - Top testbench, VC-4 loopback from one partition's line output into another's line input. The second
       interpreter locks with no LOP, and the testbench checks row 3, columns 1, 2, 4 and 5. Runs: top ``concat``,
       partition ``rx_vc4``.
   * - 8
     - A one-frame fill average for STS-1 with 522-byte payloads ripples by up to 43.5 bytes with the packet phase,
       so a narrow window gives steady justifications at zero offset.
     - minor
     - The fill is averaged over two frames (250 us), a whole number of packets in every case.
     - Top testbench, STS-1/522 at zero far-end offset, no justification after lock for the rest of the run.
       Runs: top ``justify``, partition ``justification``.
   * - 9
     - Play-out started at half full while the manager centres on the configured point. With the centre at 1,024
       bytes the path justifies at the full rate for about 0.5 s.
     - minor
     - Play-out starts at the configured centre.
     - Top testbench, centre at one quarter and three quarters, only the justifications that the offset needs.
       Run: top ``justify``.
   * - 10
     - The stage margins stepped by 0.10 to 0.15 ns, while global route in this kit reads about 0.6 ns worse than
       after the clock tree. An endpoint meeting 0.45 ns after the tree reads -0.14 ns at global route.
     - minor
     - The margins are starting values. They are re-derived from the first full run as the uncertainty plus each
       stage's measured optimism, after the per-layer RC fit.
     - Partition flow run without post-route repair, per-endpoint slack after the tree, at global route and at
       sign-off, with the derivation recorded in the run records. Run: R04 (0.98 ns after the tree and 0.79 ns at
       global route, against the planned 0.45 and 0.35).
   * - 11
     - 17,000 cells of 22 um2 in a 2,100 by 650 um partition less its macros give 48.9%, not 52%. Sign-off's own
       utilization (cells and macros over the core) reads 71% for the same layout.
     - minor
     - The partition is 2,030 by 650 um, and utilization is defined as ``cell_area_um2 / (core_area_um2 -
       macro_area_um2)`` and measured by the project's script.
     - CI floorplan check, which prints both figures on the placed partition: 50.1% and 69.7% (R02). The
       partition was raised to 752 um to reach the target.
   * - 12
     - The plan said that bytes cross the band on all five routing layers, but only Metal3 and Metal5 run west to
       east. No failing case followed.
     - minor
     - Wording corrected.
     - Partition global route, congestion on Metal3 and Metal5 in the band. Run: R04 (0 overflow, Metal3 the
       fullest at 41%).
   * - 13
     - STS-1 with 522-byte payloads. Ten words of a packet have gone out when ``pkt_out_tready`` falls for 90 us.
       The other half fills after 83 us, and the drop rule discards the older packet although it is partly sent.
     - serious
     - Once the first word of a packet has been read for sending, the packet is sent to its end. The newly filled
       packet is dropped and counted instead, and its sequence number stays used.
     - Top testbench, this case. The started packet completes, ``TX_DROPPED`` counts one, and the far end sees one
       missing sequence number. Runs: top ``stall`` (held low for 20,000 cycles mid-packet), partition
       ``egress_stall``.
   * - 14
     - ``presetn`` falls just before a ``clk`` edge while the core side samples a write's strobe, address and data.
       The asynchronous change reaches running core registers and can corrupt them.
     - serious
     - Each reset is caught asynchronously, synchronized and used as a synchronous clear that acts before the
       toggle's reset edge could count as a request. The held address and data are not reset.
     - Top testbench, ``presetn`` falling at stepped phases around the ``clk`` edge that samples a write. The write
       is done whole or not at all and no other register changes. Sign-off clock-domain crossing check on the top.
       Runs: top ``resets`` and ``registers``, and the top's crossings check (R06), which finds each reset caught
       by a two-stage synchronizer in both domains and the held access qualified by the synchronized request. No
       simulation shows the asynchronous hazard itself.
   * - 15
     - STS-1, 522 bytes, buffer 4,096 bytes (7.85 packets). While the start of packet N plays, N+7 arrives early,
       ends at byte 4,176 and overwrites 80 unplayed bytes of N. With 261 bytes the same happens with N+15, and on a
       VC-4 with 522 bytes N+23 overwrites 240 bytes.
     - serious
     - A packet is accepted only if its last byte lies less than one buffer depth ahead of play-out. Otherwise it is
       dropped and counted as an overrun.
     - Top testbench, sequence case with N+7 (STS-1/522), N+15 (STS-1/261) and N+23 (VC-4/522). Each is dropped
       and counted in ``OVERRUN`` and N plays intact. Murphi sequence model. Runs: top ``order``, partition
       ``rx_order`` and ``rx_cases``, ``make model``.
   * - 16
     - Playing 110 with 110 to 113 held, packets 100, 101 and 102 arrive late back to back. Three in a row outside
       the window flush a healthy path.
     - serious
     - A resynchronization is allowed only when the buffer holds no received packet ahead of play-out and the last
       three packets were outside the window. The late ones are dropped and counted. Row 6 now expects payload back
       after the buffer has run empty plus three packets plus start-up.
     - Top testbench, this case. ``RX_LATE`` counts three, ``RX_RESYNC`` stays 0 and the payload is unbroken.
       Murphi sequence model. Runs: top ``order`` and ``seqjump``, partition ``rx_restart`` and ``rx_cases``,
       ``make model``.
   * - 17
     - On a 522-byte path a packet ends after 200 bytes. It was accepted, so the other 322 bytes of its place, 650 us
       old, reached the line.
     - serious
     - At most the configured payload size is written, and the packet is marked received only when its end confirms
       exactly that length. Otherwise its place is concealed and counted as lost.
     - Top testbench, sequence case with short (200-byte) and long (530-byte) payloads. The place plays as ``0xFF``,
       ``RX_LOST`` counts it and ``RX_PACKETS`` does not. Runs: top ``order``, partition ``rx_order`` and
       ``rx_cases``.

Findings of layout closure
==========================

These findings came from reading the routed layouts of runs R06 to R11 against their sign-off runs. Each changed the
flow or its checks, never the RTL, which stays frozen, and no target was eased.

.. list-table::
   :header-rows: 1
   :widths: 3 37 7 28 25

   * - row
     - finding
     - severity
     - fix, or reason for none
     - test or run
   * - 18
     - The largest optimism at global route (1.274 ns in the partition, 1.044 ns at the top, R06) sat on
       single-drive buffers that design repair had left on nets of 0.1 to 0.2 pF, with slews near 1 ns against the
       library's 2.5 ns. There a capacitance error of 30 to 70% turned into 0.2 to 0.35 ns a stage, more than the
       stage margin allowed for.
     - serious
     - Design repair holds every net to a quarter of the library's transition limit (``SLEW_MARGIN = 75`` at both
       levels, commit 5dde19c).
     - ``make stages-part`` and ``make stages-top`` on both levels laid out again: largest optimism at global
       route 0.667 ns and 0.831 ns, sign-off setup +1.580 ns and +1.545 ns (R11).
   * - 19
     - The stage margins (0.98 ns after the tree, 0.92 ns at global route) were measured on the partition alone,
       before the wire values were refitted. The endpoint check passed only because every endpoint had more than
       1.5 ns of slack.
     - serious
     - ``make stage-margins`` derives each stage's margin from the largest optimism measured on both levels and
       writes them into the kit set-up: 1.18 ns at placement and after the tree, 1.07 ns at global route
       (commit 7d4214c).
     - ``make stage-endpoints-part`` and ``-top`` in the clean run R12: 0 misses among 14,452 and 27,041
       endpoints, largest optimism 0.515 ns and 0.770 ns. Every endpoint had at least 1.50 ns at global route, so
       the margin itself was tested only weakly.
   * - 20
     - The partition's timing views were extracted from the flow's database, which carries the platform's 2 ohm on
       Via1 to Via4 where the technology LEF and sign-off have 20 ohm. The views' clock arrivals came out 41 to 48
       ps early (1.092 against 1.140 ns at the latest register, slow corner), so the top's tree was balanced against
       an early partition.
     - serious
     - The views are written from the final DEF with the kit's LEFs, as sign-off reads the partition, one corner a
       session (commit b53db6e).
     - The hand-off comparison of the views' clock insertion delay and port timing against the partition's
       sign-off (``make handoff``, R12): within its bounds, with the latest register's insertion still 40 ps
       (slow), 20 ps (typical) and 8 ps (fast) below sign-off's, whose cause was not read.
   * - 21
     - For the same reason the post-route ECO stage read the top's setup on ``rst_n`` 93 ps above sign-off, so a
       repair could stop short of a real miss.
     - serious
     - The stage extracts with the kit's via resistance and puts the database's own back before it writes a changed
       database (commits b92c0a5 and 9bd98b9).
     - ``make eco-stage-bad``: a broken partition copy is mended with 285 changes (R06 layouts) and 98 changes
       (R12 layouts), and on the first sign-off's slack, electrical, routing and antenna checks passed. The stage read within 4 ps of sign-off's setup and 12 ps
       of its hold on R06.
   * - 22
     - Net capacitance at global route missed its share (46.0% of the partition's and 56.6% of the top's nets over
       100 um within 10%, R06). Coupling is half or more of the extracted capacitance, and its spread per micron
       carries the misses.
     - serious
     - In the partition, nets over 90 um of global route are routed at twice the spacing, which makes their
       coupling predictable (commit 7baf7fa). The top's east column cannot hold the rule. An estimate with coupling
       at global route (R07) was not adopted. The target is still missed and stays open in ``signoff/pending``.
     - ``make net-capacitance-part`` and ``-top``: 70.0% in the partition with the rule (R08), 70.8% and 54.5% in
       the clean run R12.
   * - 23
     - The kit's KLayout antenna deck gives a net the protected limits as soon as any diffusion is on it, even a
       driver that only a higher metal joins, and neither router sees a net across a partition's edge whole.
     - minor
     - A strict copy of the deck runs on both final GDS as an own check, the top merged with its partitions' and
       SRAMs' GDS (commit cb49dda). No layout needed a change.
     - ``make antenna-strict-part``, ``-top`` and ``-bad``: no ratio of 200 on the R06 layouts (worst 199.46 and
       199.95, 157.80 across a partition's edge, R09), and none in the clean run R12 (196.09 and 199.96).
   * - 24
     - Only the counter's and the drop flags' cones were to be copied. A read of 0x010 still decodes as outside the
       global block (``in_global`` is address bits 11:4 equal to 0), so the response registers return
       ``apb_pslverr`` = 1 and data 0 while the copied counter clears itself: every count is lost, and ``equiv``
       fails on ``rsp_error`` and ``rsp_rdata``.
     - serious
     - The registers to change come from an equivalence comparison of the routed 1.0 netlist with the patched
       netlist, the read response included: 37 registers, of which 18 (``unknown_drop``, ``rsp_error``,
       ``rsp_rdata[15:0]``) differ and 19 are new (R13).
     - Top ``drops`` on the patched RTL and, through ``gatesim``, on the synthesized and the ECO netlists: short
       packets, then reads of 0x010 (the count, no error) and of 0x014 (error); ``equiv`` of the ECO layout against
       the synthesized patched RTL in the ECO's sign-off (R13, R14).
   * - 25
     - Synthesis with the released settings gates every enable of 4 bits or more. Copying the counter's cone without
       its gate, onto an ungated leaf, makes the counter load every cycle: a read 100 cycles after reset returns
       about 100, and it wraps instead of saturating.
     - serious
     - The new counter has no clock gate. Synthesis of the patched copy takes a list of registers that get none
       (``short_count``), so the counter's enable is a multiplexer in the copied cone (commit 3f862d3).
     - Top ``txptr`` (no short packets for 10,000 cycles reads 0) and ``drops`` (65,536 short packets read
       0xFFFF, then 0), on the patched RTL and the ECO netlist; ``equiv`` (R14).
   * - 26
     - The top's tree drives at most 8 sinks a leaf (cluster size 8, the Liberty's default fan-out of 8). Sixteen
       new flops on one existing leaf give a fan-out of 17 to 24, which sign-off's fan-out check fails and the
       post-route stage cannot repair on a clock net. The dispatcher's new flop sits 1.5 mm from the register block
       and cannot share that leaf.
     - serious
     - New flops go on leaves with free slots, or behind added clock buffers (``sg13g2_buf_4``), at most 8 sinks
       each: 3 buffers were added. ``clock_tree`` stays frozen with those cells as exceptions, each named with its
       reason. Skew and fast-corner hold are read in both modes.
     - ECO sign-off: ``electrical`` (fan-out), ``frozen`` (exceptions only), ``slack`` hold in ``func`` and
       ``shift`` at the fast corner; ``make flat-timing-eco`` (R13, R14).
   * - 27
     - The scan shift check compares each chain with the 1.0 stitch record. Run at its defaults it simulates the
       1.0 layout, and pointed at the ECO layout it fails chain 18 (3,192 flops in 1.0, at least 3,208 after).
     - moderate
     - The ECO writes its own chain record, and the shift simulation runs on the ECO database against it.
     - ``make scan-shift-eco``: every chain returns its marker after its length in the ECO's record, chain 18 at
       3,211 flops (R14).
   * - 28
     - The plan named the release commit as the start, but R12 was built from dbe0b4c, and no run had rebuilt the
       top at 12b3526.
     - minor
     - The plan names both commits and both ``final.def`` hashes, and ``make`` compares the rebuilt hashes before
       the ECO starts.
     - The comparison in ``make eco-top`` and its bad input (``make eco-top-bad``), and one rebuild of 1.0 from a
       clean checkout of the release commit (R14).
   * - 29
     - The plan forecast flat timing at -0.21 ns by taking 1.195 ns from R14's worst flat path, but that path is the
       removal of ``rst_n`` at ``u_part3``'s reset synchronizer, bounded by ``set_max_delay`` 8.0 ns. At the grade's
       7.5 ns bound it reads about +0.49 ns, and the ``clk`` paths of flat timing were never split out, so the named
       work (boundary paths) rested on no measurement.
     - moderate
     - Each class is forecast on its own (``clk`` paths -1.195 ns, bounded paths -0.5 ns), and the first step
       measures the worst slack of every class at each level and in flat timing before any work is named. Flat
       timing and each level's own timing report the worst setup slack by class (``scripts/timing_classes.tcl``).
     - The first 133 MHz sign-off of both levels, ``make timing-classes-133`` and ``make flat-timing-eco-133`` in
       both modes at both corners (R15): every class passes, the reset at +0.487 ns in flat timing, the worst
       ``clk`` path +0.216 ns (the 1.1 counter, inside the top).
   * - 30
     - With the plan's figures neither level misses, so no ECO step starts, and a top ECO run anyway times the
       boundary through the partition views, reads +0.22 ns and changes nothing. The flat check then fails with no
       step to close it (in R06 flat setup read 0.586 ns below the top's own sign-off).
     - moderate
     - A timing ECO takes the failing endpoints of the level and of flat timing at 7.5 ns as a named list of
       targets and ends with a flat timing run that stops it if a target still fails. Flat timing lists its
       failing endpoints in every mode and corner (``*.failing.txt``).
     - ``make flat-timing-eco-133``, both modes (R15, R17, R19): no failing endpoint at any level or in flat
       timing, so no timing ECO was made and the stage that would refuse a list with a failing endpoint was not
       built. The boundary classes agree between the top's view-based timing and flat timing within 39 ps.
   * - 31
     - The grade's limit holds every ``set_max_delay`` to 7.5 ns in every mode, and the top's ``shift``
       constraints bound both crossings at 8.0 ns, while the plan changed only the period and derived budgets and
       kept the 115 MHz files byte for byte. The 133 MHz top fails its constraint check in ``shift``.
     - moderate
     - The grade has its own ``func`` and ``shift`` constraints, generated from the same sources by
       ``scripts/grade.py``, with the crossing and reset bounds at 7.5 ns in both modes.
     - The grade's sign-off ``timing`` and ``sdc`` items in ``shift`` (R15, R17, R19); ``make grade-check``
       compares the 115 MHz constraints with release 1.0's by SHA-256 and ``make grade-bad`` shows a drifted source
       refused (CI).
   * - 32
     - The plan repeated the stage endpoint check at 7.5 ns on the 1.0 global-route databases as a test near the
       margins. On the same layouts a new period moves global-route and sign-off slack alike, so the largest
       optimism stays 0.515 and 0.770 ns against the 0.82 ns that the margin allows, and the check cannot fail.
     - minor
     - The check is not repeated. The plan and the correlation record say that R12's optimism decides it and that
       a test near the margins needs a layout built at the tighter clock.
     - None in this release; stated in "Titlis-CEP correlation record", section "The 133 MHz grade".
   * - 33
     - If the partition changed, the plan compared it in ``equiv`` with the synthesized patched RTL, but the patched
       copy synthesizes only the top, so the check cannot run and fails.
     - minor
     - A changed partition is compared with its own 1.0 synthesized netlist. The partition did not change.
     - ``equiv`` of ``signoff/cep_part_133.toml``, which names the partition's own 1.0 netlist (R15, R17, R19).
   * - 34
     - The partition's free rows are a band 358 um tall across the core and three columns beside the strips (130, 101
       and 190 um wide). A 150 um coverage rule needs a square lattice at 150 um pitch, 50 clusters once the points
       inside the strips are dropped. At 250 um2 a cluster that is 12,520 um2, and with the tree buffers for 100
       spare flops the partition's utilization reaches 55.01%, over the floorplan check's bound of 3 points above
       52% (1.2 stands at 53.6%).
     - serious
     - Gate clusters of about 140 um2 on a 200 um coverage rule, and a budget of at most 0.8 point in the partition
       (about 7,400 um2) with the tree buffers counted. The flow derives the count from the real row shapes (30 in
       the partition). Every cluster carries a flop, where the review proposed every second one, because a fix of four
       flops needs four clusters close by.
     - ``make floorplan-final-part``: 54.4% routed, 0.77 point over 1.2; ``make spare-cells-part``: 30 clusters,
       every cell within 183 um (R21).
   * - 35
     - The top's 88 line port buffers stand in the west strip, a 10.56 um exclusive fence. The channels have no rows
       and the north band stops at x = 1,031 um, so partition 0's buffers are about 1,350 um from the nearest other
       row. A cluster within reach would have to stand in the fence, where ``sdfrbpq_1`` (16.8 um wide) cannot be
       placed and the fence admits only line buffers: legalization fails, or the spare-cell check fails on 88 cells.
     - serious
     - The west strip gets a spare ``buf_4`` and ``inv_2`` of its own, with their ties, beside each partition's line
       ports inside its fence, and the coverage rule applies to the top's other rows.
     - ``make spare-cells-top`` by region: each strip set within 8 um of the middle of its partition's line
       buffers; ``make floorplan-final-top`` with its fence and line-net rules (R21).
   * - 36
     - 71% of the partition's flops and 85% of the top's sit behind clock gates, so a spare flop taken by an ECO needs
       an enable multiplexer, as the 1.1 counter did. A cluster of two flops, one multiplexer, one XOR and no delay
       cell cannot hold even a small enable-qualified change, and a hold fix at the top's +0.045 ns fast-corner slack
       has no delay cell to use.
     - moderate
     - The mix is sized from a typical metal-only fix (up to 4 flops and about 30 gates in one unit): a multiplexer
       beside every spare flop and a delay cell in every cluster. The plan maps that case onto the nearest clusters
       of the register block (228 um) and of a buffer manager (253 um). The same case anywhere in the rows is not
       held (519 and 571 um), and the plan shows it cannot be inside the partition's budget.
     - The spare-cell check's mix and the mapped case, which it holds to 300 um (R21). A metal-only ECO on this
       base is the next release's job.
   * - 37
     - If a timing ECO is made for the 133 MHz grade on a routed level, the stage endpoint check finds the final
       database different in cells from the global-route one and stops as not run, which fails; R17 failed so on the
       1.1 top.
     - moderate
     - ``make signoff`` then gives the routed level before the ECO a timing-only sign-off run, as release 1.2 did
       for the 1.0 top.
     - The stage endpoint check in the release run R21. No timing ECO was needed, so both levels' endpoint checks
       read their own whole sign-off runs.
   * - 38
     - The grade generator maps only ``cep_part`` and ``cep_top_eco``. With the ECO's configurations gone it either
       stops on a missing source, failing the grade check in CI, or writes ``cep_top_eco_133`` with the 1.0 top's
       ``[frozen]`` table, and no ``cep_top_133`` run exists.
     - minor
     - The generator's sources are ``designs/cep_top.json`` and ``signoff/cep_top.toml``, and the 1.1 ECO's grade
       files left with the ECO.
     - ``make grade-check`` in CI; the ``cep_top_133`` sign-off (R21).
   * - 39
     - A playing path never follows a move of the far end's J1. The buffer manager learned the J1 phase from a
       structure pointer only before play-out, and the pointer generator took a pointer only at a start, so after a
       far-end NDF every J1 mark and H1/H2 kept the old cadence until an underrun or overrun.
     - serious
     - Two written packets in a row that give a J1 elsewhere are followed: the manager keeps the second one's
       sequence number and offset, and the line output plays that J1 as at a start, with a new pointer and NDF in
       the next H1/H2 ("Titlis-CEP interfaces", section "Concealment, play-out and justification").
     - ``cep_part_tb`` ``rx_sts1`` (three STS-1 moves) and ``rx_vc4`` (two VC-4 moves landing inside a group); the
       reference model's self-test (R23).
   * - 40
     - A change of ``cfg_long`` or ``cfg_vc4`` dropped the path for one cycle while its state still read playing, so
       a line request in that cycle was played. The late consumption wrapped the fill to 16,383 and let play-out
       start below the centre, and after a switch to a VC-4 one byte was read with the new mode's SRAM select.
     - serious
     - Every view of a path (playing, armed, waiting, J1 known, has data, next J1, R bit, justification request) is
       cleared in the cycle the manager drops it, and the rest of a packet in flight is discarded.
     - ``cep_part_tb`` ``reset_cfg``, which sweeps each change over 12 cycles of the request cadence (also alone as
       ``restart_long`` and ``restart_vc4``) (R23).
   * - 41
     - ``sram_write`` and ``sram_addr`` in front of the template SRAM sampled ``tpl_pending`` (cleared in the register
       block) and ``tpl_read`` and ``tpl_addr`` (cleared in the egress, on another reset leaf). A core reset near an
       edge could write the pending template word into another path's header, silently and through the reset.
     - serious
     - ``tpl_read`` and ``tpl_addr`` have no clear, so ``tpl_pending`` is the only cleared register behind the
       macro's inputs.
     - ``make tpl-reset-check`` on the synthesized top in CI and ``tpl-reset-check-layout`` on the routed top; the
       previous RTL fails with eight cleared sources (R23).
   * - 42
     - H3 of a path in path AIS was sent as 0, while STS path AIS and AU-AIS are all ones in H1, H2 and H3.
     - moderate
     - H3 is a fill byte while the pointer generator shows the path inactive for the frame.
     - ``cep_part_tb`` ``tx_sts1`` and ``tx_vc4`` count the AIS H3 bytes; every run of both benches checks the new
       table (R23).
