// ---------------------------------------------------------------------------
// llr_collect.sv : lane merge, skid buffer and east port
// ---------------------------------------------------------------------------

module llr_collect (
  input  logic         clk_d4,
  input  logic         reset_d4,
  input  logic         port_clear,
  input  logic [7:0]   engine_running,
  input  logic [7:0]   engine_llr_valid,
  input  logic [383:0] engine_llr_data,
  input  logic [7:0]   engine_llr_start,
  input  logic [7:0]   engine_llr_end,
  output logic         hold,
  output logic [7:0]   running_mask,
  input  logic         llr_ready,
  output logic         llr_valid,
  output logic [383:0] llr_data,
  output logic         llr_start,
  output logic         llr_end,
  output logic [15:0]  sectors,
  output logic         collect_busy
);

  // Skid depth
  // The hold decision at clk_d4 edge n uses the count after n, which includes
  // the beat taken at n. run falls at n, the engine's run register follows at
  // n+1, and its gate enable at n+3, the clk_ch edge before the next common
  // edge. The engine therefore launches its last beat at n, which is taken at
  // n+4. One beat waiting at the port, the one taken at n and the one in
  // flight need three entries. The hold starts at a count of two, so a port
  // that is always ready never holds.
  localparam int DEPTH = 3;
  localparam int BEAT_BITS = 386;

  logic [7:0]           take;
  logic                 take_any;
  logic [BEAT_BITS-1:0] beat_in;
  logic [BEAT_BITS-1:0] entry_q [DEPTH];
  logic [BEAT_BITS-1:0] beat_out;
  logic [1:0]           write_pointer_q;
  logic [1:0]           read_pointer_q;
  logic [1:0]           count_q;
  logic [1:0]           count_next;
  logic                 pop;

  // Engine beats
  // running changes on the clk_ch edge before a common edge, so this register
  // tells whether the engine's clk_d4 branch ticked at the same edge.
  always_ff @(posedge clk_d4) begin
    running_mask <= engine_running;
  end

  assign take = running_mask & engine_llr_valid;
  assign take_any = |take;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign beat_in[48*lane +: 48] = engine_llr_data[48*lane +: 48] & {48{take[lane]}};
  end

  assign beat_in[384] = |(take & engine_llr_start);
  assign beat_in[385] = |(take & engine_llr_end);

  // Skid buffer
  assign pop = llr_valid & llr_ready;
  assign count_next = count_q + {1'b0, take_any} - {1'b0, pop};
  assign hold = count_next[1];

  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 2'd0;
    end else begin
      if (take_any) begin
        write_pointer_q <= (write_pointer_q == 2'd2) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == 2'd2) ? 2'd0 : read_pointer_q + 2'd1;
      end
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (take_any) begin
      entry_q[write_pointer_q] <= beat_in;
    end
  end

  // East port
  // llr_valid is cleared straight from the channel reset pipeline so that it
  // falls while the divided clocks still run.
  always_ff @(posedge clk_d4) begin
    if (reset_d4 | port_clear) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= count_next != 2'd0;
    end
  end

  assign beat_out = entry_q[read_pointer_q];
  assign llr_data = beat_out[383:0];
  // Flags qualified by valid, because the buffer entries have no reset
  assign llr_start = beat_out[384] & llr_valid;
  assign llr_end = beat_out[385] & llr_valid;

  // Sectors sent
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      sectors <= 16'd0;
    end else if (pop & llr_end) begin
      sectors <= sectors + 16'd1;
    end
  end

  assign collect_busy = count_q != 2'd0;

  // A beat arriving at a full buffer means the run round trip is longer than
  // the depth above.
  always_ff @(posedge clk_d4) begin
    if (~reset_d4) begin
      assert (~take_any | pop | (count_q != 2'd3));
    end
  end

endmodule
