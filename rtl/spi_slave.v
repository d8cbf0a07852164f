// SPI mode 0 register port with toggle hand-off into the core clock.
module spi_slave (
    input             spi_sck,
    input             spi_cs_n,
    input             spi_mosi,
    output            spi_miso,
    input             rst_n,
    input             test_mode,
    input             clk,
    input             clk_rst_n,
    output reg [6:0]  read_addr,
    input      [31:0] read_data,
    output reg        write_valid,
    output reg [6:0]  write_addr,
    output reg [31:0] write_data
);

    wire        frame_rst_n;
    reg  [5:0]  bit_count;
    reg  [30:0] shift_in;
    reg  [31:0] shift_out;
    reg         frame_read;
    reg  [6:0]  frame_addr;
    wire        at_command;
    wire        at_turnaround;
    wire        at_last;

    reg         read_toggle;
    reg  [6:0]  read_request_addr;
    reg         write_toggle;
    reg  [6:0]  write_request_addr;
    reg  [31:0] write_request_data;
    wire        read_ack_sync;

    wire        read_toggle_sync;
    wire        write_toggle_sync;
    reg         read_seen;
    reg         write_seen;
    reg         read_pending;
    reg         read_ready;
    reg  [31:0] read_hold;
    reg         read_ack;
    wire        read_strobe;
    wire        write_strobe;

    // FRAME LOGIC
    // Chip select high clears the frame, so a frame with extra or missing
    // clocks cannot disturb the next one.
    assign frame_rst_n = test_mode ? rst_n : (rst_n && !spi_cs_n);

    assign at_command = (bit_count == 6'd7);
    assign at_turnaround = (bit_count == 6'd15);
    assign at_last = (bit_count == 6'd47);

    always @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
        end else if (bit_count != 6'd48) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    always @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_in <= 31'd0;
        end else begin
            shift_in <= {shift_in[29:0], spi_mosi};
        end
    end

    always @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            frame_read <= 1'b0;
            frame_addr <= 7'd0;
        end else if (at_command) begin
            frame_read <= shift_in[6];
            frame_addr <= {shift_in[5:0], spi_mosi};
        end
    end

    // Read data bit 31 goes out at edge 16, a full SCK period ahead of the
    // edge that samples it. The hold register is taken only once the core
    // side has acknowledged this frame's request.
    always @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_out <= 32'd0;
        end else if (at_turnaround) begin
            if (frame_read && (read_ack_sync == read_toggle)) begin
                shift_out <= read_hold;
            end
        end else begin
            shift_out <= {shift_out[30:0], 1'b0};
        end
    end

    assign spi_miso = shift_out[31];

    // HAND-OFF REGISTERS
    // These survive chip select, so an aborted frame never produces a transfer.
    always @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            read_toggle <= 1'b0;
            read_request_addr <= 7'd0;
        end else if (at_command && shift_in[6]) begin
            read_toggle <= !read_toggle;
            read_request_addr <= {shift_in[5:0], spi_mosi};
        end
    end

    always @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            write_toggle <= 1'b0;
            write_request_addr <= 7'd0;
            write_request_data <= 32'd0;
        end else if (at_last && !frame_read) begin
            write_toggle <= !write_toggle;
            write_request_addr <= frame_addr;
            write_request_data <= {shift_in, spi_mosi};
        end
    end

    sync_cell u_ack_sync (
        .clk   (spi_sck),
        .rst_n (rst_n),
        .d     (read_ack),
        .q     (read_ack_sync)
    );

    // CORE SIDE
    sync_cell u_read_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (read_toggle),
        .q     (read_toggle_sync)
    );

    sync_cell u_write_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (write_toggle),
        .q     (write_toggle_sync)
    );

    assign read_strobe = read_toggle_sync ^ read_seen;
    assign write_strobe = write_toggle_sync ^ write_seen;

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            read_seen <= 1'b0;
            write_seen <= 1'b0;
        end else begin
            read_seen <= read_toggle_sync;
            write_seen <= write_toggle_sync;
        end
    end

    // Request fields are stable from their toggle until the next frame, so
    // they are sampled on the synchronized strobe.
    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            read_addr <= 7'd0;
            write_valid <= 1'b0;
            write_addr <= 7'd0;
            write_data <= 32'd0;
        end else begin
            write_valid <= write_strobe;
            if (read_strobe) begin
                read_addr <= read_request_addr;
            end
            if (write_strobe) begin
                write_addr <= write_request_addr;
                write_data <= write_request_data;
            end
        end
    end

    // READ ANSWER
    // The register file samples its read values a cycle after read_addr
    // changes, so the hold register waits a second cycle for them.
    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            read_pending <= 1'b0;
            read_ready <= 1'b0;
            read_hold <= 32'd0;
            read_ack <= 1'b0;
        end else if (read_ready) begin
            read_ready <= 1'b0;
            read_hold <= read_data;
            read_ack <= read_seen;
        end else if (read_pending) begin
            read_pending <= 1'b0;
            read_ready <= 1'b1;
        end else if (read_strobe) begin
            read_pending <= 1'b1;
        end
    end

endmodule
