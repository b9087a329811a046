// Top level of the optical flow engine.
`include "ofe_defines.svh"

module ofe #(
  parameter int MULTIPLIERS = `OFE_MULTIPLIERS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,                 // haddr[1:0] is ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,                // not used
  input  logic [3:0]  hprot,                 // not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,               // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  if (MULTIPLIERS != 25 && MULTIPLIERS != 49) begin : g_illegal_multipliers
    ofe_multipliers_must_be_25_or_49 u_illegal_multipliers ();
  end

  assign scan_out = 8'd0;

  // RESETS

  logic core_reset;
  logic bus_reset;
  logic bus_reset_pending;
  logic hresetn_core;
  logic bus_down;                            // hresetn is low, seen on clk

  ofe_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n_async(rst_n),
    .test_mode    (test_mode),
    .reset        (core_reset),
    .reset_pending()
  );

  ofe_reset_sync u_bus_reset_sync (
    .clk          (hclk),
    .reset_n_async(hresetn),
    .test_mode    (test_mode),
    .reset        (bus_reset),
    .reset_pending(bus_reset_pending)
  );

  // The pin is taken directly, so that the core raises its fence on the bridges and stops
  // taking bundles and commands as early as it can see the register block's reset.
  ofe_sync u_bus_down_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (hresetn_core)
  );

  assign bus_down = !hresetn_core && !test_mode;

  // REGISTER BLOCK

  logic         apply;
  logic [15:0]  applied_threshold;
  logic [1:0]   applied_coef_set;
  logic         apply_pending;
  logic         core_ready;
  logic         coef_post;
  logic [5:0]   coef_post_address;
  logic         coef_post_write;
  logic [249:0] coef_post_data;
  logic         coef_pending;
  logic         coef_read_load;
  logic [249:0] coef_read_back;
  logic         coef_done;
  logic         busy;
  logic [1:0]   active_set;
  logic         active_valid;
  logic [3:0]   sets_in_use;
  logic         tile_done;
  logic [2:0]   tiles_dropped;

  ofe_registers u_registers (
    .hclk             (hclk),
    .reset            (bus_reset),
    .reset_pending    (bus_reset_pending),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .hsel             (hsel),
    .haddr            (haddr[11:2]),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .irq              (irq),
    .apply            (apply),
    .applied_threshold(applied_threshold),
    .applied_coef_set (applied_coef_set),
    .apply_pending    (apply_pending),
    .coef_post        (coef_post),
    .coef_address     (coef_post_address),
    .coef_write       (coef_post_write),
    .coef_data        (coef_post_data),
    .coef_pending     (coef_pending),
    .coef_read_load   (coef_read_load),
    .coef_read_data   (coef_read_back),
    .coef_done        (coef_done),
    .core_ready       (core_ready),
    .busy             (busy),
    .active_set       (active_set),
    .active_valid     (active_valid),
    .sets_in_use      (sets_in_use),
    .tile_done        (tile_done),
    .tiles_dropped    (tiles_dropped)
  );

  // CROSSINGS

  logic         config_valid;
  logic [15:0]  config_threshold;
  logic [1:0]   config_coef_set;
  logic         coef_command_valid;
  logic         coef_command_write;
  logic [5:0]   coef_command_address;
  logic [249:0] coef_command_data;
  logic         coef_command_done;
  logic [249:0] coef_command_read_data;
  logic         rx_set_valid;
  logic [1:0]   rx_set;
  logic         warp_set_valid;
  logic [1:0]   warp_set;
  logic         filter_set_valid;
  logic [1:0]   filter_set;
  logic         back_set_valid;
  logic [1:0]   back_set;
  logic         tile_complete;
  logic         tile_dropped;
  logic         output_holding;

  ofe_config_bridge u_config_bridge (
    .hclk             (hclk),
    .bus_reset        (bus_reset),
    .bus_reset_pending(bus_reset_pending),
    .apply            (apply),
    .applied_threshold(applied_threshold),
    .applied_coef_set (applied_coef_set),
    .apply_pending    (apply_pending),
    .core_ready       (core_ready),
    .clk              (clk),
    .core_reset       (core_reset),
    .bus_down         (bus_down),
    .config_valid     (config_valid),
    .config_threshold (config_threshold),
    .config_coef_set  (config_coef_set)
  );

  ofe_coef_bridge u_coef_bridge (
    .hclk                  (hclk),
    .bus_reset             (bus_reset),
    .bus_reset_pending     (bus_reset_pending),
    .post                  (coef_post),
    .address               (coef_post_address),
    .write                 (coef_post_write),
    .data                  (coef_post_data),
    .pending               (coef_pending),
    .read_load             (coef_read_load),
    .read_data             (coef_read_back),
    .done                  (coef_done),
    .clk                   (clk),
    .core_reset            (core_reset),
    .bus_down              (bus_down),
    .coef_command_valid    (coef_command_valid),
    .coef_command_write    (coef_command_write),
    .coef_command_address  (coef_command_address),
    .coef_command_data     (coef_command_data),
    .coef_command_done     (coef_command_done),
    .coef_command_read_data(coef_command_read_data)
  );

  ofe_status_bridge u_status_bridge (
    .clk             (clk),
    .core_reset      (core_reset),
    .bus_down        (bus_down),
    .rx_set_valid    (rx_set_valid),
    .rx_set          (rx_set),
    .warp_set_valid  (warp_set_valid),
    .warp_set        (warp_set),
    .filter_set_valid(filter_set_valid),
    .filter_set      (filter_set),
    .back_set_valid  (back_set_valid),
    .back_set        (back_set),
    .output_holding  (output_holding),
    .tile_complete   (tile_complete),
    .tile_dropped    (tile_dropped),
    .hclk            (hclk),
    .bus_reset       (bus_reset),
    .busy            (busy),
    .active_set      (active_set),
    .active_valid    (active_valid),
    .sets_in_use     (sets_in_use),
    .tile_done       (tile_done),
    .tiles_dropped   (tiles_dropped)
  );

  // STREAM INPUT

  logic             warp_idle;
  logic             back_idle;
  logic [3:0]       bank_write;
  logic [7:0]       bank_write_address;
  logic [63:0]      bank_write_data;
  logic             flow_write;
  logic [7:0]       flow_write_address;
  logic [63:0]      flow_write_data;
  logic             region_write;
  logic [7:0]       region_address;
  logic [63:0]      region_data;
  logic             tile_valid;
  logic             tile_taken;
  logic [5:0]       tile_width;
  logic [5:0]       tile_height;
  logic [5:0]       tile_wox;
  logic [5:0]       tile_woy;
  logic [15:0]      tile_threshold;
  logic [1:0]       tile_coef_set;

  ofe_stream_in u_stream_in (
    .clk             (clk),
    .reset           (core_reset),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .config_valid    (config_valid),
    .config_threshold(config_threshold),
    .config_coef_set (config_coef_set),
    .warp_idle       (warp_idle),
    .back_idle       (back_idle),
    .bank_write      (bank_write),
    .bank_address    (bank_write_address),
    .bank_data       (bank_write_data),
    .flow_write      (flow_write),
    .flow_address    (flow_write_address),
    .flow_data       (flow_write_data),
    .region_write    (region_write),
    .region_address  (region_address),
    .region_data     (region_data),
    .tile_valid      (tile_valid),
    .tile_taken      (tile_taken),
    .tile_width      (tile_width),
    .tile_height     (tile_height),
    .tile_wox        (tile_wox),
    .tile_woy        (tile_woy),
    .tile_threshold  (tile_threshold),
    .tile_coef_set   (tile_coef_set),
    .rx_set_valid    (rx_set_valid),
    .rx_set          (rx_set),
    .tile_dropped    (tile_dropped)
  );

  // WARP

  logic             warp_flow_read;
  logic [7:0]       warp_flow_address;
  logic [63:0]      flow_read_data;
  logic [3:0]       bank_read;
  logic [3:0][7:0]  bank_read_address;
  logic [3:0][63:0] bank_read_data;
  logic             line_write;
  logic [7:0]       line_write_address;
  logic [63:0]      line_write_data;
  logic             warped_valid;
  logic             warped_taken;
  logic [5:0]       warped_width;
  logic [5:0]       warped_height;
  logic [15:0]      warped_threshold;
  logic [1:0]       warped_coef_set;

  ofe_warp u_warp (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .tile_valid       (tile_valid),
    .tile_width       (tile_width),
    .tile_height      (tile_height),
    .tile_wox         (tile_wox),
    .tile_woy         (tile_woy),
    .tile_threshold   (tile_threshold),
    .tile_coef_set    (tile_coef_set),
    .tile_taken       (tile_taken),
    .back_idle        (back_idle),
    .flow_read        (warp_flow_read),
    .flow_address     (warp_flow_address),
    .flow_data        (flow_read_data),
    .bank_read        (bank_read),
    .bank_read_address(bank_read_address),
    .bank_read_data   (bank_read_data),
    .line_write       (line_write),
    .line_address     (line_write_address),
    .line_data        (line_write_data),
    .warped_valid     (warped_valid),
    .warped_taken     (warped_taken),
    .warped_width     (warped_width),
    .warped_height    (warped_height),
    .warped_threshold (warped_threshold),
    .warped_coef_set  (warped_coef_set),
    .warp_idle        (warp_idle),
    .warp_set_valid   (warp_set_valid),
    .warp_set         (warp_set)
  );

  // ARRAY

  logic               line_read;
  logic [7:0]         line_read_address;
  logic [63:0]        line0_data;
  logic [63:0]        line1_data;
  logic               coef_enable;
  logic               coef_write;
  logic [5:0]         coef_address;
  logic [249:0]       coef_write_data;
  logic [249:0]       coef_read_data;
  logic               credit_return;
  logic               response_valid;
  logic signed [24:0] response_even;
  logic signed [24:0] response_odd;
  logic               response_frame;
  logic [2:0]         response_orientation;
  logic [4:0]         response_x;
  logic [4:0]         response_y;
  logic               response_first;
  logic               response_last;
  logic [15:0]        response_threshold;

  ofe_array #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_array (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .warped_valid          (warped_valid),
    .warped_width          (warped_width),
    .warped_height         (warped_height),
    .warped_threshold      (warped_threshold),
    .warped_coef_set       (warped_coef_set),
    .warped_taken          (warped_taken),
    .back_idle             (back_idle),
    .tile_complete         (tile_complete),
    .line_read             (line_read),
    .line_address          (line_read_address),
    .line0_data            (line0_data),
    .line1_data            (line1_data),
    .back_set_valid        (back_set_valid),
    .back_set              (back_set),
    .filter_set_valid      (filter_set_valid),
    .filter_set            (filter_set),
    .coef_enable           (coef_enable),
    .coef_write            (coef_write),
    .coef_address          (coef_address),
    .coef_write_data       (coef_write_data),
    .coef_read_data        (coef_read_data),
    .coef_command_valid    (coef_command_valid),
    .coef_command_write    (coef_command_write),
    .coef_command_address  (coef_command_address),
    .coef_command_data     (coef_command_data),
    .coef_command_done     (coef_command_done),
    .coef_command_read_data(coef_command_read_data),
    .credit_return         (credit_return),
    .response_valid        (response_valid),
    .response_even         (response_even),
    .response_odd          (response_odd),
    .response_frame        (response_frame),
    .response_orientation  (response_orientation),
    .response_x            (response_x),
    .response_y            (response_y),
    .response_first        (response_first),
    .response_last         (response_last),
    .response_threshold    (response_threshold)
  );

  // PHASE

  logic        phase_valid;
  logic [15:0] phase;
  logic [15:0] magnitude;
  logic        phase_frame;
  logic [2:0]  phase_orientation;
  logic [4:0]  phase_x;
  logic [4:0]  phase_y;
  logic        phase_first;
  logic        phase_last;
  logic [15:0] phase_threshold;

  ofe_phase u_phase (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .response_valid      (response_valid),
    .response_even       (response_even),
    .response_odd        (response_odd),
    .response_frame      (response_frame),
    .response_orientation(response_orientation),
    .response_x          (response_x),
    .response_y          (response_y),
    .response_first      (response_first),
    .response_last       (response_last),
    .response_threshold  (response_threshold),
    .phase_valid         (phase_valid),
    .phase               (phase),
    .magnitude           (magnitude),
    .phase_frame         (phase_frame),
    .phase_orientation   (phase_orientation),
    .phase_x             (phase_x),
    .phase_y             (phase_y),
    .phase_first         (phase_first),
    .phase_last          (phase_last),
    .phase_threshold     (phase_threshold)
  );

  // VELOCITY

  logic        velocity_flow_read;
  logic [7:0]  velocity_flow_address;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;

  ofe_velocity u_velocity (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .phase_valid      (phase_valid),
    .phase            (phase),
    .magnitude        (magnitude),
    .phase_frame      (phase_frame),
    .phase_orientation(phase_orientation),
    .phase_x          (phase_x),
    .phase_y          (phase_y),
    .phase_first      (phase_first),
    .phase_last       (phase_last),
    .phase_threshold  (phase_threshold),
    .flow_read        (velocity_flow_read),
    .flow_address     (velocity_flow_address),
    .flow_data        (flow_read_data),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .tile_complete    (tile_complete)
  );

  // STREAM OUTPUT

  ofe_stream_out u_stream_out (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .credit_return(credit_return),
    .holding      (output_holding)
  );

  // LATER-FRAME BANKS

  // Registers start at random values in simulation, and so does the reset for the first few edges, so the checks
  // wait until the reset has been held for four edges.
  logic [2:0] reset_hold = 3'd0;
  logic       reset_seen;
  assign reset_seen = reset_hold == 3'd4;
  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_hold <= core_reset ? reset_hold + 3'd1 : 3'd0;
    end
  end

  logic [3:0][7:0] bank_address;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_address[bank] = bank_write[bank] ? bank_write_address : bank_read_address[bank];

    bank_users : assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
                                  !(bank_write[bank] && bank_read[bank]));
  end

  ofe_sram_256x64 u_bank0 (
    .clk       (clk),
    .enable    (bank_write[0] | bank_read[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(bank_write_data),
    .read_data (bank_read_data[0])
  );

  ofe_sram_256x64 u_bank1 (
    .clk       (clk),
    .enable    (bank_write[1] | bank_read[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(bank_write_data),
    .read_data (bank_read_data[1])
  );

  ofe_sram_256x64 u_bank2 (
    .clk       (clk),
    .enable    (bank_write[2] | bank_read[2]),
    .write     (bank_write[2]),
    .address   (bank_address[2]),
    .write_data(bank_write_data),
    .read_data (bank_read_data[2])
  );

  ofe_sram_256x64 u_bank3 (
    .clk       (clk),
    .enable    (bank_write[3] | bank_read[3]),
    .write     (bank_write[3]),
    .address   (bank_address[3]),
    .write_data(bank_write_data),
    .read_data (bank_read_data[3])
  );

  // FLOW BUFFER

  logic [7:0] flow_address;

  always_comb begin
    if (flow_write) begin
      flow_address = flow_write_address;
    end else if (warp_flow_read) begin
      flow_address = warp_flow_address;
    end else begin
      flow_address = velocity_flow_address;
    end
  end

  ofe_sram_256x64 u_flowbuf (
    .clk       (clk),
    .enable    (flow_write | warp_flow_read | velocity_flow_read),
    .write     (flow_write),
    .address   (flow_address),
    .write_data(flow_write_data),
    .read_data (flow_read_data)
  );

  flow_users : assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
                                !(flow_write && warp_flow_read) && !(flow_write && velocity_flow_read) &&
                                !(warp_flow_read && velocity_flow_read));

  // LINE BUFFERS

  ofe_sram_256x64 u_linebuf0 (
    .clk       (clk),
    .enable    (region_write | line_read),
    .write     (region_write),
    .address   (region_write ? region_address : line_read_address),
    .write_data(region_data),
    .read_data (line0_data)
  );

  ofe_sram_256x64 u_linebuf1 (
    .clk       (clk),
    .enable    (line_write | line_read),
    .write     (line_write),
    .address   (line_write ? line_write_address : line_read_address),
    .write_data(line_write_data),
    .read_data (line1_data)
  );

  line_users : assert property (@(posedge clk) disable iff (core_reset || !reset_seen)
                                !(region_write && line_read) && !(line_write && line_read));

  // COEFFICIENT MEMORY

  ofe_sram_64x256 u_coefbuf (
    .clk       (clk),
    .enable    (coef_enable),
    .write     (coef_write),
    .address   (coef_address),
    .write_data(coef_write_data),
    .read_data (coef_read_data)
  );

endmodule
