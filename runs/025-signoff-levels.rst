Whole two-lane sign-off of every level from a clean clone
=========================================================

A clean clone of commit ``95496bd``, with an empty build folder and an empty
home, ran ``make signoff_levels THREADS=4 SIGNOFF_JOBS=5`` from 18:48 to 21:03,
the first whole run of that target since its sign-off runs went into two lanes.
It laid out the five levels in the target's order, each final DEF byte for byte
at its recorded hash (``eede7bd0``, ``b545f43f``, ``5a1ef3b3``, ``12894bec`` and
``4b529647``), and then signed off ``gien_prs``, ``gien_prs_eco1`` and
``gien_prs_s6`` in one lane and ``gien_prs_s6_fast`` and ``gien_prs_s6_fast_eco1``
in the other. The run had no ``--release`` and no ``--record``, so it is no
release, and each level's record check compared its figures with
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Record check
     - Setup SS / hold FF (ps)
     - Own scripts
   * - ``gien_prs``
     - SIGNOFF PASS, 28 checks
     - 21 of 21 figures
     - +39.0 / +4.5
     - passed
   * - ``gien_prs_eco1``
     - SIGNOFF PASS, 29 checks
     - 21 of 21 figures
     - +39.1 / +5.1
     - passed
   * - ``gien_prs_s6``
     - SIGNOFF PASS, 28 checks
     - 21 of 21 figures
     - +31.7 / +7.6
     - passed
   * - ``gien_prs_s6_fast``
     - SIGNOFF PASS, 29 checks
     - 21 of 21 figures
     - +47.2 / +5.2
     - passed
   * - ``gien_prs_s6_fast_eco1``
     - SIGNOFF PASS, 29 checks
     - 21 of 21 figures
     - +46.9 / +5.2
     - passed

Every figure equalled its recorded value, so the layouts and their sign-off
repeat exactly at four threads. The run also read the two five-stage levels'
coverage and mutant figures, which record 023 had not::

    gien_prs       lines | 100 % (at least 90), 360 of 360 covered
    gien_prs       branches | 100 % (at least 90), 189 of 189 covered
    gien_prs       all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    gien_prs       control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    gien_prs_eco1  lines | 100 % (at least 90), 360 of 360 covered
    gien_prs_eco1  branches | 100 % (at least 90), 189 of 189 covered
    gien_prs_eco1  all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    gien_prs_eco1  control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    gien_prs_eco1  cells_added/max | 405 (at most 450)
    gien_prs_eco1  nets_rerouted | 912 (at most 1620)
    SIGNOFF PASS gien_prs_s6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not judged: the lock check, which had no locked copy to compare with in the
clone's folder and reported "nothing was compared" (not applicable); the
``--record`` runs of records 023 and 024 passed it. The machine's free memory
never fell below 10.4 GB during the run. Not run: release 1.4.

A clean clone of ``95496bd`` also passed ``.ci/run`` in 641 s, before this run.

The layouts are those of record 024, byte for byte, so its picture shows this
run's six-stage layout:

.. image:: images/024-gien_prs_s6-routed.png
   :alt: Routed layout of the six-stage part, the same in this run
