# Caulk-ZF

Caulk-ZF is the Hough-transform z-finder of a drift-chamber Level-1 track
trigger. It takes a 2D track with up to eight stereo hits, votes every hit
into a histogram of z0 against cot θ held in eight two-port SRAMs, finds
the peak, refits a line through the nearest candidates and returns z0 and
cot θ. The block is hardened flat on IHP SG13G2 as the level `caulk_zf`,
with the compute clock `clk` at 137 MHz and the register port on its own
clock `cfg_clk`. The chip carries four copies, one for each azimuthal
quadrant.

The design is not signed off yet. The layout picture is added with the
first routed build.

## Targets and results

The targets of the specification are compared with the measured results
in the table below. The cycle counts come from the testbench on the RTL.

| Target                          | Specification       | Measured          |
|---------------------------------|---------------------|-------------------|
| `clk` period, slow corner       | 7.30 ns             | not yet measured  |
| `cfg_clk` period                | 20.0 ns             | not yet measured  |
| Track interval, eight hits      | 192 cycles at most  | 136 cycles (RTL)  |
| Latency of a lone track         | 288 cycles at most  | 218 cycles (RTL)  |
| Cells as placed                 | about 31,000        | not yet measured  |
| Outline                         | 4:1                 | not yet measured  |
| Static IR drop per rail         | 2% at most          | not yet measured  |
| Sliced register to its site     | 5 um at most        | not yet measured  |
| Sign-off                        | SIGNOFF PASS        | not yet run       |

## Tools

The build uses the tools of the chip machine as installed: Yosys with
`read_slang`, Verilator 5, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Tcl 8.6 and the IHP SG13G2
PDK (`$PDK_ROOT/ihp-sg13g2`). Sign-off is the installed command
`signoff`, configured in `signoff/caulk_zf.toml`.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the locked limits, the design description and every testbench
run with `signoff run signoff/caulk_zf.toml --only lock,design,bench`,
runs the flow through global placement, holds the placed design to its
constraints with `signoff run --early` and checks the floorplan and scan
targets.

The constraints are in `constraints/`, by clock and interface.
`constraints/func.sdc` and `constraints/shift.sdc` give the two modes, and
the flow reads `constraints/caulk_zf.sdc`, which leaves `scan_en` and
`test_mode` free.
