module ofe_tb;
  import ofe_tb_bus_pkg::*;

  localparam logic [31:0] MAGIC = 32'h0FE0_CA5E;
  localparam int FLAG_BAD = 1;
  localparam int FLAG_APPLY = 4;
  localparam int FLAG_WAITING = 32;
  localparam int FLOW_OFFSET = 969;
  localparam int REGION_OFFSET = 1169;
  localparam int FIFO_DEPTH = 16;
  localparam int MAXIMUM_FAILURES = 8;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int RUN_CYCLES = 2000000;

  // CLOCKS AND RESETS
  real  clk_period = 1.0;   // ns, from +period_ns
  real  hclk_period = 2.5;  // ns
  logic clocks_running = 1'b1;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // A clock that is stopped halts after its next falling edge, and both restart together
  // as at time 0, so that a run can change the clock periods between tiles.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever begin
      #(clk_period * 0.5ns) clk = ~clk;
      if (!clk && !clocks_running)
        wait (clocks_running);
    end
  end

  // hclk is offset from clk, so the edges of the two clocks drift against each other
  // instead of lining up
  initial begin
    #(0.31ns);
    forever begin
      #(hclk_period * 0.5ns) hclk = ~hclk;
      if (!hclk && !clocks_running) begin
        wait (clocks_running);
        #(0.31ns);
      end
    end
  end

  // DEVICE UNDER TEST
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

  ofe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // RUN SELECTION AND VECTORS
  string       test_name = "";
  logic [31:0] seed = 32'd1;
  logic [31:0] meta [0:519];
  logic [249:0] coefficients [0:63];
  logic [249:0] words [0:3];
  int          segments = 0;
  int          output_total = 0;

  function automatic int first_beat(int segment);
    return meta[8 + 8 * segment];
  endfunction

  function automatic int segment_beats(int segment);
    return meta[9 + 8 * segment];
  endfunction

  function automatic int first_output(int segment);
    return meta[10 + 8 * segment];
  endfunction

  function automatic int output_count(int segment);
    return meta[11 + 8 * segment];
  endfunction

  function automatic logic [31:0] segment_config(int segment);
    return meta[12 + 8 * segment];
  endfunction

  function automatic int segment_flags(int segment);
    return meta[13 + 8 * segment];
  endfunction

  function automatic int input_segment(int beat);
    for (int segment = 0; segment < segments; segment++)
      if (beat >= first_beat(segment) && beat < first_beat(segment) + segment_beats(segment))
        return segment;
    return -1;
  endfunction

  function automatic int output_segment(int beat);
    for (int segment = 0; segment < segments; segment++)
      if (beat >= first_output(segment) && beat < first_output(segment) + output_count(segment))
        return segment;
    return -1;
  endfunction

  // STREAMS
  logic [63:0] source_tdata;
  logic        source_tvalid;
  logic        source_tlast;
  logic        source_tuser;
  logic        sink_tready;
  logic        wiggle = 1'b0;
  int          release_count = 0;
  int          jump_segment = 0;
  int          jump_count = 0;
  int          gap_percent = 0;
  int          stall_percent = 0;
  int          throttle_percent = 60;
  logic        hold_check = 1'b1;
  logic        sink_blocked = 1'b0;
  int          last_hold = 0;
  logic        armed = 1'b0;
  int          source_position;
  int          source_accepted;
  int          source_segment;
  int          source_offset;
  int          sink_position;
  int          sink_failures;

  // inputs are inverted for a moment in mid-cycle by the wiggle check
  assign s_axis_tdata = source_tdata ^ {64{wiggle}};
  assign s_axis_tvalid = source_tvalid ^ wiggle;
  assign s_axis_tlast = source_tlast ^ wiggle;
  assign s_axis_tuser = source_tuser ^ wiggle;
  assign m_axis_tready = sink_tready ^ wiggle;

  ofe_tb_source u_source (
    .clk              (clk),
    .tdata            (source_tdata),
    .tvalid           (source_tvalid),
    .tlast            (source_tlast),
    .tuser            (source_tuser),
    .tready           (s_axis_tready),
    .release_count    (release_count),
    .jump_segment     (jump_segment),
    .jump_count       (jump_count),
    .gap_percent      (gap_percent),
    .throttle_percent (throttle_percent),
    .seed             (seed),
    .position         (source_position),
    .accepted         (source_accepted),
    .last_segment     (source_segment),
    .last_offset      (source_offset)
  );

  ofe_tb_sink u_sink (
    .clk           (clk),
    .tdata         (m_axis_tdata),
    .tvalid        (m_axis_tvalid),
    .tlast         (m_axis_tlast),
    .tuser         (m_axis_tuser),
    .tready        (sink_tready),
    .armed         (armed),
    .jump_segment  (jump_segment),
    .jump_count    (jump_count),
    .hold_check    (hold_check),
    .stall_percent (stall_percent),
    .blocked       (sink_blocked),
    .last_hold     (last_hold),
    .seed          (seed),
    .position      (sink_position),
    .failures      (sink_failures)
  );

  // FAILURES AND END OF RUN
  int failures = 0;

  task automatic stop_run();
    if (failures + sink_failures + sweep_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL run=%s: %0d failures", test_name, failures + sink_failures + sweep_failures);
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL run=%s at %0t: %s", test_name, $time, message);
  endfunction

  // A sweep prints its first few failures and ends with one failure that counts them, so
  // that a broken case does not stop the run before the other sweeps have run.
  int sweep_failures = 0;
  int sweep_cases = 0;
  int failed_cases = 0;
  int failed_case = 0;  // the case that failed last

  function automatic void sweep_fail(string message);
    sweep_failures++;
    if (failed_case != sweep_cases)
      failed_cases++;
    failed_case = sweep_cases;
    if (sweep_failures <= 4)
      $display("BENCH FAIL run=%s at %0t: %s", test_name, $time, message);
  endfunction

  function automatic void end_sweep(string what);
    if (sweep_failures > 0) begin
      failures++;
      $display("BENCH FAIL run=%s at %0t: %s: %0d of %0d cases failed, %0d failed checks", test_name, $time,
               what, failed_cases, sweep_cases, sweep_failures);
    end else begin
      $display("%s: %0d cases passed", what, sweep_cases);
    end
    sweep_failures = 0;
    sweep_cases = 0;
    failed_cases = 0;
    failed_case = 0;
  endfunction

  always @(posedge clk)
    if (failures + sink_failures >= MAXIMUM_FAILURES)
      stop_run();

  // WATCHDOG
  int      watchdog = 0;
  int      run_cycles = 0;
  int      transfers = 0;
  longint  progress = 0;
  longint  progress_seen = -1;

  always @(posedge clk) begin
    progress = longint'(source_accepted) + longint'(sink_position) + longint'(transfers) + longint'(jump_count);
    run_cycles++;
    if (progress != progress_seen) begin
      progress_seen = progress;
      watchdog = 0;
    end else begin
      watchdog++;
    end
    if (watchdog == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no beat and no bus transfer for %0d clk cycles (input beat %0d, output beat %0d)",
                     WATCHDOG_CYCLES, source_position, sink_position));
      stop_run();
    end
    if (run_cycles == RUN_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d clk cycles", RUN_CYCLES));
      stop_run();
    end
  end

  // STREAM RULES
  // A tile's first output beat comes after its last input beat, and a tile's flow
  // section starts only when no more than a FIFO's worth of the previous tile is left.
  int     source_previous = 0;
  int     accepted_previous = 0;
  int     sink_previous = 0;
  realtime tile_end [0:63];

  // a jump of the sink after a core reset or between clock pairs is not a beat
  always @(posedge clk) begin
    if (sink_position == sink_previous + 1 && sink_previous < output_total) begin
      int segment;
      segment = output_segment(sink_previous);
      if (segment >= 0 && sink_previous == first_output(segment)
          && source_previous < first_beat(segment) + segment_beats(segment))
        fail($sformatf("segment %0d: first output beat before its last input beat was accepted", segment));
      if (segment >= 0 && sink_position == first_output(segment) + output_count(segment))
        tile_end[segment] = $realtime;
    end
    if (source_accepted != accepted_previous && source_offset == FLOW_OFFSET
        && (segment_flags(source_segment) & FLAG_BAD) == 0) begin
      int previous;
      previous = output_segment(sink_position);
      if (previous >= 0 && previous < source_segment
          && sink_position - first_output(previous) < output_count(previous) - FIFO_DEPTH)
        fail($sformatf("segment %0d: flow section started while segment %0d had %0d of %0d beats left",
                       source_segment, previous,
                       output_count(previous) - (sink_position - first_output(previous)), output_count(previous)));
    end
    source_previous = source_position;
    accepted_previous = source_accepted;
    sink_previous = sink_position;
  end

  // INPUT READY
  // With no gaps from the source, tready may be 0 only at a descriptor, at the first flow
  // beat and at the first region beat. The beat after one of those may wait one cycle more,
  // because the latency of tready is not fixed.
  logic ready_check = 1'b0;
  logic ready_grace = 1'b0;

  always @(posedge clk) begin
    int beat;
    int segment;
    int offset;
    logic waited;
    if (ready_check && s_axis_tvalid) begin
      beat = s_axis_tready ? source_position - 1 : source_position;
      segment = input_segment(beat);
      offset = segment >= 0 ? beat - first_beat(segment) : -1;
      waited = offset == 0 || offset == FLOW_OFFSET || offset == REGION_OFFSET;
      if (!s_axis_tready && !waited && !ready_grace)
        fail($sformatf("s_axis_tready is 0 at beat %0d of segment %0d, which has no wait", offset, segment));
      ready_grace = s_axis_tready && waited;
    end else begin
      ready_grace = 1'b0;
    end
  end

  // CORE RESET
  // Each port is 0 by the fourth clk edge after rst_n falls, and once it reads 0 from the
  // third edge on it stays 0: s_axis_tready until the third edge after rst_n rises, and
  // m_axis_tvalid until a whole tile has been accepted after the reset. A pulse that only
  // one edge samples is a reset too.
  int   core_fall_edges = 0;      // edges since rst_n was sampled low
  int   core_rise_edges = 0;      // edges since rst_n was sampled high again
  int   reset_accepted = 0;
  logic core_low = 1'b1;          // rst_n as the last edge sampled it
  logic ready_fell = 1'b0;
  logic valid_fell = 1'b0;
  logic output_closed = 1'b0;     // no tile received since the reset

  always @(posedge clk) begin
    core_low = !rst_n;
    if (!rst_n) begin
      if (core_fall_edges == 0 || core_rise_edges > 0) begin
        core_fall_edges = 0;
        ready_fell = 1'b0;
        valid_fell = 1'b0;
        output_closed = 1'b1;
      end
      core_fall_edges++;
      core_rise_edges = 0;
    end else begin
      if (core_rise_edges < 1000)
        core_rise_edges++;
      if (core_fall_edges > 0 && core_fall_edges < 1000)
        core_fall_edges++;
    end

    // beats accepted once tready has fallen belong to tiles sent after the reset
    if (output_closed && ready_fell && source_accepted != reset_accepted && source_segment >= 0
        && source_offset == segment_beats(source_segment) - 1
        && (segment_flags(source_segment) & FLAG_BAD) == 0)
      output_closed = 1'b0;
    reset_accepted = source_accepted;
  end

  always @(negedge clk) begin
    if (core_fall_edges >= 3 && (core_low || core_rise_edges <= 3)) begin
      if (!s_axis_tready)
        ready_fell = 1'b1;
      else if (ready_fell || core_fall_edges >= 4)
        fail($sformatf("core reset: s_axis_tready is 1 at clk edge %0d after rst_n fell, edge %0d after it rose",
                       core_fall_edges, core_rise_edges));
    end
    if (core_fall_edges >= 3 && output_closed) begin
      if (!m_axis_tvalid)
        valid_fell = 1'b1;
      else if (valid_fell || core_fall_edges >= 4)
        fail($sformatf("core reset: m_axis_tvalid is 1 at clk edge %0d after rst_n fell, before a tile was received",
                       core_fall_edges));
    end
  end

  // tready and tvalid of the engine must not follow inputs within a cycle
  logic wiggle_check = 1'b0;

  initial begin
    logic [1:0] settled;
    logic [1:0] during;
    forever begin
      @(negedge clk);
      if (wiggle_check && rst_n) begin
        #(clk_period * 0.125ns);
        settled = {s_axis_tready, m_axis_tvalid};
        wiggle = 1'b1;
        #(clk_period * 0.125ns);
        during = {s_axis_tready, m_axis_tvalid};
        wiggle = 1'b0;
        if (during != settled)
          fail($sformatf("s_axis_tready, m_axis_tvalid went %b to %b when the inputs changed in mid-cycle",
                         settled, during));
      end
    end
  end

  // AHB-LITE MASTER
  // Transfers are driven on the falling edge of hclk and the response is read a little
  // after it, because hreadyout may follow hwdata within the data phase.
  logic [31:0] bus_noise = 32'h2545_F491;
  logic        data_phase = 1'b0;  // a selected transfer is in its data phase, as the slave sees it
  int          bus_fall_edges = 0;
  int          bus_rise_edges = 0;

  function automatic logic [31:0] noise();
    bus_noise ^= bus_noise << 13;
    bus_noise ^= bus_noise >> 17;
    bus_noise ^= bus_noise << 5;
    return bus_noise;
  endfunction

  task automatic address_phase(input logic write, input logic [11:0] address, input logic select);
    logic [31:0] random;
    random = noise();
    hsel = select;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    hburst = random[2:0];
    hprot = random[7:4];
  endtask

  task automatic idle_address();
    logic [31:0] random;
    random = noise();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = random[11:0];
    hwrite = random[12];
  endtask

  // from the falling edge that starts a data phase to the one before its last rising edge
  task automatic finish_data_phase(output logic [31:0] rdata, output logic error, output int waits);
    logic first_error;
    first_error = 1'b0;
    waits = 0;
    #(hclk_period * 0.1ns);
    while (!hreadyout) begin
      if (hresp)
        first_error = 1'b1;
      else if (first_error)
        fail("ERROR response: hresp fell while hreadyout was 0");
      waits++;
      if (waits == 200) begin
        fail("AHB: hreadyout held at 0 for 200 cycles");
        break;
      end
      @(negedge hclk);
      #(hclk_period * 0.1ns);
    end
    rdata = hrdata;
    error = hresp;
    if (hresp && !first_error)
      fail("ERROR response without its first cycle (hreadyout 0, hresp 1)");
    if (!hresp && first_error)
      fail("ERROR response ended with OKAY");
    transfers++;
  endtask

  ofe_tb_bus_script bus = new();
  logic             bus_busy = 1'b0;

  // A write to CONTROL while APPLY_PENDING is 1, or to COEF_CMD while a set is in use, has one
  // wait state. The bench does not track those conditions to the cycle, so it allows one there.
  function automatic int allowed_waits(input logic write, input logic [11:0] address);
    if (write && (address == CONTROL || address == COEF_CMD))
      return 1;
    return 0;
  endfunction

  task automatic transfer(input int kind, input logic [11:0] address, input logic [31:0] data,
                          input logic [31:0] mask, input int limit, input string text);
    logic        write;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    int          cycles;
    logic        done;
    write = kind == WRITE || kind == WRITE_ERROR || kind == UNSELECTED;
    cycles = 0;
    done = 1'b0;
    while (!done) begin
      @(negedge hclk);
      while (!hreadyout)
        @(negedge hclk);
      address_phase(write, address, kind != UNSELECTED);
      @(negedge hclk);
      idle_address();
      hwdata = write ? data : noise();
      finish_data_phase(rdata, error, waits);
      cycles += 2 + waits;
      done = 1'b1;
      if (kind == WRITE_ERROR) begin
        if (!error)
          fail($sformatf("write of %h to %h (%s): OKAY, expected ERROR", data, address, text));
      end else if (kind != UNSELECTED && (error || waits > allowed_waits(write, address))) begin
        fail($sformatf("%s %h: response %0d after %0d wait states, expected OKAY after at most %0d",
                       write ? "write to" : "read of", address, error, waits, allowed_waits(write, address)));
      end else if (kind == READ && (rdata & mask) != (data & mask)) begin
        fail($sformatf("%s: read %h from %h, expected %h under mask %h", text, rdata, address, data, mask));
      end else if (kind == POLL && (rdata & mask) != data) begin
        done = cycles >= limit;
        if (done)
          fail($sformatf("%s: %h still reads %h after %0d hclk cycles", text, address, rdata, limit));
      end
    end
  endtask

  initial begin
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          limit;
    string       text;
    forever begin
      @(negedge hclk);
      while (bus.pending() != 0) begin
        bus_busy = 1'b1;
        kind = bus.kind.pop_front();
        address = bus.address.pop_front();
        data = bus.data.pop_front();
        mask = bus.mask.pop_front();
        limit = bus.limit.pop_front();
        text = bus.text.pop_front();
        if (kind == IDLE) begin
          repeat (limit)
            @(negedge hclk);
        end else if (kind == IRQ) begin
          @(negedge hclk);
          if (irq !== data[0])
            fail($sformatf("irq is %b, expected %b (%s)", irq, data[0], text));
        end else begin
          transfer(kind, address, data, mask, limit, text);
        end
      end
      bus_busy = 1'b0;
    end
  end

  function automatic void load_set(input int set);
    for (int index = 16 * set; index < 16 * set + 16; index++)
      bus.write_word(index, coefficients[index]);
  endfunction

  task automatic bus_run();
    while (bus.pending() != 0 || bus_busy)
      @(negedge hclk);
  endtask

  // monitors of the AHB side
  always @(posedge hclk) begin
    if (!hresetn)
      data_phase <= 1'b0;
    else if (hready)
      data_phase <= hsel && htrans[1];
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      bus_fall_edges++;
      bus_rise_edges = 0;
    end else begin
      bus_fall_edges = 0;
      if (bus_rise_edges < 1000)
        bus_rise_edges++;
    end
  end

  always @(negedge hclk) begin
    if (!hresetn && bus_fall_edges >= 6 && !hreadyout)
      fail("hreadyout is 0 while hresetn is low");
    if (!hresetn && bus_fall_edges >= 6 && irq)
      fail("irq is 1 while hresetn is low");
    if (hresetn && bus_rise_edges >= 1 && !data_phase && (!hreadyout || hresp))
      fail($sformatf("AHB: hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
  end

  // STREAM SEQUENCES
  task automatic wait_hclk(input int cycles);
    repeat (cycles)
      @(negedge hclk);
  endtask

  task automatic wait_accepted(input int segment);
    while (source_position <= first_beat(segment))
      @(negedge clk);
  endtask

  task automatic wait_outputs(input int segment, input int beats);
    while (sink_position < first_output(segment) + beats)
      @(negedge clk);
  endtask

  task automatic wait_all_outputs();
    while (sink_position < output_total)
      @(negedge clk);
  endtask

  function automatic void jump(input int segment);
    jump_segment = segment;
    jump_count++;
  endfunction

  // power-on reset of both domains, then the bundle that the register block sends
  task automatic startup();
    wait_hclk(12);
    armed = 1'b1;
    hresetn = 1'b1;
    #(clk_period * 0.37ns);
    rst_n = 1'b1;
    wait_hclk(8);
    bus.wait_ready();
  endtask

  function automatic void load_sets_in_use();
    logic [3:0] used;
    used = '0;
    for (int segment = 0; segment < segments; segment++)
      if ((segment_flags(segment) & FLAG_BAD) == 0)
        used[segment_config(segment)[17:16]] = 1'b1;
    for (int set = 0; set < 4; set++)
      if (used[set])
        load_set(set);
  endfunction

  // A WAITING segment's bundle is sent once the previous segment is in, while its own
  // descriptor waits for the warp. The warp needs far longer than the bus, so the
  // descriptor is accepted well after the bundle has arrived.
  task automatic run_segments(input int first, input int last);
    for (int segment = first; segment <= last; segment++) begin
      if ((segment_flags(segment) & FLAG_APPLY) != 0 && segment > 0) begin
        wait_accepted(segment - 1);
        bus.apply(segment_config(segment));
        bus_run();
      end
      if ((segment_flags(segment) & FLAG_WAITING) != 0 && segment > 0) begin
        release_count = segment + 1;
        while (source_position < first_beat(segment))
          @(negedge clk);
        bus.apply(segment_config(segment));
        bus_run();
        if (source_position > first_beat(segment))
          fail($sformatf("segment %0d: descriptor accepted before its bundle had arrived", segment));
      end
      release_count = segment + 1;
    end
  endtask

  task automatic final_checks(input int dropped, input int completed, input logic [31:0] events);
    bus_run();
    repeat (300)
      @(negedge clk);
    if (sink_position != output_total)
      fail($sformatf("%0d of %0d output beats arrived", sink_position, output_total));
    if (m_axis_tvalid)
      fail("m_axis_tvalid is 1 after the last expected beat");
    bus.expect_register(TILE_COUNT, {16'(dropped), 16'(completed)}, 32'hFFFF_FFFF, "TILE_COUNT at the end");
    bus.expect_register(IRQ_STATUS, events, 32'h7, "IRQ_STATUS at the end");
    bus.status_is(CORE_READY, STATUS_MASK, "at the end");
    bus_run();
  endtask

  // RUNS
  task automatic plain_setup();
    startup();
    load_sets_in_use();
    bus.apply(segment_config(0));
    bus_run();
  endtask

  task automatic plain_body();
    run_segments(0, segments - 1);
    wait_all_outputs();
    final_checks(meta[4], meta[5], TILE_DONE | COEF_DONE | (meta[4] != 0 ? DROPPED : 0));
  endtask

  task automatic workload();
    real pixels;
    real nanoseconds;
    ready_check = 1'b1;
    plain_setup();
    plain_body();
    pixels = 0.0;
    for (int segment = 1; segment < segments; segment++)
      pixels += real'(output_count(segment));
    nanoseconds = (tile_end[segments - 1] - tile_end[0]) / 1ns;
    $display("FIGURE mpixel_per_s %.2f", 1000.0 * pixels / nanoseconds);
    $display("FIGURE steady_start_ns %.1f", tile_end[0] / 1ns);
    $display("FIGURE steady_end_ns %.1f", tile_end[segments - 1] / 1ns);
  endtask

  task automatic stalls();
    gap_percent = 10 + int'((seed * 37) % 50);
    stall_percent = 15 + int'((seed * 53) % 60);
    wiggle_check = 1'b1;
    plain_setup();
    plain_body();
  endtask

  task automatic malformed();
    plain_setup();
    bus.write(IRQ_ENABLE, DROPPED);
    plain_body();
    bus.irq_is(1'b1, "DROPPED enabled");
    bus.write(IRQ_STATUS, DROPPED);
    bus.expect_register(IRQ_STATUS, TILE_DONE | COEF_DONE, 32'h7, "IRQ_STATUS after clearing DROPPED");
    bus.irq_is(1'b0, "DROPPED cleared");
    bus_run();
  endtask

  // Segment 0 is in its back end and segment 1 in reception when rst_n falls. The
  // streams restart at segment 2, whose descriptor waits across the release. Segments 4
  // and 5 then take a reset pulse that one clk edge samples.
  task automatic core_reset();
    logic [31:0] bundle;
    bundle = segment_config(0);
    plain_setup();
    bus.write(IRQ_ENABLE, TILE_DONE);
    bus_run();
    release_count = 2;
    wait_outputs(0, 40);
    #(clk_period * 0.29ns);
    hold_check = 1'b0;
    rst_n = 1'b0;

    repeat (6)
      @(negedge clk);
    jump(2);
    release_count = 4;
    bus.idle(12);
    bus.status_is(0, CORE_READY | BUSY | ACTIVE_VALID | SETS_IN_USE, "during a core reset");
    bus.expect_register(CONFIG, bundle, CONFIG_MASK, "CONFIG kept through a core reset");
    bus.expect_register(IRQ_ENABLE, TILE_DONE, 32'h7, "IRQ_ENABLE kept through a core reset");

    // a write command posted during the reset stays pending until the core is out
    bus.put_word(words[0]);
    bus.write(COEF_CMD, 32'h100 | meta[6]);
    bus.idle(40);
    bus.status_is(COEF_PENDING, COEF_PENDING, "with a coefficient command held by a core reset");
    bus_run();

    #(clk_period * 0.41ns);
    rst_n = 1'b1;
    while (core_rise_edges <= 3)
      @(negedge clk);
    hold_check = 1'b1;
    bus.wait_coefficients();
    bus_run();
    wait_outputs(3, output_count(3));
    bus.expect_word(meta[6], words[0]);
    bus_run();

    // credits run out at a row end of segment 4 while the sink holds tready low
    sink_blocked = 1'b1;
    release_count = segments;
    while (!m_axis_tvalid)
      @(negedge clk);
    repeat (500)
      @(negedge clk);
    sink_blocked = 1'b0;
    wait_outputs(4, 24);

    // A reset pulse that one clk edge samples, while the FIFO holds beats and pixels are
    // in the solve. The streams restart at segment 5.
    sink_blocked = 1'b1;
    repeat (40)
      @(negedge clk);
    hold_check = 1'b0;
    #(clk_period * 0.29ns);
    rst_n = 1'b0;
    #(clk_period * 0.5ns);
    rst_n = 1'b1;
    repeat (8)
      @(negedge clk);
    jump(5);
    sink_blocked = 1'b0;
    @(negedge clk);
    hold_check = 1'b1;
    wait_all_outputs();
    final_checks(0, 3, TILE_DONE | COEF_DONE);
  endtask

  // a transfer driven by hand around a bus reset; it must be held at least one cycle
  task automatic held_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    address_phase(write, address, 1'b1);
    @(negedge hclk);
    idle_address();
    hwdata = data;
    finish_data_phase(rdata, error, waits);
    if (error || waits == 0 || (!write && rdata != expected))
      fail($sformatf("%s: response %0d after %0d wait states (read data %h), expected OKAY after at least one wait state%s",
                     what, error, waits, rdata, write ? "" : $sformatf(" and %h", expected)));
  endtask

  task automatic bus_reset();
    logic [31:0]  first_write;
    logic [249:0] kept;
    first_write = 32'h0002_0077;
    plain_setup();
    bus.write(IRQ_ENABLE, 32'h7);
    bus.irq_is(1'b1, "COEF_DONE enabled");
    bus_run();
    release_count = 1;
    wait_outputs(0, 30);

    // COEF_DATA has no reset value and keeps its word over hresetn
    kept = coefficients[5] ^ {25{10'h2D3}};
    bus.put_word(kept);
    bus_run();

    // hresetn falls in the data phase of a write
    @(negedge hclk);
    address_phase(1'b1, CONFIG, 1'b1);
    @(negedge hclk);
    idle_address();
    hwdata = 32'h0003_1234;
    #(hclk_period * 0.3ns);
    hresetn = 1'b0;
    wait_hclk(10);

    // release with a write in the same cycle: held, then performed
    hresetn = 1'b1;
    held_transfer(1'b1, CONFIG, first_write, 0, "write in the first cycle after hresetn");
    bus.expect_register(CONFIG, first_write, CONFIG_MASK, "CONFIG written in the first cycle after hresetn");
    bus.expect_register(IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after hresetn");
    bus.expect_register(IRQ_STATUS, 0, 32'h7, "IRQ_STATUS after hresetn");
    bus.expect_register(COEF_DATA, 32'(kept), 32'hFFFF_FFFF, "COEF_DATA0 after hresetn");
    bus.expect_register(COEF_DATA + 12'h1C, 32'(kept >> 224), 32'hFFFF_FFFF, "COEF_DATA7 after hresetn");
    bus.expect_register(TILE_COUNT, 0, 32'hFFFF_FFFF, "TILE_COUNT after hresetn");
    bus.irq_is(1'b0, "after hresetn");
    bus_run();

    // segment 0 ends with its own bundle, segment 1 takes the default one
    wait_outputs(0, output_count(0));
    bus.idle(40);
    bus.wait_ready();
    bus_run();
    release_count = 2;
    wait_outputs(1, output_count(1));
    bus.idle(20);
    bus.expect_register(TILE_COUNT, 32'h0000_0002, 32'hFFFF_FFFF, "TILE_COUNT after the first hresetn");
    bus.expect_register(IRQ_STATUS, TILE_DONE, 32'h7, "IRQ_STATUS after the first hresetn");

    // segment 2 passes wholly while hresetn is low: its own bundle, no event counted
    bus.apply(segment_config(2));
    bus_run();
    #(hclk_period * 0.45ns);
    hresetn = 1'b0;
    release_count = 3;
    wait_outputs(2, output_count(2));
    repeat (100)
      @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge hclk);
    held_transfer(1'b0, TILE_COUNT, 0, 0, "TILE_COUNT read in the second cycle after hresetn");
    bus.expect_register(IRQ_STATUS, 0, 32'h7, "IRQ_STATUS after a tile ended during hresetn");
    bus.idle(40);
    bus.wait_ready();
    bus_run();
    release_count = 4;
    wait_outputs(3, output_count(3));
    bus.idle(20);
    bus.expect_register(TILE_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "TILE_COUNT after the second hresetn");

    // both resets: the core waits for the default bundle
    bus.apply(segment_config(2));
    bus_run();
    #(hclk_period * 0.2ns);
    hresetn = 1'b0;
    #(clk_period * 2.3ns);
    rst_n = 1'b0;
    repeat (6)
      @(negedge clk);
    release_count = 5;
    wait_hclk(12);
    hresetn = 1'b1;
    #(clk_period * 5.6ns);
    rst_n = 1'b1;
    wait_all_outputs();
    final_checks(0, 1, TILE_DONE);
    register_block_resets();
  endtask

  // REGISTER-BLOCK RESET SWEEPS
  // These drive the bus by hand and must run while the bus script is idle.
  logic [249:0] stored [0:63];    // the coefficient memory's words as the sweeps wrote them
  logic [31:0]  sweep_state = 32'h1;

  function automatic logic [31:0] sweep_random();
    sweep_state ^= sweep_state << 13;
    sweep_state ^= sweep_state >> 17;
    sweep_state ^= sweep_state << 5;
    return sweep_state;
  endfunction

  function automatic logic [249:0] random_word();
    logic [255:0] word;
    for (int index = 0; index < 8; index++)
      word[32 * index +: 32] = sweep_random() | 32'h0000_0100;
    return word[249:0];
  endfunction

  task automatic hand_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] rdata, output logic error, output int waits);
    @(negedge hclk);
    address_phase(write, address, 1'b1);
    @(negedge hclk);
    idle_address();
    hwdata = write ? data : noise();
    finish_data_phase(rdata, error, waits);
  endtask

  task automatic hand_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    hand_transfer(1'b1, address, data, rdata, error, waits);
    if (error)
      sweep_fail($sformatf("%s: write of %h to %h got ERROR", what, data, address));
  endtask

  task automatic hand_read(input logic [11:0] address, output logic [31:0] rdata, input string what);
    logic error;
    int   waits;
    hand_transfer(1'b0, address, 0, rdata, error, waits);
    if (error)
      sweep_fail($sformatf("%s: read of %h got ERROR", what, address));
  endtask

  task automatic hand_poll(input logic [31:0] bits, input logic [31:0] value, input int limit,
                           input string what);
    logic [31:0] rdata;
    int          cycles;
    cycles = 0;
    rdata = ~value;
    while ((rdata & bits) != value && cycles < limit) begin
      hand_read(STATUS, rdata, what);
      cycles += 2;
    end
    if ((rdata & bits) != value)
      sweep_fail($sformatf("%s: STATUS still reads %h after %0d hclk cycles", what, rdata, limit));
  endtask

  task automatic hand_put_word(input logic [249:0] word, input string what);
    for (int index = 0; index < 8; index++)
      hand_write(COEF_DATA + 12'(4 * index), 32'(word >> (32 * index)), what);
  endtask

  task automatic hand_get_word(output logic [249:0] word, input string what);
    logic [255:0] value;
    for (int index = 0; index < 8; index++)
      hand_read(COEF_DATA + 12'(4 * index), value[32 * index +: 32], what);
    if (value[255:250] != 0)
      sweep_fail($sformatf("%s: bits 31:26 of COEF_DATA7 read %b", what, value[255:250]));
    word = value[249:0];
  endtask

  task automatic hand_read_command(input int address, output logic [249:0] word, input string what);
    hand_write(COEF_CMD, 32'(address), what);
    hand_poll(COEF_PENDING, 0, 2000, what);
    hand_get_word(word, what);
  endtask

  // hresetn falls a fraction of a cycle after a rising edge and rises just after the last
  // of the given number of rising edges that see it low
  task automatic hresetn_pulse(input int edges, input real fall);
    @(posedge hclk);
    #(hclk_period * fall * 1ns);
    hresetn = 1'b0;
    repeat (edges)
      @(posedge hclk);
    #(hclk_period * 0.1ns);
    hresetn = 1'b1;
  endtask

  // COEF_DATA0 to COEF_DATA7 keep their values over a register-block reset of any length,
  // while CONFIG shows that the reset has acted
  task automatic coef_data_over_resets();
    logic [249:0] word;
    logic [249:0] found;
    logic [31:0]  rdata;
    for (int edges = 1; edges <= 20; edges++) begin
      sweep_cases++;
      word = random_word();
      hand_put_word(word, "COEF_DATA before hresetn");
      hand_get_word(found, "COEF_DATA before hresetn");
      if (found != word)
        sweep_fail($sformatf("COEF_DATA before hresetn: read %h, written %h", found, word));
      hand_write(CONFIG, 32'h0003_0000 | 32'(edges), "CONFIG before hresetn");
      hresetn_pulse(edges, 0.05 + 0.045 * real'(edges));
      wait_hclk(8);
      hand_get_word(found, "COEF_DATA after hresetn");
      for (int index = 0; index < 8; index++)
        if (32'(found >> (32 * index)) != 32'(word >> (32 * index)))
          sweep_fail($sformatf("hresetn low for %0d rising edges: COEF_DATA%0d reads %h, written %h",
                               edges, index, 32'(found >> (32 * index)), 32'(word >> (32 * index))));
      hand_read(CONFIG, rdata, "CONFIG after hresetn");
      if ((rdata & CONFIG_MASK) != CONFIG_RESET)
        sweep_fail($sformatf("hresetn low for %0d rising edges: CONFIG reads %h, expected its reset value",
                             edges, rdata));
    end
    end_sweep("COEF_DATA over hresetn of 1 to 20 edges");
  endtask

  // A transfer in the first cycles after a short hresetn pulse is held until the register
  // block is out of reset and then performed. The block's reset values and the words of
  // the coefficient memory tell whether it was.
  localparam int FIRST_CONFIG_WRITE = 0;
  localparam int FIRST_CONFIG_READ = 1;
  localparam int FIRST_COEF_READ = 2;
  localparam int FIRST_COEF_WRITE = 3;
  localparam int FIRST_APPLY = 4;

  task automatic first_transfer(input int edges, input int delay, input int kind);
    logic [31:0]  rdata;
    logic [31:0]  value;
    logic         error;
    int           waits;
    int           address;
    logic [249:0] word;
    logic [249:0] found;
    string        what;
    what = $sformatf("%s in cycle %0d after a %0d-edge hresetn pulse",
                     kind == FIRST_CONFIG_WRITE ? "CONFIG write" : kind == FIRST_CONFIG_READ ? "CONFIG read" :
                     kind == FIRST_COEF_READ ? "COEF_CMD read command" :
                     kind == FIRST_COEF_WRITE ? "COEF_CMD write command" : "APPLY", delay + 1, edges);
    sweep_cases++;
    address = 40 + int'(sweep_random() % 8);
    word = random_word();
    value = 32'h0002_0000 | 32'(edges << 8) | 32'(delay << 4) | 32'(kind);
    hand_poll(COEF_PENDING | APPLY_PENDING, 0, 2000, "idle before the pulse");
    hand_write(CONFIG, 32'h0001_2345, what);
    hand_put_word(word, what);

    hresetn_pulse(edges, 0.6);
    wait_hclk(delay);
    case (kind)
      FIRST_CONFIG_WRITE: hand_transfer(1'b1, CONFIG, value, rdata, error, waits);
      FIRST_CONFIG_READ: hand_transfer(1'b0, CONFIG, 0, rdata, error, waits);
      FIRST_COEF_READ: hand_transfer(1'b1, COEF_CMD, 32'(address), rdata, error, waits);
      FIRST_COEF_WRITE: hand_transfer(1'b1, COEF_CMD, 32'h100 | 32'(address), rdata, error, waits);
      default: hand_transfer(1'b1, CONTROL, 32'h1, rdata, error, waits);
    endcase
    if (error || (delay == 0 && waits == 0))
      sweep_fail($sformatf("%s: response %0d after %0d wait states, expected OKAY after at least %0d",
                           what, error, waits, delay == 0 ? 1 : 0));

    case (kind)
      FIRST_CONFIG_WRITE: begin
        wait_hclk(8);
        hand_read(CONFIG, rdata, what);
        if ((rdata & CONFIG_MASK) != value)
          sweep_fail($sformatf("%s: CONFIG reads %h, written %h", what, rdata, value));
      end
      FIRST_CONFIG_READ: begin
        if ((rdata & CONFIG_MASK) != CONFIG_RESET)
          sweep_fail($sformatf("%s: read %h, expected the reset value %h", what, rdata, CONFIG_RESET));
      end
      FIRST_COEF_READ, FIRST_COEF_WRITE: begin
        hand_poll(COEF_PENDING, 0, 2000, what);
        hand_read(IRQ_STATUS, rdata, what);
        if ((rdata & COEF_DONE) == 0)
          sweep_fail($sformatf("%s: IRQ_STATUS reads %h, the command did not finish", what, rdata));
        if (kind == FIRST_COEF_WRITE) begin
          stored[address] = word;
          hand_read_command(address, found, what);
        end else begin
          hand_get_word(found, what);
        end
        if (found != stored[address])
          sweep_fail($sformatf("%s: word %0d reads %h, expected %h", what, address, found, stored[address]));
        stored[address] = found;
      end
      default: begin
        hand_poll(APPLY_PENDING, APPLY_PENDING, 8, {what, ": APPLY_PENDING never rose"});
        hand_poll(APPLY_PENDING, 0, 2000, what);
      end
    endcase
    hand_write(IRQ_STATUS, 32'h7, what);
  endtask

  task automatic first_transfers();
    for (int edges = 1; edges <= 3; edges++)
      for (int kind = FIRST_CONFIG_WRITE; kind <= FIRST_APPLY; kind++)
        first_transfer(edges, 0, kind);
    for (int edges = 1; edges <= 2; edges++)
      for (int delay = 1; delay <= 3; delay++) begin
        first_transfer(edges, delay, FIRST_CONFIG_WRITE);
        first_transfer(edges, delay, FIRST_CONFIG_READ);
      end
    end_sweep("transfers in the first cycles after a short hresetn pulse");
  endtask

  // A write command is posted and hresetn falls 0 to 4 ns after its data phase, before the
  // core can have taken it. The command may be performed or abandoned, so the word is the
  // old one or the new one afterwards, and COEF_DATA still holds the new one.
  task automatic abandoned_command(input int edges, input real offset, inout int performed, inout int lost,
                                   inout int wrong);
    int           address;
    logic [249:0] word;
    logic [249:0] found;
    logic [31:0]  rdata;
    logic         error;
    int           waits;
    string        what;
    what = $sformatf("write command with hresetn falling %.2f ns after its data phase, %0d edges low",
                     offset, edges);
    sweep_cases++;
    address = 40 + int'(sweep_random() % 8);
    word = random_word();
    hand_poll(COEF_PENDING, 0, 2000, what);
    hand_put_word(word, what);
    wait_hclk(int'(sweep_random() % 2));

    hand_transfer(1'b1, COEF_CMD, 32'h100 | 32'(address), rdata, error, waits);
    if (error)
      sweep_fail({what, ": ERROR"});
    @(posedge hclk);
    #(offset * 1ns);
    hresetn = 1'b0;
    repeat (edges)
      @(posedge hclk);
    #(hclk_period * 0.1ns);
    hresetn = 1'b1;

    hand_poll(COEF_PENDING, 0, 2000, what);
    hand_get_word(found, what);
    if (found != word)
      sweep_fail($sformatf("%s: COEF_DATA reads %h after the reset, written %h", what, found, word));
    hand_read_command(address, found, what);
    if (found == stored[address])
      lost++;
    else if (found == word)
      performed++;
    else begin
      wrong++;
      sweep_fail($sformatf("%s: word %0d reads %h, expected the old %h or the written %h",
                           what, address, found, stored[address], word));
    end
    stored[address] = found;
  endtask

  task automatic abandoned_commands();
    int performed;
    int lost;
    int wrong;
    for (int edges = 1; edges <= 8; edges++) begin
      performed = 0;
      lost = 0;
      wrong = 0;
      for (int round = 0; round < (edges == 4 ? 4 : 1); round++) begin
        sweep_state = seed ^ 32'(edges << 16) ^ 32'(round << 8) ^ 32'h0AB0_5EED;
        for (int step = 0; step <= 16; step++)
          abandoned_command(edges, 0.01 + 0.25 * real'(step), performed, lost, wrong);
      end
      $display("write commands with hresetn low for %0d edges: %0d performed, %0d not performed, %0d wrong words",
               edges, performed, lost, wrong);
    end
    end_sweep("write commands abandoned by hresetn");
  endtask

  // An APPLY of a CONFIG that differs from the default in both fields, then an hresetn pulse
  // 0 to 12 hclk cycles after its data phase, so that the first cases cut the bundle in flight.
  // The last segment, which uses the default bundle, is then replayed. Its outputs change in
  // every beat with the applied threshold alone or the applied set alone, so a tile that took
  // the applied bundle or a mix of the two fails.
  localparam logic [31:0] CUT_CONFIG = 32'h0001_4000;

  task automatic cut_apply(input int delay);
    logic [31:0] rdata;
    string       what;
    what = $sformatf("APPLY with hresetn falling %0d hclk cycles after its data phase", delay);
    sweep_cases++;
    hand_poll(CORE_READY | APPLY_PENDING, CORE_READY, 2000, {what, ", before"});
    hand_write(CONFIG, CUT_CONFIG, what);
    hand_write(CONTROL, 32'h1, what);
    repeat (delay)
      @(posedge hclk);
    hresetn_pulse(1 + delay % 3, 0.1 + 0.06 * real'(delay));

    hand_read(STATUS, rdata, what);
    if ((rdata & (CORE_READY | APPLY_PENDING)) != CORE_READY)
      sweep_fail($sformatf("%s: STATUS reads %h, expected CORE_READY 1 and APPLY_PENDING 0", what, rdata));
    hand_read(CONFIG, rdata, what);
    if ((rdata & CONFIG_MASK) != CONFIG_RESET)
      sweep_fail($sformatf("%s: CONFIG reads %h, expected its reset value", what, rdata));

    // CORE_READY stays 1 over hresetn, so the default bundle's arrival cannot be seen. The
    // tile waits 40 hclk cycles, several times a handshake.
    wait_hclk(40);
    jump(segments - 1);
    repeat (2)
      @(negedge clk);
    wait_outputs(segments - 1, output_count(segments - 1));
    wait_hclk(10);
    hand_read(TILE_COUNT, rdata, what);
    if (rdata != 32'h0000_0001)
      sweep_fail($sformatf("%s: TILE_COUNT reads %h after the replayed tile", what, rdata));
  endtask

  task automatic cut_applies();
    if (segment_config(segments - 1) != CONFIG_RESET)
      fail("APPLY cut by hresetn: the last segment does not use the default bundle");
    for (int delay = 0; delay <= 12; delay++)
      cut_apply(delay);
    end_sweep("APPLY cut by hresetn");
  endtask

  task automatic register_block_resets();
    bus_run();
    for (int address = 40; address < 48; address++) begin
      stored[address] = coefficients[address];
      bus.write_word(address, coefficients[address]);
    end
    bus.write(IRQ_STATUS, 32'h7);
    bus_run();
    sweep_state = seed ^ 32'h0C0E_DA7A;
    coef_data_over_resets();
    first_transfers();
    abandoned_commands();
    cut_applies();
    bus.wait_ready();
    bus.status_is(CORE_READY, STATUS_MASK, "after the register-block reset sweeps");
    bus_run();
  endtask

  // Segment 0 uses set 1 and is in the filter while segment 1, on set 3, is received.
  task automatic coef_tile();
    plain_setup();
    for (int set = 1; set < 4; set++)
      load_set(set);
    bus_run();
    release_count = 1;
    wait_outputs(0, 20);
    bus.status_is(CORE_READY | BUSY | ACTIVE_VALID | (32'd1 << 4) | (32'd1 << 9), STATUS_MASK | ACTIVE_SET,
                  "with segment 0 in the filter");
    bus.apply(segment_config(1));
    bus_run();
    release_count = 2;
    wait_accepted(1);
    bus.idle(12);
    bus.status_is(CORE_READY | BUSY | ACTIVE_VALID | (32'd1 << 4) | (32'd1 << 9) | (32'd1 << 11),
                  STATUS_MASK | ACTIVE_SET, "with segment 1 received");

    // writes to the sets in use are refused
    bus.put_word(words[0]);
    bus.write_error(COEF_CMD, 32'h100 | 32'(16 + 3), "set 1 in the filter");
    bus.write_error(COEF_CMD, 32'h100 | 32'(48 + 2), "set 3 in reception");
    bus.status_is(0, COEF_PENDING, "after refused commands");

    // a write to another set and a read are performed, a second command is refused
    bus.write(COEF_CMD, 32'h100 | meta[6]);
    bus.write_error(COEF_CMD, 32'(16 + 4), "a command is pending");
    bus.wait_coefficients();
    bus.expect_register(IRQ_STATUS, COEF_DONE, COEF_DONE, "COEF_DONE after the write");
    bus.expect_word(meta[6], words[0]);
    bus.expect_word(16 + 3, coefficients[16 + 3]);
    bus.expect_word(48 + 2, coefficients[48 + 2]);
    bus_run();

    wait_outputs(1, output_count(1));
    run_segments(2, 2);
    wait_all_outputs();
    final_checks(0, 3, TILE_DONE | COEF_DONE);
  endtask

  // back-to-back writes of 1 to IRQ_STATUS.TILE_DONE until irq shows the event
  task automatic clear_storm();
    logic seen;
    int   cycles;
    seen = 1'b0;
    cycles = 0;
    @(negedge hclk);
    address_phase(1'b1, IRQ_STATUS, 1'b1);
    hwdata = TILE_DONE;
    while (!seen && cycles < 2000) begin
      @(negedge hclk);
      #(hclk_period * 0.1ns);
      if (!hreadyout || hresp)
        fail("AHB: wait state or ERROR during back-to-back W1C writes");
      if (irq)
        seen = 1'b1;
      transfers++;
      cycles++;
    end
    idle_address();
    @(negedge hclk);
    if (!seen)
      fail("TILE_DONE never reached irq while it was cleared in every cycle");
  endtask

  task automatic registers();
    logic [249:0] pattern;
    logic [31:0]  value;
    startup();

    // identification and reset values
    bus.expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    bus.expect_register(CONFIG, CONFIG_RESET, CONFIG_MASK, "CONFIG reset value");
    bus.expect_register(CONTROL, 0, 32'hFFFF_FFFF, "CONTROL reads 0");
    bus.expect_register(IRQ_STATUS, 0, 32'h7, "IRQ_STATUS reset value");
    bus.expect_register(IRQ_ENABLE, 0, 32'h7, "IRQ_ENABLE reset value");
    bus.expect_register(TILE_COUNT, 0, 32'hFFFF_FFFF, "TILE_COUNT reset value");
    for (int index = 0; index < 8; index++)
      bus.expect_register(COEF_DATA + 12'(4 * index), 0, 0, "COEF_DATA at power-up, no reset value");
    bus.status_is(CORE_READY, STATUS_MASK, "after reset");
    bus.expect_register(12'h01C, 0, 32'hFFFF_FFFF, "unmapped 0x01C");
    bus.expect_register(12'h044, 0, 32'hFFFF_FFFF, "unmapped 0x044");
    bus.expect_register(12'h0FC, 0, 32'hFFFF_FFFF, "unmapped 0x0FC");
    bus.expect_register(12'h804, 0, 32'hFFFF_FFFF, "unmapped 0x804");
    bus.expect_register(12'hFFC, 0, 32'hFFFF_FFFF, "unmapped 0xFFC");
    bus.irq_is(1'b0, "after reset");

    // read and write, byte offsets, select and decode
    bus.write(CONFIG, 32'hFFFF_FFFF);
    bus.expect_register(CONFIG, CONFIG_MASK, CONFIG_MASK, "CONFIG all ones");
    bus.write(CONFIG + 12'h3, 32'h0001_2ABC);
    bus.expect_register(CONFIG + 12'h1, 32'h0001_2ABC, CONFIG_MASK, "CONFIG written at byte offset 3");
    bus.unselected(CONFIG, 32'h0002_1111);
    bus.expect_register(CONFIG, 32'h0001_2ABC, CONFIG_MASK, "CONFIG after a write with hsel 0");
    bus.write(12'h804, 32'h0002_2222);
    bus.write(12'h01C, 32'hFFFF_FFFF);
    bus.expect_register(CONFIG, 32'h0001_2ABC, CONFIG_MASK, "CONFIG after unmapped writes");
    bus.expect_register(12'h01C, 0, 32'hFFFF_FFFF, "unmapped 0x01C after a write");
    bus.write(ID, 32'h0);
    bus.write(STATUS, 32'hFFFF_FFFF);
    bus.write(TILE_COUNT, 32'hFFFF_FFFF);
    bus.expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    bus.expect_register(TILE_COUNT, 0, 32'hFFFF_FFFF, "TILE_COUNT after a write");
    bus.status_is(CORE_READY, STATUS_MASK, "after a write");
    bus.write(IRQ_ENABLE, 32'hFFFF_FFFF);
    bus.expect_register(IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE all ones");
    bus.write(IRQ_STATUS, 32'hFFFF_FFFF);
    bus.expect_register(IRQ_STATUS, 0, 32'h7, "IRQ_STATUS is not set by a write");
    bus.irq_is(1'b0, "enabled with no event");
    bus.write(IRQ_ENABLE, 0);
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 8; index++) begin
        value = 32'hA5C3_0F69 ^ (32'h1111_1111 * index) ^ {32{round[0]}};
        bus.write(COEF_DATA + 12'(4 * index), value);
      end
      for (int index = 0; index < 8; index++) begin
        value = 32'hA5C3_0F69 ^ (32'h1111_1111 * index) ^ {32{round[0]}};
        if (index == 7)
          value &= 32'h03FF_FFFF;
        bus.expect_register(COEF_DATA + 12'(4 * index), value, 32'hFFFF_FFFF, "COEF_DATA pattern");
      end
    end

    // all four sets, written and read back
    for (int set = 0; set < 4; set++)
      load_set(set);
    for (int address = 0; address < 64; address++)
      bus.expect_word(address, coefficients[address]);
    bus.expect_register(IRQ_STATUS, COEF_DONE, 32'h7, "IRQ_STATUS after coefficient commands");
    bus.write(IRQ_ENABLE, COEF_DONE);
    bus.irq_is(1'b1, "COEF_DONE enabled");
    bus.write(IRQ_STATUS, TILE_DONE | DROPPED);
    bus.expect_register(IRQ_STATUS, COEF_DONE, 32'h7, "IRQ_STATUS after clearing other bits");
    bus.write(IRQ_STATUS, COEF_DONE);
    bus.expect_register(IRQ_STATUS, 0, 32'h7, "IRQ_STATUS after clearing COEF_DONE");
    bus.irq_is(1'b0, "COEF_DONE cleared");

    // refused while a command is pending: the first command stands
    pattern = coefficients[60] ^ {25{10'h2A5}};
    bus.put_word(pattern);
    bus.write(COEF_CMD, 32'h100 | 32'd60);
    bus.write_error(COEF_DATA, 32'hDEAD_BEEF, "COEF_DATA0 while a command is pending");
    bus.wait_coefficients();
    bus.expect_word(60, pattern);
    bus.write(COEF_CMD, 32'd60);
    bus.write_error(COEF_CMD, 32'd61, "a read command while one is pending");
    bus.wait_coefficients();
    for (int index = 0; index < 8; index++)
      bus.expect_register(COEF_DATA + 12'(4 * index), 32'(pattern >> (32 * index)), 32'hFFFF_FFFF,
                      "COEF_DATA after the first of two read commands");
    bus.write(COEF_CMD, 32'h100 | 32'd60);
    bus.write_error(COEF_CMD, 32'h100 | 32'd61, "a write command while one is pending");
    bus.wait_coefficients();
    bus.expect_word(61, coefficients[61]);
    bus.write_word(60, coefficients[60]);
    bus.expect_word(60, coefficients[60]);
    bus.write(IRQ_STATUS, COEF_DONE);

    // APPLY while a bundle is pending
    bus.write(CONFIG, segment_config(0));
    bus.write(CONTROL, 32'h1);
    bus.write_error(CONTROL, 32'h1, "APPLY while APPLY_PENDING");
    bus.poll(STATUS, APPLY_PENDING, 0, 2000, "APPLY_PENDING after APPLY");
    bus_run();

    // a core reset holds the bundle, so the refused APPLY cannot have been sent
    #(clk_period * 0.33ns);
    rst_n = 1'b0;
    bus.idle(12);
    bus.status_is(0, CORE_READY | BUSY, "during a core reset");
    bus.write(CONFIG, segment_config(0));
    bus.write(CONTROL, 32'h1);
    bus.idle(20);
    bus.status_is(APPLY_PENDING, APPLY_PENDING, "with APPLY held by a core reset");
    bus.write(CONFIG, segment_config(2));
    bus.write_error(CONTROL, 32'h1, "APPLY while the core is in reset");

    // a read command posted during the reset is performed once the core is out
    bus.write(COEF_CMD, 32'd45);
    bus.idle(20);
    bus.status_is(COEF_PENDING, COEF_PENDING, "with a read command held by a core reset");
    bus_run();
    #(clk_period * 0.52ns);
    rst_n = 1'b1;
    bus.wait_ready();
    bus.wait_coefficients();
    for (int index = 0; index < 8; index++)
      bus.expect_register(COEF_DATA + 12'(4 * index), 32'(coefficients[45] >> (32 * index)), 32'hFFFF_FFFF,
                          "COEF_DATA after a read command held by a core reset");
    bus.write(IRQ_STATUS, COEF_DONE);
    bus_run();

    // tiles, a dropped tile and the interrupt bits
    bus.write(IRQ_ENABLE, TILE_DONE);
    bus_run();
    release_count = 1;
    wait_outputs(0, output_count(0));
    bus.idle(12);
    bus.expect_register(IRQ_STATUS, TILE_DONE, 32'h7, "IRQ_STATUS after a tile");
    bus.irq_is(1'b1, "TILE_DONE enabled");
    bus.expect_register(TILE_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "TILE_COUNT after a tile");
    bus_run();
    release_count = 2;
    bus.poll(IRQ_STATUS, DROPPED, DROPPED, 4000, "DROPPED after a bad descriptor");
    bus.write(IRQ_ENABLE, DROPPED);
    bus.irq_is(1'b1, "DROPPED enabled");
    bus.write(IRQ_STATUS, TILE_DONE);
    bus.expect_register(IRQ_STATUS, DROPPED, 32'h7, "IRQ_STATUS after clearing TILE_DONE");
    bus.irq_is(1'b1, "DROPPED still set");
    bus.write(IRQ_STATUS, DROPPED);
    bus.irq_is(1'b0, "DROPPED cleared");
    bus.expect_register(TILE_COUNT, 32'h0001_0001, 32'hFFFF_FFFF, "TILE_COUNT after a dropped tile");

    // CONFIG written while the core was in reset goes with the next APPLY
    bus.expect_register(CONFIG, segment_config(2), CONFIG_MASK, "CONFIG after the refused APPLY");
    bus.write(CONTROL, 32'h1);
    bus.poll(STATUS, APPLY_PENDING, 0, 2000, "APPLY_PENDING after APPLY");
    bus_run();
    release_count = 3;
    wait_outputs(2, output_count(2));

    // a clear in every cycle while a tile ends: the event wins
    bus.apply(segment_config(3));
    bus.write(IRQ_STATUS, 32'h7);
    bus.write(IRQ_ENABLE, TILE_DONE);
    bus.irq_is(1'b0, "all cleared");
    bus_run();
    release_count = 4;
    wait_outputs(3, output_count(3) - 6);
    clear_storm();
    bus.write(IRQ_STATUS, TILE_DONE);
    bus.irq_is(1'b0, "TILE_DONE cleared after the storm");
    bus.write(IRQ_ENABLE, 0);
    wait_all_outputs();
    final_checks(1, 3, 0);
  endtask

  // STATUS.BUSY AGAINST THE PORTS
  // A tile is in the block from the edge that accepts its descriptor to the edge that takes
  // its last beat. A STATUS read whose address phase comes at least two hclk and three clk
  // cycles after one of those edges must show the level between them.
  int      tiles_started = 0;
  int      tiles_left = 0;
  realtime start_time = 0;
  realtime leave_time = 0;
  realtime offer_time = 0;
  logic    last_offered = 1'b0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && s_axis_tuser) begin
      tiles_started++;
      start_time = $realtime;
    end
    if (m_axis_tvalid && m_axis_tlast && !last_offered) begin
      last_offered = 1'b1;
      offer_time = $realtime - clk_period * 1ns;
    end
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
      tiles_left++;
      leave_time = $realtime;
      last_offered = 1'b0;
    end
  end

  logic status_reading = 1'b0;
  logic status_reader_idle = 1'b1;
  int   busy_reads = 0;   // reads that must show BUSY at 1
  int   idle_reads = 0;   // and at 0
  int   busy_misses = 0;
  int   busy_tile = 0;    // of the current clock pair
  logic tile_missed = 1'b0;

  // STATUS is read in every hclk cycle, each address phase in the previous data phase
  initial begin
    logic    more;
    logic    want_busy;
    logic    want_idle;
    realtime sampled;
    realtime latency;
    forever begin
      wait (status_reading);
      status_reader_idle = 1'b0;
      @(negedge hclk);
      address_phase(1'b0, STATUS, 1'b1);
      more = 1'b1;
      while (more) begin
        @(posedge hclk);
        sampled = $realtime;
        latency = (2.0 * hclk_period + 3.0 * clk_period) * 1ns;
        want_busy = tiles_started > tiles_left && sampled - start_time >= latency;
        want_idle = tiles_started == tiles_left && sampled - leave_time >= latency;
        @(negedge hclk);
        more = status_reading;
        if (more)
          address_phase(1'b0, STATUS, 1'b1);
        else
          idle_address();
        #(hclk_period * 0.1ns);
        transfers++;
        if (!hreadyout || hresp)
          fail($sformatf("STATUS read: hreadyout %b hresp %b, expected OKAY at once", hreadyout, hresp));
        if (want_busy) begin
          busy_reads++;
          if ((hrdata & BUSY) == 0) begin
            busy_misses++;
            tile_missed = 1'b1;
            if (last_offered)
              sweep_fail($sformatf("clk %.1f ns, hclk %.1f ns, tile %0d: STATUS %h, BUSY 0 in a read at %0t, while the last beat offered at %0t waits",
                                   clk_period, hclk_period, busy_tile, hrdata, sampled, offer_time));
            else
              sweep_fail($sformatf("clk %.1f ns, hclk %.1f ns, tile %0d: STATUS %h, BUSY 0 in a read at %0t, %0t after the descriptor",
                                   clk_period, hclk_period, busy_tile, hrdata, sampled, sampled - start_time));
          end
        end
        if (want_idle) begin
          idle_reads++;
          if ((hrdata & BUSY) != 0)
            sweep_fail($sformatf("clk %.1f ns, hclk %.1f ns: STATUS %h, BUSY 1 in a read at %0t, with no tile in the block since %0t",
                                 clk_period, hclk_period, hrdata, sampled, leave_time));
        end
      end
      status_reader_idle = 1'b1;
    end
  end

  // both clocks stop after a falling edge and restart with new periods
  task automatic set_clocks(input real clk_ns, input real hclk_ns);
    clocks_running = 1'b0;
    #((clk_period + hclk_period + 1.0) * 1ns);
    clk_period = clk_ns;
    hclk_period = hclk_ns;
    clocks_running = 1'b1;
  endtask

  // Tiles of up to 8 x 4 pass one at a time with every beat taken at once, so the output
  // FIFO is empty when a tile's last pixel enters it, and the sink holds that last beat
  // for 30 hclk cycles. The run repeats the tiles at three pairs of clock periods and ends
  // at the functional pair, which has the whole vector set.
  task automatic busy();
    real clk_ns [3] = '{5.0, 10.0, 1.0};
    real hclk_ns [3] = '{2.5, 10.0, 2.5};
    int  tiles [3] = '{4, 4, 12};
    int  tiles_missed;
    int  busy_before;
    int  idle_before;
    plain_setup();
    for (int pair = 0; pair < 3; pair++) begin
      set_clocks(clk_ns[pair], hclk_ns[pair]);
      if (pair > 0) begin
        release_count = 0;
        jump(0);
      end
      last_hold = int'($ceil(30.0 * hclk_period / clk_period));
      tiles_missed = 0;
      busy_before = busy_reads;
      idle_before = idle_reads;
      busy_misses = 0;
      status_reading = 1'b1;
      wait_hclk(8);
      for (int segment = 0; segment < tiles[pair]; segment++) begin
        sweep_cases++;
        busy_tile = segment;
        tile_missed = 1'b0;
        release_count = segment + 1;
        wait_outputs(segment, output_count(segment));
        wait_hclk(int'($ceil(3.0 * clk_period / hclk_period)) + 6);
        if (leave_time - offer_time < 29.0 * hclk_period * 1ns)
          fail($sformatf("tile %0d: the last beat waited only %0t", segment, leave_time - offer_time));
        if (tile_missed)
          tiles_missed++;
      end
      status_reading = 1'b0;
      while (!status_reader_idle)
        @(negedge hclk);
      $display("BUSY at clk %.1f ns, hclk %.1f ns: %0d tiles, %0d reads due at 1 (%0d read 0, in %0d tiles), %0d due at 0",
               clk_period, hclk_period, tiles[pair], busy_reads - busy_before, busy_misses, tiles_missed,
               idle_reads - idle_before);
    end
    last_hold = 0;
    end_sweep("STATUS.BUSY until the last beat has left");
    final_checks(0, tiles[0] + tiles[1] + tiles[2], TILE_DONE | COEF_DONE);
  endtask

  // MAIN
  int selected = 0;

  initial begin
    for (int index = 0; index < 520; index++)
      meta[index] = '0;
    for (int index = 0; index < 64; index++) begin
      coefficients[index] = '0;
      tile_end[index] = 0;
    end
    for (int index = 0; index < 4; index++)
      words[index] = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    $readmemh({"tests/cases/", test_name, "/meta.hex"}, meta);
    if (test_name == "texture")
      $readmemh({"tests/cases/", test_name, "/coefficients.hex"}, coefficients);
    else
      $readmemh("tests/cases/coefficients.hex", coefficients);
    if (test_name == "core_reset" || test_name == "coef_tile")
      $readmemh({"tests/cases/", test_name, "/words.hex"}, words);
    if (meta[0] != MAGIC) begin
      $display("BENCH FAIL run=%s: tests/cases/%s/meta.hex is missing or not a vector file", test_name, test_name);
      $finish;
    end
    segments = meta[1];
    output_total = meta[3];

    case (test_name)
      "workload":   selected = 1;
      "stalls":     selected = 2;
      "core_reset": selected = 3;
      "bus_reset":  selected = 4;
      "malformed":  selected = 5;
      "edge":       selected = 6;
      "extremes":   selected = 6;
      "texture":    selected = 6;
      "coef_tile":  selected = 7;
      "registers":  selected = 8;
      "busy":       selected = 9;
      default: begin
        fail({"unknown test ", test_name});
        stop_run();
      end
    endcase
  end

  // one process for each run keeps each compiled process small
  initial begin
    @(negedge hclk);
    case (selected)
      1: workload();
      2: stalls();
      5: malformed();
      6: begin
        plain_setup();
        plain_body();
      end
      default: ;
    endcase
    if (selected == 1 || selected == 2 || selected == 5 || selected == 6)
      stop_run();
  end

  initial begin
    @(negedge hclk);
    if (selected == 3) begin
      core_reset();
      stop_run();
    end
  end

  initial begin
    @(negedge hclk);
    if (selected == 4) begin
      bus_reset();
      stop_run();
    end
  end

  initial begin
    @(negedge hclk);
    if (selected == 7) begin
      coef_tile();
      stop_run();
    end
  end

  initial begin
    @(negedge hclk);
    if (selected == 8) begin
      registers();
      stop_run();
    end
  end

  initial begin
    @(negedge hclk);
    if (selected == 9) begin
      busy();
      stop_run();
    end
  end

endmodule
