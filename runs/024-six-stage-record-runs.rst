Record runs of the repaired six-stage part, its grade and the grade's ECO
=========================================================================

On a new machine with an empty build folder, ``make layout`` at four threads
rebuilt all five levels' final DEFs at commit ``bb0041c``, each byte for byte at
its hash of record 022: ``eede7bd0`` (``gien_prs``), ``b545f43f``
(``gien_prs_eco1``), ``5a1ef3b3`` (``gien_prs_s6``), ``12894bec``
(``gien_prs_s6_fast``) and ``4b529647`` (``gien_prs_s6_fast_eco1``). The layouts
took 5 minutes each for the two parts and the grade and one to two minutes for
each ECO, with two layout runs side by side.

The sign-off runs then went in two lanes side by side, each level after its
layout, with ``make signoff LEVEL=... SIGNOFF_FLAGS=--record THREADS=4
SIGNOFF_JOBS=5``. ``gien_prs_s6`` ran from 16:48 to 17:35, ``gien_prs_s6_fast``
from 16:53 to 17:37 and ``gien_prs_s6_fast_eco1`` from 17:35 to 18:21, own scripts
included. The machine's free memory never fell below 6.7 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF (ps)
     - Shift setup SS (ps)
     - Power (mW, estimate)
     - IR drop VDD / VSS
   * - ``gien_prs_s6``
     - SIGNOFF PASS, 28 checks; own scripts passed
     - +31.7 / +7.6
     - +3,626
     - 95.13
     - 1.26% / 1.18%
   * - ``gien_prs_s6_fast``
     - SIGNOFF PASS, 29 checks; own scripts passed
     - +47.2 / +5.2
     - +3,418
     - 102.63
     - 1.49% / 1.33%
   * - ``gien_prs_s6_fast_eco1``
     - SIGNOFF PASS, 29 checks; own scripts passed
     - +46.9 / +5.2
     - +3,418
     - 102.64
     - 1.49% / 1.33%

Against the layouts before the repairs (records 010, 018 and 021), setup slack at
SS rose from +30.1 to +31.7 ps on the six-stage part, from +24.2 to +47.2 ps on
the grade and from +24.1 to +46.9 ps on its ECO. Hold slack at FF fell from +8.8
to +7.6 ps on the six-stage part, and from +8.4 and +8.3 to +5.2 ps on the grade
and its ECO. With the two added constraint files, the six-stage part's run counts
27 exceptions against 24 and 137,880 timed endpoints against 123,200.

Excerpts of the six-stage part's run::

    PASS  crossings  14 items, 196.6 s
    PASS  slack      72 items, 1264.5 s
    setup/func/SS | 0.031709 ns (at least 0), g_stage[0].u_stage.u_table.u_sram_wide.u_ram/rd_out[0] to g_stage[0].u_stage.a_key[12]$_DFF_P_/D
    hold/func/FF | 0.007601 ns (at least 0), u_output.g_align[0].g_delay.delay[1][19]$_DFF_P_/QN to g_stage[1].u_stage.a_window[417]$_DFF_P_/SI
    setup/shift/SS | 3.6256 ns (at least 0), scan_mode to g_stage[5].u_node.out_data_q[28]$_DFF_P_/D
    drop/VDD | 1.2637 % (at most 2.4), 7.96 mV at g_stage[4].u_stage.out_window[103]$_DFF_P_ (250.911, 29.43)
    drop/VSS | 1.1817 % (at most 2.4), 7.45 mV at g_stage[4].u_stage.out_window[103]$_DFF_P_ (250.911, 29.7)
    all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS gien_prs_s6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

of the grade's::

    setup/func/SS | 0.04721 ns (at least 0), g_stage[1].u_stage.a_length_byte[4]$_DFF_P_/QN to g_stage[1].u_stage.out_done$_DFF_P_/D
    hold/func/FF | 0.005188 ns (at least 0), ring_in_data[21] to u_node_0.out_data_q[21]$_DFF_P_/D
    branches | 99.471 % (at least 90), 188 of 189 covered; not .../prs_tap.sv:54 (cond_then)
    PASS  SLVT 5.6% of 68236 cells, ceiling 32%
    SIGNOFF PASS gien_prs_s6_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and of the grade's metal-only ECO::

    frozen base_layers | 0 changes
    cells_added | 0 (at most 0)
    nets_rerouted | 183 (at most 350)
    PASS: the chain report and hand-off chains of build/s6_fast_eco1/flow are those of build/s6_fast/flow
    PASS: the grade's STIL file, from the released package, fails the ECO level's IDCODE
    SIGNOFF PASS gien_prs_s6_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every level's status capture test passed in its own scripts: at a core reset
timed against a Capture-DR of MBIST_STATUS, each of 50 captures read 0x0006 or
0x0000.

Views and the five-stage levels
-------------------------------

``make views`` ran on each of the five layouts (about two minutes a level). Every
abstract's supply pin check passed, and the plain constraints timed every port as
the signed-off ones do, with a largest difference of 0.000 ps in every mode at SS
and FF. The integration notes take their layout figures from these views.

``make own_checks`` ran again on ``gien_prs`` and ``gien_prs_eco1`` (passed; SLVT
0.0% of 58,327 and of 58,732 cells, chains of 740 to 741 cells, longest hop 20.9
um), and ``signoff run signoff/gien_prs_eco1.toml --only ir`` read the ECO
level's drop, which record 023 had not: 1.48% on VDD and 1.56% on VSS. That run
is no sign-off. The other figures of the two five-stage levels are record 023's.

Not run here: release 1.4, and a whole ``make signoff_levels``. Power, IR drop
and the macro paths remain estimates, as the reports' notes say (empty macro
views, typical-only macro timing).

.. image:: images/024-gien_prs_s6-routed.png
   :alt: Routed layout of the repaired six-stage part
