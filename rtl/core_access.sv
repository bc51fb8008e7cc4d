// Core side of the AXI access channel

module core_access (
    input  logic         clk,
    input  logic         rst,
    input  logic         axi_rst,

    input  logic         acc_req,
    input  logic         acc_write,
    input  logic [15:0]  acc_addr,
    input  logic [19:0]  acc_wdata,
    output logic         acc_ack,
    output logic [31:0]  acc_rdata,
    output logic         acc_busy,

    output logic [3:0]   log_rd_req,
    output logic [1:0]   log_rd_kind,
    output logic [7:0]   log_rd_layer,
    output logic [1:0]   log_rd_index,
    input  logic [3:0]   log_rd_grant,
    input  logic [3:0]   log_rd_done,
    input  logic [127:0] log_rd_data,

    output logic         remap_rd_req,
    output logic [6:0]   remap_rd_row,
    output logic         remap_rd_half,
    input  logic         remap_rd_grant,
    input  logic         remap_rd_done,
    input  logic [31:0]  remap_rd_data,

    output logic         axi_req_valid,
    output logic [15:0]  axi_req_block,
    output logic [3:0]   axi_req_planes,
    input  logic         axi_req_ready,

    input  logic         page_logged,
    input  logic         page_error,
    input  logic         dropped_beat,
    input  logic         update_overflow,
    input  logic [3:0]   records_dropped,
    input  logic [15:0]  records_dropped_count,
    input  logic         step_overrun,
    input  logic         solver_alloc,
    input  logic         solver_no_spare,
    input  logic         solver_active,

    output logic [15:0]  count_pages_logged,
    output logic [15:0]  count_page_errors,
    output logic [15:0]  count_dropped_beats,
    output logic [15:0]  count_update_overflows,
    output logic [15:0]  count_records_dropped,
    output logic [15:0]  count_step_overruns,
    output logic [15:0]  count_solver_allocations,
    output logic [15:0]  count_solver_no_spare,
    output logic [15:0]  count_solver_active_cycles
);

    logic         live;
    logic         idle;
    logic         in_flight;
    logic         remap_window;
    logic [1:0]   log_plane;
    logic         grant;
    logic         done;
    logic [31:0]  done_data;

    logic [7:0]   event_pulse;
    logic [15:0]  event_count [8];
    logic [5:0]   dropped_sum;
    logic [16:0]  dropped_total;

    // An access is withdrawn when its request falls or the AXI side is in reset
    assign live = acc_req && !axi_rst;
    assign idle = (log_rd_req == 4'd0) && !remap_rd_req && !axi_req_valid && !in_flight && !acc_ack;
    assign acc_busy = (log_rd_req != 4'd0) || remap_rd_req || axi_req_valid || in_flight;

    // Decode the window of the held address
    assign remap_window = acc_addr[15] && acc_addr[13];

    always_comb begin
        if (acc_addr[15]) begin
            log_plane = acc_addr[11:10];
            log_rd_kind = 2'd2;
            log_rd_layer = acc_addr[9:2];
            log_rd_index = 2'd0;
        end else if (acc_addr[14]) begin
            log_plane = acc_addr[13:12];
            log_rd_kind = 2'd1;
            log_rd_layer = acc_addr[11:4];
            log_rd_index = acc_addr[3:2];
        end else begin
            log_plane = acc_addr[12:11];
            log_rd_kind = 2'd0;
            log_rd_layer = acc_addr[10:3];
            log_rd_index = {1'b0, acc_addr[2]};
        end
    end

    assign remap_rd_row = acc_addr[9:3];
    assign remap_rd_half = acc_addr[2];

    // Remap requests come straight from the held write data
    assign axi_req_block = acc_wdata[15:0];
    assign axi_req_planes = acc_wdata[19:16];

    // Collect the grant and the returned word of whichever target served the read
    assign grant = (log_rd_grant != 4'd0) || remap_rd_grant;
    assign done = (log_rd_done != 4'd0) || remap_rd_done;

    always_comb begin
        done_data = remap_rd_done ? remap_rd_data : 32'd0;
        for (int plane = 0; plane < 4; plane++) begin
            if (log_rd_done[plane]) begin
                done_data = done_data | log_rd_data[32*plane +: 32];
            end
        end
    end

    // Four-phase handshake
    always_ff @(posedge clk) begin
        if (rst) begin
            log_rd_req <= 4'd0;
            remap_rd_req <= 1'b0;
            axi_req_valid <= 1'b0;
            in_flight <= 1'b0;
            acc_ack <= 1'b0;
        end else begin
            // Start the access on its target
            if (idle && live) begin
                if (acc_write) begin
                    axi_req_valid <= 1'b1;
                end else if (remap_window) begin
                    remap_rd_req <= 1'b1;
                end else begin
                    log_rd_req <= 4'd1 << log_plane;
                end
            end

            // Withdraw a request that has not been granted
            if (grant || !live) begin
                log_rd_req <= 4'd0;
                remap_rd_req <= 1'b0;
            end
            if (grant) begin
                in_flight <= 1'b1;
            end

            // Acknowledge a finished access, or drop it if it was withdrawn meanwhile
            if (done) begin
                in_flight <= 1'b0;
                acc_ack <= live;
            end
            if (axi_req_valid && (axi_req_ready || !live)) begin
                axi_req_valid <= 1'b0;
                acc_ack <= live;
            end

            // Release the acknowledge once the request has fallen
            if (acc_ack && !live) begin
                acc_ack <= 1'b0;
            end
        end
    end

    // Hold the read data for the AXI side
    always_ff @(posedge clk) begin
        if (done) begin
            acc_rdata <= done_data;
        end
    end

    // Status counters
    assign event_pulse = {solver_active, solver_no_spare, solver_alloc, step_overrun, update_overflow, dropped_beat, page_error, page_logged};

    always_ff @(posedge clk) begin
        for (int counter = 0; counter < 8; counter++) begin
            if (rst) begin
                event_count[counter] <= 16'd0;
            end else if (event_pulse[counter] && event_count[counter] != 16'hFFFF) begin
                event_count[counter] <= event_count[counter] + 16'd1;
            end
        end
    end

    assign count_pages_logged = event_count[0];
    assign count_page_errors = event_count[1];
    assign count_dropped_beats = event_count[2];
    assign count_update_overflows = event_count[3];
    assign count_step_overruns = event_count[4];
    assign count_solver_allocations = event_count[5];
    assign count_solver_no_spare = event_count[6];
    assign count_solver_active_cycles = event_count[7];

    // Records dropped by all lanes in this cycle
    always_comb begin
        dropped_sum = 6'd0;
        for (int lane = 0; lane < 4; lane++) begin
            if (records_dropped[lane]) begin
                dropped_sum = dropped_sum + {2'd0, records_dropped_count[4*lane +: 4]};
            end
        end
    end

    assign dropped_total = {1'b0, count_records_dropped} + {11'd0, dropped_sum};

    always_ff @(posedge clk) begin
        if (rst) begin
            count_records_dropped <= 16'd0;
        end else if (dropped_total[16]) begin
            count_records_dropped <= 16'hFFFF;
        end else begin
            count_records_dropped <= dropped_total[15:0];
        end
    end

endmodule
