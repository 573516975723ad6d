Top hold buffers
================

On the layout with the six-bit log table (commit c05aa66), the hold-buffer
check read 11.66% of the top's cell area (61,376 of 526,564 um2, limit 10%),
against 7.43% on the layout before that change. The partition read 0.97%. The
log table touched only the partition, so the top's own logic was not the
cause.

Classes
-------

``scripts/hold_classes.tcl`` reads the final layout at one corner in one mode
and reports the worst hold path through every hold cell (every cell named
``hold*`` and every delay cell, as the check counts them), with its start and
end points, their clocks and the clock network delays at launch and capture.
It ran once for each of func, shift and capture at the fast and the slow
corner, on the parasitics of the final stage, and ``scripts/hold_classes.py``
binds each cell to the mode and corner with the least slack and sorts it into
a class. The stage that inserted a cell is the first stage database that holds
it. The tables below were generated so, one from each layout::

    LEVEL=gafftopsail CORNER=fast MODE=func STAGE=final SPEF=build/gafftopsail/final_fast.spef \
        OUT=paths/final_func_fast.csv HOLD_NAMES='hold*' DELAY_CELLS='sg13g2_dlygate*' \
        <router> -exit -no_init scripts/hold_classes.tcl
    python3 scripts/hold_classes.py --paths paths --layouts build/gafftopsail \
        --areas $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --out classes.csv

A scan hop is a path that ends on a flop's scan data pin (SCD). The func
mode times those pins too, since the cell's hold check on SCD does not depend
on the scan enable, so most scan hops are bound in func mode. "Top internal,
test modes" holds register paths that only shift or capture mode times, such
as the crossings between the APB and func registers, which both test modes
clock from ``clk_scan_top``. Latencies are the mean clock network delays (ns)
at the fast corner. For a
path that starts in a partition, the launch latency ends at the partition's
clock pin, and the partition's own tree is inside its view's clock-to-output
arc (about 1.2 ns at the fast corner). Almost every cell is bound at the fast
corner.

Before (commit c05aa66, 5,107 cells, 61,376 um2):

========================== ===== ======== ====== ======= ============ ==========================================
Class                      Cells Area     Launch Capture Binding mode Inserted by
                                 (um2)    (ns)   (ns)
========================== ===== ======== ====== ======= ============ ==========================================
Scan hop                   2,059 19,525   2.235  2.508   func, shift  7_route 792, 6_cts 525, 6_test 273, others 469
Partition to top           1,335 18,324   1.181  2.487   func         7_route 1,232, 6_cts 103
Top internal               625   8,753    2.227  2.456   func         6_cts 412, 7_route 185, others 28
Top internal, test modes   536   6,875    2.169  2.635   shift        7_eco_test 273, 6_test 263
Top or port to partition   218   3,466    0.000  1.303   shift        6_test 120, 7_eco_test 84, 6_cts 14
Input port to top          184   2,399    2.379  2.635   shift, func  7_route 142, 6_cts 28, others 14
Top to output port         104   1,368    2.163  2.643   shift        6_cts 65, 7_eco_test 31, 6_test 8
On no hold path            46    668      n/a    n/a     n/a          6_test 26, 7_eco_test 20
========================== ===== ======== ====== ======= ============ ==========================================

Scan hops were the largest class. By stage, the global-route stage (7_route)
inserted 2,353 of the cells (28,174 um2), more than any other, across the scan
hops, the partition-to-top paths and the top's own paths. No cell's worst
path crossed the test clocks' phases: each starts and ends on one clock.

Causes
------

**Global-route estimate of the top's tree.** The top's func tree is about 30
buffers deep, since it balances the top's registers against the partitions'
insertion delay. With the wires of the global routes estimated, the tree
reached the top's registers 0.10 ns later at the fast corner and 0.25 ns later
at the slow one than after extraction, while the partitions' clock pins moved
by 0.01 ns. Hold repair there, with its 0.10 ns margin, saw 1,419 ends short
and padded them. One probed path (``u_part2`` to
``u_track_merger.queue_entry[1532]``) read +0.137 ns on the placement estimate,
+0.004 ns on the global routes and, after two delay cells went in, +0.574 ns
once routed and extracted. The routed layout therefore carried about 0.5 ns of
hold padding on most partition-to-top and many top-internal paths.

**Scan hops between clock trees.** The chains were stitched by location,
so they stepped back and forth between registers of the APB clock's tree and
registers of the func clock's tree. In shift mode both trees carry
``clk_scan_top``, and the func tree reaches its registers about 0.45 ns after
the APB tree, so each hop from an APB register (``u_apb_slave.const_word``,
``const_rdata``) into the func tree (``u_config_regs.cfg_wdata``,
``response``) needed two delay cells. 449 of the scan-hop cells sat on such
hops, all bound in shift or capture mode.

Fixes
-----

* The global-route stage no longer repairs hold at the top
  (``groute_hold_repair`` in the top's settings). The routed ECO repairs hold
  on the extracted and corner-scaled wires with its own margin of 0.03 ns, in
  func mode and then in the test mode.
* The scan stitch orders each chain by clock root after ordering it by
  location (``scan_root_order`` in the top's settings): first the registers of
  the func clock's tree, then those of the APB tree. Each top chain now
  crosses trees once, from the later tree to the earlier one, which meets hold
  without cells. Chain lengths stay at 1,183 and 1,184.

The partition's settings do not set either value, so its layout is unchanged.

After (trial build of the top from the placement stage on the partition's
views of commit c05aa66, 3,363 cells, 38,639 um2):

========================== ===== ======== ====== ======= ============ ==========================================
Class                      Cells Area     Launch Capture Binding mode Inserted by
                                 (um2)    (ns)   (ns)
========================== ===== ======== ====== ======= ============ ==========================================
Partition to top           886   11,434   1.055  2.378   func         7_eco 663, 6_cts 171, 7_route 52
Scan hop                   1,226 10,997   2.143  2.382   func         7_eco_test 914, 6_cts 276, others 36
Top internal               399   5,438    2.138  2.345   func         6_cts 369, others 30
Top internal, test modes   434   4,999    2.287  2.512   shift        7_eco_test 238, 6_test 196
Top or port to partition   228   3,651    0.000  1.326   shift        6_test 121, 7_eco_test 94, 6_cts 13
Input port to top          97    1,018    2.264  2.510   shift, func  7_eco_test 64, 6_cts 30, others 3
Top to output port         43    377      2.247  2.543   shift        7_eco_test 32, 6_cts 9, 6_test 2
On no hold path            50    726      n/a    n/a     n/a          6_test 26, 7_eco_test 24
========================== ===== ======== ====== ======= ============ ==========================================

No scan hop crosses the two trees any more. The cells that the 7_route stage
still shows were inserted by its setup repair's hold step. The remaining scan
hops and top-internal cells pad register-to-register paths inside the func
tree, whose skew between launch and capture on these paths is 0.21 to 0.24 ns,
about the tree's skew bound of 0.20 ns. The partitions' views put their
clock-to-output about 1.2 ns after their clock pin (fast corner), about 0.1 ns before the top's
registers see the clock, so partition-to-top paths that go straight into the
merger's queue still need a cell. Balancing the top's tree more tightly,
ordering each chain by clock leaf after the tree is built, and latency
targets at the partitions' clock pins were not tried.

Results
-------

The trial layout was judged by the sign-off command (``--only
slack,electrical``) and by the own checks that read the layout:

======================================== ============ ==========
Figure                                   Before       After
======================================== ============ ==========
Hold cells, share of the top's cell area 11.66%       7.65%
Hold cells                               5,107        3,363
Top cell area (um2)                      526,564      505,176
Sign-off setup slack (ns)                +0.119       +0.133
Sign-off hold slack (ns)                 +0.063       +0.084
Flat setup, func at slow (ns)            +0.154       +0.132
Flat hold, func at fast (ns)             +0.063       +0.072
Stagger at slow (ns, limit 6.0)          6.398        6.307
======================================== ============ ==========

Every flat-timing mode, the chain check and the electrical items passed on the
trial. The figures of record come from the clean run that the README names.
