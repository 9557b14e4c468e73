Design review
=============

The plan was reviewed before the RTL was written, against the requirements and
the plan alone, by working concrete cases through it. A second review of the
plan followed and added R-1 to R-6. Each row gives the failing case, its
severity, the fix that the plan now carries, and what covers it. "Open" in the
last column means that the covering run does not exist or does not pass yet,
and the item is listed in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Gate enable registers on the ungated branch, fed by leaf registers, give 2.0 ns of register skew against 0.6 ns, and the gating check keeps the 5 ns budget of a leaf-driven enable.
     - serious
     - Enables computed a cycle ahead and launched from balanced leaf registers placed beside the gates.
     - Sign-off clocks and gating slack (run r11: insertion 2.67 ns, register skew 0.321 ns), own clock script on sign-off's parasitics (r11: insertion 2.758 ns, skew 0.321 ns at the slow corner, SRAM clock 0.691 ns ahead).
   * - DR-2
     - The count rule picks two lanes with no function, since one lane already takes a sample a cycle.
     - serious
     - Two lanes mean two batches open at once, interleaved on the sense port, each lane owning two state SRAMs. The lane count follows the measured size.
     - Bench ``test=workload`` at the chosen UPDATE_LANES; with two lanes a run that interleaves two batches.
   * - DR-3
     - A TAP start during traffic breaks the macros' rule of no access around an A_BIST_EN edge, and March data is later written back to DRAM.
     - serious
     - BIST starts from a drained core, the macros are idle for a cycle on each side of every A_BIST_EN edge, early stops included, and every slot is marked empty afterwards.
     - Bench ``test=bist`` (start during a write-back, AXI monitor on DRAM writes), ``test=reset_tap`` (TAP reset during the March), assertions on the macro pins in ``ram_port``.
   * - DR-4
     - ``rst_n`` after 6 of 16 write beats leaves the fabric expecting 10 more, and the next write lands at the old address.
     - serious
     - ``rst_n`` is ARESETn of the port, the fabric's port is reset with it, and the outcome of a reset during a write-back is specified.
     - Bench ``test=reset_core`` (mid-burst and mid-prefetch, AXI checker, DRAM model reset with it, access right after release).
   * - DR-5
     - A 0 shifted into the last stage of the core reset synchronizer resets the domain in the middle of a load.
     - serious
     - A ``test_mode`` mux after every reset synchronizer selects the reset port.
     - Own scan flush on the r11 netlist: 0011 flushed through all 16 chains, no reset fell while shifting, the reset synchronizer flops carried the flush.
   * - DR-6
     - Scan groups allowed 2.5 points off a quarter switch more flops than the tester supply allows, and unbalance the chains by 22%.
     - serious
     - Flops are moved to per-group copies of the root gates in the layout, by location and count.
     - Chain balance on r11 (groups of 2,536 or 2,535, chains of 633 or 634). The own scan flush on r07's netlist found the first shift edge after reset clocking 10,130 flops, because the gate enables came out of reset open; with the enables masked by ``test_mode`` every shift edge of r11, the first included, clocks 2,535 or 2,536.
   * - DR-7
     - In capture the APB registers run on ``clk`` against APB budgets (-2.95 ns), and a free-running stagger counter leaves the tester blind.
     - serious
     - APB ports timed against ``clk`` in capture, scan ports against their group clock in shift, stagger counter reset by ``rst_n`` and counting only while ``scan_en`` is high.
     - Sign-off timing in capture and shift with every register clocked, from run r12 on (until then the root gates shut the clock in those modes, ``runs/r12_release_1_0_1.rst``), and the shift simulation from reset.
   * - DR-8
     - About 488 nets cross a 100 um channel mouth that has 476 tracks before straps.
     - serious
     - Selection before the mouth (about 310 nets for two macros) and channels of 130 um.
     - Net count at each mouth by the floorplan script (325 nets, runs r02 to r11), global-route overflow (runs r03 to r11, no edge short of real tracks).
   * - DR-9
     - 0.65 mm2 of cells in a 3.34 mm2 core is 59% after routing once scan and repair are added.
     - serious
     - Core sized from the expected routed cell area.
     - Floorplan check in CI on the scan-swapped placement, own utilization script on the routed layout (53.45% on r11).
   * - DR-10
     - Capture with every gate open clocks all flops on one edge, twice what the supply tolerates.
     - serious
     - The capture group select in the TAP, reset to group 0 (see R-6).
     - Own scan flush with each one-hot capture group on r11: at most 2,536 flops on a capture edge.
   * - DR-11
     - A prefetch read of line L in flight when batch L/W starts writing can give the display a mix of old and new tiles.
     - minor
     - A batch's first write waits until every prefetch read of its line and color selected from DRAM has returned.
     - Bench ``test=hazards`` (late read returns, batch completing 1 to 10 cycles after the prefetch read).
   * - DR-12
     - SRAM hold was understated, and a 0.5 ns tree offset at slow is only 0.22 ns at fast, so every SRAM input needs delay cells.
     - minor
     - Offset chosen at both corners (about 0.8 ns slow), BIST data and mask from three registers per macro with the delay ahead of the fanout, functional mask tied.
     - Sign-off hold in every mode at the slow, typical and fast corners (met in r11), own hold-buffer script (1.73% of cell area on r11).
   * - R-1
     - A writing-back slot is refilled by a waiting batch's fetch while a prefetch still copies from it, so a line is shown with another line's tiles.
     - serious
     - A writing-back slot is released only when its writes are acknowledged and every copy that selected it has finished.
     - Bench ``test=hazards`` (prefetch copy from a writing-back slot with the next batch of the color waiting).
   * - R-2
     - With one BIST data register per macro, March C- writes only all zeros or all ones and misses shorts between neighbouring bits.
     - serious
     - Even and odd data bits from two registers per macro, a second March pass with an alternating-bit background.
     - Unit bench of ``ram_port`` and ``mbist`` with a modelled short between bits 5 and 6.
   * - R-3
     - With two lanes, a first sample of a second batch of one color at the head of the port holds ``sns_ready`` low while the first batch waits for its remaining samples.
     - serious
     - A batch starts only when no batch of its color owes samples and fewer than UPDATE_LANES batches do. Samples that break the rule are accepted, discarded and flagged.
     - Bench ``test=sense`` (second batch of one color while the first owes samples).
   * - R-4
     - A skipped subpixel lets P advance, so it is later corrected with gains that are far too small.
     - serious
     - A batch with any skipped sample writes back the old P and batch count.
     - Bench ``test=sense`` (header after a batch with skips), reference model.
   * - R-5
     - A transfer accepted as a root gate closes is lost, because the port input register is under a gate whose enable was decided a cycle earlier.
     - serious
     - Port input registers, handshake logic and synchronizers are on the always-open gate. Later stages are woken while the transfer passes the input stage.
     - Bench ``test=idle`` and ``test=sense`` (single samples and pixels after idle gaps of every length up to 4 cycles).
   * - R-6
     - The capture mask resets to all ones, so a default capture clocks every flop on one edge.
     - serious
     - A 2-bit capture group select that resets to group 0.
     - Bench ``test=regs`` (reset value), own capture count on the r11 netlist.

Release 1.3 plan
----------------

The plan of release 1.3, a CLIPPED status register made in metal only from
release 1.2's spare cells, was reviewed against the specification and release
1.2's layout in the same way. The five cases below were fixed in the plan
before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - Four new flops beside the code register join one or two scan groups, which then hold 2,560 or 2,558 flops against a quarter of 2,556.75, and the shift check fails.
     - serious
     - One flag for the four colors, which keeps every group within one flop of a quarter wherever it lands.
     - Own ``chain_balance`` and ``scan_shift`` on the ECO layout.
   * - E-2
     - The netlist has only ``lane_code < code_ceiling``, whose complement also holds for a full-scale code under a ceiling of 1023, and the lanes hold their last word while the pixel gate is shut, so an always-on flag sets again right after its clear with the display off.
     - serious
     - The flag sets on a valid code word only, at or above its ceiling, and the interface states that condition and its consequences.
     - Bench ``test=ceiling`` (one above, at and one below the ceiling, ceilings of 1023, display off, BIST drain), the planted faults, and sign-off's equivalence of the ECO netlist with the patched RTL's.
   * - E-3
     - A glitch figure from the driver's holding resistance alone ignores the wire's (about 2 ohm/um), so the far sinks of a long reset net are underestimated, and release 1.2, rebuilt byte for byte, cannot be mended.
     - serious
     - The bound is the smaller of charge sharing and the coupled current through the resistance upstream of each receiver, recorded as a measurement on release 1.2. Nets that need a stronger driver stand in the pending list for the next layout.
     - Own ``coupling_glitch`` with its no-coupling and added-coupling cases. Release 1.2 measured 65 nets over the bar (run r19), and release 1.3 left 4 of them over it. Release 1.4 routes every reset and held net that spans over 70 um at 1.0 um spacing and routes again those that the router drew at the default rule, and every receiver stays within the bar (run r21, worst 24.2%).
   * - E-4
     - ``apb_presetn`` leaves the core registers as they are, so a case "each reset clears the flag" fails for an always-on core register.
     - serious
     - ``rst_n`` clears the flag. The APB and TAP resets leave it, as they leave ERROR.
     - Bench ``test=ceiling`` (a case for each reset) and the registers' unit bench.
   * - E-5
     - The ECO stage destroys every wire of a touched net, and touched nets (clock, reset and scan-enable leaves, chain links, the register bridge's nets) can carry Metal5. Patch nets of a millimetre or more from x1 spares break slew and setup.
     - serious
     - Only changed connections are routed, on Metal1 to Metal4. TopVia1 and above are held, and Metal5 and Via4 unless a touched net's own wiring must change, listed net by net. Spare buffers serve as planned repeaters, and the worst path's nets keep their wiring.
     - Sign-off's ``frozen`` layers and figures, ``slack`` and ``electrical`` on the ECO layout. The patch's touched nets keep their Metal5; the 43 respaced reset and held-high nets that had Metal5 wires lose them, each shape listed in ``runs/r19_held_layer_changes.txt`` and each net under ``[frozen]`` except.
