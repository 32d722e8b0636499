// Forward-only log-MAP detector slice for the E2PR4 read channel.
module hornachos_map #(
    parameter WINDOW_COLUMNS = 8
) (
    input         clk,
    input         clk_phase,
    input         rst_n,

    // EQUALIZER SAMPLES
    input         eq_valid,
    output        eq_ready,
    input  [31:0] eq_data,
    input         eq_last,

    // LDPC A PRIORI IN
    input         ldpc_apr_valid,
    output        ldpc_apr_ready,
    input  [63:0] ldpc_apr_data,
    input         ldpc_apr_slot,
    input         ldpc_apr_last,

    // LDPC EXTRINSIC OUT
    output        ldpc_ext_valid,
    input         ldpc_ext_ready,
    output [63:0] ldpc_ext_data,
    output        ldpc_ext_slot,
    output        ldpc_ext_last,
    output        ldpc_ext_final,

    // AXI4-LITE CONFIGURATION
    input         axi_aresetn,
    input         axi_awvalid,
    output        axi_awready,
    input  [11:0] axi_awaddr,
    input         axi_wvalid,
    output        axi_wready,
    input  [31:0] axi_wdata,
    input  [3:0]  axi_wstrb,
    output        axi_bvalid,
    input         axi_bready,
    output [1:0]  axi_bresp,
    input         axi_arvalid,
    output        axi_arready,
    input  [11:0] axi_araddr,
    output        axi_rvalid,
    input         axi_rready,
    output [31:0] axi_rdata,
    output [1:0]  axi_rresp,

    // SCAN
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // Chains are stitched in the layout; the outputs are tied low until then.
    assign scan_out = 8'b0;

endmodule
