First full pass: routing, GDS and sign-off of both levels
=========================================================

Both levels were taken from the placed layouts to GDS, through the clock
trees, routing, antenna repair and fill, and the sign-off command was run
whole on each. The pass ran in four rounds on this machine; each round
rebuilt both levels from the committed sources with ``make final-fit_partition``
and ``make final-gafftopsail``.

Round 1: first whole runs
-------------------------

The partition's first whole run, on the layout of the engine revision for
size, gave SIGNOFF FAIL. Routing, DRC, LVS, equivalence, crossings and IR
passed. The report's lines that failed:

.. code-block:: text

   FAIL  slack        60 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.11731 ns, u_fit_engine.issue_term[2]$_DFFE_PN0P_/Q
              to u_fit_engine.g_lane[2].u_fit_lane.operand_a[0][7]$_DFF_P_/D; 3 of 18576 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.011952 ns, cand_data_pin[18]$_DFF_P_/Q
              to u_candidate_buffer.u_memory_low.u_macro/A_DIN[18]
   FAIL  electrical   27 of 28 items passed
         fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0] ...
   OPEN  rtl          5 of 6 items passed
         fail registers: 2067 of 8606 registers' next states differ from the RTL: u_fit_engine.above[0] ...

The layout flow's own final report had given +0.399 ns of setup and +0.013 ns
of hold on the same layout.

Diagnosis and fixes:

* The flow timed the routed layout on nominal extraction. Sign-off's slow
  corner takes the extracted capacitance times 1.12 and the fast one times
  0.88, and prices every cut: the technology LEF gives a resistance for
  ``Cont`` and ``Via1`` only, so the flow's extraction took Via2 to TopVia2 as
  free. Timed in the layout tool on round 1's layout, sign-off's own slow
  parasitics gave -0.12 ns (sign-off -0.117). On round 2's layout the flow's
  scaled parasitics gave +0.06 ns with the upper cuts free and -0.11 ns with
  them at 20 ohms (sign-off -0.135). The flow now prices the cuts, scales each corner's
  capacitance (``scripts/scale_spef.py``) and repairs the routed layout in a
  new stage, ``7_eco``, before the final stage.
* The scan outputs leave through the gate that holds them low in function,
  which ``buffer_ports`` passed by. Each now gets a port buffer.
* The rtl check pairs registers one to one. Every output, clock, reset and
  macro input was proved equal, and the equivalence run proves the whole
  routed netlist equal to the RTL with registers free. The fit engine's
  registers are listed under ``[[retimed]]``, and the equivalence of both
  routed netlists became one of the own checks.

The top's first whole run, on its layout of the same round, gave SIGNOFF FAIL
with these lines among others:

.. code-block:: text

   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
   FAIL  crossings    fail unlisted/func: 1083 crossings with no [[crossing]] entry
                      fail unlisted/capture: 6536 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer6776/A 2.805 ns (at most 2.507)
   FAIL  slack        fail hold/shift/slow_1p08V_125C: -0.20802 ns, u_config_regs.cfg_wdata[8]$_DFFE_PP_/Q
                           to u_apb_slave.request_wdata[11]$_DFFE_PP_/SCD
   FAIL  constrained  fail endpoints/shift: 20 endpoints are unconstrained: scan_out[10] ...
   FAIL  exceptions   fail paths: 2 of 12 exceptions match no path in any mode
   FAIL  drc          fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid' ...
   ERROR lvs          error inside/fit_partition: nothing shows that this macro is clean

Diagnosis and fixes:

* ``apb_paddr[1:0]`` are ignored by the interface specification and are now
  listed as unread. The APB handshake, its held data and the scan inputs got
  ``[[crossing]]`` entries, and the five test clocks, which the tester drives
  at fixed phases, are related.
* The partition's views had been written with ``scan_en`` held low, which
  made the scan outputs constant and left the views without their arcs, so
  the top's shift and capture timing lost the chains' ends. The views now
  leave ``scan_en`` free, and the top's scan outputs get a budget in func
  too, which also gives the two scan-end exceptions their paths.
* The ECO stage runs ``repair_design`` for the slew, and the top gets a
  second ECO session in shift mode that repairs hold (fast hold -0.033 to
  +0.077 ns, slow hold -0.026 to +0.333 ns on the last round's layout).
* The 16,384 off-grid markers lie on Metal1 pin shapes of
  ``RM_IHPSG13_1P_BLDRV``, a cell of the kit's SRAM layout (a box at x = 1 nm
  of that cell). The partition's own DRC treats its SRAMs as black boxes and
  passes; the top's treats only its own SRAMs so, and checks the partitions'
  SRAMs inside the partition's GDS. This is listed as a fault of the sign-off
  command in the pending list.
* LVS of the top needs the partition's own run on the same GDS first, which
  the rounds below keep.

Round 2 to 4: latency revision, outlines and cut resistances
------------------------------------------------------------

The engine revision for latency (122 to 110 cycles, its own record) was taken
in, and both outlines were fixed from the routed area of round 1 (the
specification's section on outline sizes): the partition is 1,984.32 x
1,527.12 um and the top 4,819.68 x 3,213.00 um. The cut resistances were
first set before the database was read, which replaced them; the last round
sets them before each extraction.

============================================ ========== ========= ========
Partition, slow setup (ns)                   Before ECO After ECO Sign-off
============================================ ========== ========= ========
Round 2 (upper cuts free, ECO margin 0.05)   -0.473     +0.059    -0.135
Round 4 (upper cuts priced, ECO margin 0.10) -0.667     +0.140    +0.111
============================================ ========== ========= ========

The partition's whole run on round 4 (``signoff run signoff/fit_partition.toml
--record``) gave SIGNOFF OPEN: 24 checks pass, and bench, coverage, mutants,
gatesim and goals are open on the listed latency miss (110 cycles against
90). Setup slack +0.111 ns, hold slack +0.084 ns, 51,999 cells at synthesis,
die 3,030,296 um^2, routed utilization 51.1%, power 54.8 mW. Its figures are
in ``runs/signoff.csv``.

Round 5: the top's views and power grid, and a stagger attempt
---------------------------------------------------------------

The top's whole run on round 4 (``signoff run signoff/gafftopsail.toml
--record``) passed DRC and LVS with the partition as a signed-off block, and
slack (setup +0.432 ns, hold +0.020 ns). It failed on the scan outputs of the
partitions, whose views were still those written with ``scan_en`` held (the
views' constraints are generated and had not been remade; they now depend on
the make include), and on IR drop:

.. code-block:: text

   FAIL  ir           fail drop/VDD: 2.3417 % (at most 0.8), 28.1 mV at rebuffer11438 (52.3, 1633.46)
                      fail drop/VSS: 1.8882 % (at most 0.8), 22.7 mV at u_part2 (1044.42, 822.971)
         note: each fit_partition counts with the 54.8 mW of its own run

In round 1 the top's IR had passed, when the partitions drew no power of
their own. Sign-off's drop map gives 20 to 24 mV almost everywhere and 4 to
12 mV beside the taps, so the drop lies between each tap and the grid: a tap
feeds one 6 um TopMetal2 strap, which carries about 36 mA along the edge.
The TopMetal2 straps are now 18 um wide.

The stagger check had failed on round 4 (``clk_scan_p1`` to ``clk_scan_p2``
5.696 ns apart at the slow corner, limit 6 ns): the northern partitions'
test clocks reach their clock pins about 1.3 ns later than the southern
ones'. Delay cells behind the earlier test clock ports brought all four
clock pins to one arrival at placement, but the top's shift-mode hold then
fell to -0.526 ns at the slow corner, and its repair broke func setup
(-0.800 ns at the final stage). That change was taken out again, and the
stagger miss is listed.

Own checks on the last layouts
------------------------------

``make own-checks`` on the layouts of round 5 (the top with 18 um TopMetal2
straps); the equivalence of the top was run again after its job was given
real paths to the partition's view (``make equivalence-gafftopsail`` on the
routed netlist). Excerpt of the check lines:

.. code-block:: text

   check_scan:         PASS, 5 chains of 8,207 flops a partition and 4 of 4,734 at the top, 0 wrong bits
   check_xprop:        PASS, 0 unknown samples on the RTL, synthesized and layout netlists
   check_flat_timing:  PASS setup func_slow 0.109 ns; hold func_slow 0.219; setup func_fast 2.562; hold func_fast 0.085
   check_idle_power:   FAIL idle cells draw 15.62% of the workload's, limit 15% (31.2 of 199.8 mW)
   check_ir:           PASS fit_partition peak 0.053%, shift 0.013%; gafftopsail shift 0.301%
                       FAIL gafftopsail peak: 1.156% of the supply, limit 1.0% (2.240% with 6 um straps)
   check_stagger:      FAIL shift slow: clk_scan_p1 to clk_scan_p2 only 5.992 ns apart, limit 6.0 ns
                       PASS shift fast: 7.331 ns
   check_chains:       PASS 24 chains; 1,641 to 1,642 flops a partition, 1,183 to 1,184 at the top
   check_hold_buffers: PASS fit_partition 1.12%, gafftopsail 8.45% of cell area, limit 10%
   check_equivalence:  PASS fit_partition and gafftopsail routed netlists EQUIVALENT to the RTL

The top's hold buffers rose from 3.44% to 8.45% once the partitions' views
carried the scan paths and the shift-mode ECO padded them.

The top's whole run on round 5, after the partition's own run on the same
GDS (``signoff run signoff/gafftopsail.toml --record``), gave SIGNOFF FAIL:
25 checks pass, DRC and LVS among them with the partition as a signed-off
block, and mutants and levels are open. Func setup +0.456 ns at the slow
corner, hold +0.034 ns (shift and capture), power 258.9 mW.

.. code-block:: text

   FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer11785/A 2.652 ns (at most 2.507),
                      u_cand_distributor.entry_data[28]$_DFFE_PP_/RESET_B 2.569 ns (at most 2.507)
   FAIL  slack        fail setup/shift/slow_1p08V_125C: -0.040016 ns, u_clock_control.release_count[1]$_DFFE_PP0P_/Q
                      to u_clock_control.gen_part_clock[0].u_clock_gate.u_cell/GATE (and the same in capture)
   FAIL  ir           fail drop/VDD: 1.1191 % (at most 0.8), 13.4 mV at _21155_ (53.281, 1640.94)
                      fail drop/VSS: 1.0556 % (at most 0.8), 12.7 mV at u_part2 (1044.42, 822.971)
   OPEN  mutants      22 of 30 caught; survivors were not tried for equivalence (the design is too large)
   OPEN  levels       build/signoff/fit_partition/report.json says OPEN

These stand in the pending list. The next steps are a slew margin in the
routed ECO, setup repair in the test-mode ECO, and a grid that brings each
tap's current into more than one strap.
