`timescale 1ns/1ps
module register_map_tb;

  localparam real CLK_HALF_NS = 6.6665;
  localparam real PCLK_HALF_NS = 20.0;
  localparam real PCLK_FIRST_RISE_NS = 7.1;
  localparam real RESET_NS = 120.0;            // minimum length of either reset
  localparam int  WAIT_LIMIT = 200;            // pclk cycles an access may wait
  localparam real TIME_LIMIT_NS = 100000.0;
  localparam int  REGISTER_LIMIT = 64;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_FIRST_RISE_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF_NS);
    end
  end

  // DESIGN
  // The links stay idle and the scan inputs inactive. Every flop and SRAM word starts unknown.
  logic        rst_n;
  logic        presetn;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [3:0]  hit_ready;
  wire         road_valid;
  wire  [63:0] road_data;
  wire  [7:0]  scan_out;

  eland_prf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hit0_valid  (1'b0),
    .hit0_data   (32'h0),
    .hit0_ready  (hit_ready[0]),
    .hit1_valid  (1'b0),
    .hit1_data   (32'h0),
    .hit1_ready  (hit_ready[1]),
    .hit2_valid  (1'b0),
    .hit2_data   (32'h0),
    .hit2_ready  (hit_ready[2]),
    .hit3_valid  (1'b0),
    .hit3_data   (32'h0),
    .hit3_ready  (hit_ready[3]),
    .road_valid  (road_valid),
    .road_data   (road_data),
    .road_ready  (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // APB READ
  task automatic apb_read(input bit [15:0] address, output logic [31:0] data, output logic error,
                          output bit completed);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge pclk);
      waits++;
    end
    completed = apb_pready === 1'b1;
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // REGISTER MAP
  // NAME ADDRESS VALUE per line, in hexadecimal, from the views' map.
  string       register_name [$];
  bit   [15:0] register_address [$];
  bit   [31:0] register_value [$];

  function automatic string read_map();
    string       path;
    int          file;
    string       name;
    bit   [15:0] address;
    bit   [31:0] value;
    if (!$value$plusargs("register_map=%s", path))
      return "no +register_map file given";
    file = $fopen(path, "r");
    if (file == 0)
      return $sformatf("%s cannot be opened", path);
    while (register_name.size() < REGISTER_LIMIT && $fscanf(file, "%s %h %h\n", name, address, value) == 3) begin
      register_name.push_back(name);
      register_address.push_back(address);
      register_value.push_back(value);
    end
    $fclose(file);
    if (register_name.size() == 0)
      return $sformatf("%s holds no register", path);
    if (register_name[0] != "ID")
      return $sformatf("%s begins with %s, not ID", path, register_name[0]);
    return "";
  endfunction

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void report(bit ok, string message);
    if (ok) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endfunction

  function automatic void finish_bench();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("register map check failed");
    $finish;
  endfunction

  initial begin
    #(TIME_LIMIT_NS);
    report(0, $sformatf("run: time limit of %0.0f ns reached", TIME_LIMIT_NS));
    finish_bench();
  end

  // SEQUENCE
  initial begin
    string       problem;
    logic [31:0] data;
    logic        error;
    bit          completed;

    problem = read_map();
    if (problem != "") begin
      report(0, $sformatf("register map: %s", problem));
      finish_bench();
    end

    // RESETS
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;

    // The APB side refuses accesses until its copy of the core reset is released, at the third
    // edge of pclk.
    repeat (4) @(posedge pclk);

    // READS
    foreach (register_name[index]) begin
      apb_read(register_address[index], data, error, completed);
      if (!completed)
        report(0, $sformatf("%s: read of %04h never completed", register_name[index], register_address[index]));
      else if (error !== 1'b0)
        report(0, $sformatf("%s: read of %04h ended with pslverr %b", register_name[index], register_address[index], error));
      else
        report(data === register_value[index],
               $sformatf("%s: %04h reads %h, the map gives %h", register_name[index], register_address[index],
                         data, register_value[index]));
    end
    finish_bench();
  end

endmodule
