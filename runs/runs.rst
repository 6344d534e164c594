Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS)
with 5% derate and 28 ps setup uncertainty; at placement the clocks are
ideal. Overflow is that of a global route of the placed design. Area is the
cell area of the netlist, SRAMs included.

==========================  ============  =====================  ===========  ==========  ======  ===============  =====  ==========
run                         level         stage reached          WNS, ps      TNS, ps     hold    overflow         DRC    area, um2
==========================  ============  =====================  ===========  ==========  ======  ===============  =====  ==========
:doc:`trial_synthesis`      lsu_slice     synthesis              -56.6        -2,934      n/a     n/a              n/a    7,101
:doc:`trial_synthesis`      lsu_slice     synthesis, 5 pipes     -65.1        -2,275      n/a     n/a              n/a    7,992
:doc:`trial_synthesis`      wigtown_lsu   synthesis              -96.6        -13,951     n/a     n/a              n/a    9,910
:doc:`first_placement`      lsu_slice     global placement       +32.4        0           n/a     none             n/a    7,101
:doc:`first_placement`      wigtown_lsu   global placement       -84.9        -660.6      n/a     27.9% of gcells  n/a    9,910
:doc:`second_placement`     lsu_slice     global placement       +32.5        0           n/a     17 gcells        n/a    7,101
:doc:`second_placement`     wigtown_lsu   global placement       +19.9        0           n/a     11.6% of gcells  n/a    9,910
:doc:`third_placement`      wigtown_lsu   global placement       +70.6        0           n/a     7.5% of gcells   n/a    10,288
:doc:`fourth_placement`     lsu_slice     global placement       +25.0        0           n/a     n/a              n/a    7,097
:doc:`fourth_placement`     wigtown_lsu   global placement       +22.9        0           n/a     5.3% of gcells   n/a    9,883
:doc:`first_full_pass`      lsu_slice     sign-off, 7773bc1      +35.9        0           +9.0    none             0      5,499
:doc:`first_full_pass`      lsu_slice     sign-off, bf488a9      +39.9        0           +7.1    none             0      5,340
:doc:`first_full_pass`      wigtown_lsu   clock tree, trial      -628.4       n/a         +5.0    n/a              n/a    n/a
:doc:`first_full_pass`      wigtown_lsu   clock tree, trial      +11.4        0           -15.3   n/a              n/a    n/a
:doc:`first_full_pass`      wigtown_lsu   detailed route         n/a          n/a         n/a     2.5% of gcells   1,712  n/a
:doc:`first_full_pass`      lsu_slice     sign-off, cee075b      +34.7        0           +5.8    none             0      5,299
:doc:`first_full_pass`      wigtown_lsu   sign-off, cee075b      -8.8         -8.8        -3.5    0.4% of gcells   0      10,105
:doc:`top_power_grid`       wigtown_lsu   supply grid, redrawn   n/a          n/a         n/a     n/a              n/a    n/a
:doc:`eco_revision`         wigtown_lsu   late change, cee075b   -25.9        -39.6       -5.1    n/a              0      n/a
:doc:`closure`              lsu_slice     sign-off, 7fc48a0      +28.8        0           +8.4    none             0      5,220
:doc:`closure`              lsu_slice     sign-off, 981cffb      +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   route, grid derived    n/a          n/a         n/a     4,672 tracks     884    n/a
:doc:`closure`              wigtown_lsu   route, SRAM pitch 8.1  -154.9       -990.4      +5.5    5,110 tracks     686    n/a
:doc:`closure`              wigtown_lsu   route, all ports held  n/a          n/a         n/a     4,572 tracks     416    n/a
:doc:`closure`              wigtown_lsu   route, gate buffers    n/a          n/a         n/a     3,232 tracks     559    n/a
:doc:`closure`              wigtown_lsu   route, free partition  -206.0       -3,431.0    -1.0    2,921 tracks     3,945  n/a
:doc:`closure`              wigtown_lsu   routed repair, C       +9.6         0           +4.7    2,570 tracks     0      n/a
:doc:`closure`              wigtown_lsu   routed repair, F2      +18.1        0           +5.8    1,688 tracks     0      n/a
:doc:`closure`              lsu_slice     sign-off, a913fee      +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   sign-off, a913fee      +26.2        0           +5.8    n/a              0      10,018
:doc:`closure`              wigtown_lsu   routed repair, K       +6.7         0           +6.0    n/a              0      n/a
:doc:`closure`              wigtown_lsu   sign-off, L (partial)  +2.7         0           +7.2    n/a              0      n/a
:doc:`closure`              lsu_slice     sign-off, 48246ec      +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   sign-off, 48246ec      +26.2        0           +5.8    n/a              n/a    10,018
:doc:`closure`              lsu_slice     release, 37e4429       +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   sign-off, P (partial)  +24.9        0           +8.0    1,476 tracks     0      n/a
:doc:`closure`              lsu_slice     sign-off, 68c0aeb      +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   sign-off, 68c0aeb      +31.2        0           +10.1   2,188 tracks     0      9,684
:doc:`closure`              wigtown_lsu   late change, 68c0aeb   -22.5        -64.6       +10.1   n/a              0      9,707
:doc:`closure`              wigtown_lsu   scan enable round      +31.2        0           +10.1   n/a              0      n/a
:doc:`closure`              wigtown_lsu   sign-off, U (partial)  +39.6        0           +1.8    1,825 tracks     0      n/a
:doc:`closure`              wigtown_lsu   V1, partial sign-off   +18.5        0           +9.7    n/a              0      n/a
:doc:`closure`              wigtown_lsu   routed repair, V2      -74.1        -1,562.4    +0.3    n/a              0      n/a
:doc:`eco_revision`         wigtown_lsu   late change, E1        -1.2         -1.2        +10.1   n/a              0      n/a
:doc:`eco_revision`         wigtown_lsu   late change, E4        +2.0         0           +10.1   n/a              0      n/a
:doc:`eco_revision`         wigtown_lsu   late change, on V1     -1.0         -1.0        +9.2    n/a              0      n/a
:doc:`closure`              wigtown_lsu   W, partial sign-off    +17.9        0           +9.7    n/a              0      n/a
:doc:`eco_revision`         wigtown_lsu   late change, V1, new   +9.3         0           +9.2    n/a              0      n/a
:doc:`closure`              lsu_slice     sign-off, 2f37e8d      +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   sign-off, 2f37e8d      +17.9        0           +9.7    n/a              0      9,725
:doc:`closure`              wigtown_lsu   late change, 2f37e8d   +10.1        0           +9.2    n/a              0      9,750
:doc:`closure`              lsu_slice     release, cd074a2       +34.4        0           +9.3    none             0      5,230
:doc:`closure`              lsu_slice     sign-off, 80389a9      +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   sign-off, 80389a9      +17.9        0           +9.7    n/a              0      9,725
:doc:`closure`              wigtown_lsu   late change, 80389a9   +10.1        0           +9.2    n/a              0      9,750
:doc:`closure`              lsu_slice     release, 80389a9       +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   release, 80389a9       +17.9        0           +9.7    n/a              0      9,725
:doc:`closure`              wigtown_lsu   release ECO, 80389a9   +10.1        0           +9.2    n/a              0      9,750
:doc:`closure`              lsu_slice     sign-off, 552baa8      +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   sign-off, 552baa8      +17.9        0           +9.7    n/a              0      9,725
:doc:`closure`              wigtown_lsu   late change, 552baa8   +10.1        0           +9.2    n/a              0      9,750
:doc:`closure`              lsu_slice     release, 552baa8       +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   release, 552baa8       +17.9        0           +9.7    n/a              0      9,725
:doc:`closure`              wigtown_lsu   release ECO, 552baa8   +10.1        0           +9.2    n/a              0      9,750
:doc:`new_line_stores`      wigtown_lsu   testbench, c57b125     n/a          n/a         n/a     n/a              n/a    n/a
:doc:`rtl_mends`            wigtown_lsu   testbench, ec31421     n/a          n/a         n/a     n/a              n/a    n/a
:doc:`eco_revision`         wigtown_lsu   late change, ec31421   -52.3        -176.0      n/a     n/a              n/a    n/a
:doc:`closure`              wigtown_lsu   slack only, 0a49b08    +6.4         0           +4.3    n/a              n/a    n/a
:doc:`eco_revision`         wigtown_lsu   late change, 0a49b08   -18.5        -33.0       +4.3    n/a              n/a    n/a
:doc:`eco_revision`         wigtown_lsu   late change, 14ffdfc   +4.2         0           +4.3    n/a              n/a    n/a
:doc:`closure`              wigtown_lsu   slack, slew, trial     +13.0        0           +4.3    n/a              n/a    n/a
:doc:`closure`              wigtown_lsu   late change, trial     +11.4        0           +4.3    n/a              n/a    n/a
:doc:`closure`              lsu_slice     sign-off, 65c4d0b      +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   sign-off, 65c4d0b      +13.0        0           +4.3    n/a              0      10,029
:doc:`closure`              wigtown_lsu   late change, 65c4d0b   +11.4        0           +4.3    n/a              0      10,055
:doc:`closure`              lsu_slice     release, 65c4d0b       +34.4        0           +9.3    none             0      5,230
:doc:`closure`              wigtown_lsu   release, 65c4d0b       +13.0        0           +4.3    n/a              0      10,029
:doc:`closure`              wigtown_lsu   release ECO, 65c4d0b   +11.4        0           +4.3    n/a              0      10,055
==========================  ============  =====================  ===========  ==========  ======  ===============  =====  ==========

Synthesis slack is the synthesis report's, with wires estimated by fan-out and
no repair. Hold is not timed before the clock tree is built. From the first
full pass on, slack and area are the sign-off command's (setup at SS, hold at
the worse of SS and FF, cell area without SRAMs) and DRC is the router's count at the end of
detailed routing; the clock-tree trials' figures are the flow's estimates
after repair. Overflow is that of a scratch global route of the placed
design.
