// ---------------------------------------------------------------------------
// bench_apb.sv : APB3 master with protocol and read data checks
// ---------------------------------------------------------------------------

module bench_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  // Edges count from the first pclk edge after presetn changes. The
  // synchronizer takes two edges and pready may take one register more.
  localparam int READY_LOW_EDGE  = 4;
  localparam int READY_HIGH_EDGE = 5;
  localparam int ACCESS_LIMIT    = 64;
  localparam int PRINT_LIMIT     = 20;

  int          errors;
  int          checks;
  int          accesses;
  int          edges_since_change;
  logic        presetn_previous;
  logic [31:0] random_state;

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = bench_pkg::seeded_state(seed, 37);
    errors = 0;
    checks = 0;
    accesses = 0;
    edges_since_change = 0;
    presetn_previous = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  task automatic report(string message);
    errors = errors + 1;
    if (errors <= PRINT_LIMIT) begin
      $display("BENCH ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic logic domain_ready();
    return presetn === 1'b1 && edges_since_change >= READY_HIGH_EDGE;
  endfunction

  // pready follows the reset of the pclk domain
  always @(posedge pclk) begin
    int number;

    number = (presetn === presetn_previous) ? edges_since_change + 1 : 1;
    if (presetn === 1'b0 && number >= READY_LOW_EDGE) begin
      checks = checks + 1;
      if (pready !== 1'b0) begin
        report($sformatf("pready %b at pclk edge %0d of an APB reset", pready, number));
      end
    end
    if (presetn === 1'b1 && number >= READY_HIGH_EDGE) begin
      checks = checks + 1;
      if (pready !== 1'b1) begin
        report($sformatf("pready %b outside reset, %0d pclk edges after presetn rose", pready, number));
      end
    end
    edges_since_change = number;
    presetn_previous = presetn;
  end

  // Signals change 1 ns after the pclk edge, inside the 4.5 ns input budget.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error_flag);
    int wait_states;
    logic ready_at_start;

    @(posedge pclk);
    #1;
    ready_at_start = domain_ready();
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    random_state = bench_pkg::next_random(random_state);
    pwdata = write ? data : random_state;

    @(posedge pclk);
    #1;
    penable = 1'b1;

    wait_states = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      wait_states = wait_states + 1;
      if (wait_states >= ACCESS_LIMIT) begin
        report($sformatf("access to 0x%03h never completed", address));
        break;
      end
    end
    read_data = prdata;
    error_flag = pslverr;
    accesses = accesses + 1;

    if (ready_at_start && wait_states != 0) begin
      report($sformatf("access to 0x%03h took %0d wait states outside reset", address, wait_states));
    end

    #1;
    psel = 1'b0;
    penable = 1'b0;
    random_state = bench_pkg::next_random(random_state);
    paddr = random_state[11:0];
    pwdata = bench_pkg::next_random(random_state);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] read_data;
    logic error_flag;

    access(1'b1, address, data, read_data, error_flag);
    checks = checks + 1;
    if (error_flag !== expect_error) begin
      report($sformatf("write 0x%08h to 0x%03h gave pslverr %b, expected %b", data, address, error_flag, expect_error));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error_flag;

    access(1'b0, address, 32'h0, data, error_flag);
    checks = checks + 1;
    if (error_flag !== 1'b0) begin
      report($sformatf("read of 0x%03h gave pslverr", address));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic expect_error = 1'b0);
    logic [31:0] data;
    logic error_flag;

    access(1'b0, address, 32'h0, data, error_flag);
    checks = checks + 1;
    if (error_flag !== expect_error) begin
      report($sformatf("read of 0x%03h gave pslverr %b, expected %b", address, error_flag, expect_error));
    end
    if (data !== expected) begin
      report($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // An access offered while the pclk domain is in reset must not complete.
  task automatic blocked_write(input logic [11:0] address, input logic [31:0] data, input int cycles);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    repeat (cycles) begin
      @(posedge pclk);
      checks = checks + 1;
      if (pready !== 1'b0) begin
        report($sformatf("write to 0x%03h completed while the APB domain was in reset", address));
      end
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

endmodule
