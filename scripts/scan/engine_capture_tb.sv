// ---------------------------------------------------------------------------
// engine_capture_tb.sv : scan load, capture and unload of one engine
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module engine_capture_tb;

  localparam int CHAINS = 4;
  localparam int DATA_BITS = 120;

  // Test cycle, from the clock edge
  localparam int INPUT_TIME = 1000;
  localparam int FALL_TIME = 5000;
  localparam int STATE_TIME = 7000;
  localparam int STROBE_TIME = 8000;
  localparam int PRESTATE_TIME = 9000;
  localparam int TEST_PERIOD = 10000;

  logic                 clk_ch = 1'b0;
  logic                 test_mode = 1'b1;
  logic                 scan_en = 1'b1;
  logic [CHAINS-1:0]    scan_in;
  logic [CHAINS-1:0]    scan_out;
  logic [DATA_BITS-1:0] data;
  logic [2:0]           pulses;
  logic                 next_scan_en;
  logic [CHAINS-1:0]    next_scan_in;
  logic [DATA_BITS-1:0] next_data;
  int                   action;
  int                   cycles;
  int                   stimulus;
  int                   response;
  int                   state;
  string                stimulus_file;
  string                response_file;
  string                state_file;

  // Data inputs
  logic        ch_reset;
  logic        divider_hold;
  logic        run;
  logic        sample_valid;
  logic [39:0] sample_data;
  logic        sample_start;
  logic        sample_end;
  logic [23:0] cfg_target_a;
  logic [23:0] cfg_target_b;
  logic [7:0]  cfg_offset_init;
  logic [7:0]  cfg_gain_init;
  logic [2:0]  cfg_step_offset;
  logic [2:0]  cfg_step_gain;
  logic [3:0]  cfg_warmup;

  assign {ch_reset, divider_hold, run, sample_valid, sample_data, sample_start, sample_end, cfg_target_a,
          cfg_target_b, cfg_offset_init, cfg_gain_init, cfg_step_offset, cfg_step_gain, cfg_warmup} = data;

  det_engine u_engine (
    .clk_ch          (clk_ch),
    .ch_reset        (ch_reset),
    .divider_hold    (divider_hold),
    .run             (run),
    .running         (),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_start    (sample_start),
    .sample_end      (sample_end),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .llr_valid       (),
    .llr_data        (),
    .llr_start       (),
    .llr_end         (),
    .status_busy     (),
    .status_offset   (),
    .status_gain     (),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Register states and macro pins, written by the simulation script
  `include "capture_probes.svh"

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("state=%s", state_file)) begin
      $display("CAPTURE FAIL: the bench needs +stimulus, +response and +state");
      $finish;
    end
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    state = $fopen(state_file, "w");
    if (stimulus == 0 || response == 0 || state == 0) begin
      $display("CAPTURE FAIL: cannot open the stimulus, response or state file");
      $finish;
    end
    $display("BENCH chains %0d data %0d", CHAINS, DATA_BITS);

    // Test cycles
    // Each line gives the pulses at the cycle's edge and the inputs for the
    // tester's input window. Only clk_ch reaches the engine.
    while ($fscanf(stimulus, "%b %b %d %b %b\n", pulses, next_scan_en, action, next_scan_in, next_data) == 5) begin
      clk_ch = pulses[2];
      #(INPUT_TIME);
      scan_en = next_scan_en;
      scan_in = next_scan_in;
      data = next_data;
      #(FALL_TIME - INPUT_TIME);
      clk_ch = 1'b0;
      #(STATE_TIME - FALL_TIME);
      if (action == 2) write_state(state, "post");
      #(STROBE_TIME - STATE_TIME);
      $fdisplay(response, "%b", scan_out);
      #(PRESTATE_TIME - STROBE_TIME);
      if (action == 1) write_state(state, "pre");
      #(TEST_PERIOD - PRESTATE_TIME);
      cycles++;
    end
    $fclose(response);
    $fclose(state);
    $display("APPLIED %0d cycles", cycles);
    $finish;
  end

endmodule
