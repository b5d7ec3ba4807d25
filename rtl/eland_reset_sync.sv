// Reset synchronizer: asynchronous assertion, release on the second edge.
module eland_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Scan drives the flops' resets straight from the port.
  assign rst_n = test_mode ? async_rst_n : released;

endmodule
