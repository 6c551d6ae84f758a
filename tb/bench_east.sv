// ---------------------------------------------------------------------------
// bench_east.sv : LLR sink and in-order scoreboard on clk_d4 edges
// ---------------------------------------------------------------------------

module bench_east
  import bench_pkg::*;
(
  input  logic         clk_ch,
  input  logic         d4_edge,
  input  int           edge_count,
  input  logic         channel_window,
  input  logic         llr_valid,
  input  logic [383:0] llr_data,
  input  logic         llr_start,
  input  logic         llr_end,
  output logic         llr_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT      = 20;
  localparam int DATA_PRINT_LIMIT = 5;

  llr_beat_t   expected_queue[$];
  llr_beat_t   recorded_queue[$];
  logic        recording;
  int          ready_percent;
  int          low_cycles_left;
  int          beats_moved;
  int          beats_matched;
  int          sectors_ended;
  int          first_move_edge;
  int          last_move_edge;
  int          measured_beats;
  int          errors;
  int          data_errors;
  int          checks;
  logic        held;
  llr_beat_t   held_beat;
  llr_beat_t   previous_beat;
  logic        previous_valid;
  logic        d4_previous;
  logic        reset_seen;
  int          power_up_moves;
  logic [31:0] random_state;

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seeded_state(seed, 23);
    ready_percent = 100;
    low_cycles_left = 0;
    beats_moved = 0;
    beats_matched = 0;
    sectors_ended = 0;
    first_move_edge = -1;
    last_move_edge = -1;
    measured_beats = 0;
    errors = 0;
    data_errors = 0;
    checks = 0;
    held = 1'b0;
    held_beat = '0;
    previous_beat = '0;
    previous_valid = 1'b0;
    d4_previous = 1'b0;
    reset_seen = 1'b0;
    power_up_moves = 0;
    recording = 1'b0;
    llr_ready = 1'b1;
  end

  function automatic int pending();
    return expected_queue.size();
  endfunction

  task automatic expect_beat(llr_beat_t beat);
    expected_queue.push_back(beat);
  endtask

  task automatic flush();
    expected_queue.delete();
  endtask

  task automatic start_measure();
    first_move_edge = -1;
    last_move_edge = -1;
    measured_beats = 0;
  endtask

  task automatic report(string message);
    errors = errors + 1;
    if (errors - data_errors <= PRINT_LIMIT) begin
      $display("BENCH ERROR %0t: %s", $time, message);
    end
  endtask

  // Data mismatches are counted in full but printed sparingly, so that protocol errors stay visible.
  task automatic report_data(string message);
    errors = errors + 1;
    data_errors = data_errors + 1;
    if (data_errors <= DATA_PRINT_LIMIT) begin
      $display("BENCH ERROR %0t: %s", $time, message);
    end
  endtask

  // lanes that differ, for the error message
  function automatic string lane_list(llr_beat_t seen, llr_beat_t wanted);
    string text;

    text = "";
    for (int lane = 0; lane < 8; lane++) begin
      if (seen.data[48*lane +: 48] !== wanted.data[48*lane +: 48]) begin
        text = {text, $sformatf(" lane %0d got %012h want %012h", lane, seen.data[48*lane +: 48],
                                wanted.data[48*lane +: 48])};
      end
    end
    return text;
  endfunction

  // scoreboard
  always @(posedge clk_ch) begin
    llr_beat_t seen;

    seen = '{end_flag: llr_end, start_flag: llr_start, data: llr_data};

    // Moves are not compared from power-up until the first channel reset
    // window closes. From a random start state the specification leaves
    // llr_valid undefined before that reset, so a beat may move at power-up.
    if (channel_window === 1'b0 && !reset_seen) begin
      reset_seen = 1'b1;
      if (power_up_moves > 0) begin
        $display("BENCH NOTE %0t: %0d LLR beats moved at power-up before the first channel reset, not compared",
                 $time, power_up_moves);
      end
    end

    if (d4_edge) begin
      if (llr_valid === 1'b1 && llr_ready === 1'b1 && !reset_seen) begin
        power_up_moves = power_up_moves + 1;
      end else if (llr_valid === 1'b1 && llr_ready === 1'b1 && recording) begin
        // beats kept for the run to compare, with no expected data
        beats_moved = beats_moved + 1;
        recorded_queue.push_back(seen);
      end else if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
        beats_moved = beats_moved + 1;
        if (first_move_edge < 0) begin
          first_move_edge = edge_count;
        end
        last_move_edge = edge_count;
        measured_beats = measured_beats + 1;
        checks = checks + 1;

        if (expected_queue.size() == 0) begin
          report($sformatf("LLR beat %0d moved with no beat expected (lost order, repeat or stale beat)", beats_moved));
        end else begin
          if (seen.start_flag !== expected_queue[0].start_flag || seen.end_flag !== expected_queue[0].end_flag) begin
            report($sformatf("LLR beat %0d llr_start/llr_end %b%b, expected %b%b", beats_moved, seen.start_flag,
                             seen.end_flag, expected_queue[0].start_flag, expected_queue[0].end_flag));
          end else if (seen.data !== expected_queue[0].data) begin
            report_data($sformatf("LLR beat %0d data differs:%s", beats_moved, lane_list(seen, expected_queue[0])));
          end else begin
            beats_matched = beats_matched + 1;
          end
          if (expected_queue[0].end_flag) begin
            sectors_ended = sectors_ended + 1;
          end
          void'(expected_queue.pop_front());
        end
      end

      // a beat not taken stays unchanged
      if (held && !channel_window) begin
        checks = checks + 1;
        if (llr_valid !== 1'b1 || seen !== held_beat) begin
          report("LLR beat changed or withdrawn before it moved");
        end
      end
      held = (llr_valid === 1'b1) && (llr_ready !== 1'b1);
      held_beat = seen;
    end

    // east outputs are clk_d4 outputs, so they change only at clk_d4 edges
    if (!channel_window && !d4_previous) begin
      checks = checks + 1;
      if (llr_valid !== previous_valid || seen !== previous_beat) begin
        report("LLR outputs changed away from a clk_d4 edge marked by phase_west");
      end
    end
    previous_valid = llr_valid;
    previous_beat = seen;
    d4_previous = d4_edge;
  end

  // llr_ready changes at the clk_ch falling edge, within its input budget
  always @(negedge clk_ch) begin
    if (low_cycles_left > 0) begin
      llr_ready = 1'b0;
      low_cycles_left = low_cycles_left - 1;
    end else if (ready_percent >= 100) begin
      llr_ready = 1'b1;
    end else begin
      random_state = next_random(random_state);
      llr_ready = (random_state % 100) < 32'(ready_percent);
    end
  end

endmodule
