# Caulk-ZF

Caulk-ZF is the Hough-transform z-finder of a drift-chamber Level-1 track
trigger. It takes a 2D track with up to eight stereo hits, votes every hit
into a histogram of z0 against cot θ held in eight two-port SRAMs, finds
the peak, refits a line through the nearest candidates and returns z0 and
cot θ. The block is hardened flat on IHP SG13G2 as the level `caulk_zf`,
with the compute clock `clk` at 137 MHz and the register port on its own
clock `cfg_clk`. The chip carries four copies, one for each azimuthal
quadrant.

![Routed block, run r09](runs/layout_r09_small.png)

The picture shows the routed block of run r09: the SRAM rows along the
long edges, the register port and clock entry at the west edge, and the
logic in the band between, widest in the centre.

The block is signed off. `make signoff` from a clean checkout (run r09,
commit f8a7991) gave SIGNOFF PASS in both modes at every corner, and every
own check of the project passed. A second clean build (r10, e5d8098) gave
the same figures and also passed the check of the committed views.
signoff/pending is empty.

## Targets and results

The targets of the specification are compared with the measured results
in the table below. Sign-off figures are from run r09
(runs/signoff_r09.rst, runs/signoff.csv).

| Target                          | Specification       | Measured                          | Run, commit      |
|---------------------------------|---------------------|-----------------------------------|------------------|
| Track interval, eight hits      | 192 cycles at most  | 136 cycles on RTL, synthesized and final netlist | r09, f8a7991 |
| Latency of a lone track         | 288 cycles at most  | 220 cycles on RTL, synthesized and final netlist | r09, f8a7991 |
| `clk` setup at 7.30 ns, slow    | slack 0 or more     | +0.507 ns (func), +2.602 ns (shift) | r09, f8a7991   |
| Hold, every corner              | slack 0 or more     | +0.057 ns (fast)                  | r09, f8a7991     |
| Clock-pin slew, typical         | 150 ps at most      | 118 ps                            | r09, f8a7991     |
| Clock skew and insertion        | project limits (doc/verification.rst 7) | clk skew 0.507 ns, insertion 3.39 ns at slow | r09, f8a7991 |
| Cells                           | about 31,000        | 41,634 logic cells of 44,446 synthesized, 54,353 placed | r09, f8a7991 |
| Vote lanes                      | 8 planned, 4 lowest | 8                                 | r02              |
| Outline                         | 4:1, 52% start      | 3008.64 x 752.22 um, 52.7% at the floorplan, 64.3% after routing | r09, f8a7991 |
| Sliced register to its site     | 5 um at most        | 0 um for all 872, site list reproduced | r09, f8a7991 |
| Mutants caught                  | 85% and 70%         | 100% and 85% (3 survivors listed in doc/verification.rst) | r09, f8a7991 |
| Coverage, lines and branches    | 90%                 | 99.7% and 98.7%                   | r09, f8a7991     |
| Static IR drop per rail         | 2% at most          | 0.093% (ideal supplies at the TopMetal1 pins) | r09, f8a7991 |
| Power, workload at 7.30 ns      | none set            | 50.6 mW                           | r09, f8a7991     |
| DRC, LVS, antenna               | clean               | clean                             | r09, f8a7991     |
| Sign-off                        | SIGNOFF PASS        | SIGNOFF PASS                      | r09, f8a7991     |

The cell count stands well above the 31,000 of the specification at
either lane count (runs/lane_count.rst). Four lanes would come nearer,
but cannot meet the track interval of 192 cycles (200 measured), so the
block keeps eight.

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
`signoff`, a tool the project needs, configured in
`signoff/caulk_zf.toml` with the locked limits in
`signoff/caulk_zf.limits.toml`. Only its verdict SIGNOFF PASS counts as
signed off.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/caulk_zf.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through
placement (`make place`), `signoff run --early` on the placed database and
the floorplan and scan target check (`make check-targets`). It takes about
7 minutes on 8 threads.

The sign-off build is:

    make signoff

It removes every build result, runs the flow from synthesis to GDS
(`make final`), writes the hand-off views (`make views`), runs `signoff
run signoff/caulk_zf.toml --record` and then the project's own checks
(`make checks`). It fails if sign-off or any own check fails, after all of
them have run. It took about 70 minutes on 8 threads.

Each stage of the flow saves a database under `build/pnr/` and is redone
only when the content of its inputs changes. The stages are `synth`,
`floorplan`, `scan`, `pdn`, `slices`, `gpl`, `place`, `cts`, `grt`,
`route`, `eco` (hold, slew and clock leaf repair on the extracted routed
layout, then a new route) and `final` (database, extracted SPEF, GDS and
the layout picture).

The own checks are listed below, each with its make target. Each one was
seen to fail on a broken input (doc/verification.rst section 7).

| Target          | Check                                                          |
|-----------------|----------------------------------------------------------------|
| `scan-sim`      | a pattern shifted through all 16 scan chains and read back     |
| `xcheck-sim`    | four-state Icarus simulation, no control output unknown after reset |
| `slice-check`   | every sliced register within 5 um of its scripted site, site list equal to the committed reference |
| `clock-check`   | clock skew and insertion delay at each corner and mode         |
| `final-targets` | outline, utilization, macros, keep-outs, pins, layers, supplies, scan chains |

The SDC sets no slew limit on clock paths, so the project has no clock
slew script; sign-off judges the clock-pin slew. The block is flat, so
flat timing across a hierarchy does not apply.

## Hand-off

`make views` writes the hand-off set to `build/views/`: the GDS, the
abstract LEF, a Liberty timing view and an extracted SPEF for each of the
slow, typical and fast corners (each written in a session of its own
corner), the routed netlist and the SDC as read. The slice placement
script is `flow/slices.tcl`. The LEF and the three Liberty views of run
r09 are committed under `views/`, and sign-off's `rebuilt` check holds
each new build to them. doc/integration.rst gives the rules for the chip
top.

## Layout

| Path                  | Contents                                              |
|-----------------------|-------------------------------------------------------|
| `rtl/`                | RTL, one module per file, top `caulk_zf`              |
| `tb/`                 | self-checking testbench                               |
| `tests/`              | cases, scan, four-state, slice and clock checks        |
| `model/`              | bit-exact reference model and case generator (Tcl)    |
| `tests/cases/`        | test inputs and expected results, written by the model |
| `constraints/`        | SDC by clock and interface, modes `func` and `shift`  |
| `flow/`               | ORFS synthesis settings and the project's stages       |
| `flow/slices.tcl`     | slice placement script of the bank registers          |
| `signoff/`            | sign-off configuration, locked limits, pending list   |
| `doc/`                | specification, interface, floorplan, review, verification, integration |
| `views/`              | committed LEF and Liberty views of the signed-off block |
| `runs/`               | run table, records, sign-off figures and layout picture |

## State

Closed: the specification, interface and review documents, the reference
model and its cases, the RTL (frozen), the testbench with every run
passing, mutants and coverage, the constraints, the flow through routing,
ECO and GDS, the hand-off views, the own checks and the sign-off build
with SIGNOFF PASS. The design review table (doc/design_review.rst) gives
the state of each finding.

Open: the cell count stays above the specification's 31,000 (see above).
The locked limits allow 62,000 cells, twice the specification's figure.
