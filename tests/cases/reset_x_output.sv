// Failing case of the reset simulation: ring_in_ready goes unknown after reset
module reset_x_output;
  initial begin
    #(1500.0);
    force tsu_reset_tb.ring_in_ready = 1'bx;
  end
endmodule
