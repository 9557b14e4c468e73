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

Figures come from the run named in the last column; the runs are recorded
in `runs/`. Run r07 is the layout of commit 1f49c51's RTL (the current RTL)
and its whole sign-off run.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clock at the slow corner, 1.08 V, 125 C | 7.272 ns, setup slack >= 0 | -0.114 ns on 2 of 21,258 endpoints (into SRAM address pins) | r07 sign-off |
| hold, every mode, slow and fast corners | >= 0 | +0.047 ns | r07 sign-off |
| pixel latency | <= 12 cycles | 11 | bench, CI on ac8af4d |
| pixel stalls in the sustained run | 0 | 0 | bench, CI on ac8af4d |
| batch retire time in the sustained run | <= 2,000 cycles | 1,440 (1,407 to 1,475 over 40 seeds) | bench, CI on ac8af4d |
| static IR drop, sustained run | <= 1.6% per net | 0.45% VDD, 0.47% VSS at 89.2 mW | r07 sign-off |
| clock insertion delay | <= 3.0 ns | 2.50 ns (sign-off figure), registers 2.33 to 2.57 ns at the slow corner | r07 sign-off and layout |
| register skew | <= 0.6 ns | 0.350 ns | r07 sign-off |
| SRAM clock ahead of registers | about 0.8 ns slow | 0.66 to 0.81 ns slow, 0.28 to 0.35 ns fast | r06 layout |
| hold buffers | < 8% of cell area | 0.37% after the tree | r07 layout |
| scan chains balanced | within 10% | 16 chains of 633 or 634 flops, groups of 2,533 or 2,532 | r07 layout |
| utilization (cells and macros over core, routed) | 53% | 51.24% (die 2,695.68 x 1,818.18 um) | r07 sign-off |
| logic cells | planned 32,000, lock ceiling 64,000 | 60,408 with one update lane | synthesis, CI on ac8af4d |
| DRC, LVS | clean | clean | r07 sign-off |
| memory BIST on the final netlist | passes | passes (bench run bist, gate-level) | r07 sign-off |
| idle standard-cell power, own script | <= 15% | 8.40% (7.13 of 84.85 mW) | r06 layout |
| shift-run IR drop, own script | <= 1.6% | 0.109% VDD, 0.115% VSS | r06 layout |
| flops clocked on one shift edge, own scan flush | a quarter within one flop | 10,402 on the first edge after reset, 2,600 or 2,601 after; open | r06 layout |
| coverage of the RTL by the bench | 90% lines and branches | 98.7% lines, 94.6% branches | sign-off coverage on 35c4057 |

The sign-off verdict and every open item are in `signoff/pending` and the
record of run r07.

## RTL freeze

The RTL is frozen from this commit on. The bench covers 98.7% of its lines
and 94.6% of its branches, and CI runs coverage on every landing. A later RTL
change needs a reason from a report, a review or a failing test. Two such
reasons are open: in run r07, 18 registers of the update lane's skip pipeline
differ from the RTL, and the scan flush shows every flop clocked on the first
shift edge after reset. Mutants: 27 of 30 caught over all modules and 14 of 20 in
control logic.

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
