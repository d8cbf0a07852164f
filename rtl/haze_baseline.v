// Haze baseline tracking and subtraction for one channel.
module haze_baseline #(
    parameter TAG_WIDTH = 33
) (
    input                      clk,
    input                      channel_clk,        // ahead of the channel's reset gate
    input                      rst_n,
    input                      scan_en,

    input                      in_valid,
    input                      in_primed,
    input      [15:0]          in_data,            // signed filter output
    input      [TAG_WIDTH-1:0] in_tag,

    input      [14:0]          cfg_low,
    input      [3:0]           cfg_shift,
    input      [11:0]          cfg_run,

    output reg                 out_valid,
    output reg [15:0]          out_corrected,      // signed
    output reg [TAG_WIDTH-1:0] out_tag,
    output     [15:0]          baseline
);

    reg [23:0] level;          // signed, 8 fraction bits
    reg        seeded;
    reg [11:0] run_count;
    reg        relock;

    assign baseline = level[23:8];

    // SUBTRACT AND STEP
    // The first primed set loads the baseline through the same adder as an
    // update, with a shift of 0, so its step is the whole difference.
    wire        seeding = in_primed && !seeded;
    wire [24:0] target = {in_data[15], in_data, 8'd0};
    wire [24:0] difference = target - {level[23], level};
    wire [3:0]  shift = seeding ? 4'd0 : cfg_shift;
    wire [24:0] step = $signed(difference) >>> shift;
    wire [16:0] raw = {in_data[15], in_data} - {level[23], level[23:8]};
    wire        clip = (raw[16] != raw[15]);
    wire [15:0] saturated = clip ? {raw[16], {15{!raw[16]}}} : raw[15:0];
    wire [15:0] corrected = (in_primed && seeded) ? saturated : 16'd0;

    reg        stage_primed;
    reg        stage_seeding;
    reg [23:0] stage_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            stage_primed <= 1'b0;
            seeded       <= 1'b0;
        end else begin
            out_valid    <= in_valid;
            stage_primed <= in_primed;
            if (in_valid && in_primed) begin
                seeded <= 1'b1;
            end
        end
    end

    // STAGE
    wire stage_clk;

    clock_gate u_stage_gate (
        .clk         (channel_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_corrected <= 16'd0;
            out_tag       <= {TAG_WIDTH{1'b0}};
            stage_seeding <= 1'b0;
            stage_step    <= 24'd0;
        end else begin
            out_corrected <= corrected;
            out_tag       <= in_tag;
            stage_seeding <= seeding;
            stage_step    <= step[23:0];
        end
    end

    // BASELINE UPDATE
    // The sum always fits 24 bits because each update moves the baseline toward
    // the new level and never past it.
    wire        update = out_valid && stage_primed;
    wire        below = out_corrected[15] || (out_corrected[14:0] < cfg_low);
    wire [11:0] run_increment = (run_count == 12'hFFF) ? run_count : (run_count + 12'd1);
    wire [11:0] run_next = below ? 12'd0 : run_increment;
    wire        run_reached = (cfg_run != 12'd0) && (run_next >= cfg_run);
    wire        update_clk;

    clock_gate u_update_gate (
        .clk         (channel_clk),
        .enable      (update),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            level     <= 24'd0;
            run_count <= 12'd0;
            relock    <= 1'b0;
        end else begin
            if (stage_seeding || below || relock) begin
                level <= level + stage_step;
            end
            run_count <= run_next;
            relock    <= !below && (relock || run_reached);
        end
    end

endmodule
