# RTSA engine

The RTSA engine is the real-time spectrum and persistence engine of a
band-interleaved oscilloscope ASIC, built in the ASAP7 PDK for a 1.06 GHz core
clock (943 ps). Each digitized band is processed by one `band_engine`
partition: window, 256-point radix-2² FFT, per-bin gain and phase correction,
power code and a 128 x 64 persistence grid of 8-bit hit counts. The top level
`rtsa` stitches neighbouring bands at their 32 overlap bins, streams
spectrogram lines and persistence counts out, and holds the AHB-Lite registers
that load the tables. The partition is hardened once and placed once per band
on an L-shaped top outline.

![rtsa routed, six bands](runs/img/rtsa_rebuilt.png)

The design is not signed off. The partition is: both levels were built a
third time from an empty build folder (`runs/clock_leaf_and_last_repair.rst`),
and the partition's sign-off run on its final database, after the clock leaf
stage that splits slow leaves by place (`7_11_clock`), is SIGNOFF PASS
(setup +8.5 ps at SS, hold +8.6 ps at FF, clock-pin slew 49.9 ps at TT
against 60 ps, size 68,277 cells against 78,000, VDD 0.65% and VSS 0.76%
drop; drc on the deck's 61 sampled windows of 304). The top of that build
had not reached GDS when these records were written: its figures below are
from the previous build (`runs/rebuild.rst`), whose third top sign-off run
missed setup by 9.1 ps on one endpoint and the transition limit on one pin
(121.9 ps), passed hold, clocks, lvs, rtl and equivalence, and had not
reported drc; its repair round's routing left 316 router violations. On
the third build the same round routed clean (0 violations), and the new last
repair stage on the routed top (`6_4_last`) repairs what the round's own
extraction still shows (setup -8.45 ps on one endpoint, hold under its
10 ps margin on 34); its first run was in detailed routing when these
records were written. `make signoff` has not been run in one piece. See
the open items and `signoff/pending`.

## RTL freeze

The RTL under `rtl/` is frozen at a64e11a, whose change (one distribution
bank per partition kept through synthesis) came from the second top sign-off
run's setup report. From that commit on, an RTL change needs a reason from a
report, a review finding or a failing test, and its commit message names it.

## Targets and results

Figures come from the commit or run record named in the last column. Timing is
at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for
hold, with 5% OCV and 30 ps setup / 5 ps hold uncertainty. The SRAM Liberty is
typical only, so every figure on a macro path is an estimate, and the top is
timed with the routed partition's Liberty views, so its figures across a
partition pin are estimates too (flat timing below shows how far).
The partition's rows come from the third build and its sign-off run in
`runs/clock_leaf_and_last_repair.rst`; the top's from the previous build and
sign-off runs in `runs/rebuild.rst`, whose third top sign-off run had not
finished its drc and levels checks when those records were written. The bench, coverage and mutant rows come from earlier runs named in the
last column.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition size | at most 1.5 times the locked plan (78,000 cells) | 68,277 cells (71,742 with buffers and ties), 11,850 flops; passes | partition sign-off run (SIGNOFF PASS) of `runs/clock_leaf_and_last_repair.rst`, final database from 7_11_clock |
| partition setup WNS, routed, slow corner | not negative | +8.5 ps (+111.3 ps at TT, +154.9 ps at FF) | same run |
| partition hold WNS, routed, fast corner | not negative | +8.6 ps (+11.7 ps at TT, +11.4 ps at SS) | same run |
| partition max data transition, routed | 120 ps | passes at every corner | same run |
| partition clock-pin slew, typical | 60 ps | 49.9 ps, 0 of 11,850 pins over; 68.5 ps on 5 pins before the clock leaf stage split two leaves by place, 81.1 ps with its first version (far half of the sinks moved) | same run; `flow/band_engine/clock_fix.tcl` |
| partition port registers from the mean clock | within sign-off's skew rule | passes; 23.9 ps at the slow corner (limit 47.15 ps) | same run |
| partition detailed routing | no violations | 0: the second repair round (7_9_eco, 146 violations) with the 77 nets they name routed again (7_10_fix), and the clock leaf stage's 5 nets (7_11_clock) | `runs/clock_leaf_and_last_repair.rst` |
| partition static IR drop | 1.0% (of the 3% split 1% + 2%) | sign-off: VDD 0.65%, VSS 0.76% (macro grid without a halo) | partition sign-off run (SIGNOFF PASS) of `runs/clock_leaf_and_last_repair.rst` |
| partition LVS, DRC, equivalence, gate-level simulation, power, crossings | clean | all pass (drc on 61 of 304 windows), as do lock, design, placement, grid, bench, coverage, corners, macros, sdc, constrained, exceptions, mutants, routing, electrical, slack and clocks; power 110.1 mW (estimate: typical-only SRAM views) | same run |
| top setup and hold WNS, routed, after the repair round | not negative | setup **-9.1 ps at SS on 1 of 14,681 endpoints** (a seam register launched behind five tree balance buffers); hold passes at every corner in both modes | third top sign-off run (partial), `runs/rebuild.rst` |
| top max data transition | 120 ps | **1 pin at 121.9 ps** at SS (`wire2528/A`); passes at TT and FF | third top sign-off run (partial) |
| top clock-pin slew and port registers | 60 ps; skew rule | pass at every corner (clocks 16 of 16); the repair round's port balance took the port registers from -67.5..+25.4 ps to -29.6..+24.8 ps of the mean at SS | third top sign-off run (partial); 6_4_eco log |
| top global route overflow | none | 0; setup -2.1 ps and hold +6.3 ps after the repair on the global routes | `runs/rebuild.rst`, 6_3_grt |
| top detailed route | no violations | previous build: **316** after the repair round on the routed top (6_4_eco; 6_4_route before it clean in 43 min); third build: 6_4_route and 6_4_eco clean (0 violations); the last repair stage 6_4_last, which also routes again every net that the round's report names, was routing when these records were written | `runs/rebuild.rst`; `runs/clock_leaf_and_last_repair.rst` |
| top LVS, equivalence, rtl, crossings, gate-level simulation, mutants | clean | pass | third top sign-off run (partial) |
| top DRC and routing | clean | routing passes (5 of 5 items; the router's 316 markers are not among its items); drc had not reported when these records were written; the second run (first placement) passed drc on 792 of 3,960 windows | third top sign-off run (partial); `runs/rtsa_route.rst` |
| top static IR drop | 2.0% (3% with the partition's) | project script, estimate: 0.66% VDD, 0.68% VSS at the top; 1.15% and 1.19% with the partition's (partition 0.49% and 0.51% by the same script); sign-off's ir stops on the locked macro powers | `make measure` on the final databases of `runs/rebuild.rst` |
| flat timing, routed netlists, slow corner | not negative | setup -9.1 ps (the top's own seam path; +68.6 ps across the boundary); hold across the boundary -2.4 ps at both corners; the flat top's worst hold, -74.5 ps (slow) and -29.7 ps (fast) on input ports, comes from the port budgets' mean clock arrival, which the flat netlist takes over the partitions' registers too | `make flat-timing` on the final netlists of `runs/rebuild.rst` |
| cells as placed, whole design | about 225,000 | 487,257 (6 x 75,356 + 35,121) | `runs/rebuild.rst`, top 5_4_place report |
| band count | 6 to 8, nearest 225,000 cells | 6 | `runs/band_count.rst` |
| SLVT share | at most 35% | 1.4% partition, 2.1% top, 1.5% flat (final databases) | `make measure` on the final databases of `runs/rebuild.rst` |
| rev B repairs against 4% of instances | 4% of the partition's instances (3,312 of 82,822) | 4 (slew misses at 90 ps; hold at FF +8.6 ps at rev A, +3.6 ps at rev B's uncertainty); REV B MARGIN PASS; the top's half not run on this build | `scripts/rev_b_margin.tcl` on the final partition of `runs/clock_leaf_and_last_repair.rst` |
| spectrum period of one band | at most 256 cycles | 256 at the top's sgram port and at the partition | `signoff run --only bench`, 461cc5d |
| benches | at most 12 runs, under 40 s | partition 8 runs, 2.6 s; top 6 runs, 21 to 29 s with the machine loaded | `signoff run --only bench`, 461cc5d |
| coverage | 90% of lines and branches | partition 100% / 100%; top 99.85% / 99.43% | `signoff run --only coverage`, 461cc5d |
| mutants | 26 of 30 and 14 of 20 caught | partition 30/30 and 19/20; top 28/30 and 18/20 | `signoff run --only mutants`, 461cc5d |

## Using the repository

The tools are the ones installed on the build machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Python 3 with
pytest, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off. The project needs `signoff` but does not contain it.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, benches, coverage and mutants at both levels, the flow through placement, the project's own floorplan and placement checks and the early sign-off checks (about 50 minutes on 15 cores) |
| `make signoff` | both levels from a clean checkout to GDS in one `make -j2` (the top's placement, trees and routing overlap the partition's routing; the detailed routes take turns on one lock, since two need more than 47 GB), `signoff run` at every level (the partition's beside the top's repair stages on the routed top, the top's beside the project's own checks below); it takes hours and runs outside CI |
| `make place-band_engine`, `make route-band_engine` | the partition through placement, and on through the clock tree, routing, a repair round on the routed database, GDS and its routed views |
| `make views-placed-band_engine`, `make views-tree-band_engine` | views of the placed partition and of its repaired tree, with which the top is placed and then taken through its trees and routing while the partition routes |
| `make place-rtsa`, `make route-rtsa` | the top through placement with its scan chains, and on to GDS |
| `make check`, `make early` | the floorplan and placement checks, and `signoff run --early` |
| `make measure` | SLVT share, utilization and clock figures on the L outline, IR drop split by level, and flat timing across the hierarchy |
| `make sims` | the scan shift simulation of every chain and the four-state simulations |
| `make rev-b-margin` | the routed rev A databases timed at rev B's hold uncertainty and transition limit, with the repairs counted against 4% of the instances |
| `make measure-bad`, `make sims-bad`, `make rev-b-margin-bad`, `make check-abstract-bad` | each own check on its planted bad input, where it must fail |
| `signoff run signoff/band_engine.toml --only bench` | one sign-off check group while working |

`.ci/run` installs pytest if needed and calls `make ci`. Build results go to
`build/`, which is never committed.

## Layout

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review table, integration notes |
| `rtl/` | SystemVerilog: `band/` (partition), `top/`, `common/` (clock gate and synchronizer wrappers) |
| `models/` | behavioural models of the five SRAM macros with their kit pin names |
| `model/` | the bit-exact Python reference model and its tests |
| `tb/`, `tests/cases/` | the two testbenches and the generated cases they read |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

`signoff/pending` lists every item that is known to be open, with its figure.
The main ones are:

- The partition's clock-pin slew: five register clock pins are over 60 ps,
  the worst on the leaf `clknet_split_16` at 68.5 ps at the typical corner against 60 ps. The
  leaf was split off in the first repair round on the routed partition on
  estimated wires; a BUFx24 drives eight registers and the stage-3 delay
  line's two 25 fF clock pins. Swapping the leaf drivers to SLVT gained
  1.4 ps only. The flow's new stage `7_11_clock` times the typical corner on
  the routed partition's extraction and sizes up or splits the leaves over
  55 ps; its dry run on the final database splits this leaf and
  `clknet_split_15` (62.2 ps). It has not been routed or signed off, and the
  top's views will change with it.
- The top: its third sign-off run (on the build of `runs/rebuild.rst`)
  misses setup by 9.1 ps on one seam register pair, launched late behind
  five balance buffers of the tree stage, and the transition limit on one
  pin (121.9 ps at SS); its repair round's routing ended with 316
  violations (mostly M1 and M2 spacing and shorts), which a route fix stage
  like the partition's 7_10_fix would route again. The second run, on the
  first placement, had missed setup by 50.2 ps on 33 endpoints, hold by
  9.9 ps and the transition limit on 41 pins.
- The repair rounds on routed databases stop in detailed routing on
  `DRT-1231` (a scan flop's SE pin without an access point, on a net that
  the round did not touch); the stage destroys that flop's wires and routes
  again from the start, which costs a whole routing each time (two retries
  in the partition's second round, one at the top).
- The locked top limits give the SRAMs' powers (`power.macro_mw`), but the
  SRAMs lie inside the partition, so sign-off's power and ir checks stop at
  the top. The project's IR script stands in.
- The partition places at 75,356 cells against the plan's 28,000, because the
  exact twiddle and correction multipliers at one sample per cycle hold most
  of it. Six bands (54 SRAMs) give 487,257 cells against the mission's
  225,000 cells and 72 SRAMs. Narrower twiddle and correction arithmetic is
  the change to the specification that would bring it back.
- The locked planned sizes (52,000 and 34,000 cells) are twice the
  specification's estimates.
- Global routing at the top names M8 and M9 with no capacity, because with M7
  as its top layer the router also blocked M7 over the partitions. The cause
  is not understood.
- Four mutants survive at the top and one in the partition; their reasons are
  in the commit that answered the others (461cc5d).
