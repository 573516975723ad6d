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
