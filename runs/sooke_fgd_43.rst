.. ===========================================================================
.. sooke_fgd_43.rst : register blocks and band heights placed by hand
.. ===========================================================================

===================================================================
sooke_fgd run 43: register blocks and band heights placed by hand
===================================================================

1 Change
========

Run 42 showed the register bus crossing the south row twice on the way to
the trim registers in the partition band. Regions sized for one unit at
60% density were tried at a 45% start, to keep the register bus on one side
and let only the narrow link between the trims and the ``cfg_`` master (74
nets) cross:

- trims in the FIR band over the west gap, the ``cfg_`` master in the
  partition band beside the gap's mouth, the phase generator at the FIR
  band's west end;
- the trims over the west gap alone;
- the trims in the FIR band just west of the west gap's mouth;
- a taller partition band (85 um, FIR band 94.76 um), the trims, ``cfg_``
  master, adapter registers and stream registers in one box at its west
  end and the adapter between the gaps' mouths;
- the partition band raised to 80 um alone, with the regions of run 42.

2 Result
========

Every form routed worse than run 42 (129 gcell edges short) in the trial
route.

=================================== ============ =============================
Form                                Edges short  Worst place
=================================== ============ =============================
Trims, ``cfg_`` and phase boxes     19,106       partition band cut 161%
Trims over the west gap             8,878        north row's west gap
Trims west of the gap's mouth       3,925        west gap 103%, west end 143%
Partition band 85 um, unit boxes    36,751       partition band cut 216%
Partition band 80 um                183          west gap 124%
=================================== ============ =============================

A unit's region keeps every other cell out of it, so the trims over the
gap filled the place where the gap's wires enter the FIR band, and the
register box at the band's west end drew 604 nets across one cut. With the
trims west of the gap the register path's crossings fell from 223 to 193,
but the ``cfg_`` master and the bridge were then split between the bands
and FIR band cells spilled into the partition band, whose nets crossed the
row as well.

3 Outcome
=========

Dropped. Between runs 40 and 43 the short edges moved by two orders of
magnitude with the placer's arrangement of the largest units, and no
region that fixed one crossing left the others as they were.
