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
Scan shift             A pattern shifted into every chain of a level, one      No wrong bit                 ``make check-scan``
                       capture cycle, and the captured values shifted out,
                       each region on its own test clock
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
Mutant survivors       Top mutants 8 and 12, which sign-off no longer tries    No port differs in any       ``make check-mutant-survivors``
                       for equivalence, simulated against the clean RTL in     sample of any run
                       every block bench run, with every port compared in
                       every cycle (a simulation, not a proof)
====================== ======================================================= ============================ ==========================

Inputs
------

The mutant-survivor check needs only the sources: the RTL, the block bench,
the patches in ``tests/cases/mutants/`` and both simulators. Every other check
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

The scan check simulates the layout netlist in Verilator with cell models
made from the typical Liberty and the project's model of the clock gate.
With ``test_mode`` high, it shifts a pseudo-random pattern through every
chain, compares each flop with the bit expected at its place in the chain
description, gives one capture edge, and compares the bits shifted out with
the values that the flops captured. The tester edges are those of the
interface specification: the top region at 0 ns and partition k at
``8(k+1)`` ns of each 40 ns period. The top is checked with its partitions
stood in by a stub, since their chains are checked at their own level.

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

The mutant-survivor check copies ``rtl/`` once clean and once for each patch
of ``MUTANT_SURVIVORS`` (``tests/cases/mutants/config_write_hold.diff`` and
``lane_operand_valid_reset.diff``, mutants 8 and 12 of the top's draw) and
applies the patch. Each patch makes the change that the sign-off command's
mutated netlist makes, in that one instance; where the module has other
instances, a parameter that the patched top passes down selects it. It builds
the block bench around each copy with ``tb/port_trace.sv``, which writes every
output and input of the block at each falling edge of ``clk_fit`` and
``clk_apb`` and the resets at each change, and with
``tests/cases/mutants/probes.sv``, which writes the mutated registers and the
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
seeds it makes 1,056 comparisons and takes about 7 minutes on four cores.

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
Scan shift                Top netlist with one flop's scan input tied low
Unknown outputs           RTL in which ``cand_ready`` loses its reset
Flat timing               Partition parasitics with every capacitance 200 times larger,
                          and a missing parasitics file
Idle power                The peak run's activity in place of the idle window's
IR drop                   20 W drawn by each partition from the top's grid
Test clock stagger        One partition's test clock 3 ns late at its registers
Scan chains               Top chain description with two flops swapped at a chain's head
Hold buffers              Top layout with its smallest buffers made delay cells
Equivalence               Routed partition netlist with one AND gate made an OR gate
Mutant survivors          Mutant 19 of the top's draw (``u_sync_request``'s output never
                          reset), which the ``test_mode`` run catches, one seed; the check
                          must find ports that differ in the ``test_mode`` run
========================= ===============================================================
