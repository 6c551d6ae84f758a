// ---------------------------------------------------------------------------
// ceanothus_det.sv : detector top with eight engines and their buffers
// ---------------------------------------------------------------------------

module ceanothus_det (
  input  logic         clk_ch,
  input  logic         rst_n,
  input  logic         ingest_valid,
  output logic         ingest_ready,
  input  logic [319:0] ingest_data,
  input  logic         ingest_start,
  input  logic         ingest_end,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [383:0] llr_data,
  output logic         llr_start,
  output logic         llr_end,
  output logic         phase_west,
  output logic         phase_east,
  input  logic         clk_wr,
  input  logic [255:0] write_bus_in,
  output logic [255:0] write_bus_out,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // Clocks and resets
  logic         clk_d2;
  logic         clk_d4;
  logic [7:0]   engine_ch_reset;
  logic [7:0]   engine_divider_hold;
  logic         port_clear;
  logic         reset_d2;
  logic         reset_d4;
  logic         reset_apb;

  // Configuration and status
  logic         config_valid;
  logic [8:0]   config_set_length;
  logic [7:0]   config_enable;
  logic [3:0]   config_warmup;
  logic [23:0]  config_target_a;
  logic [23:0]  config_target_b;
  logic [7:0]   config_offset_init;
  logic [7:0]   config_gain_init;
  logic [2:0]   config_step_offset;
  logic [2:0]   config_step_gain;
  logic         clear_length_error;
  logic         length_error;
  logic         ingest_busy;
  logic         scheduler_busy;
  logic         collect_busy;
  logic [7:0]   running_mask;
  logic [15:0]  sectors;

  // Sector queue and banks
  logic [1:0]   sectors_accepted;
  logic [1:0]   sectors_opened;
  logic         sector_waiting;
  logic [7:0]   sector_enable;
  logic [3:0]   sector_warmup;
  logic [23:0]  sector_target_a;
  logic [23:0]  sector_target_b;
  logic [7:0]   sector_offset_init;
  logic [7:0]   sector_gain_init;
  logic [2:0]   sector_step_offset;
  logic [2:0]   sector_step_gain;
  logic [1:0]   bank_free;
  logic         claim_valid;
  logic         claim_bank;
  logic         close_valid;
  logic         close_bank;
  logic [4:0]   close_quads;
  logic         close_first;
  logic         close_last;
  logic [1:0]   buffer_write_enable;
  logic [6:0]   buffer_write_address;
  logic [511:0] buffer_write_data;

  // Readers
  logic [7:0]   set_start;
  logic         set_bank;
  logic [4:0]   set_quads;
  logic         set_first;
  logic         set_last;
  logic [7:0]   reader_idle;
  logic [7:0]   reader_active;
  logic [7:0]   bank_released;

  // Engine ports
  logic [7:0]   engine_run;
  logic [7:0]   engine_running;
  logic [7:0]   sample_valid;
  logic [319:0] sample_data;
  logic [7:0]   sample_start;
  logic [7:0]   sample_end;
  logic [3:0]   cfg_warmup;
  logic [23:0]  cfg_target_a;
  logic [23:0]  cfg_target_b;
  logic [7:0]   cfg_offset_init;
  logic [7:0]   cfg_gain_init;
  logic [2:0]   cfg_step_offset;
  logic [2:0]   cfg_step_gain;
  logic [7:0]   engine_llr_valid;
  logic [383:0] engine_llr_data;
  logic [7:0]   engine_llr_start;
  logic [7:0]   engine_llr_end;
  logic [7:0]   engine_busy;
  logic [63:0]  engine_offset;
  logic [63:0]  engine_gain;
  logic         hold;

  clock_reset u_clock_reset (
    .clk_ch              (clk_ch),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .test_mode           (test_mode),
    .clk_d2              (clk_d2),
    .clk_d4              (clk_d4),
    .engine_ch_reset     (engine_ch_reset),
    .engine_divider_hold (engine_divider_hold),
    .port_clear          (port_clear),
    .reset_d2            (reset_d2),
    .reset_d4            (reset_d4),
    .phase_west          (phase_west),
    .phase_east          (phase_east),
    .reset_apb           (reset_apb)
  );

  write_pipe u_write_pipe (
    .clk_wr        (clk_wr),
    .write_bus_in  (write_bus_in),
    .write_bus_out (write_bus_out)
  );

  // A sector that ingest has accepted and the scheduler has not yet opened
  // waits in its bank with neither side busy.
  assign sector_waiting = sectors_accepted != sectors_opened;

  apb_regs u_apb_regs (
    .pclk                (pclk),
    .reset_apb           (reset_apb),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .clk_d4              (clk_d4),
    .reset_d4            (reset_d4),
    .config_valid        (config_valid),
    .config_set_length   (config_set_length),
    .config_enable       (config_enable),
    .config_warmup       (config_warmup),
    .config_target_a     (config_target_a),
    .config_target_b     (config_target_b),
    .config_offset_init  (config_offset_init),
    .config_gain_init    (config_gain_init),
    .config_step_offset  (config_step_offset),
    .config_step_gain    (config_step_gain),
    .clear_length_error  (clear_length_error),
    .status_busy         (ingest_busy | sector_waiting | scheduler_busy | collect_busy),
    .status_length_error (length_error),
    .status_running      (running_mask),
    .status_sectors      (sectors),
    .status_offset       (engine_offset),
    .status_gain         (engine_gain)
  );

  ingest u_ingest (
    .clk_d2               (clk_d2),
    .reset_d2             (reset_d2),
    .port_clear           (port_clear),
    .ingest_valid         (ingest_valid),
    .ingest_data          (ingest_data),
    .ingest_start         (ingest_start),
    .ingest_end           (ingest_end),
    .ingest_ready         (ingest_ready),
    .config_valid         (config_valid),
    .config_set_length    (config_set_length),
    .config_enable        (config_enable),
    .config_warmup        (config_warmup),
    .config_target_a      (config_target_a),
    .config_target_b      (config_target_b),
    .config_offset_init   (config_offset_init),
    .config_gain_init     (config_gain_init),
    .config_step_offset   (config_step_offset),
    .config_step_gain     (config_step_gain),
    .clear_length_error   (clear_length_error),
    .sectors_opened       (sectors_opened),
    .sectors_accepted     (sectors_accepted),
    .sector_enable        (sector_enable),
    .sector_warmup        (sector_warmup),
    .sector_target_a      (sector_target_a),
    .sector_target_b      (sector_target_b),
    .sector_offset_init   (sector_offset_init),
    .sector_gain_init     (sector_gain_init),
    .sector_step_offset   (sector_step_offset),
    .sector_step_gain     (sector_step_gain),
    .bank_free            (bank_free),
    .claim_valid          (claim_valid),
    .claim_bank           (claim_bank),
    .close_valid          (close_valid),
    .close_bank           (close_bank),
    .close_quads          (close_quads),
    .close_first          (close_first),
    .close_last           (close_last),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .ingest_busy          (ingest_busy),
    .length_error         (length_error)
  );

  segment_scheduler u_segment_scheduler (
    .clk_d2             (clk_d2),
    .reset_d2           (reset_d2),
    .clk_d4             (clk_d4),
    .reset_d4           (reset_d4),
    .claim_valid        (claim_valid),
    .claim_bank         (claim_bank),
    .close_valid        (close_valid),
    .close_bank         (close_bank),
    .close_quads        (close_quads),
    .close_first        (close_first),
    .close_last         (close_last),
    .bank_free          (bank_free),
    .sectors_accepted   (sectors_accepted),
    .sectors_opened     (sectors_opened),
    .sector_enable      (sector_enable),
    .sector_warmup      (sector_warmup),
    .sector_target_a    (sector_target_a),
    .sector_target_b    (sector_target_b),
    .sector_offset_init (sector_offset_init),
    .sector_gain_init   (sector_gain_init),
    .sector_step_offset (sector_step_offset),
    .sector_step_gain   (sector_step_gain),
    .set_start          (set_start),
    .set_bank           (set_bank),
    .set_quads          (set_quads),
    .set_first          (set_first),
    .set_last           (set_last),
    .reader_idle        (reader_idle),
    .reader_active      (reader_active),
    .bank_released      (bank_released),
    .engine_busy        (engine_busy),
    .hold               (hold),
    .run                (engine_run),
    .cfg_warmup         (cfg_warmup),
    .cfg_target_a       (cfg_target_a),
    .cfg_target_b       (cfg_target_b),
    .cfg_offset_init    (cfg_offset_init),
    .cfg_gain_init      (cfg_gain_init),
    .cfg_step_offset    (cfg_step_offset),
    .cfg_step_gain      (cfg_step_gain),
    .scheduler_busy     (scheduler_busy)
  );

  llr_collect u_llr_collect (
    .clk_d4           (clk_d4),
    .reset_d4         (reset_d4),
    .port_clear       (port_clear),
    .engine_running   (engine_running),
    .engine_llr_valid (engine_llr_valid),
    .engine_llr_data  (engine_llr_data),
    .engine_llr_start (engine_llr_start),
    .engine_llr_end   (engine_llr_end),
    .hold             (hold),
    .running_mask     (running_mask),
    .llr_ready        (llr_ready),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .llr_start        (llr_start),
    .llr_end          (llr_end),
    .sectors          (sectors),
    .collect_busy     (collect_busy)
  );

  // Input buffers, one per engine

  input_buffer u_input_buffer_0 (
    .clk_d2        (clk_d2),
    .reset_d2      (reset_d2),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:0]),
    .set_start     (set_start[0]),
    .set_bank      (set_bank),
    .set_quads     (set_quads),
    .set_first     (set_first),
    .set_last      (set_last),
    .running       (engine_running[0]),
    .reader_idle   (reader_idle[0]),
    .reader_active (reader_active[0]),
    .bank_released (bank_released[0]),
    .sample_valid  (sample_valid[0]),
    .sample_data   (sample_data[39:0]),
    .sample_start  (sample_start[0]),
    .sample_end    (sample_end[0])
  );

  input_buffer u_input_buffer_1 (
    .clk_d2        (clk_d2),
    .reset_d2      (reset_d2),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[127:64]),
    .set_start     (set_start[1]),
    .set_bank      (set_bank),
    .set_quads     (set_quads),
    .set_first     (set_first),
    .set_last      (set_last),
    .running       (engine_running[1]),
    .reader_idle   (reader_idle[1]),
    .reader_active (reader_active[1]),
    .bank_released (bank_released[1]),
    .sample_valid  (sample_valid[1]),
    .sample_data   (sample_data[79:40]),
    .sample_start  (sample_start[1]),
    .sample_end    (sample_end[1])
  );

  input_buffer u_input_buffer_2 (
    .clk_d2        (clk_d2),
    .reset_d2      (reset_d2),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[191:128]),
    .set_start     (set_start[2]),
    .set_bank      (set_bank),
    .set_quads     (set_quads),
    .set_first     (set_first),
    .set_last      (set_last),
    .running       (engine_running[2]),
    .reader_idle   (reader_idle[2]),
    .reader_active (reader_active[2]),
    .bank_released (bank_released[2]),
    .sample_valid  (sample_valid[2]),
    .sample_data   (sample_data[119:80]),
    .sample_start  (sample_start[2]),
    .sample_end    (sample_end[2])
  );

  input_buffer u_input_buffer_3 (
    .clk_d2        (clk_d2),
    .reset_d2      (reset_d2),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[255:192]),
    .set_start     (set_start[3]),
    .set_bank      (set_bank),
    .set_quads     (set_quads),
    .set_first     (set_first),
    .set_last      (set_last),
    .running       (engine_running[3]),
    .reader_idle   (reader_idle[3]),
    .reader_active (reader_active[3]),
    .bank_released (bank_released[3]),
    .sample_valid  (sample_valid[3]),
    .sample_data   (sample_data[159:120]),
    .sample_start  (sample_start[3]),
    .sample_end    (sample_end[3])
  );

  input_buffer u_input_buffer_4 (
    .clk_d2        (clk_d2),
    .reset_d2      (reset_d2),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[319:256]),
    .set_start     (set_start[4]),
    .set_bank      (set_bank),
    .set_quads     (set_quads),
    .set_first     (set_first),
    .set_last      (set_last),
    .running       (engine_running[4]),
    .reader_idle   (reader_idle[4]),
    .reader_active (reader_active[4]),
    .bank_released (bank_released[4]),
    .sample_valid  (sample_valid[4]),
    .sample_data   (sample_data[199:160]),
    .sample_start  (sample_start[4]),
    .sample_end    (sample_end[4])
  );

  input_buffer u_input_buffer_5 (
    .clk_d2        (clk_d2),
    .reset_d2      (reset_d2),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[383:320]),
    .set_start     (set_start[5]),
    .set_bank      (set_bank),
    .set_quads     (set_quads),
    .set_first     (set_first),
    .set_last      (set_last),
    .running       (engine_running[5]),
    .reader_idle   (reader_idle[5]),
    .reader_active (reader_active[5]),
    .bank_released (bank_released[5]),
    .sample_valid  (sample_valid[5]),
    .sample_data   (sample_data[239:200]),
    .sample_start  (sample_start[5]),
    .sample_end    (sample_end[5])
  );

  input_buffer u_input_buffer_6 (
    .clk_d2        (clk_d2),
    .reset_d2      (reset_d2),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[447:384]),
    .set_start     (set_start[6]),
    .set_bank      (set_bank),
    .set_quads     (set_quads),
    .set_first     (set_first),
    .set_last      (set_last),
    .running       (engine_running[6]),
    .reader_idle   (reader_idle[6]),
    .reader_active (reader_active[6]),
    .bank_released (bank_released[6]),
    .sample_valid  (sample_valid[6]),
    .sample_data   (sample_data[279:240]),
    .sample_start  (sample_start[6]),
    .sample_end    (sample_end[6])
  );

  input_buffer u_input_buffer_7 (
    .clk_d2        (clk_d2),
    .reset_d2      (reset_d2),
    .test_mode     (test_mode),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[511:448]),
    .set_start     (set_start[7]),
    .set_bank      (set_bank),
    .set_quads     (set_quads),
    .set_first     (set_first),
    .set_last      (set_last),
    .running       (engine_running[7]),
    .reader_idle   (reader_idle[7]),
    .reader_active (reader_active[7]),
    .bank_released (bank_released[7]),
    .sample_valid  (sample_valid[7]),
    .sample_data   (sample_data[319:280]),
    .sample_start  (sample_start[7]),
    .sample_end    (sample_end[7])
  );

  // Engines

  det_engine u_engine_0 (
    .clk_ch          (clk_ch),
    .ch_reset        (engine_ch_reset[0]),
    .divider_hold    (engine_divider_hold[0]),
    .run             (engine_run[0]),
    .running         (engine_running[0]),
    .sample_valid    (sample_valid[0]),
    .sample_data     (sample_data[39:0]),
    .sample_start    (sample_start[0]),
    .sample_end      (sample_end[0]),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .llr_valid       (engine_llr_valid[0]),
    .llr_data        (engine_llr_data[47:0]),
    .llr_start       (engine_llr_start[0]),
    .llr_end         (engine_llr_end[0]),
    .status_busy     (engine_busy[0]),
    .status_offset   (engine_offset[7:0]),
    .status_gain     (engine_gain[7:0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  det_engine u_engine_1 (
    .clk_ch          (clk_ch),
    .ch_reset        (engine_ch_reset[1]),
    .divider_hold    (engine_divider_hold[1]),
    .run             (engine_run[1]),
    .running         (engine_running[1]),
    .sample_valid    (sample_valid[1]),
    .sample_data     (sample_data[79:40]),
    .sample_start    (sample_start[1]),
    .sample_end      (sample_end[1]),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .llr_valid       (engine_llr_valid[1]),
    .llr_data        (engine_llr_data[95:48]),
    .llr_start       (engine_llr_start[1]),
    .llr_end         (engine_llr_end[1]),
    .status_busy     (engine_busy[1]),
    .status_offset   (engine_offset[15:8]),
    .status_gain     (engine_gain[15:8]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  det_engine u_engine_2 (
    .clk_ch          (clk_ch),
    .ch_reset        (engine_ch_reset[2]),
    .divider_hold    (engine_divider_hold[2]),
    .run             (engine_run[2]),
    .running         (engine_running[2]),
    .sample_valid    (sample_valid[2]),
    .sample_data     (sample_data[119:80]),
    .sample_start    (sample_start[2]),
    .sample_end      (sample_end[2]),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .llr_valid       (engine_llr_valid[2]),
    .llr_data        (engine_llr_data[143:96]),
    .llr_start       (engine_llr_start[2]),
    .llr_end         (engine_llr_end[2]),
    .status_busy     (engine_busy[2]),
    .status_offset   (engine_offset[23:16]),
    .status_gain     (engine_gain[23:16]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  det_engine u_engine_3 (
    .clk_ch          (clk_ch),
    .ch_reset        (engine_ch_reset[3]),
    .divider_hold    (engine_divider_hold[3]),
    .run             (engine_run[3]),
    .running         (engine_running[3]),
    .sample_valid    (sample_valid[3]),
    .sample_data     (sample_data[159:120]),
    .sample_start    (sample_start[3]),
    .sample_end      (sample_end[3]),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .llr_valid       (engine_llr_valid[3]),
    .llr_data        (engine_llr_data[191:144]),
    .llr_start       (engine_llr_start[3]),
    .llr_end         (engine_llr_end[3]),
    .status_busy     (engine_busy[3]),
    .status_offset   (engine_offset[31:24]),
    .status_gain     (engine_gain[31:24]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  det_engine u_engine_4 (
    .clk_ch          (clk_ch),
    .ch_reset        (engine_ch_reset[4]),
    .divider_hold    (engine_divider_hold[4]),
    .run             (engine_run[4]),
    .running         (engine_running[4]),
    .sample_valid    (sample_valid[4]),
    .sample_data     (sample_data[199:160]),
    .sample_start    (sample_start[4]),
    .sample_end      (sample_end[4]),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .llr_valid       (engine_llr_valid[4]),
    .llr_data        (engine_llr_data[239:192]),
    .llr_start       (engine_llr_start[4]),
    .llr_end         (engine_llr_end[4]),
    .status_busy     (engine_busy[4]),
    .status_offset   (engine_offset[39:32]),
    .status_gain     (engine_gain[39:32]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  det_engine u_engine_5 (
    .clk_ch          (clk_ch),
    .ch_reset        (engine_ch_reset[5]),
    .divider_hold    (engine_divider_hold[5]),
    .run             (engine_run[5]),
    .running         (engine_running[5]),
    .sample_valid    (sample_valid[5]),
    .sample_data     (sample_data[239:200]),
    .sample_start    (sample_start[5]),
    .sample_end      (sample_end[5]),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .llr_valid       (engine_llr_valid[5]),
    .llr_data        (engine_llr_data[287:240]),
    .llr_start       (engine_llr_start[5]),
    .llr_end         (engine_llr_end[5]),
    .status_busy     (engine_busy[5]),
    .status_offset   (engine_offset[47:40]),
    .status_gain     (engine_gain[47:40]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  det_engine u_engine_6 (
    .clk_ch          (clk_ch),
    .ch_reset        (engine_ch_reset[6]),
    .divider_hold    (engine_divider_hold[6]),
    .run             (engine_run[6]),
    .running         (engine_running[6]),
    .sample_valid    (sample_valid[6]),
    .sample_data     (sample_data[279:240]),
    .sample_start    (sample_start[6]),
    .sample_end      (sample_end[6]),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .llr_valid       (engine_llr_valid[6]),
    .llr_data        (engine_llr_data[335:288]),
    .llr_start       (engine_llr_start[6]),
    .llr_end         (engine_llr_end[6]),
    .status_busy     (engine_busy[6]),
    .status_offset   (engine_offset[55:48]),
    .status_gain     (engine_gain[55:48]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  det_engine u_engine_7 (
    .clk_ch          (clk_ch),
    .ch_reset        (engine_ch_reset[7]),
    .divider_hold    (engine_divider_hold[7]),
    .run             (engine_run[7]),
    .running         (engine_running[7]),
    .sample_valid    (sample_valid[7]),
    .sample_data     (sample_data[319:280]),
    .sample_start    (sample_start[7]),
    .sample_end      (sample_end[7]),
    .cfg_target_a    (cfg_target_a),
    .cfg_target_b    (cfg_target_b),
    .cfg_offset_init (cfg_offset_init),
    .cfg_gain_init   (cfg_gain_init),
    .cfg_step_offset (cfg_step_offset),
    .cfg_step_gain   (cfg_step_gain),
    .cfg_warmup      (cfg_warmup),
    .llr_valid       (engine_llr_valid[7]),
    .llr_data        (engine_llr_data[383:336]),
    .llr_start       (engine_llr_start[7]),
    .llr_end         (engine_llr_end[7]),
    .status_busy     (engine_busy[7]),
    .status_offset   (engine_offset[63:56]),
    .status_gain     (engine_gain[63:56]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // Top scan chains
  // The top's own chains are inserted after synthesis, which connects
  // scan_in[36:32] and drives scan_out[36:32] in place of these ties.
  assign scan_out[36:32] = 5'd0;

endmodule
