Run records
===========

Each run that decided something has a record beside this table. Slacks are in ps
at SS, 0.63 V, 100 C in the functional mode unless a record says otherwise; hold
is at FF. Area is the standard-cell area without macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`001-stage-count`
     - ``cefe44d`` + units
     - synthesis
     - -26 (six stages), -85 (five), estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,636 (six stages), 6,877 (five)
   * - :doc:`002-first-placement`
     - ``0fc8abf``
     - detailed placement
     - -17.8
     - -17.8
     - not judged (ideal clocks)
     - not run
     - not run
     - see record
   * - :doc:`003-first-route`
     - ``dd60324``
     - routed, ECO, GDS
     - +37.1
     - 0
     - +8.0 (FF)
     - 0 (29 tracks before the last repair)
     - 0
     - 9,020 (49.8% of the core with macros)
   * - :doc:`004-second-signoff`
     - ``dd60324``
     - whole sign-off run
     - slack 72 of 72 items pass
     - 0
     - met in every mode
     - n/a
     - drc 3 of 3 items pass
     - IR drop 7.73% and 9.83%, open
   * - :doc:`005-global-route`
     - ``544e65e`` (layout of ``1660bc7``)
     - global and detailed route
     - +30.5 at global route, +37.1 routed
     - 0
     - +10.5 at global route, +8.0 routed (FF)
     - 0 at the end of global route (13,919 tracks at the first pass)
     - 0 router violations
     - 8,808.7
   * - :doc:`006-bump-mesh`
     - ``0f39ff6`` (layout in a second work tree)
     - routed, IR, drc, lvs, routing checks
     - +45.1 (flow, ECO stage)
     - 0
     - +4.5 (flow, FF)
     - 0 at the end of global route (14,758 tracks at the first pass)
     - drc 3 of 3 items pass
     - IR drop 1.40% and 1.66%, closed (estimate)
   * - :doc:`007-recorded-signoff`
     - ``033381a``
     - whole sign-off run with ``--record``, SIGNOFF PASS
     - slack 72 of 72 items pass, +9.1 (estimate)
     - 0
     - +8.8 (FF, estimate)
     - 0 at the end of global route and after repair (17,473 tracks at the first pass)
     - drc 3 of 3 items pass
     - 8,841.9; IR drop 1.55% and 1.56% (estimate)
   * - :doc:`008-release`
     - ``5572465``, clean clone
     - whole sign-off run with ``--release``, SIGNOFF PASS
     - +9.1 (estimate), equal to record 007
     - 0
     - +8.8 (FF, estimate)
     - 0 at the end of global route
     - drc 3 of 3 items pass
     - 8,841.9; record check 20 of 20 figures equal
   * - :doc:`009-s6-congestion`
     - ``300140d``, six-stage, three seeds each
     - global route and demand map
     - +23.8 to +30.0 (baseline), +23.4 to +29.2 (trial), at global route
     - 0
     - +8.6 to +9.4 (baseline), +8.2 to +9.1 (trial), at global route
     - 0 at the end; first pass 10,703 to 11,950 (baseline), 6,746 to 8,325 (trial, not kept)
     - not run
     - not measured
   * - :doc:`010-s6-signoff`
     - ``c19179c``, then ``fac473e``, six-stage
     - whole sign-off run, all checks pass but the record (no row yet); then
       with ``--record``, SIGNOFF PASS
     - +30.1 (estimate)
     - 0
     - +8.8 (FF, estimate)
     - 0 at the end of global route (11,950 tracks at the first pass)
     - drc 3 of 3 items pass
     - 10,665; IR drop 1.33% and 1.21% (estimate)
   * - :doc:`011-five-stage-rerecord`
     - ``58345d4``
     - whole sign-off run with ``--record``, SIGNOFF PASS
     - +9.1 (estimate), as in record 007
     - 0
     - +8.8 (FF, estimate)
     - 0 at the end of global route (layout unchanged)
     - drc 3 of 3 items pass
     - 8,841.9; routed DEF byte-identical to release 1.0
   * - :doc:`012-release-1.1`
     - ``e6ad13d``, clean clone, both parts
     - whole sign-off runs with ``--release``, SIGNOFF PASS for both
     - +9.1 and +30.1 (estimates), equal to records 011 and 010
     - 0
     - +8.8 and +8.8 (FF, estimates)
     - 0 at the end of global route
     - drc 3 of 3 items pass for both
     - record check 21 of 21 figures equal for each part; both DEFs byte-identical
   * - :doc:`013-functional-eco`
     - ``59de7e1``, ECO level on release 1.1's five-stage database
     - ECO stage: 408 cells and 408 nets added, incremental route, fill
     - +24.5 (flow's timer, +25.0 before)
     - 0
     - +9.0 (FF, flow's timer, unchanged)
     - incremental: 788 nets routed, 0 router violations
     - 0 router violations
     - 8,878.5 (sign-off figure); worst new path +156.6 (flow)
   * - :doc:`014-eco1-signoff`
     - ``2299959``, ECO level
     - whole sign-off run with ``--record``, SIGNOFF PASS
     - +8.3 (capture, estimate; +9.1 before)
     - 0
     - +8.8 (FF, estimate)
     - 850 nets rerouted (bound 1,620)
     - drc 3 of 3 items pass
     - 8,878.5; 408 cells added, 0 removed, resized or moved
   * - :doc:`015-release-1.2`
     - ``a3b316a``, clean clone, three levels
     - whole sign-off runs with ``--release``, SIGNOFF PASS for all three
     - +9.1, +8.3 and +30.1 (estimates), equal to records 011, 014 and 010
     - 0
     - +8.8 for each (FF, estimates)
     - 0 at the end of global route; ECO as in record 013
     - drc 3 of 3 items pass for each
     - record check 21 of 21 figures equal for each level; all three DEFs byte-identical
   * - :doc:`016-s6-fast-budget`
     - ``31bf2d1`` + the grade's sources, 1.3 GHz grade
     - budget on the released layout; first placement to global route
     - -34.5 on the released layout at 769.2 ps (sign-off view); +27.6 at global route (flow)
     - 0 at global route
     - +8.0 (FF, flow)
     - 12,986 tracks in the first pass, 1 at the end of the main pass
     - not run
     - 10,020 at global placement
   * - :doc:`017-s6-fast-first-layout`
     - ``1fb8140``, 1.3 GHz grade
     - routed, timing ECO, GDS; spare grid moved after it
     - +38.0 (flow)
     - 0
     - +8.6 (FF, flow)
     - 13,023 tracks in the first pass, 3 at the end of the main pass
     - 0 router violations
     - 9.1% SLVT of 68,264 placed cells
   * - :doc:`018-s6-fast-signoff`
     - ``b78be32``, 1.3 GHz grade, clean clone
     - whole sign-off run with ``--record``, SIGNOFF PASS (first run at ``9f042b0`` failed electrical)
     - +24.2 (func, capture and mbist at SS, estimate)
     - 0
     - +8.4 (FF, estimate)
     - as in record 017's flow
     - drc 3 of 3 items pass
     - 10,578.8 (sign-off figure); 4.3% SLVT; 700 spare cells
   * - :doc:`019-release-1.3`
     - ``b78be32``, then ``19adc4d`` (tag ``v1.3``), clean clones, four levels
     - ``--release`` on all four levels at ``19adc4d`` in one ``make signoff_levels``, SIGNOFF PASS for each
     - +9.1, +8.3, +30.1 and +24.2 at 769.2 ps (estimates), within 2% of records 011, 014, 010 and 018
     - 0
     - +8.8, +8.8, +8.8 and +8.4 (FF, estimates)
     - as recorded
     - drc 3 of 3 items pass for each
     - all four DEFs at their recorded hashes; every own script passed
   * - :doc:`020-metal-eco`
     - ``5250929``
     - metal-only ECO on the grade's routed database, partial sign-off
     - +22.5 in the flow's timer, new paths +107.1
     - 0
     - +9.1, new paths +33.4
     - 0
     - router clean; frozen 7 of 7, equiv pass
     - as the grade; 71 of 700 spares used, 186 nets rerouted
   * - :doc:`021-eco-signoff`
     - ``5054cea`` clean clone, own scripts again at ``323df11``
     - ``--record`` sign-off of ``gien_prs_s6_fast_eco1``, SIGNOFF PASS
     - +24.1 at 769.2 ps (estimate)
     - 0
     - +8.3 (FF, estimate)
     - 0
     - drc 3 of 3 items pass
     - 10,578.8 (sign-off figure); 71 of 700 spares used
   * - :doc:`022-crossing-repairs`
     - ``71bebb1`` to ``7470a3a``, from an empty build folder
     - every level laid out again with the crossing repairs; ECO stages on the new starts
     - +32.9, +31.1, +38.2, +37.8 and +37.5 in the flow's timer; bound cut to 20 ps fails the request paths (-322.8)
     - 0
     - +5.7 to +7.7 (flow's timer)
     - 0
     - no limit or antenna violation
     - 48,072, 59,029 and 59,745 cells synthesized; 405 ECO cells; 71 spares
   * - :doc:`023-record-runs`
     - ``4648eb6``, from an empty build folder
     - record runs of ``gien_prs`` and ``gien_prs_eco1``: SIGNOFF PASS; the six-stage levels not run
     - +39.0 and +39.1
     - 0
     - +4.5 and +5.1
     - 0
     - drc 3 of 3 items pass
     - 9,019 and 9,055.3 (sign-off figures)
   * - :doc:`024-six-stage-record-runs`
     - ``bb0041c``, from an empty build folder
     - record runs of ``gien_prs_s6``, ``gien_prs_s6_fast`` and ``gien_prs_s6_fast_eco1``: SIGNOFF PASS; views of all five levels
     - +31.7, +47.2 and +46.9
     - 0
     - +7.6, +5.2 and +5.2
     - 0
     - drc 3 of 3 items pass
     - 10,774.7, 10,697.1 and 10,697.1 (sign-off figures); 183 nets rerouted by the metal-only ECO
   * - :doc:`025-signoff-levels`
     - ``95496bd`` clean clone
     - ``make signoff_levels`` whole in two lanes: SIGNOFF PASS at all five levels, 21 of 21 figures each equal to the record
     - +39.0, +39.1, +31.7, +47.2 and +46.9
     - 0
     - +4.5, +5.1, +7.6, +5.2 and +5.2
     - 0
     - drc 3 of 3 items pass
     - as recorded
   * - :doc:`026-release-1.4`
     - ``e257d8c`` clean clone, tag ``v1.4``
     - release 1.4: ``make signoff_levels SIGNOFF_FLAGS=--release``, SIGNOFF PASS at all five levels, lock 3 of 3 and record 21 of 21 each
     - +39.0, +39.1, +31.7, +47.2 and +46.9
     - 0
     - +4.5, +5.1, +7.6, +5.2 and +5.2
     - 0
     - drc 3 of 3 items pass
     - as recorded
