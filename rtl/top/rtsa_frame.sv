// Frame unit

module rtsa_frame #(
  parameter int NUM_BANDS = 8
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 frame_strobe,
  input  logic                 trig_gate,
  input  logic [NUM_BANDS-1:0] enable,
  input  logic [15:0]          row_ref,
  input  logic [15:0]          row_scale,
  output logic                 frame_start,
  output logic                 frame_accumulate,
  output logic [NUM_BANDS-1:0] cfg_enable,
  output logic [NUM_BANDS-1:0] cfg_up_merge,
  output logic [NUM_BANDS-1:0] cfg_lo_owned,
  output logic [15:0]          cfg_row_ref,
  output logic [15:0]          cfg_row_scale,
  output logic [NUM_BANDS-1:0] quiet,
  output logic [15:0]          offgrid
);

  localparam logic [9:0] QUIET_CYCLES = 10'd768;

  logic                 strobe_q;
  logic                 trig_q;
  logic                 started;
  logic [7:0]           position;
  logic                 on_grid;
  logic                 start_now;
  logic                 off_grid_strobe;
  logic [NUM_BANDS-1:0] up_merge;
  logic [NUM_BANDS-1:0] lo_owned;

  // Register the notch inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_q <= 1'b0;
      trig_q   <= 1'b0;
    end else begin
      strobe_q <= frame_strobe;
      trig_q   <= trig_gate;
    end
  end

  // Decide frame starts on the strobe grid
  assign on_grid         = position[2:0] == 3'd0;
  assign start_now       = started ? (position == 8'd0 || (strobe_q && on_grid)) : strobe_q;
  assign off_grid_strobe = started && strobe_q && !on_grid;

  // Count samples within the frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started  <= 1'b0;
      position <= 8'd0;
    end else if (start_now) begin
      started  <= 1'b1;
      position <= 8'd1;
    end else if (started) begin
      position <= position + 8'd1;
    end
  end

  // Count ignored strobes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offgrid <= 16'd0;
    end else if (off_grid_strobe && offgrid != 16'hFFFF) begin
      offgrid <= offgrid + 16'd1;
    end
  end

  // Derive ownership from the enables
  for (genvar band = 0; band < NUM_BANDS; band++) begin : g_flags
    if (band == NUM_BANDS - 1) begin : g_last
      assign up_merge[band] = 1'b0;
    end else begin : g_inner
      assign up_merge[band] = enable[band] && enable[band+1];
    end
    if (band == 0) begin : g_first
      assign lo_owned[band] = 1'b1;
    end else begin : g_upper
      assign lo_owned[band] = !enable[band-1];
    end
  end

  // Present the start and its flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start      <= 1'b0;
      frame_accumulate <= 1'b0;
    end else begin
      frame_start      <= start_now;
      frame_accumulate <= start_now && trig_q;
    end
  end

  // Hold the flags of the current frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_enable    <= '0;
      cfg_up_merge  <= '0;
      cfg_lo_owned  <= '0;
      cfg_row_ref   <= 16'd0;
      cfg_row_scale <= 16'h0100;
    end else if (start_now) begin
      cfg_enable    <= enable;
      cfg_up_merge  <= up_merge;
      cfg_lo_owned  <= lo_owned;
      cfg_row_ref   <= row_ref;
      cfg_row_scale <= row_scale;
    end
  end

  // Track bands quiet for table writes
  // The last frame that reads a band's tables for a shown or accumulated
  // frame starts no later than the cycle in which the band's enable falls. It
  // lasts at most 256 cycles, and its last table read, a correction read for
  // its last slot, comes less than 350 cycles after its end. A band is quiet
  // once its enable has been 0 for QUIET_CYCLES cycles, or since the reset;
  // restarts do not shorten the wait, and an enable of 1 starts it again.
  // Each band's count is a register of its own block: as an array of counts
  // it was taken for a memory, whose words synthesis joined in pairs, and the
  // flip-flops lost the RTL's names.
  for (genvar band = 0; band < NUM_BANDS; band++) begin : g_quiet
    logic [9:0] idle_cycles;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        idle_cycles <= QUIET_CYCLES;
      end else if (enable[band]) begin
        idle_cycles <= 10'd0;
      end else if (idle_cycles != QUIET_CYCLES) begin
        idle_cycles <= idle_cycles + 10'd1;
      end
    end

    assign quiet[band] = !enable[band] && idle_cycles == QUIET_CYCLES;
  end

endmodule
