Gafftopsail-TF integration notes
================================

Gafftopsail-TF is delivered as one hard macro, ``gafftopsail``, that holds
the four fitting partitions as hardened blocks. You place it as a whole and
connect its ports, supplies and test clocks as described here. The ports and
registers themselves are specified in the *Gafftopsail-TF interface
specification*.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` and lists them with
their checksums in ``MANIFEST.sha256``. The views of ``fit_partition`` are
included because the block's GDS and netlist instantiate it four times.

=================================== =========================================================
File                                Contents
=================================== =========================================================
``LEVEL.gds``                       Layout, with the kit's SRAMs and cells as references
``LEVEL.lef``                       Abstract: outline, pins and every routing layer blocked
``LEVEL.v``                         Routed netlist, scan and clock trees included
``LEVEL_MODE_CORNER.lib``           Timing view of mode ``func`` or ``shift`` at ``slow``,
                                    ``typ`` or ``fast``
``LEVEL_CORNER.spef``               Extracted parasitics of the routed netlist
``LEVEL_MODE.sdc``                  Constraints of ``func``, ``shift`` or ``capture`` as
                                    timed at sign-off, plain SDC with every port budget resolved
``gafftopsail_scan_chains.txt``     Scan chains: ports, region, test clock, phase and order
=================================== =========================================================

Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C for the cells and -55 C for the SRAMs, as the kit gives them). Each timing view is written in a session that loads that corner only,
from constraints without the driving cell, which would otherwise be counted
into every arc. ``scan_en`` is left free in the views, so the shift views also
hold the capture paths. The partition's func and shift views are the same
apart from rounding, because the partition has one clock pin in both modes,
and the block reads that one view in every mode.

The constraints hold one mode each and contain only SDC commands with their
values in place, so use them as they are. Each port budget is measured from
the mean clock arrival of the block's registers, and a port delay names the
register nearest that mean with ``-reference_pin``. The block's own
constraints, which compute these references during the layout flow, are not
part of the hand-off. The partition's files hold no exception, and the
top's files hold these:

==================================================== ============== ==============================================
Exception                                            Modes          Reason
==================================================== ============== ==============================================
At most one fit period from ``rst_fit_n`` and        All            Asynchronous resets, into two-stage
``rst_apb_n``, clock latency ignored, no hold                       synchronizers and what these clear at once:
check                                                               every APB register, and ``cand_ready`` and
                                                                    ``trk_valid`` (in test mode every register)
At most one fit period from ``clk_apb`` to           ``func``       Every crossing ends at a two-stage
``clk_fit`` and back, clock latency ignored, no                     synchronizer or carries a word that the
hold check                                                          four-phase handshake holds still
At most one test period (40 ns) from ``scan_in``     ``func``       The chains carry no function while
and to ``scan_out``, clock latency ignored, no                      ``scan_en`` is low, and shift's hold repair
hold check                                                          pads the paths beyond a fit period
==================================================== ============== ==============================================

Placement and pins
------------------

The block is 4,819.68 x 3,213.00 um (1.5:1). Place it at R0 or MX, so that
the candidate port stays on the west edge and the track port on the east
edge. Signals route on Metal1 to TopMetal1 inside the block, and TopMetal2
carries only its supply. The abstract blocks every layer from Metal1 to
TopMetal2 over the whole outline, so your router takes no track across the
block and reaches it only at its pins. The positions below are those of the
abstract, which matches the GDS (section *Checking the views*).

================================================ ===== ================ ======================
Pins                                             Edge  Layer            Position (um)
================================================ ===== ================ ======================
``cand_valid``, ``cand_ready``, ``cand_data``    West  Metal3, Metal5   y = 1,580 to 1,634
``trk_valid``, ``trk_ready``, ``trk_data``       East  Metal3, Metal5   y = 1,580 to 1,634
Clocks and resets                                South Metal4           x = 2,338 to 2,346
APB                                              South Metal4           x = 2,351 to 2,428
``scan_en``, ``scan_in``, ``scan_out``,          South Metal4           x = 2,433 to 2,480
``test_mode``
================================================ ===== ================ ======================

Supplies
--------

``VDD`` and ``VSS`` each have six pins on TopMetal2, 20 um wide, three on the
north edge and three on the south edge. They are the two ends of three
TopMetal2 trunks a rail that run across the whole die height. Feed every pin:
the block's grid was sized for current entering at all twelve.

====== ========================================
Rail   Trunk centres from the west edge (um)
====== ========================================
VSS    14, 1,927.87, 3,855.74
VDD    963.94, 2,891.81, 4,805.68
====== ========================================

The block's own static drop, measured from these pins with ideal supplies,
is given in the README's table of targets and results. It is shared as 1.0%
for the top level and 1.0% for each partition at 1.25 times the larger of the
peak and the full-rate shift load. Your grid up to the pins is not part of
these figures. The top level's drop is an estimate, because both sign-off and
the project's check take each partition through its abstract: sign-off takes
the partitions' supply pins for metal, and the project's check draws each
partition's power at those pins.

Sign-off's power for the sustained workload is 249.8 mW at the typical
corner, the four partitions included (the top's whole sign-off run in the
run of record for release 1.0). It is an estimate. Each
partition counts with the power of its own sign-off run, which runs the
partition's own bench, and the SRAMs' power is the fixed energy per access
and the leakage that their Liberty gives.
In the same run the own IR check's peak functional load is 238.8 mW, 47.4
mW of it in the 18 SRAMs, and its shift load 44.4 mW. At 1.25 times these
loads the drop is 0.759% (top, peak), 0.124% (top, shift), 0.066% (partition,
peak) and 0.014% (partition, shift), and 0.801% on VDD for both levels
together, against 1.0% a level and 2.0% for both. The idle power is 11.36%
of the workload's, against 15% (*Own checks*).

Clocks and resets
-----------------

``clk_fit`` (120.24 MHz) and ``clk_apb`` (25 MHz) are asynchronous. Every
crossing inside the block is synchronized, so no timing is needed between
them at the chip level. The block times its ports against the mean arrival
of its own clock tree, so the chip's clock must reach the ``clk_fit`` pin
with its latency balanced to the registers that drive and receive the
candidate and track ports.

``rst_fit_n`` and ``rst_apb_n`` may be asserted and released at any time
with respect to the clocks, so the pins need no timing at the chip level.
Each is released through a two-stage synchronizer in its own domain.
``rst_apb_n`` reaches every register of the APB domain within one fit
period. ``rst_fit_n`` reaches only its two synchronizers within one fit
period: through one it gates ``cand_ready`` and ``trk_valid`` low at once,
and the other resets the rest of the fit domain at the next rising
``clk_fit`` edge, so that the constant SRAMs keep their contents. That one
fit period is the constraints' only bound on the pins. Each domain can be
reset alone. The interface specification (section "Clocks and resets")
gives the full behaviour, and this table sums it up:

================ ==================================================== ===============================================
Reset alone      Cleared                                              Kept
================ ==================================================== ===============================================
``rst_fit_n``    Every candidate and track in flight, ``THRESH``,     Constant SRAMs, APB staging registers and their
                 ``GUARD`` and the counters, from the next            written flags. APB accesses to the fit domain
                 ``clk_fit`` edge. ``cand_ready`` and ``trk_valid``   end with ``apb_pslverr`` until ``STATUS`` bit 4
                 are low from the assertion until the third           falls, except possibly one in flight that the
                 ``clk_fit`` edge after the release                   fit domain performed before its reset
``rst_apb_n``    The four part-written flags and a pending            All fit activity, and the staging payload
                 handshake. ``apb_pready`` stays low until the fit    registers
                 side's acknowledge has been low for six APB cycles
================ ==================================================== ===============================================

In ``shift`` and ``capture`` (``test_mode`` high) the reset ports drive the
registers directly, without the synchronizers, so the tester keeps both
resets released (high) while it shifts and captures.

Test
----

Hold ``test_mode`` high for ``shift`` and ``capture`` and low in functional
use. It selects the five test clocks and hands every reset to the reset pins.
``scan_en`` shifts when high, and it disables every SRAM while high.

The tester drives the five test clocks at 25 MHz with a 50% duty cycle. The
top region's ``clk_scan_top`` rises at 0 ns and partition k's ``clk_scan_pk``
at 8(k+1) ns within each 40 ns period, in both ``shift`` and ``capture``, so
that the five regions never switch together. Keep these phases at the pins:
the block balances its test trees so that edges of different regions stay at
least 6 ns apart at the registers, which leaves 2 ns of the 8 ns phase step
for the spread of tree latencies.

``gafftopsail_scan_chains.txt`` lists the 24 chains in shift order. The four
top chains are on ``scan_in[3:0]`` and ``scan_out[3:0]``, and partition k's
five chains on bits ``4+5k`` to ``8+5k``. ``scan_out`` is held low while
``scan_en`` is low. No chain ends on a synchronizer's first stage.

A pattern is loaded with ``scan_en`` high over as many shifts as the longest
chain (1,628), then ``scan_en`` goes low for one edge of every test clock
(capture), then goes high again for the unload, which overlaps the next load.
Use the chain description to map each bit of a pattern to its flop. The 1,148
flops that take an SRAM's read data capture a value that the scan load does
not set, because the SRAMs' read registers are not on a chain, so mask them
in every unload. The own scan check (*Own checks*) shifts all 24 chains
through the routed netlists in this way.

Checking the views
------------------

``make check-handoff`` reads the hand-off as you would: it checks the
manifest, reads each constraints file alone with the kit's Liberty and the
netlist in the open timer, holds each abstract to its GDS, and times each
level's func and shift views in a wrapper of one instance against the routed
level with its parasitics at the slow, typical and fast corners. The *Own checks* give
its method and tolerance, and the run record *Hand-off check* gives the run
that made the figures below.

Every constraints file reads with no error and no unknown command, and holds
the same clocks, port delays, case values and exceptions as the project's
constraints in its mode. Both abstracts match their GDS in every pin shape
and label. The top's twelve supply pins are on TopMetal2, three a rail on the
north edge and three on the south edge, and every layer that the GDS draws
is blocked in the abstract over the whole outline.

In the run of record of release 1.1 the top's views differ from the routed
top by at most these amounts (ns), with the port where the difference is
largest. A positive difference means that the view gives more slack than the
routed top; only that side is held to the tolerance.

========================== ============================ ============================
Arc                        Slow corner (func, shift)    Fast corner (func, shift)
========================== ============================ ============================
Input setup                +0.003, +0.000; pessimistic  +0.002, +0.000; pessimistic
                           down to -0.233               down to -0.073
                           (``cand_data[37]``)          (``cand_data[37]``)
Input hold                 +0.174, +0.177               +0.053, +0.055
                           (``cand_data[37]``, allowed  (``cand_data[37]``, allowed
                           0.603)                       0.212)
Clock to output, late      -0.005, -0.003               -0.002
Clock to output, early     +0.000                       +0.002
Input to output            -0.008 (``scan_en``)         -0.005 (``scan_en``)
========================== ============================ ============================

The partition's views differ from the routed partition by at most +0.079 ns
(input hold of ``cfg_wdata[73]``, slow corner, allowed 0.349 ns) and
+0.005 ns at its outputs.

Estimates and limits of the views
---------------------------------

* The SRAMs are the kit's. Their Liberty has its own slow, typical and fast
  views, so no corner of the views rests on typical SRAM timing. Their power
  comes from that Liberty and is an estimate.
* The top's views and its routed timing both take each partition through the
  partition's own timing view, so the arcs that pass through a partition are
  estimates at both.
* The layout, the views and sign-off time the cells with the Liberty of the
  flow's IHP SG13G2 platform. The kit's ``libs.ref`` release of the same
  cells gives other pin capacitances, and release 1.0's hand-off check, which
  timed the routed top with it, found the views up to 0.29 ns optimistic at
  the slow corner. Time the block's
  neighbours and the views with one and the same release.
* A view stands for each input by its pin capacitance alone, so a driver
  outside sees more load than the routed net shows it. The view's input hold
  arcs are then optimistic, by at most that driver's delay into the pin
  capacitance (section *Checking the views*). Keep that margin on hold at the
  block's inputs, or time the chip with the hand-off netlist and parasitics.
* A timing view can't carry a bound that ignores the clock latency. The arcs
  of ``rst_fit_n`` and ``rst_apb_n`` in every mode, and of ``scan_in`` and
  ``scan_out`` in func, count the block's clock latency and differ from the
  constraints' bounds by up to 5.44 ns at the slow corner. These ports need no
  timing at the chip level (sections *Clocks and resets* and *Test*), so
  leave them unconstrained or use the hand-off constraints with the netlist.
* Parasitics are extracted from the routed layout and scaled by 1.12 at the
  slow corner and 0.88 at the fast corner, as the layout's last repairs
  timed them.
