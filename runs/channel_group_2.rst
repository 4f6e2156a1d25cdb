.. ===========================================================================
.. channel_group_2.rst : partition constraints against sign-off's early checks
.. ===========================================================================

=========================================
channel_group run 2: constraints
=========================================

1 Result
========

The sign-off command's early run on the placed DEF passes its ``lock``,
``placement``, ``exceptions``, ``constrained`` and ``sdc`` checks once the
partition's port budgets are stated in its sign-off configuration:

::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL channel_group (not signed off): 5 passed

The run used a scratch copy of the configuration with a design description
of the partition and the port entries of Channel group port budgets, since neither
is in the project yet.

2 Cause and fix
===============

The first early run failed ``sdc`` on 8 of 20 items. The partition's locked
limits give no port budgets, so every delay, driver and load of the SDC stood
against no entry, and the clock pin had no driver:

::

    fail input_delay/func: bitstream[0], ... no [[timing.port]] gives input_ns
    fail driver/func: ... core_clk: no set_driving_cell for both edges, min and max

A driver on the clock pin is counted into every arc of a timing view, so
the SDC sets ``sky130_fd_sc_hd__buf_4`` on ``core_clk`` except in sessions
that write views. The remaining items need the port entries in the
configuration, which holds the budgets of the partition.

============================= ============ ===========
Check                         Before       After
============================= ============ ===========
``sdc`` items passed          12 of 20     20 of 20
``constrained`` items passed  19 of 19     19 of 19
============================= ============ ===========

Slack, clocks and electrical rules are not judged by an early run.
