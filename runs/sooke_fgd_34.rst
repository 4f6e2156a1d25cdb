.. ===========================================================================
.. sooke_fgd_34.rst : scan chains ordered by clock leaf
.. ===========================================================================

===================================================
sooke_fgd run 34: scan chains ordered by clock leaf
===================================================

1 Cause
=======

Runs 32 and 33 spent most of their hold buffers on shift paths. At the route
stage of run 33, 492 of 1,275 hold buffers sat on scan links of the FIR
lane's accumulator ring, and in run 32, 716 of 2,458. Placement stitches the
chains by place alone, so that neighbours on a chain hang on different
gated trees, and in shift mode at ff_n40C_1v95 every such link meets the
skew between two trees.

2 Change
========

The clock stage orders each top chain again once the trees stand: from the
chain's first flop to the nearest flop left on the same leaf net, or to the
nearest flop left on any leaf once its leaf is done. A chain keeps its
flops, its ports and its length, and falling-edge flops still lead. The
scan shift check now reads the finished netlists. Gates are split as in
run 33. The ECO stage is that of run 31.

3 Result
========

=========== ====== ============ ============ ============ ============
Chain       Flops  Leaf changes Leaf changes Links (mm)   Links (mm)
                   placed       ordered      placed       ordered
=========== ====== ============ ============ ============ ============
8           1,899  1,280        267          23.8         35.8
9           1,899  1,160        272          23.0         31.3
10          1,898  997          268          41.9         36.3
11          95     22           3            1.2          1.1
=========== ====== ============ ============ ============ ============

Scan shift passed through all twelve chains of the finished netlists. The
hold buffers fell at every stage:

================= ====== ====== ========
Stage             Run 32 Run 33 Run 34
================= ====== ====== ========
Clock             320    272    89
Route             1,514  1,275  773
ECO               623    n/a    77
Total, finished   2,458  n/a    942
Share of cells    4.1%   n/a    1.68%
================= ====== ====== ========

Of the 942, 275 sit in the partition band on the short paths into the
partitions and 84 on the lane's scan links (716 in run 32). The ECO stage
routed 471 and 141 nets again, against 857 and 484 in run 33, and kept
setup at +1.010 ns. The sign-off command gave setup +1.184 ns at ss and hold
+0.087 ns at ff, DRC 0, router 0, IR drop 0.03%, and the own clock report
0.372 ns of skew and 5.234 ns of insertion at ss. Two checks failed:

- electrical: seven data pins over 0.5 ns, on nets that the ECO had routed
  again (``_10863_/Y`` at 0.770 ns drives a 424 um wire to a buffer 143 um
  away, and a scan link of ``u_fir.u_bank3`` at 0.529 ns);
- clocks: four clock pins at 154 ps at tt_025C_1v80 against 150 ps, on one
  leaf of the ``u_fir.u_column0`` gate whose four registers stand in two
  pairs 316 um apart, with 552 um of routed wire.

4 Outcome
=========

The order by leaf is kept. The ECO stage gets a last pass that drives the
nets still over their slew limit from stronger cells in place. Run again
with it on this route stage, the ECO resized three drivers (``_10863_``
from inv_2 to inv_8, ``u_fir.u_bank3.read_data[12]`` from sdfxtp_2 to
sdfxtp_4, ``rebuffer14232`` from buf_4 to buf_16), kept setup at +1.011 ns,
and the sign-off command's electrical check passed (``--only
electrical,clocks``), while the clock leaf still failed. The clock leaves
get a limit on their span (runs 35 and 36).
