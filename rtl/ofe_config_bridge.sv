// Configuration bundle crossing from the register block to the core.
module ofe_config_bridge (
  input  logic        hclk,
  input  logic        bus_reset,
  input  logic        bus_reset_pending,
  input  logic        apply,
  input  logic [15:0] applied_threshold,
  input  logic [1:0]  applied_coef_set,
  output logic        apply_pending,
  output logic        core_ready,

  input  logic        clk,
  input  logic        core_reset,
  input  logic        bus_down,
  output logic        config_valid,
  output logic [15:0] config_threshold,
  output logic [1:0]  config_coef_set
);

  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [17:0] bundle;

  // HCLK SIDE

  logic bus_reset_q;
  logic releasing;
  logic resend;
  logic apply_wanted;
  logic carrying_apply;
  logic start;
  logic notice;
  logic quiet;
  logic fence;

  always_ff @(posedge hclk) begin
    bus_reset_q <= bus_reset;
  end

  // A bundle goes out for an APPLY, after the register block's own reset, and whenever the
  // core has lost its copy (CORE_READY low), which covers a core reset of any length.
  assign start = quiet && !request && !releasing && !acknowledge_sync &&
                 (apply_wanted || resend || !core_ready);

  always_ff @(posedge hclk) begin
    if (bus_reset_q) begin
      request <= 1'b0;
      releasing <= 1'b0;
      resend <= 1'b1;
      apply_wanted <= 1'b0;
      carrying_apply <= 1'b0;
    end else begin
      apply_wanted <= apply || (apply_wanted && !start);
      if (notice) begin
        request <= 1'b0;
        resend <= resend || request;
        if (carrying_apply) begin
          apply_wanted <= 1'b1;
          carrying_apply <= 1'b0;
        end
      end else if (start) begin
        request <= 1'b1;
        resend <= 1'b0;
        carrying_apply <= apply_wanted;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        releasing <= 1'b1;
        carrying_apply <= 1'b0;
      end else if (releasing && !acknowledge_sync) begin
        releasing <= 1'b0;
      end
    end
  end

  // The bundle changes only while both handshake lines are low and no reset handshake is open,
  // so the core never samples it in motion.
  always_ff @(posedge hclk) begin
    if (start) begin
      bundle <= {applied_coef_set, applied_threshold};
    end
  end

  assign apply_pending = apply_wanted || carrying_apply;

  ofe_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ofe_sync u_ready_sync (
    .clk (hclk),
    .d   (config_valid),
    .q   (core_ready)
  );

  // CLK SIDE

  logic core_reset_q;
  logic request_sync;
  logic load;

  ofe_bus_fence u_fence (
    .hclk         (hclk),
    .bus_resetting(bus_reset_pending || bus_reset_q),
    .notice       (notice),
    .quiet        (quiet),
    .fenced       (),
    .clk          (clk),
    .bus_down     (bus_down),
    .request_sync (request_sync),
    .fence        (fence)
  );

  always_ff @(posedge clk) begin
    core_reset_q <= core_reset;
  end

  ofe_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign load = request_sync && !acknowledge && !fence;

  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      acknowledge <= 1'b0;
      config_valid <= 1'b0;
    end else if (load) begin
      acknowledge <= 1'b1;
      config_valid <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      config_threshold <= bundle[15:0];
      config_coef_set <= bundle[17:16];
    end
  end

endmodule
