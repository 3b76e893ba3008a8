# Caulk-ZF

Caulk-ZF is the Hough-transform z-finder of a drift-chamber Level-1 track
trigger. It takes a 2D track with up to eight stereo hits, votes every hit
into a histogram of z0 against cot θ held in eight two-port SRAMs, finds
the peak, refits a line through the nearest candidates and returns z0 and
cot θ. The block is hardened flat on IHP SG13G2 as the level `caulk_zf`,
with the compute clock `clk` at 137 MHz and the register port on its own
clock `cfg_clk`. Revision 1.1 is an ECO of it (level `caulk_zf_eco`), a
150 MHz grade of revision 1.1 fills the same slot (level `caulk_zf_150`),
a compact derivative of revision 1.1 fills a slot of 2,840 x 710 um
(level `caulk_zf_compact`), a low-power implementation of revision
1.1 fills the 1.0 slot with 28% less power (level `caulk_zf_lp`), and
revision 1.2 adds a memory built-in self-test on the low-power sources
in the same slot (level `caulk_zf_mbist`). The chip carries four copies,
one for each azimuthal quadrant.

![Routed block, run r12](runs/layout_r12_small.png)

The picture shows the routed block of run r12 (release 1.0): the SRAM
rows along the long edges, the register port and clock entry at the west
edge, and the logic in the band between, widest in the centre. The ECO of
release 1.1 changes 118 cells and 341 nets of it, which the picture of
run r18 (runs/layout_r18_eco.png) does not show apart at this scale. The
150 MHz grade of release 1.2 is placed and routed afresh in the same
outline (runs/layout_r31_g150.png, run r31, whose layout r32 rebuilt).
The compact derivative of release 1.3 is placed and routed afresh in its
smaller slot (runs/layout_r40_compact.png, run r40), and the low-power
implementation of release 1.4 in the 1.0 outline
(runs/layout_r50_lp.png, run r50, whose layout r51 rebuilt), and
revision 1.2 in the same outline (runs/layout_r70_mbist.png, run r70).

## Antenna diodes at the macros

The layouts of the levels `caulk_zf` (1.0), `caulk_zf_eco` (1.1),
`caulk_zf_compact` (1.3) and `caulk_zf_lp` (1.4) carry an antenna diode
on every SRAM signal input and beside every gate that an SRAM drives
(floorplan document, section 11), since the SRAM's abstract hides the
macro's own metal from the router's antenna check and from sign-off's
(Tools below). The 150 MHz grade (`caulk_zf_150`) and revision 1.2
(`caulk_zf_mbist`) carry none, since the project's antenna check, which
`make signoff` runs at every level, passes on their final GDS (runs r89
and r90: no gate over 220, eight gates from 205.4 to 211.2 and from
200.2 to 200.4 on Metal4). The
compact and the low-power level also remove the buffer chains that the
setup repair at global route strings on their refit paths
(`ROUTE_CHAIN_REMOVAL`), and the low-power level's routed ECO stage trims
single clock branches after its tap balance in a window of 0.33 ns at
slow and 0.14 ns at fast (`ECO_BRANCH_TRIM`, `ECO_TRIM_BUDGET`;
specification section 13.8). Function, pins, outline, supply stripes and
LEF of each level are unchanged. The Liberty views in `views/`,
`views/1.1`, `views/compact` and `views/lp` are those of the layouts with
the diodes; those in `views/150` and `views/mbist` are unchanged.

The figures of the layouts as they stand are given in the table below:
1.0 and the compact from run r85 (commit 65ed139,
runs/antenna_r80_r85.rst), the low-power level from run r88 (commit
1d8c277) and the grade from run r89 (runs/antenna_r86_r91.rst). These are
development builds with recorded sign-off runs (`--record`,
runs/signoff.csv). `make signoff` from a clean checkout of commit f1289d3
(run r92, runs/signoff_r92.rst) built all six levels equal to those
development builds byte for byte (routed DEF, netlist, SDC, LEF and
Liberty), so the runs of the table judged the layouts that a clean
checkout builds; r92 was stopped by the end of the working session
before its end (below).

| Figure                                 | 1.0 (r85)              | Compact (r85)          | Low-power (r88)        | 150 MHz grade (r89)    |
|----------------------------------------|------------------------|------------------------|------------------------|------------------------|
| Diodes at the macros                   | 1,544                  | 1,546                  | 1,553                  | none                   |
| Antenna check, gates over 220          | 0, none over 200 (1.1's GDS: the same) | 0, none over 200 | 0, none over 200 | 0, and 8 gates from 205.4 to 211.2 on Metal4 |
| Setup / hold, sign-off                 | +0.747 / +0.046 ns     | +0.248 / +0.036 ns     | +0.362 / +0.020 ns     | +0.428 / +0.063 ns     |
| Power, func workload, typical          | 49.44 mW               | 49.48 mW               | 35.82 mW               | 55.51 mW               |
| `clk` skew, slow / typ / fast          | 0.374 / 0.229 / 0.139 ns | 0.402 / 0.262 / 0.168 ns | 0.381 / 0.235 / 0.162 ns | 0.339 / 0.202 / 0.124 ns |
| Utilization after routing              | 64.6%                  | 72.8%                  | 65.1%                  | 65.0%                  |
| Sign-off, recorded run                 | SIGNOFF PASS (r92, clean checkout), release run SIGNOFF PASS (r93) | 29 passed, `rebuilt` failed on the earlier views (r85; passes `--only rebuilt` since) | SIGNOFF PASS (r88) | SIGNOFF PASS (r89, and r92 from a clean checkout), release run SIGNOFF PASS (r94) |

The grade's build of r89 equals its released layout: its views are equal
to `views/150` byte for byte, and its figures to those of the release.
The low-power level's skew was 0.452 / 0.288 / 0.191 ns in r85, over the
budgets of 0.39 / 0.25 / 0.17 ns (specification section 9.2); with the
branch trim it is inside them, with 9, 15 and 8 ps to spare, and its
sign-off hold slack at fast is +0.020 ns (+0.054 ns as released).

Open after the diodes:

- no `make signoff` from a clean checkout has run to its end on the
  layouts with the diodes. r92, the first run of the target in its
  present form (two sign-off slots, the antenna check at every level),
  was stopped at the end of the session, before the recorded runs of the
  compact and revision 1.2 had ended and before those of the low-power
  level and 1.1 had started. In r92, 1.0 passed its recorded run, every
  own check (the antenna check included) and its release run (r93), and
  the grade its recorded run, its own checks and its release run (r94)
  (runs/signoff_r92.rst). The target needs
  about 9 hours on this machine, longer than a working session: with five
  routing lanes at once the last level's views came at 286 minutes, and
  each recorded run holds one of the two sign-off slots for about 100
  minutes, over an hour of it in one single-threaded DRC deck of the
  kit's extra rules while the machine is mostly idle;
- the compact has no full run with SIGNOFF PASS on its layout (its
  recorded run r85 failed only `rebuilt`, which compared the earlier
  views);
- revision 1.2's gated edge count check (r90) was run on the wrong
  database by hand (the default, not the final one) and failed on the
  clone gates that only the tree adds; it was not run again on the final
  database (runs/antenna_r86_r91.rst);
- the compact's setup slack fell from +0.704 ns as released to +0.248 ns
  and the low-power level's hold slack at fast from +0.054 to +0.020 ns.

## Release 1.5

Release 1.5 is revision 1.2, the sign-off level `caulk_zf_mbist`: revision
1.1's function with a memory built-in self-test of the eight histogram
SRAMs, implemented on the low-power implementation's sources at 137 MHz
in the 1.0 outline with 1.1's pins and supply stripes, so the chip takes
it in 1.1's slot (specification section 14, interface specification
section 8, integration notes section 13). `ID` reads 0x435A0102. With no
test started every port behaves as revision 1.1's in every cycle, apart
from one case at the register port: a request that follows the previous
transfer closely can be acknowledged one `cfg_clk` cycle later
(interface section 1.1). For the same reason `rst_n` must last one
`cfg_clk` cycle as well as 8 `clk` cycles (interface section 6.1).

The self-test runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) on
all eight banks at once through each macro's own BIST port, first with
the checkerboard background and then with the solid background, and
leaves every word zero. A write of 1 to `MBIST_CONTROL` (0x200) starts
it: the track input closes at a track boundary, a track whose header is
in is taken whole even with `CONTROL.enable` cleared, the test begins
once the block is idle and takes 5,127 `clk` cycles (37.4 us), and
`trk_ready` is low for exactly 5,129 cycles on an idle block.
`MBIST_STATUS` (0x201) gives busy, done, pass and a fail mask, and each
bank's `MBIST_RESULT_b` and `MBIST_SYNDROME_b` (0x210 + 2b, 0x211 + 2b)
give the first failing address, background and element, the number of
failing reads and the failing bits. Unlike the released levels, the
register port front end takes the asynchronous fall of `rst_n` in one
flip-flop (`cfg_ack`).

The RTL is `mbist/rtl.patch` on top of the low-power patch, and the
model, testbench and cases are `mbist/model.patch`, `mbist/tb.patch` and
`mbist/cases.patch`, which `make mbist-src` applies to a copy. The level
builds in `build/mbist` with the settings of `flow/mbist.mk`, by the
targets `make mbist-*`: 1.1's synthesis settings, the low-power level's
clock tree method, the self-test gate cloned per zone with the centre
split in two halves, the routed ECO stage's buffers at least
sg13g2_buf_4 and its branch trim after the tap balance. The 1.0 to 1.4
levels build as released, apart from the antenna diodes at the macros of
1.0, 1.1, 1.3 and 1.4 (above).

The func workload takes 37.07 mW at typical against the goal of 42.4 mW
and the low-power block's 35.46 mW (30.42 mW at slow, 45.52 mW at fast,
run r70). The macros' share is unchanged, and 1.38 mW of the difference
lies in the clock tree (specification 14.14).

Release 1.5 is not signed off yet. Its level was rebuilt after two
mends of revision 1.2 (a start after a pause within a track, and the
front end's capture of `rst_n`, run r68) and judged on a development
build: the routed block of run r70 (commit 00c12e8) passed every own
check of the level, and sign-off's full run on it (r70, the DRC with the
kit's extra rules) and its run with the release bars (r71) passed every
check but the record check, which asks for the recorded run of `make
signoff` (runs/mbist_r69_r72.rst). The release build, `make signoff` of
all six levels from a clean checkout, was started twice and stopped
before its end both times. The second, at commit 9c40233 (run r73,
runs/signoff_r73.rst), built all six levels to GDS with the LEF and
Liberty views of every level equal to the committed ones byte for byte,
and revision 1.2's routed netlist and DEF equal to r70's. The five other
levels' lanes ended with SIGNOFF PASS and every own check passed, and
their release runs (r75 to r79) gave SIGNOFF PASS with nothing pending.
Revision 1.2's recorded run, the last of the four that take the
derivative lanes' lock one at a time, started 283 minutes after r73
and had not ended when r73 was stopped at 307 minutes. The third, r92
at commit f1289d3 (runs/signoff_r92.rst), on the layouts with the
antenna diodes, built revision 1.2 equal to r90's development build
byte for byte and was stopped at the session's end before revision
1.2's recorded run had started. No commit is yet named as release 1.5.

Closed in 1.5 so far:

- the specification of revision 1.2: targets beside 1.4's, March C- with
  its exact cycle count (5,127 cycles, 7 of overhead), structure,
  `BIST_EN` rule and reset path, clocks of the test's registers, start,
  wait and end rules, resets, scan and test mode, coverage, timing,
  size, utilization, clock tree and build (doc/plan.rst section 14); the
  interface of revision 1.2 (doc/interface.rst sections 1.1 and 8);
  review rows M1 to M13 (doc/design_review.rst); verification section
  12; integration notes section 13;
- the RTL (`mbist/rtl.patch`), the model's self-test with its fault
  classes, the 1.2 testbench with its own macro view and the `BIST_EN`
  assertion at every macro, its twelve runs passing on the RTL and both
  netlists (`FIGURE mbist_test_cycles 5129`), coverage 99.77% of lines
  and 99.68% of branches, mutants 28 of 30 and 18 of 20;
- a start written while `CONTROL.enable` is 0 within a track now begins:
  the track is finished and gives its result (review row M11, bench case
  `pause`, which failed on the earlier RTL);
- the front end's `clk_ready` synchronizer, cleared by `rst_n`, enables
  `cfg_ack` alone instead of 34 flip-flops (review row M12, own check
  `make mbist-reset-check`, which failed on the earlier netlist, and
  bench case `capture`); the bench case `ratio` catches the mutant that
  starts a transfer without the synchronized acknowledge;
- the minimum length of `rst_n` in revision 1.2, 8 `clk` cycles and also
  one `cfg_clk` cycle, since a shorter reset at a `cfg_clk` slower than
  about 11 MHz lets the `clk` side perform an acknowledged request again
  (interface section 6.1, run r74);
- the count check at level `mbist`, the self-test gate and its clones at
  zero edges in the workload;
- the flow's own bound on the test pins, which missed by 0.11 ns on
  `scan_en` in r66, is met in r70 (worst +0.25 ns in the flow's final
  report);
- the level's flow, its views (LEF and Liberty in `views/mbist/`, of run
  r70), its site list (`tests/slices/mbist_slice_sites.txt`), its CI lane
  and its `make signoff` lane.

Open in 1.5:

- the release itself: a `make signoff` of all six levels that runs to its
  end, the six release runs and their record, a commit named as release
  1.5, and the six-level run's full time. From r92 the target in its
  present form, with two sign-off slots, takes about 9 hours, longer
  than a working session of this machine: revision 1.2's views come at
  286 minutes, and each recorded run holds a slot for about 100 minutes,
  over an hour of it in one single-threaded DRC deck (r73, with one lock
  for the four derivatives, was expected to take about 6 hours). The
  release build needs a shorter path, such as more sign-off slots where
  memory allows (r92 used at most 38.1 GB of 48 GB with two sign-off runs
  in their DRC steps and two ECO stages), or a build that the sign-off
  runs judge in a later session;
- a track cannot hold a 3x3 weight of 33 or more, since the peak's tie
  rule keeps the four neighbours before it below the peak's count, so
  the bench holds the largest weight, 32 (doc/verification.rst section
  12.3); the low-power release's survivor is proved equivalent on the
  1.2 RTL;
- the self-test synthesizes to about 4,270 cells, twice the plan's 2,000,
  and the routed block fills 69.9% of the core against the ceiling of
  70%; the hold slack at fast is 0.034 ns (run r70);
- the power lies 1.61 mW above the low-power block's, against the plan's
  expectation of 0.5 mW, mostly in the clock tree's trim buffers;
- the mean `clk` arrival is 0.44, 0.27 and 0.18 ns later than 1.0's at
  slow, typical and fast (0.23, 0.14 and 0.10 ns later than the
  low-power block's), so the chip's balance must be set for it;
- sign-off's crossing check does not judge reset-domain crossings, so
  the own reset capture check stands in for that part (Tools below);
- four mutant survivors of the 1.2 RTL, all survivors of the low-power
  release with the reasons of doc/verification.rst section 11.3; the
  self-test does not cover the macros' functional inputs, which the
  functional sequence of the integration notes (section 13.2) covers;
  no test patterns or fault simulation for the scan chains.

## Release 1.4

Release 1.4 is the low-power implementation of revision 1.1, the sign-off
level `caulk_zf_lp`. It is revision 1.1's function, cycle for cycle the
same at every port (`ID` 0x435A0101), at 137 MHz in the 1.0 outline with
1.1's pins and supply stripes, so the chip can take it in 1.1's slot
(specification section 13, integration notes section 12). Its RTL is
`lp/rtl.patch` on top of revision 1.1's patches, applied by `make lp-src`
to a copy: port A of a bank is left idle where a vote's bit is already
set or a scanned row is already zero, the scan clear being decided from
`rd_q` and written one edge later, and five idle units (peak search, hit
transform, track input, vote sequencer, register counters) are clocked
through `czf_clock_gate`. It builds in `build/lp` with the settings of
`flow/lp.mk`, by the targets `make lp-*`: 1.1's synthesis settings, then
1.0's stages, with the peak search's gate cloned per zone, the tree
balanced at slow and fast, smaller leaf drivers where they fit, and the
trunk's taps balanced again on the routed wires. The 1.0 to 1.3 levels
build as released, apart from the antenna diodes at the macros of 1.0,
1.1 and 1.3.

The func workload takes 35.46 mW at typical against the goal of 42.4 mW
and 1.1's 49.28 mW (29.10 mW at slow, 43.60 mW at fast, run r51): the
macros 5.24 mW less, the flip-flops 4.84 mW and the clock tree 3.79 mW.
By access count the macros take 15.6 mW against 1.1's 21.2 mW, which the
chip's power budget should use (integration notes section 12.1).

Release 1.4 is commit 0a6a48b. From a clean checkout of that commit,
`make signoff` (run r57) built all five levels to GDS and their views,
ran their sign-off runs with `--record`, every own check and the power
corners in one piece in 211 minutes, and ended without error: SIGNOFF
PASS at `caulk_zf`, `caulk_zf_eco`, `caulk_zf_150`, `caulk_zf_compact`
and `caulk_zf_lp`, with the lock check passing, and every own check of
every level passed. The release runs `signoff run signoff/NAME.toml
--release` on that build (runs r58 to r62) gave SIGNOFF PASS at all five
levels with nothing pending (runs/release_r57.rst). The LEF and Liberty
views of every level equal the committed ones byte for byte, and the
figures that r57 wrote to runs/signoff.csv equal the committed rows.
Commit 0a6a48b differs from 1f432e2, where r51 first built the release,
only in the Makefile's lock on the derivative lanes' sign-off runs and in
documents and records; r51's build equals r57's, and its record
(runs/release_r51.rst) compares the released levels' builds with those
of release 1.3. The low-power block equals the development build r50,
from which its views were committed.

Closed in 1.4:

- the power split of the released 1.1 block by group and by unit, the
  macro accesses counted on the RTL and the macro power both ways, the
  write suppression, the clock gates, the timing of the new enables, the
  clock tree settings, the utilization and the result against the
  forecast (doc/plan.rst section 13); review rows L1 to L9
  (doc/design_review.rst); verification section 11;
- the access and edge count check (`make count-check`, tests/power/) on
  the RTL and the final netlist, seen to fail with each suppression off,
  with the clear decided one edge early, with a gate enable stuck at 1
  and on a broken netlist;
- the level's views (LEF and Liberty in `views/lp/`), its slice site
  list (`tests/slices/lp_slice_sites.txt`), its own checks and the
  records of runs r46 to r62;
- `make signoff` builds and signs off all five levels in four lanes (run
  r57, 211 minutes, with the five release runs 3 h 39 min), and CI runs
  the flows of all four layouts through placement and the low-power
  level's lock, design, bench and mutant checks.

Open in 1.4:

- the mutant check of the low-power RTL passes exactly at its bar (26 of
  30 and 17 of 20 at the default draw); mutant 20 (`scan_active` stuck at
  1) changes no port and is seen only by the count check, and mutants 13
  and 5 by no check (doc/verification.rst section 11.3);
- the low-power block's mean `clk` arrival is 0.21, 0.13 and 0.08 ns later
  than 1.0's at slow, typical and fast, so the chip's balance must be set
  for it where it replaces 1.1; its scan chains are stitched on its own
  placement and need test patterns of their own;
- the tree is balanced on placement estimates, and the east taps come
  0.14 to 0.21 ns earlier on the routed wires; the routed ECO stage
  corrects this at the taps only, and the skew at slow (0.365 ns) is the
  closest figure to its budget (0.39 ns);
- the seed 3 mutant draw of the 1.1 bench (25 of 30, run r21) stands as
  listed;
- the open items of 1.0 below still hold for the low-power block.

## Release 1.3

Release 1.3 is the compact derivative of revision 1.1, the sign-off level
`caulk_zf_compact`. It is revision 1.1's netlist, the one that the 1.1
ECO's synthesis writes and `caulk_zf_eco` names, placed and routed afresh
at 137 MHz in a 4:1 slot of 2,840 x 710 um, 10.9% less area than the 1.0
outline, for a chip with less room (specification section 12, integration
notes section 11). Its floorplan is derived again from the data flow: the
bank columns keep their width, the whole loss of length comes out of the
centre, the layer table leaves the centre for the bands of columns 0 and
1, held there by a placement region through global placement, and the
slot contexts stay whole in the centre. It builds in `build/compact` with
the settings of `flow/compact.mk`, by the targets `make compact-*`. The
1.0, 1.1 and 1.2 levels build as released, apart from the antenna diodes
at the macros of 1.0 and 1.1.

Release 1.3 is commit 9aaa90b. From a clean checkout of that commit,
`make signoff` (run r41) built all four levels and gave SIGNOFF PASS at
`caulk_zf`, `caulk_zf_eco`, `caulk_zf_150` and `caulk_zf_compact`, with
every own check of every level passing. The release runs `signoff run
signoff/NAME.toml --release` of each level on that build (runs r42 to
r45) gave SIGNOFF PASS with nothing pending (runs/release_r41.rst). The
1.0, 1.1 and 1.2 builds of r41 equal those of r32 byte for byte in their
DEF, netlists and views, and in their SPEF and GDS apart from the dates
that these carry. The compact of r41 equals the development build r40,
from which its views were committed, in the same way, and it reads the
very netlist that `caulk_zf_eco` names.

Closed in 1.3:

- the specification of the compact: targets beside 1.1's, the outline
  snapped to sites and rows, the zones after scan against their free
  rows, the layer table region and its lane strips, the placer's density
  and margin, the utilization ceilings of 70% placed and 75% routed, the
  pins, the grid, the clock budgets derived from its own diagnosis and
  the routing start gate from its own global-route estimates against
  extraction (doc/plan.rst section 12); review rows C1 to C8
  (doc/design_review.rst);
- the compact's floorplan, placement, clock tree, routing and routed ECO
  stage, its views (LEF and Liberty in `views/compact/`), its slice site
  list (`tests/slices/compact_slice_sites.txt`), its pin table
  (`doc/pins_compact.rst`), its own checks and the records of runs r36
  to r45;
- `make signoff` builds and signs off all four levels in three lanes, and
  CI runs the flows of 1.0, the grade and the compact through placement
  side by side.

Open in 1.3:

- the compact's `clk` skew (0.415, 0.254 and 0.173 ns at slow, typical
  and fast, run r40) lies within its own budgets (0.63, 0.39 and 0.26 ns)
  but just over 1.0's (0.39, 0.25 and 0.17 ns). Its budgets are larger
  because its register paths are repaired to a 0.55 ns ideal margin; the
  tree's groups are balanced at slow only, and at fast their means differ
  by 0.10 ns;
- the compact's scan chains are stitched on its own placement, so it
  needs test patterns of its own; as before, no pattern generation or
  fault simulation was run;
- the compact is not interchangeable with the 1.0 outline: its pins lie
  at other offsets, its supply stripes are fewer and shorter, and its
  mean `clk` arrival is 0.06 to 0.13 ns earlier than 1.0's;
- the mutant draw at `--seed 3` of the 1.1 bench (25 of 30, run r21)
  stands as listed, since the compact runs the 1.1 bench, which was
  locked for this release;
- the open items of 1.0 below still hold for the compact.

## Release 1.2

Release 1.2 is the 150 MHz grade of revision 1.1, the sign-off level
`caulk_zf_150`. It is revision 1.1's RTL, unchanged, implemented a second
time with `clk` at 6.66 ns and stream port delays of 2.65 ns, in the 1.0
outline with the same pins, supply stripes, macro places and slice sites,
so that the chip can take either grade in the same slot (specification
section 11, integration notes section 10). It builds from the patched
sources that `make eco-src` writes, with its own synthesis settings and
flow settings, in `build/g150`, by the targets `make g150-*`. The 1.0
and 1.1 levels build as released, apart from the antenna diodes at the
macros.

Release 1.2 is commit d52ea17. From a clean checkout of that commit,
`make signoff` (run r32) built 1.0, the 1.1 ECO and the grade, and gave
SIGNOFF PASS at all three levels, `caulk_zf`, `caulk_zf_eco` and
`caulk_zf_150`, with every own check of every level passing. The release
runs `signoff run signoff/NAME.toml --release` of each level on that
build (runs r33 to r35) gave SIGNOFF PASS with nothing pending
(runs/release_r32.rst). The 1.0 and 1.1 builds of r32 equal those of r18
byte for byte in their DEF, netlists and views, and in their SPEF and GDS
apart from the dates that these carry; its grade equals the development
build of run r31 in the same way.

Closed in 1.2:

- the specification of the grade: targets beside 137 MHz, the paths at
  6.66 ns on the released block, the clock budgets derived again by path
  kind, the test pins' bound from the scan shift period, the starting
  utilization of 53% with its reason, the size at first synthesis, the
  SRAM's ceiling and the power (doc/plan.rst section 11); review rows G1
  to G9 (doc/design_review.rst);
- the grade's synthesis (delay mapping of the vote sequencer, the refit
  and the register block), placement repair to the register paths'
  margin, setup repair of the stream ports against the chip's share,
  the clock tree, routing and the routed ECO stage of the flow;
- the sign-off level, its own checks (the clock check with the grade's
  budgets and the pin check against 1.1's LEF), its views by mode and
  corner, and the records of runs r22 to r35.

Open in 1.2:

- the grade's skew over the register clock pins is 0.339 ns at slow,
  11 ps inside its budget of 0.35 ns, the narrowest margin of its own
  checks;
- the grade's scan chains are stitched on its own placement, so it needs
  test patterns of its own, and, as for 1.0, no pattern generation or
  fault simulation was run;
- the mutant draw at `--seed 3` of the 1.1 bench (25 of 30, run r21)
  stands as listed for 1.1, since the grade runs the 1.1 bench, which
  was locked for this release; the default draw passes at every level;
- the open items of 1.0 below still hold for the grade.

## Release 1.1

Revision 1.1 adds a minimum superlayer count: the register `MIN_COUNT`
(0x006, bits 2:0, reset 0 by `rst_n`) and the bit `accept` in bit 48 of
the result word, 1 when the result's count is at least `min_count`. The
`ID` register reads 0x435A0101. The interface specification gives both
revisions (doc/interface.rst, sections 1.1 and 4.3). Revision 1.1 is made
as a functional ECO on the routed 1.0 block, so it keeps the 1.0
outline, pins, power grid, placement and clock tree (specification
section 10). The 1.0 sources are unchanged; the change is held as patches
in `eco/`, and the ECO is a scripted set of stages on the final 1.0
database. Sign-off of revision 1.1 is the level `caulk_zf_eco`
(`signoff/caulk_zf_eco.toml`), with the same locked limits, a frozen
table against the 1.0 database and its own goals.

Release 1.1 is commit 6266a7f. From a clean checkout of that commit,
`make signoff` (run r18) rebuilt 1.0 and then the ECO, and gave SIGNOFF
PASS at both levels, `caulk_zf` and `caulk_zf_eco`, with every own check
of both levels passing. The release runs `signoff run
signoff/caulk_zf_eco.toml --release` and `signoff run signoff/caulk_zf.toml
--release` on that build (runs r19 and r20) gave SIGNOFF PASS
(runs/release_r18.rst).

Closed in 1.1:

- the specification of both revisions, the ECO method, its frozen table
  and the goals set from the patch (doc/plan.rst section 10), review rows
  E1 to E8 (doc/design_review.rst);
- the patches to the RTL, the model, the testbench and the cases, the
  1.1 testbench with its new checks (doc/verification.rst section 8);
- the ECO stages (`eco/`), the 1.1 views by mode and corner, and the own
  checks on the 1.1 layout.

Open in 1.1:

- at another draw of the mutant check (`--seed 3`) the 1.1 bench catches
  25 of 30 (run r21), one short of the bar; the five survivors are in 1.0 logic and
  change nothing at the ports (doc/verification.rst section 8.2). The
  default draw, which sign-off runs, passes;
- the open items of 1.0 below still hold for 1.1.

## Release 1.0

Release 1.0 is commit 4395ba6. From a clean checkout of that commit, `make
signoff` (run r13) gave SIGNOFF PASS with all 30 applicable checks, the
lock check included, and every own check passed; the release run
`signoff run signoff/caulk_zf.toml --release` on that build (run r14)
gave SIGNOFF PASS with 31 checks and nothing pending
(runs/release_r13.rst). r13 rebuilt the block of run r12 byte for byte,
so the figures below, which name r12, are r13's too. r15 (commit
ba0316f) and r18 rebuilt the block of 4395ba6 byte for byte. The block
that `make signoff` builds today carries the antenna diodes at the macros
(above).

Open in 1.0:

- the cell count of the requirements' first estimate, about 31,000, is
  not met: the specification now plans about 42,600 synthesized cells, and
  the block has 41,634 logic cells (runs/lane_count.rst);
- three mutant survivors of the control logic, reasoned in
  doc/verification.rst section 6;
- no pattern generation or fault simulation was run for the scan chains
  (doc/integration.rst section 7);
- the kit's extra DRC rules are left out by the release run at this size;
  r13 and r18 ran them on the same layouts and they passed;
- a reset hazard of the register port front end, shared by every level
  before revision 1.2: where `rst_n` falls alone during a register
  transfer, within the spread of the delays from the clear of the front
  end's `clk_ready` synchronizer to its 34 flip-flops before the
  `cfg_clk` edge that takes the internal acknowledge, `cfg_ack` can rise
  with the internal request still held, so that the next request is
  answered with this one's result (a following write is lost with no
  sign, a following read returns this one's data), or a read can return
  a word mixed from its own data and the previous read's. The window's
  width was not measured. Asserting `cfg_rst_n` no later than `rst_n`,
  or `rst_n` alone only while `cfg_req` and `cfg_ack` are low, avoids it
  (integration notes section 6).

## Hand-off

The hand-off set of each revision and the targets that build it are
given below. `make signoff` builds all of them from a clean checkout, with
the sign-off runs and the own checks. doc/integration.rst gives the chip
team the pins, supplies, IR-drop shares, power per mode and corner, views
by mode and corner, clock insertion and test, what 1.1 changes, the
150 MHz grade's budgets, the compact derivative's slot, pins and
clocks, the low-power block's power, macro power by access count and
clocks, and revision 1.2's self-test procedure, coverage, clocks and
power.

| Item                                   | 1.0: target and place | 1.1: target and place | 1.2, 150 MHz: target and place | 1.3, compact: target and place | 1.4, low-power: target and place | 1.5, self-test: target and place |
|----------------------------------------|-----------------------|-----------------------|--------------------------------|---------------------------------|---------------------------------|--------------------|
| GDS                                    | `make views`, `build/views/caulk_zf.gds` | `make eco-views`, `build/eco/views/caulk_zf.gds` | `make g150-views`, `build/g150/views/caulk_zf.gds` | `make compact-views`, `build/compact/views/caulk_zf.gds` | `make lp-views`, `build/lp/views/caulk_zf.gds` | `make mbist-views`, `build/mbist/views/caulk_zf.gds` |
| Abstract LEF                           | `build/views/caulk_zf.lef`, committed in `views/` | `build/eco/views/caulk_zf.lef`, committed in `views/1.1/` | `build/g150/views/caulk_zf.lef`, committed in `views/150/` | `build/compact/views/caulk_zf.lef`, committed in `views/compact/` | `build/lp/views/caulk_zf.lef`, committed in `views/lp/` | `build/mbist/views/caulk_zf.lef`, committed in `views/mbist/` |
| Liberty, func at slow, typical, fast   | `build/views/caulk_zf_func_{slow,typ,fast}.lib`, committed in `views/` | `build/eco/views/`, committed in `views/1.1/` | `build/g150/views/`, committed in `views/150/` | `build/compact/views/`, committed in `views/compact/` | `build/lp/views/`, committed in `views/lp/` | `build/mbist/views/`, committed in `views/mbist/` |
| Liberty, shift at slow and fast        | `build/views/caulk_zf_shift_{slow,fast}.lib`, committed in `views/` | `build/eco/views/`, committed in `views/1.1/` | `build/g150/views/`, committed in `views/150/` | `build/compact/views/`, committed in `views/compact/` | `build/lp/views/`, committed in `views/lp/` | `build/mbist/views/`, committed in `views/mbist/` |
| Routed netlist                         | `build/views/caulk_zf.v` | `build/eco/views/caulk_zf.v` | `build/g150/views/caulk_zf.v` | `build/compact/views/caulk_zf.v` | `build/lp/views/caulk_zf.v` | `build/mbist/views/caulk_zf.v` |
| SPEF at slow, typical, fast            | `build/views/caulk_zf_{slow,typ,fast}.spef` | `build/eco/views/caulk_zf_{slow,typ,fast}.spef` | `build/g150/views/caulk_zf_{slow,typ,fast}.spef` | `build/compact/views/caulk_zf_{slow,typ,fast}.spef` | `build/lp/views/caulk_zf_{slow,typ,fast}.spef` | `build/mbist/views/caulk_zf_{slow,typ,fast}.spef` |
| SDC of each mode                       | `build/views/caulk_zf_{func,shift}.sdc` | `build/eco/views/caulk_zf_{func,shift}.sdc` | `build/g150/views/caulk_zf_{func,shift}.sdc` | `build/compact/views/caulk_zf_{func,shift}.sdc` | `build/lp/views/caulk_zf_{func,shift}.sdc` | `build/mbist/views/caulk_zf_{func,shift}.sdc` |
| Slice placement script                 | `flow/slices.tcl` | `flow/slices.tcl` (the ECO keeps the sites) | `flow/slices.tcl` (the same sites) | `flow/slices.tcl` (sites of its own, `tests/slices/compact_slice_sites.txt`) | `flow/slices.tcl` (1.0's sites and the added bank registers, `tests/slices/lp_slice_sites.txt`) | `flow/slices.tcl` (the low-power sites and the self-test's bank registers, `tests/slices/mbist_slice_sites.txt`) |
| Pin and supply tables                  | `make pin-table`, `doc/pins.rst` | the same pins | the same pins, `make g150-pin-check` | `make compact-pin-table`, `doc/pins_compact.rst` | the same pins, `make lp-pin-check` | the same pins, `make mbist-pin-check` |

## Targets and results

The targets of the specification are compared with the measured results
in the table below. Figures are sign-off's and the own checks' of run r41
(commit 9aaa90b), whose 1.0 and 1.1 blocks equal those of r32, r18, r12
and r13 and whose grade equals r32's, byte for byte, unless another run
is named. The low-power column is that of runs r51 and r54 (commit
1f432e2), whose build equals r50's; r57 to r62 (commit 0a6a48b) gave the
same figures. The revision 1.2 column is that of runs r70 and r71 on the
development build of commit 00c12e8, which no recorded release build has
repeated yet. The 150 MHz grade is held to the targets of specification
section 11 and the compact to those of section 12 where they differ,
which their columns give. The 1.0, 1.1, 1.3 and 1.4 columns are those of
the released layouts; the figures of their layouts with the antenna
diodes at the macros are given in the section of that name.

| Target                          | Specification       | 1.0 measured                      | 1.1 measured                     | 1.2, 150 MHz, measured           | 1.3, compact, measured | 1.4, low-power, measured | 1.5, self-test, measured (r70, r71) | Run |
|---------------------------------|---------------------|-----------------------------------|----------------------------------|----------------------------------|------------------------|------------------------|--------------------| ----- |
| Track interval, eight hits      | 192 cycles at most  | 136 cycles on RTL, synthesized and final netlist | 136 cycles on patched RTL, synthesized and final netlist | 136 cycles on the 1.1 RTL, the grade's synthesized and final netlist | 136 cycles on the 1.1 RTL, the 1.1 synthesized netlist and the compact's final netlist | 136 cycles on the low-power RTL, synthesized and final netlist | 136 cycles on the 1.2 RTL, synthesized and final netlist | r41 |
| Latency of a lone track         | 288 cycles at most  | 220 cycles                        | 220 cycles                       | 220 cycles (1,465 ns)            | 220 cycles | 220 cycles | 220 cycles | r41 |
| `clk` setup, slow               | slack 0 or more at 7.30 ns (6.66 ns for 1.2) | +0.497 ns (func), +2.448 ns (shift) | +0.497 ns (func), +2.443 ns (shift) | +0.428 ns (func), +0.751 ns (shift) | +0.704 ns (func), +2.778 ns (shift) | +0.341 ns (func), +2.526 ns (shift) | +0.639 ns (func), +3.757 ns (shift) | r41 |
| Hold, every corner              | slack 0 or more     | +0.062 ns (fast)                  | +0.061 ns (fast)                 | +0.063 ns (fast)                 | +0.054 ns (fast) | +0.054 ns (fast) | +0.034 ns (fast) | r41 |
| Clock-pin slew, typical         | 150 ps at most      | 135 ps                            | 135 ps                           | 114 ps                           | 112 ps | 114 ps | 119 ps (sign-off's figure) | r41 |
| `clk` skew, slow / typ / fast   | 0.39 / 0.25 / 0.17 ns (spec. 9.2); 1.2: 0.35 / 0.22 / 0.15 ns over the registers (spec. 11.4) | 0.333 / 0.202 / 0.136 ns | 0.333 / 0.201 / 0.135 ns | 0.339 / 0.202 / 0.124 ns | 0.415 / 0.254 / 0.173 ns, against its own 0.63 / 0.39 / 0.26 ns (spec. 12.8) | 0.365 / 0.198 / 0.124 ns (1.0's budgets) | 0.366 / 0.213 / 0.147 ns (1.0's budgets) | r41 |
| SRAM read skew, `B_CLK` to `rd_q` | 1.2: 0.60 / 0.38 / 0.25 ns (spec. 11.4) | n/a                  | n/a                              | 0.020 / 0.014 / 0.010 ns, worst bank | n/a | n/a | n/a | r41 |
| `clk` insertion, latest         | 3.85 / 2.40 / 1.65 ns (spec. 9.2); 1.2: 3.20 / 2.05 / 1.40 ns | 3.00 / 1.90 / 1.27 ns | 3.00 / 1.90 / 1.27 ns | 2.98 / 1.88 / 1.26 ns | 2.92 / 1.85 / 1.26 ns | 3.25 / 2.03 / 1.35 ns | 3.49 / 2.18 / 1.47 ns | r41 |
| Port slack for the chip's residual | 15% of the insertion | hold 0.376 ns at fast (0.191 needed) | hold 0.265 ns at fast, at `res_data[48]` (0.191 needed) | setup 0.988 ns at `trk_valid` at slow (0.447 needed), hold 0.363 ns at fast (0.189 needed) | setup 0.738 ns at `trk_valid` at slow (0.438 needed), hold 0.367 ns at fast (0.189 needed) | setup 0.656 ns at `trk_valid` at slow (0.487 needed), hold 0.370 ns at fast (0.203 needed) | setup 0.672 ns at `trk_valid` at slow (0.523 needed), hold 0.341 ns at fast (0.220 needed) | r41 |
| Register paths' ideal-clock margin | 1.2: skew budget plus 0.10 ns, 0.45 ns at slow (spec. 11.4) | n/a | n/a                          | 0.534 ns (r31) | 0.787 ns (r40, which r41 repeats), repaired to 0.55 ns at placement (spec. 12.8) | n/a | n/a | r31, r40 |
| Size                            | about 42,600 synthesized cells (spec. 1); 1.2: counted at first synthesis (spec. 11.5) | 44,446 synthesized, 41,634 logic cells, 53,913 placed | 44,480 synthesized, 41,631 logic cells, 54,007 placed | 44,627 synthesized, 41,348 logic cells, 55,008 placed | the 1.1 netlist: 44,480 synthesized, 41,631 logic cells, 54,021 placed | counted at first synthesis (spec. 13.7): 45,317 synthesized, 42,440 logic cells, 55,506 placed | counted at first synthesis (spec. 14.11): 49,583 synthesized, 46,504 logic cells, 61,469 placed | r41 |
| ECO goals                       | ceilings of spec. 10.4 | n/a                            | 118 cells added (174), 31 removed (31), 0 resized, 0 moved, 341 nets rerouted (450) | n/a | n/a | n/a | n/a | r18 |
| Frozen layout                   | ports, pins, outline, placement, clock tree | n/a         | unchanged but the listed exceptions | n/a (the pins equal 1.1's, `make g150-pin-check`) | n/a | n/a (the pins equal 1.1's, `make lp-pin-check`) | n/a (the pins equal 1.1's, `make mbist-pin-check`) | r41 |
| Outline                         | 4:1, 52% start (1.2: 53%), at most 2,263,160 um2; 1.3: 2,016,400 um2, 59.6% start, 70% placed, 75% routed | 3008.64 x 752.22 um (2,263,159 um2), 64.1% after routing | the same outline | the same outline, 53.1% start, 65.0% after routing | 2840.00 x 710.00 um (2,016,400 um2, at most 2,016,400), 59.6% start, 69.0% placed (at most 70), 72.4% after routing (at most 75) | the 1.0 outline, 53.1% start, 64.4% after routing | the 1.0 outline, 56.6% start, 66.3% placed (at most 67.5), 69.9% after routing (at most 70) | r41 |
| Sliced register to its site     | 5 um at most        | 0 um for all 872, site list reproduced | 0 um for all 872 | 0 um for all 872, the same site list | 0 um for all 872, its own site list reproduced | 0 um for all 952, its own site list reproduced | 0 um for all 1,168, its own site list reproduced | r41 |
| Mutants caught                  | 85% and 70%         | 100% and 85%                      | 100% and 85%                     | 100% and 85% (the 1.1 RTL)       | 100% and 85% (the 1.1 RTL) | 86.7% and 85% (26 of 30, 17 of 20) | 93.3% and 90% (28 of 30, 18 of 20) | r41 |
| Coverage, lines and branches    | 90%                 | 99.7% and 98.7%                   | 99.7% and 99.6% (patched RTL)    | 99.7% and 99.6%                  | 99.7% and 99.6% | 99.7% and 99.6% (low-power RTL) | 99.77% and 99.68% (1.2 RTL) | r41 |
| Static IR drop per rail         | 2% at most          | 0.090% VDD, 0.092% VSS            | 0.090% VDD, 0.092% VSS           | 0.121% VDD, 0.103% VSS           | 0.098% VDD, 0.093% VSS | 0.076% VDD, 0.076% VSS | 0.069% VDD, 0.079% VSS | r41 |
| Power, func workload, slow / typical / fast | none set | 40.25 / 49.25 / 60.52 mW | 40.28 / 49.28 / 60.56 mW | 45.34 / 55.51 / 68.17 mW | 40.41 / 49.46 / 60.81 mW | 29.10 / 35.46 / 43.60 mW (goal at most 42.4 mW at typical) | 30.42 / 37.07 / 45.52 mW (goal at most 42.4 mW at typical) | r41 |
| DRC, LVS, antenna               | clean               | clean                             | clean                            | clean                            | clean | clean | clean (release bars, r71) | r41 |
| Sign-off                        | SIGNOFF PASS        | SIGNOFF PASS (`make signoff`, `--release`) | SIGNOFF PASS (`make signoff`, `--release`) | SIGNOFF PASS (`make signoff`, `--release`) | SIGNOFF PASS (`make signoff`, `--release`) | SIGNOFF PASS (`make signoff`, `--release`) | not signed off: r71 (`--release` on r70's build) passed every check but the record, which needs the recorded run of `make signoff` | r41 to r45; all five levels again r57 to r62 |

Sign-off's power check judges the typical corner, at which the figure is
recorded in runs/signoff.csv; the slow and fast figures come from the
same check with its corner set (`make power-corners`).

## RTL freeze

The RTL is frozen at commit dc6269d (the files under `rtl/` are unchanged
since). After freeze an RTL change needs a reason from a report, a review
or a failing test. The figures of the frozen RTL are given in the table
below, from the floorplan stage and sign-off of run r09.

| Figure                                        | Value                          |
|-----------------------------------------------|--------------------------------|
| Synthesized cells                             | 44,446 (42,983 without 2,779 ABC buffers and with tie cells shared out) |
| Synthesized cell area                         | 719,201 um2 (688,046 um2 without the ABC buffers) |
| Macro area, eight `RM_IHPSG13_2P_256x16_c2_bm_bist` | 460,164 um2              |
| Die outline at 4:1                            | 3008.64 x 752.22 um, die_area_um2 = 2,263,159 |
| Core                                          | 2985.60 x 729.54 um, 2,178,115 um2 |
| Starting utilization                          | 52.7% (target 52% within 2)    |

## Tools

The build uses the tools of the chip machine as installed: Yosys with
`read_slang`, Verilator 5, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Tcl 8.6 and the IHP SG13G2
PDK (`$PDK_ROOT/ihp-sg13g2`). Sign-off is the installed command
`signoff`, a tool the project needs, configured for each level:
`signoff/caulk_zf.toml` (revision 1.0) and `signoff/caulk_zf_eco.toml`
(revision 1.1), both with the locked limits in
`signoff/caulk_zf.limits.toml`; `signoff/caulk_zf_150.toml` (the
150 MHz grade) with those in `signoff/caulk_zf_150.limits.toml`; and
`signoff/caulk_zf_compact.toml` (the compact derivative) with those in
`signoff/caulk_zf_compact.limits.toml`; `signoff/caulk_zf_lp.toml`
(the low-power implementation) with those in
`signoff/caulk_zf_lp.limits.toml`; and `signoff/caulk_zf_mbist.toml`
(revision 1.2) with those in `signoff/caulk_zf_mbist.limits.toml`. Only its verdict SIGNOFF PASS
counts as signed off. The ECO patches are applied with `patch`.

Sign-off's crossing check does not judge reset-domain crossings, as its
own description says, so it cannot see a reset of one domain taken as
data by the other domain's registers. At level `caulk_zf_mbist` its
`reset` entry names the reset synchronizers' own clears, and it passed
on the register port front end before the mend of revision 1.2, which
took the asynchronous fall of `rst_n` in 34 flip-flops (run r68). The
project's own reset capture check (`make mbist-reset-check`,
doc/verification.rst section 12.6) stands in for that part: it fails on
that front end and passes on the mended one. No pending row is kept for
it, since nothing fails under the crossing check.

Sign-off's antenna check reads the SRAMs as abstracts, whose input pins
carry their gate area but not the macro's own metal, which takes up to
81 of the limit of 200 (floorplan document, section 11). A net into an
SRAM can therefore break the kit's antenna rule in the GDS while that
check passes. The project's own antenna check (`make antenna-check`,
doc/verification.rst section 7) stands in for that part at every level:
it runs the kit's antenna deck on the final GDS with the macros'
layouts, counting a diode or a driver for a layer only where the layers
up to it join it to the gate. Its probe (`make antenna-probe`) shows it
failing on a layout that the kit's deck as it stands passes, a gate
whose Metal3 plate joins its driver only through Metal4. No pending row
is kept for it, since nothing fails under sign-off's antenna check.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It writes the patched sources of revisions 1.1, 1.4 and 1.2 (`make
eco-src lp-src mbist-src`), then runs five flow lanes side by side, each
into a log of its own under
`build/ci/`: the antenna check's probe (`make antenna-probe`) and the
1.0 flow from synthesis through placement (`make place`), `signoff run --early` on its placed database and the floorplan
and scan target check (`make check-targets`); the same three steps for
the 150 MHz grade (`make g150-place`, `--early` on
`build/g150/pnr/3_place.odb`, `make g150-check-targets`); the same for
the compact derivative after the synthesis of the patched RTL that it
takes (`make compact-place`, `--early` on
`build/compact/pnr/3_place.odb`, `make compact-check-targets`); and the
same for the low-power implementation (`make lp-place`, `--early` on
`build/lp/pnr/3_place.odb`, `make lp-check-targets`), followed by
`signoff run signoff/caulk_zf_lp.toml --only lock,design,bench,mutants`;
and the same for revision 1.2 (`make mbist-place`, `--early` on
`build/mbist/pnr/3_place.odb`, `make mbist-check-targets`, the reset
capture check on the placed database, `signoff run
signoff/caulk_zf_mbist.toml --only lock,design,bench,mutants`). Beside
them it runs `signoff run signoff/caulk_zf.toml --only
lock,design,bench,coverage,mutants`, the same for revision 1.1
(`signoff/caulk_zf_eco.toml`), and the lock and design checks of the
grade and of the compact. It prints each lane's log and fails if any step
failed. It took 20.0 minutes with an empty HOME on a clean clone of
commit 381360d on an otherwise idle machine (15.4 minutes on commit
318a82c, before the 1.2 bench's added cases and the reset capture
check), 28.0 minutes on commit 55343da beside the six-level `make
signoff` of run r73, and 25.7 minutes on commit
a616949 beside the routed ECO stage of revision 1.2 on 7 threads (16.3
minutes for four flow lanes on commit 585afb7, beside the same stage of
the low-power block).

The sign-off build is:

    make signoff

It removes every build result, writes the patched sources, then runs
six lanes side by side. The grade's lane, on cores 8 to 14 with 7
threads, builds the grade from synthesis to GDS (`make g150-final`), its
views (`make g150-views`) and scan shift power estimate, runs its
sign-off (`signoff run signoff/caulk_zf_150.toml --record`), its own
checks (`make g150-checks`) and its power corners. The compact's lane,
with 7 threads on any core, does the same for the compact (`make
compact-final`, `compact-views`, `compact-power-shift`, `signoff run
signoff/caulk_zf_compact.toml --record`, `make compact-checks` and its
power corners), after the synthesis of the patched RTL, which the ECO
then shares. The low-power lane, also with 7 threads on any core, does
the same for the low-power implementation (`make lp-final`, `lp-views`,
`lp-power-shift`, `signoff run signoff/caulk_zf_lp.toml --record`, `make
lp-checks` and its power corners), and the self-test lane for revision
1.2 (`make mbist-final`, `mbist-views`, `mbist-power-shift`, `signoff
run signoff/caulk_zf_mbist.toml --record`, `make mbist-checks` and its
power corners). The sixth lane, on cores 0 to 7,
builds 1.0 to GDS with 8 threads (`make final`), its views and scan
shift power estimate, and then splits in two: the sign-off run of 1.0
(`--record`), its own checks (`make checks`) and power corners on cores
0 to 3; and the ECO stages (`make eco-final`, 8 threads as released), the
1.1 views, the sign-off run of 1.1 (`--record`), its own checks (`make
eco-checks`) and power corners on cores 4 to 7. Every level keeps the
thread count of its release build, so that it repeats. It fails if any
sign-off run or own check fails, after all of them have run. The six
sign-off runs each take one of two slots (`flow/signoff_slot.sh`), so
that at most two stand at once: a sign-off run took up to 14 GB in its
DRC step (runs r88 and r89). The own checks of every level include the
antenna check (about 20 minutes a level). This form of the target has not
been run yet. Before it, the sign-off runs of the four derivative lanes
took one lock and ran one at a time, beside the unlocked runs of 1.0 and
1.1. In that form, with six levels, it was started twice as the release build of 1.5
and stopped before its end both times: r72 (commit 00c12e8) after 169
minutes, and r73 (commit 9c40233) after 307 minutes. In r73 the
levels reached GDS after 94 (1.0) to 163 minutes (revision 1.2), the
lanes of 1.0, the low-power block, 1.1, the grade and the compact ended
after 175, 191, 204, 244 and 293 minutes, and revision 1.2's
sign-off run, the last under the lock, began at 283 minutes. The
machine's used memory, read once a minute, was at most 40.6 GB of 48 GB,
with three sign-off runs and 1.2's ECO stage at once. The target's full
time is therefore not measured yet; from r73 it is expected to end after about 6
hours, and the six release runs after about 6 h 20 min. r57 (commit 0a6a48b) ran it through in 211 minutes: the levels
reached GDS after 67 (1.0) to 94 minutes (1.1) with all routing lanes at
once, the lanes of 1.0, the low-power block, 1.1 and the grade ended
after 120, 134, 144 and 175 minutes, and the compact's, whose sign-off
run is the last under the lock, after 211. The five release runs took
14 to 17 minutes each and ran on freed cores beside the target's last
part, each once its level's recorded run had ended, so that all ended
219 minutes after the start (runs/release_r57.rst). The machine's used
memory, read eight times, was at most 26 GB of 48 GB. In r51 (commit 1f432e2,
before the lock) five sign-off runs at once ran out of memory.
r41 took 112 minutes for four levels, r32 138 minutes for three
and r18 91 minutes for two.

Each stage of the flow saves a database under `build/pnr/` and is redone
only when the content of its inputs changes. The stages are `synth`,
`floorplan`, `scan`, `pdn`, `slices`, `gpl`, `place`, `cts`, `grt`,
`route`, `eco` (hold, slew and clock leaf repair on the extracted routed
layout, then a new route) and `final` (database, extracted SPEF, GDS and
the layout picture). The ECO of revision 1.1 saves its stages under
`build/eco/pnr/`: `eco-cones` (the fan-in cones of the changed registers
in the patched netlist), `eco-open` (the 1.0 block without fill),
`eco-patch` (cones copied, dead cells swept, new flip-flops on clock
leaves and in the scan chains, repair of the new nets), `eco-route`,
`eco-repair` (judged and repaired on extracted wires) and `eco-final`
(refill, database, SPEF, GDS and picture). The grade runs the stages of
1.0 under `build/g150/pnr/` with its own settings, which the Makefile
sets for `DERIVATIVE=150` (or `GRADE=150`): the synthesis script and
units of `flow/grade_150.mk`, the constraints file
`constraints/grade_150.sdc`, placement repair to a 0.45 ns margin with
the repair's buffer chains removed, and detailed routing from -0.4 ns on
global route estimates. The compact runs the same stages under
`build/compact/pnr/` for `DERIVATIVE=compact`, from the netlist of the
1.1 ECO's synthesis, with the settings of `flow/compact.mk`: the slot,
the layer table region with its lane strips and fill, a placement
density of 0.70 without padding, placement repair to a 0.55 ns margin
and detailed routing from -0.20 ns on global route estimates. Every
stage of a derivative also takes its settings file as an input. The
low-power implementation runs them under `build/lp/pnr/` for
`DERIVATIVE=lp`, from its own synthesis of the patched sources with
1.1's settings, with the settings of `flow/lp.mk` (specification 13.8).
`make compact-congestion-image` draws the global route congestion map of
a level for its run record.

The own checks are listed below, each with its make target. Each one was
seen to fail on a broken input (doc/verification.rst sections 7, 9 and 11).
`make eco-checks` runs them all on the 1.1 layout, `make g150-checks`
on the grade's, with the grade's clock budgets and the pin check,
`make compact-checks` on the compact's, with its own clock budgets, site
list and utilization ceilings, `make lp-checks` on the low-power
block's, with 1.0's clock budgets, its own site list, the pin check and
the count check, and `make mbist-checks` on revision 1.2's, the same with
its own site list, its utilization ceilings, the four-state simulation
of revision 1.2 and the reset capture check.

| Target          | Check                                                          |
|-----------------|----------------------------------------------------------------|
| `scan-sim`      | a pattern shifted through all 16 scan chains and read back     |
| `xcheck-sim`    | four-state Icarus simulation, no control output unknown after reset |
| `slice-check`   | every sliced register within 5 um of its scripted site, site list equal to the committed reference |
| `clock-check`   | clock skew and insertion at each corner and mode against the budgets of the specification (section 9.2, for the grade section 11.4 with the SRAM read skew of each bank, for the compact section 12.8), and the port slack for the chip's residual |
| `final-targets` | outline, utilization, macros, keep-outs, pins, layers, supplies, scan chains |
| `pin-check`     | the grade, the low-power block and revision 1.2: pin and supply tables equal to those of the 1.1 LEF |
| `count-check`   | the low-power block and revision 1.2: macro writes and reads per bank and clock edges per gate on the workload, RTL and final netlist, against the model and revision 1.1 in lock step (the self-test's gate at zero edges) |
| `reset-check`   | revision 1.2: a register that the other domain's reset clears feeds one register at most, and no reset pin reaches a data pin (tests/crossings/reset_capture.tcl; in the CI lane on the placed block) |

The SDC sets no slew limit on clock paths, so the project has no clock
slew script; sign-off judges the clock-pin slew. The block is flat, so
flat timing across a hierarchy does not apply. `make clock-diagnosis`
writes where the tree's insertion and skew come from, at slow and fast
(flow/clock_diagnosis.tcl, runs/clock_tree.rst).

## Layout

| Path                  | Contents                                              |
|-----------------------|-------------------------------------------------------|
| `rtl/`                | RTL, one module per file, top `caulk_zf`              |
| `tb/`                 | self-checking testbench                               |
| `tests/`              | cases, scan, four-state, slice, clock and count checks |
| `model/`              | bit-exact reference model and case generator (Tcl)    |
| `tests/cases/`        | test inputs and expected results, written by the model |
| `constraints/`        | SDC by clock and interface, modes `func` and `shift`, the grade file `grade_150.sdc` |
| `flow/`               | ORFS synthesis settings of 1.0 and of the grade, the compact's, the low-power block's and revision 1.2's flow settings (`compact.mk`, `lp.mk`, `mbist.mk`), and the project's stages |
| `flow/slices.tcl`     | slice placement script of the bank registers          |
| `signoff/`            | sign-off configurations of the six levels, locked limits, pending list |
| `design_150.json`     | design description of the 150 MHz grade              |
| `doc/`                | specification, interface, floorplan, review, verification, integration |
| `views/`              | committed LEF and Liberty views of 1.0, of 1.1 in `views/1.1/`, of the grade in `views/150/`, of the compact in `views/compact/`, of the low-power block in `views/lp/` and of revision 1.2 in `views/mbist/` |
| `eco/`                | revision 1.1: patches, ECO stages, the 1.1 design description |
| `lp/`                 | low-power implementation: RTL patch, design description |
| `mbist/`              | revision 1.2: RTL, model, testbench and case patches, design description |
| `runs/`               | run table, records, sign-off figures and layout picture |

## State

The layouts of 1.0, 1.1, 1.3 and 1.4 carry antenna diodes at the
macros, and the project's antenna check passes at all six levels on
their development builds (section Antenna diodes at the macros). Development builds of the
low-power level (r88) and the 150 MHz grade (r89) gave SIGNOFF PASS in
recorded runs, and every own check passed; the recorded run of 1.1 on
r85's ECO (r91) gave SIGNOFF PASS and its own checks but the antenna
check (run in r85) passed; revision 1.2, rebuilt (r90, its views equal
to the committed ones), passed 30 checks in its recorded run and failed
only `record`, because signoff/pending still held the row for its
missing recorded run, which is now removed; 1.0 and the compact (r85) passed
every check but the views check, which passes with their views
committed. `make signoff` from a clean checkout (r92) built all six
levels equal to those development builds byte for byte; 1.0 passed its
recorded run, its own checks and its release run (r93) there, and the
grade its recorded run, its own checks and its release run (r94), but
r92 was stopped at the session's end before
the other levels' recorded runs had ended. The target needs about 9
hours, longer than a working session (section Antenna diodes at the
macros). None of the layouts with the diodes is released. The release
sections below describe the released layouts.

Release 1.4 stands at commit 0a6a48b (its build equal to that of
1f432e2), release 1.3 at commit 9aaa90b, release 1.2 at commit d52ea17,
release 1.1 at commit 6266a7f and release 1.0 at commit 4395ba6, all five
signed off (see the release sections). Every level before revision 1.2
carries the register port's reset hazard listed among 1.0's open items.
Release 1.5 (revision 1.2, level `caulk_zf_mbist`, with the mends of
review rows M11 to M13) is built and judged on a development build but
not signed off: its release build, `make signoff` of all six levels from
a clean checkout with the six release runs, was started twice (runs r72
at commit 00c12e8 and r73 at commit 9c40233) and stopped before its end
both times; in r73 the five released levels passed their recorded and
release runs, and revision 1.2's recorded run had not ended. Revision
1.2's figures are now recorded from the development build of r90, so
signoff/pending is empty; release 1.5 still needs the release build and
its release runs. The design
review table (doc/design_review.rst) gives the state of each finding.
