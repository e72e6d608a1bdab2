=====================================
Chirchiq-LTL interface description
=====================================

1 Design
========

Chirchiq-LTL takes the track segments of one detector quadrant on a 64-bit
stream, frame by frame, and returns one 48-bit link record for every segment
that it stores. A frame is loaded into one half of the bin store while the
previous frame is linked from the other half, and the halves swap when both
are done. Both streams run on the core clock ``clk`` (943 ps). The register
bank is reached through a four-phase handshake on the control clock
``cfg_clk`` (10 ns), which is asynchronous to ``clk``.

This description covers what is seen at the ports and in the registers. The
arithmetic that decides a link is given in the specification, sections 4 to
7. Where the two documents differ, the specification holds.

Every input is sampled and every output is driven by a register on the rising
edge of its clock. "Edge n after" an event is the n-th rising edge of the
named clock after that event. An output "is 1 at edge n" when its register
takes the value 1 at that edge, so the other side samples it at edge n + 1.

2 Ports
=======

The interfaces, their clocks and their side of the outline are listed below.

=================  ==================================  =================  =====
Interface          Ports                               Clock              Side
=================  ==================================  =================  =====
segment stream     ``seg_*``                           ``clk``            west
link stream        ``link_*``                          ``clk``            east
control port       ``cfg_*`` except the clock and      ``cfg_clk``        north
                   reset
scan               ``scan_*``                          both               north
clocks and resets  ``clk``, ``rst_n``, ``cfg_clk``,                       north
                   ``cfg_rst_n``
=================  ==================================  =================  =====

The ports are listed below in the same order.

=====================  ====  =====  ===================================================
Port                   Dir   Width  Function
=====================  ====  =====  ===================================================
``seg_valid``          in    1      segment beat offered
``seg_ready``          out   1      segment beat can be taken
``seg_data``           in    64     segment word (section 3.2)
``seg_eof``            in    1      end-of-frame marker, the beat carries no segment
``link_valid``         out   1      link record offered
``link_ready``         in    1      link record can be taken
``link_data``          out   48     link record (section 4.2), 0 while ``link_valid``
                                    is 0
``cfg_req``            in    1      control request
``cfg_we``             in    1      1 for a write, 0 for a read
``cfg_addr``           in    12     register word address
``cfg_wdata``          in    32     write data
``cfg_ack``            out   1      control acknowledge
``cfg_rdata``          out   32     read data, 0 while ``cfg_ack`` is 0
``scan_en``            in    1      scan shift enable, 0 in ``func``
``scan_in``            in    16     scan chain inputs
``scan_out``           out   16     scan chain outputs
``clk``                in    1      core clock, 943 ps
``rst_n``              in    1      core reset, active low, asserted asynchronously
``cfg_clk``            in    1      control clock, 10 ns
``cfg_rst_n``          in    1      control reset, active low, asserted
                                    asynchronously
=====================  ====  =====  ===================================================

Timing closure assumes the external delays below, taken from the edge of the
port's clock. Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with
3 fF.

==================  ======  ===========  ============
Interface           Mode    Input delay  Output delay
==================  ======  ===========  ============
segment stream      func    380 ps       380 ps
link stream         func    470 ps       470 ps
control port        func    4 ns         4 ns
every timed port    shift   4 ns         4 ns
==================  ======  ===========  ============

The 1.2 GHz grade runs ``clk`` at 833 ps with its own budgets (section 11).

3 Segment stream
================

3.1 Transfers
-------------

A beat transfers at a ``clk`` edge at which ``seg_valid`` and ``seg_ready``
are both 1. At every other edge ``seg_data`` and ``seg_eof`` are ignored.
``seg_ready`` comes from a register and never depends on ``seg_valid`` in the
same cycle.

A beat with ``seg_eof`` at 0 carries one segment in ``seg_data``. A beat with
``seg_eof`` at 1 is the end-of-frame marker. It closes the frame being loaded
and carries no segment, and its ``seg_data`` is ignored. A frame is the run of
segment beats up to and including its marker, so an empty frame is a marker
alone. The first beat after a core reset belongs to frame 0.

3.2 Segment word
----------------

The segment word is laid out as follows. Every field except the phase is two's
complement fixed point.

=======  =========  =====  ===========================================
Bits     Field      Type   Meaning
=======  =========  =====  ===========================================
63:52    ``kappa``  s12    curvature
51:40    ``rho``    s12    reciprocal of the curvature
39:26    ``phi``    u14    phase, one turn is 2^14
25:14    ``tanl``   s12    dip tangent
13:0     ``z``      s14    longitudinal position
=======  =========  =====  ===========================================

A segment is filed in bin ``{cbin, pbin}`` (the specification, section 4.2)
and takes the next free slot of that bin in arrival order. A segment that
finds its bin holding eight segments is accepted and dropped. It is counted in
``OVERFLOWS``, is neither a seed nor a candidate, and gives no record.

3.3 When seg_ready is 0
-----------------------

``seg_ready`` is 1 while the binner can take a beat. It is 0 in three
situations:

- During a core reset, at the edges given in section 7.3.
- While a closed frame waits for the swap. A frame is closed once its marker
  has passed the binner's bank-write and count-update stages, and it waits
  when the previous frame is still being linked. ``seg_ready`` returns to 1
  after the swap, when the other half starts loading.
- While the binner completes a read-modify-write. A segment for slots 0 to 3
  is stored with one write, and a segment for slots 4 to 7 with a read in one
  cycle and a write in the next, so the binner takes one cycle for the first
  kind and two for the second. During a run of beats into slots 4 to 7,
  ``seg_ready`` is therefore 0 in some cycles.

Section 10 gives the cycles in which ``seg_ready`` is 0 after a beat into slot
4 to 7.

Backpressure on the link stream reaches the segment stream only through the
swap (section 4.4).

4 Link stream
=============

4.1 Transfers
-------------

A record transfers at a ``clk`` edge at which ``link_valid`` and
``link_ready`` are both 1. ``link_data`` is 0 while ``link_valid`` is 0.
Records leave in order and none is dropped, so the record on offer is always
the next one to be taken. The only exception is a core reset, in which
``link_valid`` falls at the edge given in section 7.3 whether or not the
record was taken.

4.2 Record
----------

The record is laid out as follows. A segment identifier is ``{bin, slot}``,
with the 8-bit bin index above the 3-bit slot.

=======  ============  ==========================================================
Bits     Field         Meaning
=======  ============  ==========================================================
47:40    seed bin      bin index of the seed
39:37    seed slot     slot of the seed
36:29    partner bin   bin index of the winner, 0 without a winner
28:26    partner slot  slot of the winner, 0 without a winner
25:18    ``chi2``      chi-square of the winner, 255 without a winner
17       linked        the link was accepted
16       replaces      the partner was claimed, and this link withdraws that claim
15:0     frame         frame number, counting closed frames from 0 after a core
                       reset and wrapping at 2^16
=======  ============  ==========================================================

The winner lies in the seed's partner bin or neighbor bin (the specification,
section 4.3) and is never the seed itself. The fields take the combinations
below and no others.

===========================================  ========  =========  =======  ========
Case                                         partner   ``chi2``   linked   replaces
===========================================  ========  =========  =======  ========
no valid candidate                           0         255        0        0
winner not accepted                          winner    winner's   0        0
winner accepted, partner free                winner    winner's   1        0
winner accepted, partner claimed             winner    winner's   1        1
===========================================  ========  =========  =======  ========

A winner is accepted when its chi-square is below the cut and below the
partner's current claim (section 9.3). A chi-square of 255 is never accepted.

4.3 Order and latency
---------------------

Every stored segment is a seed and gives exactly one record. Records leave in
seed order. Frames follow in the order in which they were closed, the bins of a
frame follow in ascending index, and the slots of a bin follow in ascending
order. All records of a frame leave before the first record of the next. An
empty frame takes a frame number and gives no record, so a number can be
missing from the stream, unless the trailer of section 4.5 is enabled.

The latency is counted from the ``clk`` edge at which the bin-store SRAMs
capture the seed's partner-row address to the edge at which the record enters
the output register, where ``link_valid`` becomes 1. It is 18 cycles for every
seed while the output queue is empty and ``link_ready`` is 1. The partner-row
read is internal, so the latency is checked at that point inside the block.

With ``link_ready`` held at 1, records follow the seed reader's schedule (the
specification, section 9.3). Records of one bin are four cycles apart, and a
seed-bin read between two bins adds one cycle.

4.4 Backpressure
----------------

While ``link_ready`` is 0, records wait in the 16-entry output queue and leave
in order when it returns to 1. A seed is issued only when the queue has room
for every seed in flight, so issue stops once the queue and the pipeline
together hold 16 records. No record is dropped or reordered.

The pipeline takes 17 cycles to the link stage register whatever the
backpressure. A record that waits in the queue reaches the port later than 18
cycles after its partner-row read, so the 18-cycle figure holds only with the
queue empty and ``link_ready`` at 1.

While issue is stopped the linked frame cannot finish and the swap waits. Once
the loading frame is closed, ``seg_ready`` stays 0 until ``link_ready`` lets
the linked frame finish. The control port is not held up (section 9.8).

4.5 Trailer
-----------

Release 1.2 can close every frame on the link stream with a trailer record.
The trailer is enabled by bit 0 of ``FORMAT`` (section 6), which is 0 after a
core reset, and with it at 0 the link stream is exactly that of release 1.1.
A frame gets a trailer exactly when the set that was active when the frame
swapped into the linked half has the enable at 1, so a commit pending at
the swap of an empty frame counts for that frame. The trailer is laid out as
follows.

=======  ============  ==========================================================
Bits     Field         Trailer
=======  ============  ==========================================================
47:36    count         number of seed records of the frame, 0 to 2048
35:26    zero          0
25:18    ``chi2``      255
17       linked        0
16       replaces      1
15:0     frame         the frame's number, as in a seed record
=======  ============  ==========================================================

A seed record never has ``linked`` at 0 with ``replaces`` at 1, so bits
17:16 at 01 mark a trailer. Each frame linked with the enable at 1 gives
exactly one trailer, after its last seed record and before the first record
of the next frame. An empty frame gives its trailer too, with a count of 0.

A trailer takes a place in the output queue like a seed record and is issued
only when the queue has room, so backpressure never drops or reorders a
trailer. A frame, empty or not, finishes only once its trailer has been
issued, so backpressure reaches ``seg_ready`` only through the swap, as in
section 4.4. Trailers are issued at least 17 cycles apart, so with the
trailer on an empty frame, or a frame of fewer than about five seeds, takes
at least 17 cycles.

The trailer's timing is fixed while the output queue is empty, ``link_ready``
is 1 and no trailer was issued in the 17 cycles before. For a frame with
seeds, the trailer enters the output register 20 cycles after the edge at
which the SRAMs capture the partner-row address of the frame's last seed,
two cycles after that seed's record. For an empty frame it enters the output
register 20 cycles after the ``clk`` edge at which the frame swaps into the
linked half. Both events are internal, so the timing is checked at those
points inside the block. Seed records keep the latency of section 4.3 with
the trailer on or off.

4.6 Links only
--------------

Release 1.4 can keep seed records without an accepted link off the link
stream. The option is bit 1 of ``FORMAT`` (section 6), which is 0 after a
core reset, and with it at 0 the link stream is exactly that of release
1.3. It acts only together with the trailer: a frame is linked links-only
exactly when the set that was active when it swapped into the linked half
has bit 1 and bit 0 both at 1, by the rule that binds the trailer to the
frame. Bit 1 alone has no effect.

In a links-only frame a seed record with ``linked`` at 0 is not offered.
Records with ``linked`` at 1 and the frame's trailer are offered as before,
in seed order, with their fields and latency unchanged (18 cycles with the
queue empty and ``link_ready`` at 1). The rule follows each record's own
frame: records of a frame that wait in the queue while later frames swap
in keep their frame's setting. A dropped record takes no place in the
output queue and delays no later record; its issue credit is returned at
once, so more records fit before backpressure stops issue. The rate at
which seeds are linked is unchanged.

The trailer of a links-only frame counts the frame's seeds, not its
records, and has bit 26 at 1; every other trailer has bit 26 at 0. The
bit is the frame's own, fixed when the frame swapped in, so a commit made
while the frame's trailer waits for a free place does not change it:

=======  ============  ==========================================================
Bits     Field         Trailer
=======  ============  ==========================================================
47:36    count         number of seeds of the frame, 0 to 2048
35:27    zero          0
26       links only    1 in a links-only frame, else 0
25:18    ``chi2``      255
17       linked        0
16       replaces      1
15:0     frame         the frame's number
=======  ============  ==========================================================

A links-only frame therefore has no check of its records against the
count: a record lost downstream cannot be found from the trailer. A frame
whose seeds found no accepted link gives its trailer alone. A seed
record's bit 26 is the low bit of its partner slot and marks nothing.

5 Control port
==============

5.1 Handshake
-------------

The control port is a four-phase handshake on ``cfg_clk``. The phases are
listed below.

===========  ===========  ===========  ===================  ======================================
Phase        ``cfg_req``  ``cfg_ack``  ``cfg_rdata``        Ends when
===========  ===========  ===========  ===================  ======================================
idle         0            0            0                    the host raises ``cfg_req``
request      1            0            0                    the block raises ``cfg_ack``
acknowledge  1            1            read data, or 0      the host drops ``cfg_req``
                                       for a write
release      0            1            as in acknowledge    the block drops ``cfg_ack``
===========  ===========  ===========  ===================  ======================================

Cycle by cycle on ``cfg_clk``, a transfer runs as follows:

1. The host drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds ``cfg_req`` until it samples ``cfg_ack`` at 1, and
   ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` for as long as ``cfg_req`` is 1.
2. When the control side samples ``cfg_req`` at 1, it captures the address
   and data and raises its internal request. The captured values have no
   reset and stay stable until the internal acknowledge is seen.
3. The internal request crosses into ``clk`` through a two-flop synchronizer,
   the core makes the access, and the internal acknowledge crosses back
   through a two-flop synchronizer.
4. ``cfg_ack`` becomes 1 at a later edge, and on a read ``cfg_rdata`` carries
   the data from the same edge. The host samples both at the following edge
   and then drops ``cfg_req``.
5. When the control side samples ``cfg_req`` at 0, it drops the internal
   request. The change crosses into ``clk``, the core drops the internal
   acknowledge, and that crosses back.
6. ``cfg_ack`` and ``cfg_rdata`` become 0 at the same edge. The host can raise
   ``cfg_req`` for the next transfer once it has sampled ``cfg_ack`` at 0.

Without a reset, ``cfg_ack`` becomes 1 at edge 4 after ``cfg_req`` rises and
0 at edge 4 after ``cfg_req`` falls, never at another edge. Edge 1 samples
``cfg_req`` and changes the internal request. In ``clk`` the request
synchronizer takes two edges, or three when its first flip-flop resolves late,
and the internal acknowledge register one more, so the acknowledge changes
within four ``clk`` periods (3.8 ns) of edge 1. That is less than one
``cfg_clk`` period, so the acknowledge synchronizer takes the change at edge 2
and passes it on at edge 3, and ``cfg_ack`` follows at edge 4. The window
holds for any ``clk`` period below 2.3 ns. A host that keeps ``cfg_req`` at 1
after the acknowledge does not shorten the release, because the internal
request falls only when ``cfg_req`` is sampled at 0.

The port keeps the following rules:

- One transfer is in progress at a time, and accesses are made in the order of
  their handshakes. A read that follows a completed write returns the value
  written.
- ``cfg_ack`` rises exactly once for each request. The sequence 1, 0, 1 on
  ``cfg_ack`` for one request never occurs, across a core reset included.
- ``cfg_rdata`` carries read data only while ``cfg_ack`` is 1 on a read, and
  is 0 at all other times, during the acknowledge of a write included.
- Writes are acknowledged without waiting for a frame, a swap or the link
  stream.
- An access to an unmapped address is acknowledged. A read returns 0 and a
  write is ignored.

5.2 Resets during a transfer
----------------------------

A reset can arrive in any phase of a transfer. The outcome of each reset alone
is given below. The combination is covered in section 9.11.

===========  ========================================  ========================================
Phase        Core reset (``rst_n``)                    Control reset (``cfg_rst_n``)
===========  ========================================  ========================================
idle         ``cfg_ack`` stays 0. A request raised     ``cfg_ack`` stays 0. A request
             while the reset is seen in the control    raised during the reset is held and
             domain is held and issued when it ends.   issued when it ends.
request      ``cfg_ack`` stays 0 during the reset.     ``cfg_ack`` stays 0. If the core had
             The request is issued again after the     seen the internal request, it makes the
             reset, made on the reset state and        access with the captured data and drops
             acknowledged once.                        its acknowledge once the internal
                                                       request is 0. Otherwise the access is
                                                       never made.
acknowledge  ``cfg_ack`` falls while ``cfg_req`` is    ``cfg_ack`` falls while ``cfg_req`` is
             still 1. The request counts as            still 1. The access has been made and
             acknowledged and is not issued again.     stands.
release      ``cfg_ack`` falls early and the           ``cfg_ack`` falls early and the
             transfer is complete.                     transfer is complete.
===========  ========================================  ========================================

A write is therefore made whole or not at all, never split. A core reset
returns every configuration register to its reset value, so a write made
before it is lost, and software must program the block again after every core
reset. A control reset leaves the registers unchanged.

6 Registers
===========

6.1 Register map
----------------

The register map is given below. ``cfg_addr`` is a word address. Unmapped
addresses read as 0 and ignore writes. Counters are 32 bits and wrap.

=============  ==============  ======  ============  ==============================================
Address        Name            Access  Reset         Contents
=============  ==============  ======  ============  ==============================================
0x000          ``ID``          RO      0x4C544C04    block identifier and lane count
0x001          ``STATUS``      RO      0             bit 0 commit pending, bit 1 linking,
                                                     bit 2 loading half (0 A, 1 B)
0x002          ``COMMIT``      RW      0             write bit 0 = 1 to commit; reads bit 0 pending
0x004          ``CUT``         RW      0x000000FF    bits 7:0 cut (shadow)
0x005          ``PREDICT``     RW      0x00400100    bits 9:0 ``cz``, bits 25:16 ``cphi`` (shadow)
0x006          ``FORMAT``      RW      0             bit 0 trailer enable (shadow, release 1.2),
                                                     bit 1 links only (shadow, release 1.4)
0x010+b        ``WEIGHT[b]``   RW      0x40404040    bits 7:0 ``w_phi``, 15:8 ``w_z``, 23:16 ``w_k``,
                                                     31:24 ``w_t`` of curvature bin b (shadow)
0x020+b        ``COEF[b]``     RW      0             bits 7:0 ``a1``, 15:8 ``a2``, 23:16 ``a3``
                                                     of curvature bin b (shadow)
0x030          ``FRAMES``      RO      0             frames closed
0x031          ``SEGMENTS``    RO      0             segments stored
0x032          ``OVERFLOWS``   RO      0             segments dropped at a full bin
0x033          ``LINKS``       RO      0             records with ``linked`` set
0x034          ``REPLACED``    RO      0             records with ``replaces`` set
=============  ==============  ======  ============  ==============================================

The curvature bin ``b`` runs from 0 to 15, so ``WEIGHT`` takes 0x010 to 0x01F
and ``COEF`` takes 0x020 to 0x02F.

6.2 Shadow and commit
---------------------

``CUT``, ``PREDICT``, ``FORMAT``, ``WEIGHT[b]`` and ``COEF[b]`` each have a
shadow and an active copy. The rules are:

- A write goes to the shadow and is acknowledged at once. A read returns the
  shadow. The active table cannot be read.
- Writing ``COMMIT`` with bit 0 at 1 marks the shadow as committed. Bit 0 of
  ``COMMIT`` and bit 0 of ``STATUS`` then read 1.
- A committed shadow is copied whole into the active table at the next swap,
  or at once if no frame is being linked (``STATUS`` bit 1 at 0) and no seed
  is in flight. A frame is being linked until it finishes, which with the
  trailer on includes the wait of its trailer for a queue place. The
  pending bit reads 0 after the copy.
- Every frame is linked with one complete set, the one that is active when the
  frame swaps into the linked half. When a commit is pending at a swap, the
  frame that swaps in is the first to use the new set. When the copy is made
  at once, the next frame to swap in is the first.
- A value written without a later commit never reaches the active table.
- A core reset loads the reset values into both copies and clears the pending
  bit. A control reset changes neither.

6.3 Status and counters
-----------------------

``STATUS`` bit 2 shows the half that is loading, which is A after a core
reset. The counters are cleared only by a core reset and cannot be written.
Once every accepted frame has been closed and linked and every record taken,
they agree with the streams as follows:

- ``FRAMES`` equals the number of markers accepted since the core reset.
- ``SEGMENTS`` plus ``OVERFLOWS`` equals the number of segment beats accepted.
- ``SEGMENTS`` equals the number of seed records on the link stream, when
  every frame is linked with links only off (``FORMAT`` bit 1 or bit 0
  active at 0). In general ``SEGMENTS`` equals the seed records on the
  stream plus the records dropped in links-only frames (section 4.6).
- ``LINKS`` equals the number of records with ``linked`` set, and
  ``REPLACED`` the number with both ``linked`` and ``replaces`` set. A
  trailer counts in neither.
- With ``FORMAT`` bit 0 active for every frame, the number of trailers
  equals ``FRAMES``, whatever bit 1 holds.
- With ``FORMAT`` bits 1 and 0 active for every frame, the number of seed
  records on the stream equals ``LINKS``.

All four identities hold modulo 2^32.

7 Resets
========

7.1 Effects
-----------

Each clock domain has its own reset. A reset is asserted asynchronously,
passes a reset synchronizer and two plain flip-flops, and reaches the logic
synchronously at both edges. The core reset also reaches the control domain
through a copy synchronized in the same way. The effects of each reset are
listed below.

===============  =============================================================
Reset            Effect
===============  =============================================================
``rst_n``        Discards the frame being loaded, any closed frame that waits,
                 the linked frame and every record and trailer in the
                 pipeline and the output queue. Afterwards half A loads frame 0 and nothing is
                 linked. The configuration registers take their reset values,
                 the counters and frame number return to 0, and the core side
                 of the control handshake and, through its synchronized copy,
                 the control side are cleared.
``cfg_rst_n``    Clears the control side of the handshake and ``cfg_ack``
                 only. The core, the registers and the streams carry on.
===============  =============================================================

The claim words in SRAM are not cleared, because the valid flops that a core
reset clears mark them as free. No port accepts a transfer while the logic
behind it is in reset.

7.2 Minimum length
------------------

A reset must be held asserted for at least the length given below, and both
clocks must run while either reset is asserted. ``cfg_clk`` may be stopped
while the control port is idle (``cfg_req`` and ``cfg_ack`` at 0) and neither
reset is asserted. The lengths cover the
synchronizer, the two plain stages, the clock-gate enable registers and one
edge at every gated register. Every clock-gate enable is forced on during a
core reset, so a core reset of this length brings the block to its reset
state from any start, a state left by a scan shift included (section 12).

=============  ====================================================
Reset          Minimum asserted length
=============  ====================================================
``rst_n``      16 ``clk`` periods and 4 ``cfg_clk`` periods (40 ns
               at the nominal clocks)
``cfg_rst_n``  4 ``cfg_clk`` periods
=============  ====================================================

7.3 Outputs during and after reset
----------------------------------

The outputs behave as follows. The ``clk`` edges are counted from the fall or
the rise of ``rst_n``.

==============  ===================================  ===================================  ======================
Output          During a core reset                  First cycle after a core reset       Control reset
==============  ===================================  ===================================  ======================
``seg_ready``   0 from edge 3 after the fall, or     can be 1 from edge 5 after the rise  unchanged
                edge 4 where the synchronizer
                takes an edge more
``link_valid``  0 from edge 3 after the fall, or     0 until the first record, which      unchanged
                edge 4 where the synchronizer        needs a frame loaded, closed and
                takes an edge more                   swapped in
``link_data``   0 with ``link_valid``                0                                    unchanged
``cfg_ack``     0 while the reset is seen in the     0 until a request is acknowledged    0 while the reset is
                control domain                                                            seen
``cfg_rdata``   0                                    0 until a read is acknowledged       0
``scan_out``    no function in ``func``              no function in ``func``              no function
==============  ===================================  ===================================  ======================

After a control reset, ``cfg_ack`` and ``cfg_rdata`` stay 0 until the next
request is acknowledged, and the other outputs are not affected.

The logic leaves a core reset at edge 5 after ``rst_n`` rises. The streams
close at the edge given in the table. Until then the streams work normally,
so a beat or a record can still transfer at edges 1 to 3 (1 to 4 where the
synchronizer takes an edge more). A segment taken there is lost with the
frame it belongs to, and a record taken there has reached the downstream
block. A record that is offered but not taken by then is withdrawn.

The control domain sees the core reset end later than the core at the nominal
clocks, because its synchronizer runs on ``cfg_clk``. A request held over a
core reset is issued once the control domain sees the end, and the core is
out of reset by then.

8 Scan
======

The block has a functional mode and a scan shift mode, set as follows.

=========  ===========  ===========  ===========
Mode       ``clk``      ``cfg_clk``  ``scan_en``
=========  ===========  ===========  ===========
``func``   943 ps       10 ns        0
``shift``  10 ns        10 ns        1
=========  ===========  ===========  ===========

Every register except the reset synchronizers' own flip-flops is on one of 16
chains, one for each bit of ``scan_in`` and ``scan_out``, whose lengths
differ by at most one. A lockup latch is placed wherever a chain passes from one clock to
the other, and no chain ends on the first stage of a synchronizer. While
``scan_en`` is 1 every clock gate is enabled through its test input and every
SRAM chip enable is held at 0, so no SRAM is accessed during a shift. In the
RTL ``scan_out`` is driven to 0, and the chains exist only in the netlist
after the first placement.

9 Contention
============

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

9.1 Bin store halves
--------------------

The binner writes only the loading half and the seed reader reads only the
linked half, and the half select travels with each access, so the two never
meet on an SRAM or a bin count. A half changes owner only at the swap. The
swap waits until the marker of the loading frame has passed the bank-write and
count-update stages and the last seed's neighbor row and counts have been
captured. A read by the seed reader therefore returns every segment stored in
that bin for the frame, and no write of the next frame reaches a half that is
being linked.

9.2 Read-modify-write against the next segment
----------------------------------------------

In the loading half only the binner makes accesses, one segment at a time in
arrival order. Slot k + 4 of a bin shares its SRAM word with slot k, which was
stored earlier, so the read of a read-modify-write returns slot k as written.
The next segment's access, to the same bin or another, follows the write that
completes the read-modify-write. Back-to-back segments to one bin take
consecutive slots. The outcome is that every stored segment is read back
intact, and slots k and k + 4 each keep their own segment.

9.3 Two seeds claiming one partner
----------------------------------

Claims are judged in seed order, one seed at a time, so the outcome depends
only on that order. The table below gives it for a winner with chi-square
``x`` whose partner has the claim ``h`` in this frame, where a free partner
reads as ``h`` = 255.

=========================================  ======  ========  ===========
Condition                                  linked  replaces  Claim after
=========================================  ======  ========  ===========
``x`` < cut and ``h`` = 255                1       0         ``x``
``x`` < cut and ``x`` < ``h`` < 255        1       1         ``x``
``x`` >= cut or ``x`` >= ``h``             0       0         ``h``
=========================================  ======  ========  ===========

A later and better link replaces the earlier one and has ``replaces`` set.
With equal chi-square the first link keeps the partner, and the later seed's
record has ``linked`` at 0. The earlier record has already left and is not
changed, so the downstream block must apply the withdrawal. A seed whose
winner is refused does not fall back to another candidate.

9.4 Consecutive seeds on one claim word
---------------------------------------

A claim word holds the eight claims of one bin. Seeds reach the claim stage at
most one every four cycles, and a claim's read, compare and write take two
cycles, so every write reaches the SRAM before the next seed reads. The
outcome is as if every claim were complete before the next seed reads, and
two links to different slots of one bin both keep their claims.

9.5 Claims across a frame swap
------------------------------

Frame N uses the valid flops of parity N mod 2, one for each bin. A word whose
flop for the seed's parity is clear reads as all free. When frame N swaps into
the linked half, the flops of its parity are cleared only once no seed of that
parity (frame N - 2) is in flight, and the first seed of frame N is not issued
before. Seeds of frame N - 1 that are still in flight use the other parity and
are unaffected, and all of them are judged before the first seed of frame N.

The outcome is that every frame starts with all partners free, and a link
never replaces a link of another frame.

9.6 Control access during a swap
--------------------------------

Control accesses and swaps run independently. A write goes to the shadow, and
the swap copies the shadow only if a commit is pending. A read of ``STATUS``
at a swap returns the value from before or after the swap, and the order is
free. The outcome of a shadow write or a ``COMMIT`` write that reaches the
core in the same cycle as a swap is not fixed by the specification
(section 10).

9.7 Weight shadow copy
----------------------

The lanes never read the shadow. The copy into the active table is made only
at a swap or when no seed is pending or in flight, and each row carries its
own weights and coefficients down the lane. A frame is therefore linked with
one complete set, the one active when it swapped in. The first frame to swap
in after a commit is the first to use the new set (section 6.2).

9.8 Control write while link_ready is low
-----------------------------------------

A write is acknowledged at once whatever ``link_ready`` does. With issue
stopped, a commit stays pending until the linked frame finishes and the next
swap makes the copy, and ``STATUS`` bit 0 reads 1 until then. Reads, counter
reads included, and further writes are served normally meanwhile.

9.9 Counter read while the counter changes
------------------------------------------

The core reads a counter whole in one ``clk`` cycle. A read that meets an
update returns the value from before or after it, and the order is free.
Counters read in separate transfers are not a snapshot of one moment.

9.10 Reset during a transfer
----------------------------

On the segment stream, the beats of the frame being loaded are lost (section
7.3). The upstream block resumes at any point, and the beats up to the next
marker form frame 0. On the link stream, the records in the pipeline and the
queue are lost, and an offered record is withdrawn by edge 4 after the fall of
``rst_n`` without a transfer. On the control port, each phase has the outcome
given in section 5.2.

9.11 Both resets together
-------------------------

The two resets can overlap in any order, and each has its own effect.
``cfg_ack`` stays 0 until the control domain sees both ended. The segment and
link streams follow the core reset alone. A ``cfg_req`` that is still 1 when
the control domain sees both resets ended is taken as a new request,
acknowledged before or not, so its access is made again, as after a control
reset alone.

10 Timing windows
=================

The windows that a testbench needs are fixed by the specification and are
repeated here. ``seg_ready`` and ``link_valid`` fall by the fourth ``clk``
edge after ``rst_n`` falls, and ``seg_ready`` rises at the fifth or sixth
``clk`` edge after ``rst_n`` rises. ``cfg_ack`` is forced to 0 by the fourth
``cfg_clk`` edge after either reset falls, and a request is taken from the
fifth ``cfg_clk`` edge after the reset rises. Since ``cfg_ack`` follows
three edges after the edge that takes a request (section 5.1), it rises at
the eighth ``cfg_clk`` edge after either reset rises at the earliest, for a
request held over the reset or raised after it. Without a reset, ``cfg_ack``
follows each change of ``cfg_req`` at the edge given in section 5.1. Each
beat filed into slot 4 to 7 owes one cycle in which ``seg_ready`` is 0. Owed
cycles are paid in the order of their beats, each with ``seg_ready`` 0 at the
3rd to 6th ``clk`` edge after the edge that took its beat, the 3rd when no
earlier one is owed. A cycle in which the sorter offers no beat pays the
oldest owed cycle instead, and the wait after a marker pays them all.
``seg_ready`` is 0 from the cycle after an
end-of-frame beat is accepted until the swap. A record offered on the link
stream stays unchanged until it is taken, and the sorter holds ``seg_valid``
and ``seg_data`` until its beat is taken. The output register is the head of
the 16-entry queue, which delivers one record a cycle while ``link_ready`` is
1. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, both resets are held
at 1 during a shift, and ``scan_out`` may be unknown in ``func``.

11 The 1.2 GHz grade
====================

The 1.2 GHz grade of release 1.5 has the ports, pins, cycle behaviour,
records, registers and reset windows of release 1.4. ``clk`` runs at 833
ps in ``func``, and the budgets of the two streams shrink with it, as given
below. The control port and scan shift keep their figures, and every window
of section 10 counts the same edges.

==================  ======  ===========  ============
Interface           Mode    Input delay  Output delay
==================  ======  ===========  ============
segment stream      func    336 ps       336 ps
link stream         func    416 ps       416 ps
control port        func    4 ns         4 ns
every timed port    shift   4 ns         4 ns
==================  ======  ===========  ============

A testbench of the grade runs ``clk`` at 833 ps. The rate stays at least
3.95 candidate pairs per cycle, and a record still leaves 18 cycles after
its partner row was read, so each takes 11.7% less time than at 943 ps.

12 Core reset from any start
============================

A power-up or a scan shift can leave the control side in any state, with a
captured address and data that no host gave. A core reset alone at its
minimum length, with ``cfg_rst_n`` at 1, returns the control side to idle
from any such state, and the outcomes below follow. Section 5.2 gives those
of a reset during a transfer that a host made, and section 9.11 those of
both resets together.

=========================================  =====================================================
Host after ``rst_n`` rises                 Outcome
=========================================  =====================================================
``cfg_req`` held at 0                      ``cfg_ack`` stays 0 and no access is made
a write or read raised in the first        the access is made and acknowledged once, with
``cfg_clk`` cycle after the rise           ``cfg_ack`` rising at ``cfg_clk`` edge 8 after the rise
=========================================  =====================================================
