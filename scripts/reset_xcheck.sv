// Reset X check

`timescale 1ps / 1ps

module reset_xcheck;

    localparam int CORE_RESET_CYCLES = 8;
    localparam int AXI_RESET_CYCLES = 4;
    localparam int QUIET_CYCLES = 400;
    localparam int READ_TIMEOUT = 64;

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

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("reset_xcheck: error at %0t ps (clk edge %0d): %s", $time, core_edges, message);
        end
    endtask

    // Check the core outputs, unknown and active, once per core cycle
    task automatic check_core(input bit expect_quiet, input string phase);
        if (page_count_valid !== 1'b0 && page_count_valid !== 1'b1) begin
            fail($sformatf("%s: page_count_valid is %b", phase, page_count_valid));
        end else if (expect_quiet && page_count_valid) begin
            fail($sformatf("%s: page_count_valid is high without traffic", phase));
        end
        if (rec_valid !== 1'b0 && rec_valid !== 1'b1) begin
            fail($sformatf("%s: rec_valid is %b", phase, rec_valid));
        end else if (expect_quiet && rec_valid) begin
            fail($sformatf("%s: rec_valid is high without traffic", phase));
        end
    endtask

    // Check the AXI outputs, unknown and active, once per AXI cycle
    task automatic check_axi(input bit expect_quiet, input string phase);
        logic [4:0] handshake;
        handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
        if (^handshake === 1'bx) begin
            fail($sformatf("%s: awready wready bvalid arready rvalid = %b", phase, handshake));
        end else if (expect_quiet && handshake != 5'b0) begin
            fail($sformatf("%s: AXI handshake active without an access (%b)", phase, handshake));
        end
        if (^{s_axi_bresp, s_axi_rresp} === 1'bx) begin
            fail($sformatf("%s: bresp %b rresp %b", phase, s_axi_bresp, s_axi_rresp));
        end
    endtask

    bit core_checking = 1'b0;
    bit core_quiet = 1'b0;
    bit axi_checking = 1'b0;
    bit axi_quiet = 1'b0;
    string core_phase = "";
    string axi_phase = "";

    // Sample on falling edges, so that every check sees settled registers
    always @(negedge clk) begin
        if (core_checking) begin
            check_core(core_quiet, core_phase);
        end
    end

    always @(negedge axi_aclk) begin
        if (axi_checking) begin
            check_axi(axi_quiet, axi_phase);
        end
    end

    // Read one AXI register
    task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
        int waited;
        @(negedge axi_aclk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge axi_aclk);
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < READ_TIMEOUT);
        if (s_axi_arready !== 1'b1) begin
            fail($sformatf("read of 0x%04h: arready not seen in %0d AXI cycles", address, READ_TIMEOUT));
        end
        @(negedge axi_aclk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        waited = 0;
        while (s_axi_rvalid !== 1'b1 && waited < READ_TIMEOUT) begin
            @(posedge axi_aclk);
            waited++;
        end
        data = s_axi_rdata;
        response = s_axi_rresp;
        if (s_axi_rvalid !== 1'b1) begin
            fail($sformatf("read of 0x%04h: rvalid not seen in %0d AXI cycles", address, READ_TIMEOUT));
        end
        @(negedge axi_aclk);
        s_axi_rready = 1'b0;
    endtask

    // Guard against a hung run
    initial begin
        #((CORE_RESET_CYCLES + QUIET_CYCLES + 4 * READ_TIMEOUT + 100) * 1000);
        fail("time-out");
        $display("reset_xcheck: FAIL (%0d errors)", errors);
        $fatal(1);
    end

    logic [31:0] id_value;
    logic [1:0] id_response;
    logic [31:0] id_expected;

    initial begin
        id_expected = 32'h4453_0000 + 32'(dut.LANES);
        $display("reset_xcheck: power-up with rst_n and axi_aresetn low, every register unknown");

        // Hold both resets for their minimum length
        fork
            begin
                #(CORE_RESET_CYCLES * 1000);
                rst_n = 1'b1;
                $display("reset_xcheck: rst_n released after %0d clk edges at %0t ps", core_edges, $time);
            end
            begin
                #(AXI_RESET_CYCLES * 2000);
                axi_aresetn = 1'b1;
                $display("reset_xcheck: axi_aresetn released after %0d axi_aclk edges at %0t ps", axi_edges, $time);
            end
            // Core logic is in reset from the third edge after the pin falls
            // to the third edge after it rises, and its registered outputs
            // follow one edge later.
            begin
                wait (core_edges == 4);
                core_phase = "core reset";
                core_checking = 1'b1;
                core_quiet = 1'b1;
            end
            begin
                wait (axi_edges == 4);
                axi_phase = "AXI reset";
                axi_checking = 1'b1;
                axi_quiet = 1'b1;
            end
        join
        $display("reset_xcheck: both resets released, outputs checked low from clk edge 4 and axi_aclk edge 4");

        // Stay idle after release
        core_phase = "after release";
        axi_phase = "after release";
        repeat (QUIET_CYCLES) begin
            @(posedge clk);
            if (core_edges % 100 == 0) begin
                $display("reset_xcheck: clk edge %0d, %0d errors", core_edges, errors);
            end
        end

        // Read ID
        axi_quiet = 1'b0;
        axi_phase = "ID read";
        $display("reset_xcheck: reading ID at 0x0000");
        axi_read(16'h0000, id_value, id_response);
        $display("reset_xcheck: ID = 0x%08h, response %b", id_value, id_response);
        if (^id_value === 1'bx || ^id_response === 1'bx) begin
            fail($sformatf("ID read returned unknown bits (0x%08h, response %b)", id_value, id_response));
        end else if (id_value != id_expected || id_response != 2'b00) begin
            fail($sformatf("ID read returned 0x%08h with response %b, expected 0x%08h OKAY",
                id_value, id_response, id_expected));
        end

        // Idle again after the access
        axi_quiet = 1'b1;
        axi_phase = "idle after ID read";
        repeat (20) @(posedge clk);

        if (errors == 0) begin
            $display("reset_xcheck: PASS (%0d clk cycles checked)", core_edges - 4);
            $finish(0);
        end
        $display("reset_xcheck: FAIL (%0d errors)", errors);
        $fatal(1);
    end

endmodule
