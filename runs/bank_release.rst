.. ===========================================================================
.. bank_release.rst  Release bars of the bank
.. ===========================================================================

==========================
Release Run of the Bank
==========================

``signoff run -j 4 signoff/cgs_bank.toml --release`` was run on the bank of
the clean rebuild of commit 5bb28cd (runs/closure_rebuild.rst), right after
that rebuild's recording run, with the figures it had written into
``runs/signoff.csv``. It ran beside the top's whole run and took about 45
minutes.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS cgs_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every check of the whole run passed again, and ``record`` now compared the
bank's 35 figures with the recorded ones. The configuration lists no
``[[fault]]`` and no ``[[extra_bench]]``, so the release bars added nothing
that the whole run had left out. The top's release run was not made in
this session.
