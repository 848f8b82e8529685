Five-stage sign-off with the derivative's changes
=================================================

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran in the
project's checkout at commit ``58345d4``, after the six-stage derivative, the new
bench checks and the plain hand-off constraints had landed. The locked limits of
the five-stage part now hold the latency goal of 15 cycles and the 256 x 128
macros' power adder, which left the project's configuration.

::

    SIGNOFF PASS gien_prs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Synthesis ran again, since the design file's bench list changed, and wrote the
same netlist as release 1.0, so no layout stage ran. The routed DEF is
byte-identical to release 1.0's (``cmp`` against the release build's
``final.def``), as it was after every flow change of the derivative (the
outline per level, the stitching fixes, the placer seed and the M6 setting,
each of which leaves the five-stage commands as they were).

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 007 (``033381a``)
     - This run (``58345d4``)
   * - Worst setup slack, SS
     - +9.1 ps (capture mode)
     - +9.1 ps (capture mode)
   * - Worst hold slack, FF
     - +8.8 ps
     - +8.8 ps
   * - Power, SS, workload
     - 80.70 mW
     - 80.74 mW
   * - Latency
     - not printed
     - 13 cycles on every packet (``bench_latency_cycles``)
   * - Bench runs
     - 11
     - 12 (``bist_fault`` added), 17 of 17 bench items
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Gate-level runs
     - 22 of 22
     - 24 of 24

The power moved by 0.06%, within the record check's 2%, and every other figure
is unchanged. Every own script of ``make signoff`` passed: feed points (350 and
340), routed floorplan, SLVT share (0% of 56,181 cells), chain report (6 of 6),
scan shift (16 of 16), four-state reset (RTL and three netlist seeds, IDCODE
``16A5_0001``), memory BIST on the netlist, and the STIL pattern. The flow's
reset path report read -4.4 ps to the memory BIST controller at SS, against
sign-off's +9.1 ps on the same path: the flow's timer reads this path 13.5 ps
low, as the specification's "Reset path in capture mode" section notes.

The timing, power and IR figures rest on the SRAMs' typical-only Liberty and
the specification's macro power, so they are estimates.
