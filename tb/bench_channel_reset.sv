// ---------------------------------------------------------------------------
// bench_channel_reset.sv : channel reset window and quiet port checks
// ---------------------------------------------------------------------------

module bench_channel_reset (
  input  logic clk_ch,
  input  logic rst_n,
  input  logic ingest_ready,
  input  logic llr_valid,
  input  logic d2_edge,
  output logic channel_window
);

  timeunit 1ns;
  timeprecision 1ps;

  // Edges count from the first clk_ch edge after rst_n falls, as in the
  // specification, section 7.1, whose sequence runs at least 20 cycles.
  localparam int READY_LOW_EDGE   = 8;
  localparam int VALID_LOW_EDGE   = 10;
  localparam int SEQUENCE_EDGES   = 22;
  localparam int RELEASE_EDGES    = 10;

  int errors;
  int checks;
  int resets_completed;
  int edges_since_fall;
  int edges_since_rise;
  int window_close_edge;
  int ready_low_edge;
  int valid_low_edge;
  logic rst_n_previous;
  logic ready_seen_low;

  initial begin
    channel_window = 1'b1;
    errors = 0;
    checks = 0;
    resets_completed = 0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    window_close_edge = 0;
    ready_low_edge = 0;
    valid_low_edge = 0;
    rst_n_previous = 1'b1;
    ready_seen_low = 1'b0;
  end

  always @(posedge clk_ch) begin
    int number;
    int rise_number;
    logic fall;

    fall = (rst_n === 1'b0) && (rst_n_previous !== 1'b0);
    number = fall ? 1 : edges_since_fall + 1;
    rise_number = (rst_n === 1'b1) ? edges_since_rise + 1 : 0;
    rst_n_previous <= rst_n;
    edges_since_rise <= rise_number;

    if (fall || channel_window) begin
      edges_since_fall <= number;

      // ingest port quiet
      if (number >= READY_LOW_EDGE && (rst_n !== 1'b1 || number <= SEQUENCE_EDGES || rise_number <= RELEASE_EDGES)) begin
        checks <= checks + 1;
        if (ingest_ready !== 1'b0) begin
          errors <= errors + 1;
          $display("BENCH ERROR %0t: ingest_ready %b at clk_ch edge %0d of a channel reset", $time, ingest_ready, number);
        end
      end

      // east port quiet until traffic restarts
      if (number >= VALID_LOW_EDGE) begin
        checks <= checks + 1;
        if (llr_valid !== 1'b0) begin
          errors <= errors + 1;
          $display("BENCH ERROR %0t: llr_valid %b at clk_ch edge %0d of a channel reset", $time, llr_valid, number);
        end
      end

      // first edges with each port low, for the record
      if (fall) begin
        ready_low_edge <= (ingest_ready === 1'b0) ? 1 : 0;
        valid_low_edge <= (llr_valid === 1'b0) ? 1 : 0;
      end else begin
        if (ready_low_edge == 0 && ingest_ready === 1'b0) begin
          ready_low_edge <= number;
        end
        if (valid_low_edge == 0 && llr_valid === 1'b0) begin
          valid_low_edge <= number;
        end
      end

      // end of the window
      if (fall) begin
        channel_window <= 1'b1;
        ready_seen_low <= 1'b0;
      end else if (number >= READY_LOW_EDGE && ingest_ready === 1'b0) begin
        ready_seen_low <= 1'b1;
      end else if (rst_n === 1'b1 && ready_seen_low && ingest_ready === 1'b1 && d2_edge) begin
        channel_window <= 1'b0;
        resets_completed <= resets_completed + 1;
        window_close_edge <= number;
        $display("BENCH NOTE %0t: channel reset: ingest_ready low from edge %0d, llr_valid low from edge %0d, ingest_ready high again at edge %0d",
                 $time, ready_low_edge, valid_low_edge, number);
      end
    end
  end

endmodule
