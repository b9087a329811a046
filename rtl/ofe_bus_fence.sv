// Reset handshake that keeps a crossing's request from being taken across a register-block reset.
module ofe_bus_fence (
  input  logic hclk,
  input  logic bus_resetting,             // the register block is entering or in reset
  output logic notice,                    // the request must fall and its data stay as posted
  output logic quiet,                     // no reset and no handshake, so a new request may rise
  output logic fenced,                    // the core's fence is seen up

  input  logic clk,
  input  logic bus_down,                  // hresetn seen low on clk
  input  logic request_sync,
  output logic fence                      // the core takes nothing
);

  // Both sides hold a level until the other side's answer arrives, so a pulse of either is never lost at any
  // ratio of the clocks. The hclk side raises notice for its own reset or for the core's ask (the pin seen low
  // on clk alone); the core keeps its fence until notice has fallen, the pin is high and the request's fall
  // has been seen.
  logic notice_sync;
  logic ask;
  logic ask_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // HCLK SIDE

  always_ff @(posedge hclk) begin
    notice <= bus_resetting || (notice ? !acknowledge_sync : !acknowledge_sync && ask_sync);
  end

  assign quiet = !bus_resetting && !notice && !acknowledge_sync && !ask_sync;
  assign fenced = acknowledge_sync;

  ofe_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (hclk),
    .d   ({ask, acknowledge}),
    .q   ({ask_sync, acknowledge_sync})
  );

  // CLK SIDE

  ofe_sync u_notice_sync (
    .clk (clk),
    .d   (notice),
    .q   (notice_sync)
  );

  always_ff @(posedge clk) begin
    ask <= !acknowledge && !notice_sync && (ask || bus_down);
    acknowledge <= notice_sync || (acknowledge && (bus_down || request_sync));
  end

  assign fence = bus_down || ask || acknowledge;

endmodule
