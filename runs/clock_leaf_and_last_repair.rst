Clock leaf stage and the top's last repair, on a third build from empty
======================================================================

This record follows ``runs/rebuild.rst``. It holds two runs: the first
version of the partition's clock leaf stage (7_11_clock), routed and signed
off on the build of ``runs/rebuild.rst``, and a third build of both levels
from an empty ``build/`` with the second version of that stage (25ac07c) and
the top's new last repair stage (6_4_last, 2cf2012).

First version of the clock leaf stage (7_11_clock, 4be6e51)
-----------------------------------------------------------

The stage ran on the 7_10_fix database of ``runs/rebuild.rst`` with its own
extraction, at ``THREADS=8`` and ``ROUTE_THREADS=12``. It split the two
leaves over 55 ps at the typical corner as ``repair_clock_nets`` does, moving
the half of the sinks farthest from the driver to a new buffer at their
centre: ``clknet_split_15`` to ``clkbuf_split_20`` (a BUFx24 that
legalization put at (110.7, 56.0) um, 8 um from the centre (106.5, 48.6) um
that the stage asked for) and ``clknet_split_16`` to ``clkbuf_split_21``.
The changed nets routed with 0 violations; the final database, GDS and views
were written.

Partition sign-off run on that final database (``signoff run
signoff/band_engine.toml -j 4 --record``, 22 December, 19:18 to 19:40
UTC)::

    FAIL  slack     hold/func/FF: -0.015417 ns, u_fft/u_stage4.u_delay...stage[507]
                    to u_fft/u_stage4.sample_re[22]/SI; 2 endpoints miss
                    hold/func/TT: -0.009576 ns
    FAIL  clocks    slew/func/TT: 81.1 ps (at most 60) at u_fft/u_stage4.sample_re[22]/CLK;
                    3 of 11,850 pins over
    setup +8.5 ps at SS; power 110.17 mW; size, ir, drc (61 of 304 windows), lvs,
    equiv, rtl, gatesim, mutants and routing pass

The far half of ``clknet_split_15`` held one stage-4 register, the stage-2
register file's two clock pins and two twiddle registers, spread over 23 um:
the new leaf (5 sinks, 58.2 fF, 24.4 ps of wire delay) was slower than the
one it came from, and the stage-4 register on it now captured a neighbour on
the old leaf 15.4 ps too early at FF. The figures are from the sign-off
reports of that run; its database was not kept.

The second version (25ac07c) splits a slow leaf by place: two groups by
2-means on the sink positions, the far group on a new BUFx12 at its centre,
the driver moved to the centre of the group it keeps. Its dry run on the same
7_10_fix database and extraction moved only the two twiddle registers of
``clknet_split_15`` (``clkbuf_split_20`` at (119.0, 47.8) um; the driver to
(96.7, 48.5) um) and four of the nine sinks of ``clknet_split_16``; the worst
leaf read 44.7 ps on placement estimates of the changed nets (an estimate).

Third build from empty
----------------------

The build folder was lost with the machine again, so both levels were built
from an empty ``build/`` with the committed flow of 2cf2012, at
``THREADS=8`` and ``ROUTE_THREADS=12`` on a 15-core machine with 47 GB:
``make -j2 route-band_engine views-band_engine build/rtsa/6_4_route.odb``
from 20:33 UTC on 22 December, then ``make build/rtsa/final/6_final.gds
build/rtsa/reports/6_final.txt`` once the partition's views were written,
beside the partition's sign-off run. This is not a run of ``make signoff``.

Partition
~~~~~~~~~

=================  =====  ==============================================================
stage              done   result
=================  =====  ==============================================================
1_synth to 6_1     20:42  as in ``runs/rebuild.rst``
7_2_route          21:08  0 violations
7_3_eco            21:12  setup -12.1 ps, hold -4.9 ps before; +5.1 ps and +10.0 ps after
                          (estimates)
7_5_route          22:34  0 violations (22 min 42 s, peak 26.6 GB); it waited 61 min
                          for the top's detailed route
7_7_eco            23:00  setup -14.3 ps, hold -8.2 ps before; 628 cells added or
                          resized; routing ended with 1,305 violations
7_9_eco            23:44  setup -26.4 ps, hold -12.7 ps before; 203 cells added or
                          resized; two DRT-1231 stops on the same two flops as before;
                          routing ended with 146 violations
7_10_fix           00:00  146 violations, 77 signal nets routed again: 0 violations
7_11_clock         00:17  clknet_split_15 (62.2 ps) and clknet_split_16 (68.5 ps)
                          split by place, as in the dry run; 4 cells added or moved,
                          3 changed nets and 2 new ones routed: 0 violations
                          (12 min 6 s, peak 29.2 GB)
final, GDS, views  00:19
=================  =====  ==============================================================

Every figure up to 7_10_fix equals that of ``runs/rebuild.rst``: the stages
repeat at the pinned thread counts. The clock leaf stage logged::

    == clknet_split_15 at 62.2 ps split by place: 7 sinks stay with clkbuf_split_15,
       moved to (96.7, 48.5); 2 sinks to clkbuf_split_20 (BUFx12_ASAP7_75t_L) at (119.0, 47.8)
    == clknet_split_16 at 68.5 ps split by place: 5 sinks stay with clkbuf_split_16,
       moved to (132.8, 46.1); 4 sinks to clkbuf_split_21 (BUFx12_ASAP7_75t_L) at (112.2, 48.7)
    == worst clock leaves after, every net on placement estimates:
       {clknet_leaf_232_clk_regs 44.675514} {clknet_leaf_245_clk_regs 44.637688} ...

Partition sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/band_engine.toml -j 4 --record`` on the final
database from 7_11_clock, 00:19 to 00:47 (1,637 s), beside the top's repair
round::

    FAIL  clocks       10 of 11 items passed, 1059 s
            fail pending/*: nothing fails under the pending row band_engine:clocks: remove the row
    SIGNOFF FAIL band_engine (not signed off): 27 passed; failed: clocks

Items of the report::

    clocks slew/func/TT: 49.886 ps (at most 60), u_fft/u_twiddle3/sample_sum[21]$_DFF_P_/CLK;
           0 of 11850 pins over
    clocks port_skew/func/SS/clk: 0.0239 ns (at most 0.04715); 0 of 342 port registers over
    slack  setup/func/SS: 0.008522 ns, u_stitch.stitched_re[19]$_DFF_P_/QN to
           u_power/high_square[0][17]$_DFF_P_/D
    slack  hold/func/FF: 0.008646 ns, u_fft/u_twiddle1/partial_im[62]$_DFF_P_/QN to
           u_fft/u_twiddle1/out_im[21]$_DFF_P_/D
    slack  hold/func/TT: 0.011683 ns; hold/func/SS: 0.011434 ns
    ir     drop/VDD: 0.65386 %, drop/VSS: 0.75657 % (at most 1)
    size   cells: 68277 cells (at most 78000)
    power  total: 110.1 mW on the run test=stream, mode func, corner TT

The worst clock pin is now 49.9 ps at TT (68.5 ps before the stage, 81.1 ps
with its first version), and hold at FF is +8.6 ps (+8.7 ps before the
stage). The clock check failed only on the pending row that had listed the
slew; the row was removed and the run repeated.

The second run, ``signoff run signoff/band_engine.toml -j 4 --record`` on
the same final database with the row ``band_engine:clocks`` off
``signoff/pending``, 00:51 to 01:18 (beside the top's repair round)::

    PASS  clocks       10 of 10 items passed, 852 s
    figures: bench_spectrum_cycles=256 synth_cells=71742 die_area_um2=28108 core_area_um2=27132
             cell_area_um2=11898 wire_length_um=4.1286e+05 power_mw=110.15 period_ns=0.943
             setup_slack_ns=0.008522 hold_slack_ns=0.008646 timed_endpoints=48904 exceptions=2
             excepted_endpoints=0
    SIGNOFF PASS band_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off at its own level on this database: every check
passes, with drc on the deck's 61 sampled windows of 304 and the SRAM paths,
power and IR drop resting on typical-only SRAM views (estimates, as the run
notes). The partition's hand-off views (``build/band_engine/views``, one
session a corner) were written from this database at 00:18.

.. image:: img/band_engine_clock_leaf.png

The picture is the final DEF of the partition from 7_11_clock
(``scripts/layout_image.py``).

Top
~~~

=================  =====  ==============================================================
stage              done   result
=================  =====  ==============================================================
1_synth to 6_3     21:07  as in ``runs/rebuild.rst`` (the same placed and tree views of
                          the partition): 35,121 cells; setup -2.1 ps and hold +6.3 ps
                          after the repair on the global routes; no overflow
6_4_route          22:09  0 violations (59 min 54 s on 12 threads beside the partition's
                          stages, peak 20.2 GB)
6_4_eco            01:34  on the routed partition's views of this build; 0 violations
                          (1 h 3 min, peak 24.6 GB)
6_4_last           02:25  0 violations; fill, final and GDS not run yet
=================  =====  ==============================================================

Repair round on the routed top (6_4_eco), from 00:19 on 12 threads::

    before repair: setup -6.19 ps, TNS -9.99 ps; hold -30.73 ps
    port registers: 420
    port balance pass 0: -69.0 to +26.6 ps of the mean (slow) -> 17 buffers
    port balance pass 1: -30.5 to +26.0 ps -> 1 buffer
    port balance pass 2: -28.7 to +26.0 ps, no buffer (sign-off window 47.15 ps)
    clock repair: no leaf over 52 ps, no tree net over 80 ps
    repair_design: 2 data nets over 95 ps buffered
    routing: wires of 1,440 changed nets destroyed, 1,417 new nets; 0 violations

Its routing ran through without a DRT-1231 stop and ended clean, where the
same stage on the previous build's partition views stopped once and left
316 violations: the router's result turns on the set of changed nets.

Last repair on the routed top (6_4_last), first run, on the extraction of
6_4_eco's database (6_4_last_extract.spef)::

    0 violations in reports/6_4_eco.drc on 0 nets
    before the last repair (extracted): setup -8.45 ps, TNS -8.45 ps; hold +5.71 ps
    RSZ: 4 slew violations; 3 setup endpoints; 34 hold endpoints (under the 10 ps margin)
    after the last repair (placement estimates on the changed nets): setup +5.99 ps,
        TNS 0; hold +10.00 ps
    66 cells added or resized, 48,917 unchanged cells locked
    wires destroyed on 106 changed nets, 39 new nets

Its detailed routing (from 01:37 on 12 threads) ended the initial pass
with 392 violations at 22 min 15 s (peak 24.0 GB) and was in its first
optimization pass at 02:00. It ended at 02:25 with 0 violations in
``reports/6_4_last.drc`` and wrote 6_4_last.odb; fill, the final stage,
GDS and the top's sign-off run had not run when this record was written.

The own checks on the partition's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift-band_engine four-state-band_engine SIMS_THREADS=2`` and
the partition's half of ``make rev-b-margin`` (the same command as its
first recipe line, by hand, since the top's database did not exist yet),
beside the top's stages::

    band_engine chain 0: 2963 flops, 3011 bits out inverted as expected
    band_engine chain 1: 2963 flops, 3011 bits out inverted as expected
    band_engine chain 2: 2963 flops, 3011 bits out inverted as expected
    band_engine chain 3: 2961 flops, 3009 bits out inverted as expected
    SCAN SHIFT PASS
    FOUR STATE PASS
    instances 82822, rev B budget 3312 (4.0%)
    hold WNS at fast: rev A 8.6 ps (0 endpoints below 0), rev B 3.6 ps (0 endpoints below 0)
    slew misses at 90 ps: 4
    repairs needed (one cell each, at least): 4 of 3312 allowed
    REV B MARGIN PASS

``make measure``, ``make flat-timing``, the top's scan shift and four-state
runs and the top's half of the rev B margin need the top's final database
and were not run on this build.

Open and weak points
~~~~~~~~~~~~~~~~~~~~

- The top of this build has no final database, GDS or sign-off run yet;
  6_4_last, fill, the final stage and GDS remain, then the top's sign-off
  run, the own checks and the flat timing.
- ``make signoff`` was not run in one piece. Its script now runs the
  partition's sign-off beside the top's repair stages and the top's beside
  the own checks (6bf53d4); that arrangement has not been timed in a whole
  run. On this build the stages alone took from 20:33 to past 01:50 with
  the top's last stage still routing.
- ``flow/rtsa/eco_last.tcl`` repeats the parsing of the router's report in
  ``flow/band_engine/route_fix.tcl`` and the legalize-and-route block of
  ``flow/rtsa/eco.tcl``; a shared procedure in ``flow/common/eco.tcl``
  would change the stamps of every repair stage of both levels, so it waits
  for a build that changes them anyway. ``flow/band_engine/clock_fix.tcl``
  repeats the legalize-and-route block of the partition's last repair round
  for the same reason.
- DRT-1231 stops (a scan flop's SE pin without an access point) cost a
  whole detailed route each: two in 7_9_eco on every build so far.
- The top's 6_4_route took 60 minutes here against 43 on the previous
  build, with the partition's stages and a CI run on the same cores; its
  result (0 violations) is the same.
