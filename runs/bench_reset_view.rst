.. ===========================================================================
.. bench_reset_view.rst  AHB ready during the reset view
.. ===========================================================================

=============================
AHB Ready During the Reset View
=============================

1. Failure
==========

The first run of all ten bench runs through the sign-off command
(``signoff run signoff/cgs_top.toml --only lock,design,bench``) passed 12 of
13 items. The reset run failed with these lines of its log::

    ERROR: cycle 543: ahb_hreadyout is 0 while the slave sees the reset (rst_n low from edge 536)
    ERROR: cycle 545: ahb_hreadyout is 0 while the slave sees the reset (rst_n low from edge 536)

2. Diagnosis
============

The specification's reset section says that while the slave's reset view sees
``rst_n`` low it drives ``ahb_hreadyout`` high and performs nothing. The slave
set its hold state for every transfer sampled in the view, so that a transfer
sampled at the last edge of the view would wait, and registered
``ahb_hreadyout`` from that state. A master that kept issuing transfers during
the reset therefore saw wait states inside the view.

3. Fix
======

``ahb_hreadyout`` is now decoded from the state register and forced high
while the view is asserted. A transfer sampled at the edge that ends the view
is still in the hold state in its first data-phase cycle, where the view is
released, so it waits as before. The fix is in ``rtl/cgs_ahb_slave.sv``.

4. Result
=========

The following table gives the bench before and after the fix.

==========  ===========  ==========================================
Run         Bench items  Reset run
==========  ===========  ==========================================
Before      12 of 13     2 errors, ready low in the reset view
After       13 of 13     BENCH PASS
==========  ===========  ==========================================

The top level was rebuilt from synthesis on the changed RTL. The bank is
unchanged.
