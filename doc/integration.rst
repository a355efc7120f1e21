RTSA engine integration notes
=============================

You integrate the RTSA engine as the hard block ``rtsa``, which sits in the L
left by the trigger block in the northeast quarter of its bounding box. It
contains ``NUM_BANDS`` instances of the hard partition ``band_engine``, and the
top's views are only complete together with the partition's. Both levels are
built in the ASAP7 PDK with the core clock at 943 ps. The ports, registers and
arithmetic are specified in the RTSA engine interface document, and the
floorplan, clocks and budgets in the RTSA engine plan.

Hand-off views
--------------

Each level is delivered with the views below. ``make route-band_engine`` and
``make route-rtsa`` write them under ``build/band_engine/`` and
``build/rtsa/``. The top's netlist instantiates ``band_engine`` as a cell, so
you need the partition's views wherever you use the top's. Only rev A is
built. Rev B, the ECO revision for hold and transition, is not built, so its
views and the rev A-to-B delta of touched instances and hold-buffer area are
not delivered.

=========  ============================================  =====================================
view       ``rtsa``                                      ``band_engine``
=========  ============================================  =====================================
GDS        ``final/6_final.gds``, with the partition's   ``final/6_final.gds``
           layout merged in
DEF        ``final/6_final.def``, partitions as placed   ``final/6_final.def``
           instances
LEF        none                                          ``views/band_engine.lef``, abstract
                                                         of the rectangle and its pins
Liberty    none                                          ``views/band_engine_slow.lib``,
                                                         ``band_engine_fast.lib`` and
                                                         ``band_engine_typical.lib``
netlist    ``final/6_final.v``, partitions as instances  ``final/6_final.v``
SPEF       ``final/6_final.spef``, the top's own nets    ``final/6_final.spef``
SDC        ``constraints/rtsa_func.sdc``,                ``constraints/band_engine_func.sdc``,
           ``constraints/rtsa_shift.sdc``                ``constraints/band_engine_shift.sdc``
=========  ============================================  =====================================

The top has no LEF abstract and no Liberty view, so you place it from its DEF
and time it from its netlist and SPEF with the partition's views. The kit's
SRAM macros have no layout, so they are empty cells in both GDS files. The
netlists leave out fill, tap and decap cells. The kit has one set of
extraction rules, so each SPEF serves every corner. The partition's Liberty
views are written from its final database and SPEF, one corner at a time. They
rest on the macros' typical-only timing models, so their delays on macro paths
are estimates.

Pin order
---------

The top's pins are grouped by edge so that each bus faces the unit it serves.

==================  ========================================================================
edge                pins
==================  ========================================================================
west                ``band0_sample`` at the north end, then ``band1_sample`` to
                    ``band7_sample`` southwards
notch, x = 234      ``trig_gate``
notch, y = 258      ``frame_strobe``
notch corner        ``clk``
east                ``sgram_valid``, ``sgram_data``, ``sgram_credit``
south               ``pers_*`` and ``ahb_*`` with ``hclk`` and ``hresetn``, ``rst_n``,
                    ``scan_en``, ``scan_in``, ``scan_out``
==================  ========================================================================

``band6_sample`` and ``band7_sample`` have pins for every band count. Below
eight bands the unused ones are not read, and you may tie them. The order along
each edge and the exact positions are those of the top's DEF and of the
partition's LEF abstract. The partition's pin sides are given in the plan's
Floorplan section.

The input and output delays that the block assumes at its ports are listed in
the plan's Budgets section. Your side of each port must meet them.

Clocks and resets
-----------------

=============  ======================================================================
port           what you provide
=============  ======================================================================
``clk``        core clock, 943 ps, at the notch corner
``hclk``       AHB-Lite clock, 4.0 ns, asynchronous to ``clk``
``rst_n``      core reset, active low, asynchronous at the pin
``hresetn``    fabric reset, active low, released on an ``hclk`` edge
``scan_en``    0 in functional operation, 1 for scan shift
=============  ======================================================================

``rst_n`` may be asserted and released at any point relative to ``clk``,
because it enters a two-flip-flop synchronizer. The interface defines the
outputs from the third edge at which ``rst_n`` is sampled low, so hold it low
for at least three ``clk`` edges. The core-side inputs are taken from the
second edge after the first edge at which ``rst_n`` is sampled high. Give the
first sample, strobe or credit there or later.

You may assert ``hresetn`` at any time. The fabric side resets at the third
``hclk`` edge at which it is sampled low, so hold it low for at least three
edges. Release it on an ``hclk`` edge, as AHB-Lite requires. The release acts
at once, and a transfer may start in the first cycle after it rises.

Each reset works alone. A core reset leaves the fabric side answering, and a
fabric reset leaves the core streaming. The interface's Resets section gives
the outcome of each case, including a transfer that is in flight when a reset
arrives.

For scan shift, drive ``scan_en`` high and both clocks at 10 ns. The top has
16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, each in one clock
domain.

Frame strobe
------------

The first ``frame_strobe`` after a core reset starts the frames and sets their
grid. Frames then run back to back every 256 samples. You must keep every
later strobe on the ADC lanes' 8-sample grid, because the correction tables
are calibrated for one frame start phase modulo 8. A strobe off that grid
would turn neighbouring bands against each other at their seams. The engine
ignores such a strobe and counts it in ``STATUS``, and a count above zero
means that the strobe source is off the grid.

A strobe on the 8-sample grid that does not fall on a frame boundary restarts
the frames. The frame it cuts short is lost. If you need every frame, give a
single strobe after reset, or repeat it only at multiples of 256 samples.

Calibrate the correction tables with frames that start on the same grid.

``trig_gate`` is sampled with the first sample of each frame. When it is high,
the frame is counted into persistence. Its value in other cycles is ignored,
and it has no effect on the spectrogram.

Memory controller
-----------------

The spectrogram port sends lines of 128 bits. While ``sgram_valid`` is high a
line comes every cycle, and a spectrum is 256 consecutive lines in slot order.
There is no stall, and your controller must accept every line that is valid.
The lane layout is in the interface's Spectrogram section.

Flow control is by credits. Your controller must own a buffer of 512 lines
(``SGRAM_CREDITS``, two spectra), and the engine starts with all 512 credits
after a core reset. Return one credit per cycle of ``sgram_credit`` high, one
for each line that has left the buffer. Never return more credits than lines
received. Reset your end of the link with ``rst_n``, so that your buffer is
empty when the engine's count restarts at 512, and return credits only for
lines received after that reset.

A spectrum starts only when the count covers its 256 lines, and then it is
sent whole. With ``DECIM`` = 1 and each credit returned within 255 cycles of
its line, every spectrum is sent, one every 256 cycles. A slower controller
makes the engine skip whole spectra, never part of one.

Persistence readout
-------------------

The readout port is AXI4-Stream with 64-bit words. You start a pass through
the ``READOUT`` register. The pass sends the bands in order, 1,024 words each,
with ``pers_tlast`` on the last word of each band. ``pers_tready`` may be low
for as long as you need. The word order and the write-back after each read
(``PMODE``) are in the interface's Persistence readout section.

Every core reset clears the counts. The bands take 256 cycles for it after
the reset, and a pass that you start meanwhile reads busy and begins once the
clear is over.

Registers and tables
--------------------

The register map is in the interface's AHB-Lite registers section. Only word
transfers are accepted. Core-side registers and tables answer after a few
wait states, because each access crosses to the core clock.

A table can only be written while its band is quiet. You can load every table
after a core reset and before the first strobe. To reload one band later,
clear its bit in ``ENABLE``, wait at least 769 core cycles, write the tables,
and set the bit again. A write to a band that is not quiet gets an ERROR response and is
not performed. The frames around each enable change are dropped. While the band
is disabled, its neighbours keep their own overlap bins.

A typical start is as follows:

1. Release ``hresetn`` and ``rst_n``.
2. Wait until 64 core cycles after the first ``clk`` edge at which ``rst_n``
   is sampled high. Core-side registers and tables may answer ERROR before
   then.
3. Write the window and correction tables of every band, the seam weights,
   ``ROW_REF``, ``ROW_SCL``, ``PMODE`` and ``DECIM``.
4. Set ``ENABLE`` for the bands in use.
5. Give the first ``frame_strobe`` on the lane grid.

Power
-----

The top's supply mesh is on M8 and M9 and is fed from the bump array above
it. The block's static IR-drop budget is 3% per rail, measured from the bumps,
with 2.0% for the top and 1.0% for the partitions. The chip's own drop up to
the bumps is outside that budget.

What has been checked
---------------------

Both levels are taken through their clock trees, routing, repair rounds on the
routed database, extraction and GDS, the partition also to its timing views
and abstract, and ``signoff run`` has been run at both levels. The run records
in ``runs/`` say which checks passed, which failed, and which have not been
run. The macros have typical-only timing models, and the top is timed with the
partition's views, so every figure on a macro path or across a partition pin
is an estimate.

The testbenches compare the outputs of each level with the project's
reference model. The runs that cover the design review are listed in the
design review table, and the result of each run and the figures of each
placement are kept in the run records. The project's floorplan check in CI
holds each placed level to the plan.
