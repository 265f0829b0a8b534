// Keeps the best candidate of every position bin, picks the peaks and keeps each family's best member.
module lde_peak_finder
  import lde_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_enable,

  // lane results
  input  logic [LANES-1:0]                            result_valid,
  input  logic [LANES-1:0][SCORE_WIDTH-1:0]           result_score,
  input  logic [LANES-1:0][CANDIDATE_WIDTH-1:0]       result_candidate,
  output logic [LANES-1:0]                            result_taken,

  // sequencer
  input  logic                                        clear,
  input  logic                                        pick,
  input  logic                                        refining,
  input  logic [BIN_WIDTH-1:0]                        min_separation,
  output logic                                        intake_idle,
  output logic                                        pick_done,

  // peaks and their families
  output logic [2:0]                                  peak_count,
  output logic [PEAKS-1:0][OFFSET_INDEX_WIDTH-1:0]    peak_offset_index,
  output logic [PEAKS-1:0][SLOPE_INDEX_WIDTH-1:0]     peak_slope_index,
  output logic [PEAKS-1:0][SCORE_WIDTH-1:0]           family_score,
  output logic [PEAKS-1:0][MEMBER_WIDTH-1:0]          family_member
);

  localparam int BINS = 1 << BIN_WIDTH;
  localparam int BEST_WIDTH = SLOPE_INDEX_WIDTH + 3;  // {m, k mod 8}, ordered like n inside a bin

  // BIN RING
  // The 64 bins rotate through a ring whose head is the only entry that is read or written. A
  // result is taken when its bin is at the head, and the ring turns while results wait for other
  // bins, to clear it and to scan it for a pick.
  localparam int ENTRY_WIDTH = SCORE_WIDTH + BEST_WIDTH;
  localparam logic [ENTRY_WIDTH-1:0] CLEARED = {{SCORE_WIDTH{1'b0}}, {BEST_WIDTH{1'b1}}};

  logic [ENTRY_WIDTH-1:0]           head;        // entry of the head bin
  logic [BINS-2:0][ENTRY_WIDTH-1:0] ring;        // the other entries, the next bin first
  logic [BIN_WIDTH-1:0]             head_bin;
  logic [SCORE_WIDTH-1:0]           head_score;
  logic [BEST_WIDTH-1:0]            head_best;
  logic                             clearing;
  logic                             scanning;
  logic [BIN_WIDTH-1:0]             turns;       // rotations left in a clear or a scan
  logic                             rotate;
  logic                             ring_clk;

  assign {head_score, head_best} = head;

  // RESULT INTAKE
  // Of the results whose bin is at the head (any result while refining), the lowest lane is taken.
  // The order is free because every update compares indices explicitly.
  logic [LANES-1:0]           match;
  logic [LANES-1:0]           taken;
  logic [SCORE_WIDTH-1:0]     selected_score;
  logic [CANDIDATE_WIDTH-1:0] selected_candidate;
  logic                       staged_valid;
  logic [SCORE_WIDTH-1:0]     staged_score;
  logic [CANDIDATE_WIDTH-1:0] staged_candidate;

  always_comb begin
    logic seen;
    seen = 1'b0;
    selected_score = '0;
    selected_candidate = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      match[lane] = result_valid[lane] && !clearing && !scanning &&
                    (refining || result_candidate[lane][OFFSET_INDEX_WIDTH-1:3] == head_bin);
      taken[lane] = match[lane] & ~seen;
      seen = seen | match[lane];
      selected_score = selected_score | (result_score[lane] & {SCORE_WIDTH{taken[lane]}});
      selected_candidate = selected_candidate | (result_candidate[lane] & {CANDIDATE_WIDTH{taken[lane]}});
    end
  end

  assign result_taken = taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= |match;
    end
  end

  always_ff @(posedge clk) begin
    staged_score <= selected_score;
    staged_candidate <= selected_candidate;
  end

  assign intake_idle = ~staged_valid & ~clearing;

  // HEAD UPDATE
  // A staged coarse result always belongs to the head bin, because the ring holds still while a
  // result is staged or waiting for the head.
  logic [BEST_WIDTH-1:0] staged_best;
  logic                  bin_better;

  assign staged_best = {staged_candidate[OFFSET_INDEX_WIDTH+SLOPE_INDEX_WIDTH-1:OFFSET_INDEX_WIDTH],
                        staged_candidate[2:0]};
  assign bin_better = staged_valid && !refining &&
                      ((staged_score > head_score) ||
                       (staged_score == head_score && staged_best < head_best));
  assign rotate = clearing || scanning ||
                  (!refining && !staged_valid && (|result_valid) && !(|match));

  lde_clock_gate u_ring_gate (
    .clk(clk),
    .enable(rotate),
    .test_enable(test_enable),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int bin = 0; bin < BINS - 2; bin++) begin
      ring[bin] <= ring[bin + 1];
    end
    ring[BINS-2] <= clearing ? CLEARED : head;
  end

  always_ff @(posedge clk) begin
    if (rotate) begin
      head <= ring[0];
    end else if (bin_better) begin
      head <= {staged_score, staged_best};
    end
  end

  // PEAK PICKING
  // A pick is one turn of the ring. Of equal scores the lower bin wins, whatever bin the turn
  // starts at.
  logic [PEAKS-1:0][BIN_WIDTH-1:0]  pick_bin;
  logic [PEAKS-1:0][BEST_WIDTH-1:0] pick_best;
  logic                             best_found;
  logic [BIN_WIDTH-1:0]             best_bin;
  logic [SCORE_WIDTH-1:0]           best_score;
  logic [BEST_WIDTH-1:0]            best_best;
  logic                             eligible;
  logic                             take;
  logic                             found_next;
  logic [BIN_WIDTH-1:0]             chosen_bin;
  logic [BEST_WIDTH-1:0]            chosen_best;

  always_comb begin
    logic [1:0]           same_half;
    logic [BIN_WIDTH-1:0] distance;
    eligible = 1'b1;
    same_half = '0;
    for (int slot = 0; slot < PEAKS; slot++) begin
      distance = (head_bin > pick_bin[slot]) ? head_bin - pick_bin[slot] : pick_bin[slot] - head_bin;
      if (3'(slot) < peak_count) begin
        if (pick_bin[slot] == head_bin || distance < min_separation) begin
          eligible = 1'b0;
        end
        if (pick_bin[slot][BIN_WIDTH-1] == head_bin[BIN_WIDTH-1]) begin
          same_half = same_half + 1'b1;
        end
      end
    end
    if (same_half >= 2'd2) begin
      eligible = 1'b0;
    end
  end

  assign take = scanning && eligible &&
                (!best_found || head_score > best_score || (head_score == best_score && head_bin < best_bin));
  assign found_next = best_found | take;
  assign chosen_bin = take ? head_bin : best_bin;
  assign chosen_best = take ? head_best : best_best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_bin <= '0;
      clearing <= 1'b0;
      scanning <= 1'b0;
      turns <= '0;
      pick_done <= 1'b0;
      peak_count <= '0;
      best_found <= 1'b0;
    end else begin
      if (rotate) begin
        head_bin <= head_bin + 1'b1;
        turns <= turns - 1'b1;
      end
      if (clear) begin
        clearing <= 1'b1;
        turns <= '1;
        pick_done <= 1'b0;
        peak_count <= '0;
      end else if (pick) begin
        scanning <= 1'b1;
        turns <= '1;
        pick_done <= 1'b0;
        best_found <= 1'b0;
      end else if (clearing && turns == '0) begin
        clearing <= 1'b0;
      end else if (scanning) begin
        best_found <= found_next;
        if (turns == '0) begin
          best_found <= 1'b0;
          turns <= '1;
          if (found_next) begin
            peak_count <= peak_count + 1'b1;
          end
          if (!found_next || peak_count == 3'(PEAKS - 1)) begin
            scanning <= 1'b0;
            pick_done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_bin <= head_bin;
      best_score <= head_score;
      best_best <= head_best;
    end
    if (scanning && turns == '0 && found_next) begin
      pick_bin[peak_count[1:0]] <= chosen_bin;
      pick_best[peak_count[1:0]] <= chosen_best;
    end
  end

  for (genvar slot = 0; slot < PEAKS; slot++) begin : g_peak
    assign peak_offset_index[slot] = {pick_bin[slot], pick_best[slot][2:0]};
    assign peak_slope_index[slot] = pick_best[slot][BEST_WIDTH-1:3];
  end

  // FAMILY BEST MEMBERS
  logic [1:0]              family;
  logic [MEMBER_WIDTH-1:0] member;
  logic                    family_better;

  assign family = staged_candidate[MEMBER_WIDTH+1:MEMBER_WIDTH];
  assign member = staged_candidate[MEMBER_WIDTH-1:0];
  assign family_better = staged_valid && refining &&
                         ((staged_score > family_score[family]) ||
                          (staged_score == family_score[family] && member < family_member[family]));

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PEAKS; slot++) begin
      if (clear) begin
        family_score[slot] <= '0;
        family_member[slot] <= '1;
      end else if (family_better && family == 2'(slot)) begin
        family_score[slot] <= staged_score;
        family_member[slot] <= member;
      end
    end
  end

endmodule
