13 Protocol models
==================

The half ownership and the claim table are checked by two Murphi models with
rumur. The first model covers the messages between the binner, the seed
reader, frame control and the claim table. The second model steps the claim
pipeline edge by edge with the timing of the four-lane RTL. Both check
ownership, data, order and deadlock, and both are run by ``make model``
(``models/model.mk``), which is not part of CI. The target installs the Debian
package ``rumur`` when it is missing, generates each verifier with two threads,
compiles it with ``cc -O2 -mcx16`` and fails when a verifier reports an error,
leaves a cover point unhit, or runs longer than 300 s. Logs are written to
``build/model/``.

13.1 Half ownership model
-------------------------

``models/half_ownership.m`` holds the binner pipeline (skid, bank-write and
count-update stages), frame control, the seed reader and the claim table as
separate units. They exchange the messages listed below over one-place
channels, in any order that the channels allow, so every relative timing of
the units is covered. A receiver that gets a message its state does not expect
signals an error, as does a second message sent into a full channel.

=================  ========================  ==============================================
Message            From, to                  Meaning
=================  ========================  ==============================================
``CLOSE``          binner, frame_ctrl        marker token has passed the count-update stage
``LOAD``           frame_ctrl, binner        swap done, load the given half, counts cleared
``LINK``           frame_ctrl, seed_reader   link the given half and frame
``DONE``           seed_reader, frame_ctrl   last seed's neighbor row and counts captured
``CLEAR_VALID``    frame_ctrl, claim table   clear the valid flops of the frame's parity
``VALID_CLEARED``  claim table, frame_ctrl   flops cleared
=================  ========================  ==============================================

A frame holds zero to two segments, each a plain write (slots 0 to 3) or a
read-modify-write (slots 4 to 7), and ends with a marker beat. Each seed is
read as a partner row and then a neighbor row. The hold cycle after each row
reads no SRAM, because the lanes take the upper half of the row from the
candidate register, so the half is free once the last neighbor row has been
captured and ``DONE`` is sent at that read. A seed is counted in its parity's
seeds-in-flight count at the partner-row read and released at its claim
stage, each in the same step as that event, because they are strobes and not
messages. A core reset can occur once per run at any point and returns every
unit to its reset state. All states reached before a reset are reached again
after it with the reset spent, so deadlock detection stays complete.

Every swap arms a clear of the new linked frame's parity, as ``frame_ctrl``
does. The clear is sent when that parity's count is zero. A frame with seeds
is linked only after ``VALID_CLEARED``, while an empty frame is linked at
once, and its clear, if still pending at the next swap, is replaced by the
clear of the next frame.

The checks are listed below.

================================================  ==============================================
Check                                             Fails when
================================================  ==============================================
binner writes only its own half                   a bank read, bank write or count update goes
                                                  to a half not owned by the binner, or to the
                                                  half of another frame
seed reader reads only the linked half            a count, partner-row or neighbor-row read goes
                                                  to a half not owned by the seed reader, or the
                                                  half is handed to the binner while it walks
no frame closed before its last bank write        ``CLOSE`` is taken while a segment of that
                                                  frame is in the binner pipeline, or ``LINK``
                                                  finds fewer segments written than counted
valid flops owned by one frame                    a clear while a seed of that parity is in
                                                  flight, or a claim of a seed whose parity's
                                                  flops were last cleared for another frame
frames linked in order                            ``LINK`` is not for frame 0 after a reset, or
                                                  not for the frame after the last one linked
no queue overflow                                 a record or trailer enters the link stage with
                                                  every queue place taken, or a transfer returns
                                                  a credit that was never taken
one trailer per frame with the enable             a token for a frame that owes none, a second
                                                  token, a frame finished without its token, or a
                                                  token count that differs from the frame's seeds
trailer after the frame's last seed               a token before the frame's last seed, or a seed
                                                  issued after its frame's token or for a frame
                                                  that is not linked
next frame only after the token                   a swap while the linked frame is not finished
trailer carries its own frame                     a trailer reaches the link stage with the
                                                  number of another frame
no deadlock                                       a state with no successor
================================================  ==============================================

The model leaves out bins, slots and candidate data, the seed-bin reads and
the control port's handshake. Frame numbers are kept modulo 4. The valid-flop
clear is a one-cycle strobe in the design and is modelled as a message with an
acknowledge, because no seed of the new frame can reach the claim stage within
that cycle. A swap in the very cycle in which an empty frame's clear is
decided depends on cycle timing and is checked in the claim pipeline model
(section 13.4).

**Release 1.2 trailer.** The model also holds the trailer token, the output
queue with its issue credits, the link side and the active ``FORMAT`` enable.
The enable is one bit. A commit is modelled inside the step that takes it,
either a swap or the copy made at once when no frame is linked and no seed is
in flight, because nothing else reads the pending bit. A commit at a swap
toggles the enable for the frame that swaps in. The design copies the set and
decides the trailer-owed flag at the edge after the swap, from the value that
the active enable takes at that edge. No other step reads or writes the
enable or the flag in that cycle, so the model takes both in the swap step,
the decision after the copy.

Frame control issues the token once the seed reader's ``DONE`` has come in,
only with a free credit and only while no other token is in flight, and the
frame is finished only after that. A seed takes a credit at its partner-row
read and a token at its issue, and the token is not counted in the
seeds-in-flight counts. Seeds and tokens travel in issue order in one pipe,
since both take 17 edges to the link stage. A seed's claim stage and its
entry into the link stage are one step, and no record is held back on its
way. The trailer's frame number is loaded into one trailer register at the
issue and read at the link stage, as in ``link_output.sv``, so a second token
in flight would overwrite it. The queue is a count of records from the link
stage to the port. The link side takes a record in any step or in none, so
``link_ready`` can stay at 0 for any time.

Every check is made against the frame as the specification defines it,
recorded at its swap: its number, its segment count, and whether it owes a
trailer, that is the active enable or, with a commit pending at the swap, the
committed value. The copy made at once is possible in every idle state, and
only there. A state with a stuck frame is never idle, so it still has no
successor and the deadlock check finds it (T4 in section 13.5). The size of
the model is given below.

====================================  ==================================================
Item                                  Size
====================================  ==================================================
segments                              0 to 2 a frame
frame numbers                         4, kept modulo 4
output queue                          2 places, 16 in the design
lanes                                 5 places for seeds and the token in flight
core resets                           1 a run, at any point
``FORMAT`` commits                    any number, at any swap or idle state, each
                                      bit on its own
accepted links                        either outcome for every seed
====================================  ==================================================

The trailer part leaves out the cycle timing of the token and the credits,
which the latency checks cover (``tests/checks/trailer_check.sv``). In
particular the design counts a token's place one edge after its issue and
takes the token's credit from a register set one edge earlier, and both rest
on the next frame's first seed issuing three cycles after the swap at the
earliest. The model counts the place at the issue. It also leaves out the
root clock gates and their enables, the trailer's count and fixed fields
(the count is compared at the issue), the counters, shadow writes that are
never committed, and the wrap of frame numbers at 2^16.

**Release 1.4 links only.** The model also holds the active links-only
enable, committed like the trailer enable at a swap or at once, the linked
frame's links-only decision taken at the swap with the trailer's, and the
decision's entry for each frame parity, which the clear of that parity
writes. Each seed and token in flight carries its frame's decision as the
specification defines it. At the link stage a seed of a links-only frame is
kept or dropped, either way, since whether its link was accepted is data
the model leaves out. A dropped record takes no queue place and leaves a
returned credit, which a later step takes off the occupancy count, so a
return can fall before, between or after pops. The link stage checks that
each record reads its own frame's decision from the parity entry and that
each trailer carries its own frame's decision, and the count still fails on
overflow and on a credit returned that was never taken. ``make
links-model-fault`` writes the entry at the swap instead of at the clear,
and the model must then find a record that reads a later frame's decision.

13.2 Claim pipeline model
-------------------------

``models/claim_pipeline.m`` advances every register of the claim path on one
rule per ``clk`` edge. The seed reader is modelled by its operation register.
A seed takes a partner-row read, a hold cycle, a neighbor-row read and a hold
cycle, and the next partner-row read may be decided in that last hold cycle,
so partner-row reads of one frame are at least four edges apart. Every frame
with seeds starts with a seed-bin read, which may be decided in the swap cycle
at the earliest, and its count is taken one edge later. Other seed-bin reads,
issue-credit stalls and idle cycles are idle edges, and any edge may be idle.

Each seed in flight carries its age, the number of edges since its
partner-row read, and the claim path acts on it at the ages given below,
which are those of ``claim_table.sv``. The compare result is fixed by the
words and flags captured at edge 14, so the model folds edge 15 into edge 14.

====  ===============================================================================
Age   Event
====  ===============================================================================
0     partner-row address captured, seed counted in its parity's count
2     neighbor-row address and counts captured, swap at the earliest after a last seed
13    flag row of the partner's curvature bin sampled for the seed's parity
14    both claim words read, flag bits taken from the row, winner and compare
15    write registers loaded
16    claim write and flag set, count released whether or not the seed writes, record
18    record in the output register
====  ===============================================================================

The flag row holds the flags as they stand after edge 12, and the SRAM read
returns the words as they stand after edge 13, since the register file gives
old data on a write at the same edge. There is no forwarding.

Frame control holds the registered counts and the ``clear_pending``,
``clear_parity`` and ``clear_strobe`` registers of ``frame_ctrl.sv``. A swap
sets ``clear_pending`` and loads the new frame's parity, an empty frame's swap
included. The clear is decided when ``clear_pending`` is set and the
registered count of that parity is zero, the strobe follows one edge later,
and the flags are cleared at the edge after that. A seed is issued only while
``clear_pending`` is 0. A frame with seeds is done from the cycle after its
last seed's partner-row hold, so the swap falls at edge 2 of that seed at the
earliest. An empty frame is done at its swap. The loading frame may close,
empty or with seeds, at any edge after a swap.

The model size is given below.

=========================  ==============================================================
Item                       Size
=========================  ==============================================================
bins                       2, the partner and neighbor bins of every seed, one in each
                           claim SRAM
slots                      2 a bin
chi-square                 0, 1 or 2 with the cut at 2, free is 3
seeds                      3 in one run
frames                     4 in one run, each closed empty or with seeds at any edge
valid flops                2 bins x 2 parities
seeds-in-flight counts     2
=========================  ==============================================================

The claim SRAMs start with claims of 0, the strongest value, so a stale word
read past a clear valid flop changes a result. The winner of a seed is chosen
at its claim read, since nothing earlier depends on it. A run restarts when
the last frame has drained and its clear is done.

Every record is checked at its claim read, where its fields are decided,
against a sequential claim table that is reset at the first record of each
frame. The ``linked`` and ``replaces`` bits must equal the sequential result.
No partner slot may be held by two live links of one frame, and a record with
``replaces`` set must withdraw a live link. Records must come in seed order
and frames in increasing order. A valid flop that is set by a claim write and
cleared by the strobe at the same edge is an error, as in the assertion of
``claim_table.sv``. Stuttering deadlock detection is used, so a pipeline that
waits forever is reported.

The model leaves out the lanes, the compare tree, candidate validity, the
output queue with its credits, the scanner, the binner and the core reset.
The binner cannot close a frame on the edge after a swap, so the model allows
more close timings than the design has.

13.3 Results
------------

Both models pass at the sizes given. The runs below were made with two
threads on the project machine. The last two rows are larger runs made by
hand to check the size, and are not part of ``make model``. ``make model``
takes about 110 s in all, generation and compilation included, against
its limit of 300 s a verifier.

===============================================  ===========  ===========  ========
Model                                            States       Rules fired  Time
===============================================  ===========  ===========  ========
``half_ownership``, 2 queue places               12,603,584   60,542,456   88 s
``claim_pipeline``, 3 seeds, 4 frames            267,441      598,711      10 s
``half_ownership``, 3 queue places               23,963,844   117,764,210  179 s
``claim_pipeline``, 4 seeds, 5 frames            3,068,355    8,061,257    94 s
===============================================  ===========  ===========  ========

Release 1.1's half ownership model, without the trailer, the queue and the
enable, had 646,322 states. The trailer multiplies the state space mostly
through frames with and without a trailer in flight together, so the queue
is kept at two places in ``make model``. With three places a frame of two
seeds and its token fill the queue.

The cover points that ``make model`` requires to be hit are listed below.

- A swap that waits for seeds of its parity, in both models.
- Seeds of both parities in flight, in both models.
- A marker right behind a read-modify-write.
- A close while the last seed of the linked frame is in flight.
- Seeds in flight after a core reset.
- An empty frame's clear replaced at the next swap.
- A claim write one edge before the next seed's flag lookup.
- A replaced link.
- A first seed ready to issue in the cycle of its frame's clear strobe.
- A clear strobe while a new clear is pending.
- A token that waits for a credit, an empty frame's token among them.
- A token that waits for the token ahead.
- A full output queue.
- A seed of the next frame behind a token in flight.
- A commit at an empty frame's swap that turns the trailer on, and one that
  turns it off.
- Tokens and records discarded by a core reset.

13.4 Findings
-------------

The claim pipeline model finds no error in the four-lane timing of the RTL.
The margins at the shortest seed spacing are given below, with edges counted
from the earlier seed's partner-row read. Each was confirmed by moving one
event in a copy of the model (section 13.5).

=======================================  ==============================  ===========
Path                                     Edges                           Spare edges
=======================================  ==============================  ===========
previous seed's flag to the flag lookup  set at 16, sampled at 17        0
previous seed's word to the claim read   written at 16, read at 18       1
count release to the flag clear          released at 16, cleared at 18   1
=======================================  ==============================  ===========

The flag path has no spare edge, so any earlier lookup or later claim write
breaks it first. Partner-row reads of different frames are at least six edges apart, because
of the seed-bin read after the swap, and the first partner-row read of a frame
falls at least one edge after its clear. A scratch copy with an invariant
showed that six edges are reached.

**Empty frame clear.** Section 9.2 says that an empty frame clears nothing,
but ``frame_ctrl`` arms a clear at every swap. The clear of an empty frame
waits for its parity's count like any other and does no harm. When the next
swap falls in the cycle in which that clear is decided, ``clear_parity`` is
reloaded at the same edge as ``clear_strobe`` is set, and the strobe clears
the flags of the next frame's parity. The previous frame of that parity may
still have seeds in flight. The model reaches this case (edge numbers from
the start of the run).

::

    edge 3      frame 0, seed 0, partner-row read
    edge 16     frame 1, seed 1, partner-row read
    edge 18     frame 2 (empty) swaps in, parity-0 count still 1
    edge 19     seed 0 releases the parity-0 count
    edge 20     frame 3 swaps in while the frame 2 clear is decided
    edge 21     the strobe clears the parity-1 flags, seed 1 is at age 5

No result changes. The stray clear falls two edges after the last release of
the empty frame's parity, that is at edge 18 of the last seed two frames
back. The previous frame's first partner-row read comes at least six edges
after that seed's, so its first claim write falls at edge 22 at the earliest.
Until then every flag of its parity is still clear from its own swap, and the
stray clear changes nothing, with four edges of margin. By the binner's
pipeline a single-marker frame can close five edges after a swap, so the case
can also occur in the design. A copy of the model in which an empty frame
arms no clear, as section 9.2 reads, finds no error either, and only leaves
the cover point of this case unhit.

**Found on the eight-lane pipeline.** The following two counterexamples came
from the first runs of both models, written to the text of sections 9.1 and
9.2 when the block had eight lanes, one seed every two cycles and forwarding
of the previous seed's claim write. The text was made exact as follows.

*Marker and seg_ready.* Section 9.1 held ``seg_ready`` at 0 only while a
closed frame waits for the swap. The half ownership model then accepted a
beat behind the marker and wrote it into the closing frame's half.

::

    frame 0 is a single marker beat, accepted into the skid register
    a segment of frame 1 is accepted in the next step, behind the token
    the token passes the count-update stage, CLOSE is sent
    the segment's bank write goes to half A, which holds frame 0

``seg_ready`` must therefore be 0 from the cycle after a marker beat is
accepted until the swap.

*Seeds-in-flight count.* Section 9.2 counted a seed until its claim write.
A seed that is rejected, or has no winner, makes no write, and the claim
pipeline model deadlocked (cycle numbers from the start of the run, with the
eight-lane latency).

::

    frame 0 empty, frame 1 closed at cycle 0, swapped in at cycle 1
    cycle 3     seed 0 of frame 1, partner-row read, parity-1 count 1
    cycle 15    frame 2 (empty) swaps in and is done at once
    cycle 16    frame 3 closed, seed 0's winner has chi-square 2, at the cut
    cycle 17    frame 3 (parity 1) swaps in and waits for the count
    cycle 18    seed 0 is rejected, no write, the count stays at 1 for good

Every seed must leave the count in its claim-stage cycle, whether or not it
writes.

The following points were decided on the eight-lane pipeline without a
counterexample. An empty frame is done at once and its seeds read no flop,
which still holds. The clear is taken from the registered count, so it falls
at least one edge after the last claim write of its parity, which also still
holds. The parity term of the forwarding compare could not be exercised, and
the four-lane claim table has no forwarding.

**Trailer.** The half ownership model finds no error in the trailer as the
RTL of release 1.2 implements it. With the trailer on for every frame, no
swap waits for seeds of its parity. Frame N+2 swaps in only once frame N+1
has issued its token, at least 17 edges after frame N's token and so at least
19 edges after frame N's last partner-row read, and that seed has released
its count three edges before. The cover point of the wait is hit only through
frames without a trailer, so the bench must run the parity wait with the
trailer off.

13.5 Planted faults
-------------------

Each model was shown to fail by planting a fault in a copy under
``build/model/`` (the copies are not kept). The results are listed below.
The R and T numbers are those of the design review. Rows marked as margins
move an event by one edge where the model is expected to pass. With two
threads the number of states at an error varies a little from run to run.

=================================================  ===============  ===================================================  =========
Fault                                              Model            Result                                               States
=================================================  ===============  ===================================================  =========
``seg_ready`` held until the close                 half_ownership   segment written into the half of another frame       141
marker closes the frame on entering the bank       half_ownership   no frame closed before its last bank write           68
stage (R6)
``DONE`` sent at the last partner-row read (R4)    half_ownership   seed reader owns its half while walking              6,484
clear sent without waiting for the count           half_ownership   valid flops cleared under a seed in flight           12,689
empty frame's pending clear kept at the next       half_ownership   claim read valid flops that belong to another        4,162
swap                                                                frame
flag lookup and claim read one edge earlier        claim_pipeline   linked differs from the sequential claim table       69,927
(ages 12 and 13)
flag row sampled one edge earlier (age 12)         claim_pipeline   linked differs from the sequential claim table       70,181
claim write one edge later (age 17)                claim_pipeline   linked differs from the sequential claim table       83,443
no hold cycle after the neighbor row, seeds three  claim_pipeline   linked differs from the sequential claim table       73,802
edges apart
valid flops cleared without waiting for the        claim_pipeline   flag set and cleared at one edge                     45,868
count (R1)
the same, without the same-edge check              claim_pipeline   linked differs from the sequential claim table       104,764
count released by a claim write only               claim_pipeline   deadlock                                             58,532
count released at the claim read (age 14)          claim_pipeline   flag set and cleared at one edge                     47,840
first seed issued without waiting for the clear    claim_pipeline   linked differs from the sequential claim table       187,954
margin, SRAM read one edge earlier (age 13)        claim_pipeline   no error                                             352,139
margin, count released at age 15                   claim_pipeline   no error                                             265,216
token takes no credit                              half_ownership   credit returned that was never taken                 281
token issued without a free credit                 half_ownership   output queue overflow                                7,353
token counted in the seeds-in-flight count (T4)    half_ownership   deadlock                                             603,417
trailer decided before the swap's copy (T3)        half_ownership   frame finished before its trailer issued             292
frame finished without waiting for its token (T2)  half_ownership   frame finished before its trailer issued             563
second token issued while one is in flight         half_ownership   trailer carries the number of another frame          24,200
token issued while seeds are still due             half_ownership   trailer token before the frame's last seed           4,607
seed count kept from the frame before              half_ownership   trailer count differs from the frame's seeds         9,035
=================================================  ===============  ===================================================  =========

The kept clear of an empty frame first stops the half ownership model at its
own check that a ``VALID_CLEARED`` belongs to the linked frame, and the row
gives the result with that check removed. The early flag lookup was found in
this trace (edges from the start of the run).

::

    edge 3      seed 0 of frame 0, partner-row read
    edge 7      seed 1 of frame 0, partner-row read
    edge 16     seed 0 claim read, winner bin 0 slot 0, chi-square 0
    edge 19     seed 0 writes its claim and sets the flag, and seed 1
                samples its flag row at the same edge, seeing it clear
    edge 20     seed 1 claim read, same winner and chi-square, reads free
                and is linked, where the tie must lose

The R1 fault, with the same-edge check removed, was found with three seeds
of frame 0 at edges 3, 8 and 14 followed by two empty frames. The parity-0
clear of frame 2 falls at edge 20, after seed 0's write at edge 19, and seed
1 then reads seed 0's claim as free.

13.6 Bench cases
----------------

Each counterexample becomes one bench case, listed below. Every case starts
from a core reset with the register reset values (cut 255, ``a1`` to ``a3``
0, weights 0x40), holds ``link_ready`` at 1, and compares every record with
the reference model. The segments use these fields unless stated: ``rho`` 0,
``tanl`` 50 for a seed and -50 for its partner, ``z`` 1000. A seed with
``kappa`` 100 and ``phi`` 512 lies in bin 0x80, and its partner with
``kappa`` -100 and ``phi`` 8704 lies in bin 0x78 and gives a chi-square of 0.
The neighbor bin of that seed is 0x79.

========================================  ==================================================  ==================================================
Case                                      Stimulus                                            Expected
========================================  ==================================================  ==================================================
``bench_eof_then_segment``                frame 0 is one marker beat, followed in the next    ``seg_ready`` is 0 from the cycle after the marker
                                          cycle by a segment with ``seg_valid`` held at 1,    is accepted until the swap. The segment is a seed
                                          then a marker                                       of frame 1, and frame 0 gives no record
``bench_eof_after_last_write``            frame 0 is the partner of the seed above in bin     the bin 0x78 seed links to slot 4 of bin 0x80 with
                                          0x78, then five segments in bin 0x80 with the       chi-square 0, and the slot 4 seed carries its own
                                          marker in the cycle after the fifth. Slots 0 to 3   fields. Run once with the linker idle and once
                                          have ``z`` 5000, slot 4 (a read-modify-write) is    while a previous frame is being linked
                                          the seed above
``bench_swap_after_neighbor_row``         frame N is a candidate in bin 0x79 (``phi`` 9216)   the bin 0x80 seed links to the candidate in the
                                          and a seed in bin 0x80 (``phi`` 1023), so that the  neighbor row, slot 0 of bin 0x79, in every frame
                                          seed is last and its only candidate is in the
                                          neighbor row. Frame N+1 is a single marker. Frames
                                          0, 2, 4 and 6 are such frames and 1, 3 and 5
                                          single markers, all offered back to back
``bench_claim_back_to_back_tie``          one frame with the partner in bin 0x78 slot 0 and   slot 0 is linked with ``replaces`` 0, slot 1 is
                                          two identical seeds in bin 0x80 slots 0 and 1,      not linked. In a second run the slot 0 seed has
                                          whose partner-row reads are four cycles apart       ``z`` 1016 (chi-square 4), so slot 1 is linked
                                                                                              with ``replaces`` 1
``bench_claim_clear_waits_for_count``     frame N holds the partner in bin 0x78 slot 0 and    slot 0 is linked and slot 7 is not (tie). Slots 1
                                          eight seeds in bin 0x80. Slots 0 and 7 are the      to 6 have chi-square 255 and are not linked. Frame
                                          seed above, slots 1 to 6 have ``z`` 5000. Frame     N+2's record follows slot 7's. A design that clears
                                          N+1 is a single marker right after frame N's, and   at once links slot 7 with ``replaces`` 0
                                          frame N+2 is one segment in bin 0x00 and a marker,
                                          offered from the moment ``seg_ready`` rises
``bench_claim_rejected_releases_count``   frame N is one seed in bin 0x80 with bins 0x78 and  the seed's record has no winner. Frame N+2's
                                          0x79 empty, frame N+1 is a single marker and        record appears within 100 cycles of frame N+2's
                                          frame N+2 one seed in bin 0x00                      marker, and ``FRAMES`` reads 3
========================================  ==================================================  ==================================================

In ``bench_claim_back_to_back_tie`` slot 0's claim write and flag set fall
one edge before slot 1's flag lookup, the path without a spare edge.

In ``bench_claim_clear_waits_for_count`` the partner-row reads of slots 0 and
7 are 28 cycles apart. Counted in edges from slot 0's partner-row read, slot
0's claim write lands at edge 16, before slot 7 is issued, and slot 7 samples
its flag row at edge 41 and writes at edge 44. Frame N+1 swaps in at edge 30,
where slot 7's neighbor row is captured. A clear that does not wait for the
count falls two edges after frame N+2's swap, so the tie shows the fault in
``linked`` only if frame N+2 swaps in by edge 38. By the binner's pipeline it
swaps in at edge 36 when its segment and marker are offered as stated.

The counterexamples of the trailer faults give the cases listed below. Each
starts from a core reset, with ``FORMAT`` committed at 1 on the idle block
unless stated, and compares every record and trailer with the reference
model.

==================================================  ==================================================
Stimulus                                            Expected
==================================================  ==================================================
``FORMAT`` written 1 and committed while frame N    frame N gives no trailer and frame N+1 gives one
is linked with the trailer off, frame N+1 a single  with count 0. With ``FORMAT`` 0 committed the
marker that swaps in with the commit pending        other way round, frame N+1 gives none
frames N and N+1 single markers, back to back,      two trailers with count 0 and frame numbers N and
``link_ready`` at 1                                 N+1, the second 17 cycles after the first
``link_ready`` held at 0, frame N with 16 seeds,    never more than 16 records between issue and
then three single markers                           transfer. Once ``link_ready`` rises, the 16 seed
                                                    records and then the four trailers in frame order
a single marker, then a frame with one seed,        the seed record and both trailers appear, so the
``link_ready`` at 1                                 trailer's transfer returned only its own credit
frames N and N+1 single markers, frame N+2 (the     frame N+2's record appears within 100 cycles of
parity of N) one seed                               its marker, so no token holds a seeds-in-flight
                                                    count
==================================================  ==================================================

Frames that all carry a trailer never make a swap wait for seeds of its
parity (section 13.4), so ``bench_claim_clear_waits_for_count`` and
``bench_claim_rejected_releases_count`` keep their value only with the
trailer off.
