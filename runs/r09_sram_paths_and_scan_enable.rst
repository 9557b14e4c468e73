SRAM input paths, packed side stages and the scan enable tree
=============================================================

Run r09 is the layout of commit 945f057 on the fixed outline. Against r08 it carries three
changes: each SRAM has its own decoded copy of the update lane's color and SRAM select (commit
445fcef), the update lane's one-bit side stages are packed (8f26625), and the scan enable tree is
built by the flow after the chains are stitched (945f057). It was signed off with a whole
``signoff run signoff/ocmp.toml``.

SRAM input paths
----------------

In r07 the worst path into an SRAM pin started at the batch controller's color register and went
through a compare before crossing the die into a corner macro, whose clock is about 0.9 ns early.
The ten worst routed paths into SRAM pins of r07 (func, slow corner, sign-off's parasitics):

==  =============================  ===========================  =======  =====  =====  =====
#   start                          end                          slack    clk-Q  logic  long
==  =============================  ===========================  =======  =====  =====  =====
1   ``u_batch_ctl.lcolor[0]``      g_even ``A_ADDR[4]``         -0.115   0.584  3.278  4.228
2   ``u_prefetch.st_count[1]``     state_1 ``A_DIN[37]``        -0.016   0.447  5.222  4.159
3   ``u_apb_regs.ctrl_enable``     r_even ``A_ADDR[6]``         +0.054   1.014  4.503  3.674
4   ``u_batch_ctl.hdr_q[97]``      state_3 ``A_DIN[55]``        +0.146   0.613  3.566  3.250
5   ``u_apb_regs.ctrl_enable``     b_even ``A_MEN``             +0.185   1.014  2.681  2.454
6   ``u_prefetch.cp_busy``         r_even ``A_DIN[36]``         +0.264   0.367  3.300  3.451
7   ``u_apb_regs.ctrl_enable``     r_even ``A_MEN``             +0.269   1.014  2.361  1.664
8   ``u_apb_regs.ctrl_enable``     w_odd ``A_ADDR[5]``          +0.277   1.014  3.398  2.864
9   ``u_batch_ctl.hdr_q[97]``      state_1 ``A_DIN[54]``        +0.290   0.613  3.584  3.196
10  ``u_apb_regs.ctrl_enable``     g_even ``A_MEN``             +0.297   1.014  1.803  1.895
==  =============================  ===========================  =======  =====  =====  =====

"long" is the delay of the cells that drive more than 50 fF, that is the stretch across the die.
With the decoded copies no path from the batch controller is within 1.0 ns of the limit at
placement, and a routed trial of the change passed slack at +0.230 ns. The worst paths into SRAM
pins at placement moved from +0.942 ns to +1.434 ns. In r09 the ten worst routed paths into
SRAM pins start in the prefetch unit's state fill (``hw_step``) and in the memory BIST, as the
trial had shown, and four of them miss::

   fail setup/func/slow_1p08V_125C: -0.14416 ns, u_prefetch.hw_step[1]$_DFFE_PP0P_/Q to
        u_state_1.u_ram/A_DIN[54]; 4 of 21282 endpoints miss, by 0.3394 ns in all
   fail setup/mbist/slow_1p08V_125C: -0.02723 ns, u_mbist.state[0]$_DFFE_PP0P_/Q to
        u_axi_mst.r0_data[12]$_DFFE_PP_/D

The worst one spends 3.2 ns in three size-1 inverters and an o21ai that drive 190, 87 and 32 fF
after detailed routing, which the repair on the global routes had judged short. These misses are
mended on the routed database by the ECO stage of commit 33e268e (run r10).

Scan enable
-----------

``scan_en`` is held by case analysis in every mode, and the layout tool's timer and estimates
leave such nets out. Placement's repair had built a 23-level tree of size-1 cells whose leaves
mixed flops inside a macro channel with flops outside it, and the sizer shrank it further. The
flow now removes that tree after the chains are stitched and builds one for each corner and
channel, clusters of at most eight by location with buffers sized for 0.35 ns, kept from repair.

=============================================  ========================  ======================
figure                                         r08                       r09
=============================================  ========================  ======================
scan enable tree                               23 levels, size 1         7 levels, 1,470 cells
worst SCE slew, sign-off, slow                 2.876 ns (32 pins over)   within the limit
worst capture register output load             338.2 fF                  within the limit
setup / hold after the tree, func              +0.631 / +0.100 ns        +0.508 / +0.100 ns
utilization, routed                            53.22%                    53.23%
=============================================  ========================  ======================

The only electrical item left is a port without a buffer::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_data[33]

A repair step after placement took the buffer of ``pix_data[33]`` out as redundant. Port buffers
are now kept from repair (commit 33e268e).
