// Report arbiter: per-channel record FIFOs drained round robin into the report queue.
module report_arbiter (
    input          clk,
    input          rst_n,
    input          scan_en,
    input  [2:0]   rec_valid,
    input  [191:0] rec_data,
    output [2:0]   ev_drop,
    output         push,
    output [63:0]  push_data,
    input          full
);

    wire [2:0]   nonempty;
    wire [2:0]   pop;
    wire [191:0] head;                // head record of channel n at [64n+63:64n]

    // CHANNEL FIFOS
    // A record that arrives while its FIFO holds four is dropped, even when the
    // arbiter frees a slot in the same cycle.
    genvar n;
    genvar entry;
    generate
        for (n = 0; n < 3; n = n + 1) begin : g_fifo
            wire [255:0] slot;
            reg  [1:0]   wr_ptr;
            reg  [1:0]   rd_ptr;
            reg  [2:0]   count;
            reg          drop;

            wire accept = rec_valid[n] && !count[2];

            assign nonempty[n]        = (count != 3'd0);
            assign head[64 * n +: 64] = slot[64 * rd_ptr +: 64];
            assign ev_drop[n]         = drop;

            // SLOTS
            // Each slot has its own clock gate, so that a record clocks only the slot
            // that it is written to.
            for (entry = 0; entry < 4; entry = entry + 1) begin : g_slot
                wire       slot_clk;
                reg [63:0] record;

                clock_gate u_slot_gate (
                    .clk         (clk),
                    .enable      (accept && (wr_ptr == entry)),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clk)
                );

                always @(posedge slot_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        record <= 64'd0;
                    end else begin
                        record <= rec_data[64 * n +: 64];
                    end
                end

                assign slot[64 * entry +: 64] = record;
            end

            // POINTERS AND COUNT
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wr_ptr <= 2'd0;
                    rd_ptr <= 2'd0;
                    count  <= 3'd0;
                    drop   <= 1'b0;
                end else begin
                    drop <= rec_valid[n] && count[2];
                    if (accept) begin
                        wr_ptr <= wr_ptr + 2'd1;
                    end
                    if (pop[n]) begin
                        rd_ptr <= rd_ptr + 2'd1;
                    end
                    if (accept && !pop[n]) begin
                        count <= count + 3'd1;
                    end else if (pop[n] && !accept) begin
                        count <= count - 3'd1;
                    end
                end
            end
        end
    endgenerate

    // ROUND ROBIN
    reg [1:0] last;                   // channel served last
    reg [2:0] grant;

    always @(*) begin
        case (last)
            2'd0:    grant = nonempty[1] ? 3'b010 : nonempty[2] ? 3'b100 : nonempty[0] ? 3'b001 : 3'b000;
            2'd1:    grant = nonempty[2] ? 3'b100 : nonempty[0] ? 3'b001 : nonempty[1] ? 3'b010 : 3'b000;
            default: grant = nonempty[0] ? 3'b001 : nonempty[1] ? 3'b010 : nonempty[2] ? 3'b100 : 3'b000;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= 2'd2;
        end else if (pop[0]) begin
            last <= 2'd0;
        end else if (pop[1]) begin
            last <= 2'd1;
        end else if (pop[2]) begin
            last <= 2'd2;
        end
    end

    // QUEUE TRANSFER
    // push is asserted only for a record that the queue takes in this cycle.
    assign push = (grant != 3'b000) && !full;
    assign pop  = push ? grant : 3'b000;

    assign push_data = ({64{grant[0]}} & head[63:0])
                     | ({64{grant[1]}} & head[127:64])
                     | ({64{grant[2]}} & head[191:128]);

endmodule
