.. ===========================================================================
.. sooke_fgd_41.rst : partition band as a region of its own units
.. ===========================================================================

=============================================================
sooke_fgd run 41: partition band as a region of its own units
=============================================================

1 Change
========

The placement stage gives every cell a unit: a register by its name, and a
cell without a unit name by the registers that it reaches through nets of
at most 24 pins, where they all agree. The partition band then becomes one
region, carved round the head regions, that holds the units that serve the
partitions and the adapter that feeds the trims (adapter and its registers,
trims, ``cfg_`` master, stream registers), so that only their few buses
would cross the south SRAM row. Three forms were placed at a 45% start:

- the units above with the phase generator and the core reset, where a
  cell between two of these units stays free;
- the same, where such a cell joins the band;
- the second form without the phase generator and core reset, with the
  word buffers in regions at their SRAM columns.

2 Result
========

The region held 69,000 to 73,500 um2 of cells on 128,000 um2 (54 to 57%).
Every form routed far worse than run 40:

=================================== ================== ==========================
Form                                Edges short        Worst place
=================================== ================== ==========================
Units apart                         55,932             up to 1962%, over the south row
Cells between units join the band   39,141             up to 811%, west gap
Without phase generator, buffers    38,681             up to 539%, west gap
=================================== ================== ==========================

A region keeps every other cell out, so each cell that joins a band unit to
an FIR band unit, and every such cell that the label could not settle, was
placed outside the band, and its wires to the band crossed the row. The
third form had 1,233 nets with pins in both bands, against 429 in run 42,
and 771 of them ran between cells with no unit name. The adapter's wiring
along the band also overflowed it, and the global router sent band nets
round through the FIR band.

3 Outcome
=========

Dropped. No region covers the whole band from run 42 on.
