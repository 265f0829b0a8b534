// Result output: the header and boundary beats of every image, with the image count and time.
module lde_result_sender
  import lde_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // result stream
  output logic [63:0]                                 res_data,
  output logic                                        res_valid,
  output logic                                        res_last,
  input  logic                                        res_ready,

  // image control
  input  logic                                        image_start,
  input  logic                                        sweep_done,
  input  logic                                        short_frame,
  input  logic                                        long_frame,
  input  logic [SCORE_WIDTH-1:0]                      threshold,
  input  logic                                        clear_image_count,
  output logic                                        image_done,
  output logic                                        busy,
  output logic [15:0]                                 image_count,
  output logic [31:0]                                 image_cycles,

  // peaks and their families
  input  logic [2:0]                                  peak_count,
  input  logic [PEAKS-1:0][OFFSET_INDEX_WIDTH-1:0]    peak_offset_index,
  input  logic [PEAKS-1:0][SLOPE_INDEX_WIDTH-1:0]     peak_slope_index,
  input  logic [PEAKS-1:0][SCORE_WIDTH-1:0]           family_score,
  input  logic [PEAKS-1:0][MEMBER_WIDTH-1:0]          family_member
);

  localparam logic [3:0] TYPE_HEADER = 4'h1;
  localparam logic [3:0] TYPE_BOUNDARY = 4'h2;

  // BOUNDARY SELECTION
  // Peaks whose best member reaches the threshold become boundaries, sent in ascending k.
  logic [PEAKS-1:0] reported;
  logic [2:0]       reported_count;
  logic [PEAKS-1:0] remaining;
  logic [PEAKS-1:0] following;
  logic [1:0]       lowest;
  logic [63:0]      boundary_beat;

  always_comb begin
    reported_count = '0;
    for (int slot = 0; slot < PEAKS; slot++) begin
      reported[slot] = (3'(slot) < peak_count) && (family_score[slot] >= threshold);
      reported_count = reported_count + 3'(reported[slot]);
    end
  end

  always_comb begin
    logic                          seen;
    logic [OFFSET_INDEX_WIDTH-1:0] lowest_offset;
    seen = 1'b0;
    lowest = '0;
    lowest_offset = '0;
    for (int slot = 0; slot < PEAKS; slot++) begin
      if (remaining[slot] && (!seen || peak_offset_index[slot] < lowest_offset)) begin
        seen = 1'b1;
        lowest = 2'(slot);
        lowest_offset = peak_offset_index[slot];
      end
    end
    following = remaining & ~(PEAKS'(1) << lowest);
  end

  always_comb begin
    logic [MEMBER_WIDTH-1:0] best;
    best = family_member[lowest];
    boundary_beat = '0;
    boundary_beat[63:60] = TYPE_BOUNDARY;
    boundary_beat[44:41] = best[9:6] - 4'd4;
    boundary_beat[40:38] = best[5:3] - 3'd2;
    boundary_beat[37:35] = best[2:0] - 3'd2;
    boundary_beat[34:29] = peak_slope_index[lowest];
    boundary_beat[28:20] = peak_offset_index[lowest];
    boundary_beat[19:0] = family_score[lowest];
  end

  // OUTPUT BEATS
  logic accept;
  logic header_offered;
  logic header_accept;

  assign accept = res_valid & res_ready;
  assign header_accept = accept & header_offered;
  assign image_done = accept & res_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= '0;
      header_offered <= 1'b0;
      remaining <= '0;
    end else if (sweep_done) begin
      res_valid <= 1'b1;
      res_last <= (reported == '0);
      res_data <= {TYPE_HEADER, 38'd0, long_frame, short_frame, 1'b0, reported_count, image_count};
      header_offered <= 1'b1;
      remaining <= reported;
    end else if (accept) begin
      header_offered <= 1'b0;
      if (res_last) begin
        res_valid <= 1'b0;
        res_last <= 1'b0;
      end else begin
        res_data <= boundary_beat;
        res_last <= (following == '0);
        remaining <= following;
      end
    end
  end

  // IMAGE COUNT
  // A clear while the header waits leaves that header as it is and gives 0 to the next one, so
  // the acceptance that follows must not count.
  logic count_cleared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_count <= '0;
      count_cleared <= 1'b0;
    end else begin
      if (clear_image_count) begin
        image_count <= '0;
      end else if (header_accept && !count_cleared) begin
        image_count <= image_count + 1'b1;
      end
      if (sweep_done) begin
        count_cleared <= clear_image_count;
      end else if (clear_image_count) begin
        count_cleared <= 1'b1;
      end
    end
  end

  // IMAGE TIME AND BUSY
  // The count starts at 2 after the first accepted image beat, so that at the last accepted result
  // beat it holds the cycles of both acceptances and every cycle between them.
  logic [31:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      elapsed <= '0;
      image_cycles <= '0;
    end else begin
      if (image_start) begin
        busy <= 1'b1;
        elapsed <= 32'd2;
      end else if (busy && !(&elapsed)) begin
        elapsed <= elapsed + 1'b1;
      end
      if (image_done) begin
        busy <= 1'b0;
        image_cycles <= elapsed;
      end
    end
  end

endmodule
