// ============================================================================
// flush_tb.sv -- scan shift bench for the iwb netlist
// ============================================================================

`timescale 1ns/1ps

module flush_tb;

  // Shift at 100 MHz, both clock ports in phase
  logic clock = 1'b0;
  always #5 clock = !clock;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] stimulus [0:65535];
  int cycles;
  int result;

  iwb u_iwb (
    .core_clk   (clock),
    .cfg_clk    (clock),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // One line a cycle: scan_out before the edge, then the next scan_in
  initial begin
    string stimulus_file;
    string result_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "flush_tb needs +stimulus=, +result= and +cycles=");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    result = $fopen(result_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $fwrite(result, "%b\n", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(result);
    $finish;
  end

endmodule
