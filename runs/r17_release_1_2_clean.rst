Release 1.2 from a clean checkout, run r17, and its release run
===============================================================

Run r17 is ``make signoff SIGNOFF_ARGS=--record THREADS=8 PIN_FIRST_CORE=0`` from a clean clone of
commit 22fb10e, the last commit of run r16's documents, with an empty build folder and an empty
HOME: synthesis, every layout stage, the hand-off views, the feed check, the sign-off command and
the own checks, in 74 minutes beside other work (the own checks' bad cases and two trial layouts
on the other cores). The release run ``signoff run -j 12 signoff/ocmp.toml --release`` followed on
the same build. Run r17's layout is run r16's again.

What the clean build gave
-------------------------

* The synthesized netlist, the final DEF and the final netlist are byte-identical to run r16's.
  The GDS differs only in the time stamps of its library record and of its 222 structure records.
* The ten hand-off views (LEF and nine Liberty abstracts) are byte-identical to the committed ones
  of commit 9df5122, and sign-off's ``rebuilt`` passed 10 of 10.
* The feed check: VDD and VSS feed pins at the sixths of the 2,635.20 um width, and the sign-off
  configuration's power sources on the six feed pins of each net.
* Sign-off with ``--record``: SIGNOFF PASS with 31 checks (frozen, levels and record not
  applicable), 1,754 s for the checks and 349 s for the planted faults. The record wrote the same
  17 figures to ``runs/signoff.csv`` as run r16, so the file did not change. Excerpt:
  ``runs/signoff_excerpt_release_1_2_clean.txt``.
* Every own check passed, with run r16's figures: chains 638 and 639 (0.16%), utilization
  52.70%, hold buffers 0.93%, the four-state reset, the scan flush (2,555 or 2,556 flops a shift
  edge, at most 1,834 a capture edge), memory BIST on the final netlist, clock insertion 2.592 ns
  and register skew 0.342 ns at the slow corner in every mode with the SRAMs 0.634 ns ahead, no
  delay cell on the 3,793 clock nets and no leaf of 2,309 across a macro, the core reset through 6
  cells in 2.955 ns (slow) with recovery +3.160 ns and removal +0.592 ns (fast), idle power 6.71%,
  shift IR 0.148% VDD and 0.149% VSS at 1.25 times 19.8 mW, the abstracts within 1.5 ps of the
  block on 619 budgeted ports in nine views, 655 LEF antenna areas, and 657 LEF pins on release
  1.1's edges and in its order.

Release run
-----------

``signoff run -j 12 signoff/ocmp.toml --release`` on run r17's build, with the configuration,
pending list (empty), views and record of commit 22fb10e, took 28 minutes and gave SIGNOFF PASS
with 32 checks (frozen and levels not applicable): the record 19 of 19 against
``runs/signoff.csv``, the goals 12 of 12, the planted faults 5 of 5, and its figures equal to run
r16's (setup +0.155 ns, hold +0.085 ns, 68.93 mW, 1,210,433 um2 of standard cells, utilization
52.70%). Excerpt: ``runs/release_excerpt_release_1_2.txt``. Release 1.2 is signed off at commit
22fb10e.

Own checks' bad cases
---------------------

``make check-own-cases`` ran every case of ``tests/cases`` against run r16's layout (the same
layout) with the first sign-off run's parasitics, at commit 22fb10e's cases and the new scan flush
case. Of 21 cases, 20 failed their check with the
expected line, and one was wrong: ``lef_pins_moved_pin`` passed. Its edit named the coordinate
of a pin in release 1.1's LEF, which the new outline no longer has, so the "bad" LEF was the good
one. The case now finds the pin by name (commit cbd63e9). The scan flush's capture rule got a case
of its own in the same commit: ``scan_shift_groups_swapped`` names groups 0 and 1 the other way
round in the chain description, which every shift edge accepts, and 4 of the 8 capture edges fail
it. The flush now prints that count as a line of its own, and on run r16's layout it reads 0 of 8.
With both changes, ``make check-own-cases`` at commit cbd63e9 on run r17's build, with the release
run's parasitics, ran the 21 cases in 13 minutes: each failed its check with the expected line,
0 wrong.

Global route: two more trials
-----------------------------

Both trials are ``make layout THREADS=8`` from run r16's build with one change each, judged at
global route and at the ECO stage. Neither is part of release 1.2, whose layout was signed off
before them.

=====  ==========================================================  ============  =========  ===========
trial  change                                                      global route  ECO setup  utilization
=====  ==========================================================  ============  =========  ===========
r16    (release 1.2)                                               11, 15, 10    0.206 ns   52.70%
t9     placement held to 30% density under each pair of TopMetal1  3, 6, 4       0.209 ns   52.82%
       straps (``runs/trial_t9_strap_shadow.patch``)
t10    t9, with the rows kept 7.2 um off the macros' sides in      6, 6, 5       0.190 ns   52.95%
       place of 2 um
=====  ==========================================================  ============  =========  ===========

Global route columns are tracks over the router's adjusted capacity after the first route and
after each reroute of the repaired nets; every edge had free tracks in its real capacity, and
detailed routing ended with no violation in both trials.

Seven of the ten edges left in run r16 lay under the TopMetal1 strap pairs at one third, one half,
two thirds and five sixths of the width. Each rail climbs to its straps through a via stack as wide
as the strap, so a Metal2 track under a pair meets a via every other row. Holding the placer to
30% density there (t9) took the pins away from those tracks, and what is left stands at the inner
top corners of the south macro stacks (``runs/congestion_trial_t9.png``), where the nets from the
channel mouths and from the inner macros' pins turn north along the stacks' sides. Keeping the rows
further off the stacks' sides (t10) did not help: the same traffic moved one gcell east. The strap
pairs' density is the change for the next layout; the stack corners need their own cure, such as a
route guide for the mouth nets, which was not tried.

Run r18
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8 PIN_FIRST_CORE=0`` ran again from a clean clone of
commit d12bddb, the commit that declares release 1.2 (with the own checks' new cases and the scan
flush's capture line), with an empty build folder and an empty HOME, in 73 minutes beside CI. It
gave SIGNOFF PASS with 31 checks (rebuilt 10 of 10), the record wrote the same figures, and every
own check passed with run r16's figures, the scan flush's new line reading 0 of 8 capture edges.
The final DEF and netlist are byte-identical to run r16's.
