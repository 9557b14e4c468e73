# Grignal-OCMP

`ocmp` is the threshold and mobility compensator of one 480-column slice of a
4K 120 Hz WRGB OLED timing controller. It takes one pixel a cycle, turns each
subpixel's 12-bit linear drive code into a 10-bit source-driver code as Vth plus
gain times the square root of the code, and refines Vth and gain from sense
samples by recursive least squares. Parameters live in DRAM as tiles and are
staged in twelve 256x64 SRAMs. The block is built in IHP SG13G2 for 137.5 MHz
at the slow corner (1.08 V, 125 C).

**Release 1.0.** The block is signed off: on run r11's layout the whole
sign-off run gives SIGNOFF PASS (`--record`, commit 7ad2b9c), and the release
run `signoff run signoff/ocmp.toml --release` gives SIGNOFF PASS on commit
5a972bb, with `signoff/pending` empty (`runs/release_excerpt.txt`). The
project's own checks on the same layout are listed below with their results.

![ocmp by unit, run r11](runs/units.png)

The picture shows run r11's layout: the twelve SRAMs in the four corners, the
logic channels between the macro rows, and the placed cells coloured by unit
(`make unit-picture`).

## Targets and results

Every figure below comes from run r11, the layout of commit b758bc9 built with
`make layout` and `make handoff`, signed off by `signoff run
signoff/ocmp.toml --record` on commit 7ad2b9c, with the project's own checks on
the same layout. The runs are recorded in `runs/`.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| clock at the slow corner, 1.08 V, 125 C | 7.272 ns, setup slack >= 0 | +0.208 ns (func and mbist); capture +3.405, shift +4.512 | sign-off |
| setup and hold in every mode at the slow, typical and fast corners | slack >= 0 with 5% derates | setup +0.208 ns, hold +0.105 ns worst (fast corner); typical +1.399 / +0.182 ns | sign-off |
| pixel latency | <= 12 cycles | 11 | sign-off bench |
| pixel stalls in the sustained run | 0 | 0 | sign-off bench |
| batch retire time in the sustained run | <= 2,000 cycles | 1,440 | sign-off bench |
| cells | lock ceiling 64,000 (32,000 planned) | 60,415 synthesized (56,454 logic), 78,930 placed with the tree, repair, fill-free | sign-off size |
| die area | <= 4,760,000 um2 | 4,743,333 um2 (2,652.96 x 1,787.94 um) | sign-off goals |
| utilization (cells and macros over core, routed) | 53.0% +/- 0.5% | 53.45% | own utilization, sign-off 53.45% |
| static IR drop, sustained run | <= 1.6% per net | 0.479% at 90.1 mW | sign-off ir |
| shift-run IR drop at 1.25 times its power | <= 2% per rail | 0.126% VDD, 0.130% VSS at 1.25 x 17.8 mW; maps and pictures of both workloads in the hand-off | own shift_ir on sign-off's parasitics |
| clock insertion delay, slow | <= 3.0 ns | 2.758 ns (own, every mode); sign-off 2.67 ns | own clock_tree on sign-off's parasitics |
| register skew, slow | <= 0.6 ns | 0.321 ns (own); sign-off 0.321 ns | own clock_tree on sign-off's parasitics |
| clock slew at the clock pins, typical | <= 150 ps | 70.8 ps | sign-off clocks |
| slew, capacitance, fanout | kit and SDC limits | met (37 of 37 items) | sign-off electrical |
| hold buffers | < 8% of cell area | 1.73% | own hold_buffers |
| scan chains balanced | within 10% | 16 chains, 1 flop apart (0.16%); groups 2,536, 2,536, 2,535, 2,535 | own chain_balance |
| flops clocked on one shift or capture edge, from reset | a quarter within one flop | 2,535 or 2,536 on every shift edge, the first included; 2,536 on a capture edge | own scan_shift |
| control outputs after reset, four-state | none unknown | none unknown 2 cycles after the resets fall | own reset_x |
| memory BIST on the final netlist | passes | passes | own bist_netlist; sign-off gatesim |
| idle standard-cell power | <= 15% of full load | 8.33% (7.00 of 84.04 mW, typical corner) | own idle_power on sign-off's parasitics |
| hand-off abstracts against the flat block | within 5 ps a port | within 4.6 ps over 621 ports, three modes, three corners | own handoff_agreement |
| DRC, LVS, antennas | clean | clean | sign-off |
| coverage of the RTL by the bench | 90% lines and branches | 98.67% lines, 94.68% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 14 of 20 | sign-off mutants |

## What is closed and what is open

Closed in this stop, each with a record in `runs/`: the outline at 53%
(r08), the first shift edge after reset (r08), the SRAM input paths and the
scan enable tree (r09), and the last setup, clock-slew and load misses by an
ECO stage on the routed database (r10, r11). `runs/signoff.csv` holds the
figures of r11's run.

Open or not run, with the reason:

- `make signoff` from a clean checkout of commit b4e06b4, with an empty build
  folder, rebuilt the layout and views, and its sign-off run passed 30 checks,
  `record` among them (every figure within 2% of r11's), but failed `rebuilt` on
  four abstracts: the timing model writer had listed the two setup arcs of
  `tap_trst_n` in the other order, with the same values. The hand-off now
  sorts each pin's arcs (commit 1f20c2a), which makes the clean rebuild and
  r11 byte-identical; the committed views were re-sorted from r11's, and the
  clean run was not repeated. r11's sign-off and release runs read the views
  before that sort. That run's own checks were stopped after chain balance,
  utilization, hold buffers and the four-state reset had passed, because its
  testbench predates commit d175ff9; the own checks were run on r11 instead.
- Two mutants over all modules and six in control logic survive; each is
  listed with its reason in `doc/verification.rst`. No port condition stalls
  the update lane, so its stall arms are not reached.
- 101 update-lane registers are listed under `[[retimed]]`, because the RTL
  check cannot pair them in the final netlist after the layout's timing repair
  rebuilds their logic. On the synthesized netlist the check leaves none
  unmatched, and the equiv check proves the final netlist equal to it.
- The hand-off LEF has no antenna areas, and the abstracts' agreement check
  does not compare the resets (`doc/integration.rst`).
- The protocol models (`make model`) leave out enable changes, BIST drain,
  resets and skipped samples (`doc/protocol_models.rst`).


## RTL freeze

The RTL was frozen at commit 7ebf12f. Each change since then answers a report
or a failing check: the gate enables masked by `test_mode` (own scan flush,
DR-6), the decoded SRAM selects (setup into the SRAM pins, r07), the packed
update-lane side stages (the RTL check's pairing, r07 and r08) and the loop
that reads `busy` (a read past the end of a one-lane array).

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the lock, the design description and the
testbench with its mutants and coverage (`signoff run signoff/ocmp.toml
--only lock,design,bench,mutants,coverage`), the
layout flow through global placement with its constraint and supply checks,
the equivalence check of that netlist against the RTL, the early sign-off on
the placed DEF, and the floorplan and scan check with its negative case.

Other targets:

| target | what it does |
|---|---|
| `make unit` | unit benches of every unit, in Verilator and in the four-state simulator |
| `make synth` | synthesis and the cell count by unit |
| `make place` | floorplan, scan swap, grid and placement |
| `make layout` | scan chains and the scan enable tree, clock tree, routing, the ECO stage, fill, GDS |
| `make handoff` | the integrator's views (`doc/integration.rst`) |
| `make signoff` | everything from a clean checkout to GDS and the views, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` or `--release` passes on |
| `make own-checks` | the project's own checks on the layout as it stands, after a sign-off run of it |
| `make check-own-cases` | each own check on its bad inputs in `tests/cases` |
| `make model` | the Murphi models of the slot and batch protocol (needs the apt package rumur) |
| `make unit-picture` | the layout picture by unit |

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
| `doc/verification.rst` | testbench runs, what they cover, and the surviving mutants |
| `doc/protocol_models.rst` | the Murphi models of the slot and batch protocol |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | notes for the chip integrator |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `views/` | the committed hand-off LEF and Liberty abstracts of run r11 |
