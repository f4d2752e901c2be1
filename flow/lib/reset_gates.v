// Synchronous reset of a $sdff as one gate per bit in front of a plain $dff

(* techmap_celltype = "$sdff" *)
module tsu_reset_gates (CLK, SRST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter SRST_POLARITY = 1'b1;
  parameter [WIDTH-1:0] SRST_VALUE = 0;

  input CLK;
  input SRST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire reset = SRST_POLARITY ? SRST : ~SRST;
  wire [WIDTH-1:0] next;

  // Each gate takes the complement of the data, which ABC folds into the
  // cone in front, so the reset costs a single inverting stage.
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_gate
      if (SRST_VALUE[i]) begin : set
        NAND2x1_ASAP7_75t_L gate (.A(~D[i]), .B(~reset), .Y(next[i]));
      end else begin : clear
        NOR2x1_ASAP7_75t_L gate (.A(~D[i]), .B(reset), .Y(next[i]));
      end
    end
  endgenerate

  \$dff #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .D(next),
    .Q(Q)
  );
endmodule
