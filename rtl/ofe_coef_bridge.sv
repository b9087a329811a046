// Coefficient command crossing from the register block to the coefficient port and back.
module ofe_coef_bridge (
  input  logic         hclk,
  input  logic         bus_reset,
  input  logic         bus_reset_pending,
  input  logic         post,
  input  logic [5:0]   address,
  input  logic         write,
  input  logic [249:0] data,
  output logic         pending,
  output logic         read_load,
  output logic [249:0] read_data,
  output logic         done,

  input  logic         clk,
  input  logic         core_reset,
  input  logic         bus_down,
  output logic         coef_command_valid,
  output logic         coef_command_write,
  output logic [5:0]   coef_command_address,
  output logic [249:0] coef_command_data,
  input  logic         coef_command_done,
  input  logic [249:0] coef_command_read_data
);

  // Core states in Gray order, so that the synchronized copy moves one bit at a time. A core
  // reset from CORE_ACKNOWLEDGE moves two, and either reading in between only makes the hclk
  // side wait longer.
  localparam logic [1:0] CORE_IDLE = 2'b00;
  localparam logic [1:0] CORE_BUSY = 2'b01;
  localparam logic [1:0] CORE_ACKNOWLEDGE = 2'b11;
  localparam logic [1:0] CORE_RETURN = 2'b10;

  logic       request;
  logic [1:0] core_state;
  logic [1:0] core_state_sync;

  // HCLK SIDE

  logic bus_reset_q;
  logic waiting;
  logic releasing;
  logic abandoned;
  logic notice;
  logic quiet;
  logic fenced;
  logic fence;

  always_ff @(posedge hclk) begin
    bus_reset_q <= bus_reset;
  end

  // A posted command waits for the core side to be idle, because after a reset of the
  // register block the core may still be finishing an older command. A command whose request
  // falls by notice is posted again, unless the register block's own reset follows and drops it.
  always_ff @(posedge hclk) begin
    if (bus_reset_q) begin
      waiting <= 1'b0;
      request <= 1'b0;
      releasing <= 1'b0;
    end else if (notice) begin
      waiting <= waiting || request || post;
      request <= 1'b0;
    end else if (post) begin
      waiting <= 1'b1;
    end else if (waiting && quiet && core_state_sync == CORE_IDLE) begin
      waiting <= 1'b0;
      request <= 1'b1;
    end else if (request && core_state_sync == CORE_ACKNOWLEDGE) begin
      request <= 1'b0;
      releasing <= 1'b1;
    end else if (releasing && core_state_sync == CORE_IDLE) begin
      releasing <= 1'b0;
    end
  end

  // The held data of a request that fell by notice may still be taken until the core's fence
  // is seen, so COEF_PENDING keeps software from changing it until then.
  always_ff @(posedge hclk) begin
    abandoned <= (notice && request) || (abandoned && !fenced);
  end

  assign pending = waiting || request || releasing || abandoned;
  assign read_load = request && core_state_sync == CORE_ACKNOWLEDGE && !write;
  assign done = releasing && core_state_sync == CORE_IDLE;

  ofe_sync #(
    .WIDTH (2)
  ) u_state_sync (
    .clk (hclk),
    .d   (core_state),
    .q   (core_state_sync)
  );

  // CLK SIDE

  logic core_reset_q;
  logic request_sync;
  logic capture;

  always_ff @(posedge clk) begin
    core_reset_q <= core_reset;
  end

  ofe_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  ofe_bus_fence u_fence (
    .hclk         (hclk),
    .bus_resetting(bus_reset_pending || bus_reset_q),
    .notice       (notice),
    .quiet        (quiet),
    .fenced       (fenced),
    .clk          (clk),
    .bus_down     (bus_down),
    .request_sync (request_sync),
    .fence        (fence)
  );

  assign capture = core_state == CORE_IDLE && request_sync && !fence;

  // A core reset returns to idle with the request still high, so the command is performed
  // again once the core is out of reset.
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (capture) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (coef_command_done) begin
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            core_state <= CORE_RETURN;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      coef_command_write <= write;
      coef_command_address <= address;
      coef_command_data <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && coef_command_done) begin
      read_data <= coef_command_read_data;
    end
  end

  assign coef_command_valid = core_state == CORE_BUSY;

endmodule
