Design review
=============

The plan was reviewed twice before design work, against the requirements
alone, by working concrete cases through it. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Rows marked "open" have no covering result yet. Faults found
during design follow, and the change of the pull metric after RTL freeze was
reviewed in the same way (last table).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 35 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - One accumulator a lane needs 96 lane-cycles for a clean fit, and read and pull latency push it past 29 cycles
     - Each multiplier has its own accumulator. The worst pull is chosen by an exactly defined metric, the threshold test stays exact, and a chi-square at or below T^2 skips the pulls
     - Fit engine schedule; ``FIGURE cycles_per_candidate`` in the workload run; ``FIGURE latency_cycles`` in the partition bench
   * - R2
     - serious
     - Chi-square needs eight divisions a candidate, 48 cycles on a six-cycle reciprocal
     - The reciprocal unit is pipelined to one result a cycle and forms the eight 1/V beside steps 1 and 2
     - Bit-exact comparison in every run; workload occupancy
   * - R3
     - serious
     - A partition's root gate stops while its last track waits at the merger, breaking the latency
     - The gate stays on while the partition is busy, while work for it is pending and for four cycles after any transfer
     - Idle run; the gate's enable rule in the interface specification
   * - R4
     - serious
     - A registered ready lets a lone partition send a track twice
     - Valid/credit links with every signal registered at both ends
     - One-partition run (each track exactly once)
   * - R5
     - serious
     - A missing layer removed by a full downdate costs 28 cycles and uses up a rejection
     - A missing layer is removed by the same downdate ahead of the pull tests and is not a rejection, so two rejections remain; rejections stop at six hits. The removal still costs 19 cycles, which the latency limit allows, since it is stated for an eight-layer candidate
     - Missing-layer run against the model; the schedule's missing-layer case
   * - R6
     - serious
     - A guarded or removed hit stays the worst pull, so the loop never ends or wastes a rejection
     - Only hits with d above the guard are eligible; a guarded hit is flagged in the status and never picked
     - Guard run with a watchdog
   * - R7
     - serious
     - A fit reset between staged parts zeroes half a staged word that is then committed
     - Staging lives in the APB domain, the word crosses in one handshake, and a commit needs all four parts
     - Fit-reset run with readback
   * - R8
     - serious
     - A pin register on ``scan_en`` delays capture; synchronized resets toggle during shift
     - ``scan_en``, ``test_mode``, clock, reset and chain ends are trees; resets bypass their synchronizers in test mode
     - Own scan check: a pattern through every chain of both levels and one capture, no wrong bit (run record *Closure on the pull-metric engine*)
   * - R9
     - serious
     - Upright SRAMs cannot be strapped on Metal5
     - Vertical TopMetal1 straps with via stacks over upright SRAMs
     - Sign-off grid, macro and IR checks pass at both levels (same run record)
   * - R10
     - serious
     - A 1,490 x 1,145 um partition is full before routing
     - Sized from the routed area: 2,053 x 1,580 um for the trial placement, and 1,984.32 x 1,527.12 um at RTL freeze from the first full pass's routed area (52% routed utilization)
     - Floorplan check's utilization figure; sign-off's die area goal
   * - R11
     - minor
     - At six lanes the engine reads a word every cycle and a configuration write never completes
     - A configuration access that has waited 16 cycles stalls the engine for one
     - APB run under full traffic
   * - R12
     - minor
     - A chi-square saturated before a downdate gives a wrong result once the outlier's share is removed
     - Chi-square is kept at 48 bits and saturated only when packed
     - Peak run with large outliers

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 35 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A track credit returned to an idle partition finds its gate off and is lost; two such losses hang the block
     - A credit is presented from a top register that is itself an enable term of the partition's root gate, so the edge that takes it is never gated off
     - Idle run: a track waits at the merger with ``trk_ready`` low while its partition goes idle, repeated past the credit count
   * - S2
     - serious
     - A leading-zero pull metric ranks r=31, d=64 (pull^2 15.0) below r=32, d=113 (pull^2 9.06) and rejects the wrong hit
     - The ranking metric is the log-domain pull ``2 L(|r|) - L(d)`` with ``L(x) = 64 n + T[j]``, where n is the leading-one position and T a 64-entry table of ``round(64 log2(1 + j/64))`` over the six bits j below it, which ranks pulls squared that differ by more than a factor of 1.079 as their exact values do, and ranks this case correctly. It replaced ``r * div(r, d)``, which needed a reciprocal of every d in each pull test and so held the worst-case latency above its limit
     - Model check against a floating-point fit and against the exact pulls of the integer state, including this case
   * - S3
     - serious
     - An APB reset during a commit clears the word and address while the fit side is sampling, writing zeros to sector 0
     - The payload registers are not reset by the APB reset; only the part-written flags are. After the reset, accesses wait until the fit side's acknowledge is low
     - APB-reset run with a reset during a commit, followed by readback
   * - S4
     - minor
     - Five lanes cannot recover a four-lane schedule that misses by dependency waits, since lanes do not shorten waits
     - The plan no longer falls back to five lanes. The schedule fills dependency waits with the next candidate's work
     - Fit engine schedule; workload run's figures

Findings during design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 35 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - minor
     - With r and p at a quarter strip and d at 1/256 strip^2, a track's chi-square after two downdates is off by up to 9 from a floating-point fit, and 14 of 840 eight-hit pull tests reject another hit than the floating-point fit would (11 of them within the pull metric's factor of 1.079)
     - Open for the formats: carrying r and p at 1/16 and d at 2^-12 inside the engine would reduce the errors, but it changes the specification's formats. A downdate that leaves a d below a quarter of its value sets that d to 0, so the hit is guarded, and a downdate through a d below 128, through an ``|r[k]|`` above ``d[k]`` (D3), or one that clamps a value that the track's parameters depend on, gives the track status 2. This bounds every status-0 track to 1.0 standard deviation of the least-squares fit of its hits, for every guard, in sectors whose C[a][a] are 144 or more (the specification's verification section)
     - ``model/check_model.py`` reports the deviations; ``make precision-study`` holds the bound
   * - D2
     - serious
     - The first full-size synthesis gave 54,352 logic cells for a partition, over the 51,000 that the planned 34,000 allows, and a worst-case latency of 122 cycles against 90
     - The engine revisions for size and for the pull metric brought the partition to 49,738 logic cells, 50,277 with the log table of M1. The revision for latency shortened the downdate chain, and the log-domain pull metric (S2, M1) removed the reciprocal of every d from the pull test, which brought the worst case to 84 cycles
     - Run records *First synthesis at full size*, *Engine revision for size* and *Engine revision for the pull metric*; sign-off size check; partition bench latency run
   * - D3
     - serious
     - A downdate moves p and r by ``r[k] / d[k]`` times its gains, so the rounding of the gains reached p in proportion to ``|r[k]| / d[k]``. In sector 5 a hit 1,845 strips off left a status-0 track 5.23 standard deviations off the least-squares fit of its kept hits, and a missing layer whose ``x0`` lay 858 strips from the track one 1.86 off. In sector 120 ``chi2 - r[k] w[k]`` after a hit 387 strips off came to -42 where the seven kept hits have a chi-square of 66.7, so the loop stopped with a hit 7 standard deviations off in the fit. The precision study's tracks lay within about 35 strips of ``x0`` and its outliers within 40 standard deviations, so it never reached these
     - Each removal forms ``chi2`` again from the residuals of the hits that stay, r moves by ``hg[i] w[k]``, and a downdate whose ``|w[k]|`` exceeds 2048 (``|r[k]|`` above ``d[k]``) gives the track status 2. The verification section adds a chi2 limit, and the precision study adds hits up to 2,000 strips off and tracks up to 2,000 strips from ``x0``. The review below changed both rules and the limit. The RTL changed after freeze for this finding, and the worst latency rose to the limit of 90 cycles
     - The three candidates in the guard and partition sets and their model tests; ``make precision-study`` and its self-test; partition bench latency run

Review of the pull-metric revision
----------------------------------

The log-domain pull metric that replaced ``r * div(r, d)`` after RTL freeze
was reviewed against the requirements and the specification alone, with the
reference model used to work the cases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 35 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - With four bits below the leading one taken linearly, L steps by 1/16 of log2, and pulls squared up to 1.36 apart can rank either way. On candidates drawn without any acceptance filter, 3.6% of rejecting pull tests with one outlier in eight hits, 10.4% with two and 13.4% with one in seven pick another hit than the largest exact pull. In the one-partition set's candidate 97, layer 0 (r = -30, d = 156, pull squared 92.3) and the outlier on layer 2 (r = 39, d = 233, 104.4) both get m = 41, and the tie rejects the good layer 0
     - L takes the six bits below the leading one through a 64-entry table of ``round(64 log2(1 + j/64))``, so that pulls squared more than 1.079 apart rank as their exact values do. On the same kinds of unfiltered candidates the metric then picks another hit than the largest exact pull in 0.6%, 1.8% and 2.5% of rejecting tests, and candidate 97 rejects its outlier. The RTL changed after freeze for this finding
     - ``model/check_model.py``'s comparison with the exact pull; every run's expected tracks, which the model makes with the new metric
   * - M2
     - minor
     - The specification counted the model's disagreements with a floating-point fit (22 of 846) as an effect of the number formats, but ranking by the exact pull gives 13, and the metric applied to the floating-point fit's own r and d still disagrees in 21, so wider formats alone could not reach the 2 of 846 that were claimed
     - The specification gives the figures that ``model/check_model.py`` measures: 14 of 840 eight-hit pull tests pick another hit than the floating-point fit, 11 of them within the metric's factor of 1.079. The peak set accepts only candidates whose model track rejects both outliers, so it cannot show the metric's cost; the unfiltered population does
     - ``model/check_model.py``, which now reports the metric against the exact pull on the case sets and on an unfiltered population
   * - M3
     - minor
     - Equal m values are frequent (2% to 10% of rejecting tests), and every tie goes to the lower layer whatever the exact pulls, a bias toward low layers
     - The finer table makes ties rarer (0.5% to 3.6% of rejecting tests have their top two tied). A tie still rejects the lower layer, as the interface specification states, since resolving it exactly would need a product comparison in the pull test
     - Same report
   * - M4
     - minor
     - The change had no review record
     - This table
     - None needed

Review of the far-residual revision
-----------------------------------

The revision of D3 was reviewed against the specification and the interface
specification alone, with the reference model used to work the cases, before
its run of record. Each case below is now a model test (*Model self-tests* in
the test plan).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 35 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - ``sat()`` in the full fit clamped p with no change of status: a clean track about 10,500 strips from ``x0``, in a sector with a small offset unit, came out with status 0 and p0 = 131071, 2.44 standard deviations off, and one 9,550 strips off had two good hits rejected through the clamped residuals and lay 27.8 standard deviations off
     - A clamp of any ``p`` or ``r`` in the full fit gives status 2 (interface specification, step 2)
     - The status probes of full-fit clamps of p and r, in sectors built for them, since both cases also lie outside the dx range of F2; model tests of both cases
   * - F2
     - serious
     - Removals that each stay just within the residual rule add up: two missing layers with ``w[k]`` of 2,020 and 1,862 gave a status-0 track 1.41 standard deviations off, and two rejections with the first at ``w[k]`` = 2,048 one 1.28 off. A track 12,700 strips from ``x0`` carried M's rounding into p (0.58 standard deviations in a sector with a 3-LSB parameter) and, with one rejection, ended 1.08 off
     - The residual rule sums ``|w[k]|`` over the track's removals, and a hit more than 2048 strips from ``x0`` gives status 2 (steps 1 and 3)
     - Model tests of the four cases; the precision study's missing-far and two-far-hit populations
   * - F3
     - serious
     - The chi2 limit of 3.0 plus 3% failed where a kept hit has a large pull (``THRESH`` 1600: 101.9 against 95.9) or hit errors are below half a strip (0.29 strip: 8.75 against 4.55), since r is kept to a quarter strip
     - The limit is ``1.0 + sqrt(chi2_LS)``, in sectors whose ``V[i]`` are all 64 or more, which the specification's verification section states with the reason
     - Model test of the first case; the precision study at five ``THRESH`` values and in sectors at the resolution edge
   * - F4
     - minor
     - The specification stated a chi2 limit of 2.0 plus 3% while the study checked 3.0 plus 3%
     - One limit, stated once and checked by the study and the model tests from the same constants
     - ``model/test_model.py`` reads the study's constants
   * - F5
     - serious
     - The revised engine's candidates with one rejection each followed each other by 57 cycles, against the 52 that a rejection's 28 cycles allow (seen by the partition bench on the first version of the revision)
     - The tail asks for its own reciprocals of V again with each removal, so the next candidate's need not wait for the track: 51 cycles. The schedule now gives that figure
     - Partition bench, latency run
   * - F6
     - minor
     - The schedule's section on a lone candidate said that THRESHOLD waits for chi2 as in a later pull test, which no longer holds after a rejection
     - Sentence corrected
     - None needed
   * - F7
     - minor
     - The precision study drew one ``THRESH``, no candidate with two missing layers, no track beyond about 4,000 strips from ``x0`` and no sector near ``C[a][a]`` = 144 with hit errors of about 0.3 strip
     - The study draws all four (the specification's verification section)
     - ``make precision-study``
