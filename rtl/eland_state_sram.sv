// Pattern-state memory of one bank: two pages of matched flags and slots.
module eland_state_sram
  import eland_pkg::*;
(
  input  logic                          clk,
  input  logic                          write,
  input  logic [STATE_ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]                   write_data,
  input  logic                          read,
  input  logic [STATE_ADDRESS_BITS-1:0] read_address,
  output logic [31:0]                   read_data
);

  logic [31:0] unused_port0_data;

  // Port 0 writes the updated word, port 1 reads ahead of it.
  if (BANK_COUNT == 4) begin : g_256
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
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
  end else begin : g_512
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
  end

endmodule
