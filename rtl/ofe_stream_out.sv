// Output FIFO and AXI4-Stream master for the flow beats.
module ofe_stream_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] beat_data,  // bits 63:61 and 55:53 are always 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        beat_first,
  input  logic        beat_last,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        credit_return,
  output logic        holding                 // a beat is in the queue or in a slot
);

  localparam int DEPTH = 16;
  localparam int ENTRY_BITS = 60;

  // CLOCK GATE

  logic reset_q;
  logic gated_clk;
  logic [4:0] count;
  logic       output_valid;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  ofe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (reset | reset_q | beat_valid | (count != 5'd0) | output_valid | credit_return),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // FIFO
  // The queue ends in two output slots, and the port is driven from the head slot. A slot is refilled from the
  // queue on the state of the slots alone, so that m_axis_tready reaches only the few flops of that state and
  // never the slots' load enables.
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] slot [2];
  logic [1:0]            slot_valid;
  logic                  head_slot;
  logic                  fill_slot;
  logic                  pop;
  logic                  load;

  assign head = entries[read_pointer];
  assign pop = m_axis_tvalid && m_axis_tready;
  assign load = (count != 5'd0) && !slot_valid[!head_slot];
  assign fill_slot = slot_valid[head_slot] ? !head_slot : head_slot;
  assign output_valid = slot_valid[head_slot];

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      entries[write_pointer] <= {beat_last, beat_first, beat_data[60:56], beat_data[52:0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      slot_valid <= 2'b00;
      head_slot <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(beat_valid) - 5'(load);
      for (int i = 0; i < 2; i++) begin
        if (load && fill_slot == 1'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (pop && head_slot == 1'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (pop) begin
        head_slot <= !head_slot;
      end
      credit_return <= pop;
    end
  end

  // The slots' tlast and tuser bits are cleared with the queue, so that the port shows no unknown after a reset.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (reset_q) begin
        slot[i][59:58] <= 2'b00;
      end else if (load && fill_slot == 1'(i)) begin
        slot[i] <= head;
      end
    end
  end

  // STREAM

  // tvalid is masked with the incoming reset as well as reset_q, so that it falls
  // on the edge where the synchronized reset arrives.
  assign m_axis_tvalid = output_valid && !reset && !reset_q;
  assign holding = ((count != 5'd0) || (slot_valid != 2'b00)) && !reset && !reset_q;
  assign m_axis_tdata = {3'd0, slot[head_slot][57:53], 3'd0, slot[head_slot][52:0]};
  assign m_axis_tuser = slot[head_slot][58];
  assign m_axis_tlast = slot[head_slot][59];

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

  // The sequencer starts a pixel only with a credit, so a beat never meets a full FIFO.
  fifo_overflow : assert property (@(posedge gated_clk) disable iff (reset_q || !reset_seen)
                                   !beat_valid || count != 5'd16 || load);

  // The older beat is always at the head, so the second slot fills only behind a full head.
  slot_order : assert property (@(posedge gated_clk) disable iff (reset_q || !reset_seen)
                                !slot_valid[!head_slot] || slot_valid[head_slot]);

endmodule
