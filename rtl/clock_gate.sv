// Clock gate

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset,
    input  logic test_enable,
    output logic gated_clk
);

    // Open the gate during reset so that the gated flops take their reset
    ICGx1_ASAP7_75t_L gate_cell (
        .CLK(clk),
        .ENA(enable | reset),
        .SE(test_enable),
        .GCLK(gated_clk)
    );

endmodule
