Gien-PRS releases
=================

Release 1.4
-----------

Release 1.4 adds the metal-only ECO level ``gien_prs_s6_fast_eco1`` on the 1.3 GHz
grade, and repairs three faults at the clock crossings and scan ports on every
level, so all five levels were laid out again from one set of sources.

What changed
~~~~~~~~~~~~

* ``gien_prs_s6_fast_eco1`` is the grade with a metal-only ECO from 71 of its 700
  spare cells, with no cell added, removed, resized or moved and 183 nets rerouted:
  a stage that reports an error writes tag 0, and the IDCODE reads 0x26A6_0001. The
  specification's "Metal-only ECO on the 1.3 GHz grade" section gives the rule, the
  logic and the bounds, and the table compiler refuses tag 0.
* On every level the BIST status crosses to the TAP as one held word through a
  handshake (``eco/repairs/rtl.patch``), so a capture of MBIST_STATUS at a core
  reset reads 0x0006 or 0x0000. The word reaches TCK at most 10 TCK cycles late,
  and the STIL pattern waits 118 TCK cycles, 109 on the grade.
* ``constraints/ring_handshake.sdc`` bounds the ring's request and acknowledge
  paths to 400 ps in the functional, capture and memory BIST modes.
  ``constraints/scan_ports.sdc`` times ``scan_en`` and ``scan_mode`` against their
  5 ns budgets in shift. The path from ``scan_en`` through the ``scan_out`` gates
  is not timed, and the STIL check fails a file that strobes ``scan_out`` within a
  cycle of a change of ``scan_en``.
* The routed-database ECO stage of the layout gives every bare signal input port a
  buffer of its own and stops if one is left.
* New tests: the status capture test (``make status_capture``, with
  ``make status_capture_catches`` failing the earlier RTL, in CI), and
  ``make level_catches`` in every level's own scripts.
* The routed DEFs begin ``eede7bd0`` (``gien_prs``), ``b545f43f``
  (``gien_prs_eco1``), ``5a1ef3b3`` (``gien_prs_s6``), ``12894bec``
  (``gien_prs_s6_fast``) and ``4b529647`` (``gien_prs_s6_fast_eco1``).

Release 1.4 is commit ``e257d8c`` (tag ``v1.4``). A clean clone of it laid out
the five levels at four threads, each routed DEF with its recorded hash, and
``make signoff_levels SIGNOFF_FLAGS=--release`` ended in SIGNOFF PASS at every
level: ``gien_prs`` 29 checks, ``gien_prs_eco1`` 30, ``gien_prs_s6`` 29,
``gien_prs_s6_fast`` 30 and ``gien_prs_s6_fast_eco1`` 30. Each level's lock check
passed, its record check found 21 of 21 figures equal to the record, and every own
script passed, in 2 hours 16 minutes (run record "Release 1.4"). The figures were
recorded by the ``--record`` runs of run records "Record runs of the repaired
five-stage part and its functional ECO" and "Record runs of the repaired six-stage
part, its grade and the grade's ECO".

Open items and limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The status test cannot show skew between synchronizers, which a simulation
  without delays does not have; the handshake removes that case by design.
* Sign-off's rtl check leaves bit 6 of stage 0's ``a_field_index[0]`` to ``[3]``
  to random runs, which found no difference; those four flops serve no function
  and are an item for the six-stage part's next RTL release.
* ``gien_prs_eco1`` keeps release 1.1's IDCODE 0x16A5_0001.
* No mutant lands on either ECO's gates; their tests are the ``error_slices`` and
  ``tag_rule`` runs, each failing its released RTL.
* The grade and its ECO leave the TAP's Capture-DR to Exit1-DR branch uncovered
  (branch coverage 99.5%).
* The grade's top and bottom rows of spare clusters lie partly in sparse logic.
* The six-stage part and its grade keep release 1.1's slice rule, and the ECO
  level clears only the tag.
* Inherited from release 1.3: the STIL file's procedures are not simulated whole,
  global routing starts with heavy overflow in its first pass, and the macros'
  timing, power and IR rest on typical-only views, so those figures are estimates
  and the GDS has empty macros.

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of tag ``v1.4``, run::

    make signoff_levels SIGNOFF_FLAGS=--release THREADS=4 SIGNOFF_JOBS=5

Only four threads give the released DEFs. Each ECO level and the grade rebuild
their start database first and stop unless its DEF has the committed hash. ``make
views LEVEL=...`` writes a level's hand-off views into its folder's ``views/``.

Release 1.3
-----------

Release 1.3 adds a second grade of the six-stage part, ``gien_prs_s6_fast``, with
``core_clk`` at 769.2 ps (1.3 GHz) in the functional, capture and memory BIST
modes. It is built from the six-stage part's RTL, tables and testbench as
released, in the same footprint (die, pins, pin order and layers, bump map and
supply mesh), and its layout is the first to carry spare cells: 700 in 70
clusters of ten on a grid over the logic bands. The five-stage part, its ECO level
and the six-stage part are those of release 1.2, byte for byte.

What changed
~~~~~~~~~~~~

* The grade's own mode files in ``constraints/gien_prs_s6_fast/``, which synthesis
  and every repair step read, and flow settings keyed by level (mode folder, SLVT
  after the clock tree, the input clock gate pulled to ``in_valid``'s pin, spare
  cells, the scan enable slew check in the ECO stage).
* A sign-off configuration whose frozen check holds ports, pins, pin order and
  outline against the six-stage part's routed DEF, which make rebuilds and checks
  against its committed hash.
* A timing table by class of path at every stage, the budget by class in the
  specification's "1.3 GHz grade of the six-stage part" section, and the spare
  check in CI's floorplan check.
* The STIL check accepts an inverter pair on ``scan_en``'s path, and counts the
  inverters on every SE pin.
* ``make signoff_levels`` builds the layouts first and signs off in two lanes.

Release 1.3 is commit ``19adc4d`` (tag ``v1.3``). A clean clone of it on a new
machine rebuilt the four layouts, every routed DEF with its recorded hash (the
five-stage and six-stage parts' those of releases 1.1 and 1.2), and ``make
signoff_levels SIGNOFF_FLAGS=--release`` ended in SIGNOFF PASS for the five-stage
part, the ECO level, the six-stage part and the grade (29, 30, 29 and 30 checks),
with 21 of 21 figures of each within 2% of its record and every own script passed,
in 4 hours 23 minutes. The grade's figures were recorded by its run on a clean clone
of commit ``b78be32`` (run records "1.3 GHz grade: sign-off" and "Release 1.3").

Open items and limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The netlist BIST script of release 1.3 runs the bench at 833.3 ps on every level,
  the grade's included. The simulation has no delays, so this changes no result;
  from commit ``469ce46`` the script runs the level's period, and the grade's release
  netlist passed at 769.2 ps with it. The STIL pattern check ran at 769.2 ps.
* CI took 26 minutes 46 seconds with the grade on a clean clone of ``b78be32``,
  above its aim of 20 minutes. From commit ``d32294e``, which starts each level's
  flow and early checks first, it took 18 minutes 1 second (run record "Release 1.3").
* The grade's top and bottom rows of spare clusters lie partly in sparse logic.
* Sign-off's rtl check leaves four compare points to random runs on every level;
  the README gives their cause.
* Level ``gien_prs_eco1`` kept release 1.1's IDCODE, ``16A5_0001``, so the TAP
  cannot tell release 1.2's empty-slice rule from release 1.1's rule. The released
  levels stay as they are.
* Stage 0's four ``a_field_index[*][6]`` scan flops always load 0, because that
  stage's offset is tied to 0, so these cells serve no function. They are an item
  for the six-stage part's next RTL release, and the released levels stay as they
  are.
* Inherited from release 1.2: the STIL file's procedures are not simulated whole,
  global routing starts with heavy overflow in its first pass, and the macros'
  timing, power and IR rest on typical-only views, so those figures are estimates.

Release 1.2
-----------

Release 1.2 changes the five-stage part's function by an ECO on its routed
database: a stage that sets an error (overrun, truncated or bad length) sends
an empty slice, all 72 bits 0 with the tag, where release 1.1 sent the slice with
its out-of-range bytes read as 0. The earlier stages' slices, the payload
offset, the error bits, the 13-cycle latency and the throughput are unchanged,
and the depth error empties no slice. The five-stage part of release 1.2 is the
level ``gien_prs_eco1``; the six-stage part is release 1.1's, unchanged, and
keeps the earlier rule until its next RTL release. The rule, its logic and the
bounds on the edit are in the specification's "Functional ECO on the five-stage
part" section, and the interface guide gives the rule of each part.

The ECO stage and its figures in the flow's timer are in the run record
"Functional ECO: empty slice for a failing stage". The ECO level was then signed
off at commit ``2299959`` by a whole sign-off run with ``--record`` (SIGNOFF PASS,
29 checks, nothing pending, run record "ECO level sign-off").

Release 1.2 is commit ``a3b316a`` (tag ``v1.2``). A clean clone of it rebuilt the
layouts, the routed DEFs of both released parts with release 1.1's hashes and the
ECO level's byte for byte as recorded. ``make signoff_levels
SIGNOFF_FLAGS=--release`` then signed off the five-stage part as released in 1.1,
the ECO level and the six-stage part with SIGNOFF PASS (29, 30 and 29 checks),
every figure equal to the recorded one, and every own script passed (run record
"Release 1.2"). The commits that followed, up to the work on the 1.3 GHz grade,
add run records and documents and raise CI's job count (commit ``620fa87``),
which changes nothing that the sign-off builds.

What changed
~~~~~~~~~~~~

* The new level ``gien_prs_eco1`` starts from release 1.1's five-stage routed
  database, which make rebuilds from the frozen scripts and checks against the
  SHA-256 committed in ``eco/gien_prs_eco1/``. make stops on any other hash.
* Its RTL, model and bench are release 1.1's with the patches in
  ``eco/gien_prs_eco1/`` applied to a copy in ``build/eco1/src/``. ``rtl/``,
  ``tb/`` and ``constraints/`` are locked as released.
* The ECO stage (``flow/functional_eco.tcl``) adds 408 cells (360 AND2, 5 AND4,
  43 buffers) and no flop on that database. No start cell moved, was removed or
  changed size, and ports, pins, outline and clock trees are unchanged
  (sign-off's frozen check).
* The scan chains, STIL file, IDCODE (``16A5_0001``) and memory BIST are those
  of release 1.1. The abstract keeps its pins; its obstructions, the timing
  models, parasitics and the plain constraints' reference pins follow the new
  layout (``make views LEVEL=gien_prs_eco1``).

ECO figures
~~~~~~~~~~~

From the ECO level's recorded sign-off run (run record "ECO level sign-off")
unless a row names another check. Timing through the macros, power and IR drop
are estimates, as for the other parts.

.. list-table::
   :header-rows: 1

   * - Item
     - Bound or target
     - Measured
   * - Cells added
     - 365 to 450 (specification, "ECO bounds")
     - 408: 360 AND2, 5 AND4, 43 buffers
   * - Cells removed, resized, moved
     - 0 removed and moved
     - 0, 0, 0
   * - Nets rerouted
     - at most 1,620
     - 850 (788 of the edit, 62 neighbours)
   * - Ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - 0 changes each
   * - Equivalence
     - ECO netlist equal to the patched RTL's netlist
     - 11,887 of 11,887 registers, 413 of 413 outputs and 1,070 of 1,070 macro
       inputs proved
   * - Core clock
     - 1.2 GHz, as release 1.1
     - met in all four modes, worst setup slack +8.3 ps (capture mode at SS,
       +9.1 ps in release 1.1), +26.1 ps functional
   * - Hold
     - as release 1.1
     - worst slack +8.8 ps at FF, as in release 1.1
   * - Power on the workload at SS
     - as release 1.1
     - 80.74 mW, as in release 1.1
   * - Static IR drop
     - 2.4%
     - 1.55% on VDD, 1.56% on VSS
   * - Size
     - die as released
     - 56,589 placed cells, 49.97% utilization, die 283.50 x 141.75 um
   * - Bench
     - the new rule at every stage
     - 12 runs pass, ``error_slices`` with 20 error cases, a clean end and a
       depth error. The same run fails the released RTL on all 20
       (``make eco_bench_catches``).
   * - Coverage, mutants
     - 90%; 85% of 30, 70% of 20
     - 100% and 100%; 30 of 30, 20 of 20
   * - Scan chains
     - unchanged, since no flop is added
     - chain report and hand-off chains equal to the release's
       (``make chain_unchanged``)
   * - Own scripts
     - pass
     - feed points, routed floorplan, SLVT share, chains, scan shift,
       four-state reset, netlist BIST, STIL pattern and reset path. The netlist
       BIST passed after the fix at commit ``ac91568``.

CI
~~

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of commit
``ac91568`` with an empty HOME in 23 minutes 27 seconds, with the three levels
side by side at four threads each and three jobs in all. With six jobs a level's
bench checks, flow and early checks overlap. A clean clone of commit ``c10ca4e``
with the job count raised as in commit ``620fa87`` passed in 20 minutes 54
seconds, and the early checks' single-threaded timing runs are then the longest
part.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's rtl check rests 4 of 37,128 compare points on 64 random runs, not
  on a full proof, and the README's "What is closed and what is open" section
  gives their cause. Its equiv check proves the netlist equal to the patched
  RTL's netlist in full.
* No mutant of sign-off's draw lands on the new gates. Their test is the
  ``error_slices`` run, which fails the released RTL on each of its 20 error
  cases, and sign-off's gate-level runs of the patched bench.
* CI takes about 21 minutes, just above its 20-minute aim.
* The six-stage part keeps release 1.1's rule.
* The open items of releases 1.1 and 1.0 below still hold.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, run::

    make signoff_levels THREADS=4

or ``make signoff``, ``make signoff LEVEL=gien_prs_eco1`` and ``make signoff
LEVEL=gien_prs_s6``. The ECO level rebuilds the five-stage database first if it
is missing, at four threads, since only that thread count gives the released
DEF. ``make views LEVEL=gien_prs_eco1`` writes the five-stage part's hand-off
views into ``build/eco1/views/``.

Release 1.1
-----------

Release 1.1 adds the six-stage derivative ``gien_prs_s6`` beside the five-stage
part of release 1.0, which it keeps unchanged. The six-stage part was signed off
at commit ``fac473e`` by a whole sign-off run from the project's checkout with
``--record`` (SIGNOFF PASS, 28 checks, nothing pending), and every own script of
``make signoff LEVEL=gien_prs_s6`` passed (run record "Six-stage sign-off",
figures in ``runs/signoff.csv``).

The five-stage part was signed off again at commit ``58345d4`` with the
derivative's changes in place (run record "Five-stage sign-off with the
derivative's changes"). Its locked limits now hold the latency goal and the
256 x 128 macros' power adder, and the bench has the new latency, fail bit and
ring overrun checks. The whole run ended in SIGNOFF PASS with the same figures
(power 80.74 mW, latency 13 cycles), every own script passed, and the routed DEF
is byte-identical to release 1.0's.

Release 1.1 is commit ``e6ad13d`` (tag ``v1.1``). A clean clone of it rebuilt
both layouts, byte for byte as recorded, and ``make signoff_levels
SIGNOFF_FLAGS=--release`` ended in SIGNOFF PASS with 29 checks for each part,
the figures equal to the recorded ones, and every own script passed (run record
"Release 1.1"). Later commits add the routed floorplan check's catch and the run
records.

What changed
~~~~~~~~~~~~

* The six-stage derivative ``gien_prs_s6`` (twelve macros, a 432-bit vector,
  15 cycles) is built from the same RTL with ``PRS_STAGES=6``, with its own
  design file, sign-off configuration and locked limits, outline (311.58 x
  155.79 um), six-depth table images, layout, views and STIL file. ``make ...
  LEVEL=gien_prs_s6`` builds it in ``build/s6/``.
* The IDCODE part number carries the stage count: ``16A5_0001`` for the
  five-stage part, as before, and ``16A6_0001`` for the derivative.
* The bench measures every packet's latency, fails on any other than the part's
  figure, and prints it for the locked latency goal of 15 cycles. It fails one
  chosen macro in memory BIST and checks its fail bit alone, and checks that a
  message meeting a node's response is dropped whole.
* The hand-off constraints are plain SDC, one file per mode and corner, with the
  reference pins resolved on the final layout and checked port by port against
  the signed-off constraints.
* The locked limits of both parts hold the 256 x 128 macros' power adder and the
  latency goal.
* The five-stage part's synthesized netlist and routed DEF are byte-identical to
  release 1.0's.

Six-stage figures
~~~~~~~~~~~~~~~~~

From the six-stage part's recorded sign-off run (run record "Six-stage sign-off",
commit ``fac473e``) unless a row names a command. Timing through the macros, power
and IR drop are estimates, as for the five-stage part.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Core clock
     - 1.2 GHz at SS, 0.63 V, 100 C with 5% OCV
     - met in all four modes, worst setup slack +30.1 ps at SS
   * - Hold
     - met at SS and FF, 8 ps uncertainty
     - met in all four modes, worst hold slack +8.8 ps at FF
   * - Port budgets, clocks
     - as the limits file gives
     - sdc 40 of 40, clocks 44 of 44, constrained 33 of 33 items
   * - Capture-mode reset path
     - at least 10 ps at SS (specification's budget)
     - +203.4 ps from ``core_rst_n`` in sign-off, +270.4 ps to the memory BIST
       controller in the flow's timer (``make reset_path``)
   * - Power on the workload at SS
     -
     - 94.9 mW, macros at 5 mW and 3 mW
   * - Static IR drop
     - 2.4% at the workload's power (3% at 1.25 times)
     - 1.33% on VDD (8.4 mV), 1.21% on VSS (7.6 mV)
   * - Throughput
     - 1 packet per cycle
     - 1.000 packets per cycle, sustained
   * - Latency
     - exactly 15 cycles, at most 15
     - 15 cycles, measured on every packet
   * - Cells
     - about 52,000 (ceiling 104,000)
     - 58,728 synthesized, buffers and ties aside
   * - SLVT share
     - at most 32%
     - 0% (``make vt_share_final LEVEL=gien_prs_s6``)
   * - Outline
     - 2:1 at 47%, die 47,000 to 50,000 um2
     - 311.58 x 155.79 um die (aspect 2.000, 48,541.05 um2), 47.03% at the
       floorplan, 49.57% routed
   * - Scan
     - 16 chains, balanced within 1, hops at most 25 um
     - 905 cells each, longest hop 20.7 um, 59 lockup latches
       (``make chain_report LEVEL=gien_prs_s6``)
   * - Scan shift
     - every chain, final netlist
     - 16 of 16 chains pass (``make scan_shift LEVEL=gien_prs_s6``)
   * - Memory BIST
     - March C- on all twelve macros through the TAP, final netlist
     - passes, also as the STIL file's pattern (``make netlist_bist stil_pattern
       LEVEL=gien_prs_s6`` and sign-off's gatesim)
   * - DRC, LVS, routing
     - clean
     - clean (drc 3 of 3, lvs 7 of 7, routing 6 of 6)
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 30 of 30, 20 of 20

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Both parts' global routing starts with heavy overflow in its first pass and
  ends at zero (run records "Global route overflow" and "Six-stage global route
  congestion"). On the six-stage part the first pass overflows 10,703 to 11,950
  tracks over three placer seeds. Thinning the M6 straps over its macros lowered
  that by a third but missed the bar set before the runs, and was not kept.
* The plain constraints were compared with the signed-off ones in the router's
  timing engine, not in the sign-off command's, whose reading of the reference
  register differed on the release layout.
* The open items of release 1.0 below still hold for both parts.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, run::

    make signoff_levels THREADS=4

or ``make signoff`` and ``make signoff LEVEL=gien_prs_s6`` one after the other.
``make views`` and ``make views LEVEL=gien_prs_s6`` then write each part's
hand-off views.

Release 1.0
-----------

Release 1.0 is the five-stage Gien-PRS parser block on ASAP7, routed to GDS
with scan and memory BIST. It was first signed off at commit ``033381a`` by a
whole sign-off run from the project's checkout with ``--record`` (SIGNOFF PASS,
28 checks, nothing pending), and every own script of ``make signoff`` passed (run
record "Recorded sign-off run", figures in ``runs/signoff.csv``). The release run,
made from a clean clone of commit ``5572465`` (tag ``v1.0``) with ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt the block and ended in SIGNOFF PASS with 29
checks, its figures equal to the recorded ones, and every own script passed (run
record "Release run").

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, frozen at ``f2d1d84``
     - ``rtl/``
   * - Testbench, reference model and table images
     - ``tb/``, ``tests/``
   * - Constraints of the functional, shift, capture and memory BIST modes
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, placement, clock tree, routing,
       ECO and GDS scripts
     - ``flow/``, ``tools/``
   * - Sign-off configuration, locked limits and recorded figures
     - ``signoff/``, ``runs/signoff.csv``
   * - Hand-off views, built by ``make views``: GDS, LEF, Liberty at SS and FF,
       netlist with scan and BIST, SPEF, SDC of each mode, chain definitions,
       STIL file and clock insertion report
     - ``build/views/``, described in :doc:`integration`
   * - Specification, interface, design review, integration notes, test guide
     - ``doc/``
   * - Run records
     - ``runs/``

Figures
~~~~~~~

All figures come from the recorded sign-off run at commit ``033381a`` unless a
row names a command. Timing through the macros, power and IR drop rest on the
SRAMs' typical-only Liberty and the specification's macro power, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Core clock
     - 1.2 GHz at SS, 0.63 V, 100 C with 5% OCV
     - met in all four modes, worst setup slack +9.1 ps (capture mode),
       +26.6 ps functional
   * - Hold
     - met at SS and FF, 8 ps uncertainty
     - met in all four modes, worst hold slack +8.8 ps at FF
   * - Port budgets, clocks
     - as the limits file gives
     - sdc 40 of 40, clocks 44 of 44, constrained 33 of 33 items
   * - Power on the workload at SS
     -
     - 80.7 mW, of which the macros 42.4 mW, counted at 5 mW and 3 mW
   * - Static IR drop
     - 2.4% at the workload's power (3% at 1.25 times)
     - 1.55% on VDD (9.7 mV), 1.56% on VSS (9.8 mV)
   * - Throughput
     - 1 packet per cycle
     - 1.000 packets per cycle, sustained (sign-off bench and goals)
   * - Latency
     - at most 15 cycles
     - 13 cycles, fixed (five stages), in every bench run
   * - Cells
     - about 52,000
     - 47,926 synthesized (47,892 without buffers and ties), 56,181 placed
       cells in the sign-off placement figure
   * - SLVT share
     - at most 32%
     - 0% (``make vt_share_final`` on the layout of ``033381a``)
   * - Outline
     - 2:1 at 47%
     - 283.50 x 141.75 um die (aspect 2.000, 40,186 um2), 47.08% at the
       floorplan, 49.9% routed
   * - Scan
     - 16 chains, balanced within 1, hops at most 25 um
     - 739 to 740 cells, longest hop 21.8 um, 52 lockup latches
       (``make chain_report``)
   * - Scan shift
     - every chain, final netlist
     - 16 of 16 chains pass (``make scan_shift``)
   * - Memory BIST
     - March C- on every macro through the TAP, final netlist
     - passes on all ten macros in 2,571 core cycles, also as the STIL file's
       pattern (``make netlist_bist stil_pattern`` and sign-off's gatesim)
   * - DRC, LVS, routing
     - clean
     - clean (drc 3 of 3, lvs 7 of 7, routing 6 of 6, 0 router violations)
   * - Coverage
     - 90% of lines and branches
     - 100% and 100%
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 30 of 30, 20 of 20

What is closed
~~~~~~~~~~~~~~

Every check of the sign-off command passed, and so did the project's own scripts
(feed points, routed floorplan, SLVT share, chain report, scan shift, four-state
reset, memory BIST on the netlist and the STIL pattern). The static IR drop was
closed by a dense M8 and M9 supply mesh fed under every bump pad (run record
"Bump mesh on M8 and M9").

Open items
~~~~~~~~~~

* Global routing starts with about 17,000 overflowing tracks in its first pass
  and reaches zero only in its later passes (run record "Global route
  overflow"). Detailed routing ends with no violation.
* The timing, power and IR figures are estimates, as said above.
* The SRAMs are the kit's abstracts. Their timing is typical only and their
  layout is empty in the GDS, so you must merge the real memories and time the
  block again with their views.
* The timing views leave out the crossing bounds that are given with ``-to`` or
  ``-through``, as :doc:`integration` describes.
* The STIL file's ``test_setup``, ``load_unload`` with pattern data, capture
  procedures and ``scan_exit`` have not been simulated, and no pattern
  generation or tester has read the file.

Rebuilding
~~~~~~~~~~

From a clean checkout, with the tools that ``tools/README.rst`` names
installed, run::

    make signoff THREADS=4

It synthesizes, lays the block out to GDS, runs the sign-off command and the
project's own scripts. The recorded layout was made at four threads, and a
layout made at another thread count differs from it. ``make views`` then
writes the hand-off views into ``build/views/``.

RTL freeze
----------

The RTL is frozen at commit ``f2d1d84``. The outline that it fixes, derived in the
specification's "Outline" section, is a core of 281.34 x 139.59 um (517 rows of
5,210 sites) and a die of 283.50 x 141.75 um, 40,186 um2, from 47% utilization on
a rectangle twice as wide as tall. After the freeze an RTL change needs a reason
from a report, a review or a failing test.

The one change since is for the derivative (commit ``f6dfa2a``): the stage count
comes from the ``PRS_STAGES`` define, five unless a design file sets it, and the
IDCODE's part number carries it. The five-stage netlist that synthesis writes is
identical to release 1.0's. The derivative's outline, 569 rows of 5,730 sites,
was frozen from its own first synthesis by the same method. Since release 1.1,
``rtl/``, ``tb/`` and ``constraints/`` are locked as released, and the empty-slice
rule of release 1.2 is a patch to a copy (``eco/gien_prs_eco1/``).
