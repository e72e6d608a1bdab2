==================================
Chirchiq-LTL simulation checks
==================================

1 Checks
========

Three simulations of the project's own cover what the sign-off command does
not measure: the fixed latency from the partner-row read to the link stage
and output registers, known control outputs after reset from an unknown
state, and the scan chains in shift mode. A timing script holds every clock
change of the chains in shift to both clock trees. They run in the simulator named in ``tools/``, in
four states, from the targets of ``tests/checks/checks.mk``. The RTL runs with
the behavioural SRAM and clock-gate models in ``models/``. Netlists run with
the kit's cell models and the same SRAM models, without cell delays (section
5).

The targets are listed below. ``NETLIST`` is ``rtl`` (the default), ``synth``
(``build/synth/chirchiq_ltl.v``) or ``final`` (``build/flow/final.v``, else
the routed ``build/flow/9_route.v``). A netlist is copied into
``build/checks`` before the run, and its date and hash are printed.

===========================  ============================  ===========================================
Target                       Design                        Fails when
===========================  ============================  ===========================================
``check-latency``            ``NETLIST``                   any seed's latency is not 17 cycles to the
                                                           link stage or 18 to an empty queue's
                                                           output register, a record is lost or out
                                                           of order, with and without stalls
``check-reset-x``            ``NETLIST``                   a control output is unknown after reset, or
                                                           no frame passes
``check-scan``               final, routed or stitched     a chain's length or shifted pattern is wrong
                                                           with either clock 1 ns ahead
``check-scan-timing``        final database and SPEF       a clock change of a chain has no lockup
                                                           latch or under 1 ns of slack in shift
``checks``                   all of the above              any of them fails
``check-faults``             scratch copies with a fault   any check passes on its fault
===========================  ============================  ===========================================

Every run seeds its stimulus with ``CHECK_SEED`` (1 by default), uses at most
three threads, and passes only when the simulator exits 0 and the harness
prints its PASS line. A check that cannot find its design, its SRAMs or its
chain report fails.

2 Latency
=========

2.1 Method
----------

The harness ``latency_check`` loads four frames back to back (pairs that
return half a turn later, competing seeds, random words and one bin filled
past its eight slots). Each target runs it twice: with ``link_ready`` held at
1, so the output queue stays empty, and with ``+stalls``, which holds
``link_ready`` at 0 for random spells of up to 150 cycles, long enough to
fill the 16-entry queue and stop issue. A tap written by ``stage_tap.tcl``
follows the link stage valid register by name (in the netlists its scan flop,
whose output is inverted). A probe bound into every ``fakeram_256x128`` instance finds its half
and SRAM from the instance path (``g_half[h].g_sram[k]``), which synthesis and
the router keep, and follows ``ce_in``, ``we_in`` and ``addr_in``.

A row read of the linked half enables all four SRAMs of that half at one
address, which the binner never does. A seed's partner-row read is the row
read of its partner bin that is followed, two cycles later and with no read
between, by the row read of its neighbor bin. Seeds are taken in the order of
the specification (bin, then slot), and the harness computes them from its own
segments. The latency is counted from the edge at which the SRAMs capture the
partner address to the edge at which the record enters the output register
(``link_valid`` rises, or a new record follows one that was taken).

The run fails when any seed takes other than 17 cycles to the link stage
register, when a record that finds the queue empty takes other than 18 cycles
to the output register (or ``+expect=N``), when a queued record does not
enter the output register at the edge at which the one ahead leaves, when a
record's seed or frame is out of order, when a record has unknown bits, when
the numbers of partner reads, records and seeds differ, when more than 16
seeds lie between partner read and transfer, or when the row reads are not
one for each occupied bin and two for each seed. The run with stalls also
fails when the queue never fills or issue never stops.

2.2 Running
-----------

The check is run as follows. ``LATENCY_ARGS`` passes plusargs
(``+expect=N``, ``+frames=N``).

::

    make check-latency                   # RTL
    make check-latency NETLIST=synth
    make check-latency NETLIST=final
    make check-latency-fault

2.3 Last result
---------------

The results with ``CHECK_SEED=1`` in run final-6 are given below. The final
netlist is ``build/flow/final.v`` of that run. The RTL and both netlists gave
the same lines.

=========================  =====  ============  ============  ==================  ======
Design and run             Seeds  Link stage    Output        Queue               Result
=========================  =====  ============  ============  ==================  ======
RTL, ``link_ready`` at 1   483    17 cycles     18 cycles     never held 2        pass
RTL, stalls                483    17 cycles     18 cycles     full 505 cycles,    pass
                                                (237 seeds)   issue stopped 11
                                                              times
Synthesized netlist        483    17 cycles     as the RTL    as the RTL          pass
Final netlist              483    17 cycles     as the RTL    as the RTL          pass
=========================  =====  ============  ============  ==================  ======

With stalls, 246 records waited in the queue and entered the output register
as the record ahead left, and 237 found it empty and took 18 cycles. The
1,299 row reads are 333 seed-bin reads and 483 partner and 483 neighbor
rows, one seed-bin read for each occupied bin and two rows for each seed.

3 Reset from an unknown state
=============================

3.1 Method
----------

The harness ``reset_check`` starts with every register unknown and both
clocks running (``clk`` at 943 ps, ``cfg_clk`` at 10 ns from an unrelated
phase). It asserts ``rst_n`` and ``cfg_rst_n`` together for 40 ns, the
minimum length of both resets (16 ``clk`` and 4 ``cfg_clk`` periods), and
releases them. Segment and control data are driven unknown whenever they are
not offered. It then reads ``ID`` on the control port and sends one frame.

``seg_ready``, ``link_valid`` and ``link_data`` are sampled once a ``clk``
cycle from the 4th ``clk`` edge after ``rst_n`` falls, and ``cfg_ack`` and
``cfg_rdata`` once a ``cfg_clk`` cycle from the 4th ``cfg_clk`` edge, which
are the reset windows of the specification. From then on every sample must be
0 or 1, and both core ports must be closed while ``rst_n`` is low.
``scan_out`` is not a control output and is not checked. The run fails when
any sample is unknown, when ``ID`` does not read 0x4C544C04, when the frame
gives fewer records than it has seeds, or when the outputs were already known
before the first clock edge, which would mean the run did not start unknown.

3.2 Running
-----------

The check is run as follows.

::

    make check-reset-x                   # RTL
    make check-reset-x NETLIST=synth
    make check-reset-x-fault

3.3 Last result
---------------

The last results with ``CHECK_SEED=1`` are given below. Seeds 2 to 4 also
passed on the RTL and the synthesized netlist.

=========================  ===========  ===============  =======  ======
Design                     clk samples  cfg_clk samples  Records  Result
=========================  ===========  ===============  =======  ======
RTL                        481          42               32       pass
Synthesized netlist        481          42               32       pass
Final netlist              481          42               32       pass
=========================  ===========  ===============  =======  ======

4 Scan shift
============

4.1 Method
----------

The harness ``scan_check`` runs the final netlist (``build/flow/final.v``,
else ``9_route.v``, else ``6_stitch.v``, or ``SCAN_STAGE=NAME``) in shift
mode. ``scan_en`` is 1, both clocks run at 100 MHz from one source as in the
shift constraints, and both resets are held at 1. The whole check runs twice,
with ``cfg_clk`` ``SCAN_SKEW_PS`` (1,000 ps) behind ``clk`` at the pins and
then ahead of it. That is more than the difference of the two trees'
insertion delays, which ``check-scan-timing`` measures and holds below it. The expected length of each chain
is read from the stitch report (``build/flow/reports/scan_chains.rpt``),
which must not be newer than the netlist. The reported lengths must differ by
at most one.

ASAP7 scan flops have only an inverting output, so each chain inverts once a
flop. The parity of each chain is learned from two flushes of the longest
length plus 64 cycles, first of zeros and then of ones. Their last 32 outputs
must be steady, known and complementary. Each chain then shifts its own
pattern, a 0 followed by a 16-bit LFSR sequence seeded by the chain number, of
twice the longest length plus 64 bits. The cycle at which the 0 leaves gives
the measured length, which must equal the reported one, and every later bit
must match the pattern at that distance, corrected for the parity. A chain
that is broken, cut short, lengthened or connected to another chain's input
fails. The order of flops inside a chain cannot be seen by a shift alone.

The lockup latches between the ``clk`` and ``cfg_clk`` parts of a chain hold
through the high phase and add no stage, so the measured length counts flops
only. Without its latch, the ``cfg_clk`` flop behind a ``clk`` flop takes the
new value in the pass with ``cfg_clk`` late, and the chain reads one flop
short.

The script ``scan_timing.tcl`` reads the final database with the shift
constraints and the routed SPEF, one session at SS and one at FF. It finds
every scan path whose launching and capturing flops have different clocks and
requires a lockup latch on it, reports the setup and hold slack into and out
of each latch and of every functional path between the clocks, and fails
when a latch path keeps less than 1 ns, a functional path misses its bound,
no lockup path is found, or the trees differ by more than
``SCAN_SKEW_PS``.

4.2 Running
-----------

The check is run as follows.

::

    make check-scan
    make check-scan SCAN_STAGE=6_stitch
    make check-scan-timing
    make check-scan-fault
    make check-scan-timing-fault

4.3 Last result
---------------

The results on ``build/flow/final.v`` in run final-6 are given below. Both
passes, with ``cfg_clk`` 1 ns late and 1 ns early, gave the same lines.

===========  ======  ========  ========  ======  ======
Chains       Length  Flops     Lockups   Parity  Result
===========  ======  ========  ========  ======  ======
0 to 13      751     10,514    0         odd     pass
14 and 15    750     1,500     2         even    pass
===========  ======  ========  ========  ======  ======

Both lockup latches are in chain 14. The parity learned from the flushes
equals one inversion a flop on all 16 chains. ``check-scan-timing`` found the
trees 259.5 ps apart at SS, and each path out of a lockup latch keeps at
least 4.6 ns of setup and hold slack at SS and FF.

5 Cell models
=============

The kit gives simulation models of its regular-Vt cells only, while the
netlists use the LVT and SLVT cells, whose functions are the same. The target
``build/checks/cells/asap7_cells.v`` is made from the kit's models with each
cell renamed to its LVT and SLVT names, and is never committed. Cell delays
and timing checks are off, so the netlist runs show function and clocking
only. In zero-delay simulation a flop clocked through more buffers than its
driver could see the new value of its input, but the scan check, whose flops
are joined output to input, measured every chain at its reported length,
which shows no such race.

6 Fault cases
=============

Each check has been seen to fail on a bad input. ``make check-faults`` repeats
all of them, and passes only when each check fails with the expected report.

=======================  ===============================================  ===================================
Check                    Fault                                            Report
=======================  ===============================================  ===================================
Latency                  a copy of the synthesized netlist with a second  ``LATENCY ERROR`` with latency 19
                         flop behind ``u_link_output.stage_valid``        cycles
Latency                  ``+expect=17`` on the RTL                        483 errors
Latency                  a copy of the RTL whose queue loses the record   passes with ``link_ready`` at 1,
                         that fills it (``queue_drop_when_full.patch``)   ``expected seed`` with stalls
Reset                    a copy of the RTL in which ``link_valid`` has    ``link_valid`` unknown from the 4th
                         no reset (``link_valid_no_reset.patch``)         edge of reset
Scan                     the last flops of chains 2 and 10 trade scan     lengths 750 and 751 against 751 and
                         inputs                                           750 in both passes
Scan                     ``scan_in[3]`` and ``scan_in[4]`` trade places   pattern bits wrong in chains 3 and
                                                                          4 in both passes, lengths correct
Scan                     ``scan_lockup_14_0`` made a buffer               chain 14 reads 749 flops with
                                                                          ``cfg_clk`` late
Scan timing              ``scan_lockup_14_1`` made a buffer               a chain changes clock without a
                                                                          lockup latch, hold -179.1 ps at SS
=======================  ===============================================  ===================================

7 Layout checks
===============

Four further checks measure the final layout against the targets of the
specification that the sign-off command does not measure: the SLVT share, the
starting utilization with the clock's insertion delay and the root gates, the
idle power, and the clone list. They run from the targets of
``tests/checks/layout_checks.mk`` on three threads, beside a layout run. Each
copies what it reads from ``build/flow`` into ``build/checks2`` first, prints
the date and hash of each file, and fails when the flow rewrote a file during
the copy. Each prints one ``ok`` or ``FAIL`` line a verdict.

====================  ======================================  ==========================================
Target                Design                                  Fails when
====================  ======================================  ==========================================
``check-vt``          ``final.v``                             SLVT cells are more than 25% of the cells
``check-clock-util``  ``4_scan`` to ``final``, ``final.odb``  the starting utilization is off 54% by
                                                              more than 2 points, a root gate's enable
                                                              register is more than 5 um from it, or a
                                                              gating check fails at SS
``check-idle``        ``final.v`` and ``final.odb``           idle standard-cell power is above 15% of
                                                              that of the workload
``check-clones``      ``final.v``, ``7_place.odb``, the RTL   a copied register is not in
                                                              ``doc/clones.rst``, or the list names
                                                              copies that do not exist
``layout-checks``     all of the above                        any of them fails
====================  ======================================  ==========================================

The limits can be set on the command line (``VT_LIMIT``, ``UTIL_TARGET``,
``UTIL_MARGIN``, ``ENABLE_REACH``, ``IDLE_LIMIT``) to see a check fail.

8 SLVT share
============

The script ``vt_share.tcl`` reads the cell of every instance of the final
netlist and its LEF class. Fillers, decaps and taps (``CORE SPACER`` and
``CORE WELLTAP``) and the SRAMs are not counted. The flavour is the suffix of
the cell name (``_SL``, ``_L``, ``_R``). A cell that no LEF knows fails the
check.

::

    make check-vt
    make check-vt-fault

9 Utilization and clock
=======================

9.1 Utilization
---------------

Utilization is the area of cells, taps and macros over the core, as in the
floorplan check. It is read from the DEF of each stage: ``4_scan`` (the start
of placement, held to 54% within 2 points), ``5_gplace``, ``7_place`` and
``final``. In ``final`` the fillers and decaps are left out, so the figure is
that of the placed cells.

9.2 Insertion delay and skew
----------------------------

The script ``clock_latency.tcl`` reads the final database in the router with
the SS libraries and the functional constraints, extracts the parasitics with
the platform's rules (``rcx_patterns.rules``), writes them as SPEF and reads
them back. The clock network is walked from ``clk`` and ``cfg_clk`` through
buffers, inverters and clock gates. Each clock pin gets its late arrival at SS
from the ``clk`` edge at the port, so one derate holds for every pin. The
table gives the minimum, mean and maximum arrival and their spread (skew) for
each group below.

=======================  =====================================================
Group                    Clock pins
=======================  =====================================================
flops on the tree        flops of ``clk`` with no clock gate in front
flops behind a gate      flops of ``clk`` behind a root or stage gate
SRAM clock pins          ``clk`` of the bin store, ``rclk`` and ``wclk`` of the
                         claim SRAMs
root clock gates         gates on the ``clk`` tree with no gate in front
stage clock gates        gates behind another gate
cfg_clk registers        every register of ``cfg_clk``
=======================  =====================================================

9.3 Root gates
--------------

For each root gate the registers that drive its enable through at most four
levels of logic are found, and their distance from the gate (centre to
centre, Manhattan) and the gate's gating-check slack at SS are printed. The
check fails when a register lies more than 5 um from its gate or a gating
check fails, because the gate's clock arrives about 200 ps before the flops'.

::

    make check-clock-util
    make check-clock-util-fault

10 Idle power
=============

10.1 Activity
-------------

The testbench runs on the final netlist in the simulator through its
Verilator interface, with the harness ``power_window`` around it. The kit's
cell models are renamed to the LVT and SLVT cells as in section 5, and
tracing stops behind each model's ports (``cell_models.awk``), so the activity
file holds the cell pins and none of the models' inner wires. Each run
(``+test=workload`` and ``+test=idle``) is made twice. The first run must pass
and gives the window between the testbench's ``FIGURE`` lines
(``workload_start_ns`` to ``workload_end_ns``, ``idle_start_ns`` to
``idle_end_ns``), which begins after reset and configuration. The second run
writes SAIF from the start of the window to its end.

The simulator counts the time before ``$dumpvars`` into every net's ``T0``
and into the file's duration, while it counts toggles from ``$dumpvars`` on.
``saif_window.awk`` takes that time off both, so that duty and toggle rate are
those of the window. A net that is 1 when the window opens still gets one
toggle, which is less than one in 25,000 cycles. The activity is kept in
``build/checks2/idle/activity`` and is made again only when the netlist's
content changes.

10.2 Power
----------

The script ``idle_power.tcl`` reads the final database with the TT libraries
and the functional constraints (``clk`` at 943 ps, ``cfg_clk`` at 10 ns),
extracts the parasitics as in section 9.2 and reads each run's SAIF under
``power_window/bench/dut``. A run in which more than 5% of the pins have no
activity fails. Standard-cell power is the sum of the sequential,
combinational and clock groups of ``report_power``. The SRAMs are left out.
The idle ratio is the idle run's standard-cell power over the workload's.

When the ratio is above the limit, the check lists the groups that take most
of the idle power. Each cell is put under its unit (the first part of its
name, lanes as ``g_lane[k]``) and a kind: flops on the tree, flops behind a
gate, logic, or, for all units together, the clock tree and the clock gates.

::

    make check-idle
    make check-idle-fault

11 Clone list
=============

11.1 Copies
-----------

Synthesis writes the RTL as unoptimized word-level cells in JSON. The script
``register_copies.tcl`` takes every register bit of it and follows its input
through the multiplexers of its enable and reset, with its own output written
as Q, and registers with the same clock, reset and input form one group of
copies. The groups are then formed again with the bits of each group taken as
one, until no group grows, so registers that load copies are found as well
(in release 1.0, the row valid pipeline of each lane). The bits are named after the registers
of the final netlist, whose names keep those of the RTL. A register of the
final netlist whose name is that of another register with a ``_copy``,
``_clone``, ``_split`` or ``_dup`` suffix is a copy made by synthesis or
repair, and forms a group with it.

The first table of ``doc/clones.rst`` lists the groups. Each row names its
copies as literals of equal width, copy 0 first, and bit i of every copy forms
one group. Rows that share a register are one group. The check fails when a
group of the netlist is not listed, or a listed group is not one of the
netlist's.

11.2 Placed paths
-----------------

``clone_paths.tcl`` reads a copy of the placed database (``7_place.odb``)
twice, with estimated parasitics at SS and ideal clocks. In the first session
every reader of copies 1 and up is moved onto copy 0, except the scan inputs,
and the worst path through copy 0 of each row is recorded. In the second, on
the unchanged database, the same start group and endpoint are timed with the
copies, beside the worst path through any copy. The equivalence of the
netlist with its copies to the RTL is proved by the flow's equivalence run.

::

    make check-clones
    make check-clones-fault

12 Layout check fault cases
===========================

Each layout check has been seen to fail on a bad input. ``make
layout-check-faults`` repeats them and passes only when each check fails with
the expected line. The idle fault reuses the activity of ``make check-idle``.

======================  ================================================  ===========================================
Check                   Bad input                                         Report
======================  ================================================  ===========================================
SLVT share              the final netlist with every cell of the lanes    ``FAIL  SLVT share 28.1% above 25%``
                        in SLVT
Utilization and clock   a starting target of 50%                          ``FAIL  utilization 54.5% at 4_scan``
Idle power              the workload and idle activity swapped            ``FAIL  idle ratio`` far above 15%
Clone list              ``doc/clones.rst`` without the line of            the 64 groups of the seed word not in the
                        ``u_seed_reader.seed_word[255:192]``              clone list
Clone list              ``doc/clones.rst`` with a row that names          ten listed groups that the netlist does
                        ``u_seed_reader.seed_cz[19:10]``, the copy that   not hold
                        release 1.1 removed
                        (``tests/cases/clone_rows_removed.rst``)
======================  ================================================  ===========================================

13 Hand-off views
=================

``make check-views`` checks the views that ``make views`` builds against the
routed layout, and ``make check-views-fault`` sees it fail on an FF model
written with both corners loaded. It prints one ``ok`` or ``FAIL`` line a
verdict.

==================  ==============================================================
Verdict             Fails when
==================  ==============================================================
Pin plan            a signal pin of the LEF is not on the layer, centre, size or
                    edge that ``flow/pin_plan.tcl`` gives it, a bus does not
                    rise with its index by its group's pitch within the group's
                    span, or a signal pin is not in the plan
LEF size and pins   the LEF's size is not the die's, or a pin's name, direction,
                    layer or shape differs from the DEF's
Liberty ports       a model's ports differ from the netlist's
Timing              an arc of a seg, link, control or scan port lies more than
                    2 ps optimistic or 15 ps pessimistic of the routed block,
                    timed at that corner in ``func`` and ``shift``
FF below SS         the FF model's clock-to-output or minimum period is above
                    90% of the SS model's
==================  ==============================================================

The block is timed in OpenROAD on the routed DEF with the corner's SPEF, and
each model inside a small wrapper netlist with the top's 5% derate, both with
no input slew, no uncertainty and 3 fF on each output.

The pin plan check (``tests/checks/pin_plan_check.tcl``) reads only the LEF,
so ``make check-pin-plan PIN_PLAN_LEF=views/chirchiq_ltl.lef`` checks the
committed abstract without a build, as CI does. ``make check-pin-plan-fault``
sees it fail on the abstract of release 1.0 (``tests/cases/release_1_0.lef``),
whose buses are not in index order::

    FAIL  bus order          7 buses in index order at their group's pitch, within its span
          seg_data: not in index order, 29 of 63 steps go backwards (bits from seg_data[0]: 2.796 4.908 7.980 6.636 10.476 2.316 ...)

``make port-paths`` is a report, not a check: each interface's worst setup
and hold slack at the port budgets of the functional constraints and the
routed length of its port nets, at SS and FF, each corner in a session of its
own (``tests/checks/port_paths.tcl``). ``PORT_LAYOUT`` names another routed
layout's DEF and SPEF.

14 DRC windows
==============

``make drc-draws`` runs the sign-off DRC on further seeds (``DRC_SEEDS``),
each into its own folder, and ``make drc-windows`` places every window of
every draw on the die's grid of 24 by 17 windows, as the square that touches
the most of the window's shapes. It prints the union and the windows never
checked, with the share of each under a macro and the signal pins that stand
in it, from the final DEF's macro and pin placements and the macros' LEF
sizes. It fails when a draw has no windows, failed, or placed two windows
on one square (``make drc-windows-fault``), and when the DEF gives no macro
or no pin.

15 Compact derivative
=====================

The checks above run on the derivative's build with ``make compact-checks``,
on the patched RTL and bench, the ECO level's synthesis and the derivative's
netlists and database (``build/compact``), with its outline, pin plan and a
utilization target of 67.4%. Four more hold what only the derivative has.
Each is seen to fail on the fault case named.

==============================  ===================================  ===================================
Target                          Fails when                           Fault case
==============================  ===================================  ===================================
``compact-spares-check``        a spare group is incomplete, the     ``compact-spares-check-fault``: a
                                spares are outside 0.8% to 1.2% of   copy of the final database in which
                                the logic cells, an input is off     a spare NAND2 drives ``link_valid``
                                its group's tie net or the tie net   and a spare inverter lost its
                                reaches another cell, a gate output  dont_touch
                                is wired, dont_touch is on a flop
                                or off a gate, a spare flop is not
                                clocked from ``clk`` or not on a
                                chain, or a group spreads over more
                                than 10 um
``compact-pin-groups``          a pin group of the derivative's      ``compact-pin-groups-fault``:
                                abstract is not on release 1.2's     against release 1.0's abstract,
                                edge, in its order and pitch, moved  whose buses run out of order
                                as one by whole tracks, or a pin
                                leaves the die
``compact-bump-check``          the ``[power]`` table of the         ``compact-bump-check-fault``:
                                derivative's sign-off configuration  against the released grid
                                is not the one that
                                ``compact/bump_points.py`` derives
                                from the built grid
``compact-equiv``               the stitched netlist, spares         ``compact-equiv-fault``: a copy in
                                included, is not proved equal to     which the inverter that drives
                                the patched RTL                      ``link_valid`` reads a spare's tie
                                                                     net; the proof must end on a
                                                                     difference at that port
==============================  ===================================  ===================================

``compact-check-floorplan`` runs the floorplan and scan check of section 7
with the derivative's outline, channel and pin plan. ``make
compact-drc-draws`` and ``compact-drc-windows`` are the draws of section 14 on
the derivative's GDS.

16 Links-only level
===================

The level is laid out by the derivative's flow, so ``make links-checks``
runs the derivative's checks of section 15 with the level's settings on
release 1.4's build (``build/links``): the twice-patched RTL and bench, its
synthesis and the level's netlists and database, with the derivative's
outline, pin plan and utilization target. The idle check runs the workload
and the idle test with ``FORMAT`` at 3 and requires the workload's stream
to show it, and the trailer check on the final netlist runs with
``+links``. Two more hold what only this level has. Each is seen to fail on
the fault case named.

==============================  ===================================  ===================================
Target                          Fails when                           Fault case
==============================  ===================================  ===================================
``links-check``                 on the twice-patched RTL and         ``links-check-fault``: copies in
                                synthesis, with and without stalls,  which the drop follows the linked
                                a kept record takes other than 17    frame, a dropped record enters the
                                cycles to the link stage or 18 to    queue, or the trailer's bit 26 is
                                the output register, a trailer       held at 0
                                other than 19 and 20, a dropped
                                record reaches the port, a kept one
                                is lost, or a trailer's bit 26 is
                                not its frame's decision
``links-pins``                  a pin of the level's abstract is     ``links-pins-fault``: against
                                not release 1.3's, shape for shape   release 1.0's abstract
==============================  ===================================  ===================================

Each derivative target ``compact-NAME`` runs on the level as
``links-NAME``; CI runs ``make links-ci-flow``, the derivative's lane of
section 15 on the level. ``make links-model-fault`` is the fault case of
the links-only part of the half ownership model (protocol models, section
13.1), and ``make links-drc-draws`` and ``links-drc-windows`` are the draws
of section 14 on the level's GDS. Up to commit af5624e the level was a
metal-only change on the derivative's spares, whose checks (the renewed
spare check, the proof of the edited netlist and the hold of moved clock
leaves) stay with its rules in ``links/spare_eco.mk``.

17 1.2 GHz grade
================

The checks above run on the grade's build with ``make fast-checks``, on
the grade's sources, its synthesis at 833 ps and its netlists and database
(``build/fast``), with the grade's constraints (``CHECK_SDC_DIR``), its
period in every own testbench and in the idle runs (``CHECK_PERIOD_NS``,
from ``fast/design.json``), its utilization band, its clone list
(``fast/clones.rst``), and the derivative's outline, pin plan and channel.
The idle check also fails unless the workload's ``clk`` runs at the
constraints' period. The level's own targets are listed below, each seen to
fail on the fault case named.

==============================  ===================================  ===================================
Target                          Fails when                           Fault case
==============================  ===================================  ===================================
``fast-check``                  as ``links-check``, at 833 ps on     ``fast-check-fault``: the three
                                the grade's RTL, synthesis and       copies of ``links-check-fault``
                                final netlist
``fast-spares-check``           a spare is not whole and tied, or    ``fast-spares-check-fault``: a
                                fewer than 20 spare flops are on     spare gate driving ``link_valid``
                                ungated ``clk`` leaves               and one left free; the
                                                                     derivative's database
``fast-pins``                   a pin of the grade's abstract is     ``fast-pins-fault``: against
                                not release 1.3's, shape for shape   release 1.0's abstract
``fast-pin-groups``             as ``compact-pin-groups``, on the    ``fast-pin-groups-fault``
                                grade's abstract
``fast-bump-check``             the sign-off configuration's bump    ``fast-bump-check-fault``: the
                                table is not that of the grade's     grade's grid without the VDD
                                grid                                 straps under x = 25 um
``fast-trial``                  the placed worst setup slack at SS,  ``fast-trial-fault``: the gate
                                port paths included, is below -42    raised to +100 ps
                                ps
``fast-equiv``                  the placed netlist is not proved     ``fast-equiv-fault``: a spare's tie
                                equal to the grade's RTL             net on a live input of the link
                                                                     output
==============================  ===================================  ===================================

``make fast-test`` runs release 1.4's bench and planted faults on the
grade's sources at 833 ps in both simulators, and ``make fast-drc-draws``
and ``fast-drc-windows`` are the draws of section 14 on the grade's GDS.

18 Reset from any start
=======================

The start-state check (``tests/checks/start_state_check.sv``) runs 600
trials in a run. Each trial puts the control port into a start state and
then applies ``rst_n`` alone at its minimum length, with ``cfg_rst_n`` at 1,
or both resets together with ``+both_resets``. The start states are listed
below.

===============  ==============================================================
Start            Made by
===============  ==============================================================
power-up         the simulator's start of the device, unknown or drawn at
                 random from a seed
quiet            an idle port
held             a request raised at once, the reset falling 0 to 11
                 ``cfg_clk`` cycles into it, the host waiting or giving up
left             a request dropped again before its acknowledge
control          a control reset during a transfer, the core reset following
raised           a request raised while the reset is asserted
deposit          on RTL, each of the eight encodings of the control side's
                 state register with a random captured access
redraw           in the random-start runs, the whole device drawn again
===============  ==============================================================

After the reset the host holds ``cfg_req`` at 0 for 40 to 48 cycles, or
writes or reads in the first ``cfg_clk`` cycle after the rise, and every
trial ends with a read of all 43 registers of the map against a model. A
run fails on an acknowledge with no request or before the 8th edge after a
reset, an acknowledge during a reset, a second acknowledge for one request,
a lost write, a register away from its model, ``cfg_rdata`` away from 0
while ``cfg_ack`` is 0, an unknown control output, or a phase that no reset
met. A make target runs the bench from all X with the deposits, then once
for each seed in ``START_SEEDS`` (1 to 3) from a random start with redraws.
A netlist runs with the ports alone, and its random start takes about five
minutes, so the level's netlists keep one seed. ``+core_reset_only`` of the
four-state reset check asserts ``rst_n`` alone from all X.

Every level's own checks (``make checks`` with the level's settings) run
the targets below on its RTL, synthesis and final netlist, and each fault
case on a copy of the level's RTL. The core reset branch before the
correction (``tests/cases/core_reset_keeps_state.patch``) keeps the state
register over a core reset, and the control reset of the both-resets fault
(``tests/cases/control_reset_keeps_state.patch``) keeps it over a control
reset.

================================  ===================================  ===================================
Target                            Fails when                           Fault case
================================  ===================================  ===================================
``check-start-state-rtl``,        the start-state check fails on the   ``check-start-state-fault``: the
``-synth``, ``-final``            design, from any start               RTL with the core reset branch
                                                                       before the correction, which must
                                                                       fail with a stale acknowledge or a
                                                                       lost write
``check-reset-core-rtl``,         a control or core output is unknown  ``check-reset-core-fault``: the
``-synth``, ``-final``            after ``rst_n`` alone from all X,    synthesis of that RTL, which must
                                  or the ID read or records fail       leave ``cfg_ack`` unknown
``check-start-state-both-rtl``    the start-state check fails with     ``check-start-both-fault``: the RTL
                                  both resets together                 with a control reset that keeps the
                                                                       state machine
================================  ===================================  ===================================

``make check-start-states`` runs the targets and ``make check-start-faults``
the fault cases. CI runs ``make check-start-rtl`` on every level's RTL and
synthesis: the two RTL runs, the four-state core reset on the synthesis and
the three fault cases. On RTL the four-state run with ``rst_n`` alone
passes even before the correction, because the simulator takes an unknown
state register to its default branch, so its fault case runs on a
synthesis.
