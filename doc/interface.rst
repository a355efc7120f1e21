RTSA engine interface
=====================

This document gives everything that is seen at the ports and registers of the
two levels, ``rtsa`` (the top) and ``band_engine`` (the partition), exactly
enough to build a model or a testbench from it. All arithmetic is in two's
complement unless a field is called unsigned. ``NUM_BANDS`` is the band count
(6 to 8), and band ``i`` is instance ``u_band<i>``.

Conventions
-----------

A cycle is one period of ``clk`` (943 ps). "Edge e" is a rising edge of
``clk``. A value presented "in cycle c" is stable between edges c and c+1 and
is sampled at edge c+1. ``round_shift(x, s)`` is ``(x + 2**(s-1)) >> s`` with
an arithmetic shift (round half up). ``sat(x, w)`` clamps ``x`` to the range of
a ``w``-bit signed number. ``br5`` and ``br8`` reverse the order of 5 and 8
bits.

Signal processing of one band
-----------------------------

Frames
~~~~~~

A frame is 256 consecutive samples of one band, sample ``n = 0`` to 255. Bins
leave the FFT in bit-reversed order, so output slot ``t`` of a frame carries bin
``b = br8(t)``. Bin ``b`` is frequency ``b`` for ``b < 128`` and ``b - 256``
for ``b >= 128`` (units of fs/256). Correction, stitching, power and the
spectrogram work in slot order. Only persistence works in column order.

Window
~~~~~~

Each band sample is ``{ovr, q[11:0], i[11:0]}``. Window word ``n`` is
``{wq[15:0], wi[15:0]}`` (both signed). The windowed sample is
``xr = i * wi`` and ``xi = q * wq``, each a full 28-bit product, with no
rounding.

FFT
~~~

The FFT is a decimation-in-frequency radix-2\ :sup:`2` transform with exact
additions and three rounded twiddle multiplies. On a vector ``x`` of length 256
it is computed in four stage pairs, p = 0 to 3, on blocks of ``L = 256 / 4**p``
values (256, 64, 16, 4):

1. First butterfly (stages 1, 3, 5, 7). In each block, for ``n < L/2``:
   ``y[n] = x[n] + x[n + L/2]`` and ``y[n + L/2] = x[n] - x[n + L/2]``.
2. Second butterfly (stages 2, 4, 6, 8). In each half block of ``L/2`` values,
   for ``n < L/4``, with ``a = y[n]`` and ``c = y[n + L/4]``: when the half is
   the second half of its block, ``c`` is first multiplied by ``-j``
   (``(cr, ci) -> (ci, -cr)``). Then ``z[n] = a + c`` and ``z[n + L/4] = a - c``.
3. Twiddle (after stages 2, 4 and 6 only, that is p = 0, 1, 2). Quarter
   ``q = 0..3`` of each block holds ``m = 0 .. L/4 - 1``. The twiddle exponent is
   ``e = m * {0, 2, 1, 3}[q]`` and the factor is ``W = (wc, ws)`` from the table
   for ``N = L``: ``wc = floor(16384 * cos(2 pi e / L) + 0.5)``,
   ``ws = floor(-16384 * sin(2 pi e / L) + 0.5)``. The product
   ``(zr * wc - zi * ws, zr * ws + zi * wc)`` is exact, and each part is reduced
   by ``round_shift(., S)`` with ``S = 23`` after stage 2 and ``S = 17`` after
   stages 4 and 6. Quarter 0 (``e = 0``) goes through the same multiply by
   ``(16384, 0)``.

The output vector, read in order, is the spectrum in bit-reversed order. Values
per part (re and im) have these widths, so no saturation is needed:

=================  =====  ==========================================
point              bits   storage
=================  =====  ==========================================
window output      28
stage 1 output     29     128-word delay line, ``fakeregfile_128x64``
stage 2 output     30     64-word delay line, ``fakeregfile_64x64``
twiddle 1 output   22
stage 3 output     23     32-word delay line, ``fakeregfile_32x46``
stage 4 output     24     flip-flops
twiddle 2 output   22
stage 6 output     24
twiddle 3 output   22
stage 8 output     24     FFT result
=================  =====  ==========================================

The delay lines of stages 1 and 2 are 32 bits a part, so their top bits are
guard bits. The stage 3 word is exactly 2 x 23 bits.

Correction
~~~~~~~~~~

Correction word ``b`` is ``{gi[15:0], gr[15:0]}`` (signed, 1.0 = 16384) and
applies to bin ``b``, so slot ``t`` reads word ``br8(t)``. With the FFT result
``(fr, fi)``: ``cr = sat(round_shift(fr * gr - fi * gi, 20), 20)`` and
``ci = sat(round_shift(fr * gi + fi * gr, 20), 20)``.

Overlap, ownership and stitching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For ``k = 0..31``, bin ``128 + k`` of band ``i + 1`` is the same frequency as
bin ``96 + k`` of band ``i``. Bins 96 to 127 are a band's upper overlap and
bins 128 to 159 its lower overlap. The upper overlap bin ``96 + k`` is in slot
``8 br5(k) + 6``, and the lower overlap bin ``128 + k`` in slot
``8 br5(k) + 1``.

The merged bin of seam ``i`` (between bands ``i`` and ``i + 1``) belongs to band
``i``. With ``A`` the corrected bin ``96 + k`` of band ``i``, ``B`` the
corrected bin ``128 + k`` of band ``i + 1`` (of the same frame) and ``w_k`` the
unsigned 16-bit weight ``k``, each part is
``merged = sat(B + round_shift(w_k * (A - B), 15), 20)``.

The flags of band ``i`` follow the enables (``en``) of the bands at each frame
boundary:

============  ==========================================================
flag          value
============  ==========================================================
``up_merge``  ``en[i] and en[i+1]`` (0 for the last band)
``lo_owned``  ``not en[i-1]`` (1 for band 0)
============  ==========================================================

In bins 96 to 127 band ``i`` uses the merged bin when ``up_merge`` is 1, and
its own corrected bin otherwise. Bins 128 to 159 are owned only when
``lo_owned`` is 1. Every other bin is owned.

Power code
~~~~~~~~~~

With the stitched bin ``(sr, si)``, ``p = sr*sr + si*si`` (unsigned, up to 40
bits). The code is 0 for ``p = 0``. Otherwise ``e = floor(log2 p)`` and ``m``
is the 10 bits that follow the leading one of ``p`` (zeros appended where
``e < 10``), so ``code = 1024 e + m``. The code never exceeds 40959.

Row
~~~

``row = clamp(floor((code - ROW_REF) * ROW_SCALE / 4096), 0, 63)``, with
``code`` and the two register fields unsigned 16 bits and the difference
signed.

Frame validity
~~~~~~~~~~~~~~

Each frame takes the band's flags (``en``, ``up_merge``, ``lo_owned``) and the
row fields at its first sample, and keeps them through the pipeline. A frame of
band ``i`` is shown (in the spectrogram) when ``en`` is 1 and the frame is
valid. A shown frame is accumulated (into persistence) when ``trig_gate`` was 1
with its first sample and no sample of the frame has ``ovr`` set. The
spectrogram shows owned bins of shown frames, and persistence counts owned bins
of accumulated frames.

``trig_gate`` is sampled only with a frame's first sample, and its value in
every other cycle is ignored. A gate that rises at sample 100 of frame 1 and
falls at sample 200 of frame 2 therefore accumulates frame 2 alone. The gate
has no effect on the spectrogram.

A frame is not valid in two cases:

* It is cut short by a restart. It then gives no output frame at all.
* It is the last frame before a boundary at which the band's flags change. It
  gives an output frame that is neither shown nor accumulated.

The frame before a frame cut short by a restart is shown whole and exactly, but
its hits may be counted only in part, because the restart reaches the reorder
network while that frame's tokens are in it.

Tables are read every cycle, so a table write to band ``i`` is performed only
while the band is quiet: ``ENABLE[i]`` has been 0 for more than 768 core
cycles, or ever since the core reset. Restarts do not shorten the wait, and
setting ``ENABLE[i]`` to 1 ends the band's quiet at once and starts the wait
again from the next clearing of the bit. Otherwise the write gets ERROR.

Persistence
~~~~~~~~~~~

Each band keeps an 8-bit count for each of 128 columns and 64 rows. Bin ``b``
falls in column ``(b xor 128) >> 1``, so column 0 is the lowest frequency, the
lower overlap is columns 0 to 15 and the upper overlap columns 112 to 127.
Every owned bin of an accumulated frame adds 1 to the count at (column, row),
which saturates at 255. Every count is 0 after each core reset, because the
band writes 0 to every word of its four banks before the first hit of a frame
can reach them (see the partition's ports). The memories hold random values at
power-up, so no count may be read before that clear.

The counts are held in four banks: bank ``column[1:0]``, word
``{column[6:2], row[5:3]}``, byte lane ``row[2:0]`` (bits
``8 lane + 7 .. 8 lane``).

Frame timing
~~~~~~~~~~~~

After a core reset no frame starts until the first accepted ``frame_strobe``,
whose sample is sample 0 of a frame. Frames then follow back to back. A later
strobe whose sample lies ``d`` samples after the start of the current frame
(``0 <= d < 256``) does this:

===============  ==========================================================
``d``            effect
===============  ==========================================================
0                none (the strobe matches the frame grid)
multiple of 8    restart: the strobe's sample is sample 0 of a new frame
other            ignored, and ``STATUS.offgrid`` counts it (saturating)
===============  ==========================================================

Strobes must keep to the ADC lanes' 8-sample grid, because the seam phase turns
by 7/8 of a turn per sample of frame start and the correction tables are
calibrated for one start phase modulo 8.

Top ``rtsa``
------------

Ports
~~~~~

==================  =====  ====  =======  ========================================
port                bits   dir   clock    function
==================  =====  ====  =======  ========================================
``clk``             1      in             core clock, 943 ps
``rst_n``           1      in    async    core reset, active low
``hclk``            1      in             AHB clock, 4.0 ns
``hresetn``         1      in    hclk     AHB reset, active low, released on hclk
``band<i>_sample``  25     in    clk      ``{ovr, q, i}`` of band ``i``, i = 0..7
``trig_gate``       1      in    clk      accumulate the frame that starts now
``frame_strobe``    1      in    clk      frame start request
``sgram_valid``     1      out   clk      spectrogram line valid
``sgram_data``      128    out   clk      spectrogram line
``sgram_credit``    1      in    clk      one line credit returned per cycle high
``pers_tvalid``     1      out   clk      AXI4-Stream persistence readout
``pers_tdata``      64     out   clk
``pers_tlast``      1      out   clk      last word of a band
``pers_tready``     1      in    clk
``ahb_*``                        hclk     AHB-Lite slave, 32-bit (below)
``scan_en``         1      in             scan shift enable
``scan_in``         16     in             scan chain inputs
``scan_out``        16     out            scan chain outputs
==================  =====  ====  =======  ========================================

``band6_sample`` and ``band7_sample`` are present for every ``NUM_BANDS`` and
unused above it. The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[31:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` (in) and
``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp`` (out). ``ahb_hburst``
and ``ahb_hprot`` are not used. In the RTL ``scan_out`` is 0, and the chains
are stitched after synthesis.

Resets
~~~~~~

``rst_n`` is synchronized by two flip-flops. Let e0 be the first edge at which
``rst_n`` is sampled high. Every core-side input (``band<i>_sample``,
``trig_gate``, ``frame_strobe``, ``sgram_credit``, ``pers_tready``) is taken
from edge e0 + 2 on, and ignored before. Core-side registers and tables go on
answering ERROR for some cycles after e0 and have stopped by edge e0 + 64. A
core-side transfer whose address phase is sampled at an ``hclk`` edge after
edge e0 + 64 is served. ``sgram_valid``, ``pers_tvalid`` and ``pers_tlast`` are 0 from the third edge
at which ``rst_n`` is sampled low until the first line or word after the
reset.

A core reset alone returns every core-side register to its reset value, stops
frames until the next strobe, resets the credit count to 512, ends a readout
pass, drops its buffered words and clears every persistence count. The tables
keep their contents. The fabric side keeps running.

AHB-Lite asserts ``hresetn`` asynchronously and releases it on an ``hclk``
edge. The fabric side takes the assertion through two ``hclk`` flip-flops and
the release directly: its registers are reset at every ``hclk`` edge at which
``hresetn`` is sampled low for the third time in a row or later, and leave reset
at the first edge at which it is sampled high. An assertion close to an edge
therefore never resets part of a transfer. ``hresetn`` must stay low for at
least three ``hclk`` edges. A transfer whose address phase is in the first
cycle after ``hresetn`` rises is accepted. A fabric reset alone leaves the core streaming. A core-side write in
flight when ``hresetn`` falls is performed whole or not at all, and a read in
flight is dropped.

AHB-Lite registers
~~~~~~~~~~~~~~~~~~

Only word transfers (``ahb_hsize`` = 2, address bits 1:0 = 0) are accepted. A
transfer of another size, to an address outside the map, or to a band at or
above ``NUM_BANDS`` gets a two-cycle ERROR response. Fabric-side registers
answer with no wait state. Core-side registers and tables cross to the core
domain and answer after a few wait states. Unused bits read 0.

==================  =======  ======  =======================================  =========
address             name     access  fields                                   reset
==================  =======  ======  =======================================  =========
0x0000              ID       R       ``0x52545341``                           (fabric)
0x0004              BANDS    R       [3:0] ``NUM_BANDS``                      (fabric)
0x0010              ENABLE   RW      [NUM_BANDS-1:0] band enables             0
0x0014              ROW_REF  RW      [15:0] ``ROW_REF``                       0
0x0018              ROW_SCL  RW      [15:0] ``ROW_SCALE``                     0x0100
0x001C              PMODE    RW      [1:0] readout write-back: 0 keep,        1
                                     1 clear, 2 halve each count, 3 keep
0x0020              DECIM    RW      [7:0] ``D``: one spectrum in D is sent   1
                                     (0 acts as 1)
0x0024              READOUT  RW      write [0] = 1: start a readout pass,     0
                                     read [0]: pass busy
0x0028              STATUS   R       [15:0] ``offgrid`` strobe count,         0 / 512
                                     [25:16] credit count
0x0080 + 4k         WEIGHT   RW      [15:0] seam weight ``w_k``, k = 0..31    0
0x1000 + 0x800 i    WINDOW   W       window word n at + 4n, n = 0..255        none
0x1400 + 0x800 i    CORR     W       correction word b at + 4b, b = 0..255    none
==================  =======  ======  =======================================  =========

Registers from 0x0010 up are core-side. Tables read as 0. Where requests meet:

* An access to a core-side register or table while the core is in reset, or
  after it before the core side answers again (see Resets), gets ERROR. A
  core-side transfer pending when the core enters reset completes with ERROR
  and is never performed after the reset. A transfer that the core performed
  before it entered reset may still complete with OKAY within three ``hclk``
  cycles of the third edge at which ``rst_n`` is sampled low. The reset then
  acts on it as on any earlier write, so a register returns to its reset value
  and no readout pass follows a start.
* A table write to band ``i`` while the band is not quiet (see frame
  validity) gets ERROR and is not performed.
* ``ENABLE``, ``ROW_REF``, ``ROW_SCL`` and the flags take effect at the next
  frame boundary. ``WEIGHT`` and ``PMODE`` take effect at once, so a merged
  frame or a readout pass in progress may see both values. ``DECIM`` acts
  through the decimation phase (see Spectrogram).
* A write of 1 to ``READOUT`` while a pass is busy is ignored. A pass started
  while the bands still clear their counts after a core reset reads busy and
  sends its first word only after the clear has finished. The bands write their
  last cleared word at edge e0 + 261 (e0 as in the resets), and the readout
  unit sends no read request before edge e0 + 266.
* Writes to read-only registers (``ID``, ``BANDS``, ``STATUS``) are ignored
  and answered with OKAY.

Spectrogram
~~~~~~~~~~~

The spectrogram sends one line per slot of a sent spectrum: 256 lines in 256
consecutive cycles with ``sgram_valid`` high, in slot order, starting with slot
0. Lane ``i`` (``sgram_data[16i+15:16i]``) holds band ``i``'s power code, or
the reserved code 0xFFFF where the bin is not owned, the frame is not shown or
``i >= NUM_BANDS``.

A decimation phase counts every output frame of band 0's slot stream (shown or
not). It is 0 after a core reset. At slot 0 of output frame f, the phase of
frame f + 1 is set to phase + 1, or to 0 where phase + 1 is ``D`` or more,
with the ``D`` in effect in that cycle. A ``DECIM`` write during frame f
therefore first decides the phase of frame f + 2. A frame is sent when
the phase is 0 at its slot 0 and the credit count is at least 256 (one
spectrum) then.
Otherwise it is skipped whole. While ``D`` stays the same, frame ``f`` after a
reset is a candidate exactly when ``f mod D = 0``. Every line sent takes one credit, and every
cycle with ``sgram_credit`` high returns one. The count starts at
``SGRAM_CREDITS`` = 512 after a core reset and never exceeds 512, so the memory
controller must buffer 512 lines (two spectra). It is reset with ``rst_n`` and
returns credits only for lines received after the reset.

A credit always returns after its line. With ``D`` = 1 and the credit for the
line sent in cycle n returned (``sgram_credit`` high) in cycle n + 255 or
earlier, every spectrum is sent and sent spectra follow each other every 256
cycles. A buffer of only 256 lines would skip every second spectrum.

Persistence readout
~~~~~~~~~~~~~~~~~~~

A pass (started through ``READOUT``) reads every band ``0 .. NUM_BANDS-1`` in
turn. For each band it sends 1024 words in the order column 0..127, row group
0..7, each word holding rows ``8 g .. 8 g + 7`` of the column with row
``8 g + j`` in byte ``j``. ``pers_tlast`` marks the last word of each band.
``READOUT`` reads busy from the write that starts a pass until the last word of
the last band is taken on ``pers_*``, however long ``pers_tready`` holds words
back.
Words follow the AXI4-Stream rules (``pers_tdata`` and ``pers_tlast`` hold
while ``pers_tvalid`` is high and ``pers_tready`` low). After a word is read it
is written back as ``PMODE`` says. A word read while accumulation goes on
holds every hit counted before the read, and a hit is never lost: with
``PMODE`` = 1, the counts read plus the counts left equal the hits.

Partition ``band_engine``
-------------------------

Every port is registered inside the partition. Inputs are sampled at the edge
after they are presented, outputs change just after an edge.

=======================  ====  ====  ==================================================
port                     bits  dir   function
=======================  ====  ====  ==================================================
``clk``                  1     in    core clock
``rst_n``                1     in    synchronous reset, active low, already synchronized
``band_sample``          25    in    ``{ovr, q, i}``
``frame_start``          1     in    this cycle's sample is sample 0 of a frame
``frame_accumulate``     1     in    with ``frame_start``: ``trig_gate`` of that frame
``cfg_enable``           1     in    band enable (taken with ``frame_start``)
``cfg_up_merge``         1     in    use merged upper overlap bins (with ``frame_start``)
``cfg_lo_owned``         1     in    lower overlap owned (with ``frame_start``)
``cfg_band_id``          3     in    strap: band number
``cfg_row_ref``          16    in    ``ROW_REF`` (with ``frame_start``)
``cfg_row_scale``        16    in    ``ROW_SCALE`` (with ``frame_start``)
``cfg_pers_mode``        2     in    ``PMODE``
``tbl_wr_valid``         1     in    table write
``tbl_wr_band``          3     in    band addressed
``tbl_wr_table``         1     in    0 window, 1 correction
``tbl_wr_addr``          8     in    word
``tbl_wr_data``          32    in    data
``prd_req_valid``        1     in    persistence read request
``prd_req_band``         3     in    band addressed
``prd_req_addr``         10    in    ``{column[6:0], group[2:0]}``
``prd_in_valid``         1     in    readout chain in (from band ``i - 1``)
``prd_in_data``          64    in
``prd_out_valid``        1     out   readout chain out (to band ``i + 1``)
``prd_out_data``         64    out
``lo_bin_re``            20    out   corrected lower overlap bin (B of seam ``i - 1``)
``lo_bin_im``            20    out
``up_bin_valid``         1     out   upper overlap bin (A of seam ``i``)
``up_bin_k``             5     out   its ``k``
``up_bin_re``            20    out
``up_bin_im``            20    out
``up_merged_re``         20    in    merged bin back from seam ``i``
``up_merged_im``         20    in
``psd_valid``            1     out   slot of a running frame
``psd_first``            1     out   slot 0
``psd_show``             1     out   bin owned and frame shown
``psd_code``             16    out   power code
``scan_en``              1     in    scan shift enable
``scan_in``              4     in    scan chain inputs
``scan_out``             4     out   scan chain outputs (0 in the RTL)
=======================  ====  ====  ==================================================

Timing between the ports:

* ``lo_bin_*`` carries bin ``128 + k`` five cycles before ``up_bin_*``
  carries bin ``96 + k`` of the same frame, in the same cycle as in every band.
  Between two lower overlap bins ``lo_bin_*`` holds the last one.
* The merged bin for the ``up_bin_*`` value presented in cycle ``T`` must be on
  ``up_merged_*`` in cycle ``T + 5`` (``STITCH_LATENCY`` = 6 edges from output
  register to input register). The partition delays its whole slot stream by
  the same amount, so ``up_merged_*`` is ignored outside those cycles and in
  frames whose ``up_merge`` flag is 0.
* A table write is done when ``tbl_wr_band`` equals ``cfg_band_id``. The top
  sends writes only to a quiet band.
* After ``rst_n`` is sampled high the partition writes 0 to every word of its
  four banks in the next ``PERSIST_CLEAR_CYCLES`` = 256 cycles, one word of
  every bank a cycle. No read request may arrive and no token of an
  accumulated frame can reach the banks in that time, since the first frame's
  first token arrives more than 480 cycles after its first sample.
* A read request addressed to this band returns its word on ``prd_out_*``
  exactly ``PRD_LATENCY`` = 16 cycles after the request cycle. Other cycles pass
  ``prd_in_*`` to ``prd_out_*`` with one cycle of delay. The readout unit sends
  at most one request in every 8 cycles, because the eight words of a column
  share one bank, and keeps the chain free of collisions.
* ``psd_*`` gives one slot per cycle while frames run. ``psd_first`` marks
  slot 0. Output frames follow input frames in order, with a fixed latency. A
  frame cut short by a restart gives ``psd_valid`` = 0 slots and no
  ``psd_first``.
