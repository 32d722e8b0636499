// Detector datapath from a trellis step to its extrinsic LLR.
module hmap_detector #(
    parameter WINDOW_COLUMNS = 8
) (
    input          clk,
    input          core_reset_n,
    input          scan_en,
    input          step_valid,
    input          step_flush,
    input  [7:0]   step_sample,
    input  [7:0]   step_apriori,
    input  [3:0]   step_tag,
    input  [255:0] targets,
    input  [255:0] offsets,
    output         llr_valid,
    output [7:0]   llr_value,
    output [3:0]   llr_tag
);

    localparam COLLECT_ENTRY = 7 + 2 * WINDOW_COLUMNS;   // age of a bit at the collect input
    localparam LLR_STAGE = 11 + 2 * WINDOW_COLUMNS;      // age of a bit in the LLR stage
    localparam LATENCY = 12 + 2 * WINDOW_COLUMNS;

    reg  [LLR_STAGE:1]        valid_line;      // bit n: the step that entered n cycles ago is valid
    reg  [LLR_STAGE:1]        flush_line;
    reg  [8*LLR_STAGE-1:0]    apriori_line;    // newest step in bits 7..0
    reg  [4*LATENCY-1:0]      tag_line;
    reg                       llr_valid_stage;

    wire                      line_enable;
    wire                      branch_metric_enable;
    wire                      extend_enable;
    wire [WINDOW_COLUMNS-1:0] column_enable;
    wire                      collect_enable;
    wire                      line_clock;
    wire                      branch_metric_clock;
    wire                      extend_clock;
    wire                      collect_clock;
    wire [287:0]              branch_metrics;
    wire [447:0]              candidates;
    wire [447:0]              survivors;

    // STEP DELAY LINES
    // The enable covers every flag that the lines hold, not only those they
    // capture, so the last flag of a pass is shifted out and every gate closes
    // after it. The lines hold only while no step enters and every flag is 0,
    // when a shift would change nothing that a flag marks as valid.
    assign line_enable = step_valid | (|valid_line) | llr_valid_stage | ~core_reset_n;

    hmap_clock_gate u_line_gate (
        .clock       (clk),
        .enable      (line_enable),
        .scan_enable (scan_en),
        .gated_clock (line_clock)
    );

    always @(posedge line_clock) begin
        if (!core_reset_n)
            valid_line <= {LLR_STAGE{1'b0}};
        else
            valid_line <= {valid_line[LLR_STAGE-1:1], step_valid};
    end

    always @(posedge line_clock) begin
        if (!core_reset_n)
            llr_valid_stage <= 1'b0;
        else
            llr_valid_stage <= valid_line[LLR_STAGE] & ~flush_line[LLR_STAGE];
    end

    always @(posedge line_clock) begin
        flush_line <= {flush_line[LLR_STAGE-1:1], step_flush};
        apriori_line <= {apriori_line[8*LLR_STAGE-9:0], step_apriori};
        tag_line <= {tag_line[4*LATENCY-5:0], step_tag};
    end

    // GATE ENABLES
    // A register is clocked whenever the step it captures is valid, so valid
    // steps move exactly as on a free clock and every bit meets the same
    // survivors and branch metrics as without gating. A register held through
    // an idle cycle holds idle data, and the valid line marks it so. Idle
    // cycles come only after a pass's W + 4 flush steps, which are valid steps,
    // so a real bit never meets idle data. The extend holds its candidates
    // across idle cycles, which keeps the equal state metrics that the flush
    // steps left.
    assign branch_metric_enable = step_valid | valid_line[1] | ~core_reset_n;
    assign extend_enable = valid_line[2] | ~core_reset_n;
    assign collect_enable = (|valid_line[LLR_STAGE:COLLECT_ENTRY]) | ~core_reset_n;

    // Column j takes its survivors at ages 7 + 2j and 8 + 2j and, from
    // column 1 on, its branch-metric register at age j + 1.
    genvar j;
    generate
        for (j = 0; j < WINDOW_COLUMNS; j = j + 1) begin : column
            if (j == 0) begin : first
                assign column_enable[j] = valid_line[7] | valid_line[8] | ~core_reset_n;
            end
            else begin : later
                assign column_enable[j] = valid_line[j + 1] | valid_line[7 + 2 * j] | valid_line[8 + 2 * j] | ~core_reset_n;
            end
        end
    endgenerate

    // BRANCH METRICS
    hmap_clock_gate u_branch_metric_gate (
        .clock       (clk),
        .enable      (branch_metric_enable),
        .scan_enable (scan_en),
        .gated_clock (branch_metric_clock)
    );

    hmap_branch_metric u_branch_metric (
        .clock          (branch_metric_clock),
        .sample         (step_sample),
        .apriori        (step_apriori),
        .flush          (step_flush),
        .targets        (targets),
        .offsets        (offsets),
        .branch_metrics (branch_metrics)
    );

    // EXTEND
    hmap_clock_gate u_extend_gate (
        .clock       (clk),
        .enable      (extend_enable),
        .scan_enable (scan_en),
        .gated_clock (extend_clock)
    );

    hmap_extend u_extend (
        .clock          (extend_clock),
        .reset_n        (core_reset_n),
        .branch_metrics (branch_metrics),
        .candidates     (candidates)
    );

    // UPDATE ARRAY
    hmap_update_array #(
        .WINDOW_COLUMNS (WINDOW_COLUMNS)
    ) u_update_array (
        .clk            (clk),
        .scan_en        (scan_en),
        .column_enable  (column_enable),
        .candidates     (candidates),
        .branch_metrics (branch_metrics),
        .survivors      (survivors)
    );

    // COLLECT
    hmap_clock_gate u_collect_gate (
        .clock       (clk),
        .enable      (collect_enable),
        .scan_enable (scan_en),
        .gated_clock (collect_clock)
    );

    hmap_collect u_collect (
        .clock     (collect_clock),
        .survivors (survivors),
        .apriori   (apriori_line[8 * LLR_STAGE - 1:8 * LLR_STAGE - 8]),
        .llr       (llr_value)
    );

    // OUTPUTS
    assign llr_valid = llr_valid_stage;
    assign llr_tag = tag_line[4 * LATENCY - 1:4 * LATENCY - 4];

endmodule
