Own checks
==========

Gafftopsail-TF is signed off level by level with the installed sign-off
command. A few targets of the specification span both levels or need a
workload of their own, so the command does not measure them. The checks
below cover those targets. Each one prints its figures as
``FIGURE name value`` and ends with a ``PASS`` or ``FAIL`` line that names
the limit. A timing figure named ``worst_slack`` is the signed worst slack,
``negative_slack`` is that slack clamped at 0, and ``total_negative_slack``
is the sum of the negative slacks. A check that cannot run, because an input or a tool is missing,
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
IR drop                Static drop of each rail at 1.25 times the peak         1.0% of the supply a level,  ``make check-ir``
                       functional and the full-rate shift load, with the 18    2.0% for both levels
                       SRAMs
Test clock stagger     Gap between the latest edge of one region's test clock  6 ns                         ``make check-stagger``
                       and the earliest of the next, at the registers, in
                       shift and capture, slow and fast corners
Scan chains            Chain count, balance, chain ends, and every flop of a   24 chains, 5% a level        ``make check-chains``
                       chain on its own region's test clock
Hold buffers           Hold repair buffers and delay cells over the cell       10% of cell area a level     ``make check-hold-buffers``
                       area
Equivalence            Each level's routed netlist against the RTL, with       Proved equal                 ``make check-equivalence``
                       ``scan_en`` held low and registers free
Mutant survivors       Top mutants 12 and 20, which sign-off does not try      No port differs in any       ``make check-mutant-survivors``
                       for equivalence, simulated against the clean RTL in     sample of any run
                       every block bench run, with every port compared in
                       every cycle (a simulation, not a proof)
====================== ======================================================= ============================ ==========================

Inputs
------

The mutant-survivor check needs only the sources: the RTL, the block bench,
the patches in ``tests/mutants/`` and both simulators. Every other check
reads the layouts as follows.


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
``MUTANT_SEEDS``                  Seeds of the mutant-survivor check (``1-16``)
``MUTANT_JOBS``                   Runs of the mutant-survivor check at once (4)
``MUTANT_RUN``                    Command that builds and runs the bench (``tools/sim_ports.sh``)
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
taken at the typical corner. The idle power check leaves the macros out.

The IR check feeds the partition at its TopMetal1 supply pins, every 60 um
along each strap, and the top at its six TopMetal2 taps a rail. The peak
functional load is the busier of the sustained workload and the peak run,
for each level, and at the partition the busiest of the four partition
scopes. Each partition draws its own power in the same window from the top's
grid. The shift load toggles every flop once in each 40 ns test clock period
and leaves the combinational cells still. The drop is linear in the load, so
the drop at 1.25 times the load is 1.25 times the drop found. The check
passes when each level stays within 1.0% on each rail and the two levels'
drops on a rail add up to at most 2.0%.

The standard cells' power comes from the timing tool. Each SRAM's power is
worked out from the kit's typical SRAM Liberty and fed in as the power of the
SRAM instance, which puts its current at the SRAM's own supply pins (the
Metal4 bars), shared equally by its VDD and VDDARRAY pins. It is the sum of
these parts:

* The clock pin's energy for each cycle, from the Liberty state of
  ``A_MEN``, ``A_WEN`` and ``A_REN``: a read, a write or an idle cycle.
  The reads and writes a cycle are the duty of the nets on ``A_MEN`` and
  ``A_WEN`` in the window's dump, read to 0.001. A write is counted only
  while ``A_MEN`` is high, which holds for all three users of the wrappers.
  An idle cycle takes the larger of the two idle states.
* Each input pin's energy a toggle, the larger of its two states, times the
  toggles of its driver in the dump.
* The switching of the read data's nets, at the activity of their loads.
* The leakage.

In shift the wrappers hold ``A_MEN`` low while ``scan_en`` is high, so an
SRAM makes no access and draws its idle clock energy at the test clock rate
and its leakage. The check fails when a view lacks a cell, a read or write
energy, an idle state or a leakage, when the driver of an SRAM pin has no
activity of its own in the dump, when a level holds no SRAM or the block not
18, and when the solver's total power differs by more than 1% from the power
fed in.

=================================== ========= ========= ========== =======
SRAM master                         Read      Write     Idle cycle Leakage
=================================== ========= ========= ========== =======
``RM_IHPSG13_1P_512x64_c2_bm_bist`` 68.90 pJ  80.02 pJ  0.554 pJ   396 nW
``RM_IHPSG13_1P_256x64_c2_bm_bist`` 49.63 pJ  63.44 pJ  0.527 pJ   198 nW
=================================== ========= ========= ========== =======

IR drop of the current layouts
------------------------------

These figures come from ``make check-ir`` in the run of record for release
1.0 (``make signoff`` of commit ``ebbae9c`` from a fresh clone), on its
routed layouts. Drops are given at 1.25 times the load, in percent of the
1.2 V supply.

============= ===== ====================== ============ ======= =======
Level         Load  Power fed in           SRAMs        VDD     VSS
============= ===== ====================== ============ ======= =======
Partition     peak  54.522 mW (workload)   11.782 mW,   0.042%  0.066%
                                           21.6%
Partition     shift 9.603 mW               0.055 mW,    0.009%  0.014%
                                           0.6%
Top           peak  238.843 mW with the    47.437 mW,   0.759%  0.689%
                    partitions (workload)  19.9%
Top           shift 44.420 mW with the     0.247 mW,    0.124%  0.121%
                    partitions             0.6%
Both levels   worst                                     0.801%  0.755%
============= ===== ====================== ============ ======= =======

Each level is within its 1.0% and the two levels add up to 0.801% on VDD
against 2.0%. The partition's busiest scope is ``u_part1`` in the sustained
workload. Its constant SRAMs make 0.667 reads a cycle (5.57 mW each) and its
candidate SRAMs 0.042 reads (0.32 mW each). The top's own cells draw
21.526 mW, 0.314 mW of it in the output buffer's SRAMs, which make no access
in either window.

The check changed twice, and the figures moved as follows.

=================================================== ========== ========== ========= =========
Check                                               Partition  Partition  Top peak  Top shift
                                                    peak       shift
=================================================== ========== ========== ========= =========
Before, in the own checks' run on the build of      0.066%     0.014%     0.618%    0.158%
``c05aa66``, SRAMs by the timing tool's estimate
SRAMs from the Liberty, peak run only, on the       0.066%     0.014%     0.620%    0.125%
layout of ``c05aa66``
Busier of workload and peak run, on the layout      0.066%     0.014%     0.786%    0.125%
of ``c05aa66``
The same, on the layout of the run of record        0.066%     0.014%     0.759%    0.124%
=================================================== ========== ========== ========= =========

The earlier check had not left the SRAMs out, although this page said so.
The timing tool priced them from their pins' propagated activity, 3.62 mW a
partition at the peak run and, with ``A_MEN`` taken as high half of the
time, 2.70 mW a partition in shift. The Liberty model gives 3.72 mW and
0.055 mW. The peak run is not a partition's busiest window. Its candidates
come every 71 cycles and draw 40.5 mW, while the workload's clean candidates
come every 24 cycles and draw 54.5 mW.

Partition drop against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads 0.175% on the partition at the workload, 2.09 mV on VDD and
1.18 mV on VSS for 56.08 mW (7.69 mW of it in the SRAMs). The own check
reads 0.066% at 1.25 times 54.52 mW (11.78 mW in the SRAMs), a load of about
the same size. Both read the same layout (sign-off's copy of the DEF is
identical to ``build/fit_partition/final.def``) with the same layer and cut
resistances (Metal1 0.135, Metal2 to Metal5 0.103 and TopMetal1
0.021 ohm per square, 20 ohm a Via1 to Via4 cut, 4.0 ohm a TopVia1 cut).
Sign-off feeds each rail over the whole length of its 66 TopMetal1 strap
pins, the own check at 1,650 points along them. Feeding at 20,064 points,
every 5 um, changed the own check's drop by 0.01 mV, so the source points
do not explain the difference.

The difference lies in where the power is drawn. Sign-off takes its
activity from the partition testbench, which puts new data on the candidate
bus in every cycle (0.5 toggles a bit a cycle, with ``cand_valid`` high in
2.5% of the cycles). The partition's 278 port buffers then draw 2.10 mW, in
the south half of the east edge, beyond the last VDD strap. Sign-off's
worst points lie among them, at (1980.5, 294.3) um on VDD and
(1980.4, 276.3) um on VSS. In the block testbench's windows no candidate
crosses a partition's port, because the 400 candidates are all in the
partitions' buffers before the windows begin. The port buffers draw
0.004 mW, and the own check's worst point is a clock buffer at
(1948.1, 918.2) um.

============================================= ================ ====== ======
Power on the own check's grid                 Fed in           VDD    VSS
============================================= ================ ====== ======
Own check, workload of ``u_part1``            54.52 mW         0.41   0.63
Sign-off's power of each instance             56.08 mW         1.34   1.69
Sign-off's power, port buffers at zero        53.98 mW         0.48   0.77
Workload, candidate SRAMs writing every       71.8 mW          1.34   1.69
cycle, sign-off's port buffer power
============================================= ================ ====== ======

The drops are in mV at 1.0 times the load. The last three rows come from
runs of the router on the own check's grid and sources with other instance
powers, which are not part of the repository. The last row puts each
candidate SRAM at a write every cycle (7.9 mW). With sign-off's power the own
check finds the worst points among the same port buffers, and without the
port buffers' 2.10 mW it reads about what it reads on its own power. The
rest of the difference (VDD 1.34 against 2.09 mV, VSS 1.69 against 1.18 mV)
lies in the two grid models. Sign-off shows a step of 1.2 mV between two
port buffers 4 um apart on either side of the last VDD strap at x = 1974 um
(``input20062`` and ``input20063``), which the own check's model does not
show. The mean drops agree (70 uV in sign-off, 74 uV on the own check's grid). The step was not analysed
further.

The own check therefore misses a burst of candidates into one partition,
which drives the port buffers and writes the candidate SRAMs in every
cycle, since no window of the block testbench holds one. The last row of the
table bounds that case at 1.69 mV, 0.176% at 1.25 times, within the
partition's 1.0%.

The mutant-survivor check copies ``rtl/`` once clean and once for each patch
of ``MUTANT_SURVIVORS`` (``tests/mutants/request_sync_reset.diff`` and
``lane_operand_valid_reset.diff``, mutants 20 and 12 of the top's draw) and
applies the patch. Each patch makes the change that the sign-off command's
mutated netlist makes, in that one instance; where the module has other
instances, a parameter that the patched top passes down selects it. It builds
the block bench around each copy with ``tb/port_trace.sv``, which writes every
output and input of the block at each falling edge of ``clk_fit`` and
``clk_apb`` and the resets at each change, and with
``tests/mutants/probes.sv``, which writes the mutated registers and the
next ones on their way to a port. ``scripts/check_mutant_survivors.py`` runs
every run of the block bench (the ``top_runs`` of ``tb/run.sh``) on the clean
and each mutated copy with the same seed, both for the bench (``+seed=N``) and
for the simulator, in three ways: two-state with every register that no reset
sets starting at 0, two-state with them at all ones, and four-state with them
unknown. ``scripts/compare_ports.py`` compares the two port traces line by line.
The check passes only when every comparison finds every port equal in every
sample. It fails when a port differs, when a build fails, when a clean run
does not pass its bench, when a run stops before its trace ends, times out
(300 s) or holds no sample. The probes only count the samples in which the
mutated logic differs, to show which runs reach it; they judge nothing. The
report of each comparison is ``build/checks/mutants/report.txt``. With 16
seeds it makes 1,056 comparisons and takes about 9 minutes on four cores.

The check is a simulation of the bench's runs and seeds, not a proof: a
difference that no run provokes is not seen. It stands in for the sign-off
command's equivalence step for the two mutants, which that step proved on the
RTL before the six-bit log table, and which it no longer tries.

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
IR drop                   20 W drawn by each partition from the top's grid in shift, a
                          512x64 SRAM view without its read state, and a partition dump
                          in which the driver of one constant SRAM's ``A_MEN`` is hidden
Test clock stagger        One partition's test clock 3 ns late at its registers
Scan chains               Top chain description with two flops swapped at a chain's head
Hold buffers              Top layout with its smallest buffers made delay cells
Equivalence               Routed partition netlist with one AND gate made an OR gate
Mutant survivors          A seeded fault, ``THRESH``'s reset value 145
                          (``tests/mutants/thresh_reset_value.diff``), one seed; the check
                          must find ports that differ (``apb_prdata`` in the ``apb`` runs)
========================= ===============================================================

Hand-off check
--------------

``make check-handoff`` reads the hand-off folder (``build/handoff``) the way
an integrator would. It is not one of ``make own-checks``, since it measures
no target of the specification, and it ends with a ``PASS`` or ``FAIL`` line
for each part. The constraints are read in the open timer
(``HANDOFF_STA``), which an integrator has without the project's tools, and
the abstracts and views in the router's session (``HANDOFF_LEF_READER``,
``HANDOFF_TIMER``). Its files are written into ``build/checks/handoff/``.

============== ===================================================================== ================================
Part           What it compares                                                      Limit
============== ===================================================================== ================================
Manifest       Every file against its checksum in ``MANIFEST.sha256``                No difference
Constraints    Each SDC file, read alone with the kit's Liberty and the netlist in a No error, warning or non-SDC
               session with no environment and no ``source``, against the            command, no difference
               project's constraints of its mode read with the sign-off command's
               procedures. Both are written out again by the timer and compared
               line by line, reference pins aside, and every reference pin must be
               a register clock pin of its clock.
Abstracts      Each level's LEF, read with the kit's technology LEF into a design    No difference; at the top, six
               of one instance, against its GDS: pin shapes layer by layer, each     TopMetal2 taps a rail, three on
               GDS label on its own LEF pin, supply pins, and an obstruction over    the north and three on the
               the whole outline on every routing layer that the GDS draws           south edge
Timing views   Worst slack at each port of each level's view in a wrapper of one     The tolerance below, for
               instance against the routed level with the corner's parasitics, in    optimism; pessimism is reported
               func and shift at the slow, typical and fast corners, by arc: input
               setup, input hold, clock to output (late and early), and input to
               output
============== ===================================================================== ================================

Both timing sessions read the hand-off constraints of the mode with two
changes. The reference pins are dropped, because they lie inside the block,
which the view lacks, so every port delay counts from the clock pin's edge in
both sessions. ``scan_en`` is left free, as it was when the views were
written. Ports under a path exception (the resets in every mode, the scan
ports in func) are listed apart and not held to the tolerance, because an arc
to the clock pin can't carry a bound that ignores the clock latency.

Both sessions take the cells' Liberty of the flow's IHP SG13G2 platform,
which the layout stages, the views and the sign-off command's timing read.
The kit's ``libs.ref`` release of the same cells gives other pin
capacitances (the input of ``sg13g2_inv_8`` at the slow corner has 0.0180 to
0.0243 pF there, against 0.0207 to 0.0216 pF), and an earlier version of this
check, which timed the routed top with it, found the views up to 0.29 ns
optimistic. The views were right; the two sessions had timed different
cells.

A view is allowed no optimism beyond a tolerance that follows from how it is
built. It stands for each input by one pin capacitance, the whole load of
the port's net inside the level, where the routed level has that net's
resistance and capacitance. The port's driving cell, which the constraints
name (``sg13g2_buf_4``), therefore sees the lumped load in the view and a
shielded load in the routed level, so the view's data arrives later. That
makes an input's setup arc pessimistic and its hold arc optimistic, by at
most the driving cell's delay into the view's pin capacitance less its delay
into no load. The check takes that delay from the cell's Liberty at the
constraints' input transition, the larger of rise and fall, for every input.
The arcs are tables over input and clock slew, read between their index
points, and 20 ps is added for that at every arc. An output's arcs are
allowed the 20 ps alone. A view more pessimistic than the routed level is
reported with its worst port but does not fail the check, since it hides no
violation from an integrator.

``make check-handoff-selftest`` shows that the check fails on four bad
inputs, written into ``build/checks/selftest/``:

============== ===================================================================
Part           Bad input
============== ===================================================================
Abstracts      Top LEF with ``cand_valid`` moved 0.96 um off the edge
Abstracts      Top LEF without one of the six ``VDD`` pins
Timing views   Top func view at the slow corner with the setup arc of
               ``cand_valid`` 1 ns smaller
Constraints    The top's own constraints in place of the resolved func file
============== ===================================================================

Kit decks outside the sign-off command
--------------------------------------

Two runs of the kit's own DRC decks stand beside sign-off's drc and antenna
checks. They are not part of ``make own-checks``, since each takes from half
an hour to hours on one core. KLayout runs the deck; the project's part is
the command line and ``scripts/check_kit_deck.py``, which passes a run only
when KLayout ended with 0, the log holds the deck's closing line, the marker
database parses and names at least one rule, and no rule has a marker.

``make drc-deck-LEVEL`` runs the kit's full rule set (``sg13g2_maximal.drc``,
extra rules included) in the deck's deep, hierarchical mode on
``KIT_DECK_THREADS`` threads, on the GDS that the level's whole sign-off run
checked (``build/signoff/LEVEL/drc/checked.gds``), in which the top holds
each partition as a black box, as the drc check reads it. The drc check's
own extra-rules run reads the GDS flat on one core. KLayout loads
``scripts/klayout_unbuffered.rb`` first, so that the deck's line for each
rule appears as the rule ends; ``progress.log`` holds those lines with the
time of each.

``make drc-deck-edges`` runs the same deck on the top with each partition cut
down to its edges. ``scripts/write_edge_gds.py`` writes a GDS that keeps,
uncut, every instance and shape of a partition that touches a band of
``EDGE_BAND_UM`` (40 um, twice the deck's longest reach on the layers that
the design draws, LU.a's 20 um) inside its outline, and all of the
partition's shapes on ``EDGE_FULL_LAYERS`` (Metal5, TopVia1 and TopMetal1,
which the top's straps and wires cross over the partitions), and leaves the
top's own shapes as they are. Before the deck runs, the script compares the
written GDS with the whole GDS: within every band on every layer, over each
partition on those layers, and for the top's own shapes everywhere, the two
must hold the same geometry. The partition's own run judges its inside.
``make check-edge-gds-selftest`` (in CI) writes a small case
(``tests/edge_gds/make_case.py``) and shows the comparison failing a band
written too narrow and an inside that was left out.

``make antenna-strict-LEVEL`` runs the kit's antenna deck made stricter at
run time by ``scripts/write_strict_antenna_deck.sh``: a protection diode
counts only on the layers at and above the one that joins it to the gate, as
the charge reaches the gate while the lower layers are etched, where the
kit's deck lets a diode anywhere on the net cover all of it. The script
stops if any of its four edits finds no line to change. It reads the flow's
whole GDS (``build/LEVEL/final.gds``), so that at the top the gates inside
the partitions that the top's nets drive are counted; a partition's abstract
carries no antenna values, so the router's own antenna check cannot see
them.

Where the top's GDS holds each partition as a black box, a top wire that ends
on a partition's pin can stand there as a short stub, which the deck's
minimum-area rules mark. ``make check-area-markers``
(``scripts/check_area_markers.py``) measures the polygon under each marker
of ``make drc-deck-gafftopsail`` in the top's whole GDS, merging that layer's
shapes of every level of the hierarchy near the marker, and fails one below
the rule's minimum, a marker of any other rule, or a marker with no shape
under it. Its self-test measures the same markers in the black-boxed GDS,
where they must fail. The area is a lower bound: shapes beyond the window
could only add to it. A marker that the deck reports inside a placed cell,
as its deep mode does for the partitions of the edge GDS, is carried to the
top cell through each placement that the marker database lists for that
cell, and measured at each.

The edge GDS cuts no shape, but a kept wire can end on a neighbour that lies
wholly inside the band's inner edge and was left out, and the deck may then
mark its area. ``make check-edge-markers`` measures every marker of ``make
drc-deck-edges`` in the top's whole GDS by the same script, and ``make
check-edge-markers-selftest`` measures them in the edge GDS itself, where
they must fall below the minimum.

``make antenna-strict-selftest`` takes the diodes out of the top cell of the
top's GDS and runs the strict antenna deck on it, which must then report
markers.

``make check-kit-deck-selftest`` shows that the judge fails a database with
one marker, a log without the closing line (a run that stopped), an exit
code of 143 and a file that is no marker database. Its inputs are written
by hand in ``tests/kit_deck/``.
