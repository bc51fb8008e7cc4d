// Random-start reset trace

`timescale 1ps / 1ps

module reset_random;

    // Stimulus and ports of the four-state check, unchanged
    reset_xcheck xcheck ();

    int trace_file = 0;
    string trace_name;
    bit released = 1'b0;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name)) begin
            $display("reset_random: no +trace=FILE given");
            $fatal(1);
        end
        trace_file = $fopen(trace_name, "w");
        if (trace_file == 0) begin
            $display("reset_random: cannot open %s", trace_name);
            $fatal(1);
        end
        $fwrite(trace_file, "# clk_edge page_count_valid rec_valid awready wready bvalid arready rvalid bresp rresp\n");
    end

    // Start at the first clk edge with both reset pins high
    always @(posedge xcheck.clk) begin
        if (xcheck.rst_n && xcheck.axi_aresetn) begin
            released <= 1'b1;
        end
    end

    // Note the data output registers before the first edge, to show that the seeds differ
    initial begin
        #1;
        if (trace_file != 0) begin
            $fwrite(trace_file, "# start %h %h\n", xcheck.s_axi_rdata, xcheck.rec_data);
        end
    end

    // Record the control outputs once per clk cycle, between the edges
    always @(negedge xcheck.clk) begin
        if (released && trace_file != 0) begin
            $fwrite(trace_file, "%0d %b %b %b %b %b %b %b %b %b\n",
                xcheck.core_edges,
                xcheck.page_count_valid,
                xcheck.rec_valid,
                xcheck.s_axi_awready,
                xcheck.s_axi_wready,
                xcheck.s_axi_bvalid,
                xcheck.s_axi_arready,
                xcheck.s_axi_rvalid,
                xcheck.s_axi_bresp,
                xcheck.s_axi_rresp);
            $fflush(trace_file);
        end
    end

endmodule
