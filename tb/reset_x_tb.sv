`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_NS = 8.51;
  localparam real PCLK_NS = 20.0;
  localparam real RST_N_NS = 8 * CLK_NS > 4 * PCLK_NS ? 8 * CLK_NS : 4 * PCLK_NS;
  localparam real PRESETN_NS = 4 * PCLK_NS;
  localparam int CAPTURE_CYCLES = 40;
  localparam int BEATS = 4608;
  localparam int WAIT_LIMIT = 20000;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] POST_COUNT = 16'h0010;
  localparam logic [15:0] HISTORY_STATUS_0 = 16'h1020;
  localparam logic [15:0] UNMAPPED = 16'h5000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [255:0] compare_record = '0;
  logic [31:0]  vector_address = '0;
  logic [63:0]  unload_data;
  logic         unload_valid;
  logic         unload_ready = 1'b1;
  logic         trigger_out;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [15:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [8:0]   scan_out;

  horst_fcm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .compare_record (compare_record),
    .vector_address (vector_address),
    .unload_data    (unload_data),
    .unload_valid   (unload_valid),
    .unload_ready   (unload_ready),
    .trigger_out    (trigger_out),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  int unsigned seed = 1;
  int unsigned random_state;
  real         pclk_phase_ns;
  bit          checking = 1'b0;
  int          samples = 0;
  int          unknown_samples = 0;
  string       last_unknown = "";
  realtime     last_unknown_ns = 0.0;
  int          errors = 0;
  int          beats = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_ns(real limit);
    return limit * (next_random() % 1000) / 1000.0;
  endfunction

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(unload_data))
      names = {names, " unload_data"};
    if ($isunknown(unload_valid))
      names = {names, " unload_valid"};
    if ($isunknown(trigger_out))
      names = {names, " trigger_out"};
    if ($isunknown(prdata))
      names = {names, " prdata"};
    if ($isunknown(pready))
      names = {names, " pready"};
    if ($isunknown(pslverr))
      names = {names, " pslverr"};
    if ($isunknown(scan_out))
      names = {names, $sformatf(" scan_out=%b", scan_out)};
    return names;
  endfunction

  // every output, mid-cycle of each clock
  task automatic check_outputs(string clock_name);
    string names;
    names = unknown_outputs();
    samples++;
    if (names != "") begin
      unknown_samples++;
      last_unknown = names;
      last_unknown_ns = $realtime;
      if (unknown_samples <= 10)
        $display("reset: %0.2f ns (%s low): unknown%s", $realtime, clock_name, names);
    end
  endtask

  always @(negedge clk)
    if (checking)
      check_outputs("clk");

  always @(negedge pclk)
    if (checking)
      check_outputs("pclk");

  // records and beats, away from the clk edge
  always @(negedge clk) begin
    if (checking) begin
      compare_record <= {next_random(), next_random(), next_random(), next_random(),
                         next_random(), next_random(), next_random(), next_random()};
      vector_address <= next_random();
    end
    if (unload_valid === 1'b1 && unload_ready === 1'b1)
      beats++;
  end

  // apb master, driven after the pclk edge
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > WAIT_LIMIT)
        $fatal(1, "reset: access to %h never completes", address);
    end while (pready !== 1'b1);
    read_data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    $display("reset: read %h = %h, pslverr %b", address, data, error);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    $display("reset: write %h = %h, pslverr %b", address, data, error);
  endtask

  initial begin
    logic [31:0] data;
    real rst_n_at;
    real presetn_at;
    string before_reset;
    int waited;

    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9e3779b9 + 1;
    pclk_phase_ns = random_ns(PCLK_NS);

    // clocks
    fork
      forever
        #(CLK_NS / 2) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever
          #(PCLK_NS / 2) pclk = ~pclk;
      end
    join_none

    // a few cycles from the unknown start, then both resets at their minimum length
    rst_n_at = 30.0 + random_ns(PCLK_NS);
    presetn_at = 30.0 + random_ns(PCLK_NS);
    $display("reset: seed %0d, pclk phase %0.2f ns, rst_n low at %0.2f ns, presetn low at %0.2f ns",
             seed, pclk_phase_ns, rst_n_at, presetn_at);
    fork
      begin
        #((rst_n_at < presetn_at ? rst_n_at : presetn_at) - 1.0);
        before_reset = unknown_outputs();
        $display("reset: unknown before the resets:%s", before_reset);
      end
      begin
        #(rst_n_at) rst_n = 1'b0;
        #(RST_N_NS) rst_n = 1'b1;
      end
      begin
        #(presetn_at) presetn = 1'b0;
        #(PRESETN_NS) presetn = 1'b1;
      end
    join
    checking = 1'b1;

    // idle, then register accesses
    repeat (16) @(posedge clk);
    read_register(STATUS, data);
    write_register(POST_COUNT, 32'd3);
    read_register(POST_COUNT, data);
    read_register(HISTORY_STATUS_0, data);
    read_register(UNMAPPED, data);

    // a short capture, frozen by software and unloaded
    write_register(CONTROL, 32'h1);
    repeat (CAPTURE_CYCLES) @(posedge clk);
    write_register(CONTROL, 32'h2);
    waited = 0;
    do begin
      read_register(STATUS, data);
      waited++;
      if (waited > 50)
        $fatal(1, "reset: the history never freezes");
    end while (data[2] !== 1'b1);
    write_register(CONTROL, 32'h4);
    waited = 0;
    while (beats < BEATS && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (16) @(posedge clk);
    $display("reset: %0d unload beats, %0d output samples", beats, samples);

    if (beats != BEATS) begin
      $display("reset: the unload moved %0d beats of %0d", beats, BEATS);
      errors++;
    end
    // the run must start from unknown registers to show anything
    if (before_reset == "") begin
      $display("reset: every output is known before the resets");
      errors++;
    end
    if (unknown_samples) begin
      $display("reset: %0d of %0d samples with an unknown output, the last at %0.2f ns:%s",
               unknown_samples, samples, last_unknown_ns, last_unknown);
      errors++;
    end
    if (errors) begin
      $error("RESET FAIL");
      $finish(1);
    end
    $display("RESET PASS: no unknown output in %0d samples", samples);
    $finish;
  end

endmodule
