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
