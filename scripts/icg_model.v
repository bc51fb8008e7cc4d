// Clock gate cell model

// The PDK has Verilog for the RVT gate only, so the LVT gate used by the RTL
// is modelled here with the same function: a latch open while CLK is low,
// and GCLK = CLK & latch.
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
