// ---------------------------------------------------------------------------
// ceanothus_det_tb.sv : self-checking top-level testbench and its runs
// ---------------------------------------------------------------------------

module ceanothus_det_tb;
  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    MAX_INPUT_BEATS  = 4096;
  localparam int    MAX_OUTPUT_BEATS = 2048;
  localparam int    MAX_WRITES       = 64;
  localparam int    MAX_SECTORS      = 16;
  localparam real   CLK_WR_PERIOD_NS = 1.666;
  localparam real   PCLK_PERIOD_NS   = 10.0;
  localparam real   THROUGHPUT_BAR   = 14.23;
  localparam int    DEPTH            = 16;
  localparam int    HANDOVER_TRIALS  = 24;
  localparam int    BYPASS_BEATS     = 48;
  localparam int    BYPASS_POSITION  = 1;
  localparam string CASE_FOLDER      = "tests/cases/";

  // ports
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

  // bench reference
  logic         d2_edge;
  logic         d4_edge;
  real          d4_time;
  real          ingest_move_time;
  real          llr_end_time;
  logic [1:0]   position;
  int           edge_count;
  logic         channel_window;

  // ---------------------------------------------------------------------------
  // Design and bench modules
  // ---------------------------------------------------------------------------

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

  bench_phase u_phase (
    .clk_ch         (clk_ch),
    .phase_west     (phase_west),
    .phase_east     (phase_east),
    .channel_window (channel_window),
    .test_mode      (test_mode),
    .d2_edge        (d2_edge),
    .d4_edge        (d4_edge),
    .position       (position),
    .edge_count     (edge_count)
  );

  bench_channel_reset u_channel_reset (
    .clk_ch         (clk_ch),
    .rst_n          (rst_n),
    .ingest_ready   (ingest_ready),
    .llr_valid      (llr_valid),
    .d2_edge        (d2_edge),
    .channel_window (channel_window)
  );

  bench_west u_west (
    .clk_ch         (clk_ch),
    .d2_edge        (d2_edge),
    .channel_window (channel_window),
    .ingest_ready   (ingest_ready),
    .ingest_valid   (ingest_valid),
    .ingest_data    (ingest_data),
    .ingest_start   (ingest_start),
    .ingest_end     (ingest_end)
  );

  bench_east u_east (
    .clk_ch         (clk_ch),
    .d4_edge        (d4_edge),
    .edge_count     (edge_count),
    .channel_window (channel_window),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_start      (llr_start),
    .llr_end        (llr_end),
    .llr_ready      (llr_ready)
  );

  bench_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  bench_write_bus u_write_bus (
    .clk_wr        (clk_wr),
    .write_bus_in  (write_bus_in),
    .write_bus_out (write_bus_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real period_ns;
  real watchdog_ns;

  initial begin
    real high_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end

    // whole picoseconds, so the period stays exact
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_ch = 1'b0;
    forever begin
      #(period_ns - high_ns) clk_ch = 1'b1;
      #(high_ns) clk_ch = 1'b0;
    end
  end

  // The offsets keep the asynchronous clocks apart from clk_ch at the start.
  initial begin
    clk_wr = 1'b0;
    #0.29;
    forever begin
      #(CLK_WR_PERIOD_NS / 2.0) clk_wr = ~clk_wr;
    end
  end

  initial begin
    pclk = 1'b0;
    #2.71;
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end
  end

  // times of the last clk_d4 edge, ingest beat and llr_end beat
  always @(posedge clk_ch) begin
    if (d4_edge) begin
      d4_time = $realtime;
    end
    if (d2_edge && ingest_valid === 1'b1 && ingest_ready === 1'b1) begin
      ingest_move_time = $realtime;
    end
    if (d4_edge && llr_valid === 1'b1 && llr_ready === 1'b1 && llr_end === 1'b1) begin
      llr_end_time = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog and verdict
  // ---------------------------------------------------------------------------

  int errors;
  int required_failures;
  int track_checks;

  initial begin
    errors = 0;
    required_failures = 0;
    track_checks = 0;
    watchdog_ns = 0.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH ERROR %0t: watchdog expired after %0.0f ns", $time, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic report(string message);
    errors = errors + 1;
    $display("BENCH ERROR %0t: %s", $time, message);
  endtask

  // Conditions that show a run has exercised what it claims.
  task automatic require(logic condition, string message);
    if (condition) begin
      $display("BENCH CHECK %0t: %s", $time, message);
    end else begin
      required_failures = required_failures + 1;
      $display("BENCH ERROR %0t: not met: %s", $time, message);
    end
  endtask

  // a check that names what it saw and what it wanted
  task automatic fail_check(string message);
    errors = errors + 1;
    $display("BENCH FAIL %0t: %s", $time, message);
  endtask

  task automatic stop_now(string message);
    $display("BENCH ERROR %0t: %s", $time, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    int total;

    if (u_west.pending() != 0 || u_east.pending() != 0) begin
      report($sformatf("run ended with %0d ingest beats and %0d LLR beats outstanding", u_west.pending(),
                       u_east.pending()));
    end
    require(u_east.beats_matched > 0, $sformatf("%0d LLR beats compared with the expected data", u_east.beats_matched));
    require(u_apb.checks > 0, $sformatf("%0d APB checks", u_apb.checks));
    require(u_write_bus.checks > 0, $sformatf("%0d write bus edges checked", u_write_bus.checks));

    total = errors + required_failures + u_phase.errors + u_channel_reset.errors + u_west.errors + u_east.errors
            + u_apb.errors + u_write_bus.errors;
    $display("BENCH SUMMARY errors: bench %0d, required %0d, phase %0d, reset %0d, west %0d, east %0d, apb %0d, write bus %0d",
             errors, required_failures, u_phase.errors, u_channel_reset.errors, u_west.errors, u_east.errors,
             u_apb.errors, u_write_bus.errors);
    $display("BENCH SUMMARY east: %0d LLR beats moved, %0d matched, %0d with data differences", u_east.beats_moved,
             u_east.beats_matched, u_east.data_errors);
    $display("BENCH SUMMARY checks: phase %0d, reset %0d, west %0d, east %0d (beats %0d matched), apb %0d, write bus %0d, TRACK %0d",
             u_phase.checks, u_channel_reset.checks, u_west.checks, u_east.checks, u_east.beats_matched,
             u_apb.checks, u_write_bus.checks, track_checks);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  ingest_word_t case_input  [0:MAX_INPUT_BEATS];
  llr_word_t    case_output [0:MAX_OUTPUT_BEATS];
  write_word_t  case_writes [0:MAX_WRITES];
  track_word_t  case_tracks [0:MAX_SECTORS];
  int           input_count;
  int           output_count;
  int           write_count;
  int           track_count;
  track_word_t  expected_track;
  track_word_t  previous_track;
  logic         previous_known;
  int           case_sectors;
  int           case_llr_sector [0:MAX_SECTORS];
  int           case_llr_sectors;
  int           queued_sectors;
  int           queued_llr_sectors;
  int           queued_input_beats;
  int           queued_output_beats;

  task automatic require_file(string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0) begin
      stop_now({"case file missing: ", path});
    end
    $fclose(file);
  endtask

  // reads one case and checks its framing
  task automatic load_case(string name);
    int output_sectors;
    int sector_beats;
    logic in_sector;
    int pairs;
    int warmup_pairs;

    require_file({CASE_FOLDER, name, ".in.hex"});
    require_file({CASE_FOLDER, name, ".llr.hex"});
    require_file({CASE_FOLDER, name, ".cfg.hex"});
    require_file({CASE_FOLDER, name, ".track.hex"});
    $readmemh({CASE_FOLDER, name, ".in.hex"}, case_input);
    $readmemh({CASE_FOLDER, name, ".llr.hex"}, case_output);
    $readmemh({CASE_FOLDER, name, ".cfg.hex"}, case_writes);
    $readmemh({CASE_FOLDER, name, ".track.hex"}, case_tracks);
    input_count = int'(case_input[0][31:0]);
    output_count = int'(case_output[0][31:0]);
    write_count = int'(case_writes[0][31:0]);
    track_count = int'(case_tracks[0][31:0]);

    if (input_count < 1 || input_count > MAX_INPUT_BEATS || output_count < 1 || output_count > MAX_OUTPUT_BEATS
        || write_count < 0 || write_count > MAX_WRITES) begin
      stop_now($sformatf("case %s: counts %0d, %0d, %0d out of range", name, input_count, output_count, write_count));
    end

    // A sector ends at its ingest_end beat or at the next start. Its parts,
    // padded to 12 pairs, give LLR beats only when longer than the warm-up.
    warmup_pairs = 12 * int'(case_register(ADDRESS_WARMUP, RESET_WARMUP) & FIELDS_WARMUP);
    case_sectors = 0;
    output_sectors = 0;
    sector_beats = 0;
    in_sector = 1'b0;
    for (int beat = 1; beat <= input_count + 1; beat++) begin
      if (beat > input_count || case_input[beat][INGEST_START_BIT]) begin
        if (case_sectors > 0) begin
          pairs = (2 * sector_beats + 11) / 12 * 12;
          case_llr_sector[case_sectors - 1] = (pairs > warmup_pairs) ? output_sectors : -1;
          output_sectors = output_sectors + int'(pairs > warmup_pairs);
        end
        if (beat > input_count) begin
          break;
        end
        if (case_sectors == MAX_SECTORS) begin
          stop_now($sformatf("case %s has more than %0d sectors", name, MAX_SECTORS));
        end
        case_sectors = case_sectors + 1;
        sector_beats = 0;
        in_sector = 1'b1;
      end
      if (in_sector) begin
        sector_beats = sector_beats + 1;
        in_sector = !case_input[beat][INGEST_END_BIT];
      end
      if (case_input[beat][320] || case_input[beat][323]) begin
        stop_now($sformatf("case %s: ingest beat %0d has bits beyond its flags", name, beat));
      end
    end
    case_llr_sectors = output_sectors;
    output_sectors = 0;
    for (int beat = 1; beat <= output_count; beat++) begin
      if (case_output[beat][LLR_START_BIT]) begin
        output_sectors = output_sectors + 1;
      end
    end
    if (!case_input[1][INGEST_START_BIT] || !case_input[input_count][INGEST_END_BIT]
        || !case_output[1][LLR_START_BIT] || !case_output[output_count][LLR_END_BIT]
        || output_sectors != case_llr_sectors || track_count != case_sectors) begin
      stop_now($sformatf("case %s: sector framing of the case files does not match", name));
    end
  endtask

  // queues sectors first to last of a case at both ports, or at the west
  // port alone for sectors that the design must discard
  task automatic queue_case(string name, int first_sector = 0, int last_sector = 1000, logic discarded = 1'b0);
    int sector;
    int output_sector;

    load_case(name);
    queued_sectors = 0;
    queued_llr_sectors = 0;
    queued_input_beats = 0;
    queued_output_beats = 0;
    previous_known = first_sector > 0 && first_sector < case_sectors;
    previous_track = case_tracks[first_sector];

    sector = -1;
    for (int beat = 1; beat <= input_count; beat++) begin
      if (case_input[beat][INGEST_START_BIT]) begin
        sector = sector + 1;
        if (sector >= first_sector && sector <= last_sector) begin
          queued_sectors = queued_sectors + 1;
          queued_llr_sectors = queued_llr_sectors + int'(case_llr_sector[sector] >= 0);
          if (sector > first_sector) begin
            previous_known = 1'b1;
            previous_track = expected_track;
          end
        end
      end
      if (sector >= first_sector && sector <= last_sector) begin
        expected_track = case_tracks[sector + 1];
        u_west.push('{end_flag: case_input[beat][INGEST_END_BIT], start_flag: case_input[beat][INGEST_START_BIT],
                      data: case_input[beat][319:0]});
        queued_input_beats = queued_input_beats + 1;
      end
    end

    // output sectors in the range of input sectors
    output_sector = -1;
    for (int beat = 1; beat <= output_count; beat++) begin
      if (case_output[beat][LLR_START_BIT]) begin
        output_sector = output_sector + 1;
      end
      sector = -1;
      for (int input_sector = 0; input_sector < case_sectors; input_sector++) begin
        if (case_llr_sector[input_sector] == output_sector) begin
          sector = input_sector;
        end
      end
      if (sector >= first_sector && sector <= last_sector && !discarded) begin
        u_east.expect_beat('{end_flag: case_output[beat][LLR_END_BIT], start_flag: case_output[beat][LLR_START_BIT],
                             data: case_output[beat][383:0]});
        queued_output_beats = queued_output_beats + 1;
      end
    end

    if (queued_sectors == 0) begin
      stop_now($sformatf("case %s has no sector %0d", name, first_sector));
    end
    $display("BENCH NOTE %0t: case %s sectors %0d to %0d queued, %0d beats in, %0d LLR beats expected", $time, name,
             first_sector, first_sector + queued_sectors - 1, queued_input_beats, queued_output_beats);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [31:0] control_shadow;
  logic [31:0] set_length_shadow;

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    u_apb.write(address, data);
    if (address == ADDRESS_CONTROL) begin
      control_shadow = data & FIELDS_CONTROL;
    end
    if (address == ADDRESS_SET_LENGTH) begin
      set_length_shadow = data & FIELDS_SET_LENGTH;
    end
  endtask

  task automatic write_defaults();
    write_register(ADDRESS_CONTROL, RESET_CONTROL);
    write_register(ADDRESS_SET_LENGTH, RESET_SET_LENGTH);
    write_register(ADDRESS_WARMUP, RESET_WARMUP);
    write_register(ADDRESS_TARGET_A, RESET_TARGET_A);
    write_register(ADDRESS_TARGET_B, RESET_TARGET_B);
    write_register(ADDRESS_ADAPT, RESET_ADAPT);
  endtask

  task automatic write_case_config(string name);
    load_case(name);
    for (int write = 1; write <= write_count; write++) begin
      write_register(case_writes[write][43:32], case_writes[write][31:0]);
    end
  endtask

  // value of a register after the writes of a case
  function automatic logic [31:0] case_register(logic [11:0] address, logic [31:0] reset_value);
    logic [31:0] value;

    value = reset_value;
    for (int write = 1; write <= write_count; write++) begin
      if (case_writes[write][43:32] == address) begin
        value = case_writes[write][31:0];
      end
    end
    return value;
  endfunction

  task automatic check_registers(logic [31:0] control, logic [31:0] set_length, logic [31:0] warmup,
                                 logic [31:0] target_a, logic [31:0] target_b, logic [31:0] adapt);
    u_apb.read_check(ADDRESS_CONTROL, control & FIELDS_CONTROL);
    u_apb.read_check(ADDRESS_SET_LENGTH, set_length & FIELDS_SET_LENGTH);
    u_apb.read_check(ADDRESS_WARMUP, warmup & FIELDS_WARMUP);
    u_apb.read_check(ADDRESS_TARGET_A, target_a & FIELDS_TARGET);
    u_apb.read_check(ADDRESS_TARGET_B, target_b & FIELDS_TARGET);
    u_apb.read_check(ADDRESS_ADAPT, adapt & FIELDS_ADAPT);
  endtask

  task automatic check_reset_registers();
    check_registers(RESET_CONTROL, RESET_SET_LENGTH, RESET_WARMUP, RESET_TARGET_A, RESET_TARGET_B, RESET_ADAPT);
  endtask

  // registers of the last loaded case
  task automatic check_case_registers();
    check_registers(case_register(ADDRESS_CONTROL, RESET_CONTROL), case_register(ADDRESS_SET_LENGTH, RESET_SET_LENGTH),
                    case_register(ADDRESS_WARMUP, RESET_WARMUP), case_register(ADDRESS_TARGET_A, RESET_TARGET_A),
                    case_register(ADDRESS_TARGET_B, RESET_TARGET_B), case_register(ADDRESS_ADAPT, RESET_ADAPT));
  endtask

  task automatic wait_config_transferred();
    logic [31:0] status;

    for (int attempt = 0; attempt < 50; attempt++) begin
      u_apb.read(ADDRESS_STATUS, status);
      if (!status[STATUS_PENDING]) begin
        return;
      end
    end
    report("STATUS configuration pending never cleared");
  endtask

  // reset values, then the writes of the case
  task automatic configure(string name);
    write_defaults();
    write_case_config(name);
    wait_config_transferred();
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  task automatic wait_drained(int limit_cycles, string what);
    int cycles;

    cycles = 0;
    while ((u_west.pending() != 0 || u_east.pending() != 0) && cycles < limit_cycles) begin
      @(posedge clk_ch);
      cycles = cycles + 1;
    end
    if (u_west.pending() != 0 || u_east.pending() != 0) begin
      report($sformatf("%s: %0d ingest beats and %0d LLR beats still outstanding after %0d clk_ch cycles", what,
                       u_west.pending(), u_east.pending(), limit_cycles));
    end
  endtask

  task automatic wait_until_moved(int west_beats, int east_beats, int limit_cycles, string what);
    int cycles;

    cycles = 0;
    while ((u_west.beats_moved < west_beats || u_east.beats_moved < east_beats) && cycles < limit_cycles) begin
      @(posedge clk_ch);
      cycles = cycles + 1;
    end
    if (cycles >= limit_cycles) begin
      report($sformatf("%s: traffic stopped at %0d ingest and %0d LLR beats", what, u_west.beats_moved,
                       u_east.beats_moved));
    end
  endtask

  task automatic run_case(string name, int first_sector = 0, int last_sector = 1000, int limit_cycles = 20000);
    int matched_before;

    matched_before = u_east.beats_matched;
    queue_case(name, first_sector, last_sector);
    wait_drained(limit_cycles, name);
    $display("BENCH NOTE %0t: case %s done, %0d LLR beats matched", $time, name,
             u_east.beats_matched - matched_before);
  endtask

  // STATUS once the design is idle: not busy, nothing pending, every engine stopped
  task automatic check_idle_status(logic length_error);
    repeat (20) @(posedge pclk);
    u_apb.read_check(ADDRESS_STATUS, 32'(length_error) << STATUS_LENGTH_ERROR);
  endtask

  task automatic read_sectors(output logic [15:0] count);
    logic [31:0] data;

    u_apb.read(ADDRESS_SECTORS, data);
    if (data[31:16] != 0) begin
      report($sformatf("SECTORS reads 0x%08h with bits above 15 set", data));
    end
    count = data[15:0];
  endtask

  // The oldest clk_d4-side value that a status read can return. Between one
  // snapshot and the arrival of the next, the status handshake crosses three
  // times into pclk and twice into clk_d4, each crossing at most three edges
  // of the receiving clock. Two clk_d4 cycles more cover the registers of the
  // engine's status pins and of the top.
  function automatic real status_lag_ns();
    return 9.0 * PCLK_PERIOD_NS + (6.0 + 2.0) * 4.0 * period_ns;
  endfunction

  // STATUS until busy reads 0, then one status lag, so that every status
  // register shows the state after the last sector left
  task automatic wait_not_busy(string what);
    logic [31:0] status;

    for (int attempt = 0; attempt < 200; attempt++) begin
      u_apb.read(ADDRESS_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        #(status_lag_ns());
        return;
      end
    end
    fail_check($sformatf("%s: STATUS still reads 0x%08h after 200 reads, wanted busy 0", what, status));
  endtask

  // TRACK of every enabled engine after the last queued sector, from the model
  task automatic check_track(string what);
    logic [31:0] data;
    logic [15:0] wanted;
    logic [15:0] earlier;

    for (int engine = 0; engine < 8; engine++) begin
      if (control_shadow[engine]) begin
        wanted = expected_track[16*engine +: 16];
        earlier = previous_track[16*engine +: 16];
        u_apb.read(ADDRESS_TRACK0 + 12'(4 * engine), data);
        track_checks = track_checks + 1;
        if (data !== {16'h0, wanted}) begin
          fail_check($sformatf("TRACK%0d after %s reads 0x%08h, wanted 0x%04h from the model%s", engine, what, data,
                               wanted, (previous_known && data === {16'h0, earlier}) ?
                               ", which is the result of the sector before" : ""));
        end
      end
    end
    $display("BENCH NOTE %0t: TRACK of the enabled engines checked after %s", $time, what);
  endtask

  // a case followed by the SECTORS count
  task automatic run_case_counted(string name, int limit_cycles = 20000);
    logic [15:0] count_before;
    logic [15:0] count_after;

    read_sectors(count_before);
    run_case(name, 0, 1000, limit_cycles);
    wait_not_busy(name);
    read_sectors(count_after);
    if (count_after - count_before != 16'(queued_llr_sectors)) begin
      report($sformatf("SECTORS advanced by %0d over %0d sectors with LLR beats", count_after - count_before,
                       queued_llr_sectors));
    end
    check_track(name);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Channel reset from a clk_ch falling edge. The expected LLRs are dropped
  // only after llr_valid must have fallen, so beats that still move are checked.
  task automatic channel_reset(int low_cycles, int release_position = -1);
    @(negedge clk_ch);
    rst_n = 1'b0;
    u_west.flush();
    for (int cycle = 1; cycle <= 8 || rst_n === 1'b0; cycle++) begin
      @(negedge clk_ch);
      if (cycle >= low_cycles && (release_position < 0 || position == 2'(release_position))) begin
        rst_n = 1'b1;
      end
      // llr_valid may still be 1 at edge 9, so the beat moving there is checked
      if (cycle == 8) begin
        fork
          begin
            @(negedge clk_ch);
            u_east.flush();
          end
        join_none
      end
    end
  endtask

  // APB reset from 1 ns after a pclk edge, with an optional write offered
  // while the domain is in reset. That needs at least 8 cycles.
  task automatic apb_reset(int low_cycles, logic offer_write = 1'b0);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    if (offer_write) begin
      repeat (3) @(posedge pclk);
      u_apb.blocked_write(ADDRESS_CONTROL, 32'h0000_0000, low_cycles - 6);
      @(posedge pclk);
    end else begin
      repeat (low_cycles) @(posedge pclk);
    end
    #1;
    presetn = 1'b1;
  endtask

  task automatic wait_channel_ready(int limit_cycles);
    int cycles;

    cycles = 0;
    while (channel_window && cycles < limit_cycles) begin
      @(posedge clk_ch);
      cycles = cycles + 1;
    end
    if (channel_window) begin
      stop_now($sformatf("ingest_ready did not rise within %0d clk_ch cycles of a channel reset", limit_cycles));
    end
  endtask

  // both resets from the start of simulation
  task automatic power_on_reset();
    fork
      begin
        repeat (16) @(negedge clk_ch);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
    join
    wait_channel_ready(4000);
    repeat (6) @(posedge pclk);
    control_shadow = RESET_CONTROL;
    set_length_shadow = RESET_SET_LENGTH;
  endtask

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------

  task automatic wait_position(logic [1:0] wanted);
    do begin
      @(negedge clk_ch);
    end while (position != wanted);
  endtask

  // test_mode changes only while clk_ch, clk_wr and pclk are low, and here in
  // the clk_ch cycle before a common edge, where both divided clocks are low.
  task automatic set_test_mode(logic value);
    do begin
      wait_position(2'd3);
    end while (clk_wr !== 1'b0 || pclk !== 1'b0);
    test_mode = value;
    $display("BENCH NOTE %0t: test_mode %b", $time, value);
  endtask

  // One sector of random or zero pairs at the west port, queued at a clk_ch
  // edge with a given position, so that its sets start in a fixed phase.
  task automatic queue_sector(int beats, logic [31:0] random_state, logic zero_pairs, logic [1:0] start_position);
    logic [319:0] data;

    do begin
      @(posedge clk_ch);
    end while (position != start_position);
    for (int beat = 0; beat < beats; beat++) begin
      for (int word = 0; word < 10; word++) begin
        random_state = next_random(random_state);
        data[32*word +: 32] = zero_pairs ? 32'h0 : random_state;
      end
      u_west.push('{end_flag: beat == beats - 1, start_flag: beat == 0, data: data});
    end
  endtask

  // waits for the recorded LLR beats to reach a count, then for a quiet spell
  // in which no further beat may move, unless more may follow
  task automatic record_beats(int count, int limit_cycles, string what, logic more_allowed = 1'b0);
    int cycles;

    cycles = 0;
    while (u_east.recorded_queue.size() < count && cycles < limit_cycles) begin
      @(posedge clk_ch);
      cycles = cycles + 1;
    end
    repeat (200) @(posedge clk_ch);
    if (u_west.pending() != 0 || u_east.recorded_queue.size() < count
        || (u_east.recorded_queue.size() > count && !more_allowed)) begin
      report($sformatf("%s: %0d LLR beats moved where %0d were expected, %0d ingest beats left", what,
                       u_east.recorded_queue.size(), count, u_west.pending()));
    end
  endtask

  // Bank bypass
  // With test_mode at 1 each bank's read data are its write data pins, which
  // carry a word only while ingest writes one. A set read while the west port
  // is idle therefore reaches every engine as zero pairs, whatever the banks
  // hold, and a set read while the next sector is written takes its words.
  // The divided clocks are clk_ch then, so an engine issues one pair of each
  // two-pair beat, and the east port moves each LLR beat at four clk_ch edges.
  // The reference is a zero sector of half the length in functional mode.
  // A sector queued from idle at BYPASS_POSITION reaches each engine in the
  // phase that issues the older pair of its start beat. Queued one clk_ch
  // cycle off, the engine misses the part start and carries its trellis on,
  // so the last sector of a back-to-back pair is not compared.
  task automatic check_bank_bypass(logic [31:0] random_state);
    llr_beat_t reference[$];
    llr_beat_t expected;
    llr_beat_t seen;
    int framing_errors;
    int mismatches;
    int differences;
    int nonzero_beats;

    // reference sector
    write_defaults();
    write_register(ADDRESS_WARMUP, 32'h0);
    wait_config_transferred();
    u_east.recorded_queue.delete();
    u_east.recording = 1'b1;
    queue_sector(BYPASS_BEATS / 2, random_state, 1'b1, 2'(BYPASS_POSITION));
    record_beats(BYPASS_BEATS / 4, 5000, "zero sector in functional mode");
    reference = u_east.recorded_queue;
    nonzero_beats = 0;
    foreach (reference[beat]) begin
      if (reference[beat].data != '0) begin
        nonzero_beats = nonzero_beats + 1;
      end
    end
    require(reference.size() == BYPASS_BEATS / 4 && reference[0].start_flag && reference[$].end_flag
            && nonzero_beats > 0, $sformatf("zero sector of %0d pairs per engine gave %0d LLR beats, %0d not zero",
                                            BYPASS_BEATS, reference.size(), nonzero_beats));

    // one sector in each bank, read while the west port is idle
    set_test_mode(1'b1);
    u_east.recorded_queue.delete();
    for (int sector = 1; sector <= 2; sector++) begin
      random_state = next_random(random_state);
      queue_sector(BYPASS_BEATS, random_state, 1'b0, 2'(BYPASS_POSITION));
      record_beats(sector * BYPASS_BEATS, 5000, $sformatf("sector %0d in test mode", sector));
    end

    // then two back to back, the first read while the second is written
    for (int sector = 3; sector <= 4; sector++) begin
      random_state = next_random(random_state);
      queue_sector(BYPASS_BEATS, random_state, 1'b0, 2'(BYPASS_POSITION));
    end
    record_beats(3 * BYPASS_BEATS, 10000, "sectors 3 and 4 in test mode", 1'b1);

    framing_errors = 0;
    mismatches = 0;
    differences = 0;
    for (int beat = 0; beat < u_east.recorded_queue.size() && beat < 3 * BYPASS_BEATS; beat++) begin
      seen = u_east.recorded_queue[beat];
      expected = reference[(beat % BYPASS_BEATS) / 4];
      if (seen.start_flag !== expected.start_flag || seen.end_flag !== expected.end_flag) begin
        framing_errors = framing_errors + 1;
      end else if (beat >= 2 * BYPASS_BEATS) begin
        differences = differences + int'(seen.data !== expected.data);
      end else if (seen.data !== expected.data) begin
        mismatches = mismatches + 1;
        if (mismatches <= 3) begin
          report($sformatf("test mode LLR beat %0d differs from zero pairs:%s", beat,
                           u_east.lane_list(seen, expected)));
        end
      end
    end
    require(framing_errors == 0, "test mode sectors framed as the reference, each beat four times");
    require(mismatches == 0, "sectors read while the west port was idle, one from each bank, gave the LLRs of zero pairs");
    require(differences > 0, $sformatf("sector read while the next was written differed from zero pairs in %0d beats",
                                       differences));

    // a test ends with both resets
    set_test_mode(1'b0);
    u_east.recording = 1'b0;
    fork
      channel_reset(4);
      apb_reset(4);
    join
    wait_channel_ready(4000);
    control_shadow = RESET_CONTROL;
    set_length_shadow = RESET_SET_LENGTH;
    wait_config_transferred();
    probe("short", 0, "first sector after test mode");
    check_idle_status(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // sustained workload with the east port always ready
  task automatic run_workload();
    int   d2_cycles;
    int   pairs;
    real  figure;
    int   sets;

    configure("workload");
    u_east.ready_percent = 100;
    u_east.start_measure();
    run_case_counted("workload", 30000);

    d2_cycles = (u_east.last_move_edge - u_east.first_move_edge) / 2 + 2;
    pairs = u_east.measured_beats * 4 * $countones(control_shadow);
    figure = real'(pairs) / real'(d2_cycles);
    $display("BENCH NOTE %0t: %0d LLR pairs in %0d clk_d2 cycles from the first to the last LLR beat", $time, pairs,
             d2_cycles);
    $display("FIGURE llr_pairs_per_d2_cycle %0.3f", figure);
    require(figure >= THROUGHPUT_BAR, $sformatf("throughput %0.3f LLR pairs per clk_d2 cycle, bar %0.2f", figure,
                                                THROUGHPUT_BAR));

    // every set after the second rewrites a bank that was read before
    sets = (queued_input_beats * 2 + set_length_shadow - 1) / set_length_shadow;
    require(sets > 2 && u_east.beats_matched == queued_output_beats && u_east.errors == 0,
            $sformatf("bank rewrite (DR-13): %0d sets per engine through two banks, all %0d LLR beats matched",
                      sets, queued_output_beats));
    check_idle_status(1'b0);
  endtask

  // each reset alone in mid-sector, then an access in the first cycle after it
  task automatic run_reset_alone();
    int moved_before;
    int matched_before;

    // channel reset during a sector with a written configuration
    configure("config");
    queue_case("config", 0, 0);
    wait_until_moved(u_west.beats_moved + 1, u_east.beats_moved + 3, 5000, "config sector before rst_n");
    require(u_east.pending() > 0, "rst_n asserted while the sector is still in flight");
    channel_reset(24);
    queue_case("config");
    moved_before = u_west.beats_moved;
    repeat (4) @(negedge clk_ch);
    require(channel_window && ingest_valid, "first beat offered while the channel reset runs");
    wait_channel_ready(4000);
    @(negedge clk_ch);
    require(u_west.beats_moved == moved_before + 1, "first beat taken in the first clk_d2 cycle after the reset");
    matched_before = u_east.beats_matched;
    wait_drained(20000, "config after rst_n");
    require(u_east.beats_matched - matched_before == queued_output_beats,
            "written configuration still used after rst_n alone");
    check_case_registers();

    // channel reset with both banks full behind a long LLR hold
    // the short case's longest sector outlasts what the engines, the skid
    // buffer and both banks can take, and the reset discards it
    u_east.low_cycles_left = 4000;
    queue_case("short", 1, 1);
    repeat (1500) @(posedge clk_ch);
    require(u_west.pending() > 0 && u_east.pending() > 0, "rst_n asserted with sets waiting in the banks");
    channel_reset(24);
    u_east.low_cycles_left = 0;
    wait_channel_ready(4000);
    matched_before = u_east.beats_matched;
    run_case("config");
    require(u_east.beats_matched - matched_before == queued_output_beats,
            "no set left in the banks by a channel reset reached the engines");

    // APB reset during a sector; the sector keeps its configuration
    matched_before = u_east.beats_matched;
    queue_case("config", 0, 0);
    wait_until_moved(u_west.beats_moved + 12, 0, 5000, "config sector before presetn");
    u_west.paused = 1'b1;
    apb_reset(10, 1'b1);
    u_apb.read_check(ADDRESS_CONTROL, RESET_CONTROL);
    check_reset_registers();
    u_west.paused = 1'b0;
    wait_drained(20000, "config sector across presetn");
    require(u_east.beats_matched - matched_before == queued_output_beats,
            "sector in flight kept its configuration across presetn alone");
    control_shadow = RESET_CONTROL;
    set_length_shadow = RESET_SET_LENGTH;
    wait_config_transferred();
    matched_before = u_east.beats_matched;
    run_case("short");
    require(u_east.beats_matched - matched_before == queued_output_beats,
            "next sectors used the reset values after presetn");
    check_idle_status(1'b0);
  endtask

  // probe sector after a reset: the configuration in force must give these LLRs
  task automatic probe(string name, int sector, string what);
    int matched_before;

    matched_before = u_east.beats_matched;
    run_case(name, sector, sector, 10000);
    if (u_east.beats_matched - matched_before != queued_output_beats) begin
      report($sformatf("%s: probe sector of %s did not match", what, name));
    end
    repeat (20) @(posedge pclk);
    check_track(what);
  endtask

  // minimum-length resets, alone and together, in each cycle of a transfer
  task automatic run_reset_minimum(logic [31:0] random_state);
    logic [31:0] target_a;
    int hold_checks;

    // random traffic, then both resets together
    configure("config");
    u_west.gap_percent = 30;
    u_east.ready_percent = 60;
    queue_case("config");
    queue_case("config");
    random_state = next_random(random_state);
    repeat (100 + random_state % 500) @(posedge clk_ch);
    $display("BENCH NOTE %0t: both resets at minimum length from random traffic", $time);
    fork
      channel_reset(4);
      apb_reset(4);
    join
    wait_channel_ready(4000);
    check_reset_registers();
    control_shadow = RESET_CONTROL;
    set_length_shadow = RESET_SET_LENGTH;
    wait_config_transferred();
    probe("short", 0, "both resets from random traffic");

    // rst_n in each clk_ch cycle of an LLR beat hold
    u_west.gap_percent = 0;
    u_east.ready_percent = 100;
    hold_checks = 0;
    for (int offset = 0; offset < 8; offset++) begin
      queue_case("short", 1, 1);
      u_east.low_cycles_left = 1000;
      while (!(d4_edge && llr_valid)) begin
        @(posedge clk_ch);
      end
      repeat (offset) @(posedge clk_ch);
      if (llr_valid && !llr_ready) begin
        hold_checks = hold_checks + 1;
      end
      channel_reset(4);
      u_east.low_cycles_left = 0;
      wait_channel_ready(4000);
      probe("short", 0, $sformatf("rst_n at cycle %0d of an LLR hold", offset));
    end
    require(hold_checks == 8, "rst_n asserted in each of eight clk_ch cycles of an LLR beat hold");

    // rst_n in each clk_d4 cycle of a configuration handshake; the latest write is sent again
    configure("config");
    target_a = case_register(ADDRESS_TARGET_A, RESET_TARGET_A);
    for (int offset = 0; offset < 12; offset++) begin
      write_register(ADDRESS_TARGET_A, ~target_a);
      wait_config_transferred();
      write_register(ADDRESS_TARGET_A, target_a);
      repeat (4 * offset) @(posedge clk_ch);
      channel_reset(4);
      wait_channel_ready(4000);
      probe("config", 1, $sformatf("rst_n %0d clk_d4 cycles into a configuration handshake", offset));
    end
    check_case_registers();

    // presetn in each pclk cycle of a configuration handshake; reset values follow
    for (int offset = 0; offset < 6; offset++) begin
      write_case_config("config");
      repeat (offset) @(posedge pclk);
      apb_reset(4);
      u_apb.read_check(ADDRESS_CONTROL, RESET_CONTROL);
      check_reset_registers();
      wait_config_transferred();
      probe("short", 0, $sformatf("presetn %0d pclk cycles into a configuration handshake", offset));
    end

    // both together in a handshake
    for (int offset = 0; offset < 4; offset = offset + 3) begin
      write_case_config("config");
      repeat (offset) @(posedge pclk);
      fork
        channel_reset(4);
        apb_reset(4);
      join
      wait_channel_ready(4000);
      check_reset_registers();
      wait_config_transferred();
      probe("short", 0, $sformatf("both resets %0d pclk cycles into a configuration handshake", offset));
    end
    control_shadow = RESET_CONTROL;
    set_length_shadow = RESET_SET_LENGTH;
    check_idle_status(1'b0);
  endtask

  // rst_n released in each clk_ch phase of the bench's reference
  task automatic run_phase();
    int offsets[4];
    int release_edge;
    int common_edge;

    configure("short");
    for (int phase = 0; phase < 4; phase++) begin
      channel_reset(24, phase);
      release_edge = edge_count;
      wait_channel_ready(4000);
      @(negedge clk_ch);
      common_edge = edge_count - int'(position);
      offsets[phase] = (common_edge - release_edge) % 4;
      $display("BENCH NOTE %0t: rst_n released at reference phase %0d, common clk_d2/clk_d4 edges now at %0d after it",
               $time, phase, offsets[phase]);
      u_east.ready_percent = 70;
      probe("short", 0, $sformatf("after release in phase %0d", phase));
      u_east.ready_percent = 100;
    end
    require(offsets[0] == offsets[1] && offsets[1] == offsets[2] && offsets[2] == offsets[3],
            "dividers restart a fixed number of clk_ch cycles after rst_n rises, for all four phases");
    require(u_phase.pulses > 100, $sformatf("%0d phase pulses checked", u_phase.pulses));
  endtask

  // LLR backpressure of 1 to 4 cycles in each phase, then 10,000 cycles
  task automatic run_backpressure();
    int events;
    int waited;

    configure("short");
    repeat (5) begin
      queue_case("short");
    end
    events = 0;
    for (int length = 1; length <= 4; length++) begin
      for (int phase = 0; phase < 4; phase++) begin
        waited = 0;
        do begin
          @(posedge clk_ch);
          waited = waited + 1;
        end while (!(llr_valid && position == 2'(phase)) && waited < 4000);
        if (waited < 4000) begin
          u_east.low_cycles_left = length;
          events = events + 1;
        end
        repeat (length + 9) @(posedge clk_ch);
      end
    end
    require(events == 16, $sformatf("%0d of 16 short backpressure events met an LLR beat", events));

    while (!llr_valid) begin
      @(posedge clk_ch);
    end
    require(u_east.pending() > 1, "10,000-cycle backpressure met a sector in flight");
    u_east.low_cycles_left = 10000;
    repeat (10000) @(posedge clk_ch);
    wait_drained(20000, "short after backpressure");
    check_idle_status(1'b0);
  endtask

  // set lengths, the rejected length, and a sector ending on an odd beat
  task automatic run_sets_lengths();
    int matched_before;
    string cancel_names[4];

    cancel_names = '{"cancel_a", "cancel_b", "cancel_c", "cancel_d"};

    // SET_LENGTH accepts only multiples of 12 from 12 to 384
    u_apb.write(ADDRESS_SET_LENGTH, 32'd382, 1'b1);
    u_apb.read_check(ADDRESS_SET_LENGTH, RESET_SET_LENGTH);
    u_apb.write(ADDRESS_SET_LENGTH, 32'd0, 1'b1);
    u_apb.write(ADDRESS_SET_LENGTH, 32'd6, 1'b1);
    u_apb.write(ADDRESS_SET_LENGTH, 32'd396, 1'b1);
    u_apb.write(ADDRESS_SET_LENGTH, 32'd13, 1'b1);
    u_apb.read_check(ADDRESS_SET_LENGTH, RESET_SET_LENGTH);
    u_apb.write(ADDRESS_SET_LENGTH, 32'd12);
    u_apb.read_check(ADDRESS_SET_LENGTH, 32'd12);
    u_apb.write(ADDRESS_SET_LENGTH, 32'd382, 1'b1);
    u_apb.read_check(ADDRESS_SET_LENGTH, 32'd12);
    u_apb.write(ADDRESS_SET_LENGTH, 32'd384);
    u_apb.read_check(ADDRESS_SET_LENGTH, 32'd384);

    // sets of 12 pairs
    configure("sets12");
    matched_before = u_east.beats_matched;
    run_case_counted("sets12");
    require(u_east.beats_matched - matched_before == queued_output_beats && set_length_shadow == 12,
            $sformatf("sets of 12 pairs: %0d sets per engine, LLRs matched", queued_input_beats * 2 / 12));

    // sets of 384 pairs, with sectors shorter than one set
    configure("short");
    run_case_counted("short");

    // a sector of exactly the warm-up gives no LLR beat and still sets TRACK
    configure("no_llr");
    run_case_counted("no_llr");
    require(queued_sectors == 2 && queued_llr_sectors == 1 && previous_track != expected_track,
            "sector of 96 beats, then one of 12 beats without LLR, whose TRACK values differ from the first's");

    // odd final beat, padded, with the length error
    u_apb.read_check(ADDRESS_STATUS, 32'h0);
    configure("odd_end");
    matched_before = u_east.beats_matched;
    run_case_counted("odd_end");
    require(queued_input_beats % 2 == 1 && u_east.beats_matched - matched_before == queued_output_beats,
            "sector ending on an odd beat padded and matched");
    check_idle_status(1'b1);
    u_apb.write(ADDRESS_CLEAR, 32'h1);
    check_idle_status(1'b0);

    // sectors ending inside a word or at the next start, and beats between sectors
    configure("uneven");
    matched_before = u_east.beats_matched;
    run_case_counted("uneven");
    require(u_east.beats_matched - matched_before == queued_output_beats,
            "sectors of 13 and 14 beats, sectors ended by the next start, a one-beat sector and stray beats matched");
    check_idle_status(1'b1);
    u_apb.write(ADDRESS_CLEAR, 32'h1);
    check_idle_status(1'b0);

    // offset and gain at their limits, then odd and negative targets with no warm-up
    configure("limits");
    matched_before = u_east.beats_matched;
    run_case_counted("limits");
    require(u_east.beats_matched - matched_before == queued_output_beats, "offset and gain limits matched");
    configure("corners");
    matched_before = u_east.beats_matched;
    run_case_counted("corners");
    require(u_east.beats_matched - matched_before == queued_output_beats,
            "odd and negative targets with no warm-up matched");

    // offset swept across the interpolator phases, full-scale samples at the part's end
    configure("sweep");
    matched_before = u_east.beats_matched;
    run_case_counted("sweep");
    require(u_east.beats_matched - matched_before == queued_output_beats, "phase sweep matched");

    // error events longer than the soft-output depth, then targets that cancel
    configure("ambiguous");
    matched_before = u_east.beats_matched;
    run_case_counted("ambiguous");
    require(u_east.beats_matched - matched_before == queued_output_beats, "long error events matched");
    foreach (cancel_names[index]) begin
      configure(cancel_names[index]);
      matched_before = u_east.beats_matched;
      run_case_counted(cancel_names[index]);
      require(u_east.beats_matched - matched_before == queued_output_beats,
              $sformatf("%s: reader B targets that cancel on some branches matched", cancel_names[index]));
    end
  endtask

  // a sector end followed by idle: every LLR and llr_end must arrive
  task automatic run_sector_idle(logic [31:0] random_state);
    int ended_before;

    configure("short");
    ended_before = u_east.sectors_ended;
    run_case("short", 1, 1);
    repeat (2000) @(posedge clk_ch);
    require(u_east.sectors_ended == ended_before + 1 && u_east.pending() == 0,
            "sector end then idle (DR-6): every LLR beat and llr_end arrived with no following sector");
    check_idle_status(1'b0);

    // the same with four engines disabled
    configure("config");
    ended_before = u_east.sectors_ended;
    run_case("config", 0, 0);
    repeat (2000) @(posedge clk_ch);
    require(u_east.sectors_ended == ended_before + 1, "sector end then idle with disabled engines");
    check_idle_status(1'b0);

    // banks bypassed in test mode, with sets read while the west port is idle
    check_bank_bypass(random_state);
  endtask

  // disabled lanes carry zeros; engines restart when enabled again
  task automatic run_disable_enable();
    logic [15:0] count_before;
    logic [15:0] count_after;

    // with every engine disabled a sector is discarded
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_config_transferred();
    read_sectors(count_before);
    queue_case("short", 0, 0, 1'b1);
    wait_drained(5000, "short sector with no engine enabled");
    repeat (800) @(posedge clk_ch);
    read_sectors(count_after);
    require(count_after == count_before && u_east.beats_moved == 0,
            $sformatf("sector of %0d beats discarded with no engine enabled", queued_input_beats));
    check_idle_status(1'b0);

    configure("config");
    run_case_counted("config");
    require(control_shadow != 32'hFF, $sformatf("config case ran with CONTROL 0x%02h, disabled lanes zero", control_shadow));
    configure("short");
    run_case_counted("short");
    configure("config");
    run_case("config", 1, 1);
    configure("short");
    run_case("short", 2, 2);
    require(control_shadow == 32'hFF && u_east.errors == 0, "every engine re-enabled and matched after being disabled");
    check_idle_status(1'b0);
  endtask

  // configuration written while a sector is in flight
  task automatic run_config_change();
    int matched_before;

    configure("short");
    matched_before = u_east.beats_matched;
    queue_case("short", 0, 0);
    wait_until_moved(u_west.beats_moved + 12, 0, 5000, "short sector before the write");
    u_west.paused = 1'b1;

    // two writes to one register before the transfer ends; the latest must win
    load_case("config");
    require(case_register(ADDRESS_CONTROL, RESET_CONTROL) != 32'hA5, "config case writes CONTROL");
    write_register(ADDRESS_CONTROL, 32'hA5);
    write_case_config("config");
    wait_config_transferred();
    u_west.paused = 1'b0;
    wait_drained(10000, "short sector across the write");
    require(u_east.beats_matched - matched_before == queued_output_beats,
            "sector in flight kept its configuration across a write");

    // the next sectors use the new one, and a length write mid-sector
    matched_before = u_east.beats_matched;
    queue_case("config");
    wait_until_moved(u_west.beats_moved + 10, 0, 5000, "config sector before the length write");
    u_west.paused = 1'b1;
    write_register(ADDRESS_SET_LENGTH, 32'd36);
    wait_config_transferred();
    u_west.paused = 1'b0;
    wait_drained(10000, "config across a length write");
    require(u_east.beats_matched - matched_before == queued_output_beats,
            "new configuration used by the next sector, and a length write mid-sector kept the data");

    load_case("config");
    check_registers(case_register(ADDRESS_CONTROL, RESET_CONTROL), 32'd36, case_register(ADDRESS_WARMUP, RESET_WARMUP),
                    case_register(ADDRESS_TARGET_A, RESET_TARGET_A), case_register(ADDRESS_TARGET_B, RESET_TARGET_B),
                    case_register(ADDRESS_ADAPT, RESET_ADAPT));

    check_waiting_configuration();
    check_idle_status(1'b0);
  endtask

  // Three single-set sectors with llr_ready held low, so the first cannot
  // finish and the other two wait, each with a different configuration. The
  // third's first beat must stop ingest, and a write while both wait must
  // change neither.
  task automatic check_waiting_configuration();
    int matched_before;
    int ended_before;
    int moved_before;
    int expected_beats;

    matched_before = u_east.beats_matched;
    ended_before = u_east.sectors_ended;
    u_east.ready_percent = 0;

    // first sector, reset values
    configure("short");
    moved_before = u_west.beats_moved;
    queue_case("short", 0, 0);
    expected_beats = queued_output_beats;
    wait_until_moved(moved_before + queued_input_beats, 0, 5000, "first sector while llr_ready is low");

    // second sector
    configure("sweep");
    moved_before = u_west.beats_moved;
    queue_case("sweep");
    expected_beats = expected_beats + queued_output_beats;
    wait_until_moved(moved_before + queued_input_beats, 0, 5000, "second sector while llr_ready is low");

    // third sector, reset values again
    configure("short");
    moved_before = u_west.beats_moved;
    queue_case("short", 1, 1);
    expected_beats = expected_beats + queued_output_beats;
    wait_until_moved(moved_before + 1, 0, 5000, "first beat of the third sector while llr_ready is low");

    // write while two sectors wait
    write_case_config("config");
    wait_config_transferred();
    repeat (40) @(posedge clk_ch);
    require(u_west.beats_moved == moved_before + 1 && u_east.sectors_ended == ended_before,
            $sformatf("ingest stopped after the third sector's first beat (%0d of %0d moved) and no llr_end moved: two sectors waited across the write",
                      u_west.beats_moved - moved_before, queued_input_beats));

    u_east.ready_percent = 100;
    wait_drained(10000, "sectors that waited across a write");
    require(u_east.beats_matched - matched_before == expected_beats && u_east.sectors_ended == ended_before + 3,
            $sformatf("%0d LLR beats of three sectors matched, each with the configuration taken at its ingest_start",
                      u_east.beats_matched - matched_before));
  endtask

  // TRACK0 read back to back while a sector of 400 beats follows one of 60.
  // Engine 0 closes the second part no earlier than the issue of its last
  // set, one pair per clk_ch cycle after the last west beat fills the bank,
  // and DEPTH + 7 tail steps, and no later than the launch of its last LLR
  // beat. Reads before that earliest close must return the first sector's
  // result, reads one status lag after the last LLR beat the second's, and
  // the reads in between are left out.
  task automatic check_track_hold();
    logic [15:0] first_value;
    logic [15:0] second_value;
    logic [31:0] data;
    real         last_west_ns;
    real         end_east_ns;
    real         close_ns;
    real         read_ns;
    int          last_set_pairs;
    int          ended_before;
    int          moved_before;
    int          early_reads;
    int          early_llr_reads;
    int          skipped_reads;
    int          late_reads;

    // first sector and its result
    configure("track_hold");
    run_case("track_hold", 0, 0);
    wait_not_busy("track_hold sector 0");
    check_track("the sector of 60 beats");
    first_value = expected_track[15:0];

    // second sector with its two port events
    ended_before = u_east.sectors_ended;
    moved_before = u_east.beats_moved;
    queue_case("track_hold", 1, 1);
    second_value = expected_track[15:0];
    last_set_pairs = (2 * queued_input_beats - 1) % int'(set_length_shadow) + 1;
    last_west_ns = -1.0;
    end_east_ns = -1.0;

    early_reads = 0;
    early_llr_reads = 0;
    skipped_reads = 0;
    late_reads = 0;
    while (late_reads < 4 && early_reads + skipped_reads + late_reads < 400) begin
      u_apb.read(ADDRESS_TRACK0, data);
      read_ns = $realtime - 1.0;
      if (last_west_ns < 0.0 && u_west.pending() == 0) begin
        last_west_ns = ingest_move_time;
      end
      if (end_east_ns < 0.0 && u_east.sectors_ended > ended_before) begin
        end_east_ns = llr_end_time;
      end
      close_ns = last_west_ns + real'(last_set_pairs + DEPTH + 7) * period_ns;
      if (last_west_ns < 0.0 || read_ns < close_ns) begin
        early_reads = early_reads + 1;
        early_llr_reads = early_llr_reads + int'(u_east.beats_moved > moved_before);
        if (data !== {16'h0, first_value}) begin
          fail_check($sformatf("TRACK0 read after %0d LLR beats of the second sector returned 0x%08h, wanted the first's 0x%04h",
                               u_east.beats_moved - moved_before, data, first_value));
        end
      end else if (end_east_ns >= 0.0 && read_ns > end_east_ns + status_lag_ns()) begin
        late_reads = late_reads + 1;
        if (data !== {16'h0, second_value}) begin
          fail_check($sformatf("TRACK0 read %0.1f ns after the last LLR beat of the sector of 400 beats returned 0x%08h, wanted 0x%04h",
                               read_ns - end_east_ns, data, second_value));
        end
      end else begin
        skipped_reads = skipped_reads + 1;
      end
    end
    track_checks = track_checks + early_reads + late_reads;
    $display("BENCH NOTE %0t: TRACK0 reads: %0d before the second part can close, %0d left out, %0d after a lag of %0.1f ns",
             $time, early_reads, skipped_reads, late_reads, status_lag_ns());
    require(early_llr_reads >= 5 && late_reads == 4 && first_value != second_value,
            $sformatf("TRACK0 held the first sector's result at %0d reads while the second's LLR beats left, then the second's",
                      early_llr_reads));
    wait_drained(10000, "track_hold");
  endtask

  // STATUS read back to back while two full sets are followed at once by a
  // sector of 34 beats, which waits in the bank that the first set freed.
  // From the first read that shows busy, every read up to the second
  // sector's last LLR beat must show it, and reads one status lag after that
  // beat must not.
  // The status snapshots come at most 6 pclk and 6 clk_d4 periods apart,
  // under 20 clk_d4 cycles. Each trial restarts the handshake with an APB
  // reset at one pclk phase against clk_d4 and starts the sectors one clk_d4
  // cycle later than the trial before, so that over 24 trials a snapshot
  // falls into every clk_d4 cycle of the hand-over.
  task automatic check_busy_handover();
    logic [31:0] status;
    real         end_east_ns;
    real         read_ns;
    int          ended_before;
    logic        busy_seen;
    int          busy_reads;
    int          late_reads;
    int          reads;

    configure("handover");
    busy_reads = 0;
    for (int trial = 0; trial < HANDOVER_TRIALS; trial++) begin
      // APB reset from a pclk edge less than one clk_ch cycle after a clk_d4 edge
      do begin
        @(posedge pclk);
      end while ($realtime - d4_time >= period_ns);
      #1;
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      #1;
      presetn = 1'b1;
      wait_config_transferred();
      repeat (4) @(posedge pclk);
      repeat (4 * trial) @(posedge clk_ch);
      ended_before = u_east.sectors_ended;
      queue_case("handover");
      end_east_ns = -1.0;

      busy_seen = 1'b0;
      late_reads = 0;
      reads = 0;
      while (late_reads < 2 && reads < 400) begin
        u_apb.read(ADDRESS_STATUS, status);
        read_ns = $realtime - 1.0;
        reads = reads + 1;
        if (end_east_ns < 0.0 && u_east.sectors_ended == ended_before + 2) begin
          end_east_ns = llr_end_time;
        end
        if (end_east_ns >= 0.0 && read_ns > end_east_ns + status_lag_ns()) begin
          late_reads = late_reads + 1;
          if (status[STATUS_BUSY] !== 1'b0) begin
            fail_check($sformatf("hand-over trial %0d: STATUS read %0.1f ns after the last LLR beat returned 0x%08h, wanted busy 0",
                                 trial, read_ns - end_east_ns, status));
          end
        end else if (status[STATUS_BUSY] === 1'b1) begin
          busy_seen = 1'b1;
          busy_reads = busy_reads + 1;
        end else if (busy_seen && end_east_ns < 0.0) begin
          fail_check($sformatf("hand-over trial %0d: STATUS returned 0x%08h with %0d LLR beats still to move, wanted busy 1",
                               trial, status, u_east.pending()));
        end
      end
      if (!busy_seen || late_reads < 2) begin
        fail_check($sformatf("hand-over trial %0d: %0d STATUS reads, busy seen %b, %0d after the last LLR beat, wanted busy, then 2",
                             trial, reads, busy_seen, late_reads));
      end
      wait_drained(5000, "handover");
    end
    require(busy_reads > HANDOVER_TRIALS * 20,
            $sformatf("%0d STATUS reads with busy over %0d hand-overs to a waiting sector", busy_reads, HANDOVER_TRIALS));
    u_apb.write(ADDRESS_CLEAR, 32'h1);
  endtask

  // every register: reset value, access, errors
  task automatic run_apb();
    logic [31:0] patterns[4];
    logic [11:0] undefined[9];
    logic [11:0] read_only[10];
    logic [11:0] writable[6];
    logic [31:0] fields[6];
    logic [31:0] status;

    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    undefined = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h100, 12'hFFC, 12'h002};
    writable = '{ADDRESS_CONTROL, ADDRESS_SET_LENGTH, ADDRESS_WARMUP, ADDRESS_TARGET_A, ADDRESS_TARGET_B, ADDRESS_ADAPT};
    fields = '{FIELDS_CONTROL, FIELDS_SET_LENGTH, FIELDS_WARMUP, FIELDS_TARGET, FIELDS_TARGET, FIELDS_ADAPT};
    read_only[0] = ADDRESS_STATUS;
    read_only[1] = ADDRESS_SECTORS;
    for (int engine = 0; engine < 8; engine++) begin
      read_only[2 + engine] = ADDRESS_TRACK0 + 12'(4 * engine);
    end

    // reset values
    check_reset_registers();
    wait_config_transferred();
    u_apb.read_check(ADDRESS_STATUS, 32'h0);
    u_apb.read_check(ADDRESS_SECTORS, 32'h0);
    u_apb.read_check(ADDRESS_CLEAR, 32'h0);
    for (int engine = 0; engine < 8; engine++) begin
      u_apb.read_check(ADDRESS_TRACK0 + 12'(4 * engine), 32'h0);
    end

    // read and write of every field except SET_LENGTH, which takes only legal values
    for (int index = 0; index < 6; index++) begin
      if (writable[index] != ADDRESS_SET_LENGTH) begin
        for (int pattern = 0; pattern < 4; pattern++) begin
          u_apb.write(writable[index], patterns[pattern]);
          u_apb.read_check(writable[index], patterns[pattern] & fields[index]);
        end
      end
    end
    for (int length = 12; length <= 384; length = length + 12) begin
      u_apb.write(ADDRESS_SET_LENGTH, 32'(length));
      u_apb.read_check(ADDRESS_SET_LENGTH, 32'(length));
    end
    u_apb.write(ADDRESS_SET_LENGTH, 32'd382, 1'b1);
    u_apb.write(ADDRESS_SET_LENGTH, 32'd511, 1'b1);
    u_apb.read_check(ADDRESS_SET_LENGTH, 32'd384);
    write_defaults();

    // undefined addresses: pslverr, read 0, nothing changes
    for (int address = 0; address < 9; address++) begin
      u_apb.read_check(undefined[address], 32'h0, 1'b1);
      u_apb.write(undefined[address], 32'h0000_0000, 1'b1);
      u_apb.write(undefined[address], 32'hFFFF_FFFF, 1'b1);
    end
    check_reset_registers();
    write_defaults();

    // writes to read-only registers: pslverr, nothing changes
    wait_config_transferred();
    for (int index = 0; index < 10; index++) begin
      u_apb.write(read_only[index], 32'hFFFF_FFFF, 1'b1);
      u_apb.read_check(read_only[index], 32'h0);
    end
    u_apb.write(ADDRESS_CLEAR, 32'hFFFF_FFFF);
    u_apb.read_check(ADDRESS_CLEAR, 32'h0);
    check_reset_registers();

    // TRACK registers after traffic, and STATUS read while a sector runs
    wait_config_transferred();
    queue_case("short");
    for (int attempt = 0; attempt < 20; attempt++) begin
      u_apb.read(ADDRESS_STATUS, status);
      if ((status & ~FIELDS_STATUS) != 0) begin
        report($sformatf("STATUS reads 0x%08h with undefined bits set", status));
      end
    end
    wait_drained(10000, "short during STATUS reads");
    repeat (20) @(posedge pclk);
    check_track("short during STATUS reads");
    check_idle_status(1'b0);

    // TRACK and STATUS.busy across sector hand-overs
    check_track_hold();
    check_busy_handover();
    check_idle_status(1'b0);
    require(u_apb.accesses > 150, $sformatf("%0d APB accesses", u_apb.accesses));
  endtask

  // random cases, gaps, backpressure and status reads
  task automatic run_random(logic [31:0] random_state);
    string names[4];
    string name;
    logic [31:0] status;
    int done_cases;

    names = '{"short", "config", "sets12", "odd_end"};
    done_cases = 0;
    for (int round = 0; round < 8; round++) begin
      random_state = next_random(random_state);
      name = names[random_state % 4];
      random_state = next_random(random_state);
      u_west.gap_percent = int'(random_state % 60);
      random_state = next_random(random_state);
      u_east.ready_percent = 30 + int'(random_state % 71);
      $display("BENCH NOTE %0t: round %0d case %s, %0d%% ingest gaps, %0d%% LLR ready", $time, round, name,
               u_west.gap_percent, u_east.ready_percent);
      configure(name);
      queue_case(name);
      while (u_west.pending() != 0 || u_east.pending() != 0) begin
        u_apb.read(ADDRESS_STATUS, status);
        if ((status & ~FIELDS_STATUS) != 0) begin
          report($sformatf("STATUS reads 0x%08h with undefined bits set", status));
        end
        random_state = next_random(random_state);
        repeat (random_state % 16) @(posedge pclk);
      end
      wait_drained(20000, name);
      done_cases = done_cases + 1;
    end
    u_apb.write(ADDRESS_CLEAR, 32'h1);
    require(done_cases == 8, "eight random cases matched");
    check_idle_status(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    string test;
    int seed;
    logic [31:0] random_state;

    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    control_shadow = RESET_CONTROL;
    set_length_shadow = RESET_SET_LENGTH;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seeded_state(seed, 5);
    $display("BENCH NOTE run %s, seed %0d, clk_ch period %0.3f ns", test, seed, period_ns);

    case (test)
      "workload":       watchdog_ns = 40000.0;
      "backpressure":   watchdog_ns = 40000.0;
      "reset_minimum":  watchdog_ns = 40000.0;
      "random":         watchdog_ns = 30000.0;
      "sets_lengths":   watchdog_ns = 30000.0;
      "apb":            watchdog_ns = 80000.0;
      default:          watchdog_ns = 20000.0;
    endcase

    power_on_reset();

    case (test)
      "workload":       run_workload();
      "reset_alone":    run_reset_alone();
      "reset_minimum":  run_reset_minimum(random_state);
      "phase":          run_phase();
      "backpressure":   run_backpressure();
      "sets_lengths":   run_sets_lengths();
      "sector_idle":    run_sector_idle(random_state);
      "disable_enable": run_disable_enable();
      "config_change":  run_config_change();
      "apb":            run_apb();
      "random":         run_random(random_state);
      default:          stop_now({"unknown test ", test});
    endcase

    finish_run();
  end

endmodule
