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

![rtsa placed, six bands](runs/img/rtsa_placed.png)

The design is not signed off. Both levels have been built from synthesis to a
routed database with no router violations, GDS and a `signoff run`. The
partition has had two repair rounds on its routed database; its fifth
sign-off run passes timing at every corner (setup +5.1 ps at SS, hold
+8.0 ps at FF), transition, clock-pin slew, drc, lvs and equivalence, and
misses only its synthesized size (79,501 cells against 78,000) and its VSS
drop (1.08% against 1.0%). The top as first placed had its repair round on
the routed database, which routed clean;
its second sign-off run misses setup by 50.2 ps (33 endpoints, from partition
outputs to top registers across the die), hold by 9.9 ps (15 endpoints) and
the transition limit on 41 pins, and passes drc (on the 792 windows that it
draws), routing, rtl, lvs, clocks, equivalence and crossings. `make signoff` has not been run in one piece. See the open items
and `signoff/pending`.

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
The top's routed and signed-off rows come from its previous placement
(`runs/rtsa_route.rst`); the top placed again with its partition port
registers anchored (`runs/rtsa_replace.rst`) has so far reached detailed routing.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition setup WNS, routed, slow corner | not negative | +5.1 ps (fifth sign-off run: setup passes at every corner) | `runs/band_engine_closure.rst`, fifth sign-off run on the final database from 7_10_fix |
| partition hold WNS, routed, fast corner | not negative | +8.0 ps (+14.2 ps at TT, +14.3 ps at SS) | fifth sign-off run |
| partition max data transition, routed | 120 ps | passes at every corner | fifth sign-off run |
| partition clock-pin slew, typical | 60 ps | passes; 59.4 ps worst | fifth sign-off run |
| partition port registers from the mean clock | within sign-off's skew rule | passes; 21.1 ps at the slow corner | fifth sign-off run |
| partition detailed routing | no violations | 0: the second repair round (7_9_eco, 57 violations) with the nets they name routed again (7_10_fix, 34 min on 12 threads) | `runs/band_engine_closure.rst` |
| partition static IR drop | 1.0% (of the 3% split 1% + 2%) | sign-off: VDD passes, VSS 1.08% at a row end beside a macro halo that cuts the M5 strap; project script (third run's database): 0.64% VDD, 0.87% VSS | fifth sign-off run; `make measure-ir` at 111f87f |
| partition LVS, DRC, equivalence, gate-level simulation, power, crossings | clean | all pass, as do lock, design, placement, grid, bench, coverage, corners, macros, sdc, constrained, exceptions, mutants, routing, electrical, clocks and slack (25 checks) | fifth sign-off run |
| top setup WNS after the tree repair | not negative | placed again with the port registers anchored: +1.5 ps, hold +6.8 ps, on placement parasitics with the partition's post-tree views (estimate); previous placement -29.4 ps, hold +7.1 ps | `runs/rtsa_replace.rst`, 01e627a; `runs/rtsa_route.rst`, d33108b |
| top global route overflow | none | 0, with half of M2 kept back; on its wires setup -62.8 ps and hold -2.9 ps before the repair round that now runs there, setup -2.3 ps (TNS -5.1 ps) and hold +6.7 ps after it, 14 pins over 120 ps (previous placement -75.4 and -15.4 ps, no repair there) | `runs/rtsa_replace.rst`, repair on the global routes |
| top detailed route | no violations | 0 (2 h 29 min on 12 threads, 17.8 GB) | `runs/rtsa_route.rst`, 88d5503 |
| top setup and hold WNS, routed, before repair | not negative | setup -93.7 ps at SS (77 endpoints), hold -40.6 ps at SS and -33.5 ps at FF (first top sign-off run, partition views) | first top sign-off run, 5b70b01 |
| top setup and hold WNS, after the repair round | not negative | setup -50.2 ps at SS (33 endpoints, TNS -458.5 ps); hold -9.9 ps at FF (15 endpoints), -2.6 ps at TT (4) | second top sign-off run, `runs/rtsa_route.rst` |
| top max data transition, routed, before repair | 120 ps | 191 pins over at SS, worst 1.038 ns at `u_ahb` | first top sign-off run |
| top max data transition, after the repair round | 120 ps | 41 pins over at SS, worst 0.870 ns on a constant net from `u_registers` to `u_ahb` | second top sign-off run |
| top clock-pin slew and port registers | 60 ps; skew rule | pass (clocks 16 of 16); worst clock pin 40.1 ps at typical, port registers within 44.0 ps of the mean (flow report) | second top sign-off run |
| top DRC, LVS, routing, equivalence, rtl, crossings | clean | drc passes on 792 of 3,960 windows (no judged marker; 969,727 in the rules that sign-off counts as stock), lvs 7 of 7, routing, equiv, rtl and crossings pass; levels fails until the partition passes | second top sign-off run, 4421d2c |
| top static IR drop | 2.0% (3% with the partition's) | 2.35% VDD, 2.66% VSS at the partition pins (project script; 2.99% and 3.53% with the partition's); each partition fed 48.2 mW where its sign-off run reads 114.2 mW, so understated; sign-off's ir stops on the locked macro powers | `make measure-ir` on the routed top before repair, 5b70b01 |
| flat timing, routed netlists, slow corner | not negative | after the repair round: setup -74.0 ps (23.8 ps worse than with the views), hold across the boundary -8.5 ps; the flat top's worst hold, -64.2 ps on input ports, comes from the port budgets' mean clock arrival, which the flat netlist takes over the partitions' registers too | `make flat-timing`, `runs/rtsa_route.rst` |
| cells as placed, whole design | about 225,000 | 556,525 (6 x 87,312 + 32,653) | `runs/rtsa_first_placement.rst`, e4c709a |
| band count | 6 to 8, nearest 225,000 cells | 6 | `runs/band_count.rst` |
| SLVT share | at most 35% | 0.6% partition (routed), 1.5% top (placed), 0.7% flat | `make measure-slvt` on the final partition and the placed top |
| rev B repairs against 4% of instances | at most 3,774 in the partition | at least 256 | `scripts/rev_b_margin.tcl` on the final partition |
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at every level, and the project's own checks below; it takes hours and runs outside CI |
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

- The top's worst setup paths at its second sign-off run went from partition
  outputs to top registers at the far side of the die (`u_band0/psd_show` to
  the spectrogram's lane 0 capture registers, about 700 ps of wire), and from
  one distribution bank, which synthesis had merged from six, to all
  partitions. The top is placed again: one bank per partition is kept, and
  the registers at partition pins are anchored beside them during global
  placement (`runs/rtsa_replace.rst`). At global route it read -62.8 ps
  setup on the seams' Booth products and -2.9 ps hold; the global route
  stage now runs the repair round on its routes (clock root and clock nets,
  repeaters on long nets, slew, setup, hold) and reads -2.3 ps and +6.7 ps.
  It routes clean in 1 h 59 min; on the extracted wires it reads -21.5 ps
  setup, -16.7 ps hold and a clock spread of 135 ps, with a port register
  83.7 ps from the mean. The repair round on the routed top and sign-off are
  still to run.
- Five constant-0 nets of the register block's read data crossed it from a
  tie cell through one buffer (0.87 ns of transition at `u_ahb`); the flow
  now removes the buffers behind tie cells before splitting them, in the new
  placement.
- The top's repair round touched 5,232 nets, and routing them on the kept
  wires took as long as the first full routing (2 h 25 min).
- The partition's final database comes from its second repair round
  (`7_9_eco`, which keeps the routed tree) and the route fix of the nets
  that its routing left with 57 violations (`7_10_fix`, routed clean). Its
  fifth sign-off run passes timing at every corner.
- The partition's VSS drop is 1.08% against 1.0%, at the east end of a row
  segment (x = 222.7 um), where the 2 um halo of a persistence bank cuts the
  core grid's M5 pair, leaving the rows 5.4 um past the last VSS strap; the
  grid was not changed, since that is a full partition run.
- The locked top limits give the SRAMs' powers (`power.macro_mw`), but the
  SRAMs lie inside the partition, so sign-off's power and ir checks stop at
  the top. The project's IR script stands in.
- The partition places at 87,459 cells against the plan's 28,000, because the
  exact twiddle and correction multipliers at one sample per cycle hold about
  45,000 cells. Six bands (54 SRAMs) give about 557,000 cells against the
  mission's 225,000 cells and 72 SRAMs. Narrower twiddle and correction
  arithmetic is the change to the specification that would bring it back.
- The locked planned sizes (52,000 and 34,000 cells) are twice the
  specification's estimates, and the partition's synthesized netlist exceeds
  1.5 times the locked size.
- Global routing at the top names M8 and M9 with no capacity, because with M7
  as its top layer the router also blocked M7 over the partitions. The cause
  is not understood.
- Four mutants survive at the top and one in the partition; their reasons are
  in the commit that answered the others (461cc5d).
