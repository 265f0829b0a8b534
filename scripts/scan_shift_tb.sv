// Shifts a pattern through every scan chain of a bartin_lde netlist and checks its length.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 160;
  // The two shift clocks get different periods, so that a register on the wrong clock shows.
  localparam realtime CORE_PERIOD = 40.0;
  localparam realtime FS_PERIOD = 52.0;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_phase = 1'b0;
  logic         fs_clk = 1'b0;
  logic         fs_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [63:0]  img_data = '0;
  logic         img_valid = 1'b0;
  logic         img_last = 1'b0;
  wire          img_ready;
  wire  [63:0]  res_data;
  wire          res_valid;
  wire          res_last;
  logic         res_ready = 1'b0;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [7:0]   axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [127:0] fs_in_data = '0;
  logic [15:0]  fs_in_be = '0;
  logic         fs_in_valid = 1'b0;
  logic         fs_in_last = 1'b0;
  wire          fs_in_ready;
  wire  [127:0] fs_out_data;
  wire  [15:0]  fs_out_be;
  wire          fs_out_valid;
  wire          fs_out_last;
  logic         fs_out_ready = 1'b0;

  bartin_lde dut (.*);

  // CLOCKS
  initial begin
    #(CORE_PERIOD / 2);
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(FS_PERIOD / 2 + 7.0);
    forever #(FS_PERIOD / 2) fs_clk = ~fs_clk;
  end

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  int inverted [CHAINS];
  int clock_of [CHAINS];
  int errors [CHAINS];
  bit done [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) ||
          !$value$plusargs($sformatf("clock%0d=%%d", chain), clock_of[chain]) || length[chain] < 1) begin
        $fatal(1, "chain %0d: no length, polarity or clock given", chain);
      end
    end
  end

  // Pattern bit of a chain at a shift cycle, from a 16-bit LFSR seeded by the chain.
  function automatic logic pattern(int chain, int cycle);
    logic [15:0] state = 16'hace1 ^ (16'(chain) << 4);
    for (int step = 0; step < cycle; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // SHIFT
  // Every register starts unknown, so the output must stay unknown for exactly length - 1 shifts
  // and then give back the pattern, one bit a shift.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clk = clock_of[chain] ? fs_clk : clk;

    initial begin
      logic [0:CHECKED_BITS - 1] sent;
      int total;
      #0.1;
      total = length[chain] + CHECKED_BITS - 1;
      for (int bit_index = 0; bit_index < CHECKED_BITS; bit_index++) begin
        sent[bit_index] = pattern(chain, bit_index);
      end
      scan_in[chain] = sent[0];
      for (int shifts = 1; shifts <= total; shifts++) begin
        logic expected;
        logic seen;
        @(posedge shift_clk);
        @(negedge shift_clk);
        seen = scan_out[chain];
        if (shifts < length[chain]) begin
          if (!$isunknown(seen) && errors[chain] < 5) begin
            $display("SCAN chain %0d: known value %b after %0d shifts, before its length %0d",
                     chain, seen, shifts, length[chain]);
          end
          if (!$isunknown(seen)) errors[chain]++;
        end else begin
          expected = sent[shifts - length[chain]] ^ inverted[chain][0];
          if (seen !== expected) begin
            if (errors[chain] < 5) begin
              $display("SCAN chain %0d: %b after %0d shifts, expected %b", chain, seen, shifts, expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = shifts < CHECKED_BITS ? sent[shifts] : 1'b0;
      end
      $display("SCAN chain %0d: %0d registers, %0d bits shifted, %0d mismatches", chain, length[chain],
               total, errors[chain]);
      done[chain] = 1'b1;
    end
  end

  // VERDICT
  initial begin
    int failed;
    failed = 0;
    foreach (done[chain]) wait (done[chain]);
    foreach (errors[chain]) if (errors[chain] != 0) failed++;
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  initial begin
    #(1ms);
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

endmodule
