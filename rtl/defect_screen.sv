// Defect screening engine

module defect_screen #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         axi_aclk,
    input  logic         rst_n,
    input  logic         axi_aresetn,

    input  logic         fail_valid,
    input  logic [255:0] fail_data,
    input  logic         fail_first,
    input  logic         fail_last,
    input  logic [1:0]   fail_plane,
    input  logic [7:0]   fail_layer,
    input  logic [1:0]   fail_string,
    input  logic [1:0]   fail_page_type,
    input  logic [7:0]   fail_step,

    input  logic         sweep_valid,
    input  logic [7:0]   sweep_step,
    input  logic         sweep_last,
    input  logic [15:0]  sweep_block,

    output logic         page_count_valid,
    output logic [17:0]  page_count_value,
    output logic [1:0]   page_count_plane,
    output logic [7:0]   page_count_layer,
    output logic [1:0]   page_count_string,
    output logic [1:0]   page_count_page_type,
    output logic [7:0]   page_count_step,

    output logic         rec_valid,
    output logic [63:0]  rec_data,
    input  logic         rec_ready,

    input  logic [15:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [15:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int PLANES = 4;
    localparam int PLANES_PER_LANE = PLANES / LANES;
    localparam int SOURCES = LANES + 1;

    // Resets
    logic rst;
    logic axi_rst;

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst      (rst)
    );

    reset_sync u_axi_reset (
        .clk      (axi_aclk),
        .rst_n_in (axi_aresetn),
        .rst      (axi_rst)
    );

    // Chains are stitched during layout
    assign scan_out = '0;

    // Configuration from the AXI domain
    logic [4:0]  sector_beats;
    logic [12:0] sector_threshold;
    logic [15:0] layer_threshold;
    logic [2:0]  cross_strings;
    logic [7:0]  pillar_threshold;
    logic [3:0]  remap_kinds;
    logic [3:0]  remap_partners;

    // Ingest
    logic        update_valid;
    logic [7:0]  update_step;
    logic [1:0]  update_plane;
    logic [7:0]  update_layer;
    logic [1:0]  update_string;
    logic [15:0] update_count;
    logic [31:0] update_flags;
    logic        page_start;
    logic        page_error;
    logic        dropped_beat;

    fail_ingest u_ingest (
        .clk                  (clk),
        .rst                  (rst),
        .fail_valid           (fail_valid),
        .fail_data            (fail_data),
        .fail_first           (fail_first),
        .fail_last            (fail_last),
        .fail_plane           (fail_plane),
        .fail_layer           (fail_layer),
        .fail_string          (fail_string),
        .fail_page_type       (fail_page_type),
        .fail_step            (fail_step),
        .sector_beats         (sector_beats),
        .sector_threshold     (sector_threshold),
        .page_count_valid     (page_count_valid),
        .page_count_value     (page_count_value),
        .page_count_plane     (page_count_plane),
        .page_count_layer     (page_count_layer),
        .page_count_string    (page_count_string),
        .page_count_page_type (page_count_page_type),
        .page_count_step      (page_count_step),
        .update_valid         (update_valid),
        .update_step          (update_step),
        .update_plane         (update_plane),
        .update_layer         (update_layer),
        .update_string        (update_string),
        .update_count         (update_count),
        .update_flags         (update_flags),
        .page_start           (page_start),
        .page_error           (page_error),
        .dropped_beat         (dropped_beat)
    );

    // Update queue
    logic        head_valid;
    logic [7:0]  head_step;
    logic [1:0]  head_plane;
    logic [7:0]  head_layer;
    logic [1:0]  head_string;
    logic [15:0] head_count;
    logic [31:0] head_flags;
    logic [PLANES-1:0] head_pop;
    logic [PLANES-1:0] open_take;
    logic        step_closing;
    logic        ending_valid;
    logic        open_valid;
    logic [7:0]  open_step;
    logic        closing_valid;
    logic [7:0]  closing_step;
    logic [PLANES-1:0] plane_pending;
    logic        page_logged;
    logic        update_overflow;
    logic [7:0]  scan_step;

    update_queue u_update_queue (
        .clk             (clk),
        .rst             (rst),
        .in_valid        (update_valid),
        .in_step         (update_step),
        .in_plane        (update_plane),
        .in_layer        (update_layer),
        .in_string       (update_string),
        .in_count        (update_count),
        .in_flags        (update_flags),
        .head_valid      (head_valid),
        .head_step       (head_step),
        .head_plane      (head_plane),
        .head_layer      (head_layer),
        .head_string     (head_string),
        .head_count      (head_count),
        .head_flags      (head_flags),
        .head_pop        (|head_pop),
        .open_take       (|open_take),
        .step_closing    (step_closing),
        .ending_step     (scan_step),
        .ending_valid    (ending_valid),
        .open_valid      (open_valid),
        .open_step       (open_step),
        .closing_valid   (closing_valid),
        .closing_step    (closing_step),
        .plane_pending   (plane_pending),
        .page_logged     (page_logged),
        .update_overflow (update_overflow)
    );

    // Sweep control
    logic [PLANES-1:0] slice_busy;
    logic [PLANES-1:0] scan_start;
    logic [PLANES-1:0] scan_done;
    logic [PLANES-1:0] scan_flagged;
    logic [PLANES-1:0] summary_sent;
    logic [15:0] scan_layer_threshold;
    logic [2:0]  scan_cross_strings;
    logic [7:0]  scan_pillar_threshold;
    logic [3:0]  scan_remap_kinds;
    logic        scan_last;
    logic [9:0]  step_cycles;
    logic        solver_scan_valid;
    logic [15:0] solver_scan_block;
    logic [3:0]  solver_scan_planes;
    logic        solver_scan_ready;
    logic        step_overrun;
    logic        sweep_busy;

    sweep_control u_sweep_control (
        .clk                   (clk),
        .rst                   (rst),
        .sweep_valid           (sweep_valid),
        .sweep_step            (sweep_step),
        .sweep_last            (sweep_last),
        .sweep_block           (sweep_block),
        .page_start            (page_start),
        .layer_threshold       (layer_threshold),
        .cross_strings         (cross_strings),
        .pillar_threshold      (pillar_threshold),
        .remap_kinds           (remap_kinds),
        .plane_pending         (plane_pending),
        .slice_busy            (slice_busy),
        .scan_done             (scan_done),
        .scan_flagged          (scan_flagged),
        .summary_sent          (summary_sent),
        .step_closing          (step_closing),
        .scan_start            (scan_start),
        .scan_layer_threshold  (scan_layer_threshold),
        .scan_cross_strings    (scan_cross_strings),
        .scan_pillar_threshold (scan_pillar_threshold),
        .scan_remap_kinds      (scan_remap_kinds),
        .scan_step             (scan_step),
        .scan_last             (scan_last),
        .step_cycles           (step_cycles),
        .solver_req_valid      (solver_scan_valid),
        .solver_req_block      (solver_scan_block),
        .solver_req_planes     (solver_scan_planes),
        .solver_req_ready      (solver_scan_ready),
        .step_overrun          (step_overrun),
        .busy                  (sweep_busy)
    );

    // Scan interface between lanes and slices, indexed by plane
    logic [PLANES-1:0]     scan_active;
    logic [PLANES-1:0]     scan_read;
    logic [9*PLANES-1:0]   scan_pointer;
    logic [PLANES-1:0]     scan_grant;
    logic [PLANES-1:0]     scan_data_valid;
    logic [64*PLANES-1:0]  scan_counts;
    logic [128*PLANES-1:0] scan_flags;

    // Window reads of the log
    logic [PLANES-1:0]  log_rd_req;
    logic [1:0]         log_rd_kind;
    logic [7:0]         log_rd_layer;
    logic [1:0]         log_rd_index;
    logic [PLANES-1:0]  log_rd_grant;
    logic [PLANES-1:0]  log_rd_done;
    logic [32*PLANES-1:0] log_rd_data;

    // Log slices
    for (genvar plane = 0; plane < PLANES; plane++) begin : g_slice
        log_slice #(
            .PLANE (plane)
        ) u_slice (
            .clk             (clk),
            .rst             (rst),
            .scan_en         (scan_en),
            .head_valid      (head_valid),
            .head_step       (head_step),
            .head_plane      (head_plane),
            .head_layer      (head_layer),
            .head_string     (head_string),
            .head_count      (head_count),
            .head_flags      (head_flags),
            .head_pop        (head_pop[plane]),
            .step_closing    (step_closing),
            .ending_valid    (ending_valid),
            .ending_step     (scan_step),
            .closing_valid   (closing_valid),
            .closing_step    (closing_step),
            .open_valid      (open_valid),
            .open_step       (open_step),
            .open_take       (open_take[plane]),
            .busy            (slice_busy[plane]),
            .scan_active     (scan_active[plane]),
            .scan_pointer    (scan_pointer[9*plane +: 9]),
            .scan_read       (scan_read[plane]),
            .scan_grant      (scan_grant[plane]),
            .scan_data_valid (scan_data_valid[plane]),
            .scan_counts     (scan_counts[64*plane +: 64]),
            .scan_flags      (scan_flags[128*plane +: 128]),
            .rd_req          (log_rd_req[plane]),
            .rd_kind         (log_rd_kind),
            .rd_layer        (log_rd_layer),
            .rd_index        (log_rd_index),
            .rd_grant        (log_rd_grant[plane]),
            .rd_done         (log_rd_done[plane]),
            .rd_data         (log_rd_data[32*plane +: 32])
        );
    end

    // Classifier lanes and the record sources
    logic [SOURCES-1:0]    src_valid;
    logic [64*SOURCES-1:0] src_data;
    logic [SOURCES-1:0]    src_ready;
    logic [3:0]            lane_dropped;
    logic [15:0]           lane_dropped_count;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int FIRST = lane * PLANES_PER_LANE;
        logic [8:0] pointer;

        classifier_lane #(
            .PLANES_PER_LANE (PLANES_PER_LANE),
            .FIRST_PLANE     (FIRST)
        ) u_lane (
            .clk                   (clk),
            .rst                   (rst),
            .scan_en               (scan_en),
            .scan_start            (scan_start[FIRST +: PLANES_PER_LANE]),
            .slice_busy            (slice_busy[FIRST +: PLANES_PER_LANE]),
            .layer_threshold       (scan_layer_threshold),
            .cross_strings         (scan_cross_strings),
            .pillar_threshold      (scan_pillar_threshold),
            .remap_kinds           (scan_remap_kinds),
            .scan_step             (scan_step),
            .scan_last             (scan_last),
            .step_cycles           (step_cycles),
            .scan_active           (scan_active[FIRST +: PLANES_PER_LANE]),
            .scan_pointer          (pointer),
            .scan_read             (scan_read[FIRST +: PLANES_PER_LANE]),
            .scan_grant            (scan_grant[FIRST +: PLANES_PER_LANE]),
            .scan_data_valid       (scan_data_valid[FIRST +: PLANES_PER_LANE]),
            .scan_counts           (scan_counts[64*FIRST +: 64*PLANES_PER_LANE]),
            .scan_flags            (scan_flags[128*FIRST +: 128*PLANES_PER_LANE]),
            .scan_done             (scan_done[FIRST +: PLANES_PER_LANE]),
            .scan_flagged          (scan_flagged[FIRST +: PLANES_PER_LANE]),
            .summary_sent          (summary_sent[FIRST +: PLANES_PER_LANE]),
            .rec_valid             (src_valid[lane]),
            .rec_data              (src_data[64*lane +: 64]),
            .rec_ready             (src_ready[lane]),
            .records_dropped       (lane_dropped[lane]),
            .records_dropped_count (lane_dropped_count[4*lane +: 4])
        );

        // Share the pointer among the lane's planes
        for (genvar local_plane = 0; local_plane < PLANES_PER_LANE; local_plane++) begin : g_pointer
            assign scan_pointer[9*(FIRST+local_plane) +: 9] = pointer;
        end
    end

    // Unused drop counters with two lanes
    for (genvar lane = LANES; lane < 4; lane++) begin : g_no_lane
        assign lane_dropped[lane] = 1'b0;
        assign lane_dropped_count[4*lane +: 4] = 4'd0;
    end

    // Spare solver
    logic         axi_req_valid;
    logic [15:0]  axi_req_block;
    logic [3:0]   axi_req_planes;
    logic         axi_req_ready;
    logic [511:0] spare_free;
    logic         remap_rd_req;
    logic [6:0]   remap_rd_row;
    logic         remap_rd_half;
    logic         remap_rd_grant;
    logic         remap_rd_done;
    logic [31:0]  remap_rd_data;
    logic         solver_queue_not_empty;
    logic         solver_alloc;
    logic         solver_no_spare;
    logic         solver_active;

    spare_solver u_solver (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .scan_req_valid  (solver_scan_valid),
        .scan_req_block  (solver_scan_block),
        .scan_req_planes (solver_scan_planes),
        .scan_req_ready  (solver_scan_ready),
        .axi_req_valid   (axi_req_valid),
        .axi_req_block   (axi_req_block),
        .axi_req_planes  (axi_req_planes),
        .axi_req_ready   (axi_req_ready),
        .remap_partners  (remap_partners),
        .rec_valid       (src_valid[LANES]),
        .rec_data        (src_data[64*LANES +: 64]),
        .rec_ready       (src_ready[LANES]),
        .spare_free      (spare_free),
        .rd_req          (remap_rd_req),
        .rd_row          (remap_rd_row),
        .rd_half         (remap_rd_half),
        .rd_grant        (remap_rd_grant),
        .rd_done         (remap_rd_done),
        .rd_data         (remap_rd_data),
        .queue_not_empty (solver_queue_not_empty),
        .alloc           (solver_alloc),
        .no_spare        (solver_no_spare),
        .active          (solver_active)
    );

    // Record link
    record_link #(
        .SOURCES (SOURCES)
    ) u_link (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .src_valid (src_valid),
        .src_data  (src_data),
        .src_ready (src_ready),
        .rec_valid (rec_valid),
        .rec_data  (rec_data),
        .rec_ready (rec_ready)
    );

    // Core side of the AXI access channel and the status counters
    logic         acc_req;
    logic         acc_write;
    logic [15:0]  acc_addr;
    logic [19:0]  acc_wdata;
    logic         acc_ack;
    logic [31:0]  acc_rdata;
    logic         acc_busy;
    logic [15:0]  count_pages_logged;
    logic [15:0]  count_page_errors;
    logic [15:0]  count_dropped_beats;
    logic [15:0]  count_update_overflows;
    logic [15:0]  count_records_dropped;
    logic [15:0]  count_step_overruns;
    logic [15:0]  count_solver_allocations;
    logic [15:0]  count_solver_no_spare;
    logic [15:0]  count_solver_active_cycles;

    core_access u_core_access (
        .clk                        (clk),
        .rst                        (rst),
        .axi_rst                    (axi_rst),
        .acc_req                    (acc_req),
        .acc_write                  (acc_write),
        .acc_addr                   (acc_addr),
        .acc_wdata                  (acc_wdata),
        .acc_ack                    (acc_ack),
        .acc_rdata                  (acc_rdata),
        .acc_busy                   (acc_busy),
        .log_rd_req                 (log_rd_req),
        .log_rd_kind                (log_rd_kind),
        .log_rd_layer               (log_rd_layer),
        .log_rd_index               (log_rd_index),
        .log_rd_grant               (log_rd_grant),
        .log_rd_done                (log_rd_done),
        .log_rd_data                (log_rd_data),
        .remap_rd_req               (remap_rd_req),
        .remap_rd_row               (remap_rd_row),
        .remap_rd_half              (remap_rd_half),
        .remap_rd_grant             (remap_rd_grant),
        .remap_rd_done              (remap_rd_done),
        .remap_rd_data              (remap_rd_data),
        .axi_req_valid              (axi_req_valid),
        .axi_req_block              (axi_req_block),
        .axi_req_planes             (axi_req_planes),
        .axi_req_ready              (axi_req_ready),
        .page_logged                (page_logged),
        .page_error                 (page_error),
        .dropped_beat               (dropped_beat),
        .update_overflow            (update_overflow),
        .records_dropped            (lane_dropped),
        .records_dropped_count      (lane_dropped_count),
        .step_overrun               (step_overrun),
        .solver_alloc               (solver_alloc),
        .solver_no_spare            (solver_no_spare),
        .solver_active              (solver_active),
        .count_pages_logged         (count_pages_logged),
        .count_page_errors          (count_page_errors),
        .count_dropped_beats        (count_dropped_beats),
        .count_update_overflows     (count_update_overflows),
        .count_records_dropped      (count_records_dropped),
        .count_step_overruns        (count_step_overruns),
        .count_solver_allocations   (count_solver_allocations),
        .count_solver_no_spare      (count_solver_no_spare),
        .count_solver_active_cycles (count_solver_active_cycles)
    );

    // AXI registers
    axi_registers #(
        .LANES (LANES)
    ) u_axi_registers (
        .axi_clk                    (axi_aclk),
        .axi_rst                    (axi_rst),
        .s_axi_awaddr               (s_axi_awaddr),
        .s_axi_awvalid              (s_axi_awvalid),
        .s_axi_awready              (s_axi_awready),
        .s_axi_wdata                (s_axi_wdata),
        .s_axi_wstrb                (s_axi_wstrb),
        .s_axi_wvalid               (s_axi_wvalid),
        .s_axi_wready               (s_axi_wready),
        .s_axi_bresp                (s_axi_bresp),
        .s_axi_bvalid               (s_axi_bvalid),
        .s_axi_bready               (s_axi_bready),
        .s_axi_araddr               (s_axi_araddr),
        .s_axi_arvalid              (s_axi_arvalid),
        .s_axi_arready              (s_axi_arready),
        .s_axi_rdata                (s_axi_rdata),
        .s_axi_rresp                (s_axi_rresp),
        .s_axi_rvalid               (s_axi_rvalid),
        .s_axi_rready               (s_axi_rready),
        .sector_beats               (sector_beats),
        .sector_threshold           (sector_threshold),
        .layer_threshold            (layer_threshold),
        .cross_strings              (cross_strings),
        .pillar_threshold           (pillar_threshold),
        .remap_kinds                (remap_kinds),
        .remap_partners             (remap_partners),
        .core_rst                   (rst),
        .scan_busy                  (sweep_busy),
        .solver_queue_not_empty     (solver_queue_not_empty),
        .count_pages_logged         (count_pages_logged),
        .count_page_errors          (count_page_errors),
        .count_dropped_beats        (count_dropped_beats),
        .count_update_overflows     (count_update_overflows),
        .count_records_dropped      (count_records_dropped),
        .count_step_overruns        (count_step_overruns),
        .count_solver_allocations   (count_solver_allocations),
        .count_solver_no_spare      (count_solver_no_spare),
        .count_solver_active_cycles (count_solver_active_cycles),
        .spare_free                 (spare_free),
        .acc_req                    (acc_req),
        .acc_write                  (acc_write),
        .acc_addr                   (acc_addr),
        .acc_wdata                  (acc_wdata),
        .acc_ack                    (acc_ack),
        .acc_rdata                  (acc_rdata),
        .acc_busy                   (acc_busy)
    );

endmodule
