Memory BIST
===========

The ``mbist`` unit tests the twelve 256x64 SRAM macros in parallel through
their BIST ports, at the core clock, with March C- over two data backgrounds.
It drives one registered bus that fans out to the twelve ``ram_port``
wrappers. Each wrapper registers the bus again beside its macro, compares the
captured read word with the expected word and keeps a sticky fail bit, and the
engine collects the twelve bits into ``bist_fail``.

March sequence
--------------

Every element visits all 256 words, and a word gets all the operations of an
element before the next word is visited. In the table ``0`` stands for the
background word D and ``1`` for its complement.

=======  =====  ==========  ======
element  order  operations  cycles
=======  =====  ==========  ======
M0       up     w0          256
M1       up     r0, w1      512
M2       up     r1, w0      512
M3       down   r0, w1      512
M4       down   r1, w0      512
M5       up     r0          256
=======  =====  ==========  ======

We run M0 to M5 first with D all zeros, then with D = 0x5555_5555_5555_5555
(even bits 1, odd bits 0). One operation is issued every cycle without gaps,
so each background takes 2,560 cycles and the March 5,120.

From the first cycle in which ``drain_done`` is high, the core stays drained
for exactly 5,129 cycles (37.3 us at 137.5 MHz): one cycle to see
``drain_done``, two to enter, 5,120 of March, two to leave, three for the last
comparisons to arrive and one with ``bist_clear``.

Port registers and comparison
-----------------------------

Each ``ram_port`` holds these registers on ``gclk_mem``, loaded from the bus
every cycle. ``wake_bist`` must therefore open the memory gate as well as the
engine's own.

====================  ===========================================
register              drives
====================  ===========================================
``bist_en_q``         A_BIST_EN
``bist_men_q``        A_BIST_MEN
``bist_wen_q``        A_BIST_WEN
``bist_ren_q``        A_BIST_REN
``bist_addr_q``       A_BIST_ADDR[7:0]
``bist_din_even_q``   A_BIST_DIN of the 32 even bits
``bist_din_odd_q``    A_BIST_DIN of the 32 odd bits
``bist_bm_q``         A_BIST_BM[63:0], loaded from ``bist_en``
``bist_fail``         sticky mismatch, cleared by ``bist_fail_clear``
====================  ===========================================

A read leaves the engine's bus in cycle t, is on the macro pins in t+1, is
captured in ``dout`` at the end of t+2 and compared at the end of t+3. The
engine delays ``bist_check`` and the two expected bits by three cycles to
match, so the comparator in each port sees only local data and one set of
far signals.

Two data registers per macro are enough for both backgrounds, because every
word written by March C- with these backgrounds is one of four patterns, each
set by an even and an odd bit. The mask register is held at 1 while
A_BIST_EN is high and is a separate flop from the enable register so that
the enable pin keeps a fanout of one. Synthesis must keep the two apart.

Hold budget
-----------

A_BIST_DIN and A_BIST_BM need about 1.0 ns of hold at the slow corner and up
to 0.48 ns at the fast corner (kit Liberty, 0.1 to 0.2 ns clock slew). The
early macro clock covers most of that and the rest needs delay cells. With a
register per pin, every one of the 1,536 BIST data and mask pins would need
its own delay. With one register per group, the delay is placed once between
the register and its fanout tree, which is three delay points per macro and
36 in all (design review, finding DR-12). The address and control pins keep
one register each.

Entry and exit
--------------

The macro allows no read or write in the cycle before and the cycle after an
edge of A_BIST_EN. The engine holds this at every edge, and the pins see this
sequence:

======================  =========  ==========  =====
cycle at the pins       A_BIST_EN  A_BIST_MEN  A_MEN
======================  =========  ==========  =====
last before entry       0          0           0
first after entry       1          0           0
March                   1          per op      0
last before exit        1          0           0
first after exit        0          0           0
======================  =========  ==========  =====

Note that the kit Liberty has no timing check on A_BIST_EN, so static timing
never sees this rule. It rests on the sequence above and on the assertions
in ``ram_port``.

The start is a rising edge of ``bist_start`` as seen by the engine, which
arms only after it has seen ``bist_start`` low on its own clock. The engine
then raises ``drain`` together with ``bist_busy`` and clears every port's
fail bit. It waits for ``drain_done``, which must stay high, with no
functional request to any macro, for as long as ``drain`` is high. After the
March and the exit sequence it pulses ``bist_clear`` for one cycle while
``drain`` is still high, and releases ``drain`` in the next cycle, when
``bist_busy`` falls and ``bist_done``, ``bist_pass`` and ``bist_fail`` take
their new values. They hold until the next start.

Early stop
----------

A fall of ``bist_start`` before the March has ended stops it:

- While draining, the engine still waits for ``drain_done``, because the
  drain may already have dropped open batches. It then pulses ``bist_clear``
  and releases ``drain`` without touching the macros.
- After A_BIST_EN has risen, the operation of the current cycle is the last
  one, and the exit sequence, the last comparisons and ``bist_clear`` follow
  as at the normal end.

``bist_done`` and ``bist_pass`` stay low after an early stop, and
``bist_fail`` shows the mismatches seen so far. A start that rises again
during the stop runs once the stop has finished.

Core reset
----------

Every flop of both units is reset asynchronously by ``rst_n``. A reset in the
March therefore clears A_BIST_EN and A_BIST_MEN in the same instant, in the
middle of a cycle, and the idle cycle before that edge is not kept. The
macro may still be completing the access of the previous edge while its
input selection switches, which can corrupt that word or the output.

We accept this rather than order the fall, for these reasons:

- No SRAM content is trusted after a core reset. Every slot and state SRAM
  is empty and the BIST result is cleared.
- The macro has no state besides its array and its output, and at the next
  edge every request is low.
- Ordering the fall would need clock edges during reset, which the root
  gates do not guarantee, and an enable flop without asynchronous reset
  would leave A_BIST_EN unknown at power-up.

The pin assertion in ``ram_port`` accepts a fall of A_BIST_EN whose register
input was still high, which only the reset can cause, and checks every other
edge. After the reset the engine does not restart while ``bist_start`` stays
high. The TAP sees neither ``bist_busy`` nor ``bist_done`` and must lower and
raise ``bist_start`` to run again.

Coverage
--------

March C- finds stuck-at and transition faults in every cell, the address
decoder faults, and coupling faults between any two cells. The alternating
background adds shorts between neighbouring data bits of a word (adjacent
data lines, write drivers and sense amplifier outputs). With the all-zero
background neighbouring bits always hold equal values, so a short between
them is never seen. The comparison also covers the capture register and the
BIST data path.

The test does not reach the functional pins (A_ADDR, A_DIN, A_MEN, A_WEN,
A_REN), the functional mask, data retention or write-through. The functional
pins are covered by the ordinary read and write traffic of the testbench.

Unit tests
----------

The unit testbench runs twelve ports and the engine behind a model of the
root gates, in the two-state and the four-state simulator.

======================  =====================================================
test                    expects
======================  =====================================================
``func``                random reads and writes on every port from the first
                        cycle after reset, read data exactly two cycles
                        after the request, and again after a BIST run
``bist_pass``           two runs that pass, 5,129 drained cycles each
``bist_stuck``          a read bit stuck at 0 fails only its port, and the
                        next run passes
``bist_last``           a fault in the last read of the March is reported
``bist_short``          a wired-AND short of bits 6 and 7 passes the all-zero
                        background and fails the alternating one
``early_stop``          stops while draining, at both enable edges and in the
                        March, and a start that rises during a stop
``reset_march``         reset in the March with the root gates open and
                        closed during reset, no restart, then a passing run
``neg_edge``            stops on the A_BIST_EN edge assertion
``neg_func``            stops on the assertion against functional requests
                        while A_BIST_EN is high
``neg_x``               stops on the unknown-request assertion (four-state
                        only)
======================  =====================================================
