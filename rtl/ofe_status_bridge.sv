// Status levels and tile events from the core to the register block.
module ofe_status_bridge (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       bus_down,
  input  logic       rx_set_valid,
  input  logic [1:0] rx_set,
  input  logic       warp_set_valid,
  input  logic [1:0] warp_set,
  input  logic       filter_set_valid,
  input  logic [1:0] filter_set,
  input  logic       back_set_valid,
  input  logic [1:0] back_set,
  input  logic       output_holding,
  input  logic       tile_complete,
  input  logic       tile_dropped,

  input  logic       hclk,
  input  logic       bus_reset,
  output logic       busy,
  output logic [1:0] active_set,
  output logic       active_valid,
  output logic [3:0] sets_in_use,
  output logic       tile_done,
  output logic [2:0] tiles_dropped
);

  // CLK SIDE

  logic       core_reset_q;
  logic [7:0] levels;
  logic [3:0] core_sets;
  logic       done_toggle;
  logic [2:0] dropped_gray;
  logic [2:0] dropped_binary;
  logic [2:0] dropped_next;

  always_ff @(posedge clk) begin
    core_reset_q <= core_reset;
  end

  always_comb begin
    for (int set = 0; set < 4; set++) begin
      core_sets[set] = (rx_set_valid && rx_set == 2'(set)) ||
                       (warp_set_valid && warp_set == 2'(set)) ||
                       (filter_set_valid && filter_set == 2'(set));
    end
  end

  // ACTIVE FIELD
  // ACTIVE_VALID and ACTIVE_SET cross as one field, so its bits change in steps at least two clk
  // cycles apart, more than the 1 ns bound on the crossing's skew. The set changes only while the
  // shown valid bit is 0, and that bit rises only on a settled set, so an hclk sample with the valid
  // bit at 1 always holds a set that the back end had. The hclk side shows the set only with it.
  logic       shown_valid;
  logic [1:0] shown_set;
  logic       settled;                       // the field did not change on the last edge

  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      shown_valid <= 1'b0;
      if (shown_valid) begin
        settled <= 1'b0;
      end else if (settled) begin
        shown_set <= 2'd0;                   // so that a simulation starts from a known set
        settled <= shown_set == 2'd0;
      end else begin
        settled <= 1'b1;
      end
    end else if (shown_valid && !(back_set_valid && back_set == shown_set)) begin
      shown_valid <= 1'b0;
      settled <= 1'b0;
    end else if (!shown_valid && back_set_valid && settled) begin
      if (back_set != shown_set) begin
        shown_set <= back_set;
      end else begin
        shown_valid <= 1'b1;
      end
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // Levels are registered here so that each synchronizer samples a flip-flop.
  always_ff @(posedge clk) begin
    levels <= {core_sets, shown_valid, shown_set,
               rx_set_valid || warp_set_valid || back_set_valid || output_holding};
  end

  // The event counters are cleared only while both sides are in reset. A reset of one
  // side alone must not move them, because the hclk side would count the jump.
  assign dropped_binary = {dropped_gray[2], ^dropped_gray[2:1], ^dropped_gray};
  assign dropped_next = dropped_binary + 3'd1;

  always_ff @(posedge clk) begin
    if (core_reset_q && bus_down) begin
      done_toggle <= 1'b0;
      dropped_gray <= 3'd0;
    end else if (!core_reset_q) begin
      if (tile_complete) begin
        done_toggle <= !done_toggle;
      end
      if (tile_dropped) begin
        dropped_gray <= dropped_next ^ (dropped_next >> 1);
      end
    end
  end

  // HCLK SIDE

  logic       bus_reset_q;
  logic [7:0] levels_sync;
  logic       done_sync;
  logic       done_seen;
  logic [2:0] dropped_sync;
  logic [2:0] dropped_sync_binary;
  logic [2:0] dropped_seen;

  always_ff @(posedge hclk) begin
    bus_reset_q <= bus_reset;
  end

  ofe_sync #(
    .WIDTH (8)
  ) u_level_sync (
    .clk (hclk),
    .d   (levels),
    .q   (levels_sync)
  );

  assign {sets_in_use, active_valid} = levels_sync[7:3];
  assign active_set = active_valid ? levels_sync[2:1] : 2'd0;
  assign busy = levels_sync[0];

  // Drops can come on consecutive clk cycles, faster than hclk samples, so they cross
  // as a Gray count rather than a toggle.
  ofe_sync #(
    .WIDTH (4)
  ) u_event_sync (
    .clk (hclk),
    .d   ({dropped_gray, done_toggle}),
    .q   ({dropped_sync, done_sync})
  );

  assign dropped_sync_binary = {dropped_sync[2], ^dropped_sync[2:1], ^dropped_sync};

  // The seen copies follow through reset, so events during the reset are not counted.
  always_ff @(posedge hclk) begin
    done_seen <= done_sync;
    dropped_seen <= dropped_sync_binary;
  end

  assign tile_done = !bus_reset_q && done_sync != done_seen;
  assign tiles_dropped = bus_reset_q ? 3'd0 : dropped_sync_binary - dropped_seen;

endmodule
