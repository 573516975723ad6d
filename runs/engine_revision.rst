Engine revision for size
========================

The first full-size synthesis put the partition at 54,044 logic cells (the
committed RTL re-synthesized; the first record gives 54,352 for an earlier
snapshot), over the 51,000 that 1.5 times the planned 34,000 allows. The cells
went to the four lanes (about 17,000), the reciprocal unit (3,600), and the
state of two candidate slots with the multiplexers that select multiplier
operands from them.

The revision kept the 24-cycle clean take interval and changed only what the
second slot held twice or the datapath formed in two steps:

=========================================================== ===============
Change                                                      Cells saved
=========================================================== ===============
C read by the tail from words 14 and 15, held once          about 1,900
Each 18 x 19 product formed in one stage                    about 700
mant(V) held once, the next candidate's waiting for U       about 300
Variable shift on accumulator bits 36 to 4 only             about 300
Simpler term selection, reciprocal stages load every cycle  about 300
=========================================================== ===============

================================ ========= =========
Figure (four lanes)              Before    After
================================ ========= =========
Logic cells                      54,044    50,520
Registers                        9,109     8,592
Clock gates                      1,214     1,098
Layout-estimate slack            +0.03 ns  +0.13 ns
Clean take interval              24.0      24.0
Worst-case latency, pin to pin   122       122
================================ ========= =========

The sign-off command's size check passes at 50,520 cells. The worst-case
latency did not move. Its chain is the downdate from the choice to the new
d (21 cycles), then seven reciprocals at one a cycle with seven cycles of
latency (14 cycles), then w, q and the choice (7 cycles). A second
reciprocal unit would save about four cycles a pull test but costs about
3,400 cells, which the size limit no longer leaves. Two changes that were
tried came out larger and were dropped: a packed start-value register and a
non-restoring divider.
