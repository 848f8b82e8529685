Metal-only ECO on the 1.3 GHz grade
===================================

The ECO stage (``flow/metal_eco.tcl``) ran on release 1.3's routed grade with
``make metal_eco LEVEL=gien_prs_s6_fast_eco1 THREADS=4`` at ``5250929``. make first
rebuilt the grade's routed database from the frozen scripts at four threads and
compared its DEF with the hash committed in ``eco/gien_prs_s6_fast_eco1/``::

    PASS: build/s6_fast/flow/final.def has the release's SHA-256 d729af4c4025a2c6

That rebuild followed the change of ``flow/settings.tcl``, which now maps the ECO
level to the grade's settings, so it also shows that the change leaves the grade's
layout as released. The plan, its tables and the bounds (no cell added, removed,
resized or moved, at most 350 nets rerouted) were committed at ``5250929`` in the
specification's "Metal-only ECO on the 1.3 GHz grade" section, before this run.

Two plan runs stopped before the one that the specification's tables come from.
The first stopped at the first spare, because the router refuses to disconnect a
pin of a cell that carries ``dont_touch``, which the placement stage sets on every
spare cell and net. The stage now lifts the flag from each cell and net that it
edits and sets it again afterwards. The second stopped in the plan's report on a
call that nets do not have. Neither wrote a database. The first layout call after
the ECO drew the five-stage ECO's picture, since make read the stage's name before
it was set, and stopped on "no new cells"; the name is now set with the level.

The edit
--------

The stage indexes the registers by their RTL names and the 700 spares by cluster
and kind, checks that every spare is still on its tie, and picks each spare as the
nearest free cell of its kind. It lifts ``dont_touch`` from the spares and nets
that it edits and sets it again afterwards::

    ECO: stage 1, spare_4_1_nand0, spare_4_1_nand1, spare_4_1_nor0, spare_4_1_inv0, spare_4_1_buf0 for error, tag gates spare_4_0_ao0, spare_5_0_nor0, spare_5_3_and0, spare_4_0_nor0, spare_5_0_nor1, spare_4_0_nor1, spare_5_0_ao0, spare_4_0_and0
    ...
    ECO: stage 6, spare_19_0_nand1, spare_19_0_nand0, spare_19_0_nor0, spare_19_0_inv0, spare_19_0_buf0 for error, spare_19_0_ao0 joins it to the clear term of out_vector's eight tag gates
    ECO: IDCODE, _068139_ now loads bit 29 with the captured 1, _068140_ bit 28 with the captured 0
    ECO: 71 spares used, 175 nets touched
    ECO: 0 antenna violations
    Timing: after the ECO, worst setup 22.5 ps, hold 9.1 ps, 0 limits broken
    Timing: worst new setup path 107.1 ps, from u_core_reset.stage2_q$_DFF_P_/QN to u_output.out_vector[431]$_SDFF_PP0_/D
    Timing: worst new hold path 33.4 ps, from g_stage[4].u_stage.slice[65]$_SDFF_PP0_/QN to u_output.g_align[4].g_delay.delay[0][65]$_DFF_P_/D

Of the 40 tag gates of stages 1 to 5, 16 are NOR2 gates on the inverted tag, 12
AO22 gates wired as an OR in front of the tag's inverter and 12 AND2 gates in front
of D. The two bits of stage 3 that reach their delay register through a hold
buffer took AND2 gates, which keep the buffer. The router laid the 175 touched
nets again in four iterations (11, 2, 1 and then no violations) and check_antennas
found none, so the stage needed no antenna mend. The whole stage took 1 minute
22 seconds.

.. image:: images/020-spares-used.png
   :width: 640

The picture shows the final layout's spare cells, the 71 used ones and their 18
clusters framed in green, the 629 left in magenta. Ten of the used clusters stand
in the lowest row, beside most of the tag registers and first delay registers,
four in the row above, which hold the error logic of stages 1, 2, 3 and 5, and
four in the third and fourth rows, for stage 4's error logic and the few tag bits
placed higher up.

Before and after
----------------

The flow's timer read the grade's extracted parasitics before the edit and the
ECO's own extraction after it, in the functional and shift modes at SS and FF.
The sign-off figures are in the level's sign-off record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (release 1.3)
     - ECO
   * - Worst setup slack, flow's timer
     - +22.5 ps
     - +22.5 ps
   * - Worst hold slack, flow's timer
     - +9.2 ps
     - +9.1 ps
   * - Slew, capacitance and fanout limits broken
     - 0
     - 0
   * - Worst new path, setup at SS
     - planned +47.4 ps (estimated wires)
     - +107.1 ps
   * - Worst new path, hold at FF
     - planned +32.1 ps
     - +33.4 ps
   * - New nets, length
     - planned up to 76.1 um
     - 1,134.8 um in all, up to 76.8 um (stage 1's "no error")
   * - Spare cells free
     - 700
     - 629
   * - Nets rerouted (sign-off's ``frozen``)
     - bound 350
     - 186, the 175 of the edit and 11 neighbours
   * - Cells added, removed, resized, moved
     - bound 0
     - 0, 0, 0, 0
   * - Routed DEF SHA-256
     - ``d729af4c``
     - ``8736875b``

The planned setup slack of the last stage's clear path was pessimistic, because
the plan's estimate replaces every wire of the design, not only the new ones.

First checks
------------

A partial sign-off run, ``signoff run signoff/gien_prs_s6_fast_eco1.toml --only
frozen,equiv,rtl -j 4``, gave::

    PASS  equiv        6 of 6 items passed, 291 s
    PASS  frozen       7 of 7 items passed, 385 s
    note: not a full proof: 4 of 45361 compare points rest on 20000 random cycles (g_stage[0].u_stage.a_field_index[0][6], ...)

The frozen check compared ports, pins, pin order, outline, placement, clock tree
and base layers with the grade's routed DEF, and ``equiv`` proved the ECO netlist
equal to the patched RTL's netlist, scan held off. The rtl check passed with the
same four points on random runs as every level before. The level's own scripts
passed on this database in 2 minutes 46 seconds (``make own_checks``): feed
points, the routed floorplan with 71 spares used and 629 left, SLVT 4.3% of 67,095
cells, chains equal to the grade's, scan shift 16 of 16, the four-state reset with
IDCODE 0x26A6_0001 expected, the netlist BIST, the STIL pattern, and the catches of
a used spare left on its tie and of the STIL IDCODE.

The four released levels were then rebuilt in this build folder with the scripts
of ``5054cea`` (the five-stage part and the six-stage part side by side, then the
five-stage ECO), since ``flow/settings.tcl`` and the ECO rules of the makefiles
changed. Every routed DEF kept its recorded SHA-256: ``dd84edf3`` (five-stage),
``b3966d23`` (ECO of release 1.2), ``dadf0e38`` (six-stage) and ``d729af4c``
(grade). ``make views LEVEL=gien_prs_s6_fast_eco1`` wrote the hand-off views from
the ECO database in 6 minutes 15 seconds; the abstract's pin check passed 20 of 20
and the plain constraints timed every port as the signed-off ones in all four
modes at SS and FF.

Not run here: the rest of sign-off, which the level's recorded run covers.
