module mce_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select_test,
  output logic clock_out
);

  logic select_functional;

  // kit cells with fixed names, so that case analysis on the select leaves one clock through each arm;
  // the select changes only while both clocks are stopped
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clock),
    .A2 (select_functional),
    .B1 (test_clock),
    .B2 (select_test),
    .Y  (clock_out)
  );

endmodule
