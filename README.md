# Grignal-OCMP

`ocmp` is the threshold and mobility compensator of one 480-column slice of a
4K 120 Hz WRGB OLED timing controller. It takes one pixel a cycle, turns each
subpixel's 12-bit linear drive code into a 10-bit source-driver code as Vth plus
gain times the square root of the code, and refines Vth and gain from sense
samples by recursive least squares. Parameters live in DRAM as tiles and are
staged in twelve 256x64 SRAMs. The block is built in IHP SG13G2 for 137.5 MHz
at the slow corner (1.08 V, 125 C).

The design is **not signed off**. The open items are listed in
`signoff/pending` and below.

![layout](runs/layout.png)

## Targets and results

TARGETS_TABLE

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the lock, the design description and the
testbench (`signoff run signoff/ocmp.toml --only lock,design,bench`), the
layout flow through global placement with its constraint and supply checks,
the equivalence check of that netlist against the RTL, the early sign-off on
the placed DEF, and the floorplan and scan check with its negative case.

Other targets:

| target | what it does |
|---|---|
| `make unit` | unit benches of every unit, in Verilator and in the four-state simulator |
| `make synth` | synthesis and the cell count by unit |
| `make place` | floorplan, scan swap, grid and placement |
| `make layout` | clock tree, routing, fill, GDS |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the project's own checks |
| `make handoff` | the integrator's views |

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, Yosys,
Verilator, KLayout and the installed `signoff` command. Synthesis, place and
route, simulation and the equivalence check run on the team's own tools, which
`tools/README.rst` lists with their versions and the step each one runs.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the plan: sizes, pipeline, floorplan, clock tree, grid, scan |
| `doc/interface.rst` | ports, registers, DRAM layout, resets and the outcome of every meeting |
| `doc/units.rst` | signals between the units |
| `doc/clocking.rst` | root gates, stagger, reset synchronizers |
| `doc/model_inversion.rst`, `doc/model_update.rst` | the reference model and its word lengths |
| `doc/mbist.rst` | memory BIST |
| `doc/verification.rst` | testbench runs and what they cover |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | notes for the chip integrator |
| `runs/` | the run table and a record of each run that decided something |
