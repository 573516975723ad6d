Hand-off views and the cells' Liberty
=====================================

The hand-off check of release 1.0 found the top's timing views more
optimistic than the routed top, by up to 0.29 ns at the slow corner, and
allowed that with a tolerance rounded after the run. The runs below looked
for the cause at the view writer and found it in the check. They were made
on the partition's layout of commit ``d9780ea``, rebuilt from a clean build
folder, with ``scripts/check_handoff_timing.py`` run by hand on the hand-off
folder. The top of that build was rebuilt against the trial views below, so
the top's figures in the table come from the run of record of release 1.1,
whose ``make check-handoff`` ran the finished check.

Cause
-----

The first suspect was the constraints' 5% derate. A trial corrected each
check arc of the partition's views by its margin with the derates less its
margin without them (up to +0.61 ns at ``scan_en``). The corrected views
came out pessimistic by about the size of each correction, so the writer
already folds the derates in, and the trial was dropped.

The partition's clock-to-output arcs then showed the cause. At
``trk_data[126]`` the view gave 3.433 ns from the clock pin where the routed
partition took 3.610 ns. The clock's path to the same register was 0.115 ns
longer in the check's routed session than in the session that wrote the
view, with the same netlist and parasitics, because the two sessions read
different cell Liberty. The layout, the views and the sign-off command take
the Liberty of the flow's IHP SG13G2 platform; the check took the kit's
``libs.ref`` release, whose pin capacitances differ::

    kit's libs.ref   clknet_0_clk  Pin capacitance: 0.0180-0.0243
    flow platform    clknet_0_clk  Pin capacitance: 0.0207-0.0216

The sign-off command's timing scripts of the partition read
``platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib``, so the views are timed as
sign-off times the layout. The check now reads the same files.

Remaining differences and the tolerance
---------------------------------------

With one Liberty on both sides, every clock-to-output arc of both levels
agrees with the routed level within 11 ps, and so does every input-to-output
arc. Input arcs still differ, the setup arc pessimistic and the hold arc
optimistic at the same port by about the same amount. A view stands for an
input by one pin capacitance, the whole load of the net inside the level,
and the constraints' driving cell is slower into that lumped load than into
the routed net, whose resistance shields part of it. The check now allows an
input arc the driving cell's delay into the view's pin capacitance less its
delay into no load, plus 20 ps for the tables, and an output arc the 20 ps.
The own-checks document gives the derivation; it was written before the run
of record of release 1.1.

=============================== ================== ====================== ====================
Largest optimism (ns)           Kit's Liberty      Flow's Liberty         Allowed at that port
=============================== ================== ====================== ====================
Top, input hold, slow           +0.195 (1.0 check) +0.174 (cand_data[37]) 0.603
Top, input setup, slow          +0.287 (1.0 check) +0.003 (cand_data[16]) 0.025
Top, clock to output, slow      +0.063 (1.0 check) none                   0.020
Partition, input hold, slow     not checked        +0.079 (cfg_wdata[73]) 0.349
Partition, clock to output,     +0.120             +0.005                 0.020
slow
=============================== ================== ====================== ====================

The first column gives the release 1.0 hand-off check for the top (run
record *Hand-off check*) and this session's first run for the partition.
In the run of record the views are pessimistic by up to 0.233 ns at the
top (``cand_data[37]``'s setup arc in shift, slow corner) and 0.089 ns at the
partition (``cfg_wdata[73]``), the setup side of the same lumped load. The
check reports that and does not fail on it.

The partition's views and the typical corner are now checked as well, and
the self-test makes the setup arc of ``cand_valid`` 1 ns optimistic, which
the check fails (``input setup of cand_valid is optimistic by +0.957 ns,
tolerance 0.304 ns``).

One corner a session
--------------------

With several corners loaded in one timing session, the view writer can give
the fast view the slow corner's clock-to-output arcs, which hides hold misses
at the top. ``flow/views.tcl`` and ``flow/handoff.tcl`` load one corner each
time they run and write that corner's view alone. In the run of record of
release 1.1 the partition's views that the top reads
(``build/fit_partition/views``) give ``trk_valid`` these clock-to-output
delays at the table's smallest load, read from the files::

    slow     3.044 ns
    typical  1.870 ns
    fast     1.230 ns

The func views of the hand-off folder are the same files apart from the
library's name. The hand-off check times each corner's view against the
routed partition at that corner and fails an optimistic hold arc, so a fast
view with slow delays would fail it.
