// RTSA engine top level

module rtsa #(
  parameter int NUM_BANDS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [24:0]  band0_sample,
  input  logic [24:0]  band1_sample,
  input  logic [24:0]  band2_sample,
  input  logic [24:0]  band3_sample,
  input  logic [24:0]  band4_sample,
  input  logic [24:0]  band5_sample,
  input  logic [24:0]  band6_sample,
  input  logic [24:0]  band7_sample,
  input  logic         trig_gate,
  input  logic         frame_strobe,
  output logic         sgram_valid,
  output logic [127:0] sgram_data,
  input  logic         sgram_credit,
  output logic         pers_tvalid,
  output logic [63:0]  pers_tdata,
  output logic         pers_tlast,
  input  logic         pers_tready,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NUM_SEAMS    = NUM_BANDS - 1;
  localparam int COMMON_WIDTH = 96;

  // Core reset
  logic core_reset_n;
  logic reset_delayed_n;
  logic late_reset_n;

  // Band samples
  logic [24:0] port_sample [8];
  logic [24:0] band_sample [NUM_BANDS];

  // Frame control
  logic                 frame_start;
  logic                 frame_accumulate;
  logic [NUM_BANDS-1:0] cfg_enable;
  logic [NUM_BANDS-1:0] cfg_up_merge;
  logic [NUM_BANDS-1:0] cfg_lo_owned;
  logic [15:0]          cfg_row_ref;
  logic [15:0]          cfg_row_scale;
  logic [NUM_BANDS-1:0] quiet;
  logic [15:0]          offgrid;

  // Registers
  logic [NUM_BANDS-1:0] enable;
  logic [15:0]          row_ref;
  logic [15:0]          row_scale;
  logic [1:0]           pers_mode;
  logic [7:0]           decimation;
  logic [15:0]          table_weight [32];
  logic                 readout_start;
  logic                 readout_busy;
  logic [9:0]           credit_count;
  logic                 tbl_wr_valid;
  logic [2:0]           tbl_wr_band;
  logic                 tbl_wr_table;
  logic [7:0]           tbl_wr_addr;
  logic [31:0]          tbl_wr_data;

  // Clock crossing
  logic        request;
  logic [12:0] request_word;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        core_ready;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_rdata;

  // Readout requests
  logic       prd_req_valid;
  logic [2:0] prd_req_band;
  logic [9:0] prd_req_addr;

  // Distribution to the partitions
  logic [COMMON_WIDTH-1:0] common_bundle;
  logic [2:0]              band_bundle  [NUM_BANDS];
  logic [COMMON_WIDTH-1:0] common_copy  [NUM_BANDS];
  logic [2:0]              band_copy    [NUM_BANDS];

  // Partition inputs
  logic        band_reset_n          [NUM_BANDS];
  logic        band_frame_start      [NUM_BANDS];
  logic        band_frame_accumulate [NUM_BANDS];
  logic        band_cfg_enable       [NUM_BANDS];
  logic        band_cfg_up_merge     [NUM_BANDS];
  logic        band_cfg_lo_owned     [NUM_BANDS];
  logic [15:0] band_row_ref          [NUM_BANDS];
  logic [15:0] band_row_scale        [NUM_BANDS];
  logic [1:0]  band_pers_mode        [NUM_BANDS];
  logic        band_tbl_wr_valid     [NUM_BANDS];
  logic [2:0]  band_tbl_wr_band      [NUM_BANDS];
  logic        band_tbl_wr_table     [NUM_BANDS];
  logic [7:0]  band_tbl_wr_addr      [NUM_BANDS];
  logic [31:0] band_tbl_wr_data      [NUM_BANDS];
  logic        band_prd_req_valid    [NUM_BANDS];
  logic [2:0]  band_prd_req_band     [NUM_BANDS];
  logic [9:0]  band_prd_req_addr     [NUM_BANDS];

  // Partition outputs
  logic        prd_out_valid [NUM_BANDS];
  logic [63:0] prd_out_data  [NUM_BANDS];
  logic [19:0] lo_bin_re     [NUM_BANDS];
  logic [19:0] lo_bin_im     [NUM_BANDS];
  logic        up_bin_valid  [NUM_BANDS];
  logic [4:0]  up_bin_k      [NUM_BANDS];
  logic [19:0] up_bin_re     [NUM_BANDS];
  logic [19:0] up_bin_im     [NUM_BANDS];
  logic [19:0] up_merged_re  [NUM_BANDS];
  logic [19:0] up_merged_im  [NUM_BANDS];
  logic        psd_valid     [NUM_BANDS];
  logic        psd_first     [NUM_BANDS];
  logic        psd_show      [NUM_BANDS];
  logic [15:0] psd_code      [NUM_BANDS];

  // Seams
  logic        key_valid [NUM_SEAMS];
  logic [4:0]  key       [NUM_SEAMS];
  logic [15:0] weight_ahead;
  logic [15:0] weight_first;

  // Tie off the scan chains until they are stitched
  assign scan_out = 16'd0;

  // Reset
  // The partitions take the reset four edges after core_reset_n (this
  // pipeline, the two stages of the distribution and their input register),
  // and their output registers clear one edge later. The spectrogram unit,
  // which takes the partitions' power codes, is held in reset six edges
  // longer, so that it leaves reset after every partition output has been
  // cleared, whatever the length of the reset. The readout unit stores only
  // words that it has requested since its reset, and the seams hold no state.
  rtsa_reset #(
    .DEPTH (1),
    .HOLD  (6)
  ) u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_reset_n (core_reset_n),
    .band_reset_n (reset_delayed_n),
    .late_reset_n (late_reset_n)
  );

  // Band inputs
  assign port_sample[0] = band0_sample;
  assign port_sample[1] = band1_sample;
  assign port_sample[2] = band2_sample;
  assign port_sample[3] = band3_sample;
  assign port_sample[4] = band4_sample;
  assign port_sample[5] = band5_sample;
  assign port_sample[6] = band6_sample;
  assign port_sample[7] = band7_sample;

  rtsa_band_input #(
    .NUM_BANDS (NUM_BANDS),
    .DEPTH     (4)
  ) u_band_input (
    .clk         (clk),
    .port_sample (port_sample),
    .band_sample (band_sample)
  );

  // Frame unit
  rtsa_frame #(
    .NUM_BANDS (NUM_BANDS)
  ) u_frame (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .frame_strobe     (frame_strobe),
    .trig_gate        (trig_gate),
    .enable           (enable),
    .row_ref          (row_ref),
    .row_scale        (row_scale),
    .frame_start      (frame_start),
    .frame_accumulate (frame_accumulate),
    .cfg_enable       (cfg_enable),
    .cfg_up_merge     (cfg_up_merge),
    .cfg_lo_owned     (cfg_lo_owned),
    .cfg_row_ref      (cfg_row_ref),
    .cfg_row_scale    (cfg_row_scale),
    .quiet            (quiet),
    .offgrid          (offgrid)
  );

  // Fabric front end
  rtsa_ahb #(
    .NUM_BANDS (NUM_BANDS)
  ) u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .request_word  (request_word),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .core_ready    (core_ready),
    .core_ack      (core_ack),
    .core_error    (core_error),
    .core_rdata    (core_rdata)
  );

  // Core-side registers
  rtsa_registers #(
    .NUM_BANDS (NUM_BANDS)
  ) u_registers (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .request       (request),
    .request_word  (request_word),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .core_ready    (core_ready),
    .core_ack      (core_ack),
    .core_error    (core_error),
    .core_rdata    (core_rdata),
    .enable        (enable),
    .row_ref       (row_ref),
    .row_scale     (row_scale),
    .pers_mode     (pers_mode),
    .decimation    (decimation),
    .table_weight  (table_weight),
    .readout_start (readout_start),
    .readout_busy  (readout_busy),
    .offgrid       (offgrid),
    .credit_count  (credit_count),
    .quiet         (quiet),
    .tbl_wr_valid  (tbl_wr_valid),
    .tbl_wr_band   (tbl_wr_band),
    .tbl_wr_table  (tbl_wr_table),
    .tbl_wr_addr   (tbl_wr_addr),
    .tbl_wr_data   (tbl_wr_data)
  );

  // Persistence readout
  // The partitions take rst_n four edges after core_reset_n and then clear
  // their banks for 256 cycles. A request reaches their port register four
  // edges after it is issued, so a wait of 264 cycles puts the first request
  // eight edges after the last clear write.
  rtsa_readout #(
    .NUM_BANDS    (NUM_BANDS),
    .BUFFER_DEPTH (16),
    .CLEAR_WAIT   (264)
  ) u_readout (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .start         (readout_start),
    .busy          (readout_busy),
    .prd_req_valid (prd_req_valid),
    .prd_req_band  (prd_req_band),
    .prd_req_addr  (prd_req_addr),
    .chain_valid   (prd_out_valid[NUM_BANDS-1]),
    .chain_data    (prd_out_data[NUM_BANDS-1]),
    .pers_tvalid   (pers_tvalid),
    .pers_tdata    (pers_tdata),
    .pers_tlast    (pers_tlast),
    .pers_tready   (pers_tready)
  );

  // Spectrogram
  rtsa_spectrogram #(
    .NUM_BANDS (NUM_BANDS)
  ) u_spectrogram (
    .clk          (clk),
    .reset_n      (late_reset_n),
    .psd_valid    (psd_valid),
    .psd_first    (psd_first),
    .psd_show     (psd_show),
    .psd_code     (psd_code),
    .decimation   (decimation),
    .sgram_credit (sgram_credit),
    .sgram_valid  (sgram_valid),
    .sgram_data   (sgram_data),
    .credit_count (credit_count)
  );

  // Distribute to the partitions
  assign common_bundle = {
    reset_delayed_n,
    frame_start,
    frame_accumulate,
    cfg_row_ref,
    cfg_row_scale,
    pers_mode,
    tbl_wr_valid,
    tbl_wr_band,
    tbl_wr_table,
    tbl_wr_addr,
    tbl_wr_data,
    prd_req_valid,
    prd_req_band,
    prd_req_addr
  };

  for (genvar band = 0; band < NUM_BANDS; band++) begin : g_bundle
    assign band_bundle[band] = {cfg_enable[band], cfg_up_merge[band], cfg_lo_owned[band]};

    assign {
      band_reset_n[band],
      band_frame_start[band],
      band_frame_accumulate[band],
      band_row_ref[band],
      band_row_scale[band],
      band_pers_mode[band],
      band_tbl_wr_valid[band],
      band_tbl_wr_band[band],
      band_tbl_wr_table[band],
      band_tbl_wr_addr[band],
      band_tbl_wr_data[band],
      band_prd_req_valid[band],
      band_prd_req_band[band],
      band_prd_req_addr[band]
    } = common_copy[band];

    assign {band_cfg_enable[band], band_cfg_up_merge[band], band_cfg_lo_owned[band]} = band_copy[band];
  end

  rtsa_distribute #(
    .NUM_BANDS    (NUM_BANDS),
    .COMMON_WIDTH (COMMON_WIDTH),
    .BAND_WIDTH   (3)
  ) u_distribute (
    .clk      (clk),
    .common_d (common_bundle),
    .band_d   (band_bundle),
    .common_q (common_copy),
    .band_q   (band_copy)
  );

  // Stitch every seam
  for (genvar seam = 0; seam < NUM_SEAMS; seam++) begin : g_seam
    rtsa_seam u_seam (
      .clk          (clk),
      .lower_re     (lo_bin_re[seam+1]),
      .lower_im     (lo_bin_im[seam+1]),
      .upper_valid  (up_bin_valid[seam]),
      .upper_k      (up_bin_k[seam]),
      .upper_re     (up_bin_re[seam]),
      .upper_im     (up_bin_im[seam]),
      .key_valid    (key_valid[seam]),
      .key          (key[seam]),
      .weight_ahead (weight_ahead),
      .weight_first (weight_first),
      .merged_re    (up_merged_re[seam]),
      .merged_im    (up_merged_im[seam])
    );
  end

  assign up_merged_re[NUM_BANDS-1] = 20'd0;
  assign up_merged_im[NUM_BANDS-1] = 20'd0;

  rtsa_weight_select #(
    .NUM_SEAMS (NUM_SEAMS)
  ) u_weight_select (
    .clk          (clk),
    .key_valid    (key_valid),
    .key          (key),
    .table_weight (table_weight),
    .weight_ahead (weight_ahead),
    .weight_first (weight_first)
  );

  // Partitions
  // The first six bands always exist. Bands 6 and 7 follow NUM_BANDS.
  band_engine u_band0 (
    .clk              (clk),
    .rst_n            (band_reset_n[0]),
    .band_sample      (band_sample[0]),
    .frame_start      (band_frame_start[0]),
    .frame_accumulate (band_frame_accumulate[0]),
    .cfg_enable       (band_cfg_enable[0]),
    .cfg_up_merge     (band_cfg_up_merge[0]),
    .cfg_lo_owned     (band_cfg_lo_owned[0]),
    .cfg_band_id      (3'd0),
    .cfg_row_ref      (band_row_ref[0]),
    .cfg_row_scale    (band_row_scale[0]),
    .cfg_pers_mode    (band_pers_mode[0]),
    .tbl_wr_valid     (band_tbl_wr_valid[0]),
    .tbl_wr_band      (band_tbl_wr_band[0]),
    .tbl_wr_table     (band_tbl_wr_table[0]),
    .tbl_wr_addr      (band_tbl_wr_addr[0]),
    .tbl_wr_data      (band_tbl_wr_data[0]),
    .prd_req_valid    (band_prd_req_valid[0]),
    .prd_req_band     (band_prd_req_band[0]),
    .prd_req_addr     (band_prd_req_addr[0]),
    .prd_in_valid     (1'b0),
    .prd_in_data      (64'd0),
    .prd_out_valid    (prd_out_valid[0]),
    .prd_out_data     (prd_out_data[0]),
    .lo_bin_re        (lo_bin_re[0]),
    .lo_bin_im        (lo_bin_im[0]),
    .up_bin_valid     (up_bin_valid[0]),
    .up_bin_k         (up_bin_k[0]),
    .up_bin_re        (up_bin_re[0]),
    .up_bin_im        (up_bin_im[0]),
    .up_merged_re     (up_merged_re[0]),
    .up_merged_im     (up_merged_im[0]),
    .psd_valid        (psd_valid[0]),
    .psd_first        (psd_first[0]),
    .psd_show         (psd_show[0]),
    .psd_code         (psd_code[0]),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  band_engine u_band1 (
    .clk              (clk),
    .rst_n            (band_reset_n[1]),
    .band_sample      (band_sample[1]),
    .frame_start      (band_frame_start[1]),
    .frame_accumulate (band_frame_accumulate[1]),
    .cfg_enable       (band_cfg_enable[1]),
    .cfg_up_merge     (band_cfg_up_merge[1]),
    .cfg_lo_owned     (band_cfg_lo_owned[1]),
    .cfg_band_id      (3'd1),
    .cfg_row_ref      (band_row_ref[1]),
    .cfg_row_scale    (band_row_scale[1]),
    .cfg_pers_mode    (band_pers_mode[1]),
    .tbl_wr_valid     (band_tbl_wr_valid[1]),
    .tbl_wr_band      (band_tbl_wr_band[1]),
    .tbl_wr_table     (band_tbl_wr_table[1]),
    .tbl_wr_addr      (band_tbl_wr_addr[1]),
    .tbl_wr_data      (band_tbl_wr_data[1]),
    .prd_req_valid    (band_prd_req_valid[1]),
    .prd_req_band     (band_prd_req_band[1]),
    .prd_req_addr     (band_prd_req_addr[1]),
    .prd_in_valid     (prd_out_valid[0]),
    .prd_in_data      (prd_out_data[0]),
    .prd_out_valid    (prd_out_valid[1]),
    .prd_out_data     (prd_out_data[1]),
    .lo_bin_re        (lo_bin_re[1]),
    .lo_bin_im        (lo_bin_im[1]),
    .up_bin_valid     (up_bin_valid[1]),
    .up_bin_k         (up_bin_k[1]),
    .up_bin_re        (up_bin_re[1]),
    .up_bin_im        (up_bin_im[1]),
    .up_merged_re     (up_merged_re[1]),
    .up_merged_im     (up_merged_im[1]),
    .psd_valid        (psd_valid[1]),
    .psd_first        (psd_first[1]),
    .psd_show         (psd_show[1]),
    .psd_code         (psd_code[1]),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  band_engine u_band2 (
    .clk              (clk),
    .rst_n            (band_reset_n[2]),
    .band_sample      (band_sample[2]),
    .frame_start      (band_frame_start[2]),
    .frame_accumulate (band_frame_accumulate[2]),
    .cfg_enable       (band_cfg_enable[2]),
    .cfg_up_merge     (band_cfg_up_merge[2]),
    .cfg_lo_owned     (band_cfg_lo_owned[2]),
    .cfg_band_id      (3'd2),
    .cfg_row_ref      (band_row_ref[2]),
    .cfg_row_scale    (band_row_scale[2]),
    .cfg_pers_mode    (band_pers_mode[2]),
    .tbl_wr_valid     (band_tbl_wr_valid[2]),
    .tbl_wr_band      (band_tbl_wr_band[2]),
    .tbl_wr_table     (band_tbl_wr_table[2]),
    .tbl_wr_addr      (band_tbl_wr_addr[2]),
    .tbl_wr_data      (band_tbl_wr_data[2]),
    .prd_req_valid    (band_prd_req_valid[2]),
    .prd_req_band     (band_prd_req_band[2]),
    .prd_req_addr     (band_prd_req_addr[2]),
    .prd_in_valid     (prd_out_valid[1]),
    .prd_in_data      (prd_out_data[1]),
    .prd_out_valid    (prd_out_valid[2]),
    .prd_out_data     (prd_out_data[2]),
    .lo_bin_re        (lo_bin_re[2]),
    .lo_bin_im        (lo_bin_im[2]),
    .up_bin_valid     (up_bin_valid[2]),
    .up_bin_k         (up_bin_k[2]),
    .up_bin_re        (up_bin_re[2]),
    .up_bin_im        (up_bin_im[2]),
    .up_merged_re     (up_merged_re[2]),
    .up_merged_im     (up_merged_im[2]),
    .psd_valid        (psd_valid[2]),
    .psd_first        (psd_first[2]),
    .psd_show         (psd_show[2]),
    .psd_code         (psd_code[2]),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  band_engine u_band3 (
    .clk              (clk),
    .rst_n            (band_reset_n[3]),
    .band_sample      (band_sample[3]),
    .frame_start      (band_frame_start[3]),
    .frame_accumulate (band_frame_accumulate[3]),
    .cfg_enable       (band_cfg_enable[3]),
    .cfg_up_merge     (band_cfg_up_merge[3]),
    .cfg_lo_owned     (band_cfg_lo_owned[3]),
    .cfg_band_id      (3'd3),
    .cfg_row_ref      (band_row_ref[3]),
    .cfg_row_scale    (band_row_scale[3]),
    .cfg_pers_mode    (band_pers_mode[3]),
    .tbl_wr_valid     (band_tbl_wr_valid[3]),
    .tbl_wr_band      (band_tbl_wr_band[3]),
    .tbl_wr_table     (band_tbl_wr_table[3]),
    .tbl_wr_addr      (band_tbl_wr_addr[3]),
    .tbl_wr_data      (band_tbl_wr_data[3]),
    .prd_req_valid    (band_prd_req_valid[3]),
    .prd_req_band     (band_prd_req_band[3]),
    .prd_req_addr     (band_prd_req_addr[3]),
    .prd_in_valid     (prd_out_valid[2]),
    .prd_in_data      (prd_out_data[2]),
    .prd_out_valid    (prd_out_valid[3]),
    .prd_out_data     (prd_out_data[3]),
    .lo_bin_re        (lo_bin_re[3]),
    .lo_bin_im        (lo_bin_im[3]),
    .up_bin_valid     (up_bin_valid[3]),
    .up_bin_k         (up_bin_k[3]),
    .up_bin_re        (up_bin_re[3]),
    .up_bin_im        (up_bin_im[3]),
    .up_merged_re     (up_merged_re[3]),
    .up_merged_im     (up_merged_im[3]),
    .psd_valid        (psd_valid[3]),
    .psd_first        (psd_first[3]),
    .psd_show         (psd_show[3]),
    .psd_code         (psd_code[3]),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  band_engine u_band4 (
    .clk              (clk),
    .rst_n            (band_reset_n[4]),
    .band_sample      (band_sample[4]),
    .frame_start      (band_frame_start[4]),
    .frame_accumulate (band_frame_accumulate[4]),
    .cfg_enable       (band_cfg_enable[4]),
    .cfg_up_merge     (band_cfg_up_merge[4]),
    .cfg_lo_owned     (band_cfg_lo_owned[4]),
    .cfg_band_id      (3'd4),
    .cfg_row_ref      (band_row_ref[4]),
    .cfg_row_scale    (band_row_scale[4]),
    .cfg_pers_mode    (band_pers_mode[4]),
    .tbl_wr_valid     (band_tbl_wr_valid[4]),
    .tbl_wr_band      (band_tbl_wr_band[4]),
    .tbl_wr_table     (band_tbl_wr_table[4]),
    .tbl_wr_addr      (band_tbl_wr_addr[4]),
    .tbl_wr_data      (band_tbl_wr_data[4]),
    .prd_req_valid    (band_prd_req_valid[4]),
    .prd_req_band     (band_prd_req_band[4]),
    .prd_req_addr     (band_prd_req_addr[4]),
    .prd_in_valid     (prd_out_valid[3]),
    .prd_in_data      (prd_out_data[3]),
    .prd_out_valid    (prd_out_valid[4]),
    .prd_out_data     (prd_out_data[4]),
    .lo_bin_re        (lo_bin_re[4]),
    .lo_bin_im        (lo_bin_im[4]),
    .up_bin_valid     (up_bin_valid[4]),
    .up_bin_k         (up_bin_k[4]),
    .up_bin_re        (up_bin_re[4]),
    .up_bin_im        (up_bin_im[4]),
    .up_merged_re     (up_merged_re[4]),
    .up_merged_im     (up_merged_im[4]),
    .psd_valid        (psd_valid[4]),
    .psd_first        (psd_first[4]),
    .psd_show         (psd_show[4]),
    .psd_code         (psd_code[4]),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  band_engine u_band5 (
    .clk              (clk),
    .rst_n            (band_reset_n[5]),
    .band_sample      (band_sample[5]),
    .frame_start      (band_frame_start[5]),
    .frame_accumulate (band_frame_accumulate[5]),
    .cfg_enable       (band_cfg_enable[5]),
    .cfg_up_merge     (band_cfg_up_merge[5]),
    .cfg_lo_owned     (band_cfg_lo_owned[5]),
    .cfg_band_id      (3'd5),
    .cfg_row_ref      (band_row_ref[5]),
    .cfg_row_scale    (band_row_scale[5]),
    .cfg_pers_mode    (band_pers_mode[5]),
    .tbl_wr_valid     (band_tbl_wr_valid[5]),
    .tbl_wr_band      (band_tbl_wr_band[5]),
    .tbl_wr_table     (band_tbl_wr_table[5]),
    .tbl_wr_addr      (band_tbl_wr_addr[5]),
    .tbl_wr_data      (band_tbl_wr_data[5]),
    .prd_req_valid    (band_prd_req_valid[5]),
    .prd_req_band     (band_prd_req_band[5]),
    .prd_req_addr     (band_prd_req_addr[5]),
    .prd_in_valid     (prd_out_valid[4]),
    .prd_in_data      (prd_out_data[4]),
    .prd_out_valid    (prd_out_valid[5]),
    .prd_out_data     (prd_out_data[5]),
    .lo_bin_re        (lo_bin_re[5]),
    .lo_bin_im        (lo_bin_im[5]),
    .up_bin_valid     (up_bin_valid[5]),
    .up_bin_k         (up_bin_k[5]),
    .up_bin_re        (up_bin_re[5]),
    .up_bin_im        (up_bin_im[5]),
    .up_merged_re     (up_merged_re[5]),
    .up_merged_im     (up_merged_im[5]),
    .psd_valid        (psd_valid[5]),
    .psd_first        (psd_first[5]),
    .psd_show         (psd_show[5]),
    .psd_code         (psd_code[5]),
    .scan_en          (scan_en),
    .scan_in          (4'd0),
    .scan_out         ()
  );
  if (NUM_BANDS > 6) begin : g_band6
    band_engine u_band6 (
      .clk              (clk),
      .rst_n            (band_reset_n[6]),
      .band_sample      (band_sample[6]),
      .frame_start      (band_frame_start[6]),
      .frame_accumulate (band_frame_accumulate[6]),
      .cfg_enable       (band_cfg_enable[6]),
      .cfg_up_merge     (band_cfg_up_merge[6]),
      .cfg_lo_owned     (band_cfg_lo_owned[6]),
      .cfg_band_id      (3'd6),
      .cfg_row_ref      (band_row_ref[6]),
      .cfg_row_scale    (band_row_scale[6]),
      .cfg_pers_mode    (band_pers_mode[6]),
      .tbl_wr_valid     (band_tbl_wr_valid[6]),
      .tbl_wr_band      (band_tbl_wr_band[6]),
      .tbl_wr_table     (band_tbl_wr_table[6]),
      .tbl_wr_addr      (band_tbl_wr_addr[6]),
      .tbl_wr_data      (band_tbl_wr_data[6]),
      .prd_req_valid    (band_prd_req_valid[6]),
      .prd_req_band     (band_prd_req_band[6]),
      .prd_req_addr     (band_prd_req_addr[6]),
      .prd_in_valid     (prd_out_valid[5]),
      .prd_in_data      (prd_out_data[5]),
      .prd_out_valid    (prd_out_valid[6]),
      .prd_out_data     (prd_out_data[6]),
      .lo_bin_re        (lo_bin_re[6]),
      .lo_bin_im        (lo_bin_im[6]),
      .up_bin_valid     (up_bin_valid[6]),
      .up_bin_k         (up_bin_k[6]),
      .up_bin_re        (up_bin_re[6]),
      .up_bin_im        (up_bin_im[6]),
      .up_merged_re     (up_merged_re[6]),
      .up_merged_im     (up_merged_im[6]),
      .psd_valid        (psd_valid[6]),
      .psd_first        (psd_first[6]),
      .psd_show         (psd_show[6]),
      .psd_code         (psd_code[6]),
      .scan_en          (scan_en),
      .scan_in          (4'd0),
      .scan_out         ()
    );
  end

  if (NUM_BANDS > 7) begin : g_band7
    band_engine u_band7 (
      .clk              (clk),
      .rst_n            (band_reset_n[7]),
      .band_sample      (band_sample[7]),
      .frame_start      (band_frame_start[7]),
      .frame_accumulate (band_frame_accumulate[7]),
      .cfg_enable       (band_cfg_enable[7]),
      .cfg_up_merge     (band_cfg_up_merge[7]),
      .cfg_lo_owned     (band_cfg_lo_owned[7]),
      .cfg_band_id      (3'd7),
      .cfg_row_ref      (band_row_ref[7]),
      .cfg_row_scale    (band_row_scale[7]),
      .cfg_pers_mode    (band_pers_mode[7]),
      .tbl_wr_valid     (band_tbl_wr_valid[7]),
      .tbl_wr_band      (band_tbl_wr_band[7]),
      .tbl_wr_table     (band_tbl_wr_table[7]),
      .tbl_wr_addr      (band_tbl_wr_addr[7]),
      .tbl_wr_data      (band_tbl_wr_data[7]),
      .prd_req_valid    (band_prd_req_valid[7]),
      .prd_req_band     (band_prd_req_band[7]),
      .prd_req_addr     (band_prd_req_addr[7]),
      .prd_in_valid     (prd_out_valid[6]),
      .prd_in_data      (prd_out_data[6]),
      .prd_out_valid    (prd_out_valid[7]),
      .prd_out_data     (prd_out_data[7]),
      .lo_bin_re        (lo_bin_re[7]),
      .lo_bin_im        (lo_bin_im[7]),
      .up_bin_valid     (up_bin_valid[7]),
      .up_bin_k         (up_bin_k[7]),
      .up_bin_re        (up_bin_re[7]),
      .up_bin_im        (up_bin_im[7]),
      .up_merged_re     (up_merged_re[7]),
      .up_merged_im     (up_merged_im[7]),
      .psd_valid        (psd_valid[7]),
      .psd_first        (psd_first[7]),
      .psd_show         (psd_show[7]),
      .psd_code         (psd_code[7]),
      .scan_en          (scan_en),
      .scan_in          (4'd0),
      .scan_out         ()
    );
  end

endmodule
