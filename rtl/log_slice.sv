// Log slice of one plane

module log_slice #(
    parameter int PLANE = 0
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         head_valid,
    input  logic [7:0]   head_step,
    input  logic [1:0]   head_plane,
    input  logic [7:0]   head_layer,
    input  logic [1:0]   head_string,
    input  logic [15:0]  head_count,
    input  logic [31:0]  head_flags,
    output logic         head_pop,

    input  logic         step_closing,
    input  logic         ending_valid,
    input  logic [7:0]   ending_step,
    input  logic         closing_valid,
    input  logic [7:0]   closing_step,
    input  logic         open_valid,
    input  logic [7:0]   open_step,
    output logic         open_take,
    output logic         busy,

    input  logic         scan_active,
    input  logic [8:0]   scan_pointer,
    input  logic         scan_read,
    output logic         scan_grant,
    output logic         scan_data_valid,
    output logic [63:0]  scan_counts,
    output logic [127:0] scan_flags,

    input  logic         rd_req,
    input  logic [1:0]   rd_kind,
    input  logic [7:0]   rd_layer,
    input  logic [1:0]   rd_index,
    output logic         rd_grant,
    output logic         rd_done,
    output logic [31:0]  rd_data
);

    logic [255:0] layer_valid;
    logic [255:0] layer_fresh;

    logic         update_read;
    logic         update_wait;
    logic         update_merge;
    logic         update_write;
    logic         update_busy;
    logic         update_access;
    logic [7:0]   update_layer;
    logic [1:0]   update_string;
    logic [15:0]  update_count;

    logic         head_ours;
    logic         head_behind;
    logic         head_in_closing;
    logic         head_in_open;
    logic         head_closing;
    logic         head_open;
    logic         scan_owed;
    logic         head_fresh;
    logic         take_head;

    logic         port_enable;
    logic [7:0]   port_layer;
    logic [63:0]  count_rdata;
    logic [127:0] flags_rdata;
    logic [63:0]  count_word;
    logic [127:0] flags_word;
    logic [63:0]  write_count;
    logic [127:0] write_flags;

    logic         scan_issued;
    logic         scan_returned;
    logic         read_issued;
    logic         read_returned;
    logic         issued_valid;
    logic         issued_fresh;
    logic [1:0]   issued_kind;
    logic [1:0]   issued_index;
    logic         returned_valid;
    logic         returned_fresh;
    logic [1:0]   returned_kind;
    logic [1:0]   returned_index;
    logic         scan_was_active;
    logic         scan_begins;

    // Decide whether the queue head can be taken
    // From a step end until its scan begins, a plane takes only updates of
    // the closing step, whether or not it saw a page of that step. Any other
    // step waits for the scan to pass its layer. The step end's own cycle
    // takes nothing new, because the closing step is loaded in it. A closing
    // update that comes after the scan, which only steps whose pages
    // interleave can give, is taken as well, so that it never holds the queue
    // for a whole step. Behind the scan pointer only an update that the
    // plane's next scan must report is written: one of the open or closing
    // step, or any while no step is open. A later step waits for that scan.
    assign update_busy = update_read || update_wait || update_merge || update_write;
    assign head_ours = head_valid && head_plane == 2'(PLANE) && !update_busy;
    assign head_in_closing = (ending_valid && head_step == ending_step)
        || (closing_valid && head_step == closing_step);
    assign head_in_open = !open_valid || head_step == open_step;
    assign head_behind = scan_active && {1'b0, head_layer} < scan_pointer
        && (head_in_open || head_in_closing);
    assign head_closing = !scan_active && head_in_closing;
    assign head_open = !scan_owed && !scan_active && !step_closing && head_in_open;
    assign take_head = head_ours && (head_behind || head_closing || head_open);
    assign open_take = take_head && !head_in_closing;
    assign head_fresh = layer_fresh[head_layer];

    assign head_pop = take_head;
    assign busy = take_head || update_busy;

    // Step through read, wait, merge and write
    always_ff @(posedge clk) begin
        if (rst) begin
            update_read <= 1'b0;
            update_wait <= 1'b0;
            update_merge <= 1'b0;
            update_write <= 1'b0;
        end else begin
            update_read <= take_head && head_fresh;
            update_wait <= update_read;
            update_merge <= update_wait;
            update_write <= (take_head && !head_fresh) || update_merge;
        end
    end

    // Hold the update being written
    always_ff @(posedge clk) begin
        if (take_head) begin
            update_layer <= head_layer;
            update_string <= head_string;
            update_count <= head_count;
        end
    end

    // Owe a scan from the step end until it begins
    assign scan_begins = scan_active && !scan_was_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_was_active <= 1'b0;
            scan_owed <= 1'b0;
        end else begin
            scan_was_active <= scan_active;
            scan_owed <= step_closing || (scan_owed && !scan_begins);
        end
    end

    // Share the port in the order update, scan, window read
    // An update that has started keeps its port cycles. During a scan only
    // updates behind the pointer are taken, so this gives them the lead.
    assign update_access = update_read || update_write;
    assign scan_grant = scan_read && !update_access;
    assign rd_grant = rd_req && !scan_active && !update_access;
    assign port_enable = update_access || scan_grant || rd_grant;

    always_comb begin
        if (update_access) begin
            port_layer = update_layer;
        end else if (scan_active) begin
            port_layer = scan_pointer[7:0];
        end else begin
            port_layer = rd_layer;
        end
    end

    // Count and flag macros
    sram_256x64 count_memory (
        .clk(clk),
        .ce(port_enable),
        .we(update_write),
        .addr(port_layer),
        .wdata(write_count),
        .rdata(count_rdata)
    );

    sram_256x128 flag_memory (
        .clk(clk),
        .ce(port_enable),
        .we(update_write),
        .addr(port_layer),
        .wdata(write_flags),
        .rdata(flags_rdata)
    );

    // Register the macro outputs
    always_ff @(posedge clk) begin
        count_word <= count_rdata;
        flags_word <= flags_rdata;
    end

    // Build the write data
    // A word that is not fresh takes the page alone in its string. A fresh
    // word is reloaded in the merge cycle from the word that was read back.
    logic [15:0] stored_count;
    logic [16:0] count_sum;
    logic [15:0] count_total;
    logic [63:0] placed_count;
    logic [127:0] placed_flags;
    logic [63:0] merged_count;

    assign stored_count = count_word[16 * update_string +: 16];
    assign count_sum = {1'b0, stored_count} + {1'b0, update_count};
    assign count_total = count_sum[16] ? 16'hFFFF : count_sum[15:0];

    always_comb begin
        for (int string_index = 0; string_index < 4; string_index++) begin
            placed_count[16 * string_index +: 16] = head_string == 2'(string_index) ? head_count : 16'd0;
            placed_flags[32 * string_index +: 32] = head_string == 2'(string_index) ? head_flags : 32'd0;
            merged_count[16 * string_index +: 16] = update_string == 2'(string_index) ? count_total : count_word[16 * string_index +: 16];
        end
    end

    always_ff @(posedge clk) begin
        if (take_head) begin
            write_count <= placed_count;
        end else begin
            write_count <= merged_count;
        end
    end

    always_ff @(posedge clk) begin
        if (take_head) begin
            write_flags <= placed_flags;
        end else if (update_merge) begin
            write_flags <= write_flags | flags_word;
        end
    end

    // Layer state, clock gated in groups of 16 layers
    // A write sets valid and fresh and a scan read clears fresh. Both use the
    // port, so at most one layer changes in a cycle and port_layer names it.
    logic fresh_change;

    assign fresh_change = update_write || scan_grant;

    for (genvar group = 0; group < 16; group++) begin : layer_group
        logic        valid_clock;
        logic        fresh_clock;
        logic [15:0] valid_bits;
        logic [15:0] fresh_bits;

        clock_gate valid_gate (
            .clk(clk),
            .enable(update_write && port_layer[7:4] == 4'(group)),
            .reset(rst),
            .test_enable(scan_en),
            .gated_clk(valid_clock)
        );

        clock_gate fresh_gate (
            .clk(clk),
            .enable(fresh_change && port_layer[7:4] == 4'(group)),
            .reset(rst),
            .test_enable(scan_en),
            .gated_clk(fresh_clock)
        );

        always_ff @(posedge valid_clock) begin
            for (int layer = 0; layer < 16; layer++) begin
                if (rst) begin
                    valid_bits[layer] <= 1'b0;
                end else if (port_layer[3:0] == 4'(layer)) begin
                    valid_bits[layer] <= 1'b1;
                end
            end
        end

        always_ff @(posedge fresh_clock) begin
            for (int layer = 0; layer < 16; layer++) begin
                if (rst) begin
                    fresh_bits[layer] <= 1'b0;
                end else if (port_layer[3:0] == 4'(layer)) begin
                    fresh_bits[layer] <= update_write;
                end
            end
        end

        assign layer_valid[16 * group +: 16] = valid_bits;
        assign layer_fresh[16 * group +: 16] = fresh_bits;
    end

    // Track scan and window reads to their data
    always_ff @(posedge clk) begin
        if (rst) begin
            scan_issued <= 1'b0;
            scan_returned <= 1'b0;
            scan_data_valid <= 1'b0;
            read_issued <= 1'b0;
            read_returned <= 1'b0;
            rd_done <= 1'b0;
        end else begin
            scan_issued <= scan_grant;
            scan_returned <= scan_issued;
            scan_data_valid <= scan_returned;
            read_issued <= rd_grant;
            read_returned <= read_issued;
            rd_done <= read_returned;
        end
    end

    always_ff @(posedge clk) begin
        issued_valid <= layer_valid[port_layer];
        issued_fresh <= layer_fresh[port_layer];
        issued_kind <= rd_kind;
        issued_index <= rd_index;
        returned_valid <= issued_valid;
        returned_fresh <= issued_fresh;
        returned_kind <= issued_kind;
        returned_index <= issued_index;
    end

    // Scan data, zero where the layer was not fresh
    logic scan_keep;

    assign scan_keep = scan_returned && returned_fresh;

    always_ff @(posedge clk) begin
        scan_counts <= count_word & {64{scan_keep}};
        scan_flags <= flags_word & {128{scan_keep}};
    end

    // Window read data
    logic [31:0] read_word;

    always_comb begin
        case (returned_kind)
            2'd0: read_word = returned_valid ? count_word[32 * returned_index[0] +: 32] : 32'd0;
            2'd1: read_word = returned_valid ? flags_word[32 * returned_index +: 32] : 32'd0;
            default: read_word = {30'd0, returned_fresh, returned_valid};
        endcase
    end

    always_ff @(posedge clk) begin
        if (read_returned) begin
            rd_data <= read_word;
        end
    end

endmodule
