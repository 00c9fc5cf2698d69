// ===========================================================================
// l2c_reg_port_tb.sv  Unit test of the register port crossing
// ===========================================================================

`timescale 1ns/1ps

module l2c_reg_port_tb;

  localparam realtime REG_HALF  = 5.0ns;
  localparam realtime TIMEOUT   = 2000.0ns;

  // Core clock 0.98 ns, slowed to 10.3 ns for the last phase
  realtime core_half = 0.49ns;

  typedef enum logic [1:0] {IDLE, OUTSTANDING, DROPPED} state_t;

  // Clocks and raw resets
  logic reg_clk = 1'b0;
  logic clk     = 1'b0;
  logic reg_rst_raw_n = 1'b0;
  logic rst_raw_n     = 1'b0;

  logic reg_rst_n;
  logic rst_n;

  // Register port
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [5:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Core side
  logic        access_valid;
  logic        access_we;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // Register model and shadow
  logic [31:0] registers [64];
  logic [31:0] shadow    [64];
  logic [63:0] known;

  // Request bookkeeping
  state_t      state = IDLE;
  logic        started_in_reset;
  int          accesses;
  int          epoch_accesses;
  int          acks;
  logic [31:0] expected_rdata;
  int          requests;
  int          errors;
  logic        rst_n_sampled = 1'b0;
  logic        ack_sampled   = 1'b0;
  logic        req_sampled   = 1'b0;

  // ---------------------------------------------------------------------------
  // Design and resets
  // ---------------------------------------------------------------------------

  l2c_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_raw_n),
    .rst_n_out (reg_rst_n)
  );

  l2c_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_raw_n),
    .rst_n_out (rst_n)
  );

  l2c_reg_port dut (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // Phase of clk against reg_clk is drawn once per seed
  initial begin
    #(1.0ns * ($urandom_range(0, 999) / 1000.0));
    forever #(core_half) clk = ~clk;
  end

  initial begin
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  function automatic logic [31:0] reset_value(input logic [5:0] addr);
    return 32'h5A00_0000 | 32'(addr);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Register model, clk
  // ---------------------------------------------------------------------------

  assign access_rdata = registers[access_addr];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 64; index++)
        registers[index] <= reset_value(6'(index));
    end else if (access_valid && access_we) begin
      registers[access_addr] <= access_wdata;
    end
  end

  // Access monitor
  always @(posedge clk) begin
    if (!rst_n)
      epoch_accesses = 0;
    if (access_valid) begin
      if (!rst_n_sampled)
        fail("access while the core domain was in reset");
      if (state == IDLE)
        fail("access with no request outstanding");
      if (epoch_accesses != 0)
        fail("second access for one request without a core reset between");
      if (acks != 0)
        fail("access after the acknowledge");
      if (state == OUTSTANDING && (access_we !== reg_we || access_addr !== reg_addr
                                   || access_wdata !== reg_wdata))
        fail($sformatf("access fields %0b %h %h differ from the request %0b %h %h",
                       access_we, access_addr, access_wdata, reg_we, reg_addr, reg_wdata));
      epoch_accesses++;
      accesses++;
      expected_rdata = access_we ? 32'h0 : registers[access_addr];
    end
    rst_n_sampled = rst_n;
  end

  // ---------------------------------------------------------------------------
  // Acknowledge monitor, reg_clk
  // ---------------------------------------------------------------------------

  always @(posedge reg_clk) begin
    if (reg_ack && !reg_rst_n)
      fail("reg_ack high during reg_rst_n");
    if (reg_ack && !ack_sampled) begin
      if (state != OUTSTANDING)
        fail("acknowledge with no request outstanding");
      if (acks != 0)
        fail("second acknowledge for one request");
      if (accesses == 0)
        fail("acknowledge before any access");
      if (started_in_reset && !rst_n)
        fail("request made during core reset answered before release");
      if (reg_rdata !== expected_rdata)
        fail($sformatf("reg_rdata %h, the access gave %h", reg_rdata, expected_rdata));
      acks++;
    end
    if (ack_sampled && !reg_ack && req_sampled && reg_rst_n)
      fail("reg_ack fell while reg_req was high");
    ack_sampled = reg_ack;
    req_sampled = reg_req;
  end

  // ---------------------------------------------------------------------------
  // Requester
  // ---------------------------------------------------------------------------

  // Fields are driven 1 ns after a reg_clk edge, and the next request may
  // start right after the edge at which reg_ack is seen low.
  task automatic begin_request(input logic we, input logic [5:0] addr, input logic [31:0] wdata);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    accesses         = 0;
    epoch_accesses   = 0;
    acks             = 0;
    started_in_reset = !rst_n;
    state            = OUTSTANDING;
    requests++;
    reg_req   = 1'b1;
  endtask

  task automatic finish_request();
    realtime start;

    start = $realtime;
    while (!reg_ack && $realtime - start < TIMEOUT)
      next_edge();
    if (!reg_ack)
      fail($sformatf("no acknowledge for request %0d", requests));
    reg_req = 1'b0;

    start = $realtime;
    while (reg_ack && $realtime - start < TIMEOUT)
      next_edge();
    if (reg_ack)
      fail($sformatf("reg_ack held after request %0d fell", requests));
    if (acks != 1)
      fail($sformatf("request %0d got %0d acknowledges", requests, acks));

    // Shadow update and read check
    if (reg_we) begin
      shadow[reg_addr] = reg_wdata;
      known[reg_addr]  = 1'b1;
    end else if (known[reg_addr] && reg_rdata !== shadow[reg_addr]) begin
      fail($sformatf("read of %h gave %h, expected %h", reg_addr, reg_rdata, shadow[reg_addr]));
    end
    state = IDLE;
  endtask

  task automatic access(input logic we, input logic [5:0] addr, input logic [31:0] wdata);
    begin_request(we, addr, wdata);
    finish_request();
  endtask

  task automatic reset_shadow();
    for (int index = 0; index < 64; index++)
      shadow[index] = reset_value(6'(index));
    known = '1;
  endtask

  // ---------------------------------------------------------------------------
  // Reset trials
  // ---------------------------------------------------------------------------

  task automatic next_edge();
    @(posedge reg_clk);
    #1ns;
  endtask

  // Core reset alone, at a given time into the request
  task automatic core_reset_trial(input realtime offset, input realtime width);
    logic       we;
    logic [5:0] addr;

    // The access may fall before or after the reset
    known = '0;
    we    = 1'($urandom);
    addr  = 6'($urandom);
    begin_request(we, addr, $urandom);
    fork
      begin
        #(offset);
        rst_raw_n = 1'b0;
        #(width);
        rst_raw_n = 1'b1;
      end
      finish_request();
    join
    wait (rst_n);
    reset_shadow();
    if (we)
      known[addr] = 1'b0;
  endtask

  // Core reset while an answered request is still held high
  task automatic held_ack_trial(input realtime width);
    begin_request(1'($urandom), 6'($urandom_range(0, 15)), $urandom);
    while (!reg_ack)
      next_edge();
    rst_raw_n = 1'b0;
    #(width);
    rst_raw_n = 1'b1;
    wait (rst_n);
    #100ns;
    finish_request();
    reset_shadow();
  endtask

  // Register-port reset alone, which also drops the requester's reg_req
  task automatic reg_reset_trial(input realtime offset, input realtime width);
    logic we;

    we = 1'($urandom);
    begin_request(we, 6'($urandom), $urandom);
    #(offset);
    reg_rst_raw_n = 1'b0;
    reg_req       = 1'b0;
    state         = DROPPED;
    #(width);
    reg_rst_raw_n = 1'b1;
    wait (reg_rst_n);
    next_edge();
    if (acks > 1)
      fail($sformatf("dropped request %0d got %0d acknowledges", requests, acks));
    if (accesses > 1)
      fail($sformatf("dropped request %0d made %0d accesses", requests, accesses));
    if (we)
      known[reg_addr] = 1'b0;
    repeat (2) next_edge();
    state = IDLE;
  endtask

  // Request answered, then the core enters reset and the register port is
  // reset as well, and a new request arrives before the core leaves reset
  task automatic overlapping_reset_trial();
    access(1'b0, 6'h05, 32'h0);
    begin_request(1'b0, 6'h06, 32'h0);
    while (!reg_ack)
      next_edge();
    rst_raw_n = 1'b0;
    #37ns;
    reg_rst_raw_n = 1'b0;
    reg_req       = 1'b0;
    state         = DROPPED;
    #23ns;
    reg_rst_raw_n = 1'b1;
    wait (reg_rst_n);
    repeat (2) next_edge();
    state = IDLE;
    begin_request(1'b0, 6'h07, 32'h0);
    #300ns;
    if (accesses != 0 || acks != 0)
      fail("request answered while the core domain was in reset");
    rst_raw_n = 1'b1;
    finish_request();
    if (reg_rdata !== reset_value(6'h07))
      fail($sformatf("read after core reset gave %h", reg_rdata));
    reset_shadow();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 12);
    errors   = 0;
    requests = 0;
    reset_shadow();

    #25ns;
    reg_rst_raw_n = 1'b1;
    #13ns;
    rst_raw_n = 1'b1;
    wait (reg_rst_n && rst_n);
    next_edge();

    // Reset values
    access(1'b0, 6'h00, 32'h0);
    access(1'b0, 6'h3F, 32'h0);

    // Random traffic
    for (int count = 0; count < 200; count++)
      access(1'($urandom), 6'($urandom_range(0, 15)), $urandom);

    // Core reset alone at many points of the round trip
    for (int step = 0; step < 24; step++)
      core_reset_trial(1.0ns * (step * 3 + $urandom_range(0, 2)), 1.0ns * $urandom_range(2, 60));

    for (int step = 0; step < 8; step++)
      held_ack_trial(1.0ns * $urandom_range(2, 60));

    // Register-port reset alone
    for (int step = 0; step < 16; step++)
      reg_reset_trial(1.0ns * (step * 3 + $urandom_range(0, 2)), 1.0ns * $urandom_range(1, 30));

    overlapping_reset_trial();

    // Traffic after the resets
    for (int count = 0; count < 50; count++)
      access(1'($urandom), 6'($urandom_range(0, 15)), $urandom);

    // Slow core clock, where a stale acknowledge would be seen
    core_half = 5.15ns;
    for (int count = 0; count < 50; count++)
      access(1'($urandom), 6'($urandom_range(0, 15)), $urandom);

    if (errors == 0) begin
      $display("%0d requests", requests);
      $display("TEST PASS");
      $finish;
    end
    $fatal(1, "TEST FAIL with %0d errors", errors);
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "TEST FAIL watchdog");
  end

endmodule
