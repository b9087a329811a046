// Warp of the later-frame window by the coarse flow into line buffer 1.
module ofe_warp (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             tile_valid,
  input  logic [5:0]       tile_width,
  input  logic [5:0]       tile_height,
  input  logic [5:0]       tile_wox,
  input  logic [5:0]       tile_woy,
  input  logic [15:0]      tile_threshold,
  input  logic [1:0]       tile_coef_set,
  output logic             tile_taken,

  input  logic             back_idle,

  output logic             flow_read,
  output logic [7:0]       flow_address,
  input  logic [63:0]      flow_data,

  output logic [3:0]       bank_read,
  output logic [3:0][7:0]  bank_read_address,
  input  logic [3:0][63:0] bank_read_data,

  output logic             line_write,
  output logic [7:0]       line_address,
  output logic [63:0]      line_data,

  output logic             warped_valid,
  input  logic             warped_taken,
  output logic [5:0]       warped_width,
  output logic [5:0]       warped_height,
  output logic [15:0]      warped_threshold,
  output logic [1:0]       warped_coef_set,

  output logic             warp_idle,
  output logic             warp_set_valid,
  output logic [1:0]       warp_set
);

  localparam int LATENCY = 9;

  localparam logic [12:0] WINDOW_LAST = 13'd87;

  logic        gated_clk;
  logic        clock_enable;
  logic        reset_q;

  // tile control
  logic        take;
  logic        busy;
  logic        running;
  logic        pipeline_busy;
  logic [5:0]  width;
  logic [5:0]  height;
  logic [5:0]  wox;
  logic [5:0]  woy;
  logic [15:0] threshold;
  logic [1:0]  coef_set;
  logic [5:0]  last_column;
  logic [5:0]  last_row;

  // pixel counter
  logic [5:0]  column;
  logic [5:0]  row;
  logic [7:0]  flow_row;               // 10 x grid row
  logic [7:0]  line_row;               // 5 x region row
  logic [4:0]  grid_column;
  logic [6:0]  window_x;
  logic [6:0]  window_y;
  logic        stall;

  // fetch stage (flow read)
  logic        fetch_half;
  logic [6:0]  fetch_window_x;
  logic [6:0]  fetch_window_y;
  logic [7:0]  fetch_low_x;            // -window_x
  logic [7:0]  fetch_high_x;           // 86 - window_x
  logic [2:0]  fetch_lane;
  logic [7:0]  fetch_line_address;

  // source stage (flow data)
  logic        source_valid;
  logic        source_half;
  logic [6:0]  source_window_x;
  logic [6:0]  source_window_y;
  logic [7:0]  source_low_x;
  logic [7:0]  source_high_x;
  logic [2:0]  source_lane;
  logic [7:0]  source_line_address;
  logic [15:0] flow_u;
  logic [15:0] flow_v;
  logic [11:0] shift_x;
  logic [11:0] shift_y;
  logic        straddle;

  // clamp stage
  logic        clamp_valid;
  logic [12:0] clamp_ix;
  logic [12:0] clamp_iy;
  logic [3:0]  clamp_fx;               // half of fx, which is always even
  logic [3:0]  clamp_fy;
  logic        clamp_straddle;
  logic [2:0]  clamp_lane;
  logic [7:0]  clamp_line_address;
  logic [6:0]  x0;
  logic [2:0]  x1_lane;
  logic [6:0]  y0;
  logic [6:0]  y1;
  logic [7:0]  row_base0;
  logic [7:0]  row_base1;
  logic [7:0]  word0;
  logic [7:0]  word1;

  // bank stage (bank read)
  logic        bank_valid;
  logic        bank_second;
  logic        bank_straddle;
  logic [1:0]  bank_row0;
  logic [1:0]  bank_row1;
  logic [2:0]  bank_lane0;
  logic [2:0]  bank_lane1;
  logic [3:0]  bank_fx;
  logic [3:0]  bank_fy;
  logic [2:0]  bank_lane;
  logic [7:0]  bank_line_address;

  // first stage (first read data)
  logic        first_valid;
  logic        first_straddle;
  logic [1:0]  first_row0;
  logic [1:0]  first_row1;
  logic [2:0]  first_lane0;
  logic [2:0]  first_lane1;
  logic [3:0]  first_fx;
  logic [3:0]  first_fy;
  logic [2:0]  first_lane;
  logic [7:0]  first_line_address;
  logic [63:0] first_word0;
  logic [63:0] first_word1;

  // second stage (second read data of a straddle)
  logic        second_valid;
  logic        second_straddle;
  logic [1:0]  second_row0;
  logic [1:0]  second_row1;
  logic [7:0]  second_a;
  logic [7:0]  second_b;
  logic [7:0]  second_c;
  logic [7:0]  second_d;
  logic [3:0]  second_fx;
  logic [3:0]  second_fy;
  logic [2:0]  second_lane;
  logic [7:0]  second_line_address;
  logic [7:0]  second_right_top;
  logic [7:0]  second_right_bottom;

  logic [7:0]  second_b_final;
  logic [7:0]  second_d_final;

  // corner stage
  logic        corner_valid;
  logic [7:0]  corner_a;
  logic [7:0]  corner_c;
  logic signed [8:0]  corner_difference_top;     // b - a
  logic signed [8:0]  corner_difference_bottom;  // d - c
  logic [3:0]  corner_fx;
  logic [3:0]  corner_fy;
  logic [2:0]  corner_lane;
  logic [7:0]  corner_line_address;
  logic signed [11:0] product_top;       // modulo 2^12, enough for a top below 8192
  logic signed [11:0] product_bottom;

  // horizontal stage
  logic        horizontal_valid;
  logic [12:0] horizontal_top;
  logic [12:0] horizontal_bottom;
  logic [3:0]  horizontal_fy;
  logic [2:0]  horizontal_lane;
  logic [7:0]  horizontal_line_address;
  logic signed [13:0] vertical_difference;

  // vertical stage
  logic        vertical_valid;
  logic [12:0] vertical_top;
  logic signed [15:0] vertical_low;      // fy[1:0] (bottom - top)
  logic signed [14:0] vertical_high;     // fy[3:2] (bottom - top), modulo 2^15
  logic [2:0]  vertical_lane;
  logic [7:0]  vertical_line_address;
  logic [17:0] sum;
  logic [7:0]  pixel;
  logic [63:0] merged;

  // CLOCK GATE
  // busy covers every pipeline stage, because the tile is only handed on once the
  // pipeline is empty.
  assign clock_enable = reset | reset_q | (tile_valid & back_idle) | busy;

  ofe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    reset_q <= reset;
  end

  // TILE CONTROL
  // The tile is latched on the take edge and tile_taken follows one cycle later;
  // busy keeps the warp from taking the still-offered tile again.
  assign take = tile_valid & ~busy & back_idle;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      tile_taken <= 1'b0;
    end else begin
      tile_taken <= take;
    end
  end

  assign pipeline_busy = flow_read | source_valid | clamp_valid | bank_valid | first_valid
                       | second_valid | corner_valid | horizontal_valid | vertical_valid
                       | line_write;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      busy <= 1'b0;
      warped_valid <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (warped_valid & warped_taken) begin
      busy <= 1'b0;
      warped_valid <= 1'b0;
    end else if (busy & ~running & ~pipeline_busy) begin
      warped_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      width <= tile_width;
      height <= tile_height;
      wox <= tile_wox;
      woy <= tile_woy;
      threshold <= tile_threshold;
      coef_set <= tile_coef_set;
      last_column <= tile_width + 6'd5;
      last_row <= tile_height + 6'd5;
    end
  end

  assign warped_width = width;
  assign warped_height = height;
  assign warped_threshold = threshold;
  assign warped_coef_set = coef_set;
  assign warp_idle = ~busy;
  assign warp_set_valid = busy;
  assign warp_set = coef_set;

  // PIXEL COUNTER
  // Raster order over the region. A straddle found in the source stage holds the
  // fetch stage for one cycle and reads the same flow word again, so every pixel
  // keeps the same latency from its flow read to its line write.
  assign stall = source_valid & straddle;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      running <= 1'b0;
    end else if (take) begin
      running <= 1'b1;
    end else if (running & ~stall & (column == last_column) & (row == last_row)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      column <= 6'd0;
      row <= 6'd0;
      flow_row <= 8'd0;
      line_row <= 8'd0;
    end else if (running & ~stall) begin
      if (column == last_column) begin
        column <= 6'd0;
        row <= row + 6'd1;
        line_row <= line_row + 8'd5;
        if (~row[0]) begin
          flow_row <= flow_row + 8'd10;
        end
      end else begin
        column <= column + 6'd1;
      end
    end
  end

  // FETCH STAGE
  assign grid_column = column[5:1] + {4'd0, column[0]};
  assign window_x = {1'b0, column} + {1'b0, wox};
  assign window_y = {1'b0, row} + {1'b0, woy};

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      flow_read <= 1'b0;
    end else if (~stall) begin
      flow_read <= running;
    end
    if (~stall) begin
      flow_address <= flow_row + {4'd0, grid_column[4:1]};
      fetch_half <= grid_column[0];
      fetch_window_x <= window_x;
      fetch_window_y <= window_y;
      fetch_low_x <= 8'd0 - {1'b0, window_x};
      fetch_high_x <= 8'd86 - {1'b0, window_x};
      fetch_lane <= column[2:0];
      fetch_line_address <= line_row + {5'd0, column[5:3]};
    end
  end

  // SOURCE STAGE
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      source_valid <= 1'b0;
    end else begin
      source_valid <= flow_read & ~stall;
    end
    source_half <= fetch_half;
    source_window_x <= fetch_window_x;
    source_window_y <= fetch_window_y;
    source_low_x <= fetch_low_x;
    source_high_x <= fetch_high_x;
    source_lane <= fetch_lane;
    source_line_address <= fetch_line_address;
  end

  assign flow_u = source_half ? flow_data[47:32] : flow_data[15:0];
  assign flow_v = source_half ? flow_data[63:48] : flow_data[31:16];
  assign shift_x = flow_u[15:4];
  assign shift_y = flow_v[15:4];

  // The straddle test compares the integer shift with bounds prepared in the fetch
  // stage, to keep the adder out of the path from the flow buffer to the stall.
  assign straddle = (shift_x[2:0] == ~source_window_x[2:0])
                  & ($signed(shift_x) >= $signed({{4{source_low_x[7]}}, source_low_x}))
                  & ($signed(shift_x) <= $signed({{4{source_high_x[7]}}, source_high_x}));

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= source_valid;
    end
    clamp_ix <= {6'd0, source_window_x} + {shift_x[11], shift_x};
    clamp_iy <= {6'd0, source_window_y} + {shift_y[11], shift_y};
    clamp_fx <= flow_u[3:0];
    clamp_fy <= flow_v[3:0];
    clamp_straddle <= straddle;
    clamp_lane <= source_lane;
    clamp_line_address <= source_line_address;
  end

  // CLAMP STAGE
  always_comb begin
    if (clamp_ix[12]) begin
      x0 = 7'd0;
      x1_lane = 3'd0;
    end else if (clamp_ix >= WINDOW_LAST) begin
      x0 = 7'd87;
      x1_lane = 3'd7;
    end else begin
      x0 = clamp_ix[6:0];
      x1_lane = clamp_ix[2:0] + 3'd1;
    end
  end

  always_comb begin
    if (clamp_iy[12]) begin
      y0 = 7'd0;
      y1 = 7'd0;
    end else if (clamp_iy >= WINDOW_LAST) begin
      y0 = 7'd87;
      y1 = 7'd87;
    end else begin
      y0 = clamp_iy[6:0];
      y1 = clamp_iy[6:0] + 7'd1;
    end
  end

  // Row r is in bank r mod 4 at word 11 (r div 4) + x div 8.
  assign row_base0 = {y0[6:2], 3'b000} + {2'b00, y0[6:2], 1'b0} + {3'b000, y0[6:2]};
  assign row_base1 = {y1[6:2], 3'b000} + {2'b00, y1[6:2], 1'b0} + {3'b000, y1[6:2]};
  assign word0 = row_base0 + {4'd0, x0[6:3]};
  assign word1 = row_base1 + {4'd0, x0[6:3]};

  // BANK STAGE
  // The second read of a straddle takes the slot that the replayed fetch left empty.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      bank_valid <= 1'b0;
      bank_read <= 4'd0;
    end else if (bank_valid & bank_straddle & ~bank_second) begin
      bank_second <= 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        bank_read_address[bank] <= bank_read_address[bank] + 8'd1;
      end
    end else begin
      bank_valid <= clamp_valid;
      bank_second <= 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_read[bank] <= clamp_valid & ((y0[1:0] == bank[1:0]) | (y1[1:0] == bank[1:0]));
        if (y0[1:0] == bank[1:0]) begin
          bank_read_address[bank] <= word0;
        end else begin
          bank_read_address[bank] <= word1;
        end
      end
      bank_straddle <= clamp_straddle;
      bank_row0 <= y0[1:0];
      bank_row1 <= y1[1:0];
      bank_lane0 <= x0[2:0];
      bank_lane1 <= x1_lane;
      bank_fx <= clamp_fx;
      bank_fy <= clamp_fy;
      bank_lane <= clamp_lane;
      bank_line_address <= clamp_line_address;
    end
  end

  // FIRST STAGE
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= bank_valid & ~bank_second;
    end
    first_straddle <= bank_straddle;
    first_row0 <= bank_row0;
    first_row1 <= bank_row1;
    first_lane0 <= bank_lane0;
    first_lane1 <= bank_lane1;
    first_fx <= bank_fx;
    first_fy <= bank_fy;
    first_lane <= bank_lane;
    first_line_address <= bank_line_address;
  end

  assign first_word0 = bank_read_data[first_row0];
  assign first_word1 = bank_read_data[first_row1];

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
    second_a <= first_word0[8 * first_lane0 +: 8];
    second_b <= first_word0[8 * first_lane1 +: 8];
    second_c <= first_word1[8 * first_lane0 +: 8];
    second_d <= first_word1[8 * first_lane1 +: 8];
    second_straddle <= first_straddle;
    second_row0 <= first_row0;
    second_row1 <= first_row1;
    second_fx <= first_fx;
    second_fy <= first_fy;
    second_lane <= first_lane;
    second_line_address <= first_line_address;
  end

  // SECOND STAGE
  // The right-hand pixels of a straddle are byte 0 of the next word.
  assign second_right_top = bank_read_data[second_row0][7:0];
  assign second_right_bottom = bank_read_data[second_row1][7:0];
  assign second_b_final = second_straddle ? second_right_top : second_b;
  assign second_d_final = second_straddle ? second_right_bottom : second_d;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= second_valid;
    end
    corner_a <= second_a;
    corner_c <= second_c;
    corner_difference_top <= $signed({1'b0, second_b_final}) - $signed({1'b0, second_a});
    corner_difference_bottom <= $signed({1'b0, second_d_final}) - $signed({1'b0, second_c});
    corner_fx <= second_fx;
    corner_fy <= second_fy;
    corner_lane <= second_lane;
    corner_line_address <= second_line_address;
  end

  // HORIZONTAL INTERPOLATION
  assign product_top = $signed({1'b0, corner_fx}) * corner_difference_top;
  assign product_bottom = $signed({1'b0, corner_fx}) * corner_difference_bottom;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      horizontal_valid <= 1'b0;
    end else begin
      horizontal_valid <= corner_valid;
    end
    horizontal_top <= {corner_a, 5'd0} + {product_top, 1'b0};
    horizontal_bottom <= {corner_c, 5'd0} + {product_bottom, 1'b0};
    horizontal_fy <= corner_fy;
    horizontal_lane <= corner_lane;
    horizontal_line_address <= corner_line_address;
  end

  // VERTICAL INTERPOLATION
  assign vertical_difference = $signed({1'b0, horizontal_bottom}) - $signed({1'b0, horizontal_top});

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= horizontal_valid;
    end
    vertical_top <= horizontal_top;
    vertical_low <= $signed({1'b0, horizontal_fy[1:0]}) * vertical_difference;
    vertical_high <= $signed({1'b0, horizontal_fy[3:2]}) * vertical_difference;
    vertical_lane <= horizontal_lane;
    vertical_line_address <= horizontal_line_address;
  end

  // ROUNDING AND MERGE
  // The vertical product is finished here as two partial products, to keep the
  // subtraction and a whole 4 x 14 multiply out of one cycle.
  assign sum = {vertical_top, 5'd0} + {{1{vertical_low[15]}}, vertical_low, 1'b0} + {vertical_high, 3'b000} + 18'd512;
  assign pixel = 8'(sum >> 10);

  // Each lane is selected with a constant part-select: Yosys's reader dropped the old
  // lanes of a whole-word copy followed by a part-select at a variable index.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (vertical_lane == 3'(lane)) begin
        merged[8 * lane +: 8] = pixel;
      end else if (vertical_lane == 3'd0) begin
        merged[8 * lane +: 8] = 8'd0;
      end else begin
        merged[8 * lane +: 8] = line_data[8 * lane +: 8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      line_write <= 1'b0;
    end else begin
      line_write <= vertical_valid;
    end
    if (vertical_valid) begin
      line_address <= vertical_line_address;
      line_data <= merged;
    end
  end

  // Registers start at random values in simulation, and so does the reset for the first few edges, so the checks
  // wait until the reset has been held for four edges.
  logic [2:0] reset_hold = 3'd0;
  logic       reset_seen;
  assign reset_seen = reset_hold == 3'd4;
  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_hold <= reset_q ? reset_hold + 3'd1 : 3'd0;
    end
  end

  // ASSERTIONS
  // Every line write comes exactly LATENCY cycles (9, within the specification's
  // bound of 10) after the flow read of its pixel that was not replayed.
  assert property (@(posedge clk) disable iff (reset_q || !reset_seen) !line_write || $past(flow_read & ~stall, LATENCY));

  // The second read of a straddle never meets a pixel in the clamp stage.
  assert property (@(posedge clk) disable iff (reset_q || !reset_seen) !(bank_valid & bank_straddle & ~bank_second) || !clamp_valid);

endmodule
