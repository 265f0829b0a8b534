// Frame-store register stage with a skid entry behind a registered ready.
module lde_fs_stage #(
  parameter int WIDTH = 145
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             in_fire;
  logic             skid_full;  // second beat held, only while the output stalls
  logic             out_load;
  logic             data_enable;
  logic             data_clk;
  logic [WIDTH-1:0] skid_data;

  // HANDSHAKE
  assign in_fire = in_valid & in_ready;
  assign skid_full = out_valid & ~in_ready;
  assign out_load = (skid_full | in_fire) & (out_ready | ~out_valid);
  assign data_enable = in_fire | (skid_full & out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= skid_full | in_fire | (out_valid & ~out_ready);
      in_ready <= out_ready | ~out_valid | (in_ready & ~in_valid);
    end
  end

  // DATA REGISTERS
  lde_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  // The skid register takes the input at every gated edge because it is only read once it is full.
  always_ff @(posedge data_clk) begin
    skid_data <= in_data;
  end

  // The output register is reset so that no sideband bit at the port is unknown after reset.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_load) begin
      out_data <= skid_full ? skid_data : in_data;
    end
  end

endmodule
