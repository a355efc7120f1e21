Both levels built again, with the partition's small modules flattened
=======================================================================

The build folder was lost with the machine that held it, so both levels
were built again from an empty ``build/`` with the committed flow: the
partition with the synthesis keep size of 5,000 gate equivalents and the
macro power grid without a halo (64613b5, ``runs/band_engine_closure.rst``),
the top with the port register balance in its repair round on the routed top
(7130f4a) and the final stage's renaming of cells that share a net's name
(cb6a415). The stage scripts are those of 84582ac; 613f5c1 added only the
lock that lets one detailed route run at a time, which changes no result.

The stages ran as ``make`` targets of the two levels side by side (the
partition through ``route-band_engine views-band_engine``; the top through
``place-rtsa``, ``grt-rtsa``, ``6_4_extract.spef`` and ``final/6_final.gds``
once the partition's views were written), at ``THREADS=8`` and
``ROUTE_THREADS=12``, on a 15-core machine with 47 GB. This is not a run of
``make signoff``, whose script now makes the same targets with ``make -j2``.

Partition
---------

Times are the database's write time on 22 December (UTC); the chain
started at 12:39.

=================  =====  ==============================================================
stage              done   result
=================  =====  ==============================================================
1_synth            12:42  71,742 cells (68,277 as sign-off counts them), 11,850 flops;
                          setup +110.2 ps at ideal clocks
5_3_repair         12:47  repair_design 2,488 buffers, 1,001 cells resized;
                          setup -84.6 ps to +0.15 ps
5_4_place          12:47  75,356 cells, utilization 56.9%, SLVT 0.9%
6_1_cts            12:48  12 macro clock pins on the register tree
6_2_repair         12:50  setup +5.2 ps, hold +10.0 ps (3,825 hold buffers)
7_1_grt            12:56  no overflow; setup -44.5 ps, hold -9.3 ps on global routes
7_2_route          13:15  0 violations (16 min 36 s, peak 25.7 GB)
7_3_eco            13:20  on the extraction: setup -12.1 ps, hold -4.9 ps before,
                          +5.1 ps and +10.0 ps after (estimates)
7_5_route          14:18  0 violations (15 min 55 s, peak 25.8 GB); it waited
                          43 min for the top's detailed route
7_7_eco            14:41  setup -14.3 ps, hold -8.2 ps before; 141 buffers, 374 hold
                          buffers; routing ended with 1,305 violations, unchanged
                          from the 4th to the 64th pass (peak 30.2 GB)
7_9_eco            15:22  setup -26.4 ps, hold -12.7 ps before (on 7_7's extraction,
                          with its violations in it); 18 buffers, 157 hold buffers;
                          routing ended with 146 violations after two DRT-1231 stops
7_10_fix           15:35  the 77 signal nets that the 146 violations name, clock
                          root and trunk nets among them, routed again: 0 violations
final, GDS, views  15:39
=================  =====  ==============================================================

The first and second attempts of 7_9_eco's routing each stopped in the
third pass on ``DRT-1231`` (a scan flip-flop's SE pin without an access
point: ``u_fft/u_twiddle3/...product[21]``, then ``...first_rows[0][11]``);
the stage destroyed that flop's wires and routed again each time
(``route_repaired`` in ``flow/common/eco.tcl``, at most four attempts). The
third attempt's routing cleared 7_7's 1,305 violations but for 146.

Partition sign-off run
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/band_engine.toml -j 6 --record`` on the final database
from 7_10_fix, 15:39 to 16:00 (1,243 s)::

    FAIL  size         2 of 3 items passed, 34 s
            fail pending/*: nothing fails under the pending row band_engine:size: remove the row
    FAIL  clocks       8 of 10 items passed, 655 s
            fail slew/func/TT: 68.517 ps (at most 60), u_fft/u_twiddle2/g_slice[1].g_term[2].u_multiply.first_rows[1][14]$_DFF_P_/CLK; 5 of 11850 pins over
            fail slew/shift/TT: 68.517 ps (at most 60), u_fft/u_twiddle2/g_slice[1].g_term[2].u_multiply.first_rows[1][14]$_DFF_P_/CLK; 5 of 11850 pins over
    FAIL  ir           2 of 3 items passed, 1022 s
            fail pending/*: nothing fails under the pending row band_engine:ir: remove the row
    PASS  drc          3 of 3 items passed, 1102 s
            note: the deck ran on 61 of the die's 304 windows; --seed draws others
    figures: bench_spectrum_cycles=256 synth_cells=71742 die_area_um2=28108 core_area_um2=27132 cell_area_um2=11898
             wire_length_um=4.129e+05 power_mw=110.13 period_ns=0.943 setup_slack_ns=0.008522 hold_slack_ns=0.008685
             timed_endpoints=48904 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL band_engine (not signed off): 25 passed; failed: size, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of the report::

    size   cells: 68277 cells (at most 78000), buffers and ties aside; 52000 planned
    ir     drop/VDD: 0.65386 % (at most 1), 4.58 mV at u_fft/u_stage3.u_delay.g_narrow_memory.u_line.u_memory (137.77, 37.152)
    ir     drop/VSS: 0.75571 % (at most 1), 5.29 mV at u_window/u_table/wire2748 (109.944, 40.5)
    slack  setup/func/SS: 0.008522 ns, u_stitch.stitched_re[19]$_DFF_P_/QN to u_power/high_square[0][17]$_DFF_P_/D
    slack  hold/func/FF: 0.008685 ns, u_fft/u_twiddle1/partial_im[62]$_DFF_P_/QN to u_fft/u_twiddle1/out_im[21]$_DFF_P_/D
    slack  hold/func/TT: 0.012029 ns; hold/func/SS: 0.011973 ns
    clocks port_skew/func/SS/clk: 0.024034 ns (at most 0.04715); 0 of 342 port registers over

So the synthesis change took the partition's size under the limit
(68,277 against 78,000) and the macro grid without a halo took the VSS drop
from 1.08% to 0.76%: the rows ``band_engine:size`` and ``band_engine:ir``
are off the pending list. Every other check passes except the clock-pin
slew. The worst of the five pins over 60 ps is on ``clknet_split_16``, which the
first repair round on the routed partition (7_7_eco) split off
``clknet_split_1`` on estimated wires: a BUFx24 at (124.8, 51.2) um that
drives eight registers within 20 um and the stage-3 delay line's read and
write clock pins at (134.7, 44.1) um. The flow's own typical report on the
final database (``report_corner.tcl``, extracted parasitics) reads the same
68.5 ps. A probe that swapped every leaf driver over 55 ps to its SLVT twin
(same outline, no routing) moved the worst pin to 67.1 ps only, so the slew
comes from the routed wire and not from the driver; the probe's script was
not kept. The fix is a split or a new route of that net in a further stage
on the routed partition; it was not run in this session.

Clock leaf repair stage (7_11_clock), dry run only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/band_engine/clock_fix.tcl`` (01096f3) now sits between 7_10_fix and
the final stage, with its own extraction (7_11_extract.spef): it times the
typical corner, sizes up or splits each clock leaf over 55 ps with
``repair_clock_nets``, legalizes only the new and resized buffers and routes
the changed nets on the kept wires. ``make`` therefore builds the partition's
final database from it, and the final database signed off above is the one
before it. It ran only with ``CLOCK_DRY=1`` (no legalization, no routing, no
database), on the final database with sign-off's typical extraction in a
scratch folder::

    == worst clock leaves before: {clknet_split_16 68.517189} {clknet_split_15 62.194103} {clknet_split_17 49.886433} ...
    == 2 leaves over 55 ps at the typical corner
    == clknet_split_15 at 62.2 ps split: 5 sinks moved to clkbuf_split_20 at (106.5, 48.6)
    == clknet_split_16 at 68.5 ps split: 5 sinks moved to clkbuf_split_21 at (121.0, 46.7)
    == worst clock leaves after (estimates on the changed nets): {clknet_split_16 68.482765} {clknet_split_21 56.769581} ...

The figure after it keeps the extraction of the split leaf's former sinks
and overstates it, as in the repair rounds; only routing and sign-off will
tell. Sign-off counted five register pins over 60 ps, the worst on
``clknet_split_16``; whether any of them lie on ``clknet_split_15`` was not
checked. The partition's views change with the stage, so
the top's repair round on the routed top runs again after it.

.. image:: img/band_engine_final.png

The picture is the final DEF of the partition (``scripts/layout_image.py``).

Top
---

The top's chain waited for the partition's placed views (12:48), and for
the views of its repaired tree (12:56) before its tree stage.

=================  =====  ==============================================================
stage              done   result
=================  =====  ==============================================================
1_synth to 5_4     12:58  35,121 cells (6,678 flops, all scan), SLVT 1.7%; setup -0.7 ps,
                          hold +13.8 ps at ideal clocks; whole design 487,257 cells as
                          placed (6 x 75,356 + 35,121)
6_2_repair         13:03  setup +0.4 ps, hold +8.0 ps on placement parasitics with the
                          tree views (5,620 hold buffers)
6_3_grt            13:14  no overflow; repair on the global routes: setup -37.6 to
                          -2.1 ps (TNS -2.5 ps), hold -8.8 to +6.3 ps; densest 5 um tile
                          87.0%
6_4_route          14:00  0 violations (43 min 10 s on 12 threads, peak 19.5 GB)
=================  =====  ==============================================================

Repair round on the routed top (6_4_eco), with the routed partition's views
from this build, from 15:39 on 12 threads::

    before repair: setup -12.36 ps, TNS -14.04 ps; hold -29.14 ps
    port registers: 420
    port balance pass 0: -67.5 to +25.4 ps of the mean (slow) -> 16 buffers
    port balance pass 1: -29.6 to +24.8 ps, no buffer (sign-off window 47.15 ps)
    clock repair: no leaf over 52 ps, no tree net over 80 ps
    repair_design: 98 buffers on 87 nets, 7 cells resized; 2 data nets over 95 ps buffered
    repair_timing: setup 1 buffer, 11 cells resized; hold 1,188 buffers for 871 endpoints
    placement: 47,510 unchanged cells locked
    routing: wires of 1,325 changed nets destroyed, 1,305 new nets

Its detailed routing read 3,275 violations after the first pass (about 25
minutes) and 340 after the second, and then stopped in the third on
``DRT-1231`` at ``u_readout/buffer[1][413]$_DFFE_PP_/SE``, a scan flop's SE
pin that the round had not touched. The stage destroyed that flop's wires
and routed again from the start (16:36), as the partition's rounds did.

The second attempt's routing passed the third pass and ended with 316
violations that the last passes did not change (Metal Spacing 217, of them
137 on M2 and 66 on M1; Short 66; eolKeepOut 24; cut spacing 4). The stage
writes its database whatever the count, as the partition's rounds do; the
top has no route fix stage like the partition's 7_10_fix, so fill, the final
database and GDS (17:26) carry them.

Top sign-off run (third), partial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rtsa.toml -j 10 --record`` on that final database,
started at 17:26 and stopped at 18:27, before its drc and levels checks had
reported, to free the cores for the CI run ahead of hand-in; it wrote no
record. The checks that had reported::

    PASS  lock, size, structure, equiv, design, bench, crossings, placement, coverage,
          parasitics, corners, gatesim, grid, constrained, exceptions, sdc, macros
    OPEN  electrical   11 of 13 items passed, 168 s
            fail slew/func/SS: 1 pins over; worst wire2528/A 0.1219 ns (at most 0.12)
            fail slew/shift/SS: 1 pins over; worst wire2528/A 0.1219 ns (at most 0.12)
    OPEN  slack        29 of 30 items passed, 191 s
            fail setup/func/SS: -0.009051 ns (at least 0), g_seam[4].u_seam/real_turn$_DFF_P_/QN
                 to g_seam[4].u_seam/product_carry[17]$_DFF_P_/D; 1 of 14681 endpoints miss
    PASS  clocks       16 of 16 items passed, 575 s
    OPEN  power        0 of 1 items passed, 601 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed, 601 s (same error)
    PASS  rtl          7 of 7 items passed, 1198 s
    PASS  lvs          7 of 7 items passed, 1266 s
    PASS  mutants      2 of 2 items passed, 1606 s
    PASS  routing      5 of 5 items passed, 1657 s

Hold passes at every corner in both modes, and so do the clock checks (port
registers within the skew rule at every corner, clock-pin slew at TT). The
one setup miss is launched late: ``g_seam[4].u_seam/real_turn`` sits behind
five ``clock_balance`` buffers of the tree stage (arrival 909.5 ps at SS
against 791.7 ps at the capture flop), and the path crosses the seam's Booth
product in 22 cells. Against the second sign-off run on the first placement
(setup -50.2 ps on 33 endpoints, hold -9.9 ps on 15, 41 pins over the
transition limit), the anchored placement, the repair on the global routes
and the port balance leave one setup endpoint (-9.1 ps) and one pin at
121.9 ps.

.. image:: img/rtsa_rebuilt.png

The picture is the top's final DEF with M7 to M9 and their cuts hidden
(``LAYOUT_HIDE="M7 M8 M9 V6 V7 V8"``); the partitions show as their
abstracts.

The project's own checks on both final databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make measure THREADS=2``, beside the top's sign-off run::

    slvt PASS: band_engine SLVT 1.4% of 82811 own cells (limit 35.0%)
    slvt PASS: rtsa SLVT 2.1% of 48832 own cells, partition 1.4%, flat 1.5% (limit 35.0%)
    clock PASS: clock tree built, insertion 249.3 ps, skew 74.4 ps        (partition)
    clock PASS: clock tree built, insertion 690.3 ps, skew 340.8 ps       (top)
    ir PASS: band_engine VDD 0.49%, VSS 0.51% of 0.63 V (limit 1.0%)
    ir PASS: rtsa VDD 0.66%, VSS 0.68% of 0.63 V (limit 2.0%), VDD with partition 1.15%, VSS with partition 1.19%
    timing_band_slow: band alone, setup 8.5 ps, hold 12.0 ps, propagated clocks
    timing_top_slow: top alone, setup -9.1 ps, hold 13.7 ps, propagated clocks

``make flat-timing`` (the same ``make measure``), each partition copy with
its own SPEF, exited 1 on its misses::

    flat slow: setup WNS -9.1 ps; hold WNS -74.5 ps, TNS -350.3 ps
               setup worst inside partition 8.5 ps, across boundary 68.6 ps
               hold worst top -74.5 ps, inside partition 12.0 ps, across boundary -2.4 ps
    flat fast: setup WNS 231.6 ps; hold WNS -29.7 ps, TNS -1303.6 ps
               hold worst top -29.7 ps, inside partition 8.7 ps, across boundary -2.4 ps
    timing_flat_fast FAIL: flat hold WNS -29.7 ps at the fast corner, propagated clocks
    top alone: hold +13.7 ps (slow), +4.0 ps (fast)

The flat top's worst hold paths start at input ports (``scan_in[10]``,
``scan_in[12]``, ``trig_gate``), whose budgets count from the mean clock
arrival, which the flat netlist takes over the partitions' registers as well
as the top's; the top alone passes hold.

The IR figures are estimates (typical-only SRAM views, each partition's
sign-off power of 110.1 mW spread along its M6 straps, M8 and M9 at the
script's resistances). The top's skew of 340.8 ps is over its own
registers, whose tree is balanced to the partitions' clock pins and not to
each other. ``make scan-shift-band_engine`` and ``make
four-state-band_engine`` passed on the partition's final netlist and RTL
(``SCAN SHIFT PASS``: four chains of 2,961 to 2,963 flops; ``FOUR STATE
PASS``). ``make scan-shift-rtsa four-state-rtsa SIMS_THREADS=2`` then passed
on the top's final netlist with the partition's: 16 chains of 93 to 4,061
flops each shifted through (``SCAN SHIFT PASS``, 338 s), and the top's
four-state runs (``FOUR STATE PASS``). ``make rev-b-margin`` was not run on
this build.
