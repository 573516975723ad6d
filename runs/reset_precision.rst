Reset crossings and downdate precision
======================================

Three faults of release 1.1 were mended in one layout: two in the way a fit
reset reaches logic that must keep its state, and one in the fit's arithmetic.

The fit reset and the APB slave
-------------------------------

Both synchronizers of the APB slave that carry fit-domain signals were
cleared by the fit domain's synchronized reset, which falls at once with
``rst_fit_n``. Their outputs feed the next state of ``state``, ``request``,
``apb_pready`` and ``apb_pslverr``, so an assertion just before a ``clk_apb``
edge could split those registers: an access could end without an error and
read 0, or the slave could wait for an acknowledge that never came, or the fit
side could take a request a second time after the release. No simulation of
the RTL shows this, because each register takes its own D in its own setup
window.

Both synchronizers are now cleared by the APB reset alone. The fit side's
state comes across as data: ``u_config_regs.active`` is low from the fit
domain's reset until 25 ``clk_fit`` cycles after its release, and passes a
two-flop synchronizer on ``clk_apb`` to give ``STATUS`` bit 4. The fit side
takes no request while it is low, and 25 cycles are more than the APB side
needs to see the drop, refuse the access and withdraw the request, so a reset
shorter than a ``clk_apb`` period is seen too. The other direction was already
clean: the APB reset reaches the fit domain only through the request's
synchronizer. The top's crossing entry that said the fit reset reached nothing
else in the APB domain is gone, and ``u_config_regs.active`` joins the
synchronizer entry. The sign-off crossing check passed on the trial layout
(10 of 10 items).

The fit reset and the constant SRAMs
------------------------------------

``memory_enable`` and ``memory_write`` in ``constant_store`` were cleared
asynchronously, so a fit reset could drop ``A_MEN`` and ``A_WEN`` inside the
macros' setup and hold window (about 0.8 ns at the slow corner), about one
mid-traffic reset in sixteen for a partition, and the kit does not say what
the macro then does to the addressed word. The partition's constraints also
timed ``rst_n`` as a synchronous input, which held for its release only.

The fit reset synchronizer's second stage now takes the assertion on the next
``clk_fit`` edge instead of at once, so the fit domain, the partitions' pins
and every SRAM pin change only on clock edges, and the partition's input
constraint is true of both edges. The two SRAM controls also take the reset
in their D logic, so their path from the reset is timed to ``A_CLK``. A second
synchronizer, asserted at once, gates ``cand_ready`` and ``trk_valid`` low
from the assertion itself, as the interface specification requires. In test
mode that gate is held open, since the reset port then clears the registers
directly.

A first trial of the top built before that last point failed shift timing by
12 ns: in test mode the gate made a path from ``rst_fit_n`` to both outputs,
bounded to one fit period less the 16 ns output budget, and the test-mode ECO
that tried to mend it left func setup at -1.14 ns on the candidate inputs.
With the gate open in test mode the top's flow ended at +0.419 ns.

Downdate precision
------------------

The interface specification's downdate forms ``d[i] - rnd(hg[i] * hgd[i], 11)``,
a difference of two nearly equal values when the removed hit explains most of
hit i's residual. The next downdate divides by that d, so its error of
several LSB grows by about ``V / d``. In the failing candidate of sector 32
(now in the guard set and in the model's self-tests) layer 4's d fell from
1,390 to 25 where the exact value is 19.4, the second pull test rejected
layer 4 through it, and the track came out with status 0 and 5.1 standard
deviations off the least-squares fit of its hits on p2.

Extra fraction bits in ``g`` and ``hg`` (4 and 6 bits, tried in the model)
did not reduce the deviations, so the error does not come from those two
roundings alone. The mend detects the loss instead: where the updated d is
less than a quarter of the d it replaces, it is written as 0, so the hit is
guarded and the track has status 2. The engine compares the saturated result
with the old d before it writes it. The threshold was chosen from
``make precision-study`` on its 200,000 candidates (the specification's
verification section):

================================ ========= ============== ============== ===================
Rule                             Status 2  Worst, one     Worst, two     Over 3 sd, one and
                                           rejection      rejections     two rejections
================================ ========= ============== ============== ===================
None (release 1.1)               66.3%     9.76 sd        3.74 sd        0.181%, 0.177%
d below 1/8 of its value         73.1%     3.95 sd        3.26 sd        0.011%, 0.098%
d below 1/4 of its value         79.8%     0.89 sd        0.42 sd        none
================================ ========= ============== ============== ===================

A first form of the rule compared ``hg[i] * hgd[i]`` with ``1536 * d[i]``
beside the update's adder, exactly the same test before rounding. It cost
16,600 um2 of cells in the partition (a 48-bit three-input sum in each of the
eight multipliers), which took the placed partition to 50.1%, over the
floorplan check's 50%. Comparing four times the saturated result with the
old d costs 5,995 um2 and placed the partition at 49.8%; its study figures
differ from the first form's by a few tracks (159,604 against 159,629 with
status 2, the same worst deviations).

The quarter rule keeps every status-0 track within 1.0 standard deviation,
which is now the specification's limit, at the price of 13.5 points more
status-2 tracks in this population. ``make precision-study-selftest`` runs the
study with the rule off and sees it fail.
Layout trials
-------------

The flow takes both levels from synthesis to GDS in about 12 minutes, so each
change was judged on a full layout and sign-off's slack check before the run
of record:

============================== ============== ============== ==========================
Build                          Partition      Top            Found
                               setup / hold   setup / hold
============================== ============== ============== ==========================
Reset repair, port gate used   not timed      shift -12 ns   rst_fit_n reached both
in test mode too                              (flow)         outputs in test mode
Port gate open in test mode,   +0.020 /       +0.536 /       crossings 10 of 10 pass
product compare, lost flag     +0.079         +0.083
Product compare, d written     +0.416 /       not built      placed at 50.1% (CI
as 0                           +0.078                        floorplan check)
Compare of the saturated d     +0.040 /       +0.590 /       placed at 49.8%; top
                               +0.082         +0.096         electrical 28 of 28 with
                                                             the ECO's margin
============================== ============== ============== ==========================

Slacks are sign-off's slack check on the build, except where marked (flow).

A first run of record of the product-compare form (commit ``d00d804``) was
stopped after its partition run: that passed every check but the record
(the figures had moved, as expected), and its top failed the electrical
check on one pin at 300.6 fF against 300 fF. The ECO now keeps 5% of each
capacitance limit in hand, and the floorplan check in CI failed the placed
partition at 50.1%, which led to the cheaper compare.

Run of record
-------------

The run of record took the steps of one ``make signoff`` of commit
``5c47de9`` from a fresh clone with an empty build folder: both layouts, the
hand-off views, the sign-off command's whole runs of both levels with
``--record`` (the design changed, so they wrote ``runs/signoff.csv`` instead
of comparing it), and ``make own-checks``. Excerpts::

    PASS  crossings    4 of 4 items passed, 105 s
    PASS  slack        63 of 63 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 439 s
    PASS  drc          3 of 3 items passed, 648 s
    PASS  lvs          11 of 11 items passed, 661 s
    SIGNOFF PASS fit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  crossings    10 of 10 items passed, 37 s
    PASS  electrical   28 of 28 items passed, 97 s
    PASS  slack        66 of 66 items passed, 98 s
    OPEN  mutants      1 of 2 items passed, 548 s
            note: survivors were not tried for differences that no output uses: the design is too large
    SIGNOFF OPEN gafftopsail (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

=============================== ============== ============== ============== ==============
Figure                          Partition 1.1  Partition 1.2  Top 1.1        Top 1.2
=============================== ============== ============== ============== ==============
Logic cells at synthesis        50,277         52,227         13,083         13,133
Setup slack, slow (ns)          +0.237         +0.040         +0.133         +0.590
Hold slack (ns)                 +0.074         +0.082         +0.084         +0.096
Cell area (um2)                 1,056,266      1,058,450      505,176        486,134
Power, workload (mW)            56.1           55.8           249.8          248.1
Static IR drop (sign-off)       0.175%         0.104%         0.570%         0.547%
Coverage, lines and branches    99.1, 97.3%    99.3, 97.4%    99.2, 97.8%    99.3, 98.0%
Mutants, all and control        28/30, 17/20   28/30, 17/20   24/30, 18/20   25/30, 18/20
Verdict                         PASS           PASS           OPEN           OPEN
=============================== ============== ============== ============== ==============

The top's mutant survivors are 6, 10, 12, 20 and 21 and control 102 and 105.
Mutant 20, the request synchronizer's output never reset, was caught on the
release 1.1 sources by the ``test_mode`` run; with the fit side inactive for
25 cycles after a reset it reaches nothing, so no test can catch it and the
command cannot prove it, and the count rose only from 24 to 25.

``make own-checks`` on the same build gave 10 passed and 1 failed, in
42 min; the run took 1 h 17 min in all::

    check_xprop: PASS layout: cand_ready, trk_valid, apb_pready, apb_pslverr, scan_out known from the reset on, limit 0 unknown samples
    check_flat_timing: PASS setup func_slow worst slack 0.039 ns, limit 0
    check_flat_timing: FAIL hold func_slow worst slack -0.013 ns, total negative slack -0.019 ns, limit 0
    check_flat_timing: PASS hold func_fast worst slack 0.019 ns, limit 0
    check_idle_power: PASS idle cells draw 10.98% of the workload's, limit 15%
    check_ir: PASS gafftopsail peak: 0.773% of the supply, limit 1.0%
    check_stagger: PASS shift slow: regions at least 6.613 ns apart (clk_scan_p1 to clk_scan_p2), limit 6.0 ns
    check_hold_buffers: PASS gafftopsail: hold buffers 4.66% of cell area, limit 10%
    check_mutant_survivors: PASS: ports equal in 1056 of 1056 comparisons

The flat hold miss lies on two candidate inputs into the distributor's
registers (``cand_data[93]`` to ``extra_data[93]`` at -0.013 ns). Flat
timing measures input budgets from the mean clock arrival of every register,
the partitions' included (4.66 ns here), while the capturing registers at the
top are clocked at 5.68 ns, so those paths, which keep about 0.8 ns of hold in
hand on the top's own budgets, come out short. On a trial build the ECO
repaired the fit inputs' hold with 0.9 ns in hand on the top's budgets: flat
hold became +0.233 ns (slow) and +0.082 ns (fast), the top's hold cells 7.29%
of its area, but sign-off's setup check then failed at the same inputs
(-0.064 ns, ``cand_data[3]`` to ``entry_data[3]``, seven endpoints), since
their setup budget leaves little room. That change was not taken, and the miss
is open. A margin of 0.1 ns left flat hold at -0.005 ns.

Not run on this release: the release check (``signoff run --release``), the
kit's extra DRC rules and full deck (``make drc-extra-LEVEL``, ``make
drc-deck-LEVEL``, ``make drc-deck-edges``) and the strict antenna deck.
