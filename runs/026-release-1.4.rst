Release 1.4
===========

A clean clone of commit ``e257d8c`` (``git clone``, an empty ``HOME``, every build
folder empty) ran::

    make signoff_levels SIGNOFF_FLAGS=--release THREADS=4 SIGNOFF_JOBS=5

from 22:51 to 01:07 (2 hours 16 minutes). It laid out the five levels at four
threads, two at a time, and each routed DEF came out with its recorded hash::

    eede7bd0a01ea83b72fa1921f66f0ab49fa17efce522e8ebd4abac09082117bb  build/flow/final.def
    b545f43fea2c73d377cf41a21018118cb8f0e77329a04532758dafa00332f3fe  build/eco1/flow/final.def
    5a1ef3b3ca0c15c25851e0c1740e57ce2121615b38bf7d398d1f48aa24bf586e  build/s6/flow/final.def
    12894beccb3ed702620fbc6bf18a2e42e05dbaf88240696ddf4cbbc03364827e  build/s6_fast/flow/final.def
    4b529647cc6fb0809eb0e7370083bae7e1019216f11d0be9f9829f06f764eb96  build/s6_fast_eco1/flow/final.def

The sign-off runs then went in two lanes: ``gien_prs``, ``gien_prs_eco1`` and
``gien_prs_s6`` in one, ``gien_prs_s6_fast`` and ``gien_prs_s6_fast_eco1`` in the
other, each with the release bars. The machine's free memory never fell below
7.9 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Lock, record
     - Setup SS / hold FF (ps)
     - Power (mW, estimate)
     - Own scripts
   * - ``gien_prs``
     - SIGNOFF PASS, 29 checks
     - 3 of 3, 21 of 21
     - +39.0 / +4.5
     - 80.68
     - passed
   * - ``gien_prs_eco1``
     - SIGNOFF PASS, 30 checks
     - 3 of 3, 21 of 21
     - +39.1 / +5.1
     - 80.68
     - passed
   * - ``gien_prs_s6``
     - SIGNOFF PASS, 29 checks
     - 3 of 3, 21 of 21
     - +31.7 / +7.6
     - 95.13
     - passed
   * - ``gien_prs_s6_fast``
     - SIGNOFF PASS, 30 checks
     - 3 of 3, 21 of 21
     - +47.2 / +5.2
     - 102.63
     - passed
   * - ``gien_prs_s6_fast_eco1``
     - SIGNOFF PASS, 30 checks
     - 3 of 3, 21 of 21
     - +46.9 / +5.2
     - 102.64
     - passed

Every figure equalled its record, as in run 025. The lock check compared the
clone's 49 locked files, ``constraints/interfaces.sdc`` with its new comment lines
among them, and found none missing or changed; in run 025 it had had nothing to
compare. The own scripts now include ``make level_catches``, which refused the
other stage count in the STIL writer, the bench and the reset test on every level.

Excerpts of the run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gien_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gien_prs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gien_prs_s6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gien_prs_s6_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    gien_prs_s6_fast_eco1  frozen: ports, pins, pin_order, outline, placement, clock_tree, base_layers 0 changes
    gien_prs_s6_fast_eco1  cells_added 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 183 (at most 350)
    SIGNOFF PASS gien_prs_s6_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS: the stil run refused the netlist with 5 stages
    PASS: the bench run refused the netlist with 5 stages
    PASS: the reset test refused the netlist with 5 stages

Before the run, a clean clone of ``e257d8c`` passed ``.ci/run`` in 684 s.

Release 1.4 is commit ``e257d8c``, tagged ``v1.4``. Power, IR drop and the macro
paths remain estimates, as the reports' notes say (empty macro views,
typical-only macro timing).

The routed metal-only ECO level of the release clone, below the supply mesh
(``make routed_lower_picture LEVEL=gien_prs_s6_fast_eco1`` in the clone):

.. image:: images/026-gien_prs_s6_fast_eco1_small.png
   :alt: Routed layout of gien_prs_s6_fast_eco1 below M8, release 1.4
