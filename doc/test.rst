Gien-PRS test guide
===================

Gien-PRS is tested in two ways. Every flop outside the TAP is a scan flop on one of
16 chains, which you load and unload at 100 MHz and capture at the functional clock.
The table macros are tested by a March C- memory BIST, which you start and read
through the IEEE 1149.1 TAP. This guide gives the pin sequences, the timing and the
test times, and describes the STIL file that carries them to your pattern generation
and tester. The ports and TAP registers are defined in :doc:`interface`, and the modes
in the "Modes" section of :doc:`specification`.

Two parts are built from the same RTL, as the specification's "Pipeline and latency"
section describes: the five-stage part ``gien_prs`` with ten macros, and the six-stage
derivative ``gien_prs_s6`` with twelve, which is built with ``PRS_STAGES`` set to 6.
Both are tested the same way. The chain lengths, the IDCODE, the number of fail bits,
the BIST drain and the scan test times differ, and each is given for both parts where
it appears.
The six-stage part's 1.3 GHz grade ``gien_prs_s6_fast`` runs at-speed capture and
memory BIST at 769.2 ps, and its own section below gives what differs for it.

Each number below is read from the RTL, the constraints or a final netlist, and its
source is named. The chain, shift and test-time figures are those of the current final
layout of each level, whose routed DEFs begin ``eede7bd0`` (``gien_prs``), ``5a1ef3b3``
(``gien_prs_s6``) and ``12894bec`` (``gien_prs_s6_fast``): the chain reports and STIL
files that ``make views`` wrote from them (run record 024) and the shift timing of their
sign-off (run record 025). The two ECO levels keep their base level's chains.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
     - ``ring_clk``
     - ``tap_tck``
     - Constraints
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns, in phase with ``core_clk``
     - low
     - ``constraints/shift.sdc``
   * - capture
     - 1
     - 0
     - two pulses 833.3 ps apart
     - low, or two pulses 4 ns apart
     - low
     - ``constraints/capture.sdc``
   * - memory BIST
     - 0
     - 0
     - 833.3 ps
     - 4 ns
     - 20 ns
     - ``constraints/mbist.sdc``

Hold ``tap_tms`` high whenever you do not drive the TAP. Tie ``scan_mode`` and
``scan_en`` to 0 in functional use.

Entering and leaving scan
-------------------------

What scan mode changes
~~~~~~~~~~~~~~~~~~~~~~

``scan_mode`` does two things. Each reset synchronizer (``prs_reset_sync``) drives its
domain's reset as ``stage2_q & (rst_in_n | !scan_mode)``, so with ``scan_mode`` at 1 a low
``core_rst_n`` or ``ring_rst_n`` resets its domain at once, while a release still passes
the two synchronizer flops. Each BIST collar (``prs_bist_collar``) drives the macro write
enable as ``(bist_select ? cmd_q[BIST_WE] : func_we) & !scan_mode``, so no table can be
written in scan mode, neither by the ring nor by BIST. The macros are still read, and
they return what was loaded before scan. Pattern generation can therefore model them as
read-only memories holding your preload.

Keep both reset pins high while you shift. During capture they are primary inputs that
pattern generation may set, and you must hold them steady from the launch pulse through
the capture pulse.

Sequence into scan
~~~~~~~~~~~~~~~~~~

#. Power up as in `Power-up`_ below, with ``scan_mode`` and ``scan_en`` at 0.
#. If you run memory BIST, run it now. It leaves every table at 0.
#. Load every table entry and the eight initial states through the configuration ring,
   as in the "Configuration ring" section of :doc:`interface`. The contents must be
   those that your pattern generation assumes for the memories.
#. Stop ``core_clk`` and ``ring_clk`` low.
#. Give five TCK cycles with ``tap_tms`` high. The TAP is not on a chain, so this reset
   is what sets its BIST start output to a known 0 for pattern generation.
#. Raise ``scan_mode`` with the clocks stopped. From here the tables cannot change.
#. Raise ``scan_en`` one shift cycle before the first shift pulse.

The ``test_setup`` macro of the STIL file does steps 4 to 6, and the ``load_unload``
procedure begins with step 7.

Sequence out of scan
~~~~~~~~~~~~~~~~~~~~

#. With the clocks stopped, lower ``scan_en`` and pull ``core_rst_n`` and ``ring_rst_n``
   low. With ``scan_mode`` at 1 both domains are in reset at once.
#. Give two pulses on both clocks, so that both reset synchronizers hold 0.
#. Lower ``scan_mode``. The reset stays asserted, because the synchronizers now hold it.
   Lowering ``scan_mode`` first would hand the reset to synchronizer flops that still
   hold pattern data.
#. Release both resets. Each domain leaves reset two edges of its clock later.

The ``scan_exit`` macro does this. The tables still hold the preload afterwards, and
the core reset has cleared parse enable, so set it again before traffic.

Scan shift
----------

Waveform
~~~~~~~~

The tester drives ``core_clk`` and ``ring_clk`` in phase at 100 MHz
(``core_period`` and ``ring_period`` of 10000.0 ps in ``constraints/shift.sdc``).
Within each 10 ns cycle:

.. list-table::
   :header-rows: 1

   * - Signal
     - Waveform
   * - ``scan_in``, ``scan_en``, ``scan_mode`` and every other input
     - changes at 0 ns
   * - ``core_clk``, ``ring_clk``
     - low at 0 ns, rises at 5 ns, falls at the start of the next cycle
   * - ``scan_out``
     - strobed at 4 ns
   * - ``tap_tck``, ``tap_tms``
     - held at 0 and 1

The shift constraints give every scan input and output 5 ns outside the block (input
and output delays of 5000 ps on ``scan_en``, ``scan_mode``, ``scan_in`` and
``scan_out``). An input driven at 0 ns changes 5 ns after one rising edge and 5 ns
before the next, which is exactly what the constraints time. ``scan_out`` is valid at most 5 ns after the edge that shifts it, and is strobed
9 ns after that edge, at 4 ns of the next cycle. The first strobe of a load therefore
shows the last cell's captured value through its QN. Sign-off timed the shift mode with
these worst slacks (run record 025):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``gien_prs``
     - +3,444 ps, from ``scan_mode``
     - +4.5 ps
   * - ``gien_prs_s6``
     - +3,626 ps, from ``scan_mode``
     - +7.6 ps
   * - ``gien_prs_s6_fast``
     - +3,418 ps, from ``scan_mode``
     - +5.2 ps

``scan_en`` reaches every SE pin and clock gate test enable through buffers. The shift
mode times it and ``scan_mode`` as inputs with a 5 ns budget, at SS and FF. The shift
mode file holds both by case analysis, and ``constraints/scan_ports.sdc``, which sign-off
and the flow add to that mode, releases them so that their paths are timed. Change
``scan_en`` only in a cycle without clock pulses: raise it one cycle before the first
shift pulse, and lower it one cycle before the launch pulse. ``load_unload``,
``capture_core`` and ``capture_ring`` do so. The path from ``scan_en`` through the gate
of each ``scan_out`` is not timed, because a 5 ns budget at both ends fills the cycle, so
no pattern may strobe ``scan_out`` within a cycle of a change of ``scan_en``. The STIL
check fails a file that does.

Chains
~~~~~~

``SDFHx1`` has only a QN output, and the stitching connects each cell's QN to the next
cell's SI. Each cell therefore holds the inverse of the cell before it, and ``scan_out``
carries the inverse of the last cell, so a chain inverts from ``scan_in`` to
``scan_out`` exactly when its cell count is odd. Timing repair put inverters on some
links and tails of the final netlists, always two or four on one link, so they change no
cell's polarity; the chain report's Inversions column counts them with the QN outputs.
The STIL file marks every inverted cell with ``!``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Cells each
     - ``scan_in`` to ``scan_out``
     - Lockup latches
   * - 0 to 6
     - 741
     - inverted
     - 0, 6, 2, 2, 6, 3, 3
   * - 7 to 15
     - 740
     - not inverted
     - 2, 3, 5, 2, 2, 6, 3, 6, 1

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Chain 0 holds ``core_clk`` cells
only, and the other 15 pass between ``core_clk`` and ``ring_clk``. The 11,847 cells are
listed in order in the STIL file and in ``scan_chains.def``, and the chain report
(``make chain_report``) gives the longest hop between cells, 20.9 um (chain 14).

The six-stage part has 14,498 cells:

.. list-table::
   :header-rows: 1

   * - Chains
     - Cells each
     - ``scan_in`` to ``scan_out``
     - Lockup latches
   * - 0 and 1
     - 907
     - inverted
     - 0, 4
   * - 2 to 15
     - 906
     - not inverted
     - 2, 6, 4, 1, 1, 4, 4, 1, 4, 3, 4, 4, 2, 4

Chain 0 holds ``core_clk`` cells only. The chain report gives a longest hop of 20.5 um
(chain 6).

Wherever a chain passes from one clock to the other, a ``DLLx1`` lockup latch sits on
the launching cell's clock. The latch is open while its clock is low, so it holds the
bit through the high phase, and the cell on the other clock takes it at the next rising
edge even if the two clock trees are skewed. With the clocks in phase it adds no shift
cycle. There are 52 in the five-stage part (24 on ``core_clk`` and 28 on ``ring_clk``)
and 48 in the six-stage part (23 and 25), and the STIL file names each with the cell
that it follows.

Scan outputs
~~~~~~~~~~~~

The RTL drives ``scan_out = scan_in & {SCAN_CHAINS{scan_en}}``, and the stitching moves
each AND gate's data input from ``scan_in[n]`` to the QN of chain *n*'s last cell. Each
``scan_out`` is therefore the chain's tail gated by ``scan_en``, and reads 0 whenever
``scan_en`` is 0: in functional operation, in capture and during memory BIST. The
capture procedures expect 0 on every ``scan_out``.

At-speed capture
----------------

Capture uses two pulses of one clock. The first launches transitions from the loaded
state, and the second captures them one functional period later:

#. One 10 ns cycle with the clocks stopped lowers ``scan_en``.
#. One 10 ns cycle carries the launch and capture pulses. In ``capture_core``,
   ``core_clk`` rises at 5.000 ns and 5.833 ns and is high for 416.7 ps each time, so the
   capture edge follows the launch edge by the 833.3 ps of ``core_period`` in
   ``constraints/capture.sdc``. ``ring_clk`` stays low.

``capture_ring`` does the same with two ``ring_clk`` pulses rising at 1 ns and 5 ns, 4 ns
apart (``ring_period``), and ``core_clk`` low. The inputs keep the values of the cycle
before, ``scan_in`` stays 0, and ``tap_tck`` stays low.

``constraints/capture.sdc`` sets the functional periods (833.3 ps, 4 ns and 20 ns),
holds ``scan_mode`` at 1 and ``scan_en`` and ``scan_in`` at 0, and sources the port
budgets and crossing bounds of functional mode. It therefore times:

* every path between ``core_clk`` flops at 833.3 ps, and every path between ``ring_clk``
  flops at 4 ns, through the D inputs of the scan cells
* the reset pins through the ``scan_mode`` AND gates, bounded by one period of their
  domain
* the window bus, vector, ring and TAP port budgets
* the crossings between the clocks, bounded by one period of the receiving clock

With ``scan_en`` at 0 no SI input is timed, and ``scan_out`` is a constant 0. Since one
clock pulses in each capture, no crossing is launched and captured in one test, which
suits crossings that are only bounded, not timed.

Memory BIST through the TAP
---------------------------

TAP registers
~~~~~~~~~~~~~

The instruction register is 4 bits and captures 0001. Every register shifts least
significant bit first from ``tap_tdi`` towards ``tap_tdo``. Codes and values come from
``rtl/prs_pkg.sv`` and ``rtl/prs_tap.sv``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Captures
   * - IDCODE
     - 0001
     - 32 bits
     - 0x16A5_0001 in the five-stage part and 0x16A6_0001 in the six-stage part
       (``IDCODE_VALUE``)
   * - MBIST_START
     - 0100
     - 32 bits. Update-DR with 0xC3A5_5A3C (``MBIST_START_CODE``) in it starts BIST.
     - 0
   * - MBIST_STATUS
     - 0101
     - 16 bits
     - the status below
   * - BYPASS
     - 1111 and every other code
     - 1 bit
     - 0

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - BIST is running
   * - 1
     - done
     - BIST has finished since the last start or core reset
   * - 2
     - pass
     - done, and no macro failed
   * - 3 to 12, or 3 to 14 in the six-stage part
     - fail
     - one sticky bit per macro, listed below, valid only with done
   * - 13 to 15, or 15 in the six-stage part
     - unused
     - 0

A passing run reads 0x0006. The status crosses to TCK as one word through a
handshake, so every capture reads a word that the core held, at most 10 TCK cycles
late. Pass and fail read 0 until done does.

IDCODE of each level
~~~~~~~~~~~~~~~~~~~~

``IDCODE_VALUE`` in ``rtl/prs_pkg.sv`` holds the version in bits 31:28 and the part
number in bits 27:12, 0x6A50 for five stages and 0x6A60 for six. The manufacturer
field is 0 and bit 0 is 1. Each level captures:

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Version
     - IDCODE
   * - ``gien_prs``
     - 5
     - 1
     - 0x16A5_0001
   * - ``gien_prs_eco1``
     - 5
     - 1
     - 0x16A5_0001, release 1.1's, since the ECO's patches leave the package as it is
   * - ``gien_prs_s6``
     - 6
     - 1
     - 0x16A6_0001
   * - ``gien_prs_s6_fast``
     - 6
     - 1
     - 0x16A6_0001
   * - ``gien_prs_s6_fast_eco1``
     - 6
     - 2
     - 0x26A6_0001, from the level's patched package

The grade's IDCODE and that of its ECO level differ in bits 28 and 29 only. A STIL
file written for the grade therefore fails every good die of the ECO level, so test
each level with the STIL file of its own build.

Starting BIST and reading its status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tap_tck`` runs at 20 ns (``tck_period`` in ``constraints/mbist.sdc``). Drive ``tap_tms``
and ``tap_tdi`` at the falling edge of TCK and strobe ``tap_tdo`` in the high phase,
because TDO changes on the falling edge. The TAP port budgets give TMS and TDI 10 ns from
the rising edge, and TDO is valid 10 ns after the falling edge, so the STIL file drives
TMS and TDI at 0 ns, raises TCK at 10 ns and strobes TDO at 15 ns. Run ``core_clk`` at
833.3 ps throughout.

From Test-Logic-Reset, one TCK cycle per character:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - TMS
     - TDI
   * - To Run-Test/Idle
     - 1
     - ``0``
     - ``0``
   * - Instruction MBIST_START
     - 10
     - ``1100 0001 10``
     - ``0000 0010 00``
   * - Code 0xC3A5_5A3C
     - 37
     - ``100``, 31 times ``0``, ``1``, ``10``
     - ``000``, ``00111100 01011010 10100101 11000011``, ``00``
   * - Wait in Run-Test/Idle
     - 110
     - all ``0``
     - all ``0``
   * - Instruction MBIST_STATUS
     - 10
     - ``1100 0001 10``
     - ``0000 1010 00``
   * - Status, 16 bits
     - 21
     - ``100``, 15 times ``0``, ``1``, ``10``
     - all ``0``

The start leaves the TAP as a pulse one TCK period long, from the falling edge in
Update-DR. IDCODE is read the same way with instruction ``0001`` (TDI ``0000 1000 00``)
and 32 data bits.

Run time
~~~~~~~~

``rtl/prs_mbist.sv`` runs up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0);
up(r0) with one operation per core cycle. That is 10 operations on each of the 256
words (``STATE_BITS`` is 8), 2,560 cycles. A drain of ``DRAIN_LAST`` + 1 = 8 cycles
follows (``DRAIN_LAST`` is ``NUM_STAGES`` + 2), which covers the command's trip through
the five stage registers and the compare behind the last macros, and done rises 2,568
cycles after the start is taken. Taking the start costs up to 3 more cycles (two
synchronizer flops and the edge detector), 2,571 in all, 2.142 us at 833.3 ps. The done
word then needs up to 10 TCK cycles to reach the TAP, since it can wait behind a word
offered just before it.

In the six-stage part ``DRAIN_LAST`` is 8, for six stage registers, so the drain takes
9 cycles, done rises 2,569 cycles after the start is taken, and the run takes 2,572
cycles in all, 2.143 us.

The STIL pattern of either part waits 118 TCK cycles, 2.36 us, which covers the 2,571 or
2,572 core cycles and the 10 TCK cycles of the status handshake. The status is captured
at the rising edge of the 13th cycle of the status macro, 2.63 us after the start pulse
rises.

Reading a fail
~~~~~~~~~~~~~~

Each collar compares the read data of its two macros one cycle after every checked read
and keeps a sticky fail bit for each, set by any mismatched bit of any read in the run.
Status bit *i* is strobed in cycle 14 + *i* of the ``tap_mbist_status`` macro, counting
from 1, so a tester fail in cycles 17 to 26 (17 to 28 in the six-stage part) names one
macro:

.. list-table::
   :header-rows: 1

   * - Bit
     - Cycle
     - Macro
   * - 3, 5, 7, 9, 11
     - 17, 19, 21, 23, 25
     - 256 x 128 of stage 1 to 5, ``g_stage[k].u_stage.u_table.u_sram_wide.u_ram``
   * - 4, 6, 8, 10, 12
     - 18, 20, 22, 24, 26
     - 256 x 64 of stage 1 to 5, ``g_stage[k].u_stage.u_table.u_sram_narrow.u_ram``
   * - 13, six-stage part only
     - 27
     - 256 x 128 of stage 6, ``g_stage[5].u_stage.u_table.u_sram_wide.u_ram``
   * - 14, six-stage part only
     - 28
     - 256 x 64 of stage 6, ``g_stage[5].u_stage.u_table.u_sram_narrow.u_ram``

Here *k* is the stage number less one. A failing run reads done without pass, for example
0x0042 when only stage 2's 256 x 64 macro failed.

What BIST does to the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start clears parse enable and every valid bit in flight, holds every ring access until
done, clears the status and sets busy. A start while BIST runs is ignored, and a core
reset stops it (busy 0, done 0). While BIST runs, each collar gives the macro pins to
BIST, and ``constraints/mbist.sdc`` times the macros on those paths alone. March C- ends
with every word at 0, so reload the tables and set parse enable again before traffic.

TAP reset and power-up
----------------------

The TAP has no TRST. Five TCK cycles with ``tap_tms`` high reach Test-Logic-Reset from
any state. There the instruction becomes IDCODE, the BIST start output falls at the next
falling edge of TCK, and ``tap_tdo`` is 0, as it is in every state but Shift-IR and
Shift-DR.

Power-up
~~~~~~~~

In this sequence no BIST start can occur:

#. Apply power with ``core_rst_n`` and ``ring_rst_n`` low, ``scan_mode`` and ``scan_en``
   low, and ``tap_tms`` high.
#. Run ``core_clk`` and ``ring_clk`` for at least two cycles each. With ``scan_mode`` at 0
   a reset pin acts only through its synchronizer.
#. Give at least five TCK cycles with ``tap_tms`` high while ``core_rst_n`` is still low.
#. Release ``core_rst_n``, and ``ring_rst_n`` when the ring is needed.

The core's start detector is reset to 1, so a start output that is still high when the
core leaves reset is not taken, and step 3 has lowered it before the release. After that
only an Update-DR with MBIST_START selected and 0xC3A5_5A3C in the data register starts
BIST. The ``tap_bist`` pattern of the STIL file follows this sequence and keeps the ring
in reset.

Test times
----------

.. list-table::
   :header-rows: 1

   * - Test
     - Five-stage part
     - Six-stage part
   * - One scan load or unload, at 10 ns a cycle, as long as the longest chain
     - 741 cycles, 7.41 us
     - 907 cycles, 9.07 us
   * - One scan pattern, load and unload overlapped, with capture (``scan_en`` rise,
       the shifts and two capture cycles, at 10 ns)
     - 744 cycles, 7.44 us
     - 910 cycles, 9.10 us
   * - Memory BIST from the start pulse to done, at 833.3 ps
     - 2,571 cycles, 2.14 us
     - 2,572 cycles, 2.14 us
   * - IDCODE readout from Run-Test/Idle, at 20 ns
     - 47 cycles, 0.94 us
     - 47 cycles, 0.94 us
   * - ``tap_bist``: power-up, IDCODE, BIST start, wait and status, at 20 ns
     - 254 cycles, 5.08 us
     - 254 cycles, 5.08 us

A scan test of *N* patterns takes about *N* times 7.44 us, or 9.10 us in the six-stage
part, and one final unload.

The STIL file
-------------

``make views`` writes ``build/views/gien_prs.stil`` (IEEE 1450) with
``scripts/write_stil.py`` from the final netlist, the chain file, ``rtl/prs_pkg.sv``,
``rtl/prs_tap.sv``, ``rtl/prs_mbist.sv`` and the shift, capture and memory BIST
constraints. ``make views LEVEL=gien_prs_s6`` writes ``build/s6/views/gien_prs.stil`` for
the six-stage part. The script reads the package with the level's defines, which make
passes in ``RTL_DEFINES`` and which you can also give with ``--define PRS_STAGES=6``, and
the file's header names them. It holds:

.. list-table::
   :header-rows: 1

   * - Block
     - Content
   * - ``Signals``, ``SignalGroups``
     - Every port bit of the netlist, with ``ScanIn`` on ``scan_in[n]`` and ``ScanOut`` on
       ``scan_out[n]``. The group ``tap_pins`` is TCK, TMS, TDI and TDO in that order.
   * - ``Timing``
     - ``shift``, ``capture`` and ``tap`` as described above, with times rounded to 1 ps.
       In ``tap`` each 20 ns cycle carries 24 ``core_clk`` and 5 ``ring_clk`` pulses.
   * - ``ScanStructures``
     - 16 chains with ``ScanIn``, ``ScanOut``, ``ScanLength``, ``ScanInversion``,
       ``ScanMasterClock`` and ``ScanCells`` from ``scan_in`` to ``scan_out``. A cell
       marked ``!`` holds the inverse of the one before it. Lockup latches are named in
       annotations.
   * - ``Procedures``
     - ``load_unload``, ``capture_core`` and ``capture_ring``
   * - ``MacroDefs``
     - ``test_setup``, ``scan_exit``, ``tap_reset``, ``tap_idcode``,
       ``tap_mbist_start`` and ``tap_mbist_status``
   * - ``Pattern``
     - ``tap_bist``, with its ``PatternBurst`` and ``PatternExec``

After writing, the script reads the file back and checks it against its sources. The
signals must be the netlist's port bits, and every scan flop must be in exactly one
chain. Each chain's cells must follow the netlist's wiring from ``scan_in`` to the
``scan_en`` gate at ``scan_out``, in the order of the chain file, with lengths and
inversion marks that match the wiring. Timing repair put inverters on the ``scan_en``
tree of the six-stage part and the grade, and the check counts them on the way to every
SE pin and ``scan_out`` gate and refuses an odd count. The procedures must give the constraints'
periods, the TAP macros must shift the RTL's codes and expect its IDCODE and a passing
status, and the pattern must wait out BIST. ``make stil_catches`` shows this check
failing on four faults planted in a copy.

The script refuses a netlist whose ``out_vector`` width and macro count are not those of
the stage count that the defines give, so that one part's netlist cannot get the other
part's IDCODE and BIST timing. The netlist bench and the reset test refuse such a netlist
too, and ``make level_catches`` gives each of the three the level's netlist with the
other stage count and passes only when all three stop.

Three netlist simulations read the file:

.. list-table::
   :header-rows: 1

   * - Target
     - What it takes from the file
   * - ``make scan_shift``
     - Every chain's length and inversion. In the last 16 shift cycles it compares every
       cell's QN with the bit that the file's order and marks put there.
   * - ``make netlist_bist``
     - ``tap_idcode``, ``tap_mbist_start``, ``tap_mbist_status`` and the wait, played in
       the bench's memory BIST run. Every strobed TDO is compared with the file, and the
       status is read once after the file's wait.
   * - ``make stil_pattern``
     - The whole ``tap_bist`` pattern, every input change and strobe at its time, with
       ``core_clk`` and ``ring_clk`` running inside each TCK cycle.

1.3 GHz grade of the six-stage part
-----------------------------------

The grade ``gien_prs_s6_fast`` is the six-stage part with ``core_clk`` at 769.2 ps
(1.3 GHz). It is tested as the six-stage part, with the same TAP codes, IDCODE
0x16A6_0001, fail bits and test sequences. At-speed capture and memory BIST run
at 769.2 ps, while shift stays at 10 ns, ``ring_clk`` at 4 ns and ``tap_tck`` at
20 ns. The grade reads its own mode files:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - Constraints
   * - shift
     - 10 ns, in phase with ``ring_clk``
     - ``constraints/gien_prs_s6_fast/shift.sdc``, the released shift mode
   * - capture
     - two pulses 769.2 ps apart
     - ``constraints/gien_prs_s6_fast/capture.sdc``
   * - memory BIST
     - 769.2 ps
     - ``constraints/gien_prs_s6_fast/mbist.sdc``

In ``capture_core``, ``core_clk`` rises at 5.000 ns and 5.769 ns and is high for
384.6 ps each time, so that the capture edge follows the launch edge by the
769.2 ps of ``core_period``. The capture constraints time every path between
``core_clk`` flops at that period, and ``capture_ring`` is unchanged. Run
``core_clk`` at 769.2 ps throughout the TAP sequences. In the STIL file's ``tap``
timing each 20 ns TCK cycle carries 26 ``core_clk`` pulses instead of 24.

Memory BIST takes the six-stage part's 2,572 core cycles from the start pulse,
which is 1.978 us at 769.2 ps. The STIL pattern waits 109 TCK cycles, 2.18 us,
the 2,572 core cycles rounded up to whole TCK cycles and 10 more for the status
handshake. The status is then captured 2.45 us after the start pulse rises.

Chains of the grade
~~~~~~~~~~~~~~~~~~~

The grade has the six-stage part's 14,498 scan cells, but its own layout places
and stitches them, so the cell order, the lockup latches and the hops differ. The
chain report of ``make views LEVEL=gien_prs_s6_fast`` on the grade's final layout
(``build/s6_fast/views/scan_chains.rpt``) gives:

.. list-table::
   :header-rows: 1

   * - Chains
     - Cells each
     - ``scan_in`` to ``scan_out``
     - Lockup latches
   * - 0 and 1
     - 907
     - inverted
     - 0, 6
   * - 2 to 15
     - 906
     - not inverted
     - 1, 3, 2, 2, 4, 0, 2, 2, 2, 3, 2, 6, 0, 6

Chains 0, 7 and 14 hold ``core_clk`` cells only. There are 41 lockup latches, 22 on
``core_clk`` and 19 on ``ring_clk``, and the longest hop between cells is 20.5 um
(chain 14), within the 25 um limit. The chain report passed 6 of 6 checks. Use the
grade's chain file and STIL file with the grade's netlist only.

Test times of the grade
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - 1.3 GHz grade
   * - One scan load or unload, at 10 ns a cycle
     - 907 cycles, 9.07 us
   * - One scan pattern, load and unload overlapped, with capture
     - 910 cycles, 9.10 us
   * - Memory BIST from the start pulse to done, at 769.2 ps
     - 2,572 cycles, 1.98 us
   * - IDCODE readout from Run-Test/Idle, at 20 ns
     - 47 cycles, 0.94 us
   * - ``tap_bist``: power-up, IDCODE, BIST start, wait and status, at 20 ns
     - 245 cycles, 4.90 us

STIL file of the grade
~~~~~~~~~~~~~~~~~~~~~~

``make views LEVEL=gien_prs_s6_fast`` writes ``build/s6_fast/views/gien_prs.stil``
with ``scripts/write_stil.py``, from the grade's final netlist and chain file, the
defines ``PRS_STAGES=6`` and ``--constraints constraints/gien_prs_s6_fast``. The
capture procedures, the ``tap`` timing and the BIST wait therefore follow the
grade's mode files. Its ``MacroDefs`` are the six-stage part's, and its ``tap_bist``
pattern differs from the six-stage part's only in the wait.

On the grade's final layout the file's read-back check passed 12 of 12 checks
(run record 024). The scan shift, reset, netlist BIST and STIL pattern simulations
ran on the grade's final netlist in its sign-off (run record 025), the netlist BIST
and the STIL pattern at 769.2 ps. The simulations have no delays
(``-nospecify``), so the period changes no result of the netlist BIST.

Running the netlist tests
-------------------------

``make own_checks`` runs every own script on the five-stage part's final layout and
netlist in ``build/flow``: the feed points, the routed floorplan, the SLVT share, the
chain report, the scan shift, the reset test, the netlist BIST, the STIL pattern, the
status capture test and ``make level_catches``.
``make own_checks LEVEL=gien_prs_s6`` does the same for the six-stage part in
``build/s6/flow``. Each level compiles the package, the RTL and the bench with the defines
of its design file. ``make own_checks LEVEL=gien_prs_eco1`` runs them on the ECO level in
``build/eco1/flow``, with the patched RTL and bench of ``build/eco1/src``, and also checks
that its chain report and hand-off chains are those of its base level's database
(``make chain_unchanged``).

To test another netlist of a level, such as the placed one, name it with its chain file,
layout and a STIL file of its own, which make writes:

.. code-block:: shell

   make scan_shift netlist_bist stil_pattern chain_report LEVEL=gien_prs_s6 \
       TEST_NETLIST=build/s6/flow/7_detail_place.v TEST_CHAINS=build/s6/flow/scan_chains.tsv \
       TEST_DEF=build/s6/flow/7_detail_place.def TEST_STIL=build/s6/tests/placed.stil

The chain report of a layout other than the final one goes to the level's
``tests/chain_report`` folder, so that the views never take it.

What was run
------------

On the current final layouts, each level's sign-off in run record 025 (``make
signoff_levels`` from a clean clone of commit ``95496bd``) ran ``make own_checks``:

.. list-table::
   :header-rows: 1

   * - Run
     - ``gien_prs``, ``gien_prs_eco1``
     - ``gien_prs_s6``
     - ``gien_prs_s6_fast``, ``gien_prs_s6_fast_eco1``
   * - ``make chain_report``
     - 6 of 6 checks, 740 to 741 cells a chain, longest hop 20.9 um
     - 6 of 6 checks, 906 to 907 cells, 20.5 um
     - 6 of 6 checks, 906 to 907 cells, 20.5 um
   * - ``make views`` (STIL check)
     - 12 of 12 checks
     - 12 of 12 checks
     - 12 of 12 checks
   * - ``make scan_shift``
     - 16 of 16 chains, every cell in order
     - 16 of 16 chains
     - 16 of 16 chains
   * - ``make reset_x``
     - the RTL and three netlist runs, 2,187 samples each, no failure
     - the same
     - the same
   * - ``make netlist_bist``
     - passes with the file's TAP macros and 118 TCK cycles of wait, at 833.3 ps
     - the same
     - passes with 109 TCK cycles of wait, at 769.2 ps
   * - ``make stil_pattern``
     - 254 vectors, 246 strobes, 0 mismatches
     - 254 vectors, 246 strobes, 0 mismatches
     - 245 vectors, 237 strobes, 0 mismatches
   * - ``make level_status_capture``, on the level's RTL
     - 50 trials, every capture at a core reset read 0x0006 or 0x0000
     - the same
     - the same

On each ECO level ``make chain_unchanged`` found the chain report and hand-off chains
equal to those of its base level.

With the scripts of commit ``df98841``, ``make scan_shift_catches``,
``make stil_pattern_catches``, ``make reset_x_catches`` and ``make level_catches``
each caught their fault on the final netlists of ``gien_prs``, ``gien_prs_s6`` and
``gien_prs_s6_fast``, and ``make level_catches`` also on the two ECO levels.
``make stil_catches`` and ``make chain_report_catches``, which plant their faults in
cases of their own, caught every fault; ``make stil_catches`` also runs in
``make ci``.

The bench's ``bist_fault`` run makes one chosen macro read one wrong bit (the project's
SRAM models take ``+fault_stage`` and ``+fault_macro``) and checks that exactly that
macro's fail bit is set: stage 4's 256 x 64 macro (bit 10) in the five-stage part and
stage 6's 256 x 128 macro (bit 13) in the six-stage part. The sign-off command's
gate-level runs repeat it on the synthesized and final netlists. ``make
fail_bits_catches`` swaps each collar's two fail bits in a copy of the RTL, and the run
fails there on both parts. A swap between two fail bits other than the chosen one is
not caught.

Neither ECO level adds a flop, so each keeps the chains, lockup latches and chain
file of its base level. The five-stage ECO's STIL file differs from the five-stage
part's only in its header; the grade's ECO level has its own IDCODE, so its STIL file
expects 0x26A6_0001.

Not run: ``test_setup``, ``load_unload`` with pattern data, the capture procedures and
``scan_exit`` in any simulation, pattern generation, and any tester.
