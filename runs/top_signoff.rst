Top sign-off on the third build, and a make signoff run from a clean checkout
=============================================================================

This record follows ``runs/clock_leaf_and_last_repair.rst``. It holds the
top's fill, final stage and GDS on the third build from empty, the top's
sign-off runs on that final database, the project's own checks on both
final databases, and a run of ``make signoff`` from a clean checkout that
was stopped after an hour. Every run here used the committed flow of
bff2fba at ``THREADS=8`` and ``ROUTE_THREADS=12``, on 15 cores and 47 GB.

Fill, final stage and GDS
-------------------------

``make build/rtsa/final/6_final.gds build/rtsa/reports/6_final.txt`` went on
after 6_4_last (02:25 UTC, 23 December): fill 02:26, the final database, DEF,
SPEF, netlist and GDS 02:26, the final report 02:28. Excerpt of
``build/rtsa/reports/6_final.txt`` (extracted parasitics, three corners)::

    top cells 48983 (buffers and inverters 27336, SLVT 2.1%), cell area 6995.1 um2
    setup WNS 5.9 ps, TNS 0.0 ps (slow); hold WNS 6.4 ps (fast), -5.6 ps (slow)
    hold endpoints under 10 ps of slack at fast: 4
    slew violations 0, capacitance violations 0
    data pins above 90 ps of slew (any corner) 0, worst 89.9 ps (wire5104/A)
    clk slow: 6585 registers, insertion delay mean 844.7 ps, min 797.3, max 892.3, skew 95.0 ps
    clk slow: 326 port registers, farthest 28.8 ps from the mean
    hclk slow: 88 port registers, farthest 2.7 ps from the mean
    u_band0/clk .. u_band5/clk arrival 371.3 to 396.7 ps (slow, late rise)
    clock-pin slew at typical: worst 43.0 ps (u_spectrogram/sgram_data[68]$_DFF_P_/CLK)
    global route overflow (last table of 6_3_grt.log): 0
    worst setup path at slow: +5.9 ps, g_seam[2].u_seam/real_turn -> g_seam[2].u_seam/product_sum[5]
    worst hold path at fast: +6.4 ps, scan_in[12] -> g_seam[2].u_seam/u_wait/stage[0][159] (SI)

The hold figure at the slow corner (-5.6 ps) is the flow report's own
reading, with the SDC's 5 ps hold uncertainty, in one session with all
three corners and the partition's three views loaded. Sign-off below, one
corner at a time, reads +15.7 ps at SS. The path behind the flow's figure
was not printed and the 21 ps gap was not traced; the flat run reads -0.5 ps
at SS on the worst crossing (below).

.. image:: img/rtsa_third_build.png

The picture is the final DEF of the top (``scripts/layout_image.py``, M7 to
M9 hidden so that the cells and lower routing show); the partitions are the
six outlined blocks.

Top sign-off runs
-----------------

Four runs of ``signoff run signoff/rtsa.toml`` on this final database:

1. 03:01 to 03:17 UTC, ``-j 4``: every check that had reported by then
   passed except slack and electrical, which failed only with "nothing fails
   under the pending row rtsa:slack: remove the row" and the same for
   rtsa:electrical. ``signoff run signoff/rtsa.toml --only levels --out``
   (a folder of its own) then failed the same way on rtsa:levels: the
   partition's SIGNOFF PASS run on the same GDS and RTL now stands. The run
   was stopped and the three rows were taken off ``signoff/pending``.
2. 03:18, ``-j 4``: killed at 03:31 by the kernel's out-of-memory killer
   (the sign-off process held 12 GB) while the clean-checkout ``make
   signoff`` below ran its first detailed route (26.5 GB) beside it.
3. 03:42, ``-j 2``: killed the same way at 03:46 (15 GB). Both were started
   with an ``oom_score_adj`` of 1000, so the router was spared.
4. 04:02 ``-j 10 --record``, alone on the machine apart from the own
   checks.

Its summary lines (``signoff run`` log, 04:02 to 05:06)::

    PASS  lock, size, structure, design, equiv, bench, placement, coverage,
          crossings, parasitics, electrical (13 of 13), slack (30 of 30),
          corners, gatesim, grid, constrained, clocks (16 of 16), exceptions,
          sdc, macros, rtl, lvs, routing, mutants, drc (3 of 3, 3,808 s),
          levels, goals
    OPEN  power        0 of 1 items passed
          error run: power.macro_mw: fakeram_256x64 must be a macro of the
          layout, with a power above zero
    OPEN  ir           0 of 1 items passed (the same error)
    N/A   frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.005886 hold_slack_ns=0.009943 cell_area_um2=6995.1
             wire_length_um=5.2863e+05 timed_endpoints=29788 synth_cells=28163
    SIGNOFF OPEN rtsa (not signed off): 27 passed; open: power, ir

Items of the report (``build/signoff/rtsa/report.json``)::

    slack setup/func/SS   +5.886 ps  g_seam[2].u_seam/real_turn -> g_seam[2].u_seam/product_sum[5]
    slack hold/func/SS   +15.69 ps   u_band5/psd_code[12] -> u_spectrogram/lane_captured[5][12]
    slack hold/func/TT   +10.90 ps   the same pair
    slack setup/func/TT +144.9 ps; setup/func/FF +214.2 ps
    electrical slew: 0 pins over at every corner and mode; worst wire5104/A 89.93 ps (SS)
    clocks slew/func/TT: 42.97 ps (at most 60), 0 of 6,678 pins over
    clocks port_skew/func/SS/clk: 28.8 ps (at most 47.15), 0 of 325 port registers over
    clocks port_skew/func/SS/hclk: 2.7 ps (at most 200)
    coverage: lines 99.854% (1,371 of 1,373), branches 99.43% (698 of 702)
    mutants: all 28 of 30 caught (2 proved equivalent), control 18 of 20 (1 proved equivalent)
    drc: the deck ran on 729 of the die's 3,645 windows; 912,551 markers in 18
         rules that stock blocks break too are not judged
    lvs: the GDS's metal and vias traced to the cells' pins (the kit has no
         LVS deck); band_engine traced to its pins and not inside
    rtl: compared with scan_en = 0; 2 of 21,986 compare points rest on 20,000
         random cycles (u_ahb.request_word[12], u_registers.word[12])

The four mutants that survive are listed in the README's open items. The
run recorded its 13 figures in ``runs/signoff.csv``. With power and ir open
on the locked limit, the top is not signed off; every other check passes on
this database, and the levels check now accepts the partition's SIGNOFF PASS
run on the same GDS and RTL.

Own checks on the final databases
---------------------------------

``make measure THREADS=2`` (03:02 to 03:29), beside the first sign-off run.
SLVT share: partition 1.4% of 82,813 cells, top 2.1% of 48,983, flat 1.5%
(limit 35%): PASS. Utilization: partition 59.5% of its core, top 66.2% of
the L-shaped core with the partitions, 7.6% outside them.

The clock and IR figures of that run were taken on placement estimates,
since ``scripts/measure.mk`` gave no SPEF by default: the top's registers
read 690.5 ps of mean insertion and 249.2 ps of skew there, against 844.7 ps
and 95.0 ps in the final report's extraction. The default is now each final
database's own SPEF (``build/<level>/final/6_final.spef``); a placed
database or a planted bad input is still measured on estimates unless a SPEF
is named. ``make measure-clock measure-ir MEASURE_THREADS=2`` again
(04:10 to 04:25)::

    band_engine: flops 11850, insertion 363.3 / 382.6 / 416.4 ps (least, mean, largest), skew 53.1 ps
    rtsa: flops 6585, insertion 797.3 / 844.7 / 892.3 ps, skew 95.0 ps
    rtsa: partition clock pins 349.1 / 359.4 / 373.2 ps; their registers (pin + 382.6) 731.7 / 742.0 / 755.8 ps
    rtsa: skew over the top's flops and the partitions' registers 160.5 ps
    ir PASS: band_engine VDD 0.56%, VSS 0.60% of 0.63 V (limit 1.0%)
    ir PASS: rtsa VDD 0.74%, VSS 0.70% (limit 2.0%), VDD with partition 1.30%, VSS 1.30% (limit 3.0%)

(On placement estimates the first run had read 0.48% and 0.51% in the
partition and 0.67% and 0.68% at the top.) The IR figures are estimates:
the activity is a flat toggle rate, the SRAM powers are the specification's
figures, the bump array is modelled, and the M8 and M9 resistance is the one
that the script sets.

Flat timing (``make flat-timing``, first with ``make measure``, then again
at 04:20 with the worst path of each class printed, a change to
``scripts/flat_timing.tcl``; the figures are the same)::

    slow: setup flat +5.9 ps (top +5.9, inside partition +8.5, across boundary +69.0): PASS
    slow: hold flat -76.2 ps, TNS -392.4 ps
          top               -76.2 ps  scan_in[11] -> u_registers/table_weight[374] (SI)
          inside partition  +11.4 ps
          across boundary    -0.5 ps  u_band5/u_row.psd_code[12] -> u_spectrogram/lane_captured[5][12] (D)
    fast: setup flat +230.9 ps
    fast: hold flat -32.3 ps, TNS -1,451.2 ps: FAIL
          top               -32.3 ps  scan_in[12] -> g_seam[2].u_seam/u_wait/stage[0][159] (SI)
          inside partition   +8.6 ps
          across boundary    +1.2 ps  u_band5/u_row.psd_code[12] -> u_spectrogram/lane_captured[5][12] (D)
    hierarchical, for comparison: top alone hold +15.7 ps (slow), +9.9 ps (fast);
          partition alone +11.4 ps (slow), +8.6 ps (fast)

The flat top's hold misses are on input ports (scan_in, trig_gate,
frame_strobe, pers_tready), whose budgets count from the register nearest
the mean clock arrival; in the flat netlist that mean takes in the
partitions' registers, which the top's own run does not see, so the
reference moves. The one register-to-register miss is across the boundary:
band 5's ``psd_code[12]`` register to the top's ``lane_captured[5][12]``,
-0.5 ps at the slow corner and +1.2 ps at the fast one, which the top's
hierarchical run (through the partition's timing view) passes. It is a
candidate for rev B's hold ECO and stands in ``signoff/pending``.

``make scan-shift-rtsa four-state-rtsa SIMS_THREADS=2`` (03:29 to 03:41):
SCAN SHIFT PASS on the 16 top chains (chains 0 to 8 join two partition
chains each, 5,924 to 5,926 flops; chains 9 to 14 one partition chain and
1,093 to 1,099 of the top's own flops, 4,056 to 4,062; chain 15 the 93
``hclk`` flops; each flushed its pattern with the expected inversion), FOUR
STATE PASS (1,926 core and 452
fabric cycles checked after each reset; sgram_valid, pers_tvalid,
pers_tlast, ahb_hreadyout, ahb_hresp known, ahb_hrdata known on each
completed read).

``make rev-b-margin`` (03:41 to 03:45)::

    band_engine: instances 82822, budget 3312; hold at fast rev A +8.6 ps, rev B +3.6 ps;
                 4 slew misses at 90 ps; 4 repairs of 3312: REV B MARGIN PASS
    rtsa: instances 48989, budget 1959; hold at fast rev A +9.9 ps, rev B +4.9 ps;
          0 slew misses at 90 ps; 0 repairs of 1959: REV B MARGIN PASS

make signoff on the built tree
------------------------------

``make signoff THREADS=8`` in the main checkout, on the third build's
databases, 05:10 to 07:13 UTC (2 h 3 min). Its make steps found every stage
up to date, so this shows the script running through its sign-off and check
steps, not a build from empty. Its summary (``build/signoff_run/results``)::

    pass route_band 0 s
    pass route_rtsa 1 s
    pass signoff_band_engine 1342 s
    fail measure 1524 s        (flat-timing: flat hold -32.3 ps at the fast corner)
    pass sims 1429 s
    pass rev_b_margin 296 s
    pass signoff_rtsa 6047 s   (drc 6,033 s at -j 8 beside the own checks)
    SIGNOFF PASS band_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rtsa (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults
    6 passed, 1 failed

Both sign-off runs repeat the figures of the runs above (the partition's of
``runs/clock_leaf_and_last_repair.rst``); this time the top's record check
also ran and passed, comparing its 13 figures with ``runs/signoff.csv``.
The own checks repeat the figures of the section above.

make signoff from a clean checkout (stopped)
--------------------------------------------

``git clone`` of bff2fba into a folder of its own, ``make signoff
THREADS=8`` from 03:01 UTC, with the clone's route lock linked to the main
build's, so that no two detailed routes ran at once. Progress when it was
stopped at 04:02:

=================  ======  ==================================================
step               done    result
=================  ======  ==================================================
partition 1_synth  03:04
partition 5_4      03:11   identical logs to the third build's
partition 6_2      03:15   identical
partition 7_2      03:50   identical (detailed route, 0 violations)
partition 7_3_eco  03:56   identical
partition 7_4_grt  04:02   stopped while 7_5 waited for the route lock
top 5_4_place      03:28   identical logs to the third build's
top 6_2_repair     03:35   differs: detailed placement mirrored 19,728 cells
                           against 19,729, setup +0.49 against +0.51 ps and
                           hold +8.03 against +8.04 ps on estimates
top 6_3_grt        03:48   hold +2.86 against +6.30 ps after the repair on
                           the global routes; 356,239 vias against 356,224
top 6_4_route      -       in its first pass when stopped
=================  ======  ==================================================

It was stopped for two reasons. Its detailed routes and the top's sign-off
run on the third build's databases cannot share 47 GB (runs 2 and 3
above), and from the third build's stage times it would have reached the
top's sign-off run at about 09:30 and ended past 10:30, after the session's
landing time. The stages of a whole build take about six hours here, the
detailed routes in turn (third build: 20:33 to 02:28), and the two sign-off
runs about another two hours (above), so ``make signoff`` has still not run
in one piece from an empty build folder.

The top's stages do not repeat exactly from a fresh checkout: the first
difference is in the tree repair stage (6_2_repair, flow/rtsa/clock_repair.tcl),
where the detailed placement mirrored one cell more. Its inputs (the
synthesized netlist, apart from source paths in attributes, and every
earlier stage's log) were the same. The partition repeated exactly as far
as it ran.

Weaknesses found
----------------

- ``flow/rtsa/global_place.tcl`` calls ``remove_buffers [get_cells
  $tie_buffers]``. The command takes the list of seven instances as one
  name, warns that it is not found (STA-0349) and then removes every buffer
  of the netlist: 1,723, not the seven buffers on tie cells that the
  comment names (5_1_gpl.log, every build). The top was placed and signed
  off with this; equivalence passes. Correcting the call changes the top
  from 5_1_gpl on, so it waits for the next top build.
- ``flow/rtsa/global_place.tcl`` sorts instance handles (``lsort -unique
  $moved``), whose text is a memory address; the order of the anchored
  cells can then differ between runs. The 6_2_repair difference above may
  come from this or from the resizer; it was not traced.
- The flat timing's input-port hold figures rest on a reference register
  that the flat netlist moves (above); the check stays FAIL on them.
- On the crossing from ``u_band5/psd_code[12]`` to
  ``u_spectrogram/lane_captured[5][12]`` the top's run through the
  partition's slow view reads hold 16.2 ps better than the flat run
  (+15.7 against -0.5 ps). The views were written one corner a session from
  an SDC without ``set_driving_cell``; where the rest of the gap comes from
  (the clock pin's slew in the view's tables, the derates on the
  partition's tree inside one arc) was not traced, so hold across the
  boundary rests on the flat run.
- The other weaknesses of ``runs/clock_leaf_and_last_repair.rst`` stand:
  duplicated blocks in ``flow/rtsa/eco_last.tcl`` and
  ``flow/band_engine/clock_fix.tcl``, and DRT-1231 restarts.
