// Pass reads of the sample and a priori buffers, and the step sequence into the detector.
module hmap_feed #(
    parameter WINDOW_COLUMNS = 8
) (
    input              clk,
    input              core_reset_n,
    input              scan_en,
    input              control_clock,

    // PASS QUEUE
    input              pass_valid,
    input              pass_llr_slot,
    input      [1:0]   pass_sample_slot,
    input              pass_first,
    input              pass_final,
    output             pass_start,
    output reg         first_read,         // cycle 0 of a pass
    output reg         feed_free,          // first cycle in which another pass could start
    output reg         feed_active,
    output             feed_busy,

    // BUFFER WRITES
    input              sample_write,
    input      [1:0]   sample_write_slot,
    input      [8:0]   sample_write_word,
    input              apriori_write,
    input              apriori_write_slot,
    input      [8:0]   apriori_write_word,

    // SAMPLE SRAMS
    output reg [7:0]   sample_enable,
    output reg [3:0]   sample_write_enable,
    output reg [31:0]  sample_address,
    input      [511:0] sample_read_data,

    // A PRIORI SRAMS
    output reg [3:0]   apriori_enable,
    output reg [1:0]   apriori_write_enable,
    output reg [15:0]  apriori_address,
    input      [255:0] apriori_read_data,

    // DETECTOR STEPS
    output reg         step_valid,
    output reg         step_flush,
    output     [7:0]   step_sample,
    output     [7:0]   step_apriori,
    output reg [3:0]   step_tag
);

    localparam [12:0] LAST_CYCLE = 4099 + WINDOW_COLUMNS;   // 4096 bits and W + 4 flush steps
    localparam [12:0] LAST_BIT   = 4095;

    reg  [12:0] pass_cycle;
    reg         last_cycle;
    reg  [9:0]  word_to_read;              // 512 once every word has been read
    reg         current_llr_slot;
    reg  [1:0]  current_sample_slot;
    reg         current_first;
    reg         current_final;
    reg         middle_valid;
    reg         middle_flush;
    reg  [2:0]  middle_index;
    reg  [3:0]  middle_tag;
    reg  [2:0]  step_index;
    reg  [63:0] sample_word;
    reg  [63:0] apriori_word;

    wire        feed_enable;
    wire        feed_clock;
    wire        next_word;
    wire        read;
    wire [8:0]  read_word;
    wire [1:0]  read_sample_slot;
    wire        read_llr_slot;
    wire        read_apriori;
    wire        capture;
    wire        apriori_load;
    wire [2:0]  sample_select;
    wire [1:0]  apriori_select;

    integer     slot;
    integer     half;

    // FEED CLOCK
    assign feed_busy = feed_active | middle_valid | step_valid;
    assign feed_enable = pass_valid | feed_active | middle_valid | ~core_reset_n;

    hmap_clock_gate u_feed_gate (
        .clock       (clk),
        .enable      (feed_enable),
        .scan_enable (scan_en),
        .gated_clock (feed_clock)
    );

    // PASS SEQUENCE
    // A queued pass starts in the last cycle of the pass before, so its bit 0
    // enters the detector right after that pass's last flush step.
    assign pass_start = pass_valid & (~feed_active | last_cycle);

    // The flags run on the control clock, so each falls again after the
    // feed clock has stopped.
    always @(posedge control_clock) begin
        if (!core_reset_n) begin
            feed_active <= 1'b0;
            last_cycle <= 1'b0;
            first_read <= 1'b0;
            feed_free <= 1'b0;
        end else begin
            feed_active <= pass_start | (feed_active & ~last_cycle);
            last_cycle <= feed_active & (pass_cycle == LAST_CYCLE - 13'd1);
            first_read <= pass_start;
            feed_free <= last_cycle;
        end
    end

    always @(posedge feed_clock) begin
        pass_cycle <= pass_start ? 13'd0 : pass_cycle + 13'd1;

        if (read) begin
            word_to_read <= {1'b0, read_word} + 10'd1;
        end

        if (pass_start) begin
            current_llr_slot <= pass_llr_slot;
            current_sample_slot <= pass_sample_slot;
            current_first <= pass_first;
            current_final <= pass_final;
        end
    end

    // READ REQUESTS
    assign next_word = feed_active & (pass_cycle[2:0] == 3'd7) & ~word_to_read[9];
    assign read = pass_start | next_word;
    assign read_word = pass_start ? 9'd0 : word_to_read[8:0];
    assign read_sample_slot = pass_start ? pass_sample_slot : current_sample_slot;
    assign read_llr_slot = pass_start ? pass_llr_slot : current_llr_slot;
    assign read_apriori = pass_start ? ~pass_first : ~current_first;

    // SRAM PORT REGISTERS
    // A slot's buffers belong to one side at a time, so a read and a write
    // never meet at one SRAM.
    always @(posedge control_clock) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (read && read_sample_slot == slot) begin
                sample_address[8 * slot +: 8] <= read_word[7:0];
            end else begin
                sample_address[8 * slot +: 8] <= sample_write_word[7:0];
            end
        end

        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (read && read_llr_slot == slot) begin
                apriori_address[8 * slot +: 8] <= read_word[7:0];
            end else begin
                apriori_address[8 * slot +: 8] <= apriori_write_word[7:0];
            end
        end

        if (!core_reset_n) begin
            sample_enable <= 8'd0;
            sample_write_enable <= 4'd0;
            apriori_enable <= 4'd0;
            apriori_write_enable <= 2'd0;
        end else begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                sample_write_enable[slot] <= sample_write & (sample_write_slot == slot);
                for (half = 0; half < 2; half = half + 1) begin
                    sample_enable[2 * slot + half] <= (read & (read_sample_slot == slot) & (read_word[8] == half))
                                                    | (sample_write & (sample_write_slot == slot) & (sample_write_word[8] == half));
                end
            end

            for (slot = 0; slot < 2; slot = slot + 1) begin
                apriori_write_enable[slot] <= apriori_write & (apriori_write_slot == slot);
                for (half = 0; half < 2; half = half + 1) begin
                    apriori_enable[2 * slot + half] <= (read & read_apriori & (read_llr_slot == slot) & (read_word[8] == half))
                                                     | (apriori_write & (apriori_write_slot == slot) & (apriori_write_word[8] == half));
                end
            end
        end
    end

    // WORD CAPTURE
    // Read data is valid in cycle 8w + 1 only. The a priori word is cleared
    // after bit 4095 has entered, because flush steps must carry zero.
    assign capture = feed_active & (pass_cycle[2:0] == 3'd1) & ~pass_cycle[12];
    assign apriori_load = feed_active & (pass_cycle[2:0] == 3'd1) & (~pass_cycle[12] | (pass_cycle[11:3] == 9'd0));
    assign sample_select = {current_sample_slot, pass_cycle[11]};
    assign apriori_select = {current_llr_slot, pass_cycle[11]};

    always @(posedge feed_clock) begin
        if (capture) begin
            sample_word <= sample_read_data[64 * sample_select +: 64];
        end

        if (apriori_load) begin
            apriori_word <= (pass_cycle[12] | current_first) ? 64'd0 : apriori_read_data[64 * apriori_select +: 64];
        end
    end

    // STEP PIPELINE
    // The tag holds, from bit 3 down, the last bit, the first bit, the final
    // pass flag and the LLR slot.
    always @(posedge control_clock) begin
        if (!core_reset_n) begin
            middle_valid <= 1'b0;
            step_valid <= 1'b0;
        end else begin
            middle_valid <= feed_active;
            step_valid <= middle_valid;
        end
    end

    always @(posedge feed_clock) begin
        middle_flush <= pass_cycle[12];
        middle_index <= pass_cycle[2:0];
        middle_tag <= {pass_cycle == LAST_BIT, first_read, current_final, current_llr_slot};
        step_flush <= middle_flush;
        step_index <= middle_index;
        step_tag <= middle_tag;
    end

    assign step_sample = sample_word[8 * step_index +: 8];
    assign step_apriori = apriori_word[8 * step_index +: 8];

endmodule
