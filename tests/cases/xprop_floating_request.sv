// Register port request left undriven, so the synchronized request and everything behind it stay unknown.
module xprop_floating_request;

  xprop_tb #(.FLOATING_REQUEST(1)) bench ();

endmodule
