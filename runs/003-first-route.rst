First routed layout and whole sign-off runs
===========================================

``make layout check_floorplan THREADS=4 ROUTE_THREADS=6`` on the five-stage RTL
of commit ``f2d1d84`` (reset pins through an AND in scan mode) built the clock
trees, routed, ran the ECO stage and merged the GDS. The layout that went to the
second sign-off run also has the stitching change of commit ``dd60324`` and the
ECO stage of commit ``8a22913``. Figures below are the flow's own, with the
flow's extraction, at SS and FF in the functional mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - Note
   * - Clock tree, before repair
     - -89.2
     - -33.6
     - n/a
     - 73 setup and 781 hold ends failing
   * - Clock tree, after repair at SS and FF
     - +24.7
     - +8.5
     - n/a
     - TNS 0 at both corners
   * - Global route
     - +30.5
     - +10.5
     - 29 tracks on 29 edges after 13,919 at the first pass
     - repair again at SS and FF
   * - Detailed route and ECO
     - +37.1
     - +8.0
     - 0 router violations
     - the ECO stage had nothing to repair

The macros' clock pins hang on an early branch of the core tree and arrive 55 to
68 ps ahead of the mean register arrival at SS (28 to 37 ps at FF), as the plan
asks. Port registers of ``core_clk`` lie within 9.5 ps of the mean arrival at SS,
and the largest clock pin slew is under 45 ps. Placed utilization rose from 48.2%
to 49.8% with the tree, hold buffers and repair.

First whole sign-off run
------------------------

The first whole run, on the layout of the flow's first routing (commit
``0ef97a0``), was stopped after 31 minutes, once it had shown one failure and most
groups had passed: slack 72 of 72 items, electrical 25 of 25, gatesim 22 of 22,
equiv, rtl, lvs, grid, macros and power. The failure was in crossings::

    fail synchroniser/g_stage[*].u_node.request: g_stage[1].u_node.ack to
    g_stage[1].u_node.u_ack_sync.stage1_q: stage 1 of 2
    (g_stage[1].u_node.u_ack_sync.stage1_q) must feed one flip-flop of its own
    clock and nothing else, and feeds g_stage[1].u_node.u_ack_sync.stage2_q,
    scan_lockup_5_340

The scan chain ran from the acknowledge synchronizer's first stage through a
lockup latch into the core clock. The stitching step now places every first stage
beside its second stage and makes the second stage the next cell of its chain,
trading places with the cell that was there. Placement had left some first stages
80 um from their second stage, so without the move the chain broke the 25 um hop
limit. The longest hop is now 24.5 um after legalization, and the second run's
crossings check passes 12 of 12 items.

An earlier partial run had found the raw reset pins on a path to 2,500 flops in
the functional mode, through the consensus term of the reset bypass mux; the
reset pins now act through an AND that ``scan_mode`` closes.

.. image:: images/gien_prs_routed.png
   :alt: Routed layout
