# Gien-PRS

Gien-PRS is the packet header parser for one 800 Gb/s port group of a 51.2 Tb/s
switch. Each cycle of its 1.2 GHz core clock it takes one packet (valid, port,
length and the first 64 bytes), walks the protocol graph one header per stage
through table-driven parse stages, and sends a header vector, the payload offset
and the error bits east a fixed number of cycles later. Tables load over a
daisy-chained configuration ring. Memory BIST (March C-) runs through an IEEE
1149.1 TAP, and every flop but the TAP's is on one of 16 scan chains. It is built
on ASAP7 as one flat block, in two parts from the same RTL: the five-stage part
`gien_prs` (ten SRAM macros, a 360-bit vector, 13 cycles) and the six-stage
derivative `gien_prs_s6` (twelve macros, a 432-bit vector, 15 cycles). From
release 1.2 on, the five-stage part is `gien_prs_eco1`: release 1.1's routed
five-stage database with a functional ECO, after which a stage that sets an error
sends an empty slice (all 72 bits 0) rather than one with its out-of-range bytes
read as 0.

<img src="runs/images/gien_prs_small.png" alt="Routed five-stage layout below the supply mesh" width="640">

## Release 1.2: the empty-slice ECO on the five-stage part

<img src="runs/images/gien_prs_eco1_stage2.png" alt="Stage 2's new ECO cells in magenta between the macro columns" width="480">

**Release 1.2, signed off**, commit `a3b316a` (tag `v1.2`), holds the ECO level
`gien_prs_eco1` as the five-stage part and the six-stage part of release 1.1: a
clean clone rebuilt the layouts, the two released parts' routed DEFs with the
hashes of release 1.1 and the ECO's byte for byte as recorded, and `make
signoff_levels SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS for all three
levels (29, 30 and 29 checks), the figures equal to the recorded ones, and every
own script passed ([runs/015](runs/015-release-1.2.rst), release notes in
[doc/release.rst](doc/release.rst)). The ECO level was first signed off at
commit `2299959` by a whole run with `--record` ([runs/014](runs/014-eco1-signoff.rst));
the ECO stage and its figures are in [runs/013](runs/013-functional-eco.rst).
Later commits add these run records and documents, and raise CI's job count
(commit `620fa87`), which changes nothing that the sign-off builds.

The rule, its logic and the bounds on the edit are in the specification's
"Functional ECO on the five-stage part" section; the interface document gives
the rule per part. The RTL, bench and constraints stay as released in 1.1, and
the ECO's RTL, model and bench changes are patches in `eco/gien_prs_eco1/`, which
make applies to a copy in `build/eco1/src/`. make rebuilds the release database
from the frozen scripts and stops unless its routed DEF has release 1.1's
SHA-256, committed beside the patches. The ECO stage (`flow/functional_eco.tcl`)
then adds the gates on that database.

| Item | Bound or target | Measured | Run |
| --- | --- | --- | --- |
| Cells added | 365 to 450 (specification, "ECO bounds") | 408: 360 AND2, 5 AND4, 43 buffers | sign-off frozen and goals, record 014 |
| Cells removed, resized, moved | 0 removed and moved | 0, 0, 0 | record 014 |
| Nets rerouted | at most 1,620 | 850 (788 of the edit, 62 neighbours) | record 014 |
| Ports, pins, pin order, outline, placement, clock tree | unchanged | 0 changes each | record 014 |
| Equivalence | ECO netlist equal to the patched RTL's netlist | 11,887 of 11,887 registers, 413 of 413 outputs proved | record 014 |
| Core clock, hold | as release 1.1 | setup +8.3 ps (capture, SS; +9.1 before), +26.1 ps functional; hold +8.8 ps at FF (estimates) | record 014 |
| Power, IR drop | 2.4% | 80.74 mW; 1.55% VDD, 1.56% VSS (estimates) | record 014 |
| Bench | the new rule at every stage | 12 runs pass, `error_slices` with 20 error cases, a clean end and a depth error; the same run fails the released RTL on all 20 | record 014, `make eco_bench_catches` |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% and 100%; 30 of 30, 20 of 20 | record 014 |
| Scan chains | unchanged (no flop added) | chain report and hand-off chains equal to the release's | `make chain_unchanged`, record 014 |
| Own scripts | pass | feed points, routed floorplan, SLVT share, chains, scan shift, four-state reset, netlist BIST, STIL pattern, reset path | record 014 (netlist BIST after the fix at `ac91568`) |

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit
`ac91568` with an empty HOME in 23 minutes 27 seconds, the three levels side by
side at four threads each and three jobs in all. With six jobs, so that a level's
bench checks, flow and early checks overlap, a clean clone of commit `c10ca4e`
with the job count raised as commit `620fa87` does passed in 20 minutes 54
seconds; the early checks' single-threaded timing runs are then the longest
part.

What stays open for release 1.2: sign-off's rtl check rests 4 of 37,128
compare points on random cycles, not a full proof; no mutant of sign-off's draw
lands on the new gates, whose test is the catch of the bench on the released
RTL; CI takes about 21 minutes, just above its 20-minute aim; the six-stage part keeps
release 1.1's rule until its next RTL release; and the open items of releases
1.1 and 1.0 below (first-pass global route overflow, estimates on typical-only
SRAM views) still hold.

## Release 1.1

**Both parts are signed off.** The five-stage part is release 1.0, signed off
again with the derivative's changes at commit `58345d4`
([runs/011](runs/011-five-stage-rerecord.rst)). The six-stage derivative was
signed off at commit `fac473e` ([runs/010](runs/010-s6-signoff.rst)).

**Release 1.1, signed off**, commit `e6ad13d` (tag `v1.1`), held both parts before the ECO: a
clean clone rebuilt both layouts, byte for byte as recorded, and `make
signoff_levels SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS with 29 checks for
each part, the figures equal to the recorded ones, and every own script passed
([runs/012](runs/012-release-1.1.rst), release notes in
[doc/release.rst](doc/release.rst)). Later commits add the routed floorplan
check's catch and these run records.

## Five-stage part, release 1.0

**Signed off.** Release 1.0 is commit `5572465` (tag `v1.0`): a clean clone of
that commit rebuilt the block and ended its `signoff run --release` in SIGNOFF
PASS with 29 checks, its figures equal to the recorded ones, and every own
script passed ([runs/008](runs/008-release.rst), release notes in
[doc/release.rst](doc/release.rst)).

The design was first signed off at commit `033381a`: the whole sign-off run from
the project's checkout ended in SIGNOFF PASS with 28 checks passed and nothing
pending, and every script of the project's own in `make signoff` passed (record
[runs/007](runs/007-recorded-signoff.rst), figures in `runs/signoff.csv`). The
figures below come from that run unless the table names another. Timing through
the macros, power and IR drop rest on the SRAMs' typical-only Liberty and the
specification's macro power, so they are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1.2 GHz at SS, 0.63 V, 100 C with 5% OCV | met in all four modes, worst setup slack +9.1 ps (capture mode), +26.6 ps functional (estimate) | sign-off run 007, `033381a` |
| Hold | met at SS and FF, 8 ps uncertainty | met in all four modes, worst hold slack +8.8 ps at FF (estimate) | sign-off run 007, `033381a` |
| Port budgets, clocks | as the limits file gives | sdc 40 of 40, clocks 44 of 44, constrained 33 of 33 items | sign-off run 007, `033381a` |
| Power | | 80.7 mW at SS on the workload, macros at 5 mW and 3 mW (estimate) | sign-off run 007, `033381a` |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times) | 1.55% VDD (9.7 mV), 1.56% VSS (9.8 mV) (estimate) | sign-off run 007, `033381a` |
| Throughput | 1 packet per cycle | 1.000 packets per cycle, sustained | sign-off bench and goals, `033381a` |
| Latency | at most 15 cycles | 13 cycles, fixed (five stages) | bench, every run |
| Cells | about 52,000 | 47,926 synthesized (47,892 without buffers and ties); 56,181 placed cells in the sign-off placement figure | sign-off size and placement, `033381a` |
| SLVT share | at most 32% | 0% | `make vt_share_final`, `033381a` layout |
| Outline | 2:1 at 47% | 283.50 x 141.75 um die (aspect 2.000, 40,186 um2), 47.08% at the floorplan, 49.9% routed | sign-off goals, `033381a` |
| Scan | 16 chains, balanced within 1, hops at most 25 um | 739 to 740 cells, longest hop 21.8 um, 52 lockup latches | `make chain_report`, `033381a` layout |
| Scan shift | every chain, final netlist | 16 of 16 chains pass | `make scan_shift`, `033381a` layout |
| Memory BIST | March C- on every macro through the TAP, final netlist | passes, also as the STIL file's pattern | `make netlist_bist stil_pattern` and sign-off gatesim, `033381a` |
| DRC, LVS, routing | clean | clean (drc 3 of 3, lvs 7 of 7, routing 6 of 6, 0 router violations) | sign-off run 007, `033381a` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off run 007, `033381a` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off run 007, `033381a` |

What is closed: every check of the sign-off command, and the project's own
scripts (feed points, routed floorplan, SLVT share, chain report, scan shift,
four-state reset, memory BIST on the netlist and the STIL pattern). The static
IR drop was closed by a dense M8 and M9 supply mesh fed under every bump pad
([runs/006](runs/006-bump-mesh.rst)). What stays open or unchecked: global
routing still starts with heavy overflow in its first pass and ends at zero only
after its later passes ([runs/005](runs/005-global-route.rst)); the timing,
power and IR figures are estimates as said above; the memory models are the
kit's abstracts, so the GDS has empty macros.

The five-stage part was signed off again at commit `58345d4`, with the
derivative's changes in place: its locked limits now hold the latency goal and
the 256 x 128 macros' power adder, and the bench has the new latency, fail bit
and ring overrun checks. The whole run ended in SIGNOFF PASS with the same
figures (power 80.74 mW, latency 13 cycles), every own script passed, and the
routed DEF is byte-identical to release 1.0's
([runs/011](runs/011-five-stage-rerecord.rst)).

## Six-stage derivative

<img src="runs/images/gien_prs_s6_small.png" alt="Routed six-stage layout below the supply mesh" width="640">

**Signed off** at commit `fac473e`: the whole sign-off run from the project's
checkout with `--record` ended in SIGNOFF PASS with 28 checks passed and nothing
pending, and every script of the project's own in `make signoff LEVEL=gien_prs_s6`
passed (record [runs/010](runs/010-s6-signoff.rst), figures in
`runs/signoff.csv`). The figures below come from that run unless the table names
another, and the same caveat on estimates holds.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1.2 GHz at SS, 0.63 V, 100 C with 5% OCV | met in all four modes, worst setup slack +30.1 ps at SS (estimate) | sign-off record 010, `fac473e` |
| Hold | met at SS and FF, 8 ps uncertainty | met in all four modes, worst hold slack +8.8 ps at FF (estimate) | sign-off record 010, `fac473e` |
| Port budgets, clocks | as the limits file gives | sdc 40 of 40, clocks 44 of 44, constrained 33 of 33 items | sign-off record 010, `fac473e` |
| Capture-mode reset path | at least 10 ps at SS (specification's budget) | +203.4 ps from `core_rst_n` in sign-off; +270.4 ps to the memory BIST controller in the flow's timer | sign-off record 010, `fac473e`, `make reset_path` |
| Power | | 94.9 mW at SS on the workload, macros at 5 mW and 3 mW (estimate) | sign-off record 010, `fac473e` |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times) | 1.33% VDD (8.4 mV), 1.21% VSS (7.6 mV) (estimate) | sign-off record 010, `fac473e` |
| Throughput | 1 packet per cycle | 1.000 packets per cycle, sustained | sign-off record 010, `fac473e`, bench and goals |
| Latency | exactly 15 cycles, at most 15 | 15 cycles, measured on every packet | sign-off record 010, `fac473e`, bench and goals |
| Cells | about 52,000 (ceiling 104,000) | 58,728 synthesized, buffers and ties aside | sign-off record 010, `fac473e`, size |
| SLVT share | at most 32% | 0% | `make vt_share_final LEVEL=gien_prs_s6` |
| Outline | 2:1 at 47%, die 47,000 to 50,000 um2 | 311.58 x 155.79 um die (aspect 2.000, 48,541.05 um2), 47.03% at the floorplan, 49.57% routed | sign-off record 010, `fac473e`, goals |
| Scan | 16 chains, balanced within 1, hops at most 25 um | 905 cells each, longest hop 20.7 um, 59 lockup latches | `make chain_report LEVEL=gien_prs_s6` |
| Scan shift | every chain, final netlist | 16 of 16 chains pass | `make scan_shift LEVEL=gien_prs_s6` |
| Memory BIST | March C- on all twelve macros through the TAP, final netlist | passes, also as the STIL file's pattern | `make netlist_bist stil_pattern LEVEL=gien_prs_s6` and sign-off gatesim |
| DRC, LVS, routing | clean | clean (drc 3 of 3, lvs 7 of 7, routing 6 of 6) | sign-off record 010, `fac473e` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off record 010, `fac473e` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | sign-off record 010, `fac473e` |

The derivative's global routing starts with 10,703 to 11,950 overflowing
tracks in its first pass over three placer seeds and ends at zero. Thinning the
M6 straps over its macros lowered the first pass by a third but missed the bar
that was set before the runs, so it was not kept
([runs/009](runs/009-s6-congestion.rst)).

## RTL freeze

The RTL is frozen at commit `f2d1d84`. The outline that it fixes, derived in the
specification's "Outline" section, is a core of 281.34 x 139.59 um (517 rows of
5,210 sites) and a die of 283.50 x 141.75 um, 40,186 um2, from 47% utilization on
a rectangle twice as wide as tall. After the freeze an RTL change needs a reason
from a report, a review or a failing test.

The one change since is for the derivative (commit `f6dfa2a`): the stage count
comes from the `PRS_STAGES` define, five unless a design file sets it, and the
IDCODE's part number carries it. Since release 1.1, `rtl/`, `tb/` and
`constraints/` are locked as released, and the empty-slice rule is a patch to a
copy (`eco/gien_prs_eco1/`). The five-stage netlist that synthesis writes is
identical to release 1.0's. The derivative's outline, 569 rows of 5,730 sites,
was frozen from its own first synthesis by the same method.

## Documents

| Document | Content |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | the plan: function, pipeline, resets, modes, sizes and margins |
| [doc/interface.rst](doc/interface.rst) | ports, table entry, ring formats, TAP registers, requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and tests |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration and the hand-off views |
| [doc/test.rst](doc/test.rst) | scan and memory BIST for the test integrator, and the STIL file |
| [doc/release.rst](doc/release.rst) | release notes: contents, figures, open items and how to rebuild |
| [runs/README.rst](runs/README.rst) | the table of runs and their records |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which runs each step |

## Building

The project needs the installed `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Nothing else is fetched.

Every command builds the five-stage part in `build/`, the six-stage part in
`build/s6/` with `LEVEL=gien_prs_s6`, or the ECO level in `build/eco1/` with
`LEVEL=gien_prs_eco1`. The ECO level's layout starts from the five-stage part's
routed database in `build/flow/`, which make builds first at four threads.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the table, STIL and feed point catches, then the three levels side by side: for both parts the latency, ring overrun and fail bit catches, the lock, design, bench, coverage and mutant checks of the sign-off command, the flow through detailed placement with its own checks, equivalence with the RTL and the early sign-off; for the ECO level the patches, the patch and bench catches, the same sign-off checks of its bench and the early sign-off of its synthesized netlist |
| `make flow` | synthesis through detailed placement, with a picture |
| `make layout` | clock trees, routing, the ECO stage, fill, the GDS and a picture |
| `make reset_path` | the capture-mode path from `core_rst_n` into the memory BIST controller on the final layout |
| `make congestion_picture` | maps of the global routes and of routes without track limits over the tracks of each gcell, with the shortfall over each macro column |
| `make views` | the hand-off views of the routed layout, with the plain constraints checked port by port against the signed-off ones, the clock insertion report and the check of the abstract's supply pins |
| `make routed_lower_picture` | pictures of the routed layout below the supply mesh |
| `make lef_pins_catches clock_insertion_catches handoff_sdc_catches` | the view checks on bad inputs, which must fail |
| `make signoff` | the whole part from a clean checkout to GDS, the reset path, the sign-off command and the project's own scripts; `SIGNOFF_FLAGS=--record` renews the part's rows of `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff_levels` | `make signoff` for the five-stage part, the ECO level and the six-stage part, one after the other |
| `make eco_sources release_db functional_eco LEVEL=gien_prs_eco1` | the patched copy of the RTL and bench, the release database with its hash check, and the ECO stage |
| `make eco_picture LEVEL=gien_prs_eco1` | a picture of one stage's new cells (`ECO_PICTURE_STAGE`, 2 by default) |
| `make eco_patch_catches release_db_catches eco_bench_catches chain_unchanged_catches LEVEL=gien_prs_eco1` | the ECO's checks on bad inputs, which must fail |
| `make bench_sim` | every bench run in the four-state simulator |
| `make scan_shift reset_x netlist_bist stil_pattern chain_report` | the project's own netlist checks |
| `make latency_catches fail_bits_catches overrun_catches level_catches final_floorplan_catches` | bench, netlist and layout checks on bad inputs, which must fail |

`THREADS` sets the thread count of every tool run (4 by default); runs repeat
exactly at a fixed count, and the recorded layouts were made at 4. `SIGNOFF_JOBS`
sets the sign-off command's parallel jobs alone. `PLACE_SEED` runs the placer
from another seed for congestion studies, in a build folder of its own
(`BUILD=build/cong_s2`). `build/` holds every result and is never committed.
