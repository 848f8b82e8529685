# Gien-PRS

Gien-PRS is the packet header parser for one 800 Gb/s port group of a 51.2 Tb/s
switch. Each core clock cycle it takes one packet (valid, port, length and the
first 64 bytes), parses one header per table-driven stage, and sends a header
vector, the payload offset and the error bits a fixed number of cycles later.
Tables load over a configuration ring, memory BIST runs through an IEEE 1149.1
TAP, and every other flop is on one of 16 scan chains. The block is built flat on
ASAP7 from one RTL in five levels. `gien_prs` has five stages, ten SRAM macros, a 360-bit
vector and 13 cycles of latency (release 1.0), and `gien_prs_s6` six stages,
twelve macros, a 432-bit vector and 15 cycles (release 1.1), both at 1.2 GHz.
`gien_prs_eco1` is `gien_prs` with a functional ECO, after which a failing stage
sends an empty slice (release 1.2). `gien_prs_s6_fast` is the six-stage part at
1.3 GHz in the same footprint, with 700 spare cells (release 1.3), and
`gien_prs_s6_fast_eco1` a metal-only ECO on it from 71 of those spares, after which
a failing stage writes tag 0 and the IDCODE reads 0x26A6_0001. Since `71bebb1`
every level carries the crossing repairs of `eco/repairs/` (the BIST status
crosses to the TAP as one word) and two added constraint files (the ring
handshake bounds, and the scan ports' budgets timed in shift), and every level
was laid out again (run [022](runs/022-crossing-repairs.rst)).

<img src="runs/images/024-gien_prs_s6_small.png" alt="Routed six-stage layout below the supply mesh (run 024)" width="640">

## Tools, building and testing

The project needs the machine's `signoff` command, which is its sign-off. A level
is signed off only when a run of that command ends in SIGNOFF PASS. The synthesis,
layout, simulation and equivalence tools, their versions and the step each runs
are in [tools/README.rst](tools/README.rst).

The test command is `make ci`, which [.ci/run](.ci/run) calls. Every command
builds the five-stage part in `build/`, or another level in its own folder with
`LEVEL=`, from a copy of `rtl/` and `tb/` in that folder's `src/` with the level's
patches applied. Each ECO level starts from its part's routed DEF, which make
rebuilds first and stops unless it has the committed SHA-256. The layouts and ECO
databases of releases 1.0 to 1.3 and of the metal-only ECO's record run rebuild at
commit `709848b`, before the repairs.

| Command | What it does |
| --- | --- |
| `make ci` | the test command, with the levels side by side |
| `make signoff` | the whole level from synthesis to GDS, the sign-off command and the own scripts |
| `make signoff_levels SIGNOFF_FLAGS=--release` | every level's layout, then its sign-off in two lanes |
| `make views` | the hand-off views of the routed layout, with their checks |

`SIGNOFF_FLAGS=--record` renews a level's rows of `runs/signoff.csv`, and
`THREADS` sets each tool run's threads (4, as for the recorded layouts).

## Targets and results

Each level's figures are those of its `--record` sign-off run on its current
layout, the first row names that run and its commit, and every own script passed
in each. Timing through the macros, power and IR drop rest on the SRAMs'
typical-only Liberty, so they are estimates. `s6_fast_eco1` is
`gien_prs_s6_fast_eco1`.

| Target | Bound | `gien_prs` | `gien_prs_eco1` | `gien_prs_s6` | `gien_prs_s6_fast` | `s6_fast_eco1` |
| --- | --- | --- | --- | --- | --- | --- |
| Recorded by | `--record` run | [023](runs/023-record-runs.rst), `4648eb6` | [023](runs/023-record-runs.rst), `4648eb6` | [024](runs/024-six-stage-record-runs.rst), `bb0041c` | [024](runs/024-six-stage-record-runs.rst), `bb0041c` | [024](runs/024-six-stage-record-runs.rst), `bb0041c` |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| Worst setup slack, SS | positive at 1.2 GHz, the grade 1.3 GHz | +39.0 ps | +39.1 ps | +31.7 ps | +47.2 ps | +46.9 ps |
| Worst hold slack, FF | positive | +4.5 ps | +5.1 ps | +7.6 ps | +5.2 ps | +5.2 ps |
| Power on the workload, SS | none | 80.68 mW | 80.68 mW | 95.13 mW | 102.63 mW | 102.64 mW |
| Static IR drop, VDD and VSS | 2.4% | 1.48%, 1.57% | 1.48%, 1.56% | 1.26%, 1.18% | 1.49%, 1.33% | 1.49%, 1.33% |
| Throughput | 1 packet per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 |
| Latency | at most 15 cycles | 13 cycles | 13 cycles | 15 cycles | 15 cycles | 15 cycles |
| Cells synthesized | about 52,000, at most 104,000 | 48,062 | 47,964 | 59,017 | 59,733 | 59,945 |
| Cells placed | none | 58,327 | 58,732 | 68,863 | 68,936 | 68,936 |
| SLVT share | at most 32% | 0% | 0% | 0% | 5.6% | 5.6% |
| Spare cells | the grade's footprint | 0 | 0 | 0 | 700 | 629 left of 700 |
| Die | 2:1 at 47% | 283.50 x 141.75 um | 283.50 x 141.75 um | 311.58 x 155.79 um | 311.58 x 155.79 um | 311.58 x 155.79 um |
| Utilization, routed | none | 50.33% | 50.42% | 49.80% | 49.64% | 49.64% |
| Scan cells per chain | 16 chains within 1 | 740 to 741 | 740 to 741 | 906 to 907 | 906 to 907 | 906 to 907 |
| Longest scan hop | 25 um | 20.9 um | 20.9 um | 20.5 um | 20.5 um | 20.5 um |
| Scan shift, BIST, STIL pattern | pass on the final netlist | PASS | PASS | PASS | PASS | PASS |
| Status capture at a core reset | 0x0006 or 0x0000 | PASS | PASS | PASS | PASS | PASS |
| DRC, LVS, routing | clean | PASS | PASS | PASS | PASS | PASS |
| Equivalence | final netlist equal to the RTL | PASS | PASS | PASS | PASS | PASS |
| Bench, RTL and gate level | every run | PASS | PASS | PASS | PASS | PASS |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 99.5% | 100%, 99.5% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| ECO cells added | 365 to 450; none for the metal-only ECO | | 405 | | | 0 |
| ECO nets rerouted | at most 1,620; at most 350 | | 912 | | | 183 |

The five-stage levels' placed cells, SLVT share, utilization and scan figures,
and the ECO level's drop, were read again at `bb0041c` on the same layouts (run
024), and their coverage, mutant and ECO figures by a whole `make signoff_levels`
from a clean clone of `95496bd` (run [025](runs/025-signoff-levels.rst)), which
ended in SIGNOFF PASS at all five levels with every figure equal to its record
and every own script passing. Release 1.4 (run [026](runs/026-release-1.4.rst),
commit `e257d8c`, tag `v1.4`) signed off these layouts: a clean clone rebuilt
every final DEF at its hash, and `make signoff_levels SIGNOFF_FLAGS=--release`
ended in SIGNOFF PASS at all five levels, each with the lock check passing, 21 of
21 figures equal to the record and every own script passing. Release 1.3 (run [019](runs/019-release-1.3.rst), tag `v1.3`) was
signed off on the layouts before the crossing repairs.

## What is closed and what is open

Closed: the BIST status crossing, the ring handshake bounds and the scan ports'
timing in shift (run [022](runs/022-crossing-repairs.rst)), and every level's
`--record` sign-off run on its repaired layout, each SIGNOFF PASS with every own
script passing (runs 023 and 024), and one whole two-lane `make signoff_levels`
from a clean clone that passed at all five levels (run 025), and release 1.4
with the release bars at all five levels (run 026). The hand-off views and the integration notes'
layout figures come from `make views` on the current layouts (run 024). These
items stay open, and the release notes list the other limits of the hand-off
views and the STIL file:

* The status test cannot show skew between synchronizers, which a simulation
  without delays does not have; the handshake removes that case by design.
* Sign-off's rtl check leaves bit 6 of stage 0's `a_field_index[0]` to `[3]` to
  20,000 random cycles, which found no difference. Stage 0's offset is tied to 0,
  so they load 0, but they have no reset. `make equiv` covers what they drive on
  the placed netlist, but not on the final netlist nor on the ECO levels.
* Those four `a_field_index[*][6]` flops serve no function. They are an item for
  the six-stage part's next RTL release.
* `gien_prs_eco1` kept release 1.1's IDCODE 0x16A5_0001, so the TAP cannot tell
  release 1.2's slice rule from release 1.1's.
* No mutant lands on either ECO's gates. Their tests are the `error_slices` and
  `tag_rule` runs, each failing its released RTL (`make eco_bench_catches`,
  `make tag_rule_catches`).
* The grade and its ECO leave the TAP's Capture-DR to Exit1-DR branch uncovered.
* The grade's top and bottom rows of spare clusters lie partly in sparse logic.
* The six-stage part and its grade keep release 1.1's slice rule, and the ECO
  level clears only the tag, until the next RTL release.
* Global routing overflows heavily in its first pass ([005](runs/005-global-route.rst), [009](runs/009-s6-congestion.rst)).
* The timing, power and IR figures are estimates, and the memory models are the
  kit's abstracts, so the GDS has empty macros.

## Documents and layout

The [release notes](doc/release.rst), specification, interface, design review,
integration notes and test guide are in `doc/`, the run records in `runs/`
([index](runs/README.rst)), and the RTL, bench, layout scripts, own checks, ECO
patches and sign-off configurations in the folders of those names.
