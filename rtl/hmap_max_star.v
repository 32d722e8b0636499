// Max-star of two path costs, the lower cost less a table correction.
module hmap_max_star (
    input  [13:0] first,
    input  [13:0] second,
    output [13:0] result
);

    wire [13:0] difference;
    wire        first_lower;
    wire [13:0] lower;
    wire        near;
    wire [5:0]  distance;
    reg  [2:0]  correction;

    // SELECT
    assign difference = first - second;
    assign first_lower = difference[13];
    assign lower = first_lower ? first : second;

    // CORRECTION TABLE
    // Only a difference within -32..31 can have a distance below 22, so the
    // table looks at the low six bits once the upper ones are all sign.
    assign near = (difference[13:5] == 9'h000) | (difference[13:5] == 9'h1ff);
    assign distance = first_lower ? 6'd0 - difference[5:0] : difference[5:0];

    always @(*) begin
        if (!near)
            correction = 3'd0;
        else if (distance == 6'd0)
            correction = 3'd6;
        else if (distance <= 6'd2)
            correction = 3'd5;
        else if (distance <= 6'd4)
            correction = 3'd4;
        else if (distance <= 6'd8)
            correction = 3'd3;
        else if (distance <= 6'd12)
            correction = 3'd2;
        else if (distance <= 6'd21)
            correction = 3'd1;
        else
            correction = 3'd0;
    end

    assign result = lower - {11'd0, correction};

endmodule
