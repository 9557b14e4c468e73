diff --git a/doc/interface.rst b/doc/interface.rst
index 960e8fd..1217682 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -90,8 +90,10 @@ Every accepted pixel gives exactly one code word, in order, with
 ``code_valid`` high for one cycle. The code of color c is the model's
 ``invert(drive, vth, gain)`` of the pixel's drive code and the parameters of
 subpixel (line, column, c), decoded from the tile that the display holds for
-that line. The codes of a pixel accepted at edge k leave at edge k+11, which is
-within the specification's 12 cycles. ``code_*`` has no back-pressure.
+that line, limited to the ceiling of color c as given under "Code ceilings".
+The codes of a pixel accepted at edge k leave at edge k+11, which is within the
+specification's 12 cycles. ``code_*`` has no back-pressure, and ``code_data``
+has no meaning while ``code_valid`` is low.
 
 ``pix_ready`` is high when CTRL.ENABLE is set, the core is not draining for
 memory BIST, and the parameters of the next column are in the display
@@ -247,10 +249,63 @@ offset      name          access  reset   fields
 0x018       NUM_LINES     RW      2160    bits 11:0
 0x01C       SENSE_V       RW      \       bits 9:0 V1 (reset 400), bits 25:16 V2 (reset 700)
 0x020       RETIRED       RO      0       bits 15:0, retired batches, wraps
+0x024       CODE_MAX_W    RW      1023    bits 9:0, ceiling of the W codes
+0x028       CODE_MAX_R    RW      1023    bits 9:0, ceiling of the R codes
+0x02C       CODE_MAX_G    RW      1023    bits 9:0, ceiling of the G codes
+0x030       CODE_MAX_B    RW      1023    bits 9:0, ceiling of the B codes
 ==========  ============  ======  ======  =================================================
 
-TILE_BASE, STATE_BASE, NUM_LINES and SENSE_V can be written only while CTRL
-is 0. A write at another time has no effect and ends with ``apb_pslverr``.
+Bits that no field names read 0 and ignore writes. TILE_BASE, STATE_BASE,
+NUM_LINES and SENSE_V can be written only while CTRL is 0. A write at another
+time has no effect and ends with ``apb_pslverr``. The CODE_MAX registers can be
+written at any time.
+
+Code ceilings
+-------------
+
+The firmware of the set can cap the code sent to the source drivers, color by
+color. The code of color c in ``code_data`` is min(code, CODE_MAX of color c),
+where code is the model's code of "Pixels and codes". The limit adds no cycle
+and no stall. With every ceiling at its reset value of 1023 the codes are
+exactly those of the model, since a code has 10 bits.
+
+A ceiling written during a line takes effect at the next line, so that no line
+mixes two ceilings. We keep an active copy of the four ceilings beside the code
+register, and every code word is limited by the active copy. The copy loads
+from the registers at every rising edge of ``clk`` while no line is passing the
+code register. It stops at the edge that loads the first code word of a line
+and loads again at the edge that loads the word with ``code_eol``, which itself
+still leaves with the old ceilings. The copy and the registers run on the
+always-on clock, so a write also lands while the display is off.
+
+A line begins with the first code word after a reset, after a word with
+``code_eol``, or after a stop. A stop ends a line that is cut short by clearing
+CTRL.ENABLE or by the drain of a memory BIST. Such a line has no word with
+``code_eol``. Its remaining words keep its ceilings, and the copy loads again
+once the port has closed and the lanes are empty. After a write that clears
+CTRL.ENABLE this is at most 13 ``clk`` cycles after the write is served, before
+any later APB access can be served.
+
+For a testbench, we number the rising edges of ``clk`` and let F be the edge at
+which the first code word of a line is sampled with ``code_valid`` high. For a
+pixel accepted at edge k, F is k+11. The line is limited by the register values
+that hold just after edge F-3. A write with the usual five wait states is
+served, and the register changes, at the fourth or fifth rising edge of ``clk``
+after the rising edge of ``apb_pclk`` that ends its setup phase (``apb_psel``
+high, ``apb_penable`` low). Which of the two it is depends on the phase of the
+clocks and is not specified. A write whose setup phase ends
+
+* before edge F-7 applies to the line,
+* after edge F-6 applies from the next line on,
+* at edge F-7, at edge F-6 or between them applies to one of the two lines.
+
+A testbench that checks the line on which a write lands must not end the setup
+phase of the write in that last window. Such a write completes six APB cycles
+after its setup phase ends. Every write changes the register four to five APB
+cycles before it completes, so a write completed before edge F applies to the
+line, and so does every write completed while no line is in progress, with the
+display on or off. Note that a write that completes during the first few words
+of a line can already apply to it.
 
 TAP and memory BIST
 -------------------
