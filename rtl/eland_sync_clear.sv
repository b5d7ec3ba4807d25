// Two-flop synchronizer for a level from another clock domain, cleared on its own clock.
module eland_sync_clear (
  input  logic clk,
  input  logic clear,
  input  logic async_in,
  output logic sync_out
);

  logic stage;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      stage <= async_in;
      sync_out <= stage;
    end
  end

endmodule
