// One window column, which advances every soft survivor by one trellis step in two stages.
module hmap_update_column (
    input          clock,
    input  [447:0] survivors_in,    // state s and bit value x in bits 14(2s+x)+13..14(2s+x)
    input  [287:0] branch_metrics,
    output [447:0] survivors_out
);

    genvar s;
    genvar x;
    generate
        for (s = 0; s < 16; s = s + 1) begin : state
            for (x = 0; x < 2; x = x + 1) begin : bit_value
                localparam FIRST = 2 * ((2 * s) % 16) + x;        // survivor on branch {s,0}
                localparam SECOND = 2 * ((2 * s + 1) % 16) + x;   // survivor on branch {s,1}

                reg  [13:0] first_sum;
                reg  [13:0] second_sum;
                wire [13:0] merged;
                reg  [13:0] survivor;

                // STAGE 1, ADD BRANCH METRICS
                always @(posedge clock) begin
                    first_sum <= survivors_in[14 * FIRST + 13:14 * FIRST] + {5'd0, branch_metrics[18 * s + 8:18 * s]};
                    second_sum <= survivors_in[14 * SECOND + 13:14 * SECOND] + {5'd0, branch_metrics[18 * s + 17:18 * s + 9]};
                end

                // STAGE 2, MAX-STAR
                hmap_max_star u_max_star (
                    .first  (first_sum),
                    .second (second_sum),
                    .result (merged)
                );

                always @(posedge clock) begin
                    survivor <= merged;
                end

                assign survivors_out[28 * s + 14 * x + 13:28 * s + 14 * x] = survivor;
            end
        end
    endgenerate

endmodule
