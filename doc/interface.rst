Interface of ocmp
=================

``ocmp`` takes one pixel a cycle on its west edge, corrects each of the four
subpixels (W, R, G, B) for the threshold voltage and mobility of its OLED, and
sends four 10-bit source-driver codes a cycle out of its east edge. The
parameters of every subpixel live in DRAM as tiles. The block prefetches the
tiles of the next line over its AXI4 manager port, and it refines them from
sense samples, one batch (one color of one line) at a time. This note gives
what can be seen at the ports and registers, fully enough to verify the block
from. The arithmetic of a code and of an update is given bit by bit by the
reference model (``model/``), described in "Inversion model and word lengths"
and "Update model and word lengths".

Clocks and resets
-----------------

==============  ==================  ===============  ========================================
clock           period              reset            what it serves
==============  ==================  ===============  ========================================
``clk``         7.272 ns            ``rst_n``        pixels, codes, sense, AXI, BIST
``apb_pclk``    20 ns               ``apb_presetn``  APB
``tap_tck``     50 ns               ``tap_trst_n``   TAP
==============  ==================  ===============  ========================================

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released through a synchronizer in its own domain, so the
logic leaves reset two or three edges of its clock after the port rises. A reset
of one domain leaves the other two running. While a domain is in reset no port
that it serves accepts or sends a transfer: ``pix_ready``, ``sns_ready``,
``code_valid`` and ``apb_pready`` are low and no AXI request is made.

Ports
-----

=================  ===  =====  =======  ==================================================
port               dir  width  clock    meaning
=================  ===  =====  =======  ==================================================
``clk``            in   1               core clock
``rst_n``          in   1               core reset, active low; also ARESETn of the AXI port
``pix_valid``      in   1      clk      a pixel is offered
``pix_ready``      out  1      clk      the block accepts it
``pix_data``       in   48     clk      drive codes, color c in bits 12c+11:12c (W=0, R=1, G=2, B=3)
``pix_sof``        in   1      clk      first pixel of a frame
``pix_eol``        in   1      clk      last pixel of a line
``code_valid``     out  1      clk      a code word
``code_data``      out  40     clk      source-driver codes, color c in bits 10c+9:10c
``code_sof``       out  1      clk      ``pix_sof`` of that pixel
``code_eol``       out  1      clk      ``pix_eol`` of that pixel
``sns_valid``      in   1      clk      a sense sample is offered
``sns_ready``      out  1      clk      the block accepts it
``sns_data``       in   24     clk      current at V1 in bits 11:0, at V2 in bits 23:12
``sns_first``      in   1      clk      first sample of a batch (column 0)
``sns_skip``       in   1      clk      leave this subpixel as it is
``sns_line``       in   12     clk      line of the batch
``sns_color``      in   2      clk      color of the batch
``axi_*``          \    \      clk      AXI4 manager, 32-bit address, 128-bit data, 4-bit IDs
``apb_pclk``       in   1               APB clock
``apb_presetn``    in   1               APB reset, active low
``apb_*``          \    \      apb      APB3 slave, 12-bit address, 32-bit data
``tap_tck``        in   1               test clock
``tap_trst_n``     in   1               TAP reset, active low
``tap_tms``        in   1      tck      sampled on the rising edge
``tap_tdi``        in   1      tck      sampled on the rising edge
``tap_tdo``        out  1      tck      changes on the falling edge
``test_mode``      in   1               0 in functional use
``scan_en``        in   1               0 in functional use
``scan_in``        in   16              scan chain inputs
``scan_out``       out  16              scan chain outputs
=================  ===  =====  =======  ==================================================

The AXI signals are ``axi_aw{id,addr,len,size,burst,valid,ready}``,
``axi_w{data,strb,last,valid,ready}``, ``axi_b{id,resp,valid,ready}``,
``axi_ar{id,addr,len,size,burst,valid,ready}`` and
``axi_r{id,data,resp,last,valid,ready}``. Lock, cache, protection and QoS are
not on the port and the fabric takes their defaults.

Pixels and codes
----------------

A pixel moves when ``pix_valid`` and ``pix_ready`` are both high at a rising
edge of ``clk``. The sender may hold ``pix_valid`` low for any number of cycles.
A slice line is 480 pixels, and the block counts columns 0 to 479 and lines 0 to
NUM_LINES-1 itself. It expects ``pix_sof`` on column 0 of line 0 and
``pix_eol`` on column 479 of every line. A flag that differs from the count
sets ERROR.SOF or ERROR.EOL. The pixel is still processed with the block's own
column and line, and the count does not change.

Every accepted pixel gives exactly one code word, in order, with
``code_valid`` high for one cycle. The code of color c is the model's
``invert(drive, vth, gain)`` of the pixel's drive code and the parameters of
subpixel (line, column, c), decoded from the tile that the display holds for
that line, limited to the ceiling of color c as given under "Code ceilings".
The codes of a pixel accepted at edge k leave at edge k+11, which is within the
specification's 12 cycles. ``code_*`` has no back-pressure, and ``code_data``
has no meaning while ``code_valid`` is low.

``pix_ready`` is high when CTRL.ENABLE is set, the core is not draining for
memory BIST, and the parameters of the next column are in the display
pipeline. After the last pixel of a line the block switches its displayed slots
to the next line and reads the first tiles, which takes fewer than the 29 idle
cycles of a 4K120 line. A sender that keeps to 480 pixels and 29 idle cycles a
line is therefore never stalled once the first line is displayed. A sender that
starts the next line early is stalled for those cycles.

Setting CTRL.ENABLE starts the display at line 0. The block prefetches line 0,
switches it to display, and prefetches line 1. ``pix_ready`` rises when the
first tiles of line 0 are decoded. Clearing CTRL.ENABLE closes ``pix_ready``
within four cycles of the ``clk`` edge that serves the register write (see
"Code ceilings"). Pixels already accepted still produce their codes, prefetch
reads already issued or queued in the AXI port complete, and every displayed
and prefetched tile slot is then marked empty, so a new enable starts again at
line 0. A copy from a writing-back slot stops at the disable, and the slot is
released once its writes are acknowledged. The updating and writing-back slots
and their batches go on.

Sense samples and batches
-------------------------

A sample moves when ``sns_valid`` and ``sns_ready`` are high at a rising edge.
``sns_valid``, once high, stays high with every ``sns_*`` input stable until
the sample moves, because the block reads a first sample before it accepts it.

A batch is the 480 samples of one color of one line, in column order, sensed at
the two drive codes V1 and V2 of SENSE_V. The first sample carries
``sns_first``, and every sample carries the batch's line and color. Samples
pass through a three-sample input buffer, and the rules of this section apply
when a sample reaches its head. A first sample that can start a batch waits
there, with the samples behind it, until the batch's state, header and old
tiles have been read from DRAM and its gains computed. While no batch owes
samples it waits at the port with ``sns_ready`` low. The other 479 samples are
accepted at up to one a cycle.

A batch can start when CTRL.UPDATE is set, no batch of its color still owes
samples, fewer than UPDATE_LANES batches owe samples, the color's updating slot
is free, a state SRAM is free, and no earlier batch of the same line and color
is still writing back. The block never refuses for good: a waiting first sample
is taken once those conditions hold.

These samples are accepted, discarded and flagged in ERROR.SENSE:

* a first sample that reaches the head while a batch of its color still owes
  samples, or while UPDATE_LANES batches owe samples,
* a sample without ``sns_first`` when no batch of its line and color owes
  samples,
* a sample without ``sns_first`` whose line or color differs from every batch
  that owes samples,
* any sample while CTRL.UPDATE is clear and no batch owes samples.

A first sample that waits for the fetch of its batch and is then discarded,
because CTRL.UPDATE was cleared no later than the cycle in which the batch
would start, opens no batch. After that cycle the sample belongs to the batch
as its first. The block still reads that
batch's state, header and tiles from DRAM and then drops them. Until then
STATUS.BATCH_OPEN stays set and the next first sample waits.

With two lanes, a first sample that reaches the head while CTRL.UPDATE is clear
and another batch owes samples is neither started nor discarded. It waits until
UPDATE is set, and the other batch's samples behind it wait too.

A sample with ``sns_skip`` leaves the slope and intercept of its subpixel as
they were, and its Vth and gain in the tile up to the quantization of the
tile's new base ("Update model and word lengths"). When every sample of a batch
has been taken, the block writes the state, the header and the tiles of the
batch back to DRAM. The header carries the new covariance P and the batch count
plus one, unless some sample of the batch was skipped, in which case it carries
the old P and count unchanged. P therefore counts only batches in which every
subpixel was measured. A batch retires when the last write response of its
write-back has arrived, and RETIRED counts up by one at the third rising edge
of ``clk`` after the edge that takes that response.

With the planned single update lane, a batch of the sustained workload retires
within 2,000 cycles of its first sample being offered while pixels run at full
rate. The testbench measures this as ``batch_cycles``.

DRAM layout
-----------

Addresses are byte addresses. Every beat is 16 bytes and every burst is INCR
with AxSIZE 4, at most 16 beats, and never crosses a 4 KB boundary.

=======================================================  =======  ==================================
area                                                     beats    contents of beat k
=======================================================  =======  ==================================
TILE_BASE + line*4096 + color*1024 + 16k                 60       tile 2k in bits 63:0, tile 2k+1 in bits 127:64
STATE_BASE + (line*4 + color)*2048 + 16k, k < 120        120      state words 2k (63:0) and 2k+1 (127:64)
STATE_BASE + (line*4 + color)*2048 + 16*120              1        header: p11 (31:0), p12 (63:32), p22 (95:64), count (127:96)
=======================================================  =======  ==================================

A tile word holds the parameters of the four subpixels of one color in columns
4t to 4t+3:

===========  ===============================================================
bits         field
===========  ===============================================================
11:0         Vth base, unsigned, quarter codes
16+5i:12+5i  Vth delta of subpixel i, signed, in steps of 4 base units
43:32        gain base, unsigned, 8 fraction bits
48+5i:44+5i  gain delta of subpixel i, signed, in steps of 4 base units
===========  ===============================================================

Subpixel i decodes to ``clamp(base + 4*delta_i, 0, 4095)``. A state word
holds two subpixels, the even column in bits 31:0 and the odd one in bits
63:32. Each half has the slope a in its low 16 bits and the intercept b in its
high 16 bits, in the formats of "Update model and word lengths".

AXI manager
-----------

============  ======  ==================================================
stream        ID      transfers
============  ======  ==================================================
prefetch      AR 0    60 beats a color, 240 a line
batch tiles   AR 1    60 beats a batch
batch state   AR 2    121 beats a batch
tile write    AW 0    60 beats a batch
state write   AW 1    121 beats a batch
============  ======  ==================================================

The order in which the block issues display prefetch, batch header, batch
state and batch tile bursts is its own choice and is not part of this
interface. It favours the prefetch whenever the displayed line would otherwise
end late. Only the results are specified: no pixel stall at 4K120 line timing
and the batch time given under "Sense samples and batches". Two designs that
order the bursts differently but meet both are equally correct.

The block keeps several bursts outstanding. It relies on the AXI rule that
transactions of one ID complete in order, and accepts reads and writes of
different IDs in any order, with any latency, and with ready held low for any
time. WSTRB is all ones. A response other than OKAY sets ERROR.AXI, and the data
is used as it came. ``rst_n`` is also the port's ARESETn. The fabric's end of
the link must be reset with it, as AXI4 requires of both ends.

APB registers
-------------

An access is an APB3 transfer. The registers live in the core domain, so every
access crosses to ``clk`` and back. A served access takes five wait states at
the periods of the clock table, and four or five at other periods with ``clk``
more than 2.5 times as fast as ``apb_pclk``. While the APB side sees the core
in reset, an access ends at once, without wait states, with ``apb_pslverr``
high, reads 0 and has no effect.

After ``apb_presetn`` or ``rst_n`` rises, the bridge first rebuilds its link to
the core through the reset synchronizer and the two-flop synchronizers of the
handshake. We count the first rising edge of ``apb_pclk`` after the reset port
rises as edge 1. An access whose setup phase is sampled at edge 7 or later
takes the usual wait states. An access set up earlier is held with
``apb_pready`` low and completes by edge 13, that is within 13 APB cycles of
the release. After ``rst_n`` it may instead end at once with ``apb_pslverr``,
as long as the APB side still sees the core in reset, which is never the case
from edge 7 on. These bounds hold at the periods above and whenever ``clk`` runs
more than 2.5 times as fast as ``apb_pclk``. After ``rst_n`` they assume that
the reset was held low for at least three APB cycles, and a shorter pulse can
add two edges to each. A TAP reset leaves the APB timing unchanged.

An unmapped address, an address that is not a multiple of four, and a write to
ID, STATUS or RETIRED end with ``apb_pslverr`` and have no effect. Every access
that ends with ``apb_pslverr`` reads 0. An error flag or CLIPPED raised in the
cycle of its clear stays set.

==========  ============  ======  ======  =================================================
offset      name          access  reset   fields
==========  ============  ======  ======  =================================================
0x000       ID            RO      \       0x4F434D50
0x004       CTRL          RW      0       bit 0 ENABLE (display), bit 1 UPDATE (sense batches)
0x008       STATUS        RO      0       bit 0 RUNNING, bit 1 BATCH_OPEN
0x00C       ERROR         W1C     0       bit 0 SOF, bit 1 EOL, bit 2 SENSE, bit 3 AXI
0x010       TILE_BASE     RW      0       bits 31:12, bits 11:0 read 0
0x014       STATE_BASE    RW      0       bits 31:11, bits 10:0 read 0
0x018       NUM_LINES     RW      2160    bits 11:0, lines in a frame, 1 to 4,095
0x01C       SENSE_V       RW      \       bits 9:0 V1 (reset 400), bits 25:16 V2 (reset 700)
0x020       RETIRED       RO      0       bits 15:0, retired batches, wraps
0x024       CODE_MAX_W    RW      1023    bits 9:0, ceiling of the W codes
0x028       CODE_MAX_R    RW      1023    bits 9:0, ceiling of the R codes
0x02C       CODE_MAX_G    RW      1023    bits 9:0, ceiling of the G codes
0x030       CODE_MAX_B    RW      1023    bits 9:0, ceiling of the B codes
0x034       CLIPPED       W1C     0       bit 0, a code reached its ceiling (see "Code ceilings")
==========  ============  ======  ======  =================================================

Bits that no field names read 0 and ignore writes. TILE_BASE, STATE_BASE,
NUM_LINES and SENSE_V can be written only while CTRL is 0. A write at another
time has no effect and ends with ``apb_pslverr``. TILE_BASE and STATE_BASE must
also not be written while STATUS.BATCH_OPEN is set, because the fetch and the
write-back of a batch read the bases burst by burst. A batch takes SENSE_V when
its header arrives. The CODE_MAX registers and CLIPPED can be written at any
time. NUM_LINES must not be 0, which would make the block count 4,096 lines.

RUNNING is set when the first line after an enable or after a memory BIST
starts. It stays set between lines and through the drain and the March, and it
is cleared when CTRL.ENABLE is cleared or the March ends. BATCH_OPEN is set
while any batch is open, from the start of its fetch until it retires or is
dropped.

For a testbench, ERROR.SOF and ERROR.EOL are set at the first rising edge of
``clk`` after the edge that takes the pixel, and ERROR.AXI at the first edge
after the edge that takes the response. ERROR.SENSE is set at the second edge
after the edge at which the sample reaches the head of the input buffer, which
for a sample taken into an empty buffer is the edge that takes it.

Code ceilings
-------------

The firmware of the set can cap the code sent to the source drivers, color by
color. The code of color c in ``code_data`` is min(code, CODE_MAX of color c),
where code is the model's code of "Pixels and codes". The limit adds no cycle
and no stall. With every ceiling at its reset value of 1023 the codes are
exactly those of the model, since a code has 10 bits.

A ceiling written during a line takes effect at the next line, so that no line
mixes two ceilings. We keep an active copy of the four ceilings beside the code
register, and every code word is limited by the active copy. The copy loads
from the registers at every rising edge of ``clk`` while no line is passing the
code register. It stops at the edge that loads the first code word of a line
and loads again at the edge that loads the word with ``code_eol``, which itself
still leaves with the old ceilings. The copy and the registers run on the
always-on clock, so a write also lands while the display is off.

A line begins with the first code word after a reset, after a word with
``code_eol``, or after a stop. A stop ends a line that is cut short by clearing
CTRL.ENABLE or by the drain of a memory BIST. Such a line has no word with
``code_eol``. Its remaining words keep its ceilings, and the copy loads again
once the port has closed and the lanes are empty. After a write that clears
CTRL.ENABLE this is at most 13 ``clk`` cycles after the write is served, before
any later APB access can be served.

For a testbench, we number the rising edges of ``clk`` and let F be the edge at
which the first code word of a line is sampled with ``code_valid`` high. For a
pixel accepted at edge k, F is k+11. The line is limited by the register values
that hold just after edge F-3. A write with the usual five wait states is
served, and the register changes, at the fourth or fifth rising edge of ``clk``
after the rising edge of ``apb_pclk`` that ends its setup phase (``apb_psel``
high, ``apb_penable`` low). Which of the two it is depends on the phase of the
clocks and is not specified. A write whose setup phase ends

* before edge F-7 applies to the line,
* after edge F-6 applies from the next line on,
* at edge F-7, at edge F-6 or between them applies to one of the two lines.

A testbench that checks the line on which a write lands must not end the setup
phase of the write in that last window. Such a write completes six APB cycles
after its setup phase ends. Every write changes the register four to five APB
cycles before it completes, so a write completed before edge F applies to the
line, and so does every write completed while no line is in progress, with the
display on or off. Note that a write that completes during the first few words
of a line can already apply to it.

CLIPPED tells the firmware that some code reached its ceiling. Bit 0 is set by
every code word sampled with ``code_valid`` high in which the code of at least
one color is at or above the ceiling that limits the line, which is the case
exactly when that color's code in ``code_data`` equals its ceiling. It stays
set until a write of 1 to bit 0 or ``rst_n`` clears it. A write of 0 leaves
it, and ``apb_presetn`` and ``tap_trst_n`` leave it, as they leave ERROR.

The condition is "at or above", not "above", so the bit does not mean that a
ceiling lowered a code:

* a code equal to its ceiling sets it, although the ceiling leaves that code
  as it is,
* with a ceiling of 1023, the reset value, every full-scale code (1023) sets
  it, so it can be set with every ceiling at reset.

Words that the lanes hold while no pixel moves, with the display off or
drained for a memory BIST, are not sampled with ``code_valid`` high and never
set the bit. For a testbench, the bit is set at the rising edge of ``clk``
before the edge at which its word is sampled, that is at edge k+10 for a pixel
accepted at edge k. A write of 1 takes effect at the edge at which it is served
(above), and if a word sets the bit at that same edge the bit stays set.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. After a TAP reset the instruction is IDCODE.

======  ===============  =====  =========================================================
IR      instruction      bits   data register
======  ===============  =====  =========================================================
0x1     IDCODE           32     0x1000C0D3
0x8     MBIST_CTRL       1      bit 0 START, reset 0
0x9     MBIST_STATUS     15     bit 0 BUSY, bit 1 DONE, bit 2 PASS, bits 14:3 FAIL per macro
0xA     CAPTURE_GROUP    2      scan group that a capture clocks, reset 0
other   BYPASS           1      \
======  ===============  =====  =========================================================

Capture-DR of MBIST_CTRL and CAPTURE_GROUP loads their current values. FAIL
bit order is ``u_tile_w_even``, ``u_tile_w_odd``, ``u_tile_r_even``,
``u_tile_r_odd``, ``u_tile_g_even``, ``u_tile_g_odd``, ``u_tile_b_even``,
``u_tile_b_odd``, ``u_state_0`` to ``u_state_3``, from bit 3 up.

Setting START begins a memory BIST. The block first drains. ``pix_ready`` and
``sns_ready`` go low, batches that owe samples are dropped without write-back,
and a batch that is still fetching issues the rest of its reads and is then
dropped. A batch that has all its samples is written back before the March, or
finishes its write-back. The prefetch begins no new color, but it reads a color
that it has begun to the end, and a read that the AXI port had queued is still
presented, so at most five prefetch bursts, of two colors at most, follow
START. The block waits for every outstanding AXI transaction. It then
runs March C- on all twelve SRAMs at speed, with an
all-zero and then an alternating-bit background. At the end DONE is set and
PASS is set if no macro failed. Clearing START before the end stops the March
early, and DONE then stays clear. Either way every tile slot and state SRAM is
marked empty afterwards, and the display restarts at line 0 as after an enable,
with a fresh prefetch. START must be cleared and set again for another run. The
samples of a dropped batch that arrive later are discarded and flagged as in
the batch rules. A first sample that waits at the head of the input buffer
through the drain is kept, and its batch starts after the March.

For a testbench, ``pix_ready`` and ``sns_ready`` are low from the fifth rising
edge of ``clk`` after the falling edge of ``tap_tck`` in Update-DR that sets
START, or from the sixth when the change is too close to a ``clk`` edge for the
first synchronizer stage. With CTRL.ENABLE set and START held until DONE, the
first read after the March (``axi_arvalid`` first sampled high) comes 5,136 to
5,638 ``clk`` cycles after the edge that takes the drain's last AXI response.
If no response arrives after the edge at which the drain lowers ``pix_ready``
and ``sns_ready``, it comes 5,133 to 5,638 cycles after that edge. The longest
case is a batch that is dropped just after it starts, for which the lane still
takes 480 skipped samples before the March.

Resets in mid-traffic
---------------------

``rst_n`` alone resets the core: the registers go back to their reset values,
so the display and the updates stop until the host writes CTRL again. Every
open batch is lost. A batch that was writing back is lost part way, and DRAM
then holds, beat by beat, either the old or the new data of each beat that it
addresses. Each beat is whole. No AXI request is made while ``rst_n`` is low,
and the fabric's port is reset with it. TAP and APB keep running. The APB side
answers as described above.

``apb_presetn`` alone resets the APB side of the register bridge. The core and
its register values are unaffected. A write whose access was in flight may
land or not. ``apb_pready`` is low during the reset, and the first access after
it completes normally, within the bound given under "APB registers".

``tap_trst_n`` alone resets the TAP: the instruction becomes IDCODE, START and
CAPTURE_GROUP become 0. Test-Logic-Reset does the same when it is reached with
TMS. A BIST that was running stops early, as when START is cleared. The core
and the APB side keep running otherwise, and an APB access made during or right
after the TAP reset takes five wait states.

Meetings on one address or resource
-----------------------------------

==============================================================  ==========================================================
meeting                                                         outcome
==============================================================  ==========================================================
Display, fill, update and write-back on one tile SRAM           All are served. The display read always wins the cycle. The fill write goes next, except that an update access that has waited one cycle, or a write-back read that has waited two, goes ahead of it. The order among update, write-back and copy reads that have not waited is not specified. Each touches its own slot, so no data changes hands.
Line L displayed while a batch of (L, c) updates it             The displayed slot keeps the tiles that were prefetched. The batch works in its own updating slot.
Prefetch of (L, c) while a batch of (L, c) updates              The prefetch reads DRAM and gets the old tiles.
Prefetch of (L, c) while a batch of (L, c) writes back          The prefetch copies the new tiles from the writing-back slot. That slot is released only when its writes are acknowledged and every copy that selected it has finished.
Batch of (L, c) ends while a prefetch reads (L, c)              While the display stays enabled, the batch's first write waits until every prefetch read of (L, c) that was selected from DRAM has returned. Every color of a displayed line is therefore wholly old or wholly new. A disable drops that prefetch's data, and the write goes ahead.
Two batches of one color                                        The second first sample waits until the first batch has left the updating slot. With one update lane, a first sample that arrives while the first batch still owes samples is discarded and flagged.
Batch of (L, c) while an earlier batch of (L, c) writes back    The new batch waits until the earlier one has retired, and then starts from its results.
Two batches of one line, different colors                       Independent.
BIST start during a write-back                                  The write-back completes, then the March runs. DRAM holds that batch's results.
BIST start during a prefetch                                    Outstanding reads complete, the data is dropped, and display restarts at line 0 after the March.
BIST start while the display waits for a line's tiles           The line is not shown, even if its last tiles arrive during the drain. Display restarts at line 0 after the March.
Core reset during a write-back burst                            The batch is lost. Each beat in DRAM is old or new and whole.
TAP reset during the March                                      The March stops early with the macros idle for a cycle on each side of the BIST enable edge.
==============================================================  ==========================================================

The protocol models ("Protocol models") settle these points, which the
table leaves open:

* A line and color counts as writing back from the hand-over of its updating
  slot, before the write-back engine takes it. A prefetch that starts in that
  window copies.
* A copy selected in the cycle in which the writing-back slot would be
  released wins, and the release waits for it.
* Read data comes from the slot that the role table named at the grant, even
  if the roles change in the two cycles before the data returns.
* A prefetch from DRAM that starts in the cycle of the hand-over reads the old
  tiles, and the write-back holds its first write for it.
* A batch held behind a write-back of its line and color may start in the cycle
  after the retire, before the slot is released, because it fetches into the
  updating slot.
* With one update lane, batches take the state SRAMs in a fixed rotation and
  wait for the next one to be free. Finished batches are handed over one at a
  time, lowest state SRAM first, and write back in that order.

Scan and test
-------------

``test_mode`` and ``scan_en`` are 0 in functional use. In test modes every
flop but the TAP, the root gate enable registers and the shift stagger counter
is on one of 16 scan chains, four in each of four scan groups. The chain and
stagger description for the tester is in "Integration notes".
