// The window's update columns with their clock gates and the branch-metric delay line.
module hmap_update_array #(
    parameter WINDOW_COLUMNS = 8
) (
    input                       clk,
    input                       scan_en,
    input  [WINDOW_COLUMNS-1:0] column_enable,
    input  [447:0]              candidates,
    input  [287:0]              branch_metrics,
    output [447:0]              survivors
);

    wire [WINDOW_COLUMNS-1:0]       column_clock;
    wire [288*WINDOW_COLUMNS-1:0]   metric_line;     // branch metrics as column j sees them
    wire [448*WINDOW_COLUMNS+447:0] survivor_line;   // survivors entering column j

    assign metric_line[287:0] = branch_metrics;
    assign survivor_line[447:0] = candidates;

    genvar j;
    generate
        for (j = 0; j < WINDOW_COLUMNS; j = j + 1) begin : column
            hmap_clock_gate u_clock_gate (
                .clock       (clk),
                .enable      (column_enable[j]),
                .scan_enable (scan_en),
                .gated_clock (column_clock[j])
            );

            // BRANCH-METRIC DELAY
            // Column j adds the branch metrics that column 0 added j cycles
            // earlier, so every later column registers the bus once more.
            if (j > 0) begin : delay
                reg [287:0] metrics;

                always @(posedge column_clock[j]) begin
                    metrics <= metric_line[288 * j - 1:288 * (j - 1)];
                end

                assign metric_line[288 * j + 287:288 * j] = metrics;
            end

            hmap_update_column u_column (
                .clock          (column_clock[j]),
                .survivors_in   (survivor_line[448 * j + 447:448 * j]),
                .branch_metrics (metric_line[288 * j + 287:288 * j]),
                .survivors_out  (survivor_line[448 * j + 895:448 * j + 448])
            );
        end
    endgenerate

    assign survivors = survivor_line[448 * WINDOW_COLUMNS + 447:448 * WINDOW_COLUMNS];

endmodule
