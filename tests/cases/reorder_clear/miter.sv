// Reorder miter, clear value mutant
module miter (
  input  logic       clk,
  input  logic       reset_request,
  input  logic       in_first,
  input  logic       in_hit,
  input  logic [5:0] in_row,
  output logic       differ
);

  // Hold reset_n low for at least two cycles, as a pin reset of three edges does at the partition.
  logic reset_n = 1'b0;
  logic low_once = 1'b1;
  always_ff @(posedge clk) begin
    if (!reset_n && low_once) begin
      reset_n <= 1'b0;
      low_once <= 1'b0;
    end else begin
      reset_n <= !reset_request;
      low_once <= reset_request;
    end
  end

  logic       a_hit, b_hit;
  logic [5:0] a_row, b_row;
  logic [7:0] a_position, b_position;

  band_reorder u_original (.clk(clk), .reset_n(reset_n), .in_first(in_first), .in_hit(in_hit), .in_row(in_row),
                           .out_hit(a_hit), .out_row(a_row), .out_position(a_position));
  band_reorder_mutant u_mutant (.clk(clk), .reset_n(reset_n), .in_first(in_first), .in_hit(in_hit), .in_row(in_row),
                                .out_hit(b_hit), .out_row(b_row), .out_position(b_position));

  // compare every output, the row only with a hit
  assign differ = (a_hit != b_hit) || (a_position != b_position) || (a_hit && a_row != b_row);
endmodule
