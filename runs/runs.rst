====
Runs
====

Each run of the flow that decided something is listed below, with the last
stage that it reached. Slacks are the worst setup and hold slack in ps, at SS
for setup and at SS and FF for hold. Areas are LEF areas of cells and macros
in um2, and the overflow is that of global placement. Cells are those of
the run's synthesized netlist as sign-off counts them (``synth_cells``:
every standard cell, the SRAMs aside); for the ECO runs that is the
synthesis of the patched RTL, unchanged since run eco-5.

==========  ======  ======  ===========  =====  ===  ========  =====  ===  ======  ======================
Run         Lanes   Cells   Stage        WNS    TNS  Hold      Ovfl   DRC  Area    Record
==========  ======  ======  ===========  =====  ===  ========  =====  ===  ======  ======================
place-1     8       76,238  placed       +47.6  0    not run   0.10   -    24,153  ``runs/placement.rst``
route-1     4       58,204  routed       +20.4  0    +10.0     0.10   0    21,882  ``runs/placement.rst``
route-2     4       56,365  routed       +44.5  0    +10.0     0.10   641  21,862  ``001-claim-pin-access``
route-3     4       56,365  routed       +37.7  0    +10.0     0.10   0    21,754  ``001-claim-pin-access``
final-1     4       56,365  sign-off     +47.0  0    +8.0      0.10   0    21,754  ``002-signoff-first``
final-2     4       56,365  final        +59.6  0    +5.8      0.10   0    21,701  ``003-root-clock-gates``
final-3     4       56,365  sign-off     +62.5  0    +6.1      0.10   0    21,701  ``004-bump-fed-drop``
final-4     4       56,365  sign-off     +41.2  0    +7.0      0.10   0    21,720  ``005-signoff-third``
final-5     4       56,014  sign-off     +49.9  0    +7.7      0.10   0    21,672  ``006-signoff-gated``
final-6     4       56,014  sign-off     +49.9  0    +7.7      0.10   0    21,672  ``007-signoff-closure``
final-7     4       56,014  release      +49.9  0    +7.7      0.10   0    21,672  ``007-signoff-closure``
pins-1      4       55,690  routed       +73.2  0    -         -      -    -       ``008-release-1.1``
final-8     4       55,690  sign-off     +46.7  0    +10.1     0.10   0    21,618  ``008-release-1.1``
final-9     4       55,690  sign-off     +46.7  0    +10.1     0.10   0    21,618  ``008-release-1.1``
final-10    4       55,690  release      +46.7  0    +10.1     0.10   0    21,618  ``008-release-1.1``
final-11    4       55,690  release      +46.7  0    +10.1     0.10   0    21,618  ``008-release-1.1``
eco-1       4       55,666  routed ECO   +36.3  0    +10.2     -      0    -       ``009-release-1.2``
eco-5       4       55,963  routed ECO   +12.4  0    +5.1      -      0    -       ``009-release-1.2``
eco-8       4       55,963  sign-off     +30.8  0    +6.9      -      0    -       ``009-release-1.2``
eco-10      4       55,963  sign-off     +20.3  0    +5.5      -      0    -       ``009-release-1.2``
eco-11      4       55,963  rebuilt ECO  +20.3  0    +5.5      -      0    -       ``009-release-1.2``
final-12    4       55,690  sign-off     +46.7  0    +10.1     0.10   0    21,618  ``009-release-1.2``
eco-12      4       55,963  sign-off     +20.3  0    +5.5      -      0    -       ``009-release-1.2``
final-13    4       55,690  release      +46.7  0    +10.1     0.10   0    21,618  ``009-release-1.2``
eco-13      4       55,963  release      +20.3  0    +5.5      -      0    -       ``009-release-1.2``
compact-0   4       55,963  routed       +29.3  0    +7.2      0.10   128  -       ``010-release-1.3``
compact-1   4       55,963  sign-off     +74.4  0    +10.1     0.10   0    21,626  ``010-release-1.3``
compact-2   4       55,963  power, ir    -      -    -         0.10   0    -       ``010-release-1.3``
compact-3   4       55,963  sign-off     +90.1  0    +8.3      0.10   0    21,545  ``010-release-1.3``
final-14    4       55,690  release      +46.7  0    +10.1     0.10   0    21,618  ``010-release-1.3``
eco-14      4       55,963  release      +20.3  0    +5.5      -      0    -       ``010-release-1.3``
compact-4   4       55,963  release      +90.1  0    +8.3      0.10   0    21,545  ``010-release-1.3``
links-0     4       55,951  sign-off     +86.7  0    -9.7      0.10   0    21,545  ``011-release-1.4``
links-0b    4       55,951  sign-off     +80.7  0    +6.8      0.10   0    21,545  ``011-release-1.4``
links-1     4       55,951  sign-off     +80.7  0    +6.8      0.10   0    21,545  ``011-release-1.4``
links-2     4       55,951  sign-off     +80.7  0    +6.8      0.10   0    21,545  ``011-release-1.4``
final-16    4       55,690  release      +46.7  0    +10.1     0.10   0    21,618  ``011-release-1.4``
eco-16      4       55,963  release      +20.3  0    +5.5      -      0    -       ``011-release-1.4``
compact-6   4       55,963  release      +90.1  0    +8.3      0.10   0    21,545  ``011-release-1.4``
links-4     4       55,951  release      +80.7  0    +6.8      0.10   0    21,545  ``011-release-1.4``
links-5     4       55,951  release      +80.7  0    +6.8      0.10   0    21,545  ``011-release-1.4``
fast-0      4       56,374  placed       +66.9  0    not run   0.10   -    21,067  ``012-release-1.5``
fast-1      4       56,374  routed       +46.8  0    +2.5      0.10   0    21,564  ``012-release-1.5``
fast-2      4       56,374  routed       +46.7  0    +10.1     0.10   0    21,624  ``012-release-1.5``
fast-3      4       56,374  sign-off     +46.7  0    +10.1     0.10   0    21,624  ``012-release-1.5``
final-17    4       55,690  release      +46.7  0    +10.1     0.10   0    21,618  ``012-release-1.5``
eco-17      4       55,963  release      +20.3  0    +5.5      -      0    -       ``012-release-1.5``
compact-7   4       55,963  release      +90.1  0    +8.3      0.10   0    21,545  ``012-release-1.5``
links-6     4       55,951  release      +80.7  0    +6.8      0.10   0    21,545  ``012-release-1.5``
fast-4      4       56,374  release      +46.7  0    +10.1     0.10   0    21,624  ``012-release-1.5``
fix-0       4       56,289  final        +32.5  0    +8.1      0.10   0    21,666  ``013-release-1.6``
fix-1       4       56,289  sign-off     +38.0  0    +8.3      0.10   0    21,666  ``013-release-1.6``
fix-2       4       56,289  sign-off     +38.0  0    +8.3      0.10   0    21,666  ``013-release-1.6``
fix-3       4       56,289  release      +38.0  0    +8.3      0.10   0    21,666  ``013-release-1.6``
final-18    4       56,502  sign-off     +43.8  0    +8.8      0.10   0    21,546  ``014-release-1.7``
eco-18      4       56,007  sign-off     +43.6  0    +6.0      -      0    -       ``014-release-1.7``
eco-19      4       56,007  sign-off     +43.5  0    +5.9      -      0    -       ``014-release-1.7``
compact-8   4       56,007  sign-off     +51.0  0    +5.9      0.10   0    21,477  ``014-release-1.7``
links-7     4       55,893  repair       -19.0  -    +7.5      -      -    -       ``014-release-1.7``
links-8     4       55,893  sign-off     +83.5  0    +7.8      0.10   0    21,457  ``014-release-1.7``
fast-5      4       56,289  sign-off     +38.0  0    +8.3      0.10   0    21,508  ``014-release-1.7``
final-19    4       56,502  release      +43.8  0    +8.8      0.10   0    21,546  ``014-release-1.7``
eco-20      4       56,007  release      +43.5  0    +5.9      -      0    -       ``014-release-1.7``
compact-9   4       56,007  release      +51.0  0    +5.9      0.10   0    21,477  ``014-release-1.7``
links-9     4       55,893  release      +83.5  0    +7.8      0.10   0    21,457  ``014-release-1.7``
==========  ======  ======  ===========  =====  ===  ========  =====  ===  ======  ======================

The DRC column counts the router's own violations. On the rows whose stage
is "sign-off" or "release", the slacks are sign-off's over both modes and the SS, TT
and FF corners on extracted parasitics, and the kit's DRC deck found no
violation beyond the rules that stock blocks break. The final-2 and
compact-0 rows give the flow's own extracted slacks, taken in one session
with both corners. The compact rows count the cells of the ECO level's
synthesis, from which the derivative is laid out, and the links rows that
of the twice-patched RTL; their area is the derivative's, since the ECO
adds no cell. Runs links-0 and links-0b ran sign-off's timing, electrical,
frozen and goal checks alone.

The fast rows are the 1.2 GHz grade at 833 ps. Run fast-0's slack is the
placed estimate at SS with ideal clocks, and its area that of the placed
cells and macros; runs fast-1 and fast-2 ran sign-off's timing group alone
(slack, clocks, electrical, sdc, constrained, exceptions, corners and
parasitics).

The fix rows are release 1.6, the grade laid out anew with the control
port's reset correction. Run fix-0's slacks are the flow's own at its final
stage; run fix-1 failed only the record check, whose row run fix-2 wrote.
Run fix-3 rebuilt the level from a clean checkout at the release bars.

The rows from final-18 on are release 1.7, every level built again with
the core reset correction. Run eco-18 failed sign-off on a new flop that
the stitch had joined to a scan output port; eco-19 is the same ECO with
the stitch corrected. Run links-7 is release 1.4's metal-only change on
the new derivative, stopped at its repair stage with the flow's own
slacks; links-8 lays the level out anew. Runs final-19, eco-20, compact-9
and links-9 judged a clean clone's rebuild at the release bars. The areas
of these rows are sign-off's cell area and the macros', so run fast-5's
differs from run fix-3's on the same layout.

Run pins-1 was built in a scratch worktree to compare pin placements, and
only its routed wire length and the flow's setup estimate at SS were kept
(run record "Release 1.1: pin plan and registers no path called for",
section 3); its other columns were not recorded. Run final-8 failed only
the sign-off checks that compare the committed views and the record, which
were renewed before run final-9. Run eco-11 rebuilt both levels from a
clean checkout; its slacks are those of runs final-12 and eco-12, which
signed off its build.
