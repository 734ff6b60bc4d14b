// Behavioural models of the kit cells that the clock unit instantiates, for this bench only

`timescale 1ps/1fs

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = ENA || SE;
    end
  end

  assign GCLK = CLK && latched;

endmodule

module NOR3x1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);

  assign Y = !(A || B || C);

endmodule

module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
