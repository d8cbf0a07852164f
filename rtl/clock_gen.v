// Clock dividers and test-mode clock selection for the core.
module clock_gen (
    input  clk,
    input  rst_n,
    input  rst_fall_n,
    input  test_mode,
    input  adc_clk,
    input  spi_sck,
    output adc_clk_tree,
    output spi_sck_tree,
    output clk_half_q,
    output rpt_clk,
    output half_phase
);

    reg  half_divider;
    reg  half_q_divider;
    wire half_buffered;
    wire half_q_buffered;

    // DIVIDE BY TWO ON THE RISING EDGE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_divider <= 1'b0;
        end else begin
            half_divider <= !half_divider;
        end
    end

    sg13g2_buf_4 u_half_buf (
        .A (half_divider),
        .X (half_buffered)
    );

    // QUARTER-PERIOD COPY ON THE FALLING EDGE
    // This flop samples the divider half a clk period after it toggles, so
    // clk_half_q rises 4.35 ns after clk_half. Scan insertion must leave this
    // flop out of the chains. Its reset is released on the falling edge too, so the
    // release has a whole period to reach it.
    always @(negedge clk or negedge rst_fall_n) begin
        if (!rst_fall_n) begin
            half_q_divider <= 1'b0;
        end else begin
            half_q_divider <= half_divider;
        end
    end

    sg13g2_buf_4 u_half_q_buf (
        .A (half_q_divider),
        .X (half_q_buffered)
    );

    // TEST MODE SELECTS CLK
    // The test branch is stopped in operation, so that the delay stages that balance it
    // against the register tree do not toggle while the muxes pass the functional clocks.
    wire test_clk;

    clock_gate u_test_gate (
        .clk         (clk),
        .enable      (test_mode),
        .test_enable (1'b0),
        .gated_clk   (test_clk)
    );

    clock_mux u_half_mux (
        .clk_func (half_buffered),
        .clk_test (test_clk),
        .select   (test_mode),
        .clk_out  (rpt_clk)
    );

    clock_mux u_half_q_mux (
        .clk_func (half_q_buffered),
        .clk_test (test_clk),
        .select   (test_mode),
        .clk_out  (clk_half_q)
    );

    clock_mux u_adc_mux (
        .clk_func (adc_clk),
        .clk_test (test_clk),
        .select   (test_mode),
        .clk_out  (adc_clk_tree)
    );

    clock_mux u_spi_mux (
        .clk_func (spi_sck),
        .clk_test (test_clk),
        .select   (test_mode),
        .clk_out  (spi_sck_tree)
    );

    assign half_phase = half_divider;

endmodule
