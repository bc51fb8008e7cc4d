// Random-start reset trace

`timescale 1ps / 1ps

module reset_random;

    reset_random_stimulus stimulus ();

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
        $fwrite(trace_file, "# clk_edge page_count_valid rec_valid awready wready bvalid arready rvalid bresp rresp");
        $fwrite(trace_file, " rdata rec_data page_count_value plane layer string page_type step\n");
    end

    // Start at the first clk edge with both reset pins high
    always @(posedge stimulus.clk) begin
        if (stimulus.rst_n && stimulus.axi_aresetn) begin
            released <= 1'b1;
        end
    end

    // Note the data output registers before the first edge, to show that the seeds differ
    initial begin
        #1;
        if (trace_file != 0) begin
            $fwrite(trace_file, "# start %h %h\n", stimulus.s_axi_rdata, stimulus.rec_data);
        end
    end

    // Record the control outputs once per clk cycle, between the edges, and
    // each data output only while its valid is high (a dash otherwise)
    string read_data;
    string record_data;
    string page_count;

    always @(negedge stimulus.clk) begin
        if (released && trace_file != 0) begin
            read_data = stimulus.s_axi_rvalid ? $sformatf("%h", stimulus.s_axi_rdata) : "-";
            record_data = stimulus.rec_valid ? $sformatf("%h", stimulus.rec_data) : "-";
            if (stimulus.page_count_valid) begin
                page_count = $sformatf("%h %h %h %h %h %h",
                    stimulus.page_count_value,
                    stimulus.page_count_plane,
                    stimulus.page_count_layer,
                    stimulus.page_count_string,
                    stimulus.page_count_page_type,
                    stimulus.page_count_step);
            end else begin
                page_count = "- - - - - -";
            end
            $fwrite(trace_file, "%0d %b %b %b %b %b %b %b %b %b %s %s %s\n",
                stimulus.core_edges,
                stimulus.page_count_valid,
                stimulus.rec_valid,
                stimulus.s_axi_awready,
                stimulus.s_axi_wready,
                stimulus.s_axi_bvalid,
                stimulus.s_axi_arready,
                stimulus.s_axi_rvalid,
                stimulus.s_axi_bresp,
                stimulus.s_axi_rresp,
                read_data,
                record_data,
                page_count);
            $fflush(trace_file);
        end
    end

endmodule
