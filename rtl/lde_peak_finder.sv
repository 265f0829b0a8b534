// Finds each offset's best slope, keeps the best local peaks, picks the peaks and keeps each family's best member.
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
  input  logic                                        group_done,
  input  logic                                        pick,
  input  logic                                        refining,
  input  logic [OFFSET_INDEX_WIDTH-1:0]               min_separation,
  output logic                                        intake_idle,
  output logic                                        stream_idle,
  output logic                                        pick_done,

  // peaks and their families
  output logic [2:0]                                  peak_count,
  output logic [PEAKS-1:0][OFFSET_INDEX_WIDTH-1:0]    peak_offset_index,
  output logic [PEAKS-1:0][SLOPE_INDEX_WIDTH-1:0]     peak_slope_index,
  output logic [PEAKS-1:0][SCORE_WIDTH-1:0]           family_score,
  output logic [PEAKS-1:0][MEMBER_WIDTH-1:0]          family_member
);

  localparam int LANE_WIDTH = $clog2(LANES);
  localparam int LIST_SIZE = 2 * LIST_PER_HALF;
  localparam int LIST_WIDTH = $clog2(LIST_SIZE);
  localparam int LINE_LENGTH = 64;

  typedef struct packed {
    logic                           valid;
    logic [SCORE_WIDTH-1:0]         score;
    logic [OFFSET_INDEX_WIDTH-1:0]  offset;
    logic [SLOPE_INDEX_WIDTH-1:0]   slope;
  } peak_entry_t;

  typedef enum logic [2:0] {
    LIST_IDLE,
    LIST_CLEAR,
    LIST_SCAN,
    LIST_PLACE,
    LIST_PICK
  } list_state_t;

  list_state_t list_state;

  // RESULT INTAKE
  // The lowest lane with a result is taken. Each lane's coarse results arrive in slope order, one a
  // wave, so the order between lanes is free.
  logic [LANES-1:0]           taken;
  logic [LANE_WIDTH-1:0]      taken_lane;
  logic [SCORE_WIDTH-1:0]     selected_score;
  logic [CANDIDATE_WIDTH-1:0] selected_candidate;
  logic                       staged_valid;
  logic [LANE_WIDTH-1:0]      staged_lane;
  logic [SCORE_WIDTH-1:0]     staged_score;
  logic [CANDIDATE_WIDTH-1:0] staged_candidate;

  always_comb begin
    logic seen;
    seen = 1'b0;
    taken_lane = '0;
    selected_score = '0;
    selected_candidate = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken[lane] = result_valid[lane] & ~seen;
      seen = seen | result_valid[lane];
      taken_lane = taken_lane | (LANE_WIDTH'(lane) & {LANE_WIDTH{taken[lane]}});
      selected_score = selected_score | (result_score[lane] & {SCORE_WIDTH{taken[lane]}});
      selected_candidate = selected_candidate | (result_candidate[lane] & {CANDIDATE_WIDTH{taken[lane]}});
    end
  end

  assign result_taken = taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= |result_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_lane <= taken_lane;
    staged_score <= selected_score;
    staged_candidate <= selected_candidate;
  end

  assign intake_idle = ~staged_valid & (list_state != LIST_CLEAR);

  // OFFSET WINNERS
  // Lane l holds offset g + l for all 64 slopes of a group. Its winner keeps the lowest run of
  // consecutive slopes that reach the best score, and the run stays open only while they follow.
  logic [LANES-1:0][SCORE_WIDTH-1:0]       winner_score;
  logic [LANES-1:0][SLOPE_INDEX_WIDTH-1:0] winner_low;
  logic [LANES-1:0][SLOPE_INDEX_WIDTH-1:0] winner_high;
  logic [LANES-1:0]                        winner_open;
  logic [SLOPE_INDEX_WIDTH-1:0]            staged_slope;
  logic [SCORE_WIDTH-1:0]                  staged_best;
  logic                                    staged_open;

  assign staged_slope = staged_candidate[OFFSET_INDEX_WIDTH +: SLOPE_INDEX_WIDTH];

  always_comb begin
    staged_best = '0;
    staged_open = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (staged_lane == LANE_WIDTH'(lane)) begin
        staged_best = winner_score[lane];
        staged_open = winner_open[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staged_valid && !refining) begin
      if (staged_slope == '0 || staged_score > staged_best) begin
        winner_score[staged_lane] <= staged_score;
        winner_low[staged_lane] <= staged_slope;
        winner_high[staged_lane] <= staged_slope;
        winner_open[staged_lane] <= 1'b1;
      end else if (staged_score == staged_best && staged_open) begin
        winner_high[staged_lane] <= staged_slope;
      end else begin
        winner_open[staged_lane] <= 1'b0;
      end
    end
  end

  // OFFSET STREAM
  // After each group the winners pass in offset order, one a cycle, while the peak list is idle.
  logic                          streaming;
  logic                          final_pending;
  logic                          step;
  logic                          final_step;
  logic [LANE_WIDTH-1:0]         stream_lane;
  logic [OFFSET_INDEX_WIDTH-1:0] stream_offset;
  logic [SCORE_WIDTH-1:0]        stream_score;
  logic [SLOPE_INDEX_WIDTH:0]    slope_sum;
  logic [SLOPE_INDEX_WIDTH-1:0]  stream_slope;
  logic                          group_end;

  assign step = streaming && list_state == LIST_IDLE;
  assign final_step = final_pending && !streaming && list_state == LIST_IDLE;
  always_comb begin
    stream_score = '0;
    slope_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stream_lane == LANE_WIDTH'(lane)) begin
        stream_score = winner_score[lane];
        slope_sum = (SLOPE_INDEX_WIDTH + 1)'(winner_low[lane]) + (SLOPE_INDEX_WIDTH + 1)'(winner_high[lane]);
      end
    end
  end

  assign stream_slope = slope_sum[SLOPE_INDEX_WIDTH:1];
  assign group_end = (stream_lane == LANE_WIDTH'(LANES - 1)) || (&stream_offset);
  assign stream_idle = !streaming && !final_pending && list_state == LIST_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      final_pending <= 1'b0;
      stream_lane <= '0;
      stream_offset <= '0;
    end else begin
      if (clear) begin
        streaming <= 1'b0;
        final_pending <= 1'b0;
        stream_lane <= '0;
        stream_offset <= '0;
      end else if (group_done) begin
        streaming <= 1'b1;
        stream_lane <= '0;
      end else if (step) begin
        stream_lane <= stream_lane + 1'b1;
        stream_offset <= stream_offset + 1'b1;
        if (group_end) begin
          streaming <= 1'b0;
          final_pending <= &stream_offset;
        end
      end else if (final_step) begin
        final_pending <= 1'b0;
      end
    end
  end

  // SLOPE LINE
  // The winners' slopes of the last 64 offsets, newest first, so that a run's middle can be looked up
  // when the run ends.
  logic [LINE_LENGTH-1:0][SLOPE_INDEX_WIDTH-1:0] slope_line;
  logic                                          line_clk;

  lde_clock_gate u_line_gate (
    .clk(clk),
    .enable(step),
    .test_enable(test_enable),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    slope_line[0] <= stream_slope;
    for (int index = 1; index < LINE_LENGTH; index++) begin
      slope_line[index] <= slope_line[index - 1];
    end
  end

  // LOCAL PEAKS
  // A run of equal winner scores is a local peak when the runs on both sides score lower. Its
  // offset is the run's middle, at most 63 offsets back from its end. The distance back to the
  // middle grows by one at every second offset of the run.
  logic                          run_valid;
  logic                          run_rise;
  logic [SCORE_WIDTH-1:0]        run_score;
  logic [OFFSET_INDEX_WIDTH-1:0] run_last;
  logic [5:0]                    back;
  logic                          odd_length;
  logic                          same;
  logic                          emit;
  peak_entry_t                   emitted;

  assign same = run_valid && stream_score == run_score;
  assign emit = run_valid && run_rise && ((step && !same && stream_score < run_score) || final_step);

  always_comb begin
    emitted.valid = 1'b1;
    emitted.score = run_score;
    emitted.offset = run_last - OFFSET_INDEX_WIDTH'(back);
    emitted.slope = slope_line[back];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (clear || final_step) begin
      run_valid <= 1'b0;
    end else if (step && !same) begin
      run_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      run_last <= stream_offset;
      if (!same) begin
        run_rise <= !run_valid || run_score < stream_score;
        run_score <= stream_score;
        back <= '0;
        odd_length <= 1'b0;
      end else begin
        odd_length <= !odd_length;
        if (!odd_length && back != 6'(LINE_LENGTH - 1)) begin
          back <= back + 1'b1;
        end
      end
    end
  end

  // PEAK LIST
  // The best 16 local peaks of each half circulate in a ring read only at its head. An insertion
  // takes one turn to find a free entry or the half's weakest peak, then turns on to that entry
  // and replaces it. The order in the ring is free, because every choice compares offsets.
  peak_entry_t                        ring [LIST_SIZE];
  peak_entry_t                        head;
  peak_entry_t                        incoming;
  peak_entry_t                        tail;
  logic                               ring_clk;
  logic                               rotate;
  logic [LIST_WIDTH-1:0]              position;
  logic                               turn_end;
  logic                               place_here;
  logic                               incoming_half;
  logic                               head_in_half;
  logic                               free_found;
  logic [LIST_WIDTH-1:0]              free_position;
  logic [LIST_WIDTH:0]                half_count;
  logic                               weakest_found;
  logic [LIST_WIDTH-1:0]              weakest_position;
  logic [SCORE_WIDTH-1:0]             weakest_score;
  logic [OFFSET_INDEX_WIDTH-1:0]      weakest_offset;
  logic                               head_weaker;
  logic                               half_full;
  logic                               keep;
  logic [LIST_WIDTH-1:0]              target;

  assign head = ring[0];
  assign turn_end = (position == LIST_WIDTH'(LIST_SIZE - 1));
  assign incoming_half = incoming.offset[OFFSET_INDEX_WIDTH-1];
  assign head_in_half = head.valid && head.offset[OFFSET_INDEX_WIDTH-1] == incoming_half;
  assign head_weaker = !weakest_found || head.score < weakest_score ||
                       (head.score == weakest_score && head.offset > weakest_offset);
  assign place_here = (list_state == LIST_PLACE) && (position == target);

  // A full half keeps the newcomer only if it beats the weakest peak. The newcomer has the higher
  // offset, so it loses a tie.
  assign half_full = (half_count + (LIST_WIDTH + 1)'(head_in_half)) >= (LIST_WIDTH + 1)'(LIST_PER_HALF);
  assign keep = !half_full ||
                (incoming.score > ((head_in_half && head_weaker) ? head.score : weakest_score));
  assign rotate = (list_state != LIST_IDLE);

  always_comb begin
    if (list_state == LIST_CLEAR) begin
      tail = '0;
    end else if (place_here) begin
      tail = incoming;
    end else begin
      tail = head;
    end
  end

  lde_clock_gate u_ring_gate (
    .clk(clk),
    .enable(rotate),
    .test_enable(test_enable),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < LIST_SIZE - 1; index++) begin
      ring[index] <= ring[index + 1];
    end
    ring[LIST_SIZE-1] <= tail;
  end

  // PEAK PICKING
  // A pick is one turn of the ring. Of equal scores the lower offset wins.
  logic [PEAKS-1:0][OFFSET_INDEX_WIDTH-1:0] pick_offset;
  logic [PEAKS-1:0][SLOPE_INDEX_WIDTH-1:0]  pick_slope;
  logic                                     best_found;
  logic [SCORE_WIDTH-1:0]                   best_score;
  logic [OFFSET_INDEX_WIDTH-1:0]            best_offset;
  logic [SLOPE_INDEX_WIDTH-1:0]             best_slope;
  logic                                     eligible;
  logic                                     take;

  always_comb begin
    logic [1:0]                    same_half;
    logic [OFFSET_INDEX_WIDTH-1:0] distance;
    eligible = head.valid;
    same_half = '0;
    for (int slot = 0; slot < PEAKS; slot++) begin
      distance = (head.offset > pick_offset[slot]) ? head.offset - pick_offset[slot] :
                                                     pick_offset[slot] - head.offset;
      if (3'(slot) < peak_count) begin
        if (head.offset == pick_offset[slot] || distance < min_separation) begin
          eligible = 1'b0;
        end
        if (pick_offset[slot][OFFSET_INDEX_WIDTH-1] == head.offset[OFFSET_INDEX_WIDTH-1]) begin
          same_half = same_half + 1'b1;
        end
      end
    end
    if (same_half >= 2'd2) begin
      eligible = 1'b0;
    end
  end

  assign take = (list_state == LIST_PICK) && eligible &&
                (!best_found || head.score > best_score ||
                 (head.score == best_score && head.offset < best_offset));

  // LIST CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_state <= LIST_IDLE;
      position <= '0;
      pick_done <= 1'b0;
      peak_count <= '0;
      best_found <= 1'b0;
    end else begin
      if (rotate) begin
        position <= position + 1'b1;
      end

      case (list_state)
        LIST_IDLE: begin
          position <= '0;
          if (clear) begin
            list_state <= LIST_CLEAR;
            pick_done <= 1'b0;
            peak_count <= '0;
          end else if (emit) begin
            list_state <= LIST_SCAN;
          end else if (pick) begin
            list_state <= LIST_PICK;
            pick_done <= 1'b0;
            best_found <= 1'b0;
          end
        end

        LIST_CLEAR: begin
          if (turn_end) begin
            list_state <= LIST_IDLE;
          end
        end

        LIST_SCAN: begin
          if (turn_end) begin
            list_state <= keep ? LIST_PLACE : LIST_IDLE;
          end
        end

        LIST_PLACE: begin
          if (place_here) begin
            list_state <= LIST_IDLE;
          end
        end

        LIST_PICK: begin
          best_found <= best_found | take;
          if (turn_end) begin
            best_found <= 1'b0;
            if (best_found || take) begin
              peak_count <= peak_count + 1'b1;
            end
            if (!(best_found || take) || peak_count == 3'(PEAKS - 1)) begin
              list_state <= LIST_IDLE;
              pick_done <= 1'b1;
            end
          end
        end

        default: list_state <= LIST_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (list_state == LIST_IDLE && emit) begin
      incoming <= emitted;
      free_found <= 1'b0;
      weakest_found <= 1'b0;
      half_count <= '0;
    end

    if (list_state == LIST_SCAN) begin
      if (!head.valid && !free_found) begin
        free_found <= 1'b1;
        free_position <= position;
      end
      if (head_in_half) begin
        half_count <= half_count + 1'b1;
        if (head_weaker) begin
          weakest_found <= 1'b1;
          weakest_position <= position;
          weakest_score <= head.score;
          weakest_offset <= head.offset;
        end
      end
    end

    if (list_state == LIST_SCAN && turn_end) begin
      if (half_full) begin
        target <= (head_in_half && head_weaker) ? position : weakest_position;
      end else begin
        target <= free_found ? free_position : position;
      end
    end

    if (take) begin
      best_score <= head.score;
      best_offset <= head.offset;
      best_slope <= head.slope;
    end
    if (list_state == LIST_PICK && turn_end && (best_found || take)) begin
      pick_offset[peak_count[1:0]] <= take ? head.offset : best_offset;
      pick_slope[peak_count[1:0]] <= take ? head.slope : best_slope;
    end
  end

  for (genvar slot = 0; slot < PEAKS; slot++) begin : g_peak
    assign peak_offset_index[slot] = pick_offset[slot];
    assign peak_slope_index[slot] = pick_slope[slot];
  end

  // FAMILY BEST MEMBERS
  // Of equal scores the member nearest the peak's own path wins: smallest |c|, then |j|, then |i|,
  // then the lowest member index.
  function automatic logic [MEMBER_WIDTH+9:0] member_rank(input logic [MEMBER_WIDTH-1:0] member);
    logic [3:0] curve;
    logic [2:0] slope;
    logic [2:0] offset;
    logic [3:0] curve_distance;
    logic [2:0] slope_distance;
    logic [2:0] offset_distance;
    {curve, slope, offset} = member;
    curve_distance = (curve >= 4'd4) ? curve - 4'd4 : 4'd4 - curve;
    slope_distance = (slope >= 3'd2) ? slope - 3'd2 : 3'd2 - slope;
    offset_distance = (offset >= 3'd2) ? offset - 3'd2 : 3'd2 - offset;
    return {curve_distance, slope_distance, offset_distance, member};
  endfunction

  logic [1:0]              family;
  logic [MEMBER_WIDTH-1:0] member;
  logic                    family_better;

  assign family = staged_candidate[MEMBER_WIDTH+1:MEMBER_WIDTH];
  assign member = staged_candidate[MEMBER_WIDTH-1:0];
  assign family_better = staged_valid && refining &&
                         ((staged_score > family_score[family]) ||
                          (staged_score == family_score[family] &&
                           member_rank(member) < member_rank(family_member[family])));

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
