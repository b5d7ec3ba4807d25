// APB3 slave that passes each access to the core clock over a four-phase handshake.
module eland_apb_slave (
  input  logic        pclk,
  input  logic        presetn,              // synchronized APB reset
  input  logic        core_reset_n,         // core reset port, before its synchronizer
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [13:0] request_address,      // word address, paddr[15:2]
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic core_reset_view_n;
  logic core_running;           // core out of reset, one stage past its synchronizer
  logic acknowledge_sync;
  logic waiting;                // transfer seen, no request raised yet
  logic capture;
  logic answer;
  logic refuse;
  logic hold_clk;
  logic read_data_clk;

  // CORE RESET VIEW
  eland_reset_sync u_core_reset_view (
    .clk         (pclk),
    .async_rst_n (core_reset_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_view_n)
  );

  // The synchronizer output asserts without a clock edge, so one more flop
  // turns it into a level that every state flop samples alike.
  always_ff @(posedge pclk) begin
    core_running <= core_reset_view_n;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  // It follows the core reset and not the APB reset, so that after an APB
  // reset alone it still shows an acknowledge that the core has yet to drop.
  // It is cleared on pclk from core_running, because an asynchronous clear
  // would reach the answer flops at any phase of pclk.
  eland_sync_clear u_acknowledge_sync (
    .clk      (pclk),
    .clear    (~core_running),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // TRANSFER CONTROL
  // The held fields change only while request and the synchronized
  // acknowledge are both low. APB keeps address and data stable through the
  // access phase, so the capture may wait for the acknowledge to fall.
  assign waiting = apb_psel & ~request & ~apb_pready;
  assign capture = waiting & core_running & ~acknowledge_sync;
  assign answer = request & core_running & acknowledge_sync;
  assign refuse = (waiting | request) & ~core_running;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (capture) begin
        request <= 1'b1;
      end else if (answer || refuse) begin
        request <= 1'b0;
      end
      apb_pready <= answer | refuse;
      if (answer || refuse) begin
        apb_pslverr <= refuse | response_error;
      end
    end
  end

  // HELD ACCESS
  eland_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_address <= apb_paddr[15:2];
    request_write <= apb_pwrite;
    request_write_data <= apb_pwdata;
  end

  // READ DATA
  // The gate also opens during reset, so that a simulation that starts with
  // the reset already low still clears the read data.
  eland_clock_gate u_read_data_gate (
    .clk         (pclk),
    .enable      (answer | refuse | ~presetn),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= refuse ? 32'd0 : response_read_data;
    end
  end

endmodule
