RTSA engine plan
================

The RTSA engine computes a live spectrum and a persistence display for a
band-interleaved oscilloscope. Each digitized band delivers one 12-bit I/Q
sample per cycle of the 1.06 GHz core clock. The engine windows every band,
transforms it with a 256-point FFT, corrects gain and phase per bin, stitches
neighbouring bands where they overlap, and turns each bin into a logarithmic
power code. The codes go two ways. Spectrogram lines stream to the memory
controller, and hit counts build up in a persistence grid that the display
processor reads out. A host loads the window, correction and seam tables over
AHB-Lite.

The engine is built in the ASAP7 PDK at two levels. The partition
``band_engine`` processes one band and is hardened once and placed once per
band. The top level ``rtsa`` holds the partitions, the seam units that stitch
them, the spectrogram and readout units and the registers. Everything you see
at the ports and registers, including the exact arithmetic, is specified in the
RTSA engine interface document, and this plan does not repeat it.

A band covers 256 bins of fs/256. With fs = 1.0604 GHz (a period of 943 ps) a
bin is 4.14 MHz wide, and each band yields a spectrum every 256 cycles
(241 ns). Neighbouring bands are centred 224 bins apart and share 32 bins, so
the stitched span is 256 + 224 (``NUM_BANDS`` - 1) bins. At eight bands that
is 1,824 bins, or 7.55 GHz.

Units
-----

Partition ``band_engine``
~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow through the partition is from the band input to the persistence
banks, in the order of the table. Cell counts are estimates from the unit
plans and are replaced by synthesis figures in the run records.

=================  ===============================================  =============================  =======
unit               function                                         memory                         cells
=================  ===============================================  =============================  =======
window             12-bit I and Q times separate 16-bit             ``fakeram7_256x32``            1,000
                   coefficients
FFT                radix-2\ :sup:`2` single-path delay feedback,    ``fakeregfile_128x64``,        14,000
                   8 stages, twiddle multiplies after stages 2,     ``fakeregfile_64x64``,
                   4 and 6                                          ``fakeregfile_32x46``
correction         complex gain and phase per bin                   ``fakeram7_256x32``            2,700
stitch port        overlap bins out, merged bins in, stream delay   none                           800
                   of ``STITCH_LATENCY``, ownership flags
power              squared magnitude, log2 code, row mapping        none                           2,300
reorder            bit reversal of the 8-bit persistence token      none                           2,000
persistence        8-bit saturating counts, read-modify-write       4 x ``fakeram_256x64``         2,000
                   with forwarding, readout access
control            frame tags and validity, table writes, clock     none                           500
                   gates
repair             hold and placement buffers                       none                           3,000
=================  ===============================================  =============================  =======

The repair line is sized from the macros. With the write masks tied and the
clocks set aside, the nine macros have about 600 address, data and enable
inputs. Each needs about 50 ps of hold delay at the fast corner, which takes
two to five buffers. Repair therefore adds 1,200 to 3,000 cells (estimate). The partition is
therefore planned at about 26,000 cells after synthesis and 28,000 as placed.

The nine macros per partition are listed below. Eight bands give the 72 macros
that the requirements plan for.

======================  ====================  =====  ===============  =========
macro                   use                   count  size (um)        area (um2)
======================  ====================  =====  ===============  =========
``fakeram7_256x32``     window, correction    2      8.36 x 42.0      702
``fakeregfile_128x64``  FFT stage 1 delay     1      8.36 x 33.6      281
``fakeregfile_64x64``   FFT stage 2 delay     1      8.36 x 28.0      234
``fakeregfile_32x46``   FFT stage 3 delay     1      6.08 x 16.8      102
``fakeram_256x64``      persistence banks     4      16.72 x 42.0     2,809
total                                         9                       4,128
======================  ====================  =====  ===============  =========

Top ``rtsa``
~~~~~~~~~~~~

================================  ======================================================  =======
unit                              function                                                cells
================================  ======================================================  =======
band input pipeline               registers each band's 25 bits at the west edge and      1,000
                                  carries them to every partition with equal depth
seam units (``NUM_BANDS`` - 1)    weighted merge of the 32 overlap bins of one seam,      11,000
                                  weights shared by all seams
spectrogram unit                  one 128-bit line per slot, decimation, credit count     800
persistence readout unit          walks the grid band by band, response buffer,           1,200
                                  AXI4-Stream output
AHB-Lite slave and registers      fabric-side front end, request and acknowledge          2,500
                                  crossing, core-side registers, table-load path
reset, frame and trigger          synchronizer, frame grid, equal-depth pipelines         500
================================  ======================================================  =======

These counts are estimates. The seam units grow with the band count at about
1,570 cells per seam.

Band count
~~~~~~~~~~

``NUM_BANDS`` is the only sizing parameter. It is planned at 8, and you may set
it from 6 to 8 so that the total comes nearest 225,000 cells as placed. With
*P* the placed cells of one partition and a top of about
6,000 + 1,570 (``NUM_BANDS`` - 1) cells, the estimates give:

============  ==============  ================
bands         total cells     against 225,000
============  ==============  ================
6             181,900         -19%
7             211,400         -6%
8             241,000         +7%
============  ==============  ================

At the synthesis estimate of 26,000 per partition, eight bands give exactly
225,000 cells. After repair the choice is close. Eight bands stay nearest as
long as *P* stays below about 27,800 cells, and seven bands are nearer above
that. The band count is therefore chosen on the counts of the first placement
with repair, not on the synthesis counts, and the run record of that placement
states the counts and the choice.

The first synthesis gave 83,119 cells for the partition and its placement with
repair 87,312, three times the estimate, because the exact twiddle and
correction multipliers at one sample per cycle hold about 45,000 cells. No band
count then reaches 225,000 cells, and six bands come nearest at 556,525 cells
as placed (the band count record in ``runs/``). ``NUM_BANDS`` is therefore 6,
with 54 SRAMs and a stitched span of 1,376 bins. Narrower twiddle and
correction arithmetic is the change that would bring the partition back
towards its plan.

Word widths
-----------

The widths and rounding points of the interface's FFT section follow from the
delay-line macros. The window product of a 12-bit sample and a 16-bit
coefficient has 28 bits. Each butterfly stage adds one bit, which gives 29
bits after stage 1 and 30 after stage 2. These fit the 32-bit halves of the 64-bit words of
``fakeregfile_128x64`` and ``fakeregfile_64x64`` with three and two guard bits.

The twiddle factors are scaled by 2\ :sup:`14`, and a complex product can grow
by a further factor of the square root of 2. The first twiddle product
therefore stays near 2\ :sup:`43.5`, below the 2\ :sup:`44` that 22 bits hold
after 23 bits are rounded off.
With the bit that stage 3 adds, its 23-bit parts fill the 46-bit word of
``fakeregfile_32x46`` exactly. The later twiddles see 24-bit values and round
off 17 bits, which gives 22 bits again. Stages 4 to 8 then stay at 23 and 24
bits, and no stage needs saturation. Their delays of 16, 8, 4, 2 and 1 words (about
1,470 bits) are flip-flops.

The correction multiplies the 24-bit FFT result by 16-bit gains, rounds off
20 bits and saturates to 20 bits. Every later unit works on 20-bit parts, so
the squared magnitude needs 40 bits and the merge difference 21 bits.

Frames and bin order
--------------------

The FFT emits its bins in bit-reversed order. Slot *t* of a frame carries
bin br8(*t*). A full reorder would cost a second 256-word memory per band.
Correction, stitching, power and the spectrogram therefore work in slot order,
and only the 8-bit persistence token (row, owned, accumulate) is put into
column order. A delay-line bit reversal of 256 values needs
(16 - 1)\ :sup:`2` = 225 words, which is 1,800 flip-flops for the 8-bit token.

A frame is 256 samples. Frames run back to back from the first accepted
``frame_strobe`` after a core reset, and each frame carries its own flags
through the pipeline as a 3-bit tag. Samples, ``frame_strobe`` and
``trig_gate`` reach every partition through pipelines of equal depth. Every
band therefore works on the same slot of the same frame in the same cycle. The seam
units rely on this lockstep to pair bins by cycle alone.

The frame grid may only move in steps of 8 samples. Because bands are 224 of
256 bins apart, moving the frame start by one sample turns band *i* + 1 against band
*i* by 7/8 of a turn at their seam. A move of 8 samples is 7 whole turns and
leaves the seam unchanged. A move of 4 samples is half a turn, and the merged
bins near *k* = 16, where the weight is about one half, would cancel. The
correction tables are calibrated for one start phase modulo 8, and a grid step
of 8 also keeps the persistence bank schedule, whose period is 8 cycles. The
strobe rules are in the interface's Frame timing section.

Stitching
---------

Bin 128 + *k* of band *i* + 1 is the frequency of bin 96 + *k* of band *i*.
The bit reversal maps the three low slot bits to the three high bin bits, so
slot bits 001 carry bins 128 to 159 and slot bits 110 carry bins 96 to 127,
with *k* = br5 of the upper five slot bits in both cases. The upper band's bin
B therefore arrives 5 slots before the lower band's bin A of the same
frequency, and one overlap bin passes every 8 slots.

The merged bin belongs to the lower band. B waits in the seam unit for its A,
which means that B passes five more registers than A. At the corner seam
these five registers are placed along the route through the south strip, so
the 230 um wire adds no latency. At the other seams the seam unit sits in the
channel between the two partitions.

``STITCH_LATENCY`` counts 6 edges from the partition's ``up_bin`` output
register to its ``up_merged`` input register. Counted from the edge T that
launches ``up_bin``, they are spent as follows.

======  =============================================================
edge    stage
======  =============================================================
T + 1   A is captured in the seam unit, next to B after its wait
T + 2   difference A - B (21 bits)
T + 3   weight of bin *k* from the shared table
T + 4   products of the difference with the two weight bytes
T + 5   sum of the products and B with the rounding in one carry
        chain, saturated to 20 bits, drives ``up_merged``
T + 6   partition input register
======  =============================================================

The weight table is read once per cycle for all seams, since every seam
carries the same *k* in the same cycle. The lookup predicts the weight of the
next overlap bin from the key of the current one, because overlap bins are 8
slots apart and follow *k* = br5(0), br5(1) and so on. Each seam's key is
registered once on its way to the lookup, since the seams are spread over the
whole band row.

The requirement allows a round trip of at most 8 cycles, which leaves 2
cycles spare. Because all bands share one master, a change of
``STITCH_LATENCY`` applies to every seam and to the stream delay in the partition. Each added cycle costs
every partition one more stage of that delay, about 45 flip-flops for two
20-bit parts and the slot flags.

Ownership follows the enables, as the interface's section on overlap,
ownership and stitching gives it. Each frame takes its flags with its first
sample and carries them through the pipeline and the seams, so frames that are
already in flight at a change finish with their old flags. The last frame
before the change is neither shown nor accumulated, and a sent spectrum still
has all of its 256 lines, with the reserved code in the lanes of frames that
are not shown.

Spectrogram and trigger
-----------------------

A spectrum goes out as 256 lines in 256 consecutive cycles, and the memory
controller returns one credit for each line that it has taken from its buffer.
The credit for a line can only come back after the line, so a buffer of 256
lines could never start the spectrum that directly follows a sent one, and at
``D`` = 1 the port would deliver one spectrum every 512 cycles. The memory
controller's line buffer is therefore 512 lines (``SGRAM_CREDITS``), while a
spectrum still starts only when the count covers its 256 lines. With the
credit for the line sent in cycle *n* returned in cycle *n* + 255 or earlier,
every spectrum is sent.

``trig_gate`` is taken with the first sample of each frame and travels with
the frame as its accumulate flag, so the gate decides which frames enter
persistence and has no effect on the spectrogram.


Persistence
-----------

A band counts hits in 128 columns by 64 rows of 8-bit counts, which is
65,536 bits. The four banks of 256 words by 64 bits hold exactly that. The
bank layout is in the interface's Persistence section. Bank = column[1:0]
means that the two bins of a column, which leave the reorder network in
consecutive cycles, go to one bank, and that the banks take turns every two
cycles.

Each bank is single-ported. It is read in the first two cycles of its turn and
written in the next two, which leaves four idle cycles in eight:

=======  ====  ====  ====  ====  ====  ====  ====  ====
cycle    0     1     2     3     4     5     6     7
=======  ====  ====  ====  ====  ====  ====  ====  ====
bank 0   R     R     W     W
bank 1               R     R     W     W
bank 2                           R     R     W     W
bank 3   W     W                             R     R
=======  ====  ====  ====  ====  ====  ====  ====  ====

When the second bin of a column hits the same word as the first, its read
data is stale. The just-updated word is then forwarded in place of the read
data. The loop from the previous count through the select to the 8-bit
saturating add closes in one cycle. The adder is kept to 8 bits, and the
select sits directly in front of it.

The readout uses the idle cycles for its reads and write-backs. With a read
and a write-back for each word, one bank serves two readout words per turn of
8 cycles. A readout word that meets an accumulation in flight is forwarded in
the same way. Every response
returns after exactly ``PRD_LATENCY`` cycles, which covers the longest wait for
an idle cycle. The responses travel back on a chain through the partitions in
band order, which keeps the 64-bit data out of the shared vertical channel.
All eight words of a column lie in one bank, and a band's readout then takes
at least 4,096 cycles (3.9 us).

The banks come up with random contents, and a core reset leaves them as they
were. After every core reset each band therefore writes 0 to all 256 words of
its four banks, one word of every bank a cycle, which takes 256 cycles. The
first token of the first frame reaches the banks more than 480 cycles after
that frame's first sample, so the clear never meets an accumulation. The
readout unit holds a pass back until the clear is over.

Clocks and resets
-----------------

=========  ===========================  ====================  ==================================
clock      period                       enters at             drives
=========  ===========================  ====================  ==================================
``clk``    943 ps (10 ns in shift)      notch corner          every unit except the AHB front end
``hclk``   4.0 ns (10 ns in shift)      south edge            AHB front end
=========  ===========================  ====================  ==================================

``hclk`` is asynchronous to ``clk``. Only two schemes cross between them: the
two-flip-flop synchronizer of ``rst_n`` and the AHB request and acknowledge,
each a level through a two-flip-flop synchronizer, with the address and data
held stable while the request is up. The constraints bound each crossing path,
and the path from the ``rst_n`` pin, to one ``clk`` period with a maximum
delay rather than cutting it with a false path.

``clk`` is balanced across the top's registers and the clock pins of the
partitions. The partition's insertion delay comes from its timing view, and
the port registers at both levels are timed against the mean arrival of the
clock.

There are two modes. In ``func`` the clocks run as above. In ``shift``
``scan_en`` is 1 and both clocks run at 10 ns.

=============  ========  ======================================================
reset          domain    use
=============  ========  ======================================================
``rst_n``      ``clk``   two-flip-flop synchronizer at the top, then a pipeline
                         of equal depth to every partition's ``rst_n``
``hresetn``    ``hclk``  reset of the fabric side, asserted through two
                         flip-flops and released directly
=============  ========  ======================================================

AHB-Lite releases ``hresetn`` on an ``hclk`` edge, and a transfer may start in
the first cycle after it rises, so the release is used directly. The assertion
may come at any time. Taken directly, a fall close to an edge could reset the
request flip-flop of a core-side write and leave some of its address and data
flip-flops set, or the reverse, and the core would then perform a corrupted
write. The fabric side's reset is therefore ``hresetn`` OR its copy through two
``hclk`` flip-flops, which asserts two edges late and releases at once.
Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous reset. Datapath registers have no reset. What a
reset of one domain alone does is stated in the interface's Resets section.

Clock gating
~~~~~~~~~~~~

Clock gates sit behind the ``rtsa_clock_gate`` wrapper around
``ICGx1_ASAP7_75t_R``. They gate the persistence logic and the core-side
registers. Each gate's enable is decoded from registers, because a gate's clock pin
sits near the root of its branch and leaves the enable less than a cycle. The
partition's table-write port registers therefore run on the free clock. Each
enable is ORed with its domain's
reset, so that gated registers reset while their clock is otherwise idle.
With ``scan_en`` as the test enable, every gated clock runs in shift mode.

Scan
~~~~

After synthesis every flip-flop is replaced by its ``SDFH`` scan twin. A
partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top
joins the partition chains and its own flip-flops into at most 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``. Each chain stays in one clock domain,
and no chain ends on the first stage of a synchronizer.

At eight bands the 32 partition chains and at least one ``hclk`` chain must
fit in 16 chains. One chain is therefore kept for the ``hclk`` domain, and
the 32 partition chains are joined into the other 15. The top's own ``clk``
flip-flops are added to the shorter chains to even out the lengths.

Floorplan
---------

Partition
~~~~~~~~~

The partition is planned as a rectangle of 210 x 72 um (15,120 um2), and the
size is recomputed from the cell area of the first synthesis. Its nine macros
take 4,128 um2. At an average of about 0.13 um2 per cell, 28,000 placed cells take
about 3,700 um2 (estimate). At the starting utilization of 52%, counted over
macros and cells, the core needs (4,128 + 3,700) / 0.52 = 15,050 um2.

The macros sit in one row, in data-flow order from west to east: window
table, the three FFT delay lines, correction table and the four persistence
banks. They are 42 um tall at most, which leaves 30 um (about 110 rows of
0.27 um) for logic above and below them. Their widths add up to 106 um, and
the remaining 104 um of the width go to logic between them and to their pin
channels. Every macro has its pins on its west edge on M4 and gets a pin channel on
that side. A bank macro has about 75 inputs. With five
buffers each they take about 27 um2 of ``BUFx2`` cells, which fit a channel
of 2 um along the 42 um pin edge at half density. The channel is made wider
for the registers that drive the pins.

Pins are placed by side so that each bus faces the unit it connects to. The
master is drawn in orientation N.

=======  =================================================  =====  ==========
side     ports                                              pins   edge (um)
=======  =================================================  =====  ==========
west     ``band_sample``                                    25     72
north    ``lo_bin_*``, ``prd_in_*``                         105    210
south    ``up_bin_*``, ``up_merged_*``, ``prd_out_*``       151    210
east     ``clk``, ``rst_n``, ``frame_*``, ``cfg_*``,        131    72
         ``tbl_wr_*``, ``prd_req_*``, ``psd_*``,
         ``scan_*``
=======  =================================================  =====  ==========

The east side is the densest, at 0.55 um per pin on a 72 um edge, which
is still more than ten tracks of M4 per pin.

Top
~~~

The trigger block holds the northeast quarter of the bounding box, and the top
outline is the L that remains. The box follows from the partitions and the strips. Its
width of 468 um is the west strip (12 um), the west column (210 um), the
vertical channel (12 um), the southeast arm (210 um) and the east strip
(24 um). Its height of 516 um is the south strip, six partitions of 72 um with
five channels of 12 um between them, and the north strip. The quarter cut then
falls at x = 234 and y = 258, on the east side of the vertical channel and on
the north side of the top region. The L has an area of
181,116 um2, of which the eight partitions take 120,960 um2.

==================  ===========  ===========  =======================================================
region              x (um)       y (um)       contents
==================  ===========  ===========  =======================================================
west strip          0 to 12      0 to 516     band input registers
west column         12 to 222    12 to 504    ``u_band0`` (north) to ``u_band5`` (south), orientation N
north strip         0 to 234     504 to 516   ties for the head of the readout chain and the unused
                                              lower seam of ``u_band0``
vertical channel    222 to 234   0 to 516     buses to the top region, samples of bands 6 and 7
southeast arm       234 to 444   12 to 168    ``u_band6`` (south) and ``u_band7``, orientation FS
top region          234 to 444   180 to 258   seam weights, spectrogram unit, readout unit, registers,
                                              spare cells
east strip          444 to 468   0 to 258     spectrogram port registers
south strip         0 to 468     0 to 12      corner seam unit, AHB front end, readout port registers
==================  ===========  ===========  =======================================================

The band row runs south down the west column and turns east at the corner.
Between two partitions of one column, the upper band's ``up_bin`` pins face
the lower band's ``lo_bin`` pins across a 12 um channel, which holds that
seam unit. Orientation FS mirrors ``u_band6`` and ``u_band7`` about the x
axis. This turns their seam pins the other way up, so that ``u_band6`` meets
``u_band5`` through the south strip and ``u_band7`` in the channel between
them, and it keeps their band inputs on the west side, facing the vertical
channel. The corner seam runs about 230 um through the south strip.

The vertical channel is 12 um because of the nets beside ``u_band0`` to
``u_band2``. There each band brings about 30 nets of its own (power codes,
flags and scan), and about 100 broadcast nets (table writes, row fields,
readout requests, frame and reset) run down the channel. These 190 nets meet
about 440 vertical tracks of M5 and M7 in 12 um, a use of 43%. A 6 um channel
would be 87% full before repeaters. The top may also cross the partitions
vertically on M7, since they route only up to M6.

Floorplan after the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan scripts derive every number above from the synthesized
partition, so the first placement changed them. The partition keeps its height,
so that the macros stay in one row, and grows in width to hold its cells at
52%. With six bands the west column holds five partitions and the southeast
arm one, because two arm partitions and the top region no longer fit under
the quarter cut.

==========================  ==========================
figure                      first placement, six bands
==========================  ==========================
partition (um)              415.0 x 74.0
bounding box (um)           878.0 x 441.2
quarter cut (um)            x = 439.0, y = 220.6
west column                 ``u_band0`` to ``u_band4``, N
southeast arm               ``u_band5``, FS
channels and strips (um)    12, east strip 24
==========================  ==========================

The top region is sparse, because the outline, not the logic, sets its size.
It takes the central logic, spare cells and decap.

The top pins are placed as follows.

=====================  ===================================================  =====
edge                   ports                                                pins
=====================  ===================================================  =====
west                   ``band0_sample`` to ``band7_sample``, band 0 at      200
                       the north end
notch edge x = 234     ``trig_gate``                                        1
notch edge y = 258     ``frame_strobe``                                     1
notch corner           ``clk``                                              1
east                   ``sgram_*``                                          130
south                  ``pers_*``, ``ahb_*``, ``hclk``, ``hresetn``,        216
                       ``rst_n``, ``scan_*``
=====================  ===================================================  =====

Power grid
----------

The partition grid runs from the M1 rails up to straps on M6 and stops there.
The top's mesh is on M8 and M9, fed from a modelled bump array, and joins the
partitions' M6 straps through M7. The partitions route signals on M1 to M6 and
the top on M1 to M7.

The drops of the two levels add, and the static IR-drop limit of 3% per rail is
shared as 1.0% inside a partition and 2.0% at the top. At the 0.63 V of the
slow corner these are 6.3 mV and 12.6 mV. The macro powers are 3 mW per
``fakeram_256x64`` and 1.5 mW per other macro, which is 19.5 mW or 31 mA per
partition and 248 mA for eight. From the macros alone, the partition grid may
then have an effective resistance of at most 0.20 ohm from its M6 straps to
the macro pins, and the top mesh at most 0.051 ohm from the bumps to the
partitions. The cells add their own current, which will come from the power of the
workload run. These resistances are therefore upper bounds and estimates.

Budgets
-------

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition. The partition
constraints give each input an input delay and each output an output delay of
60% of the period, 566 ps. The partition keeps the other 377 ps for its pin to
or from its register, and the top keeps 566 ps for its register and the wire.
Setup uncertainty comes out of each side.

The top's port budgets are the specification's:

=====================================  =========  ===========  ============
ports                                  clock      delay (ps)   left inside
=====================================  =========  ===========  ============
``band<i>_sample``                     ``clk``    380 in       533 ps
``trig_gate``, ``frame_strobe``        ``clk``    330 in       583 ps
``sgram_*``                            ``clk``    500 in, out  413 ps
``pers_*``                             ``clk``    450 in, out  463 ps
``ahb_*``                              ``hclk``   1,800 in,    2,170 ps
                                                  out
=====================================  =========  ===========  ============

The last column is the period less the delay and 30 ps of setup uncertainty.
The scan ports are free in ``func`` and constrained in ``shift``.

Targets
~~~~~~~

All targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold
also at the fast corner. Rev B is an ECO on the routed rev A partition master
and top, with the clock tree, macros, pins, outline and power grid frozen.

=============================  ===================  ===================================
target                         rev A                rev B
=============================  ===================  ===================================
``clk`` period                 943 ps               943 ps
setup uncertainty              30 ps                30 ps
hold uncertainty               5 ps                 10 ps
maximum data transition        120 ps               90 ps
SLVT cells                     at most 35%          at most 35%
static IR drop per rail        3% (1.0% + 2.0%)     3% (1.0% + 2.0%)
hold buffers                                        under 8% of cell area
instances touched                                   at most 4%, moved at most 2 um
setup WNS                      not negative         not negative in every mode
=============================  ===================  ===================================

Rev B may touch at most 4% of the instances, about 3,500 in a placed
partition of 87,000 cells, with the clock tree frozen. The fakeram inputs and
the flip-flop chains of the FFT delay lines and the reorder network have
little logic between registers, so every such path that rev A leaves with
less than 5 ps of hold slack would need another cell in rev B. Rev A is
therefore repaired towards 10 ps of hold margin beyond its own 5 ps
uncertainty and towards 90 ps of data transition. Before rev A is frozen, each
routed level is timed alone at rev B's hold uncertainty at the fast corner
and at its transition limit, and the misses are counted against the 4% limit.
That count leaves out hold at the slow corner, hold across the partition
boundary, the 8% and 2 um limits and setup after the repairs.

SLVT
~~~~

Synthesis maps to LVT and RVT cells, and only timing repair swaps cells to
SLVT. The share is counted per level. At 35% a placed partition of about
28,000 cells may hold about 9,800 SLVT cells, and a top of about 17,000 cells
about 5,950 (estimates). The twiddle, correction, power and row multipliers
press hardest on the cap. They are split over two or three cycles with
registered inputs and outputs. Synthesis is to leave about 150 ps of slack,
16% of the period, so that repair needs SLVT only on paths that placement
makes long. The flow reports the share after every repair.
