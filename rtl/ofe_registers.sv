// AHB-Lite register block on hclk.
module ofe_registers (
  input  logic         hclk,
  input  logic         reset,
  input  logic         reset_pending,
  input  logic         hresetn,
  input  logic         test_mode,

  input  logic         hsel,
  input  logic [11:2]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,

  output logic         apply,
  output logic [15:0]  applied_threshold,
  output logic [1:0]   applied_coef_set,
  input  logic         apply_pending,

  output logic         coef_post,
  output logic [5:0]   coef_address,
  output logic         coef_write,
  output logic [249:0] coef_data,
  input  logic         coef_pending,
  input  logic         coef_read_load,
  input  logic [249:0] coef_read_data,
  input  logic         coef_done,

  input  logic         core_ready,
  input  logic         busy,
  input  logic [1:0]   active_set,
  input  logic         active_valid,
  input  logic [3:0]   sets_in_use,
  input  logic         tile_done,
  input  logic [2:0]   tiles_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h4F46_4531;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0100;

  // Word indices of haddr[11:2]
  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CONFIG = 10'h001;
  localparam logic [9:0] INDEX_CONTROL = 10'h002;
  localparam logic [9:0] INDEX_STATUS = 10'h003;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'h004;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] INDEX_TILE_COUNT = 10'h006;
  localparam logic [9:0] INDEX_COEF_CMD = 10'h010;

  localparam logic [1:0] RESPOND = 2'd0;
  localparam logic [1:0] DECIDE = 2'd1;
  localparam logic [1:0] ERROR_END = 2'd2;

  logic reset_q;
  logic blocked;

  always_ff @(posedge hclk) begin
    reset_q <= reset;
  end

  // Transfers wait from the first edge that sees the pin low until the registers have taken their
  // reset values, however short the pulse.
  assign blocked = reset_pending || reset_q;

  // ADDRESS PHASE

  // These flops are cleared by the pin itself rather than by the synchronized reset, so
  // that a transfer in the first cycle after hresetn rises is caught and held below.
  logic       pin_clear;
  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_index;
  logic       phase_size_ok;
  logic [1:0] response_state;

  assign pin_clear = !hresetn && !test_mode;

  always_ff @(posedge hclk) begin
    if (pin_clear) begin
      phase_valid <= 1'b0;
    end else if (hready) begin
      phase_valid <= hsel && htrans[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_write <= hwrite;
      phase_index <= haddr[11:2];
      phase_size_ok <= hsize == 3'd2;
    end
  end

  // DATA PHASE DECODE

  logic select_control;
  logic select_coef_cmd;
  logic select_coef_data;
  logic early_error;
  logic need_data;
  logic late_error;
  logic perform_now;
  logic perform_late;
  logic [31:0] late_data;

  assign select_control = phase_index == INDEX_CONTROL;
  assign select_coef_cmd = phase_index == INDEX_COEF_CMD;
  assign select_coef_data = phase_index[9:3] == 7'd1;

  assign early_error = phase_valid && !blocked && response_state == RESPOND &&
                       (!phase_size_ok ||
                        (phase_write && coef_pending && (select_coef_cmd || select_coef_data)));

  // CONTROL and COEF_CMD can only be judged with the written data, which arrives in this
  // cycle. To keep hwdata out of the response path they take one wait state, and only
  // when the outcome can be an ERROR.
  assign need_data = phase_valid && !blocked && response_state == RESPOND && phase_size_ok &&
                     phase_write &&
                     ((select_control && apply_pending) ||
                      (select_coef_cmd && !coef_pending && sets_in_use != 4'd0));

  assign late_error = response_state == DECIDE &&
                      ((select_control && late_data[0] && apply_pending) ||
                       (select_coef_cmd && late_data[8] && sets_in_use[late_data[5:4]]));

  assign perform_now = phase_valid && !blocked && response_state == RESPOND && !early_error &&
                       !need_data;
  assign perform_late = response_state == DECIDE && !late_error;

  always_ff @(posedge hclk) begin
    if (pin_clear) begin
      response_state <= RESPOND;
    end else begin
      case (response_state)
        RESPOND: begin
          if (early_error) begin
            response_state <= ERROR_END;
          end else if (need_data) begin
            response_state <= DECIDE;
          end
        end
        DECIDE: begin
          response_state <= late_error ? ERROR_END : RESPOND;
        end
        default: begin
          response_state <= RESPOND;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (need_data) begin
      late_data <= hwdata;
    end
  end

  // RESPONSE

  assign hreadyout = !phase_valid || perform_now || perform_late || response_state == ERROR_END;
  assign hresp = phase_valid && (early_error || late_error || response_state == ERROR_END);

  // WRITES

  logic        write_strobe;
  logic [31:0] write_value;

  assign write_strobe = phase_write && (perform_now || perform_late);
  assign write_value = response_state == DECIDE ? late_data : hwdata;

  logic [15:0] config_threshold;
  logic [1:0]  config_coef_set;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_events;
  logic [15:0] done_count;
  logic [15:0] dropped_count;
  logic [31:0] coef_words [8];

  assign apply = write_strobe && select_control && write_value[0];
  assign coef_post = write_strobe && select_coef_cmd;
  assign irq_events = {coef_done, tiles_dropped != 3'd0, tile_done};

  always_ff @(posedge hclk) begin
    if (reset_q) begin
      config_threshold <= THRESHOLD_RESET;
      config_coef_set <= 2'd0;
      applied_threshold <= THRESHOLD_RESET;
      applied_coef_set <= 2'd0;
      irq_enable <= 3'd0;
    end else if (write_strobe) begin
      if (phase_index == INDEX_CONFIG) begin
        config_threshold <= write_value[15:0];
        config_coef_set <= write_value[17:16];
      end
      if (apply) begin
        applied_threshold <= config_threshold;
        applied_coef_set <= config_coef_set;
      end
      if (phase_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= write_value[2:0];
      end
    end
  end

  // A new event wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge hclk) begin
    if (reset_q) begin
      irq_status <= 3'd0;
    end else if (write_strobe && phase_index == INDEX_IRQ_STATUS) begin
      irq_status <= (irq_status & ~write_value[2:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset_q) begin
      done_count <= 16'd0;
      dropped_count <= 16'd0;
    end else begin
      done_count <= done_count + 16'(tile_done);
      dropped_count <= dropped_count + 16'(tiles_dropped);
    end
  end

  assign irq = (irq_status & irq_enable) != 3'd0;

  // COEFFICIENT COMMAND

  // COEF_DATA and the command fields are the data that the coefficient crossing holds, so
  // they change only while no command is pending (writes get an ERROR otherwise) and no reset
  // clears them.
  always_ff @(posedge hclk) begin
    if (coef_post) begin
      coef_address <= write_value[5:0];
      coef_write <= write_value[8];
    end
  end

  logic [255:0] read_words;

  assign read_words = {6'd0, coef_read_data};

  for (genvar word = 0; word < 8; word++) begin : g_coef_word
    localparam logic [31:0] MASK = word == 7 ? 32'h03FF_FFFF : 32'hFFFF_FFFF;

    always_ff @(posedge hclk) begin
      if (coef_read_load) begin
        coef_words[word] <= read_words[32*word +: 32];
      end else if (write_strobe && select_coef_data && phase_index[2:0] == 3'(word)) begin
        coef_words[word] <= write_value & MASK;
      end
    end
  end

  assign coef_data = {coef_words[7][25:0], coef_words[6], coef_words[5], coef_words[4],
                      coef_words[3], coef_words[2], coef_words[1], coef_words[0]};

  // READS

  always_comb begin
    hrdata = 32'd0;
    case (phase_index)
      INDEX_ID: hrdata = ID_VALUE;
      INDEX_CONFIG: hrdata = {14'd0, config_coef_set, config_threshold};
      INDEX_STATUS: hrdata = {20'd0, sets_in_use, 1'b0, active_valid, active_set, busy,
                              coef_pending, apply_pending, core_ready};
      INDEX_IRQ_STATUS: hrdata = {29'd0, irq_status};
      INDEX_IRQ_ENABLE: hrdata = {29'd0, irq_enable};
      INDEX_TILE_COUNT: hrdata = {dropped_count, done_count};
      default: begin
        if (select_coef_data) begin
          hrdata = coef_words[phase_index[2:0]];
        end
      end
    endcase
  end

endmodule
