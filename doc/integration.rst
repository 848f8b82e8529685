Gien-PRS integration notes
==========================

Gien-PRS is one flat hard block of 283.50 x 141.75 um on ASAP7, with ten SRAM
macros, three clocks (``core_clk``, ``ring_clk`` and ``tap_tck``), two reset
pins and a TAP. You place it once per port group, feed its supply from the
chip's bumps, drive its clocks from the chip's trees and load its tables over
the configuration ring before traffic starts. The behaviour at the ports is
specified in :doc:`interface`, and the block's function in
:doc:`specification`.

Unless a figure names another source, it was measured on the final layouts
rebuilt at commit ``bb0041c``, which are identical byte for byte to those of run
record 022, and on the views that ``make views`` wrote from them (run record 024).
The routed DEFs of the five levels begin with these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF (SHA-256)
     - Views
   * - ``gien_prs``
     - ``eede7bd0``
     - ``build/views/``
   * - ``gien_prs_eco1``
     - ``b545f43f``
     - ``build/eco1/views/``
   * - ``gien_prs_s6``
     - ``5a1ef3b3``
     - ``build/s6/views/``
   * - ``gien_prs_s6_fast``
     - ``12894bec``
     - ``build/s6_fast/views/``
   * - ``gien_prs_s6_fast_eco1``
     - ``4b529647``
     - ``build/s6_fast_eco1/views/``

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the routed files as
they stand, and never starts a layout run. It also checks the abstract's supply
pins (``make lef_pins``).

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 26 18

   * - View
     - File
     - What it models
     - What it leaves out
     - Corner and source
   * - Layout
     - ``gien_prs.gds``
     - The routed block with the kit's standard-cell layouts merged in. Port
       pins are drawn as metal on the drawing datatype.
     - The SRAM layouts: the ten macros are empty cells, since the kit has
       abstracts of them only, and you must merge the real memories. There is
       no metal density fill.
     - No corner. Final layout.
   * - Abstract
     - ``gien_prs.lef``
     - The outline, 1,017 signal pins on M4 to M7 at the edges, the supply pins
       on M9 under the bumps (see `Power`_), and obstructions on M1 to M9.
       The obstructions are the block's own shapes grown and merged, so they
       cover the signal pins as the abstract writer draws them, but they leave
       the supply pins clear.
     - Antenna data, and any supply pin away from the bump pads. The rest of
       the M8 and M9 mesh is obstruction, not pin, so that the chip connects
       only where the power grid analysis feeds the grid and routes nothing
       over the mesh.
     - No corner. Final layout.
   * - Timing models
     - ``gien_prs_SS.lib``, ``gien_prs_FF.lib``
     - The functional mode, timed on the extracted parasitics with the clock
       trees propagated: setup and hold at the inputs, clock to output at the
       outputs, and the insertion delay of each clock as minimum and maximum
       clock tree path arcs, indexed by the slew at the clock port.
     - Shift, capture and memory BIST. The bounds on the clock-domain
       crossings, which are given with ``-to`` or ``-through`` and which the
       model writer drops, so the models time those paths more tightly than
       the block's constraints do. The board's driving cell.
     - SS is 0.63 V, 100 C and FF is 0.77 V, 0 C, each written in a session of
       its own. The macros have one typical view, used at both corners.
   * - Netlist
     - ``gien_prs.v``
     - The routed netlist with the scan flops, the 52 lockup latches, the
       memory BIST, the TAP, the clock trees, the tap cells and every buffer.
     - Filler cells and supply connections.
     - No corner. Final layout.
   * - Parasitics
     - ``gien_prs.spef``
     - Resistance, ground capacitance and coupling capacitance of 60,082
       signal and clock nets, extracted from the routed wires.
     - The supply nets and the inside of the macros. The kit's extraction rules
       hold one process corner only.
     - One file serves SS and FF. Extracted from the final layout.
   * - Constraints
     - ``func_SS.sdc``, ``func_FF.sdc``, and the same two for ``shift``,
       ``capture`` and ``mbist``
     - One plain SDC file per mode and corner, with the files that it sources
       written in place: clocks, uncertainty, on-chip variation, the board's
       drive and load, the port budgets, the reset bounds and the crossing
       bounds. Each port budget counts from a named register clock pin (see
       `Constraints`_).
     - The chip's clock latency. No file sources a script or calls a
       procedure, so any SDC reader takes them.
     - SS and FF, one file each. Written from ``constraints/`` on the final
       layout with its extracted parasitics.
   * - Scan chains
     - ``scan_chains.def``, ``scan_chains.rpt``
     - The 16 chains in DEF SCANCHAINS form, with each chain's length,
       inversions and lockup latches, and the chain report.
     - The test patterns.
     - No corner. Chain report on the final layout.
   * - Test protocol
     - ``gien_prs.stil``
     - The 16 chains with their cells in order and inversions, the shift and
       capture procedures, the test set-up, and the TAP sequences for IDCODE,
       memory BIST start and status, in STIL (IEEE 1450), as :doc:`test`
       describes.
     - Test patterns for the logic, which pattern generation makes.
     - No corner. Written from the final netlist, the chain file, the RTL's TAP
       codes and the test constraints by ``scripts/write_stil.py``.
   * - Clock insertion
     - ``clock_insertion.rpt``
     - The delay from each clock port to every flop, lockup latch and macro
       clock pin, with its minimum, mean, maximum and skew, in the functional
       mode on the extracted parasitics.
     - The chip's tree, crosstalk, and the driver at the port, whose slew is
       that of the board's driving cell in the functional constraints.
     - SS and FF, one session each. Final layout.

Constraints
-----------

Each mode is timed with its mode file and one added file. The func, capture and
mbist modes add the ring handshake bounds (the node's request and acknowledge
crossings, 400 ps each), and the shift mode adds the release of ``scan_en`` and
``scan_mode`` from case analysis, so that their 5 ns budgets are timed, with the
path from ``scan_en`` through each ``scan_out`` gate left untimed. The plain
hand-off files carry both.

The block's port budgets count from the mean clock arrival at its registers,
so they follow the block's own clock tree. The signed-off constraints find that
point while they are read, with the sign-off command's Tcl helper. In the
hand-off files it is written out instead: every ``set_input_delay`` and
``set_output_delay`` names its clock and a ``-reference_pin``, the clock pin of
the register whose arrival lies nearest the mean at that corner. The file's
first line names the layout, with the start of its SHA-256 sum, and the
parasitics that the pin was found on.

That register is a different one at SS than at FF. Use each corner's file at
its own corner, because the reference pin also sets how much of the clock path
the timer counts as common to the port's register. On the release layout, one
register for both corners (the one nearest the mean at SS and FF together) moved
the worst slack of some output ports by up to 33 ps at SS and 15 ps at FF.

``make views`` reads each plain file back in a timing session without the
helper, one session per mode and corner, beside the signed-off constraints of
that mode. It fails if a port's worst setup or hold slack differs by more than
0.1 ps, or if a port has a budget in one file and not in the other, and writes
``build/flow/handoff_sdc.rpt``. On the final layout every port agrees exactly:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Ports with a budget
     - Largest difference (ps)
   * - func
     - SS and FF
     - 980
     - 0.000
   * - shift
     - SS and FF
     - 1,014
     - 0.000
   * - capture
     - SS and FF
     - 980
     - 0.000
   * - mbist
     - SS and FF
     - 980
     - 0.000

``make handoff_sdc_catches`` shows the comparison failing on a functional file
at SS with the ``core_clk`` reference pin moved to a macro's clock pin and the
hold budget of ``tap_tdo`` removed. The timing models are written from the
functional file of their corner, and are the same as those written with the
helper.

Placement
---------

The block is a rectangle twice as wide as tall. The window bus enters on the west
edge and the vector leaves on the east edge, so place the block in the data flow
between the port group's calendar and the match-action stage. The ring, TAP and
scan pins are on the north edge, and ``core_clk`` and ``core_rst_n`` enter on
the south edge. Signals use M1 to M7. M8 and M9 carry the supply mesh alone, and
the chip must route nothing over the block on those layers.

Power
-----

The power grid assumes bumps on a 50 um pitch with 16 um pads, VDD and VSS in a
checkerboard with VDD at the south-west corner, centered on the die. The die
holds five columns and two rows of them. The grid is fed under each pad on its net's M9 straps, and the abstract
has a supply pin port there, made of the straps of that net under the pad and
nothing else. Land each bump on the pins under its pad.

.. list-table::
   :header-rows: 1

   * - Bump center (um)
     - Net
     - Pin shapes in the abstract
   * - (41.750, 45.875)
     - VDD
     - 14 straps of 0.48 x 16 um
   * - (91.750, 45.875)
     - VSS
     - 14 straps of 0.48 x 16 um
   * - (141.750, 45.875)
     - VDD
     - 14 straps of 0.48 x 16 um
   * - (191.750, 45.875)
     - VSS
     - 13 straps of 0.48 x 16 um
   * - (241.750, 45.875)
     - VDD
     - 14 straps of 0.48 x 16 um
   * - (41.750, 95.875)
     - VSS
     - 13 straps of 0.48 x 16 um
   * - (91.750, 95.875)
     - VDD
     - 14 straps of 0.48 x 16 um
   * - (141.750, 95.875)
     - VSS
     - 14 straps of 0.48 x 16 um
   * - (191.750, 95.875)
     - VDD
     - 14 straps of 0.48 x 16 um
   * - (241.750, 95.875)
     - VSS
     - 14 straps of 0.48 x 16 um

M8 and M9 form a mesh of 0.48 um straps at 1.12 um per VDD and VSS pair. The
abstract takes its pins from the M9 straps of a net that lie wholly under that
net's pads, 70 shapes for VDD and 68 for VSS. A strap that a pad edge crosses
along its length is not a pin.

The block's share of the static IR drop is counted from the bumps to the cells'
rails. It is 3% per rail at 1.25 times the workload's power, which is 2.4% at
the workload's own power, or 15 mV of the 0.63 V supply at SS. The drop in the
package, the bumps and the chip's redistribution layer is yours. At the
workload's 80.68 mW at SS the block draws about 128 mA, about 26 mA per bump if
the five of each net share it evenly. The share of each bump was not measured. The
power and the drop rest on the macros' typical-only Liberty and the
specification's macro power, so they are estimates. The recorded sign-off run of
the five-stage part measured them on the mesh above (run record 023):

.. list-table::
   :header-rows: 1

   * - Level
     - Power on the workload at SS
     - Drop on VDD
     - Drop on VSS
   * - ``gien_prs``
     - 80.68 mW
     - 1.48%
     - 1.57%

Clocks
------

Drive ``core_clk`` at up to 1.2 GHz, ``ring_clk`` at up to 250 MHz and
``tap_tck`` at up to 50 MHz, each asynchronous to the others, except in scan
shift. ``core_clk`` must run at least four times as fast as ``ring_clk`` and at
least twice as fast as ``tap_tck``. The second bound is needed because the BIST
start is a pulse of one ``tap_tck`` period, taken through a two-flop synchronizer
in the core domain, and a slower ``core_clk`` can miss it.

Balance your trees against the insertion delay below. Each figure runs from the
clock port to a clock pin, midway between the early and the late arrival, with
the port driven as the functional constraints' driving cell drives it. Skew is the
maximum less the minimum. The macros' clock pins are fed about 60 ps ahead of
the flops at SS by design (see :doc:`specification`), so their figures are given
apart. The lockup latches serve the scan chains only.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 8 10 18 8

   * - Clock
     - Sinks
     - SS mean (ps)
     - SS minimum to maximum (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF minimum to maximum (ps)
     - FF skew (ps)
   * - ``core_clk``
     - 10,459 flops
     - 296.8
     - 284.7 to 304.6
     - 19.9
     - 170.3
     - 161.9 to 178.6
     - 16.7
   * - ``core_clk``
     - 10 macros
     - 229.5
     - 223.8 to 235.0
     - 11.2
     - 127.4
     - 123.7 to 133.6
     - 9.9
   * - ``core_clk``
     - 24 lockup latches
     - 292.3
     - 285.8 to 297.8
     - 12.1
     - 166.7
     - 161.0 to 170.3
     - 9.3
   * - ``ring_clk``
     - 1,388 flops
     - 236.9
     - 230.4 to 241.2
     - 10.8
     - 139.6
     - 135.5 to 144.0
     - 8.6
   * - ``ring_clk``
     - 28 lockup latches
     - 231.6
     - 225.2 to 237.2
     - 12.0
     - 136.6
     - 133.7 to 139.8
     - 6.1
   * - ``tap_tck``
     - 62 flops
     - 115.8
     - 114.9 to 116.1
     - 1.2
     - 63.3
     - 62.0 to 63.7
     - 1.6

Over all its sinks, macros included, ``core_clk`` has a skew of 80.8 ps at SS
and 54.9 ps at FF. ``make views`` measures these figures at each corner and fails
on a clock that is missing, reaches no clock pin, or has an arrival that it
cannot read. The port budgets in the constraints count from the mean clock
arrival at the block's registers, so balance your tree to the mean figures.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is
brought into its domain by a two-flop synchronizer. A domain enters and leaves
reset at the third rising edge of its clock after its pin changes. The "Resets"
section of :doc:`specification` gives the exact edges and the first packet and
ring word after release. The TAP has no TRST and is reset by five ``tap_tck`` cycles
with ``tap_tms`` high.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - Core
     - Parse enable, the valid bits in the pipeline, the output registers, the
       memory BIST controller and its status, and the core side of every ring
       crossing
     - The tables, the initial states, and any access that a ring node holds,
       which is served after the reset
   * - Ring
     - Each node's command, request and response state, and ``ring_out``
     - The configuration, the data that a node holds, and the core
   * - TAP
     - The TAP state machine, the instruction register (to IDCODE) and the BIST
       start pulse
     - Everything else

No reset clears the tables or the initial states, which are unknown at power-up.
While the core is in reset ``in_valid`` is ignored and ``out_valid`` is 0, and
while the ring is in reset ``ring_in_valid`` is ignored and ``ring_out_valid``
is 0. With ``scan_mode`` at 1 a low reset pin resets its domain at once, and
release still passes the synchronizer.

Bring-up
--------

#. Power up with ``core_rst_n`` and ``ring_rst_n`` low, ``scan_en`` and
   ``scan_mode`` at 0, and ``tap_tms`` held high on the board.
#. Start the three clocks and keep each reset low over at least two rising edges
   of its clock. Give at least five ``tap_tck`` cycles with ``tap_tms`` high, so
   that the TAP leaves its unknown power-up state. A TAP in an unknown state
   cannot start memory BIST, because the start needs a 32-bit code and the core
   takes only a start that it sees after its own reset.
#. Release both resets, in either order.
#. Write every table entry that the protocol graph uses through nodes 1 to 5,
   and the eight initial states through node 0, one command at a time as the
   ring's rules below require.
#. Write 1 to the control register (node 0, address 8) to set parse enable.
   Packets are accepted from the cycle after the write takes effect.

A core reset clears parse enable, so set it again afterwards; the tables survive.
Memory BIST leaves every table at 0, so reload the tables and then set parse
enable.

Configuration ring
------------------

The ring passes through node 0 and then nodes 1 to 5 and leaves on
``ring_out``. The word formats are in :doc:`interface`. The host that drives the
ring must keep to these rules:

* Keep at most one command outstanding on the whole ring. Send the next command
  only after the last word of the previous command's response has left
  ``ring_out``. A message whose header reaches a node while that node sends a
  response is dropped whole.
* Send all words of a command in consecutive ring cycles. A command with a gap
  is dropped without a response.
* Expect exactly one response to every command that a node takes: ``done`` for a
  write and ``data`` for a read. Its latency has no bound, because a table
  access waits for a cycle in which no packet looks up that table. Every slot
  that the calendar leaves idle gives one, and a packet whose parse has ended
  may still hold the table. Every access also waits for memory BIST to end.
* Read back, or write again, any entry that was in flight when the ring was
  reset, since you cannot tell whether the access was made. A node that still
  holds an old access answers ``busy`` and drops the new command.
* Expect a command for a node other than 0 to 5, or with an ``op`` other than
  write or read, to come back on ``ring_out``, six ring cycles after it entered.

Five-stage part from release 1.2
--------------------------------

From release 1.2 on, the five-stage part is the ECO level ``gien_prs_eco1``: the
same block with the empty-slice rule of :doc:`interface`. Take its views from
``make views LEVEL=gien_prs_eco1``, which writes them into ``build/eco1/views/``
from the ECO's final layout. The outline, pins, pin order, supply pins, scan
chains, STIL file, IDCODE and clock trees are those of ``gien_prs``, so a
floorplan and test program built for the five-stage part stand. What changes:

* The match-action stage sees an all-zero slice, tag included, from a stage whose
  error bit is set, and can drop the tag check that release 1.1 needed on such a
  packet. The six-stage part still sends the earlier slice.
* The abstract's obstructions, the timing models, the parasitics and the plain
  constraints' reference pins follow the ECO layout. The worst output-port
  slacks moved by at most 0.2 ps (setup at SS, +116.7 ps on ``gien_prs`` and
  +116.5 ps here, by the flow's timer on the final databases), and the mean
  clock arrival of ``core_clk`` at the flops at SS by 0.1 ps (296.8 ps and
  296.9 ps).
* The 405 new cells add no measurable power (80.68 mW on the workload at SS in
  run record 023, as for ``gien_prs``) and leave the drop at 1.48% on VDD and
  1.56% on VSS (run record 024).

Six-stage part
--------------

The six-stage part ``gien_prs_s6`` is built from the same RTL with
``PRS_STAGES=6``. Everything above holds for it, with the differences below. Its
views come from ``make views LEVEL=gien_prs_s6`` into ``build/s6/views/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Five-stage part
     - Six-stage part
   * - Outline
     - 283.50 x 141.75 um
     - 311.58 x 155.79 um
   * - Macros
     - ten, five columns
     - twelve, six columns
   * - Signal pins
     - 1,017
     - 1,089, with ``out_vector`` of 432 bits
   * - Latency
     - 13 cycles
     - 15 cycles
   * - Ring nodes
     - 0 to 5
     - 0 to 6, a command for another node returns after seven ring cycles
   * - IDCODE
     - ``16A5_0001``
     - ``16A6_0001``
   * - Bumps
     - five columns and two rows, five of each net
     - six columns and three rows, nine of each net

The bumps of the six-stage part stand on the same 50 um grid, centered on its die,
VDD at the south-west corner:

.. list-table::
   :header-rows: 1

   * - Row (y, um)
     - Bump centers (x, um) and nets, west to east
   * - 127.895
     - 30.790 VDD, 80.790 VSS, 130.790 VDD, 180.790 VSS, 230.790 VDD, 280.790 VSS
   * - 77.895
     - 30.790 VSS, 80.790 VDD, 130.790 VSS, 180.790 VDD, 230.790 VSS, 280.790 VDD
   * - 27.895
     - 30.790 VDD, 80.790 VSS, 130.790 VDD, 180.790 VSS, 230.790 VDD, 280.790 VSS

Each pad covers 13 or 14 M9 straps of its net, 249 pin shapes in all, which
``make lef_pins LEVEL=gien_prs_s6`` checks as for the five-stage part.

The clock insertion delay of the six-stage part's final layout (``make views
LEVEL=gien_prs_s6``, ``build/s6/views/clock_insertion.rpt``) runs about 43 ps
longer on ``core_clk`` and on ``ring_clk`` than the five-stage part's at SS, since
its trees are wider:

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 8 10 18 8

   * - Clock
     - Sinks
     - SS mean (ps)
     - SS minimum to maximum (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF minimum to maximum (ps)
     - FF skew (ps)
   * - ``core_clk``
     - 12,848 flops
     - 339.8
     - 327.8 to 349.1
     - 21.2
     - 187.8
     - 177.9 to 198.3
     - 20.5
   * - ``core_clk``
     - 12 macros
     - 277.4
     - 271.4 to 281.2
     - 9.8
     - 155.4
     - 147.1 to 159.9
     - 12.8
   * - ``core_clk``
     - 23 lockup latches
     - 328.0
     - 320.4 to 334.9
     - 14.5
     - 181.8
     - 175.2 to 187.2
     - 12.0
   * - ``ring_clk``
     - 1,650 flops
     - 280.3
     - 274.1 to 289.8
     - 15.6
     - 156.3
     - 151.1 to 161.7
     - 10.6
   * - ``ring_clk``
     - 25 lockup latches
     - 274.2
     - 268.0 to 278.4
     - 10.4
     - 153.0
     - 148.1 to 155.1
     - 7.0
   * - ``tap_tck``
     - 64 flops
     - 150.6
     - 149.0 to 151.2
     - 2.2
     - 79.9
     - 79.2 to 80.5
     - 1.3

Over all its sinks ``core_clk`` has a skew of 77.6 ps at SS and 51.3 ps at FF.
Memory BIST runs March C- on all twelve macros through the TAP in 2,572 core
cycles, 2.14 us at 833.3 ps, and MBIST_STATUS has twelve fail bits (see
:doc:`interface`).

1.3 GHz grade of the six-stage part
-----------------------------------

The grade ``gien_prs_s6_fast`` is the six-stage part with ``core_clk`` at 769.2 ps
(1.3 GHz). It is built from the same RTL with ``PRS_STAGES=6`` and the same tables,
and it has its own placement, clock trees and routing. Everything in `Six-stage
part`_ holds for it, with the differences below. Its views come from ``make views
LEVEL=gien_prs_s6_fast`` into ``build/s6_fast/views/``. The first line of every
plain constraints file names the grade's final database (SHA-256 beginning
``66aa930efd37``).

.. list-table::
   :header-rows: 1

   * - Item
     - Six-stage part
     - 1.3 GHz grade
   * - ``core_clk`` in the func, capture and mbist modes
     - 833.3 ps (1.2 GHz)
     - 769.2 ps (1.3 GHz)
   * - Shift, ``ring_clk`` and ``tap_tck``
     - 10 ns, 4 ns and 20 ns
     - the same
   * - Mode files
     - ``constraints/``
     - ``constraints/gien_prs_s6_fast/``, which set the periods and read the released
       clock, interface and crossing files
   * - Port budgets outside the block
     - 375 ps on the window bus, 330 ps on the vector, 2 ns on the ring, 10 ns on
       the TAP
     - the same, in absolute time
   * - SLVT share of the placed cells
     - 0.0% of 68,863
     - 5.6%, 3,801 of 68,236, the spare cells left out
   * - Spare cells
     - none
     - 700, in 70 clusters of ten (see `Spare cells`_)
   * - Lockup latches
     - 48
     - 41
   * - Memory BIST run
     - 2,572 core cycles, 2.14 us
     - 2,572 core cycles, 1.98 us
   * - IDCODE
     - ``16A6_0001``
     - ``16A6_0001``, so the TAP does not tell the grades apart

Drive ``core_clk`` at up to 1.3 GHz. The other rules of `Clocks`_ stand, the
lower bounds of ``core_clk`` against ``ring_clk`` and ``tap_tck`` among them.
The SLVT share was counted by the check of ``make vt_share_final`` on the final
layout of each part. Timing repair put SLVT only on cells of the paths that failed
at 769.2 ps, and the ceiling is 32%.

Footprint and views
~~~~~~~~~~~~~~~~~~~

The grade keeps the six-stage part's footprint: the die of 311.58 x 155.79 um, the
1,089 signal pins with their order and layers, the bump map and the M8 and M9
mesh. Either grade's abstract therefore fits the same place in your floorplan, and
the chip's routing to the block and its bumps serve both. The grade's sign-off
configuration enforces this. Its frozen check compares the ports, pins, pin order
and outline of the grade's routed DEF with those of the six-stage part's routed
DEF, and fails on any difference.

The bumps are those of `Six-stage part`_. The grade's abstract has the same 249
supply pin shapes, 123 for VDD and 126 for VSS in nine ports each, and the pin check
of ``make lef_pins`` passes on it. The abstract's obstructions, the timing models,
the parasitics and the plain constraints' reference pins follow the grade's own
layout. Take every view of one grade together, because a six-stage model or
constraints file times the grade's ports against the wrong clock tree.

The plain constraints of every mode at SS and FF time each port as the signed-off
ones do (``make views``: largest difference of a port's worst slack 0.000 ps in all
eight files).

Clock trees
~~~~~~~~~~~

The grade's clock trees are shorter than the six-stage part's. At SS the mean
insertion delay at the flops is 48.5 ps lower on ``core_clk`` and 55.4 ps lower on
``ring_clk`` (``build/s6_fast/views/clock_insertion.rpt`` against
``build/s6/views/clock_insertion.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 18 8 10 18 8

   * - Clock
     - Sinks
     - SS mean (ps)
     - SS minimum to maximum (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF minimum to maximum (ps)
     - FF skew (ps)
   * - ``core_clk``
     - 12,848 flops
     - 291.3
     - 284.0 to 296.1
     - 12.1
     - 168.3
     - 163.1 to 175.2
     - 12.2
   * - ``core_clk``
     - 12 macros
     - 228.4
     - 221.6 to 234.5
     - 12.9
     - 127.5
     - 123.3 to 130.5
     - 7.2
   * - ``core_clk``
     - 22 lockup latches
     - 282.5
     - 274.3 to 289.3
     - 15.0
     - 163.2
     - 159.2 to 166.4
     - 7.2
   * - ``ring_clk``
     - 1,650 flops
     - 224.9
     - 220.2 to 231.7
     - 11.4
     - 134.9
     - 131.9 to 139.2
     - 7.3
   * - ``ring_clk``
     - 19 lockup latches
     - 217.4
     - 212.7 to 221.0
     - 8.4
     - 130.8
     - 127.6 to 134.2
     - 6.6
   * - ``tap_tck``
     - 64 flops
     - 95.4
     - 92.5 to 96.0
     - 3.6
     - 54.5
     - 52.4 to 55.2
     - 2.8

Over all its sinks ``core_clk`` has a skew of 74.6 ps at SS and 51.9 ps at FF. The
macros' clock pins are fed 62.9 ps ahead of the flops at SS, about as in the
six-stage part (62.4 ps). Balance your tree to the grade that you place, since the
mean arrival of ``core_clk`` at the flops differs between the two by 48.5 ps at SS
and 19.5 ps at FF.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power and drop below were measured by the recorded sign-off runs of the two
parts' current layouts (run record 024). All are at SS on the workload, and each
current is the power over the 0.63 V supply.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six-stage part
     - 1.3 GHz grade
   * - Power
     - 95.13 mW
     - 102.63 mW
   * - Supply current
     - about 151 mA, about 17 mA a bump
     - about 163 mA, about 18 mA a bump
   * - Static drop on VDD
     - 1.26% (7.96 mV)
     - 1.49% (9.39 mV)
   * - Static drop on VSS
     - 1.18% (7.45 mV)
     - 1.33% (8.39 mV)

The limit of the drop stays at 2.4% (15.1 mV) at the workload's power. The bump
currents assume that the nine bumps of a net share the current evenly. The
"Power and IR drop of the grade" section of :doc:`specification` allows for up to
7,000 SLVT cells, and the layout has 3,801. The power rests on the macros'
typical-only Liberty and the specification's macro power at 1.3 GHz, 5.42 mW for
a 256 x 128 macro, whose Liberty is raised by 1.80 mW to match, and 3.25 mW for a
256 x 64 macro, so it is an estimate. Size the chip's supply for the grade, whose
current is the higher one.

Spare cells
~~~~~~~~~~~

The grade carries 700 spare cells for metal-only changes. They stand in 70
clusters of ten on a grid over the logic, and each cluster holds the same cells:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - For
   * - ``spare_<c>_<r>_tielo0``
     - ``TIELOx1_ASAP7_75t_R``
     - drives ``spare_<c>_<r>_low``, which ties every spare input of the cluster
   * - ``spare_<c>_<r>_tiehi0``
     - ``TIEHIx1_ASAP7_75t_R``
     - a changed constant
   * - ``spare_<c>_<r>_nand0``, ``nand1``
     - ``NAND2x1_ASAP7_75t_L``
     - gates on a control or error path
   * - ``spare_<c>_<r>_nor0``, ``nor1``
     - ``NOR2x1_ASAP7_75t_L``
     - the same
   * - ``spare_<c>_<r>_inv0``
     - ``INVx2_ASAP7_75t_L``
     - an inversion
   * - ``spare_<c>_<r>_and0``
     - ``AND2x2_ASAP7_75t_L``
     - a gating term on a control or error path
   * - ``spare_<c>_<r>_ao0``
     - ``AO22x1_ASAP7_75t_L``
     - a two-way select or a gated merge
   * - ``spare_<c>_<r>_buf0``
     - ``BUFx4_ASAP7_75t_R``
     - a delay or drive fix, in RVT so that it also serves a hold fix

Column *c* and row *r* place the cluster's grid point at x = 3.986 + 15.714 *c*
um and y = 37.895 + 20 *r* um from the die's lower left corner, and the ten cells
stand in two rows about that point. Rows 0 to 4 run from 37.9 um to 117.9 um.
Columns are counted over the macros too, so columns 3, 6, 9, 12, 15 and 18, which
fall on the macro columns, hold no cluster, and the clusters are in columns 0 to 2,
4, 5, 7, 8, 10, 11, 13, 14, 16, 17 and 19. In the netlist every output of a spare
cell but the TIELO drives a net of its own, ``<instance>_out``, that has no load,
and your netlist checks will report these 630 nets. The spare cells are counted
apart from the logic in every cell figure of the grade.

To use spare cells in a metal-only change, take them from the cluster nearest to
the logic that you change. Disconnect the inputs that the fix needs from the
cluster's ``_low`` net, connect them and the output to the fix's nets, and leave
every other input on the ``_low`` net. Route the changed nets on M1 to M7 only.
The cells, their placement, the pins and the M8 and M9 mesh stay as they are, so
the footprint and the base layers do not change. The change still alters the
netlist, the parasitics, the timing and the abstract's obstructions, so every
view must then be made again with ``make views LEVEL=gien_prs_s6_fast`` and
replaced as a set.

Level gien_prs_s6_fast_eco1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Level ``gien_prs_s6_fast_eco1`` is a metal-only ECO on the grade, made from its
spare cells with every base-layer cell frozen. It is released in release 1.4,
whose release run passed on its current layout (run record 026). It differs from
the grade in these points:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3 GHz grade
     - ``gien_prs_s6_fast_eco1``
   * - IDCODE
     - ``16A6_0001``
     - ``26A6_0001``, so the TAP tells the two apart
   * - Slice of a stage that sets an error
     - the entry's tag and the fields, with every byte out of range read as 0
     - tag 0 and the same fields
   * - Tag 0
     - an ordinary tag
     - reserved for "no header parsed", and refused by the table compiler
   * - Spare cells
     - 700, none in use
     - 71 in use, listed in the specification's "Metal-only ECO on the 1.3 GHz
       grade" section, and 629 left as on the grade

Load no table entry with tag 0 on this level, because a clean parse of that header
gives a slice that reads as a failed or absent header (see :doc:`interface`). The
footprint is the grade's: the outline, the pins, the pin order and the bump map.
The timing views are the grade's set, written again from the ECO's database by
``make views LEVEL=gien_prs_s6_fast_eco1``. Take every view of the level from that
command and none from the grade, since its netlist, parasitics and STIL file
differ. In the recorded sign-off runs (run record 024) the level's worst setup
slack is +46.9 ps at SS and its worst hold slack +5.2 ps at FF, against +47.2 ps
and +5.2 ps for the grade. The views' clock insertion of the ``core_clk`` flops at
SS is 284.0 to 296.2 ps, against the grade's 284.0 to 296.1 ps.

Test
----

Scan runs with ``scan_mode`` at 1. The 16 chains shift at 100 MHz with
``core_clk`` and ``ring_clk`` in phase, and every table write is blocked, so
load known tables before scan. Memory BIST runs March C- on all ten macros
through the TAP in 2,571 core cycles, 2.14 us at 833.3 ps, and its status then
needs up to 10 TCK cycles to reach the TAP. The test procedure, the chains' timing
and the STIL file are described in :doc:`test`.
