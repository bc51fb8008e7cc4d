// AXI4-Lite registers

module axi_registers #(
    parameter int LANES = 4
) (
    input  logic         axi_clk,
    input  logic         axi_rst,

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

    output logic [4:0]   sector_beats,
    output logic [12:0]  sector_threshold,
    output logic [15:0]  layer_threshold,
    output logic [2:0]   cross_strings,
    output logic [7:0]   pillar_threshold,
    output logic [3:0]   remap_kinds,
    output logic [3:0]   remap_partners,

    input  logic         core_rst,
    input  logic         scan_busy,
    input  logic         solver_queue_not_empty,
    input  logic [15:0]  count_pages_logged,
    input  logic [15:0]  count_page_errors,
    input  logic [15:0]  count_dropped_beats,
    input  logic [15:0]  count_update_overflows,
    input  logic [15:0]  count_records_dropped,
    input  logic [15:0]  count_step_overruns,
    input  logic [15:0]  count_solver_allocations,
    input  logic [15:0]  count_solver_no_spare,
    input  logic [15:0]  count_solver_active_cycles,
    input  logic [511:0] spare_free,

    output logic         acc_req,
    output logic         acc_write,
    output logic [15:0]  acc_addr,
    output logic [19:0]  acc_wdata,
    input  logic         acc_ack,
    input  logic [31:0]  acc_rdata,
    input  logic         acc_busy
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    typedef enum logic [2:0] {
        IDLE,
        WRITE,
        READ,
        CORE,
        WRITE_RESPONSE,
        READ_RESPONSE
    } state_t;

    state_t       state;
    logic         start_write;
    logic         start_read;
    logic         write_taken;
    logic         read_taken;
    logic [31:0]  wdata;
    logic [3:0]   wstrb;
    logic [31:0]  byte_mask;

    logic [5:0]   word;
    logic         low_page;
    logic         core_window;
    logic         request_register;
    logic         config_register;
    logic         listed;
    logic [31:0]  register_value;
    logic [31:0]  written_value;
    logic [4:0]   clamped_beats;

    // Decode the held address
    assign word = acc_addr[7:2];
    assign low_page = (acc_addr[15:8] == 8'h00);
    assign core_window = (acc_addr[15:13] == 3'b001)
        || (acc_addr[15:14] == 2'b01)
        || (acc_addr[15:12] == 4'b1000)
        || (acc_addr[15:10] == 6'b101000);
    assign request_register = low_page && (word == 6'd9);
    assign config_register = low_page && (word >= 6'd2) && (word <= 6'd8);
    assign listed = core_window
        || (low_page && ((word == 6'd0)
            || ((word >= 6'd2) && (word <= 6'd9))
            || ((word >= 6'd16) && (word <= 6'd25))
            || ((word >= 6'd32) && (word <= 6'd47))));

    // Read data of the local and core registers
    always_comb begin
        register_value = 32'd0;
        case (word)
            6'd0: register_value = 32'h4453_0000 + 32'(LANES);
            6'd2: register_value[4:0] = sector_beats;
            6'd3: register_value[12:0] = sector_threshold;
            6'd4: register_value[15:0] = layer_threshold;
            6'd5: register_value[2:0] = cross_strings;
            6'd6: register_value[7:0] = pillar_threshold;
            6'd7: register_value[3:0] = remap_kinds;
            6'd8: register_value[3:0] = remap_partners;
            6'd16: register_value[2:0] = {solver_queue_not_empty, scan_busy, core_rst};
            6'd17: register_value[15:0] = count_pages_logged;
            6'd18: register_value[15:0] = count_page_errors;
            6'd19: register_value[15:0] = count_dropped_beats;
            6'd20: register_value[15:0] = count_update_overflows;
            6'd21: register_value[15:0] = count_records_dropped;
            6'd22: register_value[15:0] = count_step_overruns;
            6'd23: register_value[15:0] = count_solver_allocations;
            6'd24: register_value[15:0] = count_solver_no_spare;
            6'd25: register_value[15:0] = count_solver_active_cycles;
            default: begin
                if (word[5:4] == 2'b10) begin
                    register_value = spare_free[32*word[3:0] +: 32];
                end
            end
        endcase
    end

    // Merge the written bytes into the register value
    assign byte_mask = {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};
    assign written_value = (register_value & ~byte_mask) | wdata;

    // Clamp SECTOR_BEATS to 4..16 on the whole written word, so that a write of 0x100 stores 16
    always_comb begin
        if (written_value < 32'd4) begin
            clamped_beats = 5'd4;
        end else if (written_value > 32'd16) begin
            clamped_beats = 5'd16;
        end else begin
            clamped_beats = written_value[4:0];
        end
    end

    // Start nothing while the core still holds an access
    assign start_write = (state == IDLE) && !acc_ack && !acc_busy && s_axi_awvalid && s_axi_wvalid;
    assign start_read = (state == IDLE) && !acc_ack && !acc_busy && s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid);

    // Go on only with a transfer at the ready edge
    // A master that enters reset drops its valids while the slave's ready is
    // high, and such an access returns to idle without effect.
    assign write_taken = (state == WRITE) && s_axi_awvalid && s_axi_wvalid;
    assign read_taken = (state == READ) && s_axi_arvalid;

    // Access sequence
    always_ff @(posedge axi_clk) begin
        if (axi_rst) begin
            state <= IDLE;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            acc_req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start_write) begin
                        state <= WRITE;
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                    end else if (start_read) begin
                        state <= READ;
                        s_axi_arready <= 1'b1;
                    end
                end
                WRITE: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready <= 1'b0;
                    if (!write_taken) begin
                        state <= IDLE;
                    end else if (request_register && !core_rst) begin
                        state <= CORE;
                        acc_req <= 1'b1;
                    end else begin
                        state <= WRITE_RESPONSE;
                        s_axi_bvalid <= 1'b1;
                    end
                end
                READ: begin
                    s_axi_arready <= 1'b0;
                    if (!read_taken) begin
                        state <= IDLE;
                    end else if (core_window && !core_rst) begin
                        state <= CORE;
                        acc_req <= 1'b1;
                    end else begin
                        state <= READ_RESPONSE;
                        s_axi_rvalid <= 1'b1;
                    end
                end
                CORE: begin
                    if (core_rst || acc_ack) begin
                        acc_req <= 1'b0;
                        if (acc_write) begin
                            state <= WRITE_RESPONSE;
                            s_axi_bvalid <= 1'b1;
                        end else begin
                            state <= READ_RESPONSE;
                            s_axi_rvalid <= 1'b1;
                        end
                    end
                end
                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        state <= IDLE;
                        s_axi_bvalid <= 1'b0;
                    end
                end
                READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        state <= IDLE;
                        s_axi_rvalid <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Capture the access while its ready is raised, since the master holds it until then
    always_ff @(posedge axi_clk) begin
        if (start_write) begin
            acc_write <= 1'b1;
            acc_addr <= s_axi_awaddr;
            wdata <= s_axi_wdata & {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};
            wstrb <= s_axi_wstrb;
        end else if (start_read) begin
            acc_write <= 1'b0;
            acc_addr <= s_axi_araddr;
        end
    end

    assign acc_wdata = wdata[19:0];

    // Responses
    always_ff @(posedge axi_clk) begin
        if (axi_rst) begin
            s_axi_bresp <= OKAY;
            s_axi_rresp <= OKAY;
        end else if (state == WRITE || state == READ) begin
            if (!listed) begin
                s_axi_bresp <= DECERR;
                s_axi_rresp <= DECERR;
            end else if ((core_window || request_register) && core_rst) begin
                s_axi_bresp <= SLVERR;
                s_axi_rresp <= SLVERR;
            end else begin
                s_axi_bresp <= OKAY;
                s_axi_rresp <= OKAY;
            end
        end else if (state == CORE) begin
            if (core_rst) begin
                s_axi_bresp <= SLVERR;
                s_axi_rresp <= SLVERR;
            end else begin
                s_axi_bresp <= OKAY;
                s_axi_rresp <= OKAY;
            end
        end
    end

    // Read data, zero with an error response
    always_ff @(posedge axi_clk) begin
        if (state == READ) begin
            if (listed && !((core_window || request_register) && core_rst)) begin
                s_axi_rdata <= register_value;
            end else begin
                s_axi_rdata <= 32'd0;
            end
        end else if (state == CORE) begin
            if (core_rst) begin
                s_axi_rdata <= 32'd0;
            end else if (acc_ack) begin
                s_axi_rdata <= acc_rdata;
            end
        end
    end

    // Configuration registers
    always_ff @(posedge axi_clk) begin
        if (axi_rst) begin
            sector_beats <= 5'd16;
            sector_threshold <= 13'd64;
            layer_threshold <= 16'd512;
            cross_strings <= 3'd2;
            pillar_threshold <= 8'd8;
            remap_kinds <= 4'hF;
            remap_partners <= 4'hF;
        end else if (write_taken && config_register) begin
            case (word)
                6'd2: sector_beats <= clamped_beats;
                6'd3: sector_threshold <= written_value[12:0];
                6'd4: layer_threshold <= written_value[15:0];
                6'd5: cross_strings <= written_value[2:0];
                6'd6: pillar_threshold <= written_value[7:0];
                6'd7: remap_kinds <= written_value[3:0];
                6'd8: remap_partners <= written_value[3:0];
                default: begin
                end
            endcase
        end
    end

endmodule
