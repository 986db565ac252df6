// The kit ships behavioural models of the RVT cells only. The LVT cell has
// the same function and pins, so it is simulated with the RVT model.
module INVx1_ASAP7_75t_L (Y, A);
  output Y;
  input A;

  INVx1_ASAP7_75t_R u_model (
    .Y (Y),
    .A (A)
  );

endmodule
