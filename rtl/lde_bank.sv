// One image bank: macro input registers, the macro and its two read-data registers.
module lde_bank
  import lde_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // image writer
  input  logic                          write_select,
  input  logic [WORD_ADDRESS_WIDTH-1:0] write_address,
  input  logic [63:0]                   write_data,

  // arbiter grant
  input  logic                          read_enable,
  input  logic [WORD_ADDRESS_WIDTH-1:0] read_address,

  // crossbar source
  output logic [63:0]                   read_data
);

  // MACRO INPUTS
  logic                          memory_enable;
  logic                          memory_write;
  logic [WORD_ADDRESS_WIDTH-1:0] memory_address;
  logic [63:0]                   memory_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end else begin
      memory_enable <= write_select | read_enable;
      memory_write <= write_select;
      memory_address <= write_select ? write_address : read_address;
    end
  end

  lde_sram_256x64 u_memory (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(write_data),
    .read_data(memory_read_data)
  );

  // READ DATA
  logic read_issued;
  logic read_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_issued <= memory_enable & ~memory_write;
      read_captured <= read_issued;
    end
  end

  // The capture register takes the macro output with no logic in front, because the macro's
  // clock to output leaves little of the cycle. Its clock is gated instead of its data.
  logic        capture_clk;
  logic        source_clk;
  logic [63:0] captured_data;

  lde_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_data <= memory_read_data;
  end

  lde_clock_gate u_source_gate (
    .clk(clk),
    .enable(read_captured),
    .test_enable(test_enable),
    .gated_clk(source_clk)
  );

  always_ff @(posedge source_clk) begin
    read_data <= captured_data;
  end

endmodule
