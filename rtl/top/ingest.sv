// ---------------------------------------------------------------------------
// ingest.sv : west port, word assembly and bank write control
// ---------------------------------------------------------------------------

module ingest (
  input  logic         clk_d2,
  input  logic         reset_d2,
  input  logic         port_clear,
  input  logic         ingest_valid,
  input  logic [319:0] ingest_data,
  input  logic         ingest_start,
  input  logic         ingest_end,
  output logic         ingest_ready,
  input  logic         config_valid,
  input  logic [8:0]   config_set_length,
  input  logic [7:0]   config_enable,
  input  logic [3:0]   config_warmup,
  input  logic [23:0]  config_target_a,
  input  logic [23:0]  config_target_b,
  input  logic [7:0]   config_offset_init,
  input  logic [7:0]   config_gain_init,
  input  logic [2:0]   config_step_offset,
  input  logic [2:0]   config_step_gain,
  input  logic         clear_length_error,
  input  logic [1:0]   sectors_opened,
  output logic [1:0]   sectors_accepted,
  output logic [7:0]   sector_enable,
  output logic [3:0]   sector_warmup,
  output logic [23:0]  sector_target_a,
  output logic [23:0]  sector_target_b,
  output logic [7:0]   sector_offset_init,
  output logic [7:0]   sector_gain_init,
  output logic [2:0]   sector_step_offset,
  output logic [2:0]   sector_step_gain,
  input  logic [1:0]   bank_free,
  output logic         claim_valid,
  output logic         claim_bank,
  output logic         close_valid,
  output logic         close_bank,
  output logic [4:0]   close_quads,
  output logic         close_first,
  output logic         close_last,
  output logic [1:0]   buffer_write_enable,
  output logic [6:0]   buffer_write_address,
  output logic [511:0] buffer_write_data,
  output logic         ingest_busy,
  output logic         length_error
);

  localparam int CONFIG_BITS = 82;

  localparam logic [1:0] PARTIAL_NONE = 2'd0;
  localparam logic [1:0] PARTIAL_TWO  = 2'd1;
  localparam logic [1:0] PARTIAL_ONE  = 2'd2;

  // Port registers and lane holds
  logic         ready_q;
  logic         beat_moved_q;
  logic [319:0] data_q;
  logic [319:0] hold_q;

  // Write controls for the coming clock
  logic         write_q;
  logic         write_bank_q;
  logic [6:0]   write_address_q;
  logic         select_hold_low_q;
  logic         select_hold_high_q;
  logic         select_in_top_q;
  logic         select_in_upper_q;

  // Set being filled
  logic         in_sector_q;
  logic [1:0]   phase_q;
  logic [7:0]   set_beats_q;
  logic [7:0]   set_length_q;
  logic [7:0]   word_address_q;
  logic         set_bank_q;
  logic         set_claimed_q;
  logic         set_first_q;
  logic         end_pending_q;

  // Set being padded and closed
  logic         closing_q;
  logic [1:0]   close_partial_q;
  logic [7:0]   close_address_q;
  logic         close_bank_q;
  logic         close_claimed_q;
  logic         close_first_q;

  // Sector queue and status
  logic [1:0]             sectors_accepted_q;
  logic [CONFIG_BITS-1:0] sector_entry_q [2];
  logic [CONFIG_BITS-1:0] config_word;
  logic [CONFIG_BITS-1:0] opened_entry;
  logic                   length_error_q;

  // Next state
  logic         move;
  logic         set_full;
  logic         ready_next;
  logic         bank_ready;
  logic [1:0]   sectors_waiting;
  logic         write_next;
  logic         write_bank_next;
  logic [6:0]   write_address_next;
  logic         select_hold_low_next;
  logic         select_hold_high_next;
  logic         select_in_top_next;
  logic         select_in_upper_next;
  logic         in_sector_next;
  logic [1:0]   phase_next;
  logic [7:0]   set_beats_next;
  logic [7:0]   set_length_next;
  logic [7:0]   word_address_next;
  logic         set_bank_next;
  logic         set_claimed_next;
  logic         set_first_next;
  logic         end_pending_next;
  logic         closing_next;
  logic [1:0]   close_partial_next;
  logic [7:0]   close_address_next;
  logic         close_bank_next;
  logic         close_claimed_next;
  logic         close_first_next;
  logic [1:0]   sectors_accepted_next;
  logic         entry_write;
  logic         sector_end;
  logic         length_error_set;
  logic         claim_valid_next;
  logic         claim_bank_next;
  logic         close_valid_next;
  logic         close_bank_next_out;
  logic [4:0]   close_quads_next;
  logic         close_first_next_out;
  logic         close_last_next;

  assign move = ingest_valid & ready_q;
  assign set_full = set_beats_q == set_length_q;

  // Sector commit, set and padding control
  always_comb begin
    write_next = 1'b0;
    write_bank_next = write_bank_q;
    write_address_next = write_address_q;
    select_hold_low_next = 1'b0;
    select_hold_high_next = 1'b0;
    select_in_top_next = 1'b0;
    select_in_upper_next = 1'b0;
    in_sector_next = in_sector_q;
    phase_next = phase_q;
    set_beats_next = set_beats_q;
    set_length_next = set_length_q;
    word_address_next = word_address_q;
    set_bank_next = set_bank_q;
    set_claimed_next = set_claimed_q;
    set_first_next = set_first_q;
    end_pending_next = end_pending_q;
    closing_next = closing_q;
    close_partial_next = close_partial_q;
    close_address_next = close_address_q;
    close_bank_next = close_bank_q;
    close_claimed_next = close_claimed_q;
    close_first_next = close_first_q;
    sectors_accepted_next = sectors_accepted_q;
    entry_write = 1'b0;
    length_error_set = 1'b0;
    claim_valid_next = 1'b0;
    claim_bank_next = claim_bank;
    close_valid_next = 1'b0;
    close_bank_next_out = close_bank;
    close_quads_next = close_quads;
    close_first_next_out = close_first;
    close_last_next = close_last;

    // Padding step, while no beat moves
    if (closing_q) begin
      if ((close_partial_q != PARTIAL_NONE) | (close_address_q[1:0] != 2'd0)) begin
        if (close_claimed_q | bank_free[close_bank_q]) begin
          write_next = 1'b1;
          write_bank_next = close_bank_q;
          write_address_next = close_address_q[6:0];
          select_hold_low_next = close_partial_q == PARTIAL_TWO;
          select_hold_high_next = close_partial_q == PARTIAL_ONE;
          claim_valid_next = ~close_claimed_q;
          claim_bank_next = close_bank_q;
          close_claimed_next = 1'b1;
          close_partial_next = PARTIAL_NONE;
          close_address_next = close_address_q + 8'd1;
        end
      end else begin
        closing_next = 1'b0;
        close_valid_next = 1'b1;
        close_bank_next_out = close_bank_q;
        close_quads_next = close_address_q[6:2] - 5'd1;
        close_first_next_out = close_first_q;
        close_last_next = 1'b1;
      end
    end

    // Beat with ingest_start
    if (move & ingest_start) begin
      if (in_sector_q & set_full) begin
        close_valid_next = 1'b1;
        close_bank_next_out = set_bank_q;
        close_quads_next = word_address_q[6:2] - 5'd1;
        close_first_next_out = set_first_q;
        close_last_next = 1'b1;
        set_bank_next = ~set_bank_q;
      end else if (in_sector_q) begin
        // The open set's partial word uses the hold before this beat replaces it.
        if (phase_q != 2'd0) begin
          write_next = 1'b1;
          write_bank_next = set_bank_q;
          write_address_next = word_address_q[6:0];
          select_hold_low_next = phase_q == 2'd1;
          select_hold_high_next = phase_q == 2'd2;
          claim_valid_next = ~set_claimed_q;
          claim_bank_next = set_bank_q;
        end
        closing_next = 1'b1;
        close_partial_next = PARTIAL_NONE;
        close_address_next = word_address_q + {7'd0, phase_q != 2'd0};
        close_bank_next = set_bank_q;
        close_claimed_next = set_claimed_q | (phase_q != 2'd0);
        close_first_next = set_first_q;
        length_error_set = (phase_q != 2'd0) | (word_address_q[1:0] != 2'd0);
        set_bank_next = ~set_bank_q;
      end

      if (config_enable != 8'd0) begin
        in_sector_next = 1'b1;
        set_length_next = config_set_length[8:1];
        sectors_accepted_next = sectors_accepted_q + 2'd1;
        entry_write = 1'b1;
        phase_next = 2'd1;
        set_beats_next = 8'd1;
        word_address_next = 8'd0;
        set_claimed_next = 1'b0;
        set_first_next = 1'b1;
      end else begin
        in_sector_next = 1'b0;
      end
    end

    // Beat inside a sector
    if (move & ~ingest_start & in_sector_q) begin
      if (set_full) begin
        close_valid_next = 1'b1;
        close_bank_next_out = set_bank_q;
        close_quads_next = word_address_q[6:2] - 5'd1;
        close_first_next_out = set_first_q;
        close_last_next = 1'b0;
        set_bank_next = ~set_bank_q;
        phase_next = 2'd1;
        set_beats_next = 8'd1;
        word_address_next = 8'd0;
        set_claimed_next = 1'b0;
        set_first_next = 1'b0;
      end else begin
        if (phase_q != 2'd0) begin
          write_next = 1'b1;
          write_bank_next = set_bank_q;
          write_address_next = word_address_q[6:0];
          claim_valid_next = ~set_claimed_q;
          claim_bank_next = set_bank_q;
          set_claimed_next = 1'b1;
          word_address_next = word_address_q + 8'd1;
        end
        select_hold_low_next = phase_q == 2'd1;
        select_in_top_next = phase_q == 2'd1;
        select_hold_high_next = phase_q == 2'd2;
        select_in_upper_next = phase_q == 2'd2;
        phase_next = (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
        set_beats_next = set_beats_q + 8'd1;
      end
    end

    // Sector end, padded to whole quads of words
    sector_end = (move & ingest_end & in_sector_next) | (end_pending_q & ~closing_q);
    if (sector_end & closing_next) begin
      end_pending_next = 1'b1;
    end else if (sector_end) begin
      end_pending_next = 1'b0;
      closing_next = 1'b1;
      close_partial_next = (phase_next == 2'd1) ? PARTIAL_TWO : ((phase_next == 2'd2) ? PARTIAL_ONE : PARTIAL_NONE);
      close_address_next = word_address_next;
      close_bank_next = set_bank_next;
      close_claimed_next = set_claimed_next;
      close_first_next = set_first_next;
      length_error_set = length_error_set | (phase_next != 2'd0) | (word_address_next[1:0] != 2'd0);
      set_bank_next = ~set_bank_next;
      in_sector_next = 1'b0;
    end
  end

  // West ready for the coming edge
  // A beat that would write a set's first word needs its bank free, so the
  // hand-over from the reader costs one beat at most.
  assign bank_ready = ~in_sector_next | (set_beats_next == set_length_next) | (phase_next == 2'd0) | set_claimed_next | bank_free[set_bank_next];
  assign sectors_waiting = sectors_accepted_next - sectors_opened;
  assign ready_next = config_valid & ~closing_next & ~end_pending_next & (sectors_waiting != 2'd2) & bank_ready;

  always_ff @(posedge clk_d2) begin
    if (reset_d2 | port_clear) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign ingest_ready = ready_q;

  // Port and hold registers
  always_ff @(posedge clk_d2) begin
    data_q <= ingest_data;
  end

  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      beat_moved_q <= 1'b0;
    end else begin
      beat_moved_q <= move;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (beat_moved_q) begin
      hold_q <= data_q;
    end
  end

  // Control state
  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      write_q <= 1'b0;
      in_sector_q <= 1'b0;
      set_bank_q <= 1'b0;
      end_pending_q <= 1'b0;
      closing_q <= 1'b0;
      sectors_accepted_q <= 2'd0;
      claim_valid <= 1'b0;
      close_valid <= 1'b0;
      length_error_q <= 1'b0;
    end else begin
      write_q <= write_next;
      in_sector_q <= in_sector_next;
      set_bank_q <= set_bank_next;
      end_pending_q <= end_pending_next;
      closing_q <= closing_next;
      sectors_accepted_q <= sectors_accepted_next;
      claim_valid <= claim_valid_next;
      close_valid <= close_valid_next;
      length_error_q <= length_error_set | (length_error_q & ~clear_length_error);
    end
  end

  // Set and padding fields, qualified by the valid bits above
  always_ff @(posedge clk_d2) begin
    write_bank_q <= write_bank_next;
    write_address_q <= write_address_next;
    select_hold_low_q <= select_hold_low_next;
    select_hold_high_q <= select_hold_high_next;
    select_in_top_q <= select_in_top_next;
    select_in_upper_q <= select_in_upper_next;
    phase_q <= phase_next;
    set_beats_q <= set_beats_next;
    set_length_q <= set_length_next;
    word_address_q <= word_address_next;
    set_claimed_q <= set_claimed_next;
    set_first_q <= set_first_next;
    close_partial_q <= close_partial_next;
    close_address_q <= close_address_next;
    close_bank_q <= close_bank_next;
    close_claimed_q <= close_claimed_next;
    close_first_q <= close_first_next;
    claim_bank <= claim_bank_next;
    close_bank <= close_bank_next_out;
    close_quads <= close_quads_next;
    close_first <= close_first_next_out;
    close_last <= close_last_next;
  end

  // Sector configuration queue
  assign config_word = {config_step_gain, config_step_offset, config_gain_init, config_offset_init, config_target_b, config_target_a, config_warmup, config_enable};

  always_ff @(posedge clk_d2) begin
    if (entry_write) begin
      sector_entry_q[sectors_accepted_q[0]] <= config_word;
    end
  end

  assign opened_entry = sector_entry_q[sectors_opened[0]];
  assign sector_enable = opened_entry[7:0];
  assign sector_warmup = opened_entry[11:8];
  assign sector_target_a = opened_entry[35:12];
  assign sector_target_b = opened_entry[59:36];
  assign sector_offset_init = opened_entry[67:60];
  assign sector_gain_init = opened_entry[75:68];
  assign sector_step_offset = opened_entry[78:76];
  assign sector_step_gain = opened_entry[81:79];
  assign sectors_accepted = sectors_accepted_q;

  // Buffer words, three pairs each with the older pair low
  assign buffer_write_enable[0] = write_q & ~write_bank_q;
  assign buffer_write_enable[1] = write_q & write_bank_q;
  assign buffer_write_address = write_address_q;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [19:0] in_low;
    logic [19:0] in_high;
    logic [19:0] hold_low;
    logic [19:0] hold_high;

    assign in_low = data_q[40*lane +: 20];
    assign in_high = data_q[40*lane+20 +: 20];
    assign hold_low = hold_q[40*lane +: 20];
    assign hold_high = hold_q[40*lane+20 +: 20];

    assign buffer_write_data[64*lane +: 20] = ({20{select_hold_low_q}} & hold_low) | ({20{select_hold_high_q}} & hold_high);
    assign buffer_write_data[64*lane+20 +: 20] = ({20{select_hold_low_q}} & hold_high) | ({20{select_in_upper_q}} & in_low);
    assign buffer_write_data[64*lane+40 +: 20] = ({20{select_in_top_q}} & in_low) | ({20{select_in_upper_q}} & in_high);
    assign buffer_write_data[64*lane+60 +: 4] = 4'd0;
  end

  // Status
  assign ingest_busy = in_sector_q | closing_q | end_pending_q;
  assign length_error = length_error_q;

endmodule
