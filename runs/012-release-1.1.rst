Release 1.1
===========

Release 1.1 is commit ``e6ad13d``, tag ``v1.1``. A clean clone of the project was
made in an empty folder beside the checkout at commit ``53556d8``, and both parts
were laid out there from an empty build folder with ``make layout THREADS=4`` and
``make layout LEVEL=gien_prs_s6 THREADS=4``, side by side. The clone was then
fast-forwarded to ``e6ad13d``, whose two commits change only documents, run
records and ``runs/signoff.csv``, so make found both layouts up to date, and

::

    make signoff_levels THREADS=4 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

ran each part's reset path report, the sign-off command with the release bars
and the project's own scripts, the five-stage part first. A first start was
stopped after a minute, because the clone's folder had no lock beside it and the
lock check read N/A; with the lock made visible beside the clone, the run
started again from the beginning.

::

    SIGNOFF PASS gien_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gien_prs_s6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports have the release flag set and nothing in ``not_run``. The record
check compared each part's figures with ``runs/signoff.csv`` and found all 21
equal for each part (records 011 and 010). The five-stage run took 43 minutes and
the six-stage run 80, the last while a CI run shared the machine. Every own
script of ``make signoff_levels`` passed for both parts: feed points, routed
floorplan, SLVT share (0% of 56,181 and of 67,606 cells), chain report (6 of 6
each), scan shift (16 of 16 chains each), four-state reset (RTL and three netlist
seeds each), memory BIST on the netlist, and the STIL pattern (no mismatch).

Both routed DEFs of the clone are byte-identical to the recorded ones: the
five-stage part's to release 1.0's, and the six-stage part's to that of record
010. Clean clones also ran ``.ci/run`` with an empty HOME at four threads a part,
both parts' flows side by side: at commit ``6199ab5`` it passed in 20 minutes 37
seconds alone on the machine, and at commit ``3f9c561``, which adds the routed
floorplan catch after the release, in 23 minutes 30 seconds beside this release
run.

The timing, power and IR figures rest on the SRAMs' typical-only Liberty and the
specification's macro power, so they are estimates.
