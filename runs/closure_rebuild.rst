.. ===========================================================================
.. closure_rebuild.rst  Clean rebuild and sign-off at the frozen outlines
.. ===========================================================================

==============================================
Clean Rebuild and Sign-off at Frozen Outlines
==============================================

1. Run
======

Commit 5bb28cd was cloned into a fresh folder with an empty ``build/`` and
built with ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``. This commit
adds to the layout of bffba6b the spare cells of both levels, the repair
stage after detailed routing, and a setup margin of 30 ps at the top's tree
stage (runs/top_port_margin.rst). The RTL is that of c90232d, and the
testbench holds the exact reclaim-cycle check of the scrub walk. The locked
limits hold the outlines as goals on ``die_area_um2``.

The run was made in two steps, because the first ``make layout-checks`` of
the clone (62 minutes, all passing) came before the last commits. After
``git pull`` to 5bb28cd, whose changes to the tool include and the top's
configuration reach every stage's stamp, ``make signoff`` built both levels
again from synthesis and ran everything. The second step took about 250
minutes: 56 for the layout and its CI checks, 44 for the bank's whole run
and 153 for the top's. Both layouts came out byte-equal to the first
step's and to a working copy built the same way, so the flow repeats
exactly at four threads.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS cgs_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS cgs_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

``record`` is not applicable in a recording run. It wrote the changed
figures into ``runs/signoff.csv``, which is committed with this record.
Every project script passed in the same run: both floorplan checks, the
scan shift of every chain with the cut chain and the three-chain run
failing, flat timing in both modes with its doubled-parasitics fault
failing, the SLVT share, the equivalence proofs of both final netlists, the
four-state reset check and the grant latency read from the netlist runs.

3. Figures
==========

The following table gives the main figures against the runs on the layout
of bffba6b (runs/bank_signoff_pass.rst, runs/top_signoff_pass.rst).

======================================  ==================  ==================
Figure                                  bffba6b             This run
======================================  ==================  ==================
Bank setup, SS                          +34.6 ps            +53.1 ps
Bank hold, FF                           +9.3 ps             +10.2 ps
Bank static drop                        0.42%               0.40%
Bank power on the workload              133.75 mW           133.91 mW
Bank mutants, all / control             29 of 30 / 20       30 of 30 / 20
Top setup, SS                           +8.0 ps             +39.1 ps
Top hold, FF                            +17.8 ps            +21.8 ps
Top static drop, VDD / VSS              1.32% / 1.54%       1.32% / 1.55%
Top power on the workload               1,080.1 mW          1,082 mW
Top mutants, all / control              27 of 30 / 20       28 of 30 / 20
Flat setup / FF hold, func              +24.2 / +8.1 ps     +41.2 / +7.5 ps
SLVT share, all cells                   6.6%                15.9%
Cells, bank / top (final netlists)      38,167 / 27,866     38,340 / 28,058
======================================  ==================  ==================

The repair stage changed both levels, as its reports say. At the bank it
added 215 hold buffers and resized 123 cells, which took hold from +8.7 to
+10.6 ps on its own extraction, and at the top it added 15 cells and resized
36, which took hold from +14.4 to +23.8 ps. The router left no marker at
either level. The bank's SLVT share rose from 6.4% to 16.8%: with the spare
cells in place, the repair at global routing took fewer cells back from
SLVT (1,632 threshold swaps against 8,693 before). The share of all cells
stays well under the specification's 28%, and the bank's leakage is
2.2 mW of its 133.9 mW.

4. Open Points
==============

- Top mutant 20 (the reset of egress 7's ``delivered`` flag stuck off)
  survives. It changes an output only after a reset shorter than the
  specification's eight-cycle minimum. This is a judgement by reading the
  RTL, backed by a scratch run of the mutant with a one-edge reset, not a
  proof. Mutant 13 is proved equal to the design from reset by
  ``make mutant-proofs``.
- The hand-off Liberty views leave out the timing exceptions that name
  -through or -to points.
- CI's parts take about an hour together, against the aim of 30 minutes.
  ``make ci`` itself was not run end to end.
