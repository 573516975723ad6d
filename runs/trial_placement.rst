Trial placement of both levels
==============================

Both levels were taken through floorplan, power grid, scan swap, global
placement with chain stitching, and detailed placement with repair, on the
netlists of the first synthesis.

=================== ===================== ============ ============ ===========
Level               Die (um)              Utilization  Worst slack  Scan chains
=================== ===================== ============ ============ ===========
``fit_partition``   2,053.44 x 1,580.04   49.3%        +0.756 ns    5, 0.2%
``gafftopsail``     4,978.08 x 3,318.84   86.0% (with  +1.561 ns    4, 0.1%
                                          partitions)
=================== ===================== ============ ============ ===========

The partition was first placed on the plan's 1,555 x 1,196 um outline, which
was sized for 480,000 um2 of routed cells. The placed cell area was 1,101,000
um2 and utilization 53.0% at placement, so the outline would have been over
52% before the clock tree and hold repair. The outline was derived again from
that placed area plus about 100,000 um2 for the tree and hold buffers, which
gives 2,053 x 1,580 um and 49.3% at placement.

The top's height follows from the partitions, the 40 um channel and 60 um
margins. Its width follows from the 1.5:1 ratio, which leaves a 754 um spine.

The worst placed path of the partition before repair was the ``rst_n`` input
into the engine's registers (a recovery check through a long buffer chain).
At the top the worst path ran from the ``cand_valid`` input into the
32-bit candidate counter, about 4.5 ns of logic behind a 3.7 ns input
budget. Both are closed at placement by repair, and the RTL is being changed
to register ``cand_valid`` before the counter.

Not checked in this run: routing, hold, clock trees, IR drop, and the top's
paths into the partitions, which are black boxes until the partition's timing
view exists.
