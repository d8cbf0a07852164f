// Detector-head core: clocks, resets, host port, sample path, channels and report path.
module ddp_core #(
    parameter TAPS = 9
) (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,
    input  [3:0]  scan_in,
    output [3:0]  scan_out,
    input         adc_clk,
    input         adc_frame,
    input  [17:0] adc_data,
    input         spindle_index,
    input         angle_tick,
    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        irq,
    output        rpt_clk,
    output        rpt_valid,
    output [15:0] rpt_data
);

    localparam NCOEF = (TAPS + 1) / 2;

    // CLOCKS AND RESETS
    wire                 adc_clk_tree;
    wire                 spi_sck_tree;
    wire                 clk_half_q;
    wire                 half_phase;
    wire                 bist_clk;
    wire                 rst_clk_n;
    wire                 core_rst_n;       // position tracker and report path
    wire [2:0]           channel_rst_n;
    wire                 rst_half_q_n;
    wire                 rst_clk_fall_n;
    wire                 fifo_rd_rst_n;
    wire                 fifo_wr_rst_n;
    wire                 core_hold_next;
    reg                  core_run;
    reg [2:0]            channel_run;
    reg                  adc_run;

    // SAMPLE PATH
    wire                 set_valid;
    wire [35:0]          set_data;
    wire                 sample_valid;
    wire [35:0]          sample_data;
    wire                 adc_overflow;
    wire                 position_valid;
    wire [15:0]          position_track;
    wire [15:0]          position_angle;

    // HOST PORT AND REGISTERS
    wire [6:0]           read_addr;
    wire [31:0]          read_data;
    wire                 write_valid;
    wire [6:0]           write_addr;
    wire [31:0]          write_data;
    wire                 core_reset;
    wire                 adc_reset;
    wire                 track_load;
    wire [15:0]          track_load_value;
    wire                 core_busy;
    wire [30*NCOEF-1:0]  cfg_coeff;
    wire [44:0]          cfg_low;
    wire [44:0]          cfg_high;
    wire [62:0]          cfg_report;
    wire [11:0]          cfg_haze_shift;
    wire [35:0]          cfg_haze_run;
    wire [6:0]           cfg_angle_window;
    wire [3:0]           cfg_track_window;

    // CHANNELS AND REPORT PATH
    wire [2:0]           sweep_busy;
    wire [47:0]          baseline;
    wire [2:0]           ev_processed;
    wire [2:0]           ev_skipped;
    wire [2:0]           ev_record;
    wire [2:0]           ev_evict;
    wire [2:0]           ev_drop;
    wire [2:0]           channel_rec_valid;
    wire [191:0]         channel_rec_data;
    wire                 queue_push;
    wire [63:0]          queue_push_data;
    wire                 queue_full;
    wire [9:0]           queue_level;
    wire                 queue_out_valid;
    wire [63:0]          queue_out_data;
    wire                 queue_out_take;

    // BIST BUS
    wire                 bist_start;
    wire                 bist_running;
    wire                 bist_busy;
    wire                 bist_done;
    wire                 bist_idle;
    wire                 bist_en;
    wire                 bist_men;
    wire                 bist_wen;
    wire                 bist_ren;
    wire [8:0]           bist_addr;
    wire                 bist_data;
    wire                 bist_compare;
    wire                 bist_expect;
    wire [8:0]           bist_compare_addr;
    wire                 bist_clear;
    wire [10:0]          bist_fail;          // macro m at bit m
    wire [98:0]          bist_fail_addr;     // macro m at [9*m+8:9*m]

    // CLOCK GENERATION
    clock_gen u_clocks (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .rst_fall_n   (rst_clk_fall_n),
        .test_mode    (test_mode),
        .adc_clk      (adc_clk),
        .spi_sck      (spi_sck),
        .adc_clk_tree (adc_clk_tree),
        .spi_sck_tree (spi_sck_tree),
        .clk_half_q   (clk_half_q),
        .rpt_clk      (rpt_clk),
        .half_phase   (half_phase)
    );

    // CHIP RESET
    reset_sync u_rst_clk (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_clk_n)
    );

    reset_sync #(
        .FALLING (1)
    ) u_rst_clk_fall (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_clk_fall_n)
    );

    // CORE HOLD
    // The datapath stays in reset until BIST has ended and its ports have
    // been idle for two cycles, whatever core_reset says.
    assign core_hold_next = core_reset || bist_running || bist_busy || !bist_idle;

    (* keep *)
    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            core_run <= 1'b0;
        end else begin
            core_run <= !core_hold_next;
        end
    end

    assign core_rst_n = test_mode ? rst_n : core_run;

    // CHANNEL RESET COPIES
    // Each channel strip takes the datapath reset from its own copy of core_run, which is
    // placed among the strip's registers. One register for the whole die missed recovery
    // on its far loads. core_run and each copy are blocks of their own with keep, so that
    // synthesis does not merge them.
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : g_channel_run
            (* keep *)
            always @(posedge clk or negedge rst_clk_n) begin
                if (!rst_clk_n) begin
                    channel_run[copy] <= 1'b0;
                end else begin
                    channel_run[copy] <= !core_hold_next;
                end
            end

            assign channel_rst_n[copy] = test_mode ? rst_n : channel_run[copy];
        end
    endgenerate

    // The report output flops take the chip reset alone. A core reset reaches them
    // through the serializer's beat register, so the port still changes only a
    // quarter period after rpt_clk rises.
    reset_sync u_rst_half_q (
        .clk       (clk_half_q),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_half_q_n)
    );

    // ADC PORT HOLD
    // The FIFO read side leaves reset only after the table sweeps, and the
    // write side follows through its own synchronizer on adc_clk.
    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            adc_run <= 1'b0;
        end else begin
            adc_run <= !core_hold_next && core_run && !adc_reset && !(|sweep_busy);
        end
    end

    assign fifo_rd_rst_n = test_mode ? rst_n : adc_run;

    reset_sync u_rst_adc (
        .clk       (adc_clk_tree),
        .rst_n     (fifo_rd_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fifo_wr_rst_n)
    );

    assign core_busy = !core_run || (|sweep_busy);

    // SAMPLE PATH
    adc_capture u_adc (
        .clk       (adc_clk_tree),
        .rst_n     (fifo_wr_rst_n),
        .adc_frame (adc_frame),
        .adc_data  (adc_data),
        .set_valid (set_valid),
        .set_data  (set_data)
    );

    sample_fifo u_fifo (
        .wr_clk    (adc_clk_tree),
        .wr_rst_n  (fifo_wr_rst_n),
        .wr_valid  (set_valid),
        .wr_data   (set_data),
        .clk       (clk),
        .rst_n     (rst_clk_n),
        .rd_rst_n  (fifo_rd_rst_n),
        .rd_valid  (sample_valid),
        .rd_data   (sample_data),
        .overflow  (adc_overflow)
    );

    position_tracker u_pos (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .spindle_index    (spindle_index),
        .angle_tick       (angle_tick),
        .track_load       (track_load),
        .track_load_value (track_load_value),
        .position_valid   (position_valid),
        .track            (position_track),
        .angle            (position_angle)
    );

    // HOST PORT
    spi_slave u_spi (
        .spi_sck     (spi_sck_tree),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .clk         (clk),
        .clk_rst_n   (rst_clk_n),
        .read_addr   (read_addr),
        .read_data   (read_data),
        .write_valid (write_valid),
        .write_addr  (write_addr),
        .write_data  (write_data)
    );

    register_file #(
        .TAPS (TAPS)
    ) u_regs (
        .clk              (clk),
        .rst_n            (rst_clk_n),
        .scan_en          (scan_en),
        .read_addr        (read_addr),
        .read_data        (read_data),
        .write_valid      (write_valid),
        .write_addr       (write_addr),
        .write_data       (write_data),
        .core_reset       (core_reset),
        .adc_reset        (adc_reset),
        .track_load       (track_load),
        .track_load_value (track_load_value),
        .irq              (irq),
        .bist_start       (bist_start),
        .bist_running     (bist_running),
        .bist_busy        (bist_busy),
        .bist_idle        (bist_idle),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_fail_addr   (bist_fail_addr),
        .core_busy        (core_busy),
        .position_valid   (position_valid),
        .position_track   (position_track),
        .position_angle   (position_angle),
        .queue_level      (queue_level),
        .baseline         (baseline),
        .ev_processed     (ev_processed),
        .ev_skipped       (ev_skipped),
        .ev_record        (ev_record),
        .ev_drop          (ev_drop),
        .ev_evict         (ev_evict),
        .ev_push          (queue_push),
        .ev_overflow      (adc_overflow),
        .cfg_coeff        (cfg_coeff),
        .cfg_low          (cfg_low),
        .cfg_high         (cfg_high),
        .cfg_report       (cfg_report),
        .cfg_haze_shift   (cfg_haze_shift),
        .cfg_haze_run     (cfg_haze_run),
        .cfg_angle_window (cfg_angle_window),
        .cfg_track_window (cfg_track_window)
    );

    // CHANNELS

    ddp_channel #(
        .TAPS    (TAPS),
        .CHANNEL (0)
    ) u_ch0 (
        .clk               (clk),
        .rst_n             (channel_rst_n[0]),
        .bist_rst_n        (rst_clk_n),
        .scan_en           (scan_en),
        .sweep_busy        (sweep_busy[0]),
        .in_valid          (sample_valid),
        .in_sample         (sample_data[11:0]),
        .in_pos_valid      (position_valid),
        .in_track          (position_track),
        .in_angle          (position_angle),
        .cfg_coeff         (cfg_coeff[0 +: 10*NCOEF]),
        .cfg_low           (cfg_low[14:0]),
        .cfg_high          (cfg_high[14:0]),
        .cfg_report        (cfg_report[20:0]),
        .cfg_haze_shift    (cfg_haze_shift[3:0]),
        .cfg_haze_run      (cfg_haze_run[11:0]),
        .cfg_angle_window  (cfg_angle_window),
        .cfg_track_window  (cfg_track_window),
        .baseline          (baseline[15:0]),
        .ev_processed      (ev_processed[0]),
        .ev_skipped        (ev_skipped[0]),
        .ev_record         (ev_record[0]),
        .ev_evict          (ev_evict[0]),
        .rec_valid         (channel_rec_valid[0]),
        .rec_data          (channel_rec_data[63:0]),
        .bist_en           (bist_en),
        .bist_men          (bist_men),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_clear        (bist_clear),
        .bist_compare      (bist_compare),
        .bist_expect       (bist_expect),
        .bist_compare_addr (bist_compare_addr),
        .bist_fail         (bist_fail[2:0]),
        .bist_fail_addr    (bist_fail_addr[26:0])
    );

    ddp_channel #(
        .TAPS    (TAPS),
        .CHANNEL (1)
    ) u_ch1 (
        .clk               (clk),
        .rst_n             (channel_rst_n[1]),
        .bist_rst_n        (rst_clk_n),
        .scan_en           (scan_en),
        .sweep_busy        (sweep_busy[1]),
        .in_valid          (sample_valid),
        .in_sample         (sample_data[23:12]),
        .in_pos_valid      (position_valid),
        .in_track          (position_track),
        .in_angle          (position_angle),
        .cfg_coeff         (cfg_coeff[10*NCOEF +: 10*NCOEF]),
        .cfg_low           (cfg_low[29:15]),
        .cfg_high          (cfg_high[29:15]),
        .cfg_report        (cfg_report[41:21]),
        .cfg_haze_shift    (cfg_haze_shift[7:4]),
        .cfg_haze_run      (cfg_haze_run[23:12]),
        .cfg_angle_window  (cfg_angle_window),
        .cfg_track_window  (cfg_track_window),
        .baseline          (baseline[31:16]),
        .ev_processed      (ev_processed[1]),
        .ev_skipped        (ev_skipped[1]),
        .ev_record         (ev_record[1]),
        .ev_evict          (ev_evict[1]),
        .rec_valid         (channel_rec_valid[1]),
        .rec_data          (channel_rec_data[127:64]),
        .bist_en           (bist_en),
        .bist_men          (bist_men),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_clear        (bist_clear),
        .bist_compare      (bist_compare),
        .bist_expect       (bist_expect),
        .bist_compare_addr (bist_compare_addr),
        .bist_fail         (bist_fail[5:3]),
        .bist_fail_addr    (bist_fail_addr[53:27])
    );

    ddp_channel #(
        .TAPS    (TAPS),
        .CHANNEL (2)
    ) u_ch2 (
        .clk               (clk),
        .rst_n             (channel_rst_n[2]),
        .bist_rst_n        (rst_clk_n),
        .scan_en           (scan_en),
        .sweep_busy        (sweep_busy[2]),
        .in_valid          (sample_valid),
        .in_sample         (sample_data[35:24]),
        .in_pos_valid      (position_valid),
        .in_track          (position_track),
        .in_angle          (position_angle),
        .cfg_coeff         (cfg_coeff[20*NCOEF +: 10*NCOEF]),
        .cfg_low           (cfg_low[44:30]),
        .cfg_high          (cfg_high[44:30]),
        .cfg_report        (cfg_report[62:42]),
        .cfg_haze_shift    (cfg_haze_shift[11:8]),
        .cfg_haze_run      (cfg_haze_run[35:24]),
        .cfg_angle_window  (cfg_angle_window),
        .cfg_track_window  (cfg_track_window),
        .baseline          (baseline[47:32]),
        .ev_processed      (ev_processed[2]),
        .ev_skipped        (ev_skipped[2]),
        .ev_record         (ev_record[2]),
        .ev_evict          (ev_evict[2]),
        .rec_valid         (channel_rec_valid[2]),
        .rec_data          (channel_rec_data[191:128]),
        .bist_en           (bist_en),
        .bist_men          (bist_men),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_clear        (bist_clear),
        .bist_compare      (bist_compare),
        .bist_expect       (bist_expect),
        .bist_compare_addr (bist_compare_addr),
        .bist_fail         (bist_fail[8:6]),
        .bist_fail_addr    (bist_fail_addr[80:54])
    );

    // REPORT PATH
    report_arbiter u_arb (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .rec_valid (channel_rec_valid),
        .rec_data  (channel_rec_data),
        .ev_drop   (ev_drop),
        .push      (queue_push),
        .push_data (queue_push_data),
        .full      (queue_full)
    );

    report_queue u_rptq (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .bist_rst_n        (rst_clk_n),
        .scan_en           (scan_en),
        .push              (queue_push),
        .push_data         (queue_push_data),
        .full              (queue_full),
        .level             (queue_level),
        .out_valid         (queue_out_valid),
        .out_data          (queue_out_data),
        .out_take          (queue_out_take),
        .bist_en           (bist_en),
        .bist_men          (bist_men),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_clear        (bist_clear),
        .bist_compare      (bist_compare),
        .bist_expect       (bist_expect),
        .bist_compare_addr (bist_compare_addr),
        .bist_fail         (bist_fail[10:9]),
        .bist_fail_addr    (bist_fail_addr[98:81])
    );

    report_serializer u_ser (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .clk_half_q   (clk_half_q),
        .rst_half_q_n (rst_half_q_n),
        .half_phase   (half_phase),
        .rec_valid    (queue_out_valid),
        .rec_data     (queue_out_data),
        .rec_take     (queue_out_take),
        .rpt_valid    (rpt_valid),
        .rpt_data     (rpt_data)
    );

    // MEMORY BIST
    // The sequencer clock runs from a start until its ports have gone idle.
    clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (bist_start || bist_busy || !bist_idle || bist_done),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    mbist_sequencer u_bist (
        .clk               (bist_clk),
        .rst_n             (rst_clk_n),
        .start             (bist_start),
        .busy              (bist_busy),
        .done              (bist_done),
        .idle              (bist_idle),
        .bist_en           (bist_en),
        .bist_men          (bist_men),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_compare      (bist_compare),
        .bist_expect       (bist_expect),
        .bist_compare_addr (bist_compare_addr),
        .bist_clear        (bist_clear)
    );

    // SCAN
    // Chains are stitched after synthesis and drive these ports then.
    assign scan_out = 4'd0;

endmodule
