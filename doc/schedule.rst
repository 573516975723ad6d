Fit engine schedule
===================

The fit engine of a partition works on up to two candidates at a time, each in
a slot of its own that holds the candidate's offsets dx, V, the rows of H,
the first two values of C, the parameters p and the residual variances d. A
loader reads words 0 to 13 of a candidate into its slot. The head then forms
p, hm and d of that slot, and the tail takes the candidate through its
residuals, chi-square, missing-layer removals, pull tests and rejections to
the track. M is held once, for the head alone. The tail keeps C, r, u and w,
g, gd, hg, hgd, mant(d) and chi2 for the one candidate it works on, and
mant(V) is held once for the candidate whose U is still to come. A downdate
reads r, the H row and mant(d) of the removed hit k in place, since none of its
updates writes them, and keeps only w[k] apart. The arithmetic is that of the
*Gafftopsail-TF interface specification*, section *Fixed-point arithmetic*,
bit for bit.

Words 14 and 15 hold nothing but C, which only a downdate uses. The tail reads
them when a candidate reaches it, ahead of any head read, and takes C00 and
C01 from the slot, so that C needs no second copy. Every word is still read
once a candidate. The reciprocals of V for the next candidate wait until the
tail has issued U of the current one, because they overwrite its mant(V).

Head and tail share the 2 x LANES multipliers through one issue stage, which
runs one operation at a time over all of them. Element e of an operation runs
on multiplier e mod 2L, one term a cycle, so a dot product accumulates on one
multiplier and an operation with more elements than multipliers takes further
passes. When both ask for the multipliers, the tail goes first, except that
the head's one-cycle D always goes first and the head's P and HM wait while the
tail is between R and chi2. When the engine holds one candidate alone, its R
also waits for its D, since d leads to the pull test. The engine offers a track
in the cycle that its last result can be read, and the track output registers
it at the pins in the next cycle. The figures below are at four lanes, as
``tb/unit/run_engine.sh`` measures them with no read stalls and no
back-pressure.

Operations
----------

=========== ======== ===== ====== ===================================== ======
Operation   Elements Terms Cycles Result                                Reader
=========== ======== ===== ====== ===================================== ======
P           5        8     8      p[j], one column of M a cycle         +3
HM          8        5     5      hm[i], kept in d                      +3
D           8        1     1      d[i] from V[i] and 65536 - hm[i]      +3
R           8        5     5      r[i], with 4 dx[i] in the start value +3
U           8        1     1      u[i] = div(r[i], V[i], 4)             +3
CHI2        8        1     1      chi2 = sum of r[i] u[i]               +4
THRESHOLD   16       1     2      256 r[i]^2 against T2 d[i]            +4
W           8        1     1      w[i] = div(r[i], d[i], 4)             +3
Q           8        1     1      q[i] = r[i] w[i], the largest chosen  +3
G           5        5     5      g[a]                                  +3
GD          5        1     1      gd[a]                                 +3
HG          8        5     5      hg[i]                                 +3
HGD         8        1     1      hgd[i]                                +3
P_UPDATE    5        1     1      p[a] after the removal                +3
CHI2_UPDATE 1        1     1      chi2 - r[k] w[k]                      +4
D_UPDATE    8        1     1      d[i] after the removal                +3
R_UPDATE    8        1     1      r[i] after the removal                +3
C_UPDATE    15       1     2      C[a][b] after the removal             +3
W_REMOVED   1        1     1      w[k] of a missing layer               +3
=========== ======== ===== ====== ===================================== ======

Reader is the number of cycles from the last issue of an operation to the
first cycle in which an operation that reads its result may issue. For Q it
counts to the cycle in which the choice can be read, and the downdate's G
issues a cycle later. A subtraction such as ``4 dx - rnd(x, 14)`` is made exact
by accumulating the products negated onto a start value of
``4 dx * 2^14 + 2^13 - 1``, so every rounding happens in the accumulator.

Pipeline
--------

============================= ======= ============================================
Step                          Cycles  Note
============================= ======= ============================================
Constant read                 3       Request in cycle t, word in cycle t + 3
Operand select and register   1       Issue cycle
Product                       1       18 x 19 bits, one product
Accumulate                    1       40 bits, with rounding and saturation
                                      of fixed shifts in the same cycle
Variable shift                1       rnd by n + c and saturation, forwarded to
                                      the next operand in the same cycle
Chi-square lane sums          2       Lane sums, then chi2
Pull selection                1       Groups of four products registered, then
                                      the groups compared in the cycle of the
                                      choice
Reciprocal                    7       Request in cycle t, mant and n usable in
                                      cycle t + 7, one request a cycle
============================= ======= ============================================

The accumulators are 40 bits wide. No sum of the engine exceeds 2^38 in
magnitude (eight 18 by 18 bit products of p, five 18 by 19 bit products
elsewhere, plus a start value below 2^34), so every sum is exact. chi2 is held
at 48 bits. A quotient sum (x mant(v) plus its rounding offset) stays below
2^36 and is shifted by at least 4, so the variable shift takes bits 36 to 4 of
the accumulator alone.

Q starts its sum at zero and has one term, so q[i] is the product itself. The
pull selection therefore compares groups of four products while they are in
the product registers, a cycle before the accumulators would hold them, and
compares the groups in the next cycle, in which the choice can be read. The
contender flags (in the fit, above threshold, d above the guard) are
registered every cycle, because their inputs settle long before Q.

One candidate alone
-------------------

Cycles count from the take. The candidate has eight layers, its chi2 is above
the bound, and it loses two hits.

====== ============= =================================================== ========================
Cycle  Word arriving Multipliers 0 to 7                                  Completes
====== ============= =================================================== ========================
0                    Read of word 0 with the sector from the port
3-16   0 to 13                                                           dx at words 0 and 1
5-12                 Reciprocal unit takes V0 to V7                      mant(V) at 12 to 19
18-19                Tail reads words 14 and 15                          C at 23
9-16   6 to 13       P: multiplier j forms p[j], one column a cycle      p at 19
17-21                HM: multiplier i forms hm[i] from H row i           hm at 24
24                   D                                                   d at 27
25-29                R: multiplier i forms r[i]                          r at 32
27-34                Reciprocal unit takes d0 to d7                      mant(d) at 34 to 41
32                   U                                                   u at 35
33-34                THRESHOLD: even multipliers r^2, odd ones T2 d      flags at 38
35                   CHI2                                                chi2 at 39
41                   W                                                   w at 44
44                   Q                                                   first choice at 47
48-68                First downdate, see below                           d at 68, r at 69
68-74                Reciprocal unit takes the seven remaining d         mant(d) at 75 to 81
70-71                THRESHOLD                                           flags at 75
81                   W                                                   w at 84
84                   Q                                                   second choice at 87
88-105               Second downdate, without R_UPDATE and C_UPDATE      d at 108
108                  Guard and stop checks, two hits rejected            track offered and taken
====== ============= =================================================== ========================

HM is granted in the cycle that word 13 arrives, and the reciprocals of d start
in the cycle that d can first be read. THRESHOLD of the first pull test runs
in the two cycles in which CHI2 waits for u. It does so only when it takes two
passes (four lanes or more), the candidate has no missing layer, and d can
already be read, which holds for a candidate alone but not in the steady state.
Otherwise THRESHOLD waits for chi2 as in a later pull test.

A clean candidate alone ends after CHI2. Its chi2 is readable at 39, the stop
checks pass, and the track is offered at 39.

Rejection
---------

A downdate starts in the cycle that the choice is readable, and runs its
operations in the order that keeps d first. Cycles count from that cycle.

====== ============ ==================================================================
Cycle  Operation    Waits for
====== ============ ==================================================================
1-5    G            C, and the H row of hit k read at k
8-12   HG           g at 8
13     GD           mant(d[k]) from the pull test
15     HGD          hg at 15
16     P_UPDATE     gd at 16
17     CHI2_UPDATE  w[k] from the pull test
18     D_UPDATE     hgd at 18, d at 21
19     R_UPDATE     r at 22
20-21  C_UPDATE     C at 24
21-27  Reciprocals  d, seven hits, mant(d) at 28 to 34
23-24  THRESHOLD    r and d
34     W            the last mant(d)
37     Q            w at 37
40     Choice       the next downdate starts
====== ============ ==================================================================

The chain that sets the pace is g, hg, hgd and d (21 cycles), then seven
reciprocals at one a cycle with 7 cycles of latency (13 cycles), then w, q and
the selection (6 cycles). A rejection therefore takes 40 cycles when a pull
test follows. The second rejection of a candidate, or one that leaves six hits,
always ends the loop, so it skips R_UPDATE and C_UPDATE, and the track is
offered 21 cycles after its choice, as soon as d can be read for the guard
check. A missing layer is removed by the same downdate without a pull test.
Its own mant(d) comes from the reciprocal unit while G runs, and the removal
adds 18 cycles to the candidate's latency.

Steady state
------------

Back to back, clean candidates repeat every 24 cycles. One period is shown,
with X the candidate in its head and Y the one in its tail. Cycles count from
the grant of X's P, and the next candidate Z is taken at 11, once HM of X has
read M and the last reciprocal of X's V has been requested. Those wait for U
of Y, because mant(V) is kept once.

====== =============================== ==========================================
Cycle  Multipliers                     Also
====== =============================== ==========================================
1-8    P of X                          X's word 13 arrives, Y's track offered and
                                       taken at 4, X's words 14 and 15 read at 6
                                       and 7
9-13   HM of X                         Z taken at 11, its reads start
14-18  R of X
19     D of X
20     idle
21     U of X
22-23  idle
24     CHI2 of X, then P of Z          X's track offered at 28
====== =============================== ==========================================

P (8), HM (5), R (5), D, U and CHI2 fill 21 of the 24 cycles. The three idle
cycles are the waits of U for r and of CHI2 for u. The early THRESHOLD cannot
fill the two after U, because D of X has only just issued. No other operation
of the two slots can fill them without delaying the tail. A candidate's latency
in the steady state is 41 cycles.

Figures
-------

Measured at four lanes against the *Gafftopsail-TF specification*, section
*Throughput and latency*, with ``tb/unit/run_engine.sh``. A latency counts
from the take to the cycle in which the track is offered.

============================================ ====== ========
Figure                                       Target Measured
============================================ ====== ========
Take interval, clean eight-layer candidates  24     24.0
Take interval, two rejections each                  90.6
Occupancy added by a rejection               28     33.3
Latency added by a rejection                        30.0
Latency, clean candidate alone                      39
Latency, two rejections, take to track       88     108
Latency added by a missing layer                    18
============================================ ====== ========

The latency added by a rejection is half the difference between 108 cycles and
the 48 cycles of a candidate whose pull test rejects nothing. The target of 88
cycles is the limit of 90 cycles from pin to pin less the 2 cycles that the
partition adds: the pin register in front, from which an empty candidate
buffer passes the candidate straight to its prefetch register, and the pin
register of the track behind.

The clean occupancy meets its target. The rejection and the worst-case latency
do not. One reciprocal unit that takes one value a cycle with 7 cycles of
latency puts 13 cycles into every pull test after a downdate, and the
downdate's own chain to d is 21 cycles with three-cycle multipliers. The worst
case is therefore 110 cycles from pin to pin, above the limit of 90, so the
partition testbench's latency run fails. The schedule has no wait left outside
these chains and the head's wait for word 13. A second reciprocal unit would
take 3 cycles from each pull test after a downdate and 4 from the first, but
the unit costs about 2,900 cells, which the size limit does not leave.

Size
----

Synthesis of the partition at four lanes, at the slow corner, gives:

=================================== ============== ========
Figure                              Target         Measured
=================================== ============== ========
Logic cells (no buffers or ties)    48,000         50,043
Registers                                          8,207
Clock gates                                        1,032
Slack by the layout estimate (ns)   0 or more      +0.15
=================================== ============== ========

The target is not met, although the hard limit of 51,000 cells is. Against
the first version of the engine (54,044 cells, 9,109 registers), C kept once
saves about 1,900 cells, the product formed whole rather than in two halves
about 700, the narrower variable shift about 300, mant(V) kept once about 300,
and plainer term selection and reciprocal stage registers about 300. Offering
the track straight to the pin register removes the engine's track register and
the output's hold stage (256 registers), and reading the removed hit's r, H
row and mant(d) at k removes their copies (131 registers). What remains is
dominated by the eight multipliers with their variable shifts (about 2,200
cells for the shifts), the reciprocal unit (about 2,900) and the second slot's
copies of H, dx, V, p and d with the operand selection that reads both slots
(about 4,400). The second copy of H cannot go without losing the clean take
interval, because the next candidate's H arrives while the current one may
still need its own for a downdate.

Lanes
-----

Every operation of eight or fewer elements takes one pass from four lanes on,
so five and six lanes repeat the figures of four. Below four lanes the
eight-element operations take two passes, and THRESHOLD of the first pull test
waits for chi2.

===== ========== ============== ===============
Lanes Clean take Two rejections Worst latency
===== ========== ============== ===============
2     43.9       143.7          162
3     35.9       123.0          141
4     24.0       90.6           108
5     24.0       90.6           108
6     24.0       90.6           108
===== ========== ============== ===============
