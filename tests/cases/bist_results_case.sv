// One BIST result bit flips for a cycle in the first report cycle, which the BIST controller's stability assertion must catch.
module bist_results_case;

  initial begin
    wait (splitter_core_tb.dut.u_mbist.report_valid);
    @(negedge splitter_core_tb.pix_clk);
    force splitter_core_tb.dut.bist_result_address[0] = ~splitter_core_tb.dut.bist_result_address[0];
    @(negedge splitter_core_tb.pix_clk);
    release splitter_core_tb.dut.bist_result_address[0];
  end

endmodule

bind splitter_core_tb bist_results_case u_bist_results_case ();
