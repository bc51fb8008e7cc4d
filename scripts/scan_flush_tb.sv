// Scan shift testbench
`timescale 1ns/10ps

module scan_flush_tb;

    localparam real PERIOD_NS = 10.0;

    logic clock = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    defect_screen dut (
`include "scan_flush_ports.svh"
    );

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    int cycles;
    int file;
    string samples;
    logic [31:0] state;
    logic [31:0] mask;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("samples=%s", samples)) begin
            $display("scan_flush: FAIL (give +cycles= and +samples=)");
            $finish;
        end
        if (!$value$plusargs("seed=%h", state) || state == 0) begin
            state = 32'h2545f491;
        end
        file = $fopen(samples, "w");
        if (file == 0) begin
            $display("scan_flush: FAIL (cannot write %s)", samples);
            $finish;
        end
        $display("scan_flush: shifting %0d cycles with scan_en high, seed %h", cycles, state);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            // Drive the next bits while the clocks are low, then sample.
            // Each bit toggles in one cycle of eight on average, which
            // cuts the logic activity and the run time by more than half
            // against a fresh random bit in every cycle.
            state = xorshift(state);
            mask = state;
            state = xorshift(state);
            scan_in = scan_in ^ (mask[15:0] & mask[31:16] & state[15:0]);
            #(PERIOD_NS / 10);
            $fdisplay(file, "%0d %b %b", cycle, scan_in, scan_out);
            #(PERIOD_NS * 4 / 10) clock = 1'b1;
            #(PERIOD_NS / 2) clock = 1'b0;
            if (cycle % 256 == 255) begin
                $display("scan_flush: cycle %0d of %0d at %0.0f ns", cycle + 1, cycles, $realtime);
            end
        end

        $fclose(file);
        $display("scan_flush: shift done");
        $finish;
    end

endmodule
