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

![rtsa routed, six bands](runs/img/rtsa_mended_final.png)

Rev A of both levels is built with the mended top RTL (the quiet rule for
table writes and the spectrogram unit's reset after a short core reset) and
with `scan_en` timed in shift mode (`runs/mended_rtl_build.rst`). The
partition's sign-off run is SIGNOFF PASS, 28 checks (setup +8.5 ps at SS,
hold +8.6 ps at FF in both modes, the enable's paths to the SE pins among the
60,755 timed endpoints; clock-pin slew 49.9 ps at TT against 60 ps; 68,277
cells against 78,000; VDD 0.65% and VSS 0.76% drop; drc on the deck's 61
sampled windows of 304). The top's sign-off run is SIGNOFF OPEN: 28 checks
pass, among them rtl, slack (setup +7.0 ps at SS, hold +7.6 ps at FF), clocks,
electrical, power (687.1 mW with each partition copy at its own run's
110.1 mW), lvs, drc (729 of 3,645 windows) and levels, and ir fails only under
the pending row `rtsa:ir`. That row is a limit of the tool: its solver puts
each partition copy's current on one node per strap at the copy's centre and
reads 3.18% (VDD) and 3.63% (VSS) against 2%; the project's `make measure-ir`,
which spreads that current along the copy's straps, stands in (0.75% and
0.69% at the top, 1.31% and 1.29% with the partition's share, estimate).
So neither the top nor the design as a whole is signed off.

Rev B, the ECO revision for hold and transition, is not built, and the top
has no LEF or Liberty view. Flat timing misses hold on the top's input ports,
whose budgets it counts from a reference that the flat netlist moves; every
register-to-register path passes flat, the partition boundary by 2.0 ps at
the fast corner. `make signoff` has not been run in one piece from an empty
build folder. See the open items and `signoff/pending`.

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
the top with the mended RTL after its last repair stage at 4bcb400, its
sign-off run (SIGNOFF OPEN, 28 passed) and the own checks beside it
(`runs/mended_rtl_build.rst`, section "The last repair stage with the clock
buffer move, and the top's sign-off run").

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
| top setup and hold WNS, routed | not negative | setup +7.0 ps at SS (a seam register pair), +135.3 ps at TT, +189.7 ps at FF; hold +7.6 ps at FF, +13.2 ps at TT, +22.7 ps at SS, the same in both modes; shift setup +241.9 ps at SS | top sign-off run (SIGNOFF OPEN, 28 passed), `runs/mended_rtl_build.rst` |
| top max data transition | 120 ps | passes at every corner in both modes; worst 89.8 ps (`wire7839/A`, SS); the clock buffer input that read 127.9 ps before the last repair stage moved it halfway to its driver is no longer among the worst | same run |
| top clock-pin slew and port registers | 60 ps; skew rule | clocks 16 of 16 pass: worst clock pin 37.7 ps at TT; port registers at most 30.0 ps from the mean at SS (limit 47.15 ps) | same run |
| top insertion delay and skew (the project's measure) | reported | top registers 793.3 to 894.3 ps (mean 845.8 ps, skew 101.0 ps) at SS on the extraction; skew over both levels 160.4 ps | `make measure-clock`, flow report on the final database, `runs/mended_rtl_build.rst` |
| utilization on the L outline | reported | top 66.3% of the L-shaped core with the partitions, 7.8% outside them; partition 59.5% | `make measure`, `runs/mended_rtl_build.rst` |
| top global route overflow | none | 0; setup -1.7 ps and hold +6.9 ps after the repair on the global routes | 6_3_grt of the top built at 939975a, `runs/mended_rtl_build.rst` |
| top detailed route | no violations | 0 after 6_4_route, after the repair round 6_4_eco and after the last repair 6_4_last (370, 142, 139, 1, 0 in its passes); routing passes (5 of 5) | `runs/mended_rtl_build.rst`; top sign-off run |
| top LVS, equivalence, rtl, crossings, gate-level simulation, mutants, levels | clean | pass | top sign-off run |
| top DRC | clean | passes on the deck's 729 of 3,645 windows (913,879 markers in rules that stock blocks also break are not judged) | top sign-off run |
| top power and static IR drop | 2.0% (3% with the partition's) | power passes: 687.1 mW at TT on the workload, each copy at its own run's 110.1 mW (estimate: typical-only SRAM views); sign-off's ir reads 3.18% VDD and 3.63% VSS with each copy's current lumped at its centre (a limit of the tool, pending row `rtsa:ir`); project script 0.75% VDD and 0.69% VSS at the top, 1.31% and 1.29% with the partition's (estimate) | top sign-off run; `make measure-ir` on the extraction, `runs/mended_rtl_build.rst` |
| flat timing, routed netlists | not negative | setup +7.0 ps (SS); hold across the boundary +2.0 ps at FF (band 0's `psd_code[7]` to `lane_captured[0][7]`) and +6.9 ps at SS; inside the partition +8.6 ps (FF) and +11.4 ps (SS); the flat top's input ports **-33.6 ps (FF) and -57.3 ps (SS)**, from a reference register that the flat netlist moves | `make flat-timing`, `runs/mended_rtl_build.rst` |
| cells as placed, whole design | about 225,000 | 488,837 (6 x 75,356 + 36,701) | top 5_4_place of the top built at 939975a, `runs/mended_rtl_build.rst` |
| band count | 6 to 8, nearest 225,000 cells | 6 | `runs/band_count.rst` |
| SLVT share | at most 35% | 1.4% partition, 2.1% top, 1.5% flat (final databases) | `make measure-slvt`, `runs/mended_rtl_build.rst` |
| rev B, an ECO on the routed rev A | hold uncertainty 10 ps at SS and FF, transition 90 ps, hold buffers under 8% of cell area, at most 4% of instances touched, moves of at most 2 um, setup not negative in every mode | **not built**. The margin check times rev A's final databases, each level alone, for hold at FF only and for transition. Partition: hold +3.6 ps at 10 ps, 4 slew misses at 90 ps, so at least 4 repairs of the 3,312 allowed. Top: hold +2.6 ps, 0 slew misses, 0 of 2,044. It leaves out hold at SS and across the partition boundary (the flat crossing above, +2.0 ps at FF at 5 ps, is about -3.0 ps at 10 ps), the hold-buffer area, the moves and setup after the repairs | `make rev-b-margin`, `runs/mended_rtl_build.rst` |
| spectrum period of one band | at most 256 cycles | 256 at the top's sgram port and at the partition | both sign-off runs (bench) |
| benches | at most 12 runs, under 40 s | partition 8 runs; top 6 runs (32.9 s of simulation), among them the tests of the table write after restarts and of the three-edge core reset | both sign-off runs |
| coverage | 90% of lines and branches | partition 100% / 100%; top 99.85% / 99.43% | same runs |
| mutants | 26 of 30 and 14 of 20 caught | partition 30/30 and 20/20; top 28/30 and 17/20 (survivors in the open items) | same runs |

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
- The top is not signed off: its sign-off run is SIGNOFF OPEN with ir
  failing under the pending row `rtsa:ir`, a limit of the tool. Sign-off's
  ir puts each partition copy's whole current on one node per strap at the
  copy's centre and reads 3.18% (VDD) and 3.63% (VSS) against 2%;
  `make measure-ir`, which spreads the copy's current along its straps,
  stands in for it (0.75% and 0.69% at the top, 1.31% and 1.29% with the
  partition's share, estimate; `runs/rtsa_ir_study.rst`,
  `runs/mended_rtl_build.rst`).
- Flat timing: every register-to-register path passes flat, the partition
  boundary by 2.0 ps at FF (band 0's `psd_code[7]` to the top's
  `lane_captured[0][7]`), which at rev B's 10 ps hold uncertainty would read
  about -3.0 ps. It is not in the rev B margin count, which is hierarchical,
  and is the first item for rev B's hold ECO. The flat top's input-port hold
  misses (-33.6 ps at FF, -57.3 ps at SS) come from the port budgets'
  reference register, which the flat netlist moves.
- `make signoff` has not been run in one piece from an empty build folder.
  On the second build with the mended RTL the partition's stages took
  3 h 27 min (with the top's detailed route in between on the route lock),
  and the top reached its final database four hours later across two
  sessions. The top's last repair stage alone took 1 h 19 min at 4bcb400,
  its sign-off run 72 min, about eight and a half hours in all
  (`runs/mended_rtl_build.rst`).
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
  stage's routing takes the router's full passes, 16 to 74 minutes.
- `flow/rtsa/eco_last.tcl` and `flow/band_engine/clock_fix.tcl` repeat
  blocks of the other repair stages; merging them changes every repair
  stage's inputs, so it waits for a build that changes them anyway.
- The partition places at 75,356 cells against the plan's 28,000, because the
  exact twiddle and correction multipliers at one sample per cycle hold most
  of it. Six bands (54 SRAMs) give 488,837 cells against the mission's
  225,000 cells and 72 SRAMs. Narrower twiddle and correction arithmetic is
  the change to the specification that would bring it back.
- The locked planned sizes (52,000 and 34,000 cells) are twice the
  specification's estimates.
- Global routing at the top names M8 and M9 with no capacity, because with M7
  as its top layer the router also blocked M7 over the partitions. The cause
  is not understood.
- Five mutants survive at the top, above its limits (28 of 30 and 17 of 20
  caught), and each changes no output that the bench can see. Each lies in
  one partition copy. For the four that the earlier RTL's draw also held, a
  one-off build of the bench that traced every top output in every cycle
  (not kept in the repository) gave the same trace in all six runs with
  each mutant on as without, and a copy of the RTL that counted each
  mutant's trigger showed that the runs reach three of them. The sign-off
  command's own proofs did not finish on any of the five.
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
  - The reset of `chain_out_valid` dropped in `u_band3.u_persist`
    (`band_persist.sv:294`). Out of reset the register takes the same value
    with or without it, and its only reader, band 4's `chain_out_valid`, is
    held at 0 by band 4's reset in the same cycles. The partition's bench,
    which drives the chain input itself, catches it. This is reasoning from
    the RTL; neither a trace nor a proof was run.

  The partition's bench catches all 30 and 20.
