Record runs of the repaired five-stage part and its functional ECO
==================================================================

On a new machine with an empty build folder, ``make layout`` at four threads
rebuilt all five levels' final DEFs byte for byte at the hashes of record 022:
``eede7bd0`` (``gien_prs``), ``b545f43f`` (``gien_prs_eco1``), ``5a1ef3b3``
(``gien_prs_s6``), ``12894bec`` (``gien_prs_s6_fast``) and ``4b529647``
(``gien_prs_s6_fast_eco1``), at commit ``4648eb6``.

``make signoff LEVEL=... SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=4``, one
level after the other in one lane (11:37 to 14:28):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF (ps)
     - Shift setup SS (ps)
     - Power (mW, estimate)
     - IR drop VDD / VSS
   * - ``gien_prs``
     - SIGNOFF PASS, 28 checks; own scripts passed
     - +39.0 / +4.5
     - +3,444
     - 80.68
     - 1.48% / 1.57%
   * - ``gien_prs_eco1``
     - SIGNOFF PASS, 29 checks; own scripts passed
     - +39.1 / +5.1
     - not read
     - 80.68
     - not read

Excerpts of the five-stage part's run::

    PASS  crossings    14 of 14 items passed, 432 s
    PASS  slack        72 of 72 items passed, 2371 s
    setup/func/SS | 0.039019 ns (at least 0), g_stage[1].u_stage.u_table.u_sram_wide.u_ram/rd_out[1] to g_stage[1].u_stage.a_key[10]$_DFF_P_/D
    hold/func/FF | 0.004527 ns (at least 0), in_length[2] to u_ingress.input_length[2]$_DFF_P_/D
    setup/shift/SS | 3.444 ns (at least 0), scan_mode to g_stage[4].u_node.out_data_q[4]$_DFF_P_/D
    drop/VDD | 1.4786 % (at most 2.4), 9.31 mV at macro_clock_5_03344 (145.476, 140.13)
    mutants all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF PASS gien_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the ECO level's::

    SIGNOFF PASS gien_prs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power, IR drop and the macro paths remain estimates, as the reports' notes say
(empty macro views, typical-only macro timing).

Not done: the record runs of ``gien_prs_s6``, ``gien_prs_s6_fast`` and
``gien_prs_s6_fast_eco1``. Two of them were started at 14:18 and stopped a minute
later, since they could not end inside the session; their rows in
``runs/signoff.csv`` still hold the figures of the layouts before the crossing
repairs, so their record check will fail until they are run with ``--record``.

A clean clone of ``4648eb6`` passed ``.ci/run`` in 1,416 s.

.. image:: images/023-gien_prs-routed.png
   :alt: Routed layout of the repaired five-stage part
