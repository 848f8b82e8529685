Functional ECO: empty slice for a failing stage
===============================================

The ECO stage (``flow/functional_eco.tcl``) ran on release 1.1's five-stage
routed database with ``make functional_eco LEVEL=gien_prs_eco1 THREADS=4``. make
first rebuilt the release database from the frozen scripts at four threads and
compared its routed DEF with the hash committed in ``eco/gien_prs_eco1/``::

    PASS: build/flow/final.def has the release's SHA-256 dd84edf3f6cc7c46

The bounds on the edit (408 cells at most 450, nets rerouted at most 1,620) were
derived in the specification's "ECO bounds" section and committed at ``261a4bf``,
before the first ECO run.

The edit
--------

The stage finds the 20 error registers, the 288 first delay registers and the 72
last-stage ``out_vector`` registers by their RTL names, cuts each slice bit's data
net at its register and adds the gates and buffer trees. The new cells' groups
follow where the release layout put the delay registers (stage 2's spread over
107 x 127 um, stage 4's over 5 x 25 um)::

    ECO: stage 1, 72 slice gates, no-error gate and 9 buffers in 8 groups
    ECO: stage 2, 72 slice gates, no-error gate and 14 buffers in 13 groups
    ECO: stage 3, 72 slice gates, no-error gate and 10 buffers in 9 groups
    ECO: stage 4, 72 slice gates, no-error gate and 5 buffers in 4 groups
    ECO: stage 5, 72 slice gates, no-error gate and 5 buffers in 4 groups
    ECO: 408 cells and 408 nets added, 380 nets gain or change pins
    ECO: new cells placed at most 7.49 um from their loads' centres

The 408 cells are 360 ``AND2x2``, 5 ``AND4x1``, 5 ``BUFx6f`` roots and 38
``BUFx4`` group buffers. The placer moved one buffer 7.5 um, since no nearer site
was free; every other new cell landed within a few sites of its load. The router
routed the 788 new and changed nets in 7 seconds, with 64 violations in its first
iteration and none in the sixth, and check_antennas found none. The whole
stage took 80 seconds.

.. image:: images/gien_prs_eco1_stage2.png
   :width: 640
   :alt: Stage 2's new cells in magenta between the macro columns

The picture (``make eco_picture LEVEL=gien_prs_eco1``) shows stage 2's 87 new
cells in magenta over the cell outlines and the M2 to M4 wires of its band, with
the stage 2 and stage 3 macro columns in black.

First run and the one change
----------------------------

In the first run the root buffer of each stage stood at the centre of its group
buffers, so the ``AND4x1`` drove the trunk itself. The worst new setup path, from
stage 3's error register to its delay register, read +52.7 ps at SS in the flow's
timer, with 274 ps of slew on the four-input gate's output. The root buffer was
moved beside the gate, which then drives a short wire, and the worst new path
rose to +156.6 ps. The same layout also showed that a gate and a net of the same
name stop sign-off's netlist reader, so the four-input gates are named
``*_no_error_gate``.

Timing in the flow's timer
--------------------------

.. list-table::
   :header-rows: 1

   * - Class (functional mode)
     - Release, setup SS / hold FF (ps)
     - ECO, setup SS / hold FF (ps)
   * - Cycle A, macro read data
     - +25.0 / +121.4
     - +24.5 / +121.4
   * - Cycle B, next stage's address pins
     - +49.9 / +47.3
     - +50.0 / +47.9
   * - Cycle B, macros' other pins
     - +57.0 / +31.9
     - +57.3 / +31.9
   * - Input ports
     - +85.6 / +12.3
     - +85.7 / +12.3
   * - Output ports
     - +73.2 / +37.9
     - +72.8 / +38.0
   * - All paths
     - +25.0 / +9.0
     - +24.5 / +9.0

No path or limit got worse than zero, so the stage's repair step did not run.
The worst new paths::

    Timing: worst new setup path 156.6 ps, from u_core_reset.stage2_q$_DFF_P_/QN to u_output.out_vector[345]$_SDFF_PP0_/D
    Timing: worst new hold path 30.8 ps, from g_stage[3].u_stage.slice[11]$_SDFF_PP0_/QN to u_output.g_align[3].g_delay.delay[0][11]$_DFF_P_/D

The worst new setup path is the existing reset path into ``out_vector``'s
register, which now passes the slice gate, and so are the next four in
``12_functional_eco.new_paths.rpt``. Sign-off's figures for this layout are in
record 014.

What this run did not check
---------------------------

The stage itself checks placement, supplies, antennas and the router's
violations. Equivalence, the frozen figures, timing at every corner and the
bench on the netlist are sign-off's (record 014).
