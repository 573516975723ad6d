Downdate clamps and flat input hold
===================================

Two faults of release 1.2 were mended in one layout: a downdate whose values
clamp or whose d is small left status-0 tracks far from least squares, and
two candidate inputs missed hold in flat timing.

Clamped downdates
-----------------

In a candidate of sector 70 (hit errors of 2.2 to 3.5 strips, outliers on
layers 0 and 4) the first pull test rejected layer 4 and left layer 0 with
r = 7 and d = 21, both within rounding of their exact values, so the quarter
rule of step 3 did not apply. The second pull test rejected layer 0 through
that d. Its gains ``gd = div(g, 21, 7)`` came to 161,596, -136,630, 289,450,
16,189 and -214,552, and ``sat()`` clamped four of them to 18 bits, so p
moved by less than half of its step (p2 by -448 where the unclamped
``gd[2]`` gives -989). The track came out with status 0, 3.25 standard deviations off the
least-squares fit of its kept hits on p2.

A clamp anywhere in a downdate does the same: ``C`` clamps once a
parameter's standard deviation passes about 90 LSB, and a wider draw of the
precision study found status-0 tracks 2.2 standard deviations off through a
clamped ``C`` with no small d. With the clamp rule alone, tracks that a
downdate took through a small d came out up to 5.39 standard deviations off
(table below), since the gains carry the few LSB of rounding in r and d into
p in proportion to the pull over d.

The mend gives the track status 2 when a downdate divides by a ``d[k]`` below
128, or when ``sat()`` clamps any ``g``, ``gd``, ``C`` or ``p``, or ``hg``,
``hgd``, ``r`` or ``d`` of a hit that stays in the fit. A rejection that ends
the loop does not update ``C`` or ``r`` in the engine, so their clamps do not
count there. The interface specification's step 3, the model and the fit
engine changed together. The floor was chosen on the final study's
population, with the clamp rule on (``model/precision_study.py --d-floor
N``):

============ ========= ===================== =========================
Floor        Status 2  Worst status-0 track  Status-0 tracks over 1 sd
============ ========= ===================== =========================
none         56.2%     5.39 sd               171
32           56.8%     2.31 sd               14
64           57.7%     1.16 sd               2
128          59.4%     0.69 sd               none
============ ========= ===================== =========================

The engine first took the OR of its sixteen lanes' clamp flags into the
status flag in the cycle of the write, which took the placed partition's
worst slack from 0.66 to 0.02 ns. It now registers each lane's flag first
and ORs them a cycle later, and the track's status reads the registered
flags too: the placed partition then had 0.88 ns of slack at 50.0%
utilization, at the top of the floorplan check's band.

The precision study
-------------------

The study's sectors had one stereo pattern and one set of parameter units,
and its outliers reached 16 standard deviations. It now draws three stereo
patterns, units of 1/2 to 4 times a base unit and outliers of 8 to 40
standard deviations, on 1,000,000 candidates in 4,000 sectors. With the
units free, some sectors gave a parameter a standard deviation of about one
LSB, where the rounding of p to one LSB alone took status-0 tracks with no
rejection to 1.43 standard deviations. The specification therefore states
the limit for sectors whose ``C[a][a]`` are 144 or more (3 LSB), and the
study draws such sectors again. It fits at ``GUARD`` 0, since a track with
status 0 at any guard is the same track at 0, and checks that on the same
candidates at the reset guard. Its self-test turns off each of the three
rules in turn and sees the study fail each time.

Flat hold at the candidate inputs
---------------------------------

Release 1.2's run of record missed flat hold at the slow corner by 0.013 ns,
from ``cand_data[93]`` and ``[112]`` into the distributor's ``extra_data``
registers. Flat timing and sign-off both measure the fit inputs' budgets from
the mean clock arrival of the registers, but flat timing counts the
partitions' registers too, which lay 0.24 ns (slow) and 0.10 ns (fast) before
the top's own on that layout, so those inputs arrived 0.24 ns earlier
against the same capture clock. Sign-off gave them 0.22 ns of hold, and the
ECO, which repairs to sign-off's budgets, had nothing to mend. From
sign-off's report of that run::

    slack  min  hold  0.222492  u_cand_distributor.extra_data[93]$_DFFE_PP_/D   cand_data[93]
    slack  min  hold  0.227690  u_cand_distributor.extra_data[112]$_DFFE_PP_/D  cand_data[112]

The constraints now take an input hold margin that only the ECO sets, as
they already did for the outputs' setup, and the top's ECO repairs the hold
of ``cand_valid``, ``cand_data`` and ``trk_ready`` with 0.4 ns more, which
leaves 0.15 ns for the next layout's difference. The fast corner binds: the
tightest candidate inputs had 0.12 ns of hold there against 0.22 ns at the
slow corner, and after the ECO they kept at least 1.02 ns at the slow corner.
The padding comes out of the same inputs' setup, which is why a margin of
0.9 ns, tried last release, failed it. On the release 1.2
sources rebuilt from the test-mode tree stage with the margin, flat hold
became +0.233 ns (slow) and +0.082 ns (fast), and sign-off's slack check
passed, the tightest candidate input at +0.519 ns of setup against +0.812 ns
before.

The first layout of this release then failed sign-off's electrical check at
two clock muxes' select pins (2.845 and 2.768 ns against 2.507 ns, every
mode, slow corner). Their net carries ``test_mode`` 2.1 mm from its port
buffer to partitions 0 and 1. With ``test_mode`` held by case analysis, the
ECO's timer gave those pins 2.25 ns, so neither its slew repair nor its
long-net split acted, while the same timer with the case analysis unset gave
2.85 ns, as sign-off does. The ECO now unsets the case analysis of
``test_mode`` and ``scan_en`` for its last slew repair and the split, and the
electrical check passed on the next build (28 of 28).

Run of record
-------------

The run of record took the steps of one ``make signoff`` of commit
``9590738`` from a fresh clone with an empty build folder: both layouts, the
hand-off views, the sign-off command's whole runs of both levels with
``--record`` (the design changed, so they wrote ``runs/signoff.csv`` instead
of comparing it), and ``make own-checks``. It took 1 h 27 min, of which the
layouts and views took 12 minutes. Excerpts::

    PASS  crossings    4 of 4 items passed, 127 s
    PASS  electrical   28 of 28 items passed, 182 s
    PASS  slack        63 of 63 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 455 s
    PASS  drc          3 of 3 items passed, 820 s
    PASS  lvs          11 of 11 items passed, 830 s
    SIGNOFF PASS fit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  crossings    10 of 10 items passed, 52 s
    PASS  electrical   28 of 28 items passed, 142 s
    PASS  slack        66 of 66 items passed, 146 s
    OPEN  mutants      1 of 2 items passed, 615 s
            note: survivors were not tried for differences that no output uses: the design is too large
    SIGNOFF OPEN gafftopsail (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

=============================== ============== ============== ============== ==============
Figure                          Partition 1.2  Partition 1.3  Top 1.2        Top 1.3
=============================== ============== ============== ============== ==============
Logic cells at synthesis        52,227         52,515         13,133         13,103
Setup slack, slow (ns)          +0.040         +0.090         +0.590         +0.133
Hold slack (ns)                 +0.082         +0.075         +0.096         +0.091
Cell area (um2)                 1,058,450      1,068,380      486,134        490,325
Power, workload (mW)            55.8           55.6           248.1          246.4
Static IR drop (sign-off)       0.104%         0.082%         0.547%         0.539%
Coverage, lines and branches    99.3, 97.4%    99.4, 97.4%    99.3, 98.0%    99.3, 97.9%
Mutants, all and control        28/30, 17/20   28/30, 17/20   25/30, 18/20   25/30, 18/20
Verdict                         PASS           PASS           OPEN           OPEN
=============================== ============== ============== ============== ==============

The top's mutant survivors are 6, 10, 12, 20 and 21 and control 102 and 105,
the same mutants as in release 1.2 at new line numbers. The partition's draw
moved with the engine's new lines: its survivors are 11 and 37 and control
95, 99 and 107.

``make own-checks`` on the same build gave 11 passed and 0 failed, in
42 minutes::

    check_xprop: PASS layout: cand_ready, trk_valid, apb_pready, apb_pslverr, scan_out known from the reset on, limit 0 unknown samples
    check_flat_timing: PASS setup func_slow worst slack 0.090 ns, limit 0
    check_flat_timing: PASS hold func_slow worst slack 0.216 ns, limit 0
    check_flat_timing: PASS hold func_fast worst slack 0.075 ns, limit 0
    check_idle_power: PASS idle cells draw 10.49% of the workload's, limit 15%
    check_ir: PASS gafftopsail peak: 0.791% of the supply, limit 1.0%
    check_stagger: PASS shift slow: regions at least 6.720 ns apart (clk_scan_top to clk_scan_p0), limit 6.0 ns
    check_hold_buffers: PASS gafftopsail: hold buffers 5.75% of cell area, limit 10%
    check_mutant_survivors: PASS: ports equal in 1056 of 1056 comparisons

Flat hold's worst paths now lie inside the partitions, from their
``cand_data_pin`` registers into the candidate SRAMs (+0.216 ns, slow) and
from ``cfg_wdata_pin`` into the constant SRAMs (+0.075 ns, fast). In sign-off's
timing report the candidate inputs' tightest hold is 1.08 ns at the slow
corner and 0.51 ns at the fast one, on sign-off's own budgets, and their
tightest setup +0.477 ns. The top's hold cells rose from 4.66% to 5.75% of its cell area.

Not run on these layouts: the release check (``signoff run --release``), the
kit's extra rules, its full deck, the edge run and the strict antenna deck.
The mutant check was not run again alone, since the whole run's mutant check
gave the same note.
