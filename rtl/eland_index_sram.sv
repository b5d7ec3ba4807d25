// Index memory of one lane: 512 words of two pattern entries.
module eland_index_sram (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_port0_data;

  // Port 0 only writes; port 1 is the lookup read. Data is valid after the falling edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (~read),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
