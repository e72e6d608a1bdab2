13 Protocol models
==================

The half ownership and the claim table are checked by two Murphi models with
rumur before the frame control and claim table RTL is written. The first model
covers the messages between the binner, the seed reader, frame control and the
claim table. The second model steps the claim pipeline cycle by cycle. Both
check ownership, data, order and deadlock, and both are run by ``make model``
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
read as a partner row and then a neighbor row. It is counted in its parity's
seeds-in-flight count at the partner-row read and released at its claim write,
both in the same step as the read or write, because they are strobes and not
messages. A core reset can occur once per run at any point and returns every
unit to its reset state. All states reached before a reset are reached again
after it with the reset spent, so deadlock detection stays complete.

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
no deadlock                                       a state with no successor
================================================  ==============================================

The model leaves out bins, slots and candidate data, the seed-bin reads, the
output queue and issue credits, and the control port. Frame numbers are kept
modulo 4. The valid-flop clear is a one-cycle strobe in the design and is
modelled as a message with an acknowledge, because no seed of the new frame
can reach the claim stage within that cycle.

13.2 Claim pipeline model
-------------------------

``models/claim_pipeline.m`` advances every register of the claim path on one
rule per clock cycle. The seed reader issues a partner-row read at most every
second cycle, and every frame with seeds starts with a seed-bin read. The
partner-row read enters a 12-cycle delay line (the design's latency to the
claim read). The claim read of both candidate words is issued in the next
cycle, the compare result arrives one cycle later with the read data, and the
compare and write follow one cycle after that, 15 cycles after the partner
read. The previous seed's write is forwarded into the read when it is to the
same word and of the same frame parity. Frame control counts the seeds of each
parity from partner-row read to claim stage, and a swap into a parity clears
that parity's valid flops only when the registered count is zero. The first
seed is issued in the cycle after the clear.

The model size is given below.

=========================  ==============================================================
Item                       Size
=========================  ==============================================================
bins                       2, the partner and neighbor bins of every seed, one in each
                           claim SRAM
slots                      2 a bin
chi-square                 0, 1 or 2 with the cut at 2, free is 3
seeds                      3 in one run
frames                     4 in one run, each closed empty or with seeds at any cycle
valid flops                2 bins x 2 parities
seeds-in-flight counts     2
idle cycles                any cycle may be idle (seed-bin reads, issue stalls)
=========================  ==============================================================

The claim SRAMs start with claims of 0, the strongest value, so a stale word
read past a clear valid flop changes a result. The winner of a seed is chosen
when its claim read is issued, since nothing earlier depends on it, which
keeps the state count down by a factor of about 70. A run restarts when the
last frame has drained.

Every record is checked against a sequential claim table that is reset at the
first record of each frame. The ``linked`` and ``replaces`` bits must equal
the sequential result. No partner slot may be held by two live links of one
frame, and a record with ``replaces`` set must withdraw a live link. Records
must come in seed order and frames in increasing order. A valid flop that is
set by a claim write and cleared by a swap at the same edge is an error.
Stuttering deadlock detection is used, so a pipeline that waits forever is
reported.

The model leaves out the lanes, the compare tree, candidate validity, the
output queue with its credits, the binner and the core reset. Seed-bin reads
after the first of a frame are represented by idle cycles.

13.3 Results
------------

Both models pass at the sizes given. The runs below were made with two
threads on the project machine. The last two rows are larger runs made by
hand to check the size, and are not part of ``make model``.

===============================================  ===========  ===========  ========
Model                                            States       Rules fired  Time
===============================================  ===========  ===========  ========
``half_ownership``, 2 segments a frame           278,216      974,368      1 s
``claim_pipeline``, 3 seeds, 4 frames            311,999      710,443      6 s
``half_ownership``, 3 segments a frame           1,068,462    3,915,075    3 s
``claim_pipeline``, 4 seeds, 5 frames            5,052,765    13,449,618   111 s
===============================================  ===========  ===========  ========

The cover points that ``make model`` requires to be hit include a swap that
waits for seeds of its parity, a marker right behind a read-modify-write, a
close while the last seed of the linked frame is in flight, seeds of both
parities in flight, seeds in flight after a core reset, a forwarded write and
a replaced link.

13.4 Findings
-------------

Both models were first written to the text of sections 9.1 and 9.2. Each
first run gave one counterexample, and the text is made exact as follows.

**Marker and seg_ready.** Section 9.1 holds ``seg_ready`` at 0 only while a
closed frame waits for the swap. The half ownership model then accepted a
beat behind the marker and wrote it into the closing frame's half.

::

    frame 0 is a single marker beat, accepted into the skid register
    a segment of frame 1 is accepted in the next step, behind the token
    the token passes the count-update stage, CLOSE is sent
    the segment's bank write goes to half A, which holds frame 0

``seg_ready`` must therefore be 0 from the cycle after a marker beat is
accepted until the swap.

**Seeds-in-flight count.** Section 9.2 counts a seed until its claim write.
A seed that is rejected, or has no winner, makes no write, and the claim
pipeline model deadlocked (cycle numbers from the start of the run).

::

    frame 0 empty, frame 1 closed at cycle 0, swapped in at cycle 1
    cycle 3     seed 0 of frame 1, partner-row read, parity-1 count 1
    cycle 15    frame 2 (empty) swaps in and is done at once
    cycle 16    frame 3 closed, seed 0's winner has chi-square 2, at the cut
    cycle 17    frame 3 (parity 1) swaps in and waits for the count
    cycle 18    seed 0 is rejected, no write, the count stays at 1 for good

Every seed must leave the count in its claim-stage write cycle, whether or not
it writes.

The following points were decided while writing the models, without a
counterexample.

- An empty frame is done at once. Its swap neither waits for the count nor
  clears the valid flops, because none of its seeds reads them, and the next
  frame of that parity clears them at its own swap. Frame control sees that
  the frame is empty from the occupancy vector of the closed half.
- The clear is taken from the registered count, so it falls at least one edge
  after the last claim write of its parity. A set and a clear of one valid
  flop at the same edge never occur.
- The parity term of the forwarding compare cannot be exercised. The
  seed-bin read at the start of every frame puts at least three cycles between
  the last partner-row read of one frame and the first of the next, so the
  previous seed's write is still in flight only within one frame. The term is
  kept as a guard against a later change of the seed reader, and no bench case
  can reach it.

13.5 Planted faults
-------------------

Each model was shown to fail by planting a fault in a copy under
``build/model/`` (the copies are not kept). Every fault below was found,
except the one that the previous section shows to be unreachable. The R
numbers are those of the design review.

===============================================  ===============  ===================================================  ===========
Fault                                            Model            Result                                               States
===============================================  ===============  ===================================================  ===========
``seg_ready`` held until the close               half_ownership   segment written into the half of another frame       141
marker closes the frame on entering the bank     half_ownership   no frame closed before its last bank write           67
stage (R6)
``DONE`` sent at the last partner-row read (R4)  half_ownership   seed reader owns its half while walking              1,195
valid flops cleared without waiting for the      claim_pipeline   valid flop set and cleared at one edge               69,824
count (R1)
the same, without the same-edge check            claim_pipeline   linked differs from the sequential claim table       239,860
forwarding removed                               claim_pipeline   linked differs from the sequential claim table       212,258
count released by a claim write only             claim_pipeline   deadlock                                             131,266
forwarding without the parity term               claim_pipeline   no error                                             311,999
===============================================  ===============  ===================================================  ===========

The R4 fault was found as follows: frame 0 (one segment) is linked, frame 1
(one read-modify-write segment) closes, the partner row of frame 0's only seed
is read and ``DONE`` is sent, and the swap hands half A to the binner while
the neighbor-row read is still due. The R1 fault was found in this trace,
with the same-edge check removed.

::

    cycle 3     seed 0 of frame 1, partner-row read
    cycle 6     seed 1 of frame 1, partner-row read, last seed
    cycle 15    frame 2 (empty) swaps in, done at once
    cycle 16    seed 0 claim read, winner bin 0 slot 0, chi-square 0
    cycle 17    frame 3 (parity 1) swaps in
    cycle 18    parity-1 flops cleared at the edge of seed 0's claim write
    cycle 19    seed 1 claim read, same winner and chi-square, reads free
    cycle 21    seed 1 linked with replaces 0, the tie must lose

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
``bench_claim_forward_tie``               one frame with the partner in bin 0x78 slot 0 and   slot 0 is linked with ``replaces`` 0, slot 1 is
                                          two identical seeds in bin 0x80 slots 0 and 1,      not linked. In a second run the slot 0 seed has
                                          whose partner-row reads are two cycles apart        ``z`` 1016 (chi-square 4), so slot 1 is linked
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

In ``bench_claim_clear_waits_for_count`` the partner-row reads of slots 0 and
7 are 14 cycles apart. Slot 0's claim write therefore lands one cycle after
slot 7's partner-row read, ahead of any clear, and slot 7's claim read comes
13 cycles after its partner-row read, behind a clear that does not wait for
the count. The tie then shows the fault in ``linked``.
