Six-stage global route congestion
=================================

The six-stage part's first global route (commit ``c68f1ea``, ``make layout
LEVEL=gien_prs_s6 THREADS=4``) overflowed 11,950 tracks on 6,229 gcell edges in its
first pass and 10 tracks after the main pass, and ended at 0. As in the five-stage
part (see the record of the five-stage global route), the first pass overflows
where the window bits between stages cross the macro columns on M6, the only
east-west layer there below the mesh. The core grid's M6 straps, 0.288 um wide
every 5.4 um for each net, take about 14% of M6's tracks over each macro.

Trial
-----

The trial moves the M6 straps over the macros into the macro grid at twice the
pitch (10.8 um for each net), so that half of them go and the channel between
each column's macros keeps the core grid's straps. The macros' M5 straps (every
2.16 um) then reach M6 every 10.8 um instead of every 5.4 um.

Bar, fixed before the runs
--------------------------

Single runs moved by a third between placer seeds in the five-stage study, so
the baseline and the trial each run from seeds 1, 2 and 3 (``PLACE_SEED``), each
in a build folder of its own, through global route and the demand map
(``make global_route congestion_picture``). The trial is kept only if all of
these hold:

* the highest first-pass overflow of its three seeds lies below the lowest of the
  baseline's three, and its overflow after the main pass is no higher than the
  baseline's highest;
* the east-west shortfall over the six columns in the demand map, summed, falls
  by at least a quarter on the mean of the three seeds;
* global route still ends at zero overflow, and the worst setup and hold slack at
  global route stay within the baseline seeds' spread;
* the static IR drop of a routed trial layout stays within its budget in the
  specification's "Power and IR drop" section.

Runs
----

Commit ``300140d`` for the baseline and the same commit with the trial's one
setting (``macro_m6_pitches`` of 10.8 for the six-stage level) for the trial,
each seed with ``make global_route congestion_picture LEVEL=gien_prs_s6
BUILD=build/cong_sN PLACE_SEED=N THREADS=4``. Seed 1 is the placer's default,
and its baseline run equals the first layout's route (11,950 tracks). Slacks are
the flow's own after the repair round at global route, at SS and FF in the
functional mode. The column figure is the demand map's east-west shortfall,
summed over the six macro columns (``Congestion: column`` lines of the map).

.. list-table::
   :header-rows: 1

   * - Run
     - First pass (tracks on edges)
     - After the main pass
     - End of global route
     - Column shortfall (tracks)
     - Setup (ps)
     - Hold (ps)
   * - Baseline, seed 1
     - 11,950 on 6,229
     - 10
     - 0
     - 11,958
     - +23.8
     - +8.6
   * - Baseline, seed 2
     - 11,035 on 6,158
     - 9
     - 0
     - 11,652
     - +30.0
     - +8.7
   * - Baseline, seed 3
     - 10,703 on 5,530
     - 9
     - 0
     - 11,566
     - +26.9
     - +9.4
   * - Trial, seed 1
     - 6,746 on 3,614
     - 4
     - 0
     - 9,740
     - +26.6
     - +9.1
   * - Trial, seed 2
     - 6,868 on 3,562
     - 6
     - 0
     - 8,248
     - +29.2
     - +8.4
   * - Trial, seed 3
     - 8,325 on 3,712
     - 2
     - 0
     - 9,296
     - +23.4
     - +8.2

The first pass fell by 35% on the mean (11,229 to 7,313 tracks), and the trial's
worst seed lies 22% below the baseline's best. M6's routing resource in the
router's report rose by 4.1% (1,118,576 to 1,164,749). The column shortfall fell
by 22.4% on the mean (11,725 to 9,095 tracks), most over columns 1 and 2. The
shortfall over column 4, the worst in every run, hardly moved (3,446 to 3,036 at
best), since it lies where the window registers' bits cross at the height of the
``rd_out`` pins, in the channel and beside it, which keeps the core grid's straps.

.. image:: images/009-baseline-demand.png
   :alt: Demand map of the baseline, seed 1

.. image:: images/009-trial-demand.png
   :alt: Demand map of the trial, seed 1

Verdict
-------

Against the bar, the first condition holds: the trial's highest first pass
(8,325) lies below the baseline's lowest (10,703), and after the main pass it
overflows 2 to 6 tracks against 9 to 10. The second does not: the column
shortfall fell by 22.4%, short of a quarter. The third fails by a little:
global route ends at zero in every run, but the trial's seed 3 reads +23.4 ps of
setup against the baseline's lowest +23.8, and its seeds 2 and 3 read +8.4 and
+8.2 ps of hold against +8.6. The drop check was not run, since the trial had
already missed the bar. The trial is therefore not kept, and the six-stage part
keeps the core grid's M6 straps over its macros.

What was not checked
--------------------

* The trial was not routed in detail, nor taken through the IR check.
* The demand map counts tracks by its own model and routes that ignore the track
  limits; its figures are not the router's.
