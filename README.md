# Caulk-ZF

Caulk-ZF is the Hough-transform z-finder of a drift-chamber Level-1 track
trigger. It takes a 2D track with up to eight stereo hits, votes every hit
into a histogram of z0 against cot θ held in eight two-port SRAMs, finds
the peak, refits a line through the nearest candidates and returns z0 and
cot θ. The block is hardened flat on IHP SG13G2 as the level `caulk_zf`,
with the compute clock `clk` at 137 MHz and the register port on its own
clock `cfg_clk`. The chip carries four copies, one for each azimuthal
quadrant.

![Placed block, run r04](runs/place_r04_small.png)

The picture shows the placed block of run r04: the SRAM rows along the
long edges, the bit-sliced bank registers (green) in front of their pins,
and the logic in the band between.

The design is not signed off. The first routed layout (run r05) passed
DRC, LVS, routing, antenna, gate-level simulation, equivalence and IR
drop, and missed setup on one register port crossing and the port
buffers. The second (r06) fixed both, but the register read through the
layer table still misses setup by 1.39 ns, with one hold endpoint, two
slew pins and one antenna net. signoff/pending lists each miss.

## Targets and results

The targets of the specification are compared with the measured results
in the table below. Cycle counts come from the testbench on the RTL, and
sign-off figures from run r05 (runs/first_full_pass.rst).

| Target                          | Specification       | Measured                          | Run, commit      |
|---------------------------------|---------------------|-----------------------------------|------------------|
| Track interval, eight hits      | 192 cycles at most  | 136 cycles (RTL)                  | bench, aa3fd16   |
| Latency of a lone track         | 288 cycles at most  | 220 cycles (RTL)                  | bench, aa3fd16   |
| `clk` setup at 7.30 ns, slow    | slack 0 or more     | -1.389 ns at sign-off, register read through the layer table | r06, 67c594e |
| Hold, every corner              | slack 0 or more     | -0.057 ns at sign-off, one endpoint (+0.051 ns in r05) | r06, 67c594e |
| Cells                           | about 31,000        | 39,693 logic cells of 42,576 synthesized, 46,993 placed | sign-off size, aa3fd16; r04 |
| Vote lanes                      | 8 planned, 4 lowest | 8                                 | r02              |
| Outline                         | 4:1, 52% start      | 3008.64 x 752.22 um, 52.0%        | r04, aa3fd16     |
| Mutants caught                  | 85% and 70%         | 30 of 30, 17 of 20 (3 survivors listed in doc/verification.rst) | CI, fd763c6 |
| Coverage, lines and branches    | 90%                 | 99.7% and 98.6%                   | CI, fd763c6      |
| Static IR drop per rail         | 2% at most          | 0.11% (ideal supplies at the TopMetal1 pins) | r05, aa3fd16 |
| Power, workload at 7.30 ns      | none set            | 50.4 mW                           | r05, aa3fd16     |
| DRC, LVS, antenna               | clean               | clean                             | r05, aa3fd16     |
| Sliced register to its site     | 5 um at most        | 0 um after placement; not measured after routing | r04 |
| Sign-off                        | SIGNOFF PASS        | not passed: slack, electrical and antenna in r06, listed in signoff/pending | r06 |

The cell count stands well above the 31,000 of the specification at
either lane count (runs/lane_count.rst). Four lanes would come nearer,
but cannot meet the track interval of 192 cycles (200 measured), so the
block keeps eight.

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

Each stage of the flow saves a database under `build/pnr/` and is redone
only when the content of its inputs changes. The stages are `synth`,
`floorplan`, `scan`, `pdn`, `slices`, `gpl`, `place`, `cts`, `grt`,
`route` and `final` (database and GDS). `make scan-sim` shifts a pattern
through every scan chain of the netlist and `make xcheck-sim` runs the
four-state simulation after reset, both on the placed database by default
(`SIM_ODB=build/pnr/6_final.odb` for the final one). `make views` writes
the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC); it has run for the slow corner on the database of r05.

## Layout

| Path                  | Contents                                              |
|-----------------------|-------------------------------------------------------|
| `rtl/`                | RTL, one module per file, top `caulk_zf`              |
| `tb/`                 | self-checking testbench                               |
| `model/`              | bit-exact reference model and case generator (Tcl)    |
| `tests/cases/`        | test inputs and expected results, written by the model |
| `constraints/`        | SDC by clock and interface, modes `func` and `shift`  |
| `flow/`               | ORFS synthesis settings and the project's stages       |
| `flow/slices.tcl`     | slice placement script of the bank registers          |
| `signoff/`            | sign-off configuration and locked limits              |
| `doc/`                | specification, interface, floorplan, review, verification, integration |
| `runs/`               | run table and records                                 |

## State

Closed: the specification, interface and review documents, the reference
model and its cases, the full RTL, the testbench with every run passing,
mutants and coverage, the constraints, the flow through routing and GDS,
and the scan shift and four-state simulations on the placed netlist.

Open: the register read path through the layer table and the other
misses of r06, one complete sign-off run recorded in runs/signoff.csv, the slice check after
routing, the hand-off views (LEF, Liberty, SPEF), the scan shift and
four-state simulations on the final netlist, and RTL freeze. The design review table
(doc/design_review.rst) gives the state of each finding.
