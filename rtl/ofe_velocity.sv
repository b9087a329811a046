// Velocity unit: phase differences, least-squares solve and coarse flow add-back.
module ofe_velocity (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        phase_valid,
  input  logic [15:0] phase,
  input  logic [15:0] magnitude,
  input  logic        phase_frame,
  input  logic [2:0]  phase_orientation,
  input  logic [4:0]  phase_x,
  input  logic [4:0]  phase_y,
  input  logic        phase_first,
  input  logic        phase_last,
  input  logic [15:0] phase_threshold,
  output logic        flow_read,
  output logic [7:0]  flow_address,
  input  logic [63:0] flow_data,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_first,
  output logic        beat_last,
  output logic        tile_complete
);

  // Solve schedule, counted from the cycle after the sums are complete. The
  // products come from one multiplier, the quotients from one divider.
  localparam int STEP_DETERMINANT = 5;
  localparam int STEP_TRIPLE = 6;
  localparam int STEP_NUMERATOR_X = 7;
  localparam int STEP_NUMERATOR_Y = 9;
  localparam int STEP_LOAD_X = 9;
  localparam int STEP_LOAD_Y = 10;
  localparam int STEP_RESIDUAL_X = 22;
  localparam int STEP_RESIDUAL_Y = 23;
  localparam int STEP_FLOW_READ = 18;
  localparam int STEP_FLOW_DATA = 20;
  localparam int STEP_BEAT = 24;
  localparam int STEPS = 25;

  // CLOCK GATE

  logic reset_q;
  logic gated_clk;
  logic difference_valid;
  logic term_valid;
  logic part_valid;
  logic product_valid;
  logic sums_valid;
  logic [STEPS-1:0] steps;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (reset | reset_q | phase_valid | difference_valid | term_valid | part_valid | product_valid |
                 sums_valid | (|steps) | flow_read | beat_valid | tile_complete),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // FRAME 0 HOLD

  logic [15:0] hold_phase;
  logic [6:0]  hold_coarse;
  logic        hold_above;
  logic        hold_first;
  logic        hold_last;

  always_ff @(posedge gated_clk) begin
    if (phase_valid && !phase_frame) begin
      hold_phase <= phase;
      hold_coarse <= magnitude[15:9];
      hold_above <= magnitude >= phase_threshold;
      hold_first <= phase_first;
      hold_last <= phase_last;
    end
  end

  // DIFFERENCE AND WEIGHT

  logic [11:0] phase_step;
  logic [6:0]  coarse_smaller;
  logic [3:0]  weight_next;

  assign phase_step = 12'((phase - hold_phase) >> 4);
  assign coarse_smaller = (magnitude[15:9] < hold_coarse) ? magnitude[15:9] : hold_coarse;

  always_comb begin
    if (!hold_above || magnitude < phase_threshold) begin
      weight_next = 4'd0;
    end else if (coarse_smaller > 7'd15) begin
      weight_next = 4'd15;
    end else begin
      weight_next = coarse_smaller[3:0];
    end
  end

  logic signed [11:0] difference_d12;
  logic [3:0]         difference_weight;
  logic [2:0]         difference_orientation;
  logic [4:0]         difference_x;
  logic [4:0]         difference_y;
  logic               difference_first;
  logic               difference_last;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= phase_valid && phase_frame;
    end

    difference_d12 <= phase_step;
    difference_weight <= weight_next;
    difference_orientation <= phase_orientation;
    difference_x <= phase_x;
    difference_y <= phase_y;
    difference_first <= phase_first | hold_first;
    difference_last <= phase_last | hold_last;
  end

  // WEIGHTED DIRECTION

  logic signed [7:0] cosine;
  logic signed [7:0] sine;

  always_comb begin
    case (difference_orientation)
      3'd0: begin
        cosine = 8'sd64;
        sine = 8'sd0;
      end
      3'd1: begin
        cosine = 8'sd59;
        sine = 8'sd24;
      end
      3'd2: begin
        cosine = 8'sd45;
        sine = 8'sd45;
      end
      3'd3: begin
        cosine = 8'sd24;
        sine = 8'sd59;
      end
      3'd4: begin
        cosine = 8'sd0;
        sine = 8'sd64;
      end
      3'd5: begin
        cosine = -8'sd24;
        sine = 8'sd59;
      end
      3'd6: begin
        cosine = -8'sd45;
        sine = 8'sd45;
      end
      default: begin
        cosine = -8'sd59;
        sine = 8'sd24;
      end
    endcase
  end

  logic signed [4:0]  weight_signed;
  logic signed [10:0] term_cosine;
  logic signed [10:0] term_sine;
  logic signed [11:0] term_d12;
  logic [3:0]         term_weight;
  logic [2:0]         term_orientation;
  logic [4:0]         term_x;
  logic [4:0]         term_y;
  logic               term_first;
  logic               term_last;

  assign weight_signed = {1'b0, difference_weight};

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= difference_valid;
    end

    term_cosine <= 11'(weight_signed * cosine);
    term_sine <= 11'(weight_signed * sine);
    term_d12 <= difference_d12;
    term_weight <= difference_weight;
    term_orientation <= difference_orientation;
    term_x <= difference_x;
    term_y <= difference_y;
    term_first <= difference_first;
    term_last <= difference_last;
  end

  // PRODUCTS WITH THE PHASE DIFFERENCE

  // Each weighted direction times d12 is reduced to a sum and a carry word
  // (Booth radix 4 on the direction) and added in the next stage, because a
  // whole 11 x 12 multiply does not fit one cycle. Words are modulo 2^23.
  localparam int PART_WIDTH = 23;

  function automatic logic [2*PART_WIDTH-1:0] compress(input logic [PART_WIDTH-1:0] x,
                                                       input logic [PART_WIDTH-1:0] y,
                                                       input logic [PART_WIDTH-1:0] z);
    logic [PART_WIDTH-1:0] sum;
    logic [PART_WIDTH-2:0] carry;
    sum = x ^ y ^ z;
    carry = (x[PART_WIDTH-2:0] & y[PART_WIDTH-2:0]) | (x[PART_WIDTH-2:0] & z[PART_WIDTH-2:0])
          | (y[PART_WIDTH-2:0] & z[PART_WIDTH-2:0]);
    return {sum, carry, 1'b0};
  endfunction

  function automatic logic [2*PART_WIDTH-1:0] carry_save_product(input logic signed [10:0] direction,
                                                                 input logic signed [11:0] step);
    logic [12:0]           direction_extended;
    logic [PART_WIDTH-1:0] row [6];
    logic [PART_WIDTH-1:0] negate_bits;
    logic [PART_WIDTH-1:0] level1 [4];
    logic [PART_WIDTH-1:0] level2 [2];
    logic [PART_WIDTH-1:0] level3 [2];
    logic [PART_WIDTH-1:0] level4 [2];
    direction_extended = {direction[10], direction, 1'b0};
    negate_bits = '0;
    for (int i = 0; i < 6; i++) begin
      logic [2:0]  triplet;
      logic [12:0] multiple;
      logic        negative;
      triplet = direction_extended[2*i +: 3];
      case (triplet)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 13'(step);
        3'b011, 3'b100: multiple = {step, 1'b0};
        default: multiple = '0;
      endcase
      negative = triplet[2] && triplet != 3'b111;
      row[i] = PART_WIDTH'($signed(negative ? ~multiple : multiple)) << (2 * i);
      negate_bits[2*i] = negative;
    end
    {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
    {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level1[3]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], negate_bits);
    return {level4[0], level4[1]};
  endfunction

  logic [PART_WIDTH-1:0] part_cosine_sum;
  logic [PART_WIDTH-1:0] part_cosine_carry;
  logic [PART_WIDTH-1:0] part_sine_sum;
  logic [PART_WIDTH-1:0] part_sine_carry;
  logic [3:0]            part_weight;
  logic [2:0]            part_orientation;
  logic [4:0]            part_x;
  logic [4:0]            part_y;
  logic                  part_first;
  logic                  part_last;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= term_valid;
    end

    {part_cosine_sum, part_cosine_carry} <= carry_save_product(term_cosine, term_d12);
    {part_sine_sum, part_sine_carry} <= carry_save_product(term_sine, term_d12);
    part_weight <= term_weight;
    part_orientation <= term_orientation;
    part_x <= term_x;
    part_y <= term_y;
    part_first <= term_first;
    part_last <= term_last;
  end

  logic [12:0]        cosine_squared;
  logic signed [12:0] cosine_sine;
  logic [12:0]        sine_squared;

  always_comb begin
    case (part_orientation)
      3'd0: begin
        cosine_squared = 13'd4096;
        cosine_sine = 13'sd0;
        sine_squared = 13'd0;
      end
      3'd1: begin
        cosine_squared = 13'd3481;
        cosine_sine = 13'sd1416;
        sine_squared = 13'd576;
      end
      3'd2: begin
        cosine_squared = 13'd2025;
        cosine_sine = 13'sd2025;
        sine_squared = 13'd2025;
      end
      3'd3: begin
        cosine_squared = 13'd576;
        cosine_sine = 13'sd1416;
        sine_squared = 13'd3481;
      end
      3'd4: begin
        cosine_squared = 13'd0;
        cosine_sine = 13'sd0;
        sine_squared = 13'd4096;
      end
      3'd5: begin
        cosine_squared = 13'd576;
        cosine_sine = -13'sd1416;
        sine_squared = 13'd3481;
      end
      3'd6: begin
        cosine_squared = 13'd2025;
        cosine_sine = -13'sd2025;
        sine_squared = 13'd2025;
      end
      default: begin
        cosine_squared = 13'd3481;
        cosine_sine = -13'sd1416;
        sine_squared = 13'd576;
      end
    endcase
  end

  logic signed [22:0] product_p;
  logic signed [22:0] product_q;
  logic [15:0]        product_a;
  logic signed [15:0] product_b;
  logic [15:0]        product_c;
  logic               product_open;
  logic [4:0]         product_clear;
  logic               product_close;
  logic [4:0]         product_x;
  logic [4:0]         product_y;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= part_valid;
    end

    // Products outside a valid cycle are 0, so that the accumulators need no
    // enable in their loops.
    if (part_valid) begin
      product_p <= $signed(part_cosine_sum + part_cosine_carry);
      product_q <= $signed(part_sine_sum + part_sine_carry);
      product_a <= part_weight * cosine_squared;
      product_b <= $signed({1'b0, part_weight}) * cosine_sine;
      product_c <= part_weight * sine_squared;
    end else begin
      product_p <= '0;
      product_q <= '0;
      product_a <= '0;
      product_b <= '0;
      product_c <= '0;
    end
    product_open <= part_orientation == 3'd0;
    product_clear <= {5{part_valid && part_orientation == 3'd0}};
    product_close <= part_orientation == 3'd7;
    product_x <= part_x;
    product_y <= part_y;
    product_first <= part_first;
    product_last <= part_last;
  end

  // ACCUMULATORS

  logic [4:0]         sum_x;
  logic [4:0]         sum_y;
  logic               sum_first;
  logic               sum_last;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= product_valid && product_close;
    end

    if (product_valid) begin
      if (product_open) begin
        sum_first <= product_first;
        sum_last <= product_last;
      end else begin
        sum_first <= sum_first | product_first;
        sum_last <= sum_last | product_last;
      end
      sum_x <= product_x;
      sum_y <= product_y;
    end
  end

  // The sums are kept as carry-save pairs modulo 2^25, so that each loop is one
  // full-adder row behind the clear gate. A, B and C wrap correctly at 19 bits.
  logic [24:0] addend [5];
  logic [24:0] sum_save [5];
  logic [24:0] sum_carry [5];

  assign addend[0] = 25'(product_a);
  assign addend[1] = 25'(product_b);
  assign addend[2] = 25'(product_c);
  assign addend[3] = 25'(product_p);
  assign addend[4] = 25'(product_q);

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 5; k++) begin
      logic [24:0] save_kept;
      logic [24:0] carry_kept;
      save_kept = product_clear[k] ? 25'd0 : sum_save[k];
      carry_kept = product_clear[k] ? 25'd0 : sum_carry[k];
      sum_save[k] <= save_kept ^ carry_kept ^ addend[k];
      sum_carry[k] <= {(save_kept[23:0] & carry_kept[23:0]) | (save_kept[23:0] & addend[k][23:0])
                       | (carry_kept[23:0] & addend[k][23:0]), 1'b0};
    end
  end

  // SOLVE SCHEDULE

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      steps <= '0;
    end else begin
      steps <= {steps[STEPS-2:0], sums_valid};
    end
  end

  logic [18:0]        solve_a;
  logic signed [18:0] solve_b;
  logic [18:0]        solve_c;
  logic signed [24:0] solve_p;
  logic signed [24:0] solve_q;
  logic [4:0]         solve_x;
  logic [4:0]         solve_y;
  logic               solve_first;
  logic               solve_last;

  always_ff @(posedge gated_clk) begin
    if (sums_valid) begin
      solve_a <= 19'(sum_save[0] + sum_carry[0]);
      solve_b <= 19'(sum_save[1] + sum_carry[1]);
      solve_c <= 19'(sum_save[2] + sum_carry[2]);
      solve_p <= sum_save[3] + sum_carry[3];
      solve_q <= sum_save[4] + sum_carry[4];
      solve_x <= sum_x;
      solve_y <= sum_y;
      solve_first <= sum_first;
      solve_last <= sum_last;
    end
  end

  // SHARED MULTIPLIER

  // Operands in the order A C, B B, C P, B Q, A Q, B P, one pair a step.
  logic signed [19:0] operand_a;
  logic signed [24:0] operand_b;
  logic signed [19:0] operand_a_next;
  logic signed [24:0] operand_b_next;

  always_comb begin
    if (steps[1]) begin
      operand_a_next = 20'(solve_b);
      operand_b_next = 25'(solve_b);
    end else if (steps[2]) begin
      operand_a_next = {1'b0, solve_c};
      operand_b_next = solve_p;
    end else if (steps[3]) begin
      operand_a_next = 20'(solve_b);
      operand_b_next = solve_q;
    end else if (steps[4]) begin
      operand_a_next = {1'b0, solve_a};
      operand_b_next = solve_q;
    end else if (steps[5]) begin
      operand_a_next = 20'(solve_b);
      operand_b_next = solve_p;
    end else begin
      operand_a_next = {1'b0, solve_a};
      operand_b_next = {6'd0, solve_c};
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  logic signed [44:0] product;
  logic signed [44:0] product_previous;

  ofe_multiplier u_multiplier (
    .clk    (gated_clk),
    .a      (operand_a),
    .b      (operand_b),
    .product(product)
  );

  always_ff @(posedge gated_clk) begin
    product_previous <= product;
  end

  // DETERMINANT AND NUMERATORS

  // Both orders of each difference are formed, so that the magnitude of a
  // numerator needs no negation after the subtraction.
  logic signed [45:0] product_difference;
  logic signed [45:0] product_difference_negated;
  logic [38:0]        determinant;
  logic [40:0]        determinant_triple;
  logic [15:0]        confidence;
  logic               singular;
  logic [45:0]        numerator_magnitude;
  logic               negative_x;
  logic               negative_y;

  // The differences are registered before the sign selects one of them.
  always_ff @(posedge gated_clk) begin
    product_difference <= 46'(product_previous) - 46'(product);
    product_difference_negated <= 46'(product) - 46'(product_previous);
  end

  always_ff @(posedge gated_clk) begin
    if (steps[STEP_DETERMINANT]) begin
      determinant <= product_difference[38:0];
    end

    // A and C are at most 15 x 16260, so the determinant stays below 2^36 and the
    // confidence never reaches its clamp at 65535.
    if (steps[STEP_TRIPLE]) begin
      determinant_triple <= {2'd0, determinant} + {1'b0, determinant, 1'b0};
      singular <= determinant[38:20] == 19'd0;
      confidence <= determinant[35:20];
    end

    if (steps[STEP_NUMERATOR_X] || steps[STEP_NUMERATOR_Y]) begin
      numerator_magnitude <= product_difference[45] ? product_difference_negated : product_difference;
    end

    if (steps[STEP_NUMERATOR_X]) begin
      negative_x <= product_difference[45];
    end

    if (steps[STEP_NUMERATOR_Y]) begin
      negative_y <= product_difference[45];
    end
  end

  // SHARED DIVIDER

  logic [10:0]        quotient;
  logic signed [11:0] residual_next;
  logic signed [11:0] residual_x;
  logic signed [11:0] residual_y;
  logic [4:0]         late_x;
  logic [4:0]         late_y;
  logic               late_first;
  logic               late_last;
  logic [15:0]        late_confidence;
  logic               late_singular;

  ofe_divider u_divider (
    .clk           (gated_clk),
    .load          (steps[STEP_LOAD_X] | steps[STEP_LOAD_Y]),
    .first         (steps[STEP_LOAD_X+2] | steps[STEP_LOAD_Y+2]),
    .dividend      ({numerator_magnitude, 1'b0}),
    .divisor       (determinant),
    .divisor_triple(determinant_triple),
    .quotient      (quotient)
  );

  // A quotient is valid only in the cycle after its sixth digit.
  always_comb begin
    if (late_singular) begin
      residual_next = 12'sd0;
    end else if (steps[STEP_RESIDUAL_X] ? negative_x : negative_y) begin
      residual_next = -$signed({1'b0, quotient});
    end else begin
      residual_next = $signed({1'b0, quotient});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (steps[STEP_LOAD_X]) begin
      late_x <= solve_x;
      late_y <= solve_y;
      late_first <= solve_first;
      late_last <= solve_last;
      late_confidence <= confidence;
      late_singular <= singular;
    end

    if (steps[STEP_RESIDUAL_X]) begin
      residual_x <= residual_next;
    end

    if (steps[STEP_RESIDUAL_Y]) begin
      residual_y <= residual_next;
    end
  end

  // COARSE FLOW READ

  logic [4:0]  grid_x;
  logic [4:0]  grid_y;
  logic        flow_half;
  logic [31:0] flow_vector;

  assign grid_x = 5'((6'(late_x) + 6'd4) >> 1);
  assign grid_y = 5'((6'(late_y) + 6'd4) >> 1);

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      flow_read <= 1'b0;
    end else begin
      flow_read <= steps[STEP_FLOW_READ];
    end

    if (steps[STEP_FLOW_READ]) begin
      flow_address <= 8'(grid_y * 4'd10) + 8'(grid_x[4:1]);
      flow_half <= grid_x[0];
    end

    if (steps[STEP_FLOW_DATA]) begin
      flow_vector <= flow_half ? flow_data[63:32] : flow_data[31:0];
    end
  end

  // OUTPUT FLOW

  logic signed [17:0] total_x;
  logic signed [17:0] total_y;
  logic [15:0]        flow_u;
  logic [15:0]        flow_v;

  assign total_x = 18'($signed({flow_vector[15:0], 1'b0})) + 18'(residual_x);
  assign total_y = 18'($signed({flow_vector[31:16], 1'b0})) + 18'(residual_y);

  always_comb begin
    if (total_x > 18'sd32767) begin
      flow_u = 16'h7FFF;
    end else if (total_x < -18'sd32768) begin
      flow_u = 16'h8000;
    end else begin
      flow_u = total_x[15:0];
    end

    if (total_y > 18'sd32767) begin
      flow_v = 16'h7FFF;
    end else if (total_y < -18'sd32768) begin
      flow_v = 16'h8000;
    end else begin
      flow_v = total_y[15:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      beat_valid <= 1'b0;
      tile_complete <= 1'b0;
    end else begin
      beat_valid <= steps[STEP_BEAT];
      tile_complete <= steps[STEP_BEAT] && late_last;
    end

    if (steps[STEP_BEAT]) begin
      beat_data <= {3'd0, late_y, 3'd0, late_x, late_confidence, flow_v, flow_u};
      beat_first <= late_first;
      beat_last <= late_last;
    end
  end

  // Registers start at random values in simulation, and so does the reset for the first few edges, so the checks
  // wait until the reset has been held for four edges.
  logic [2:0] reset_hold = 3'd0;
  logic       reset_seen;
  assign reset_seen = reset_hold == 3'd4;
  always_ff @(posedge gated_clk) begin
    if (!reset_seen) begin
      reset_hold <= reset_q ? reset_hold + 3'd1 : 3'd0;
    end
  end

  // The schedule reuses its registers after 16 cycles, so the sums of two
  // pixels must be at least 16 cycles apart.
  sums_spacing : assert property (@(posedge gated_clk) disable iff (reset_q || !reset_seen)
                                  !sums_valid || steps[14:0] == '0);

endmodule
