ECO level sign-off
==================

``make signoff LEVEL=gien_prs_eco1 THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
ran in the project's checkout at commit ``2299959``. make checked the rebuilt
release database's hash, applied the three patches, synthesized the patched copy
(48,102 cells, the equivalence reference), reused the ECO layout of record 013,
and ran the reset path report, the sign-off command and the own scripts. The
whole make took 54 minutes.

::

    SIGNOFF PASS gien_prs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote the level's 19 figures to ``runs/signoff.csv`` and
compared none, since the level had no rows before.

Frozen figures and goals
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Bound (specification, "ECO bounds")
   * - ports, pins, pin_order, outline, placement, clock_tree
     - 0 changes each
     - unchanged
   * - ``cells_added``
     - 408
     - 365 to 450
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - not bounded
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 850
     - at most 1,620

The 850 rerouted nets are the 788 of the edit and 62 neighbours that the router
moved. The [frozen] table lists no exception. A first partial run with
``except = ["FILLER*"]`` failed on that entry, which matched no change: the
check did not count the fillers that the stage removed and put back.

Equivalence and bench
---------------------

``equiv`` proved the ECO netlist equal to the patched RTL's netlist: 11,887 of
11,887 register next states, 413 of 413 outputs and 1,070 of 1,070 macro inputs,
with scan held off. ``rtl`` compared it with the patched RTL and notes that 4 of
37,128 compare points (``g_stage[0].u_stage.a_field_index[*][6]``) rest on 64
random runs of 20,000 cycles with no difference, not on a full proof. The
patched bench (12 runs, ``error_slices`` in place of ``errors``) passed on the
RTL, and on the synthesized and final netlists from three random starts and from
all ones (``gatesim`` 24 of 24). Coverage was 348 of 348 lines and 183 of 183
branches, and the mutants 30 of 30 and 20 of 20. No mutant of the draw landed on
the new gates; the bench's ``error_slices`` run fails the released RTL on every
one of its 20 error cases (``make eco_bench_catches``, in CI).

Timing before and after
-----------------------

Sign-off's worst slack in ps, release 1.1's five-stage run (record 012) against
this run:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, functional and mbist
     - +26.6 to +26.1
     - +199.6 to +200.2
     - +262.7 to +263.0
   * - Setup, capture
     - +9.1 to +8.3
     - +199.6 to +200.2
     - +262.7 to +263.0
   * - Setup, shift
     - +4,699.9 to +4,698.4
     - +4,782.8 to +4,783.5
     - +4,831.4 to +4,831.8
   * - Hold, every mode
     - +22.7 to +22.6
     - +17.0 to +17.1
     - +8.8 to +8.8
   * - Output setup, functional
     - +108.3 to +109.9
     - +248.1 to +247.5
     - +321.3 to +321.1
   * - Output hold, functional
     - +127.8 to +127.8
     - +81.4 to +80.7
     - +52.5 to +52.1

The worst path of each corner is the one of the release: the macro read path
into stage 5's length byte (functional setup at SS), the reset pin into the
memory BIST controller (capture setup at SS) and an ingress window bit's scan
path (hold at FF). None of the new paths is among them. The capture-mode reset
path lost 0.8 ps, and the flow's ``make reset_path`` read it at -4.9 ps against
-4.4 ps on the release layout, since the flow's timer reads this path about
13 ps low (the specification's "Reset path in capture mode" section).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (record 012)
     - This run
   * - Power on the workload, SS
     - 80.74 mW
     - 80.74 mW
   * - Static IR drop, VDD and VSS
     - 1.55%, 1.56%
     - 1.55%, 1.56%
   * - Placed cells
     - 56,181
     - 56,589
   * - Utilization
     - 49.88%
     - 49.97%
   * - Wire length
     - 660,088 um
     - 663,164 um
   * - Clock latency at SS, core_clk
     - 281.6 ps
     - 281.7 ps
   * - Port skew at SS, core_clk
     - 10.2 ps
     - 10.4 ps

Routing, DRC and LVS are clean (routing 6 of 6 with 0 violations, drc 3 of 3,
lvs 7 of 7), as are slew and capacitance (25 of 25 items).

Own scripts
-----------

Feed points (350 and 340), routed floorplan (49.97% after routing), SLVT share
(0% of 56,589 cells), chain report (6 of 6), the chain comparison with the
release (the chain report and hand-off chains unchanged below their headers),
scan shift (16 of 16 chains), four-state reset (RTL and three netlist seeds) and
the STIL pattern (246 vectors, no mismatch) passed in this make. The memory BIST
run on the netlist failed in it::

    slice 5 got 000000000000000000 model 0d000000fa7463fe70
    FATAL: .../tb/gien_prs_tb.sv:365: BENCH FAIL: 10 errors in test bist

The script compiled the released bench and model from ``tb/``, which still
expect a failing stage's slice, against the ECO netlist, which empties it. At
commit ``ac91568`` the script takes the bench from the level's own copy
(``--root``); ``make netlist_bist LEVEL=gien_prs_eco1`` then passed on the same
netlist (BENCH PASS), and the five-stage part's run still passes. The failed run
also shows the released bench refusing the ECO netlist.

The timing, power and IR figures rest on the SRAMs' typical-only Liberty and the
specification's macro power, so they are estimates.
