.. ===========================================================================
.. top_real_views.rst  Top level on the routed bank views
.. ===========================================================================

=============================
Top Level on Routed Bank Views
=============================

1. Run
======

The top was rebuilt from synthesis once the bank's routed views stood in
``build/cgs_bank/views``. The bank is 153.36 x 95.04 um, so the die is
375.84 x 449.28 um. The bank's timing view gives a clock insertion delay of
209 ps at SS and 127 ps at FF, and a clock pin of 7.5 fF. Synthesis gave
13,320 cells (4,823 registers), and the whole build to the final stage took
about 2 minutes on 4 threads.

2. Figures by Stage
===================

The following table gives the worst slack of the func view, cells without
taps and fill, and routing figures.

==============  ==========  =========  ========  ===================  ========
Stage           Setup, SS   Hold, FF   Cells     Cell area (um2)      Routing
==============  ==========  =========  ========  ===================  ========
Placement       +83.8 ps    -          -         -                    -
Clock tree      +8.6 ps     +14.2 ps   20,407    3,266                -
Global route    +30.7 ps    +15.0 ps   23,662    3,511                228 tracks over on 212 edges, all with free tracks
Final           +15.2 ps    +12.3 ps   23,662    3,511                0 router markers
Sign-off        +18.1 ps    +13.1 ps   -         -                    -
==============  ==========  =========  ========  ===================  ========

The sign-off timing run also gave a port register skew of 9.2 ps against
47.6 ps, a clock skew of 17.1 ps over the top's registers, a clock slew of
27.6 ps at TT against 60 ps, and a mean register arrival of 555 ps at SS.
The floorplan check of the final DEF found no cell or wire in the keep-out
and every stream pin east of it.

3. Flat Timing
==============

``make top-flat`` links the top's final netlist with the bank's, reads the
top's parasitics and the bank's for each of the eight instances, and times
both modes. The following table gives its result.

======  ======  ======  ===========  ====================================================
Mode    Corner  Check   Slack (ps)   Endpoint
======  ======  ======  ===========  ====================================================
func    SS      setup   +41.6        g_ingress[0].u_ingress.u_skid.out_data[36]
func    SS      hold    +18.9        g_ingress[5].u_ingress.u_skid.spare_data[13]
func    FF      hold    +2.6         g_egress[3].u_egress.u_skid.out_data[11]
shift   SS      setup   +3,949.6     scan_out[15]
shift   SS      hold    +18.9        g_ingress[5].u_ingress.u_skid.spare_data[13]
shift   FF      hold    +2.6         g_egress[3].u_egress.u_skid.out_data[11]
======  ======  ======  ===========  ====================================================

The closest hold path starts at ``gnt3_ready``. Flat timing takes the mean
arrival over the banks' registers too, and the register nearest that mean
lies inside bank 0, 57 ps ahead of the top's egress registers at FF. The
input delay therefore counts from an earlier edge than in the top's own
timing, which leaves 2.6 ps.

The following table gives the late clock arrivals flat, over all register
clock pins.

=======  ===================  ==========================
Corner   Top registers (ps)   Bank registers, means (ps)
=======  ===================  ==========================
SS       571 to 585           542 to 557
FF       349 to 368           334 to 345
=======  ===================  ==========================

The taps' trees balance the top's registers against the latest of the
bank's registers (its maximum clock tree path), so the top's registers come
20 to 35 ps after the mean of a bank's. Both setup and hold across the
boundary are met with that offset.
