Run of record for release 1.0
=============================

The run of record is one ``make signoff`` of commit ``ebbae9c`` from a fresh
clone with an empty build folder, in a checkout that sits beside the locked
limits, so that the sign-off command's lock check compares them. It built
both layouts, the GDS and the hand-off views, ran the sign-off command's
whole runs of ``fit_partition`` and ``gafftopsail``, and then ``make
own-checks``. It took 85 minutes on 15 cores. The figures of
``runs/signoff.csv`` were recorded by a whole top run with ``--record`` on an
earlier clean clone whose layouts are the same (commit ``e1af1ec``, top cell
area 505,176 um2), and the run of record's record check compared them and
passed.

Sign-off
--------

Excerpts of the two runs' verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS fit_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 578 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN gafftopsail (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

============================== ================= =================
Figure                         ``fit_partition`` ``gafftopsail``
============================== ================= =================
Verdict                        SIGNOFF PASS      SIGNOFF OPEN
Setup slack, slow (ns)         +0.237            +0.133
Hold slack, every mode (ns)    +0.074            +0.084
Static IR drop, worst rail     0.175%            0.570%
Power, workload (mW)           56.08             249.82
Cell area (um2)                1,056,266         505,176
Logic cells at synthesis       50,277 of 75,450  13,083 of 36,000
Coverage, lines and branches   99.1%, 97.3%      99.2%, 97.8%
Mutants caught                 28 of 30          24 of 30 (tool item)
============================== ================= =================

Own checks
----------

``make own-checks`` ended ``11 passed, 0 failed``.

=================== ==================================================================
Check               Figures
=================== ==================================================================
Scan                5 and 4 chains at their levels, all 24 through the routed
                    netlists: 37,290 flops, 5,880 changed at capture, 0 faults
Four-state          0 unknown samples on RTL, synthesis and layout netlists
Flat timing         func setup +0.132 ns (slow), hold +0.147 ns (slow), +0.072 ns
                    (fast); shift and capture pass
Idle power          11.36% of the workload's
IR                  peak 0.066% and 0.759%, shift 0.014% and 0.124%, 0.801% on VDD
                    for both levels
Stagger             6.307 ns slow, 7.383 ns fast
Chains              24 chains, 1,627 to 1,628 flops a partition chain, 1,183 to 1,184
                    at the top
Hold buffers        partition 0.97%, top 7.65%
Equivalence         both levels' routed netlists equal to the RTL
Hand-off            manifest, plain SDC, both abstracts and the top's views pass
Mutant survivors    1,056 comparisons of mutants 8 and 12 with the clean RTL, all equal
=================== ==================================================================

Release check
-------------

``signoff run signoff/LEVEL.toml --release`` was run on both levels in the
run of record's checkout, each with an output folder of its own::

    SIGNOFF PASS fit_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 586 s
    SIGNOFF FAIL gafftopsail (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The release bars allow no open item, so the top's mutant item, which is open
as a tool item with an own simulation standing in, fails it there.

Not run
-------

The kit's extra DRC rules and the density rules were not run, as the README
says. No silicon exists, and nothing here was measured on it.
