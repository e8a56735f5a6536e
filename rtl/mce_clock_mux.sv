module mce_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select_test,
  output logic clock_out
);

  // the select changes only while both clocks are stopped
  assign clock_out = select_test ? test_clock : functional_clock;

endmodule
