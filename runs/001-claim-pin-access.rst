==========================================
Router violations at the claim SRAM pins
==========================================

1 Run
=====

The flow was run through detailed routing with ``make route`` on the
four-lane netlist of 56,375 cells, after the final stage had been added. The
router ended with 641 violations, all but eight on M4 and all within 0.1 um
of the west edge of the two claim SRAMs (``fakeregfile_128x64``).

The router's report of the violations left (``route_drc.rpt``) reads:

::

    violation type: Corner Spacing
        srcs: net:u_claim_table._0974_ net:VDD
        bbox = (223.8110, 1.4640) - (223.8340, 1.4880) on Layer M4
    violation type: Short
        srcs: net:u_claim_table._0972_ net:VSS
        bbox = (223.8330, 1.1520) - (223.8490, 1.1760) on Layer M4

2 Diagnosis
===========

The routed wires showed each failing pin entered from above, by an M5 wire on
the track at x = 223.788 um and a V4 via on the pin. The via's M4 enclosure is
104 nm long, while the pin is a 24 nm bar at the macro edge, so the enclosure
reaches the VDD and VSS bars that start 48 nm into the macro. The bin-store
SRAMs have the same pins and bars but no violation, because their LEF
obstructs M4 over the whole macro, pins included, so the router can only
enter them along M4 from outside. The claim SRAM's LEF leaves M4 open for the
first 100 nm, and an M5 track happened to cross every one of its pins.

Two attempts failed first. Keeping vias inside the pins
(``-via_in_pin_bottom_layer M4``) and routing off the tracks
(``-spread_off_track``) left 641 and 621 violations. A routing obstruction
over the open M4 strip forbade the wire ends at the pins as well and raised
the count to 1,402.

3 Fix
=====

The floorplan now moves each claim SRAM west, by at most 143 nm, to the place
where its pins lie clearest of the M3 and M5 tracks (6 nm on either side).
No via can then land on a pin, and the router enters every pin along M4.

The table below compares the routed design before and after the move.

=========================  =============  =============
Figure                     Before         After
=========================  =============  =============
Claim SRAM x               223.786 um     223.755 um
Router violations          641            0
Worst setup slack (est.)   +44.5 ps       +37.7 ps
Worst hold slack (est.)    +10.0 ps       +10.0 ps
=========================  =============  =============

4 Not checked
=============

The slacks above rest on global-route estimates. The bin-store SRAMs were left
where they were, since their obstruction already covers their pins.
