Run of record for release 1.1
=============================

The run of record is one ``make signoff`` of commit ``74a3722`` from a fresh
clone with an empty build folder, in a checkout beside the locked limits, so
that the sign-off command's lock check compares them. It built both levels
from synthesis to GDS and the hand-off, ran the sign-off command's whole
runs of ``fit_partition`` and ``gafftopsail`` and then ``make own-checks``.
It took 2 h 25 min on one machine of 15 cores, which other work shared for
part of it; the time is that machine's. ``signoff run --release`` then ran
on each level in the same clone, each with an ``--out`` of its own.

The layouts came out as in release 1.0: cell area 1,056,266 and 505,176 um2,
and the same slack, power and IR drop to the last digit reported. The top's
record check compared the run with ``runs/signoff.csv`` and passed, so the
recorded figures stand for this run.

Sign-off
--------

Excerpts of the verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS fit_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 943 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large
    PASS  gatesim      22 of 22 items passed, 314 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN gafftopsail (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

    signoff run signoff/fit_partition.toml --release --out build/signoff/release-fit_partition
    SIGNOFF PASS fit_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults   (31 min)
    signoff run signoff/gafftopsail.toml --release --out build/signoff/release-gafftopsail
    SIGNOFF FAIL gafftopsail (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults   (27 min)

============================== ================= =================
Figure                         ``fit_partition`` ``gafftopsail``
============================== ================= =================
Verdict, whole run             SIGNOFF PASS      SIGNOFF OPEN
Verdict, release check         SIGNOFF PASS      SIGNOFF FAIL   
Setup slack, slow (ns)         +0.237            +0.133
Hold slack, every mode (ns)    +0.074            +0.084
Static IR drop, worst rail     0.175%            0.570%
Power, workload (mW)           56.08             249.82
Cell area (um2)                1,056,266         505,176
Logic cells at synthesis       50,277 of 75,450  13,083 of 36,000
Coverage, lines and branches   99.1%, 97.3%      99.2%, 97.8%
Mutants caught, all            28 of 30          24 of 30 (tool item)
Mutants caught, control        17 of 20          18 of 20
============================== ================= =================

The top's survivors are 6, 8, 10, 12, 15 and 20, and control 101 and 104,
the same draw and verdicts as before the bench changes. The checkers that the
block bench's own runs bind into the partitions catch 6 and 15 there, but
the sign-off command runs its bench without them (test plan, *Checkers at the
partition ports*). Gate-level runs pass on both netlists of both levels
with the new partition checker and the ``peak`` run's fit reset.

Own checks
----------

``make own-checks`` ended ``11 passed, 0 failed``.

=================== ==================================================================
Check               Figures
=================== ==================================================================
Scan                5 and 4 chains at their levels, all 24 through the routed
                    netlists: 37,290 flops, 5,880 changed at capture, 0 faults
Four-state          0 unknown samples on RTL, synthesis and layout netlists
Flat timing         func setup worst slack +0.132 ns (slow), hold +0.147 ns (slow),
                    +0.072 ns (fast); shift and capture pass
Idle power          11.36% of the workload's
IR                  peak 0.066% and 0.759%, shift 0.014% and 0.124%, 0.801% on VDD
                    for both levels
Stagger             6.307 ns slow, 7.383 ns fast
Chains              24 chains, 1,627 to 1,628 flops a partition chain, 1,183 to 1,184
                    at the top
Hold buffers        0.97% and 7.65% of cell area
Equivalence         both routed netlists equal to the RTL
Hand-off            manifest, plain SDC, both abstracts, and both levels' views at
                    three corners: most optimistic input hold +0.177 ns at the top
                    (allowed 0.603) and +0.079 ns at the partition (allowed 0.349),
                    outputs within 0.005 ns
Mutant survivors    patches 8 and 12: ports equal in 1,056 of 1,056 comparisons (709 s)
=================== ==================================================================
