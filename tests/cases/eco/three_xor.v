// Three exclusive-ORs where the events island holds two.
module three_xor (
    (* drives = "_21559_/Y" *)
    input  wire accepted,
    (* drives = "rebuffer2256/Y" *)
    input  wire write_event,
    (* loads = "_20922_/A2" *)
    output wire read_term
);

    wire first;
    wire second;

    sg13g2_xor2_1 u_first (.A(accepted), .B(write_event), .Y(first));
    sg13g2_xor2_1 u_second (.A(first), .B(write_event), .Y(second));
    sg13g2_xor2_1 u_third (.A(second), .B(accepted), .Y(read_term));

endmodule
