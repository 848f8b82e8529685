Gien-PRS integration notes
==========================

Gien-PRS is one flat hard block of 283.50 x 141.75 um on ASAP7, with ten SRAM
macros, three clocks (``core_clk``, ``ring_clk`` and ``tap_tck``), two reset
pins and a TAP. You place it once per port group, feed its supply from the
chip's bumps, drive its clocks from the chip's trees and load its tables over
the configuration ring before traffic starts. The behaviour at the ports is
specified in :doc:`interface`, and the block's function in
:doc:`specification`.

Unless a figure names another run, it was measured on the final layout built by
``make layout`` from commit ``033381a``, and every view was made from that layout
by ``make views``. This is the layout of the recorded sign-off run (run 007 in
the run records).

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
     - No corner. Final layout of ``033381a``.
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
     - No corner. Final layout of ``033381a``.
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
     - No corner. Final layout of ``033381a``.
   * - Parasitics
     - ``gien_prs.spef``
     - Resistance, ground capacitance and coupling capacitance of 57,251
       signal and clock nets, extracted from the routed wires.
     - The supply nets and the inside of the macros. The kit's extraction rules
       hold one process corner only.
     - One file serves SS and FF. Extracted from the final layout of
       ``033381a``.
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
       layout of ``033381a`` with its extracted parasitics.
   * - Scan chains
     - ``scan_chains.def``, ``scan_chains.rpt``
     - The 16 chains in DEF SCANCHAINS form, with each chain's length,
       inversions and lockup latches, and the chain report.
     - The test patterns.
     - No corner. Chain report on the final layout of ``033381a``.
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
     - SS and FF, one session each. Final layout of ``033381a``.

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
``build/flow/handoff_sdc.rpt``. On the release layout every port agreed exactly
(``make views`` on the final layout of ``033381a``):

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
     - 13 or 14 straps of 0.48 x 16 um
   * - (91.750, 45.875)
     - VSS
     - 13 or 14 straps of 0.48 x 16 um
   * - (141.750, 45.875)
     - VDD
     - 13 or 14 straps of 0.48 x 16 um
   * - (191.750, 45.875)
     - VSS
     - 13 or 14 straps of 0.48 x 16 um
   * - (241.750, 45.875)
     - VDD
     - 13 or 14 straps of 0.48 x 16 um
   * - (41.750, 95.875)
     - VSS
     - 13 or 14 straps of 0.48 x 16 um
   * - (91.750, 95.875)
     - VDD
     - 13 or 14 straps of 0.48 x 16 um
   * - (141.750, 95.875)
     - VSS
     - 13 or 14 straps of 0.48 x 16 um
   * - (191.750, 95.875)
     - VDD
     - 13 or 14 straps of 0.48 x 16 um
   * - (241.750, 95.875)
     - VSS
     - 13 or 14 straps of 0.48 x 16 um

M8 and M9 form a mesh of 0.48 um straps at 1.12 um per VDD and VSS pair. The
abstract takes its pins from the M9 straps of a net that lie wholly under that
net's pads, 70 shapes for VDD and 68 for VSS. A strap that a pad edge crosses
along its length is not a pin.

The block's share of the static IR drop is counted from the bumps to the cells'
rails. It is 3% per rail at 1.25 times the workload's power, which is 2.4% at
the workload's own power, or 15 mV of the 0.63 V supply at SS. The drop in the
package, the bumps and the chip's redistribution layer is yours. At the
workload's 81 mW at SS the block draws about 129 mA, about 26 mA per bump if the
five of each net share it evenly. The share of each bump was not measured. The
power and the drop rest on the macros' typical-only Liberty and the
specification's macro power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop on VDD
     - Drop on VSS
     - Run
   * - 1.6 um M8 and M9 straps, one pair per bump column and row (the earlier
       grid)
     - 7.73% (48.7 mV), over the limit
     - 9.83% (61.9 mV), over the limit
     - second whole sign-off run, layout of ``dd60324``
   * - 0.48 um M8 and M9 straps at 1.12 um per pair, fed under every pad (as in
       the layout of this page)
     - 1.55% (9.7 mV)
     - 1.56% (9.8 mV)
     - IR check of the recorded sign-off run 007, layout of ``033381a``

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
     - 10,443 flops
     - 278.7
     - 267.7 to 292.0
     - 24.3
     - 159.8
     - 148.6 to 169.5
     - 20.9
   * - ``core_clk``
     - 10 macros
     - 217.8
     - 209.6 to 225.1
     - 15.5
     - 122.0
     - 114.2 to 129.0
     - 14.8
   * - ``core_clk``
     - 25 lockup latches
     - 272.2
     - 263.9 to 284.4
     - 20.5
     - 155.3
     - 148.6 to 162.5
     - 13.9
   * - ``ring_clk``
     - 1,388 flops
     - 235.6
     - 230.0 to 241.4
     - 11.4
     - 142.9
     - 138.2 to 150.5
     - 12.3
   * - ``ring_clk``
     - 27 lockup latches
     - 229.9
     - 225.4 to 235.1
     - 9.7
     - 139.3
     - 135.4 to 144.5
     - 9.0
   * - ``tap_tck``
     - 50 flops
     - 74.0
     - 72.0 to 74.5
     - 2.6
     - 41.7
     - 40.1 to 42.3
     - 2.2

Over all its sinks, macros included, ``core_clk`` has a skew of 82.3 ps at SS
and 55.3 ps at FF. ``make views`` measures these figures at each corner and fails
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
chains, STIL file, IDCODE and clock trees are release 1.1's, so a floorplan and
test program built for release 1.1 stand. What changes:

* The match-action stage sees an all-zero slice, tag included, from a stage whose
  error bit is set, and can drop the tag check that release 1.1 needed on such a
  packet. The six-stage part still sends the earlier slice.
* The abstract's obstructions, the timing models, the parasitics and the plain
  constraints' reference pins follow the ECO layout. The worst output-port
  slacks moved by at most 1.6 ps (setup at SS, +108.3 to +109.9 ps), and the
  mean clock arrival of ``core_clk`` at SS by 0.1 ps (record 014 in the run
  records).
* The 408 new cells add no measurable power (80.74 mW on the workload at SS, as
  before) and leave the drop at 1.55% on VDD and 1.56% on VSS.

Six-stage part
--------------

The six-stage part ``gien_prs_s6`` is built from the same RTL with
``PRS_STAGES=6``. Everything above holds for it, with the differences below. Its
views come from ``make views LEVEL=gien_prs_s6`` into ``build/s6/views/``, from the
final layout of its recorded sign-off run (see the run records).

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
LEVEL=gien_prs_s6``, ``build/s6/views/clock_insertion.rpt``) runs about 45 ps
longer on ``core_clk`` and 85 ps longer on ``ring_clk`` than the five-stage
part's, since its trees are wider:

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
     - 12,830 flops
     - 323.6
     - 313.5 to 334.3
     - 20.9
     - 174.3
     - 163.9 to 182.6
     - 18.8
   * - ``core_clk``
     - 12 macros
     - 262.0
     - 257.8 to 266.8
     - 9.0
     - 141.9
     - 137.2 to 150.8
     - 13.6
   * - ``core_clk``
     - 28 lockup latches
     - 314.8
     - 304.8 to 323.3
     - 18.5
     - 170.7
     - 163.7 to 177.4
     - 13.7
   * - ``ring_clk``
     - 1,650 flops
     - 321.6
     - 317.5 to 325.3
     - 7.8
     - 180.2
     - 175.0 to 183.6
     - 8.6
   * - ``ring_clk``
     - 31 lockup latches
     - 314.3
     - 311.3 to 317.1
     - 5.8
     - 175.8
     - 171.2 to 179.1
     - 7.9
   * - ``tap_tck``
     - 50 flops
     - 128.9
     - 120.2 to 130.3
     - 10.1
     - 67.0
     - 62.1 to 67.9
     - 5.8

Over all its sinks ``core_clk`` has a skew of 76.5 ps at SS and 45.4 ps at FF.
Memory BIST runs March C- on all twelve macros through the TAP in the same 2.2 us,
and MBIST_STATUS has twelve fail bits (see :doc:`interface`).

1.3 GHz grade of the six-stage part
-----------------------------------

The grade ``gien_prs_s6_fast`` is the six-stage part with ``core_clk`` at 769.2 ps
(1.3 GHz). It is built from the same RTL with ``PRS_STAGES=6`` and the same tables,
and it has its own placement, clock trees and routing. Everything in `Six-stage
part`_ holds for it, with the differences below. Its views come from ``make views
LEVEL=gien_prs_s6_fast`` into ``build/s6_fast/views/``. Unless a figure names another
source, it was measured by that command on the grade's final layout, whose database
the first line of every plain constraints file names (SHA-256 beginning
``686ad58134aa``).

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
     - 0.0% of 67,606
     - 4.3%, 2,900 of 67,095, the spare cells left out
   * - Spare cells
     - none
     - 700, in 70 clusters of ten (see `Spare cells`_)
   * - Lockup latches
     - 59
     - 50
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
insertion delay is 34.2 ps lower on ``core_clk`` and 78.8 ps lower on ``ring_clk``
(``build/s6_fast/views/clock_insertion.rpt`` against ``build/s6/views/clock_insertion.rpt``):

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
     - 12,830 flops
     - 289.4
     - 279.5 to 295.1
     - 15.7
     - 165.7
     - 158.0 to 172.6
     - 14.6
   * - ``core_clk``
     - 12 macros
     - 227.9
     - 218.6 to 246.4
     - 27.8
     - 127.1
     - 122.7 to 138.1
     - 15.3
   * - ``core_clk``
     - 26 lockup latches
     - 280.3
     - 274.0 to 292.9
     - 18.9
     - 160.7
     - 156.9 to 165.6
     - 8.7
   * - ``ring_clk``
     - 1,650 flops
     - 242.8
     - 237.6 to 247.8
     - 10.2
     - 143.9
     - 139.4 to 148.7
     - 9.3
   * - ``ring_clk``
     - 24 lockup latches
     - 237.9
     - 234.0 to 242.3
     - 8.3
     - 140.5
     - 137.1 to 143.5
     - 6.3
   * - ``tap_tck``
     - 50 flops
     - 76.6
     - 74.9 to 77.1
     - 2.2
     - 44.5
     - 43.3 to 44.9
     - 1.6

Over all its sinks ``core_clk`` has a skew of 76.5 ps at SS and 49.9 ps at FF. The
macros' clock pins are fed 61.5 ps ahead of the flops at SS, as in the six-stage
part. Balance your tree to the grade that you place, since the mean arrival of
``core_clk`` at the flops differs between the two by 34.2 ps at SS and 8.6 ps at FF.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grade's power and drop have not been measured yet. The figures below are the
expected ones of the "Power and IR drop of the grade" section of
:doc:`specification`, which scales the six-stage part's to 769.2 ps, and the
measured ones are to be taken from the grade's sign-off record. The six-stage
part's figures are those of its recorded sign-off run. All are at SS on the
workload, and each current is the power over the 0.63 V supply.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six-stage part, recorded sign-off run
     - 1.3 GHz grade, expected
   * - Power
     - 94.9 mW
     - 102.8 mW
   * - Leakage
     - 1.7 mW
     - 1.9 mW
   * - Supply current
     - about 151 mA, about 17 mA a bump
     - about 163 mA, about 18 mA a bump
   * - Static drop on VDD
     - 1.33% (8.4 mV)
     - about 1.44% (9.1 mV)

The limit of the drop stays at 2.4% (15.1 mV) at the workload's power. The bump
currents assume that the nine bumps of a net share the current evenly. The
expected leakage allows for up to 7,000 SLVT cells at about 33 nW more each at SS,
and the layout has 2,900. The power rests on the macros' typical-only Liberty and
the specification's macro power at 1.3 GHz, 5.42 mW for a 256 x 128 macro, whose
Liberty is raised by 1.80 mW to match, and 3.25 mW for a 256 x 64 macro, so it is
an estimate. Size the chip's supply for the grade, whose current is the higher
one.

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
spare cells with every base-layer cell frozen. Its recorded sign-off run passed
(run record 021), and it is to be released as release 1.4. It differs from the
grade in these points:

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
differ. In the recorded run the level's worst setup slack was +24.1 ps at SS and
its worst hold slack +8.3 ps at FF, against +24.2 ps and +8.4 ps for the grade,
and the views' clock insertion of the ``core_clk`` flops at SS was 279.6 to
295.4 ps, against the grade's 279.5 to 295.1 ps.

Test
----

Scan runs with ``scan_mode`` at 1. The 16 chains shift at 100 MHz with
``core_clk`` and ``ring_clk`` in phase, and every table write is blocked, so
load known tables before scan. Memory BIST runs March C- on all ten macros
through the TAP in about 2.2 us. The test procedure, the chains' timing and the
STIL file are described in :doc:`test`.
