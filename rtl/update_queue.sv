// Log update queue

module update_queue (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    input  logic [7:0]  in_step,
    input  logic [1:0]  in_plane,
    input  logic [7:0]  in_layer,
    input  logic [1:0]  in_string,
    input  logic [15:0] in_count,
    input  logic [31:0] in_flags,

    output logic        head_valid,
    output logic [7:0]  head_step,
    output logic [1:0]  head_plane,
    output logic [7:0]  head_layer,
    output logic [1:0]  head_string,
    output logic [15:0] head_count,
    output logic [31:0] head_flags,
    input  logic        head_pop,

    input  logic        open_take,
    input  logic        step_closing,
    input  logic [7:0]  ending_step,
    output logic        ending_valid,
    output logic        open_valid,
    output logic [7:0]  open_step,
    output logic        closing_valid,
    output logic [7:0]  closing_step,
    output logic [3:0]  plane_pending,

    output logic        page_logged,
    output logic        update_overflow
);

    localparam int DEPTH = 8;

    // Slot 0 holds the oldest entry
    logic [DEPTH-1:0]       slot_valid;
    logic [DEPTH-1:0][7:0]  slot_step;
    logic [DEPTH-1:0][1:0]  slot_plane;
    logic [DEPTH-1:0][7:0]  slot_layer;
    logic [DEPTH-1:0][1:0]  slot_string;
    logic [DEPTH-1:0][15:0] slot_count;
    logic [DEPTH-1:0][31:0] slot_flags;

    logic                   accept;
    logic [DEPTH-1:0]       moved_valid;
    logic [DEPTH-1:0]       load;
    logic [DEPTH-1:0][3:0]  slot_pending;
    logic [DEPTH-1:0]       slot_closing;
    logic [DEPTH-1:0]       slot_held;
    logic [3:0]             pending;

    // Take the new entry
    // A push on a full queue is taken when the head leaves in the same cycle.
    assign accept = in_valid && (!slot_valid[DEPTH-1] || head_pop);

    // Load the first slot that is free after the shift
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        localparam int UPPER = slot == DEPTH - 1 ? slot : slot + 1;

        if (slot == DEPTH - 1) begin : g_last
            assign moved_valid[slot] = slot_valid[slot] && !head_pop;
        end else begin : g_inner
            assign moved_valid[slot] = head_pop ? slot_valid[slot + 1] : slot_valid[slot];
        end

        if (slot == 0) begin : g_first
            assign load[slot] = accept && !moved_valid[slot];
        end else begin : g_later
            assign load[slot] = accept && !moved_valid[slot] && moved_valid[slot - 1];
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                slot_valid[slot] <= 1'b0;
            end else begin
                slot_valid[slot] <= moved_valid[slot] || load[slot];
            end
        end

        always_ff @(posedge clk) begin
            if (load[slot]) begin
                slot_step[slot] <= in_step;
                slot_plane[slot] <= in_plane;
                slot_layer[slot] <= in_layer;
                slot_string[slot] <= in_string;
                slot_count[slot] <= in_count;
                slot_flags[slot] <= in_flags;
            end else if (head_pop) begin
                slot_step[slot] <= slot_step[UPPER];
                slot_plane[slot] <= slot_plane[UPPER];
                slot_layer[slot] <= slot_layer[UPPER];
                slot_string[slot] <= slot_string[UPPER];
                slot_count[slot] <= slot_count[UPPER];
                slot_flags[slot] <= slot_flags[UPPER];
            end
        end

        // Match the closing step ahead of any other step
        // An entry of another step can wait for a scan, so the closing
        // entries behind it are left out. A scan that waited for them could
        // wait for itself.
        assign slot_closing[slot] = (ending_valid && slot_step[slot] == ending_step)
            || (closing_valid && slot_step[slot] == closing_step);

        if (slot == 0) begin : g_head
            assign slot_held[slot] = 1'b0;
        end else begin : g_behind
            assign slot_held[slot] = slot_held[slot - 1] || (slot_valid[slot - 1] && !slot_closing[slot - 1]);
        end

        for (genvar plane = 0; plane < 4; plane++) begin : g_plane
            assign slot_pending[slot][plane] = slot_valid[slot] && slot_plane[slot] == 2'(plane)
                && slot_closing[slot] && !slot_held[slot];
        end
    end

    // Offer the head
    assign head_valid = slot_valid[0];
    assign head_step = slot_step[0];
    assign head_plane = slot_plane[0];
    assign head_layer = slot_layer[0];
    assign head_string = slot_string[0];
    assign head_count = slot_count[0];
    assign head_flags = slot_flags[0];

    // Track the open step of the engine
    // A step end closes it, and the first update taken after that, other
    // than one of the closing step, opens the next.
    always_ff @(posedge clk) begin
        if (rst) begin
            ending_valid <= 1'b0;
            open_valid <= 1'b0;
            closing_valid <= 1'b0;
        end else if (step_closing) begin
            ending_valid <= 1'b1;
            open_valid <= 1'b0;
            closing_valid <= open_valid;
        end else if (open_take) begin
            open_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (step_closing) begin
            closing_step <= open_step;
        end
        if (open_take && !open_valid) begin
            open_step <= head_step;
        end
    end

    // Register the pending planes and the status pulses
    // plane_pending lags the queue by one cycle. This is safe because a pop
    // keeps its slice busy for that cycle, and the last update of a step is
    // queued well before the scan of that step may start.
    always_comb begin
        pending = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            pending = pending | slot_pending[slot];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            plane_pending <= '0;
            page_logged <= 1'b0;
            update_overflow <= 1'b0;
        end else begin
            plane_pending <= pending;
            page_logged <= accept;
            update_overflow <= in_valid && !accept;
        end
    end

endmodule
