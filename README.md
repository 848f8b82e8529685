# Gien-PRS

Gien-PRS is the packet header parser for one 800 Gb/s port group of a 51.2 Tb/s
switch. Each cycle of its 1.2 GHz core clock it takes one packet (valid, port,
length and the first 64 bytes), walks the protocol graph one header per stage
through five table-driven parse stages, and sends a 360-bit header vector, the
payload offset and the error bits east exactly 13 cycles later. Tables load over a
daisy-chained configuration ring. Memory BIST (March C-) runs through an IEEE
1149.1 TAP, and every flop but the TAP's is on one of 16 scan chains. It is built
on ASAP7 as one flat block with ten SRAM macros.

<img src="runs/images/gien_prs_small.png" alt="Routed five-stage layout below the supply mesh" width="640">

**Release 1.0, signed off**, commit `5572465` (tag `v1.0`): a clean clone of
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

## RTL freeze

The RTL is frozen at commit `f2d1d84`. The outline that it fixes, derived in the
specification's "Outline" section, is a core of 281.34 x 139.59 um (517 rows of
5,210 sites) and a die of 283.50 x 141.75 um, 40,186 um2, from 47% utilization on
a rectangle twice as wide as tall. After the freeze an RTL change needs a reason
from a report, a review or a failing test.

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

| Command | What it does |
| --- | --- |
| `make ci` | the test command: tables, lock, design and bench sign-off checks, the flow through detailed placement with its own checks, equivalence with the RTL, and the early sign-off |
| `make flow` | synthesis through detailed placement, with a picture |
| `make layout` | clock trees, routing, the ECO stage, fill, the GDS and a picture |
| `make congestion_picture` | maps of the global routes and of routes without track limits over the tracks of each gcell |
| `make views` | the hand-off views of the routed layout, the clock insertion report and the check of the abstract's supply pins |
| `make lef_pins_catches clock_insertion_catches` | the view checks on bad inputs, which must fail |
| `make signoff` | the whole level from a clean checkout to GDS, the sign-off command and the project's own scripts; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make bench_sim` | every bench run in the four-state simulator |
| `make scan_shift reset_x netlist_bist stil_pattern chain_report` | the project's own netlist checks |

`THREADS` sets the thread count of every tool run (4 by default); runs repeat
exactly at a fixed count, and the recorded layout was made at 4. `SIGNOFF_JOBS`
sets the sign-off command's parallel jobs alone (run 007 used 12). `build/` holds every result and is never committed.
