Verification of ocmp
====================

The top-level testbench ``ocmp_tb`` checks ``ocmp`` at its ports against
"Interface of ocmp". It was written from that document and the reference
model, not from the RTL of the units. Every run is self-checking and ends with
``BENCH PASS`` or ``BENCH FAIL``. The same bench runs in Verilator, as the
sign-off command builds it, and in the simulator.

Structure
---------

The design stands once, as ``dut``, with its default ``UPDATE_LANES``. Around
it the bench has:

* a DRAM model (``tb/axi_dram.sv``), an AXI slave over a 64 KB window that
  holds the tiles and RLS state of four lines. Read latency, write response
  latency and the ready and valid duty of every channel are set per run. Read
  bursts of different IDs are returned in any order and their beats
  interleave, and read data is taken from memory when the beat is presented,
  so a read that overtakes a write shows it. The model is reset with
  ``rst_n``, keeps its contents, and reports a read of a beat that a write in
  flight covers, and a write of a beat that a read in flight covers, since the
  block promises neither,
* an AXI protocol checker (``tb/axi_checker.sv``): no request while ``rst_n``
  is low, payload stable while valid is high and ready low, WLAST on the last
  beat of its address, WSTRB all ones, INCR bursts of 16-byte beats of at most
  16 beats that cross no 4 KB boundary, the IDs of the stream table, each ID
  inside its own area (one color of one line for tiles, one batch for state),
  and responses only for issued IDs,
* an APB master (``tb/apb_master.sv``) that drives on the falling edge of
  ``apb_pclk`` and checks that ``apb_pready`` is low during ``apb_presetn``
  and that every access takes exactly five wait states. It counts APB edges
  from the last release of ``apb_presetn`` and of ``rst_n``, and holds an access
  set up before edge 7 to the bound of "APB registers" in the interface
  (complete by edge 13, or end at once with ``apb_pslverr`` while the core
  reset may still be seen). It prints every such access with its edges,
* a TAP driver (``tb/tap_driver.sv``) that changes TMS and TDI on the falling
  edge of ``tap_tck`` and samples TDO on the rising one,
* a pixel source that follows 4K120 line timing (480 pixels, then 29 idle
  cycles), random gaps, or gaps of 0 to 4 cycles in turn, and can set a wrong
  ``pix_sof`` or ``pix_eol``,
* a code checker with the latency monitor,
* a sense source that sends batches in column order with gaps or held before a
  chosen column, and single samples outside any batch,
* a batch tracker that sees each batch's first write and its retirement (the
  last write response) in the DRAM model, and a watchdog.

Clocks are ``clk`` at the period given by ``+period_ns`` (7.272 ns by
default), ``apb_pclk`` at 20 ns and ``tap_tck`` at 50 ns, with unrelated
phases. The three resets start high and fall together at 1 ns, before the
first clock edge, so that every asynchronous reset sees an edge, and are
released 16 core cycles later. A run is chosen by ``+test=NAME``, and ``+seed=N`` changes the random
choices of the DRAM model and the sources.

Vectors
-------

``model/vectors.py`` writes ``tb/vectors/`` from the reference model
(``model/tile.py``, ``model/inversion.py``, ``model/rls.py``) and the generated
panel of ``model/panel.py``. The files are committed, and
``python3 model/vectors.py`` makes them again from the repository root. Any
change to the model must be followed by this command, and
``python3 model/vectors.py --check`` fails while the committed files differ
from what the model gives. Every run sets NUM_LINES to 4, so a frame is four
slice lines.

=================  ======================================================================
file               contents
=================  ======================================================================
``dram.hex``       initial DRAM window: tiles, state words and header of every line and color
``pixels.hex``     drive codes of the four lines, one pixel a row
``codes.hex``      expected codes of each tile set (16 initial ones, then one per batch)
``batches.hex``    line, color and the batch whose results each batch starts from
``samples.hex``    480 sense samples a batch, with the skip flag
``results.hex``    DRAM after each batch: 120 state beats, the header, 60 tile beats
``counts.hex``     numbers of batches, tile sets and lines
=================  ======================================================================

Lines 0 to 2 hold the panel's tiles and a state consistent with them, with the
header of two earlier batches. Line 3 holds tiles at the clamps (bases 0 and
4095, deltas -16 and 15) and a never-sensed state, and its drive codes include
0 and 4095. The generator stops if line 3 reaches no code 0 or 1023.

Checks
------

Codes. Every accepted pixel must give exactly one code word, in order, 11
cycles after the edge that took it, with ``code_sof`` and ``code_eol`` equal
to the pixel's flags. The bench keeps every version of each line and color
that a run creates: the initial tiles and the results of each batch. A line
may show any version from the newest whose write-back had started when the
prefetch of that line could begin (the end of the line two earlier) to the
newest that had taken its last sample. Within one line each color must match
one version in all 480 columns, which checks that a color is wholly old or
wholly new. The display must also come to show each batch's result.

Code ceilings. The expected code of a color is min(code, ceiling), with the
ceiling taken from CODE_MAX of that color. The checker pairs one ceiling with
one version for each color of a line, so every word of the line must agree with
a single pair. A line may show the ceiling that was in force 24 cycles before
the previous code word left, a ceiling written since then, or one whose write
is still in flight when the line's first word leaves. After an idle display of
more than 64 cycles the 24 cycles are counted back from 64 cycles before that
first word. A write that completes well inside a line therefore reaches only
the next line, and every later line must show it. The bench takes every
ceiling write as landed, even one that ends with ``apb_pslverr``, which it
reports as an error, so a design without the registers also gives codes that
fail. A core reset returns every ceiling to 1023. Lines are counted by the
block's own columns, which agree with ``code_sof`` and ``code_eol`` in every
run that changes a ceiling.

Clip flag. CLIPPED is read after whole lines, not word by word. Before such a
line the bench writes the ceilings, clears the flag and reads it back as 0,
and after the line's last code the flag must be 1 exactly when the largest
model code of some color of that line is at or above its ceiling. The ceilings
are written while no line passes, so the line must take them.

A clear that meets a word at a ceiling in the same ``clk`` cycle needs the
edge that serves the clear. A write is served at the fourth or the fifth edge
after its setup phase, by the phase of the clocks, so the bench first writes
CODE_MAX_W with its fourth edge at F-3 of a line and sees from the line's first
W code which of the two served it. The clear is set up eight APB cycles later,
22 ``clk`` cycles and 16 ps of phase on, and the bench takes it to be served at
the same edge after its setup. Every word of that line is at the B ceiling of
0, and the pixel source stops so that the last word sets the flag at the edge
of the clear, or in a second line at the edge before it.

DRAM. When a batch retires, its state, header and tiles in DRAM must equal the
model's results, and at the end of a run the whole window must equal the
initial image with the retired batches applied. The first sample of a batch
must not be taken before its 181 beats of state, header and old tiles were read
after the sample was offered, and no write of a batch may come before its last
sample.

Figures. The workload run prints ``FIGURE batch_cycles`` (the longest time
from a batch's first sample being offered to its last write response),
``FIGURE pixel_stall_cycles`` (cycles with ``pix_valid`` high and
``pix_ready`` low after the first pixel was taken) and every run with pixels
prints ``FIGURE pixel_latency`` (the largest number of cycles from the
accepting edge to the edge at which ``code_valid`` is seen).

Runs
----

==================  =======================================================================================
run                 what it does and checks
==================  =======================================================================================
``workload``        Full-rate 4K120 lines with three batches back to back and the prefetch streaming, against a
                    fabric that answers reads after 40 to 60 cycles and writes after 20 to 40, with no
                    back-pressure. Codes, DRAM, latency, no stall, ``batch_cycles`` within 2,000, RETIRED 3,
                    ERROR clear. ``reset_apb`` and ``reset_tap`` use the same fabric.
``idle``            Enable, wait for the prefetch of lines 0 and 1 (exactly 480 read beats), then 3,000 cycles in
                    which no output port may change. Afterwards single pixels after gaps of 0 to 4 cycles.
``regs``            Reset value and field width of every register, unmapped addresses, writes to read-only
                    registers, configuration locked while CTRL is not 0, ERROR.SOF, EOL, SENSE and AXI set and
                    cleared one bit at a time, STATUS.RUNNING and BATCH_OPEN, RETIRED, ``pix_ready`` low within
                    four cycles of clearing CTRL.ENABLE and a restart at line 0. TAP: IDCODE after a TAP reset and
                    by instruction, instruction capture 0001, BYPASS for undefined instructions, CAPTURE_GROUP
                    reset and read back, MBIST_STATUS and MBIST_CTRL at rest.
``ranges``          The clamped tiles and extreme drive codes of line 3 (codes 0 and 1023 must be seen), and a
                    batch of extreme samples (currents 0 and 4095) whose results reach Vth 0, gain 4095 and the
                    delta limits.
``sense``           Samples discarded and flagged: with CTRL.UPDATE clear, without ``sns_first`` when no batch is
                    open, of another line, of another color, a first sample of another color and of the same
                    color while a batch owes samples. A batch with gaps of 0 to 4 cycles in turn and at random,
                    and a batch with skipped subpixels (a whole tile and the last column among them), whose header
                    keeps the old P and count.
``axi``             Read latency 20 to 260 cycles, write responses 10 to 150, ready and valid held low about half
                    the time on every channel, AWREADY only while WVALID is high, beats of different IDs
                    interleaved, one read and one write answered with SLVERR (ERROR.AXI set, data used as it
                    came). Bursty pixels, two batches.
``hazards``         Three batches of line 2 color B each completing 1, 5 and 10 cycles after the prefetch read of
                    their line and color is accepted, with that read returning 300 cycles late. A batch whose
                    write-back is met by the prefetch of its line (line 1 color G), with the next batch of the
                    color waiting. The DRAM model holds WREADY low from before the batch writes until that line
                    is displayed, so DRAM still has the old tiles and the line must show the new ones. The write
                    responses are then held until the next prefetch of the line reads the next color, so its
                    copy has begun, and are given at once. The slot is acknowledged during that copy while the
                    next batch of the color waits for it, and the line must again show the new tiles in every
                    column. The same meeting of a copy and the acknowledge of its slot is then set up for colors
                    W and R, with WREADY free: a batch of line 1 holds its write responses while the next batch
                    of the color, on another line, waits for the slot, and the responses are given when the
                    prefetch of line 1 reads the next color. A first sample of a second batch of one color while
                    the first owes samples, then that batch queued behind it. A batch of a line and color offered
                    while the earlier one still writes back, which must wait for the retirement.
``bist``            MBIST started through the TAP while a batch writes back and another owes samples. Ports close,
                    the write-back finishes and DRAM holds its results, the other batch is dropped and its later
                    samples are discarded and flagged, no read is issued until a fresh prefetch of line 0 and no
                    write at all, DONE and PASS with no FAIL bit, no second March while START stays set, display
                    from line 0, and a batch after the March. A second March with CTRL.ENABLE clear must drain
                    and end with DONE and PASS.
``reset_core``      ``rst_n`` pulsed while a prefetch burst is half returned and while a write burst of a batch has
                    taken six beats. Ports closed during reset and for two edges after it, an APB access during
                    the reset ending with ``apb_pslverr`` and reading 0, an APB access and a waiting pixel and
                    sample on the first cycle after release, after the second pulse an APB access set up at edge
                    5, and after each an access set up at edge 7 that must be served with five wait states,
                    registers back at reset values.
                    Every beat of the lost batch must be wholly old or wholly new. The batch then runs again from
                    the old data.
``reset_apb``       ``apb_presetn`` pulsed during a read and during a write while pixels and a batch run. Pixels
                    are never stalled, an access on the first cycle after release completes normally within the
                    bound, and the register values survive. Then eight more pulses, each released at another
                    phase of ``clk``, with a read set up 1 to 8 edges after the release.
``reset_tap``       ``tap_trst_n`` pulsed during a data shift with the display running, and during the March. An
                    IDCODE shift starting on the first TCK cycle after release must read 0x1000C0D3, an APB read
                    set up in the first APB cycle after release takes five wait states,
                    CAPTURE_GROUP returns to 0, a March stopped by the TAP reset or by clearing START leaves DONE
                    clear, and the display restarts at line 0.
``ceiling``         Code ceilings, in five parts that also run alone as ``ceiling_regs``, ``ceiling_values``,
                    ``ceiling_line``, ``ceiling_resets`` and ``ceiling_clip``. Reset value 1023 of
                    CODE_MAX_W, R, G and B, bits 31:10 read 0, a distinct value in each register, 0x038
                    unmapped, and writes accepted while CTRL is not 0. Lines 0 to 2 with ceilings 400 for W
                    (below most codes), an R code that occurs, one above every G code of those lines and 0
                    for B, then 1023, 0, 512 and 1022 written between lines for lines 3 and 0. Writes of all
                    four ceilings that complete between columns 150 and 330 of a line, at 4K120 timing and
                    with random gaps, must leave that line at the old ceilings and give the next line the new
                    ones. A write just after the last word of a line must reach the line after next.
                    ``apb_presetn`` and ``tap_trst_n`` leave the ceilings as written and the codes limited,
                    and after ``rst_n`` they read 1023 and no code is lowered. CLIPPED: accesses without
                    ``apb_pslverr``, bits 31:1 read 0, and on lines 0 and 2 each color alone with its largest
                    code one below (not set), at and one above its ceiling (set), the others at 1023. Line 1,
                    whose one R code of 1023 sets the flag under the reset ceilings, and line 3 with all four
                    ceilings at 1022. The flag holds through a line that reaches no ceiling and after writes
                    of 0 and of 0xFFFFFFFE, and a write of 1 clears it. Words held in the lanes at the B
                    ceiling of 0 set nothing, with the display idle, off, or drained for a March that is then
                    stopped. A clear served at the edge of the last word at a ceiling leaves the flag set,
                    one served an edge later clears it. ``apb_presetn`` and ``tap_trst_n`` leave it set and
                    ``rst_n`` clears it.
``update_clear``    A first sample of line 1 color R waits at the port while its batch is fetched with reads
                    answered 200 to 300 cycles after AR, and CTRL.UPDATE is cleared. The sample must be
                    discarded within 200 cycles with ERROR.SENSE, and three later batches must retire, one of
                    another color, one of the same color and one of the same line and color. RETIRED 3, STATUS
                    and ERROR clear.
``update_start``    With reads answered 30 cycles after AR, a first sample of line 0 color R is taken while the
                    write setting CTRL.UPDATE is served, so it waits at the buffer head while its batch is
                    fetched, and CTRL.UPDATE is cleared at each cycle from 440 to 470 after the header arrives
                    (the opening ends at 458). Then the same 31 clears with the sample waiting at the port.
                    After each, the other 479 samples follow, UPDATE is set and a whole batch of line 1
                    color B must write back within 8,000 cycles. Either the first batch writes back and
                    ERROR stays clear, or it writes nothing and ERROR.SENSE is set, and RETIRED and STATUS
                    agree. These streams are not in the vectors, so their DRAM areas are taken as written.
``bist_switch``     The DRAM holds back the last prefetch burst of line 1, so the display waits at the end of
                    line 0, and releases it at a chosen cycle around a stop. 21 drains move the switch to
                    line 1 from about 8 cycles before the drain to 12 cycles into it (one runs the whole
                    March), 8 disables do the same around a disable, and 6 drains fall around the last pixel
                    of line 0. Each drain must end, ``pix_ready`` stays low until a fresh prefetch of line 0,
                    and the codes after each restart are checked. A batch retires afterwards.
``bist_hold``       For colors 2, 1, 3 and 0 of line 0 in turn, a batch's write-back holds its first write for
                    the prefetch of its line and color, which has issued only its first bursts (ARREADY held
                    low), when START arrives. The batch must retire, the March end (DONE and PASS, or BUSY
                    clear after an early stop), the drain read exactly the color's four bursts and then a
                    fresh prefetch of line 0, and RETIRED reach 4 with ERROR clear.
``copy_disable``    With write responses held, CTRL.ENABLE is cleared 0, 20 and 40 cycles after the prefetch of
                    line 1 begins to copy color 0 from the writing-back slot, and set again within 110 cycles
                    of that, before a copy could end. No assertion may fire, the batch retires, and line 1
                    shows its new tiles.
==================  =======================================================================================

Design review coverage
----------------------

======  ============================================================================================
item    covered by
======  ============================================================================================
DR-2    ``workload`` at the default of one lane. No run interleaves two batches, since the block has
        one lane.
DR-3    ``bist`` (start during a write-back, no DRAM write of March data, fresh prefetch),
        ``reset_tap`` (TAP reset during the March).
DR-4    ``reset_core`` (mid-burst and mid-prefetch, protocol checker, DRAM model reset with ``rst_n``).
DR-11   ``hazards`` (late prefetch returns, batch completing 1 to 10 cycles after the prefetch read).
R-1     ``hazards`` (prefetch copy from a writing-back slot while the next batch of the color waits, on
        colors W, R and G).
R-3     ``sense`` and ``hazards`` (first samples while a batch of the color owes samples).
R-4     ``sense`` (header after a batch with skips).
R-5     ``idle`` (pixels after gaps of 0 to 4 cycles) and ``sense`` (samples after such gaps).
R-6     ``regs`` (CAPTURE_GROUP reset value).
======  ============================================================================================

Every meeting in the interface's table of meetings on one address or resource
is set up by some run, except the display, fill, update and write-back on one
tile SRAM in the same cycle, which the bench cannot see at the ports and which
every run with a batch and pixels exercises without a check of its own.

Not covered
-----------

* The rule that the macros are idle for a cycle around every A_BIST_EN edge is
  not seen at the ports. The bench must not reach inside the design, so that
  check is left to assertions in the RTL.
* March C- finding a fault: every macro model is good, so FAIL bits are only
  checked to stay clear.
* Two update lanes. The runs assume the default of one.
* Scan and the test modes (``test_mode`` and ``scan_en`` are held at 0). The
  scan shift and capture simulations are separate.
* Batch time is held to 2,000 cycles only in the workload run. Under the
  latencies of the ``axi`` run batches are checked for their results alone.
* The APB bound after a reset is checked in a simulation in which every
  synchronizer passes its input on its second edge. A flop that resolves late
  in silicon can add an edge to each crossing. The bound is checked tightly
  after ``apb_presetn`` alone (edge 13 is reached) and after ``rst_n`` alone,
  not after both resets released together.
* The meeting of a prefetch copy with the acknowledge of its slot is set up for
  colors W, R and G, not B. The bench sees that a copy has begun only through
  the prefetch read of the next color of the line, and B is the last color.
  That sign also relies on the prefetch taking the colors of a line in order,
  which is the block's own choice. A design that orders them otherwise fails
  the run with the message that the meeting was not set up.
* The exact edge at which a ceiling write meets a line boundary. The bench
  lets a line whose first word leaves within about 24 cycles of a write, or
  while the write is in flight, show either ceiling, and holds only writes
  well inside a line to the next line.
* A line cut by a wrong ``pix_eol`` under a ceiling other than 1023. The runs
  with flag faults keep every ceiling at 1023.
* The word that sets CLIPPED. The bench reads the flag once a line has ended,
  so a flag set by another word of the same line passes, as long as the line
  holds a word at its ceiling. Only the same-edge case looks at single edges.
* The same-edge case of CLIPPED assumes that two writes set up at nearly the
  same phase of the clocks are served at the same edge after their setup
  phases, which the interface implies but does not state. In the RTL both are
  served at the fourth edge.
* The update lane never stalls in any run, and every ``else if (advance)`` arm
  of ``upd_lane`` with ``advance`` low is unreached (coverage). We found no
  condition at the ports that stalls it with one lane. The lane stalls only
  when one of its two-entry write queues would fill or the old tile is missing
  at the merge, and:

  * DRAM reaches a batch only before and after the lane runs it. The state,
    header and old tiles are all read before the first sample is taken, and
    the write-back starts after the last one, so read latency, gaps in read
    data and back-pressure on the write channels move the batch as a whole.
    A batch that has left the lane waits for the writing-back slot outside it.
  * Gaps between sense samples leave bubbles in the lane and never fill its
    queues.
  * The lane's state SRAM has no other user while the batch runs.
  * On the tile SRAMs of its color, an update access that has waited one cycle
    goes ahead of the fill (meetings table of "Interface of ocmp"), and the
    display reads one SRAM at most every other cycle. At one sample a cycle
    the lane needs a tile write and a read ahead every four cycles, which a
    grant every second cycle just serves. The display costs the lane a cycle
    only when it reads on the lane's second try, and prefetch data for the
    lane's color arrives for at most 60 beats a line, which the queues and
    the two tiles read ahead absorb.

  In simulations with a probe on the lane's stall register, outside this
  bench, read data held back for 20 to 300 cycles and then released at full
  rate during a batch of the prefetched color, with samples and pixels at full
  rate, never raised it. The reasoning above is not a proof.

Surviving mutants
-----------------

The sign-off mutant check, run on this bench together with the bench and
coverage checks, catches 28 of 30 mutants over all modules and 14 of 20 in
control logic (runs r21 and r22, the same mutants). Coverage in the same run is 98.9% of lines and 95.4%
of branches with the runs beside the twelve, and 98.5% and 94.7% by the twelve
alone. Mutant 30 of the
draw, which holds the copy select of color R at 0, is caught by the
``hazards`` run since the copy meeting is set up for color R. The mutants
below stay alive, and none is answered by a change to the design. The batch
times quoted come from the workload run of each mutant.

==================  ============================================  ==============================================================
mutant              change                                        why no run catches it
==================  ============================================  ==============================================================
18 (all)            ``rst_sync``: the reset port stuck at 0 in    It acts only while ``test_mode`` is high. The bench holds
                    the test-mode branch of ``u_apb_rst``         ``test_mode`` at 0, since the netlist with its scan chains
                                                                  behaves differently there and the scan simulations are
                                                                  separate.
29 (all)            ``prefetch``: ``pf_tail`` never set           Burst order is free (interface, "AXI manager"). The mutant
                                                                  issues batch state bursts later and keeps every result (codes,
                                                                  DRAM, no stall). In the workload run the batch time becomes
                                                                  1,482 cycles against 1,440.
102 (control)       ``prefetch``: ``pf_ahead`` inverted           As 29, with the batch time of the workload run at 1,875
                                                                  cycles, still within 2,000. The order is free, but the margin
                                                                  is small.
100 (control)       ``slot_mgr``: the round robin records a       The order among update, write-back and copy reads that have
                    write-back grant as an update grant           not waited is free (interface, meetings table). The workload
                                                                  run gives the same batch times and beat counts as without the
                                                                  mutant.
109 (control)       ``mbist``: ``armed`` stuck at 0 in the BIST   The BIST clock also runs while idle, and START is taken one
                    gate wake                                     core cycle earlier. START comes from the TCK domain through a
                                                                  synchronizer, so the drain has no fixed cycle at the ports to
                                                                  check. In the workload run the batch time becomes 1,432
                                                                  cycles against 1,440, with every result unchanged.
90 (control)        ``upd_lane``: ``m2b`` loaded in every cycle   The gains unit holds K2b until the second half of the next
                    but a batch start                             batch's gain computation, hundreds of cycles after that batch
                                                                  starts. With one lane the next batch starts only after the
                                                                  last sample of the batch in the lane, which has drained long
                                                                  before.
99, 108 (control)   ``upd_lane``: ``gather_index`` and            No run stalls the update lane, and no condition at the ports
                    ``intercept_p`` advance through a stall       was found that does (see "Not covered"), so the stall arm is
                                                                  never taken.
==================  ============================================  ==============================================================

Planted faults
--------------

``signoff/ocmp.toml`` plants these faults in the RTL, five in the code
ceilings and five in the clip flag, and each must fail the bench.

==================================  =========================================================================
fault                               change
==================================  =========================================================================
``ceilings_loaded_inside_a_line``   the active ceilings load in every cycle, also inside a line
``eol_ends_no_line``                a word with ``code_eol`` does not end the line
``ceiling_bit_0_lost``              bit 0 of a ceiling that limits a code reads 1
``ceilings_reset_to_1022``          the ceilings reset to 1022
``code_max_w_writes_b``             a write to CODE_MAX_W lands in the B ceiling
``clip_set_ignores_valid``          the flag also sets on the word that the lanes hold
``clip_any_write_clears``           any write to CLIPPED clears it, whatever bit 0 holds
``clip_not_sticky``                 the flag follows the last word instead of holding until cleared
``clip_strict_compare``             the flag sets only above the ceiling, not at it
``clip_clear_wins``                 a clear wins over a word at a ceiling in the same cycle
==================================  =========================================================================

Running
-------

The run list for the sign-off configuration is:

.. code-block:: json

   ["+test=workload", "+test=idle", "+test=regs", "+test=ranges", "+test=sense", "+test=axi",
    "+test=ceiling", "+test=hazards", "+test=bist", "+test=reset_core", "+test=reset_apb",
    "+test=reset_tap"]

Sign-off takes twelve runs at most, so the ``ceiling`` run takes the place of
the second ``axi`` run of release 1.0, which repeated the first with other
random latencies, ready patterns and pixel gaps. That run,
``+test=axi +seed=2``, and the runs ``update_clear``, ``update_start``,
``bist_switch``, ``bist_hold`` and ``copy_disable`` stand beside the twelve as an
``[[extra_bench]]`` of ``signoff/ocmp.toml``, which the sign-off command runs
with the mutants and coverage (in CI on every landing) but not in its bench
check or at a release.

``tb/ocmp_tb.f`` lists the bench files. A simulator takes the RTL files and
the kit's SRAM models first, then this list, with ``ocmp_tb`` as the top and
the run's plusargs, from the repository root.
