Fixes after the first sign-off
==============================

The first whole sign-off run on the layout of r04 failed, among the checks that the layout decides,
on these lines:

::

   FAIL  crossings    fail synchroniser/u_apb_regs.apb_up: u_apb_regs.down_seen reaches scan_out[12], which is no flip-flop
   FAIL  equiv        fail macros: 18 of 3384 macro inputs differ from the synthesised netlist: u_tile_w_odd.u_ram/A_BIST_CLK, ...
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_tile_w_odd._0644_/B1 2.679 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer14843/Y 323.7 fF (at most 300)
                      fail port_buffers: 330 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.14522 ns, axi_rvalid to u_axi_mst.r1_data[70]$_DFFE_PP_/D; 51 of 18642 endpoints miss
   OPEN  drc          fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2221.72, 1615.23)
   figures: clock_skew_ns 0.6096, clock_latency_ns 2.654, hold_slack_ns 0.077, router_violations 0

Placement, macros, grid, routing, antennas, LVS, corners, parasitics, constraints, exceptions and
the SDC passed. The checks of the bench, the RTL and the power rest on the RTL and its testbench
and are listed in the pending file.

Causes and fixes
----------------

- Chain 12 ended on ``u_apb_regs.down_seen``, an APB flop that feeds a synchronizer, so the port
  became a second load of a crossing's source. A chain now ends only on a core flop that is no
  first stage of a synchronizer, drives none, and is not in the APB bridge.
- Nine macros had been moved to the memory gate of another scan group. The gates differ only in
  test mode, but the equivalence check compares a macro's clock pin by its driver, so every macro
  now stays on the gate that clocked it in the netlist. The gates all stand at the centre, so the
  chains are as long as before.
- No port had a buffer of its own. The placement step now buffers every port (``buffer_ports``),
  ``test_mode`` and ``scan_en`` by hand since case analysis holds them, and the scan ports when
  the chains are stitched.
- Sign-off extracts the slow corner with 12% more capacitance than the flow's estimates, which
  had put the AXI read path at +0.188 ns. On the global routes slew and load are now repaired with
  15% in hand and setup to +0.2 ns.
- The two NW.b1 markers stood at tie cells in the first row under the north edge macros, a row
  2.2 um from the macro that turns its n-well towards it. Such rows now stay empty along each
  macro.
- The register latencies spread over 0.61 ns. Per root gate, the memory gates' trees came
  0.3 ns later than the rest, because the macros' clock chains loaded those gates with a
  ``sg13g2_buf_16``. Each chain now starts with a ``sg13g2_buf_2`` at the gate, which drives the
  first ``sg13g2_buf_16`` beside it.

Result
------

The RTL grew between the runs (63,331 cells and 10,847 registers after synthesis, a die of
2,736.00 x 1,844.64 um), and the flow took 7 minutes 26 seconds from synthesis to GDS.

========================================  ==================  ==================
figure                                    r04                 this run
========================================  ==================  ==================
register latency, slow (estimated)        2.28 to 2.82 ns     2.39 to 2.72 ns
spread of register latency, slow          0.55 ns             0.33 ns
SRAM clock ahead of registers, slow       0.74 to 0.89 ns     0.62 to 0.77 ns
SRAM clock ahead of registers, fast       0.32 to 0.40 ns     0.28 to 0.35 ns
func slow setup on global routes          +0.188 ns           +0.403 ns
global route, tracks over adjusted        1,320 on 658 edges  539 on 489 edges
detailed route                            3 calls, 0 markers  1 call, 0 markers
hold cells, share of cell area            1.77%               1.06%
chains                                    551 and 552         672 and 673
========================================  ==================  ==================

The smaller first buffer costs the macros about 0.1 ns of their lead. The offset now covers the
macros' data hold at the slow corner only in part, and hold repair adds the rest, within the
8% budget.

Sign-off
--------

The second whole run passed placement, macros, grid, routing, antennas, DRC, LVS, crossings,
equivalence, corners, parasitics, clocks, constraints, exceptions and the SDC. Register skew came
to 0.472 ns and the mean clock latency to 2.664 ns, against 0.6 and 3.0 ns. Hold slack was
+0.063 ns. It failed on:

::

   FAIL  slack  setup/func/slow_1p08V_125C: -0.38996 ns, u_batch_ctl.hdr_q[97]$_DFFE_PP_/Q to u_state_0.u_ram/A_DIN[59]; 5 of 22522 endpoints miss
   FAIL  electrical  fanout/func/slow_1p08V_125C: 1 pins over; worst u_clk_rst.g_group[0].u_mem.u_gate/GCLK 13 (at most 8)
                     capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer21285/X 320 fF (at most 300)

With every macro back on group 0's memory gate, that gate drove the first buffer of all twelve
clock chains. The worst setup path ends at a macro's data pin through a ``sg13g2_a22oi_1`` with
1.42 ns of slew and a ``sg13g2_buf_1`` driving 212 fF, both far slower after extraction than in
the flow's estimate, and the macro's clock leads by 0.95 ns there. Run r06 takes these up. The
checks of the bench, the RTL and power did not run or failed for reasons outside the layout
(``signoff/pending``).
