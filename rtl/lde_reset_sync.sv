// Reset synchronizer with asynchronous assertion and a scan bypass.
module lde_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // SCAN BYPASS
  // The bypass is a mux cell of the kit, since one built of gates can glitch on the reset nets when
  // the select and an input change together.
  sg13g2_mux2_1 u_bypass (
    .X(rst_n_sync),
    .A0(second_stage),
    .A1(rst_n_async),
    .S(test_mode)
  );

endmodule
