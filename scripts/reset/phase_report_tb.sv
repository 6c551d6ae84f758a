// ---------------------------------------------------------------------------
// phase_report_tb.sv : divider phase after rst_n in each clk_ch phase
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module phase_report_tb;

  localparam int CH_HIGH_PS      = 555;
  localparam int CH_LOW_PS       = 556;
  localparam int WR_HALF_PS      = 833;
  localparam int PCLK_HALF_PS    = 5000;
  localparam int RUNS            = 4;
  localparam int DIVIDERS        = 9;
  localparam int RESET_CH_CYCLES = 4;
  localparam int FIRST_RELEASE   = 8;
  localparam int SAMPLE_EDGES    = 100;
  localparam int RUN_EDGES       = 120;
  localparam int CHECK_DELAY     = 4;
  localparam int ARM_DELAY       = 8;
  localparam int NONE            = -1;
  localparam int WATCHDOG_PS     = 2_000_000;

  // Ports
  logic         clk_ch;
  logic         rst_n;
  logic         ingest_ready;
  logic         llr_valid;
  logic [383:0] llr_data;
  logic         llr_start;
  logic         llr_end;
  logic         phase_west;
  logic         phase_east;
  logic         clk_wr;
  logic [255:0] write_bus_out;
  logic         pclk;
  logic         presetn;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [36:0]  scan_out;

  // Divided clocks, top first
  logic [DIVIDERS-1:0] clock_d2;
  logic [DIVIDERS-1:0] clock_d4;
  logic [DIVIDERS-1:0] previous_d2;
  logic [DIVIDERS-1:0] previous_d4;
  logic [DIVIDERS-1:0] low_d2;
  logic [DIVIDERS-1:0] armed;
  string               divider_name [DIVIDERS];

  // Results per run and divider
  int first_d2 [RUNS][DIVIDERS];
  int first_d4 [RUNS][DIVIDERS];
  int phase_at_sample [RUNS][DIVIDERS];
  int west_pulses [RUNS];
  int west_wrong [RUNS];
  int east_pulses [RUNS];
  int east_wrong [RUNS];
  int release_edge [RUNS];

  // Reference and run state
  int   edge_count;
  int   run;
  int   arm_from;
  int   check_from;
  logic observing;
  logic previous_west;
  logic previous_east;
  logic late_hold;
  logic late_hold_q;

  ceanothus_det dut (
    .clk_ch        (clk_ch),
    .rst_n         (rst_n),
    .ingest_valid  (1'b0),
    .ingest_ready  (ingest_ready),
    .ingest_data   (320'd0),
    .ingest_start  (1'b0),
    .ingest_end    (1'b0),
    .llr_valid     (llr_valid),
    .llr_ready     (1'b1),
    .llr_data      (llr_data),
    .llr_start     (llr_start),
    .llr_end       (llr_end),
    .phase_west    (phase_west),
    .phase_east    (phase_east),
    .clk_wr        (clk_wr),
    .write_bus_in  (256'd0),
    .write_bus_out (write_bus_out),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (37'd0),
    .scan_out      (scan_out)
  );

  // Divider taps at the test mux outputs, whose instance names the SDC fixes
  assign clock_d2[0] = dut.u_clock_reset.u_mux_d2.clk_out;
  assign clock_d4[0] = dut.u_clock_reset.u_mux_d4.clk_out;

  `define ENGINE_TAPS(N) \
    assign clock_d2[N + 1] = dut.u_engine_``N.u_clocks.u_mux_d2.clk_out; \
    assign clock_d4[N + 1] = dut.u_engine_``N.u_clocks.u_mux_d4.clk_out;

  `ENGINE_TAPS(0)
  `ENGINE_TAPS(1)
  `ENGINE_TAPS(2)
  `ENGINE_TAPS(3)
  `ENGINE_TAPS(4)
  `ENGINE_TAPS(5)
  `ENGINE_TAPS(6)
  `ENGINE_TAPS(7)

  // Deliberate fault: engine 3 takes divider_hold one clk_ch cycle late, as
  // an unequal pipeline would deliver it.
  always @(posedge clk_ch) begin
    late_hold_q <= dut.u_engine_2.divider_hold;
  end

  initial begin
    late_hold = $test$plusargs("late_hold");
    if (late_hold) begin
      $display("late_hold: engine 3 divider_hold delayed by one clk_ch cycle");
      force dut.u_engine_3.divider_hold = late_hold_q;
    end
  end

  // Clocks
  initial begin
    clk_ch = 1'b0;
    forever begin
      #CH_LOW_PS clk_ch = 1'b1;
      #CH_HIGH_PS clk_ch = 1'b0;
    end
  end

  initial begin
    clk_wr = 1'b0;
    forever begin
      #WR_HALF_PS clk_wr = ~clk_wr;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #PCLK_HALF_PS pclk = ~pclk;
    end
  end

  // Free-running reference
  initial begin
    edge_count = 0;
  end

  always @(posedge clk_ch) begin
    edge_count <= edge_count + 1;
  end

  // Observation after each clk_ch edge
  // A divider counts as held once its clk_d2 stays low over two edges, which
  // never happens while it runs. Its first rise after that is the one reported.
  // Arming waits out the clear phase, in which a hold left by a random start
  // ends. The phase code counts clk_ch edges since a common rising edge.
  always @(negedge clk_ch) begin
    if (observing) begin
      for (int i = 0; i < DIVIDERS; i++) begin
        if (edge_count >= arm_from & ~clock_d2[i] & ~previous_d2[i]) begin
          armed[i] <= 1'b1;
        end
        if (armed[i] & clock_d2[i] & ~previous_d2[i] & first_d2[run][i] == NONE) begin
          first_d2[run][i] <= edge_count - release_edge[run];
        end
        if (armed[i] & clock_d4[i] & ~previous_d4[i] & first_d4[run][i] == NONE) begin
          first_d4[run][i] <= edge_count - release_edge[run];
        end
        if (edge_count == release_edge[run] + SAMPLE_EDGES) begin
          phase_at_sample[run][i] <= {30'd0, ~clock_d4[i], ~clock_d2[i]};
        end
      end
      if (edge_count >= check_from) begin
        if (previous_west !== (clock_d2[0] & ~previous_d2[0] & clock_d4[0] & ~previous_d4[0])) begin
          west_wrong[run] <= west_wrong[run] + 1;
        end
        if (previous_east !== (clock_d2[0] & ~previous_d2[0] & clock_d4[0] & ~previous_d4[0])) begin
          east_wrong[run] <= east_wrong[run] + 1;
        end
        if (previous_west === 1'b1) begin
          west_pulses[run] <= west_pulses[run] + 1;
        end
        if (previous_east === 1'b1) begin
          east_pulses[run] <= east_pulses[run] + 1;
        end
      end
    end
    previous_d2 <= clock_d2;
    previous_d4 <= clock_d4;
    previous_west <= phase_west;
    previous_east <= phase_east;
  end

  // Channel reset of minimum length
  // rst_n changes half a period after a reference edge, so it falls after
  // edge release_at - 4 and rises after edge release_at.
  task automatic reset_run(input int index, input int release_at);
    @(negedge clk_ch);
    while (edge_count + RESET_CH_CYCLES >= release_at) begin
      release_at = release_at + 4;
    end
    while (edge_count < release_at - RESET_CH_CYCLES) begin
      @(negedge clk_ch);
    end
    release_edge[index] = release_at;
    arm_from = edge_count + ARM_DELAY;
    check_from = edge_count + CHECK_DELAY;
    run = index;
    armed = '0;
    observing = 1'b1;
    rst_n = 1'b0;
    while (edge_count < release_at) begin
      @(negedge clk_ch);
    end
    rst_n = 1'b1;
    while (edge_count < release_at + RUN_EDGES) begin
      @(negedge clk_ch);
    end
    observing = 1'b0;
  endtask

  // Report
  function automatic string edge_text(input int value);
    if (value == NONE) begin
      return "none";
    end
    return $sformatf("+%0d", value);
  endfunction

  task automatic report();
    logic pass;
    string line;
    pass = 1'b1;
    $display("PHASE TABLE");
    line = $sformatf("%-12s", "release");
    for (int r = 0; r < RUNS; r++) begin
      line = {line, $sformatf("  %-16s", $sformatf("edge %0d, ref %0d", release_edge[r], release_edge[r] % 4))};
    end
    $display("%s", line);
    line = $sformatf("%-12s", "divider");
    for (int r = 0; r < RUNS; r++) begin
      line = {line, $sformatf("  %-5s %-5s %-4s", "d2", "d4", "ph")};
    end
    $display("%s", line);
    for (int i = 0; i < DIVIDERS; i++) begin
      line = $sformatf("%-12s", divider_name[i]);
      for (int r = 0; r < RUNS; r++) begin
        line = {line, $sformatf("  %-5s %-5s %-4d", edge_text(first_d2[r][i]), edge_text(first_d4[r][i]), phase_at_sample[r][i])};
        if (first_d2[r][i] == NONE || first_d2[r][i] != first_d2[r][0] || first_d4[r][i] != first_d2[r][0]
            || phase_at_sample[r][i] != phase_at_sample[r][0]) begin
          pass = 1'b0;
        end
      end
      $display("%s", line);
    end
    line = $sformatf("%-12s", "phase_west");
    for (int r = 0; r < RUNS; r++) begin
      line = {line, $sformatf("  %-5d %-5d %-4s", west_pulses[r], west_wrong[r], "")};
      if (west_pulses[r] == 0 || west_wrong[r] != 0) begin
        pass = 1'b0;
      end
    end
    $display("%s", line);
    line = $sformatf("%-12s", "phase_east");
    for (int r = 0; r < RUNS; r++) begin
      line = {line, $sformatf("  %-5d %-5d %-4s", east_pulses[r], east_wrong[r], "")};
      if (east_pulses[r] == 0 || east_wrong[r] != 0) begin
        pass = 1'b0;
      end
    end
    $display("%s", line);
    $display("%s", pass ? "PHASE PASS" : "PHASE FAIL");
  endtask

  // Watchdog
  initial begin
    #WATCHDOG_PS;
    $display("PHASE FAIL: watchdog after %0d ps", WATCHDOG_PS);
    $finish;
  end

  // Sequence
  initial begin
    divider_name[0] = "top";
    for (int i = 1; i < DIVIDERS; i++) begin
      divider_name[i] = $sformatf("u_engine_%0d", i - 1);
    end
    for (int r = 0; r < RUNS; r++) begin
      west_pulses[r] = 0;
      west_wrong[r] = 0;
      east_pulses[r] = 0;
      east_wrong[r] = 0;
      for (int i = 0; i < DIVIDERS; i++) begin
        first_d2[r][i] = NONE;
        first_d4[r][i] = NONE;
        phase_at_sample[r][i] = NONE;
      end
    end
    observing = 1'b0;
    run = 0;
    rst_n = 1'b1;
    presetn = 1'b0;
    #(4 * 2 * PCLK_HALF_PS);
    presetn = 1'b1;

    // Release after an edge of each reference phase in turn
    for (int r = 0; r < RUNS; r++) begin
      reset_run(r, FIRST_RELEASE + r);
    end
    report();
    $finish;
  end

endmodule
