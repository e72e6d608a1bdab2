=============================
Chirchiq-LTL design review
=============================

The plan was reviewed before design work by reviewers who had no part in it,
and who worked concrete cases through it to show its faults. Rows R1 to R11
come from that review and rows S1 to S5 from a second one. Rows C1 to C7
come from a reading of the frozen design and its first whole sign-off. Rows
T1 to T5 come from a review of the release 1.2 trailer change that worked
cases through its plan before its RTL was written. Rows D1 to D5 come from
a review of the plan of the release 1.3 compact derivative (specification,
section 14), given the requirements, the plan and the released
implementation, before its layout was made. Rows L1 to L4 come from a review
of the plan of the release 1.4 links-only change (specification, section
15) on the same terms; L3 and L4 are risks that ask for a figure. L2 to
L4 concern its metal-only change on the derivative's spares, which release
1.7 replaced by a new layout, so their covers are runs of release 1.4
(commit a330e9b). Rows G1
to G5 come from a review of the plan of the release 1.5 speed grade
(specification, section 16), which worked its budgets and limits through
at a first aim of 800 ps; G2, G3 and G5 changed the plan and the limits,
and the grade is now 833 ps. Row F1 is a fault of the control side's core
reset found after release, now fixed in every level (specification,
section 17).

1 Findings
==========

Each finding is listed below with its severity, the section of the
specification that now holds the fix, and the run that covers it. Names in
code type are runs of the testbench (``+test=NAME``). The latency check,
the four-state reset simulation and the two protocol models are the
project's own scripts (``make check-latency``, ``make check-reset-x``,
``make model``), and each has passed on the current design.

====  ==============================================  ======  ====================================  ==========================
ID    Failing case                                    Sev.    Fix in the specification              Covered by
====  ==============================================  ======  ====================================  ==========================
R1    A seed of frame N is between its partner read   high    Seeds in flight counted per parity,   claim pipeline model,
      and its claim read when frame N + 2 swaps in            and clearing waits for zero (9.2      ``review``
      and clears the flags of its parity, so two              Swap, 5.3 Claim table)
      live links hold one partner (note 1).
R2    A weight write waits for a swap that does not   high    Shadow table, acknowledged at once    ``control``
      come at the end of a spill or with                      (10.2 Shadow and commit)
      ``link_ready`` low, and the port hangs.
R3    Closed clock gates keep the synchronous reset   high    Gate enables forced on in reset, and  reset four-state
      from the bin counts, so stale counts make               the minimum length covers them (3.2   simulation, ``resets``
      empty slots valid candidates.                           Resets)
R4    The swap follows the last seed's partner read,  medium  Swap after the last neighbor row and  ``review``, half ownership
      so its neighbor read goes to the half that the          counts are captured (9.2 Swap)        model
      binner now owns.
R5    At ``kappa`` = -2048 the negated curvature bin  medium  Partner curvature bin is 15 - c (4.3  ``review``, ``directed``
      is the seed's own, so the partner is never              Partner and neighbor bins)
      searched.
R6    The marker overtakes the read-modify-write of   high    Marker travels as a token and closes  ``review``, half ownership
      the frame's last segment, whose write then              the frame after the last write (9.1   model
      lands after the swap.                                   Loading)
R7    Every bin's first partner read waits a cycle    medium  Double-buffered seed buffer, read     ``rate``, ``workload``
      for its address (note 2).                               one bin ahead (9.3 Seed order)
R8    Records queued behind a low ``link_ready``      low     Fixed latency ends at the link stage  latency check, ``random``
      reach the port at different latencies.                  register (9.4 Latency)
R9    The scattering chain does not fit four stages   high    Six stages, one multiply each (6.3    placed timing, latency
      at 943 ps (note 3).                                     Scattering chain and chi-square, 9.4  check
                                                              Latency)
R10   The cells outside the lanes were                medium  ``LANES`` is 8 or 4, set by the       cell count
      under-counted, and the lane rule picks a lane           first cell count, and is 4 (1         (runs/cellcount.rst)
      count that buys nothing (note 4).                       Design)
R11   Rows of two curvature bins share the lanes,     medium  Each row carries its weights and      ``random``, ``control``
      and one weight register per slice serves only           coefficients (6.1 Notation)
      one of them.
S1    A frame is linked with a weight table that is   high    Every value in the shadow, copied at  ``control``, ``review``
      half updated, and the cut and prediction                a swap (10.2 Shadow and commit)
      constants take effect mid-frame (note 5).
S2    A core reset of minimum length is missed on     high    Length includes 4 ``cfg_clk``         ``resets``, reset
      ``cfg_clk`` and the core repeats the access,            periods, and only an unacknowledged   four-state simulation,
      so ``cfg_ack`` shows 1, 0, 1 (note 6).                  request is taken again (3.2 Resets,   and on every level's
                                                              10.1 Handshake, 17)                   RTL, synthesis and
                                                                                                    final netlist the
                                                                                                    start-state check and
                                                                                                    the four-state core
                                                                                                    reset (``make
                                                                                                    check-start-states``)
S3    An asynchronously asserted reset reaches the    high    Reset synchronous at both edges (3.2  ``resets``, reset
      synchronous logic mid-cycle and splits a                Resets, 10.1 Handshake)               four-state simulation
      control write that the core is applying (note
      7).
S4    The throughput figure leaves out the cycles     medium  Rate over back-to-back frames with    ``workload``, ``rate``
      lost between frames (note 8).                           every gap counted (9.3 Seed order)
S5    Candidates of the partner and neighbor rows     medium  Lower slot, then partner row first    ``directed``, ``random``
      with equal slot and chi-square have no order,           (7.1 Compare tree)
      so the RTL and the model can differ.
C1    In shift the crossing exceptions of func also   high    Both clocks from one tester source,   ``check-scan``,
      stood, so a lockup latch on the wrong phase,            in phase within 1 ns; crossing        ``check-scan-timing``,
      or a missing one, signed off clean (note 9).            exceptions in func only (3.1, 3.3)    sign-off timing in shift
C2    The floorplan sized the die from the netlist,   medium  Outline taken as frozen, utilization  ``die_area_um2`` goal,
      so any later netlist moved the outline and              held to 52% to 56% (12 Floorplan)     ``check-outline-fault``
      every pin.
C3    Two mutants survived: the seed reader's root    medium  Idle states of each root gate (11     mutants, root-gate bench,
      gate held open, and the internal request                Power); ``cfg_ack`` at the fourth     planted faults of ``make
      dropped early (note 10).                                edge (10.1 Handshake)                 test``
C4    The latency check never ran with                medium  None needed; the check gained         ``check-latency`` with
      ``link_ready`` low, so the R8 fix was untested          stalls (9.4 Latency)                  stalls, on the RTL and
      under a full queue.                                                                           both netlists
C5    ``make test`` ran the bench only outside the    low     None needed                           ``make test``
      project's simulator.
C6    The recorded sign-off figures mixed two runs.   low     None needed                           ``runs/signoff.csv`` from
                                                                                                    one whole run (note 11)
C7    The DRC deck ran on 82 of 408 windows, and no   medium  None needed                           further draws (note 11)
      other window was ever checked.
T1    Between spills every root gate is off. An       high    ``frame_ctrl``, on the free clock,    ``trailer``, trailer
      empty frame swaps in for one cycle, the seed            holds a trailer-owed flag from the    latency check on the RTL
      reader's gate was closed, and a token loaded            decision until the token issues, and  and both ECO netlists
      at that edge is lost or takes the previous              the queue's root gate counts the
      frame's number.                                         flag and the token (13.2, 13.4)
T2    ``link_ready`` at 0, frame 0 takes all 16       high    A frame finishes only once its token  ``trailer``, half
      credits, frames 1 and 2 are markers alone and           has issued with a free credit, so at  ownership model
      swap in anyway, so 19 records meet a 16-entry           most one token waits (13.2)
      queue or a seed of frame 3 overtakes.
T3    ``FORMAT`` is committed while frame 7 is        medium  The decision is taken one edge after  ``trailer``, ``control``
      linked and frame 8, a marker alone, swaps in.           the swap, from the enable that the
      The copy lands one edge later, so frame 8               copy leaves in the active table
      loses its trailer, or keeps one that it must            (13.2)
      not have.
T4    A token counted as a seed in flight is never    medium  The token takes its credit on an      ``trailer``, gate-level
      retired, so the next frame of that parity               input of its own, and the in-flight   runs of the patched bench
      never clears and ``seg_ready`` stays 0.                 counts stay for seeds (13.2)
T5    The ECO's own targets lay in the project's      medium  Numeric maximum goals on cells        ECO sign-off: goals and
      file without numbers, so a much larger ECO              added and removed and nets rerouted,  frozen items
      could pass, and a goal on moved cells                   each with its reason, in the ECO's
      repeated frozen placement.                              configuration; moved cells left to
                                                              frozen placement (runs record of the
                                                              ECO)
D1    A spare scan flop with its clock pin on a tie   high    A spare flop is an ordinary scan      compact stitch and
      net: the stitch finds no clock for it and               flop with its data input tied,        floorplan and scan
      stops, and the constraint check reports an              clocked from the nearest core flop's  check, ``check-scan``
      unclocked register pin. Added after the                 clock net and stitched before the     on the final netlist,
      stitch, it is on no chain.                              chains are balanced (14.5)            spare check, sign-off
                                                                                                    ``constrained``
D2    Release 1.2's 67 segment pins reach y =         high    Each group keeps edge, order and      pin plan check and pin
      155.05 um, above a die of at most 149.6 um, so          pitch and moves by whole tracks only  group check on the
      pins fall off, and if pitches and offsets               as far as the smaller die needs; the  derivative's abstract,
      follow the edge the sorter no longer meets              integration notes give each group's   sign-off port budgets
      the bus.                                                first pin (14.2)
D3    VDD keeps 12 of 15 bumps and VSS 8 whole        medium  A grid of its own with wider M8 and   sign-off ``ir``, the run
      ones: the same power on about 77% of the area           M9 straps (14.3), aimed at 2.0% per   record's table of drop
      raises the ground drop from 13.7 to about               rail; integration notes give each     per rail
      17.8 mV (2.5%) on release 1.2's grid, and the           rail's drop and the top's remainder
      top's remainder falls from 7.1 to 3.2 mV.
D4    Release 1.1's gated flops alone reach their     low     The tree builder's skew bound holds   sign-off ``clocks``, the
      clock over 37.3 ps, so balancing the ungated            the ungated branch and the gated      run record's skew table
      branch alone cannot reach 28 ps of skew.                leaves together, aimed at 40 ps or    by branch
                                                              less (14.4)
D5    No landing check proves the netlist that        low     CI proves the stitched netlist,       ``make compact-equiv``
      carries the spares, so a tie cell wired onto            spares included, equal to the         in CI, seen to fail on
      a live net would show only in a whole                   patched RTL (14.6)                    a copy with a spare's
      sign-off.                                                                                     tie net on a live input
L1    A links-only frame's trailer counts seeds, not  medium  Links only acts only with the         ``links`` runs: bit 1
      records, so a record lost downstream cannot be          trailer enable; a links-only frame's  alone, both bits, frames
      found; with the trailer off, a frame without            trailer has bit 26 at 1, the frame's  without links, a commit
      links gives nothing with its number.                    own decision, and the interface       written while a token
                                                              states that such a frame has no       waits (note 12)
                                                              record check (15.2, 15.5)
L2    Sign-off has no figure for spares used, so a    low     Goals on cells added, removed and     sign-off ``goals`` and
      goal on it cannot be judged and the level               resized at 0 and on nets rerouted;    ``frozen``, the spare
      never passes.                                           the own spare check counts the used   check's count
                                                              spares (15.7)
L3    Spare flops near the link stage are few and on  risk    The mapping reports each used         the run record's table of
      the wrong clocks.                                       spare's distance and clock move, and  spares, distances and
                                                              prefers flops already on their        clock moves; setup at SS
                                                              register's clock root
L4    Moved clock pins load their new leaves and can  risk    The hold of every endpoint on a leaf  the run record's table of
      take the last hold margin.                              that gains or loses a pin is read     those leaves; sign-off
                                                              before and after, and misses are      hold at FF
                                                              repaired on spare buffers
G1    The own checks read release 1.2's constraints   medium  The level has its own design          the clone list's paths and
      and period, and the bench's workload runs at            description with ``clk`` at 0.833     the idle ratio at 833 ps
      943 ps, so the grade's clone list and idle              ns, and every own check that reads    (``make fast-checks``);
      ratio would be judged at the old clock and              constraints or a period takes the     sign-off ``power`` on the
      sign-off's power check would fail.                      level's own as a setting (16.4)       level
G2    The derivative's band leaves about 7% of cell   medium  The grade's own band, 67.5% +- 2.0    the floorplan check with
      growth, and new channels would move the SRAMs,          from its first synthesis at 833 ps    the grade's band
      the claim SRAMs' straps and the bump table.             with a ceiling of 69.5%; the SRAM     (``make
                                                              places and 10 um channel stay, and    fast-check-floorplan``),
                                                              only the density is set anew (16.3)   the bump table check on
                                                                                                    the grade's grid
G3    At 800 ps the lanes would need more SLVT than   risk    The grade is set at 833 ps, and a     the cells on the cones
      the limit allows, and a chain step that                 chain step moves whole or not at      near the worst slack by
      multiplies, shifts, subtracts and saturates             all (16.2)                            unit and lane stage at the
      cannot carry a partial sum past its                                                           first placement
      saturation.                                                                                   (``make fast-trial``);
                                                                                                    sign-off SLVT share
G4    Port paths lose more time than internal paths,  risk    The port registers join the           the port-path slacks of
      since their budgets shrink with the period,             floorplan and clone levers, the       each interface at the
      and faster cells need more hold buffers on              trial gate includes the port paths,   first placement and on the
      inputs with a 0 ps minimum delay.                       and the ECO judges port hold on the   final layout (``make
                                                              extracted parasitics' reference       port-paths``); setup at
                                                              register (16.4)                       SS, hold at FF
G5    The die goal had only a maximum, and the        low     A die goal of 31,245 to 31,252 um2,   sign-off ``goals`` and
      segment budget was rounded down below its               and both budgets rounded up to 336    ``sdc`` on the level
      share.                                                  and 416 ps (16.1)
F1    A power-up or scan shift leaves the control     high    A core reset returns the control      the start-state check and
      side holding a captured request; after a core           side to idle but for an acknowledged  the four-state core reset
      reset alone the core makes it with no request,          request still held, and a held        on every level, with their
      and the host's first write is acknowledged              request is captured again (17)        fault cases (``make
      but lost.                                                                                     check-start-states
                                                                                                    check-start-faults``)
====  ==============================================  ======  ====================================  ==========================

2 Notes
=======

1. Frame N + 1 is empty and frame N + 2 is short and has the parity of frame
   N. Both swap in while seeds of frame N are still in the pipeline. One of
   them finds its partner free and links a slot that an earlier seed of frame
   N already holds. The fix counts the seeds of each parity from partner-row
   read to claim write, and clears a parity's flags and issues the first seed
   of the new frame only when that count is zero.
2. The partner address came from the seed buffer in the cycle in which the
   buffer was loaded. At 300 seeds in 200 bins a frame took 1,000 cycles
   instead of 800, and the rate fell from 8.0 to 6.0 candidate pairs per cycle.
3. The deepest corrected residual passes through five serial multiplies, each
   with its truncation and saturation. One takes about 700 ps at SS with OCV,
   so two never share a 943 ps stage. The latency becomes 17 cycles at the
   output register, within the limit of 18.
4. The bin counts, claim flags, weight tables, seed buffers, queue and muxes
   need about 14,600 cells, and about 19,000 with the control port, which puts
   eight lanes at about 55,000 cells. A rule that chose the lane count nearest
   to 50,000 cells would take seven lanes, which present a bin over two cycles
   and give the throughput of four. The first synthesis then gave 76,238 cells at
   eight lanes, with about 39,000 outside the lanes, so the rule took four
   lanes (about 58,000 cells) and the rate halved to 4.0.
5. Software writes the sixteen curvature-bin entries one at a time while a
   frame is linked, so seeds issued between two writes see a mix of old and
   new values. The cut and the prediction constants were written straight into
   the values in use. All of them now go to the shadow, and a frame uses the
   set that was active when it swapped into the linked half.
6. Sixteen ``clk`` periods are about 15 ns, less than two ``cfg_clk``
   periods, so the control domain could miss the reset. The core side drops
   its acknowledge, the control side drops ``cfg_ack`` while ``cfg_req`` is
   still 1, and the core, out of reset, sees the request again and acknowledges
   it a second time. The core reset now holds the internal request and
   ``cfg_ack`` at 0 in the control domain and returns the control side to
   idle, and only an unacknowledged request is taken again from the bus.
7. The reset reached flip-flops at no defined point in the cycle, so in one
   register some bits could take a control write and others their reset value.
   Two plain flip-flops after each reset synchronizer now make the reset seen
   by the logic synchronous and timed. The captured address and data have no
   reset, so a control reset cannot change them under an access.
8. The earlier figure counted each frame from its first record to its last,
   so the loading, the swap and the start of the walk were never charged, and
   short frames back to back could show 8.0 while delivering less. The rate is
   now measured over the whole run with every gap in the cycle count, against
   a goal of 7.9.
9. The ``cfg_clk`` tree reaches its flops about 230 ps before the ``clk``
   tree. With the two clocks asynchronous in shift too, no path through a
   lockup latch had a hold check, and a latch on the wrong phase still passed.
   The tester now drives both clocks from one source, so shift times every
   domain change against both trees. The functional paths into the other
   clock's D inputs keep the bound of func without a hold check, since no
   scan flop selects D while ``scan_en`` is 1.
10. With the seed reader's root-gate enable held at 1, its clock ran while
    idle, which only power shows. With the internal request dropped as soon as
    the acknowledge was granted, ``cfg_ack`` fell at the second or third
    ``cfg_clk`` edge instead of the fourth when the host held ``cfg_req``, and
    the bench checked only a bound of 8 cycles. A second bench now binds a
    probe to each root clock gate and requires its enable to be 0 in the idle
    states of section 11, and the main bench checks both ``cfg_ack`` edges
    exactly. A control mutant found on the way, the frame counter's carry
    held at 0, is caught by a run of 65,537 empty frames.
11. The sign-off record and the DRC draws are given in the closure run's
    record under ``runs/``.
12. The plan asked for a commit made at once while an empty frame's token
    waits for a credit. No such copy is made: the frame is still being
    linked while its token waits, and a commit is copied at once only while
    no frame is linked (specification, section 10.2), so a commit written
    during the wait stays pending until the next swap. The bench writes the
    commit during the wait and checks that the trailer keeps its frame's
    bit 26 and that the next frame takes the new set; a planted fault that
    takes bit 26 from the active set at the token's issue is therefore not
    caught, since it behaves alike.

