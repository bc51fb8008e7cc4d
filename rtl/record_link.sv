// Defect record link

module record_link #(
    parameter int SOURCES = 5
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    input  logic [SOURCES-1:0]      src_valid,
    input  logic [64*SOURCES-1:0]   src_data,
    output logic [SOURCES-1:0]      src_ready,

    output logic                    rec_valid,
    output logic [63:0]             rec_data,
    input  logic                    rec_ready
);

    logic [15:0][63:0]  entries;
    logic [15:0]        entry_clk;
    logic [3:0]         write_pointer;
    logic [3:0]         read_pointer;
    logic [4:0]         count;
    logic               full;
    logic               not_empty;

    logic [SOURCES-1:0] eligible;
    logic [SOURCES-1:0] upper_valid;
    logic [SOURCES-1:0] candidates;
    logic [SOURCES-1:0] grant;
    logic               push;
    logic [63:0]        push_data;
    logic               pop;
    logic [4:0]         count_kept;
    logic [4:0]         count_popped;

    // Queue state
    assign full = count[4];
    assign not_empty = (count != 5'd0);

    // Pick the next valid source after the last one served
    assign upper_valid = src_valid & eligible;
    assign candidates = (upper_valid != '0) ? upper_valid : src_valid;
    assign grant = candidates & ~(candidates - 1'b1);
    assign push = (src_valid != '0) && !full;
    assign src_ready = full ? '0 : grant;

    always_comb begin
        push_data = '0;
        for (int source = 0; source < SOURCES; source++) begin
            if (grant[source]) begin
                push_data = push_data | src_data[64*source +: 64];
            end
        end
    end

    // Move the round-robin start past the source just served
    always_ff @(posedge clk) begin
        if (rst) begin
            eligible <= '1;
        end else if (push) begin
            eligible <= ~(grant | (grant - 1'b1));
        end
    end

    // Gate the clock of each entry instead of giving every bit a load mux, which saves about a thousand cells
    for (genvar entry = 0; entry < 16; entry++) begin : queue
        logic [63:0] word;

        clock_gate gate (
            .clk(clk),
            .enable(push && write_pointer == 4'(entry)),
            .reset(rst),
            .test_enable(scan_en),
            .gated_clk(entry_clk[entry])
        );

        always_ff @(posedge entry_clk[entry]) begin
            word <= push_data;
        end

        assign entries[entry] = word;
    end

    // Advance the write pointer
    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
        end else if (push) begin
            write_pointer <= write_pointer + 4'd1;
        end
    end

    // Let rec_ready reach the load enables through a gate or two, because it arrives 450 ps into the cycle
    assign pop = not_empty && (rec_ready || !rec_valid);
    assign count_kept = count + {4'd0, push};
    assign count_popped = count_kept - 5'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else if (pop) begin
            read_pointer <= read_pointer + 4'd1;
            count <= count_popped;
        end else begin
            count <= count_kept;
        end
    end

    // Output register at the pins
    always_ff @(posedge clk) begin
        if (rst) begin
            rec_valid <= 1'b0;
        end else if (rec_ready || !rec_valid) begin
            rec_valid <= not_empty;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            rec_data <= entries[read_pointer];
        end
    end

endmodule
