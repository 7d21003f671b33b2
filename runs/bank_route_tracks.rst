.. ===========================================================================
.. bank_route_tracks.rst  Bank route with the pin columns clear of M5
.. ===========================================================================

=====================================
Bank Route with Pin Columns Clear
=====================================

1. Run
======

This is the route that followed the diagnosis in the run record "Register-File
Pin Columns and M5 Tracks". The macro placement moved each register file by
whole sites until no M5 track crossed its pin column. The route left 9
markers on the lane 0 R0 macros, whose pin columns sat at phase 24 of the
track grid, with the next track touching the pins::

    Violations left: 5 Metal Spacing on M4, 3 Lef58SpacingEndOfLine on M4,
    1 Short on M4.
    3 at ( 122.09 11.43 ) - ( 122.14 11.54 ): pins or wires hemmed in by
    obstructions or supply wires

The fill step then stopped (DPL-0050, no filler for the RVT implant), since
only LVT fillers were listed.

2. Fix
======

The placement now also keeps the outer track at least half a wire and 4 nm
beyond the column, and fillers of all three thresholds are listed. The
following table gives the two routes.

==============================  ==============  ==============
Figure                          Tracks off      Outer track
                                the pins        clear
==============================  ==============  ==============
Router markers                  9               0
Fill                            DPL-0050        every row
==============================  ==============  ==============
