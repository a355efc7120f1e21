Both levels built from an empty build folder with the mended top RTL
=====================================================================

The build folder was lost with the machine, and the top's RTL changed for
two faults, so both levels were built again from an empty ``build/``:

- ``rtl/top/rtsa_frame.sv`` (1ebf73a): a band is quiet for table writes once
  its enable has been 0 for more than 768 cycles, or since the core reset.
  Two frame starts of any kind let a correction write through while the last
  shown frame's lines were still leaving, when restarts put both starts
  within 8 cycles of the enable's fall.
- ``rtl/top/rtsa.sv``, ``rtsa_reset.sv`` (136b8c5): the spectrogram unit is
  held in reset six edges past ``core_reset_n``. With ``rst_n`` low for three
  edges it left reset before the partitions entered theirs and sent 256 lines
  from band 0's pre-reset pipeline with no strobe.
- ``flow/rtsa/scan_chains.tcl`` with ``scan_groups.tcl`` (2eb3be4): the
  partition chains are dealt into the 15 ``clk`` chains at any band count.
  Six bands give the same grouping as before (9 pairs, 6 single chains with
  the top's flops); eight bands would give 2 groups of three and 13 pairs.
- ``constraints/*_shift.sdc`` (a58ebda, then the crossing bound below) time
  ``scan_en`` in shift mode. ``rtsa_func.sdc`` gives the enable a minimum of
  0 on both clocks for the flow's hold repair with ``scan_en`` free, and
  ``flow/band_engine/views.tcl`` (77ac8fb) keeps its arcs in the partition's
  timing view.
- ``flow/rtsa/global_place.tcl`` (4abad1f) removes every synthesis buffer
  outright (1,767 here) and sorts the moved credit cells by name.

The partition's RTL, flow and functional SDC did not change. The stages ran
as one ``make -j2 route-band_engine views-band_engine route-rtsa`` at
``THREADS=8`` and ``ROUTE_THREADS=12`` on 15 cores and 47 GB, the detailed
routes taking turns on the route lock.

Partition
---------

Times are the database's write time on 23 December (UTC); synthesis started
at 19:48.

=================  =====  ==============================================================
stage              done   result
=================  =====  ==============================================================
1_synth            19:51  as on the third build
5_4_place          19:58
6_2_repair         20:02
7_2_route          20:30  0 violations
7_3_eco            20:35  setup -12.06 ps, hold -4.92 ps before; +5.14 ps and +10.00 ps
                          after (estimates), as on the third build
7_5_route          21:12  0 violations
7_7_eco            21:46  setup -14.30 ps, hold -8.21 ps before; +5.16 ps and +10.00 ps
                          after
7_9_eco            23:38  setup -26.40 ps, hold -12.72 ps before; +7.89 ps and +10.01 ps
                          after; two DRT-1231 restarts (``product[21]``,
                          ``first_rows[0][11]``) and 146 violations, as on the third build
7_10_fix           23:54  the same 77 nets routed again: 0 violations
7_11_clock         00:10  3 clock nets changed and routed again: 0 violations
final, GDS, views  00:16
=================  =====  ==============================================================

Every figure that the stages print repeated the third build's
(``runs/clock_leaf_and_last_repair.rst``) exactly.

Partition sign-off run
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/band_engine.toml -j 4 --record`` on the final database,
00:16 to 00:44 beside the top's first repair round::

    PASS  slack        36 of 36 items passed, 436 s
    PASS  clocks       10 of 10 items passed, 835 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  drc          3 of 3 items passed, 1418 s
            note: the deck ran on 61 of the die's 304 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1535 s
    figures: ... power_mw=110.15 period_ns=0.943 setup_slack_ns=0.008522
             hold_slack_ns=0.008646 timed_endpoints=60755 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS band_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``scan_en`` free in shift mode the timed endpoints rose from 48,904 to
60,755 and the exceptions fell from 2 to 1 (the case analysis). The shift
mode's worst setup is now an enable path, ``scan_en`` to
``u_fft/u_twiddle3/...first_rows[0][4]/SE``, +3.18 ns against the 6 ns
budget at SS. Its worst hold, +8.6 ps at FF and +11.4 ps at SS, is on data
and chain paths as before. The partition's timing view now carries the
enable's arcs (hold 173 to 183 ps, setup 313 to 336 ps at the slow corner).

Top
---

=================  =====  ==============================================================
stage              done   result
=================  =====  ==============================================================
1_synth            20:44  started after the partition's placed views
5_2_chains         20:54  24 partition chains on 15 clk chains: 9 pairs (5,924 to 5,926
                          flops), 6 with a run of 1,102 to 1,108 top flops (4,065 to 4,071);
                          the hclk chain 93 flops
5_4_place          20:58  35,385 cells
6_2_repair         21:05  setup +1.67 ps, hold +6.82 ps with the tree views (2,223 hold
                          buffers in two calls)
6_3_grt            21:20  no overflow; setup -77.15 ps and hold -12.81 ps before the repair
                          on the global routes, -2.63 ps and +7.25 ps after
6_4_route          22:47  0 violations (58 min 55 s, peak 20.0 GB)
=================  =====  ==============================================================

First repair round on the routed top, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

6_4_eco started at 00:16 on the partition's final views. Its port register
balance ran with ``scan_en`` free, and with the enable's new input delay in
the functional SDC it took every scan flop for a port register::

    == 6771 port registers
    == port balance pass 0: port registers -52.9 to 56.5 ps from the mean (slow), 35 buffers
    == port balance pass 3: port registers -30.0 to 54.8 ps from the mean (slow), 0 buffers

The third build's round counted 420 and ended at -29.6 to +24.8 ps. The
balance aimed at a set and a mean that sign-off's functional mode does not
use, and left registers outside its 47.15 ps window. The round was stopped
in its detailed route, and ``flow/rtsa/eco.tcl`` now frees ``scan_en`` after
the balance (844a675). Before its repair the round read
setup -13.64 ps and hold -35.74 ps on the extraction (third build: -12.36 ps
and -29.14 ps); the hold figure includes the enable's paths for the first
time. The round was started again at 00:46, and its balance then counted
the functional mode's port registers::

    == 420 port registers
    == port balance pass 0: port registers -47.5 to 27.3 ps from the mean (slow), 16 buffers
    == port balance pass 3: port registers -29.6 to 26.7 ps from the mean (slow), 0 buffers

It went on with 145 buffers from repair_design and 1,063 hold buffers, and
was routing at the time of this record.

Scan enable across the clocks
-----------------------------

The first form of the top's shift SDC cut the ``clk``-referenced enable from
the ``hclk`` flops, and the reverse, with false paths. CI's early run on the
placed top failed its constrained check::

    FAIL  constrained  11 of 12 items passed, 46 s
            fail crossings/shift: clk to hclk: no bound on the paths to
            u_ahb/ahb_hrdata[0]$_SDFFE_PN0P_/SE, ... and 91 more; hclk to clk: no bound
            on the paths to g_seam[0].u_seam/a_im[0]$_DFF_P_/SE, ... and 6670 more

The two false paths became ``set_max_delay 10000 -ignore_clock_latency``
through ``scan_en`` (one shift period, since the 2 ns budget alone exceeds
the 943 ps crossing bound), with hold left out as for every crossing. The
early run on the same database then passed (constrained 12 of 12).

Open and weak points
~~~~~~~~~~~~~~~~~~~~

- The top's repair rounds on the routed top (6_4_eco, again from 00:46, and
  6_4_last), fill, the final database, GDS and its sign-off run had not run
  when this record was written; nor had the project's own checks on the new
  top (measure, flat timing, scan shift, four-state, rev B margin). Its
  power and ir on the new locked limits wait for that run.
- The eight-band grouping was run in tclsh on 32 segments, not on an
  eight-band layout.
- The top's exact quiet limit cannot be probed by the bench at its clock
  ratio (4,000 ps against 943 ps): the bench refuses writes 767 or 768 cycles
  after the enable's fall and accepts them at 772 or 773, so an RTL limit
  from 769 to 772 would pass.

Second build from an empty folder
---------------------------------

The build folder was lost again with the machine, so both levels were built
once more from an empty ``build/`` on 24 December, with the same command,
threads and route threads. The first attempt stopped in the partition's
synthesis: the stock flow names ``1_2_yosys.v`` and ``1_2_yosys.sdc`` as two
targets of one rule, so under ``make -j2`` it started Yosys twice on the same
files, and ``mem_dump.py`` read a half-written ``mem.json``::

    json.decoder.JSONDecodeError: Expecting value: line 1 column 1 (char 0)
    make[1]: *** [Makefile:279: .../1_2_yosys.sdc] Error 2

Both synthesis rules now call the stock step with ``-j1`` (d01192a). The
second attempt started at 01:59 (UTC).

=================  =====  ==============================================================
partition stage    done   result
=================  =====  ==============================================================
5_4_place          02:06
7_2_route          02:33
7_3_eco            02:38  setup -12.06 ps, hold -4.92 ps before; +5.14 ps and +10.00 ps
                          after (estimates)
7_5_route          03:46  after the top's detailed route on the route lock
7_7_eco            04:13  setup -14.30 ps, hold -8.21 ps before; +5.16 ps and +10.00 ps
                          after (estimates), one DRT-1231 restart
7_9_eco            04:55  setup -26.40 ps, hold -12.72 ps before; +7.89 ps and +10.01 ps
                          after; two DRT-1231 restarts
                          (``product[21]``, ``first_rows[0][11]``), 146 violations
7_10_fix           05:08  the same 77 nets routed again
7_11_clock         05:24
final, GDS, views  05:26
=================  =====  ==============================================================

Every figure that the partition's stages print repeated the first build
with the mended top RTL, so the partition's sign-off run above stands for
this database too; it was not run again.

=================  =====  ==============================================================
top stage          done   result
=================  =====  ==============================================================
1_synth            02:07
5_2_chains         02:15  the same grouping: 9 pairs of 5,924 to 5,926 flops, 6 chains
                          with 1,102 to 1,108 top flops, the hclk chain 93 flops
5_4_place          02:18
6_3_grt            02:35  setup -77.15 ps and hold -12.81 ps before the repair on the
                          global routes, -2.55 ps and +7.25 ps after
6_4_route          03:26  0 violations (48 min 48 s, peak 19.8 GB)
6_4_eco            06:26  started 05:26 on the partition's final views; setup -16.28 ps,
                          hold -35.02 ps before; 420 port registers balanced to -29.9 to
                          +26.3 ps of the mean with 20 buffers, 9 slew buffers, 132 buffers
                          from the design repair and 1,060 hold buffers; routed to 0
                          violations (53 min 42 s, peak 25.4 GB)
6_4_last           routing on the extraction of 6_4_eco: setup +2.09 ps, hold -8.71 ps before;
                          9 slew buffers and 45 hold buffers; +5.55 ps and +10.01 ps after
                          (estimates on the changed nets)
=================  =====  ==============================================================

The top's placement repeated the first build with the mended RTL (35,385
cells, the same chains), but its tree repair ended at setup +1.73 ps
against +1.67 ps and the repair on the global routes at -2.55 ps against
-2.63 ps. The difference was not traced. The top's last
repair round (6_4_last) started at 06:27 and was in its detailed route when
this record was written, so fill, the final database, GDS, the top's
sign-off run and its own checks were not reached.

Own checks on this build
~~~~~~~~~~~~~~~~~~~~~~~~

Run beside the top's first repair round, with ``SIMS_THREADS=2``::

    make four-state-band_engine four-state-rtsa four-state-fabric-reset scan-shift-band_engine

=============================  ======================================================
check                          result
=============================  ======================================================
four-state, partition (idle)   FOUR STATE PASS, 41 s
four-state, top (idle)         FOUR STATE PASS on the mended RTL, 394 s
four-state, top (fabric reset) FOUR STATE PASS on the mended RTL, 328 s
scan shift, partition          SCAN SHIFT PASS: 4 chains of 2,961 to 2,963 flops on
                               the final database, 86 s
=============================  ======================================================

The top's scan shift, measure, flat timing and rev B margin need the top's
final database and were not run.

End of the second build, and the top's sign-off run
----------------------------------------------------

The build folder survived into the next session (24 December, from 08:26
UTC). ``make route-rtsa THREADS=8 ROUTE_THREADS=12`` found every input's
content unchanged and ran the top's last repair round again from its start,
then fill, the final database and GDS:

=================  =====  ==============================================================
top stage          done   result
=================  =====  ==============================================================
6_4_last           09:23  9 slew and 45 hold buffers, 56 cells added or resized; detailed
                          route passes 522, 143, 143, 0 violations
6_5_fill, final    09:24  316,944 filler and decap cells; 304 cells renamed that shared a
                          net's name; GDS
=================  =====  ==============================================================

The flow's report on the final database (``build/rtsa/logs/report_6_final.log``)::

    top cells 49332 (buffers and inverters 27456, SLVT 2.3%), cell area 7039.4 um2
    setup WNS -0.3 ps, TNS -0.3 ps (slow); hold WNS 10.0 ps (fast), 23.9 ps (slow)
    data pins above 90 ps of slew (any corner) 1, worst 93.3 ps (u_distribute/common_q[48]$_DFF_P_/D)
    clk slow: 6639 registers, insertion delay mean 837.2 ps, min 791.2, max 893.6, skew 102.4 ps
    clk slow: 326 port registers, farthest 30.3 ps from the mean
    clock-pin slew at typical: worst 50.2 ps
          -0.3  scan_in[0] -> u_band5/scan_in[0]

The flow's report times the functional SDC, in which the chain ports carry
the nominal 100 ps budget; the sign-off run below passes slack on the same
database.

Top sign-off run
~~~~~~~~~~~~~~~~

``signoff run signoff/rtsa.toml -j 10 --record``, 10:00 to 11:06, with the
partition's run (``-j 4``, 10:30 to 11:04) beside it::

    PASS  slack        30 of 30 items passed, 273 s
    PASS  constrained  19 of 19 items passed, 558 s
    PASS  clocks       16 of 16 items passed, 558 s
    FAIL  power        4 of 5 items passed, 561 s
            fail pending/*: nothing fails under the pending row rtsa:power: remove the row
    FAIL  ir           2 of 3 items passed, 1187 s
            fail pending/*: nothing fails under the pending row rtsa:ir: remove the row
    PASS  routing      5 of 5 items passed, 1616 s
    PASS  mutants      2 of 2 items passed, 1664 s
    FAIL  rtl          5 of 6 items passed, 1676 s
            fail registers: 22 of 7025 registers' next states differ from the RTL:
            u_frame.idle_cycles[1][0], u_frame.idle_cycles[1][1], ... and 17 more
            note: 10 registers of the final netlist have no partner: u_frame.idle_cycles[0][10], ...
    PASS  drc          3 of 3 items passed, 3938 s
            note: the deck ran on 729 of the die's 3645 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail band_engine: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... cell_area_um2=7039.4 power_mw=25.99 setup_slack_ns=0.003876
             hold_slack_ns=0.010014 timed_endpoints=36775 exceptions=15
    SIGNOFF FAIL rtsa (not signed off): 25 passed; failed: rtl, power, ir, levels

- power and ir ran on the locked limits without the SRAM table for the
  first time, and every item but the pending row passed; the rows
  ``rtsa:power`` and ``rtsa:ir`` are removed.
- levels needs the partition's own run to say PASS on the same GDS; that
  run had emptied its folder and was still running when the top's run
  reached levels. The partition's run then ended SIGNOFF PASS, 28 checks,
  with the figures of the first mended build (setup +8.5 ps, hold +8.6 ps,
  power 110.15 mW, 60,755 timed endpoints), now on this build's database.
- rtl: the frame unit kept its six quiet counts as an array. Synthesis took
  it for a memory (``opt_mem_widen``), joined its words in pairs and named
  the flip-flops ``idle_cycles[0..2][0..19]``, so the RTL's
  ``idle_cycles[1][*]`` and ``[2][*]`` were paired with bits of other bands.
  Each band's count is now a register of its own ``g_quiet`` block
  (939975a), whose name survives synthesis (``g_quiet[i].idle_cycles``);
  the logic is unchanged. With that RTL, ``signoff run signoff/rtsa.toml
  --only bench,coverage,mutants`` passed (bench 10 of 10, coverage 4 of 4,
  mutants 2 of 2).

The top was started again from synthesis on 939975a at 11:07 (the
partition is unchanged): 5_4_place 11:18, 6_3_grt 11:40, 6_4_route 12:34,
6_4_eco 13:27, and was in its last repair round when this record was
written. No sign-off run has judged that layout.

Own checks on the second build's final top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ========================================================
check                       result
==========================  ========================================================
scan shift, top             SCAN SHIFT PASS, 16 chains (4,065 to 5,926 flops and the
                            93-flop hclk chain), 282 s
SLVT share                  top 2.3%, partition 1.4%, flat 1.5% (limit 35%)
clock (project's measure)   top insertion 837.1 ps, skew 160.0 ps over both levels
IR (project's script)       top VDD 0.74%, VSS 0.73%; with the partition's share 1.30%
                            and 1.33% (limit 3.0%); estimate
flat timing                 slow corner: setup +3.9 ps flat (top alone +3.9 ps,
                            partition alone +8.5 ps), PASS; hold flat -54.3 ps (top
                            alone +23.9 ps, partition alone +11.4 ps). Fast corner:
                            hold flat **-33.5 ps** (top alone +10.0 ps, partition
                            alone +8.6 ps), FAIL. The worst flat hold paths were not
                            read on this build; on the third build they were input
                            ports whose budgets count from a register that the flat
                            netlist moves
==========================  ========================================================

The first ``make measure`` stopped at its IR step, which needs the
partition's sign-off report and ran before that run had written it; the IR
step was run again after it. ``make rev-b-margin`` was not run on this
build.

Correction: the second build's power and ir
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second build's top run passed power and ir only because the partition's
own run, beside it, had emptied ``build/signoff/band_engine`` and had not yet
written its power: power noted "the power of band_engine is only what
Liberty and power.macro_mw state, if anything", and each copy counted with
no current. The run below counts each copy with the 110.1 mW of the
partition's run, and ir then fails. The row ``rtsa:ir`` is back in
``signoff/pending``; ``rtsa:power`` stays removed, since power passes with
the copies counted.

The top built again at 939975a
------------------------------

``make route-rtsa THREADS=8 ROUTE_THREADS=12`` from the top's synthesis,
after the frame unit's change; the partition's databases and views are the
second build's.

=================  =====  ==============================================================
top stage          done   result
=================  =====  ==============================================================
1_synth            11:07  quiet counts named ``u_frame/g_quiet[i].idle_cycles``
5_4_place          11:18  36,701 cells
6_3_grt            11:40  setup -1.72 ps, hold +6.92 ps after the repair on the global
                          routes
6_4_route          12:34  0 violations (52 min 54 s, peak 19.0 GB)
6_4_eco            13:27  setup -5.95 ps, hold -37.18 ps before; 420 port registers
                          balanced to -29.0 to +29.6 ps with 24 buffers; the tree repair
                          split ``clknet_leaf_8_clk`` (one sink to ``clkbuf_split_4``);
                          116 buffers from the design repair, 131 hold buffers; routed to
                          0 violations
6_4_last           14:17  setup -10.47 ps, hold -9.34 ps before; 92 cells added or
                          resized; +7.02 ps and +10.00 ps after (estimates); routed to 0
                          violations
final, GDS         14:18  51,117 cells at the top, cell area 7,207.8 um2
=================  =====  ==============================================================

The flow's report on the final database: setup +7.0 ps (slow), hold +1.6 ps
at the fast corner on ``frame_strobe`` to ``u_frame/strobe_q`` (27 endpoints
under 10 ps), clock-pin slew 37.7 ps at TT, port registers at most 30.0 ps
from the mean, and one slew violation, the input of ``clkbuf_split_4``.

Top sign-off run
~~~~~~~~~~~~~~~~

``signoff run signoff/rtsa.toml -j 10 --record``, from 14:26, after the
partition's run had written its report::

    PASS  equiv        6 of 6 items passed, 82 s
    FAIL  electrical   7 of 13 items passed, 194 s
            fail slew/func/SS: 1 pins over; worst clkbuf_split_4/A 0.1279 ns (at most 0.12)
            (and the same pin at TT and FF, in both modes)
    PASS  slack        30 of 30 items passed, 200 s
    PASS  power        4 of 4 items passed, 586 s
            note: each band_engine counts with the 110.1 mW of its own run
    PASS  rtl          7 of 7 items passed, 819 s
    PASS  lvs          7 of 7 items passed, 1218 s
    FAIL  ir           0 of 2 items passed, 1237 s
            fail drop/VDD: 3.1849 % (at most 2), 22.3 mV at u_band1 (201.972, 306.549)
            fail drop/VSS: 3.6279 % (at most 2), 25.4 mV at u_band5 (593.892, 49.203)
    PASS  mutants      2 of 2 items passed, 1418 s
    PASS  routing      5 of 5 items passed, 1865 s
    PASS  drc          3 of 3 items passed, 5254 s
            note: the deck ran on 729 of the die's 3645 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=7207.8 power_mw=687.06 setup_slack_ns=0.007031
             hold_slack_ns=0.007625 timed_endpoints=36775
    SIGNOFF FAIL rtsa (not signed off): 27 passed; failed: ir, electrical

- rtl passes with the quiet counts named as in the RTL.
- electrical: the tree repair of 6_4_eco left its split buffer beside the far
  sink, on the same input net as the leaf buffer, and timed it on placement
  estimates; routed, the input wire from ``clkbuf_1_0__f_clk`` (BUFx12) read
  127.9 ps. A dry run of the last repair stage that sized the driver up to
  BUFx24 read 125.4 ps, so the wire sets it. ``flow/rtsa/eco_last.tcl`` now
  moves each clock buffer whose input is over 110 ps on the extraction
  halfway to its driver (``clkbuf_split_4`` from (395.9, 293.8) to
  (422.1, 219.8) in its dry run) and routes its nets again. The stage was
  running again from 14:53 when this record was written.
- ir: the solver puts each copy's current on one node per strap at the
  copy's centre (``runs/rtsa_ir_study.rst``), which reads 3.18% and 3.63%; the
  project's script, which spreads that current along the straps, reads 0.75%
  (VDD) and 0.69% (VSS) at the top, 1.31% and 1.29% with the partition's share
  (estimate). The row ``rtsa:ir`` names it as a limit of the tool.

Own checks on this top, beside its sign-off run:

==========================  ========================================================
check                       result
==========================  ========================================================
scan shift, top             SCAN SHIFT PASS, 334 s
SLVT share                  top 2.1%, partition 1.4%, flat 1.5%
clock (project's measure)   top insertion 845.7 ps, skew 159.7 ps over both levels
IR (project's script)       0.75% / 0.69% at the top; 1.31% / 1.29% with the
                            partition's share (limit 3.0%); estimate
flat timing                 slow: setup +7.0 ps flat, PASS; hold flat -48.6 ps (top
                            alone +22.7 ps). Fast: hold flat **-26.9 ps** (top alone
                            +7.6 ps, partition alone +8.6 ps), FAIL; paths not read
==========================  ========================================================

``make rev-b-margin`` and the top's four-state simulations were not run on
this top.

The last repair stage with the clock buffer move, and the top's sign-off run
----------------------------------------------------------------------------

``make route-rtsa THREADS=8 ROUTE_THREADS=12`` at 4bcb400 ran the top's last
repair stage again on the same 6_4_eco database, then fill, the final
database and GDS. The session ended while the GDS was being written; the
next session found a GDS cut short at 49.9 MB (klayout: unexpected end of
file in ``band_engine``), which make took as up to date because it was newer
than its database. It was removed by hand and written again (17:09, 212.7
MB). Both GDS rules now write to ``6_final.part.gds`` and rename it at the
end, so that a run stopped while writing leaves no GDS behind.

=================  =====  ==============================================================
top stage          done   result
=================  =====  ==============================================================
6_4_last           16:12  ``clkbuf_split_4`` (127.9 ps at its input on the extraction)
                          moved from (395.9, 293.8) to (422.1, 219.8), halfway to
                          ``clkbuf_1_0__f_clk/Y``; setup -10.47 ps and hold -9.34 ps
                          before, +7.02 ps and +10.00 ps after (placement estimates on
                          the changed nets); 93 cells added or resized, 113 nets' wires
                          destroyed; detailed route 370, 142, 139, 1, 0 violations
                          (1 h 14 min, peak 24.7 GB); 0 antenna violations
6_5_fill, final    16:13  51,117 cells at the top, cell area 7,207.8 um2
GDS                17:09  written again after the cut-short file was removed
=================  =====  ==============================================================

The flow's report on the final database (``build/rtsa/logs/report_6_final.log``)::

    top cells 51117 (buffers and inverters 28085, SLVT 2.1%), cell area 7207.8 um2
    setup WNS 7.0 ps, TNS 0.0 ps (slow); hold WNS 1.6 ps (fast), 16.8 ps (slow)
    slew violations 1, capacitance violations 0
    data pins above 90 ps of slew (any corner) 0, worst 89.8 ps (wire7839/A)
    clk slow: 6639 registers, insertion delay mean 845.8 ps, min 793.3, max 894.3, skew 101.0 ps
    clk slow: 326 port registers, farthest 30.0 ps from the mean (g_seam[1].u_seam/a_im[18]$_DFF_P_)
    clock-pin slew at typical: worst 37.7 ps (u_registers/table_weight[341]$_DFF_P_/CLK)
           1.6  frame_strobe -> u_frame/strobe_q$_SDFF_PN0_/D

The report's one slew violation (counted against the Liberty and SDC
limits with the three corners loaded) was not found again: a session that
read the same database, SDC and SPEF counted 0 and
``report_check_types -max_slew -violators`` listed no pin at any corner.
Sign-off's electrical check below passes every corner in both modes.

Top sign-off run
~~~~~~~~~~~~~~~~

``signoff run signoff/rtsa.toml -j 10 --record``, 17:10 to 18:22, with the
partition's report of the 10:30 run (SIGNOFF PASS on the same partition
database) in place and no partition run beside it::

    PASS  bench        10 of 10 items passed, 130 s
    PASS  coverage     4 of 4 items passed, 163 s
    PASS  electrical   13 of 13 items passed, 218 s
            slew/func/SS: 0 pins over; worst wire7839/A 0.08979 ns (at most 0.12)
    PASS  slack        30 of 30 items passed, 224 s
    PASS  power        4 of 4 items passed, 348 s
            total: 687.1 mW on the run test=workload, mode func, corner TT
            note: each band_engine counts with the 110.1 mW of its own run
    PASS  clocks       16 of 16 items passed, 640 s
            slew/func/TT: 37.744 ps (at most 60); port_skew/func/SS/clk 0.030033 ns
            (at most 0.04715)
    PASS  rtl          7 of 7 items passed, 799 s
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.1849 % (at most 2), 22.3 mV at u_band1 [open: tool: ...]
            fail drop/VSS: 3.6279 % (at most 2), 25.4 mV at u_band5 [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1323 s
    PASS  mutants      2 of 2 items passed, 1550 s
            all: 28 of 30 caught (2 others proved equivalent); control: 17 of 20
    PASS  routing      5 of 5 items passed, 1913 s
    PASS  drc          3 of 3 items passed, 4279 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: setup_slack_ns=0.007031 hold_slack_ns=0.007625 power_mw=687.06
             cell_area_um2=7207.8 placed_cells=51117 timed_endpoints=36775
             clock_skew_ns=0.101668 all_levels_cells=437545
    SIGNOFF OPEN rtsa (not signed off): 28 passed; open: ir; not applicable:
    frozen, antenna, rebuilt, faults, record

(lock, size, structure, equiv, design, placement, parasitics, corners,
crossings, grid, gatesim, constrained, exceptions, macros and sdc pass too;
the full list is in ``build/signoff/rtsa/report.json`` of the run and in
``runs/signoff.csv``.)

- electrical now passes: the moved buffer's input is no longer among the
  worst pins, and the worst data pin is ``wire7839/A`` at 89.8 ps (SS).
- slack per corner: setup +7.0 ps (SS), +135.3 ps (TT), +189.7 ps (FF); hold
  +22.7 ps (SS), +13.2 ps (TT), +7.6 ps (FF), the same in both modes; shift
  setup +241.9 ps (SS).
- ir is the only failing check, and only under the pending row ``rtsa:ir``:
  the solver puts each copy's current on one node per strap at the copy's
  centre (``runs/rtsa_ir_study.rst``), and reads the same 3.18% and 3.63% as
  on the database before the move.
- mutants: the draw on this RTL has five survivors, #6 and #30 of the 30,
  #90, #92 and #93 of the 20 control mutants; #93 (the reset of
  ``chain_out_valid`` dropped in ``u_band3.u_persist``, ``band_persist.sv:294``)
  is new to the top's list. Reasoning from the RTL, not a proof run: the
  register differs from the unmutated one only while ``reset_n`` is low,
  since out of reset both compute ``track_valid[TRACK-1] | chain_in_valid``
  from the same state, and no other register reads it. Its only reader is
  band 4's ``chain_in_valid``, which feeds band 4's own ``chain_out_valid``,
  and that register is held at 0 by band 4's reset, which arrives in the
  same cycles as band 3's (one distribution stage per band, all of equal
  depth). The partition's bench, which drives the chain input itself,
  catches it.

Own checks on this database, beside the sign-off run (17:10 to 18:05, two
threads each):

==========================  ========================================================
check                       result
==========================  ========================================================
SLVT share                  top 2.1%, partition 1.4%, flat 1.5%
utilization                 top 66.3% of the L-shaped core with the partitions,
                            7.8% outside them; partition 59.5%
clock (project's measure)   top insertion 845.7 ps, skew 160.4 ps over both levels
IR (project's script)       0.75% VDD / 0.69% VSS at the top; 1.31% / 1.29% with the
                            partition's 0.56% / 0.60% (limit 3.0%); estimate
flat timing, slow           setup +7.0 ps flat, PASS; hold flat -57.3 ps on the input
                            port ``scan_in[11]`` (top alone +22.7 ps); inside the
                            partition +11.4 ps; across the boundary +6.9 ps (band 5's
                            ``psd_code[14]`` to ``lane_captured[5][14]``)
flat timing, fast           hold flat **-33.6 ps** (TNS -2,325.7 ps) on the input
                            port ``frame_strobe``, FAIL; top alone +7.6 ps, inside
                            the partition +8.6 ps, across the boundary +2.0 ps (band
                            0's ``psd_code[7]`` to ``lane_captured[0][7]``)
scan shift, top             SCAN SHIFT PASS: 16 chains of 93 to 5,926 flops, 326 s
rev B margin                partition: hold +3.6 ps at 10 ps, 4 slew misses at 90 ps,
                            4 of 3,312 repairs; top: hold +2.6 ps at 10 ps, 0 slew
                            misses, 0 of 2,044; REV B MARGIN PASS at both levels
four-state, top (idle)      FOUR STATE PASS, 448 s
layout picture              ``runs/img/rtsa_mended_final.png``
==========================  ========================================================

The flat run's misses are on input ports only: the port budgets count from
the register nearest the mean clock arrival, and the flat netlist takes the
partitions' registers into that mean (as on the third build). The crossing
from band 5 to the top that missed hold by 0.5 ps flat at SS on the third
build now passes by 6.9 ps; with rev B's 10 ps uncertainty the fast
corner's crossing (+2.0 ps at 5 ps) would read about -3.0 ps, which the
hierarchical rev B margin above leaves out.
