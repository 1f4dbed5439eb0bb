spare-2: spare cell ECO with unconnected spare supplies
=======================================================

This run completed the ECO with the fixes of run spare-1
(``make spare-route spare-tail``, 8 threads, on release 1.1's final database
of run exponent-3, 2026-12-23) and started sign-off of level
``acq_chip_spare`` on it (``-j 8 --record``). A first ``--only frozen`` run
failed as the plan had expected::

    FAIL  frozen       5 of 6 items passed, 48 s
            fail clock_tree: 24 changes: spare_bist_1_flop0 (added), spare_bist_1_flop1 (added), ...

``clock_tree`` counts the 24 spare flip-flops as added sinks although no
clock reaches them. ``flow/spare_frozen.py`` (``make spare-frozen``) now
writes them under ``except`` from the ECO's log, with their reason, and
``frozen`` then passed 7 of 7 items.

The whole sign-off run then failed on the supplies of the spare cells::

    FAIL  grid         10 of 11 items passed, 119 s
            fail pins: 480 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_bist_1_diode1/VDD, ...
    ERROR ir           0 of 1 items passed, 834 s
            error run: the current of spare_bist_1_diode1, spare_bist_1_diode0, spare_bist_1_inv1 and 237 more cannot be counted, since their supply pins are on no supply net

The script had marked each spare cell do-not-touch as it tied it, and
``global_connect`` skips a do-not-touch cell, so none of the 240 spare cells
got its VDD and VSS pins. Their rails abut the row's Metal1 rails, so the
layout was right and only the database's connections were missing. The
script now runs ``global_connect`` before it marks the spares, and stops if a
spare's supply pin is left on no net. The REVISION cells, which are not
marked, were connected.

Before it was stopped to sign off the fixed database (run spare-3), the run
gave these verdicts, which the fix does not touch: lock, design, size, bench,
placement, antenna, structure, crossings (17 of 17), equiv (6 of 6),
parasitics, electrical (28 of 28), corners, slack (60 of 60), macros,
exceptions, constrained, clocks, sdc, coverage, frozen, gatesim (18 of 18),
power, mutants, rtl and lvs (25 of 25) passed; routing failed on
``top_layer`` alone. drc was still running and has no verdict. The project
checks that need no sign-off folder passed on this database (check-trunk,
check-utilization 53.92%, check-top-layer, check-spares, check-revision,
scan-shift-sim, reset-xcheck and bist-netlist).
