Crossing repairs and new layouts of every level
===============================================

Three faults at the clock crossings and scan ports needed an RTL or constraint
change on every laid-out level, so every level was laid out again from one set of
sources. The machine was new, with an empty build folder, so every database here
was built from the committed files.

BIST status across a core reset
-------------------------------

A core reset that fell just before a Capture-DR of MBIST_STATUS, after a passing
BIST, made the capture read 0x0002 (done, no pass, no fail bit). Done crossed to
TCK through its own two-flop synchronizer, while pass and fail crossed with no
synchronizer and cleared on the same core edge as done, so for two TCK cycles the
old done qualified the new pass and fail. Busy and done also crossed through two
separate synchronizers, which can resolve differently on the edge where both
change.

``eco/repairs/rtl.patch`` replaces both crossings with one handshake. The core
offers busy, done, pass and the fail bits as one held word with a toggle, and
loads the next word only when the TAP's acknowledge of the last one has come back
through a synchronizer. The TAP loads the word on its synchronized offer and
acknowledges it. Test-Logic-Reset holds the acknowledge low, which gives the
handshake a known state in four-state simulation. The patch adds 32 flops on the
five-stage part and 36 on the six-stage part (the word on each side, the offer,
the acknowledge and their synchronizers), removes the four of the old
synchronizers, and goes on last at every level, after the ECO patches, whose
hunks it does not touch.

``tests/status_capture_tb.sv`` was written from the interface and test guide. It
resets the core for 2 to 6 core cycles in the Select-DR or Capture-DR cycle of a
status read, at five offsets, after a passing BIST (50 trials a run), and reads
the status back to back around the end of every run:

.. list-table::
   :header-rows: 1

   * - RTL
     - Five-stage, 833.3 ps
     - Six-stage, 833.3 ps
     - Six-stage, 769.2 ps
   * - Released (``make status_capture_catches``)
     - 0x0002 in 50 of 50 trials
     - 0x0002 in 50 of 50
     - 0x0002 in 50 of 50
   * - Repaired (``make status_capture``)
     - 0x0006 at the capture, then 0x0000, in 50 of 50
     - the same
     - the same

The back-to-back reads saw only 0x0001 and 0x0006 on either RTL. A simulation
without delays cannot show the skew between two synchronizers, so that half of
the fault is covered by the design of the handshake, not by this test. The
test's captures come within two TCK edges of the reset, so a correct design
always reads the word from before it there, and only the later reads see 0x0000.

The STIL writer now reads the handshake and waits 10 TCK cycles for it after the
BIST's core cycles (118 TCK cycles at 833.3 ps, 109 at 769.2 ps), since the done
word can wait behind a word offered just before it.

Ring acknowledge margin after a ring reset
------------------------------------------

After a ring reset the node takes a new command in its third ring cycle, and the
core drops the old acknowledge at its third core edge after the request falls.
The request path, the acknowledge path and those three core cycles must fit in
one ring cycle, which at core_clk four times a 250 MHz ring_clk leaves one core
period, 1,000 ps. The released constraints bounded the request crossing by one
core period and the acknowledge crossing by one ring period, so nothing held the
sum. ``constraints/ring_handshake.sdc`` bounds each path to 400 ps, clock-to-output
and setup included, and joins the func, capture and mbist modes of every sign-off
configuration and the flow's functional constraints.

On the five-stage part's new layout the request paths carry up to 343 ps, most of
it five buffers of the flow's hold repair. A run of sign-off's slack check with the bound
cut to 20 ps and the scan ports' input budgets raised to 9.95 ns (a copy of the
configuration in the build folder, ``signoff run ... --only slack -j 2``) failed
exactly the twelve bounded endpoints, six request and six acknowledge paths, in
the func, capture and mbist modes at every corner, and the scan ports' paths in
shift::

    fail setup/func/SS: -0.32276 ns (at least 0), g_stage[0].u_node.request$_DFFE_PP_/QN to g_stage[0].u_node.u_req_sync.stage1_q$_DFF_P_/D; 12 of 24842 endpoints miss, by 2.615 ns in all
    fail setup/func/FF: -0.14134 ns (at least 0), u_node_0.request$_DFFE_PP_/QN to u_node_0.u_req_sync.stage1_q$_DFF_P_/D; 12 of 24842 endpoints miss, by 1.119 ns in all
    fail setup/capture/SS: -0.32276 ns (at least 0), ...; 12 of 24830 endpoints miss, by 2.615 ns in all
    fail setup/mbist/SS: -0.32276 ns (at least 0), ...; 12 of 24832 endpoints miss, by 2.615 ns in all
    fail setup/shift/SS: -1.506 ns (at least 0), scan_mode to g_stage[4].u_node.out_data_q[4]$_DFF_P_/D; 12649 of 36715 endpoints miss, by 8189 ns in all
    SIGNOFF FAIL gien_prs_tight (not signed off): 0 passed; failed: slack

The worst request path in its report:

    Startpoint: g_stage[0].u_node.request$_DFFE_PP_ (ring_clk)
    Endpoint: g_stage[0].u_node.u_req_sync.stage1_q$_DFF_P_ (core_clk)
    Path Group: path delay
        0.3238   data arrival time
        0.0200    0.0200   max_delay
       -0.0190    0.0010   library setup time
       -0.3228   slack (VIOLATED)

Scan enable and scan mode budgets
---------------------------------

``constraints/shift.sdc`` sets both scan ports by case analysis and then gives
them 5 ns input delays, which a constant port never uses.
``constraints/scan_ports.sdc`` releases them in shift, in sign-off and in the
flow. The first tree stage then timed ``scan_en`` through the gate of each
``scan_out``: 5 ns in, 160 ps of buffers and the AND2, 5 ns out, in a 10 ns
cycle, -230.9 ps at SS on the five-stage part. That port-to-port path cannot meet
both budgets, and the tester never strobes ``scan_out`` within a cycle of a
``scan_en`` change, so the file gives it a false path, and the STIL check now fails
a file that strobes sooner (``make stil_catches`` plants a ``scan_en`` fall in the
launch vector: "capture_core strobes scan_out[0] 4.000 ns after scan_en changes").
The layouts were restarted from the tree stage with it. In the run above with a
9.95 ns budget, the ``scan_en`` tree reached a clock gate's SE pin about 830 ps
after the port (slack -1.039 ns), so at the 5 ns budget that path has about
3.9 ns to spare.

Layouts
-------

``make layout`` at four threads, from an empty build folder, for the three parts,
then the two ECO stages on their new starts. The flow's own timer on the final
databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized
     - Setup SS / hold FF (ps)
     - Shift setup SS (ps)
     - Final DEF
   * - ``gien_prs``
     - 48,072 (47,926 before)
     - +32.9 / +5.7
     - +3,417.5
     - ``b6d7cafb``, then ``eede7bd0``
   * - ``gien_prs_s6``
     - 59,029 (58,777)
     - +25.7 / +7.7
     - +3,610.2
     - ``a0a44c9f``, then ``5a1ef3b3``
   * - ``gien_prs_s6_fast``
     - 59,745 (59,786)
     - +37.8 / +5.7
     - +3,397.9
     - ``12894bec``
   * - ``gien_prs_eco1``
     - 405 cells added, 380 nets changed
     - +31.1 / +5.7, new paths +175.1 / +30.0
     - +3,418.6
     - ``16e600a9``, then ``b545f43f``
   * - ``gien_prs_s6_fast_eco1``
     - 71 spares, 178 nets touched
     - +37.5 / +5.7, new paths +125.4 / +41.3
     - +3,397.7
     - ``4b529647``

Shift setup fell from about 4.6 ns to 3.4 ns because ``scan_en`` and ``scan_mode``
paths are now timed. No level reported a slew, capacitance, fanout or antenna
violation. The functional ECO added 405 cells against 408 on release 1.2's
database, since three of its groups needed one buffer fewer.

The metal-only ECO stage first stopped on the repaired grade: "out_vector bit 64
of stage 6 is driven by a NOR2x1_ASAP7_75t_R, not a NOR2". Timing repair had sized
that clear gate up, and the stage took only NOR2xp33. Any NOR2 has the same pins,
so the stage now takes any (``67f4ddd``), and the plan tables were written again
from the new database. The spares that it wired:

.. image:: images/022-spares-used.png
   :alt: Spare clusters of the repaired grade, with the 71 spares that the ECO wired

.. image:: images/022-gien_prs_s6_fast-routed.png
   :alt: Routed layout of the repaired 1.3 GHz grade, below the supply mesh

First record runs
-----------------

The first ``--record`` runs of ``gien_prs`` and ``gien_prs_s6`` failed crossings
(13 of 14 items): with ``scan_mode`` released in shift, the search met
``core_rst_n`` and ``ring_rst_n`` at their reset synchronizers in shift mode, which
no entry listed. In shift, as in capture, ``scan_mode`` is 1 on the tester, so
shift joined the capture entry (``7470a3a``), and both runs were started again.

Both runs were started again and then failed electrical's port buffers::

    FAIL  electrical   24 of 25 items passed, 2559 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

and ``in_valid`` on the six-stage part. At placement each of these ports drove a
repair buffer, so the tree stage's ``buffer_ports`` gave it none, and the tree
stage's repair later took that buffer out. The routed-database ECO stage now
finds every signal port whose net reaches logic without a buffer or inverter of
its own, inserts a BUFx3 beside an input's pin ahead of its loads, keeps it from
later repair, routes the net, and stops if a port is still bare (``700b1ec``). On
the earlier final databases its check named exactly the two ports that sign-off
failed, and passed the grade and its ECO. The stage buffered ``core_rst_n`` and
``in_valid`` with 0 router violations and 0 antennas, and the grade's DEF came out
unchanged (``12894bec``), since its ports all had buffers. The table's second
hashes are the final DEFs after this stage, and the functional ECO was run again
on the new five-stage start.

Both runs were stopped once the failure showed, and the ``--record`` runs started
again on the mended layouts, the five-stage part and its ECO in one lane and the
grade and its ECO in the other. The six-stage part's run could not fit in this
session's time.

