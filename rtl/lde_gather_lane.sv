// Gather lane that steps one candidate path, fetches its pixels and sums the samples.
module lde_gather_lane
  import lde_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,

  // candidate load
  input  logic                                    load,
  input  logic                                    load_coarse,
  input  logic [CANDIDATE_WIDTH-1:0]              load_candidate,
  input  logic signed [POSITION_WIDTH-1:0]        load_position,
  input  logic signed [VELOCITY_WIDTH-1:0]        load_velocity,
  input  logic signed [CURVE2_WIDTH-1:0]          load_curve2,
  input  logic                                    start,
  output logic                                    busy,
  output logic                                    pending,

  // bank requests
  output logic [BANKS-1:0]                        request,
  output logic [BANKS-1:0]                        request_half,
  output logic [ROW_WIDTH-1:0]                    request_row,
  input  logic                                    advance,

  // crossbar source
  input  logic [BANKS-1:0][63:0]                  bank_data,

  // result
  output logic                                    result_valid,
  output logic [SCORE_WIDTH-1:0]                  result_score,
  output logic [CANDIDATE_WIDTH-1:0]              result_candidate,
  input  logic                                    result_taken
);

  // CONTROL
  logic loaded;
  logic prime;
  logic running;
  logic last_row;
  logic issue;
  logic step;

  assign last_row = &request_row;
  assign issue = running & advance;
  assign step = load | prime | issue;
  assign busy = loaded | prime | running;

  // One priming step fills the request registers before the first row is issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      prime <= 1'b0;
      running <= 1'b0;
    end else begin
      loaded <= (loaded | load) & ~start;
      prime <= start & (loaded | load);
      running <= prime | (running & ~(advance & last_row));
    end
  end

  // STEPPING REGISTERS
  // The request registers take the decode of the position register, which is ready long before
  // the advance arrives, so the advance only opens the clock gate.
  logic step_clk;

  lde_clock_gate u_step_gate (
    .clk(clk),
    .enable(step),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  logic signed [POSITION_WIDTH-1:0]  position;  // x of the row after the current one
  logic signed [VELOCITY_WIDTH-1:0]  velocity;
  logic signed [CURVE2_WIDTH-1:0]    curve2;
  logic [CANDIDATE_WIDTH-1:0]        candidate;
  logic [OFFSET_INDEX_WIDTH-1:0]     lane_offset;
  logic [14:0]                       position_high;

  // A coarse lane adds its own index to the wave's first offset.
  assign lane_offset = load_coarse ? OFFSET_INDEX_WIDTH'(LANE) : '0;
  assign position_high = load_position[POSITION_WIDTH-1:14] + 15'(lane_offset);

  always_ff @(posedge step_clk) begin
    if (load) begin
      position <= {position_high, load_position[13:0]};
      velocity <= load_velocity;
      curve2 <= load_curve2;
      candidate <= {load_candidate[CANDIDATE_WIDTH-1:OFFSET_INDEX_WIDTH],
                    load_candidate[OFFSET_INDEX_WIDTH-1:0] + lane_offset};
    end else begin
      position <= position + POSITION_WIDTH'(velocity);
      velocity <= velocity + VELOCITY_WIDTH'(curve2);
    end
  end

  // REQUEST DECODE
  logic [3:0]       word;
  logic [3:0]       second_word;
  logic [2:0]       column;
  logic             first_inside;
  logic             second_inside;
  logic [BANKS-1:0] decoded_request;
  logic [BANKS-1:0] decoded_half;
  sample_tag_t      decoded_tag;

  always_comb begin
    word = position[22:19];
    column = position[18:16];
    second_word = word + {3'd0, &column};
    first_inside = (position[28:23] == '0);
    second_inside = (first_inside && position[22:16] != 7'h7F) || (&position[28:16]);

    decoded_request = '0;
    if (first_inside) begin
      decoded_request[word[2:0]] = 1'b1;
    end
    if (second_inside) begin
      decoded_request[second_word[2:0]] = 1'b1;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      decoded_half[bank] = (second_word[2:0] == 3'(bank)) ? second_word[3] : word[3];
    end

    decoded_tag.bank = word[2:0];
    decoded_tag.column = column;
    decoded_tag.first_inside = first_inside;
    decoded_tag.second_inside = second_inside;
    decoded_tag.weight = position[15:12];
  end

  // CURRENT ROW
  sample_tag_t current_tag;

  always_ff @(posedge step_clk) begin
    request_half <= decoded_half;
    current_tag <= decoded_tag;
    request_row <= prime ? '0 : request_row + 1'b1;
    if (running && last_row) begin
      result_candidate <= candidate;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else if (prime || (running && !last_row)) begin
      request <= decoded_request;
    end else begin
      request <= '0;
    end
  end

  // SAMPLE PIPELINE
  // The tag follows the words through grant, macro, capture and source registers.
  localparam int DEPTH = 4;

  logic                    pixel_valid;
  logic                    sample_active;
  logic                    sample_clk;
  logic [DEPTH-1:0]        tag_valid;
  logic [DEPTH-1:0]        tag_last;
  sample_tag_t [DEPTH-1:0] tag;

  assign sample_active = running | (|tag_valid) | pixel_valid;

  lde_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_active),
    .test_enable(test_enable),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge sample_clk) begin
    tag_last <= {tag_last[DEPTH-2:0], last_row};
    tag <= {tag[DEPTH-2:0], current_tag};
  end

  // CROSSBAR SLICE
  sample_tag_t source_tag;
  logic [2:0]  following_bank;
  logic [71:0] window;
  logic [3:0]  second_column;
  logic [7:0]  first_pixel;
  logic [7:0]  second_pixel;

  always_comb begin
    source_tag = tag[DEPTH-1];
    following_bank = source_tag.bank + 1'b1;
    window = {bank_data[following_bank][7:0], bank_data[source_tag.bank]};
    second_column = {1'b0, source_tag.column} + 1'b1;
    first_pixel = source_tag.first_inside ? window[source_tag.column*8 +: 8] : 8'd0;
    second_pixel = source_tag.second_inside ? window[second_column*8 +: 8] : 8'd0;
  end

  logic [7:0] pixel_first;
  logic [7:0] pixel_second;
  logic [3:0] pixel_weight;
  logic       pixel_last;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= tag_valid[DEPTH-1];
    end
  end

  always_ff @(posedge sample_clk) begin
    pixel_first <= first_pixel;
    pixel_second <= second_pixel;
    pixel_weight <= source_tag.weight;
    pixel_last <= tag_last[DEPTH-1];
  end

  // INTERPOLATION AND SUM
  logic signed [8:0]      difference;
  logic signed [13:0]     weighted;
  logic [11:0]            sample;
  logic                   restart;   // the next pixel opens a candidate
  logic [SCORE_WIDTH-1:0] sum;
  logic [SCORE_WIDTH-1:0] total;

  assign difference = $signed({1'b0, pixel_second}) - $signed({1'b0, pixel_first});
  assign weighted = difference * $signed({1'b0, pixel_weight});
  assign sample = 12'($signed({2'b00, pixel_first, 4'd0}) + weighted);
  assign total = (restart ? '0 : sum) + SCORE_WIDTH'(sample);

  // The restart flag runs on the free clock and the sum has no reset. The sample clock can be
  // stopped for the whole reset, and a simulation whose reset line starts low then never resets
  // the registers on that clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else if (pixel_valid) begin
      restart <= pixel_last;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (pixel_valid) begin
      sum <= total;
    end
    if (pixel_valid && pixel_last) begin
      result_score <= total;
    end
  end

  // RESULT HANDOFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (pixel_valid && pixel_last) begin
      result_valid <= 1'b1;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  assign pending = busy | (|tag_valid) | pixel_valid | result_valid;

  // CHECKS
  // The checks wait for the first reset, since the state before it is whatever the simulator
  // chose. The flag is a bit, which starts at 0 even from a random start.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A candidate takes at least 128 cycles and the peak finder takes a result every cycle, so the
  // previous result has always left before the last row of the next one is issued.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                  !(issue && last_row && result_valid && !result_taken));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                  !(load && (prime || running)));

endmodule
