1.3 GHz grade: sign-off
=======================

First run
---------

The first whole run (``make signoff LEVEL=gien_prs_s6_fast SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12``, commit ``9f042b0`` with the layout of commit ``3a4c63b``, routed
DEF ``47a832dc...``) rebuilt the six-stage part to its release hash for the frozen
check and passed 22 checks, among them slack (72 of 72 items in four modes at SS,
TT and FF), frozen (ports, pins, pin order and outline equal to the six-stage DEF),
drc, lvs, equiv and rtl. It failed one::

    FAIL  electrical   21 of 25 items passed, 2842 s
            fail slew/func/SS: 17 pins over; worst u_output.out_vector[140]$_SDFF_PP0_/SE 0.3677 ns (at most 0.32), u_output.out_vector[73]$_SDFF_PP0_/SE 0.3676 ns (at most 0.32)

The same 17 pins failed in all four modes. ``net340``, from a ``BUFx2`` that setup
repair had put on the ``scan_en`` tree, fed 16 of ``out_vector``'s SE pins. The
flow never saw the slew, because every mode holds ``scan_en`` by case analysis and
the timer propagates no transition on a constant net, while sign-off judges slew
on every net. The run was stopped before its last checks (IR drop, clocks, the
constraint checks and the record) and the project's own scripts; its reset path
read +191.0 ps in the flow's timer. With 12 jobs it took up to 32 GB, which set the
release's lanes at four jobs each.

Fix
---

The grade's ECO stage (``flow/eco.tcl``) now lifts the case analysis on
``scan_en`` in the functional mode to count the limits, repairs them with
``repair_design`` and a 15% slew margin, and routes the touched nets
incrementally. Timing repair is left out when only limits broke, since a first
trial that ran it padded 720 narrowly met hold ends with 511 buffers. On the same
layout the stage found the 17 pins, resized 8 cells and added 6 buffers::

    Timing: 17 limits broken with scan_en free in the functional mode
    Timing: 0 limits broken with scan_en free in the functional mode, final

Setup stayed at +22.5 ps and hold at +9.2 ps in the flow's timer, and the router
ended with 0 violations. The routed DEF became ``d729af4c...`` (commit ``b78be32``).

Recorded run
------------

The recorded run went on a clean clone of ``b78be32`` beside the release runs of
the other levels (run record "Release 1.3"), with ``make signoff
LEVEL=gien_prs_s6_fast SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3``. Its first start in
a third lane of four jobs was stopped by the out-of-memory killer 18 minutes in;
the second, at three jobs, took 177 minutes and ended::

    SIGNOFF PASS gien_prs_s6_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own script passed: feed points (615 and 630), routed floorplan with the
spare checks, SLVT share (4.3% of 67,095 cells), chain report (6 of 6), scan shift
(16 of 16 chains), the four-state reset test, memory BIST on the netlist, the STIL
pattern (237 vectors, 0 mismatches) and the reset path (+191.0 ps in the flow's
timer). The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, estimates through the macros)
     - Six-stage part at 833.3 ps (record 010)
     - Grade at 769.2 ps
     - Expected in the specification
   * - Worst setup slack at SS (func, capture, mbist)
     - +30.1 ps
     - +24.2 ps
     - every class above zero
   * - Worst hold slack at FF
     - +8.8 ps
     - +8.4 ps
     -
   * - Power on the workload at SS
     - 94.9 mW
     - 102.0 mW (macros 55.1, leakage 1.9)
     - 102.8 mW (55.1, 1.9)
   * - Static IR drop, VDD and VSS
     - 1.33% and 1.21%
     - 1.49% (9.41 mV) and 1.44% (9.05 mV)
     - about 1.44% on VDD
   * - Worst slew, capacitance
     - 0.222 ns
     - 0.260 ns of 0.32, 13.05 fF of 23.04
     -
   * - Placed cells, synthesized cells
     - 67,606, 58,777
     - 67,795, 59,786 (spares counted apart by the project's scripts)
     -

.. image:: images/018-spares-placed.png
   :width: 640
   :alt: The grade's placed layout with the 70 spare clusters in magenta

The picture (``make spare_picture LEVEL=gien_prs_s6_fast``) shows the spare
clusters on the grid that this run signed off, in the logic around the middle of
the core. The frozen check found 0 changes to ports, pins, pin order and outline
against the six-stage part's routed DEF; its counts of cells added (5,578),
removed (5,389), moved and resized are the grade's own placement and are not
bounded.

.. image:: images/gien_prs_s6_fast_small.png
   :width: 640
   :alt: The grade's routed layout below the supply mesh

The routed layout below the supply mesh (``make routed_lower_picture
LEVEL=gien_prs_s6_fast``, routed DEF ``d729af4c...``).
