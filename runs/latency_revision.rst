Engine revision for latency
===========================

The partition bench's latency run measured 122 cycles from pin to pin against
the limit of 90. Of these, 6 were the partition's own: 4 from the input pin
register through the candidate buffer's SRAM to its prefetch register, and 2
from the engine's track register through the output's hold stage to the pin
register. The engine's 116 held seven cycles of waiting outside its chains: HM
waited a cycle after the last word, the reciprocals of d started a cycle after
d could be read, THRESHOLD of the first pull test waited for chi2 and then held
W back, the choice took two register stages after the accumulator of Q, and the
last downdate waited for R_UPDATE and C_UPDATE, whose results the track does
not use.

The revision removed each of these waits and kept the arithmetic, so every
case set passes unchanged:

============================================================== =======
Change                                                         Cycles
============================================================== =======
An empty candidate buffer passes the candidate to its prefetch 3
register
The engine offers its track straight to the pin register       2
HM granted in the cycle that word 13 arrives                   1
Reciprocals of d from the cycle that d can be read, and the    1
first THRESHOLD in the two cycles before CHI2
Choice from the products of Q, the last merge not registered   2 x 2
Last downdate without R_UPDATE and C_UPDATE                    1
============================================================== =======

The engine now reads r, the H row and mant(d) of the removed hit at k instead
of copying them, and registers the contender flags, which shortens the path
into the pull selection. With the engine's track register and the hold stage
gone, these pay for the new logic.

================================ ========= =========
Figure (four lanes)              Before    After
================================ ========= =========
Worst-case latency, pin to pin   122       110
Engine, take to track offered    115       108
Occupancy added by a rejection   36.7      33.3
Clean take interval              24.0      24.0
Block cycles a candidate         5.987     5.979
Logic cells                      50,736    50,043
Registers                        8,592     8,207
Worst slack, synthesis estimate  -1.24 ns  -1.63 ns
Layout-estimate slack            +0.09 ns  +0.15 ns
Placed, slow corner              not run   +0.787 ns
================================ ========= =========

The worst path of the synthesis estimate is still the reciprocal unit's last
stage into the mant registers, whose logic did not change. This estimate moves
by about 0.3 ns with edits that change no gate of that path: a two-bit
encoding of the reciprocal tag gave -1.38 ns and 49,627 cells. After placement
and repair the worst path of the partition runs from the constant SRAM to its
capture register::

    worst_slack_ns 0.787
    Startpoint: u_constant_store.u_memory_high.u_macro
    Endpoint: u_constant_store.const_rd_data[93]$_DFF_P_

The limit of 90 cycles is still missed. What remains is the downdate chain
from the choice to the new d (21 cycles, twice), seven or eight reciprocals at
one a cycle with 7 cycles of latency after each d (13 and 14 cycles), and w, q
and the choice (6 cycles, twice). A second reciprocal unit would save 7 cycles
in all, but it costs about 2,900 cells against about 950 left under the limit.
Routing, the gate-level runs, equivalence and the top's flow were not run
again.
