1.3 GHz grade: budget by class and first placement
==================================================

The grade's budget was taken from the released six-stage layout before the grade
had any layout of its own, and its first placement at 769.2 ps followed at commit
``31bf2d1`` with the working tree of the grade's sources (``make global_route
LEVEL=gien_prs_s6_fast THREADS=4``, no spare cells yet).

Budget on the released layout
-----------------------------

``flow/path_classes_run.tcl`` timed release 1.2's six-stage ``final.odb`` at SS in
the flow's timer, each mode in a session of its own. Once it read the project's
mode files with the flow's extracted SPEF, and once the sign-off command's own
effective constraints and SS parasitics from the release 1.2 run (``CLASS_SDC_NS=1``,
the period changed from 0.8333 to 0.7692 ns in a copy). The sign-off view's
worst paths (``CLASS_LIMIT`` 0, 25 and 50 gave the cell counts in the
specification's "SLVT share" table)::

    Class      Worst ps    Ends Failing     RVT     LVT    SLVT  Worst path
    length        -34.5      85      29      80     113       0  g_stage[0].u_stage.out_length[0] -> g_stage[1].u_stage.a_field_second_short[0]
    read          -27.5     181      98     346     302       0  g_stage[2].u_stage.u_table.u_sram_wide.u_ram/rd_out[0] -> g_stage[2].u_stage.a_key[13]
    macro_in      -27.5     905      24      12      93       0  g_stage[4].u_stage.a_cand[1][7] -> g_stage[5].u_stage.u_table.u_sram_narrow.u_ram/ce_in
    select         -7.2     383       2      14       4       0  g_stage[2].u_stage.a_field_index[2][3] -> g_stage[2].u_stage.slice[45]
    gate           -1.2       1       1       1       1       0  in_valid -> u_ingress.u_gate_input.u_icg/ENA
    other         -22.2    1263      14      32     110       0  g_stage[3].u_stage.a_length_byte[1] -> g_stage[3].u_stage.out_done

At 833.3 ps the same view reads +29.6 ps for the length class, against the
release run's own +30.1 ps. The flow's own SPEF and constraints read the same
layout 7 to 8 ps lower (+21.8 ps worst). The capture mode gives the same classes
and +139.2 ps for the reset bound.

First placement at 769.2 ps
---------------------------

Synthesis at 769.2 ps gave 59,798 cells (58,789 at 833.3 ps), 21,129 um2 against
21,041 um2. Its own estimate read -60.4 ps on ideal clocks and fan-out wires. After
detailed placement, on placement wires and ideal clocks::

    Classes: length         29.9    g_stage[3].u_stage.out_offset[5] -> g_stage[4].u_stage.a_field_second_short[1]
    Classes: read           19.3    g_stage[4] wide macro rd_out[0] -> g_stage[4].u_stage.a_key[1]
    Classes: macro_in       20.9    g_stage[4].u_stage.a_key[7] -> g_stage[5] narrow macro we_in
    Classes: select         39.3    g_stage[0].u_stage.a_field_index[2][3] -> g_stage[0].u_stage.slice[40]
    Classes: output        -10.5    u_output.out_vector[84] -> out_vector[84]
    Classes: other         -18.1    g_stage[2].u_stage.a_len_shift[2] -> g_stage[2].u_stage.out_done
    Timing: worst setup slack -18.1 ps, total -46.3 ps

The ``a_len_shift`` path runs through the length shift and scale into the offset
adder (20 cells, all LVT after synthesis), and the output port reads low because
placement has no clock tree to count the budget from. The input clock gate, pulled
to ``in_valid``'s pin at (4.1, 4.1) um, had no path within 200 ps on ideal
clocks.

Clock tree and global route
---------------------------

Repair after the clock tree may take SLVT for the grade. It swapped the Vt of
11,555 cells (SLVT and, where slack allowed, back to RVT) and left 3,044 SLVT
cells. The repair at global route needed one round:

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer, SS, func)
     - Worst setup (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
     - SLVT cells
   * - Clock tree, before repair
     - -74.1
     - -3,887.9
     - -27.5
     - 0
   * - Clock tree, after repair
     - +18.6
     - 0
     - +8.3
     - 3,044
   * - Global route, before repair
     - -2.2
     - -3.4
     - +2.3
     - 3,044
   * - Global route, after one round
     - +27.6
     - 0
     - +8.0
     - 4,315

By class at global route, the input clock gate reads +43.0 ps (-1.2 ps on the
released layout at the grade's period), the length class +40.7 ps and the field
select +35.6 ps. The first routing pass overflowed 12,986 tracks on 5,910 gcell
edges, as in the six-stage part, and the main pass ended at 1 track. No class
needed the budget's layout levers beyond the gate at its pin and the repeaters
that repair adds on the next-state fork, so the index registers were not cloned.
