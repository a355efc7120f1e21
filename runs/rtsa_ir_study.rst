Top IR drop with the partition's sign-off power
===============================================

The project's IR script read 2.35% (VDD) and 2.66% (VSS) at the partition
pins of the routed top (5b70b01's final database, ``build/rtsa_prev``), against
the top's 2.0%. It fed each partition copy 48.2 mW, the partition's own
estimate at a toggle rate of 0.1. The partition's fifth sign-off run reads
114.6 mW on the workload run (``test=stream``, TT), and its 1.0% share is
judged at that power, so the top must carry the same current for the two
drops to add. The script now takes that figure from the partition's sign-off
report (``MEASURE_BAND_SIGNOFF``, set by ``scripts/measure.mk``).

Cause
-----

At 114.6 mW per copy the same script reads 5.58% (VDD) and 6.31% (VSS). Almost
all of it comes from how the solver models a block: it ties the middle of each
of the partition's 14 M6 pin straps to one node through 1 milliohm and puts the
instance's whole current on that node. Each copy's 182 mA therefore enters the
top grid at 14 points stacked at the partition's centre, about 13 mA per strap
through one V6 array of 28 cuts (0.29 ohm) and along up to 1.3 um of the
0.288 um M6 strap (1.3 ohm per um) to the nearest M7 strap of its net. The VSS
straps of the west column lie 1.3 um from the centre, which is why VSS reads
worse than VDD there. With a bump every 5.4 um instead of every 50 um the same
lumped model still reads 3.31% and 4.54%, so more than half of the figure lies
between the lumped node and M9, where no M8, M9 or bump change can reach it.

The partition draws its current through its own M5 straps all along its M6
straps. The script now spreads each copy's power over small loads on its M6
straps, one every 5.4 um (1,078 per rail per copy), in equal shares. On the
routed top this gives 0.36% (VDD) and 0.39% (VSS) at the partition pins, and
0.46% and 0.60% at the top's own cells.

Results
-------

Every run below is ``scripts/measure_ir.tcl`` on 4 threads, with bumps every
50 um on M9 (16 um footprint): the script before this change for the lumped
rows, given the sign-off power in place of the partition's estimate, and the
changed script for the spread rows. The ``3_pdn`` databases hold no placed top
cells. "Mesh only" is the top's mesh on M7 to M9 and
its connects to the partitions, built on ``2_3_tapcells.odb`` without the
core rails and taps. Its lumped figures match the full grid's within 0.02%.

=====================  ======================  =============  =========  ============  ============
database               grid                    M7 tracks      partition  VDD           VSS
                                               kept           load       (partition    (partition
                                                                         pins)         pins)
=====================  ======================  =============  =========  ============  ============
routed top, 5b70b01    flow (5.4 um mesh)      2/3            48.2 mW,   2.35%         2.66%
                                                              lumped
3_pdn, full grid       flow                    2/3            114.6 mW,  5.58%         6.31%
                                                              lumped
mesh only              flow                    2/3            114.6 mW,  5.60%         6.33%
                                                              lumped
mesh only, bumps       flow                    2/3            114.6 mW,  3.31%         4.54%
every 5.4 um                                                  lumped
mesh only              flow                    2/3            114.6 mW,  0.37%         0.36%
                                                              spread
routed top, 5b70b01    flow                    2/3            114.6 mW,  0.36%         0.39%
                                                              spread     (cells 0.46%) (cells 0.60%)
mesh only              M7 every 10.8 um        5/6            114.6 mW,  0.67%         0.72%
                                                              spread
=====================  ======================  =============  =========  ============  ============

With the partition's sign-off drops (0.93% and 1.08%, fifth run) the sums are
1.39% (VDD) and 1.68% (VSS) against 3%. The flow's grid needs no change, and
``flow/rtsa/pdn.tcl`` is left as it is, because any edit to it restarts the
top from its power grid stage. An M7 pitch of 10.8 um would keep five sixths
of the M7 tracks and still read under 0.8% at the partition pins; the top's
own cells were not run on that grid.

Not checked
-----------

- The routed top used here is 5b70b01's; the top placed again has no final
  database yet. Its floorplan and grid are the same.
- The partition's power is a TT figure from a run without cell delays, with
  SRAM powers as stated, and the spread loads assume an even current density
  over the partition. The figures are estimates.
- M8 and M9 use the script's resistances (0.336 and 0.356 ohm per square),
  which are lower than sign-off's 0.401.
- Sign-off's own ir check at the top still stops on the locked macro powers.
  If it runs one day with the partition as a lumped instance power, it will
  see the lumped figure, less the bump share (about 3.3% and 4.5% above).
