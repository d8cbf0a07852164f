// Host register map with counters, interrupt and BIST control.
module register_file #(
    parameter TAPS = 9
) (
    input                             clk,
    input                             rst_n,
    input                             scan_en,

    // HOST ACCESS
    input      [6:0]                  read_addr,
    output reg [31:0]                 read_data,
    input                             write_valid,
    input      [6:0]                  write_addr,
    input      [31:0]                 write_data,

    // CONTROL
    output reg                        core_reset,
    output reg                        adc_reset,
    output reg                        track_load,
    output reg [15:0]                 track_load_value,
    output reg                        irq,

    // BIST
    output reg                        bist_start,
    output reg                        bist_running,
    input                             bist_busy,
    input                             bist_idle,
    input                             bist_done,
    input      [10:0]                 bist_fail,
    input      [98:0]                 bist_fail_addr,

    // STATUS SOURCES
    input                             core_busy,
    input                             position_valid,
    input      [15:0]                 position_track,
    input      [15:0]                 position_angle,
    input      [9:0]                  queue_level,
    input      [47:0]                 baseline,

    // EVENTS
    input      [2:0]                  ev_processed,
    input      [2:0]                  ev_skipped,
    input      [2:0]                  ev_record,
    input      [2:0]                  ev_drop,
    input      [2:0]                  ev_evict,
    input                             ev_push,
    input                             ev_overflow,

    // CHANNEL CONFIGURATION
    output     [30*((TAPS+1)/2)-1:0]  cfg_coeff,
    output     [44:0]                 cfg_low,
    output     [44:0]                 cfg_high,
    output     [62:0]                 cfg_report,
    output     [11:0]                 cfg_haze_shift,
    output     [35:0]                 cfg_haze_run,
    output reg [6:0]                  cfg_angle_window,
    output reg [3:0]                  cfg_track_window
);

    localparam HALF = (TAPS - 1) / 2;
    localparam NCOEF = HALF + 1;
    localparam [31:0] CHIP_ID = 32'h44445001;
    localparam [3:0] FIRST_COEFF = 4'h6;
    localparam [10*NCOEF-1:0] COEFF_RESET = {10'd256, {(10*HALF){1'b0}}};

    wire         cfg_clk;
    wire         result_clk;
    wire         write_control;
    wire         write_irq_status;
    wire         start_request;
    wire         start_accept;
    wire         start_refuse;
    reg          counter_clear;
    reg          bist_done_delay;
    reg          bist_done_flag;
    reg          bist_pass_flag;
    reg          bist_refused_flag;
    reg  [10:0]  result_fail;
    reg  [98:0]  result_addr;
    reg  [3:0]   irq_enable;
    reg  [3:0]   irq_status;
    wire [3:0]   irq_event;
    wire [3:0]   irq_clear;
    wire [15:0]  counter_event;
    wire [511:0] counts;            // 32 bits a counter, see counter_event
    wire [95:0]  channel_read;
    reg  [31:0]  result_value;
    reg  [31:0]  result_read;
    reg  [31:0]  global_value;
    reg  [31:0]  global_read;

    genvar index;

    // CLOCK GATES
    clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (bist_done_delay),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // WRITE DECODE
    assign write_control = write_valid && (write_addr == 7'h01);
    assign write_irq_status = write_valid && (write_addr == 7'h03);

    // GLOBAL CONFIGURATION
    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset <= 1'b0;
            adc_reset <= 1'b0;
            irq_enable <= 4'd0;
            cfg_angle_window <= 7'd4;
            cfg_track_window <= 4'd2;
            track_load_value <= 16'd0;
        end else begin
            if (write_control) begin
                core_reset <= write_data[0];
                adc_reset <= write_data[1];
            end
            if (write_valid && (write_addr == 7'h04)) begin
                irq_enable <= write_data[3:0];
            end
            if (write_valid && (write_addr == 7'h05)) begin
                cfg_angle_window <= write_data[6:0];
            end
            if (write_valid && (write_addr == 7'h06)) begin
                cfg_track_window <= write_data[3:0];
            end
            if (write_valid && (write_addr == 7'h08)) begin
                track_load_value <= write_data[15:0];
            end
        end
    end

    // COMMAND PULSES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter_clear <= 1'b0;
            track_load <= 1'b0;
        end else begin
            counter_clear <= write_control && write_data[2];
            track_load <= write_valid && (write_addr == 7'h08);
        end
    end

    // BIST CONTROL
    // A start needs core_reset set by the same write, so the datapath is
    // already held when the macros switch to their BIST ports.
    assign start_request = write_control && write_data[3];
    assign start_accept = start_request && write_data[0] && !bist_running && !bist_busy && bist_idle;
    assign start_refuse = start_request && !start_accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
            bist_running <= 1'b0;
            bist_done_delay <= 1'b0;
        end else begin
            bist_start <= start_accept;
            bist_done_delay <= bist_done;
            if (start_accept) begin
                bist_running <= 1'b1;
            end else if (bist_done_delay) begin
                bist_running <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_done_flag <= 1'b0;
            bist_pass_flag <= 1'b0;
            bist_refused_flag <= 1'b0;
        end else if (start_accept) begin
            bist_done_flag <= 1'b0;
            bist_pass_flag <= 1'b0;
            bist_refused_flag <= 1'b0;
        end else begin
            if (bist_done_delay) begin
                bist_done_flag <= 1'b1;
                bist_pass_flag <= !(|bist_fail);
            end
            if (start_refuse) begin
                bist_refused_flag <= 1'b1;
            end
        end
    end

    // Results are taken one cycle after the done pulse, once the collars
    // have registered the last compare.
    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_fail <= 11'd0;
            result_addr <= 99'd0;
        end else if (bist_done_delay) begin
            result_fail <= bist_fail;
            result_addr <= bist_fail_addr;
        end
    end

    // INTERRUPT
    // An event in the same cycle as its clear keeps the bit set.
    assign irq_event = {start_refuse, bist_done_delay, (|ev_drop) || ev_overflow, ev_push};
    assign irq_clear = write_irq_status ? write_data[3:0] : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_event;
            irq <= |(irq_status & irq_enable);
        end
    end

    // COUNTERS
    // A clear in the same cycle as an event wins. Each counter is clocked only on its
    // event or a clear.
    assign counter_event = {ev_overflow, ev_evict, ev_drop, ev_record, ev_skipped, ev_processed};

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_counter
            reg [31:0] count;
            wire       count_clk;

            clock_gate u_count_gate (
                .clk         (clk),
                .enable      (counter_clear || counter_event[index]),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 32'd0;
                end else if (counter_clear) begin
                    count <= 32'd0;
                end else begin
                    count <= count + 32'd1;
                end
            end

            assign counts[32*index +: 32] = count;
        end
    endgenerate

    // CHANNEL REGISTERS
    generate
        for (index = 0; index < 3; index = index + 1) begin : g_channel
            wire                 write_channel;
            reg  [14:0]          low;
            reg  [14:0]          high;
            reg  [20:0]          report;
            reg  [3:0]           haze_shift;
            reg  [11:0]          haze_run;
            reg  [10*NCOEF-1:0]  coeff;
            reg  [59:0]          coeff_padded;
            wire [15:0]          channel_baseline;
            reg  [31:0]          read_value;
            reg  [31:0]          read_sample;
            integer              tap;

            wire                 channel_clk;

            assign write_channel = write_valid && (write_addr[6:4] == index + 1);

            // Each channel's registers sit in its own strip, so they get a gate of their own
            // and a compact branch of the clock tree.
            clock_gate u_channel_gate (
                .clk         (clk),
                .enable      (write_channel),
                .test_enable (scan_en),
                .gated_clk   (channel_clk)
            );

            always @(posedge channel_clk or negedge rst_n) begin
                if (!rst_n) begin
                    low <= 15'd100;
                    high <= 15'd4000;
                    report <= 21'd250;
                    haze_shift <= 4'd6;
                    haze_run <= 12'd256;
                    coeff <= COEFF_RESET;
                end else if (write_channel) begin
                    case (write_addr[3:0])
                        4'h0: low <= write_data[14:0];
                        4'h1: high <= write_data[14:0];
                        4'h2: report <= write_data[20:0];
                        4'h3: haze_shift <= write_data[3:0];
                        4'h4: haze_run <= write_data[11:0];
                        // Constant selects only, because the netlist Yosys writes for a
                        // variable select on the left side is evaluated wrongly by Verilator.
                        default: begin
                            for (tap = 0; tap < NCOEF; tap = tap + 1) begin
                                if (write_addr[3:0] == FIRST_COEFF + tap[3:0]) begin
                                    coeff[10*tap +: 10] <= write_data[9:0];
                                end
                            end
                        end
                    endcase
                end
            end

            assign cfg_low[15*index +: 15] = low;
            assign cfg_high[15*index +: 15] = high;
            assign cfg_report[21*index +: 21] = report;
            assign cfg_haze_shift[4*index +: 4] = haze_shift;
            assign cfg_haze_run[12*index +: 12] = haze_run;
            assign cfg_coeff[10*NCOEF*index +: 10*NCOEF] = coeff;

            always @(*) begin
                coeff_padded = 60'd0;
                coeff_padded[10*NCOEF-1:0] = coeff;
            end
            assign channel_baseline = baseline[16*index +: 16];

            always @(*) begin
                case (read_addr[3:0])
                    4'h0: read_value = {17'd0, low};
                    4'h1: read_value = {17'd0, high};
                    4'h2: read_value = {11'd0, report};
                    4'h3: read_value = {28'd0, haze_shift};
                    4'h4: read_value = {20'd0, haze_run};
                    4'h5: read_value = {{16{channel_baseline[15]}}, channel_baseline};
                    4'h6: read_value = {22'd0, coeff_padded[9:0]};
                    4'h7: read_value = {22'd0, coeff_padded[19:10]};
                    4'h8: read_value = {22'd0, coeff_padded[29:20]};
                    4'h9: read_value = {22'd0, coeff_padded[39:30]};
                    4'hA: read_value = {22'd0, coeff_padded[49:40]};
                    4'hB: read_value = {22'd0, coeff_padded[59:50]};
                    4'hC: read_value = counts[32*index +: 32];
                    4'hD: read_value = counts[32*(index+3) +: 32];
                    4'hE: read_value = counts[32*(index+6) +: 32];
                    default: read_value = counts[32*(index+9) +: 32];
                endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_sample <= 32'd0;
                end else begin
                    read_sample <= read_value;
                end
            end

            assign channel_read[32*index +: 32] = read_sample;
        end
    endgenerate

    // READ STAGE
    // Read values are registered per group, next to their sources, to split the
    // path across the core. read_data is valid two cycles after read_addr changes.
    always @(*) begin
        case (read_addr[3:0])
            4'h8: result_value = {result_fail[0], 22'd0, result_addr[8:0]};
            4'h9: result_value = {result_fail[1], 22'd0, result_addr[17:9]};
            4'hA: result_value = {result_fail[2], 22'd0, result_addr[26:18]};
            4'hB: result_value = {result_fail[3], 22'd0, result_addr[35:27]};
            4'hC: result_value = {result_fail[4], 22'd0, result_addr[44:36]};
            4'hD: result_value = {result_fail[5], 22'd0, result_addr[53:45]};
            4'hE: result_value = {result_fail[6], 22'd0, result_addr[62:54]};
            4'hF: result_value = {result_fail[7], 22'd0, result_addr[71:63]};
            4'h0: result_value = {result_fail[8], 22'd0, result_addr[80:72]};
            4'h1: result_value = {result_fail[9], 22'd0, result_addr[89:81]};
            4'h2: result_value = {result_fail[10], 22'd0, result_addr[98:90]};
            default: result_value = 32'd0;
        endcase
    end

    // global registers and EVICTIONS_N
    always @(*) begin
        global_value = 32'd0;
        if (read_addr[6]) begin
            case (read_addr[3:0])
                4'h0: global_value = counts[32*12 +: 32];
                4'h1: global_value = counts[32*13 +: 32];
                4'h2: global_value = counts[32*14 +: 32];
                default: global_value = 32'd0;
            endcase
        end else begin
            case (read_addr[3:0])
                4'h0: global_value = CHIP_ID;
                4'h1: global_value = {30'd0, adc_reset, core_reset};
                4'h2: global_value = {26'd0, bist_refused_flag, bist_pass_flag, bist_done_flag, bist_running, position_valid, core_busy};
                4'h3: global_value = {28'd0, irq_status};
                4'h4: global_value = {28'd0, irq_enable};
                4'h5: global_value = {25'd0, cfg_angle_window};
                4'h6: global_value = {28'd0, cfg_track_window};
                4'h7: global_value = {position_track, position_angle};
                4'h9: global_value = counts[32*15 +: 32];
                4'hA: global_value = {22'd0, queue_level};
                4'hB: global_value = TAPS;
                default: global_value = 32'd0;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_read <= 32'd0;
            global_read <= 32'd0;
        end else begin
            result_read <= result_value;
            global_read <= global_value;
        end
    end

    // READ MUX
    always @(*) begin
        read_data = 32'd0;
        case (read_addr[6:4])
            3'd0: read_data = global_read;
            3'd1: read_data = channel_read[31:0];
            3'd2: read_data = channel_read[63:32];
            3'd3: read_data = channel_read[95:64];
            3'd4: read_data = (read_addr[3]) ? result_read : global_read;
            3'd5: read_data = (read_addr[3:2] == 2'b00) ? result_read : 32'd0;
            default: read_data = 32'd0;
        endcase
    end

endmodule
