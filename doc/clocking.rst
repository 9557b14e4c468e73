Clocking and resets
===================

The core clock ``clk`` reaches every core flop through a root gate in
``clk_rst``. There is one gate per function, and each gate is built four times,
once per scan group. The APB domain runs on ``apb_pclk`` and the TAP on
``tap_tck``. Both are asynchronous to the core, and ``apb_regs`` carries every
register access across with a toggle handshake. Each of the three resets is
asserted asynchronously and released through a synchronizer in its own domain.

Root gates
----------

Every root gate is a ``cg_cell``, a wrapper around the kit's latch gate
``sg13g2_slgcp_1``. Its ``GATE`` pin takes the functional enable and its
``SCE`` pin the test enable of its scan group.

==============  ==============================  ==========================
gated clock     enable register loads           reset value
==============  ==============================  ==========================
``gclk_aon``    1 (0 in test modes)             1, from the ``rst_n`` port
``gclk_pix``    ``wake_pix``                    1, from ``core_rst_n``
``gclk_mem``    ``wake_mem``                    1, from ``core_rst_n``
``gclk_upd``    ``wake_upd``                    1, from ``core_rst_n``
``gclk_bist``   ``wake_bist``                   1, from ``core_rst_n``
==============  ==============================  ==========================

We keep one enable register per function on the ungated clock, and it drives
all four copies of that function's gate (design review DR-1). The layout places
it beside the gates on a balanced leaf, so the gating check sees only its clock
to Q and a short wire. A unit raises its ``wake_*`` in the cycle before the one
that needs an edge. The register loads it at the end of that cycle, the latch
takes it while ``clk`` is low, and the gate passes the next rising edge. A
single wake cycle therefore gives exactly one edge, one cycle later.

The always-on register is reset by the ``rst_n`` port itself and not by the
synchronized core reset, because the core reset synchronizer is clocked by
``gclk_aon[0]`` and could never release behind a closed gate. Its input is
constant in each mode, so its unsynchronized release can at worst delay the
first always-on edge by one cycle. Every gate is open while its reset is low,
so each flop is clocked during reset. A two-state simulation that starts with
the reset already low sees no reset edge, and its flops would otherwise keep
their start values behind a closed gate. The core reset releases on the second
``clk`` rising edge after ``rst_n`` rises.

Only the five enable registers and the stagger counter are on the ungated
clock, and they feed nothing but the gates. They are not scanned. In test modes
every enable register loads 0, so the gates open only through ``SCE``.

Clock gates of the enable registers
-----------------------------------

Below the root gates, synthesis turns the enable of every register group of
four to eight bits into a latch gate of its own (``sg13g2_slgcp_1``), which
replaces the group's hold multiplexers. The 7,500 enable registers of release
1.1 held their value on 95.8% of their clock edges in the sustained run
(run r15), and their clock alone drew 40 of the registers' 51 mW. The TAP and
``clk_rst`` keep their multiplexers, because the TAP runs on ``tap_tck`` and
must not follow ``scan_en``, and the clock unit's registers sit on the ungated
clock beside the root gates.

Each inferred gate takes its functional enable on ``GATE`` and ``scan_en`` on
``SCE``, which the layout connects after the scan swap. In shift mode every
inferred gate is therefore open, and its flops shift on their group's edges
like any other. In capture mode the gate follows its functional enable, so the
enable logic is tested and timed, and a capture edge clocks only the flops of
the open group whose enables are set. A gate and all of its flops belong to one
scan group. Where placement puts the flops of one gate in two groups, the layout
copies the gate for the second group.

``scan_en`` must be stable half a tester period before the first shift edge,
because the gates' latches take ``SCE`` while ``clk`` is low.

Scan shift stagger
------------------

In shift mode (``test_mode`` and ``scan_en`` high) the tester clocks ``clk`` at
10 ns. A two-bit stagger counter on ``clk`` opens the gates of group g when it
equals g, and it advances on every rising edge at which ``scan_en`` is high
(design review DR-7). Each group therefore shifts at 25 MHz, 10 ns after the
previous group, and no edge clocks more than one group. The counter is reset by
the core reset, which in test modes is the ``rst_n`` port, so the first shift
edge after a reset clocks group 0:

::

  tester edge    0    1    2    3    4    5    6    7
  time (ns)      0    10   20   30   40   50   60   70
  clk            /--\_/--\_/--\_/--\_/--\_/--\_/--\_/--\_
  scan_en        ----------------------------------------
  stagger        0    1    2    3    0    1    2    3
  gclk_*[0]      /--\________________/--\________________
  gclk_*[1]      _____/--\________________/--\___________
  gclk_*[2]      __________/--\________________/--\______
  gclk_*[3]      _______________/--\________________/--\_

Counting from a reset, shift edge k clocks group k mod 4. The counter holds
its value while ``scan_en`` is low, so a capture between two loads does not move
it. A load of 4n edges leaves it where it started. The gated copies in shift
mode are the generated clocks ``shift_g0`` to ``shift_g3`` of the constraints.

Capture
-------

In capture mode (``test_mode`` high, ``scan_en`` low) the gates of exactly one
group open on every ``clk`` edge. The group is ``capture_group``, the
CAPTURE_GROUP data register of the TAP (instruction 4'hA, two bits, reset to 0),
so a capture edge never clocks more than a quarter of the flops. Flops behind an
inferred clock gate are clocked only when their functional enable is set.
Capturing every group takes four passes.

``capture_group`` comes from the TCK domain and is not synchronized. It must be
written before the capture clock starts and held while it runs, so its path into
the gates is static in test modes and is excluded from timing for that reason.

Reset synchronizers
-------------------

Each synchronizer (``rst_sync``) is a ``sync_cell`` of two flops that clear
asynchronously and release on the second clock edge after the port rises. A
``test_mode`` mux after it selects the reset port instead (design review DR-5),
because a 0 shifted into the synchronizer would otherwise reset its domain in
the middle of a load. The tester holds every reset port inactive while it
shifts.

=================  ===================  ==============  ==================================
port               synchronizer clock   output          released
=================  ===================  ==============  ==================================
``rst_n``          ``gclk_aon[0]``      ``core_rst_n``  second ``clk`` edge after the port
``apb_presetn``    ``apb_clk``          ``apb_rst_n``   second ``apb_clk`` edge
``tap_trst_n``     ``tap_tck``          ``tap_rst_n``   second ``tap_tck`` edge
=================  ===================  ==============  ==================================

The TAP stays in Test-Logic-Reset until the third ``tap_tck`` rising edge after
``tap_trst_n`` rises. A reset of one domain leaves the other domains running.

The reset synchronizer flops and the always-on enable register take the reset
port directly on their clear pins. Their recovery and removal checks against
the port are not met by design and are excluded, since a late release only
delays the domain by one cycle.

APB clock
---------

``apb_clk`` is selected by ``clk_mux``, a wrapper around one ``sg13g2_mux2_1``.
It is ``apb_pclk`` while ``test_mode`` is low and ``gclk_aon[3]`` in test
modes, so the APB flops belong to scan group 3 and shift and capture with it.
In capture the APB ports are timed against ``clk``. ``test_mode`` is static
within a mode, and the mux is never switched while the test clock runs.

Clock domain crossings
----------------------

Every level that crosses into another clock goes through a ``sync_cell``. The
request fields and the response of ``apb_regs`` cross without one, because the
handshake holds them still while they are sampled. In the functional and
memory BIST modes the constraints bound every path between the APB or TAP side
and the core, in either direction, to one core period (7.272 ns) and take no
hold check on it.

==============================================  ==========  ==================================================
path                                            into        rule
==============================================  ==========  ==================================================
``sync_cell`` first stages                      any domain  asynchronous, max delay 7.272 ns
``apb_regs`` request fields                     core        stable two ``clk`` cycles before use, max delay 7.272 ns
``apb_regs`` response                           APB         stable two APB cycles before use, max delay 7.272 ns
``capture_group``                               root gates  static in test modes
``bist_busy``, ``bist_done``, ``bist_fail``     TAP         ``sync_cell``, fail bits read after done
``bist_start``                                  core        ``sync_cell`` on ``gclk_aon[0]`` ahead of ``mbist``
==============================================  ==========  ==================================================

Register access latency
-----------------------

``apb_regs`` hands a transfer to the core domain in its setup phase by toggling
a request bit. The core takes the request through a two-flop synchronizer and
one more stage and serves it on the fourth or fifth ``clk`` edge after the
setup edge. It writes the register or samples the read data in that cycle and
toggles the acknowledge, together with the response. The APB side takes the
acknowledge through a two-flop synchronizer and one more stage and raises
``pready`` on the fourth ``apb_clk`` edge after the serving edge. At 137.5 MHz
and 50 MHz this gives exactly five wait states, and the transfer takes seven
APB cycles (140 ns) from its setup phase. A write reaches the ``cfg_*`` outputs
before ``pready`` rises, and a read returns STATUS, ERROR and RETIRED as they
were at the serving edge. The extra stage on each side keeps the handshake bit
behind the bit that tells the other side of a reset, so that a toggle made by a
reset is never taken for a request or an acknowledge. The reset cases below
rely on this.

- While the APB side sees the core domain in reset, a transfer ends in its
  first access cycle (no wait state) with ``pslverr`` = 1 and ``prdata`` = 0.
  The APB side sees ``rst_n`` within three APB cycles.
- A transfer in progress when ``rst_n`` asserts either completes normally,
  when the core served it before the reset, or ends with ``pslverr`` = 1 and
  ``prdata`` = 0. It is never served after the reset, so nothing it did
  outlives the reset.
- After ``rst_n`` rises, the core side accepts transfers once the APB side has
  seen the reset and the last request toggle has come through, about ten
  ``clk`` cycles after the release, and the APB side sees this two or three APB
  cycles later. In the unit testbench a transfer set up 99 ns after the release
  was refused and one set up 159 ns after it was served.
- While ``apb_rst_n`` is low, ``pready`` is low and no transfer starts. A write
  in progress when ``apb_presetn`` asserts is either done whole or not at all.
  The core registers keep their values, and the first transfer after the
  release waits until the core side has seen the APB domain up again (ten wait
  states in the unit testbench).
- An error flag raised in the same core cycle as a write that clears it stays
  set.
