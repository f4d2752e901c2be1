// Failing case of the reset simulation: scan_out[1] floats after reset
module reset_scan_out_floating;
  initial begin
    #(1500.0);
    force tsu_reset_tb.scan_out[1] = 1'bz;
  end
endmodule
