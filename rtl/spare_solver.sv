// Spare block solver

module spare_solver (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         scan_req_valid,
    input  logic [15:0]  scan_req_block,
    input  logic [3:0]   scan_req_planes,
    output logic         scan_req_ready,

    input  logic         axi_req_valid,
    input  logic [15:0]  axi_req_block,
    input  logic [3:0]   axi_req_planes,
    output logic         axi_req_ready,

    input  logic [3:0]   remap_partners,

    output logic         rec_valid,
    output logic [63:0]  rec_data,
    input  logic         rec_ready,

    output logic [511:0] spare_free,

    input  logic         rd_req,
    input  logic [6:0]   rd_row,
    input  logic         rd_half,
    output logic         rd_grant,
    output logic         rd_done,
    output logic [31:0]  rd_data,

    output logic         queue_not_empty,
    output logic         alloc,
    output logic         no_spare,
    output logic         active
);

    logic [15:0]  queue_block [4];
    logic [3:0]   queue_planes [4];
    logic [2:0]   count;
    logic [2:0]   kept;
    logic         full;
    logic         scan_push;
    logic         axi_push;

    logic [15:0]  head_block;
    logic [3:0]   head_planes;
    logic [3:0]   planes;
    logic         serve;
    logic [127:0] common_free;
    logic [127:0] lower_free [8];
    logic [127:0] first_free;
    logic         found;
    logic [6:0]   index;
    logic [3:0]   gate_enable;
    logic [3:0]   gated_clk;

    logic [1:0]   grant_free;
    logic         read_issued;
    logic         read_returned;
    logic [1:0]   issued_free;
    logic         issued_half;
    logic [1:0]   returned_free;
    logic         returned_half;
    logic [63:0]  table_data;
    logic [63:0]  table_mask;
    logic [63:0]  table_rdata;
    logic [63:0]  table_word;

    // Request queue
    assign full = count[2];
    assign queue_not_empty = (count != 3'd0);
    assign scan_req_ready = !full;
    assign axi_req_ready = !full && !(count == 3'd3 && scan_req_valid);

    // Requests with an empty plane mask are taken and dropped
    assign scan_push = scan_req_valid && scan_req_ready && (scan_req_planes != 4'd0);
    assign axi_push = axi_req_valid && axi_req_ready && (axi_req_planes != 4'd0);

    // Shift toward the head on a serve so that the head is always entry 0
    assign kept = count - {2'd0, serve};

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 4; entry++) begin
            if (scan_push && kept == 3'(entry)) begin
                queue_block[entry] <= scan_req_block;
                queue_planes[entry] <= scan_req_planes;
            end else if (axi_push && kept + {2'd0, scan_push} == 3'(entry)) begin
                queue_block[entry] <= axi_req_block;
                queue_planes[entry] <= axi_req_planes;
            end else if (serve && entry < 3) begin
                queue_block[entry] <= queue_block[(entry + 1) % 4];
                queue_planes[entry] <= queue_planes[(entry + 1) % 4];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= 3'd0;
        end else begin
            count <= kept + {2'd0, scan_push} + {2'd0, axi_push};
        end
    end

    // Serve the head while the record register is empty or being taken
    assign head_block = queue_block[0];
    assign head_planes = queue_planes[0];
    assign serve = queue_not_empty && (!rec_valid || rec_ready);

    // Add the partner planes
    assign planes = ((head_planes & remap_partners) != 4'd0) ? (head_planes | remap_partners) : head_planes;

    // Spares free in every requested plane
    always_comb begin
        for (int i = 0; i < 128; i++) begin
            common_free[i] = (spare_free[i] || !planes[0])
                && (spare_free[128 + i] || !planes[1])
                && (spare_free[256 + i] || !planes[2])
                && (spare_free[384 + i] || !planes[3]);
        end
    end

    // Find the lowest common free spare with a prefix OR
    assign lower_free[0] = {common_free[126:0], 1'b0};

    for (genvar level = 0; level < 7; level++) begin : prefix
        assign lower_free[level + 1] = lower_free[level] | (lower_free[level] << (1 << level));
    end

    assign first_free = common_free & ~lower_free[7];
    assign found = (common_free != '0);

    always_comb begin
        index = 7'd0;
        for (int i = 0; i < 128; i++) begin
            if (first_free[i]) begin
                index = index | 7'(i);
            end
        end
    end

    // Free bitmaps, one gated clock per plane
    for (genvar plane = 0; plane < 4; plane++) begin : bitmap
        logic [127:0] free;

        assign gate_enable[plane] = serve && planes[plane];

        clock_gate gate (
            .clk(clk),
            .enable(gate_enable[plane]),
            .reset(rst),
            .test_enable(scan_en),
            .gated_clk(gated_clk[plane])
        );

        always_ff @(posedge gated_clk[plane]) begin
            if (rst) begin
                free <= '1;
            end else begin
                free <= free & ~first_free;
            end
        end

        assign spare_free[128*plane +: 128] = free;
    end

    // Remap or No-spare record
    always_ff @(posedge clk) begin
        if (rst) begin
            rec_valid <= 1'b0;
        end else if (serve) begin
            rec_valid <= 1'b1;
        end else if (rec_ready) begin
            rec_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (serve) begin
            rec_data <= {found ? 4'h7 : 4'h8, 12'd0, head_block, planes, 21'd0, index};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc <= 1'b0;
            no_spare <= 1'b0;
        end else begin
            alloc <= serve && found;
            no_spare <= serve && !found;
        end
    end

    assign active = alloc || no_spare;

    // Remap table, written from the record one cycle after the allocation
    for (genvar plane = 0; plane < 4; plane++) begin : field
        assign table_data[16*plane +: 16] = rec_data[47:32];
        assign table_mask[16*plane +: 16] = {16{rec_data[28 + plane]}};
    end

    regfile_128x64 table_memory (
        .clk(clk),
        .write_enable(alloc),
        .write_addr(rec_data[6:0]),
        .write_data(table_data),
        .write_mask(table_mask),
        .read_enable(rd_grant),
        .read_addr(rd_row),
        .read_data(table_rdata)
    );

    // Readout waits while a write is pending so that the row and its free bits agree
    assign rd_grant = rd_req && !alloc;

    // Take the free bits of the row's two fields at the grant, when the read is issued
    assign grant_free = {spare_free[{rd_half, 1'b1, rd_row}], spare_free[{rd_half, 1'b0, rd_row}]};

    always_ff @(posedge clk) begin
        if (rst) begin
            read_issued <= 1'b0;
            read_returned <= 1'b0;
            rd_done <= 1'b0;
        end else begin
            read_issued <= rd_grant;
            read_returned <= read_issued;
            rd_done <= read_returned;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_grant) begin
            issued_free <= grant_free;
            issued_half <= rd_half;
        end
        if (read_issued) begin
            returned_free <= issued_free;
            returned_half <= issued_half;
            table_word <= table_rdata;
        end
    end

    // Zero the fields of free spares
    always_ff @(posedge clk) begin
        if (read_returned) begin
            if (returned_half) begin
                rd_data <= {table_word[63:48] & {16{!returned_free[1]}}, table_word[47:32] & {16{!returned_free[0]}}};
            end else begin
                rd_data <= {table_word[31:16] & {16{!returned_free[1]}}, table_word[15:0] & {16{!returned_free[0]}}};
            end
        end
    end

endmodule
