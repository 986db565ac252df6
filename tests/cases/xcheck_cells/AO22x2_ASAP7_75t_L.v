// The kit ships behavioural models of the RVT cells only. The LVT cell has
// the same function and pins, so it is simulated with the RVT model.
module AO22x2_ASAP7_75t_L (Y, A1, A2, B1, B2);
  output Y;
  input A1;
  input A2;
  input B1;
  input B2;

  AO22x2_ASAP7_75t_R u_model (
    .Y  (Y),
    .A1 (A1),
    .A2 (A2),
    .B1 (B1),
    .B2 (B2)
  );

endmodule
