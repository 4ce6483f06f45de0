ECO material of earlier releases
================================

These files made the metal-only ECOs of releases 1.1 and 1.3 and are kept
for reference. Nothing in the build or in CI reads them, because the layouts
that they change are no longer built from this checkout. They run at commit
``009e38b`` (``make signoff THREADS=8``), where ``rev1.1`` and ``rev1.2``
stand in ``eco/`` and every other file stands at its path without the
leading ``eco/``.

.. list-table::
   :header-rows: 1

   * - Files
     - Change
   * - ``rev1.1``, ``flow/eco1.*``, ``scripts/eco_cone.py``,
       ``scripts/eco_design.py``, ``scripts/eco_map.py``
     - revision 1.1 as an ECO on release 1.0 (release 1.1)
   * - ``rev1.2``, ``flow/eco2*``, ``scripts/eco2_map.py``,
       ``scripts/eco_spare.py``, ``signoff/kcal_eco2.toml``,
       ``tests/cases/eco2``
     - revision 1.2 as a metal-only ECO on release 1.2 with spare cells
       (release 1.3)
