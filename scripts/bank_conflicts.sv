// Counts, over a bench run, the core cycles in which the arbiter holds a lane that has a bank request.
module bank_conflicts;
  import lde_pkg::*;

  localparam int LANES = 12;

  logic [LANES-1:0][BANKS-1:0] request;
  logic [LANES-1:0]            advance;
  logic [BANKS-1:0][LANES-1:0] hit;
  logic [LANES-1:0]            requesting;
  logic [LANES-1:0]            held;
  logic [LANES-1:0]            held_before;
  logic [LANES-1:0][BANKS-1:0] request_before;
  logic [BANKS-1:0]            split_bank;
  bit                          counting;
  bit                          in_image;

  assign request = lde_tb.dut.request;
  assign advance = lde_tb.dut.advance;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign hit[bank] = lde_tb.dut.u_arbiter.g_bank[bank].bank_hit;

    // A bank is split when its requesters ask for more than one word, so some of them miss it.
    always_comb begin
      split_bank[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        split_bank[bank] |= request[lane][bank] & ~hit[bank][lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      requesting[lane] = |request[lane];
      held[lane] = requesting[lane] & ~advance[lane];
    end
  end

  // COUNTS
  // Index 0 counts the coarse sweep, index 1 the refinement.
  longint images;
  longint image_cycles;
  longint image_first;
  longint cycles;
  longint request_cycles [2];
  longint conflict_cycles [2];
  longint lane_stalls [2];
  longint bank_splits [2];
  longint lost_requests;
  longint run_request_cycles [2];
  longint run_conflict_cycles [2];
  longint run_lane_stalls [2];
  longint run_bank_splits [2];
  int     phase;

  assign phase = lde_tb.dut.refining ? 1 : 0;

  always @(posedge lde_tb.dut.clk) begin
    if (lde_tb.dut.core_rst_n !== 1'b1) begin
      in_image <= 1'b0;
      held_before <= '0;
    end else begin
      counting <= 1'b1;
      cycles <= cycles + 1;

      // A held lane must offer the same banks again until it is granted.
      for (int lane = 0; lane < LANES; lane++) begin
        if (counting && held_before[lane] && request[lane] != request_before[lane]) begin
          lost_requests++;
        end
      end
      held_before <= held;
      request_before <= request;

      if (|requesting) begin
        request_cycles[phase]++;
        run_request_cycles[phase]++;
      end
      if (|held) begin
        conflict_cycles[phase]++;
        run_conflict_cycles[phase]++;
      end
      lane_stalls[phase] += $countones(held);
      run_lane_stalls[phase] += $countones(held);
      bank_splits[phase] += $countones(split_bank);
      run_bank_splits[phase] += $countones(split_bank);

      // image time as the bench counts it, from the first accepted beat to image_done
      if (lde_tb.dut.image_start && !in_image) begin
        in_image <= 1'b1;
        image_first <= cycles;
        for (int index = 0; index < 2; index++) begin
          request_cycles[index] = 0;
          conflict_cycles[index] = 0;
          lane_stalls[index] = 0;
          bank_splits[index] = 0;
        end
      end
      if (lde_tb.dut.image_done && in_image) begin
        in_image <= 1'b0;
        image_cycles = cycles - image_first + 1;
        $display("BANK CONFLICTS image %0d: %0d cycles, coarse %0d of %0d request cycles held (%0d lane stalls, %0d split banks), refinement %0d of %0d (%0d lane stalls, %0d split banks)",
                 images, image_cycles, conflict_cycles[0], request_cycles[0], lane_stalls[0], bank_splits[0],
                 conflict_cycles[1], request_cycles[1], lane_stalls[1], bank_splits[1]);
        images++;
      end
    end
  end

  // REPORT
  final begin
    $display("BANK CONFLICTS run: %0d banks, %0d images, coarse %0d of %0d request cycles held (%0d lane stalls, %0d split banks), refinement %0d of %0d (%0d lane stalls, %0d split banks), %0d lost requests",
             BANKS, images, run_conflict_cycles[0], run_request_cycles[0], run_lane_stalls[0], run_bank_splits[0],
             run_conflict_cycles[1], run_request_cycles[1], run_lane_stalls[1], run_bank_splits[1], lost_requests);
  end

endmodule

bind lde_tb bank_conflicts u_bank_conflicts ();
