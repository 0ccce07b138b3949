module mutant_shadow (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic [255:0] compare_record,
  input logic [31:0]  vector_address,
  input logic         unload_ready,
  input logic         psel,
  input logic         penable,
  input logic         pwrite,
  input logic [15:0]  paddr,
  input logic [31:0]  pwdata,
  input logic         scan_en,
  input logic         test_mode,
  input logic [8:0]   scan_in,
  input logic [63:0]  unload_data,
  input logic         unload_valid,
  input logic         trigger_out,
  input logic [31:0]  prdata,
  input logic         pready,
  input logic         pslverr,
  input logic [8:0]   scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] mutant_unload_data;
  logic        mutant_unload_valid;
  logic        mutant_trigger_out;
  logic [31:0] mutant_prdata;
  logic        mutant_pready;
  logic        mutant_pslverr;
  logic [8:0]  mutant_scan_out;

  mutant_horst_fcm u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .compare_record (compare_record),
    .vector_address (vector_address),
    .unload_data    (mutant_unload_data),
    .unload_valid   (mutant_unload_valid),
    .unload_ready   (unload_ready),
    .trigger_out    (mutant_trigger_out),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (mutant_prdata),
    .pready         (mutant_pready),
    .pslverr        (mutant_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (mutant_scan_out)
  );

  // every output at the falling edge of each clock, unknown bits included
  int samples = 0;
  int differences = 0;

  task automatic compare(input string port, input logic [63:0] original, input logic [63:0] mutant);
    if (original !== mutant) begin
      differences++;
      if (differences <= 5)
        $display("SHADOW %s at %0.3f ns: design %h, mutant %h", port, $realtime, original, mutant);
    end
  endtask

  always @(negedge clk or negedge pclk) begin
    samples++;
    compare("unload_data", unload_data, mutant_unload_data);
    compare("unload_valid", 64'(unload_valid), 64'(mutant_unload_valid));
    compare("trigger_out", 64'(trigger_out), 64'(mutant_trigger_out));
    compare("prdata", 64'(prdata), 64'(mutant_prdata));
    compare("pready", 64'(pready), 64'(mutant_pready));
    compare("pslverr", 64'(pslverr), 64'(mutant_pslverr));
    compare("scan_out", 64'(scan_out), 64'(mutant_scan_out));
  end

  final begin
    if (differences == 0)
      $display("SHADOW SAME %0d samples", samples);
    else
      $display("SHADOW DIFFER %0d differences in %0d samples", differences, samples);
  end

endmodule

bind horst_fcm_tb mutant_shadow u_shadow (.*);
