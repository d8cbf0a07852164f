// Report queue: 512 records held in two 512x32 banks, with a one-record head stage.
module report_queue (
    input         clk,
    input         rst_n,
    input         bist_rst_n,            // chip reset alone: the core hold covers BIST runs
    input         scan_en,
    input         push,
    input  [63:0] push_data,
    output        full,
    output [9:0]  level,
    output        out_valid,
    output [63:0] out_data,
    input         out_take,

    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [8:0]  bist_addr,
    input         bist_data,
    input         bist_clear,
    input         bist_compare,
    input         bist_expect,
    input  [8:0]  bist_compare_addr,
    output [1:0]  bist_fail,
    output [17:0] bist_fail_addr
);

    reg [8:0]  wr_ptr;
    reg [8:0]  rd_ptr;
    reg [9:0]  stored;                // records written to the banks and not yet read
    reg [9:0]  held;                  // every record inside the queue
    reg        write_valid;
    reg [63:0] write_data;
    reg        read_pending;          // bank output holds read data in this cycle
    reg        read_valid;
    reg [63:0] read_data;
    reg        head_valid;
    reg [63:0] head_data;

    // PORT SCHEDULE
    // The banks have one port. A record in the write register takes it in every
    // cycle, so the register always drains and the queue accepts a record in every
    // cycle in which it holds fewer than 512. The head path reads the banks in a
    // cycle without a write; during a run of writes in every cycle it waits.
    wire write  = write_valid;
    wire read   = (stored != 10'd0) && !write_valid && !head_valid && !read_pending && !read_valid;
    wire take   = out_take && head_valid;
    wire accept = push && !full;

    assign full      = held[9];                // held stops at 512
    assign level     = held;
    assign out_valid = head_valid;
    assign out_data  = head_data;

    // WRITE REGISTER AND POINTERS
    wire write_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else if (accept) begin
            write_valid <= 1'b1;
        end else if (write) begin
            write_valid <= 1'b0;
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= 64'd0;
        end else begin
            write_data <= push_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= 9'd0;
            rd_ptr <= 9'd0;
            stored <= 10'd0;
        end else begin
            if (write) begin
                wr_ptr <= wr_ptr + 9'd1;
            end
            if (read) begin
                rd_ptr <= rd_ptr + 9'd1;
            end
            if (write) begin
                stored <= stored + 10'd1;
            end else if (read) begin
                stored <= stored - 10'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 10'd0;
        end else if (accept && !take) begin
            held <= held + 10'd1;
        end else if (take && !accept) begin
            held <= held - 10'd1;
        end
    end

    // BANKS
    wire [8:0]  bank_addr = read ? rd_ptr : wr_ptr;
    wire [31:0] dout_lo;
    wire [31:0] dout_hi;

    sram_512x32 u_lo (
        .clk       (clk),
        .men       (read || write),
        .wen       (write),
        .ren       (read),
        .addr      (bank_addr),
        .din       (write_data[31:0]),
        .bm        ({32{1'b1}}),
        .dout      (dout_lo),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_data}}),
        .bist_bm   ({32{1'b1}})
    );

    sram_512x32 u_hi (
        .clk       (clk),
        .men       (read || write),
        .wen       (write),
        .ren       (read),
        .addr      (bank_addr),
        .din       (write_data[63:32]),
        .bm        ({32{1'b1}}),
        .dout      (dout_hi),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_data}}),
        .bist_bm   ({32{1'b1}})
    );

    // READ PATH
    // The bank output arrives 6.48 ns after the clock at the slow corner, so it is
    // registered with no enable or select in front. Its register is clocked only
    // while the output holds a read.
    wire read_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_valid   <= 1'b0;
        end else begin
            read_pending <= read;
            read_valid   <= read_pending;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 64'd0;
        end else begin
            read_data <= {dout_hi, dout_lo};
        end
    end

    // HEAD RECORD
    wire head_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (read_valid) begin
            head_valid <= 1'b1;
        end else if (take) begin
            head_valid <= 1'b0;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_data <= 64'd0;
        end else begin
            head_data <= read_data;
        end
    end

    // BIST RESULTS
    // The queue is held in reset for the whole BIST run, so the collars take the chip
    // reset instead and keep their results through later core resets.
    mbist_collar #(.W(32)) u_collar_lo (
        .clk          (clk),
        .rst_n        (bist_rst_n),
        .scan_en      (scan_en),
        .clear        (bist_clear),
        .compare      (bist_compare),
        .expect_bit   (bist_expect),
        .compare_addr (bist_compare_addr),
        .dout         (dout_lo),
        .fail         (bist_fail[0]),
        .fail_addr    (bist_fail_addr[8:0])
    );

    mbist_collar #(.W(32)) u_collar_hi (
        .clk          (clk),
        .rst_n        (bist_rst_n),
        .scan_en      (scan_en),
        .clear        (bist_clear),
        .compare      (bist_compare),
        .expect_bit   (bist_expect),
        .compare_addr (bist_compare_addr),
        .dout         (dout_hi),
        .fail         (bist_fail[1]),
        .fail_addr    (bist_fail_addr[17:9])
    );

endmodule
