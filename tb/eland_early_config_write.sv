`timescale 1ns/1ps
module eland_early_config_write (
  input logic clk,
  input logic rst_n
);

  localparam int FORCED_EDGES = 3;

  // The threshold register is forced to another value while the banks update, and back to its own
  // value a few edges later. The second force is released at once, because a released variable
  // keeps the value that was forced last.
  logic [3:0] held_threshold;

  initial begin
    wait (rst_n === 1'b1);
    @(posedge clk iff g_bank[0].u_bank.read_update === 1'b1);
    held_threshold = u_registers.threshold;
    force u_registers.threshold = held_threshold ^ 4'd1;
    $display("note: threshold forced from %0d to %0d at %0.1f ns", held_threshold, held_threshold ^ 4'd1, $realtime);
    repeat (FORCED_EDGES) @(posedge clk);
    force u_registers.threshold = held_threshold;
    release u_registers.threshold;
    $display("note: threshold back to %0d at %0.1f ns", held_threshold, $realtime);
  end

endmodule

bind eland_prf eland_early_config_write u_early_config_write (
  .clk   (clk),
  .rst_n (rst_n)
);
