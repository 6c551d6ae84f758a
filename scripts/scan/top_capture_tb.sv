// ---------------------------------------------------------------------------
// top_capture_tb.sv : scan load, capture and unload of the top
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module top_capture_tb;

  localparam int CHAINS = 37;
  localparam int DATA_BITS = 627;

  // Test cycle, from the clock edge
  localparam int INPUT_TIME = 1000;
  localparam int FALL_TIME = 5000;
  localparam int STATE_TIME = 7000;
  localparam int STROBE_TIME = 8000;
  localparam int PRESTATE_TIME = 9000;
  localparam int TEST_PERIOD = 10000;

  logic                 clk_ch = 1'b0;
  logic                 clk_wr = 1'b0;
  logic                 pclk = 1'b0;
  logic                 test_mode = 1'b1;
  logic                 scan_en = 1'b1;
  logic                 rst_n = 1'b1;
  logic                 presetn = 1'b1;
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
  logic         ingest_valid;
  logic [319:0] ingest_data;
  logic         ingest_start;
  logic         ingest_end;
  logic         llr_ready;
  logic [255:0] write_bus_in;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;

  assign {ingest_valid, ingest_data, ingest_start, ingest_end, llr_ready, write_bus_in, psel, penable, pwrite, paddr,
          pwdata} = data;

  ceanothus_det u_top (
    .clk_ch        (clk_ch),
    .rst_n         (rst_n),
    .ingest_valid  (ingest_valid),
    .ingest_ready  (),
    .ingest_data   (ingest_data),
    .ingest_start  (ingest_start),
    .ingest_end    (ingest_end),
    .llr_valid     (),
    .llr_ready     (llr_ready),
    .llr_data      (),
    .llr_start     (),
    .llr_end       (),
    .phase_west    (),
    .phase_east    (),
    .clk_wr        (clk_wr),
    .write_bus_in  (write_bus_in),
    .write_bus_out (),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
    // Each line gives the test clocks that pulse at the cycle's edge and the
    // inputs for the tester's input window.
    while ($fscanf(stimulus, "%b %b %d %b %b\n", pulses, next_scan_en, action, next_scan_in, next_data) == 5) begin
      clk_ch = pulses[2];
      clk_wr = pulses[1];
      pclk = pulses[0];
      #(INPUT_TIME);
      scan_en = next_scan_en;
      scan_in = next_scan_in;
      data = next_data;
      #(FALL_TIME - INPUT_TIME);
      clk_ch = 1'b0;
      clk_wr = 1'b0;
      pclk = 1'b0;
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
