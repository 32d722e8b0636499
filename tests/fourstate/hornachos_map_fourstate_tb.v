`timescale 1ns/1ps

module hornachos_map_fourstate_tb;

    localparam real    CLK_HALF_PERIOD = 0.58825;
    localparam integer RESET_CYCLES    = 24;    // clk cycles with both resets asserted
    localparam integer SETTLE_EDGES    = 4;     // edges of a domain's clock in reset before its checks start
    localparam integer IDLE_CYCLES     = 400;   // clk cycles checked after the release

    // INPUTS
    reg         clk = 1'b0;
    reg         clk_phase = 1'b0;
    reg         rst_n = 1'b0;
    reg         eq_valid = 1'b0;
    reg  [31:0] eq_data = 32'd0;
    reg         eq_last = 1'b0;
    reg         ldpc_apr_valid = 1'b0;
    reg  [63:0] ldpc_apr_data = 64'd0;
    reg         ldpc_apr_slot = 1'b0;
    reg         ldpc_apr_last = 1'b0;
    reg         ldpc_ext_ready = 1'b0;
    reg         axi_aresetn = 1'b0;
    reg         axi_awvalid = 1'b0;
    reg  [11:0] axi_awaddr = 12'd0;
    reg         axi_wvalid = 1'b0;
    reg  [31:0] axi_wdata = 32'd0;
    reg  [3:0]  axi_wstrb = 4'd0;
    reg         axi_bready = 1'b0;
    reg         axi_arvalid = 1'b0;
    reg  [11:0] axi_araddr = 12'd0;
    reg         axi_rready = 1'b0;
    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
    reg  [7:0]  scan_in = 8'd0;

    // OUTPUTS
    wire        eq_ready;
    wire        ldpc_apr_ready;
    wire        ldpc_ext_valid;
    wire [63:0] ldpc_ext_data;
    wire        ldpc_ext_slot;
    wire        ldpc_ext_last;
    wire        ldpc_ext_final;
    wire        axi_awready;
    wire        axi_wready;
    wire        axi_bvalid;
    wire [1:0]  axi_bresp;
    wire        axi_arready;
    wire        axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire [7:0]  scan_out;

    // Elaboration stops on a port of the top that has no signal here, and an
    // output that the top lacks stays Z and fails the check.
    hornachos_map dut (.*);

    // CLOCKS
    always #CLK_HALF_PERIOD clk = ~clk;

    always @(posedge clk)
        clk_phase <= ~clk_phase;

    // RESETS
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
    end

    // CHECK WINDOWS
    // cfg_clk rises with clk_phase, the AXI master's clock, so the
    // configuration domain's edges are counted on clk_phase.
    integer core_edges = 0;
    integer cfg_edges  = 0;

    always @(posedge clk)
        if (!rst_n)
            core_edges <= core_edges + 1;

    always @(posedge clk_phase)
        if (!axi_aresetn)
            cfg_edges <= cfg_edges + 1;

    // CHECKS
    integer core_samples = 0;
    integer cfg_samples  = 0;
    integer unknowns     = 0;

    task check_output(input string name, input [7:0] value);
        if (^value === 1'bx) begin
            unknowns = unknowns + 1;
            if (unknowns <= 20)
                $display("unknown output %s = %b in clk cycle %0d", name, value, cycle);
        end
    endtask

    always @(negedge clk) begin
        if (core_edges >= SETTLE_EDGES) begin
            core_samples = core_samples + 1;
            check_output("eq_ready", eq_ready);
            check_output("ldpc_apr_ready", ldpc_apr_ready);
            check_output("ldpc_ext_valid", ldpc_ext_valid);
            check_output("ldpc_ext_slot", ldpc_ext_slot);
            check_output("ldpc_ext_last", ldpc_ext_last);
            check_output("ldpc_ext_final", ldpc_ext_final);
            check_output("scan_out", scan_out);
        end
        if (cfg_edges >= SETTLE_EDGES) begin
            cfg_samples = cfg_samples + 1;
            check_output("axi_awready", axi_awready);
            check_output("axi_wready", axi_wready);
            check_output("axi_bvalid", axi_bvalid);
            check_output("axi_bresp", axi_bresp);
            check_output("axi_arready", axi_arready);
            check_output("axi_rvalid", axi_rvalid);
            check_output("axi_rresp", axi_rresp);
        end
    end

    // VERDICT
    initial begin
        repeat (RESET_CYCLES + IDLE_CYCLES) @(posedge clk);
        @(negedge clk);
        #0.1;
        if (core_samples == 0 || cfg_samples == 0) begin
            $display("FOURSTATE FAIL: a domain's outputs were never sampled");
            $fatal(1);
        end
        if (unknowns != 0) begin
            $display("FOURSTATE FAIL: %0d output samples were X or Z", unknowns);
            $fatal(1);
        end
        $display("FOURSTATE PASS: 7 core and 7 AXI outputs known in %0d and %0d clk cycles, up to cycle %0d",
                 core_samples, cfg_samples, cycle);
        $finish;
    end

endmodule
