Gien-PRS releases
=================

Release 1.2
-----------

Release 1.2 changes the five-stage part's function by an ECO on its routed
database: a stage that sets an error (overrun, truncated or bad length) sends
an empty slice, all 72 bits 0 with the tag, where release 1.1 sent the slice with
its out-of-range bytes read as 0. The earlier stages' slices, the payload
offset, the error bits, the 13-cycle latency and the throughput are unchanged,
and the depth error empties no slice. The five-stage part of release 1.2 is the
level ``gien_prs_eco1``; the six-stage part is release 1.1's, unchanged, and
keeps the earlier rule until its next RTL release.

The ECO level was signed off by the whole sign-off run of record 014 at commit
``2299959`` (SIGNOFF PASS, 29 checks, nothing pending). The release run, made
from a clean clone of commit ``a3b316a`` (tag ``v1.2``) with ``make
signoff_levels SIGNOFF_FLAGS=--release``, signed off the five-stage part as
released in 1.1, the ECO level and the six-stage part, each with SIGNOFF PASS
and its figures equal to the recorded ones; both released parts' routed DEFs
kept release 1.1's hashes (record 015).

What changed
~~~~~~~~~~~~

* The new level ``gien_prs_eco1`` starts from release 1.1's five-stage routed
  database, which make rebuilds from the frozen scripts and checks against the
  SHA-256 committed in ``eco/gien_prs_eco1/``.
* Its RTL, model and bench are release 1.1's with the patches in
  ``eco/gien_prs_eco1/`` applied to a copy. ``rtl/``, ``tb/`` and
  ``constraints/`` are locked as released.
* The ECO stage adds 408 cells (360 AND2, 5 AND4, 43 buffers) and no flop. No
  start cell moved, was removed or changed size, and ports, pins, outline and
  clock trees are unchanged (sign-off's frozen check, record 014).
* The scan chains, STIL file, IDCODE (``16A5_0001``) and memory BIST are those
  of release 1.1. The abstract keeps its pins; its obstructions, the timing
  models, parasitics and the plain constraints' reference pins follow the new
  layout (``make views LEVEL=gien_prs_eco1``).

ECO figures
~~~~~~~~~~~

From the ECO level's recorded sign-off run (record 014). Timing through the
macros, power and IR drop are estimates, as for the other parts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core clock
     - 1.2 GHz met in all four modes, worst setup slack +8.3 ps (capture mode at
       SS, +9.1 ps in release 1.1), +26.1 ps functional
   * - Hold
     - worst slack +8.8 ps at FF, as in release 1.1
   * - Power on the workload at SS
     - 80.74 mW, as in release 1.1
   * - Static IR drop
     - 1.55% on VDD, 1.56% on VSS, against 2.4%
   * - Edit
     - 408 cells added, 0 removed, resized or moved, 850 nets rerouted
   * - Size
     - 56,589 placed cells, 49.97% utilization, die 283.50 x 141.75 um as
       released

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's rtl check rests 4 of 37,128 compare points on 64 random runs, not
  on a full proof; its equiv check proves the netlist equal to the patched RTL's
  netlist in full.
* No mutant of sign-off's draw lands on the new gates. Their test is the
  ``error_slices`` run, which fails the released RTL on each of its 20 error
  cases, and sign-off's gate-level runs of the patched bench.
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
by the whole sign-off run of record 010 at commit ``fac473e`` (SIGNOFF PASS, 28
checks, nothing pending), and the five-stage part again by that of record 011 at
commit ``58345d4``, with a routed DEF byte-identical to release 1.0's. The release
runs, made from a clean clone of commit ``e6ad13d`` (tag ``v1.1``) with ``make
signoff_levels SIGNOFF_FLAGS=--release``, ended in SIGNOFF PASS with 29 checks for
each part, their figures equal to the recorded ones (record 012).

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

From the six-stage part's recorded sign-off run (record 010). Timing through the
macros, power and IR drop are estimates, as for the five-stage part.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core clock
     - 1.2 GHz met in all four modes, worst setup slack +30.1 ps at SS
   * - Hold
     - worst slack +8.8 ps at FF
   * - Power on the workload at SS
     - 94.9 mW
   * - Static IR drop
     - 1.33% on VDD, 1.21% on VSS, against 2.4%
   * - Throughput and latency
     - one packet per cycle sustained, 15 cycles on every packet
   * - Size
     - 58,728 synthesized cells, die 311.58 x 155.79 um, 49.57% utilization
   * - Scan
     - 16 chains of 905 cells, longest hop 20.7 um, 59 lockup latches
   * - Memory BIST
     - March C- on all twelve macros through the TAP

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Both parts' global routing starts with heavy overflow in its first pass and
  ends at zero (records 005 and 009). Thinning the M6 straps over the six-stage
  macros missed the bar set for it and was not kept.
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
with scan and memory BIST, and signed off at commit ``033381a`` by the whole
sign-off run of record 007 (SIGNOFF PASS, 28 checks, nothing pending). The
release run, made from a clean clone of commit ``5572465`` (tag ``v1.0``) with
``make signoff SIGNOFF_FLAGS=--release``, ended in SIGNOFF PASS with 29 checks,
and its figures equalled the recorded ones (record 008).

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

All figures come from the recorded sign-off run (record 007, commit
``033381a``) unless another run is named. Timing through the macros, power and
IR drop rest on the SRAMs' typical-only Liberty and the specification's macro
power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core clock
     - 1.2 GHz met in all four modes, worst setup slack +9.1 ps at SS
   * - Hold
     - worst slack +8.8 ps at FF
   * - Power on the workload at SS
     - 80.7 mW, of which the macros 42.4 mW
   * - Static IR drop
     - 1.55% on VDD, 1.56% on VSS, against 2.4%
   * - Throughput and latency
     - one packet per cycle sustained, 13 cycles
   * - Size
     - 47,926 synthesized cells, die 283.50 x 141.75 um, 49.9% utilization
   * - Scan
     - 16 chains of 739 to 740 cells, longest hop 21.8 um, 52 lockup latches
   * - Memory BIST
     - March C- on all ten macros in 2,571 core cycles

Open items
~~~~~~~~~~

* Global routing starts with about 17,000 overflowing tracks in its first pass
  and reaches zero only in its later passes (record 005). Detailed routing ends
  with no violation.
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
