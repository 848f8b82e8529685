# Gien-PRS

Gien-PRS is the packet header parser for one 800 Gb/s port group of a 51.2 Tb/s
switch. Each core clock cycle it takes one packet (valid, port, length and the
first 64 bytes), walks the protocol graph one header per stage through
table-driven parse stages, and sends a header vector, the payload offset and the
error bits east a fixed number of cycles later. Tables load over a daisy-chained
configuration ring. Memory BIST (March C-) runs through an IEEE 1149.1 TAP, and
every flop but the TAP's is on one of 16 scan chains. The block is built flat on
ASAP7 from one RTL in four levels. The five-stage ECO level `gien_prs_eco1` (ten
SRAM macros, a 360-bit vector, 13 cycles) is release 1.1's routed five-stage part
`gien_prs` with a functional ECO, after which a stage that sets an error sends an
empty slice. The six-stage part `gien_prs_s6` (twelve macros, a 432-bit vector,
15 cycles) runs at 1.2 GHz like the ECO level, and both form release 1.2. Its
grade `gien_prs_s6_fast` runs `core_clk` at 1.3 GHz (769.2 ps) in the same
footprint and carries spare cells. Release 1.3 (commit `19adc4d`, tag `v1.3`)
adds it to release 1.2's levels.

<img src="runs/images/gien_prs_s6_small.png" alt="Routed six-stage layout below the supply mesh" width="640">

## Targets and results

A level is signed off only when the installed `signoff` command ends its run in
SIGNOFF PASS. The first row names the run that each column's figures come from,
and a cell that names another run takes its figure from that one. Timing through
the macros, power and IR drop rest on the SRAMs' typical-only Liberty and the
specification's macro power, so they are estimates.

| Target | Bound | `gien_prs_eco1` | `gien_prs_s6` | `gien_prs_s6_fast` |
| --- | --- | --- | --- | --- |
| Run | a whole sign-off run with `--record` | [ECO level sign-off](runs/014-eco1-signoff.rst), commit `2299959` | [Six-stage sign-off](runs/010-s6-signoff.rst), commit `fac473e` | [1.3 GHz grade: sign-off](runs/018-s6-fast-signoff.rst), commit `b78be32`, clean clone |
| Core clock | 1.2 GHz, the grade 1.3 GHz, in all four modes at SS, 0.63 V, 100 C with 5% OCV | met, worst setup slack +8.3 ps (capture mode), +26.1 ps functional (estimate) | met, worst setup slack +30.1 ps (estimate) | met at 769.2 ps, worst setup slack +24.2 ps in func, capture and mbist (estimate) |
| Hold | met at SS and FF with 8 ps uncertainty | met, worst slack +8.8 ps at FF (estimate) | met, worst slack +8.8 ps at FF (estimate) | met, worst slack +8.4 ps at FF (estimate) |
| Port budgets and clocks | as the locked limits give | sdc, clocks and constrained checks pass | sdc 40 of 40, clocks 44 of 44, constrained 33 of 33 items | sdc 40 of 40, clocks 44 of 44, constrained 33 of 33 items |
| Capture-mode reset path | positive at SS in sign-off, at least 10 ps with six stages | +8.3 ps in sign-off, -4.9 ps in the flow's timer, which reads it about 13 ps low | +203.4 ps in sign-off, +270.4 ps in the flow's timer | +191.0 ps in the flow's timer; capture setup in sign-off +24.2 ps overall |
| Power on the workload at SS | no bound | 80.74 mW (estimate) | 94.9 mW (estimate) | 102.0 mW (estimate; 102.8 mW expected) |
| Static IR drop | 2.4% at the workload's power, 3% at 1.25 times | 1.55% VDD, 1.56% VSS (estimate) | 1.33% VDD (8.4 mV), 1.21% VSS (7.6 mV) (estimate) | 1.49% VDD (9.41 mV), 1.44% VSS (9.05 mV) (estimate) |
| Throughput and latency | 1 packet per cycle, at most 15 cycles | 1.000 packets per cycle sustained, 13 cycles | 1.000 packets per cycle sustained, 15 cycles on every packet | 1.000 packets per cycle sustained at 1.3 GHz, 15 cycles |
| Cells | about 52,000 (ceiling 104,000) | 48,092 synthesized, 56,589 placed | 58,728 synthesized without buffers and ties (58,777 with them), 67,606 placed ([Release 1.2](runs/015-release-1.2.rst)) | 59,786 synthesized, 67,795 placed with the spares, 67,095 without |
| SLVT share | at most 32% | 0% | 0% ([Release 1.2](runs/015-release-1.2.rst)) | 4.3%, 2,900 of 67,095 cells, spares left out |
| Spare cells | the grade only, 70 clusters of ten cells | none | none | 700 in 70 clusters of ten, grid and ties checked by `make check_floorplan` |
| Outline | 2:1 at 47%, with six stages a die of 47,000 to 50,000 um2, the grade on the six-stage die | 283.50 x 141.75 um (40,186 um2) as released, 49.97% routed | 311.58 x 155.79 um (48,541.05 um2), 47.03% at the floorplan, 49.57% routed | the six-stage die, 311.58 x 155.79 um, ports, pins, pin order and outline unchanged (frozen 4 of 4), 49.39% routed |
| Scan | 16 chains balanced within 1, hops at most 25 um, every chain shifts on the final netlist | as released (739 to 740 cells, longest hop 21.8 um, 52 lockup latches), chains unchanged, 16 of 16 shift | 905 cells each, longest hop 20.7 um, 59 lockup latches, 16 of 16 shift | 905 cells each, longest hop 22.6 um, 50 lockup latches, 16 of 16 shift |
| Memory BIST | March C- on every macro through the TAP, final netlist | passes, also as the STIL file's pattern ([Release 1.2](runs/015-release-1.2.rst)) | passes on all twelve macros, also as the STIL file's pattern | passes on the final netlist, and as the STIL file's pattern at 769.2 ps (237 vectors, 0 mismatches); the netlist run of release 1.3 was at 833.3 ps, and at 769.2 ps from commit `469ce46` |
| DRC, LVS, routing | clean | drc 3 of 3, lvs 7 of 7, routing 6 of 6 with 0 violations | drc 3 of 3, lvs 7 of 7, routing 6 of 6 | drc 3 of 3, lvs 7 of 7, routing 6 of 6 |
| Equivalence | final netlist equal to the RTL | 11,887 of 11,887 registers, 413 of 413 outputs and 1,070 of 1,070 macro inputs proved against the patched RTL's netlist, the rtl check with 4 points on random runs (see below) | equiv and rtl pass, the rtl check with 4 points on random runs (see below) | equiv 6 of 6 and rtl 7 of 7, the rtl check with 4 points on random runs |
| Bench | every run passes on the RTL and the final netlist | 12 runs, gate-level 24 of 24, and `error_slices` fails the released RTL on all 20 error cases | 12 runs, gate-level 24 of 24 | 12 runs at 769.2 ps, gate-level 24 of 24 |
| Coverage and mutants | 90% of lines and branches, 85% of 30 and 70% of 20 in control | 100% and 100%, 30 of 30 and 20 of 20 | 100% and 100%, 30 of 30 and 20 of 20 | 100% and 100%, 30 of 30 and 20 of 20 |
| ECO edit | the specification's "ECO bounds" | 408 cells added (365 to 450), 0 removed, resized or moved, 850 nets rerouted (at most 1,620), ports, pins, outline, placement and clock trees unchanged | not applicable | not applicable; the grade's footprint check is the frozen row under Outline |

## What is closed and what is open

Release 1.3 is signed off. On a clean clone of commit `19adc4d` (tag `v1.3`) on
a new machine, `make signoff_levels SIGNOFF_FLAGS=--release` rebuilt the four
layouts, each routed DEF with its recorded hash, and ended in SIGNOFF PASS for the
five-stage part, the ECO level, the six-stage part and the grade (29, 30, 29 and 30
checks, 21 of 21 figures of each within 2% of its record). Every own script passed
on every level: reset path, feed points, routed floorplan, SLVT share, chain
report, scan shift, four-state reset, memory BIST on the netlist and the STIL
pattern (run record "Release 1.3"). The static IR drop was closed by a dense M8 and
M9 supply mesh fed under every bump pad
([Bump mesh on M8 and M9](runs/006-bump-mesh.rst)).

These items stay open:

* Sign-off's rtl check leaves four compare points to 64 random runs of 20,000
  cycles, which found no difference (4 of 37,128 for the five-stage part and the
  ECO level, 4 of 45,361 for the six-stage part). The sign-off command's rtl
  report (points.txt) of the release 1.2 run names the same four for every level,
  bit 6 of `g_stage[0].u_stage.a_field_index[0]` to `[3]`, and gives no cause.
  The cause is in the RTL. The ingress ties stage 0's offset to 0, so that
  stage's index sums never carry into bit 6, and these registers load 0 with
  every packet. The field selects read them, and synthesis keeps them as scan
  flops with the data pin tied low. Having no reset, they are 0 only once a
  packet has loaded them, so a proof from an arbitrary start state can't rely on
  it. Sign-off's equiv check proves them between the synthesized and the final
  netlist. The project's equivalence run (`make equiv`) proves each part's placed
  netlist equal to the RTL at all its compare points (1,519 for five stages,
  1,811 for six), with the registers not paired one to one. That covers all that
  these registers drive, but it does not prove the four as points of their own,
  and it runs neither on the final netlist nor on the ECO level.
* No mutant of sign-off's draw lands on the ECO's new gates. Their test is the
  bench's `error_slices` run, which fails the released RTL
  (`make eco_bench_catches`).
* The netlist BIST script of release 1.3 ran the bench at 833.3 ps on every level,
  the grade's included. The run has no delays, so the period changes no result;
  from commit `469ce46` it runs at the level's period.
* The grade's top and bottom rows of spare clusters lie partly where the logic is
  sparse, so a metal-only change there has longer wires to its spares.
* The six-stage part keeps release 1.1's slice rule until its next RTL release,
  and so does its grade, which is built from that RTL.
* Global routing starts with heavy overflow in its first pass and ends at zero
  only after its later passes: about 17,000 tracks for five stages
  ([Global route overflow](runs/005-global-route.rst)) and 10,703 to 11,950 over
  three placer seeds for six. Thinner M6 straps over the six-stage macros lowered
  the first pass by a third but missed the bar set before the runs, so they were
  not kept ([Six-stage global route congestion](runs/009-s6-congestion.rst)).
* The timing, power and IR figures are estimates, as said above.
* The memory models are the kit's abstracts, so the GDS has empty macros.

The release notes list the other limits of the hand-off views and the STIL file.

## Where the figures come from

The columns are release 1.3, commit `19adc4d` (tag `v1.3`), whose release run
([Release 1.3](runs/019-release-1.3.rst)) found every level's figures within 2% of
the recorded ones in `runs/signoff.csv`. Those were recorded by the ECO level's run
at commit `2299959`, the six-stage part's at commit `fac473e` and the grade's on a
clean clone of commit `b78be32`; the first row names each run. The grade's first
whole run had failed the electrical check on the scan enable tree's slew, which the
ECO stage of `b78be32` mends (run record "1.3 GHz grade: sign-off"). Later commits
change the netlist BIST script's period (`469ce46`), CI's scheduling and the
documents, and nothing that a layout is built from.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit `d32294e`
with the four levels in 18 minutes 1 second, at four threads a level, with nothing
else running on the machine (run record "Release 1.3"). That commit starts each
level's flow and early checks first and runs the bench checks beside them at a
lower priority; before it, CI had taken 26 minutes 46 seconds on a clean clone of
`b78be32` with the release's layouts running at low priority beside it. The early
checks, nearly all of them the exceptions audit, end the run: 14 to 15 minutes for
each placed level.

The grade has the six-stage part's RTL, bench and tables, so CI runs their
coverage, mutants and bench catches (latency, ring overrun and BIST fail bits)
once, at `gien_prs_s6`, and they stand for the grade too. The grade runs its own
bench at 769.2 ps with the lock and design checks, its flow through detailed
placement with the floorplan, SLVT and spare checks and the flow's guards, its
equivalence with the RTL and its early checks in its own modes. The table, STIL,
feed-point, floorplan, Vt and abstract pin catches run once for all levels.

## Building and signing off

The project needs the installed `signoff` command, which is its sign-off, and the
synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions and steps. Nothing
else is fetched.

Every command builds the five-stage part in `build/`, or another level in its own
folder with `LEVEL=`: `gien_prs_eco1` in `build/eco1/`, `gien_prs_s6` in
`build/s6/` and `gien_prs_s6_fast` in `build/s6_fast/`. The ECO level starts from
the five-stage part's routed database, and the grade's footprint is checked
against the six-stage part's routed DEF. make rebuilds each of these first at
four threads and stops unless its DEF has the released SHA-256.

| Command | What it does |
| --- | --- |
| `make ci` | the test command, with the levels side by side |
| `make flow` | synthesis through detailed placement, with a picture |
| `make layout` | clock trees, routing, the ECO stage, fill, the GDS and a picture |
| `make signoff` | the whole level from a clean checkout to GDS, the reset path, the sign-off command and the project's own scripts |
| `make signoff LEVEL=gien_prs_s6_fast` | the same for the grade |
| `make signoff_levels SIGNOFF_JOBS=6` | every level's layout, then `make signoff` for every level in two lanes side by side |
| `make views` | the hand-off views of the routed layout, with their checks |
| `make views LEVEL=gien_prs_s6_fast` | the grade's hand-off views |
| `make reset_path` | the capture-mode path from `core_rst_n` into the memory BIST controller |
| `make equiv` | the project's equivalence run on the placed netlist |
| `make eco_sources release_db functional_eco LEVEL=gien_prs_eco1` | the ECO's patched copy, the release database with its hash check, and the ECO stage |
| `make bench_sim` | every bench run in the four-state simulator |
| `make scan_shift reset_x netlist_bist stil_pattern chain_report vt_share_final` | the project's own netlist and layout checks |
| `make congestion_picture routed_lower_picture` | maps of global route demand over each gcell's tracks, and pictures of the routed layout below the supply mesh |
| `make eco_picture LEVEL=gien_prs_eco1` | a picture of one stage's new cells (`ECO_PICTURE_STAGE`, 2 by default) |
| `make spare_picture LEVEL=gien_prs_s6_fast` | a picture of the grade's spare clusters on the placed layout (`SPARE_PICTURE_DEF` for another) |
| `make latency_catches fail_bits_catches overrun_catches level_catches final_floorplan_catches` | checks on bad inputs, which must fail |
| `make lef_pins_catches clock_insertion_catches handoff_sdc_catches` | the view checks on bad inputs |
| `make eco_patch_catches release_db_catches eco_bench_catches chain_unchanged_catches LEVEL=gien_prs_eco1` | the ECO's checks on bad inputs |
| `make spares_catches` | the spare-cell check on a layout with a moved cluster, a missing spare and an untied input |

`SIGNOFF_FLAGS=--record` renews a level's rows of `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. `THREADS` sets the thread
count of every tool run (4 by default). Runs repeat exactly at a fixed count, and
the recorded layouts were made at 4. `SIGNOFF_JOBS` sets the sign-off command's
parallel jobs alone. `PLACE_SEED` runs the placer from another seed, in a build
folder of its own (`BUILD=build/cong_s2`). `build/` holds every result and is
never committed.

## Releases and documents

The release notes, [Gien-PRS releases](doc/release.rst), hold the history of
releases 1.0 to 1.3 with their figures, open items and rebuild steps. The
specification, interface, design review, integration notes and test guide are in
`doc/`, and the run records in `runs/`.
