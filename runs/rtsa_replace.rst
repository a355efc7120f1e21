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

Not yet done
------------

- Detailed routing of this placement started at the end of this record
  (``make build/rtsa/6_4_route.odb``, 12 threads); its result, the repair
  round on it (with the partition's routed views), fill, GDS and the top's
  third sign-off run are still to come. Every routed and signed-off top
  figure in the README comes from the previous placement.
- The scan chains, the own floorplan check and CI's placement of the top ran
  on these scripts (``make check-rtsa`` on ``build/rtsa2``: pass, 6,678
  flops); the scan shift simulation and flat timing were not run on this
  placement.
