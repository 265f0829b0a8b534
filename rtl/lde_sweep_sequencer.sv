// Issues the coarse candidates and the refinement families to the lanes in waves.
module lde_sweep_sequencer
  import lde_pkg::*;
#(
  parameter int LANES = 14
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // image control
  input  logic                                        image_loaded,
  input  logic                                        short_frame,
  output logic                                        sweep_done,

  // ranges copied at image start
  input  logic [19:0]                                 slope_start,
  input  logic [11:0]                                 slope_step,
  input  logic [15:0]                                 refine_offset_step,
  input  logic [11:0]                                 refine_slope_step,
  input  logic [7:0]                                  curve_step,

  // lanes
  output logic [LANES-1:0]                            lane_load,
  output logic                                        load_coarse,
  output logic [CANDIDATE_WIDTH-1:0]                  load_candidate,
  output logic signed [POSITION_WIDTH-1:0]            load_position,
  output logic signed [VELOCITY_WIDTH-1:0]            load_velocity,
  output logic signed [CURVE2_WIDTH-1:0]              load_curve2,
  output logic                                        lane_start,
  input  logic [LANES-1:0]                            lane_busy,
  input  logic [LANES-1:0]                            lane_pending,

  // peak finder
  output logic                                        peaks_clear,
  output logic                                        group_done,
  output logic                                        peaks_pick,
  output logic                                        refining,
  input  logic                                        intake_idle,
  input  logic                                        stream_idle,
  input  logic                                        pick_done,
  input  logic [2:0]                                  peak_count,
  input  logic [PEAKS-1:0][OFFSET_INDEX_WIDTH-1:0]    peak_offset_index,
  input  logic [PEAKS-1:0][SLOPE_INDEX_WIDTH-1:0]     peak_slope_index
);

  localparam int LANE_WIDTH = $clog2(LANES);

  typedef enum logic [3:0] {
    IDLE,
    COARSE_WAIT,
    COARSE_ISSUE,
    GROUP_DRAIN,
    GROUP_STREAM,
    PICK,
    REFINE_SETUP,
    REFINE_SLOPE,
    REFINE_LOAD,
    REFINE_WAIT,
    FINISH
  } state_t;

  state_t state;
  logic   lanes_idle;
  logic   lanes_quiet;

  assign lanes_idle = ~|lane_busy;
  assign lanes_quiet = ~|lane_pending & intake_idle;

  // COARSE WAVE ORDER
  // A group is LANES consecutive offsets, and lane l takes offset g + l. The group's waves run
  // through all 64 slopes, so that each offset's winner is complete when the group ends and the
  // winners reach the peak finder in offset order.
  logic [OFFSET_INDEX_WIDTH-1:0] coarse_offset;
  logic [SLOPE_INDEX_WIDTH-1:0]  coarse_slope_index;
  logic                          group_last_wave;
  logic                          coarse_last_group;
  logic [LANES-1:0]              coarse_lanes;

  assign group_last_wave = &coarse_slope_index;
  assign coarse_last_group = (10'(coarse_offset) + 10'(LANES)) >= 10'd512;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      coarse_lanes[lane] = (10'(coarse_offset) + 10'(lane)) < 10'd512;
    end
  end

  // REFINEMENT FAMILY ORDER
  // Members are issued in member index order, i fastest, then j, then c.
  logic [1:0]                     peak;
  logic [SLOPE_INDEX_WIDTH-1:0]   slope_countdown;
  logic [2:0]                     member_i;
  logic [2:0]                     member_j;
  logic [3:0]                     member_c;
  logic                           member_last;
  logic                           family_done;
  logic [LANE_WIDTH-1:0]          load_lane;
  logic                           wave_full;

  assign member_last = (member_c == 4'd8) && (member_j == 3'd4) && (member_i == 3'd4);
  assign family_done = (member_c == 4'd9);
  assign wave_full = (load_lane == LANE_WIDTH'(LANES - 1));

  // PATH PARAMETERS
  // The coarse slope runs in slope, which then holds the peak's slope during refinement, and the
  // member registers drive the load bus directly.
  logic signed [SLOPE_WIDTH-1:0]  slope;
  logic signed [SLOPE_WIDTH-1:0]  next_slope;
  logic signed [OFFSET_WIDTH-1:0] member_offset;
  logic signed [SLOPE_WIDTH-1:0]  member_slope;
  logic signed [CURVE_WIDTH-1:0]  member_curve;
  logic signed [OFFSET_WIDTH-1:0] family_offset;
  logic signed [SLOPE_WIDTH-1:0]  family_slope;
  logic signed [OFFSET_WIDTH-1:0] offset_step;
  logic signed [SLOPE_WIDTH-1:0]  refine_step;
  logic signed [CURVE_WIDTH-1:0]  curve_increment;

  assign offset_step = OFFSET_WIDTH'(refine_offset_step);
  assign refine_step = SLOPE_WIDTH'(refine_slope_step);
  assign curve_increment = CURVE_WIDTH'(curve_step);
  assign next_slope = slope + SLOPE_WIDTH'(slope_step);
  assign family_offset = OFFSET_WIDTH'({peak_offset_index[peak], 14'd0}) - (offset_step <<< 1);
  assign family_slope = slope - (refine_step <<< 1);

  // LOAD BUS
  assign load_coarse = (state == COARSE_ISSUE);
  assign lane_load = (state == COARSE_ISSUE) ? coarse_lanes :
                     (state == REFINE_LOAD) ? LANES'(1) << load_lane : '0;
  assign lane_start = (state == COARSE_ISSUE) || (state == REFINE_LOAD && (wave_full || member_last));
  assign load_candidate = load_coarse ? {coarse_slope_index, coarse_offset} :
                                        CANDIDATE_WIDTH'({peak, member_c, member_j, member_i});
  assign load_position = load_coarse ? POSITION_WIDTH'({coarse_offset, 14'd0}) : POSITION_WIDTH'(member_offset);
  assign load_velocity = VELOCITY_WIDTH'(member_slope) + VELOCITY_WIDTH'(member_curve);
  assign load_curve2 = CURVE2_WIDTH'(member_curve) <<< 1;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep_done <= 1'b0;
      peaks_clear <= 1'b0;
      group_done <= 1'b0;
      peaks_pick <= 1'b0;
      refining <= 1'b0;
      coarse_offset <= '0;
      coarse_slope_index <= '0;
      peak <= '0;
      load_lane <= '0;
      member_i <= '0;
      member_j <= '0;
      member_c <= '0;
    end else begin
      sweep_done <= 1'b0;
      peaks_clear <= 1'b0;
      group_done <= 1'b0;
      peaks_pick <= 1'b0;

      case (state)
        IDLE: begin
          if (image_loaded) begin
            peaks_clear <= 1'b1;
            refining <= 1'b0;
            coarse_offset <= '0;
            coarse_slope_index <= '0;
            state <= short_frame ? FINISH : COARSE_WAIT;
          end
        end

        COARSE_WAIT: begin
          if (lanes_idle) begin
            state <= COARSE_ISSUE;
          end
        end

        COARSE_ISSUE: begin
          coarse_slope_index <= coarse_slope_index + 1'b1;
          state <= group_last_wave ? GROUP_DRAIN : COARSE_WAIT;
        end

        GROUP_DRAIN: begin
          if (lanes_idle && lanes_quiet) begin
            group_done <= 1'b1;
            state <= GROUP_STREAM;
          end
        end

        // The finder's stream_idle falls the cycle after group_done.
        GROUP_STREAM: begin
          if (!group_done && stream_idle) begin
            if (coarse_last_group) begin
              peaks_pick <= 1'b1;
              state <= PICK;
            end else begin
              coarse_offset <= coarse_offset + OFFSET_INDEX_WIDTH'(LANES);
              state <= COARSE_WAIT;
            end
          end
        end

        PICK: begin
          if (pick_done) begin
            refining <= 1'b1;
            peak <= '0;
            state <= (peak_count == 3'd0) ? FINISH : REFINE_SETUP;
          end
        end

        REFINE_SETUP: begin
          member_i <= '0;
          member_j <= '0;
          member_c <= '0;
          load_lane <= '0;
          state <= REFINE_SLOPE;
        end

        REFINE_SLOPE: begin
          if (slope_countdown == '0) begin
            state <= REFINE_LOAD;
          end
        end

        REFINE_LOAD: begin
          load_lane <= load_lane + 1'b1;
          if (member_i == 3'd4) begin
            member_i <= '0;
            if (member_j == 3'd4) begin
              member_j <= '0;
              member_c <= member_c + 1'b1;
            end else begin
              member_j <= member_j + 1'b1;
            end
          end else begin
            member_i <= member_i + 1'b1;
          end
          if (wave_full || member_last) begin
            state <= REFINE_WAIT;
          end
        end

        REFINE_WAIT: begin
          if (lanes_idle) begin
            load_lane <= '0;
            if (!family_done) begin
              state <= REFINE_LOAD;
            end else if (3'(peak) + 3'd1 < peak_count) begin
              peak <= peak + 1'b1;
              state <= REFINE_SETUP;
            end else begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          if (lanes_idle && lanes_quiet) begin
            sweep_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        slope <= SLOPE_WIDTH'($signed(slope_start));
        member_slope <= SLOPE_WIDTH'($signed(slope_start));
        member_curve <= '0;
      end

      COARSE_ISSUE: begin
        if (group_last_wave) begin
          slope <= SLOPE_WIDTH'($signed(slope_start));
          member_slope <= SLOPE_WIDTH'($signed(slope_start));
        end else begin
          slope <= next_slope;
          member_slope <= next_slope;
        end
      end

      REFINE_SETUP: begin
        slope <= SLOPE_WIDTH'($signed(slope_start));
        slope_countdown <= peak_slope_index[peak];
      end

      REFINE_SLOPE: begin
        if (slope_countdown == '0) begin
          member_offset <= family_offset;
          member_slope <= family_slope;
          member_curve <= -(curve_increment <<< 2);
        end else begin
          slope <= next_slope;
          slope_countdown <= slope_countdown - 1'b1;
        end
      end

      REFINE_LOAD: begin
        if (member_i == 3'd4) begin
          member_offset <= family_offset;
          if (member_j == 3'd4) begin
            member_slope <= family_slope;
            member_curve <= member_curve + curve_increment;
          end else begin
            member_slope <= member_slope + refine_step;
          end
        end else begin
          member_offset <= member_offset + offset_step;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
