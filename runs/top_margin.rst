.. ===========================================================================
.. top_margin.rst  Setup margin lost in the top's repair after routing
.. ===========================================================================

==========================================
Setup Margin of the Top After Routing
==========================================

1. Finding
==========

The top rebuilt on the bank views of the scrubber fix (commit d1d0438)
signed off at +13.7 ps of setup at SS, against +27.4 ps for release 1.2
(commit 691e9ea). Its input port groups fell with it: ``ev*`` from +36.7 to
+20.2 ps, ``gnt*`` from +74.0 to +22.9 ps and ``ahb_*`` from +27.4 to
+13.7 ps, the worst path running from ``ahb_hwdata[8]`` into the
``CREDIT_SIZE`` register. The top's RTL, constraints and layout settings
are the same in both commits. The bank's views and the repair stage after
routing differ.

Three builds were compared, each made by ``make`` with ``THREADS=4``, as
listed in the following table.

==============  ============================  ================================================
Build           Folder                        Made by
==============  ============================  ================================================
Release 1.2     ``/var/cache/rel12-build``    Clean clone of 691e9ea, ``make bank-views``
                                              and ``make top-final``
d1d0438         ``/var/cache/ouzel-build``    Work build of the sign-off run at d1d0438
Fix             ``/var/cache/topfix-build``   Clean clone of 09c4c2a with the change of
                                              section 3, the bank copied from the d1d0438
                                              build, ``make top-final``
==============  ============================  ================================================

The release build repeated the repair figures of the release's own build
log (before the repair +34.4 ps setup and +18.0 ps hold, after it +32.2 and
+29.5 ps, 260 cells added and 887 resized), and the fix build gave a
routed database equal byte for byte to that of the d1d0438 build. Each
stage's database was timed with ``constraints/cgs_top.sdc``, on placement
estimates up to the clock tree and on the repair stage's extraction after
routing. The port groups of the final stage come from
``scripts/port_groups.tcl`` on the final database and parasitics of each
build, read by the place-and-route tool.

2. Cause
========

The top loses its margin in the repair after routing. The worst setup at
SS of each stage is given in the following table, from the stage reports
and, for the routed database, from the repair report.

=========================  ==============  ==============
Stage                      Release 1.2     d1d0438
=========================  ==============  ==============
Placement                  +58.6 ps        +74.0 ps
Clock tree                 +32.2 ps        +39.0 ps
Global route               +30.4 ps        +39.8 ps
Routed, before repair      +34.4 ps        +49.7 ps
After repair               +32.2 ps        +14.8 ps
Final                      +37.0 ps        +13.2 ps
Hold at FF, before repair  +18.0 ps        +8.0 ps
=========================  ==============  ==============

Up to the routed database the d1d0438 build has more setup margin than the
release, in every input group (``ev*`` +49.7, ``gnt*`` +94.9, ``ahb_*``
+77.2 ps, against +34.4, +98.5 and +44.8 ps). The AHB slave's 130 registers
are placed in the same spot in both builds (centre at 150.6, 40.5 um and
153.1, 38.0 um, the AHB pins on the west edge between 1.6 and 26.8 um), and
the input budgets resolve to registers of the south band in both. Neither
the placement nor the input delays cause the loss.

The repair after routing pads hold to 25 ps at FF, and its hold repair may
spend setup slack down to zero. It took the loss in two parts.

- Routing left the input ports less hold than in the release (``ahb_*``
  +8.0 ps and ``ev*`` +14.6 ps, against +18.0 and +21.8 ps). The tree stage
  and the repair after global routing had padded hold to 30 ps on
  estimated wires, and the extraction found the port nets faster. On
  ``ahb_hwdata[4]`` into ``u_ahb_slave.prescale[4]`` the input buffer, an
  SLVT BUFx3 here and an RVT BUFx4 in the release, takes 38.7 ps at FF on
  the tree stage's estimate and 21.9 ps after routing. The repair found 243
  endpoints short of the hold margin, against 36 in the release, and added
  543 hold buffers and resized 1,400 cells, against 251 and 880.
- The second repair pass of commit d1d0438, run after ``gnt7_ready`` got
  its buffer back, found no hold miss and still padded 138 endpoints that
  met the margin narrowly (45 buffers, 87 cells resized). It turned
  ``rebuffer2474`` on ``ahb_hwdata[8]`` from an SLVT BUFx3 into an RVT
  BUFx2 and added hold cells on the ``gnt7_ready`` path.

The worst path of the d1d0438 build reads as follows on the routed
database before the repair (setup at SS).

.. code-block:: text

   42.3  1193.8 ^ rebuffer2474/Y (BUFx3_ASAP7_75t_SL)
   45.7  1239.5 ^ _14362_/Y (AO32x1_ASAP7_75t_L)
  143.0   slack (MET)

After the repair it reads as follows.

.. code-block:: text

   82.1  1236.6 ^ rebuffer2474/Y (BUFx2_ASAP7_75t_R)
   92.6  1329.2 ^ hold15309/Y (HB1xp67_ASAP7_75t_R)
   38.2  1367.4 ^ _14362_/Y (AO32x1_ASAP7_75t_L)
   14.8   slack (MET)

The repair stage was run again on the routed database of the d1d0438
build with each script. The repair stage of release 1.2 ends at +24.9 ps
and that of d1d0438 at +14.8 ps, so the second pass costs 10 ps. The other
7 ps to the release's +32.2 ps come from the larger hold repair that
routing left to this stage.

3. Fix
======

The repair stage gives a port that meets logic its buffer ahead of the
repair, so that hold is repaired once (``flow/common/eco_repair.tcl``).
After the repair the stage stops with an error if a port still meets logic,
instead of leaving that to the sign-off's electrical check. A copy of the
stage without the buffer insertion stops on the d1d0438 routed database:

.. code-block:: text

   [ERROR FLW-0060] ports meet logic after the repair: gnt7_ready

The bank's repair stage, run with the changed script on the routed bank
of the d1d0438 build, wrote a database equal byte for byte to that
build's, since no bank port meets logic.

Two other changes were tried on the same routed database and not taken.
Hold repair with a setup margin of 30 ps ended at +25.3 ps, with port
groups within 5 ps of the fix. Hold repair of missed endpoints only ended
at +10.5 ps setup and left hold at +24.2 ps, under the margin.

4. Result
=========

The fix build rebuilt the top through the final stage. The stages up to the
routed database equal those of the d1d0438 build, and the repair report
reads:

.. code-block:: text

   Ports given a buffer of their own: gnt7_ready
   The repair added 541 cells, resized 1406 and removed 0,
   flow max slow                    49.7       24.8
   flow min fast                     8.0       29.0

The three builds are compared in the following table. Slacks are setup at
SS and hold at FF, from the stage reports and ``scripts/port_groups.tcl`` on
each final database. Sign-off figures exist for release 1.2 and d1d0438
only.

====================================  =============  =============  =============
Figure                                Release 1.2    d1d0438        Fix
====================================  =============  =============  =============
Setup, final stage                    +37.0 ps       +13.2 ps       +24.8 ps
Hold, final stage                     +29.3 ps       +29.0 ps       +29.0 ps
``ev*`` in, setup                     +32.1 ps       +17.3 ps       +24.5 ps
``gnt*`` in, setup                    +64.1 ps       +17.5 ps       +24.2 ps
``ahb_*`` in, setup                   +33.6 ps       +12.0 ps       +29.8 ps
``ev*`` / ``gnt*`` / ``ahb_*``, hold  +34.9 / +33.2  +43.9 / +47.1  +40.3 / +44.9
                                      / +38.8 ps     / +41.4 ps     / +39.4 ps
Setup, sign-off                       +27.4 ps       +13.7 ps       not run
Cells, final stage                    25,188         25,173         25,104
Buffers and inverters                 15,123         15,091         15,022
Hold cells (``hold*``)                5,306          5,338          5,269
Repair after routing, hold misses     36             243            243
Repair after routing, added/resized   260 / 887      610 / 1,496    541 / 1,406
====================================  =============  =============  =============

The fix takes back the 10 ps of the second pass. The worst setup path of
the fix build is no longer a port but the spine path from
``g_ingress[5].u_ingress.u_skid.out_data[31]`` to ``u_bank6/ev_data[196]``
(+24.8 ps, and +151.5 ps after the repair in the release build). The bank's
view of that pin asks about 30 ps more setup than the release's
(``setup_rising`` at SS from -51.8 to -21.9 ps at the smallest slew), and
the top's slew buffers on the path are slower.

5. Not Checked
==============

The fix build was not signed off, so its sign-off slack, its electrical
check (``port_buffers``), flat timing, ``make top-ports`` on the sign-off's
extraction, the equivalence proof, GDS and router DRC after the final stage
are open. The 7 ps that routing takes from the hold of the input ports, and
the bank pin ``ev_data[196]`` whose view changed, were found but not
mended.
