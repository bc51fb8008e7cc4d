// Random-start reset stimulus

`timescale 1ps / 1ps

module reset_random_stimulus;

    localparam int CORE_RESET_CYCLES = 8;
    localparam int AXI_RESET_CYCLES = 4;
    localparam int QUIET_CYCLES = 400;
    localparam int READ_TIMEOUT = 64;
    localparam int MAX_REGISTERS = 40;
    localparam int WINDOW_WORDS = 2048 + 4096 + 1024 + 256;

    // Clocks, edge-aligned from one source
    logic clk = 1'b0;
    logic axi_aclk = 1'b0;
    longint core_edges = 0;
    longint axi_edges = 0;

    initial begin
        forever begin
            #500;
            clk = 1'b1;
            axi_aclk = !axi_aclk;
            #500;
            clk = 1'b0;
        end
    end

    always @(posedge clk) core_edges <= core_edges + 1;
    always @(posedge axi_aclk) axi_edges <= axi_edges + 1;

    // Pins, every input defined from time zero
    logic rst_n = 1'b0;
    logic axi_aresetn = 1'b0;
    logic fail_valid = 1'b0;
    logic [255:0] fail_data = '0;
    logic fail_first = 1'b0;
    logic fail_last = 1'b0;
    logic [1:0] fail_plane = '0;
    logic [7:0] fail_layer = '0;
    logic [1:0] fail_string = '0;
    logic [1:0] fail_page_type = '0;
    logic [7:0] fail_step = '0;
    logic page_count_valid;
    logic [17:0] page_count_value;
    logic [1:0] page_count_plane;
    logic [7:0] page_count_layer;
    logic [1:0] page_count_string;
    logic [1:0] page_count_page_type;
    logic [7:0] page_count_step;
    logic sweep_valid = 1'b0;
    logic [7:0] sweep_step = '0;
    logic sweep_last = 1'b0;
    logic [15:0] sweep_block = '0;
    logic rec_valid;
    logic [63:0] rec_data;
    logic rec_ready = 1'b1;
    logic [15:0] s_axi_awaddr = '0;
    logic s_axi_awvalid = 1'b0;
    logic s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    logic s_axi_wvalid = 1'b0;
    logic s_axi_wready;
    logic [1:0] s_axi_bresp;
    logic s_axi_bvalid;
    logic s_axi_bready = 1'b1;
    logic [15:0] s_axi_araddr = '0;
    logic s_axi_arvalid = 1'b0;
    logic s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0] s_axi_rresp;
    logic s_axi_rvalid;
    logic s_axi_rready = 1'b0;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    defect_screen dut (
        .clk                  (clk),
        .axi_aclk             (axi_aclk),
        .rst_n                (rst_n),
        .axi_aresetn          (axi_aresetn),
        .fail_valid           (fail_valid),
        .fail_data            (fail_data),
        .fail_first           (fail_first),
        .fail_last            (fail_last),
        .fail_plane           (fail_plane),
        .fail_layer           (fail_layer),
        .fail_string          (fail_string),
        .fail_page_type       (fail_page_type),
        .fail_step            (fail_step),
        .page_count_valid     (page_count_valid),
        .page_count_value     (page_count_value),
        .page_count_plane     (page_count_plane),
        .page_count_layer     (page_count_layer),
        .page_count_string    (page_count_string),
        .page_count_page_type (page_count_page_type),
        .page_count_step      (page_count_step),
        .sweep_valid          (sweep_valid),
        .sweep_step           (sweep_step),
        .sweep_last           (sweep_last),
        .sweep_block          (sweep_block),
        .rec_valid            (rec_valid),
        .rec_data             (rec_data),
        .rec_ready            (rec_ready),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .scan_en              (scan_en),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );

    // Register map and reset values of the interface
    string register_names [MAX_REGISTERS];
    logic [15:0] register_addresses [MAX_REGISTERS];
    logic [31:0] register_resets [MAX_REGISTERS];
    int registers = 0;

    function automatic void add_register(input string name, input logic [15:0] address, input logic [31:0] value);
        if (registers == MAX_REGISTERS) begin
            $display("reset_random_stimulus: more than %0d registers listed", MAX_REGISTERS);
            $fatal(1);
        end
        register_names[registers] = name;
        register_addresses[registers] = address;
        register_resets[registers] = value;
        registers++;
    endfunction

    initial begin
        add_register("ID", 16'h0000, 32'h4453_0000 + 32'(dut.LANES));
        add_register("SECTOR_BEATS", 16'h0008, 32'd16);
        add_register("SECTOR_THRESHOLD", 16'h000C, 32'd64);
        add_register("LAYER_THRESHOLD", 16'h0010, 32'd512);
        add_register("CROSS_STRINGS", 16'h0014, 32'd2);
        add_register("PILLAR_THRESHOLD", 16'h0018, 32'd8);
        add_register("REMAP_KINDS", 16'h001C, 32'h0000_000F);
        add_register("REMAP_PARTNERS", 16'h0020, 32'h0000_000F);
        add_register("REMAP_REQUEST", 16'h0024, 32'd0);
        add_register("STATUS", 16'h0040, 32'd0);
        add_register("PAGES_LOGGED", 16'h0044, 32'd0);
        add_register("PAGE_ERRORS", 16'h0048, 32'd0);
        add_register("DROPPED_BEATS", 16'h004C, 32'd0);
        add_register("UPDATE_OVERFLOWS", 16'h0050, 32'd0);
        add_register("RECORDS_DROPPED", 16'h0054, 32'd0);
        add_register("STEP_OVERRUNS", 16'h0058, 32'd0);
        add_register("SOLVER_ALLOCATIONS", 16'h005C, 32'd0);
        add_register("SOLVER_NO_SPARE", 16'h0060, 32'd0);
        add_register("SOLVER_ACTIVE_CYCLES", 16'h0064, 32'd0);
        for (int word = 0; word < 16; word++) begin
            add_register($sformatf("SPARE_FREE[%0d]", word), 16'h0080 + 16'(4 * word), 32'hFFFF_FFFF);
        end
    end

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("reset_random_stimulus: error at %0t ps (clk edge %0d): %s", $time, core_edges, message);
        end
    endtask

    // Check that no output moves without traffic or an access
    bit core_quiet = 1'b0;
    bit axi_quiet = 1'b0;
    string phase = "";

    always @(negedge clk) begin
        if (core_quiet && page_count_valid) begin
            fail($sformatf("%s: page_count_valid is high without traffic", phase));
        end
        if (core_quiet && rec_valid) begin
            fail($sformatf("%s: rec_valid is high without traffic", phase));
        end
    end

    always @(negedge axi_aclk) begin
        if (axi_quiet && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} != 5'b0) begin
            fail($sformatf("%s: AXI handshake active without an access (%b)", phase,
                {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}));
        end
    end

    // Read one AXI register, driving and sampling on falling edges of axi_aclk
    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit answered);
        int waited;
        @(negedge axi_aclk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;

        // Hold arvalid over the rising edge that sees arready
        waited = 0;
        while (!s_axi_arready && waited < READ_TIMEOUT) begin
            @(negedge axi_aclk);
            waited++;
        end
        if (!s_axi_arready) begin
            fail($sformatf("read of 0x%04h: arready not seen in %0d AXI cycles", address, READ_TIMEOUT));
        end
        @(negedge axi_aclk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;

        // Take the data in the cycle before the rising edge that completes the beat
        waited = 0;
        while (!s_axi_rvalid && waited < READ_TIMEOUT) begin
            @(negedge axi_aclk);
            waited++;
        end
        answered = s_axi_rvalid;
        data = s_axi_rdata;
        response = s_axi_rresp;
        if (!answered) begin
            fail($sformatf("read of 0x%04h: rvalid not seen in %0d AXI cycles", address, READ_TIMEOUT));
        end
        @(negedge axi_aclk);
        s_axi_rready = 1'b0;
    endtask

    // Read a window word by word, each word expected zero with OKAY
    int window_reads = 0;
    bit window_stopped = 1'b0;

    task automatic read_window(input string name, input logic [15:0] base, input int words, input int stride);
        logic [31:0] data;
        logic [1:0] answer;
        bit done;
        int nonzero = 0;
        if (window_stopped) begin
            return;
        end
        $display("reset_random_stimulus: reading %0d words of the %s window from 0x%04h at clk edge %0d",
            words, name, base, core_edges);
        for (int word = 0; word < words; word++) begin
            axi_read(base + 16'(stride * word), data, answer, done);
            if (!done) begin
                fail($sformatf("reads stopped in the %s window", name));
                window_stopped = 1'b1;
                return;
            end
            window_reads++;
            if (data != 32'h0 || answer != 2'b00) begin
                nonzero++;
                fail($sformatf("%s word at 0x%04h read 0x%08h with response %b, expected 0x00000000 OKAY",
                    name, base + 16'(stride * word), data, answer));
            end
        end
        $display("reset_random_stimulus: %s window done, %0d of %0d words differ from zero", name, nonzero, words);
    endtask

    // Guard against a hung run
    initial begin
        #((CORE_RESET_CYCLES + QUIET_CYCLES + (MAX_REGISTERS + WINDOW_WORDS) * (4 * READ_TIMEOUT + 8) + 100) * 1000);
        fail("time-out");
        $display("reset_random_stimulus: FAIL (%0d errors)", errors);
        $fatal(1);
    end

    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    int reads = 0;

    initial begin
        $display("reset_random_stimulus: power-up with rst_n and axi_aresetn low, every register from the seed");

        // Hold both resets for their minimum length
        fork
            begin
                #(CORE_RESET_CYCLES * 1000);
                rst_n = 1'b1;
                $display("reset_random_stimulus: rst_n released after %0d clk edges at %0t ps", core_edges, $time);
            end
            begin
                #(AXI_RESET_CYCLES * 2000);
                axi_aresetn = 1'b1;
                $display("reset_random_stimulus: axi_aresetn released after %0d axi_aclk edges at %0t ps",
                    axi_edges, $time);
            end
            // Registered outputs follow the logic's reset by one edge, as in reset_xcheck.sv
            begin
                wait (core_edges == 4);
                phase = "reset";
                core_quiet = 1'b1;
            end
            begin
                wait (axi_edges == 4);
                axi_quiet = 1'b1;
            end
        join
        $display("reset_random_stimulus: both resets released, outputs checked low from clk edge 4 and axi_aclk edge 4");

        // Stay idle after release
        phase = "after release";
        repeat (QUIET_CYCLES) begin
            @(posedge clk);
            if (core_edges % 100 == 0) begin
                $display("reset_random_stimulus: clk edge %0d, %0d errors", core_edges, errors);
            end
        end

        // Read every register that has a reset value
        axi_quiet = 1'b0;
        phase = "register reads";
        $display("reset_random_stimulus: reading %0d registers from clk edge %0d", registers, core_edges);
        for (int index = 0; index < registers; index++) begin
            axi_read(register_addresses[index], value, response, answered);
            if (!answered) begin
                // A slave that drops a read will not answer the next one either
                fail($sformatf("reads stopped after %s", register_names[index]));
                break;
            end
            reads++;
            $display("reset_random_stimulus: %s at 0x%04h = 0x%08h, response %b", register_names[index],
                register_addresses[index], value, response);
            if (value != register_resets[index] || response != 2'b00) begin
                fail($sformatf("%s at 0x%04h read 0x%08h with response %b, reset value 0x%08h OKAY",
                    register_names[index], register_addresses[index], value, response, register_resets[index]));
            end
        end

        // Read every word of the four windows, which must read zero after the
        // core reset although the macros and the remap register file keep
        // their random contents
        if (reads == registers) begin
            phase = "window reads";
            read_window("log counts", 16'h2000, 2048, 4);
            read_window("sector flags", 16'h4000, 4096, 4);
            read_window("layer state", 16'h8000, 1024, 4);
            read_window("remap table", 16'hA000, 256, 4);
        end

        // Idle again after the reads
        axi_quiet = 1'b1;
        phase = "idle after the reads";
        repeat (20) @(posedge clk);

        if (errors == 0) begin
            $display("reset_random_stimulus: PASS (%0d registers read at their reset values, %0d window words at zero, %0d clk cycles checked)",
                reads, window_reads, core_edges - 4);
            $finish(0);
        end else begin
            $display("reset_random_stimulus: FAIL (%0d errors)", errors);
            $fatal(1);
        end
    end

endmodule
