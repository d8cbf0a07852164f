// One detector channel: matched filter, haze baseline, classifier and candidate table.
module ddp_channel #(
    parameter TAPS = 9,
    parameter CHANNEL = 0
) (
    input                    clk,
    input                    rst_n,
    input                    bist_rst_n,       // chip reset alone: the core hold covers BIST runs
    input                    scan_en,
    output                   sweep_busy,

    // SAMPLE SET
    input                    in_valid,
    input  [11:0]            in_sample,
    input                    in_pos_valid,
    input  [15:0]            in_track,
    input  [15:0]            in_angle,

    // CONFIGURATION
    input  [5*(TAPS+1)-1:0]  cfg_coeff,          // COEFF_j at [10*j+9:10*j]
    input  [14:0]            cfg_low,
    input  [14:0]            cfg_high,
    input  [20:0]            cfg_report,
    input  [3:0]             cfg_haze_shift,
    input  [11:0]            cfg_haze_run,
    input  [6:0]             cfg_angle_window,
    input  [3:0]             cfg_track_window,

    // STATUS, EVENTS AND RECORDS
    output [15:0]            baseline,
    output                   ev_processed,
    output                   ev_skipped,
    output                   ev_record,
    output                   ev_evict,
    output                   rec_valid,
    output [63:0]            rec_data,

    // BIST
    input                    bist_en,
    input                    bist_men,
    input                    bist_wen,
    input                    bist_ren,
    input  [8:0]             bist_addr,
    input                    bist_data,
    input                    bist_clear,
    input                    bist_compare,
    input                    bist_expect,
    input  [8:0]             bist_compare_addr,
    output [2:0]             bist_fail,
    output [26:0]            bist_fail_addr      // way w at [9*w+8:9*w]
);

    localparam TAG_WIDTH = 33;

    // LOGIC CLOCK
    // The banks and collars stay on clk, because BIST runs while the channel
    // logic is held in reset. The stage gates inside the units also take clk, so
    // that every gated branch is one gate deep like logic_clk. Their enables are
    // valid flops, which are low in reset.
    wire logic_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (rst_n),
        .test_enable (scan_en),
        .gated_clk   (logic_clk)
    );

    // SET COUNTERS
    reg processed;
    reg skipped;

    always @(posedge logic_clk or negedge rst_n) begin
        if (!rst_n) begin
            processed <= 1'b0;
            skipped   <= 1'b0;
        end else begin
            processed <= in_valid;
            skipped   <= in_valid && !in_pos_valid;
        end
    end

    assign ev_processed = processed;
    assign ev_skipped = skipped;

    // FILTER
    wire                 filter_valid;
    wire                 filter_primed;
    wire [15:0]          filter_data;
    wire [TAG_WIDTH-1:0] filter_tag;

    matched_filter #(
        .TAPS      (TAPS),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_filter (
        .clk         (logic_clk),
        .channel_clk (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_sample   (in_sample),
        .in_tag      ({in_pos_valid, in_track, in_angle}),
        .coeff       (cfg_coeff),
        .out_valid   (filter_valid),
        .out_primed  (filter_primed),
        .out_data    (filter_data),
        .out_tag     (filter_tag)
    );

    // BASELINE
    wire                 haze_valid;
    wire [15:0]          haze_corrected;
    wire [TAG_WIDTH-1:0] haze_tag;

    haze_baseline #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_haze (
        .clk           (logic_clk),
        .channel_clk   (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .in_valid      (filter_valid),
        .in_primed     (filter_primed),
        .in_data       (filter_data),
        .in_tag        (filter_tag),
        .cfg_low       (cfg_low),
        .cfg_shift     (cfg_haze_shift),
        .cfg_run       (cfg_haze_run),
        .out_valid     (haze_valid),
        .out_corrected (haze_corrected),
        .out_tag       (haze_tag),
        .baseline      (baseline)
    );

    // CLASSIFIER
    wire        request_valid;
    wire        request_table;
    wire        request_candidate;
    wire        request_direct;
    wire [14:0] request_amplitude;
    wire [15:0] request_track;
    wire [8:0]  request_set;
    wire [6:0]  request_fine;

    classifier u_class (
        .clk               (logic_clk),
        .channel_clk       (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (haze_valid),
        .in_corrected      (haze_corrected),
        .in_position_valid (haze_tag[32]),
        .in_track          (haze_tag[31:16]),
        .in_angle          (haze_tag[15:0]),
        .cfg_low           (cfg_low),
        .cfg_high          (cfg_high),
        .out_valid         (request_valid),
        .out_table         (request_table),
        .out_candidate     (request_candidate),
        .out_direct        (request_direct),
        .out_amplitude     (request_amplitude),
        .out_track         (request_track),
        .out_set           (request_set),
        .out_fine          (request_fine)
    );

    // COINCIDENCE ENGINE
    wire [2:0]   bank_men;
    wire [2:0]   bank_wen;
    wire         bank_ren;
    wire [8:0]   bank_addr;
    wire [191:0] bank_din;
    wire [191:0] bank_dout;

    coincidence_engine #(
        .CHANNEL (CHANNEL)
    ) u_engine (
        .clk              (logic_clk),
        .channel_clk      (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .req_valid        (request_valid),
        .req_table        (request_table),
        .req_candidate    (request_candidate),
        .req_direct       (request_direct),
        .req_amplitude    (request_amplitude),
        .req_track        (request_track),
        .req_set          (request_set),
        .req_fine         (request_fine),
        .cfg_angle_window (cfg_angle_window),
        .cfg_track_window (cfg_track_window),
        .cfg_report       (cfg_report),
        .bank_men         (bank_men),
        .bank_wen         (bank_wen),
        .bank_ren         (bank_ren),
        .bank_addr        (bank_addr),
        .bank_din         (bank_din),
        .bank_dout        (bank_dout),
        .sweep_busy       (sweep_busy),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .ev_evict         (ev_evict)
    );

    assign ev_record = rec_valid;

    // BANKS
    sram_512x64 u_way0 (
        .clk       (clk),
        .men       (bank_men[0]),
        .wen       (bank_wen[0]),
        .ren       (bank_ren),
        .addr      (bank_addr),
        .din       (bank_din[63:0]),
        .bm        ({64{1'b1}}),
        .dout      (bank_dout[63:0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
    );

    sram_512x64 u_way1 (
        .clk       (clk),
        .men       (bank_men[1]),
        .wen       (bank_wen[1]),
        .ren       (bank_ren),
        .addr      (bank_addr),
        .din       (bank_din[127:64]),
        .bm        ({64{1'b1}}),
        .dout      (bank_dout[127:64]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
    );

    sram_512x64 u_way2 (
        .clk       (clk),
        .men       (bank_men[2]),
        .wen       (bank_wen[2]),
        .ren       (bank_ren),
        .addr      (bank_addr),
        .din       (bank_din[191:128]),
        .bm        ({64{1'b1}}),
        .dout      (bank_dout[191:128]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
    );

    // BIST COLLARS
    mbist_collar #(.W(64)) u_collar0 (
        .clk          (clk),
        .rst_n        (bist_rst_n),
        .scan_en      (scan_en),
        .clear        (bist_clear),
        .compare      (bist_compare),
        .expect_bit   (bist_expect),
        .compare_addr (bist_compare_addr),
        .dout         (bank_dout[63:0]),
        .fail         (bist_fail[0]),
        .fail_addr    (bist_fail_addr[8:0])
    );

    mbist_collar #(.W(64)) u_collar1 (
        .clk          (clk),
        .rst_n        (bist_rst_n),
        .scan_en      (scan_en),
        .clear        (bist_clear),
        .compare      (bist_compare),
        .expect_bit   (bist_expect),
        .compare_addr (bist_compare_addr),
        .dout         (bank_dout[127:64]),
        .fail         (bist_fail[1]),
        .fail_addr    (bist_fail_addr[17:9])
    );

    mbist_collar #(.W(64)) u_collar2 (
        .clk          (clk),
        .rst_n        (bist_rst_n),
        .scan_en      (scan_en),
        .clear        (bist_clear),
        .compare      (bist_compare),
        .expect_bit   (bist_expect),
        .compare_addr (bist_compare_addr),
        .dout         (bank_dout[191:128]),
        .fail         (bist_fail[2]),
        .fail_addr    (bist_fail_addr[26:18])
    );

endmodule
