Closure on the pull-metric engine
=================================

After the top's closure, the partition still missed its latency (110 cycles
against 90) and three own checks failed at the top: stagger (5.752 ns against
6 ns), flat timing (-0.213 ns on ``trk_data[98]``) and IR drop at 1.25 times
the peak load (1.427% against 1.0%). The top's mutants stood at 22 of 30. This
record follows the changes that closed them and the clean build that judged
the result.

Pull metric and latency
-----------------------

The pull test ranked hits by ``r * div(r, d)``, which needed a reciprocal of
every d after each downdate (13 cycles a pull test). The interface
specification now ranks them by the log-domain metric ``2 L(|r|) - L(d)``, and
the model, the cases and the engine follow it. The run record *Engine revision
for the pull metric* gives the engine's side: 84 cycles from pin to pin, 25
cycles a rejection, 49,738 logic cells. Two of the top bench's rounding probes
still held tracks of the old metric; ``model/rounding_probes.py`` now writes
them from the model, and a model self-test fails when the table and the model
disagree.

Stagger
-------

The test stage spaced the test clocks at their ports, but the func ECO
repairs the test clocks' port nets as data, and on the committed layout
partition 0's edges came 1.1 ns after partition 1's. The test-mode ECO now
measures every gap through the partitions' views after all func repairs and
puts delay cells at the ports of the later regions until the closest pair is
6.8 ns apart. A first version stopped at 6.43 ns, because delaying one region
narrowed the next gap; delaying a run of regions at once removed that. Cells
put in after the test mode's hold repair left the scan inputs 0.429 ns short
of hold, so the balance now comes first, is routed and extracted, and the
repair follows. On the clean build the ECO read::

    flow: closest test clock edges 6.089 ns apart, clk_scan_p1 to clk_scan_p2 at slow
    flow: 4 delay cells at the test clocks' ports
    flow: closest test clock edges after routing 6.844 ns apart, clk_scan_p1 to clk_scan_p2 at slow

Flat timing
-----------

Flat timing counts the output budgets from the mean clock arrival of every
register, and the partitions' registers put that about 0.8 ns before the
top's own. The func ECO's setup repair now times ``cand_ready`` and the track
outputs with extra budget (``output_margin`` in the top's constraints, zero for
sign-off). A margin of 0.4 ns left ``cand_ready`` at -0.093 ns flat; 1.0 ns
gave +0.109 ns on the old partition and +0.083 ns on the clean build.

Power grid
----------

The project's IR map put the worst drop at the far ends of the trunks that
had one tap: VSS in the north-east, VDD along the south edge, both about
3.2 mm from a tap. Moving the one-tap trunks' taps only moved the spot (VDD
1.448%). Wider straps and trunks (22 and 28 um) broke global routing in the
west channel (GRT-0116, 335 nets against 247 tracks). Six trunks at fifths of
the die width, three a rail, each with a tap at both ends, kept the six taps
a rail and the alternation:

============================== ========== =========== ============
Grid                           Peak, VDD  Peak, VSS   Shift
============================== ========== =========== ============
Eight trunks at sevenths       1.417%     1.427%      0.471%
Same, taps moved               1.448%     1.292%      not run
Six trunks at fifths           0.596%     0.531%      0.160%
Six trunks, clean build        0.615%                 0.158%
============================== ========== =========== ============

The first three rows are on the previous partition; sign-off's grid and ir
groups passed on the third.

Mutants
-------

Two bench additions, written from the specification by someone other than
the RTL's author, took the top from 22 to 26 of 30 (85% needed): a
``test_mode`` run that fits on the test clocks and pulses the fit reset just
after a THRESH or GUARD write, and a lone two-rejection candidate through each
partition in the ``peak`` run, timed against the specification's latency
budget (89 cycles measured against 91). The test plan gives the reasons why
the four survivors change no port.

Clean build
-----------

One ``make signoff`` on a clean clone of ``f4a4789`` with an empty build
folder, and the top's whole run with ``--record`` on that build from
``809159c``, whose changes against it are the bench, the test plan and
``signoff/pending``:

=============================== ================= =================
Figure                          Before            After
=============================== ================= =================
Partition latency               110 cycles        84 cycles
Partition sign-off              OPEN              PASS (29 checks)
Top sign-off                    OPEN              PASS (29 checks)
Top setup, hold (ns)            +0.061, +0.088    +0.306, +0.098
Top sign-off IR drop            0.643%            0.556%
Partition setup, hold (ns)      +0.111, +0.084    +0.080, +0.077
Top mutants                     22 of 30          26 of 30
Own check, stagger (slow)       5.752 ns          6.627 ns
Own check, flat setup (slow)    -0.213 ns         +0.083 ns
Own check, IR at peak, top      1.427%            0.615%
Own check, idle power           10.59%            10.97%
=============================== ================= =================

The clean build's own checks gave 9 passed, 0 failed, and
``make own-checks-selftest`` on the same build saw each of the nine fail on
its bad input, as it must. The top's run inside
``make signoff``, on the bench of ``f4a4789``, failed only record (the
figures had moved) with its mutants open at 25 of 30; the whole run with
``--record`` on the final bench passed every check and wrote the figures
into ``runs/signoff.csv``. The partition's whole run inside ``make signoff``
passed with the figures that a ``--record`` run on the same revision had
written::

    SIGNOFF PASS fit_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS gafftopsail: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both runs were made in a clone outside the project's usual place, where the
lock check has no locked limits to compare with and reads not applicable;
the lock check passes in the working tree. Not run: the
kit's extra DRC rules and density (as before).
