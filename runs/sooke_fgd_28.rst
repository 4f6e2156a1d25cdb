.. ===========================================================================
.. sooke_fgd_28.rst : start at 35%, taken to detailed routing
.. ===========================================================================

==================================================
sooke_fgd run 28: start at 35%, detailed routing
==================================================

1 Change
========

The settings kept from run 27 (partition band of 66 um, north gaps open,
met4 straps every 81.6 um) at a start of 35%, the highest that left no gcell
edge short in the trial routes of run 27, on the RTL of run 25 (payload held
in the first register block, replies merged into the bridge).

2 Result
========

The die came to 2231.00 x 2023.68 um (4,514,830 um2), with the top cells at
225,030 um2 with scan and taps. The trial route left no edge short, but
warned of a crowded crossing at the west gap::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 235%
    near (772.8, 1200.6) um. With 1964 tracks over 115% and 0 gcell edges short of free tracks

The route stage's global route also left none short, but setup missed after
its repairs, on the path from the payload held in the first register block
through the farthest block's read data back to the bridge::

    5_grt      func_ss_100C_1v60  WNS   -0.838  TNS      -7.50  hold WNS    0.290
    Startpoint: u_phase_regs.u_stage.address[7]$_DFF_P_
    Endpoint: u_bridge.response_rdata[4]$_DFFE_PP_

Detailed routing began at 60,502 violations and fell slowly, to 7,452 after
eight passes (release 1.0 went from 6,786 to none in three), and the run was
stopped there.

3 Outcome
=========

Missed. Every register block now keeps its own copy of the payload, which
removes the outward half of that path, and the start steps down to 33%
(run 29).
