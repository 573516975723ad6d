Design review
=============

The plan was reviewed twice before design work, against the requirements
alone, by working concrete cases through it. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Rows marked "open" have no covering result yet.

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
     - Its constant-only work runs beside the fit; it is not a rejection; rejections stop at six hits
     - Missing-layer run against the model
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
     - Scan shift simulation (not yet run)
   * - R9
     - serious
     - Upright SRAMs cannot be strapped on Metal5
     - Vertical TopMetal1 straps with via stacks over upright SRAMs
     - Sign-off grid and macro checks (not yet run)
   * - R10
     - serious
     - A 1,490 x 1,145 um partition is full before routing
     - Sized from the routed area, 1,555 x 1,196 um for the trial
     - Floorplan check's utilization figure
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
     - With r and p at a quarter strip and d at 1/256 strip^2, a track's chi-square after two downdates is off by up to 9 from a floating-point fit, and 11 of 846 eight-hit pull tests reject another hit than the floating-point fit would
     - Open. Carrying r and p at 1/16 and d at 2^-12 inside the engine cuts the errors to about a third; it changes the specification's formats, so it waits for the next revision of the arithmetic
     - ``model/check_model.py`` reports the deviations
   * - D2
     - serious
     - The first full-size synthesis gave 54,352 logic cells for a partition, over the 51,000 that the planned 34,000 allows, and a worst-case latency of 122 cycles against 90
     - Open. The engine's second candidate slot and operand multiplexers are being reduced, and the reciprocal and downdate chains shortened
     - First synthesis record; partition bench latency run
