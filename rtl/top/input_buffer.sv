// ---------------------------------------------------------------------------
// input_buffer.sv : ping and pong banks and sample reader
// ---------------------------------------------------------------------------

module input_buffer (
  input  logic        clk_d2,
  input  logic        reset_d2,
  input  logic        test_mode,
  input  logic [1:0]  write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        set_start,
  input  logic        set_bank,
  input  logic [4:0]  set_quads,
  input  logic        set_first,
  input  logic        set_last,
  input  logic        running,
  output logic        reader_idle,
  output logic        reader_active,
  output logic        bank_released,
  output logic        sample_valid,
  output logic [39:0] sample_data,
  output logic        sample_start,
  output logic        sample_end
);

  localparam logic [1:0] READ_IDLE  = 2'd0;
  localparam logic [1:0] FORM_FIRST = 2'd1;
  localparam logic [1:0] FORM_SPLIT = 2'd2;
  localparam logic [1:0] FORM_LAST  = 2'd3;

  logic [1:0]  state_q;
  logic [6:0]  read_address_q;
  logic [6:0]  last_address_q;
  logic        bank_q;
  logic        first_q;
  logic        last_q;
  logic [19:0] carry_q;
  logic        advance;
  logic        more_words;
  logic        read_word;
  logic [1:0]  read_enable;
  logic [63:0] read_data [2];
  logic [59:0] word;
  logic [39:0] beat;

  // Banks
  buffer_ram u_bank_0 (
    .clk           (clk_d2),
    .test_mode     (test_mode),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address_q),
    .read_data     (read_data[0])
  );

  buffer_ram u_bank_1 (
    .clk           (clk_d2),
    .test_mode     (test_mode),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address_q),
    .read_data     (read_data[1])
  );

  // Reader
  // running acts as the engine's ready. It changes only on clk_ch edges that
  // raise no clk_d2, and while the reader waits it issues no read, so the
  // macro output keeps its word.
  assign advance = ~sample_valid | running;
  assign more_words = read_address_q != 7'd0;
  assign read_word = ((state_q == READ_IDLE) & set_start) | ((state_q == FORM_FIRST) & advance) | ((state_q == FORM_LAST) & advance & more_words);
  assign read_enable[0] = read_word & ~((state_q == READ_IDLE) ? set_bank : bank_q);
  assign read_enable[1] = read_word & ((state_q == READ_IDLE) ? set_bank : bank_q);

  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      state_q <= READ_IDLE;
    end else begin
      case (state_q)
        READ_IDLE: begin
          if (set_start) begin
            state_q <= FORM_FIRST;
          end
        end
        FORM_FIRST: begin
          if (advance) begin
            state_q <= FORM_SPLIT;
          end
        end
        FORM_SPLIT: begin
          if (advance) begin
            state_q <= FORM_LAST;
          end
        end
        default: begin
          if (advance) begin
            state_q <= more_words ? FORM_FIRST : READ_IDLE;
          end
        end
      endcase
    end
  end

  // The address wraps to 0 after the last word of a full bank, which also
  // marks the end of the set. The channel reset clears the address as well,
  // because it can stop the reader inside a set and the next set's first read
  // is issued from this register.
  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      read_address_q <= 7'd0;
    end else if (read_word & (state_q == READ_IDLE)) begin
      read_address_q <= 7'd1;
    end else if (read_word) begin
      read_address_q <= (read_address_q == last_address_q) ? 7'd0 : read_address_q + 7'd1;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (read_word & (state_q == READ_IDLE)) begin
      last_address_q <= {set_quads, 2'b11};
      bank_q <= set_bank;
      first_q <= set_first;
      last_q <= set_last;
    end else if ((state_q == FORM_FIRST) & advance) begin
      first_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      bank_released <= 1'b0;
    end else begin
      bank_released <= read_word & (state_q == FORM_FIRST) & (read_address_q == last_address_q);
    end
  end

  // Unpacker
  assign word = read_data[bank_q][59:0];

  always_comb begin
    case (state_q)
      FORM_FIRST: beat = word[39:0];
      FORM_SPLIT: beat = {word[19:0], carry_q};
      default:    beat = word[59:20];
    endcase
  end

  always_ff @(posedge clk_d2) begin
    if ((state_q == FORM_FIRST) & advance) begin
      carry_q <= word[59:40];
    end
  end

  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
      sample_end <= 1'b0;
    end else if (advance) begin
      sample_valid <= state_q != READ_IDLE;
      sample_start <= (state_q == FORM_FIRST) & first_q;
      sample_end <= (state_q == FORM_LAST) & ~more_words & last_q;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (advance & (state_q != READ_IDLE)) begin
      sample_data <= beat;
    end
  end

  // Scheduler view
  assign reader_idle = state_q == READ_IDLE;
  assign reader_active = (state_q != READ_IDLE) | sample_valid;

endmodule
