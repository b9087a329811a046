// Per-pixel schedule of the back end: tile hand-off, window reads, coefficient fetches and filter issue.
module ofe_sequencer #(
  parameter int MULTIPLIERS = 49
) (
  input  logic        clk,
  input  logic        reset,

  // TILE HAND-OFF
  input  logic        warped_valid,
  input  logic [5:0]  warped_width,
  input  logic [5:0]  warped_height,
  input  logic [15:0] warped_threshold,
  input  logic [1:0]  warped_coef_set,
  output logic        warped_taken,
  output logic        back_idle,
  input  logic        tile_complete,
  output logic        back_set_valid,
  output logic [1:0]  back_set,
  output logic        filter_set_valid,
  output logic [1:0]  filter_set,
  input  logic        filter_done,       // the tile's last response is on the output
  input  logic        credit_return,

  // LINE BUFFER READS
  output logic        line_read,
  output logic [7:0]  line_address,
  output logic        window_row_load,   // the read fills a whole window row
  output logic        window_column_load,
  output logic [2:0]  window_row,
  output logic [2:0]  window_byte,
  output logic        window_shift,

  // COEFFICIENT FETCH
  output logic        fetch,
  output logic [5:0]  fetch_address,

  // FILTER ISSUE
  output logic        issue_valid,
  output logic        issue_frame,
  output logic        issue_half,
  output logic [2:0]  issue_orientation,
  output logic [4:0]  issue_x,
  output logic [4:0]  issue_y,
  output logic        issue_first,
  output logic        issue_last,
  output logic [15:0] issue_threshold
);

  localparam int SLOTS = (MULTIPLIERS == 49) ? 16 : 32;
  localparam logic [4:0] LAST_SLOT = 5'(SLOTS - 1);
  localparam int ISSUE_DELAY = 2;
  localparam logic [4:0] CREDITS = 5'd16;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WAIT,
    RUN
  } state_t;

  generate
    if (MULTIPLIERS != 25 && MULTIPLIERS != 49) begin : g_illegal
      ofe_multipliers_must_be_25_or_49 u_illegal_multipliers ();
    end
  endgenerate

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // TILE STATE

  state_t      state;
  logic [2:0]  count;       // row being read while loading a window
  logic [4:0]  slot;
  logic [4:0]  x;
  logic [4:0]  y;
  logic [4:0]  last_x;
  logic [4:0]  last_y;
  logic [15:0] tile_threshold;
  logic [1:0]  tile_set;
  logic        back_busy;
  logic        filter_busy;
  logic [4:0]  credits;

  logic row_end;
  logic tile_end;
  logic credit_ok;
  logic slot_end;
  logic start;

  assign warped_taken = warped_valid & ~back_busy & ~reset_q;

  assign row_end = (x == last_x);
  assign tile_end = row_end & (y == last_y);
  assign credit_ok = (credits != 5'd0);
  assign slot_end = (slot == LAST_SLOT);

  always_comb begin
    case (state)
      LOAD:    start = (count == 3'd6) & credit_ok;
      WAIT:    start = credit_ok;
      RUN:     start = slot_end & ~row_end & credit_ok;
      default: start = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= IDLE;
      count <= 3'd0;
      slot <= 5'd0;
      x <= 5'd0;
      y <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (warped_taken) begin
            state <= LOAD;
            count <= 3'd0;
            x <= 5'd0;
            y <= 5'd0;
          end
        end

        LOAD: begin
          count <= count + 3'd1;
          if (count == 3'd6) begin
            state <= credit_ok ? RUN : WAIT;
            slot <= 5'd0;
          end
        end

        WAIT: begin
          if (credit_ok) begin
            state <= RUN;
            slot <= 5'd0;
          end
        end

        default: begin
          slot <= slot + 5'd1;
          if (slot_end) begin
            slot <= 5'd0;
            if (tile_end) begin
              state <= IDLE;
            end else if (row_end) begin
              state <= LOAD;
              count <= 3'd0;
              x <= 5'd0;
              y <= y + 5'd1;
            end else begin
              state <= credit_ok ? RUN : WAIT;
              x <= x + 5'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (warped_taken) begin
      last_x <= 5'(warped_width - 6'd1);
      last_y <= 5'(warped_height - 6'd1);
      tile_threshold <= warped_threshold;
      tile_set <= warped_coef_set;
    end
  end

  // BACK END OCCUPANCY

  always_ff @(posedge clk) begin
    if (reset_q) begin
      back_busy <= 1'b0;
      filter_busy <= 1'b0;
    end else begin
      if (warped_taken) begin
        back_busy <= 1'b1;
      end else if (tile_complete) begin
        back_busy <= 1'b0;
      end

      if (warped_taken) begin
        filter_busy <= 1'b1;
      end else if (filter_done) begin
        filter_busy <= 1'b0;
      end
    end
  end

  assign back_idle = ~back_busy;
  assign back_set_valid = back_busy;
  assign back_set = tile_set;
  assign filter_set_valid = filter_busy;
  assign filter_set = tile_set;

  // OUTPUT CREDITS

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + 5'(credit_return) - 5'(start);
    end
  end

  // LINE BUFFER READS

  // A row start reads word 0 of the seven rows into the window directly. Every other
  // pixel reads the next pixel's new column during slots 1 to 7, long before the
  // shift at the end of slot 1 of that pixel.
  logic       load_read;
  logic       column_read;
  logic [5:0] next_column;
  logic [2:0] read_row;
  logic [2:0] read_word;
  logic [5:0] region_row;
  logic [7:0] read_address;

  assign load_read = (state == LOAD);
  assign column_read = (state == RUN) & (slot >= 5'd1) & (slot <= 5'd7) & ~row_end;
  assign next_column = 6'(x) + 6'd7;
  assign read_row = load_read ? count : 3'(slot - 5'd1);
  assign read_word = load_read ? 3'd0 : next_column[5:3];
  assign region_row = 6'(y) + 6'(read_row);
  assign read_address = 8'({region_row, 2'b00}) + 8'(region_row) + 8'(read_word);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      line_read <= 1'b0;
      window_row_load <= 1'b0;
      window_column_load <= 1'b0;
      window_shift <= 1'b0;
    end else begin
      line_read <= load_read | column_read;
      window_row_load <= load_read;
      window_column_load <= column_read;
      window_shift <= (state == RUN) & (slot == 5'd0) & (x != 5'd0);
    end
    line_address <= read_address;
    window_row <= read_row;
    window_byte <= next_column[2:0];
  end

  // COEFFICIENT FETCH

  generate
    if (MULTIPLIERS == 49) begin : g_fetch_pair
      assign fetch = (state == RUN);
      assign fetch_address = {tile_set, slot[3:0]};
    end else begin : g_fetch_half
      assign fetch = (state == RUN) & slot[0];
      assign fetch_address = {tile_set, slot[4:2], slot[1]};
    end
  endgenerate

  // ISSUE

  // The issue trails the schedule by two cycles. With the operand register of the
  // array this matches the three cycles from a fetch decision to the staging register.
  logic       pipe_valid [ISSUE_DELAY];
  logic [4:0] pipe_slot  [ISSUE_DELAY];
  logic [4:0] pipe_x     [ISSUE_DELAY];
  logic [4:0] pipe_y     [ISSUE_DELAY];
  logic       pipe_first [ISSUE_DELAY];
  logic       pipe_last  [ISSUE_DELAY];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 0; i < ISSUE_DELAY; i++) begin
        pipe_valid[i] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= (state == RUN);
      for (int i = 1; i < ISSUE_DELAY; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
      end
    end

    pipe_slot[0] <= slot;
    pipe_x[0] <= x;
    pipe_y[0] <= y;
    pipe_first[0] <= (x == 5'd0) & (y == 5'd0);
    pipe_last[0] <= tile_end;
    for (int i = 1; i < ISSUE_DELAY; i++) begin
      pipe_slot[i] <= pipe_slot[i-1];
      pipe_x[i] <= pipe_x[i-1];
      pipe_y[i] <= pipe_y[i-1];
      pipe_first[i] <= pipe_first[i-1];
      pipe_last[i] <= pipe_last[i-1];
    end
  end

  assign issue_valid = pipe_valid[ISSUE_DELAY-1];
  assign issue_x = pipe_x[ISSUE_DELAY-1];
  assign issue_y = pipe_y[ISSUE_DELAY-1];
  assign issue_first = pipe_first[ISSUE_DELAY-1];
  assign issue_last = pipe_last[ISSUE_DELAY-1];
  assign issue_frame = pipe_slot[ISSUE_DELAY-1][0];

  // The tile register changes only at a hand-off, which waits for the previous tile to complete.
  assign issue_threshold = tile_threshold;

  generate
    if (MULTIPLIERS == 49) begin : g_issue_pair
      assign issue_half = 1'b0;
      assign issue_orientation = pipe_slot[ISSUE_DELAY-1][3:1];
    end else begin : g_issue_half
      assign issue_half = pipe_slot[ISSUE_DELAY-1][1];
      assign issue_orientation = pipe_slot[ISSUE_DELAY-1][4:2];
    end
  endgenerate

  // CHECKS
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

  always_ff @(posedge clk) begin
    if (!reset_q && reset_seen) begin
      assert (credits <= CREDITS);
      assert (!(warped_taken && (state != IDLE || filter_busy)));
    end
  end

endmodule
