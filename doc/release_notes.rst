Gafftopsail-TF release notes
============================

Release 1.4
-----------

Release 1.4 is commit ``4d75423`` and the commits after it, which change
documents, the pending row's reason and the recorded figures only. Its
figures come from the run of record: the steps of one ``make signoff`` of
``4d75423``, with the sign-off command's whole runs given ``--record``
because the design changed (run record *Far-off hits and the chi-square*).
The release check (``signoff run --release``) was not run on this release.

``fit_partition`` is signed off (SIGNOFF PASS in its whole run, 29 checks).
``gafftopsail`` is not: its whole run gives SIGNOFF OPEN on the mutant item
alone, 25 of 30 caught against 26. All eleven own checks pass.

What changed
~~~~~~~~~~~~

* **Chi-square.** Each removal forms ``chi2`` again from the residuals of the
  hits that stay (interface specification, step 3), so the stop rule reads a
  chi-square within ``1.0 + sqrt(chi2_LS)`` of least squares, in sectors
  whose ``V[i]`` are all 64 or more. A hit 387 strips off had taken chi2 to
  -42 where the kept hits gave 66.7.
* **Downdate precision.** A track gets status 2 when its removals'
  ``|w[k]|`` add up to more than 2048 (``|r[k]|`` above ``d[k]`` for one
  removal), when a hit lies more than 2048 strips from ``x0``, or when the
  full fit clamps (steps 1 to 3). The precision study draws 1,000,000
  candidates with far hits, missing layers, tracks anywhere in the strip
  range, five ``THRESH`` values and sectors at the resolution edge: the worst
  status-0 track lies 0.89 standard deviations off, chi2 reaches 84% of its
  bound, and 76.6% of the tracks have status 2.
* **Fit engine.** U and chi2 are formed again after each removal, the tail
  asks for its reciprocals of V again, and the worst latency is 88 engine
  cycles, 90 at the partition pins, the limit.
* **Layout.** The partition's ECO repairs setup to 0.2 ns, and a test mode's
  ECO repairs setup only where it fails, since its repair had resized the
  top's func paths out of timing. The floorplan check's upper bound is 50.5%.
* **Bench.** The three far cases and the review's cases as model tests, and
  probes of the residual sum, of each layer's dx range and of p and r clamps
  in the guard and partition sets, each followed by two clean candidates.

==================================== ============================ ============================
Figure                               Limit                        Release 1.4
==================================== ============================ ============================
Setup slack at 120.24 MHz, slow      >= 0                         partition +0.198 ns, top
                                                                  +0.386 ns, flat +0.197 ns
Hold slack, every mode and corner    >= 0                         partition +0.066 ns, top
                                                                  +0.088 ns, flat +0.074 ns
Static IR drop (sign-off)            0.8% a level                 partition 0.090%, top 0.547%
IR drop at 1.25 times peak and shift 1.0% a level, 2.0% both      0.044%, 0.764%; 0.806% both
Idle power                           15% of the workload's        10.20%
Test clock stagger at the registers  6 ns                         6.131 ns (slow)
Hold cells                           10% of cell area a level     partition 0.78%, top 6.42%
Mutants caught                       85%                          partition 26 of 30; top 25
                                                                  of 30 (open)
Own checks                           all pass                     11 passed
Worst-case latency, lone candidate   90 cycles                    90 cycles
==================================== ============================ ============================

Release 1.3
-----------

Release 1.3 is commit ``9590738`` and the commits after it, which change
documents, two mutant patches' headers and the recorded figures only. Its
figures come from the run of record: the steps of one ``make signoff`` of
``9590738`` from a fresh clone, with the sign-off command's whole runs given
``--record`` because the design changed (run record *Downdate clamps and flat
input hold*). The release check (``signoff run --release``) was not run on
this release.

``fit_partition`` is signed off (SIGNOFF PASS in its whole run, 29 checks).
``gafftopsail`` is not: its whole run gives SIGNOFF OPEN on the mutant item
alone, 25 of 30 caught against 26. All eleven own checks pass.

What changed
~~~~~~~~~~~~

* **Downdate precision.** A downdate through a ``d[k]`` below 128, or one
  that clamps a value that the track's parameters depend on, gives the track status 2
  (interface specification, step 3). The specification's precision limit
  now holds for every ``GUARD`` in sectors whose ``C[a][a]`` are 144 or
  more. The precision study draws 1,000,000 candidates in 4,000 sectors of
  three stereo patterns with outliers of up to 40 standard deviations: the
  worst status-0 track lies 0.69 standard deviations off, and 59.4% of the
  tracks have status 2.
* **Flat hold.** The top's ECO repairs the fit inputs' hold with 0.4 ns more
  than sign-off's budgets ask, for flat timing's earlier reference. Flat hold
  is +0.216 ns (slow) and +0.075 ns (fast), against -0.013 ns in release 1.2.
* **Test controls' slew.** The ECO repairs slew on the ``test_mode`` and
  ``scan_en`` nets without their case analysis, which hid 0.6 ns of a long
  net's slew from it.
* **Bench.** The sector-70 case and six downdate probes in the guard and
  partition sets.

==================================== ============================ ============================
Figure                               Limit                        Release 1.3
==================================== ============================ ============================
Setup slack at 120.24 MHz, slow      >= 0                         partition +0.090 ns, top
                                                                  +0.133 ns, flat +0.090 ns
Hold slack, every mode and corner    >= 0                         partition +0.075 ns, top
                                                                  +0.091 ns, flat +0.075 ns
Static IR drop (sign-off)            0.8% a level                 partition 0.082%, top 0.539%
IR drop at 1.25 times peak and shift 1.0% a level, 2.0% both      0.044%, 0.791%; 0.833% both
Idle power                           15% of the workload's        10.49%
Test clock stagger at the registers  6 ns                         6.720 ns (slow)
Hold cells                           10% of cell area a level     partition 1.08%, top 5.75%
Mutants caught                       85%                          partition 28 of 30; top 25
                                                                  of 30 (open)
Own checks                           all pass                     11 passed
==================================== ============================ ============================

Release 1.2
-----------

Release 1.2 is commit ``5c47de9`` and the commits after it, which change
documents and the recorded figures only. Its figures come from the run of
record: the steps of one ``make signoff`` of ``5c47de9`` from a fresh clone,
with the sign-off command's whole runs given ``--record`` because the design
changed (run record *Reset crossings and downdate precision*). The release
check (``signoff run --release``) was not run on this release.

``fit_partition`` is signed off (SIGNOFF PASS in its whole run, 29 checks).
``gafftopsail`` is not: its whole run gives SIGNOFF OPEN on the mutant item
alone, 25 of 30 caught against 26. Ten of the eleven own checks pass. Flat
timing misses hold at the slow corner by 0.013 ns at two candidate inputs,
which release 1.3 mends (run record *Downdate clamps and flat input hold*).

What changed
~~~~~~~~~~~~

* **Fit reset and the APB slave.** The APB slave's synchronizers are cleared
  by the APB reset alone. The fit side's state reaches it as data (``STATUS``
  bit 4), and the fit side takes no request until 25 ``clk_fit`` cycles after
  its reset, so even a short reset is seen. An access that takes the
  handshake and is in flight at the assertion ends without ``apb_pslverr``
  only if the fit domain performed it first, by the fourth rising
  ``clk_apb`` edge after the assertion.
* **Fit reset and the constant SRAMs.** The fit domain takes its reset on the
  next ``clk_fit`` edge, so no SRAM pin or partition input changes between
  edges and the constants survive a fit reset. ``cand_ready`` and
  ``trk_valid`` still fall at the assertion.
* **Downdate precision.** A downdate that leaves a d below a quarter of its
  value sets it to 0, so that hit is guarded. Every status-0 track of the
  precision study lies within 1.0 standard deviation of the least-squares fit
  of its hits (worst 0.89), and 79.8% of that population has status 2.
* **Interface specification.** The reset rules above, and six rules that were
  left to the reader: writes to ``ID``, ``STATUS`` and ``CONST_RDATAn``,
  ``PART_BUSY`` after a configuration request or a track credit, the first
  candidate after a fit reset, ``cand_ready`` in test mode, the validity of
  ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and one wait state for an
  access without the handshake.
* **Bench.** Port and APB checks across a fit reset, 112 resets placed across
  accesses, and the sector-32 case in the guard and partition sets.

==================================== ============================ ============================
Figure                               Limit                        Release 1.2
==================================== ============================ ============================
Setup slack at 120.24 MHz, slow      >= 0                         partition +0.040 ns, top
                                                                  +0.590 ns, flat +0.039 ns
Hold slack, every mode and corner    >= 0                         partition +0.082 ns, top
                                                                  +0.096 ns, flat -0.013 ns (missed)
Static IR drop (sign-off)            0.8% a level                 partition 0.104%, top 0.547%
IR drop at 1.25 times peak and shift 1.0% a level, 2.0% both      0.049%, 0.773%; 0.816% both
Idle power                           15% of the workload's        10.98%
Test clock stagger at the registers  6 ns                         6.613 ns (slow)
Hold cells                           10% of cell area a level     partition 0.69%, top 4.66%
Mutants caught                       85%                          partition 28 of 30; top 25
                                                                  of 30 (open)
Own checks                           all pass                     10 passed, 1 failed (flat)
==================================== ============================ ============================

Release 1.1
-----------

Release 1.1 is commit ``74a3722`` and the commits after it, which change no
RTL, constraint, layout script or limit: they add documents, records, the
text of the pending row, and runs of the kit's decks outside the sign-off
command (*Later additions*). Its figures come from the run of record, one
``make signoff`` of ``74a3722`` from a fresh clone beside the locked limits
(run record *Run of record for release 1.1*). That run took 2 h 25 min on one
machine of 15 cores, which other work shared; the time is that machine's.

The layouts are those of release 1.0: both levels rebuilt to the same cell
area, slack, power and IR drop, and the top's record check compared its
figures with ``runs/signoff.csv`` and passed. ``fit_partition`` is signed
off (SIGNOFF PASS in the whole run and in the release check). ``gafftopsail``
is not: its whole run gives SIGNOFF OPEN on the mutant item alone, still 24
of 30 caught against 26, and its release check fails on that item.

What changed
~~~~~~~~~~~~

* **Checks at the partitions.** The partition bench's port checks now stand
  in a checker on the partition's ports, and the block bench's own runs bind
  it to every partition, with a check of each partition's clock pin against
  its gate's enable list, which the interface specification now states
  cycle by cycle. They catch survivors 6 and 15 of the top's draw in
  ``tb/run.sh`` and ``make bench-sim``. The sign-off command can't run them:
  its design check fails a bench that binds into the design, and its mutant
  runs simulate the top flattened. The ``peak`` run now reaches mutant 20
  with a fit reset, which spoils an element that is reloaded before use.
  Control survivor 104 changes no register. The test plan gives the runs.
* **Hand-off views.** The views' optimism of release 1.0 came from the
  check, which timed the routed top with the kit's ``libs.ref`` Liberty
  while the views, the layout and sign-off use the flow platform's. The
  check now reads that Liberty, times both levels at all three corners, and
  allows each input the optimism that its lumped pin load explains (derived
  in *Own checks*, before this run). Both levels pass (run record *Hand-off
  views and the cells' Liberty*).
* **Extra DRC rules.** They ran once on the partition's GDS: 862 rules, no
  marker. On the top they were stopped after 71 minutes at 22.5 GB, so they
  have not run there (run record *The kit's extra DRC rules*).
* **Figures.** The flat-timing check names its figures as signed worst
  slack, negative slack (clamped at 0) and total negative slack.

Later additions
~~~~~~~~~~~~~~~

These were made on the layouts of the run of record, after it:

* **The kit's full deck on the top.** Run in its deep mode outside the
  sign-off command on the top's GDS as sign-off checks it (``make
  drc-deck-gafftopsail``): 272 rules in 1 h 36 min, with 8 minimum-area
  markers, all at partition pins that the black box leaves short. In the
  whole GDS the marked polygons meet the minimum (``make
  check-area-markers``). The deck has not ended a run on the top's whole
  GDS, which needs about 8 h 30 min (a third start passed 231 of 272 rules
  with no marker and was stopped). On the top with each partition cut to
  its edges (``make drc-deck-edges``) it gives 64 minimum-area markers, all
  on the band's inner edge, whose polygons meet the minimum in the whole
  GDS (``make check-edge-markers``), and none at a partition's outline. The
  kit's GDS of the two SRAMs pass the same deck with no marker.
  On the partition's GDS the same deep run agrees with the command's flat
  one: 272 rules, no marker.
* **Strict antenna rules.** The kit's antenna deck, counting a diode only
  from the layer that joins it, passes both levels' whole GDS, and fails the
  top without its diodes (``make antenna-strict-LEVEL``).
* **Mutants.** Control survivor 101 now has its reason in the test plan, from
  the RTL and a simulation of its patch. The top's mutant check, run again
  alone, gives the same note and the same survivors.
* **Views.** The run record *Hand-off views and the cells' Liberty* shows
  each corner's view with its own corner's delays.

==================================== ============================ ============================
Figure                               Limit                        Release 1.1
==================================== ============================ ============================
Setup slack at 120.24 MHz, slow      >= 0                         partition +0.237 ns, top
                                                                  +0.133 ns, flat +0.132 ns
Hold slack, every mode and corner    >= 0                         partition +0.074 ns, top
                                                                  +0.084 ns, flat +0.072 ns
Static IR drop (sign-off)            0.8% a level                 partition 0.175%, top 0.570%
IR drop at 1.25 times peak and shift 1.0% a level, 2.0% both      0.066%, 0.759%; 0.801% both
Idle power                           15% of the workload's        11.36%
Test clock stagger at the registers  6 ns                         6.307 ns (slow)
Hold cells                           10% of cell area a level     partition 0.97%, top 7.65%
Mutants caught                       85%                          partition 28 of 30; top 24
                                                                  of 30 (open)
Own checks                           all pass                     11 passed, 0 failed
==================================== ============================ ============================

Release 1.0
-----------

Release 1.0 is commit ``d9780ea``. Its figures come from the run of record,
one ``make signoff`` of commit ``ebbae9c`` from a fresh clone (run record
*Run of record for release 1.0*). The commits between ``ebbae9c`` and
``d9780ea`` move the mutant patches to ``tests/mutants`` and change documents
only, so ``make signoff`` from a clean checkout of ``d9780ea`` builds the same
layouts and views. That run took 85 minutes on one machine of 15 cores with
nothing else running; the time is that machine's, and others differ.

What is signed off
~~~~~~~~~~~~~~~~~~

``fit_partition`` is signed off. The sign-off command gives SIGNOFF PASS in
its whole run (30 checks) and in its release check.

``gafftopsail`` is not signed off. Its whole run gives SIGNOFF OPEN: 30
checks pass, and the mutant check is open (see below). Its release check
gives SIGNOFF FAIL on that item alone, since the release bars allow no open
item.

All eleven own checks pass in the run of record, among them flat timing in
func, shift and capture at both corners, the test clocks' stagger, static IR
drop with the SRAMs' current, idle power, hold-buffer share, equivalence of
both routed netlists with the RTL, all 24 scan chains shifted through the
routed netlists, and the hand-off check.

==================================== ============================ ============================
Figure                               Limit                        Release 1.0
==================================== ============================ ============================
Setup slack at 120.24 MHz, slow      >= 0                         partition +0.237 ns, top
                                                                  +0.133 ns, flat +0.132 ns
Hold slack, every mode and corner    >= 0                         partition +0.074 ns, top
                                                                  +0.084 ns, flat +0.072 ns
Worst-case latency, lone candidate   90 cycles                    84 cycles
Throughput                           24 lane-cycles a candidate   23.7
Static IR drop (sign-off)            0.8% a level                 partition 0.175%, top 0.570%
IR drop at 1.25 times peak and shift 1.0% a level, 2.0% both      0.066%, 0.759%; 0.801% both
Idle power                           15% of the workload's        11.36%
Test clock stagger at the registers  6 ns                         6.307 ns (slow)
Hold cells                           10% of cell area a level     partition 0.97%, top 7.65%
Coverage, lines and branches         90%                          partition 99.1%, 97.3%;
                                                                  top 99.2%, 97.8%
Mutants caught                       85%                          partition 28 of 30; top 24
                                                                  of 30 (open)
==================================== ============================ ============================

Hand-off
~~~~~~~~

``make handoff`` writes, for both levels, the GDS, the LEF abstract, the
routed netlist, Liberty views of func and shift mode at the slow, typical and
fast corners, SPEF at each corner, plain SDC of func, shift and capture, the
scan-chain description and ``MANIFEST.sha256``. The *Gafftopsail-TF
integration notes* describe them and the tester's set-up.

What is open
~~~~~~~~~~~~

* **Top mutants.** 24 of 30 drawn mutants are caught, against 26. The
  sign-off command notes that the design is too large for it to try
  survivors for equivalence, so mutants 8 and 12, which it proved to change
  no output on the RTL before the six-bit log table, count as survivors. The
  item is a tool item in ``signoff/pending``. The own check ``make
  check-mutant-survivors`` stands in by simulation, not as a proof: every
  port of the block was equal in every sample of every bench run over 16
  seeds (1,056 comparisons).
* **Size against the estimate.** The requirements estimate about 80,000
  cells for the block. Synthesis gives 50,277 logic cells a partition and
  13,083 at the top, 214,191 in all. The routed layouts hold 64,791 and
  23,317 cells (fill, taps and diodes aside), 282,481 in all. Both levels are within the locked size limits
  (75,450 and 36,000 logic cells).
* **Pull metric.** The pull test ranks squared pulls by a log-domain metric
  within a factor of 1.079 either way, and a tie rejects the lower layer. On
  unfiltered candidates it picks another hit than the largest exact pull in
  0.6% to 2.5% of rejecting pull tests (the specification's verification
  section).
* **Views.** The hand-off check found the top's timing views up to 0.29 ns
  (slow) and 0.18 ns (fast) more optimistic than the routed top on the build
  of commit ``c05aa66`` (run record *Hand-off check*), not on the run of
  record. Release 1.1 found the cause in the check, which timed the routed top
  with another release of the cells' Liberty than the views.
* **Scan capture.** The 1,148 scan flops that take an SRAM's read data
  capture a value that the scan load does not set and must be masked.
* The kit's extra DRC rules and the density rules were not run, and the
  layouts carry no metal fill.
