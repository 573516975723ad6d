Gafftopsail-TF interface specification
======================================

Gafftopsail-TF takes track candidates on a valid/ready port on the west edge,
steers each one by its sector to one of four fitting partitions, fits it with
up to two outlier rejections, and sends the fitted track on a valid/ready port
on the east edge. Constants and thresholds are loaded over APB. This page
specifies everything that can be seen at the block's ports, at the partition
ports and in the registers, fully enough to build a testbench from it. The
reference model in ``model/`` implements the arithmetic below exactly, and
the expected tracks in ``tests/cases/`` come from it.

Clocks and resets
-----------------

================ ========== =====================================================
Port             Period     Use
================ ========== =====================================================
``clk_fit``      8.3166 ns  Fit clock, three times the bunch-crossing clock
``clk_apb``      40 ns      APB clock, asynchronous to ``clk_fit``
``clk_scan_top`` 40 ns      Test clock of the top region (fit and APB logic)
``clk_scan_p0``  40 ns      Test clock of partition 0, likewise ``_p1`` to ``_p3``
``rst_fit_n``    async      Fit-domain reset, active low
``rst_apb_n``    async      APB-domain reset, active low
``test_mode``    static     Selects the test clocks and bypasses reset synchronizers
``scan_en``      static     Scan shift enable
================ ========== =====================================================

Both resets may be asserted and released at any time. ``rst_apb_n`` is
asserted asynchronously and released through a two-stage synchronizer.
``rst_fit_n`` goes to two two-stage synchronizers on ``clk_fit``. One is
asserted asynchronously and gates ``cand_ready`` and ``trk_valid`` low. The
other resets the rest of the fit domain, which enters reset at the first
rising ``clk_fit`` edge after ``rst_fit_n`` falls (at the second when it falls
just before the first), so that no SRAM pin or partition input changes
between clock edges. Both synchronizers release at the second rising
``clk_fit`` edge after the release, where the fit domain leaves reset. With
``test_mode`` high, the reset ports drive the registers directly, and
``cand_ready`` rises at the first ``clk_scan_top`` edge after the release.

A fit reset alone:

* empties the candidate input register, the distributor, every candidate
  buffer, engine and track output, the merger and the output buffer;
* keeps the contents of the constant SRAMs;
* returns ``THRESH``, ``GUARD`` and the counters to their reset values;
* holds ``cand_ready`` and ``trk_valid`` low from the assertion until the
  third rising ``clk_fit`` edge after the release, so the first candidate can
  be taken at the fourth rising edge after the release;
* refuses every APB access to a fit-domain register, and every constant
  commit or read, while ``STATUS`` bit 4 reads 1: the access ends with
  ``apb_pslverr`` and no effect;
* keeps the APB staging registers (``CONST_DATA0`` to ``3``, ``CONST_ADDR``)
  and their written flags.

An APB access that takes the fit domain's handshake (a read of a fit-domain
register, a write to ``THRESH`` or ``GUARD``, a constant commit or read) and
is in flight when ``rst_fit_n`` is asserted can still end without
``apb_pslverr`` if the fit domain performed it before entering reset, up to
the fourth rising ``clk_apb`` edge after the assertion, with the effect of an
access that ended before the reset: a ``THRESH`` or ``GUARD`` write reads
back the reset value, as any earlier write does, and a commit has written its
word. Every other such access ends with ``apb_pslverr``; one started after
the assertion waits until bit 4 reads 1. An access that ends with
``apb_pslverr`` may or may not have taken effect, so software reads the word
or register back.

An APB reset alone:

* ends no fit activity: candidates, fits and tracks continue;
* clears the four part-written flags, so a partly staged constant word is
  discarded and the next commit is refused until four parts are written;
* leaves the payload registers (``CONST_DATA0`` to ``3``, ``CONST_ADDR``)
  unchanged, so a handshake that the fit domain has already sampled carries
  a stable word;
* aborts a pending handshake. An aborted commit may or may not have been
  written, always at the address and with the data that software staged.
  After the reset has passed the two synchronizer stages, the APB slave
  holds ``apb_pready`` low on every access until the fit side's acknowledge
  has been seen low for six consecutive APB cycles, so the first access can
  end at the ninth rising ``clk_apb`` edge after the release at the
  earliest. The same wait follows an access whose handshake a fit reset cuts
  short.

No port accepts a transfer while the logic behind it is in reset:
``cand_ready`` is low and ``trk_valid`` is low during a fit reset, and
``apb_pready`` is low during an APB reset.

Candidate port
--------------

==================== ===== ==========================================================
Port                 Dir   Description
==================== ===== ==========================================================
``cand_valid``       in    A candidate is offered
``cand_ready``       out   The block takes the candidate in this cycle if valid
``cand_data[127:0]`` in    The candidate
==================== ===== ==========================================================

A transfer happens on a rising ``clk_fit`` edge where both ``cand_valid`` and
``cand_ready`` are high. ``cand_ready`` comes from a register, gated low by
the fit reset. The sender may change or withdraw an offered candidate before
it is taken.

================ ============ ===================================================
Bits             Field        Format
================ ============ ===================================================
``[14i+13:14i]`` ``x[i]``     Strip coordinate of layer i (i = 0 to 7), unsigned,
                              one strip per LSB
``[119:112]``    ``mask``     Bit i set when layer i has a hit
``[126:120]``    ``sector``   Sector 0 to 127. Bits [6:5] select the partition,
                              bits [4:0] the local sector
``[127]``        reserved     Must be 0, ignored
================ ============ ===================================================

Fitted-track port
-----------------

=================== ===== ==========================================================
Port                Dir   Description
=================== ===== ==========================================================
``trk_valid``       out   A fitted track is offered, from a register gated low
                          by the fit reset
``trk_ready``       in    The link takes the track in this cycle if valid
``trk_data[127:0]`` out   The track
=================== ===== ==========================================================

Once raised, ``trk_valid`` stays high and ``trk_data`` stays unchanged until
the track is taken.

================ ============== ==========================================================
Bits             Field          Format
================ ============== ==========================================================
``[18j+17:18j]`` ``p[j]``       Parameter j (j = 0 to 4), signed, 1/4 unit per LSB
``[105:90]``     ``chi2``       Chi-square, unsigned, 1/16 per LSB, saturated
``[113:106]``    ``hits``       Surviving-hit mask
``[120:114]``    ``sector``     The candidate's sector
``[122:121]``    ``status``     0 fitted, 1 too few layers, 2 fitted with a guarded hit or
                                a downdate short of precision (step 3)
``[124:123]``    ``rejected``   Number of rejected hits, 0 to 2
``[127:125]``    reserved       0
================ ============== ==========================================================

Tracks of one partition leave in the order in which their candidates arrived.
Tracks of different partitions may leave in any order; the merger serves the
partitions round robin.

Constants
---------

A sector's constants are 112 signed 18-bit values (111 used and one spare) in
sixteen 128-bit words, seven values a word. Value s of the sector (s = 0 to 111) lies in word
``s / 7`` at bits ``[18(s mod 7)+17 : 18(s mod 7)]``. Bits [127:126] of every
word are 0. Value 111 is a spare and reads as written. The order is the order
in which the engine uses them:

=========== ===================== =========================================
Values s    Symbol                Order
=========== ===================== =========================================
0 to 7      ``x0[i]``             i = 0 to 7
8 to 15     ``V[i]``              i = 0 to 7
16 to 95    ``M``, ``H``            For each hit i = 0 to 7: ``M[0..4][i]`` then ``H[i][0..4]``, ten values a hit
96 to 110   ``C[a][b]``, a <= b   C00 C01 C02 C03 C04 C11 C12 C13 C14 C22 C23 C24 C33 C34 C44
111         spare
=========== ===================== =========================================

The constant store of partition ``k`` holds sectors ``32k`` to ``32k+31`` at
word address ``local_sector * 16 + word``.

========= ====================== ============================ =====================
Symbol    Meaning                Integer value                Range
========= ====================== ============================ =====================
``x0``    Hit offset             strips                        signed 18 bit
``V``     Hit variance           1/256 strip^2 per LSB         1 to 131071
``M``     Fit matrix             2^-16 parameter/strip         signed 18 bit
``H``     Hit derivatives        2^-14 strip/parameter         signed 18 bit
``C``     Parameter covariance   2^-8 parameter^2              signed 18 bit
========= ====================== ============================ =====================

A track reports each parameter to 1/4 parameter, so the precision limit of
the specification's verification section holds for sectors whose ``C[a][a]``
are 144 or more, a standard deviation of at least 3 LSB in every parameter
with all eight layers. Choose the parameters' units so that the sectors meet
this.

Fixed-point arithmetic
----------------------

All values are integers. Products are exact, and sums of products are exact
at 48 bits, so the order of accumulation is free. Results are rounded only
where a step below says so, with

* ``rnd(x, s) = floor((x + 2^(s-1)) / 2^s)`` for s > 0 (round half up,
  arithmetic shift), and ``rnd(x, 0) = x``;
* ``sat(x)`` clamps x to the signed 18-bit range -131072 to 131071;
* ``usat16(x)`` clamps x to 0 to 65535.

Every multiplier operand is a signed 18-bit value, except ``mant(v)``, which
is unsigned.

Reciprocal
~~~~~~~~~~

For a positive 18-bit value v (1 to 131071), let n be the position of its
leading one (0 to 16) and ``a = v * 2^(17-n)``, so that ``2^17 <= a < 2^18``.
The reciprocal mantissa is ``mant(v) = min(floor(2^35 / a), 2^18 - 1)``, an
unsigned 18-bit value, so that ``1/v`` is about ``mant(v) * 2^-(18+n)``.
Division by v with an output scale of s fraction bits is then

``div(x, v, c) = sat(rnd(x * mant(v), n + c))``

where c is fixed for each use below. A value v below 1 is taken as 1. The mantissa is an unsigned 18-bit
operand, so a multiplier that forms ``x * mant(v)`` is 18 by 19 bits signed. The
reciprocal unit returns ``mant(v)`` and n, one result a cycle.

Step 1: hit offsets
~~~~~~~~~~~~~~~~~~~

``dx[i] = sat(x[i] - x0[i])`` for each layer whose mask bit is set, and
``dx[i] = 0`` for a missing layer.

A hit whose ``dx[i]`` lies outside -2048 to 2047 strips gives the track
status 2, because the rounding of ``M`` (2^-16) reaches ``p`` in proportion
to ``dx`` (at 12,700 strips from ``x0``, more than half a standard deviation
in a sector with a 3-LSB parameter).

Step 2: full fit over all eight layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================================ ======================
Formula                                                      Scale of the result
============================================================ ======================
``p[j] = sat(rnd(sum_i M[j][i] * dx[i], 14))``               1/4 parameter
``r[i] = sat(4 * dx[i] - rnd(sum_j H[i][j] * p[j], 14))``    1/4 strip
``hm[i] = sat(rnd(sum_j H[i][j] * M[j][i], 14))``            2^-16
``d[i] = sat(rnd(V[i] * sat(65536 - hm[i]), 16))``           1/256 strip^2
``u[i] = div(r[i], V[i], 4)``                                2^-8 per strip
``chi2 = sum_i r[i] * u[i]``                                 2^-10, 48 bits, not rounded
============================================================ ======================

The sums in ``p``, ``r`` and ``chi2`` run over all eight layers, missing ones
included with ``dx = 0``. Where ``sat()`` clamps any ``p[j]`` or ``r[i]``
here, the track's status becomes 2.

Step 3: layer removal and rejection (downdate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Removing hit k from the fit uses its current ``d[k]`` (which must be positive)
and ``r[k]``:

==================================================== ======================
Formula                                               Scale
==================================================== ======================
``g[a] = sat(rnd(sum_b C[a][b] * H[k][b], 14))``       2^-8 parameter strip
``gd[a] = div(g[a], d[k], 7)``                         2^-11 parameter/strip
``C[a][b] = sat(C[a][b] + rnd(g[a] * gd[b], 11))``     for a <= b
``p[a] = sat(p[a] - rnd(gd[a] * r[k], 11))``           1/4 parameter
``hg[i] = sat(rnd(sum_b H[i][b] * g[b], 14))``         1/256 strip^2, all i
``hgd[i] = div(hg[i], d[k], 7)``                       2^-11
``w[k] = div(r[k], d[k], 7)``                          2^-11
``r[i] = sat(r[i] + rnd(hg[i] * w[k], 11))``           every hit i still in the fit, i != k
``d[i] = sat(d[i] - rnd(hg[i] * hgd[i], 11))``         every hit i still in the fit, i != k
==================================================== ======================

Once hit k has left the fit, ``chi2`` is formed again as in step 2, as the sum
of ``r[i] * u[i]`` with ``u[i] = div(r[i], V[i], 4)``, over the hits still in
the fit only. Subtracting the removed hit's share ``r[k]^2 / d[k]`` instead
would leave the rounding of ``d[k]`` and of the large residuals before the
removal in ``chi2``, which is of the order of 100 after a hit a few hundred
strips off.

Where the updated ``d[i]`` is less than a quarter of ``d[i]`` before the
update, it is a small difference of two rounded values. ``d[i]`` is then set to
0 instead, so that the hit is guarded from then on.

A downdate can also leave the track short of the precision that the
specification's verification section states. The track's status then becomes
2, and the fit goes on as written. This happens when

* ``d[k]``, as the downdate takes it, is below 128 (a residual of 0.7 strip),
  because the gains then carry the few LSB of rounding in ``r`` and ``d``
  far into ``p``,
* ``|w[k]|`` summed over the track's removals so far, missing layers
  included, exceeds 2048, because the rounding of ``g``, ``hg`` and ``C``
  reaches ``p`` and ``r`` in proportion to ``|r[k]| / d[k]``, which ``w[k]``
  gives at 2^-11, and the errors of two removals add up.
  ``|r[k]| / d[k]`` is ``4 X / V[k]`` for a hit, or a missing layer's
  ``x0``, that lies X strips from where the other hits put the track. A
  single removal therefore takes the track to status 2 beyond ``V[k] / 4``
  strips, which is 64 strips for a hit error of one strip (``V`` = 256), or
* ``sat()`` clamps a value that the track's parameters depend on: any
  ``g[a]``, ``gd[a]``, ``C[a][b]`` or ``p[a]``, or ``hg[i]``, ``hgd[i]``,
  ``r[i]`` or ``d[i]`` of a hit i that stays in the fit.

No later step reads ``C`` after a rejection that ends the loop (the second
rejection, or one that leaves six hits), so its clamps do not count there.
``w[k]`` clamps only where ``|r[k]|`` exceeds ``64 * d[k]``, which the second
rule already covers. The floor does not depend on ``GUARD``: a hit whose
``d`` lies between ``G`` and 128 can still be rejected, and its track has
status 2.

``C`` is symmetric and only its upper triangle is kept; ``C[b][a]`` reads
``C[a][b]``. Layers still to be removed count as hits in the fit. Every right-hand side
uses the values from before this removal:
all of ``g``, ``gd``, ``hg``, ``hgd`` and ``w`` are formed first, then ``C``,
``p``, ``r`` and ``d`` are updated together. Hit k then leaves the fit; its
``r`` and ``d`` are no longer used, and ``chi2`` is formed again.

Missing layers are removed first, in increasing layer order, each by this
downdate. A missing-layer removal is not a rejection. If the removal order
reaches a layer whose ``d[k]`` is at or below the guard, that layer is removed
with ``d[k]`` taken as ``min(G + 1, 131071)``, and the track's status is 2.

Candidates with fewer than six layers are not fitted: the track carries
``p = 0``, ``chi2 = 0``, ``hits = mask``, ``rejected = 0`` and status 1.

Step 4: pull test
~~~~~~~~~~~~~~~~~

With ``T2`` from ``THRESH`` (1/16 per LSB) and ``G`` from ``GUARD``:

1. Every hit still in the fit with ``d[i] <= G`` is guarded: it is never
   rejected, and the track's status becomes 2. The other hits in the fit are
   eligible. This step is taken on every pass, so a guarded hit sets status 2
   even when step 2 then stops the loop.
2. The loop stops with no further rejection when ``chi2 <= T2 * 64``, when
   two hits have been rejected, or when six or fewer hits remain.
3. An eligible hit is above threshold when ``256 * r[i]^2 > T2 * d[i]``,
   exactly, in at least 45 bits.
4. Each hit above threshold has the pull metric
   ``m[i] = 2 L(|r[i]|) - L(d[i])``. For 1 <= x <= 2^17,
   ``L(x) = 64 n + T[j]``, where n is the position of the leading one of x
   and j is the six bits below it (bits 16 to 11 of ``a = x * 2^(17-n)``, as
   for the reciprocal). The table holds ``T[j] = round(64 log2(1 + j/64))``
   for j from 0 to 63, which runs from 0 to 63. L is 11 bits wide and m is 13
   bits signed.
   The hit with the largest m is rejected; on equal m the lowest layer wins.
5. If no hit is above threshold, the loop stops. Otherwise the chosen hit is
   removed by the downdate of step 3, the rejection count rises by one, and
   the test is repeated from 1.

``L(x) / 64`` lies between 0.0288 below and 0.0078 above ``log2 x``, so
``m / 64`` lies between 0.0653 below and 0.0443 above the base-2 logarithm of
the pull squared. Hits whose exact ``r[i]^2 / d[i]`` differ by more than a
factor of 1.079 are therefore ranked as those values are. The metric needs no
division, so only the rejected hit's ``d[k]`` goes through the reciprocal.

Step 5: the track
~~~~~~~~~~~~~~~~~

``p`` as it stands, ``chi2`` packed as ``usat16(rnd(max(chi2, 0), 6))``,
``hits`` as the layers still in the fit, the sector, the status and the
rejection count.

The thresholds are read when the engine starts a candidate. A write to
``THRESH`` or ``GUARD`` during a fit takes effect from the next candidate
that the engine starts in that partition.

APB and scan ports
------------------

======================== ===== ==========================================================
Port                     Dir   Description
======================== ===== ==========================================================
``apb_psel``             in    Slave selected
``apb_penable``          in    Access phase
``apb_pwrite``           in    1 write, 0 read
``apb_paddr[11:0]``      in    Byte address
``apb_pwdata[31:0]``     in    Write data
``apb_prdata[31:0]``     out   Read data, valid with ``apb_pready`` of a read
``apb_pready``           out   The access ends in this cycle
``apb_pslverr``          out   The access ends with an error, valid with ``apb_pready``
``scan_in[23:0]``        in    Scan chain inputs
``scan_out[23:0]``       out   Scan chain outputs
``scan_en``              in    Scan shift enable
``test_mode``            in    Test mode
======================== ===== ==========================================================

APB registers
-------------

The APB slave follows the AMBA 3 APB protocol on ``clk_apb``. Addresses are
byte addresses; bits [1:0] are ignored. An address not listed reads 0 and is
written with no effect and no error. Registers marked "fit" live in the fit
domain, and an access to them stalls ``apb_pready`` for the handshake, about
six APB cycles. Apart from the six-cycle wait after an APB reset or a cut
handshake (section "Clocks and resets"), an access that ends without the
handshake ends with one wait state (``apb_pready`` high in the second access
cycle): one to an APB-domain register or an unlisted address, and one
refused because the fit domain is in reset.

====== ================ ======= ====== ====================================================
Addr   Name             Access  Domain Description
====== ================ ======= ====== ====================================================
0x000  ``ID``           RO      APB    0x47544601
0x004  ``STATUS``       RO      APB    [3:0] part-written flags of ``CONST_DATA0`` to ``3``;
                                       [4] fit domain in reset
0x010  ``THRESH``       RW      fit    [15:0] T^2 in 1/16. Reset 144 (T = 3)
0x014  ``GUARD``        RW      fit    [16:0] numeric guard on d, 1/256 strip^2. Reset 16
0x018  ``PART_BUSY``    RO      fit    [3:0] busy flag of each partition
0x01C  ``CAND_COUNT``   RO      fit    Candidates accepted since the fit reset, wraps
0x020  ``TRK_COUNT``    RO      fit    Tracks sent by the partitions since the fit reset, wraps. Once the block is empty this equals the tracks sent on the track port
0x024  ``REJ_COUNT``    RO      fit    Hits rejected in tracks sent since the fit reset, wraps
0x040  ``CONST_DATA0``  RW      APB    Bits [31:0] of the staged constant word
0x044  ``CONST_DATA1``  RW      APB    Bits [63:32]
0x048  ``CONST_DATA2``  RW      APB    Bits [95:64]
0x04C  ``CONST_DATA3``  RW      APB    Bits [127:96]
0x050  ``CONST_ADDR``   RW      APB    [10:4] sector, [3:0] word
0x054  ``CONST_CMD``    WO      fit    Write 1: commit the staged word. Write 2: read the
                                       word at ``CONST_ADDR`` into ``CONST_RDATA0`` to ``3``
0x060  ``CONST_RDATA0`` RO      APB    Bits [31:0] of the last word read, likewise 0x064 to 0x06C
====== ================ ======= ====== ====================================================

``STATUS`` bit 4 reads 1 from the second (at most third) rising ``clk_apb``
edge after the fit domain enters reset. The fit domain then takes no request
until 25 ``clk_fit`` cycles after it leaves reset, so that the APB side sees
even a short reset, and bit 4 falls at the second (at most third) rising
``clk_apb`` edge after that.

A write to ``CONST_DATAn`` sets part-written flag n. A commit with any flag
clear ends with ``apb_pslverr`` and writes nothing. A commit that is accepted
clears all four flags once it completes. A commit, a read, and a write to
``THRESH`` or ``GUARD``, each complete with ``apb_pready`` only once the fit
domain has performed them, so the next access always sees their effect. A
command value other than 1 or 2 ends with ``apb_pslverr``. A write to a
read-only fit-domain register (``PART_BUSY``, the counters) or a read of
``CONST_CMD`` has no effect and ends without the handshake, with
``apb_pslverr`` only while ``STATUS`` bit 4 reads 1. A write to ``ID``,
``STATUS`` or ``CONST_RDATAn`` has no effect and no error. A commit cut short
by a fit reset leaves the four flags set.

A read of ``PART_BUSY`` returns the flags of one fit-domain cycle within the
access. Bit k is partition k's ``stat_busy`` as the top registers it. It reads
1 while partition k holds a candidate or a track, from the candidate's arrival
at the partition until its track has left the partition, and 0 once the
partition has held neither, and has taken no configuration request or track
credit, for 50 cycles. Otherwise it may read either value. It says nothing of
candidates that still wait in the distributor or of tracks that have left the
partition for the merger and the output buffer, so it does not show whether
the block is empty.

Contention and order
--------------------

================================================ =========================================================
Requests that meet                               Outcome
================================================ =========================================================
Candidate-buffer write against read (one port)   The write is done; the read waits one cycle
Output-buffer write against read (one port)      The write is done; the read waits one cycle
Constant write or read against the engine's read The configuration access takes a cycle in which the engine
                                                 reads nothing. A request that found the engine reading in
                                                 16 consecutive cycles is done in the 17th, in which the
                                                 engine's read is held off
Constant write to a sector that a fit is using   The engine reads each word once a candidate; the fit uses
                                                 the word as it stood when read. Which candidates see the
                                                 new word is free
Threshold write during a fit                     Takes effect from the next candidate started
Two partitions offering tracks                   Round robin, starting after the last partition served
Transfer with a sleeping partition               The partition's clock is enabled for the edge at which the
                                                 transfer completes, so nothing is lost or repeated
APB access during a fit reset                    Refused with ``apb_pslverr`` while ``STATUS`` bit 4
                                                 reads 1. One in flight at the assertion can end without
                                                 it only if the fit domain performed it before entering
                                                 reset; one that ends with it may or may not have taken
                                                 effect
================================================ =========================================================

Partition ports and links
-------------------------

Every data port of ``fit_partition`` is registered at the pin inside the
partition, and the top registers every signal it sends to or receives from a
partition. No path runs combinationally through a partition.

===================== ===== ==========================================================
Port                  Dir   Description
===================== ===== ==========================================================
``clk``, ``rst_n``    in    Gated partition clock; fit reset, already synchronized
``cand_valid``        in    One candidate this cycle
``cand_data[127:0]``  in    The candidate
``cand_credit``       out   One candidate-buffer entry freed this cycle
``trk_valid``         out   One track this cycle
``trk_data[127:0]``   out   The track
``trk_credit``        in    One merger entry freed this cycle
``cfg_valid``         in    One configuration request this cycle
``cfg_write``         in    1 write, 0 read, valid with ``cfg_valid``
``cfg_addr[8:0]``     in    Local word address, valid with ``cfg_valid``
``cfg_wdata[127:0]``  in    Write data, valid with ``cfg_valid``
``cfg_thresh[15:0]``  in    T^2, static between writes
``cfg_guard[16:0]``   in    Guard, static between writes
``cfg_done``          out   The request has been performed this cycle
``cfg_rdata[127:0]``  out   Read data, valid with ``cfg_done`` of a read
``stat_busy``         out   The partition holds or is handling any work
``stat_tracks``       out   One track sent this cycle (for the counter)
``stat_rejects[1:0]`` out   Hits rejected in the track sent this cycle
``scan_in[4:0]``      in    Scan chain inputs
``scan_out[4:0]``     out   Scan chain outputs
``scan_en``           in    Scan shift enable
``test_mode``         in    Test mode
===================== ===== ==========================================================

The candidate and track links are valid/credit links. After a fit reset, the
distributor holds 256 credits for each partition's candidate buffer, and each
partition holds 4 credits for its queue in the merger. A sender sends only
while it holds a credit and spends one for each transfer. The receiver
returns one credit, as a one-cycle ``cand_credit`` or ``trk_credit``, for
each entry that it frees. The configuration link carries one request at a
time: the top sends the next ``cfg_valid`` only after the previous
``cfg_done``, which follows ``cfg_valid`` within 24 cycles.

Pulses sent by a partition (``cand_credit``, ``trk_valid``, ``cfg_done``,
``stat_tracks``) last exactly one cycle of the partition's clock, and
``stat_busy`` is high in the cycle before each one.

Partition clock gating
----------------------

Each partition's clock passes through a root clock gate at the top. The gate
of partition k is enabled for the next edge when any of these holds:

* the top's registered copy of the partition's ``stat_busy`` is high;
* the top is presenting a transfer to it (``cand_valid``, ``trk_credit`` or
  ``cfg_valid`` high in the top's output register);
* the distributor holds a candidate for it, or a configuration request for
  it has been sent and its ``cfg_done`` not yet received;
* a transfer with it, in either direction, happened in the last four cycles;
* the fit domain is in reset, or left it in the last four cycles.

The gate is enabled for an edge only when one of these holds, and the
partition's clock stays still otherwise. The distributor holds a candidate
from the edge at which the block takes it until the edge at which the top
presents it, and a transfer, or the release of the partition's ``rst_n``,
keeps the gate enabled for the four edges after the edge at which it
happened. A transfer to a partition completes only at an edge for which its
gate is enabled. With ``test_mode`` high the gate passes the partition's test
clock.

Scan
----

Scan chains never leave their region: five in each partition on its
``scan_in[4:0]``, four in the top region. At the block, ``scan_in[3:0]`` and
``scan_out[3:0]`` are the top's chains, and bits ``[8+5k:4+5k]`` are
partition k's. In ``shift`` and ``capture`` the tester drives ``clk_scan_top``
at 0 ns and ``clk_scan_pk`` at ``8(k+1)`` ns within each 40 ns period.
``scan_en`` holds every SRAM disabled. Until chains are stitched, every
``scan_out`` bit is 0.
