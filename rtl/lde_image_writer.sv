// Image input: accepts the beats of an image, checks its length and writes the banks.
module lde_image_writer
  import lde_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // image stream
  input  logic [63:0]                   img_data,
  input  logic                          img_valid,
  input  logic                          img_last,
  output logic                          img_ready,

  // image control
  input  logic                          enable,
  input  logic                          image_done,
  output logic                          image_start,
  output logic                          image_loaded,
  output logic                          short_frame,
  output logic                          long_frame,
  output logic                          frame_error,

  // bank writes
  output logic [BANKS-1:0]              write_select,
  output logic [WORD_ADDRESS_WIDTH-1:0] write_address,
  output logic [63:0]                   write_data
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DROP,
    HOLD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [10:0] beat;          // index of the next beat of the image
  logic        accept;
  logic        final_beat;
  logic        filling;
  logic        short_end;
  logic        normal_end;
  logic        long_start;
  logic        drop_end;

  // FRAME CHECKS
  assign accept = img_valid & img_ready;
  assign final_beat = &beat;
  assign filling = (state == IDLE) || (state == LOAD);
  assign short_end = accept & filling & img_last & ~final_beat;
  assign normal_end = accept & filling & img_last & final_beat;
  assign long_start = accept & filling & ~img_last & final_beat;
  assign drop_end = accept & (state == DROP) & img_last;
  assign image_start = accept & (state == IDLE);
  assign frame_error = short_end | long_start;

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      LOAD: begin
        if (short_end || normal_end) begin
          state_next = HOLD;
        end else if (long_start) begin
          state_next = DROP;
        end else if (accept) begin
          state_next = LOAD;
        end
      end
      DROP: begin
        if (drop_end) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (image_done) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      img_ready <= 1'b0;
      beat <= '0;
      image_loaded <= 1'b0;
      short_frame <= 1'b0;
      long_frame <= 1'b0;
    end else begin
      state <= state_next;
      img_ready <= (state_next == LOAD) || (state_next == DROP) || (state_next == IDLE && enable);
      if (state_next != LOAD) begin
        beat <= '0;
      end else if (accept) begin
        beat <= beat + 1'b1;
      end
      image_loaded <= short_end | normal_end | drop_end;
      short_frame <= (short_frame & ~image_start) | short_end;
      long_frame <= (long_frame & ~image_start) | long_start;
    end
  end

  // BANK WRITES
  // Beat w goes to bank w mod 8 at address w / 8. The select and address are registered here and
  // again in the bank, while the data takes two registers of its own and drives every macro.
  logic [63:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= (accept && filling) ? BANKS'(1) << beat[2:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= beat[10:3];
    beat_data <= img_data;
    write_data <= beat_data;
  end

endmodule
