First placement at five stages
==============================

``make flow THREADS=4`` on commit ``0fc8abf`` synthesized the five-stage RTL and
took it through floorplan, power grid, taps, scan flop swap, global placement,
scan stitching and detailed placement. Timing is at SS in the functional mode
with placement parasitics, scan flops, clock gates, 5% OCV, 10% on the macros and
25 ps of setup uncertainty, but with ideal clocks: the macros' early clock is not
in yet. The run took about two minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Synthesis
     - 48,049 cells, 11,881 registers, 17,423 um2 with the macros
   * - Outline
     - die 284.04 x 142.02 um, core 281.88 x 139.86 um, 46.93% at the floorplan
   * - Placed
     - 57,804 standard cells, 48.21% of the core; RVT 89.6%, LVT 10.4%, SLVT 0%
   * - LVT by cone
     - 39.6% in the fan-out cones of the macros' read data, 5.6% elsewhere
   * - Scan
     - 16 chains of 739 to 740 cells, 40 lockup latches, longest hop 22.2 um
   * - Worst setup slack
     - -17.8 ps, one endpoint

Worst slack by path class:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Path
   * - Cycle A, macro read data to the stage registers
     - +10.7
     - stage 3 ``rd_out[6]`` to ``a_length_byte[7]``
   * - Cycle B, to the next stage's address pins
     - +40.7
     - stage 1 ``a_len_mask[0]`` to stage 2 ``addr_in[3]``
   * - Cycle B, to the macros' other pins
     - +29.2
     - stage 1 ``a_key[6]`` to stage 2 ``we_in``
   * - Cycle B, next offset
     - +51.1
     - stage 3 ``a_len_shift[2]`` to ``out_offset[8]``
   * - Input ports
     - +278.2
     - ``in_valid`` to the input register
   * - Output ports
     - +93.6
     - output register to ``out_vector[92]``
   * - All paths
     - -17.8
     - stage 3 ``a_field_index[3][1]`` to ``slice[49]``

The cycle A path is the one that the review's first finding is about. It now
spends 240 ps in the macro, 188 ps in the 7-bit index add (full adders in LVT),
111 ps decoding the index and 184 ps in the byte select, and meets with 10.7 ps to
spare before the macros' early clock adds its 60 ps::

    239.80  239.80 v g_stage[2].u_stage.u_table.u_sram_wide.u_ram/rd_out[6] (fakeram_256x128)
     33.63  299.78 v _061886_/CON (FAx1_ASAP7_75t_L)
     43.29  427.53 v _061893_/Y (MAJx2_ASAP7_75t_L)
     62.43  526.41 v _061903_/Y (OR3x2_ASAP7_75t_L)
     68.71  643.66 v _062319_/Y (OA332x1_ASAP7_75t_R)
     34.76  758.69 ^ _062345_/Y (NAND3x1_ASAP7_75t_L)
                        770.67   data required time
                         10.68   slack (MET)

The worst path is a field select of cycle B, from a registered index through the
64-to-1 select and the byte masks into the slice register. It misses by 17.8 ps,
inside the 42 ps (5% of the period) that this stage of the work allows, so the RTL
was left alone: timing repair after the clock tree has the LVT cells to close it.
Hold was not judged, since the clocks are ideal.

.. image:: images/002-placed.png
   :alt: Placed layout: five macro columns, cells around the mid-height channel
