// ---------------------------------------------------------------------------
// segment_scheduler.sv : bank states, set start and engine run
// ---------------------------------------------------------------------------

module segment_scheduler (
  input  logic        clk_d2,
  input  logic        reset_d2,
  input  logic        clk_d4,
  input  logic        reset_d4,
  input  logic        claim_valid,
  input  logic        claim_bank,
  input  logic        close_valid,
  input  logic        close_bank,
  input  logic [4:0]  close_quads,
  input  logic        close_first,
  input  logic        close_last,
  output logic [1:0]  bank_free,
  input  logic [1:0]  sectors_accepted,
  output logic [1:0]  sectors_opened,
  input  logic [7:0]  sector_enable,
  input  logic [3:0]  sector_warmup,
  input  logic [23:0] sector_target_a,
  input  logic [23:0] sector_target_b,
  input  logic [7:0]  sector_offset_init,
  input  logic [7:0]  sector_gain_init,
  input  logic [2:0]  sector_step_offset,
  input  logic [2:0]  sector_step_gain,
  output logic [7:0]  set_start,
  output logic        set_bank,
  output logic [4:0]  set_quads,
  output logic        set_first,
  output logic        set_last,
  input  logic [7:0]  reader_idle,
  input  logic [7:0]  reader_active,
  input  logic [7:0]  bank_released,
  input  logic [7:0]  engine_busy,
  input  logic        hold,
  output logic [7:0]  run,
  output logic [3:0]  cfg_warmup,
  output logic [23:0] cfg_target_a,
  output logic [23:0] cfg_target_b,
  output logic [7:0]  cfg_offset_init,
  output logic [7:0]  cfg_gain_init,
  output logic [2:0]  cfg_step_offset,
  output logic [2:0]  cfg_step_gain,
  output logic        scheduler_busy
);

  localparam logic [1:0] BANK_FREE    = 2'd0;
  localparam logic [1:0] BANK_FILLING = 2'd1;
  localparam logic [1:0] BANK_FULL    = 2'd2;
  localparam logic [1:0] BANK_READING = 2'd3;

  logic [1:0] bank_state_q [2];
  logic [4:0] bank_quads_q [2];
  logic [1:0] bank_first_q;
  logic [1:0] bank_last_q;
  logic       read_bank_q;
  logic [7:0] released_q;
  logic [1:0] sectors_started_q;
  logic       start;
  logic       release_bank;
  logic       opening_q;
  logic       sector_open_q;
  logic [1:0] sectors_opened_q;
  logic [7:0] part_waiting_q;
  logic [7:0] part_busy_q;
  logic       open;
  logic [7:0] cfg_enable;

  // ---------------------------------------------------------------------------
  // Banks and set start (clk_d2)
  // ---------------------------------------------------------------------------

  // A sector's first set waits until its configuration is on the engine
  // ports, which happens one clk_d4 cycle before sectors_opened counts it.
  assign start = (bank_state_q[read_bank_q] == BANK_FULL) & (&reader_idle) & (~bank_first_q[read_bank_q] | (sectors_started_q != sectors_opened_q));
  assign release_bank = (bank_state_q[read_bank_q] == BANK_READING) & (&(released_q | bank_released | ~cfg_enable));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk_d2) begin
      if (reset_d2) begin
        bank_state_q[bank] <= BANK_FREE;
      end else if (claim_valid & (claim_bank == bank)) begin
        bank_state_q[bank] <= BANK_FILLING;
      end else if (close_valid & (close_bank == bank)) begin
        bank_state_q[bank] <= BANK_FULL;
      end else if (start & (read_bank_q == bank)) begin
        bank_state_q[bank] <= BANK_READING;
      end else if (release_bank & (read_bank_q == bank)) begin
        bank_state_q[bank] <= BANK_FREE;
      end
    end

    always_ff @(posedge clk_d2) begin
      if (close_valid & (close_bank == bank)) begin
        bank_quads_q[bank] <= close_quads;
        bank_first_q[bank] <= close_first;
        bank_last_q[bank] <= close_last;
      end
    end

    assign bank_free[bank] = bank_state_q[bank] == BANK_FREE;
  end

  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      read_bank_q <= 1'b0;
      released_q <= 8'd0;
      sectors_started_q <= 2'd0;
      set_start <= 8'd0;
    end else begin
      if (release_bank) begin
        read_bank_q <= ~read_bank_q;
        released_q <= 8'd0;
      end else begin
        released_q <= released_q | bank_released;
      end
      if (start & bank_first_q[read_bank_q]) begin
        sectors_started_q <= sectors_started_q + 2'd1;
      end
      set_start <= {8{start}} & cfg_enable;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (start) begin
      set_bank <= read_bank_q;
      set_quads <= bank_quads_q[read_bank_q];
      set_first <= bank_first_q[read_bank_q];
      set_last <= bank_last_q[read_bank_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Sectors and engines (clk_d4)
  // ---------------------------------------------------------------------------

  // A sector opens once every part of the previous one has seen status_busy
  // rise and fall, so its last LLR beat has left every engine.
  assign open = ~sector_open_q & ~opening_q & (sectors_accepted != sectors_opened_q);

  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      opening_q <= 1'b0;
      sector_open_q <= 1'b0;
      sectors_opened_q <= 2'd0;
      part_waiting_q <= 8'd0;
      part_busy_q <= 8'd0;
    end else begin
      opening_q <= open;
      if (opening_q) begin
        sector_open_q <= 1'b1;
        sectors_opened_q <= sectors_opened_q + 2'd1;
        part_waiting_q <= cfg_enable;
      end else begin
        sector_open_q <= sector_open_q & (|(part_waiting_q | part_busy_q));
        part_waiting_q <= part_waiting_q & ~engine_busy;
      end
      part_busy_q <= (part_busy_q & engine_busy) | (part_waiting_q & engine_busy);
    end
  end

  // Configuration on the engine ports, stable through every part
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      cfg_enable <= 8'd0;
      cfg_warmup <= 4'd0;
      cfg_target_a <= 24'd0;
      cfg_target_b <= 24'd0;
      cfg_offset_init <= 8'd0;
      cfg_gain_init <= 8'd0;
      cfg_step_offset <= 3'd0;
      cfg_step_gain <= 3'd0;
    end else if (open) begin
      cfg_enable <= sector_enable;
      cfg_warmup <= sector_warmup;
      cfg_target_a <= sector_target_a;
      cfg_target_b <= sector_target_b;
      cfg_offset_init <= sector_offset_init;
      cfg_gain_init <= sector_gain_init;
      cfg_step_offset <= sector_step_offset;
      cfg_step_gain <= sector_step_gain;
    end
  end

  // Run
  // An engine runs while its reader has beats for it or its part is in
  // progress, and every engine stops while the LLR collection holds.
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      run <= 8'd0;
    end else begin
      run <= {8{~hold}} & (reader_active | part_waiting_q | part_busy_q);
    end
  end

  assign sectors_opened = sectors_opened_q;
  assign scheduler_busy = opening_q | sector_open_q;

endmodule
