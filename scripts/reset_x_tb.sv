// Checks that no control output of bartin_lde is unknown once both resets have acted.
`timescale 1ns/1ps
module reset_x_tb;

  localparam realtime CORE_PERIOD = 7.518;
  localparam realtime FS_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 4;  // the specification's minimum low times
  localparam int FS_RESET_CYCLES = 2;
  localparam int CHECK_AFTER = 3;        // cycles from reset assertion to the first check
  localparam int IDLE_CYCLES = 300;
  localparam int AXI_TIMEOUT = 20;       // AXI cycles

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_phase = 1'b1;
  logic         fs_clk = 1'b0;
  logic         fs_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [63:0]  img_data = '0;
  logic         img_valid = 1'b0;
  logic         img_last = 1'b0;
  wire          img_ready;
  wire  [63:0]  res_data;
  wire          res_valid;
  wire          res_last;
  logic         res_ready = 1'b1;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [7:0]   axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [127:0] fs_in_data = '0;
  logic [15:0]  fs_in_be = '0;
  logic         fs_in_valid = 1'b0;
  logic         fs_in_last = 1'b0;
  wire          fs_in_ready;
  wire  [127:0] fs_out_data;
  wire  [15:0]  fs_out_be;
  wire          fs_out_valid;
  wire          fs_out_last;
  logic         fs_out_ready = 1'b1;

  bartin_lde dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(FS_PERIOD / 2) fs_clk = ~fs_clk;
  always @(posedge clk) axi_phase <= ~axi_phase;

  // RESETS
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (FS_RESET_CYCLES) @(posedge fs_clk);
    @(negedge fs_clk) fs_rst_n = 1'b1;
  end

  // UNKNOWN CONTROL OUTPUTS
  // Sampled at falling edges, where no output of either clock moves.
  localparam int WATCHED = 14;
  string names [WATCHED] = '{"img_ready", "res_valid", "res_last", "axi_awready", "axi_wready",
                             "axi_arready", "axi_bvalid", "axi_rvalid", "axi_bresp", "axi_rresp",
                             "fs_in_ready", "fs_out_valid", "fs_out_last", "scan_out"};
  int unknown [WATCHED];
  bit checking = 1'b0;
  int samples = 0;

  function automatic logic [WATCHED-1:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(fs_out_last), $isunknown(fs_out_valid),
            $isunknown(fs_in_ready), $isunknown(axi_rresp), $isunknown(axi_bresp), $isunknown(axi_rvalid),
            $isunknown(axi_bvalid), $isunknown(axi_arready), $isunknown(axi_wready), $isunknown(axi_awready),
            $isunknown(res_last), $isunknown(res_valid), $isunknown(img_ready)};
  endfunction

  task automatic sample();
    logic [WATCHED-1:0] now;
    if (!checking) return;
    now = unknown_now();
    samples++;
    for (int index = 0; index < WATCHED; index++) begin
      if (now[index]) begin
        if (unknown[index] == 0) $display("RESET X %s unknown at %0t", names[index], $realtime);
        unknown[index]++;
      end
    end
  endtask

  initial begin
    repeat (CHECK_AFTER) @(posedge clk);
    checking = 1'b1;
  end

  always @(negedge clk) sample();
  always @(negedge fs_clk) sample();

  // AXI MASTER
  // The master works on the AXI clock edges, the clk edges that end a cycle with axi_phase high.
  // Outputs are read at the falling edge before such an edge and inputs change just after it.
  typedef struct packed {
    logic awready, wready, bvalid, arready, rvalid;
    logic [1:0] bresp, rresp;
    logic [31:0] rdata;
  } axi_view_t;
  axi_view_t seen;

  task automatic axi_cycle();
    logic phase;
    do begin
      @(negedge clk);
      seen = '{axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_bresp, axi_rresp, axi_rdata};
      phase = axi_phase;
      @(posedge clk);
    end while (!phase);
    #1;
  endtask

  int axi_errors = 0;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected);
    int cycles = 0;
    logic address_taken = 1'b0;
    logic data_taken = 1'b0;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    while (!(address_taken && data_taken) && cycles < AXI_TIMEOUT) begin
      axi_cycle();
      cycles++;
      if (seen.awready && axi_awvalid) begin
        address_taken = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (seen.wready && axi_wvalid) begin
        data_taken = 1'b1;
        axi_wvalid = 1'b0;
      end
    end
    do begin
      axi_cycle();
      cycles++;
    end while (seen.bvalid !== 1'b1 && cycles < AXI_TIMEOUT);
    if (cycles >= AXI_TIMEOUT || seen.bresp !== expected) begin
      $display("RESET X write to 0x%02h: response %b after %0d AXI cycles, expected %b", address, seen.bresp,
               cycles, expected);
      axi_errors++;
    end
  endtask

  task automatic axi_read(input logic [7:0] address, input logic [1:0] expected, input logic [31:0] value);
    int cycles = 0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      axi_cycle();
      cycles++;
    end while (seen.arready !== 1'b1 && cycles < AXI_TIMEOUT);
    axi_arvalid = 1'b0;
    while (seen.rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      axi_cycle();
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT || seen.rresp !== expected || seen.rdata !== value) begin
      $display("RESET X read of 0x%02h: %h, response %b after %0d AXI cycles, expected %h, %b", address,
               seen.rdata, seen.rresp, cycles, value, expected);
      axi_errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int failed;
    logic [31:0] block_id;

    // ID is the stepping's own value
    if (!$value$plusargs("id=%h", block_id)) begin
      block_id = 32'h4c44_0001;
    end
    wait (rst_n && fs_rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);

    axi_read(8'h00, 2'b00, block_id);
    axi_write(8'h04, 32'h0, 2'b00);
    axi_read(8'h04, 2'b00, 32'h0);
    axi_write(8'h40, 32'hffff_ffff, 2'b10);
    axi_read(8'h40, 2'b10, 32'h0);
    axi_write(8'h38, 32'h0000_1234, 2'b00);
    axi_read(8'h38, 2'b00, 32'h0000_1234);
    axi_write(8'h04, 32'h1, 2'b00);
    repeat (IDLE_CYCLES) @(posedge clk);

    failed = 0;
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown[index] != 0) begin
        $display("RESET X %s unknown in %0d of %0d samples", names[index], unknown[index], samples);
        failed++;
      end
    end
    if (failed != 0 || axi_errors != 0 || samples == 0) begin
      $error("RESET X FAIL: %0d outputs unknown, %0d AXI errors, %0d samples", failed, axi_errors, samples);
    end else begin
      $display("RESET X PASS: %0d control outputs known in %0d samples", WATCHED, samples);
    end
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "RESET X FAIL: time-out");
  end

endmodule
