`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef HORST_FCM
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 50.0;
  localparam real SAMPLE_NS = 20.0;
  localparam real PCLK_LAG_NS = 5.0;
  localparam int REPORT_LIMIT = 5;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef HORST_FCM
  logic [63:0] unload_data;
  logic        unload_valid;
  logic        trigger_out;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  horst_fcm dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .compare_record (256'd0),
    .vector_address (32'd0),
    .unload_data    (unload_data),
    .unload_valid   (unload_valid),
    .unload_ready   (1'b0),
    .trigger_out    (trigger_out),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          (16'd0),
    .pwdata         (32'd0),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  logic [3:0]  level_flag;
  logic [27:0] level_count;
  logic [63:0] history_data;
  logic [31:0] reg_rdata;

  fcm_partition dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .compare_record  (64'd0),
    .capture_enable  (1'b0),
    .cycle_clear     (1'b0),
    .freeze          (1'b0),
    .level_flag      (level_flag),
    .level_count     (level_count),
    .history_read    (1'b0),
    .history_select  (1'b0),
    .history_address (9'd0),
    .history_data    (history_data),
    .reg_write       (1'b0),
    .reg_read        (1'b0),
    .reg_address     (8'd0),
    .reg_wdata       (32'd0),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  int unsigned seed = 1;
  int          scan_flops = 0;
  int          chain_length [CHAINS];
  int          longest = 0;
  int          random_length;
  int          block_length;
  int          total_cycles;
  bit          stream [CHAINS][$];
  int          first_known [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          errors = 0;

  // per-chain xorshift
  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // lengths and flop count, from the netlist
  task automatic read_settings();
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "scan: +chains must give %0d chains", CHAINS);
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      $fatal(1, "scan: +scan_flops is missing");
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "scan: +chain_length%0d is missing", chain);
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
  endtask

  // A random part longer than any chain, a chain of zeros, a chain of ones and
  // a chain of 0011, then enough bits to flush the last of them out.
  task automatic build_streams();
    int unsigned state;
    random_length = longest + 61;
    block_length = longest;
    total_cycles = random_length + 3 * block_length + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (chain * 32'hc2b2ae35);
      if (state == 0)
        state = 1;
      for (int bit_index = 0; bit_index < total_cycles; bit_index++) begin
        int part;
        state = next_state(state);
        part = bit_index < random_length ? 0 : 1 + (bit_index - random_length) / block_length;
        case (part)
          0: stream[chain].push_back(state[16]);
          1: stream[chain].push_back(1'b0);
          2: stream[chain].push_back(1'b1);
          3: stream[chain].push_back(((bit_index - random_length) % 4) >= 2);
          default: stream[chain].push_back(state[16]);
        endcase
      end
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
  endtask

  // scan_out of each chain just before the clock edge of this cycle
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic observed;
      logic expected;
      observed = scan_out[chain];
      if (first_known[chain] < 0 && !$isunknown(observed))
        first_known[chain] = cycle;
      if (cycle < chain_length[chain])
        continue;
      expected = stream[chain][cycle - chain_length[chain]];
      compared[chain]++;
      if ($isunknown(observed))
        unknown[chain]++;
      if (observed !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORT_LIMIT)
          $display("scan: chain %0d cycle %0d: scan_out %b, expected bit %0d (%b)",
                   chain, cycle, observed, cycle - chain_length[chain], expected);
      end
    end
  endtask

  initial begin
    int total_length;

    read_settings();
    build_streams();
    $display("scan: %0d chains, %0d shift cycles of %0.1f ns, seed %0d", CHAINS, total_cycles, PERIOD_NS, seed);

    // pclk follows clk by a few ns, so that a chain that mixes the clocks loses a bit
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(PCLK_LAG_NS);
      pclk = 1'b0;
      #(SAMPLE_NS - PCLK_LAG_NS);
      check_outputs(cycle);
      #(PERIOD_NS / 2 - SAMPLE_NS);
      clk = 1'b1;
      #(PCLK_LAG_NS);
      pclk = 1'b1;
      #(PERIOD_NS / 2 - PCLK_LAG_NS);
    end

    // results
    total_length = 0;
    $display("scan: chain  flops  first known  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && first_known[chain] == chain_length[chain];
      $display("scan: %5d  %5d  %11d  %8d  %10d  %7d  %s", chain, chain_length[chain], first_known[chain],
               compared[chain], mismatches[chain], unknown[chain], good ? "pass" : "FAIL");
      if (!good)
        errors++;
      total_length += chain_length[chain];
    end
    if (total_length != scan_flops) begin
      $display("scan: the chains hold %0d flops of %0d", total_length, scan_flops);
      errors++;
    end

    if (errors) begin
      $error("SCAN FAIL: %0d chains failed", errors);
      $finish(1);
    end
    $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total_length);
    $finish;
  end

endmodule
