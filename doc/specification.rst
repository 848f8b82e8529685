Gien-PRS specification
======================

Gien-PRS is the packet header parser for one 800 Gb/s port group of a 51.2 Tb/s
switch. The switch holds 64 of them. Each cycle of its 1.2 GHz core clock, the
port group's calendar can hand it one packet: a valid bit, the ingress port, the
length and the first 64 bytes (the window). The parser walks the protocol graph
one header per stage and sends a header vector, the payload offset and the
error bits east to the match-action stage a fixed number of cycles later. Two
parts are built from the same RTL: the five-stage part sends a 360-bit vector
exactly 13 cycles later, and the six-stage derivative a 432-bit vector exactly
15 cycles later.

The ports, the table entry, the ring formats and the TAP registers are given in
:doc:`interface`. This page says what the block does with them and how its sizes
were derived.

Parse method
------------

The method follows the depth-unrolled parse graph of *DrawerPipe: A
Reconfigurable Pipeline for Network Processing* and the staged lookup of
*Hierarchical High-Speed Packet Parsing* (abstract). The protocol graph is
unrolled by depth, so stage *k* holds the transitions of every header that can
sit at depth *k*, and states are spread so that no stage's table needs more than
256 entries. Each header is parsed in one stage by a table lookup on the state,
a 16-bit key taken from the header, a masked match against three candidates with
a default, a next offset from a fixed length or a length field, and up to four
16-bit fields extracted into the stage's slice of the vector.

Normal operation
----------------

Ingress
~~~~~~~

The input register captures the packet when ``in_valid`` is 1, parse enable is
1 and the core is out of reset. In the next cycle the ingress unit reads the
port's initial state from the eight initial-state registers, drives it onto the
address pins of stage 1's table, and starts the packet at offset 0.

A packet whose state is 0 has ended its parse. With an initial state of 0 the
packet passes every stage without a lookup and leaves with an empty vector,
payload offset 0 and no error.

One stage
~~~~~~~~~

A stage takes two cycles, A and B, and holds a different packet in each. Its
table macros capture the address at the edge that starts cycle A.

In cycle A the stage receives the 192-bit entry from its macros. It adds the
packet's offset to the entry's six in-header offsets (key, length byte, four
fields), selects the 16-bit key and the length byte from the window, and
registers them with the rest of the entry and the four field indices.

In cycle B the stage:

* masks the key and compares it with the three masked candidates; the next
  state is that of the first candidate that matches, else ``next_default``;
* computes the header length and the next offset;
* selects the four enabled fields from the window into its slice, with the tag;
* checks every byte that it used against the window and the packet length;
* drives the next state onto the next stage's table address pins.

The parse ends after a stage when the next state is 0, the entry's ``last`` bit
is 1, or the stage found an error. Later stages pass the packet on and leave
their slices at 0. A packet that ended only on a check of its header length (the
header ends beyond ``in_length``, or its length is below ``len_min``) still looks
up the next stage's table, because those two checks settle too late to hold back
the lookup, and that stage ignores the entry. Any other packet whose parse has
ended makes no lookup.

Byte indices
~~~~~~~~~~~~

The index of a byte is the packet's offset plus the in-header offset, computed
at full width. It never wraps: a next offset of 142 is an index of 142, past the
window. Byte *i* of the window reads as 0 when *i* is 64 or more, or when *i* is
``in_length`` or more.

A stage uses these bytes, and only these are checked:

.. list-table::
   :header-rows: 1

   * - Byte
     - Used when
   * - key byte ``key_off``
     - ``key_mask[15:8]`` is not 0
   * - key byte ``key_off`` + 1
     - ``key_mask[7:0]`` is not 0
   * - length byte ``len_off``
     - ``len_mask`` is not 0
   * - field *j* bytes ``fieldj_off`` and ``fieldj_off`` + 1
     - ``field_en[j]`` is 1

Length rule
~~~~~~~~~~~

The header length in bytes is::

    length = len_base + (((len_byte & len_mask) >> len_shift) << len_scale)

and the next offset is the offset plus that length. With ``len_mask`` at 0 the
length is ``len_base``. The length reaches at most 2,295 bytes, so even seven headers
reach at most 16,065, and the 14-bit offset never overflows. Some examples:

.. list-table::
   :header-rows: 1

   * - Header
     - mask
     - shift
     - scale
     - base
     - min
   * - IPv4 (IHL in 32-bit words)
     - 0x0F
     - 0
     - 2
     - 0
     - 20
   * - TCP (data offset, upper nibble)
     - 0xF0
     - 4
     - 2
     - 0
     - 20
   * - IPv6 extension ((length + 1) x 8)
     - 0xFF
     - 0
     - 3
     - 8
     - 8
   * - Ethernet (fixed)
     - 0x00
     - 0
     - 0
     - 14
     - 0

Errors
~~~~~~

Error bits are defined in :doc:`interface`. A stage that sets an error writes an
empty slice (all 72 bits 0, the tag included), adds its header length to the
offset, and ends the parse. The five-stage part follows this rule from release 1.2
on, through the functional ECO of `Functional ECO on the five-stage part`_. The
six-stage part keeps release 1.1's rule until its next RTL release: its failing
stage writes its slice with the out-of-range bytes as 0. After the last stage, the output unit sets the depth error if the
parse has not ended, and ORs the error bits gathered along the way.

The payload offset is the packet's offset when its parse ended, or after the last
stage.

Output
~~~~~~

The output unit registers ``out_valid``, the vector, the payload offset and the
error bits. When no packet leaves in a cycle, all of them are 0.

Pipeline and latency
--------------------

A packet moves one register stage each cycle and never waits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 1
     - input register
     - capture ``in_*`` next to the west edge
   * - 2
     - ingress
     - initial state, drive stage 1's table address
   * - 3, 5, ... 11
     - stage *k*, cycle A
     - entry, index adds, key and length byte selects
   * - 4, 6, ... 12
     - stage *k*, cycle B
     - match, next state to stage *k* + 1, next offset, fields, checks
   * - 13
     - output unit
     - errors, vector, register ``out_*``

With ``NUM_STAGES`` stages the latency is 2 x ``NUM_STAGES`` + 3 cycles, the
vector is 72 x ``NUM_STAGES`` bits and there are 2 x ``NUM_STAGES`` macros.
``NUM_STAGES`` comes from the ``PRS_STAGES`` define and may be set from 5 to 7.
Five is the count whose size comes nearest the planned 52,000 cells (see the run
records), and six is the count that the requirements plan. Seven stages would
take 17 cycles, past the 15-cycle bound, so only two parts are built:

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - Macros
     - Vector (bits)
     - Latency (cycles)
     - IDCODE
   * - ``gien_prs``
     - 5
     - 10
     - 360
     - 13
     - ``16A5_0001``
   * - ``gien_prs_s6``
     - 6
     - 12
     - 432
     - 15, the bound itself
     - ``16A6_0001``

The bench measures every packet's latency and fails on any packet that differs
from its part's figure.

The macros' own input registers are the pipeline register between cycle B of one
stage and cycle A of the next. The wire from a macro's ``rd_out`` pins to the
index adders and byte selects therefore cannot be pipelined away, and that logic
is placed against the ``rd_out`` pins.

The window is carried in 11 registers of 512 bits: the input register, the
ingress register, and the A and B registers of the stages (the last stage's B
register holds no window). Each register bank is clock-gated by the valid bit of the
packet that it takes in, so the window toggles only when a packet moves.

Configuration
-------------

A daisy-chained ring on ``ring_clk`` loads the tables, the initial states and the
control register. Formats and the pacing rule are in :doc:`interface`. All
configuration state is in the core domain.

Each ring node holds one access. When it has taken a whole command, it latches
the command, address and data and raises a request to the core. The request
crosses by a two-flop synchronizer, and the held data is qualified by it: the
node keeps it stable until the acknowledge. The core then:

#. copies the held command, address and data into its own register;
#. waits until the access can be made (see below) and makes it;
#. raises the acknowledge, with the read data in a held register;
#. lowers the acknowledge when it sees the request fall.

The node sends its response when it sees the acknowledge, then drops its request.
The core keeps one register for the copied write data and the read data, since an
access is either one or the other.

If the request falls before the access is done, because a ring reset withdrew it,
the core finishes the access without acknowledging it and takes the next rise as a
new request. A ring reset also clears the node's acknowledge synchronizer, and the
acknowledge must be low again at that synchronizer within one ring cycle of the
request falling, to avoid a stale acknowledge after the reset. The core drops it
at the third ``core_clk`` edge after the request falls (two synchronizer flops,
then one to clear it). At the lowest ratio allowed, ``core_clk`` at four times
``ring_clk``, this leaves one core period, less the delays of the request path
and the acknowledge path. The request path runs from the node's request register
to the first flop of its core-side synchronizer, and the acknowledge path from
the node's core-side acknowledge register to the first flop of its ring-side
synchronizer. The constraints of the func, capture and mbist modes bound each of
them to 400 ps, clock-to-output and setup included. The least margin is with
``ring_clk`` at 250 MHz and ``core_clk`` at 1 GHz, where the 800 ps of both paths
leaves 200 ps of the 1,000 ps core period for clock jitter and synchronizer
settling. A higher ratio or a slower ``ring_clk`` leaves more.

A table access waits for a cycle in which no packet looks up that table, and
for the end of memory BIST. Every slot that the calendar leaves idle gives one,
and a packet whose parse has ended may still hold the table (see `One stage`_).
The calendar of eight 100GbE ports at minimum frames fills 1.190 Gpps of the
1.2 G slots, so on average one slot in 126 is idle, and there is no bound on the
gap. Node 0's registers are written in the cycle after the copy, except during
memory BIST.

Resets
------

Every flop resets synchronously, because the scan flops have no reset pin.
``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs, each brought into its
own domain by a two-flop reset synchronizer. If a reset pin changes in the cycle
that ends at edge *E* of its clock, the change takes effect at edge *E* + 2, the
third rising edge after it. A domain whose pin falls is in reset from edge
*E* + 2, and one whose pin rises leaves reset at edge *E* + 2. After a ring
reset, the first word taken is one presented in the cycle that ends at edge
*E* + 2. A core reset clears parse enable, and packets are accepted once the host
has set it again. With ``scan_mode`` at 1 a low reset pin also resets its domain
at once, without the synchronizer's two cycles, so the tester controls the reset;
release still passes the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Leaves alone
   * - Core
     - valid bits of the pipeline, the output registers, the MBIST controller and
       its status, the core side of every ring crossing, parse enable, and the
       edge detector of the BIST start
     - tables, initial states, the ring nodes and any request that they hold
   * - Ring
     - each node's command, request and response state, and ``ring_out``
     - the held data, all configuration, the core
   * - TAP (five TCK cycles with TMS high)
     - the TAP state machine, the instruction register (to IDCODE) and the BIST
       start pulse
     - everything else

While the core is in reset, ``in_valid`` is ignored and ``out_valid`` is 0.
While the ring is in reset, ``ring_in_valid`` is ignored and ``ring_out_valid`` is
0. A ring request that waits during a core reset is served after it, because the
node still holds it. A ring reset never changes a table: the held data stays, so
an access that the core has already copied completes with the data that the host
sent.

Memory BIST
-----------

One March C- controller tests every macro at the core clock:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with all-0
and all-1 words. That is 10 x 256 = 2,560 operations, about 2.2 us, since every
macro runs them at once. The controller's command passes one register per stage
on its way to the collars (five or six), and each collar compares its two macros' read data beside the macros
and keeps a sticky fail bit for each.

A start comes from the TAP (MBIST_START with its code). The TAP holds its start
output high for one TCK period, and the core detects the rising edge after a
two-flop synchronizer. The detector is reset to 1, so a start level that is
already high when the core leaves reset is not taken, and a TAP that powers up in
an unknown state with TCK stopped can never start BIST. The 32-bit code makes a
start from a random power-up state of the TAP all but impossible (one chance in
2^32 for each pass through Update-DR).

A start:

* clears parse enable and every valid bit in flight;
* holds every ring access, node 0 included, until BIST is done;
* clears the status, and sets busy.

When it finishes, the controller sets done, and pass if no fail bit is set. March
C- leaves every table at 0, so the host reloads the tables and sets parse enable
again before traffic resumes. A start while BIST runs is ignored.

The TAP reads the status as one word. The core offers a copy of busy, done, pass
and the fail bits with a toggle, and loads a new copy only after the TAP's
acknowledge of the last one has come back through a synchronizer, so the copy never
changes while TCK samples it. A capture therefore reads a word that the core held,
from before a change or after it, at most 10 TCK cycles late. Test-Logic-Reset holds
the acknowledge low, which starts the handshake from a known state.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
     - ``ring_clk``
     - ``tap_tck``
   * - func
     - 0
     - 0
     - 833.3 ps
     - 4 ns
     - 20 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns, in phase with ``core_clk``
     - 20 ns
   * - capture
     - 1
     - 0
     - 833.3 ps
     - 4 ns
     - 20 ns
   * - mbist
     - 0
     - 0
     - 833.3 ps
     - 4 ns
     - 20 ns

In mbist mode the collars' BIST select is held at 1 by case analysis. The three
clocks are asynchronous to each other, except in shift, where ``core_clk`` and
``ring_clk`` come from the tester in phase and are timed together.

With ``scan_mode`` at 1 the reset pins act at once and every table write enable
is held at 0, so the tables keep what was loaded before scan and
pattern generation can treat the macros as read-only memories.

Scan
~~~~

Every flop is a scan flop (``SDFHx1``, whose only output is QN, so the chains
invert) except the TAP's. The flops are stitched into 16 chains by placement,
balanced within one flop, with no hop longer than 25 um apart from lockup
latches. A lockup latch (``DLLx1``) sits wherever a chain passes from one clock
to the other. No chain ends on a synchronizer's first stage. Clock gates take
``scan_en`` on their test enable.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - ring request
     - ring to core
     - synchronizer; command, address and data held by the node and qualified
   * - ring acknowledge, read data
     - core to ring
     - synchronizer; read data held by the core and qualified
   * - BIST start pulse
     - TCK to core
     - synchronizer, rising edge detected in the core
   * - BIST status word (busy, done, pass, fail)
     - core to TCK
     - handshake: the word is held from each offer until the acknowledge
       returns, and the TAP loads it on its synchronized offer
   * - BIST status offer, acknowledge
     - core to TCK, TCK to core
     - synchronizers
   * - resets
     - pin to domain
     - reset synchronizer

Sizes and margins
-----------------

Timing budget of a stage
~~~~~~~~~~~~~~~~~~~~~~~~

The period is 833.3 ps. At SS, 0.63 V, 100 C the setup uncertainty takes 25 ps,
the 5% derate about 40 ps of a full-cycle path, and the derate on the two clock
branches about 20 ps. The macros have a typical view only, so they are derated by
10%: their clock-to-output of 218 ps becomes 240 ps and their setup of 50 ps
becomes 55 ps. A scan flop's clock-to-QN is about 100 ps. The kit has no two-input
mux cell, so a 64-to-1 byte select is six levels of AO22 with buffered selects,
about 335 ps in RVT.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate (RVT)
     - Plan
   * - Cycle A: macro clock-to-output 240, 7-bit index add 200, 64-to-1 select
       335, setup 40
     - 815 ps
     - LVT on this cone, about 680 ps; the macros' early clock adds 60 ps
   * - Cycle B: clock-to-QN 100, mask and 3-way compare 185, first-match pick 80,
       fork of about 150 um to the next column's macros 110, collar mux 50, macro
       setup 55
     - 580 ps
     - RVT; lends 60 ps to cycle A through the macros' early clock
   * - Cycle B: clock-to-QN 100, length mask, shift and scale 145, base and offset
       adds 205, checks 90, setup 40
     - 580 ps
     - RVT, LVT where placed paths need it
   * - Cycle B: clock-to-QN 100, 64-to-1 select from a registered index 335,
       setup 40
     - 475 ps
     - RVT

The macros' clock pins are fed about 60 ps ahead of the stage registers. Hold at
the macro inputs (50 ps plus 10%) is then met by skew rather than by buffers, and
cycle A gains the same time from cycle B. Registers at the ports stay within
30 ps of the mean clock arrival.

Reset path in capture mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``scan_mode`` at 1 a low ``core_rst_n`` resets the core domain at once,
past the reset synchronizer, and the constraints bound the pin by one core period
instead of timing it to a clock. Its longest branch ends in the memory BIST
controller, whose next-state logic takes the reset through five or six more
gates. In the five-stage part this was the thinnest path of sign-off run 007,
+9.1 ps at SS in the capture mode:

.. list-table::
   :header-rows: 1

   * - Segment
     - Five-stage, run 007 (ps)
     - Six-stage budget (ps)
   * - Pin buffer and repeater to the bypass gate, 57 um
     - 224
     - 234, the pin 7 um farther from the die's middle
   * - Bypass gate and reset repeaters to the controller, about 110 um with
       detours
     - 289
     - 299, the same detours 7 um longer
   * - Controller logic to the ``element`` register
     - 281
     - 281
   * - Setup
     - 30
     - 30
   * - Slack against 833.3 ps
     - +9.1
     - -11, if placed alike

The six-stage die is 14 um taller, so a like placement would miss. The budget
therefore relies on the placement of the controller rather than on the pin, which
stays at the middle of the south edge beside ``core_clk``. The path must keep at
least 10 ps at SS in sign-off. ``make reset_path`` reports it after every layout
(the flow's timer at SS on the extracted wires, which read the five-stage path
13.5 ps lower than sign-off did). Where it falls short, the controller's
registers are fenced beside the reset synchronizer, which removes the detours of
about 70 um, roughly 50 ps.

On the six-stage part's first routed layout the path is +270.4 ps in the flow's
timer. Its synthesis maps the controller's reset logic into faster gates (the
whole path is 543 ps), and the path covers 179 um between its cells, against
214 um in the five-stage part, so no fence was needed. Sign-off's capture mode at
SS reads the worst path from ``core_rst_n`` at +203.4 ps on the same layout (the
six-stage part's sign-off record).

Outline
~~~~~~~

The outline was fixed at RTL freeze from the first synthesis of the frozen RTL.
The standard cells take 7,956.6 um2 with every flop counted at its scan flop's
size, and the ten macros 10,533.6 um2, 18,490.2 um2 in all. At 47% utilization the
core needs 39,341 um2. A core of *R* rows of 0.27 um, twice as wide as tall once
the 1.08 um margin on each side is added, gives *R* = 517:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core, 517 rows of 5,210 sites
     - 281.34
     - 139.59
     - 39,272
   * - Die
     - 283.50
     - 141.75
     - 40,186

The utilization at the floorplan is then 47.08%.

The six-stage derivative's outline was fixed the same way from its own first
synthesis (58,789 cells). The standard cells take 9,716.2 um2 with every flop
counted at its scan flop's size, and the twelve macros 12,640.3 um2, 22,356.5 um2
in all. At 47% utilization the core needs 47,567 um2, which gives *R* = 569:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core, 569 rows of 5,730 sites
     - 309.42
     - 153.63
     - 47,536
   * - Die
     - 311.58
     - 155.79
     - 48,541.05

The utilization at the floorplan is 47.03%. Each part's rows and sites are set in
the flow settings for its level, and the six-stage part's sign-off configuration
holds its die to this area.

Power and IR drop
~~~~~~~~~~~~~~~~~

The IR limit is 3% per rail at 1.25 times the power of back-to-back minimum frames
with random payload. Static drop is linear in current, so this is 2.4% at the
workload's own power, which is the figure that sign-off measures. Each 256 x 128
macro is counted at 5 mW and each 256 x 64 macro at 3 mW at full read rate, 40 mW
for the ten.

At SS the workload draws about 81 mW, so 129 mA flow through each rail and 2.4%
of 0.63 V leaves 15.1 mV. The die holds ten bump sites on the chip's 50 um array,
five of each net in a checkerboard, so each bump carries about 26 mA and the
farthest cell lies about 100 um from the nearest bump of its net.

The grid has these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps of each net
     - Joined to the layer above by
   * - M1, M2
     - rails on every row boundary
     - stacked vias at each M5 strap
   * - M5
     - 0.12 um every 5.4 um, and every 2.16 um over the macros
     - two-cut arrays at each M6 strap
   * - M6
     - 0.288 um every 5.4 um
     - 28-cut arrays at each M7 strap
   * - M7
     - 0.544 um every 10.8 um
     - 42-cut arrays at each M8 strap
   * - M8, M9
     - 0.48 um every 1.12 um, VDD and VSS side by side
     - 16-cut arrays at each crossing

Signals stop at M7, so M8 and M9 carry the supply alone. Straps under 0.5 um keep
the plain 40 nm spacing rule, so narrow straps cover 86% of each layer, where
1.6 um straps would need 1 um gaps and cover 62%. Each net then has 43% of M8 and
M9, about 0.8 ohm per square in each direction. Each bump feeds the 13 or 14
straps of its net under its 16 um pad, and every M7 strap meets an M8 strap of its
net every 1.12 um, so no M7 segment runs unfed.

The drop budget below follows the current from a bump to the worst cell, at the
workload's power. The mesh figure comes from ``scripts/mesh_drop.py``, which
solves the M8 and M9 mesh with M7 as one anisotropic sheet under an even load.
The others are hand estimates from the layer resistances and the straps'
spacing, for a load of about 3.2 uA per um2. The measured columns are from the
sign-off IR check of run 006 (see the run records), whose CSV files give the
drop at each cell's pin and the current in each segment, not the voltage of each
layer, so they bound the segments only together.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (mV)
     - Basis
   * - Bump spreading in M9 and M8, with M7 in parallel
     - 8.0
     - mesh model, worst at the corner farthest from the bumps
   * - M8 to M7 vias, M7 straps between M8 straps
     - 0.1
     - 40 uA an array, 1.1 um spans
   * - M7 to M6 vias, M6 straps over 10.8 um spans
     - 0.6
     - up to 0.9 mA an array, 17 uA per um of strap
   * - M6 to M5 vias, M5 straps over 5.4 um spans
     - 1.5
     - up to 0.5 mA through two cuts
   * - M5 to M2 via stacks, M1 and M2 rails over 5.4 um spans
     - 1.0
     - 60 uA a stack through three levels of one to three cuts
   * - Sum at the worst cell
     - 11.2 (1.8%)
     - against 15.1 mV
   * - Macro feed (M6 to M5 to M4 over each macro)
     - 2.0
     - 8 mA a 256 x 128 macro, local and away from the worst cell

Measured in run 006, VDD drops 8.9 mV (1.40%) at worst, 4.2 mV on average and
0.7 mV at the best cell, and VSS 10.5 mV (1.66%), 4.4 mV and 0.6 mV. The best
cell, under a bump, shows the lower layers' share where the mesh adds almost
nothing, and the worst lies east of the last macro column, on the corner farthest
from the bumps as the mesh model predicts. On the final layout (run 007) VDD drops
9.7 mV (1.55%) and VSS 9.8 mV (1.56%), which leaves 5.3 mV of margin on each rail.

The six-stage part has the same grid on its own outline. Its twelve macros count
48 mW at the same 5 mW and 3 mW, and the workload draws 94.9 mW at SS (sign-off
of the six-stage part, see the run records), so 151 mA flow through each rail.
Its die holds eighteen bump sites, six columns of three rows, nine of each net,
so each bump carries about 17 mA and no cell lies more than about 60 um from a
bump of its net. The mesh model gives less spreading drop than on the five-stage
die, and the lower layers carry the same current per area, since the power
density is almost the same (1.95 against 2.0 uW per um2):

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (mV)
     - Basis
   * - Bump spreading in M9 and M8, with M7 in parallel
     - 4.8
     - mesh model at 94.9 mW on 311.58 x 155.79 um, worst at the die's north
       corners
   * - M8 to M7 vias and M7 straps
     - 0.1
     - as for the five-stage part
   * - M7 to M6 vias and M6 straps
     - 0.6
     - as for the five-stage part
   * - M6 to M5 vias and M5 straps
     - 1.5
     - as for the five-stage part
   * - M5 to M2 via stacks and the rails
     - 1.0
     - as for the five-stage part
   * - Sum at the worst cell
     - 8.0 (1.3%)
     - against 15.1 mV
   * - Macro feed
     - 2.0
     - 8 mA a 256 x 128 macro, local

Measured by the sign-off IR check of the six-stage part, VDD drops 8.4 mV (1.33%)
and VSS 7.6 mV (1.21%) at worst, both at registers of stage 5 beside its macro
column at about (251, 35) um, not at the die's corners. The measured worst
exceeds the budget's sum on VDD by 0.4 mV, since the hand estimates of the lower
layers take an even load, and the registers there sit among the densest logic of
the die. Both rails keep more than 6.7 mV of margin.

Functional ECO on the five-stage part
-------------------------------------

Release 1.2 of the five-stage part is release 1.1's routed database with one
functional change, made as an ECO (level ``gien_prs_eco1``). The match-action stage
must not act on the fields of a header that failed to parse, and under release
1.1's rule a truncated IPv4 header arrived as a slice that looked valid, whose
zero-filled address bytes matched rules on 0.0.0.0/8.

Logic
~~~~~

Stage *k*'s four error bits and its slice are registered on the same edge. Every
error ends the parse and a stage that does not parse writes a zero slice, so
ANDing slice *k* with "no error" of stage *k*'s error register empties exactly the
slice of the stage that failed. The gate stands in the output unit, in front of
the first register of slice *k*'s delay line, and for the last stage in front of
``out_vector``'s register. Both inputs come from registers, so each new path has a
full cycle, no flop is added and no path through the length adder changes.

The scan flops have only an inverted output, so "no error" is the AND of the four
error registers' QN pins (one ``AND4x1`` a stage), and each slice bit's gate takes
the data net that fed its delay register before the ECO.

ECO bounds
~~~~~~~~~~

The sign-off configuration of ``gien_prs_eco1`` bounds the change. The bounds were
derived before the first ECO run from these counts:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Basis
   * - Slice gates
     - 360
     - one ``AND2x2`` for each bit of five 72-bit slices
   * - No-error gates
     - 5
     - one ``AND4x1`` a stage
   * - Buffers
     - up to 60
     - the first delay registers of stages 1 to 3 spread over up to
       100 x 140 um in the release layout, so each stage's no-error net
       reaches its 72 gates through up to 12 buffers
   * - Timing repair
     - up to 25
     - buffers on a new path that misses, if any
   * - Nets of the edit
     - up to 810
     - 360 cut data nets and 20 error nets that gain a load, and up to 430 new
       nets (360 gate outputs, 5 no-error nets, up to 65 buffer nets)

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 365 to 450
     - 365 gates, up to 60 buffers and up to 25 repair cells
   * - ``cells_removed``
     - 0
     - the row fillers, which the ECO removes and puts back, are excepted
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are placed
   * - ``nets_rerouted``
     - at most 1,620
     - the 810 nets of the edit, and as many again for the router's moves of
       neighbouring wires while it repairs the new routes

A bound is moved only with a written cause.

1.3 GHz grade of the six-stage part
-----------------------------------

The grade ``gien_prs_s6_fast`` runs ``core_clk`` at 769.2 ps (1.3 GHz, 1.3 Gpps at
one packet a cycle) for a switch whose packet pipeline is clocked at 1.3 GHz. It is
built from the six-stage part's RTL, defines, tables and testbench as released, and
keeps that part's die, pins, pin order, pin layers, bump map and M8 and M9 mesh,
so either grade fits the same place in the chip. Every other target stands:
SS, 0.63 V, 100 C with 5% OCV and hold also at FF, 25 ps and 8 ps of uncertainty,
the port budgets in absolute time (375 ps in, 330 ps out, 2, 5 and 10 ns), at most
32% SLVT, 3% IR drop per rail at 1.25 times the workload's power, the scan rules
and at most 15 cycles of latency. At-speed capture and memory BIST run at
769.2 ps. ``ring_clk`` (4 ns), ``tap_tck`` (20 ns) and shift (10 ns) are unchanged.

The grade has its own mode files, which set the period and read the released
clock, interface and crossing files. Synthesis and every repair step of the
layout work to 769.2 ps, and each stage's log gives the period it repairs to.

Timing budget of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 64.1 ps shorter. Uncertainty takes 25 ps, the 5% derate about 37 ps
of a full-cycle path, and the clock branches about 20 ps. The last figure is 5% of
the branches' uncommon latency, which does not scale with the period, so a
register-to-register path has about 687 ps. Every path of the released part loses
64.1 ps, and every class of path within 64 ps of critical must get faster.

The budget starts from the released six-stage layout as signed off, not from the
1.2 GHz estimates above. The table below times that layout with the sign-off
command's own constraints and parasitics at SS (release 1.2's run), once as
released and once with the period cut to 769.2 ps, and sorts every endpoint within
200 ps of failing into a class by the names at its ends (``flow/path_classes.tcl``;
run record 016 has the commands). The flow's own timer reads the same layout about
8 ps lower.

.. list-table::
   :header-rows: 1

   * - Class (worst released path)
     - Released (ps)
     - At 769.2 ps (ps)
     - Ends below zero
     - Plan
   * - Register to register through the length subtract, room cap and short
       compare (``out_length[0]`` to stage 1's ``a_field_second_short[0]``)
     - +29.6
     - -34.5
     - 29
     - LVT, then SLVT, on the subtract and compare cones. Both ends are stage
       registers, so the macros' early clock gives nothing here.
   * - Macro read data into the index adders and the key and length selects
       (stage 2's wide macro to ``a_key[13]``)
     - +36.6
     - -27.5
     - 98
     - SLVT on the index adders and selects
   * - Next state and lookup enable to the next stage's macro pins (stage 4's
       ``a_cand[1][7]`` to stage 5's ``ce_in``)
     - +36.6
     - -27.5
     - 24
     - LVT or SLVT on compare, pick and enable, and repeaters sized for the fork
       of about 150 um
   * - Field select from a registered index (``a_field_index[2][3]`` to
       ``slice[45]``)
     - +56.9
     - -7.2
     - 2
     - Index registers cloned where their select-line trees are deep, window
       registers placed beside the selects, then LVT
   * - Window bus into the input register's clock gate (``in_valid`` to
       ``u_gate_input``)
     - +62.9
     - -1.2
     - 1
     - Gate placed beside ``in_valid``'s pin, LVT or SLVT on the input buffer and
       the gate. The 375 ps input budget is not changed.
   * - Other stage logic (``a_length_byte[1]`` to ``out_done``)
     - +41.9
     - -22.2
     - 14
     - LVT or SLVT on the cone
   * - Output ports
     - +111.9
     - +47.8
     - 0
     - none
   * - Other input ports
     - +163.9
     - +99.8
     - 0
     - none
   * - Capture-mode reset bound (``core_rst_n``)
     - +203.4
     - +139.2
     - 0
     - none

LVT is 22 to 24% faster than RVT at SS, so a cone that is already LVT needs SLVT
or a layout change to gain more. The macro read paths start at the macros'
clock-to-output, which is the same at every corner in the typical-only view, so
SLVT there shortens no hold path.

SLVT share
~~~~~~~~~~

SLVT goes on the cells of the paths that fail, as repair finds them once the
clock tree is built, never on whole modules. The same run counts the logic cells
on the worst path of each endpoint that would fall below a margin at 769.2 ps:

.. list-table::
   :header-rows: 1

   * - Margin
     - Endpoints
     - Cells on their paths (RVT, LVT)
     - Share of 67,606 placed cells
   * - below 0 ps
     - 168
     - 1,108 (485, 623)
     - 1.6%
   * - below +25 ps
     - 323
     - 1,658 (743, 915)
     - 2.5%
   * - below +50 ps
     - 433
     - 2,307 (1,088, 1,219)
     - 3.4%

The new layout's paths differ from the released ones, and repair also swaps the
side inputs of the cells it speeds up, so the budget allows three times the
+50 ps count: about 7,000 SLVT cells, 10% of the placed cells. The 32% ceiling
(about 21,600 cells) leaves a margin of about 22 points, which also covers the
field selects (about 24,000 cells in all) should their paths need more than the
clones and placement give. The share is measured by ``make vt_share`` after
placement and ``make vt_share_final`` on the final layout.

Spare cells
~~~~~~~~~~~

The grade's layout carries spare cells for metal-only changes. A cluster holds ten
cells, chosen for the fixes that the block's history and its control paths make
likely:

.. list-table::
   :header-rows: 1

   * - Cells
     - Vt
     - For
   * - ``TIELOx1``
     - RVT
     - ties every input of its cluster
   * - ``TIEHIx1``
     - RVT
     - a changed constant
   * - two ``NAND2x1``, two ``NOR2x1``, one ``INVx2``, one ``AND2x2``
     - LVT
     - A fix of a few dozen gates on control or error paths, a handful from each
       cluster, close to the logic that it changes (about 20 um of wire), such as
       gating the eight tag bits of each stage. The 70 clusters hold 70 AND2,
       70 AO22, 140 NAND2, 140 NOR2, 70 INV and 70 BUFx4, and a stage band has
       about ten clusters (ten AND2, ten AO22, twenty NAND2, twenty NOR2, ten INV
       and ten BUFx4). A change across a whole data path, such as the 360 slice
       gates of release 1.2, does not fit.
   * - ``AO22x1``
     - LVT
     - a two-way select or a gated merge
   * - ``BUFx4``
     - RVT
     - a delay or drive fix, with RVT as the slow flavour for hold

The logic gates are LVT because the grade's paths are mostly LVT and a metal-only
change can't change a cell's implant later. There is no spare flop, since a fix
that needs a state bit also needs the scan chain and the clock tree to change.

The clusters stand on a regular grid over the logic bands. The grid's columns are
15.714 um apart, a third of the macro columns' pitch of 47.142 um, so that they
keep step with the columns: three fall in the ingress band, two in each stage band
and one in the output band, and the points over a macro column or its halo are left
out. Five rows 20 um apart, from 37.9 um to 117.9 um, cover the middle of the
core, where the placer puts the logic. The first layout's rows split the whole
height 30.7 um apart, and its picture showed the top and bottom rows' clusters
in the nearly empty ends of the bands (run record 017). A cell of the logic then
lies within about 8 um across and 10 um along its band of a cluster, so a fix adds
at most about 20 um of wire. Seventy clusters hold 700 cells, about 1% of the
placed cells. Their inputs are tied to the cluster's ``TIELOx1`` and
their outputs are left open. Spare instances are named ``spare_*``, are counted
apart from the logic in every cell figure, and are listed by name in the sign-off
configuration, with the reason, where a check would otherwise take their tied
inputs or open outputs for a fault.

Power and IR drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros count 5 mW and 3 mW at full read rate at 1.2 GHz, an energy per read,
so 5.42 mW and 3.25 mW at 1.3 GHz. The 256 x 128 macro's Liberty gives 2.69 pJ a
cycle and 0.13 mW of leakage, 3.63 mW at 1.3 GHz, so 1.80 mW is added to each. The
256 x 64 macro's Liberty already exceeds 3.25 mW.

.. list-table::
   :header-rows: 1

   * - Part
     - Six-stage at 833.3 ps (mW)
     - Grade at 769.2 ps, expected (mW)
     - Basis
   * - Macros
     - 50.8
     - 55.1
     - six 256 x 128 at 5.43, six 256 x 64 at their Liberty scaled by 1.083
   * - Other dynamic power
     - 42.3
     - 45.8
     - scaled by 833.3 / 769.2
   * - Leakage at SS
     - 1.7
     - 1.9
     - up to 7,000 SLVT cells at about 33 nW more each
   * - Total
     - 94.9
     - 102.8
     -

Static drop follows the current, so the six-stage part's measured 8.4 mV (1.33%)
becomes about 9.1 mV (1.44%) on VDD, against 15.1 mV (2.4%). Each of the nine
bumps of a net carries about 18 mA instead of 17 mA.

The grade's recorded sign-off run measured 102.0 mW on the workload at SS, with
55.1 mW in the macros and 1.9 mW of leakage, and a static drop of 9.41 mV (1.49%)
on VDD and 9.05 mV (1.44%) on VSS, both at registers of stage 4 beside its macro
column. The drop is 0.3 mV above the estimate, as in the six-stage part, whose
measured worst also stood among the densest logic.

Metal-only ECO on the 1.3 GHz grade
-----------------------------------

Level ``gien_prs_s6_fast_eco1`` is release 1.3's routed grade with one functional
change and a new IDCODE, made from the grade's spare cells. Every base-layer cell,
spare and filler stays where it is, and only metal and vias change.

The rule
~~~~~~~~

A stage that sets an error (overrun, truncated or bad length) writes tag 0 in its
slice. Its four fields are as before, so bytes past the packet still read as 0.
The slices of earlier stages, ``out_payload_offset``, ``out_error``, the depth
error (which clears no tag), the latency of 15 cycles and one packet per cycle at
1.3 GHz are unchanged. Tag 0 already meant that a stage parsed no header. From this
level on it is reserved: a table entry must not carry it, the table compiler
refuses it, and a table that a host writes with it gives a slice that reads as a
failed or absent header.

The IDCODE's version field goes from 1 to 2, so the level reads 0x26A6_0001 where
release 1.3's grade reads 0x16A6_0001.

Logic
~~~~~

Stage *k*'s error register and its slice register load on the same edge, and a
stage that is not live writes a zero slice. "Stage *k*'s error bits are all 0" is
therefore false for exactly the stage that failed and for later stages, whose tags
are already 0. The gate sits on each tag bit between stage *k*'s slice register
and the first register of its delay line in the output unit. Both inputs come from
registers, so every new path runs register to register in one cycle, and no path
through the length adder changes. The RTL patch puts the same gate in the output
unit, so equivalence compares the ECO netlist with the patched RTL register by
register.

The ECO stage finds every net by query in the grade's routed database. The scan
flops have only QN, so each error register bit arrives inverted, and all four bits
are kept (bit 3 too). Per stage, two NAND2 spares form "bits 0 or 1" and "bits 2
or 3" from the QN pins, a NOR2 forms "no error", and an INV followed by the
cluster's BUFx4 forms and drives "error". These five cells come from the cluster
nearest the midpoint between the error registers and the tag registers.

Every tag bit of stages 1 to 5 runs from the slice register's QN (the inverted
tag) through an inverter to D of its delay register, in two bits of stage 3
through a hold buffer as well. Each bit takes the nearest free spare of three
forms, nearest by the sum of its distances to the two ends that it joins:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output drives
   * - ``NOR2x1``
     - the inverted tag and "error"
     - D of the delay register, in place of the inverter, for bits without a
       hold buffer
   * - ``AO22x1``, wired as an OR
     - the inverted tag on A1 and A2, "error" on B1 and B2
     - the inverter's input, so that the inverter and any hold buffer stay in
       the path
   * - ``AND2x2``
     - the net that fed D, and "no error"
     - D of the delay register

A cluster holds two NOR2, one AO22 and one AND2, so a stage's eight gates take
two to four clusters. The inverter whose delay register a NOR2 now drives keeps
its input and drives no load.

The last stage's tag bits reach ``out_vector[431:424]`` through NOR2 gates of
the output register's clear, NOR(inverted tag, clear). One AO22 spare, wired as
an OR of the clear net and "error", takes the place of the clear net on those
eight gates, so the tag nets of stage 6 stay as they are and one cell does the
work of eight. Its output stands about 11 to 15 um from the eight gates.

IDCODE capture logic
~~~~~~~~~~~~~~~~~~~~

Bits 28 and 29 of the TAP's data register are plain flops whose D comes from one
complex gate each. Bit 28's AO332 ORs the IDCODE capture term (capture state and
IDCODE instruction) with the shift term from bit 29 and the hold term of bit 28.
Bit 29's AO32 ORs the shift term from bit 30 with its own hold term, since
version 1 puts a 0 there. The ECO moves the AO332's output to bit 29's D, its
shift input to bit 30 and its hold input to bit 29, and the AO32's output to
bit 28's D, its shift input to bit 29 and its hold input to bit 28. Bit 29 then
captures 1 and bit 28 captures 0, with shift and hold as before, and no cell is
used. The ECO stage checks each pin's net before it moves it and stops on any
other structure.

Plan of the edit
~~~~~~~~~~~~~~~~

``make metal_eco_plan LEVEL=gien_prs_s6_fast_eco1`` runs the ECO stage's queries
and rewiring on the grade's routed database without routing or saving. It times
the new nets with the placement's estimate of their wires, in the functional and
shift modes at SS and FF. The plan uses 71 of the 700 spares: 30 for "error" and
"no error" (five a stage), 40 tag gates and one AO22 for the last stage, in 22
clusters. The IDCODE uses none. The worst new path has 114.5 ps of setup slack at
SS (the last stage's clear through its AO22) and 42.4 ps of hold slack at FF. The
longest new nets are the "error" and "no error" nets of stages 1, 2, 4 and 5, up to
77 um from the error registers to the tag gates in the bands' lower rows. The
tables below are generated from the plan's report, and the routed figures are in
the ECO's run record.

.. include:: metal_eco_plan.rst

Bounds of the edit
~~~~~~~~~~~~~~~~~~

The sign-off configuration holds the start's ports, pins, pin order, outline,
placement, clock tree and base layers, and bounds these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - a metal-only change uses placed spares and changes no master, place or
       orientation
   * - ``nets_rerouted``
     - at most 350
     - the plan touches 178 nets (the tag, error and clear nets whose pins
       change, the spares' tie and output nets, and five IDCODE nets), and as
       many again are allowed for the router's moves of neighbouring wires. In
       the five-stage ECO of release 1.2 the router moved 62 neighbours for 788
       nets of the edit.

Antennas are mended by the router's layer changes only. A diode would be a new
cell, so the ECO stage stops on an antenna violation. A bound is moved only with
a written cause.
