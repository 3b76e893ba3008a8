# Caulk-ZF

Caulk-ZF is the Hough-transform z-finder of a drift-chamber Level-1 track
trigger. It takes a 2D track with up to eight stereo hits, votes every hit
into a histogram of z0 against cot θ held in eight two-port SRAMs, finds
the peak, refits a line through the nearest candidates and returns z0 and
cot θ. The block is hardened flat on IHP SG13G2 as the level `caulk_zf`,
with the compute clock `clk` at 137 MHz and the register port on its own
clock `cfg_clk`. The chip carries four copies, one for each azimuthal
quadrant.

![Routed block, run r12](runs/layout_r12_small.png)

The picture shows the routed block of run r12: the SRAM rows along the
long edges, the register port and clock entry at the west edge, and the
logic in the band between, widest in the centre.

## Release 1.0

Release 1.0 is commit 4395ba6 (tag `v1.0`). From a clean checkout of that
commit, `make signoff` (run r13) gave SIGNOFF PASS with all 30 applicable
checks, the lock check included, and every own check passed; the release
run `signoff run signoff/caulk_zf.toml --release` on that build (run r14)
gave SIGNOFF PASS with 31 checks and nothing pending
(runs/release_r13.rst). r13 rebuilt the block of run r12 byte for byte,
so the figures below, which name r12, are r13's too. signoff/pending is
empty. After 4395ba6, commit ba0316f moved repeated flow code into
procedures with no change in function; `make signoff` from a clean
checkout of it (run r15) gave SIGNOFF PASS and the same build byte for
byte. The other later commits change only records and documents.

Closed:

- the specification with the planned size, the outline, the timing
  budget and the clock tree budgets (doc/plan.rst), the interface
  specification, the floorplan, the review table with the state of every
  finding, the verification plan and the integration notes;
- the RTL (frozen), the testbench with every run passing, coverage and
  mutants;
- the constraints by mode, the flow to GDS with the routed ECO stage, the
  hand-off views by mode and corner, and the own checks.

Open:

- the cell count of the requirements' first estimate, about 31,000, is
  not met: the specification now plans about 42,600 synthesized cells, and
  the block has 41,634 logic cells (runs/lane_count.rst);
- three mutant survivors of the control logic, reasoned in
  doc/verification.rst section 6;
- no pattern generation or fault simulation was run for the scan chains
  (doc/integration.rst section 7);
- the kit's extra DRC rules are left out by the release run at this size;
  r13 ran them on the same layout and they passed.

The hand-off set and the targets that build it:

| Item                                   | Make target  | Where |
|----------------------------------------|--------------|-------|
| GDS                                    | `make views` | `build/views/caulk_zf.gds` |
| Abstract LEF                           | `make views` | `build/views/caulk_zf.lef`, committed in `views/` |
| Liberty, func at slow, typical, fast   | `make views` | `build/views/caulk_zf_func_{slow,typ,fast}.lib`, committed in `views/` |
| Liberty, shift at slow and fast        | `make views` | `build/views/caulk_zf_shift_{slow,fast}.lib`, committed in `views/` |
| Routed netlist                         | `make views` | `build/views/caulk_zf.v` |
| SPEF at slow, typical, fast            | `make views` | `build/views/caulk_zf_{slow,typ,fast}.spef` |
| SDC of each mode                       | `make views` | `build/views/caulk_zf_func.sdc`, `caulk_zf_shift.sdc` |
| Slice placement script                 | none         | `flow/slices.tcl` |
| Pin and supply tables                  | `make pin-table` | `doc/pins.rst`, from the committed LEF |

`make signoff` builds all of them from a clean checkout, with the sign-off
run and the own checks. doc/integration.rst gives the chip team the pins,
supplies, IR-drop shares, power per mode, views by mode and corner, clock
insertion and test.

## Targets and results

The targets of the specification are compared with the measured results
in the table below. Figures are sign-off's and the own checks' of run r12
(commit 06c140e), which r13 (commit 4395ba6) repeated exactly, unless
another run is named.

| Target                          | Specification       | Measured                          | Run |
|---------------------------------|---------------------|-----------------------------------|-----|
| Track interval, eight hits      | 192 cycles at most  | 136 cycles on RTL, synthesized and final netlist | r12 |
| Latency of a lone track         | 288 cycles at most  | 220 cycles on RTL, synthesized and final netlist | r12 |
| `clk` setup at 7.30 ns, slow    | slack 0 or more     | +0.497 ns (func), +2.448 ns (shift) | r12 |
| Hold, every corner              | slack 0 or more     | +0.062 ns (fast)                  | r12 |
| Clock-pin slew, typical         | 150 ps at most      | 135 ps                            | r12 |
| `clk` skew, slow / typ / fast   | 0.39 / 0.25 / 0.17 ns (spec. 9.2) | 0.333 / 0.202 / 0.136 ns | r12 |
| `clk` insertion, latest         | 3.85 / 2.40 / 1.65 ns (spec. 9.2) | 3.00 / 1.90 / 1.27 ns | r12 |
| Port slack for the chip's residual | 15% of the insertion | hold 0.376 ns at fast (0.191 needed) | r12 |
| Size                            | about 42,600 synthesized cells (spec. 1) | 44,446 synthesized, 41,634 logic cells, 53,913 placed | r12 |
| Vote lanes                      | 8 planned, 4 lowest | 8                                 | r02 |
| Outline                         | 4:1, 52% start, at most 2,263,160 um2 | 3008.64 x 752.22 um (2,263,159 um2), 52.7% at the floorplan, 64.1% after routing | r12 |
| Sliced register to its site     | 5 um at most        | 0 um for all 872, site list reproduced | r12 |
| Mutants caught                  | 85% and 70%         | 100% and 85% (3 survivors listed in doc/verification.rst) | r12 |
| Coverage, lines and branches    | 90%                 | 99.7% and 98.7%                   | r12 |
| Static IR drop per rail         | 2% at most          | 0.090% VDD, 0.092% VSS (ideal supplies at the TopMetal1 pins) | r12 |
| Power, func workload, typical   | none set            | 49.25 mW; shift 39.5 mW (estimate) | r12 |
| DRC, LVS, antenna               | clean               | clean                             | r12 |
| Sign-off                        | SIGNOFF PASS        | SIGNOFF PASS (`make signoff`), SIGNOFF PASS (`--release`) | r13, r14 |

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
(`make final`), writes the hand-off views (`make views`) and the scan
shift power estimate (`make power-shift`), runs `signoff run
signoff/caulk_zf.toml --record` and then the project's own checks (`make
checks`). It fails if sign-off or any own check fails, after all of them
have run. It took 70 minutes on 8 threads (r12).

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
| `clock-check`   | clock skew and insertion at each corner and mode against the budgets of the specification (section 9.2), and the port slack for the chip's residual |
| `final-targets` | outline, utilization, macros, keep-outs, pins, layers, supplies, scan chains |

The SDC sets no slew limit on clock paths, so the project has no clock
slew script; sign-off judges the clock-pin slew. The block is flat, so
flat timing across a hierarchy does not apply. `make clock-diagnosis`
writes where the tree's insertion and skew come from, at slow and fast
(flow/clock_diagnosis.tcl, runs/clock_tree.rst).

## Hand-off

`make views` writes the hand-off set of the release section to
`build/views/`, each timing view in a session of its own mode and corner.
The LEF and the five Liberty views of run r12 are committed under
`views/`, and sign-off's `rebuilt` check holds each new build to them.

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

Release 1.0 stands at commit 4395ba6, signed off (see the release
section). The design review table (doc/design_review.rst) gives the state
of each finding. signoff/pending is empty.
