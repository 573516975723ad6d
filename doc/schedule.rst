Fit engine schedule
===================

The fit engine of a partition works on up to two candidates at a time, each in
a slot of its own that holds the candidate's offsets dx, V, the rows of H,
the first two values of C, the parameters p and the residual variances d. A
loader reads words 0 to 13 of a candidate into its slot. The head then forms
p, hm and d of that slot, and the tail takes the candidate through its
residuals, chi-square, missing-layer removals, pull tests and rejections to
the track. M is held once, for the head alone. The tail keeps C, r, u, g, gd,
hg, hgd and chi2 for the one candidate it works on, and mant(V) is held once
for whichever candidate asked for it last. A downdate reads r and the H row of the removed hit k in place, since
none of its updates writes them, and keeps only w[k] and mant(d[k]) apart. The arithmetic is that of the
*Gafftopsail-TF interface specification*, section *Fixed-point arithmetic*,
bit for bit, and the pull test ranks hits by the log-domain metric of its
step 4.

Words 14 and 15 hold nothing but C, which only a downdate uses. The tail reads
them when a candidate reaches it, ahead of any head read, and takes C00 and
C01 from the slot, so that C needs no second copy. Every word is still read
once a candidate. The reciprocals of V for the next candidate wait until the
tail has issued U of the current one, because they overwrite its mant(V).
Each removal forms u and chi2 again, so the tail asks for its own eight
reciprocals of V again right after the one of d[k], and the next candidate's
wait from the removal's G until its U. Where the tail's replace them, the
next candidate's are asked for again. The reciprocal unit serves no other
requests than these.

Head and tail share the 2 x LANES multipliers through one issue stage, which
runs one operation at a time over all of them. Element e of an operation runs
on multiplier e mod 2L, one term a cycle, so a dot product accumulates on one
multiplier and an operation with more elements than multipliers takes further
passes. When both ask for the multipliers, the tail goes first, except that
the head's one-cycle D always goes first and the head's P and HM wait while the
tail is between R and chi2. A candidate alone therefore runs its R before its
D. The engine offers a track in the cycle that its last result can be read,
and the track output registers it at the pins in the next cycle. The figures
below are at four lanes, as ``tb/unit/run_engine.sh`` measures them with no
read stalls and no back-pressure.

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
CHI2        8        1     1      chi2 = sum of r[i] u[i] over the hits +4
                                  in the fit
THRESHOLD   16       1     2      T2 d[i], then 256 r[i]^2 against it,  +3
                                  and the choice
G           5        5     5      g[a]                                  +3
W_K         1        1     1      w[k] = div(r[k], d[k], 7)             +3
GD          5        1     1      gd[a]                                 +3
HG          8        5     5      hg[i]                                 +3
HGD         8        1     1      hgd[i]                                +3
C_UPDATE    15       1     2      C[a][b] after the removal             +3
D_UPDATE    8        1     1      d[i] after the removal                +3
R_UPDATE    8        1     1      r[i] after the removal                +3
P_UPDATE    5        1     1      p[a] after the removal                +3
=========== ======== ===== ====== ===================================== ======

Reader is the number of cycles from the last issue of an operation to the
first cycle in which an operation that reads its result may issue. For
THRESHOLD it counts to the cycle in which the choice can be read, which is
also the cycle in which the downdate's G can be granted. A subtraction such as
``4 dx - rnd(x, 14)`` is made exact by accumulating the products negated onto
a start value of ``4 dx * 2^14 + 2^13 - 1``, so every rounding happens in the
accumulator.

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
Pull metric                   2       L(\|r\|) and L(d) of every hit, then the
                                      order of every pair of hits
Threshold compare and choice  1       Products against accumulators, the
                                      choice registered as k
Reciprocal                    7       Request in cycle t, mant and n usable in
                                      cycle t + 7, one request a cycle
============================= ======= ============================================

The accumulators are 40 bits wide. No sum of the engine exceeds 2^38 in
magnitude (eight 18 by 18 bit products of p, five 18 by 19 bit products
elsewhere, plus a start value below 2^34), so every sum is exact. chi2 is held
at 48 bits. A quotient sum (x mant(v) plus its rounding offset) stays below
2^36 and is shifted by at least 4, so the variable shift takes bits 36 to 4 of
the accumulator alone.

Pull selection
--------------

THRESHOLD forms T2 d[i] on multiplier i in its first pass and r[i]^2 in its
second. Both start their sums at zero and have one term, so in the cycle in
which r[i]^2 reaches the product register, the accumulator of the same
multiplier still holds T2 d[i], and the two are compared there. That compare
gives the above-threshold flag of every hit 2 cycles after THRESHOLD's last
issue.

The metric needs no multiplier. The pull selection registers L(\|r[i]\|) and
L(d[i]) of every hit one cycle after r and d are written, and in the next
cycle whether m[i] is at least m[j] for every pair i < j. The choice is then
the contender that is ahead of every other contender, two gate levels behind
the flags. A contender is above threshold, in the fit and not guarded, and the
last two flags are registered every cycle. The choice is registered as k in
the compare cycle, so it can be read 3 cycles after THRESHOLD's last issue,
and no operation that is still to issue reads the old k.

Note that the logarithms and the pair order are formed every cycle from
whatever r and d hold, and carry no flag of their own. They are valid for
THRESHOLD because its first pass reads d and its second r, so both have
settled 2 cycles before its compare.

Below four lanes THRESHOLD takes one pair of passes for each group of 2L
layers, and the flags of the earlier groups are registered until the last
group is compared.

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
22-26                R: multiplier i forms r[i]                          r at 29
27                   D                                                   d at 30
29                   U                                                   u at 32
30-31                THRESHOLD: T2 d, then 256 r^2 against it            first choice at 34
32                   CHI2                                                chi2 at 36
36-58                First downdate, see below                           d at 57, chi2 at 62
59-60                THRESHOLD                                           second choice at 63
63-84                Second downdate, without C_UPDATE                   chi2 at 88
88                   Guard and stop checks, two hits rejected            track offered and taken
====== ============= =================================================== ========================

HM is granted in the cycle that word 13 arrives, and R follows it at once. D
waits for R, since d is first read by THRESHOLD. THRESHOLD of the first pull
test runs in the two cycles in which CHI2 waits for u. It does so only when it
takes two passes (four lanes or more) and the candidate has no missing layer.
Otherwise THRESHOLD waits for chi2. The first choice
can be read at 34, but the downdate waits until chi2 can be read at 36,
because a chi2 below the bound ends the fit without a rejection.

A clean candidate alone ends after CHI2. Its chi2 is readable at 36, the stop
checks pass, and the track is offered at 36.

Rejection
---------

A downdate starts with the grant of G, in the cycle in which the choice and
the stops can both be read. Cycles count from that cycle. The order of the
updates keeps d and r first, forms u and chi2 again once r is updated, and
puts C_UPDATE into the wait for u.

====== ============ ==================================================================
Cycle  Operation    Waits for
====== ============ ==================================================================
0      Reciprocal   d[k], requested with the grant of G, then V0 to V7 at 1 to 8
1-5    G            C, and the H row of hit k read at k
7      W_K          mant(d[k]) at 7
8-12   HG           g at 8
13     GD           g and mant(d[k])
15     HGD          hg at 15
16     R_UPDATE     hg, and w[k] at 10
17     P_UPDATE     gd at 16
18     D_UPDATE     hgd at 18
19     U            r at 19, mant(V) at 15
20-21  C_UPDATE     gd
22     CHI2         u at 22
23-24  THRESHOLD    d at 21, r at 19
27     Choice       the next downdate starts, with chi2 at 26 and C at 24
====== ============ ==================================================================

Two chains set the pace. One runs through g, hg, hgd and d (21 cycles), then
THRESHOLD and its compare; the other through g, hg, r, u and chi2 (26
cycles). They share the issue stage from hg on, so a rejection takes 27
cycles when a pull test follows. After a rejection THRESHOLD does not wait for
chi2, since the chi2 before it was above the bound: it runs as soon as d and
r can be read.

The second rejection of a candidate, or one that leaves six hits, always ends
the loop. It skips C_UPDATE and moves R_UPDATE ahead of HGD, since its chi2
is the last result the track needs:

====== ============ ==================================================================
Cycle  Operation    Waits for
====== ============ ==================================================================
15     R_UPDATE     hg at 15, w[k] at 10
16     HGD          hg
17     P_UPDATE     gd at 16
18     U            r at 18
19     D_UPDATE     hgd at 19
21     CHI2         u at 21
25     Track        chi2 at 25, d at 22
====== ============ ==================================================================

The track is offered 25 cycles after its choice.

A missing layer is removed by the same downdate as a rejection that a pull
test follows, with d[k] raised to G + 1 when it is guarded. The
missing layers are removed first, one after the other, and the pull test
follows the last removal. For a clean candidate, one missing-layer removal
with the u and chi2 formed after it adds 22 cycles to the latency.

Steady state
------------

Back to back, clean candidates repeat every 24 cycles. One period is shown,
with X the candidate in its head and Y the one in its tail. Cycles count from
the grant of X's P, and the next candidate Z is taken at 9, as soon as HM of X
has read M. The reciprocals of X's V have been requested by then. They wait
for U of Y, because mant(V) is kept once.

====== =============================== ==========================================
Cycle  Multipliers                     Also
====== =============================== ==========================================
1-8    P of X                          X's word 13 arrives, Y's track offered and
                                       taken at 4, X's words 14 and 15 read at 6
                                       and 7
9-13   HM of X                         Z taken at 9, its reads start
14-18  R of X
19     D of X
20     idle
21     U of X
22-23  THRESHOLD of X
24     CHI2 of X, then P of Z          X's track offered at 28
====== =============================== ==========================================

P (8), HM (5), R (5), D, U, THRESHOLD (2) and CHI2 fill 23 of the 24 cycles.
The one idle cycle is the wait of U for r. THRESHOLD runs for every candidate
in the two cycles after U, so a candidate whose chi2 is above the bound has
its first choice when its chi2 can be read. A candidate's latency in the
steady state is 43 cycles.

Figures
-------

Measured at four lanes against the *Gafftopsail-TF specification*, section
*Throughput and latency*, with ``tb/unit/run_engine.sh``. A latency counts
from the take to the cycle in which the track is offered.

============================================ ====== ========
Figure                                       Target Measured
============================================ ====== ========
Take interval, clean eight-layer candidates  24     23.9
Take interval, two rejections each                  75.8
Track interval, one rejection each           52     51
Occupancy added by a rejection               28     25.9
Latency added by a rejection                        26.0
Latency, clean candidate alone                      36
Latency, two rejections, take to track       88     88
Latency added by a missing layer                    22
============================================ ====== ========

The track interval of candidates with one rejection each is the partition
bench's figure, from the third track of its latency run on. The latency added
by a rejection is half the difference between 88 cycles and
the 36 cycles of a candidate that rejects nothing, with or without a pull
test. The target of 88 cycles is the limit of 90 cycles from pin to pin less
the 2 cycles that the partition adds: the pin register in front, from which
an empty candidate buffer passes the candidate straight to its prefetch
register, and the pin register of the track behind. The partition
testbench's latency run measures 90 cycles from pin to pin.

Every target of the table is met, the worst latency with no cycle to spare.
The worst case is the wait for chi2 in the first pull test (36 cycles from
the take), the first downdate with its pull test (27 cycles), and the second
downdate to its chi2 (25 cycles).

Size
----

Synthesis of the partition at four lanes, at the slow corner, gives:

=================================== ============== ========
Figure                              Target         Measured
=================================== ============== ========
Logic cells (no buffers or ties)    48,000         52,418
Registers                                          8,192
Clock gates                                        992
Slack by the layout estimate (ns)   0 or more      +0.26
Slack after placement (ns)          0 or more      +0.835
=================================== ============== ========

The figures are those of release 1.4's run of record. The target is not met,
and neither is the plan's 51,000 cells, while the specification's size limit
of 75,450 logic cells is. The six-bit log table of the pull metric added 539
cells. The pull selection takes about
3,000 cells, against about 1,350 for the product comparison that it first
replaced, and dropping W of every hit, Q, the eight mant(d)
registers and the feeder that filled them saves more than the difference.
Against the first version of the engine (54,044 cells, 9,109 registers), C
kept once saves about 1,900 cells, the product formed whole rather than in two
halves about 700, the narrower variable shift about 300, mant(V) kept once
about 300, and plainer term selection and reciprocal stage registers about
300. Offering the track straight to the pin register removes the engine's
track register and the output's hold stage (256 registers). What remains is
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
eight-element operations take two passes, THRESHOLD takes four, and THRESHOLD
of the first pull test waits for chi2.

===== ========== ============== ===============
Lanes Clean take Two rejections Worst latency
===== ========== ============== ===============
2     43.8       135.9          150
3     35.8       115.1          129
4     23.9       75.8           88
5     23.9       75.8           88
6     23.9       75.8           88
===== ========== ============== ===============
