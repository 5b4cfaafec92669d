// X check without a core reset, which must fail
module xcheck_no_core_reset;

  xcheck_tb #(.APPLY_CORE_RESET(1'b0)) bench ();

endmodule
