// Two-threshold classifier that turns a corrected sample into a table request.
module classifier (
    input             clk,
    input             channel_clk,        // ahead of the channel's reset gate
    input             rst_n,
    input             scan_en,

    input             in_valid,
    input      [15:0] in_corrected,       // signed
    input             in_position_valid,
    input      [15:0] in_track,
    input      [15:0] in_angle,

    input      [14:0] cfg_low,
    input      [14:0] cfg_high,

    output reg        out_valid,
    output reg        out_table,
    output reg        out_candidate,
    output reg        out_direct,
    output reg [14:0] out_amplitude,
    output reg [15:0] out_track,
    output reg [8:0]  out_set,
    output reg [6:0]  out_fine
);

    // Thresholds are unsigned, so a negative sample is below both.
    wire positive = !in_corrected[15];
    wire at_high = positive && (in_corrected[14:0] >= cfg_high);
    wire at_low = positive && (in_corrected[14:0] >= cfg_low);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // REQUEST FIELDS
    // The fields are used only together with out_valid.
    wire field_clk;

    clock_gate u_field_gate (
        .clk         (channel_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_table     <= 1'b0;
            out_candidate <= 1'b0;
            out_direct    <= 1'b0;
            out_amplitude <= 15'd0;
            out_track     <= 16'd0;
            out_set       <= 9'd0;
            out_fine      <= 7'd0;
        end else begin
            out_table     <= in_position_valid;
            out_candidate <= in_position_valid && at_low && !at_high;
            out_direct    <= in_position_valid && at_high;
            out_amplitude <= in_corrected[14:0];
            out_track     <= in_track;
            out_set       <= in_angle[15:7];
            out_fine      <= in_angle[6:0];
        end
    end

endmodule
