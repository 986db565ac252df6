`timescale 1ns/1ps

// The netlist is simulated without delays, so a register at the end of a
// long clock branch would see the new value of a register launched on a
// shorter branch in the same time step. Every flop and latch output is
// therefore delayed by 20 ps, less than any gap between clock edges, so all
// clock pins of one edge have switched before any data moves. The netlist
// itself is left as the flow wrote it.
//
// The kit ships behavioural models of the RVT cells only. The LVT models
// below wrap them, and the SLVT models are renamed copies made at build time.

// scan flops
module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn;

  SDFHx1_ASAP7_75t_R u_model (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module SDFHx2_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn;

  SDFHx2_ASAP7_75t_R u_model (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module SDFHx3_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn;

  SDFHx3_ASAP7_75t_R u_model (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

// plain flops
module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
  wire qn;

  DFFHQNx1_ASAP7_75t_R u_model (.QN(qn), .D(D), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module DFFHQNx2_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
  wire qn;

  DFFHQNx2_ASAP7_75t_R u_model (.QN(qn), .D(D), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module DFFHQNx3_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
  wire qn;

  DFFHQNx3_ASAP7_75t_R u_model (.QN(qn), .D(D), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  wire qn;

  DFFASRHQNx1_ASAP7_75t_R u_model (.QN(qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

// lockup latch
module DLLx1_ASAP7_75t_L (Q, D, CLK);
  output Q;
  input D, CLK;
  wire q;

  DLLx1_ASAP7_75t_R u_model (.Q(q), .D(D), .CLK(CLK));
  assign #0.02 Q = q;
endmodule

// The clock gates sit in the clock path, where a delay would open the race
// that the flop delay closes, so their outputs are not delayed. The tree
// clones gates as ICGx4, and the clock-path slew repair sizes them from ICGx1
// to ICGx5.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx2_ASAP7_75t_R u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx3_ASAP7_75t_R u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx4_ASAP7_75t_R u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx5_ASAP7_75t_R u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
