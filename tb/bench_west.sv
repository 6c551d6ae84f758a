// ---------------------------------------------------------------------------
// bench_west.sv : ingest source on the bench's clk_d2 edges
// ---------------------------------------------------------------------------

module bench_west
  import bench_pkg::*;
(
  input  logic         clk_ch,
  input  logic         d2_edge,
  input  logic         channel_window,
  input  logic         ingest_ready,
  output logic         ingest_valid,
  output logic [319:0] ingest_data,
  output logic         ingest_start,
  output logic         ingest_end
);

  timeunit 1ns;
  timeprecision 1ps;

  ingest_beat_t beat_queue[$];
  int           gap_percent;
  logic         paused;
  int           beats_moved;
  int           errors;
  int           checks;
  logic         update_due;
  logic         keep_offer;
  logic         ready_previous;
  logic         d2_previous;
  logic [31:0]  random_state;

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seeded_state(seed, 11);
    gap_percent = 0;
    paused = 1'b0;
    beats_moved = 0;
    errors = 0;
    checks = 0;
    update_due = 1'b0;
    keep_offer = 1'b0;
    ready_previous = 1'b0;
    d2_previous = 1'b0;
    ingest_valid = 1'b0;
    ingest_data = '0;
    ingest_start = 1'b0;
    ingest_end = 1'b0;
  end

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic int pending();
    return beat_queue.size();
  endfunction

  task automatic push(ingest_beat_t beat);
    beat_queue.push_back(beat);
  endtask

  // The channel reset discards the offer, so the beat is dropped too.
  task automatic flush();
    beat_queue.delete();
    drive_idle();
  endtask

  // Idle cycles carry random data and flags, which the design must ignore.
  task automatic drive_idle();
    ingest_valid = 1'b0;
    for (int word = 0; word < 10; word++) begin
      ingest_data[32*word +: 32] = random_word();
    end
    ingest_start = random_word() < 32'h4000_0000;
    ingest_end = random_word() < 32'h4000_0000;
  endtask

  // transfers and ready timing
  always @(posedge clk_ch) begin
    if (d2_edge) begin
      if (ingest_valid === 1'b1 && ingest_ready === 1'b1 && beat_queue.size() > 0) begin
        void'(beat_queue.pop_front());
        beats_moved <= beats_moved + 1;
      end
      keep_offer <= (ingest_valid === 1'b1) && (ingest_ready !== 1'b1);
    end
    update_due <= d2_edge;

    // ingest_ready is a clk_d2 output, so it changes only at clk_d2 edges
    if (!channel_window) begin
      checks <= checks + 1;
      if (!d2_previous && ingest_ready !== ready_previous) begin
        errors <= errors + 1;
        $display("BENCH ERROR %0t: ingest_ready changed away from a clk_d2 edge marked by phase_west", $time);
      end
    end
    ready_previous <= ingest_ready;
    d2_previous <= d2_edge;
  end

  // Inputs change at the clk_ch falling edge after the launching clk_d2 edge,
  // inside the 1000 ps input budget.
  always @(negedge clk_ch) begin
    if (update_due) begin
      // an offer is held until it is taken
      if (!keep_offer || ingest_valid !== 1'b1) begin
        if (!paused && beat_queue.size() > 0 && (random_word() % 100) >= 32'(gap_percent)) begin
          ingest_valid = 1'b1;
          ingest_data = beat_queue[0].data;
          ingest_start = beat_queue[0].start_flag;
          ingest_end = beat_queue[0].end_flag;
        end else begin
          drive_idle();
        end
      end
    end
  end

endmodule
