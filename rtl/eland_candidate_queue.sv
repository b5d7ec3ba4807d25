// Candidate queue of one lane at one bank, two writes and one read a cycle.
module eland_candidate_queue
  import eland_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         write,
  input  queue_entry_t [1:0] write_data,
  output logic               head_valid,
  output queue_entry_t       head,
  input  logic               pop,
  output logic               credit_return
);

  // The pointers carry one wrap bit, so the depth must be a power of two.
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS-1:0] first_index;
  logic [POINTER_BITS-1:0] second_index;
  logic [1:0]              write_count;
  queue_entry_t            entry [QUEUE_DEPTH];

  // WRITE PLACES
  assign first_index = write_pointer[POINTER_BITS-1:0];
  assign second_index = first_index + POINTER_BITS'(write[0]);
  assign write_count = {1'b0, write[0]} + {1'b0, write[1]};

  // ENTRIES
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic         take_first;
    logic         take_second;
    logic         entry_clk;
    queue_entry_t stored;

    assign take_first = write[0] && (first_index == index);
    assign take_second = write[1] && (second_index == index);

    eland_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first || take_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= take_first ? write_data[0] : write_data[1];
    end

    assign entry[index] = stored;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS + 1)'(write_count);
      read_pointer <= read_pointer + (POINTER_BITS + 1)'(pop);
      credit_return <= pop;
    end
  end

  // HEAD
  assign head_valid = write_pointer != read_pointer;
  assign head = entry[read_pointer[POINTER_BITS-1:0]];

`ifndef SYNTHESIS
  logic [POINTER_BITS:0] occupancy;

  assign occupancy = write_pointer - read_pointer;

  overflow : assert property (@(posedge clk) disable iff (!rst_n) (occupancy + (POINTER_BITS + 1)'(write_count)) <= (POINTER_BITS + 1)'(QUEUE_DEPTH));
  underflow : assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
`endif

endmodule
