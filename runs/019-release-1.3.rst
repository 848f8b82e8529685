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
``b78be32``. The grade's release run, which needs its recorded figures committed,
had not run when this record was written, so release 1.3 is not tagged.
