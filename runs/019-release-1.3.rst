Release 1.3
===========

The release run began on a clean clone of commit ``b78be32`` (``git clone``, an
empty ``HOME``, every build folder empty). The layouts were made first at four
threads, the two parts side by side and then the ECO level and the grade, and
each routed DEF came out with its recorded hash::

    dd84edf3f6cc7c46387684a919638b94ec6b5fe135538dc834cc17cbb3665072  build/flow/final.def
    b3966d233f87d928998df0f31cf07e5056c98f46d9fdd655416a1bc6e45d037f  build/eco1/flow/final.def
    dadf0e381702a0a5b4e500b7efdd47f322bfdb3859de328ce51670753e9b23eb  build/s6/flow/final.def
    d729af4c4025a2c67e55a6fab57a8ef0ba6ad51075ae3e0a790c27fa34f6f718  build/s6_fast/flow/final.def

The five-stage and six-stage DEFs keep the hashes of releases 1.1 and 1.2, the
ECO level's that of release 1.2, and the grade's equals the one made in the
working build at the same commit.

Sign-off runs
-------------

The runs then went in three lanes of four jobs: the five-stage part and then the
ECO level with ``--release``, the six-stage part with ``--release``, and the
grade's first recorded run with ``--record``, since the grade had no recorded
figures yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Flags
     - Verdict
     - Record check
     - Own scripts
     - Time
   * - ``gien_prs``
     - ``--release``
     - SIGNOFF PASS, 29 checks
     - 21 of 21 figures within 2% of the record
     - all passed
     - 98 min
   * - ``gien_prs_s6``
     - ``--release``
     - SIGNOFF PASS, 29 checks
     - 21 of 21
     - all passed
     - 126 min
   * - ``gien_prs_eco1``
     - ``--release``, after ``gien_prs`` in its lane
     - SIGNOFF PASS, 30 checks
     - 21 of 21
     - all passed
     - 94 min

The grade's recorded run in the third lane was stopped by the machine's
out-of-memory killer 18 minutes in, when the three lanes together reached 48 GB
(``bash: line 5: 17512 Killed  signoff run signoff/gien_prs_s6_fast.toml -j 4
--record``, kernel: ``Out of memory: Killed process 17512 (python3)``, 10 GB
resident). It had passed lock, design, size, structure, placement, coverage, grid,
crossings, frozen, equiv, bench and lvs. It was started again in the same clone at
three jobs, first in line for the killer so that the release lanes stayed safe,
once the five-stage part's run had ended.

The three released levels thus passed the release bars on the clean clone of
``b78be32``. The grade's release run needed its recorded figures committed, which
commit ``b17b02b`` did.

Release run of all four levels at ``19adc4d``
---------------------------------------------

The release was then run whole on a new machine (15 cores, 48 GB, every cache
empty), from a clean clone of commit ``19adc4d`` with an empty ``HOME``::

    make signoff_levels SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 THREADS=4 \
        "SIGNOFF_LANES=gien_prs+gien_prs_eco1 gien_prs_s6_fast+gien_prs_s6"

The lanes are those of the Makefile with the grade ahead of the six-stage part in
its lane, so that the grade's verdict came first. The layouts took 24 minutes
(14:06 to 14:30), the two parts side by side and then the ECO level and the
grade, and the four routed DEFs came out with their recorded hashes::

    dd84edf3f6cc7c46387684a919638b94ec6b5fe135538dc834cc17cbb3665072  build/flow/final.def
    b3966d233f87d928998df0f31cf07e5056c98f46d9fdd655416a1bc6e45d037f  build/eco1/flow/final.def
    dadf0e381702a0a5b4e500b7efdd47f322bfdb3859de328ce51670753e9b23eb  build/s6/flow/final.def
    d729af4c4025a2c67e55a6fab57a8ef0ba6ad51075ae3e0a790c27fa34f6f718  build/s6_fast/flow/final.def

The grade's start, the six-stage DEF, was checked against its committed hash by
make before the grade's sign-off (``PASS: build/s6/flow/final.def has the
release's SHA-256 dadf0e381702a0a5``). The make ended with exit 0 at 18:29, 4 hours
23 minutes after it began, and the machine's used memory, sampled each minute,
peaked at 35.0 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with ``--release``
     - Record check
     - Worst setup and hold slack (estimates)
     - Own scripts
     - Sign-off time
   * - ``gien_prs``
     - SIGNOFF PASS, 29 checks
     - 21 of 21 figures within 2%
     - +9.1 ps, +8.8 ps
     - all passed
     - 85 min
   * - ``gien_prs_eco1``, after ``gien_prs``
     - SIGNOFF PASS, 30 checks
     - 21 of 21
     - +8.3 ps, +8.8 ps
     - all passed, the chains those of the release database
     - 93 min
   * - ``gien_prs_s6_fast``
     - SIGNOFF PASS, 30 checks (frozen 4 of 4)
     - 21 of 21
     - +24.2 ps at 769.2 ps, +8.4 ps
     - all passed
     - 113 min
   * - ``gien_prs_s6``, after the grade
     - SIGNOFF PASS, 29 checks
     - 21 of 21
     - +30.1 ps, +8.8 ps
     - all passed
     - 120 min

Every level's report has ``release: true`` and nothing under ``not_run``. The own
scripts were the feed points (350 and 340 points on the five-stage part and the
ECO level, 615 and 630 on the six-stage part and the grade), the routed
floorplan (all passed on each, the grade's spare grid, count and ties among them),
the SLVT share (0.0% on the three released levels, 4.3% of 67,095 cells on the
grade), the chain report (16 chains on each), the scan shift (16 of 16 on each), the
four-state reset test (2,187 samples, 0 failures, on the RTL and three seeds of the
netlist), the netlist BIST (BENCH PASS on each) and the STIL pattern (0 mismatches:
246 vectors on the three released levels, 237 on the grade, whose BIST wait is
shorter). The flow's timer read the capture-mode reset path at -4.4 ps on the
five-stage part, -4.9 ps on the ECO level, +191.0 ps on the grade and +270.4 ps on
the six-stage part; it reads this path about 13 ps lower than sign-off, whose capture
mode passed on every level.

The two lanes printed into one log, so the excerpts of the grade's run are taken
from its report (``build/signoff/gien_prs_s6_fast/report.json`` in the clone):
check, status, items and seconds, then the figures and the verdict line::

    frozen       pass     4 items  (ports, pins, pin_order, outline: 0 changes each)   711 s
    slack        pass    72 items                                                    3168 s
    electrical   pass    25 items                                                    3156 s
    exceptions   pass     3 items                                                    6768 s
    sdc          pass    40 items                                                    6779 s
    record       pass    21 items                                                       0 s
    ir           drop/VDD 1.4933 % (at most 2.4), 9.41 mV; drop/VSS 1.4371 % (at most 2.4), 9.05 mV
    figures: ... synth_cells=59786 ... power_mw=101.95 period_ns=0.7692 setup_slack_ns=0.024158 hold_slack_ns=0.00841 ...
    SIGNOFF PASS gien_prs_s6_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the other levels' verdicts::

    SIGNOFF PASS gien_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gien_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gien_prs_s6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's routed DEF is the one of its sign-off record, so its picture there
stands for this run:

.. image:: images/gien_prs_s6_fast_small.png
   :width: 640

Release 1.3 is commit ``19adc4d``, tagged ``v1.3``.

Found in the release run
~~~~~~~~~~~~~~~~~~~~~~~~

The netlist BIST script ran the bench at its default ``core_clk`` of 833.3 ps on
every level, the grade's included (``test bist, seed 1, core_clk period 0.8333 ns``
in the grade's log), where the README gave the grade's memory BIST at 769.2 ps. The
simulation has no delays, so the result does not depend on the period. Commit
``469ce46`` passes the design file's period to the bench; on the grade's final
netlist of this clone the bist run then passed at 0.7692 ns (``BENCH PASS``, 17 s).
Release 1.3 holds the script as it was.

CI beside the release run
~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``469ce46`` passed ``.ci/run`` in 32 minutes 33 seconds
while the six-stage part's sign-off ran beside it at five jobs, so the time is not
CI's own. Its early checks took 12 to 23 minutes each (the ECO level's 748 s on the
synthesized netlist, the five-stage part's 1,196 s, the six-stage part's 1,261 s of
exceptions audit, the grade's 1,388 s), nearly all in the exceptions audit, and the five-stage part's started 3 minutes after its
placement, while its bench and mutant runs held the jobs.

CI with its new order
~~~~~~~~~~~~~~~~~~~~~

Commit ``d32294e`` names each level's early checks first, so that make starts the
flow that they wait for before the rest, gives CI eight jobs, and runs the bench
checks under ``nice``. A clean clone of it passed ``.ci/run`` in 18 minutes 1
second (1,081 s, exit 0) with nothing else running, at four threads a level. Every
placed level reached detailed placement within 2.5 minutes; the early checks then
took 362 s on the ECO level's synthesized netlist and 846 to 919 s of exceptions
audit on the three placed levels, and they ended the run. The bench and mutant runs
took 736 to 773 s beside them.
