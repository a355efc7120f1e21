// Partition control distribution

module rtsa_distribute #(
  parameter int NUM_BANDS    = 8,
  parameter int COMMON_WIDTH = 1,
  parameter int BAND_WIDTH   = 1
) (
  input  logic                    clk,
  input  logic [COMMON_WIDTH-1:0] common_d,
  input  logic [BAND_WIDTH-1:0]   band_d   [NUM_BANDS],
  output logic [COMMON_WIDTH-1:0] common_q [NUM_BANDS],
  output logic [BAND_WIDTH-1:0]   band_q   [NUM_BANDS]
);

  logic [COMMON_WIDTH-1:0] common_shared;
  logic [BAND_WIDTH-1:0]   band_shared [NUM_BANDS];

  // Register once in the top region
  always_ff @(posedge clk) begin
    common_shared <= common_d;
  end

  for (genvar band = 0; band < NUM_BANDS; band++) begin : g_band
    always_ff @(posedge clk) begin
      band_shared[band] <= band_d[band];
    end

    // Register again beside each partition
    // The copies have one input, and synthesis merges equal registers, which
    // left one bank driving all partitions across the die; keep holds one
    // bank per partition, so that placement can put it at its partition's pins.
    (* keep *) always_ff @(posedge clk) begin
      common_q[band] <= common_shared;
      band_q[band]   <= band_shared[band];
    end
  end

endmodule
