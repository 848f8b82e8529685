First synthesis and the stage count
===================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) against the
833.3 ps clock, with registers kept as written, RVT and LVT cells and the twelve
macros as black boxes, once with each allowed stage count. The RTL was the first
complete version, with uncommitted data path and control units on top of commit
``cefe44d``; the flow's synthesis script was the same for all three.

.. list-table::
   :header-rows: 1

   * - ``NUM_STAGES``
     - Cells
     - Registers
     - Cell area (um2, macros included)
     - Worst slack at synthesis (ps)
   * - 5
     - 47,935
     - 11,881
     - 17,410
     - -85
   * - 6
     - 58,785
     - 14,530
     - 21,019
     - -26
   * - 7
     - 69,508
     - 17,323
     - 24,674
     - -30

The planned size is about 52,000 cells. Each stage adds about 10,800 cells, so five
stages come nearest (4,065 below it, against 6,785 above it for six).
``NUM_STAGES`` is therefore set to 5: 10 macros, a 360-bit vector and a fixed
latency of 13 cycles, inside the 15-cycle bound.

Of the 58,785 cells at six stages, 15,028 are inverters. The kit's scan flop has
only a QN output and registers keep their polarity, so nearly every register
output needs one. The planned size did not count them. The rest of the logic came
out about 17% below the plan, because the byte selects map onto AO332 cells.

The slack figures are synthesis estimates with ideal clocks and wires by fanout,
before placement. Placed timing is in the next records.
