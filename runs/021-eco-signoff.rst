Sign-off of the metal-only ECO level
====================================

The level's whole run went from a clean clone of ``5054cea`` with an empty build
folder and an empty home::

    make signoff LEVEL=gien_prs_s6_fast_eco1 SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=6

make synthesized the grade and built its layout from the frozen scripts (12
minutes), checked its routed DEF against ``d729af4c``, ran the ECO stage (77
seconds) and synthesized the patched copy as the equivalence reference. The ECO's
routed DEF came out as in record 020, SHA-256 ``8736875b``, and the stage printed
the same edit::

    PASS: build/s6_fast/flow/final.def has the release's SHA-256 d729af4c4025a2c6
    ECO: 71 spares used, 175 nets touched
    Timing: worst new setup path 107.1 ps, from u_core_reset.stage2_q$_DFF_P_/QN to u_output.out_vector[431]$_SDFF_PP0_/D
    Timing: worst new hold path 33.4 ps, from g_stage[4].u_stage.slice[65]$_SDFF_PP0_/QN to u_output.g_align[4].g_delay.delay[0][65]$_DFF_P_/D

The sign-off command took 82 minutes at six jobs and ended in SIGNOFF PASS::

    PASS  frozen       7 of 7 items passed, 658 s
    PASS  equiv        6 of 6 items passed, 531 s
    PASS  slack        72 of 72 items passed, 2624 s
    PASS  ir           2 of 2 items passed, 3618 s
    PASS  drc          3 of 3 items passed, 3770 s
    PASS  mutants      2 of 2 items passed, 3879 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS gien_prs_s6_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen items (ports, pins, pin order, outline, placement, clock tree and base
layers) each had 0 changes against the grade's routed DEF. The goals read
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 186 of at most 350. ``record`` wrote the level's 19 rows of
``runs/signoff.csv``. Antenna is not applicable for this kit, as for every level,
and the router's own antenna check found none (record 020).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, record 018
     - ECO level
   * - Worst setup slack, SS at 769.2 ps
     - +24.2 ps
     - +24.1 ps, ``g_stage[3]`` wide macro's read data to ``a_key[10]``
   * - Worst hold slack, FF
     - +8.4 ps
     - +8.3 ps, shift mode
   * - Power on the workload, SS
     - 101.95 mW
     - 101.96 mW
   * - Static drop, VDD and VSS
     - 1.49%, 1.44%
     - 1.49% (9.42 mV), 1.44% (9.06 mV), at ``g_stage[4].u_stage.a_tag[1]``
   * - Wire length
     - 714,139 um
     - 716,004 um
   * - Cells synthesized
     - 59,786
     - 59,774 (the patched RTL)
   * - Placed cells, cell area
     - 67,795, 10,578.8 um2
     - 67,795, 10,578.8 um2
   * - Line and branch coverage, mutants
     - 100%, 99.5%, 100% (release 1.3's run)
     - 100%, 99.5%, 100%
   * - Latency, throughput
     - 15 cycles, 1.000
     - 15 cycles, 1.000

Timing, power and drop rest on the SRAMs' typical-only Liberty, so they are
estimates. The one branch that no run covers, as on the grade in release 1.3's
run, is the TAP's step from Capture-DR straight to Exit1-DR (``prs_tap.sv``, line
56); the six-stage part's runs at 833.3 ps cover it. The rtl check noted the same four ``a_field_index[*][6]`` compare points
on random runs as every earlier level.

Own scripts
-----------

The own scripts ran after sign-off in the same make. All passed but one: the STIL
IDCODE catch stopped because it asked make for the grade's STIL file by a path
with ``flow/..`` in it, which matches no rule, and the clean build had no such file
yet. ``323df11`` names the file as its rule does. The clone was moved to
``323df11``, which changes only that rule, and ``make own_checks`` ran again on the
same layout in 2 minutes 40 seconds. Every script passed: feed points (615 and
630), the routed floorplan with 71 spares used and 629 left, SLVT 4.3%, the chain
report equal to the grade's, scan shift 16 of 16, the four-state reset with IDCODE
0x26A6_0001, the netlist BIST, the STIL pattern, the used-spare catch and the
STIL IDCODE catch::

    PASS  tap_idcode strobes 0x26A60001
    PASS  tap_idcode does not strobe 0x16A60001
    PASS: the grade's STIL file, from the released package, fails the ECO level's IDCODE

The level's layout picture is that of record 020, which the clean build drew again
byte for byte.

.. image:: images/020-spares-used.png
   :width: 640

CI
--

``.ci/run`` passed on a clean clone of ``432899a`` with the five levels side by
side in 20 minutes 42 seconds (1,242 s), on an otherwise idle machine. The ECO
level's checks (its early checks on the synthesized patched netlist, the patch
catch, the tag rule and tag image catches, and lock, design, bench, coverage and
mutants) ended at 824 s. The six-stage part's early checks ended last. Release
1.3's CI with four levels took 18 minutes 1 second (record 019).

Not run here: the release bars, which release 1.4's run will apply to all five
levels.
