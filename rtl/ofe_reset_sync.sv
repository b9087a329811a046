// Reset synchronizer for one clock domain, active-high output.
module ofe_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset,
  output logic reset_pending              // a low pin has been seen and the output has not yet fallen
);

  logic stage1;
  logic stage2;
  logic reset_register;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    stage1 <= reset_n_async;
    stage2 <= stage1;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    reset_register <= ~stage2;
  end

  // The gate follows the register so that scan data shifted into it never resets the core.
  assign reset = reset_register & ~test_mode;
  assign reset_pending = (~stage2 | reset_register) & ~test_mode;

endmodule
