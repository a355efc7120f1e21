rtsa placed again with its port registers anchored
==================================================

The second top sign-off run (``runs/rtsa_route.rst``) left three kinds of
miss that repair on the routed database could not remove:

- setup -50.2 ps on ``u_band0/psd_show`` to
  ``u_spectrogram/lane_captured[0][11]``: the capture registers of band 0
  sat in the top region, about 700 ps of repeated wire from the partition's
  pins;
- setup -36.0 ps on ``u_distribute/common_q[110]`` to
  ``u_band5/tbl_wr_data[0]`` and the same bank to bands 0, 1 and 5:
  synthesis had merged the six per-partition copies of the common control
  bank (their inputs are equal) into one bank of 96 registers that drove all
  six partitions;
- transition 0.870 ns at ``u_ahb/_509_/A``: five constant read-data bits of
  the register block reached the AHB front end through a tie cell and one
  BUFx2 across the die.

The top was built again from synthesis in a folder of its own
(``build/rtsa2``, moved to ``build/rtsa`` once it reached global route; the
previous top's databases stay in ``build/rtsa_prev``, outside the
repository). Partition views as before: the placed partition's views for
synthesis and placement, the tree views for the tree and global route.
Stages on 4 threads. Timing at the slow corner (setup) and fast corner
(hold); placement-stage figures rest on placement parasitics and partition
views, so they are estimates.

Changes
-------

- ``rtl/top/rtsa_distribute.sv``: ``(* keep *)`` on the per-partition
  register process. Synthesis keeps 6 x 96 copies: 6,678 registers at the
  top, 480 more than before (a64e11a).
- ``flow/rtsa/global_place.tcl`` (a64e11a):

  - tie cells: the 7 buffers that synthesis put behind tie cells
    (``u_registers/_4218_`` to ``_4223_``, ``u_frame/_681_``) are removed
    before ``repair_tie_fanout``;
  - anchors: every register that only one partition's pins feed (with the
    gates between those pins and its D pin), or whose output only feeds one
    partition's pins through repeaters and whose input does not come from a
    top-level port, goes 2 um outside the partition edge nearest the centroid
    of its pins. 904 registers and 192 gates: per band 96 distribution
    copies, 3 band control registers, 16 spectrogram capture registers and
    25 registers of the band input pipe's last stage, and for band 5 also 64
    readout response registers. The seam units are left out. The credit
    register and its gate and the ``sgram_valid`` register go beside their
    east ports. All of them are FIRM while global placement runs, so the
    cells between them are placed against their final places;
  - spectrogram control: the credit, line and phase counters, the send flag
    and the first-slot flag's second register, with the gates ahead of them
    in the unit (214 cells), go into a square at 15% density beside the
    credit register after placement.

- ``flow/rtsa/clock_repair.tcl``: the hold repair after the tree is repeated
  while hold misses, up to three calls (01e627a).

Runs, in order
--------------

=====================================================  ==========================================================
run (build/rtsa2)                                      result
=====================================================  ==========================================================
registers moved after placement, no control square    5_3_repair: setup -150.8 ps on
                                                       ``u_spectrogram/credit_count[6]``; the control sat at
                                                       (330, 1) um, 540 um from the credit register at
                                                       (870.6, 165.6); the capture and line paths passed
anchors held during placement, control square with    5_3_repair: setup -57.3 ps on the ``sgram_valid``
the valid register                                     output: the register sat in the square, 4 wire
                                                       buffers and 270 ps from its port
anchors and the valid register beside its port        5_3_repair: setup +0.58 ps, TNS 0
(a64e11a)
tree (6_1_cts)                                         1,519 balance buffers in 5 passes, target 901.6 ps
tree repair (6_2_repair, scripts of a64e11a)          hold repair stopped after 31 buffers at -47.6 ps
                                                       (RSZ-0064) on ``u_band3/lo_bin_re[6]`` to
                                                       ``g_seam[2].u_seam/u_wait/stage[0][26]``
same on 6_2_repair's database, by hand                 a second call reached +10.0 ps (its summary line
                                                       reads 127 hold buffers)
tree repair (01e627a)                                  call 1: 31 buffers, -47.6 ps; call 2: 1,534 buffers,
                                                       +10.0 ps
global route (6_3_grt, 01e627a)                        no overflow; on global-route parasitics setup -62.8 ps
                                                       (TNS -2,166 ps), hold -2.9 ps
=====================================================  ==========================================================

The previous placement read -75.4 ps setup and -15.4 ps hold at the same
stage, and its failing paths then included the capture and distribution
paths; now none of them is among the failing ones.

The flow's tree report on 6_3_grt (``flow/rtsa/report_tree.tcl``, placement
parasitics, views of the partition's tree)::

    top cells 45757 (buffers and inverters 24107, SLVT 1.8%), cell area 6717.1 um2
    setup WNS 1.5 ps, TNS 0.0 ps (slow); hold WNS 6.8 ps (fast), 14.0 ps (slow)
    slew violations 37; data pins above 90 ps 61, worst 203.3 ps (wire3230/A)
    clk slow: 6585 registers, insertion delay mean 895.1 ps, skew 49.7 ps
    clk: 326 port registers, farthest 15.3 ps (slow), 20.5 ps (fast) from the mean
    clock-pin slew at typical: worst 53.4 ps
    partition clock pins: 411.7 to 437.2 ps (slow)

The worst setup paths on global-route parasitics are inside the seam units,
the corner seam (``g_seam[4]``) and seam 0: ``real_turn`` fans out through
two load buffers into the Booth product adders (``product_sum``,
``product_carry``, ``merged_im``), and the spectrogram phase counter. On
placement parasitics the same paths pass by 2.9 to 5.4 ps.

Cell density of the global-routed top in 5 um tiles (worst tile 82.3%, none
over 100%): the anchored registers form the strips beside the partitions'
pin edges along the vertical channel, the seams lie in their channels, and
the weight square and the control square lie in the top region.

.. image:: img/rtsa_replaced_grt_density.png

Repair on the global routes (6_3_grt)
-------------------------------------

The seam units' product paths that fail on the global routes pass on
placement estimates. A probe on 6_3_grt's database (scripts of 01e627a)
timed the clock at both: with the clock wires estimated on M5 as in the
tree stages, the 6,585 register latencies at the slow corner read 870.1 to
919.8 ps (mean 895.1); on the global routes 891.5 to 937.8 ps (mean 915.7).
Each register moves by 3 to 32 ps and the spread stays at 46 ps, so the
tree's balance holds on the routes, and most of the 65 ps that
``g_seam[4]``'s ``real_turn`` to ``product_sum[17]`` loses is in its data
wires. Those paths start with little margin: their two registers hang from
different first-level branches, so about 640 ps of tree is not shared, and
the 5% early and late derates on it cost about 60 ps that the common-path
credit (37 ps, at ``clkbuf_0_clk_regs``) does not return.

``flow/rtsa/global_route.tcl`` now runs the repair round of the routed top
on the global routes' parasitics, before detailed routing. Five runs of the
stage on 6_2_repair's database (8 threads) decided its steps:

=====================================================  ==========================================================
run                                                    result on global-route parasitics (slow setup, fast hold)
=====================================================  ==========================================================
setup and hold repair only                             setup +0.4 ps, hold +9.9 ps (445 hold buffers); 64 pins
                                                       over 120 ps, 3,378 data pins above 90 ps (61 on the
                                                       estimates), tree level-6 nets driving leaf buffers at
                                                       198 ps (nine leaves over 115 um on one BUFx12),
                                                       clock-pin slew 71.5 ps at typical
+ clock root moved beside the port, clock net repair   stopped: the root's output wire grew instead, the tree
  (``repair_clock_nets`` as in the routed repair)      repair's split put a BUFx24 on the port's net 90 um
  and data slew repair                                 away, and ``repair_clock_nets`` then failed on that
                                                       port-driven net (STA-2200)
+ same, with a placement estimate before               setup -5.3 ps, hold +6.1 ps (873 hold buffers); 42 pins
  ``repair_design`` (EST-0104 otherwise)               over 120 ps, among them split buffers' inputs at 205 ps
                                                       and the clk port's net
+ a repeater halfway on every net with an input over   stopped: with the routes' parasitics each insertion
  100 ps, inserted on the routes' parasitics           routed the dirty nets again, about a minute each
final: repeater on the clk port's net instead of       setup -2.3 ps (TNS -5.1 ps), hold +6.7 ps (fast),
moving the root; nets chosen on the routes and the     14 pins over 120 ps (worst 147.3 ps on a seam wire
repeaters inserted on placement estimates; setup       buffer), clock-pin slew 58.3 ps at typical
repaired again after hold with the hold buffers kept
=====================================================  ==========================================================

The final stage, in order: a BUFx12 repeater halfway between the clk port
and the partitions' root buffer 90 um away; the clock net repair (99 leaf
buffers and 27 tree buffers sized up, 13 nets split); a repeater on each of
57 nets with an input over 100 ps (after it no pin is over 120 ps);
``repair_design`` (402 buffers on 243 nets, 49 resized); setup repair (141
endpoints from -98.9 ps to +0.08 ps: 255 resized, 214 of them to a faster
Vt, 17 buffers in, 29 out); hold repair (535 endpoints from -22.5 ps, 651
buffers, +10.0 ps); setup again; legalization and incremental global
routing. The flow's tree report on it (``report_tree.tcl``, which now times
a globally routed stage on its routes)::

    top cells 46870 (buffers and inverters 25220, SLVT 2.2%), cell area 6862.0 um2
    setup WNS -2.3 ps, TNS -5.1 ps (slow); hold WNS 6.7 ps (fast), 19.8 ps (slow)
    slew violations 14; data pins above 90 ps 130, worst 147.3 ps
    clk slow: 6585 registers, insertion delay mean 897.8 ps, min 850.4, max 932.7, skew 82.3 ps
    clk: 326 port registers, farthest 37.7 ps (slow), 25.5 ps (fast) from the mean
    clock-pin slew at typical: worst 58.3 ps
    partition clock pins: 418.9 to 454.8 ps (slow)
    global route overflow 0; cell density worst tile 84.9%, none over 100%

The clock repair and the repeaters widen the register spread from 46 to
82 ps at the slow corner, and the farthest port register moves from 22.0 to
37.7 ps from the mean; sign-off's rule for ASAP7 reads "5% or 30" ps of the
mean (47.2 ps is 5% of the period); which of the two applies at the top was
not checked here. The three failing setup paths are the seam product paths
of ``g_seam[4]`` and ``g_seam[0]`` (-2.3 to -0.9 ps), left to the repair
round on the routed top.

.. image:: img/rtsa_grt_repaired_density.png

Detailed routing (6_4_route)
----------------------------

``flow/rtsa/detail_route.tcl`` on the repaired global route (12 threads, as
``make`` runs it): violations by pass 9,404, 1,078, 566, 17, 8, 8, 3, 3, 3,
3, 0; 1 h 59 min, 19.1 GB peak; 543,652 um of wire and 417,598 vias. The
previous placement took 2 h 29 min to the same end.

The flow's tree report on it (``report_tree.tcl``, the kit's extraction
rules, the partition's tree views)::

    top cells 46870 (buffers and inverters 25220, SLVT 2.2%), cell area 6862.0 um2
    setup WNS -21.5 ps, TNS -56.0 ps (slow); hold WNS -16.7 ps (fast), -15.1 ps (slow)
    hold endpoints under 10 ps of slack at fast: 622
    slew violations 4; data pins above 90 ps 172, worst 123.9 ps
    clk slow: 6585 registers, insertion delay mean 826.4 ps, min 742.6, max 878.1, skew 135.4 ps
    clk: 326 port registers, farthest 83.7 ps (slow), 51.5 ps (fast) from the mean
    clock-pin slew at typical: worst 37.1 ps
    partition clock pins: 342.0 to 371.9 ps (slow)
    router markers 0

On the extracted wires the clock arrives 71 ps earlier on average than on
the global routes and its spread grows from 82 to 135 ps: the estimate of
the clock wires, not the data wires, is now what moves most between the
stages. The worst setup paths are ``g_seam[4]``'s difference and product
paths (-21.5 to -7.0 ps) and two input paths (``pers_tready`` -11.3 ps,
``sgram_credit`` -3.8 ps); the worst hold paths are scan paths and the
seam registers' inputs from ``u_band0``'s bin ports (-16.2 ps). The farthest
port register, ``u_spectrogram/sgram_data[73]``, is 83.7 ps from the mean
at the slow corner, beyond either figure of sign-off's window (47.2 or
30 ps); the repair round on the routed top does not balance the tree, so
this is a likely miss of sign-off's clocks check.

.. image:: img/rtsa_replaced_routed.png

The picture is the routed DEF with M7 to M9 and their cuts hidden
(``LAYOUT_HIDE="M7 M8 M9 V6 V7 V8"``).

Port register balance and repair round on the routed top (6_4_eco)
-----------------------------------------------------------------

The repair round on the routed top ran on 6_4_route with the routed
partition's views (from 7_10_fix) and the port register balance of
``flow/rtsa/port_balance.tcl`` (7130f4a), on 12 threads. Figures from its
log, at the slow corner on the extracted wires unless named::

    before repair: setup -21.46 ps, TNS -37.77 ps; hold -34.49 ps; 4 slew misses
    port registers: 421
    balance pass 0: -83.7 to +27.4 ps of the mean -> 30 buffers in front of 20 leaf drivers
    balance pass 1: 1 buffer
    after balance:  -29.4 to +26.2 ps of the mean (31 buffers; sign-off window 47.2 ps)
    clock repair:   1 leaf and 1 tree buffer sized
    repair_design:  126 buffers on 113 nets, 6 data nets buffered
    repair_timing:  setup 40 cells resized, 1 buffer (estimated +6.7 ps)
                    hold 1,609 buffers for 893 endpoints (estimated +10.0 ps)
    placement:      46,833 cells locked, largest move 41.4 um
    routing:        1,803 changed nets' wires destroyed, 1,773 new nets
    detailed route: about 3,400 violations after the first pass (about 60 min);
                    1,252 at 70% of the second pass

The run was cut off there, when its machine was shut down, and its database
was lost with the build folder. Its routing, extraction and sign-off were
not reached. The hold repair's 1,609 buffers are more than the 445 of the
repair on the global routes: hold read -34.5 ps before this round where
6_4_route's report read -16.7 ps on the same wires. This round times the
partitions with their routed views and the report with those of the
repaired tree; that the views make the difference is likely, and was not
checked.

The final stage now renames each cell that has the name of a net (the scan
enable tree's buffers do) before it writes DEF, netlist and SPEF: on 6_4_route's
extraction, the SPEF writer gave such nets' nodes the cell's index, and
reading it back warned ``STA-1652 pin scan_en_tree_0_62264:22 not found``
and dropped those nodes' coupling.

Not yet done
------------

- The repair round on the routed top to its end, fill, GDS and the top's
  third sign-off run. Every signed-off top figure in the README comes from
  the previous placement.
- The scan chains, the own floorplan check and CI's placement of the top ran
  on these scripts (``make check-rtsa`` on ``build/rtsa2``: pass, 6,678
  flops); the scan shift simulation and flat timing were not run on this
  placement.
