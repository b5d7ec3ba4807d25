`timescale 1ns/1ps
module eco_compare_tb;
  import eland_bench_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", bus.period_ns));
    forever #(bus.period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_FIRST_RISE_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF_NS);
    end
  end

  eland_bench_if bus (
    .clk  (clk),
    .pclk (pclk)
  );

  // BASE REVISION
  // It drives the bench's ports, so the bench's own checks judge it.
  eland_prf dut (
    .clk         (clk),
    .rst_n       (bus.rst_n),
    .pclk        (pclk),
    .presetn     (bus.presetn),
    .hit0_valid  (bus.hit_valid[0]),
    .hit0_data   (bus.hit_data[0]),
    .hit0_ready  (bus.hit_ready[0]),
    .hit1_valid  (bus.hit_valid[1]),
    .hit1_data   (bus.hit_data[1]),
    .hit1_ready  (bus.hit_ready[1]),
    .hit2_valid  (bus.hit_valid[2]),
    .hit2_data   (bus.hit_data[2]),
    .hit2_ready  (bus.hit_ready[2]),
    .hit3_valid  (bus.hit_valid[3]),
    .hit3_data   (bus.hit_data[3]),
    .hit3_ready  (bus.hit_ready[3]),
    .road_valid  (bus.road_valid),
    .road_data   (bus.road_data),
    .road_ready  (bus.road_ready),
    .apb_psel    (bus.apb_psel),
    .apb_penable (bus.apb_penable),
    .apb_pwrite  (bus.apb_pwrite),
    .apb_paddr   (bus.apb_paddr),
    .apb_pwdata  (bus.apb_pwdata),
    .apb_prdata  (bus.apb_prdata),
    .apb_pready  (bus.apb_pready),
    .apb_pslverr (bus.apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (bus.scan_out)
  );

  // ECO REVISION
  // The same inputs, with its outputs kept apart.
  wire [3:0]  eco_hit_ready;
  wire        eco_road_valid;
  wire [63:0] eco_road_data;
  wire [31:0] eco_apb_prdata;
  wire        eco_apb_pready;
  wire        eco_apb_pslverr;
  wire [7:0]  eco_scan_out;

  eco_eland_prf eco_dut (
    .clk         (clk),
    .rst_n       (bus.rst_n),
    .pclk        (pclk),
    .presetn     (bus.presetn),
    .hit0_valid  (bus.hit_valid[0]),
    .hit0_data   (bus.hit_data[0]),
    .hit0_ready  (eco_hit_ready[0]),
    .hit1_valid  (bus.hit_valid[1]),
    .hit1_data   (bus.hit_data[1]),
    .hit1_ready  (eco_hit_ready[1]),
    .hit2_valid  (bus.hit_valid[2]),
    .hit2_data   (bus.hit_data[2]),
    .hit2_ready  (eco_hit_ready[2]),
    .hit3_valid  (bus.hit_valid[3]),
    .hit3_data   (bus.hit_data[3]),
    .hit3_ready  (eco_hit_ready[3]),
    .road_valid  (eco_road_valid),
    .road_data   (eco_road_data),
    .road_ready  (bus.road_ready),
    .apb_psel    (bus.apb_psel),
    .apb_penable (bus.apb_penable),
    .apb_pwrite  (bus.apb_pwrite),
    .apb_paddr   (bus.apb_paddr),
    .apb_pwdata  (bus.apb_pwdata),
    .apb_prdata  (eco_apb_prdata),
    .apb_pready  (eco_apb_pready),
    .apb_pslverr (eco_apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (eco_scan_out)
  );

  eland_bench bench;

  initial begin
    bench = new(bus);
    bench.run();
  end

  // COMPARISON
  // Each port is compared at the falling edge of its own clock, where neither revision's flops
  // switch, and an unknown bit must be unknown in both.
  longint clk_cycles = 0;
  longint pclk_cycles = 0;
  string  difference = "";

  task automatic stop_on(string port, logic [63:0] eco_value, logic [63:0] base_value, string clock,
                         longint cycle);
    difference = $sformatf("%s is %0h in the ECO revision and %0h in the base at %s cycle %0d, %0.3f ns",
                           port, eco_value, base_value, clock, cycle, $realtime);
    $error("ports differ");
    $finish;
  endtask

  always @(negedge clk) begin
    clk_cycles++;
    if (eco_hit_ready !== bus.hit_ready)
      stop_on("hit_ready", eco_hit_ready, bus.hit_ready, "clk", clk_cycles);
    if (eco_road_valid !== bus.road_valid)
      stop_on("road_valid", eco_road_valid, bus.road_valid, "clk", clk_cycles);
    if (eco_road_data !== bus.road_data)
      stop_on("road_data", eco_road_data, bus.road_data, "clk", clk_cycles);
    if (eco_scan_out !== bus.scan_out)
      stop_on("scan_out", eco_scan_out, bus.scan_out, "clk", clk_cycles);
  end

  always @(negedge pclk) begin
    pclk_cycles++;
    if (eco_apb_prdata !== bus.apb_prdata)
      stop_on("apb_prdata", eco_apb_prdata, bus.apb_prdata, "pclk", pclk_cycles);
    if (eco_apb_pready !== bus.apb_pready)
      stop_on("apb_pready", eco_apb_pready, bus.apb_pready, "pclk", pclk_cycles);
    if (eco_apb_pslverr !== bus.apb_pslverr)
      stop_on("apb_pslverr", eco_apb_pslverr, bus.apb_pslverr, "pclk", pclk_cycles);
  end

  // RESULT
  // The bench ends the run with its own verdict, and a difference ends it at once.
  final begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    if (difference != "") begin
      $display("FAIL ports: %s", difference);
      failed++;
    end else begin
      $display("PASS ports: %0d clk cycles and %0d pclk cycles compared, no difference", clk_cycles,
               pclk_cycles);
      passed++;
      if (bus.errors == 0 && bus.cases_run > 0) begin
        $display("PASS bench %s: %0d of %0d cases passed on the base revision", bus.test_name,
                 bus.cases_run - bus.cases_failed, bus.cases_run);
        passed++;
      end else begin
        $display("FAIL bench %s: %0d errors in %0d cases", bus.test_name, bus.errors, bus.cases_run);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
