// Grants each bank to one word address per cycle under one rotating lane priority.
module lde_bank_arbiter
  import lde_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // lane requests
  input  logic [LANES-1:0][BANKS-1:0]          request,
  input  logic [LANES-1:0][BANKS-1:0]          request_half,
  input  logic [LANES-1:0][ROW_WIDTH-1:0]      request_row,
  output logic [LANES-1:0]                     advance,

  // bank grants
  output logic [BANKS-1:0]                     read_enable,
  output logic [BANKS-1:0][WORD_ADDRESS_WIDTH-1:0] read_address
);

  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] value);
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lowest_one[lane] = value[lane] & ~seen;
      seen = seen | value[lane];
    end
  endfunction

  // ROTATING PRIORITY
  // The lane order is kept as a thermometer of the lanes at or after the top lane, so that the
  // arbitration starts straight from a register.
  logic [LANES-1:0] upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (!upper[LANES-2]) begin
      upper <= '1;
    end else begin
      upper <= {upper[LANES-2:0], 1'b0};
    end
  end

  // PER-BANK GRANT AND HITS
  logic [BANKS-1:0][LANES-1:0] hit;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0]     requesters;
    logic [LANES-1:0]     contenders;
    logic [LANES-1:0]     winner;
    logic [ROW_WIDTH-1:0] grant_row;
    logic                 grant_half;
    logic [LANES-1:0]     bank_hit;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        requesters[lane] = request[lane][bank];
      end
      contenders = |(requesters & upper) ? (requesters & upper) : requesters;
      winner = lowest_one(contenders);

      grant_row = '0;
      grant_half = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        grant_row = grant_row | (request_row[lane] & {ROW_WIDTH{winner[lane]}});
        grant_half = grant_half | (request_half[lane][bank] & winner[lane]);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        bank_hit[lane] = (request_row[lane] == grant_row) && (request_half[lane][bank] == grant_half);
      end
    end

    assign hit[bank] = bank_hit;
    assign read_enable[bank] = |requesters;
    assign read_address[bank] = {grant_row, grant_half};
  end

  // ADVANCE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      advance[lane] = 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        advance[lane] = advance[lane] & (~request[lane][bank] | hit[bank][lane]);
      end
    end
  end

  // WAIT BOUND
  // A waiting lane reaches the top of the order within LANES - 1 cycles and then wins every bank,
  // so the check fires when a count steps from LANES - 1 to LANES. It waits for the first reset,
  // because the state before it is whatever the simulator chose. The flag is a bit, which starts
  // at 0 even from a random start.
  localparam int WAIT_WIDTH = $clog2(LANES) + 1;

  logic [LANES-1:0][WAIT_WIDTH-1:0] wait_cycles;
  bit                               reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (|request[lane] && !advance[lane]) begin
          wait_cycles[lane] <= wait_cycles[lane] + 1'b1;
        end else begin
          wait_cycles[lane] <= '0;
        end
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_wait_bound
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     wait_cycles[lane] == WAIT_WIDTH'(LANES - 1) && |request[lane]
                     |-> advance[lane]);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
