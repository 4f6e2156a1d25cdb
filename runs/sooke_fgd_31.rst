.. ===========================================================================
.. sooke_fgd_31.rst : start at 33% with scan walks through the north gaps
.. ===========================================================================

================================================================
sooke_fgd run 31: start at 33%, scan walks through the north gaps
================================================================

1 Change
========

The scan chains walk the flops in each gap of the north SRAM row apart from
their stripes, up the gap's west half and down its east half from the stripe
flop nearest the gap's mouth, so that no link crosses an SRAM (run 30). The
ECO stage takes up to six diode passes. Everything else is as in run 30.

2 Result
========

The trial route was clean, detailed routing ended without violations after
seven passes, and the ECO stage met timing on the final wires. The sign-off
command gave the figures below (``make signoff`` from a clean checkout of
the release commit rebuilt the same layout).

=============================== ============ ============ ============
Figure                          ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=============================== ============ ============ ============
Setup, func (ns)                +0.538       +3.826       +4.441
Hold, func (ns)                 +0.259       +0.160       +0.070
Setup, shift (ns)               +11.395      +11.648      +11.759
=============================== ============ ============ ============

The antenna check passed, as did DRC (0), the router (0), IR drop (0.03%)
and the mutants (30 of 30, control 20 of 20). The electrical check failed on
the slew of 21 clock pins at ss (7 at tt), all in the trees behind two clock
gates of the adapter's accumulator ring::

    fail slew/func/ss_100C_1v60: 21 pins over; worst clkbuf_2_3_0__00677_/A 0.9858 ns (at most 0.5)

The gate of ring group 0 sits in the FIR band and its first buffers in the
partition band, and the wire between them runs through the west SRAM gap.
Two ECO variants that repair clock wires longer than 700 um and 400 um
buffered that wire, but left hold missed by 0.33 and 0.58 ns at ss (-0.17
and -0.21 ns at ff) after 255 and 968 hold buffers. With hold also repaired
in the round on the extracted wires, the 700 um variant met setup (+0.407
ns) and hold (+0.090 ns at ff), but its new buffers made the trees behind
those gates later, to 6.845 ns of insertion and 2.092 ns of skew at ss. Both
variants were dropped, and the item stays in signoff/pending.

The same trees give the latest top registers, so the own clock report reads
5.903 ns of insertion and a skew of 1.007 ns at ss (limit 0.7 ns), 0.505
ns at tt and 0.309 ns at ff, and flat timing fails on that skew alone
(setup +0.046 ns, hold +0.261 ns at ss, +0.094 ns at ff)::

    ss_100C_1v60: 5710 sinks from 4.897 to 5.903 ns, skew 1.007 ns
    FAIL skew: 1.007 ns at ss_100C_1v60, limit 0.70 ns

Hold buffers take 3.8% of the top's cell area, and the top floorplan check
fails on the start of 33.3% alone.

3 Outcome
=========

Released as 1.1, with the die area goal, the clock slew and the clock skew
open. The adapter's ring gates need their trees rebuilt so that no first
wire crosses between the bands, which was not done in this session. The die is
2231.00 x 2042.72 um (4,557,308 um2), the top starts at 33.3% of its free
area, and its placed cells take 332,212 um2.
