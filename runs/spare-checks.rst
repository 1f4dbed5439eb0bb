spare-checks: the release 1.2 checks on bad inputs
==================================================

Every check that release 1.2 adds or changes was run once on an input that it
must reject, on 2026-12-23, besides its passing run on run spare-3's database.

check-spares and check-revision
-------------------------------

On release 1.1's final database (run exponent-3), which has no spares and a
REVISION folded to constants, both fail::

    check_spares: miss 0 spare clusters, not 12
    check_spares: miss 0 spare flip-flops, not 24
    check_spares: FAIL, 2 misses in 0 spare clusters

    check_revision: 0 of 4 revision ties found
    check_revision: bit 0: no revision tie in 131 cells of the D cone   (and the other 15 bits)
    check_revision: REVISION reads 0x0000 from the ties, 0x0102 expected
    check_revision: FAIL, 21 misses in the REVISION trace

tests/cases/scripts/spare_cluster_cases.tcl builds test databases from that
database with three clusters and a REVISION patch, one good and the others
each with one fault. Each bad one fails for its own reason alone:

.. list-table::
   :header-rows: 1

   * - Case
     - check-spares
     - check-revision
   * - good
     - PASS, 3 clusters of 60 cells
     - PASS, 0x0102
   * - untied
     - ``miss spare_regs_1: nand0/A is not on a tie of its cluster``
     - PASS
   * - flop_level
     - ``miss spare_regs_1: flop0/D is tied high, not low``
     - PASS
   * - loaded
     - ``miss spare_combiner_1: nor0/Y drives probe_net, which has a load``
     - PASS
   * - loose
     - ``miss spare_capture_1: xor is PLACED, not fixed``
     - PASS
   * - spread
     - ``miss spare_combiner_1: cells spread over 125.1 um, limit 50 um``
     - PASS
   * - far
     - ``miss spare_capture_1: no clock branch net with fewer than 8 loads within 100 um``
     - PASS
   * - revision_value
     - PASS
     - ``miss REVISION 0x0106, not 0x0102``
   * - revision_folded
     - PASS
     - ``miss bit 5 reaches no revision tie``

   * - revision_fanout
     - not run
     - ``miss u_core.u_regs.u_revision.tie_low_0 drives 13 inputs, limit 8``
   * - revision_two_ties
     - not run
     - ``miss bit 4 reaches 2 revision ties``
   * - revision_inverted
     - not run
     - ``miss REVISION 0x0100, not 0x0102``

The last three cases came later (2026-12-23, after release 1.2's commit
4de0b06), with the same script on release 1.1's final database (run
exponent-3)::

    SPARE_CASES_SOURCE=<release 1.1 6_final.odb> SPARE_CASES_OUTPUT=<folder> \
      openroad -threads 1 -no_init -exit tests/cases/scripts/spare_cluster_cases.tcl
    REVISION_ODB=<folder>/CASE.odb REVISION_VALUE=0x0102 \
      openroad -threads 2 -no_init -exit signoff/scripts/check_revision.tcl

``revision_fanout`` moves six more low bits onto ``tie_low_0`` (13 inputs);
``revision_two_ties`` reads bit 4 through an and2 of ``tie_low_0`` and
``tie_high_1`` (the value stays 0x0102, so only the second tie fails it);
``revision_inverted`` reads bit 1 through an inverter on its tie-high.
check-revision as release 1.2's commit 4de0b06 has it passed the inverted case
(``bit 1: path from the tie passes 1 inverting cells``, then PASS with
0x0102): it read each bit's value from the tie's type alone. The check now
inverts the level once for each inverting cell on the path and fails the case
with 0x0100. The changed check still passes the good case, run spare-3's
database (0x0102) and the metal-only trial's database (0x0103). The earlier
cases gave the same verdicts and lines as before. check-spares was run on the
new copies of the good and untied cases only (PASS, and the same miss as
before).

Spare flip-flops in the flip-flop counts
----------------------------------------

With ``SPARE_FLOPS=24`` on release 1.1's database and netlist and on release
1.0's placed database (no spares), all three checks fail::

    check_clock: found 0 spare flip-flops, SPARE_FLOPS gives 24
    scan_shift_sim: FAIL, found 0 spare flip-flops, SPARE_FLOPS gives 24
    FAIL: 0 spare flops (spare_*) left out of the chains, 24 expected

tests/cases/scripts/spare_flops.tcl and spare_flops_netlist.sh add two spare
flip-flops to copies of those inputs. All three pass with ``SPARE_FLOPS=2``
and fail with 0, and the checks as release 1.1 had them fail on the copies
(``check_clock: 2 flip-flops have no clock``, ``FAIL: 15 chains hold all
5041 scan flops (5039)``). A spare flip-flop whose clock is moved onto a leaf
net fails check-clock (``1 spare flip-flops are reached by a clock``).

Frozen exceptions and the trial bench
-------------------------------------

``flow/spare_frozen.py`` on a log with no cluster lines stops::

    spare frozen: FAIL, /tmp/s13/badlog lists 0 clusters and no removed-gate line

The metal-only trial's bench fails on release 1.2's netlist, which reads
0x0102 (runs/revision_trial.rst)::

    REVISION read 0x00000102, expected 0x00000103

The release 1.2 bench with the RTL set to 0x0101 fails in ``registers``,
``chip_reset`` and ``two_searches``::

    FAIL REVISION after reset: register 0x0d reads 0x00000101, expected 0x00000102 under mask 0xffffffff
