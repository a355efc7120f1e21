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

![rtsa routed, six bands](runs/img/rtsa_third_build.png)

Rev A of the partition is signed off. The top is not: its RTL changed for
two faults (the quiet rule for table writes and the spectrogram unit's reset
after a short core reset), and its new layout had routed but had no sign-off
run yet. Rev B, the ECO revision for hold and transition, is not built, and
the top has no LEF or Liberty view.

Both levels were built again from an empty build folder with the mended RTL
and with `scan_en` timed in shift mode (`runs/mended_rtl_build.rst`). The
partition's stages repeated the third build's figures exactly, and its
sign-off run on the final database is SIGNOFF PASS, 28 checks (setup +8.5 ps
at SS, hold +8.6 ps at FF in both modes, the enable's paths to the SE pins
now among the 60,755 timed endpoints; clock-pin slew 49.9 ps at TT against
60 ps; 68,277 cells against 78,000; VDD 0.65% and VSS 0.76% drop; drc on the
deck's 61 sampled windows of 304). A second build from an empty folder
repeated every partition figure, and the partition's sign-off run on that
build's database is SIGNOFF PASS again with the same figures. That build's
top reached its final database, and its sign-off run was SIGNOFF FAIL with
25 checks passing: rtl failed because synthesis had merged the frame unit's
array of quiet counts into a memory and renamed its flip-flops, and levels
because the partition's own run was still running (its power and ir passed
only because that run had not yet written the partition's power). The frame
unit now keeps each band's count in its own block (939975a). The top built
again on it fails sign-off on electrical (one clock buffer input at 127.9 ps
against 120 ps, which a change to the last repair stage addresses; that
stage was running again at the time of writing) and on ir, where the
solver lumps each partition copy's 110.1 mW at its centre (3.18% and 3.63%
against 2%; the project's script, which spreads that current, reads 0.75%
and 0.69%, estimate), listed as a limit of the tool; its run is SIGNOFF FAIL with 27 checks passing, among them rtl, slack
(setup +7.0 ps, hold +7.6 ps), power (687.1 mW) and levels
(`runs/mended_rtl_build.rst`).
The four-state simulations of both
levels on the mended RTL and the scan shift of both levels pass.

The top's figures below are of the third build, whose RTL is from before
the two mends (`runs/top_signoff.rst`). Its sign-off run was SIGNOFF OPEN
with 27 checks passing (setup +5.9 ps, hold +9.9 ps) and power and ir open
on the SRAM powers that the locked limits then named. The locked limits
have since dropped those powers, and power and ir have not yet run on
them. Flat timing on that build misses hold on input ports, whose budgets it
counts from a reference that the flat netlist moves, and by 0.5 ps at the
slow corner on one crossing from band 5 to the top. `make signoff` has not
been run in one piece from an empty build folder. See the open items and
`signoff/pending`.

## RTL freeze

The RTL under `rtl/` is frozen at a64e11a, whose change (one distribution
bank per partition kept through synthesis) came from the second top sign-off
run's setup report. From that commit on, an RTL change needs a reason from a
report, a review finding or a failing test, and its commit message names it.
Two top changes have followed, each for a fault that a top bench test now
shows on the earlier RTL: the quiet rule for table writes (1ebf73a) and the
spectrogram unit's reset after a short core reset (136b8c5). The partition's
RTL is unchanged since a64e11a.

## Targets and results

Figures come from the commit or run record named in the last column. Timing is
at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for
hold, with 5% OCV and 30 ps setup / 5 ps hold uncertainty. The SRAM Liberty is
typical only, so every figure on a macro path is an estimate, and the top is
timed with the routed partition's Liberty views, so its figures across a
partition pin are estimates too (flat timing below shows how far).
The partition's rows come from its sign-off run on the build with the mended
top RTL (`runs/mended_rtl_build.rst`, where its stages repeated the third
build's figures). The top's rows, flat timing and the own checks come from
the third build (`runs/clock_leaf_and_last_repair.rst`, the top's sign-off
run and own checks in `runs/top_signoff.rst`), whose top RTL is from before
1ebf73a and 136b8c5. The bench, coverage and mutant rows come from the
sign-off runs at 496fb15.

| target | specification | measured | run, commit |
|---|---|---|---|
| partition size | at most 1.5 times the locked plan (78,000 cells) | 68,277 cells (71,742 with buffers and ties), 11,850 flops; passes | partition sign-off run (SIGNOFF PASS, 28 checks) of `runs/mended_rtl_build.rst`, final database from 7_11_clock |
| partition setup WNS, routed, slow corner | not negative | +8.5 ps (+111.3 ps at TT, +154.9 ps at FF) | same run |
| partition hold WNS, routed, fast corner | not negative | +8.6 ps (+11.7 ps at TT, +11.4 ps at SS), in both modes; shift mode now times `scan_en` to every SE pin (setup +3.18 ns against its 6 ns budget) | same run |
| partition max data transition, routed | 120 ps | passes at every corner | same run |
| partition clock-pin slew, typical | 60 ps | 49.9 ps, 0 of 11,850 pins over; 68.5 ps on 5 pins before the clock leaf stage split two leaves by place, 81.1 ps with its first version (far half of the sinks moved) | same run; `flow/band_engine/clock_fix.tcl` |
| partition port registers from the mean clock | within sign-off's skew rule | passes; 23.9 ps at the slow corner (limit 47.15 ps) | same run |
| partition detailed routing | no violations | 0: the second repair round (7_9_eco, 146 violations) with the 77 nets they name routed again (7_10_fix), and the clock leaf stage's nets (7_11_clock) | `runs/mended_rtl_build.rst`, `runs/clock_leaf_and_last_repair.rst` |
| partition static IR drop | 1.0% (of the 3% split 1% + 2%) | sign-off: VDD 0.65%, VSS 0.76% (macro grid without a halo); project script on the third build's extraction: 0.56% and 0.60% (estimate) | partition sign-off run (SIGNOFF PASS) of `runs/mended_rtl_build.rst`; `make measure-ir`, `runs/top_signoff.rst` |
| partition LVS, DRC, equivalence, gate-level simulation, power, crossings | clean | all pass (drc on 61 of 304 windows), as do lock, design, placement, grid, bench, coverage, corners, macros, sdc, constrained, exceptions, mutants, routing, electrical, slack and clocks; power 110.1 mW (estimate: typical-only SRAM views) | same run |
| top setup and hold WNS, routed | not negative | setup +5.9 ps at SS (a seam register pair), hold +9.9 ps, passes at every corner in both modes; the worst hold at SS, +15.7 ps, is band 5's `psd_code[12]` pin to `u_spectrogram/lane_captured[5][12]` | top sign-off run (SIGNOFF OPEN, 27 passed), `runs/top_signoff.rst` |
| top max data transition | 120 ps | passes at every corner in both modes; worst 89.9 ps (`wire5104/A`, SS) | same run |
| top clock-pin slew and port registers | 60 ps; skew rule | clocks 16 of 16 pass: worst clock pin 43.0 ps at TT; port registers at most 28.8 ps from the mean at SS (limit 47.15 ps) | same run |
| top insertion delay and skew (the project's measure) | reported | top registers 797.3 to 892.3 ps (mean 844.7 ps, skew 95.0 ps) at SS on the extraction; the partitions' registers 731.7 to 755.8 ps; skew over both 160.5 ps | `make measure-clock`, `runs/top_signoff.rst` |
| utilization on the L outline | reported | top 66.2% of the L-shaped core with the partitions, 7.6% outside them; partition 59.5% | same |
| top global route overflow | none | 0; setup -2.1 ps and hold +6.3 ps after the repair on the global routes | `runs/clock_leaf_and_last_repair.rst`, 6_3_grt |
| top detailed route | no violations | 0 after 6_4_route, after the repair round 6_4_eco and after the last repair 6_4_last; routing passes (5 of 5) | `runs/clock_leaf_and_last_repair.rst`; top sign-off run |
| top LVS, equivalence, rtl, crossings, gate-level simulation, mutants, levels | clean | pass | top sign-off run |
| top DRC | clean | passes on the deck's 729 of 3,645 windows (912,551 markers in 18 rules that stock blocks also break are not judged) | top sign-off run |
| top power and static IR drop | 2.0% (3% with the partition's) | third build: sign-off's power and ir open on the locked macro powers; project script, estimate: 0.74% VDD, 0.70% VSS at the top, 1.30% on each rail with the partition's. Top at 939975a: sign-off's power passes with each copy at its own run's 110.1 mW; its ir reads 3.18% VDD and 3.63% VSS with each copy's current lumped at its centre (a limit of the tool, pending row `rtsa:ir`); project script 0.75% and 0.69%, 1.31% and 1.29% with the partition's (estimate) | `make measure-ir` on the extraction, `runs/top_signoff.rst`; `runs/mended_rtl_build.rst` |
| flat timing, routed netlists | not negative | setup +5.9 ps (slow); hold across the boundary **-0.5 ps at SS** (+1.2 ps at FF) on band 5's `psd_code[12]` to `lane_captured[5][12]`, which the top's run passes at +15.7 ps through the partition's view; inside the partition +11.4 ps (SS) and +8.6 ps (FF); the flat top's input ports **-76.2 ps (SS) and -32.3 ps (FF)**, from a reference register that the flat netlist moves | `make flat-timing`, `runs/top_signoff.rst` |
| cells as placed, whole design | about 225,000 | 487,257 (6 x 75,356 + 35,121) | `runs/rebuild.rst`, top 5_4_place report |
| band count | 6 to 8, nearest 225,000 cells | 6 | `runs/band_count.rst` |
| SLVT share | at most 35% | 1.4% partition, 2.1% top, 1.5% flat (final databases) | `make measure-slvt`, `runs/top_signoff.rst` |
| rev B, an ECO on the routed rev A | hold uncertainty 10 ps at SS and FF, transition 90 ps, hold buffers under 8% of cell area, at most 4% of instances touched, moves of at most 2 um, setup not negative in every mode | **not built**. The margin check times rev A's final databases, each level alone, for hold at FF only and for transition. Partition: hold +3.6 ps at 10 ps, 4 slew misses at 90 ps, so at least 4 repairs of the 3,312 allowed. Top: hold +4.9 ps, 0 slew misses, 0 of 1,959. It leaves out hold at SS and across the partition boundary (the flat crossing above, -0.5 ps at SS at 5 ps, is about -5.5 ps at 10 ps), the hold-buffer area, the moves and setup after the repairs | `make rev-b-margin`, `runs/top_signoff.rst` |
| spectrum period of one band | at most 256 cycles | 256 at the top's sgram port and at the partition | both sign-off runs (bench) |
| benches | at most 12 runs, under 40 s | partition 8 runs; top 6 runs (22.6 s), among them the tests of the table write after restarts and of the three-edge core reset | partition sign-off run; top `--only bench,coverage,mutants` at 496fb15 |
| coverage | 90% of lines and branches | partition 100% / 100%; top 99.85% / 99.43% | same runs |
| mutants | 26 of 30 and 14 of 20 caught | partition 30/30 and 20/20; top 28/30 and 18/20 (survivors in the open items) | same runs |

## Using the repository

The tools are the ones installed on the build machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Python 3 with
pytest, Icarus Verilog, KLayout, and the `signoff` command, which is the
project's sign-off. The project needs `signoff` but does not contain it.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the reorder clear proof, benches, coverage and mutants at both levels, the flow through placement, the project's own floorplan and placement checks and the early sign-off checks (about 50 minutes on 15 cores) |
| `make signoff` | both levels from a clean checkout to GDS in one `make -j2` (the top's placement, trees and routing overlap the partition's routing; the detailed routes take turns on one lock, since two need more than 47 GB), `signoff run` at every level (the partition's beside the top's repair stages on the routed top, the top's beside the project's own checks below); from an empty build folder about six hours of stages, then two hours of sign-off runs and own checks (2 h 3 min on a built tree, `runs/top_signoff.rst`), so it runs outside CI |
| `make place-band_engine`, `make route-band_engine` | the partition through placement, and on through the clock tree, routing, a repair round on the routed database, GDS and its routed views |
| `make views-placed-band_engine`, `make views-tree-band_engine` | views of the placed partition and of its repaired tree, with which the top is placed and then taken through its trees and routing while the partition routes |
| `make place-rtsa`, `make route-rtsa` | the top through placement with its scan chains, and on to GDS |
| `make check`, `make early` | the floorplan and placement checks, and `signoff run --early` |
| `make measure` | SLVT share, utilization and clock figures on the L outline, IR drop split by level, and flat timing across the hierarchy |
| `make sims` | the scan shift simulation of every chain and the four-state simulations |
| `make reorder-clear-proof` | a PDR proof that a top mutant surviving the bench (bit 7 of the clear value in the fourth reorder stage) changes no reorder output with a reset of two cycles or more, with two cases that the proof must find different; about 10 s, in CI |
| `make rev-b-margin` | each routed rev A database timed alone at rev B's hold uncertainty (fast corner only) and transition limit, with one repair a miss counted against 4% of the instances |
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

- Rev B is not built at either level: there is no ECO stage, no `eco/`
  folder and no rev B sign-off configuration with a `[frozen]` table, so no
  rev B GDS or abstracts and no rev A-to-B delta of touched instances and
  hold-buffer area. The top has no LEF abstract or Liberty view at either
  revision, because the build writes them for the partition only.
- The top with the mended RTL is not signed off. Built again at 939975a,
  its sign-off run failed electrical on one clock buffer input (127.9 ps
  against 120 ps; `flow/rtsa/eco_last.tcl` now moves such a buffer halfway
  to its driver, and that stage was running again at the time of writing)
  and ir. Sign-off's ir puts each partition copy's whole current on one node
  per strap at the copy's centre and reads 3.18% (VDD) and 3.63% (VSS)
  against 2%; `make measure-ir`, which spreads the copy's current along its
  straps, stands in for it (0.75% and 0.69% at the top, 1.31% and 1.29% with
  the partition's share, estimate; `signoff/pending` row `rtsa:ir`,
  `runs/rtsa_ir_study.rst`). `make rev-b-margin` has not run on the new top
  (`runs/mended_rtl_build.rst`).
- Flat timing (third build): one crossing from band 5 (`psd_code[12]`) to the top's
  `lane_captured[5][12]` misses hold by 0.5 ps at SS flat, and passes by
  15.7 ps in the top's run through the partition's timing view. It is not
  in the rev B margin count, which is hierarchical, and is the first item
  for rev B's hold ECO. The flat top's input-port hold misses come from the
  port budgets' reference register, which the flat netlist moves.
- `make signoff` has not been run in one piece from an empty build folder.
  On the second build with the mended RTL the partition's stages took
  3 h 27 min (with the top's detailed route in between on the route lock),
  and the top reached the end of its first repair round on the routed
  database an hour after the partition's final database. Its last repair
  round, GDS, sign-off runs and own checks take about three hours more
  (2 h 3 min of sign-off runs and own checks on the built tree of the
  third build), about seven hours in all.
- The top's scan stage deals the partition chains into its 15 `clk` chains
  at any band count (`flow/rtsa/scan_groups.tcl`), but the eight-band
  grouping has been run only in tclsh on 32 chains, not on an eight-band
  layout.
- The top bench refuses table writes 767 or 768 cycles after the enable's
  fall and accepts them at 772 or 773. It cannot place a write at 769 cycles
  at its clock ratio, so an RTL limit anywhere from 769 to 772 would pass.
- From the RTL it appears that a table write that completes with ERROR
  because the core entered reset may already have been written, and the
  tables keep their contents through a core reset. The interface does not
  say so, and no test covers it.
- The repair rounds on routed databases stop in detailed routing on
  `DRT-1231` (a scan flop's SE pin without an access point, on a net that
  the round did not touch); the stage destroys that flop's wires and routes
  again from the start, which costs a whole routing each time. Every repair
  stage's routing takes the router's full passes, 16 to 63 minutes.
- `flow/rtsa/eco_last.tcl` and `flow/band_engine/clock_fix.tcl` repeat
  blocks of the other repair stages; merging them changes every repair
  stage's inputs, so it waits for a build that changes them anyway.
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
- Four mutants survive at the top, above its limits (28 of 30 and 18 of 20
  caught), and each changes no output that the bench can see. Each lies in
  one partition copy. A one-off build of the bench that traced every top
  output in every cycle (not kept in the repository) gave the same trace in
  all six runs with each mutant on as without, and a copy of the RTL that
  counted each mutant's trigger showed that the runs reach three of them. The sign-off command's own proofs did not finish
  on any of the four.
  - Bit 7 of the clear value in `u_band0.u_reorder.u_exchange_4`
    (`band_reorder_exchange.sv:30`). `make reorder-clear-proof` proves the
    reorder's outputs equal with and without it whenever reset lasts two
    cycles or more, which a pin reset of three edges gives. The same proof
    finds the difference with a one-cycle reset and in the first stage.
  - The correction table RAM's enable stuck at 1 (`band_table_ram.sv:12`).
    The extra reads follow an invalid slot and feed only that slot, whose
    line code is 0xFFFF. This is reasoning from the RTL.
  - The reset of `first_line` dropped (`band_row.sv:99`). After a short
    reset at most two stale first-slot flags leave, and they only move the
    reorder's position count until the next slot 0, about 480 cycles later
    and before any hit. Triggered 18 times by the `core_reset` run. This is
    reasoning from the RTL.
  - The reset of `fetch_valid` dropped (`band_persist.sv:179`). It differs
    for two cycles after reset, while the bank clear overrides every bank
    access, and the one stale response word is overwritten before it is
    read. The bench runs never trigger it; a separate run with resets during
    a readout pass (also not kept) did, with the same outputs. No proof
    finished.

  The partition's bench catches all 30 and 20.
