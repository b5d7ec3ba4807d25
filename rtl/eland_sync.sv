// Two-flop synchronizer for a level from another clock domain.
module eland_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      stage <= async_in;
      sync_out <= stage;
    end
  end

endmodule
