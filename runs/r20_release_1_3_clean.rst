Release 1.3 from a clean checkout, run r20, and its release run
===============================================================

Run r20 is ``make signoff SIGNOFF_ARGS=--record THREADS=8 PIN_FIRST_CORE=0`` from a clean clone of
commit 4d919eb, with an empty build folder and an empty HOME: synthesis, every layout stage,
release 1.2's views, the feed check, the sign-off command and the own checks on release 1.2's
layout, then the patched copy, its synthesis, the ECO stage, release 1.3's views, the sign-off
command and the own checks on the ECO layout. It started at 16:03 beside run r19's sign-off and release run on the other seven cores, and its
own checks on the ECO layout were still running when this record was written (19:50).

What the clean build gave
-------------------------

* Release 1.2's final DEF is byte-identical to runs r16 and r17 (sha256 640616f5...), and the ECO
  layout to run r19's (sha256 301191dc...). The views rebuilt equal to the committed ones:
  sign-off's ``rebuilt`` passed 10 of 10 on release 1.2 and 11 of 11 on release 1.3.
* Release 1.2: ``signoff run signoff/ocmp.toml --record`` gave SIGNOFF PASS with 31 checks
  (frozen, levels and record not applicable) and the figures of run r16. Its own checks passed
  but one: ``coupling_glitch``, which came after release 1.2 and measures it, failed with the 65
  nets over 25% of the supply that run r19 found (worst 51.5%). At commit 4d919eb ``make
  signoff`` counts that as a failure, so the target will end with a non-zero exit status; commit b27a2f4
  makes the check a measurement on release 1.2, printed and not counted, since release 1.3 is
  the layout it judges. Nothing that the target builds changed with that commit.
* Release 1.3: ``signoff run -j 8 signoff/ocmp_clip_status.toml --record`` gave SIGNOFF PASS with
  32 checks (levels and record not applicable), and wrote the same 17 figures to its
  ``runs/signoff.csv`` as run r19 (setup +0.282 ns, hold +0.084 ns, 125 nets rerouted, wire
  7,096,920 um), so the committed file needs no change.

Own checks on release 1.3
-------------------------

Not ended when this record was written. Run r19's build, whose ECO DEF is the same, ran them all:
every own check passes but ``coupling_glitch`` (4 respaced nets over 25% of the supply,
``signoff/pending``; ``runs/r19_clip_status_eco.rst``).

The release run
---------------

The release run was made on run r19's build of the same commit, not on this clean build, since
there was no time for both: ``signoff run -j 7 signoff/ocmp_clip_status.toml --release --out
build/signoff/release_clip`` gave SIGNOFF PASS with 33 checks, the record 19 of 19
(``runs/release_excerpt_release_1_3.txt``). It began with an empty pending list; the
``coupling_glitch`` row came after the own checks, which the release run does not make.
