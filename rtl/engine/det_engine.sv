// ---------------------------------------------------------------------------
// det_engine.sv : four-state two-track detector engine
// ---------------------------------------------------------------------------

module det_engine
  import engine_pkg::*;
#(
  parameter int TAPS = 4,
  parameter int DEPTH = 16
) (
  input  logic        clk_ch,
  input  logic        ch_reset,
  input  logic        divider_hold,
  input  logic        run,
  output logic        running,
  input  logic        sample_valid,
  input  logic [39:0] sample_data,
  input  logic        sample_start,
  input  logic        sample_end,
  input  logic [23:0] cfg_target_a,
  input  logic [23:0] cfg_target_b,
  input  logic [7:0]  cfg_offset_init,
  input  logic [7:0]  cfg_gain_init,
  input  logic [2:0]  cfg_step_offset,
  input  logic [2:0]  cfg_step_gain,
  input  logic [3:0]  cfg_warmup,
  output logic        llr_valid,
  output logic [47:0] llr_data,
  output logic        llr_start,
  output logic        llr_end,
  output logic        status_busy,
  output logic [7:0]  status_offset,
  output logic [7:0]  status_gain,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // The last pair of a part reaches the LLR packer DEPTH + 7 steps after its
  // issue, so the tail ends exactly there.
  localparam int TAIL_STEPS = DEPTH + 7;

  // Pair k reaches the interpolators when pair k + 2 is issued. Tap j reads
  // the window at age 2 - (j - (TAPS-1)/2), where age 0 is the issued pair.
  localparam int LEAD = 2;
  localparam int WINDOW_AGE = LEAD + (TAPS - 1) / 2;

  // Steps from issue to the stage that a flag controls
  localparam int START_DELAY = 4;
  localparam int HOLD_STEPS = 5;

  logic                                clk_ch_gated;
  logic                                clk_d2_gated;
  logic                                clk_d4_gated;
  logic                                reset_ch;
  logic                                reset_d2;
  logic                                reset_d4;
  logic [1:0]                          phase;

  logic                                step;
  logic                                pair_valid;
  logic [19:0]                         pair_data;
  logic                                pair_first;
  logic                                pair_last;
  logic                                tail;
  logic                                tail_last;

  target_t [3:0]                       target_b;
  noiseless_t [1:0][STATES-1:0]        noiseless_a;
  noiseless_t [1:0][STATES-1:0]        noiseless_b;
  noiseless_square_t [1:0][STATES-1:0] square_b;
  logic [7:0]                          offset_initial;
  logic [7:0]                          gain_initial;
  logic [2:0]                          step_offset;
  logic [2:0]                          step_gain;
  logic                                emit;
  logic                                part_done;
  logic                                beat_transfer;
  logic [STATES-1:0]                   best_now;

  sample_t [WINDOW_AGE:1]              window_history;
  sample_t [TAPS-1:0]                  window;
  logic [HOLD_STEPS:1]                 first_delay;
  logic [START_DELAY:1]                tail_delay;
  logic                                initial_load;

  branch_t [STATES-1:0][STATES-1:0]    branch;
  logic [STATES-1:0][STATES-1:0]       select;
  reliability_t [STATES-1:0][STATES-1:0] gap;
  metric_t [STATES-1:0]                metric;
  scaled_t [STATES-1:0]                acs_scaled;
  logic [STATES-1:0][7:0]              offset;
  logic [STATES-1:0][7:0]              gain;
  interpolated_t [STATES-1:0]          interpolated_next;
  scaled_t [STATES-1:0]                scaled_next;
  scaled_t [STATES-1:0]                scaled;
  square_t [STATES-1:0]                square;
  product_t [STATES-1:0][3:0]          products;
  logic [STATES-1:0][TRACKS-1:0]       oldest_bit;
  reliability_t [STATES-1:0][TRACKS-1:0] oldest_reliability;

  // Scan is inserted by the flow
  assign scan_out = '0;

  // Clocks and resets
  engine_clocks u_clocks (
    .clk_ch       (clk_ch),
    .ch_reset     (ch_reset),
    .divider_hold (divider_hold),
    .run          (run),
    .test_mode    (test_mode),
    .clk_ch_gated (clk_ch_gated),
    .clk_d2_gated (clk_d2_gated),
    .clk_d4_gated (clk_d4_gated),
    .running      (running),
    .reset_ch     (reset_ch),
    .reset_d2     (reset_d2),
    .reset_d4     (reset_d4),
    .phase        (phase)
  );

  // Sample input
  sample_input #(
    .TAIL_STEPS (TAIL_STEPS)
  ) u_input (
    .clk_d2       (clk_d2_gated),
    .reset_d2     (reset_d2),
    .clk_ch       (clk_ch_gated),
    .reset_ch     (reset_ch),
    .phase        (phase),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_start (sample_start),
    .sample_end   (sample_end),
    .step         (step),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .tail         (tail),
    .tail_last    (tail_last)
  );

  // Control and configuration
  engine_control u_control (
    .clk_d4          (clk_d4_gated),
    .reset_d4        (reset_d4),
    .clk_ch          (clk_ch_gated),
    .reset_ch        (reset_ch),
    .step            (step),
    .pair_valid      (pair_valid),
    .pair_first      (pair_first),
    .part_done       (part_done),
    .phase           (phase),
    .best_now        (best_now),
    .offset          (offset),
    .gain            (gain),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .target_b        (target_b),
    .noiseless_a     (noiseless_a),
    .noiseless_b     (noiseless_b),
    .square_b        (square_b),
    .offset_initial  (offset_initial),
    .gain_initial    (gain_initial),
    .step_offset     (step_offset),
    .step_gain       (step_gain),
    .emit            (emit),
    .status_busy     (status_busy),
    .status_offset   (status_offset),
    .status_gain     (status_gain)
  );

  // Reader B window
  // A part's first pair clears the older samples, which stand for the
  // samples before the part.
  always_ff @(posedge clk_ch_gated) begin
    if (step) begin
      window_history[1] <= sample_t'(pair_data[11:6]);
      for (int age = 2; age <= WINDOW_AGE; age++) begin
        window_history[age] <= pair_first ? '0 : window_history[age-1];
      end
    end
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    if (j == WINDOW_AGE) begin : g_issued
      assign window[j] = sample_t'(pair_data[11:6]);
    end else begin : g_history
      assign window[j] = window_history[WINDOW_AGE-j];
    end
  end

  // Part start and tail flags
  // The survivor registers keep the initial offset and gain until the
  // update of step 0 is due, and the metrics start at zero in the step
  // before ACS step 0.
  always_ff @(posedge clk_ch_gated) begin
    if (reset_ch) begin
      first_delay <= '0;
      tail_delay <= '0;
    end else if (step) begin
      first_delay <= {first_delay[HOLD_STEPS-1:1], pair_first};
      tail_delay <= {tail_delay[START_DELAY-1:1], tail};
    end
  end

  assign initial_load = |first_delay;

  // Reader A branch metrics
  branch_metric u_branch_metric (
    .clk         (clk_ch_gated),
    .step        (step),
    .sample_a    (sample_t'(pair_data[5:0])),
    .prior_a     (prior_t'(pair_data[15:12])),
    .prior_b     (prior_t'(pair_data[19:16])),
    .tail        (tail),
    .noiseless_a (noiseless_a),
    .square_b    (square_b),
    .metric      (branch)
  );

  // Interpolators
  for (genvar s = 0; s < STATES; s++) begin : g_state
    interpolator #(
      .TAPS (TAPS)
    ) u_interpolator (
      .clk               (clk_ch_gated),
      .step              (step),
      .window            (window),
      .offset            (offset[s]),
      .select            (select[s]),
      .interpolated_all  (interpolated_next),
      .gain_all          (gain),
      .scaled_all        (scaled_next),
      .target_b          (target_b),
      .interpolated_next (interpolated_next[s]),
      .scaled_next       (scaled_next[s]),
      .scaled            (scaled[s]),
      .square            (square[s]),
      .products          (products[s])
    );
  end

  // Add-compare-select
  acs u_acs (
    .clk         (clk_ch_gated),
    .step        (step),
    .hold        (|first_delay[START_DELAY:1]),
    .start       (first_delay[START_DELAY]),
    .tail        (tail_delay[START_DELAY]),
    .branch      (branch),
    .square      (square),
    .products    (products),
    .scaled_next (scaled),
    .select      (select),
    .gap         (gap),
    .metric      (metric),
    .scaled      (acs_scaled)
  );

  // Offset and gain update
  survivor_update u_survivor_update (
    .clk            (clk_ch_gated),
    .step           (step),
    .initial_load   (initial_load),
    .offset_initial (offset_initial),
    .gain_initial   (gain_initial),
    .step_offset    (step_offset),
    .step_gain      (step_gain),
    .select         (select),
    .scaled         (acs_scaled),
    .noiseless_b    (noiseless_b),
    .offset         (offset),
    .gain           (gain)
  );

  // Soft output
  sova #(
    .DEPTH (DEPTH)
  ) u_sova (
    .clk                (clk_ch_gated),
    .step               (step),
    .select             (select),
    .gap                (gap),
    .oldest_bit         (oldest_bit),
    .oldest_reliability (oldest_reliability)
  );

  // LLR output
  llr_output #(
    .DEPTH (DEPTH)
  ) u_llr_output (
    .clk_ch             (clk_ch_gated),
    .reset_ch           (reset_ch),
    .step               (step),
    .phase              (phase),
    .clk_d4             (clk_d4_gated),
    .reset_d4           (reset_d4),
    .emit               (emit),
    .last               (pair_last),
    .metric             (metric),
    .oldest_bit         (oldest_bit),
    .oldest_reliability (oldest_reliability),
    .best_now           (best_now),
    .part_done          (part_done),
    .beat_transfer      (beat_transfer),
    .llr_valid          (llr_valid),
    .llr_data           (llr_data),
    .llr_start          (llr_start),
    .llr_end            (llr_end)
  );

endmodule
