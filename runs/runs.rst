Runs
====

Each row is one run of the flow from a clean build. Slack is at the slow
corner with 5% OCV and 0.25 ns setup uncertainty. Before routing, wires are
estimated and the clocks are ideal.

================== ============= ============== ======== ======== ====== ======== ====== ===============
Run                Level         Stage reached  WNS (ns) TNS (ns) Hold   Overflow DRC    Cell area (um2)
================== ============= ============== ======== ======== ====== ======== ====== ===============
First synthesis    fit_partition synthesis      -2.26    n/a      n/a    n/a      n/a    896,399 (54,352
                                                (ideal)                                  logic cells)
First synthesis    gafftopsail   synthesis      -0.89    n/a      n/a    n/a      n/a    342,003 (17,266
                                                (ideal)                                  logic cells)
Engine revision    fit_partition synthesis      -1.20    n/a      n/a    n/a      n/a    839,937 (50,520
                                                (ideal)                                  logic cells)
Trial placement    fit_partition detailed place 0.000    0.000    n/a    n/a      n/a    1,102,126
Trial placement    gafftopsail   detailed place 0.000    0.000    n/a    n/a      n/a    454,081
Latency revision   fit_partition synthesis      -1.63    n/a      n/a    n/a      n/a    815,546 (50,043
                                                (ideal)                                  logic cells)
Latency revision   fit_partition detailed place 0.000    0.000    n/a    n/a      n/a    995,850
Full pass, round 1 fit_partition sign-off (GDS) -0.117   -0.307   -0.012 0        0      1,085,200
Full pass, round 1 gafftopsail   sign-off (GDS) 0.000    0.000    -0.208 0        16,384 538,220
                                                                                  (SRAM
                                                                                  cells)
Full pass, round 4 fit_partition sign-off (GDS) 0.000    0.000    +0.084 0        0      1,050,378
                                                (+0.111)
Full pass, round 4 gafftopsail   sign-off (GDS) 0.000    0.000    +0.020 0        0      543,582
                                                (+0.432)
Full pass, round 5 gafftopsail   sign-off (GDS) -0.040   -0.040   +0.034 0        0      553,983
                                                (test
                                                modes;
                                                func
                                                +0.456)
Top closure        fit_partition sign-off (GDS) 0.000    0.000    +0.084 0        0      1,050,378
                                                (+0.111)
Top closure        gafftopsail   sign-off (GDS) 0.000    0.000    +0.088 0        0      491,026
                                                (+0.061)
Metric revision    fit_partition synthesis      -1.21    n/a      n/a    n/a      n/a    808,020 (49,738
                                                (ideal)                                  logic cells)
Metric revision    fit_partition detailed place 0.000    0.000    n/a    n/a      n/a    990,989
Metric closure     fit_partition sign-off (GDS) 0.000    0.000    +0.077 0        0      1,043,240
                                                (+0.080)
Metric closure     gafftopsail   sign-off (GDS) 0.000    0.000    +0.098 0        0      498,789
                                                (+0.306)
Log table          fit_partition synthesis      -1.37    n/a      n/a    n/a      n/a    816,859 (50,277
                                                (ideal)                                  logic cells)
Log table          fit_partition sign-off (GDS) 0.000    0.000    +0.074 0        0      1,056,266
                                                (+0.237)
Log table          gafftopsail   sign-off (GDS) 0.000    0.000    +0.063 0        0      526,564
                                                (+0.119)
Hold fix, trial    gafftopsail   sign-off       0.000    0.000    +0.084 0        0      505,176
                                 (slack only)   (+0.133)
Release 1.0        fit_partition sign-off (GDS) 0.000    0.000    +0.074 0        0      1,056,266
                                                (+0.237)
Release 1.0        gafftopsail   sign-off (GDS) 0.000    0.000    +0.084 0        0      505,176
                                                (+0.133)
Release 1.1        fit_partition sign-off (GDS) 0.000    0.000    +0.074 0        0      1,056,266
                                                (+0.237)
Release 1.1        gafftopsail   sign-off (GDS) 0.000    0.000    +0.084 0        0      505,176
                                                (+0.133)
Release 1.2        fit_partition sign-off (GDS) 0.000    0.000    +0.082 0        0      1,058,450
                                                (+0.040)
Release 1.2        gafftopsail   sign-off (GDS) 0.000    0.000    +0.096 0        0      486,134
                                                (+0.590)
Input margin,      gafftopsail   sign-off       0.000    0.000    +0.096 0        0      n/a
trial                            (slack only)   (+0.519)
Clamp rule, first  gafftopsail   sign-off       0.000    0.000    +0.059 0        0      n/a
build                            (slack,        (+0.277)
                                 electrical)
Release 1.3        fit_partition sign-off (GDS) 0.000    0.000    +0.075 0        0      1,068,380
                                                (+0.090)
Release 1.3        gafftopsail   sign-off (GDS) 0.000    0.000    +0.091 0        0      490,325
                                                (+0.133)
Release 1.4        fit_partition sign-off (GDS) 0.000    0.000    +0.066 0        0      1,068,983
                                                (+0.198)
Release 1.4        gafftopsail   sign-off (GDS) 0.000    0.000    +0.088 0        0      487,299
                                                (+0.386)
================== ============= ============== ======== ======== ====== ======== ====== ===============

Records:

* *First synthesis at full size*: cell counts at full size and the lane count
* *Trial placement of both levels*: both levels placed on the planned floorplans
* *Engine revision for size*: the engine brought within the size limit
* *Engine revision for latency*: the partition's waits outside the fit's chains removed
* *First full pass: routing, GDS and sign-off of both levels*: both levels to GDS and
  whole sign-off runs, the ECO stages, the outlines, and the top's views and grid
* *Top closure: grid, slew, test-mode setup, stagger and idle power*: the top's grid
  trunks, slew and port repair in the ECO, test-mode setup, stagger and the merger's clock
  gates, judged by one clean ``make signoff``
* *Engine revision for the pull metric*: the engine brought to the log-domain pull metric
  and the latency limit
* *Closure on the pull-metric engine*: stagger balanced in the test-mode ECO, the fit
  outputs closed for flat timing, six two-ended grid trunks, two bench additions for
  mutants, judged by one clean ``make signoff``: SIGNOFF PASS at both levels
* *Pull metric with a six-bit log table*: the review's fix for misranked and tied pulls,
  with the partition bench's new checks; the partition passes, and the top's mutant check
  is a tool item
* *Hand-off check*: the hand-off read with the open timer and LEF reader, its
  constraints made plain SDC, and the top's views timed against the routed top
* *Top hold buffers*: the top's hold cells by path class, mode, corner and stage,
  the global-route padding and the scan hops between clock trees removed (11.66% to
  7.65%)
* *Run of record for release 1.0*: one clean ``make signoff`` of ``ebbae9c``: the
  partition passes, the top is open on its mutant tool item, every own check passes,
  and the release check's verdicts
* *Run of record for release 1.1*: one clean ``make signoff`` of ``74a3722`` with the
  bound partition checks, the ``peak`` run's fit reset and the hand-off check on one
  Liberty: the same layouts and verdicts as release 1.0, and both release checks
* *The kit's extra DRC rules*: the extra rules run once on the partition's final GDS by
  the sign-off command, the kit's full deck in deep mode on the top's, its minimum-area
  markers at the black-boxed partitions' pins measured in the whole GDS, the deck on the
  top with each partition cut to its edges, the stopped run on the whole GDS, and the
  strict antenna rules on both levels
* *Hand-off views and the cells' Liberty*: the views' optimism traced to the check, which
  timed the routed top with another release of the cells' Liberty, and a tolerance
  derived from the views' lumped input loads
* *Reset crossings and downdate precision*: the fit reset taken into the APB slave and
  onto the SRAM pins through clocked stages, the precision rule of the downdate and its
  study, and the run of record for release 1.2 (the steps of one clean ``make signoff``
  of ``5c47de9``, with ``--record``)
* *Downdate clamps and flat input hold*: the floor and the clamp rule of the downdate
  and the wider precision study, the fit inputs' hold margin for flat timing, the test
  controls' slew, and the run of record for release 1.3 (the steps of one clean ``make
  signoff`` of ``9590738``, with ``--record``)
* *Far-off hits and the chi-square*: chi2 formed again after each removal, the summed
  residual rule, the dx range and full-fit clamps with the review that asked for them,
  the test-mode ECO that had resized the top's func paths, the partition's mutant check
  and its dx probes, and the run of record for release 1.4 (the steps of one ``make
  signoff`` of ``4d75423``, with ``--record``)

From the full pass on, slack is sign-off's (worst slack in brackets where it is
met), hold is the worst over every mode and corner, overflow is the router's
violations left, and DRC counts the sign-off deck's markers.
