R09: strict antenna deck on both levels
=======================================

Sign-off passes antennas at both levels of R06, but its check reads the routed database with the technology LEF's
rules and sees a partition only through its abstract. The kit's KLayout antenna deck reads the GDS, yet it gives
a net the protected limit of 20,000 as soon as any diffusion is on it, even a driver that only a higher metal
joins. We ran a stricter copy of that deck, in which the ratio of a layer counts until a diode has joined the net
through that layer or a lower one, on the final GDS of both levels of R06 (partition adbd0a8e3336, top
b8c921b3e1d8, by the SHA-256 of their ``final.def``). The check is now ``make antenna-strict-part`` and ``make
antenna-strict-top`` ("Titlis-CEP checks of our own", Strict antenna deck). The figures below are from those
targets at commit cb49dda with 2 threads.

Results
-------

No gate reaches the limit of 200 at either level, so no marker stands against any rule and nothing needed a fix.

================================= ============ ============
rules                             cep_part     cep_top
================================= ============ ============
Ant.a, Ant.c                      0            0
Ant.b, Metal1 to TopMetal2        0            0
Ant.e, Metal1 to TopMetal2        0            0
Ant.d, Via1 to TopVia2            0            0
Ant.f, Via1 to TopVia2            0            0
Ant.g, Ant.h, Ant.i               0            0
gates with a metal ratio of 50+   1,103        5,311
gates with a via ratio of 5+      0            0
================================= ============ ============

The worst gates of each level, by their cumulative metal ratio:

================ ======== ===================================== ======================= ===================================
level            ratio    gate (place in um)                    net                     ratio by layer
================ ======== ===================================== ======================= ===================================
cep_part         199.46   ``rebuffer3408`` (669.37, 376.86)     ``net3409``             197.0 on Metal3
cep_top          199.95   ``input6999`` (2522.76, 1596.18)      ``pkt_in_tdata[50]``    91.0 Metal4, 92.2 Metal5, 15.2
                                                                                        Metal2
cep_top, across  157.80   ``u_part0/input2711`` (1934.28,       ``cfg_centre[31]``      147.9 on Metal3
a partition edge          2839.34)                              of ``u_part0``
================ ======== ===================================== ======================= ===================================

The partition is checked alone, where its input nets have no driver. Its worst gate is internal, with 197.0 of its
199.46 on Metal3. At the top, checked merged with the partition's and the SRAMs' own GDS, the worst nets are the
top's own: the input port ``pkt_in_tdata[50]`` into its input buffer (199.95, nearly all on Metal4 and Metal5, with
no diode before the pad that the chip will give it), then gates of the east column's logic at 199.95, 199.80 and
199.68. None of them is on a net that crosses a partition's edge. Of the gates that the top's nets reach inside a
partition's outline (the partitions' input buffers), the worst has 157.80, on ``cfg_centre[31]`` of ``u_part0``.
Places are in the coordinates of the level that is checked.

The top's flow already does what the tool notes give as the fix for nets across a partition's edge: before global
routing, ``flow/cep_top/antennas.tcl`` puts an ``sg13g2_antennanp`` beside each partition input pin and beside each
gate that a partition drives (740 and 496 in R06), then connects and legalizes them. So no flow change was made and
nothing was laid out again. The worst ratios stop just under 200 at both levels, where the router's own repair
stops, so on these layouts the copy agrees with the router's check and the allowance up to 220 is not used.

Runtime
-------

========================== ====================== ============================
run                        time                   peak memory
========================== ====================== ============================
``antenna-strict-part``    711 s                  1.5 GB
``antenna-strict-top``     2,282 s, merge 15 s    3.2 GB
``antenna-strict-bad``     about 20 s in all      \-
========================== ====================== ============================

Both levels ran side by side with 2 threads each on a shared machine, and KLayout used one core for the net rules
in deep mode whatever thread count it was given. A first run of the partition took 590 s. The memory figures come
from the first runs under ``/usr/bin/time``, whose deck differed only in the records that it wrote.

R06 records that this deck, started on the top, had not finished rule Ant.i after more than an hour. The deck logs
nothing after it starts its last rule, Ant.i, and writes its report only as it ends. On the merged top that last
step took about 2 s, so the log's last line is the same for a run that has ended. The copied R06 build folder also
holds a report of that name (``build/cep_top/antenna_top.lyrdb``) with every rule and no marker, but nothing
records what it read.

Not done or not checked
-----------------------

- The top was not laid out again without the partition diodes, so how many nets they keep under the limit was not
  measured. Only the bad input of the check shows the case that they are there for.
- The copy's allowance of 10% over the limit is taken from the sign-off command's notes on closing with
  ihp-sg13g2. Ant.a, Ant.c, Ant.g, Ant.h and Ant.i are judged as the kit states them.
- Sign-off's own antenna check was not run again. It passed on these layouts in R06.
