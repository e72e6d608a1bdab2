====
Runs
====

Each run of the flow that decided something is listed below, with the last
stage that it reached. Slacks are the worst setup and hold slack in ps, at SS
for setup and at SS and FF for hold. Areas are LEF areas of cells and macros
in um2, and the overflow is that of global placement.

=======  ======  ======  ===========  =====  ===  ========  =====  ===  ======  ======================
Run      Lanes   Cells   Stage        WNS    TNS  Hold      Ovfl   DRC  Area    Record
=======  ======  ======  ===========  =====  ===  ========  =====  ===  ======  ======================
place-1  8       76,238  placed       +47.6  0    not run   0.10   -    24,153  ``runs/placement.rst``
route-1  4       58,204  routed       +20.4  0    +10.0     0.10   0    21,882  ``runs/placement.rst``
=======  ======  ======  ===========  =====  ===  ========  =====  ===  ======  ======================

The DRC column counts the router's own violations. The kit's DRC deck has not
run.
