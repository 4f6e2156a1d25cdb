.. ===========================================================================
.. sooke_fgd_44.rst : north gaps held low at 45%, and lower starts
.. ===========================================================================

================================================================
sooke_fgd run 44: north gaps held low at 45%, and lower starts
================================================================

1 Change
========

Run 42's routing failed at the top of the west gap and in the north row's
west gap straight above it, which the FIR band's cells filled. The layout of
run 42 was tried again with the north row's gaps held to the south gaps'
30% density during global placement, at a start of 44.8%. In parallel the
flow of run 42 was taken to routing at lower starts, stepping down by the
floorplan's rows: 42.5%, 41.3% and 40.5%.

2 Result
========

The table below gives each layout's trial route, the clock stage's slack on
estimated wires and the router's violations.

============ ============ ============= ============ ======================================
Start        Trial route  Clock stage   Route stage  Detailed routing
             edges short  setup / hold  edges short  violations
============ ============ ============= ============ ======================================
44.8%, north 674          +1.552/+0.051 840, 1,320   93,317 at the start, 5,798 shorts left
42.5%        3,432        +1.478/+0.063 not kept     75,404, 54,172, then 93,167; stopped
41.3%        1,650        +1.816/+0.057 not kept     stopped once 40.5% was routing
40.5%        84           +1.267/+0.060 81, 112      22,739, 4,300, 26, then 32 at its end
============ ============ ============= ============ ======================================

At 44.8% with the north gaps held low the west gap still took 198 nets
(143.9% of its tracks), and the short edges moved to the partition band
under the west SRAM column. Extraction then refused the layout::

    [ERROR RCX-0577] 5798 faults of the layout; no parasitics are kept.

At 41.3% the clock stage stopped where it walks the top's scan chains,
because repair had put an inverting buffer (bufinv_16) on chain 10::

    Error: clock.tcl, 738 clock: chain 10 passes rebuffer12457 of sky130_fd_sc_hd__bufinv_16

The chain walk now passes such a buffer as an inverter, and the clock stage
then passed, but the run was stopped in its route stage once the 40.5%
layout was routing. At 40.5% the
router ended its passes with 32 violations, and extraction refused the
layout; a second detailed route on its own wires took them to none, and the
route stage now repeats detailed routing while violations are left.

3 Outcome
=========

Neither 45% form routes, and the highest start taken on is 40.5% (run 45).
