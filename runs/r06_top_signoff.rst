R06: top sign-off closure and the rebuild from a clean checkout
===============================================================

Run K of R05 left the top with four failing checks (structure, crossings, gatesim and mutants) and the project's own
checks partly stale. This record covers their fixes, measured first with ``signoff run --only`` on the layout of run
K, two changes to the kit set-up that change every layout, and the whole ``make signoff`` run that rebuilt both levels
from a clean checkout with those changes and judged them.

Sign-off configuration of the top
---------------------------------

``structure`` wanted an ``[[allow]]`` for ``apb_paddr[1:0]``, which the word-addressed registers never read.
``crossings`` listed 127 crossings in 22 groups. They are now five entries in ``signoff/cep_top.toml``:

========================================================== =============== =========================================
crossings                                                  scheme          why it is safe
========================================================== =============== =========================================
``rst_n`` and ``presetn`` into the four reset catches      reset           asserted asynchronously, released through
(``u_core_reset``, ``u_apb_reset``,                                        two stages in each domain
``u_apb.u_core_catch``, ``u_apb.u_apb_catch``)
``rst_n`` into ``u_part0`` to ``u_part3``                  other           each partition's own reset synchronizer,
                                                                           judged by the partition's crossings check
``u_apb.request``, ``u_apb.acknowledge``,                  synchroniser    two-stage synchronizers
``u_apb.u_core_up.q``
``u_apb.hold_*`` into ``u_apb.req_*`` (47 bits)            qualified       loaded with the request toggle, taken
                                                                           after the synchronized toggle
``u_apb.result_*`` into ``u_apb.prdata``, ``pslverr``      qualified       written before the acknowledge toggles
========================================================== =============== =========================================

On run K's layout both checks then passed (``--only structure,crossings``), the crossings check with the note that
the ``other`` entry is taken on its reason and not verified.

Gate runs
---------

Every gate run of run K failed at 4 ns on the partition RTL's assertion of one jitter buffer read at a time. The top's
netlist keeps its partitions as RTL, and in the simulator the reset declared low from time 0 gave no falling edge, so
a register with an asynchronous reset kept its random start until the first clock edge, and the assertion saw a
partition out of reset. The testbench now starts both resets high and drops them at time 0, as hardware sees with the
reset held from power-up. No RTL changed. ``--only gatesim`` on run K's layout then passed 18 of 18 runs (netlist of
synthesis and final netlist, nine tests each, from three random seeds and all ones), in 590 s.

Mutants of the top
------------------

Run K caught 18 of 30 mutants of the whole draw and 11 of 20 of the control draw. Most survivors sat in partitions
that the testbench left idle. After the testbench spread its features over all four partitions, the control draw
passed (17 of 20) and the whole draw reached 25 of 30. The justify run then gained a window check on path 8 in
partition 2: the testbench measures the path's average fill at the pins, sets the window 40 bytes below it and
expects decrements, and a matching ``JUSTIFICATIONS`` count, with no underrun or overrun. That caught a stuck bit in
the partition's upper fill accumulator, and ``--only bench,coverage,mutants`` at commit a0753bf gave::

  PASS  bench        13 of 13 items passed, 331 s
  PASS  coverage     9 of 9 items passed, 358 s
  all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
  control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Coverage of the top is 99.5% of lines and 99.1% of branches. Four mutants of the whole draw survive:

* ``u_part2.u_packetizer.acc_alarm`` set on a path's restart (``cep_packetizer.sv:371``). A restart also puts the
  interpreter into loss of pointer for at least three frames, so the first payload after it is alarmed anyway. We
  found no input that shows the difference at the pins.
* ``u_part0.u_packetizer.put_neg`` never reset (``cep_packetizer.sv:192``). It is loaded on every clock and read only
  with ``put_valid``, which is reset and set on the same edge that loads it. We found no input that shows it either.
* ``u_part1.evt_rx_lost`` never reset (``cep_part.sv:502``). A core reset in the very cycle of a lost-packet event
  makes the top count one loss after the reset, because the partition leaves reset two cycles after the top. A
  probe that timed the reset from an internal signal caught it, but a netlist has no such name, so the testbench
  still lacks a check timed from the pins.
* bit 1 of ``u_part3.u_buffer_mgr.acc_upper_low`` stuck at 1 (``cep_buffer_mgr.sv:368``), the write enable of path
  10's low accumulator. It adds an error of some tens of bytes to that path's average fill, which only a case near
  the justification threshold would show. No check was written.

The control draw's survivors (``cep_buffer_mgr.sv:626``, ``cep_packetizer.sv:516`` and ``cep_ptr_interp.sv:375``) were
not studied.

Scan shift of the top
---------------------

The shift simulation now traces the chains in the routed databases. Its comparison with the stitch step's log
counted every chain, although the top's stitch step reports only chains 16 to 19, so the first top run stopped with
``SCAN CHAINS: the stitch step reported 0 chains, the database has 20``. It now compares only the flops of the level
itself. On run K's routed layout::

  chain 15: 1202 flops, marker after 1202 shifts, 5214 bits checked
  chain 16: 3190 flops, marker after 3190 shifts, 3226 bits checked
  chain 19: 95 flops, marker after 95 shifts, 6321 bits checked
  SCAN SHIFT PASS: 20 chains, 28899 flops

Own checks on run K
-------------------

``make own-checks`` on run K's layouts passed six of eight. Flat timing passed both modes at both corners (setup
+0.943 ns in ``func`` at the slow corner, hold +0.007 ns in ``shift`` at the fast corner on the removal of ``rst_n``
at ``u_core_reset.meta``), since the shift-mode miss of the older top layout had gone with commit 9b184f0. The IR
budget summed to 0.11% on VDD and 0.15% on VSS against 3%. Every endpoint that met the 0.35 ns margin at global
route also met sign-off, at both levels. Net capacitance failed at both levels (see below).

Kit set-up
----------

Two changes went into the kit set-up, and with them into every layout after this point.

The setup margins are now those measured on the partition's routed runs of R04: 0.98 ns after the tree and 0.92 ns at
global route, and 0.98 ns at placement, whose optimism was not measured. Both levels had more than 1.5 ns at every
stage, so the repairs gain little work.

The per-layer capacitance was fitted again, now on both routed levels at once and on the global-route estimate's own
layer lengths (``make rc-fit``). The earlier fit used the partition's routed lengths. On the layouts of R04 and R05,
with the global routes estimated again:

========= =============== =============== ======================== ========================
level     total, before   total, after    within 10%, before       within 10%, after
========= =============== =============== ======================== ========================
cep_part  +1.6%           -3.1%           43.7% of 3,571 nets      49.5%
cep_top   -15.9%          -4.1%           29.8% of 9,187 nets      54.3%
========= =============== =============== ======================== ========================

These figures are in-sample. The share of 95% within 10% stays out of reach of any per-layer value, because coupling
is 51% of the partition's extracted net capacitance and 60% of the top's, and the global routes do not show it
("Titlis-CEP checks of our own", Net capacitance at global route).

Rebuild from a clean checkout
-----------------------------

``make signoff`` was started in a fresh clone of commit 364f9fc, with its own empty build folder and 8 threads. The
partition went to GDS in 110 s and its whole sign-off passed in 40 minutes::

  SIGNOFF PASS cep_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

The top went to GDS in about six minutes, and its sign-off failed three checks in its first minutes::

  fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (hold16821)
  fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[4]
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst pclk_port16822/X 16 (at most 8)

Both came from the tree stage. The new margins let the placement repair put a hold buffer in front of
``scan_out[4]``, and the net between it and the port kept the port's name. Once the output port buffer took the port,
the netlist wrote that net as the port bit itself, which shorted the buffer's input to its output (equiv saw the
same loop). The ``pclk`` tree came out one level deep, 16 leaf buffers straight under the port buffer, where run K had
two levels. The tree stage (``flow/cep_top/cts.tcl``, ``output_buffers.tcl``, commit f30c3f1) now renames such a net,
and splits a clock root over the fan-out limit of 8 between two ``sg13g2_buf_8`` by position. The run was stopped, the
clone was brought to that commit, and the top was built again from the tree stage (``make route-top``, 150 s), then
signed off (``make signoff-top``, 68 minutes) and given the project's own checks. The partition was not built again,
since nothing that it reads had changed.

::

  PASS  slack        48 of 48 items passed, 276 s
  PASS  crossings    7 of 7 items passed, 245 s
  PASS  gatesim      18 of 18 items passed, 1130 s
  PASS  lvs          11 of 11 items passed, 1570 s
  PASS  mutants      2 of 2 items passed, 1668 s
  PASS  drc          3 of 3 items passed, 4063 s
  FAIL  record       12 of 15 items passed, 0 s
        fail setup_slack_ns: 1.5808, recorded as 1.2423 (within 0.174)
        fail wire_length_um: 4.1223e+06, recorded as 4.2102e+06 (within 8.42e+04)
  SIGNOFF FAIL cep_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Every design check passed. ``record`` failed because the layout moved away from run K's recorded figures and the
two bench figures had never been recorded. ``signoff run --only size,placement,routing,power,timing,bench --record``
on the same layout wrote them into ``runs/signoff.csv``. ``lock`` is not applicable in a clone outside the project's
home, and ``--only lock`` passed for both levels in the working checkout.

================================ ============== ============== =============================================
figure                           cep_part       cep_top        note
================================ ============== ============== =============================================
setup WNS, func, slow            +1.601 ns      +1.581 ns      partition: SRAM read into ``u_tx_buffer``
hold WNS, fast                   +0.056 ns      +0.052 ns      top: removal of ``presetn`` in ``shift``
power (typical, workload)        17.9 mW        92.2 mW
IR drop, worst rail              0.06%          0.11%          2.0% and 0.9% allowed
cells placed                     23,057         40,679
cell area                        489,619 um2    947,295 um2    partition utilization 52.8% by the plan
wire                             1.44 m         4.12 m         0 router violations at both levels
DRC, LVS                         pass           pass
================================ ============== ============== =============================================

The project's own checks on these layouts:

========================= ========================================================================================
check                     result
========================= ========================================================================================
``scan-shift-part``       ``SCAN SHIFT PASS: 4 chains, 4808 flops``
``scan-shift-top``        ``SCAN SHIFT PASS: 20 chains, 28899 flops``
``xcheck``                both levels pass (76,931 and 74,510 checks after reset)
``flat-timing``           setup +0.995 ns (func, slow), hold +0.052 ns (shift, fast)
``ir-budget``             VDD 0.11%, VSS 0.17% against 3%
``net-capacitance-part``  FAIL: total -4.2% (5% allowed), 46.0% of 3,607 long nets within 10% (95% asked)
``net-capacitance-top``   FAIL: total -2.9%, 56.6% of 9,232 long nets within 10%
``stage-endpoints-part``  0 misses among 14,452 endpoints that meet the 0.92 ns margin at global route
``stage-endpoints-top``   0 misses among 27,041 endpoints, largest optimism +1.044 ns
``floorplan-final-*``     pass
========================= ========================================================================================

With the refitted values the totals stay within 5% on layouts that the fit never saw. The share of nets within 10%
is 46% and 57%, against the 95% asked.

The routed top and partition of this run were in ``cep_top_routed.png`` and ``cep_part_routed.png`` until the release
run R12 replaced them with its own.

Second rebuild
--------------

With the figures recorded, ``make signoff`` ran once more, uninterrupted, in a fresh clone of commit 64d56ae placed
beside the project's home, so that ``lock`` was compared too. Both levels came out with the same ``final.def`` as the
first rebuild (SHA-256 adbd0a8e3336 for the partition, b8c921b3e1d8 for the top)::

  --- cep_part to GDS: pass (247 s)
  SIGNOFF PASS cep_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  --- cep_part sign-off: pass (2261 s)
  --- cep_top to GDS: pass (155 s)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cep_top: 31 passed; not applicable: frozen, rebuilt, faults
  --- cep_top sign-off: pass (3944 s)
  --- scan shift, partition: pass (3 s)
  --- scan shift, top: pass (13 s)
  --- reset check: pass (1 s)
  --- own checks: FAIL (57 s)
  7 passed, 1 failed

The own checks fail on net capacitance alone, at both levels, with the figures of the table above; every other
figure equals the first rebuild's. The whole run took 1 hour 52 minutes on 8 threads.

Not done or not checked
-----------------------

- The stricter antenna deck of the tool notes was started on this top GDS and had not finished rule ``Ant.i`` after
  more than an hour, so it gave no result.
- The survivors of the top's mutants listed above have no check.
- Net capacitance misses its share of 95% at both levels (``signoff/pending``).
- With the refitted wire values the largest optimism at global route is 1.274 ns in the partition and 1.044 ns at the
  top, beyond the 0.67 ns that the new margins allow for. The endpoint check passes only because every endpoint has
  more than 1.5 ns at sign-off, so the margins should be derived again from these runs.
