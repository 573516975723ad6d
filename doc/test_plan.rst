Test plan
=========

Two self-checking testbenches verify Gafftopsail-TF at its ports.
``gafftopsail_tb`` drives the whole block through its candidate, track and APB
ports, and ``fit_partition_tb`` drives one ``fit_partition`` through the
partition links, acting as the top. Both are written from the interface
specification alone and never look inside the design. The block bench's runs
of ``tb/run.sh`` also bind two checkers to the partitions' ports inside the
block (*Checkers at the partition ports*). Every fitted track they
expect comes from the reference model through the case sets in
``tests/cases/``, and every track is compared bit for bit.

Running the benches
-------------------

Run every bench run in Verilator from the repository root::

    tb/run.sh

The script builds each bench around ``rtl/files_top.f`` or
``rtl/files_partition.f`` in ``build/tb/``, runs four runs at a time, prints
one line per run with its Verilator run time and reason for failing, and ends
with a summary such as ``16 passed, 0 failed``. You can name runs
(``tb/run.sh idle apb``) or one bench (``tb/run.sh --only partition``), and
point ``TOP_FILES`` or ``PARTITION_FILES`` at another file list, such as a
netlist's. Each log is kept as ``build/tb/top/run.NAME.log`` or
``build/tb/partition/run.NAME.log``.

For the block bench the script also compiles the checkers of *Checkers at the
partition ports*, bound into the block; the partition bench holds its port
checker itself. A run fails unless all its checkers (five in a block run, one
in a partition run) print that they started.

To see that each bench can fail, run ``tb/run.sh --selftest``. It copies a
case set, flips one bit of the first expected track in it, runs the workload
run and the latency run on the copy, and passes only when both end with
``BENCH FAIL`` on a track mismatch.

Every run also runs in the four-state simulator, in which registers and
memories start unknown, with the same bench files and checkers as
``tb/run.sh``: ``make bench-sim`` runs them all and ends with
``simulator: N passed, N failed``, and ``make bench-sim-selftest`` shows the
workload run failing on a corrupted expected track. CI runs both.

The two cell models in ``tb/`` (the clock gate and the clock multiplexer) are
for these scripts only. Sign-off takes its cell models from the library.

How a run is judged
-------------------

A run is selected with ``+test=NAME``. It takes the fit clock's period from
``+period_ns`` (8.3166 ns by default), runs ``clk_apb`` at 40 ns, and holds
the test clocks, ``test_mode`` and ``scan_en`` low. ``+seed=N`` changes the
random choices, and ``+cases=DIR`` reads the case sets from another folder.
The random numbers come from the bench's own generator, so a run makes the
same choices in every simulator.

The block's ``test_mode`` run is the exception. It holds ``test_mode`` high
and ``scan_en`` low from the start, which is the capture mode of the
specification kept up for a whole run. ``clk_scan_top`` runs at 40 ns in
phase with ``clk_apb``, and ``clk_scan_pk`` rises 8(k+1) ns after it, each
with a 50% duty cycle. The block then ignores ``clk_fit`` and ``clk_apb``, but
the bench still times its candidate and track ports by ``clk_fit``, so in
this run ``clk_fit`` follows ``clk_scan_top`` and ``+period_ns`` has no effect.

Both resets are asserted first, 1 ns after the start, and no output is judged
before then. Inputs change 1 ns after a rising edge, and outputs are sampled
at the falling edge, so the benches hold no race with the design in a
zero-delay netlist.

At the block, the APB reset is released before the fit reset. Once
``cand_ready`` has risen, the bench reads ``ID`` and then reads ``STATUS``
until bit 4 reads 0, before its first access to a fit-domain register (the
reset values of ``THRESH`` and ``GUARD``). A read that ends more than 28
``clk_fit`` periods and 160 ns after the release of the fit reset must see
bit 4 at 0.

A run passes when its last line is ``BENCH PASS``. At the first fault it
prints ``BENCH FAIL`` with the reason and the time, raises ``$error`` and
stops. A mismatched track is printed in hexadecimal and field by field next to
the expected one. Every run has a watchdog (3 ms of simulated time at the
block, 2 ms at the partition), and every wait for tracks, APB accesses or
configuration requests has its own cycle limit.

Expected tracks
~~~~~~~~~~~~~~~

The bench pairs each candidate with its track by walking ``cand.hex`` and
taking the next line of ``expect_pK.hex`` for the candidate's partition K. It
fails when the files disagree (a track for another sector, or a file that is
too short or too long). At the block, each candidate taken on the port is
queued for its partition, and each track leaving the block must match the
head of the queue of the partition named by its sector. This checks the
per-partition order and that every track leaves exactly once. A track with no
queued candidate is a duplicate.

The missing set's folder also holds the rounding probes of the block's
``missing`` run: ``probe_cand.hex`` lists the candidates and
``probe_expect.hex`` their tracks in the same order, each ended by a line of
all F. ``make cases`` (``model/gen_cases.py``) fits the candidates listed in
``model/rounding_probes.py`` with the set's constants, ``THRESH`` and
``GUARD``, and writes both files as it writes the set. ``make model-test``
refits them and fails when either file differs from the model, and
``python3 model/rounding_probes.py [FOLDER]`` checks them alone. The bench
fails when the two files differ in length, a track is for another sector, or
a probe is for a sector that the set does not load.

Each probe's track changes when the model drops the rounding of one element
in every downdate and every chi-square of its fit: an element of ``gd``, of
``hgd`` or of ``u``, or ``w[k]``. The option ``--coverage`` of
``model/rounding_probes.py`` lists these elements for each probe and
partition. ``make model-test`` requires every probe to change for at least one
of them, and each partition's probes together to change for every element
that ``COVERED`` in the same file lists for that partition. In every
partition these are all five ``gd`` elements, ``w[k]`` and all eight ``u``
elements. Only a few ``hgd`` elements are covered, because ``r`` moves by
``hg[i] w[k]``, so a dropped ``hgd`` rounding reaches a track through ``d``
alone. ``d`` depends on the constants and the order of removal, not on the
hits, and in the set's sectors such a drop changes a ``d`` that a later step
reads only for the elements below.

========= ==================================== ================================
Partition Probes (sectors)                     ``hgd`` elements covered
========= ==================================== ================================
0         12 (2 and 19)                        None
1         8 (35 and 47)                        ``hgd[0]`` and ``hgd[2]``
2         11 (66 and 91)                       ``hgd[0]``, ``hgd[4]`` and
                                               ``hgd[6]``
3         10 (104 and 118)                     ``hgd[4]``
========= ==================================== ================================

Candidates with fewer than six layers give a fixed track (``p`` and ``chi2``
zero, ``hits`` equal to the mask, status 1) whatever the constants and
thresholds. The benches make such candidates themselves wherever they need
traffic that does not depend on the thresholds, such as across a fit reset,
which returns ``THRESH`` and ``GUARD`` to their reset values, or to fill the
buffers quickly.

Checks at every edge
~~~~~~~~~~~~~~~~~~~~

================================ =================================================================
Where                            Check
================================ =================================================================
Block, track port                ``trk_valid`` stays high and ``trk_data`` unchanged until taken
Block, after the reset acts      ``cand_ready`` and ``trk_valid`` are never unknown
Block, fit reset                 ``cand_ready`` and ``trk_valid`` low from the assertion until
                                 the third rising ``clk_fit`` edge after the release (the first
                                 ``clk_scan_top`` edge in test mode), at each falling edge of
                                 ``clk_fit``. Also 0.5 ns after the assertion, and 0.5 ns after
                                 every edge of ``clk_fit`` and ``clk_apb`` while ``rst_fit_n``
                                 is low
Block, APB                       ``apb_pready`` low during an APB reset, ``apb_pready`` and
                                 ``apb_pslverr`` never unknown after it, ``apb_prdata`` known at
                                 the end of a read without error, every access ends within 400
                                 cycles
Block, APB quiet wait            ``apb_pready`` low after each of the first eight ``clk_apb``
                                 edges that follow the release of an APB reset (six in test
                                 mode), and after each of the first six edges that follow a
                                 commit cut short by a fit reset
Block, APB across a fit reset    A fit-domain access in flight at the assertion of
                                 ``rst_fit_n``, or started while it is low, ends within 16
                                 rising ``clk_apb`` edges. One that takes the handshake ends
                                 with ``apb_pslverr``, unless it was in flight at the assertion
                                 and ends by the fourth rising edge after it. One without the
                                 handshake ends with one wait state, and with ``apb_pslverr``
                                 if it ends after the fourth edge while ``rst_fit_n`` is low
Block, after traffic             ``CAND_COUNT``, ``TRK_COUNT`` and ``REJ_COUNT`` equal the
                                 candidates taken, tracks sent and hits rejected since the fit
                                 reset, and ``PART_BUSY`` is 0
Partition, candidate link        Never more than 256 candidate credits returned
Partition, track link            A track only while the partition holds one of its 4 credits
Partition, configuration link    ``cfg_done`` only for an outstanding request, within 24 cycles
                                 of it, with ``cfg_rdata`` equal to the word that the link last
                                 wrote there
Partition, pulses                ``stat_busy`` high in the cycle before every ``cand_credit``,
                                 ``trk_valid``, ``cfg_done`` and ``stat_tracks``, no pulse after
                                 the first edge of a reset, no unknown control output
Partition, after traffic         ``stat_busy`` falls within 50 cycles, every candidate credit is
                                 back, and the ``stat_tracks`` and ``stat_rejects`` counts equal
                                 the tracks and the rejections that they carry
Block, each partition            The partition rows above but the last, at every edge of the
(``tb/run.sh`` only)             partition's gated clock, in all four partitions
Block, partition clocks          Each partition's clock rises at an edge of ``clk_fit`` exactly
(``tb/run.sh`` only)             when a term of the enable list holds, outside test mode
================================ =================================================================

The partition rows are the checks of ``tb/fit_partition_checker.sv``, which
reads only the ports of ``fit_partition``. The last row's checks run when the
partition bench calls the checker's ``after_traffic`` task, so the block's
runs do without them; there the block's counters stand in for them.

The 24-cycle limit on a configuration request covers the 16 cycles that it
may wait for the constant store, the cycle in which it stalls the engine, and
the pin registers at both ends.

The quiet wait is exact. After an APB reset the two synchronizer stages take
two edges and the acknowledge must then be seen low for six, so an access can
end at the ninth edge at the earliest. In test mode the reset bypasses the
synchronizer, and the seventh edge is the earliest. A commit cut short by a
fit reset ends with ``apb_pslverr`` at some edge, and the next access can end
at the seventh edge after it at the earliest.

An access takes the fit domain's handshake when it reads ``THRESH``,
``GUARD``, ``PART_BUSY`` or a counter, writes ``THRESH`` or ``GUARD``, or
writes 1 (commit) or 2 (constant read) to ``CONST_CMD``. A write to
``PART_BUSY`` or a counter and a read of ``CONST_CMD`` take none. A write of
any other value to ``CONST_CMD`` always ends with ``apb_pslverr``, and the
monitor judges it with the accesses that take the handshake. Edges are
counted from the first rising ``clk_apb`` edge after the assertion, and an
access ends at the rising edge after the falling edge at which ``apb_pready``
is seen high. The fourth edge is the latest at which ``STATUS`` bit 4 can
rise, since the fit domain enters reset at the first or second ``clk_fit``
edge after the assertion and bit 4 reads 1 from the second or third
``clk_apb`` edge after that. The monitor judges by that edge instead of by a
read of ``STATUS``, because such a read would move the accesses that the
``fit_reset`` run places around the assertion. An access that follows a cut
handshake or an APB reset may first wait out the quiet wait, so its wait
states are not counted. The 16 edges cover the entry into reset, the rise of
bit 4, one wait state and a quiet wait of six edges.

Checkers at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/fit_partition_checker.sv`` holds the partition's port checks, the
partition rows of the table above, and nothing else reads them. It samples at
each rising edge of the partition's own clock, and reads there what the
partition itself takes at that edge: its inputs as the sender presents them
and its outputs of the cycle before. Where the clock runs freely, as in the
partition bench, this is what the bench's sampling at the falling edge sees; at
a gated clock it follows the partition edge by edge. The partition bench
instantiates it on its port signals, so the sign-off command runs it with that
bench on the partition's RTL and on its netlists. The checker starts with the
first reset, as it falls or, where the reset starts low, at the first edge,
and prints a line then. A failure prints ``BENCH FAIL`` with the partition's
instance, raises ``$error`` and ends the run, as the benches do.

``tb/block_binds.sv`` binds the same checker into every ``fit_partition``
instance of the block (``bind fit_partition``), and binds
``tb/partition_gate_checker.sv`` into the block. The gate checker reads the
block's ``clk_fit`` and candidate port and, of each partition, only its ports:
the clock pin, ``rst_n``, the three transfers that the top presents, the four
pulses that the partition sends and ``stat_busy``. From them it forms, for
each rising edge of ``clk_fit``, the terms of the interface specification's
section *Partition clock gating* with the cycles that the specification now
states: the registered copy of ``stat_busy`` (its value in the cycle before),
a transfer presented, a candidate that the block has taken and the top not yet
presented, a configuration request presented whose ``cfg_done`` has not been
received, a transfer either way in one of the four cycles before, and the
partition's reset low or released at one of the four edges before. It then
checks that the partition's clock rises at that edge exactly when one of them
holds: the clock stays still when none holds, runs again for the next
transfer, and runs in every cycle that a term covers. In test mode the gates
pass the test clocks and nothing is judged, so the ``test_mode`` run carries
no gate check. A reset asserted in the low phase of ``clk_fit`` counts for the
coming edge, since the gate's latch is then open.

Both bound checkers bind in the same way to the RTL and to a netlist of the top
that instantiates the partition (``TOP_FILES``), and ``tb/run.sh`` fails a
block run in which fewer than five checkers print that they started. They are
not part of the sign-off command's block bench, for two reasons that were
seen, not assumed. Its design check fails a bench that binds into the design:
with a scratch file ``tb/bind_probe.sv`` (a module that prints its instance,
and ``bind fit_partition`` of it; not committed) added to the partition's
bench files, ``signoff run signoff/fit_partition.toml --only design --out
build/signoff/tb-bindprobe`` gave ``fail bench/inside: 1 places where the bench
reaches inside the design: tb/bind_probe.sv:5 bind fit_partition``. And its
mutant check simulates the top as one flattened module (``mutated.v`` holds
only ``gafftopsail`` and the mutant select), so no ``fit_partition`` instance
is left to bind to: the same probe file, compiled into the mutant bench of
``signoff run signoff/gafftopsail.toml --only mutants --out
build/signoff/tb-base`` with the command of ``mutants/bench0/build.log.cmd``,
printed nothing in the ``idle`` run. The bound checks therefore catch mutants
in the project's own runs only.

Block runs
----------

In the tables below, the last column names the findings of the design review
(R1 to R12) and the rules of the interface specification that a run covers.

The constants of a set are loaded over APB (``CONST_DATA0`` to ``3``,
``CONST_ADDR``, then ``CONST_CMD`` = 1) and the first and last words are read
back. ``THRESH`` and ``GUARD`` are then written from ``thresh.hex`` and read
back. Unless a run says otherwise, candidates are offered on every cycle and
``trk_ready`` is high.

=================== =================================================================== =====================
Run                 What it does and checks                                             Covers
=================== =================================================================== =====================
``workload``        The 400 clean candidates of the workload set at full rate. Prints   R1, R2, throughput
                    the cycles per candidate over the middle 60% of the tracks and the
                    lane count.
``peak``            The peak set, two rejections on every candidate. Then one           R12, step 3 and 4,
                    eight-layer candidate with two rejections to each idle partition    latency
                    in turn, which must take at most 95 cycles from its take to the
                    rise of ``trk_valid``. Then partition 3's candidate again, cut by
                    a fit reset 63 cycles after its take (*Mutant 21: a fit reset at
                    C_UPDATE*), and once more alone after the reset, within the same
                    95 cycles.
``one_partition``   Every sector in partition 0. The set at full rate, then with        R4, credits
                    ``trk_ready`` high on 30% of the cycles, then over 300 candidates
                    behind a link stopped for 600 cycles. Each track exactly once.
``backpressure``    1,400 candidates (one in ten from the workload set, the rest with   Track port, R4
                    fewer than six layers) behind a stopped link, which must hold some
                    back, then random ``trk_ready`` and stops of 300 and 400 cycles.
``missing``         The missing set: one or two layers missing, with outliers, and      R5, step 3
                    fewer than six layers. Then the 41 rounding probes of the set's
                    ``probe_cand.hex`` and ``probe_expect.hex``, in the set's
                    sectors. Each probe's track changes when the rounding of one
                    ``gd``, ``hgd`` or ``u`` element, or of ``w[k]``, is dropped in
                    that partition (*Expected tracks*).
``guard``           The guard set, under the watchdog: the five precision cases         R6, steps 1 to 4
                    (*Model self-tests*), candidates in near-singular sectors, then
                    the status probes (*Downdate probes*).
``apb``             APB traffic under full candidate traffic: ``ID`` (also with         R11, APB registers
                    address bits [1:0] set), ``STATUS``, a larger ``THRESH`` and a
                    smaller ``GUARD`` written and read back (the workload set has no
                    rejection and no guarded hit, so its tracks stay as the model
                    gives them), words written to unused sectors and read back, the
                    staging registers read back, a commit with each part missing in
                    turn (``apb_pslverr``, word unchanged), commands 0, 3 and
                    0xFFFFFFFF (``apb_pslverr``), and unmapped addresses (read 0,
                    writes change nothing).
``fit_reset``       A fit reset in mid-traffic with two parts staged, and one that cuts R7, fit reset rules
                    a commit short once its handshake has started, so that the next
                    access waits the quiet time. During each: ``STATUS[4]`` set,
                    accesses to fit registers and commands end with ``apb_pslverr``,
                    the staged parts and flags kept. After each: the candidate held on
                    the port since the assertion is taken in the first cycle
                    ``cand_ready`` is high, an APB access starts in the first APB
                    cycle, ``THRESH`` is 144 and ``GUARD`` 16, the staged word
                    completes with two more parts, the cut commit left the old or the
                    new word, the loaded constants read back unchanged, and traffic is
                    checked without reloading them. Then a fit reset while a track
                    waits on the port with ``trk_ready`` low and a candidate is
                    offered, so that ``trk_valid`` and ``cand_ready`` are both high
                    before the assertion. Then 112 fit resets of 200 ns across single
                    accesses. For a ``THRESH`` write and a commit, the reset falls
                    10 to 40 ns before the access is requested or 0.5 to 350.5 ns
                    after its setup phase starts, in steps of 10 ns. For a
                    ``PART_BUSY`` write and a ``CONST_CMD`` read, which take no
                    handshake, the steps end at 110.5 ns. After each reset
                    ``THRESH`` is 144 and ``GUARD`` 16, a commit that ended without
                    ``apb_pslverr`` has written its word, and one that ended with it
                    left the old or the new word.
``apb_reset``       An APB reset in mid-traffic with two parts staged, and one that     APB reset rules
                    cuts a commit short. Candidates and tracks go on and are checked
                    throughout. After each, the first access starts in the first
                    cycle, the flags read 0 and a commit is refused, the payload
                    registers are unchanged, ``THRESH`` and ``GUARD`` keep their
                    values, the cut commit left the old or the new word, and four
                    new parts commit again.
``idle``            100 idle cycles (``PART_BUSY`` 0), then one candidate to each       R3, gating rules,
                    sleeping partition. Then one candidate with fewer than six layers,  block stages,
                    the same but for its partition bits, to each sleeping partition in  ``PART_BUSY``
                    turn. It must take the same number of cycles from its take to its
                    track through every partition. Then, for each partition, six of
                    its candidates at full rate and a read of ``PART_BUSY`` that
                    starts 10 cycles after the last is taken and must end at least
                    10 cycles before its track leaves the block: the partition's bit
                    reads 1 and the others, idle for 80 cycles, 0. Six rounds in
                    which the output buffer is full of tracks from partitions 0, 2
                    and 3 while four tracks of partition 1 wait in the merger and
                    partition 1 goes idle; then ``trk_ready`` rises. A lost credit
                    would stop partition 1 by the second round. Then a constant
                    write to a sleeping partition, its readback, and a burst that
                    wakes all four.
``test_mode``       The block on the test clocks, with ``test_mode`` high and           R8, test clocks,
                    ``scan_en`` low. The fit side counts its 25 cycles after the        fit reset rules
                    release on ``clk_scan_top``, so at power-up ``STATUS`` bit 4 reads
                    1 for about 1.2 us, and the bench reads ``STATUS`` until it falls.
                    The workload constants are loaded and 120 candidates checked.
                    Then three rounds of 40 candidates, each cut by a 4 ns fit reset
                    8 to 31 cycles after they are queued, while the partitions fit:
                    the reset falls between two edges of every test clock, no
                    candidate taken before it leaves a track, and the rest of the
                    round is fitted as the model gives it. Then ``THRESH`` and
                    ``GUARD`` are each written, and a 4 ns fit reset that falls
                    between two edges of ``clk_scan_top`` follows the end of the
                    write after zero, one and two more edges. Since the write has
                    ended, each register must read its reset value afterwards. Then
                    120 more candidates on the constants kept over the resets.
=================== =================================================================== =====================

Partition runs
--------------

The partition's constants are written over the configuration link, one
request at a time, at the local address ``sector[4:0] * 16 + word``.
``cfg_thresh`` and ``cfg_guard`` are held at the set's values. The ``pull`` run
uses the pull set and the other runs the partition set. The bench
returns every ``cand_credit`` to its count of 256 and returns a
``trk_credit`` for each track after a delay that the run chooses.

=================== =================================================================== =====================
Run                 What it does and checks                                             Covers
=================== =================================================================== =====================
``latency``         The first eight-layer candidate of the partition set that has two   R1, R5, latency,
                    rejections, sent alone to an idle partition. Prints the latency,    schedule,
                    which must be 90 cycles. Then, each alone, a clean eight-layer      contention
                    candidate (38 cycles), a clean one with one missing layer (60),
                    and a clean eight-layer one with a configuration read 3 cycles
                    behind it at the pins (38). Then ten clean eight-layer candidates
                    back to back, whose tracks must be 24 cycles apart from the third
                    on, and ten with one rejection each, at most 52 cycles apart.
``partition``       The whole partition set with 20% gaps, bursts of twelve             Links, credits,
                    candidates with fewer than six layers, credits returned after 1     step 3
                    to 41 cycles and 60 configuration reads interleaved, then the set
                    again at full rate with credits returned at once. The set ends
                    with the five precision cases and the status probes, which
                    the ``cfg`` and ``reset`` runs send too.
``cfg``             The set at full rate under 400 back-to-back configuration           R11, contention
                    requests: rewrites of words in use with the same data, reads of
                    words in use, and writes of new words to unused sectors followed
                    by their readback. Every request must end within 24 cycles and
                    every track must match.
``reset``           ``rst_n`` asserted in mid-traffic with a configuration write in     Fit reset rules
                    flight, then a candidate and a read in the first cycle after the
                    release, a second reset in mid-traffic, and the rest of the set
                    without reloading the constants.
``pull``            The 67 pull probes of the pull set at full rate, at ``THRESH`` 1    Step 4
                    (T^2 = 1/16), where nearly every hit is above threshold. Each
                    probe rejects other hits when the log value L of one contender
                    is off: the leading-one position of \|r\| for \|r\| from 1 to 63,
                    or the lowest bit of L(\|r\|) or L(d). Every layer has a probe
                    for each such error.
=================== =================================================================== =====================

Latency is counted in partition clock cycles from the edge at which
``cand_valid`` is sampled at the partition's input pin to the edge at which
``trk_valid`` appears at its output pin.

The ``latency`` run takes its numbers from the schedule's cycle-exact figures at
four lanes, with no read stalls and no back-pressure (*Fit engine schedule*),
plus the 2 cycles that the partition adds: the pin register in front, from
which an empty candidate buffer passes the candidate straight to its prefetch
register, and the track's pin register behind. A lone candidate with two
rejections offers its track 88 cycles after its take (90 at the pins, exactly
the limit of 90), a clean one 36 cycles after (38), and a missing layer adds
22 cycles (60). A clean candidate here is fitted with status 0 and a chi2
field below ``THRESH``, so that it runs no pull test. A lone candidate's engine
reads words 0 to 13 in the 14 cycles from its take and words 14 and 15 later,
so the engine never reads 16 cycles in a row, and the configuration read that
arrives while the words are read must take a cycle in which the engine reads
nothing (interface specification, *Contention and order*): the candidate
keeps its 38 cycles. Back to back, clean candidates repeat every 24 cycles
(the schedule's *Steady state*); the run judges the intervals after the first
three tracks, since the schedule gives no figure for the start-up. The
specification's *Throughput and latency* lets a partition hold a clean
candidate for 24 cycles and adds 28 for each rejection, so candidates with
one rejection each may follow each other by at most 52 cycles.

Model self-tests
----------------

``make model-test`` runs the reference model's self-tests
(``model/test_model.py``), and CI runs them. The coverage test requires the
guard set to reach the guard by all five of its paths, which the set's
``stats.txt`` counts under "guard reached": "step 2", "missing removal",
"after a downdate", "lost in a downdate" and "missing layer lost".

Precision cases
~~~~~~~~~~~~~~~

The guard set and the partition set carry five precision cases, candidates
whose precision a downdate once lost, each with its sector's own constants
(``PRECISION_CASES`` in ``model/gen_cases.py``), each twice in a row so
that it runs in both slots of the engine. They are the first ten of the
guard set's 264 candidates in 22 sectors. In the partition set (215
candidates in 16 sectors) they follow the drawn candidates, and the status
probes follow them (*Downdate probes*). Each probe is followed by two clean
status-0 candidates of the first probe's sector, one for each slot of the
engine, so that a status flag that a probe sets and that is never cleared
fails the next track. All five tracks have status 2
(guarded) in both sets.

=================== ================================================ ================================================
Case                Before its rule, against a floating-point        With the rules, against the same fit
                    least-squares fit of the hits it keeps
=================== ================================================ ================================================
Sector 32           Before the quarter rule of step 3, status 0      Status 2, within 0.19 standard deviations.
                    with two rejections, 5.13 standard deviations    Both rejections (layers 0 and 7) go through a
                    off (third parameter).                           ``d[k]`` below the floor (48 and 105).
Sector 70           Before the floor and the clamp rule of step 3,   At ``GUARD`` 16, the same track with status 2.
                    status 0 with two rejections (hits 0xee),        The second rejection divides by ``d`` = 21 and
                    ``p`` = [513, 2716, 4142, -1109, 335] against    clamps ``gd``, so each rule alone gives the
                    [411.0, 2732.8, 3606.7, -1108.1, 615.7] with     track status 2. At ``GUARD`` 24 layer 0 is
                    standard deviations [95.4, 79.0, 164.6, 10.9,    guarded (``d`` = 21) before it can be rejected,
                    123.8], so 3.25 standard deviations off in the   so that copy has status 2 under any of the
                    third parameter.                                 rules.
Far hit             Sector 5, eight layers, layer 4's hit 1,845      The same ``p`` and hits with status 2. Layer 4
                    strips off. Before the residual rule, status 0   is rejected through ``d[k]`` = 131 and ``r[k]``
                    with layers 4 and 2 rejected (hits 0xeb) and     = -3,072, so ``w[k]`` = -48,026. The chi2 field
                    the chi2 field at 65535. ``p`` = [259, -181,     reads 403 (25.2) against 2.88, which status 2
                    554, 137, -128] against [333.6, -174.3, 528.1,   allows.
                    92.6, -124.1] with standard deviations [14.3,
                    9.6, 11.8, 11.3, 6.9], so 5.23 standard
                    deviations off in the first parameter.
Far missing layer   Sector 5, layer 4 missing, its ``x0`` 858        The same ``p`` with status 2. The removal of
                    strips from the track. Before the residual       layer 4 has ``d[k]`` = 131 and ``r[k]`` = 1,427,
                    rule, status 0 with no rejection and the chi2    so ``w[k]`` = 22,309. The chi2 field reads 42
                    field at 65535. ``p`` = [-6763, -988, 3862,      (2.6) against 1.15.
                    3093, -1239] against [-6785.1, -996.2, 3867.2,
                    3105.5, -1235.9] with standard deviations
                    [11.9, 8.9, 10.9, 9.6, 6.1], so 1.86 standard
                    deviations off in the first parameter.
Far rejection       Sector 120, eight layers, layer 4's hit 387      The first rejection leaves chi2 at 71.2, formed
                    strips off the fit of the other seven and layer  again from the seven hits (least squares 66.7),
                    3's 10.4 strips (7 standard deviations of its    so layer 3 is rejected next (hits 0xe7). Status
                    hit error). Before the revision of step 3,       2 from layer 4's rejection, through ``d[k]`` =
                    ``chi2 - r[k] w[k]`` after layer 4's rejection   202 and ``r[k]`` = 807 (``w[k]`` = 8,182), with
                    came to -42.2 where the seven hits have a        ``p`` within 0.37 standard deviations and the
                    chi-square of 66.7, so the loop stopped with     chi2 field at 24 (1.5) against 0.56.
                    status 0, one rejection (hits 0xef) and the
                    chi2 field at 0, ``p`` within 0.32 standard
                    deviations.
=================== ================================================ ================================================

The far cases are the same tracks at ``GUARD`` 16 and 24. Each passes the
residual sum of 2048 in its first removal and has status 2 from that rule
alone, so both benches run them through it. The partition bench is the one
that runs the sector-70 case through the floor and the clamp rule. A figure
in parentheses after a chi2 field is the field divided by 16, in chi-square
units.

Review cases
~~~~~~~~~~~~

The cases of the design review's *Review of the far-residual revision* are
model tests only, with their sectors' constants in ``model/test_model.py``
(``REVIEW_CASES`` and ``REVIEW_VALUES``). Each is fitted at its own
``THRESH`` and ``GUARD`` and at the reset values. The last column gives the
model of the revision of step 3, which has the residual rule for each removal
alone and forms chi2 again, but has no residual sum, no dx rule and no clamp
rule in the full fit.

====== ============ ============================================== ====================================
Case   Sector,      Candidate and what it checks                   Model of the revision of step 3
       THRESH,
       GUARD
====== ============ ============================================== ====================================
A1     0, 144, 16   A clean track about 10,500 strips from ``x0``, Status 0, 2.44 standard deviations
                    whose full fit clamps ``p[0]`` at 131,071.     off
                    Status 2 now.
A2     43, 144, 16  A clean track about 9,550 strips from ``x0``.  Status 0, 27.83 standard deviations
                    The full fit clamps ``p[0]``, and the clamped  off
                    residuals reject two good hits. Status 2 now.
D1     13, 1, 0     Layers 6 and 7 missing, the track 515 strips   Status 0, 1.41 standard deviations
                    from ``x0``. The removals have ``w[k]`` of     off at both thresholds
                    2,020 and 1,862, so the residual sum gives
                    status 2.
D2     20, 144, 0   Layers 0 and 7 missing, the track 530 strips   Status 0, 1.05 standard deviations
                    from ``x0``, the second removal at ``w[k]`` =  off at both thresholds
                    2048. Status 2 from the residual sum.
E      72, 0, 0     Two hits 200 strips off and two good hits      Status 0, 1.28 standard deviations
                    rejected, the first at ``w[k]`` = 2048.        off at both thresholds
                    Status 2 from the residual sum.
F      127, 144, 0  A track 12,700 strips from ``x0`` with one     Status 0, 1.08 standard deviations
                    outlier. Status 2 from the dx rule alone.      off at both thresholds
G2     2, 0, 0      A track 14,600 strips from ``x0`` with two     Status 0, 1.69 standard deviations
                    rejections. Status 2 from the dx rule alone.   off at ``THRESH`` 0. Within the
                                                                   limits at 144 (0.42)
G1     52, 1600, 0  A hit with a large pull kept under ``THRESH``  Within the limits
                    1600. Status 0, chi2 field 1631 (101.9)
                    against 95.86, so 6.08 off where the bound is
                    10.79. The earlier bound of 3.0 plus 3%
                    (5.88) failed here.
B      68, 144, 0   Hit errors of 0.31 to 0.48 strip (``V`` 25 to  Within the limits
                    60). Status 0 within 0.09 standard
                    deviations, chi2 2.22 off, reported and not
                    judged.
C      5, 144, 0    Hit errors of 0.29 strip (``V`` = 22). Status  Within the limits
                    0 within 0.13 standard deviations, chi2 field
                    140 (8.75) against 4.55, beyond the bound of
                    3.13, which does not apply below ``V`` = 64.
====== ============ ============================================== ====================================

A1 and A2 lie outside the dx range as well, so the dx rule alone would give
them status 2. The clamp of step 2 alone is shown by its probe (*Downdate
probes*).

The tests
~~~~~~~~~

``test_model.PrecisionCase`` holds these cases to the limits of the
Gafftopsail-TF specification, section *Verification*: status 2, or a status-0
track within 1.0 standard deviation of the least-squares fit of the hits it
keeps in every parameter, and with a chi2 field within ``1.0 +
sqrt(chi2_LS)`` of that fit's chi-square ``chi2_LS`` where every ``V[i]`` of
the sector is 64 or more. It takes the limits from
``model/precision_study.py``. The precision cases are fitted at the reset
``THRESH`` and ``GUARD`` unless a test reads a set.

============================================ ======================================================================
Test                                         Requires
============================================ ======================================================================
``test_track_against_least_squares``         Sectors 32 and 70 within the limits
``test_far_cases_against_least_squares``     The three far cases within the limits
``test_review_cases_against_least_squares``  Every review case within the limits, at its own thresholds and at the
                                             reset values
``test_chi2_judged_from_v_min``              Case C with a ``V`` below 64, and the check failing on it when the
                                             chi2 limit is applied at every ``V``
``test_chi2_after_far_rejection``            The far rejection's chi2 after its first rejection within the chi2
                                             bound of the seven hits left, and the track ending with two
                                             rejections and hits 0xe7
``test_far_cases_from_residual_rule``        Each far case, at each set's thresholds, with status 2 from the
                                             residual sum alone, and with ``RESIDUAL_LIMIT`` at 0 with status 0
                                             and otherwise the same track
``test_sets_carry_the_cases``                Both sets holding all five precision cases with status 2, the quarter
                                             rule changing the sector-32 track, and the sector-70 track in the
                                             partition set with status 0 when the floor and the clamp rule are
                                             turned off
============================================ ======================================================================

You can run the tests on an older copy of the model with ``GTF_MODEL``, for
example from the repository root::

    GTF_MODEL=FILE python3 model/test_model.py

A switch of a rule that the older model lacks (such as ``RESIDUAL_LIMIT`` or
``DX_LIMIT``) is added turned off, and a line says so. On the model of the
revision of step 3, the 45 tests end with ``FAILED (failures=12,
errors=19)``. Eleven failures are the review cases of the table above, for
example::

    AssertionError: np.float64(2.4385063565255223) not less than or equal to 1.0 :
    status-0 track of A1, hits ff, p [131071, 0, -1, 0, -1] lies 2.44 sd off the
    least-squares fit of its hits (p [131110, 0, 0, 0, 0], sd [16, 11, 16, 23,
    20]; deviations -2.44, -0.00, -0.06, -0.00, -0.05)

    AssertionError: np.float64(27.827328518864103) not less than or equal to 1.0 :
    status-0 track of A2, hits fc, p [129673, 2513, -1632, 106, -1086] lies 27.83
    sd off the least-squares fit of its hits (p [131110, 242, -82, -20, -140], sd
    [52, 85, 60, 9, 62]; deviations -27.83, 26.68, -25.67, 13.96, -15.28)

    AssertionError: np.float64(1.4078208994454797) not less than or equal to 1.0 :
    status-0 track of D1, hits 3f, p [-3118, -56, -51, -5, -10] lies 1.41 sd off
    the least-squares fit of its hits (p [-3103, 0, -16, 4, 1], sd [13, 40, 27,
    14, 12]; deviations -1.15, -1.41, -1.34, -0.66, -0.94)

    AssertionError: np.float64(1.084406386048615) not less than or equal to 1.0 :
    status-0 track of F, hits fe, p [-121907, 688, -5, -155, 89] lies 1.08 sd off
    the least-squares fit of its hits (p [-121904, 667, 0, -151, 87], sd [6, 26,
    4, 7, 4]; deviations -0.50, 0.79, -1.08, -0.50, 0.52)

The twelfth is ``test_sets_verify``, which stops at the guard set, whose
residual, dx, step-2 ``p`` and step-2 ``r`` probes have status 0 in that
model::

    First extra element 0:
    'expect_all.hex track 209: file 04a39c004c0013001300025000381979, model 00a39c004c0013001300025000381979'

The 19 errors all end in ``AttributeError: 'FitState' object has no attribute
'residual_sum'``. The probe harness of ``model/gen_cases.py`` reads the
track's sum of ``|w[k]|``, which that model does not keep, so every test that
builds the sets or asks for a track's lone rule stops there: the six of
``test_far_cases_from_residual_rule``, the seven of ``test_model.StatusProbes``,
and six that build the sets in ``CaseFiles`` and ``FloatCheck``. These tests
do not run on a model that old, and count as failed.

``python3 -m unittest model.test_model.PrecisionCase`` alone reports 26
failures on the model from before the revision of step 3: the review cases
as above (A2 at 11.33 standard deviations, G2 within the limits), the three
far cases in ``test_far_cases_against_least_squares``, the same three in both
sets in ``test_far_cases_from_residual_rule`` and ``test_sets_carry_the_cases``
(status 0 where 2 is required), and ``test_chi2_after_far_rejection``::

    AssertionError: np.float64(5.233465542486957) not less than or equal to 1.0 :
    status-0 track of far hit, hits eb, p [259, -181, 554, 137, -128] lies 5.23
    sd off the least-squares fit of its hits (p [334, -174, 528, 93, -124], sd
    [14, 10, 12, 11, 7]; deviations -5.23, -0.70, 2.20, 3.94, -0.56)

    AssertionError: 108.86297657902185 not less than or equal to 9.165026887832143 :
    chi2 -42.20 after the first rejection, least squares 66.67 of hits ef

On the model from before the floor and the clamp rule it reports 28, the same
and the sector-70 track in ``test_track_against_least_squares`` and in the
partition set of ``test_sets_carry_the_cases``::

    AssertionError: np.float64(3.253054825692506) not less than or equal to 1.0 :
    status-0 track of sector 70, hits ee, p [513, 2716, 4142, -1109, 335] lies
    3.25 sd off the least-squares fit of its hits (p [411, 2733, 3607, -1108,
    616], sd [95, 79, 165, 11, 124]; deviations 1.07, -0.21, 3.25, -0.09, -2.27)

Precision study
~~~~~~~~~~~~~~~

``make precision-study`` (``model/precision_study.py``) fits 1,000,000
candidates in 4,000 sectors that it draws, at ``GUARD`` 0 and five
``THRESH`` values. It fails if any status-0 track lies beyond either limit
above, or if a status-0 track at the reset ``GUARD`` is not the same track.
The population and its results are given in the Gafftopsail-TF
specification, section *Verification*. On these sources it passes with the
worst status-0 track at 0.89 standard deviations, chi2 at 84% of its bound
and 76.6% of the tracks at status 2.

``make precision-study-selftest`` runs the study with each of five rules
turned off in turn, and passes only when the study fails every time, and for
that rule. With the quarter rule, the floor, the clamp rule or the residual
sum turned off, every track beyond a limit must have status 2 under the
model's own rules, which the study reports as "every track beyond a limit has
status 2 with the model's own rules". With ``--chi2-by-subtraction`` a
downdate subtracts the removed hit's share ``r[k]^2 / d[k]`` from chi2
instead of forming it again, and the study must fail on the chi2 limit. CI
runs both. The study's runs on these sources gave:

=============================================== ==================================== ====================================
Rule turned off                                 Status-0 tracks beyond 1.0 standard  Status-0 tracks beyond the chi2
                                                deviation (worst)                    bound (worst, share of the bound)
=============================================== ==================================== ====================================
Quarter rule (``--precision-ratio=0``)          15 (1.28)                            4 (134%)
Floor (``--d-floor=0``)                         272 (6.55)                           102 (675%)
Clamp rule (``--no-clamp-guard``)               1 (9.35)                             3 (2,191%)
Residual sum (``--residual-limit=0``)           2,103 (7.58)                         3,427 (12,266%)
chi2 formed again (``--chi2-by-subtraction``)   None                                 7,631 (3,112%)
None                                            None (0.89)                          None (84%)
=============================================== ==================================== ====================================

The self-test has no run for the dx rule, because the study reaches no track
that needs it alone, so that run could never fail. With ``--dx-limit=0`` the
study still passes, with its worst track at 0.89 standard deviations and
chi2 at 89% of its bound. Only the share of status 2 falls, from 76.6% to
72.1%, and in the whole-range population from 90.7% to 68.8%. The rounding
of ``M`` (2^-16) reaches ``p`` in proportion to ``dx``, and over the study's
sectors it stays well inside the limit (the specification's section
*Verification* gives at most 0.62 standard deviations). The model test of
review case F covers the rule instead. Without it, that track lies 1.08
standard deviations off in its third parameter, and G2 1.69.

Downdate probes
---------------

A track gets status 2 from one of the rules below (interface specification,
*Step 1: hit offsets*, *Step 2: full fit over all eight layers* and *Step 3:
layer removal and rejection (downdate)*), and the engine detects each at its
own place in ``rtl/fit_engine.sv``.

=========================== ========================================== ==========================================
Rule                        Gives status 2 when                        Detection in the engine
=========================== ========================================== ==========================================
dx                          A hit's ``dx`` lies outside -2048 to 2047  ``slot_far``, set as ``dx`` is captured
                            strips
Step-2 ``p``                ``sat()`` clamps a ``p`` in the full fit   ``OP_P`` in ``fast_clamp``, kept in the
                                                                       slot's ``slot_p_clamped``, since P runs in
                                                                       the head
Step-2 ``r``                ``sat()`` clamps an ``r`` in the full fit  ``OP_R`` in ``fast_clamp``
Floor (missing, rejection)  A removal takes a ``d[k]`` below 128       ``remove_request && removed_d < D_FLOOR``
Residual sum                ``|w[k]|`` summed over the track's         ``w_k_written && residual_next >
                            removals exceeds 2048                      RESIDUAL_LIMIT``
``g``, ``C``, ``p``         A downdate clamps the value                ``OP_G``, ``OP_C_UPDATE`` and
                                                                       ``OP_P_UPDATE`` in ``fast_clamp``
``hg``, ``r``, ``d``        A downdate clamps the value of a hit that  ``OP_HG``, ``OP_R_UPDATE`` and
                            stays in the fit                           ``OP_D_UPDATE`` in ``fast_clamp``
``gd``, ``hgd``             A downdate clamps the value (``hgd`` of a  ``OP_GD`` and ``OP_HGD`` in
                            hit that stays)                            ``slow_clamp``
=========================== ========================================== ==========================================

A probe is a candidate whose track has status 2 from one of these rules
alone, and status 0 without it. An engine that loses a detection therefore
returns that probe's track with status 0, and the bench fails on the
mismatch.

Finding the probes
~~~~~~~~~~~~~~~~~~

``make cases`` finds one probe of each rule that can have one, at ``THRESH``
144 and at both sets' ``GUARD`` (24 and 16), and adds the same ten sectors
and candidates after the guard set's and the partition set's own. Six probes
are drawn with a fixed seed (``PROBE_DRAWS`` in ``model/gen_cases.py``): the
two floors, ``C``, ``gd``, the residual sum and dx. The four of ``p`` and
``r``, in the full fit and in a downdate, are built in sectors made for them
(``PROBE_BUILDS``), and ``make cases`` stops with an error if a built
candidate no longer probes its rule.

The search patches ``gtf_model.full_fit``, ``remove_missing`` and
``downdate`` (``unittest.mock``) rather than edit the model. It records each
value that step 2 or a downdate saturates through its ``peaks`` argument,
takes ``dx`` from step 1 and the sum of ``|w[k]|`` as each downdate forms it,
and turns a rule off by leaving the status as it was when that rule is the
only cause. It stops with an error if the causes it records do not explain
the status that the model sets, or if its sum of ``|w[k]|`` differs from the
model's. The search and the builds take 13 s of the generator's 54 s run.

The sets' own sectors resolve every parameter too well for ``C`` or ``gd``
to reach 18 bits, so each probe has a sector of its own. A drawn probe's hit
error, the factor on each parameter's unit and its stereo angle are drawn
over wide ranges. The residual probe's track is moved 20 to 400 strips from
``x0``, and the search takes only a candidate whose sum passes 2048 in a
removal whose own ``|w[k]|`` stays within it (the far cases pass it in one
removal). The dx probe's track is moved up until its first hit lies on the
first strip above the range.

Drawn sectors cannot reach a clamp of ``p`` or ``r`` within the other rules,
so these probes have built sectors:

* ``p`` of the full fit clamps only at +2^17, which needs the parameter's
  row of ``M`` at -2^17 on every layer and every hit at ``dx`` = -2048, and a
  track's removals within the residual sum move ``p[a]`` by at most the
  largest ``|g[a]|`` among them. In drawn sectors the entries of a row of
  ``M`` spread, and the notes in ``model/gen_cases.py`` record that a draw of
  200 sectors of 50 candidates each, moved close to the limit of ``p[0]``,
  found no probe within the dx rule.
  The ``p`` probes use an edge sector. Its layers lie symmetric about the
  centre, the other columns of ``H`` each sum to zero and every hit error is
  3.65 strips (``V`` = 3,411), so the offset parameter is the mean of the
  hits. With its unit at -1/16 strip, every entry of the first row of ``M``
  is -2^17.
* ``r[i]`` moves by at most the largest ``|hg[i]|`` over a track's removals,
  so it clamps only on a hit some 30,000 strips off its prediction from the
  other hits. A pull test rejects such a hit through a ``w[k]`` far above
  2048 unless it stops at six hits. The ``r`` probes use an extrapolated
  sector of all-stereo layers at 0.1 rad, where layer 7's row of ``H`` is -8
  times a signed sum of the rows of layers 0 and 3 to 6. Layers 1, 2 and 7
  have ``V`` = 131,071 and the others 300, whose ``d`` come to 25 to 28, just
  above the guard set's ``GUARD``. Both candidates miss layers 1 and 2.

=================== ====== ===========================================================
Rule                Sector Probe
=================== ====== ===========================================================
Floor (missing)     12     Layer 6 missing. Its removal divides by ``d[k]`` = 115.
Floor (rejection)   45     An outlier on layer 1, rejected through ``d[k]`` = 93.
``C``               78     An outlier on layer 6. Its rejection, which does not end
                           the loop, takes ``C`` to 133,378.
``gd``              111    An axial-stereo sector with hit errors of 4 to 7 strips,
                           and outliers on layers 4 and 0. The second rejection,
                           through ``d[k]`` = 236, takes ``gd`` to 219,760. ``C``
                           clamps there too, which does not count in the last
                           rejection.
Residual sum        40     Layers 3 and 4 missing, the six hits 349 to 362 strips
                           from ``x0``. The removals take ``r[k]`` of -799 and -853
                           through ``d[k]`` of 1,323 and 1,037, so ``w[k]`` is 1,237
                           and then 1,685, and the sum reaches 2,922.
dx                  18     Eight hits 2,041 to 2,048 strips from ``x0``, those of
                           layers 4 and 5 at 2,048. No hit is rejected, and ``p[0]``
                           is 42,304. Eight more probes in the same sector each have
                           one layer's hit alone at 2,048 (``dx_layer_probe``),
                           since the engine flags each layer's ``dx`` apart.
``p``               81     Edge sector. Every hit at ``dx`` = -2048 but layer 3's,
                           300 strips above, and the full fit gives ``p[0]`` =
                           128,672. The rejection of layer 3, through ``d[k]`` =
                           2,267 and ``w[k]`` = 721, takes ``p[0]`` to 131,073.
Step-2 ``p``        93     Edge sector. All eight hits at ``dx`` = -2048, so the full
                           fit's ``p[0]`` comes to 131,072.
``r``               60     Extrapolated sector, hits at ``dx`` = 2047, 806, 20, 1939,
                           -2048 and 1888 on layers 0 and 3 to 7. The full fit gives
                           ``r[7]`` = 131,038, and the removals of layers 1 and 2
                           (``w[k]`` of 52 and 24) take it to 131,076.
Step-2 ``r``        59     Extrapolated sector, hits at ``dx`` = 2047, 1084, -362,
                           2047, -2048 and 2047. The full fit gives ``r[7]`` =
                           131,517.
=================== ====== ===========================================================

Both ``r`` probes' chi2 fields saturate at 65535. Note that ``gd`` clamps
alone only in a rejection that ends the loop. Elsewhere ``C[a][a]`` grows by
``g[a] gd[a] / 2^11``, which is over 2^17 once ``gd`` clamps with ``d[k]`` of
128 or more.

Rules without a probe
~~~~~~~~~~~~~~~~~~~~~

No probe exists for ``g``, ``hg``, ``hgd`` or ``d``, the rules listed in
``UNREACHABLE_RULES`` of ``model/gen_cases.py``. A downdate from a status-0
state removes a hit from what is, up to rounding, an exact least-squares fit.
Then ``g[a]^2 <= C[a][a] hg[k]`` and ``hg[i]^2 <= (V[i] - d[i]) (V[k] -
d[k])``, both below 2^34 with 18-bit ``C`` and ``V``. Also ``hg[i]^2 <= d[i]
d[k]``, so ``hgd[i]`` is at most ``2^11 sqrt(d[i] / d[k])``, which is 2^16
with ``d[k]`` of 128 or more, and ``d[i]`` falls by ``hg[i]^2 / d[k]``, at
most ``d[i]``. These four therefore clamp only once a track has left the
exact fit (a guarded missing layer, a ``d`` set to 0 by the quarter rule, or
an earlier clamp), which gives it status 2 anyway. A search of 576,000 fits,
at ``GUARD`` 16 and 24, of candidates with up to two missing layers, three
stray hits and two outliers in 5,760 sectors of the six probe kinds of that
time agrees. It ran on the model from before the residual rule and has not
been repeated. None of the four values reads ``r``, ``w[k]`` or ``chi2``, but
the later rules change which hits are rejected and which tracks keep status
0, so the counts below would differ.

============ ===================================== =========================================
Value        Clamps in a downdate from status 0     Largest counted value from status 0 with
                                                    ``d[k]`` of 128 or more
============ ===================================== =========================================
``g``        None (14 from status 2)                67,112
``hg``       None (6 from status 2)                 13,532
``hgd``      1, with ``d[k]`` = 17, beside the      53,363
             floor and clamps of ``C`` and ``gd``
             (4,869 from status 2)
``d``        None (3,186 from status 2)             117,063, and -17,266 at the lowest
============ ===================================== =========================================

Note that ``d`` can still fall below 0 by a few percent of its value where
the exact result is near 0 (-1,759 at most in the search), or further in a
state where the quarter rule has already set a ``d`` to 0. The quarter rule
then sets it to 0, and the track has status 2 at the next pull test.

Model tests of the probes
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_model.StatusProbes`` checks the probes and the harness that finds
them.

============================================== =================================================================
Test                                           Requires
============================================== =================================================================
``test_rules_split``                           Every rule with a probe, drawn or built, or listed as out of
                                               reach
``test_sets_carry_every_probe``                Both sets holding a probe of every rule that has one, read back
                                               from their files
``test_probes_against_model_switches``         The model's own switch of each rule (``D_FLOOR`` at 0 for the
                                               floors, ``RESIDUAL_LIMIT`` at 0 for the residual sum,
                                               ``DX_LIMIT`` at 0 for dx, ``CLAMP_GUARD`` off for every clamp)
                                               giving its probe status 0 and otherwise the same track, at both
                                               thresholds
``test_residual_probe_passes_by_sum``          The residual probe passing 2048 by the sum, and the far-hit case
                                               in one removal
``test_dx_probe_at_edge``                      The dx probe's highest ``dx`` at exactly 2048 and none below
                                               -2048
``test_dx_probes_of_each_layer``               Each layer's dx probe with that layer's hit alone outside the
                                               range
``test_built_probe_check_catches_a_moved_hit`` The build stopping on the step-2 ``p`` probe moved one strip
                                               nearer ``x0``
``test_harness_catches_an_unexplained_status`` The harness stopping on status 2 from step 2 without a cause, and
                                               on a sum of ``|w[k]|`` counted twice
``test_probe_check_catches_a_missing_probe``   The guard set without the ``p`` probe reported as missing it
============================================== =================================================================

Detection broken in the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each detection was broken in turn in a copy of ``rtl/`` outside the
repository, and ``tb/run.sh`` ran all 16 runs on the copy with
``TOP_FILES``, ``PARTITION_FILES`` and ``TB_BUILD`` pointing at it::

    cp -r rtl COPY/rtl        # then edit COPY/rtl/fit_engine.sv
    sed 's#^rtl/#COPY/rtl/#' rtl/files_top.f > COPY/files_top.f
    sed 's#^rtl/#COPY/rtl/#' rtl/files_partition.f > COPY/files_partition.f
    TOP_FILES=COPY/files_top.f PARTITION_FILES=COPY/files_partition.f \
        TB_BUILD=COPY/build tb/run.sh

The floor was kept out of missing-layer removals (``tail_state !=
TAIL_REMOVE`` added to its term) or out of rejections (``tail_state ==
TAIL_REMOVE``). The residual term and ``slot_far`` or ``slot_p_clamped`` were
taken out of the status, and each clamp's operation out of the
``fast_clamp`` or ``slow_clamp`` cases. The engines of the revision of step 3
(the residual rule for one removal and chi2 formed again) and of the commit
before it (the floor and the clamp rule alone) ran the same way. All rows
were run on these sources, where all 16 runs pass on the RTL as it is.

=============================================== ================================ ===================================
Detection broken in the copy                    Runs that fail                   First mismatch
=============================================== ================================ ===================================
Floor in missing-layer removals                 Block ``missing`` and ``guard``, ``guard``: the probe (sector 12).
                                                partition ``partition``,         The others: drawn tracks (sectors
                                                ``cfg`` and ``reset``            66 and 9)
Floor in rejections                             Block ``one_partition`` and      ``guard``: the probe (sector 45).
                                                ``guard``, partition             The others: drawn tracks (sectors
                                                ``partition``, ``cfg`` and       31 and 9)
                                                ``reset``
Residual sum                                    Block ``guard``, partition       The far-hit case (sector 5)
                                                ``partition``, ``cfg`` and
                                                ``reset``
dx (``slot_far``)                               The same four                    The probe (sector 18)
Step-2 ``p`` (``slot_p_clamped``, or ``OP_P``)  The same four                    The probe (sector 93)
Step-2 ``r`` (``OP_R``)                         The same four                    The probe (sector 59)
``p`` (``OP_P_UPDATE``)                         The same four                    The probe (sector 81)
``r`` (``OP_R_UPDATE``)                         The same four                    The probe (sector 60)
``C`` (``OP_C_UPDATE``)                         The same four                    The probe (sector 78)
``gd`` (``OP_GD``)                              The same four                    The probe (sector 111)
dx flag never cleared (``slot_far``)            The same four                    A clean track that follows the
                                                                                 dx probe (sector 12), status 2
                                                                                 where the model gives 0
``g``, ``hg``, ``hgd`` and ``d`` together       None, all 16 pass (no probe
                                                exists)
The engine of the revision of step 3            Block ``guard``, partition       ``guard``: the dx probe (sector
                                                ``partition``, ``cfg`` and       18). The others: the residual
                                                ``reset``                        probe (sector 40)
The engine before the revision of step 3        Block ``peak``,                  See below
                                                ``one_partition``, ``missing``
                                                and ``guard``, partition
                                                ``latency``, ``partition``,
                                                ``cfg``, ``reset`` and ``pull``
=============================================== ================================ ===================================

In every row but the last and the flag that is never cleared, the first
mismatch is a track with status 0 where the model gives 2, with every other
field equal. In all four failing runs of the
residual copy it is the far-hit case, which comes before the probes::

    got      1017ac064fff8000224022affd2c0103  sector 5 status 0 rejected 2 hits eb chi2 403 p 259 -181 554 137 -128
    expected 1417ac064fff8000224022affd2c0103  sector 5 status 2 rejected 2 hits eb chi2 403 p 259 -181 554 137 -128
    BENCH FAIL track mismatch, partition 0, track 2 since reset (test guard, 314710.7 ns)

With the three far cases taken out of copies of the guard and partition sets
(read with the benches' ``+cases=DIR``), the same four runs of the residual
copy fail first on the residual probe (sector 40), and the copies pass on the
RTL as it is. The engine of the revision of step 3 gives the far cases status
2 through its residual rule for one removal, so it fails on the probes.

The partition set also holds drawn tracks that the floor alone gives status 2
(3 in missing-layer removals and 1 in a rejection, besides the probes), and
so do the missing set (7, in missing-layer removals) and the
``one_partition`` set (4, in rejections), so their runs catch a lost floor
before the probes come. Each set's
``stats.txt`` counts these tracks under "status 2 from one downdate rule
alone", where the guard and partition sets each count 4 for the residual rule
(the three far cases and the probe), and counts the dx and step-2 probes
under "status 2 from one rule of steps 1 and 2 alone".

The sets' tracks carry chi2 formed again after each removal, so in seven of
the nine runs that the engine from before the revision of step 3 fails, the
first mismatch lies in the chi2 field alone (for example the ``latency``
run's first track, chi2 field 28 where the model gives 44). In the ``peak``
run ``p`` differs as well. The ``guard`` run fails first on the far-rejection
case, with status 0, one rejection, hits 0xef and chi2 field 0 where the model
gives status 2, two rejections, hits 0xe7 and 24.

A lost detection of a ``g``, ``hg``, ``hgd`` or ``d`` clamp fails no run.
The four were broken together, and a copy with fewer of them broken gives
every track a status between the two. The dx range is probed at its upper
edge only. A copy that flags only hits above the range (``dx > 2047``), and
one whose range is one strip narrower at both ends, each pass all 16 runs.
The dx probes are the only tracks in the sets with a hit outside the range,
and no status-0 track has a hit at -2048 or 2047.

Figures
-------

================================ ========================= ============================================
Figure                           Run                       Meaning
================================ ========================= ============================================
``cycles_per_candidate``         block ``workload``        ``clk_fit`` cycles between tracks at the
                                                           block output over the middle 60% of the
                                                           workload, with ``trk_ready`` high
``lanes``                        block ``workload``        4, the ``LANES`` default, which the top
                                                           does not override
``steady_from_ns``,              block ``workload``        Simulated times of the first and last track
``steady_to_ns``                                           of that middle part, a window for power
``idle_from_ns``, ``idle_to_ns`` block ``idle``            100 cycles with the fit clock running, from
                                                           64 cycles after the last access, a window
                                                           for idle power
``latency_cycles``               partition ``latency``     Partition latency as defined above
================================ ========================= ============================================

The sign-off limit on lane cycles per candidate is 24, so
``cycles_per_candidate`` must stay at or below 6 with four lanes.

Run time
--------

All runs of both benches together must take less than 40 seconds of Verilator
run time, because sign-off repeats them for every netlist and mutant.
``tb/run.sh`` adds up the time that Verilator reports for each run and fails
when the total reaches 40 seconds. Constant loading over APB costs about
1 us of simulated time a word, so each run loads only the set that it uses.

On the RTL, ``tb/run.sh`` reports 2.9 to 3.5 s for all 16 runs (2.7 to 3.3 s
for the block's 11 runs with the bound checkers, 0.1 to 0.2 s for the
partition's 5), with four runs at a time on a machine shared with other work.
It reported 12.3 s on the routed netlists (10.0 s and 2.3 s) and 11.5 s on
the synthesized ones, each on six cores of a machine that layout runs shared.
The sign-off command's own bench check gave 3.6 s for the block's runs, which
carry no bound checker, and 0.25 s for the partition's (``rtl_simulation_s``
of ``build/signoff/tb-top-dbc`` and ``build/signoff/tb-part-dbc``).

What the benches do not check
-----------------------------

* Which candidates see a constant word rewritten while a fit uses it is free,
  so words in use are only ever rewritten with their own data.
* A threshold write takes effect from the next candidate started, but the
  model gives tracks for one pair of thresholds per set. The ``apb`` run only
  writes values that cannot change the workload set's tracks, so the point at
  which a new value applies is not observed.
* Clock gating is judged at the partitions' clock pins only in the block
  bench's runs of ``tb/run.sh`` and ``make bench-sim``, where the gate checker
  is bound into the block. The sign-off command's runs judge it by behaviour
  alone: nothing is lost, repeated or delayed past its limit while a partition
  sleeps. The gate checker judges nothing in test mode. Idle power is measured
  elsewhere.
* Scan shift (R8) needs the stitched netlist and has its own simulation. The
  ``test_mode`` run holds ``scan_en`` low, so it checks the block on the test
  clocks and the resets in test mode, but no chain.
* Across a fit reset, an access without the handshake that ends by the
  fourth rising ``clk_apb`` edge after the assertion passes with or without
  ``apb_pslverr``, although ``STATUS`` bit 4 may already read 1 by then. That
  such an access (a ``PART_BUSY`` write or a ``CONST_CMD`` read) has no effect
  is not checked.
* ``TRK_COUNT`` and ``REJ_COUNT`` are compared only once every track has left
  the block, since a track counted at the partition may still wait in the
  output buffer.
* The schedule gives no exact figure for a lone candidate with one rejection
  or with two missing layers, nor for the start-up of a back-to-back burst or
  the take interval of candidates with two rejections (only the 28-cycle
  bound for each rejection, which the partition's ``latency`` run applies to
  candidates with one rejection). These are not checked.
* The block's latency is checked against a number only for a lone candidate
  with two rejections, in the ``peak`` run. The specification budgets 90
  cycles from pin to pin of a partition for it, and the block adds 2 in the
  distributor and 3 in the merger and the output buffer's bypass, so the
  limit is 95 cycles. Otherwise only the equal latency of the four
  partitions is checked, in the ``idle`` run.
* ``PART_BUSY`` is sampled in one cycle per access, and the bench cannot tell
  which. It is judged where the specification fixes it over a whole access: 1
  for a partition that holds a candidate or a track throughout the read (the
  ``idle`` run), and 0 for partitions that have held neither for 50 cycles (the
  ``idle`` run, and after traffic). The cycle in which an idle partition takes
  back a track credit is left open by the specification, and a flag that is
  high or low for a single cycle too many is not seen.

Mutants that no port shows
--------------------------

Sign-off draws mutants of the RTL and runs the block bench on each. Its rules
keep the bench at the ports, because the same bench also runs on the
netlists, and a bench that names a signal inside ``dut`` or binds into the
design fails the design check. Its mutant runs also simulate the top
flattened, so no checker bound to a partition would stand in them. A
partition's gated clock, its ports and the reset values of internal registers
are therefore not watched there. The checkers of *Checkers at the partition
ports* watch a partition's ports and clock in the project's own runs, and
there catch mutant 6 and the hold count stuck odd (*Survivors 6, 10 and 21
as patches*). The mutants below change no port in any cycle, in functional mode
or on the test clocks, or change only a value that the specification leaves
open, so no block test can catch them. Each is named by its module and its
change, and by its number where the top's draw of sign-off 1.6d on these
sources holds it. A row without a number is a mutant that this draw does not
hold, and its reason holds for these sources as well. The sections after the
table give the simulations that support the reasons; they are not proofs.

=============================================== ==============================================
Mutant                                          Why no port shows it
=============================================== ==============================================
``constant_store``: the configuration terms of  These terms add only the cycles of a
``busy`` stuck at 0 (6)                         configuration request, since the engine's own
                                                busy flag covers its reads. The request keeps
                                                the gate enabled until its ``cfg_done``, and
                                                the fit domain samples ``PART_BUSY`` only for
                                                an access that it takes after that
                                                ``cfg_done``. The APB access that sent the
                                                request ends only then, and after an APB
                                                reset the quiet wait outlasts a request to a
                                                partition with no other work, on either set
                                                of clocks. The partition bench catches it,
                                                since ``stat_busy`` is then low in the cycle
                                                before ``cfg_done``. The ``idle`` run's
                                                ``PART_BUSY`` reads fall while the
                                                partition holds candidates, when its other
                                                terms are 1, so they do not catch it. The
                                                block's runs of ``tb/run.sh``, with the port
                                                checker bound into partition 0, catch it in
                                                every run.
``config_regs``: ``cfg_write`` inverted while   A partition takes ``cfg_write`` only in the
it holds its value                              one cycle in which ``cfg_valid`` is high,
                                                which directly follows the capture. In that
                                                cycle the register holds the captured value
                                                in either case, and its toggling in the other
                                                cycles reaches no register.
``fit_partition``: the pin terms of             ``cand_valid`` at the pin also drives the
``stat_busy`` stuck at 0 (10)                   candidate buffer's ``busy``, so the flag only
                                                misses the cycle after a track credit that
                                                is the partition's only work. The transfer
                                                itself enables the gate for that edge. In
                                                ``PART_BUSY`` this is the one cycle that the
                                                interface specification leaves open (an idle
                                                partition taking back a track credit), and
                                                the bench cannot time a read to it. The
                                                ``idle`` run's ``PART_BUSY`` check, which
                                                reads while the partition holds work, passes
                                                with the mutant applied as a patch.
``fit_lane``: ``operand_valid`` never reset     The register loads the issue flags, which are
                                                reset, at every partition edge. In functional
                                                mode the gate is enabled throughout a fit
                                                reset, which spans at least two edges, so the
                                                register is 0 when the reset ends. On the
                                                test clocks a reset can fall between two
                                                edges. The stale flag then adds one product
                                                to the lane's accumulator, which the first
                                                product of the lane's next operation replaces
                                                before any result is read. This is mutant 12
                                                (partition 2, lane 2).
``config_regs``: the request synchronizer's     The output keeps a request seen before a fit
output (``u_sync_request``) never reset (20)    reset until the first clock edge after the
                                                release at the latest, when it loads the first
                                                stage's reset value of 0. Only a reset that
                                                spans no edge, which test mode allows, keeps
                                                it that long. The fit side takes no request
                                                until 25 cycles after the release (``active``
                                                low), so the stale request reaches nothing and
                                                no port shows it.
``fit_engine``: the state term of               Outside the chi-square step the term keeps
``next_missing`` stuck at 1 for layer 7         the layer being removed (k) out of the search
                                                for the next missing layer. For layer 7 it
                                                matters only when k is 7, and
                                                ``next_missing`` then defaults to k, which is
                                                7 as well.
``fit_engine``: the write enable of multiplier  The enable then also writes C in a cycle in
2 stuck at 1 in the ``C_UPDATE`` write of       which stage 2 still holds ``C_UPDATE`` but no
``c_value`` (21; element 10, partition 3)       product. In a fit this never happens, because
                                                D_UPDATE or the head's D issues right after
                                                ``C_UPDATE``, when hgd is ready. After a fit
                                                reset stage 2 can hold ``C_UPDATE`` idle and
                                                the write then spoils one element of C. The
                                                next candidate's head P replaces the
                                                operation in stage 2 before the tail reads
                                                words 14 and 15, which reload all of C, so
                                                the spoiled element is never used. The
                                                ``peak`` run aims a fit reset of partition
                                                3 at that cycle and fits the same candidate
                                                there again, and it passes with the mutant
                                                applied (*Mutant 21: a fit reset at
                                                C_UPDATE*).
``clock_control``: the decremented hold count   Bit 0 of the count that no transfer loads
stuck odd (bit 0 at 1) (partition 0)            is 1, so the count never reaches 0: it is 1
                                                from the first edge after the reset and 3
                                                after each transfer. Partition 0's clock is
                                                never gated. No register that a port or
                                                ``PART_BUSY`` reads depends on the count. The
                                                block's runs of ``tb/run.sh``, with the gate
                                                checker bound into the block, catch it in
                                                every run but ``test_mode``.
``clock_control``: the decremented hold count   The only counts after a reset are 0 to 4 (a
with bit 2 stuck at 0 (105, control draw,       transfer loads 4, and the count then falls to
partition 3)                                    0), so bit 2 of the count that no transfer
                                                loads is 0 already and the mutant changes no
                                                register. It does not shorten the transfer
                                                term (*Mutant 105*).
``clock_gate``: a partition gate's test enable  The partition's clock is never gated.
stuck at 1
``fit_engine``: in ``element_used``, the term   Only the one-element operations, CHI2_UPDATE
``element < elements(operation)`` stuck at 1,   and W_K, gain elements on multipliers 2 and 3,
in the issue flags of lane 1 (102, control      whose operands and start value are 0 there.
draw, partition 1)                              CHI2_UPDATE adds only multiplier 0's sum, or
                                                lane 1's first-side sum of 0, to chi2, and
                                                W_K is written from multiplier 0 alone. The
                                                spurious valid flags reach no other write
                                                (*Control mutant 102*).
=============================================== ==============================================

A partition whose clock runs more often than needed behaves exactly as a gated
one. Every input that it must act on comes with one of the other gate-enable
terms, and the registers that load at every edge (the pin registers of
``cand_data`` and the thresholds, and data stages) are used only after such a
transfer, which clocks them in either case. On the test clocks every root
gate passes its clock anyway.

A partition clocked on the wrong edge of ``clk_fit`` (its clock multiplexer's
``clk_main`` inverted) is caught by the ``idle`` run. The partition then
samples its inputs half a cycle early and the top sees its outputs one cycle
early, so a lone candidate takes one cycle less through that partition than
through the others. The four partitions are copies of one hardened block
behind the same distributor, clock path and merger, so their latencies must
be equal.

One mutant shows only on the test clocks, and the ``test_mode`` run catches
it. A merger queue entry whose clock gate takes the inverted clock latches
its enable while the top's clock is high and is written at the falling edge.
In functional mode a partition's track arrives with the top's rising edge, so
the entry is written half a cycle early with the same track. On the test
clocks partition 2's track arrives 24 ns after the top's rising edge, when
the high phase has ended, and by the next high phase the write pointer has
moved on. The entry is never written, and a stale track leaves the block.

Two mutants change the ports in timing alone, and the ``peak`` run's limit
on a lone candidate with two rejections catches both. That candidate takes 89
cycles from its take to its track in the clean design. With the fit engine's
``TAIL_IDLE`` case match inverted in the logic of ``threshold_done``, the
tail clears the flag in every step that leaves it alone, CHI2 among them. The
first pull test then forgets the THRESHOLD that ran before CHI2 and runs it
again once chi2 is known, and the candidate takes 94 cycles through the
mutated partition. ``track_buffer`` with ``queue_empty`` stuck at 0 (its
``!word_valid`` term) sends every track through the SRAM instead of the
bypass, which adds 4 cycles and changes no order or value. The candidate then
takes 93 cycles through every partition.

Mutants 12 and 20: a simulation in place of the equivalence step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On these sources the top's draw of sign-off 1.6d has 25 of 30 mutants caught
(83.3%, against 85%) and 18 of 20 in control logic (90%, against 70%), with
survivors 6, 10, 12, 20 and 21, and 102 and 105 in the control draw. The
command's ``design``, ``bench`` and ``coverage`` checks of the top pass in the
same run, with lines and branches at 99.3% and 98.0% (``--out
build/signoff/pre-top``, 381 s for the mutant check). Its mutant check notes
"survivors were not tried for differences that no output uses: the design is
too large", so mutants 12 and 20, which change no port (*Mutants that no port
shows*), count as survivors. On sources without the six-bit log table, the
command's equivalence step proved the lane's never-reset ``operand_valid`` to
change no output. On the release 1.1 sources the check gave the same note
alone on an idle machine (``signoff run signoff/gafftopsail.toml --only
mutants --out build/signoff/mutants-retry``, 324 s) and with the ``test_mode``
run's resets in mid-traffic and the ``idle`` run's ``PART_BUSY`` reads
(``signoff run signoff/gafftopsail.toml --only
lock,design,bench,coverage,mutants --out build/signoff/after-bench``, 332 s).

The own check ``make check-mutant-survivors`` (*Own checks*) stands in for
the equivalence step. It applies each mutant as a patch to a copy of the RTL
(``tests/mutants/lane_operand_valid_reset.diff`` for mutant 12, in partition
2's lane 2 only, and ``tests/mutants/request_sync_reset.diff`` for mutant
20, in the request synchronizer of ``config_regs`` only), runs every block
bench run on the clean and the mutated copy with the same seeds, and
compares every port of the block, outputs and inputs, at each falling edge
of ``clk_fit`` and ``clk_apb``, and the resets at each change. It passes only
if no port ever differs. **It is a simulation, not a proof**: it covers the
bench's runs and seeds, and a difference that none of them provokes is not
seen.

``make check-mutant-survivors`` covers the 11 block runs, seeds 1 to 16 (the
bench's ``+seed`` and the simulator's), each in two-state with unset
registers at 0 and at all ones and in four-state with them unknown, 1,056
comparisons of 30,335,110 samples in all for the two mutants. In the release
1.2 run of record every port is equal in every sample. The check took 520 s
with four jobs on a machine shared with other work, of which the three
two-state builds take about 150 s.

``make check-mutant-survivors-selftest`` applies
``tests/mutants/thresh_reset_value.diff`` with seed 1 and passes only if the
check finds ports that differ. The patch is a seeded fault, not a drawn
mutant: ``THRESH`` leaves a fit reset as 145 instead of 144. Every run reads
the reset value back, so the check finds ``apb_prdata`` differing in all 33
comparisons (11 runs, three kinds), and the self-test passes. Its report
gives, for example::

    PORTS DIFFER thresh_reset_value four-state apb: 0 of 1 seeds equal ...
    BENCH FAIL APB read of 010 gave 00000091, expected 00000090

The probes of ``tests/mutants/probes.sv`` show what the runs reach:

* Mutant 12 reaches its register in two places. In the ``fit_reset`` run a
  fit reset finds the flag set in every seed; it stays set until the next
  edge and never reaches ``product_valid``, as the reason above says. In the
  ``test_mode`` run the three fit resets between two edges in mid-traffic
  leave the flag set in every seed of every kind but seed 7 in two-state
  from 0, and the stale product reaches the lane's accumulators, which differ
  from the clean ones in 2,200 to 3,700 samples over the 16 seeds of each
  kind before the next operation replaces them. Those resets are in the
  ``test_mode`` run for this mutant. Without them no run reaches the case
  that the reason is about, only the unknown or all-ones start before the
  first edge.
* Mutant 20, with seed 1, changes the synchronizer's output after fit resets
  in the ``fit_reset`` and ``test_mode`` runs of all three kinds, and every
  port is equal.
* The inverted ``cfg_write`` hold of *Mutants that no port shows*
  (``tests/mutants/config_write_hold.diff``), which the draw on these sources
  does not hold, inverts ``cfg_write`` in about half of all samples of every
  run on the release 1.1 sources, and no partition's copy of it
  (``cfg_write_pin``) ever differs.

Survivors 6, 10 and 21 as patches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivors 6, 10 and 21 are also stored as patches in ``tests/mutants/``
(``store_busy_terms``, ``partition_pin_busy`` and ``c_update_write``), each
in the instance that the draw names, and so is the odd hold count of
*Mutants that no port shows* (``hold_count_odd``, partition 0), which the
draw on these sources does not hold. On the release 1.1 sources, a
comparison of the four in the same way, with the same runs, seeds and kinds,
with the ``idle`` run's ``PART_BUSY`` check and without the ``peak`` run's
reset at C_UPDATE, found every port equal in all 2,112 comparisons
(``python3 scripts/check_mutant_survivors.py --jobs 8 --mutant ...`` for the
four, 733 s on eight jobs). The four are not part of ``make
check-mutant-survivors``, since their reasons above stand without it. Its
probes show that 6 changes partition 0's store ``busy`` flag and the odd
hold count changes the hold count in every run, and that 10 changes
partition 1's ``stat_busy`` in every run but ``one_partition``, without any
port showing it. Mutant 21 is not reached in those runs: element 10 of
partition 3's C never differs, because none of them leaves stage 2 holding
``C_UPDATE`` idle (*Mutant 21: a fit reset at C_UPDATE* gives the run aimed
at it).

Of these, only 6 and 10 touch a register value, ``PART_BUSY``. The interface
specification states what ``PART_BUSY`` shows: 1 while a partition holds a
candidate or a track, 0 once it has held neither for 50 cycles, and open only
in the cycle in which an idle partition takes back a track credit. The
``idle`` run checks the stated part, and with mutant 10 or 6 applied as a
patch it passes, because mutant 10 differs only in the open cycle and mutant
6 (by its reason above) only while a configuration request is pending, which
no ``PART_BUSY`` read can overlap. The check catches a ``PART_BUSY`` that
reads 0 throughout. Mutant 21 and the odd hold count change no register that
the specification describes.

The patches in the block's own runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the checkers of *Checkers at the partition ports* bound into the block,
each patch below is applied to a copy of the RTL as
``scripts/check_mutant_survivors.py`` applies it (``patch -p1`` in a copy of
``rtl/``, and a copy of ``rtl/files_top.f`` that names the copied files), and
every block run is simulated on the copy once, with seed 1::

    cp -r rtl COPY/rtl && patch -p1 -d COPY < tests/mutants/NAME.diff
    sed 's#^rtl/#COPY/rtl/#' rtl/files_top.f > COPY/files_top.f
    TOP_FILES=COPY/files_top.f tb/run.sh --only top

================================ =============================================================
Patch                            Block runs of ``tb/run.sh``
================================ =============================================================
``store_busy_terms`` (6)         All 11 fail, e.g. ``BENCH FAIL gafftopsail_tb.dut.u_part0:
                                 pulse without stat_busy in the cycle before (test workload,
                                 1975.0 ns)``; ``test_mode`` at 3991.0 ns
``partition_pin_busy`` (10)      All 11 pass: the mutant differs only in a cycle that the
                                 specification leaves open
``hold_count_odd``               Not in the draw on these sources. 10 fail, e.g. ``BENCH FAIL
                                 gafftopsail_tb.dut.u_gate_checker: partition 0's clock ran at
                                 an edge for which no term of the enable list held (test idle,
                                 249.5 ns)``; ``test_mode``, where the gate check judges
                                 nothing, passes
``hold_count_high_bit`` (105)    All 11 pass; the mutant changes no register (*Mutant 105*)
``transfer_term_short``          A seeded fault, not a drawn mutant. 10 fail, e.g. ``BENCH FAIL
                                 gafftopsail_tb.dut.u_gate_checker: partition 0's clock stood
                                 still at an edge that the transfer term covers (test workload,
                                 2012.5 ns)``; ``test_mode`` passes
``c_update_write`` (21)          All 11 pass (*Mutant 21: a fit reset at C_UPDATE*)
``element_used_lane1`` (102)     All 11 pass (*Control mutant 102*)
================================ =============================================================

The partition bench's checker (``tb/fit_partition_checker.sv``) catches
mutant 6 as well. With the patch applied and ``MUTANT_STORE_BUSY`` set to 1
in the copy's ``fit_partition.sv``, ``PARTITION_FILES=COPY/files_partition.f
tb/run.sh --only partition`` fails all five runs with ``BENCH FAIL
fit_partition_tb: pulse without stat_busy in the cycle before (test latency,
212.1 ns)``. With no patch, all 16 runs of ``tb/run.sh`` pass on the RTL, on
the synthesized netlists and on the routed netlists of both levels (the top's
netlist with the partition's RTL, as the sign-off command simulates it). Their
file lists named the cell models that ``make build/checks/cells/cells.v``
writes from the typical Liberty, less its ``sg13g2_mux2_2``, which ``tb/``
models, and each level's ``synth.v`` or ``final.v``.

Mutant 21: a fit reset at C_UPDATE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``peak`` run sends partition 3's eight-layer candidate with two
rejections to the idle block again and asserts the fit reset 1.5 ns after the
63rd rising edge of ``clk_fit`` counted from the cycle in which the block's
port takes it (the take's own edge is the first). The count comes
from the ports and the schedule alone: the take's edge, 2 cycles in the
distributor and 1 at the partition's pin register bring the engine to its
cycle 0, the first downdate starts at 36 and issues C_UPDATE's second pass at
its cycle 21 (the fit engine schedule's sections *One candidate alone* and
*Rejection*), and an operation reaches the second pipeline stage two edges
after its issue. CHI2 follows one cycle behind, so the reset must fall in
exactly that cycle. After the release the same candidate is fitted alone in
partition 3, and its track must match and take at most 95 cycles (it takes
95).

On the release 1.1 sources, in which the fit domain enters reset at the
assertion itself, a probe bound into ``fit_engine`` (not committed) showed
that the reset reaches the state: from that cycle on, partition 3's
stage 2 holds ``C_UPDATE`` pass 1 with no valid element through the reset,
the four enabled edges after it and the next candidate's first cycles, 183
samples in all, until that candidate's first operation enters the pipeline.
With ``c_update_write`` applied, element 10 of C changes at each of those
partition edges (from ``0000e`` through ``3ffa4`` to ``00035``), and it reads
``0000e`` again when the next fit's C_UPDATE reaches stage 2, since the tail
has reloaded C from words 14 and 15 by then. The run passes with the mutant,
so on those sources the reason in the table above holds in simulation for a
reached mutant. On these sources the fit domain takes the assertion at the
next ``clk_fit`` edge, and the probe has not been run on them, so it is not
known whether the reset falls in that cycle and reaches mutant 21. Only the
probe can show that the cycle is hit. The bench cannot, and a change of the
schedule or of the reset's entry by one cycle moves the reset off it without
any run failing.

Control mutant 102
~~~~~~~~~~~~~~~~~~

The control draw's mutant 102 sits in ``element_used``, the function that
marks which elements of an operation a multiplier issues, in the copy that
reaches the issue flags of partition 1's lane 1 (multipliers 2 and 3). With
its ``element < elements(operation)`` term stuck at 1, every operation but
THRESHOLD, whose own term it leaves alone, issues an element on multipliers 2
and 3. Every operation with at least four elements issues them anyway; only
CHI2_UPDATE and W_K, of one element each, gain two. For those the operand
multiplexers give elements beyond the count operands of 0, and the start
value of CHI2_UPDATE is 0, so lane 1's sums are 0. The chi-square total takes
CHI2_UPDATE from the first side of each lane, which adds that 0, and W_K's
result is written from multiplier 0 alone; the slow write that the extra
flags raise on multipliers 2 and 3 reaches only the registers of U, HGD and
GD, which check the operation. The accumulators that the extra elements load
are reset by the first term of the lane's next operation.

``tests/mutants/element_used_lane1.diff`` applies the mutant to partition 1's
engine, on both multipliers of lane 1 and in every pass, since the draw does
not say which pass's copy it takes (the union changes the same two
operations). On the release 1.1 sources, ``python3
scripts/check_mutant_survivors.py --jobs 6 --mutant
tests/mutants/element_used_lane1.diff --out build/checks/mutant101`` found
every port equal in all 528 comparisons (11 runs, seeds 1 to 16, two-state
from 0 and from all ones, and four-state; 464 s). Its probes show lane 1's
issue flags differing in the ``guard``, ``missing`` and ``peak`` runs (2,368,
4,272 and 4,032 samples over the 16 seeds of each kind), the runs whose
partition 1 reaches the rejection steps, and partition 1's chi2 and w_k never
differing. The block's own runs of ``tb/run.sh`` pass on it as well. This is a
simulation, not a proof; the reason above is read from the RTL.

Mutant 105
~~~~~~~~~~

The control draw's mutant 105 sits on the same decrement as the odd hold
count of *Mutants that no port shows*, which the draw on these sources does
not hold, but in partition 3's hold count
(``tests/mutants/hold_count_high_bit.diff``). In the sign-off command's
mutated netlist (``mutated.v`` of the run ``build/signoff/pre-top``) the
count register loads ``transfer[3] ? 4 : {bit 2 of the no-transfer value AND
NOT the mutant's select, bits 1 and 0}``, and the no-transfer value is the
count less 1, or the count once it is 0. After a reset the count is only ever
4, 3, 2, 1 or 0, so that bit is 0 whether the mutant is on or off. The mutant
shortens no term and changes no register. Only a proof could replace that
reason, and the command tries none at this size. On the release 1.1 sources,
a one-off probe in a copy of ``clock_control.sv`` that reported any count
above 4 found none in 225,796 edges out of reset over the 11 block runs. The
gate checker passes on the mutant, and fails on ``transfer_term_short``, a
seeded fault that loads 3 instead of 4 and so shortens the transfer term by
one edge, which 105 does not.

The mutant checks after the partition checkers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On these sources the top's result is the one given in *Mutants 12 and 20: a
simulation in place of the equivalence step*, and no run of the block bench
within the command's rules can catch its survivors. The checkers that catch 6
in the project's own runs do not stand in the command's runs (*Checkers at the
partition ports*), 10 differs only in a cycle that the specification leaves
open, 12, 20 and 21 change no port (*Mutants that no port shows*), control
survivor 105 changes no register (*Mutant 105*), and control survivor 102 adds
only sums of 0 or sums that are written nowhere (*Control mutant 102*).

On the release 1.1 sources, with the checkers and the ``peak`` run's reset
at C_UPDATE, the top's mutant check (``signoff run signoff/gafftopsail.toml
--only mutants --out build/signoff/tb-top-mutants``, 539 s for the check and
9 minutes in all on six cores, while layout runs of another work tree shared
the machine) drew the same mutants and gave every one the same verdict as a
run without them (``--out build/signoff/tb-base``, 568 s): 24 of 30 caught
(80%, against 85%) and 18 of 20 in control logic, with the same note that
survivors were not tried for differences that no output uses. On those
sources the partition's mutant check (``signoff run
signoff/fit_partition.toml --only mutants --out
build/signoff/tb-part-mutants``, 354 s) gave 28 of 30 and 17 of 20, with
survivors 11, 18, 95, 99 and 107 of the partition's draw, as it did without
the checkers (``--out build/signoff/tb-part-base``, 352 s).

On the release 1.1 sources the sign-off command's ``design``, ``bench`` and
``coverage`` checks passed at both levels with the checkers (``--out
build/signoff/tb-top-dbc`` and ``build/signoff/tb-part-dbc``; lines and
branches 99.2% and 97.8% at the top, 99.1% and 97.3% at the partition), and
so did its ``gatesim`` checks on the synthesized and routed netlists of
``build/gafftopsail`` and ``build/fit_partition`` (``--out
build/signoff/tb-top-gatesim``, 22 of 22 items, and
``build/signoff/tb-part-gatesim``, 10 of 10; the port checker started in all
40 partition runs).

The partition's mutants
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws the partition's mutants from the partition's RTL and runs the
partition bench on each, with the same rules, so only the partition's ports
are watched: the candidate, track and configuration links and the status
outputs. The mutants below change none of them in any cycle. Each is named
as sign-off names it, with the module and the change, and by its number
where the release 1.4 draw holds it (survivors 10, 24, 28 and 29, and 95,
100 and 109 in the control draw; 26 of 30 and 17 of 20 caught). A port trace
of every partition run (each output in every cycle) on the mutated design
was equal to the clean design's over 40 seeds of the ``partition``, ``cfg``
and ``reset`` runs and 2 of the ``latency`` and ``pull`` runs for the rows
of the earlier draws; the rows of 24 and 29 and the revised reason of the
OP_HGD row were reasoned from the RTL and its schedule and not traced.

Survivor 28 is not in the table, because a port can show it: with
``stage2_slot`` stuck at 0 where the quarter rule reads the ``d`` that a
downdate replaces, a downdate of the candidate in slot 1 compares with slot
0's ``d``. The precision cases, twice in a row so that one copy runs in
slot 1, do not change a track through it, so the bench has no case that shows
it. This is a listed gap of the bench.

=============================================== ==============================================
Mutant                                          Why no port shows it
=============================================== ==============================================
``fit_engine``: ``countdown[14]`` stuck at 0    Each countdown of the tail is loaded only with
(bit 4 of a 5-bit countdown; 109)               the settle time of a tail operation, at most
                                                7 (R, G and HG: five terms and a reader of 3,
                                                less 1), or with 6 for the reciprocal of
                                                d[k], and otherwise only counts down to 0.
                                                Bits 3 and 4 of every countdown are therefore
                                                always 0.
``fit_engine``: ``stage3_operation == OP_HGD``  The condition then lets every result of the
stuck at 1 in the write of ``hgd_value``        variable shift (U, W_K, GD and HGD) write hgd.
(100)                                           Only D_UPDATE reads hgd, after the HGD of its
                                                own downdate, which writes all eight elements.
                                                Between that HGD and D_UPDATE the tail issues
                                                only R_UPDATE and P_UPDATE, or in the last
                                                rejection P_UPDATE and U, whose result reaches
                                                the variable shift 3 cycles after D_UPDATE has
                                                read hgd, and the head only P, HM and D, none
                                                of which passes the variable shift, so every
                                                element read is HGD's (reasoned from the
                                                schedule of the revised engine, not traced).
``fit_engine``: a bit of ``OP_W_K`` inverted    The compare then matches GD in place of W_K.
in ``elements`` as ``issue_final`` reads it     Both have one term and one pass at four lanes
(24)                                            (one element and five), so ``issue_final`` is
                                                the same for every operation.
``fit_engine``: ``w_k_written`` never reset     The register is loaded in every cycle from the
(29)                                            variable shift's W_K flag, so it is known one
                                                cycle after the reset ends, and a value left
                                                from before the reset can only set
                                                ``guarded``, which the tail clears when its next
                                                candidate starts, many cycles later.
``fit_engine``: the take's write of             The take then leaves the slot's ready flags of
``slot_mant_v_ready`` disabled (bit 1 of the    mant(V) as the slot's last candidate left them,
slot index's range check inverted)              so U could issue before the new candidate's
                                                reciprocals of V have arrived, if U ever
                                                waited for them. At four lanes it never does.
                                                The reciprocals are requested one a cycle from
                                                the cycle after the other candidate's U is
                                                granted (or as words 1 and 2 arrive, if the
                                                other slot is free) and each is usable 7
                                                cycles after its request, so all eight 15
                                                cycles after that grant (a d[k] request among
                                                them belongs to a downdate of the other
                                                candidate, which delays its track by far
                                                more). The new candidate's U needs its R, and
                                                R needs the tail, which the other candidate
                                                leaves at the earliest with its track 8
                                                cycles after that grant (U issues in the next
                                                cycle, CHI2 3 cycles after U, chi2 readable 4
                                                later). R is granted 2 cycles after the track
                                                and U 7 cycles after R, 17 cycles after the
                                                other U's grant. A candidate that finds the
                                                other slot free has its reciprocals 15 cycles
                                                after word 1 arrives, and its U is granted at
                                                least 21 cycles after it (P's last term needs
                                                word 12, R needs p 2 cycles later, and U
                                                follows R by 7). A candidate with fewer than
                                                six layers never issues U.
``reciprocal_unit``: ``stage_valid[4]`` stuck   Every cycle then delivers a result. The stage
at 1 (95)                                       registers behind the first load in every
                                                cycle and the first only with a request, so
                                                when no real result is due the last stage
                                                holds the most recent request, whose result
                                                was the last one delivered, and writes it
                                                again to the same register and ready flag.
                                                After a reset the first stage holds whatever
                                                it held, so until the first request reaches
                                                the last stage a mant(V), its n or mant(d[k])
                                                may take any value, which the real result
                                                replaces before it is read (W_K, GD and HGD
                                                read mant(d[k]) 7 cycles after its request,
                                                as in the clean design). A repeated ready flag
                                                can set a flag of a newly taken candidate
                                                early, which matters only if U waited for
                                                mant(V), and it never does (the row above).
``fit_engine``: ``tail_state == TAIL_U`` stuck  The term keeps the head's P and HM off the
at 0 in ``tail_chain`` (10)                     multipliers while the tail waits in U, which
                                                it does for 2 cycles after R (U follows R by
                                                7). In those cycles the head never has P or HM
                                                ready. The tail's candidate has had its P,
                                                since R needs p, and its HM, which is ready
                                                when word 13 arrives, no later than P's last
                                                term, while p is readable 3 cycles after that
                                                term. Until its D has issued and settled, the
                                                head serves no other candidate. If that D
                                                comes before R, R was held by the previous
                                                candidate in the tail, so both slots were
                                                full and the next candidate can be taken at
                                                the earliest in the cycle after that track.
                                                Its word 0 is read then, words 14 and 15 of
                                                the tail's candidate go ahead of its words 1
                                                to 4, so its P is ready 10 cycles after the
                                                take, while the tail's candidate started R
                                                the cycle after the take and has issued U by
                                                then.
=============================================== ==============================================
