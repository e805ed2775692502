module ssm_clock_delay (
  input  logic clk,
  output logic delayed_clk
);

  logic stage;

  // the hold buffer sets the delay and the buffer drives the pin, so the
  // delay does not depend on the load beyond the pin
  HB1xp67_ASAP7_75t_L u_delay (
    .A (clk),
    .Y (stage)
  );

  BUFx4_ASAP7_75t_L u_cell (
    .A (stage),
    .Y (delayed_clk)
  );

endmodule
