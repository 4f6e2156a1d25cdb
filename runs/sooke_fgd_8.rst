.. ===========================================================================
.. sooke_fgd_8.rst : unit regions in the FIR band, not kept
.. ===========================================================================

=================================================
sooke_fgd run 8: unit regions in the FIR band
=================================================

1 Cause
=======

The netlist, the floorplan and the gap density limits of run 7 were kept.
Run 7 left the register file (``u_regs``), the gain adapter (``u_adapter``)
and the FIR results (``u_fir.u_results``) spread over a third or more of the
die's width. Their direct nets before placement are given below.

==================== ===================================================
Unit                 Most direct nets to
==================== ===================================================
``u_regs``           ``u_adapter`` 209, ``u_fir.u_results`` 76, ``u_ahb`` 59, ``u_phase`` 52, ``u_cfg`` 45
``u_adapter``        ``u_regs`` 209, ``u_gradient`` 42, ``u_cfg`` 17
``u_fir.u_results``  ``u_regs`` 76, ``u_gradient`` 49, ``u_fir.u_lane`` 35, ``u_bridge`` 32
==================== ===================================================

Synthesized gates carry no unit name. A gate was given to a unit when every
named or already assigned cell on its small nets (12 pins or fewer) was of
that unit, over four passes, which placed 7,250 of the 7,547 gates. The
units' start areas then follow in the table below, with the rows each needs
at the start utilization of 45%.

==================== ============== ============== ==============
Unit                 Named (um2)    Gates (um2)    Rows at 45%
==================== ============== ============== ==============
``u_regs``           15,499         11,973         61,050
``u_adapter``        36,345         5,450          92,880
``u_fir.u_results``  27,445         6,421          75,260
==================== ============== ============== ==============

The FIR band has 224,000 um2 of rows (2,289.42 x 97.92 um), so the three
units need more than the whole band, and the adapter was left free.

2 Trials
========

Each unit's cells were put in a placement region across the full height of
the FIR band, sized so that they fill 45% of its rows. Cells outside a
group can't enter a region, and repair buffers join no group, so before
each legalization every ungrouped cell inside a region was added to its
group (1,137 cells in the first trial). Both trials were judged by the
trial global route of the placement stage.

::

    place: region u_fir.u_results 240 to 1010 um holds 1767 cells, 33866 um2 on 75546 um2 of rows
    place: region u_regs 1010 to 1635 um holds 2332 cells, 27471 um2 on 61348 um2 of rows
    [WARNING GRT-9012] 28% of the die asks for more than detailed routing can fill,
      up to 961% near (1449.0, 1476.6) um. ... 32046 gcell edges short of free tracks

The two regions took 1,395 um of the band. The band's other logic left it
for the gaps, the end columns and the partition band (half of
``u_fir.u_schedule`` moved below y = 910 um), and the adapter went over the
east column from y = 923 to 1,802 um. The register file, laid out as a strip
625 um long and 98 um tall, carried its own nets along the band, whose
horizontal tracks were already short. The second trial held the register
file alone, west of the adapter.

::

    place: region u_regs 1380 to 2005 um holds 2332 cells, 27471 um2 on 61348 um2 of rows
    3_place    func_ss_100C_1v60  WNS    0.997  TNS       0.00  hold WNS    0.234
    [WARNING GRT-9012] 16% of the die asks for more than detailed routing can fill,
      up to 821% near (1462.8, 1476.6) um. ... 6291 gcell edges short of free tracks

The table below sums the overflow (demand less capacity, in tracks) of the
congestion report over each part of the die.

=============================== ========== ========== ========== ==========
Part                            Run 7      u_regs     Both       Direction
=============================== ========== ========== ========== ==========
FIR band                        21,622     21,566     26,706     horizontal
Partition band                  6,850      6,049      10,346     horizontal
South SRAM row (gaps, columns)  5,776      4,685      13,515     vertical
North SRAM row (gaps, columns)  234        2,950      7,630      vertical
=============================== ========== ========== ========== ==========

With the register file alone, the partition band and the south gaps lost
some overflow, but the FIR band kept its own and the north gaps took the
logic that the region pushed out of the band. The worst gcell lay at the
region's north edge beside the second north gap.

3 Result
========

The regions were dropped, and the scripts of run 7 stand. Placed again with
them, the stage repeated run 7's figures exactly.

========================================== ========== =========== =====================
Placement                                  Setup (ns) Short edges Worst gcell
========================================== ========== =========== =====================
Run 7                                      +0.427     4,909       303% (1435, 952)
``u_fir.u_results`` and ``u_regs`` regions +0.828     32,046      961% (1449, 1477)
``u_regs`` region                          +0.997     6,291       821% (1463, 1477)
========================================== ========== =========== =====================

Setup improved in both trials, because the units' paths became short.

4 Not done
==========

The FIR band is 98 um tall, so any region large enough for one of these
units at 45% is a strip across a third of the band, and it displaces the
logic of the SRAM banks into the gaps. A region of the register file would
need a place taller than the band, which this floorplan lacks. The next step
is to weigh a taller FIR band, with the utilization held at 45%, against
fewer nets along the band, and to read the placed netlist for the register
file's read multiplexer, which sets most of its nets. No region narrower
than the full band height and no region of the adapter was tried. No clock
tree, detailed route or DRC was run.
