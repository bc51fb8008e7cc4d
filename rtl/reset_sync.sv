// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst
);

    logic sync_first;
    logic sync_second;

    // Synchronize the pin
    always_ff @(posedge clk) begin
        sync_first <= rst_n_in;
        sync_second <= sync_first;
    end

    // Distribute as active high
    always_ff @(posedge clk) begin
        rst <= !sync_second;
    end

endmodule
