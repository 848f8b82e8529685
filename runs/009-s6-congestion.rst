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
