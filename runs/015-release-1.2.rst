Release 1.2
===========

Release 1.2 is commit ``a3b316a``, tag ``v1.2``. A clean clone of that commit
was made in an empty folder beside the checkout, with the lock visible beside it.
Both released parts were laid out there from an empty build folder with ``make
layout THREADS=4`` and ``make layout LEVEL=gien_prs_s6 THREADS=4`` side by side
(10 minutes 25 seconds), and then

::

    make signoff_levels THREADS=4 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

signed off the three levels one after the other: the five-stage part as
released in 1.1, the ECO level and the six-stage part. For the ECO level make
checked the release database's hash, applied the patches, synthesized the
patched copy and ran the ECO stage in the clone.

::

    SIGNOFF PASS gien_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gien_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gien_prs_s6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every report has the release flag set and nothing in ``not_run``. The record
check compared each level's figures with ``runs/signoff.csv`` and found all 21
equal for each (records 011, 014 and 010).

Routed DEFs
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 of the clone's ``final.def``
     - Compared with
   * - ``gien_prs``
     - ``dd84edf3f6cc7c46...``
     - release 1.1's, committed in ``eco/gien_prs_eco1/``: equal
   * - ``gien_prs_s6``
     - ``dadf0e381702a0a5...``
     - release 1.1's: equal
   * - ``gien_prs_eco1``
     - ``b3966d233f87d928...``
     - the layout of record 014: equal

Own scripts
-----------

Every own script of ``make signoff_levels`` passed on each level: the reset path
report, feed points, routed floorplan, SLVT share (0% of 56,181, 56,589 and
67,606 cells), chain report (6 of 6 each), scan shift (16 of 16 chains each),
four-state reset (RTL and three netlist seeds each), memory BIST on the netlist
and the STIL pattern (no mismatch). For the ECO level the chain report and
hand-off chains equal the release database's below their headers. The flow's
reset path report read -4.4 ps (five-stage), -4.9 ps (ECO) and +270.4 ps
(six-stage) at SS. In sign-off's capture mode at SS this path is the worst of
the five-stage part and of the ECO level (+9.1 and +8.3 ps); the six-stage part's
worst capture-mode path reads +30.1 ps.

The layouts took 10 minutes 25 seconds, and ``make signoff_levels`` 2 hours
54 minutes (00:57 to 03:51): the five-stage part's report was written after 43
minutes, the ECO level's, with its ECO stage and synthesis, 52 minutes later, and
the six-stage part's 77 minutes after that. Nothing else ran on the machine.

The timing, power and IR figures rest on the SRAMs' typical-only Liberty and the
specification's macro power, so they are estimates.
