.. ===========================================================================
.. sooke_fgd_11.rst : crossings without hold, route stops again
.. ===========================================================================

==================================================
sooke_fgd run 11: crossings without hold checks
==================================================

1 Change
========

Run 10 showed that hold repair padded the handshake payloads between
``hclk`` and ``core_clk``. Both directions of the clock pair lost their hold
check and kept their 24 ns bound; the floorplan and the scripts of run 10
stood otherwise. With the new constraints, the placement and the tree were
built again.

2 Result
========

The clock stage needed 484 hold buffers, against 1,145, and its setup rose
from +0.052 to +0.666 ns at ss. The route stage's detailed routing, on the
same outline as run 10, stopped after five passes::

    [INFO DRT-0199]   Number of violations = 10546.
    Violations left: 3010 Short on met2, 1561 Short on met5, 1371 Short on met1, ...
      187 at ( 883.41 1441.71 ) - ( 936.67 1455.48 ): more nets than tracks
    [ERROR RCX-0577] 3516 faults of the layout; no parasitics are kept.

The worst window (x = 800 to 1,050 um of the FIR band) held 1,513 cells, of
which 36% were ``o22ai``, ``a22oi``, ``a221oi`` and ``nand2`` gates of the
register file's read multiplexer, against 17% over the whole band, with 208
of the register file's flops. Run 10 had routed the same outline to no
violation from a slightly different placement, so the band at 39.4% of the
rows is at the edge of what routes.

3 Fix
=====

The rows now start at 35%, which makes the FIR band 232.76 um tall (run
sooke_fgd_12). The same run also gives each clock sink the tap nearest its
clock pin (design review R3-3) and balances each tap on every register
below it (R3-4).
