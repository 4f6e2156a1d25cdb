.. ===========================================================================
.. README.rst : index of the implementation runs
.. ===========================================================================

====================
Implementation runs
====================

1 Runs
======

Each run that decided something has a record of its own in this folder. The
table below gives, for each, the last stage reached and its figures. Setup
and hold are the worst slacks at ss_100C_1v60 in ``func`` (hold at
ff_n40C_1v95 once a clock tree stands), with 5% derates and the limits'
uncertainty. Overflow is that of global routing, and DRC the router's count.
From run sooke_fgd_9 on, the global router takes closer upper tracks as a
last resort rather than leave an edge short of tracks, so the overflow is
given as edges short of tracks, with the edges over their adjusted capacity
in the placement stage's trial route in brackets. Sign-off rows give the sign-off command's figures.
The floorplan study's rows (sooke_fgd_48 to 51) give one seed of each
arrangement, seed 1 but for run 51's seed 4, and their records give every
seed. Run sooke_fgd_52 stopped at the route stage's global route, before
detailed routing. Run sooke_fgd_54's row gives its layout F, judged by
sign-off's timing and electrical checks alone (a whole sign-off ran on its
layout D), and run channel_group_9's row its variant B at the route stage.
Run sooke_fgd_55's row gives its release run from a clean checkout, whose
layout is its layout D. Run sooke_fgd_56 is the functional ECO of release
1.4.1 on run 55's final top (stage ``7_eco``), signed off by the ECO's own
configuration; its overflow column is that of the ECO's incremental route.

===================== ============== ========= ======== ========= ========== ====== ===========
Run                   Stage reached  WNS (ns)  TNS (ns) Hold (ns) Overflow   DRC    Area (um2)
===================== ============== ========= ======== ========= ========== ====== ===========
channel_group_1       3_place        +0.852    0.00     n/a       not run    n/a    242,949
channel_group_2       3_place        +0.852    0.00     n/a       not run    n/a    242,949
channel_group_3       4_cts          +0.734    0.00     +0.059    0          n/a    249,790
sooke_fgd_1           3_place        +0.507    0.00     n/a       17,653     n/a    296,016
sooke_fgd_2           3_place        +0.854    0.00     n/a       0          n/a    291,637
sooke_fgd_3           4_cts          +0.002    0.00     +0.060    not run    n/a    328,167
sooke_fgd_4           3_place        +0.601    0.00     n/a       4,455      n/a    295,933
sooke_fgd_5           4_cts          +0.024    0.00     +0.069    4,493      n/a    330,956
channel_group_4       6_final        +0.648    0.00     +0.085    0          0      253,536
channel_group_5       6_final        +0.827    0.00     +0.111    0          0      256,466
sooke_fgd_6           4_cts          +0.021    0.00     +0.059    6,695      n/a    319,730
sooke_fgd_7           4_cts          +0.084    0.00     +0.051    4,909      n/a    298,748
channel_group_6       sign-off       +0.827    0.00     +0.111    0          0      249,225
sooke_fgd_8           3_place        +0.997    0.00     n/a       6,291      n/a    n/a
channel_group_7       sign-off       +0.592    0.00     +0.114    0          0      244,790
sooke_fgd_9           5_route        not read  n/a      n/a       0 (9,571)  75,083 n/a
sooke_fgd_10          5_route        -1.222    -96.88   +0.038    0 (5,801)  0      n/a
sooke_fgd_11          5_route        not read  n/a      n/a       0          10,546 n/a
sooke_fgd_12          5_route        -0.428    -5.45    +0.084    0 (3,744)  0      n/a
sooke_fgd_13          sign-off       +0.730    0.00     +0.077    0 (1,232)  0      297,780
sooke_fgd_14          sign-off       +0.728    0.00     +0.077    0 (1,232)  0      297,830
sooke_fgd_15          3_place        +0.826    0.00     n/a       12,528     n/a    n/a
sooke_fgd_16          3_place        +0.321    0.00     n/a       17,632     n/a    n/a
sooke_fgd_17          3_place        -22.106   -3565.94 n/a       242,324    n/a    n/a
sooke_fgd_18          5_route        not read  n/a      n/a       0 (5,295)  19,470 n/a
channel_group_8       sign-off       +0.347    0.00     +0.106    0          0      244,027
sooke_fgd_19          sign-off       +0.338    0.00     +0.081    0 (3,778)  0      298,231
sooke_fgd_20          3_place        +1.055    0.00     n/a       7,141      n/a    n/a
sooke_fgd_21          3_place        +1.362    0.00     n/a       2,437      n/a    n/a
sooke_fgd_22          3_place        +1.154    0.00     n/a       8,568      n/a    n/a
sooke_fgd_23          3_place        +1.883    0.00     n/a       186        n/a    n/a
sooke_fgd_24          3_place        +2.161    0.00     n/a       1,305      n/a    n/a
sooke_fgd_25          3_place        +1.797    0.00     n/a       4,910      n/a    n/a
sooke_fgd_26          5_grt          not read  n/a      n/a       410        n/a    n/a
sooke_fgd_27          5_grt          -1.674    -14.44   +0.325    156        n/a    n/a
sooke_fgd_28          5_route        -0.838    -7.50    +0.100    0 (1,964)  7,452  n/a
sooke_fgd_29          5_eco          -0.337    -1.21    +0.102    0          0      n/a
sooke_fgd_30          sign-off part  +0.452    0.00     +0.090    0          0      n/a
sooke_fgd_31          sign-off       +0.538    0.00     +0.070    0          0      332,212
sooke_fgd_32          sign-off       +0.143    0.00     +0.063    0          0      320,077
sooke_fgd_33          5_eco          -2.272    -27.74   +0.097    0          0      n/a
sooke_fgd_34          sign-off       +1.184    0.00     +0.087    0          0      313,593
sooke_fgd_35          6_final        +0.820    0.00     +0.083    0          0      n/a
sooke_fgd_36          4_cts          +1.431    0.00     +0.059    not run    n/a    n/a
sooke_fgd_37          sign-off part  +0.433    0.00     +0.084    0          n/a    n/a
sooke_fgd_38          sign-off       +0.571    0.00     +0.094    0          0      314,001
sooke_fgd_39          3_place        +1.819    0.00     n/a       5,449      n/a    n/a
sooke_fgd_40          3_place        not read  n/a      n/a       1,435      n/a    n/a
sooke_fgd_41          3_place        not read  n/a      n/a       38,681     n/a    n/a
sooke_fgd_42          5_route        -1.786    -49.83   -0.001    1,423      58,156 n/a
sooke_fgd_43          3_place        +1.655    0.00     n/a       3,925      n/a    n/a
sooke_fgd_44          5_route        -5.770    -437.31  +0.047    1,320      5,798  n/a
sooke_fgd_45          5_eco          -2.795    -282.90  +0.064    112        0      n/a
sooke_fgd_46          sign-off       +0.571    0.00     +0.094    0          0      314,031
sooke_fgd_47          sign-off       +0.571    0.00     +0.094    0          0      314,031
sooke_fgd_48          3_place        +1.819    0.00     n/a       5,449      n/a    n/a
sooke_fgd_49          3_place        +1.698    0.00     n/a       7,367      n/a    n/a
sooke_fgd_50          3_place        -7.969    -131.94  n/a       31,321     n/a    n/a
sooke_fgd_51          3_place        +1.743    0.00     n/a       0          n/a    n/a
sooke_fgd_52          global route   -1.403    -20.19   -0.153    165 (0)    n/a    n/a
sooke_fgd_53          sign-off       +0.571    0.00     +0.094    0          0      314,031
channel_group_9       5_route        +0.163    0.00     +0.226    0          0      n/a
sooke_fgd_54          sign-off       +0.579    0.00     +0.086    0          0      330,159
sooke_fgd_55          sign-off       +1.665    0.00     +0.093    0          0      327,822
sooke_fgd_56          sign-off       +0.249    0.00     +0.093    0          0      328,231
===================== ============== ========= ======== ========= ========== ====== ===========
