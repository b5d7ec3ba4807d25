`timescale 1ns/1ps
module eland_config_checker #(
  parameter int CONFIG_BITS = 12,
  parameter int BANKS = 4
)
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   hold_off,        // scan shifts every flop each cycle
  input logic [CONFIG_BITS-1:0] config_value,
  input logic [BANKS-1:0]       bank_active      // read or write stage of the update pipeline
);

  function automatic string bank_list(input logic [BANKS-1:0] active);
    string text = "";
    for (int bank = 0; bank < BANKS; bank++)
      if (active[bank] !== 1'b0)
        text = {text, text == "" ? "" : " ", $sformatf("%0d", bank)};
    return text;
  endfunction

  // TWO-CYCLE PATHS
  // The paths from the configuration registers into the banks are timed over two cycles. A value
  // launched at one edge must therefore never be captured at the next, which is a change between
  // two sampled edges with an update in the read or write stage at the second.
  assert property (@(posedge clk) disable iff (!rst_n || hold_off)
                   bank_active != '0 |-> $stable(config_value))
    else $error("configuration changed from %h to %h on the edge before an update of bank %s read it",
                $past(config_value), $sampled(config_value), bank_list($sampled(bank_active)));

  // RUN SUMMARY
  // The last line gives the fewest edges from a change to an update, which is the margin that the
  // run showed. The checks also read it to know that the checker was bound.
  int unsigned judged_edges = 0;
  int unsigned update_edges = 0;
  int unsigned changes = 0;
  int unsigned edges_since_change = 0;            // 0 until a change is seen
  int unsigned nearest_update = 0;                // 0 until an update follows a change
  logic [CONFIG_BITS-1:0] previous_value;

  always @(posedge clk) begin
    if ($sampled(rst_n) !== 1'b1 || $sampled(hold_off) !== 1'b0) begin
      edges_since_change = 0;
    end else begin
      judged_edges++;
      if (edges_since_change != 0)
        edges_since_change++;
      if (!$isunknown(previous_value) && $sampled(config_value) !== previous_value) begin
        changes++;
        edges_since_change = 1;
      end
      if ($sampled(bank_active) != '0) begin
        update_edges++;
        if (edges_since_change != 0 && (nearest_update == 0 || edges_since_change < nearest_update))
          nearest_update = edges_since_change;
      end
    end
    previous_value = $sampled(config_value);
  end

  final
    $display("config checker: %0d edges judged, %0d with bank updates, %0d configuration changes, nearest update %0s",
             judged_edges, update_edges, changes,
             nearest_update == 0 ? "none" : $sformatf("at edge %0d after a change", nearest_update));

endmodule
