// Collect trees over the window's oldest bit, then its saturated extrinsic LLR.
module hmap_collect (
    input          clock,
    input  [447:0] survivors,   // state s and bit value x in bits 14(2s+x)+13..14(2s+x)
    input  [7:0]   apriori,
    output [7:0]   llr
);

    wire [14*62-1:0] tree;   // the 32 survivors, then 16, 8, 4 and 2 level results
    wire [13:0]      zero_cost;
    wire [13:0]      one_cost;
    wire [13:0]      difference;
    wire [14:0]      extrinsic;
    wire             above_range;   // 128 or more
    wire             below_range;   // -128 or less
    reg  [7:0]       llr_stage;

    assign tree[447:0] = survivors;

    // MAX-STAR TREES
    // Entry 2i + x of a level holds value i of bit value x, so node 2i + x
    // merges entries 4i + x and 4i + 2 + x of the level below. Each level is
    // one pipeline stage.
    genvar level;
    genvar node;
    generate
        for (level = 1; level <= 4; level = level + 1) begin : tree_level
            for (node = 0; node < (32 >> level); node = node + 1) begin : tree_node
                localparam SOURCE = 64 - (64 >> (level - 1)) + 2 * node - node % 2;
                localparam TARGET = 64 - (64 >> level) + node;

                wire [13:0] merged;
                reg  [13:0] result;

                hmap_max_star u_max_star (
                    .first  (tree[14 * SOURCE + 13:14 * SOURCE]),
                    .second (tree[14 * SOURCE + 41:14 * SOURCE + 28]),
                    .result (merged)
                );

                always @(posedge clock) begin
                    result <= merged;
                end

                assign tree[14 * TARGET + 13:14 * TARGET] = result;
            end
        end
    endgenerate

    // LLR AND SATURATION
    assign zero_cost = tree[14 * 60 + 13:14 * 60];
    assign one_cost = tree[14 * 61 + 13:14 * 61];
    assign difference = zero_cost - one_cost;
    assign extrinsic = {difference[13], difference} - {{7{apriori[7]}}, apriori};
    assign above_range = !extrinsic[14] && (extrinsic[13:7] != 7'd0);
    assign below_range = extrinsic[14] && (extrinsic[13:0] <= 14'h3f80);

    always @(posedge clock) begin
        if (above_range)
            llr_stage <= 8'd127;
        else if (below_range)
            llr_stage <= 8'h81;   // -127
        else
            llr_stage <= extrinsic[7:0];
    end

    assign llr = llr_stage;

endmodule
