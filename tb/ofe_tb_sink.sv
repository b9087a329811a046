module ofe_tb_sink (
  input  logic        clk,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  output logic        tready,
  input  logic        armed,          // the engine's reset has acted
  input  int          jump_segment,   // where the expected beats restart after a core reset
  input  int          jump_count,
  input  logic        hold_check,     // tvalid and the beat must hold until taken
  input  int          stall_percent,  // random tready low
  input  logic        blocked,        // tready held low
  input  int          last_hold,      // clk cycles of tready low when a tlast beat is offered
  input  logic [31:0] seed,
  output int          position,       // next expected beat
  output int          failures
);

  localparam int MAXIMUM_BEATS = 8192;
  localparam int MAXIMUM_SEGMENTS = 64;

  logic [65:0] expected [0:MAXIMUM_BEATS-1];
  logic [31:0] meta [0:8 * MAXIMUM_SEGMENTS + 7];
  string       test_name = "";
  int          segments = 0;
  int          total = 0;

  initial begin
    for (int index = 0; index < MAXIMUM_BEATS; index++)
      expected[index] = '0;
    for (int index = 0; index < 8 * MAXIMUM_SEGMENTS + 8; index++)
      meta[index] = '0;
    if ($value$plusargs("test=%s", test_name)) begin
      $readmemh({"tests/cases/", test_name, "/out.hex"}, expected);
      $readmemh({"tests/cases/", test_name, "/meta.hex"}, meta);
      segments = meta[1];
      total = meta[3];
    end
  end

  function automatic int segment_of(int beat);
    for (int segment = 0; segment < segments; segment++)
      if (beat >= meta[10 + 8 * segment] && beat < meta[10 + 8 * segment] + meta[11 + 8 * segment])
        return segment;
    return -1;
  endfunction

  // RANDOM STALLS
  logic [31:0] random_state = 32'h1;
  int          long_stall = 0;
  logic        seeded = 1'b0;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic logic ready_now();
    if (stall_percent == 0)
      return 1'b1;
    if (long_stall > 0) begin
      long_stall--;
      return 1'b0;
    end
    if (random_below(256) == 0) begin
      long_stall = int'(random_below(160));
      return 1'b0;
    end
    return random_below(100) >= stall_percent;
  endfunction

  // CHECKER
  int          jump_seen = 0;
  logic        waiting = 1'b0;     // a beat was offered and not taken
  int          last_wait = 0;
  logic        last_held = 1'b0;   // the offered tlast beat has had its hold
  logic [65:0] offered = '0;

  initial begin
    tready = 1'b0;
    position = 0;
    failures = 0;
  end

  always @(negedge clk) begin
    if (!seeded) begin
      random_state = seed ^ 32'h5EED_0002;
      if (random_state == 0)
        random_state = 32'h1;
      seeded = 1'b1;
    end

    if (jump_count != jump_seen) begin
      jump_seen = jump_count;
      position = meta[10 + 8 * jump_segment];
      waiting = 1'b0;
      last_wait = 0;
      last_held = 1'b0;
    end

    if (waiting && hold_check && !(tvalid && {tuser, tlast, tdata} == offered)) begin
      failures++;
      $display("BENCH FAIL run=%s output beat %0d: beat changed or withdrew before it was taken (offered %h, now valid %b %h)",
               test_name, position, offered, tvalid, {tuser, tlast, tdata});
    end

    if (last_hold > 0 && tvalid && tlast && !last_held) begin
      last_wait = last_hold;
      last_held = 1'b1;
    end
    tready = armed && !blocked && last_wait == 0 && ready_now();
    if (last_wait > 0)
      last_wait--;

    if (tvalid && tready) begin
      if (position >= total) begin
        failures++;
        $display("BENCH FAIL run=%s output beat %0d: no beat expected, got user %b last %b data %h",
                 test_name, position, tuser, tlast, tdata);
      end else if ({tuser, tlast, tdata} !== expected[position]) begin
        failures++;
        $display("BENCH FAIL run=%s output beat %0d (segment %0d, pixel %0d): expected user %b last %b data %h, got user %b last %b data %h",
                 test_name, position, segment_of(position), position - meta[10 + 8 * segment_of(position)],
                 expected[position][65], expected[position][64], expected[position][63:0],
                 tuser, tlast, tdata);
      end
      position++;
      last_held = 1'b0;
    end

    waiting = armed && tvalid && !tready;
    offered = {tuser, tlast, tdata};
  end

endmodule
