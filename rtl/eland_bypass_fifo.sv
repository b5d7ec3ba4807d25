// Word FIFO whose head is the incoming word while the FIFO is empty.
module eland_bypass_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        entry_data [DEPTH];

  // ENTRIES
  // Every incoming word is written at the write pointer, also when it leaves
  // through the bypass in the same cycle, so an entry's clock enable
  // depends on flops only.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    eland_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // HEAD
  assign head_valid = (count != '0) || push;
  assign head_data = (count == '0) ? push_data : entry_data[read_pointer];

  // CHECKS
  // A push into a full FIFO is legal only while the head leaves in the same
  // cycle, because the write lands on the entry that is being read.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (count == COUNT_BITS'(DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
