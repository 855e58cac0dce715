// EVENT.SYSREF_SEEN of release 1.2, in spare cells of the routed 1.1 top.
//
// Each input names the 1.1 net that it joins by a pin of the routed
// database: drives (the net that this output pin drives), loads (the net that
// this input pin reads before the change) or tree (any net of the buffer
// tree at this pin, with a load to spare, nearest the cell that reads it).
// The output moves the named input pin onto its own net. The flop keeps the
// clock of its spare island. The sign-off's equivalence check compares the
// result with the resynthesized RTL of 1.2.
module sysref_seen (
    (* drives = "_21559_/Y" *)
    input  wire accepted,                // SYSREF edge found, u_lemc
    (* drives = "rebuffer2256/Y" *)
    input  wire write_event,             // write to EVENT
    (* drives = "u_reg_port.hold_wdata[20]$_DFFE_PP_/Q" *)
    input  wire wdata_20,
    (* drives = "rebuffer2172/Y" *)
    input  wire event_read,              // EVENT addressed
    (* loads = "_20922_/A2" *)
    input  wire read_other,              // read data bit 20 of the other registers
    (* tree = "u_regs.link_events[2]$_DFF_PP0_/RESET_B" *)
    input  wire core_reset_n,
    (* loads = "_20922_/A2" *)
    output wire read_term
);

    wire clear_n;
    wire next_n;
    wire next;
    wire seen;
    wire seen_read_n;
    wire other_n;

    // SET AND CLEAR
    sg13g2_nand2_1 u_clear (.A(write_event), .B(wdata_20), .Y(clear_n));
    sg13g2_a21oi_1 u_hold (.A1(clear_n), .A2(seen), .B1(accepted), .Y(next_n));
    sg13g2_inv_1 u_next (.A(next_n), .Y(next));
    sg13g2_dfrbp_1 u_seen (.D(next), .RESET_B(core_reset_n), .Q(seen));

    // READ DATA BIT 20
    sg13g2_nand2_1 u_read (.A(event_read), .B(seen), .Y(seen_read_n));
    sg13g2_inv_1 u_other (.A(read_other), .Y(other_n));
    sg13g2_nand2_1 u_term (.A(other_n), .B(seen_read_n), .Y(read_term));

endmodule
