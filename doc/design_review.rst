Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it with the kit's Liberty and LEF figures. A second
review of the plan followed and added cases S1 to S6, the plan of the six-stage
derivative added cases D1 to D5, the plan of the first functional ECO added
cases E1 to E4, the plan of the 1.3 GHz grade added cases F1 to F6, and the plan
of the metal-only ECO on the grade added cases G1 to G4. The grade's and the ECO's
cases are in their own sections below, each with the findings on the release
that came before. Each row gives the failing case, its severity, the fix that the
specification now carries, and the bench run or run record that covers it. Bench
runs are named by their ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Cycle A held the index add, the key select and the compare: 240 ps of
       macro clock-to-output, 200 of add, 335 of select and 185 of compare come
       to about 1,010 ps against about 810 available.
     - serious
     - Cycle A does only the index adds and the key and length byte selects, and
       registers them. Mask, compare and pick move to cycle B. LVT on the cone,
       and the macros' clock about 60 ps early.
     - placed timing at SS, read path by path in the run records
   * - R2
     - Aligning the whole window by the offset takes 3,072 AO22 cells a stage and
       is ready at about 500 ps, later than the macro data.
     - serious
     - No window alignment. Each of the six byte selects of a stage takes its own
       7-bit index.
     - cell count of the first synthesis against the planned size
   * - R3
     - The next-offset path, priced without clock-to-output, mask, shift and
       scale, is about 1,120 ps flop to flop.
     - serious
     - The length byte is selected in cycle A and registered. Cycle B does mask,
       shift, scale, the base and offset adds and the checks, about 580 ps.
     - placed timing at SS
   * - R4
     - The next state travels about 150 um to the far ends of the next column's
       macros, not 60.
     - moderate
     - The budget carries a 110 ps fork. Collar muxes and ring write data sit at
       the address pins, and the macros' early clock branch runs along the north
       and south edges.
     - placed timing of the cycle B address paths; clock arrivals after the tree
   * - R5
     - With no TRST and TCK idle, a TAP that powers up with the start asserted
       launches BIST after the core reset, dropping traffic and zeroing all tables.
     - serious
     - The core takes only a rising edge of the start seen after its own reset
       (detector reset to 1). See also S4 and S5.
     - ``tap_powerup``; four-state reset simulation
   * - R6
     - A ring reset cleared the initial states held in the ring domain, and cleared
       held data while the core's synchronizer still showed the request.
     - serious
     - All configuration lives in the core domain and no reset clears it. A ring
       reset clears only request and handshake state, never the held data. The core
       copies the request before it acts.
     - ``ring_reset``
   * - R7
     - BIST during traffic let a pending ring write take a BIST cycle, and left zero
       tables live with ``out_valid`` 1.
     - serious
     - A BIST start clears parse enable and every valid bit in flight, and holds
       ring accesses until done.
     - ``bist``
   * - R8
     - A second write to a busy node was dropped or tore the first entry.
     - moderate
     - One access per node, a response for every command, ``busy`` for a command
       that finds its node busy, and a pacing rule.
     - ``ring_load``
   * - R9
     - A 6-bit index wrapped at 64, an IPv4 IHL of 0 gave a zero-length header, and
       an unfinished parse raised no error.
     - moderate
     - 7-bit indices checked against 64 and ``in_length``, a length rule with a base
       and a minimum, and a depth error.
     - ``errors``
   * - R10
     - The idle-slot rate was overstated: 1.190 Gpps of 1.2 G slots leaves one in
       126, not 120.
     - minor
     - Corrected in the specification.
     - ``workload``
   * - S1
     - An offset of 142 wrapped to 14 in 7 bits, and the next stage read TCP ports
       from the IPv6 header with no error.
     - serious
     - Indices are computed at full width and never wrap. The packet offset is
       carried at 14 bits, and an offset of 64 or more puts every index out of the
       window.
     - ``errors`` (segment routing case)
   * - S2
     - After a ring reset, the acknowledge of an old access completed a new
       command that was never performed.
     - serious
     - The core finishes an access whose request fell without acknowledging it,
       and takes the next rise as new. The node answers ``busy`` while it still
       sees the old acknowledge.
     - ``ring_reset``
   * - S3
     - During shift the macros are written from shifting flops, so their read data
       is unknown at capture and scan cannot test the logic behind ``rd_out``.
     - serious
     - ``scan_mode`` holds every table write enable at 0. Tables are loaded before
       scan, and pattern generation treats the macros as read-only.
     - ``update`` (ring writes with ``scan_mode`` at 1 change no table)
   * - S4
     - With the start as a toggling level and only rising edges taken, every
       second start was ignored and the status still showed the earlier pass.
     - serious
     - The TAP sends a start pulse one TCK period long, and the core takes its
       rising edge.
     - ``bist`` (second start)
   * - S5
     - A TMS reset after power-up could pass Update-DR with MBIST_START loaded and
       start BIST after the tables were loaded.
     - serious
     - MBIST_START selects a 32-bit register, and Update-DR starts BIST only when it
       holds a fixed code.
     - ``tap_powerup``
   * - S6
     - A node's response collided with a command passing through it, since the
       ring cannot stall.
     - moderate
     - The pacing rule allows one command outstanding on the whole ring.
     - specification; ``ring_load``
   * - D1
     - The interface guide promised the vector at edge *n* + 15 for the five-stage
       part, whose bench and specification give 13, and nothing measured held the
       six-stage part to its bound of 15, which it meets with no cycle to spare.
     - serious
     - The bench measures every packet's latency, fails on any packet that differs
       from its part's figure and prints the largest as ``FIGURE latency_cycles``.
       Both parts' limits bound the figure at 15, and the interface guide gives the
       latency of each part.
     - every bench run of both parts; ``make latency_catches``; the ``goals``
       check of each part's sign-off run
   * - D2
     - The outline's area stood only in the project's own files, and the
       five-stage rows and sites could be reused for six stages at about 57%
       utilization and still pass the aspect goal.
     - serious
     - The locked limits hold the six-stage die to the band that the outline
       method gives, each part's flow settings carry its own rows and sites, and
       the six-stage sign-off configuration holds the exact frozen area.
     - ``goals`` check of the six-stage sign-off run; the specification's
       "Outline" section
   * - D3
     - The 256 x 128 macros' adder of 1.64 mW (5 mW against the 3.36 mW that
       their Liberty gives) stood only in the project's configuration. Without it
       the six-stage drop would read about 0.3 points low.
     - moderate
     - The adder is in both locked limits files and out of the project's
       configurations.
     - ``lock`` and ``ir`` checks of both parts' sign-off runs
   * - D4
     - The capture-mode path from ``core_rst_n`` into the memory BIST controller
       had the five-stage part's thinnest margin (+9.1 ps at SS), and it lengthens
       with the six-stage part's taller die by about 14 um.
     - moderate
     - The specification budgets the path for the six-stage part before its
       layout, and ``make reset_path`` reports it on every layout that goes to
       sign-off.
     - the specification's "Reset path in capture mode" section; the six-stage
       sign-off run's record
   * - D5
     - One congestion run can't be told apart from the placer's seed noise, which
       moved single runs by a third in the five-stage study.
     - moderate
     - The bar is stated before the runs, and the M6 trial is judged on three
       seeds against a six-stage baseline of three seeds measured the same way.
     - the six-stage global route congestion record
   * - E1
     - The scan flops are ``SDFHx1``, which have only QN. A NOR of the error
       registers' pins reads 1111 on a clean packet and gives 0, so every good
       slice would be cleared and ``out_vector`` would always be 0. The four-input
       NOR cells are also barred by the synthesis cell list.
     - serious
     - "No error" is the AND of the four QN values (``AND4x1``), and each slice
       gate takes the data net that fed its delay register, never a register pin.
     - ``equiv`` of the ECO level against the resynthesized patched RTL;
       ``gatesim``, which runs the patched bench, ``error_slices`` included, on
       the ECO's final netlist
   * - E2
     - The lock check needs a locked limits file of the configuration's name, and
       nothing stopped an edit of ``tb/`` in place of a patch, which would break
       the released level's own bench.
     - moderate
     - ``signoff/gien_prs_eco1.limits.toml`` (the five-stage limits, unchanged) and
       ``rtl/``, ``tb/`` and ``constraints/`` as released in 1.1 are locked. Every
       RTL, model and bench change is a patch in ``eco/gien_prs_eco1/``, applied
       to a copy, and a patch that does not apply exactly stops the build.
     - ``lock`` at every landing; ``make eco_patch_catches`` in CI
   * - E3
     - Routed DEFs are never committed, so a clean ``make signoff`` had nothing to
       compare its rebuilt start database with, and the [frozen] start would only
       be assumed to be release 1.1's.
     - moderate
     - The SHA-256 of release 1.1's five-stage routed DEF is committed in
       ``eco/gien_prs_eco1/``, and make compares the rebuilt DEF with it before
       the ECO stage runs.
     - the ECO level's ``make signoff``, which stops on another hash; ``make
       release_db_catches``
   * - E4
     - 360 AND2, 5 AND4 and the no-error buffers make about 385 cells and nets;
       with 360 cut data nets and 20 error nets that gain a load, at least 765
       nets are rerouted, and the router also moves neighbouring wires. Bounds
       taken from the first estimate would fail the first run.
     - moderate
     - The bounds on cells added, removed and moved and on nets rerouted are
       derived from these counts with a stated allowance before the first ECO run
       (the specification's "ECO bounds" section), and are never moved to fit a
       run without a written cause.
     - ``frozen`` and ``goals`` of the ECO level's sign-off run

The first synthesis set the stage count to five (see the run records). The
findings above were worked at six stages; each holds, with its fix, at any count
from five to seven, since every stage is built and timed alike.

1.3 GHz grade of the six-stage part
-----------------------------------

Plan of the grade
~~~~~~~~~~~~~~~~~

The plan of ``gien_prs_s6_fast`` was worked against the released six-stage
layout and its sign-off figures. The rows have the same form as those above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The worst released path, from ``out_length`` to the next stage's
       ``a_field_second_short`` through the length subtract, the room cap and the
       short compare, runs from register to register, so the macros' early clock
       gives it nothing. Its +30.1 ps at 833.3 ps becomes -34.0 ps at 769.2 ps.
     - serious
     - The path has its own row in the budget table. The subtract and compare
       cones take LVT first and SLVT where LVT is not enough.
     - the grade's timing table by class at first placement and at sign-off
   * - F2
     - The 1.2 GHz estimates of the stage budget are disproved by measured
       paths. The field select from ``a_field_index[3][1]`` to ``slice[49]``
       arrived at about 788 ps at first placement, and the path from ``a_key``
       to the next stage's ``we_in`` arrives at about 724 ps. At 714.2 ps these
       would have about -137 and -150 ps of slack, and LVT recovers only about
       72 ps, since it is 22 to 24% faster than RVT at SS.
     - serious
     - The budget starts from the released six-stage sign-off, class by class,
       less the cut in the period. The grade runs at 1.3 GHz, a cut of 64.1 ps,
       and the RTL stays as released.
     - the table by class, derived before the first layout (the specification's
       "1.3 GHz grade of the six-stage part" section); the grade's sign-off run
   * - F3
     - The SLVT estimate left out the field selects. The four field selects of
       six stages come to about 24,000 cells, which put the 32% ceiling (21,634
       of 67,606 placed cells) at risk.
     - serious
     - The SLVT share is derived per class from the released run's slack
       histogram, with a stated margin, before the first layout. The field
       selects stay LVT. Where their paths need it, the index registers are
       cloned and the window registers are placed beside the selects.
     - the SLVT share script on the grade's final layout
       (``make vt_share_final``), in CI's floorplan check and in ``make
       signoff``
   * - F4
     - The window-bus input ``in_valid`` into the input register's clock gate has
       369.2 ps at 769.2 ps after the 375 ps input delay and 25 ps of
       uncertainty. It fails or keeps no margin.
     - serious
     - The path has its own row in the budget table. The gate is placed beside
       the pin of ``in_valid``, and the input buffer and the gate take LVT or
       SLVT. The 375 ps input budget is not changed.
     - the port slack of ``in_valid`` at SS in the grade's sign-off run
   * - F5
     - The flow read the released functional constraints, so it would have
       repaired to 833.3 ps.
     - moderate
     - The flow reads the grade's own mode files in
       ``constraints/gien_prs_s6_fast/``, chosen by level, and the log of every
       stage prints ``Constraints: FILES, core_clk at 769.2 ps``.
     - the grade's flow log; its early sign-off in CI
   * - F6
     - The derate of the clock branches (20 ps, 5% of their uncommon latency)
       was scaled with the period, although it does not depend on it.
     - minor
     - The budget keeps 20 ps.
     - the budget table (the specification's "Timing budget of the grade"
       section)

Release 1.2
~~~~~~~~~~~

Three findings concern release 1.2 as released. Each row gives what is done about
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 39 21

   * - No.
     - Finding
     - Action
     - Covered by
   * - a
     - The README had grown into a release history with three tables of targets.
     - The README is rewritten short, with one table of targets and results, and
       the history moved to :doc:`release`.
     - the README; :doc:`release`
   * - b
     - CI took 20 minutes 54 seconds against its aim of 20 minutes.
     - The early checks, almost all exceptions audit, end the run, and they waited
       for jobs that the bench and mutant runs held. CI now starts each level's flow
       and early checks first, with eight jobs and the bench checks at a lower
       priority: 18 minutes 1 second on a clean clone of commit ``d32294e``, against
       26 minutes 46 seconds with the grade before.
     - the README's CI paragraph; run record "Release 1.3"
   * - c
     - The README gave no cause for the four ``a_field_index[*][6]`` points that
       sign-off's rtl check leaves to its random runs.
     - The README's open items now give the cause and what the project's
       equivalence run proves. The points are bit 6 of stage 0's registered
       field indices. That stage's offset is tied to 0, so these registers
       always load 0, but they have no reset, and the check can't take them as
       constant from an arbitrary start state.
     - the README's "What is closed and what is open" section; the sign-off
       command's rtl report of the release 1.2 run

Metal-only ECO on the 1.3 GHz grade
-----------------------------------

Plan of the ECO
~~~~~~~~~~~~~~~

The plan of ``gien_prs_s6_fast_eco1`` was worked against the grade's signed-off
layout, its spare cells and the scripts that sign a level off. The ECO is made
from the grade's spare cells with every base-layer cell frozen. A stage that sets
an error writes tag 0 in its slice, tag 0 is reserved for "no header parsed", and
the IDCODE version goes from 1 to 2. The rows have the same form as those above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The level's own test scripts would have checked the old IDCODE. The STIL
       writer, the STIL pattern, the netlist BIST and the four-state reset test
       take ``IDCODE_VALUE`` from the released ``rtl/prs_pkg.sv``
       (0x16A6_0001), while the ECO netlist shifts out 0x26A6_0001. All four
       would fail on bits 28 and 29, and the hand-off STIL file would fail every
       good die.
     - serious
     - Every own script of the level reads the RTL of the patched copy. A catch
       shows the ECO level's STIL file expecting 0x26A6_0001 and the grade's
       0x16A6_0001.
     - ``make stil_version_catches LEVEL=gien_prs_s6_fast_eco1``; the level's
       netlist BIST, STIL pattern and four-state reset runs in ``make signoff
       LEVEL=gien_prs_s6_fast_eco1``
   * - G2
     - Tag 0 was called reserved, but nothing reserved it and the bench wrote
       it. The interface gave the tag no reserved value, the table compiler took
       0 to 255, and the bench's random graphs drew tags from 0 to 255. At 384
       random entries a run, about 78% of seeds load a reachable entry with tag
       0, and a clean parse of that entry looks like a failed header.
     - moderate
     - The level's interface and integration notes reserve tag 0 and say what an
       entry with tag 0 gives. The table compiler refuses tag 0. The patched
       bench draws tags from 1 to 255 and stops on a loaded table that has a
       reachable entry with tag 0.
     - the table compiler's catch in ``make tables_catches``; the patched bench's
       ``tag_rule`` run, and ``make tag_rule_catches tag_image_catches
       LEVEL=gien_prs_s6_fast_eco1``
   * - G3
     - Release 1.4 would have signed off one level of five. The requirements
       count the design as signed off only when one run passes at every level,
       and the ECO changes makefiles and test rules that the checks of every
       level use.
     - moderate
     - The level's sign-off run with ``--record`` goes in one session. The
       ``--release`` run of all five levels follows from a clean clone in a
       later session, in two lanes.
     - run records 021 and 024 (the ``--record`` runs before and after the
       crossing repairs); run record 026, release 1.4, whose ``--release``
       run passed at all five levels from a clean clone
   * - G4
     - A planned bound of 30 um of wire cannot hold for the "no error" nets. A
       stage's eight tag gates take one AND2 and one AO22 from each of four
       clusters, which spreads each net over about 51 um of tree, and the last
       stage's ``out_vector`` registers stand 28 um or more from the nearest row
       of clusters.
     - minor
     - Each tag bit takes the nearest free NOR2, AO22 or AND2, in the form that
       fits the polarity of the nets that it joins, so that two to four
       clusters serve a stage. Each stage's "error" net is driven through its
       cluster's ``BUFx4``. The last stage's tag nets stay as they are, and one
       AO22 joins "error" to the clear term of their ``out_vector`` gates. The
       length and slack of every new net were stated before the first ECO run.
     - the specification's "Metal-only ECO on the 1.3 GHz grade" section; the
       run record of the ECO

Release 1.3
~~~~~~~~~~~

Four findings concern release 1.3 as released. Each row gives what is done about
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 39 21

   * - No.
     - Finding
     - Action
     - Covered by
   * - d
     - The specification's spare cells were offered for "a gate on a control or
       error path, such as the ECO of release 1.2". That ECO took 360 AND2,
       5 AND4 and 43 buffers, which 700 spare cells cannot supply.
     - The spare table now gives the size of fix that the spares serve: a few
       dozen gates on control or error paths, a handful from each cluster,
       close to the logic that they change.
     - the specification's "Spare cells" section of the grade
   * - e
     - The README had grown to 182 lines, and its table cells read as
       paragraphs.
     - The README is cut to one table of targets and results with short cells,
       one column for each level with a measured result, and leaves the details
       to the run records.
     - the README
   * - f
     - The five-stage ECO level ``gien_prs_eco1`` kept IDCODE 0x16A5_0001, so
       the TAP cannot tell release 1.2's slice rule from release 1.1's.
     - Listed as a known limit in the interface guide and the release notes. The
       released levels are unchanged.
     - :doc:`interface`, "TAP"; :doc:`release`
   * - g
     - Stage 0's four ``a_field_index[*][6]`` scan flops always load 0, so these
       cells serve no function.
     - Listed for the six-stage part's next RTL release. The released levels are
       unchanged.
     - :doc:`release`; the README's "What is closed and what is open" section

Clock crossings of the laid-out levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three findings concern the crossings and scan ports of every laid-out level. Each
was mended on all five levels, which were laid out again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 39 21

   * - No.
     - Finding
     - Action
     - Covered by
   * - h
     - MBIST_STATUS captured after a passing BIST, with a core reset timed into
       Select-DR or Capture-DR, read 0x0002 (done, no pass, no fail bit), a word
       that the core never held. Done crossed through its own synchronizer, pass
       and fail through none. Busy and done also crossed apart and could resolve
       differently.
     - The status crosses to the TAP as one word with a handshake, so every
       capture reads a status that the core held.
     - ``make status_capture_catches`` (the released RTL fails); the status
       capture test in every level's own scripts (run records 023 and 024)
   * - i
     - After a ring reset the node could take a new read before the core's old
       acknowledge had fallen at the node, and answer it with the old entry.
       The crossing bounds (one core period and one ring period) did not hold the
       margin of one core period at a clock ratio of four.
     - The ring handshake constraints bound the request and acknowledge paths to
       400 ps each, clock-to-output and setup included, in every mode in which
       the ring runs.
     - sign-off's slack check; a run with the bound cut to 20 ps fails exactly the
       twelve bounded endpoints (run record 022)
   * - j
     - The shift constraints held ``scan_en`` and ``scan_mode`` constant by case
       analysis, so their 5 ns input budgets timed no path in any mode.
     - The scan port constraints of the shift mode release both ports from case
       analysis, so that their budgets time the scan enable tree, and leave the
       path from ``scan_en`` through the ``scan_out`` gates untimed.
     - sign-off's slack check in shift (``scan_mode`` paths, run record 024);
       ``make stil_catches`` for the untimed ``scan_out`` path
