RTSA engine design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone. The review worked concrete cases through the plan step by step:
area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Its budgets were recomputed. Only faults that could be shown with a
failing case were kept, and each one was fixed in the plan and the interface
before the RTL was written. No requirement was eased.

The table lists every finding with the check that covers it. Bench runs are
runs of the top-level testbench ``tb/rtsa_tb.sv``, named by their ``+test``
argument. The table says which check covers a finding, not whether it passes.
The results stand in the run records and in the sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``hresetn`` rises just after an ``hclk`` edge, and a write is in its
       address phase at the next edge. Through a two-stage synchronizer the
       front end would leave reset two edges late, and the transfers of those
       two cycles would complete with OKAY and be lost.
     - high
     - The release of ``hresetn`` acts directly on the fabric side. Only
       ``rst_n`` is synchronized (see row 15 for the assertion).
     - ``+test=fabric_reset``: fabric reset in mid-traffic, then a write and
       read-back whose address phase is in the first cycle after ``hresetn``
       rises
   * - 2
     - A register behind a clock gate that opens only on a write gets no edge
       while ``rst_n`` is low. It keeps its old value, which is unknown in a
       four-state simulation.
     - medium
     - Every clock-gate enable is ORed with its domain's reset.
     - four-state simulation (no control output unknown after reset) and
       ``+test=gates_idle``: core reset with every gate idle, then every core
       register read back at its reset value
   * - 3
     - The memory controller returns credits while the engine is still in its
       reset synchronizer. They are dropped, the count stays below 256, and no
       spectrum is ever sent again.
     - high
     - The credit counter resets to ``SGRAM_CREDITS`` (512, see row 13). The memory
       controller is reset with ``rst_n`` and returns credits only for lines
       received after that reset.
     - ``+test=core_reset``: core reset in mid-spectrum, credit count read in
       ``STATUS`` before and after
   * - 4
     - Band 3 is disabled to reload a table. Band 2 merges its bins 96 to 127
       with band 3's idle output, and band 4's bins 128 to 159 stay not owned.
       64 bins outside band 3 are wrong or missing.
     - medium
     - Ownership and merging follow the enables. A seam with one side
       disabled passes the enabled side's own bin. Enable changes take effect
       at a frame boundary, and the frames in flight are neither accumulated
       nor shown.
     - ``+test=workload``: band 3 disabled, its correction table reloaded and
       the band enabled again under a tone at both its seams, lines and
       persistence checked against the model
   * - 5
     - Bands are 224 of 256 bins apart, so a frame start moved by one sample
       turns the seam by 7/8 of a turn. A start 4 samples (modulo 8) away from
       the calibration turns band *i* + 1 by half a turn, and the merged bins
       near *k* = 16 cancel.
     - high
     - Frames start only on the 8-sample grid set by the first strobe after a
       reset. The strobe source must keep to the ADC lanes' 8-sample grid,
       and the interface states this obligation.
     - model tests and ``+test=workload``: a tone in the overlap of every
       seam at start phases 0, 8 and 24
   * - 6
     - A ``frame_strobe`` at an offset that is not a multiple of 8 moves the
       bank schedule. Column 0 is then read in the cycles in which column 4
       writes the same bank, and a 64-bit word is lost or rebuilt from stale
       data.
     - medium
     - An off-grid strobe is ignored and counted in ``STATUS``. A frame cut
       short by a restart is neither accumulated nor shown.
     - ``+test=workload``: strobes on and off the grid in mid-traffic and
       cut frames, persistence grid checked against the model
   * - 7
     - On the readout chain, band *j*'s last word and band *j* + 1's first
       word can arrive in the same cycle. Within a band, a request to a busy
       bank can return after a later request to an idle bank. Word order and
       ``pers_tlast`` are then wrong.
     - medium
     - Every readout response has one fixed latency. The readout unit leaves a
       gap at each band switch and buffers the whole round trip, because a
       word cleared on read cannot be read again.
     - ``+test=workload``: full readout with long ``pers_tready`` stalls at
       every band switch, every word and ``pers_tlast`` checked
   * - 8
     - A plain bit reversal puts DC in column 0 and the negative frequencies
       in columns 64 to 127. The not-owned columns then sit in the middle of
       each band's readout, and the frequency axis is scrambled.
     - low
     - Column = (bin XOR 128) / 2. The not-owned columns are 0 to 15 and the
       merged columns 112 to 127.
     - model tests and ``+test=workload``: a tone at bin 166 of band 0 peaks
       in column 19
   * - 9
     - In a box 456 um wide the quarter cut falls at x = 228. The vertical
       channel beside ``u_band0`` to ``u_band2`` is then 6 um wide, not 12,
       for about 180 nets and their repeaters.
     - medium
     - The box is 468 um wide with the cut at x = 234, and the channel runs
       from x = 222 to 234 over the full height. The floorplan script derives
       the box from the partition so that the cut always lies on the east
       side of a 12 um channel (878.0 um and x = 439.0 at the first
       placement).
     - floorplan check in CI: channel widths, strips and cut position
   * - 10
     - ``u_band0`` ends at the top edge of the box, so the inputs on its north
       side (the head of the readout chain) can be neither driven nor tied.
     - medium
     - A north strip of 12 um. The box is 516 um tall with the cut at
       y = 258 (441.2 um and y = 220.6 at the first placement).
     - floorplan check in CI, and the sign-off structure check of the top
       netlist (no unread input or badly driven net)
   * - 11
     - The unit estimates reach the target of 225,000 cells at synthesis.
       About 600 macro inputs with 50 ps of hold each, and the flip-flop
       paths, add 1,200 to 3,000 buffers per partition, and the target counts
       cells as placed.
     - medium
     - A line of about 3,000 cells per partition for placement and hold
       repair. The band count is chosen on the count after placement and
       repair.
     - run record of the first synthesis and the first placement, with both
       counts and the chosen band count
   * - 12
     - An AHB transfer to the core side is in flight when ``rst_n`` falls. It
       either stalls until the reset ends or, aborted with ERROR, is still
       performed after the reset. The case follows from the structure of the
       crossing rather than from a worked trace.
     - medium
     - The transfer completes with ERROR and is never performed after the
       reset.
     - ``+test=reset_in_flight``: AHB write in flight when ``rst_n`` falls,
       then the register read back after the reset

Second review
-------------

A second review of the plan worked six more cases through it. Each one held for
the plan as it was written, and the table below gives the fix or the rule that
settles it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - At ``D`` = 1 with a memory controller that frees every line at once,
       the credit for line 255 cannot be back when the next spectrum's slot 0
       is due. With 256 credits and a start rule of 256 lines, every second
       spectrum is dropped, and the port delivers one spectrum in 512 cycles.
     - high
     - ``SGRAM_CREDITS`` is 512, so the controller buffers two spectra. The
       start rule stays at 256 lines.
     - ``+test=workload``: 12 frames at ``D`` = 1 with credits back 4 cycles
       after each line, all sent, and ``FIGURE spectrum_cycles`` measured at
       the top's ``sgram`` port
   * - 14
     - An enable changes while earlier frames are still in the pipeline. Cut
       off there, a spectrum that is already partly sent leaves the memory
       controller misaligned, and continuing applies new ownership to the
       rest of it, while persistence has already counted most of an older
       frame.
     - medium
     - Each frame takes its flags with its first sample and carries them
       through the pipeline and the seams. A sent spectrum always has 256
       lines, with the reserved code in lanes that are not shown.
     - ``+test=workload``: band 3 toggled with frames in flight, lines and
       persistence checked against the model, and a bench assertion that
       every run of ``sgram_valid`` is a whole 256-line spectrum
   * - 15
     - ``hresetn`` falls close to an ``hclk`` edge while a core-side write is
       launched. The request flip-flop sets while some address or data
       flip-flops clear, and the core performs a corrupted write.
     - high
     - The fabric side's reset is ``hresetn`` OR its copy through two
       ``hclk`` flip-flops, so the assertion acts two edges late on every
       register at once and the release acts directly.
     - ``+test=fabric_reset``: assertion timing and a write cut at nine
       positions, read back in the first cycle after the release; four-state
       simulation with ``hresetn`` unknown at one edge
   * - 16
     - The persistence banks hold random values at power-up and keep their
       contents through a core reset, so the first readout shows false counts
       and old counts mix with new ones.
     - high
     - After every core reset each band writes 0 to every word of its banks
       in 256 cycles, before the first hit can arrive, and the readout unit
       holds a pass back until then.
     - ``+test=core_reset``: counts before and after a reset in mid-traffic,
       a pass started during the clear; partition bench ``+test=reset``
   * - 17
     - Rev B raises the hold uncertainty from 5 to 10 ps with the clock tree
       frozen. Every macro input and register-to-register path that rev A
       leaves with less than 5 ps of hold slack needs another cell, and the
       4% limit on touched instances can be used up before any transition
       repair.
     - medium
     - Rev A is repaired towards 10 ps of hold margin and 90 ps of
       transition, and each routed level is timed alone at rev B's hold
       uncertainty at the fast corner and at its transition limit before
       rev A is frozen.
     - ``make rev-b-margin`` on the routed databases (hold misses at the fast
       corner and slew misses at rev B's limits against 4% of the
       instances); hold at the slow corner and across the partition
       boundary, the 8% and 2 um limits and setup after the repairs are not
       in it
   * - 18
     - The plan does not say which frames ``trig_gate`` selects. A gate that
       rises in one frame and falls in the next accumulates one, both or
       neither frame depending on the reading, and tests that change the gate
       only at frame boundaries pass under every reading.
     - medium
     - ``trig_gate`` is sampled with a frame's first sample only and travels
       with the frame. It has no effect on the spectrogram.
     - ``+test=workload``: gate rising at sample 100 of one frame and falling
       at sample 200 of the next, only the second accumulated and both shown

Review of later changes
-----------------------

A change to the architecture is reviewed in the same way before it is built.
This covers the units and their timing contracts, clocks and resets, the
floorplan regions and pin sides, the power grid and its IR-drop split, and the
budgets. The review gets the requirements and the changed plan only, and is
done by engineers who had no part in the change. It works concrete cases
through the change, recomputes every budget that the change touches, and
reports only faults that it can show with a failing case.

Each fault found adds a row to the table above, numbered on from the last
row, with its fix or the reason for none and the test or run that covers it.
The plan and the interface carry the fix before the RTL or the scripts change.
A change that touches no unit, contract, clock, region or budget, such as a
repair inside one unit, needs no review.
