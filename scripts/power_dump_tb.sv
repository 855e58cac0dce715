// The locked testbench with every signal of the design written to a VCD file.
module power_dump_tb;

    jrx_top_tb jrx_top_tb ();

    string dump_path;

    initial begin
        if (!$value$plusargs("dump=%s", dump_path))
            dump_path = "workload.vcd";
        $dumpfile(dump_path);
        $dumpvars(0, jrx_top_tb.dut);
    end

endmodule
