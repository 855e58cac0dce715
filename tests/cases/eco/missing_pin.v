// A port bound to an instance that the routed top does not have.
module missing_pin (
    (* drives = "u_regs.no_such_register$_DFF_PP0_/Q" *)
    input  wire missing,
    (* loads = "_20922_/A2" *)
    output wire read_term
);

    sg13g2_inv_1 u_invert (.A(missing), .Y(read_term));

endmodule
