// BIST result collar: checks one macro's read data against the March background.
module mbist_collar #(
    parameter W = 64
) (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          clear,
    input          compare,
    input          expect_bit,
    input  [8:0]   compare_addr,
    input  [W-1:0] dout,
    output reg       fail,
    output reg [8:0] fail_addr
);

    // CHECK STAGE
    // The macro output arrives late in the cycle, so it is registered as it is and
    // compared one cycle later. Results settle two cycles after compare.
    // The data register is clocked only in the cycles whose read is compared, so it
    // stays still while the engine or queue reads the macro in operation.
    reg [W-1:0] dout_q;
    reg         compare_q;
    reg         expect_q;
    reg [8:0]   addr_q;
    wire        dout_clk;

    clock_gate u_dout_gate (
        .clk         (clk),
        .enable      (compare),
        .test_enable (scan_en),
        .gated_clk   (dout_clk)
    );

    always @(posedge dout_clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_q <= {W{1'b0}};
        end else begin
            dout_q <= dout;
        end
    end

    // The control registers are equal in every collar. Kept, so that synthesis does not
    // merge them into one register whose fanout crosses the die.
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_q <= 1'b0;
            expect_q  <= 1'b0;
            addr_q    <= 9'd0;
        end else begin
            compare_q <= compare;
            expect_q  <= expect_bit;
            addr_q    <= compare_addr;
        end
    end

    wire mismatch = |(dout_q ^ {W{expect_q}});

    // STICKY RESULT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail      <= 1'b0;
            fail_addr <= 9'd0;
        end else if (clear) begin
            fail      <= 1'b0;
            fail_addr <= 9'd0;
        end else if (compare_q && mismatch && !fail) begin
            fail      <= 1'b1;
            fail_addr <= addr_q;
        end
    end

endmodule
