Engine revision for the pull metric
===================================

The interface specification's pull test now ranks hits by the log-domain
metric 2 L(\|r\|) - L(d) instead of r * div(r, d). The engine that ranked by q
failed 8 of the 14 bench runs on the cases generated from the new model, and
its partition latency stood at 110 cycles against the limit of 90. The
revision makes the engine follow the metric and takes the reciprocals of every
d out of the pull test. The *Fit engine schedule* gives the new timelines.

============================================================== =======
Change                                                         Cycles
============================================================== =======
The choice 3 cycles after THRESHOLD, from the metric's pair    15
order, where a downdate took the reciprocals of every d, W, Q
and the selection (40 to 25 cycles a rejection)
The same in the first pull test, whose choice now waits only   8
for chi2
R ahead of D for a candidate alone, which brings chi2 from 39  3
to 36
============================================================== =======

A rejection's 25 cycles rest on THRESHOLD forming T2 d first and r^2 second
and comparing them on the products, and on the downdate forming w[k] in the
gap after G, updating C in the wait for hgd and p last. The last downdate is
unchanged at 21 cycles to the track.

================================ ========= =========
Figure (four lanes)              Before    After
================================ ========= =========
Worst-case latency, pin to pin   110       84
Engine, take to track offered    108       82
Occupancy added by a rejection   33.1      23.5
Clean take interval              24.0      23.9
Block cycles a candidate         5.979     5.937
Logic cells                      50,043    49,738
Registers                        8,207     8,107
Worst slack, synthesis estimate  -1.63 ns  -1.21 ns
Layout-estimate slack            +0.15 ns  +0.006 ns
Placed, slow corner              +0.777 ns +0.724 ns
================================ ========= =========

The figures before the revision are measured on the same cases as those
after it. Both placed figures come from the current flow through detailed placement with
repair, on netlists synthesized at four threads. Before the revision the worst
placed path ran from the constant SRAM to its capture register. After it the
worst is a recovery check from the ``rst_n`` input through its buffer chain
into a multiplier's valid flag::

    worst_slack_ns 0.724
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_fit_engine.g_lane[2].u_fit_lane.product_valid[1]$_DFF_PN0_

The worst register path of the clock group runs through the chi-square lane
sums (+0.86 ns), and the new paths all keep more: the threshold compare into
k +0.96 ns, L(\|r\|) +1.44 ns, the pair order +2.59 ns. An earlier synthesis
of the same logic, which differed in a comment and one condition of the check
state, placed at +0.911 ns, so the two figures lie within the flow's noise.

Of the 14 bench runs, 13 pass in Verilator and in the four-state simulator.
The top's missing run stops at its 16th rounding probe, because two of the 36
probes that the block testbench holds still carry tracks of the previous
metric. The model gives the tracks that the engine sends, and the engine
passes all 36 probes when they are run as a case set. The partition's
coverage, mutants and gate-level runs on the synthesized netlist pass.
Routing, the final netlist's gate-level runs, equivalence and the top's flow
were not run again.
