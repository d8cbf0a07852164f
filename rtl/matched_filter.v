// Symmetric matched filter along the track with pre-added mirrored taps.
module matched_filter #(
    parameter TAPS = 9,
    parameter TAG_WIDTH = 33
) (
    input                        clk,
    input                        channel_clk,        // ahead of the channel's reset gate
    input                        rst_n,
    input                        scan_en,

    input                        in_valid,
    input      [11:0]            in_sample,
    input      [TAG_WIDTH-1:0]   in_tag,
    input      [5*(TAPS+1)-1:0]  coeff,              // COEFF_j at [10*j+9:10*j]

    output reg                   out_valid,
    output reg                   out_primed,
    output reg [15:0]            out_data,           // signed
    output reg [TAG_WIDTH-1:0]   out_tag
);

    localparam MIDDLE = (TAPS - 1) / 2;
    localparam PRODUCTS = MIDDLE + 1;
    localparam PAIRS = (PRODUCTS + 1) / 2;
    localparam [3:0] FULL = TAPS;
    localparam [3:0] BEFORE_FULL = TAPS - 1;

    // STAGE CONTROL
    reg [3:0] taken;                                 // sets since reset, up to TAPS
    reg       history_valid;
    reg       history_primed;
    reg       presum_valid;
    reg       presum_primed;
    reg       product_valid;
    reg       product_primed;
    reg       pair_valid;
    reg       pair_primed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken          <= 4'd0;
            history_valid  <= 1'b0;
            history_primed <= 1'b0;
        end else begin
            history_valid  <= in_valid;
            history_primed <= (taken >= BEFORE_FULL);
            if (in_valid) begin
                if (taken != FULL) begin
                    taken <= taken + 4'd1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            presum_valid   <= 1'b0;
            presum_primed  <= 1'b0;
            product_valid  <= 1'b0;
            product_primed <= 1'b0;
            pair_valid     <= 1'b0;
            pair_primed    <= 1'b0;
        end else begin
            presum_valid   <= history_valid;
            presum_primed  <= history_primed;
            product_valid  <= presum_valid;
            product_primed <= presum_primed;
            pair_valid     <= product_valid;
            pair_primed    <= product_primed;
        end
    end

    // STAGE CLOCKS
    // Each stage group is clocked only when the stage ahead of it holds a set.
    wire history_clk;
    wire presum_clk;
    wire product_clk;
    wire pair_clk;
    wire output_clk;

    clock_gate u_history_gate (
        .clk         (channel_clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    clock_gate u_presum_gate (
        .clk         (channel_clk),
        .enable      (history_valid),
        .test_enable (scan_en),
        .gated_clk   (presum_clk)
    );

    clock_gate u_product_gate (
        .clk         (channel_clk),
        .enable      (presum_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_pair_gate (
        .clk         (channel_clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    clock_gate u_output_gate (
        .clk         (channel_clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // HISTORY
    // Sample x[n-i] sits at bits [12*i+11:12*i].
    reg [12*TAPS-1:0]   history;
    reg [TAG_WIDTH-1:0] history_tag;

    always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history     <= {12*TAPS{1'b0}};
            history_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            history     <= {history[12*TAPS-13:0], in_sample};
            history_tag <= in_tag;
        end
    end

    // STAGE TAGS
    reg [TAG_WIDTH-1:0] presum_tag;
    reg [TAG_WIDTH-1:0] product_tag;
    reg [TAG_WIDTH-1:0] pair_tag;

    always @(posedge presum_clk or negedge rst_n) begin
        if (!rst_n) begin
            presum_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            presum_tag <= history_tag;
        end
    end

    always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            product_tag <= presum_tag;
        end
    end

    always @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_tag <= {TAG_WIDTH{1'b0}};
        end else begin
            pair_tag <= product_tag;
        end
    end

    // PRE-ADD AND MULTIPLY
    wire [24*PRODUCTS-1:0] product_bus;

    genvar j;
    generate
        for (j = 0; j < PRODUCTS; j = j + 1) begin : g_tap
            wire [11:0] near_sample = history[12*j+11:12*j];
            wire [12:0] presum_next;
            reg  [12:0] presum;
            reg  [23:0] product;

            if (j == MIDDLE) begin : g_centre
                assign presum_next = {1'b0, near_sample};
            end else begin : g_outer
                wire [11:0] far_sample = history[12*(TAPS-1-j)+11:12*(TAPS-1-j)];
                assign presum_next = {1'b0, near_sample} + {1'b0, far_sample};
            end

            always @(posedge presum_clk or negedge rst_n) begin
                if (!rst_n) begin
                    presum <= 13'd0;
                end else begin
                    presum <= presum_next;
                end
            end

            always @(posedge product_clk or negedge rst_n) begin
                if (!rst_n) begin
                    product <= 24'd0;
                end else begin
                    product <= $signed({1'b0, presum}) * $signed(coeff[10*j+9:10*j]);
                end
            end

            assign product_bus[24*j+23:24*j] = product;
        end
    endgenerate

    // ADDER TREE, FIRST LEVEL
    wire [25*PAIRS-1:0] pair_bus;

    genvar i;
    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : g_pair
            wire [24:0] pair_next;
            reg  [24:0] pair;

            if (2*i+1 < PRODUCTS) begin : g_two
                assign pair_next = $signed(product_bus[48*i+23:48*i]) + $signed(product_bus[48*i+47:48*i+24]);
            end else begin : g_one
                assign pair_next = {product_bus[48*i+23], product_bus[48*i+23:48*i]};
            end

            always @(posedge pair_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair <= 25'd0;
                end else begin
                    pair <= pair_next;
                end
            end

            assign pair_bus[25*i+24:25*i] = pair;
        end
    endgenerate

    // ADDER TREE, SECOND LEVEL, SCALE AND SATURATE
    reg [26:0] accumulator;
    integer    k;

    always @(*) begin
        accumulator = 27'd0;
        for (k = 0; k < PAIRS; k = k + 1) begin
            accumulator = accumulator + {{2{pair_bus[25*k+24]}}, pair_bus[25*k +: 25]};
        end
    end

    wire [18:0] scaled = accumulator[26:8];
    wire        overflow = (scaled[18:15] != {4{scaled[18]}});
    wire [15:0] saturated = overflow ? {scaled[18], {15{!scaled[18]}}} : scaled[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_primed <= 1'b0;
        end else begin
            out_valid  <= pair_valid;
            out_primed <= pair_primed;
        end
    end

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 16'd0;
            out_tag  <= {TAG_WIDTH{1'b0}};
        end else begin
            out_data <= saturated;
            out_tag  <= pair_tag;
        end
    end

endmodule
