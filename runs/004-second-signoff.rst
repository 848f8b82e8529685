Second whole sign-off run
=========================

``signoff run signoff/gien_prs.toml -j 10`` ran on commit ``dd60324`` in a second
work tree of the repository, with the synthesized netlist, routed DEF and GDS of
run 003 linked into its ``build/``. The lock check had nothing to compare there,
since the locked files lie beside the project's own checkout only. The run took
about 45 minutes.

Every check that finished passed except the static IR drop::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  crossings    12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.7311 % (at most 2.4), 48.7 mV at macro_clock_6_0_03850 (195.858, 1.89)
            fail drop/VSS: 9.8303 % (at most 2.4), 61.9 mV at _066116_ (267.894, 2.7)

The workload's power is 81.3 mW at SS (the macros counted at the specification's
5 mW and 3 mW). Its drop is not local. On VDD the best cell's M1 pin still sees
19 mV of drop, the average is 38.5 mV and the worst 48.7 mV, at the south edge
farthest from the two rows of bumps. The grid between the bump points and the M1
rails therefore sets most of it. The power grid stage feeds each net at 25 points
under five bumps only, since a die of 283.5 x 141.75 um holds ten bump sites on
the 50 um pitch. The next attempts, in order:

#. feed each bump over its whole pad on the M9 straps, as sign-off takes a point
   for each source given;
#. widen the M8 and M9 straps and tighten their pitch so that each bump reaches
   the whole die through more than one strap;
#. add via arrays between M7, M8 and M9 with the cut pitches the kit's rules
   allow.

The minimum voltage figures were read from ``ir/VDD.voltage.csv`` of the run.
The timing group closed the run::

    PASS  exceptions   3 of 3 items passed
    PASS  clocks       44 of 44 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          40 of 40 items passed
    PASS  goals        1 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for gien_prs: run once with --record, and commit it
    figures: ... cell_area_um2=8808.7 wire_length_um=6.572e+05 power_mw=81.335
    setup_slack_ns=0.034764 hold_slack_ns=0.008305 ...
    SIGNOFF FAIL gien_prs (not signed off): 26 passed; failed: ir, record

The run was made without ``--record``, so no figures were written to
``runs/signoff.csv``; a run with it from the project's checkout comes next.

This run added 1.77 mW to each 256x128 macro. The macros' Liberty also gives
0.129 mW of leakage, so the adder is now 1.64 mW; the run's power figure is about
0.65 mW (0.8%) above what the corrected configuration gives.
