repairs-tests: release 1.3's tests before and after the repair
==============================================================

Release 1.3 repairs two faults of release 1.2's RTL: a capture started right
after another one with ``clk_sample`` held stored its first sample two edges
late, and a SEARCH in the core cycle after a capture's end was refused with
ERROR.NO_CAPTURE alone. Three runs were added to the top-level bench in
eco/repairs/bench.patch, and the unit benches of the capture unit and of the
control logic were made to run on the patched copy (eco/repairs/tests.patch,
``make repair-unit``).

Causes and fixes
----------------

The capture request was a level that the core raised only after the
acknowledge of the previous capture had fallen. With ``clk_sample`` held at the
end of a capture, the sample domain never saw the request fall, so after the
restart two edges were spent bringing the old request down and two more
bringing the new one in. Release 1.3 puts a start toggle beside the request.
It flips one cycle before the request rises, and the packer restarts at
nibble 0 whenever it sees the toggle change. The request no longer waits for
the acknowledge.

The sequencer returned to IDLE one core cycle before the registered done
events set CAPTURE_VALID, SEARCH_DONE, BIST_DONE and BIST_PASS, and judged
ERROR.BUSY from the state. Release 1.3 holds each busy bit until its done bits
are set, and BUSY also counts the done events.

The first version of the patch failed three checks, each fixed before layout:

- The capture unit bench stored a stale word of an aborted capture as word 0
  (``capture after a one-cycle abort: word 0 d517ce018541c5a5 is none of the
  first samples after run rose``). The toggle was returned to the core from
  the synchronizer's output, which can change at the edge that completes a
  word of the aborted capture. It is now returned from the packer's copy, one
  edge later.
- The control bench read SEARCH_CYCLES one short (``got 0x00005ede, expected
  0x00005edf``), because the done event takes the count in the last busy
  cycle. The count now starts at 1.
- ``test=abort_restart`` failed on a capture started after a CAPTURE_RESET
  abort with ``clk_sample`` held (``capture 2 ended at edge 32751``). The
  capture reset clears ``run_seen`` while ``run`` is still high for a cycle,
  and the start toggle flipped for that false start and back for the real
  one. The toggle now keeps its own copy of ``run``.

A trial that judged ERROR.BUSY from the busy bits alone let synthesis re-encode
the sequencer's state register one-hot (ten flip-flops for four), which the
netlist patch could not match, so BUSY is judged from the state and the done
events.

Results
-------

Before: ``signoff run --only design,bench -j 3`` with the three new runs on a
copy with release 1.2's RTL and release 1.3's bench (all three fail)::

   fail run/test=capture_restart: FAIL gps_no_edge PEAK_MAG[0]: read 0x000221e7, expected 0x00022556
   fail run/test=search_at_end:   FAIL capture 6: ERROR 0x04, STATUS 0x00000002, IRQ_STATUS 0x00000009
                                  after a SEARCH at its end, expected ERROR 0x05 and no search, or the search started
                                  (captures 7 and 8 the same)
   fail run/test=abort_restart:   FAIL capture 2 ended at edge 32770 from its sample 0, expected 32768,
                                  the edge after sample 32767

``capture_restart`` fails 16 checks there: the peak list moves two delays
earlier, which is sample 0 at the fourth edge. ``search_at_end`` reads STATUS
0x00 for one cycle at the end of a capture on release 1.2 and never on release
1.3.

After, on commit ecb65f5 (``make repair-bench SIGNOFF_THREADS=4`` and ``make
repair-unit``)::

   PASS  bench        17 of 17 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 429 s
   pass all 93.333 % (at least 85), 28 of 30 caught
   pass control 85 % (at least 70), 17 of 20 caught
   PASS front benches; control: 2081 checks, 0 failures (Verilator and Icarus)

The bench has 12 runs, the most that sign-off allows. The three new runs take
about 2.3, 3.5 and 2.4 s of Verilator time, and all 12 about 29 s.

Mutants
-------

Survivors 24, 90, 99 and 107 are those of release 1.0's draw (runs/mutants.rst).
Survivor 17 is new: ``~active`` stuck at 0 in the logic of the capture request.
After a capture's last word ``run`` stays high for a cycle or two, so the
request rises again and stays high once the capture clock gate closes, and the
sample domain packs between captures. Nothing at the pins shows it, because
the next start restarts the packer on the toggle. The capture unit bench
catches it with a check of the request against the start toggle::

   FAIL 288000: request already high as the start toggle flipped
   FAIL 6377675000: still packing 230.1 ns after the capture stopped

Not run or not covered
----------------------

- Gate-level simulation of the new runs is part of release 1.3's sign-off run,
  not of these runs.
- ``search_at_end`` steps its SEARCH by a third of a core cycle, but in
  zero-delay simulation the three phases of a cycle give the same outcome, and
  the sweep stops at the first search that starts.
- ``abort_restart`` checks its first aborted capture (held at a word boundary)
  only through its end edge and the flags, and its second by a search.
- A capture aborted by CAPTURE_RESET and restarted with ``clk_sample`` held
  relies on the toggle and its copy of ``run`` keeping their state through the
  reset, which ``abort_restart`` checks at two hold points only.
