.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

==========================================
Caulk-ZF runs
==========================================

Every run that decided something is listed below, with its record. Timing
up to r04 is from the flow's own report after placement, with ideal clocks,
placement parasitics, 5% derates and the specification's uncertainties.
Setup is at the slow corner in mode ``func``, hold at the fast corner.
Area is standard cells and macros. Up to r04 the overflow is the global
placer's estimate and no DRC count exists. From r05 on the figures are
sign-off's on the routed layout (TNS over the failing endpoints), with the
router's final DRC count and global route overflow. r09, r10, r12, r13
and r15 are builds of ``make signoff`` from a clean checkout, and r14 is
the release run of sign-off on r13's build. r11 ran the clock
tree and global route stages alone on r10's placement, and its figures
are the flow's estimates after global route. r12's figures are recorded
in runs/signoff.csv. From r16 on, the runs of revision 1.1 (the ECO) carry
``1.1`` in the stage column: r16 ran the ECO stages by hand on r15's 1.0
build with no sign-off run, r17 ran them by make with the sign-off run of
1.1, r18 is the ``make signoff`` of the release of both revisions (one row
a level), and r19 and r20 are its release runs. r21 ran only sign-off's
mutant check of 1.1 at ``--seed 3`` on r18's sources (25 of 30 caught,
doc/verification.rst section 8.2), and has no row. The incremental global
route of the ECO prints no overflow, and its detailed route ended with no
violation. From r63 on, the runs of revision 1.2 carry ``1.2`` in the
stage column: r63 to r65 are the flow's own figures (r64 after the
tree's repair and at global route, r65 with the flow's bound on the test
pins, which sign-off's modes do not time), and r66 and r67 are sign-off's
on the development build of r66. r68 gathers the runs on the RTL and
synthesized netlists that decided the mends of revision 1.2 and has no
row. r69 is the flow's own figures of the mended RTL's first routed
block, r70 sign-off's full run on the block rebuilt from the ECO stage
with the branch trim, and r71 sign-off's release bars on r70's build.
r72 is the ``make signoff`` of all six levels at commit 00c12e8, started
as the release build of 1.5 and stopped before its end; it has no row
(runs/mbist_r69_r72.rst). r73 is the ``make signoff`` of all six levels at
commit 9c40233, started as the release build of 1.5 and stopped before
revision 1.2's recorded run had ended; its rows are the five other
levels' recorded runs, and r75 to r79 are their release runs
(runs/signoff_r73.rst). r74 is a scratch simulation of ``rst_n`` at a
slow ``cfg_clk`` on the 1.2 RTL and r70's netlist and has no row
(runs/rst_length_r74.rst). r80 to r84 are the flow runs that placed the
antenna diodes at the macros of 1.0, the compact and the low-power level,
each stopped at a stage gate, and have no row; r85 is the build that
passed, with the sign-off runs of its rows (runs/antenna_r80_r85.rst). r86 and r87 ran the low-power level's routed ECO stage by hand on
r85's routed block with the branch trim and have no row; r88 is its build
by make with the settings of r87, r89 the 150 MHz grade rebuilt from
synthesis, r90 revision 1.2 rebuilt from synthesis and r91 the sign-off
run of 1.1 on r85's ECO, all development builds with recorded sign-off
runs (runs/antenna_r86_r91.rst). r92 is a ``make signoff`` from a clean
checkout that was stopped at the end of a session, with a row for each
level whose recorded sign-off run ended; r93 and r94 are the release
runs of 1.0 and the grade on its build (runs/signoff_r92.rst).

From r22 on, the runs of the 150 MHz grade carry ``150`` in the stage
column. r22 timed the released 1.1 block with the grade's constraints
(its row gives the 1.1 block's area). r23 to r28 placed the grade, with
the flow's placed figures as up to r04. r29 is the grade's global route
(flow estimates after repair) and r30 its detailed route (the flow's
extraction, before the routed ECO stage, which was stopped). r31 built the
grade to GDS, with the flow's final figures. r23 to r31 ran on working
copies between the commits that record them, and r23's placed area was
not kept. r32 is the ``make signoff`` of release 1.2, one row a level,
and r33 to r35 are its release runs. runs/signoff.csv holds the figures
of r32 at the three levels (those of 1.0 and 1.1 equal r18's).

From r36 on, the runs of the compact derivative carry ``compact`` in the
stage column. r36 to r39 placed it, with the flow's placed figures as up
to r04 (r36 and r38 failed, r39's row gives the flow's figures after the
tree), and r40 built it to GDS and ran its sign-off by hand, on working
copies between the commits that record them. r41 is the ``make signoff``
of release 1.3, one row a level, and r42 to r45 are its release runs.
runs/signoff.csv holds the figures of r41 at the four levels.

From r46 on, the runs of the low-power implementation carry ``lp`` in the
stage column. r46 ran revision 1.1's netlist to the clock tree with the
first balance at both corners, and its figures are the flow's after the
tree. r47 built the low-power block to the clock tree, r48 ran the clock
tree stage alone on r47's placement in seven tries (the row gives try F,
which the level kept), r49 routed try E to GDS by hand and r50 built the
level with make, all on working copies between the commits that record
them; their rows give the flow's figures. r51 is the ``make signoff`` of
release 1.4, which was ended during its sign-off runs and whose sign-off
was run again on its build; it has a row for each level whose recorded
sign-off passed. r52 to r56 are its release runs. r57 is the ``make
signoff`` of release 1.4 that ran through in one piece, one row a level,
and r58 to r62 are its release runs. runs/signoff.csv holds the
low-power block's figures of r51 beside those of r41; r57 wrote the same
figures at all five levels.

=====  =======  ================  ========  =========  ========  ================  =====  ==========  =====================
Run    Commit   Stage             WNS (ns)  TNS (ns)   Hold(ns)  Overflow          DRC    Area (um2)  Record
=====  =======  ================  ========  =========  ========  ================  =====  ==========  =====================
r01    e4f4ec8  synthesis         n/a       n/a        n/a       n/a               n/a    1,237,953   first_synthesis.rst
r02    d14a8d4  synthesis         n/a       n/a        n/a       n/a               n/a    1,163,562   lane_count.rst
r03    d14a8d4  placement         -2.139    -133.03    +0.023    congestion 1.029  n/a    1,300,917   placement.rst
r04    aa3fd16  placement         +0.185    0.00       +0.040    congestion 1.044  n/a    1,296,933   placement.rst
r05    aa3fd16  sign-off          -0.749    -3.06      +0.051    0                 0      1,365,586   first_full_pass.rst
r06    67c594e  sign-off          -1.389    -31.0      -0.057    0                 0      1,375,152   second_pass.rst
r07    1107a00  sign-off          -1.198    -18.07     +0.050    0                 0      1,383,161   third_pass.rst
r08    02ca090  sign-off          +0.809    0.00       +0.049    0                 0      1,405,539   fourth_pass.rst
r09    f8a7991  sign-off          +0.507    0.00       +0.057    0                 0      1,401,108   signoff_r09.rst
r10    e5d8098  sign-off          +0.507    0.00       +0.057    0                 0      1,401,108   signoff_r09.rst
r11    418471e  global rte        +0.05     0.00       +0.07     0                 n/a    1,395,030   clock_tree.rst
r12    06c140e  sign-off          +0.497    0.00       +0.062    0                 0      1,395,262   signoff_r12.rst
r13    4395ba6  sign-off          +0.497    0.00       +0.062    0                 0      1,395,262   release_r13.rst
r14    4395ba6  release           +0.497    0.00       +0.062    0                 0      1,395,262   release_r13.rst
r15    ba0316f  sign-off          +0.497    0.00       +0.062    0                 0      1,395,262   release_r13.rst
r16    n/a      1.1 ECO           n/a       n/a        n/a       n/a               0      1,396,491   eco_r16_r17.rst
r17    0dc394c  1.1 sign-of    f  +0.497    0.00       +0.061    n/a               0      1,396,491   eco_r16_r17.rst
r18    6266a7f  sign-off          +0.497    0.00       +0.062    0                 0      1,395,262   release_r18.rst
r18    6266a7f  1.1 sign-of    f  +0.497    0.00       +0.061    n/a               0      1,396,491   release_r18.rst
r19    6266a7f  1.1 release       +0.497    0.00       +0.061    n/a               0      1,396,491   release_r18.rst
r20    6266a7f  release           +0.497    0.00       +0.062    0                 0      1,395,262   release_r18.rst
r22    n/a      150 timing        -0.143    -0.14      +0.061    n/a               n/a    1,396,491   grade_r22_r29.rst
r23    n/a      150 place         +0.011    0.00       +0.028    n/a               n/a    n/a         grade_r22_r29.rst
r24    n/a      150 place         -0.599    -0.60      +0.03     n/a               n/a    1,343,636   grade_r22_r29.rst
r25    n/a      150 place         +0.151    0.00       +0.03     n/a               n/a    1,343,186   grade_r22_r29.rst
r26    n/a      150 place         -0.855    -7.57      +0.02     n/a               n/a    1,329,719   grade_r22_r29.rst
r27    n/a      150 place         +0.298    0.00       +0.03     n/a               n/a    1,343,282   grade_r22_r29.rst
r28    n/a      150 place         -0.267    -0.82      +0.02     n/a               n/a    1,359,261   grade_r22_r29.rst
r29    n/a      150 global        -0.31     -3.03      +0.06     0                 n/a    1,412,351   grade_r22_r29.rst
r30    n/a      150 route         +0.356    0.00       +0.056    0                 0      n/a         grade_r30_r31.rst
r31    d52ea17  150 final         +0.43     0.00       +0.06     0                 0      1,416,460   grade_r30_r31.rst
r32    d52ea17  sign-off          +0.497    0.00       +0.062    0                 0      1,395,262   release_r32.rst
r32    d52ea17  1.1 sign-of    f  +0.497    0.00       +0.061    n/a               0      1,396,491   release_r32.rst
r32    d52ea17  150 sign-of    f  +0.428    0.00       +0.063    0                 0      1,416,460   release_r32.rst
r33    d52ea17  150 release       +0.428    0.00       +0.063    0                 0      1,416,460   release_r32.rst
r34    d52ea17  release           +0.497    0.00       +0.062    0                 0      1,395,262   release_r32.rst
r35    d52ea17  1.1 release       +0.497    0.00       +0.061    n/a               0      1,396,491   release_r32.rst
r36    n/a      compact place     n/a       n/a        n/a       overflow 0.198    n/a    n/a         compact_r36_r39.rst
r37    n/a      compact place     +0.228    0.00       +0.02     congestion 1.020  n/a    1,330,020   compact_r36_r39.rst
r38    n/a      compact tree      n/a       n/a        n/a       n/a               n/a    n/a         compact_r36_r39.rst
r39    n/a      compact tree      +0.12     0.00       +0.09     n/a               n/a    1,392,853   compact_r36_r39.rst
r40    aef2399  compact final     +0.704    0.00       +0.054    0                 0      1,395,687   compact_r40.rst
r41    9aaa90b  sign-off          +0.497    0.00       +0.062    0                 0      1,395,262   release_r41.rst
r41    9aaa90b  1.1 sign-off      +0.497    0.00       +0.061    n/a               0      1,396,491   release_r41.rst
r41    9aaa90b  150 sign-off      +0.428    0.00       +0.063    0                 0      1,416,460   release_r41.rst
r41    9aaa90b  compact sign-off  +0.704    0.00       +0.054    0                 0      1,395,687   release_r41.rst
r42    9aaa90b  compact release   +0.704    0.00       +0.054    0                 0      1,395,687   release_r41.rst
r43    9aaa90b  release           +0.497    0.00       +0.062    0                 0      1,395,262   release_r41.rst
r44    9aaa90b  1.1 release       +0.497    0.00       +0.061    n/a               0      1,396,491   release_r41.rst
r45    9aaa90b  150 release       +0.428    0.00       +0.063    0                 0      1,416,460   release_r41.rst
r46    67c484f  lp 1.1 tree       n/a       n/a        n/a       n/a               n/a    n/a         lowpower_r46_r50.rst
r47    6ea2593  lp tree           +0.05     0.00       +0.08     n/a               n/a    1,413,935   lowpower_r46_r50.rst
r48    n/a      lp tree           +0.09     0.00       +0.08     n/a               n/a    1,400,154   lowpower_r46_r50.rst
r49    n/a      lp final          +0.27     0.00       +0.02     0                 0      1,401,190   lowpower_r46_r50.rst
r50    585afb7  lp final          +0.08     0.00       +0.05     0                 0      1,403,540   lowpower_r46_r50.rst
r51    1f432e2  sign-off          +0.497    0.00       +0.062    0                 0      1,395,262   release_r51.rst
r51    1f432e2  compact sign-off  +0.704    0.00       +0.054    0                 0      1,395,687   release_r51.rst
r51    1f432e2  lp sign-off       +0.341    0.00       +0.054    0                 0      1,403,540   release_r51.rst
r52    1f432e2  compact release   +0.704    0.00       +0.054    0                 0      1,395,687   release_r51.rst
r53    1f432e2  release           +0.497    0.00       +0.062    0                 0      1,395,262   release_r51.rst
r54    1f432e2  lp release        +0.341    0.00       +0.054    0                 0      1,403,540   release_r51.rst
r55    1f432e2  1.1 release       +0.497    0.00       +0.061    n/a               0      1,396,491   release_r51.rst
r56    1f432e2  150 release       +0.428    0.00       +0.063    0                 0      1,416,460   release_r51.rst
r57    0a6a48b  sign-off          +0.497    0.00       +0.062    0                 0      1,395,262   release_r57.rst
r57    0a6a48b  1.1 sign-off      +0.497    0.00       +0.061    n/a               0      1,396,491   release_r57.rst
r57    0a6a48b  150 sign-off      +0.428    0.00       +0.063    0                 0      1,416,460   release_r57.rst
r57    0a6a48b  compact sign-off  +0.704    0.00       +0.054    0                 0      1,395,687   release_r57.rst
r57    0a6a48b  lp sign-off       +0.341    0.00       +0.054    0                 0      1,403,540   release_r57.rst
r58    0a6a48b  release           +0.497    0.00       +0.062    0                 0      1,395,262   release_r57.rst
r59    0a6a48b  lp release        +0.341    0.00       +0.054    0                 0      1,403,540   release_r57.rst
r60    0a6a48b  1.1 release       +0.497    0.00       +0.061    n/a               0      1,396,491   release_r57.rst
r61    0a6a48b  150 release       +0.428    0.00       +0.063    0                 0      1,416,460   release_r57.rst
r62    0a6a48b  compact release   +0.704    0.00       +0.054    0                 0      1,395,687   release_r57.rst
r63    1c1b89b  1.2 placement     +0.132    0.00       +0.020    n/a               n/a    1,444,765   mbist_r63_r67.rst
r64    5ed1c0e  1.2 tree          -0.13     -9.24      +0.08     0                 n/a    1,529,018   mbist_r63_r67.rst
r65    733ff9b  1.2 final         -0.42     -30.14     +0.05     0                 0      1,521,759   mbist_r63_r67.rst
r66    aaae976  1.2 sign-off      +0.380    0.00       +0.054    0                 0      1,521,795   mbist_r63_r67.rst
r67    aaae976  1.2 release       +0.380    0.00       +0.054    0                 0      1,521,795   mbist_r63_r67.rst
r69    2f0af1b  1.2 final         +0.18     0.00       +0.04     0                 0      1,522,813   mbist_r69_r72.rst
r70    00c12e8  1.2 sign-off      +0.639    0.00       +0.034    0                 0      1,522,751   mbist_r69_r72.rst
r71    00c12e8  1.2 release       +0.639    0.00       +0.034    0                 0      1,522,751   mbist_r69_r72.rst
r73    9c40233  sign-off          +0.497    0.00       +0.062    0                 0      1,395,262   signoff_r73.rst
r73    9c40233  1.1 sign-off      +0.497    0.00       +0.061    n/a               0      1,396,491   signoff_r73.rst
r73    9c40233  150 sign-off      +0.428    0.00       +0.063    0                 0      1,416,460   signoff_r73.rst
r73    9c40233  compact sign-off  +0.704    0.00       +0.054    0                 0      1,395,687   signoff_r73.rst
r73    9c40233  lp sign-off       +0.341    0.00       +0.054    0                 0      1,403,540   signoff_r73.rst
r75    9c40233  release           +0.497    0.00       +0.062    0                 0      1,395,262   signoff_r73.rst
r76    9c40233  lp release        +0.341    0.00       +0.054    0                 0      1,403,540   signoff_r73.rst
r77    9c40233  1.1 release       +0.497    0.00       +0.061    n/a               0      1,396,491   signoff_r73.rst
r78    9c40233  150 release       +0.428    0.00       +0.063    0                 0      1,416,460   signoff_r73.rst
r79    9c40233  compact release   +0.704    0.00       +0.054    0                 0      1,395,687   signoff_r73.rst
r85    65ed139  sign-off          +0.747    0.00       +0.046    0                 0      1,407,678   antenna_r80_r85.rst
r85    65ed139  compact sign-off  +0.248    0.00       +0.036    0                 0      1,402,645   antenna_r80_r85.rst
r85    65ed139  lp sign-off       +0.398    0.00       +0.021    0                 0      1,417,068   antenna_r80_r85.rst
r88    1d8c277  lp sign-off       +0.362    0.00       +0.020    0                 0      1,417,112   antenna_r86_r91.rst
r89    1d8c277  150 sign-off      +0.428    0.00       +0.063    0                 0      1,416,460   antenna_r86_r91.rst
r90    5de8f42  1.2 sign-off      +0.639    0.00       +0.034    0                 0      1,522,751   antenna_r86_r91.rst
r91    5de8f42  1.1 sign-off      +0.752    0.00       +0.046    n/a               0      1,408,890   antenna_r86_r91.rst
r92    f1289d3  sign-off          +0.747    0.00       +0.046    0                 0      1,407,678   signoff_r92.rst
r92    f1289d3  150 sign-off      +0.428    0.00       +0.063    0                 0      1,416,460   signoff_r92.rst
r93    f1289d3  release           +0.747    0.00       +0.046    0                 0      1,407,678   signoff_r92.rst
r94    f1289d3  150 release       +0.428    0.00       +0.063    0                 0      1,416,460   signoff_r92.rst
=====  =======  ================  ========  =========  ========  ================  =====  ==========  =====================
