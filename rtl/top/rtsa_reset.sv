// Core reset distribution

module rtsa_reset #(
  parameter int DEPTH = 2,
  parameter int HOLD  = 6
) (
  input  logic clk,
  input  logic rst_n,
  output logic core_reset_n,
  output logic band_reset_n,
  output logic late_reset_n
);

  logic [HOLD-1:0] hold;

  // Synchronize the core reset
  rtsa_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  // Delay it to the partition distribution
  rtsa_pipe #(
    .WIDTH (1),
    .DEPTH (DEPTH)
  ) u_delay (
    .clk (clk),
    .d   (core_reset_n),
    .q   (band_reset_n)
  );

  // Stretch it for the units that take partition outputs
  // late_reset_n falls with core_reset_n and rises HOLD edges after it, so a
  // reset of any length keeps these units in reset until the partitions,
  // which take the reset later, have cleared their outputs.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      hold <= '0;
    end else begin
      hold <= {hold[HOLD-2:0], 1'b1};
    end
  end

  assign late_reset_n = core_reset_n && hold[HOLD-1];

endmodule
