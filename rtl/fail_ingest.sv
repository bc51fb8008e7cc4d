// Fail bitmap ingest

module fail_ingest (
    input  logic         clk,
    input  logic         rst,

    input  logic         fail_valid,
    input  logic [255:0] fail_data,
    input  logic         fail_first,
    input  logic         fail_last,
    input  logic [1:0]   fail_plane,
    input  logic [7:0]   fail_layer,
    input  logic [1:0]   fail_string,
    input  logic [1:0]   fail_page_type,
    input  logic [7:0]   fail_step,

    input  logic [4:0]   sector_beats,
    input  logic [12:0]  sector_threshold,

    output logic         page_count_valid,
    output logic [17:0]  page_count_value,
    output logic [1:0]   page_count_plane,
    output logic [7:0]   page_count_layer,
    output logic [1:0]   page_count_string,
    output logic [1:0]   page_count_page_type,
    output logic [7:0]   page_count_step,

    output logic         update_valid,
    output logic [7:0]   update_step,
    output logic [1:0]   update_plane,
    output logic [7:0]   update_layer,
    output logic [1:0]   update_string,
    output logic [15:0]  update_count,
    output logic [31:0]  update_flags,

    output logic         page_start,
    output logic         page_error,
    output logic         dropped_beat
);

    // Tags travel as {plane, layer, string, page type, step}
    logic         in_valid;
    logic [255:0] in_data;
    logic         in_first;
    logic         in_last;
    logic [21:0]  in_tag;

    logic         page_open;
    logic [4:0]   page_beats;
    logic [3:0]   sector_offset;
    logic [4:0]   sector_index;
    logic         page_overrun;
    logic         error_pending;

    logic         beat_first;
    logic         beat_taken;
    logic         beat_dropped;
    logic         beat_ends_page;
    logic         page_abandoned;
    logic [4:0]   beat_sector;
    logic [3:0]   beat_offset;
    logic         beat_overrun;
    logic         beat_opens_sector;
    logic         beat_closes_sector;
    logic         length_wrong;
    logic [1:0]   error_total;

    logic         tree_valid;
    logic         tree_first;
    logic         tree_last;
    logic         tree_opens_sector;
    logic [4:0]   tree_sector;
    logic [21:0]  tree_tag;
    logic         count_valid;
    logic         count_first;
    logic         count_last;
    logic         count_opens_sector;
    logic [4:0]   count_sector;
    logic [21:0]  count_tag;
    logic [8:0]   beat_count;

    logic         sum_valid;
    logic         sum_first;
    logic         sum_last;
    logic [4:0]   sum_sector;
    logic [17:0]  page_sum;
    logic [13:0]  sector_sum;
    logic [21:0]  page_tag;
    logic [12:0]  flag_threshold;
    logic [18:0]  page_total;
    logic         sector_over;

    logic         transit_valid;
    logic [17:0]  transit_count;
    logic [21:0]  transit_tag;
    logic [31:0]  page_flags;

    // Register the fail pins
    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= fail_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= fail_data;
        in_first <= fail_first;
        in_last <= fail_last;
        in_tag <= {fail_plane, fail_layer, fail_string, fail_page_type, fail_step};
    end

    // Classify the beat
    assign beat_first = in_valid && in_first;
    assign beat_taken = in_valid && (in_first || page_open);
    assign beat_dropped = in_valid && !in_first && !page_open;
    assign beat_ends_page = beat_taken && in_last;
    assign page_abandoned = beat_first && page_open;

    // Locate the beat in its page
    // A first beat never closes its sector because sector_beats is at least 4.
    assign beat_sector = beat_first ? 5'd0 : sector_index;
    assign beat_offset = beat_first ? 4'd0 : sector_offset;
    assign beat_overrun = !beat_first && page_overrun;
    assign beat_opens_sector = beat_offset == 4'd0 && !beat_overrun;
    assign beat_closes_sector = !beat_first && {1'b0, sector_offset} == page_beats - 5'd1;
    assign length_wrong = !(beat_sector == 5'd31 && beat_closes_sector && !beat_overrun);

    // Track the open page
    always_ff @(posedge clk) begin
        if (rst) begin
            page_open <= 1'b0;
        end else if (beat_taken) begin
            page_open <= !in_last;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_first) begin
            page_beats <= sector_beats;
        end
    end

    // Beats past sector 31 stay in sector 31
    always_ff @(posedge clk) begin
        if (beat_taken) begin
            sector_offset <= beat_closes_sector ? 4'd0 : beat_offset + 4'd1;
            sector_index <= beat_sector + 5'(beat_closes_sector && beat_sector != 5'd31);
            page_overrun <= beat_overrun || (beat_closes_sector && beat_sector == 5'd31);
        end
    end

    // Report page events
    // A first beat that abandons a page and is itself a one-beat page gives
    // two errors in one cycle, so the second is held for a later cycle. Two
    // errors need an open page and leave it closed, and a page only opens in
    // a cycle without an error, so one held error is enough.
    assign error_total = 2'(page_abandoned) + 2'(beat_ends_page && length_wrong) + 2'(error_pending);

    always_ff @(posedge clk) begin
        if (rst) begin
            page_start <= 1'b0;
            dropped_beat <= 1'b0;
            page_error <= 1'b0;
            error_pending <= 1'b0;
        end else begin
            page_start <= beat_first;
            dropped_beat <= beat_dropped;
            page_error <= error_total != 2'd0;
            error_pending <= error_total[1];
        end
    end

    // Count the fail bits of the beat
    popcount_tree u_tree (
        .clk   (clk),
        .data  (in_data),
        .count (beat_count)
    );

    // Carry the beat alongside the tree
    always_ff @(posedge clk) begin
        if (rst) begin
            tree_valid <= 1'b0;
            count_valid <= 1'b0;
        end else begin
            tree_valid <= beat_taken;
            count_valid <= tree_valid;
        end
    end

    always_ff @(posedge clk) begin
        tree_first <= beat_first;
        tree_last <= in_last;
        tree_opens_sector <= beat_opens_sector;
        tree_sector <= beat_sector;
        tree_tag <= in_tag;
        count_first <= tree_first;
        count_last <= tree_last;
        count_opens_sector <= tree_opens_sector;
        count_sector <= tree_sector;
        count_tag <= tree_tag;
    end

    // Accumulate the page and sector counts
    assign page_total = {1'b0, page_sum} + 19'(beat_count);

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= count_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_first <= count_first;
        sum_last <= count_last;
        sum_sector <= count_sector;
    end

    always_ff @(posedge clk) begin
        if (count_valid) begin
            if (count_first) begin
                page_sum <= 18'(beat_count);
            end else if (page_total[18]) begin
                page_sum <= '1;
            end else begin
                page_sum <= page_total[17:0];
            end
        end
    end

    // Sector 31 of an overlong page can wrap the sum. It can only wrap after
    // passing 16127, which is above every threshold, so its flag is set by then.
    always_ff @(posedge clk) begin
        if (count_valid) begin
            if (count_opens_sector) begin
                sector_sum <= 14'(beat_count);
            end else begin
                sector_sum <= sector_sum + 14'(beat_count);
            end
        end
    end

    // Sample the page tag and threshold where they are used
    always_ff @(posedge clk) begin
        if (count_valid && count_first) begin
            page_tag <= count_tag;
            flag_threshold <= sector_threshold;
        end
    end

    // Set the sector flags
    // The running sum only grows, so comparing after every beat of the
    // sector gives the flag of its final count.
    assign sector_over = sector_sum > {1'b0, flag_threshold};

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            if (sum_first) begin
                page_flags <= 32'(sector_over) << sum_sector;
            end else begin
                page_flags <= page_flags | (32'(sector_over) << sum_sector);
            end
        end
    end

    // Hold the ended page in transit
    always_ff @(posedge clk) begin
        if (rst) begin
            transit_valid <= 1'b0;
        end else begin
            transit_valid <= sum_valid && sum_last;
        end
    end

    always_ff @(posedge clk) begin
        if (sum_valid && sum_last) begin
            transit_count <= page_sum;
            transit_tag <= page_tag;
        end
    end

    // Offer the update to the queue
    assign update_valid = transit_valid;
    assign update_plane = transit_tag[21:20];
    assign update_layer = transit_tag[19:12];
    assign update_string = transit_tag[11:10];
    assign update_step = transit_tag[7:0];
    assign update_count = transit_count[17:16] != 2'd0 ? 16'hFFFF : transit_count[15:0];
    assign update_flags = page_flags;

    // Register the page count pins
    always_ff @(posedge clk) begin
        if (rst) begin
            page_count_valid <= 1'b0;
        end else begin
            page_count_valid <= transit_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (transit_valid) begin
            page_count_value <= transit_count;
            page_count_plane <= transit_tag[21:20];
            page_count_layer <= transit_tag[19:12];
            page_count_string <= transit_tag[11:10];
            page_count_page_type <= transit_tag[9:8];
            page_count_step <= transit_tag[7:0];
        end
    end

endmodule
