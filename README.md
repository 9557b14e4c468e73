# Grignal-OCMP

`ocmp` is the threshold and mobility compensator of one 480-column slice of a
4K 120 Hz WRGB OLED timing controller. It takes one pixel a cycle, turns each
subpixel's 12-bit linear drive code into a 10-bit source-driver code as Vth plus
gain times the square root of the code, and refines Vth and gain from sense
samples by recursive least squares. Parameters live in DRAM as tiles and are
staged in twelve 256x64 SRAMs. The block is built in IHP SG13G2 for 137.5 MHz
at the slow corner (1.08 V, 125 C).

**Release 1.5 (mainline, laid out anew).** Release 1.5 is release 1.4's
RTL with one change in `batch_ctl`: a batch starts only in a cycle in which
its first sample is still at the head of the sense buffer or the port and
may start it, so a clear of CTRL.UPDATE up to that cycle discards the sample
and opens no batch, and a later clear leaves the sample to the batch (bench
run `update_start`). Run r22 lays the block out anew from the mainline on the
chip's outline of release 1.2 (`runs/r22_release_1_5.rst`). Its sign-off run
`signoff run signoff/ocmp.toml --record` gave SIGNOFF PASS with 31 checks, with setup
+0.252 ns and hold +0.101 ns, 68.87 mW and 1,211,019 um2 of standard cells
(`runs/signoff_excerpt_release_1_5.txt`). Four own checks miss their bars by
a little, and stand in `signoff/pending`, so release 1.5 is not yet signed
off: `clock_tree` (insertion delay 2.707 ns at the slow corner against
release 1.2's bar of 2.7 ns; the specification's 3.0 ns is met, and the
register skew, 0.391 ns, now meets its bar of 0.40 ns), `clock_nets` (one
clock leaf with sinks on both sides of a macro), `coupling_glitch` (one held
net at 25.7% of the supply against 25%) and `handoff_agreement` (the hold
arcs of 34 APB outputs 6 ps apart at the slow corner against 5 ps). Each
needs an ECO on the routed layout and a new sign-off run, which were not
made.

![ocmp by unit, run r22](runs/units_release_1_5.png)

The picture shows run r22's layout: the twelve SRAMs in the four corners, the
logic spread over the band and the central column, and the placed cells
coloured by unit (`make unit-picture`).

**Release 1.4 (mainline, laid out anew, not signed off).** Release 1.4 is the
mainline RTL with CLIPPED, the one-bit W1C status register at APB offset 0x034
that release 1.3 made as an ECO, and with the drain, disable and discarded
first sample behaviour that the bench runs `update_clear`, `bist_switch`,
`bist_hold` and `copy_disable` check. Run r21 laid it out
(`runs/r21_release_1_4.rst`) with the reset and held-high nets that span over
70 um routed at 1.0 um spacing. Its sign-off run gave SIGNOFF PASS with 31
checks (`runs/signoff_excerpt_release_1_4.txt`), but the own `clock_tree`
check read a register skew of 0.467 ns against the bar of 0.40 ns, so it was
never signed off. Release 1.5 replaces it.

**Release 1.3 (ECO of release 1.2, not signed off).** Release 1.3 added
CLIPPED in metal only on release 1.2's routed layout, from 24 of its spare
cells, and routed anew at 1.0 um spacing the 65 reset and held-high nets whose
crosstalk glitch bound was over 25% of the supply (run r19,
`runs/r19_clip_status_eco.rst`). Its sign-off run gave SIGNOFF PASS with 32
checks, and run r20 rebuilt it from a clean checkout of commit 4d919eb with
the same figures (`runs/r20_release_1_3_clean.rst`), but 4 of the respaced
nets stayed at 36.9% to 48.4% in the own check `coupling_glitch`, so it was
never signed off. Release 1.4's trials found the likely cause: the router
draws parts of a net with a spacing rule at the default rule where it had to
rip the net up too often; the ECO layout was not checked for it. Release 1.4
replaces release 1.3. Its patches (`eco/clip_status`), scripts
(`scripts/eco_*.py`, `flow/eco_clip_*.tcl`), configuration
(`signoff/ocmp_clip_status.toml`) and views (`views/clip_status`) stay in the
tree outside the build and CI, and run at commit 3f81f6f.

**Release 1.2 (mainline).** The code ceiling of release 1.1 is part of the
RTL, the interface and the testbench, and run r16 lays the block out anew from
the mainline (`runs/r16_release_1_2.rst`): synthesis gates the clocks of the
enable registers, the clock tree gives the SRAMs their early clock by its
structure with no delay cell, the resets have trees of their own, the outline
follows the netlist at 53%, and spare cells stand over the logic. Its sign-off
run `signoff run signoff/ocmp.toml --record` gave SIGNOFF PASS with 31 checks
(`runs/signoff_excerpt_release_1_2.txt`), and every own check passed.
Sustained-run power fell from 91.31 to 68.93 mW and standard-cell area from
1,288,420 to 1,210,433 um2 (run r16 against release 1.1's run r14). Run r17,
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 22fb10e
with an empty build folder, rebuilt run r16's layout byte for byte (GDS time
stamps aside) and its views as committed; its sign-off run gave SIGNOFF PASS
with 31 checks and the same figures (`runs/signoff_excerpt_release_1_2_clean.txt`),
and every own check passed. The release run `signoff run signoff/ocmp.toml
--release` on the same build gave SIGNOFF PASS with 32 checks, the record 19 of
19 (`runs/release_excerpt_release_1_2.txt`, `runs/r17_release_1_2_clean.rst`).
Release 1.2 is signed off at commit 22fb10e, with the views of commit 9df5122;
run r18 repeated `make signoff` from a clean checkout of commit d12bddb, which
declares it, with the same result and figures.
Global routing still ends at 10 tracks over the router's adjusted capacity,
not at none (below). Releases 1.0.1 and 1.1 are built from their own commits
(below).

![ocmp by unit, run r16](runs/units_release_1_2.png)

The picture shows run r16's layout: the twelve SRAMs in the four corners, the
logic spread over the band and the central column, and the placed cells
coloured by unit (`make unit-picture`). Release 1.0.1's layout, run r11, is
`runs/units.png`.

**Release 1.1.** Release 1.1 adds a per-color code ceiling (CODE_MAX_W, R, G
and B), made as an ECO on release 1.0's routed layout: no start cell moves, 800
cells are added and 1,346 nets are routed again. Run r14 built it with `make
eco-ceiling-signoff` on run r13's build (commit 05f7aaf), and its sign-off run
`signoff run signoff/ocmp_code_ceiling.toml --record` (commit ac0336d's views
and configuration) gave SIGNOFF PASS with 32 checks
(`runs/r14_code_ceiling_eco.rst`). Every own check passes on the ECO layout but
utilization, which is 53.74% against 53.0% +/- 0.5%, because the ECO's cells go
onto the frozen outline that release 1.0 filled to 53.45%. That miss stood in
`signoff/pending`, so release 1.1 is not signed off on it. The release run
`signoff run signoff/ocmp_code_ceiling.toml --release` on the same build, with
the record of commit cceebd5, gave SIGNOFF PASS with 33 checks, the record 18
of 18 (`runs/release_excerpt_code_ceiling.txt`). Release 1.1 is that layout
with the views under `views/code_ceiling` of commit 62d3e46.

**Release 1.0.1.** Release 1.0.1 keeps release 1.0's layout and corrects the
exceptions, views and records around it. Run r12, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit d3c6b65 with an empty
build folder, rebuilt run r11's layout byte for byte (GDS time stamps aside).
Its sign-off run gave SIGNOFF PASS with 30 checks (`runs/signoff_excerpt.txt`),
and every own check passed. The release run `signoff run signoff/ocmp.toml
--release` on the same build, with the configuration, views and record of
commit 9beedfb, gave SIGNOFF PASS with 31 checks, the record 18 of 18
(`runs/release_excerpt.txt`). Run r13 repeated `make signoff` from a clean
checkout of commit d46e8e8 with the same result and figures. Release 1.0.1 is
signed off.

## Targets and results

The figures of release 1.2 come from run r16 (`runs/r16_release_1_2.rst`),
and run r17 repeated them from a clean checkout (`runs/r17_release_1_2_clean.rst`).
Those of release 1.3 come from run r19's sign-off of the ECO layout
(`runs/r19_clip_status_eco.rst`), those of release 1.4 from run r21
(`runs/r21_release_1_4.rst`) and those of release 1.5 from run r22
(`runs/r22_release_1_5.rst`). Releases 1.0.1 and 1.1 are in runs r12 and r14.

| target (the specification's) | limit | release 1.2 (r16) | release 1.3 (r19) | release 1.4 (r21) | release 1.5 (r22) | from |
| --- | --- | --- | --- | --- | --- | --- |
| clock at the slow corner, 1.08 V, 125 C | 7.272 ns, setup slack >= 0 | +0.155 ns (func, capture), mbist +0.416; shift +1.336 | +0.282 ns (func, capture), mbist +0.385; shift +1.357 | +0.389 ns (func, mbist, capture); shift +1.766 | +0.252 ns (func, capture), mbist +0.263; shift +1.614 | sign-off |
| setup and hold in every mode at the slow, typical and fast corners | slack >= 0 with 5% derates | setup +0.155 ns, hold +0.085 ns worst (fast corner); typical +1.589 / +0.160 ns | setup +0.282 ns, hold +0.084 ns worst (fast corner); typical +1.589 / +0.158 ns | setup +0.389 ns, hold +0.095 ns worst (fast corner); typical +1.549 / +0.175 ns | setup +0.252 ns, hold +0.101 ns worst (fast corner); typical +1.501 / +0.184 ns | sign-off |
| shift-mode hold | slack >= 0 | +0.090 ns worst (fast corner) | +0.090 ns worst (fast corner) | +0.100 ns worst (fast corner) | +0.105 ns worst (fast corner) | sign-off |
| pixel latency | <= 12 cycles | 11 | 11 | 11 | 11 | sign-off bench |
| pixel stalls in the sustained run | 0 | 0 | 0 | 0 | 0 | sign-off bench |
| batch retire time in the sustained run | <= 2,000 cycles | 1,440 | 1,440 | 1,440 | 1,440 | sign-off bench |
| cells | lock ceiling 64,000 (32,000 planned) | 47,891 synthesized, 67,918 placed with the tree, repair and spares, fill-free | 47,679 in the copy's synthesis, 67,918 placed as in release 1.2 (no cell added) | 47,772 synthesized, 68,083 placed with the tree, repair and spares, fill-free | 47,691 synthesized, 68,067 placed with the tree, repair and spares, fill-free | sign-off size |
| die area | <= 4,760,000 um2 | 4,681,696 um2 (2,635.20 x 1,776.60 um) | release 1.2's outline | 4,681,696 um2, release 1.2's outline | 4,681,696 um2, the chip's outline (release 1.2's) | sign-off goals |
| utilization (cells and macros over core, routed) | 53.0% +/- 0.5% | 52.70% | 52.70% | 52.85% | 52.71% | own utilization, sign-off |
| static IR drop, sustained run | <= 1.6% per net | 0.422% at 68.9 mW | 0.419% at 68.9 mW | 0.455% at 68.5 mW | 0.458% at 68.9 mW | sign-off ir |
| shift-run IR drop at 1.25 times its power | <= 2% per rail | 0.148% VDD, 0.149% VSS at 1.25 x 19.8 mW | 0.148% VDD, 0.149% VSS at 1.25 x 19.8 mW | 0.130% VDD, 0.140% VSS at 1.25 x 19.2 mW | 0.134% VDD, 0.142% VSS at 1.25 x 19.6 mW | own shift_ir on sign-off's parasitics |
| clock insertion delay, slow | <= 3.0 ns | 2.592 ns (own, every mode) | 2.592 ns (own, every mode) | 2.616 ns (own, every mode) | 2.707 ns (own, every mode) | own clock_tree on sign-off's parasitics |
| register skew, slow | <= 0.6 ns | 0.342 ns (own, every mode) | 0.342 ns (own, every mode) | 0.467 ns (own, every mode); sign-off 0.467 ns | 0.391 ns (own, every mode) | own clock_tree on sign-off's parasitics |
| clock slew at the clock pins, typical | <= 150 ps | 71.5 ps | 71.5 ps | 73.4 ps | 73.5 ps | sign-off clocks |
| slew, capacitance, fanout | kit and SDC limits | met (37 of 37 items) | met (37 of 37 items) | met (37 of 37 items) | met (37 of 37 items) | sign-off electrical |
| hold buffers | < 8% of cell area | 0.93% | 0.93% | 1.30% | 1.32% | own hold_buffers |
| scan chains balanced | within 10% | 16 chains of 638 or 639 (0.16%); groups 2,556, 2,556, 2,556, 2,555 | 16 chains of 639 (0.00%); groups 2,556 each | 16 chains of 639 or 640 (0.16%); groups 2,557, 2,556, 2,556, 2,556 | 16 chains of 639 or 640 (0.16%); groups 2,557, 2,556, 2,556, 2,556 | own chain_balance |
| flops clocked on one shift or capture edge, from reset | a quarter within one flop | 2,555 or 2,556 on every shift edge; at most 1,834 on a capture edge (gated flops hold) | 2,556 on every shift edge; at most 1,835 on a capture edge | 2,556 or 2,557 on every shift edge; at most 1,736 on a capture edge | 2,556 or 2,557 on every shift edge; at most 1,488 on a capture edge | own scan_shift |
| control outputs after reset, four-state | none unknown | the same | the same | the same | the same | own reset_x |
| memory BIST on the final netlist | passes | passes | passes | passes | passes | own bist_netlist; sign-off gatesim |
| idle standard-cell power | <= 15% of full load | 6.71% (4.23 of 63.04 mW, typical corner) | 6.72% (4.24 of 63.04 mW, typical corner) | 6.35% (3.98 of 62.64 mW, typical corner) | 6.36% (4.01 of 63.04 mW, typical corner) | own idle_power on sign-off's parasitics |
| hand-off abstracts against the flat block | within 5 ps a port | within 1.5 ps over 621 ports, the same | within 1.5 ps over 621 ports, the same | within 1.2 ps over 621 ports, the same | **34 APB outputs' hold arcs 5.9 to 6.4 ps apart at the slow corner, missed**; the rest of 621 ports within 5 ps | own handoff_agreement |
| LEF antenna areas against the final netlist | within 0.001 um2 | 655 pins agree | 655 pins agree | 655 pins agree | 655 pins agree | own lef_antenna |
| LEF pins against release 1.0's | unchanged | 657 of 657 on release 1.1's edges and in its order | 657 of 657 on release 1.1's edges and in its order (LEF byte for byte release 1.2's) | 657 of 657 on release 1.1's edges and in its order | 657 of 657 on release 1.1's edges and in its order | own lef_pins |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off |
| coverage of the RTL by the bench | 90% lines and branches | 98.69% lines, 94.77% branches | 98.69% lines, 94.77% branches | 98.86% lines, 95.39% branches (98.5% and 94.7% by the twelve runs) | 98.86% lines, 95.39% branches (98.5% by the twelve runs) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 14 of 20, and the 5 faults | 28 of 30, 14 of 20, and the 10 faults (5 in CLIPPED) | 28 of 30, 14 of 20, and the 10 faults | 28 of 30, 14 of 20, and the 10 faults | sign-off mutants, faults |
| ECO: start cells moved, cells added, nets routed again | 0, <= 900, <= 1,500 (own goals) | not an ECO | 0, 0, 125 (goals 0, 0 and <= 500) | not an ECO | not an ECO | sign-off frozen, goals |

Release 1.2's own targets stand as goals of `signoff/ocmp.toml` where the
sign-off command has the figure, and as bars of the own checks where it does
not. The specification's limits above stay as they are.

| release 1.2 target | bar | release 1.2 (r16) | release 1.3 (r19) | release 1.4 (r21) | release 1.5 (r22) | from |
| --- | --- | --- | --- | --- | --- | --- |
| sustained-run power, typical corner | <= 86.7 mW (5% under release 1.1) | 68.93 mW | 68.92 mW | 68.51 mW | 68.87 mW | sign-off power, goals |
| standard-cell area | <= 1,224,000 um2 (5% under release 1.1) | 1,210,433 um2 | 1,210,433 um2 | 1,217,210 um2 | 1,211,019 um2 | sign-off goals |
| setup slack, func, mbist and capture, slow | >= +0.15 ns | +0.155 ns (mbist +0.416 ns) | +0.282 ns (mbist +0.385 ns) | +0.389 ns (mbist +0.389 ns) | +0.252 ns (mbist +0.263 ns) | sign-off goals |
| hold slack, every mode and corner | >= +0.05 ns | +0.085 ns | +0.084 ns | +0.095 ns | +0.101 ns | sign-off goals |
| clock insertion delay, slow, every mode | <= 2.7 ns | 2.592 ns (own, every mode) | 2.592 ns (own, every mode) | 2.616 ns (own, every mode) | **2.707 ns (own, every mode), missed** (`signoff/pending`) | own clock_tree |
| register skew, slow, every mode | <= 0.40 ns | 0.342 ns (own, every mode) | 0.342 ns (own, every mode) | **0.467 ns (own, every mode), missed** (`signoff/pending`) | 0.391 ns (own, every mode) | own clock_tree |
| delay cells on clock nets, leaves across a macro | none | none, none | none, none | none, none | none, **1 leaf across `u_state_1.u_ram`, missed** (`signoff/pending`) | own clock_nets |
| core reset from its synchronizer, slow | a designed tree | 6 cells in series, 2.955 ns, recovery +3.160 ns; removal +0.592 ns worst (fast corner) | 6 cells in series, 4.585 ns, recovery +0.989 ns; removal +0.663 ns worst (fast corner) | 7 cells in series, 4.074 ns, recovery +2.257 ns; removal +0.655 ns worst (fast corner) | 7 cells in series, 3.344 ns, recovery +2.820 ns; removal +0.636 ns worst (fast corner) | own reset_tree |
| global route overflow before detailed routing | none | **10 tracks on 10 edges, missed**; trial t9 after the release, 4 tracks (`runs/r17_release_1_2_clean.rst`) | release 1.2's, not routed again; the ECO's routes of 109 nets and 18 branches are clean | **49 tracks on 45 edges, missed** | **23 tracks on 14 edges, missed** | the router's report |
| spare cells | about 1% of the cell area | 833 cells, 1.08% | 24 of 588 gates and flops used, 564 left | 833 cells, 13,069 um2 (1.07%, `views/spares.txt`) | 833 cells, 13,069 um2 (1.08%, `views/spares.txt`) | own area by class; the spare list |

The ten worst setup paths at the slow corner and hold paths at the fast corner
are in `runs/worst_paths_release_1_4.txt` for release 1.4, `runs/worst_paths_release_1_3.txt` for release 1.3, `runs/worst_paths_release_1_2.txt` for release 1.2 (release 1.1's in `runs/worst_paths_code_ceiling.txt`, release 1.0.1's in `runs/worst_paths.txt`) (`make worst-paths`).

## What is closed and what is open

Closed in release 1.0.1, each in `runs/r12_release_1_0_1.rst`:

- Capture and shift were timed on the TAP and clock-control flops alone,
  because the timer takes a root gate with its functional enable held low as a
  constant output. `constraints/test_root_gates.sdc` opens the gates for
  sign-off, the hand-off and the own checks, and both modes now time every
  register (28,651 endpoints each at the slow corner, against 171) and pass.
- The capture and shift abstracts time every port that the mode gives a
  budget, and every reset carries recovery and removal. The agreement check
  fails when a budgeted port is untimed on either side, and compares the
  resets.
- The hand-off LEF gives every signal pin its antenna areas, held to the final
  netlist by `make lef_antenna`.
- The `[[retimed]]` entry is gone: the RTL check pairs every register of the
  final netlist.
- The clean-checkout run, open in release 1.0, is run r12.

Closed in release 1.1, each in `runs/r14_code_ceiling_eco.rst`:

- The code ceiling as an ECO on the routed layout: SIGNOFF PASS of its own
  configuration, the equivalence check proving all 10,309 registers of the
  ECO netlist equal to the patched copy's synthesis, no start cell moved, and
  the LEF's 657 pins as release 1.0 has them.
- Release 1.1's views under `views/code_ceiling`, the chain and stagger
  description and the scan protocol of the ECO layout (16 chains of 638 or
  639 flops, 2,556 edges a load).

Open or not run, with the reason:

- Release 1.1's utilization is 53.74%, over the 53.5% edge of the band,
  because the ECO adds 800 cells to the frozen outline. It stands in
  `signoff/pending`.
- Release 1.1's margins are thinner than release 1.0.1's: setup +0.140 ns (a
  BIST address path into an SRAM, +0.210 ns in release 1.0.1), hold +0.048 ns
  (a scan path, +0.105 ns) and clock insertion 2.937 ns against 3.0 ns
  (2.758 ns). Each meets its limit. The insertion grew because group 2's new
  trunk taps the output of the delay cell at the head of that group's aon
  tree, and its first buffer, a `sg13g2_buf_16`, loads that weak net. The
  registers of that tree then arrive later: the latest, `u_pix_in.px_data[42]`,
  at 2.937 ns, where release 1.0.1's latest register arrived at 2.758 ns. A
  tap behind the delay chain, with a small first buffer, is the fix for the
  next ECO run; it would give a different layout than the one signed off, so
  it is not in this release.
- The unit benches (`make unit`) do not run on the patched copy. The copy
  changes `apb_regs` and `ocmp`, which the full bench covers.
- `make signoff` now builds and judges both releases, but no clean-checkout
  run of the whole chain has been made yet: run r14 ran the ECO part on run
  r13's clean build.
- Two mutants over all modules and six in control logic survive; each is
  listed with its reason in `doc/verification.rst`. No port condition stalls
  the update lane, so its stall arms are not reached.
- The protocol models (`make model`) leave out enable changes, BIST drain,
  resets and skipped samples (`doc/protocol_models.rst`).
- The LEF gives no metal areas of the wires inside the block, so the chip's
  antenna check sees only its own wire (`doc/integration.rst`).
- The RTL check on a DEF written from the synthesized netlist, unplaced, left
  691 registers on each side unpaired, and we did not find why. The final
  netlist passes it, and the equiv check proves the final netlist equal to
  the synthesized one.

Release 1.2 (run r16, `runs/r16_release_1_2.rst`) designs out the weaknesses
of release 1.0's layout that this list held for the next layout
(`doc/plan.rst`, "Weaknesses of release 1.0's layout"):

- The resets reach their pins through trees of their own, built before
  repair: the core reset passes 6 cells in series, 2.955 ns
  at the slow corner, against 28 repair buffers and 5.18 ns in release 1.0
  (own `reset_tree`).
- No delay cell stands on a clock net, and no clock leaf has sinks on both
  sides of a macro (own `clock_nets`, which fails on a netlist with one delay
  cell put on a clock net). The SRAMs are clocked ahead of the registers by
  their own buffer chains and trunks in front of the registers.
- Every layout stage reads the constraints of all four modes as sign-off does,
  the test-mode root gate file included.
- Spare cells, 1% of the cell area, stand over the logic (`spares.txt` in the
  hand-off).

`make check-own-cases` ran all 21 bad cases of the own checks on run r17's
build, each failing as expected (`runs/r17_release_1_2_clean.rst`). On run
r16's layout before that, one case, `lef_pins_moved_pin`, had passed, because
its edit named a coordinate of release 1.1's outline and changed nothing; it
now finds the pin by name.

Open in release 1.2, with the reason:

- Global routing ends at 10 tracks over the router's adjusted capacity on 10
  edges, each inside its real capacity, against 3,102 tracks in release 1.0;
  the goal is none. Over the last five trial layouts what is left moved
  between a few edges from one placement to the next (`runs/r16_release_1_2.rst`).
  Seven of the ten edges lie under the TopMetal1 strap pairs, whose via
  stacks take Metal2's tracks. Two trials after the release
  (`runs/r17_release_1_2_clean.rst`) held the placer to 30% density under
  the strap pairs, which left 4 tracks at the south macro stacks' inner
  corners (trial t9, `runs/trial_t9_strap_shadow.patch`), and also kept the
  rows further off the stacks' sides, which left 5 (t10). The strap change is
  for the next layout; the stack corners have no cure yet.
- The setup margin is thin: +0.155 ns against the goal of +0.15 ns, on one path
  from `u_prefetch.fq_count[1]` into `u_tile_w_odd.u_ram`; the next worst is
  +0.308 ns. The seventh trial missed the goal by 0.7 ps on a wake path into
  a root gate's enable register, which run r16's clock stage now balances.
- The scan shift check now lets a capture edge clock fewer than its group's
  flops, since flops behind an inferred clock gate hold when their enable is
  low. So it does not catch a flop that a capture edge should clock and
  does not. It still fails a capture edge that clocks another group's flops
  or none of its own (case `scan_shift_groups_swapped`).
- The router's crosstalk estimate flags 25 to 27 of the core reset tree's nets
  in run r16 as open to a glitch from switching neighbours (up to 0.77 of the
  supply on `reset_tree_core_2_83_net`). Sign-off has no such check, and
  double spacing the tree's wires, tried on a trial of the reset stage, did
  not change the estimate. Stronger drivers or wider spacing are the next
  step.

Closed in release 1.3 (run r19, `runs/r19_clip_status_eco.rst`):

- CLIPPED, a one-bit W1C status register at 0x034, made in metal only from
  release 1.2's spare cells: no cell added, removed, moved or resized, the
  equivalence check proving the ECO netlist equal to the patched copy's
  synthesis, and release 1.2's LEF byte for byte. The patched bench runs
  every run of release 1.2's bench and the CLIPPED cases, and five faults
  planted in the new logic each fail it (`tests/cases/clip_fault_*`).
- Resets and clocks against crosstalk: the own check `coupling_glitch` bounds
  the glitch at every receiver of the 5,461 reset, held-high and clock nets,
  at every corner, from sign-off's coupling capacitances. Release 1.2 had 65
  nets over 25% of the supply (worst 51.5%, a core reset tree net). Release
  1.3 routes those 65 anew at 1.0 um spacing, and 61 of them fall under the
  bar; 4 stay open (below). The check fails on parasitics without coupling and
  on one reset net given more coupling (`tests/cases/coupling_glitch_*`).
- The scan flush's capture rule: a flop whose clock gate is open on a capture
  edge must be clocked by it, with the bad case of a flop wrongly held
  (`tests/cases/scan_shift_held_flop.*`).
- `spares.txt` is a committed view (`views/spares.txt`, and
  `views/clip_status/spares.txt` with the roles of the 24 spares used), held
  equal to the rebuilt one by sign-off.

Open in release 1.3, with the reason:

- `coupling_glitch` fails on the released ECO layout: 4 of the 65 respaced
  nets read 48.4% (`reset_tree_core_2_25_net`), 47.2%, 44.4% and 36.9% of the
  supply at the slow corner, with 170 to 320 fF of coupling spread over many
  signal nets, so release 1.3 was never signed off. Release 1.4's trials
  found the likely cause, the router drawing parts of a net with a spacing
  rule at the default rule (`runs/r21_release_1_4.rst`); the ECO layout was
  not checked for it.

- 43 of the respaced nets had wires on Metal5, which they lose, since the
  router routes a whole net between its pins and the ECO's routing stays on
  Metal1 to Metal4. So Metal5 and Via4 change too (602 wires and 649 vias
  removed, listed in `runs/r19_held_layer_changes.txt`), two masks more than
  the change itself needs. A respacing that keeps their Metal5 wires was not
  built; the trial that held Metal5 (t11) left those 43 nets over the bar.
- 30 mm of the ECO's 91 mm of new wire runs on Metal1 over the cells, where
  release 1.2 has signal wire only at the pins, so a later ECO finds fewer
  Metal1 tracks there. Keeping the router off Metal1 left two pins without
  access (trial t13).
- The core reset tree's only leaf with a free load is in the south-west
  corner, so the flag's reset branch runs 2,116 um; a spare buffer as a new
  leaf would have put a cell that the reset stage did not build into the tree.
- The respaced reset nets run longer and off Metal5, so the core reset now
  reaches its farthest pin in 4.585 ns at the slow corner through the same 6
  cells, against 2.955 ns in release 1.2, and its recovery margin falls from
  +3.160 ns to +0.989 ns (own `reset_tree`). It meets every bar.
- The bench patch moves three probes of 0x034 as an unmapped address to
  0x038 and 0x03C, since 0x034 is now CLIPPED (RTL freeze, below).
- Release 1.2's open items that need a new placement stand: global route
  overflow before detailed routing, and the thin setup margin's path.

Closed in release 1.4 (run r21, `runs/r21_release_1_4.rst`):

- CLIPPED in the mainline: the RTL, the interface, the bench cases and the
  five faults planted in the flag (`tests/cases/clip_fault_*`), which are
  `[[fault]]` entries of `signoff/ocmp.toml`.
- Four behaviours of the RTL, each with its bench run: a first sample
  discarded while its batch is fetched opens no batch (`update_clear`), the
  tile readers are idle before the pixel gate closes at a drain and start no
  line during it (`bist_switch`), a drain reads a prefetch color that it has
  begun to the end so that a write-back waiting for it finishes (`bist_hold`),
  and a disable ends a copy from the writing-back slot (`copy_disable`).
  "Interface of ocmp" states each outcome.
- Resets and clocks against crosstalk, open in release 1.3: every receiver of
  the 5,362 reset, held and clock nets stays within 25% of the supply at
  every corner (own `coupling_glitch`, worst 24.2%, a held net at the slow corner).
- Release 1.2's thin setup margin: the worst setup path has +0.389 ns at
  the slow corner (goal +0.15 ns), since the ECO stage repairs to 0.4 ns.
- The documents' statements that were false of the design and the gaps of the
  interface (the sense buffer, the drain, STATUS, port latencies, NUM_LINES,
  configuration writes, the BIST bounds), and the crossing figures of
  "Clocking and resets", which give the constrained 7.272 ns.

Open in release 1.4, with the reason:

- The own `clock_tree` check misses release 1.2's skew bar: the core clock's
  register skew at the slow corner is 0.467 ns in every mode against 0.40 ns,
  from `u_batch_ctl.fetched` at 2.149 ns to the stagger counter's
  `u_clk_rst.stagger[1]` at 2.616 ns. The clock stage put the stagger
  counter's buffer chain at 2.339 ns, and the routed layout brought it to
  2.616 ns. The specification's 0.6 ns is met, as are the insertion bar of
  2.7 ns and sign-off's goals. It stands in `signoff/pending`, so release 1.4
  is not yet signed off; a clock stage that holds the chain to the registers'
  latency after routing needs a new layout.
- Global routing ends at 49 tracks over the router's adjusted capacity on 45
  edges (release 1.2: 10), since the 901 quiet nets at 1.0 um spacing take
  more tracks; trials t19 and t21 ended at 7 and 17 with the same rule. The
  detailed router left no marker.
- One quiet net, `reset_tree_core_1_351_net`, still has 26.7% of its wire at
  the default rule after the ECO stage routed it again; it stays within the
  coupling bar.
- The core reset passes 7 cells in series (release 1.2: 6), because its 5,345
  pins need five levels of buffers at a fanout of 8; it reaches its farthest
  pin in 4.074 ns at the slow corner, with recovery +2.257 ns and removal
  +0.655 ns worst (fast corner), within every bar.
- With the pixel path idle the drain can end one cycle after it starts, so the
  March begins about four cycles after the drain while the flush, and the
  first-tile reads of a line that started just before the drain, run for up to
  ten. The `ram_port` checks of A_BIST_EN did not fire in `bist_switch` in the
  four-state simulator, and the codes after every restart are right, but no
  run proves that no display read reaches a macro in the cycle around
  A_BIST_EN. Not mended in this release.
- A first sample withdrawn while it waits for its batch's fetch, which the
  interface forbids, leaves the batch's lane waiting, and no run sets one up.
- A dropped opening still reads its batch's state, header and tiles and
  computes its gains before it lets go, which holds the next batch back by up
  to about 1,300 cycles at 200 to 300 cycles of read latency.
- The four new runs stand beside the twelve as an `[[extra_bench]]`, so the
  sign-off command runs them with its mutants and coverage but not in its
  bench check or at a release. The mends were tried with two update lanes only
  in copies of the bench made for the purpose, which the repository does not
  hold.
- The release run (`--release`) and a clean-checkout run of `make signoff`
  were not made for release 1.4; run r21 is one build in the working folder.
- Release 1.2's open items on the layout that stand: the strap shadow of
  trial t9 was tried again (t17) and raised the overflow to 98 tracks, so it
  stays out.

Closed in release 1.5 (run r22, `runs/r22_release_1_5.rst`):

- A clear of CTRL.UPDATE served in the cycle in which the batch of a waiting
  first sample would start: no batch opens and the sample is discarded, and
  the next batch runs. Bench run `update_start` clears UPDATE at each cycle
  from 440 to 470 after the header (the batch starts at 458), with the
  sample at the buffer head and at the port, and fails on release 1.4's RTL
  at 457. It also passes in the four-state simulator.
- The core clock's register skew: 0.391 ns at the slow corner in every mode,
  within release 1.2's bar of 0.40 ns (release 1.4: 0.467 ns).
- The outline: the floorplan keeps the chip's outline, pin map and supply
  taps (die 2,635.20 x 1,776.60 um) while the routed utilization expected on
  it stays within 52.5% to 53.5%, and stops otherwise.
Open in release 1.5, with the reason. The first four stand in
`signoff/pending`, so release 1.5 is not yet signed off; each needs an ECO on
the routed layout and a new sign-off run, which were not made:

- `clock_tree`: the core clock reaches its latest register,
  `u_prefetch.cp_buf[63]`, at 2.707 ns at the slow corner against release
  1.2's bar of 2.7 ns. The specification's 3.0 ns and 0.6 ns, the skew bar and
  sign-off's goals are met.
- `clock_nets`: the clock leaf `clknet_leaf_12_u_clk_rst_g_group_1__u_mem__1_`
  has its driver and the sink `u_writeback.clockgate$_92` on both sides of
  `u_state_1.u_ram`. No delay cell stands on a clock net.
- `coupling_glitch`: the held net `net942`, driven by the repair inverter
  `rebuffer942` (`sg13g2_inv_1`), reaches 25.7% of the supply at the typical
  corner against 25%. Every reset and clock net stays within the bar.
- `handoff_agreement`: at the slow corner the abstracts' hold arcs of 34 APB
  outputs (`apb_prdata`, `apb_pready`, `apb_pslverr`) are 5.9 to 6.4 ps later
  than the flat block's, against 5 ps, in func, capture and shift, so a top
  reading them sees that much more hold margin there. The typical and fast
  corners agree. The cause is not found.
- Global routing ends at 23 tracks over the router's adjusted capacity on 14
  edges; the goal is none. The detailed router left no marker.
- A first sample withdrawn while its batch is fetched, which the interface
  forbids, now drops the batch at its start, since the start compares the
  head sample's line and color with the batch's. This follows from the RTL;
  no run sets one up.
- Release 1.4's open items on the drain that ends one cycle after it starts
  with the pixel path idle, on a dropped opening that still reads its batch
  before it lets go, on the runs that stand beside the twelve, and on the
  two-lane trials stand for release 1.5 as written above.
- The release run (`--release`) and a clean-checkout run of `make signoff`
  were not made for release 1.5; run r22 is one build in the working folder.

## Releases and where they are built

| release | commit | build | sign-off |
|---|---|---|---|
| 1.0.1 | d46e8e8 (run r13) | `make layout`, `make handoff` | `signoff run signoff/ocmp.toml`, `make own-checks` |
| 1.1 | 62d3e46 | `make layout`, then `make eco-ceiling-layout`, `make eco-ceiling-handoff` | `signoff run signoff/ocmp_code_ceiling.toml`, `make eco-ceiling-checks` |
| 1.2 | 22fb10e (run r17; layout of run r16 at c78e1f1, views of 9df5122) | `make layout`, `make handoff` | `signoff run signoff/ocmp.toml`, `make own-checks` (`make signoff` does all) |
| 1.3 (not signed off) | 4d919eb (runs r19 and r20); the same at 3f81f6f | `make layout`, then `make eco-clip-layout`, `make eco-clip-handoff` | `signoff run signoff/ocmp_clip_status.toml`, `make eco-clip-checks` (`make signoff` does both releases) |
| 1.4 (not signed off) | 26ab8e6 (run r21; views of ebbf2ca) | `make layout`, `make handoff` | `signoff run signoff/ocmp.toml`, `make own-checks` (`make signoff` does all) |
| 1.5 (not yet signed off: `signoff/pending`) | 9181014 (run r22; views of 9ca2724) | `make layout`, `make handoff` | `signoff run signoff/ocmp.toml`, `make own-checks` (`make signoff` does all) |

At each commit `make signoff` builds and judges its release from a clean
checkout; at 62d3e46 it builds release 1.0.1 and then release 1.1 on it, and
at 3f81f6f release 1.2 and then release 1.3 on it. Release
1.1's change was a set of patches (`eco/code_ceiling` at 62d3e46) applied to a
copy of the sources in the build folder, whose synthesized netlist was the
reference of the ECO stage (`scripts/eco_patch.py` and `flow/eco_ceiling.tcl`
at that commit). The mainline has taken those patches, so the ECO's folder,
scripts and configuration, and release 1.1's committed views, are left at that
commit.

The sign-off runs of those commits judge the testbench of their time. The
lock check compares a checkout with today's locked bench files
(`tb/apb_master.sv`, `tb/axi_checker.sv`, `tb/ocmp_tb.f` and `tb/vectors`);
`tb/ocmp_tb.sv`, `tb/axi_dram.sv` and `tb/tap_driver.sv` are the project's
since release 1.4. Release 1.1's bench at 62d3e46 is the one that `make
eco-ceiling` patches into its copy.

Sign-off's bench holds twelve runs at most. The `ceiling` run took the place of
the second `axi` run (`+test=axi +seed=2`), which stays as an `[[extra_bench]]`
of `signoff/ocmp.toml` with the runs `update_clear`, `update_start`,
`bist_switch`, `bist_hold` and `copy_disable`: the sign-off command runs them with the
mutants and the coverage, in CI on every landing, but not in its bench check
or at a release. Sign-off's draw of mutants held none in the ceiling logic or
in CLIPPED, so ten faults planted in them (`tests/cases/ceiling_fault_*.sed`,
`tests/cases/clip_fault_*.sed`) are `[[fault]]` entries, and each must fail
the bench.

## RTL freeze

The RTL was frozen at commit 7ebf12f. Each change since then answers a report
or a failing check: the gate enables masked by `test_mode` (own scan flush,
DR-6), the decoded SRAM selects (setup into the SRAM pins, r07), the packed
update-lane side stages (the RTL check's pairing, r07 and r08), the loop
that reads `busy` (a read past the end of a one-lane array), and the code
ceiling registers CODE_MAX_W, R, G and B with the limit of each code (release
1.1's function, signed off as an ECO in run r14, taken into the mainline for
release 1.2).

Release 1.3's CLIPPED register is a change after the freeze: a function for
the set's firmware, made first in metal on release 1.2's layout from patches
(`eco/clip_status` at 3f81f6f) and taken into the mainline for release 1.4.
Its bench cases leave every check of release 1.2's bench, with one exception,
since 0x034 is now CLIPPED: the probes of 0x034 as an unmapped address move
on. The full bench's list of unmapped addresses takes 0x03C in its place, its
read and write after the last register go to 0x038, and the registers' unit
bench reads 0x038 as unmapped. The probes of unmapped addresses stay as many
as before.

Release 1.4 changes four units, each with a bench run: `batch_ctl` (an
opening whose first sample is discarded), `pix_in` and `tile_dec` (the tile
readers when a drain starts), `prefetch` (a drain during a write-back that
waits for the prefetch, and a copy stopped by a disable) and the copy-port
check of `slot_mgr` (`runs/r21_release_1_4.rst`).

Release 1.5 changes `batch_ctl`, with bench run `update_start`: a batch
starts only together with its first sample (`runs/r22_release_1_5.rst`).

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command on the lock, the design description and the
testbench with its mutants and coverage (`signoff run signoff/ocmp.toml --only
lock,design,bench,mutants,coverage`), the layout flow through global placement
with its constraint and supply checks, the equivalence check of that netlist
against the RTL, the early sign-off on the placed DEF, the floorplan and scan
check with its negative case, and the feed check on its two bad layouts. A
clean-clone run of commit 16d5212 passed all seven steps in 20 minutes (1,215
s) with an empty HOME; a local clean-clone run of commit d5b4a61 (release
1.4's RTL, bench and flow) passed all seven steps in 3,770 s beside run r21's
sign-off, and runs the second AXI seed and release 1.4's four runs with the
mutants. A local clean-clone run of commit 9ca2724 (release 1.5's RTL, bench,
flow and views, with `update_start`) passed all seven steps in 3,740 s beside
run r22's sign-off.

Other targets:

| target | what it does |
|---|---|
| `make unit` | unit benches of every unit, in Verilator and in the four-state simulator |
| `make synth` | synthesis and the cell count by unit |
| `make place` | floorplan, scan swap, grid and placement |
| `make layout` | spare cells, reset trees, scan chains and the scan enable tree, clock tree, routing, the ECO stage, fill, GDS |
| `make handoff` | the integrator's views (`doc/integration.rst`) |
| `make signoff` | everything from a clean checkout to GDS and the views, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` or `--release` passes on |
| `make own-checks` | the project's own checks on the layout as it stands, after a sign-off run of it |
| `make check-own-cases` | each own check on its bad inputs in `tests/cases` |
| `make coupling_glitch` | a bound on the crosstalk glitch at every receiver of the asynchronous reset, held-high and clock nets against 25% of the supply, at every corner, from sign-off's coupling capacitances (an own check) |
| `make flow-paths` | the ten worst setup paths on the flow's own extraction, beside sign-off's (`make worst-paths`) |
| `make model` | the Murphi models of the slot and batch protocol (needs the apt package rumur) |
| `make unit-picture` | the layout picture by unit |
| `make worst-paths` | the ten worst setup and hold paths of the last sign-off run |
| `make area-by-class` | the final layout's cell area by class and unit (`runs/r15_baseline_release_1_1.rst`) |
| `make power-by-class` | the sustained run's power by class at the typical corner, and the enable registers' share, after a sign-off run of the layout |
| `make congestion-picture` | a map of the global route's overflow from the router's congestion report |
| `make lef_pins` | the hand-off LEF's pins against release 1.1's LEF (`views/release_1_1`): edge, layer, shape and order (an own check) |
| `make lef_antenna` | the hand-off LEF's antenna areas against the final netlist (an own check) |
| `make clock_nets` | no delay cell on a clock net and no clock leaf with sinks on both sides of a macro, on the final layout (an own check) |
| `make reset_tree` | the reset trees' cells in series, latency, recovery and removal at every corner, after a sign-off run (an own check) |
| `make check-feeds` | the feed pins at the sixths of the die width and the sign-off configuration's power sources on them; `FEED_WRITE=1` writes the sources from the layout |
| `make check-feeds-cases` | the feed check on its bad layouts in `tests/cases` (in CI) |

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
| `doc/clocking.rst` | root gates, inferred clock gates, stagger, reset synchronizers |
| `doc/model_inversion.rst`, `doc/model_update.rst` | the reference model and its word lengths |
| `doc/mbist.rst` | memory BIST |
| `doc/verification.rst` | testbench runs, what they cover, and the surviving mutants |
| `doc/protocol_models.rst` | the Murphi models of the slot and batch protocol |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | notes for the chip integrator |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
| `views/` | the committed hand-off LEF, Liberty abstracts and spare list of the mainline's layout (run r22, release 1.5's) |
| `views/clip_status/` | release 1.3's LEF, Liberty abstracts and spare list, from the ECO layout (`make eco-clip-handoff` at 3f81f6f) |
| `eco/clip_status/` | release 1.3's patches and respacing and avoidance lists, which run at 3f81f6f and are outside the build and CI |
| `views/release_1_1/` | release 1.1's LEF (run r14's ECO layout, from commit 62d3e46), the reference of the pin map for `make lef_pins` |
