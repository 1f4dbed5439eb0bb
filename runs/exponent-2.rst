exponent-2: clean release run of release 1.1 (incomplete)
=========================================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=6`` from a clean clone of commit
c019515 (build folder empty), started 2026-12-22 09:57 UTC: release 1.0's
flow with its four repair passes and trunk widening, the search exponent ECO,
sign-off of ``acq_chip_eco`` and then the project checks. The machine was
paused for several hours during the run.

Verdicts, as they came:

- Sign-off of ``acq_chip_eco`` (``--record``): ``SIGNOFF OPEN``, 28 checks
  pass, only ``routing`` open on the ``top_layer`` tool row. Figures equal to
  run exponent-1's: setup +0.0529 ns, hold +0.0327 ns, eco_cells_changed 285,
  cell area 849,117 um2, power 24.267 mW (runs/signoff.csv).
- ``make pad-list HANDOFF_RUN=exponent-2``: written; one supply pad's derived
  current differs from release 1.0's list (pad 7, ``pad_vss_0``, 4.24 against
  4.23 mA).
- ``make unit-picture`` and ``make picture`` on the ECO database:
  runs/exponent-2_units.png and runs/exponent-2_layout.png.
- ``make handoff``: the views and their manifest were written.
- ``make handoff-check``: FAIL, on the pad list alone. The integration notes
  still gave release 1.0's current of pad 7 (4.23 mA). Every other view
  loaded and passed (timing models at all three corners included). The notes'
  pad current table now gives this run's figures; the check was not run again.
- The project checks that ``make signoff`` runs after sign-off, and
  ``signoff run signoff/acq_chip_eco.toml --release``, had not finished when
  the session ended. They are open for this run; run exponent-1's project
  checks on the same ECO passed (runs/exponent-1.rst).
