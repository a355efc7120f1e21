// RTSA top testbench
`timescale 1ns/1ps

module rtsa_tb;

  `include "bench_common.svh"

  // sizes
  localparam int MAX_BANDS = 8;
  localparam int FRAME = 256;
  localparam int WORDS_PER_BAND = 1024;
  localparam int CREDITS = 512;
  localparam int PERSIST_CLEAR_CYCLES = 256;
  localparam int RECORD_DEPTH = 4096;
  localparam int TABLE_DEPTH = MAX_BANDS * 2 * FRAME;
  localparam int FRAME_DEPTH = 1024;
  localparam int SAMPLE_DEPTH = 65536;
  localparam int LINE_DEPTH = 65536;
  localparam int WORD_DEPTH = 32768;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int DECISION_WINDOW = 24;
  localparam int WATCHDOG_CYCLES = 260000;
  localparam int QUIET_CYCLES = 769;
  localparam int WRITE_CYCLES = 64;
  localparam int HCLK_PS = 4000;
  localparam int PULSE_GAPS [8] = '{3, 5, 9, 14, 22, 31, 40, 57};

  // register map
  localparam logic [31:0] ADDRESS_ID = 32'h0000;
  localparam logic [31:0] ADDRESS_BANDS = 32'h0004;
  localparam logic [31:0] ADDRESS_ENABLE = 32'h0010;
  localparam logic [31:0] ADDRESS_ROW_SCL = 32'h0018;
  localparam logic [31:0] ADDRESS_DECIM = 32'h0020;
  localparam logic [31:0] ADDRESS_READOUT = 32'h0024;
  localparam logic [31:0] ADDRESS_STATUS = 32'h0028;
  localparam logic [31:0] ID_VALUE = 32'h52545341;

  // record kinds
  localparam int OP_END = 0;
  localparam int OP_FRAME = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_PASS = 4;
  localparam int OP_CREDIT = 5;
  localparam int OP_RESET = 6;
  localparam int OP_HRESET = 7;
  localparam int OP_TONE = 8;
  localparam int OP_WAIT = 9;
  localparam int OP_HREADY = 10;
  localparam int OP_CONFIG = 11;
  localparam int OP_TABLES = 12;
  localparam int OP_HFLIGHT = 13;
  localparam int OP_HTIMING = 14;
  localparam int OP_QUIET = 15;

  // credit policies
  localparam int CREDIT_IMMEDIATE = 0;
  localparam int CREDIT_DELAYED = 1;
  localparam int CREDIT_HOLD = 2;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // core-side inputs
  logic [24:0] band_sample [MAX_BANDS];
  logic trig_gate = 1'b0;
  logic frame_strobe = 1'b0;
  logic sgram_credit;
  logic credit_register = 1'b0;
  logic pers_tready = 1'b0;

  // core-side outputs
  logic sgram_valid;
  logic [127:0] sgram_data;
  logic pers_tvalid;
  logic [63:0] pers_tdata;
  logic pers_tlast;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic hready_block = 1'b0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // scan
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // credit and ready return
  int credit_policy = CREDIT_IMMEDIATE;
  assign sgram_credit = credit_register | (credit_policy == CREDIT_IMMEDIATE && rst_n && sgram_valid);
  assign ahb_hready = ahb_hreadyout & ~hready_block;

  rtsa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .band0_sample  (band_sample[0]),
    .band1_sample  (band_sample[1]),
    .band2_sample  (band_sample[2]),
    .band3_sample  (band_sample[3]),
    .band4_sample  (band_sample[4]),
    .band5_sample  (band_sample[5]),
    .band6_sample  (band_sample[6]),
    .band7_sample  (band_sample[7]),
    .trig_gate     (trig_gate),
    .frame_strobe  (frame_strobe),
    .sgram_valid   (sgram_valid),
    .sgram_data    (sgram_data),
    .sgram_credit  (sgram_credit),
    .pers_tvalid   (pers_tvalid),
    .pers_tdata    (pers_tdata),
    .pers_tlast    (pers_tlast),
    .pers_tready   (pers_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case files
  logic [127:0] record_memory [RECORD_DEPTH];
  logic [199:0] sample_memory [SAMPLE_DEPTH];
  logic [127:0] line_memory [LINE_DEPTH];
  logic [127:0] word_memory [WORD_DEPTH];
  logic [31:0] table_memory [TABLE_DEPTH];

  // frame schedule
  int frame_total = 0;
  int frame_length [FRAME_DEPTH];
  bit frame_strobe_flag [FRAME_DEPTH];
  int frame_offgrid [FRAME_DEPTH];
  bit frame_trig [FRAME_DEPTH];
  bit frame_blank [FRAME_DEPTH];
  bit frame_steady [FRAME_DEPTH];
  int frame_trig_edge [FRAME_DEPTH];
  int frame_sample_base [FRAME_DEPTH];
  int frame_line_base [FRAME_DEPTH];
  int frame_segment [FRAME_DEPTH];
  longint frame_start_edge [FRAME_DEPTH];
  int segment_total = 0;
  int segment_first [FRAME_DEPTH];
  int segment_end [FRAME_DEPTH];
  int num_bands = MAX_BANDS;

  // run state
  longint cycle = 0;
  logic [31:0] random_state = 32'h1234_5678;
  int started_frames = 0;
  bit stream_active = 1'b0;
  bit stream_tail = 1'b0;
  int stream_frame = 0;
  int stream_sample = 0;
  int start_request = -1;
  longint start_not_before = 0;
  bit strobe_extra = 1'b0;
  bit immediate_start = 1'b0;
  int immediate_segment = 0;
  int current_segment = 0;
  int output_count = 0;
  int offgrid_sent = 0;
  int reset_low_edges = 0;
  longint reset_release_edge = 0;
  longint settle_until = 0;
  bit core_in_reset = 1'b1;
  bit line_seen_after_reset = 1'b0;
  int decim_value = 1;
  logic [255:0] phase_set = 256'b1;
  int decim_previous = 1;
  longint decim_switch_edge = -1;

  // spectrogram expectations
  typedef struct {
    longint start_edge;
    int index;
    int kind;
    int line_base;
    bit steady;
  } window_entry_t;
  localparam int WINDOW_LINES = 0;
  localparam int WINDOW_BLANK = 1;
  localparam int WINDOW_UNKNOWN = 2;
  window_entry_t window_queue [$];
  longint sgram_latency = -1;
  bit sgram_unknown = 1'b0;
  bit window_decided = 1'b0;
  bit window_sent = 1'b0;
  int credit_count = CREDITS;
  int credit_low_count [DECISION_WINDOW];
  int credit_owed = 0;
  longint credit_due [$];
  int credit_delay = 0;
  int spectra_sent = 0;
  longint last_spectrum_edge = -1;
  longint spectrum_cycles_max = 0;
  int steady_frames = 0;
  int lines_checked = 0;
  int line_run = 0;
  bit line_run_cut = 1'b0;
  longint line_cut_until = -1;

  // readout expectations
  typedef struct {
    bit check;
    bit concurrent;
    int stall;
    int base;
  } pass_entry_t;
  pass_entry_t pass_queue [$];
  bit pass_active = 1'b0;
  pass_entry_t pass_now;
  int pass_word = 0;
  int pass_count = 0;
  int word_cursor = 0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  logic hold_last = 1'b0;
  int stall_left = 0;
  int tone_band = -1;
  int tone_bin = 0;
  int tone_top_row [128];
  int words_checked = 0;

  // AHB monitor state
  realtime hclk_edge_time = 0.0;
  logic edge_hreadyout = 1'b1;
  logic edge_hresp = 1'b0;
  logic [31:0] edge_hrdata = '0;
  bit credit_tracking = 1'b0;
  int credit_track_low = CREDITS;
  int credit_track_high = 0;
  bit ahb_data_phase = 1'b0;
  bit ahb_error_first = 1'b0;
  logic [31:0] ahb_phase_address = '0;
  int ahb_phase_waits = 0;

  // clocks
  int clk_high_ps = 472;
  int clk_low_ps = 471;
  realtime clk_rise_time = 0.0;
  longint clk_rise_ps = 0;
  longint hclk_count = 0;

  initial begin
    for (int band = 0; band < MAX_BANDS; band++)
      band_sample[band] = '0;
    for (int index = 0; index < DECISION_WINDOW; index++)
      credit_low_count[index] = CREDITS;
    for (int column = 0; column < 128; column++)
      tone_top_row[column] = -1;
    read_plusargs("rtsa");
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(real'(clk_low_ps) / 1000.0) clk = 1'b1;

      // Take $realtime through a variable, since a direct cast drops its ps here
      clk_rise_time = $realtime;
      clk_rise_ps = longint'(clk_rise_time * 1000.0);
      #(real'(clk_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #(real'(HCLK_PS) / 2000.0) hclk = ~hclk;
  end

  always @(posedge hclk)
    hclk_count++;

  // Draw bench noise
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [199:0] random_samples();
    logic [223:0] value;
    for (int part = 0; part < 7; part++)
      value[32*part +: 32] = next_random();

    // keep ovr low so garbage frames stay harmless
    for (int band = 0; band < MAX_BANDS; band++)
      value[25*band + 24] = 1'b0;
    return value[199:0];
  endfunction

  // Load the case files
  task automatic load_case();
    string case_files [] = '{"program", "samples", "lines", "words", "tables"};
    int file;
    int op;
    int sample_cursor;
    int line_cursor;

    // every case file must exist
    foreach (case_files[index]) begin
      file = $fopen({case_folder, "/", case_files[index], ".hex"}, "r");
      if (file == 0)
        bench_fault({"cannot read ", case_folder, "/", case_files[index], ".hex"});
      $fclose(file);
    end

    // read the case files
    $readmemh({case_folder, "/program.hex"}, record_memory);
    $readmemh({case_folder, "/samples.hex"}, sample_memory);
    $readmemh({case_folder, "/lines.hex"}, line_memory);
    $readmemh({case_folder, "/words.hex"}, word_memory);
    $readmemh({case_folder, "/tables.hex"}, table_memory);
    sample_cursor = 0;
    line_cursor = 0;
    segment_total = 1;
    segment_first[0] = 0;
    for (int index = 0; index < RECORD_DEPTH; index++) begin
      op = int'(record_memory[index][3:0]);
      if (op == OP_END)
        break;
      if (op == OP_RESET) begin
        segment_end[segment_total - 1] = frame_total;
        segment_first[segment_total] = frame_total;
        segment_total++;
      end
      if (op == OP_FRAME) begin
        frame_length[frame_total] = int'(record_memory[index][12:4]);
        frame_strobe_flag[frame_total] = record_memory[index][13];
        frame_offgrid[frame_total] = int'(record_memory[index][21:14]);
        frame_trig[frame_total] = record_memory[index][22];
        frame_blank[frame_total] = record_memory[index][23];
        frame_steady[frame_total] = record_memory[index][24];
        frame_trig_edge[frame_total] = int'(record_memory[index][33:25]);
        if (frame_steady[frame_total])
          steady_frames++;
        frame_segment[frame_total] = segment_total - 1;
        frame_sample_base[frame_total] = sample_cursor;
        frame_line_base[frame_total] = line_cursor;
        frame_start_edge[frame_total] = -1;
        if (!frame_blank[frame_total])
          sample_cursor += frame_length[frame_total];
        if (!frame_blank[frame_total] && frame_length[frame_total] == FRAME)
          line_cursor += FRAME;
        if (frame_length[frame_total] < 8 || frame_length[frame_total] > FRAME)
          bench_fault($sformatf("frame %0d has length %0d", frame_total, frame_length[frame_total]));
        frame_total++;
      end
    end
    segment_end[segment_total - 1] = frame_total;
    $display("case: %0d frames in %0d segments, %0d samples, %0d lines", frame_total,
             segment_total, sample_cursor, line_cursor);
  endtask

  // Core-side edge: check outputs, then drive the next inputs
  always @(posedge clk) begin
    logic [199:0] samples;
    bit strobe;
    bit trig;
    samples = random_samples();
    strobe = 1'b0;
    trig = 1'b0;

    track_reset();
    check_sgram();
    check_line_runs();
    count_credits();
    check_pers();

    // stream the schedule
    if (strobe_extra) begin
      strobe = 1'b1;
      strobe_extra = 1'b0;
    end
    if (start_request >= 0 && !core_in_reset && cycle >= start_not_before) begin
      stream_frame = start_request;
      stream_sample = 0;
      stream_active = 1'b1;
      stream_tail = 1'b0;
      start_request = -1;
    end
    if (stream_active && !core_in_reset) begin
      if (stream_tail) begin
        if (stream_sample == 0) begin
          window_queue.push_back('{cycle + 1, output_count, WINDOW_UNKNOWN, 0, 1'b0});
          output_count++;
        end
      end else begin
        drive_frame_sample(samples, strobe, trig);
      end
      stream_sample++;
      if (!stream_tail && stream_sample == frame_length[stream_frame]) begin
        stream_sample = 0;
        stream_frame++;
        if (stream_frame == segment_end[current_segment])
          stream_tail = 1'b1;
      end else if (stream_tail && stream_sample == FRAME) begin
        stream_sample = 0;
      end
    end
    for (int band = 0; band < MAX_BANDS; band++)
      band_sample[band] <= samples[25*band +: 25];
    frame_strobe <= strobe;
    trig_gate <= trig;

    drive_credit();
    drive_ready();
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Drive one sample of the schedule
  task automatic drive_frame_sample(inout logic [199:0] samples, inout bit strobe, inout bit trig);
    int k;
    int s;
    k = stream_frame;
    s = stream_sample;
    if (!frame_blank[k])
      samples = sample_memory[frame_sample_base[k] + s];
    if (frame_trig_edge[k] != 0)
      trig = (s < frame_trig_edge[k]) ? frame_trig[k] : !frame_trig[k];
    else
      trig = (s == 0) ? frame_trig[k] : next_random() % 2;
    if (s == 0) begin
      strobe = frame_strobe_flag[k];
      frame_start_edge[k] = cycle + 1;
      started_frames = k + 1;
      if (frame_length[k] == FRAME) begin
        window_queue.push_back('{cycle + 1, output_count,
                                 frame_blank[k] ? WINDOW_BLANK : WINDOW_LINES,
                                 frame_line_base[k], frame_steady[k]});
        output_count++;
      end
    end
    if (frame_offgrid[k] != 0 && s == frame_offgrid[k]) begin
      strobe = 1'b1;
      if (offgrid_sent < 16'hFFFF)
        offgrid_sent++;
    end
  endtask

  // Follow rst_n as the core samples it
  task automatic track_reset();
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 1) begin
        $display("[%0t ps] core reset seen with sgram_valid %0b, readout word %0d of the pass",
                 $time, sgram_valid, pass_word);
        stream_active = 1'b0;
        window_queue.delete();
        window_decided = 1'b0;
        sgram_unknown = 1'b0;
        output_count = 0;
        offgrid_sent = 0;
        line_seen_after_reset = 1'b0;
        last_spectrum_edge = -1;
        credit_count = CREDITS;
        credit_owed = 0;
        credit_due.delete();
        decim_value = 1;
        decim_previous = 1;
        phase_set = 256'b1;
        decim_switch_edge = -1;
        if (pass_active || pass_queue.size() != 0) begin
          $display("[%0t ps] readout pass ended by core reset after %0d words", $time, pass_word);
          pass_count++;
        end
        pass_active = 1'b0;
        pass_queue.delete();
        hold_pending = 1'b0;
      end
      core_in_reset = 1'b1;
      credit_count = CREDITS;
    end else if (core_in_reset) begin
      // A reset sampled low at fewer than three edges still passes the synchronizer, so
      // outputs are judged again only three edges after its first low edge.
      if (reset_low_edges < 3)
        settle_until = cycle + 3 - reset_low_edges;
      core_in_reset = 1'b0;
      reset_low_edges = 0;
      reset_release_edge = cycle;
      if (immediate_start) begin
        // a strobe seen at e0 + 1 must be ignored, sample 0 is seen at e0 + 2
        strobe_extra = 1'b1;
        start_request = segment_first[immediate_segment];
        start_not_before = cycle + 1;
        current_segment = immediate_segment;
        immediate_start = 1'b0;
      end
    end
  endtask

  // Spectrogram lines against the expected windows
  task automatic check_sgram();
    window_entry_t entry;
    longint slot;
    logic [127:0] expected;

    // allow the two edges before the outputs must be cleared
    if (!rst_n || core_in_reset || cycle < settle_until) begin
      if (reset_low_edges >= 4 && sgram_valid)
        fail("sgram_valid high during core reset");
      return;
    end

    if (sgram_valid && !line_seen_after_reset) begin
      line_seen_after_reset = 1'b1;
      if (reset_release_edge > 0)
        $display("[%0t ps] first line after the core reset at e0 + %0d", $time,
                 cycle - reset_release_edge);
    end

    // drop finished windows
    while (window_queue.size() != 0 && sgram_latency >= 0
           && cycle >= window_queue[0].start_edge + sgram_latency + FRAME) begin
      void'(window_queue.pop_front());
      window_decided = 1'b0;
    end

    // learn the latency from the first line of a run
    if (sgram_latency < 0) begin
      if (sgram_valid) begin
        if (window_queue.size() == 0) begin
          fail("sgram_valid before any frame started");
          return;
        end
        sgram_latency = cycle - window_queue[0].start_edge;
        $display("[%0t ps] first spectrogram line, latency %0d cycles from sample 0", $time,
                 sgram_latency);
        if (sgram_latency < FRAME || sgram_latency > 8 * FRAME)
          fail($sformatf("spectrogram latency %0d out of range", sgram_latency));
      end else begin
        return;
      end
    end

    if (window_queue.size() == 0 || cycle < window_queue[0].start_edge + sgram_latency
        || sgram_unknown) begin
      if (sgram_valid && !sgram_unknown)
        fail("sgram_valid outside a spectrum");
      return;
    end

    entry = window_queue[0];
    if (entry.kind == WINDOW_UNKNOWN) begin
      sgram_unknown = 1'b1;
      return;
    end
    slot = cycle - entry.start_edge - sgram_latency;

    // decide whether the spectrum is sent
    if (slot == 0) begin
      bit credits_full;
      bit credits_short;
      credits_full = 1'b0;
      credits_short = 1'b0;
      for (int index = 0; index < DECISION_WINDOW; index++)
        if (credit_low_count[index] >= FRAME)
          credits_full = 1'b1;
        else
          credits_short = 1'b1;
      window_decided = 1'b1;
      decide_spectrum(entry, credits_full, credits_short);
      if (entry.steady && !window_sent)
        fail($sformatf("output frame %0d of the sustained stream skipped", entry.index));

      // measure the spectrum period at the port between sent spectra of the sustained stream
      if (sgram_valid && entry.steady) begin
        if (last_spectrum_edge >= 0 && cycle - last_spectrum_edge > spectrum_cycles_max)
          spectrum_cycles_max = cycle - last_spectrum_edge;
        last_spectrum_edge = cycle;
      end
      if (window_sent) begin
        spectra_sent++;
        if (spectra_sent <= 16 || spectra_sent % 16 == 0)
          $display("[%0t ps] spectrum %0d sent (output frame %0d)", $time, spectra_sent,
                   entry.index);
      end
    end
    if (!window_decided)
      return;

    if (sgram_valid != window_sent) begin
      fail($sformatf("output frame %0d slot %0d: sgram_valid %0b, expected %0b", entry.index,
                     slot, sgram_valid, window_sent));
      return;
    end
    if (!sgram_valid)
      return;
    expected = entry.kind == WINDOW_BLANK ? {128{1'b1}} : line_memory[entry.line_base + int'(slot)];
    if (sgram_data !== expected)
      fail($sformatf("output frame %0d slot %0d: line %h, expected %h", entry.index, slot,
                     sgram_data, expected));
    lines_checked++;
  endtask

  // Every run of sgram_valid is whole spectra, unless a core reset cut it
  task automatic check_line_runs();
    if (!rst_n)
      line_cut_until = cycle + 3;
    if (sgram_valid) begin
      line_run++;
      if (cycle <= line_cut_until)
        line_run_cut = 1'b1;
    end else begin
      if (line_run != 0 && !line_run_cut && line_run % FRAME != 0)
        fail($sformatf("%0d consecutive spectrogram lines, not whole spectra", line_run));
      line_run = 0;
      line_run_cut = 1'b0;
    end
  endtask

  // Sent or skipped at slot 0, from the credit count and every decimation phase still possible
  task automatic decide_spectrum(input window_entry_t entry, input bit credits_full,
                                 input bit credits_short);
    bit may_send;
    bit may_skip;
    bit unsettled;
    logic [255:0] next_phases;
    may_send = phase_set[0] && credits_full;
    may_skip = (phase_set[255:1] != 0) || credits_short;
    if (may_send && may_skip) begin
      window_sent = sgram_valid;
      $display("[%0t ps] note: frame %0d may be sent or skipped (phase or credits), sent %0b",
               $time, entry.index, sgram_valid);
    end else begin
      window_sent = may_send;
    end

    // keep the phases that agree with what was seen
    if (sgram_valid)
      phase_set = 256'b1;
    else if (!credits_short && phase_set[255:1] != 0)
      phase_set[0] = 1'b0;

    // step the phase with DECIM, either value for a frame that ran while it changed
    unsettled = entry.start_edge <= decim_switch_edge;
    next_phases = '0;
    for (int phase = 0; phase < 256; phase++)
      if (phase_set[phase]) begin
        next_phases[phase + 1 >= decim_value ? 0 : phase + 1] = 1'b1;
        if (unsettled)
          next_phases[phase + 1 >= decim_previous ? 0 : phase + 1] = 1'b1;
      end
    phase_set = next_phases;
  endtask

  // Credit count as the spectrogram unit must keep it
  task automatic count_credits();
    if (core_in_reset || cycle < settle_until) begin
      credit_count = CREDITS;
    end else begin
      if (sgram_valid)
        credit_count--;
      if (sgram_credit)
        credit_count++;
      if (credit_count < 0 || credit_count > CREDITS)
        fail($sformatf("bench credit count %0d", credit_count));
    end
    if (credit_tracking) begin
      credit_track_low = credit_count < credit_track_low ? credit_count : credit_track_low;
      credit_track_high = credit_count > credit_track_high ? credit_count : credit_track_high;
    end
    for (int index = DECISION_WINDOW - 1; index > 0; index--)
      credit_low_count[index] = credit_low_count[index - 1];
    credit_low_count[0] = credit_count;
  endtask

  // Memory controller credit return
  task automatic drive_credit();
    bit give;
    give = 1'b0;
    if (!rst_n) begin
      credit_owed = 0;
      credit_due.delete();
    end else if (!core_in_reset && cycle >= settle_until) begin
      if (sgram_valid && credit_policy == CREDIT_DELAYED)
        credit_due.push_back(cycle + credit_delay);
      if (sgram_valid && credit_policy == CREDIT_HOLD)
        credit_owed++;
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        give = 1'b1;
      end
    end
    credit_register <= give;
  endtask

  // Persistence stream against the expected passes
  task automatic check_pers();
    int band;
    int index;
    logic [127:0] expected;
    if (!rst_n || core_in_reset || cycle < settle_until) begin
      if (reset_low_edges >= 4 && (pers_tvalid || pers_tlast))
        fail("pers_tvalid or pers_tlast high during core reset");
      hold_pending = 1'b0;
      return;
    end

    // AXI4-Stream hold rule
    if (hold_pending) begin
      if (!pers_tvalid)
        fail("pers_tvalid fell before the word was taken");
      else if (pers_tdata !== hold_data || pers_tlast !== hold_last)
        fail("pers_tdata or pers_tlast changed while stalled");
    end
    hold_pending = pers_tvalid && !pers_tready;
    hold_data = pers_tdata;
    hold_last = pers_tlast;

    if (!pers_tvalid) begin
      if (pers_tlast)
        fail("pers_tlast high without pers_tvalid");
      return;
    end
    if (!pass_active) begin
      if (pass_queue.size() == 0) begin
        fail("pers_tvalid with no readout pass");
        hold_pending = 1'b0;
        return;
      end
      pass_now = pass_queue.pop_front();
      pass_active = 1'b1;
      pass_word = 0;
      $display("[%0t ps] readout pass %0d started", $time, pass_count);
      if (cycle < reset_release_edge + PERSIST_CLEAR_CYCLES)
        fail($sformatf("first readout word at e0 + %0d, before the counts can be clear",
                       cycle - reset_release_edge));
    end
    if (!pers_tready)
      return;

    // one word taken
    band = pass_word / WORDS_PER_BAND;
    index = pass_word % WORDS_PER_BAND;
    if (pers_tlast !== (index == WORDS_PER_BAND - 1))
      fail($sformatf("band %0d word %0d: pers_tlast %0b", band, index, pers_tlast));
    if ($test$plusargs("trace_pers"))
      $display("pers word %0d data %h last %0b", pass_word, pers_tdata, pers_tlast);
    if (pass_now.check) begin
      expected = word_memory[pass_now.base + pass_word];
      if (!word_in_range(pers_tdata, expected[63:0], expected[127:64]))
        fail($sformatf("band %0d column %0d group %0d: word %h, expected %h", band, index / 8,
                       index % 8, pers_tdata, expected[63:0]));
      words_checked++;
      if (band == tone_band)
        for (int lane = 0; lane < 8; lane++)
          if (pers_tdata[8*lane +: 8] != 0)
            tone_top_row[index / 8] = 8 * (index % 8) + lane;
    end
    pass_word++;
    if (pers_tlast)
      $display("[%0t ps] readout band %0d done", $time, band);
    if (pass_word == num_bands * WORDS_PER_BAND) begin
      pass_active = 1'b0;
      pass_count++;
      if (pass_now.check && tone_band >= 0)
        check_tone_column();
      $display("[%0t ps] readout pass done", $time);
    end
  endtask

  // Column of a known tone
  task automatic check_tone_column();
    int best_column;
    best_column = 0;
    for (int column = 1; column < 128; column++)
      if (tone_top_row[column] > tone_top_row[best_column])
        best_column = column;
    if (best_column != bin_column(tone_bin))
      fail($sformatf("band %0d: tone at bin %0d peaks in column %0d, expected %0d", tone_band,
                     tone_bin, best_column, bin_column(tone_bin)));
    else
      $display("tone at bin %0d of band %0d peaks in column %0d", tone_bin, tone_band, best_column);
    tone_band = -1;
  endtask

  // Display processor ready pattern
  task automatic drive_ready();
    int stall;
    bit ready;
    stall = pass_active ? pass_now.stall : (pass_queue.size() != 0 ? pass_queue[0].stall : 0);
    ready = 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else if (stall == 1) begin
      ready = (next_random() % 4) != 0;
    end else if (stall == 2) begin
      // long stalls across every band switch
      if (pass_active && pers_tvalid && pers_tready
          && (pass_word % WORDS_PER_BAND == WORDS_PER_BAND - 2 || pass_word % WORDS_PER_BAND == 0))
        stall_left = 150 + int'(next_random() % 100);
      ready = (next_random() % 3) != 0;
    end
    pers_tready <= ready;
  endtask

  // Step 0.1 ns past the next hclk edge, keeping what the slave presented before it.
  // The bus is driven there, because in this simulator a write made at an edge by a
  // waiting task can reach always blocks of that same edge.
  task automatic hclk_edge();
    @(posedge hclk);
    edge_hreadyout = ahb_hreadyout;
    edge_hresp = ahb_hresp;
    edge_hrdata = ahb_hrdata;
    #0.1;
    hclk_edge_time = $realtime;
  endtask

  // Step past the next clk edge
  task automatic clk_edge();
    @(posedge clk);
    #0.1;
  endtask

  // Trace the bus on request
  always @(negedge hclk)
    if ($test$plusargs("trace_ahb"))
      $display("[%0t ps] ahb hresetn %0b hsel %0b htrans %0d haddr %h hwrite %0b hready %0b",
               $time, hresetn, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hready,
               " hreadyout %0b hresp %0b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata);

  // AHB monitor: responses outside transfers and the ERROR shape
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_data_phase = 1'b0;
      ahb_error_first = 1'b0;
    end else begin
      if (ahb_data_phase) begin
        if (ahb_error_first) begin
          if (!(ahb_hreadyout && ahb_hresp))
            fail($sformatf("ERROR response to %h not two cycles", ahb_phase_address));
          ahb_error_first = 1'b0;
          ahb_data_phase = 1'b0;
        end else if (!ahb_hreadyout) begin
          ahb_phase_waits++;
          if (ahb_hresp)
            ahb_error_first = 1'b1;
        end else begin
          if (ahb_hresp)
            fail($sformatf("one-cycle ERROR response to %h", ahb_phase_address));
          ahb_data_phase = 1'b0;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail("hreadyout low or hresp high with no transfer");
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        ahb_data_phase = 1'b1;
        ahb_phase_address = ahb_haddr;
        ahb_phase_waits = 0;
      end
    end
  end

  // One AHB transfer, called just after an hclk edge
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output bit error);
    int waits;
    if ($realtime != hclk_edge_time)
      hclk_edge();
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    hclk_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= next_random();
    ahb_hwrite <= next_random() % 2;
    ahb_hwdata <= write ? data : next_random();
    waits = 0;
    forever begin
      hclk_edge();
      if (!hresetn) begin
        read_data = '0;
        error = 1'b1;
        return;
      end
      if (edge_hreadyout)
        break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer to %h never completed", address));
        $display("BENCH FAIL");
        $finish;
      end
    end
    read_data = edge_hrdata;
    error = edge_hresp;
    if ((address == ADDRESS_ID || address == ADDRESS_BANDS) && size == 3'd2 && waits != 0)
      fail($sformatf("fabric register %h answered after %0d wait states", address, waits));
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data, output bit error);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
  endtask

  // Write and expect a response
  task automatic expect_write(input logic [31:0] address, input logic [31:0] data,
                              input bit expect_error, input logic [2:0] size = 3'd2);
    bit error;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, size, unused, error);
    if (error != expect_error)
      fail($sformatf("write %h to %h: %s, expected %s", data, address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (!error && address == ADDRESS_DECIM) begin
      decim_previous = decim_value;
      decim_value = data[7:0] == 0 ? 1 : int'(data[7:0]);
      decim_switch_edge = cycle;
    end
  endtask

  // Read and compare under a mask
  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input bit expect_error,
                             input logic [2:0] size = 3'd2);
    logic [31:0] data;
    bit error;
    credit_track_low = credit_count;
    credit_track_high = credit_count;
    for (int index = 0; index < DECISION_WINDOW; index++) begin
      if (credit_low_count[index] < credit_track_low)
        credit_track_low = credit_low_count[index];
      if (credit_low_count[index] > credit_track_high)
        credit_track_high = credit_low_count[index];
    end
    credit_tracking = 1'b1;
    ahb_transfer(1'b0, address, 32'h0, size, data, error);
    credit_tracking = 1'b0;
    if (error != expect_error) begin
      fail($sformatf("read of %h: %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
      return;
    end
    if (error)
      return;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h, expected %h under mask %h", address, data, expected, mask));

    // credit count within what the bench counted around the read
    if (address == ADDRESS_STATUS && size == 3'd2) begin
      // the count inside may trail the port by a few cycles
      if (int'(data[25:16]) < credit_track_low - 4 || int'(data[25:16]) > credit_track_high + 4)
        fail($sformatf("STATUS credit count %0d, bench counted %0d to %0d", data[25:16],
                       credit_track_low, credit_track_high));
      if (data[15:0] != offgrid_sent[15:0])
        fail($sformatf("STATUS offgrid %0d, bench sent %0d", data[15:0], offgrid_sent));
    end
  endtask

  // Wait until frame k has started at the core input
  task automatic wait_frame_start(input int k);
    while (started_frames <= k)
      clk_edge();
  endtask

  // Wait until sample offset of frame k is driven
  task automatic wait_position(input int k, input int offset);
    wait_frame_start(k);
    while (cycle < frame_start_edge[k] + offset)
      clk_edge();
  endtask

  // Pipelined writes, each address phase during the data phase before it
  task automatic ahb_write_burst(input logic [31:0] addresses [$], input logic [31:0] values [$]);
    int waits;
    if ($realtime != hclk_edge_time)
      hclk_edge();
    ahb_hsel <= 1'b1;
    ahb_haddr <= addresses[0];
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    hclk_edge();
    for (int index = 0; index < addresses.size(); index++) begin
      ahb_hwdata <= values[index];
      if (index + 1 < addresses.size()) begin
        ahb_haddr <= addresses[index + 1];
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
      waits = 0;
      do begin
        hclk_edge();
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB write to %h never completed", addresses[index]));
          $display("BENCH FAIL");
          $finish;
        end
      end while (!edge_hreadyout);
      if (edge_hresp) begin
        fail($sformatf("write to %h got ERROR in a table load", addresses[index]));
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        hclk_edge();
        return;
      end
    end
  endtask

  // Load whole tables through the register map
  task automatic load_tables(input logic [127:0] record);
    logic [31:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] base;
    for (int band = 0; band < MAX_BANDS; band++) begin
      if (!record[4 + band])
        continue;
      base = 32'h1000 + 32'h800 * band;
      addresses.delete();
      values.delete();
      for (int word = 0; word < FRAME; word++) begin
        if (record[12]) begin
          addresses.push_back(base + 4 * word);
          values.push_back(table_memory[2 * FRAME * band + word]);
        end
        if (record[13]) begin
          addresses.push_back(base + 32'h400 + 4 * word);
          values.push_back(table_memory[2 * FRAME * band + FRAME + word]);
        end
      end
      ahb_write_burst(addresses, values);
      $display("[%0t ps] tables of band %0d loaded", $time, band);
    end
  endtask

  // Start a readout pass
  task automatic start_pass(input logic [127:0] record);
    pass_entry_t entry;
    entry.stall = int'(record[5:4]);
    entry.check = record[6];
    entry.concurrent = record[8];
    entry.base = word_cursor;
    if (record[6])
      word_cursor += num_bands * WORDS_PER_BAND;
    pass_queue.push_back(entry);
    expect_write(ADDRESS_READOUT, 32'h1, 1'b0);
    if (record[7]) begin
      // a second start during the pass is ignored
      expect_read(ADDRESS_READOUT, 32'h1, 32'h1, 1'b0);
      expect_write(ADDRESS_READOUT, 32'h1, 1'b0);
    end
  endtask

  // Core reset in mid-traffic
  task automatic core_reset(input logic [127:0] record, input int frame);
    int offset;
    int low_cycles;
    logic [31:0] data;
    bit error;
    int attempts;
    offset = int'(record[12:4]);
    low_cycles = int'(record[20:13]);
    immediate_segment = current_segment + 1;
    immediate_start = record[21];

    if (record[23] || record[24]) begin
      // drop rst_n just after the address phase of a core-side transfer, or just before it
      if (frame >= 0)
        wait_position(frame, offset);
      hclk_edge();
      ahb_hsel <= 1'b1;
      ahb_haddr <= record[63:32];
      ahb_htrans <= 2'b10;
      ahb_hwrite <= record[23];
      ahb_hsize <= 3'd2;

      // an early reset reaches the front end while the transfer is in its data phase
      if (record[27])
        rst_n <= 1'b0;
      hclk_edge();
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= record[95:64];
      #0.5 rst_n = 1'b0;
      $display("[%0t ps] rst_n low with a %s of %h in flight", $time, record[23] ? "write" : "read",
               record[63:32]);
      attempts = 0;
      forever begin
        hclk_edge();
        if (edge_hreadyout)
          break;
        attempts++;
        if (attempts > AHB_WAIT_LIMIT) begin
          fail("transfer in flight at core reset never completed");
          break;
        end
      end
      if (!edge_hresp)
        fail($sformatf("transfer to %h in flight at core reset ended with OKAY", record[63:32]));
      else
        $display("[%0t ps] transfer in flight ended with ERROR after %0d wait states", $time,
                 attempts);
      repeat (low_cycles) clk_edge();
    end else if (record[28]) begin
      // drop rst_n 200 ps after an edge for exactly low_cycles edges
      if (frame >= 0) begin
        wait_position(frame, offset);
        if (cycle != frame_start_edge[frame] + offset)
          bench_fault($sformatf("reset at sample %0d of frame %0d came late", offset, frame));
      end
      #0.1 rst_n = 1'b0;
      repeat (low_cycles) clk_edge();
      #0.2 rst_n = 1'b1;
      $display("[%0t ps] rst_n low for %0d edges from sample %0d of frame %0d", $time, low_cycles,
               offset, frame);
    end else begin
      if (frame >= 0)
        wait_position(frame, offset);

      // pulse rst_n low for one edge at a time, at uneven gaps
      if (record[25]) begin
        immediate_start = 1'b0;
        foreach (PULSE_GAPS[index]) begin
          rst_n <= 1'b0;
          clk_edge();
          rst_n <= 1'b1;
          repeat (PULSE_GAPS[index]) clk_edge();
        end
        immediate_start = record[21];
        $display("[%0t ps] %0d one-edge reset pulses done", $time, $size(PULSE_GAPS));
      end

      rst_n <= 1'b0;
      $display("[%0t ps] rst_n low at sample %0d of frame %0d", $time, offset, frame);
      repeat (low_cycles) clk_edge();

      // core-side access while in reset
      hclk_edge();
      expect_read(ADDRESS_ENABLE, 32'h0, 32'h0, 1'b1);
      expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
      clk_edge();
    end
    rst_n <= 1'b1;
    $display("[%0t ps] rst_n high", $time);
    while (core_in_reset)
      clk_edge();
    current_segment = immediate_segment;

    // core-side access as soon as the fabric accepts it
    if (record[22]) begin
      hclk_edge();
      attempts = 0;
      forever begin
        ahb_read(ADDRESS_ROW_SCL, data, error);
        if (!error)
          break;
        attempts++;
        if (attempts > 16) begin
          fail("core-side registers still answer ERROR 16 transfers after the reset");
          break;
        end
      end
      $display("[%0t ps] first core-side read after reset: %0d ERROR responses before it",
               $time, attempts);
      if (!error && data != 32'h0100)
        fail($sformatf("ROW_SCL after reset %h", data));
      expect_read(ADDRESS_STATUS, 32'h0200_0000, 32'h03FF_0000, 1'b0);
      expect_read(ADDRESS_READOUT, 32'h0, 32'hFFFF_FFFF, 1'b0);
    end

    // start a checked pass while the bands still clear their counts
    if (record[26]) begin
      logic [127:0] pass_record;
      pass_record = '0;
      pass_record[6] = 1'b1;
      pass_record[8] = 1'b1;
      start_pass(pass_record);
      if (cycle >= reset_release_edge + PERSIST_CLEAR_CYCLES)
        bench_fault("the pass after the reset started only after the clear");
      $display("[%0t ps] readout pass started at e0 + %0d, during the clear", $time,
               cycle - reset_release_edge);
      expect_read(ADDRESS_READOUT, 32'h1, 32'h1, 1'b0);
    end
  endtask

  // Fabric reset in mid-traffic
  task automatic fabric_reset(input logic [127:0] record, input int frame);
    int offset;
    offset = int'(record[12:4]);
    wait_position(frame, offset);
    hclk_edge();
    ahb_hsel <= 1'b1;
    ahb_haddr <= record[63:32];
    ahb_htrans <= 2'b10;
    ahb_hwrite <= !record[21];
    ahb_hsize <= 3'd2;
    hclk_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= record[95:64];
    hclk_edge();
    hresetn <= 1'b0;
    $display("[%0t ps] hresetn low with a %s of %h in flight", $time, record[21] ? "read" : "write",
             record[63:32]);
    repeat (int'(record[20:13])) hclk_edge();

    // transfer in the first cycle after hresetn rises
    hresetn <= 1'b1;
    ahb_hsel <= 1'b1;
    ahb_haddr <= record[63:32];
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    hclk_edge();
    $display("[%0t ps] hresetn high, write in the first cycle", $time);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= record[127:96];
    forever begin
      hclk_edge();
      if (edge_hreadyout)
        break;
    end
    if (edge_hresp)
      fail("write in the first cycle after hresetn got ERROR");
    expect_read(record[63:32], record[127:96], 32'hFFFF_FFFF, 1'b0);
  endtask

  // Drop hresetn at an edge offset of a core-side write, then read the register back
  task automatic fabric_reset_in_write(input logic [127:0] record);
    int fall;
    int low_edges;
    logic [31:0] address;
    logic [31:0] data;
    bit error;
    fall = int'(record[7:4]) - 1;
    low_edges = int'(record[11:8]);
    address = record[47:16];

    // address phase at edge A, first low sample at edge A + fall + 1
    hclk_edge();
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    if (fall < 0)
      hresetn <= 1'b0;
    hclk_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= record[111:80];
    repeat (fall) hclk_edge();
    hresetn <= 1'b0;
    repeat (low_edges) hclk_edge();
    hresetn <= 1'b1;

    // read back with the address phase in the first cycle after hresetn rises
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h in the first cycle after hresetn got ERROR", address));
    else if (data != record[79:48] && data != record[111:80])
      fail($sformatf("write of %h to %h with hresetn low from edge A + %0d left %h, expected %h or %h",
                     record[111:80], address, fall + 1, data, record[79:48], record[111:80]));
    else if (data == record[111:80])
      $display("[%0t ps] write to %h with hresetn low from edge A + %0d: performed", $time,
               address, fall + 1);
    else
      $display("[%0t ps] write to %h with hresetn low from edge A + %0d: not performed", $time,
               address, fall + 1);
    expect_write(address, record[111:80], 1'b0);
  endtask

  // The fabric side works at the first two low samples of hresetn and resets at the third
  task automatic fabric_reset_timing();
    hclk_edge();
    hresetn <= 1'b0;
    ahb_hsel <= 1'b1;
    ahb_haddr <= ADDRESS_ID;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;

    // first low sample takes a read of ID, the second a core-side read
    hclk_edge();
    ahb_haddr <= ADDRESS_ENABLE;
    hclk_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    if (!edge_hreadyout || edge_hresp || edge_hrdata != ID_VALUE)
      fail($sformatf("read of ID at the first low sample of hresetn: hreadyout %0b hresp %0b data %h",
                     edge_hreadyout, edge_hresp, edge_hrdata));

    // the core-side read waits until the third low sample resets the front end
    hclk_edge();
    if (edge_hreadyout)
      fail("core-side read at the second low sample of hresetn was not taken");
    hclk_edge();
    if (!edge_hreadyout || edge_hresp)
      fail("fabric side not in reset after the third low sample of hresetn");
    hclk_edge();
    if (!edge_hreadyout || edge_hresp)
      fail("fabric side left reset while hresetn was low");
    hresetn <= 1'b1;
    $display("[%0t ps] hresetn assertion acted at its third low sample", $time);
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
  endtask

  // Issue a transfer while hready is low, which must be ignored
  task automatic blocked_transfer(input logic [127:0] record);
    hready_block <= 1'b1;
    ahb_hsel <= 1'b1;
    ahb_haddr <= record[47:16];
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    hclk_edge();
    ahb_hwdata <= record[79:48];
    hclk_edge();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    hready_block <= 1'b0;
    hclk_edge();
  endtask

  // Time in ps past the last clk rising edge
  function automatic int clk_phase(input longint time_ps);
    longint period;
    period = clk_low_ps + clk_high_ps;
    return int'(((time_ps - clk_rise_ps) % period + period) % period);
  endfunction

  // Whether a launch some hclk periods after this phase comes within 3 ps of a clk edge
  function automatic bit near_clk_edge(input int phase);
    int period;
    int launch;
    period = clk_low_ps + clk_high_ps;
    for (int delay = 0; delay <= 12; delay++) begin
      launch = (phase + delay * HCLK_PS) % period;
      if (launch < 3 || launch > period - 3)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Write a table N hclk periods after ENABLE[i] falls
  // Both writes cross on one path, so the core takes the table write
  // floor(N hclk / clk) cycles after ENABLE or one more, as the clk phase of
  // the launch decides. Where the two straddle the limit, the probes spread
  // over that phase, and one unknown phase offset must explain every answer.
  task automatic quiet_probes(input logic [127:0] record);
    int band;
    int expect_mode;
    int probes;
    int spacing;
    logic [31:0] address;
    logic [31:0] data;
    logic [7:0] enable_on;
    logic [7:0] enable_off;
    int period;
    int below;
    int remainder;
    int target;
    int phase;
    int phases [16];
    bit okay [16];
    longint fall_edge;
    logic [31:0] unused;
    bit error;
    bit fits;
    int okay_count;
    string answered;
    band = int'(record[6:4]);
    expect_mode = int'(record[9:8]);
    probes = int'(record[15:12]);
    spacing = int'(record[31:16]);
    address = record[63:32];
    data = record[95:64];
    enable_on = record[103:96];
    enable_off = record[111:104];
    period = clk_low_ps + clk_high_ps;
    below = int'((longint'(spacing) * HCLK_PS) / period);
    remainder = int'((longint'(spacing) * HCLK_PS) % period);
    if (expect_mode == 2 && below != QUIET_CYCLES - 1)
      bench_fault($sformatf("%0d hclk periods do not straddle %0d cycles", spacing, QUIET_CYCLES));
    okay_count = 0;

    for (int probe = 0; probe < probes; probe++) begin
      expect_write(ADDRESS_ENABLE, 32'(enable_on), 1'b0);
      repeat (8) hclk_edge();

      // pick the next address phase near this probe's share of the clk phase
      target = (2 * probe + 1) * period / (2 * probes);
      forever begin
        phase = clk_phase(longint'(hclk_edge_time * 1000.0) - 100 + HCLK_PS);
        if (phase >= target - 8 && phase <= target + 8 && !near_clk_edge(phase)
            && !near_clk_edge((phase + remainder) % period))
          break;
        hclk_edge();
      end

      // fall at hclk edge A, table write at A + N
      fall_edge = hclk_count + 1;
      expect_write(ADDRESS_ENABLE, 32'(enable_off), 1'b0);
      while (hclk_count < fall_edge + spacing - 1)
        hclk_edge();
      if (hclk_count != fall_edge + spacing - 1)
        bench_fault("the write of ENABLE took longer than the probe spacing");
      ahb_transfer(1'b1, address, data, 3'd2, unused, error);
      phases[probe] = phase;
      okay[probe] = !error;
      okay_count += int'(!error);
      $display("[%0t ps] band %0d: table write %0d hclk after ENABLE fell at clk phase %0d: %s",
               $time, band, spacing, phase, error ? "ERROR" : "OKAY");
      if (expect_mode != 2 && error != (expect_mode == 0))
        fail($sformatf("table write to %h %0d or %0d cycles after ENABLE fell: %s", address,
                       below, below + 1, error ? "ERROR" : "OKAY"));
    end

    // one offset of the launch phase must explain every answer
    if (expect_mode == 2) begin
      fits = 1'b0;
      for (int offset = 0; offset < period && !fits; offset++) begin
        fits = 1'b1;
        for (int probe = 0; probe < probes; probe++)
          if (okay[probe] != ((phases[probe] + offset) % period >= period - remainder))
            fits = 1'b0;
      end
      if (!fits) begin
        answered = "OKAY at the wrong phases";
        if (okay_count == 0)
          answered = "all ERROR";
        else if (okay_count == probes)
          answered = "all OKAY";
        fail($sformatf("table writes %0d or %0d cycles after ENABLE fell do not split at %0d: %s",
                       below, below + 1, QUIET_CYCLES, answered));
      end
      else
        $display("[%0t ps] band %0d: table writes %0d or %0d cycles after ENABLE fell split at %0d",
                 $time, band, below, below + 1, QUIET_CYCLES);
    end
  endtask

  // Play the records
  task automatic play();
    logic [127:0] record;
    int op;
    int frame;
    logic [31:0] data;
    bit error;
    frame = -1;
    for (int index = 0; index < RECORD_DEPTH; index++) begin
      record = record_memory[index];
      op = int'(record[3:0]);
      case (op)
        OP_END: break;
        OP_CONFIG: begin
          num_bands = int'(record[7:4]);
          ahb_read(ADDRESS_BANDS, data, error);
          if (error || data != num_bands)
            bench_fault($sformatf("cases are for %0d bands, BANDS reads %0d, rerun gen_cases.py",
                                  num_bands, data));
        end
        OP_FRAME: begin
          frame++;
          if (frame == segment_first[frame_segment[frame]] && !stream_active) begin
            start_request = frame;
            current_segment = frame_segment[frame];
          end
          wait_frame_start(frame);
          hclk_edge();
          if (frame % 8 == 0)
            $display("[%0t ps] frame %0d started", $time, frame);
          if (frame_trig[frame] && (pass_active ? !pass_now.concurrent
                                    : pass_queue.size() != 0 && !pass_queue[0].concurrent))
            bench_fault($sformatf("readout pass still running at accumulated frame %0d", frame));
        end
        OP_WRITE: begin
          if (record[127:112] != 0)
            wait_position(frame, int'(record[127:112]));
          expect_write(record[47:16], record[79:48], record[4], record[6] ? record[10:8] : 3'd2);
          if (record[127:112] != 0
              && cycle > frame_start_edge[frame] + longint'(record[127:112]) + WRITE_CYCLES)
            bench_fault($sformatf("write to %h at sample %0d of frame %0d answered %0d cycles late",
                                  record[47:16], record[127:112], frame,
                                  cycle - frame_start_edge[frame] - record[127:112] - WRITE_CYCLES));
          if (record[5] && frame >= 0 && frame + 1 < frame_total && started_frames > frame + 1)
            bench_fault($sformatf("write to %h for frame %0d landed late", record[47:16], frame + 1));
        end
        OP_READ: expect_read(record[47:16], record[79:48], record[111:80], record[4],
                             record[6] ? record[10:8] : 3'd2);
        OP_PASS: start_pass(record);
        OP_CREDIT: begin
          if (int'(record[5:4]) == CREDIT_IMMEDIATE && (credit_owed != 0 || credit_due.size() != 0))
            bench_fault("immediate credits with credits still owed");
          if (int'(record[5:4]) == CREDIT_DELAYED)
            for (int count = 0; count < credit_owed; count++)
              credit_due.push_back(cycle + count);
          if (int'(record[5:4]) != CREDIT_HOLD)
            credit_owed = 0;
          credit_delay = int'(record[15:8]);
          credit_policy = int'(record[5:4]);
        end
        OP_RESET: core_reset(record, frame);
        OP_HRESET: fabric_reset(record, frame);
        OP_HFLIGHT: fabric_reset_in_write(record);
        OP_HTIMING: fabric_reset_timing();
        OP_QUIET: quiet_probes(record);
        OP_TONE: begin
          tone_band = int'(record[7:4]);
          tone_bin = int'(record[15:8]);
        end
        OP_WAIT: begin
          while (pass_active || pass_queue.size() != 0)
            hclk_edge();
          if (record[31:16] != 0) begin
            $display("[%0t ps] waiting %0d cycles", $time, record[31:16]);
            repeat (int'(record[31:16])) clk_edge();
          end
        end
        OP_HREADY: blocked_transfer(record);
        OP_TABLES: load_tables(record);
        default: bench_fault($sformatf("record %0d has kind %0d", index, op));
      endcase
    end
  endtask

  // Wait for the last expected line and pass
  task automatic drain();
    longint deadline;
    while (pass_active || pass_queue.size() != 0)
      clk_edge();
    if (segment_end[current_segment] > segment_first[current_segment]) begin
      wait_frame_start(segment_end[current_segment] - 1);
      while (sgram_latency < 0)
        clk_edge();
      deadline = frame_start_edge[segment_end[current_segment] - 1] + sgram_latency + FRAME + 2;
      while (cycle < deadline)
        clk_edge();
    end
    hclk_edge();
    expect_read(ADDRESS_READOUT, 32'h0, 32'h1, 1'b0);
    expect_read(ADDRESS_STATUS, 32'h0, 32'h0, 1'b0);
  endtask

  // Run
  initial begin
    #0.1;
    load_case();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) hclk_edge();
    hresetn <= 1'b1;
    repeat (4) clk_edge();
    rst_n <= 1'b1;
    while (core_in_reset)
      clk_edge();
    repeat (8) hclk_edge();
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b0);
    play();
    drain();
    $display("%0d spectrogram lines and %0d readout words checked, %0d spectra sent",
             lines_checked, words_checked, spectra_sent);
    if (steady_frames != 0) begin
      if (spectrum_cycles_max == 0)
        fail("no two spectra of the sustained stream sent");
      $display("FIGURE spectrum_cycles %0d", spectrum_cycles_max);
    end
    finish_run();
  end

endmodule
