rtsa from placement to GDS
==========================

The six-band top was built again from synthesis on the partition of this
build (``runs/band_engine_closure.rst``), with the Makefile's stages on 8
threads and 12 for detailed routing and the repair round. The top is synthesized and placed
with the placed partition's views. Its tree, repair and routing use views
written from the partition's repaired tree (``make views-tree-band_engine``),
so that they run while the partition routes, and its repair round on the
routed database, its reports and sign-off use the routed partition's views.
The tree stage checks that the tree abstract, and the repair round that the
routed abstract, has the size, pins and obstructed layers of the abstract that
the top was placed with. Timing is at the slow corner for setup and the fast
corner for hold, with propagated clocks and 5% OCV. Every figure across a
partition pin rests on a partition view, and every macro path on typical-only
Liberty, so those are estimates.

Rehearsal on the earlier views
------------------------------

A first pass took the top placed on the earlier floorplan through the tree
and global routing with views of the partition's first tree repair
(``/var/cache`` scratch views, not reproducible from the repository). Two
findings changed the placement stages:

- ``sgram_credit`` missed setup by 113 ps after the tree. Its register sat
  450 um west of the port, at (430, 28) against the port at (879, 166), and
  the path ran through five wire buffers and a 247 ps edge into its gate.
  ``flow/rtsa/global_place.tcl`` now moves the register and its gate beside
  the port after global placement.
- The IR script dropped 4.95% (VDD) and 4.30% (VSS) at the partition pins of
  the placed top, against the top's 2.0% share. On the same placement, a mesh
  with M7, M8 and M9 every 5.4 um instead of 10.8 um read 2.06% and 2.33%.
  ``flow/rtsa/pdn.tcl`` now builds that mesh.

Its detailed routing was stopped at 10% of the first pass after 19 minutes on
4 threads, which put a full top route at over an hour on 12 threads.

Placement, tree and repair
--------------------------

==========================  ===============  ===========  ===========================
stage                       setup WNS / TNS  hold WNS     note
                            (ps)             (ps)
==========================  ===============  ===========  ===========================
5_4_place                   +0.7 / 0                      ideal clocks
6_1_cts                     -190.7           -113.0       1,284 balance buffers
6_2_repair                  -40.6 / -258.6   +7.6         1,433 slew, 5,675 hold buffers
6_3_grt                     -68.3 / -3,000   -5.6         0 overflow, 657,796 um
==========================  ===============  ===========  ===========================

The partition view's clock tree path is 474.2 ps at the slow corner. The tree
builder then delays the register tree by a chain of delay buffers, and the
leaf balance aims every leaf at the latest leaf with a port register,
928.5 ps.

Detailed routing stopped
------------------------

Detailed routing of that global route was stopped in its first pass, at
40% after 24 minutes on 12 threads, with the violation count rising fast
(``/var/cache`` log of the run, not kept)::

    Completing 10% with 1282 violations.
    elapsed time = 00:04:54, memory = 11088.50 (MB).
    Completing 30% with 21922 violations.
    elapsed time = 00:13:38, memory = 12790.45 (MB).
    Completing 40% with 23866 violations.
    elapsed time = 00:23:38, memory = 14728.54 (MB).

At that rate the first pass alone would have taken about 80 minutes, and the
later passes would have had over 24,000 violations to clear, so the top has
no routed database, GDS or sign-off run in this build.

The router's own congestion report counts no overflow, because the stage
offers every track of M2 to M7. The map from the route guides
(``flow/band_engine/congestion_map.tcl`` run on ``6_3_grt.odb``, 2 um
tiles, M2 to M7) shows where the guides exceed the tracks: 2,709 tiles over
100%, up to 839%. They lie in three places:

- the square of 31 um at (451, 98) into which the placement stage packs the
  seam weight table and the weight select (3,467 cells at 55% density), with
  222 of the hot tiles;
- the 12 um channels between the partition rows, where the seam units sit,
  and the channel that runs the full height at the cut;
- the south strip under the bottom row of partitions.

The count rose most between 10% and 30% of the pass. The router's violation
report is written only at the end, so which tiles those were is not known,
and the link to the hot spots above is a presumption.

The placement stage now spreads the weight square to 30% density (42 um).
Judged again at global route, this changed little: 2,663 tiles over 100%
(worst 896%) against 2,709, still 227 of them in the 50 um around the
square, with setup at -75.8 ps and hold at -13.2 ps on the global-route
wires. The square sits where the channel along the cut meets the channel
above the bottom partition row, and the nets between the west column and the
east arm pass through that corner, so the corner rather than the square's
density is the likely cause. Routing the top needs that junction relieved,
for example by placing the weight logic away from it and keeping the seam
units' registers out of the channels, judged at global route first.

The picture is the guide map of the spread square, 2 um tiles from white
(free) through yellow and red to black (over 100%), north up.

.. image:: img/rtsa_grt_congestion.png

Seam units back in their channels and half of M2 kept back
----------------------------------------------------------

The cells of the 6_3_grt database above were counted by region. The channel
between bands 1 and 2 held 6,061 cells, against 2,057 to 4,973 in the
other channels, because 1,814 of the 3,201 cells of seam 0 sat there, one
partition south of their own channel. The seam's weight registers pull it
toward the weight square, and the cells that the placer pushed off band 1
landed on the nearer side. ``flow/rtsa/global_place.tcl`` now moves every
cell of a west-column seam that lies outside its own channel into it, with
its x kept (1,697 cells of seam 0 and 12 to 21 of seams 1 to 3 in this
build)::

    == seam 0: 1697 of 2958 cells moved into the channel from 344.80 to 353.72 um
    == seam 4: its partitions do not share a column, cells left in place

The route guides were then counted across cut lines through the seam units.
In the channel between bands 1 and 2, 262 nets crossed the line, 256 of
them with guides on M2, 82 on M4 and 18 on M6: global routing had been
offered every track, so it kept the horizontal wires on M2, which the cells
need for their pin access. The router's totals agree (M2 388,440 of demand
against 190,340 on M4). Keeping back half of M2 moved that demand up,
still with no overflow:

=====  ==============  ==============  =====================
layer  all tracks      half of M2      note
=====  ==============  ==============  =====================
M2     388,440         265,384         the rails and pins
M4     190,340         292,254
M6     55,909          90,096
=====  ==============  ==============  =====================

A uniform adjustment of 0.25 or 0.15 on M2 to M7 was also tried on the same
database, and neither had finished its overflow iterations after 30
minutes, so both were stopped. Setup on the global-route wires went from
-107.5 ps with every track to -148.1 ps with half of M2 (hold -9.4 and
-15.9 ps), nearly all of it in the weight square (the clock gate enables of
the weight table, ``core_rdata``), the ``sgram_data`` outputs and the band
5 input pipe.

Second detailed routing attempt, and where it stalls
----------------------------------------------------

Detailed routing of that global route (seam units moved, half of M2 kept
back) was started on 12 threads and stopped by hand at half of its first
pass, to free memory for the partition's repair round, which was at 31 GB
beside it. It stalled as the first attempt did::

    Completing 10% with 1277 violations.
    Completing 20% with 15701 violations.
    Completing 30% with 16417 violations.
    Completing 40% with 17920 violations.
    Completing 50% with 32058 violations.
    elapsed time = 00:32:23, memory = 17753.09 (MB).

In the router's source (``FlexDR::searchRepair`` of an earlier release was
read, not that of the installed one), the tiles are taken in four
checkerboard sets, each across the whole die from west to east, and the
count is printed as tiles finish. If the installed router does the same,
the two jumps (10% to 20% and 40% to 50%) both fall between x = 527 and
703 um. The top's cell area was
then counted in 10 um bins on the same database. The hottest bins were the
weight square at 91% to 99% (x = 460 to 490 um), the readout above the arm
partition at 54% to 70% (x = 610 to 710 um, y = 90 to 100 um), the seams at
47% to 73% and the south strip at 53% to 61%. The placer had been allowed
60%, and the tree and 5,961 hold buffers filled in the rest, 1,139 of the
hold buffers inside the square.

The top's own cells take 6% of its rows (``check_floorplan``), so
``flow/rtsa/settings.tcl`` now places at 30% density and the square is
spread to 15%. On that placement the tree repair ends at -30.0 ps setup
and +7.9 ps hold (5,363 hold buffers), and global routing has no overflow
with setup at -74.9 ps and hold at -9.5 ps on its wires (against -148.1 ps
and -15.9 ps at 60%). The readout and seam bins fell below 40%, but one
corner of the square still held 3,153 cells in 600 um2 (85%): the square
had been scaled from the members' placed spread, so the weight table's read
multiplexer, placed tightly among a few far outliers, stayed tight. The
square is now filled by rank in x and in y.

On the placement with the square filled by rank (d33108b), the hottest
10 um bin holds 56% (the band input pipes and their hold buffers in the
12 um west strip), the square 43% at most and the readout 40%. The stages
read:

==============  ===============  ===========  ===================================
stage           setup WNS / TNS  hold WNS     note
                (ps)             (ps)
==============  ===============  ===========  ===================================
5_4_place       -8.2 / -19.2                  ideal clocks
6_2_repair      -29.4 / -317.5   +7.1         5,297 hold buffers
6_3_grt         -75.4 / -2,353   -15.4        0 overflow, half of M2 kept back
==============  ===============  ===========  ===================================

The picture is the cell area of that database in 5 um tiles (``make
grt-rtsa``, ``flow/rtsa/density_map.tcl``), from white (empty) through
yellow to red (full), north up. Only two tiles at the south-west corner of
the square pass 90%.

.. image:: img/rtsa_grt_density.png

Detailed routing of this global route was run on 6 threads beside the
partition's repair round (the Makefile pins 12) and stopped by hand at half
of its first pass, to free the memory for CI. Against the second attempt at
the same points of the pass, it had an eighth of the violations::

    Completing 10% with 541 violations.
    Completing 20% with 1867 violations.
    Completing 30% with 2379 violations.
    Completing 40% with 3466 violations.
    Completing 50% with 4242 violations.
    elapsed time = 00:42:33, memory = 13548.26 (MB).

=========================  ===============  ================  ================
point of the first pass    60% density      60%, seams moved  30%, square by
                           (first attempt)  (second attempt)  rank (third)
=========================  ===============  ================  ================
10%                        1,282            1,277             541
20%                        20,536           15,701            1,867
40%                        23,866           17,920            3,466
50%                                         32,058            4,242
=========================  ===============  ================  ================

The route did not finish, so the top still has no routed database, GDS or
sign-off run. The next run is the full detailed routing of this global
route on 12 threads, with the top's repair round after it.

Detailed routing to zero
------------------------

``make build/rtsa/6_4_route.odb`` (12 threads, the scripts of 88d5503, beside the
partition's routing on 6) routed that global route in 2 h 29 min at up to
17.8 GB. Violations after each pass::

    9,419  1,073  400  13  8  8  2  2  2  2  0

Extracted (``6_4_extract``, with the cut resistances) and timed with the
routed partition's views at both corners, the routed top reads setup
-93.7 ps (TNS -1,873.6 ps) and hold -40.6 ps, against -75.4 ps and -15.4 ps
at global route. The worst slews are on long nets that the placement-stage
repair had sized on estimates::

    u_ahb/_509_/A                         120.00 1037.65 -917.65 (VIOLATED)
    u_ahb/_471_/A1                        120.00 1003.20 -883.20 (VIOLATED)
    u_registers/_4222_/Y                  120.00  508.22 -388.22 (VIOLATED)
    wire2023/A                            120.00  413.43 -293.43 (VIOLATED)

Repair round
------------

``make build/rtsa/6_4_eco.odb`` (12 threads for its routing) on it. The
repair itself, timed on the extraction with placement estimates for new
nets::

    == clock leaves pass 1: 41 nets over 52 ps, 41 buffers sized up, 0 split
    == clock tree pass 3: 5 nets over 80 ps, 0 buffers sized up, 5 split
    [INFO RSZ-0038] Inserted 764 buffers in 603 nets.
    == 17 data nets over 95 ps buffered
    final |       0 |     182 |        2 |      0 |     0 |    +0.0% |    5.017 | ...
    [INFO RSZ-0032] Inserted 298 hold buffers.
    == wires destroyed on 2763 changed nets, 2469 new nets without wires

Its routing of the 5,232 changed and new nets on the existing wires ran
slowly beside the partition's sign-off run, CI and the top's sign-off run: its
first pass grew from 620 violations at 10% to 6,404 at 80% after 61 minutes,
as the partition's incremental routing had before it stalled. It was stopped
there to give its 22 GB to the sign-off runs, so ``6_4_eco.odb`` does not
exist, and the repair round on the routed top is still open.

Final database and GDS from the routed top before repair
--------------------------------------------------------

To run sign-off at the top in this session, fill and the final stage were run
by hand on the routed database before repair (``FILL_INPUT=6_4_route.odb``
for ``flow/rtsa/fill.tcl``, then ``flow/rtsa/final.tcl``, 8 threads; 339,824
fill and decap cells), and the GDS streamed with the recipe of
``flow/rtsa/rtsa.mk``. That recipe allowed only the register files to stay
empty, and ``def2stream.py`` failed on the partition's two SRAM masters, which
have no layout; the recipe now allows every ``fake*`` cell, as the
partition's does. The make targets rebuild the final database from the repair
round once it has run.

Flat timing on the routed netlists
----------------------------------

``make flat-timing`` (sta, 4 threads) on the final netlists of both levels,
each partition copy's SPEF read with ``-path``, the top's own SPEF and the
top's functional constraints::

    == flat timing at the slow corner
    partition copies: u_band0, u_band1, u_band2, u_band3, u_band4, u_band5
    setup WNS -144.6 ps, TNS -5553.7 ps
    hold WNS -80.5 ps, TNS -6168.5 ps
    setup worst top              -49.5 ps
    setup worst inside partition 0.9 ps
    setup worst across boundary  -144.6 ps
    hold worst top              -80.5 ps
    hold worst inside partition -1.1 ps
    hold worst across boundary  -57.2 ps
    setup top alone -93.7 ps, partition alone 0.9 ps, flat -144.6 ps, flat less hierarchical -50.9 ps
    hold top alone -40.5 ps, partition alone -1.1 ps, flat -80.5 ps, flat less hierarchical -40.0 ps

Across the partition boundary the flat netlist reads 50.9 ps more setup miss
and 40.0 ps more hold miss than the top timed with the partition's views.
The worst hold is on the scan input port ``scan_in[9]`` into seam 4. Which
part of the gap comes from the views' boundary arcs and which from the
routed top's clock arrival at the partition pins is not analysed yet.

First sign-off run at the top
-----------------------------

``signoff run signoff/rtsa.toml -j 8`` on that final database and GDS, with
the routed partition of 111f87f as its macro (``patience = 8``), beside CI.
It was stopped after 61 minutes, with routing and drc unfinished, to give the
machine to CI ahead of the session's end: drc had finished 32 of its 792
windows, which put the whole check at over three hours. Every other check
had reported::

    PASS  lock, size, design, placement, bench, coverage, parasitics, corners,
          gatesim, grid, macros, exceptions, clocks (16 of 16), constrained,
          sdc, mutants, lvs (7 of 7)
    FAIL  structure    4 of 6 items passed
        fail constant_output: 32 constant outputs not listed under [[allow]] ...: sgram_data[100], ...
        fail unread_input: 58 unread inputs not listed under [[allow]] ...: ahb_hburst[0], ...
    FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 112 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.u_sync.stage (clk), ...
    FAIL  equiv        5 of 6 items passed
        fail macros: 24 of 1440 macro inputs differ from the synthesised netlist: u_band5/scan_in[0], ...
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 191 pins over; worst u_ahb/_509_/A 1.038 ns (at most 0.12), u_ahb/_471_/A1 1.003 ns (at most 0.12)
        fail slew/func/TT: 155 pins over; worst u_ahb/_509_/A 0.9471 ns (at most 0.12)
        fail slew/func/FF: 146 pins over; worst u_ahb/_509_/A 0.8987 ns (at most 0.12)
    FAIL  slack        23 of 30 items passed
        fail setup/func/SS: -0.093673 ns (at least 0), u_distribute/common_q[171]$_DFF_P_/QN to u_band5/cfg_row_scale[14]; 77 of 13721 endpoints miss
        fail hold/func/SS: -0.04055 ns (at least 0), u_band5/lo_bin_im[2] to g_seam[4].u_seam/u_wait/stage[0][2]$_DFF_P_/D; 130 of 13717 endpoints miss
        fail hold/func/TT: -0.032872 ns, 311 endpoints; hold/func/FF: -0.033525 ns, 492 endpoints
    ERROR power        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    ERROR ir           the same
    FAIL  rtl          4 of 6 items passed
        fail registers: 192 of 6965 registers' next states differ from the RTL: u_readout.buffer[1][0], ...
        fail macros: 24 of 1440 macro inputs differ from the RTL: u_band5/scan_in[0], ...

Structure, crossings and equiv came from the configuration, not the design:
the unused band 6 and 7 ports and spectrogram lanes, the register handshake
and reset crossings, and the partitions' scan inputs, which synthesis ties
low, were not listed. b6cc12e lists them, and ``signoff run --only
structure``, ``--only crossings`` and ``--only equiv`` (own ``--out``
folders) then pass on the same database (7 of 7, 6 of 6 and 6 of 6 items).
The power and ir errors come from the locked top limits, which give the
SRAMs' powers although the SRAMs lie inside the partition
(``signoff/pending`` rows ``rtsa:power`` and ``rtsa:ir``). The rtl miss on the
readout buffer's registers is not analysed; equiv from the synthesized
netlist passes, so it lies between the RTL and synthesis's register names.

Markers in the 32 finished drc windows (counted from their report files):

=====================  =======
rule                   markers
=====================  =======
V7.M8.AUX.2            39,848
V6.M7.AUX.2            7,636
V4.M5.AUX.2            5,256
V2.M3.AUX.2            2,628
V5.M6.AUX.2            1,918
LIG.S.4-5              1,307
M4.S.5                 458
V1.S.4                 191
other FEOL and metal   about 1,700
=====================  =======

V7.M8.AUX.2 asks a V7 cut to be exactly as wide as the M8 above it, so it
marks the cuts that the grid puts inside the 1.6 um M8 straps; the partition,
whose grid ends on M6, has none of these and passes drc. The other rules'
markers lie in the top's own rows (for instance V2.M3.AUX.2 at
(465.231, 100.431)), which the partition's run does not see; their cause is
not analysed. The routing check had split two of its tiles into sub-tiles
and was still running.

A later reading of the same report files (40 windows had finished by the
stop) corrects this table's weight. Sign-off's ASAP7 module counts
V1.M2.AUX.2 to V7.M8.AUX.2, LIG.S.4-5, M4.S.5, V1.S.4 and the other rules of
its STOCK list as markers that stock blocks break too, and does not judge
them. Only four judged rules have markers in the finished windows:
GCUT.AUX.1 (62), M4.W.5 (18), M2.A.1 (3) and V1.M2.EN.2 (1). Sign-off counts
a marker only where it touches its window, and cuts each window with a
0.6 um margin. Taking each window as the 10 um square that holds the median
of its markers, none of these 84 markers touches its window: they lie in the
margin, where a shape is cut off from its neighbours (a GCUT from its GATE).
This is an inference from the report files, not a sign-off verdict.

The rtl miss came from synthesis's names for the readout buffer: it writes
the 16 entries of 64 bits as two 512-bit vectors, ``buffer[0]`` and
``buffer[1]``, so ``buffer[1][5]`` is not the RTL's entry 1, bit 5.
``signoff/rtsa.toml`` now lists ``u_readout.buffer`` under ``[[retimed]]``.
``signoff run --only rtl`` on the same database then passed 7 of 8 items; the
eighth was the pending row itself, which then had nothing to cover and is
removed, with 2 of 21,986
compare points resting on random cycles (``u_ahb.request_word[12]`` and
``u_registers.word[12]``).

The IR script (``make measure-ir``) on the same database::

    VDD worst drop 14.82 mV, 2.35% at u_band5/VDD (647.3010, 48.8190)
    VSS worst drop 16.75 mV, 2.66% at u_band4/VSS (219.8130, 48.5970)
    ir FAIL: rtsa VDD 2.35%, VSS 2.66% of 0.63 V (limit 2.0%), VDD with partition 2.99%, VSS with partition 3.53%

It feeds each partition copy with 48.2 mW, its own activity estimate, where
the partition's sign-off run reads 114.2 mW, so these drops are understated.

.. image:: img/rtsa_routed.png

The picture is the final DEF of the routed top before repair, drawn with
``scripts/layout_image.py``; the M8 and M9 mesh covers most of it.

Repair round on the routed top
------------------------------

``make route-rtsa`` (ROUTE_THREADS = 12) ran ``flow/rtsa/eco.tcl``
(unchanged since 14697d1) to the end on the routed top, with the routed
partition's views of 111f87f, then fill, final, GDS and the corner reports.
The round is the one of the earlier session, whose routing had been stopped;
its repair came out the same (log ``build/rtsa/logs/6_4_eco.log``):

- Before: setup -93.7 ps (TNS -1,873.6 ps), hold -40.6 ps, worst data slew
  1,037.7 ps at ``u_ahb/_509_/A``.
- Clock: 41 leaf drivers and 11 tree buffers sized up, 7 tree nets split.
- ``repair_design``: 764 buffers on 603 nets, 29 cells resized; 17 data nets
  still over 95 ps buffered at their drivers.
- Setup: 182 cells resized (153 of them Vt swaps) and 2 buffers; hold: 298
  buffers for 926 endpoints. Its estimates read +5.0 ps setup and +10.0 ps
  hold.
- Legalization moved the 2,694 new and resized cells around 43,564 locked
  ones, by up to 61.3 um; 2,763 changed nets lost their wires, and 2,469 new
  nets had none.
- Detailed routing of those nets on the kept wires: 2 h 25 min on 12
  threads, up to 23.2 GB; violations 8,502, 637, 522, 19, 0. Routing only the
  changed nets took as long as the first full routing (2 h 29 min), since
  the first two passes each took an hour over the whole die.

The flow's corner report on the final database
(``build/rtsa/reports/6_final.txt``):

===========================================  =====================  =====================
figure                                       routed, before repair  after the round
===========================================  =====================  =====================
setup WNS, slow (TNS)                        -93.7 ps (-1,873.6)    -50.2 ps (-458.5)
hold WNS, fast                               -40.6 ps (slow)        -9.9 ps (+8.2 at slow)
data pins over 120 ps, slow                  191 (sign-off)         41
worst data slew                              1,037.7 ps             869.9 ps, same pin
clock-pin slew, typical                      passes                 40.1 ps worst
clk skew at the registers, slow              not read               93.2 ps
port registers from the mean, slow           not read               44.0 ps
===========================================  =====================  =====================

What is left, read from the paths:

- Setup: the worst paths run from a partition's output to a register of the
  top far from it. ``u_band0/psd_show`` leaves the partition at 892 ps and
  reaches ``u_spectrogram/lane_captured[0][11]`` through 25 repeaters, about
  700 ps of wire across the die; ``u_distribute/common_q`` to
  ``u_band5/tbl_wr_data`` is the same in the other direction. Sizing cannot
  mend these: the capture registers have to sit at their band's port, as
  3de02a8 did for the spectrogram credit register, which means placing the
  top again.
- Slew: ``core_rdata[27]`` to ``[31]`` of ``u_registers`` are constant 0 and
  are driven by a tie cell through a BUFx2 over the whole width of the
  register block to ``u_ahb``. The round's buffer sits at the driver, so the
  far end still reads 870 ps. A tie cell at each load mends it; the round
  does not have that move yet.
- Hold: the 15 misses at the fast corner are on the seam registers' inputs
  from the partitions' bin ports (``u_band4/up_bin_k[4]`` to
  ``g_seam[4].u_seam/key[4]``, -9.9 ps), which the round's estimates had at
  +10 ps.

.. image:: img/rtsa_eco.png

The picture is the final DEF after the round, drawn by
``scripts/layout_image.py`` with M7 to M9 and their cuts hidden
(``LAYOUT_HIDE="M7 M8 M9 V6 V7 V8"``), so that the channels' cells and
signal wires show.

Flat timing after the repair round
----------------------------------

``make flat-timing`` on the final netlists of both levels, with each
partition copy's SPEF by ``read_spef -path``, one corner a session:

==============================  ==============  ==============
figure                          slow            fast
==============================  ==============  ==============
top alone (partition views)     setup -50.2,    setup +176.1,
                                hold +8.2       hold -9.9
partition alone                 setup +0.9,     setup +151.0,
                                hold -1.1       hold -11.7
flat, setup                     -74.0 (TNS      +125.4
                                -2,369.2)
flat, setup across boundary     -74.0           +295.2
flat, hold across boundary      -8.5            -17.9
flat, hold inside partition     -1.1            -11.7
flat, hold at the top           -64.2           -44.0
==============================  ==============  ==============

Flat setup is 23.8 ps worse than the top timed with the views, on the same
boundary paths. The flat top's worst hold paths start at input ports
(``scan_in[9]``, ``band5_sample[23]``, ``pers_tready``): their input delays
count from the mean clock arrival (``at_mean_arrival`` in the SDC), which the
flat netlist takes over the partitions' registers as well (666.7 ps at the
slow corner, against about 866 ps at the seam registers that these ports
reach), so their budgets move by some 200 ps. They are an artifact of
reading the top's SDC on the flat netlist, and not misses of the top; the
boundary's -8.5 and -17.9 ps are.

Second top sign-off run
-----------------------

``signoff run signoff/rtsa.toml -j 14 --record`` on the final database after
the repair round (the scripts of 4421d2c; the partition's views and GDS of
111f87f), beside ``make flat-timing`` and, for its first hour, a scratch run
of the partition's last repair round: about 2 h 28 min (drc reported at
8,270 s, after 16 minutes of cutting the 792 windows and 87 of running the
deck on them; every other check had reported after 73 minutes). ``SIGNOFF FAIL``, 22 checks passed::

    PASS  lock, size, design, structure (7/7), bench, equiv (6/6), coverage,
          crossings (6/6), placement, gatesim, parasitics, corners, grid,
          macros, exceptions, clocks (16/16), constrained, sdc, rtl (7/7),
          mutants, lvs (7/7)
    OPEN  electrical   slew/func/SS: 41 pins over; worst u_ahb/_509_/A 0.8699 ns (at most 0.12)
                       slew/func/TT: 22 pins; slew/func/FF: 18 pins (the same in shift)
    OPEN  slack        setup/func/SS: -0.050181 ns, u_band0/psd_show to
                       u_spectrogram/lane_captured[0][11]$_SDFF_PN1_/D; 33 of 13721 endpoints miss
                       hold/func/TT: -0.002565 ns, 4 endpoints; hold/func/FF: -0.00987 ns,
                       u_band4/up_bin_k[4] to g_seam[4].u_seam/key[4]$_DFF_P_/D, 15 endpoints
                       (the same in shift)
    OPEN  ir, power    error run: power.macro_mw: fakeram_256x64 must be a macro of the layout
    FAIL  routing      5 of 6 items passed
        fail pending/*: nothing fails under the pending row rtsa:routing: remove the row
    FAIL  drc          3 of 4 items passed, 8270 s
        fail pending/*: nothing fails under the pending row rtsa:drc: remove the row
        note: the deck ran on 792 of the die's 3960 windows; --seed draws others
        note: 969727 markers lie in 18 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed
        fail band_engine: build/signoff/band_engine/report.json says FAIL
    PASS  goals

Routing and drc failed only on their pending rows, which had nothing left to
cover and are removed: the top routes clean to sign-off's check, and the
kit's deck finds no judged marker in the 792 windows drawn. The project's
reading of the window reports (the same inference as above) also finds
1,638 markers of judged rules (1,202 of them GCUT.AUX.1), all in the windows' cut
margins and none touching a window. ``levels`` needs a passing run of the
partition at its own level; the partition's last run (111f87f) is a FAIL, and
the item is listed as ``rtsa:levels``. The run wrote the top's figures to
``runs/signoff.csv``.

Against the first run: structure, crossings and equiv pass with the
configuration of b6cc12e, rtl passes with the readout buffer under
``[[retimed]]`` (4421d2c), routing finishes and passes (its row is removed
from ``signoff/pending``), setup goes from -93.7 to -50.2 ps and 77 to 33
endpoints, hold from -40.6 ps (SS) and 492 endpoints (FF) to -9.9 ps and 15,
and the transition misses from 191 to 41 pins.
