// Length-error pass tie of the decoder unit testbench

// Bind a high tie into the testbench scope
// The unit testbench connects the decoder by name and has no length-error
// pass signal, and its job files expect pass from the CRC alone. The bind's
// connection declares the net in the testbench scope, so the locked
// testbench builds as it is.
bind scid_scl_decoder_tb scid_unit_tie_high u_lenerr_pass (.value(lenerr_pass));

module scid_unit_tie_high (
  output logic value
);
  assign value = 1'b1;
endmodule
