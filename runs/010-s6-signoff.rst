Six-stage sign-off
==================

The six-stage part was laid out by ``make layout LEVEL=gien_prs_s6 THREADS=4``
with the flow of commit ``c68f1ea`` (the layout of every later commit is the
same, since no later commit changes the flow's stages) and signed off twice: a
first whole run at commit ``c19179c`` (``make signoff LEVEL=gien_prs_s6
SIGNOFF_JOBS=8``), and the recorded run at commit ``fac473e`` described under
`Recorded run`_.

Layout
------

The first layout passed the floorplan check after two stitching fixes (a cell on
a halo's edge, and a synchronizer's second stage traded 60 um away). Global
routing overflowed 11,950 tracks in its first pass and ended at zero (record
009 on the M6 trial). Timing in the flow's own reports at SS and FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
   * - Detailed placement, ideal clocks
     - +16.5
     - not judged
   * - Clock trees, after repair
     - +29.9
     - +8.6
   * - Global route, after repair
     - +23.8
     - +8.6
   * - Detailed route and ECO
     - +21.8
     - +9.0

The capture-mode reset path into the memory BIST controller
(``make reset_path LEVEL=gien_prs_s6``) read +270.4 ps at SS in the flow's
timer, 543.1 ps of arrival over 179 um, against +9.1 ps in the five-stage part's
sign-off. Sign-off's capture mode at SS reports the worst path from
``core_rst_n`` at +203.4 ps (to ``g_stage[4].u_stage.out_valid``), so the budget
of the specification's "Reset path in capture mode" section holds with no fence.

First whole run
---------------

::

    SIGNOFF FAIL gien_prs_s6 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the record, which found no row of the six-stage part in
``runs/signoff.csv``, as expected before its first run with ``--record``. The
mutants check passed with 30 of 30 and 19 of 20 control mutants; the survivor
(a ring node that passes on the data words of a message that met its response)
led to a new check in the ring load run, after which 20 of 20 were caught on
both parts. Every own script of ``make signoff`` passed. The run took 79
minutes at eight jobs, of which the constraint audits, which started late,
took the last 17.

Recorded run
------------

``make signoff LEVEL=gien_prs_s6 THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
ran in the project's checkout at commit ``fac473e``, with the bench's new ring
overrun and fail bit checks (twelve runs). The layout was up to date, so no stage
ran. It took about 68 minutes, the last 23 in the constraint audits.

::

    SIGNOFF PASS gien_prs_s6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the part's 19 figures into ``runs/signoff.csv``. Mutants
were caught 30 of 30 and 20 of 20, the gate-level runs passed 24 of 24, and the
power read 94.88 mW against 94.86 in the first run (the new ``bist_fault`` run
leaves the workload run as it was); every other figure, the slacks and the drop
included, equals the first run's. Every own script of ``make signoff`` passed:
feed points (615 and 630), routed floorplan, SLVT share, chain report (6 of 6),
scan shift (16 of 16 chains of 905 cells, 2,715 cycles), four-state reset (RTL and
three netlist seeds, IDCODE ``16A6_0001``), memory BIST on the netlist with the
STIL file's TAP sequences, and the STIL pattern (238 strobes, no mismatch).

Timing of every mode and corner
-------------------------------

Worst paths of both whole runs, which agree (``slack`` check, the macros' typical-only
Liberty with 10% derate, so estimates). The capture and memory BIST modes time
the same paths as the functional mode here, since their case analysis changes
none of the worst ones. Shift times its scan paths at 10 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ps) and path
     - Worst hold (ps) and path
   * - func, capture, mbist
     - SS
     - +30.1, ``g_stage[0].u_stage.out_length[0]`` to
       ``g_stage[1].u_stage.a_field_second_short[0]``
     - +26.2, ``g_stage[2].u_stage.out_offset[2]`` to
       ``g_stage[3].u_stage.a_offset[2]``
   * - func, capture, mbist
     - TT
     - +176.1, ``in_valid`` to the input register's clock gate
     - +15.3, ``g_stage[0].u_stage.a_cand[2][10]`` to
       ``a_cand[2][8]`` (scan input)
   * - func, capture, mbist
     - FF
     - +243.4, ``in_valid`` to the input register's clock gate
     - +8.8, ``g_stage[0].u_stage.a_cand[2][10]`` to ``a_cand[2][8]``
       (scan input)
   * - shift
     - SS
     - +4,668.8, ``scan_in[13]`` to ``g_stage[4].u_node.out_data_q[2]``
     - +26.2, as in the functional mode
   * - shift
     - TT
     - +4,774.2, as at SS
     - +15.3, as in the functional mode
   * - shift
     - FF
     - +4,833.1, as at SS
     - +8.8, as in the functional mode

Output ports: worst setup +155.7 ps at SS (``out_vector[141]``) and worst hold
+42.3 ps at FF (``tap_tdo``).

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Five-stage, run 007
     - Six-stage, this part
   * - Power, SS, workload
     - 80.7 mW
     - 94.9 mW (94.88 in the recorded run)
   * - Static drop, VDD
     - 1.55% (9.7 mV)
     - 1.33% (8.4 mV at (251.3, 33.2) um)
   * - Static drop, VSS
     - 1.56% (9.8 mV)
     - 1.21% (7.6 mV at (250.9, 36.7) um)
   * - Feed points
     - 350 and 340 under 5 bumps each
     - 615 and 630 under 9 bumps each

The specification's "Power and IR drop" section budgets the six-stage part by
segment. The power and the drop count each 256 x 128 macro at 5 mW through the
locked adder, and rest on the macros' typical Liberty, so they are estimates.

Hand-off constraints
--------------------

``make views LEVEL=gien_prs_s6`` wrote the plain per-corner SDC files and read
each back in a timing session without the sign-off command's helper, beside the
signed-off constraints of the same mode (``build/s6/flow/handoff_sdc.rpt``).
Every port's worst setup and hold slack agreed exactly, as on the five-stage
part (``build/flow/handoff_sdc.rpt``):

::

    Mode     Corner Ports    Largest  Where                          Result
    func     SS      1052      0.000  -                              PASS
    func     FF      1052      0.000  -                              PASS
    shift    SS      1086      0.000  -                              PASS
    shift    FF      1086      0.000  -                              PASS
    capture  SS      1052      0.000  -                              PASS
    capture  FF      1052      0.000  -                              PASS
    mbist    SS      1052      0.000  -                              PASS
    mbist    FF      1052      0.000  -                              PASS

The five-stage part gave 980 ports (1,014 in shift), each also at 0.000 ps. The
comparison runs in the router's timing engine. On the release layout its reading
of the helper picked other reference registers than the sign-off command's timer
did at the same corner (at SS ``a_field_index[1][4]`` against ``a_cand[0][9]``),
and the sign-off command's own port slacks under the plain files were not
measured, so they may differ by a few picoseconds.

.. image:: images/gien_prs_s6_routed_lower.png
   :alt: Routed six-stage layout without M8 and M9
