Pull metric with a six-bit log table
====================================

A review of the pull-metric revision (design review, "Review of the pull-metric
revision", M1) found that the four-bit linear log of the pull test misranked
pulls squared up to 1.36 apart and tied them often, the tie always rejecting
the lower layer. In the one-partition set's candidate 97 a good hit and the
outlier both scored m = 41, and the good hit was rejected. On candidates drawn
without an acceptance filter, 3.6% to 13.4% of rejecting pull tests picked
another hit than the largest exact pull.

L now takes the six bits below the leading one through a 64-entry table of
``round(64 log2(1 + j/64))``. The model, the case sets (regenerated), the pull
selection's RTL and the interface specification changed together. The
pipeline depth is unchanged, so the schedule and the latency are too.
``model/check_model.py`` derives the new factor (1.079) and measures the
metric against the exact pull:

========================= ================ ================
Rejecting pull tests      Four-bit linear  Six-bit table
                          (review)         (check_model)
========================= ================ ================
Eight hits, one outlier   3.6%             0.6%
Eight hits, two outliers  10.4%            1.8%
Seven hits, one outlier   13.4%            2.5%
========================= ================ ================

The partition bench also gained exact latency and interval checks and a
pull-probe run, so its mutants rose from 26 to 28 of 30.

Layout and sign-off
-------------------

Both levels were built from an empty build folder on the merged RTL and run
through the layout flow. The partition's whole sign-off run, with
``--record``, passed on that build.

=============================== ============ ============
Partition figure                Before       After
=============================== ============ ============
Logic cells at synthesis        49,738       50,277
Setup slack, slow (ns)          +0.080       +0.237
Hold slack, fast (ns)           +0.077       +0.074
Cell area (um2)                 1,043,240    1,056,266
Power, partition run (mW)       56.2         56.1
Static IR drop                  0.081%       0.175%
Mutants, all and control        26/30, 15/20 28/30, 17/20
Coverage, lines and branches    99.0, 96.7%  99.1, 97.3%
Verdict                         PASS         PASS (28 checks)
=============================== ============ ============

::

    PASS  slack        63 of 63 items passed, 121 s
    PASS  mutants      2 of 2 items passed, 299 s
    PASS  drc          3 of 3 items passed, 663 s
    PASS  lvs          11 of 11 items passed, 682 s
    SIGNOFF PASS fit_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

At the top, the flow's final timing read setup +0.065 ns and fast hold
+0.063 ns, and the test clocks' closest edges 6.662 ns apart after routing.
The top's mutant check no longer tries its survivors for equivalence
("the design is too large"), also on an idle machine, so two mutants that it
had proved to change no output on the earlier RTL count as survivors, 24 of
30 against 26 needed. This stands in ``signoff/pending`` as a tool item. A
trial of the equivalence tool on the two mutants did not decide them (12
minutes undecided on one, and the black-boxed netlist refused on the other),
so no own proof stands in for them yet.

The top's whole run with ``--record`` gave SIGNOFF OPEN: 28 checks pass
(setup +0.119 ns, hold +0.063 ns, IR 0.589%, 249.9 mW, DRC and LVS clean) and
mutants are open as the tool item above. ``make own-checks`` on the same
build gave 8 passed and 1 failed:

::

    check_stagger: PASS shift slow: regions at least 6.398 ns apart (clk_scan_p0 to clk_scan_p1), limit 6.0 ns
    check_idle_power: PASS idle cells draw 11.41% of the workload's, limit 15%
    check_ir: PASS gafftopsail peak: 0.618% of the supply, limit 1.0%
    check_hold_buffers: FAIL gafftopsail: hold buffers 11.66% of cell area, limit 10%

The top's hold buffers rose from 7.43% on the layout before the log table.
This stands in ``signoff/pending``, and its cause had not been analysed at the time (the run record *Top hold buffers* gives it later). No ``make signoff`` from a clean checkout was
run on this RTL: the layouts above were built from an empty build folder by
the same make targets, and the sign-off runs and own checks were started on
that build one after the other.
