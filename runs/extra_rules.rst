The kit's extra DRC rules
=========================

Both levels' sign-off configurations leave the kit's extra DRC rules out
(``[decks] extra_rules = false``), as the sign-off command's release check
does above 10,000 cells, because they run on one core. They had never run on
either GDS. ``make drc-extra-LEVEL`` now runs them: it writes a copy of the
level's configuration with ``extra_rules = true`` into
``build/signoff-extra/`` and runs the sign-off command's drc check alone on
the level's final GDS, into ``build/signoff/drc-extra-LEVEL``.

Partition
---------

``make drc-extra-fit_partition`` ran on the partition's final GDS, rebuilt
from a clean build folder at commit ``d9780ea`` (the layouts of release 1.0),
beside other work on three cores. It took 88 minutes, of which the drc check
took 5,281 s, and gave no marker::

    PASS  drc          3 of 3 items passed, 5281 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

    deck  ran 862 KLayout rules

Nothing needed a fix. The SRAMs are the kit's black boxes, and the density
rules were not run, because the layouts carry no metal fill.

Top
---

``make drc-extra-gafftopsail`` was started on the top's final GDS of the same
build. The partition's extra rules ran in six pieces; at the top the sign-off
command ran them as one job of the kit's full deck on one core, which grew to
22.5 GB of memory and had written no result after 71 minutes. It was stopped
then, to leave the machine's memory to the run of record of release 1.1,
whose whole runs need much of the machine's 48 GB, so the extra rules have not run
on the top. The top's die (15.49 mm2) is 5.1 times the partition's
(3.03 mm2), and the kit's decks take time in proportion to area, so a run is
estimated at about 7.5 hours on one core (5.1 times the partition's 88
minutes), and needs over 22 GB beside it. The top's main rules pass in every
whole sign-off run.

Top: the full rule set in deep mode
-----------------------------------

The kit's full deck (``sg13g2_maximal.drc``, which holds the extra rules) was
then run outside the sign-off command, by ``make drc-deck-gafftopsail`` (*Own
checks*, *Kit decks outside the sign-off command*): KLayout in the deck's
deep, hierarchical mode with 8 threads allowed, on the GDS that the sign-off
command checked in the run of record of release 1.1
(``build/signoff/gafftopsail/drc/checked.gds`` of that run, given by
``KIT_DECK_GDS``), where each partition stands as a black box. It ran 1 h 36
min, mostly on one core, and peaked at 6.1 GB. The deck ended normally and
named 272 rules; 270 had no marker, and two had eight::

    check_kit_deck: ... KLayout DRC run for maximum ruleSet completed in 5733.59 seconds
    check_kit_deck: rule M3.d: 7 markers
    check_kit_deck: rule M4.d: 1 markers
    FIGURE drc_deck_rules 272
    FIGURE drc_deck_markers 8

M3.d and M4.d are the minimum areas of Metal3 and Metal4 (0.144 um2). All
eight markers lie on the partitions' edges: the seven on Metal3 at x = 2041.8
to 2042.5 um, inside the right edge of the two left partitions (2044.32 um),
and the one on Metal4 at x = 2776.2 um, inside the left edge of the upper
right partition (2775.36 um). Each is the end of a top wire on a partition's
pin, which the black box leaves short. ``make check-area-markers`` measures
each marked polygon in the top's whole GDS (``build/gafftopsail/final.gds``,
with the partitions inside), where wire and pin are one shape::

    check_area_markers: M3.d at (2041.775, 1860.340): polygon of 4.1770 um2 in the whole GDS, minimum 0.144 (ok)
    ...
    check_area_markers: M3.d at (2041.965, 1155.900): polygon of 0.1449 um2 in the whole GDS, minimum 0.144 (ok)
    check_area_markers: M4.d at (2776.215, 1991.755): polygon of 0.1449 um2 in the whole GDS, minimum 0.144 (ok)
    PASS: all 8 markers lie on polygons at or above the minimum

The smallest two polygons, 0.1449 um2, meet the minimum by 0.0009 um2. Its
self-test measures the same markers in the black-boxed GDS, where they come
to 0.058 to 0.104 um2 and fail. The measurement is the project's script and
not the deck: the deck itself has not judged the partitions' edges with the
partitions in place.

The same deck in deep mode on the partition's GDS as sign-off checked it in
the same run of record (``make drc-deck-fit_partition``, SRAMs as the kit's
black boxes) agreed with the sign-off command's flat extra-rules run: 272
rules, no marker, 2 h 08 min, 6.2 GB.

A run of the deck on the top's whole GDS, with the partitions and SRAMs in
place (``KIT_DECK_GDS`` set to ``build/gafftopsail/final.gds``), was started
beside it. It ended with the machine's session before it finished, after
more than 2 h 34 min at 9.2 GB, and left no log. Started again in a later
session, it had run 4 h 26 min, past the estimate of 3 h 45 min, at a steady
9.9 GB on one core, with its log still empty, and it ended with that
session too.

KLayout's Ruby held the deck's printed lines until the end, so the target
now loads ``scripts/klayout_unbuffered.rb`` first and writes each line, with
the time at which it appeared, to ``progress.log``. A third start on the
same whole GDS, at 16:54 on the machine's clock, and a second run on the
partition's GDS beside it (``make drc-deck-fit_partition``, 272 rules, no
marker, 2 h 00 min, 5.7 GB, which agrees with the first) show where the time
goes::

                                      partition    top, whole GDS
    layer derivations, to rule NW.a   40 min       1 h 26 min
    rule NW.a to rule nmosi.b         22 min       1 h 57 min
    rule nmosi.b to the end           58 min       stopped in LU.a

The latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1), which come after nmosi.b,
take 56 of the partition's 80 minutes of rules. Up to nmosi.b the whole GDS
ran the rules at 5.3 times the partition's pace: it holds four partitions,
each in its own orientation (R0, MX, MY and R180), and the top's own cells. At
that pace the run needs about 8 h 30 min, more than a session of the machine,
which lasts eight hours. At 20:17 it had passed 231 of the 272 rules, none
with a marker, and had reached the latch-up rules, which alone would take it
about five hours more. It was stopped at 20:21 and has no result.

Top: the partitions cut to their edges
--------------------------------------

What neither the partition's run nor the black-boxed top's run sees is the
top's shapes beside and over a partition's own. ``make drc-deck-edges``
runs the deck on a GDS that holds exactly that (*Own checks*, *Kit decks
outside the sign-off command*): ``scripts/write_edge_gds.py`` keeps, uncut,
every instance and shape of each partition that touches a band of 40 um
inside its outline, twice the deck's longest reach on the layers that the
design draws (LU.a, 20 um), and all of the partition's Metal5, TopVia1 and
TopMetal1, the layers that the top's straps and wires cross over it. The
top's own shapes, its SRAMs and its cells stay as they are. The steps of the
target were run one by one on the top's whole GDS of the release 1.1 run of
record, before the target was written, with the same script and settings.
The written GDS::

    write_edge_gds: 4 instances of fit_partition cut to a band of 40.0 um (33328 instances and
      11847 shapes kept whole) and to every shape on layers 67,125,126 (247235 shapes)
    FIGURE edge_gds_areas_compared 556
    PASS: 556 areas equal to the whole GDS (a band of 40.0 um in 4 partitions, and layers
      67,125,126 over each), and the top's own shapes

The comparison took 15 min. Written with a band of 20 um and compared as
40 um, the same GDS fails it in 224 areas (``make check-edge-gds-selftest``
shows the same on a small case in CI). The deck, in deep mode with 8
threads allowed, ran 2 h 21 min at 5.9 GB, ended normally and named 272
rules; 269 had no marker, and three had 64::

    check_kit_deck: rule M2.d: 48 markers
    check_kit_deck: rule M3.d: 12 markers
    check_kit_deck: rule M4.d: 4 markers
    FIGURE drc_deck_rules 272
    FIGURE drc_deck_markers 64

They are 16 places, each in all four partitions, and every one lies on the
band's inner edge, 39.7 to 40.4 um inside the outline: a kept wire there
ends on a neighbour that lies wholly inside the band and was left out, so
its polygon is short. ``make check-edge-markers`` carries each marker to the
top cell through its partition's placement and measures the polygon in the
whole GDS::

    FIGURE area_markers 64
    FIGURE area_markers_measured 64
    FIGURE area_markers_below_minimum 0
    PASS: all 64 placed markers lie on polygons at or above the minimum

The whole GDS's polygons measure 0.1449 um2 (52 of them), 0.1549 (4),
0.9416 (4) and 31.59 (4), against the minimum of 0.144. The self-test, ``make
check-edge-markers-selftest``, measures them in the edge GDS, where all 64
fall below it (0.058 to 0.143 um2). None of the deck's markers lies at a
partition's outline: the eight minimum-area markers of the black-boxed run,
at the partitions' pins, are gone once the pins are in place, and the deck
passes every other rule where the top meets the partitions. As before,
the measurement of the 64 is the project's script, not the deck.

The kit's SRAMs
---------------

Sign-off treats the two SRAMs that the design uses as the kit's black boxes,
and the deep runs above did the same. Their own GDS files from the kit were
each run once through the same deck in deep mode, by hand (``klayout -b -r
sg13g2_maximal.drc -rd input=... -rd topcell=NAME -rd run_mode=deep -rd
threads=3``), with this result in the deck's log::

    RM_IHPSG13_1P_256x64_c2_bm_bist   Number of DRC errors for maximum rule set: 0   252 s
    RM_IHPSG13_1P_512x64_c2_bm_bist   Number of DRC errors for maximum rule set: 0   397 s

Both runs exited 0, and each marker database names 272 rules and holds no
marker. These two runs are not a make target.

Strict antenna rules
--------------------

OpenROAD's abstract of a hardened partition carries no antenna values, so a
top net that ends on a partition's gates can break the antenna rule in the
GDS while the router's antenna check passes; the top's flow therefore puts a
diode beside every partition input and beside every gate that a partition
drives. The kit's antenna deck lets a diode anywhere on a net cover all of
it. ``make antenna-strict-LEVEL`` runs a stricter copy, made at run time, that
counts a diode only from the layer that joins it, on each level's whole GDS
from the run of record of release 1.1 (given by ``ANTENNA_GDS``)::

    Level       Rules  Markers  Time      Peak memory
    partition   31     0        32 min    4.1 GB
    top         31     0        65 min    5.5 GB

``make antenna-strict-selftest`` takes the top's 3,589 diodes out of its top
cell (``scripts/strip_diodes.py``) and runs the same deck, which then fails
with 1,282 markers (Ant.b on Metal3 2, Metal4 170, Metal5, TopMetal1 and
TopMetal2 370 each), so the deck sees the nets that the diodes guard.
