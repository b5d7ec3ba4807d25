// Road queue of one bank page, written from the update stage and read by the merge.
module eland_road_queue
  import eland_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              load,         // a slot of this page is in the update stage
  input  logic                              push,         // the slot fired a road or closes the page
  input  road_entry_t                       write_data,
  output logic                              head_valid,
  output road_entry_t                       head,
  input  logic                              pop,
  output logic [$clog2(ROAD_QUEUE_DEPTH):0] occupancy
);

  // The pointers carry one wrap bit, so the depth must be a power of two.
  localparam int POINTER_BITS = $clog2(ROAD_QUEUE_DEPTH);

  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  road_entry_t           entry [ROAD_QUEUE_DEPTH];

  // ENTRIES
  // The entry at the write pointer is loaded for every slot of the page, so the gate enable comes from
  // stage flops and the late fire decision only moves the pointer. The issue rule keeps that entry free.
  for (genvar index = 0; index < ROAD_QUEUE_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    road_entry_t stored;

    eland_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && (write_pointer[POINTER_BITS-1:0] == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[index] = stored;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS + 1)'(push);
      read_pointer <= read_pointer + (POINTER_BITS + 1)'(pop);
    end
  end

  // HEAD
  assign occupancy = write_pointer - read_pointer;
  assign head_valid = write_pointer != read_pointer;
  assign head = entry[read_pointer[POINTER_BITS-1:0]];

`ifndef SYNTHESIS
  overflow : assert property (@(posedge clk) disable iff (!rst_n) load |-> (occupancy < (POINTER_BITS + 1)'(ROAD_QUEUE_DEPTH)));
  push_without_load : assert property (@(posedge clk) disable iff (!rst_n) push |-> load);
  underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
`endif

endmodule
