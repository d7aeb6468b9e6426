// 18x18 multiplier with registered operands and product, two cycles of latency
module mult18 (
  input  logic        clk,
  input  logic        ce,
  input  logic [17:0] a,
  input  logic        a_signed,
  input  logic [17:0] b,
  input  logic        b_signed,
  output logic [35:0] p
);

  logic [17:0] a_q, b_q;
  logic        a_signed_q, b_signed_q;
  logic [35:0] product;

  always_ff @(posedge clk) begin
    if (ce) begin
      a_q        <= a;
      b_q        <= b;
      a_signed_q <= a_signed;
      b_signed_q <= b_signed;
      p          <= product;
    end
  end

`ifndef SYNTHESIS

  assign product = 36'(signed'({a_signed_q & a_q[17], a_q}) * signed'({b_signed_q & b_q[17], b_q}));

`else

  // The frontend drops the parameters of a library cell, so the block is used
  // with its defaults (no internal registers) and the registers sit in fabric.
  // Clock, enable, reset and shift inputs stay open, as yosys leaves them,
  // because the router cannot reach them from the constant net.
  MULT18X18D dsp (
    .A0(a_q[0]), .A1(a_q[1]), .A2(a_q[2]), .A3(a_q[3]), .A4(a_q[4]), .A5(a_q[5]),
    .A6(a_q[6]), .A7(a_q[7]), .A8(a_q[8]), .A9(a_q[9]), .A10(a_q[10]), .A11(a_q[11]),
    .A12(a_q[12]), .A13(a_q[13]), .A14(a_q[14]), .A15(a_q[15]), .A16(a_q[16]), .A17(a_q[17]),
    .B0(b_q[0]), .B1(b_q[1]), .B2(b_q[2]), .B3(b_q[3]), .B4(b_q[4]), .B5(b_q[5]),
    .B6(b_q[6]), .B7(b_q[7]), .B8(b_q[8]), .B9(b_q[9]), .B10(b_q[10]), .B11(b_q[11]),
    .B12(b_q[12]), .B13(b_q[13]), .B14(b_q[14]), .B15(b_q[15]), .B16(b_q[16]), .B17(b_q[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0),
    .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
    .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(a_signed_q), .SIGNEDB(b_signed_q), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(), .CLK1(), .CLK2(), .CLK3(),
    .CE0(), .CE1(), .CE2(), .CE3(),
    .RST0(), .RST1(), .RST2(), .RST3(),
    .SRIA0(), .SRIA1(), .SRIA2(), .SRIA3(), .SRIA4(), .SRIA5(),
    .SRIA6(), .SRIA7(), .SRIA8(), .SRIA9(), .SRIA10(), .SRIA11(),
    .SRIA12(), .SRIA13(), .SRIA14(), .SRIA15(), .SRIA16(), .SRIA17(),
    .SRIB0(), .SRIB1(), .SRIB2(), .SRIB3(), .SRIB4(), .SRIB5(),
    .SRIB6(), .SRIB7(), .SRIB8(), .SRIB9(), .SRIB10(), .SRIB11(),
    .SRIB12(), .SRIB13(), .SRIB14(), .SRIB15(), .SRIB16(), .SRIB17(),
    .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]), .P5(product[5]),
    .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]), .P10(product[10]), .P11(product[11]),
    .P12(product[12]), .P13(product[13]), .P14(product[14]), .P15(product[15]), .P16(product[16]), .P17(product[17]),
    .P18(product[18]), .P19(product[19]), .P20(product[20]), .P21(product[21]), .P22(product[22]), .P23(product[23]),
    .P24(product[24]), .P25(product[25]), .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]),
    .P30(product[30]), .P31(product[31]), .P32(product[32]), .P33(product[33]), .P34(product[34]), .P35(product[35]),
    .SROA0(), .SROA1(), .SROA2(), .SROA3(), .SROA4(), .SROA5(),
    .SROA6(), .SROA7(), .SROA8(), .SROA9(), .SROA10(), .SROA11(),
    .SROA12(), .SROA13(), .SROA14(), .SROA15(), .SROA16(), .SROA17(),
    .SROB0(), .SROB1(), .SROB2(), .SROB3(), .SROB4(), .SROB5(),
    .SROB6(), .SROB7(), .SROB8(), .SROB9(), .SROB10(), .SROB11(),
    .SROB12(), .SROB13(), .SROB14(), .SROB15(), .SROB16(), .SROB17(),
    .ROA0(), .ROA1(), .ROA2(), .ROA3(), .ROA4(), .ROA5(),
    .ROA6(), .ROA7(), .ROA8(), .ROA9(), .ROA10(), .ROA11(),
    .ROA12(), .ROA13(), .ROA14(), .ROA15(), .ROA16(), .ROA17(),
    .ROB0(), .ROB1(), .ROB2(), .ROB3(), .ROB4(), .ROB5(),
    .ROB6(), .ROB7(), .ROB8(), .ROB9(), .ROB10(), .ROB11(),
    .ROB12(), .ROB13(), .ROB14(), .ROB15(), .ROB16(), .ROB17(),
    .ROC0(), .ROC1(), .ROC2(), .ROC3(), .ROC4(), .ROC5(),
    .ROC6(), .ROC7(), .ROC8(), .ROC9(), .ROC10(), .ROC11(),
    .ROC12(), .ROC13(), .ROC14(), .ROC15(), .ROC16(), .ROC17(),
    .SIGNEDP()
  );

`endif

endmodule
