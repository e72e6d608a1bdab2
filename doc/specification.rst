==========================================
Chirchiq-LTL recurling long-track linker
==========================================

1 Design
========

Chirchiq-LTL pairs the track segments of one detector quadrant with the
segments of their returning half-turn. It is a flat ASAP7 hard macro with one
core clock at 1.06 GHz, about 58,000 standard cells and ten SRAM macros. The
filter ASIC holds four of them, one per quadrant.

A frame is handled in two phases. While frame N is loaded into one half of the
bin store, frame N-1 is linked from the other half, and the halves swap when
both are done. Every segment of the linked frame is a seed. For each seed the
partner bin and one neighbor bin are read whole, and each row of eight
candidates is passed to four match lanes over two cycles. Each lane computes a
chained scattering chi-square, a compare tree keeps the best candidate, and
the claim table accepts the link only if it beats the partner's current
claim. Every seed leaves one 48-bit record on the link stream, exactly 18
cycles after its partner row was read.

The level and top module are named ``chirchiq_ltl``. The lane count is the
parameter ``LANES``, built at 4. The first synthesis at eight lanes gave
76,238 cells, of which 36,944 were in the lanes. Four lanes give about 57,800
cells, which is nearer the planned 50,000, so the block is built with four
lanes and links four candidate pairs per cycle. The count and the decision
are recorded in the run records (cell count of the first synthesis).

2 Ports
=======

The ports are listed below by interface. Every input is sampled and every
output is driven by a register on the rising edge of the clock shown.

=================  =====  =====  ========  ===============================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ===============================================
``seg_valid``      in     1      clk       segment beat offered
``seg_ready``      out    1      clk       segment beat accepted
``seg_data``       in     64     clk       segment word (section 4)
``seg_eof``        in     1      clk       end of frame marker, carries no segment
``link_valid``     out    1      clk       link record offered
``link_ready``     in     1      clk       link record accepted
``link_data``      out    48     clk       link record (section 8)
``cfg_req``        in     1      cfg_clk   control request, four-phase
``cfg_we``         in     1      cfg_clk   write when 1, read when 0
``cfg_addr``       in     12     cfg_clk   register word address
``cfg_wdata``      in     32     cfg_clk   write data
``cfg_ack``        out    1      cfg_clk   control acknowledge, four-phase
``cfg_rdata``      out    32     cfg_clk   read data, valid while ``cfg_ack`` is 1
``scan_en``        in     1      both      scan shift enable
``scan_in``        in     16     both      scan chain inputs
``scan_out``       out    16     both      scan chain outputs
``clk``            in     1                core clock, 943 ps
``rst_n``          in     1                core reset, active low
``cfg_clk``        in     1                control clock, 10 ns
``cfg_rst_n``      in     1                control reset, active low
=================  =====  =====  ========  ===============================================

The segment ports are on the west edge, the link ports on the east edge, and
the control, scan, clock and reset ports on the north edge. The exact
transfer rules are given in the interface description.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has a functional mode ``func`` and a scan shift mode ``shift``. In
``func`` the two clocks are asynchronous to each other. In ``shift`` they come
from one tester source (section 3.3).

=============  ======================  ======================
Clock          ``func``                ``shift``
=============  ======================  ======================
``clk``        943 ps (1.06 GHz)       10 ns
``cfg_clk``    10 ns (100 MHz)         10 ns
=============  ======================  ======================

The 1.2 GHz grade of release 1.5 runs ``clk`` at 833 ps in ``func``
(section 16).

``cfg_clk`` may be stopped while the control port is idle (``cfg_req`` and
``cfg_ack`` at 0) and neither reset is asserted.

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in both
modes. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
on-chip variation and a further 10% on the SRAMs, whose timing views are
typical only.

3.2 Resets
----------

Each domain has its own reset. The reset input is synchronized by a reset
synchronizer (two flip-flops with asynchronous reset) and then passes through
two plain flip-flops, so the reset that the logic sees is synchronous at both
edges and timed like any other path. Both clocks must run while a reset is
asserted. The core reset is also synchronized into ``cfg_clk`` in the same
way, so that the control side of the handshake can see it.

The effects of each reset are listed below.

===================  ==========================================================
Reset                Clears
===================  ==========================================================
``rst_n`` (core)     binner, bin counts, frame control and frame number, seed
                     reader, lanes, compare tree, claim valid flops, output
                     queue, configuration registers (to their reset values),
                     counters, the core side of the control handshake, and the
                     control-side state machine through its synchronized copy
``cfg_rst_n``        the control-side state machine and ``cfg_ack`` only
===================  ==========================================================

The minimum reset lengths cover the synchronizer, the two plain stages, the
clock-gate enable registers, one edge at every gated register, and, for the
core reset, its synchronized copy in the control domain.

=============  ===========================================================
Reset          Minimum asserted length
=============  ===========================================================
``rst_n``      16 ``clk`` periods and 4 ``cfg_clk`` periods (40 ns at the
               nominal clocks)
``cfg_rst_n``  4 ``cfg_clk`` periods
=============  ===========================================================

Every clock-gate enable is forced on while the synchronized core reset is
asserted, so the synchronous reset reaches gated registers. The claim words in
SRAM are not cleared, because the valid flops mark them as free.

The port timing around a reset is given below as a window, because the
synchronizer can take one edge more when a reset input changes near a clock
edge.

=============================================  ==============================
Event                                          Window
=============================================  ==============================
``seg_ready`` and ``link_valid`` fall          by the 4th ``clk`` edge after
                                               ``rst_n`` falls
``seg_ready`` rises after ``rst_n`` rises      at the 5th or 6th ``clk`` edge
``cfg_ack`` forced to 0 after either reset     by the 4th ``cfg_clk`` edge
falls
first request taken after either reset rises   from the 5th ``cfg_clk`` edge
=============================================  ==============================

A beat or a request offered in the first cycle after a reset ends waits, and
is taken once the port is ready. Since ``cfg_ack`` rises at the third edge
after the edge that takes a request (section 10.1), it rises at the 8th
``cfg_clk`` edge after either reset rises at the earliest. A control reset alone leaves the core state,
the registers and the links unchanged.

3.3 Scan
--------

Every register except the reset synchronizers' own flip-flops is on one of 16
chains whose lengths differ by at most one. The chains are stitched by
placement. A lockup latch is placed wherever a chain passes from one clock to
the other. ``scan_en`` drives the test enable of every clock gate, and forces
every SRAM chip enable low. No chain ends on the first stage of a
synchronizer. In the RTL the ``scan_out`` ports are driven low, and the chains
are inserted after the first placement. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and starts and ends on a ``clk`` flop. ``scan_out`` is a test
output, and in ``func`` it may show the value of a register that has no
reset, so it is not one of the control outputs that must be known after
reset.

In ``shift`` the tester drives both clocks from one source at 100 MHz, with
their rising edges in phase at the pins, and holds ``scan_en`` and both
resets at 1. ``scan_in`` is driven and ``scan_out`` strobed on ``clk``. One
source makes the two clocks synchronous during the shift, so every path
between them is timed against both clock trees. Two unrelated tester clocks
would leave the domain changes of a chain untimed.

A lockup latch (``DLLx1``) is transparent while the clock of the flop before
it is low, so it passes the bit half a period later. A chain therefore
shifts correctly while neither clock reaches its flops more than about half a
period ahead of the other. The tester must bring the two rising edges to the
pins within 1 ns of each other. Every path out of a lockup latch keeps at
least 1 ns of setup and hold slack in ``shift``, and the chains are simulated
with either clock 1 ns ahead. That skew also exceeds the difference of the
two clock trees' insertion delays.

The functional paths between the clocks end at D inputs, which no scan flop
selects while ``scan_en`` is 1. In ``shift`` they keep the delay bound that
they have in ``func`` and get no hold check.

4 Segments and bins
===================

4.1 Segment word
----------------

All fields are two's complement fixed point, apart from the phase.

==========  ========  ======  ==============================================
Bits        Field     Type    Meaning
==========  ========  ======  ==============================================
63:52       kappa     s12     curvature
51:40       rho       s12     reciprocal of the curvature
39:26       phi       u14     phase, one turn is 2^14
25:14       tanl      s12     dip tangent
13:0        z         s14     longitudinal position
==========  ========  ======  ==============================================

4.2 Bin index
-------------

The bin index is 8 bits, ``{cbin, pbin}``. The curvature bin ``cbin`` is the
top four bits of ``kappa`` with the sign bit inverted, ``{~kappa[11],
kappa[10:8]}``, so ``kappa`` = -2048 falls into bin 0 and +2047 into bin 15.
The phase bin ``pbin`` is ``phi[13:10]``.

A bin has eight slots. The binner gives each segment the next free slot of its
bin in the loading half, in arrival order. A segment that arrives at a full
bin is dropped and counted in ``OVERFLOWS``, and is neither stored nor a seed.

A plain write accepts a beat every cycle. A beat that is filed into slot 4
to 7 costs one extra bank cycle for its read-modify-write, so each such beat
owes one cycle in which ``seg_ready`` is 0. Owed cycles are paid in the order
of their beats, each with ``seg_ready`` 0 at the 3rd to 6th ``clk`` edge after
the edge that took its beat, the 3rd when no earlier one is owed. A cycle in
which the sorter offers no beat pays the oldest owed cycle instead, and the
wait after a marker pays them all. A dropped segment and an end-of-frame beat
owe nothing.

4.3 Partner and neighbor bins
-----------------------------

For a seed in bin ``{c, p}``:

- the partner bin is ``{15 - c, (p + 8) mod 16}``;
- the neighbor bin is ``{15 - c, (p + 9) mod 16}`` when ``phi[9]`` of the
  seed is 1, else ``{15 - c, (p + 7) mod 16}``.

``15 - c`` mirrors the sign of the curvature without overflow. The partner
bin and the neighbor bin always differ in the phase-bin LSB. The partner's
curvature bin never equals the seed's, so a seed is never its own candidate.

5 Bin store and claim table
===========================

5.1 Bin store
-------------

The bin store has two halves, A and B, each of four ``fakeram_256x128``
single-port SRAMs. The address is the bin index. SRAM k of a half holds slot k
in bits 63:0 and slot k+4 in bits 127:64, so one read of a half returns the
whole bin. Slots 0 to 3 are written as plain writes with bits 127:64 zero.
Slots 4 to 7 are read-modify-write (read in one cycle, write in the next), so
loading takes one or two cycles a segment. The SRAMs have no write mask.

One half is loading and the other is linked. The binner writes only the
loading half and the seed reader reads only the linked half, so the two never
meet on an SRAM.

5.2 Bin counts
--------------

Each half has 256 counts of 4 bits (0 to 8) in flip-flops and an occupancy
vector (count not 0). The counts of a half are cleared when it becomes the
loading half. A candidate in slot ``s`` of a bin is valid when ``s`` is below
that bin's count in the linked half.

5.3 Claim table
---------------

The claim table has two ``fakeregfile_128x64`` SRAMs (one read port, one write
port). SRAM ``j`` holds the bins whose ``pbin`` LSB is ``j``, at address
``{cbin, pbin[3:1]}``. A word holds the eight 8-bit claims of one bin, slot s
in bits ``8s+7:8s``. A claim is the chi-square of the link that holds the
slot, and 8'hFF is free.

There is a valid flip-flop for each bin and each frame parity (2 x 256). A
word whose valid flop for the seed's frame parity is clear reads as all free.
A parity's valid flops are cleared when a frame of that parity swaps into the
linked half, and only once no seed of that parity is in flight (section 9).

6 Lane arithmetic
=================

6.1 Notation
------------

``s`` is the seed and ``c`` the candidate. All operations are on
two's-complement integers of unbounded width unless stated. ``x >>> n`` is an
arithmetic right shift, which truncates toward minus infinity. ``sat10(x)`` is
``x`` limited to -512 and +511. ``wrap14(x)`` is ``x mod 2^14`` read as a
signed 14-bit number (-8192 to +8191).

The prediction constants ``cz`` (u10) and ``cphi`` (s10) and the cut (u8) are
global. The weights ``w_phi``, ``w_z``, ``w_k``, ``w_t`` (u8) and coefficients
``a1``, ``a2``, ``a3`` (s8) are taken from the table entry of the seed's
curvature bin. Each row carries its own copy of these values down the lane.

6.2 Prediction and residuals
----------------------------

The prediction and residuals are computed as follows.

::

    drho    = rho_s - rho_c
    ksum    = kappa_s + kappa_c
    tsum    = tanl_s + tanl_c
    dz1     = (tanl_s * drho) >>> 11
    dz      = (dz1 * cz) >>> 8
    dphi    = (ksum * cphi) >>> 6
    z_pred  = z_s + dz
    phi_prd = (phi_s + 8192 + dphi) mod 2^14
    r_k     = sat10(ksum)
    r_t     = sat10(tsum)
    r_phi   = sat10(wrap14(phi_c - phi_prd))
    r_z     = sat10(z_c - z_pred)

6.3 Scattering chain and chi-square
-----------------------------------

Each corrected residual removes the correlated part of the previous one.

::

    e1   = r_k
    e2   = sat10(r_phi - ((a1 * e1) >>> 6))
    e3   = sat10(r_t   - ((a2 * e2) >>> 6))
    e4   = sat10(r_z   - ((a3 * e3) >>> 6))
    q_i  = (e_i * e_i) >> 4                      i = 1 to 4
    chi2 = min(255, ((q_1 * w_k)   >> 8) + ((q_2 * w_phi) >> 8)
                  + ((q_3 * w_t)   >> 8) + ((q_4 * w_z)   >> 8))

Every product is truncated as written, and the sum saturates at 255. The lane
holds 14 multipliers of 8 to 15 bits. The serial products (``dz1 * cz`` in the
prediction, ``a1 * e1``, ``a2 * e2`` and ``a3 * e3`` in the chain, then the
square of ``e4`` and its weighting) each get a pipeline stage of their own,
because one multiply with its truncation and saturation takes about 700 ps at
SS.

7 Compare and claim
===================

7.1 Compare tree
----------------

A seed has sixteen candidates: eight in the partner row and eight in the
neighbor row. They reach the compare tree in four groups of four, slots 0 to
3 and then 4 to 7 of the partner row, then the same of the neighbor row, and
the tree keeps a running best. Invalid candidates never win. The winner is the valid candidate
with the lowest chi-square. Ties go to the lower slot number, and then to the
partner row ahead of the neighbor row. A seed with no valid candidate has no
winner.

7.2 Claim
---------

The winner's current claim is read from the claim table (as 8'hFF where the
valid flop of the seed's frame parity is clear). The link is accepted when the
winner's chi-square is below the cut and below that claim. On acceptance the
winner's claim becomes its chi-square, the bin's valid flop for the parity is
set, and the record's ``replaces`` bit is set if the old claim was not 8'hFF.
The record then withdraws the link that last claimed the partner.

Seeds reach the claim stage in issue order, at most one every four cycles.
The read, compare and write of one seed take two cycles, so the previous
seed's write reaches the SRAM two edges before the next seed's read, and no
forwarding is needed. A read and a write of one word at the same edge never
occur.

8 Link record
=============

Every seed gives exactly one record, in seed order. With the trailer of
release 1.2 enabled, each frame ends with a trailer record (section 13).

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
47:37      seed         seed identifier, ``{bin, slot}``
36:26      partner      winner's identifier ``{bin, slot}``, 0 without winner
25:18      chi2         winner's chi-square, 255 without winner
17         linked       the link was accepted
16         replaces     the partner had a claim, whose link this one withdraws
15:0       frame        frame number
=========  ===========  ======================================================

Frame numbers count the frames closed since the core reset, starting at 0,
and wrap at 2^16. An empty frame takes a number and gives no records.

9 Frame control and seed order
==============================

9.1 Loading
-----------

After reset half A is loading frame 0 and nothing is linked. A beat with
``seg_eof`` set closes the loading frame. The marker travels down the binner
pipeline as a token, and the frame is closed only when the token has passed
the bank-write and count-update stages. ``seg_ready`` is 0 from the cycle
after the marker is accepted until the swap, because a segment of the next
frame must not be written into the half that still holds the closed one.

9.2 Swap
--------

The halves swap when the loading frame is closed and the linked frame is
done. The linked frame is done when its last seed's neighbor row and counts
have been captured, or at once when it has no seeds. At the swap the closed
frame becomes the linked frame and the other half starts loading, with its
counts cleared. The half select travels with each read.

``frame_ctrl`` counts the seeds of each frame parity from their partner-row
read to their claim stage. Every seed leaves the count in its claim-stage
cycle, whether it writes a claim or not, since a rejected seed never writes
and would otherwise hold the count forever. The valid flops of a parity are
cleared only when that count is zero, and the first seed of the new linked
frame is not issued before. A clear is armed at every swap, an empty frame's
too, and an empty frame is done at once.

9.3 Seed order
--------------

The seed reader walks the occupied bins of the linked half in ascending order,
and the slots of each bin in ascending order. It reads the next occupied bin
one bin ahead into a double-buffered seed buffer, so every row address comes
from a register. The candidate register holds each row for two cycles, and
lane k takes slot k in the first and slot k+4 in the second, so no row is read
in the second cycle (marked ``'``): ``S1 S2 P1 P1' N1 N1' S3 P2 P2' N2 N2'
...``, where ``S`` is a seed-bin read, ``P`` the partner row and ``N`` the
neighbor row. A frame of ``n`` seeds in ``b`` occupied bins is linked in ``4n
+ b`` cycles, which is four candidate pairs per cycle.

The sustained rate is measured over back-to-back frames with ``link_ready``
held at 1. It is ``16 S / (T + 3 - B)``, where ``S`` is the number of seeds
and ``B`` the number of occupied bins over all frames of the run, and ``T`` is
the number of cycles from the first record of the first frame to the last
record of the last frame. Every gap between frames, whether from loading, the
swap or the walk, is counted in ``T``. The designed rate at four lanes is
4.0, and the sign-off limit is 3.95.

A seed is issued only when the output queue has room for every seed in flight,
so backpressure on the link stream delays issue and never drops or reorders
records.

9.4 Latency
-----------

The latency is counted from the ``clk`` edge at which the bin-store SRAMs
capture the partner-row address to the edge at which the record enters the
output register. It is 18 cycles for every seed while the output queue is
empty and ``link_ready`` is 1, the limit. The stages are shown below. The
two extra cycles of the four-lane schedule are paid for by a compare tree that
takes only one cycle after the last group of candidates.

========================================================  ======
Stage                                                     Cycles
========================================================  ======
SRAM read to candidate register, half mux                 1
later groups of the partner and neighbor rows             3
prediction and residuals                                  3
scattering chain and chi-square                           6
compare tree, after the last group                        1
claim read, compare and write                             2
record into the link stage register                       1
output register, with the queue empty                     1
total                                                     18
========================================================  ======

The latency to the link stage register (17 cycles) does not depend on data or
backpressure. While ``link_ready`` is 0 records wait in the 16-entry output
queue, whose head is the output register, and leave in order, one per cycle
once ``link_ready`` is 1. A record offered on the link stream stays unchanged
until it is taken, and the upstream sorter likewise holds ``seg_valid`` and
``seg_data`` until its beat is taken. ``link_data`` is 0 while ``link_valid`` is 0, and
``cfg_rdata`` is 0 while ``cfg_ack`` is 0 and after a write.

10 Control port and registers
=============================

10.1 Handshake
--------------

The control port is a four-phase handshake on ``cfg_clk``. The host raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable for as long
as ``cfg_req`` is 1, waits for
``cfg_ack`` to be 1, takes ``cfg_rdata`` on a read, drops ``cfg_req`` and waits
for ``cfg_ack`` to be 0. The control side captures the address and data,
passes an internal request into ``clk`` through a two-flop synchronizer, and
the core performs the access and returns an internal acknowledge through a
synchronizer. The captured address and data have no reset and stay stable
until the internal acknowledge is seen.

A core reset seen in the control domain holds the internal request and
``cfg_ack`` at 0 and returns the control side to idle from any start
(section 17). A request that has not been acknowledged is taken again from
the bus after the core reset ends, so the host never sees ``cfg_ack`` rise
twice for one request. A control reset alone clears the control-side state; the core
completes an access already in progress with the captured data and drops its
acknowledge once the internal request is 0.

Without a reset, ``cfg_ack`` rises at the fourth ``cfg_clk`` edge after
``cfg_req`` rises, and falls at the fourth edge after ``cfg_req`` falls, as
the interface description derives in its section 5.1. The
control side takes a new request only once the core's internal acknowledge
of the last one is 0. A ``cfg_req`` that is still 1 when a control reset ends
is taken as a new request, so its access is made again. A repeated write
leaves the same value, and a repeated read returns the current value.

10.2 Shadow and commit
----------------------

The cut, the prediction constants, the weights and the coefficients are
written into a shadow table, and writes are acknowledged at once. Writing 1 to
``COMMIT`` marks the shadow as committed, and writing 0 has no effect. A
committed shadow is copied into the active table in the first cycle in which
it is pending and either a swap takes place or no frame is being linked and
no seed is in flight. A frame is being linked from its swap until it
finishes, so with the trailer on an empty frame whose trailer waits for an
issue credit still holds a commit pending until the next swap. A frame that swaps in during the cycle of the copy gets the new set.
Every frame is therefore linked with one complete set of values, the set that
was active when it swapped into the linked half. The seed register captures
the cut, ``cz``, ``cphi`` and the seed's weights and coefficients when the seed
is issued, and they travel with the seed, so a copy never changes a seed in
flight. A shadow write while a commit is pending joins that commit, so
software waits for ``COMMIT`` bit 0 to read 0 before it writes the next set.

10.3 Register map
-----------------

The register map is given below. Unmapped addresses read as 0 and ignore
writes. Counters are 32 bits and wrap.

=============  ==============  ======  ============  ==============================================
Address        Name            Access  Reset         Contents
=============  ==============  ======  ============  ==============================================
0x000          ``ID``          RO      0x4C544C04    block identifier and lane count
0x001          ``STATUS``      RO      0             bit 0 commit pending, bit 1 linking,
                                                     bit 2 loading half (0 A, 1 B)
0x002          ``COMMIT``      RW      0             write bit 0 = 1 to commit; reads bit 0 pending
0x004          ``CUT``         RW      0x000000FF    bits 7:0 cut (shadow)
0x005          ``PREDICT``     RW      0x00400100    bits 9:0 ``cz``, bits 25:16 ``cphi`` (shadow)
0x006          ``FORMAT``      RW      0             bit 0 trailer enable (shadow, release 1.2)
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

Reads of the shadow registers return the shadow. The reset values are loaded
into both the shadow and the active table. Unused bits read as 0, fields read
back as written without sign extension, and writes to read-only registers are
ignored. ``STATUS`` bit 1 is 1 from a frame's swap until the frame finishes
(section 9.2), which with the trailer on includes the wait of its trailer for
a queue place. Seeds of the frame can still be in flight after it falls.
``FRAMES`` counts when a frame closes, ``SEGMENTS`` and
``OVERFLOWS`` when the binner files or drops a segment, and ``LINKS`` and
``REPLACED`` when the claim stage forms the record.

11 Power
========

The clock is gated at two levels. Root gates near the clock root stop the
lanes and compare tree, the seed reader, the bin counts and the claim table
when they have nothing to do. Each root gate's enable comes from a register
beside the gate, computed one cycle ahead, because the gate's clock arrives
far earlier than its leaves'. Stage gates inside each lane follow the valid
bit of each pipeline stage. SRAM chip enables are 0 whenever no access is
made. Standard-cell power with no frames, the clock running and the control
port live must be at most 15% of that in the sustained workload.

Three further root gates stop the binner's allocation and bank stages, the
output queue and the register bank, with the stage gates listed below them. A
shadow write lands one ``clk`` edge after its access, so that the bank's root
gate can be enabled from a register.

===================================  ==============================================  ==================================
Gate                                 Enable                                          Registers
===================================  ==============================================  ==================================
``u_binner_gate``                    a beat accepted or in the binner                allocation and bank stages
``u_queue_gate``                     claim table busy, a record, or a full link      link stage valid, output and spare
                                     stage, output or spare register                 registers, FIFO pointers
``u_link_output.u_gate_stage``       a record from the claim table                   link stage data
``u_link_output.g_entry[i].u_gate``  a write of FIFO entry i                         FIFO entry i
``u_bank_gate``                      a shadow write, a pending commit or a counter   the stage gates below
                                     event
``u_cfg_regs.u_gate_shadow``         a shadow write                                  shadow table
``u_cfg_regs.u_gate_active``         a copy                                          active table
``u_cfg_regs.g_counter[i].u_gate``   an event of counter i                           counter i
===================================  ==============================================  ==================================

Every root gate's enable must be 0 in the following states, in which its
unit has nothing to do:

- with no frames and the control port live, every root gate, except the
  register bank's during a shadow write or a commit;
- in a pause of the segment stream inside a loading frame, once the linked
  frame is done and its records have left, every root gate;
- while ``link_ready`` is 0 and issue has stopped, the gates of the lanes,
  claim table, binner and register bank.

12 Floorplan
============

The outline is a rectangle of 1.4:1 sized for 54% utilization of cells and
macros over the core. The eight bin-store SRAMs stand flush with the south
core edge as four facing pairs. In pair k, SRAM k of half A is mirrored so
that its pins face SRAM k of half B across a channel of about 10 um. The
seed reader fills the channels and the band above the pairs, and the lanes
lie above it. No fence holds a lane to one pair, so the placer arranges the
lanes by their timing. The binner and bin counts are at the west
end beside the segment pins, the claim SRAMs, claim logic and output queue at
the east end beside the link pins, and the control port, register bank, scan
ports and clock and reset pins on the north edge. Signals use M2 to M7, and
the power mesh M8 and M9.

The outline is frozen with the RTL. At the frozen RTL the cells took
8,874 um2 and the macros 11,798 um2 before placement, counting each flop at
the area of its scan twin, and 54% utilization gave the outline below. The
core is 4,284 sites wide and 613 rows high, with a margin of 1.08 um to the
die on every side. Release 1.1 removed registers that no placed path called
for (the clone notes, section 2), and its cells take 8,764 um2, or 53.7% of
the core with the macros.

==============  ===================  ====================
Figure          Core                 Die
==============  ===================  ====================
Width           231.34 um            233.50 um
Height          165.51 um            167.67 um
Aspect          1.398                1.393
Area            38,289 um2           39,150 um2
==============  ===================  ====================

The floorplan stage takes this outline as given and no longer sizes it from
the netlist, so a later netlist change moves no pin. It reports the starting
utilization that results and stops when that leaves the band of 52% to 56%.

12.1 Pin plan
-------------

Every signal pin is a bar of 84 by 24 nm that touches the die edge, on M4 on
the west and east edges and on M5 on the north edge, centred on a track of
its layer. Each interface takes one stretch of one edge, facing the unit that
it serves, and its ports stand in the order below at one pitch, every bus in
index order from bit 0: from the south on the west and east edges, from the
west on the north edge. Each pitch is a whole number of tracks, which lie
48 nm apart on M4 and M5.

=============  =====  =====  ======================  =====  ====  ==============================================
Group          Edge   Layer  Pin centres, um         Pitch  Pins  Order
=============  =====  =====  ======================  =====  ====  ==============================================
Segments       west   M4     y = 98.028 to 155.052   0.864  67    ``seg_data[0]`` to ``[63]``, ``seg_eof``,
                                                                  ``seg_valid``, ``seg_ready``
Links          east   M4     y = 100.044 to 123.564  0.480  50    ``link_data[0]`` to ``[47]``, ``link_valid``,
                                                                  ``link_ready``
Scan inputs    north  M5     x = 88.332 to 96.972    0.576  16    ``scan_in[0]`` to ``[15]``
Scan enable    north  M5     x = 98.124              none   1     ``scan_en``
Scan outputs   north  M5     x = 100.044 to 108.684  0.576  16    ``scan_out[0]`` to ``[15]``
Clock root     north  M5     x = 116.748 to 119.628  0.960  4     ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
Control port   north  M5     x = 121.548 to 166.476  0.576  79    ``cfg_req``, ``cfg_we``, ``cfg_ack``,
                                                                  ``cfg_addr[0]`` to ``[11]``,
                                                                  ``cfg_wdata[0]`` to ``[31]``,
                                                                  ``cfg_rdata[0]`` to ``[31]``
=============  =====  =====  ======================  =====  ====  ==============================================

The segments face the binner at the west end, above the first SRAM pair;
the links face the output queue at the east end, above the claim SRAMs; the
control port faces the register bank, east of the clock root; ``clk`` stands
at the middle of the north edge, where the clock tree starts. The stretches
do not overlap, and each leaves at least 1.1 um to the next. The flow places
the pins from this plan (``flow/pin_plan.tcl``), and the views' check holds
the abstract to it.

.. include:: protocol_models.rst

13 Frame trailer
================

Release 1.2 adds an optional trailer record that closes every linked frame
on the link stream, so that the fitter can tell an empty frame from one
whose records were lost and can close a frame without waiting for the next
one. It is made as an ECO on the routed release 1.1 layout, and ports, pins,
outline, clocks, modes and budgets are those of release 1.1. With the enable at 0 the block behaves exactly as
release 1.1, and the enable is 0 after a core reset.

13.1 Register and record
------------------------

The enable is bit 0 of ``FORMAT`` at 0x006, a shadow register that follows
the rules of section 10.2. Its other bits read 0. A frame gets a trailer
exactly when the set that was active when it swapped into the linked half
has the enable at 1. The trailer is laid out as follows.

=========  ============  ====================================================
Bits       Field         Trailer
=========  ============  ====================================================
47:36      count         seed records of the frame, 0 to 2048
35:26      zero          0
25:18      chi2          255
17         linked        0
16         replaces      1
15:0       frame         the frame's number
=========  ============  ====================================================

No seed record has ``linked`` at 0 with ``replaces`` at 1, so bits 17:16
tell the two kinds apart.

13.2 Token
----------

The trailer is carried by a token. The parameter copy of a swap lands one
edge after the swap, so ``frame_ctrl``, which has no root gate, takes the
decision at that edge from the enable that the active register holds after
it, and keeps a trailer-owed flag until the token issues. ``frame_ctrl``
holds the active enable itself and a copy of the ``FORMAT`` shadow, so the
decision is local. While a trailer may be owed the frame cannot finish, even
an empty one whose scan ended before the swap. Whether a frame may owe one
in the cycle after its swap is known a cycle ahead from the copy that the
swap starts, so the swap reads registers of ``frame_ctrl`` alone.

The token issues in the first cycle in which the seed reader reports the
linked frame done, the flag is set and the token's credit register is set.
That register is loaded from the output queue's count one edge ahead,
without that cycle's pop, and is cleared at each issue. It is set when the
queue has a free place and no earlier token is still on its way. A frame is
done only when its last seed's rows have been scheduled, and a seed issues
only in a partner-row cycle, so a token never issues with a seed. The frame
finishes in the token's cycle and the next frame may swap in at the same
edge, so no seed of the next frame issues before the token and at most one
token waits.

The token's place enters the queue's occupancy count one edge after its
issue, on the count's own issue input, which the seed issue shares. No seed
can issue in that cycle, since the next frame's first seed issues three
cycles after the swap at the earliest. The in-flight counts of section 9.2
count seeds only, since no claim stage retires a token. In the link output
a countdown carries the token to the link stage register at the 17th edge
after its issue, the edge at which a seed issued in the same cycle would
arrive, and one register set holds the frame number and the seed count taken
at the issue. The seed reader counts the seeds issued for the linked frame
and clears the count one edge after each swap. A token issues only once the
previous one has arrived, so trailers issue at least 17 cycles apart, and a
frame with fewer than about five seeds takes 17 cycles with the trailer on.

13.3 Timing
-----------

With the output queue empty, ``link_ready`` at 1 and no token issued in the
17 cycles before, the token issues two cycles after the partner-row read of
the frame's last seed, or two cycles after the swap edge of an empty frame.
The trailer therefore enters the output register 20 cycles after the edge
at which the SRAMs capture the last seed's partner-row address, two cycles
after that seed's record, and 20 cycles after an empty frame's swap edge. It
enters the link stage register one cycle before. Seed records keep their
latency of 18 cycles with the trailer on or off, because the token takes no
seed's place in the schedule.

13.4 Counters, resets, clock gating and rate
--------------------------------------------

``SEGMENTS`` counts stored segments and so equals the number of seed
records. ``LINKS`` counts records with ``linked`` set and ``REPLACED`` those
with both ``linked`` and ``replaces`` set, so a trailer is never counted.
With the enable at 1 for every frame the number of trailers equals
``FRAMES``. A core reset clears the flag, the token and any trailer in the
link stage or the queue with the records, and loads 0 into both copies of
``FORMAT``.

The output queue's root gate is also enabled while a trailer is owed or a
token is on its way, and the link-stage data gate when the token arrives.
The flag and the decision are in ``frame_ctrl``, which runs on the free
clock, and the token's registers are in the output queue, so an empty
frame's trailer travels while the lanes, seed reader and claim table stay
gated. The sustained rate of section 9.3 is measured with the trailer
enabled and must stay at least 3.95.

14 Compact derivative
=====================

Release 1.3 adds a second layout of release 1.2's function, the level
``chirchiq_ltl_compact``, in an outline at least 20% smaller, so that the
filter ASIC's four linkers give back floor space. It is synthesized from the
patched RTL with the same script, so its netlist before layout is the ECO
level's synthesis, and its ports, clocks, modes, resets, registers, record
format, latency and rate are those of sections 2 to 13. Every target of the
specification holds as for release 1.2; only the outline, the pin places,
the power grid and the clock tree's balance differ, and spare cells are
added. A top uses either layout, never both: both keep the macro name
``chirchiq_ltl``.

14.1 Outline and floorplan
--------------------------

==============  ===================  ====================
Figure          Core                 Die
==============  ===================  ====================
Width           207.144 um           209.304 um
Height          147.150 um           149.310 um
Aspect          1.408                1.402
Area            30,481 um2           31,251 um2
==============  ===================  ====================

The die is 20.2% below the released 39,150 um2 and within the limit of
31,320 um2, a 1.4:1 rectangle within 1%. The core keeps the margin of
1.08 um and is 3,836 sites wide and 545 rows high. At the first floorplan
the cells took 8,737 um2 with every flop at the area of its scan twin and
the macros 11,798 um2, a starting utilization of 67.4%, against the plan's
70%. A die at 70% (about 30,200 um2) would leave the fourth column of
ground bumps partly off the block (section 14.3); this one is frozen at the
area limit instead, and the floorplan stage holds it to the band of 65.4%
to 69.4%.

The SRAMs stand as in section 12, placed by the same queries on the new
core: four facing pairs on the south core edge with a channel of 10 um
between the halves, and the claim SRAMs stacked on the east core edge. The
logic band above the pairs is 61 um high. In the first layout of the
derivative the cells filled 55% of the free sites (8,977 of 16,331 um2 at
global placement), and 29 gcell edges at global route were used beyond the
quarter kept back for the detailed router, each by one track, all within
14 um of the south edge in the mouths of the SRAM channels and none over
the edge's full capacity. The channel therefore stays at 10 um, which leaves
bands of 11.5 um at both ends of the SRAM row, and the placement density is
0.75, in place of release 1.2's 0.60 over a fill of about 40%.

14.2 Pin plan
-------------

Every group of section 12.1 keeps its edge, layer, order and pitch, and
moves along its edge by whole tracks of 48 nm only where the smaller die
needs it:

=============  =====  ======================  =========================  ==========
Group          Edge   Pin centres, um         Move                       First pin
=============  =====  ======================  =========================  ==========
Segments       west   y = 91.164 to 148.188   143 tracks south           91.164
Links          east   y = 100.044 to 123.564  none                       100.044
Scan inputs    north  x = 76.236 to 84.876    252 tracks west            76.236
Scan enable    north  x = 86.028              252 tracks west            86.028
Scan outputs   north  x = 87.948 to 96.588    252 tracks west            87.948
Clock root     north  x = 104.652 to 107.532  252 tracks west            104.652
Control port   north  x = 109.452 to 154.380  252 tracks west            109.452
=============  =====  ======================  =========================  ==========

The segment group of release 1.2 reaches y = 155.052 um, above the die; 143
tracks are the fewest that bring its last pin within the core's height. The
clock root stands at the middle of the north edge, 104.652 um on this die,
and the other north groups move with it, which keeps their spacing. The
links fit as they stand. The derivative's plan is ``compact/pin_plan.tcl``,
which applies these moves to the released plan.

14.3 Power grid
---------------

The block is fed from the ASIC's bump array of release 1.2's configuration,
taken from the die's origin (integration notes, section 5). On this die VDD
keeps 12 of its 15 bumps and VSS 8 whole ones and the lowest source points
of the 4 in its top row. The grid is release 1.2's with two changes. The M8
and M9 straps are 1.7 um wide in place of 1.6, on the same pitch of 5.4 um
for each net; straps of 1 um and wider need 1.0 um between them over a long
run, which is all the pitch allows. And each claim SRAM gets M7 straps of
its own every 2.72 um, joined to M6 and M8, since the core's M7 straps, 10.8
um apart, leave the claim SRAMs without one on this core. The drop limit
stays 3% per rail, and the derivative aims at release 1.2's 2.0%. Its
sign-off drop is 1.37% on VDD and 1.36% on VSS (run record "Release 1.3:
compact derivative", section 4).

14.4 Clock tree
---------------

Release 1.1's ``clk`` skew at sign-off was 55.8 ps, set by the short
ungated branch at the clock root, which the tree builder delayed to match
the gated branches, while the gated flops alone spread over 37.3 ps. The
derivative's tree is built with a bound of 30 ps on all its skew, the
ungated branch and every gated leaf together, and aims at 40 ps or less;
sign-off reports 26.6 ps. An SRAM's clock pin is driven by a copy of the
driver of the nearest leaf that reaches a register, placed at the pin.

14.5 Spare cells
----------------

After global placement and before the chains are stitched, the spare stage
adds groups of two NAND2, two NOR2, two inverters, a buffer, an AOI21, an
OAI21 and a scan flop, each group with one tie cell that holds every gate
input and the flop's data input low; gate outputs stay open. The number of
groups is 1% of the logic cells at that stage divided by the ten spares of
a group. Group k stands at the cell in the middle of the k-th of equal
shares of a walk through the placed cells in stripes of 15 um, so that
every group serves the same number of cells and dense areas get more
groups. The gates and tie cells are dont_touch. A spare flop is an ordinary
scan flop, clocked from the clock net of the nearest core flop, so that the
tree builder clocks it from that flop's leaf, with SE on ``scan_en``; it is
not dont_touch, since the tree builder stops on a dont_touch register, and
the stitch puts it on a chain like any other flop, so the 16 chains stay
balanced within one flop and every flop but the reset synchronizers' is on
a chain. The spares count in the utilization, the Vt share and the power.
The release lists their names and places.

14.6 Build and sign-off
-----------------------

``rtl/``, ``tb/``, ``constraints/`` and ``eco/`` are unchanged. The release
flow scripts gained settings read from the environment (outline, pin plan,
SRAM channel, placement density, the tree builder's options and the SRAM
clock leaves), whose
defaults keep releases 1.1 and 1.2 as they were; the global placement stage
also moves a root gate and its enable register past a well tap that would
stand under them, which on the released outline moves nothing. The
derivative's outline, pin plan, power grid, spare stage and settings are its
own files under ``compact/``. ``signoff/chirchiq_ltl_compact.toml`` includes
the derivative's locked limits and runs the patched bench, its mutants,
equivalence with the patched synthesis and with the patched RTL, and the
layout checks on the derivative's database, with no frozen table.
``make signoff`` builds and signs off all three levels and runs every own
check on each. CI runs the derivative's flow through the scan stitch, its
early sign-off, its floorplan and scan check with its outline and pin plan,
and the proof of its stitched netlist, spares included, against the patched
RTL, which must fail on a copy with a spare's tie net on a live input.

15 Links-only records
=====================

Most seed records carry no accepted link, and the fitter uses only accepted
links and trailers, so the others take link-stream cycles and fitter input
buffer for nothing. Release 1.4 adds an option that keeps them off the
stream. It is laid out by the compact derivative's flow (section 15.7), so
ports, pins, outline, clocks, modes and budgets are the derivative's. With
the option off the link stream is exactly that of release 1.3.

15.1 Register
-------------

The links-only enable is bit 1 of ``FORMAT`` at 0x006, a shadow field with
reset value 0 that follows the rules of section 10.2, like the trailer
enable in bit 0. ``FORMAT`` reads back both shadow bits; bits 31:2 read 0.
A core reset loads 0 into the shadow and the active copy of both bits.

15.2 Which frames
-----------------

A frame is linked links-only exactly when the active set with which it
swapped into the linked half has bit 1 and bit 0 both at 1. The decision is
taken by ``frame_ctrl`` at the trailer's decision (section 13.2): at the
edge after the swap, from the values that the active registers of both bits
take at that edge, so a commit pending at the swap counts for the frame that
swaps in, and a commit copied while no frame is linked (section 10.2)
counts for the next frame to swap in. Bit 1 with bit 0 at 0 has no effect: every links-only
frame closes with its trailer, and a frame whose seeds found no accepted
link still shows on the stream. ``frame_ctrl`` holds the decision of the
linked frame until the frame's next swap; it is written at every decision,
whatever the frame's size.

15.3 Records
------------

In a links-only frame, a seed record with ``linked`` at 0 is dropped: it is
not offered on the link stream. Records with ``linked`` at 1, which include
every record with ``replaces`` at 1, and the frame's trailer are offered as
before, in seed order, with their fields unchanged.

The drop follows each record's own frame, not the time at which it reaches
the port. Under backpressure, records of frame N can still wait in the
output queue when frames N+1, N+2 and later have swapped in, since an empty
frame with the trailer off finishes without an issue credit. The decision
is therefore kept for each frame parity: ``frame_ctrl`` writes the decision
of a frame into the entry of its parity at the edge at which that parity is
cleared for the frame (section 9.2: ``clear_next``), which is before the
frame's first seed issues. The link stage reads the entry of bit 0 of the
record's frame field. The older frame of the same parity has then retired
its last seed; that seed's record enters the link stage register at the
same edge as the write and so still reads the older entry, and the
records of the new frame arrive at least 17 edges later. A frame whose
clear is skipped, because its swap came before its parity could be cleared,
issues no seed and so drops nothing; its trailer takes the frame's own
decision (section 15.5).

A dropped record is still loaded into the link stage's data register, but
not as valid. It takes no place in the output queue, so it is never
written into the queue, is never counted at the link stage and delays no
later record. A kept record keeps the latency of section 9.4: 18 cycles
from the partner-row read to the output register with the queue empty and
``link_ready`` at 1, 17 to the link stage register.

15.4 Issue credits
------------------

Every seed holds an issue credit from its issue. A kept record returns it
when it leaves the port, as before. A dropped record returns it at the edge
after the one at which it entered the link stage, which is the edge at
which it would have entered the queue. The occupancy count then changes at
each edge by the sum of:

- +1 for its issue input, which is a seed's issue in that cycle or a
  token's place one edge after the token's issue (section 13.2);
- -1 for a pop, a record leaving the port in that cycle
  (``link_valid`` and ``link_ready`` both 1);
- -1 for a returned credit, a record dropped at the edge before.

Every combination can meet in one cycle, and the count changes by +1, 0,
-1 or -2. A seed's issue and a token's place never meet, since no seed
issues in the cycle after a token's issue. A seed issues when the count
before the edge is below 16, so a returned credit frees a place for a
seed exactly as a pop at the same edge does. The token's credit register (section 13.2)
is loaded from the count plus that cycle's issue input, without the cycle's
pop or returned credit, as before, so a returned credit is seen by a
waiting token one cycle later, like a pop. The count never exceeds 16 and
never falls below 0, since each credit is returned once: by its pop or by
its drop, never both.

The seed reader's schedule, the issue rule and the sustained rate of
section 9.3 (at least 3.95 candidate pairs per cycle) are unchanged with
the enable at 0 or 1. With links only, the first or last seed record of a
run may be dropped; the rate's ``T`` then counts from and to the cycles at
which those records would have entered the output register, which the
unchanged schedule fixes. Dropped records shorten only the link stream:
with ``link_ready`` held at 1 the stream is busy for fewer cycles, and
under backpressure more records fit before issue stops.

15.5 Trailer
------------

The trailer's count stays the number of seeds of the frame, whether their
records were offered or not. The trailer of a links-only frame has bit 26
at 1, which bit 26 of any other trailer has at 0, so the fitter reads its
count as seeds, not records:

=========  ============  ====================================================
Bits       Field         Trailer
=========  ============  ====================================================
47:36      count         seeds of the frame, 0 to 2048
35:27      zero          0
26         links only    1 for a links-only frame, else 0
25:18      chi2          255
17         linked        0
16         replaces      1
15:0       frame         the frame's number
=========  ============  ====================================================

The bit is the frame's own decision, taken at the trailer's decision and
loaded into the token's register set at the token's issue, with the frame
number and the count. No copy reaches the active set while the frame's
token waits for a credit, since the frame is still being linked (section
10.2), and a commit written during that wait stays pending for the next
swap; the decision is held from the swap all the same, so that the bit does
not depend on that rule. The trailer's timing is that of section 13.3.
A links-only frame has no check of its records against the count; a count
of the records offered would need a counter of the frame's kept records at
the link stage. A seed record's bit 26 is part of its partner slot and is
not a mark.

15.6 Counters, reset and clock gating
-------------------------------------

``SEGMENTS``, ``LINKS`` and ``REPLACED`` count as before: ``LINKS`` and
``REPLACED`` count seed records at the link stage, and every linked record
is offered, so with the enable at 1 for every frame the seed records on the
stream number ``LINKS``. The identity between ``SEGMENTS`` and the seed
records on the stream holds over frames linked without links only: in
general, seed records offered plus seed records dropped equals
``SEGMENTS``, and the seed records dropped are the records with ``linked``
at 0 of links-only frames. With the trailer enabled for every frame the
number of trailers equals ``FRAMES`` whatever bit 1 holds. A core reset
discards every record and token in flight or queued, as before, and clears
both parity entries, the linked frame's decision and the returned credit.

The parity entries, the linked frame's decision and the active copy of bit
1 are in ``frame_ctrl`` on the free clock. The returned credit is a
register on the free clock beside the occupancy count, so it needs no
root-gate enable; the trailer's bit is loaded with the token's fields on
the queue clock. The shadow copy of bit 1 is loaded with the other shadow
registers.

15.7 Implementation
-------------------

Release 1.4 is level ``chirchiq_ltl_compact_eco``. The RTL and bench
changes are a second pair of patches in ``links/``, applied after release
1.2's to copies in the build folder; ``rtl/``, ``tb/``, ``constraints/``,
``eco/``, ``compact/`` and the release flow scripts are unchanged. The
twice-patched RTL is synthesized with the same script and laid out anew by
the derivative's flow, with its outline, pin plan, SRAM places, grid, bump
alignment, spare stage and settings, run by ``links/links.mk`` in the
level's own build folder. The LEF's pins equal release 1.3's.

16 1.2 GHz speed grade
======================

Release 1.5 adds a faster speed grade of release 1.4's block, the level
``chirchiq_ltl_fast``, with ``clk`` at 833 ps (1.2 GHz) in place of 943 ps.
Every linker of the filter ASIC then takes frames at the same rate per
cycle in less time. Its function is release 1.4's exactly: the RTL with the
trailer and links-only patches, four lanes, the same ports and pins, record
format, register map, reset values, latency of 18 cycles and rate of at
least 3.95 candidate pairs per cycle. It is laid out anew on the compact
derivative's outline, so it is a level of its own, and it keeps the macro
name ``chirchiq_ltl``. A top uses one grade's views, never two.

16.1 Clocks and budgets
-----------------------

The table gives the figures that change. The port budgets keep the
released shares of the period, rounded up, since the abutting sorter and
fitter run on the same faster clock.

==========================  =============  =============
Figure                      Release 1.4    Release 1.5
==========================  =============  =============
``clk`` period in ``func``  943 ps         833 ps
Segment budget, in and out  380 ps         336 ps
Link budget, in and out     470 ps         416 ps
SRAM power for the drop     3.0, 1.0 mW    3.40, 1.14 mW
==========================  =============  =============

The control port keeps its 4 ns budgets on ``cfg_clk``, scan shift runs
at 10 ns, and uncertainty, derates, drivers, loads, corners and modes are
those of section 3. The die, the pins, the SRAM places and the bump array
are the derivative's (section 14), and every other target holds: setup and
hold met in both modes at SS, TT and FF, signals on M2 to M7, static drop
within 3% per rail, SLVT at most 25% of the cells, idle standard-cell power
at most 15% of the workload's, 16 balanced chains, DRC and LVS clean.

16.2 Source and timing changes
------------------------------

The grade is synthesized from the twice-patched RTL with its own
constraints, which differ from release 1.2's only in the period and the two
port budgets. A timing change to the RTL would be a third patch, each hunk
naming the placed path at 833 ps that called for it, keeping every port's
cycle behaviour, the claim table's two-cycle read, compare and write with
forwarding, and the stage count; a chain step that multiplies, shifts,
subtracts and saturates would move whole. No placed path called for one,
so the grade's RTL is release 1.4's. The clone list was chosen anew from
the placed timing at 833 ps and keeps release 1.1's four copies of the
seed word.

16.3 Floorplan, clock and spares
--------------------------------

The outline, pin plan, power grid, SRAM places with their 10 um channel
and the bump list are the derivative's, used by reference. The grade's
utilization band is its own, 67.5% +- 2.0 at the start with a ceiling of
69.5%, from its first floorplan at 833 ps; the placement density stays
0.75, read from the congestion map at global route. The ``clk`` skew aims
at 40 ps, as in the derivative. The spare groups are the derivative's
(section 14.5), and every third group's flop is clocked from the nearest
core flop on the ungated ``clk`` branch, so that at least a third of the
spare flops sit on ungated leaves.

16.4 Build and sign-off
-----------------------

The grade's constraints, design description, flow settings, own checks and
sign-off configuration are its own files under ``fast/`` and
``signoff/chirchiq_ltl_fast.toml``, which has no frozen table. The release
flow scripts and own checks gained settings read from the environment (the
views' and checks' constraints, the testbenches' period, a reread of the
constraints in the ECO on extracted parasitics, and the spare list's level
and count of ungated spare flops), whose defaults keep the other levels'
flows. ``make signoff`` builds and signs off all five levels. CI runs
the grade's lock, design and bench, its flow through placement with the
trial gate, its early sign-off and floorplan and scan check, and the proof
of its placed netlist against its RTL.

17 Core reset from any start
============================

A power-up or a scan shift can leave the control side in any state, with
any captured address and data. A core reset alone, of the minimum length
that the interface description gives in its section 7.2, therefore returns
the control-side state machine to idle from every state but one: an
acknowledged request that the host still holds waits in the drain state for
``cfg_req`` to fall, so that ``cfg_ack`` never rises twice for it. A
request that was not acknowledged is captured again from the bus once the
reset ends, since the host holds the bus for as long as ``cfg_req`` is 1
(section 10.1), so its access is made on the reset state and acknowledged
once. No access is made that the host did not request after the reset, and
the outcomes of the interface description's section 5.2 hold. The rule is
that of ``rtl/cfg_port.sv`` and holds in every level.
