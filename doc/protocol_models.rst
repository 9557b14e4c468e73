Protocol models
===============

The tile slots, batches and write-back of ``ocmp`` follow a small set of
ordering rules: the roles of the four slots of a color (displayed,
prefetched, updating, writing back), the copy of a writing-back slot into the
prefetched slot, batch admission, the hold of the first write behind
prefetch reads, and the release of a writing-back slot. We check these rules
with two Murphi models in ``model/protocol``, run by rumur. One describes the
units as exchanging messages and the other is the cycle-by-cycle pipeline of
``slot_mgr``. Both are taken from "Interface of ocmp" (sense port, AXI
manager, meetings on one address or resource), "Unit boundaries" (memory
system) and items R-1, R-3 and DR-11 of "Design review".

Tile contents are tagged with their line and a version, the number of
batches of that line and color whose results they hold. A ghost table keeps
the newest version handed to write-back for every line and color, so the
models can say which tiles a prefetch or a batch must see. Fields of an idle
unit, an empty slot or an empty queue entry are left undefined, so that a
read of one is an error and idle states compare equal.

Message model
-------------

``messages.m`` has the sense port and its sender, ``batch_ctl`` with one or
two lanes, the prefetch line sequencer, the copy engine, the batch fetch,
``slot_mgr``'s role contents and writing-back slot flags, the display and the
write-back engine. The units meet through these messages:

* samples on the sense port, first samples included, which a lane takes,
  ``batch_ctl`` discards, or which stay at the port until their batch starts,
* the header, state and tile reads of a batch fetch (AXI IDs 2, 2 and 1),
* prefetch reads (ID 0) and the tile-by-tile copy from the writing-back slot,
* write-back bursts (AW IDs 1 and 0) and their responses, the last of which
  retires the batch at ``batch_ctl`` and ``slot_mgr`` alike,
* the hand-over of the updating slot and the release of the writing-back slot.

Every AXI ID is a queue that completes in order, and the IDs are answered in
any order. A return or response that its receiver's state does not expect is
an error. A read returns what DRAM holds when it is answered, and a write
lands as it is answered.

The model checks:

* ownership: only the batch that owns a slot writes it, a copy never reads a
  released writing-back slot, no color has two batches writing back, and at
  most one batch of a color owes samples,
* data: a prefetch, from DRAM or by copy, ends with one version of its line,
  the newest that had been handed to write-back when it began, a batch fetch
  reads the newest results, every write carries its batch's data, and a
  displayed slot holds one version of the shown line,
* order: every write is one version above what DRAM holds, and a batch
  retires only when DRAM holds all its results,
* deadlock: Murphi's detection in CMurphi's (stuttering) form. The sender
  offers a bounded number of first samples and the pixel source stops after a
  bounded number of lines, so every run ends. The end state, with every
  batch retired, is marked by a rule of its own, and any other state from
  which no rule leads elsewhere is a deadlock.

It leaves out CTRL.ENABLE and CTRL.UPDATE changes, the memory BIST drain,
resets, skipped samples and the header's P rule (R-4), the gains unit, error
flags and AXI error responses. Bursts shrink to one beat a tile, the state
and header travel as one burst, and SRAM accesses are atomic. The opening
sequence, lane results, hand-over request and write-back request take no
messages of their own, because their latency only delays. ``batch_ctl`` may
take any free state SRAM of a lane, hand over any finished color and write
back any queued batch. The RTL's fixed choices are within these.

Pipeline model
--------------

``pipeline.m`` fires one rule a clock cycle. It holds ``slot_mgr`` as built:
the role table ``slot_of``, ``d_full``, ``p_state``, ``p_line``, ``w_busy``,
``w_acked``, ``w_copy``, ``w_line``, the line start, the hand-over handshake,
the wait counters and round-robin pointer of each tile SRAM, and the two
cycles from a read grant to its data. Around it are the prefetch sequencer,
fill queue head and copy engine of ``prefetch``, lanes with the read, wait
and write steps of an update, the tile reads, DRAM writes and retire pulse of
``writeback``, and the display. The surroundings choose in each cycle
whether a read beat arrives (prefetch of either color, or a batch tile),
whether the line's pixels end, whether the last write response comes back,
and whether the sensor starts a batch.

Only the stalls and bypasses that the documents state are in it. The display
read always wins its SRAM. The fill write comes next, except that an update
access that has waited one cycle and a write-back read that has waited two
go first, and the rest share by round robin. A hand-over waits for the
color's writing-back slot to be released, a release waits for the write
responses and for every copy that selected the slot, the first write waits
for the prefetch reads of its line and color, and a prefetch of a line and
color that is writing back copies it instead of reading DRAM.

Each cycle checks that a tile SRAM grants at most one access and always the
display read. The role table must stay a permutation, the display must read
one version of its line, a lane must read back the tiles it fetched, the
write-back must read its own batch's results, and a prefetch must end with
one version of the newest tiles. Deadlock is checked as in the message
model.

It leaves out the state SRAMs and the header, the sense port, the gains,
enable, BIST and resets. Each color has one SRAM with both tiles of a slot,
because the two parities are identical arbiters and one SRAM makes the tiles
collide as well. The display reads both tiles as soon as its line starts,
one beat arrives a cycle, the fill queue holds one entry, and a write lands
in the cycle after its data is read.

Sizes
-----

Both models use the smallest sizes at which requests meet: two lines, two
colors, two tiles a slot, four slots a color and one or two update lanes.
Three batches of one color are needed for a refill of the writing-back slot
while it is copied (R-1), and two batches of one color interleaved on the
port for R-3.

==================  =====  =======  ==============  ===========  ===================
run                 lanes  batches  sender streams  lines shown  other
==================  =====  =======  ==============  ===========  ===================
``messages_1lane``  1      3        1               3            two samples a batch
``messages_2lane``  2      2        2               3            two samples a batch
``pipeline_1lane``  1      2        \               3            one SRAM a color
``pipeline_2lane``  2      2        \               3            one SRAM a color
==================  =====  =======  ==============  ===========  ===================

A run must end within 300 seconds on four threads. ``messages_1lane`` with
four lines shown had not ended after 120 seconds in a trial, so it shows
three.

Running
-------

``make model`` runs ``model/protocol/check.sh``, which writes each model
with its sizes into ``$(BUILD)/model``, builds the verifier with rumur
(stuttering deadlock detection) and gcc ``-O2 -mcx16``, and runs it. The
check fails on a counterexample, an error, a time-out, a missing tool or a
broken case that passes. The models are not run in CI.

Each file ``tests/cases/protocol_MODEL_NAME.const`` turns a rule off in the
first run of that model, and its run must fail with a line of the ``.expect``
file beside it.

Results
-------

Run p1 (``make model``, four threads):

=====================================  =========  =======  =====================================================
run                                    states     seconds  result
=====================================  =========  =======  =====================================================
``messages_1lane``                     8,567,846  142      no error
``messages_2lane``                     4,312,229  73       no error
``pipeline_1lane``                     580,651    41       no error
``pipeline_2lane``                     1,046,417  64       no error
``protocol_messages_early_release``    2,146      0        write-back sends data of another batch
``protocol_messages_owed_color_held``  1,579,605  25       deadlock
``protocol_pipeline_early_release``    23,719     1        prefetch ends without one version of the newest tiles
=====================================  =========  =======  =====================================================

Building the seven verifiers took about four minutes more, and the whole
target 9.5 minutes. The counts of a run that stops on an error vary a little
between runs, because four threads share the search. The same target run
earlier, on a busier machine, took 219 seconds for ``messages_1lane``.

No run found a counterexample against the rules as documented and built.
Each rule was then switched off alone, and the models found every one. The
cases marked p1 below are kept in ``tests/cases``. The others were run once
beside p1 on the same models and sizes with one constant changed, and are not
kept as cases.

* Release at the write-back's start instead of its last response (p1, both
  models): in the message model the write-back then reads a slot that is no
  longer its own. In the pipeline model a prefetch of the same line and
  color starts from DRAM once the slot is released, and reads tile 0 before
  the write lands and tile 1 after it.
* Release without waiting for copies (R-1): the message model finds the
  copy reading a released slot (22,652 states), and the pipeline model a
  prefetch that ends without one version of the newest tiles (271,818).
* No hold of the first write (DR-11): a prefetch from DRAM mixes versions,
  in both models (8,789 and 52,397 states).
* No hold of a batch behind a write-back of its line and color (message
  model): the batch fetch reads tiles that are not the newest (1,034
  states).
* A first sample of an owed color held instead of discarded, with two lanes
  (R-3, p1, message model): deadlock, with the held first sample in front of
  the samples that the open batch of its color still owes.

Decisions where the documents are silent
----------------------------------------

The models follow the RTL where the documents say nothing:

* A line and color is writing back from the hand-over of its updating slot,
  before the write-back engine takes it, so a prefetch in that window copies.
* A copy selected in the cycle in which the slot would be released keeps the
  slot. The release waits for the copy.
* A read returns the word of the slot that the role table named at its grant,
  even if the roles change in the two cycles before the data.
* A prefetch that starts from DRAM in the cycle of the hand-over of its line
  and color reads DRAM, gets the old tiles, and the write-back holds for it.
* A batch held behind a write-back of its line and color may start in the
  cycle after the retire, before ``slot_mgr`` releases the slot. Its fetch
  goes to the updating slot, so this is safe.
* The end of a copy clears the copy mark of every color. This is safe
  because one copy runs at a time and a selection in the same cycle wins.

These choices of the RTL are wider in the message model:

* With one lane, ``batch_ctl`` takes the state SRAMs in a fixed rotation and
  waits for the next one to be free, where "Interface of ocmp" says that a
  state SRAM must be free. Whether a first sample can then wait while
  another state SRAM is free depends on the order of hand-overs and
  write-backs below. It can only delay, and no run checked it.
* Finished batches are handed over one at a time, the lowest state SRAM
  first, and one that waits for its color's writing-back slot holds up the
  others. Queued batches are written back in the same order.

Open
----

* Nothing from these runs is open against the RTL.
* The state SRAM rotation above differs from the interface's wording and
  should be written into "Interface of ocmp" or changed.
* Enable, BIST, resets and skipped samples are in neither model, and remain
  with the testbench (``test=hazards``, ``test=sense``, ``test=bist``,
  ``test=reset_core``).
