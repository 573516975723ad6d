First synthesis at full size
============================

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the
partitions as black boxes at the top, every register kept, and clock gates
inferred with their test enable on ``scan_en``. ``LANES`` is 4.

================== ============= ============ ========= =========== ==================
Level              Logic cells   Registers    Clock     Cell area   Limit (1.5 x plan)
                                              gates     (um2)
================== ============= ============ ========= =========== ==================
``fit_partition``  54,352        9,109        1,214     896,399     51,000
``gafftopsail``    17,266        4,733        4           342,003   36,000
================== ============= ============ ========= =========== ==================

The partition is 6.6% over its limit, and its cell area is nearly twice the
planned 20,000 cells of 20 um2. The engine takes about 48,000 of the cells:
the four lanes about 17,000, the reciprocal unit 3,600, and the rest is the
state of two candidate slots (about 6,000 flip-flops) with the multiplexers
that feed the multipliers. The second slot is what lets the next
candidate's constant reads overlap the current candidate's tail, which is how
the clean take interval reaches 24 cycles.

``LANES`` stays at 4. Three lanes would save about 4,250 cells but stretch
the clean take interval to 35.9 cycles, which misses the throughput target
by more, and five or six lanes give the same figures as four because the
dependency chains, not the products, bind. The size is listed in
``signoff/pending`` and is the first target of the engine's next revision.

The top is over the plan's 12,000 cells mainly because of the merger's four
four-entry queues (2,048 flip-flops) and the distributor's registers.

The ideal-clock slack before layout repair was -2.26 ns at the partition (a
lane's accumulator into an operand register) and -0.89 ns at the top. The
synthesis estimate with wires and buffers met the clock at both levels.
