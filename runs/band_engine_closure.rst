band_engine closure on the routed database
==========================================

The partition of the frozen RTL was built again from synthesis with
``make route-band_engine`` (8 threads, 12 for detailed routing and the repair
round). Three changes came from the sign-off run of the earlier routed
partition (``runs/band_engine_route.rst``): a macro grid on M5, the scan
enable tree repaired after the clock tree, and a repair round on the routed
database with its own extraction. Timing is at the slow corner for setup and
at the fast corner for hold, with 5% OCV and propagated clocks. The SRAM
Liberty is typical only, so every figure on a macro path is an estimate.

Macro supply
------------

The earlier partition dropped 2.45% (VDD) at the 32 x 46 register file of FFT
stage 3. Its supply pins run on M4 across a macro only 6.08 um wide, and the
core's M5 straps, 5.4 um apart, crossed it twice. The macro grid now adds M5
pairs every 1.08 um over each macro and its halo, joined to the macro's M4
pins and to the core's M6 straps. Counted on the power grid stage:

==========================  ============  =============  ==============
macro                       M5 straps     M4-M5 vias     M5-M6 vias
                            before/after  before/after   before/after
==========================  ============  =============  ==============
``fakeregfile_32x46``       2 / 12        22 / 132       8 / 48
``fakeram7_256x32``         4 / 16        220 / 880      32 / 128
``fakeram_256x64`` (each)   6 / 32        330 / 1,705
==========================  ============  =============  ==============

pdngen reports ``PDN-0110`` (no via) 55 times at each of four x positions, where
the last strap over a persistence bank overhangs its pin ends. Those straps
have no M4 via; the others are complete.

Scan enable tree
----------------

The functional constraints hold ``scan_en`` at 0 since 6a381f5, and the tree
repair ran ``repair_design`` under that case analysis, which hides the enable
tree. A trial repair round on the tree database reported up to 727 ps of slew
on the tree's upper nets. The tree stage now lifts the case analysis for the
slew repair, which found 1,409 nets over the 90 ps target against 880 and
added 1,058 buffers. Setup and hold after the tree repair were +6.3 ps and
+9.2 ps with placement wires.

Global and detailed routing
---------------------------

Global routing had no overflow (584,009 um; setup -37.1 ps and hold -18.6 ps
with global-route wires). Detailed routing took 54 minutes on 12 threads at up
to 28.3 GB, with violations falling as 20,900, 2,395, 1,352, 40, 3, 2, 2, 0.

Repair round
------------

``flow/band_engine/extract.tcl`` extracts the routed database, and
``flow/band_engine/eco.tcl`` reads that SPEF into the slow and fast corners,
repairs and routes the changed nets again on the existing wires:

1. Clock leaves. Every leaf driver whose clock pins see more than 55 ps at the
   slow corner is sized up to ``BUFx16f`` and then ``BUFx24``, and a leaf
   still over it is split by a second buffer on the same input at the centre
   of the farther half of its pins. The earlier partition's slow corner read
   7% above its typical one, where sign-off's limit is 60 ps.
2. ``repair_design`` toward 90 ps with the enable tree free, setup with
   ``scan_en`` at 0, and hold with 10 ps of margin at both corners.
3. Legalization with every unchanged cell locked, the wires of every net
   whose pins, cells or places changed destroyed, incremental global routing
   and detailed routing.

The first run of the round stopped in the third pass of its detailed routing::

    [ERROR DRT-1231] Pin u_fft/u_stage5/out_im\[21\]$_DFF_P_/SI does not have access point

The flop was untouched, beside a new hold buffer. The round now legalizes new
and resized cells with a site of padding on each side, and a routing run that
stops so destroys the wires of that pin's cell and runs again. The second
run routed without a retry. Its routing took 37 minutes on 12 threads at up to
33.1 GB, with violations falling as 3,961, 446, 344, 9, 2, 2, 0.

The round's own log (extracted parasitics before any change, then the
resizer's counts):

===============================================  ======================================
before the round (slow setup, both-corner hold)  -7.5 ps, -7.4 ps
clock leaf drivers sized up                      24 (14 to BUFx16f, 10 to BUFx24)
clock leaves split                               9, worst 122.6 ps before
slew repair                                      295 nets, 325 buffers, 100 resized
setup repair                                     12 endpoints, 12 resized
hold repair                                      923 endpoints, 1,040 buffers
nets routed again                                1,504 changed, 1,374 new
===============================================  ======================================

Final database
--------------

``make`` then filled, extracted and streamed the partition and wrote its views.
The corner reports on the extracted final database
(``flow/band_engine/report_corner.tcl``):

=====================================  ==========  ==========  ================
figure                                 slow        typical     fast
=====================================  ==========  ==========  ================
setup WNS / TNS (ps)                   -64.6 /     +97.3 / 0   +146.9 / 0
                                       -1,372.6
hold WNS (ps)                          +7.7        +1.3        -4.3 (TNS -19.3)
slew violations (120 ps)               19          8           8
worst register clock-pin slew (ps)     56.2        49.2        46.4
clock arrival spread (ps)              73.3        71.8        74.4
port registers, worst from the mean    18.9 ps
cells                                  94,342
SLVT share                             0.6%
=====================================  ==========  ==========  ================

The round met its clock target (the typical corner's worst clock-pin slew is
49.2 ps against 60 ps, from 109.7 ps on the earlier partition) but made setup
worse, from -7.5 ps to -64.6 ps. The worst paths run from the core reset
register through the reset distribution, where the slew repair put a
``BUFx2`` (``wire9296``) into a chain of ``BUFx16f`` buffers::

     4   20.2  101.4   53.4  788.7 v wire9296/Y (BUFx2_ASAP7_75t_L)
    ...
                            -64.6   slack (VIOLATED)

The resizer warned ``EST-0027 no estimated parasitics. Using wire load
models.`` throughout the round: with the SPEF read and no estimate set, every
net that it changed was timed with wire-load models, so the slew and setup
repairs judged their own buffers on zero-length wires. Twelve of the 19 slew
violations are on the inputs of leaf clock buffers (up to 128.9 ps), whose
parent nets were loaded by the larger leaf drivers and the split buffers.
The next round must estimate the changed nets (placement estimates set
before the SPEF is read), check the parents of the resized clock buffers, and
time setup again after the slew repair.

Sign-off
--------

The first ``signoff run signoff/band_engine.toml --record`` on this
partition ended::

    SIGNOFF FAIL band_engine (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, power, parasitics, clocks; open: size, ir, slack, electrical

Seven of the failures were one fault of the repair round: each split clock
buffer had its net's name, and Yosys stopped on the layout netlist::

    ERROR: Cannot add cell `\clknet_leaf_135_clk_regs_split' because a signal with the same name was already created

so rtl, structure, crossings, equiv, power, ir and the final netlist's
gate-level simulation could not run, and the parasitics check listed the nine
split nets as without parasitics although they are routed. ``clocks`` failed
only because its pending row no longer had a miss under it: the worst
register clock-pin slew now passes. ``make sims`` stopped on the same netlist
in Verilator. The final stage now renames a cell that shares a net's name
(the nine split buffers get ``_buffer``), and the partition was finished
again from its repaired database.

Passed in that run: lock, design, placement, grid, bench, coverage, corners,
lvs, macros, exceptions, constrained, sdc, routing, drc, mutants and goals.
Slack missed setup at -64.6 ps (40 endpoints) and hold at -4.3 ps
(12 endpoints) at the fast corner in both modes, and electrical found 19
slew misses at the slow corner and 8 at the other two.

The own scripts on the final partition: SLVT 0.6% of 94,342 cells
(``make measure-slvt``), IR drop 0.64% (VDD) and 0.63% (VSS) with the top's
M7 every 5.4 um as the feed (``make measure-ir``), and 256 repairs needed for
rev B against 3,774 allowed (``scripts/rev_b_margin.tcl``, REV B MARGIN PASS).

The second run, on the renamed final database, passed structure,
crossings, equiv, power and gatesim (16 of 16 items) as well, and
``make sims`` passed: the scan shift through the four chains of the final
partition and the 16 chains of the placed top, and the four-state runs.
Parasitics failed only on its pending row, which had no miss under it any
more and is removed. Clocks now failed: with the split nets extracted, four
register clock pins read up to 64.3 ps at the typical corner
(``u_correction/u_multiply_re/product[28]``) against 60 ps, where the flow's
own corner report reads 49.2 ps at the worst pin; the two have not been
reconciled. Slack,
electrical and size stayed as in the first run, and drc, lvs, routing and
mutants passed again. The run ended::

    SIGNOFF FAIL band_engine (not signed off): 22 passed; failed: ir, parasitics, clocks; open: size, slack, electrical

where ir and parasitics failed only on their stale pending rows (both checks
pass, and the rows are removed), and clocks on the four pins above, which now
have a row.

Extraction with the cut resistances, and a new repair round
-----------------------------------------------------------

Sign-off extracts each corner after setting every cut layer's resistance
from the platform's ``setRC.tcl`` (17.2 ohm per V1 to V3 cut, 11.8 for V4
and V5, 8.2 for V6 and V7, 6.3 for V8). The technology LEF has none, and
the flow's own extraction had left them at zero, which is why the flow read
49.2 ps at the worst clock pin where sign-off read 64.3 ps.
``extract_to`` (``flow/common/eco.tcl``) now sets the same per-cut values
before it extracts. On the routed database before any repair the worst
register clock pin then reads 122.6 ps at the slow corner
(``clknet_leaf_148_clk_regs``, 16 registers), and 18 of the 411 leaves are
over 52 ps.

The repair round was rebuilt around what the earlier round and the sign-off
runs showed:

- Every leaf over 52 ps at the slow corner is sized up a step at a time,
  and split by a second buffer at the strongest size. The tree above is then
  held to 80 ps at its buffer inputs, since the larger leaves had loaded
  their parents to 136 ps (sign-off's electrical misses at TT and FF).
- The estimator is set to placement after the clock changes and the
  extraction read over it again, so that repair_design and repair_timing
  time new nets by placement instead of wire-load models (EST-0027 had put
  a BUFx2 into the reset distribution). The estimate must come after the
  clock changes, because repair_design stops on pending ones (EST-0104).
- A data net whose driver is still over 95 ps after repair_design is
  buffered at its driver. repair_design leaves a net alone when its driver
  has no stronger size, as with the AOI211x1 that drove 33 um in
  ``u_twiddle1``'s adder at 167 ps.
- The setup repair removes no buffers. Merging the routes of a removed
  buffer's two nets stopped incremental global routing with GRT-0703 where
  one of them was new in the session.
- New and resized cells keep two sites from their neighbours. With one site,
  routing stopped in its third pass with DRT-1231 on a flop's SI pin, and
  the retry could not find the cell, because the router prints the name
  with its escapes.
- The extraction and repair scripts take their input, extraction and
  output by name, so that a second round can follow on the first round's
  own extraction. The Makefile runs one, and a round that changes no net
  keeps the routing as it is.

The first run of this round stopped in the third pass of its routing with
DRT-1231 on ``u_fft/u_stage5/out_im[21]`` (SI) and ``tbl_wr_addr_q[1]``
(SE), even with two sites of padding, and the retry, now finding the cells,
routed again from the start. The repair itself (6 threads) read::

    == clock leaves pass 1: 18 nets over 52 ps, 17 buffers sized up, 1 split
    == clock leaves pass 3: 9 nets over 52 ps, 0 buffers sized up, 9 split
    == clock tree pass 1: 4 nets over 80 ps, 1 buffers sized up, 3 split
    [INFO RSZ-0038] Inserted 322 buffers in 213 nets.
    == 8 data nets over 95 ps buffered
    [INFO RSZ-0032] Inserted 1103 hold buffers.
    == after repair
    worst slack max 6.50
    worst slack min 10.00

Its routing did not converge. It held 474 violations from the third pass to
the sixty-fourth (232 shorts, mostly on M2, 176 of the 474 on a net that the
round added, and 86 cut spacing violations on V5), where the earlier
round had ended at 0. The markers were matched to the cells under them
(within 0.3 um): 236 lie on a cell that the round added (158 of them M2
shorts), 71 are the V5 cut spacing over a macro, where the macro grid puts
M5 pairs every 1.08 um, and 167 are on neither. Why the router stopped
repairing them after its third pass is not analysed yet. The final stage, its
views and the flow's corner reports were run on this database anyway, to see
what the round does to timing:

=============================  ==================  =====================
figure (flow report, final)    before (d18a43c)    this round (14697d1)
=============================  ==================  =====================
setup WNS, slow                -64.6 ps            +5.5 ps
hold WNS, fast                 -4.3 ps             -6.8 ps (TNS -32.7)
slew misses, slow / fast       19 / 8              3 / 0 (147 ps in
                                                   ``u_twiddle3``)
worst clock-pin slew, typical  49.2 ps (no cuts)   58.4 ps (with cuts)
worst clock-pin slew, slow                         68.6 ps
port registers from the mean   18.9 ps             20.5 ps
routing violations             0                   474
=============================  ==================  =====================

The worst clock pin is now on ``clknet_split_0``, the split half of the
leaf that read 122.6 ps, with 17 pins at 68.6 ps at the slow corner: the
split was timed with the pessimistic stale extraction of the whole leaf and
its new half with a placement estimate. No ``signoff run`` was made on this
database, because its routing has violations and the session's time ran
out; the figures in ``signoff/pending`` for slack, electrical and clocks are
those of the second sign-off run of the earlier database.

Full routing after the repair round
-----------------------------------

The repair round of 14697d1 was run again unchanged (8 threads), with the
same result (``worst slack max 6.50``, ``worst slack min 10.00`` on the
earlier routing's extraction; 322 slew buffers, 8 buffered data nets, 1,103
hold buffers, 45 clock nets resized or split). From 111f87f the round ends by
destroying every signal wire, and the stock global and detailed routing
scripts run again on its database as ``7_4_grt`` and ``7_5_route``, in place
of routing only the changed nets on an incremental global route (which had
held 474 violations).

- Global route (``7_4_grt``): no overflow on any layer (M2 42.4%, M3 30.3%,
  M4 14.9%, M5 4.5%, M6 15.5% of the resources), 589,680 um; setup -27.7 ps
  and hold -11.3 ps with global-route wires.
- Detailed route (``7_5_route``, 6 threads, beside the top's routing on 12):
  1 h 48 min at up to 26.8 GB, violations 20,720, 2,399, 1,303, 32, 8, 8, 0.

The flow's corner reports on the final database (``make
build/band_engine/reports/6_final_{slow,fast,typical}.txt``):

=============================  ===================  ==================
figure (flow report, final)    incremental (474     full routing
                               violations)          (111f87f)
=============================  ===================  ==================
setup WNS, slow                +5.5 ps              +0.9 ps
hold WNS, fast                 -6.8 ps              -11.7 ps (TNS
                                                    -393.8 ps)
slew misses, slow              3                    19 (151.8 ps)
worst clock-pin slew, typical  58.4 ps              74.2 ps
worst clock-pin slew, slow     68.6 ps              82.6 ps
port registers from the mean   20.5 ps              22.7 ps (slow)
routing violations             474                  0
=============================  ===================  ==================

The full routing routes every net again, so the clock leaves that the round
had sized on the earlier wires got new wires: the worst leaf is now
``clknet_leaf_263_clk_regs`` (32 pins in ``u_correction``), which the round
did not touch. Hold and slew moved the same way. A repair round that sizes
and buffers only, with the few changed nets routed on the existing wires, is
the next step; the flow does not have it yet.

.. image:: img/band_engine_rerouted.png

Third sign-off run
------------------

``signoff run signoff/band_engine.toml -j 4 --record`` on this database
(111f87f, 4 cores, beside the top's repair round and CI):
67 minutes. ``SIGNOFF FAIL``: 22 checks passed, among them drc (0 markers),
lvs, equiv, routing's own items, grid, macros, crossings, gatesim, bench,
coverage and mutants; setup passes at every corner. What failed::

    FAIL  routing      5 of 6 items passed
        fail pending/*: nothing fails under the pending row band_engine:routing: remove the row
    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 1.0761 % (at most 1), 7.53 mV at clkbuf_leaf_163_clk_regs (222.156, 54)
    OPEN  size         fail cells: 79501 cells (at most 78000), buffers and ties aside; 52000 planned
    OPEN  slack        hold/func/FF: -0.011663 ns, 91 of 25073 endpoints miss, by 0.3937 ns in all
                       hold/func/TT: -0.005535 ns, 22 endpoints; hold/func/SS: -0.001144 ns, 3 endpoints
                       (the same in shift)
    OPEN  electrical   slew/func/SS: 19 pins over; worst u_correction/gain_difference[13]$_DFF_P_/D 0.1518 ns (at most 0.12)
    OPEN  clocks       slew/func/TT: 74.172 ps (at most 60), u_correction/bin_re[3][12]$_DFF_P_/CLK; 18 of 12251 pins over

The routing failure is the stale pending row, now removed, since the block
routes clean. The VSS drop is new: the earlier run failed VDD at 2.45% at the
stage 3 register file and passed VSS; with the macro grid VDD passes and VSS
reads 1.08% at a leaf clock buffer at (222.2, 54.0). It stands in the
pending list as ``band_engine:ir``; its cause is not analysed. The flow's
report and sign-off agree on hold at FF (-11.7 ps), setup at SS (+0.9 ps)
and the clock-pin slew at TT (74.2 ps).

Why the full routing undid the clock leaves
-------------------------------------------

Read from the databases with OpenROAD's Python odb (a short script, not
kept; lengths from each net's routed wire and from its global-route guides):

============================  ======================  ======================
``clknet_leaf_263_clk_regs``  first routing           full routing after
(32 clock pins, BUFx12)       (``7_2_route``)         the round (``7_5_route``)
============================  ======================  ======================
routed wire                   82.4 um                 120.8 um
of it on M3                   23.9 um                 61.2 um
of it on M6                   22.7 um                 none
global-route guides           M2 to M6                M2 to M4 only
============================  ======================  ======================

Over all 476 and 491 clock nets, the guides of the two global routes are
spread over the layers alike (M5 2,255 and 2,315 um, M6 1,822 and
1,891 um), so this is no setting that the second route lost: a fresh global
route gives single leaves other wires, and this one lost its M6 trunk and
half again of its length, and with them 30 ps of clock-pin slew. A leaf
sized on one routing's extraction therefore does not hold on the next.
The next repair of the partition's clock leaves works on the final
routing's extraction and routes only the nets that it changes, so that the
other leaves keep their wires.

The last repair round, written (stage ``7_7_eco``)
--------------------------------------------------

``flow/band_engine/eco_final.tcl`` repairs on the final routing
(``7_5_route`` with its own extraction, ``7_6_extract.spef``) and routes only
the nets that it changes: an incremental global route around the edits, the
wires of the changed nets destroyed, and the detailed router on those
alone. It aims the clock leaves at 56 ps at the slow corner (the typical
corner read 10% lower on the routed partition, 74.2 against 82.6 ps on one
leaf), the tree's buffer inputs at 80 ps, slew toward 95 ps, setup with a
5 ps margin and hold with 10 ps. It ran twice in a scratch folder, on the
same inputs as the stage (the extraction there was written by
``flow/band_engine/extract.tcl`` from ``7_5_route``):

=====================================  =========================  =========================
                                       run 1 (leaves at 52 ps)    run 2 (leaves at 56 ps)
=====================================  =========================  =========================
before: setup, hold (slow, fast)       +0.9 ps, -11.7 ps          same
worst clock net before                 82.6 ps (leaf 263)         same
clock leaves sized / split             7 / 9                      3 / 6
clock tree buffers sized / split       6 / 4                      6 / 4
slew buffers (repair_design)           114 on 91 nets             114 on 91 nets
hold buffers                           359 (758 endpoints)        343 (762 endpoints)
after, on estimates: setup, hold       +5.25 ps, +10.01 ps        +5.25 ps, +10.01 ps
cells added or resized                 1,245                      1,219
nets to route                          2,246                      2,211
routing                                stopped by memory at 20%   stopped in pin access
                                       of pass 0 (25 GB, 0        for the top's sign-off
                                       violations so far)         run
=====================================  =========================  =========================

The router of this round needs about as much memory as the block's full
routing (26.8 GB), since it loads every cell and pin, so it must run with no
other large job on the machine. ``make route-band_engine`` does not yet
include the stage: ``final.tcl`` reads ``7_5_route.odb`` until the round has
routed clean.

The last repair round, routed (7_7_eco)
---------------------------------------

``make build/band_engine/7_7_eco.odb`` (``ROUTE_THREADS=12``, the script of
3a1353a, alone on the machine) ran the round on ``7_5_route`` and its
extraction. The repair was the same as the scratch folder's second run:
1,219 cells added or resized, 2,211 nets to route, estimates +5.25 ps setup
and +10.01 ps hold. The detailed router took 40 min 49 s and peaked at
33.4 GB, and ended with 0 violations. ``final.tcl`` now reads
``7_7_eco.odb`` (bb61d1d). The stage's log was later overwritten by a
make run that restarted the stage and was stopped at once (the database is
the one written at the end of this run); its figures here were read from it
before.

The partition's own corner reports on the final database
(``make .../reports/6_final_{slow,fast,typical}.txt``)::

    slow     setup WNS 4.4 ps, TNS 0.0 ps; hold WNS 1.8 ps
    fast     setup WNS 151.5 ps; hold WNS -7.1 ps, TNS -26.5 ps
    typical  setup WNS 111.1 ps; hold WNS -0.9 ps, TNS -0.9 ps
    cells 95,773 (hold buffers 4,857, 2.65% of cell area), SLVT 0.6%
    slew violations 0 at every corner
    worst clock-pin slew 68.5 ps (slow), 59.4 ps (typical), 55.2 ps (fast),
      on clknet_split_17, a leaf that the round split
    port registers: worst 21.2 ps from the mean (slow)

The fast-corner hold misses are scan paths (QN to SI) between registers on
leaves that the round changed: ``u_fft/u_twiddle1/looked_up_re[26]`` to
``out_re[16]`` launches at 218.5 ps and captures at 276.2 ps, so the 58 ps of
skew exceeds the hold buffer the round put there. The round repaired hold on
placement estimates for the split leaves' new nets, which the routing then
changed.

.. image:: img/band_engine_7_7_eco.png

Fourth sign-off run
-------------------

``signoff run signoff/band_engine.toml -j 8 --record`` on this final
database (scripts of a64e11a for the partition, 8 cores, beside the top's
placement runs): about 36 minutes. ``SIGNOFF FAIL``: 23 checks passed, among
them drc, lvs, equiv, routing, rtl, mutants, gatesim, macros, power and
corners. What did not::

    OPEN  size         fail cells: 79501 cells (at most 78000), buffers and ties aside; 52000 planned
    OPEN  slack        hold/func/FF: -0.007126 ns, u_fft/u_twiddle1/looked_up_re[26]$_DFF_P_/QN to
                       u_fft/u_twiddle1/out_re[16]$_DFF_P_/SI; 6 of 25073 endpoints miss, by 0.02649 ns in all
                       hold/func/TT: -0.000861 ns, u_fft/u_stage1/sample_im[5] to sample_im[7] (SI); 1 endpoint
                       (the same in shift)
    OPEN  ir           fail drop/VSS: 1.0797 % (at most 1), 7.56 mV at clkbuf_leaf_163_clk_regs (222.156, 54)
    FAIL  electrical   fail pending/*: nothing fails under the pending row band_engine:electrical: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row band_engine:clocks: remove the row

Transition and clock-pin slew now pass at every corner, so both pending rows
go. Setup passes at every corner (+4.4 ps at SS). Hold misses by 7.1 ps at
FF on 6 endpoints, against -11.7 ps on 91 in the third run.

The VSS drop is where it was. Its worst cells sit at the east end of a row
segment: the row's end cap (``PHY_EDGE_ROW_196_4_Right``) is at
x = 222.7 um, and the ten worst cells all lie within 2.4 um of it; the next
worst group is 25 um west, near x = 196.6 um (``ir/VSS.voltage.csv`` of
this run). Whether the M5 straps and their vias reach that row end was not
checked. The grid was not changed in this run; a change there is a change to
the power grid stage and a full partition run.

A second round with the tree kept (7_9_eco, not in the flow)
------------------------------------------------------------

``eco_final.tcl`` takes its input, extraction, output and whether to repair
the tree from the environment (bb61d1d; the defaults repeat 7_7_eco, so that
stage's database stands for the script as it is now). ``7_9_eco`` repairs on
7_7_eco's own extraction (``7_8_extract.spef``) with the tree left as
routed: 8 slew buffers, 4 resized cells, 74 hold buffers for 146 endpoints,
160 cells in all, estimates +5.14 ps setup and +10.01 ps hold. Its detailed
routing (12 threads, 35 min 27 s, 33.6 GB peak) read 315, 63, 383, 119
and 113 violations after its first passes and then stayed at 57 through
the last pass: 39 metal spacing, 13 shorts and 5 cut spacing (34 on M2, 17
on M1, 5 on V5, 1 on M3); 27 of them are against the VDD or VSS rails and
11 more involve a clock net that the round did not touch
(``reports/7_9_eco_drc.rpt``). The stage stays out of the final
database.

``flow/band_engine/route_fix.tcl`` (stage ``7_10_fix``, 47609ce) destroys the
wires of every signal net that such a report names and routes them again on
the kept wires. Only its dry run (``FIX_DRY=1``) has run: it found all 49
nets that the 57 violations name, 47 signal nets and the two rails. Among
the signal nets are the clock root (``clk_regs``, ``clknet_0_clk``, the
delay chain ``delaynet_*``), two branches, three leaves and the persistence
gate's clock ``u_persist/gated_clk``, 12 clock nets in all, whose wires
the router had moved while it worked around the new cells; routing them
again moves the partition's insertion delay, so its views would change.

Synthesis probes on the size miss
---------------------------------

Two syntheses of the partition's RTL in scratch folders (ORFS ``synth``
alone, as ``make`` runs it, with one setting changed each), to see whether
mapping alone brings the synthesized count under the 78,000 cells of the
size check (the netlist of the flow counts 83,215 cells in Yosys's
statistics, 79,501 in sign-off's count with buffers and ties aside):

====================================================  ==================  =================
setting                                               cells (Yosys)       area (Yosys)
====================================================  ==================  =================
as in the flow (ABC speed script, Kogge-Stone LCU)    83,215              15,334.9 um2
``ABC_AREA=1`` (ABC area script)                      113,878             17,730.2 um2
default Yosys LCU (``SYNTH_OPERATIONS_ARGS``)         82,689              15,275.9 um2
====================================================  ==================  =================

Neither reaches the 1,501 cells that the check asks for: the area script
maps to more and smaller cells, and the adder choice saves 526. Neither
netlist was placed or signed off, and the flow's settings are unchanged.
The miss stays on the pending list with its cause, the exact multipliers.

Route fix of the second round (7_10_fix) and fifth sign-off run
---------------------------------------------------------------

``make build/band_engine/7_10_fix.odb`` (``route_fix.tcl``, 12 threads,
with 7_7_eco, 7_8_extract and 7_9_eco kept as built) destroyed the wires of
the 47 signal nets that 7_9_eco's 57 violations name, kept the two rails,
and routed them again on the kept wires. The router read 113 violations
after its first pass, 5 after the second and third, and 0 after the fourth:
33 min 51 s, 28.8 GB peak, 446,114 um of wire, 0 antenna violations
(``logs/7_10_fix.log``). ``final.tcl`` now reads ``7_10_fix.odb``, and the
final database, GDS and the three timing views were built again from it
(one session a corner).

The flow's corner reports on that final database (``reports/6_final_*.txt``,
extracted parasitics)::

    cells 95928 (hold buffers 4987, 2.72% of cell area), cell area 13373.8 um2
    slow     setup WNS   5.1 ps; hold WNS 14.3 ps; slew and cap violations 0
    fast     setup WNS 151.4 ps; hold WNS  8.0 ps
    typical  setup WNS 111.0 ps; hold WNS 14.2 ps
    clock arrival (slow) mean 404.0 ps, spread 55.5 ps, worst clock-pin slew 68.5 ps

``signoff run signoff/band_engine.toml -j 8 --record`` on it (about
30 minutes, beside the top's global route stage): ``SIGNOFF FAIL``, 25
checks pass. Timing now passes at every corner and in both modes::

    setup  SS +5.141 ps   TT +111.0 ps   FF +151.4 ps
    hold   SS +14.32 ps   TT +14.23 ps   FF +7.983 ps
    FAIL  slack   fail pending/*: nothing fails under the pending row band_engine:slack: remove the row
    OPEN  size    79501 cells (at most 78000), buffers and ties aside
    OPEN  ir      drop/VSS: 1.0796 % (at most 1), 7.56 mV at clkbuf_leaf_163_clk_regs (222.156, 54)

The slack row is removed from the pending list; the check failed only for
the stale row. Size and the VSS drop are open as before.

.. image:: img/band_engine_7_10_fix.png

The VSS drop, read from the grid of ``7_7_eco.odb`` (the grid is the same in
every routed database): the core grid's M5 pair at x = 222.72 um (VSS) and
222.91 um (VDD) is cut between y = 16 and 60.5 um, where it would cross the
2 um halo of the persistence bank to its east (``u_persist/g_bank[0]``,
fakeram_256x64 from x = 224.8 um; the macro grid's own M5 pairs start at
x = 225.0 um).
The rows beside that macro therefore end 5.4 um past the last M5 VSS strap,
at x = 217.32 um, and the drop along the row at y = 54 um rises from
2.2 mV at x = 217 um to 7.56 mV at the row end (``ir/VSS.voltage.csv`` of
this run). The same holds wherever a macro's halo cuts a core strap beside a
row end. A strap at each such row end is a change to the power grid stage,
and with it a full run of the partition; it was not made.

A probe of that stage alone (``pdn.tcl`` with the macro grid's halo set to
0 instead of the 2 um placement halo, run on ``2_4_tapcells.odb`` in a
scratch folder) keeps the core pair at x = 222.72 um over the whole core
height (y = 1.06 to 72.92 um), next to the macro grid's first pair at
x = 225.04 um, with the same 220 PDN-0110 warnings (M4 to M5 vias that
do not fit) as the flow's grid. No placement, routing, DRC or IR analysis
ran on that grid.

Synthesis with the small modules flattened
------------------------------------------

The flow kept every module of the partition as its own module
(``SYNTH_MINIMUM_KEEP_SIZE = 0``), and slang gives every instance its own
module, so each multiplier, adder and delay line was mapped by its own ABC
run. Two costs came from that:

- Every flip-flop maps to ``DFFHQNx1``, whose output is inverted, and the
  inverter behind it could not be taken into logic on the far side of a
  module port. Of the 13,104 inverters, 1,861 ran from a flip-flop straight
  to a module output and 597 from a module input into logic.
- Constants on module inputs stayed unused: the zero top bit of every low
  slice operand in the twiddle multipliers, the tied carry inputs of
  ``band_add``, and the factor sum and difference adders, which each slice
  of a twiddle multiplier repeats.

With a keep size of 5,000 gate equivalents, Yosys keeps the large units
(the three twiddle multipliers, the three correction multipliers, the power
unit, the FFT and its first two stages, the window, and the table, ROM and
bank wrappers) and flattens the rest into them. The three twiddle multipliers
drop from 39,546 to 31,019 cells. The RTL is unchanged.

Each setting was one ORFS synthesis of the partition on one thread, with the
rest of ``config.mk`` as committed. Cells are counted as the size check
counts them (buffers and tie cells aside, inverters counted), and slack is
the flow's 1_synth report at ideal clocks:

=================================  ======  =========  =======  ==========  =========
setting                            cells   inverters  buffers  flip-flops  setup WNS
=================================  ======  =========  =======  ==========  =========
every module kept (before)         79,501  13,104     3,665    12,251      +128.4 ps
``SYNTH_ARGS = -noabc -booth``     79,640  13,080     3,853    12,257      +92.7 ps
keep size 3,000                    72,173  9,850      3,350    12,127      +128.6 ps
keep size 5,000 (now in the flow)  68,277  8,551      3,453    11,850      +110.2 ps
keep size 12,000                   67,438  8,395      3,498    11,848      +53.7 ps
flat (``SYNTH_HIERARCHICAL = 0``)  64,917  8,118      3,242    11,845      +25.5 ps
=================================  ======  =========  =======  ==========  =========

Booth encoding changes only the power unit's squares, because the twiddle
and correction multipliers are written out as carry-save trees, and it made
the count and the slack worse. With fewer modules kept, ABC maps whole units
at once and trades the paths that it sees as short, so the flat netlist's
worst path runs from a persistence bank's read data into the forwarding
loop, where ABC does not see the macro's output delay::

      25.5  19  u_persist.g_bank[0].u_bank.u_memory/rd_out[1] -> u_persist.count_word[12]$_DFF_P_/D

At 5,000 the worst path is the squarer path as before, 18 ps shorter on
slack, and 21 endpoints are within 150 ps of failing (16 before)::

     110.2  22  u_stitch.stitched_im[1]$_DFF_P_/QN -> u_power/cross_product[0][39]$_DFF_P_/D

The 401 flip-flops fewer are constant or repeated bits of the twiddle
multipliers' carry-save rows, and the copies of the factor registers that
each slice keeps (``factor``), which now merge as the cosine copy already
did. Their fanout is left to the placement repair.

``signoff run signoff/band_engine.toml --only size`` on the new netlist::

    pass cells: 68277 cells (at most 78000), buffers and ties aside; 52000 planned
    figures: synth_cells=71742 logic_cells=68277 registers=11850

The ``band_engine:size`` row stays on the pending list until the partition
built from this netlist has its own sign-off run. ``--only gatesim``
passed all eight bench runs on the synthesized netlist from three random
starts and from all ones. Its final netlist part could not run, because this
netlist has not been placed or routed. With the synthesized database copied
to the final database's place in a scratch build, ``--only rtl`` proved the
netlist equal to the RTL with no random runs (9 min 28 s, 2 threads)::

    pass outputs: 170 of 170 outputs proved equal to the RTL
    pass registers: 11954 of 11954 registers' next states proved equal to the RTL
    pass clocks: 11914 of 11914 registers' clocks and edges proved equal to the RTL
    pass resets: 11914 of 11914 registers' resets and sets proved equal to the RTL
    pass macros: 782 of 782 macro inputs proved equal to the RTL

``--early`` on the synthesized netlist passed lock, sdc, constrained and
exceptions. Not run: placement and everything after it, the equiv check
(which needs a final netlist), and the top with the new partition. The
routed figures above come from the netlist before this change.
