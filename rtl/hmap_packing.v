// Collects eight extrinsic LLRs per word and writes the word into the pass's extrinsic buffer.
module hmap_packing (
    input             clk,
    input             core_reset_n,
    input             scan_en,
    input             control_clock,

    // DETECTOR OUTPUT
    input             llr_valid,
    input      [7:0]  llr_value,
    input      [3:0]  llr_tag,                 // last bit, first bit, final pass, LLR slot

    // STREAM READS
    input             extrinsic_read,
    input             extrinsic_read_slot,
    input      [8:0]  extrinsic_read_word,

    // EXTRINSIC SRAMS
    output reg [3:0]  extrinsic_enable,
    output reg [1:0]  extrinsic_write_enable,
    output reg [15:0] extrinsic_address,
    output reg [63:0] extrinsic_write_data,

    // PASS EVENTS
    output reg        pass_end,
    output reg        pass_end_slot,
    output reg        pass_end_final,
    output reg        first_write
);

    reg  [11:0] llr_position;
    reg         first_word;

    wire        packing_enable;
    wire        packing_clock;
    wire        write;
    wire [8:0]  write_word;
    wire        write_slot;

    integer     slot;
    integer     half;

    // PACKING CLOCK
    // The gate acts as the enable of the word and position registers, which
    // move on every valid LLR and hold otherwise.
    assign packing_enable = llr_valid | ~core_reset_n;

    hmap_clock_gate u_packing_gate (
        .clock       (clk),
        .enable      (packing_enable),
        .scan_enable (scan_en),
        .gated_clock (packing_clock)
    );

    // WORD ASSEMBLY
    // The word register is also the SRAM write data. It is complete in the
    // cycle after the eighth LLR, which is the write cycle.
    always @(posedge packing_clock) begin
        extrinsic_write_data <= {llr_value, extrinsic_write_data[63:8]};

        if (!core_reset_n) begin
            llr_position <= 12'd0;
        end else begin
            llr_position <= llr_position + 12'd1;
        end

        if (llr_position[2:0] == 3'd0) begin
            first_word <= llr_tag[2];
        end
    end

    // WRITE REQUEST
    assign write = llr_valid & (llr_position[2:0] == 3'd7);
    assign write_word = llr_position[11:3];
    assign write_slot = llr_tag[0];

    // SRAM PORT REGISTERS
    // The stream reads a slot only after that slot's pass has ended, so a
    // read and a write do not meet at one SRAM.
    always @(posedge control_clock) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (extrinsic_read && extrinsic_read_slot == slot) begin
                extrinsic_address[8 * slot +: 8] <= extrinsic_read_word[7:0];
            end else begin
                extrinsic_address[8 * slot +: 8] <= write_word[7:0];
            end
        end

        if (!core_reset_n) begin
            extrinsic_enable <= 4'd0;
            extrinsic_write_enable <= 2'd0;
        end else begin
            for (slot = 0; slot < 2; slot = slot + 1) begin
                extrinsic_write_enable[slot] <= write & (write_slot == slot);
                for (half = 0; half < 2; half = half + 1) begin
                    extrinsic_enable[2 * slot + half] <= (extrinsic_read & (extrinsic_read_slot == slot) & (extrinsic_read_word[8] == half))
                                                       | (write & (write_slot == slot) & (write_word[8] == half));
                end
            end
        end
    end

    // PASS EVENTS
    always @(posedge control_clock) begin
        if (!core_reset_n) begin
            pass_end <= 1'b0;
            first_write <= 1'b0;
        end else begin
            pass_end <= write & llr_tag[3];
            first_write <= write & first_word;
        end

        pass_end_slot <= llr_tag[0];
        pass_end_final <= llr_tag[1];
    end

endmodule
