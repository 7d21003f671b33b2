.. ===========================================================================
.. bank_route_pins.rst  Register-file pin columns against the M5 tracks
.. ===========================================================================

=======================================
Register-File Pin Columns and M5 Tracks
=======================================

1. Failure
==========

The first detailed route of the bank left 2,625 markers and did not close.
Every marker lay on the pin column of an R0 register file (x = 23.4, 56.2,
89.0 and 121.9 um), and the mirrored macros of the same lanes were clean::

    Violations left: 1362 Metal Spacing on M4, 574 Short on M4,
    470 Lef58EolKeepOut on M4, ...
    28 at ( 56.20 11.62 ) - ( 56.31 12.79 ): pins or wires hemmed in by
    obstructions or supply wires

The markers pair signal wires with the macro's own VDD and VSS bars, which
start 48 nm inside its edge::

    Metal Spacing  net:_05991_ net:VSS  (23.411, 0.864) - (23.430, 0.912) M4

2. Diagnosis
============

The pins are 24 nm squares on M4 at the macro's edge, and the router takes
most of them by a via up to the M5 track that crosses the pin. When that
track lies in the outer half of the pin, the via's M4 landing reaches back
past the pin towards the supply bars. A first guess, the gcell grid, was
tested by moving the macros to put each pin column mid-gcell, and failed
with 3,313 markers.

The macros were then moved in place on one routed database, each column to
another phase of the M5 grid (48 nm pitch, tracks at 12 nm), and routed
again. The following table gives the markers by phase of the pin column's
west edge, x mod 48 nm.

=========  =============  =============
Phase      R0 markers     MY markers
=========  =============  =============
0          697            -
6          690            -
12         15             -
14         -              0
18         16             -
20         -              0
24         8              -
26         -              1
30         0              -
32         -              0
36         355            -
38         -              634
42         0              -
44         -              0 and 834
=========  =============  =============

The clean placements are those where the column lies between two tracks,
with the outer track clear of the pin.

3. Fix
======

``macro_place.tcl`` moves each macro by whole sites until the M5 track
beyond its pin column is at least half a wire and 4 nm outside it, and no
track crosses the column. The first version only kept tracks off the pins
and left 9 markers at lane 0 (phase 24), which the added clearance removed.
The move also keeps the M5 straps 0.22 um from the ends of the supply bars,
where their vias leave M4 shapes that are not rectangles (88 Rect Only
markers in one of the trials).

The filler list of that run also failed (DPL-0050, no filler for the RVT
implant), so fillers of all three thresholds are listed.

The following table gives the route before and after.

==============================  ==============  ==============
Figure                          First route     Pins clear
==============================  ==============  ==============
Router markers                  2,625           0
Setup WNS at global route (ps)  +19.2           +23.7
Hold WNS at global route (ps)   +10.1           +10.3
Wire length (um)                262,196         254,106
==============================  ==============  ==============

The phase rule was measured on this floorplan and these pins only. A macro
of another kind should be checked the same way.
