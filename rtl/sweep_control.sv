// Sweep step control

module sweep_control (
    input  logic        clk,
    input  logic        rst,

    input  logic        sweep_valid,
    input  logic [7:0]  sweep_step,
    input  logic        sweep_last,
    input  logic [15:0] sweep_block,
    input  logic        page_start,

    input  logic [15:0] layer_threshold,
    input  logic [2:0]  cross_strings,
    input  logic [7:0]  pillar_threshold,
    input  logic [3:0]  remap_kinds,

    input  logic [3:0]  plane_pending,
    input  logic [3:0]  slice_busy,
    input  logic [3:0]  scan_done,
    input  logic [3:0]  scan_flagged,
    input  logic [3:0]  summary_sent,

    output logic        step_closing,
    output logic [3:0]  scan_start,
    output logic [15:0] scan_layer_threshold,
    output logic [2:0]  scan_cross_strings,
    output logic [7:0]  scan_pillar_threshold,
    output logic [3:0]  scan_remap_kinds,
    output logic [7:0]  scan_step,
    output logic        scan_last,
    output logic [9:0]  step_cycles,

    output logic        solver_req_valid,
    output logic [15:0] solver_req_block,
    output logic [3:0]  solver_req_planes,
    input  logic        solver_req_ready,

    output logic        step_overrun,
    output logic        busy
);

    logic        pin_valid;
    logic [7:0]  pin_step;
    logic        pin_last;
    logic [15:0] pin_block;
    logic        step_accept;

    // Register the sweep pins
    always_ff @(posedge clk) begin
        if (rst) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= sweep_valid;
        end
    end

    always_ff @(posedge clk) begin
        pin_step <= sweep_step;
        pin_last <= sweep_last;
        pin_block <= sweep_block;
    end

    // Accept a step end only when idle
    assign step_accept = pin_valid && !busy;
    assign step_overrun = pin_valid && busy;
    assign step_closing = step_accept;

    // Count cycles since the step end was on the pins
    // The accept cycle is the first after the pin cycle, so it shows 1
    // while the counter is loaded with 2.
    logic [9:0] cycle_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            cycle_count <= 10'd0;
        end else if (step_accept) begin
            cycle_count <= 10'd2;
        end else if (cycle_count != 10'd1023) begin
            cycle_count <= cycle_count + 10'd1;
        end
    end

    assign step_cycles = step_accept ? 10'd1 : cycle_count;

    // Delay the settings to line up with the registered pins
    // The accept comes one cycle after its pin cycle and page_start two, so
    // each takes the settings as they stood in its own pin cycle.
    logic [15:0] live_layer_threshold;
    logic [2:0]  live_cross_strings;
    logic [7:0]  live_pillar_threshold;
    logic [3:0]  live_remap_kinds;
    logic [15:0] beat_layer_threshold;
    logic [2:0]  beat_cross_strings;
    logic [7:0]  beat_pillar_threshold;
    logic [3:0]  beat_remap_kinds;

    always_ff @(posedge clk) begin
        live_layer_threshold <= layer_threshold;
        live_cross_strings <= cross_strings;
        live_pillar_threshold <= pillar_threshold;
        live_remap_kinds <= remap_kinds;
        beat_layer_threshold <= live_layer_threshold;
        beat_cross_strings <= live_cross_strings;
        beat_pillar_threshold <= live_pillar_threshold;
        beat_remap_kinds <= live_remap_kinds;
    end

    // Sample the settings with the first beat of a step
    // A page_start in the accept cycle comes from a beat one cycle before
    // the step end, so it still belongs to the ending step.
    logic        step_unseen;
    logic [15:0] step_layer_threshold;
    logic [2:0]  step_cross_strings;
    logic [7:0]  step_pillar_threshold;
    logic [3:0]  step_remap_kinds;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_unseen <= 1'b1;
        end else if (step_accept) begin
            step_unseen <= 1'b1;
        end else if (page_start) begin
            step_unseen <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (page_start && step_unseen && !step_accept) begin
            step_layer_threshold <= beat_layer_threshold;
            step_cross_strings <= beat_cross_strings;
            step_pillar_threshold <= beat_pillar_threshold;
            step_remap_kinds <= beat_remap_kinds;
        end
    end

    // Load the scan copy at the step end
    // A step that saw no beat is scanned with the values at its step end.
    always_ff @(posedge clk) begin
        if (step_accept) begin
            if (!step_unseen) begin
                scan_layer_threshold <= step_layer_threshold;
                scan_cross_strings <= step_cross_strings;
                scan_pillar_threshold <= step_pillar_threshold;
                scan_remap_kinds <= step_remap_kinds;
            end else if (page_start) begin
                scan_layer_threshold <= beat_layer_threshold;
                scan_cross_strings <= beat_cross_strings;
                scan_pillar_threshold <= beat_pillar_threshold;
                scan_remap_kinds <= beat_remap_kinds;
            end else begin
                scan_layer_threshold <= live_layer_threshold;
                scan_cross_strings <= live_cross_strings;
                scan_pillar_threshold <= live_pillar_threshold;
                scan_remap_kinds <= live_remap_kinds;
            end
            scan_step <= pin_step;
            scan_last <= pin_last;
            solver_req_block <= pin_block;
        end
    end

    // Start each plane once its updates have drained
    logic [3:0] start_waiting;
    logic       drain_open;

    assign drain_open = cycle_count[9:3] != 7'd0;
    assign scan_start = start_waiting & ~plane_pending & ~slice_busy & {4{drain_open}};

    always_ff @(posedge clk) begin
        if (rst) begin
            start_waiting <= 4'd0;
        end else if (step_accept) begin
            start_waiting <= 4'hF;
        end else begin
            start_waiting <= start_waiting & ~scan_start;
        end
    end

    // Follow scans and summaries of the step
    logic [3:0] scan_running;
    logic [3:0] summary_unsent;
    logic       step_open;
    logic       scans_ended;

    assign scans_ended = step_open && scan_running == 4'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_running <= 4'd0;
            summary_unsent <= 4'd0;
            step_open <= 1'b0;
        end else if (step_accept) begin
            scan_running <= 4'hF;
            summary_unsent <= 4'hF;
            step_open <= 1'b1;
        end else begin
            scan_running <= scan_running & ~scan_done;
            summary_unsent <= summary_unsent & ~summary_sent;
            step_open <= step_open && !scans_ended;
        end
    end

    // Collect flagged planes over the block and request spares at its end
    logic block_request;

    assign block_request = scans_ended && scan_last && solver_req_planes != 4'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            solver_req_planes <= 4'd0;
        end else if (solver_req_valid && solver_req_ready) begin
            solver_req_planes <= 4'd0;
        end else begin
            solver_req_planes <= solver_req_planes | (scan_done & scan_flagged);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            solver_req_valid <= 1'b0;
        end else if (block_request) begin
            solver_req_valid <= 1'b1;
        end else if (solver_req_ready) begin
            solver_req_valid <= 1'b0;
        end
    end

    assign busy = step_open || summary_unsent != 4'd0 || solver_req_valid;

endmodule
