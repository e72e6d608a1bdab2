==================================
Chirchiq-LTL simulation checks
==================================

1 Checks
========

Three simulations of the project's own cover what the sign-off command does
not measure: the fixed latency from the partner-row read to the output
register, known control outputs after reset from an unknown state, and the
scan chains in shift mode. They run in the simulator named in ``tools/``, in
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
``check-latency``            ``NETLIST``                   any seed's latency is not 18 cycles, or a
                                                           seed has no partner read or no record
``check-reset-x``            ``NETLIST``                   a control output is unknown after reset, or
                                                           no frame passes
``check-scan``               final, routed or stitched     a chain's length or shifted pattern is wrong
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
past its eight slots) with ``link_ready`` held at 1, so the output queue stays
empty. A probe bound into every ``fakeram_256x128`` instance finds its half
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

The run fails when any seed's latency differs from the expected figure (18,
or ``+expect=N``), when a record's seed or frame is out of order, when a
record has unknown bits, when the numbers of partner reads, records and seeds
differ, or when the row reads are not one for each occupied bin and two for
each seed.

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

The last results with ``CHECK_SEED=1`` are given below. The final netlist is
``build/flow/final.v`` of the last layout run. Each run takes under two
seconds, and seeds 2 to 4 gave the same latency over 471 to 473 seeds.

=========================  ==============  =====  =========  ===========  ======
Design                     Latency         Seeds  Row reads  Min, max     Result
=========================  ==============  =====  =========  ===========  ======
RTL                        18 cycles       483    1,299      18, 18       pass
Synthesized netlist        18 cycles       483    1,299      18, 18       pass
Final netlist              18 cycles       483    1,299      18, 18       pass
=========================  ==============  =====  =========  ===========  ======

The 1,299 row reads are 333 seed-bin reads and 483 partner and 483 neighbor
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
mode. ``scan_en`` is 1, both clocks run at 100 MHz in phase as in the shift
constraints, and both resets are held at 1. The expected length of each chain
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
only.

4.2 Running
-----------

The check is run as follows.

::

    make check-scan
    make check-scan SCAN_STAGE=6_stitch
    make check-scan-fault

4.3 Last result
---------------

The last result on ``build/flow/final.v`` is given below. The run takes about
two seconds.

===========  ======  ========  ========  ======  ======
Chains       Length  Flops     Lockups   Parity  Result
===========  ======  ========  ========  ======  ======
0 to 9       751     7,510     0         odd     pass
10 to 15     750     4,500     2         even    pass
===========  ======  ========  ========  ======  ======

Both lockup latches are in chain 13. The parity learned from the flushes
equals one inversion a flop on all 16 chains.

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
Latency                  a copy of the synthesized netlist with a second  latency 19 cycles for all 483 seeds
                         flop behind ``u_link_output.stage_valid``
Latency                  ``+expect=17`` on the RTL                        483 errors
Reset                    a copy of the RTL in which ``link_valid`` has    ``link_valid`` unknown from the 4th
                         no reset (``link_valid_no_reset.patch``)         edge of reset
Scan                     the last flops of chains 2 and 10 trade scan     lengths 750 and 751 against 751 and
                         inputs                                           750, 784 pattern bits wrong in each
Scan                     ``scan_in[3]`` and ``scan_in[4]`` trade places   790 pattern bits wrong in chains 3
                                                                          and 4, lengths correct
=======================  ===============================================  ===================================
