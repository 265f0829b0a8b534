// Counts, over a bench run, the core cycles in which each register group takes a new value and in which its clock-gate enable is high.
module load_rates;

  localparam int LANES = 12;
  localparam int GROUPS = 32;

  typedef enum int {
    VELOCITY, CURVE2, CANDIDATE, RESULT_CANDIDATE, RESULT_SCORE, POSITION, SUM, TAG,
    WINNER, STAGED, FAMILY, PICK, BEST, SCRATCH, RUN,
    SHADOW, WRITER_BEAT, WRITER_DATA, RES_DATA, IMAGE_CYCLES, IMAGE_COUNT, MEMORY_ADDRESS,
    SETTING, COMMITTED, READ_DATA, SEQUENCER, STREAM, BEAT, COARSE_OFFSET
  } group_t;

  string  names [GROUPS];
  int     flops [GROUPS];
  longint changed [GROUPS];
  longint enabled [GROUPS];
  longint core_cycles;
  longint axi_cycles;
  longint bank_reads;
  longint bank_repeats;
  bit     counting;

  initial begin
    names[VELOCITY] = "lanes velocity";                  flops[VELOCITY] = 22 * LANES;
    names[CURVE2] = "lanes curve2";                      flops[CURVE2] = 12 * LANES;
    names[CANDIDATE] = "lanes candidate";                flops[CANDIDATE] = 15 * LANES;
    names[RESULT_CANDIDATE] = "lanes result_candidate";  flops[RESULT_CANDIDATE] = 15 * LANES;
    names[RESULT_SCORE] = "lanes result_score";          flops[RESULT_SCORE] = 20 * LANES;
    names[POSITION] = "lanes position";                  flops[POSITION] = 29 * LANES;
    names[SUM] = "lanes sum";                            flops[SUM] = 20 * LANES;
    names[TAG] = "lanes tag";                            flops[TAG] = 48 * LANES;
    names[WINNER] = "peaks winner entries";              flops[WINNER] = 33 * LANES;
    names[STAGED] = "peaks staged result";               flops[STAGED] = 39;
    names[FAMILY] = "peaks family best";                 flops[FAMILY] = 120;
    names[PICK] = "peaks pick";                          flops[PICK] = 60;
    names[BEST] = "peaks pick best";                     flops[BEST] = 35;
    names[SCRATCH] = "peaks insertion scratch";          flops[SCRATCH] = 88;
    names[RUN] = "peaks run";                            flops[RUN] = 37;
    names[SHADOW] = "regs shadows (core_clk)";           flops[SHADOW] = 97;
    names[WRITER_BEAT] = "writer beat_data, address";    flops[WRITER_BEAT] = 72;
    names[WRITER_DATA] = "writer write_data";            flops[WRITER_DATA] = 64;
    names[RES_DATA] = "sender res_data";                 flops[RES_DATA] = 64;
    names[IMAGE_CYCLES] = "sender image_cycles";         flops[IMAGE_CYCLES] = 32;
    names[IMAGE_COUNT] = "sender image_count";           flops[IMAGE_COUNT] = 16;
    names[MEMORY_ADDRESS] = "banks memory_address";      flops[MEMORY_ADDRESS] = 64;
    names[SETTING] = "regs settings (axi_clk)";          flops[SETTING] = 97;
    names[COMMITTED] = "regs committed (axi_clk)";       flops[COMMITTED] = 97;
    names[READ_DATA] = "regs axi_rdata (axi_clk)";       flops[READ_DATA] = 32;
    names[SEQUENCER] = "sequencer path registers";       flops[SEQUENCER] = 84;
    names[STREAM] = "peaks stream lane and offset";      flops[STREAM] = 13;
    names[BEAT] = "writer beat";                         flops[BEAT] = 11;
    names[COARSE_OFFSET] = "sequencer coarse_offset";    flops[COARSE_OFFSET] = 9;
  end

  // Counting starts at the first release of the core reset.
  always @(posedge lde_tb.dut.clk) begin
    if (lde_tb.dut.core_rst_n === 1'b1) begin
      counting <= 1'b1;
    end
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [21:0] velocity;
    logic [11:0] curve2;
    logic [14:0] candidate;
    logic [14:0] result_candidate;
    logic [19:0] result_score;
    logic [28:0] position;
    logic [19:0] sum;
    logic [47:0] tag;
    logic        step;
    logic        load;

    assign step = lde_tb.dut.u_lane[lane].u_unit.step;
    assign load = lde_tb.dut.u_lane[lane].u_unit.load;

    always @(posedge lde_tb.dut.clk) begin
      velocity <= lde_tb.dut.u_lane[lane].u_unit.velocity;
      curve2 <= lde_tb.dut.u_lane[lane].u_unit.curve2;
      candidate <= lde_tb.dut.u_lane[lane].u_unit.candidate;
      result_candidate <= lde_tb.dut.u_lane[lane].u_unit.result_candidate;
      result_score <= lde_tb.dut.u_lane[lane].u_unit.result_score;
      position <= lde_tb.dut.u_lane[lane].u_unit.position;
      sum <= lde_tb.dut.u_lane[lane].u_unit.sum;
      tag <= lde_tb.dut.u_lane[lane].u_unit.tag;
      if (counting) begin
        changed[TAG] += (tag !== lde_tb.dut.u_lane[lane].u_unit.tag);
        changed[VELOCITY] += (velocity !== lde_tb.dut.u_lane[lane].u_unit.velocity);
        changed[CURVE2] += (curve2 !== lde_tb.dut.u_lane[lane].u_unit.curve2);
        changed[CANDIDATE] += (candidate !== lde_tb.dut.u_lane[lane].u_unit.candidate);
        changed[RESULT_CANDIDATE] += (result_candidate !== lde_tb.dut.u_lane[lane].u_unit.result_candidate);
        changed[RESULT_SCORE] += (result_score !== lde_tb.dut.u_lane[lane].u_unit.result_score);
        changed[POSITION] += (position !== lde_tb.dut.u_lane[lane].u_unit.position);
        changed[SUM] += (sum !== lde_tb.dut.u_lane[lane].u_unit.sum);
        enabled[VELOCITY] += (load || (step && lde_tb.dut.u_lane[lane].u_unit.curve2 != '0));
        enabled[CURVE2] += load;
        enabled[CANDIDATE] += load;
        enabled[RESULT_CANDIDATE] += (step && lde_tb.dut.u_lane[lane].u_unit.running &&
                                      lde_tb.dut.u_lane[lane].u_unit.last_row);
        enabled[RESULT_SCORE] += (lde_tb.dut.u_lane[lane].u_unit.pixel_valid &&
                                  lde_tb.dut.u_lane[lane].u_unit.pixel_last);
        enabled[POSITION] += step;
        enabled[SUM] += lde_tb.dut.u_lane[lane].u_unit.pixel_valid;
        enabled[TAG] += lde_tb.dut.u_lane[lane].u_unit.sample_active;
      end
    end
  end

  // PEAK FINDER
  // List states: 0 idle, 3 place, 2 scan, 4 pick.
  logic [19:0] winner_score [LANES];
  logic [3:0][19:0] family_score;
  logic [3:0][8:0]  pick_offset;
  logic [19:0] run_score;
  logic [38:0] staged;
  logic [34:0] best;
  logic [55:0] scratch;

  always @(posedge lde_tb.dut.clk) begin
    if (counting) begin
      for (int lane = 0; lane < LANES; lane++) begin
        changed[WINNER] += (winner_score[lane] !== lde_tb.dut.u_peaks.winner_score[lane]);
        enabled[WINNER] += (lde_tb.dut.u_peaks.staged_valid && !lde_tb.dut.u_peaks.refining &&
                            lde_tb.dut.u_peaks.staged_lane == 4'(lane));
      end
      changed[FAMILY] += (family_score !== lde_tb.dut.u_peaks.family_score);
      changed[PICK] += (pick_offset !== lde_tb.dut.u_peaks.pick_offset);
      changed[RUN] += (run_score !== lde_tb.dut.u_peaks.run_score);
      changed[STAGED] += (staged !== {lde_tb.dut.u_peaks.staged_lane, lde_tb.dut.u_peaks.staged_score,
                                      lde_tb.dut.u_peaks.staged_candidate});
      changed[BEST] += (best !== {lde_tb.dut.u_peaks.best_score, lde_tb.dut.u_peaks.best_offset,
                                  lde_tb.dut.u_peaks.best_slope});
      changed[SCRATCH] += (scratch !== {lde_tb.dut.u_peaks.incoming, lde_tb.dut.u_peaks.weakest_score});
      enabled[STAGED] += (|lde_tb.dut.u_peaks.result_valid);
      enabled[FAMILY] += (lde_tb.dut.u_peaks.clear || (lde_tb.dut.u_peaks.staged_valid && lde_tb.dut.u_peaks.refining));
      enabled[PICK] += (lde_tb.dut.u_peaks.list_state == 3'd4 && lde_tb.dut.u_peaks.turn_end);
      enabled[BEST] += (lde_tb.dut.u_peaks.list_state == 3'd4);
      enabled[SCRATCH] += ((lde_tb.dut.u_peaks.list_state == 3'd0 &&
                            (lde_tb.dut.u_peaks.step || lde_tb.dut.u_peaks.final_step)) ||
                           lde_tb.dut.u_peaks.list_state == 3'd2);
      enabled[RUN] += lde_tb.dut.u_peaks.step;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      winner_score[lane] <= lde_tb.dut.u_peaks.winner_score[lane];
    end
    family_score <= lde_tb.dut.u_peaks.family_score;
    pick_offset <= lde_tb.dut.u_peaks.pick_offset;
    run_score <= lde_tb.dut.u_peaks.run_score;
    staged <= {lde_tb.dut.u_peaks.staged_lane, lde_tb.dut.u_peaks.staged_score, lde_tb.dut.u_peaks.staged_candidate};
    best <= {lde_tb.dut.u_peaks.best_score, lde_tb.dut.u_peaks.best_offset, lde_tb.dut.u_peaks.best_slope};
    scratch <= {lde_tb.dut.u_peaks.incoming, lde_tb.dut.u_peaks.weakest_score};
  end

  // FREE-CLOCK GROUPS OUTSIDE THE PLAN
  // Only their new values are counted.
  logic [83:0] sequencer;
  logic [12:0] stream;
  logic [10:0] beat;
  logic [8:0]  coarse_offset;

  always @(posedge lde_tb.dut.clk) begin
    if (counting) begin
      changed[SEQUENCER] += (sequencer !== {lde_tb.dut.u_sequencer.slope, lde_tb.dut.u_sequencer.member_slope,
                                            lde_tb.dut.u_sequencer.member_curve, lde_tb.dut.u_sequencer.member_offset,
                                            lde_tb.dut.u_sequencer.slope_countdown});
      changed[STREAM] += (stream !== {lde_tb.dut.u_peaks.stream_lane, lde_tb.dut.u_peaks.stream_offset});
      changed[BEAT] += (beat !== lde_tb.dut.u_writer.beat);
      changed[COARSE_OFFSET] += (coarse_offset !== lde_tb.dut.u_sequencer.coarse_offset);
    end
    sequencer <= {lde_tb.dut.u_sequencer.slope, lde_tb.dut.u_sequencer.member_slope, lde_tb.dut.u_sequencer.member_curve,
                  lde_tb.dut.u_sequencer.member_offset, lde_tb.dut.u_sequencer.slope_countdown};
    stream <= {lde_tb.dut.u_peaks.stream_lane, lde_tb.dut.u_peaks.stream_offset};
    beat <= lde_tb.dut.u_writer.beat;
    coarse_offset <= lde_tb.dut.u_sequencer.coarse_offset;
  end

  // WRITER, SENDER, SHADOWS, BANKS
  logic [63:0] beat_data;
  logic [63:0] write_data;
  logic [63:0] res_data;
  logic [31:0] image_cycles;
  logic [15:0] image_count;
  logic [60:0] threshold;
  logic [7:0]  memory_address [8];
  logic [7:0]  read_address [8];
  bit          read_seen [8];

  always @(posedge lde_tb.dut.clk) begin
    if (counting) begin
      core_cycles++;
      changed[WRITER_BEAT] += (beat_data !== lde_tb.dut.u_writer.beat_data);
      changed[WRITER_DATA] += (write_data !== lde_tb.dut.u_writer.write_data);
      changed[RES_DATA] += (res_data !== lde_tb.dut.u_sender.res_data);
      changed[IMAGE_CYCLES] += (image_cycles !== lde_tb.dut.u_sender.image_cycles);
      changed[IMAGE_COUNT] += (image_count !== lde_tb.dut.u_sender.image_count);
      changed[SHADOW] += (threshold !== {lde_tb.dut.u_regs.threshold, lde_tb.dut.u_regs.slope_start,
                                         lde_tb.dut.u_regs.slope_step, lde_tb.dut.u_regs.min_separation});
      enabled[SHADOW] += lde_tb.dut.u_regs.image_start;
      enabled[WRITER_BEAT] += lde_tb.dut.u_writer.accept;
      enabled[WRITER_DATA] += (|lde_tb.dut.u_writer.write_select);
      enabled[RES_DATA] += (lde_tb.dut.u_sender.sweep_done || lde_tb.dut.u_sender.accept);
      enabled[IMAGE_CYCLES] += lde_tb.dut.u_sender.image_done;
      enabled[IMAGE_COUNT] += (lde_tb.dut.u_sender.clear_image_count || lde_tb.dut.u_sender.header_accept);
    end
    beat_data <= lde_tb.dut.u_writer.beat_data;
    write_data <= lde_tb.dut.u_writer.write_data;
    res_data <= lde_tb.dut.u_sender.res_data;
    image_cycles <= lde_tb.dut.u_sender.image_cycles;
    image_count <= lde_tb.dut.u_sender.image_count;
    threshold <= {lde_tb.dut.u_regs.threshold, lde_tb.dut.u_regs.slope_start, lde_tb.dut.u_regs.slope_step,
                  lde_tb.dut.u_regs.min_separation};
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    always @(posedge lde_tb.dut.clk) begin
      if (counting) begin
        changed[MEMORY_ADDRESS] += (memory_address[bank] !== lde_tb.dut.u_bank[bank].u_unit.memory_address);
        enabled[MEMORY_ADDRESS] += (lde_tb.dut.u_bank[bank].u_unit.write_select ||
                                    lde_tb.dut.u_bank[bank].u_unit.read_enable);
        if (lde_tb.dut.u_bank[bank].u_unit.memory_enable && !lde_tb.dut.u_bank[bank].u_unit.memory_write) begin
          bank_reads++;
          bank_repeats += (read_seen[bank] && read_address[bank] == lde_tb.dut.u_bank[bank].u_unit.memory_address);
        end
      end
      memory_address[bank] <= lde_tb.dut.u_bank[bank].u_unit.memory_address;
      if (lde_tb.dut.u_bank[bank].u_unit.memory_enable) begin
        read_seen[bank] <= !lde_tb.dut.u_bank[bank].u_unit.memory_write;
        read_address[bank] <= lde_tb.dut.u_bank[bank].u_unit.memory_address;
      end
    end
  end

  // REGISTER FILE, AXI CLOCK
  logic [19:0] slope_start_setting;
  logic [19:0] slope_start_committed;
  logic [31:0] read_data;

  always @(posedge lde_tb.dut.axi_clk) begin
    if (counting) begin
      axi_cycles++;
      changed[SETTING] += (slope_start_setting !== lde_tb.dut.u_regs.slope_start_setting);
      changed[COMMITTED] += (slope_start_committed !== lde_tb.dut.u_regs.slope_start_committed);
      changed[READ_DATA] += (read_data !== lde_tb.dut.u_regs.axi_rdata);
      enabled[SETTING] += lde_tb.dut.u_regs.write_fire;
      enabled[COMMITTED] += lde_tb.dut.u_regs.commit;
      enabled[READ_DATA] += lde_tb.dut.u_regs.read_fire;
    end
    slope_start_setting <= lde_tb.dut.u_regs.slope_start_setting;
    slope_start_committed <= lde_tb.dut.u_regs.slope_start_committed;
    read_data <= lde_tb.dut.u_regs.axi_rdata;
  end

  // REPORT
  // Lane and winner counts are summed over the lanes, so their shares are divided by the lane count.
  final begin
    $display("LOAD RATES core cycles %0d, axi cycles %0d", core_cycles, axi_cycles);
    for (int group = 0; group <= COARSE_OFFSET; group++) begin
      longint cycles;
      int     copies;
      cycles = (group >= SETTING) ? axi_cycles : core_cycles;
      copies = (group <= TAG || group == WINNER) ? LANES : ((group == MEMORY_ADDRESS) ? 8 : 1);
      if (group >= SEQUENCER) begin
        $display("LOAD RATE %-28s flops %5d changed %8.4f%% (no gate)", names[group], flops[group],
                 100.0 * changed[group] / (cycles * copies));
      end else begin
        $display("LOAD RATE %-28s flops %5d changed %8.4f%% enabled %8.4f%%", names[group], flops[group],
                 100.0 * changed[group] / (cycles * copies), 100.0 * enabled[group] / (cycles * copies));
      end
    end
    $display("LOAD RATE bank reads %0d, same address as the bank's last read %0d (%0.2f%%)", bank_reads,
             bank_repeats, 100.0 * bank_repeats / bank_reads);
  end

endmodule

bind lde_tb load_rates u_load_rates ();
