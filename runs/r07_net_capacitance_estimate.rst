R07: net capacitance at global route with coupling
==================================================

The flow times both levels at global route on estimated wires, and the target asks that their capacitance lie within
5% of extraction in total and within 10% on 95% of the nets routed over 100 um. On the layouts of R06 the per-layer
estimate met the total (-4.2% in the partition, -2.9% at the top) but put only 46.0% and 56.6% of the long nets
within 10%. This run read where the misses come from, built an estimate that adds coupling from the global router's
own usage, and laid both levels out with it. It was made from branch ``net-capacitance-coupling-estimate`` of this repository (commits 243ec44 to
7f074bc)
on 4 threads, starting from the R06 build.

Where the misses come from
--------------------------

``make rc-reading`` (``flow/rc_reading.py``) compares the per-layer estimate of each long net with its extraction on
the R06 databases. Coupling to other nets is 55.6% of the partition's extracted capacitance and 61.9% of the top's.
The estimate's mean error stays within a few percent in every group of nets but one, while the spread inside each
group is 11 to 20%, and that spread is what misses. The table gives the range over the groups of each kind (layers
Metal2 to Metal5, lengths from 100 um to over 800 um in four steps, fan-out 1 to 8 and over in four steps, and so on):

==================================== ================ =========== ================ ===========
grouped by                           cep_part                     cep_top
                                     mean error       within 10%  mean error       within 10%
==================================== ================ =========== ================ ===========
main layer of the global route       -1.9 to +0.7%    41 to 60%   -3.6 to +0.4%    45 to 65%
routed length                        -2.1 to +1.9%    42 to 48%   -2.4 to 0.0%     52 to 72%
fan-out                              -2.1 to +1.2%    32 to 58%   -2.9 to +1.1%    54 to 58%
routed over global-route length      -8.2 to -0.4%    26 to 59%   -5.6 to -0.5%    47 to 64%
share of the length on other layers  -3.6 to +1.6%    39 to 50%   -2.9 to +0.1%    54 to 59%
region (eighths by position)         -5.6 to +2.5%    43 to 49%   -2.5 to +1.2%    51 to 60%
extracted coupling per um (fifths)   +14.8 to -18.8%  14 to 65%   +10.9 to -11.4%  46 to 65%
==================================== ================ =========== ================ ===========

The groups by coupling run from +14.8% (the fifth with the least coupling, under 0.043 fF/um) to -18.8% (the fifth
with the most, over 0.109 fF/um) in the partition, and the two outer fifths hold 56% of its misses (49% at the top).
The detailed routes stray little from the guides (the median long net is 6.5% longer than its guides in the partition
and 4.8% at the top), and only a group of 39 nets routed shorter than their guides is more than 6% off on average.
The reading then takes one term at a time from the routed layout:

====================================================== ========== =========
share of long nets within 10%                          cep_part   cep_top
====================================================== ========== =========
per-layer estimate (R06)                               46.0%      56.6%
the estimate scaled to the routed length               35.6%      50.9%
routed lengths by layer, capacitance per layer fitted  38.2%      44.2%
extracted ground, mean coupling per routed um          25.8%      28.8%
extracted coupling, mean ground per routed um          66.8%      63.3%
extracted coupling, ground fitted by layer             84.0%      78.9%
routed lengths and the routed track usage by gcell     61.1%      65.9%
====================================================== ========== =========

So the coupling per micron carries most of the misses. Taking the routed lengths makes the share worse, not better,
so the estimate's lengths are not what misses, and the ground part with the mean coupling is worse still. The last
row fits a model of the kind built below to the detailed routes themselves, with each net's routed length by layer
and the share of tracks that the routed wires take in each gcell it passes. Even that sees only 61% and 66% of the
nets within 10%, because a net's coupling depends on which tracks beside it are taken over its length, not on how
full its gcells are.

The estimate with coupling
--------------------------

After global routing, ``flow/rc_estimate.tcl`` writes the per-layer estimate as SPEF, dumps the route guides
(``flow/rc_guides.tcl``) and has ``flow/rc_coupling.py`` count, for every gcell and layer, the nets whose guides run
through it against the layer's tracks there. For each net it takes the mean share of tracks held by other nets along
its wires, on its own layer (``same``) and on the layers above and below (``cross``), and scales every capacitance
of the net in the SPEF so that the net sums to::

    C = estimate x (a + b x same + c x cross) + d x pins

The result is read back with ``read_spef``, each corner on its own. The four coefficients are fitted by least
squares on the relative error of the long nets, each level weighted alike, with each level's total as one more
row. ``make rc-coupling-fit`` samples both routed levels and writes them to ``flow/rc_coupling.tsv`` (a = 0.892,
b = 0.201, c = 0.048, d = 0.150 fF per pin). They rest on the per-layer values of ``flow/rc_fitted.tcl``, so the fit
must run again whenever ``make rc-fit`` changes those.

================================ =================== ===================
fitted on                        cep_part            cep_top
================================ =================== ===================
nothing (per-layer estimate)     -4.2%, 46.0%        -2.9%, 56.6%
cep_part alone                   -1.0%, 50.4%        +0.3%, 56.7%
cep_top alone                    -3.3%, 47.7%        -1.4%, 57.7%
both (committed)                 -1.6%, 48.4%        -0.7%, 57.2%
================================ =================== ===================

The figures are the total and the share of long nets within 10%. A fit on one level does about as well on the
other, so the four terms do not overfit, but they gain only 1 to 4 points. Two richer forms were tried on the same
samples with scripts that were not kept: the same terms for each layer apart (13 coefficients), and squared shares.
Fitted on both levels they reached 49 to 50% and 57%, but fitted on the partition alone they put only 46 to 51% of
the top's nets within 10%, so the simple form was kept.

The global-route stage of both levels now ends with the estimate (``flow/cep_part/global_route_estimate.tcl``, also
sourced at the end of the top's final global route) and reports the stage on it. ``flow/stage_slack.tcl`` times
the global-route stage on it as well, and the net capacitance check takes it as its estimate. The repairs of the
stage still run on the per-layer estimate, because the flow's own global-route step estimates the parasitics itself
before it repairs. The global-route stage took 14 s (partition) and 24 s (top) on 4 threads of a busy machine,
against 4 s and 8 s on 8 threads in R06.

Layouts and results
-------------------

Both levels were laid out with the change (``make route-part``, then ``make route-top`` on the new views). Since the
estimate changes nothing in the database, both came out with the same ``final.def`` as in R06, on 4 threads where
R06 used 8. The
views of the partition were also identical. Sign-off's slack and electrical groups were run on each level
(``signoff run --only slack,electrical``, output in ``build/signoff_ncap/``), and the project's checks on the new
work folders.

======================================== ============================= =============================
figure                                   cep_part, R06 / R07           cep_top, R06 / R07
======================================== ============================= =============================
net capacitance, total                   -4.2% / -1.6%                 -2.9% / -0.7%
long nets within 10%                     46.0% / 48.4% of 3,607        56.6% / 57.2% of 9,232
middle 90% of the long nets' error       -25.0 to +24.5% /             -21.2 to +22.4% /
                                         -25.7 to +23.3%               -20.7 to +22.8%
stage at global route, setup / hold WNS  1.606 / 0.100 ns /            1.527 / 0.082 ns /
(``stage-endpoints``)                    1.604 / 0.100 ns              1.555 / 0.087 ns
largest optimism at global route         +1.274 / +1.297 ns            +1.044 / +0.995 ns
stage endpoints missing at sign-off      0 / 0 of 14,452               0 / 0 of 27,041
final.def (SHA-256, first 12 digits)     adbd0a8e3336 / adbd0a8e3336   b8c921b3e1d8 / b8c921b3e1d8
global-route overflow                    0 / 0                         0 / 0
detailed-route violations                0 / 0                         0 / 0
sign-off setup / hold WNS                +1.601 / +0.056 ns /          +1.581 / +0.052 ns /
                                         +1.601 / +0.056 ns            +1.581 / +0.052 ns
sign-off electrical                      pass / 19 of 19 items         pass / 19 of 19 items
======================================== ============================= =============================

The check's last lines for the partition::

  nets over 100 um: 3607, 1746 within 10%, middle 90% from -25.7% to +23.3%
    u_packetizer.u_tx_buffer.rdata[9]: 290 um, 46.0 fF estimated, 28.0 fF extracted (+64.3%)
    cfg_centre[0]: 587 um, 98.6 fF estimated, 61.5 fF extracted (+60.4%)
  NET CAPACITANCE FAIL: total -1.6% (5% allowed), 48.4% of 3607 nets over 100 um within 10% (95% asked)

and for the top ``NET CAPACITANCE FAIL: total -0.7% (5% allowed), 57.2% of 9232 nets over 100 um within 10% (95%
asked)``. The R07 sign-off slack was 1.6012 and 0.0559 ns in the partition and 1.5808 and 0.0523 ns at the top.
``make net-capacitance-bad`` and ``make stage-endpoints-bad``, whose steps now read the new estimate, still rejected
their bad inputs as they must.

Not adopted
-----------

The flow did not take this estimate. It gains 2.4 and 0.6 points of the share for a new Python stage in global
routing, and the repairs of that stage would still read the per-layer values, so the check would judge an estimate
that the flow's repairs never use. Its code stays on the branch named above. The spacing of long nets (R08) was taken
into the partition instead, and its coefficients could not serve there, since they were fitted on unspaced routes.

What limits it
--------------

The share of long nets within 10% stays far from 95% at both levels, and the check still fails. The totals now sit
well inside their 5%. A model of gcell usage cannot pass the share: on the detailed routes themselves such a model
reaches 61% and 66%, and only each net's own extracted coupling brings it to 84% and 79%. Reaching 95% at global route
would need the tracks beside each net, which only track assignment or detailed routing decide.

Not done or not checked:

* The fit and every figure above come from the two R06 layouts. No third layout was tried, and the coefficients
  must be fitted again after a change of the per-layer values or of the routing settings.
* The repairs at global route still see the per-layer estimate. Only the stage's report, the stage slack and the
  net capacitance check read the estimate with coupling.
* The IR, DRC and LVS groups of sign-off were not run again, since the layouts are identical to those that R06
  signed off.
* The stage margins were not derived again. The largest optimism is still about 1.0 to 1.3 ns. It hardly moved with
  the estimate, which suggests that it comes from something other than net capacitance.
* The global-route stage now needs Python 3 with NumPy, and the stage stops when more than 1% of the nets with
  capacitance have no guides. Both failures stop the flow rather than pass silently. A truncated guide file and a
  coefficient file without all four terms were each seen to stop ``flow/rc_coupling.py``.
