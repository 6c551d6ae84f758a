// ---------------------------------------------------------------------------
// apb_regs.sv : APB3 registers and configuration and status transfer
// ---------------------------------------------------------------------------

module apb_regs (
  input  logic        pclk,
  input  logic        reset_apb,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk_d4,
  input  logic        reset_d4,
  output logic        config_valid,
  output logic [8:0]  config_set_length,
  output logic [7:0]  config_enable,
  output logic [3:0]  config_warmup,
  output logic [23:0] config_target_a,
  output logic [23:0] config_target_b,
  output logic [7:0]  config_offset_init,
  output logic [7:0]  config_gain_init,
  output logic [2:0]  config_step_offset,
  output logic [2:0]  config_step_gain,
  output logic        clear_length_error,
  input  logic        status_busy,
  input  logic        status_length_error,
  input  logic [7:0]  status_running,
  input  logic [15:0] status_sectors,
  input  logic [63:0] status_offset,
  input  logic [63:0] status_gain
);

  localparam int CONFIG_BITS = 92;
  localparam int STATUS_BITS = 154;

  localparam logic [11:0] ADDRESS_CONTROL    = 12'h000;
  localparam logic [11:0] ADDRESS_SET_LENGTH = 12'h004;
  localparam logic [11:0] ADDRESS_WARMUP     = 12'h008;
  localparam logic [11:0] ADDRESS_TARGET_A   = 12'h00C;
  localparam logic [11:0] ADDRESS_TARGET_B   = 12'h010;
  localparam logic [11:0] ADDRESS_ADAPT      = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h020;
  localparam logic [11:0] ADDRESS_SECTORS    = 12'h024;
  localparam logic [11:0] ADDRESS_CLEAR      = 12'h028;
  localparam logic [11:0] ADDRESS_TRACK      = 12'h040;

  // Registers
  logic [7:0]  control_q;
  logic [8:0]  set_length_q;
  logic [3:0]  warmup_q;
  logic [23:0] target_a_q;
  logic [23:0] target_b_q;
  logic [7:0]  offset_init_q;
  logic [7:0]  gain_init_q;
  logic [2:0]  step_offset_q;
  logic [2:0]  step_gain_q;

  // Access decode
  logic        writable;
  logic        readable;
  logic        length_valid;
  logic        access_error;
  logic        write_access;
  logic [31:0] read_value;
  logic [2:0]  track_index;
  logic [6:0]  length_quads;
  logic [1:0]  length_remainder;

  // Configuration transfer, pclk half
  logic                   pending_q;
  logic                   clear_request_q;
  logic                   config_request_q;
  logic [CONFIG_BITS-1:0] config_hold_q;
  logic                   config_ack;
  logic                   config_resend;
  logic                   transfer_start;

  // Configuration transfer, clk_d4 half
  logic                   config_request_sync;
  logic                   config_echo_q;
  logic                   apb_reset_sync;
  logic                   config_capture;
  logic [CONFIG_BITS-2:0] config_q;

  // Status transfer
  logic                   status_request_q;
  logic                   status_ack;
  logic                   status_request_sync;
  logic                   status_echo_q;
  logic [STATUS_BITS-1:0] status_snapshot_q;
  logic [STATUS_BITS-1:0] status_q;
  logic                   status_busy_q;
  logic                   status_length_error_q;
  logic [7:0]             status_running_q;
  logic [15:0]            status_sectors_q;
  logic [63:0]            status_offset_q;
  logic [63:0]            status_gain_q;

  // ---------------------------------------------------------------------------
  // APB slave (pclk)
  // ---------------------------------------------------------------------------

  assign pready = ~reset_apb;

  // SET_LENGTH takes multiples of 12 from 12 to 384, checked as a multiple of 4
  // whose quotient is a multiple of 3.
  assign length_quads = pwdata[8:2];

  always_comb begin
    length_remainder = 2'd0;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      case ({length_remainder, length_quads[bit_index]})
        3'b000: length_remainder = 2'd0;
        3'b001: length_remainder = 2'd1;
        3'b010: length_remainder = 2'd2;
        3'b011: length_remainder = 2'd0;
        3'b100: length_remainder = 2'd1;
        default: length_remainder = 2'd2;
      endcase
    end
  end

  assign length_valid = (pwdata[31:9] == 23'd0) & (pwdata[1:0] == 2'd0) & (length_quads >= 7'd3) & (length_quads <= 7'd96) & (length_remainder == 2'd0);

  assign track_index = paddr[4:2];
  assign writable = ((paddr <= ADDRESS_ADAPT) & (paddr[1:0] == 2'd0)) | (paddr == ADDRESS_CLEAR);
  assign readable = ((paddr <= ADDRESS_ADAPT) & (paddr[1:0] == 2'd0)) | (paddr == ADDRESS_STATUS) | (paddr == ADDRESS_SECTORS) | (paddr == ADDRESS_CLEAR) | ((paddr[11:5] == ADDRESS_TRACK[11:5]) & (paddr[1:0] == 2'd0));
  assign access_error = pwrite ? (~writable | ((paddr == ADDRESS_SET_LENGTH) & ~length_valid)) : ~readable;

  always_comb begin
    read_value = 32'd0;
    case (paddr)
      ADDRESS_CONTROL:    read_value = {24'd0, control_q};
      ADDRESS_SET_LENGTH: read_value = {23'd0, set_length_q};
      ADDRESS_WARMUP:     read_value = {28'd0, warmup_q};
      ADDRESS_TARGET_A:   read_value = {8'd0, target_a_q};
      ADDRESS_TARGET_B:   read_value = {8'd0, target_b_q};
      ADDRESS_ADAPT:      read_value = {9'd0, step_gain_q, 1'b0, step_offset_q, gain_init_q, offset_init_q};
      ADDRESS_STATUS:     read_value = {16'd0, status_running_q, 5'd0, status_length_error_q, pending_q | config_request_q | config_resend, status_busy_q};
      ADDRESS_SECTORS:    read_value = {16'd0, status_sectors_q};
      default: begin
        if ((paddr[11:5] == ADDRESS_TRACK[11:5]) & (paddr[1:0] == 2'd0)) begin
          read_value = {16'd0, status_gain_q[8*track_index +: 8], status_offset_q[8*track_index +: 8]};
        end
      end
    endcase
  end

  // Read data and error are registered in the setup cycle, so an access reads
  // the status held before any update at its own completing edge.
  always_ff @(posedge pclk) begin
    prdata <= read_value;
    pslverr <= psel & access_error;
  end

  assign write_access = psel & penable & pwrite & pready & ~pslverr;

  always_ff @(posedge pclk) begin
    if (reset_apb) begin
      control_q <= 8'hFF;
      set_length_q <= 9'd384;
      warmup_q <= 4'd2;
      target_a_q <= 24'h084210;
      target_b_q <= 24'h084210;
      offset_init_q <= 8'h80;
      gain_init_q <= 8'h40;
      step_offset_q <= 3'd1;
      step_gain_q <= 3'd1;
    end else if (write_access) begin
      case (paddr)
        ADDRESS_CONTROL: begin
          control_q <= pwdata[7:0];
        end
        ADDRESS_SET_LENGTH: begin
          set_length_q <= pwdata[8:0];
        end
        ADDRESS_WARMUP: begin
          warmup_q <= pwdata[3:0];
        end
        ADDRESS_TARGET_A: begin
          target_a_q <= pwdata[23:0];
        end
        ADDRESS_TARGET_B: begin
          target_b_q <= pwdata[23:0];
        end
        ADDRESS_ADAPT: begin
          offset_init_q <= pwdata[7:0];
          gain_init_q <= pwdata[15:8];
          step_offset_q <= pwdata[18:16];
          step_gain_q <= pwdata[22:20];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration transfer
  // ---------------------------------------------------------------------------

  // Four-phase request and acknowledge. The held word changes only while both
  // are low, and the clk_d4 echo has no reset, so the acknowledge never falls
  // before the clk_d4 side has seen the request low, and the capture at the
  // edge where the echo rises always finds a settled word. An APB reset alone
  // drops the request, so the word in flight is captured whole or not at all,
  // and since it also clears config_valid the reset values are sent after it.
  // A channel reset alone blocks the capture and clears config_valid while the
  // echo goes on following the request, so the pclk side ends its transfer
  // and config_resend sends the word again. Both resets together give both
  // outcomes.
  sync_cell u_sync_config_ack (
    .clk (pclk),
    .d   (config_echo_q),
    .q   (config_ack)
  );

  sync_cell u_sync_config_resend (
    .clk (pclk),
    .d   (~config_valid),
    .q   (config_resend)
  );

  assign transfer_start = ~reset_apb & (pending_q | config_resend) & ~config_request_q & ~config_ack;

  always_ff @(posedge pclk) begin
    if (reset_apb) begin
      pending_q <= 1'b1;
      clear_request_q <= 1'b0;
      config_request_q <= 1'b0;
    end else begin
      if (transfer_start) begin
        pending_q <= write_access;
        clear_request_q <= write_access & (paddr == ADDRESS_CLEAR) & pwdata[0];
        config_request_q <= 1'b1;
      end else begin
        pending_q <= pending_q | write_access;
        clear_request_q <= clear_request_q | (write_access & (paddr == ADDRESS_CLEAR) & pwdata[0]);
        config_request_q <= config_request_q & ~config_ack;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (transfer_start) begin
      config_hold_q <= {clear_request_q, step_gain_q, step_offset_q, gain_init_q, offset_init_q, target_b_q, target_a_q, warmup_q, control_q, set_length_q};
    end
  end

  sync_cell u_sync_config_request (
    .clk (clk_d4),
    .d   (config_request_q),
    .q   (config_request_sync)
  );

  sync_cell u_sync_apb_reset (
    .clk (clk_d4),
    .d   (reset_apb),
    .q   (apb_reset_sync)
  );

  always_ff @(posedge clk_d4) begin
    config_echo_q <= config_request_sync;
  end

  assign config_capture = config_request_sync & ~config_echo_q & ~reset_d4 & ~apb_reset_sync;

  always_ff @(posedge clk_d4) begin
    if (config_capture) begin
      config_q <= config_hold_q[CONFIG_BITS-2:0];
    end
  end

  always_ff @(posedge clk_d4) begin
    if (reset_d4 | apb_reset_sync) begin
      config_valid <= 1'b0;
      clear_length_error <= 1'b0;
    end else begin
      config_valid <= config_valid | config_capture;
      clear_length_error <= config_capture & config_hold_q[CONFIG_BITS-1];
    end
  end

  assign config_set_length = config_q[8:0];
  assign config_enable = config_q[16:9];
  assign config_warmup = config_q[20:17];
  assign config_target_a = config_q[44:21];
  assign config_target_b = config_q[68:45];
  assign config_offset_init = config_q[76:69];
  assign config_gain_init = config_q[84:77];
  assign config_step_offset = config_q[87:85];
  assign config_step_gain = config_q[90:88];

  // ---------------------------------------------------------------------------
  // Status transfer
  // ---------------------------------------------------------------------------

  // The snapshot is loaded only at the edge where the echo rises and is taken
  // only while request and acknowledge are both high, so a taken snapshot is
  // settled. A request dropped by an APB reset, or held low by config_resend,
  // leaves at most one snapshot untaken, and the next request loads a new one.
  sync_cell u_sync_status_request (
    .clk (clk_d4),
    .d   (status_request_q),
    .q   (status_request_sync)
  );

  always_ff @(posedge clk_d4) begin
    status_echo_q <= status_request_sync;
  end

  always_ff @(posedge clk_d4) begin
    if (status_request_sync & ~status_echo_q) begin
      status_snapshot_q <= {status_gain, status_offset, status_sectors, status_running, status_length_error, status_busy};
    end
  end

  sync_cell u_sync_status_ack (
    .clk (pclk),
    .d   (status_echo_q),
    .q   (status_ack)
  );

  // The request is held low while config_resend is 1. After power-up the echo
  // is unknown until clk_d4 runs, and an APB reset that ends before the
  // channel reset sequence would let that unknown acknowledge into the
  // request, where a four-state simulation keeps it for good. config_resend
  // rises after either reset and falls only once a configuration transfer has
  // crossed both ways, through synchronizers as deep as the status ones, so
  // the status acknowledge is known by then.
  always_ff @(posedge pclk) begin
    if (reset_apb) begin
      status_request_q <= 1'b0;
      status_q <= '0;
    end else begin
      status_request_q <= ~status_ack & ~config_resend;
      if (status_request_q & status_ack) begin
        status_q <= status_snapshot_q;
      end
    end
  end

  assign {status_gain_q, status_offset_q, status_sectors_q, status_running_q, status_length_error_q, status_busy_q} = status_q;

endmodule
