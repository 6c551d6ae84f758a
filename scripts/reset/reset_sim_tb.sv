// ---------------------------------------------------------------------------
// reset_sim_tb.sv : four-state reset check of the control outputs
// ---------------------------------------------------------------------------

`timescale 1ps / 1ps

module reset_sim_tb;

  localparam int          CH_HIGH_PS       = 555;
  localparam int          CH_LOW_PS        = 556;
  localparam int          CH_PERIOD_PS     = CH_HIGH_PS + CH_LOW_PS;
  localparam int          WR_HALF_PS       = 833;
  localparam int          PCLK_HALF_PS     = 5000;
  localparam int          RESET_CH_CYCLES  = 4;
  localparam int          RESET_APB_CYCLES = 4;
  localparam int          GLITCH_PS        = 400;
  localparam int          SETTLE_CYCLES    = 48;
  localparam int          WINDOW_CYCLES    = 600;
  localparam int          REPORT_LIMIT     = 20;
  localparam int          SIGNAL_LIMIT     = 32;
  localparam int          SECTOR_BEATS     = 36;
  localparam int          SECTOR_LLR_BEATS = 12;
  localparam int          DRAIN_CYCLES     = 4000;
  localparam int          WATCHDOG_PS      = 12_000_000;
  localparam logic [11:0] CONTROL_ADDRESS  = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS   = 12'h020;
  localparam logic [11:0] SECTORS_ADDRESS  = 12'h024;
  localparam logic [11:0] TRACK_ADDRESS    = 12'h040;
  localparam logic [31:0] CONTROL_SWEEP    = 32'h0000_0081;

  logic [31:0] control_value;

  // Ports
  logic         clk_ch;
  logic         rst_n;
  logic         ingest_valid;
  logic         ingest_ready;
  logic [319:0] ingest_data;
  logic         ingest_start;
  logic         ingest_end;
  logic         llr_valid;
  logic         llr_ready;
  logic [383:0] llr_data;
  logic         llr_start;
  logic         llr_end;
  logic         phase_west;
  logic         phase_east;
  logic         clk_wr;
  logic [255:0] write_bus_in;
  logic [255:0] write_bus_out;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  // Engine probes
  logic [7:0]   engine_running;
  logic [7:0]   engine_busy;
  logic [7:0]   engine_llr_valid;
  logic [7:0]   engine_reset_ch;
  logic [7:0]   engine_reset_d2;
  logic [7:0]   engine_reset_d4;
  logic [7:0]   engine_ch_reset;

  // Handshake probes
  logic         config_ack;
  logic         status_ack;

  // Check state
  logic         checking;
  logic         quiet;
  logic         short_reset;
  logic         timed_reset;
  longint       rst_fall_ps;
  longint       rst_low_ps;
  longint       apb_fall_ps;
  longint       apb_low_ps;
  int           east_beats;
  int           east_starts;
  int           east_ends;
  int           write_edges;
  int           samples;
  int           unknowns;
  int           mismatches;
  int           unknown_signals;
  string        unknown_names [SIGNAL_LIMIT];
  int           unknown_counts [SIGNAL_LIMIT];
  longint       unknown_first [SIGNAL_LIMIT];

  ceanothus_det dut (
    .clk_ch        (clk_ch),
    .rst_n         (rst_n),
    .ingest_valid  (ingest_valid),
    .ingest_ready  (ingest_ready),
    .ingest_data   (ingest_data),
    .ingest_start  (ingest_start),
    .ingest_end    (ingest_end),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_start     (llr_start),
    .llr_end       (llr_end),
    .phase_west    (phase_west),
    .phase_east    (phase_east),
    .clk_wr        (clk_wr),
    .write_bus_in  (write_bus_in),
    .write_bus_out (write_bus_out),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `define ENGINE_PROBES(N) \
    assign engine_running[N]   = dut.u_engine_``N.running; \
    assign engine_busy[N]      = dut.u_engine_``N.status_busy; \
    assign engine_llr_valid[N] = dut.u_engine_``N.llr_valid; \
    assign engine_reset_ch[N]  = dut.u_engine_``N.reset_ch; \
    assign engine_reset_d2[N]  = dut.u_engine_``N.reset_d2; \
    assign engine_reset_d4[N]  = dut.u_engine_``N.reset_d4; \
    assign engine_ch_reset[N]  = dut.u_engine_``N.ch_reset;

  `ENGINE_PROBES(0)
  `ENGINE_PROBES(1)
  `ENGINE_PROBES(2)
  `ENGINE_PROBES(3)
  `ENGINE_PROBES(4)
  `ENGINE_PROBES(5)
  `ENGINE_PROBES(6)
  `ENGINE_PROBES(7)

  assign config_ack = dut.u_apb_regs.config_ack;
  assign status_ack = dut.u_apb_regs.status_ack;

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

  // Write bus source
  initial begin
    write_bus_in = {8{32'hA5C3_0F96}};
    write_edges = 0;
  end

  always @(posedge clk_wr) begin
    write_bus_in <= {write_bus_in[254:0], write_bus_in[255] ^ write_bus_in[200]};
    write_edges <= write_edges + 1;
  end

  // Checks
  // The first unknown of each signal is printed, and counts are kept by name.
  task automatic check_known(input string name, input logic [255:0] value);
    int index;
    samples = samples + 1;
    if ($isunknown(value)) begin
      unknowns = unknowns + 1;
      index = -1;
      for (int i = 0; i < unknown_signals; i++) begin
        if (unknown_names[i] == name) begin
          index = i;
        end
      end
      if (index >= 0) begin
        unknown_counts[index] = unknown_counts[index] + 1;
      end else if (unknown_signals < SIGNAL_LIMIT) begin
        $display("X at %0t ps: %s = %0h", $time, name, value);
        unknown_names[unknown_signals] = name;
        unknown_counts[unknown_signals] = 1;
        unknown_first[unknown_signals] = $time;
        unknown_signals = unknown_signals + 1;
      end
    end
  endtask

  task automatic check_value(input string name, input logic [255:0] value, input logic [255:0] expected);
    if (value !== expected) begin
      mismatches = mismatches + 1;
      if (mismatches <= REPORT_LIMIT) begin
        $display("MISMATCH at %0t ps: %s = %0h, expected %0h", $time, name, value, expected);
      end
    end
  endtask

  always @(negedge clk_ch) begin
    if (checking) begin
      check_known("ingest_ready", ingest_ready);
      check_known("llr_valid", llr_valid);
      check_known("llr_start", llr_start);
      check_known("llr_end", llr_end);
      check_known("phase_west", phase_west);
      check_known("phase_east", phase_east);
      check_known("engine running", engine_running);
      check_known("engine status_busy", engine_busy);
      check_known("engine llr_valid", engine_llr_valid);
      check_known("engine reset_ch", engine_reset_ch);
      check_known("engine reset_d2", engine_reset_d2);
      check_known("engine reset_d4", engine_reset_d4);
      if (quiet) begin
        check_value("llr_valid", llr_valid, 1'b0);
        check_value("engine status_busy", engine_busy, 8'h00);
        check_value("engine llr_valid", engine_llr_valid, 8'h00);
      end
      check_value("engine reset_ch", engine_reset_ch, 8'h00);
      check_value("engine reset_d2", engine_reset_d2, 8'h00);
      check_value("engine reset_d4", engine_reset_d4, 8'h00);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_known("pready", pready);
      check_known("pslverr", pslverr);
      check_known("configuration acknowledge", config_ack);
      check_known("status acknowledge", status_ack);
      check_value("pready", pready, 1'b1);
    end
  end

  always @(negedge clk_wr) begin
    if (write_edges >= 2) begin
      check_known("write_bus_out", write_bus_out);
    end
  end

  // East port count
  always @(posedge dut.clk_d4) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      east_beats <= east_beats + 1;
      east_starts <= east_starts + (llr_start === 1'b1);
      east_ends <= east_ends + (llr_end === 1'b1);
    end
  end

  // Resets from power-up at given times
  task automatic timed_resets();
    fork
      begin
        #(rst_fall_ps);
        rst_n = 1'b0;
        #(rst_low_ps);
        rst_n = 1'b1;
      end
      begin
        #(apb_fall_ps);
        presetn = 1'b0;
        #(apb_low_ps);
        presetn = 1'b1;
      end
    join
    $display("rst_n low from %0d ps to %0d ps, presetn low from %0d ps to %0d ps",
             rst_fall_ps, rst_fall_ps + rst_low_ps, apb_fall_ps, apb_fall_ps + apb_low_ps);
  endtask

  // Channel reset at its minimum length, or a glitch that no edge samples
  task automatic channel_reset();
    @(posedge clk_ch);
    #(CH_PERIOD_PS / 4);
    rst_n = 1'b0;
    if (short_reset) begin
      #GLITCH_PS;
    end else begin
      #(RESET_CH_CYCLES * CH_PERIOD_PS);
    end
    rst_n = 1'b1;
  endtask

  task automatic wait_sequence();
    repeat (SETTLE_CYCLES) @(posedge clk_ch);
    if (engine_ch_reset !== 8'h00) begin
      $display("reset sequence not over %0d clk_ch cycles after rst_n rose: ch_reset = %b",
               SETTLE_CYCLES, engine_ch_reset);
      mismatches = mismatches + 1;
    end
  endtask

  // APB access, setup then access phase
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, input string name, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'h0, read_data, error);
    check_known({name, " prdata"}, read_data);
    check_known({name, " pslverr"}, error);
    check_value({name, " pslverr"}, error, 1'b0);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    check_known({name, " pslverr"}, error);
    check_value({name, " pslverr"}, error, 1'b0);
  endtask

  // Sector on the west port, then its LLR beats on the east port
  task automatic send_sector(input string name);
    int moved;
    int beats_before;
    int starts_before;
    int ends_before;
    int waited;

    quiet = 1'b0;
    beats_before = east_beats;
    starts_before = east_starts;
    ends_before = east_ends;
    moved = 0;
    waited = 0;
    @(posedge dut.clk_d2);
    ingest_valid <= 1'b1;
    ingest_start <= 1'b1;
    ingest_end <= 1'b0;
    ingest_data <= {10{$urandom()}};
    while (moved < SECTOR_BEATS && waited < DRAIN_CYCLES) begin
      @(posedge dut.clk_d2);
      waited = waited + 1;
      if (ingest_ready === 1'b1) begin
        moved = moved + 1;
        ingest_start <= 1'b0;
        ingest_end <= moved == SECTOR_BEATS - 1;
        ingest_data <= {10{$urandom()}};
        if (moved == SECTOR_BEATS) begin
          ingest_valid <= 1'b0;
          ingest_end <= 1'b0;
        end
      end
    end
    ingest_valid <= 1'b0;
    check_value({name, " beats taken"}, moved, SECTOR_BEATS);

    waited = 0;
    while (east_ends == ends_before && waited < DRAIN_CYCLES) begin
      @(posedge clk_ch);
      waited = waited + 1;
    end
    repeat (8) @(posedge dut.clk_d4);
    check_value({name, " east beats"}, east_beats - beats_before, SECTOR_LLR_BEATS);
    check_value({name, " llr_start"}, east_starts - starts_before, 1);
    check_value({name, " llr_end"}, east_ends - ends_before, 1);
    quiet = 1'b1;
  endtask

  // Verdict
  task automatic finish_run();
    for (int i = 0; i < unknown_signals; i++) begin
      $display("UNKNOWN %s: %0d samples from %0d ps", unknown_names[i], unknown_counts[i], unknown_first[i]);
    end
    $display("CHECKED %0d samples, %0d unknown, %0d mismatches", samples, unknowns, mismatches);
    if (samples > 0 && unknowns == 0 && mismatches == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #WATCHDOG_PS;
    $display("watchdog after %0d ps", WATCHDOG_PS);
    mismatches = mismatches + 1;
    finish_run();
  end

  // Sequence
  initial begin
    logic [31:0] read_data;

    short_reset = $test$plusargs("short_reset");
    timed_reset = $value$plusargs("rst_fall_ps=%d", rst_fall_ps);
    if (timed_reset) begin
      if (!$value$plusargs("rst_low_ps=%d", rst_low_ps) || !$value$plusargs("apb_fall_ps=%d", apb_fall_ps)
          || !$value$plusargs("apb_low_ps=%d", apb_low_ps)) begin
        $display("RESET FAIL: rst_fall_ps needs rst_low_ps, apb_fall_ps and apb_low_ps");
        $finish;
      end
    end
    checking = 1'b0;
    quiet = 1'b1;
    east_beats = 0;
    east_starts = 0;
    east_ends = 0;
    samples = 0;
    unknowns = 0;
    unknown_signals = 0;
    mismatches = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ingest_valid = 1'b0;
    ingest_data = '0;
    ingest_start = 1'b0;
    ingest_end = 1'b0;
    llr_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    rst_n = 1'b1;
    presetn = timed_reset;
    if (short_reset) begin
      $display("short_reset: rst_n held low for %0d ps, between clk_ch edges", GLITCH_PS);
    end

    // First reset from power-up
    if (timed_reset) begin
      timed_resets();
    end else begin
      fork
        channel_reset();
        begin
          #(RESET_APB_CYCLES * 2 * PCLK_HALF_PS);
          presetn = 1'b1;
        end
      join
    end
    wait_sequence();
    repeat (3) @(posedge pclk);
    checking = 1'b1;
    $display("first reset over at %0t ps, checking", $time);

    // Engines 0 and 7 only, unless +control= names others
    // A running engine costs Icarus far more than the rest of the top, so the
    // sweep keeps each reset case to a few seconds with two engines.
    if (!$value$plusargs("control=%h", control_value)) control_value = CONTROL_SWEEP;
    apb_write(CONTROL_ADDRESS, control_value, "CONTROL write");
    apb_read(CONTROL_ADDRESS, "CONTROL read", read_data);
    check_value("CONTROL", read_data, control_value);
    repeat (WINDOW_CYCLES) @(posedge clk_ch);
    send_sector("first sector");
    repeat (WINDOW_CYCLES) @(posedge clk_ch);
    apb_read(SECTORS_ADDRESS, "SECTORS read", read_data);
    check_value("SECTORS", read_data, 32'd1);
    apb_read(TRACK_ADDRESS, "TRACK0 read", read_data);

    // Second channel reset alone
    checking = 1'b0;
    channel_reset();
    wait_sequence();
    checking = 1'b1;
    $display("second reset over at %0t ps, checking", $time);
    repeat (WINDOW_CYCLES) @(posedge clk_ch);
    apb_read(STATUS_ADDRESS, "STATUS read", read_data);
    apb_read(CONTROL_ADDRESS, "CONTROL read", read_data);
    check_value("CONTROL after channel reset", read_data, control_value);
    send_sector("second sector");
    repeat (WINDOW_CYCLES) @(posedge clk_ch);
    apb_read(SECTORS_ADDRESS, "SECTORS read", read_data);
    check_value("SECTORS after channel reset", read_data, 32'd1);
    checking = 1'b0;
    finish_run();
  end

endmodule
