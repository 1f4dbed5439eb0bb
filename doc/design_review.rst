Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: ordinary operation, limits and mode changes, and the
budgets. A second reading of the plan added cases 13 to 16. Each row gives the
failing case, its severity, the fix (or the reason for none), and the test or
run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Two points per word paired by plain index parity: a stage whose two
       points fall in one memory reads its second word a cycle late, and the
       write-back comes 9 cycles after the read, past the 8-cycle in-place
       bound.
     - serious
     - A word holds points ``k`` and ``k + 1024``. The memory is the parity of
       bits 0 to 9 and the address bits 1 to 9, so one read of both memories
       returns two whole butterflies. Read and write cycles alternate, and
       rounding sits in the last multiplier stage.
     - Assertion in the engine that every working-memory word is written back
       within 8 cycles of its read (12 in pass C). Engine unit bench equal to
       the model word for word over whole transforms. ``test=workload``.
   * - 2
     - Pass C sends four code products of one read through the one
       multiplier, so it is 12 cycles deep, not 8.
     - minor
     - The pass C turnaround is 12 cycles in the budget.
     - ``period_cycles`` of ``test=workload``.
   * - 3
     - A write frame ends with its last bit and ``spi_cs_n`` rises 20 ns
       later. If chip select resets the whole SPI domain, the held address,
       data and toggle return to reset before the core samples them, and the
       core writes reset values to address 0.
     - serious
     - Chip select clears only the bit counter and shift register. The held
       address and data and the toggles reset from ``rst_n`` alone.
     - ``test=registers``: back-to-back writes with ``spi_cs_n`` rising right
       after the last bit, then read back.
   * - 4
     - The SPI reset synchronizer is clocked by ``spi_sclk``, which is idle
       until the next frame, so the first two bits of the first frame after
       reset are lost.
     - serious
     - The SPI domain releases its reset without a synchronizer, because SCLK
       is idle while chip select is high. The interface specification gives
       100 ns from ``rst_n`` rising to ``spi_cs_n`` falling.
     - ``test=chip_reset``: ``rst_n`` in mid-frame, mid-capture, mid-search
       and mid-BIST, and chip select raised in mid-frame during a capture. The
       first frame after each reset is accepted.
   * - 5
     - Pass A wipes off samples ``n`` and ``n + 1024`` in one cycle, which
       takes two carrier lookups a cycle.
     - minor
     - Two lookup lanes in ``acq_wipeoff``, the second at the phase plus 1024
       steps.
     - Front-end unit bench against the model. ``period_cycles``.
   * - 6
     - ``A_CLK`` and ``A_BIST_CLK`` of one macro on different root gates, a
       false edge when ``A_BIST_EN`` changes during an access, and a BIST
       started during a capture that drops the buffer writes.
     - serious
     - One gated clock per wrapper drives both pins. ``A_MEN`` and
       ``A_BIST_MEN`` are low for one cycle on each side of the switch. BIST
       starts only while capture and search are idle.
     - Sign-off timing in mode ``bist``. ``test=bist``: BIST refused during a
       capture and a search, and passing on every macro, also on the final
       netlist.
   * - 7
     - At-speed BIST on all thirteen macros at once draws about 100 mW, above
       the combine pass that the grid is sized for.
     - serious
     - BIST tests one macro at a time, about 118,000 cycles. The power scripts
       report a correlation period, BIST and idle beside the combine pass, and
       the grid is sized for the largest.
     - Power, IR and EM scripts on the workload and BIST windows.
   * - 8
     - A BeiDou search for a GEO satellite (PRN 1 to 5, 59 to 63) fails,
       because their D2 message has no secondary code for a hypothesis to fit.
     - serious
     - BeiDou searches take PRN 6 to 58. Other PRNs are refused with
       ERROR.PRN.
     - ``test=beidou``: PRN 3 refused.
   * - 9
     - ``spi_miso`` drives the bus while deselected and fights another device.
     - minor
     - A tri-state pad that drives only while chip select is low.
     - ``test=registers``: MISO released while deselected.
   * - 10
     - Two macro columns need 2,240 to 2,280 um with 80 um channels, and 40 um
       channels do not route beside a stack of ten SRAMs.
     - serious
     - Two arrangements are placed, and the columns, with no overflow and
       better slow-corner timing, are kept. At RTL freeze the core is set to
       the 52% square of 2250.7 um with 60 um channels and a density limit
       at each channel's mouth.
     - Floorplan records in runs/, the floorplan check in CI.
   * - 11
     - The 1024x64 inputs need 0.85 to 1.05 ns of hold at the slow corner, up
       to 3,600 delay cells, which the plan did not count.
     - serious
     - Hold delay ahead of the fanout on shared buses, unused mask pins tied,
       about 700 cells counted.
     - Hold at the slow and fast corners after routing, in every mode.
   * - 12
     - The locked size figure of 62,000 cells is twice the estimate, so the
       size check would pass a netlist of 93,000 cells.
     - serious
     - Not taken. The locked figure is a ceiling. The design's size is held
       by counting cells at the first synthesis and setting
       ``DOPPLER_OUTPUTS`` to come nearest 31,000.
     - Cell count of the first synthesis in runs/.
   * - 13
     - A GPS capture without a data-bit edge (62.5% of captures) gives 25 of
       40 hypotheses the same largest magnitude. The reported alignment is a
       tie winner the host cannot recognize, and a plain list of the largest
       values fills with copies of one point.
     - serious
     - Only the best hypothesis of each delay enters the peak list. Ties go to
       the lower hypothesis, then the lower sub-bin. ALIGN_VALID is clear when
       the winning GPS pattern has no sign change.
     - ``test=no_edge``: entry 0 has alignment 0 and ALIGN_VALID clear, and
       no two entries share a delay.
   * - 14
     - The grid is signed off in the window of largest total power, the
       combine pass, in which WORK0 and WORK1 are gated. Their straps and vias
       then show almost no current, although passes B and D use both
       memories in two thirds of every search.
     - serious
     - One netlist simulation of ``test=workload`` and one of ``test=bist``
       count the toggles of the combine pass, passes B and D of period 1, the
       BIST of each of the 13 macros and idle. Each window gets its own power
       and static drop of both rails from the supply feed points, and the EM
       script takes the worst current of every strap, via and pad connection
       over all of them. Passes B and D draw 32.9 mW against 24.7 mW in the
       combine pass, so the correlation period is the peak load.
     - ``power-windows`` on run final: worst drop 0.38% per rail and worst
       element 30.5% of the LEF limit (a TopMetal2 VDD pad strap in pass B),
       both at 1.25 times the power (record power_windows in runs/). On run
       closure-2, with the pad straps split: passes B and D draw 32.5 and
       32.4 mW against 24.4 mW in the combine pass, worst drop 0.40% (VDD,
       pass B) and worst element 25.6% of the limit (a Metal1 VDD rail in
       pass B), in 17 windows (record closure-2 in runs/). On run
       closure-5: passes B and D draw 32.6 and 32.5 mW against 24.4 mW,
       worst drop 0.407% (VDD, pass B) and worst element 26.1% of the limit
       (a Metal1 row rail in the BIST of BANK4), in 17 windows (records
       closure-5_ir and closure-5_em in runs/). On run closure-6: passes B
       and D draw 32.5 and 32.4 mW against 24.4 mW, worst drop 0.401% (VDD,
       pass B) and worst element 25.5% of the limit (a Metal1 row rail in
       pass B), in 17 windows (records closure-6_ir and closure-6_em in
       runs/). Run closure-7 repeated these figures in every window
       (records closure-7_ir and closure-7_em in runs/).
   * - 15
     - Capture, search and BIST can overlap on the same memories. A search
       started 1 ms into a capture reads periods that are not yet written and
       completes with wrong peaks.
     - serious
     - The sequencer runs one of capture, search and BIST at a time and
       refuses any other start with ERROR.BUSY, leaving the running operation
       unchanged.
     - ``test=beidou``: SEARCH during a capture refused and the capture
       completes. ``test=bist``: starts refused during BIST and BIST refused
       during capture and search.
   * - 16
     - The sequencer belongs to neither partial reset, so an engine reset
       during a search leaves it waiting for a completion that never comes.
     - serious
     - The sequencer keeps separate capture and search state, each cleared by
       its own reset bit. Starts are refused while their target is in reset
       (ERROR.IN_RESET).
     - ``test=part_reset``: ENGINE_RESET in mid-search, CAPTURE_RESET in
       mid-capture, and the first command after each. ``test=beidou``
       captures and searches in the first frame after a CAPTURE_RESET and an
       ENGINE_RESET, and its peaks are checked against the model.

Release 1.1, search exponent ECO
--------------------------------

The ECO that adds SEARCH_EXPONENT and REVISION was reviewed against the
requirements, the plan and the released design, in five cases: a search and a
read, an ENGINE_RESET abort, a read during a search, ``rst_n``, and two
searches back to back. The RTL change held in all of them, since
``exponent_max`` holds ``E_max`` from the end of the exponent scan until the
next scan, and the start, done and reset events cannot fall in one cycle. The
findings concern the ECO's method and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The ECO's detailed route and antenna repair on the release database
       reroute trunk nets without their non-default rule and leave untouched
       ``clk_core`` nets open, as every repair pass of release 1.0 did. Ending
       at fill and GDS, routing opens and check-trunk would fail, with
       +0.054 ns of setup and +0.037 ns of hold to lose.
     - serious
     - The ECO ends with the release's own tail: the open-clock-net loop, the
       trunk widening, the open-net check, extraction with a last repair pass
       when slack is negative, then fill and GDS.
     - Run exponent-1: 11 clock nets open after the first route, 0 after the
       second; 0 of 55,654 nets open; sign-off ``routing`` opens and
       ``slack`` (setup +0.053 ns, hold +0.033 ns), check-trunk and
       check-clock on the ECO database; the clean release run exponent-3
       gave the same verdicts and figures.
   * - E2
     - Six new flip-flops on the SEARCH_CYCLES leaf take it from 5 to 8 sinks
       to 11 to 14, over the Liberty fanout of 8, and placed by their
       read-multiplexer loads they may lie outside the leaf's cluster.
     - serious
     - A leaf buffer of their own (``eco_exponent_clock``), a copy of a
       neighbour's leaf buffer on the same branch of the register file's gated
       clock, placed at the flip-flops' centre and listed under the
       ``[frozen]`` exceptions.
     - Runs exponent-1 and exponent-3: sign-off ``electrical`` and
       ``clocks``, check-clock.
   * - E3
     - Release 1.0 is not signed off, and the pending row
       ``acq_chip:routing:top_layer`` does not match the level
       ``acq_chip_eco``, so its 44 bond-pad ports would fail unlisted and the
       run would end SIGNOFF FAIL.
     - serious
     - Release 1.1 starts from the final database, not a signed-off one. The
       pending list has a 'tool:' row for ``acq_chip_eco:routing:top_layer``
       with check-top-layer standing in on the ECO database, and the README
       says whether release 1.1 is signed off.
     - Runs exponent-1 and exponent-3: sign-off OPEN on that row alone;
       check-top-layer on the ECO database. Exponent-3's release run ended
       SIGNOFF FAIL on that row alone.
   * - E4
     - After flat mapping the read-multiplexer nets keep no names, and the
       release's ECO renamed nets, so cones cannot be found or joined by net
       name.
     - minor
     - Cones are taken from the D pins of the changed read-data registers and
       the new flip-flops, and joined by driver instance and pin: registers by
       name (or, where synthesis renamed them, by their inputs), every other
       net by its simulated function.
     - Runs exponent-1 and exponent-3: sign-off ``equiv`` and ``rtl`` prove
       every point.
   * - E5
     - The database is filled and every cell locked, so the new cells have no
       free sites, and edits made before the incremental global route starts
       leave the edited nets without guides.
     - minor
     - The fillers are removed and the incremental global route is started
       before the edits. It ends, with the touched nets' wires destroyed,
       before the detailed route.
     - Run exponent-1 record (runs/exponent-1.rst).

Release 1.2, spare cells and a metal-programmable revision
----------------------------------------------------------

The plan for release 1.2 was reviewed against the requirements, the plan and
release 1.1 as built (its patch script, project checks and run records). The
utilization arithmetic (54% of 1,582,460 um2 leaves about 5,400 um2 above
release 1.1), the revision ties' fanout and the spare flip-flops' behaviour in
shift, BIST and reset held. The findings concern the ECO's method and the
checks that count flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Release 1.1's patch script evaluates tie cells by their Liberty
       function, so the revision ties would become constants again: only two
       read-data bits would change against 0x0101, the ties would be left
       without loads, and REVISION would stay folded while ``equiv`` and
       ``rtl`` still pass. Spare flip-flops as new registers would also stop
       that script.
     - serious
     - The spares are physical cells that the ECO script creates by name,
       outside any patch. The REVISION patch is written by hand and keeps the
       ties as opaque drivers. ``check-revision`` traces each REVISION
       read-data bit to a revision tie.
     - ``check-revision`` fails on release 1.1's database (no tie for any of
       the 16 bits) and passes on run spare-3's (0x0102); sign-off ``equiv``
       and ``rtl`` of run spare-3.
   * - S2
     - With opaque ties all 16 read-data inputs change, and copying cones at
       release 1.1's rate (about 38 gates a bit) adds about 600 cells and
       1,070 um2, over the goal of spares plus 60 and over the 54%
       utilization ceiling.
     - serious
     - One ``mux2`` a bit at the read-data register's D input, selected by a
       decode of a valid read of 0x0D, with the tie on its other input: 24
       cells with the ties. Twelve clusters instead of sixteen.
     - Run spare-3: sign-off ``frozen`` (cells added and removed against the
       goal of 300), ``check-utilization`` 53.92%.
   * - S3
     - ``check-clock`` compares all flip-flops with those that a clock
       reaches, so the spare flip-flops, clocks tied low, would show as
       flip-flops with no clock and fail it. The scan checks would count them
       as scan flops outside every chain.
     - serious
     - ``check-clock``, ``scan-shift-sim`` and the floorplan check of CI leave
       out ``spare_*`` flip-flops by name, print their number and hold it to
       ``SPARE_FLOPS``, which ``check-spares`` also counts against.
     - All three fail with ``SPARE_FLOPS=24`` on release 1.1's databases and
       pass on test inputs with two spares (tests/cases/scripts). On run
       spare-3, check-clock and scan-shift-sim find 24 each; the floorplan
       check runs in CI on release 1.0's placed database, with none.
   * - S4
     - A cluster is about 85 um of cells in a row. The central column is
       about 54% full, so legalizing a cluster with every other cell locked
       would scatter it, and ``check-spares`` would fail.
     - serious
     - The script ranks 46 x 38 um windows of each unit tile by their free
       sites and packs the cluster into the freest one that holds it and has
       a clock branch net with room nearby, widest cells into the smallest
       gaps that fit them. The spread limit is 50 um.
     - ``check-spares`` on run spare-3: 12 clusters, spreads of 41.8 to
       46.1 um, nearest branch net 19.6 to 84.2 um away.
   * - S5
     - A patch of the wrapper alone leaves release 1.1's bench expecting
       REVISION 0x0101 in three tests, so ``bench`` and ``gatesim`` fail.
     - minor
     - The patch set changes the bench's expected value to 0x0102 and the
       interface specification's register table. The model and the cases
       hold no REVISION value. The metal-only trial has a bench of its own
       that expects 0x0103.
     - Sign-off ``bench`` and ``gatesim`` of run spare-3; the bench with the
       RTL at 0x0101 fails in ``registers``, ``chip_reset`` and
       ``two_searches``.
   * - S6
     - The cluster's area was given as 314 um2. With four tie-low and one
       tie-high cells for fanouts of 8 it is about 321 um2.
     - minor
     - Figure corrected. The listed mix is 20 cells, which ``check-spares``
       measures at 321.1 um2 each.
     - ``check-spares`` and ``check-utilization`` on run spare-3.
   * - S7
     - ``frozen`` ``clock_tree`` counts an added flip-flop, so the spare
       flip-flops may fail it although no clock reaches them.
     - minor
     - ``flow/spare_frozen.py`` lists them under ``except`` with their
       reason.
     - Run spare-2: ``frozen`` failed on the 24 spare flip-flops before the
       list and passed after it; run spare-3.
