closure-3: the clean-checkout run with the clock trim
=====================================================

This run rebuilt every stage from an empty build folder: a clone of the
repository in /tmp/clean, ``build`` a link to an empty folder, ``make finish``
on commit bebb4dd from 04:03 UTC, then ``make signoff`` from 04:58 UTC. Threads
were 8 for the flow and ``-j 8`` for sign-off.

The checkout moved forward while the run went on, and the record names each
part:

- synthesis to the finish stage on commit bebb4dd (the flow of run closure-2
  with the pad-strap step that keeps TopVia2 out of every bond pad, fef22b5,
  and the RC scaling of the ECO's extraction, ffb8f33);
- ECO pass 1 on commit 92e1e6c, which adds the clock trim, takes bus nets into
  the long-net drivers, runs ``repair_timing`` without buffer removal and runs
  three passes;
- ECO pass 2 on commit 09c5318 (a late leaf may take its input up to three
  buffers higher);
- ECO pass 3 first on commit a9411cc, where it stopped with ``EST-0104`` in the
  trim's first insertion after a pin move, and ``make signoff`` stopped with it
  at 06:35 UTC; then ``make eco ECO_START=3`` from 06:36 UTC on commit 4f5ba45,
  which moves pins after the insertions, estimates again, and no longer ends
  the trim's late loop at a sink that an edit above it had already moved;
- the trunk widening, the open-net check, the final views, sign-off and the
  project checks as given below.

PLACEHOLDER-REST
