Gafftopsail-TF specification
============================

Gafftopsail-TF is the outlier-rejecting track fitter of a silicon-tracker
trigger processor. Pattern recognition sends track candidates of eight strip
hits. The block fits five track parameters to each candidate with a linear
fit, drops up to two outlying hits by their unbiased residual pulls, and sends
the fitted track to the link serializer. It is built in IHP SG13G2 for a
120.24 MHz fit clock, three times the bunch-crossing clock, with full scan.

What is seen at the ports and registers, the number formats and the exact
arithmetic are given in the *Gafftopsail-TF interface specification*. The
engine's cycle schedule is given in the *Fit engine schedule*. This page
gives the structure, the clocking, the floorplan and the budgets that the
implementation is held to.

Structure
---------

The block is a two-level hierarchy. The top level, ``gafftopsail``, holds the
distributor, the merger, the output buffer, the APB slave with the
configuration registers, and the clock control. Four copies of one hardened
partition, ``fit_partition`` (``u_part0`` to ``u_part3``), each serve 32
sectors, selected by sector bits [6:5].

========================= ====== ================================================================
Unit                      Level  Function
========================= ====== ================================================================
``cand_distributor``      top    Input register at the west pins, sector decode, one skid register
                                 a partition, candidate credits, wake requests
``track_merger``          top    A four-entry queue a partition, round robin, track credits
``track_buffer``          top    256 x 128 FIFO in two 256x64 SRAMs, bypassed when empty, output
                                 register at the east pins
``apb_slave``             top    APB on ``clk_apb``, staging of constant words, handshake to the fit
                                 domain
``config_regs``           top    Fit-domain registers, constant accesses to the partitions
``clock_control``         top    Test-clock muxes, a root clock gate a partition, reset
                                 synchronizers
``candidate_buffer``      part   256 x 128 FIFO in two 256x64 SRAMs, one prefetch register that an
                                 empty buffer loads straight from the pin register
``constant_store``        part   512 x 128 in two 512x64 SRAMs, one word a cycle to the engine
``fit_engine``            part   Sequencer, ``LANES`` multiply-accumulate lanes, reciprocal unit,
                                 pull selection, fit state
``track_output``          part   Track credits and the output register at the pins
========================= ====== ================================================================

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``sram_256x64``, ``sram_512x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff``
and ``reset_sync``. A memory wrapper ties ``A_DLY`` high and the BIST inputs
low, and holds the memory disabled while ``scan_en`` is high, so that shift
never reads or writes a memory.

``LANES`` is a parameter of ``fit_partition`` (default 4, range 2 to 6). The
top instantiates the partition without overriding it. A lane holds two 18 by
19 bit multipliers, each with its own accumulator. The accumulators are 40
bits wide, which holds every sum that the fit forms (all stay below 2^38 in
magnitude), and the chi-square is kept at 48 bits.

Throughput and latency
----------------------

A partition holds a clean eight-layer candidate for 24 cycles at four lanes,
and each rejection adds 28 cycles. With sectors spread evenly, the four
partitions together take one clean candidate every 6 cycles, which is
20 Mcandidates/s at 120.24 MHz. Below four lanes the eight-element
operations take two passes and throughput falls with the lane count (35.8
cycles a clean candidate at three lanes). From four lanes on every operation
takes one pass, so five or six lanes give the figures of four: the dependency
chain of a fit binds, not the products. The engine therefore overlaps the
next candidate's constant reads and first products with the current
candidate's chi-square and pull test.

The partition latency from its input pins to its output pins, for an
eight-layer candidate with two rejections and no contention, is budgeted as
below against the limit of 90 cycles. The fit engine schedule gives the
cycles that the engine takes, and the partition bench measures the total.

======================================== ======= =========
Stage                                    Budget  Scheduled
======================================== ======= =========
Input pin register to prefetch register  1       1
Fit, two rejections                      88      88
Track offered to pin register            1       1
Total                                    90      90
======================================== ======= =========

The block adds the distributor (2 cycles) and the merger with the output
buffer's bypass (3 cycles).

Clocks
------

================ ========== ============================================================
Clock            Period     Reaches
================ ========== ============================================================
``clk_fit``      8.3166 ns  Top fit logic, and each partition through a mux and root gate
``clk_apb``      40 ns      APB slave and staging registers
``clk_scan_top`` 40 ns      Top region in test mode, APB slave included
``clk_scan_pk``  40 ns      Partition k in test mode
================ ========== ============================================================

``clk_apb`` is asynchronous to ``clk_fit``. Every signal that crosses passes
a two-flop synchronizer, and the 128-bit word and its address cross as data
held stable under a four-phase handshake. Crossing paths are bounded to one
fit period with the clock latencies ignored.

Each partition's clock passes a ``clock_mux`` and then a root ``clock_gate``
in ``clock_control``. The gate enable is the OR of the conditions in the
interface specification (section "Partition clock gating"). It is formed
from top registers only, so it is stable in the low phase in which the gate
latches it. A transfer to a partition is presented from a top register, and
that register is itself one of the enable terms, so the edge that completes
the transfer is never gated off. Synthesis adds fine-grained clock gates
with their test enable on ``scan_en``. The root gates take ``test_mode`` as
their test enable. Each of the merger's 16 queue entries (128 bits) has a
``clock_gate`` of its own in the RTL, open only in the cycle that writes the
entry, with its test enable on ``scan_en``: the entries' write enables come
from the partitions' ports, which synthesis of the top cannot time, so it
would gate none of them, and the idle-power limit needs them stopped.

With ``test_mode`` high the muxes select the test clocks. The tester drives
``clk_scan_top`` at 0 ns and ``clk_scan_pk`` at ``8(k+1)`` ns within each
40 ns period, in both ``shift`` and ``capture``. After the trees the edges of
different regions stay at least 6 ns apart, which leaves 2 ns for the spread
of tree latencies between regions. The test clocks' port nets are repaired as
data in func mode, which moves their latencies, so the layout balances the
gaps last, in the test-mode ECO: delay cells go in at the ports of the later
regions until the closest pair is 6.8 ns apart as the top's timing reads it
through the partitions' views.

Modes
-----

======== ============= =========== ======================================
Mode     ``test_mode`` ``scan_en`` Clocks
======== ============= =========== ======================================
func     0             0           ``clk_fit``, ``clk_apb``
shift    1             1           The five test clocks
capture  1             0           The five test clocks
======== ============= =========== ======================================

Scan
----

Every flip-flop is a scan flip-flop. Chains never leave their region: five in
each partition and four in the top region, 24 in all, balanced within 5%
within each level. The flip-flops are swapped for their scan twins after the
floorplan and stitched by location after the first global placement. No
chain ends on a synchronizer's first stage. The reset synchronizers are
bypassed while ``test_mode`` is high, so the tester controls every reset and
no shift pattern can clear a region.

Floorplan
---------

The top is a 1.5:1 rectangle. The partitions stand 2x2 around a vertical
spine that holds the top logic and the output buffer's two SRAMs.

=========== ============ ============ ==========================================
Instance    Corner       Orientation  Pins
=========== ============ ============ ==========================================
``u_part0`` north-west   R0           East edge, south part
``u_part1`` north-east   MY           West edge, south part
``u_part2`` south-west   MX           East edge, north part
``u_part3`` south-east   R180         West edge, north part
=========== ============ ============ ==========================================

So every partition's pins face the spine near the die's horizontal centre
line, where the distributor and merger sit. Candidates cross the west channel
from the middle of the west edge, tracks cross the east channel to the middle
of the east edge, and each crossing is registered at its pin. APB, scan,
clock and reset pins sit at the foot of the spine on the south edge.

Inside a partition the two constant SRAMs lie flat along the north (R0) and
south (MX) edges of the west part with their pin edges facing a central band.
The lanes, reciprocal unit and fit state sit in that band between the two
pin rows, so every lane is close to the constant words it reads. The two
candidate SRAMs stand upright in the east part (R90 and R270), facing each
other across the input band, which holds the buffer control and the
partition's pin registers.

Outline sizes
~~~~~~~~~~~~~

The outlines are fixed at RTL freeze (see "RTL freeze" below) from the routed
area of the first full pass, and stand as goals of the sign-off
configuration of each level.

A partition's outline is 1.3:1 at 52% utilization, where utilization counts
routed standard cells (no fill or diodes) and macros over the core. The
first full pass routed 1,088,424 um^2 of standard cells beside the four
SRAMs' 486,566 um^2, so the core is (1,088,424 + 486,566) / 0.52 =
3,028,800 um^2. At 1.3:1, snapped to whole sites (0.48 um) and rows
(3.78 um), the partition's die is 1,984.32 x 1,527.12 um, 3,030,296 um^2.
After the pull-metric revision the partition routes at 50.8% in it, with
1,043,240 um^2 of cells (run record *Closure on the pull-metric engine*).

The top's height is two partitions, the 40 um channel between their rows and
two margins of about 60 um, 3,213.00 um in whole rows, which leaves the
margins 59.38 um each. At 1.5:1 the die is
4,819.68 x 3,213.00 um, 15,485,632 um^2, which leaves a spine of 731 um
between the partition columns for the output buffer's SRAMs, the merger and
the distributor (at least 600 um).

Layers and power grid
---------------------

================= ========================= ====================================
Level             Signal layers             Power grid
================= ========================= ====================================
``fit_partition`` Metal1 to Metal5          Metal5 and TopMetal1, pins on TopMetal1
``gafftopsail``   Metal1 to TopMetal1       TopMetal1 in spine and margins, TopMetal2
================= ========================= ====================================

An SRAM's supply pins are Metal4 bars, north-south when it lies flat and
east-west when it stands upright. Metal5 straps cross the flat SRAMs' bars.
Over the upright SRAMs, vertical TopMetal1 straps cross the bars with via
stacks down to Metal4, which leaves Metal5 there for signals. The top feeds
the die from six taps a rail on TopMetal2, three on the north edge and three
on the south. The taps sit on the ends of six TopMetal2 trunks that run
across the whole die height, three a rail, and feed every horizontal TopMetal2
strap of their rail that they cross; they carry the north-south current over
the partitions, where the top has no TopMetal1. A trunk cuts the other rail's
straps where it crosses them, so the trunks alternate between the rails from
west to east at fifths of the die width, with the first (VSS) and the last
(VDD) 4 um inside the west and east edges: every piece of a strap then lies
on a trunk of its own rail. Every trunk has a tap at both ends, so no point
of a trunk is more than half the die height from a tap.

Budgets
-------

================================= ======================================================
Item                              Budget
================================= ======================================================
Static IR drop                    2% of the supply at 1.25 times the larger of the peak
                                  functional and the full-rate shift load, shared as
                                  1.0% top and 1.0% partition. The sign-off limit of 0.8%
                                  a level at the sustained workload's power lies inside
                                  that share
Hold buffers                      Under 10% of cell area at each level. SRAM write-data
                                  hold is up to 1.05 ns at the slow corner, so delay
                                  cells are expected on SRAM inputs
Partition port budget             50% of the period each way, proved by flat timing
Idle power                        With the fit clock running and no candidate for 64
                                  cycles, standard-cell power at most 15% of the sustained
                                  workload's
Setup and hold uncertainty        0.25 ns and 0.05 ns, with 5% OCV derates
================================= ======================================================

Verification
------------

The reference model in ``model/`` computes every track bit for bit as the
interface specification defines it. ``python3 model/gen_cases.py``
regenerates every case set in ``tests/cases/``, and the output is the same on
every run. Each set holds the files below, each starting with a ``//``
comment line that ``$readmemh`` skips.

=================================== ==========================================================
File                                Contents
=================================== ==========================================================
``const_addr.hex``                  Constant word addresses {sector, word}, ended by ``fff``
``const_data.hex``                  The matching 128-bit words, ended by a line of zeros
``cand.hex``                        Candidates, ended by a line of all F
``expect_p0.hex`` to ``expect_p3``  Tracks of each partition in order, ended by all F
``expect_all.hex``                  Tracks in candidate order, for the partition bench
``thresh.hex``                      ``THRESH`` and ``GUARD`` for the set
``probe_cand.hex``                  In ``missing`` only: the block bench's rounding probes,
                                    ended by all F
``probe_expect.hex``                In ``missing`` only: the probes' tracks in order, ended
                                    by all F
=================================== ==========================================================

``model/check_model.py`` compares the integer fit with a floating-point
least-squares fit, on the case sets' tracks of status 0. With r and p kept
to a quarter strip and d to 1/256 strip^2, the parameters of a clean track
agree within 0.5 LSB. After one downdate they differ by up to
3.3 LSB and the chi-square by up to 2.5, and after two by up to 1.9 LSB and
0.4. In 6 of the 939 pull tests of those tracks the model decides differently from the
floating-point fit: two rejections within the pull metric's factor of 1.079,
one tie, one within the rounding of r and d, one pull at the threshold, and
one stop where the chi-square lies at the bound within its rounding.
Carrying r and p at 1/16 and d at 2^-12 strip^2 inside the engine would
reduce these deviations, but it changes the number formats. This is an open
weakness, listed in the design review.

A downdate divides by ``d[k]`` and moves p and r by ``r[k] / d[k]`` times
its gains. Where ``d[k]`` is small or ``|r[k]|`` large against it, the
rounding of the gains, of r and of d reaches far into p, and where a value
clamps, the downdate takes only part of its step. A downdate that takes most
of a hit's ``d`` away leaves a small difference of two rounded values, so the
arithmetic guards that hit. A downdate through a ``d[k]`` below 128,
removals whose ``|r[k]| / d[k]`` add up to more than 1, or a downdate that
clamps a value that the track's parameters depend on gives the track status
2 (the interface specification's step 3), and so do a clamp in the full fit
and a hit more than 2048 strips from ``x0``, whose ``dx`` carries the
rounding of ``M`` into p (steps 1 and 2). No status-0 track rests on any of
these. The limits are:

* every status-0 track lies within 1.0 standard deviation, in each
  parameter, of the least-squares fit of the hits it keeps with the sector's
  ``H`` and ``V``, in sectors whose ``C[a][a]`` are 144 or more (the
  interface specification's constants), since below that the rounding of p
  to one LSB alone can come near the limit;
* its ``chi2`` lies within ``1.0 + sqrt(chi2_LS)`` of that fit's chi-square
  ``chi2_LS`` (both at most 4095.9, the field's top), which puts the square
  root of ``chi2`` within about 0.5 of the least-squares one, in sectors
  whose ``V[i]`` are also all 64 or more (hit errors of half a strip or
  more). r is kept to a quarter strip, and with finer hits that rounding
  alone moves ``chi2`` further.

Both hold for every candidate, ``THRESH`` and ``GUARD``. A larger guard only
adds status 2, so a track that has status 0 at some ``GUARD`` is the same
track at ``GUARD`` 0. Because each removal forms ``chi2`` again from the
residuals of the hits that stay, the stop rule of the pull test acts on a
chi-square within the same bound.

``make precision-study`` (``model/precision_study.py``) measures both limits
at ``GUARD`` 0 on 1,000,000 candidates in 4,000 sectors that the script
draws, with ``THRESH`` at 0, 144, 1,600, 16,000 and 65,535 in turn, and
checks on the same candidates that every status-0 track at the reset guard
of 16 equals its track at 0. The sectors take three stereo patterns in turn:
four axial and four stereo layers alternating, eight stereo layers of
alternating sign, and five axial layers with three stereo layers placed at
random. Stereo angles run from 0.05 to 0.15 rad and z positions lie within
2 cm of 25 to 60 cm. In three sectors of four, each parameter's unit is a
base unit times a factor of 1/2 to 4, and hit errors run from 0.3 to 4
strips (both log-uniform by sector, the errors within 25% by layer), and a
sector whose ``C[a][a]`` fall below 144 is drawn again. The fourth sector
lies at the resolution edge: its units put every ``C[a][a]`` between 145 and
180, and its hit errors are 0.5 to 0.6 strip or 0.25 to 0.5 strip. The
candidates of each sector fall into five populations:

* near (300,000): tracks within about 35 strips of ``x0``, with none, one and
  two outliers of 8 to 40 standard deviations in turn, and one in eight with
  one missing layer and one in eight with two;
* far hit (200,000): one hit moved 20 to 2,000 strips off the track
  (log-uniform), and the track moved up to 2,000 strips from ``x0`` through
  its offset parameter;
* two far hits (100,000): the same with two hits moved;
* missing far (200,000): one or two missing layers and the track moved up to
  2,000 strips from ``x0``, with one more hit moved 20 to 2,000 strips in half
  of them;
* whole range (200,000): the track moved anywhere in the strip range, clean,
  with an outlier, with a far hit or with a missing layer.

============ ========= ========== =============== ========================
Population   Status 2  Status 0   Worst deviation Worst chi2 error, share
                                                  of its bound
============ ========= ========== =============== ========================
near         50.5%     148,445    0.57 sd         84%
far hit      74.3%     51,356     0.64 sd         79%
two far hits 88.0%     12,022     0.59 sd         66%
missing far  98.1%     3,771      0.89 sd         50%
whole range  90.7%     18,527     0.45 sd         67%
All          76.6%     234,121    0.89 sd         84%
============ ========= ========== =============== ========================

No status-0 track at the reset guard differs from its track at 0. The chi2
column covers sectors whose ``V[i]`` are all 64 or more. In the edge sectors
with hit errors of 0.25 to 0.5 strip, where the chi2 limit is not stated,
chi2 reaches 132% of that bound. The residual rule gives the far populations
most of their status 2: without it, status-0 tracks lie up to 7.6 standard
deviations off. The study fails if any status-0 track exceeds a limit or
differs between the two guards, and its self-test (``make
precision-study-selftest``) requires it to fail with each of five rules
turned off in turn (the quarter rule, the floor, the clamp rule, the
residual rule, and chi2 formed again from the residuals), and to fail for
that rule: every track beyond a limit must then have status 2 under the
model's own rules, or for the chi2 rule, the chi2 limit must fail. The study
reaches no track that needs the dx rule alone. With the rule off its worst
track stays at 0.89 standard deviations, since M's rounding puts at most
0.62 into p over its sectors. The dx rule rests on the model test of a track
12,700 strips from ``x0`` in a sector with a 3-LSB parameter, 1.08 standard
deviations off without it (*Model self-tests* in the test plan).

The same script measures what the metric costs against the exact largest
``r^2 / d`` of the integer state. In the case sets the metric picks another
hit in 26 of 1,083 rejecting pull tests, with pulls squared never more than
1.019 apart. The sets are chosen by acceptance filters, so the script also
draws 4,000 candidates of each kind below from the case generator with none.

======================== ============= ============ ============ ===========
Candidates               Rejecting     Other hit    Top two tie  Widest pair
                         pull tests
======================== ============= ============ ============ ===========
Eight hits, one outlier  3,866         24 (0.6%)    21 (0.5%)    1.014
Eight hits, two outliers 6,049         114 (1.9%)   122 (2.0%)   1.035
Seven hits, one outlier  3,468         88 (2.5%)    114 (3.3%)   1.026
======================== ============= ============ ============ ===========

A tie in m rejects the lower layer whatever the exact pulls are. The widest
pair is the largest ratio of exact pulls squared between the hit that the
exact test picks and the hit that the metric picks.

The testbenches and their runs are described in the test plan.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README, after the
first full pass to GDS and sign-off at both levels and the engine revision for
latency that followed. The outlines above are fixed with it. After freeze an
RTL change needs a reason from a sign-off or check report, a review finding or
a failing test, named in its commit, and the layout is rebuilt from it by
``make signoff``.
