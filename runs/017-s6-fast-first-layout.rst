1.3 GHz grade: first routed layout and the spare grid
=====================================================

The first routed layout of the grade carried the spare cells and closed in the
flow's timer (commit ``1fb8140``, ``make layout LEVEL=gien_prs_s6_fast
THREADS=4``, about 16 minutes). Its routed DEF had SHA-256 ``9785432e...``. In the
same session the six-stage part rebuilt from the changed scripts to its release
hash (``PASS: build/s6/flow/final.def has the release's SHA-256 dadf0e381702a0a5``).

Timing
------

Slacks are the flow's own at SS and FF in the functional mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Hold at FF (ps)
     - Notes
   * - Detailed placement, ideal clocks
     - -18.1
     - not judged
     - 700 spare cells placed, 1.3 um from their grid points at most
   * - Clock tree, after repair
     - +15.0
     - +8.5
     -
   * - Global route, after one round
     - +27.4
     - +8.3
     - first pass 13,023 tracks over, 3 at the end of the main pass
   * - Detailed route
     - +38.0
     - -1.8
     - 0 router violations; the hold miss at an input port
   * - Timing ECO, final
     - +38.0
     - +8.6
     - TNS 0 in both

By class on the final layout (extracted wires)::

    Classes: final, extracted, func at SS length     38.0  g_stage[1].u_stage.out_length[8] -> g_stage[2].u_stage.a_key_beyond_length[0]
    Classes: final, extracted, func at SS read       48.8  g_stage[2] wide macro rd_out[1] -> g_stage[2].u_stage.a_key[13]
    Classes: final, extracted, func at SS macro_in   55.7  g_stage[4].u_stage.a_key[4] -> g_stage[5] wide macro addr_in[0]
    Classes: final, extracted, func at SS select     63.0  g_stage[3].u_stage.a_field_index[2][3] -> g_stage[3].u_stage.slice[44]
    Classes: final, extracted, func at SS gate       86.2  in_valid -> u_ingress.u_gate_input.u_icg/ENA
    Classes: final, extracted, func at SS output     41.5  u_output.out_vector[175] -> out_vector[175]
    Classes: final, extracted, func at SS other      57.2  g_stage[5].u_stage.a_key[5] -> g_stage[5].u_stage.out_done

The SLVT script read 6,191 SLVT cells, 9.1% of 68,264 placed cells with the 700
spares left out, against the specification's allowance of about 10% and the 32%
ceiling. Every class that the budget put below zero on the released layout now
has 38 ps or more in the flow's timer, which read the released layout 7 to 8 ps
lower than sign-off.

A sign-off run of the lock, design, frozen and structure checks on this layout
passed lock, design and frozen (4 of 4 items: ports, pins, pin order and outline
equal to the six-stage DEF). Structure failed on one item: the configuration
listed the spare cells' constant outputs under ``[[allow]]``, and the check found
no such fault, so the entry matched nothing. The entry was taken out.

Spare grid
----------

.. image:: images/017-spares-first-grid.png
   :width: 640
   :alt: Spare clusters in magenta over the placed cells, macros in blue

The picture (``make spare_picture LEVEL=gien_prs_s6_fast
SPARE_PICTURE_DEF=build/s6_fast/flow/final.def``) shows the 70 clusters in
magenta. The placer puts most of the logic in the middle of the core and along
the west edge, and the top and bottom rows of clusters, 30.7 um apart over the
whole height, stood in the nearly empty ends of the stage bands. A fix there would
need a long wire from the logic. The rows were moved to 20 um apart around the
middle (from 37.9 um to 117.9 um), with the columns unchanged, and the record of
the grade's sign-off gives the layout that followed. The recorded sign-off run
that had started on this layout was stopped after a few minutes.
