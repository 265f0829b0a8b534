// Bartin-LDE slope-sweep lane detection engine with the frame-store bus stages.
module bartin_lde
  import lde_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_phase,
  input  logic         fs_clk,
  input  logic         fs_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // image input
  input  logic [63:0]  img_data,
  input  logic         img_valid,
  input  logic         img_last,
  output logic         img_ready,

  // result output
  output logic [63:0]  res_data,
  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready,

  // register file
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [7:0]   axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // frame-store bus
  input  logic [127:0] fs_in_data,
  input  logic [15:0]  fs_in_be,
  input  logic         fs_in_valid,
  input  logic         fs_in_last,
  output logic         fs_in_ready,
  output logic [127:0] fs_out_data,
  output logic [15:0]  fs_out_be,
  output logic         fs_out_valid,
  output logic         fs_out_last,
  input  logic         fs_out_ready
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic fs_stage_rst_n;
  logic axi_clk;

  lde_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  lde_reset_sync u_fs_reset_sync (
    .clk(fs_clk),
    .rst_n_async(fs_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(fs_stage_rst_n)
  );

  lde_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(axi_phase),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

  // REGISTER FILE
  logic        enable;
  logic [19:0] slope_start;
  logic [11:0] slope_step;
  logic [15:0] refine_offset_step;
  logic [11:0] refine_slope_step;
  logic [7:0]  curve_step;
  logic [8:0]  min_separation;
  logic [19:0] threshold;
  logic        clear_image_count;
  logic        image_start;
  logic        image_done;
  logic        frame_error;
  logic        busy;
  logic [15:0] image_count;
  logic [31:0] image_cycles;

  lde_axi_regs u_regs (
    .core_clk(clk),
    .axi_clk(axi_clk),
    .rst_n(core_rst_n),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .image_start(image_start),
    .enable(enable),
    .slope_start(slope_start),
    .slope_step(slope_step),
    .refine_offset_step(refine_offset_step),
    .refine_slope_step(refine_slope_step),
    .curve_step(curve_step),
    .min_separation(min_separation),
    .threshold(threshold),
    .clear_image_count(clear_image_count),
    .image_done(image_done),
    .frame_error(frame_error),
    .busy(busy),
    .image_count(image_count),
    .image_cycles(image_cycles)
  );

  // IMAGE WRITER
  logic                          image_loaded;
  logic                          short_frame;
  logic                          long_frame;
  logic [BANKS-1:0]              write_select;
  logic [WORD_ADDRESS_WIDTH-1:0] write_address;
  logic [63:0]                   write_data;

  lde_image_writer u_writer (
    .clk(clk),
    .rst_n(core_rst_n),
    .img_data(img_data),
    .img_valid(img_valid),
    .img_last(img_last),
    .img_ready(img_ready),
    .enable(enable),
    .image_done(image_done),
    .image_start(image_start),
    .image_loaded(image_loaded),
    .short_frame(short_frame),
    .long_frame(long_frame),
    .frame_error(frame_error),
    .write_select(write_select),
    .write_address(write_address),
    .write_data(write_data)
  );

  // BANKS
  logic [BANKS-1:0]                         read_enable;
  logic [BANKS-1:0][WORD_ADDRESS_WIDTH-1:0] read_address;
  logic [BANKS-1:0][63:0]                   bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    lde_bank u_unit (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .write_select(write_select[bank]),
      .write_address(write_address),
      .write_data(write_data),
      .read_enable(read_enable[bank]),
      .read_address(read_address[bank]),
      .read_data(bank_data[bank])
    );
  end

  // ARBITER
  logic [LANES-1:0][BANKS-1:0]     request;
  logic [LANES-1:0][BANKS-1:0]     request_half;
  logic [LANES-1:0][ROW_WIDTH-1:0] request_row;
  logic [LANES-1:0]                advance;

  lde_bank_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .request_half(request_half),
    .request_row(request_row),
    .advance(advance),
    .read_enable(read_enable),
    .read_address(read_address)
  );

  // LANES
  logic [LANES-1:0]                       lane_load;
  logic                                   load_coarse;
  logic [CANDIDATE_WIDTH-1:0]             load_candidate;
  logic signed [POSITION_WIDTH-1:0]       load_position;
  logic signed [VELOCITY_WIDTH-1:0]       load_velocity;
  logic signed [CURVE2_WIDTH-1:0]         load_curve2;
  logic                                   lane_start;
  logic [LANES-1:0]                       lane_busy;
  logic [LANES-1:0]                       lane_pending;
  logic [LANES-1:0]                       result_valid;
  logic [LANES-1:0][SCORE_WIDTH-1:0]      result_score;
  logic [LANES-1:0][CANDIDATE_WIDTH-1:0]  result_candidate;
  logic [LANES-1:0]                       result_taken;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    lde_gather_lane #(
      .LANE(lane)
    ) u_unit (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .load(lane_load[lane]),
      .load_coarse(load_coarse),
      .load_candidate(load_candidate),
      .load_position(load_position),
      .load_velocity(load_velocity),
      .load_curve2(load_curve2),
      .start(lane_start),
      .busy(lane_busy[lane]),
      .pending(lane_pending[lane]),
      .request(request[lane]),
      .request_half(request_half[lane]),
      .request_row(request_row[lane]),
      .advance(advance[lane]),
      .bank_data(bank_data),
      .result_valid(result_valid[lane]),
      .result_score(result_score[lane]),
      .result_candidate(result_candidate[lane]),
      .result_taken(result_taken[lane])
    );
  end

  // SEQUENCER AND PEAKS
  logic                                     sweep_done;
  logic                                     peaks_clear;
  logic                                     group_done;
  logic                                     peaks_pick;
  logic                                     refining;
  logic                                     intake_idle;
  logic                                     stream_idle;
  logic                                     pick_done;
  logic [2:0]                               peak_count;
  logic [PEAKS-1:0][OFFSET_INDEX_WIDTH-1:0] peak_offset_index;
  logic [PEAKS-1:0][SLOPE_INDEX_WIDTH-1:0]  peak_slope_index;
  logic [PEAKS-1:0][SCORE_WIDTH-1:0]        family_score;
  logic [PEAKS-1:0][MEMBER_WIDTH-1:0]       family_member;

  lde_sweep_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .image_loaded(image_loaded),
    .short_frame(short_frame),
    .sweep_done(sweep_done),
    .slope_start(slope_start),
    .slope_step(slope_step),
    .refine_offset_step(refine_offset_step),
    .refine_slope_step(refine_slope_step),
    .curve_step(curve_step),
    .lane_load(lane_load),
    .load_coarse(load_coarse),
    .load_candidate(load_candidate),
    .load_position(load_position),
    .load_velocity(load_velocity),
    .load_curve2(load_curve2),
    .lane_start(lane_start),
    .lane_busy(lane_busy),
    .lane_pending(lane_pending),
    .peaks_clear(peaks_clear),
    .group_done(group_done),
    .peaks_pick(peaks_pick),
    .refining(refining),
    .intake_idle(intake_idle),
    .stream_idle(stream_idle),
    .pick_done(pick_done),
    .peak_count(peak_count),
    .peak_offset_index(peak_offset_index),
    .peak_slope_index(peak_slope_index)
  );

  lde_peak_finder #(
    .LANES(LANES)
  ) u_peaks (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .result_valid(result_valid),
    .result_score(result_score),
    .result_candidate(result_candidate),
    .result_taken(result_taken),
    .clear(peaks_clear),
    .group_done(group_done),
    .pick(peaks_pick),
    .refining(refining),
    .min_separation(min_separation),
    .intake_idle(intake_idle),
    .stream_idle(stream_idle),
    .pick_done(pick_done),
    .peak_count(peak_count),
    .peak_offset_index(peak_offset_index),
    .peak_slope_index(peak_slope_index),
    .family_score(family_score),
    .family_member(family_member)
  );

  // RESULT SENDER
  lde_result_sender u_sender (
    .clk(clk),
    .rst_n(core_rst_n),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_ready(res_ready),
    .image_start(image_start),
    .sweep_done(sweep_done),
    .short_frame(short_frame),
    .long_frame(long_frame),
    .threshold(threshold),
    .clear_image_count(clear_image_count),
    .image_done(image_done),
    .busy(busy),
    .image_count(image_count),
    .image_cycles(image_cycles),
    .peak_count(peak_count),
    .peak_offset_index(peak_offset_index),
    .peak_slope_index(peak_slope_index),
    .family_score(family_score),
    .family_member(family_member)
  );

  // FRAME-STORE STAGES
  localparam int FS_WIDTH = 145;

  logic [FS_WIDTH-1:0] fs_middle_data;
  logic                fs_middle_valid;
  logic                fs_middle_ready;
  logic [FS_WIDTH-1:0] fs_out_beat;

  lde_fs_stage #(
    .WIDTH(FS_WIDTH)
  ) u_fs_stage1 (
    .clk(fs_clk),
    .rst_n(fs_stage_rst_n),
    .test_enable(scan_en),
    .in_data({fs_in_last, fs_in_be, fs_in_data}),
    .in_valid(fs_in_valid),
    .in_ready(fs_in_ready),
    .out_data(fs_middle_data),
    .out_valid(fs_middle_valid),
    .out_ready(fs_middle_ready)
  );

  lde_fs_stage #(
    .WIDTH(FS_WIDTH)
  ) u_fs_stage2 (
    .clk(fs_clk),
    .rst_n(fs_stage_rst_n),
    .test_enable(scan_en),
    .in_data(fs_middle_data),
    .in_valid(fs_middle_valid),
    .in_ready(fs_middle_ready),
    .out_data(fs_out_beat),
    .out_valid(fs_out_valid),
    .out_ready(fs_out_ready)
  );

  assign {fs_out_last, fs_out_be, fs_out_data} = fs_out_beat;

endmodule
