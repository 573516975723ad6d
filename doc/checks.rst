Own checks
==========

Gafftopsail-TF is signed off level by level with the installed sign-off
command. A few targets of the specification span both levels or need a
workload of their own, so the command does not measure them. The checks
below cover those targets. Each one prints its figures as
``FIGURE name value`` and ends with a ``PASS`` or ``FAIL`` line that names
the limit. A check that cannot run, because an input or a tool is missing,
a tool stops or the time-out is reached, fails.

Checks
------

Run all of them with ``make own-checks``, which ends with a line
``N passed, N failed``, or run one by its target.

====================== ======================================================= ============================ ==========================
Check                  What it measures                                        Limit                        Command
====================== ======================================================= ============================ ==========================
Scan shift             A pattern shifted into every chain of a level, one      No wrong bit, every chain as ``make check-scan``
                       capture cycle, and the captured values shifted out,     long as described
                       each region on its own test clock, then the same for
                       the block's 24 chains through the top's scan ports
Unknown outputs        ``cand_ready``, ``trk_valid``, ``apb_pready``,          No unknown sample            ``make check-xprop``
                       ``apb_pslverr`` and ``scan_out`` from the reset on, in
                       a four-state run of the RTL, the synthesized and the
                       layout netlists
Flat timing            Setup and hold of the top with its four partitions,     Worst slack 0 ns             ``make check-flat-timing``
                       func, shift and capture modes, slow and fast corners
Idle power             Standard-cell power with the fit clock running and no   15% of the workload's        ``make check-idle-power``
                       candidate, against the sustained workload
IR drop                Static drop of each rail at 1.25 times the peak         1.0% of the supply a level   ``make check-ir``
                       functional and the full-rate shift load
Test clock stagger     Gap between the latest edge of one region's test clock  6 ns                         ``make check-stagger``
                       and the earliest of the next, at the registers, in
                       shift and capture, slow and fast corners
Scan chains            Chain count, balance, chain ends, and every flop of a   24 chains, 5% a level        ``make check-chains``
                       chain on its own region's test clock
Hold buffers           Hold repair buffers and delay cells over the cell       10% of cell area a level     ``make check-hold-buffers``
                       area
Equivalence            Each level's routed netlist against the RTL, with       Proved equal                 ``make check-equivalence``
                       ``scan_en`` held low and registers free
====================== ======================================================= ============================ ==========================

Inputs
------

Every check reads a level's routed layout, ``build/LEVEL/final.def``, once it
exists, and the placed layout ``build/LEVEL/5_place.def`` until then. Its last
line names the layouts that it measured. On a placed layout the parasitics are
estimated from the placement and there is no clock tree, so timing is taken
with ideal clocks and the stagger check fails until both levels are routed.
The netlist and the parasitics of each layout are written into
``build/checks/LEVEL/``. A routed layout is extracted with the kit's rules
and the cut resistances that the layout flow uses; the timing checks scale
its capacitance by 1.12 at the slow corner and 0.88 at the fast one, as the
layout flow's last stages do.

You can point a check at other files with these make variables.

================================= ==================================================================
Variable                          Meaning
================================= ==================================================================
``CHECK_LAYOUT_fit_partition``    Layout DEF of the partition
``CHECK_LAYOUT_gafftopsail``      Layout DEF of the top
``CHECK_BLOCK_LEF``               Partition abstract that the top's layout was made with
``CHECK_CHAINS_LEVEL``            Chain description of a level (``build/LEVEL/scan_chains.txt``)
``CHECK_CHAINS_full``             Chain description of the block, written from both levels' as the
                                  hand-off writes it (``build/checks/scan/full/``)
``HOLD_NAMES``                    Instance names given by hold repair (``hold*``)
``DELAY_CELLS``                   Delay cells, counted as hold buffers (``sg13g2_dlygate*``)
``XPROP_RUN``                     Command that runs the four-state simulator
``PARASITICS_TOOL``               Command that writes the parasitics of a layout
================================= ==================================================================

How the checks work
-------------------

The scan check simulates the layout netlists in Verilator, the simulator
that the testbench runs in, with cell models made from the typical Liberty
and the project's model of the clock gate. It takes the whole block, four
partitions included, in a few minutes (the figures below), so no other
simulator is needed. The tester edges are those of the test set-up in the
*Gafftopsail-TF integration notes* (section "Test"): the top region at 0 ns
and partition k at ``8(k+1)`` ns of each 40 ns period, with ``test_mode``
high throughout.

``make check-scan`` makes three runs. The runs ``fit_partition`` and
``gafftopsail`` take one level each. They shift a pseudo-random pattern
through every chain, compare each flop with the bit expected at its place
in the chain description, give one capture edge, and compare the bits
shifted out with the values that the flops captured. In the top's run the
partitions are stood in by a stub.

The run ``full`` (``make check-scan-full``) takes the top's routed netlist
with the routed partition netlist in all four instances, and the block's
chain description with its 24 chains. Before it simulates, it holds the
description to the test set-up (chain i from ``scan_in[i]`` to
``scan_out[i]``, each region on its own test clock and phase) and to the
netlists, in which every scan flop must be in exactly one chain. Each
region's scan inputs change at its falling edges, and its scan outputs are
sampled 2 ns before its rising edges. The chains are loaded for 128 shifts more than the
longest chain, given one capture edge of every region with ``scan_en`` low,
and unloaded. The run fails on any of these items.

================== ==========================================================================
Item               Fails when
================== ==========================================================================
Length             The pattern on ``scan_in[i]`` does not reach ``scan_out[i]`` after exactly
                   the described length of shifts
Load               A flop does not hold the bit expected at its place in the description
Capture            A chain changes no flop at its region's capture edge, or a flop changes at
                   another region's edge
Unload             The bits shifted out differ from the captured values, last flop first
Held output        A scan output is high while ``scan_en`` is low
Initial state      A captured bit outside the SRAMs' read paths differs between the runs
                   from three initial states
================== ==========================================================================

Verilator has two states, so it shows an unknown as a value that depends
on the initial state. The run is made from three random initial states
(seeds 7, 11 and 13) and the captured values are compared. The test set-up
never writes the SRAMs' read registers, so the 1,148 scan flops that take
an SRAM's read data through logic alone (128 at the top and 255 a
partition) capture an unknown. The check finds them by tracing both
netlists forward from the SRAM outputs, across the partition boundary, and
leaves them out of the comparison.

``make check-scan`` on the routed layouts of the run *Pull metric with a
six-bit log table* passed all three runs in 8 min 35 s. The full run took
334 s of it: 283 s to build the simulation with four compile jobs and 14 to
19 s for each of its three runs. Every chain took exactly its described
length in shifts (1,183 to 1,628), 5,890 flops changed at capture, and 855
of the 1,148 flops fed by SRAM read data differed between the three runs,
while no other flop did.

The full run leaves these things unchecked:

* The captured values are not compared with a model of the logic, so a
  wrong functional path into a flop goes unnoticed as long as the flop
  changes at its own edge.
* The netlists are simulated without delays. The spacing of the test
  clocks' edges at the registers and the shift and capture timing are
  left to the stagger and flat timing checks.
* A flop outside the SRAMs' read paths that captures an unknown shows a
  different value in at least one of the other two runs with a chance of
  three in four, so a lone one can be missed.
* Only one capture cycle is given, and the functional clocks stay low.

The idle power and IR checks take their activity from the block testbench,
run on the layout netlists of both levels. The windows are found on the RTL
first: the sustained workload between ``steady_from_ns`` and
``steady_to_ns``, the idle window between ``idle_from_ns`` and
``idle_to_ns``, and the middle 60% of the peak run, in which every
candidate loses two hits. At most 4 us of each window is dumped. Power is
taken at the typical corner with the macros left out.

The IR check feeds the partition at its TopMetal1 supply pins, every 60 um
along each strap, and the top at its six TopMetal2 taps a rail. Each
partition draws its own power from the top's grid. The shift load toggles
every flop once in each 40 ns test clock period. The drop is linear in the
load, so the drop at 1.25 times the load is 1.25 times the drop found.

Self-tests
----------

``make own-checks-selftest`` shows that every check fails on a bad input,
for the reason given. The bad inputs are written into
``build/checks/selftest/`` by ``scripts/check_selftest.py``.

========================= ===============================================================
Check                     Bad input
========================= ===============================================================
Scan shift                Top netlist with one flop's scan input tied low. For the full
                          run, a copy of the top netlist with ``scan_in[1]`` and
                          ``scan_in[2]`` of ``u_part1`` swapped (chains 10 and 11),
                          and a block description with chain 10's last flop moved to
                          the end of chain 9
Unknown outputs           RTL in which ``cand_ready`` loses its reset
Flat timing               Partition parasitics with every capacitance 200 times larger,
                          and a missing parasitics file
Idle power                The peak run's activity in place of the idle window's
IR drop                   20 W drawn by each partition from the top's grid
Test clock stagger        One partition's test clock 3 ns late at its registers
Scan chains               Top chain description with two flops swapped at a chain's head
Hold buffers              Top layout with its smallest buffers made delay cells
Equivalence               Routed partition netlist with one AND gate made an OR gate
========================= ===============================================================
