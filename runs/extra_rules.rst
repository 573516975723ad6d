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
