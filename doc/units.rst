Unit boundaries
===============

These are the signals between the units of ``ocmp``. Port behaviour, registers,
DRAM layout and word formats are in the interface description. Sizes and codes
are in ``rtl/ocmp_pkg.sv``. Every unit takes ``clk`` (its root-gated clock) and
``rst_n`` (the core reset, asserted asynchronously, released synchronously).
A pulse is high for exactly one cycle.

Root gates and clocks
---------------------

We gate the core clock at the root, one gate per function, in ``clk_rst``:

=================  ====================================================  ========================
gated clock        units                                                 enable (functional)
=================  ====================================================  ========================
``gclk_aon``       ``pix_in``, ``batch_ctl``, core side of ``apb_regs``  always
``gclk_pix``       ``tile_dec`` x4, ``inv_lane`` x4                      ``wake_pix``
``gclk_mem``       ``slot_mgr``, ``ram_port`` x12 (and the macros),      ``wake_mem``
                   ``prefetch``, ``writeback``, ``axi_mst``
``gclk_upd``       ``upd_lane``, ``rls_gain``                            ``wake_upd``
``gclk_bist``      ``mbist``                                             ``wake_bist``
=================  ====================================================  ========================

A ``wake_*`` signal is combinational and is high in the cycle before the one in
which the gated logic needs an edge. ``clk_rst`` registers it on the ungated
clock beside the gate, so the gate opens for the next edge. A unit keeps its
wake signal high for as long as it holds work, and until one cycle after its
last output changes. Every flop of the core is on one of these gated clocks.
Only the gate enable registers and the shift stagger counter are on ``clk``.

``clk_rst`` instantiates four copies of each root gate, one per scan group
(``gclk_X[3:0]``). The RTL connects every unit to copy 0. The layout moves
flops onto the other copies by location and count.

Configuration and status
------------------------

``apb_regs`` drives these in the core domain (``gclk_aon``). They change only
while ``cfg_enable`` is low, except where noted.

==========================  =====  ==========================================
signal                      width  meaning
==========================  =====  ==========================================
``cfg_enable``              1      display enabled (CTRL.ENABLE)
``cfg_update``              1      sense batches accepted (CTRL.UPDATE)
``cfg_tile_base``           32     DRAM byte address of line 0's tiles
``cfg_state_base``          32     DRAM byte address of line 0's RLS state
``cfg_num_lines``           12     lines in a frame
``cfg_v1``, ``cfg_v2``      10     the two sense drive codes
==========================  =====  ==========================================

Status into ``apb_regs``: ``st_running`` (display has a line in its displayed
slots), ``st_batch_open``, ``st_retired`` (pulse per retired batch),
``err_sof``, ``err_eol``, ``err_sense``, ``err_axi`` (pulses, made sticky in
``apb_regs``).

Pixel path
----------

``pix_in`` (``gclk_aon``) owns the pixel port. It accepts a pixel when
``pix_valid``, ``pix_ready`` and holds it in one register. ``pix_ready`` is
high only when ``cfg_enable``, ``lane_ready`` and not ``drain``.

=================  ===  =====  ==================================================
signal             dir  width  meaning
=================  ===  =====  ==================================================
``lane_ready``     in   1      every ``tile_dec`` holds the parameters of the next column
``drain``          in   1      memory BIST drain: close the port
``px_valid``       out  1      accepted pixel in the input register
``px_data``        out  48     its drive codes, color c in bits 12c+11:12c
``px_col``         out  9      its column, 0 to 479
``px_sof``         out  1      first pixel of a frame
``px_eol``         out  1      last pixel of a line
``line_end``       out  1      pulse: column 479 was accepted
``wake_pix``       out  1      pixel gate wake
``pix_idle``       out  1      nothing in the pixel path (for the drain)
=================  ===  =====  ==================================================

``tile_dec`` c (``gclk_pix``) reads tiles of color c from the displayed slot,
starting at tile 0 on ``disp_go``, at least two tiles ahead of the pixels. A
``disp_go`` during a drain starts no line, since the display restarts at line 0
after the March and the pixel clock may stop before the first reads.

==================  ===  =====  ==================================================
signal              dir  width  meaning
==================  ===  =====  ==================================================
``disp_go``         in   1      pulse: every color's displayed slot holds the next line
``drain``           in   1      the block drains for a memory BIST
``rd_req``          out  1      display read of the displayed slot (always granted)
``rd_par``          out  1      SRAM parity of the read (tile index bit 0)
``rd_word``         out  6      word (tile index bits 6:1)
``rd_data``         in   64     word of the read issued two cycles earlier
``pop``             in   1      ``px_valid``: the head column is consumed
``vth``, ``gain``   out  12     parameters of the head column
``ready``           out  1      head valid
==================  ===  =====  ==================================================

``inv_lane`` c (``gclk_pix``) computes one code a cycle with a fixed latency and
carries ``sof``/``eol`` beside the data. Lane outputs feed ``code_*`` registers.

Memory system
-------------

``slot_mgr`` arbitrates each tile SRAM in the cycle of the request. The
display read always wins. The fill write (prefetch or batch fetch) comes next,
but an update access that has waited one cycle and a write-back read that has
waited two go ahead of it, so that neither starves while a color is
prefetched. It owns the slot role table of each color
and the valid line of each slot. It drives ``disp_go`` and takes ``line_end``.
Every read returns its word two cycles after the grant, from the capture
register in ``ram_port``.

Update lane boundary (one set per lane ``l``):

====================  ===  =====  ===============================================
signal                dir  width  meaning (direction seen from ``upd_lane``)
====================  ===  =====  ===============================================
``bat_start``         in   1      pulse: a batch starts, gains valid on ``gain_k*``
``bat_color``         in   2      its color
``bat_v1``            in   10     its first drive code
``bat_v2``            in   10     its second drive code
``smp_valid``         in   1      a sense sample
``smp_ready``         out  1      lane accepts it
``smp_i1``            in   12     current at ``bat_v1``
``smp_i2``            in   12     current at ``bat_v2``
``smp_skip``          in   1      leave this subpixel as it is
``smp_col``           in   9      its column, 0 to 479, in order
``bat_done``          out  1      pulse: every state and tile write of the batch is done
``bat_skipped``       out  1      some sample of the batch had ``smp_skip`` (valid with ``bat_done``)
``st_req``            out  1      state SRAM access
``st_we``             out  1      write
``st_addr``           out  8      word (subpixel pair)
``st_wdata``          out  64     data
``st_gnt``            in   1      granted this cycle
``st_rvalid``         in   1      read data valid (two cycles after a granted read)
``st_rdata``          in   64     read data
``tu_req``            out  1      tile access in the updating slot of ``bat_color``
``tu_we``             out  1      write
``tu_par``            out  1      parity
``tu_word``           out  6      word
``tu_wdata``          out  64     data
``tu_gnt``            in   1      granted this cycle
``tu_rvalid``         in   1      read data valid (two cycles after a granted read)
``tu_rdata``          in   64     read data
``upd_busy``          out  1      lane holds a batch (for the gate and the drain)
====================  ===  =====  ===============================================

``rls_gain`` serves one batch start at a time for ``batch_ctl``:

==================  ===  =====  ===============================================
signal              dir  width  meaning (seen from ``rls_gain``)
==================  ===  =====  ===============================================
``gain_start``      in   1      pulse: compute gains from the header
``gain_v1``         in   10     first drive code
``gain_v2``         in   10     second drive code
``gain_p``          in   96     P from the header (p11, p12, p22 from bit 0 up)
``gain_done``       out  1      pulse: gains and new P valid, held until the next start
``gain_k``          out  *      K1 and K2, widths in ``ocmp_pkg``
``gain_p_new``      out  96     P after the batch
==================  ===  =====  ===============================================

``batch_ctl`` (``gclk_aon``) owns the sense port, opens and closes batches, asks
``prefetch`` for a batch's old tiles and state, starts ``rls_gain``, feeds the
lane, and hands a finished batch to ``writeback``. ``mbist`` raises ``drain``,
waits for ``drain_done`` (pixel path idle, no batch, AXI idle), runs, and pulses
``bist_clear`` at the end, which marks every slot and state SRAM empty.

Test
----

``tap_ctl`` (``tap_tck``) gives ``bist_start`` (level), ``capture_group`` (2
bits, reset to 0) and reads ``bist_busy``, ``bist_done``, ``bist_fail[11:0]``
through its own synchronizers. ``apb_regs`` keeps its APB side on the clock
that ``clk_rst`` gives it: ``apb_pclk`` in functional mode, the scan group 3
root gate in test modes.
