// AXI4-Lite register file with sticky status, command pulses, committed settings and per-image shadows.
module lde_axi_regs (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic        image_start,
  output logic        enable,
  output logic [19:0] slope_start,
  output logic [11:0] slope_step,
  output logic [15:0] refine_offset_step,
  output logic [11:0] refine_slope_step,
  output logic [7:0]  curve_step,
  output logic [8:0]  min_separation,
  output logic [19:0] threshold,
  output logic        clear_image_count,
  input  logic        image_done,
  input  logic        frame_error,
  input  logic        busy,
  input  logic [15:0] image_count,
  input  logic [31:0] image_cycles
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h0C;
  localparam logic [7:0] ADDRESS_IMAGE_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_CYCLES = 8'h14;
  localparam logic [7:0] ADDRESS_SLOPE_START = 8'h20;
  localparam logic [7:0] ADDRESS_SLOPE_STEP = 8'h24;
  localparam logic [7:0] ADDRESS_REFINE_OFFSET_STEP = 8'h28;
  localparam logic [7:0] ADDRESS_REFINE_SLOPE_STEP = 8'h2C;
  localparam logic [7:0] ADDRESS_CURVE_STEP = 8'h30;
  localparam logic [7:0] ADDRESS_MIN_SEPARATION = 8'h34;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h38;

  localparam logic [31:0] BLOCK_ID = 32'h4C44_0001;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  function automatic logic is_mapped(input logic [7:0] address);
    case (address)
      ADDRESS_ID,
      ADDRESS_CONTROL,
      ADDRESS_STATUS,
      ADDRESS_COMMAND,
      ADDRESS_IMAGE_COUNT,
      ADDRESS_CYCLES,
      ADDRESS_SLOPE_START,
      ADDRESS_SLOPE_STEP,
      ADDRESS_REFINE_OFFSET_STEP,
      ADDRESS_REFINE_SLOPE_STEP,
      ADDRESS_CURVE_STEP,
      ADDRESS_MIN_SEPARATION,
      ADDRESS_THRESHOLD: is_mapped = 1'b1;
      default: is_mapped = 1'b0;
    endcase
  endfunction

  logic        write_ready;
  logic        write_fire;
  logic        write_error;
  logic [19:0] write_mask;
  logic [19:0] write_bits;
  logic        read_fire;
  logic        read_error;
  logic [31:0] read_value;

  logic [19:0] slope_start_setting;
  logic [11:0] slope_step_setting;
  logic [15:0] refine_offset_step_setting;
  logic [11:0] refine_slope_step_setting;
  logic [7:0]  curve_step_setting;
  logic [8:0]  min_separation_setting;
  logic [19:0] threshold_setting;

  logic [19:0] slope_start_committed;
  logic [11:0] slope_step_committed;
  logic [15:0] refine_offset_step_committed;
  logic [11:0] refine_slope_step_committed;
  logic [7:0]  curve_step_committed;
  logic [8:0]  min_separation_committed;
  logic [19:0] threshold_committed;
  logic        commit;

  logic        command_toggle;
  logic        command_seen;
  logic        command_pulse;
  logic        clear_done_request;
  logic        clear_error_request;
  logic        clear_count_request;
  logic        image_done_status;
  logic        frame_error_status;

  // WRITE CHANNEL
  // Ready rises one cycle after both valids are seen, so address and data are always taken together.
  assign write_fire = write_ready & axi_awvalid & axi_wvalid;
  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_bresp = write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~write_ready & (~axi_bvalid | axi_bready);
      if (write_fire) begin
        axi_bvalid <= 1'b1;
        write_error <= ~is_mapped(axi_awaddr);
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // SETTINGS
  assign write_mask = {{4{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};
  assign write_bits = axi_wdata[19:0] & write_mask;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      slope_start_setting <= 20'hF_0000;
      slope_step_setting <= 12'h800;
      refine_offset_step_setting <= 16'h2000;
      refine_slope_step_setting <= 12'h200;
      curve_step_setting <= 8'h04;
      min_separation_setting <= 9'h020;
      threshold_setting <= 20'h1_0000;
    end else if (write_fire) begin
      case (axi_awaddr)
        ADDRESS_CONTROL: begin
          if (axi_wstrb[0]) begin
            enable <= axi_wdata[0];
          end
        end
        ADDRESS_SLOPE_START: slope_start_setting <= (slope_start_setting & ~write_mask[19:0]) | write_bits[19:0];
        ADDRESS_SLOPE_STEP: slope_step_setting <= (slope_step_setting & ~write_mask[11:0]) | write_bits[11:0];
        ADDRESS_REFINE_OFFSET_STEP: refine_offset_step_setting <= (refine_offset_step_setting & ~write_mask[15:0]) | write_bits[15:0];
        ADDRESS_REFINE_SLOPE_STEP: refine_slope_step_setting <= (refine_slope_step_setting & ~write_mask[11:0]) | write_bits[11:0];
        ADDRESS_CURVE_STEP: curve_step_setting <= (curve_step_setting & ~write_mask[7:0]) | write_bits[7:0];
        ADDRESS_MIN_SEPARATION: min_separation_setting <= (min_separation_setting & ~write_mask[8:0]) | write_bits[8:0];
        ADDRESS_THRESHOLD: threshold_setting <= (threshold_setting & ~write_mask[19:0]) | write_bits[19:0];
        default: ;
      endcase
    end
  end

  // COMMITTED SETTINGS
  // A commit copies every setting in one edge, so an image never sees half of a multi-write update.
  assign commit = write_fire & (axi_awaddr == ADDRESS_COMMAND) & axi_wstrb[0] & axi_wdata[1];

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_start_committed <= 20'hF_0000;
      slope_step_committed <= 12'h800;
      refine_offset_step_committed <= 16'h2000;
      refine_slope_step_committed <= 12'h200;
      curve_step_committed <= 8'h04;
      min_separation_committed <= 9'h020;
      threshold_committed <= 20'h1_0000;
    end else if (commit) begin
      slope_start_committed <= slope_start_setting;
      slope_step_committed <= slope_step_setting;
      refine_offset_step_committed <= refine_offset_step_setting;
      refine_slope_step_committed <= refine_slope_step_setting;
      curve_step_committed <= curve_step_setting;
      min_separation_committed <= min_separation_setting;
      threshold_committed <= threshold_setting;
    end
  end

  // COMMANDS, AXI SIDE
  // Every accepted write flips the toggle. The request bits are valid for the whole AXI cycle after
  // the write, which covers the single core cycle in which the pulse is seen.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_toggle <= 1'b0;
      clear_done_request <= 1'b0;
      clear_error_request <= 1'b0;
      clear_count_request <= 1'b0;
    end else begin
      command_toggle <= command_toggle ^ write_fire;
      clear_done_request <= write_fire & (axi_awaddr == ADDRESS_STATUS) & axi_wstrb[0] & axi_wdata[0];
      clear_error_request <= write_fire & (axi_awaddr == ADDRESS_STATUS) & axi_wstrb[0] & axi_wdata[1];
      clear_count_request <= write_fire & (axi_awaddr == ADDRESS_COMMAND) & axi_wstrb[0] & axi_wdata[0];
    end
  end

  // COMMANDS AND STATUS, CORE SIDE
  assign command_pulse = command_toggle ^ command_seen;
  assign clear_image_count = command_pulse & clear_count_request;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      image_done_status <= 1'b0;
      frame_error_status <= 1'b0;
    end else begin
      command_seen <= command_toggle;
      image_done_status <= image_done | (image_done_status & ~(command_pulse & clear_done_request));
      frame_error_status <= frame_error | (frame_error_status & ~(command_pulse & clear_error_request));
    end
  end

  // SHADOWS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_start <= 20'hF_0000;
      slope_step <= 12'h800;
      refine_offset_step <= 16'h2000;
      refine_slope_step <= 12'h200;
      curve_step <= 8'h04;
      min_separation <= 9'h020;
      threshold <= 20'h1_0000;
    end else if (image_start) begin
      slope_start <= slope_start_committed;
      slope_step <= slope_step_committed;
      refine_offset_step <= refine_offset_step_committed;
      refine_slope_step <= refine_slope_step_committed;
      curve_step <= curve_step_committed;
      min_separation <= min_separation_committed;
      threshold <= threshold_committed;
    end
  end

  // READ CHANNEL
  assign axi_rresp = read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
  assign read_fire = axi_arready & axi_arvalid;

  always_comb begin
    case (axi_araddr)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONTROL: read_value = {31'd0, enable};
      ADDRESS_STATUS: read_value = {23'd0, busy, 6'd0, frame_error_status, image_done_status};
      ADDRESS_IMAGE_COUNT: read_value = {16'd0, image_count};
      ADDRESS_CYCLES: read_value = image_cycles;
      ADDRESS_SLOPE_START: read_value = {12'd0, slope_start_setting};
      ADDRESS_SLOPE_STEP: read_value = {20'd0, slope_step_setting};
      ADDRESS_REFINE_OFFSET_STEP: read_value = {16'd0, refine_offset_step_setting};
      ADDRESS_REFINE_SLOPE_STEP: read_value = {20'd0, refine_slope_step_setting};
      ADDRESS_CURVE_STEP: read_value = {24'd0, curve_step_setting};
      ADDRESS_MIN_SEPARATION: read_value = {23'd0, min_separation_setting};
      ADDRESS_THRESHOLD: read_value = {12'd0, threshold_setting};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      axi_arready <= axi_arvalid & ~axi_arready & (~axi_rvalid | axi_rready);
      if (read_fire) begin
        axi_rvalid <= 1'b1;
        read_error <= ~is_mapped(axi_araddr);
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire) begin
      axi_rdata <= read_value;
    end
  end

endmodule
